// Request and acknowledge handshake that carries descriptor writes from cfg_clk into clk.
module mme_cfg_cdc
  import mme_pkg::*;
(
  input  logic              cfg_clk,
  input  logic              cfg_rst,
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              load,
  input  logic [MEM_W-1:0]  load_index,
  input  descriptor_t       load_desc,
  output logic              xfer_idle,
  output logic              core_ready,
  output logic              desc_write,
  output logic [MEM_W-1:0]  desc_write_index,
  output descriptor_t       desc_write_data
);

  logic             held_clk;
  logic [MEM_W-1:0] held_index;
  descriptor_t      held_desc;
  logic             request;
  logic             ack_seen;
  logic [2:0]       settle;            // cycles left before a late acknowledge is certain to be seen
  logic             request_seen;
  logic             ack;
  logic             core_running;

  // HELD DESCRIPTOR
  // The enable is not ORed with cfg_rst and the register has no reset, so a configuration reset never
  // changes a word that the core may be sampling.
  mme_clock_gate u_held_gate (
    .clk       (cfg_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= load_index;
    held_desc <= load_desc;
  end

  // REQUEST, CFG_CLK SIDE
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  mme_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // A request cut short by cfg_rst may still be in the core's synchronizer and be acknowledged a few
  // cycles later. The crossing stays busy for seven cycles after the reset so that such an acknowledge
  // is seen before the held register is loaded again.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign xfer_idle = ~request & ~ack_seen & (settle == 3'd0);

  // CORE RESET STATE
  mme_sync #(.WIDTH(1)) u_core_sync (
    .clk      (cfg_clk),
    .data_in  (core_running),
    .data_out (core_ready)
  );

  // CLK SIDE
  mme_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The acknowledge follows the synchronized request. A core reset clears it, so a request still
  // pending when the reset ends is written again.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      ack <= request_seen;
      core_running <= 1'b1;
    end
  end

  // WRITE PORT
  // The held register is read only while the synchronized request is high, when it cannot change.
  assign desc_write = request_seen & ~ack & ~rst;
  assign desc_write_index = held_index;
  assign desc_write_data = held_desc;

endmodule
