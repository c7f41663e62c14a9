Release 2.0 leakage recovery
============================

The product dropped SLVT for leakage, and LVT goes only where a path needs it (specification, section Speed
grade 900 MHz). Repair at 1.111 ns reaches for LVT wherever it gains a picosecond, so a stage after routing
swaps LVT logic back to its RVT twin of the same footprint where the path keeps a stated margin: flow/leakage.tcl,
between the routing stage and the ECO stage, so that the ECO stage's hold, slew and port-skew repairs see the
final cells.

The stage
---------

- On the routed database's own extraction it swaps LVT cells to RVT in rounds, by setup slack, and takes back
  every swap behind an end that then misses ``leakage(setup_margin)`` or ``leakage(hold_margin)`` at SS or FF,
  in ``func`` or in ``shift``, or behind a new slew or load violator. An end that missed a margin before the
  stage keeps its slack.
- It leaves out the spare cells (LVT by the specification and on no path), the clock network with the top's
  trunk (its insertion at the partitions' pins would move with no tree rebuilt), registers, ``dont_touch``
  cells, cells held by case analysis in either mode, macros, fill, taps and ties.
- Margins: partition setup 30 ps (the SRAMs hold most of its leakage, so it gives little), hold 5 ps (the
  routing stage's); top setup 15 ps, hold 12 ps (the routing stage's). Slew limit 272 ps, as the ECO stage's.
- It writes leakage.rpt (counts by class, leakage by group, slacks before and after, the power report) and
  leakage_summary.txt; every swap is listed in swaps.txt.

Attempt 2's databases (the release build's inputs)
--------------------------------------------------

From each level's leakage_summary.txt. Logic cells exclude the spares and the clock network; leakage is the
standard cells' at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``mme_bank``
     - ``mme``
   * - LVT logic cells, before and after
     - 1,845 to 568
     - 10,965 to 2,955
   * - LVT share of the logic area
     - 4.41% to 1.70%
     - 28.76% to 9.42%
   * - swaps kept, taken back
     - 1,277, 508
     - 8,010, 2,093
   * - standard-cell leakage at SS
     - 66.4 to 59.6 uW (-10.2%)
     - 318.0 to 165.3 uW (-48.0%)
   * - setup at SS, before and after
     - +24.6 to +25.1 ps
     - -4.6 to -4.5 ps
   * - hold at FF, before and after (``func`` and ``shift``)
     - +6.3 ps, unchanged
     - +6.6 ps, unchanged
   * - run time
     - 15 s
     - 23 s

Against release 1.3
-------------------

``make vt-report-LEVEL`` counts the LVT cells among all standard cells (clock network included, spares
apart) and reads the standard cells' leakage at SS on a final database; ``VT_DIR`` points it at another
build's final folder. Release 1.3's figures are from a clone at the tag v1.3, laid out afresh (its databases
equal release 1.3's, run record Release 2.0), and 2.0's from the working build of attempt 2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - ``mme_bank`` 1.3
     - ``mme_bank`` 2.0
     - ``mme`` 1.3
     - ``mme`` 2.0
   * - standard cells, spares apart
     - 28,767
     - 28,463
     - 42,711
     - 41,412
   * - LVT cells (share of instances)
     - 1,040 (3.62%)
     - 936 (3.29%)
     - 11,007 (25.77%)
     - 3,380 (8.16%)
   * - LVT share of the area
     - 3.64%
     - 3.95%
     - 26.81%
     - 11.26%
   * - spare cells (LVT)
     - 306 (204)
     - 378 (252)
     - 828 (552)
     - 792 (528)
   * - standard-cell leakage at SS
     - 55.8 uW
     - 59.6 uW
     - 287.9 uW
     - 165.5 uW

At 900 MHz the partition holds 104 fewer LVT cells than release 1.3 but more LVT area, since its repair
upsized the cells that stayed LVT, and its leakage rose by 7%; its SRAMs' leakage is not in these figures.
The top holds less than a third of release 1.3's LVT cells and 57% of its standard-cell leakage: release 1.3
had no recovery stage. Power at the workload, from sign-off, is 26.6 mW for the partition and 230.6 mW for the
top, against release 1.3's 25.1 and 217.0 mW at 800 MHz (run record Release 2.0).

What was not done
-----------------

- The stage swaps only between LVT and RVT of one footprint; it does not downsize.
- Registers and the clock network keep their threshold: 368 clock cells of the partition and 423 of the top
  are LVT after the stage.
