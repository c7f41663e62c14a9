Enfield-MME interface
=====================

This document gives what is seen at the ports of ``mme`` and ``mme_bank``, bit by bit and cycle by cycle. The
rules of order, errors and resets are those of the Enfield-MME specification. Cluster numbers ``c`` and return
ports ``p`` run from 0 to 3.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 400 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``req<c>_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``req<c>_ready``
     - out
     - 1
     - ``clk``
     - ready register AND NOT core reset
   * - ``req<c>_step``
     - in
     - 8
     - ``clk``
     - emulation step tag
   * - ``req<c>_mem``
     - in
     - 5
     - ``clk``
     - memory ID
   * - ``req<c>_port``
     - in
     - 3
     - ``clk``
     - memory port ID
   * - ``req<c>_op``
     - in
     - 3
     - ``clk``
     - opcode, see Opcodes
   * - ``req<c>_addr``
     - in
     - 13
     - ``clk``
     - word address within the memory
   * - ``req<c>_wdata``
     - in
     - 64
     - ``clk``
     - write data, byte ``i`` in bits [8i+7:8i]
   * - ``req<c>_be``
     - in
     - 8
     - ``clk``
     - byte enables, bit ``i`` for byte ``i``
   * - ``ret<c>_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per read result, no ready
   * - ``ret<c>_data``
     - out
     - 64
     - ``clk``
     - read data, zero on ERROR
   * - ``ret<c>_mem``
     - out
     - 5
     - ``clk``
     - memory ID of the read
   * - ``ret<c>_port``
     - out
     - 3
     - ``clk``
     - memory port ID of the read
   * - ``ret<c>_status``
     - out
     - 2
     - ``clk``
     - see Status codes
   * - ``ring_in_valid``
     - in
     - 1
     - ``cfg_clk``
     - ring word valid
   * - ``ring_in_first``
     - in
     - 1
     - ``cfg_clk``
     - first word of a packet, ignored while ``ring_in_valid`` is 0
   * - ``ring_in_data``
     - in
     - 32
     - ``cfg_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``cfg_clk``
     - forwarded word valid
   * - ``ring_out_first``
     - out
     - 1
     - ``cfg_clk``
     - forwarded first word, 0 while ``ring_out_valid`` is 0
   * - ``ring_out_data``
     - out
     - 32
     - ``cfg_clk``
     - forwarded word
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in ``shift``, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift``, bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - core chains, shift only
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - core chains, shift only
   * - ``cfg_scan_in``
     - in
     - 1
     - ``cfg_clk``
     - configuration chain, shift only
   * - ``cfg_scan_out``
     - out
     - 1
     - ``cfg_clk``
     - configuration chain, shift only

The module header lists the ports in this order: ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, then
``req0`` to ``req3`` (valid, ready, step, mem, port, op, addr, wdata, be), ``ret0`` to ``ret3`` (valid, data,
mem, port, status), the ring ports in the order of the table, ``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``, ``cfg_scan_in``, ``cfg_scan_out``. Every ``ret<c>_*`` and ``ring_out_*`` port comes straight from a
register.

Port budgets in ``func`` are 500 ps input delay on ``req<c>_*``, 560 ps output delay on ``ret<c>_*`` and
``req<c>_ready``, 1,250 ps on the ring ports, and 500 ps input and 560 ps output delay on the test ports. They
are the same absolute times at 900 MHz as at 800 MHz. ``scan_en`` and ``test_mode`` are held at 0 by case
analysis in ``func``. In ``shift`` ``test_mode`` is held at 1, ``scan_en`` is timed (specification, section Test
modes), and every port has 2 ns. Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF.

Release 2.0 changes only the period of ``clk``, from 1.25 ns to 1.111 ns. It holds the RTL of release 1.3
unchanged, so every port, its order and the cycle behaviour at every pin are those of release 1.3. The testbench holds
every read without contention to exactly 9 cycles, and its sustained workload measures 3.999 requests per
cycle (sign-off of release 1.3, working build of 6bf78f2).

Requests and returns
--------------------

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``op``
     - name
     - meaning
   * - 0
     - NOP
     - takes its rank, no bank access, no return
   * - 1
     - READ
     - one return on ``ret<c>``
   * - 2
     - WRITE
     - full write when ``be`` is 8'hFF, otherwise a partial write (``be`` = 0 changes nothing)
   * - 3 to 7
     - reserved
     - error, returns ERROR

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``status``
     - name
     - meaning
   * - 0
     - OK
     - ``ret<c>_data`` holds the word
   * - 1
     - ERROR
     - the request fell into an error class of the specification, section Errors, and ``ret<c>_data`` is zero
   * - 2, 3
     -
     - never driven

``ret<c>_mem`` and ``ret<c>_port`` always repeat the request's fields, for ERROR too.

Transfer timing
~~~~~~~~~~~~~~~

- A transfer on ``req<c>`` completes at a rising ``clk`` edge at which valid and ready are both 1. Once valid
  is 1, valid and the payload stay unchanged until the transfer completes. ``ready`` depends only on
  registers, so it never waits for ``valid``.
- A port takes one transfer per cycle as long as its head issues every cycle. When the head waits, the stages
  behind it and the two-entry skid buffer fill, and ``ready`` falls. No accepted request is dropped.
- A READ accepted at edge 0, with no contention, sets ``ret<c>_valid`` right after edge 9 (9 cycles). The limit
  is 12. An ERROR return, also for a reserved opcode, takes the same 9 cycles.
- Every ``ret<c>_valid`` pulse lasts one cycle. Back-to-back returns on one port are possible every cycle.

Descriptor
----------

The table holds 32 descriptors of 58 bits. Only the ring writes them, and nothing reads them back at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - field
     - bits
     - meaning
   * - ``valid``
     - [57]
     - entry in use, cleared by the core reset
   * - ``mode``
     - [56]
     - 0 ORDERED, 1 DONT_CARE
   * - ``ilog``
     - [55:54]
     - interleave of 2^ilog banks
   * - ``nports_m1``
     - [53:51]
     - declared ports minus one
   * - ``base_bank``
     - [50:48]
     - bank of word 0
   * - ``base_row``
     - [47:38]
     - row of word 0
   * - ``depth``
     - [37:24]
     - words, 0 to 8192
   * - ``rank``
     - [23:0]
     - rank of port ID ``q`` in bits [3q+2:3q]

The fields other than ``valid`` have no reset and are unknown after power-up. A configuration reset leaves
them unchanged. A core reset opens every entry's clock gate, so the fields take whatever the write port carries
during the reset and are unknown after it. No request can see them, because ``valid`` is cleared and every
later write is whole.

Ring packet
-----------

A packet is three words on consecutive ``cfg_clk`` cycles, with ``ring_in_first`` set on word 0 only. Packets
may follow each other without a gap. Reserved bits are forwarded as received.

.. list-table:: Word 0, header
   :header-rows: 1
   :widths: 18 12 70

   * - field
     - bits
     - meaning
   * - hop count
     - [31:26]
     - nodes still to pass, 63 marks a missed packet
   * - taken
     - [25]
     - set by the node that took the packet
   * - command
     - [24:21]
     - 0 descriptor write, other values forwarded and never taken
   * - index
     - [20:16]
     - memory ID
   * - ``valid``
     - [15]
     - descriptor bit 57
   * - ``mode``
     - [14]
     - descriptor bit 56
   * - ``ilog``
     - [13:12]
     - descriptor bits 55:54
   * - ``nports_m1``
     - [11:9]
     - descriptor bits 53:51
   * - ``base_bank``
     - [8:6]
     - descriptor bits 50:48
   * - reserved
     - [5:0]
     -

.. list-table:: Words 1 and 2
   :header-rows: 1
   :widths: 18 12 70

   * - word
     - bits
     - meaning
   * - 1
     - [31:24]
     - reserved
   * - 1
     - [23:10]
     - ``depth``
   * - 1
     - [9:0]
     - ``base_row``
   * - 2
     - [31:24]
     - reserved
   * - 2
     - [23:0]
     - ``rank``

Each word leaves on ``ring_out_*`` three ``cfg_clk`` cycles after it arrives, so a node holds a header until
its word 2 is due. A forwarded header has its hop count decremented unless it was 0 or 63. A header taken by
this node leaves with hop count 0 and taken set, and taken means that the descriptor is written. A header for
this node that the node cannot take leaves with hop count 63 and taken clear. So does a header for this node
whose packet is cut before word 2, by a first word or by a cycle without a word, and that descriptor is not
written. Words 1 and 2, and words that belong to no packet, always pass unchanged.

A descriptor write taken by the node reaches the table through the crossing. The core writes the entry at the
third rising ``clk`` edge after the ``cfg_clk`` edge at which the header leaves taken, or at the fourth if the
two edges are close. Requests read the descriptor at edge 1, so a request that reaches edge 1 after the core
has written the entry uses the new descriptor.

Bank partition ports
--------------------

All ports are on ``clk`` and sit on the spine edge. ``k`` is the lane and source cluster, ``p`` the return port.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - port
     - dir
     - width
     - description
   * - ``lane<k>_valid``
     - in
     - 1
     - lane ``k`` carries a request for this bank
   * - ``lane<k>_kind``
     - in
     - 2
     - see Lane kinds
   * - ``lane<k>_row``
     - in
     - 10
     - row, [9:8] SRAM select, [7:0] SRAM word
   * - ``lane<k>_wdata``
     - in
     - 64
     - write data
   * - ``lane<k>_be``
     - in
     - 8
     - byte enables
   * - ``lane<k>_step``
     - in
     - 8
     - step tag
   * - ``lane<k>_mem``
     - in
     - 5
     - memory ID
   * - ``lane<k>_mport``
     - in
     - 3
     - memory port ID
   * - ``lane<k>_order``
     - in
     - 2
     - enqueue position, see Lane order
   * - ``credit_queue``
     - out
     - 1
     - registered one-cycle pulse per entry that leaves the queue
   * - ``offer<p>_valid``
     - out
     - 1
     - a result for return port ``p`` is offered
   * - ``offer<p>_step``
     - out
     - 8
     - its step tag
   * - ``offer<p>_data``
     - out
     - 64
     - its data, zero for an error read
   * - ``offer<p>_mem``
     - out
     - 5
     - its memory ID
   * - ``offer<p>_mport``
     - out
     - 3
     - its memory port ID
   * - ``offer<p>_status``
     - out
     - 2
     - 0 OK, 1 ERROR
   * - ``take<p>``
     - in
     - 1
     - the offered result for ``p`` is taken at the next edge
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register in the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - partition chains
   * - ``scan_out``
     - out
     - 4
     - partition chains

Every ``offer<p>_*`` and ``credit_queue`` output comes from a register. The lanes are registered at the
partition's input (edge 4). ``take<p>`` is used without a register.

Lane kinds
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - ``kind``
     - name
     - bank action
   * - 0
     - READ
     - reads the word and returns it
   * - 1
     - WRITE
     - writes the word, ``be`` is 8'hFF
   * - 2
     - PARTIAL_WRITE
     - reads, merges the enabled bytes and writes back, ``be`` is not 8'hFF
   * - 3
     - ERROR_READ
     - touches no SRAM and returns zero data with status ERROR

Lane order
~~~~~~~~~~

``lane<k>_order`` is the place of lane ``k`` among all four lanes by the key (memory, rank, ``k``) in ascending
order. It is computed whether or not the lanes are valid, so the four values are always a permutation of 0 to
3. The bank writes the lanes that are valid for it into its queue in ascending ``lane<k>_order``. The rank of an
error without a rank is not defined, and its place among the lanes has no visible effect.

Offer and take
~~~~~~~~~~~~~~

- For each return port the bank offers its oldest result for that port. A result written at edge 8 is offered
  from edge 8 when the port has nothing older.
- ``take<p>`` high in a cycle removes the offered result at the next edge, and the next result for ``p``, if
  any, is offered from the cycle after that edge.
- Up to four takes, one per port, may come in one cycle. The bank never refuses a result, because the top
  reserved the buffer entry at issue.
- ``offer<p>_step``, ``_data``, ``_mem``, ``_mport`` and ``_status`` are undefined while ``offer<p>_valid`` is
  low. Since release 2.1 each SRAM is clocked only in its enabled cycles, so the data lines then hold the
  word that some SRAM last read, where release 2.0 showed an unknown word. The top's return pins drive 0
  while their valid is low, also at the edge at which a core reset acts.

Registers seen at the ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - register
     - written by
     - reset
     - seen as
   * - descriptor table, 32 x 58 bits
     - ring, descriptor write
     - ``valid`` cleared by the core reset
     - outcome of requests only
   * - ``req<c>_ready`` register
     - skid buffer state
     - 1 (empty buffer)
     - ``req<c>_ready``
   * - node holding stages and output register
     - every ring word
     - valid and first bits cleared by the configuration reset
     - ``ring_out_*``, three cycles after the word arrived

Resets at the ports
-------------------

- From the fall of ``rst_n``, ``req<c>_ready`` falls after the second rising ``clk`` edge (the third if the
  fall is close to an edge). The synchronous reset acts at every following edge, so no transfer completes at an
  edge at which the logic behind the port is being reset. Requests accepted before that and every read not yet
  returned are lost, and ``ret<c>_valid`` stays 0 until new reads return. Every ``ret<c>_*`` pin is 0 from the
  first edge at which the reset acts.
- After the rise of ``rst_n``, ``req<c>_ready`` rises after the fourth rising edge (the fifth if the rise is
  close to an edge), and a transfer can complete at the next edge.
- From the fall of ``rst_n``, the node counts the core as in reset after the second rising ``cfg_clk`` edge
  (the third if the fall is close to an edge), whether ``clk`` runs or not, and a packet for this engine is
  forwarded as missed from then on.
- ``ring_out_valid`` is 0 while ``cfg_rst_n`` holds the node and in the first three ``cfg_clk`` cycles after.
- For seven ``cfg_clk`` cycles after the configuration reset ends, the crossing counts as busy, and a packet for
  this engine is forwarded as missed.
- The end of a core reset reaches the node about one ``clk`` cycle and two to three ``cfg_clk`` cycles late. A
  packet for this engine in the first ``cfg_clk`` cycle after the core reset ends is forwarded as missed.
- A core reset that ends while the core still sees the configuration side in reset leaves descriptor writes
  disabled until it sees the configuration side out of reset, about two ``clk`` edges after the configuration
  reset synchronizer releases.
- With ``test_mode`` at 1 the synchronizers are bypassed: ``req<c>_ready`` falls after the second rising ``clk``
  edge after ``rst_n`` falls and rises after the second after it rises, and a configuration reset ends at the
  second ``cfg_clk`` edge after ``cfg_rst_n`` rises.

A reset of either domain alone, in operation, behaves as stated above and in the specification, section
Resets. At power-up the resets need no order. The integrator must keep three rules:

- Both resets are asserted from power-on. One power-on reset may drive both pins.
- Each reset is held for at least four cycles of its own clock, in operation as well as at power-up.
- ``cfg_clk`` is slower than ``clk``. At 400 and 900 MHz its cycle is 2.25 ``clk`` cycles.

The resets may then be released in any order and at any distance, and either clock may start after the other
domain has left reset. No descriptor is written that the ring did not send, counting from the third ``clk``
edge after ``clk`` starts. While ``clk`` has not started, the node takes no header and forwards every packet
for this engine as missed. While ``cfg_clk`` has not started, the core serves requests, and a read of a memory
that was never written returns ERROR.

In a four-state simulation the outputs of each domain are known from a point of its own:

- ``req<c>_ready`` and ``ret<c>_valid`` once the core has left reset, whatever ``cfg_clk`` does
- ``ring_out_valid`` and ``ring_out_first`` from the third rising ``cfg_clk`` edge after ``cfg_rst_n`` falls,
  and ``ring_out_data`` whenever ``ring_out_valid`` is 1. They stay unknown while ``cfg_clk`` is stopped.

Every count in this section is in cycles of the clock that it names, so none depends on the ratio of the two
clocks. A configuration reset alone that falls in the ``cfg_clk`` cycle after a header for this engine entered
the node still lets the header leave taken, and its request to the core then lasts a single ``cfg_clk``
cycle, which is 2.25 ``clk`` cycles at 400 and 900 MHz. The core's synchronizer catches it only if it lasts
longer than a ``clk`` cycle and the flip-flop's setup and hold window, which is why ``cfg_clk`` must be the
slower clock.

Release 1.2 required ``rst_n`` to stay asserted until four ``cfg_clk`` cycles and four ``clk`` cycles after
``cfg_rst_n`` was asserted. Release 1.3 dropped that rule, and release 2.0 keeps its behaviour. Against release
1.2, the node sees a core reset two ``cfg_clk`` edges after ``rst_n`` falls, a configuration reset alone never
blocks the write of a header that has left taken, and a transfer pending from before two overlapping resets
is not written when the core reset ends while the configuration side is still seen in reset.

Where requests meet
-------------------

Words of different memories never meet, since memories must not overlap. All cases below have a fixed
outcome unless the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - same word in one step, ORDERED
     - applied in rank order, whatever cycle each request arrives in. A read ranked after a write returns the
       new data, one ranked before it the old data. For two writes the higher rank wins each byte that both
       enable.
   * - same word in one step, DONT_CARE
     - applied in some order, each request whole, and the order is free. A read returns the word as it stands
       at its place in that order, so the old value or any value written in the step. The final word is that
       of the same order.
   * - same word in different steps
     - step order in both modes
   * - partial write, then a read of the word
     - where the partial write is the youngest older write of the word, the read waits until it has been
       written back and returns the merged word. A full write between them gives the read its data, as below.
   * - read, then a partial write of the word
     - the read returns the old word, because a write never leaves the queue ahead of an older read
   * - a read waiting in the queue, then a write of any row
     - the write leaves the queue only after every older read has left it. A read therefore never returns the
       data of a write that entered the bank after it.
   * - full write, then a read of the word
     - the read takes the data from the queued write and does not wait
   * - two partial writes to one word
     - applied in queue order, and the second merges into the first's result. Bytes that both enable take the
       second's value.
   * - four grants to one bank in one cycle
     - all four enter the queue in lane order and leave one per cycle (a partial write takes two slots). Heads
       are counted against the bank's credits in cluster order, and a head without a credit waits at its port.
   * - bank queue full
     - the heads for that bank wait, and each such port's ``ready`` falls once its skid buffer is full. Other
       ports go on unless they wait for the same memory's order.
   * - four takes from one bank in one cycle
     - all four results leave at the next edge, and four return credits come back
   * - two banks offer port ``p`` the current step in one cycle
     - the column further east wins and the other waits. The order of reads within a step is free on a port.
   * - reads of one step on one return port
     - order free, told apart by ``ret<c>_mem`` and ``ret<c>_port``
   * - error returns
     - travel through bank ``c`` with the bank's other reads and arrive in their step position
   * - descriptor write while the memory is idle
     - the next step of the memory uses the new descriptor from rank 0
   * - descriptor write at the edge at which a request reads it
     - the request uses the old or the new descriptor whole
   * - descriptor rewrite while the memory is busy
     - each request uses the old or the new descriptor whole. A step cut in two can stop the ports whose heads
       belong to that memory until a core reset, which also invalidates every descriptor. Memories used only by
       other ports go on.
   * - core reset alone, in mid-traffic
     - see the specification, section Resets. All requests and reads in flight are lost, every descriptor is
       invalid after it, and a transfer already in the crossing is applied after it ends.
   * - configuration reset alone, in mid-traffic
     - requests and returns go on unchanged. The descriptor of every header that has left the node taken is
       written whole, and no other.
   * - core and configuration resets that overlap
     - a transfer pending from before both resets is dropped, and its descriptor is not written, even if its
       header has left taken. If the core reset ends first, the core still sees the configuration side in reset
       and writes nothing. If the configuration reset ends first, it has already cleared the request while the
       core could not write. Only a configuration reset that begins so late that the core still sees the
       configuration side out of reset when its own reset ends leaves the request there to be written. Every descriptor is invalid after the core reset, and requests
       are served from the first core cycle after it, whether the configuration reset has ended or not. The
       master loads the memories again after a core reset.
   * - power-up, resets released in either order
     - no descriptor is written that the ring did not send. The core writes nothing until it has seen the
       configuration side out of reset, and the node takes no header until it has seen the core out of reset.
   * - ``clk`` started after the configuration side has left reset
     - the ring runs, and every packet for this engine is forwarded as missed until the end of the core reset
       has reached the node. The master retries.
   * - ``cfg_clk`` started after the core has left reset
     - the core serves requests, and a read of a memory not yet written returns ERROR through bank ``c``. The
       ring outputs are unknown until the third rising ``cfg_clk`` edge after the clock starts.
   * - first request after the core reset ends
     - accepted at the first edge with ``ready`` at 1 and handled as usual. A read of a memory that was not
       written since the reset returns ERROR through bank ``c``.
   * - first ring word after the configuration reset ends
     - a first word in the first cycle is handled as a header. Words before the first first word are dropped. A
       packet for this engine within seven ``cfg_clk`` cycles after the reset ends is forwarded as missed, and
       the master retries.
   * - packet for this engine while a transfer is in progress or the crossing is busy
     - forwarded as missed (hop count 63, taken clear), and the master retries. After word 2 of a taken packet
       the crossing is busy for its handshake, five to seven ``cfg_clk`` cycles at 400 and 900 MHz.
   * - packet for this engine while the core is in reset
     - forwarded as missed from the second rising ``cfg_clk`` edge after ``rst_n`` falls, whether ``clk`` runs
       or not. A header that the node decides before that edge may be taken instead, and it is then applied
       after the reset ends, unless the resets overlap as above.
   * - packet for this engine in the first ``cfg_clk`` cycle after the core reset ends
     - forwarded as missed, since the end of the reset has not yet reached the node, and the master retries
   * - words arriving while the configuration reset holds the node
     - lost without output, and the master retries after its time-out
   * - first word arriving while a packet is unfinished
     - the unfinished packet is not written, and its words are forwarded. If it was for this engine, its header
       leaves as missed. The new word is handled as a header.
   * - a cycle without a word between the words of a packet
     - the packet is cut as by a first word, and its later words are forwarded as words of no packet
   * - word with ``ring_in_first`` clear after a complete packet
     - forwarded unchanged, three cycles later
