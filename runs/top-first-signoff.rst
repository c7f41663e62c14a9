Top, first sign-off
===================

The first whole sign-off of the top ran on the routed top with the 21.6 um spine and the first ECO, after
the partition's own run had passed. Lock, placement, size, design, structure, grid, equivalence, coverage,
macros, bench, RTL comparison, gate simulation, parasitics, slack (42 items), corners, power, clocks,
constrained, exceptions, sdc, mutants, levels and goals passed. These failed:

.. code-block:: text

    FAIL  crossings    32 crossings with no [[crossing]] entry: u_bank0.offer0_status[1] (asynchronous) to u_return.g_port[0].result_q[1] ...
    FAIL  lvs          u_bank4 (mme_bank) is not at its place in the GDS ... only the GDS has a mme_bank at 149.472 1.620 um
    FAIL  drc          the same eight cells differ between the GDS and the database
    FAIL  electrical   slew/func/SS: 3 pins over; worst rebuffer1240/A 0.3442 ns (at most 0.32)
    FAIL  ir           drop/VDD: 4.5726 % (at most 1.5), 32 mV at u_bank6 (316.212, 52.65)
    FAIL  routing      rules/Lef58EolKeepOut/M2: 3 ... at 11.664 146.178 um

Causes and fixes:

- The partition ties the upper status bit of its offers to 0, so its timing view gives those pins no clock
  and they read as asynchronous inputs of the top. They are listed as static with that reason.
- The GDS merge placed the mirrored south row one partition height too low. The DEF reader took the
  placement of a mirrored macro from its FOREIGN cell, still empty at that point. The merge now moves each
  partition instance to its DEF place and prints each move.
- The ECO's slew repair saw no violator where sign-off's extraction saw three pins 7% over the kit's 320 ps.
  It now repairs at 272 ps.
- The drop was on the partitions' own M5 pins (see the record of the top's IR drop).
- The three router markers were on one pair of nets in the head. The rebuilt top routed with none.

Sign-off took 50 minutes, 3,020 s of it in the DRC deck on 324 of the die's 1,617 windows.

A run after these fixes (all groups but the decks) passed everything but hold at the fast corner:

.. code-block:: text

    FAIL  slack        hold/func/FF: -0.022201 ns (at least 0), u_issue.lane_step[10]$_DFF_P_/QN to u_bank0/lane1_step[2]; 75 of 14888 endpoints miss

The flow reads the clk trunk 45 ps faster at the fast corner than sign-off does (207 against 251 ps from
the clock pin to a partition's clk pin, the difference in the long trunk wires), so it saw +25 ps on these
paths. The ECO now repairs hold with the trunk's cells and wires derated 30% late, which inserted 219 hold
buffers. Sign-off then read one request input 0.2 ps short at the fast corner, and the top's hold margin
went from 5 to 12 ps.
