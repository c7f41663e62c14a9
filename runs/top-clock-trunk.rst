Top clock trunk
===============

The first top tree was the tree builder's own, with the partitions' ``clk`` pins among its sinks. It clocked
the partition pins at 106 ps and the top's registers at 190 to 435 ps (skew 213 ps), and it had no trunk
along the spine.

The tree stage now takes the partitions' ``clk`` pins off the net, builds the tree of the top's own registers
and gates from the clock port, and then builds the trunk by hand:

- a BUFx16f at the mouth of the spine, a BUFx16f at the middle of the spine, a BUFx12 midway between
  columns 0 and 1 and another between columns 2 and 3, and a BUFx8 tap at the middle of each column, which
  drives the north and south partitions' ``clk`` pins,
- a rule of double width and spacing on the four long runs.

Every tap sees the same wire and cells, so the eight partition pins agree within 5 ps. The balance is then
set by delay buffers (BUFx4) between the clock port and the head's tree, until the mean arrival at the top's
registers equals the trunk's delay to the partition pins plus the mean of the partition view's earliest and
latest clock tree delay (195.5 ps at the slow corner, 125.9 ps at the fast one). The tree stage balances with
placement estimates. After global routing the trunk came out 60 to 65 ps later than that estimate, so the
routing stage balances again with the global routes before repair:

.. code-block:: text

   Clock balance: top registers 420.6 ps, partition registers 430.4 ps (insertion 195.5 ps)   tree stage
   Clock balance: top registers 442.4 ps, partition registers 502.6 ps (insertion 195.5 ps)   global route
   Clock balance: top registers 503.4 ps, partition registers 499.3 ps (insertion 195.5 ps)

After detailed routing, with extracted parasitics (middle of early and late arrival):

.. list-table::
   :header-rows: 1

   * - corner
     - partition ``clk`` pins
     - partition registers (pins + view)
     - top registers, mean
     - difference
   * - slow
     - 280.8 to 285.7 ps
     - 479.2 ps
     - 474.3 ps
     - 5 ps
   * - fast
     - 180.1 to 183.1 ps
     - 307.9 ps
     - 271.2 ps
     - 37 ps

The head's own tree has 187 to 211 ps of latency and 24.5 ps of skew before the delay buffers. The
``cfg_clk`` tree in the south of the head has 151 sinks, 119 to 126 ps of latency and 7.5 ps of skew.

Open
----

- The balance is made at the slow corner. At the fast corner the partitions' registers are clocked 37 ps
  after the top's, which helps setup into the partitions and costs hold there. The top's hold after routing
  is +5.0 ps.
- The delay ahead of the head's tree (about 270 ps at the slow corner) is outside the common path of
  head-to-partition paths, so it adds to their on-chip variation.
- No top flip-flop sits at the columns: the top's registers are all in the head or at the mouth of the spine,
  so the taps drive only the partitions.
