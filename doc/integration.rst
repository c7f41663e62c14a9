Enfield-MME integration notes
=============================

The engine is handed over as one hard block, ``mme``, which holds eight placements of the hardened partition
``mme_bank``. The chip carries 16 of these blocks beside its processor array. These notes give what the chip
needs to place, power, clock, time, reset and test the block. Ports, bit layouts and cycle timing are in the
Enfield-MME interface document.

Figures of both levels come from the whole sign-off runs of the working build of commit eb942a7 (run record
Release 1.2 base with spare cells), or from that build's final databases and views, and figures marked as own
checks from the own checks on the same databases. The release run of ``make signoff RELEASE=1`` from a clean
checkout of the release commit, tagged v1.2 (run record Release 1.2), builds the same databases again and signs
off both levels under the release bars. Figures given for release 1.1 come from its release run from the tag
v1.1 (run record Release 1.1), and those for release 1.0 from the release run of the tag v1.0 (run record
Release 1.0). Figures of the release 1.3 change come from run record Release 1.3 metal-only ECO.

Changes in release 1.3
----------------------

Release 1.3 removes the power-up order of the two resets (section Resets). The configuration crossing gains a
synchronizer of each reset state into the other clock and a write enable, made as a metal-only ECO on the
routed release 1.2 top with its spare cells (Enfield-MME specification, sections Resets and Spare cells). The
partition is that of release 1.2.

- Pins, their shapes, layers and order, the outline and every target are those of release 1.2. No cell is
  added, removed, resized or moved, and only the masks of M1 to M4 and V1 to V3 change.
- The top's final netlist holds the change, and its synthesized netlist in the hand-off is that of the
  patched RTL. The top's constraints are ``constraints/mme_eco.sdc``, which reads ``constraints/mme.sdc`` and
  bounds the two new crossings, and the constraints written from the final database include them. A chip that
  times the block from its own copy of the constraints must add these bounds, or it times the new crossings as
  synchronous paths.
- Ten spare cells of the top's groups 2, 3 and 5 are used: two ``DFFHQNx1``, three ``SDFHx1``, three ``INVx1``
  and two ``AO22x1``. They are no longer free for a later change. The specification, section Spares used by
  release 1.3, lists them with their roles.
- Five spare flip-flops are new sinks of the clock leaves ``clknet_leaf_90_clk`` and
  ``clknet_leaf_0_cfg_clk``, so the clock arrival at every sink of those two leaves moved by a few ps. The
  arrivals at the registers in section Clocks are those of release 1.2, and the run record Release 1.3
  metal-only ECO gives the arrivals at the two leaves' sinks before and after.

  In the working build of 6bf78f2, on the stage's extraction, the 25 sinks of ``clknet_leaf_90_clk`` arrive
  3.7 to 4.4 ps later at the slow corner (527.0 to 528.9 ps before) and 1.6 to 2.1 ps later at the fast one,
  and the 21 sinks of ``clknet_leaf_0_cfg_clk`` 0.7 to 1.0 ps and 0.3 to 0.5 ps later.

- Chain ``scan_out[0]`` holds one more flip-flop, the write enable, and the four flip-flops of the two new
  synchronizers are in no chain (section Scan).
- The hand-off holds the same files, and the top's source constraints are now two files.

Changes in release 1.2
----------------------

Release 1.2 lays out both levels afresh from the RTL of release 1.1, so the ring node change of release 1.1 is
now part of the base layout, and both levels carry spare cells for metal-only changes (Enfield-MME
specification, section Spare cells). Function, clocks, outlines, pins and every target are those of release 1.1
(run record Release 1.2 base with spare cells).

- Pin shapes, layers and order are unchanged. The top's 818 pins and its die in the routed DEF equal those of
  the release 1.1 run, and the partition's abstract has the same size and the same 762 pins, shapes and
  layers.
- The clock trees are new, so the mean clock arrival at the top's registers and the partition's insertion delay
  moved (section Clocks). The chip must balance its port registers to the new figures. The tables there give
  the arrivals and insertion delays of release 1.1 beside the new ones.
- The partition holds 17 groups of spare cells (306 cells), the top 46 groups (828 cells). A group holds two
  NAND2, two NOR2, two inverters, two buffers, AOI22, OAI22, XOR2, AO22 (a multiplexer with the inverter on its
  select), a flip-flop without scan, a scan flip-flop, a clock gate, a tie-high and two tie-low cells. The
  groups lie on a grid in the partition's core and over the top's head and the middle of its spine, so that
  every standard cell has a group within 30 um. Each spare is FIXED and named ``spare_gNNN_KIND_K``, its inputs
  are tied low by its own group's tie-low cells and its outputs are open. A metal-only change cuts a spare's
  input from its tie net and wires it in with the metal and via layers alone. A spare flip-flop takes its clock
  from the nearest leaf of the clock tree and, to join a chain, ``scan_en`` from the nearest branch and its
  place in the nearest chain of its clock.
- The hand-off holds the same files as before.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - level
     - die (um)
     - core (um)
     - placed as
   * - ``mme``
     - 499.824 x 234.36 (117,139 um2)
     - 498.744 x 233.28
     - one block, pins on the west and south edges
   * - ``mme_bank``
     - 112.32 x 104.76 (11,767 um2)
     - 111.456 x 103.68
     - ``u_bank0`` to ``u_bank3`` in R0 at y = 127.98 um, ``u_bank4`` to ``u_bank7`` mirrored (MX) at y = 1.62 um,
       columns at x = 35.856 um and every 116.64 um

The west head is 35 um wide, the spine between the two rows is 21.6 um high and the channels between the
columns are 4.32 um wide, as the Enfield-MME specification derives in section Floorplan. Both outlines are the
ones frozen with the RTL (Enfield-MME specification, section RTL freeze). The outlines, the places of the
partitions and the pin plan below are those of release 1.1, as the comparison in section Changes in release
1.2 shows.

The block uses every metal layer over its whole outline, signals up to M7 and its own supply mesh on M8 and M9,
so the chip places nothing inside it and routes nothing over it. The block contains only RVT and LVT cells and
needs no SLVT mask. The own checks found no SLVT cell among the 130,100 kit cell instances of the top or the
67,547 of the partition, in netlist and DEF alike.

Pin plan
~~~~~~~~

Pins are placed from the south-west corner of the block. On each edge they alternate between two layers.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 12 22

   * - interface
     - edge
     - span (um)
     - pins
     - layers
   * - cluster 0, ``req0_*`` and ``ret0_*``
     - west
     - 181.07 to 231.70
     - 181
     - M4, M6
   * - cluster 1
     - west
     - 130.14 to 180.78
     - 181
     - M4, M6
   * - ``clk``, ``rst_n``
     - west
     - 120.59, 113.77
     - 2
     - M6, M4
   * - cluster 2
     - west
     - 53.58 to 104.21
     - 181
     - M4, M6
   * - cluster 3
     - west
     - 2.70 to 53.34
     - 181
     - M4, M6
   * - ``ring_in_*``, ``cfg_rst_n``, ``cfg_clk``, ``ring_out_*``
     - south
     - 2.70 to 26.32
     - 70
     - M5, M7
   * - ``cfg_scan_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 26.65 to 33.17
     - 20
     - M5, M7

Within each cluster the request pins lie north of the return pins. The clock and reset enter at the height of
the spine. The west edge should face the processor clusters.

The partition's 760 signal pins all lie on its spine edge (the south edge as drawn) on M3 and M5. From the west
they are grouped by return port and lane (lane, take, offer of port 0, then port 1), then ``credit_queue``,
``rst_n``, ``clk`` and the scan pins at 55.4 to 56.9 um, then ports 2 and 3. Its supply pins are the M5 straps
described below.

Blockages and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - level
     - signal routing, wire per layer
     - blockages
     - seen from the level above
   * - ``mme_bank``
     - M2 to M5 (M2 37.4 mm, M3 66.8, M4 62.1, M5 48.5)
     - SRAM halos of 1.0 um on the pin side and 0.54 um elsewhere, and a soft band of 2 um beside the pins
       that only hold buffers may use
     - its abstract closes M1 to M5 over the whole outline, so the top crosses it on M6 and M7
   * - ``mme``
     - M2 to M7 (M2 173.0 mm, M3 119.1, M4 170.7, M5 73.1, M6 198.7, M7 91.0)
     - a placement halo of 0.54 um round each partition
     - closed on M1 to M9

The wire lengths are sign-off's, and the top's exclude the wires inside the partitions.

Power
-----

The block has one supply, VDD (0.7 V nominal), and VSS. Its supply pins are the M9 straps of the top's mesh.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - level
     - grid
   * - ``mme_bank``
     - M1 and M2 rails, M5 straps of 0.12 um every 5.4 um for each rail, which are also the partition's supply
       pins and cross the SRAMs' M4 supply pins
   * - ``mme``
     - M8 (east and west) and M9 (north and south) straps of 1.6 um every 6.4 um for each rail. M7 straps of
       0.544 um every 10.8 um and M5 and M6 straps every 5.4 um in the head and the spine. Over each partition
       a VSS and VDD pair on M6 across the pins' midline, sparse M6 pairs every 10.8 um and an M7 pair over
       every partition pin pair.

The bumps follow the 40 um array that the Enfield-MME specification derives in section Bump pitch, each moved
onto the nearest M9 strap of its rail. ``make bumps`` writes them from the routed top as sign-off's power sources.
Sign-off of the top took its supplies at these 72 VDD and 60 VSS points. The generator, run again on the routed
top of release 1.2, gives exactly the same positions.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - VDD
     - 72
     - 16.94, 61.74, 100.14, 138.54, 176.94, 221.74, 260.14, 298.54, 336.94, 381.74, 420.14, 458.54
     - 20 to 220, every 40
   * - VSS
     - 60
     - 39.94, 78.34, 123.14, 161.54, 199.94, 238.34, 283.14, 321.54, 359.94, 398.34, 443.14, 481.54
     - 40 to 200, every 40

If the chip's bump array differs, we derive the grid again from the specification, section Power.

The static IR-drop limit of 2% per rail (14 mV) is shared out between the levels, because their drops add. The
drop ahead of the bumps is the chip's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - share
     - static drop
     - power at the workload
   * - ``mme_bank``
     - 0.5%
     - 0.24% (1.71 mV)
     - 25.1 mW
   * - ``mme``
     - 1.5%
     - 1.21% (8.47 mV)
     - 217.0 mW, partitions included

In sign-off's power each SRAM counts with the power that its typical-only timing view gives at the workload,
about 2.3 mW, and the specification's budget of 3 mW on top (about 5.3 mW in all, 21.2 mW for the four SRAMs
of a partition). The power figures are taken from the testbench's sustained workload and are estimates.

Clocks
------

``clk`` runs at 800 MHz and ``cfg_clk`` at 400 MHz. They may be unrelated, since the block crosses between them
itself. The block has no generated clock, and its clock gates pass the clock while ``scan_en`` is 1.

The port budgets count from the mean clock arrival at the block's registers. The table gives that arrival,
measured from the block's clock pins with the functional constraints (the scan shift figures are the same).
Release 1.2 has new clock trees, so the table gives the arrivals of release 1.1 beside the new ones.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - mean arrival at the registers
     - release
     - slow (SS, 0.63 V, 100 C)
     - typical
     - fast
   * - ``mme``, ``clk``
     - 1.2
     - 488.8 ps
     - 356.5 ps
     - 280.0 ps
   * -
     - 1.1
     - 499.8 ps
     - 364.1 ps
     - 285.5 ps
   * - ``mme``, ``cfg_clk``
     - 1.2
     - 110.2 ps
     - 78.5 ps
     - 61.2 ps
   * -
     - 1.1
     - 117.6 ps
     - 84.3 ps
     - 65.9 ps
   * - ``mme_bank`` alone, ``clk``
     - 1.2
     - 223.4 ps
     - 163.0 ps
     - 129.0 ps
   * -
     - 1.1
     - 224.0 ps
     - 163.0 ps
     - 129.0 ps

The chip gets the whole budget of a port when its own registers on that port are clocked at the block's mean
arrival. At the slow corner the mean of ``clk`` is now 11.0 ps earlier and that of ``cfg_clk`` 7.4 ps earlier
than in release 1.1. A chip that balanced its port registers to release 1.1 must balance them again to the
release 1.2 figures above.

Sign-off read 22.5 ps of clock skew over the top's registers, against 25.8 ps in release 1.0 and 53.5 ps in
release 1.1. At the slow corner every port register of ``clk`` is clocked within 10.4 ps of its mean and every
port register of ``cfg_clk`` within 2.7 ps, against limits of 62.5 ps and 125 ps (5% of each period). Release
1.1 read 12.3 ps on ``clk`` and 41.4 ps on ``cfg_clk``, where the flip-flops that its functional ECO added to
the ring node were clocked early, and release 1.0 read 12.3 ps and 2.2 ps.

The partition's timing views give its clock insertion as a table over the slew at its ``clk`` pin. At a slew of
0 ps:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - ``mme_bank`` view, ``clk``
     - release
     - slow
     - typical
     - fast
   * - earliest
     - 1.2
     - 179.9 ps
     - 136.2 ps
     - 110.1 ps
   * -
     - 1.1
     - 133.7 ps
     - 107.8 ps
     - 93.4 ps
   * - latest (a flip-flop)
     - 1.2
     - 239.8 ps
     - 177.9 ps
     - 142.9 ps
   * -
     - 1.1
     - 260.2 ps
     - 198.4 ps
     - 163.9 ps

The earliest pin is an SRAM's clock pin, except at the fast corner of release 1.2, where the latency report
written with the view puts a queue flip-flop first. The new tree reaches the SRAMs later and the latest
flip-flop earlier, so the spread at the slow corner shrank from 126.5 ps to 59.9 ps. A top that holds the
partition balances its own registers to the partition's insertion, as the specification says in section
Clocks, and must balance them again to the release 1.2 figures.

Sign-off's timing reports of ``mme`` show the clock arrival at the partitions' ``clk`` pins on the paths that
start or end in a partition. At the slow corner ``u_bank7/clk`` is clocked at 356.3 ps (late arrival, the
worst setup path out of a partition). At the fast corner ``u_bank3/clk`` and ``u_bank7/clk`` are clocked at
217.5 ps and ``u_bank2/clk`` at 222.0 ps (early arrival, the setup paths from the scan inputs), and
``u_bank4/clk`` at 253.4 ps (late arrival, the worst hold path into a partition). The flow's timer, reading
sign-off's extraction of the same top, clocks all eight ``clk`` pins at 356.3 to 366.8 ps at the slow corner
(late arrival) and at 217.5 to 225.5 ps at the fast corner (early arrival). Release 1.1 read 323.3 to 369.6 ps
and 217.1 to 249.3 ps (``make correlation``).

In scan shift the tester drives both clocks at 100 MHz (10 ns), with ``scan_en`` and ``test_mode`` at 1.

Port budgets
------------

The top's budgets are the specification's. The chip keeps the budget outside the block, and the block keeps the
rest of the cycle less 35 ps of setup uncertainty. Minimum delays are 0 on both sides. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every port loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``mme`` ports in ``func``
     - budget, the chip's
     - the block's
     - clock
   * - ``req<c>_*`` inputs
     - 500 ps
     - 715 ps
     - ``clk``
   * - ``req<c>_ready``, ``ret<c>_*``
     - 560 ps
     - 655 ps
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 1,250 ps
     - 1,215 ps
     - ``cfg_clk``
   * - scan and test inputs
     - 500 ps
     - 715 ps
     - both
   * - scan outputs
     - 560 ps
     - 655 ps
     - own chain's

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so their budgets apply in ``shift``,
where every port has 2 ns of the 10 ns period. ``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the block
their paths to the synchronizers are bounded to 1,250 ps, and in ``shift`` they are timed as tester inputs.

A new top that holds the partition must meet the partition's budgets, which the specification derives in
section Partition port budgets from the spine and the return loop. They count from the mean clock arrival at the
partition's registers, with the same driver and load.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - ``mme_bank`` ports in ``func``
     - budget, the top's
     - the partition's
     - the top must
   * - ``lane<k>_*``, ``rst_n``
     - input 750 ps
     - 465 ps
     - reach the pin from its register
   * - ``take<p>``
     - input 800 ps
     - 415 ps
     - reach the pin from its register
   * - ``offer<p>_*``
     - output 900 ps
     - 315 ps
     - take the offer from the pin to its register
   * - ``credit_queue``
     - output 750 ps
     - 465 ps
     - take the pulse to its register
   * - ``scan_en``, ``scan_in``
     - input 500 ps
     - 715 ps
     -
   * - ``scan_out``
     - output 560 ps
     - 655 ps
     -

In ``shift`` every partition port has 2 ns. Flat timing checks the joined paths across the partition's pins. On
the top with all eight partitions and their parasitics it gave +49.0 ps of setup at the slow corner and +5.8 ps
of hold at the fast corner in ``func`` (own checks on the same databases, ``make flat-timing``). The worst setup
path lies within the top, and the worst hold path runs from the top into a partition. The worst register paths
into a partition have +73.7 ps of setup and +5.8 ps of hold, and those out of a partition have +66.7 ps
and +130.8 ps. Paths from and to the top's ports are reported apart, because in the flat reading their
budgets count from the mean arrival of every register, the partitions' included. They have +20.5 ps of
setup, from ``scan_in[7]`` into ``u_bank7``, and +9.2 ps of hold, at ``req2_ready``.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Release is synchronized inside the block. The
logic behind the synchronizers is reset synchronously, so each reset must be held while its own clock runs.
At power-up:

- Assert both resets from power-on. One power-on reset may drive both pins.
- Hold each reset for at least four cycles of its own clock after that clock starts.
- Release them in any order and at any distance. Either clock may start after the other domain has left
  reset.
- Keep ``cfg_clk`` slower than ``clk``, as the specified 400 and 800 MHz are.

Up to release 1.2, ``rst_n`` had to stay asserted until four ``cfg_clk`` cycles and four ``clk`` cycles after
``cfg_rst_n`` was asserted. Release 1.3 removes that rule, and no descriptor is written that the ring did not
send. With ``clk`` late, the ring runs and the engine forwards the packets for it as missed until its core is
out of reset, so the master retries them. With ``cfg_clk`` late, the core serves requests, and a read of a
memory not yet written returns ERROR. The ring outputs are unknown in a four-state simulation until the third
rising ``cfg_clk`` edge after ``cfg_rst_n`` falls, so they stay unknown while ``cfg_clk`` is stopped.

In operation, either reset may come alone:

- A core reset alone stops requests (``req<c>_ready`` is 0), loses every request and read in flight and
  invalidates every descriptor, so the ring master loads the memories again after it. The ring keeps running,
  and packets for this engine are returned as missed meanwhile. A descriptor write still pending in the
  crossing is lost if the core reset ends while the configuration side is in reset.
- A configuration reset alone stops the node (``ring_out_valid`` is 0) and loses the ring words that arrive
  while it lasts, which the master sends again after its time-out. Requests and descriptors are not touched.

The specification gives the whole behaviour in section Resets, and the interface document gives the cycle
counts at the pins in section Resets at the ports.

The reset check runs the top through power-up sequences in a four-state simulation, and samples each
domain from its own point (the core once it has left reset, the ring from the third ``cfg_clk`` edge after
``cfg_rst_n`` falls). A domain that should be sampled and took no sample fails. Descriptor writes are counted
against the headers returned taken. The sequences release either domain first, with the other clock stopped or
starting 1 to 400 cycles late, release both on one shared edge, and hold both resets long or at their
shortest. A configuration reset alone falls from six ``clk`` edges before to two after a header's load edge.
On the patched RTL white-box assertions also hold each new synchronizer to two edges of its clock and the
acknowledge to a write.
Release 1.2's design is the bad input, and it must fail each sequence that the check marks as breaking it.
The targets are:

- ``make reset-check``, on the patched top RTL, with release 1.2's RTL and a few other faults as bad inputs
- ``make reset-check-netlist``, on the top's final netlist, with release 1.2's as the bad input
- ``make reset-check-two-state``, the power-up sequences from random register values, one run for each seed
- ``make reset-check-mutants``, on each mutant of the patch's new lines, until one sequence fails

The run record Release 1.3 metal-only ECO gives the outcome of each target.

In the working build of 6bf78f2 the patched RTL and the ECO netlist passed all 25 sequences. Release 1.2's RTL
and netlist failed every sequence that releases the core first, and, with the configuration side first, those
with ``clk`` stopped or starting 20 or 200 ``cfg_clk`` cycles late. From random starts (seeds 1 to 6) the
patched RTL passed all 96 runs, and release 1.2 failed 8 of 30 core-first and 9 of 18 configuration-first runs.
All 21 mutants of the patch's lines were killed.

Scan
----

Scan is full except for four flip-flops of release 1.3 (below), with chains cut by clock domain. ``scan_en``
and ``test_mode`` are 1 throughout scan test and 0 in function. ``scan_en`` also opens every clock gate, and
``test_mode`` bypasses both reset synchronizers, so the tester drives the resets directly.

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - chains
     - ports
     - clock
     - flip-flops in each
   * - 8 of ``mme``
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 5,932 or 5,933
   * - 1 of ``mme``
     - ``cfg_scan_in`` to ``cfg_scan_out``
     - ``cfg_clk``
     - 178 (149 in release 1.0)
   * - 4 of ``mme_bank``
     - ``scan_in[j]`` to ``scan_out[j]``
     - ``clk``
     - 1,280 or 1,281

Core chain ``k`` runs through the four chains of ``u_bank<k>`` in series (5,122 flip-flops) and 810 or 811 of
the top's own (811 in chains 3 and 7, and since release 1.3 in chain 0). Release 1.3 stitches one spare scan
flip-flop, the crossing's write enable, into chain 0 ahead of ``u_desc_table.g_entry[3].fields_q[35]``. Its
two new synchronizers are four flip-flops in no chain, which the tester can neither load nor observe. The other
spare flip-flops are in no chain.

In release 1.2 the scan shift simulation (``make scan-check``, own checks on the same databases) shifted a
pattern through every chain of both levels. It also found the polarity of each chain, which changes with every
layout: the top's chains 3 and 7 inverted the data, and the other core chains and the configuration chain
passed it unchanged (in release 1.0 the configuration chain inverted it). In the partition alone, chains 1 and
3 inverted it.

For release 1.3 the same simulation reads the chain list that the ECO stage writes, and placement's list, one
flip-flop short in chain 0, is its bad input. The write enable passes the chain on through its inverted
output, which adds one inversion to chain 0. The run record Release 1.3 metal-only ECO gives the polarity of
each chain of the release 1.3 top.

In the working build of 6bf78f2 the top's chains 0, 3 and 7 inverted the data, and chains 1, 2, 4, 5 and 6 and
the configuration chain passed it unchanged; chain 0 shifted 5,933 flip-flops, the partitions' included.

Configuration ring
------------------

- ``ring_out_*`` of one engine drives ``ring_in_*`` of the next. Each engine adds three ``cfg_clk`` cycles to
  the ring (one in release 1.0).
- A descriptor write is a packet of three words on consecutive cycles, with ``ring_in_first`` on the first
  word only. Framing comes from that signal alone. The bit layout of the header and the two data words is in
  the interface document, section Ring packet.
- The master sets the header's hop count to the number of engines that the packet passes before its target, 0
  for the first engine after the master. Hop counts run from 0 to 62, and 63 marks a missed packet.
- When the header comes round, taken set means that the descriptor is written, and hop count 63 means that the
  engine was busy or that the packet was cut before its word 2, so the master sends the packet again. Words
  that belong to no packet pass every engine unchanged. An engine also reports missed for seven ``cfg_clk`` cycles after its configuration
  reset ends and in the first ``cfg_clk`` cycle after its core reset ends, so retries right after a reset are
  normal. A packet that does not come round within the master's time-out was lost in an engine under
  configuration reset and is sent again too. The time-out must exceed the ring's length in cycles, three for
  each engine.
- The ring ports have 1,250 ps budgets on both sides, which leaves the wire between two engines the ``cfg_clk``
  period less the two engines' own port paths.

What the figures rest on
------------------------

The SRAM ``fakeram_256x64`` comes with an abstract and a timing view at the typical corner only. Sign-off and
the flow time it with that view at every corner, derated by 10% early and late, and count 3 mW for its power.
Every figure that depends on the SRAM is therefore an estimate: the partition's timing, its timing views and so
the top's timing, the power and the static drop. The merged GDS holds each SRAM as an empty cell of that name,
which the chip replaces with the memory's layout.

The top's sign-off reads the partitions through their abstract and timing views. The flat timing above checks
the joined paths with the partitions' netlists and parasitics.

Views handed over
-----------------

``make handoff`` builds both levels and collects their final databases, the ECO stage's, in build/handoff. Its
MANIFEST.txt lists every file with its size and checksum, and the commit with the state of the working tree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - content
   * - ``LEVEL.gds``
     - merged GDS, the top's with the partition's inside
   * - ``LEVEL.v``, ``LEVEL_power.v``, ``LEVEL.synth.v``
     - final netlist, the same with supply pins, synthesized netlist (the top's from the patched RTL)
   * - ``LEVEL.def``
     - final DEF
   * - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, written from the final database
   * - ``source/LEVEL.sdc``, ``source/mme_eco.sdc``
     - the source constraints of both modes. The top's are ``mme_eco.sdc``, which reads ``mme.sdc``.
   * - ``mme_bank.lef``, ``mme_bank_slow.lib``, ``_typical``, ``_fast``
     - the partition's abstract and timing views
   * - ``setup/``
     - the set-up script and its lists, as generated from the installed kit

- The source constraints take the port budgets from a file of the sign-off installation. The written ones
  stand alone, with the budgets as numbers. Each port delay refers to the clock pin of one register near the
  mean arrival (``-reference_pin``), so the block is timed with propagated clocks from its netlist and
  parasitics. Their driving cells name the slow library, which a timing session must load. ``make handoff``
  reads each of them back in a fresh session from the hand-off's own files and fails on any error or warning.
- The kit has one set of extraction rules, so the three parasitic files are equal.
- The top has no abstract or timing view of its own. The chip takes its outline and pins from the DEF and
  times it flat.
- The set-up lists hold the kit's RVT and LVT cells and the cells kept out of each stage. Synthesis uses the
  RVT and LVT cells less the synthesis list, and layout uses them less the layout list and, outside hold
  repair, the hold-delay cells.
- The partition's timing views are written one corner to a session, from the constraints without the driving
  cell, because a driver there would be counted into every arc.
