`timescale 1ns/100fs

module idle_top_tb;

  // SETTINGS
  int core_reset_cycles = 18;
  int cfg_reset_cycles = 8;
  int settle_cycles = 100;
  int idle_cycles = 2000;
  string vcd = "idle.vcd";
  real clk_ns = 1.111;            // 1.111 ns needs the 100 fs step for its half period
  real cfg_clk_ns = 2.5;
  int errors = 0;

  localparam real CFG_PHASE_NS = 0.24;  // keeps the rises of the two clocks apart
  localparam int MEMORIES = 32;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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

  // CLOCKS
  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    forever #(clk_ns / 2) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("cfg_clk_ns=%f", cfg_clk_ns));
    #(CFG_PHASE_NS);
    forever #(cfg_clk_ns / 2) cfg_clk = ~cfg_clk;
  end

  // RING OUTPUT
  // A header for this engine leaves taken (hop count 0, taken set) when its descriptor is written
  int taken[MEMORIES];
  int missed = 0;

  always @(negedge cfg_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_first === 1'b1 && !$isunknown(ring_out_data)
        && ring_out_data[24:21] == 4'd0) begin
      if (ring_out_data[25] === 1'b1)
        taken[ring_out_data[20:16]]++;
      else if (ring_out_data[31:26] === 6'd63)
        missed++;
    end
  end

  // RING MASTER
  // Words go on the ring 0.2 ns after a cfg_clk edge, and the ring is left at zero between packets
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

  // Memory m: interleaved over all eight banks from bank m mod 8, four ports in identity rank order, 256
  // words in 32 rows of each bank, so the 32 memories fill every bank's 1,024 rows once.
  task automatic send_descriptor(int index);
    bit [31:0] header;
    bit [31:0] sizes;
    bit [31:0] ranks;
    header = {6'd0, 1'b0, 4'd0, 5'(index), 1'b1, 1'(index % 2), 2'd3, 3'd3, 3'(index % 8), 6'd0};
    sizes = {8'd0, 14'd256, 10'(32 * index)};
    ranks = {8'd0, 12'd0, 3'd3, 3'd2, 3'd1, 3'd0};
    for (int attempt = 0; attempt < 4; attempt++) begin
      int taken_before = taken[index];
      ring_word(1'b1, header);
      ring_word(1'b0, sizes);
      ring_word(1'b0, ranks);
      ring_idle(8);
      if (taken[index] > taken_before) return;
      $display("header for memory %0d not taken, attempt %0d", index, attempt + 1);
      ring_idle(12);
    end
    errors++;
    $display("ERROR descriptor for memory %0d never taken", index);
  endtask

  // IDLE WINDOW CHECKS
  // Sampled at the falling edges. With no request and a quiet ring, every port is ready, nothing returns and
  // nothing leaves on the ring.
  bit window = 1'b0;
  int window_cycles = 0;
  int core_faults = 0;
  int ring_faults = 0;

  always @(negedge clk) begin
    if (window) begin
      window_cycles++;
      if ({req0_ready, req1_ready, req2_ready, req3_ready} !== 4'b1111
          || {ret0_valid, ret1_valid, ret2_valid, ret3_valid} !== 4'b0000) begin
        core_faults++;
        if (core_faults <= 3)
          $display("ERROR at %0.3f ns: ready %b%b%b%b, return valid %b%b%b%b", $realtime, req3_ready, req2_ready,
                   req1_ready, req0_ready, ret3_valid, ret2_valid, ret1_valid, ret0_valid);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (window && ring_out_valid !== 1'b0) begin
      ring_faults++;
      if (ring_faults <= 3)
        $display("ERROR at %0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
    end
  end

  // PARTITION OUTPUTS
  // The power engine takes no activity from the VCD on the outputs of the partition's view, so these must hold
  // still through the window for the top's figure to be exact. A change from or to an unknown counts.
  `define IDLE_BANK_OUTPUTS(bank) {bank.credit_queue, bank.scan_out, \
    bank.offer0_valid, bank.offer0_step, bank.offer0_data, bank.offer0_mem, bank.offer0_mport, bank.offer0_status, \
    bank.offer1_valid, bank.offer1_step, bank.offer1_data, bank.offer1_mem, bank.offer1_mport, bank.offer1_status, \
    bank.offer2_valid, bank.offer2_step, bank.offer2_data, bank.offer2_mem, bank.offer2_mport, bank.offer2_status, \
    bank.offer3_valid, bank.offer3_step, bank.offer3_data, bank.offer3_mem, bank.offer3_mport, bank.offer3_status}

  localparam int BANKS = 8;
  localparam int BANK_OUTPUTS = 1 + 4 + 4 * (1 + 8 + 64 + 5 + 3 + 2);
  wire [BANK_OUTPUTS-1:0] bank_outputs [BANKS];
  assign bank_outputs[0] = `IDLE_BANK_OUTPUTS(dut.u_bank0);
  assign bank_outputs[1] = `IDLE_BANK_OUTPUTS(dut.u_bank1);
  assign bank_outputs[2] = `IDLE_BANK_OUTPUTS(dut.u_bank2);
  assign bank_outputs[3] = `IDLE_BANK_OUTPUTS(dut.u_bank3);
  assign bank_outputs[4] = `IDLE_BANK_OUTPUTS(dut.u_bank4);
  assign bank_outputs[5] = `IDLE_BANK_OUTPUTS(dut.u_bank5);
  assign bank_outputs[6] = `IDLE_BANK_OUTPUTS(dut.u_bank6);
  assign bank_outputs[7] = `IDLE_BANK_OUTPUTS(dut.u_bank7);
  int bank_changes = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always @(bank_outputs[b]) begin
      if (window) begin
        bank_changes++;
        if (bank_changes <= 3)
          $display("ERROR at %0.3f ns: an output of u_bank%0d changed", $realtime, b);
      end
    end
  end

  // MAIN
  real window_start;
  real configured_at;
  int configured = 0;

  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("vcd=%s", vcd));

    // Quiet request, ring and test ports from time zero
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_step, req0_mem, req0_port, req0_op, req0_addr, req0_wdata, req0_be} = '0;
    {req1_step, req1_mem, req1_port, req1_op, req1_addr, req1_wdata, req1_be} = '0;
    {req2_step, req2_mem, req2_port, req2_op, req2_addr, req2_wdata, req2_be} = '0;
    {req3_step, req3_mem, req3_port, req3_op, req3_addr, req3_wdata, req3_be} = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_scan_in = 1'b0;
    foreach (taken[m]) taken[m] = 0;

    // RESETS
    // Both fall 10 ps after power-on and are released 0.2 ns after an edge of their own clock
    #0.01;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        repeat (cfg_reset_cycles) @(posedge cfg_clk);
        #0.2 cfg_rst_n = 1'b1;
      end
    join
    ring_idle(16);

    // CONFIGURATION
    for (int m = 0; m < MEMORIES; m++)
      send_descriptor(m);
    ring_idle(40);
    foreach (taken[m])
      if (taken[m] > 0) configured++;
    configured_at = $realtime;

    // IDLE WINDOW
    // Opens 0.2 ns after a rising clk edge and holds exactly idle_cycles rising and falling clk edges
    repeat (settle_cycles) @(posedge clk);
    #0.2;
    window_start = $realtime;
    window = 1'b1;
    // Level 2 takes the pins of the cells, which is where the power engine reads activity
    $dumpfile(vcd);
    $dumpvars(2, dut);
    #(idle_cycles * clk_ns);
    $dumpflush;
    window = 1'b0;

    errors += core_faults + ring_faults + bank_changes;
    $display("configuration: %0d of %0d descriptors taken, %0d headers missed, done at %0.3f ns", configured,
             MEMORIES, missed, configured_at);
    $display("idle window: %0d clk cycles of %0.3f ns from %0.3f ns to %0.3f ns, settle %0d cycles", idle_cycles,
             clk_ns, window_start, $realtime, settle_cycles);
    $display("window samples %0d, core faults %0d, ring faults %0d", window_cycles, core_faults, ring_faults);
    $display("partition outputs: %0d bits of %0d partitions, %0d changes in the window", BANK_OUTPUTS, BANKS,
             bank_changes);
    if (errors == 0 && configured == MEMORIES && window_cycles == idle_cycles)
      $display("IDLE BENCH PASS");
    else
      $display("IDLE BENCH FAIL");
    $finish;
  end

endmodule
