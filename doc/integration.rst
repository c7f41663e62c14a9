Enfield-MME integration notes
=============================

The engine is handed over as one hard block, ``mme``, which holds eight placements of the hardened partition
``mme_bank``. The chip carries 16 of these blocks beside its processor array. These notes give what the chip
needs to place, power, clock, time, reset and test the block. Ports, bit layouts and cycle timing are in the
Enfield-MME interface document.

Figures of release 2.3 come from the whole sign-off of its working build of commit 0e1e04d, which its release
run rebuilt (run record Release 2.3), from that build's final databases and views, and, where marked as own
checks, from the own checks on the same databases. Release 2.3 keeps release 2.2's partition byte for byte,
so the partition's figures are release 2.2's as well. Figures of release 2.2 come from the whole sign-off of
its working build of commit a2789e1 (run record Release 2.2). Figures of release 2.1 come from its working build of
commit 5cbd90a (run record Release 2.1). Sections below that give only an earlier release's figures say so.
Figures of release 2.0 come from the whole sign-off runs of its release build (run record Release 2.0).
Figures of earlier releases name their run records. Release 1.3's come
from run record Release 1.3 metal-only ECO, release 1.2's from the working build of commit eb942a7 (run record
Release 1.2 base with spare cells), release 1.1's from its release run (run record Release 1.1) and release
1.0's from run record Release 1.0.

Release 2.3 against release 2.2
-------------------------------

Release 2.3 mends the return pins at a core reset and lays out the top again; the partition is release 2.2's,
byte for byte. It is a drop-in for release 2.2: ports, the period, the port budgets, the outlines and the
spare plan are unchanged, and so is the cycle behaviour at every pin but one.

- At the edge at which a core reset acts, ``ret<c>_data``, ``ret<c>_mem``, ``ret<c>_port`` and ``ret<c>_status``
  now go to 0 with ``ret<c>_valid``. Release 2.2 and earlier held the fields of the read that the port took
  in the cycle before that edge for one cycle with valid at 0, against the interface's rule that the return
  pins drive 0 while their valid is low. A chip that reads the fields only with valid sees no change.
- The parasitics of the hand-off are now sign-off's extraction, the one the release was signed off on
  (section Views handed over). Release 2.2's hand-off held the stages' own extraction, which read the offers
  into the return registers 10.9 ps faster and the lanes into the partitions 28.5 ps slower at SS than
  sign-off's (run record Release 2.2: flow and sign-off correlation by path class).
- The top has a new layout and tree: setup +10.0 ps and hold +10.0 ps at sign-off (release 2.2: +8.3 and
  +10.3 ps), power at the workload 159.1 mW, standard-cell leakage at SS 152.5 uW, static drop 0.96%. The
  mean clock arrivals are new (section Clocks): a chip that balanced its port registers to release 2.2 must
  balance them again.
- Pins, their shapes, layers and order, and the die area are release 1.3's (``make check-pins``, 818 pins).
- Spares as before, none in use: 21 groups (1.27%) in the partition and 44 groups (1.79%) at the top.

Release 2.2 against release 2.1
-------------------------------

Release 2.2 is a new base of both levels of the 900 MHz grade from release 2.1's RTL. It is a drop-in for
release 2.1: function, ports, the cycle behaviour at every pin, the period, the port budgets, the outlines and
the spare plan are unchanged.

- ``scan_en`` is timed in ``shift`` (section Test-mode timing). The chip's test logic must meet its budget,
  2,000 ps after each domain's mean arrival at the latest and the arrival itself at the earliest.
- The partition's views carry ``scan_en``'s setup and hold arcs. A chip that uses the views must remove the
  ``scan_in`` arcs in function, as the block's own constraints do.
- Both levels have new layouts, trees and views. Setup is +32.4 and +8.3 ps at the partition and the top,
  hold +6.7 and +10.3 ps; power at the workload 17.7 and 159.2 mW, leakage at SS 58.1 and 160.1 uW.
- Pins, their shapes, layers and order, and the die area are release 1.3's (``make check-pins``, 818 pins).
- Spares as before, none in use: 21 groups (1.27%) in the partition and 46 groups (1.84%) at the top.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 is a new base of both levels of the 900 MHz grade with a clock gate in front of each SRAM, which
takes power at the workload down by 31% at the top (230.6 to 159.2 mW) and 33% at the partition (26.6 to 17.7 mW) (Enfield-MME specification, section Power at 900 MHz). It
is a drop-in for release 2.0: function, ports and the cycle behaviour at every pin are unchanged, and so are
the period, the port budgets and the spare plan. Release 2.0 stays buildable from its tag v2.0.

- Pins, their shapes, layers and order along each edge, and the die area are those of release 1.3 and 2.0.
  ``make check-pins`` found all 818 pins of the release build equal to the table written from release 1.3's
  final top DEF, and the die area equal. The outlines are unchanged, 112.32 x 104.76 um for the partition and
  499.824 x 234.36 um for the top.
- Each SRAM of the partition is clocked through its own gate and a clock buffer beside its clock pin, only in
  the cycles in which it is enabled. ``offer<p>_data`` of the partition holds the last word read while
  ``offer<p>_valid`` is low, where release 2.0 drove an unknown word. It is undefined then, and the top's
  return pins drive 0 while no data is valid, as before.
- The partition's views are new. Their earliest and latest clock paths now end at registers, and the chip
  balances to the registers' mean arrival that the partition's flow writes beside the views (section Clocks).
- The partition's offers leave earlier: at SS their clock-to-output arcs are at most 351 ps, against
  403 ps in the first 2.1 layout and 382 ps in release 2.0, because its stages time them against 840 ps where
  the budget is 800 ps.
- Both levels have new clock trees and a new trunk balance. The top's ECO stage repairs setup on the
  extraction, and its leakage recovery keeps 4 ps of setup where it kept 15 ps.
- Spares as in release 2.0, none in use: 21 groups (378 cells, 1.28% of the standard-cell area) in the partition and 46 groups (828 cells, 1.84%)
  at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack at SS, ``mme_bank`` and ``mme``
     - +26.2 ps and +4.4 ps
     - +30.8 ps and +2.2 ps
   * - hold slack, ``mme_bank`` and ``mme``
     - +7.0 ps and +10.9 ps
     - +7.4 ps and +10.7 ps
   * - power at the workload, ``mme_bank`` and ``mme``
     - 26.6 mW and 230.6 mW
     - 17.7 mW and 159.2 mW
   * - the partition's four SRAMs from their own view
     - 10.21 mW
     - 1.52 mW
   * - standard cells' own power, ``mme_bank`` and ``mme``
     - 4.41 mW and 17.62 mW
     - 4.20 mW and 17.43 mW
   * - clock network (sign-off's clock power), ``mme_bank`` and ``mme``'s own cells
     - 0.91 mW and 2.44 mW
     - 0.91 mW and 2.44 mW
   * - idle power without and with 3 mW per SRAM, ``mme_bank``
     - 11.98 mW and 23.98 mW
     - 2.29 mW and 14.29 mW
   * - idle power without and with 3 mW per SRAM, ``mme`` with its partitions
     - 100.14 mW and 196.14 mW
     - 22.58 mW and 118.58 mW
   * - standard-cell leakage at SS, ``mme_bank`` and ``mme``
     - 59.6 uW and 165.5 uW
     - 57.7 uW and 158.7 uW
   * - static drop, ``mme_bank`` and ``mme``
     - 0.18% (1.28 mV) and 1.28% (8.98 mV)
     - 0.18% (1.24 mV) and 0.92% (6.47 mV)
   * - drop with the SRAMs at 3.375 mW (estimate), ``mme_bank`` and ``mme``
     - 0.20% and 1.41%
     - 0.19% (1.36 mV) and 1.00% (7.02 mV)
   * - registers' mean clock arrival at SS: ``mme`` (``clk``), ``mme_bank`` alone
     - 505.6 ps and 221.9 ps
     - 498.6 ps and 216.6 ps

Power figures rest on the SRAM's typical-only view and are estimates. Idle power is our own figure (make
idle-power-mme), its window 2,000 core cycles after configuration with both clocks running and no request.
The release 2.0 figures are those of its working build, which its release run rebuilt byte for byte (run
record Release 2.0).

Release 2.0 against release 1.3
-------------------------------

Release 2.0 is a 900 MHz speed grade of the engine and a drop-in for the 800 MHz engine of release 1.3. Both
levels are laid out afresh from the RTL of release 1.3, which the repository's RTL now holds, so function,
ports and the cycle behaviour at every pin are unchanged (Enfield-MME specification, section Speed grade
900 MHz). Release 1.3 stays buildable from its tag v1.3.

- ``clk`` runs at 900 MHz (1.111 ns) and ``cfg_clk`` at 400 MHz as before. The port budgets are the same
  absolute times, so the block keeps 139 ps less of each ``clk`` path that crosses its edge (section Port
  budgets).
- Pins, their shapes, layers and order along each edge, and the die area are those of release 1.3.
  ``make check-pins`` holds the final top DEF to a table written from the final top DEF of release 1.3 (tag
  v1.3, 818 pins in 1,422 shapes), and fails on any difference. On the release build it found all 818 pins
  equal to the table in set, direction, use, layer, position, orientation and shape, the 726 signal pins of
  the west edge and the 90 of the south edge in the table's order, and the die area equal. The outlines are
  unchanged, 112.32 x 104.76 um for the partition and 499.824 x 234.36 um for the top.
- The partition's abstract and timing views are written at 1.111 ns from its constraints, and its port
  budgets are derived again for that period (section Port budgets). A top that holds the partition must meet
  the new budgets.
- Both levels have new clock trees. The top's trunk now has repeaters at most 80 um apart. The mean clock
  arrival at the top's registers and the partition's insertion delay moved, and the chip must balance its port
  registers to the new figures (section Clocks).
- Power and static drop are those of 900 MHz (section Power). Sign-off counts each SRAM at the specification's
  3 mW, its figure for 800 MHz, and we give the drop with the SRAMs scaled to 900 MHz beside it.
- Each core scan chain starts at a flip-flop in the head, near its ``scan_in`` pin, which then feeds the
  partition's chain (section Scan).
- No spare cell is in use. The partition's groups lie on a finer grid than in release 1.3, and the partition
  holds 21 groups and the top 44 (section Changes in release 1.2 gives
  their content).
- A leakage recovery stage swaps LVT logic with slack to its RVT twin, so the block carries fewer LVT cells
  than its timing alone would leave.
- The hand-off holds the same files as in release 1.2. The top's source constraints are ``mme.sdc`` alone
  again, and the top's synthesized netlist is that of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.3
     - release 2.0
   * - setup slack at SS, ``mme_bank`` and ``mme``
     - +43.3 ps and +49.0 ps
     - +26.2 ps and +4.4 ps
   * - hold slack, ``mme_bank`` and ``mme``
     - +7.5 ps and +6.2 ps
     - +7.0 ps and +10.9 ps
   * - power at the workload, ``mme_bank`` and ``mme``
     - 25.1 mW and 217.0 mW
     - 26.6 mW and 230.6 mW
   * - static drop, ``mme_bank`` and ``mme``
     - 0.24% and 1.21%
     - 0.18% and 1.28%

The release 1.3 figures are those of the sign-off of its working build of commit 6bf78f2, which its release
run rebuilt byte for byte (run record Release 1.3).

Release 1.3 removed the power-up order of the two resets. It made the change as a metal-only ECO on the routed
release 1.2 top with ten of its spare cells, and its top took its constraints from two files. The run record
Release 1.3 metal-only ECO gives its spares, layers, timing and clock arrivals.

Changes in release 1.2
----------------------

Release 1.2 laid out both levels afresh from the RTL of release 1.1, so the ring node change of release 1.1
became part of the base layout, and both levels gained spare cells for metal-only changes (Enfield-MME
specification, section Spare cells). Function, clocks, outlines, pins and every target were those of release
1.1 (run record Release 1.2 base with spare cells). The top's 818 pins and its die equalled those of release
1.1, and the partition's abstract kept its size and its 762 pins, shapes and layers.

Every release since carries the same spare groups. A group holds two NAND2, two NOR2, two inverters, two
buffers, AOI22, OAI22, XOR2, AO22 (a multiplexer with the inverter on its select), a flip-flop without scan, a
scan flip-flop, a clock gate, a tie-high and two tie-low cells. The groups lie on a grid in the partition's
core and over the top's head and the middle of its spine, so that every standard cell has a group within
30 um. Each spare is FIXED and named ``spare_gNNN_KIND_K``, its inputs are tied low by its own group's tie-low
cells and its outputs are open. A metal-only change cuts a spare's input from its tie net and wires it in with
the metal and via layers alone. A spare flip-flop takes its clock from the nearest leaf of the clock tree and,
to join a chain, ``scan_en`` from the nearest branch and its place in the nearest chain of its clock. Release
1.2 had 17 groups in the partition and 46 at the top.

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
partitions and the pin plan below are those of release 1.1, which every later release keeps (sections Release
2.0 against release 1.3 and Changes in release 1.2).

The block uses every metal layer over its whole outline, signals up to M7 and its own supply mesh on M8 and M9,
so the chip places nothing inside it and routes nothing over it. The block contains only RVT and LVT cells and
needs no SLVT mask. The own checks found no SLVT cell among the 127,087 kit cell instances of the top
or the 67,451 of the partition, in netlist and DEF alike.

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
     - M2 to M5 (M2 36.5 mm, M3 67.0, M4 64.7, M5 51.5)
     - SRAM halos of 1.0 um on the pin side and 0.54 um elsewhere, and a soft band of 2 um beside the pins
       that only hold buffers may use
     - its abstract closes M1 to M5 over the whole outline, so the top crosses it on M6 and M7
   * - ``mme``
     - M2 to M7 (M2 155.9 mm, M3 113.1, M4 175.5, M5 77.7, M6 207.2, M7 98.5)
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
drop ahead of the bumps is the chip's. Sign-off counts each SRAM at the specification's 3 mW, its figure for
800 MHz. At 900 MHz we take 3.375 mW. Static drop is linear in the currents, so the drop with the SRAMs scaled
is the sign-off drop times (1 + 0.125 s), where s is the SRAMs' share of the level's power in sign-off's
power report. That is our own estimate, which assumes that the drop at the worst node splits as the power
does. The sign-off drop times 1.125 scales every current and bounds it.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 14 18 14 14

   * - level
     - share
     - static drop, sign-off
     - power at the workload
     - SRAMs' share of the power
     - drop, SRAMs at 3.375 mW (estimate)
     - bound, drop x 1.125
   * - ``mme_bank``
     - 0.5%
     - 0.18% (1.24 mV)
     - 17.7 mW
     - 76.2%
     - 0.19% (1.36 mV)
     - 0.20% (1.40 mV)
   * - ``mme``
     - 1.5%
     - 0.96% (6.74 mV)
     - 159.1 mW, partitions included
     - 68.0%
     - 1.04% (7.31 mV)
     - 1.08% (7.58 mV)

These are release 2.3's figures; the partition's are release 2.2's. Release 2.1 read 0.18% (1.24 mV) and
0.92% (6.47 mV) at 17.7 and 159.2 mW. In sign-off's power each SRAM counts with the power that its typical-only
view gives at the workload, 1.13 mW for SRAM 0 and 0.13 mW for each idle SRAM, and the specification's budget
of 3 mW on top. The power figures are taken from the testbench's sustained workload at 1.111 ns and are
estimates. Release 2.0 read 0.18% (1.28 mV) and 1.28% (8.98 mV) of drop at 26.6 mW and 230.6 mW, with
0.20% and 1.41% with the SRAMs scaled, and release 1.3 read 0.24% (1.71 mV) and 1.21% (8.47 mV) at 25.1 mW
and 217.0 mW at 800 MHz.

Clocks
------

``clk`` runs at 900 MHz (1.111 ns) and ``cfg_clk`` at 400 MHz. They may be unrelated, since the block crosses
between them itself. The block has no generated clock, and its clock gates pass the clock while ``scan_en``
is 1.

The port budgets count from the mean clock arrival at the block's registers. The table gives that arrival,
measured by sign-off from the block's clock pins with the functional constraints (the scan shift figures are
the same); at the top it is the mean over the top's own registers, since the partitions are blocks there. The
release handed over is 2.3, whose partition is release 2.2's. Releases 2.0, 2.1 and 2.3 have new trees at the
top, so the table keeps the earlier arrivals beside the new ones. Release 1.3 kept the trees of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - mean arrival at the registers
     - release
     - slow (SS, 0.63 V, 100 C)
     - typical
     - fast
   * - ``mme``, ``clk``
     - 2.3
     - 500.1 ps
     - 365.1 ps
     - 286.8 ps
   * -
     - 2.2
     - 506.5 ps
     - 369.5 ps
     - 290.1 ps
   * -
     - 2.1
     - 498.6 ps
     - 363.2 ps
     - 285.3 ps
   * -
     - 2.0
     - 505.6 ps
     - 368.5 ps
     - 289.5 ps
   * -
     - 1.3
     - 488.8 ps
     - 356.5 ps
     - 280.0 ps
   * - ``mme``, ``cfg_clk``
     - 2.3
     - 107.6 ps
     - 76.8 ps
     - 60.0 ps
   * -
     - 2.2
     - 114.0 ps
     - 81.2 ps
     - 63.1 ps
   * -
     - 2.1
     - 88.8 ps
     - 63.0 ps
     - 49.0 ps
   * -
     - 2.0
     - 93.1 ps
     - 66.1 ps
     - 51.3 ps
   * -
     - 1.3
     - 110.2 ps
     - 78.5 ps
     - 61.2 ps
   * - ``mme_bank`` alone, ``clk``
     - 2.2 and 2.3
     - 216.7 ps
     - 157.8 ps
     - 124.9 ps
   * -
     - 2.1
     - 216.6 ps
     - 157.7 ps
     - 124.8 ps
   * -
     - 2.0
     - 221.9 ps
     - 161.9 ps
     - 128.2 ps
   * -
     - 1.3
     - 223.4 ps
     - 163.0 ps
     - 129.0 ps

The chip gets the whole budget of a port when its own registers on that port are clocked at the block's mean
arrival. A chip that balanced its port registers to an earlier release must balance them again to the release
2.3 figures above. Release 2.2's top arrivals were read by sign-off's clocks check on its databases rebuilt
from a clean clone of its commit (run record Release 2.3); at SS and FF they equal its flat timing's.

Sign-off read 31.0 ps of clock skew over the top's registers in release 2.3, against 29.1 ps in release 2.2,
34.1 ps in release 2.1, 26.8 ps in release 2.0 and 23.6 ps in release 1.3. In release 2.3 every port register
is clocked within 13.6 ps of its clock's mean in ``func``, the worst over both clocks and all corners (17.6 ps
in release 2.2, 14.5 ps in release 2.1), against limits of 55.6 ps for ``clk`` and 125 ps for ``cfg_clk`` (5%
of each period). Release 2.0 read 13.9 ps on ``clk`` and 5.9 ps on ``cfg_clk``, release 1.3 10.7 ps on ``clk``
against a limit of 62.5 ps.

The partition's timing views give its clock insertion as a table over the slew at its ``clk`` pin. Since release
2.1 both paths end at registers, and a top that holds the partition balances to the registers' mean arrival
that the partition's flow writes beside the views (``register_arrival_CORNER.txt``, in the hand-off):
195.2 ps at slow, 144.5 ps at typical and 115.7 ps at fast in releases 2.2 and 2.3, as the flow's extraction
reads it. The SRAM clocks
lie within 8.5 ps of that mean at every corner (Enfield-MME specification, section Power at 900 MHz). At a
slew of 0 ps the views give:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - ``mme_bank`` view, ``clk``
     - release
     - slow
     - typical
     - fast
   * - earliest (a flip-flop)
     - 2.2 and 2.3
     - 172.7 ps
     - 129.2 ps
     - 104.4 ps
   * -
     - 2.1
     - 173.3 ps
     - 129.6 ps
     - 104.7 ps
   * -
     - 2.0
     - 179.1 ps
     - 135.0 ps
     - 109.9 ps
   * -
     - 1.3
     - 179.9 ps
     - 136.2 ps
     - 110.1 ps
   * - latest (a flip-flop)
     - 2.2 and 2.3
     - 215.2 ps
     - 160.4 ps
     - 129.6 ps
   * -
     - 2.1
     - 215.4 ps
     - 160.6 ps
     - 129.8 ps
   * -
     - 2.0
     - 241.2 ps
     - 177.1 ps
     - 141.2 ps
   * -
     - 1.3
     - 239.8 ps
     - 177.9 ps
     - 142.9 ps

In release 2.0 an SRAM clock pin (``g_sram[3]``) set the earliest path. A top that holds the partition
balances its own registers to the partition's registers' mean, and must balance them again to the release 2.3
figures, which are release 2.2's.

Sign-off's timing reports of ``mme`` show the clock arrival at the partitions' ``clk`` pins on the paths that
start or end in a partition. In release 2.0 the eight pins are clocked at 307.2 ps (``u_bank7``) to 356.9 ps
(``u_bank5``) at the slow corner and at 193.2 to 224.9 ps at the fast corner, read by the flow's timer on
sign-off's parasitics (``make correlation``, which reproduces sign-off's slack), against a mean arrival at the
top's own registers of 505.6 and 289.5 ps; the partitions' own insertion (below) brings their registers to
that mean. The trunk has repeaters every
80 um or less, because sign-off's extraction puts a long wire's load further out than the flow's and, without
them, clocked ``u_bank0`` 22 ps later at FF than the flow in the trial layout (Enfield-MME specification,
section Speed grade 900 MHz). In release 1.3 sign-off clocked ``u_bank7/clk`` at 356.3 ps at the slow corner
and ``u_bank4/clk`` at 253.4 ps at the fast one on the worst hold path into a partition.

In scan shift the tester drives both clocks at 100 MHz (10 ns) with ``test_mode`` at 1. ``scan_en`` is 1 while
the chains shift and 0 for each capture, which is at the shift clock (section Test-mode timing).

Port budgets
------------

The top's budgets are the specification's, the same absolute times at 900 MHz as at 800 MHz. The chip keeps the
budget outside the block, and the block keeps the rest of the cycle less 35 ps of setup uncertainty, which at
1.111 ns is 139 ps less than in release 1.3 on every ``clk`` port. Minimum delays are 0 on both sides. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every port loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``mme`` ports in ``func``
     - budget, the chip's
     - the block's
     - clock
   * - ``req<c>_*`` inputs
     - 500 ps
     - 576 ps
     - ``clk``
   * - ``req<c>_ready``, ``ret<c>_*``
     - 560 ps
     - 516 ps
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 1,250 ps
     - 1,215 ps
     - ``cfg_clk``
   * - ``scan_in[k]``
     - 500 ps
     - 576 ps
     - ``clk``
   * - ``scan_out[k]``
     - 560 ps
     - 516 ps
     - ``clk``
   * - ``cfg_scan_in``
     - 500 ps
     - 1,965 ps
     - ``cfg_clk``
   * - ``cfg_scan_out``
     - 560 ps
     - 1,905 ps
     - ``cfg_clk``

``scan_en`` and ``test_mode`` are held at 0 by case analysis in ``func``, so their budgets there time no path.
In ``shift`` every port has 2 ns of the 10 ns period, ``scan_en`` included, and ``test_mode`` is held at 1
(section Test-mode timing). ``scan_in[k]`` enters a flip-flop
in the head next to its pin, and that flip-flop feeds the partition's chain through a register path of a whole
period. ``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the block their paths to the synchronizers are
bounded to one core period, 1,111 ps, and in ``shift`` they are timed as tester inputs.

A new top that holds the partition must meet the partition's budgets, which the specification derives at
1.111 ns in section Speed grade 900 MHz from the spine and the return loop. They count from the mean clock
arrival at the partition's registers, with the same driver and load.

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 14 30

   * - ``mme_bank`` ports in ``func``
     - budget, the top's
     - the partition's
     - release 1.3
     - the top must
   * - ``lane<k>_*``
     - input 667 ps
     - 409 ps
     - input 750 ps
     - reach the pin from its register
   * - ``rst_n``
     - input 600 ps
     - 476 ps
     - input 750 ps
     - reach the pin from its register
   * - ``take<p>``
     - input 711 ps
     - 365 ps
     - input 800 ps
     - reach the pin from its register
   * - ``offer<p>_*``
     - output 800 ps
     - 276 ps
     - output 900 ps
     - take the offer from the pin to its register
   * - ``credit_queue``
     - output 667 ps
     - 409 ps
     - output 750 ps
     - take the pulse to its register
   * - ``scan_en``, ``scan_in``
     - input 500 ps
     - 576 ps
     - input 500 ps
     -
   * - ``scan_out``
     - output 560 ps
     - 516 ps
     - output 560 ps
     -

In ``shift`` every partition port has 2 ns. Flat timing checks the joined paths across the partition's pins.
Since release 2.2 it counts every port budget from the register nearest the mean clock arrival of the top's
own registers, as the constraints do at sign-off (section Clocks; the mean over every register, the
partitions' included, is 526.9 ps for ``clk`` at SS and 325.3 ps at FF on the 2.3 databases), and port paths
decide with register paths in both modes. On the top with all eight partitions and sign-off's parasitics of
release 2.3 it gave, in ``func``, +11.9 ps of setup at SS and +6.7 ps of hold at FF on register paths and
+15.4 ps (``req1_valid`` into its port's ready register) and +11.9 ps on port paths, and in ``shift`` +215.2 ps
and +6.7 ps on register paths and +4,716.8 ps and +11.9 ps on port paths (own checks on the same databases,
``make flat-timing``). Release 2.2 read +10.4 and +6.7 ps on register paths and +75.4 and +11.0 ps on port
paths in ``func``. Release 2.1
read +6.8 ps and +7.4 ps on register paths, and -5.0 ps of setup on ``req3_valid`` with the old reference,
which is +41.4 ps on the top's own (run record Flat timing: port budgets against the top's own registers).

Test-mode timing
----------------

Since release 2.2 each mode times the following, at SS for setup and at FF, SS and TT for hold. The capture
is at the shift clock: the engine has no at-speed capture mode, so a chip that wants transition-fault test
needs one of its own, with its own constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - timed
   * - ``func``
     - ``clk`` 1.111 ns, ``cfg_clk`` 2.5 ns
     - held at 0
     - held at 0
     - every functional path and port budget; not the scan enables and not the partitions' scan inputs
   * - ``shift``
     - both 10 ns
     - 2 ns, 0 min
     - held at 1
     - every functional path at 10 ns, both states of every clock gate, ``scan_en`` to every scan select,
       clock gate test enable and partition ``scan_en`` pin, the chains, the crossings as in ``func``, the
       reset pins as tester inputs

The chip's test logic must change ``scan_en`` no earlier than each domain's mean clock arrival at the block's
registers and no later than 2,000 ps after it, in each domain where it matters (section Clocks gives both
arrivals at every corner). Inside the block each domain's scan enables are hold-checked against their own
domain's reference only, and the setup of both launches is timed.
``test_mode`` is set for a whole test with the clocks stopped and is not timed.

``scan_en`` in ``shift``, by capture clock, on sign-off's parasitics of the working build of the release
(``make scan-enable-LEVEL``):

.. list-table::
   :header-rows: 1

   * - level, clock
     - setup at SS
     - hold at SS, TT, FF
     - hold cells in its tree
   * - ``mme_bank``, ``clk``
     - +6,858.2 ps
     - +52.0, +29.1, +12.5 ps
     - 1 of 230 buffers and inverters, 5,187 sinks
   * - ``mme``, ``clk``
     - +4,694.4 ps (at ``u_bank7/scan_en``)
     - +66.9, +35.2, +18.1 ps
     - 5 of 627 buffers and inverters, 6,754 sinks
   * - ``mme``, ``cfg_clk``
     - +6,673.5 ps
     - +158.0, +101.3, +67.2 ps
     - (the same tree)

On release 2.1's layouts the same constraints read -31.3 ps of hold at SS in the partition and -17.6 ps at
FF at the top, because no stage repaired that path.

The partition's views serve both modes, since sign-off takes one view a corner. They are written with
``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
     - used by
   * - ``lane<k>_*``, ``take<p>``, ``rst_n``
     - setup and hold against ``clk``
     - both modes
   * - ``offer<p>_*``, ``credit_queue``
     - clock to output
     - both modes
   * - ``scan_en``
     - setup and hold against ``clk``
     - ``shift``; ``func`` holds the pin at 0
   * - ``scan_in[j]``
     - setup and hold against ``clk``
     - ``shift``; ``func`` removes them by a false path
   * - ``scan_out[j]``
     - clock to output
     - ``shift``; ``func`` reads nothing from them

The arcs on ``scan_in`` carry no condition, so a case analysis on ``u_bank*/scan_en`` does not remove them.
A chip that keeps the partition's views must set the same false path to ``u_bank*/scan_in*`` in function,
whose proof is the partition's equivalence with ``scan_en`` held at 0 and the scan inputs free. Written with
``scan_en`` held at 0, the views have the same functional arcs at every corner (``make view-arcs``) and lack
only those of ``scan_en``.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Release is synchronized inside the block. The
logic behind the synchronizers is reset synchronously, so each reset must be held while its own clock runs.
At power-up:

- Assert both resets from power-on. One power-on reset may drive both pins.
- Hold each reset for at least four cycles of its own clock, in operation as well as at power-up.
- Release them in any order and at any distance. Either clock may start after the other domain has left
  reset.
- Keep ``cfg_clk`` slower than ``clk``, as 400 and 900 MHz are. Its cycle is then 2.25 ``clk``
  cycles, against 2 at 800 MHz.

Up to release 1.2, ``rst_n`` had to stay asserted until four ``cfg_clk`` cycles and four ``clk`` cycles after
``cfg_rst_n`` was asserted. Release 1.3 removed that rule, release 2.0 keeps its behaviour, and no descriptor is
written that the ring did not send. With ``clk`` late, the ring runs and the engine forwards the packets for it
as missed until its core is out of reset, so the master retries them. With ``cfg_clk`` late, the core serves
requests, and a read of a memory not yet written returns ERROR. The ring outputs are unknown in a four-state
simulation until the third rising ``cfg_clk`` edge after ``cfg_rst_n`` falls, so they stay unknown while
``cfg_clk`` is stopped.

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
shortest. A configuration reset alone falls from seven ``clk`` edges before to two after a header's load edge,
with the load edge in each quarter of the ``clk`` period (40 cases). The check runs ``clk`` at 1.111 ns against
``cfg_clk`` at 2.5 ns, whose rising edges line up once every 2,500 ``clk`` cycles. On the RTL white-box
assertions also hold each synchronizer of the reset states to two edges of its clock and the acknowledge to a
write. Release 1.2's crossing, a copy of the RTL with ``tests/cases/cfg_cdc_release_1.2.patch`` applied, is the
bad input, and it must fail each sequence that the check marks as breaking it. The targets are:

- ``make reset-check``, on the top's RTL, with release 1.2's crossing and a few other faults as bad inputs
- ``make reset-check-netlist``, on the top's final netlist, with release 1.2's crossing synthesized as the bad
  input
- ``make reset-check-two-state``, the power-up sequences from random register values, one run for each seed
- ``make reset-check-mutants``, on each mutant of the crossing's reset-order lines, until one sequence fails

In the reset check of commit a347902 the RTL passed all 56 sequences, and release 1.2's crossing failed the 8
that it must fail, in RTL and as a synthesized netlist. Those are every sequence that releases the core first
and, with the configuration side first, those with ``clk`` stopped or starting 20 or 200 ``cfg_clk`` cycles
late. From random starts (seeds 1 to 6) the RTL passed all 96 runs, and release 1.2 failed 8 of 30 core-first
and 9 of 18 configuration-first runs. All 21 mutants were killed. On the release build the final top netlist
passed all 56 sequences, and release 1.2's crossing, synthesized, failed its 8 there too.

Scan
----

Scan is full except for the four flip-flops of the two reset synchronizers, which have an asynchronous reset
and no scan twin. Chains are cut by clock domain. ``test_mode`` is 1 throughout scan test and ``scan_en`` 1 while the
chains shift, and both are 0 in function. ``scan_en`` also opens every clock gate, and ``test_mode`` bypasses both reset synchronizers, so the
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
     - 5,932 or 5,933: 810 or 811 of the top's and the partition's 5,122
   * - 1 of ``mme``
     - ``cfg_scan_in`` to ``cfg_scan_out``
     - ``cfg_clk``
     - 180, the 178 of releases 1.2 and 1.3 and the two stages of ``u_cfg_cdc.u_core_released_sync``
   * - 4 of ``mme_bank``
     - ``scan_in[j]`` to ``scan_out[j]``
     - ``clk``
     - 1,280 or 1,281

Core chain ``k`` starts at the top's flip-flop nearest the ``scan_in[k]`` pin in the head, runs from it through
the four chains of ``u_bank<k>`` in series (5,122 flip-flops) and then through about 810 of the top's own. Up
to release 1.3 the pin fed the partition directly. The crossing's synchronizers of the reset states and its
write enable are scan flip-flops in the chains like the others. In release 1.3 they were spares, and the four
synchronizer flip-flops were in no chain. No spare flip-flop is in a chain.

The scan shift simulation (``make scan-check``, own checks on the same databases) shifts a pattern through
every chain of both levels. It also finds the polarity of each chain, which changes with every layout. In
release 2.0 the top's chains 1, 3, 4, 6 and 7 invert the data, and the configuration chain
passes it unchanged. In the partition alone, chains 1 and 3 invert it. In release 1.3 the
top's chains 0, 3 and 7 inverted the data (run record Release 1.3 metal-only ECO).

Configuration ring
------------------

- ``ring_out_*`` of one engine drives ``ring_in_*`` of the next. Each engine adds three ``cfg_clk`` cycles to the
  ring (one in release 1.0). - A descriptor write is a packet of three words on consecutive cycles, with
  ``ring_in_first`` on the first word only. Framing comes from that signal alone. The bit layout of the header
  and the two data words is in the interface document, section Ring packet. - The master sets the header's hop
  count to the number of engines that the packet passes before its target, 0 for the first engine after the
  master. Hop counts run from 0 to 62, and 63 marks a missed packet. - When the header comes round, taken set
  means that the descriptor is written, and hop count 63 means that the engine was busy or that the packet was
  cut before its word 2, so the master sends the packet again. Words that belong to no packet pass every engine
  unchanged. An engine also reports missed for seven ``cfg_clk`` cycles after its configuration reset ends and in
  the first ``cfg_clk`` cycle after its core reset ends, so retries right after a reset are normal. A packet that
  does not come round within the master's time-out was lost in an engine under configuration reset and is sent
  again too. The time-out must exceed the ring's length in cycles, three for each engine. - The ring ports have
  1,250 ps budgets on both sides, which leaves the wire between two engines the ``cfg_clk`` period less the two
  engines' own port paths.

What the figures rest on
------------------------

The SRAM ``fakeram_256x64`` comes with an abstract and a timing view at the typical corner only. Sign-off and
the flow time it with that view at every corner, derated by 10% early and late, and count 3 mW for its power.
Every figure that depends on the SRAM is therefore an estimate: the partition's timing, its timing views and so
the top's timing, the power and the static drop. The static drop at 900 MHz with the SRAMs scaled (section
Power) is our own estimate on top of that. The merged GDS holds each SRAM as an empty cell of that name,
which the chip replaces with the memory's layout.

The top's sign-off reads the partitions through their abstract and timing views. The flat timing above checks
the joined paths with the partitions' netlists and parasitics.

Views handed over
-----------------

``make handoff`` builds both levels, runs the whole sign-off, and collects the final databases, the ECO stage's,
with sign-off's parasitics in build/handoff. ``make handoff-views`` collects them from a sign-off run that is
already there. Its MANIFEST.txt lists every file with its size and checksum, and the commit with the state of
the working tree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - content
   * - ``LEVEL.gds``
     - merged GDS, the top's with the partition's inside
   * - ``LEVEL.v``, ``LEVEL_power.v``, ``LEVEL.synth.v``
     - final netlist, the same with supply pins, synthesized netlist of the RTL
   * - ``LEVEL.def``
     - final DEF
   * - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - sign-off's parasitics of each corner, the extraction that the level was signed off on
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, written from the final database
   * - ``source/LEVEL.sdc``
     - the source constraints of both modes, one file for each level. Release 1.3's top had two, and release
       2.0's is ``mme.sdc`` alone again, with every crossing bound in it.
   * - ``mme_bank.lef``, ``mme_bank_slow.lib``, ``_typical``, ``_fast``
     - the partition's abstract and timing views
   * - ``mme_bank/register_arrival_slow.txt``, ``_typical``, ``_fast``
     - the partition's registers' mean, earliest and latest clock arrival a corner, the figure to balance to
       (from commit 37cf156 on)
   * - ``setup/``
     - the set-up script and its lists, as generated from the installed kit

- The source constraints take the port budgets from a file of the sign-off installation. The written ones
  stand alone, with the budgets as numbers. Each port delay refers to the clock pin of one register near the
  mean arrival (``-reference_pin``), so the block is timed with propagated clocks from its netlist and
  parasitics. Their driving cells name the slow library, which a timing session must load. ``make handoff``
  reads each of them back in a fresh session from the hand-off's own files and fails on any error or warning.
- The parasitics are sign-off's own extraction of the delivered DEF. The copy stops unless sign-off's report
  of that level gives SIGNOFF PASS and names the delivered DEF by its content hash. Time the top flat from
  them, as the block's own flat timing does. The stages' own extraction, which their guard bands correct
  (Enfield-MME specification, section Speed grade 900 MHz, Margins), is not handed over. The kit has one set of
  extraction rules, so the three files of a level are equal.
- The top has no abstract or timing view of its own. The chip takes its outline and pins from the DEF and
  times it flat.
- The set-up lists hold the kit's RVT and LVT cells and the cells kept out of each stage. Synthesis uses the
  RVT and LVT cells less the synthesis list, and layout uses them less the layout list and, outside hold
  repair, the hold-delay cells.
- The partition's timing views are written one corner to a session, from the constraints without the driving
  cell, because a driver there would be counted into every arc.
