Flow and sign-off timing correlation
====================================

We read the final databases of commit 0806770 (``build/mme_bank/eco/eco.odb`` and
``build/mme/eco/eco.odb``, the top with the partition's abstract and views) with ``make correlation``
(flow/correlation.tcl). Each reading is a session of its own that loads the database as the stages do,
extracts it with the kit's rules and times it in one mode. The sign-off figures come from the two whole
sign-off runs of the same databases described in "Final sign-off runs" (``build/signoff/mme_bank`` and
``build/signoff/mme``, report.json and the timing reports). We did not run sign-off again.

The cut resistances were the first thing to check. Every stage's database already holds the kit's
values on V1 to V8 (17.2, 11.8, 8.2 and 6.3 ohm), because the platform's wire settings, which every stage
sources, write them into the technology. The technology LEF itself states none. The ECO's own setting
added only V9, which carries no signal. So "kit" below is the reading the stages have always made, and
"LEF" shows what cuts of 0 ohm would read. We also timed sign-off's own parasitics of the same layout in
our session, to separate the extraction from the timer.

Figures in ps, functional mode. Insertion is the earliest early to the latest late arrival over the eight
partition ``clk`` pins. Sign-off's reports give only the early arrival there (``u_bank3/clk`` on setup
captures, which our session on its parasitics matches to 0.1 ps), so its late arrival is taken from that
session.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, LEF cuts
     - flow, kit cuts
     - flow on sign-off's parasitics
     - sign-off
   * - top, clk insertion to partition pins, SS
     - 258.8 to 302.5
     - 269.7 to 316.0
     - 277.5 to 322.6
     - 277.5 (early, ``u_bank3``)
   * - top, clk insertion to partition pins, FF
     - 167.8 to 196.6
     - 178.3 to 209.8
     - 186.0 to 216.7
     - 186.0 (early, ``u_bank3``)
   * - top, mean clk arrival at registers, SS / FF
     - 472.2 / 266.7
     - 477.7 / 272.6
     - 475.8 / 272.1
     - 475.8 / 272.2
   * - top, setup SS / FF
     - +67.2 / +401.2
     - +62.9 / +393.9
     - +80.6 / +399.0
     - +80.1 / +399.0
   * - top, hold SS / FF
     - +29.6 / +11.7
     - +30.5 / +11.9
     - +30.7 / +10.2
     - +30.8 / +10.2
   * - top, hold into the partitions, SS / FF
     - +191.0 / +70.4
     - +198.2 / +64.8
     - +181.8 / +55.3
     - not reported
   * - top, worst slew SS
     - 252.6 (``rebuffer1577/A``)
     - 270.8 (``remap12111/A``)
     - 263.6 (``remap29985/A``)
     - 263.6 (``remap29985/A``)
   * - top, worst slew FF
     - 185.4 (``remap29985/A``)
     - 259.3 (``remap29985/A``)
     - 253.2 (``remap29985/A``)
     - 253.2 (``remap29985/A``)
   * - partition, register insertion SS (mean)
     - 185.3 to 285.3 (218.0)
     - 188.1 to 296.8 (222.1)
     - 187.2 to 295.6 (220.7)
     - (220.8)
   * - partition, register insertion FF (mean)
     - 102.2 to 171.7 (121.1)
     - 105.1 to 183.6 (125.6)
     - 104.6 to 183.6 (125.2)
     - (125.2)
   * - partition, setup SS / FF
     - +33.8 / +193.6
     - +30.6 / +190.4
     - +37.2 / +190.7
     - +37.1 / +205.7
   * - partition, hold SS / FF
     - +38.9 / +10.3
     - +41.1 / +10.2
     - +39.2 / +10.1
     - +39.2 / +10.1
   * - partition, worst slew SS
     - 265.8 (``hold4584/A``)
     - 267.2 (``hold4584/A``)
     - 254.8 (``hold4584/A``)
     - 255.1 (``hold4584/A``)
   * - partition, worst slew FF
     - 129.5 (``clkbuf_leaf_10_clk/A``)
     - 155.8 (``clkbuf_leaf_10_clk/A``)
     - 157.0 (``clkbuf_leaf_10_clk/A``)
     - 157.0 (``clkbuf_leaf_10_clk/A``)

In shift mode hold and every clock arrival are the same as in functional mode. Setup reads +350.8 / +801.4
(top, kit) against sign-off's +372.7 / +811.2, and +7550.5 / +7748.4 (partition) against +7572.8 /
+7756.5.

Our timer on sign-off's parasitics gives sign-off's figures within 0.5 ps, except the partition's setup
at FF (15 ps short of sign-off, on the safe side, cause not found). So the remaining gap is in the
extraction, not in the cut resistances and not in the timer. The trunk nets carry the same total
resistance and capacitance in both files (within 1%), but our extraction splits them into two to three
times as many pieces, and sign-off's coarser network reads the trunk wires 3 to 22% slower. That is 6.9
of the 7.7 ps by which sign-off clocks ``u_bank3/clk`` later at FF. At the partition
pins the late arrival is 5.9 to 9.1 ps later at sign-off at SS (1.9 to 3.0%) and 6.1 to 8.8 ps later at FF
(2.9 to 4.3%). The worst hold path into the partitions at FF loses 9.5 ps (64.8 against 55.3 ps). Our
extraction reads the worst slew 6 to 12 ps higher than sign-off does at three of the four places, which is
pessimistic, and 1.2 ps lower at the partition's FF.

Loading both corners in one session does not explain the gap. Sessions with slow and fast together gave
exactly the clock arrivals and hold slack of one-corner sessions on the same parasitics. Setup moved by up
to 3.5 ps in the partition and 0.2 ps at the top. Sign-off's notes on closing warn of mixed corners in the
latency of generated and divided clocks, and clk and cfg_clk are both created on ports with no generated
clock behind them.

Hold derate on the trunk
------------------------

- With the kit's cuts the flow still reads the FF trunk 6 to 9 ps early, not 45 ps. The 45 ps of the first
  top sign-off came from an earlier database, which we could not read again, and the cut resistances cannot
  have caused it, since the stages already had the kit's values.
- The 30% derate, in place of the 5% of the constraints, adds about 44 ps to the trunk's 184 ps at FF,
  five times the measured gap. We recommend removing it.
- The gap justifies a hold margin of at least 10 ps at FF on paths into the partitions (9.5 ps measured on
  the worst one, 8.8 ps at the clk pins). The top's present margin of 12 ps covers it with 2.5 ps to spare,
  so no extra margin is needed. At SS the paths into the partitions have over 180 ps of hold slack.
- The gap follows the trunk's length and the extractor, so ``make correlation`` should be run again on the
  first top rebuilt without the derate.

What we did not measure:

- sign-off's own late arrival at the partition pins and its hold slack into the partitions, which its
  reports do not list (both are taken from our session on its parasitics),
- the cause of the partition's 15 ps setup difference at FF,
- the TT corner, and the one-corner and sign-off-parasitics readings in shift mode.

After the derate
----------------

The depth-19 top was built without the derate (run record Depth-19 sign-off) and read again with the kit's
cuts, one corner a session. Its flow reading against sign-off's whole run of the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, kit cuts
     - sign-off
   * - top, clk insertion to partition pins, SS
     - 323.3 to 369.6
     - (not reported)
   * - top, clk insertion to partition pins, FF
     - 217.1 to 249.3
     - (not reported)
   * - top, setup SS / FF
     - +43.6 / +395.1
     - +55.2 / (not recorded)
   * - top, hold SS / FF
     - +33.2 / +11.5
     - +32.7 / +10.8
   * - top, hold into the partitions, FF
     - +18.3
     - (not reported)

Hold at FF reads 0.7 ps more in the flow than in sign-off, and the worst hold path into the partitions keeps
about 9 ps after the 9.5 ps difference measured above. Flat timing, which reads the flow's own parasitics,
gives the same +18.3 ps from the top into the partitions at FF. The setup reading stays on the safe side.

