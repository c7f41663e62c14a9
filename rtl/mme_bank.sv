// Bank partition: request queue, partial-write merge, four SRAMs and the return buffer.
module mme_bank
  import mme_pkg::*;
#(
  parameter int QUEUE_DEPTH = mme_pkg::BANK_QUEUE_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lane0_valid,
  input  logic [KIND_W-1:0]           lane0_kind,
  input  logic [ROW_W-1:0]            lane0_row,
  input  logic [DATA_W-1:0]           lane0_wdata,
  input  logic [BE_W-1:0]             lane0_be,
  input  logic [STEP_W-1:0]           lane0_step,
  input  logic [MEM_W-1:0]            lane0_mem,
  input  logic [MPORT_W-1:0]          lane0_mport,
  input  logic [1:0]                  lane0_order,
  input  logic                        lane1_valid,
  input  logic [KIND_W-1:0]           lane1_kind,
  input  logic [ROW_W-1:0]            lane1_row,
  input  logic [DATA_W-1:0]           lane1_wdata,
  input  logic [BE_W-1:0]             lane1_be,
  input  logic [STEP_W-1:0]           lane1_step,
  input  logic [MEM_W-1:0]            lane1_mem,
  input  logic [MPORT_W-1:0]          lane1_mport,
  input  logic [1:0]                  lane1_order,
  input  logic                        lane2_valid,
  input  logic [KIND_W-1:0]           lane2_kind,
  input  logic [ROW_W-1:0]            lane2_row,
  input  logic [DATA_W-1:0]           lane2_wdata,
  input  logic [BE_W-1:0]             lane2_be,
  input  logic [STEP_W-1:0]           lane2_step,
  input  logic [MEM_W-1:0]            lane2_mem,
  input  logic [MPORT_W-1:0]          lane2_mport,
  input  logic [1:0]                  lane2_order,
  input  logic                        lane3_valid,
  input  logic [KIND_W-1:0]           lane3_kind,
  input  logic [ROW_W-1:0]            lane3_row,
  input  logic [DATA_W-1:0]           lane3_wdata,
  input  logic [BE_W-1:0]             lane3_be,
  input  logic [STEP_W-1:0]           lane3_step,
  input  logic [MEM_W-1:0]            lane3_mem,
  input  logic [MPORT_W-1:0]          lane3_mport,
  input  logic [1:0]                  lane3_order,
  output logic                        credit_queue,
  output logic                        offer0_valid,
  output logic [STEP_W-1:0]           offer0_step,
  output logic [DATA_W-1:0]           offer0_data,
  output logic [MEM_W-1:0]            offer0_mem,
  output logic [MPORT_W-1:0]          offer0_mport,
  output logic [STATUS_W-1:0]         offer0_status,
  input  logic                        take0,
  output logic                        offer1_valid,
  output logic [STEP_W-1:0]           offer1_step,
  output logic [DATA_W-1:0]           offer1_data,
  output logic [MEM_W-1:0]            offer1_mem,
  output logic [MPORT_W-1:0]          offer1_mport,
  output logic [STATUS_W-1:0]         offer1_status,
  input  logic                        take1,
  output logic                        offer2_valid,
  output logic [STEP_W-1:0]           offer2_step,
  output logic [DATA_W-1:0]           offer2_data,
  output logic [MEM_W-1:0]            offer2_mem,
  output logic [MPORT_W-1:0]          offer2_mport,
  output logic [STATUS_W-1:0]         offer2_status,
  input  logic                        take2,
  output logic                        offer3_valid,
  output logic [STEP_W-1:0]           offer3_step,
  output logic [DATA_W-1:0]           offer3_data,
  output logic [MEM_W-1:0]            offer3_mem,
  output logic [MPORT_W-1:0]          offer3_mport,
  output logic [STATUS_W-1:0]         offer3_status,
  input  logic                        take3,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);

  // PARTITION INPUT REGISTERS
  logic [PORTS-1:0]               lane_valid;
  logic [PORTS-1:0][KIND_W-1:0]   lane_kind;
  logic [PORTS-1:0][ROW_W-1:0]    lane_row;
  logic [PORTS-1:0][DATA_W-1:0]   lane_wdata;
  logic [PORTS-1:0][BE_W-1:0]     lane_be;
  logic [PORTS-1:0][STEP_W-1:0]   lane_step;
  logic [PORTS-1:0][MEM_W-1:0]    lane_mem;
  logic [PORTS-1:0][MPORT_W-1:0]  lane_mport;
  logic [PORTS-1:0][1:0]          lane_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_kind <= {lane3_kind, lane2_kind, lane1_kind, lane0_kind};
    lane_row <= {lane3_row, lane2_row, lane1_row, lane0_row};
    lane_wdata <= {lane3_wdata, lane2_wdata, lane1_wdata, lane0_wdata};
    lane_be <= {lane3_be, lane2_be, lane1_be, lane0_be};
    lane_step <= {lane3_step, lane2_step, lane1_step, lane0_step};
    lane_mem <= {lane3_mem, lane2_mem, lane1_mem, lane0_mem};
    lane_mport <= {lane3_mport, lane2_mport, lane1_mport, lane0_mport};
    lane_order <= {lane3_order, lane2_order, lane1_order, lane0_order};
  end

  // QUEUE
  logic                                  hold;
  logic                                  block_valid;
  logic [ROW_W-1:0]                      block_row;
  logic                                  select_valid;
  logic [KIND_W-1:0]                     select_kind;
  logic [ROW_W-1:0]                      select_row;
  logic [DATA_W-1:0]                     select_wdata;
  logic [INDEX_W-1:0]                    select_read_index;
  logic [INDEX_W-1:0]                    select_write_index;
  logic                                  select_forward;
  logic [SRAMS_PER_BANK-1:0]             candidate_sram;
  logic [INDEX_W-1:0]                    fetch_read_index;
  logic [INDEX_W-1:0]                    fetch_write_index;
  logic [STEP_W-1:0]                     fetch_step;
  logic [MEM_W-1:0]                      fetch_mem;
  logic [MPORT_W-1:0]                    fetch_mport;
  logic [1:0]                            fetch_port;
  logic [DATA_W-1:0]                     fetch_data;
  logic [BE_W-1:0]                       fetch_be;

  mme_bank_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .lane_valid (lane_valid),
    .lane_kind (lane_kind),
    .lane_row (lane_row),
    .lane_wdata (lane_wdata),
    .lane_be (lane_be),
    .lane_step (lane_step),
    .lane_mem (lane_mem),
    .lane_mport (lane_mport),
    .lane_order (lane_order),
    .hold (hold),
    .block_valid (block_valid),
    .block_row (block_row),
    .select_valid (select_valid),
    .select_kind (select_kind),
    .select_row (select_row),
    .select_wdata (select_wdata),
    .select_read_index (select_read_index),
    .select_write_index (select_write_index),
    .select_forward (select_forward),
    .candidate_sram (candidate_sram),
    .fetch_read_index (fetch_read_index),
    .fetch_write_index (fetch_write_index),
    .fetch_step (fetch_step),
    .fetch_mem (fetch_mem),
    .fetch_mport (fetch_mport),
    .fetch_port (fetch_port),
    .fetch_data (fetch_data),
    .fetch_be (fetch_be),
    .credit_queue (credit_queue)
  );

  // ACCESS PIPELINE
  logic [SRAMS_PER_BANK-1:0]             sram_enable;
  logic [SRAMS_PER_BANK-1:0]             sram_write;
  logic [SRAMS_PER_BANK-1:0][7:0]        sram_address;
  logic [SRAMS_PER_BANK-1:0][DATA_W-1:0] sram_write_data;
  logic [SRAMS_PER_BANK-1:0][DATA_W-1:0] sram_read_data;
  logic                                  result_valid;
  logic                                  result_error;
  logic [DATA_W-1:0]                     result_data;
  logic [STEP_W-1:0]                     result_step;
  logic [MEM_W-1:0]                      result_mem;
  logic [MPORT_W-1:0]                    result_mport;
  logic [1:0]                            result_port;

  mme_bank_rmw #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_rmw (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .select_valid (select_valid),
    .select_kind (select_kind),
    .select_row (select_row),
    .select_wdata (select_wdata),
    .select_read_index (select_read_index),
    .select_write_index (select_write_index),
    .select_forward (select_forward),
    .candidate_sram (candidate_sram),
    .hold (hold),
    .block_valid (block_valid),
    .block_row (block_row),
    .fetch_read_index (fetch_read_index),
    .fetch_write_index (fetch_write_index),
    .fetch_step (fetch_step),
    .fetch_mem (fetch_mem),
    .fetch_mport (fetch_mport),
    .fetch_port (fetch_port),
    .fetch_data (fetch_data),
    .fetch_be (fetch_be),
    .sram_enable (sram_enable),
    .sram_write (sram_write),
    .sram_address (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data (sram_read_data),
    .result_valid (result_valid),
    .result_error (result_error),
    .result_data (result_data),
    .result_step (result_step),
    .result_mem (result_mem),
    .result_mport (result_mport),
    .result_port (result_port)
  );

  // SRAMS
  // Row bits 9:8 select the SRAM and bits 7:0 the word. Each SRAM is clocked only in the cycles
  // that its registered enable is set, so rd_out holds its last word between enables.
  for (genvar s = 0; s < SRAMS_PER_BANK; s++) begin : g_sram
    logic sram_clk;

    mme_clock_gate u_gate (
      .clk (clk),
      .enable (sram_enable[s]),
      .scan_en (scan_en),
      .gated_clk (sram_clk)
    );

    mme_sram u_sram (
      .clk (sram_clk),
      .enable (sram_enable[s]),
      .write (sram_write[s]),
      .address (sram_address[s]),
      .write_data (sram_write_data[s]),
      .read_data (sram_read_data[s])
    );
  end

  // RETURN BUFFER
  logic [PORTS-1:0]                      offer_valid;
  logic [PORTS-1:0][STEP_W-1:0]          offer_step;
  logic [PORTS-1:0][DATA_W-1:0]          offer_data;
  logic [PORTS-1:0][MEM_W-1:0]           offer_mem;
  logic [PORTS-1:0][MPORT_W-1:0]         offer_mport;
  logic [PORTS-1:0][STATUS_W-1:0]        offer_status;

  mme_bank_retbuf u_retbuf (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .result_valid (result_valid),
    .result_error (result_error),
    .result_data (result_data),
    .result_step (result_step),
    .result_mem (result_mem),
    .result_mport (result_mport),
    .result_port (result_port),
    .offer_valid (offer_valid),
    .offer_step (offer_step),
    .offer_data (offer_data),
    .offer_mem (offer_mem),
    .offer_mport (offer_mport),
    .offer_status (offer_status),
    .take ({take3, take2, take1, take0})
  );

  // OFFER PORTS
  assign offer0_valid = offer_valid[0];
  assign offer0_step = offer_step[0];
  assign offer0_data = offer_data[0];
  assign offer0_mem = offer_mem[0];
  assign offer0_mport = offer_mport[0];
  assign offer0_status = offer_status[0];
  assign offer1_valid = offer_valid[1];
  assign offer1_step = offer_step[1];
  assign offer1_data = offer_data[1];
  assign offer1_mem = offer_mem[1];
  assign offer1_mport = offer_mport[1];
  assign offer1_status = offer_status[1];
  assign offer2_valid = offer_valid[2];
  assign offer2_step = offer_step[2];
  assign offer2_data = offer_data[2];
  assign offer2_mem = offer_mem[2];
  assign offer2_mport = offer_mport[2];
  assign offer2_status = offer_status[2];
  assign offer3_valid = offer_valid[3];
  assign offer3_step = offer_step[3];
  assign offer3_data = offer_data[3];
  assign offer3_mem = offer_mem[3];
  assign offer3_mport = offer_mport[3];
  assign offer3_status = offer_status[3];

  // SCAN
  // The chains are stitched in layout; scan_in has no load before then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANK_SCAN_CHAINS-1:0] scan_in_unstitched;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unstitched = scan_in;
  assign scan_out = '0;

endmodule
