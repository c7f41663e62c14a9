Release 1.2 base with spare cells
=================================

Release 1.2 lays out both levels afresh from the RTL of release 1.1, so the ring node change is in the base
layout, and gives both levels groups of spare cells for metal-only changes (Enfield-MME specification, section
Spare cells). The base stages, the functional ECO stage, the ring node patch and the frozen configuration of
release 1.1 left main and stay at the tag v1.1 (run records Functional ECO of the top for the ring node and
Release 1.1).

The figures below are from ``make signoff SIGNOFF_ARGS=--record`` at 8 threads on the working build of commit
eb942a7, which recorded runs/signoff.csv. The layout had been built by ``make layout`` at 6 threads from the
same files; the run rebuilt nothing. The run took 1 h 7 min, with a peak of 10.6 GB in its largest process, and exited 0.

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``mme_bank``
     - ``mme``
   * - groups
     - 17
     - 46 (29 in the head, 17 along the spine)
   * - cells by kind
     - 34 each of ``nand2``, ``nor2``, ``tie_low``; 17 each of the other 12 kinds
     - 92 each of ``nand2``, ``nor2``, ``tie_low``; 46 each of the other 12 kinds
   * - cells, area
     - 306, 39.7 um2
     - 828, 107.3 um2
   * - share of the standard-cell area (spares left out)
     - 1.02% of 3,890 um2
     - 1.82% of 5,902 um2
   * - utilization they add
     - 0.34 points
     - 0.09 points
   * - worst distance from a standard cell to a group (limit 30 um)
     - 24.98 um at placement, 25.03 um in the final database
     - 28.30 um at placement, 28.62 um in the final database

The kinds are ``nand2``, ``nor2``, ``inv_small``, ``inv_large``, ``buf_small``, ``buf_large``, ``aoi22``,
``oai22``, ``xor2``, ``mux2``, ``flop``, ``scan_flop``, ``clock_gate``, ``tie_high`` and ``tie_low``.

Before and after
----------------

Release 1.1 is its release run (run record Release 1.1), release 1.2 this run. Slacks and skews are
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - ``mme_bank`` 1.1
     - ``mme_bank`` 1.2
     - ``mme`` 1.1
     - ``mme`` 1.2
   * - setup slack, SS
     - +38.2 ps
     - +43.3 ps
     - +55.2 ps
     - +49.0 ps
   * - hold slack, FF
     - +6.1 ps
     - +7.5 ps
     - +9.9 ps
     - +6.3 ps
   * - static IR drop
     - 0.21% (1.50 mV)
     - 0.24% (1.71 mV)
     - 1.21% (8.45 mV)
     - 1.21% (8.47 mV)
   * - power at the workload (estimate)
     - 25.1 mW
     - 25.1 mW
     - 216.4 mW
     - 217.0 mW
   * - clock skew over the registers
     - 65.4 ps
     - 40.8 ps
     - 53.5 ps (25.8 in 1.0)
     - 22.5 ps
   * - port registers from the ``clk`` mean, worst (limit 62.5 ps)
     - 51.8 ps
     - 32.0 ps
     - 12.3 ps (12.3 in 1.0)
     - 10.4 ps
   * - port registers from the ``cfg_clk`` mean, worst (limit 125 ps)
     - (none)
     - (none)
     - 41.4 ps (2.2 in 1.0)
     - 2.7 ps
   * - mean ``clk`` arrival at the registers, SS and FF
     - 224.0, 129.0 ps
     - 223.4, 129.0 ps
     - 499.8, 285.5 ps
     - 488.8, 280.0 ps
   * - mean ``cfg_clk`` arrival, SS and FF
     - (none)
     - (none)
     - 117.6, 65.9 ps
     - 110.2, 61.2 ps
   * - utilization
     - 57.9%
     - 58.7%
     - 86.2%
     - 86.3%
   * - cells placed (sign-off), spares included
     - 28,057
     - 29,073
     - 41,652
     - 43,539
   * - cells at synthesis
     - 22,376
     - 22,376
     - 26,945
     - 27,386
   * - wire length
     - 216.8 mm
     - 214.8 mm
     - 808.6 mm
     - 825.5 mm
   * - routing markers (flow), routing check (sign-off)
     - 0, PASS
     - 0, PASS
     - 0, PASS
     - 0, PASS
   * - verdict
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (31)
     - SIGNOFF PASS (29)

The partition's checks are one fewer than in the release 1.1 run because this run recorded the figures, so its
record check had nothing to compare; the top's two fewer for the same reason and because nothing is frozen.
The top synthesizes 441 more cells than in release 1.1, since its synthesis reads the partition's new slow
view; sign-off's size check passes. Some lines of the reports:

.. code-block:: text

    SIGNOFF PASS mme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3929.6 wire_length_um=2.1484e+05 power_mw=25.113 period_ns=1.25
             setup_slack_ns=0.043313 hold_slack_ns=0.007463
    PASS  placement    4 of 4 items passed, 27 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  drc          3 of 3 items passed, 2557 s
    SIGNOFF PASS mme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


What failed on the way
----------------------

- The first placement of the top stopped on the region check (DPL-0033, 30 cells). The loop that adds the port
  buffers to the head region walked every net of every port, the supply ports too, and so took every buffer,
  the spare ones included, into the head. It now skips the supply ports. The head region's box at the mouth of
  the spine, which holds the lane registers at full density, was also made a keep-out for spares.
- With spares that belonged to no group, the top's clock tree came out scattered, while the partition's did
  not. We built the tree on the same placement in turn without the spares, without their dont_touch, as
  PLACED instead of FIXED, with their clock pins cut, without one kind at a time, and with the spares in
  groups.

  .. code-block:: text

      spares as inserted            clk skew 163.3 ps, slew at a register 323.1 ps, wire 38508 um
      spares removed                clk skew  25.5 ps, slew at a register  45.4 ps, wire 15694 um
      dont_touch off, clocks cut    unchanged (163.3 ps)
      PLACED instead of FIXED       clk skew 253.1 ps, wire 45888 um
      one kind removed at a time    158 to 167 ps
      all spares in the head group  clk skew  24.8 ps, wire 15718 um
      each group a region of its own clk skew 24.8 ps, wire 15721 um

  On the scattered tree the top's ECO could not bring a port register within 50 ps of the mean (78.6 ps left)
  and its detailed route ended with 1,435 markers at the mouth of the spine on M6 and M7. Each group now
  belongs to a group of the database.
- The first whole sign-off (commit 0a0703a) failed the partition's hold at FF by 1.8 ps, at
  ``lane3_step[6]`` to ``lane_step[30]``. The ECO stage had read +6.5 ps at its start, above its 5 ps margin,
  and then let the sizing for port skew take hold down to 0 (``clkbuf_3_2__f_clk`` to ``BUFx16f``) and the
  limit repair change ``net346`` on the same path. The sizing now keeps hold at the margin and hold is
  repaired again after the limit repair; the ECO also reads its constraints again on its starting extraction,
  so that the port budgets count from the register that sign-off picks. The partition then read +7.5 ps at
  sign-off.
- A partial sign-off of the next top (slack, clocks, electrical) failed hold into ``u_bank4`` by 8.3 ps, where
  the flow read +8.9 ps, and two slews: ``rebuffer1053/A`` at 407 ps against 320 and ``u_bank0/scan_en`` at
  319 ps against 317. The flow's own timer on sign-off's parasitics gave the same hold, and showed the cause:
  sign-off clocks ``u_bank4/clk`` through the trunk at 265.9 ps at FF against the flow's 252.7 ps. On the
  same parasitics the flow's timer read 258 ps at ``rebuffer1053/A``, a branch of ``scan_en`` 120 um long. The
  top's ECO now repairs the paths into the partitions to a hold margin of 22 ps and the ``scan_en`` tree with
  45% of the slew limit in hand (Enfield-MME specification's limits unchanged).
- That repair first left its hold exception on the top's own register pins in force, since the clean reading
  of a mode takes back exceptions at ports, registers and clocks but not on pins; the stage then read +25.8 ps
  of hold over the partition inputs alone. The exception is now taken back by name.
- The second whole sign-off, of the databases of commit 79781ab, passed the partition and failed the top's
  placement check, ``region placement (522)``; its DRC and mutant checks were stopped unfinished once the cause
  was known. Sign-off reads a region as a fence that no other cell
  may enter, and the 29 groups in the head were not members of the head's region. They now join it, and only
  the groups along the spine have regions of their own. A partial sign-off of that layout passed placement,
  slack (+49.0 ps setup, +6.3 ps hold), clocks and electrical.
- At placement five repair buffers of the top lay in the plain channel between ``u_bank4`` and ``u_bank5``,
  up to 114 um from a group. The plan puts no spare in a channel, so the reach rule counts such cells apart
  and lists them.

Pins
----

We compared the top's PINS section and die of this run's DEF with the release 1.1 run's final DEF, pin by
pin as text (name, net, direction, layer, shape, place, orientation), and the partition's abstract with the
release 1.1 one, ``SIZE`` and every ``PIN`` block. All 818 pins of the top and the die are the same, and the
partition has the same size and the same 762 pins. No partition pin moved.

Mode switch and the own checks
------------------------------

``make mode-switch`` timed each level's final database and the top's clock-tree database as the stages read
the shift constraints, now from a clean state, and in a session with the shift constraints alone. It found no
difference in any of the three, where on the release 1.1 databases it had listed 18 on the reset pins. Its bad
input, a functional multicycle on the scan pins that the clean reading does not reach, fails it with 8 hold and
10,244 setup differences; the earlier bad input, the same multicycle from the scan input ports, now passes, since
the clean reading takes it back.

The own checks of this run:

.. code-block:: text

    build/mme_bank/eco/mme_bank.def: 67547 kit cell instances, 0 SLVT, 0 SRAM
    build/mme/eco/mme.def: 130100 kit cell instances, 0 SLVT, 0 SRAM
    pass: 28767 standard cells within 30 um of a group, worst 25.03 um (hold7566)
    pass: 306 spares of place.def at the same place and orientation in the final DEF
    pass: 42711 standard cells within 30 um of a group, worst 28.62 um (hold12663)
    pass: 828 spares of place.def at the same place and orientation in the final DEF
    pass: spares_top_channel fails ... (1 elsewhere: spare_g000)
    8 passed, 0 failed                      (four-state reset check)
    mme chain lengths   pass   5932 5932 5932 5933 5932 5932 5932 5933 178
    mode   corner check   WNS ps   TNS ps   in top  top>bank  bank>top  in bank   ports  result
    func   slow   setup     49.0      0.0     49.0      73.7      66.7     99.2    20.5  PASS
    func   fast   hold       5.8      0.0     10.1       5.8     130.8     10.3     9.2  PASS

``make check-floorplan-bad-inputs``, which CI runs, passes only when each of the partition's ten cases in
tests/cases/ fails, among them a spare scan flip-flop stitched into a chain and a spare flip-flop moved or
clocked after the final stage; it passed in the CI run below. The top's two cases ran in ``make final-checks``
and failed as they must.

A clone at the tag v1.1 ran ``make layout`` at 4 threads in 9 min 21 s (peak 2.8 GB). Its top's final DEF and
its partition's DEF equal those of the release 1.1 run byte for byte (SHA-256 d5ff397a... and 74ee258e...).

CI (``.ci/run``) on a clean clone of commit 79781ab, with an empty HOME and 6 threads, passed in 14 min 56 s
with a peak of 2.1 GB, while a sign-off shared the machine.

Not checked
-----------

- No metal-only change was made on this base, so the procedure of the specification for wiring in a spare, and
  the tools' handling of it, are untried.
- The reach of 30 um rests on the kit's wire estimate and the SS libraries, not on a routed detour.
- The flow's timer still reads the trunk's clock at the partitions and long ``scan_en`` branches more
  optimistically than sign-off's. The ECO's margins cover the difference seen in these runs; its cause in the
  two timers' wire models was not looked into.
