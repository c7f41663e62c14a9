Enfield-MME integration notes
=============================

The engine is handed over as one hard block, ``mme``, which holds eight placements of the hardened partition
``mme_bank``. The chip carries 16 of these blocks beside its processor array. These notes give what the chip
needs to place, power, clock, time, reset and test the block. Ports, bit layouts and cycle timing are in the
Enfield-MME interface document.

Figures of the partition come from the whole sign-off runs of the databases of commit 8a76033 (run record
Depth-19 sign-off), or from those databases themselves, and figures marked as own checks from the own checks
on the same databases. Release 1.1 left the partition's databases as they were. Figures of the top that the
functional ECO of release 1.1 moved (wire lengths, drop and power, ``cfg_clk`` arrival and skew, the
configuration scan chain) come from sign-off's runs of the release 1.1 top (run record Functional ECO of the
top for the ring node). The other figures of the top did not move.

Both levels are signed off by the release run of ``make signoff RELEASE=1`` from a clean checkout of the
release commit, tagged v1.1 (run record Release 1.1), which gave SIGNOFF PASS at ``mme_bank`` and ``mme``
under the release bars.

Changes in release 1.1
----------------------

Release 1.1 changes only the configuration ring node, as a functional ECO on the routed top of release 1.0
(run record Functional ECO of the top for the ring node).

- Each engine holds every ring word for two more ``cfg_clk`` cycles, so a word leaves three cycles after it
  arrives. A header for this engine leaves taken only when its word 2 follows, and taken now means that the
  descriptor is written. A packet cut before word 2 comes back missed. A word that belongs to no packet is
  forwarded, where release 1.0 dropped it. The packet format is unchanged.
- The ``cfg_clk`` scan chain holds 178 flip-flops instead of 149, and passes the data unchanged. The core chains
  are unchanged.
- Pins, pin order and outline are those of release 1.0, which sign-off's frozen check confirms against the
  release 1.0 layout. The partition is not touched: its netlists, DEF, abstract and timing views equal those of
  release 1.0 byte for byte, and its GDS equals it in content (only the time stamps differ).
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
ones frozen with the RTL (Enfield-MME specification, section RTL freeze).

The block uses every metal layer over its whole outline, signals up to M7 and its own supply mesh on M8 and M9,
so the chip places nothing inside it and routes nothing over it. The block contains only RVT and LVT cells and
needs no SLVT mask. The own checks found no SLVT cell among the 127,452 kit cell instances of the top or the
66,500 of the partition, in netlist and DEF alike.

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
     - M2 to M5 (M2 36.9 mm, M3 67.3, M4 63.4, M5 49.2)
     - SRAM halos of 1.0 um on the pin side and 0.54 um elsewhere, and a soft band of 2 um beside the pins
       that only hold buffers may use
     - its abstract closes M1 to M5 over the whole outline, so the top crosses it on M6 and M7
   * - ``mme``
     - M2 to M7 (M2 175.7 mm, M3 117.4, M4 167.0, M5 78.1, M6 189.3, M7 81.0)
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
Sign-off of the top took its supplies at these 72 VDD and 60 VSS points. The generator, run again on the DEF of
the depth-19 top, gives exactly the same positions.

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
     - 0.21% (1.50 mV)
     - 25.1 mW
   * - ``mme``
     - 1.5%
     - 1.21% (8.45 mV)
     - 216.4 mW, partitions included

In sign-off's power each SRAM counts with the power that its typical-only timing view gives at the workload,
about 2.3 mW, and the specification's budget of 3 mW on top (about 5.3 mW in all, 21.2 mW for the four SRAMs
of a partition). The power figures are taken from the testbench's sustained workload and are estimates.

Clocks
------

``clk`` runs at 800 MHz and ``cfg_clk`` at 400 MHz. They may be unrelated, since the block crosses between them
itself. The block has no generated clock, and its clock gates pass the clock while ``scan_en`` is 1.

The port budgets count from the mean clock arrival at the block's registers. The table gives that arrival,
measured from the block's clock pins with the functional constraints (the scan shift figures are the same).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - mean arrival at the registers
     - slow (SS, 0.63 V, 100 C)
     - typical
     - fast
   * - ``mme``, ``clk``
     - 499.8 ps
     - 364.1 ps
     - 285.5 ps
   * - ``mme``, ``cfg_clk``
     - 117.6 ps
     - 84.3 ps
     - 65.9 ps
   * - ``mme_bank`` alone, ``clk``
     - 224.0 ps
     - 163.0 ps
     - 129.0 ps

The chip gets the whole budget of a port when its own registers on that port are clocked at the block's mean
arrival, so it balances them to the figures above. Sign-off read 53.5 ps of clock skew over the top's registers
(25.8 ps in release 1.0). The ring node's new flip-flops, on ``cfg_clk`` leaves that fed clock gates before,
are clocked up to 41.4 ps before the ``cfg_clk`` mean at the slow corner, against a limit of 125 ps (5% of the
period) for a port register.

The partition's timing views give its clock insertion as a table over the slew at its ``clk`` pin. At a slew of
0 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``mme_bank`` view, ``clk``
     - slow
     - typical
     - fast
   * - earliest (the SRAMs' clock pins)
     - 133.7 ps
     - 107.8 ps
     - 93.4 ps
   * - latest (a flip-flop)
     - 260.2 ps
     - 198.4 ps
     - 163.9 ps

A top that holds the partition balances its own registers to the partition's insertion, as the specification
says in section Clocks. In ``mme`` the clock reaches the eight partitions' ``clk`` pins at 323.3 to 369.6 ps at
the slow corner and 217.1 to 249.3 ps at the fast corner, in the flow's own timing reading of the same top
(``make correlation``). Sign-off's reports clock ``u_bank3`` 6.4 ps later at both corners (329.7 and 223.5 ps,
early arrival).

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
the top with all eight partitions and their parasitics it gave +30.3 ps of setup at the slow corner and +2.7 ps
of hold at the fast corner in ``func`` (own checks on the same databases, ``make flat-timing``). Both worst paths
run from or to a top port. The worst register paths into a partition have +93.4 ps of setup and +18.3 ps of
hold, and those out of a partition have +82.9 ps and +106.6 ps.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Release is synchronized inside the block, and both
clocks must run while their resets are held, because the logic behind the synchronizers is reset synchronously.
Hold each reset for at least four cycles of its own clock.

- A core reset alone stops requests (``req<c>_ready`` is 0), loses every request and read in flight and
  invalidates every descriptor, so the ring master loads the memories again after it. The ring keeps running,
  and packets for this engine are returned as missed meanwhile.
- A configuration reset alone stops the node (``ring_out_valid`` is 0) and loses the ring words that arrive
  while it lasts, which the master sends again after its time-out. Requests and descriptors are not touched.

The specification gives the whole behaviour in section Resets, and the interface document gives the cycle
counts at the pins in section Resets at the ports.

At power-up, hold ``rst_n`` until four ``cfg_clk`` cycles and four ``clk`` cycles after ``cfg_rst_n`` was
asserted. Until the configuration reset reaches it, the crossing's request flop holds an unknown value, and a
core already out of reset can write a random descriptor. The rule does not apply to a reset of either domain
alone in operation.

``make reset-check`` shows this in a four-state simulation of the top RTL. Five power-up sequences within the
rule (both resets long, both at four cycles, a one-cycle configuration reset, a configuration reset that starts
two cycles after the core reset, and a core reset of 12 cycles) left no control output unknown after reset
(``req<c>_ready``, ``ret<c>_valid``, ``ring_out_valid``, the descriptor valid bits and the table's write strobe),
and descriptor writes, requests and reads then ran as usual. The sequence that releases the core first failed
as it must, with the write strobe unknown and 368 unknown samples of the descriptor valid bits. This was the RTL
run of the own checks on the same databases, on the RTL of commit 8a76033. The same check on the synthesized
netlist (``make reset-check-netlist``) was not part of it.

Scan
----

Scan is full, with chains cut by clock domain. ``scan_en`` and ``test_mode`` are 1 throughout scan test and 0 in
function. ``scan_en`` also opens every clock gate, and ``test_mode`` bypasses both reset synchronizers, so the
tester drives the resets directly.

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

Core chain ``k`` runs through the four chains of ``u_bank<k>`` in series (5,122 flip-flops) and 810 or 811 of the
top's own (811 in chains 3 and 7). The scan shift simulation (``make scan-check``, own checks on the same
databases) shifted a pattern through every chain of both levels. It also found the polarity of each chain, which
changes with every layout: the top's chains 3 and 7 inverted the data, and the other core chains and the
configuration chain passed it unchanged (in release 1.0 the configuration chain inverted it). In the partition
alone, chains 1 and 3 inverted it.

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
     - final netlist, the same with supply pins, synthesized netlist
   * - ``LEVEL.def``
     - final DEF
   * - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, written from the final database
   * - ``source/LEVEL.sdc``
     - the source constraints of both modes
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
