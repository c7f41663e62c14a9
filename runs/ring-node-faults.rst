Ring node faults of release 1.0
===============================

The ring node passes every configuration word through one register and takes the descriptor writes
addressed to this engine. Read against the Enfield-MME interface (sections Ring packet, Registers seen at
the ports, Resets at the ports and Where requests meet), the node of release 1.0 has three faults:

- A packet for this engine that is cut after word 1 by a new first word leaves with its header taken, but
  the descriptor is never written. The master does not resend a packet whose header came back taken
  (specification, section Configuration ring), so the write is lost without notice.
- The same happens when the packet is cut by a gap where word 2 should be, which is what an upstream node
  shows when its configuration reset cuts the packet.
- A word with ``ring_in_first`` low that arrives after a complete packet is dropped. The interface says
  that each word leaves one ``cfg_clk`` cycle after it arrives, and it names no drop other than the words
  before the first first word after a configuration reset.

We added two directed testbench runs that show these faults at the ports. Both fail on the 1.0 RTL, as
they must. The passing runs on the fixed node will be recorded later, with the same runs.

Runs
----

Every packet for this engine goes to a memory with one port, read by cluster 1. Before each packet, the
memory is given two descriptors in turn, each on rows of its own, and each descriptor's first four words
are written with known data. A descriptor write then clears the valid bit, which keeps the old
descriptor's other fields, and a read must return ERROR. After the packet under test and a settle time,
four reads of the memory show what the entry holds. The ring monitor's result for the header (taken or
missed) must agree with the reads:

- taken, and every read returns the new descriptor's word
- not taken, and every read returns ERROR

Reads that return the old descriptor's words (the valid bit written alone), a mix, or other data fail on
their own.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - stimulus
   * - ``ring_cut``
     - On memory 1, a header for this engine (hop count 0, taken clear, command 0, valid 1) and its word 1,
       then in place of word 2 another engine's header (hop count 5, command 3) and its two words. The same
       with ``ring_in_valid`` low for one cycle and for six cycles between word 1 and the other engine's
       packet, which is what an upstream node shows when a configuration reset cuts the packet. Last, the
       first case right behind a packet for memory 2 that is taken, so the crossing is busy and the cut
       header is missed.
   * - ``ring_stray``
     - A complete packet for another engine (hop count 7), then one word with ``ring_in_first`` low right
       behind it, and again after three idle cycles. Then a complete packet for this engine on memory 1,
       with one word right behind it that looks like word 1 of the old descriptor. Each such word must
       leave on ``ring_out_*`` one cycle after it arrives, unchanged and with ``ring_out_first`` low, and
       the packet's header is judged against the reads as above.
   * - ``ring``
     - Unchanged up to its end, then the ``ring_cut`` cases on memory 13 and the ``ring_stray`` cases on
       memory 14, since sign-off takes at most twelve runs and its list is full.

The ring monitor also changed. It reported a dropped word only when the word before it had been
forwarded, so a word dropped after a gap went unseen, and it failed any data word that did not follow a
forwarded word. It now holds to the interface: after a configuration reset nothing passes until the first
first word, and every word after that must pass. On the 1.0 RTL the fifteen earlier runs other than
``ring`` give the same log as before the change, line for line, and pass. ``ring`` gives the same lines
up to the added cases.

Results on the 1.0 RTL
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - run
     - result
     - wall time
     - failing checks
   * - ``ring_cut``
     - BENCH FAIL
     - 0.1 s
     - three cuts taken and not written. The busy case is missed and reads ERROR, which passes.
   * - ``ring_stray``
     - BENCH FAIL
     - 0.05 s
     - three stray words dropped. The packet ahead of the third is taken and written, which passes.
   * - ``ring``
     - BENCH FAIL
     - 0.5 to 0.7 s
     - the failures of both runs, on memories 13 and 14. It passed before the change.

Wall times are of the Verilator build on this machine and varied by about 30% under load. The added
cases lengthen ``ring`` from 5 to 7 us of simulated time, about 0.1 s of wall time. The failing lines
from the Verilator build:

.. code-block:: text

    [384000] BENCH ERROR (ring_cut): packet cut by a new first word: the header for memory 1 left taken, but every read of memory 1 returned ERROR, so the descriptor was never written
    [714000] BENCH ERROR (ring_cut): packet cut by a one-cycle gap: the header for memory 1 left taken, but every read of memory 1 returned ERROR, so the descriptor was never written
    [1057000] BENCH ERROR (ring_cut): packet cut by a six-cycle gap: the header for memory 1 left taken, but every read of memory 1 returned ERROR, so the descriptor was never written

    [49000] BENCH ERROR (ring_stray): word right behind another engine's packet: word 0075dee6 with ring_in_first low came out as valid 0 first 0 data 0075dee6 one cycle after it arrived, not forwarded unchanged
    [52000] BENCH ERROR (ring_stray): ring word 0075dee6 (first 0) was not forwarded
    [77000] BENCH ERROR (ring_stray): word three idle cycles after another engine's packet: word 0067f0e1 with ring_in_first low came out as valid 0 first 0 data 0067f0e1 one cycle after it arrived, not forwarded unchanged
    [79000] BENCH ERROR (ring_stray): ring word 0067f0e1 (first 0) was not forwarded
    [332000] BENCH ERROR (ring_stray): word right behind a packet for this engine: word 9b001000 with ring_in_first low came out as valid 0 first 0 data 9b001000 one cycle after it arrived, not forwarded unchanged
    [334000] BENCH ERROR (ring_stray): ring word 9b001000 (first 0) was not forwarded

    [5092000] BENCH ERROR (ring): packet cut by a new first word: the header for memory 13 left taken, but every read of memory 13 returned ERROR, so the descriptor was never written
    [5422000] BENCH ERROR (ring): packet cut by a one-cycle gap: the header for memory 13 left taken, but every read of memory 13 returned ERROR, so the descriptor was never written
    [5764000] BENCH ERROR (ring): packet cut by a six-cycle gap: the header for memory 13 left taken, but every read of memory 13 returned ERROR, so the descriptor was never written
    [6109000] BENCH ERROR (ring): word right behind another engine's packet: word 00396a5e with ring_in_first low came out as valid 0 first 0 data 00396a5e one cycle after it arrived, not forwarded unchanged
    [6112000] BENCH ERROR (ring): ring word 00396a5e (first 0) was not forwarded
    [6137000] BENCH ERROR (ring): word three idle cycles after another engine's packet: word 00cd4945 with ring_in_first low came out as valid 0 first 0 data 00cd4945 one cycle after it arrived, not forwarded unchanged
    [6139000] BENCH ERROR (ring): ring word 00cd4945 (first 0) was not forwarded
    [6392000] BENCH ERROR (ring): word right behind a packet for this engine: word 5c0010a4 with ring_in_first low came out as valid 0 first 0 data 5c0010a4 one cycle after it arrived, not forwarded unchanged
    [6394000] BENCH ERROR (ring): ring word 5c0010a4 (first 0) was not forwarded

The lines marked "was not forwarded" come from the ring monitor, the others from the runs' own checks.
The four-state simulator, given the same files, gave the same verdicts and the same lines. In ``ring``
its times and data words differ, because its random numbers differ.

The runs were built from the 1.0 RTL taken from the tag, not from the working tree:

.. code-block:: text

    git show v1.0:rtl/FILE > build/bench_ring/v10/FILE        (for every rtl/*.sv)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mme_tb -j 4 \
      -Mdir build/bench_ring/obj -o mme_tb build/bench_ring/v10/mme_pkg.sv <the other copies, sorted> \
      tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/mme_tb.sv
    build/bench_ring/obj/mme_tb +test=ring_cut +period_ns=1.25

To see that the checks can pass, we also ran all eighteen runs against a copy of the 1.0 node changed in
the build folder only, which forwards every word after the first first word and writes a cut packet's
descriptor with rank 0. All eighteen passed. That copy only shows that the runs can pass. It is not a
fix, because rank 0 is right only for one-port memories.

Open questions in the documents
-------------------------------

- A header leaves one cycle after it arrives, so the node must set taken before word 2 is due. The
  interface's table of where requests meet says that an unfinished packet is dropped when a first word
  arrives, and the specification (section Configuration ring) says that taken set means done. For a
  packet whose header has already left taken, these rules cannot all hold. The runs keep taken meaning
  written. A fix can either write the cut descriptor anyway, and the interface must then say what the
  missing word 2 gives the ranks, or change what taken means for a cut packet and say how the master
  learns of the cut. In the second case the runs change with the document.
- For a cut by an upstream configuration reset, the specification gives the master only the header and a
  time-out for packets that never come round. Here the header and word 1 come round and word 2 does not,
  and neither document says whether the master must notice that.
- Packets are three words on consecutive cycles. Neither document says what the node does with a word
  with ``ring_in_first`` low that arrives one or more cycles late, in the place of word 2. The runs do not
  send this case.
- Neither document names a word outside a packet. The runs read the interface's rule that each word leaves
  one cycle after it arrives, and the specification's "data words pass unchanged", as forwarding it
  unchanged, and they check that it changes no descriptor only in the one case above.

Not checked
-----------

- The runs on the fixed node. They are recorded later.
- A cut between the header and word 1, a cut while the core is in reset, and cuts of packets for
  memories with more than one port, where the missing ranks would show.
- Two outcomes of the judgement were never seen to fail, because the 1.0 node cannot produce them: reads
  that return the old descriptor's words, and a header not taken whose descriptor was written. The taken
  but unwritten outcome and the forwarding check were seen to fail on the 1.0 RTL, as quoted above.
- Sign-off's bench was not run. Its ``ring`` run now fails on the 1.0 node, and it will fail until the
  node is fixed.
