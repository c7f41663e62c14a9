// Holds a bank's use of SRAM read data to the cycle after that SRAM's enable.
module mme_sram_read_checker
  import mme_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,
  input logic                                  select_valid,
  input logic [KIND_W-1:0]                     select_kind,
  input logic [ROW_W-1:0]                      select_row,
  input logic                                  select_forward,
  input logic                                  hold,
  input logic [DATA_W-1:0]                     fetch_data,
  input logic [BE_W-1:0]                       fetch_be,
  input logic [SRAMS_PER_BANK-1:0]             sram_enable,
  input logic [SRAMS_PER_BANK-1:0]             sram_write,
  input logic [SRAMS_PER_BANK-1:0][7:0]        sram_address,
  input logic [SRAMS_PER_BANK-1:0][DATA_W-1:0] sram_write_data,
  input logic [SRAMS_PER_BANK-1:0][DATA_W-1:0] sram_read_data,
  input logic                                  result_valid,
  input logic                                  result_error,
  input logic [DATA_W-1:0]                     result_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_SRAM,
    READ_FORWARD,
    READ_ERROR,
    WRITE,
    PARTIAL,
    WRITE_BACK
  } operation_t;

  // An unknown reset counts as reset, so nothing is checked before the first reset ends.
  logic in_reset;

  assign in_reset = rst_n !== 1'b1;

  // SELECT STAGE
  // The write-back of a partial write takes the access slot in place of the queue's selection.
  operation_t       select_operation;
  logic [ROW_W-1:0] select_access_row;
  logic [ROW_W-1:0] merge_row;

  always_comb begin
    if (hold) begin
      select_operation = WRITE_BACK;
    end else if (select_valid !== 1'b1) begin
      select_operation = IDLE;
    end else begin
      case (select_kind)
        KIND_READ: select_operation = select_forward ? READ_FORWARD : READ_SRAM;
        KIND_WRITE: select_operation = WRITE;
        KIND_PARTIAL: select_operation = PARTIAL;
        default: select_operation = READ_ERROR;
      endcase
    end
    select_access_row = hold ? merge_row : select_row;
  end

  // ACCESS STAGE
  // The SRAM pins carry the access in the cycle after its selection.
  operation_t                access_operation;
  logic [ROW_W-1:0]          access_row;
  logic [1:0]                access_sram;
  logic                      access_uses_sram;
  logic [SRAMS_PER_BANK-1:0] access_enable;
  logic                      access_reads;

  always_ff @(posedge clk) begin
    access_operation <= in_reset ? IDLE : select_operation;
    access_row <= select_access_row;
  end

  always_comb begin
    access_sram = access_row[ROW_W-1 -: 2];
    access_uses_sram = access_operation inside {READ_SRAM, WRITE, PARTIAL, WRITE_BACK};
    access_enable = access_uses_sram ? SRAMS_PER_BANK'(1) << access_sram : '0;
    access_reads = access_operation inside {READ_SRAM, PARTIAL};
  end

  // MERGE STAGE
  // The word of the access comes out of its SRAM in the cycle after the enable, and only then.
  operation_t        merge_operation;
  logic [1:0]        merge_sram;
  logic              merge_enabled;
  logic [DATA_W-1:0] merge_data;
  logic [BE_W-1:0]   merge_be;
  logic [DATA_W-1:0] merge_read_word;
  logic [DATA_W-1:0] merge_written_word;

  always_ff @(posedge clk) begin
    merge_operation <= in_reset ? IDLE : access_operation;
    merge_row <= access_row;
    merge_sram <= access_sram;
    merge_enabled <= sram_enable[access_sram] === 1'b1 && sram_write[access_sram] === 1'b0;
    merge_data <= fetch_data;
    merge_be <= fetch_be;
  end

  always_comb begin
    merge_read_word = sram_read_data[merge_sram];
    for (int b = 0; b < BE_W; b++) begin
      merge_written_word[8*b +: 8] = merge_be[b] ? merge_data[8*b +: 8] : merge_read_word[8*b +: 8];
    end
  end

  // RESULT STAGE AND WRITE-BACK
  operation_t        result_operation;
  logic [1:0]        result_sram;
  logic              result_enabled;
  logic [DATA_W-1:0] result_word;
  logic              write_back_enabled;
  logic [DATA_W-1:0] write_back_word;

  always_ff @(posedge clk) begin
    result_operation <= in_reset ? IDLE : merge_operation;
    result_sram <= merge_sram;
    result_enabled <= merge_enabled;
    result_word <= merge_operation == READ_FORWARD ? merge_data : merge_read_word;
    write_back_enabled <= merge_enabled;
    write_back_word <= merge_written_word;
  end

  // COUNTS
  int reads_checked = 0;
  int forwards_checked = 0;
  int merges_checked = 0;

  always_ff @(posedge clk) begin
    if (!in_reset) begin
      reads_checked <= reads_checked + int'(result_operation == READ_SRAM);
      forwards_checked <= forwards_checked + int'(result_operation == READ_FORWARD);
      merges_checked <= merges_checked + int'(access_operation == WRITE_BACK);
    end
  end

  // RULE
  // A gated SRAM keeps its last word on rd_out, so a word taken a cycle late or from another SRAM is often
  // still right. Each use is therefore held to its stage and to the enable seen, not to its value alone.
  read_from_enabled_sram: assert property (@(posedge clk) disable iff (in_reset)
    result_operation == READ_SRAM |-> result_enabled && result_valid === 1'b1 && result_error === 1'b0
                                       && result_data === result_word)
  else
    $error("SRAM READ RULE: read %0d from SRAM %0d: result_valid %b, result_data %h, where the SRAM gave %h in the cycle after its enable (enable seen %b)",
           $sampled(reads_checked) + 1, $sampled(result_sram), $sampled(result_valid), $sampled(result_data),
           $sampled(result_word), $sampled(result_enabled));

  merge_from_enabled_sram: assert property (@(posedge clk) disable iff (in_reset)
    access_operation == WRITE_BACK |-> write_back_enabled && sram_enable[access_sram] === 1'b1
                                        && sram_write[access_sram] === 1'b1
                                        && sram_address[access_sram] === access_row[7:0]
                                        && sram_write_data[access_sram] === write_back_word)
  else
    $error("SRAM READ RULE: partial write %0d to SRAM %0d writes back %h, where the merge of the word that the SRAM gave in the cycle after its enable is %h (enable seen %b)",
           $sampled(merges_checked) + 1, $sampled(access_sram), $sampled(sram_write_data[access_sram]),
           $sampled(write_back_word), $sampled(write_back_enabled));

  // PIPELINE AGREEMENT
  // The stages above are rebuilt from the ports, so every enable, result and hold must be where they say.
  enable_of_access: assert property (@(posedge clk) disable iff (in_reset)
    sram_enable === access_enable
    && (!access_reads || (sram_write[access_sram] === 1'b0 && sram_address[access_sram] === access_row[7:0])))
  else
    $error("SRAM READ RULE: sram_enable %b where the access of row %h needs %b", $sampled(sram_enable),
           $sampled(access_row), $sampled(access_enable));

  forwarded_read: assert property (@(posedge clk) disable iff (in_reset)
    result_operation == READ_FORWARD |-> result_valid === 1'b1 && result_error === 1'b0
                                          && result_data === result_word)
  else
    $error("SRAM READ RULE: forwarded read: result_valid %b, result_data %h, where the forwarded word is %h",
           $sampled(result_valid), $sampled(result_data), $sampled(result_word));

  error_read: assert property (@(posedge clk) disable iff (in_reset)
    result_operation == READ_ERROR |-> result_valid === 1'b1 && result_error === 1'b1)
  else
    $error("SRAM READ RULE: error read without its error result");

  no_other_result: assert property (@(posedge clk) disable iff (in_reset)
    !(result_operation inside {READ_SRAM, READ_FORWARD, READ_ERROR}) |-> result_valid === 1'b0)
  else
    $error("SRAM READ RULE: result_valid with no read in the merge stage of the cycle before");

  hold_of_partial: assert property (@(posedge clk) disable iff (in_reset)
    hold === (merge_operation == PARTIAL))
  else
    $error("SRAM READ RULE: hold %b where the merge stage's partial write is %b", $sampled(hold),
           $sampled(merge_operation == PARTIAL));

  final
    $display("SRAM READ RULE %m: %0d reads from SRAM, %0d forwarded reads, %0d partial writes merged",
             reads_checked, forwards_checked, merges_checked);

endmodule
