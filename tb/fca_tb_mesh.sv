`timescale 1ns/1ps
// Mesh stop and home node of one port, with the memory behind it and one other cache
module fca_tb_mesh #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rx_valid,
  output logic [1:0]   rx_vc,
  output logic [15:0]  rx_head,
  output logic [127:0] rx_data,
  input  logic [2:0]   rx_credit,
  input  logic         tx_valid,
  input  logic [1:0]   tx_vc,
  input  logic [15:0]  tx_head,
  input  logic [127:0] tx_data,
  output logic [2:0]   tx_credit
);

  import fca_tb_pkg::*;

  typedef struct packed {
    bit [1:0]   vc;
    bit [15:0]  head;
    bit [127:0] data;
    bit         first;
    bit         last;
    bit [4:0]   snoop;
    longint     ready;
  } flit_t;

  typedef struct packed {
    int        kind;
    bit [33:0] line;
    int        version;
    int        min_applied;
    int        tag;
  } other_t;

  longint edge_count = 0;
  int     reset_cycles = 0;
  int     since_reset = 1000;

  // rx side
  flit_t  queue1 [$];
  flit_t  queue2 [$];
  flit_t  queue_raw [$];
  int     credit1 = 2;
  int     credit2 = 8;
  logic         next_valid = 0;
  logic [1:0]   next_vc = 0;
  logic [15:0]  next_head = 0;
  logic [127:0] next_data = 0;
  logic [2:0]   next_tx_credit = 0;

  // tx credits held by the tile and credits the home still owes it
  int     tile_credit0 = 4;
  int     tile_credit2 = 4;
  int     owed0 = 0;
  int     owed2 = 0;

  // snoops in flight, by home transaction id
  bit        snoop_busy [16];
  bit [3:0]  snoop_op [16];
  bit [33:0] snoop_line [16];
  bit [15:0] snoop_allowed [16];
  int        snoop_tag [16];
  int        snoop_min [16];
  bit        snoop_measure [16];
  longint    snoop_edge [16];
  int        snoop_purpose [16];
  int        snoop_version [16];
  bit        snoop_seen [16];
  int        next_hid = 0;

  // tile requests in flight
  bit        get_busy [4];
  bit [33:0] get_line [4];
  bit        put_busy = 0;
  bit [33:0] put_line = 0;

  bit        line_busy [longint];
  bit        ahead [longint];
  tile_msg_t requests [$];
  other_t    others [$];

  // tx message assembly, per VC
  int        collect_left [3];
  bit [3:0]  collect_op [3];
  bit [3:0]  collect_id [3];
  bit [33:0] collect_line [3];
  line_t     collect_data [3];
  int        collect_beat [3];

  // previous tx pins, for the hold check
  logic         last_valid = 0;
  logic [1:0]   last_vc = 0;
  logic [15:0]  last_head = 0;
  logic [127:0] last_data = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string where();
    return $sformatf("mesh%0d @%0t", PORT, $realtime);
  endfunction

  function automatic void clear_state();
    queue1.delete();
    queue2.delete();
    queue_raw.delete();
    credit1 = 2;
    credit2 = 8;
    tile_credit0 = 4;
    tile_credit2 = 4;
    owed0 = 0;
    owed2 = 0;
    for (int i = 0; i < 16; i++) begin
      snoop_busy[i] = 0;
      snoop_seen[i] = 0;
    end
    for (int i = 0; i < 4; i++)
      get_busy[i] = 0;
    put_busy = 0;
    line_busy.delete();
    requests.delete();
    others.delete();
    for (int v = 0; v < 3; v++)
      collect_left[v] = 0;
    mesh_cmds[PORT].delete();
    mesh_inbox[PORT].delete();
  endfunction

  // messages to the tile
  function automatic void push_message(bit [1:0] vc, bit [3:0] op, bit [3:0] id, bit [33:0] line, line_t data,
                                       int snoop, int delay);
    flit_t flit;
    int count;
    count = (op == OP_DATA_S || op == OP_DATA_E || op == OP_DATA_M) ? 4 : 1;
    for (int b = 0; b < count; b++) begin
      flit.vc = vc;
      flit.head = {op, 6'($urandom), id, 2'(b)};
      if (count == 4)
        flit.data = data[128*b +: 128];
      else if (op == OP_INV || op == OP_FWD_GETS || op == OP_FWD_GETM)
        flit.data = {88'b0, line, 6'b0};
      else
        flit.data = 0;
      flit.first = (b == 0);
      flit.last = (b == count - 1);
      flit.snoop = 5'(snoop);
      flit.ready = edge_count + delay;
      if (vc == 2'd1)
        queue1.push_back(flit);
      else
        queue2.push_back(flit);
    end
  endfunction

  function automatic int response_delay();
    if (home_delay_max[PORT] <= 0)
      return 0;
    return $urandom_range(home_delay_max[PORT], 0);
  endfunction

  function automatic void respond(bit [3:0] op, bit [3:0] id, bit [33:0] line);
    trace(line, $sformatf("mesh%0d home answers %0d id %0d", PORT, op, id));
    push_message(2'd2, op, id, line, memory_line(PORT, line), 16, response_delay());
    if (op == OP_PUT_ACK)
      tile_puts[PORT]++;
  endfunction

  function automatic bit dirty_sure(bit [33:0] line);
    longint key = line_key(PORT, line);
    int applied_count = stores_applied(PORT, line);
    int acked_count = stores_acked(PORT, line);
    return (granted_m.exists(key) && granted_m[key])
           || (acked_count > applied_count && !stores_are_empty(PORT, line, applied_count + 1, acked_count));
  endfunction

  function automatic bit clean_sure(bit [33:0] line);
    longint key = line_key(PORT, line);
    return !(granted_m.exists(key) && granted_m[key]) && stores_issued(PORT, line) == stores_applied(PORT, line);
  endfunction

  function automatic int free_hid();
    for (int i = 0; i < 16; i++) begin
      int hid = (next_hid + i) % 16;
      if (!snoop_busy[hid]) begin
        next_hid = (hid + 1) % 16;
        return hid;
      end
    end
    return -1;
  endfunction

  function automatic void send_snoop(bit [3:0] op, bit [33:0] line, bit [15:0] allowed, bit measure, int min_applied,
                                     int purpose, int tag, int version, int delay = 0);
    int hid = free_hid();
    if (hid < 0) begin
      fail($sformatf("%s: no free home id for a snoop", where()));
      return;
    end
    if (allowed == 0) begin
      if (op == OP_INV)
        allowed[OP_INV_ACK] = 1;
      else begin
        if (!clean_sure(line))
          allowed[OP_DATA_RSP] = 1;
        if (!dirty_sure(line))
          allowed[op == OP_FWD_GETS ? OP_DOWN_ACK : OP_INV_ACK] = 1;
      end
    end
    snoop_busy[hid] = 1;
    snoop_op[hid] = op;
    snoop_line[hid] = line;
    snoop_allowed[hid] = allowed;
    snoop_tag[hid] = tag;
    snoop_min[hid] = min_applied;
    snoop_measure[hid] = measure;
    snoop_purpose[hid] = purpose;
    snoop_version[hid] = version;
    snoop_seen[hid] = 0;
    snoop_edge[hid] = 0;
    line_busy[line_key(PORT, line)] = 1;
    trace(line, $sformatf("mesh%0d snoop %0d id %0d allowed %b", PORT, op, hid, allowed));
    push_message(2'd1, op, 4'(hid), line, 0, hid, delay);
  endfunction

  // home's answer to a request of the tile
  function automatic void home_request(tile_msg_t message);
    longint key = line_key(PORT, message.line);
    byte tile = tile_state(PORT, message.line);
    byte other = other_state(PORT, message.line);
    case (message.op)
      OP_GETS: begin
        if (tile != D_I && !manual_line.exists(key))
          fail($sformatf("%s: GETS for line %s which the tile holds (%0d)", where(), hex_line(message.line), tile));
        if (other == D_OWN)
          dir_other[key] = D_S;
        if (other_state(PORT, message.line) == D_S) begin
          dir_tile[key] = D_S;
          granted_m[key] = 0;
          respond(OP_DATA_S, message.id, message.line);
        end else begin
          dir_tile[key] = D_OWN;
          granted_m[key] = 0;
          respond(OP_DATA_E, message.id, message.line);
        end
      end
      OP_GETM: begin
        if (tile == D_OWN && !manual_line.exists(key))
          fail($sformatf("%s: GETM for line %s which the tile owns", where(), hex_line(message.line)));
        dir_other[key] = D_I;
        dir_tile[key] = D_OWN;
        granted_m[key] = 1;
        respond(tile == D_S ? OP_UPG_ACK : OP_DATA_M, message.id, message.line);
      end
      default: begin
        if (tile == D_OWN) begin
          if (message.op == OP_PUTS)
            fail($sformatf("%s: PUTS for line %s which the tile owns", where(), hex_line(message.line)));
          if (message.op == OP_PUTE && dirty_sure(message.line))
            fail($sformatf("%s: PUTE for line %s which holds stores", where(), hex_line(message.line)));
          if (message.op == OP_PUTM)
            void'(absorb(PORT, message.line, message.data, now_ps(), 0));
          dir_tile[key] = D_I;
          granted_m[key] = 0;
        end else if (tile == D_S) begin
          dir_tile[key] = D_I;
        end
        respond(OP_PUT_ACK, 4'd4, message.line);
      end
    endcase
  endfunction

  function automatic void other_finish(int kind, bit [33:0] line, int version, int tag);
    longint key = line_key(PORT, line);
    case (kind)
      OTHER_GETS: begin
        if (other_state(PORT, line) == D_I)
          dir_other[key] = D_S;
      end
      OTHER_GETM: begin
        other_write(PORT, line, now_ps(), version);
        dir_other[key] = D_OWN;
      end
      default: dir_other[key] = D_I;
    endcase
    mesh_done[tag] = 1;
  endfunction

  function automatic bit hid_free();
    for (int i = 0; i < 16; i++)
      if (!snoop_busy[i])
        return 1;
    return 0;
  endfunction

  function automatic bit other_start(other_t request);
    byte tile = tile_state(PORT, request.line);
    if (tile != D_I && !hid_free())
      return 0;
    if (request.kind == OTHER_GETS && tile == D_OWN) begin
      send_snoop(OP_FWD_GETS, request.line, 0, 0, request.min_applied, OTHER_GETS + 1, request.tag, request.version);
      return 1;
    end
    if (request.kind == OTHER_GETM && tile == D_OWN) begin
      send_snoop(OP_FWD_GETM, request.line, 0, 0, request.min_applied, OTHER_GETM + 1, request.tag, request.version);
      return 1;
    end
    if (request.kind == OTHER_GETM && tile == D_S) begin
      send_snoop(OP_INV, request.line, 0, 0, 0, OTHER_GETM + 1, request.tag, request.version);
      return 1;
    end
    other_finish(request.kind, request.line, request.version, request.tag);
    return 1;
  endfunction

  // an answer of the tile to a snoop
  function automatic void snoop_answer(tile_msg_t message);
    int hid = message.id;
    bit [33:0] line;
    longint key;
    if (!snoop_busy[hid]) begin
      fail($sformatf("%s: %0d with id %0d answers no snoop", where(), message.op, hid));
      return;
    end
    line = snoop_line[hid];
    key = line_key(PORT, line);
    if (!snoop_allowed[hid][message.op])
      fail($sformatf("%s: snoop %0d to line %s answered by %0d, allowed %b", where(), snoop_op[hid],
                     hex_line(line), message.op, snoop_allowed[hid]));
    else
      pass_check();
    if (message.op != OP_DATA_RSP && message.line != line)
      fail($sformatf("%s: answer %0d carries line %s for snoop to %s", where(), message.op,
                     hex_line(message.line), hex_line(line)));
    if (message.op == OP_DATA_RSP)
      void'(absorb(PORT, line, message.data, now_ps(), snoop_min[hid]));
    else if (snoop_min[hid] > stores_applied(PORT, line))
      fail($sformatf("%s: snoop to line %s answered without data before store %0d", where(), hex_line(line),
                     snoop_min[hid]));
    case (snoop_op[hid])
      OP_INV: dir_tile[key] = D_I;
      OP_FWD_GETS: begin
        if (tile_state(PORT, line) == D_OWN)
          dir_tile[key] = D_S;
        if (snoop_purpose[hid] == 0)
          dir_other[key] = D_S;
      end
      default: begin
        dir_tile[key] = D_I;
        if (snoop_purpose[hid] == 0)
          dir_other[key] = D_OWN;
      end
    endcase
    granted_m[key] = 0;
    snoop_busy[hid] = 0;
    line_busy.delete(key);
    if (snoop_purpose[hid] != 0)
      other_finish(snoop_purpose[hid] - 1, line, snoop_version[hid], snoop_tag[hid]);
    else
      mesh_done[snoop_tag[hid]] = message.op;
  endfunction

  function automatic void run_command(mesh_cmd_t command);
    case (command.kind)
      C_SNOOP: send_snoop(command.op, command.line, command.allowed, command.measure, command.min_applied, 0,
                          command.tag, 0, command.delay);
      C_OTHER: begin
        other_t request;
        request.kind = command.op;
        request.line = command.line;
        request.version = command.version;
        request.min_applied = command.min_applied;
        request.tag = command.tag;
        others.push_back(request);
      end
      C_RESPOND: begin
        longint key = line_key(PORT, command.line);
        case (command.op)
          OP_DATA_S: dir_tile[key] = D_S;
          OP_DATA_E: dir_tile[key] = D_OWN;
          OP_DATA_M, OP_UPG_ACK: begin
            dir_tile[key] = D_OWN;
            granted_m[key] = 1;
            dir_other[key] = D_I;
          end
          default: ;
        endcase
        push_message(2'd2, command.op, command.id, command.line, memory_line(PORT, command.line), 16, command.delay);
        trace(command.line, $sformatf("mesh%0d home answers %0d id %0d", PORT, command.op, command.id));
        if (command.op == OP_PUT_ACK)
          tile_puts[PORT]++;
        mesh_done[command.tag] = 1;
      end
      C_RAW: begin
        flit_t flit;
        flit = '0;
        flit.vc = command.id[1:0];
        flit.head = {command.op, 6'd0, 4'(command.version), 2'(command.min_applied)};
        flit.data = {88'b0, command.line, 6'b0};
        flit.snoop = 5'd16;
        queue_raw.push_back(flit);
        mesh_done[command.tag] = 1;
      end
      default: begin
        home_request(command.msg);
        mesh_done[command.tag] = 1;
      end
    endcase
  endfunction

  // tile-to-home flits
  function automatic void take_flit(logic [1:0] vc, logic [15:0] head, logic [127:0] data);
    bit [3:0] op = head[15:12];
    bit [3:0] id = head[5:2];
    bit [1:0] beat = head[1:0];
    tile_msg_t message;
    bit done;
    if (vc != 2'd0 && vc != 2'd2) begin
      fail($sformatf("%s: tx flit on VC %0d", where(), vc));
      return;
    end
    if (head[11:6] != home_node[PORT])
      fail($sformatf("%s: tx flit to node %0d, HOME_NODE is %0d", where(), head[11:6], home_node[PORT]));
    if (vc == 2'd0) begin
      if (tile_credit0 <= 0)
        fail($sformatf("%s: VC0 flit sent without a credit", where()));
      tile_credit0--;
      owed0++;
    end else begin
      if (tile_credit2 <= 0)
        fail($sformatf("%s: VC2 flit sent without a credit", where()));
      tile_credit2--;
      owed2++;
    end

    // continuation of a multi-flit message
    if (collect_left[vc] > 0) begin
      if (op != collect_op[vc] || id != collect_id[vc] || 32'(beat) != collect_beat[vc])
        fail($sformatf("%s: flit op %0d id %0d beat %0d inside a message op %0d id %0d at beat %0d", where(), op, id,
                       beat, collect_op[vc], collect_id[vc], collect_beat[vc]));
      collect_data[vc][128*collect_beat[vc] +: 128] = data;
      collect_beat[vc]++;
      collect_left[vc]--;
      if (collect_left[vc] > 0)
        return;
      message.op = collect_op[vc];
      message.id = collect_id[vc];
      message.line = collect_line[vc];
      message.data = collect_data[vc];
    end else begin
      bit address_flit;
      if (vc == 2'd0 && op > OP_PUTM)
        fail($sformatf("%s: opcode %0d on VC0", where(), op));
      if (vc == 2'd2 && op < OP_INV_ACK)
        fail($sformatf("%s: opcode %0d on VC2", where(), op));
      address_flit = (op != OP_DATA_RSP);
      if (address_flit && (data[5:0] != 0 || data[127:40] != 0 || beat != 0))
        fail($sformatf("%s: address flit op %0d with data %h beat %0d", where(), op, data, beat));
      if (op == OP_DATA_RSP && beat != 0)
        fail($sformatf("%s: DATA_RSP starts at beat %0d", where(), beat));
      message.op = op;
      message.id = id;
      message.line = data[39:6];
      message.data = 0;
      if (op == OP_DATA_RSP) begin
        collect_op[vc] = op;
        collect_id[vc] = id;
        collect_line[vc] = 0;
        collect_data[vc] = 0;
        collect_data[vc][127:0] = data;
        collect_beat[vc] = 1;
        collect_left[vc] = 3;
      end else if (op == OP_PUTM) begin
        collect_op[vc] = op;
        collect_id[vc] = id;
        collect_line[vc] = data[39:6];
        collect_data[vc] = 0;
        collect_beat[vc] = 0;
        collect_left[vc] = 4;
      end
      if (vc == 2'd2 && snoop_busy[id] && !snoop_seen[id]) begin
        snoop_seen[id] = 1;
        if (snoop_measure[id]) begin
          int latency = int'(edge_count - snoop_edge[id]);
          mesh_latency[snoop_tag[id]] = latency;
          snoop_measured++;
          if (latency > snoop_worst)
            snoop_worst = latency;
        end
      end
      if (op == OP_PUTM || op == OP_DATA_RSP)
        return;
    end

    // a whole message
    if (vc == 2'd2) begin
      if (snoop_busy[message.id])
        trace(snoop_line[message.id], $sformatf("mesh%0d tile answers %0d", PORT, message.op));
      snoop_answer(message);
      return;
    end
    trace(message.line, $sformatf("mesh%0d tile sends %0d id %0d", PORT, message.op, message.id));
    if (message.op == OP_GETS || message.op == OP_GETM) begin
      if (message.id > 3)
        fail($sformatf("%s: request with id %0d", where(), message.id));
      else if (get_busy[message.id])
        fail($sformatf("%s: request id %0d reused while outstanding", where(), message.id));
      else begin
        get_busy[message.id] = 1;
        get_line[message.id] = message.line;
      end
      for (int i = 0; i < 4; i++)
        if (i != message.id && get_busy[i] && get_line[i] == message.line)
          fail($sformatf("%s: two requests outstanding for line %s", where(), hex_line(message.line)));
      if (put_busy && put_line == message.line)
        fail($sformatf("%s: request for line %s while its PUT is outstanding", where(), hex_line(message.line)));
      if (forbid_request.exists(line_key(PORT, message.line)))
        fail($sformatf("%s: request %0d for line %s which must hit", where(), message.op, hex_line(message.line)));
      tile_requests[PORT]++;
      tile_request_ps[PORT] = now_ps();
    end else begin
      if (message.id != 4)
        fail($sformatf("%s: PUT with id %0d", where(), message.id));
      if (put_busy)
        fail($sformatf("%s: second PUT before PUT_ACK", where()));
      put_busy = 1;
      put_line = message.line;
      put_seen[PORT].push_back(message.line);
    end
    requests.push_back(message);
  endfunction

  // rx flit choice for the next cycle
  function automatic void choose_flit();
    bit can1 = queue1.size() > 0 && credit1 > 0 && queue1[0].ready <= edge_count;
    bit can2 = queue2.size() > 0 && credit2 > 0 && !hold_vc2[PORT] && queue2[0].ready <= edge_count;
    flit_t flit;
    bit use1;
    next_valid = 0;
    if (idle_garbage) begin
      next_vc = 2'($urandom);
      next_head = 16'($urandom);
      next_data = {$urandom, $urandom, $urandom, $urandom};
    end
    // flits the protocol does not allow take a credit only on VC1 and VC2
    if (queue_raw.size() > 0) begin
      flit = queue_raw[0];
      if (flit.vc == 2'd1 && credit1 > 0)
        credit1--;
      else if (flit.vc == 2'd2 && credit2 > 0)
        credit2--;
      else if (flit.vc == 2'd1 || flit.vc == 2'd2)
        return;
      void'(queue_raw.pop_front());
      next_valid = 1;
      next_vc = flit.vc;
      next_head = flit.head;
      next_data = flit.data;
      return;
    end
    if (!can1 && !can2)
      return;
    use1 = can1 && (!can2 || $urandom_range(99, 0) < vc1_percent[PORT]);
    if (use1) begin
      flit = queue1.pop_front();
      credit1--;
    end else begin
      flit = queue2.pop_front();
      credit2--;
    end
    next_valid = 1;
    next_vc = flit.vc;
    next_head = flit.head;
    next_data = flit.data;
    if (flit.vc == 2'd1 && flit.first)
      snoop_edge[flit.snoop[3:0]] = edge_count + 1;
    if (flit.vc == 2'd2 && flit.last) begin
      bit [3:0] op = flit.head[15:12];
      if (op >= OP_DATA_S && op <= OP_UPG_ACK && flit.head[5:2] < 4)
        get_busy[flit.head[5:2]] = 0;
      if (op == OP_PUT_ACK)
        put_busy = 0;
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reset_cycles++;
      since_reset = 0;
      clear_state();
      if (checks_on && reset_cycles > 4) begin
        if (tx_valid)
          fail($sformatf("%s: tx flit during rst_sys_n", where()));
        if (rx_credit != 0)
          fail($sformatf("%s: rx credit during rst_sys_n", where()));
        if (tx_vc != 0 || tx_head != 0 || tx_data != 0)
          fail($sformatf("%s: tx pins not 0 during rst_sys_n", where()));
      end
      next_valid = 0;
      next_tx_credit = 0;
    end else begin
      reset_cycles = 0;
      if (since_reset < 1000)
        since_reset++;

      // pins that must hold between flits
      if (checks_on && since_reset > 4 && !tx_valid && (tx_vc !== last_vc || tx_head !== last_head
                                                         || tx_data !== last_data))
        fail($sformatf("%s: tx pins changed without a flit", where()));
      if (checks_on && rx_credit[0])
        fail($sformatf("%s: rx credit on VC0", where()));

      // credits coming back from the tile
      if (checks_on) begin
        if (rx_credit[1]) begin
          credit1++;
          if (credit1 > 2)
            fail($sformatf("%s: VC1 rx credit returned for no flit", where()));
        end
        if (rx_credit[2]) begin
          credit2++;
          if (credit2 > 8)
            fail($sformatf("%s: VC2 rx credit returned for no flit", where()));
        end
      end

      if (checks_on && tx_valid)
        take_flit(tx_vc, tx_head, tx_data);

      // commands of the test
      while (mesh_cmds[PORT].size() > 0) begin
        if (mesh_cmds[PORT][0].kind == C_SNOOP && !hid_free())
          break;
        run_command(mesh_cmds[PORT].pop_front());
      end

      // requests of the tile, in order
      while (requests.size() > 0) begin
        longint key;
        key = line_key(PORT, requests[0].line);
        if (manual_line.exists(key)) begin
          mesh_inbox[PORT].push_back(requests.pop_front());
          continue;
        end
        if (line_busy.exists(key))
          break;
        home_request(requests.pop_front());
      end

      // requests of the other cache, in order per line, one started per cycle
      if (others.size() > 0) begin
        ahead.delete();
        foreach (requests[j])
          ahead[longint'(requests[j].line)] = 1;
        for (int i = 0; i < others.size(); i++) begin
          longint line;
          line = longint'(others[i].line);
          if (!ahead.exists(line) && !line_busy.exists(line_key(PORT, others[i].line))
              && other_start(others[i])) begin
            others.delete(i);
            break;
          end
          ahead[line] = 1;
        end
      end

      choose_flit();

      // tx credits back to the tile; VC1 carries none and its pulses must be ignored
      next_tx_credit = 0;
      if (idle_garbage && $urandom_range(9, 0) == 0)
        next_tx_credit[1] = 1;
      if (hold_awake[PORT])
        next_tx_credit[1] = 1;
      if (!hold_tx_credit[PORT]) begin
        if (owed0 > 0 && $urandom_range(99, 0) < credit_percent[PORT]) begin
          next_tx_credit[0] = 1;
          owed0--;
          tile_credit0++;
        end
        if (owed2 > 0 && $urandom_range(99, 0) < credit_percent[PORT]) begin
          next_tx_credit[2] = 1;
          owed2--;
          tile_credit2++;
        end
      end
    end

    begin
      bit quiet;
      quiet = queue1.size() == 0 && queue2.size() == 0 && queue_raw.size() == 0 && requests.size() == 0 && others.size() == 0
                  && credit1 == 2 && credit2 == 8 && owed0 == 0 && owed2 == 0 && !put_busy
                  && mesh_cmds[PORT].size() == 0 && collect_left[0] == 0 && collect_left[2] == 0;
      for (int i = 0; i < 16; i++)
        if (snoop_busy[i])
          quiet = 0;
      for (int i = 0; i < 4; i++)
        if (get_busy[i])
          quiet = 0;
      mesh_quiet[PORT] = quiet;
      mesh_tx_credits[PORT][0] = tile_credit0;
      mesh_tx_credits[PORT][2] = tile_credit2;
      mesh_rx_credits[PORT][1] = credit1;
      mesh_rx_credits[PORT][2] = credit2;
    end

    last_valid = tx_valid;
    last_vc = tx_vc;
    last_head = tx_head;
    last_data = tx_data;
  end

  // inputs change away from the sampling edge
  always @(negedge clk) begin
    rx_valid <= next_valid;
    rx_vc <= next_vc;
    rx_head <= next_head;
    rx_data <= next_data;
    tx_credit <= next_tx_credit;
  end

  initial begin
    rx_valid = 0;
    rx_vc = 0;
    rx_head = 0;
    rx_data = 0;
    tx_credit = 0;
    for (int i = 0; i < 16; i++) begin
      snoop_busy[i] = 0;
      snoop_op[i] = 0;
      snoop_line[i] = 0;
      snoop_allowed[i] = 0;
      snoop_tag[i] = 0;
      snoop_min[i] = 0;
      snoop_measure[i] = 0;
      snoop_edge[i] = 0;
      snoop_purpose[i] = 0;
      snoop_version[i] = 0;
      snoop_seen[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      get_busy[i] = 0;
      get_line[i] = 0;
    end
    for (int v = 0; v < 3; v++) begin
      collect_left[v] = 0;
      collect_op[v] = 0;
      collect_id[v] = 0;
      collect_line[v] = 0;
      collect_data[v] = 0;
      collect_beat[v] = 0;
    end
  end

endmodule
