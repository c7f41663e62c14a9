Top routing through the spine
=============================

The first routed top did not converge. Detailed routing went from 223,666 violations after its first pass
to 51,764 after nine, mostly shorts on M6 (14,873), M2 (10,704) and M4 (9,469) in the spine (y = 100 to
120 um), where the router found more nets than tracks. Global routing had reported its tightest gcell at
127% of what detailed routing can fill, with 5.3% of the die above 100%.

Global routing had closed with no overflow, because it counts free tracks on gcell edges and most of the
spine's demand moved onto M6 over the partitions. What it does not count is the way down: every one of
the 6,000 partition pins is reached from the spine through a via stack from M6 or M7 to M3 or M5, and
about 3,500 of the top's cells sit in the same 12 um. The router's routability check on the placed top
marked two bands along the partition pin edges, over the whole length of columns 0 to 2, as the crowded
places. The map of the current 21.6 um spine, the routing demand that ``make congestion-mme`` estimates from the
placed top, is doc/congestion_spine.png.

Cause and fix
-------------

We judged the candidates on the placed top with the router's routability check, which routes a copy
and estimates the violations of a first detailed pass. A cell-free band along each pin edge (the rows of
the spine cut short at the head) did not help, because the crowding is in the wires and not under the cells. The
height of the spine did:

.. list-table::
   :header-rows: 1

   * - spine
     - cell-free band
     - violations foretold
     - tracks over 115%
     - tightest gcell
   * - 12.0 um
     - none
     - 24,817
     - 13,348
     - 147%
   * - 12.0 um
     - 1.62 um
     - 25,083
     - 8,742
     - 144%
   * - 17.28 um
     - none
     - 3,154
     - 1,021
     - 121%
   * - 17.28 um
     - 1.08 um
     - will route
     - 916
     - 120%
   * - 21.6 um
     - none
     - will route
     - 598
     - 119%
   * - 21.6 um
     - 1.62 um
     - 10,386
     - 805
     - 119%

The spine is now 21.6 um (40 rows), with no band. With the depth-19 partition (112.32 x 104.76 um) the
die grew from 499.8 x 225.2 um to 499.8 x 234.4 um, and detailed routing of the top went from 24,749
violations to none in four passes. With the depth-16 partition (109.30 x 102.06 um) the die is
487.7 x 229.0 um, against 487.7 x 219.8 um with the 12 um spine.

Port buffers
------------

Once every port got its own buffer, the placed top overflowed again (5,360 tracks, 269% at the mouth of
the spine). The 803 port buffers were not members of the head region and were placed just east of it,
in the mouth, 40 um from their pins. The router found 3,058 nets crossing the edge of the mouth (x = 36 to
63 um) against 3,227 tracks.

Added to the region after the timed placement, they could only be legalized by moving the head's cells
24 um on average (setup -4.9 ns). They are now buffered and added to the head region before the timed
placement, which spreads them with the rest of the head. The placed top then routes globally with no
overflow.

Not done
--------

- M6 and M7 were not forced onto the long buses. Global routing already puts them there (M6 carries the
  largest share of the top's wire), and the router needs no layer assignment by net.
- The partitions' pin pitch was left as it is.
