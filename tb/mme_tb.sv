`timescale 1ns/1ps

module mme_tb;

  // SPECIFICATION CONSTANTS
  localparam int CLUSTERS = 4;
  localparam int BANKS = 8;
  localparam int MEMORIES = 32;
  localparam int QUEUE_DEPTH = mme_pkg::BANK_QUEUE_DEPTH;
  localparam int QUEUE_DEPTH_MIN = 12;
  localparam int QUEUE_DEPTH_MAX = 20;
  localparam int RETBUF_DEPTH = 16;
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_PLANNED = 9;
  localparam int STEP_WINDOW = 100;         // steps in flight, under the 128 allowed

  localparam int OP_NOP = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam bit ORDERED = 1'b0;
  localparam bit DONT_CARE = 1'b1;
  localparam int STATUS_OK = 0;
  localparam int STATUS_ERROR = 1;
  localparam int HOP_MISSED = 63;
  localparam int RING_DELAY = 3;            // cfg_clk cycles from ring_in to ring_out

  localparam int RING_TAKEN = 1;
  localparam int RING_MISSED = 2;
  localparam int RING_DROPPED = 3;
  localparam int PROBE_WORDS = 4;           // words read back after a ring probe

  typedef struct packed {
    logic valid;
    logic mode;
    logic [1:0] ilog;
    logic [2:0] nports_m1;
    logic [2:0] base_bank;
    logic [9:0] base_row;
    logic [13:0] depth;
    logic [23:0] rank;
  } descriptor_t;

  // CLOCKS
  real period_ns = 1.25;
  real cfg_period_ns = 2.5;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The offset keeps the two clocks' edges apart.
  initial begin
    #0.31;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // DUT
  logic req_valid [CLUSTERS];
  wire req_ready [CLUSTERS];
  logic [7:0] req_step [CLUSTERS];
  logic [4:0] req_mem [CLUSTERS];
  logic [2:0] req_port [CLUSTERS];
  logic [2:0] req_op [CLUSTERS];
  logic [12:0] req_addr [CLUSTERS];
  logic [63:0] req_wdata [CLUSTERS];
  logic [7:0] req_be [CLUSTERS];
  wire ret_valid [CLUSTERS];
  wire [63:0] ret_data [CLUSTERS];
  wire [4:0] ret_mem [CLUSTERS];
  wire [2:0] ret_port [CLUSTERS];
  wire [1:0] ret_status [CLUSTERS];
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_first;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic cfg_scan_in = 1'b0;
  wire cfg_scan_out;

  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      req_valid[c] = 1'b0;
      req_step[c] = '0;
      req_mem[c] = '0;
      req_port[c] = '0;
      req_op[c] = '0;
      req_addr[c] = '0;
      req_wdata[c] = '0;
      req_be[c] = '0;
    end
  end

  mme dut (
    .clk (clk),
    .rst_n (rst_n),
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .req0_valid (req_valid[0]),
    .req0_ready (req_ready[0]),
    .req0_step (req_step[0]),
    .req0_mem (req_mem[0]),
    .req0_port (req_port[0]),
    .req0_op (req_op[0]),
    .req0_addr (req_addr[0]),
    .req0_wdata (req_wdata[0]),
    .req0_be (req_be[0]),
    .req1_valid (req_valid[1]),
    .req1_ready (req_ready[1]),
    .req1_step (req_step[1]),
    .req1_mem (req_mem[1]),
    .req1_port (req_port[1]),
    .req1_op (req_op[1]),
    .req1_addr (req_addr[1]),
    .req1_wdata (req_wdata[1]),
    .req1_be (req_be[1]),
    .req2_valid (req_valid[2]),
    .req2_ready (req_ready[2]),
    .req2_step (req_step[2]),
    .req2_mem (req_mem[2]),
    .req2_port (req_port[2]),
    .req2_op (req_op[2]),
    .req2_addr (req_addr[2]),
    .req2_wdata (req_wdata[2]),
    .req2_be (req_be[2]),
    .req3_valid (req_valid[3]),
    .req3_ready (req_ready[3]),
    .req3_step (req_step[3]),
    .req3_mem (req_mem[3]),
    .req3_port (req_port[3]),
    .req3_op (req_op[3]),
    .req3_addr (req_addr[3]),
    .req3_wdata (req_wdata[3]),
    .req3_be (req_be[3]),
    .ret0_valid (ret_valid[0]),
    .ret0_data (ret_data[0]),
    .ret0_mem (ret_mem[0]),
    .ret0_port (ret_port[0]),
    .ret0_status (ret_status[0]),
    .ret1_valid (ret_valid[1]),
    .ret1_data (ret_data[1]),
    .ret1_mem (ret_mem[1]),
    .ret1_port (ret_port[1]),
    .ret1_status (ret_status[1]),
    .ret2_valid (ret_valid[2]),
    .ret2_data (ret_data[2]),
    .ret2_mem (ret_mem[2]),
    .ret2_port (ret_port[2]),
    .ret2_status (ret_status[2]),
    .ret3_valid (ret_valid[3]),
    .ret3_data (ret_data[3]),
    .ret3_mem (ret_mem[3]),
    .ret3_port (ret_port[3]),
    .ret3_status (ret_status[3]),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data (ring_out_data),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .cfg_scan_in (cfg_scan_in),
    .cfg_scan_out (cfg_scan_out)
  );

  // ERRORS AND RESULTS
  string test_name = "ordered";
  int unsigned seed = 1;
  int error_count = 0;
  longint cycle = 0;
  int cfg_cycle = 0;
  bit finished = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("[%0t] BENCH ERROR (%s): %s", $time, test_name, message);
    if (error_count == 25)
      $display("further errors are counted but not printed");
  endfunction

  // REQUEST RECORDS
  typedef class order_group;

  class request_item;
    int cluster;
    int seq;                    // step number before wrapping to 8 bits
    int mem;
    int port;
    int op;
    int addr;
    bit [63:0] wdata;
    bit [7:0] be;
    int rank;                   // -1 for an error without a rank
    bit normal;                 // a READ or WRITE that reaches the SRAM
    bit returns;                // produces a return
    bit expect_error;
    bit checked;                // data is compared
    bit [63:0] expected[$];
    int key;                    // bank * 1024 + row
    longint not_before;
    longint accept_cycle;
    bit probe;                  // latency is recorded
    bit returned;
    longint return_cycle;
    bit any_status;             // OK or ERROR both accepted, data unchecked on OK
    int expected_latency;       // 0 when not checked
    int got_status;
    bit [63:0] got_data;
    order_group group;          // DONT_CARE step that judges this read
    bit observed;               // returned with status OK
  endclass

  class word_state;
    bit [63:0] values[$];
  endclass

  // DONT_CARE WORDS
  // The requests of one step to one word of a DONT_CARE memory, judged together once every read has returned.
  typedef class word_chain;

  class order_group;
    int mem;
    int addr;
    int seq;
    int open;                   // reads not yet returned
    request_item writes[$];
    request_item reads[$];
    word_chain chain;
  endclass

  // Values the word may hold after the last judged step, and the steps still waiting for their reads.
  class word_chain;
    bit known;
    bit [63:0] values[$];
    order_group groups[$];
  endclass

  // REFERENCE MODEL STATE
  descriptor_t desc_model [MEMORIES];
  int port_cluster [MEMORIES][8];
  int last_used_seq [MEMORIES];
  word_state word_model [int];
  word_chain chains [int];
  int order_checks = 0;
  int current_seq = 0;
  request_item step_items[$];
  bit allow_rule_break = 0;
  int next_row = 0;

  // DRIVER AND MONITOR STATE
  request_item pending [CLUSTERS][$];
  request_item presented [CLUSTERS];
  request_item outstanding [CLUSTERS][$];
  request_item doubtful [CLUSTERS][$];
  bit hold [CLUSTERS];
  int bubble_pct = 0;
  longint accepted_total = 0;
  longint accept_cycles[$];
  longint returns_total = 0;
  int max_latency = 0;
  int max_probe_latency = 0;
  int probe_count = 0;
  int four_take_cycles = 0;
  int four_take_mem = -1;
  longint first_ready_fall = -1;
  int held_by_ready [CLUSTERS] = '{0, 0, 0, 0};    // cycles a presented request waited for ready
  longint accepted_at_first_fall = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_low_length = 0;
  bit core_reset_seen = 0;
  bit core_settled = 0;                     // the return registers have taken a reset
  bit cfg_settled = 0;                      // the node's output register has taken a reset

  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      presented[c] = null;
      hold[c] = 0;
    end
    for (int m = 0; m < MEMORIES; m++) begin
      desc_model[m] = '0;
      last_used_seq[m] = -1000;
      for (int p = 0; p < 8; p++)
        port_cluster[m][p] = p % CLUSTERS;
    end
  end

  // RESET REQUESTS
  // Bench tasks never write a DUT input themselves: Verilator does not wake the design's level-sensitive
  // processes on a write made from a class method, so a module process copies the requested levels.
  bit core_reset_active = 0;
  bit cfg_reset_active = 0;
  bit test_mode_active = 0;
  event reset_change;

  always @(reset_change) begin
    rst_n = !core_reset_active;
    cfg_rst_n = !cfg_reset_active;
    test_mode = test_mode_active;
  end

  // RING MONITOR STATE
  bit core_trace = 0;
  bit [CLUSTERS-1:0] flush_request = '0;
  bit [33:0] ring_words[$];
  bit ring_trace = 0;
  int header_results[$];
  int headers_sent = 0;
  typedef struct {
    bit valid;
    bit first;
    bit [31:0] data;
    bit may_drop;                           // arrived while the node may be held in reset
    bit framed;                             // a first word came before it since the configuration reset
  } ring_entry;
  ring_entry ring_history [RING_DELAY];     // the last input words, oldest first
  bit ring_framed = 0;                      // the node took a first word since the configuration reset
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int cfg_low_length = 0;
  int ring_words_out = 0;
  int ring_headers_hopped = 0;
  int ring_in_position = 0;                 // word of the input packet, 0 for the header
  int release_positions [3] = '{0, 0, 0};   // first word handled after a configuration reset

  // PORT SAMPLE STATE
  localparam real SAMPLE_AFTER_NS = 0.1;
  logic ready_after [CLUSTERS];
  logic ret_after [CLUSTERS];
  logic ring_out_after;
  bit core_after_valid = 0;
  bit cfg_after_valid = 0;
  realtime core_edge_time = 0;
  realtime cfg_edge_time = 0;
  int core_fall_samples = 0;               // samples between edges after rst_n fell
  int cfg_fall_samples = 0;

  // BENCH TASKS
  class bench_env;

    // ADDRESS MAP
    function int word_bank(descriptor_t d, int addr);
      return (int'(d.base_bank) + (addr & ((1 << d.ilog) - 1))) % BANKS;
    endfunction

    function int word_row(descriptor_t d, int addr);
      return int'(d.base_row) + (addr >> d.ilog);
    endfunction

    function int rank_of(descriptor_t d, int port);
      return int'(d.rank[3 * port +: 3]);
    endfunction

    function bit [63:0] merge(bit [63:0] old, bit [63:0] data, bit [7:0] be);
      bit [63:0] result = old;
      for (int b = 0; b < 8; b++)
        if (be[b])
          result[8 * b +: 8] = data[8 * b +: 8];
      return result;
    endfunction

    function bit [63:0] random_word();
      return {$urandom(), $urandom()};
    endfunction

    // DESCRIPTORS
    function bit [23:0] ranks_identity(int nports);
      bit [23:0] field = '0;
      for (int p = 0; p < nports; p++)
        field[3 * p +: 3] = 3'(p);
      return field;
    endfunction

    function bit [23:0] ranks_reverse(int nports);
      bit [23:0] field = '0;
      for (int p = 0; p < nports; p++)
        field[3 * p +: 3] = 3'(nports - 1 - p);
      return field;
    endfunction

    function bit [23:0] ranks_random(int nports);
      int order[8];
      bit [23:0] field = '0;
      for (int p = 0; p < 8; p++)
        order[p] = p;
      for (int p = nports - 1; p > 0; p--) begin
        int other = $urandom_range(p, 0);
        int swap = order[p];
        order[p] = order[other];
        order[other] = swap;
      end
      for (int p = 0; p < nports; p++)
        field[3 * p +: 3] = 3'(order[p]);
      return field;
    endfunction

    function descriptor_t make_descriptor(bit mode, int ilog, int nports, int base_bank, int depth,
                                                    bit [23:0] ranks);
      descriptor_t d;
      int rows = (depth + (1 << ilog) - 1) >> ilog;
      d.valid = 1'b1;
      d.mode = mode;
      d.ilog = 2'(ilog);
      d.nports_m1 = 3'(nports - 1);
      d.base_bank = 3'(base_bank);
      d.base_row = 10'(next_row);
      d.depth = 14'(depth);
      d.rank = ranks;
      if (next_row + rows > 1000)
        fail("bench row allocation overflow");
      next_row += rows;
      return d;
    endfunction

    // STEP BUILDER
    task step_begin();
      current_seq++;
      step_items = {};
    endtask

    function request_item add_request(int cluster, int mem, int port, int op, int addr,
                                                bit [63:0] wdata = 64'h0, bit [7:0] be = 8'hff);
      request_item item = new;
      item.cluster = cluster;
      item.seq = current_seq;
      item.mem = mem;
      item.port = port;
      item.op = op;
      item.addr = addr;
      item.wdata = wdata;
      item.be = be;
      item.not_before = 0;
      item.probe = 0;
      step_items.push_back(item);
      return item;
    endfunction

    // One request per declared port, issued by the port's own cluster.
    function request_item add_port(int mem, int port, int op, int addr, bit [63:0] wdata = 64'h0,
                                             bit [7:0] be = 8'hff);
      return add_request(port_cluster[mem][port], mem, port, op, addr, wdata, be);
    endfunction

    function request_item add_rank(int mem, int rank, int op, int addr, bit [63:0] wdata = 64'h0,
                                             bit [7:0] be = 8'hff);
      for (int p = 0; p <= int'(desc_model[mem].nports_m1); p++)
        if (rank_of(desc_model[mem], p) == rank)
          return add_port(mem, p, op, addr, wdata, be);
      fail($sformatf("bench asked for rank %0d of memory %0d", rank, mem));
      return null;
    endfunction

    // Uncontended reads take exactly the specified latency.
    function void mark_probe(request_item item);
      item.probe = 1;
      item.expected_latency = LATENCY_PLANNED;
    endfunction

    function void classify(request_item item);
      descriptor_t d = desc_model[item.mem];
      item.rank = -1;
      item.normal = 0;
      item.returns = 0;
      item.expect_error = 0;
      item.checked = 0;
      item.expected = {};
      if (!d.valid || item.port > int'(d.nports_m1)) begin
        item.returns = (item.op == OP_READ) || (item.op > OP_WRITE);
        item.expect_error = 1;
        return;
      end
      item.rank = rank_of(d, item.port);
      if (item.op > OP_WRITE) begin
        item.returns = 1;
        item.expect_error = 1;
        return;
      end
      if (item.op == OP_NOP)
        return;
      if (item.addr >= int'(d.depth) || word_row(d, item.addr) > 1023) begin
        item.returns = (item.op == OP_READ);
        item.expect_error = 1;
        return;
      end
      item.normal = 1;
      item.returns = (item.op == OP_READ);
      item.key = word_bank(d, item.addr) * 1024 + word_row(d, item.addr);
    endfunction

    function void add_unique(ref bit [63:0] list[$], input bit [63:0] value);
      foreach (list[i])
        if (list[i] == value)
          return;
      list.push_back(value);
    endfunction

    function void apply_ordered(request_item group[$]);
      foreach (group[i]) begin
        request_item item = group[i];
        release_chain(item.key);
        if (item.op == OP_READ) begin
          if (word_model.exists(item.key)) begin
            item.checked = 1;
            item.expected = word_model[item.key].values;
          end
        end else if (item.be == 8'hff) begin
          word_state state = new;
          state.values.push_back(item.wdata);
          word_model[item.key] = state;
        end else if (word_model.exists(item.key)) begin
          word_state state = new;
          foreach (word_model[item.key].values[v])
            add_unique(state.values, merge(word_model[item.key].values[v], item.wdata, item.be));
          word_model[item.key] = state;
        end
      end
    endfunction

    // One step of a DONT_CARE memory applies its requests in one free order, each request whole, so each
    // word's reads and the word it leaves must all come from one order of that step's writes.
    function void apply_dont_care(request_item group[$]);
      int keys[$];
      foreach (group[i]) begin
        bit seen = 0;
        foreach (keys[k])
          if (keys[k] == group[i].key)
            seen = 1;
        if (!seen)
          keys.push_back(group[i].key);
      end
      foreach (keys[k]) begin
        order_group step_group = new;
        word_chain chain = chain_of(keys[k]);
        step_group.chain = chain;
        step_group.open = 0;
        foreach (group[i])
          if (group[i].key == keys[k]) begin
            step_group.mem = group[i].mem;
            step_group.addr = group[i].addr;
            step_group.seq = group[i].seq;
            if (group[i].op == OP_READ) begin
              group[i].group = step_group;
              group[i].observed = 0;
              step_group.reads.push_back(group[i]);
              step_group.open++;
            end else
              step_group.writes.push_back(group[i]);
          end
        chain.groups.push_back(step_group);
        close_groups(chain);
      end
    endfunction

    // A DONT_CARE word takes over what the ordered model knows of it.
    function word_chain chain_of(int key);
      word_chain chain;
      if (chains.exists(key))
        return chains[key];
      chain = new;
      chain.known = word_model.exists(key);
      if (chain.known)
        chain.values = word_model[key].values;
      word_model.delete(key);
      chains[key] = chain;
      return chain;
    endfunction

    // An ORDERED access to a DONT_CARE word knows the word only if every earlier step of it was judged.
    function void release_chain(int key);
      if (!chains.exists(key))
        return;
      if (chains[key].groups.size() == 0 && chains[key].known) begin
        word_state state = new;
        state.values = chains[key].values;
        word_model[key] = state;
      end
      chains.delete(key);
    endfunction

    function void close_groups(word_chain chain);
      while (chain.groups.size() != 0 && chain.groups[0].open == 0)
        judge_group(chain, chain.groups.pop_front());
    endfunction

    // Called once for every read of a DONT_CARE step, observed or not.
    function void read_done(request_item item);
      order_group step_group = item.group;
      if (step_group == null)
        return;
      item.group = null;
      step_group.open--;
      close_groups(step_group.chain);
    endfunction

    function bit contains(bit [63:0] list[$], bit [63:0] value);
      foreach (list[i])
        if (list[i] == value)
          return 1;
      return 0;
    endfunction

    // Every order of the writes from every value the word may hold. Without a known start, only full writes
    // are judged: reads that see none of the written values must then agree on the old one.
    function void judge_group(word_chain chain, order_group step_group);
      bit [63:0] seen[$];
      bit [63:0] finals[$];
      bit [63:0] reach[$];
      bit [63:0] starts[$];
      bit all_full = 1;
      bit consistent = 0;
      int count = step_group.writes.size();
      int orders = 1;
      foreach (step_group.reads[r])
        if (step_group.reads[r].observed)
          seen.push_back(step_group.reads[r].got_data);
      foreach (step_group.writes[w])
        if (step_group.writes[w].be != 8'hff)
          all_full = 0;
      if (count > 4 || (!chain.known && !all_full)) begin
        chain.known = 0;
        chain.values = {};
        return;
      end
      order_checks++;
      if (chain.known)
        starts = chain.values;
      else
        starts.push_back(64'h0);
      for (int i = 0; i < count; i++)
        orders *= count;
      foreach (starts[v])
        for (int code = 0; code < orders; code++) begin
          int order[$];
          bit [63:0] path[$];
          bit [63:0] old_value[$];
          bit [63:0] value = starts[v];
          bit fits = 1;
          int rest = code;
          for (int i = 0; i < count; i++) begin
            int next = rest % count;
            rest /= count;
            foreach (order[j])
              if (order[j] == next)
                fits = 0;
            order.push_back(next);
          end
          if (!fits)
            continue;
          if (chain.known)
            path.push_back(value);
          foreach (order[i]) begin
            request_item write = step_group.writes[order[i]];
            value = merge(value, write.wdata, write.be);
            path.push_back(value);
          end
          foreach (path[i])
            add_unique(reach, path[i]);
          foreach (seen[r])
            if (!contains(path, seen[r])) begin
              if (chain.known)
                fits = 0;
              else
                add_unique(old_value, seen[r]);
            end
          if (old_value.size() > 1)
            fits = 0;
          if (!fits)
            continue;
          consistent = 1;
          if (count != 0)
            add_unique(finals, value);
          else if (chain.known)
            add_unique(finals, starts[v]);
        end
      if (!consistent) begin
        string list = "";
        string note = "";
        bit alone = chain.known;
        foreach (seen[r]) begin
          list = {list, $sformatf(" %h", seen[r])};
          if (!contains(reach, seen[r]))
            alone = 0;
        end
        if (alone)
          note = " (each value alone is allowed)";
        fail($sformatf("DONT_CARE memory %0d word %0d step %0d: reads returned%s, which no single order of the step's %0d writes gives%s",
                       step_group.mem, step_group.addr, step_group.seq, list, count, note));
        chain.known = 0;
        chain.values = {};
        return;
      end
      chain.known = finals.size() != 0 && finals.size() <= 64;
      chain.values = {};
      if (chain.known)
        chain.values = finals;
    endfunction

    function int issue_key(request_item item);
      return item.mem * 32 + ((item.rank >= 0) ? item.rank : 16 + item.port);
    endfunction

    task step_end();
      bit used [MEMORIES];
      foreach (step_items[i])
        classify(step_items[i]);

      // issue rule self-check
      foreach (used[m])
        used[m] = 0;
      foreach (step_items[i])
        if (step_items[i].rank >= 0)
          used[step_items[i].mem] = 1;
      for (int m = 0; m < MEMORIES; m++)
        if (used[m]) begin
          int count [8];
          foreach (count[p])
            count[p] = 0;
          foreach (step_items[i])
            if (step_items[i].mem == m && step_items[i].rank >= 0)
              count[step_items[i].port]++;
          for (int p = 0; p <= int'(desc_model[m].nports_m1); p++)
            if (count[p] != 1 && !allow_rule_break)
              fail($sformatf("bench stimulus breaks the issue rule: memory %0d port %0d sends %0d in step %0d",
                             m, p, count[p], current_seq));
          if (((last_used_seq[m] ^ current_seq) & 255) == 0 && last_used_seq[m] != current_seq
              && !allow_rule_break)
            fail($sformatf("bench stimulus reuses step tag %0d on memory %0d", current_seq & 255, m));
          last_used_seq[m] = current_seq;
        end

      // reference model, rank order per memory
      for (int m = 0; m < MEMORIES; m++) begin
        request_item group[$];
        foreach (step_items[i])
          if (step_items[i].mem == m && step_items[i].normal)
            group.push_back(step_items[i]);
        if (group.size() == 0)
          continue;
        for (int i = 1; i < group.size(); i++)
          for (int j = i; j > 0 && group[j - 1].rank > group[j].rank; j--) begin
            request_item swap = group[j];
            group[j] = group[j - 1];
            group[j - 1] = swap;
          end
        if (desc_model[m].mode == ORDERED)
          apply_ordered(group);
        else
          apply_dont_care(group);
      end

      // each cluster in ascending (memory, rank) order
      for (int c = 0; c < CLUSTERS; c++) begin
        request_item list[$];
        foreach (step_items[i])
          if (step_items[i].cluster == c)
            list.push_back(step_items[i]);
        for (int i = 1; i < list.size(); i++)
          for (int j = i; j > 0 && issue_key(list[j - 1]) > issue_key(list[j]); j--) begin
            request_item swap = list[j];
            list[j] = list[j - 1];
            list[j - 1] = swap;
          end
        foreach (list[i])
          pending[c].push_back(list[i]);
      end
      step_items = {};
    endtask

    // Random step of one memory, with one request per declared port
    function void memory_step(int mem, int words, int read_pct, int write_pct, int partial_pct);
      int writes_per_word [int];
      for (int p = 0; p <= int'(desc_model[mem].nports_m1); p++) begin
        int roll = $urandom_range(99);
        int addr = $urandom_range(words - 1);
        int op = (roll < read_pct) ? OP_READ : (roll < read_pct + write_pct) ? OP_WRITE : OP_NOP;
        bit [7:0] be = 8'hff;
        if (op == OP_WRITE) begin
          if (!writes_per_word.exists(addr))
            writes_per_word[addr] = 0;
          if (desc_model[mem].mode == DONT_CARE && writes_per_word[addr] >= 3)
            op = OP_READ;
          else
            writes_per_word[addr]++;
          if ($urandom_range(99) < partial_pct)
            be = 8'($urandom());
        end
        void'(add_port(mem, p, op, addr, random_word(), be));
      end
    endfunction

    task fill_memory(int mem, int words, bit [63:0] value);
      int nports = int'(desc_model[mem].nports_m1) + 1;
      for (int base = 0; base < words; base += nports) begin
        step_begin();
        for (int p = 0; p < nports; p++)
          void'(add_port(mem, p, (base + p < words) ? OP_WRITE : OP_NOP, (base + p) % words, value, 8'hff));
        step_end();
      end
      wait_idle(1000, "memory fill");
      wait_cycles(30);
    endtask

    // Full writes of words 0 to words-1, one word per port and step.
    task initialize_memory(int mem, int words);
      int nports = int'(desc_model[mem].nports_m1) + 1;
      for (int base = 0; base < words; base += nports) begin
        step_begin();
        for (int p = 0; p < nports; p++)
          if (base + p < words)
            void'(add_port(mem, p, OP_WRITE, base + p, random_word(), 8'hff));
          else
            void'(add_port(mem, p, OP_NOP, 0));
        step_end();
      end
    endtask

    // REQUEST DRIVERS
    function int oldest_seq();
      int oldest = current_seq + 1;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (presented[c] != null && presented[c].seq < oldest)
          oldest = presented[c].seq;
        if (pending[c].size() != 0 && pending[c][0].seq < oldest)
          oldest = pending[c][0].seq;
        if (outstanding[c].size() != 0 && outstanding[c][0].seq < oldest)
          oldest = outstanding[c][0].seq;
      end
      return oldest;
    endfunction


    // RETURN CHECKS
    function string describe(request_item item);
      return $sformatf("cluster %0d step %0d mem %0d port %0d op %0d addr %0d", item.cluster, item.seq, item.mem,
                       item.port, item.op, item.addr);
    endfunction

    function bit return_matches(request_item item, int c);
      if (item.any_status)
        return int'(ret_status[c]) == STATUS_OK || (int'(ret_status[c]) == STATUS_ERROR && ret_data[c] === 64'h0);
      if (int'(ret_status[c]) != (item.expect_error ? STATUS_ERROR : STATUS_OK))
        return 0;
      if (item.expect_error)
        return ret_data[c] === 64'h0;
      if (!item.checked)
        return 1;
      foreach (item.expected[v])
        if (ret_data[c] === item.expected[v])
          return 1;
      return 0;
    endfunction

    function void record_latency(request_item item);
      int latency = int'(cycle - 1 - item.accept_cycle);
      if (latency > max_latency)
        max_latency = latency;
      if (item.expected_latency != 0 && latency != item.expected_latency)
        fail($sformatf("%s returned after %0d cycles, expected %0d", describe(item), latency, item.expected_latency));
      if (item.probe) begin
        probe_count++;
        if (latency > max_probe_latency)
          max_probe_latency = latency;
      end
    endfunction

    function void check_return(int c);
      int oldest;
      int candidates[$];
      if ($isunknown(ret_mem[c]) || $isunknown(ret_port[c]) || $isunknown(ret_status[c])) begin
        fail($sformatf("return %0d has unknown mem, port or status", c));
        return;
      end
      if (ret_status[c] > 1)
        fail($sformatf("return %0d drives status %0d", c, ret_status[c]));
      if (outstanding[c].size() != 0) begin
        oldest = outstanding[c][0].seq;
        for (int i = 0; i < outstanding[c].size(); i++) begin
          if (outstanding[c][i].seq != oldest)
            break;
          if (outstanding[c][i].mem == int'(ret_mem[c]) && outstanding[c][i].port == int'(ret_port[c]))
            candidates.push_back(i);
        end
        foreach (candidates[k])
          if (return_matches(outstanding[c][candidates[k]], c)) begin
            record_latency(outstanding[c][candidates[k]]);
            outstanding[c][candidates[k]].returned = 1;
            outstanding[c][candidates[k]].got_status = int'(ret_status[c]);
            outstanding[c][candidates[k]].got_data = ret_data[c];
            outstanding[c][candidates[k]].return_cycle = cycle;
            outstanding[c][candidates[k]].observed = 1;
            read_done(outstanding[c][candidates[k]]);
            outstanding[c].delete(candidates[k]);
            returns_total++;
            return;
          end
        if (candidates.size() != 0) begin
          request_item item = outstanding[c][candidates[0]];
          string wanted = item.expect_error ? "ERROR" : "OK";
          if (!item.expect_error && item.checked) begin
            wanted = {wanted, " data"};
            foreach (item.expected[v])
              wanted = {wanted, $sformatf(" %h", item.expected[v])};
          end
          fail($sformatf("return %0d: %s got status %0d data %h, expected %s", c, describe(item), ret_status[c],
                         ret_data[c], wanted));
          read_done(item);
          outstanding[c].delete(candidates[0]);
          return;
        end
      end
      for (int i = 0; i < doubtful[c].size(); i++)
        if (doubtful[c][i].mem == int'(ret_mem[c]) && doubtful[c][i].port == int'(ret_port[c])) begin
          doubtful[c].delete(i);
          return;
        end
      if (outstanding[c].size() != 0) begin
        bit later = 0;
        for (int i = 0; i < outstanding[c].size(); i++)
          if (outstanding[c][i].mem == int'(ret_mem[c]) && outstanding[c][i].port == int'(ret_port[c]))
            later = 1;
        if (later)
          fail($sformatf("return %0d: mem %0d port %0d delivered before every read of step %0d (step order)", c,
                         ret_mem[c], ret_port[c], outstanding[c][0].seq));
        else
          fail($sformatf("return %0d: unexpected return mem %0d port %0d status %0d", c, ret_mem[c], ret_port[c],
                         ret_status[c]));
      end else
        fail($sformatf("return %0d: extra return mem %0d port %0d status %0d", c, ret_mem[c], ret_port[c],
                       ret_status[c]));
    endfunction



    function bit for_this_engine(bit [31:0] header);
      return header[31:26] == 6'd0 && !header[25] && header[24:21] == 4'd0;
    endfunction


    // RING MASTER
    function bit [31:0] header_word(int hop, bit taken, int command, int index, descriptor_t d,
                                              bit [5:0] reserved);
      return {6'(hop), taken, 4'(command), 5'(index), d.valid, d.mode, d.ilog, d.nports_m1, d.base_bank, reserved};
    endfunction

    // The ring driver sends queued words on consecutive cycles; the task returns once its word is on the ring.
    task ring_word(bit first, bit [31:0] data);
      ring_words.push_back({1'b1, first, data});
      while (ring_words.size() != 0)
        @(posedge cfg_clk);
    endtask

    task ring_idle(int cycles);
      repeat (cycles)
        ring_word_idle();
    endtask

    task ring_word_idle();
      ring_words.push_back({1'b0, 1'($urandom()), 32'($urandom())});
      while (ring_words.size() != 0)
        @(posedge cfg_clk);
    endtask

    task ring_packet(int hop, bit taken, int command, int index, descriptor_t d);
      if (hop == 0 && !taken && command == 0)
        headers_sent++;
      ring_word(1'b1, header_word(hop, taken, command, index, d, 6'($urandom())));
      ring_word(1'b0, {8'($urandom()), d.depth, d.base_row});
      ring_word(1'b0, {8'($urandom()), d.rank});
    endtask

    task wait_header_result(int index, output int result);
      int guard = 0;
      while (header_results.size() <= index && guard < 50) begin
        @(posedge cfg_clk);
        guard++;
      end
      if (header_results.size() <= index) begin
        fail("ring monitor gave no result for a header");
        result = RING_DROPPED;
      end else
        result = header_results[index];
    endtask

    function string ring_result_name(int result);
      return result == RING_TAKEN ? "taken" : result == RING_MISSED ? "missed" : "dropped";
    endfunction

    // Sends the descriptor until the node takes it, then leaves the crossing time to finish.
    task load_descriptor(int mem, descriptor_t d, output int tries);
      int result = 0;
      tries = 0;
      while (result != RING_TAKEN) begin
        int index = headers_sent;
        ring_packet(0, 1'b0, 0, mem, d);
        ring_idle(1);
        wait_header_result(index, result);
        tries++;
        if (tries > 40) begin
          fail($sformatf("descriptor of memory %0d never taken", mem));
          return;
        end
        if (ring_trace)
          $display("[%0t] descriptor of memory %0d %s at try %0d", $time, mem, ring_result_name(result), tries);
        if (result != RING_TAKEN)
          ring_idle(result == RING_MISSED ? 3 : 10);
      end
      ring_idle(12);
      desc_model[mem] = d;
    endtask

    task load(int mem, descriptor_t d);
      int tries;
      load_descriptor(mem, d, tries);
    endtask

    task settle();
      ring_idle(8);
      repeat (4) @(posedge clk);
    endtask

    // HELPERS
    task wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    function int work_left();
      int left = 0;
      for (int c = 0; c < CLUSTERS; c++)
        left += pending[c].size() + outstanding[c].size() + (presented[c] != null);
      return left;
    endfunction

    task wait_idle(int limit, string where);
      int waited = 0;
      while (work_left() != 0 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (work_left() != 0) begin
        fail($sformatf("%s: %0d requests or returns still open after %0d cycles", where, work_left(), limit));
        for (int c = 0; c < CLUSTERS; c++) begin
          if (presented[c] != null)
            $display("  cluster %0d still presents %s", c, describe(presented[c]));
          if (outstanding[c].size() != 0)
            $display("  cluster %0d waits for %0d returns, oldest %s", c, outstanding[c].size(),
                     describe(outstanding[c][0]));
        end
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int i = 0; i < outstanding[c].size(); i++)
            doubtful[c].push_back(outstanding[c][i]);
          pending[c] = {};
          outstanding[c] = {};
          flush_request[c] = 1'b1;
        end
      end
      wait_cycles(4);
    endtask

    // The core reset falls 0.4 ns before an edge, and all work in flight is given up.
    task set_core_reset(bit active);
      core_reset_active = active;
      -> reset_change;
      #0;
    endtask

    task set_test_mode(bit active);
      test_mode_active = active;
      -> reset_change;
      #0;
    endtask

    task set_cfg_reset(bit active);
      cfg_reset_active = active;
      -> reset_change;
      #0;
    endtask

    task core_reset_assert();
      @(posedge clk);
      #(period_ns - 0.4);
      set_core_reset(1);
      give_up_work();
    endtask

    // Requests in flight are lost, and a request still presented is withdrawn at the next falling edge.
    function void give_up_work();
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int i = 0; i < outstanding[c].size(); i++)
          doubtful[c].push_back(outstanding[c][i]);
        outstanding[c] = {};
        pending[c] = {};
        flush_request[c] = 1'b1;
      end
      for (int m = 0; m < MEMORIES; m++)
        desc_model[m].valid = 1'b0;
      word_model.delete();
      chains.delete();
    endfunction

    // The core reset falls the given time after a clk edge.
    task core_reset_assert_at(real after_edge);
      @(posedge clk);
      #(after_edge);
      set_core_reset(1);
      give_up_work();
    endtask

    task core_reset_release();
      @(posedge clk);
      #(period_ns / 2.0 + 0.1);
      set_core_reset(0);
    endtask

    task clear_doubtful();
      for (int c = 0; c < CLUSTERS; c++)
        doubtful[c] = {};
    endtask

    function real window_rate();
      int first;
      int last;
      if (accept_cycles.size() < 100)
        return 0.0;
      first = accept_cycles.size() / 10;
      last = accept_cycles.size() * 9 / 10;
      if (accept_cycles[last] == accept_cycles[first])
        return 0.0;
      return real'(last - first) / real'(accept_cycles[last] - accept_cycles[first]);
    endfunction

    function void clear_measurements();
      accept_cycles = {};
      max_probe_latency = 0;
      probe_count = 0;
      first_ready_fall = -1;
    endfunction

    // TESTS
    function descriptor_t make_descriptor_at(bit mode, int ilog, int nports, int base_bank, int base_row,
                                                       int depth, bit [23:0] ranks);
      descriptor_t d;
      d.valid = 1'b1;
      d.mode = mode;
      d.ilog = 2'(ilog);
      d.nports_m1 = 3'(nports - 1);
      d.base_bank = 3'(base_bank);
      d.base_row = 10'(base_row);
      d.depth = 14'(depth);
      d.rank = ranks;
      return d;
    endfunction

    function void map_ports(int mem, int c0, int c1 = 1, int c2 = 2, int c3 = 3);
      port_cluster[mem][0] = c0;
      port_cluster[mem][1] = c1;
      port_cluster[mem][2] = c2;
      port_cluster[mem][3] = c3;
    endfunction

    function void map_ports_random(int mem);
      int order[4] = '{0, 1, 2, 3};
      for (int p = 3; p > 0; p--) begin
        int other = $urandom_range(p, 0);
        int swap = order[p];
        order[p] = order[other];
        order[other] = swap;
      end
      for (int p = 0; p < 8; p++)
        port_cluster[mem][p] = order[p % 4];
    endfunction

    // One step of a memory with requests given in rank order; ranks past the list send NOPs.
    task ranked_step(int mem, int ops[$], int addrs[$], bit [7:0] bes[$]);
      int nports = int'(desc_model[mem].nports_m1) + 1;
      step_begin();
      for (int r = 0; r < nports; r++)
        if (r < ops.size())
          void'(add_rank(mem, r, ops[r], addrs[r], random_word(), bes[r]));
        else
          void'(add_rank(mem, r, OP_NOP, 0));
      step_end();
    endtask

    task read_all(int mem, int words);
      int nports = int'(desc_model[mem].nports_m1) + 1;
      for (int base = 0; base < words; base += nports) begin
        step_begin();
        for (int p = 0; p < nports; p++)
          void'(add_port(mem, p, (base + p < words) ? OP_READ : OP_NOP, (base + p) % words));
        step_end();
      end
    endtask

    // ORDERED AND DONT_CARE COLLISIONS
    task collision_patterns(int mem);
      localparam int R = OP_READ;
      localparam int W = OP_WRITE;
      localparam int N = OP_NOP;
      ranked_step(mem, '{W, R, W, R}, '{3, 3, 3, 3}, '{8'hff, 8'hff, 8'hff, 8'hff});
      ranked_step(mem, '{W, R, R, N}, '{3, 3, 5, 0}, '{8'h0f, 8'hff, 8'hff, 8'hff});
      ranked_step(mem, '{R, W, R, N}, '{3, 3, 3, 0}, '{8'hff, 8'hf0, 8'hff, 8'hff});
      ranked_step(mem, '{W, W, R, R}, '{3, 3, 3, 3}, '{8'h33, 8'hc5, 8'hff, 8'hff});
      ranked_step(mem, '{W, W, W, R}, '{3, 3, 3, 3}, '{8'h01, 8'hff, 8'h80, 8'hff});
      ranked_step(mem, '{R, R, W, N}, '{3, 3, 3, 0}, '{8'hff, 8'hff, 8'hff, 8'hff});
      ranked_step(mem, '{W, R, W, R}, '{3, 3, 3, 3}, '{8'h00, 8'hff, 8'h81, 8'hff});
      ranked_step(mem, '{W, W, R, W}, '{3, 3, 3, 3}, '{8'hff, 8'h3c, 8'hff, 8'hc3});
      ranked_step(mem, '{R, R, R, R}, '{3, 3, 3, 3}, '{8'hff, 8'hff, 8'hff, 8'hff});
      ranked_step(mem, '{W, N, N, N}, '{6, 0, 0, 0}, '{8'h5a, 8'hff, 8'hff, 8'hff});
      ranked_step(mem, '{R, W, N, N}, '{6, 6, 0, 0}, '{8'hff, 8'ha5, 8'hff, 8'hff});
      ranked_step(mem, '{R, N, N, N}, '{6, 0, 0, 0}, '{8'hff, 8'hff, 8'hff, 8'hff});
      ranked_step(mem, '{W, R, W, R}, '{7, 8, 8, 7}, '{8'hff, 8'hff, 8'hff, 8'hff});
      ranked_step(mem, '{W, W, R, R}, '{9, 9, 9, 9}, '{8'hff, 8'h0f, 8'hff, 8'hff});
    endtask

    task test_ordered();
      load(0, make_descriptor(ORDERED, 0, 4, 1, 64, ranks_random(4)));
      map_ports(0, 0, 1, 2, 3);
      load(1, make_descriptor(DONT_CARE, 1, 4, 2, 64, ranks_random(4)));
      map_ports(1, 3, 2, 1, 0);
      load(2, make_descriptor(ORDERED, 3, 8, 0, 128, ranks_random(8)));
      load(3, make_descriptor(DONT_CARE, 2, 2, 4, 32, ranks_reverse(2)));
      map_ports(3, 3, 1);
      load(4, make_descriptor(ORDERED, 0, 1, 6, 16, ranks_identity(1)));
      map_ports(4, 2);
      settle();

      initialize_memory(0, 16);
      initialize_memory(1, 16);
      initialize_memory(2, 16);
      initialize_memory(3, 16);
      initialize_memory(4, 16);

      collision_patterns(0);
      collision_patterns(1);

      // eight ranks on one word
      ranked_step(2, '{OP_WRITE, OP_READ, OP_WRITE, OP_READ, OP_WRITE, OP_WRITE, OP_READ, OP_WRITE},
                  '{2, 2, 2, 2, 2, 2, 2, 2}, '{8'hff, 8'hff, 8'h0f, 8'hff, 8'hf0, 8'h18, 8'hff, 8'h81});
      ranked_step(2, '{OP_READ, OP_READ, OP_READ, OP_READ, OP_READ, OP_READ, OP_READ, OP_READ},
                  '{2, 2, 2, 2, 3, 4, 5, 6}, '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff});
      ranked_step(3, '{OP_WRITE, OP_READ}, '{1, 1}, '{8'hff, 8'hff});
      ranked_step(3, '{OP_WRITE, OP_WRITE}, '{1, 1}, '{8'h0f, 8'hf0});
      ranked_step(3, '{OP_READ, OP_READ}, '{1, 1}, '{8'hff, 8'hff});
      wait_idle(2000, "directed collisions");

      // several memories per step, few words, many partial writes
      bubble_pct = 10;
      for (int s = 0; s < 120; s++) begin
        step_begin();
        for (int m = 0; m < 5; m++)
          if ($urandom_range(99) < 60 || m == s % 5)
            memory_step(m, 4, 45, 45, 40);
        step_end();
      end
      wait_idle(4000, "random collisions");
      bubble_pct = 0;
      for (int m = 0; m < 5; m++)
        read_all(m, 16);

      // the same collisions inside every bank
      for (int b = 0; b < BANKS; b++) begin
        load(8 + b, make_descriptor(ORDERED, 0, 4, b, 16, ranks_random(4)));
        map_ports_random(8 + b);
      end
      settle();
      for (int b = 0; b < BANKS; b++) begin
        initialize_memory(8 + b, 16);
        collision_patterns(8 + b);
      end
    endtask

    // ERRORS
    task error_steps(int mem_valid, int mem_small, int mem_high, int mem_empty);
      // reserved opcode on the first rank, normal read on the second
      step_begin();
      void'(add_rank(mem_valid, 0, 3, 1));
      void'(add_rank(mem_valid, 1, OP_READ, 1));
      step_end();
      for (int op = 3; op < 8; op++) begin
        step_begin();
        void'(add_rank(mem_valid, 0, OP_WRITE, 2, random_word(), 8'hff));
        void'(add_rank(mem_valid, 1, op, 2));
        step_end();
      end

      // past the depth: reads ERROR, writes dropped
      step_begin();
      void'(add_rank(mem_valid, 0, OP_READ, int'(desc_model[mem_valid].depth)));
      void'(add_rank(mem_valid, 1, OP_WRITE, int'(desc_model[mem_valid].depth), random_word(), 8'hff));
      step_end();
      step_begin();
      void'(add_rank(mem_valid, 0, OP_WRITE, 8191, random_word(), 8'h0f));
      void'(add_rank(mem_valid, 1, OP_READ, 8191));
      step_end();
      step_begin();
      void'(add_rank(mem_valid, 0, OP_READ, int'(desc_model[mem_valid].depth) - 1));
      void'(add_rank(mem_valid, 1, OP_READ, int'(desc_model[mem_valid].depth) + 1));
      step_end();

      // rows past 1023
      step_begin();
      for (int r = 0; r <= int'(desc_model[mem_high].nports_m1); r++)
        void'(add_rank(mem_high, r, (r == 1) ? OP_WRITE : OP_READ, 4 + r, random_word(), 8'hff));
      step_end();
      step_begin();
      for (int r = 0; r <= int'(desc_model[mem_high].nports_m1); r++)
        void'(add_rank(mem_high, r, OP_READ, (r == 0) ? 3 : 100 + r));
      step_end();
      step_begin();
      void'(add_rank(mem_small, 0, OP_READ, 4));
      step_end();
      step_begin();
      void'(add_rank(mem_small, 0, OP_WRITE, 5, random_word(), 8'hff));
      step_end();
      step_begin();
      void'(add_rank(mem_small, 0, OP_READ, 3));
      step_end();

      // depth zero
      step_begin();
      void'(add_rank(mem_empty, 0, OP_READ, 0));
      void'(add_rank(mem_empty, 1, OP_WRITE, 0, random_word(), 8'hff));
      step_end();

      // errors without a rank around ranked requests
      for (int c = 0; c < CLUSTERS; c++) begin
        step_begin();
        void'(add_request(c, 31, c, OP_READ, 0));
        void'(add_request(c, 31, c, OP_WRITE, 1, random_word(), 8'hff));
        void'(add_request(c, 6, 0, OP_READ, 3));
        void'(add_request(c, 6, 1, 5, 3));
        void'(add_request(c, 6, 2, OP_NOP, 3));
        void'(add_request(c, mem_valid, 5, OP_READ, 1));
        void'(add_request(c, mem_valid, 7, OP_WRITE, 1, random_word(), 8'hff));
        void'(add_rank(mem_valid, 0, OP_READ, 1));
        void'(add_rank(mem_valid, 1, OP_WRITE, 1, random_word(), 8'hf0));
        step_end();
        step_begin();
        void'(add_rank(mem_valid, 0, OP_READ, 1));
        void'(add_rank(mem_valid, 1, OP_READ, 2));
        void'(add_request(c, mem_valid, 4, 7, 1));
        step_end();
      end
    endtask

    task test_errors();
      descriptor_t invalid;
      int row_after;
      // memory 0 ends on a row that memory 1 starts on, so a write past its depth would land in memory 1
      load(0, make_descriptor(ORDERED, 2, 2, 0, 40, ranks_reverse(2)));
      map_ports(0, 0, 1);
      load(1, make_descriptor(ORDERED, 2, 4, 0, 64, ranks_random(4)));
      map_ports(1, 2, 3, 0, 1);
      load(2, make_descriptor(DONT_CARE, 2, 2, 4, 40, ranks_identity(2)));
      map_ports(2, 3, 2);
      load(3, make_descriptor_at(DONT_CARE, 0, 3, 5, 1020, 100, ranks_random(3)));
      map_ports(3, 2, 3, 0);
      load(4, make_descriptor_at(ORDERED, 1, 1, 6, 1022, 20, ranks_identity(1)));
      map_ports(4, 1);
      load(5, make_descriptor_at(DONT_CARE, 0, 2, 7, 0, 0, ranks_reverse(2)));
      map_ports(5, 0, 2);
      load(8, make_descriptor_at(ORDERED, 1, 1, 6, 1020, 20, ranks_identity(1)));
      map_ports(8, 3);
      invalid = make_descriptor(ORDERED, 0, 4, 3, 16, ranks_identity(4));
      invalid.valid = 1'b0;
      load(6, invalid);
      settle();

      initialize_memory(0, 40);
      initialize_memory(1, 16);
      initialize_memory(2, 40);
      initialize_memory(3, 4);
      initialize_memory(4, 4);
      initialize_memory(8, 4);

      error_steps(0, 4, 3, 5);
      error_steps(2, 4, 3, 5);
      wait_idle(3000, "error steps");

      // nothing dropped reached another memory
      read_all(0, 40);
      read_all(1, 16);
      read_all(2, 40);
      read_all(3, 4);
      read_all(4, 4);
      read_all(8, 4);
      wait_idle(3000, "read back");

      // random errors among normal traffic
      bubble_pct = 15;
      for (int s = 0; s < 150; s++) begin
        step_begin();
        for (int m = 0; m < 3; m++)
          if ($urandom_range(99) < 70) begin
            int nports = int'(desc_model[m].nports_m1) + 1;
            for (int p = 0; p < nports; p++) begin
              int roll = $urandom_range(99);
              int op = (roll < 40) ? OP_READ : (roll < 75) ? OP_WRITE : (roll < 85) ? OP_NOP : $urandom_range(7, 3);
              int addr = ($urandom_range(99) < 15) ? int'(desc_model[m].depth) + $urandom_range(50)
                                                   : $urandom_range(7);
              void'(add_port(m, p, op, addr, random_word(), ($urandom_range(3) == 0) ? 8'($urandom()) : 8'hff));
            end
          end
        if ($urandom_range(99) < 30)
          void'(add_request($urandom_range(3), ($urandom_range(1) == 0) ? 31 : 6, $urandom_range(7), $urandom_range(7),
                            $urandom_range(8191), random_word(), 8'hff));
        if ($urandom_range(99) < 30)
          void'(add_request($urandom_range(3), 0, $urandom_range(7, 2), $urandom_range(7), $urandom_range(7),
                            random_word(), 8'hff));
        step_end();
      end
      bubble_pct = 0;
      wait_idle(4000, "random errors");
      read_all(1, 16);
    endtask

    // RUNS OF ONE MEMORY (R1)
    task test_runs();
      real rate;
      for (int m = 0; m < 8; m++) begin
        load(m, make_descriptor(ORDERED, 3, 4, m, 64, (m % 2 == 0) ? ranks_identity(4) : ranks_reverse(4)));
        map_ports(m, 0, 1, 2, 3);
      end
      settle();
      for (int m = 0; m < 8; m++)
        initialize_memory(m, 64);
      wait_idle(3000, "initialization");

      clear_measurements();
      for (int s = 0; s < 120; s++) begin
        step_begin();
        for (int m = 0; m < 8; m++)
          memory_step(m, 64, 50, 45, 10);
        step_end();
      end
      wait_idle(4000, "runs");
      rate = window_rate();
      $display("runs: four clusters on shared four-port memories, %.3f requests per cycle", rate);
      if (rate < 3.5)
        fail($sformatf("shared ORDERED memories issue %.3f requests per cycle, below 3.5", rate));
    endtask

    // BANK CONFLICTS AND RETURN CREDITS (R2, R3)
    task test_conflict();
      request_item slow[$];
      request_item follower[$];
      longint last_follower = 0;
      longint first_slow = -1;
      longint base;
      load(0, make_descriptor(ORDERED, 0, 4, 2, 256, ranks_identity(4)));   // bank 2
      load(1, make_descriptor(ORDERED, 2, 4, 4, 64, ranks_random(4)));      // banks 4 to 7
      load(2, make_descriptor(ORDERED, 2, 4, 0, 128, ranks_identity(4)));   // banks 0 to 3
      load(3, make_descriptor(DONT_CARE, 0, 4, 7, 64, ranks_random(4)));    // bank 7
      load(4, make_descriptor(ORDERED, 1, 4, 4, 64, ranks_reverse(4)));     // banks 4 and 5
      for (int m = 0; m < 5; m++)
        map_ports(m, 0, 1, 2, 3);
      settle();
      initialize_memory(1, 16);
      initialize_memory(2, 128);
      initialize_memory(3, 16);
      wait_idle(3000, "initialization");
      wait_cycles(40);

      // a queue's worth of writes to one bank does not hold up the next reads
      clear_measurements();
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 1;
      for (int s = 0; 4 * s < QUEUE_DEPTH; s++) begin
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(0, p, (4 * s + p < QUEUE_DEPTH) ? OP_WRITE : OP_NOP, 4 * s + p, random_word(), 8'hff));
        step_end();
      end
      step_begin();
      for (int p = 0; p < 4; p++)
        mark_probe(add_port(1, p, OP_READ, p));
      step_end();
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 0;
      wait_idle(500, "conflict probe");
      $display("conflict: reads behind %0d writes to one bank return after at most %0d cycles", QUEUE_DEPTH,
               max_probe_latency);
      if (max_probe_latency > LATENCY_LIMIT)
        fail($sformatf("reads behind a queue-sized conflict burst took %0d cycles", max_probe_latency));

      // a long burst to one bank: ready falls only once the queue is full, then recovers
      clear_measurements();
      base = accepted_total;
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 1;
      for (int s = 0; s < 24; s++) begin
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(0, p, OP_WRITE, QUEUE_DEPTH + 4 * s + p, random_word(), ($urandom_range(3) == 0) ? 8'h0f : 8'hff));
        step_end();
      end
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 0;
      wait_idle(1000, "conflict burst");
      if (first_ready_fall < 0)
        fail("96 requests to one bank never lowered ready");
      else begin
        $display("conflict: ready first fell after %0d requests of the burst", accepted_at_first_fall - base);
        if (accepted_at_first_fall - base < QUEUE_DEPTH)
          fail($sformatf("ready fell after only %0d requests to one bank", accepted_at_first_fall - base));
      end
      read_all(0, QUEUE_DEPTH + 96);
      wait_idle(1000, "conflict read back");

      // four ports take from one bank in one cycle, round after round (R3)
      four_take_mem = 3;
      four_take_cycles = 0;
      for (int round = 0; round < 8; round++) begin
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 1;
        for (int k = 0; k < 8; k++) begin
          step_begin();
          for (int p = 0; p < 4; p++)
            void'(add_port(2, p, OP_WRITE, p + 4 * (round % 8), random_word(), 8'($urandom()) & 8'h7f));
          step_end();
        end
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(2, p, OP_READ, p + 4 * (round % 8)));
        step_end();
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(3, p, OP_READ, $urandom_range(15)));
        step_end();
        @(negedge clk);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 0;
        wait_idle(1000, "four takes");
      end
      $display("conflict: %0d cycles in which four return ports took from one bank", four_take_cycles);
      if (four_take_cycles == 0)
        fail("the bench never made four ports take from one bank in one cycle");

      // a burst that needs every return credit of bank 7: all of it issues before the slow reads return
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 1;
      for (int k = 0; k < 14; k++) begin
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(2, p, OP_WRITE, p + 64, random_word(), 8'h3c << (k % 3)));
        step_end();
      end
      step_begin();
      for (int p = 0; p < 4; p++)
        slow.push_back(add_port(2, p, OP_READ, p + 64));
      step_end();
      for (int s = 0; s < RETBUF_DEPTH / 4; s++) begin
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(3, p, OP_READ, (4 * s + p) % 16));
        step_end();
      end
      for (int s = 0; s < 10; s++) begin
        step_begin();
        for (int p = 0; p < 4; p++)
          follower.push_back(add_port(4, p, OP_WRITE, $urandom_range(63), random_word(), 8'hff));
        step_end();
      end
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 0;
      wait_idle(1000, "return credit burst");
      foreach (follower[i])
        if (follower[i].accept_cycle > last_follower)
          last_follower = follower[i].accept_cycle;
      foreach (slow[i])
        if (slow[i].returned && (first_slow < 0 || slow[i].return_cycle < first_slow))
          first_slow = slow[i].return_cycle;
      $display("conflict: last request behind the credit burst accepted at cycle %0d, first slow read back at %0d",
               last_follower, first_slow);
      if (first_slow >= 0 && last_follower >= first_slow)
        fail("the burst of sixteen reads to one bank waited for return credits");
      four_take_mem = -1;

      // more reads for one bank than its return buffer holds, behind slow reads in another bank
      load(5, make_descriptor(ORDERED, 3, 4, 0, 256, ranks_identity(4)));
      load(6, make_descriptor(ORDERED, 3, 4, 0, 64, ranks_random(4)));
      map_ports(5, 0, 1, 2, 3);
      map_ports_random(6);
      settle();
      wait_idle(1000, "return buffer set-up");
      for (int pass = 0; pass < 2 * BANKS; pass++) begin
        int bank = pass % BANKS;
        int slow_bank = (bank + 4) % BANKS;
        // stored results are all zeros, then all ones, so every bit of every slot is seen both ways
        if (bank == 0)
          fill_memory(6, 64, (pass < BANKS) ? 64'h0 : '1);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 1;
        for (int k = 0; k < 4; k++) begin
          step_begin();
          for (int p = 0; p < 4; p++)
            void'(add_port(5, p, OP_WRITE, slow_bank + 8 * p, random_word(), 8'h5a >> k));
          step_end();
        end
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(5, p, OP_READ, slow_bank + 8 * p));
        step_end();
        for (int s = 0; s < 6; s++) begin
          step_begin();
          for (int p = 0; p < 4; p++)
            void'(add_port(6, p, OP_READ, bank + 8 * ((4 * s + p) % 8)));
          step_end();
        end
        @(negedge clk);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 0;
        wait_idle(1000, "return buffer fill");
      end

      // more steps with reads than the step list holds, behind a slow read
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 1;
      for (int k = 0; k < 10; k++) begin
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(2, p, OP_WRITE, p + 68, random_word(), 8'hc3 >> (k % 2)));
        step_end();
      end
      step_begin();
      for (int p = 0; p < 4; p++)
        void'(add_port(2, p, OP_READ, p + 68));
      step_end();
      for (int s = 0; s < 24; s++) begin
        step_begin();
        for (int p = 0; p < 4; p++)
          void'(add_port(1, p, OP_READ, (s + p) % 16));
        step_end();
      end
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 0;
      wait_idle(1000, "step list");
    endtask

    // CONFIGURATION RING (R4, R5)
    function bit [31:0] bait_word();
      // looks like a descriptor write to memory 0 that clears its valid bit
      return {6'd0, 1'b0, 4'd0, 5'd0, 1'b0, 15'($urandom())};
    endfunction

    // Other engines' packets: any hop count, missed, already taken, or another command.
    task other_engine_packet();
      int kind = $urandom_range(9);
      int hop = (kind < 6) ? $urandom_range(62, 1) : (kind == 6) ? HOP_MISSED : 0;
      bit taken = (kind == 7);
      int command = (kind == 8 || kind == 9) ? $urandom_range(15, 1) : $urandom_range(15);
      ring_word(1'b1, {6'(hop), taken, 4'(command), 21'($urandom())});
      ring_word(1'b0, bait_word());
      ring_word(1'b0, bait_word());
    endtask

    // Another engine's packet whose words all carry the given bits at [5:0], where word 2 holds the ranks
    // of ports 0 and 1.
    task foreign_packet(bit [5:0] low);
      ring_word(1'b1, {6'($urandom_range(62, 1)), 1'($urandom()), 4'($urandom()), 15'($urandom()), low});
      ring_word(1'b0, {26'($urandom()), low});
      ring_word(1'b0, {26'($urandom()), low});
    endtask

    // One read of word 0 per declared port of every valid memory, and one of every invalid memory, which
    // returns ERROR. A descriptor written into the wrong entry shows here.
    task census();
      step_begin();
      for (int m = 0; m < MEMORIES; m++)
        if (desc_model[m].valid)
          for (int p = 0; p <= int'(desc_model[m].nports_m1); p++)
            void'(add_port(m, p, OP_READ, 0));
        else
          void'(add_request(m % CLUSTERS, m, 0, OP_READ, 0));
      step_end();
      wait_idle(500, "read of every memory");
    endtask

    task traffic(int first_mem, int count, int steps, int words);
      for (int s = 0; s < steps; s++) begin
        step_begin();
        for (int m = first_mem; m < first_mem + count; m++)
          if ($urandom_range(99) < 60 || s - last_used_seq[m] > 50 || (s % count) == m - first_mem)
            memory_step(m, words, 50, 40, 20);
        step_end();
      end
    endtask

    // A configuration reset that cuts a descriptor transfer leaves the write applied whole or not at all. The
    // new descriptor shortens the depth and reverses the ranks, so each field shows on its own. Other
    // engines' packets run through the reset and carry the old ranks, so a held word reloaded from the
    // ring during the reset shows as the new depth with the old ranks.
    task cut_transfers();
      descriptor_t old_descriptor;
      descriptor_t new_descriptor;
      int applied = 0;
      string pattern = "";
      old_descriptor = make_descriptor(ORDERED, 0, 2, 6, 32, ranks_identity(2));
      new_descriptor = old_descriptor;
      new_descriptor.depth = 14'd4;
      new_descriptor.rank = ranks_reverse(2);
      map_ports(12, 0, 1);
      for (int cut = 1; cut <= 9; cut++) begin
        request_item order_probe;
        request_item depth_probe;
        bit [63:0] old_word;
        bit [63:0] new_word;
        bit new_order;
        bit new_depth;
        load(12, old_descriptor);
        settle();
        initialize_memory(12, 16);
        wait_idle(500, "cut transfer set-up");
        if (!word_model.exists(word_bank(old_descriptor, 1) * 1024 + word_row(old_descriptor, 1))) begin
          fail("memory 12 could not be set up for the cut transfers");
          return;
        end
        old_word = word_model[word_bank(old_descriptor, 1) * 1024 + word_row(old_descriptor, 1)].values[0];

        // the reset falls a few cycles into the transfer, with core traffic on other memories
        traffic(0, 4, 20, 32);
        fork
          begin
            ring_packet(0, 1'b0, 0, 12, new_descriptor);
            repeat (6) foreign_packet(old_descriptor.rank[5:0]);
          end
          begin
            repeat (cut) @(negedge cfg_clk);
            set_cfg_reset(1);
            repeat (8) @(negedge cfg_clk);
            set_cfg_reset(0);
          end
        join
        ring_idle(16);
        repeat (4) @(posedge clk);

        // the rank order and the depth in force, each read on its own
        new_word = random_word();
        step_begin();
        void'(add_port(12, 0, OP_WRITE, 1, new_word, 8'hff));
        order_probe = add_port(12, 1, OP_READ, 1);
        step_end();
        order_probe.expected = '{old_word, new_word};
        step_begin();
        depth_probe = add_port(12, 0, OP_READ, 10);
        void'(add_port(12, 1, OP_NOP, 0));
        step_end();
        depth_probe.any_status = 1;
        wait_idle(500, "cut transfer probes");
        new_order = order_probe.got_data == old_word && old_word != new_word;
        new_depth = depth_probe.got_status == STATUS_ERROR;
        if (new_order != new_depth)
          fail($sformatf("configuration reset %0d cycles into a transfer applied part of a descriptor %s",
                         cut, $sformatf("(ranks %s, depth %s)", new_order ? "new" : "old", new_depth ? "new" : "old")));
        applied += new_depth;
        pattern = {pattern, new_depth ? "1" : "0"};
        desc_model[12] = new_depth ? new_descriptor : old_descriptor;
        census();
      end
      $display("ring: configuration resets cut nine descriptor transfers, %0d applied whole (%s by cut cycle)",
               applied, pattern);
      if (applied == 0 || applied == 9)
        $display("ring: every cut point gave the same outcome");
    endtask

    task test_ring();
      descriptor_t d [12];
      int results [3];
      int index;
      int tries;
      for (int m = 0; m < 4; m++) begin
        load(m, make_descriptor(m % 2, 3, 4, m, 32, ranks_random(4)));
        map_ports_random(m);
      end
      settle();
      for (int m = 0; m < 4; m++)
        initialize_memory(m, 32);
      traffic(0, 4, 300, 32);

      // back-to-back writes to this engine while it is busy: the second finds the crossing busy
      for (int m = 8; m < 12; m++) begin
        d[m] = make_descriptor(m % 2, m - 8, 4, m, 32, ranks_random(4));
        map_ports_random(m);
      end
      index = headers_sent;
      ring_packet(0, 1'b0, 0, 8, d[8]);
      ring_packet(0, 1'b0, 0, 9, d[9]);
      ring_packet(0, 1'b0, 0, 10, d[10]);
      other_engine_packet();
      ring_idle(1);
      for (int i = 0; i < 3; i++)
        wait_header_result(index + i, results[i]);
      $display("ring: back-to-back descriptor writes %s, %s, %s", ring_result_name(results[0]),
               ring_result_name(results[1]), ring_result_name(results[2]));
      if (results[0] != RING_TAKEN)
        fail("a descriptor write to an idle crossing was not taken");
      if (results[1] != RING_MISSED)
        fail("a descriptor write right behind a taken one was not marked missed");
      ring_idle(12);
      if (results[0] == RING_TAKEN)
        desc_model[8] = d[8];
      if (results[2] == RING_TAKEN)
        desc_model[10] = d[10];
      load_descriptor(9, d[9], tries);
      if (results[2] != RING_TAKEN)
        load(10, d[10]);

      // other engines' packets mixed with this engine's
      for (int i = 0; i < 30; i++) begin
        if (i == 10 || i == 20) begin
          index = headers_sent;
          ring_packet(0, 1'b0, 0, 11, d[11]);
          ring_packet(0, 1'b0, 0, 11, d[11]);
          ring_packet(5, 1'b0, 0, 11, d[11]);
        end
        other_engine_packet();
      end
      ring_idle(12);
      wait_header_result(index + 1, results[1]);
      if (results[1] != RING_MISSED)
        fail("the second of two back-to-back packets was not marked missed");
      desc_model[11] = d[11];
      settle();
      for (int m = 8; m < 12; m++)
        initialize_memory(m, 32);
      traffic(8, 4, 60, 32);

      // Configuration reset alone, falling 0.3 ns after a cfg_clk edge or 10 ps before one in mid-packet,
      // and released at each word of another engine's packet. The data words look like descriptor writes
      // to memory 0, so a node that frames by counting takes one. A packet for this engine right behind,
      // after the crossing's seven-cycle wait, must be taken.
      d[6] = make_descriptor(ORDERED, 0, 1, 7, 8, ranks_identity(1));
      map_ports(6, 1);
      traffic(0, 4, 120, 32);
      for (int hold_cycles = 8; hold_cycles < 11; hold_cycles++)
        for (int late = 0; late < 2; late++) begin
          fork
            begin
              repeat (7 + hold_cycles) @(posedge cfg_clk);
              #(late ? cfg_period_ns - 0.01 : 0.3);
              set_cfg_reset(1);
              repeat (hold_cycles) @(negedge cfg_clk);
              set_cfg_reset(0);
            end
            repeat (15) other_engine_packet();
          join
          index = headers_sent;
          ring_packet(0, 1'b0, 0, 6, d[6]);
          ring_idle(1);
          wait_header_result(index, results[0]);
          if (results[0] != RING_TAKEN)
            fail($sformatf("a packet for this engine behind a configuration reset held %0d cycles was %s", hold_cycles,
                           ring_result_name(results[0])));
          ring_idle(12);
          desc_model[6] = d[6];
        end
      $display("ring: first word handled after a configuration reset was a header %0d, word 1 %0d, word 2 %0d times",
               release_positions[0], release_positions[1], release_positions[2]);
      foreach (release_positions[w])
        if (release_positions[w] == 0)
          fail($sformatf("no configuration reset ended at word %0d of a packet", w));
      if (cfg_fall_samples < 12)
        fail($sformatf("ring_out_valid was sampled between edges after only %0d resets", cfg_fall_samples / 2));
      ring_idle(4);
      census();

      // words sent during the reset and in the first cycle after it are lost; the master retries
      traffic(0, 4, 60, 32);
      @(negedge cfg_clk);
      set_cfg_reset(1);
      ring_idle(4);
      index = headers_sent;
      d[5] = make_descriptor(DONT_CARE, 1, 4, 3, 32, ranks_random(4));
      map_ports_random(5);
      ring_packet(0, 1'b0, 0, 5, d[5]);
      ring_idle(3);
      set_cfg_reset(0);
      ring_packet(0, 1'b0, 0, 5, d[5]);
      ring_idle(1);
      ring_packet(0, 1'b0, 0, 5, d[5]);
      ring_idle(1);
      wait_header_result(index, results[0]);
      wait_header_result(index + 1, results[1]);
      wait_header_result(index + 2, results[2]);
      if (results[0] != RING_DROPPED)
        fail($sformatf("a packet sent during the configuration reset was %s", ring_result_name(results[0])));
      if (results[1] != RING_DROPPED)
        fail($sformatf("a packet in the first cycle after the configuration reset pin rose was %s",
                       ring_result_name(results[1])));
      if (results[2] != RING_MISSED)
        fail($sformatf("a packet in the first cycle after the configuration reset ended was %s, not missed",
                       ring_result_name(results[2])));
      ring_idle(6);
      load_descriptor(5, d[5], tries);
      $display("ring: %0d words forwarded, %0d headers with their hop count decremented", ring_words_out,
               ring_headers_hopped);
      if (tries != 1)
        fail($sformatf("a packet seven cycles after the configuration reset needed %0d tries", tries));
      $display("ring: descriptor after the configuration reset taken at try %0d", tries);
      settle();
      initialize_memory(5, 32);
      traffic(5, 1, 40, 32);
      traffic(8, 4, 40, 32);
      wait_idle(4000, "ring traffic");
      read_all(0, 32);
      wait_idle(1000, "ring read back");
      cut_transfers();
      ring_cuts(13);
      ring_strays(14);
    endtask

    // CUT PACKETS AND STRAY WORDS
    // The master does not resend a packet whose header came back taken, so a taken header must end in a
    // written descriptor. A packet cut before word 2 must leave missed and leave the entry as it was.
    function descriptor_t invalid_copy(descriptor_t d);
      descriptor_t result = d;
      result.valid = 1'b0;
      return result;
    endfunction

    // A word that the bench never wrote matches no read.
    function bit model_holds(descriptor_t d, int addr, bit [63:0] data);
      int key = word_bank(d, addr) * 1024 + word_row(d, addr);
      return word_model.exists(key) && word_model[key].values[0] == data;
    endfunction

    // Both descriptors' rows get known words, then the entry is made invalid with the old descriptor's
    // other fields. A read can then tell an unwritten entry, a valid bit set alone and the new descriptor apart.
    task prepare_invalid(int mem, descriptor_t old_descriptor, descriptor_t new_descriptor);
      map_ports(mem, 1, 2, 3, 0);
      load(mem, new_descriptor);
      settle();
      initialize_memory(mem, PROBE_WORDS);
      wait_idle(500, "ring probe set-up");
      load(mem, old_descriptor);
      settle();
      initialize_memory(mem, PROBE_WORDS);
      wait_idle(500, "ring probe set-up");
      load(mem, invalid_copy(old_descriptor));
      settle();

      // the entry reads as ERROR before the packet under test
      step_begin();
      void'(add_port(mem, 0, OP_READ, 0));
      step_end();
      wait_idle(500, "ring probe set-up");
    endtask

    // Reads of the memory's first words, judged against the ring monitor's result for its header and
    // against the result that the stimulus must give.
    task judge_written(int mem, descriptor_t old_descriptor, descriptor_t new_descriptor, int result,
                       int wanted, string stimulus);
      request_item reads[$];
      int error_reads = 0;
      int new_reads = 0;
      int old_reads = 0;
      int other_reads = 0;
      bit written;
      bit unwritten;
      desc_model[mem] = new_descriptor;
      for (int addr = 0; addr < PROBE_WORDS; addr++) begin
        step_begin();
        reads.push_back(add_port(mem, 0, OP_READ, addr));
        for (int p = 1; p <= int'(new_descriptor.nports_m1); p++)
          void'(add_port(mem, p, OP_NOP, 0));
        step_end();
        reads[addr].any_status = 1;
      end
      wait_idle(500, "ring probe reads");

      foreach (reads[i])
        if (!reads[i].returned)
          other_reads++;
        else if (reads[i].got_status == STATUS_ERROR)
          error_reads++;
        else if (model_holds(new_descriptor, i, reads[i].got_data))
          new_reads++;
        else if (model_holds(old_descriptor, i, reads[i].got_data))
          old_reads++;
        else
          other_reads++;
      written = (new_reads == PROBE_WORDS);
      unwritten = (error_reads == PROBE_WORDS);
      $display("ring: %s: header %s, reads gave %0d ERROR, %0d new words, %0d old words, %0d other", stimulus,
               ring_result_name(result), error_reads, new_reads, old_reads, other_reads);

      if (!written && !unwritten)
        fail($sformatf("%s: reads of memory %0d gave %0d ERROR, %0d words of the new descriptor, %0d of the old one and %0d others, not one descriptor whole",
                       stimulus, mem, error_reads, new_reads, old_reads, other_reads));
      else if (result == RING_TAKEN && unwritten)
        fail($sformatf("%s: the header for memory %0d left taken, but every read of memory %0d returned ERROR, so the descriptor was never written",
                       stimulus, mem, mem));
      else if (result != RING_TAKEN && written)
        fail($sformatf("%s: the header for memory %0d left %s, but reads of memory %0d returned the new descriptor's words",
                       stimulus, mem, ring_result_name(result), mem));
      if (result != wanted)
        fail($sformatf("%s: the header for memory %0d left %s, not %s", stimulus, mem, ring_result_name(result),
                       ring_result_name(wanted)));
      desc_model[mem] = written ? new_descriptor : invalid_copy(old_descriptor);
    endtask

    // A word that belongs to no packet leaves unchanged RING_DELAY cycles after it arrives. The task starts
    // at the edge that takes the word and samples the port just after the edge at which the word is due.
    task expect_forwarded(bit [31:0] word, string stimulus);
      repeat (RING_DELAY - 1)
        @(posedge cfg_clk);
      #(SAMPLE_AFTER_NS);
      if (ring_out_valid !== 1'b1 || ring_out_first !== 1'b0 || ring_out_data !== word)
        fail($sformatf("%s: word %h with ring_in_first low came out as valid %b first %b data %h %0d cycles after it arrived, not forwarded unchanged",
                       stimulus, word, ring_out_valid, ring_out_first, ring_out_data, RING_DELAY));
    endtask

    // A header for this engine and the first one or two words of its packet, then after the given idle
    // cycles another engine's packet, or with late set the words still missing. An idle ring where word 2
    // should be is what an upstream node shows when a configuration reset cuts the packet. With busy set, a
    // packet that clears the next memory's valid bit goes just ahead, so the crossing is busy.
    task cut_packet(int mem, int words, int gap, bit late, bit busy, string stimulus);
      descriptor_t old_descriptor;
      descriptor_t new_descriptor;
      bit [31:0] packet [3];
      int index;
      int result;
      old_descriptor = make_descriptor(ORDERED, 0, 1, 2, PROBE_WORDS, ranks_identity(1));
      new_descriptor = make_descriptor(ORDERED, 0, 1, 5, PROBE_WORDS, ranks_identity(1));
      prepare_invalid(mem, old_descriptor, new_descriptor);
      packet[0] = header_word(0, 1'b0, 0, mem, new_descriptor, 6'($urandom()));
      packet[1] = {8'($urandom()), new_descriptor.depth, new_descriptor.base_row};
      packet[2] = {8'($urandom()), new_descriptor.rank};

      if (busy) begin
        ring_packet(0, 1'b0, 0, mem + 1, invalid_copy(old_descriptor));
        desc_model[mem + 1].valid = 1'b0;
      end
      index = headers_sent;
      headers_sent++;
      for (int w = 0; w < words; w++)
        ring_word(w == 0, packet[w]);
      if (gap != 0)
        ring_idle(gap);
      if (late) begin
        // late words belong to no packet
        for (int w = words; w < 3; w++) begin
          automatic bit [31:0] word = packet[w];
          ring_word(1'b0, word);
          fork
            expect_forwarded(word, stimulus);
          join_none
        end
      end else begin
        ring_word(1'b1, {6'd5, 1'b0, 4'd3, 21'($urandom())});
        ring_word(1'b0, bait_word());
        ring_word(1'b0, bait_word());
      end
      ring_idle(1);
      wait_header_result(index, result);
      ring_idle(12);
      settle();
      judge_written(mem, old_descriptor, new_descriptor, result, RING_MISSED, stimulus);
    endtask

    // Each port in turn writes word 0 while the others read it, so the order of every pair of ports shows.
    task check_ranks(int mem);
      int nports = int'(desc_model[mem].nports_m1) + 1;
      for (int writer = 0; writer < nports; writer++) begin
        step_begin();
        for (int p = 0; p < nports; p++)
          void'(add_port(mem, p, p == writer ? OP_WRITE : OP_READ, 0, random_word(), 8'hff));
        step_end();
      end
      wait_idle(500, "ring probe rank check");
    endtask

    // The new descriptor reverses the old one's ranks, so ranks lost in the node show as a wrong order.
    task four_port_packet(int mem, string stimulus);
      descriptor_t old_descriptor;
      descriptor_t new_descriptor;
      int index;
      int result;
      old_descriptor = make_descriptor(ORDERED, 0, 4, 2, PROBE_WORDS, ranks_identity(4));
      new_descriptor = make_descriptor(ORDERED, 0, 4, 5, PROBE_WORDS, ranks_reverse(4));
      prepare_invalid(mem, old_descriptor, new_descriptor);
      index = headers_sent;
      ring_packet(0, 1'b0, 0, mem, new_descriptor);
      ring_idle(1);
      wait_header_result(index, result);
      ring_idle(12);
      settle();
      judge_written(mem, old_descriptor, new_descriptor, result, RING_TAKEN, stimulus);
      if (desc_model[mem].valid)
        check_ranks(mem);
    endtask

    task stray_word(int gap, string stimulus, bit [31:0] word);
      if (gap != 0)
        ring_idle(gap);
      ring_word(1'b0, word);
      expect_forwarded(word, stimulus);
    endtask

    task hop_seven_packet();
      ring_word(1'b1, {6'd7, 1'b0, 4'd0, 21'($urandom())});
      ring_word(1'b0, bait_word());
      ring_word(1'b0, bait_word());
    endtask

    task ring_cuts(int mem);
      cut_packet(mem, 2, 0, 1'b0, 1'b0, "packet cut by a new first word");
      cut_packet(mem, 2, 1, 1'b0, 1'b0, "packet cut by a one-cycle gap");
      cut_packet(mem, 2, 6, 1'b0, 1'b0, "packet cut by a six-cycle gap");
      cut_packet(mem, 2, 0, 1'b0, 1'b1, "packet cut by a new first word behind a taken packet");
      cut_packet(mem, 1, 0, 1'b0, 1'b0, "packet cut after its header by a new first word");
      cut_packet(mem, 1, 1, 1'b1, 1'b0, "packet with a cycle without a word after its header");
      cut_packet(mem, 2, 1, 1'b1, 1'b0, "packet whose word 2 came one cycle late");
      four_port_packet(mem, "whole packet for a four-port memory");
    endtask

    // The stray word behind this engine's packet looks like word 1 of the old descriptor.
    task ring_strays(int mem);
      descriptor_t old_descriptor;
      descriptor_t new_descriptor;
      int index;
      int result;
      hop_seven_packet();
      stray_word(0, "word right behind another engine's packet", {8'd0, 24'($urandom())});
      ring_idle(4);
      hop_seven_packet();
      stray_word(3, "word three idle cycles after another engine's packet", {8'd0, 24'($urandom())});
      ring_idle(4);

      old_descriptor = make_descriptor(ORDERED, 0, 1, 3, PROBE_WORDS, ranks_identity(1));
      new_descriptor = make_descriptor(ORDERED, 0, 1, 6, PROBE_WORDS, ranks_identity(1));
      prepare_invalid(mem, old_descriptor, new_descriptor);
      index = headers_sent;
      ring_packet(0, 1'b0, 0, mem, new_descriptor);
      stray_word(0, "word right behind a packet for this engine",
                 {8'($urandom()), old_descriptor.depth, old_descriptor.base_row});
      ring_idle(1);
      wait_header_result(index, result);
      ring_idle(12);
      settle();
      judge_written(mem, old_descriptor, new_descriptor, result, RING_TAKEN,
                    "packet for this engine with a word behind it");
    endtask

    task test_ring_cut();
      ring_cuts(1);
    endtask

    task test_ring_stray();
      ring_strays(1);
    endtask

    // Twelve partial writes to one row per bank, then reads of that row, which wait behind them: every
    // queue holds about QUEUE_DEPTH entries when the core reset falls.
    task fill_queues_and_reset();
      load(10, make_descriptor(ORDERED, 3, 4, 0, 64, ranks_random(4)));
      map_ports_random(10);
      settle();
      initialize_memory(10, 8);
      wait_idle(1000, "full queue set-up");
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 1;
      for (int round = 0; round < 3; round++)
        for (int bank = 0; bank < BANKS; bank++) begin
          step_begin();
          for (int p = 0; p < 4; p++)
            void'(add_port(10, p, OP_WRITE, bank, random_word(), 8'h01 << (p + 2 * round)));
          step_end();
        end
      for (int round = 0; round < (QUEUE_DEPTH - 5) / 4; round++)
        for (int bank = 0; bank < BANKS; bank++) begin
          step_begin();
          for (int p = 0; p < 4; p++)
            void'(add_port(10, p, OP_READ, bank));
          step_end();
        end
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 0;
      while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0)
        @(posedge clk);
      wait_cycles(3);
      core_reset_assert();
      wait_cycles(12);
      core_reset_release();
      wait_cycles(8);
    endtask

    // CORE RESET (R6, R8, R11)
    task test_core_reset();
      descriptor_t d [10];
      request_item first[CLUSTERS];
      real fall_points[2] = '{0.3, period_ns - 0.01};
      longint release_cycle;
      int index;
      int result;
      int tries;
      for (int m = 0; m < 6; m++) begin
        d[m] = make_descriptor(m % 2, m % 4, 4, m, 32, ranks_random(4));
        load(m, d[m]);
        map_ports_random(m);
      end
      d[7] = make_descriptor(ORDERED, 3, 2, 0, 32, ranks_reverse(2));
      d[9] = make_descriptor(DONT_CARE, 2, 4, 4, 32, ranks_random(4));
      map_ports(7, 1, 3);
      map_ports_random(9);
      settle();
      for (int m = 0; m < 6; m++)
        initialize_memory(m, 32);
      traffic(0, 6, 300, 32);
      wait_cycles(250);

      // reset in mid-traffic; requests wait at every port through it
      core_reset_assert();
      @(posedge clk);
      @(posedge clk);
      step_begin();
      first[0] = add_request(0, 5, 0, OP_READ, 0);
      first[1] = add_request(1, 31, 2, OP_READ, 7);
      first[2] = add_request(2, 1, 1, OP_WRITE, 3, random_word(), 8'hff);
      first[3] = add_request(3, 2, 0, 6, 1);
      step_end();

      // the ring node misses packets for this engine while the core is in reset
      ring_idle(6);
      index = headers_sent;
      ring_packet(0, 1'b0, 0, 7, d[7]);
      ring_idle(1);
      wait_header_result(index, result);
      if (result != RING_MISSED)
        fail($sformatf("a descriptor write during the core reset was %s", ring_result_name(result)));
      wait_cycles(10);
      core_reset_release();
      release_cycle = cycle;

      // the end of the core reset reaches the ring node late
      fork
        begin
          wait_cycles(4);
          index = headers_sent;
          ring_packet(0, 1'b0, 0, 7, d[7]);
          ring_idle(1);
          wait_header_result(index, result);
          if (result != RING_MISSED)
            fail($sformatf("a packet in the first cfg_clk cycle after the core reset ended was %s",
                           ring_result_name(result)));
          ring_idle(6);
          load_descriptor(7, d[7], tries);
          if (tries != 1)
            fail($sformatf("a packet well after the core reset needed %0d tries", tries));
        end
        wait_cycles(6);
      join
      clear_doubtful();
      for (int c = 0; c < CLUSTERS; c++)
        if (first[c].accept_cycle != release_cycle + 5)
          fail($sformatf("cluster %0d: first request after the core reset accepted at edge %0d after release, not 5",
                         c, first[c].accept_cycle - release_cycle));
      wait_idle(500, "first accesses after the core reset");

      // loaded memories are gone until they are written again
      step_begin();
      for (int p = 0; p < 4; p++)
        void'(add_port(0, p, OP_READ, p));
      step_end();
      wait_idle(500, "reads after the core reset");
      ring_idle(6);
      for (int m = 0; m < 6; m++)
        load(m, d[m]);
      load(7, d[7]);
      settle();
      for (int m = 0; m < 6; m++)
        initialize_memory(m, 32);
      initialize_memory(7, 32);
      traffic(0, 8, 100, 32);
      wait_idle(4000, "traffic after the core reset");

      // resets falling 0.3 ns after an edge and 10 ps before one, with a request waiting at every port
      foreach (fall_points[f]) begin
        traffic(0, 6, 100, 32);
        wait_cycles(80);
        core_reset_assert_at(fall_points[f]);
        wait_cycles(2);
        step_begin();
        for (int c = 0; c < CLUSTERS; c++)
          first[c] = add_request(c, 31, c, OP_READ, c);
        step_end();
        wait_cycles(10);
        core_reset_release();
        release_cycle = cycle;
        wait_cycles(6);
        clear_doubtful();
        for (int c = 0; c < CLUSTERS; c++)
          if (first[c].accept_cycle != release_cycle + 5)
            fail($sformatf("cluster %0d: reset %.2f ns after an edge, waiting request accepted at edge %0d, not 5", c,
                           fall_points[f], first[c].accept_cycle - release_cycle));
        wait_idle(500, "first accesses after a reset between edges");
        ring_idle(6);
        for (int m = 0; m < 6; m++)
          load(m, d[m]);
        settle();
        for (int m = 0; m < 6; m++)
          initialize_memory(m, 32);
      end
      if (core_fall_samples < 6)
        fail($sformatf("the return and ready ports were sampled between edges after only %0d resets",
                       core_fall_samples / 2));

      // a core reset while every bank's queue is full
      fill_queues_and_reset();
      clear_doubtful();
      ring_idle(12);
      for (int m = 0; m < 6; m++)
        load(m, d[m]);
      settle();
      for (int m = 0; m < 6; m++)
        initialize_memory(m, 32);
      traffic(0, 6, 60, 32);
      wait_idle(4000, "traffic after the reset with full queues");

      // a descriptor already in the crossing when the core reset starts is applied after it
      traffic(0, 6, 100, 32);
      wait_cycles(60);
      index = headers_sent;
      headers_sent++;
      @(posedge cfg_clk);
      ring_words.push_back({2'b11, header_word(0, 1'b0, 0, 9, d[9], 6'd0)});
      ring_words.push_back({2'b10, 8'd0, d[9].depth, d[9].base_row});
      ring_words.push_back({2'b10, 8'd0, d[9].rank});
      @(negedge cfg_clk);
      set_core_reset(1);
      give_up_work();
      while (ring_words.size() != 0)
        @(posedge cfg_clk);
      ring_idle(1);
      wait_header_result(index, result);
      if (result != RING_TAKEN)
        fail($sformatf("a descriptor write just before the core reset took hold was %s", ring_result_name(result)));
      wait_cycles(20);
      core_reset_release();
      wait_cycles(8);
      clear_doubtful();
      ring_idle(12);
      if (result == RING_TAKEN)
        desc_model[9] = d[9];
      initialize_memory(9, 32);
      traffic(9, 1, 30, 32);

      // with both resets steady, the synchronizer bypass changes nothing
      wait_cycles(20);
      set_test_mode(1);
      wait_cycles(60);
      set_test_mode(0);
      wait_idle(2000, "descriptor applied after the core reset");
      for (int m = 0; m < 6; m++)
        load(m, d[m]);
      settle();
      for (int m = 0; m < 6; m++)
        initialize_memory(m, 32);
      traffic(0, 6, 60, 32);
    endtask

    // DESCRIPTOR REWRITE OF A BUSY MEMORY (R9)
    task test_rewrite();
      descriptor_t two_ports;
      descriptor_t three_ports;
      request_item cut;
      request_item stalled[$];
      two_ports = make_descriptor(DONT_CARE, 0, 2, 3, 32, ranks_identity(2));
      three_ports = two_ports;
      three_ports.nports_m1 = 3'd2;
      three_ports.rank = ranks_identity(3);
      load(7, two_ports);
      map_ports(7, 0, 1, 2);
      load(4, make_descriptor(ORDERED, 3, 1, 0, 64, ranks_identity(1)));
      map_ports(4, 3);
      load(5, make_descriptor(ORDERED, 2, 2, 4, 32, ranks_reverse(2)));
      map_ports(5, 2, 3);
      settle();
      initialize_memory(7, 32);
      initialize_memory(4, 64);
      initialize_memory(5, 32);
      traffic(4, 2, 20, 32);
      traffic(7, 1, 20, 32);
      wait_idle(2000, "before the rewrite");

      // step cut in two by the rewrite
      hold[1] = 1;
      step_begin();
      void'(add_port(7, 0, OP_READ, 3));
      cut = add_port(7, 1, OP_READ, 4);
      step_end();
      wait_cycles(30);
      load(7, three_ports);
      settle();
      allow_rule_break = 1;
      hold[1] = 0;
      wait_cycles(20);
      step_begin();
      for (int p = 0; p < 3; p++)
        stalled.push_back(add_port(7, p, OP_READ, 5 + p));
      step_end();
      allow_rule_break = 0;
      for (int s = 0; s < 30; s++) begin
        step_begin();
        void'(add_port(4, 0, ($urandom_range(1) == 0) ? OP_READ : OP_WRITE, $urandom_range(63), random_word(), 8'hff));
        step_end();
      end
      wait_cycles(400);
      if (!cut.returned)
        fail("the second half of the cut step did not issue under the new descriptor");
      foreach (stalled[i])
        if (stalled[i].returned)
          fail($sformatf("port %0d of the rewritten memory did not stall after the cut step", i));
      if (pending[3].size() != 0 || outstanding[3].size() != 0 || presented[3] != null)
        fail("a cluster that does not use the rewritten memory stalled too");
      $display("rewrite: memory 7 stalled after the cut step, %0d reads waiting", stalled.size());

      // core reset recovers
      core_reset_assert();
      wait_cycles(12);
      core_reset_release();
      wait_cycles(8);
      clear_doubtful();
      ring_idle(6);
      load(7, three_ports);
      load(4, make_descriptor_at(ORDERED, 3, 1, 0, 0, 64, ranks_identity(1)));
      desc_model[4].base_row = 10'(int'(two_ports.base_row) + 32);
      settle();
      initialize_memory(7, 32);
      traffic(7, 1, 40, 32);
    endtask

    // LATENCY (R10)
    task test_latency();
      for (int c = 0; c < CLUSTERS; c++) begin
        load(c, make_descriptor(ORDERED, 3, 1, 0, 64, ranks_identity(1)));
        map_ports(c, c);
      end
      settle();
      for (int c = 0; c < CLUSTERS; c++)
        initialize_memory(c, 64);
      wait_idle(2000, "initialization");
      clear_measurements();

      // one read at a time, every port and bank
      for (int c = 0; c < CLUSTERS; c++)
        for (int b = 0; b < BANKS; b++) begin
          step_begin();
          mark_probe(add_port(c, 0, OP_READ, b + 8 * c));
          step_end();
          wait_idle(100, "single read");
        end

      // back-to-back single-read steps on one port
      for (int s = 0; s < 40; s++) begin
        step_begin();
        mark_probe(add_port(0, 0, OP_READ, s % 64));
        step_end();
      end
      wait_idle(200, "back-to-back steps");

      // all four ports, each on its own banks
      for (int s = 0; s < 40; s++) begin
        step_begin();
        for (int c = 0; c < CLUSTERS; c++)
          mark_probe(add_port(c, 0, OP_READ, ((s + 2 * c) % 8) + 8 * (s % 8)));
        step_end();
      end
      wait_idle(200, "four ports");

      // four reads to one bank in one cycle leave it one per cycle in rank order
      for (int b = 0; b < BANKS; b++) begin
        load(4 + b, make_descriptor(ORDERED, 0, 4, b, 16, ranks_random(4)));
        map_ports_random(4 + b);
      end
      settle();
      for (int b = 0; b < BANKS; b++)
        initialize_memory(4 + b, 8);
      wait_idle(500, "one-bank set-up");
      wait_cycles(30);
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 1;
        step_begin();
        for (int p = 0; p < 4; p++) begin
          request_item item = add_port(4 + b, p, OP_READ, p);
          item.expected_latency = LATENCY_PLANNED + rank_of(desc_model[4 + b], p);
        end
        step_end();
        @(negedge clk);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 0;
        wait_idle(100, "four reads to one bank");
        wait_cycles(4);
      end

      // reads right after writes to the same word
      for (int s = 0; s < 20; s++) begin
        step_begin();
        void'(add_port(1, 0, OP_WRITE, s % 8, random_word(), (s % 3 == 0) ? 8'h0f : 8'hff));
        step_end();
        step_begin();
        void'(add_port(1, 0, OP_READ, s % 8));
        step_end();
      end
      wait_idle(400, "write then read");
      $display("FIGURE read_latency_cycles %0d", max_probe_latency);
      if (max_probe_latency != LATENCY_PLANNED)
        $display("latency: worst uncontended read takes %0d cycles, planned %0d", max_probe_latency, LATENCY_PLANNED);
      if (max_probe_latency > LATENCY_LIMIT)
        fail($sformatf("uncontended read latency %0d cycles exceeds %0d", max_probe_latency, LATENCY_LIMIT));
      if (probe_count != 32 + 40 + 160)
        fail($sformatf("latency run measured %0d uncontended reads, not %0d", probe_count, 32 + 40 + 160));
    endtask

    // BANK LIMITS
    // One port's reads take every return credit of one bank while the port's older read waits behind
    // partial writes in another bank, so the whole buffer fills; more reads arrive while it drains.
    task return_buffer_fill(int port, int slow_mem, int fast_mem);
      int fast_bank = (3 * port + 1) % BANKS;
      int slow_bank = (fast_bank + 4) % BANKS;
      request_item slow;
      request_item fast[$];
      load(slow_mem, make_descriptor(ORDERED, 0, 4, slow_bank, 4, ranks_identity(4)));
      map_ports(slow_mem, 0, 1, 2, 3);
      load(fast_mem, make_descriptor(ORDERED, 0, 8, fast_bank, 64, ranks_identity(8)));
      for (int q = 0; q < 8; q++)
        port_cluster[fast_mem][q] = port;
      settle();
      initialize_memory(slow_mem, 4);
      initialize_memory(fast_mem, 64);
      wait_idle(2000, "return buffer set-up");

      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 1;
      for (int s = 0; s < 6; s++) begin
        step_begin();
        for (int q = 0; q < 4; q++)
          void'(add_port(slow_mem, q, (q == port) ? OP_NOP : OP_WRITE, 0, random_word(), 8'h01 << ((3 * s + q) % 8)));
        step_end();
      end
      step_begin();
      for (int q = 0; q < 4; q++)
        if (q == port)
          slow = add_port(slow_mem, q, OP_READ, 0);
        else
          void'(add_port(slow_mem, q, OP_NOP, 0));
      step_end();
      for (int s = 0; s < 4; s++) begin
        step_begin();
        for (int q = 0; q < 8; q++)
          fast.push_back(add_port(fast_mem, q, OP_READ, (8 * s + q + 16 * port) % 64));
        step_end();
      end
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 0;
      wait_idle(2000, "return buffer fill");

      // the stimulus itself: every credit of the bank was in use before the slow read came back
      if (!slow.returned || fast[RETBUF_DEPTH - 1].accept_cycle + LATENCY_PLANNED >= slow.return_cycle)
        fail($sformatf("port %0d: bank %0d's return buffer was not full before the slow read returned", port,
                       fast_bank));
    endtask

    // A write ranked after a read of its word, on a later lane, waits for that read while an older partial
    // write keeps the reads blocked. Each round queues eleven writes, so over QUEUE_DEPTH rounds the held
    // write passes through every entry.
    task write_behind_blocked_read(int mem, int bank);
      localparam int R = OP_READ;
      localparam int W = OP_WRITE;
      int pairs[$] = '{1, 2, 3, 6, 7, 11};   // 4 * first + second, with first < second
      load(mem, make_descriptor(ORDERED, 0, 4, bank, 16, ranks_identity(4)));
      map_ports(mem, 0, 1, 2, 3);
      settle();
      initialize_memory(mem, 16);
      wait_idle(1000, "write behind read set-up");
      // odd rounds map the ranks onto the clusters in reverse, so the write comes on every lane
      for (int round = 0; round < QUEUE_DEPTH; round++) begin
        int first = pairs[(round / 2) % pairs.size()] / 4;
        int second = pairs[(round / 2) % pairs.size()] % 4;
        int ops[$];
        int addrs[$];
        bit [7:0] bes[$];
        if (round % 2 == 0)
          map_ports(mem, 0, 1, 2, 3);
        else
          map_ports(mem, 3, 2, 1, 0);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 1;
        for (int s = 0; s < 2; s++)
          ranked_step(mem, '{W, W, W, W}, '{4, 5, 6, 7}, '{8'h0f, 8'hf0, 8'h3c, 8'hc3});
        ranked_step(mem, '{W, R}, '{8, 8}, '{8'h11 << (round % 4), 8'hff});
        for (int r = 0; r < 4; r++) begin
          ops.push_back((r == first) ? R : (r == second) ? W : OP_NOP);
          addrs.push_back(9);
          bes.push_back(8'hff);
        end
        ranked_step(mem, ops, addrs, bes);
        ranked_step(mem, '{R, R, W}, '{9, 8, 10}, '{8'hff, 8'hff, 8'hff});
        @(negedge clk);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 0;
        wait_idle(1000, "write behind read");
      end
    endtask

    // Reads and partial writes of rows 520 to 1019, deep enough in the queue to pass through every entry
    // from every lane.
    task high_rows(int mem, int bank);
      int words[$];
      load(mem, make_descriptor_at(ORDERED, 0, 4, bank, 520, 500, ranks_random(4)));
      map_ports(mem, 0, 1, 2, 3);
      settle();
      for (int i = 0; i < 48; i++)
        words.push_back((167 * i + 3) % 500);
      for (int i = 0; i < 48; i += 4) begin
        step_begin();
        for (int q = 0; q < 4; q++)
          void'(add_port(mem, q, OP_WRITE, words[i + q], random_word(), 8'hff));
        step_end();
      end
      wait_idle(1000, "high rows set-up");
      for (int round = 0; round < 4; round++) begin
        map_ports(mem, round, (round + 1) % 4, (round + 2) % 4, (round + 3) % 4);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 1;
        for (int s = 0; s < 2; s++) begin
          step_begin();
          for (int q = 0; q < 4; q++)
            void'(add_port(mem, q, OP_WRITE, words[$urandom_range(47)], random_word(), 8'($urandom()) & 8'h7f));
          step_end();
        end
        for (int s = 0; s < 16; s++) begin
          step_begin();
          for (int q = 0; q < 4; q++)
            void'(add_port(mem, q, OP_READ, words[$urandom_range(47)]));
          step_end();
        end
        @(negedge clk);
        for (int c = 0; c < CLUSTERS; c++)
          hold[c] = 0;
        wait_idle(1000, "high rows");
      end
    endtask

    task test_bank_limits();
      for (int port = 0; port < CLUSTERS; port++)
        return_buffer_fill(port, port, 4 + port);
      write_behind_blocked_read(8, 6);
      write_behind_blocked_read(11, 3);
      high_rows(9, 2);
      high_rows(10, 5);
      test_queue_full();
      test_queue_wrap();
      test_wrap_forward();
      test_lane_forward();
      test_write_release();
    endtask

    // QUEUE LIMITS
    // Each test runs in every bank, on rows 400 to 511, which the other runs of this group leave free.
    task hold_ports();
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 1;
    endtask

    task release_ports();
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++)
        hold[c] = 0;
    endtask

    // Ranks onto clusters in a rotation per bank, so every lane carries every rank somewhere.
    function void rotate_ports(int mem, int shift);
      map_ports(mem, shift % 4, (shift + 1) % 4, (shift + 2) % 4, (shift + 3) % 4);
    endfunction

    // Partial writes of one word leave one every two cycles, so four per cycle fill the queue and every
    // port then waits for ready. The queue must take at least its depth before the first port waits. Reads
    // of that word and reads and writes of other words follow, and the model checks every value.
    task queue_full(int mem, int bank);
      int held_before [CLUSTERS];
      longint base;
      load(mem, make_descriptor_at(ORDERED, 0, 4, bank, 400, 40, ranks_identity(4)));
      rotate_ports(mem, bank);
      settle();
      initialize_memory(mem, 40);
      wait_idle(1000, "full queue set-up");
      wait_cycles(QUEUE_DEPTH * 2);

      hold_ports();
      for (int s = 0; 4 * s < QUEUE_DEPTH + 8; s++)
        ranked_step(mem, '{OP_WRITE, OP_WRITE, OP_WRITE, OP_WRITE}, '{0, 0, 0, 0},
                    '{8'h01 << (s % 8), 8'h02 << (s % 7), 8'h04 << (s % 6), 8'h08 << (s % 5)});
      ranked_step(mem, '{OP_READ, OP_WRITE, OP_READ, OP_WRITE}, '{0, 0, 0, 0}, '{8'hff, 8'h30, 8'hff, 8'hc0});
      for (int s = 0; s < QUEUE_DEPTH; s++)
        ranked_step(mem, '{OP_WRITE, OP_READ, OP_WRITE, OP_READ}, '{0, 0, 1 + s % 30, 1 + s % 30},
                    '{8'h81 >> (s % 4), 8'hff, 8'hff, 8'hff});
      foreach (held_before[c])
        held_before[c] = held_by_ready[c];
      first_ready_fall = -1;
      base = accepted_total;
      release_ports();
      wait_idle(3000, "full queue");

      for (int c = 0; c < CLUSTERS; c++)
        if (held_by_ready[c] == held_before[c])
          fail($sformatf("bank %0d: cluster %0d never waited for ready while the queue was full", bank, c));
      if (first_ready_fall < 0)
        fail($sformatf("bank %0d: ready never fell", bank));
      else if (accepted_at_first_fall - base < QUEUE_DEPTH)
        fail($sformatf("bank %0d: ready fell after only %0d requests, under the queue depth of %0d", bank,
                       accepted_at_first_fall - base, QUEUE_DEPTH));
      else if (bank == 0)
        $display("queue: ready first fell after %0d requests to bank 0", accepted_at_first_fall - base);
      read_all(mem, 40);
      wait_idle(1000, "full queue read back");
    endtask

    // Random bursts through one bank until both lists have wrapped several times.
    task queue_wrap(int mem, int bank);
      int reads = 0;
      int writes = 0;
      bit mode = bank % 2;
      load(mem, make_descriptor_at(mode, 0, 4, bank, 440, 16, ranks_random(4)));
      map_ports_random(mem);
      settle();
      initialize_memory(mem, 16);
      wait_idle(1000, "wrap set-up");
      while (reads < 5 * QUEUE_DEPTH || writes < 5 * QUEUE_DEPTH) begin
        hold_ports();
        for (int s = 0; s < QUEUE_DEPTH / 2; s++) begin
          int writes_per_word [int];
          step_begin();
          for (int p = 0; p < 4; p++) begin
            int addr = $urandom_range(11);
            int op = ($urandom_range(1) == 0) ? OP_READ : OP_WRITE;
            bit [7:0] be = ($urandom_range(3) == 0) ? 8'($urandom()) : 8'hff;
            if (!writes_per_word.exists(addr))
              writes_per_word[addr] = 0;
            if (op == OP_WRITE && mode == DONT_CARE && writes_per_word[addr] >= 3)
              op = OP_READ;
            if (op == OP_WRITE) begin
              writes_per_word[addr]++;
              writes++;
            end else
              reads++;
            void'(add_port(mem, p, op, addr, random_word(), be));
          end
          step_end();
        end
        release_ports();
        wait_idle(2000, "wrap");
      end
      read_all(mem, 16);
      wait_idle(1000, "wrap read back");
    endtask

    // Twelve full writes, some of them to word 0, then a read of word 0 ranked before one more write of it.
    // The read must take the youngest write ranked before it while that write still waits in the queue.
    task forward_scenario(int mem, int bank, int positions[$]);
      request_item writes[$];
      request_item probe;
      int youngest = positions[positions.size() - 1];
      step_begin();
      for (int i = 0; i < 12; i++) begin
        bit matching = 0;
        foreach (positions[k])
          if (positions[k] == i)
            matching = 1;
        if (i % 4 == 0 && i != 0) begin
          step_end();
          step_begin();
        end
        writes.push_back(add_rank(mem, i % 4, OP_WRITE, matching ? 0 : 1 + i, random_word(), 8'hff));
      end
      step_end();
      step_begin();
      probe = add_rank(mem, 0, OP_READ, 0);
      void'(add_rank(mem, 1, OP_WRITE, 0, random_word(), 8'hff));
      void'(add_rank(mem, 2, OP_READ, 11));
      void'(add_rank(mem, 3, OP_READ, 12));
      step_end();
      release_ports();
      wait_idle(1000, "forward across the wrap");

      // a write leaves at most one per cycle, and the first no earlier than the read would
      if (probe.returned && probe.accept_cycle + (probe.return_cycle - 1 - probe.accept_cycle - LATENCY_PLANNED)
                            >= writes[0].accept_cycle + youngest)
        fail($sformatf("bank %0d: the read of word 0 may have left after its write (stimulus)", bank));
    endtask

    // Every position of the queue's wrap: each round moves the lists on by one entry.
    task wrap_forward(int mem, int bank);
      int per_round = 2 * 13;
      int filler_writes = (QUEUE_DEPTH + 1 - per_round % QUEUE_DEPTH) % QUEUE_DEPTH;
      int filler_reads = (QUEUE_DEPTH + 1 - 6 % QUEUE_DEPTH) % QUEUE_DEPTH;
      load(mem, make_descriptor_at(ORDERED, 0, 4, bank, 456, 48, ranks_identity(4)));
      rotate_ports(mem, bank + 1);
      settle();
      initialize_memory(mem, 48);
      wait_idle(1000, "wrap forward set-up");
      // the set-up's writes return nothing and may still be queued
      wait_cycles(QUEUE_DEPTH * 2);
      for (int round = 0; round < QUEUE_DEPTH; round++) begin
        hold_ports();
        forward_scenario(mem, bank, '{9});
        hold_ports();
        forward_scenario(mem, bank, '{5, 8, 10});
        hold_ports();
        for (int i = 0; i < filler_writes + filler_reads; i += 4) begin
          step_begin();
          for (int r = 0; r < 4; r++)
            if (i + r < filler_writes)
              void'(add_rank(mem, r, OP_WRITE, 20 + (i + r) % 20, random_word(), 8'hff));
            else if (i + r < filler_writes + filler_reads)
              void'(add_rank(mem, r, OP_READ, 20 + (i + r) % 20));
            else
              void'(add_rank(mem, r, OP_NOP, 0));
          step_end();
        end
        release_ports();
        wait_idle(1000, "wrap forward fillers");
      end
    endtask

    function int greatest_divisor(int a, int b);
      while (b != 0) begin
        int rest = a % b;
        a = b;
        b = rest;
      end
      return a;
    endfunction

    // One step whose requests meet in one cycle at an idle bank.
    task lane_step(int mem, int ops[$], bit [7:0] bes[$], int exact);
      request_item read;
      hold_ports();
      step_begin();
      for (int r = 0; r < 4; r++)
        if (r < ops.size()) begin
          request_item item = add_rank(mem, r, ops[r], 0, random_word(), bes[r]);
          if (ops[r] == OP_READ)
            read = item;
        end else
          void'(add_rank(mem, r, OP_NOP, 0));
      step_end();
      if (exact)
        read.expected_latency = LATENCY_PLANNED;
      release_ports();
      wait_idle(200, "writes and a read in one cycle");
    endtask

    // Writes and a read of one word in one cycle, on every arrangement of lanes. A read whose youngest
    // older write is full goes straight through and returns in the planned latency.
    task lane_forward(int mem, int dont_care_mem, int bank);
      localparam int R = OP_READ;
      localparam int W = OP_WRITE;
      int perm[4] = '{0, 1, 2, 3};
      load(mem, make_descriptor_at(ORDERED, 0, 4, bank, 504, 4, ranks_identity(4)));
      load(dont_care_mem, make_descriptor_at(DONT_CARE, 0, 4, bank, 508, 4, ranks_identity(4)));
      map_ports(dont_care_mem, 0, 1, 2, 3);
      settle();
      initialize_memory(mem, 4);
      initialize_memory(dont_care_mem, 4);
      wait_idle(500, "lane set-up");
      // the set-up's writes return nothing and may still be queued
      wait_cycles(QUEUE_DEPTH * 2);
      for (int k = 0; k < 24; k++) begin
        int rest[$] = '{0, 1, 2, 3};
        int code = k;
        for (int i = 0; i < 4; i++) begin
          perm[i] = rest[code % rest.size()];
          rest.delete(code % rest.size());
          code /= 4 - i;
        end
        map_ports(mem, perm[0], perm[1], perm[2], perm[3]);
        lane_step(mem, '{W, R}, '{8'hff, 8'hff}, 1);
        lane_step(mem, '{R, W}, '{8'hff, 8'hff}, 1);
        lane_step(mem, '{W, W, R}, '{8'hff, 8'hff, 8'hff}, 1);
        lane_step(mem, '{W, R, W}, '{8'hff, 8'hff, 8'hff}, 1);
        lane_step(mem, '{W, W, R}, '{8'h3c, 8'hff, 8'hff}, 1);
        lane_step(mem, '{W, W, R}, '{8'hff, 8'h5a, 8'hff}, 0);
      end

      // a read sent straight through while a later lane's access of another word matches a write of the
      // same cycle, with the writes at every position of the queue
      for (int shift = 0; shift < 4; shift++) begin
        int fillers = 0;
        while (greatest_divisor(2 + fillers, QUEUE_DEPTH) != 1)
          fillers++;
        rotate_ports(mem, shift);
        for (int round = 0; round < QUEUE_DEPTH; round++) begin
          request_item read;
          hold_ports();
          step_begin();
          void'(add_rank(mem, 0, W, 0, random_word(), 8'hff));
          read = add_rank(mem, 1, R, 0);
          void'(add_rank(mem, 2, W, 1, random_word(), 8'hff));
          void'(add_rank(mem, 3, R, 1));
          step_end();
          read.expected_latency = LATENCY_PLANNED;
          step_begin();
          for (int r = 0; r < 4; r++)
            void'(add_rank(mem, r, (r < fillers) ? W : OP_NOP, 2 + r % 2, random_word(), 8'hff));
          step_end();
          release_ports();
          wait_idle(200, "two words in one cycle");
          wait_cycles(8);
        end
      end

      // the read between two overlapping partial writes fixes the order, and the word they leave with it
      for (int i = 0; i < 4; i++) begin
        ranked_step(dont_care_mem, '{W, R, W, R}, '{0, 0, 0, 0}, '{8'h03 << i, 8'hff, 8'h06 << i, 8'hff});
        ranked_step(dont_care_mem, '{R, R}, '{0, 0}, '{8'hff, 8'hff});
      end
      wait_idle(500, "DONT_CARE order");
    endtask

    // A partial write ranked between two reads of one cycle, behind queued partial writes so that the first
    // read cannot go straight through. The write must wait for the first read only, because the second reads
    // its word and waits for the merge. Each round moves the write list on by a number prime to QUEUE_DEPTH,
    // and the rotation puts the write on every lane.
    task write_release(int mem, int bank);
      localparam int R = OP_READ;
      localparam int W = OP_WRITE;
      int fillers = 0;
      while (greatest_divisor(9 + fillers, QUEUE_DEPTH) != 1)
        fillers++;
      load(mem, make_descriptor_at(ORDERED, 0, 4, bank, 400, 16, ranks_identity(4)));
      rotate_ports(mem, 0);
      settle();
      initialize_memory(mem, 16);
      wait_idle(1000, "write release set-up");
      for (int shift = 0; shift < 4; shift++) begin
        rotate_ports(mem, shift);
        for (int round = 0; round < QUEUE_DEPTH; round++) begin
          hold_ports();
          for (int s = 0; s < 2; s++)
            ranked_step(mem, '{W, W, W, W}, '{4, 5, 6, 7}, '{8'h0f, 8'hf0, 8'h3c, 8'hc3});
          ranked_step(mem, '{R, W, R, R}, '{8, 9, 9, 10}, '{8'hff, 8'h81 << (round % 8), 8'hff, 8'hff});
          step_begin();
          for (int r = 0; r < 4; r++)
            void'(add_rank(mem, r, (r < fillers) ? W : OP_NOP, 11 + r, random_word(), 8'hff));
          step_end();
          release_ports();
          wait_idle(500, "write released by the older read");
        end
      end
    endtask

    task test_queue_full();
      for (int bank = 0; bank < BANKS; bank++)
        queue_full(16 + bank, bank);
    endtask

    task test_queue_wrap();
      for (int bank = 0; bank < BANKS; bank++)
        queue_wrap(24 + bank, bank);
    endtask

    task test_wrap_forward();
      for (int bank = 0; bank < BANKS; bank++)
        wrap_forward(16 + bank, bank);
    endtask

    task test_lane_forward();
      for (int bank = 0; bank < BANKS; bank++)
        lane_forward(24 + bank, 16 + bank, bank);
    endtask

    task test_write_release();
      for (int bank = 0; bank < BANKS; bank++)
        write_release(16 + bank, bank);
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      real rate;
      for (int m = 0; m < 16; m++) begin
        int ilog = (m < 10) ? 3 : (m < 13) ? 2 : 1;
        load(m, make_descriptor(m % 2, ilog, 4, (3 * m) % 8, 64, ranks_random(4)));
        map_ports_random(m);
      end
      settle();
      for (int m = 0; m < 16; m++)
        initialize_memory(m, 64);
      wait_idle(3000, "initialization");

      clear_measurements();
      for (int s = 0; s < 700; s++) begin
        int chosen[$];
        for (int m = 0; m < 16; m++)
          if (current_seq + 1 - last_used_seq[m] > 60)
            chosen.push_back(m);
        while (chosen.size() < 4) begin
          int m = $urandom_range(15);
          bit seen = 0;
          foreach (chosen[i])
            if (chosen[i] == m)
              seen = 1;
          if (!seen)
            chosen.push_back(m);
        end
        step_begin();
        foreach (chosen[i])
          memory_step(chosen[i], 64, 50, 48, 6);
        step_end();
      end
      wait_idle(6000, "workload");
      rate = window_rate();
      $display("FIGURE requests_per_cycle %.3f", rate);
    endtask

    // RANDOM
    task test_random();
      int count = 10;
      int words [MEMORIES];
      for (int m = 0; m < count; m++) begin
        int nports = $urandom_range(8, 1);
        int ilog = $urandom_range(3);
        int depth = $urandom_range(128, 8);
        load(m, make_descriptor($urandom_range(1), ilog, nports, $urandom_range(7), depth, ranks_random(nports)));
        for (int p = 0; p < 8; p++)
          port_cluster[m][p] = $urandom_range(3);
        words[m] = (depth < 24) ? depth : 24;
      end
      settle();
      for (int m = 0; m < count; m++)
        initialize_memory(m, words[m]);
      bubble_pct = 20;
      for (int s = 0; s < 300; s++) begin
        step_begin();
        for (int m = 0; m < count; m++)
          if ($urandom_range(99) < 30 || current_seq - last_used_seq[m] > 60) begin
            int nports = int'(desc_model[m].nports_m1) + 1;
            int writes_per_word [int];
            for (int p = 0; p < nports; p++) begin
              int roll = $urandom_range(99);
              int op = (roll < 45) ? OP_READ : (roll < 85) ? OP_WRITE : (roll < 97) ? OP_NOP : $urandom_range(7, 3);
              int addr = ($urandom_range(99) < 3) ? int'(desc_model[m].depth) + $urandom_range(20)
                                                  : $urandom_range(words[m] - 1);
              if (op == OP_WRITE) begin
                if (!writes_per_word.exists(addr))
                  writes_per_word[addr] = 0;
                if (desc_model[m].mode == DONT_CARE && writes_per_word[addr] >= 3)
                  op = OP_READ;
                else
                  writes_per_word[addr]++;
              end
              void'(add_port(m, p, op, addr, random_word(), ($urandom_range(3) == 0) ? 8'($urandom()) : 8'hff));
            end
          end
        if ($urandom_range(99) < 5)
          void'(add_request($urandom_range(3), $urandom_range(31, count), $urandom_range(7), $urandom_range(7),
                            $urandom_range(8191), random_word(), 8'hff));
        step_end();
      end
      wait_idle(8000, "random traffic");
      bubble_pct = 0;
      for (int m = 0; m < count; m++)
        read_all(m, words[m]);
    endtask


    function void choose_requests();
      int oldest = oldest_seq();
      for (int c = 0; c < CLUSTERS; c++) begin
        if (flush_request[c])
          presented[c] = null;
        flush_request[c] = 1'b0;
        if (presented[c] == null && !hold[c] && pending[c].size() != 0)
          if (cycle >= pending[c][0].not_before && pending[c][0].seq - oldest < STEP_WINDOW
              && $urandom_range(99) >= bubble_pct)
            presented[c] = pending[c].pop_front();
      end
    endfunction

    function void core_edge();
      int takes_of_one_mem;
      cycle++;

      if (rst_n === 1'b0) begin
        core_low_edges++;
        core_high_edges = 0;
        core_low_length = core_low_edges;
      end else begin
        core_high_edges++;
        core_low_edges = 0;
      end
      if (core_low_edges >= 3)
        core_reset_seen = 1;
      if (core_low_edges >= 4)
        core_settled = 1;

      for (int c = 0; c < CLUSTERS; c++) begin
        // ready against the core reset
        if (core_low_edges >= 3 && req_ready[c] !== 1'b0)
          fail($sformatf("req%0d_ready is %b at the %0d. edge of the core reset", c, req_ready[c], core_low_edges));
        if (core_reset_seen && core_low_length >= 3 && core_high_edges >= 1 && core_high_edges <= 4
            && req_ready[c] !== 1'b0)
          fail($sformatf("req%0d_ready is %b at the %0d. edge after the core reset is released", c, req_ready[c],
                         core_high_edges));
        if (core_reset_seen && core_low_length >= 3 && core_high_edges == 5 && req_ready[c] !== 1'b1)
          fail($sformatf("req%0d_ready is %b at the first edge after the core reset ends", c, req_ready[c]));
        // ready is gated by the reset at once, the return registers take it at the next edge
        if (core_reset_seen && (core_high_edges >= 5 || core_low_edges >= 3) && $isunknown(req_ready[c]))
          fail($sformatf("req%0d_ready is unknown", c));
        if (core_reset_seen && (core_high_edges >= 5 || core_low_edges >= 4) && $isunknown(ret_valid[c]))
          fail($sformatf("ret%0d_valid is unknown", c));

        // handshake
        if (req_valid[c] === 1'b1 && req_ready[c] === 1'b1) begin
          request_item item;
          if (core_low_edges >= 3 || (core_reset_seen && core_low_length >= 3 && core_high_edges >= 1
                                      && core_high_edges <= 4))
            fail($sformatf("req%0d transfer completed while the core reset holds the port", c));
          item = presented[c];
          if (item == null)
            fail($sformatf("bench driver lost its request on cluster %0d: valid %b ready %b pending %0d", c,
                           req_valid[c], req_ready[c], pending[c].size()));
          else begin
            item.accept_cycle = cycle;
            if (core_trace)
              $display("cycle %0d accept %s", cycle, describe(item));
            if (item.returns && rst_n !== 1'b1)
              doubtful[c].push_back(item);
            else if (item.returns)
              outstanding[c].push_back(item);
          end
          presented[c] = null;
          accepted_total++;
          accept_cycles.push_back(cycle);
        end
        if (req_valid[c] === 1'b1 && req_ready[c] === 1'b0 && rst_n === 1'b1)
          held_by_ready[c]++;
        if (req_valid[c] === 1'b1 && req_ready[c] === 1'b0 && rst_n === 1'b1 && first_ready_fall < 0) begin
          first_ready_fall = cycle;
          accepted_at_first_fall = accepted_total;
        end
      end

      // returns
      takes_of_one_mem = 0;
      // outputs before the first reset has acted are not judged
      if (!core_settled)
        return;
      // the return pins drive 0 while their valid is low, also at the edge at which a core reset acts
      for (int c = 0; c < CLUSTERS; c++)
        if (ret_valid[c] === 1'b0
            && (ret_data[c] !== 64'h0 || ret_mem[c] !== 5'h0 || ret_port[c] !== 3'h0 || ret_status[c] !== 2'h0))
          fail($sformatf("ret%0d pins not 0 while ret%0d_valid is 0: data %h mem %0d port %0d status %0d", c, c,
                         ret_data[c], ret_mem[c], ret_port[c], ret_status[c]));
      for (int c = 0; c < CLUSTERS; c++)
        if (ret_valid[c] === 1'b1 && four_take_mem >= 0 && int'(ret_mem[c]) == four_take_mem)
          takes_of_one_mem++;
      for (int c = 0; c < CLUSTERS; c++)
        if (ret_valid[c] === 1'b1) begin
          if (core_trace)
            $display("cycle %0d return %0d mem %0d port %0d status %0d data %h", cycle, c, ret_mem[c], ret_port[c],
                     ret_status[c], ret_data[c]);
          check_return(c);
        end
      if (takes_of_one_mem == CLUSTERS)
        four_take_cycles++;
    endfunction

    // PORTS BETWEEN EDGES
    // Each output is sampled a little after a rising edge of its clock, at the next edge before the design
    // updates, and between the edges after a reset falls. Any difference from the sample after the last
    // edge is a change between edges, reported once.
    function void core_before_edge();
      if (core_after_valid)
        compare_core("at the next rising edge");
      core_after_valid = 0;
      core_edge_time = $realtime;
    endfunction

    function void core_after_edge();
      for (int c = 0; c < CLUSTERS; c++) begin
        ready_after[c] = req_ready[c];
        ret_after[c] = ret_valid[c];
      end
      core_after_valid = core_settled;
    endfunction

    function void core_between(string where);
      if (core_after_valid) begin
        core_fall_samples++;
        compare_core(where);
      end
    endfunction

    function void compare_core(string where);
      for (int c = 0; c < CLUSTERS; c++) begin
        if (req_ready[c] !== ready_after[c])
          fail($sformatf("req%0d_ready changed from %b to %b between rising edges of clk (seen %s)", c,
                         ready_after[c], req_ready[c], where));
        if (ret_valid[c] !== ret_after[c])
          fail($sformatf("ret%0d_valid changed from %b to %b between rising edges of clk (seen %s)", c,
                         ret_after[c], ret_valid[c], where));
        ready_after[c] = req_ready[c];
        ret_after[c] = ret_valid[c];
      end
    endfunction

    function void cfg_before_edge();
      if (cfg_after_valid)
        compare_cfg("at the next rising edge");
      cfg_after_valid = 0;
      cfg_edge_time = $realtime;
    endfunction

    function void cfg_after_edge();
      ring_out_after = ring_out_valid;
      cfg_after_valid = cfg_settled;
    endfunction

    function void cfg_between(string where);
      if (cfg_after_valid) begin
        cfg_fall_samples++;
        compare_cfg(where);
      end
    endfunction

    function void compare_cfg(string where);
      if (ring_out_valid !== ring_out_after)
        fail($sformatf("ring_out_valid changed from %b to %b between rising edges of cfg_clk (seen %s)",
                       ring_out_after, ring_out_valid, where));
      ring_out_after = ring_out_valid;
    endfunction

    function realtime next_core_edge();
      return core_edge_time + period_ns;
    endfunction

    function realtime next_cfg_edge();
      return cfg_edge_time + cfg_period_ns;
    endfunction

    // Every word leaves RING_DELAY cfg_clk cycles after it arrives. Headers lose one hop, a header for this
    // engine comes out taken or missed, and after a configuration reset nothing passes until the first first word.
    function bit ring_same_word(ring_entry entry, bit first, bit [31:0] data);
      if (!entry.valid || entry.first != first)
        return 0;
      return first ? entry.data[24:0] == data[24:0] : entry.data == data;
    endfunction

    // Cycles after its arrival at which a younger input word came out, 0 if none did.
    function int ring_early(bit first, bit [31:0] data);
      for (int delay = 1; delay < RING_DELAY; delay++)
        if (ring_same_word(ring_history[RING_DELAY - delay], first, data))
          return delay;
      return 0;
    endfunction

    // Taken means written, so words 1 and 2 must have followed the header on the next two cycles.
    function bit ring_packet_whole();
      for (int word = 1; word <= 2; word++)
        if (!ring_history[word].valid || ring_history[word].first)
          return 0;
      return 1;
    endfunction

    function void ring_edge();
      ring_entry oldest;
      ring_entry arrived;
      bit out_valid;
      bit out_first;
      bit [31:0] out_data;
      int early;
      int result = RING_DROPPED;
      cfg_cycle++;
      if (cfg_rst_n === 1'b0) begin
        cfg_low_edges++;
        cfg_high_edges = 0;
        cfg_low_length = cfg_low_edges;
      end else begin
        cfg_high_edges++;
        cfg_low_edges = 0;
      end
      if (ring_in_valid === 1'b1) begin
        ring_in_position = (ring_in_first === 1'b1) ? 0 : ring_in_position + 1;
        if (cfg_low_length >= 4 && cfg_high_edges == 5 && ring_in_position < 3)
          release_positions[ring_in_position]++;
      end
      if (ring_trace)
        $display("[%0t] cfg edge %0d rst %b in %b %b %h out %b %b %h", $time, cfg_cycle, cfg_rst_n, ring_in_valid,
                 ring_in_first, ring_in_data, ring_out_valid, ring_out_first, ring_out_data);
      out_valid = (ring_out_valid === 1'b1);
      out_first = (ring_out_first === 1'b1);
      out_data = ring_out_data;

      // The node leaves reset after the fourth edge with the pin high, and its holding stages are empty then.
      if ((cfg_low_edges >= 4 || (cfg_low_length >= 4 && cfg_high_edges >= 1 && cfg_high_edges <= 4 + RING_DELAY))
          && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while the configuration reset holds the node or in the %0d cycles after",
                       ring_out_valid, RING_DELAY));
      if (cfg_low_length >= 4 && cfg_high_edges > 4 + RING_DELAY && $isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");

      if (cfg_low_edges >= 4)
        cfg_settled = 1;
      if (!cfg_settled)
        out_valid = 0;

      // output against the input RING_DELAY cycles earlier
      oldest = ring_history[0];
      if (out_valid) begin
        ring_words_out++;
        early = ring_early(out_first, out_data);
        if ($isunknown(ring_out_first) || $isunknown(ring_out_data))
          fail("ring output word has unknown bits");
        else if (early != 0 && !ring_same_word(oldest, out_first, out_data))
          fail($sformatf("ring word %h (first %b) left at cycle %0d after it arrived, not cycle %0d",
                         ring_history[RING_DELAY - early].data, out_first, early, RING_DELAY));
        else if (!oldest.valid)
          fail($sformatf("ring output word %h without an input word %0d cycles before", out_data, RING_DELAY));
        else if (out_first != oldest.first)
          fail($sformatf("ring output first %b for input first %b", out_first, oldest.first));
        else if (!out_first && !oldest.framed)
          fail($sformatf("ring forwards data word %h before any first word since the configuration reset",
                         out_data));
        else if (!out_first || oldest.data[31:26] == 6'(HOP_MISSED)) begin
          if (out_data != oldest.data)
            fail($sformatf("ring word %h forwarded as %h", oldest.data, out_data));
        end else if (oldest.data[31:26] != 6'd0) begin
          if (out_data != {oldest.data[31:26] - 6'd1, oldest.data[25:0]})
            fail($sformatf("ring header %h forwarded as %h, expected the hop count decremented", oldest.data,
                           out_data));
          ring_headers_hopped++;
        end else if (!for_this_engine(oldest.data)) begin
          if (out_data != oldest.data)
            fail($sformatf("ring header %h (hop 0, not for this engine) forwarded as %h", oldest.data, out_data));
        end else if (out_data == (oldest.data | 32'h0200_0000)) begin
          result = RING_TAKEN;
          if (!ring_packet_whole())
            fail($sformatf("ring header %h for this engine left taken, but its packet was cut before word 2",
                           oldest.data));
        end else if (out_data == {6'(HOP_MISSED), 1'b0, oldest.data[24:0]})
          result = RING_MISSED;
        else
          fail($sformatf("ring header %h for this engine forwarded as %h, neither taken nor missed", oldest.data,
                         out_data));
      end else if (oldest.valid && !oldest.may_drop && (oldest.first || oldest.framed))
        fail($sformatf("ring word %h (first %b) was not forwarded", oldest.data, oldest.first));
      if (oldest.valid && oldest.first && for_this_engine(oldest.data))
        header_results.push_back(result);

      // A word that arrives with the pin low is still held when the reset reaches the node two edges later,
      // so it is lost. After the release the fifth edge takes the first word.
      arrived.valid = (ring_in_valid === 1'b1);
      arrived.first = (ring_in_first === 1'b1);
      arrived.data = ring_in_data;
      arrived.may_drop = (cfg_rst_n !== 1'b1) || cfg_high_edges <= 4;
      if (arrived.may_drop)
        ring_framed = 0;
      else if (arrived.valid && arrived.first)
        ring_framed = 1;
      arrived.framed = ring_framed;
      for (int i = 0; i < RING_DELAY - 1; i++)
        ring_history[i] = ring_history[i + 1];
      ring_history[RING_DELAY - 1] = arrived;
    endfunction

  endclass

  bench_env env = new;

  // RING DRIVER
  always @(negedge cfg_clk) begin : drive_ring
    if (ring_words.size() != 0)
      {ring_in_valid, ring_in_first, ring_in_data} = ring_words.pop_front();
    else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'($urandom());
      ring_in_data = $urandom();
    end
  end

  // REQUEST DRIVERS
  always @(negedge clk) begin : drive_requests
    env.choose_requests();
    for (int c = 0; c < CLUSTERS; c++)
      if (presented[c] != null) begin
        req_valid[c] = 1'b1;
        req_step[c] = 8'(presented[c].seq);
        req_mem[c] = 5'(presented[c].mem);
        req_port[c] = 3'(presented[c].port);
        req_op[c] = 3'(presented[c].op);
        req_addr[c] = 13'(presented[c].addr);
        req_wdata[c] = presented[c].wdata;
        req_be[c] = presented[c].be;
      end else begin
        // idle payload carries noise
        req_valid[c] = 1'b0;
        req_step[c] = 8'($urandom());
        req_mem[c] = 5'($urandom());
        req_port[c] = 3'($urandom());
        req_op[c] = 3'($urandom());
        req_addr[c] = 13'($urandom());
        req_wdata[c] = {$urandom(), $urandom()};
        req_be[c] = 8'($urandom());
      end
  end

  // MONITORS
  always @(posedge clk)
    env.core_edge();

  always @(posedge cfg_clk)
    env.ring_edge();

  // PORT SAMPLES
  always @(posedge clk) begin : core_samples
    env.core_before_edge();
    #(SAMPLE_AFTER_NS);
    env.core_after_edge();
  end

  always @(negedge rst_n) begin : core_reset_samples
    #0.001;
    env.core_between("just after rst_n fell");
    #((env.next_core_edge() - $realtime) / 2.0);
    env.core_between("halfway from the fall of rst_n to the next edge");
  end

  always @(posedge cfg_clk) begin : cfg_samples
    env.cfg_before_edge();
    #(SAMPLE_AFTER_NS);
    env.cfg_after_edge();
  end

  always @(negedge cfg_rst_n) begin : cfg_reset_samples
    #0.001;
    env.cfg_between("just after cfg_rst_n fell");
    #((env.next_cfg_edge() - $realtime) / 2.0);
    env.cfg_between("halfway from the fall of cfg_rst_n to the next edge");
  end

  // MAIN SEQUENCE
  initial begin : main
    longint watchdog_cycles;
    watchdog_cycles = 40000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "bank_limits" || test_name == "lane_forward")
      watchdog_cycles = 120000;
    ring_trace = $test$plusargs("ring_trace");
    core_trace = $test$plusargs("core_trace");
    void'($urandom(seed));
    $display("test %s seed %0d clk period %.3f ns queue depth %0d", test_name, seed, period_ns, QUEUE_DEPTH);
    if (QUEUE_DEPTH < QUEUE_DEPTH_MIN || QUEUE_DEPTH > QUEUE_DEPTH_MAX)
      fail($sformatf("queue depth %0d is outside the %0d to %0d that the specification allows", QUEUE_DEPTH,
                     QUEUE_DEPTH_MIN, QUEUE_DEPTH_MAX));

    fork
      begin
        while (!finished && cycle < watchdog_cycles)
          @(posedge clk);
        if (!finished) begin
          fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
          for (int c = 0; c < CLUSTERS; c++)
            $display("  cluster %0d: %0d pending, %0d waiting for returns", c, pending[c].size(),
                     outstanding[c].size());
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none

    // both domains fall into reset just after time zero, so the asynchronous assert acts
    #0.05;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #0.7 cfg_rst_n = 1'b1;
    env.core_reset_release();
    repeat (8) @(posedge cfg_clk);

    case (test_name)
      "ordered": env.test_ordered();
      "errors": env.test_errors();
      "runs": env.test_runs();
      "conflict": env.test_conflict();
      "ring": env.test_ring();
      "core_reset": env.test_core_reset();
      "rewrite": env.test_rewrite();
      "latency": env.test_latency();
      "workload": env.test_workload();
      "random": env.test_random();
      "bank_limits": env.test_bank_limits();
      "queue_full": env.test_queue_full();
      "queue_wrap": env.test_queue_wrap();
      "wrap_forward": env.test_wrap_forward();
      "lane_forward": env.test_lane_forward();
      "write_release": env.test_write_release();
      "ring_cut": env.test_ring_cut();
      "ring_stray": env.test_ring_stray();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    env.wait_idle(3000, "end of run");
    env.wait_cycles(40);
    finished = 1;
    $display("summary: %0d requests accepted, %0d returns checked, %0d DONT_CARE word steps judged whole, worst read latency %0d cycles, %0d errors",
             accepted_total, returns_total, order_checks, max_latency, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
