// Shared widths, codes and the descriptor layout of the memory model engine.
package mme_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int MEMORIES = 32;
  localparam int SRAMS_PER_BANK = 4;
  localparam int BANK_QUEUE_DEPTH = 19;  // 12 to 20 allowed
  localparam int RETBUF_DEPTH = 16;
  localparam int STEP_LIST_DEPTH = 16;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;

  // FIELD WIDTHS
  localparam int STEP_W = 8;
  localparam int MEM_W = 5;
  localparam int MPORT_W = 3;
  localparam int OP_W = 3;
  localparam int ADDR_W = 13;
  localparam int DATA_W = 64;
  localparam int BE_W = 8;
  localparam int ROW_W = 10;
  localparam int BANK_W = 3;
  localparam int RANK_W = 3;
  localparam int DEPTH_W = 14;
  localparam int STATUS_W = 2;
  localparam int KIND_W = 2;

  // OPCODES
  localparam logic [OP_W-1:0] OP_NOP = 3'd0;
  localparam logic [OP_W-1:0] OP_READ = 3'd1;
  localparam logic [OP_W-1:0] OP_WRITE = 3'd2;

  // LANE KINDS
  localparam logic [KIND_W-1:0] KIND_READ = 2'd0;
  localparam logic [KIND_W-1:0] KIND_WRITE = 2'd1;
  localparam logic [KIND_W-1:0] KIND_PARTIAL = 2'd2;
  localparam logic [KIND_W-1:0] KIND_ERROR_READ = 2'd3;

  // RETURN STATUS
  localparam logic [STATUS_W-1:0] STATUS_OK = 2'd0;
  localparam logic [STATUS_W-1:0] STATUS_ERROR = 2'd1;

  // READ-DURING-WRITE MODES
  localparam logic MODE_ORDERED = 1'b0;
  localparam logic MODE_DONT_CARE = 1'b1;

  // DESCRIPTOR
  typedef struct packed {
    logic valid;
    logic mode;
    logic [1:0] ilog;
    logic [MPORT_W-1:0] nports_m1;
    logic [BANK_W-1:0] base_bank;
    logic [ROW_W-1:0] base_row;
    logic [DEPTH_W-1:0] depth;
    logic [8*RANK_W-1:0] rank;
  } descriptor_t;

  localparam int DESC_W = $bits(descriptor_t);

  // RING PACKET HEADER
  localparam int HOP_MSB = 31;
  localparam int HOP_LSB = 26;
  localparam int TAKEN_BIT = 25;
  localparam int CMD_MSB = 24;
  localparam int CMD_LSB = 21;
  localparam int INDEX_MSB = 20;
  localparam int INDEX_LSB = 16;
  localparam logic [5:0] HOP_MISSED = 6'h3f;
  localparam logic [3:0] CMD_DESC_WRITE = 4'd0;

endpackage
