Partition, first layout
=======================

The partition went from floorplan to detailed route on the depth-19 netlist (about 22,000 cells, 5,100
flip-flops swapped to scan flip-flops) at 8 threads, in about a minute of layout time.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - utilization
     - notes
   * - place
     - +35.8 (ideal clock)
     - \-
     - 55.3%
     - trial global route 0 overflow, 26% usage
   * - tree
     - +39.0
     - +4.9
     - 56.4%
     - 287 buffers, 205 to 228 ps insertion, 23 ps skew, 826 hold buffers
   * - route
     - +50.9 (extracted)
     - +6.0
     - 57.1%
     - 0 overflow, 0 DRC, 682 more hold buffers

The outline came to 112.32 x 104.76 um, from the scan netlist's area plus 10% for the tree and repair at 56%.
Paths into the SRAMs had about 950 ps of setup slack after routing and paths out about 360 ps. Hold into the
SRAMs at the fast corner was +17 ps. The floorplan check passed, and failed on a copy with one SRAM rotated,
one soft blockage removed and one chain shortened.

Not checked in this run: sign-off (run 5), scan shift simulation, equivalence of the routed netlist.
