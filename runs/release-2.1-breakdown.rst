Release 2.1: power breakdown of release 2.0
===========================================

Before any design change for release 2.1 we split release 2.0's power at the workload by sign-off's own
figures and by instance group. Every measured figure below is sign-off's, from the release run of commit
cf791bf (tag v2.0) in its own build folder (run record Release 2.0), at TT with the TT
parasitics. ``scripts/power_breakdown.py`` reads each level's report, per-instance power table and annotated
activity, and only adds them up (``make power-breakdown-LEVEL
POWER_SIGNOFF_DIR=`` set to that build's sign-off folder).

Every power figure here is an estimate. The SRAM has a typical view only (TT, 0.7 V, 25 C, fixed energies per
pin transition), which sign-off's power check notes, and the activity comes from a run without cell delays, so
glitch power is left out.

Sign-off's figures
------------------

In mW at the workload (4,246.2 ns of the bench's workload test, seed 1, at both levels).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - ``mme_bank``
     - ``mme``
   * - ``power_mw``
     - 26.62
     - 230.57
   * - internal, switching, leakage
     - 11.89, 2.21, 0.52
     - 8.49, 9.11, 0.014
   * - clock, sequential, combinational
     - 0.91, 1.67, 1.83
     - 2.44, 5.78, 9.40
   * - ``macro_power_mw``
     - 22.21
     - 212.95
   * - per-instance table, total
     - 14.62
     - 17.62
   * - ``power_mw`` beyond the table
     - 12.00 (3.00 per SRAM)
     - 212.95 (26.62 per partition)
   * - standard cells' own, ``power_mw - macro_power_mw``
     - 4.41
     - 17.62

At both levels the table's total equals internal plus switching plus leakage, and the report's clock figure
equals our clock network group (0.911 and 2.441 mW).

By group
--------

Groups are matched by instance name, or by cell where a name is not enough, in this order:

- SRAMs by cell ``fakeram_*``, partitions by cell ``mme_bank``, spares by ``spare_*``.
- The clock network by ``clkbuf_*`` (the tree), ``clk_trunk_*``, ``clk_tap*`` and ``clk_head_delay*`` (the
  top's trunk), and by cell ``ICG*`` outside the spares, so the units' clock gates count here.
- The queue by ``u_queue.*``, the RMW by ``u_rmw.*``, the return buffer by ``u_retbuf.*``.
- The lanes by the partition's lane input registers ``lane_*`` and the top's lane registers
  ``u_issue.lane_*``.
- The head by ``u_req_port*``, ``u_desc_table``, ``u_issue``, ``u_return``, ``u_cfg_*``, the reset
  synchronizers and ``core_rst_n_q*`` and ``cfg_rst_n_q*``.
- Repair buffers by ``rebuffer*``, ``load_slew*``, ``max_length*``, ``hold*``, ``input*`` and ``output*``.
- Unnamed logic by the numbers that synthesis gives gates (``_N_``) and the repair's restructured gates
  (``remap*``).
- Fill, tap and decap by ``FILLER_*``, ``TAP_*`` and ``PHY_EDGE_*``, and anything else as other. Nothing falls
  into other at either level.

Synthesis flattens the units, so a unit's group holds its registers and little else, and its gates sit in
unnamed logic. The repair buffers cannot be told apart by unit from their names, so the spine's repeaters at
the top are among them with the head's.

.. list-table:: Power by group in mW (estimate), internal / switching / total and share of the table
   :header-rows: 1
   :widths: 22 13 26 13 26

   * - group
     - ``mme_bank`` cells
     - ``mme_bank``
     - ``mme`` cells
     - ``mme``
   * - SRAMs
     - 4
     - 9.68 / 0.01 / 10.21 (69.8%)
     - 0
     - \-
   * - clock network
     - 368
     - 0.35 / 0.56 / 0.91 (6.2%)
     - 423
     - 0.83 / 1.61 / 2.44 (13.9%)
   * - queue
     - 2,490
     - 0.23 / 0.01 / 0.24 (1.6%)
     - 0
     - \-
   * - RMW
     - 508
     - 0.34 / 0.04 / 0.38 (2.6%)
     - 0
     - \-
   * - return buffer
     - 1,712
     - 0.33 / 0.01 / 0.34 (2.3%)
     - 0
     - \-
   * - lanes
     - 412
     - 0.61 / 0.10 / 0.70 (4.8%)
     - 440
     - 0.83 / 0.23 / 1.06 (6.0%)
   * - head
     - 0
     - \-
     - 6,231
     - 4.36 / 0.36 / 4.72 (26.8%)
   * - repair buffers
     - 5,761
     - 0.23 / 1.21 / 1.45 (9.9%)
     - 13,407
     - 2.12 / 5.84 / 7.97 (45.2%)
   * - unnamed logic
     - 17,212
     - 0.12 / 0.27 / 0.39 (2.6%)
     - 20,911
     - 0.35 / 1.08 / 1.43 (8.1%)
   * - spares
     - 378
     - 0.0003 (leakage)
     - 792
     - 0.0007 (leakage)
   * - partitions, fill, tap, decap
     - 38,610
     - 0
     - 84,891
     - 0 in the table
   * - all
     - 67,455
     - 11.89 / 2.21 / 14.62
     - 127,095
     - 8.49 / 9.11 / 17.62

Leakage is 0.52 mW in the partition, 0.516 of it the four SRAMs' views, and 0.014 mW at the top. Within the
head the request ports take 2.32 mW, the return stage 1.96, the issue logic 0.33 (its lanes apart), the
configuration path 0.10 and the descriptor table 0.01. The top's repair buffers carry 45% of its own power,
almost all of it switching of the long nets that they drive.

SRAMs at the workload
---------------------

.. list-table:: Partition's SRAMs, power in mW (estimate)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - SRAM
     - internal
     - switching
     - leakage
     - total
     - enable rate
     - ``ce_in`` toggles/s
     - ``clk`` toggles/s
   * - 0
     - 2.4249
     - 0.0110
     - 0.1289
     - 2.5648
     - 0.4070
     - 2.80e8
     - 1.799e9
   * - 1, 2, 3 (each)
     - 2.4191
     - 0.0000
     - 0.1289
     - 2.5480
     - 0
     - 0
     - 1.799e9

- The enable rate is the duty of ``ce_in``. It is driven by the register ``u_rmw.sram_enable[s]`` and the
  activity run has no cell delays, so it changes only at clock edges and its duty is the fraction of clock
  cycles in which the SRAM is enabled (0.407, about 1,550 of the 3,818 cycles).
- Every SRAM's ``clk`` toggles at the clock's own rate, so all four are clocked in every cycle.
- SRAM 0 carries all the traffic and SRAMs 1 to 3 are never enabled. Row bits 9:8 select the SRAM, and in the
  top's activity both bits stay low without a toggle on all four lanes of all eight partitions (64 pins), so
  this holds in every bank.
- The partition's activity is its bank 0's in the top's bench (its ports equal ``u_bank0``'s, for example
  ``lane0_valid`` at 1.54963e8/s and duty 0.0993).

SRAM clock energy
-----------------

The typical view gives the SRAM's ``clk`` pin 1.345 pJ on each rise and each fall at any slew. At the
workload's 1.79856e9 toggles/s that is 2.419 mW, the internal power of the idle SRAMs 1 to 3. SRAM 0
adds 0.006 mW for its other pins, so 99.8% of its internal power is clock too. The SRAM clocks take
9.68 mW in each partition and 77.4 mW in the engine, 34% of the top's figure.

How the top's figure is composed
--------------------------------

The top's per-instance table holds its own cells (17.62 mW) and lists ``u_bank0`` to ``u_bank7`` at 0 W.
Sign-off counts each partition with the power of the partition's own run, 26.62 mW, and puts the eight in
``macro_power_mw`` (212.95 mW), as its power check notes. The partition's 26.62 mW in turn holds the four SRAM
views from its table and, on top of them, the limits' 3 mW per SRAM (``macro_mw.fakeram_256x64`` in the
partition's limits), which is in ``power_mw`` and ``macro_power_mw`` but not in the table. The top's own limits
add nothing, since the top holds no SRAM.

.. list-table:: The top's 230.57 mW (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - mW
     - share
   * - top's own cells
     - 17.62
     - 7.6%
   * - partitions' standard cells, 8 x 4.41
     - 35.28
     - 15.3%
   * - SRAM views, 8 x 10.21
     - 81.67
     - 35.4%
   * - the limits' SRAM budget, 32 x 3.00
     - 96.00
     - 41.6%

Release 2.1 targets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - target
     - release 2.0
     - release 2.1 at most
     - estimate with SRAM clock gating
   * - top, ``power_mw``
     - 230.6 mW
     - 172.9 mW (75%)
     - 161.0 mW
   * - partition, ``power_mw``
     - 26.6 mW
     - 19.4 mW
     - 17.9 mW
   * - top's own cells
     - 17.62 mW
     - 17.62 mW
     - no change at the top
   * - partition's standard cells' own
     - 4.41 mW
     - 4.41 mW
     - see below
   * - top's standard cells' own
     - 17.62 mW
     - 17.62 mW
     - no change at the top

The partition's limit is (172.9 - 17.6) / 8 = 19.4 mW, the top's budget less its own cells shared by the eight
partitions. At the top the standard cells' own power and the own cells are the same figure. Of the partition's
19.4 mW, 12.0 mW is the limits' SRAM budget, which no design change moves, so its table must come down from
14.62 to 7.4 mW.

Gating each SRAM's clock with its enable
----------------------------------------

With a clock gate enabled by the SRAM's ``ce_in``, the SRAM is clocked only in its enabled cycles. SRAM 0 then
keeps 0.407 of its 2.419 mW of clock, and SRAMs 1 to 3 keep only their leakage.

.. list-table:: Per partition, mW (estimate)
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM
     - release 2.0
     - gated
     - saving
   * - 0
     - 2.5648
     - 1.1302
     - 1.4346
   * - 1, 2, 3 (each)
     - 2.5480
     - 0.1289
     - 2.4191
   * - all four
     - 10.2088
     - 1.5169
     - 8.6918

The partition goes from 26.62 to 17.93 mW, 1.5 mW under its limit, and the top from 230.57 to
17.62 + 8 x 17.93 = 161.0 mW, 11.9 mW under. Each access enables exactly one SRAM, so the clock kept is the
bank's access rate times one SRAM's clock energy, wherever the accesses fall. The saving does not depend on
this workload using SRAM 0 alone.

The four gates are standard cells and count against the partition's 4.41 mW. The queue's clock gates, which see
the full clock, take 0.4 to 0.9 uW each, so four add about 2 to 4 uW. The nets from the gates to the SRAMs'
clock pins then switch only in enabled cycles, which should take more than that off the clock tree's switching,
but we have not estimated it.

What is odd, and what was not done
----------------------------------

- The workload runs ``clk`` at 1.112 ns, not 1.111 ns (sign-off's power check says so, and ``clk`` toggles
  1.79856e9 times a second). Clock-driven power is about 0.09% lower than at the signed-off period, for
  example 2.419 mW of SRAM clock against 2.421 mW.
- Each SRAM counts twice in ``power_mw``, once by its view (2.55 mW) and once by the limits' 3 mW, a static IR
  budget set for 800 MHz. The budget alone is 96 mW of the top's 230.6 mW.
- The top counts all eight partitions with bank 0's activity. The lane valid duties of the top's activity,
  summed over the four lanes, give the banks 0.350 to 0.459 requests per cycle, and bank 0 0.396.
- One instance of the top has an internal power of -4.4e-15 W. The script accepts that sign.
- We ran no sign-off and changed no design file. The gated figures are our arithmetic on release 2.0's data,
  not a run. The gates' own power rests on the queue's gates alone, and the clock tree's change is not
  estimated.
- ``make power-breakdown-bad`` reads tests/cases/power_breakdown_truncated, whose instance table ends in a cut
  line, and passes only because the script fails on it::

      POWER BREAKDOWN FAIL tests/cases/power_breakdown_truncated/power/instances.tsv: line 9 does not parse: 3 fields, not 6
