Queue depth 19 and one-hot pointers
===================================

The bank queue was at depth 16 because the equivalence checker could not prove the depth-19 bank equal to
its RTL (run record Queue depth and equivalence). We found two causes, and each alone kept the proof open:

- The queue kept five copies of each tail, the tail plus a constant modulo the depth. Their relation held
  only from reset. With these copies and defined fetch multiplexers, the checker was still searching
  after 6 minutes at depth 19, and we stopped it.
- The fetch multiplexers read an entry by a five-bit binary index, and the indices 19 to 31 read an
  undefined value. With the new pointers but these multiplexers, the checker ended inconclusive after 95 s at
  depth 19. The points that it found differing were the ``u_rmw.merge_data`` registers at a write index of 19.

.. code-block:: text

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The rework gives each list a one-hot head and a one-hot tail of ``QUEUE_DEPTH`` bits. The slots of the four
lanes are the tail rotated by zero to three places, picked by the count of lanes ahead, and the next tail is
the tail rotated by the lane count. Heads move by a rotation of one place. Entry indices stored in entries or
passed to the read-modify-write pipeline stay binary and are encoded from the one-hot vectors. The fetch
multiplexers are AND-OR trees that give zero past the last entry. The module's ports are unchanged, and
``INDEX_W`` becomes 5. The top's credit counter is 5 bits wide and holds 19.

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - cells
     - registers
     - area (um2)
     - estimate slack
     - proof
   * - binary pointers
     - 16
     - 19,567
     - 4,675
     - 5,401.7
     - +12 ps
     - equivalent, 5.4 s
   * - binary pointers, defined fetch
     - 19
     - 22,191
     - 5,101
     - 5,708.7
     - +1 ps
     - stopped undecided after 6 min
   * - one-hot pointers
     - 16
     - 19,941
     - 4,695
     - 5,429.4
     - 0 ps
     - equivalent, 5.6 s
   * - one-hot pointers
     - 19
     - 22,376
     - 5,122
     - 5,736.1
     - +5 ps
     - equivalent, 5.9 s

Cells are standard cells besides the four SRAMs, and area includes the SRAMs. Slack is the synthesis
estimate at 1.25 ns. Proof times are the checker's own wall time with four threads. The top, synthesized
with the depth-19 package and the banks as boxes, has 26,548 cells (26,544 at depth 16) and 6,635
registers, and is proved equal to its RTL in 10.6 s.

At the same depth the one-hot queue costs 374 cells (1.9%) and 20 registers more than the binary one. The
synthesis estimate names the path from the write tail to a stored match index as the latest at depth 19. In
the plain path report, which leaves out the buffering that layout adds, the worst queue endpoint is a write
tail register reached from ``rst_n``, at -76 ps at depth 19 against -98 ps for the tail copies at 16. The
worst paths of the partition in that report are in the return buffer.

The testbench, which takes its queue depth from the package, passed all twelve runs at depth 19 and at
depth 16. In the conflict run the ready of the burst's ports first fell after 35 requests at depth 19 and
after 32 at depth 16.

Sign-off's partial run (lock, design, bench and equivalence) first ended in error, because equivalence
compares the final netlist with the synthesized one and no layout existed. We then took the partition
through the flow to its ECO stage at the frozen outline, on four threads in about two minutes. The flow's
own reports gave 57.9% utilization, +56 ps setup and +4.1 ps hold slack, and the router found no
violation. Sign-off's partial run on that layout:

.. code-block:: text

    PASS  design       14 of 14 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 27 s
    PASS  bench        15 of 15 items passed, 62 s
    SIGNOFF PARTIAL mme_bank (not signed off): 3 passed; not applicable: lock; ...

Sign-off's own comparison of that final netlist with the RTL, which had left 42 pointer registers undecided
in run 5, passed on its own partial run with nothing resting on random cycles:

.. code-block:: text

    PASS  rtl          6 of 6 items passed, 35 s

Not checked in this run: the locked files, since this checkout has no lock folder beside it, the layout
beyond the flow's own reports, the scan chains of the 5,122 flip-flops, coverage, mutants, the netlist
simulations and the top's layout. The whole sign-off of both levels at depth 19 is recorded in the run
table.
