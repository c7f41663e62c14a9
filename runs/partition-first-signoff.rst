Partition, first sign-off
=========================

Sign-off ran on run 3's routed partition with the logic, timing, layout and decks groups. Placement, grid,
size, LVS, crossings, routing, parasitics, corners, slack (36 of 36 items), constrained, exceptions, sdc and
macros passed. These failed:

.. code-block:: text

    FAIL  structure    fail constant_output: offer0_status[1], offer1_status[1], offer2_status[1], offer3_status[1]
    FAIL  equiv        fail macros: 4 of 300 macro inputs differ from the synthesised netlist: g_sram[3].u_sram.u_macro/clk, ...
    FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between: lane0_valid, ..., take1 and 2 more
    ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL ... got status 0 data 9982cfb4d8c072c9
    FAIL  clocks       fail port_skew/func/SS/clk: 0.079865 ns (at most 0.0625), u_rmw.g_sram_inputs[0].held_write_data[60]$_DFF_P_/CLK
    FAIL  rtl          error registers: 42 of 5105 registers' next states are undecided ... u_queue.read_head[0] ...

Causes and fixes:

- The clock-tree stage hung each SRAM's clock pin on the nearest leaf buffer of any clock net. The nearest was
  on the branch behind the SRAM input registers' clock gate, so the SRAMs were clocked only when their input
  registers loaded. That is the failing workload on the netlist and the equivalence miss. The stage now takes
  leaves of the ungated tree only, found by tracing buffers from the clock port.
- No port buffers were inserted. Placement now buffers every input and output before repair.
- Status codes 2 and 3 are never returned, so the upper status bit is constant. It is listed with its reason.
- The SRAM input registers sit behind a clock gate and lie on port paths (lanes through the queue bypass);
  their clock arrived 80 ps after the mean against the 62.5 ps allowed. Open.
- The undecided registers are the queue's pointer copies modulo 19 (run 6).
