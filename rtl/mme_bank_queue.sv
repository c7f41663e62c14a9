// Request queue of a bank partition, holding reads and writes in two ordered lists.
module mme_bank_queue
  import mme_pkg::*;
#(
  parameter int QUEUE_DEPTH = mme_pkg::BANK_QUEUE_DEPTH,
  localparam int INDEX_W = $clog2(QUEUE_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // LANE REGISTERS
  input  logic [PORTS-1:0]              lane_valid,
  input  logic [PORTS-1:0][KIND_W-1:0]  lane_kind,
  input  logic [PORTS-1:0][ROW_W-1:0]   lane_row,
  input  logic [PORTS-1:0][DATA_W-1:0]  lane_wdata,
  input  logic [PORTS-1:0][BE_W-1:0]    lane_be,
  input  logic [PORTS-1:0][STEP_W-1:0]  lane_step,
  input  logic [PORTS-1:0][MEM_W-1:0]   lane_mem,
  input  logic [PORTS-1:0][MPORT_W-1:0] lane_mport,
  input  logic [PORTS-1:0][1:0]         lane_order,

  // READ-MODIFY-WRITE STATE
  input  logic                          hold,         // write-back owns this slot
  input  logic                          block_valid,  // partial write in its read slot
  input  logic [ROW_W-1:0]              block_row,

  // SELECTED ENTRY
  output logic                          select_valid,
  output logic [KIND_W-1:0]             select_kind,
  output logic [ROW_W-1:0]              select_row,
  output logic [DATA_W-1:0]             select_wdata,
  output logic [INDEX_W-1:0]            select_read_index,
  output logic [INDEX_W-1:0]            select_write_index,
  output logic                          select_forward,
  output logic [SRAMS_PER_BANK-1:0]     candidate_sram,   // SRAMs that this cycle's candidates address

  // FETCH ONE CYCLE AFTER SELECTION
  input  logic [INDEX_W-1:0]            fetch_read_index,
  input  logic [INDEX_W-1:0]            fetch_write_index,
  output logic [STEP_W-1:0]             fetch_step,
  output logic [MEM_W-1:0]              fetch_mem,
  output logic [MPORT_W-1:0]            fetch_mport,
  output logic [1:0]                    fetch_port,
  output logic [DATA_W-1:0]             fetch_data,
  output logic [BE_W-1:0]               fetch_be,

  output logic                          credit_queue
);

  localparam int DEPTH = QUEUE_DEPTH;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] base, input logic [2:0] offset);
    logic [INDEX_W+1:0] sum;
    sum = (INDEX_W+2)'(base) + (INDEX_W+2)'(offset);
    if (sum >= (INDEX_W+2)'(DEPTH)) begin
      sum = sum - (INDEX_W+2)'(DEPTH);
    end
    return sum[INDEX_W-1:0];
  endfunction

  function automatic logic [INDEX_W-1:0] retreat(input logic [INDEX_W-1:0] base);
    return (base == '0) ? INDEX_W'(DEPTH - 1) : base - 1'b1;
  endfunction

  // Youngest hit in a circular list: below the tail first, then the wrapped part above it.
  function automatic logic [DEPTH-1:0] youngest(input logic [DEPTH-1:0] hit, input logic [DEPTH-1:0] below_tail);
    logic [DEPTH-1:0] lower;
    logic [DEPTH-1:0] lower_top;
    logic [DEPTH-1:0] any_top;
    logic lower_above;
    logic any_above;
    lower = hit & below_tail;
    lower_above = 1'b0;
    any_above = 1'b0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      lower_top[e] = lower[e] & ~lower_above;
      any_top[e] = hit[e] & ~any_above;
      lower_above = lower_above | lower[e];
      any_above = any_above | hit[e];
    end
    return lower_above ? lower_top : any_top;
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [DEPTH-1:0] one_hot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      index = index | ({INDEX_W{one_hot[e]}} & INDEX_W'(e));
    end
    return index;
  endfunction

  // READ LIST
  logic [DEPTH-1:0]                 read_valid;
  logic [DEPTH-1:0][ROW_W-1:0]      read_row;
  logic [DEPTH-1:0]                 read_error;
  logic [DEPTH-1:0][STEP_W-1:0]     read_step;
  logic [DEPTH-1:0][MEM_W-1:0]      read_mem;
  logic [DEPTH-1:0][MPORT_W-1:0]    read_mport;
  logic [DEPTH-1:0][1:0]            read_port;
  logic [DEPTH-1:0]                 read_match;          // youngest older write to the row is queued
  logic [DEPTH-1:0]                 read_match_partial;
  logic [DEPTH-1:0][INDEX_W-1:0]    read_match_index;
  logic [INDEX_W-1:0]               read_head;
  logic [INDEX_W-1:0]               read_tail;
  logic [4:0][INDEX_W-1:0]          read_tail_at;        // tail - 1 + i, kept to spare the lanes an adder

  // WRITE LIST
  logic [DEPTH-1:0]                 write_valid;
  logic [DEPTH-1:0][ROW_W-1:0]      write_row;
  logic [DEPTH-1:0][DATA_W-1:0]     write_data;
  logic [DEPTH-1:0][BE_W-1:0]       write_be;
  logic [DEPTH-1:0]                 write_partial;
  logic [DEPTH-1:0]                 write_behind_read;   // an older read is still queued
  logic [DEPTH-1:0][INDEX_W-1:0]    write_read_index;
  logic [INDEX_W-1:0]               write_head;
  logic [INDEX_W-1:0]               write_tail;
  logic [4:0][INDEX_W-1:0]          write_tail_at;

  logic read_drain;
  logic write_drain;

  assign read_tail = read_tail_at[1];
  assign write_tail = write_tail_at[1];

  // LANE ORDER
  logic [PORTS-1:0]                 lane_read;
  logic [PORTS-1:0]                 lane_error;
  logic [PORTS-1:0]                 lane_write;
  logic [PORTS-1:0]                 lane_partial;
  logic [PORTS-1:0][PORTS-1:0]      ahead;               // ahead[j][k]: lane j enters before lane k
  logic [PORTS-1:0][PORTS-1:0]      same_row;
  logic [PORTS-1:0][1:0]            reads_ahead;
  logic [PORTS-1:0][1:0]            writes_ahead;
  logic [2:0]                       read_count;
  logic [2:0]                       write_count;
  logic [PORTS-1:0][INDEX_W-1:0]    read_slot;
  logic [PORTS-1:0][INDEX_W-1:0]    write_slot;

  always_comb begin
    read_count = '0;
    write_count = '0;
    for (int k = 0; k < PORTS; k++) begin
      lane_error[k] = lane_valid[k] & (lane_kind[k] == KIND_ERROR_READ);
      lane_read[k] = lane_valid[k] & ((lane_kind[k] == KIND_READ) | (lane_kind[k] == KIND_ERROR_READ));
      lane_partial[k] = lane_kind[k] == KIND_PARTIAL;
      lane_write[k] = lane_valid[k] & ((lane_kind[k] == KIND_WRITE) | (lane_kind[k] == KIND_PARTIAL));
      read_count = read_count + 3'(lane_read[k]);
      write_count = write_count + 3'(lane_write[k]);
    end
    for (int k = 0; k < PORTS; k++) begin
      reads_ahead[k] = '0;
      writes_ahead[k] = '0;
      for (int j = 0; j < PORTS; j++) begin
        ahead[j][k] = lane_order[j] < lane_order[k];
        same_row[j][k] = lane_row[j] == lane_row[k];
        reads_ahead[k] = reads_ahead[k] + 2'(lane_read[j] & ahead[j][k]);
        writes_ahead[k] = writes_ahead[k] + 2'(lane_write[j] & ahead[j][k]);
      end
      read_slot[k] = read_tail_at[3'(reads_ahead[k]) + 3'd1];
      write_slot[k] = write_tail_at[3'(writes_ahead[k]) + 3'd1];
    end
  end

  // MATCH AGAINST OLDER WRITES
  // A read records the youngest older write to its row; the record is cleared when that write drains.
  logic [PORTS-1:0]                 lane_near_match;     // among this cycle's lanes only
  logic [PORTS-1:0]                 lane_near_partial;
  logic [PORTS-1:0][INDEX_W-1:0]    lane_near_index;
  logic [PORTS-1:0]                 lane_match;
  logic [PORTS-1:0]                 lane_match_partial;
  logic [PORTS-1:0][INDEX_W-1:0]    lane_match_index;

  logic [PORTS-1:0]                 lane_match_at_head;  // the write it records is the write head
  logic [DEPTH-1:0]                 below_write_tail;
  logic [DEPTH-1:0]                 write_head_one_hot;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      below_write_tail[e] = INDEX_W'(e) < write_tail;
      write_head_one_hot[e] = write_head == INDEX_W'(e);
    end
    for (int k = 0; k < PORTS; k++) begin
      logic [PORTS-1:0] candidate;
      logic [DEPTH-1:0] stored_hit;
      logic [DEPTH-1:0] stored;
      for (int j = 0; j < PORTS; j++) begin
        candidate[j] = lane_write[j] & ahead[j][k] & same_row[j][k];
      end
      lane_near_match[k] = 1'b0;
      lane_near_partial[k] = 1'b0;
      lane_near_index[k] = '0;
      for (int j = 0; j < PORTS; j++) begin
        logic younger_exists;
        younger_exists = 1'b0;
        for (int i = 0; i < PORTS; i++) begin
          younger_exists = younger_exists | (candidate[i] & ahead[j][i]);
        end
        if (candidate[j] & ~younger_exists) begin
          lane_near_match[k] = 1'b1;
          lane_near_partial[k] = lane_partial[j];
          lane_near_index[k] = write_slot[j];
        end
      end

      for (int e = 0; e < DEPTH; e++) begin
        stored_hit[e] = write_valid[e] & (write_row[e] == lane_row[k]);
      end
      stored = youngest(stored_hit, below_write_tail);

      if (lane_error[k]) begin
        lane_match[k] = 1'b0;
        lane_match_partial[k] = 1'b0;
        lane_match_index[k] = '0;
        lane_match_at_head[k] = 1'b0;
      end else if (lane_near_match[k]) begin
        lane_match[k] = 1'b1;
        lane_match_partial[k] = lane_near_partial[k];
        lane_match_index[k] = lane_near_index[k];
        lane_match_at_head[k] = lane_near_index[k] == write_head;
      end else begin
        lane_match[k] = |stored;
        lane_match_partial[k] = |(stored & write_partial);
        lane_match_index[k] = encode(stored);
        lane_match_at_head[k] = |(stored & write_head_one_hot);
      end
    end
  end

  // OLDER READS OF A WRITE
  // A write records the youngest read queued ahead of it and may drain only after that read.
  logic [PORTS-1:0]                 lane_behind_read;
  logic [PORTS-1:0][INDEX_W-1:0]    lane_read_index;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      lane_behind_read[k] = (reads_ahead[k] != '0) | read_valid[read_head];
      lane_read_index[k] = read_tail_at[reads_ahead[k]];
    end
  end

  // SELECTION
  // A lane entry is selected in its own cycle only when both lists are empty, so no stored entry is compared.
  logic                   head_read_valid;
  logic                   head_write_valid;
  logic                   head_read_blocked;
  logic                   head_write_blocked;
  logic [PORTS-1:0]       first_read;
  logic [PORTS-1:0]       first_write;
  logic                   lane_read_any;
  logic                   lane_write_any;
  logic [ROW_W-1:0]       first_read_row;
  logic                   first_read_error;
  logic                   first_read_match;
  logic                   first_read_partial;
  logic [INDEX_W-1:0]     first_read_index;
  logic [ROW_W-1:0]       first_write_row;
  logic                   first_write_partial;
  logic                   first_write_behind;
  logic [DATA_W-1:0]      first_write_data;
  logic                   stored_read_ready;
  logic                   lane_read_ready;
  logic                   stored_write_ready;
  logic                   lane_write_ready;
  logic                   read_ready;

  always_comb begin
    first_read_row = '0;
    first_read_error = 1'b0;
    first_read_match = 1'b0;
    first_read_partial = 1'b0;
    first_read_index = '0;
    first_write_row = '0;
    first_write_partial = 1'b0;
    first_write_behind = 1'b0;
    first_write_data = '0;
    for (int k = 0; k < PORTS; k++) begin
      first_read[k] = lane_read[k] & (reads_ahead[k] == '0);
      first_write[k] = lane_write[k] & (writes_ahead[k] == '0);
      first_read_row = first_read_row | ({ROW_W{first_read[k]}} & lane_row[k]);
      first_read_error = first_read_error | (first_read[k] & lane_error[k]);
      first_read_match = first_read_match | (first_read[k] & ~lane_error[k] & lane_near_match[k]);
      first_read_partial = first_read_partial | (first_read[k] & lane_near_partial[k]);
      first_read_index = first_read_index | ({INDEX_W{first_read[k]}} & lane_near_index[k]);
      first_write_row = first_write_row | ({ROW_W{first_write[k]}} & lane_row[k]);
      first_write_partial = first_write_partial | (first_write[k] & lane_partial[k]);
      first_write_behind = first_write_behind | (first_write[k] & (reads_ahead[k] != '0));
      first_write_data = first_write_data | ({DATA_W{first_write[k]}} & lane_wdata[k]);
    end
    lane_read_any = |lane_read;
    lane_write_any = |lane_write;

    head_read_valid = read_valid[read_head];
    head_write_valid = write_valid[write_head];
    head_read_blocked = ~read_error[read_head]
                      & ((read_match[read_head] & read_match_partial[read_head])
                         | (block_valid & (read_row[read_head] == block_row)));
    head_write_blocked = write_behind_read[write_head]
                       | (block_valid & (write_row[write_head] == block_row));

    stored_read_ready = head_read_valid & ~head_read_blocked;
    lane_read_ready = ~head_read_valid & ~head_write_valid & lane_read_any
                    & (first_read_error
                       | (~(first_read_match & first_read_partial)
                          & ~(block_valid & (first_read_row == block_row))));
    stored_write_ready = head_write_valid & ~head_write_blocked;
    lane_write_ready = ~head_write_valid & ~head_read_valid & lane_write_any & ~first_write_behind
                     & ~(block_valid & (first_write_row == block_row));

    read_ready = stored_read_ready | lane_read_ready;
    read_drain = ~hold & read_ready;
    write_drain = ~hold & ~read_ready & (stored_write_ready | lane_write_ready);
  end

  // The SRAM input registers open their clock gates on the candidates' rows, ahead of the choice.
  always_comb begin
    logic [1:0]       read_candidate_select;
    logic [1:0]       write_candidate_select;
    logic             read_candidate;
    logic             write_candidate;
    read_candidate_select = head_read_valid ? read_row[read_head][ROW_W-1 -: 2] : first_read_row[ROW_W-1 -: 2];
    write_candidate_select = head_write_valid ? write_row[write_head][ROW_W-1 -: 2] : first_write_row[ROW_W-1 -: 2];
    read_candidate = head_read_valid | lane_read_any;
    write_candidate = head_write_valid | lane_write_any;
    for (int s = 0; s < SRAMS_PER_BANK; s++) begin
      candidate_sram[s] = (read_candidate & (read_candidate_select == 2'(s)))
                        | (write_candidate & (write_candidate_select == 2'(s)));
    end
  end

  always_comb begin
    select_valid = read_drain | write_drain;
    select_read_index = read_head;
    select_wdata = head_write_valid ? write_data[write_head] : first_write_data;
    if (read_drain) begin
      if (head_read_valid) begin
        select_kind = read_error[read_head] ? KIND_ERROR_READ : KIND_READ;
        select_row = read_row[read_head];
        select_write_index = read_match_index[read_head];
        select_forward = read_match[read_head] & ~read_error[read_head];
      end else begin
        select_kind = first_read_error ? KIND_ERROR_READ : KIND_READ;
        select_row = first_read_row;
        select_write_index = first_read_index;
        select_forward = first_read_match;
      end
    end else begin
      select_write_index = write_head;
      select_forward = 1'b0;
      if (head_write_valid) begin
        select_kind = write_partial[write_head] ? KIND_PARTIAL : KIND_WRITE;
        select_row = write_row[write_head];
      end else begin
        select_kind = first_write_partial ? KIND_PARTIAL : KIND_WRITE;
        select_row = first_write_row;
      end
    end
  end

  // POINTERS AND VALID BITS
  logic [DEPTH-1:0] read_enqueue;
  logic [DEPTH-1:0] write_enqueue;
  logic [DEPTH-1:0][PORTS-1:0] read_source;
  logic [DEPTH-1:0][PORTS-1:0] write_source;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < PORTS; k++) begin
        read_source[e][k] = lane_read[k] & (read_slot[k] == INDEX_W'(e));
        write_source[e][k] = lane_write[k] & (write_slot[k] == INDEX_W'(e));
      end
      read_enqueue[e] = |read_source[e];
      write_enqueue[e] = |write_source[e];
    end
  end

  // A record made in the cycle in which its write or read drains is born cleared.
  logic [PORTS-1:0] lane_match_live;
  logic [PORTS-1:0] lane_behind_live;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      lane_match_live[k] = lane_match[k] & ~(write_drain & lane_match_at_head[k]);
      lane_behind_live[k] = lane_behind_read[k] & ~(read_drain & (lane_read_index[k] == read_head));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= '0;
      write_head <= '0;
      for (int i = 0; i < 5; i++) begin
        read_tail_at[i] <= advance(retreat('0), 3'(i));
        write_tail_at[i] <= advance(retreat('0), 3'(i));
      end
      read_valid <= '0;
      write_valid <= '0;
      read_match <= '0;
      write_behind_read <= '0;
      credit_queue <= 1'b0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        read_tail_at[i] <= advance(retreat(advance(read_tail, read_count)), 3'(i));
        write_tail_at[i] <= advance(retreat(advance(write_tail, write_count)), 3'(i));
      end
      if (read_drain) begin
        read_head <= advance(read_head, 3'd1);
      end
      if (write_drain) begin
        write_head <= advance(write_head, 3'd1);
      end
      for (int e = 0; e < DEPTH; e++) begin
        read_valid[e] <= (read_valid[e] | read_enqueue[e]) & ~(read_drain & (read_head == INDEX_W'(e)));
        write_valid[e] <= (write_valid[e] | write_enqueue[e]) & ~(write_drain & (write_head == INDEX_W'(e)));
        if (read_enqueue[e]) begin
          read_match[e] <= |(read_source[e] & lane_match_live);
        end else if (write_drain & (read_match_index[e] == write_head)) begin
          read_match[e] <= 1'b0;
        end
        if (write_enqueue[e]) begin
          write_behind_read[e] <= |(write_source[e] & lane_behind_live);
        end else if (read_drain & (write_read_index[e] == read_head)) begin
          write_behind_read[e] <= 1'b0;
        end
      end
      credit_queue <= read_drain | write_drain;
    end
  end

  // ENTRY STORAGE
  // Each entry is a clock-gated bank loaded only when a lane is written into it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic read_clk;
    logic write_clk;

    mme_clock_gate u_read_gate (
      .clk (clk),
      .enable (read_enqueue[e] | ~rst_n),
      .scan_en (scan_en),
      .gated_clk (read_clk)
    );

    mme_clock_gate u_write_gate (
      .clk (clk),
      .enable (write_enqueue[e] | ~rst_n),
      .scan_en (scan_en),
      .gated_clk (write_clk)
    );

    logic [ROW_W-1:0]   stored_read_row;
    logic               stored_read_error;
    logic [STEP_W-1:0]  stored_read_step;
    logic [MEM_W-1:0]   stored_read_mem;
    logic [MPORT_W-1:0] stored_read_mport;
    logic [1:0]         stored_read_port;
    logic               stored_match_partial;
    logic [INDEX_W-1:0] stored_match_index;
    logic [ROW_W-1:0]   stored_write_row;
    logic [DATA_W-1:0]  stored_write_data;
    logic [BE_W-1:0]    stored_write_be;
    logic               stored_write_partial;
    logic [INDEX_W-1:0] stored_read_index;

    always_ff @(posedge read_clk) begin
      stored_read_row <= '0;
      stored_read_error <= 1'b0;
      stored_read_step <= '0;
      stored_read_mem <= '0;
      stored_read_mport <= '0;
      stored_read_port <= '0;
      stored_match_partial <= 1'b0;
      stored_match_index <= '0;
      for (int k = 0; k < PORTS; k++) begin
        if (read_source[e][k]) begin
          stored_read_row <= lane_row[k];
          stored_read_error <= lane_error[k];
          stored_read_step <= lane_step[k];
          stored_read_mem <= lane_mem[k];
          stored_read_mport <= lane_mport[k];
          stored_read_port <= 2'(k);
          stored_match_partial <= lane_match_partial[k];
          stored_match_index <= lane_match_index[k];
        end
      end
    end

    always_ff @(posedge write_clk) begin
      stored_write_row <= '0;
      stored_write_data <= '0;
      stored_write_be <= '0;
      stored_write_partial <= 1'b0;
      stored_read_index <= '0;
      for (int k = 0; k < PORTS; k++) begin
        if (write_source[e][k]) begin
          stored_write_row <= lane_row[k];
          stored_write_data <= lane_wdata[k];
          stored_write_be <= lane_be[k];
          stored_write_partial <= lane_partial[k];
          stored_read_index <= lane_read_index[k];
        end
      end
    end

    assign read_row[e] = stored_read_row;
    assign read_error[e] = stored_read_error;
    assign read_step[e] = stored_read_step;
    assign read_mem[e] = stored_read_mem;
    assign read_mport[e] = stored_read_mport;
    assign read_port[e] = stored_read_port;
    assign read_match_partial[e] = stored_match_partial;
    assign read_match_index[e] = stored_match_index;
    assign write_row[e] = stored_write_row;
    assign write_data[e] = stored_write_data;
    assign write_be[e] = stored_write_be;
    assign write_partial[e] = stored_write_partial;
    assign write_read_index[e] = stored_read_index;
  end

  // FETCH
  assign fetch_step = read_step[fetch_read_index];
  assign fetch_mem = read_mem[fetch_read_index];
  assign fetch_mport = read_mport[fetch_read_index];
  assign fetch_port = read_port[fetch_read_index];
  assign fetch_data = write_data[fetch_write_index];
  assign fetch_be = write_be[fetch_write_index];

endmodule
