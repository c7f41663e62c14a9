First ECO on both routed levels
==============================

Both levels were routed with no DRC violations and met setup and hold in the flow's reports, but two
problems remained. The partition failed sign-off's clock check on one port register, and the top had 8
max-slew violations. Both are now fixed by a new stage ``eco``, which runs after ``route`` on the routed
database. It extracts the routed wires afresh, makes the edits, places and routes only the cells and nets
that changed, and extracts again. Every figure below comes from an extraction of the routed wires, timed
with one corner per session in the way sign-off times them.

Partition clock at the port registers
-------------------------------------

Sign-off reported:

.. code-block:: text

    FAIL  clocks       fail port_skew/func/SS/clk: 0.0648 ns (at most 0.0625), u_rmw.g_sram_inputs[0].held_address[2]

The register sits behind the clock gate of the SRAM 0 input registers. Its clock passes
``clkbuf_3_1__f_clk``, which drives 13 loads with an 83 ps slew. It then passes a BUFx8 leaf that drives
only the gate and takes 91 ps, mostly wire and input slew, then the gate and a BUFx4 leaf behind it. It
arrives 64 ps after the mean of all registers at SS.

For each port register beyond four fifths of the 62.5 ps limit, the stage tries every other size of each
buffer and gate on that register's clock path and keeps the size that brings the worst offset down most
without losing setup or hold slack. One round was enough:

.. code-block:: text

    Port skew: 64.2 ps at u_rmw.g_sram_inputs[0].held_address[2]$_DFF_P_/CLK (slow), aim 50.0 ps
    Port skew: clkbuf_leaf_10_clk from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 48.3 ps

After rerouting, the offset came to 53.4 ps at SS, not the 48.3 ps foretold. The earlier clock on the
SRAM 0 input registers leaves less hold at the SRAM pins that they drive. The following hold repair
covers that.

Partition hold
--------------

Hold at FF was +0.9 ps in the route stage's report, which loads both corners in one session, and +4.8 ps
timed at FF alone. The stage repairs hold to the route stage's 5 ps margin on the extracted wires. The
repair pads more ends than the 21 that miss the margin, so it inserted 651 hold buffers and resized 99
cells, and hold came to +10.2 ps at FF. On the top it runs only where an end misses the margin. There it
inserted 7 buffers for the one end at +4.98 ps.

Top slew
--------

Before the ECO, at SS:

.. code-block:: text

    _46302_/B                             320.00  455.58 -135.58 (VIOLATED)
    remap12327/A                          320.00  441.33 -121.33 (VIOLATED)
    rebuffer1037/A                        320.00  397.34  -77.34 (VIOLATED)
    u_bank6/offer3_mport[2]               320.00  380.33  -60.33 (VIOLATED)
    remap34348/Y                          320.00  341.38  -21.38 (VIOLATED)

The stage reads the violated pins from the report of slew and load limits and finds their nets. It then
holds every other net with ``dont_touch`` while ``repair_design`` runs. The 8 pins lay on 4 nets. The
repair resized 2 drivers and put 6 buffers on 3 nets, and no other net changed:

.. code-block:: text

    Limit repair: 8 pins on 4 nets: _07302_, _12023_, net1035, net32730
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.

Rerouting
---------

Fillers are taken out, and the edits run inside an incremental global route. Every cell that kept its size is
locked during detailed placement. Nets whose pins changed, or whose cells were added, resized or moved,
lose their wires before detailed routing. In the partition, 751 new or resized cells put 1,499 nets back
into routing, and the router went from 60 violations to 0 in five passes (51 s for the whole stage). In the
top, 45 cells put 86 nets back into routing, and 94 violations went to 0 (22 s). A fresh check of the
saved databases (``detailed_route -check_only``) found no violation at either level.

Results
-------

Slacks are in ps, timed with one corner per session, with the route stage's extraction rules.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - route
     - eco
   * - ``mme_bank``
     - setup, SS
     - +33.6
     - +33.8
   * -
     - hold, FF
     - +4.8
     - +10.2
   * -
     - port skew, SS / TT / FF (limit 62.5)
     - 64.2 / 55.1 / 49.2
     - 53.4 / 48.6 / 45.2
   * -
     - slew, capacitance and fanout violations
     - 0
     - 0
   * -
     - utilization
     - 57.11%
     - 57.45%
   * -
     - router violations
     - 0
     - 0
   * - ``mme``
     - setup, SS
     - +34.6
     - +34.6
   * -
     - hold, FF
     - +5.0
     - +7.2
   * -
     - slew violations, SS / TT / FF
     - 8 / 2 / 1, worst 455.6 ps
     - 0 / 0 / 0
   * -
     - port skew, SS
     - 10.7
     - 10.7
   * -
     - router violations
     - 0
     - 0

Not run or not checked
----------------------

- Sign-off was not run on the ECO outputs. The port skew figures come from the stage's own measurement,
  which read 64.2 ps where sign-off read 64.8 ps on the routed partition.
- The top's ECO ran on the top that was routed with the partition's views from ``route``. Once the views
  are written from the ECO database, the content stamps rebuild the top from its floorplan, and its ECO
  then finds its violators afresh.
- The GDS was streamed from the partition's ECO DEF only as a trial. The pictures, the views, the top's
  GDS, flat timing and equivalence of the ECO netlists were not run.
- The hold repair pads ends that already meet the margin. 651 buffers for 21 ends is more than the fix
  needs, though it costs only 0.3 points of utilization.
