`timescale 1ns/100fs

module reset_check_tb;

  // SETTINGS
  // Reset lengths are counted in cycles of the domain's own clock. rst_n is asserted from power-on.
  int core_reset_cycles = 16;
  int cfg_reset_cycles = 8;
  int cfg_reset_start = 0;        // cfg_clk cycles before cfg_rst_n falls, 0 asserts it from power-on
  int cfg_clk_start = -1;         // clk cycles after rst_n rises at which cfg_clk starts, -1 from power-on
  int cfg_clk_stopped = 0;        // cfg_clk never starts
  int clk_start = -1;             // cfg_clk cycles after cfg_rst_n rises at which clk starts, -1 from power-on
  int clk_stopped = 0;            // clk never starts
  int same_edge = 0;              // both resets released just after one edge of both clocks
  int ring_known_edge = 3;        // first cfg_clk edge after cfg_rst_n falls at which ring outputs are known
  int expect_ring_samples = 1;
  int expect_core_samples = 1;
  int cut_offset = 0;             // clk edge of the configuration reset against a header's load edge
  int cut = 0;                    // a configuration reset alone at cut_offset, in operation
  int load_quarter = 0;           // quarter of the clk period after clk edge 0 in which the load edge falls
  int overlap = 0;                // both resets around memory 12's load, 1 core or 2 configuration released first
  int overlap_cfg_fall = 0;       // 0 with rst_n, 1 one clk cycle before rst_n rises, 2 after the load edge
  int overlap_core_cycles = 8;
  int overlap_cfg_cycles = 8;
  int overlap_applied = 0;        // memory 12's descriptor must be written after the core reset
  int idle_cycles = 200;
  int traffic = 1;
  int unknown_input = 0;          // 1 holds req2_valid at X, a bad input that must fail the check
  real cfg_phase = 0.24;          // cfg_clk rises at least 0.1 ns from clk rises, see CLOCKS
  int errors = 0;

  localparam real CLK_NS = 1.111;  // its half period needs the 100 fs step
  localparam real CFG_CLK_NS = 2.5;
  localparam int MEMORIES = 32;
  localparam int EARLY_FIRST = 16;  // memories of the headers sent while the core is in reset
  localparam int EARLY_MAX = 8;
  localparam int NODE_READY_EDGE = 12;  // first cfg_clk edge after cfg_rst_n rises at which a header can be taken

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n;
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
  bit core_out_of_reset = 1'b0;
  bit cfg_out_of_reset = 1'b0;
  bit cfg_clock_running = 1'b0;

  // A cfg_clk rise falls at one of four places in the clk period (2.25 clk cycles to one of cfg_clk), and
  // the four drift by 1 ps every 10 ns, since nine clk cycles last 9.999 ns. They start at least 0.1 ns from
  // a clk rise and reach one after about 1.7 us, so outside the shared-edge sequence a rise within 10 ps of
  // the other clock's is an error. A late clk starts 0.178 ns after a cfg_clk edge, which gives the same
  // four places.
  initial begin
    void'($value$plusargs("clk_start=%d", clk_start));
    void'($value$plusargs("clk_stopped=%d", clk_stopped));
    if (clk_stopped == 0) begin
      if (clk_start >= 0) begin
        wait (cfg_out_of_reset);
        repeat (clk_start) @(posedge cfg_clk);
        #0.178;
        $display("clk starts at %0.3f ns, %0d cfg_clk cycles after cfg_rst_n rises", $realtime, clk_start);
      end
      forever #(CLK_NS / 2) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("cfg_clk_start=%d", cfg_clk_start));
    void'($value$plusargs("cfg_clk_stopped=%d", cfg_clk_stopped));
    void'($value$plusargs("cfg_phase=%f", cfg_phase));
    if (cfg_clk_stopped == 0) begin
      if (cfg_clk_start >= 0) begin
        wait (core_out_of_reset);
        repeat (cfg_clk_start) @(posedge clk);
      end
      #(cfg_phase);
      cfg_clock_running = 1'b1;
      forever #(CFG_CLK_NS / 2) cfg_clk = ~cfg_clk;
    end
  end

  // SAMPLING
  // Core outputs are sampled from the sixth clk edge of the core reset, or from the first edge after it
  // ends if that comes sooner. Ring outputs are sampled from the stated cfg_clk edge after cfg_rst_n falls.
  // Both are read at the falling edge, when every register of the domain has settled.
  int core_edges = 0;
  int cfg_edges_since_fall = 0;
  bit cfg_fall_seen = 1'b0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  real cfg_last_rise = -1.0;
  real clk_last_rise = -1.0;
  int close_edges = 0;

  task automatic close_edge(string late, real gap);
    if (same_edge == 0) begin
      errors++;
      close_edges++;
      if (close_edges <= 3) begin
        $display("ERROR %s rises %0.4f ns after the other clock at %0.4f ns", late, gap, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    clk_last_rise = $realtime;
    if ($realtime - cfg_last_rise < 0.01) close_edge("clk", $realtime - cfg_last_rise);
    core_edges++;
    if (core_edges >= 6 || core_out_of_reset) core_checking = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_last_rise = $realtime;
    if ($realtime - clk_last_rise < 0.01) close_edge("cfg_clk", $realtime - clk_last_rise);
    if (cfg_fall_seen) cfg_edges_since_fall++;
    if (cfg_fall_seen && cfg_edges_since_fall >= ring_known_edge) ring_checking = 1'b1;
  end

  always @(negedge cfg_rst_n) cfg_fall_seen = 1'b1;

  int unknown_count[string];

  // The first three samples of each signal are printed, the rest only counted
  task automatic report_unknown(string name, logic [63:0] value, string domain);
    errors++;
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    unknown_count[name]++;
    if (unknown_count[name] <= 3) begin
      $display("UNKNOWN %s = %0b at %0.3f ns, %s, rst_n %b cfg_rst_n %b", name, value, $realtime, domain, rst_n,
               cfg_rst_n);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(req0_ready)) report_unknown("req0_ready", req0_ready, "clk");
      if ($isunknown(req1_ready)) report_unknown("req1_ready", req1_ready, "clk");
      if ($isunknown(req2_ready)) report_unknown("req2_ready", req2_ready, "clk");
      if ($isunknown(req3_ready)) report_unknown("req3_ready", req3_ready, "clk");
      if ($isunknown(ret0_valid)) report_unknown("ret0_valid", ret0_valid, "clk");
      if ($isunknown(ret1_valid)) report_unknown("ret1_valid", ret1_valid, "clk");
      if ($isunknown(ret2_valid)) report_unknown("ret2_valid", ret2_valid, "clk");
      if ($isunknown(ret3_valid)) report_unknown("ret3_valid", ret3_valid, "clk");
      if ($isunknown(ret0_status)) report_unknown("ret0_status", ret0_status, "clk");
      if ($isunknown(ret1_status)) report_unknown("ret1_status", ret1_status, "clk");
      if ($isunknown(ret2_status)) report_unknown("ret2_status", ret2_status, "clk");
      if ($isunknown(ret3_status)) report_unknown("ret3_status", ret3_status, "clk");
      if ($isunknown(probe_desc_write)) report_unknown(PROBE_DESC_WRITE, probe_desc_write, "clk");
      if ($isunknown(probe_entry_enable)) report_unknown("table entry write enables", probe_entry_enable, "clk");
      if ($isunknown(probe_desc_valid)) report_unknown("descriptor valid bits", probe_desc_valid, "clk");
    end
  end

  always @(negedge cfg_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", ring_out_valid, "cfg_clk");
      if ($isunknown(ring_out_first)) report_unknown("ring_out_first", ring_out_first, "cfg_clk");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report_unknown("ring_out_data", ring_out_data, "cfg_clk");
    end
  end

  // DESCRIPTOR WRITES
  // Counted at the falling edge from the entries' clock gate enables, which take the write at the next
  // rising edge. The enables include the core reset, so only edges after it are counted. Before the reset
  // has reached the table a random start can show a write, which the reset then clears.
  int writes = 0;
  int written[MEMORIES];

  always @(negedge clk) begin
    if (core_out_of_reset && probe_core_reset === 1'b0) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (probe_entry_enable[m] === 1'b1) begin
          writes++;
          written[m]++;
          $display("descriptor write to memory %0d at %0.3f ns", m, $realtime);
        end
      end
    end
  end

  // CROSSING ASSERTIONS
  // Taken from the probes, and left out where the view has no such points. Each synchronizer's output
  // must equal its input as sampled two rising edges of its own clock before, which a synchronizer one
  // stage short breaks at every change of its input. The acknowledge may rise only at the clk edge that
  // takes a descriptor write strobe, so it never acknowledges a request that was not written. An
  // acknowledge that turns unknown counts as a rise, since in silicon it may be one.
  localparam int SYNCHRONIZERS = 2;
  int sync_edges[SYNCHRONIZERS] = '{0, 0};
  int sync_errors[SYNCHRONIZERS] = '{0, 0};

  for (genvar s = 0; s < SYNCHRONIZERS; s++) begin : g_sync_check
    localparam string NAME = s == 0 ? "u_cfg_cdc.u_cfg_running_sync" : "u_cfg_cdc.u_core_released_sync";
    localparam string CLOCK = s == 0 ? "clk" : "cfg_clk";
    logic input_last;
    logic input_before;

    always @(posedge probe_sync_clock[s]) begin
      if (PROBE_CROSSING) begin
        if (sync_edges[s] >= 2 && probe_sync_output[s] !== input_before) begin
          errors++;
          sync_errors[s]++;
          if (sync_errors[s] <= 3) begin
            $display("ERROR %s output %b before the %s edge at %0.3f ns, its input was %b two edges earlier",
                     NAME, probe_sync_output[s], CLOCK, $realtime, input_before);
          end
        end
        input_before = input_last;
        input_last = probe_sync_input[s];
        sync_edges[s]++;
      end
    end
  end

  int ack_edges = 0;
  int ack_rises = 0;
  int ack_errors = 0;
  logic ack_before;
  logic write_before;
  real ack_edge_time;

  always @(posedge probe_sync_clock[0]) begin
    if (PROBE_CROSSING) begin
      if (ack_edges >= 1 && ack_before === 1'b0 && probe_ack !== 1'b0) begin
        if (write_before === 1'b1) begin
          ack_rises++;
        end else begin
          errors++;
          ack_errors++;
          if (ack_errors <= 3) begin
            $display("ERROR u_cfg_cdc acknowledge rose to %b at the clk edge at %0.3f ns with desc_write %b",
                     probe_ack, ack_edge_time, write_before);
          end
        end
      end
      ack_before = probe_ack;
      write_before = probe_desc_write;
      ack_edge_time = $realtime;
      ack_edges++;
    end
  end

  // RING OUTPUT
  // A header for this engine leaves taken (hop count 0, taken set) exactly when the descriptor is to be
  // written, or missed (hop count 63, taken clear).
  int taken[MEMORIES];
  int taken_total = 0;
  int missed[MEMORIES];
  int forwarded_other = 0;

  always @(negedge cfg_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_first === 1'b1 && !$isunknown(ring_out_data)
        && ring_out_data[24:21] == 4'd0) begin
      if (ring_out_data[25] === 1'b1) begin
        taken[ring_out_data[20:16]]++;
        taken_total++;
        $display("header for memory %0d taken at %0.3f ns", ring_out_data[20:16], $realtime);
      end else if (ring_out_data[31:26] === 6'd63) begin
        missed[ring_out_data[20:16]]++;
        $display("header for memory %0d missed at %0.3f ns", ring_out_data[20:16], $realtime);
      end else if (ring_out_data[31:26] !== 6'd0) begin
        forwarded_other++;
      end
    end
  end

  // HEADERS WHILE THE CORE IS IN RESET
  // The node judges a header at the cfg_clk edge after it is put on the ring. One that meets rst_n low there
  // must leave missed, since the core has never been ready. Before NODE_READY_EDGE the crossing still counts
  // as busy after the configuration reset and misses every header, so only later ones test the core's state.
  bit early_sent[MEMORIES];
  bit early_in_reset[MEMORIES];
  bit early_node_ready[MEMORIES];
  int cfg_edges_since_release = 0;

  always @(posedge cfg_clk) begin
    if (cfg_out_of_reset) cfg_edges_since_release++;
    if (ring_in_valid === 1'b1 && ring_in_first === 1'b1 && ring_in_data[31:26] == 6'd0
        && ring_in_data[20:16] >= EARLY_FIRST && ring_in_data[20:16] < EARLY_FIRST + EARLY_MAX) begin
      early_sent[ring_in_data[20:16]] = 1'b1;
      early_in_reset[ring_in_data[20:16]] = !core_out_of_reset;
      early_node_ready[ring_in_data[20:16]] = cfg_edges_since_release >= NODE_READY_EDGE;
    end
  end

  // RETURNS
  int returns = 0;
  logic [63:0] return_data[4][MEMORIES];
  logic [1:0] return_status[4][MEMORIES];

  always @(negedge clk) begin
    if (ret0_valid === 1'b1) begin returns++; return_data[0][ret0_mem] = ret0_data; return_status[0][ret0_mem] = ret0_status; end
    if (ret1_valid === 1'b1) begin returns++; return_data[1][ret1_mem] = ret1_data; return_status[1][ret1_mem] = ret1_status; end
  end

  // RESETS
  task automatic core_reset_sequence();
    repeat (core_reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  endtask

  task automatic cfg_reset_sequence();
    if (cfg_clk_stopped != 0) return;
    if (cfg_reset_start > 0) begin
      repeat (cfg_reset_start) @(posedge cfg_clk);
      #0.2 cfg_rst_n = 1'b0;
    end
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b1;
    cfg_out_of_reset = 1'b1;
  endtask

  // Both released 0.2 ns after the first edge that both clocks share once each reset has had its cycles.
  // The rises meet once in 2500 clk cycles, so cfg_phase must put one within the next nine clk edges.
  task automatic same_edge_sequence();
    int searched = 0;
    repeat (core_reset_cycles) @(posedge clk);
    wait (cfg_clock_running);
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    do begin
      @(posedge clk);
      #0.1;
      searched++;
      if (searched > 9) begin
        $display("RESET CHECK FAIL: no edge shared by both clocks at %0.3f ns", $realtime);
        $error("no shared edge");
        $finish;
      end
    end while ($realtime - 0.1 - cfg_last_rise > 0.001 || $realtime - 0.1 - cfg_last_rise < -0.001);
    #0.1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_out_of_reset = 1'b1;
    cfg_out_of_reset = 1'b1;
    $display("both resets released at %0.3f ns, after the edge at %0.3f ns", $realtime, cfg_last_rise);
  endtask

  // RING MASTER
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

  // Successive cfg_clk edges step about a quarter of a clk period, so one of four packet starts suits
  task automatic place_load(output real load_edge, output real lag);
    for (int wait_cycles = 0; wait_cycles <= 8; wait_cycles++) begin
      load_edge = cfg_last_rise + 4 * CFG_CLK_NS;
      lag = load_edge - clk_last_rise;
      lag = lag - CLK_NS * $floor(lag / CLK_NS);
      if (int'($floor(lag / (CLK_NS / 4))) == load_quarter) break;
      ring_idle(1);
    end
  endtask

  task automatic cut_reset();
    real load_edge;
    real lag;
    real fall;
    real cfg_gap;
    place_load(load_edge, lag);
    fall = load_edge - lag + cut_offset * CLK_NS + 0.2;
    cfg_gap = fall - cfg_last_rise;
    cfg_gap = cfg_gap - CFG_CLK_NS * $floor(cfg_gap / CFG_CLK_NS);
    if (int'($floor(lag / (CLK_NS / 4))) != load_quarter || fall <= $realtime || cfg_gap < 0.01
        || cfg_gap > CFG_CLK_NS - 0.01) begin
      errors++;
      $display("ERROR configuration reset not placed: load edge %0.3f ns after clk edge 0, fall at %0.3f ns", lag,
               fall);
      return;
    end
    fork
      begin
        #(fall - $realtime);
        cfg_rst_n = 1'b0;
        $display("configuration reset at %0.3f ns, clk edge %0d from the load edge at %0.3f ns, %0.3f ns after edge 0",
                 $realtime, cut_offset, load_edge, lag);
        repeat (6) @(posedge cfg_clk);
        #0.2 cfg_rst_n = 1'b1;
      end
    join_none
  endtask

  // OVERLAPPING RESETS
  // rst_n falls 0.2 ns after the cfg_clk edge at which the node takes memory 12's header, two edges before
  // its load, and is held for overlap_core_cycles clk cycles. cfg_rst_n falls with it, 0.2 ns after the clk
  // edge one cycle before rst_n rises, or 0.2 ns after the load edge, and is held for overlap_cfg_cycles
  // cfg_clk cycles. The request can outlast the configuration reset's clearing only in the second case, so
  // only there is it still seen by the core when the core reset ends.
  bit overlap_core_released = 1'b0;
  bit overlap_done = 1'b0;
  real core_fall_at = -1.0;
  real core_rise_at = -1.0;
  real cfg_fall_at = -1.0;
  real cfg_rise_at = -1.0;

  task automatic overlap_resets();
    real load_edge;
    real lag;
    place_load(load_edge, lag);
    if (int'($floor(lag / (CLK_NS / 4))) != load_quarter) begin
      errors++;
      $display("ERROR overlapping resets not placed: load edge %0.3f ns after clk edge 0", lag);
      overlap_core_released = 1'b1;
      overlap_done = 1'b1;
      return;
    end
    fork
      begin
        #(load_edge - 2 * CFG_CLK_NS + 0.2 - $realtime);
        rst_n = 1'b0;
        core_fall_at = $realtime;
        $display("core reset at %0.3f ns, 0.2 ns after memory 12's header entered the node, load edge at %0.3f ns",
                 $realtime, load_edge);
        fork
          begin
            repeat (overlap_core_cycles) @(posedge clk);
            #0.2 rst_n = 1'b1;
            core_rise_at = $realtime;
            overlap_core_released = 1'b1;
          end
          begin
            if (overlap_cfg_fall == 1) begin
              repeat (overlap_core_cycles - 1) @(posedge clk);
              #0.2;
            end else if (overlap_cfg_fall == 2) begin
              #(load_edge + 0.2 - $realtime);
            end
            cfg_rst_n = 1'b0;
            cfg_fall_at = $realtime;
            repeat (overlap_cfg_cycles) @(posedge cfg_clk);
            #0.2 cfg_rst_n = 1'b1;
            cfg_rise_at = $realtime;
          end
        join
        $display("core reset from %0.3f to %0.3f ns, configuration reset from %0.3f to %0.3f ns", core_fall_at,
                 core_rise_at, cfg_fall_at, cfg_rise_at);
        overlap_done = 1'b1;
      end
    join_none
  endtask

  function automatic bit [31:0] header(int hop, int index);
    // hop [31:26], taken [25], command [24:21], index [20:16], valid, mode, ilog, nports_m1, base_bank
    return {6'(hop), 1'b0, 4'd0, 5'(index), 1'b1, 1'b0, 2'd0, 3'd0, 3'd0, 6'd0};
  endfunction

  // Word 0 is taken at the next cfg_clk edge and word 2, the load, at the third. With cut set, the packet
  // waits until its load edge falls in quarter load_quarter of the clk period after a clk edge, edge 0.
  // The configuration reset then falls 0.2 ns after clk edge cut_offset and is held for six cfg_clk
  // cycles. With overlap set, both resets are placed the same way, see OVERLAPPING RESETS. Called 0.2 ns
  // after a cfg_clk edge.
  task automatic ring_packet(int hop, int index, int depth, bit with_cut = 1'b0, bit with_overlap = 1'b0);
    if (with_cut) cut_reset();
    if (with_overlap) overlap_resets();
    @(posedge cfg_clk);
    #0.2;
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = header(hop, index);
    ring_word(1'b0, {8'd0, 14'(depth), 10'd0});
    ring_word(1'b0, 32'd0);
    ring_idle(1);
  endtask

  // A header for this engine is sent again until it leaves taken, as the ring's master does. It is sent
  // long after both resets, so a miss is an error too.
  task automatic send_descriptor(int index, int depth);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int taken_before = taken[index];
      ring_packet(0, index, depth);
      ring_idle(8);
      if (taken[index] > taken_before) return;
      errors++;
      $display("ERROR header for memory %0d missed after both resets, attempt %0d", index, attempt + 1);
      ring_idle(12);
    end
    errors++;
    $display("ERROR descriptor for memory %0d never taken", index);
  endtask

  // REQUESTS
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

  // READ STREAMS
  // Reads of word 3 on clusters 0 and 1, one step each, the next driven after every edge that takes one. A
  // transfer completes at the rising edge after a falling edge with valid and ready both 1.
  bit stream_stop = 1'b0;
  int stream_step[2] = '{0, 0};
  bit will_accept[2] = '{1'b0, 1'b0};

  always @(negedge clk) begin
    will_accept[0] = req0_valid === 1'b1 && req0_ready === 1'b1;
    will_accept[1] = req1_valid === 1'b1 && req1_ready === 1'b1;
  end

  task automatic drive_read(int cluster, int mem, bit valid);
    case (cluster)
      0: begin req0_valid = valid; req0_op = 3'd1; req0_mem = 5'(mem); req0_step = 8'(stream_step[0]); req0_addr = 13'd3; end
      1: begin req1_valid = valid; req1_op = 3'd1; req1_mem = 5'(mem); req1_step = 8'(stream_step[1]); req1_addr = 13'd3; end
      default: ;
    endcase
  endtask

  task automatic stream_reads(int cluster, int mem);
    @(posedge clk);
    #0.2;
    drive_read(cluster, mem, 1'b1);
    forever begin
      @(posedge clk);
      #0.2;
      if (will_accept[cluster]) begin
        stream_step[cluster]++;
        if (stream_stop) begin
          drive_read(cluster, mem, 1'b0);
          return;
        end
        drive_read(cluster, mem, 1'b1);
      end
    end
  endtask

  // RETURNS ACROSS THE OVERLAP
  // Reads in flight are lost from the third clk edge after rst_n falls, so no return may follow until the
  // first read after the reset comes back. That read finds its memory invalid and returns ERROR.
  int returns_before_reset[2] = '{0, 0};
  int returns_after_reset[2] = '{0, 0};

  task automatic stream_return(int port, logic [1:0] status, logic [63:0] data);
    if (core_fall_at < 0.0) begin
      if (status === 2'd0) returns_before_reset[port]++;
    end else if (!overlap_core_released) begin
      if ($realtime > core_fall_at + 3 * CLK_NS) begin
        errors++;
        $display("ERROR return on port %0d at %0.3f ns, within the core reset", port, $realtime);
      end
    end else begin
      returns_after_reset[port]++;
      if (returns_after_reset[port] == 1) begin
        $display("first return on port %0d after the core reset at %0.3f ns: status %b data %h", port, $realtime,
                 status, data);
        if (status !== 2'd1 || data !== 64'd0) begin
          errors++;
          $display("ERROR first return on port %0d after the core reset has status %b, expected ERROR with zero data",
                   port, status);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (overlap != 0) begin
      if (ret0_valid === 1'b1) stream_return(0, ret0_status, ret0_data);
      if (ret1_valid === 1'b1) stream_return(1, ret1_status, ret1_data);
    end
  end

  // FIRST CYCLES AFTER THE CORE RESET
  // rst_n rises 0.2 ns after a clk edge, so every ready must rise right after the fourth edge and the reads
  // held on clusters 0 and 1 must complete at the fifth, whatever the configuration reset does. Every
  // descriptor is invalid then. Called when rst_n rises.
  task automatic check_core_release();
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count < 4 && {req3_ready, req2_ready, req1_ready, req0_ready} !== 4'b0000) begin
        errors++;
        $display("ERROR ready %b after clk edge %0d from the end of rst_n", {req3_ready, req2_ready, req1_ready,
                 req0_ready}, edge_count);
      end
    end
    $display("after clk edge 4 from the end of rst_n: ready %b, held reads %b, valid bits %h, cfg_rst_n %b",
             {req3_ready, req2_ready, req1_ready, req0_ready}, {req1_valid, req0_valid}, probe_desc_valid, cfg_rst_n);
    if ({req3_ready, req2_ready, req1_ready, req0_ready} !== 4'b1111) begin
      errors++;
      $display("ERROR ready not 1 on every port after clk edge 4 from the end of rst_n");
    end
    if ({req1_valid, req0_valid} !== 2'b11) begin
      errors++;
      $display("ERROR no read held on clusters 0 and 1 at the end of the core reset");
    end
    if (probe_desc_valid !== '0) begin
      errors++;
      $display("ERROR descriptor valid bits %h after the core reset", probe_desc_valid);
    end
  endtask

  // Packets while the core is in reset, each for a memory of its own, until the core leaves reset. The node
  // itself leaves reset four cfg_clk edges after cfg_rst_n rises, and the first header reaches it at the
  // fifth.
  task automatic early_packets(int count);
    ring_idle(3);
    for (int k = 0; k < count && !core_out_of_reset; k++) begin
      ring_packet(0, EARLY_FIRST + k, 16);
    end
    ring_idle(8);
  endtask

  task automatic expect_return(int port, int mem, logic [1:0] status, logic [63:0] data);
    if (return_status[port][mem] !== status || (status == 2'd0 && return_data[port][mem] !== data)) begin
      errors++;
      $display("ERROR return on port %0d for memory %0d: status %b data %h, expected status %b", port, mem,
               return_status[port][mem], return_data[port][mem], status);
    end
  endtask

  // MAIN
  bit resets_done = 1'b0;
  int descriptors_sent = 0;
  int cut_taken = 0;
  int cut_written = 0;
  int step_base = 0;
  int written_before_overlap[MEMORIES];
  int dropped[MEMORIES];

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
    foreach (written[m]) begin
      written[m] = 0;
      taken[m] = 0;
      missed[m] = 0;
      written_before_overlap[m] = 0;
      dropped[m] = 0;
    end

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    void'($value$plusargs("cfg_reset_start=%d", cfg_reset_start));
    void'($value$plusargs("same_edge=%d", same_edge));
    void'($value$plusargs("ring_known_edge=%d", ring_known_edge));
    void'($value$plusargs("expect_ring_samples=%d", expect_ring_samples));
    void'($value$plusargs("expect_core_samples=%d", expect_core_samples));
    void'($value$plusargs("cut=%d", cut));
    void'($value$plusargs("cut_offset=%d", cut_offset));
    void'($value$plusargs("load_quarter=%d", load_quarter));
    void'($value$plusargs("overlap=%d", overlap));
    void'($value$plusargs("overlap_cfg_fall=%d", overlap_cfg_fall));
    void'($value$plusargs("overlap_core_cycles=%d", overlap_core_cycles));
    void'($value$plusargs("overlap_cfg_cycles=%d", overlap_cfg_cycles));
    void'($value$plusargs("overlap_applied=%d", overlap_applied));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("traffic=%d", traffic));
    void'($value$plusargs("unknown_input=%d", unknown_input));

    // The synchronizers' models clear on the falling edge of the pin, where the cells act on its level, so
    // both resets fall 10 ps after power-on. From a random start, with no edge, a synchronizer whose clock
    // has not started would keep its random value.
    cfg_rst_n = 1'b1;
    #0.01;
    rst_n = 1'b0;
    if (cfg_reset_start == 0) cfg_rst_n = 1'b0;
    $display("core reset %0d cycles, configuration reset %0d cycles from cycle %0d, cfg_clk %s, probes %s",
             core_reset_cycles, cfg_reset_cycles, cfg_reset_start,
             cfg_clk_stopped != 0 ? "stopped" : cfg_clk_start < 0 ? "from power-on" : $sformatf(
             "from %0d clk cycles after the core reset", cfg_clk_start), PROBE_VIEW);
    if (clk_stopped != 0) begin
      $display("clk stopped throughout, so the core never leaves reset and its outputs are not sampled");
    end else if (clk_start >= 0) begin
      $display("clk from %0d cfg_clk cycles after the configuration reset", clk_start);
    end
    $display("ring outputs sampled from cfg_clk edge %0d after cfg_rst_n falls", ring_known_edge);

    if (unknown_input != 0) req2_valid = 1'bx;

    fork
      begin
        if (same_edge != 0) begin
          same_edge_sequence();
        end else begin
          fork
            core_reset_sequence();
            cfg_reset_sequence();
          join
        end
        resets_done = 1'b1;
      end
    join_none

    // RING TRAFFIC IN THE CORE RESET
    // With the configuration side released first, packets are sent from its release until the core's.
    if (clk_start >= 0 || clk_stopped != 0) begin
      wait (cfg_out_of_reset);
      early_packets(clk_stopped != 0 ? 4 : EARLY_MAX);
    end

    // IDLE AFTER RESET
    if (clk_stopped == 0) begin
      wait (resets_done);
      repeat (idle_cycles) @(posedge clk);
    end

    // RING TRAFFIC
    // A packet for a later engine, then descriptor writes to memories 5 and 6. With cut set, memory 12's
    // packet meets a configuration reset alone, and is sent again if it was not taken.
    if (traffic != 0 && cfg_clk_stopped == 0 && clk_stopped == 0) begin
      ring_packet(3, 7, 64);
      ring_idle(4);
      send_descriptor(5, 64);
      send_descriptor(6, 32);
      descriptors_sent = 2;
      ring_idle(40);

      if (cut != 0) begin
        ring_packet(0, 12, 16, 1'b1);
        ring_idle(40);
        cut_taken = taken[12];
        cut_written = written[12];
        $display("memory 12 across the configuration reset: taken %0d, written %0d", cut_taken, cut_written);
        if (cut_taken != cut_written) begin
          errors++;
          $display("ERROR memory 12 taken %0d times and written %0d times across the configuration reset",
                   cut_taken, cut_written);
        end
        if (cut_taken == 0) send_descriptor(12, 16);
        descriptors_sent++;
        ring_idle(40);
      end

      // OVERLAPPING RESETS IN OPERATION
      // Memory 12's header is taken just before both resets, with reads of memories 5 and 6 streaming on
      // clusters 0 and 1. The master loads 5, 6 and a dropped 12 again once both resets have ended.
      if (overlap != 0) begin
        req0_wdata = 64'h0123_4567_89AB_CDEF;
        req1_wdata = 64'h0FED_CBA9_8765_4321;
        request(0, 2, 5, 1, 3);
        request(1, 2, 6, 1, 3);
        stream_step = '{2, 2};
        fork
          stream_reads(0, 5);
          stream_reads(1, 6);
        join_none
        repeat (40) @(posedge clk);
        ring_idle(1);
        ring_packet(0, 12, 16, 1'b0, 1'b1);
        descriptors_sent++;
        foreach (written[m]) written_before_overlap[m] = written[m];
        wait (overlap_core_released);
        if (core_rise_at > 0.0) check_core_release();
        wait (overlap_done);
        ring_idle(40);
        stream_stop = 1'b1;

        // ORDER AND OUTCOME
        // The core counts as seeing the configuration side out of reset at the end of its own reset when
        // cfg_rst_n rose at least two cfg_clk and three clk cycles before that end, and as seeing it in
        // reset when cfg_rst_n fell at least three clk cycles before it and rose after it.
        if (overlap == 2 && cfg_rise_at + 2 * CFG_CLK_NS + 3 * CLK_NS > core_rise_at + 4 * CLK_NS) begin
          errors++;
          $display("ERROR configuration reset not released first: cfg_rst_n rises at %0.3f ns", cfg_rise_at);
        end
        if (overlap == 1 && (cfg_fall_at + 3 * CLK_NS > core_rise_at + 4 * CLK_NS
                             || cfg_rise_at < core_rise_at + 4 * CLK_NS)) begin
          errors++;
          $display("ERROR core reset not released first inside the configuration reset: cfg_rst_n %0.3f to %0.3f ns",
                   cfg_fall_at, cfg_rise_at);
        end
        $display("memory 12 across both resets: taken %0d, written %0d, expected written %0d", taken[12], written[12],
                 overlap_applied);
        if (taken[12] != 1) begin
          errors++;
          $display("ERROR memory 12's header left taken %0d times before both resets, expected once", taken[12]);
        end
        if (written[12] != overlap_applied) begin
          errors++;
          $display("ERROR memory 12 written %0d times after both resets, expected %0d", written[12], overlap_applied);
        end
        dropped[12] = 1 - overlap_applied;
        $display("returns before the core reset %0d and %0d, after it %0d and %0d", returns_before_reset[0],
                 returns_before_reset[1], returns_after_reset[0], returns_after_reset[1]);
        if (returns_before_reset[0] == 0 || returns_before_reset[1] == 0 || returns_after_reset[0] == 0
            || returns_after_reset[1] == 0) begin
          errors++;
          $display("ERROR reads on clusters 0 and 1 not returned both before and after the core reset");
        end

        repeat (40) @(posedge clk);
        send_descriptor(5, 64);
        send_descriptor(6, 32);
        descriptors_sent += 2;
        if (written[12] == 0) begin
          send_descriptor(12, 16);
          descriptors_sent++;
        end
        ring_idle(40);
        step_base = stream_step[0] > stream_step[1] ? stream_step[0] : stream_step[1];
      end
    end

    // REQUESTS
    // A write and a read of memory 5, and a read of memory 9, which no packet wrote
    if (traffic != 0 && clk_stopped == 0) begin
      req0_wdata = 64'h0123_4567_89AB_CDEF;
      if (descriptors_sent > 0) request(0, 2, 5, step_base + 1, 3);
      request(0, 1, 5, step_base + 2, 3);
      request(1, 1, 9, step_base + 1, 0);
      repeat (60) @(posedge clk);
      expect_return(0, 5, descriptors_sent > 0 ? 2'd0 : 2'd1, 64'h0123_4567_89AB_CDEF);
      expect_return(1, 9, 2'd1, 64'd0);
    end

    // HEADERS IN THE CORE RESET AGAINST THE RING OUTPUT
    // A header that reached the node just after rst_n rose may leave either way, and is then a descriptor
    // sent like the others.
    if (clk_start >= 0 || clk_stopped != 0) begin
      int in_reset;
      int node_ready;
      in_reset = 0;
      node_ready = 0;
      for (int m = EARLY_FIRST; m < EARLY_FIRST + EARLY_MAX; m++) begin
        if (early_sent[m] && early_in_reset[m]) begin
          in_reset++;
          if (early_node_ready[m]) node_ready++;
          if (taken[m] != 0 || missed[m] != 1) begin
            errors++;
            $display("ERROR header for memory %0d reached the node in the core reset and left taken %0d, missed %0d",
                     m, taken[m], missed[m]);
          end
        end else if (early_sent[m]) begin
          descriptors_sent += taken[m];
        end
      end
      $display("headers in the core reset %0d, %0d of them once the crossing was no longer busy", in_reset,
               node_ready);
      if (node_ready == 0) begin
        errors++;
        $display("ERROR no header reached the node in the core reset once the crossing was no longer busy");
      end
    end

    // DESCRIPTORS AGAINST PACKETS
    // Every descriptor write must come from a header that left taken, and every memory written since the
    // last core reset must be valid, with no other. With clk stopped the table has never been reset and is
    // not read. A header taken before overlapping resets may be dropped as stated.
    for (int m = 0; m < MEMORIES; m++) begin
      if (written[m] != taken[m] - dropped[m]) begin
        errors++;
        $display("ERROR memory %0d written %0d times, taken %0d times", m, written[m], taken[m]);
      end
      if (clk_stopped == 0 && probe_desc_valid[m] !== (written[m] > written_before_overlap[m])) begin
        errors++;
        $display("ERROR memory %0d valid bit %b after %0d writes", m, probe_desc_valid[m], written[m]);
      end
    end
    if (traffic != 0 && taken_total != descriptors_sent) begin
      errors++;
      $display("ERROR %0d headers taken for %0d descriptors sent", taken_total, descriptors_sent);
    end
    $display("descriptor writes %0d, headers taken %0d, descriptors sent %0d, returns %0d", writes, taken_total,
             descriptors_sent, returns);

    // CROSSING ASSERTIONS RUN
    if (PROBE_CROSSING) begin
      $display("crossing assertions: synchronizer edges clk %0d, cfg_clk %0d; acknowledges %0d", sync_edges[0],
               sync_edges[1], ack_rises);
      if ((expect_core_samples != 0 && sync_edges[0] < 3) || (expect_ring_samples != 0 && sync_edges[1] < 3)) begin
        errors++;
        $display("ERROR crossing assertions saw too few edges of a running clock");
      end
    end else begin
      $display("crossing assertions: left out, %s", PROBE_CROSSING_NOTE);
    end

    // SAMPLES BY DOMAIN
    $display("samples: clk %0d, cfg_clk %0d", core_samples, ring_samples);
    if (expect_core_samples != 0 && core_samples == 0) begin
      errors++;
      $display("ERROR no sample of the core's outputs");
    end
    if (expect_core_samples == 0 && core_samples != 0) begin
      errors++;
      $display("ERROR core outputs sampled in a sequence that states none");
    end
    if (expect_ring_samples != 0 && ring_samples == 0) begin
      errors++;
      $display("ERROR no sample of the ring outputs");
    end
    if (expect_ring_samples == 0 && ring_samples != 0) begin
      errors++;
      $display("ERROR ring outputs sampled in a sequence that states none");
    end

    if (errors != 0) begin
      foreach (unknown_count[name]) $display("unknown samples of %s: %0d", name, unknown_count[name]);
      $display("RESET CHECK FAIL: %0d errors", errors);
      $error("reset check failed");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

  // A watchdog, since a port left in reset would hang the request task
  initial begin
    #(60000);
    $display("RESET CHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
