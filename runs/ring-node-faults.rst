Ring node faults of release 1.0
===============================

The ring node passes every configuration word on and takes the descriptor writes addressed to this engine.
Read against the Enfield-MME interface (sections Ring packet, Registers seen at the ports, Resets at the ports
and Where requests meet), the node of release 1.0 has three faults:

- A packet for this engine that is cut after word 1 by a new first word leaves with its header taken, but
  the descriptor is never written. The master does not resend a packet whose header came back taken
  (specification, section Configuration ring), so the write is lost without notice.
- The same happens when the packet is cut by a gap where word 2 should be, which is what an upstream node
  shows when its configuration reset cuts the packet.
- A word with ``ring_in_first`` low that arrives after a complete packet is dropped. The interface of release
  1.0 said that each word leaves one ``cfg_clk`` cycle after it arrives, and it named no drop other than the
  words before the first first word after a configuration reset.

We added directed testbench runs that show these faults at the ports. Commit 06caef7 then changed the node,
the interface and the specification. Each word now waits in two holding stages and leaves three ``cfg_clk``
cycles after it arrives. A header for this engine leaves taken only when its words 1 and 2 follow on the next
two cycles, and taken means that the descriptor is written. A cut header leaves missed, and every word after
the first first word is forwarded. The runs were then brought to the new text.

Runs
----

Before each packet under test, the memory is given two descriptors in turn, each on rows of its own, and each
descriptor's first four words are written with known data. A descriptor write then clears the valid bit,
which keeps the old descriptor's other fields, and a read must return ERROR. After the packet and a settle
time, four reads through port 0 show what the entry holds:

- taken, and every read returns the new descriptor's word
- not taken, and every read returns ERROR

Reads that return the old descriptor's words (the valid bit written alone), a mix, or other data fail on
their own. Each case also states the header result that the interface demands, and any other result fails.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - stimulus
   * - ``ring_cut``
     - On memory 1, a header for this engine (hop count 0, taken clear, command 0, valid 1) and its word 1,
       then in place of word 2 another engine's header (hop count 5, command 3) and its two words. The same
       with ``ring_in_valid`` low for one cycle and for six cycles before the other engine's packet, and
       right behind a taken packet for memory 2, so the crossing is busy. Then the header alone followed by
       another engine's header, the header with words 1 and 2 one cycle late, and the header and word 1 with
       word 2 one cycle late. Each of these headers must leave missed with nothing written, and each late word
       must leave unchanged three cycles after it arrives. Last, a whole packet for a four-port memory whose
       ranks are reversed against the old descriptor's. It must leave taken and be written, and in one step
       per port that port writes word 0 while the other three read it, so a lost rank shows as a wrong order.
   * - ``ring_stray``
     - A complete packet for another engine (hop count 7), then one word with ``ring_in_first`` low right
       behind it, and again after three idle cycles. Then a complete packet for this engine on memory 1,
       with one word right behind it that looks like word 1 of the old descriptor. Each such word must leave
       on ``ring_out_*`` three cycles after it arrives, unchanged and with ``ring_out_first`` low, and the
       packet must leave taken and be written.
   * - ``ring``
     - Unchanged up to its end, then the ``ring_cut`` cases on memory 13 and the ``ring_stray`` cases on
       memory 14, since sign-off takes at most twelve runs and its list is full.

The ring monitor compares every output word with the input word three cycles earlier. After a configuration
reset nothing may pass until the first first word, and every word after it must pass. It also fails a header
for this engine that leaves taken when words 1 and 2 did not follow it on the next two cycles, and a word that
leaves early is reported with the cycle at which it left. ``ring_out_valid`` must be 0 from the fourth edge
with ``cfg_rst_n`` low through the seventh edge after its rise (the fifth before the change), because the
node leaves reset after the fourth edge with its holding stages empty.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - 1.0 node
     - 1.0 node, output delayed to three cycles
     - node of 06caef7
   * - ``ring_cut``
     - BENCH FAIL, 5,016 errors
     - BENCH FAIL, 16 errors
     - BENCH PASS, 0.3 s
   * - ``ring_stray``
     - BENCH FAIL, 641 errors
     - BENCH FAIL, 6 errors
     - BENCH PASS, 0.1 s
   * - ``ring``
     - BENCH FAIL on the watchdog at 50 us
     - BENCH FAIL, 22 errors
     - BENCH PASS, 1.0 s
   * - the fifteen other runs
     - BENCH FAIL (``lane_forward`` aborts)
     - BENCH PASS
     - BENCH PASS

On the 1.0 node as tagged, every run now fails at its first ring word, because each word leaves after one
cycle. Each word gives two lines, and the 25 printed lines of ``ring_cut`` and ``ring`` are all of this kind
(``ring_stray`` also prints its first two stray words as not forwarded unchanged):

.. code-block:: text

    [44000] BENCH ERROR (ring_cut): ring word 0001815b (first 1) left at cycle 1 after it arrived, not cycle 3
    [47000] BENCH ERROR (ring_cut): ring word 7c001004 (first 0) left at cycle 1 after it arrived, not cycle 3
    [52000] BENCH ERROR (ring_cut): ring word 7c001004 (first 0) was not forwarded

To see the faults behind the timing, we gave a copy of the 1.0 node two more registers on its ring outputs,
cleared by the configuration reset. The fifteen other runs then pass, and the ring runs fail on exactly the
three faults and on the late words, which the 1.0 node writes:

.. code-block:: text

    [312000] BENCH ERROR (ring_cut): ring header 00018140 for this engine left taken, but its packet was cut before word 2
    [394000] BENCH ERROR (ring_cut): packet cut by a new first word: the header for memory 1 left taken, but every read of memory 1 returned ERROR, so the descriptor was never written
    [394000] BENCH ERROR (ring_cut): packet cut by a new first word: the header for memory 1 left taken, not missed
    [732000] BENCH ERROR (ring_cut): packet cut by a one-cycle gap: the header for memory 1 left taken, but every read of memory 1 returned ERROR, so the descriptor was never written
    [1082000] BENCH ERROR (ring_cut): packet cut by a six-cycle gap: the header for memory 1 left taken, but every read of memory 1 returned ERROR, so the descriptor was never written
    [1757000] BENCH ERROR (ring_cut): packet cut after its header by a new first word: the header for memory 1 left taken, but every read of memory 1 returned ERROR, so the descriptor was never written
    [2089000] BENCH ERROR (ring_cut): packet with a cycle without a word after its header: the header for memory 1 left taken, not missed
    [2422000] BENCH ERROR (ring_cut): packet whose word 2 came one cycle late: the header for memory 1 left taken, not missed

    [54000] BENCH ERROR (ring_stray): word right behind another engine's packet: word 0075dee6 with ring_in_first low came out as valid 0 first 0 data 0075dee6 3 cycles after it arrived, not forwarded unchanged
    [57000] BENCH ERROR (ring_stray): ring word 0075dee6 (first 0) was not forwarded
    [87000] BENCH ERROR (ring_stray): word three idle cycles after another engine's packet: word 0057d14b with ring_in_first low came out as valid 0 first 0 data 0057d14b 3 cycles after it arrived, not forwarded unchanged
    [354000] BENCH ERROR (ring_stray): word right behind a packet for this engine: word 96001000 with ring_in_first low came out as valid 0 first 0 data 96001000 3 cycles after it arrived, not forwarded unchanged

``ring`` gives the same lines for memories 13 and 14. The busy case is missed and reads ERROR, and the
four-port packet and the packet ahead of the third stray word are taken and written, which passes. Two
faulty copies of the fixed node failed the new checks too: one that clears port 0's rank failed
``ring_cut`` in the four-port rank steps (four data errors), and one that forwards only words 1 and 2 right
behind their header failed on every late word and every stray word. Both copies and the delayed 1.0 copy
were built in the build folder only, from ``git show v1.0:rtl/FILE`` and the current RTL:

.. code-block:: text

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mme_tb -j 2 \
      -Mdir build/bench_ring2/obj_v10 -o mme_tb build/bench_ring2/v10/mme_pkg.sv <the other copies, sorted> \
      tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/mme_tb.sv
    build/bench_ring2/obj_v10/mme_tb +test=ring_cut +period_ns=1.25

The four-state simulator, given the same files, gave the same verdicts and error counts on the tagged and on
the delayed 1.0 node. Its data words differ, because its random numbers differ.

Fixed node
----------

The RTL of commit 06caef7 (unchanged since) with the testbench of this record passes every run:

.. code-block:: text

    make bench THREADS=4 BENCH_DIR=build/bench_ring2

    ordered        BENCH PASS     0.2 s
    errors         BENCH PASS     0.1 s
    runs           BENCH PASS     0.2 s
    conflict       BENCH PASS     0.3 s
    ring           BENCH PASS     1.0 s
    core_reset     BENCH PASS     0.4 s
    rewrite        BENCH PASS     0.1 s
    latency        BENCH PASS     0.2 s
    FIGURE read_latency_cycles 9
    workload       BENCH PASS     0.5 s
    FIGURE requests_per_cycle 3.999
    random         BENCH PASS     0.5 s
    random_seed2   BENCH PASS     0.4 s
    bank_limits    BENCH PASS     5.0 s
    queue_full     BENCH PASS     0.5 s
    queue_wrap     BENCH PASS     0.4 s
    wrap_forward   BENCH PASS     1.6 s
    lane_forward   BENCH PASS     3.4 s
    ring_cut       BENCH PASS     0.3 s
    ring_stray     BENCH PASS     0.1 s

    ring: packet cut by a new first word: header missed, reads gave 4 ERROR, 0 new words, 0 old words, 0 other
    ring: packet whose word 2 came one cycle late: header missed, reads gave 4 ERROR, 0 new words, 0 old words, 0 other
    ring: whole packet for a four-port memory: header taken, reads gave 0 ERROR, 4 new words, 0 old words, 0 other
    ring: packet for this engine with a word behind it: header taken, reads gave 0 ERROR, 4 new words, 0 old words, 0 other

Wall times are of the Verilator build on this machine and vary by about 30% under load. The added cases
lengthen ``ring`` from 7 to 8 us of simulated time. ``ring_cut``, ``ring_stray`` and ``ring`` also passed
in the four-state simulator (``make bench-sim`` with ``BENCH_RUNS`` set to the three), and in Verilator
with seeds 2 to 7, as did ``core_reset``.

Notes on the documents
----------------------

The questions that this record raised for the 1.0 text are answered by the new one: a cut packet's header
leaves missed and the master resends it, a late word 2 is cut as by a gap and passes as a word of no packet,
and words of no packet pass unchanged. We found no behaviour of the fixed node that disagrees with the new
text. Two points rest on facts that the documents do not state:

- Taken means written, but when the header leaves, the write is still in the crossing, and a configuration
  reset clears a request that the core has not seen. The request stays high for at least one ``cfg_clk``
  cycle, which is two ``clk`` cycles, so the core always sees it. A copy of the testbench that printed the
  header result at the nine configuration reset cut points of ``ring`` showed taken and applied agreeing at
  each. The rule holds only for that clock ratio.
- A word that arrives at the first edge with ``cfg_rst_n`` low is lost, and one edge earlier it leaves. This
  matches the interface's "while the configuration reset holds the node" read at the pin only because the
  reset synchronizer's two edges equal the two holding stages. The monitor allows loss from the first edge
  with the pin low.

Not checked
-----------

- A cut while the core is in reset, and a cut by a second packet for this engine (a master resending right
  behind).
- Cuts of packets for memories with more than one port. Such a packet is not written at all, so the ranks
  cannot show, and only the whole four-port packet is checked for its ranks.
- The fifteen other runs in the four-state simulator, and sign-off's bench.
- When the descriptor loads fail, as on the 1.0 node, ``lane_forward`` aborts on a null pointer in its
  set-up instead of printing BENCH FAIL. An abort still fails the run.
