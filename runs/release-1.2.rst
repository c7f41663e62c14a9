Release 1.2
===========

``make signoff RELEASE=1`` ran once from a clean checkout of commit cb76da6, with an empty build folder, at 8
threads. It builds both levels from their RTL, spare cells included, runs the whole sign-off of each level
under the release bars, and then the own checks on the final databases, the spare checks among them. The
commit is tagged v1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - part
     - time
   * - synthesis and layout of both levels, views, bumps
     - 6.9 minutes
   * - sign-off of ``mme_bank``
     - 13 minutes
   * - sign-off of ``mme``
     - 46 minutes, 45.9 of them in the DRC deck
   * - own checks
     - 13 minutes
   * - whole run
     - 1 h 16 min 49 s, peak 10.4 GB in its largest process, exit 0

A CI run (``.ci/run``) on a clean clone of the same commit, with an empty HOME and 6 threads, passed in 13 min
58 s with a peak of 2.1 GB while this run shared the machine.

Verdicts
--------

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 769 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  drc          3 of 3 items passed, 2754 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every main figure with runs/signoff.csv, recorded by the whole sign-off of the
working build of eb942a7 (run record Release 1.2 base with spare cells). This run's databases equal that
build's byte for byte: the final DEF and netlist of both levels, both synthesized netlists, and the
partition's abstract and three timing views (SHA-256 of the top's DEF 6821fcc863e6ab00..., of the partition's
e19699345071e288...). The working build placed and routed the top at 6 threads and this run at 8, with the same
result. The checks left not applicable have nothing to judge here: the kit has no antenna rules, no committed
view is listed for rebuilding, no fault is planted, nothing is frozen, and the partition holds no hardened
block.

Figures
-------

The figures are those of the working build, which the record check confirmed within 2% and the databases
byte for byte; the run record Release 1.2 base with spare cells gives them beside release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``mme_bank``
     - ``mme``
   * - outline (goal)
     - 112.32 x 104.76 um, 11,767 um2 (12,000)
     - 499.824 x 234.36 um, 117,139 um2 (119,500)
   * - setup slack, SS
     - +43.3 ps
     - +49.0 ps
   * - hold slack, FF
     - +7.5 ps
     - +6.3 ps
   * - static IR drop
     - 0.24% (1.71 mV)
     - 1.21% (8.47 mV)
   * - power at the workload (estimate)
     - 25.1 mW
     - 217.0 mW
   * - spare cells
     - 17 groups, 306 cells, 1.02% of the standard-cell area
     - 46 groups, 828 cells, 1.82%
   * - utilization, cells placed
     - 58.7%, 29,073
     - 86.3%, 43,539

Own checks
----------

.. code-block:: text

    build/mme/eco/mme.def: 130100 kit cell instances, 0 SLVT, 0 SRAM
    build/mme_bank/eco/mme_bank.def: 67547 kit cell instances, 0 SLVT, 0 SRAM
    pass: 28767 standard cells within 30 um of a group, worst 25.03 um (hold7566)
    pass: 306 spares of place.def at the same place and orientation in the final DEF
    pass: 42711 standard cells within 30 um of a group, worst 28.62 um (hold12663)
    pass: 828 spares of place.def at the same place and orientation in the final DEF
    pass: spares_top_channel fails ... (1 elsewhere: spare_g000)
    pass: spares_top_hot_spot fails ... (1 found: spare_g001 in a hot spot)
    8 passed, 0 failed                      (four-state reset check)
    7 passed, 0 failed                      (scan shift, partition, with its bad inputs failing)
    10 passed, 0 failed                     (scan shift, top, cfg_clk chain of 178 included)
    mode   corner check   WNS ps   TNS ps   in top  top>bank  bank>top  in bank   ports  result
    func   slow   setup     49.0      0.0     49.0      73.7      66.7     99.2    20.5  PASS
    func   fast   hold       5.8      0.0     10.1       5.8     130.8     10.3     9.2  PASS
    FLAT TIMING PASS

The lock check passed at both levels: the testbench and the limits equal the locked copies.

After the run, ``make handoff-views`` in the same checkout built the hand-off from its databases: 37 files, 827 MB, in 1 min 13 s, with a
manifest naming cb76da6, and the checkout stayed clean.
