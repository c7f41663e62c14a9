// Configuration ring node that forwards packets and captures the descriptor writes addressed to this engine.
module mme_cfg_node
  import mme_pkg::*;
(
  input  logic              cfg_clk,
  input  logic              cfg_rst,
  input  logic              scan_en,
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

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_WORD1,
    WAIT_WORD2
  } position_t;

  position_t        position;
  logic             capture;               // current packet is this engine's write
  logic             word_in;
  logic             header_in;
  logic [5:0]       hop;
  logic             addressed;
  logic             accept;
  logic             missed;
  logic [31:0]      header_out;
  logic             header_enable;
  logic             header_clk;
  logic             word1_enable;
  logic             word1_clk;
  logic [MEM_W-1:0] staged_index;
  logic             staged_valid;
  logic             staged_mode;
  logic [1:0]       staged_ilog;
  logic [2:0]       staged_nports_m1;
  logic [2:0]       staged_base_bank;
  logic [13:0]      staged_depth;
  logic [9:0]       staged_base_row;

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

  // PACKET FRAMING
  // A first word always starts a packet, so it drops an unfinished one. Words outside a packet are discarded.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      position <= WAIT_HEADER;
      capture <= 1'b0;
    end else if (header_in) begin
      position <= WAIT_WORD1;
      capture <= accept;
    end else if (word_in && position == WAIT_WORD1) begin
      position <= WAIT_WORD2;
    end else if (word_in && position == WAIT_WORD2) begin
      position <= WAIT_HEADER;
      capture <= 1'b0;
    end
  end

  // RING OUTPUT REGISTER
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= header_in | (word_in & (position != WAIT_HEADER));
      ring_out_first <= header_in;
    end
  end

  always_ff @(posedge cfg_clk) begin
    ring_out_data <= ring_in_first ? header_out : ring_in_data;
  end

  // STAGED HEADER AND WORD 1
  assign header_enable = accept | cfg_rst;

  mme_clock_gate u_header_gate (
    .clk       (cfg_clk),
    .enable    (header_enable),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    staged_index <= ring_in_data[INDEX_MSB:INDEX_LSB];
    staged_valid <= ring_in_data[15];
    staged_mode <= ring_in_data[14];
    staged_ilog <= ring_in_data[13:12];
    staged_nports_m1 <= ring_in_data[11:9];
    staged_base_bank <= ring_in_data[8:6];
  end

  assign word1_enable = (word_in & ~ring_in_first & capture & (position == WAIT_WORD1)) | cfg_rst;

  mme_clock_gate u_word1_gate (
    .clk       (cfg_clk),
    .enable    (word1_enable),
    .scan_en   (scan_en),
    .gated_clk (word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    staged_depth <= ring_in_data[23:10];
    staged_base_row <= ring_in_data[9:0];
  end

  // LOAD
  // Word 2 goes straight from the ring input into the crossing's held register.
  assign load = word_in & ~ring_in_first & capture & (position == WAIT_WORD2);
  assign load_index = staged_index;

  always_comb begin
    load_desc.valid = staged_valid;
    load_desc.mode = staged_mode;
    load_desc.ilog = staged_ilog;
    load_desc.nports_m1 = staged_nports_m1;
    load_desc.base_bank = staged_base_bank;
    load_desc.base_row = staged_base_row;
    load_desc.depth = staged_depth;
    load_desc.rank = ring_in_data[23:0];
  end

endmodule
