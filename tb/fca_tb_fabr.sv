`timescale 1ns/1ps
// Fabric end of the register channels: shadow FIFO copies, token pushes and soft registers
module fca_tb_fabr (
  input  logic        clk,
  input  logic        rst_fab_n,
  input  logic        rst_sys_n,
  input  logic        down_valid,
  input  logic [2:0]  down_type,
  input  logic [12:0] down_addr,
  input  logic [31:0] down_data,
  input  logic        down_seq,
  output logic        up_valid,
  output logic [1:0]  up_type,
  output logic        up_index,
  output logic [31:0] up_data,
  output logic        up_parity,
  output logic        reply_valid,
  output logic        reply_seq,
  output logic [31:0] reply_data,
  output logic        reply_parity
);

  import fca_tb_pkg::*;

  // cycles a reset may take to reach the pins through its synchronizers
  localparam int GRACE = 4;

  int reset_cycles = 0;
  int since_reset = 1000;

  logic        next_up_valid = 0;
  logic [1:0]  next_up_type = 0;
  logic        next_up_index = 0;
  logic [31:0] next_up_data = 0;
  logic        next_up_parity = 0;
  logic        next_reply_valid = 0;
  logic        next_reply_seq = 0;
  logic [31:0] next_reply_data = 0;
  logic        next_reply_parity = 0;

  logic [2:0]  last_type = 0;
  logic [12:0] last_addr = 0;
  logic [31:0] last_data = 0;
  logic        last_seq = 0;

  function automatic string where();
    return $sformatf("fabr @%0t", $realtime);
  endfunction

  function automatic void take_down();
    down_t expected;
    down_count[down_type]++;
    if (down_type != D_SOFT_READ && down_type != D_SOFT_WRITE && down_seq)
      fail($sformatf("%s: down message type %0d with seq set", where(), down_type));
    case (down_type)
      D_PLAIN, D_PUSH, D_SOFT_READ, D_SOFT_WRITE: begin
        if (down_expect.size() == 0) begin
          fail($sformatf("%s: unexpected down message type %0d addr %0d data %h", where(), down_type, down_addr,
                         down_data));
          return;
        end
        expected = down_expect.pop_front();
        if (expected.kind != down_type || expected.addr != down_addr || expected.data != down_data)
          fail($sformatf("%s: down message type %0d addr %0d data %h, expected type %0d addr %0d data %h", where(),
                         down_type, down_addr, down_data, expected.kind, expected.addr, expected.data));
        else
          pass_check();
        if (down_type == D_PUSH) begin
          fabric_fifo[down_addr[0]].push_back(down_data);
          if (fabric_fifo[down_addr[0]].size() > 8)
            fail($sformatf("%s: fabric-bound FIFO %0d pushed past its 8 entries", where(), down_addr[0]));
        end
        if (down_type == D_SOFT_READ || down_type == D_SOFT_WRITE) begin
          if (32'(down_seq) == (soft_last_seq < 0 ? 1 : soft_last_seq))
            fail($sformatf("%s: soft access with seq %0d after seq %0d", where(), down_seq, soft_last_seq));
          soft_last_seq = down_seq;
          soft_last_addr = down_addr;
          soft_last_kind = down_type;
          soft_requests++;
          if (down_type == D_SOFT_WRITE)
            soft_regs[int'(down_addr)] = down_data;
          if (reply_auto) begin
            reply_t reply;
            reply.seq = down_seq;
            reply.data = down_type == D_SOFT_READ ? soft_value(int'(down_addr)) : 32'h0;
            reply.bad_parity = 0;
            reply.delay = reply_delay;
            reply_queue.push_back(reply);
          end
        end
      end
      D_CPU_CREDIT, D_TOKEN_CRED: begin
        if (down_data != 0 || down_addr > 1)
          fail($sformatf("%s: credit message addr %0d data %h", where(), down_addr, down_data));
        if (down_type == D_CPU_CREDIT) begin
          cpu_credit[down_addr[0]]++;
          if (cpu_credit[down_addr[0]] > 8)
            fail($sformatf("%s: CPU-bound FIFO %0d credit beyond 8", where(), down_addr[0]));
        end else begin
          token_credit[down_addr[0]]++;
          if (token_credit[down_addr[0]] > 255)
            fail($sformatf("%s: token %0d credit beyond 255", where(), down_addr[0]));
        end
      end
      default: fail($sformatf("%s: down message type %0d", where(), down_type));
    endcase
    if (down_type == D_PLAIN && down_addr > 7)
      fail($sformatf("%s: plain write to index %0d", where(), down_addr));
    if (down_type == D_PUSH && down_addr > 1)
      fail($sformatf("%s: push to FIFO %0d", where(), down_addr));
    if (down_type == D_SOFT_READ && down_data != 0)
      fail($sformatf("%s: soft read with data %h", where(), down_data));
  endfunction

  function automatic void choose_up();
    next_up_valid = 0;
    if (since_reset < fabric_settle)
      return;

    // the fabric drains its copies of the fabric-bound FIFOs
    for (int j = 0; j < 2; j++)
      if (fabric_fifo[j].size() > 0 && $urandom_range(99, 0) < fabric_pop_percent) begin
        up_t credit;
        void'(fabric_fifo[j].pop_front());
        credit.kind = 2'd2;
        credit.index = 1'(j);
        credit.data = 0;
        credit.bad_parity = 0;
        credit.without_credit = 0;
        up_queue.push_back(credit);
      end

    if (up_queue.size() > 0) begin
      up_t message = up_queue[0];
      bit send = 1;
      if (!message.without_credit && !message.bad_parity) begin
        if (message.kind == 2'd0 && cpu_credit[message.index] == 0)
          send = 0;
        if (message.kind == 2'd1 && token_credit[message.index] == 0)
          send = 0;
      end
      if (send) begin
        void'(up_queue.pop_front());
        if (!message.without_credit && !message.bad_parity) begin
          if (message.kind == 2'd0) begin
            cpu_credit[message.index]--;
            cpu_words[message.index].push_back(message.data);
          end
          if (message.kind == 2'd1)
            token_credit[message.index]--;
        end
        next_up_valid = 1;
        next_up_type = message.kind;
        next_up_index = message.index;
        next_up_data = message.data;
        next_up_parity = (^message.kind) ^ message.index ^ (^message.data) ^ message.bad_parity;
      end
    end
  endfunction

  function automatic void choose_reply();
    next_reply_valid = 0;
    if (since_reset < fabric_settle || reply_queue.size() == 0)
      return;
    if (reply_queue[0].delay > 0) begin
      reply_queue[0].delay--;
      return;
    end
    begin
      reply_t reply = reply_queue.pop_front();
      next_reply_valid = 1;
      next_reply_seq = reply.seq;
      next_reply_data = reply.data;
      next_reply_parity = reply.seq ^ (^reply.data) ^ reply.bad_parity;
    end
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
    if (in_reset) begin
      reset_cycles++;
      since_reset = 0;
    end else begin
      reset_cycles = 0;
      if (since_reset < 1000)
        since_reset++;
    end

    if (checks_on && short_window == 0) begin
      if (in_reset && reset_cycles > GRACE && (down_valid || down_type != 0 || down_addr != 0 || down_data != 0
                                               || down_seq))
        fail($sformatf("%s: down pins not 0 during reset", where()));
      if (!in_reset && since_reset > GRACE && !down_valid
          && (down_type !== last_type || down_addr !== last_addr || down_data !== last_data || down_seq !== last_seq))
        fail($sformatf("%s: down pins changed without a message", where()));
    end

    if (in_reset && reset_cycles == GRACE + 1)
      fabric_side_reset();

    if (checks_on && down_valid && !(in_reset && reset_cycles > GRACE))
      take_down();

    if (in_reset) begin
      next_up_valid = 0;
      next_reply_valid = 0;
    end else begin
      choose_up();
      choose_reply();
    end
    fabr_quiet = up_queue.size() == 0 && reply_queue.size() == 0 && down_expect.size() == 0;

    last_type = down_type;
    last_addr = down_addr;
    last_data = down_data;
    last_seq = down_seq;
  end

  always @(negedge clk) begin
    up_valid <= next_up_valid;
    up_type <= next_up_type;
    up_index <= next_up_index;
    up_data <= next_up_data;
    up_parity <= next_up_parity;
    reply_valid <= next_reply_valid;
    reply_seq <= next_reply_seq;
    reply_data <= next_reply_data;
    reply_parity <= next_reply_parity;
  end

  initial begin
    up_valid = 0;
    up_type = 0;
    up_index = 0;
    up_data = 0;
    up_parity = 0;
    reply_valid = 0;
    reply_seq = 0;
    reply_data = 0;
    reply_parity = 0;
    for (int i = 0; i < 8; i++)
      down_count[i] = 0;
  end

endmodule
