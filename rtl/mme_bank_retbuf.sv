// Return buffer of a bank partition, offering each return port its oldest result.
module mme_bank_retbuf
  import mme_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // RESULT
  input  logic                           result_valid,
  input  logic                           result_error,
  input  logic [DATA_W-1:0]              result_data,
  input  logic [STEP_W-1:0]              result_step,
  input  logic [MEM_W-1:0]               result_mem,
  input  logic [MPORT_W-1:0]             result_mport,
  input  logic [1:0]                     result_port,

  // OFFERS
  output logic [PORTS-1:0]               offer_valid,
  output logic [PORTS-1:0][STEP_W-1:0]   offer_step,
  output logic [PORTS-1:0][DATA_W-1:0]   offer_data,
  output logic [PORTS-1:0][MEM_W-1:0]    offer_mem,
  output logic [PORTS-1:0][MPORT_W-1:0]  offer_mport,
  output logic [PORTS-1:0][STATUS_W-1:0] offer_status,
  input  logic [PORTS-1:0]               take
);

  // An offered result is held in its port's offer register, so the slots need one entry fewer than the credits.
  localparam int SLOTS = RETBUF_DEPTH - 1;
  localparam int SEQUENCE_W = $clog2(RETBUF_DEPTH);

  // SLOTS
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][1:0]             slot_port;
  logic [SLOTS-1:0][SEQUENCE_W-1:0]  slot_sequence;
  logic [SLOTS-1:0]                  slot_error;
  logic [SLOTS-1:0][DATA_W-1:0]      slot_data;
  logic [SLOTS-1:0][STEP_W-1:0]      slot_step;
  logic [SLOTS-1:0][MEM_W-1:0]       slot_mem;
  logic [SLOTS-1:0][MPORT_W-1:0]     slot_mport;

  // PER-PORT ORDER
  // Results of a port are numbered as they are stored; the head number names the next to offer.
  logic [PORTS-1:0][SEQUENCE_W-1:0]  head_sequence;
  logic [PORTS-1:0][SEQUENCE_W-1:0]  tail_sequence;

  // FREE SLOT
  logic [SLOTS-1:0] free_slot;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < SLOTS; e++) begin
      free_slot[e] = ~slot_valid[e] & ~found;
      found = found | ~slot_valid[e];
    end
  end

  // NEXT RESULT OF EACH PORT
  logic [PORTS-1:0][SLOTS-1:0] candidate;
  logic [PORTS-1:0]            candidate_any;
  logic [PORTS-1:0]            candidate_error;
  logic [PORTS-1:0][DATA_W-1:0]  candidate_data;
  logic [PORTS-1:0][STEP_W-1:0]  candidate_step;
  logic [PORTS-1:0][MEM_W-1:0]   candidate_mem;
  logic [PORTS-1:0][MPORT_W-1:0] candidate_mport;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate_error[p] = 1'b0;
      candidate_data[p] = '0;
      candidate_step[p] = '0;
      candidate_mem[p] = '0;
      candidate_mport[p] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        candidate[p][e] = slot_valid[e] & (slot_port[e] == 2'(p)) & (slot_sequence[e] == head_sequence[p]);
        candidate_error[p] = candidate_error[p] | (candidate[p][e] & slot_error[e]);
        candidate_data[p] = candidate_data[p] | ({DATA_W{candidate[p][e]}} & slot_data[e]);
        candidate_step[p] = candidate_step[p] | ({STEP_W{candidate[p][e]}} & slot_step[e]);
        candidate_mem[p] = candidate_mem[p] | ({MEM_W{candidate[p][e]}} & slot_mem[e]);
        candidate_mport[p] = candidate_mport[p] | ({MPORT_W{candidate[p][e]}} & slot_mport[e]);
      end
      candidate_any[p] = |candidate[p];
    end
  end

  // ROUTING OF A NEW RESULT
  // A result goes straight to its offer register when the port shows nothing, or when the shown one is
  // taken with nothing behind it. Take arrives late, so it only selects between values made from registers.
  logic [PORTS-1:0] taken;
  logic [PORTS-1:0] direct;
  logic             result_take;
  logic             store_if_taken;
  logic             store_if_kept;
  logic             store;
  logic [SLOTS-1:0] released;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = take[p] & offer_valid[p];
      direct[p] = result_valid & (result_port == 2'(p))
                & (~offer_valid[p] | (take[p] & ~candidate_any[p]));
    end
    result_take = take[result_port];
    store_if_kept = result_valid & offer_valid[result_port];
    store_if_taken = store_if_kept & candidate_any[result_port];
    store = result_take ? store_if_taken : store_if_kept;
    for (int e = 0; e < SLOTS; e++) begin
      released[e] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        released[e] = released[e] | (taken[p] & candidate[p][e]);
      end
    end
  end

  // The numbers one ahead are kept in registers so that a take selects rather than counts.
  logic [PORTS-1:0][SEQUENCE_W-1:0] head_sequence_ahead;
  logic [PORTS-1:0][SEQUENCE_W-1:0] tail_sequence_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      offer_valid <= '0;
      for (int p = 0; p < PORTS; p++) begin
        head_sequence[p] <= '0;
        tail_sequence[p] <= '0;
        head_sequence_ahead[p] <= SEQUENCE_W'(1);
        tail_sequence_ahead[p] <= SEQUENCE_W'(1);
      end
    end else begin
      for (int e = 0; e < SLOTS; e++) begin
        slot_valid[e] <= slot_valid[e] ? ~released[e] : (store & free_slot[e]);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (taken[p] & candidate_any[p]) begin
          head_sequence[p] <= head_sequence_ahead[p];
          head_sequence_ahead[p] <= head_sequence_ahead[p] + 1'b1;
        end
        if (store & (result_port == 2'(p))) begin
          tail_sequence[p] <= tail_sequence_ahead[p];
          tail_sequence_ahead[p] <= tail_sequence_ahead[p] + 1'b1;
        end
        if (taken[p]) begin
          offer_valid[p] <= candidate_any[p] | direct[p];
        end else begin
          offer_valid[p] <= offer_valid[p] | direct[p];
        end
      end
    end
  end

  // SLOT STORAGE
  // The free slot is written on every result; its valid bit is set only when the result is stored.
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic slot_clk;
    logic [1:0]            stored_port;
    logic [SEQUENCE_W-1:0] stored_sequence;
    logic                  stored_error;
    logic [DATA_W-1:0]     stored_data;
    logic [STEP_W-1:0]     stored_step;
    logic [MEM_W-1:0]      stored_mem;
    logic [MPORT_W-1:0]    stored_mport;

    mme_clock_gate u_gate (
      .clk (clk),
      .enable ((result_valid & free_slot[e]) | ~rst_n),
      .scan_en (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_port <= result_port;
      stored_sequence <= tail_sequence[result_port];
      stored_error <= result_error;
      stored_data <= result_data;
      stored_step <= result_step;
      stored_mem <= result_mem;
      stored_mport <= result_mport;
    end

    assign slot_port[e] = stored_port;
    assign slot_sequence[e] = stored_sequence;
    assign slot_error[e] = stored_error;
    assign slot_data[e] = stored_data;
    assign slot_step[e] = stored_step;
    assign slot_mem[e] = stored_mem;
    assign slot_mport[e] = stored_mport;
  end

  // OFFER REGISTERS
  // Loaded on a take or on a result for an empty port; the take itself only opens the gate.
  for (genvar p = 0; p < PORTS; p++) begin : g_offer
    logic offer_clk;
    logic [STEP_W-1:0]  shown_step;
    logic [DATA_W-1:0]  shown_data;
    logic [MEM_W-1:0]   shown_mem;
    logic [MPORT_W-1:0] shown_mport;
    logic               shown_error;

    mme_clock_gate u_gate (
      .clk (clk),
      .enable (take[p] | (~offer_valid[p] & result_valid & (result_port == 2'(p))) | ~rst_n),
      .scan_en (scan_en),
      .gated_clk (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
      if (candidate_any[p]) begin
        shown_step <= candidate_step[p];
        shown_data <= candidate_data[p];
        shown_mem <= candidate_mem[p];
        shown_mport <= candidate_mport[p];
        shown_error <= candidate_error[p];
      end else begin
        shown_step <= result_step;
        shown_data <= result_data;
        shown_mem <= result_mem;
        shown_mport <= result_mport;
        shown_error <= result_error;
      end
    end

    assign offer_step[p] = shown_step;
    assign offer_data[p] = shown_data;
    assign offer_mem[p] = shown_mem;
    assign offer_mport[p] = shown_mport;
    assign offer_status[p] = shown_error ? STATUS_ERROR : STATUS_OK;
  end

endmodule
