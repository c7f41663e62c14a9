First synthesis
===============

Both levels were synthesized at the slow corner (SS, RVT and LVT, 1.25 ns) from the full RTL, with the bank
as a black box at the top.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - LVT / RVT cells
     - area (um2)
   * - ``mme_bank``, depth 16
     - 19,547 and 4 SRAMs
     - 4,675
     - 55
     - 2,345 / 17,202
     - 5,394 (2,809 SRAM)
   * - ``mme``, banks boxed
     - 26,219
     - 6,391
     - 83
     - 2,238 / 23,981
     - 3,490 own cells

The synthesis estimate met 1.25 ns at both levels by 2 ps. Its plain path report, which times the netlist
with no port or fan-out buffering, read -196 ps on the bank and -2,693 ps on the top. The top's figure came
from one inverter driving the eight partitions' ``lane*_order`` pins, which layout buffers. The bank's worst
paths were the lane order into the SRAM write-data register (queue bypass and forward select) and the row
match of an entering read against every entry.

A sweep of ``QUEUE_DEPTH`` gave 17,197 (12), 19,550 (16), 20,920 (17), 21,273 (18), 21,971 (19) and 23,119
(20) cells, with the estimate met by 1 to 7 ps at every depth. Depth 19 comes nearest the planned 22,000 and
was taken first. Run 6 moved it back to 16. The top's 26,219 cells are over the 24,000 that the west head was
sized for, which the first placement had to check.

No SLVT cell was found in either netlist.
