// Descriptor table of the user memories.
module mme_desc_table
  import mme_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // WRITE PORT
  input  logic                               write,
  input  logic [MEM_W-1:0]                   write_index,
  input  descriptor_t                        write_data,

  // READ PORTS
  input  logic [PORTS-1:0][MEM_W-1:0]        read_index,
  output descriptor_t [PORTS-1:0]            read_data
);

  descriptor_t [MEMORIES-1:0] entry;

  // ENTRIES
  for (genvar m = 0; m < MEMORIES; m++) begin : g_entry
    logic entry_write;
    logic entry_enable;
    logic entry_clk;
    logic valid_q;
    logic [DESC_W-2:0] fields_q;   // every field below valid

    assign entry_write = write && (write_index == MEM_W'(m));

    // The enable includes reset so that a core reset reaches the valid bit behind a closed gate.
    assign entry_enable = entry_write || rst;

    mme_clock_gate u_gate (
      .clk (clk),
      .enable (entry_enable),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= write_data.valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      fields_q <= write_data[DESC_W-2:0];
    end

    assign entry[m] = {valid_q, fields_q};
  end

  // READ PORTS
  for (genvar p = 0; p < PORTS; p++) begin : g_read
    assign read_data[p] = entry[read_index[p]];
  end

endmodule
