Enfield-MME specification
=========================

Enfield-MME is the design-memory model engine of the emulator compute chip. Four processor clusters send it
requests for up to 32 user memories. The engine maps every request onto eight bank partitions of four SRAMs
each, keeps each memory's declared port order within an emulation step, and returns read data to the clusters
in step order. It is built in ASAP7 with RVT and LVT cells only. Release 2.0 runs at 900 MHz, and release
1.3 is the 800 MHz grade of the same RTL (section Speed grade 900 MHz).

The top level ``mme`` holds the request ports, the descriptor table, the issue logic, the return path and the
configuration ring node. The bank partition ``mme_bank`` is hardened once and placed eight times
(``u_bank0`` to ``u_bank7``). Port and register details are in the Enfield-MME interface document.

Function
--------

A request carries a step tag, a memory ID, the memory's port ID, an opcode (NOP, READ, WRITE, other codes
reserved), a 13-bit word address within the memory, 64 bits of write data and eight byte enables. A WRITE
whose byte enables are not all ones is a partial write. The SRAMs have no write mask, so a partial write reads
the word, merges the enabled bytes and writes it back. A WRITE with no byte enabled is a partial write that
changes nothing.

Each return port carries the reads of the request port with the same number, with read data, memory ID, port
ID and a status. Return ports have no backpressure, so every read gets a return-buffer slot before it issues.

Descriptors and address map
---------------------------

The descriptor table holds 32 entries in the core domain, one per memory. An entry has these fields:

- valid, the only field that a reset clears
- mode, ORDERED (0) or DONT_CARE (1)
- ``ilog``, the interleave as a power of two (1, 2, 4 or 8 banks)
- ``nports_m1``, the number of declared ports minus one (1 to 8 ports)
- ``base_bank`` (3 bits) and ``base_row`` (10 bits)
- depth in words (14 bits, 0 to 8192, where 0 makes every access out of range)
- rank, three bits for each port ID, giving that port's place in the declared order

Port IDs 0 to ``nports_m1`` are declared, and their ranks must be a permutation of 0 to ``nports_m1``.
Memories must not overlap in the banks. Both are rules of configuration, and the engine does not check them.

Word ``w`` of a memory with ``ilog = k`` lives in bank ``(base_bank + (w mod 2^k)) mod 8`` at row
``base_row + (w >> k)``. The row is computed 11 bits wide, and a row past 1023 is an error. Row bits [9:8]
select one of the bank's four SRAMs and bits [7:0] give the SRAM word. A bank thus holds 1024 words of 64
bits (8 KB).

Port order
----------

In every step in which a memory is used, each of its declared ports sends exactly one request to it, a NOP if
it has nothing to do. The two modes differ within a step:

- ORDERED applies a memory's requests of one step in rank order. A read ranked after a write to the same word
  returns the new data, a read ranked before it returns the old data, and writes to one word take effect in
  rank order.
- DONT_CARE applies the requests of one step in some order, each request whole. A read of a word that is
  written in the same step returns either value.

In both modes every request of step ``s`` to a memory is applied before any request of a later step to it.

Issuing rule
~~~~~~~~~~~~

Each cluster issues the requests of a step in ascending order of (memory ID, rank), and its steps in ascending
order. Each declared port of a memory is sent by the same cluster in every step. Step tags are eight bits,
consecutive used steps of a memory differ, and no more than 128 steps are outstanding. A step is outstanding
from the transfer of its first request until the last of its reads has returned, and the steps outstanding at
any time lie within 128 consecutive step numbers. A cluster that breaks the rule gets undefined order and can
stop its port until a core reset.

The issue stage keeps a scoreboard entry per memory, with a count (the next rank in ORDERED, the requests seen
so far in DONT_CARE) and the step in progress. In ORDERED a head of rank ``r`` is order-ready when every rank
from the count up to ``r`` is held by another head of the same memory in the same cycle. In DONT_CARE a head is
order-ready when the count is zero or its step equals the step in progress. Each grant adds to the count, which
wraps to zero when it reaches the number of declared ports.

The rule cannot deadlock. Take the smallest unissued request ``q`` in the order (step, memory, rank). Every
request that its cluster sent before ``q`` is smaller, so it has issued, and ``q`` is at the head of its port.
Every smaller request of the same memory has also issued, so the count equals ``q``'s rank (ORDERED) or the
memory has finished the earlier step (DONT_CARE), and ``q`` is order-ready. The resources that ``q`` may wait
for are freed without any unissued request:

- queue credits come back as the bank drains, and a bank drains at least one entry every two cycles. A head
  can wait while heads of lower clusters take each credit that its bank returns, and the 128-step rule bounds
  that wait.
- return credits come back as results are taken, and every result in a return buffer was issued, so the
  current step of every return port completes
- step-list entries free as the same issued reads are delivered

So ``q`` issues in bounded time, and by induction every request does.

Runs of one memory
~~~~~~~~~~~~~~~~~~

Several heads of one memory are granted in the same cycle when their ranks form an unbroken run from the
count (ORDERED) or all belong to the step in progress (DONT_CARE). In ORDERED a head is granted only if every
head below it in the run is granted too. Four clusters that share a four-port memory therefore issue four
requests per cycle. The grants of one cycle enter each bank's queue in the order (memory, rank, cluster).

Up to four grants may go to one bank in one cycle, so a bank conflict fills that bank's queue and does not stop
the port heads. Heads are counted against a bank's queue credits and its return credits in cluster order, and
conservatively: each head counts every order-ready head of a lower cluster for the same bank, granted or not.
``QUEUE_DEPTH`` and ``RETBUF_DEPTH`` must therefore be at least 4, or a run of four heads to one bank is never
granted. A ranked request takes its rank whether or not it needs a bank.

Errors
------

The checks run in the order below, and the first that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - order
     - case
     - rank
     - outcome
   * - 1
     - memory invalid
     - none
     - READ or reserved opcode returns ERROR, WRITE and NOP are dropped
   * - 2
     - port ID above ``nports_m1``
     - none
     - as case 1
   * - 3
     - reserved opcode (3 to 7)
     - taken
     - returns ERROR
   * - 4
     - NOP
     - taken
     - no bank access and no return
   * - 5
     - READ or WRITE with ``w >= depth`` or a row past 1023
     - taken
     - READ returns ERROR, WRITE is dropped

An ERROR return has zero data and the request's memory and port ID. An error without a rank skips the order
check and leaves the scoreboard alone. Every ERROR return travels to bank ``c`` for cluster ``c`` as an error
read, which touches no SRAM but follows that bank's read order and return path, so it arrives in its step
position. Because only the valid bits are reset, no other descriptor field is used while an entry is invalid.

Returns
-------

Every read of step ``s`` on a return port is delivered before any read of a later step. Reads of one step may
arrive in any order and are told apart by memory and port ID. Each bank offers, for each return port, its oldest
result with that result's step. The column logic at each column takes the north or south offer for port ``p``
when its step equals ``p``'s current step and no column further east took for ``p`` in that cycle, drives the
bank's ``take`` in the same cycle and puts the result on lane ``p``. A core reset clears each return port's
register, valid bit and result together, at the edge at which it acts, so the return pins are 0 whenever their
valid is 0. The west head keeps, for each port, a list of 16 (step, reads outstanding) entries
(``STEP_LIST_DEPTH``). The current step moves on as soon as the last read of the step is in the head's lane
register, so a step change costs no cycle. A read granted into the tail entry in
the cycle in which that entry's last outstanding read is delivered joins the entry, and the entry stays.

Descriptor changes
------------------

A memory must be idle while its descriptor is rewritten. A descriptor write clears that memory's scoreboard
entry, also in the copies that the heads hold. If the memory is busy, each request still uses the old or the
new descriptor whole, but a step cut in two can stop the memory's ports for good (for example when the number
of ports changes after rank 0 of a step). Only a core reset recovers, and it also invalidates every descriptor.

Configuration ring
------------------

The chip's 32-bit configuration ring runs on ``cfg_clk``. Every packet is three words on consecutive cycles,
and ``ring_in_first`` marks the first. The first word holds a six-bit hop count, a taken bit, a command, the
memory index and the short descriptor fields. The other two words hold depth, base row and ranks. Bit layouts
are in the Enfield-MME interface document, section Ring packet.

Each word waits in the node for two cycles and leaves from its output register, three ``cfg_clk`` cycles
after it arrived:

- The node decrements the hop count of every header that it forwards, except the values 0 and 63, which pass
  unchanged.
- A header that arrives with hop count 0, taken clear and command 0 (descriptor write) is addressed to this
  engine. If the node is free, it claims the packet. When word 2 follows on the next two cycles, the node
  starts the crossing with it and the header leaves with the taken bit set.
- If the node is not free (a transfer in progress, the crossing busy, or the core in reset), it forwards the
  header as missed, with hop count 63 and taken clear. No node matches 63, and the ring master retries.
- A claimed packet that is cut before word 2 (a first word or a gap where word 2 should be) is not written,
  and its header also leaves as missed.
- Headers of other commands have their hop count decremented and are never taken. Data words pass unchanged.

The master learns the outcome from the header when it comes round: taken set means the descriptor is written,
hop count 63 means retry, and a packet that does not return within the master's time-out was lost in a node
that was in reset. Since every node decrements, a packet not taken by its engine can never be taken by the
next one.

Taken must mean written, because a master that sees it does not resend. A node that marked the header as it
arrived could not keep that promise: word 2 may never come, when a new first word follows word 1 or when a
configuration reset upstream drops word 2 after the header and word 1 had passed. We hold the header until
word 2 is due and decide then, at the cost of two cycles a node. The two holding stages (70 flip-flops) also
serve as the staged header and word 1, which they replace, so the node has 105 flip-flops against 76. Moving
the confirmation into word 2 would have kept the latency, but the master would then have had to read two words
for one outcome, and a cut packet would still have come back with taken set.

Framing comes from the first-word signal only. After a configuration reset the node forwards nothing until a
word with ``ring_in_first`` set, and a first word that arrives while a packet is unfinished cancels that packet
and is handled as a header. From that first word on, the node forwards every word, also one that belongs to no
packet. A node can therefore never take a data word for a header.

Crossing
~~~~~~~~

The descriptor crosses from ``cfg_clk`` to ``clk`` by a four-phase request and acknowledge, with two-flop
synchronizers (``mme_sync``) both ways. The held word (58 descriptor bits and the 5-bit index) has no reset,
and its clock gate opens only when word 2 of a taken packet arrives. That gate alone leaves the reset out of its
enable, because an enable with the reset in it would reload the word from the node during a configuration
reset while the core may be copying it. The core side, on seeing the request rise, writes the table entry whole,
clears that memory's scoreboard entry and raises the acknowledge. The crossing is idle when the request and
the synchronized acknowledge are both low and at least seven ``cfg_clk`` cycles have passed since the last
configuration reset ended. The wait covers a request that the reset cut after the core had seen it. Its
acknowledge can arrive a few cycles after the reset, and without the wait it would clear the request of a write
taken in the meantime. A packet for this engine in that window is forwarded as missed.

The node also needs to know whether the core is in reset, so the core reset state is brought into ``cfg_clk``
through another ``mme_sync``. The release reaches the node about one ``clk`` cycle and two to three ``cfg_clk``
cycles after the core reset ends, so a packet for this engine in the first ``cfg_clk`` cycle after the end is
still forwarded as missed. In ``func`` every crossing path is bounded to one core period by
``set_max_delay`` with ``-ignore_clock_latency`` (1,111 ps since release 2.0, 1,250 ps before) and released for
hold with ``set_false_path -hold``. No clock group or blanket false path is used.

Since release 1.3 each side also samples the other domain's reset synchronizer, so that neither the order of
the resets nor a late clock lets a power-up value reach the table (section Resets). Release 1.3 made this
change as a patch and a metal-only ECO. Release 2.0 holds it in the RTL itself.

Resets
------

Each domain has an active-low reset (``rst_n``, ``cfg_rst_n``) and a synchronizer ``mme_reset_sync`` with
asynchronous assertion and synchronous release, bypassed by ``test_mode``. Two plain flops without reset
follow each synchronizer in its own domain. The second of them drives every synchronous reset, every clock-gate
enable OR, the gating of ``req<c>_ready`` and the partitions' ``rst_n``, so the assertion reaches all of these at
one clock edge and never arrives asynchronously at a data or enable input. Every other flip-flop has a
synchronous reset or none, because ASAP7's scan flip-flop has no reset pin.

``req<c>_ready`` is its ready register ANDed with the inverted second flop. The same flop drives the skid
buffers' reset, so no transfer completes at an edge at which the logic behind the port is being reset.

A core reset alone:

- clears the skid buffers, the pipeline, the scoreboard, the credits (to full), the step lists, the banks'
  queues and return buffers, and the descriptor valid bits
- loses every request and read in flight
- leaves the ring running, with packets for this engine marked missed from the second ``cfg_clk`` edge after
  ``rst_n`` falls until the end of the reset has reached the node
- leaves a transfer already in the crossing pending, and the core applies it after the reset ends

A configuration reset alone:

- clears the node and the configuration side of the crossing, and drops the request
- writes the descriptor of every header that has left the node taken, whole, and no other
- loses the words that arrive while it lasts, and the master retries them after its time-out
- leaves the core serving requests with its descriptors unchanged

Each reset ends at the edge that clears its second plain flop. A request can complete at the next core edge. A
first word that arrives in the first ``cfg_clk`` cycle after the configuration reset is handled as a header, but
one for this engine is missed until the crossing's seven-cycle wait (section Crossing) has passed.

A reset of either domain alone, in operation, behaves as above.

Power-up
~~~~~~~~

Release 1.2 required the core reset to be held until four ``cfg_clk`` cycles and four ``clk`` cycles after
the configuration reset was asserted, because the crossing's request flop holds its power-up value until the
configuration reset reaches it, and a core already out of reset could write it into the table. Release 1.3
removes that order. The rule at power-up is now:

- Both resets are asserted from power-on.
- Each is held for at least four cycles of its own clock after that clock starts.
- They are released in any order and at any distance, and either clock may start after the other domain has
  left reset.

Then no descriptor is written that the ring did not send. Writes count from the third ``clk`` edge after
``clk`` starts. At the first two edges the core reset has not yet passed its two plain flops, so a random write
can reach the table, and the core reset clears the valid bits at the third edge.

The four cycles of ``cfg_rst_n`` are a minimum with a margin. The request flop is cleared at the third
``cfg_clk`` edge, and the configuration reset synchronizer releases at the sixth at the earliest, so their
copies in ``clk`` are three ``cfg_clk`` cycles apart. With a reset of one cycle both would change at the third
edge, and a late sample of the request could meet an open write.

``cfg_clk`` must be slower than ``clk``. A header enters the node at one ``cfg_clk`` edge, and its word 2 is
loaded two edges later. A configuration reset that falls in the ``cfg_clk`` cycle after the header entered still
lets the header leave taken, but its request then lasts a single ``cfg_clk`` cycle. The core catches it only if
that cycle is longer than a ``clk`` cycle plus the setup and hold window of the synchronizer's flip-flop. At 400
and 900 MHz the cycle is 2.25 ``clk`` cycles, against 2 at 800 MHz. A configuration reset that falls before the
header entered loses the header, and the master sends it again.

In a four-state simulation, the outputs of each domain are known from a point of its own:

- The core's control outputs (``req<c>_ready``, ``ret<c>_valid``, the descriptor valid bits and the table's
  write strobe) are known once the core has left reset, whatever ``cfg_clk`` does.
- The ring outputs (``ring_out_valid`` and ``ring_out_first``, and ``ring_out_data`` while ``ring_out_valid``
  is 1) are known from the third rising ``cfg_clk`` edge after ``cfg_rst_n`` falls. The reset synchronizer
  asserts without a clock, its two plain flops take the reset at the first and second edge, and the node's
  output register is cleared at the third. While ``cfg_clk`` is stopped they stay unknown, because that
  register has a synchronous reset.

Reset states across the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 brings each reset synchronizer's output into the other clock through a two-flop synchronizer. Both
outputs assert without a clock, so at power-up each copy shows the other domain in reset after two edges of
its own clock, even while the other clock is stopped.

- ``u_cfg_cdc.u_cfg_running_sync`` samples the configuration reset synchronizer's output in ``clk``. The write
  enable ``u_cfg_cdc.write_enable`` is set once this copy shows the configuration side out of reset after a
  core reset, and only the core reset clears it. The enable gates the crossing's acknowledge and the table's
  write strobe. A request that power-up left in a flop that ``cfg_clk`` has not yet cleared is therefore never
  written. A configuration reset alone never clears the enable, so a header that has left taken is still
  written.
- ``u_cfg_cdc.u_core_released_sync`` samples the core reset synchronizer's output in ``cfg_clk``. The node
  sees the core ready only when both the core's running state (through ``u_core_sync``) and this copy say so.
  With ``clk`` not yet started the node therefore takes no header, and forwards every one for this engine as
  missed.

Two outcomes at the pins differ from release 1.2:

- A core reset marks the node's headers missed from two ``cfg_clk`` edges after ``rst_n`` falls. Release 1.2
  waited until the core reset had reached the crossing and the running state had crossed back. The end of a
  core reset reaches the node as before, because the running state rises later than the synchronizer's copy.
- A core reset that ends while the configuration side is still seen in reset leaves writes disabled until the
  configuration side is seen out of reset. A transfer pending from before both resets is then not written,
  because the configuration reset drops its request, where release 1.2 could write it. Its header may have
  left taken. The core reset has invalidated every descriptor, and the master loads the memories again after
  a core reset in any case.

Both synchronizers are ``mme_sync`` instances in the RTL (``u_cfg_cdc.u_cfg_running_sync`` and
``u_cfg_cdc.u_core_released_sync``), synthesized and scanned like the other synchronizers. In the release 1.3
layout they were made of spare cells, with an ``INVx1`` between the two stages. Section Clocks gives the
crossings' bounds.

Pipeline and read latency
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - stage
     - unit
   * - 0
     - request accepted into the two-entry skid buffer, ``ready`` from a register
     - ``mme_req_port``
   * - 1
     - descriptor read, scoreboard read with the same cycle's grants bypassed
     - ``mme_req_port``, ``mme_desc_table``
   * - 2
     - address map, range check, rank lookup into the head register
     - ``mme_req_port``
   * - 3
     - grant, scoreboard and credit update, lane registers at the west end of the spine
     - ``mme_issue``
   * - 4
     - partition input register
     - ``mme_bank``
   * - 5
     - queue write; with an empty queue the entry is selected at once and the SRAM inputs registered
     - ``mme_bank_queue``
   * - 6
     - SRAM read, data out about 0.25 ns after the edge
     - ``mme_sram``
   * - 7
     - read data registered after the forward and merge multiplexer
     - ``mme_bank_rmw``
   * - 8
     - result written into the return buffer and offered
     - ``mme_bank_retbuf``
   * - 9
     - taken at the column, carried west and registered at the head, which drives ``ret<c>_*``
     - ``mme_return``

Every stage ends in a register. A read accepted at edge 0 is on ``ret<c>_*`` after edge 9, so the latency
without contention is 9 cycles against the limit of 12. The testbench holds every uncontended read to exactly
9 cycles, so a register added on the request spine or in the bank fails it, and the latency is fixed at 9
cycles in every release. The return loop gets no register, because one there costs a cycle at every step
change of every port, which the rate of 3.95 requests per cycle cannot afford. We estimated that loop at 0.9
to 1.17 ns at SS, so it gets LVT cells and M6 and M7. It closed in one cycle by layout at 1.25 ns, and in
the trial layout at 1.111 ns as well (section Speed grade 900 MHz).

The issue loop (edges 2 to 3) is one cycle by design. Its scoreboard is read one stage early and the same
cycle's grants are bypassed into it, so the loop itself is order compare, priority, credit check and update. It
gets LVT cells first.

Bank partition
--------------

The queue holds ``QUEUE_DEPTH`` = 19 entries, chosen within the 12 to 20 that the requirements allow
(section Sizes to be measured). Up to four lanes write it per cycle in lane order, and it
sends at most one entry per cycle to the SRAM input registers:

- the oldest read or error read that is not blocked, else the oldest write that is not blocked
- reads and error reads stay in order among themselves, and so do writes
- a read is blocked when the youngest older queued write to its row is a partial write, or when a partial write
  to its row is in the read-modify-write pipeline
- an error read is never blocked by these row rules, since it touches no SRAM, but it keeps its place in the
  read order
- a read whose youngest older queued write to its row is a full write takes that write's data
- a write is blocked when a partial write to its row is in the read-modify-write pipeline
- a write never passes an older queued read, of any row, and waits until every older read has left the queue

The last rule keeps a write from passing an older read of its word while that read waits behind another row
(section Model checking gives the failing case). Reads go first whenever they can, so it costs little. The
queue is bypassed only when it is empty, and an entry that arrives then is selected in the same cycle.

Each list has a one-hot head and a one-hot tail of ``QUEUE_DEPTH`` bits. The entries that the lanes write are
the tail rotated by zero to three places, picked by a small multiplexer, so the enqueue path has no adder and
no pointer is kept twice. The entry indices that are stored in entries or passed to the read-modify-write
pipeline stay binary. We chose one-hot pointers because every register then has one meaning at any depth, and
the equivalence checker pairs the netlist with the RTL register for register. Binary tails with precomputed
copies modulo the depth held their relation only from reset, and were proved only at a power of two.

A partial write reads its word at edge 6, merges the enabled bytes and registers the write-back at edge 7. A
partial write counts as in the read-modify-write pipeline from its selection until its merged word is
registered for write-back. The queue may send one other unblocked entry into the slot between the read and the
write-back, so a partial write costs its bank two SRAM slots. That entry may itself be a partial write to
another row, and the SRAM then sees read 1, read 2, write-back 1 and write-back 2 in that order.

The return buffer has ``RETBUF_DEPTH`` = 16 entries, each reserved at issue by a return credit that the top
counts from the ``take`` signals it drives. Each port's offer comes from registers, and up to four entries can
be taken in one cycle.

Sizes and margins
-----------------

Partition
~~~~~~~~~

- Four SRAMs of 16.72 x 42 um take 2,809 um2.
- The cells come to about 3,700 um2: about 4,000 scan flip-flops at 0.36 um2 and 18,000 other cells at
  0.10 um2, plus 15% for the clock tree and repair.
- At 56% utilization (standard cells, taps and SRAMs over the core area) the partition needs about 11,650 um2,
  and we take 112 x 104 um.
- Two SRAMs are stacked on each side, 84 um of the 104, with their pin edges facing the logic in the middle
  (about 70 um wide). The east pair is R0 with its pins on the west edge, and the west pair is mirrored. Each
  SRAM has a small hard halo for pin access and a 2 um soft blockage on its pin side that only hold repair fills.

Die
~~~

The west head is about 35 um wide and full height, and the spine is 21.6 um tall. The head, four columns of
109.3 um, three channels of 4.32 um and the core margin give a width of 487.73 um. Two rows of 102.06 um, the
spine and the margin give a height of 228.96 um. The channels are plain and stay under the 10 um limit.

The plan had a 12 um spine. Cells fit in it, but the wires did not: every one of the 6,000 partition pins is
reached from the spine through a via stack from M6 or M7, and the first top layout did not finish detailed
routing (51,700 violations after nine passes, all in the spine). The router's routability check on the placed
top foretold 24,800 violations at 12 um, 3,150 at 17.3 um and a clean route at 21.6 um, which then routed
with no violation.

The spine carries about 780 east-west wires (four request lanes of 102 bits and their 32 bank valids, four
return lanes of 75 bits, the current steps and the credits). At the M6 pitch of 64 nm they need about 50 um of
height, so they run on M6 over the inner halves of both partition rows at under half of the tracks. M7 carries
the north-south drops to the partition pins and the clock trunk's taps.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - edge
     - signal pins
     - tracks
   * - partition, spine edge
     - about 760
     - over the middle 80 um, 2,200 M3 and 1,660 M5 tracks, one pin per 5.8 M3 or 4.4 M5 tracks
   * - top, west edge
     - 724 and ``clk``, ``rst_n``
     - 229 um, 4,770 M4 and 3,580 M6 tracks, one pin per 13 M4 or 9.8 M6 tracks
   * - top, south edge under the head
     - 90
     - 35 um, 970 M3 or 730 M5 tracks, one layer is enough

The partition's count is four lanes of 103 bits, four offers of 83 bits, four takes, the credit, and 11 clock,
reset and scan pins. The top's west edge carries 4 x (1+1+104) request and 4 x (1+74) return pins, in cluster
order with cluster 0 at the north end, about 56 um per cluster. Request and return pins of a cluster sit side
by side.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers. The inside column is what the partition keeps
of the 1,250 ps cycle after the budget and 35 ps of setup uncertainty. These are the budgets of releases 1.0 to
1.3. Release 2.0 derives them again at 1.111 ns (section Speed grade 900 MHz).

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - ports
     - budget
     - inside
     - reason
   * - ``lane<k>_*``, ``rst_n``
     - input 750 ps
     - 465 ps
     - launched by the top's lane and reset registers at the mouth of the spine (about 60 ps clock to output)
       and carried up to 460 um along it, which takes 60% of the cycle. They land in the partition's input
       registers beside the pins.
   * - ``take<p>``
     - input 800 ps
     - 415 ps
     - arrives late, at the end of the return loop, after the head's current step has crossed about 430 um of
       spine and the column has compared it and applied the east-first priority
   * - ``offer<p>_*``
     - output 900 ps
     - 315 ps
     - offers leave registers early in the cycle, and the top needs the rest for the compare, the take and the
       run west
   * - ``credit_queue``
     - output 750 ps
     - 465 ps
     - registered pulse across up to 460 um of spine to a register at the head
   * - ``scan_en``, ``scan_in``
     - input 500 ps
     - 715 ps
     - as at the top's test ports
   * - ``scan_out``
     - output 560 ps
     - 655 ps
     - as at the top's test ports

Minimum delays are 0 on both sides, and flat timing checks the joined paths. ``scan_en`` (at the top
``test_mode`` as well) is held at 0 by case analysis in ``func``, so its budget there times no path. In
``shift`` every partition port has 2 ns, as at the top, and ``scan_en`` is timed to every scan flip-flop's
select and clock gate's test enable (section Test modes).

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 689a079, after the first full pass of both levels to GDS and sign-off. The
queue's move to depth 19 (section Bank partition) reopened it, and it is frozen again at commit 8a76033. From
there on an RTL change needs a reason from a report, a review or a failing test. The outlines are frozen with
it, as a width and height in the layout settings of each level:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - die
     - goal
   * - ``mme_bank``
     - 112.32 x 104.76 um (11,767 um2)
     - at most 12,000 um2, the die that 56% utilization gives at depth 19
   * - ``mme``
     - 499.824 x 234.36 um (117,139 um2)
     - at most 119,500 um2: eight partitions, the 35 um head, the 21.6 um spine and 4.32 um channels

The top's floorplan places head, partitions, spine and channels from the partition's abstract and stops
if they no longer give the frozen outline.

After release 1.0 the configuration ring node changed (section Configuration ring). Until release 1.3 it was
the only RTL change since the freeze, made because directed runs showed a cut packet leaving taken without a
write and a word after a complete packet being dropped (run record Ring node faults of release 1.0). Release
1.1 took it into the top as a functional ECO on its routed database of release 1.0. Release 1.2 laid both
levels out afresh from this RTL, with spare cells (section Spare cells), inside the same outlines and with
the same pins.

Release 1.3 changed the configuration crossing so that the resets need no order at power-up (section Resets).
It left the RTL of release 1.2 as it was and made the change as a patch, which the top took as a metal-only
ECO on its routed release 1.2 database. Release 1.3 stays buildable from its tag v1.3.

Release 2.0 merges that patch into ``rtl/`` (``mme.sv`` and ``mme_cfg_cdc.sv``) and lays both levels out afresh
from it at 900 MHz, inside the same outlines and with the same pins (section Speed grade 900 MHz). The trial
layout closed without any other RTL change. ``tests/cases/cfg_cdc_release_1.2.patch`` turns a copy of ``rtl/``
back into release 1.2's crossing, which is the reset check's bad input.

Sizes to be measured
~~~~~~~~~~~~~~~~~~~~

The figures above are estimates. Figures from the first full pass replace them in this table, and the
outline is fixed at RTL freeze from that pass. Cell counts are from trial synthesis at SS with RVT and LVT
cells and a 1.25 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - estimate
     - measured
   * - partition cells
     - 22,000
     - 22,376 (synthesis at ``QUEUE_DEPTH`` = 19, run record Queue depth 19)
   * - partition flip-flops
     - 4,000
     - 5,122 (same run)
   * - top cells, banks as black boxes
     - 24,000 (16,000 in the requirements)
     - 26,828 (synthesis at ``QUEUE_DEPTH`` = 19, with the partition's slow view), 26,945 with the ring node
       of release 1.1, 27,386 in release 1.2 with the new partition's view
   * - ``QUEUE_DEPTH``
     - 16
     - 19
   * - all cells, both levels
     - 192,000 as placed (requirements)
     - 206,319 at synthesis, 276,123 as placed in the final databases, 3,276 spare cells included (working
       build of eb942a7)
   * - partition utilization
     - 56%
     - first placement
   * - partition clock insertion delay
     - 150 ps
     - partition timing view

The queue sets most of the partition's size. Trial synthesis of the first queue, with binary pointers, gave
these counts:

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - ``QUEUE_DEPTH``
     - partition cells
   * - 12
     - 17,197
   * - 16
     - 19,550
   * - 17
     - 20,920
   * - 18
     - 21,273
   * - 19
     - 21,971
   * - 20
     - 23,119

Depth 19 comes nearest the planned 22,000 cells, and we took it first. The equivalence checker then proved the
depth-16 netlist equal to its RTL in 5 s but left depth 19 undecided after 16 minutes. The first queue kept five
copies of each tail modulo the depth, and its entry multiplexers were undefined for the binary indices past the
last entry. We set the depth to 16 for a time. With one-hot pointers (section Bank partition) and multiplexers
that fetch zero past the last entry, the partition at depth 19 is proved equal to its RTL in 6 s, and the queue
is at 19 again. The one-hot queue costs about 2% more cells than the first one, measured at depth 16 (19,941
against 19,567 cells).

The top's 26,828 cells stay under its limit of 32,000 but exceed the 24,000 for which the west head was sized,
so the head's placed density is checked at each placement. The requirements' 16,000 named no units. Each
unit synthesized alone at the core period of the time, 1.25 ns (``make synth-units`` on commit 8a76033), gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - unit
     - cells
     - main content
   * - four request ports
     - 5,648
     - input registers, descriptor lookup and issue head of each port
   * - descriptor table
     - 7,158
     - 32 descriptors of 58 bits and a read port for each request port
   * - issue loop
     - 6,194
     - port-order scoreboard, bank credits and lane steering
   * - return stage
     - 7,544
     - return crossbar and step-ordered reorder registers
   * - configuration node and crossing
     - 373 (431 with the ring node of release 1.1)
     - ring framing, held word and clock-domain crossing

The descriptor table's read ports and the return stage's reorder registers come to 14,700 cells on their
own, so the 16,000 cannot have carried them together with the ports and the issue loop. We take the measured
26,828 as the top's planned size from here on. The units alone add up to 26,917, a little more than the
whole, because synthesis of the whole shares logic across unit borders.

Floorplan
---------

.. code-block:: text

    north
    +------+----------+----------+----------+----------+
    |      | u_bank0  | u_bank1  | u_bank2  | u_bank3  |  R0, pins on the south edge
    | west |          |          |          |          |
    | head +----------+----------+----------+----------+
    |      |  spine: lane repeaters, column logic      |
    |      +----------+----------+----------+----------+
    |      | u_bank4  | u_bank5  | u_bank6  | u_bank7  |  MX, pins on the north edge
    |      |          |          |          |          |
    +------+----------+----------+----------+----------+
     ring, cfg_clk, cfg_rst_n and scan pins on the south edge of the head

- The west head holds the port registers beside their pins, the descriptor table, the decode, the issue logic and
  the four lane registers at the mouth of the spine. The ring node and ``cfg_clk`` logic sit at its south end.
- Column ``j`` serves ``u_bank<j>`` and ``u_bank<j+4>``. Its return multiplexers and take logic sit in the
  spine between them.
- Partitions use M1 to M5, with ports on M3 and M5 on the spine edge only. The top uses M1 to M7 and crosses
  the partitions on M6 and M7. M8 and M9 carry only power.
- The south row is mirrored, so its pins, grid and scan order are checked in both orientations.

Spare cells
-----------

Release 1.2 lays out both levels afresh from the RTL of release 1.1, so the ring node change is part of the
base layout. Release 1.1 had made it as a functional ECO on the top, which added 207 cells and removed 162
(run record Functional ECO of the top for the ring node). Both levels of release 1.2 also carry groups of
spare cells, so that a later fix of a few gates can be made as a metal-only ECO. Release 1.3 was the first such
fix (section Metal-only changes). Release 2.0 lays both levels out afresh with new groups, none of them in use,
and sizes them for its own area (section Speed grade 900 MHz).

Mix
~~~

A group holds 18 cells on 2.333 um2:

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - cell
     - count
     - Vt
     - use
   * - ``NAND2x1``
     - 2
     - LVT
     - any function from a few gates
   * - ``NOR2x1``
     - 2
     - LVT
     - any function from a few gates
   * - ``INVx1``
     - 1
     - LVT
     - a weak inverter, also the select of the multiplexer below
   * - ``INVx4``
     - 1
     - LVT
     - a strong inverter
   * - ``BUFx2``
     - 1
     - LVT
     - a local fix
   * - ``BUFx8``
     - 1
     - LVT
     - a new long wire or a larger fanout
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - LVT
     - an and-or select or an enable in one stage
   * - ``XOR2xp5``
     - 1
     - LVT
     - compare and parity
   * - ``AO22x1``
     - 1
     - LVT
     - a two-input multiplexer, with the ``INVx1`` on its select, since the library has no multiplexer cell
   * - ``DFFHQNx1``
     - 1
     - RVT
     - a flip-flop without scan, for a pipeline stage where no chain can be reached
   * - ``SDFHx1``
     - 1
     - RVT
     - a scan flip-flop, the usual choice
   * - ``ICGx1``
     - 1
     - RVT
     - a clock gate for a new enable
   * - ``TIEHIx1``
     - 1
     - RVT
     - a spare constant one
   * - ``TIELOx1``
     - 2
     - RVT
     - hold the group's inputs low

The logic is LVT because a spare drives a longer wire than the cell that it replaces. At SS the rising output
of a ``NAND2x1`` slows by 5.1 ps per fF of load in LVT and by 6.4 ps per fF in RVT (the kit's SS libraries).
The flip-flops, the clock gate and the ties are RVT, as most of the design's flip-flops are, so a spare
flip-flop has the clock-to-output delay and the hold of its neighbours.

Size
~~~~

Spares usually take 1 to 2% of a block's standard-cell area. The final databases of release 1.1 give the
standard-cell area (logic cells only, with taps, fill and decap left out):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - standard-cell area
     - cells as placed
   * - ``mme_bank``
     - 3,847 um2
     - 28,057
   * - ``mme``
     - 5,858 um2
     - 41,652

One group of 2.333 um2 is 0.061% of the partition's standard-cell area and 0.040% of the top's. The band of
1 to 2% is therefore 16 to 33 groups in the partition and 25 to 50 groups at the top. A group adds 0.020
points to the partition's utilization (core of 111.46 x 103.68 um) and 0.002 points to the top's. The number
of groups follows from their reach (section Placement of the groups below), and the layout gives it:

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 26 26

   * - level
     - groups
     - spare area
     - share of standard-cell area
     - utilization
   * - ``mme_bank``
     - 17 (306 cells)
     - 39.7 um2
     - 1.02% of 3,890 um2
     - 0.34 points
   * - ``mme``
     - 46 (828 cells)
     - 107.3 um2
     - 1.82% of 5,902 um2
     - 0.09 points

The figures are those of the final databases of the working build of commit eb942a7 (run record Release 1.2
base with spare cells), whose standard-cell area, without the spares, is given beside the share. The partition
carries 204 spare gates, 34 flip-flops and 17 clock gates, and the top 552 gates, 92 flip-flops and 46 clock
gates.

A group covers a change of up to 12 gates, 2 flip-flops and 1 clock gate near it, and a larger change takes
cells from the neighbouring groups. The ring node patch of release 1.1 needed 115 gates and 71 flip-flops at
the top, which is more than spares usually cover. Its flip-flops alone would come from 36 groups, and on an even
15 um grid, the top's finest, at most 13 groups lie within 30 um of one point. A change of that size is beyond a
metal-only ECO in one place, and we would make it as a functional ECO or in a new layout.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

A spare that is wired in metal alone at a Manhattan distance D from the logic that it joins adds a detour of
about D out and D back. We take the kit's estimate for signal wires, 0.173 fF and 32 ohm per um, with the SS
libraries. The driver of the spare's input (an RVT cell of size x1, 6.4 ps/fF) and the spare (LVT, 5.1 ps/fF)
each charge 0.173 D fF, which costs (6.4 + 5.1) x 0.173 = 1.99 ps per um of D. Each leg also adds its Elmore
delay, 0.5 r c D^2 = 2.77e-3 ps/um2 x D^2. With about 15 ps for the spare itself, the added delay is
15 + 2.0 D + 0.0055 D^2 ps, which is about 80 ps at D = 30 um.

A typical register path keeps far more. The routed databases of release 1.1, timed at SS with the flow's
extraction, have this register-path setup slack:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - median
     - 25th percentile
   * - ``mme_bank``
     - 922 ps
     - 255 ps
   * - ``mme``
     - 470 ps
     - 390 ps

We therefore set the reach to 30 um (``spares(reach)``), and a spare wired in metal alone still meets the
1.25 ns cycle on a typical path. Section Speed grade 900 MHz derives the reach again at 1.111 ns. The groups lie
on these grids:

- In the partition, a square grid covers the core, so no point inside the grid is further from a group than
  the grid's pitch, 25 um up to release 1.3. Groups keep 3 um from every SRAM, which covers its halo and the
  band of hold buffers beside its pins, and stay out of the soft blockages.
- At the top, two columns of groups run along the 35 um head at 30 um pitch (no point of the head more than
  about 24 um from a group), and one line of groups at 30 um pitch runs along the middle of the 21.6 um spine
  (at most 15 + 10.8 = 25.8 um).
- At the top, a 15 um grid covers the box between the 10th and 90th percentile of the registers of the units
  that change most often, as the first placement puts them. These are the ring node (``u_cfg_node``), the
  descriptor table (``u_desc_table``), the issue logic (``u_issue``) and the return stage (``u_return``).
- Any point of the head and the spine that no group then reaches within 30 um gets a group of its own.

No group is placed in the plain channels, over a partition or an SRAM or in its keep-out, in the head region's
box at the mouth of the spine, where the lane registers stand at the region's full density, or in the spine's hot
spots. In the congestion map of the release 1.1 top, the hot spots are the partitions' pin rows along both
edges of the spine (y = 106.38 to 108.9 um and 123.7 to 127.98 um), where each row of tiles had over 50 tiles
at 90% or more of their tracks. The middle of the spine peaked at 94% in a few tiles around x = 200 to 240 um,
and its mean stayed below 55%. The hot spots are fixed regions in the flow's settings, because a clean build
has no earlier map.

.. figure:: spares.png
   :width: 60%

   The south half of the top's head and the west end of the spine, with the spare cells marked in green
   (``make picture-spares-mme`` on the working build of commit eb942a7).

Insertion
~~~~~~~~~

- Spares are made in the placement stage after the scan chains are stitched, under the name prefix
  ``spare_``, and placed FIXED. Each group belongs to a region: the head's where it lies in the top's head,
  else one of its own, exactly its box. Spares that belonged to no group made the tree builder scatter the
  top's clock buffers, and sign-off reads a region as a fence that no other cell may enter (design review,
  P6).
- Every input is tied low by the group's own ``TIELOx1`` cells, which share the inputs in turn, so no tie drives
  more than 18 pins. Every output is left open. A spare flip-flop or clock gate has its clock pin on a tie net,
  so it is never a sink of the clock tree while unused.
- dont_touch holds the spare gates and the tie nets out of timing repair, buffer removal and the sweep of dead
  logic. The spare flip-flops and the clock gate stay free of it, because the tree builder stops on a
  dont_touch flip-flop. The spare check confirms after the final stage that every spare is in place and
  unconnected.
- The stitcher skips the prefix and stops on any other scan flip-flop without a clock. The floorplan check
  counts the scan flip-flops against the chains without the spares. Spares are in no chain, so the chains of
  section DFT are unchanged.

In a metal-only change, a spare flip-flop gets its clock and ``scan_en`` by wire alone. Its CLK is cut from
the tie net and joined to the nearest leaf net of the clock tree, the output of a leaf buffer within the
group's reach. The SE of a scan flip-flop is joined to the nearest branch of ``scan_en``, and its SI and the
SI of the next flip-flop are linked again to put it into the nearest chain of its clock. One more flip-flop
keeps the chain lengths within 10% of each other (1,282 against 1,280 in the partition). A scan flip-flop
used outside the chains leaves SE and SI tied. A spare clock gate is joined to the clock tree and
``scan_en`` in the same way.

Checks
~~~~~~

Spares are in the netlist and the layout of both levels, and each check treats them as below. The whole
sign-off of the working build of commit eb942a7 passed every one of these checks at both levels with the
spares in place and no entry for them in the sign-off configuration (run record Release 1.2 base with spare
cells).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - treatment of the spares
   * - structure
     - Every spare input is tied and an open output is no net, so the final netlist has no unread input or
       undriven net for them.
   * - equiv, rtl
     - Spare flip-flops are never clocked and drive nothing, so they match no register and change no output.
       The sign-off command's notes on closing (section ECOs) say that spares need no entry.
   * - crossings
     - A spare has no clock, so it makes no crossing.
   * - constrained
     - check_setup does not count a register clock pin held by a tie cell as unclocked.
   * - placement
     - Each group is a member of a region: sign-off reads a region as a fence that no other cell may enter.
   * - gatesim
     - Spares are in the final netlist with constant inputs, and their outputs reach nothing.
   * - lvs, drc
     - Spares are cells of the layout and the netlist like any other.
   * - power, ir
     - Their leakage counts in the power figure and the drop.
   * - scan shift (own)
     - Spares are in no chain, and the chain lists are those of placement.
   * - four-state reset check (own)
     - It runs the RTL, where spares do not exist.
   * - flat timing (own)
     - Spare clock pins are constant, so spares start and end no path.
   * - SLVT count (own)
     - Spares are counted with every other cell, and they are RVT and LVT only.
   * - floorplan and spare checks (own)
     - They hold the spares to this section at placement and after the final stage, and their area to 1 to 2%
       of the other standard cells' (section Speed grade 900 MHz).
   * - leakage recovery (flow)
     - Every spare keeps its cell and threshold, because a spare sits on no timed path and a swap by slack
       alone would take every one.

Spares count in the cell counts and in the utilization of each level. The README gives their count and area
apart.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from the base's routed top, which make rebuilds from ``rtl/`` and the stage scripts.
The change is a patch of the RTL that make applies to a copy (``ECO_PATCH``), and two tables name every pin
that moves with the net that it joins (``METAL_ECO_TABLE``) and the role of each spare used
(``METAL_ECO_SPARES``). ``make metal-eco`` works in these steps:

- It patches the base DEF from the table. The wire of every pin that leaves a net is taken back to the first
  joint or to a pin that stays, on M1 to M4 only, and a way up to M5 or higher stays as it is.
- A scratch session routes only the change, on M2 to M4 with the pins on M1. Every other wire in a window
  around the change is held as special wiring, so the router can neither move nor reroute it.
- The routed branches are spliced into each net's kept wire at an anchor, a stretch of M2 to M4 clear of vias
  and joints. No existing wire is moved or routed again, and a new net takes its routed wire whole.
- Base and result are extracted as the other stages do and timed in ``func`` and ``shift``.
- The stage writes its own chain list, which the final checks read when a spare scan flip-flop joins a chain.

The final netlist is proved equal to the patched RTL with the partition as a black box (``make equiv-eco``),
the spare check holds the used spares to the two tables, and the scan shift check reads the stage's chain list
with placement's as its bad input. The stage stops when no patch or table is given.

Release 1.3 used this procedure on the routed release 1.2 top. It wired ten spares of the top's groups 2, 3
and 5 into the configuration crossing (section Resets) and changed the masks of M1 to M4 and V1 to V3 only.
Its patch, its tables and the checks of its base stay at tag v1.3, and the run record Release 1.3 metal-only
ECO gives the spares by role, the layers changed on each net, the timing and the outcome of each check.
Release 2.0 has no metal-only change, and every spare of both levels is free.

Power
-----

The static IR-drop limit of 2% per rail (14 mV of 0.7 V) is shared out, because the drops of the two levels add:

- 0.5% inside a partition, from its M5 supply pins
- 1.5% at the top, from the bumps to the partition pins and the top's cells

The partition grid has M1 and M2 rails and M5 straps (0.12 um every 5.4 um) that also cross the SRAMs' M4
supply pins. The straps are the partition's supply pins. Each SRAM counts 3 mW, the specification's figure
for 800 MHz. Section Speed grade 900 MHz gives our estimate of the drop at 900 MHz.

The top grid is an M8 and M9 mesh (1.6 um straps every 6.4 um per rail) with M6 and M7 straps down to the
partitions' M5 pins and the top's rows:

- In the head and the spine, M5 and M6 straps run every 5.4 um and M7 straps every 10.8 um.
- Over each partition, one VSS and one VDD M6 strap (0.288 um) lie at minimum spacing on either side of the
  pins' midline, and sparse pairs run every 10.8 um elsewhere. An M7 pair lies over every pin pair.

The static IR analysis draws a partition's current at the middle of each of its M5 pins, which are 0.12 um
wide and about 3.9 ohm per um. With M6 every 10.8 um that point lay up to 5 um from a via, and the top read
4.6% of drop. The midline pair puts a via within 0.04 um of it.

Bump pitch
~~~~~~~~~~

We derive the pitch of the top's supply bumps from its 1.5% (10.5 mV):

- Power is about 200 mW, which is 32 SRAMs at 3 mW and about 100 mW for 200,000 cells at 800 MHz. Over
  0.11 mm2 that is 1.8 W/mm2, and we size for 2 W/mm2 to cover the partitions, so the current density is
  about 2.9 A/mm2 per rail.
- M9 has 0.4 ohm per square in the sign-off extraction. With 1.6 um straps every 6.4 um for each rail, a rail has a quarter of the layer,
  which is about 1.6 ohm per square.
- The drop between bumps grows with the square of the pitch. We take it as current density times sheet
  resistance times pitch squared, a factor of one that also covers the crowding near each bump.
- 10.5 mV then allows a pitch of about 48 um. We choose 40 um, which gives about 7.3 mV (1.05%) in the mesh
  and leaves about 0.45% for the M7 to M5 straps and vias.

VDD bumps sit at (20 + 40i, 20 + 40j) um and VSS bumps at the same array moved by (20, 20) um, which is 72
VDD and 60 VSS points on the die. This pitch is an estimate, and the drop measured on the routed top replaces
it.

Clocks
------

- ``clk`` enters on the west edge at the spine. A balanced trunk runs along the spine on M6 with double width and
  spacing and taps at the four columns. Each tap feeds the north and south partitions' ``clk`` pins. Since
  release 2.0, repeaters cut the trunk's long runs into pieces of at most 80 um (``cts(trunk_segment)``, section
  Speed grade 900 MHz). The top's own flip-flops all sit in the west head and at the mouth of the spine, so no
  tap has any. We keep the trunk symmetric for the reasons given in the article "ARM MPMC scan test architecture
  and clock-domain balancing" (published in Chinese), section 1.2.
- Each partition builds its own tree. Its SRAMs hang on the register tree, so their clock does not arrive
  early against the flops that drive their inputs.
- The top's tree is balanced to the insertion delay in the partition's timing view, so flip-flops on both sides
  of the spine see the same mean arrival. The head's tree gets delay to match the trunk and the partition.
  The timing views are written in one session per corner.
- ``cfg_clk`` has a small tree in the south end of the head.
- In ``shift`` both clocks run at 100 MHz with ``test_mode`` at 1. ``scan_en`` is 1 while the chains shift and
  falls for each capture, which is at the shift clock (section Test modes).
- The route and ECO stages repair hold to a margin over zero that covers the flow's reading against sign-off's,
  with a larger one on paths into the partitions. Release 1.3 used 5 ps in the partition, 12 ps at the top and
  22 ps into the partitions, because on the first layout of release 1.2 sign-off clocked the partitions through
  the trunk 13 ps later at FF than the flow and missed hold into ``u_bank4`` by 8.3 ps where the flow read
  +8.9 ps (run record Release 1.2 base with spare cells). Section Speed grade 900 MHz gives the margins of
  release 2.0.
- Two crossings bring each reset synchronizer's output into the other clock's synchronizer (section Resets).
  The constraints name them from the synchronizer's second stage to the other clock. In ``func`` each is
  bounded to one core period with ``-ignore_clock_latency`` like the other crossings and released for hold,
  because the source moves only at a reset and has no hold relation to the capturing clock. Timed as a
  synchronous path, the crossing into ``clk`` would set a ``cfg_clk`` launch against a ``clk`` leaf that the
  tree delays far more.
- In ``shift``, ``test_mode`` passes the reset pins around their synchronizers to the same first stages, which
  capture at the shift clock. Since release 2.2 the reset states' bounds hold in both modes, and in ``shift``
  only the hold of each pin into the other clock's first stage is released, for the same reason as the state's
  in ``func``. Release 2.1 released the hold of every path from the pins and the states into the other clock,
  on the premise that ``scan_en`` was 1 throughout.

DFT
---

- Full scan, except the four flip-flops of the two reset synchronizers, which have an asynchronous reset and no
  scan twin. Flip-flops are swapped for ``SDFHx*`` after the floorplan and stitched by position after global
  placement. Clock gates are ``ICGx1`` through ``mme_clock_gate``, with SE on ``scan_en``, so every gate passes
  the clock in shift.
- Chains are cut by clock domain and never mix ``clk`` and ``cfg_clk``, as in the article named above,
  section 1.1. No chain ends on a synchronizer's first stage.
- Each partition has N = 4 chains whose lengths lie within 10% of each other (section 3.1 of the same article
  keeps the same bound). Its 5,122 flip-flops give four chains of 1,280 or 1,281.
- The top has K = 8 core chains. Since release 2.0, chain ``k`` starts at the head's flip-flop nearest
  ``scan_in[k]`` (section Speed grade 900 MHz), enters ``u_bank<k>``, runs through its four chains in series and
  leaves on ``scan_out[k]``, with about 810 of the top's own ``clk`` flip-flops stitched in, an eighth of them.
  The ``cfg_clk`` flip-flops form one chain from ``cfg_scan_in`` to ``cfg_scan_out``. It holds 180 since release
  2.0, the 178 of release 1.2 and the two stages of ``u_cfg_cdc.u_core_released_sync``. Spare flip-flops are in
  no chain unless a change puts them in one.
- In release 1.3 the crossing's five new flip-flops were spares. The write enable joined chain ``scan_out[0]``,
  and the four synchronizer flip-flops were in no chain. Release 2.0 synthesizes them from ``rtl/``, so they
  are scan flip-flops in the chains like the others.
- The reset synchronizers are bypassed in ``test_mode``, so in ``shift`` the resets are timed as tester inputs
  with 2 ns, and the reset pins' crossing bounds apply in ``func`` only. The two crossings of the reset states
  are bounded in both modes (section Clocks).

Speed grade 900 MHz
-------------------

Release 2.0 is a 900 MHz speed grade of the engine and a drop-in for the 800 MHz engine of release 1.3. Both
levels are laid out afresh from the RTL of release 1.3, which ``rtl/`` now holds, inside the same outlines and
with the same pins. Function and the cycle behaviour at every pin are those of release 1.3. Release 1.3 stays
buildable from its tag v1.3.

No pipeline register is added. The testbench holds every uncontended read to exactly 9 cycles, and the return
lanes are part of the return loop, so a register in either place fails the testbench or the rate (design review
G1). The trial layout of commit c236544 closed by layout alone, with no RTL change beyond the merge. Trial
figures in this section come from that layout unless they name another run, and the final figures of the
release build are given in the Enfield-MME integration notes.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.3
     - release 2.0
   * - core clock ``clk``
     - 800 MHz (1.25 ns)
     - 900 MHz (1.111 ns, 1111 ps in the constraints)
   * - configuration clock ``cfg_clk``
     - 400 MHz (2.5 ns)
     - 400 MHz (2.5 ns)
   * - scan shift, both clocks
     - 100 MHz
     - 100 MHz
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV
     - SS, 0.63 V, 100 C, 5% OCV
   * - hold
     - FF, SS and TT
     - FF, SS and TT
   * - uncertainty, setup and hold
     - 35 ps and 10 ps
     - 35 ps and 10 ps
   * - crossing bounds, one core period
     - 1,250 ps
     - 1,111 ps
   * - port budgets
     - 500, 560 and 1,250 ps
     - the same absolute times

The specification's limits give the longest period that they allow, 1.25 ns. The sign-off configuration of
each level therefore holds the period with a goal of its own, ``period_ns`` at most 1.111.

Port budgets
~~~~~~~~~~~~

The budgets stay the absolute times that the specification gives, so the block's part of each cycle is
139 ps shorter. The table gives what the block keeps after the budget and 35 ps of setup uncertainty, before
OCV. The 5% late derate then takes a twentieth of each path's own delay from it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - ports
     - budget, outside the block
     - inside at 1.25 ns
     - inside at 1.111 ns
     - clock
   * - ``req<c>_*`` inputs
     - input 500 ps
     - 715 ps
     - 576 ps
     - ``clk``
   * - ``req<c>_ready``, ``ret<c>_*``
     - output 560 ps
     - 655 ps
     - 516 ps
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 1,250 ps
     - 1,215 ps
     - 1,215 ps
     - ``cfg_clk``

Test ports
~~~~~~~~~~

The test ports keep the specification's budgets in ``func``, 500 ps of input and 560 ps of output delay. In
``shift`` every port has 2 ns of the 10 ns period. Each port is budgeted as below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - port
     - clock
     - ``func``
     - ``shift``
   * - ``scan_in[k]``
     - ``clk``
     - input 500 ps, 576 ps inside, into the head flip-flop nearest the pin
     - input 2 ns
   * - ``scan_out[k]``
     - ``clk``
     - output 560 ps, 516 ps inside, from the last top flip-flop of chain ``k``
     - output 2 ns
   * - ``scan_en``
     - both
     - held at 0 by case analysis
     - input 2 ns, against each domain's own reference (section Test modes)
   * - ``test_mode``
     - both
     - held at 0 by case analysis
     - held at 1 by case analysis
   * - ``cfg_scan_in``
     - ``cfg_clk``
     - input 500 ps, 1,965 ps inside, into the configuration chain at the south end of the head
     - input 2 ns
   * - ``cfg_scan_out``
     - ``cfg_clk``
     - output 560 ps, 1,905 ps inside, from the configuration chain's last flip-flop
     - output 2 ns

``scan_en`` and ``test_mode`` change only in test. Up to release 2.1 each mode held both by case analysis,
so no mode timed their paths (design review G9). Since release 2.2 ``shift`` times ``scan_en`` (section Test
modes). Timed in ``func`` at 900 MHz, it would have to cross the spine and a partition's tree in 611 ps.

Up to release 1.3, ``scan_in[k]`` ran from its pin on the south edge of the head straight across the spine into
the first chain flip-flop of ``u_bank<k>``, up to about 450 um. Sign-off read that port path at +79.4 ps on the
release 1.0 databases (run record Flat timing on sign-off's parasitics), and flat timing at +20.5 ps on those of
release 1.2 (run record Release 1.2 base with spare cells). With 139 ps less it fails (design review G2).

Since release 2.0 each core chain starts at the head's flip-flop nearest its ``scan_in`` pin, never a
synchronizer's first stage. The placement stage picks it when it stitches the chains (``flow/place.tcl``,
section HEAD FLIP-FLOPS). That flip-flop feeds the scan input of ``u_bank<k>`` through a register path of a
whole period, which ``shift`` times at the 10 ns period. Up to release 2.1 ``func`` timed it too, at 1.111 ns,
and since release 2.2 a false path removes it there (section Test modes). Its output
also drives its own logic, and the repair of slew and load that follows the stitching buffers the new wire
like any other long net. ``scan_out[k]`` leaves from the last top flip-flop of chain ``k``. That is the end of
the chain's share of the top's flip-flops, ordered from south to north, so it lies further from the pins the
higher ``k`` is (design review G7). ``cfg_scan_in`` and ``cfg_scan_out`` stay with the configuration chain in the
south end of the head, beside their pins.

Partition port budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the trial the partition's budgets were scaled to the period. We then derived them again from the top's
paths, with the trial's slack of each class at SS on both sides of the pin. The partition's side is timed
against its budget and the top's side against the rest of the cycle (flow timing by path class). Every class
kept slack on both sides, but the reset had only +3.4 ps inside the partition, where it fans out to the
queue's pointers, and about +154 ps at the top. So 67 ps of its budget moved to the partition. By the trial's
figures that leaves the top's side about 87 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 16 10 30

   * - ports
     - budget at 1.25 ns
     - inside
     - budget at 1.111 ns
     - inside
     - trial slack, partition and top
   * - ``lane<k>_*``
     - input 750 ps
     - 465 ps
     - input 667 ps
     - 409 ps
     - +136 ps and +136 ps
   * - ``rst_n``
     - input 750 ps
     - 465 ps
     - input 600 ps
     - 476 ps
     - +3.4 ps and +154 ps, at 667 ps
   * - ``take<p>``
     - input 800 ps
     - 415 ps
     - input 711 ps
     - 365 ps
     - +33 ps and +39 ps
   * - ``offer<p>_*``
     - output 900 ps
     - 315 ps
     - output 800 ps
     - 276 ps
     - +60 ps and +55 ps
   * - ``credit_queue``
     - output 750 ps
     - 465 ps
     - output 667 ps
     - 409 ps
     - +141 ps and +192 ps
   * - ``scan_en``, ``scan_in``
     - input 500 ps
     - 715 ps
     - input 500 ps
     - 576 ps
     -
   * - ``scan_out``
     - output 560 ps
     - 655 ps
     - output 560 ps
     - 516 ps
     -

The budgets stand in ``constraints/mme_bank.sdc`` and in the partition's sign-off configuration, and the
abstract stage writes the partition's timing views from the former.

Loops across the spine
~~~~~~~~~~~~~~~~~~~~~~

Three loops must close in one cycle, and none of them gets a register:

- The issue loop (edges 2 to 3) lies in the head. It is the order compare, the priority, the credit check and
  the update, with the scoreboard read one stage earlier and the cycle's grants bypassed into it. It holds the
  top's worst path, from the issue loop into a request port's score register. Sign-off read it at +7.2 ps in
  the trial layout.
- The return loop starts at the banks' offer registers and at each port's current step in the head, which
  crosses about 430 um of spine to the columns. Each column compares the offers of its two banks with the
  current step, applies the east-first priority, drives ``take`` back into the bank in the same cycle and puts
  the result on the lane to the head. The bank's offer registers take the next result at the next edge, and
  the head's lane register moves the current step on. The offers leave registers early (276 ps inside), and
  ``take`` arrives late (365 ps inside). The trial kept +33 and +39 ps on ``take`` and +60 and +55 ps on the
  offers.
- The credit return carries each bank's registered ``credit_queue`` pulse up to 460 um along the spine to the
  credit register at the head, which the issue loop reads in the next cycle. The trial kept +141 and +192 ps.

Files that hold the period
~~~~~~~~~~~~~~~~~~~~~~~~~~

The period stands in more files than the constraints, and they change together (design review G3).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - what it holds
   * - ``constraints/mme.sdc``
     - ``core_period`` 1111, and the crossing bounds of one core period (``set_max_delay 1111``) on the reset
       pins, the request, the acknowledge and core state, the held word and both reset-state crossings
   * - ``constraints/mme_bank.sdc``
     - ``core_period`` 1111 and the partition's port budgets
   * - ``designs/mme.json``, ``designs/mme_bank.json``
     - ``period_ns`` and ``target_ns`` 1.111 of ``clk``. Sign-off runs the testbench's workload at that period
       and holds the power check to it.
   * - ``signoff/mme.toml``, ``signoff/mme_bank.toml``
     - the goal ``period_ns`` at most 1.111, and the partition's port budgets
   * - ``tests/cases/reset_check_tb.sv``
     - ``CLK_NS`` 1.111 with a time step of 100 fs, because 0.5555 ns would round to 0.556 ns at 1 ps
   * - ``scripts/reset_check.py``
     - the values that followed from the 2:1 ratio, which are the shared-edge phase of 0.6925 ns, core resets of
       18, 13 and 36 ``clk`` cycles and the sweep of a configuration reset around a header's load edge
   * - ``tools/synth_units.tcl``
     - unit synthesis at 1111 ps
   * - the partition's timing views
     - written by the abstract stage from ``constraints/mme_bank.sdc``

The testbench's make include (``tb/bench.mk``) is locked with the testbench and keeps its own default of
1.25 ns for local runs. Sign-off passes ``+period_ns`` from the design files. The testbench's checks are in
cycles.

At 400 and 900 MHz the rising edges of the two clocks line up exactly once every 2,500 ``clk`` cycles. The
reset check's shared-edge phase puts that edge just after the resets of its sequence with both releases on
one edge. The sweep of a configuration reset alone runs ``clk`` edges -7 to +2 around a header's load edge,
with the load edge in each quarter of the ``clk`` period (40 cases). The reset check of commit a347902 gave
these results:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - RTL, four states
     - 56 of 56 sequences pass
   * - release 1.2's crossing, RTL and synthesized netlist
     - fails the 8 marked sequences, the five released core first and those released configuration side
       first with ``clk`` stopped, 20 and 200 cycles late
   * - RTL, two states, seeds 1 to 6
     - 96 of 96 runs pass
   * - mutants of the crossing
     - 21 of 21 killed

Threshold voltage and leakage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block uses RVT and LVT cells only. Synthesis and the flow's repairs choose freely between the two, and at
1.111 ns they left 29.5% of the top's logic area in LVT in the trial layout's routed database. Most of those
cells sit on paths with slack to spare, as the trial's recovery below shows. The leakage recovery stage
(``flow/leakage.tcl``) runs between the routing stage and the ECO stage. The ECO stage is the last repair
stage, so its hold, slew and port-skew repairs see the final cells.

The stage swaps LVT cells to their RVT twins of the same footprint on timed data paths of ``func``. These keep
their threshold:

- spares, whose logic is LVT by this specification (section Spare cells, Mix) and sits on no timed path, so a
  swap by slack alone would take every one
- the clock network from each clock source to the register clock pins, through the clock gates and the top's
  trunk. A change there would move the insertion at the partition pins with no tree built again.
- registers, whose clock pins load the tree
- dont_touch cells, cells that case analysis holds in either mode, macros, fill, taps and ties

Swaps go in rounds. A round swaps every candidate whose worst setup slack at SS clears the level's setup margin
by a guard, which starts at a quarter of the period and halves each round down to 1 ps, then 0. The cells with
the most slack thus go first, and later rounds see their delay. After each round the stage times ``func`` at
both corners on the routed database's own extraction. Every end that met a margin at the start must still
meet it, one that missed it must not lose slack, and no pin may newly break a slew or load limit. Behind each
failure swaps are taken back. On a setup path the swapped cells with the longest delays go first, until a
quarter of their delay covers the shortfall, and on a hold path every swapped cell goes. A cell taken back
stays LVT. ``shift`` is then checked the same way, in up to four passes with ``func``, and the stage fails if
the modes still take swaps back. It writes its database, DEF, netlist and extraction, a report with the
counts by class and the rounds, the list of swaps and a summary.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - setting
     - ``mme_bank``
     - ``mme``
     - reason
   * - ``leakage(setup_margin)``
     - 30 ps
     - 15 ps
     - room for the ECO stage's changes at SS, more in the partition, where the SRAMs hold most of the
       leakage
   * - ``leakage(hold_margin)``
     - the routing stage's
     - the routing stage's
     - the margin that the ECO stage repairs to
   * - ``leakage(max_transition)``
     - 272 ps
     - 272 ps
     - the ECO stage's slew limit

The stage of commit e2162de ran on the routed databases of the trial layout with a setup margin of 15 ps at
both levels. Leakage is that of the standard cells at the slow corner, and timing is the stage's own.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - ``mme_bank``
     - ``mme``
   * - LVT logic cells
     - 1,006 to 135
     - 11,357 to 3,216
   * - LVT share of logic area
     - 2.22% to 0.36%
     - 29.5% to 10.1%
   * - standard-cell leakage
     - 60.5 to 55.6 uW (-8.1%)
     - 320.8 to 166.9 uW (-48%)
   * - setup at SS
     - +33.6 to +15.1 ps
     - -12.4 to -12.3 ps
   * - hold
     - +6.4 ps, unchanged
     - -1.6 ps, unchanged
   * - run time
     - 10 s
     - 19 s

On the release build the stage left 568 and 2,955 LVT logic cells, 1.70% and 9.42% of logic area, and 59.6
and 165.3 uW of standard-cell leakage at SS (run record Release 2.0 leakage recovery).

Margins
~~~~~~~

The flow closes setup to 0 ps in the clock tree and routing stages and hold to a margin over zero that covers
the difference between its reading and sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 32 18 18 32

   * - setting
     - ``mme_bank``
     - ``mme``
     - use
   * - ``cts(hold_margin)``
     - 5 ps
     - 5 ps
     - hold after the clock tree
   * - ``route(hold_margin)``
     - 5 ps
     - 12 ps
     - hold after routing and in the ECO stage
   * - ``route(partition_hold_margin)``
     -
     - 22 ps
     - paths into the partitions, which carry the correlation gap below
   * - ``route(skew_setup_floor)``
     - 20 ps
     - 20 ps
     - least setup slack that clock sizing for port skew may leave

On the trial top, whose trunk had no repeaters, the flow's own extraction read hold into the partitions at FF at
+24.5 ps, where sign-off read -2.4 ps. The flow's timer on sign-off's parasitics read exactly -2.4 ps, so the gap
lies in the extraction and not in the timer. The total resistance and capacitance of the clock trunk's nets agree
within 0.5%, but sign-off's extraction models each long wire with far fewer nodes (27 against 78 on the root's
net) and so puts its load further out:

- Elmore delay from the trunk's root to its split, 113.1 ps in sign-off's extraction against 94.4 ps in the
  flow's
- from the split to the west branch, 37.6 ps against 30.1 ps
- the trunk's arrival at ``u_bank0/clk`` at FF, 265.3 ps against 243.0 ps

On setup the flow read the top's worst path, from the issue loop into a request port's score register,
20 ps slower than sign-off (-12.6 against +7.2 ps). These figures come from sign-off's timing (``signoff run
--only timing``) and the flow's correlation readings on the databases of the trial layout.

The lumping error of a piece of wire grows with the square of its length. Repeaters therefore cut the trunk's
long runs into pieces of at most 80 um (``cts(trunk_segment)``, ``flow/clock.tcl``). The gap that remains is
measured again on the release build, where the flow read 13.2 ps more hold slack into the partitions at FF
than sign-off (+50.4 against +37.2 ps), and the hold margin of 22 ps into the partitions covers it. The
timer's own sign-off aim (``timing(signoff_aim)``) adds crosstalk on long wires, and on the trial it read the
spine's paths 200 to 550 ps worse than sign-off, whose timer has no crosstalk. The flow does not use it.

The return registers get extra setup uncertainty in the stages alone (``timing(setup_guard)``), because the
flow reads the offers of the far partitions into them faster than sign-off. Release 2.2 sets it from the gap
measured on release 2.1's top, the mean and two standard deviations over the 20 worst endpoints: 20.6 + 2 x
3.4 ps, taken as 28 ps, where it was 20 ps. About 12 ps of that gap is the trunk again, the rest the head's own
long nets. Halving the trunk's repeater spacing to 40 um cured most of it but added 50 to 77 ps of insertion and
broke the takes, so it was not taken (run record Release 2.2: flow and sign-off correlation by path class).

The top's ECO stage alone also holds the partitions' clock pins 10 ps tighter (``timing(eco_setup_guard)``).
Over the 32 worst takes of release 2.3's first top layout sign-off's extraction read the class 14.0 ps faster
than the stage's on average, but one take up to 8.0 ps slower, and sign-off read that take 4.5 ps short. The
same band on every stage from the tree on spread the repair over the lanes and left the ECO stage 13.1 ps
short, so only the stage that repairs on the extraction carries it. That stage also reads the slew and load
limits again after its own routing and repairs and routes again the nets that miss one, up to two rounds
(``route(eco_limit_rounds)``): a lane net that it had routed again grew from 111 to 271 um, and its partition
pin read 351 ps against the 320 ps limit (run record Release 2.3).

Static IR drop
~~~~~~~~~~~~~~

The specification budgets 3 mW for each SRAM, which is its figure for 800 MHz, and sign-off's ir check counts
that. At 900 MHz we take 3.375 mW, scaled with the rate. Static drop is linear in the currents, so scaling the
SRAMs' share of a level's power by 1.125 gives the drop times (1 + 0.125 s), where s is the SRAMs' share of the
level's power. That figure assumes that the drop at the worst node splits as the power does, so it is our own
estimate. The drop times 1.125, which scales every current, is its upper bound. The Enfield-MME integration
notes give both beside sign-off's drop (design review G8).

The bump pitch still holds. The estimate of section Bump pitch gives, at 900 MHz, 32 SRAMs at 3.375 mW and
about 112 mW for the cells, which is about 220 mW or 2.0 W/mm2, the density that the pitch was sized for.

Spare cells at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~

Spares follow section Spare cells, with the partition's grid below, and none is in use. The floorplan and spare
check holds each level's spare area to 1 to 2% of the area of its other standard cells (``spares(share_min)``
and ``spares(share_max)``), with taps, fill and decap left out. A placed database is held to the lower bound
only, because clock and hold buffers come later and the share only falls. The final database is held to both.
``tests/cases/spares_bank_share_low.txt`` (six groups deleted, 0.96%) and ``spares_top_share_low.txt``
(30 groups deleted, 0.66%) are its bad inputs, and both fail.

In the trial layout the partition read 1.01%, with 17 groups on its 25 um grid, just over the floor (design
review G5). The group count therefore follows the standard-cell area at 900 MHz, through a finer pitch of the
partition's grid.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - level
     - grid
     - groups
     - spare area
     - share of standard-cell area
   * - ``mme_bank``
     - 22 um
     - 21
     - 49.0 um2
     - 1.26% of 3,884.2 um2
   * - ``mme``
     - 30 um over the head and the spine, 15 um over the busiest units
     - 44
     - 102.6 um2
     - 1.73% of 5,926.9 um2

The reach follows as at 1.25 ns (section Placement of the groups). A spare wired in metal alone at a distance D
adds about 15 + 2.0 D + 0.0055 D^2 ps at SS, about 80 ps at D = 30 um. These are figures of the kit's cells and
wires, so they do not change with the period. A register path whose delays stay the same keeps 139 ps less of
a 1.111 ns cycle than of a 1.25 ns one. The routed databases of the release build, timed at SS with the
flow's extraction, have this register-path setup slack:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - median
     - 25th percentile
   * - ``mme_bank``
     - 172.6 ps
     - 114.7 ps
   * - ``mme``
     - 348.6 ps
     - 233.2 ps

The reach of 30 um (``spares(reach)``) holds while the 25th percentile stays above the 80 ps that a spare
adds at that distance. A spare wired in metal alone then still meets the 1.111 ns cycle on a typical path.

Power at 900 MHz
----------------

Release 2.1 is a new base of both levels of the 900 MHz grade that takes power at the workload down by at
least a quarter. It is a drop-in for release 2.0: the same function and cycle behaviour at every pin, the same
outlines and top-level pins, 1.111 ns at both levels, RVT and LVT cells only, and spares as in release 2.0.
Release 2.0 stays buildable from its tag v2.0, and release 1.3 from v1.3. Every power figure here rests on the
SRAM's typical-only view and is an estimate.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off counts each partition at its own run's power and adds the specification's 3 mW to every SRAM,
whatever its activity. In release 2.0 the partition drew 26.6 mW at the workload, of which the four SRAMs
22.2 mW (12 mW of the specification's budget and 10.2 mW from their own view), and the top 230.6 mW, of which
the eight partitions 213.0 mW and the top's own cells 17.6 mW (run record Release 2.1: power breakdown).

Every SRAM's clock pin was fed straight from the partition's tree. The view charges 1.345 pJ on each clock edge
whatever ``ce_in`` is, 2.42 mW at 900 MHz, so an idle SRAM drew as much as a busy one. At the workload SRAM 0
of each bank is enabled in 40.7% of cycles and SRAMs 1 to 3 never, because the workload places every memory
in rows 0 to 223.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each SRAM's clock pin is fed by its own clock gate (``g_sram[s].u_gate``, the ``mme_clock_gate`` wrapper),
enabled by that SRAM's registered enable ``sram_enable[s]`` of the RMW unit, which also drives ``ce_in``. Its
test enable is ``scan_en``, as for every other gate, so the SRAMs are clocked in every shift cycle. At most one
of a bank's SRAMs is enabled in a cycle, and the read and the write of a read-modify-write each enable it.

The wrapper's ICGx1 would give about 230 ps of slew into the macro's 25 fF clock pin at TT, against sign-off's
60 ps, and no stage repairs a clock net. The tree stage therefore puts a BUFx8 clock buffer
(``cts(sram_clock_buffer)``) beside each SRAM clock pin, behind the gate, and the gate beside the buffer. A
spare group holds an ICGx1 and a BUFx8, so a metal-only change can replace a failed gate or buffer from one
group, although the spare buffer is LVT.

The tree stage keeps each gate's clock input off the net while the tree is built, so that no macro tree
forms, and then hangs it on the input net of a tree buffer within 50 um. Each candidate net is tried, and the
gate keeps the one that clocks its SRAM nearest the registers' mean clock arrival at SS. The stage fails if an
SRAM clock pin is not behind a gate and buffer of its own. The views' stage records, at each corner, the
SRAMs' clock arrival against the registers' earliest, mean and latest, the delay of gate and buffer and the
slew at the pin, and fails if an SRAM is clocked more than 30 ps from the registers' mean.

The partition's views' stage on the release build's final database, with the final extraction (arrivals
from the partition's clock pin, the mean of early and late):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - slow (SS)
     - typical
     - fast (FF)
   * - registers: earliest, mean, latest
     - 179.2, 195.2, 209.3 ps
     - 133.6, 144.5, 156.7 ps
     - 107.6, 115.6, 126.9 ps
   * - SRAM clocks 0 to 3
     - 201.0, 193.0, 195.6, 190.2 ps
     - 146.1, 140.0, 141.8, 137.2 ps
     - 114.7, 109.9, 111.3, 107.1 ps
   * - from the registers' mean
     - -5.0 to +5.8 ps
     - -7.3 to +1.6 ps
     - -8.5 to -0.9 ps
   * - gate and buffer, clock input to SRAM pin
     - 84.0 to 91.0 ps
     - 56.8 to 61.9 ps
     - 41.3 to 44.8 ps
   * - slew at the SRAM clock pin
     - 43.1 to 43.4 ps
     - 28.0 to 28.3 ps
     - 20.2 to 20.5 ps

The slew stays well inside sign-off's 60 ps on a clock pin at typical and the view's 227 ps at SS. Every SRAM
clock lies within the registers' range but for SRAM 3 at FF, 0.5 ps before the earliest register.

The gate's enable comes straight from the register ``sram_enable[s]`` and is timed by the ICG cell's own
setup and hold checks. On the release build's final partition the flow's timer reads 736 to 763 ps of setup at
SS and 99 to 112 ps of hold at FF at the four gates' enable pins. The hold
repair at the SRAM inputs costs less than in release 2.0: 151 hold cells stand in front of the 296 SRAM inputs
of the final partition (0.51 an input), against 400 (1.35 an input) in release 2.0, and the first placed trial
of commit 64407b5 inserted 1,067 hold buffers in the tree stage against 1,214 in release 2.0.

The read word between enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gate, ``rd_out`` holds the word of the SRAM's last enabled cycle, where the release 2.0 model went to
X on a clock edge with ``ce_in`` low. ``result_data`` loads every cycle and the return buffer shows it on its
offers while no result is valid, so the rule is one of use: a word from ``rd_out`` reaches ``result_data`` with
``result_valid`` set, or the merge of a partial write, only in the cycle after its SRAM's enable.
``tests/sram_read`` holds the rule with assertions bound into every bank under all the testbench's runs
(``make sram-read-rule``). Two mutants, the result one cycle late and the word of the next access's SRAM, fail
it (``make sram-read-rule-mutant``). ``offer<p>_data`` is undefined while ``offer<p>_valid`` is low.

Insertion at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The views' earliest and latest clock paths take in the SRAM clock pins. The top's trunk, and the chip,
therefore balance to the registers' mean clock arrival that the partition's flow writes beside its views
(``register_arrival_CORNER.txt``), not to the mean of the views' two paths.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ``mme_bank``, ``clk``
     - release
     - slow
     - typical
     - fast
   * - registers' mean arrival, the figure to balance to
     - 2.1
     - 195.2 ps
     - 144.5 ps
     - 115.6 ps
   * - views' earliest path, at a slew of 0
     - 2.1
     - 173.3 ps
     - 129.6 ps
     - 104.7 ps
   * -
     - 2.0
     - 179.1 ps
     - 135.0 ps
     - 109.9 ps
   * - views' latest path, at a slew of 0
     - 2.1
     - 215.4 ps
     - 160.6 ps
     - 129.8 ps
   * -
     - 2.0
     - 241.2 ps
     - 177.1 ps
     - 141.2 ps

In release 2.0 an SRAM clock pin set the views' earliest path (``g_sram[3]``), one tree buffer ahead of its
neighbours. In release 2.1 both paths end at registers: the earliest at ``u_retbuf.head_sequence[15]`` and the
latest at an SRAM input register of the RMW unit (``u_rmw.g_sram_inputs[1].held_address[3]`` at SS). The
views' paths carry the 5% derates, the registers' mean does not.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - release 2.0
     - release 2.1 at most
     - release 2.1
   * - top, power at the workload (goal ``power_mw``)
     - 230.6 mW
     - 172.9 mW (75%)
     - 159.2 mW
   * - partition, power at the workload (goal ``power_mw``)
     - 26.6 mW
     - 19.4 mW
     - 17.7 mW
   * - top's own cells, the top's standard cells' own power
     - 17.62 mW
     - 17.62 mW
     - 17.43 mW
   * - partition's standard cells' own power
     - 4.41 mW
     - 4.41 mW
     - 4.20 mW
   * - standard-cell leakage at SS, partition and top
     - 59.6 uW and 165.5 uW
     - the same
     - 57.7 uW and 158.7 uW
   * - each SRAM's enable rate at the workload
     - 40.7%, 0, 0, 0
     - measured
     - 40.7%, 0, 0, 0

Release 2.1's figures are sign-off's on the working build of commit 5cbd90a, and the leakage is ``make
vt-report-LEVEL`` on the same databases against a build of v2.0 (run record Release 2.1). The top's own cells and each partition add up to the top's figure, so the partition's goal is the top's
172.9 mW less its own 17.6 mW, over eight. Both goals stand in each level's sign-off configuration beside the
period goal. The 3 mW per SRAM stays in, and the workload is not changed. Everything else holds as in section
Speed grade 900 MHz, unrelaxed.

Idle power
~~~~~~~~~~

After configuration, with both clocks running, no request and the ring quiet, each final netlist runs a short
idle window (2,000 core cycles) in the simulator, and the flow's power engine reads its activity at TT with
sign-off's typical extraction (``make idle-power-LEVEL``). The partition's views carry no power, so the top's
figure is its own cells plus eight times the partition's. There is no target.

.. list-table:: Idle power at TT, 2,000 core cycles after configuration (own figure, estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 2.1
   * - partition, without the 3 mW per SRAM
     - 11.98 mW
     - 2.29 mW
   * - partition, with 4 x 3 mW
     - 23.98 mW
     - 14.29 mW
   * - top's own cells (partitions at zero, no SRAM)
     - 4.27 mW
     - 4.28 mW
   * - top, own cells plus eight partitions, without the 3 mW per SRAM
     - 100.14 mW
     - 22.58 mW
   * - top, with 32 x 3 mW
     - 196.14 mW
     - 118.58 mW

In release 2.0 all four SRAMs of a partition saw every clock edge in idle and drew 10.2 mW from their view. In
release 2.1 none sees an edge, and the four draw their leakage alone, 0.52 mW. The figure of release 2.0 comes
from its release build, that of release 2.1 from the working build of commit 5cbd90a.

Changes beyond the gating
~~~~~~~~~~~~~~~~~~~~~~~~~

No other RTL change was made. The breakdown shows one more candidate of over 1%: the partition's lane
registers load every cycle and take 0.70 mW at the workload, 0.61 mW of it internal power, where a lane is
valid in about one cycle in ten. A gate on them would save about 0.5 mW a partition. The gating of the SRAMs
alone meets the targets with room, so we left the lanes for a later release rather than change the request
path's RTL again. At the top, the lanes take 1.06 mW, under 1% of its power.

Closure added three flow changes, each with its measured effect in run record Release 2.1:

- the ECO stage repairs setup on the extraction, where the repair ahead of detailed routing stops short on
  global-route estimates (design review H7)
- the top's leakage recovery keeps 4 ps of setup in hand, where it kept 15 ps for the ECO's later changes
  (design review H8)
- the partition's stages time the offers against 840 ps, where the specification gives 800 ps, so that they
  leave the partition early (design review H9)

Test modes
----------

Release 2.2 times ``scan_en`` in ``shift`` and writes the partition's views for both modes. The function, the
pins, the outline, the period and the RTL are those of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - what is timed
   * - ``func``
     - ``clk`` 1.111 ns, ``cfg_clk`` 2.5 ns
     - held at 0
     - held at 0
     - every functional path and port budget of the specification; the crossings bounded to 1,111 ps; not the
       scan enables, and not the partitions' scan inputs
   * - ``shift``
     - both 10 ns
     - timed, 2 ns
     - held at 1
     - every functional path at 10 ns, since the capture is at the shift clock; both states of every clock
       gate; ``scan_en`` to every scan select, clock gate test enable and partition ``scan_en`` pin; the
       chains; the crossings bounded as in ``func``; the reset pins as tester inputs

- The capture is at the shift clock. The engine has no at-speed capture mode, so a chip that wants
  transition-fault test needs one, with its own constraints.
- ``test_mode`` is held in both modes, because the tester sets it for a whole test with the clocks stopped.
- ``scan_en`` may change up to 2,000 ps after each domain's mean clock arrival at its registers and must hold
  until that arrival (0 ps minimum), as every other port in ``shift``. It carries both clocks at the top. Each
  domain's scan enables are hold-checked against their own domain's reference only: the references lie a few
  hundred ps apart (Enfield-MME integration notes, section Clocks, gives both arrivals), and a change timed at
  ``cfg_clk``'s would need that much delay at every ``clk`` scan enable. The setup of both launches stays
  timed.
- The head's registers behind the request ports' clock gates are clocked up to 50 ps after the mean at FF, so
  ``scan_en`` needs hold cells on the branches that reach them. The top's ECO stage repairs that hold on the
  tree's nets alone, after the tree's own slew repair, and the partition's stages under the shift constraints.
- The head's chain into each partition's ``scan_in[0]`` is timed in ``shift`` alone. The ECO stage repairs its
  hold there with the 22 ps margin of every path into the partitions.
- In ``shift`` the reset states cross as in ``func`` (section Clocks), and each reset pin, passed around its
  synchronizer by ``test_mode``, reaches the other domain's first stage with its hold released there and its
  setup timed at the shift period.
- Sign-off's crossing search holds the inserted scan enable at 0 in every mode, so the crossing entries of
  ``func`` stand in ``shift``. The chains, which are cut by clock domain, are left to the scan shift
  simulation.

Views for both modes
~~~~~~~~~~~~~~~~~~~~

Sign-off takes one view a corner, so the partition's views are written with ``scan_en`` free. Each carries
the functional arcs, setup and hold on ``scan_en`` and on the four ``scan_in`` pins, and the clock-to-output
arcs of the four ``scan_out`` pins. Release 2.1's views, written with ``scan_en`` held at 0, lacked only the
``scan_en`` arcs. A view's check arcs carry no condition, so the top's case analysis on ``u_bank*/scan_en``
does not remove the ``scan_in`` arcs in ``func``. A false path to ``u_bank*/scan_in*`` does. Its proof is the
partition's equivalence with ``scan_en`` held at 0 and the scan inputs free: nothing reads them in function.
Release 2.1's ``func`` timed the head's chain into ``scan_in[0]`` at 1.111 ns, with 236 ps in hand. The flow's
mode switch clears exceptions that end on the partitions' pins, so the stages time those paths in ``shift``
and repair their hold there.

``make view-arcs`` writes the same database's views with ``scan_en`` held at 0 and requires equal functional
arcs at every corner.

Flat timing
~~~~~~~~~~~

Flat timing takes every port budget from the register nearest the mean clock arrival of the top's own
registers, as the constraints do at sign-off, and its port paths decide in both modes. Up to release 2.1 the
flat session took the mean over every register, the partitions' included, and listed the port paths apart
(run record Flat timing: port budgets against the top's own registers).

Model checking
--------------

The ordering rules are checked in Murphi by two models at the smallest size at which requests collide. Both
have two clusters, one memory of two declared ports (ORDERED or DONT_CARE, either rank order, interleaved over
one or two banks), two banks, two steps, two words and data of two bytes. Each byte holds a tag of the write
that set it, so every value read shows which writes it has seen. The bank queues hold three entries in the
message model and four in the cycle model, and the return buffers and step lists hold two.

- The message model has the port heads, the scoreboard with runs, the conservative credit count, the lanes, the
  bank queues with forwarding and the read-modify-write slot, the credit messages, the return buffers, the step
  lists and the takes. Every action is a message, and a message that a state does not expect is an error.
- The cycle model follows the same path edge by edge: the issue loop with the scoreboard bypass, the lanes, the
  bank input register, the queue bypass when the queue is empty, the read-modify-write timing (read at edge 6,
  write-back registered at edge 7), the credit pulse, the return buffer, the column take and the step advance.
  It has only the stalls and bypasses that this document states.

Both models check:

- every value read against those that the mode allows, and the memory at the end
- the step order of the returns on each port
- conservation of queue and return credits
- that no queue, return buffer or step list overflows
- that the heads' copies of the scoreboard are current (cycle model)
- that an order-ready head exists whenever every waiting cluster has its head at the issue stage
- deadlock

``make model`` runs them outside CI, and each finishes in under five minutes. The message model explores 16.7
million states and the cycle model 4.1 million.

The models leave out four clusters, eight banks, several memories, memories of more than two ports, errors
without a rank, descriptor rewrites, resets, the ring and the crossing, step-tag wrap, the skid buffer and the
descriptor stages, more than one column, the timing of the return loop, and starvation.

Without the rule that a write never passes an older queued read, the message model failed in ORDERED. A partial
write P to word Y and a read R0 of Y are queued in one bank. In the next step a read R of word X (rank 0) and a
write W of X (rank 1) join them. While P is in its read-modify-write, R0 is blocked, R waits behind R0 because
reads stay in order, and W takes the free slot, so R returns W's data. With the rule the message model finds no
error, and the case is part of the testbench's ordered run.

Writing the models fixed these points, which the sections above state:

- an error read is never blocked by the row rules but keeps its place in the read order
- a partial write may take the slot inside another's read-modify-write, and the write-backs then follow in order
- "in the read-modify-write pipeline" means from selection until the merged word is registered for write-back
- the queue is bypassed only when it is empty
- return credits are counted conservatively in cluster order, like queue credits
- a read granted into a step list's tail entry in the cycle in which that entry's last read is delivered keeps
  the entry
- ``QUEUE_DEPTH`` and ``RETBUF_DEPTH`` must be at least 4 for a run of four heads to one bank
