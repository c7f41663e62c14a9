`timescale 1ns/100fs

module idle_bank_tb;

  // SETTINGS
  int reset_cycles = 16;
  int settle_cycles = 100;
  int idle_cycles = 2000;
  string vcd = "idle.vcd";
  real clk_ns = 1.111;            // 1.111 ns needs the 100 fs step for its half period
  int errors = 0;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic        lane0_valid, lane1_valid, lane2_valid, lane3_valid;
  logic [1:0]  lane0_kind, lane1_kind, lane2_kind, lane3_kind;
  logic [9:0]  lane0_row, lane1_row, lane2_row, lane3_row;
  logic [63:0] lane0_wdata, lane1_wdata, lane2_wdata, lane3_wdata;
  logic [7:0]  lane0_be, lane1_be, lane2_be, lane3_be;
  logic [7:0]  lane0_step, lane1_step, lane2_step, lane3_step;
  logic [4:0]  lane0_mem, lane1_mem, lane2_mem, lane3_mem;
  logic [2:0]  lane0_mport, lane1_mport, lane2_mport, lane3_mport;
  logic [1:0]  lane0_order, lane1_order, lane2_order, lane3_order;
  logic        credit_queue;
  logic        offer0_valid, offer1_valid, offer2_valid, offer3_valid;
  logic [7:0]  offer0_step, offer1_step, offer2_step, offer3_step;
  logic [63:0] offer0_data, offer1_data, offer2_data, offer3_data;
  logic [4:0]  offer0_mem, offer1_mem, offer2_mem, offer3_mem;
  logic [2:0]  offer0_mport, offer1_mport, offer2_mport, offer3_mport;
  logic [1:0]  offer0_status, offer1_status, offer2_status, offer3_status;
  logic        take0, take1, take2, take3;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  mme_bank dut (.*);

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    forever #(clk_ns / 2) clk = ~clk;
  end

  // IDLE WINDOW CHECKS
  // Sampled at the falling edge. With no lane valid and no take, nothing is offered and no queue entry leaves.
  bit window = 1'b0;
  int window_cycles = 0;
  int unknown_outputs = 0;
  int busy_outputs = 0;

  always @(negedge clk) begin
    if (window) begin
      window_cycles++;
      if ($isunknown({credit_queue, offer0_valid, offer1_valid, offer2_valid, offer3_valid})) begin
        unknown_outputs++;
        if (unknown_outputs <= 3)
          $display("ERROR unknown credit or offer valid at %0.3f ns", $realtime);
      end else if ({credit_queue, offer0_valid, offer1_valid, offer2_valid, offer3_valid} != 5'b0) begin
        busy_outputs++;
        if (busy_outputs <= 3)
          $display("ERROR credit or offer valid set at %0.3f ns", $realtime);
      end
    end
  end

  // MAIN
  real window_start;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("vcd=%s", vcd));

    // Quiet lanes and takes from time zero
    {lane0_valid, lane1_valid, lane2_valid, lane3_valid} = '0;
    {lane0_kind, lane0_row, lane0_wdata, lane0_be, lane0_step, lane0_mem, lane0_mport, lane0_order} = '0;
    {lane1_kind, lane1_row, lane1_wdata, lane1_be, lane1_step, lane1_mem, lane1_mport, lane1_order} = '0;
    {lane2_kind, lane2_row, lane2_wdata, lane2_be, lane2_step, lane2_mem, lane2_mport, lane2_order} = '0;
    {lane3_kind, lane3_row, lane3_wdata, lane3_be, lane3_step, lane3_mem, lane3_mport, lane3_order} = '0;
    {take0, take1, take2, take3} = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // The partition's reset is synchronous, so clk runs through it
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (settle_cycles) @(posedge clk);

    // The window opens 0.2 ns after a rising edge and holds exactly idle_cycles rising and falling edges
    #0.2;
    window_start = $realtime;
    window = 1'b1;
    // Level 2 takes the pins of the cells, which is where the power engine reads activity
    $dumpfile(vcd);
    $dumpvars(2, dut);
    #(idle_cycles * clk_ns);
    $dumpflush;
    window = 1'b0;

    errors = unknown_outputs + busy_outputs;
    $display("idle window: %0d cycles of %0.3f ns from %0.3f ns to %0.3f ns, reset %0d cycles, settle %0d cycles",
             idle_cycles, clk_ns, window_start, $realtime, reset_cycles, settle_cycles);
    $display("window samples %0d, unknown %0d, busy %0d", window_cycles, unknown_outputs, busy_outputs);
    if (errors == 0 && window_cycles == idle_cycles)
      $display("IDLE BENCH PASS");
    else
      $display("IDLE BENCH FAIL");
    $finish;
  end

endmodule
