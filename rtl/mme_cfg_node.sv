// Configuration ring node that forwards packets and captures the descriptor writes addressed to this engine.
module mme_cfg_node
  import mme_pkg::*;
(
  input  logic              cfg_clk,
  input  logic              cfg_rst,
  input  logic              ring_in_valid,
  input  logic              ring_in_first,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic              ring_out_first,
  output logic [31:0]       ring_out_data,
  input  logic              xfer_idle,
  input  logic              core_ready,
  output logic              load,
  output logic [MEM_W-1:0]  load_index,
  output descriptor_t       load_desc
);

  logic        word_in;
  logic        header_in;
  logic [5:0]  hop;
  logic        addressed;
  logic        accept;
  logic        missed;
  logic [31:0] header_out;
  logic        synced;                // a first word has arrived since the configuration reset
  logic        forward;
  logic        held1_valid;
  logic        held1_first;
  logic        held1_claim;           // header that this node took
  logic [31:0] held1_data;
  logic        held2_valid;
  logic        held2_first;
  logic        held2_claim;
  logic [31:0] held2_data;
  logic        cut;

  // HEADER DECODE
  // A node in reset handles no word, so every word that arrives then is lost.
  assign word_in = ring_in_valid & ~cfg_rst;
  assign header_in = word_in & ring_in_first;
  assign hop = ring_in_data[HOP_MSB:HOP_LSB];
  assign addressed = header_in
                   & (hop == 6'd0)
                   & ~ring_in_data[TAKEN_BIT]
                   & (ring_in_data[CMD_MSB:CMD_LSB] == CMD_DESC_WRITE);
  assign accept = addressed & xfer_idle & core_ready;
  assign missed = addressed & ~accept;

  always_comb begin
    header_out = ring_in_data;
    if (accept) begin
      header_out[TAKEN_BIT] = 1'b1;
    end else if (missed) begin
      header_out[HOP_MSB:HOP_LSB] = HOP_MISSED;
    end else if (hop != 6'd0 && hop != HOP_MISSED) begin
      header_out[HOP_MSB:HOP_LSB] = hop - 6'd1;
    end
  end

  // FRAMING
  // After a configuration reset the words before the first first word are the tail of a cut packet and
  // are dropped. Every later word is forwarded.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      synced <= 1'b0;
    end else if (header_in) begin
      synced <= 1'b1;
    end
  end

  assign forward = header_in | (word_in & synced);

  // HOLDING STAGES
  // Every word waits two cycles, so a taken header is still in the node when its word 2 arrives.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      held1_valid <= 1'b0;
      held1_first <= 1'b0;
      held1_claim <= 1'b0;
      held2_valid <= 1'b0;
      held2_first <= 1'b0;
      held2_claim <= 1'b0;
    end else begin
      held1_valid <= forward;
      held1_first <= header_in;
      held1_claim <= accept;
      held2_valid <= held1_valid;
      held2_first <= held1_first;
      held2_claim <= held1_claim;
    end
  end

  always_ff @(posedge cfg_clk) begin
    held1_data <= ring_in_first ? header_out : ring_in_data;
    held2_data <= held1_data;
  end

  // LOAD
  // Word 2 arrives with word 1 one stage in and the taken header two stages in; it goes straight from the
  // ring input into the crossing's held register.
  assign load = word_in & ~ring_in_first & held1_valid & ~held1_first & held2_claim;
  assign load_index = held2_data[INDEX_MSB:INDEX_LSB];

  always_comb begin
    load_desc.valid = held2_data[15];
    load_desc.mode = held2_data[14];
    load_desc.ilog = held2_data[13:12];
    load_desc.nports_m1 = held2_data[11:9];
    load_desc.base_bank = held2_data[8:6];
    load_desc.depth = held1_data[23:10];
    load_desc.base_row = held1_data[9:0];
    load_desc.rank = ring_in_data[23:0];
  end

  // RING OUTPUT REGISTER
  // A taken header whose packet was cut leaves as missed, so the master sends it again.
  assign cut = held2_claim & ~load;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= held2_valid;
      ring_out_first <= held2_first;
    end
  end

  always_ff @(posedge cfg_clk) begin
    ring_out_data <= cut ? {HOP_MISSED, 1'b0, held2_data[CMD_MSB:0]} : held2_data;
  end

endmodule
