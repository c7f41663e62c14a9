// SRAM access pipeline of a bank partition, with the partial-write merge and the read result.
module mme_bank_rmw
  import mme_pkg::*;
#(
  parameter int QUEUE_DEPTH = mme_pkg::BANK_QUEUE_DEPTH,
  localparam int INDEX_W = $clog2(QUEUE_DEPTH)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // SELECTED ENTRY
  input  logic                                  select_valid,
  input  logic [KIND_W-1:0]                     select_kind,
  input  logic [ROW_W-1:0]                      select_row,
  input  logic [DATA_W-1:0]                     select_wdata,
  input  logic [INDEX_W-1:0]                    select_read_index,
  input  logic [INDEX_W-1:0]                    select_write_index,
  input  logic                                  select_forward,
  input  logic [SRAMS_PER_BANK-1:0]             candidate_sram,

  // QUEUE CONTROL
  output logic                                  hold,
  output logic                                  block_valid,
  output logic [ROW_W-1:0]                      block_row,
  output logic [INDEX_W-1:0]                    fetch_read_index,
  output logic [INDEX_W-1:0]                    fetch_write_index,
  input  logic [STEP_W-1:0]                     fetch_step,
  input  logic [MEM_W-1:0]                      fetch_mem,
  input  logic [MPORT_W-1:0]                    fetch_mport,
  input  logic [1:0]                            fetch_port,
  input  logic [DATA_W-1:0]                     fetch_data,
  input  logic [BE_W-1:0]                       fetch_be,

  // SRAM PINS
  output logic [SRAMS_PER_BANK-1:0]             sram_enable,
  output logic [SRAMS_PER_BANK-1:0]             sram_write,
  output logic [SRAMS_PER_BANK-1:0][7:0]        sram_address,
  output logic [SRAMS_PER_BANK-1:0][DATA_W-1:0] sram_write_data,
  input  logic [SRAMS_PER_BANK-1:0][DATA_W-1:0] sram_read_data,

  // RESULT
  output logic                                  result_valid,
  output logic                                  result_error,
  output logic [DATA_W-1:0]                     result_data,
  output logic [STEP_W-1:0]                     result_step,
  output logic [MEM_W-1:0]                      result_mem,
  output logic [MPORT_W-1:0]                    result_mport,
  output logic [1:0]                            result_port
);

  // ACCESS STAGE
  logic               access_valid;
  logic [KIND_W-1:0]  access_kind;
  logic [ROW_W-1:0]   access_row;
  logic [INDEX_W-1:0] access_read_index;
  logic [INDEX_W-1:0] access_write_index;
  logic               access_forward;

  // MERGE STAGE
  logic               merge_valid;
  logic [KIND_W-1:0]  merge_kind;
  logic [ROW_W-1:0]   merge_row;
  logic               merge_forward;
  logic [DATA_W-1:0]  merge_data;
  logic [BE_W-1:0]    merge_be;
  logic [STEP_W-1:0]  merge_step;
  logic [MEM_W-1:0]   merge_mem;
  logic [MPORT_W-1:0] merge_mport;
  logic [1:0]         merge_port;

  // The write-back of a partial write takes the access slot two cycles after the partial write itself.
  assign hold = merge_valid & (merge_kind == KIND_PARTIAL);
  assign block_valid = access_valid & (access_kind == KIND_PARTIAL);
  assign block_row = access_row;

  // MERGE
  logic [DATA_W-1:0] read_word;
  logic [DATA_W-1:0] merged_word;

  assign read_word = sram_read_data[merge_row[ROW_W-1:ROW_W-2]];

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      merged_word[8*b +: 8] = merge_be[b] ? merge_data[8*b +: 8] : read_word[8*b +: 8];
    end
  end

  // SRAM INPUT REGISTERS
  logic                      select_uses_sram;
  logic [SRAMS_PER_BANK-1:0] enable_next;
  logic                      write_next;
  logic [7:0]                address_next;
  logic [DATA_W-1:0]         write_data_next;

  always_comb begin
    select_uses_sram = (select_kind == KIND_WRITE) | (select_kind == KIND_PARTIAL)
                     | ((select_kind == KIND_READ) & ~select_forward);
    for (int s = 0; s < SRAMS_PER_BANK; s++) begin
      if (hold) begin
        enable_next[s] = merge_row[ROW_W-1:ROW_W-2] == 2'(s);
      end else begin
        enable_next[s] = select_valid & select_uses_sram & (select_row[ROW_W-1:ROW_W-2] == 2'(s));
      end
    end
    write_next = hold | (select_kind == KIND_WRITE);
    address_next = hold ? merge_row[7:0] : select_row[7:0];
    write_data_next = hold ? merged_word : select_wdata;
  end

  // The input registers of an SRAM load whenever a candidate or the write-back may use it, which is known
  // before the selection; the registered enable alone says whether the SRAM is accessed.
  logic [SRAMS_PER_BANK-1:0] load_sram;

  always_comb begin
    for (int s = 0; s < SRAMS_PER_BANK; s++) begin
      load_sram[s] = hold ? (merge_row[ROW_W-1:ROW_W-2] == 2'(s)) : candidate_sram[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
    end else begin
      sram_enable <= enable_next;
    end
  end

  for (genvar s = 0; s < SRAMS_PER_BANK; s++) begin : g_sram_inputs
    logic sram_clk;

    mme_clock_gate u_gate (
      .clk (clk),
      .enable (load_sram[s] | ~rst_n),
      .scan_en (scan_en),
      .gated_clk (sram_clk)
    );

    logic              held_write;
    logic [7:0]        held_address;
    logic [DATA_W-1:0] held_write_data;

    always_ff @(posedge sram_clk) begin
      held_write <= write_next;
      held_address <= address_next;
      held_write_data <= write_data_next;
    end

    assign sram_write[s] = held_write;
    assign sram_address[s] = held_address;
    assign sram_write_data[s] = held_write_data;
  end

  // ACCESS AND MERGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      merge_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      access_valid <= hold | select_valid;
      merge_valid <= access_valid;
      result_valid <= merge_valid & ((merge_kind == KIND_READ) | (merge_kind == KIND_ERROR_READ));
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      access_kind <= KIND_WRITE;
      access_row <= merge_row;
    end else begin
      access_kind <= select_kind;
      access_row <= select_row;
    end
    access_read_index <= select_read_index;
    access_write_index <= select_write_index;
    access_forward <= select_forward;

    merge_kind <= access_kind;
    merge_row <= access_row;
    merge_forward <= access_forward;
    merge_data <= fetch_data;
    merge_be <= fetch_be;
    merge_step <= fetch_step;
    merge_mem <= fetch_mem;
    merge_mport <= fetch_mport;
    merge_port <= fetch_port;

    result_error <= merge_kind == KIND_ERROR_READ;
    if (merge_kind == KIND_ERROR_READ) begin
      result_data <= '0;
    end else if (merge_forward) begin
      result_data <= merge_data;
    end else begin
      result_data <= read_word;
    end
    result_step <= merge_step;
    result_mem <= merge_mem;
    result_mport <= merge_mport;
    result_port <= merge_port;
  end

  assign fetch_read_index = access_read_index;
  assign fetch_write_index = access_write_index;

endmodule
