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

  // Entry e of the result takes entry e - offset, so a one-hot pointer moves on by offset entries.
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] one_hot, input int offset);
    logic [DEPTH-1:0] rotated;
    for (int e = 0; e < DEPTH; e++) begin
      rotated[(e + offset + DEPTH) % DEPTH] = one_hot[e];
    end
    return rotated;
  endfunction

  function automatic logic [DEPTH-1:0] advance(input logic [DEPTH-1:0] one_hot, input logic [2:0] count);
    logic [DEPTH-1:0] moved;
    moved = one_hot;
    for (int n = 1; n <= PORTS; n++) begin
      if (count == 3'(n)) begin
        moved = rotate(one_hot, n);
      end
    end
    return moved;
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
  logic [DEPTH-1:0]                 read_head;           // one-hot, oldest entry
  logic [DEPTH-1:0]                 read_tail;           // one-hot, first free entry

  // WRITE LIST
  logic [DEPTH-1:0]                 write_valid;
  logic [DEPTH-1:0][ROW_W-1:0]      write_row;
  logic [DEPTH-1:0][DATA_W-1:0]     write_data;
  logic [DEPTH-1:0][BE_W-1:0]       write_be;
  logic [DEPTH-1:0]                 write_partial;
  logic [DEPTH-1:0]                 write_behind_read;   // an older read is still queued
  logic [DEPTH-1:0][INDEX_W-1:0]    write_read_index;
  logic [DEPTH-1:0]                 write_head;
  logic [DEPTH-1:0]                 write_tail;

  logic read_drain;
  logic write_drain;

  // HEAD ENTRIES
  logic [INDEX_W-1:0]               read_head_index;
  logic [INDEX_W-1:0]               write_head_index;
  logic                             head_read_valid;
  logic [ROW_W-1:0]                 head_read_row;
  logic                             head_read_error;
  logic                             head_read_match;
  logic                             head_read_partial;
  logic [INDEX_W-1:0]               head_read_match_index;
  logic                             head_write_valid;
  logic [ROW_W-1:0]                 head_write_row;
  logic [DATA_W-1:0]                head_write_data;
  logic                             head_write_partial;
  logic                             head_write_behind;

  always_comb begin
    read_head_index = encode(read_head);
    write_head_index = encode(write_head);
    head_read_valid = |(read_valid & read_head);
    head_read_error = |(read_error & read_head);
    head_read_match = |(read_match & read_head);
    head_read_partial = |(read_match_partial & read_head);
    head_write_valid = |(write_valid & write_head);
    head_write_partial = |(write_partial & write_head);
    head_write_behind = |(write_behind_read & write_head);
    head_read_row = '0;
    head_read_match_index = '0;
    head_write_row = '0;
    head_write_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_read_row = head_read_row | ({ROW_W{read_head[e]}} & read_row[e]);
      head_read_match_index = head_read_match_index | ({INDEX_W{read_head[e]}} & read_match_index[e]);
      head_write_row = head_write_row | ({ROW_W{write_head[e]}} & write_row[e]);
      head_write_data = head_write_data | ({DATA_W{write_head[e]}} & write_data[e]);
    end
  end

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
  logic [PORTS-1:0][DEPTH-1:0]      read_slot;           // one-hot
  logic [PORTS-1:0][DEPTH-1:0]      write_slot;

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
      read_slot[k] = advance(read_tail, 3'(reads_ahead[k]));
      write_slot[k] = advance(write_tail, 3'(writes_ahead[k]));
    end
  end

  // MATCH AGAINST OLDER WRITES
  // A read records the youngest older write to its row; the record is cleared when that write drains.
  logic [PORTS-1:0]                 lane_near_match;     // among this cycle's lanes only
  logic [PORTS-1:0]                 lane_near_partial;
  logic [PORTS-1:0][DEPTH-1:0]      lane_near_slot;
  logic [PORTS-1:0]                 lane_match;
  logic [PORTS-1:0]                 lane_match_partial;
  logic [PORTS-1:0][DEPTH-1:0]      lane_match_slot;     // one-hot, the write it records
  logic [PORTS-1:0][INDEX_W-1:0]    lane_match_index;

  logic [PORTS-1:0]                 lane_match_at_head;  // the write it records is the write head
  logic [DEPTH-1:0]                 below_write_tail;

  always_comb begin
    below_write_tail[DEPTH-1] = 1'b0;
    for (int e = DEPTH - 2; e >= 0; e--) begin
      below_write_tail[e] = below_write_tail[e+1] | write_tail[e+1];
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
      lane_near_slot[k] = '0;
      for (int j = 0; j < PORTS; j++) begin
        logic younger_exists;
        younger_exists = 1'b0;
        for (int i = 0; i < PORTS; i++) begin
          younger_exists = younger_exists | (candidate[i] & ahead[j][i]);
        end
        if (candidate[j] & ~younger_exists) begin
          lane_near_match[k] = 1'b1;
          lane_near_partial[k] = lane_partial[j];
          lane_near_slot[k] = write_slot[j];
        end
      end

      for (int e = 0; e < DEPTH; e++) begin
        stored_hit[e] = write_valid[e] & (write_row[e] == lane_row[k]);
      end
      stored = youngest(stored_hit, below_write_tail);

      if (lane_error[k]) begin
        lane_match[k] = 1'b0;
        lane_match_partial[k] = 1'b0;
        lane_match_slot[k] = '0;
      end else if (lane_near_match[k]) begin
        lane_match[k] = 1'b1;
        lane_match_partial[k] = lane_near_partial[k];
        lane_match_slot[k] = lane_near_slot[k];
      end else begin
        lane_match[k] = |stored;
        lane_match_partial[k] = |(stored & write_partial);
        lane_match_slot[k] = stored;
      end
      lane_match_index[k] = encode(lane_match_slot[k]);
      lane_match_at_head[k] = |(lane_match_slot[k] & write_head);
    end
  end

  // OLDER READS OF A WRITE
  // A write records the youngest read queued ahead of it and may drain only after that read.
  logic [PORTS-1:0]                 lane_behind_read;
  logic [PORTS-1:0][DEPTH-1:0]      lane_read_slot;      // one-hot, entry before the lane's read slot
  logic [PORTS-1:0][INDEX_W-1:0]    lane_read_index;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      lane_behind_read[k] = (reads_ahead[k] != '0) | head_read_valid;
      lane_read_slot[k] = rotate(read_slot[k], -1);
      lane_read_index[k] = encode(lane_read_slot[k]);
    end
  end

  // SELECTION
  // A lane entry is selected in its own cycle only when both lists are empty, so no stored entry is compared.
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
  logic [DEPTH-1:0]       first_read_slot;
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
    first_read_slot = '0;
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
      first_read_slot = first_read_slot | ({DEPTH{first_read[k]}} & lane_near_slot[k]);
      first_write_row = first_write_row | ({ROW_W{first_write[k]}} & lane_row[k]);
      first_write_partial = first_write_partial | (first_write[k] & lane_partial[k]);
      first_write_behind = first_write_behind | (first_write[k] & (reads_ahead[k] != '0));
      first_write_data = first_write_data | ({DATA_W{first_write[k]}} & lane_wdata[k]);
    end
    lane_read_any = |lane_read;
    lane_write_any = |lane_write;

    head_read_blocked = ~head_read_error
                      & ((head_read_match & head_read_partial)
                         | (block_valid & (head_read_row == block_row)));
    head_write_blocked = head_write_behind
                       | (block_valid & (head_write_row == block_row));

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
    read_candidate_select = head_read_valid ? head_read_row[ROW_W-1 -: 2] : first_read_row[ROW_W-1 -: 2];
    write_candidate_select = head_write_valid ? head_write_row[ROW_W-1 -: 2] : first_write_row[ROW_W-1 -: 2];
    read_candidate = head_read_valid | lane_read_any;
    write_candidate = head_write_valid | lane_write_any;
    for (int s = 0; s < SRAMS_PER_BANK; s++) begin
      candidate_sram[s] = (read_candidate & (read_candidate_select == 2'(s)))
                        | (write_candidate & (write_candidate_select == 2'(s)));
    end
  end

  always_comb begin
    select_valid = read_drain | write_drain;
    select_read_index = read_head_index;
    select_wdata = head_write_valid ? head_write_data : first_write_data;
    if (read_drain) begin
      if (head_read_valid) begin
        select_kind = head_read_error ? KIND_ERROR_READ : KIND_READ;
        select_row = head_read_row;
        select_write_index = head_read_match_index;
        select_forward = head_read_match & ~head_read_error;
      end else begin
        select_kind = first_read_error ? KIND_ERROR_READ : KIND_READ;
        select_row = first_read_row;
        select_write_index = encode(first_read_slot);
        select_forward = first_read_match;
      end
    end else begin
      select_write_index = write_head_index;
      select_forward = 1'b0;
      if (head_write_valid) begin
        select_kind = head_write_partial ? KIND_PARTIAL : KIND_WRITE;
        select_row = head_write_row;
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
        read_source[e][k] = lane_read[k] & read_slot[k][e];
        write_source[e][k] = lane_write[k] & write_slot[k][e];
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
      lane_behind_live[k] = lane_behind_read[k] & ~(read_drain & |(lane_read_slot[k] & read_head));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= DEPTH'(1);
      write_head <= DEPTH'(1);
      read_tail <= DEPTH'(1);
      write_tail <= DEPTH'(1);
      read_valid <= '0;
      write_valid <= '0;
      read_match <= '0;
      write_behind_read <= '0;
      credit_queue <= 1'b0;
    end else begin
      read_tail <= advance(read_tail, read_count);
      write_tail <= advance(write_tail, write_count);
      if (read_drain) begin
        read_head <= rotate(read_head, 1);
      end
      if (write_drain) begin
        write_head <= rotate(write_head, 1);
      end
      for (int e = 0; e < DEPTH; e++) begin
        read_valid[e] <= (read_valid[e] | read_enqueue[e]) & ~(read_drain & read_head[e]);
        write_valid[e] <= (write_valid[e] | write_enqueue[e]) & ~(write_drain & write_head[e]);
        if (read_enqueue[e]) begin
          read_match[e] <= |(read_source[e] & lane_match_live);
        end else if (write_drain & (read_match_index[e] == write_head_index)) begin
          read_match[e] <= 1'b0;
        end
        if (write_enqueue[e]) begin
          write_behind_read[e] <= |(write_source[e] & lane_behind_live);
        end else if (read_drain & (write_read_index[e] == read_head_index)) begin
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
  // An index past the last entry fetches zero. Left undefined, it kept equivalence from relating the registers.
  always_comb begin
    fetch_step = '0;
    fetch_mem = '0;
    fetch_mport = '0;
    fetch_port = '0;
    fetch_data = '0;
    fetch_be = '0;
    for (int e = 0; e < DEPTH; e++) begin
      logic read_picked;
      logic write_picked;
      read_picked = fetch_read_index == INDEX_W'(e);
      write_picked = fetch_write_index == INDEX_W'(e);
      fetch_step = fetch_step | ({STEP_W{read_picked}} & read_step[e]);
      fetch_mem = fetch_mem | ({MEM_W{read_picked}} & read_mem[e]);
      fetch_mport = fetch_mport | ({MPORT_W{read_picked}} & read_mport[e]);
      fetch_port = fetch_port | ({2{read_picked}} & read_port[e]);
      fetch_data = fetch_data | ({DATA_W{write_picked}} & write_data[e]);
      fetch_be = fetch_be | ({BE_W{write_picked}} & write_be[e]);
    end
  end

endmodule
