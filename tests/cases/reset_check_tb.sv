`timescale 1ns/1ps

module reset_check_tb;

  // SETTINGS
  // Reset lengths are counted in cycles of the domain's own clock from time zero. A configuration reset
  // that starts late leaves that domain unreset until then, which is the case the check exists for.
  int core_reset_cycles = 16;
  int cfg_reset_cycles = 8;
  int cfg_reset_start = 0;        // configuration clock cycles before the configuration reset is asserted
  int idle_cycles = 200;
  int traffic = 1;
  int unknown_input = 0;          // 1 holds req2_valid at X, a bad input that must fail the check
  int errors = 0;

  localparam real CLK_NS = 1.25;
  localparam real CFG_CLK_NS = 2.5;
  localparam real CFG_PHASE_NS = 0.37;   // asynchronous clocks, so the edges never coincide

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        req0_valid, req1_valid, req2_valid, req3_valid;
  logic        req0_ready, req1_ready, req2_ready, req3_ready;
  logic [7:0]  req0_step, req1_step, req2_step, req3_step;
  logic [4:0]  req0_mem, req1_mem, req2_mem, req3_mem;
  logic [2:0]  req0_port, req1_port, req2_port, req3_port;
  logic [2:0]  req0_op, req1_op, req2_op, req3_op;
  logic [12:0] req0_addr, req1_addr, req2_addr, req3_addr;
  logic [63:0] req0_wdata, req1_wdata, req2_wdata, req3_wdata;
  logic [7:0]  req0_be, req1_be, req2_be, req3_be;
  logic        ret0_valid, ret1_valid, ret2_valid, ret3_valid;
  logic [63:0] ret0_data, ret1_data, ret2_data, ret3_data;
  logic [4:0]  ret0_mem, ret1_mem, ret2_mem, ret3_mem;
  logic [2:0]  ret0_port, ret1_port, ret2_port, ret3_port;
  logic [1:0]  ret0_status, ret1_status, ret2_status, ret3_status;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cfg_scan_in;
  logic        cfg_scan_out;

  mme dut (.*);

  // Internal points of the descriptor write path, named for the design view under test
  `include "reset_probes.svh"

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_CLK_NS / 2) cfg_clk = ~cfg_clk;
  end

  // CHECKS
  // Each domain is checked from six of its cycles after its reset pin first falls until the end.
  int core_cycle = 0;
  int cfg_cycle = 0;
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  int core_reset_seen = -1;
  int cfg_reset_seen = -1;
  bit traffic_seen = 1'b0;
  bit resets_done = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst_n && core_reset_seen < 0) core_reset_seen = core_cycle;
    if (core_reset_seen >= 0 && core_cycle >= core_reset_seen + 6) core_checking = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (!cfg_rst_n && cfg_reset_seen < 0) cfg_reset_seen = cfg_cycle;
    if (cfg_reset_seen >= 0 && cfg_cycle >= cfg_reset_seen + 6) cfg_checking = 1'b1;
  end

  int unknown_count[string];

  // The first three samples of each signal are printed, the rest only counted
  task automatic report_unknown(string name, logic [63:0] value, string domain, int cycle);
    errors++;
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    unknown_count[name]++;
    if (unknown_count[name] <= 3) begin
      $display("UNKNOWN %s = %0b at %0.3f ns, %s cycle %0d, rst_n %b cfg_rst_n %b", name, value, $realtime, domain,
               cycle, rst_n, cfg_rst_n);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      if ($isunknown(req0_ready)) report_unknown("req0_ready", req0_ready, "clk", core_cycle);
      if ($isunknown(req1_ready)) report_unknown("req1_ready", req1_ready, "clk", core_cycle);
      if ($isunknown(req2_ready)) report_unknown("req2_ready", req2_ready, "clk", core_cycle);
      if ($isunknown(req3_ready)) report_unknown("req3_ready", req3_ready, "clk", core_cycle);
      if ($isunknown(ret0_valid)) report_unknown("ret0_valid", ret0_valid, "clk", core_cycle);
      if ($isunknown(ret1_valid)) report_unknown("ret1_valid", ret1_valid, "clk", core_cycle);
      if ($isunknown(ret2_valid)) report_unknown("ret2_valid", ret2_valid, "clk", core_cycle);
      if ($isunknown(ret3_valid)) report_unknown("ret3_valid", ret3_valid, "clk", core_cycle);
      if ($isunknown(ret0_status)) report_unknown("ret0_status", ret0_status, "clk", core_cycle);
      if ($isunknown(ret1_status)) report_unknown("ret1_status", ret1_status, "clk", core_cycle);
      if ($isunknown(ret2_status)) report_unknown("ret2_status", ret2_status, "clk", core_cycle);
      if ($isunknown(ret3_status)) report_unknown("ret3_status", ret3_status, "clk", core_cycle);
      if ($isunknown(probe_desc_write)) report_unknown(PROBE_DESC_WRITE, probe_desc_write, "clk", core_cycle);
      if ($isunknown(probe_desc_valid)) report_unknown("descriptor valid bits", probe_desc_valid, "clk", core_cycle);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", ring_out_valid, "cfg_clk", cfg_cycle);
      if ($isunknown(ring_out_first)) report_unknown("ring_out_first", ring_out_first, "cfg_clk", cfg_cycle);
    end
  end

  // RESETS
  task automatic core_reset_sequence();
    repeat (core_reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic cfg_reset_sequence();
    repeat (cfg_reset_start) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b0;
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b1;
  endtask

  // STIMULUS
  task automatic ring_word(bit first, bit [31:0] data);
    @(posedge cfg_clk);
    #0.2;
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(posedge cfg_clk);
      #0.2;
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = '0;
    end
  endtask

  // Header: hop [31:26], taken [25], command [24:21], index [20:16], valid, mode, ilog, nports_m1, base_bank
  task automatic ring_packet(int hop, int index, int depth);
    ring_word(1'b1, {6'(hop), 1'b0, 4'd0, 5'(index), 1'b1, 1'b0, 2'd0, 3'd0, 3'd0, 6'd0});
    ring_word(1'b0, {8'd0, 14'(depth), 10'd0});
    ring_word(1'b0, 32'd0);
    ring_idle(1);
  endtask

  task automatic request(int cluster, int op, int mem, int step, int addr);
    @(posedge clk);
    #0.2;
    case (cluster)
      0: begin req0_valid = 1'b1; req0_op = 3'(op); req0_mem = 5'(mem); req0_step = 8'(step); req0_addr = 13'(addr); end
      1: begin req1_valid = 1'b1; req1_op = 3'(op); req1_mem = 5'(mem); req1_step = 8'(step); req1_addr = 13'(addr); end
      default: ;
    endcase
    do @(posedge clk); while (!(cluster == 0 ? req0_ready : req1_ready));
    #0.2;
    req0_valid = 1'b0;
    req1_valid = 1'b0;
  endtask

  initial begin
    req0_valid = 1'b0; req1_valid = 1'b0; req2_valid = 1'b0; req3_valid = 1'b0;
    {req0_step, req0_mem, req0_port, req0_op, req0_addr, req0_wdata, req0_be} = '0;
    {req1_step, req1_mem, req1_port, req1_op, req1_addr, req1_wdata, req1_be} = '0;
    {req2_step, req2_mem, req2_port, req2_op, req2_addr, req2_wdata, req2_be} = '0;
    {req3_step, req3_mem, req3_port, req3_op, req3_addr, req3_wdata, req3_be} = '0;
    req0_be = 8'hFF;
    req1_be = 8'hFF;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_scan_in = 1'b0;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    void'($value$plusargs("cfg_reset_start=%d", cfg_reset_start));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("traffic=%d", traffic));
    void'($value$plusargs("unknown_input=%d", unknown_input));
    $display("core reset %0d cycles, configuration reset %0d cycles from cycle %0d, probes %s",
             core_reset_cycles, cfg_reset_cycles, cfg_reset_start, PROBE_VIEW);

    if (unknown_input != 0) req2_valid = 1'bx;

    fork
      begin
        fork
          core_reset_sequence();
          cfg_reset_sequence();
        join
        resets_done = 1'b1;
      end
    join_none

    // IDLE AFTER RESET
    wait (resets_done);
    repeat (idle_cycles) @(posedge clk);

    // RING AND REQUEST TRAFFIC
    // A packet for a later engine, a descriptor write to memory 5, then a write and a read of that
    // memory and a read of an invalid memory, which returns an error.
    if (traffic != 0) begin
      ring_packet(3, 7, 64);
      ring_packet(0, 5, 64);
      ring_packet(0, 6, 32);
      ring_idle(40);
      req0_wdata = 64'h0123_4567_89AB_CDEF;
      request(0, 2, 5, 1, 3);
      request(0, 1, 5, 2, 3);
      request(1, 1, 9, 1, 0);
      repeat (60) @(posedge clk);
      traffic_seen = 1'b1;
    end

    if (errors != 0) begin
      foreach (unknown_count[name]) $display("unknown samples of %s: %0d", name, unknown_count[name]);
      $display("RESET CHECK FAIL: %0d unknown samples", errors);
      $error("unknown control outputs after reset");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

  // A watchdog, since a port left in reset would hang the request task
  initial begin
    #(20000);
    $display("RESET CHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  // Counts of return pulses, for the log
  int returns = 0;
  always @(posedge clk) begin
    if (ret0_valid === 1'b1 || ret1_valid === 1'b1) returns <= returns + 1;
  end

  final $display("returns seen %0d", returns);

endmodule
