Release 2.3
===========

Release 2.3 mends the top's return ports, whose result registers kept a read's fields for one cycle at the
edge at which a core reset acts while their valid bit cleared, lays out the top again on release 2.2's
partition, and hands over sign-off's parasitics in place of the stages' own. Every target of release 2.2
stands as it was.

The bug
-------

The locked testbench checks at every clk edge that it judges that the return pins are 0 while
``ret<c>_valid`` is 0. On release 2.2's RTL (commit 21b7e50, with that testbench) ``make bench`` passed every
run but ``core_reset``, which logged 12 errors, the first ``ret0 pins not 0 while ret0_valid is 0: data
5a3216fbfa6f4f0e mem 5 port 3 status 0``. In ``mme_return`` the port register's valid bit had the synchronous
reset and the result register none, so at the edge at which the reset acts the result register loaded the
lane while valid cleared.

Forms of the mend
-----------------

Each form was laid out at the top from the same partition (the partition's databases equal release 2.2's byte
for byte), with the flow of the time, at 4 or 8 threads. Slacks are the flow's own, guard bands included,
unless marked sign-off.

.. list-table::
   :header-rows: 1

   * - form
     - placement
     - after the tree
     - after routing
     - after the ECO stage
     - outcome
   * - the reset clears each port's current-step valid, so no column matches (commit ee0584f)
     - -295.8 ps
     - -54.9 ps
     - -81.0 ps
     - -63.8 ps, TNS -4,719 ps, hold +9.1 ps
     - not taken: synthesis carried the reset into the match and priority logic of the takes as well
   * - the reset on the result register's load, ``if (rst) result_q <= '0`` (commit 6e8584c)
     - -298.3 ps
     - +0.5 ps
     - -37.4 ps
     - +2.2 ps, hold +11.8 ps
     - taken; sign-off ``--only slack,electrical``: setup -4.5 ps at SS on
       ``u_return.g_port[2].oldest_single`` to ``u_bank4/take2``, and ``u_bank6/lane1_kind[0]`` at 349.8 ps
       against the 319.9 ps slew limit
   * - the reset on the offers' fields in front of the lane select
     - the same netlist as the form above, byte for byte
     -
     -
     -
     -

Release 2.2's top, rebuilt from a clean clone of 741da47 at 4 threads, read -142.6, +34.2, +4.0 and +2.0 ps at
the same stages (hold +11.9 ps). Its partition's final DEF and slow view equal this build's byte for byte.
Sign-off's ``--only clocks`` on that rebuilt top gave the mean arrivals of release 2.2 that its records had
not kept: ``clk`` 506.5, 369.5 and 290.1 ps at SS, TT and FF over the top's own registers (its flat timing had
read 506.5 and 290.1 ps), ``cfg_clk`` 114.0, 81.2 and 63.1 ps, clock skew 29.1 ps, port registers within
17.6 ps of their clock's mean in ``func``.

The two sign-off misses
-----------------------

Sign-off's ``--only slack,electrical`` on the second form's top:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 120 s
            fail slew/func/SS: 1 pins over; worst u_bank6/lane1_kind[0] 0.3498 ns (at most 0.3199)
    FAIL  slack        41 of 42 items passed, 121 s
            fail setup/func/SS: -0.004487 ns (at least 0), u_return.g_port[2].oldest_single$_SDFF_PP0_/QN to
            u_bank4/take2; 1 of 16751 endpoints miss, by 0.004487 ns in all

The lane net, ``u_issue.lane_kind[2]`` through ``rebuffer2252`` to ``u_bank2`` and ``u_bank6``, read 25.8 to
26.4 fF and a 110.6 um wire after the leakage stage and 71.2 to 71.8 fF and 270.8 um after the ECO stage, which had routed it
again. The stage's final report showed the slew (350.7 ps against its own 272 ps), and no step acted on it.

The take read +2.2 ps on the stage's extraction and -5.8 ps on sign-off's, in the flow's timer with the guard
bands off (``make path-classes-mme CLASS_STAGE=eco CLASS_GUARD=off CLASS_ENDPOINTS=40``, with and without
``CLASS_SPEF`` set to sign-off's SS extraction). Over the endpoints common to both readings (flow minus
sign-off, ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - mean gap
     - spread
     - largest gap
     - worst, sign-off's extraction
     - worst, the stage's
   * - return loop into the partitions (take)
     - 32
     - -14.0
     - 6.2
     - +8.0
     - -5.8
     - +2.2
   * - offers across the spine
     - 23
     - +17.3
     - 3.9
     - +25.0
     - +10.1
     - +31.3
   * - request lanes to the partitions
     - 30
     - -32.1
     - 7.4
     - -22.4
     - +76.8
     - +48.4
   * - request ports in
     - 38
     - -6.3
     - 2.9
     - -5.7
     - +23.4
     - +14.3
   * - issue loop
     - 75
     - -17.5
     - 4.6
     - +8.5
     - +83.0
     - +65.7

The takes read faster on sign-off's extraction as a class and slower at the worst endpoint, so the band that
covers the largest gap is taken, 10 ps, and only where the stage repairs on the extraction.

.. list-table::
   :header-rows: 1

   * - trial, from the same routed top
     - the ECO stage
     - sign-off ``--only slack,electrical``
   * - limit rounds after the ECO's routing (``route(eco_limit_rounds)`` 2)
     - +2.2 ps; round 1 repaired 1 net, round 2 none
     - electrical pass; setup -4.5 ps, the same take
   * - limit rounds and an ECO setup margin of 10 ps
     - -1.3 ps
     - not run
   * - limit rounds and 10 ps on the partitions' clock pins in the ECO stage (``timing(eco_setup_guard)``)
     - -7.6 ps with the band, the take +2.4 ps without it
     - electrical and slack pass, setup +10.0 ps, hold +10.0 ps
   * - 10 ps on the partitions' clock pins from the tree stage on
     - -13.1 ps, TNS -39.1 ps (a lane into ``u_bank3`` through the limit repair's buffers)
     - not run

The third trial is commit 7af5140. The build of main reproduced its top DEF byte for byte, and the partition's
ECO stage, which sets no rounds, rebuilt its DEF byte for byte.

Working build
-------------

The working build is that of commit 0e1e04d (flow, RTL and constraints as at commit db7bd19), built at 8
threads, ``make layout`` in 3 min 38 s for the top. ``make signoff SIGNOFF_ARGS=--record`` at 8 threads
recorded runs/signoff.csv (commit f0144b1, tagged v2.3) in 55 min 55 s, the own checks included:

- ``mme_bank``: SIGNOFF PASS, 28 checks passed, release 2.2's figures: setup +32.4 ps at SS, hold +6.7 ps at
  FF, power 17.74 mW, drop 0.178% (1.24 mV).
- ``mme``: SIGNOFF PASS, 29 checks passed. Setup +10.0 ps at SS (the take ``u_return.g_port[2].oldest_single``
  to ``u_bank4/take2``), +202.4 at TT and +303.9 at FF; hold +10.0 ps at FF, +32.6 SS, +20.3 TT, the same in
  ``shift``. Power 159.08 mW at the workload (17.19 mW of the top's own cells, ``make power-breakdown-mme``),
  drop 0.963% (6.74 mV, VSS; VDD 0.855%). Mutants 28 of 30 caught (the two known survivors: the inverted gate
  clock and the entry gate's reset term), control 19 of 20. Clock skew 31.0 ps; port registers within 13.6 ps
  of their clock's mean in ``func``, 16.3 ps in ``shift``.
- Mean clock arrival by sign-off, ``func``: ``clk`` 500.1, 365.1 and 286.8 ps at SS, TT and FF over the top's
  own 6,487 registers; ``cfg_clk`` 107.6, 76.8 and 60.0 ps; the partition alone 216.7, 157.8 and 124.9 ps.

The own checks on the same databases (``make final-checks``), all passed:

- No SLVT cell in 66,585 and 125,220 kit cell instances of the final netlists and DEFs.
- Floorplan and spare checks 0 failed, every bad input failing: 21 groups (378 cells, 1.27%) and 44 groups
  (792 cells, 1.79%), none in use; the top's 818 pins and die equal to release 1.3's.
- Reset check: RTL 131 cases, final top netlist 128, two-state 194, 23 mutant runs with every mutant killed.
- Scan shift: the partition's chains of 1,280 and 1,281, the top's core chains of 5,932 and 5,933 and the
  configuration chain of 180.
- MODE SWITCH PASS at both levels and after the tree.
- FLAT TIMING PASS on sign-off's parasitics: ``func`` +11.9 ps setup and +6.7 ps hold on register paths, +15.4
  ps (``req1_valid`` into ``u_req_port1.ready_q``) and +11.9 ps on port paths; ``shift`` +215.2 and +6.7 ps on
  register paths, +4,716.8 and +11.9 ps on port paths. The ``clk`` reference is 500.1 ps at SS and 286.8 ps at
  FF (526.9 and 325.3 ps over every register), ``cfg_clk`` 107.6 and 60.0 ps.
- SRAM READ RULE PASS on every testbench run, and both mutants fail it.
- IDLE POWER PASS: the partition 2.29 mW, the top's own cells 4.30 mW, the top 22.64 mW (118.64 mW with 32 x
  3 mW).
- VIEW ARCS PASS at the three corners (1,496 functional arcs equal, 18 test arcs free against 16 held), and the
  view with a moved arc fails.
- ``scan_en`` in ``shift`` (``make scan-enable-LEVEL``, sign-off's parasitics): the partition release 2.2's
  (+6,858.2 ps setup, +52.0, +29.1 and +12.5 ps hold at SS, TT and FF, 1 hold cell of 230); the top's ``clk``
  +4,694.4 ps at ``u_bank7/scan_en``, +66.9, +35.2 and +18.1 ps, ``cfg_clk`` +6,673.5 ps, +158.0, +101.3 and
  +67.2 ps, 5 hold cells of 627.

Leakage and LVT cells (``make vt-report-LEVEL``): the top 152.5 uW at SS with 3,659 LVT cells (11.53% of the
standard-cell area), against 160.1 uW and 3,123 (10.54%) in release 2.2; the partition 58.1 uW, 695 (3.45%).

Hand-off
--------

``make handoff-views`` on the working build: 40 files, 856 MB, every parasitics file sign-off's extraction of
the delivered DEF with verdict PASS (``mme_bank`` 5e73da7808a7, ``mme`` 8b9a4e59d755, the DEF hashes' first
digits). ``make handoff-parasitics-bad-input``, given the top's routed DEF before the ECO stage, stopped with
"sign-off judged another DEF than build/mme/route/mme.def", as it must.

Release run
-----------

A clean clone of commit f0144b1 (tag v2.3) with an empty build folder ran ``make signoff RELEASE=1`` at 8
threads, while CI shared the machine for 13 minutes of it. It ended with exit 0 in 1 h 3 min 44 s, the
largest process at 11.5 GB (openroad, sampled every 5 s):

.. code-block:: text

    SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Sign-off's figure lines equal the working build's, and the record check passed at both levels (17 of 17 at
  the top).
- The synthesized and final netlists, final DEFs, the partition's LEF, three Liberty views and three files of
  the registers' mean arrival equal the working build's byte for byte; both GDS files are equal in content
  (``strmcmp``, exit 0), their headers' dates aside.
- The own checks passed with the working build's figures.
- ``make handoff-views``: 40 files, 856 MB, the manifest names commit f0144b1 with a clean tree, and both
  levels' parasitics are sign-off's extraction of the delivered DEF with verdict PASS.
  ``make handoff-parasitics-bad-input`` stopped on the route stage's DEF, as it must.

CI
--

``.ci/run`` on a clean clone of f0144b1 with an empty HOME, at 6 threads while the release run shared the
machine: exit 0 in 12 min 40 s. The clone lay outside the project's folder, where no locked limits lie beside
it, so sign-off's ``lock`` check read N/A there; the working build and the release run compared the locked
limits and passed it.

After the tag
-------------

Commit b5d080c changes one comment in the top's constraints: the reason for the reset pins' hold false paths
in ``shift`` refers to the integration notes' Clocks table for the distance between the two clocks'
references, where it had given release 2.1's 236 to 410 ps. The exception is unchanged.

- The constraints are an input of every top stage, so ``make layout-top`` (8 threads, 4 min 7 s) redid the
  top from synthesis in the working build. Its netlists, DEFs and databases equal the working build's of
  commit 0e1e04d byte for byte (37 files), and its GDS equals release 2.3's in content (``strmcmp``, exit 0).
- ``make signoff`` (8 threads, without ``--record``) in 53 min 2 s: SIGNOFF PASS ``mme_bank`` (29 passed)
  and ``mme`` (30 passed, goals 5 of 5, record 17 of 17), with the figure lines of the working build
  (top setup +10.0 ps, hold +10.0 ps, 159.08 mW); the own checks passed with the same figures, each bad
  input failing as it must.
- ``.ci/run`` on a clean clone of b5d080c with an empty HOME, at 6 threads beside the sign-off: exit 0 in
  12 min 26 s.
