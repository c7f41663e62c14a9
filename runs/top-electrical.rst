Top slew on the scan_en tree
============================

Three runs in a row found the top's slew limit missed on the nets that carry scan_en along the spine to
the partitions, although the flow's own reports showed none.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off, slew at SS
   * - first whole sign-off
     - ECO repairs nets over the kit's 320 ps
     - 3 pins over, worst rebuffer1240/A 344 ps
   * - clean run of 30ce577
     - ECO repairs nets over 272 ps
     - 2 pins over, worst rebuffer1038/A 388 ps
   * - clean run of b2c7bdf
     - ECO also searches and repairs under the shift constraints
     - 2 pins over, worst rebuffer1033/A 361 ps and u_bank0/scan_en 315.7 ps (at most 315.1)
   * - working copy of 0806770
     - ECO extracts with the kit's resistance per cut
     - electrical 13 of 13 items passed, slack 42 of 42

The functional constraints hold scan_en at 0, so under them the flow computes no slew on its tree. The
second change made the ECO see the tree, but it still read those nets well under 272 ps. Sign-off sets the
kit's resistance per cut (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9)
before it extracts with the same pattern rules, and the technology file's values are lower. The spine's
long nets, which climb to M6 and M7 and come down again through several vias, came out faster in the flow.
The same difference made the flow read the clk trunk 45 ps early at FF. With the kit's values in the top's
ECO extraction, the ECO inserted 904 hold buffers where it had inserted 219, and sign-off's electrical and
slack checks passed. The partition's extraction keeps the technology file's values, since its nets are
short and its sign-off passed with them; its database came out unchanged.
