Mutants
=======

Sign-off draws 30 mutants over all modules and 20 in control logic at each level. The first partition run
caught 25 of 30 (the bar is 26). Its survivors were a return-buffer slot that loads every cycle, a write
arriving on a lane in the same cycle as an older read and not held behind it, two return-buffer
bookkeeping terms, and bit 9 of a queued read's row in one entry.

The testbench run ``bank_limits`` was added for them: it fills a bank's return buffer to all sixteen
entries behind a read held up in a slow bank, sends a read and a later-ranked write of one word in one
cycle behind a partial write over ``QUEUE_DEPTH`` rounds so the write lands in every queue entry and on
every lane, and queues reads of rows 520 to 1019 deep in two banks. Against mutated copies of the RTL it
failed for every slot, port and lane variant of those survivors but one.

Queue runs
----------

The second round answered the three reachable survivors of the depth-16 top (30, 108 and 110 of that
draw) and tests the queue at the specification's depth. The testbench takes the depth from the design
package, so the same runs serve at 16 and at 19, and it fails at once on a depth outside the 12 to 20
that the requirements allow. Each run works in all eight banks, because the top's mutants fall into one
bank copy and the partition's into ``u_bank0``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``queue_full``
     - Four partial writes of one word per cycle, which leave one every two cycles, use up the bank's
       queue credits. Every port must wait for ready, at least ``QUEUE_DEPTH`` requests must be taken
       before the first one waits, and then reads of that word and reads and writes of other words drain
       with every value checked in rank order.
   * - ``queue_wrap``
     - Random bursts of reads, full and partial writes through one bank until at least five times
       ``QUEUE_DEPTH`` reads and writes have passed, ORDERED in even banks and DONT_CARE in odd ones.
   * - ``wrap_forward``
     - Twelve full writes with one or three of them to word 0, then a read of word 0 ranked before one
       more write of it. The read must return the youngest write ranked before it, and the run checks
       from the port timing that this write cannot have left the queue yet. Fillers move the queue on by
       one entry per round, so over ``QUEUE_DEPTH`` rounds the matching writes meet the wrap at every
       position, also in the older part above the tail.
   * - ``lane_forward``
     - Writes and a read of one word in one cycle at an idle bank, on all 24 arrangements of ranks on
       lanes: write then read, read then write, two writes then a read (both full, and with a partial
       write first), and a read between two writes. Where the read's youngest older write is a full
       write, it is sent straight through and must return after exactly 9 cycles. A second part sends a
       read of word 0 with a later lane's write and read of word 1 in the same cycle at every queue
       position, and a DONT_CARE part checks that a read between two overlapping partial writes fixes
       the word that the step leaves.
   * - ``write_release``
     - A read, a partial write and a read of the written word, and one more read, in one cycle behind
       eight queued partial writes, so that the first read cannot go straight through. The write must
       leave after the first read, and the read of its word must return the merged word. Each round must
       end within 500 cycles. The rounds move the write through every queue entry and, by rotating the
       ranks onto the clusters, onto every lane.

Sign-off takes at most twelve runs and its list is full, so ``bank_limits`` also runs the five. They add
about six seconds to it.

DONT_CARE steps are now judged whole. The model keeps, for every word of a DONT_CARE memory, the values it
may hold, and judges each step's requests to the word once its reads have returned: some order of the
step's writes must give every read's value at its place and leave a value that the next step then starts
from. Before, each read was checked alone against every value that any subset of the writes could give.
On a faulty copy in which reads are not held behind a queued partial write of their row, the new check
reported 16 errors on the ``ordered`` run's DONT_CARE memories.

Faulty copies
-------------

Each survivor was put into a copy of the RTL outside ``rtl/``, in every bank rather than in one. The real
RTL passes every run at 16 and at 19.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - fault, as sign-off drew it
     - fails at depth 16
     - fails at depth 19
   * - youngest-hit search: ``any_above | ~hit[e]`` (30 of the depth-16 top)
     - ``wrap_forward``, ``queue_wrap``, ``bank_limits``, also ``ordered`` and ``conflict``
     - ``wrap_forward``, ``queue_wrap``, also ``ordered`` and ``conflict``
   * - straight-through read held one cycle: ``first_read_partial`` term inverted (108)
     - ``lane_forward`` (read after 10 cycles), ``bank_limits``
     - ``lane_forward`` (read after 10 cycles)
   * - two writes of one row in one cycle: ``ahead[0][2]`` inverted in the youngest-write search (110)
     - ``lane_forward``, ``bank_limits``, also ``ordered``
     - ``lane_forward``, also ``ordered``
   * - ``first_read[3]`` stuck at 1 in bit 14 of ``first_read_slot`` (28 of the depth-19 top)
     - not drawn
     - ``lane_forward``, its part with two words in one cycle (16 reads with wrong data)

Sign-off results
----------------

We ran sign-off's lock, design, bench, mutant and coverage checks (``--only``) at both levels. The RTL
moved from depth 16 to 19 between the first two runs, and sign-off drew new mutants from the reworked queue.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 14 26

   * - level
     - RTL
     - testbench
     - all modules
     - control
     - coverage
   * - ``mme_bank``
     - depth 16
     - 7ba4c87
     - 30 of 30 (bar 26)
     - 19 of 20 (bar 14)
     - 100% of 402 lines and 84 branches
   * - ``mme_bank``
     - depth 19
     - 7ba4c87
     - 30 of 30
     - 19 of 20
     - 100% of 439 lines and 82 branches
   * - ``mme``
     - depth 19
     - 7ba4c87
     - 27 of 30
     - 19 of 20
     - 100% of 843 lines and 205 branches
   * - ``mme``
     - depth 19
     - 993c99c
     - 28 of 30
     - 19 of 20
     - 100% of 843 lines and 205 branches

Survivors
---------

Survivors of the depth-19 runs, with our reading of each:

- Partition, control 98, and top, 19 and control 95: the reset term of one queue entry's read clock gate,
  stuck open or shut. Reset clears only fields that are read while the entry is valid, and every entry is
  written before it becomes valid, so we found no legal test that reaches them. The partition run at depth
  16 left the same term (97 of that draw).
- Top, 11: the clock into one write entry's gate is inverted in one partition copy. The entry would load
  half a cycle early with the same lane values, which shows only if a full write list takes a new write in
  the cycle its head drains. The credit that drain returns reaches the top too late for that, so we judge
  it unreachable.
- Top, 28: ``first_read[3]`` stuck at 1 in bit 14 of the straight-through read's forward slot. It is
  reachable when a later lane's access of another word matches a write of the same cycle at queue
  position 14. ``lane_forward`` now sends that case at every queue position, and it fails on the faulty
  copy, and the top's last run caught it in ``bank_limits``.

The return-buffer survivor 14 of the first partition run cannot be reached: it needs a seventeenth result,
and only sixteen return credits exist.

Top level at 06caef7
--------------------

The ring node change of 06caef7 changed the top's RTL, so sign-off drew new mutants there. Its mutant check
passed and left three survivors among all modules (10, 19 and 21 of that draw) and one in control logic
(94). Three are of kinds we had judged before, and one is new.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - survivor
     - fault, as sign-off drew it
     - what we did
   * - 10
     - clock inverted at the clock pin of the write gate of entry 3 in ``u_bank5``
     - The kind of survivor 11 of the depth-19 top, one write entry's gate clock inverted in one
       partition copy. Our reading above stands, and we added no test.
   * - 19
     - ``~rst_n`` stuck at 0 in the enable of the read gate of entry 18 in ``u_bank5``
     - The reset term of one entry's read clock gate, the kind of the earlier reset-term survivors. We
       found no legal test, for the reason given above.
   * - 94 (control)
     - ``rst_n`` stuck at 1 in the same term, read gate of entry 17 in ``u_bank4``
     - As 19. The term is 0 in both, so the gate no longer opens during reset.
   * - 21
     - ``write_source[35]`` stuck at 1 as the condition of one lane's load, in the logic of
       ``stored_read_index`` of entry 8 in ``u_bank3``
     - Reachable at the ports as a stopped bank. New run ``write_release``, also called by
       ``bank_limits``.

A write records the youngest read queued ahead of it and leaves the queue only after that read.
``write_source`` is indexed by entry and lane, so bit 35 is lane 3 of entry 8, and the fault makes entry 8
record lane 3's read index whatever lane wrote it. Lane 3's index is that of the youngest read ahead of lane
3 in the lane order. The bit that holds the write is still set correctly, so the fault matters only when a
read lies between the writer and lane 3, and only when the write's own older read does not leave in the
write's cycle. At an idle bank the first lane read goes straight through and the hold is born cleared,
which is the case that ``lane_forward`` sends.

When lane 3 comes after a younger read of the written word and the write is partial, the write waits for
that read while the read waits for the write's merge. The bank then stops, and reads that the interface
document, section Where requests meet, says must return (the read after a partial write returns the merged
word) never return. When lane 3 comes first, the write records an entry that left earlier and waits until
the read head comes round to it, which stops the bank in the same way. ``write_release`` sends both
arrangements. The first round that meets the fault ends like this on the copy with the fault in ``u_bank3``
alone::

    BENCH ERROR (write_release): write released by the older read: 2 requests or returns still open after 500 cycles
      cluster 2 waits for 1 returns, oldest cluster 2 step 983 mem 19 port 2 op 1 addr 9
      cluster 3 waits for 1 returns, oldest cluster 3 step 983 mem 19 port 3 op 1 addr 10

We put the fault into three copies of the RTL outside ``rtl/`` and ran every run of ``make bench`` against
each, with the testbench of 988b8db and with ``write_release`` added.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - copy
     - testbench of 988b8db
     - with ``write_release``
   * - entry 8 of ``u_bank3`` only, as sign-off drew it
     - every run passes
     - ``write_release`` and ``bank_limits`` fail, every other run passes
   * - entry 8 of every bank
     - ``ordered``, ``runs``, ``core_reset``, ``workload``, ``random``, ``bank_limits``, ``queue_wrap`` and
       ``wrap_forward`` fail
     - the same, and ``write_release``
   * - every entry of every bank
     - every run fails but ``conflict``, ``rewrite``, ``latency``, ``ring_cut`` and ``ring_stray``
     - the same, and ``write_release``

Every failure is a stop that the wait limits or the watchdog report, or a queue that a stopped bank left
full, so that ``queue_full`` sees ready fall at once. None is a wrong value. With the fault in ``u_bank3``
alone, no older run reaches it. On the real RTL every one of the 21 runs of ``make bench`` passes. In
the last run ``bank_limits`` took 7.2 s and ``write_release`` 2.5 s.

Not done
--------

- The queue's fill is seen only from the ports. A look inside the RTL from a scratch copy of the
  testbench showed at most 15 of 16 entries in use during ``queue_full``, since one credit is always on
  its way back, so the run checks that the credits are used up and the ports wait, not that every entry
  holds a request. A queue deeper than the specification's would pass it.
- The faulty copies put each fault into all eight banks, while sign-off mutates one copy. The sign-off
  runs above show the single-copy results.
- The whole-step DONT_CARE check accepts only what the per-read check accepted, but we found no fault that
  it alone catches. On the faulty copy above, the per-read check also failed on the same memories.
- ``bank_limits`` now runs about 82,000 cycles of its 120,000-cycle watchdog, most of them in
  ``lane_forward`` and ``write_release``.
- Sign-off's mutant check has not been run again with ``write_release``, so its figures for the draw at
  06caef7 with the new testbench are not known. The faulty copies above stand in for it.
- ``write_release`` catches a wrong read index that holds a partial write behind a younger read of its
  word or behind an entry that has left. A wrong index that releases a write early, after an older read,
  would let the write pass a queued read of its word only while the head read waits for another row's
  merge. No run sends that case on purpose.
