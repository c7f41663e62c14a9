Release 1.0
===========

``make signoff RELEASE=1`` ran once from a clean checkout of commit 5163479, with an empty build folder, at 8
threads. It builds both levels to GDS, runs the whole sign-off of each under the release bars, under which an
open item fails, and then the own checks on the final databases. The commit is tagged v1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - part
     - time
   * - synthesis and layout of both levels, views, bumps
     - 8.5 minutes
   * - sign-off of ``mme_bank``
     - 13 minutes
   * - sign-off of ``mme``
     - 44 minutes, 43.6 of them in the DRC deck
   * - own checks
     - 9 minutes
   * - whole run
     - 1 h 14 min 31 s, peak 10.6 GB in its largest process, exit 0

Verdicts
--------

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 750 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2617 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks left not applicable have nothing to judge here: no ECO is frozen, the kit has no antenna rules,
no committed view is listed for rebuilding, the partition holds no hardened block, and no fault is planted.
The record check compared every main figure with runs/signoff.csv, which holds the figures of the same
databases from the working copy (run record Depth-19 sign-off). The layout of the clean checkout is byte for
byte that of the working copy: the synthesized netlists, the ECO databases and DEFs and the partition's views
have the same checksums. Only the GDS files differ, in their time stamps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``mme_bank``
     - ``mme``
   * - outline (goal)
     - 112.32 x 104.76 um, 11,767 um2 (12,000)
     - 499.824 x 234.36 um, 117,139 um2 (119,500)
   * - utilization
     - 57.9%
     - (none)
   * - cells at synthesis
     - 22,376
     - 26,828 own
   * - setup slack, SS
     - +38.2 ps
     - +55.2 ps
   * - hold slack, FF
     - +6.1 ps
     - +10.8 ps
   * - static IR drop
     - 0.21%
     - 1.21%
   * - power at the workload (estimate)
     - 25.1 mW
     - 216.6 mW
   * - read latency, sustained rate
     - 9 cycles, 3.999 requests per cycle
     - 9 cycles, 3.999 requests per cycle

Own checks
----------

.. code-block:: text

    build/mme_bank/eco/mme_bank.v: 66500 kit cell instances, 0 SLVT, 0 SRAM
    build/mme/eco/mme.v: 127452 kit cell instances, 0 SLVT, 0 SRAM
    0 failed                                            (floorplan and scan check, partition)
    0 failed                                            (floorplan and scan check, top)
    8 passed, 0 failed                                  (four-state reset check)
    7 passed, 0 failed                                  (scan shift, partition)
    10 passed, 0 failed                                 (scan shift, top)
    func   slow   setup     30.3      0.0      93.4      82.9     97.9        -     495  PASS
    func   fast   hold       2.7      0.0      18.3     106.6      7.8        -     529  PASS
    shift  slow   setup    270.0      0.0    8843.4    8832.9   8847.9        -     473  PASS
    shift  fast   hold       2.7      0.0      18.3     106.6      7.8        -     532  PASS
    FLAT TIMING PASS

Hand-off
--------

``make handoff`` then ran in the same checkout, on the databases that sign-off had judged. It wrote 37 files
of 810 MB to build/handoff, with both modes' constraints of both levels read back in a fresh session, and its
manifest names commit 5163479 and a clean tree.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of 451b5cf, which adds the release record and documents to 5163479, with an
empty HOME, at 6 threads, in 12 minutes 55 s with a peak of 2.1 GB, alone on the machine. An earlier pass on
721bd03, while a layout run shared the machine, took 14 minutes 43 s.
