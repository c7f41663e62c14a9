Depth-19 sign-off
=================

Both levels were built from commit 8a76033, with the queue at depth 19, the frozen outlines and the flow
changes of the closure work (router marker mender and count, no trunk derate in the top's hold repair). Layout
took about ten minutes for both levels at 8 threads. The whole sign-off of each level then ran on these
databases in the working copy, one after the other, without ``--record``, and the own checks ran on the same
databases.

Verdicts
--------

.. code-block:: text

    FAIL  record       10 of 16 items passed, 0 s
            fail synth_cells: 22376, recorded as 19567 (within 391)
    SIGNOFF FAIL mme_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  routing      6 of 7 items passed, 752 s
            fail pending/rules/Lef58EolKeepOut/M2: nothing fails under the pending row mme:routing:rules/Lef58EolKeepOut/M2: remove the row
    PASS  drc          3 of 3 items passed, 3013 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mme_bank: build/signoff/bank_q19/report.json says FAIL
    SIGNOFF FAIL mme (not signed off): 27 passed; failed: routing, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed. The partition failed only the comparison with runs/signoff.csv, which
still held the depth-16 figures. The top failed the same comparison, the levels check, which reads the
partition's verdict, and the routing check on the pending row of the old markers, under which nothing failed
any more. The row was removed (fe8f59c), and the figures are recorded by the release run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``mme_bank``
     - ``mme``
   * - die
     - 112.32 x 104.76 um, 11,767 um2 (goal 12,000)
     - 499.824 x 234.36 um, 117,139 um2 (goal 119,500)
   * - utilization
     - 57.9%
     - (none)
   * - cells at synthesis
     - 22,376
     - 26,828 own, 205,761 with the partitions
   * - cells as placed
     - 28,057
     - 41,583 own, 266,039 with the partitions
   * - setup slack, SS
     - +38.2 ps
     - +55.2 ps
   * - hold slack, FF
     - +6.1 ps
     - +10.8 ps
   * - static IR drop
     - 0.21% (1.50 mV)
     - 1.21% (8.46 mV)
   * - power at the workload
     - 25.1 mW
     - 216.6 mW
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The top's hold repair now runs without the 30% derate on the clk trunk. Sign-off's hold slack at FF is
+10.8 ps, where the derated repair of 0806770 had given +10.2 ps. In the flow's own reading the worst hold
path into the partitions at FF has +18.3 ps (64.8 ps with the derate), which leaves about 9 ps after the
9.5 ps that sign-off reads it shorter. The cells as placed count the clock tree, repeaters, hold buffers and
taps, which synthesis does not have. The planned 192,000 cells of the requirements compare with 205,761 at
synthesis.

Own checks
----------

On the same databases (``make final-checks``), every check passed:

.. code-block:: text

    build/mme_bank/eco/mme_bank.v: 66500 kit cell instances, 0 SLVT, 0 SRAM
    build/mme/eco/mme.v: 127452 kit cell instances, 0 SLVT, 0 SRAM
    pass: chain lengths 1280 to 1281, spread 0.1% of 10% allowed
    pass: chain lengths 810 to 811, spread 0.1% of 10% allowed
    8 passed, 0 failed                                  (four-state reset check)
    7 passed, 0 failed                                  (partition scan shift)
    10 passed, 0 failed                                 (top scan shift)
    func   slow   setup     30.3      0.0      93.4      82.9     97.9        -     822  PASS
    func   fast   hold       2.7      0.0      18.3     106.6      7.8        -     865  PASS
    FLAT TIMING PASS

Flat timing reads hold at FF 2.7 ps above zero, from ``u_req_port2.ready_q`` to the output ``req2_ready``,
where sign-off of the top alone reads +10.8 ps as its worst. Both pass, but the flat margin is the smaller
one, and we did not find the cause of the difference on that port path. Across the partition pins flat
timing reads +18.3 ps (top to partition) and +106.6 ps (partition to top), and +7.8 ps inside each partition.
