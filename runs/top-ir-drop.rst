Static IR drop of the top
=========================

Sign-off's static IR check of the routed top failed on both rails, against the top's share of 1.5%:

.. code-block:: text

    Worstcase IR drop: 3.20e-02 V
    Percentage drop  : 4.57 %          (VDD, at u_bank6, 316.2 52.65)
    Percentage drop  : 4.61 %          (VSS)

Cause
-----

Sign-off draws each partition's current (24.8 mW, 35 mA a rail) at one node on every M5 supply pin of
the partition, in the middle of the pin (51.03 um from the partition's lower edge, in either
orientation). A partition has 20 pins a rail, in VSS and VDD pairs every 5.4 um, so each node carries
about 1.75 mA. The pins are 0.12 um wide, so between the nearest M6 strap of the top and that node they
have 3.9 ohm per um. With M6 straps every 10.8 um the node lay up to 5 um from the nearest via, and one
segment of 3.8 um carried 1.4 mA in the sign-off currents, which is 20 mV.

We reproduced the failure in a scratch copy of the top's grid on the routed DEF with sign-off's instance
power, resistances and bump sources (VDD 4.49%, 31.4 mV), and then set one layer's resistance near zero
at a time:

.. list-table::
   :header-rows: 1

   * - resistance near zero
     - VDD drop
   * - none
     - 4.49%
   * - M5 (partition pins and the head's straps)
     - 1.03%
   * - M6
     - 3.55%
   * - M7 and V6
     - 3.94%
   * - V5
     - 4.43%

So most of the drop is on the partitions' own pins and not in the mesh.

Fix
---

The partitions get an instance grid of their own, without halo, that holds the top's M6 and M7 over
them:

- a VSS and a VDD M6 strap (0.288 um) at minimum spacing (0.072 um) on either side of the pins' middle
  line, so both rails' straps begin within 0.04 um of the node;
- sparse M6 pairs (0.288 um every 10.8 um) elsewhere over the partition, which leaves the lane buses
  their M6 tracks;
- a VSS and a VDD M7 strap (0.544 um) on every pin pair, each over its own pin, so the V6 vias sit
  above the V5 arrays.

The middle line is half the master's height from each instance's edge, and the M7 offset comes from the
master's pin geometry, so both hold for the mirrored south row. The core grid's M5 and M6 go from 10.8
to 5.4 um and its M7 from 21.6 to 10.8 um, for the spine and the head, whose cells next to the mouth of
the lanes were the worst top cells in trial B0 (9.6 mV).

Grid trials
-----------

The first trials moved the top's M6 and M7 over the partitions into the partition's macro grid with a
regular pitch. Trials D to F straddle the middle line as above. All figures are from the scratch
analysis on the old routed DEF.

.. list-table::
   :header-rows: 1

   * - trial
     - M6 over the partitions
     - M7 over the partitions
     - VDD drop
     - VSS drop
   * - current grid
     - 0.288 every 10.8
     - 0.544 every 21.6
     - 4.49%
     - (4.61% in sign-off)
   * - A
     - 0.576 every 5.4, pair near the middle
     - 0.544 every 10.8
     - 1.70%
     - 14.69%
   * - B0
     - 1.152 every 5.4, no halo
     - 0.544 every 5.4
     - 1.37%
     - 1.72%
   * - D, 0.544 middle pair
     - middle pair and 0.288 every 10.8
     - 0.544 pair on every pin pair
     - 1.39%
     - not run
   * - D, 0.160 middle pair
     - as above
     - as above
     - 1.76%
     - 1.81%
   * - D, 0.288 middle pair
     - as above
     - as above
     - 1.05%
     - 1.14%
   * - D with M8 pairs on the middle line
     - as above
     - as above
     - 1.32%
     - not run
   * - F (the flow's grid)
     - as D, 0.288, core M5 every 5.4
     - as above
     - 1.05%
     - 1.08%

Trials D and F also set the core grid's M6 every 5.4 um and its M7 every 10.8 um, except D with
0.544 um, which kept the core grid as it was and whose worst node is a top cell (9.8 mV). Its
partitions read 8.7 mV against 7.2 mV with 0.288 um. The V5 array under a 0.16 um strap has too few cuts, and a 0.544 um strap puts its array's centre too
far from the node, so 0.288 um is the best of the three. M6 wider than 0.544 um is not in the layer's
width table. M8 pairs aligned on the middle line lowered the south row but raised the north row by
2 mV, so the mesh is unchanged. The halo of 0.54 um that the earlier trials A and v2 used clips the core
grid's M6 in the channels and left the VSS rail of the spine's top row fed only from the head.

In F the partitions read 7.4 mV (VDD) and 7.6 mV (VSS), and the worst top cells 6.5 mV.

Result
------

We rebuilt the top with the grid in the flow's settings (the partition's ECO stage ran again first,
because its script had changed) and reran the ir, grid and routing checks of sign-off on it:

.. code-block:: text

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    drop/VDD  0.60957 % (at most 1.5), 4.27 mV at _30065_ (59.373, 124.47)
    drop/VSS  0.68886 % (at most 1.5), 4.82 mV at clkbuf_leaf_74_clk (32.076, 95.04)

These drops are too low to be trusted. A run limited to these three checks gave the partitions no power
(its total is 15.8 mW against 214 mW in the whole run). A partition's power comes from its own
sign-off run, and we have not found why this run did not take it. We therefore ran sign-off's own IR script for this
database again with the partitions at the 24.8 mW of the whole run, and that gives the figures in the
table. The worst nodes of both rails are now partition pins, in the south row.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - VDD drop
     - 4.57% (32.0 mV)
     - 1.14% (7.96 mV, u_bank7)
   * - VSS drop
     - 4.61% (32.3 mV)
     - 1.09% (7.62 mV, u_bank4)
   * - worst top cell, VDD and VSS
     - 16.1 and 14.6 mV
     - 5.2 and 6.9 mV
   * - setup WNS and TNS after the ECO
     - 29.6 ps, 0
     - 26.9 ps, 0
   * - hold WNS after the ECO
     - 7.1 ps
     - 7.2 ps
   * - router violations (sign-off)
     - 3
     - 0
   * - signal wire on M6 and M7
     - 194,974 and 87,417 um
     - 190,202 and 87,332 um

Open
----

- The ir figure of the whole sign-off run of the top is still to be taken. The run limited to ir, grid
  and routing reads no partition power, as above.
- The rest of the sign-off checks were not run on the rebuilt top (timing, DRC, LVS and the others).
- VSS bumps sit 12.65 um (south) and 16.3 um (north) from the rows' middle lines, against 7.35 and
  3.7 um for VDD, and none lies west of x = 40 um. The bump array was not changed.
