`timescale 1ns/1ps
// Test sequences of the Sabie-FCA testbench
package fca_tb_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fca_tb_pkg::*;

  class fca_tb_tests;

    virtual fca_tb_if vif;

    function new(virtual fca_tb_if bus);
      vif = bus;
    endfunction

    // four-phase register access; lost is set when a reset abandons it
    task reg_cycle(input bit write, input bit [15:0] address, input bit [31:0] data, input int limit,
                   input bit immediate, output bit [31:0] result, output bit error, output bit lost);
      int waited = 0;
      lost = 0;
      result = 0;
      error = 0;
      if (!immediate)
        @(negedge vif.clk_reg);
      vif.reg_we = write;
      vif.reg_addr = address;
      vif.reg_wdata = data;
      vif.reg_req = 1;
      forever begin
        @(posedge vif.clk_reg);
        if (!vif.rst_reg_n || !vif.rst_sys_n) begin
          lost = 1;
          break;
        end
        if (vif.reg_ack) begin
          result = vif.reg_rdata;
          error = vif.reg_err;
          break;
        end
        waited++;
        if (limit > 0 && waited > limit) begin
          fail($sformatf("no reg_ack for %s of %04h within %0d cycles", write ? "write" : "read", address, limit));
          lost = 1;
          break;
        end
      end
      @(negedge vif.clk_reg);
      vif.reg_req = 0;
      if (lost)
        return;
      waited = 0;
      forever begin
        @(posedge vif.clk_reg);
        if (!vif.reg_ack || !vif.rst_reg_n || !vif.rst_sys_n)
          break;
        waited++;
        if (waited > 1000) begin
          fail("reg_ack stays high after reg_req fell");
          break;
        end
      end
    endtask

    // waits
    task sys_wait(int cycles);
      repeat (cycles) @(posedge vif.clk_sys);
    endtask

    task fab_wait(int cycles);
      repeat (cycles) @(posedge vif.clk_fab);
    endtask

    task reg_wait(int cycles);
      repeat (cycles) @(posedge vif.clk_reg);
    endtask

    // progress lines, one per phase of a test
    function void phase(string name);
      $display("[%0t] %s: %s", $realtime, test_name, name);
    endfunction

    function longint now_ps();
      return longint'($realtime * 1000.0);
    endfunction

    // register access
    bit [4:0]  tlb_index_mirror [2] = '{5'd0, 5'd0};
    bit [26:0] tlb_vpn_mirror [2] = '{27'd0, 27'd0};
    bit [2:0]  irq_mask_mirror = 0;
    bit [31:0] plain_mirror [8] = '{default: 32'h0};
    bit [31:0] ctrl_mirror = 0;
    int        timeout_mirror = 1024;
    int        reg_limit = 4000;

    function void mirror_write(bit [15:0] address, bit [31:0] data);
      case (address)
        A_CTRL: begin
          for (int p = 0; p < 2; p++) begin
            if (fwd_inval[p] != data[2 + p])
              fwd_changed[p] = now_ps();
            port_enable[p] = data[p];
            fwd_inval[p] = data[2 + p];
            tlb_enable[p] = data[4 + p];
          end
          ctrl_mirror = data & 32'h3F;
        end
        A_HOME_NODE: begin
          home_node[0] = data[5:0];
          home_node[1] = data[13:8];
        end
        A_TIMEOUT: timeout_mirror = data[15:0];
        A_IRQ_MASK: begin
          irq_mask_mirror = data[2:0];
          irq_mask = data[2:0];
        end
        default: begin
          for (int p = 0; p < 2; p++) begin
            if (address == A_TLB_INDEX + 16'(64 * p))
              tlb_index_mirror[p] = data[4:0];
            if (address == A_TLB_VPN + 16'(64 * p))
              tlb_vpn_mirror[p] = data[26:0];
            if (address == A_TLB_PPN + 16'(64 * p) && tlb_index_mirror[p] < 5'(tlb_entries)) begin
              tlb_vpn[p][tlb_index_mirror[p]] = tlb_vpn_mirror[p];
              tlb_word[p][tlb_index_mirror[p]] = data[30:0];
            end
          end
          if (address >= A_PLAIN && address < A_PLAIN + 16'h20)
            plain_mirror[address[4:2]] = data;
        end
      endcase
    endfunction

    task reg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] result,
                              output bit error);
      bit lost;
      reg_cycle(write, address, data, reg_limit, 0, result, error, lost);
      if (lost)
        fail($sformatf("register %s of %04h abandoned", write ? "write" : "read", address));
    endtask

    function void check_result(string what, bit [15:0] address, bit write, bit [31:0] result, bit error,
                                         int expect_error);
      if (expect_error != 0) begin
        if (!error || result != 32'(expect_error))
          fail($sformatf("%s %04h: reg_err %0d rdata %0h, expected error code %0d", what, address, error, result,
                         expect_error));
        else
          pass_check();
      end else begin
        if (error)
          fail($sformatf("%s %04h: error code %0d", what, address, result));
        else if (write && result != 0)
          fail($sformatf("%s %04h: write returned rdata %h", what, address, result));
      end
    endfunction

    task reg_write(bit [15:0] address, bit [31:0] data, int expect_error = 0);
      bit [31:0] result;
      bit error;
      // an interrupt may rise before the write is acknowledged
      if (address == A_IRQ_MASK)
        irq_mask = irq_mask | data[2:0];
      reg_access(1, address, data, result, error);
      check_result("write", address, 1, result, error, expect_error);
      if (!error)
        mirror_write(address, data);
    endtask

    // A read carries random write data, which must not reach the tile's answer or a down message.
    task reg_read(bit [15:0] address, output bit [31:0] value, input int expect_error = 0);
      bit error;
      reg_access(0, address, $urandom, value, error);
      check_result("read", address, 0, value, error, expect_error);
    endtask

    task reg_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("register %04h reads %h, expected %h (mask %h)", address, value, expected, mask));
      else
        pass_check();
    endtask

    // vif.reg_irq must follow IRQ_STATUS & IRQ_MASK once the status is stable
    task irq_check();
      bit [31:0] first;
      bit [31:0] second;
      reg_read(A_IRQ_STATUS, first);
      reg_wait(5);
      reg_read(A_IRQ_STATUS, second);
      if (first == second) begin
        if (vif.reg_irq != |(second[2:0] & irq_mask_mirror))
          fail($sformatf("reg_irq is %0d with IRQ_STATUS %h and IRQ_MASK %h", vif.reg_irq, second, irq_mask_mirror));
        else
          pass_check();
      end
    endtask

    task tlb_map(int port, int index, bit [26:0] vpn, bit [30:0] word);
      reg_write(A_TLB_INDEX + 16'(64 * port), 32'(index));
      reg_write(A_TLB_VPN + 16'(64 * port), 32'(vpn));
      reg_write(A_TLB_PPN + 16'(64 * port), 32'(word));
    endtask

    task set_ctrl(bit [31:0] value);
      reg_write(A_CTRL, value);
    endtask

    // common start of a test: node ids, timeout and the port switches
    task setup_tile(bit [31:0] ctrl);
      reg_expect(A_ID, 32'h5FCA0001);
      reg_write(A_HOME_NODE, 32'h0000152A);
      set_ctrl(ctrl);
    endtask

    // fabric requests
    int next_id [2] = '{0, 0};
    line_t generated [longint];

    // store data differs from the line in every enabled byte, so each store is visible in the data
    function bit [127:0] fresh_data(int port, bit [34:0] va, bit [15:0] mask);
      bit [33:0] line;
      bit [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      if (translate(port, va, 1, line)) begin
        longint key = line_key(port, line);
        line_t truth = line_truth(port, line);
        line_t shadow = generated.exists(key) ? generated[key] : truth;
        for (int i = 0; i < 16; i++)
          if (mask[i])
            for (int k = 0; k < 3; k++)
              if (data[8*i +: 8] == shadow[128*va[1:0] + 8*i +: 8] || data[8*i +: 8] == truth[128*va[1:0] + 8*i +: 8])
                data[8*i +: 8] = data[8*i +: 8] + 8'd1;
        shadow[128*va[1:0] +: 128] = merge_beat(shadow[128*va[1:0] +: 128], data, mask);
        generated[key] = shadow;
      end
      return data;
    endfunction

    function fab_req_t make_request(int port, bit op, bit [34:0] va, bit [15:0] mask, int expect_kind);
      fab_req_t request;
      request = '0;
      request.op = op;
      request.id = 4'(next_id[port]);
      next_id[port] = (next_id[port] + 1) % 16;
      request.va = va;
      request.mask = op ? mask : 16'($urandom);
      request.data = op ? fresh_data(port, va, mask) : {$urandom, $urandom, $urandom, $urandom};
      request.expect_kind = 2'(expect_kind);
      request.serial = next_serial++;
      return request;
    endfunction

    task issue(int port, fab_req_t request);
      fab_pending[port].push_back(request);
    endtask

    task load(int port, bit [34:0] va, int expect_kind = X_OK);
      issue(port, make_request(port, 0, va, 0, expect_kind));
    endtask

    task store(int port, bit [34:0] va, bit [15:0] mask = 16'hFFFF, int expect_kind = X_OK);
      issue(port, make_request(port, 1, va, mask, expect_kind));
    endtask

    function bit [34:0] va_of(bit [33:0] line, int beat);
      return {line[32:0], 2'(beat)};
    endfunction

    function bit [33:0] line_of(int tag, int set);
      return {28'(tag), 6'(set)};
    endfunction

    task wait_idle(int port, int limit_ns = 200000);
      longint start = now_ps();
      while (fab_pending[port].size() > 0 || fab_outstanding[port] > 0) begin
        @(posedge vif.clk_sys);
        if (now_ps() - start > longint'(limit_ns) * 1000) begin
          fail($sformatf("port %0d: %0d requests queued and %0d outstanding after %0d ns", port,
                         fab_pending[port].size(), fab_outstanding[port], limit_ns));
          fab_pending[port].delete();
          break;
        end
      end
    endtask

    task wait_quiet(int port, int limit_ns = 100000);
      longint start = now_ps();
      repeat (2) @(posedge vif.clk_sys);
      while (!mesh_quiet[port] || mesh_cmds[port].size() > 0) begin
        @(posedge vif.clk_sys);
        if (now_ps() - start > longint'(limit_ns) * 1000) begin
          fail($sformatf("mesh %0d does not settle within %0d ns", port, limit_ns));
          break;
        end
      end
    endtask

    // everything drained: the soft caches must then agree with the tile
    task quiesce();
      wait_idle(0);
      wait_idle(1);
      wait_quiet(0);
      wait_quiet(1);
      fab_wait(40);
      sys_wait(20);
      wait_quiet(0);
      wait_quiet(1);
      soft_check(0);
      soft_check(1);
    endtask

    // mesh commands
    task wait_tag(int tag, string what, int limit_ns = 50000);
      longint start = now_ps();
      while (!mesh_done.exists(tag)) begin
        @(posedge vif.clk_sys);
        if (now_ps() - start > longint'(limit_ns) * 1000) begin
          fail($sformatf("%s not finished within %0d ns", what, limit_ns));
          break;
        end
      end
    endtask

    function mesh_cmd_t blank_command(int kind);
      mesh_cmd_t command;
      command = '0;
      command.kind = kind;
      command.tag = new_tag();
      return command;
    endfunction

    function int other_start(int port, int kind, bit [33:0] line, int version = 0, int min_applied = 0);
      mesh_cmd_t command = blank_command(C_OTHER);
      command.op = 4'(kind);
      command.line = line;
      command.version = version;
      command.min_applied = min_applied;
      mesh_cmds[port].push_back(command);
      return command.tag;
    endfunction

    task other(int port, int kind, bit [33:0] line, bit blocking = 1, int version = 0);
      int tag = other_start(port, kind, line, version, 0);
      if (blocking)
        wait_tag(tag, $sformatf("port %0d other-cache request %0d to %s", port, kind, hex_line(line)));
    endtask

    task snoop(int port, bit [3:0] op, bit [33:0] line, bit [15:0] allowed, bit measure, int min_applied,
                         output int answer, output int latency);
      mesh_cmd_t command = blank_command(C_SNOOP);
      command.op = op;
      command.line = line;
      command.allowed = allowed;
      command.measure = measure;
      command.min_applied = min_applied;
      mesh_cmds[port].push_back(command);
      wait_tag(command.tag, $sformatf("port %0d snoop %0d to %s", port, op, hex_line(line)));
      answer = mesh_done.exists(command.tag) ? mesh_done[command.tag] : -1;
      latency = mesh_latency.exists(command.tag) ? mesh_latency[command.tag] : -1;
    endtask

    function bit [15:0] answer_mask(bit [3:0] op);
      bit [15:0] mask = 0;
      mask[op] = 1;
      return mask;
    endfunction

    // a snoop that must be answered within the bound
    task bounded_snoop(int port, bit [3:0] op, bit [33:0] line, bit [3:0] expected, string label,
                                 int min_applied);
      int answer;
      int latency;
      snoop(port, op, line, answer_mask(expected), 1, min_applied, answer, latency);
      if (latency < 0 || latency > 8)
        fail($sformatf("port %0d %s: snoop %0d answered after %0d cycles", port, label, op, latency));
      else
        pass_check();
    endtask

    task respond(int port, bit [3:0] op, bit [3:0] id, bit [33:0] line);
      mesh_cmd_t command = blank_command(C_RESPOND);
      command.op = op;
      command.id = id;
      command.line = line;
      mesh_cmds[port].push_back(command);
      wait_tag(command.tag, "response");
    endtask

    task home_process(int port, tile_msg_t message);
      mesh_cmd_t command = blank_command(C_PROCESS);
      command.msg = message;
      mesh_cmds[port].push_back(command);
      wait_tag(command.tag, "home processing");
    endtask

    task wait_inbox(int port, output tile_msg_t message, input int limit_ns = 20000);
      longint start = now_ps();
      message = '0;
      while (mesh_inbox[port].size() == 0) begin
        @(posedge vif.clk_sys);
        if (now_ps() - start > longint'(limit_ns) * 1000) begin
          fail($sformatf("port %0d: no tile request within %0d ns", port, limit_ns));
          return;
        end
      end
      message = mesh_inbox[port].pop_front();
    endtask

    task expect_request(int port, bit [3:0] op, bit [33:0] line, output tile_msg_t message);
      wait_inbox(port, message);
      if (message.op != op || message.line != line)
        fail($sformatf("port %0d: tile sent %0d for %s, expected %0d for %s", port, message.op, hex_line(message.line),
                       op, hex_line(line)));
      else
        pass_check();
    endtask

    function void set_manual(int port, bit [33:0] line, bit on);
      if (on)
        manual_line[line_key(port, line)] = 1;
      else if (manual_line.exists(line_key(port, line)))
        manual_line.delete(line_key(port, line));
    endfunction

    function void set_forbid(int port, bit [33:0] line, bit on);
      if (on)
        forbid_request[line_key(port, line)] = 1;
      else if (forbid_request.exists(line_key(port, line)))
        forbid_request.delete(line_key(port, line));
    endfunction

    task expect_soft_absent(int port, bit [33:0] line, string label);
      if (soft_holds_line(port, line[32:0]))
        fail($sformatf("port %0d %s: soft cache still holds line %s", port, label, hex_line(line)));
      else
        pass_check();
    endtask

    task expect_soft_present(int port, bit [34:0] va, string label);
      if (!soft_data.exists(soft_key(port, va)))
        fail($sformatf("port %0d %s: soft cache lost va %09h", port, label, va));
      else
        pass_check();
    endtask

    // Every line the tile still holds is taken by the other cache, so the data it returns shows that
    // every store of the port is in it.
    task sweep_port(int port);
      bit [33:0] lines [$];
      foreach (dir_tile[key])
        if ((key >> 40) == longint'(port) && dir_tile[key] != D_I)
          lines.push_back(key[33:0]);
      foreach (lines[i])
        other(port, OTHER_GETM, lines[i], 0);
      wait_quiet(port, 200000);
      fab_wait(40);
      sys_wait(20);
      soft_check(port);
    endtask

    // the reset at time zero
    task power_on_reset();
      fork
        begin
          #75;
          checks_on = 1;
        end
      join_none
      #100.3;
      vif.rst_sys_n = 1;
      #0.9;
      vif.rst_fab_n = 1;
      #2.1;
      vif.rst_reg_n = 1;
      sys_wait(80);
    endtask

    // vector files from the reference model
    logic [255:0] vectors [0:16383];
    int  hit_rate [2] = '{-1, -1};

    task measure_hits(int port);
      int beats;
      int cycles;
      fab_wait(300);
      beats = fab_load_beats[port];
      cycles = fab_cycles[port];
      fab_wait(2000);
      if (fab_pending[port].size() == 0)
        fail($sformatf("port %0d: the hit stream ended inside the measurement window", port));
      hit_rate[port] = (fab_load_beats[port] - beats) * 1000 / (fab_cycles[port] - cycles);
      $display("port %0d: %0d hit beats in %0d fabric cycles", port, fab_load_beats[port] - beats,
               fab_cycles[port] - cycles);
    endtask

    task run_vectors(string file, bit [1:0] ports, bit measure);
      int pc = 0;
      int loop_start = 0;
      int loop_left = 0;
      int steps = 0;
      for (int i = 0; i < 16384; i++)
        vectors[i] = 0;
      $readmemh(file, vectors);
      if (vectors[0][255:248] == 0)
        fail($sformatf("vector file %s is empty or missing", file));
      // The end step is tested in the loop condition rather than left by a break. After a break, Verilator
      // 5.046 (its V3Life pass) reads the step count as its value before the loop.
      while (pc < 16384 && vectors[pc][255:248] != 8'h00) begin
        logic [255:0] step = vectors[pc];
        int port = step[247];
        steps++;
        case (step[255:248])
          8'h01: begin
            if (ports[port]) begin
              fab_req_t request;
              request = '0;
              request.op = step[246];
              request.id = step[245:242];
              request.bad_parity = step[241];
              request.expect_kind = step[240:239];
              request.has_golden = step[238] && !step[246];
              request.va = step[237:203];
              request.mask = step[202:187];
              request.data = step[127:0];
              request.golden = step[127:0];
              request.serial = next_serial++;
              issue(port, request);
            end
          end
          8'h02: quiesce();
          8'h03: if (ports[port]) other(port, int'(step[127:126]), step[33:0], step[125], int'(step[124:113]));
          8'h04: if (ports[port]) tlb_map(port, int'(step[127:123]), step[122:96], step[94:64]);
          8'h05: reg_write(step[47:32], step[31:0]);
          8'h06: begin
            loop_start = pc + 1;
            loop_left = int'(step[31:0]);
          end
          8'h07: begin
            loop_left--;
            if (loop_left > 0)
              pc = loop_start - 1;
          end
          8'h08: if (ports[port] && measure)
            fork
              measure_hits(port);
            join_none
          default: fail($sformatf("vector file %s: step %0d has kind %h", file, pc, step[255:248]));
        endcase
        pc++;
      end
      $display("%s: %0d steps", file, steps);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // sustained workload

    task window_mark(string name);
      $display("FIGURE %s %0d", name, now_ps() / 1000);
    endtask

    task test_workload();
      idle_garbage = 0;
      home_delay_max[0] = 6;
      home_delay_max[1] = 6;
      setup_tile(32'h3F);
      window_mark("window_start_ns");
      run_vectors("tests/cases/workload.hex", 2'b11, 1);
      window_mark("window_end_ns");
      for (int p = 0; p < 2; p++)
        if (hit_rate[p] < 0)
          fail($sformatf("port %0d: no hit-rate measurement", p));
      $display("FIGURE hit_beats_per_kcycle %0d", hit_rate[0] < hit_rate[1] ? hit_rate[0] : hit_rate[1]);
      for (int p = 0; p < 2; p++)
        if (hit_rate[p] < 1000)
          fail($sformatf("port %0d returns %0d hit beats per 1000 fabric cycles, below one a cycle", p, hit_rate[p]));
      quiesce();
      sweep_port(0);
      sweep_port(1);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // snoop latency on sleeping ports

    task sleep_port();
      sys_wait(120);
    endtask

    // A quiet port sleeps behind its root clock gate, whose enable flop opens one cycle after a request shows in
    // the request FIFO. We time a miss after a quiet spell against one to a port held awake by VC1 credit pulses,
    // which reach only that flop, and the first must be later.
    task wake_miss(int port, bit [33:0] line, bit awake, output longint delay);
      int sent = tile_requests[port];
      hold_awake[port] = awake;
      fab_wait(20);
      sleep_port();
      load(port, va_of(line, 0));
      wait_idle(port);
      delay = tile_request_ps[port] - fab_accepted_ps[port];
      hold_awake[port] = 0;
      if (tile_requests[port] != sent + 1)
        fail($sformatf("port %0d: a miss to %s sent %0d requests", port, hex_line(line), tile_requests[port] - sent));
      other(port, OTHER_GETM, line);
      wait_quiet(port);
    endtask

    task wake_check();
      bit garbage = idle_garbage;
      longint awake;
      longint asleep;
      idle_garbage = 0;
      // a whole number of clk_sys periods, so that both misses cross the request FIFO alike
      fab_period = 10.0;
      fab_wait(4);
      for (int port = 0; port < 2; port++) begin
        phase($sformatf("port %0d misses held awake and after a quiet spell", port));
        wake_miss(port, line_of(32'h2F0, 40 + port), 1, awake);
        wake_miss(port, line_of(32'h2F1, 40 + port), 0, asleep);
        $display("port %0d: GETS %0d ps after the request was taken awake, %0d ps asleep", port, awake, asleep);
        if (asleep <= awake)
          fail($sformatf("port %0d: a miss after a quiet spell is as fast as one to the port held awake, %0d ps",
                         port, asleep));
        else
          pass_check();
      end
      idle_garbage = garbage;
    endtask

    task wait_state(int port, bit [33:0] line, byte state, string what);
      longint start = now_ps();
      while (tile_state(port, line) != state) begin
        @(posedge vif.clk_sys);
        if (now_ps() - start > 20000000) begin
          fail($sformatf("port %0d: %s not reached for line %s", port, what, hex_line(line)));
          break;
        end
      end
    endtask

    // Five lines into one set with the PUT of the victim held; the victim is snooped from the writeback buffer.
    task writeback_case(int port, int tag, int set, bit stores, bit shared, bit [3:0] first, bit [3:0] second,
                                  bit measure);
      bit [33:0] lines [5];
      tile_msg_t message;
      tile_msg_t put;
      int gets = 0;
      bit have_put = 0;
      bit [3:0] expected_put;
      phase($sformatf("port %0d writeback buffer, set %0d, stores %0d, shared %0d", port, set, stores, shared));
      for (int k = 0; k < 5; k++) begin
        lines[k] = line_of(tag + k * 32'h40000, set);
        set_manual(port, lines[k], 1);
      end
      if (shared)
        for (int k = 0; k < 5; k++)
          other(port, OTHER_GETS, lines[k]);
      for (int k = 0; k < 5; k++)
        if (stores)
          store(port, va_of(lines[k], k % 4), 16'hFFFF);
        else
          load(port, va_of(lines[k], k % 4));
      // the fifth miss may wait for the writeback buffer, so its GET can come after PUT_ACK
      while (!have_put) begin
        wait_inbox(port, message);
        if (message.op == 0 && message.line == 0)
          break;
        if (message.op <= OP_GETM) begin
          home_process(port, message);
          gets++;
        end else begin
          put = message;
          have_put = 1;
        end
      end
      sys_wait(50);
      expected_put = stores ? OP_PUTM : (shared ? OP_PUTS : OP_PUTE);
      if (put.op != expected_put)
        fail($sformatf("port %0d: eviction sent %0d, expected %0d", port, put.op, expected_put));
      for (int n = 0; n < 2; n++) begin
        bit [3:0] op = n == 0 ? first : second;
        bit [3:0] answer;
        int got;
        int latency;
        if (op == 0)
          continue;
        if (op == OP_INV)
          answer = OP_INV_ACK;
        else if (put.op == OP_PUTM)
          answer = OP_DATA_RSP;
        else
          answer = op == OP_FWD_GETS ? OP_DOWN_ACK : OP_INV_ACK;
        sleep_port();
        snoop(port, op, put.line, answer_mask(answer), measure, 0, got, latency);
        if (measure && (latency < 0 || latency > 8))
          fail($sformatf("port %0d: snoop %0d to the writeback buffer answered after %0d cycles", port, op, latency));
      end
      home_process(port, put);
      while (gets < 5) begin
        wait_inbox(port, message);
        if (message.op == 0 && message.line == 0)
          break;
        if (message.op > OP_GETM)
          fail($sformatf("port %0d: second eviction %0d from a set of five lines", port, message.op));
        home_process(port, message);
        gets++;
      end
      wait_idle(port);
      for (int k = 0; k < 5; k++)
        set_manual(port, lines[k], 0);
      wait_quiet(port);
    endtask

    // INV while the GETS of a load is outstanding: acknowledged at once, DATA_S used once
    task mshr_gets_case(int port, bit [33:0] line, bit measure);
      tile_msg_t message;
      phase($sformatf("port %0d INV to an MSHR with GETS outstanding, line %s", port, hex_line(line)));
      other(port, OTHER_GETS, line);
      set_manual(port, line, 1);
      load(port, va_of(line, 2));
      expect_request(port, OP_GETS, line, message);
      if (measure) begin
        sleep_port();
        bounded_snoop(port, OP_INV, line, OP_INV_ACK, "INV to an MSHR with GETS", 0);
      end else begin
        int answer;
        int latency;
        snoop(port, OP_INV, line, answer_mask(OP_INV_ACK), 0, 0, answer, latency);
      end
      respond(port, OP_DATA_S, message.id, line);
      dir_tile[line_key(port, line)] = D_I;
      wait_idle(port);
      fab_wait(30);
      expect_soft_absent(port, line, "DATA_S used once");
      load(port, va_of(line, 0));
      expect_request(port, OP_GETS, line, message);
      home_process(port, message);
      set_manual(port, line, 0);
      wait_idle(port);
    endtask

    // INV to an S line whose upgrade GETM is outstanding: acknowledged at once, DATA_M installs the store
    task mshr_upgrade_case(int port, bit [33:0] line, bit measure);
      tile_msg_t message;
      phase($sformatf("port %0d INV to an S line with GETM outstanding, line %s", port, hex_line(line)));
      other(port, OTHER_GETS, line);
      load(port, va_of(line, 0));
      wait_idle(port);
      set_manual(port, line, 1);
      store(port, va_of(line, 1), 16'hF0F0);
      expect_request(port, OP_GETM, line, message);
      if (measure)
        sleep_port();
      bounded_snoop(port, OP_INV, line, OP_INV_ACK, "INV to an S line with GETM outstanding", 0);
      respond(port, OP_DATA_M, message.id, line);
      set_manual(port, line, 0);
      wait_idle(port);
      if (measure)
        sleep_port();
      bounded_snoop(port, OP_FWD_GETS, line, OP_DATA_RSP, "FWD_GETS after the upgrade", stores_issued(port, line));
    endtask

    task snoop_port(int port, int round, bit full);
      bit [33:0] line [13];
      int tag = 32'h200 + round * 8;
      for (int k = 0; k < 13; k++)
        line[k] = line_of(tag, (13 * round + k) % 64);
      phase($sformatf("port %0d snoops to stable lines, round %0d", port, round));

      // lines in S, E and M
      other(port, OTHER_GETS, line[1]);
      other(port, OTHER_GETS, line[2]);
      load(port, va_of(line[1], 0));
      load(port, va_of(line[2], 1));
      load(port, va_of(line[3], 0));
      load(port, va_of(line[4], 2));
      store(port, va_of(line[5], 1), 16'h00FF);
      store(port, va_of(line[6], 3), 16'hFFFF);
      wait_idle(port);
      if (tile_state(port, line[1]) != D_S || tile_state(port, line[3]) != D_OWN
          || tile_state(port, line[5]) != D_OWN)
        fail($sformatf("port %0d: snoop setup did not reach S, E and M", port));

      sleep_port();
      bounded_snoop(port, OP_INV, line[0], OP_INV_ACK, "INV to I", 0);
      if (full) begin
        sleep_port();
        bounded_snoop(port, OP_FWD_GETS, line[0], OP_DOWN_ACK, "FWD_GETS to I", 0);
        sleep_port();
        bounded_snoop(port, OP_FWD_GETM, line[0], OP_INV_ACK, "FWD_GETM to I", 0);
      end
      sleep_port();
      bounded_snoop(port, OP_INV, line[1], OP_INV_ACK, "INV to S", 0);
      if (full) begin
        sleep_port();
        bounded_snoop(port, OP_FWD_GETS, line[2], OP_DOWN_ACK, "FWD_GETS to S", 0);
        sleep_port();
        bounded_snoop(port, OP_FWD_GETM, line[2], OP_INV_ACK, "FWD_GETM to S", 0);
      end
      sleep_port();
      bounded_snoop(port, OP_FWD_GETS, line[3], OP_DOWN_ACK, "FWD_GETS to E", 0);
      sleep_port();
      bounded_snoop(port, OP_FWD_GETM, line[4], OP_INV_ACK, "FWD_GETM to E", 0);

      // the credits of the first data answer come back while the port sleeps, the second needs all four
      hold_tx_credit[port] = 1;
      sleep_port();
      bounded_snoop(port, OP_FWD_GETS, line[5], OP_DATA_RSP, "FWD_GETS to M", stores_issued(port, line[5]));
      sys_wait(150);
      hold_tx_credit[port] = 0;
      sys_wait(150);
      bounded_snoop(port, OP_FWD_GETM, line[6], OP_DATA_RSP, "FWD_GETM to M", stores_issued(port, line[6]));
      if (full) begin
        sleep_port();
        bounded_snoop(port, OP_INV, line[5], OP_INV_ACK, "INV after a downgrade", 0);
      end
      wait_idle(port);
      fab_wait(30);
      expect_soft_absent(port, line[1], "INV");
      expect_soft_absent(port, line[4], "FWD_GETM");
      expect_soft_present(port, va_of(line[3], 0), "FWD_GETS");

      if (full) begin
        writeback_case(port, tag, (13 * round + 7) % 64, 1, 0, OP_FWD_GETM, 0, 1);
        writeback_case(port, tag, (13 * round + 8) % 64, 1, 0, OP_FWD_GETS, OP_INV, 1);
        writeback_case(port, tag, (13 * round + 9) % 64, 0, 0, OP_FWD_GETS, OP_FWD_GETM, 1);
        writeback_case(port, tag, (13 * round + 10) % 64, 0, 1, OP_INV, 0, 1);
      end
      mshr_gets_case(port, line[11], 1);
      mshr_upgrade_case(port, line[12], 1);
    endtask

    task test_snoop();
      real clocks [5] = '{2.857, 5.0, 10.0, 20.0, 50.0};
      setup_tile(32'h0F);
      wake_check();
      for (int round = 0; round < 5; round++) begin
        fab_period = clocks[round];
        fab_wait(4);
        fork
          snoop_port(0, round, round == 0 || round == 4);
          snoop_port(1, round, round == 0 || round == 4);
        join
        $display("fabric clock %0.3f ns: worst snoop latency so far %0d over %0d snoops", fab_period, snoop_worst,
                 snoop_measured);
      end
      if (snoop_measured == 0)
        fail("no snoop was measured");
      $display("FIGURE snoop_cycles %0d", snoop_worst);
      fab_period = 2.857;
      quiesce();
      sweep_port(0);
      sweep_port(1);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // idle and partial load

    task share_lines(int port, int tag, int count);
      for (int k = 0; k < count; k++)
        other(port, OTHER_GETS, line_of(tag, k));
      for (int k = 0; k < count; k++)
        load(port, va_of(line_of(tag, k), k % 4));
      wait_idle(port);
    endtask

    task test_idle();
      idle_garbage = 0;
      setup_tile(32'h0F);
      share_lines(0, 32'h300, 24);
      share_lines(1, 32'h300, 24);
      quiesce();
      window_mark("window_start_ns");
      for (int i = 0; i < 20; i++) begin
        sys_wait(500);
        other(0, OTHER_GETM, line_of(32'h300, i), 0);
        sys_wait(500);
        other(1, OTHER_GETM, line_of(32'h300, i), 0);
      end
      sys_wait(500);
      window_mark("window_end_ns");
      if (tile_state(0, line_of(32'h300, 3)) != D_I || tile_state(0, line_of(32'h300, 22)) != D_S)
        fail("idle: invalidations did not reach the lines");
      quiesce();
    endtask

    task test_partial();
      bit done = 0;
      idle_garbage = 0;
      home_delay_max[0] = 6;
      setup_tile(32'h1F);
      share_lines(1, 32'h300, 48);
      quiesce();
      window_mark("window_start_ns");
      fork
        begin
          run_vectors("tests/cases/workload.hex", 2'b01, 0);
          done = 1;
        end
        begin
          int i = 0;
          while (!done) begin
            sys_wait(1000);
            if (i < 48)
              other(1, OTHER_GETM, line_of(32'h300, i), 0);
            i++;
          end
        end
      join
      window_mark("window_end_ns");
      quiesce();
      sweep_port(0);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // coherence races

    // A miss whose fill the home holds back, with a second request to it that stops everything behind it.
    // The requests queued behind then reach stage A in consecutive cycles once the fill is released.
    task block_port(int port, bit [33:0] line, output tile_msg_t message);
      set_manual(port, line, 1);
      load(port, va_of(line, 0));
      load(port, va_of(line, 1));
      expect_request(port, OP_GETS, line, message);
    endtask

    task wait_accepted(int port);
      longint start = now_ps();
      while (fab_pending[port].size() > 0) begin
        @(posedge vif.clk_fab);
        if (now_ps() - start > 20000000) begin
          fail($sformatf("port %0d: queued requests are not taken", port));
          break;
        end
      end
      fab_wait(4);
    endtask

    task release_port(int port, bit [33:0] line, tile_msg_t message);
      home_process(port, message);
      set_manual(port, line, 0);
    endtask

    task race_use_once(int port, int tag);
      bit [33:0] line = line_of(tag, 1);
      int count;
      phase("race: INV before DATA_S");
      other(port, OTHER_GETS, line);
      hold_vc2[port] = 1;
      load(port, va_of(line, 0));
      wait_state(port, line, D_S, "GETS ordered");
      other(port, OTHER_GETM, line);
      hold_vc2[port] = 0;
      wait_idle(port);
      fab_wait(30);
      expect_soft_absent(port, line, "INV before DATA_S");
      count = tile_requests[port];
      load(port, va_of(line, 1));
      wait_idle(port);
      if (tile_requests[port] == count)
        fail($sformatf("port %0d: a DATA_S overtaken by INV was installed", port));
    endtask

    task race_inv_before_fill(int port, int tag, bit store_miss, bit upgrade);
      bit [33:0] line = line_of(tag, store_miss ? (upgrade ? 4 : 3) : 2);
      tile_msg_t message;
      phase($sformatf("race: INV before the fill, store %0d upgrade %0d", store_miss, upgrade));
      if (upgrade) begin
        other(port, OTHER_GETS, line);
        load(port, va_of(line, 3));
        wait_idle(port);
      end
      set_manual(port, line, 1);
      if (store_miss)
        store(port, va_of(line, 1), 16'h0F0F);
      else
        load(port, va_of(line, 1));
      expect_request(port, store_miss ? OP_GETM : OP_GETS, line, message);
      bounded_snoop(port, OP_INV, line, OP_INV_ACK, "INV before the fill", 0);
      respond(port, store_miss ? OP_DATA_M : OP_DATA_E, message.id, line);
      set_manual(port, line, 0);
      wait_idle(port);
      fab_wait(30);
      if (!store_miss)
        expect_soft_present(port, va_of(line, 1), "DATA_E after INV");
      set_forbid(port, line, 1);
      load(port, va_of(line, 1));
      load(port, va_of(line, 0));
      wait_idle(port);
      set_forbid(port, line, 0);
      bounded_snoop(port, OP_FWD_GETS, line, store_miss ? OP_DATA_RSP : OP_DOWN_ACK, "forward after the fill",
                    stores_issued(port, line));
    endtask

    // a forward that overtakes the fill of the tile's own GET is parked until the fill and its request are done
    task race_parked(int port, int tag, int kind);
      bit [33:0] line = line_of(tag, 5 + kind);
      int tag_other;
      phase($sformatf("race: forward before the fill, kind %0d", kind));
      if (kind == 2) begin
        other(port, OTHER_GETS, line);
        load(port, va_of(line, 0));
        wait_idle(port);
      end
      hold_vc2[port] = 1;
      if (kind == 0)
        load(port, va_of(line, 2));
      else
        store(port, va_of(line, 2), 16'h0FF0);
      wait_state(port, line, D_OWN, "GET ordered");
      tag_other = other_start(port, kind == 0 ? OTHER_GETS : OTHER_GETM, line, 0,
                              kind == 0 ? 0 : stores_issued(port, line));
      sys_wait(60);
      if (mesh_done.exists(tag_other))
        fail($sformatf("port %0d: a forward was answered before the fill it overtook", port));
      hold_vc2[port] = 0;
      wait_tag(tag_other, "parked forward");
      wait_idle(port);
      fab_wait(30);
      if (kind == 0)
        expect_soft_present(port, va_of(line, 2), "FWD_GETS after DATA_E");
      else
        expect_soft_absent(port, line, "FWD_GETM after DATA_M");
    endtask

    // store against a snoop to the same line, over a range of offsets
    task race_store_snoop(int port, int tag, int offset, bit forward_gets);
      bit [33:0] target = line_of(tag + offset, 20);
      bit [33:0] blocker = line_of(tag + offset, 40);
      tile_msg_t message;
      phase($sformatf("race: store against a snoop, offset %0d", offset));
      store(port, va_of(target, 0), 16'hFFFF);
      wait_idle(port);
      block_port(port, blocker, message);
      store(port, va_of(target, 1), 16'h3C3C);
      store(port, va_of(target, 1), 16'h00FF);
      load(port, va_of(target, 1));
      wait_accepted(port);
      release_port(port, blocker, message);
      sys_wait(offset);
      other(port, forward_gets ? OTHER_GETS : OTHER_GETM, target, 0);
      wait_idle(port);
      wait_quiet(port);
    endtask

    // three stores to different beats, then loads, back to back behind a released miss
    task race_store_burst(int port, int tag);
      bit [33:0] target = line_of(tag, 21);
      bit [33:0] blocker = line_of(tag, 41);
      tile_msg_t message;
      phase("race: three stores and loads back to back");
      store(port, va_of(target, 3), 16'hFFFF);
      wait_idle(port);
      block_port(port, blocker, message);
      store(port, va_of(target, 0), 16'hF00F);
      store(port, va_of(target, 1), 16'h0FF0);
      store(port, va_of(target, 2), 16'hFFFF);
      load(port, va_of(target, 0));
      load(port, va_of(target, 1));
      load(port, va_of(target, 2));
      store(port, va_of(target, 2), 16'h8001);
      load(port, va_of(target, 2));
      wait_accepted(port);
      release_port(port, blocker, message);
      wait_idle(port);
      bounded_snoop(port, OP_FWD_GETS, target, OP_DATA_RSP, "forward after a store burst",
                    stores_issued(port, target));
    endtask

    // a snoop, a fill and fabric hits to other sets in consecutive cycles
    task race_tag_port(int port, int tag, int offset, bit forward);
      bit [33:0] shared = line_of(tag + offset, 50);
      bit [33:0] blocker = line_of(tag + offset, 42);
      bit [33:0] hits [3];
      tile_msg_t message;
      phase($sformatf("race: snoop, fill and hits in consecutive cycles, offset %0d", offset));
      for (int k = 0; k < 3; k++)
        hits[k] = line_of(tag + offset, 51 + k);
      if (forward)
        store(port, va_of(shared, 0), 16'hFFFF);
      else begin
        other(port, OTHER_GETS, shared);
        load(port, va_of(shared, 0));
      end
      for (int k = 0; k < 3; k++)
        load(port, va_of(hits[k], k));
      wait_idle(port);
      block_port(port, blocker, message);
      load(port, va_of(hits[0], 1));
      store(port, va_of(hits[1], 2), 16'h1111);
      load(port, va_of(hits[2], 3));
      load(port, va_of(hits[1], 2));
      wait_accepted(port);
      release_port(port, blocker, message);
      sys_wait(offset);
      other(port, OTHER_GETM, shared, 0);
      wait_idle(port);
      wait_quiet(port);
    endtask

    // synonyms through two pages mapped to one frame
    task race_synonym(int port);
      bit [26:0] page_a = 27'h0123401;
      bit [26:0] page_b = 27'h0555502;
      bit [27:0] frame = 28'h0ABC00;
      bit [34:0] va_a = {page_a, 6'd9, 2'd0};
      bit [34:0] va_b = {page_b, 6'd9, 2'd0};
      fab_req_t request;
      phase("race: synonyms with a load and a store");
      set_ctrl(ctrl_mirror | (32'h10 << port));
      tlb_map(port, 0, page_a, {1'b1, 1'b1, 1'b1, frame});
      tlb_map(port, 1, page_b, {1'b1, 1'b1, 1'b1, frame});
      load(port, va_a);
      wait_idle(port);
      request = make_request(port, 0, va_b + 35'd1, 0, X_OK);
      request.check_absent = 1;
      request.absent_va = va_a[34:2];
      issue(port, request);
      wait_idle(port);
      request = make_request(port, 1, va_a, 16'h00F0, X_OK);
      request.check_absent = 1;
      request.absent_va = va_b[34:2];
      issue(port, request);
      wait_idle(port);
      load(port, va_a + 35'd1);
      wait_idle(port);
      request = make_request(port, 1, va_b + 35'd2, 16'hFFFF, X_OK);
      request.check_absent = 1;
      request.absent_va = va_a[34:2];
      issue(port, request);
      wait_idle(port);
      fab_wait(30);
      soft_check(port);

      // with forwarding off the fabric keeps no soft cache, and nothing may be sent
      soft_enabled[port] = 0;
      soft_invalidate_all(port);
      set_ctrl(ctrl_mirror & ~(32'h4 << port));
      sys_wait(3100);
      load(port, va_a + 35'd3);
      store(port, va_b + 35'd3, 16'hFFFF);
      load(port, va_a + 35'd3);
      wait_idle(port);
      fab_wait(30);
      set_ctrl(ctrl_mirror | (32'h4 << port));
      other(port, OTHER_GETM, {frame, 6'd9});
      soft_enabled[port] = 1;
      set_ctrl(ctrl_mirror & ~(32'h10 << port));
    endtask

    // flits that the protocol does not allow are dropped, and a slot they took is credited back
    task race_bad_flits(int port, int tag);
      bit [3:0] ops [7] = '{OP_UPG_ACK, OP_DATA_E, OP_INV, OP_INV, OP_DATA_S, OP_PUT_ACK, OP_FWD_GETS};
      bit [1:0] vcs [7] = '{2'd2, 2'd2, 2'd0, 2'd3, 2'd1, 2'd2, 2'd2};
      phase("race: flits the protocol does not allow");
      load(port, va_of(line_of(tag, 5), 0));
      wait_idle(port);
      for (int i = 0; i < 7; i++) begin
        int beats = ops[i] == OP_DATA_E ? 4 : 1;
        for (int b = 0; b < beats; b++) begin
          mesh_cmd_t command = blank_command(C_RAW);
          command.op = ops[i];
          command.id = 4'(vcs[i]);
          command.version = 3;
          command.min_applied = b;
          command.line = line_of(tag, 5);
          mesh_cmds[port].push_back(command);
        end
      end
      wait_quiet(port);
      sys_wait(50);
      wait_quiet(port);
      load(port, va_of(line_of(tag, 5), 1));
      load(port, va_of(line_of(tag, 6), 1));
      wait_idle(port);
      bounded_snoop(port, OP_FWD_GETS, line_of(tag, 5), OP_DOWN_ACK, "after dropped flits", 0);
    endtask

    // an invalidation burst into a response stream (response FIFO overflow)
    task race_burst(int port, int tag, int loads);
      phase($sformatf("race: invalidation burst into a response stream, %0d loads", loads));
      for (int k = 0; k < 40; k++)
        other(port, OTHER_GETS, line_of(tag, k));
      for (int k = 0; k < 40; k++)
        load(port, va_of(line_of(tag, k), k % 4));
      for (int k = 40; k < 56; k++)
        load(port, va_of(line_of(tag, k), 0));
      wait_idle(port);
      quiesce();
      for (int i = 0; i < loads; i++)
        load(port, va_of(line_of(tag, 40 + i % 16), i % 4));
      fab_wait(20);
      for (int k = 0; k < 40; k++)
        other(port, OTHER_GETM, line_of(tag, k), 0);
      wait_idle(port);
      quiesce();
    endtask

    // An upgrade, and with parked set a FWD_GETM parked before it, answered while a backlog of stores to E lines
    // streams through the port and an INV to an S line arrives gap cycles before UPG_ACK (after it for a negative
    // gap). The stores, the INV and the upgrade change tag rows in a row, so the tag write buffer is full when
    // UPG_ACK or the parked forward wants stage A. A row lost there leaves a line in the wrong state, which the
    // FWD_GETMs and loads at the end show.
    task race_upgrade_stream(int port, int tag, int delay, int gap, bit parked);
      bit [33:0] shared = line_of(tag, 60);
      bit [33:0] blocker = line_of(tag, 61);
      bit [33:0] victim = line_of(tag, 62);
      bit [33:0] hits [6];
      tile_msg_t message;
      tile_msg_t upgrade;
      mesh_cmd_t forward;
      int inv_tag;
      phase($sformatf("race: upgrade into a stream of tag-row changes, delay %0d, gap %0d, parked forward %0d", delay,
                      gap, parked));
      for (int k = 0; k < 6; k++)
        hits[k] = line_of(tag, 10 + k);
      other(port, OTHER_GETS, shared);
      other(port, OTHER_GETS, victim);
      load(port, va_of(shared, 0));
      load(port, va_of(victim, 2));
      for (int k = 0; k < 6; k++)
        load(port, va_of(hits[k], k % 4));
      wait_idle(port);

      set_manual(port, shared, 1);
      set_manual(port, blocker, 1);
      load(port, va_of(blocker, 0));
      store(port, va_of(shared, 1), 16'h0FF0);
      load(port, va_of(blocker, 1));
      for (int k = 0; k < 6; k++) begin
        store(port, va_of(hits[k], (k + 1) % 4), 16'hFFFF);
        load(port, va_of(hits[5 - k], k % 4));
      end
      expect_request(port, OP_GETS, blocker, message);
      expect_request(port, OP_GETM, shared, upgrade);
      if (parked) begin
        forward = blank_command(C_SNOOP);
        forward.op = OP_FWD_GETM;
        forward.line = shared;
        forward.allowed = answer_mask(OP_DATA_RSP);
        forward.min_applied = stores_issued(port, shared);
        mesh_cmds[port].push_back(forward);
        sys_wait(30);
        if (mesh_done.exists(forward.tag))
          fail($sformatf("port %0d: a FWD_GETM was answered before the UPG_ACK it overtook", port));
      end
      home_process(port, message);
      inv_tag = snoop_later(port, OP_INV, victim, answer_mask(OP_INV_ACK), 0, gap > 0 ? delay : delay - gap);
      void'(respond_later(port, OP_UPG_ACK, upgrade.id, shared, gap > 0 ? delay + gap : delay));
      wait_tag(inv_tag, "INV into the stream");
      set_manual(port, shared, 0);
      set_manual(port, blocker, 0);
      if (parked)
        wait_tag(forward.tag, "parked FWD_GETM");
      wait_idle(port);

      // every line goes to the other cache, and the stored ones must come back with their stores
      for (int k = 0; k < 6; k++)
        other(port, OTHER_GETM, hits[k], 0);
      if (!parked)
        other(port, OTHER_GETM, shared, 0);
      other(port, OTHER_GETM, blocker, 0);
      other(port, OTHER_GETM, victim, 0);
      wait_quiet(port);
      load(port, va_of(victim, 2));
      load(port, va_of(shared, 3));
      wait_idle(port);
    endtask

    // Replacement is an invalid way first, else the tree PLRU of the design. The bench sees no ways, only the line
    // that a miss evicts, so it checks what every 4-way tree PLRU gives: no eviction while the set has an invalid
    // way, and never one of the two lines used last. A fill counts as a use of its way.
    task expect_eviction(int port, int count, bit [33:0] recent, bit [33:0] earlier, string label);
      if (put_seen[port].size() != count)
        fail($sformatf("port %0d %s: %0d evictions, expected %0d", port, label, put_seen[port].size(), count));
      else if (count == 1 && (put_seen[port][0] == recent || put_seen[port][0] == earlier))
        fail($sformatf("port %0d %s: line %s evicted, one of the two used last", port, label,
                       hex_line(put_seen[port][0])));
      else
        pass_check();
      put_seen[port].delete();
    endtask

    task plru_case(int port, int tag, int set);
      bit [33:0] lines [8];
      int answer;
      int latency;
      phase($sformatf("port %0d victim choice in set %0d", port, set));
      for (int k = 0; k < 8; k++)
        lines[k] = line_of(tag + k * 32'h40000, set);
      wait_quiet(port);
      put_seen[port].delete();
      for (int k = 0; k < 4; k++) begin
        load(port, va_of(lines[k], k));
        wait_idle(port);
      end
      wait_quiet(port);
      expect_eviction(port, 0, 0, 0, "four fills into an empty set");

      set_forbid(port, lines[2], 1);
      set_forbid(port, lines[0], 1);
      load(port, va_of(lines[2], 1));
      wait_idle(port);
      load(port, va_of(lines[0], 3));
      wait_idle(port);
      set_forbid(port, lines[2], 0);
      set_forbid(port, lines[0], 0);
      load(port, va_of(lines[4], 0));
      wait_idle(port);
      wait_quiet(port);
      expect_eviction(port, 1, lines[0], lines[2], "miss after two hits");
      load(port, va_of(lines[5], 2));
      wait_idle(port);
      wait_quiet(port);
      expect_eviction(port, 1, lines[4], lines[0], "miss after a fill");

      snoop(port, OP_INV, lines[4], answer_mask(OP_INV_ACK), 0, 0, answer, latency);
      load(port, va_of(lines[6], 1));
      wait_idle(port);
      wait_quiet(port);
      expect_eviction(port, 0, 0, 0, "miss after an INV emptied a way");
      load(port, va_of(lines[7], 3));
      wait_idle(port);
      wait_quiet(port);
      expect_eviction(port, 1, lines[6], lines[5], "miss after a fill into the emptied way");
    endtask

    task test_races();
      home_delay_max[0] = 0;
      home_delay_max[1] = 0;
      setup_tile(32'h0F);
      fork
        begin
          race_use_once(0, 32'h500);
          race_inv_before_fill(0, 32'h500, 0, 0);
          race_inv_before_fill(0, 32'h500, 1, 0);
          race_inv_before_fill(0, 32'h500, 1, 1);
          race_parked(0, 32'h500, 0);
          race_parked(0, 32'h500, 1);
          race_parked(0, 32'h500, 2);
          for (int offset = 0; offset < 24; offset++)
            race_store_snoop(0, 32'h600, offset, offset % 3 == 2);
          race_store_burst(0, 32'h680);
          for (int offset = 0; offset < 16; offset++)
            race_tag_port(0, 32'h700, offset, offset % 2);
          for (int offset = 0; offset < 24; offset++)
            race_upgrade_stream(0, 32'hE00 + offset, 8 + offset, offset % 2 ? -2 - offset % 3 : 2 + offset % 3,
                                offset % 2);
          plru_case(0, 32'hE40, 17);
        end
        begin
          race_synonym(1);
          writeback_case(1, 32'h540, 30, 1, 0, OP_FWD_GETM, 0, 0);
          writeback_case(1, 32'h540, 31, 1, 0, OP_FWD_GETS, OP_INV, 0);
          race_store_burst(1, 32'h690);
          mshr_gets_case(1, line_of(32'h560, 33), 0);
          mshr_upgrade_case(1, line_of(32'h560, 34), 0);
          for (int offset = 0; offset < 24; offset++)
            race_upgrade_stream(1, 32'hE00 + offset, 8 + offset, offset % 2 ? 2 + offset % 3 : -2 - offset % 3,
                                (offset + 1) % 2);
          plru_case(1, 32'hE40, 17);
        end
      join
      quiesce();
      race_bad_flits(1, 32'h7F0);
      race_burst(1, 32'h800, 400);
      fab_period = 50.0;
      race_burst(1, 32'h840, 60);
      fab_period = 2.857;
      run_model_cases();
      quiesce();
      sweep_port(0);
      sweep_port(1);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // TLB

    function bit [30:0] tlb_word_of(bit [27:0] frame, bit read, bit write);
      return {1'b1, write, read, frame};
    endfunction

    task expect_fault(int port, bit [26:0] page, bit op, bit [3:0] id);
      longint start = now_ps();
      bit [31:0] status;
      do begin
        reg_read(A_IRQ_STATUS, status);
        if (now_ps() - start > 10000000) begin
          fail($sformatf("port %0d: page fault not raised", port));
          return;
        end
      end while (!status[port]);
      reg_expect(A_FAULT_VA + 16'(64 * port), 32'(page));
      reg_expect(A_FAULT_INFO + 16'(64 * port), {23'b0, 1'b1, id, 3'b0, op});
    endtask

    // every index reads as the mirror has it, 0 past the table
    task expect_table(int port);
      for (int i = 0; i < 32; i++) begin
        reg_write(A_TLB_INDEX + 16'(64 * port), 32'(i));
        reg_expect(A_TLB_VPN + 16'(64 * port), i < tlb_entries ? 32'(tlb_vpn[port][i]) : 32'h0);
        reg_expect(A_TLB_PPN + 16'(64 * port), i < tlb_entries ? 32'(tlb_word[port][i]) : 32'h0);
      end
    endtask

    task test_tlb();
      bit [26:0] base = 27'h0040000;
      // The readback maps indices 0 to 7, the whole table, so later mappings rewrite its top two entries.
      int last = tlb_entries - 1;
      int past [3] = '{tlb_entries, 20, 31};
      fab_req_t request;
      setup_tile(32'h3F);

      phase("table readback");
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 8; i++)
          tlb_map(p, i, base + 27'(i), tlb_word_of(28'h0100000 + 28'(16 * i + p), 1, i != 5));
      for (int i = 0; i < 8; i++) begin
        reg_write(A_TLB_INDEX + 16'h40, 32'(i));
        reg_expect(A_TLB_VPN + 16'h40, 32'(base + 27'(i)));
        reg_expect(A_TLB_PPN + 16'h40, 32'(tlb_word_of(28'h0100000 + 28'(16 * i + 1), 1, i != 5)));
      end
      expect_table(0);
      expect_table(1);

      phase("mapped traffic on both ports");
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 32; i++)
          if (i % 3 == 0 && (i % 8) != 5)
            store(p, {base + 27'(i % 8), 6'(i), 2'(i % 4)}, 16'hFFFF);
          else
            load(p, {base + 27'(i % 8), 6'(i), 2'(i % 4)});
      wait_idle(0);
      wait_idle(1);

      phase("a miss: later requests wait, the fault is reported, and a retry after the TLB write completes it");
      reg_write(A_IRQ_MASK, 32'h3);
      request = make_request(0, 0, {base + 27'd12, 6'd3, 2'd1}, 0, X_FAULT);
      issue(0, request);
      load(0, {base + 27'd1, 6'd4, 2'd0});
      store(0, {base + 27'd2, 6'd5, 2'd0}, 16'h00FF);
      for (int i = 0; i < 16; i++)
        load(1, {base + 27'd3, 6'(i), 2'd2});
      expect_fault(0, base + 27'd12, 0, request.id);
      sys_wait(300);
      if (fab_outstanding[0] != 3)
        fail($sformatf("port 0: %0d requests outstanding behind a page fault, expected 3", fab_outstanding[0]));
      wait_idle(1);
      irq_check();
      if (!vif.reg_irq)
        fail("reg_irq low with a fault pending and unmasked");

      // a mapping past the table is ignored
      tlb_map(0, tlb_entries, base + 27'd12, tlb_word_of(28'h0200012, 1, 1));
      reg_write(A_FAULT_CMD, 32'h1);
      sys_wait(200);
      expect_fault(0, base + 27'd12, 0, request.id);
      if (fab_outstanding[0] != 3)
        fail($sformatf("port 0: %0d requests outstanding after a mapping past the table, expected 3",
                       fab_outstanding[0]));
      tlb_map(0, last, base + 27'd12, tlb_word_of(28'h0200012, 1, 1));
      reg_write(A_FAULT_CMD, 32'h1);
      wait_idle(0);
      reg_expect(A_IRQ_STATUS, 32'h0);
      irq_check();

      phase("a store without W is aborted: an error response, and the port goes on");
      request = make_request(0, 1, {base + 27'd5, 6'd7, 2'd3}, 16'hFFFF, X_FAULT);
      issue(0, request);
      load(0, {base + 27'd6, 6'd8, 2'd0});
      expect_fault(0, base + 27'd5, 1, request.id);
      reg_write(A_FAULT_CMD, 32'h2);
      wait_idle(0);
      reg_expect(A_IRQ_STATUS, 32'h0);
      reg_expect(A_FAULT_INFO, 32'h0, 32'h100);

      phase("a load without R faults again when retried unchanged, and completes after the fix");
      tlb_map(1, last, base + 27'd9, tlb_word_of(28'h0300009, 0, 1));
      request = make_request(1, 0, {base + 27'd9, 6'd10, 2'd1}, 0, X_FAULT);
      issue(1, request);
      expect_fault(1, base + 27'd9, 0, request.id);
      reg_write(A_FAULT_CMD + 16'h40, 32'h1);
      sys_wait(200);
      expect_fault(1, base + 27'd9, 0, request.id);
      reg_write(A_FAULT_CMD + 16'h40, 32'h3);
      reg_write(A_FAULT_CMD, 32'h1);
      sys_wait(100);
      reg_expect(A_IRQ_STATUS, 32'h2);
      tlb_map(1, last, base + 27'd9, tlb_word_of(28'h0300009, 1, 1));
      reg_write(A_FAULT_CMD + 16'h40, 32'h1);
      wait_idle(1);
      reg_expect(A_IRQ_STATUS, 32'h0);

      phase("both ports faulting at once, cleared one by one");
      request = make_request(0, 1, {base + 27'd20, 6'd1, 2'd0}, 16'h0001, X_FAULT);
      issue(0, request);
      request = make_request(1, 0, {base + 27'd21, 6'd1, 2'd0}, 0, X_FAULT);
      issue(1, request);
      sys_wait(300);
      reg_expect(A_IRQ_STATUS, 32'h3);
      reg_write(A_FAULT_CMD, 32'h2);
      sys_wait(50);
      reg_expect(A_IRQ_STATUS, 32'h2);
      tlb_map(1, last - 1, base + 27'd21, tlb_word_of(28'h0300021, 1, 0));
      reg_write(A_FAULT_CMD + 16'h40, 32'h1);
      wait_idle(0);
      wait_idle(1);
      reg_write(A_IRQ_MASK, 32'h0);

      phase("of two entries with one VPN, the lower index wins");
      tlb_map(0, last, base + 27'd30, tlb_word_of(28'h0400030, 1, 1));
      tlb_map(0, last - 1, base + 27'd30, tlb_word_of(28'h0500030, 1, 1));
      store(0, {base + 27'd30, 6'd2, 2'd0}, 16'hFFFF);
      load(0, {base + 27'd30, 6'd2, 2'd0});
      wait_idle(0);

      phase("TLB disabled: the physical address is the virtual one");
      set_ctrl(32'h1F);
      for (int i = 0; i < 8; i++)
        load(1, {27'h7000000 + 27'(i), 6'(i), 2'(i % 4)});
      store(1, {27'h7000001, 6'd1, 2'd1}, 16'hFF00);
      load(1, {27'h7000001, 6'd1, 2'd1});
      wait_idle(1);

      phase("a disabled port answers with errors, and enabling it again restores service");
      set_ctrl(32'h1E);
      for (int i = 0; i < 4; i++)
        load(0, {base + 27'd1, 6'(i), 2'd0}, X_ERROR);
      store(0, {base + 27'd1, 6'd9, 2'd0}, 16'hFFFF, X_ERROR);
      wait_idle(0);
      set_ctrl(32'h1F);
      load(0, {base + 27'd1, 6'd0, 2'd0});
      wait_idle(0);

      // A store refused in the TLB stage must not hold a store-buffer entry, so stores after six of them go on.
      phase("port 1 disabled: error loads and stores while port 0 works, then port 1 again");
      set_ctrl(32'h1D);
      for (int i = 0; i < 6; i++) begin
        store(1, {27'h7100000 + 27'(i), 6'(i), 2'(i % 4)}, 16'hFFFF, X_ERROR);
        load(1, {27'h7100000 + 27'(i), 6'(i), 2'(i % 4)}, X_ERROR);
        load(0, {base + 27'd1, 6'(i), 2'(i % 4)});
      end
      wait_idle(1, 20000);
      wait_idle(0);
      set_ctrl(32'h1F);
      for (int i = 0; i < 6; i++) begin
        store(1, {27'h7100000 + 27'(i), 6'(i), 2'(i % 4)}, 16'h0FF0);
        load(1, {27'h7100000 + 27'(i), 6'(i), 2'(i % 4)});
      end
      wait_idle(1, 20000);

      // Refused requests need no tag read, so they pass stage A while INVs hold tag rows in flight.
      phase("port 1 disabled: error requests during an invalidation burst");
      for (int round = 0; round < 4; round++) begin
        bit [31:0] tag = 32'hB00 + 32'(64 * round);
        share_lines(1, tag, 40);
        set_ctrl(32'h1D);
        fork
          begin
            fab_wait(round);
            for (int k = 0; k < 40; k++)
              other(1, OTHER_GETM, line_of(tag, k), 0);
          end
          for (int i = 0; i < 30; i++)
            if (i % 2 == 0)
              load(1, va_of(line_of(tag + 32'h20, i), i % 4), X_ERROR);
            else
              store(1, va_of(line_of(tag + 32'h20, i), i % 4), 16'hFFFF, X_ERROR);
        join
        wait_idle(1, 20000);
        wait_quiet(1);
        set_ctrl(32'h1F);
      end

      phase("port 1 aborts: a store and a load aborted with requests queued behind them");
      set_ctrl(32'h3F);
      for (int n = 0; n < 2; n++) begin
        request = make_request(1, n == 0, {base + 27'd40, 6'(n), 2'd1}, 16'hFFFF, X_FAULT);
        issue(1, request);
        for (int i = 0; i < 4; i++)
          if (i % 2 == 0)
            store(1, {base + 27'd3, 6'(i), 2'(i % 4)}, 16'hF00F);
          else
            load(1, {base + 27'd3, 6'(i), 2'(i % 4)});
        expect_fault(1, base + 27'd40, n == 0, request.id);
        reg_write(A_FAULT_CMD + 16'h40, 32'h2);
        wait_idle(1, 20000);
      end
      reg_expect(A_IRQ_STATUS, 32'h0);
      set_ctrl(32'h0F);
      phase("an index past the table selects no entry");
      expect_table(0);
      foreach (past[k]) begin
        reg_write(A_TLB_INDEX, 32'(past[k]));
        reg_write(A_TLB_VPN, 32'h1234);
        reg_write(A_TLB_PPN, 32'h7FFFFFFF);
        reg_expect(A_TLB_PPN, 32'h0);
        reg_expect(A_TLB_VPN, 32'h0);
      end
      reg_write(A_TLB_INDEX, 32'hFFFFFFE3);
      reg_expect(A_TLB_INDEX, 32'h3);
      reg_expect(A_TLB_VPN, 32'(base + 27'd3));
      expect_table(0);
      race_synonym(1);
      quiesce();
      sweep_port(0);
      sweep_port(1);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // register block

    task expect_down(bit [2:0] kind, bit [12:0] address, bit [31:0] data);
      down_t message;
      message.kind = kind;
      message.addr = address;
      message.data = data;
      down_expect.push_back(message);
    endtask

    task fabric_push(int index, bit [31:0] data, bit bad_parity = 0, bit without_credit = 0);
      up_t message;
      message.kind = 2'd0;
      message.index = 1'(index);
      message.data = data;
      message.bad_parity = bad_parity;
      message.without_credit = without_credit;
      up_queue.push_back(message);
    endtask

    task token_push(int index, bit bad_parity = 0, bit without_credit = 0);
      up_t message;
      message.kind = 2'd1;
      message.index = 1'(index);
      message.data = $urandom;
      message.bad_parity = bad_parity;
      message.without_credit = without_credit;
      up_queue.push_back(message);
    endtask

    task wait_up_sent(int limit_ns = 50000);
      longint start = now_ps();
      while (up_queue.size() > 0) begin
        @(posedge vif.clk_fab);
        if (now_ps() - start > longint'(limit_ns) * 1000) begin
          fail("up-channel messages not sent");
          up_queue.delete();
          break;
        end
      end
      fab_wait(8);
      sys_wait(20);
    endtask

    task send_reply(bit seq, bit [31:0] data, bit bad_parity = 0);
      reply_t reply;
      reply.seq = seq;
      reply.data = data;
      reply.bad_parity = bad_parity;
      reply.delay = 0;
      reply_queue.push_back(reply);
    endtask

    function bit [15:0] soft_address(int word);
      return A_SOFT | 16'(word << 2);
    endfunction

    task soft_read(int word, int expect_error = 0, bit sent = 1);
      bit [31:0] value;
      if (sent)
        expect_down(D_SOFT_READ, 13'(word), 0);
      reg_read(soft_address(word), value, expect_error);
      if (expect_error == 0 && value != soft_value(word))
        fail($sformatf("soft register %0d reads %h, expected %h", word, value, soft_value(word)));
    endtask

    task soft_write(int word, bit [31:0] data, int expect_error = 0, bit sent = 1);
      if (sent)
        expect_down(D_SOFT_WRITE, 13'(word), data);
      reg_write(soft_address(word), data, expect_error);
    endtask

    // a waiting access that must end with the timeout, after TIMEOUT vif.clk_sys cycles and not much later
    task timed_out(bit write, bit [15:0] address, bit [31:0] data);
      bit [31:0] value;
      bit error;
      longint start = vif.sys_count;
      longint cycles;
      reg_access(write, address, data, value, error);
      cycles = vif.sys_count - start;
      check_result(write ? "write" : "read", address, write, value, error, E_TIMEOUT);
      if (cycles < longint'(timeout_mirror) || cycles > longint'(timeout_mirror) + 150)
        fail($sformatf("access to %04h timed out after %0d cycles with TIMEOUT %0d", address, cycles, timeout_mirror));
    endtask

    task wait_credits(int limit_ns = 20000);
      longint start = now_ps();
      while (cpu_credit[0] != 8 || cpu_credit[1] != 8 || fabric_fifo[0].size() != 0 || fabric_fifo[1].size() != 0) begin
        @(posedge vif.clk_fab);
        if (now_ps() - start > longint'(limit_ns) * 1000) begin
          fail($sformatf("register channel credits do not settle: CPU %0d %0d, fabric copies %0d %0d", cpu_credit[0],
                         cpu_credit[1], fabric_fifo[0].size(), fabric_fifo[1].size()));
          break;
        end
      end
      fab_wait(10);
      sys_wait(20);
    endtask

    task fill_cpu_fifo(int index, int count);
      for (int k = 0; k < count; k++)
        fabric_push(index, $urandom);
      wait_up_sent();
    endtask

    task drain_cpu_fifo(int index, int count);
      for (int k = 0; k < count; k++) begin
        if (cpu_words[index].size() == 0) begin
          fail($sformatf("CPU-bound FIFO %0d: nothing left to read", index));
          return;
        end
        reg_expect(A_TO_CPU + 16'(4 * index), cpu_words[index].pop_front());
      end
    endtask

    task test_regs();
      bit [31:0] value;
      bit [15:0] read_only [13] = '{A_ID, A_IRQ_STATUS, A_ERROR, A_FAULT_VA, A_FAULT_INFO, A_FAULT_VA + 16'h40,
                                    A_FAULT_INFO + 16'h40, A_TO_CPU, A_TO_CPU + 16'h4, A_TOKEN, A_TOKEN + 16'h4,
                                    A_CPU_COUNT, A_CPU_COUNT + 16'h4};
      bit [15:0] unmapped [18] = '{16'h0020, 16'h00FC, 16'h0118, 16'h013C, 16'h0180, 16'h0200, 16'h0FFC, 16'h1020,
                                   16'h103C, 16'h1048, 16'h1058, 16'h1068, 16'h1078, 16'h1080, 16'h10FC, 16'h2000,
                                   16'h7FFC, 16'h0158};

      phase("reset values");
      reg_expect(A_ID, 32'h5FCA0001);
      reg_expect(16'h0003, 32'h5FCA0001);
      reg_expect(A_CTRL, 0);
      reg_expect(A_HOME_NODE, 0);
      reg_expect(A_TIMEOUT, 1024);
      reg_expect(A_IRQ_STATUS, 0);
      reg_expect(A_IRQ_MASK, 0);
      reg_expect(A_FENCE, 0);
      reg_expect(A_ERROR, 0);
      for (int p = 0; p < 2; p++) begin
        reg_expect(A_TLB_INDEX + 16'(64 * p), 0);
        reg_expect(A_TLB_VPN + 16'(64 * p), 0);
        reg_expect(A_TLB_PPN + 16'(64 * p), 0);
        reg_expect(A_FAULT_VA + 16'(64 * p), 0);
        reg_expect(A_FAULT_INFO + 16'(64 * p), 0);
      end
      for (int i = 0; i < 8; i++)
        reg_expect(A_PLAIN + 16'(4 * i), 0);
      for (int j = 0; j < 2; j++) begin
        reg_expect(A_TO_FABRIC + 16'(4 * j), 8);
        reg_expect(A_CPU_COUNT + 16'(4 * j), 0);
        reg_expect(A_TOKEN + 16'(4 * j), 0);
      end

      phase("field widths");
      reg_write(A_CTRL, 32'hFFFFFFFF);
      reg_expect(A_CTRL, 32'h3F);
      reg_write(A_CTRL, 32'h0);
      reg_write(A_HOME_NODE, 32'hFFFFFFFF);
      reg_expect(A_HOME_NODE, 32'h3F3F);
      reg_write(A_TIMEOUT, 32'hFFFFFFFF);
      reg_expect(A_TIMEOUT, 32'hFFFF);
      reg_write(A_TIMEOUT, 32'd1024);
      reg_write(A_IRQ_MASK, 32'hFFFFFFFF);
      reg_expect(A_IRQ_MASK, 32'h7);
      irq_check();
      reg_write(A_IRQ_MASK, 32'h0);
      reg_write(A_TLB_INDEX + 16'h40, 32'hFFFFFFFF);
      reg_expect(A_TLB_INDEX + 16'h40, 32'h1F);
      reg_expect(A_TLB_PPN + 16'h40, 32'h0);
      reg_write(A_FENCE, 32'hFFFFFFFE);
      reg_expect(A_FENCE, 32'h0);

      phase("read-only, write-only and unmapped addresses");
      foreach (read_only[i])
        reg_write(read_only[i], 32'h1, E_NOTALLOW);
      reg_read(A_FAULT_CMD, value, E_NOTALLOW);
      reg_read(A_FAULT_CMD + 16'h40, value, E_NOTALLOW);
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value, E_UNMAPPED);
        reg_write(unmapped[i], 32'h5, E_UNMAPPED);
      end
      reg_expect(A_ID, 32'h5FCA0001);

      setup_tile(32'h0F);

      phase("plain registers");
      for (int i = 0; i < 8; i++) begin
        bit [31:0] data = $urandom;
        expect_down(D_PLAIN, 13'(i), data);
        reg_write(A_PLAIN + 16'(4 * i), data);
      end
      for (int i = 0; i < 8; i++)
        reg_expect(A_PLAIN + 16'(4 * i), plain_mirror[i]);

      phase("fabric-bound FIFO: eight credits, then a push that waits for a credit return");
      fabric_pop_percent = 0;
      for (int k = 0; k < 8; k++) begin
        bit [31:0] data = $urandom;
        expect_down(D_PUSH, 13'd0, data);
        reg_write(A_TO_FABRIC, data);
      end
      reg_expect(A_TO_FABRIC, 0);
      reg_expect(A_TO_FABRIC + 16'h4, 8);
      begin
        bit done = 0;
        bit [31:0] data = $urandom;
        expect_down(D_PUSH, 13'd0, data);
        fork
          begin
            reg_write(A_TO_FABRIC, data);
            done = 1;
          end
          begin
            sys_wait(400);
            if (done)
              fail("a push without a credit completed");
            fabric_pop_percent = 100;
          end
        join
      end
      wait_credits();
      reg_expect(A_TO_FABRIC, 8);

      phase("and one that times out, with no effect and no fence");
      reg_write(A_TIMEOUT, 32'd200);
      fabric_pop_percent = 0;
      for (int k = 0; k < 8; k++) begin
        bit [31:0] data = $urandom;
        expect_down(D_PUSH, 13'd1, data);
        reg_write(A_TO_FABRIC + 16'h4, data);
      end
      timed_out(1, A_TO_FABRIC + 16'h4, 32'hDEAD0001);
      reg_expect(A_TO_FABRIC + 16'h4, 0);
      fabric_pop_percent = 100;
      wait_credits();
      reg_expect(A_TO_FABRIC + 16'h4, 8);
      reg_expect(A_FENCE, 0);
      reg_write(A_TIMEOUT, 32'd1024);

      phase("CPU-bound FIFO: full at 8, the ninth push waits for a credit in the fabric, drained in order");
      for (int k = 0; k < 9; k++)
        fabric_push(0, $urandom);
      fab_wait(40);
      sys_wait(20);
      reg_expect(A_CPU_COUNT, 8);
      if (up_queue.size() != 1)
        fail("the fabric pushed past its CPU-bound FIFO credits");
      drain_cpu_fifo(0, 9);
      reg_expect(A_CPU_COUNT, 0);

      phase("an empty read waits for the next push, and times out without one");
      begin
        bit [31:0] data = $urandom;
        fork
          reg_expect(A_TO_CPU + 16'h4, data);
          begin
            sys_wait(150);
            fabric_push(1, data);
          end
        join
        void'(cpu_words[1].pop_front());
      end
      reg_write(A_TIMEOUT, 32'd200);
      timed_out(0, A_TO_CPU + 16'h4, 0);
      reg_write(A_TIMEOUT, 32'd0);
      timed_out(0, A_TO_CPU + 16'h4, 0);
      reg_write(A_TIMEOUT, 32'd1024);
      reg_expect(A_FENCE, 0);
      wait_credits();

      phase("token counts up to 255");
      for (int k = 0; k < 255; k++)
        token_push(1);
      wait_up_sent();
      if (token_credit[1] != 0)
        fail("token credits not used up");
      token_push(1);
      fab_wait(20);
      reg_expect(A_TOKEN + 16'h4, 1);
      reg_expect(A_TOKEN, 0);
      wait_up_sent();
      reg_expect(A_TOKEN + 16'h4, 1);

      phase("a soft-register access in flight with a full CPU-bound FIFO and tokens at 255");
      fill_cpu_fifo(0, 8);
      reg_expect(A_CPU_COUNT, 8);
      reply_delay = 60;
      soft_read(17);
      soft_write(1234, 32'hA5A55A5A);
      soft_read(1234);
      reply_delay = 4;
      soft_read(8191);
      reg_expect(A_ERROR, 0);
      reg_expect(A_FENCE, 0);
      drain_cpu_fifo(0, 8);
      for (int k = 0; k < 6; k++)
        reg_expect(A_TOKEN + 16'h4, 1);
      wait_credits();
      if (token_credit[1] != 7)
        fail($sformatf("fabric holds %0d token credits after six reads, expected 7", token_credit[1]));

      phase("shadow and soft accesses go down in order");
      expect_down(D_PLAIN, 13'd3, 32'h33333333);
      reg_write(A_PLAIN + 16'hC, 32'h33333333);
      expect_down(D_PUSH, 13'd1, 32'h44444444);
      reg_write(A_TO_FABRIC + 16'h4, 32'h44444444);
      soft_write(77, 32'h55555555);
      expect_down(D_PLAIN, 13'd4, 32'h66666666);
      reg_write(A_PLAIN + 16'h10, 32'h66666666);
      soft_read(77);
      wait_credits();

      phase("a page fault makes waiting accesses end at once, and a soft access is held until repeated");
      begin
        fab_req_t request;
        bit [31:0] data = $urandom;
        set_ctrl(32'h1F);
        request = make_request(0, 0, {27'h0066000, 6'd1, 2'd0}, 0, X_FAULT);
        issue(0, request);
        expect_fault(0, 27'h0066000, 0, request.id);
        reg_read(A_TO_CPU + 16'h4, value, E_RETRY);
        fabric_pop_percent = 0;
        for (int k = 0; k < 8; k++) begin
          bit [31:0] word = $urandom;
          expect_down(D_PUSH, 13'd0, word);
          reg_write(A_TO_FABRIC, word);
        end
        reg_write(A_TO_FABRIC, data, E_RETRY);
        reg_expect(A_TO_FABRIC, 0);
        fabric_pop_percent = 100;
        wait_credits();

        reply_delay = 20;
        expect_down(D_SOFT_READ, 13'd300, 0);
        reg_read(soft_address(300), value, E_RETRY);
        soft_read(301, E_RETRY, 0);
        soft_write(302, 32'h1, E_RETRY, 0);
        fab_wait(60);
        reg_expect(soft_address(300), soft_value(300));

        reply_auto = 0;
        expect_down(D_SOFT_WRITE, 13'd400, 32'hCAFE0400);
        reg_write(soft_address(400), 32'hCAFE0400, E_RETRY);
        sys_wait(timeout_mirror + 200);
        reg_write(soft_address(400), 32'hCAFE0400, E_RETRY);
        soft_read(401, E_RETRY, 0);
        tlb_map(0, 0, 27'h0066000, tlb_word_of(28'h0066000, 1, 1));
        reg_write(A_FAULT_CMD, 32'h1);
        wait_idle(0);
        fork
          reg_write(soft_address(400), 32'hCAFE0400);
          begin
            fab_wait(30);
            send_reply(1'(soft_last_seq), 32'h0);
          end
        join
        reply_auto = 1;
        soft_read(401);
        set_ctrl(32'h0F);
      end
      reg_expect(A_FENCE, 0);
      reg_expect(A_ERROR, 0);
      wait_credits();

      phase("unmapped neighbours of mapped registers, one address bit at a time");
      unmapped_walk();

      phase("CPU-bound FIFOs used past the wrap of their pointers");
      for (int round = 0; round < 3; round++) begin
        fill_cpu_fifo(0, 5 + round);
        fill_cpu_fifo(1, 8 - round);
        reg_expect(A_CPU_COUNT, 32'(5 + round));
        reg_expect(A_CPU_COUNT + 16'h4, 32'(8 - round));
        for (int k = 0; k < 8; k++) begin
          if (k < 5 + round)
            drain_cpu_fifo(0, 1);
          if (k < 8 - round)
            drain_cpu_fifo(1, 1);
        end
      end
      reg_expect(A_CPU_COUNT, 0);
      reg_expect(A_CPU_COUNT + 16'h4, 0);
      wait_credits();

      phase("a soft access answered just inside its timeout, and one answered just after it");
      reg_write(A_TIMEOUT, 32'd300);
      soft_reply_at(600, 260, 0);
      soft_reply_at(601, 310, E_TIMEOUT);
      expect_fence(4);
      clear_fence();
      soft_read(602);

      phase("the timeout of a held soft access stops while a page fault is pending");
      held_timeout();
      reg_expect(A_FENCE, 0);
      reg_expect(A_ERROR, 0);
      wait_credits();
    endtask

    // the register map as the specification gives it, bits [1:0] aside
    function bit mapped_address(bit [15:0] address);
      bit [15:0] word = address & 16'hFFFC;
      if (word[15])
        return 1;
      if (word <= A_ERROR)
        return 1;
      for (int p = 0; p < 2; p++)
        if (word >= A_TLB_INDEX + 16'(64 * p) && word <= A_FAULT_CMD + 16'(64 * p))
          return 1;
      if (word >= A_PLAIN && word < A_PLAIN + 16'h20)
        return 1;
      return word == A_TO_FABRIC || word == A_TO_FABRIC + 16'h4 || word == A_TO_CPU || word == A_TO_CPU + 16'h4
             || word == A_TOKEN || word == A_TOKEN + 16'h4 || word == A_CPU_COUNT || word == A_CPU_COUNT + 16'h4;
    endfunction

    // Each address bit is flipped in turn on a few mapped registers. Every unmapped result must give code 1, so a
    // tile that drops or ties an address bit answers from the wrong register.
    task unmapped_walk();
      bit [15:0] mapped [6] = '{A_ID, A_TLB_VPN, A_TLB_PPN + 16'h40, A_PLAIN + 16'h1C, A_TO_FABRIC + 16'h4,
                                A_CPU_COUNT};
      bit [15:0] addresses [$];
      bit [31:0] value;
      foreach (mapped[m])
        for (int b = 2; b < 15; b++)
          if (!mapped_address(mapped[m] ^ 16'(1 << b)))
            addresses.push_back(mapped[m] ^ 16'(1 << b));
      if (addresses.size() < 40)
        fail($sformatf("only %0d unmapped neighbours of mapped registers", addresses.size()));
      foreach (addresses[i]) begin
        reg_read(addresses[i], value, E_UNMAPPED);
        reg_write(addresses[i], $urandom, E_UNMAPPED);
      end

      // At 5 ns the clk_sys side copies an access before the next clk_reg edge. A faster register clock makes the
      // copy come after it, so the reads below also need the front end to hold the address as it sent it.
      reg_wait(2);
      reg_period = 2.5;
      reg_wait(2);
      foreach (addresses[i])
        reg_read(addresses[i], value, E_UNMAPPED);
      reg_expect(A_ID, 32'h5FCA0001);
      reg_wait(2);
      reg_period = 5.0;
      reg_wait(2);
    endtask

    // A soft read whose reply the fabric sends a number of clk_sys cycles after the read reached the pins. The
    // crossings to the pins and back add about 20 cycles, so the replies below reach the tile about 20 cycles
    // before and 30 cycles after the 300-cycle TIMEOUT.
    task soft_reply_at(int word, int cycles, int expect_error);
      int sent = soft_requests;
      reply_auto = 0;
      fork
        soft_read(word, expect_error);
        begin
          while (soft_requests == sent)
            @(posedge vif.clk_sys);
          sys_wait(cycles);
          send_reply(1'(soft_last_seq), soft_value(word));
        end
      join
      fab_wait(20);
      sys_wait(20);
      reply_auto = 1;
    endtask

    // The soft read is held by a page fault about 100 cycles after it was sent, and the fault stays pending for
    // about 700 cycles. The repeat's reply comes 450 cycles later, which is inside the 1000-cycle TIMEOUT only if
    // the count stood still during the fault.
    task held_timeout();
      bit [31:0] value;
      int sent = soft_requests;
      fab_req_t request;
      reg_write(A_TIMEOUT, 32'd1000);
      set_ctrl(32'h1F);
      reply_auto = 0;
      request = make_request(0, 0, {27'h0067000, 6'd2, 2'd1}, 0, X_FAULT);
      fork
        begin
          expect_down(D_SOFT_READ, 13'd700, 0);
          reg_read(soft_address(700), value, E_RETRY);
        end
        begin
          while (soft_requests == sent)
            @(posedge vif.clk_sys);
          sys_wait(100);
          issue(0, request);
        end
      join
      sys_wait(500);
      tlb_map(0, 1, 27'h0067000, tlb_word_of(28'h0067000, 1, 1));
      reg_write(A_FAULT_CMD, 32'h1);
      fork
        reg_expect(soft_address(700), soft_value(700));
        begin
          sys_wait(450);
          send_reply(1'(soft_last_seq), soft_value(700));
        end
      join
      wait_idle(0);
      reply_auto = 1;
      reg_write(A_TIMEOUT, 32'd1024);
      set_ctrl(32'h0F);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // fence

    task expect_fence(int code);
      longint start = now_ps();
      bit [31:0] value;
      do begin
        reg_read(A_FENCE, value);
        if (now_ps() - start > 10000000) begin
          fail($sformatf("fence with error %0d not raised", code));
          return;
        end
      end while (value[0] == 0);
      reg_expect(A_ERROR, 32'(code));
      reg_expect(A_IRQ_STATUS, 32'h4, 32'h4);
      irq_check();
    endtask

    task clear_fence();
      reg_write(A_FENCE, 32'h1);
      reg_expect(A_FENCE, 0);
      reg_expect(A_ERROR, 0);
      reg_expect(A_IRQ_STATUS, 0, 32'h4);
    endtask

    task fenced_checks();
      bit [31:0] value;
      int answer;
      int latency;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++)
          load(p, va_of(line_of(32'h900, k), k), X_ERROR);
        store(p, va_of(line_of(32'h900, 5), 0), 16'hFFFF, X_ERROR);
      end
      wait_idle(0);
      wait_idle(1);
      snoop(0, OP_FWD_GETM, line_of(32'h910, 1), 0, 0, 0, answer, latency);
      snoop(1, OP_FWD_GETS, line_of(32'h910, 2), 0, 0, 0, answer, latency);
      snoop(1, OP_INV, line_of(32'h910, 3), 0, 0, 0, answer, latency);
      reg_write(A_PLAIN + 16'h8, 32'h77, E_FENCED);
      reg_read(A_PLAIN + 16'h8, value, E_FENCED);
      reg_read(A_TO_CPU, value, E_FENCED);
      reg_read(A_CPU_COUNT, value, E_FENCED);
      reg_write(A_TO_FABRIC, 32'h1, E_FENCED);
      soft_read(5, E_FENCED, 0);
      soft_write(6, 32'h6, E_FENCED, 0);
      reg_read(A_FAULT_CMD, value, E_NOTALLOW);
      reg_read(16'h1080, value, E_UNMAPPED);
      reg_expect(A_CTRL, ctrl_mirror);
      reg_write(A_TLB_INDEX, 32'h2);
      reg_expect(A_TLB_INDEX, 32'h2);
    endtask

    task test_fence();
      bit [31:0] value;
      fab_req_t request;
      setup_tile(32'h0F);
      reg_write(A_IRQ_MASK, 32'h4);
      for (int p = 0; p < 2; p++) begin
        store(p, va_of(line_of(32'h910, 1), 0), 16'hFFFF);
        load(p, va_of(line_of(32'h910, 2), 1));
        other(p, OTHER_GETS, line_of(32'h910, 3));
        load(p, va_of(line_of(32'h910, 3), 2));
      end
      wait_idle(0);
      wait_idle(1);

      phase("request parity, port 0, then port 1 while fenced: the first cause stays");
      request = make_request(0, 0, va_of(line_of(32'h920, 1), 0), 0, X_ERROR);
      request.bad_parity = 1;
      issue(0, request);
      wait_idle(0);
      expect_fence(1);
      if (!vif.reg_irq)
        fail("reg_irq low while fenced and unmasked");
      fenced_checks();
      request = make_request(1, 1, va_of(line_of(32'h920, 2), 0), 16'hFFFF, X_ERROR);
      request.bad_parity = 1;
      issue(1, request);
      wait_idle(1);
      reg_expect(A_ERROR, 1);
      fabric_push(1, 32'hF00DF00D);
      wait_up_sent();
      clear_fence();
      reg_expect(A_CPU_COUNT + 16'h4, 1);
      drain_cpu_fifo(1, 1);
      irq_check();
      for (int p = 0; p < 2; p++) begin
        load(p, va_of(line_of(32'h910, 2), 2));
        store(p, va_of(line_of(32'h910, 1), 3), 16'h0F00);
      end
      wait_idle(0);
      wait_idle(1);

      request = make_request(1, 0, va_of(line_of(32'h920, 3), 0), 0, X_ERROR);
      request.bad_parity = 1;
      issue(1, request);
      wait_idle(1);
      expect_fence(2);
      clear_fence();

      phase("up-channel parity and an unused up type");
      fabric_push(0, 32'h12345678, 1);
      wait_up_sent();
      expect_fence(6);
      clear_fence();
      reg_expect(A_CPU_COUNT, 0);
      begin
        up_t message;
        message = '0;
        message.kind = 2'd3;
        message.without_credit = 1;
        up_queue.push_back(message);
      end
      wait_up_sent();
      expect_fence(6);
      clear_fence();

      phase("pushes without credit: a ninth CPU-bound word, a 256th token, a ninth fabric-bound credit");
      fill_cpu_fifo(0, 8);
      fabric_push(0, 32'hBAD0BAD0, 0, 1);
      wait_up_sent();
      expect_fence(5);
      clear_fence();
      reg_expect(A_CPU_COUNT, 8);
      drain_cpu_fifo(0, 8);
      for (int k = 0; k < 255; k++)
        token_push(0);
      wait_up_sent();
      token_push(0, 0, 1);
      wait_up_sent();
      expect_fence(5);
      clear_fence();
      reg_expect(A_TOKEN, 1);
      begin
        up_t message;
        message = '0;
        message.kind = 2'd2;
        message.index = 1;
        up_queue.push_back(message);
      end
      wait_up_sent();
      expect_fence(5);
      clear_fence();
      reg_expect(A_TO_FABRIC + 16'h4, 8);
      wait_credits();

      phase("a waiting FIFO access ends with code 2 when the fence is set");
      fabric_pop_percent = 0;
      for (int k = 0; k < 8; k++) begin
        bit [31:0] word = $urandom;
        expect_down(D_PUSH, 13'd0, word);
        reg_write(A_TO_FABRIC, word);
      end
      fork
        reg_write(A_TO_FABRIC, 32'hF00D, E_FENCED);
        begin
          sys_wait(200);
          request = make_request(0, 0, va_of(line_of(32'h920, 4), 0), 0, X_ERROR);
          request.bad_parity = 1;
          issue(0, request);
        end
      join
      expect_fence(1);
      clear_fence();
      fabric_pop_percent = 100;
      wait_credits();

      phase("reply parity: dropped and fenced, the access keeps waiting for a good reply");
      reply_auto = 0;
      fork
        soft_read(40);
        begin
          fab_wait(30);
          send_reply(1'(soft_last_seq), 32'hFFFF0000, 1);
          fab_wait(60);
          send_reply(1'(soft_last_seq), soft_value(40));
        end
      join
      expect_fence(3);
      clear_fence();

      phase("a timeout fences and leaves a stale reply outstanding until that reply is dropped");
      reg_write(A_TIMEOUT, 32'd300);
      expect_down(D_SOFT_READ, 13'd41, 0);
      timed_out(0, soft_address(41), 0);
      expect_fence(4);
      soft_read(42, E_FENCED, 0);
      clear_fence();
      soft_read(42, E_STALE, 0);
      send_reply(~1'(soft_last_seq), 32'h0BAD0BAD);
      fab_wait(20);
      sys_wait(20);
      soft_read(42, E_STALE, 0);
      send_reply(1'(soft_last_seq), 32'h0BAD0BAD);
      fab_wait(20);
      sys_wait(20);
      reply_auto = 1;
      soft_read(43);

      phase("two timeouts: a late reply of the first does not end the wait for the second");
      reply_auto = 0;
      expect_down(D_SOFT_READ, 13'd44, 0);
      timed_out(0, soft_address(44), 0);
      clear_fence();
      send_reply(1'(soft_last_seq), 32'h11110044);
      fab_wait(20);
      sys_wait(20);
      expect_down(D_SOFT_READ, 13'd45, 0);
      timed_out(0, soft_address(45), 0);
      clear_fence();
      send_reply(~1'(soft_last_seq), 32'h11110044);
      fab_wait(20);
      sys_wait(20);
      soft_read(46, E_STALE, 0);
      send_reply(1'(soft_last_seq), 32'h22220045);
      fab_wait(20);
      sys_wait(20);
      reply_auto = 1;
      soft_read(47);
      reg_expect(A_FENCE, 0);
      reg_write(A_TIMEOUT, 32'd1024);

      phase("a fence while requests stream: every request gets exactly one response");
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 24; k++)
          load(p, va_of(line_of(32'h930 + k, k), k % 4), X_ANY);
      fab_wait(6);
      request = make_request(0, 0, va_of(line_of(32'h920, 5), 0), 0, X_ERROR);
      request.bad_parity = 1;
      issue(0, request);
      wait_idle(0);
      wait_idle(1);
      expect_fence(1);
      clear_fence();
      reg_write(A_IRQ_MASK, 32'h0);
      quiesce();
      sweep_port(0);
      sweep_port(1);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // resets alone in mid-traffic

    task random_traffic(int port, int tag, int count, int sets);
      for (int i = 0; i < count; i++) begin
        bit [33:0] line = line_of(tag + $urandom_range(3, 0), $urandom_range(sets - 1, 0));
        if ($urandom_range(2, 0) == 0)
          store(port, va_of(line, $urandom_range(3, 0)), 16'($urandom));
        else
          load(port, va_of(line, $urandom_range(3, 0)));
      end
    endtask

    // register-channel traffic that leaves entries in every shadow FIFO and a soft read waiting
    task fill_register_channels(output bit [31:0] plain_value);
      plain_value = $urandom;
      expect_down(D_PLAIN, 13'd2, plain_value);
      reg_write(A_PLAIN + 16'h8, plain_value);
      fabric_pop_percent = 0;
      for (int k = 0; k < 3; k++) begin
        bit [31:0] word = $urandom;
        expect_down(D_PUSH, 13'd0, word);
        reg_write(A_TO_FABRIC, word);
      end
      fill_cpu_fifo(1, 3);
      for (int k = 0; k < 5; k++)
        token_push(0);
      wait_up_sent();
      reg_expect(A_CPU_COUNT + 16'h4, 3);
    endtask

    task check_channels_reset(bit [31:0] plain_value);
      reg_expect(A_TO_FABRIC, 8);
      reg_expect(A_TO_FABRIC + 16'h4, 8);
      reg_expect(A_CPU_COUNT, 0);
      reg_expect(A_CPU_COUNT + 16'h4, 0);
      reg_expect(A_TOKEN, 0);
      reg_expect(A_PLAIN + 16'h8, plain_value);
    endtask

    // stores whose fate a reset left open are settled by taking their lines away
    task settle_lost_stores(int port);
      bit [33:0] lines [$];
      sys_wait(300);
      while (lost_lines[port].size() > 0) begin
        bit [33:0] line = lost_lines[port].pop_front();
        bit known = 0;
        foreach (lines[i])
          if (lines[i] == line)
            known = 1;
        if (!known)
          lines.push_back(line);
      end
      foreach (lines[i]) begin
        other(port, OTHER_GETM, lines[i]);
        drop_unapplied(port, lines[i]);
      end
    endtask

    task soft_read_started(int word, output bit [31:0] value, output bit error, output bit lost);
      expect_down(D_SOFT_READ, 13'(word), 0);
      reg_cycle(0, soft_address(word), $urandom, reg_limit, 0, value, error, lost);
      phase($sformatf("soft read %0d ended: lost %0d error %0d value %h", word, lost, error, value));
    endtask

    task test_reset_sys();
      bit [31:0] first_value;
      bit first_error;
      bit first_lost;
      bit [31:0] plain_value;
      bit [31:0] value;
      bit error;
      bit lost;
      tile_msg_t message;
      fab_period = 10.0;
      setup_tile(32'h0F);
      fill_register_channels(plain_value);
      reply_auto = 0;
      for (int p = 0; p < 2; p++) begin
        random_traffic(p, 32'hA00, 12, 8);
        wait_idle(p);
        block_port(p, line_of(32'hA40, 1), message);
        random_traffic(p, 32'hA00, 30, 8);
      end
      fork
        soft_read_started(9, value, error, lost);
        begin
          fab_wait(30);
          #(1.7);
          vif.rst_sys_n = 0;
          fab_wait(8);
          sys_wait(8);
          system_reset_state();
          fab_pending[0].delete();
          fab_pending[1].delete();
          manual_line.delete();
          generated.delete();
          reply_auto = 1;
          for (int p = 0; p < 2; p++)
            load(p, va_of(line_of(32'hA80, 3), 1));
          sys_wait(4);
          @(negedge vif.clk_sys);
          vif.rst_sys_n = 1;
          reg_cycle(0, A_CTRL, 0, reg_limit, 1, first_value, first_error, first_lost);
          if (first_lost || first_error || first_value != 0)
            fail($sformatf("first access after rst_sys_n: lost %0d error %0d value %h", first_lost, first_error,
                           first_value));
          for (int p = 0; p < 2; p++) begin
            mesh_cmd_t command = blank_command(C_SNOOP);
            command.op = OP_INV;
            command.line = line_of(32'hA90, 5);
            command.allowed = answer_mask(OP_INV_ACK);
            mesh_cmds[p].push_back(command);
          end
        end
      join
      if (!lost)
        fail($sformatf("a register access in flight survived rst_sys_n: error %0d value %h", error, value));
      wait_idle(0);
      wait_idle(1);
      wait_quiet(0);
      wait_quiet(1);
      if (fab_errors_seen[0] == 0 || fab_errors_seen[1] == 0)
        fail("requests taken after rst_sys_n were not refused by the disabled ports");
      lost_lines[0].delete();
      lost_lines[1].delete();

      phase("registers are back at their reset values");
      reg_expect(A_HOME_NODE, 0);
      reg_expect(A_TIMEOUT, 1024);
      reg_expect(A_FENCE, 0);
      check_channels_reset(0);
      plain_mirror = '{default: 32'h0};
      timeout_mirror = 1024;

      phase("and the tile works again");
      fabric_pop_percent = 100;
      fab_period = 2.857;
      setup_tile(32'h0F);
      for (int p = 0; p < 2; p++)
        random_traffic(p, 32'hA00, 60, 8);
      soft_read(12);
      wait_idle(0);
      wait_idle(1);
      quiesce();
      sweep_port(0);
      sweep_port(1);

      phase("two short rst_sys_n pulses close together with a slow fabric clock");
      for (int k = 0; k < 8; k++)
        reset_pair(k < 4 ? 20.0 : 50.0, k < 4 ? 40 + 15 * k : 110 + 40 * (k - 4));

      phase("close rst_sys_n pairs with CPU-bound words pushed right after the second pulse");
      up_after_pairs();
    endtask

    // Each pulse is 2 clk_sys cycles. The second comes while the first is still being carried into clk_fab and
    // back, and the tile must then come out of reset with every FIFO in step.
    task reset_pair(real period, int gap);
      fab_period = period;
      fab_wait(2);
      for (int n = 0; n < 2; n++) begin
        @(negedge vif.clk_sys);
        vif.rst_sys_n = 0;
        sys_wait(2);
        @(negedge vif.clk_sys);
        vif.rst_sys_n = 1;
        if (n == 0)
          sys_wait(gap);
      end
      system_reset_state();
      fabric_side_reset();
      generated.delete();
      plain_mirror = '{default: 32'h0};
      timeout_mirror = 1024;
      fab_wait(12);
      sys_wait(100);
      setup_tile(32'h0F);
      for (int p = 0; p < 2; p++)
        random_traffic(p, 32'hAC0 + 4 * p, 12, 4);
      soft_read(13 + gap);
      wait_idle(0);
      wait_idle(1);
      fab_period = 2.857;
      quiesce();
    endtask

    // A CPU-bound word names its pair, the reset pulse it followed, its FIFO and its place.
    function bit [31:0] pulse_word(int pair, int pulse, int index, int place);
      return {8'hC5, 8'(pair), 4'(pulse), 4'(index), 8'(place)};
    endfunction

    function string pulse_word_origin(bit [31:0] word, int pair);
      if (word[31:24] != 8'hC5 || word[15:12] > 2 || word[11:8] > 1 || word[7:0] > 7)
        return "a word the fabric never pushed";
      if (word[23:16] != 8'(pair))
        return $sformatf("word %0d of pair %0d, an earlier one", word[7:0], word[23:16]);
      if (word[15:12] == 0)
        return $sformatf("word %0d pushed before the first pulse", word[7:0]);
      if (word[15:12] == 1)
        return $sformatf("word %0d pushed between the pulses", word[7:0]);
      return $sformatf("word %0d pushed after the second pulse, read again or out of order", word[7:0]);
    endfunction

    // A long rst_sys_n pulse, then a 2-cycle one gap cycles after it. The fabric pushes CPU-bound words one each
    // clk_fab cycle, alternating between the FIFOs, before the pair and from the end of each pulse, and sends two
    // replies with no access pending after the second. It starts again with eight credits per FIFO at each pulse.
    // A word that reaches the tile while its fabric side is still in reset is lost, so the CPU may miss the first
    // ones after the second pulse. The words it reads must be the last ones pushed, in order and once, and the
    // replies must be dropped.
    task up_after_pair(int pair, real period, int first_cycles, int gap, int words, inout int pushed, inout int read,
                       inout int failed);
      bit [31:0] value;
      bit wrong = 0;
      string label;
      label = $sformatf("pair %0d (clk_fab %0.3f ns, pulses of %0d and 2 cycles, %0d apart)", pair, period,
                        first_cycles, gap);
      fab_period = period;
      // The fabric sends at once after a reset from here to the end of the run. We set this in every pair and never
      // back, because Verilator dropped the store when it stood before the sweep with a restore after it.
      fabric_settle = 0;
      fab_wait(2);

      // words from before the pair
      for (int place = 0; place < 4; place++)
        for (int j = 0; j < 2; j++)
          if (cpu_credit[j] > place)
            fabric_push(j, pulse_word(pair, 0, j, place));
      fab_wait(2);

      // the pair, with words after each pulse
      for (int n = 1; n <= 2; n++) begin
        @(negedge vif.clk_sys);
        vif.rst_sys_n = 0;
        sys_wait(n == 1 ? first_cycles : 2);
        @(negedge vif.clk_sys);
        vif.rst_sys_n = 1;
        fabric_side_reset();
        for (int place = 0; place < words; place++)
          for (int j = 0; j < 2; j++)
            fabric_push(j, pulse_word(pair, n, j, place));
        if (n == 1)
          sys_wait(gap);
      end
      send_reply(0, $urandom);
      send_reply(1, $urandom);
      wait_up_sent();
      fab_wait(12);
      sys_wait(100);

      // mirrors back at their reset values
      system_reset_state();
      generated.delete();
      plain_mirror = '{default: 32'h0};
      timeout_mirror = 1024;

      // The fabric pushed only with credit, so a fence means that the tile took a word twice or a stale one. We
      // clear it to read what the TO_CPU FIFOs hold.
      reg_read(A_FENCE, value);
      if (value != 0) begin
        reg_read(A_ERROR, value);
        fail($sformatf("%s: the tile is fenced with ERROR %0d", label, value));
        wrong = 1;
        clear_fence();
      end else begin
        reg_expect(A_ERROR, 0);
      end

      // A word read past those pushed would return a credit the fabric never spent, so we then read only one.
      for (int j = 0; j < 2; j++) begin
        int count;
        int first;
        bit mismatch = 0;
        reg_read(A_CPU_COUNT + 16'(4 * j), value);
        count = int'(value);
        first = cpu_words[j].size() - count;
        pushed += cpu_words[j].size();
        if (first < 0) begin
          reg_read(A_TO_CPU + 16'(4 * j), value);
          fail($sformatf("%s: TO_CPU_COUNT[%0d] is %0d after %0d words, and the first read is %h, %s", label, j, count,
                         cpu_words[j].size(), value, pulse_word_origin(value, pair)));
          wrong = 1;
          continue;
        end
        for (int i = 0; i < count; i++) begin
          reg_read(A_TO_CPU + 16'(4 * j), value);
          if (value != cpu_words[j][first + i]) begin
            if (!mismatch)
              fail($sformatf("%s: TO_CPU[%0d] read %0d of %0d is %h, %s", label, j, i + 1, count, value,
                             pulse_word_origin(value, pair)));
            mismatch = 1;
          end else begin
            read++;
            pass_check();
          end
        end
        if (mismatch)
          wrong = 1;
        else
          reg_expect(A_CPU_COUNT + 16'(4 * j), 0);
      end
      if (wrong)
        failed++;
      soft_read(100 + pair);
    endtask

    // The second pulse can reach clk_fab for a single cycle, one cycle after the first has ended there and while
    // the acknowledge of its FIFO handshakes is still high. That needs a first pulse of a few clk_fab cycles and a
    // gap of one to two, which the sweep covers one clk_sys cycle at a time.
    task up_after_pairs();
      real periods [3] = '{8.0, 10.0, 20.0};
      int pair = 0;
      foreach (periods[p]) begin
        int pushed = 0;
        int read = 0;
        int failed = 0;
        int low = int'(periods[p]) - 2;
        int high = int'(2.0 * periods[p]) + 2;
        for (int gap = low; gap <= high; gap++) begin
          up_after_pair(pair, periods[p], int'(4.0 * periods[p]), gap, gap % 2 == 0 ? 8 : 4, pushed, read, failed);
          pair++;
        end
        phase($sformatf("clk_fab %0.3f ns: %0d of %0d pairs failed, the CPU read %0d of %0d words pushed after them",
                        periods[p], failed, high - low + 1, read, pushed));
      end
      fab_period = 2.857;
      quiesce();
    endtask

    task test_reset_fab();
      bit [31:0] first_value;
      bit first_error;
      bit first_lost;
      bit [31:0] plain_value;
      bit [31:0] value;
      bit error;
      bit lost;
      bit [31:0] fault_va;
      bit [31:0] fault_info;
      tile_msg_t message;
      fab_req_t request;
      fab_period = 10.0;
      setup_tile(32'h2F);
      fill_register_channels(plain_value);

      phase("port 1 stopped by a page fault with a load behind it and a soft access held, port 0 behind a held miss");
      request = make_request(1, 0, {27'h0077000, 6'd3, 2'd0}, 0, X_FAULT);
      issue(1, request);
      expect_fault(1, 27'h0077000, 0, request.id);
      issue(1, make_request(1, 0, {27'h0077001, 6'd3, 2'd0}, 0, X_FAULT));
      reg_read(A_FAULT_VA + 16'h40, fault_va);
      reg_read(A_FAULT_INFO + 16'h40, fault_info);
      reply_auto = 0;
      expect_down(D_SOFT_READ, 13'd10, 0);
      reg_read(soft_address(10), value, E_RETRY);
      set_ctrl(32'h0F);
      random_traffic(0, 32'hB00, 16, 8);
      wait_idle(0);
      block_port(0, line_of(32'hB40, 1), message);
      random_traffic(0, 32'hB00, 20, 8);
      fab_wait(10);
      release_port(0, line_of(32'hB40, 1), message);

      // the reset, with snoops going on and a request on the pins in the first cycle after it
      phase("rst_fab_n in mid-traffic");
      fab_wait(12);
      #(2.3);
      vif.rst_fab_n = 0;
      other(0, OTHER_GETM, line_of(32'hB00, 2), 0);
      fab_wait(12);
      fab_pending[0].delete();
      fab_pending[1].delete();
      reply_auto = 1;
      for (int p = 0; p < 2; p++)
        load(p, va_of(line_of(32'hB80, 3), 2));
      fab_wait(8);
      @(negedge vif.clk_fab);
      vif.rst_fab_n = 1;
      reg_cycle(0, A_PLAIN + 16'h8, 0, reg_limit, 1, first_value, first_error, first_lost);
      if (first_lost || first_error || first_value != plain_value)
        fail($sformatf("first access after rst_fab_n: lost %0d error %0d value %h", first_lost, first_error,
                       first_value));
      wait_idle(0);
      wait_idle(1);
      settle_lost_stores(0);
      settle_lost_stores(1);
      quiesce();

      phase("shadow FIFOs reset, plain registers and the fault registers kept, the held access discarded");
      check_channels_reset(plain_value);
      reg_expect(A_FENCE, 0);
      reg_expect(A_IRQ_STATUS, 0);
      reg_expect(A_FAULT_VA + 16'h40, fault_va);
      reg_expect(A_FAULT_INFO + 16'h40, fault_info, 32'hFF);
      fabric_pop_percent = 100;
      soft_read(10);
      soft_read(11);

      // a waiting soft access ends with code 3 and no fence, and one started during the reset too
      phase("a waiting soft access ends with code 3 and no fence");
      reply_auto = 0;
      fork
        begin
          soft_read_started(12, value, error, lost);
          if (lost || !error || value != E_TIMEOUT)
            fail($sformatf("soft access across rst_fab_n: lost %0d error %0d value %0d", lost, error, value));
        end
        begin
          fab_wait(20);
          vif.rst_fab_n = 0;
          fab_wait(4);
        end
      join
      reg_read(soft_address(13), value, E_TIMEOUT);
      reg_wait(2);
      @(negedge vif.clk_fab);
      vif.rst_fab_n = 1;
      reply_auto = 1;
      fab_wait(40);
      reg_expect(A_FENCE, 0);
      reg_expect(A_ERROR, 0);
      soft_read(14);

      fab_period = 2.857;
      for (int p = 0; p < 2; p++)
        random_traffic(p, 32'hB00, 40, 8);
      wait_idle(0);
      wait_idle(1);
      quiesce();
      sweep_port(0);
      sweep_port(1);
    endtask

    // a short rst_reg_n, then an access in the first clk_reg cycle after it
    task reg_reset_pulse(bit [31:0] plain_value);
      bit [31:0] value;
      bit error;
      bit lost;
      reg_wait(30);
      #(0.9);
      vif.rst_reg_n = 0;
      reg_wait(12);
      @(negedge vif.clk_reg);
      vif.rst_reg_n = 1;
      reg_cycle(0, A_PLAIN + 16'h8, 0, reg_limit, 1, value, error, lost);
      if (lost || error || value != plain_value)
        fail($sformatf("first access after rst_reg_n: lost %0d error %0d value %h", lost, error, value));
    endtask

    task test_reset_reg();
      bit [31:0] value;
      bit error;
      bit lost;
      bit [31:0] plain_value = 32'h5EED1234;
      fab_req_t request;
      setup_tile(32'h2F);
      expect_down(D_PLAIN, 13'd2, plain_value);
      reg_write(A_PLAIN + 16'h8, plain_value);

      // an unmasked fault keeps reg_irq high, except during the reset, with traffic on both ports
      phase("an unmasked fault keeps reg_irq high, except during the reset");
      request = make_request(1, 0, {27'h0088000, 6'd3, 2'd0}, 0, X_FAULT);
      issue(1, request);
      expect_fault(1, 27'h0088000, 0, request.id);
      reg_write(A_IRQ_MASK, 32'h2);
      reg_wait(6);
      if (!vif.reg_irq)
        fail("reg_irq low with a fault pending");
      random_traffic(0, 32'hC00, 80, 16);
      reg_reset_pulse(plain_value);
      reg_wait(6);
      if (!vif.reg_irq)
        fail("reg_irq does not come back after rst_reg_n");
      reg_expect(A_IRQ_MASK, 32'h2);
      reg_expect(A_CTRL, 32'h2F);
      reg_write(A_FAULT_CMD + 16'h40, 32'h2);
      reg_write(A_IRQ_MASK, 32'h0);
      wait_idle(1);

      phase("a waiting read abandoned by the reset");
      random_traffic(0, 32'hC00, 80, 16);
      fork
        begin
          reg_cycle(0, A_TO_CPU, $urandom, reg_limit, 0, value, error, lost);
          if (!lost)
            fail($sformatf("a register access in flight survived rst_reg_n: error %0d value %h", error, value));
        end
        reg_reset_pulse(plain_value);
      join

      // the abandoned read may have taken the next word, and the count and the credit agree either way
      phase("the abandoned read may have taken the next word");
      fabric_push(0, 32'hFEED0001);
      wait_up_sent();
      reg_read(A_CPU_COUNT, value);
      if (value == 1)
        reg_expect(A_TO_CPU, 32'hFEED0001);
      else if (value != 0)
        fail($sformatf("TO_CPU_COUNT %0d after one push", value));
      void'(cpu_words[0].pop_front());
      wait_credits();

      // a soft access abandoned after it was sent leaves a stale reply outstanding, without a fence
      phase("a soft access abandoned after it was sent leaves a stale reply outstanding");
      reply_auto = 0;
      fork
        begin
          expect_down(D_SOFT_READ, 13'd20, 0);
          reg_cycle(0, soft_address(20), $urandom, reg_limit, 0, value, error, lost);
          if (!lost)
            fail($sformatf("a soft access in flight survived rst_reg_n: error %0d value %h", error, value));
        end
        reg_reset_pulse(plain_value);
      join
      soft_read(21, E_STALE, 0);
      reg_expect(A_FENCE, 0);
      reg_expect(A_ERROR, 0);
      send_reply(1'(soft_last_seq), 32'h0);
      fab_wait(20);
      sys_wait(20);
      reply_auto = 1;
      soft_read(22);
      wait_idle(0);
      wait_idle(1);
      quiesce();
      sweep_port(0);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // seeded random mix

    task test_random();
      int seed = 1;
      bit [26:0] pages [4] = '{27'h0010000, 27'h0010001, 27'h0020000, 27'h0020001};
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      setup_tile(32'h3F);
      run_vectors("tests/cases/random.hex", 2'b11, 0);
      quiesce();

      phase("pages 2 and 3 alias pages 0 and 1");
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 4; i++)
          tlb_map(p, i, pages[i], tlb_word_of(28'h0077700 + 28'(i % 2), 1, 1));
      for (int round = 0; round < 12; round++) begin
        real clocks [4] = '{2.857, 4.0, 7.5, 20.0};
        fab_period = clocks[$urandom_range(3, 0)];
        for (int p = 0; p < 2; p++) begin
          credit_percent[p] = $urandom_range(100, 20);
          vc1_percent[p] = $urandom_range(100, 0);
          home_delay_max[p] = $urandom_range(12, 0);
          fab_gap_percent[p] = $urandom_range(50, 0);
        end
        fork
          for (int p = 0; p < 2; p++)
            for (int i = 0; i < 60; i++) begin
              bit [34:0] va = {pages[$urandom_range(3, 0)], 6'($urandom_range(3, 0) * 16), 2'($urandom_range(3, 0))};
              if ($urandom_range(2, 0) == 0)
                store(p, va, $urandom_range(9, 0) == 0 ? 16'h0 : 16'($urandom));
              else
                load(p, va);
            end
          for (int i = 0; i < 24; i++) begin
            int p = $urandom_range(1, 0);
            bit [33:0] line = {28'h0077700 + 28'($urandom_range(1, 0)), 6'($urandom_range(3, 0) * 16)};
            sys_wait($urandom_range(40, 0));
            other(p, $urandom_range(2, 0), line, 0);
          end
          for (int i = 0; i < 6; i++) begin
            int p = $urandom_range(1, 0);
            sys_wait($urandom_range(150, 20));
            hold_vc2[p] = 1;
            sys_wait($urandom_range(30, 1));
            hold_vc2[p] = 0;
          end
        join
        wait_idle(0, 400000);
        wait_idle(1, 400000);
        for (int p = 0; p < 2; p++) begin
          credit_percent[p] = 100;
          fab_gap_percent[p] = 0;
        end
        quiesce();
      end
      fab_period = 2.857;
      set_ctrl(32'h0F);
      sweep_port(0);
      sweep_port(1);
    endtask

    // ---------------------------------------------------------------------------------------------------
    // cases from the Murphi counterexamples (tests/cases/model_*.txt)

    function int snoop_later(int port, bit [3:0] op, bit [33:0] line, bit [15:0] allowed, bit measure, int delay);
      mesh_cmd_t command = blank_command(C_SNOOP);
      command.op = op;
      command.line = line;
      command.allowed = allowed;
      command.measure = measure;
      command.delay = delay;
      mesh_cmds[port].push_back(command);
      return command.tag;
    endfunction

    function int respond_later(int port, bit [3:0] op, bit [3:0] id, bit [33:0] line, int delay);
      mesh_cmd_t command = blank_command(C_RESPOND);
      command.op = op;
      command.id = id;
      command.line = line;
      command.delay = delay;
      mesh_cmds[port].push_back(command);
      return command.tag;
    endfunction

    function int issue_load(int port, bit [34:0] va, bit check_absent = 0, bit [33:0] absent = 0);
      fab_req_t request = make_request(port, 0, va, 0, X_OK);
      request.check_absent = check_absent;
      request.absent_va = absent[32:0];
      fab_pending[port].push_back(request);
      return request.serial;
    endfunction

    function int issue_store(int port, bit [34:0] va, bit [15:0] mask, bit check_absent = 0, bit [33:0] absent = 0);
      fab_req_t request = make_request(port, 1, va, mask, X_OK);
      request.check_absent = check_absent;
      request.absent_va = absent[32:0];
      fab_pending[port].push_back(request);
      return request.serial;
    endfunction

    function int invalidation_index(int port, bit [33:0] line);
      longint key = soft_key(port, {line[32:0], 2'b00});
      return invalidated_at.exists(key) ? invalidated_at[key] : 0;
    endfunction

    function int answer_index(int serial);
      return answered_at.exists(serial) ? answered_at[serial] : 0;
    endfunction

    task check_measured(int tag, string label);
      if (!mesh_latency.exists(tag) || mesh_latency[tag] > 8)
        fail($sformatf("%s: snoop answered after %0d cycles", label,
                       mesh_latency.exists(tag) ? mesh_latency[tag] : -1));
      else
        pass_check();
    endtask

    // the fabric clock stopped and started again
    task stop_fabric_clock();
      fab_hold = 1;
      sys_wait(2);
    endtask

    task start_fabric_clock();
      fab_hold = 0;
      fab_wait(2);
    endtask

    task model_fill_overtakes_writeback(int port, int tag, bit forward);
      bit [33:0] victim = line_of(tag, 24);
      bit [33:0] fill = line_of(tag + 32'h40000 * 4, 24);
      tile_msg_t message;
      int forward_tag;
      phase($sformatf("model case: fill overtakes the writeback readout, forward %0d", forward));
      store(port, va_of(victim, 0), 16'h0FF0);
      wait_idle(port);
      for (int k = 1; k < 4; k++)
        load(port, va_of(line_of(tag + 32'h40000 * k, 24), k));
      wait_idle(port);
      other(port, OTHER_GETS, fill);
      set_manual(port, fill, 1);
      load(port, va_of(fill, 2));
      expect_request(port, OP_GETS, fill, message);
      home_process(port, message);
      if (forward) begin
        forward_tag = other_start(port, OTHER_GETS, victim, 0, stores_issued(port, victim));
        wait_tag(forward_tag, "forward to the line in the writeback readout");
      end
      set_manual(port, fill, 0);
      wait_idle(port);
      wait_quiet(port);
    endtask

    task model_forward_overtakes_data_m(int port, int tag, bit getm);
      bit [33:0] line = line_of(tag, 25 + getm);
      int store_serial;
      int forward_tag;
      int inval_before;
      phase($sformatf("model case: forward overtakes DATA_M, FWD_GETM %0d", getm));
      inval_before = invalidation_index(port, line);
      hold_vc2[port] = 1;
      store_serial = issue_store(port, va_of(line, 0), 16'h00FF);
      wait_state(port, line, D_OWN, "GETM ordered");
      forward_tag = other_start(port, getm ? OTHER_GETM : OTHER_GETS, line, 0, stores_issued(port, line));
      sys_wait(40);
      if (mesh_done.exists(forward_tag))
        fail("model case: the forward was answered before the DATA_M it overtook");
      if (mesh_rx_credits[port][1] != 2)
        fail("model case: the parked forward's rx slot was not credited back");
      hold_vc2[port] = 0;
      wait_tag(forward_tag, "parked forward");
      wait_idle(port);
      fab_wait(30);
      if (getm && invalidation_index(port, line) <= answer_index(store_serial))
        fail("model case: no invalidation after the store ack for the line taken by FWD_GETM");
      if (!getm && invalidation_index(port, line) != inval_before)
        fail("model case: FWD_GETS sent an invalidation");
    endtask

    task model_inv_between_fill_beats(int port, int tag, bit with_queued_load);
      bit [33:0] line = line_of(tag, 27);
      bit [33:0] other_line = line_of(tag, 28);
      tile_msg_t message;
      int serial;
      int snoop_tag;
      phase($sformatf("model case: INV between the beats of a DATA_S fill, queued load %0d", with_queued_load));
      other(port, OTHER_GETS, line);
      vc1_percent[port] = 100;
      set_manual(port, line, 1);
      serial = issue_load(port, va_of(line, 1));
      if (with_queued_load)
        load(port, va_of(other_line, 2));
      expect_request(port, OP_GETS, line, message);
      if (with_queued_load) begin
        wait_accepted(port);
        sys_wait(20);
      end
      void'(respond_later(port, OP_DATA_S, message.id, line, 0));
      snoop_tag = snoop_later(port, OP_INV, line, answer_mask(OP_INV_ACK), 1, 1);
      wait_tag(snoop_tag, "INV between fill beats");
      check_measured(snoop_tag, "INV between fill beats");
      wait_idle(port);
      fab_wait(30);
      if (invalidation_index(port, line) <= answer_index(serial))
        fail("model case: no invalidation after the load answered from an invalidated fill");
      expect_soft_absent(port, line, "INV between fill beats");
      load(port, va_of(line, 3));
      expect_request(port, OP_GETS, line, message);
      home_process(port, message);
      set_manual(port, line, 0);
      vc1_percent[port] = 50;
      wait_idle(port);
    endtask

    task model_inv_overtakes_data_s(int port, int tag);
      bit [33:0] line = line_of(tag, 29);
      tile_msg_t message;
      int serial;
      int snoop_tag;
      int inval;
      phase("model case: INV overtakes DATA_S");
      other(port, OTHER_GETS, line);
      set_manual(port, line, 1);
      serial = issue_load(port, va_of(line, 0));
      expect_request(port, OP_GETS, line, message);
      hold_vc2[port] = 1;
      respond(port, OP_DATA_S, message.id, line);
      snoop_tag = snoop_later(port, OP_INV, line, answer_mask(OP_INV_ACK), 1, 0);
      wait_tag(snoop_tag, "INV ahead of DATA_S");
      check_measured(snoop_tag, "INV ahead of DATA_S");
      other(port, OTHER_GETM, line);
      hold_vc2[port] = 0;
      wait_idle(port);
      fab_wait(30);
      inval = invalidation_index(port, line);
      if (inval != answer_index(serial) + 1)
        fail($sformatf("model case: the invalidation of a used-once line is message %0d, the load data %0d", inval,
                       answer_index(serial)));
      expect_soft_absent(port, line, "INV overtakes DATA_S");
      load(port, va_of(line, 2));
      expect_request(port, OP_GETS, line, message);
      home_process(port, message);
      set_manual(port, line, 0);
      wait_idle(port);
    endtask

    task model_overflow_invalidate_all(int port, int tag, bit slot_frees);
      bit [33:0] held = line_of(tag + 1, 31);
      bit [33:0] kept = line_of(tag + 2, 31);
      tile_msg_t message;
      int tags [20];
      phase($sformatf("model case: response FIFO overflow, a slot frees first %0d", slot_frees));
      for (int k = 0; k < 18; k++)
        other(port, OTHER_GETS, line_of(tag, k));
      other(port, OTHER_GETS, kept);
      for (int k = 0; k < 18; k++)
        load(port, va_of(line_of(tag, k), k % 4));
      load(port, va_of(kept, 1));
      wait_idle(port);
      quiesce();
      fab_period = 50.0;
      fab_wait(2);
      set_manual(port, held, 1);
      void'(issue_load(port, va_of(held, 0), 1, kept));
      expect_request(port, OP_GETS, held, message);
      stop_fabric_clock();
      for (int k = 0; k < 18; k++)
        tags[k] = snoop_later(port, OP_INV, line_of(tag, k), answer_mask(OP_INV_ACK), 1, 0);
      tags[18] = snoop_later(port, OP_INV, kept, answer_mask(OP_INV_ACK), 1, 0);
      for (int k = 0; k < 19; k++) begin
        wait_tag(tags[k], "invalidation into a full response FIFO");
        check_measured(tags[k], "invalidation into a full response FIFO");
      end
      if (slot_frees) begin
        start_fabric_clock();
        fab_wait(1);
        stop_fabric_clock();
      end
      home_process(port, message);
      set_manual(port, held, 0);
      sys_wait(50);
      start_fabric_clock();
      fab_period = 2.857;
      wait_idle(port);
      quiesce();
    endtask

    task model_snoop_fabric_stalled(int port, int tag);
      bit [33:0] line = line_of(tag, 33);
      int snoop_tag;
      int answer;
      int latency;
      phase("model case: snoops while the fabric pops nothing");
      for (int k = 0; k < 16; k++)
        other(port, OTHER_GETS, line_of(tag + 1, k));
      for (int k = 0; k < 16; k++)
        load(port, va_of(line_of(tag + 1, k), 0));
      load(port, va_of(line, 1));
      wait_idle(port);
      quiesce();
      begin
        int accepted = fab_accepted[port];
        store(port, va_of(line, 1), 16'hFFFF);
        while (fab_accepted[port] == accepted)
          @(posedge vif.clk_fab);
        fab_hold = 1;
      end
      for (int k = 0; k < 16; k++)
        other(port, OTHER_GETM, line_of(tag + 1, k), 0);
      wait_quiet(port);
      snoop(port, OP_FWD_GETS, line, answer_mask(OP_DATA_RSP), 1, stores_issued(port, line), answer, latency);
      if (latency < 0 || latency > 8)
        fail($sformatf("model case: FWD_GETS with the fabric stopped answered after %0d cycles", latency));
      snoop(port, OP_INV, line, answer_mask(OP_INV_ACK), 1, 0, answer, latency);
      if (latency < 0 || latency > 8)
        fail($sformatf("model case: INV with the fabric stopped answered after %0d cycles", latency));
      start_fabric_clock();
      void'(issue_load(port, va_of(line_of(tag + 2, 34), 0), 1, line));
      wait_idle(port);
      quiesce();
    endtask

    task model_soft_store_ack_update(int port, int tag);
      bit [33:0] line = line_of(tag, 35);
      int inval_before;
      phase("model case: store hit on a line the soft cache holds");
      load(port, va_of(line, 2));
      wait_idle(port);
      inval_before = invalidation_index(port, line);
      store(port, va_of(line, 2), 16'h0FF0);
      load(port, va_of(line, 2));
      load(port, va_of(line, 3));
      wait_idle(port);
      fab_wait(30);
      if (invalidation_index(port, line) != inval_before)
        fail("model case: a store hit on E sent an invalidation");
      expect_soft_present(port, va_of(line, 2), "store hit on E");
      soft_check(port);
    endtask

    task model_store_merge_during_drain(int port, int tag, int offset, bit high_half);
      bit [33:0] line = line_of(tag + offset, 36);
      bit [33:0] blocker = line_of(tag + offset, 37);
      tile_msg_t message;
      phase($sformatf("model case: store merge during the store buffer drain, offset %0d", offset));
      store(port, va_of(line, 0), 16'hFFFF);
      wait_idle(port);
      block_port(port, blocker, message);
      store(port, va_of(line, 1), 16'h00FF);
      store(port, va_of(line, 1), high_half ? 16'hFF00 : 16'hFFFF);
      wait_accepted(port);
      release_port(port, blocker, message);
      sys_wait(offset);
      other(port, OTHER_GETS, line);
      load(port, va_of(line, 1));
      wait_idle(port);
    endtask

    task model_store_then_load_same_beat(int port, int tag, bit forward);
      bit [33:0] line = line_of(tag, 38);
      tile_msg_t message;
      phase($sformatf("model case: store then load of one beat behind a fill, forward %0d", forward));
      set_manual(port, line, 1);
      load(port, va_of(line, 0));
      expect_request(port, OP_GETS, line, message);
      store(port, va_of(line, 1), 16'h00FF);
      if (!forward)
        load(port, va_of(line, 1));
      wait_accepted(port);
      home_process(port, message);
      set_manual(port, line, 0);
      if (forward) begin
        sys_wait(4);
        other(port, OTHER_GETS, line);
      end
      wait_idle(port);
    endtask

    task model_tag_rows_back_to_back(int port, int tag, int offset);
      bit [33:0] line = line_of(tag + offset, 39);
      bit [33:0] neighbour = line_of(tag + offset + 32'h40000, 39);
      bit [33:0] blocker = line_of(tag + offset, 40);
      tile_msg_t message;
      phase($sformatf("model case: changed tag rows in consecutive cycles, offset %0d", offset));
      load(port, va_of(line, 0));
      other(port, OTHER_GETS, neighbour);
      load(port, va_of(neighbour, 0));
      wait_idle(port);
      block_port(port, blocker, message);
      store(port, va_of(line, 2), 16'hF0F0);
      load(port, va_of(line_of(tag + offset, 41), 1));
      wait_accepted(port);
      release_port(port, blocker, message);
      sys_wait(offset);
      other(port, OTHER_GETM, neighbour, 0);
      wait_idle(port);
      wait_quiet(port);
    endtask

    task model_upgrade_loses_s_copy(int port, int tag);
      bit [33:0] line = line_of(tag, 42);
      tile_msg_t message;
      int serial;
      phase("model case: an upgrade loses its S copy and gets DATA_M");
      other(port, OTHER_GETS, line);
      load(port, va_of(line, 1));
      wait_idle(port);
      set_manual(port, line, 1);
      serial = issue_store(port, va_of(line, 1), 16'h0F0F, 1, line);
      expect_request(port, OP_GETM, line, message);
      other(port, OTHER_GETM, line);
      home_process(port, message);
      set_manual(port, line, 0);
      wait_idle(port);
      if (invalidation_index(port, line) == 0 || invalidation_index(port, line) > answer_index(serial))
        fail("model case: no invalidation ahead of the store ack after the S copy was lost");
      load(port, va_of(line, 1));
      wait_idle(port);
    endtask

    // X is M with a store, the other ways of its set are valid, and a store miss to Z waits for its DATA_M. A
    // FWD_GETM to X frees X's way while the load of Y, queued behind a released miss, reaches stage A at a range
    // of offsets and misses into that way, and DATA_M Z comes at once. DATA_RSP X must carry the store, and Y its
    // own data.
    task model_refill_during_snoop_readout(int port, int tag, int offset);
      bit [33:0] x = line_of(tag, 43);
      bit [33:0] y = line_of(tag + 32'h40000 * 4, 43);
      bit [33:0] z = line_of(tag, 44);
      bit [33:0] blocker = line_of(tag, 45);
      tile_msg_t message;
      tile_msg_t z_message;
      int forward_tag;
      phase($sformatf("model case: refill of a way during its snoop readout, port %0d, offset %0d", port, offset));
      store(port, va_of(x, 1), 16'hFFFF);
      for (int k = 1; k < 4; k++)
        load(port, va_of(line_of(tag + 32'h40000 * k, 43), k));
      wait_idle(port);
      set_manual(port, z, 1);
      store(port, va_of(z, 2), 16'h00FF);
      expect_request(port, OP_GETM, z, z_message);
      block_port(port, blocker, message);
      load(port, va_of(y, 3));
      wait_accepted(port);
      home_process(port, message);
      set_manual(port, blocker, 0);
      sys_wait(offset);
      forward_tag = other_start(port, OTHER_GETM, x, 0, stores_issued(port, x));
      void'(respond_later(port, OP_DATA_M, z_message.id, z, 0));
      set_manual(port, z, 0);
      wait_tag(forward_tag, "FWD_GETM to the M line");
      wait_idle(port);
      wait_quiet(port);
    endtask

    task run_model_case(int number);
      case (number)
        1: begin
          model_fill_overtakes_writeback(0, 32'hD00, 0);
          model_fill_overtakes_writeback(0, 32'hD01, 1);
        end
        2: begin
          model_forward_overtakes_data_m(0, 32'hD10, 0);
          model_forward_overtakes_data_m(0, 32'hD11, 1);
        end
        3: begin
          model_inv_between_fill_beats(0, 32'hD20, 0);
          model_inv_between_fill_beats(0, 32'hD21, 1);
        end
        4: model_inv_overtakes_data_s(0, 32'hD30);
        5: begin
          model_overflow_invalidate_all(1, 32'hD40, 0);
          model_overflow_invalidate_all(1, 32'hD48, 1);
        end
        6: model_snoop_fabric_stalled(1, 32'hD50);
        7: model_soft_store_ack_update(0, 32'hD60);
        8: for (int offset = 0; offset < 8; offset++)
          model_store_merge_during_drain(0, 32'hD70, offset, offset % 2);
        9: begin
          model_store_then_load_same_beat(0, 32'hD80, 0);
          model_store_then_load_same_beat(0, 32'hD81, 1);
        end
        10: for (int offset = 0; offset < 8; offset++)
          model_tag_rows_back_to_back(0, 32'hD90, offset);
        11: model_upgrade_loses_s_copy(0, 32'hDA0);
        12: begin
          for (int offset = 4; offset < 24; offset++)
            model_refill_during_snoop_readout(0, 32'hDB0 + offset, offset);
          for (int offset = 4; offset < 24; offset += 4)
            model_refill_during_snoop_readout(1, 32'hDB0 + offset, offset);
        end
        default: fail($sformatf("model case %0d has no bench sequence", number));
      endcase
    endtask

    // the list of cases is generated from the files by the reference model
    task run_model_cases();
      int count = 0;
      for (int i = 0; i < 16384; i++)
        vectors[i] = 0;
      $readmemh("tests/cases/model_cases.hex", vectors);
      for (int i = 0; i < 16384 && vectors[i][255:248] == 8'h09; i++) begin
        run_model_case(int'(vectors[i][31:0]));
        count++;
      end
      if (count == 0)
        fail("no model cases were read from tests/cases/model_cases.hex");
      $display("model cases run: %0d", count);
    endtask

    // the end of every run
    task finish_run();
      quiesce();
      if (fabr_quiet == 0)
        fail("register channel expectations left over");
      $display("checks passed: %0d, tile requests %0d/%0d, PUT acks %0d/%0d, invalidations %0d/%0d, errors %0d/%0d",
               checks, tile_requests[0], tile_requests[1], tile_puts[0], tile_puts[1], fab_invalidations[0],
               fab_invalidations[1], fab_errors_seen[0], fab_errors_seen[1]);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    endtask

    task run();
      int limit_us;
      if ($value$plusargs("trace_line=%h", trace_line))
        trace_on = 1;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      limit_us = 200;
      void'($value$plusargs("limit_us=%d", limit_us));
      fork
        begin
          #(real'(limit_us) * 1000.0);
          fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        for (int p = 0; p < 2; p++)
          $display("port %0d: %0d queued, %0d outstanding, mesh quiet %0d, inbox %0d", p, fab_pending[p].size(),
                   fab_outstanding[p], mesh_quiet[p], mesh_inbox[p].size());
          $display("BENCH FAIL watchdog");
          $finish;
        end
      join_none
      power_on_reset();
      case (test_name)
        "workload": test_workload();
        "snoop": test_snoop();
        "idle": test_idle();
        "partial": test_partial();
        "races": test_races();
        "tlb": test_tlb();
        "regs": test_regs();
        "fence": test_fence();
        "reset_sys": test_reset_sys();
        "reset_fab": test_reset_fab();
        "reset_reg": test_reset_reg();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
