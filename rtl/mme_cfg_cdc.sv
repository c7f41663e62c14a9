// Request and acknowledge handshake that carries descriptor writes from cfg_clk into clk.
module mme_cfg_cdc
  import mme_pkg::*;
(
  input  logic              cfg_clk,
  input  logic              cfg_rst,
  input  logic              clk,
  input  logic              rst,
  input  logic              cfg_rst_n_sync,
  input  logic              core_rst_n_sync,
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
  logic             cfg_running_seen;
  logic             core_running_seen;
  logic             core_released_seen;
  logic             write_enable;
  logic             write_allowed;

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
    .data_out (core_running_seen)
  );

  // The core reset synchronizer's output asserts without clk, so the node sees the core as not ready while
  // clk is stopped and the core's own flops, the acknowledge among them, are still unknown.
  mme_sync #(.WIDTH(1)) u_core_released_sync (
    .clk      (cfg_clk),
    .data_in  (core_rst_n_sync),
    .data_out (core_released_seen)
  );

  assign core_ready = core_running_seen & core_released_seen;

  // CLK SIDE
  mme_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // CONFIGURATION RESET, CLK SIDE
  // The configuration reset's synchronizer asserts without cfg_clk, so this copy is known two clk edges
  // into the core reset, even while cfg_clk is stopped.
  mme_sync #(.WIDTH(1)) u_cfg_running_sync (
    .clk      (clk),
    .data_in  (cfg_rst_n_sync),
    .data_out (cfg_running_seen)
  );

  // WRITE ENABLE
  // Set once the configuration side is seen out of reset after a core reset, and cleared only by the
  // core reset. A request left by power-up in a flop that cfg_clk has not yet cleared is never taken,
  // and a configuration reset alone never masks a header that the node has returned as taken.
  assign write_allowed = ~rst & (write_enable | cfg_running_seen);

  always_ff @(posedge clk) begin
    write_enable <= write_allowed;
  end

  // The acknowledge follows the synchronized request while writes are allowed. A core reset clears it,
  // so a request still pending when the reset ends is written again.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      ack <= request_seen & write_allowed;
      core_running <= 1'b1;
    end
  end

  // WRITE PORT
  // The held register is read only while the synchronized request is high, when it cannot change.
  assign desc_write = request_seen & write_allowed & ~ack;
  assign desc_write_index = held_index;
  assign desc_write_data = held_desc;

endmodule
