`timescale 1ns/1ps
// Shared state of the Sabie-FCA testbench: directory, memory image, store history, soft caches
package fca_tb_pkg;

  // mesh opcodes
  localparam bit [3:0] OP_GETS     = 4'd0;
  localparam bit [3:0] OP_GETM     = 4'd1;
  localparam bit [3:0] OP_PUTS     = 4'd2;
  localparam bit [3:0] OP_PUTE     = 4'd3;
  localparam bit [3:0] OP_PUTM     = 4'd4;
  localparam bit [3:0] OP_INV      = 4'd5;
  localparam bit [3:0] OP_FWD_GETS = 4'd6;
  localparam bit [3:0] OP_FWD_GETM = 4'd7;
  localparam bit [3:0] OP_DATA_S   = 4'd8;
  localparam bit [3:0] OP_DATA_E   = 4'd9;
  localparam bit [3:0] OP_DATA_M   = 4'd10;
  localparam bit [3:0] OP_UPG_ACK  = 4'd11;
  localparam bit [3:0] OP_PUT_ACK  = 4'd12;
  localparam bit [3:0] OP_INV_ACK  = 4'd13;
  localparam bit [3:0] OP_DOWN_ACK = 4'd14;
  localparam bit [3:0] OP_DATA_RSP = 4'd15;

  // fabric response types
  localparam bit [2:0] RSP_LOAD      = 3'd0;
  localparam bit [2:0] RSP_STORE     = 3'd1;
  localparam bit [2:0] RSP_INVAL     = 3'd2;
  localparam bit [2:0] RSP_INVAL_ALL = 3'd3;
  localparam bit [2:0] RSP_ERROR     = 3'd4;

  // register map
  localparam bit [15:0] A_ID         = 16'h0000;
  localparam bit [15:0] A_CTRL       = 16'h0004;
  localparam bit [15:0] A_HOME_NODE  = 16'h0008;
  localparam bit [15:0] A_TIMEOUT    = 16'h000C;
  localparam bit [15:0] A_IRQ_STATUS = 16'h0010;
  localparam bit [15:0] A_IRQ_MASK   = 16'h0014;
  localparam bit [15:0] A_FENCE      = 16'h0018;
  localparam bit [15:0] A_ERROR      = 16'h001C;
  localparam bit [15:0] A_TLB_INDEX  = 16'h0100;
  localparam bit [15:0] A_TLB_VPN    = 16'h0104;
  localparam bit [15:0] A_TLB_PPN    = 16'h0108;
  localparam bit [15:0] A_FAULT_VA   = 16'h010C;
  localparam bit [15:0] A_FAULT_INFO = 16'h0110;
  localparam bit [15:0] A_FAULT_CMD  = 16'h0114;
  localparam bit [15:0] A_PLAIN      = 16'h1000;
  localparam bit [15:0] A_TO_FABRIC  = 16'h1040;
  localparam bit [15:0] A_TO_CPU     = 16'h1050;
  localparam bit [15:0] A_TOKEN      = 16'h1060;
  localparam bit [15:0] A_CPU_COUNT  = 16'h1070;
  localparam bit [15:0] A_SOFT       = 16'h8000;

  // register error codes
  localparam int E_UNMAPPED = 1;
  localparam int E_FENCED   = 2;
  localparam int E_TIMEOUT  = 3;
  localparam int E_RETRY    = 4;
  localparam int E_STALE    = 5;
  localparam int E_NOTALLOW = 6;

  // down-channel message types
  localparam bit [2:0] D_PLAIN      = 3'd0;
  localparam bit [2:0] D_PUSH       = 3'd1;
  localparam bit [2:0] D_SOFT_READ  = 3'd2;
  localparam bit [2:0] D_SOFT_WRITE = 3'd3;
  localparam bit [2:0] D_CPU_CREDIT = 3'd4;
  localparam bit [2:0] D_TOKEN_CRED = 3'd5;

  // what a fabric request must end in
  localparam int X_OK    = 0;
  localparam int X_ERROR = 1;
  localparam int X_FAULT = 2;
  localparam int X_ANY   = 3;

  // directory states of the tile and of the other cache
  localparam byte D_I = 0;
  localparam byte D_S = 1;
  localparam byte D_OWN = 2;

  typedef bit [511:0] line_t;

  // fabric request as the agents keep it
  typedef struct packed {
    bit          op;
    bit   [3:0]  id;
    bit   [34:0] va;
    bit   [127:0] data;
    bit   [15:0] mask;
    bit          bad_parity;
    bit   [1:0]  expect_kind;
    bit          has_golden;
    bit   [127:0] golden;
    bit          check_absent;
    bit   [32:0] absent_va;
    bit          pa_valid;
    bit   [33:0] pa_line;
    int          prior;
    int          store_index;
    longint      accepted;
    int          serial;
  } fab_req_t;

  // an assembled message from the tile
  typedef struct packed {
    bit   [3:0]  op;
    bit   [3:0]  id;
    bit   [33:0] line;
    line_t       data;
  } tile_msg_t;

  // commands to the mesh models
  localparam int C_SNOOP   = 0;
  localparam int C_OTHER   = 1;
  localparam int C_RESPOND = 2;
  localparam int C_PROCESS = 3;
  localparam int C_RAW     = 4;

  localparam int OTHER_GETS = 0;
  localparam int OTHER_GETM = 1;
  localparam int OTHER_PUT  = 2;

  typedef struct packed {
    int          kind;
    bit   [3:0]  op;
    bit   [3:0]  id;
    bit   [33:0] line;
    bit   [15:0] allowed;
    bit          measure;
    int          min_applied;
    int          version;
    int          delay;
    int          tag;
    tile_msg_t   msg;
  } mesh_cmd_t;

  // checking
  int errors = 0;
  int checks = 0;
  bit checks_on = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s", text);
  endfunction

  // +trace_line=<physical line> prints every message about one line
  bit        trace_on = 0;
  bit [33:0] trace_line = 0;

  function automatic void trace(bit [33:0] line, string text);
    if (trace_on && line == trace_line)
      $display("[%0t] trace %09h: %s", $realtime, line, text);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // fabric clock period, which a test may change within a run, and a stop of that clock
  real fab_period = 2.857;
  bit  fab_hold = 0;
  // register clock period; one phase of the regs run shortens it
  real reg_period = 5.0;

  // configuration mirrored from the registers
  bit [5:0]  home_node [2] = '{6'd0, 6'd0};
  bit        port_enable [2] = '{1'b0, 1'b0};
  bit [2:0]  irq_mask = 3'b0;
  bit        fwd_inval [2] = '{1'b0, 1'b0};
  bit        tlb_enable [2] = '{1'b0, 1'b0};
  longint    fwd_changed [2] = '{64'd0, 64'd0};
  bit [26:0] tlb_vpn [2][32];
  bit [30:0] tlb_word [2][32];
  int        tlb_entries = 8;

  // command and request queues
  fab_req_t  fab_pending [2][$];
  int        fab_outstanding [2] = '{0, 0};
  int        fab_gap_percent [2] = '{0, 0};
  mesh_cmd_t mesh_cmds [2][$];
  tile_msg_t mesh_inbox [2][$];
  int        mesh_done [int];
  int        mesh_latency [int];
  int        next_tag = 1;

  // mesh model controls and results
  bit        manual_line [longint];
  bit        forbid_request [longint];
  bit        hold_vc2 [2] = '{1'b0, 1'b0};
  bit        hold_tx_credit [2] = '{1'b0, 1'b0};
  bit        hold_awake [2] = '{1'b0, 1'b0};
  int        credit_percent [2] = '{100, 100};
  int        home_delay_max [2] = '{0, 0};
  int        vc1_percent [2] = '{50, 50};
  bit        idle_garbage = 1'b1;
  bit        mesh_quiet [2] = '{1'b1, 1'b1};
  int        snoop_worst = 0;
  int        snoop_measured = 0;
  int        tile_requests [2] = '{0, 0};
  longint    tile_request_ps [2] = '{64'd0, 64'd0};
  int        tile_puts [2] = '{0, 0};
  int        mesh_tx_credits [2][3];
  bit [33:0] put_seen [2][$];
  int        mesh_rx_credits [2][3];

  // fabric agent results
  int        fab_load_beats [2] = '{0, 0};
  int        fab_cycles [2] = '{0, 0};
  int        fab_answered [2] = '{0, 0};
  int        fab_accepted [2] = '{0, 0};
  longint    fab_accepted_ps [2] = '{64'd0, 64'd0};
  int        fab_errors_seen [2] = '{0, 0};
  int        fab_invalidations [2] = '{0, 0};
  // order of the messages each fabric port received, for the ordering rules
  int        fab_messages [2] = '{0, 0};
  int        invalidated_at [longint];
  int        answered_at [int];
  int        flushed_at [2] = '{0, 0};
  bit [33:0] lost_lines [2][$];
  int        next_serial = 1;

  // register channel to and from the fabric
  typedef struct packed {
    bit [2:0]  kind;
    bit [12:0] addr;
    bit [31:0] data;
  } down_t;

  typedef struct packed {
    bit [1:0]  kind;
    bit        index;
    bit [31:0] data;
    bit        bad_parity;
    bit        without_credit;
  } up_t;

  typedef struct packed {
    bit        seq;
    bit [31:0] data;
    bit        bad_parity;
    int        delay;
  } reply_t;

  down_t     down_expect [$];
  up_t       up_queue [$];
  reply_t    reply_queue [$];
  bit [31:0] fabric_fifo [2][$];
  bit [31:0] cpu_words [2][$];
  int        cpu_credit [2] = '{8, 8};
  int        token_credit [2] = '{255, 255};
  int        fabric_pop_percent = 100;
  // the fabric sends nothing up this many clk_fab cycles after a reset it sees
  int        fabric_settle = 30;
  bit        reply_auto = 1;
  int        reply_delay = 4;
  bit [31:0] soft_regs [int];
  int        soft_requests = 0;
  int        soft_last_seq = -1;
  bit [12:0] soft_last_addr = 0;
  bit [2:0]  soft_last_kind = 0;
  int        down_count [8];
  bit        fabr_quiet = 1;

  function automatic bit [31:0] soft_value(int address);
    if (soft_regs.exists(address))
      return soft_regs[address];
    return 32'hC0DE0000 ^ (32'(address) * 32'd2246822519);
  endfunction

  function automatic void fabric_side_reset();
    for (int j = 0; j < 2; j++) begin
      fabric_fifo[j].delete();
      cpu_words[j].delete();
      cpu_credit[j] = 8;
      token_credit[j] = 255;
    end
    up_queue.delete();
    reply_queue.delete();
    down_expect.delete();
    soft_last_seq = -1;
  endfunction

  // memory image, directory and store history, keyed by port and line
  line_t  memory [longint];
  line_t  returned [longint];
  byte    dir_tile [longint];
  byte    dir_other [longint];
  bit     granted_m [longint];
  int     applied [longint];
  int     issued [longint];
  int     acked [longint];
  bit [127:0] store_data [longint];
  bit [15:0]  store_mask [longint];
  bit [1:0]   store_beat [longint];
  line_t  history_base [longint];
  int     history_applied [longint];
  longint history_time [longint];
  int     history_count [longint];
  // versions written by the vector files stay below this
  int     version_count = 2048;

  // soft caches, keyed by port and virtual beat
  bit [127:0] soft_data [longint];
  bit [33:0]  soft_pa [longint];
  // a fabric without forwarding keeps no soft cache
  bit         soft_enabled [2] = '{1'b1, 1'b1};

  function automatic longint line_key(int port, bit [33:0] line);
    return (longint'(port) << 40) | longint'(line);
  endfunction

  function automatic longint index_key(int port, bit [33:0] line, int index);
    return (longint'(port) << 56) | (longint'(line) << 16) | longint'(index & 16'hFFFF);
  endfunction

  function automatic longint soft_key(int port, bit [34:0] va);
    return (longint'(port) << 40) | longint'(va);
  endfunction

  function automatic int new_tag();
    next_tag++;
    return next_tag;
  endfunction

  // initial memory contents, also computed by the reference model
  function automatic bit [127:0] init_beat(bit [33:0] line, bit [1:0] beat);
    bit [127:0] result;
    for (int k = 0; k < 4; k++) begin
      bit [31:0] word;
      word = line[31:0] * 32'd2654435761 + (32'(beat) * 32'd4 + 32'(k)) * 32'd40503
             + 32'(line[33:32]) * 32'd7 + 32'h5EED0000;
      result[32*k +: 32] = word;
    end
    return result;
  endfunction

  function automatic line_t init_line(bit [33:0] line);
    line_t result;
    for (int b = 0; b < 4; b++)
      result[128*b +: 128] = init_beat(line, 2'(b));
    return result;
  endfunction

  // a whole-line write by the other cache
  function automatic line_t version_line(bit [33:0] line, int version);
    line_t result;
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        result[128*b + 32*k +: 32] = {version[11:0], 2'(b), 2'(k), line[15:0]};
    return result;
  endfunction

  function automatic bit [127:0] merge_beat(bit [127:0] old, bit [127:0] data, bit [15:0] mask);
    bit [127:0] result;
    result = old;
    for (int i = 0; i < 16; i++)
      if (mask[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  function automatic bit request_parity(bit op, bit [3:0] id, bit [34:0] addr, bit [127:0] data, bit [15:0] mask);
    return op ^ (^id) ^ (^addr) ^ (^data) ^ (^mask);
  endfunction

  function automatic string hex_line(bit [33:0] line);
    return $sformatf("%09h", line);
  endfunction

  function automatic int applied_at(longint key);
    return applied.exists(key) ? applied[key] : 0;
  endfunction

  function automatic int issued_at(longint key);
    return issued.exists(key) ? issued[key] : 0;
  endfunction

  function automatic int acked_at(longint key);
    return acked.exists(key) ? acked[key] : 0;
  endfunction

  function automatic int history_count_at(longint key);
    return history_count.exists(key) ? history_count[key] : 0;
  endfunction

  // memory and directory access
  function automatic line_t memory_line(int port, bit [33:0] line);
    longint key = line_key(port, line);
    if (memory.exists(key))
      return memory[key];
    return init_line(line);
  endfunction

  function automatic byte tile_state(int port, bit [33:0] line);
    longint key = line_key(port, line);
    return dir_tile.exists(key) ? dir_tile[key] : D_I;
  endfunction

  function automatic byte other_state(int port, bit [33:0] line);
    longint key = line_key(port, line);
    return dir_other.exists(key) ? dir_other[key] : D_I;
  endfunction

  function automatic int stores_applied(int port, bit [33:0] line);
    return applied_at(line_key(port, line));
  endfunction

  function automatic int stores_issued(int port, bit [33:0] line);
    return issued_at(line_key(port, line));
  endfunction

  function automatic int stores_acked(int port, bit [33:0] line);
    return acked_at(line_key(port, line));
  endfunction

  function automatic line_t apply_stores(int port, bit [33:0] line, line_t base, int first, int last);
    line_t result = base;
    for (int i = first; i <= last; i++) begin
      longint key = index_key(port, line, i);
      bit [1:0] beat = store_beat[key];
      result[128*beat +: 128] = merge_beat(result[128*beat +: 128], store_data[key], store_mask[key]);
    end
    return result;
  endfunction

  // entry 0 is the line as it was before anything changed it
  function automatic void history_start(int port, bit [33:0] line);
    longint key = line_key(port, line);
    if (!history_count.exists(key)) begin
      history_base[index_key(port, line, 0)] = memory_line(port, line);
      history_applied[index_key(port, line, 0)] = applied_at(key);
      history_time[index_key(port, line, 0)] = 0;
      history_count[key] = 1;
    end
  endfunction

  function automatic void history_push(int port, bit [33:0] line, line_t base, int count_applied, longint now);
    longint key = line_key(port, line);
    int count;
    history_start(port, line);
    count = history_count[key];
    history_base[index_key(port, line, count)] = base;
    history_applied[index_key(port, line, count)] = count_applied;
    history_time[index_key(port, line, count)] = now;
    history_count[key] = count + 1;
  endfunction

  // a store accepted at the fabric pins, in program order
  function automatic int store_issue(int port, bit [33:0] line, bit [1:0] beat, bit [127:0] data, bit [15:0] mask);
    longint key = line_key(port, line);
    int index = issued_at(key) + 1;
    store_data[index_key(port, line, index)] = data;
    store_mask[index_key(port, line, index)] = mask;
    store_beat[index_key(port, line, index)] = beat;
    issued[key] = index;
    return index;
  endfunction

  // stores first..last change no byte (all-zero masks), so whether they are in the data cannot be seen
  function automatic bit stores_are_empty(int port, bit [33:0] line, int first, int last);
    for (int i = first; i <= last; i++)
      if (store_mask[index_key(port, line, i)] != 0)
        return 0;
    return 1;
  endfunction

  // the tile's view of a line once every issued store is in
  function automatic line_t line_truth(int port, bit [33:0] line);
    line_t base = memory_line(port, line);
    return apply_stores(port, line, base, stores_applied(port, line) + 1, stores_issued(port, line));
  endfunction

  // A store ack means the bytes are in the cache in M: the tile must still own the line, or the line
  // must have come back to the home with this store in it.
  function automatic void store_acked(int port, bit [33:0] line, int index);
    longint key = line_key(port, line);
    if (index != acked_at(key) + 1)
      fail($sformatf("port %0d line %s: store %0d acked after store %0d", port, hex_line(line), index,
                     acked_at(key)));
    if (tile_state(port, line) != D_OWN && applied_at(key) < index) begin
      // stores that change no byte of the data that came back may have been in it
      line_t back = returned.exists(key) ? returned[key] : memory_line(port, line);
      if (apply_stores(port, line, back, applied_at(key) + 1, index) == back)
        applied[key] = index;
      else
        fail($sformatf("port %0d line %s: store %0d acked without ownership", port, hex_line(line), index));
    end
    acked[key] = index;
  endfunction

  // Data that leaves the tile (DATA_RSP, PUTM) must be the line with some prefix of the port's stores
  // applied, at least every acked one. Returns the number of stores it holds, or -1. When prefixes tie
  // (a store that changes no byte, such as one with an all-zero mask), the shortest is taken, since a
  // store that changes nothing is harmless to apply again later.
  function automatic int absorb(int port, bit [33:0] line, line_t data, longint now, int at_least);
    longint key = line_key(port, line);
    line_t base = memory_line(port, line);
    int first = applied_at(key);
    int last = issued_at(key);
    int low = acked_at(key);
    int found = -1;
    line_t value = base;
    if (at_least > low)
      low = at_least;
    history_start(port, line);
    for (int k = first; k <= last; k++) begin
      if (k > first)
        value = apply_stores(port, line, value, k, k);
      if (k >= low && value == data && found < 0)
        found = k;
    end
    if (found < 0) begin
      fail($sformatf("port %0d line %s: returned data holds no allowed prefix of stores %0d..%0d (at least %0d)",
                     port, hex_line(line), first, last, low));
      return -1;
    end
    memory[key] = data;
    returned[key] = data;
    applied[key] = found;
    history_push(port, line, data, found, now);
    trace(line, $sformatf("port %0d data back with stores %0d..%0d applied", port, first + 1, found));
    pass_check();
    return found;
  endfunction

  function automatic void other_write(int port, bit [33:0] line, longint now, int version);
    longint key = line_key(port, line);
    line_t data;
    history_start(port, line);
    if (version == 0) begin
      version_count++;
      version = version_count;
    end
    data = version_line(line, version);
    trace(line, $sformatf("port %0d other cache writes version %0h, %0d stores applied", port, version,
                          applied_at(key)));
    memory[key] = data;
    history_push(port, line, data, applied_at(key), now);
  endfunction

  // stores whose fate is lost (a reset dropped them) leave the program order
  function automatic void drop_unapplied(int port, bit [33:0] line);
    longint key = line_key(port, line);
    issued[key] = applied_at(key);
    acked[key] = applied_at(key);
  endfunction

  // A load sees the line as it was at some time between its acceptance and its response, with all of
  // the port's earlier stores to the line applied.
  function automatic bit load_matches(int port, bit [33:0] line, bit [1:0] beat, int prior, longint accepted,
                                      longint answered, bit [127:0] data, output bit [127:0] expected);
    longint key = line_key(port, line);
    int count = history_count_at(key);
    expected = 0;
    if (count == 0) begin
      line_t value = apply_stores(port, line, memory_line(port, line), 1, prior);
      expected = value[128*beat +: 128];
      return expected == data;
    end
    for (int h = count - 1; h >= 0; h--) begin
      longint start = history_time[index_key(port, line, h)];
      longint finish = (h + 1 < count) ? history_time[index_key(port, line, h + 1)] : 64'h7FFF_FFFF_FFFF_FFFF;
      int base_applied = history_applied[index_key(port, line, h)];
      line_t value;
      if (finish <= accepted)
        break;
      if (start > answered || base_applied > prior)
        continue;
      value = apply_stores(port, line, history_base[index_key(port, line, h)], base_applied + 1, prior);
      if (h == count - 1 || expected == 0)
        expected = value[128*beat +: 128];
      if (value[128*beat +: 128] == data)
        return 1;
    end
    return 0;
  endfunction

  // translation as the bench's TLB mirror sees it
  function automatic bit translate(int port, bit [34:0] va, bit op, output bit [33:0] pa_line);
    pa_line = {1'b0, va[34:2]};
    if (!tlb_enable[port])
      return 1;
    for (int i = 0; i < tlb_entries; i++) begin
      if (tlb_word[port][i][30] && tlb_vpn[port][i] == va[34:8]) begin
        pa_line = {tlb_word[port][i][27:0], va[7:2]};
        if (op == 0 && !tlb_word[port][i][28])
          return 0;
        if (op == 1 && !tlb_word[port][i][29])
          return 0;
        return 1;
      end
    end
    return 0;
  endfunction

  // soft cache
  function automatic void soft_invalidate_line(int port, bit [32:0] va_line);
    for (int b = 0; b < 4; b++) begin
      longint key = soft_key(port, {va_line, 2'(b)});
      if (soft_data.exists(key)) begin
        soft_data.delete(key);
        soft_pa.delete(key);
      end
    end
  endfunction

  function automatic void soft_invalidate_all(int port);
    longint keys [$];
    foreach (soft_data[key])
      if ((key >> 40) == longint'(port))
        keys.push_back(key);
    foreach (keys[i]) begin
      soft_data.delete(keys[i]);
      soft_pa.delete(keys[i]);
    end
  endfunction

  function automatic bit soft_holds_line(int port, bit [32:0] va_line);
    for (int b = 0; b < 4; b++)
      if (soft_data.exists(soft_key(port, {va_line, 2'(b)})))
        return 1;
    return 0;
  endfunction

  // Once everything has drained, the soft cache holds nothing the tile lacks, and every store of the
  // port reached the line's owner.
  function automatic void soft_check(int port);
    foreach (soft_data[key]) begin
      if ((key >> 40) == longint'(port)) begin
        bit [33:0] line = soft_pa[key];
        bit [1:0] beat = key[1:0];
        line_t truth = line_truth(port, line);
        if (truth[128*beat +: 128] != soft_data[key])
          fail($sformatf("port %0d: soft cache holds stale data for va %09h beat %0d (line %s): %h, expected %h",
                         port, key[34:2], beat, hex_line(line), soft_data[key], truth[128*beat +: 128]));
        else
          pass_check();
      end
    end
    foreach (issued[key]) begin
      if ((key >> 40) == longint'(port)) begin
        bit [33:0] line = key[33:0];
        if (tile_state(port, line) != D_OWN && applied_at(key) != issued[key]
            && !stores_are_empty(port, line, applied_at(key) + 1, issued[key]))
          fail($sformatf("port %0d line %s: %0d stores issued, only %0d reached the home", port, hex_line(line),
                         issued[key], applied_at(key)));
      end
    end
  endfunction

  // a rst_sys_n: the tile and the home start again, memory keeps what reached it
  function automatic void system_reset_state();
    longint keys [$];
    foreach (issued[key])
      keys.push_back(key);
    foreach (keys[i]) begin
      issued[keys[i]] = applied_at(keys[i]);
      acked[keys[i]] = applied_at(keys[i]);
    end
    dir_tile.delete();
    dir_other.delete();
    returned.delete();
    irq_mask = 0;
    granted_m.delete();
    soft_data.delete();
    soft_pa.delete();
    for (int p = 0; p < 2; p++) begin
      home_node[p] = 0;
      port_enable[p] = 0;
      fwd_inval[p] = 0;
      tlb_enable[p] = 0;
      for (int i = 0; i < 32; i++) begin
        tlb_vpn[p][i] = 0;
        tlb_word[p][i] = 0;
      end
    end
  endfunction

endpackage
