Release 1.3 metal-only ECO
==========================

Release 1.3 removes the power-up order of the two resets by a metal-only change of the routed release 1.2 top,
made on its spare cells (Enfield-MME specification, sections Resets and Spare cells). The partition and the
base top are built as release 1.2 builds them, and the ECO stage changes nothing but wire on M1 to M4.

The figures below are from ``make signoff SIGNOFF_ARGS=--record`` at 8 threads on the working build of commit
6bf78f2, which recorded runs/signoff.csv, unless a row names another run. The run took 1 h 15 min, with a
peak of 11.2 GB in its largest process, and exited 0.

The fix
-------

- A two-flop synchronizer in ``clk`` samples the configuration reset synchronizer's output, which asserts
  without ``cfg_clk``. A write enable, set once the configuration side is seen out of reset after a core
  reset and cleared only by the core reset, gates the crossing's acknowledge and the table's write strobe.
- A two-flop synchronizer in ``cfg_clk`` samples the core reset synchronizer's output, which asserts without
  ``clk``. The node sees the core ready only when that copy and the core's running state both say so.
- The RTL change is eco/cfg_reset_order.patch, which make applies to a copy of the release 1.2 RTL. The
  table eco/cfg_reset_order.csv wires it from ten spares; eco/cfg_reset_order_spares.csv gives their roles.

Spares used
-----------

Each spare was chosen by its distance to the logic that it joins. The distance is from the spare's origin to
the nearest cell on an existing net it joins, or to the farthest cell on a new net (flow/metal_eco.py's patch
report and the base DEF).

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - spare
     - cell
     - role
     - farthest logic joined
   * - ``spare_g003_flop_0``
     - DFFHQNx1 (RVT)
     - ``clk`` synchronizer, first stage
     - 12.2 um (``cfg_rst_n_sync``)
   * - ``spare_g003_inv_small_0``
     - INVx1 (LVT)
     - between the stages
     - 1.8 um
   * - ``spare_g003_scan_flop_0``
     - SDFHx1 (RVT), SE and SI tied
     - ``clk`` synchronizer, second stage
     - 1.1 um
   * - ``spare_g003_mux2_0``
     - AO22x1 (LVT)
     - write blocked
     - 16.8 um (the write enable)
   * - ``spare_g005_inv_small_0``
     - INVx1 (LVT)
     - write allowed
     - 17.6 um
   * - ``spare_g005_scan_flop_0``
     - SDFHx1 (RVT), in chain ``scan_out[0]``
     - write enable
     - 15.9 um
   * - ``spare_g002_flop_0``
     - DFFHQNx1 (RVT)
     - ``cfg_clk`` synchronizer, first stage
     - 11.9 um (``core_rst_n_sync``)
   * - ``spare_g002_inv_small_0``
     - INVx1 (LVT)
     - between the stages
     - 1.8 um
   * - ``spare_g002_scan_flop_0``
     - SDFHx1 (RVT), SE and SI tied
     - ``cfg_clk`` synchronizer, second stage
     - 0.8 um
   * - ``spare_g002_mux2_0``
     - AO22x1 (LVT)
     - core not ready
     - 17.3 um (the node's ``core_ready`` gate)

All lie within the specification's 30 um reach. The three ``clk`` flip-flops are new sinks of
``clknet_leaf_90_clk``, the two ``cfg_clk`` ones of ``clknet_leaf_0_cfg_clk``, each the nearest leaf of its
clock. The write enable is stitched into ``scan_out[0]`` ahead of ``u_desc_table.g_entry[3].fields_q[35]``,
between two flip-flops 0.9 um away, so that chain holds 811 flip-flops and one more inversion. The four
synchronizer flip-flops stay out of the chains: with the four of the reset synchronizers, which have
asynchronous resets, 8 of the 6,669 flip-flops in use at the top are unscanned.

Wire and masks
--------------

The stage moved 36 pins onto their nets, took the wire of the leaving pins back to the first joint on 9 nets,
routed 9 branches to kept wire and 10 new nets, 141 um of wire in all, and left no other wire. 24 nets changed,
which is sign-off's ``nets_rerouted``. Wire was taken off and added on these layers (the stage's layers.json):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - nets
     - wire taken off
     - wire added
   * - ``_06585_`` (core reset, loses the gate of the acknowledge, gains the write block)
     - M1 to M4, V1 to V3
     - M1 to M3, V1, V2
   * - ``_06628_`` (the node's core state, loses its gate, gains the new one)
     - M1 to M3, V1, V2
     - M1 to M4, V1 to V3
   * - ``_02032_`` (scan link that the write enable joins)
     - M2, M3, V2
     - M2, M3, V2
   * - ``_29837_``, ``_29830_`` (the two reset synchronizers' outputs), ``clknet_leaf_90_clk``,
       ``clknet_leaf_0_cfg_clk``
     - none
     - M1 to M4, V1 to V3
   * - ``net1248`` (``scan_en`` branch)
     - none
     - M2, M3, V2
   * - six tie nets of groups 2, 3 and 5
     - M1 to M3, V1, V2 (one only M2, M3, V2)
     - none
   * - ten new nets ``eco_*``
     - none
     - M1 to M3, V1, V2, and M4, V3 on four of them

Sign-off's [frozen] check passed with base_layers, ports, pins, pin order, outline and the clock tree (the five
new sinks excepted) kept, and V0, V4 to M9, V9 and Pad unchanged: 0 cells added, removed, resized or moved.
The masks touched are M1 to M4 and V1 to V3. No cell was added, so the fill is the base's.

Timing, power and drop before and after
---------------------------------------

Before is the release 1.2 release run (run record Release 1.2), after this run. Both are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (``mme``)
     - release 1.2
     - release 1.3
   * - setup slack at SS
     - +49.0 ps
     - +49.0 ps
   * - hold slack at FF
     - +6.3 ps
     - +6.2 ps
   * - clock skew over the top's registers
     - 22.5 ps
     - 23.6 ps
   * - port registers from their clock's mean arrival
     - 10.4 ps
     - 10.7 ps
   * - static IR drop, worst rail
     - 1.21% (8.47 mV)
     - 1.21% (8.47 mV)
   * - power at the workload (estimate)
     - 217.0 mW
     - 217.0 mW

The stage's own timing on its extraction (flow/metal_eco.tcl) read the base and the result as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mode
     - setup, base
     - setup, ECO
     - hold, base
     - hold, ECO
   * - ``func``
     - +28.6 ps
     - +28.6 ps
     - +11.3 ps
     - +7.2 ps
   * - ``shift``
     - +227.8 ps
     - +227.8 ps
     - +10.8 ps
     - +7.2 ps

Clock arrival at the leaves that gain sinks
-------------------------------------------

On the stage's extraction, latest rising arrival (slow corner) and earliest (fast corner) at every sink of each
leaf, base against ECO (the stage's arrivals_start.txt and arrivals_final.txt):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - leaf
     - sinks before
     - latest, moved by
     - earliest, moved by
     - slew, moved by
   * - ``clknet_leaf_90_clk``
     - 25
     - +3.7 to +4.4 ps (527.0 to 528.9 ps before)
     - +1.6 to +2.1 ps
     - +7.6 to +8.0 ps
   * - ``clknet_leaf_0_cfg_clk``
     - 21
     - +0.7 to +1.0 ps (120.0 to 121.2 ps before)
     - +0.3 to +0.5 ps
     - +1.5 to +1.7 ps

The new sinks arrive at 531.8 to 533.5 ps (slow) on ``clknet_leaf_90_clk`` and 122.2 ps on
``clknet_leaf_0_cfg_clk``. No cell was resized to correct the moves.

Base against release 1.2
------------------------

``make check-base`` compares the base's final DEF and netlists of both levels, both synthesized netlists, the
partition's LEF and its three Liberty views with the checksums of the release 1.2 run, which
eco/release-1.2-base.sha256 holds. All ten are equal in this build. A clone at the tag v1.2 ran ``make layout``
at 4 threads in 8 min 37 s and gave the same ten files byte for byte.

Checks
------

- Sign-off: SIGNOFF PASS at ``mme_bank`` (28 checks passed) and at ``mme`` (30 passed, [frozen] among them),
  the partition's figures equal to release 1.2's (setup +43.3 ps, hold +7.5 ps, IR 0.24%, 25.1 mW).
- Equivalence: ``make equiv-eco`` proves the ECO netlist equal to the patched RTL, partitions boxed, with
  ``scan_en`` held at 0 and the scan outputs taken off. Sign-off's equiv (against the patched synthesis) and rtl
  checks pass.
- The locked bench passes on the patched RTL (``make bench-eco``, 19 runs) and in sign-off's bench and gatesim
  checks on the final netlist.
- Reset check (commit 489f4e9 and earlier, the ECO netlist of this build, sha256 6567d60d): the patched RTL and
  the ECO netlist pass all 25 sequences. Release 1.2's RTL and netlist fail every sequence with the core
  released first, and with the configuration side first they fail ``clk`` stopped, 20 and 200 cycles late.
  In two states (seeds 1 to 6) the patched RTL passes all 96 runs and release 1.2 fails 8 of 30 core-first
  and 9 of 18 configuration-first runs. All 21 mutants of the patch's lines are killed.
- Spare checks on the patch tables: all 36 pins on their nets, the ten spares listed and held to the patch,
  every other spare to the plan; six bad inputs fail, among them a used spare that the patch does not name.
- Flat timing with all eight partition copies on sign-off's parasitics and the ECO's constraints: setup
  +49.0 ps, hold +5.8 ps on register paths.
- Scan shift by the ECO stage's chain list: all 9 top chains and the 4 partition chains pass; ``scan_out[0]``
  shifts 5,933 flip-flops with one inversion. Placement's chain list, its bad input, fails.

What failed on the way
----------------------

- The ECO's settings first went into the top's flow settings, which every base stage reads, so the base was
  built again. Its output was the same, but the settings moved to a file of their own
  (flow/config_metal_eco.tcl), so the base stages read what release 1.2 read.
- The first routed ECO read -360 ps of hold in ``func`` and -378 ps in ``shift`` on the path from the
  configuration reset synchronizer into the new ``clk`` synchronizer, which no constraint bounded (design review
  T1). The ECO's constraints, constraints/mme_eco.sdc, bound both new crossings and release their hold. In
  ``shift`` the path through the ``test_mode`` mux's consensus term still read -336 ps until the synchronizer's
  second stage was named beside the pin.
- The ECO netlist was first not equal to the patched RTL at ``cfg_scan_out``, which the chains drive in the
  netlist and the RTL ties low. The port is now taken off both, as ``scan_out`` was.
- The review of the fix (design review T2) found that with ``clk`` started after the configuration side left
  reset, the node could take a header that a power-up acknowledge then cleared. The patch gained the
  ``cfg_clk`` synchronizer of the core reset state, four spares of group 2.
- The router laid the end of some branches along the stretch of kept wire that it joins. The wiring check
  counted eight overlaps, and the splice now drops such pieces, which lie on the net's own wire.
- The scratch session's router left 10 markers at the joins (minimum area and end of line against shapes
  that it held as another net's). Its mender cleared them, and the rule check over the whole die finds none.

No attempt failed for want of spares or of timing, so none of the three attempts that the plan allows was
spent.
