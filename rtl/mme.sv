// Top level of the design-memory model engine.
module mme
  import mme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [7:0]  req0_step,
  input  logic [4:0]  req0_mem,
  input  logic [2:0]  req0_port,
  input  logic [2:0]  req0_op,
  input  logic [12:0] req0_addr,
  input  logic [63:0] req0_wdata,
  input  logic [7:0]  req0_be,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [7:0]  req1_step,
  input  logic [4:0]  req1_mem,
  input  logic [2:0]  req1_port,
  input  logic [2:0]  req1_op,
  input  logic [12:0] req1_addr,
  input  logic [63:0] req1_wdata,
  input  logic [7:0]  req1_be,
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [7:0]  req2_step,
  input  logic [4:0]  req2_mem,
  input  logic [2:0]  req2_port,
  input  logic [2:0]  req2_op,
  input  logic [12:0] req2_addr,
  input  logic [63:0] req2_wdata,
  input  logic [7:0]  req2_be,
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [7:0]  req3_step,
  input  logic [4:0]  req3_mem,
  input  logic [2:0]  req3_port,
  input  logic [2:0]  req3_op,
  input  logic [12:0] req3_addr,
  input  logic [63:0] req3_wdata,
  input  logic [7:0]  req3_be,
  output logic        ret0_valid,
  output logic [63:0] ret0_data,
  output logic [4:0]  ret0_mem,
  output logic [2:0]  ret0_port,
  output logic [1:0]  ret0_status,
  output logic        ret1_valid,
  output logic [63:0] ret1_data,
  output logic [4:0]  ret1_mem,
  output logic [2:0]  ret1_port,
  output logic [1:0]  ret1_status,
  output logic        ret2_valid,
  output logic [63:0] ret2_data,
  output logic [4:0]  ret2_mem,
  output logic [2:0]  ret2_port,
  output logic [1:0]  ret2_status,
  output logic        ret3_valid,
  output logic [63:0] ret3_data,
  output logic [4:0]  ret3_mem,
  output logic [2:0]  ret3_port,
  output logic [1:0]  ret3_status,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        cfg_scan_in,   // stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_scan_out
);

  // RESETS
  // Each synchronizer is followed by two plain flops, and every reset in the domain, the
  // partitions' rst_n included, is taken from the second one.
  logic core_rst_n_sync;
  logic core_rst_n_q1;
  logic core_rst_n_q2;
  logic core_reset;
  logic cfg_rst_n_sync;
  logic cfg_rst_n_q1;
  logic cfg_rst_n_q2;
  logic cfg_reset;

  mme_reset_sync u_core_reset_sync (
    .clk (clk),
    .rst_n_in (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n_q1 <= core_rst_n_sync;
    core_rst_n_q2 <= core_rst_n_q1;
  end

  assign core_reset = !core_rst_n_q2;

  mme_reset_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_sync)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n_q1 <= cfg_rst_n_sync;
    cfg_rst_n_q2 <= cfg_rst_n_q1;
  end

  assign cfg_reset = !cfg_rst_n_q2;

  // CONFIGURATION
  logic        load;
  logic [4:0]  load_index;
  descriptor_t load_desc;
  logic        xfer_idle;
  logic        core_ready;
  logic        desc_write;
  logic [4:0]  desc_write_index;
  descriptor_t desc_write_data;

  mme_cfg_node u_cfg_node (
    .cfg_clk (cfg_clk),
    .cfg_rst (cfg_reset),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data (ring_out_data),
    .xfer_idle (xfer_idle),
    .core_ready (core_ready),
    .load (load),
    .load_index (load_index),
    .load_desc (load_desc)
  );

  mme_cfg_cdc u_cfg_cdc (
    .cfg_clk (cfg_clk),
    .cfg_rst (cfg_reset),
    .clk (clk),
    .rst (core_reset),
    .cfg_rst_n_sync (cfg_rst_n_sync),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en (scan_en),
    .load (load),
    .load_index (load_index),
    .load_desc (load_desc),
    .xfer_idle (xfer_idle),
    .core_ready (core_ready),
    .desc_write (desc_write),
    .desc_write_index (desc_write_index),
    .desc_write_data (desc_write_data)
  );

  // REQUEST PORTS
  localparam int RANKS = 1 << RANK_W;

  logic [PORTS-1:0][MEM_W-1:0]   lookup_mem;
  descriptor_t [PORTS-1:0]       lookup_desc;
  logic [PORTS-1:0][RANKS-1:0]   lookup_count;
  logic [PORTS-1:0][STEP_W-1:0]  lookup_step;
  logic [PORTS-1:0]              update_valid;
  logic [PORTS-1:0][MEM_W-1:0]   update_mem;
  logic [PORTS-1:0][RANKS-1:0]   update_count;
  logic [PORTS-1:0][STEP_W-1:0]  update_step;
  logic [PORTS-1:0]              grant;
  logic [PORTS-1:0]              head_valid;
  logic [PORTS-1:0][STEP_W-1:0]  head_step;
  logic [PORTS-1:0][MEM_W-1:0]   head_mem;
  logic [PORTS-1:0][MPORT_W-1:0] head_mport;
  logic [PORTS-1:0][RANK_W-1:0]  head_rank;
  logic [PORTS-1:0][RANKS-1:0]   head_rank_onehot;
  logic [PORTS-1:0]              head_ranked;
  logic [PORTS-1:0]              head_mode;
  logic [PORTS-1:0][MPORT_W-1:0] head_nports_m1;
  logic [PORTS-1:0][BANK_W-1:0]  head_bank;
  logic [PORTS-1:0]              head_uses_queue;
  logic [PORTS-1:0]              head_uses_return;
  logic [PORTS-1:0][KIND_W-1:0]  head_kind;
  logic [PORTS-1:0][ROW_W-1:0]   head_row;
  logic [PORTS-1:0][DATA_W-1:0]  head_wdata;
  logic [PORTS-1:0][BE_W-1:0]    head_be;
  logic [PORTS-1:0][RANKS-1:0]   head_count;
  logic [PORTS-1:0][STEP_W-1:0]  head_sb_step;

  mme_req_port #(
    .CLUSTER (0)
  ) u_req_port0 (
    .clk (clk),
    .rst (core_reset),
    .scan_en (scan_en),
    .req_valid (req0_valid),
    .req_ready (req0_ready),
    .req_step (req0_step),
    .req_mem (req0_mem),
    .req_port (req0_port),
    .req_op (req0_op),
    .req_addr (req0_addr),
    .req_wdata (req0_wdata),
    .req_be (req0_be),
    .lookup_mem (lookup_mem[0]),
    .lookup_desc (lookup_desc[0]),
    .lookup_count (lookup_count[0]),
    .lookup_step (lookup_step[0]),
    .update_valid (update_valid),
    .update_mem (update_mem),
    .update_count (update_count),
    .update_step (update_step),
    .clear_valid (desc_write),
    .clear_mem (desc_write_index),
    .grant (grant[0]),
    .head_valid (head_valid[0]),
    .head_step (head_step[0]),
    .head_mem (head_mem[0]),
    .head_mport (head_mport[0]),
    .head_rank (head_rank[0]),
    .head_rank_onehot (head_rank_onehot[0]),
    .head_ranked (head_ranked[0]),
    .head_mode (head_mode[0]),
    .head_nports_m1 (head_nports_m1[0]),
    .head_bank (head_bank[0]),
    .head_uses_queue (head_uses_queue[0]),
    .head_uses_return (head_uses_return[0]),
    .head_kind (head_kind[0]),
    .head_row (head_row[0]),
    .head_wdata (head_wdata[0]),
    .head_be (head_be[0]),
    .head_count (head_count[0]),
    .head_sb_step (head_sb_step[0])
  );

  mme_req_port #(
    .CLUSTER (1)
  ) u_req_port1 (
    .clk (clk),
    .rst (core_reset),
    .scan_en (scan_en),
    .req_valid (req1_valid),
    .req_ready (req1_ready),
    .req_step (req1_step),
    .req_mem (req1_mem),
    .req_port (req1_port),
    .req_op (req1_op),
    .req_addr (req1_addr),
    .req_wdata (req1_wdata),
    .req_be (req1_be),
    .lookup_mem (lookup_mem[1]),
    .lookup_desc (lookup_desc[1]),
    .lookup_count (lookup_count[1]),
    .lookup_step (lookup_step[1]),
    .update_valid (update_valid),
    .update_mem (update_mem),
    .update_count (update_count),
    .update_step (update_step),
    .clear_valid (desc_write),
    .clear_mem (desc_write_index),
    .grant (grant[1]),
    .head_valid (head_valid[1]),
    .head_step (head_step[1]),
    .head_mem (head_mem[1]),
    .head_mport (head_mport[1]),
    .head_rank (head_rank[1]),
    .head_rank_onehot (head_rank_onehot[1]),
    .head_ranked (head_ranked[1]),
    .head_mode (head_mode[1]),
    .head_nports_m1 (head_nports_m1[1]),
    .head_bank (head_bank[1]),
    .head_uses_queue (head_uses_queue[1]),
    .head_uses_return (head_uses_return[1]),
    .head_kind (head_kind[1]),
    .head_row (head_row[1]),
    .head_wdata (head_wdata[1]),
    .head_be (head_be[1]),
    .head_count (head_count[1]),
    .head_sb_step (head_sb_step[1])
  );

  mme_req_port #(
    .CLUSTER (2)
  ) u_req_port2 (
    .clk (clk),
    .rst (core_reset),
    .scan_en (scan_en),
    .req_valid (req2_valid),
    .req_ready (req2_ready),
    .req_step (req2_step),
    .req_mem (req2_mem),
    .req_port (req2_port),
    .req_op (req2_op),
    .req_addr (req2_addr),
    .req_wdata (req2_wdata),
    .req_be (req2_be),
    .lookup_mem (lookup_mem[2]),
    .lookup_desc (lookup_desc[2]),
    .lookup_count (lookup_count[2]),
    .lookup_step (lookup_step[2]),
    .update_valid (update_valid),
    .update_mem (update_mem),
    .update_count (update_count),
    .update_step (update_step),
    .clear_valid (desc_write),
    .clear_mem (desc_write_index),
    .grant (grant[2]),
    .head_valid (head_valid[2]),
    .head_step (head_step[2]),
    .head_mem (head_mem[2]),
    .head_mport (head_mport[2]),
    .head_rank (head_rank[2]),
    .head_rank_onehot (head_rank_onehot[2]),
    .head_ranked (head_ranked[2]),
    .head_mode (head_mode[2]),
    .head_nports_m1 (head_nports_m1[2]),
    .head_bank (head_bank[2]),
    .head_uses_queue (head_uses_queue[2]),
    .head_uses_return (head_uses_return[2]),
    .head_kind (head_kind[2]),
    .head_row (head_row[2]),
    .head_wdata (head_wdata[2]),
    .head_be (head_be[2]),
    .head_count (head_count[2]),
    .head_sb_step (head_sb_step[2])
  );

  mme_req_port #(
    .CLUSTER (3)
  ) u_req_port3 (
    .clk (clk),
    .rst (core_reset),
    .scan_en (scan_en),
    .req_valid (req3_valid),
    .req_ready (req3_ready),
    .req_step (req3_step),
    .req_mem (req3_mem),
    .req_port (req3_port),
    .req_op (req3_op),
    .req_addr (req3_addr),
    .req_wdata (req3_wdata),
    .req_be (req3_be),
    .lookup_mem (lookup_mem[3]),
    .lookup_desc (lookup_desc[3]),
    .lookup_count (lookup_count[3]),
    .lookup_step (lookup_step[3]),
    .update_valid (update_valid),
    .update_mem (update_mem),
    .update_count (update_count),
    .update_step (update_step),
    .clear_valid (desc_write),
    .clear_mem (desc_write_index),
    .grant (grant[3]),
    .head_valid (head_valid[3]),
    .head_step (head_step[3]),
    .head_mem (head_mem[3]),
    .head_mport (head_mport[3]),
    .head_rank (head_rank[3]),
    .head_rank_onehot (head_rank_onehot[3]),
    .head_ranked (head_ranked[3]),
    .head_mode (head_mode[3]),
    .head_nports_m1 (head_nports_m1[3]),
    .head_bank (head_bank[3]),
    .head_uses_queue (head_uses_queue[3]),
    .head_uses_return (head_uses_return[3]),
    .head_kind (head_kind[3]),
    .head_row (head_row[3]),
    .head_wdata (head_wdata[3]),
    .head_be (head_be[3]),
    .head_count (head_count[3]),
    .head_sb_step (head_sb_step[3])
  );
  // DESCRIPTOR TABLE
  mme_desc_table u_desc_table (
    .clk (clk),
    .rst (core_reset),
    .scan_en (scan_en),
    .write (desc_write),
    .write_index (desc_write_index),
    .write_data (desc_write_data),
    .read_index (lookup_mem),
    .read_data (lookup_desc)
  );

  // ISSUE
  logic [PORTS-1:0]                          list_room;
  logic [BANKS-1:0]                          credit_queue;
  logic [BANKS-1:0][PORTS-1:0]               take;
  logic                                      return_idle;
  logic [PORTS-1:0][BANKS-1:0]               lane_valid;
  logic [PORTS-1:0][KIND_W-1:0]              lane_kind;
  logic [PORTS-1:0][ROW_W-1:0]               lane_row;
  logic [PORTS-1:0][DATA_W-1:0]              lane_wdata;
  logic [PORTS-1:0][BE_W-1:0]                lane_be;
  logic [PORTS-1:0][STEP_W-1:0]              lane_step;
  logic [PORTS-1:0][MEM_W-1:0]               lane_mem;
  logic [PORTS-1:0][MPORT_W-1:0]             lane_mport;
  logic [PORTS-1:0][1:0]                     lane_order;

  mme_issue u_issue (
    .clk (clk),
    .rst (core_reset),
    .scan_en (scan_en),
    .head_valid (head_valid),
    .head_step (head_step),
    .head_mem (head_mem),
    .head_mport (head_mport),
    .head_rank (head_rank),
    .head_rank_onehot (head_rank_onehot),
    .head_ranked (head_ranked),
    .head_mode (head_mode),
    .head_nports_m1 (head_nports_m1),
    .head_bank (head_bank),
    .head_uses_queue (head_uses_queue),
    .head_uses_return (head_uses_return),
    .head_kind (head_kind),
    .head_row (head_row),
    .head_wdata (head_wdata),
    .head_be (head_be),
    .head_count (head_count),
    .head_sb_step (head_sb_step),
    .grant (grant),
    .lookup_mem (lookup_mem),
    .lookup_count (lookup_count),
    .lookup_step (lookup_step),
    .update_valid (update_valid),
    .update_mem (update_mem),
    .update_count (update_count),
    .update_step (update_step),
    .clear_valid (desc_write),
    .clear_mem (desc_write_index),
    .list_room (list_room),
    .credit_queue (credit_queue),
    .take (take),
    .return_idle (return_idle),
    .reset_pin_n (rst_n),
    .lane_valid (lane_valid),
    .lane_kind (lane_kind),
    .lane_row (lane_row),
    .lane_wdata (lane_wdata),
    .lane_be (lane_be),
    .lane_step (lane_step),
    .lane_mem (lane_mem),
    .lane_mport (lane_mport),
    .lane_order (lane_order)
  );

  // RETURN
  logic [BANKS-1:0][PORTS-1:0]               offer_valid;
  logic [BANKS-1:0][PORTS-1:0][STEP_W-1:0]   offer_step;
  logic [BANKS-1:0][PORTS-1:0][DATA_W-1:0]   offer_data;
  logic [BANKS-1:0][PORTS-1:0][MEM_W-1:0]    offer_mem;
  logic [BANKS-1:0][PORTS-1:0][MPORT_W-1:0]  offer_mport;
  logic [BANKS-1:0][PORTS-1:0][STATUS_W-1:0] offer_status;
  logic [PORTS-1:0]                          push;
  logic [PORTS-1:0]                          ret_valid;
  logic [PORTS-1:0][DATA_W-1:0]              ret_data;
  logic [PORTS-1:0][MEM_W-1:0]               ret_mem;
  logic [PORTS-1:0][MPORT_W-1:0]             ret_port;
  logic [PORTS-1:0][STATUS_W-1:0]            ret_status;

  assign push = grant & head_uses_return;

  mme_return u_return (
    .clk (clk),
    .rst (core_reset),
    .push (push),
    .head_step (head_step),
    .list_room (list_room),
    .idle (return_idle),
    .offer_valid (offer_valid),
    .offer_step (offer_step),
    .offer_data (offer_data),
    .offer_mem (offer_mem),
    .offer_mport (offer_mport),
    .offer_status (offer_status),
    .take (take),
    .ret_valid (ret_valid),
    .ret_data (ret_data),
    .ret_mem (ret_mem),
    .ret_port (ret_port),
    .ret_status (ret_status)
  );

  assign ret0_valid = ret_valid[0];
  assign ret0_data = ret_data[0];
  assign ret0_mem = ret_mem[0];
  assign ret0_port = ret_port[0];
  assign ret0_status = ret_status[0];

  assign ret1_valid = ret_valid[1];
  assign ret1_data = ret_data[1];
  assign ret1_mem = ret_mem[1];
  assign ret1_port = ret_port[1];
  assign ret1_status = ret_status[1];

  assign ret2_valid = ret_valid[2];
  assign ret2_data = ret_data[2];
  assign ret2_mem = ret_mem[2];
  assign ret2_port = ret_port[2];
  assign ret2_status = ret_status[2];

  assign ret3_valid = ret_valid[3];
  assign ret3_data = ret_data[3];
  assign ret3_mem = ret_mem[3];
  assign ret3_port = ret_port[3];
  assign ret3_status = ret_status[3];

  // BANK PARTITIONS
  // Each top chain enters a partition, runs through its four chains in turn and leaves it for the
  // top scan output. The top's own flops are stitched into these chains in the layout.
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_in;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_scan
    assign bank_scan_in[b] = {bank_scan_out[b][BANK_SCAN_CHAINS-2:0], scan_in[b]};
    assign scan_out[b] = bank_scan_out[b][BANK_SCAN_CHAINS-1];
  end

  assign cfg_scan_out = 1'b0;

  mme_bank u_bank0 (
    .lane0_valid (lane_valid[0][0]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][0]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][0]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][0]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[0]),
    .offer0_valid (offer_valid[0][0]),
    .offer0_step (offer_step[0][0]),
    .offer0_data (offer_data[0][0]),
    .offer0_mem (offer_mem[0][0]),
    .offer0_mport (offer_mport[0][0]),
    .offer0_status (offer_status[0][0]),
    .offer1_valid (offer_valid[0][1]),
    .offer1_step (offer_step[0][1]),
    .offer1_data (offer_data[0][1]),
    .offer1_mem (offer_mem[0][1]),
    .offer1_mport (offer_mport[0][1]),
    .offer1_status (offer_status[0][1]),
    .offer2_valid (offer_valid[0][2]),
    .offer2_step (offer_step[0][2]),
    .offer2_data (offer_data[0][2]),
    .offer2_mem (offer_mem[0][2]),
    .offer2_mport (offer_mport[0][2]),
    .offer2_status (offer_status[0][2]),
    .offer3_valid (offer_valid[0][3]),
    .offer3_step (offer_step[0][3]),
    .offer3_data (offer_data[0][3]),
    .offer3_mem (offer_mem[0][3]),
    .offer3_mport (offer_mport[0][3]),
    .offer3_status (offer_status[0][3]),
    .take0 (take[0][0]),
    .take1 (take[0][1]),
    .take2 (take[0][2]),
    .take3 (take[0][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[0]),
    .scan_out (bank_scan_out[0])
  );

  mme_bank u_bank1 (
    .lane0_valid (lane_valid[0][1]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][1]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][1]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][1]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[1]),
    .offer0_valid (offer_valid[1][0]),
    .offer0_step (offer_step[1][0]),
    .offer0_data (offer_data[1][0]),
    .offer0_mem (offer_mem[1][0]),
    .offer0_mport (offer_mport[1][0]),
    .offer0_status (offer_status[1][0]),
    .offer1_valid (offer_valid[1][1]),
    .offer1_step (offer_step[1][1]),
    .offer1_data (offer_data[1][1]),
    .offer1_mem (offer_mem[1][1]),
    .offer1_mport (offer_mport[1][1]),
    .offer1_status (offer_status[1][1]),
    .offer2_valid (offer_valid[1][2]),
    .offer2_step (offer_step[1][2]),
    .offer2_data (offer_data[1][2]),
    .offer2_mem (offer_mem[1][2]),
    .offer2_mport (offer_mport[1][2]),
    .offer2_status (offer_status[1][2]),
    .offer3_valid (offer_valid[1][3]),
    .offer3_step (offer_step[1][3]),
    .offer3_data (offer_data[1][3]),
    .offer3_mem (offer_mem[1][3]),
    .offer3_mport (offer_mport[1][3]),
    .offer3_status (offer_status[1][3]),
    .take0 (take[1][0]),
    .take1 (take[1][1]),
    .take2 (take[1][2]),
    .take3 (take[1][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[1]),
    .scan_out (bank_scan_out[1])
  );

  mme_bank u_bank2 (
    .lane0_valid (lane_valid[0][2]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][2]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][2]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][2]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[2]),
    .offer0_valid (offer_valid[2][0]),
    .offer0_step (offer_step[2][0]),
    .offer0_data (offer_data[2][0]),
    .offer0_mem (offer_mem[2][0]),
    .offer0_mport (offer_mport[2][0]),
    .offer0_status (offer_status[2][0]),
    .offer1_valid (offer_valid[2][1]),
    .offer1_step (offer_step[2][1]),
    .offer1_data (offer_data[2][1]),
    .offer1_mem (offer_mem[2][1]),
    .offer1_mport (offer_mport[2][1]),
    .offer1_status (offer_status[2][1]),
    .offer2_valid (offer_valid[2][2]),
    .offer2_step (offer_step[2][2]),
    .offer2_data (offer_data[2][2]),
    .offer2_mem (offer_mem[2][2]),
    .offer2_mport (offer_mport[2][2]),
    .offer2_status (offer_status[2][2]),
    .offer3_valid (offer_valid[2][3]),
    .offer3_step (offer_step[2][3]),
    .offer3_data (offer_data[2][3]),
    .offer3_mem (offer_mem[2][3]),
    .offer3_mport (offer_mport[2][3]),
    .offer3_status (offer_status[2][3]),
    .take0 (take[2][0]),
    .take1 (take[2][1]),
    .take2 (take[2][2]),
    .take3 (take[2][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[2]),
    .scan_out (bank_scan_out[2])
  );

  mme_bank u_bank3 (
    .lane0_valid (lane_valid[0][3]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][3]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][3]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][3]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[3]),
    .offer0_valid (offer_valid[3][0]),
    .offer0_step (offer_step[3][0]),
    .offer0_data (offer_data[3][0]),
    .offer0_mem (offer_mem[3][0]),
    .offer0_mport (offer_mport[3][0]),
    .offer0_status (offer_status[3][0]),
    .offer1_valid (offer_valid[3][1]),
    .offer1_step (offer_step[3][1]),
    .offer1_data (offer_data[3][1]),
    .offer1_mem (offer_mem[3][1]),
    .offer1_mport (offer_mport[3][1]),
    .offer1_status (offer_status[3][1]),
    .offer2_valid (offer_valid[3][2]),
    .offer2_step (offer_step[3][2]),
    .offer2_data (offer_data[3][2]),
    .offer2_mem (offer_mem[3][2]),
    .offer2_mport (offer_mport[3][2]),
    .offer2_status (offer_status[3][2]),
    .offer3_valid (offer_valid[3][3]),
    .offer3_step (offer_step[3][3]),
    .offer3_data (offer_data[3][3]),
    .offer3_mem (offer_mem[3][3]),
    .offer3_mport (offer_mport[3][3]),
    .offer3_status (offer_status[3][3]),
    .take0 (take[3][0]),
    .take1 (take[3][1]),
    .take2 (take[3][2]),
    .take3 (take[3][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[3]),
    .scan_out (bank_scan_out[3])
  );

  mme_bank u_bank4 (
    .lane0_valid (lane_valid[0][4]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][4]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][4]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][4]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[4]),
    .offer0_valid (offer_valid[4][0]),
    .offer0_step (offer_step[4][0]),
    .offer0_data (offer_data[4][0]),
    .offer0_mem (offer_mem[4][0]),
    .offer0_mport (offer_mport[4][0]),
    .offer0_status (offer_status[4][0]),
    .offer1_valid (offer_valid[4][1]),
    .offer1_step (offer_step[4][1]),
    .offer1_data (offer_data[4][1]),
    .offer1_mem (offer_mem[4][1]),
    .offer1_mport (offer_mport[4][1]),
    .offer1_status (offer_status[4][1]),
    .offer2_valid (offer_valid[4][2]),
    .offer2_step (offer_step[4][2]),
    .offer2_data (offer_data[4][2]),
    .offer2_mem (offer_mem[4][2]),
    .offer2_mport (offer_mport[4][2]),
    .offer2_status (offer_status[4][2]),
    .offer3_valid (offer_valid[4][3]),
    .offer3_step (offer_step[4][3]),
    .offer3_data (offer_data[4][3]),
    .offer3_mem (offer_mem[4][3]),
    .offer3_mport (offer_mport[4][3]),
    .offer3_status (offer_status[4][3]),
    .take0 (take[4][0]),
    .take1 (take[4][1]),
    .take2 (take[4][2]),
    .take3 (take[4][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[4]),
    .scan_out (bank_scan_out[4])
  );

  mme_bank u_bank5 (
    .lane0_valid (lane_valid[0][5]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][5]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][5]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][5]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[5]),
    .offer0_valid (offer_valid[5][0]),
    .offer0_step (offer_step[5][0]),
    .offer0_data (offer_data[5][0]),
    .offer0_mem (offer_mem[5][0]),
    .offer0_mport (offer_mport[5][0]),
    .offer0_status (offer_status[5][0]),
    .offer1_valid (offer_valid[5][1]),
    .offer1_step (offer_step[5][1]),
    .offer1_data (offer_data[5][1]),
    .offer1_mem (offer_mem[5][1]),
    .offer1_mport (offer_mport[5][1]),
    .offer1_status (offer_status[5][1]),
    .offer2_valid (offer_valid[5][2]),
    .offer2_step (offer_step[5][2]),
    .offer2_data (offer_data[5][2]),
    .offer2_mem (offer_mem[5][2]),
    .offer2_mport (offer_mport[5][2]),
    .offer2_status (offer_status[5][2]),
    .offer3_valid (offer_valid[5][3]),
    .offer3_step (offer_step[5][3]),
    .offer3_data (offer_data[5][3]),
    .offer3_mem (offer_mem[5][3]),
    .offer3_mport (offer_mport[5][3]),
    .offer3_status (offer_status[5][3]),
    .take0 (take[5][0]),
    .take1 (take[5][1]),
    .take2 (take[5][2]),
    .take3 (take[5][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[5]),
    .scan_out (bank_scan_out[5])
  );

  mme_bank u_bank6 (
    .lane0_valid (lane_valid[0][6]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][6]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][6]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][6]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[6]),
    .offer0_valid (offer_valid[6][0]),
    .offer0_step (offer_step[6][0]),
    .offer0_data (offer_data[6][0]),
    .offer0_mem (offer_mem[6][0]),
    .offer0_mport (offer_mport[6][0]),
    .offer0_status (offer_status[6][0]),
    .offer1_valid (offer_valid[6][1]),
    .offer1_step (offer_step[6][1]),
    .offer1_data (offer_data[6][1]),
    .offer1_mem (offer_mem[6][1]),
    .offer1_mport (offer_mport[6][1]),
    .offer1_status (offer_status[6][1]),
    .offer2_valid (offer_valid[6][2]),
    .offer2_step (offer_step[6][2]),
    .offer2_data (offer_data[6][2]),
    .offer2_mem (offer_mem[6][2]),
    .offer2_mport (offer_mport[6][2]),
    .offer2_status (offer_status[6][2]),
    .offer3_valid (offer_valid[6][3]),
    .offer3_step (offer_step[6][3]),
    .offer3_data (offer_data[6][3]),
    .offer3_mem (offer_mem[6][3]),
    .offer3_mport (offer_mport[6][3]),
    .offer3_status (offer_status[6][3]),
    .take0 (take[6][0]),
    .take1 (take[6][1]),
    .take2 (take[6][2]),
    .take3 (take[6][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[6]),
    .scan_out (bank_scan_out[6])
  );

  mme_bank u_bank7 (
    .lane0_valid (lane_valid[0][7]),
    .lane0_kind (lane_kind[0]),
    .lane0_row (lane_row[0]),
    .lane0_wdata (lane_wdata[0]),
    .lane0_be (lane_be[0]),
    .lane0_step (lane_step[0]),
    .lane0_mem (lane_mem[0]),
    .lane0_mport (lane_mport[0]),
    .lane0_order (lane_order[0]),
    .lane1_valid (lane_valid[1][7]),
    .lane1_kind (lane_kind[1]),
    .lane1_row (lane_row[1]),
    .lane1_wdata (lane_wdata[1]),
    .lane1_be (lane_be[1]),
    .lane1_step (lane_step[1]),
    .lane1_mem (lane_mem[1]),
    .lane1_mport (lane_mport[1]),
    .lane1_order (lane_order[1]),
    .lane2_valid (lane_valid[2][7]),
    .lane2_kind (lane_kind[2]),
    .lane2_row (lane_row[2]),
    .lane2_wdata (lane_wdata[2]),
    .lane2_be (lane_be[2]),
    .lane2_step (lane_step[2]),
    .lane2_mem (lane_mem[2]),
    .lane2_mport (lane_mport[2]),
    .lane2_order (lane_order[2]),
    .lane3_valid (lane_valid[3][7]),
    .lane3_kind (lane_kind[3]),
    .lane3_row (lane_row[3]),
    .lane3_wdata (lane_wdata[3]),
    .lane3_be (lane_be[3]),
    .lane3_step (lane_step[3]),
    .lane3_mem (lane_mem[3]),
    .lane3_mport (lane_mport[3]),
    .lane3_order (lane_order[3]),
    .credit_queue (credit_queue[7]),
    .offer0_valid (offer_valid[7][0]),
    .offer0_step (offer_step[7][0]),
    .offer0_data (offer_data[7][0]),
    .offer0_mem (offer_mem[7][0]),
    .offer0_mport (offer_mport[7][0]),
    .offer0_status (offer_status[7][0]),
    .offer1_valid (offer_valid[7][1]),
    .offer1_step (offer_step[7][1]),
    .offer1_data (offer_data[7][1]),
    .offer1_mem (offer_mem[7][1]),
    .offer1_mport (offer_mport[7][1]),
    .offer1_status (offer_status[7][1]),
    .offer2_valid (offer_valid[7][2]),
    .offer2_step (offer_step[7][2]),
    .offer2_data (offer_data[7][2]),
    .offer2_mem (offer_mem[7][2]),
    .offer2_mport (offer_mport[7][2]),
    .offer2_status (offer_status[7][2]),
    .offer3_valid (offer_valid[7][3]),
    .offer3_step (offer_step[7][3]),
    .offer3_data (offer_data[7][3]),
    .offer3_mem (offer_mem[7][3]),
    .offer3_mport (offer_mport[7][3]),
    .offer3_status (offer_status[7][3]),
    .take0 (take[7][0]),
    .take1 (take[7][1]),
    .take2 (take[7][2]),
    .take3 (take[7][3]),
    .clk (clk),
    .rst_n (core_rst_n_q2),
    .scan_en (scan_en),
    .scan_in (bank_scan_in[7]),
    .scan_out (bank_scan_out[7])
  );
endmodule
