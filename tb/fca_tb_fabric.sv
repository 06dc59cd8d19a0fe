`timescale 1ns/1ps
// Fabric side of one memory port: requests, response checking and a write-through soft cache
module fca_tb_fabric #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_fab_n,
  input  logic         rst_sys_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_op,
  output logic [3:0]   req_id,
  output logic [34:0]  req_addr,
  output logic [127:0] req_data,
  output logic [15:0]  req_mask,
  output logic         req_parity,
  input  logic         rsp_valid,
  input  logic [2:0]   rsp_type,
  input  logic         rsp_flush,
  input  logic [3:0]   rsp_id,
  input  logic [32:0]  rsp_addr,
  input  logic [127:0] rsp_data
);

  import fca_tb_pkg::*;

  // cycles a reset may take to reach the pins through its synchronizers
  localparam int GRACE = 4;

  fab_req_t current;
  bit       have_current = 0;
  fab_req_t waiting [$];
  bit       seen_va [longint];
  int       reset_cycles = 0;
  int       since_reset = 1000;
  bit       system_reset_seen = 0;

  logic         next_valid = 0;
  logic         next_op = 0;
  logic [3:0]   next_id = 0;
  logic [34:0]  next_addr = 0;
  logic [127:0] next_data = 0;
  logic [15:0]  next_mask = 0;
  logic         next_parity = 0;

  logic [2:0]   last_type = 0;
  logic         last_flush = 0;
  logic [3:0]   last_id = 0;
  logic [32:0]  last_addr = 0;
  logic [127:0] last_data = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string where();
    return $sformatf("fab%0d @%0t", PORT, $realtime);
  endfunction

  function automatic void accept(fab_req_t request);
    request.accepted = now_ps();
    if (request.expect_kind == X_OK && !port_enable[PORT])
      request.expect_kind = X_ERROR;
    request.pa_valid = 0;
    request.prior = 0;
    request.store_index = 0;
    if (request.expect_kind == X_OK) begin
      request.pa_valid = translate(PORT, request.va, request.op, request.pa_line);
      if (!request.pa_valid)
        fail($sformatf("%s: request %0d expected to translate has no mapping", where(), request.serial));
    end
    if (request.pa_valid) begin
      if (request.op) begin
        request.store_index = store_issue(PORT, request.pa_line, request.va[1:0], request.data, request.mask);
        request.prior = request.store_index - 1;
      end else
        request.prior = stores_issued(PORT, request.pa_line);
    end
    if (request.pa_valid)
      trace(request.pa_line, $sformatf("fab%0d accepts request %0d op %0d va %09h mask %h prior %0d", PORT,
                                       request.serial, request.op, request.va, request.mask, request.prior));
    seen_va[longint'(request.va[34:2])] = 1;
    fab_accepted[PORT]++;
    fab_accepted_ps[PORT] = request.accepted;
    waiting.push_back(request);
    fab_outstanding[PORT] = waiting.size();
  endfunction

  // a load, store or error response
  function automatic void answer(bit [2:0] kind, bit [3:0] id, bit [32:0] addr, bit [127:0] data);
    int match = -1;
    fab_req_t request;
    for (int i = 0; i < waiting.size(); i++)
      if (waiting[i].id == id && waiting[i].va[34:2] == addr) begin
        match = i;
        break;
      end
    if (match < 0) begin
      fail($sformatf("%s: response type %0d id %0d line %09h matches no request", where(), kind, id, addr));
      return;
    end
    request = waiting[match];
    trace(request.pa_line, $sformatf("fab%0d response %0d to request %0d va %09h data %h", PORT, kind, request.serial,
                                     request.va, data));
    for (int i = 0; i < match; i++) begin
      if (waiting[i].expect_kind == X_FAULT)
        fail($sformatf("%s: request %0d answered while request %0d waits on its page fault", where(),
                       request.serial, waiting[i].serial));
      else if (kind != RSP_ERROR && request.pa_valid && waiting[i].pa_valid && waiting[i].expect_kind == X_OK
               && waiting[i].pa_line == request.pa_line)
        fail($sformatf("%s: request %0d to line %s answered prior earlier request %0d", where(), request.serial,
                       hex_line(request.pa_line), waiting[i].serial));
    end
    waiting.delete(match);
    fab_outstanding[PORT] = waiting.size();
    fab_answered[PORT]++;
    answered_at[request.serial] = fab_messages[PORT];

    if (kind == RSP_ERROR) begin
      fab_errors_seen[PORT]++;
      if (request.expect_kind == X_OK)
        fail($sformatf("%s: request %0d (op %0d va %09h) answered by an error", where(), request.serial, request.op,
                       request.va));
      if (data != 0)
        fail($sformatf("%s: error response with data", where()));
      return;
    end
    if (request.expect_kind == X_ERROR) begin
      fail($sformatf("%s: request %0d expected an error response, got type %0d", where(), request.serial, kind));
      return;
    end
    if (kind != RSP_LOAD && kind != RSP_STORE)
      return;
    if (32'(kind) != 32'(request.op)) begin
      fail($sformatf("%s: request %0d op %0d answered by type %0d", where(), request.serial, request.op, kind));
      return;
    end

    // a retried request takes its translation now
    if (!request.pa_valid) begin
      request.pa_valid = translate(PORT, request.va, request.op, request.pa_line);
      if (!request.pa_valid) begin
        fail($sformatf("%s: request %0d answered without a valid mapping", where(), request.serial));
        return;
      end
      if (request.op) begin
        request.store_index = store_issue(PORT, request.pa_line, request.va[1:0], request.data, request.mask);
        request.prior = request.store_index - 1;
      end else
        request.prior = stores_issued(PORT, request.pa_line);
    end

    if (request.check_absent && soft_holds_line(PORT, request.absent_va))
      fail($sformatf("%s: soft cache still holds va line %09h when request %0d is answered", where(),
                     request.absent_va, request.serial));

    if (kind == RSP_LOAD) begin
      bit [127:0] expected;
      fab_load_beats[PORT]++;
      if (!load_matches(PORT, request.pa_line, request.va[1:0], request.prior, request.accepted, now_ps(), data,
                        expected))
        fail($sformatf("%s: load %0d va %09h line %s beat %0d returned %h, expected %h", where(), request.serial,
                       request.va, hex_line(request.pa_line), request.va[1:0], data, expected));
      else
        pass_check();
      if (request.has_golden && data != request.golden)
        fail($sformatf("%s: load %0d returned %h, the reference model gives %h", where(), request.serial, data,
                       request.golden));
      if (soft_enabled[PORT]) begin
        soft_data[soft_key(PORT, request.va)] = data;
        soft_pa[soft_key(PORT, request.va)] = request.pa_line;
      end
    end else begin
      if (data != 0)
        fail($sformatf("%s: store ack with data", where()));
      store_acked(PORT, request.pa_line, request.store_index);
      if (soft_data.exists(soft_key(PORT, request.va)))
        soft_data[soft_key(PORT, request.va)] = merge_beat(soft_data[soft_key(PORT, request.va)], request.data,
                                                           request.mask);
    end
  endfunction

  function automatic void take_response();
    fab_messages[PORT]++;
    if (rsp_flush)
      flushed_at[PORT] = fab_messages[PORT];
    if (rsp_type == RSP_INVAL_ALL)
      flushed_at[PORT] = fab_messages[PORT];
    if (rsp_type == RSP_INVAL)
      invalidated_at[soft_key(PORT, {rsp_addr, 2'b00})] = fab_messages[PORT];
    if (rsp_flush && trace_on)
      $display("[%0t] trace: fab%0d flush", $realtime, PORT);
    if (rsp_flush)
      soft_invalidate_all(PORT);
    case (rsp_type)
      RSP_LOAD, RSP_STORE, RSP_ERROR: answer(rsp_type, rsp_id, rsp_addr, rsp_data);
      RSP_INVAL, RSP_INVAL_ALL: begin
        fab_invalidations[PORT]++;
        if (rsp_id != 0 || rsp_data != 0)
          fail($sformatf("%s: invalidation with id %0d data %h", where(), rsp_id, rsp_data));
        if (!fwd_inval[PORT] && now_ps() - fwd_changed[PORT] > 3000000)
          fail($sformatf("%s: invalidation while forwarding is off", where()));
        if (trace_on && rsp_addr[32:0] == trace_line[32:0])
          $display("[%0t] trace: fab%0d invalidate va line %09h", $realtime, PORT, rsp_addr);
        if (rsp_type == RSP_INVAL_ALL && trace_on)
          $display("[%0t] trace: fab%0d invalidate all", $realtime, PORT);
        if (rsp_type == RSP_INVAL) begin
          if (!seen_va.exists(longint'(rsp_addr)))
            fail($sformatf("%s: invalidation of va line %09h, which this port never accessed", where(), rsp_addr));
          soft_invalidate_line(PORT, rsp_addr);
        end else begin
          if (rsp_addr != 0)
            fail($sformatf("%s: invalidate all with address %09h", where(), rsp_addr));
          soft_invalidate_all(PORT);
        end
      end
      default: fail($sformatf("%s: response type %0d", where(), rsp_type));
    endcase
  endfunction

  // A rst_sys_n that no clk_fab edge sees still reaches the fabric side through the tile's synchronizers, at a
  // time the bench does not know. The pin checks pause for 8 fabric cycles after it.
  int short_window = 0;
  bit unseen_reset = 0;

  always @(negedge rst_sys_n)
    unseen_reset = 1;

  always @(posedge rst_sys_n)
    if (unseen_reset)
      short_window = 9;

  always @(posedge clk) begin
    bit in_reset;
    in_reset = !rst_fab_n || !rst_sys_n;
    if (!rst_sys_n)
      unseen_reset = 0;
    if (short_window > 0)
      short_window--;
    fab_cycles[PORT]++;
    if (in_reset) begin
      reset_cycles++;
      since_reset = 0;
      if (!rst_sys_n)
        system_reset_seen = 1;
    end else begin
      reset_cycles = 0;
      if (since_reset < 1000)
        since_reset++;
    end

    if (checks_on && short_window == 0) begin
      if (in_reset && reset_cycles > GRACE) begin
        if (req_ready)
          fail($sformatf("%s: req_ready in cycle %0d of a reset", where(), reset_cycles));
        if (rsp_valid)
          fail($sformatf("%s: response in cycle %0d of a reset", where(), reset_cycles));
        if (rsp_type != 0 || rsp_flush || rsp_id != 0 || rsp_addr != 0 || rsp_data != 0)
          fail($sformatf("%s: response pins not 0 in cycle %0d of a reset: type %0d flush %0d id %0d addr %09h data %h",
                         where(), reset_cycles, rsp_type, rsp_flush, rsp_id, rsp_addr, rsp_data));
      end
      if (!in_reset && since_reset <= 2 && req_ready)
        fail($sformatf("%s: req_ready in cycle %0d after reset", where(), since_reset));
      if (!rsp_valid && since_reset > GRACE && !in_reset
          && (rsp_type !== last_type || rsp_flush !== last_flush || rsp_id !== last_id || rsp_addr !== last_addr
              || rsp_data !== last_data))
        fail($sformatf("%s: response pins changed without a message", where()));
    end

    // requests and responses in flight are lost once the reset has reached the pins, and the request on
    // the pins is withdrawn so that the test can present a new one across the reset
    if (in_reset && reset_cycles > GRACE) begin
      foreach (waiting[i])
        if (waiting[i].op && waiting[i].pa_valid)
          lost_lines[PORT].push_back(waiting[i].pa_line);
      waiting.delete();
      soft_invalidate_all(PORT);
      if (system_reset_seen)
        seen_va.delete();
      system_reset_seen = 0;
      if (reset_cycles == GRACE + 1)
        have_current = 0;
    end

    if (checks_on && rsp_valid && !(in_reset && reset_cycles > GRACE))
      take_response();

    if (have_current && req_valid && req_ready) begin
      accept(current);
      have_current = 0;
    end

    if (!have_current && fab_pending[PORT].size() > 0
        && (fab_gap_percent[PORT] == 0 || $urandom_range(99, 0) >= fab_gap_percent[PORT])) begin
      current = fab_pending[PORT].pop_front();
      have_current = 1;
    end

    if (have_current) begin
      next_valid = 1;
      next_op = current.op;
      next_id = current.id;
      next_addr = current.va;
      next_data = current.data;
      next_mask = current.mask;
      next_parity = request_parity(current.op, current.id, current.va, current.data, current.mask)
                    ^ current.bad_parity;
    end else begin
      next_valid = 0;
      if (idle_garbage) begin
        next_op = 1'($urandom);
        next_id = 4'($urandom);
        next_addr = {3'($urandom), $urandom};
        next_data = {$urandom, $urandom, $urandom, $urandom};
        next_mask = 16'($urandom);
        next_parity = 1'($urandom);
      end
    end
    fab_outstanding[PORT] = waiting.size() + (have_current ? 1 : 0);

    last_type = rsp_type;
    last_flush = rsp_flush;
    last_id = rsp_id;
    last_addr = rsp_addr;
    last_data = rsp_data;
  end

  always @(negedge clk) begin
    req_valid <= next_valid;
    req_op <= next_op;
    req_id <= next_id;
    req_addr <= next_addr;
    req_data <= next_data;
    req_mask <= next_mask;
    req_parity <= next_parity;
  end

  initial begin
    req_valid = 0;
    req_op = 0;
    req_id = 0;
    req_addr = 0;
    req_data = 0;
    req_mask = 0;
    req_parity = 0;
    current = '0;
  end

endmodule
