Release 1.1
===========

``make signoff RELEASE=1`` ran once from a clean checkout of commit f620c9f, with an empty build folder, at 8
threads. It builds the partition and the release 1.0 top from their RTL, applies the functional ECO of the
ring node and the timing ECO to the top, runs the whole sign-off of each level under the release bars, and
then the own checks on the final databases. The commit is tagged v1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - part
     - time
   * - synthesis and layout of both levels (the top's base, functional and timing ECO stages included),
       views, bumps, frozen-check exceptions
     - 9.7 minutes
   * - sign-off of ``mme_bank``
     - 12 minutes
   * - sign-off of ``mme``
     - 46 minutes, 46.4 of them in the DRC deck
   * - own checks
     - 10 minutes
   * - whole run
     - 1 h 17 min 56 s, peak 11.2 GB in its largest process, exit 0

A CI run (``.ci/run``) on a clean clone of the same commit, with an empty HOME and 6 threads, passed in 14 min
20 s with a peak of 2.1 GB while this run shared the machine.

Verdicts
--------

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 716 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 1812 s
    PASS  drc          3 of 3 items passed, 2784 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mme: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check ran at the top against the DEF of the release 1.0 top that the base stages rebuilt, which is
byte for byte the DEF of the release 1.0 run. The checks left not applicable have nothing to judge here: the
kit has no antenna rules, no committed view is listed for rebuilding, no fault is planted, and the partition
freezes nothing and holds no hardened block. The record check compared every main figure with
runs/signoff.csv, recorded from the working build of 11dbb8e, whose final top DEF this run's equals byte for
byte. ``make frozen-except`` wrote the same exceptions as committed (the node's cells and 118 others), and the
checkout stayed clean.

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
   * - cells at synthesis
     - 22,376
     - 26,945 own, 205,878 with the partitions
   * - setup slack, SS
     - +38.2 ps
     - +55.2 ps
   * - hold slack, FF
     - +6.1 ps
     - +9.9 ps
   * - static IR drop
     - 0.21% (1.50 mV)
     - 1.21% (8.45 mV)
   * - power at the workload (estimate)
     - 25.1 mW
     - 216.4 mW
   * - frozen against release 1.0
     - (none)
     - 231 cells added, 162 removed, 1 resized, 0 moved, 737 nets rerouted
   * - read latency, sustained rate
     - 9 cycles, 3.999 requests per cycle
     - 9 cycles, 3.999 requests per cycle
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20

Own checks
----------

.. code-block:: text

    build/mme/final/mme.v: 127524 kit cell instances, 0 SLVT, 0 SRAM
    8 passed, 0 failed                      (four-state reset check)
    7 passed, 0 failed                      (scan shift, partition, with its bad input failing)
    10 passed, 0 failed                     (scan shift, top, cfg_clk chain of 178 included)
    mode   corner check   WNS ps   TNS ps   in top  top>bank  bank>top  in bank     loop    ports  time s  result
    func   slow   setup     55.2      0.0     55.2     104.0      68.3    112.3        -     29.2     495  PASS
    func   fast   hold       7.6      0.0     10.6      14.8     108.0      7.6        -     -2.6     556  PASS
    FLAT TIMING PASS

Flat timing read the SPEF files that this run's sign-off extracted for each level, and judged the paths
between registers. The port paths are listed apart, since linked flat their budgets count from every
register's clock, the partitions' included (run record Flat timing on register paths, and the mode check on what the stages act on).

After the run, ``make handoff-views`` in the same checkout built the hand-off from its databases in 59 s: 37
files, 810 MB, with a manifest naming f620c9f and a clean tree.
