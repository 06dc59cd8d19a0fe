// Mesh link of one memory port: rx pin registers and buffers, tx queues with their credit counters, tx pin registers.
// The pin registers and the tx credit flops run on the free-running clk and everything else on gated_clk. A flit or
// credit on the pins opens the root gate for the cycle after capture, which is when the buffers and counters take it,
// and a pin register that samples gated state does so only in a cycle with clock_on. A flit that finds its rx buffer
// empty is offered straight from the pin register, so the arbiter sees it in the cycle after capture.
module fca_mesh_if (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         clock_on,
  input  logic         reset,

  // mesh pins
  input  logic         rx_valid,
  input  logic [1:0]   rx_vc,
  input  logic [15:0]  rx_head,
  input  logic [127:0] rx_data,
  output logic [2:0]   rx_credit,
  output logic         tx_valid,
  output logic [1:0]   tx_vc,
  output logic [15:0]  tx_head,
  output logic [127:0] tx_data,
  input  logic [2:0]   tx_credit,

  // root gate
  output logic         pin_activity,
  output logic         busy,

  // snoop channel (VC1)
  output logic         snoop_valid,
  output logic [15:0]  snoop_head,
  output logic [39:6]  snoop_addr,
  input  logic         snoop_pop,

  // response channel (VC2)
  output logic         resp_valid,
  output logic [15:0]  resp_head,
  output logic [127:0] resp_data,
  input  logic         resp_pop,

  // tx queues
  input  logic         tx0_push,
  input  logic [15:0]  tx0_head,
  input  logic [127:0] tx0_data,
  output logic [2:0]   tx0_free,
  input  logic         tx2_push,
  input  logic [15:0]  tx2_head,
  input  logic [127:0] tx2_data,
  output logic [2:0]   tx2_free
);

  localparam SNOOP_DEPTH = 2;
  localparam RESP_DEPTH = 8;
  localparam TX0_DEPTH = 5;
  localparam TX2_DEPTH = 6;
  localparam TX_CREDITS = 4;

  assign pin_activity = rx_valid | (|tx_credit);

  // rx pin registers
  logic         rx_valid_q;
  logic [1:0]   rx_vc_q;
  logic [15:0]  rx_head_q;
  logic [127:0] rx_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      rx_valid_q <= 1'b0;
    else
      rx_valid_q <= rx_valid;
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      rx_vc_q <= rx_vc;
      rx_head_q <= rx_head;
      rx_data_q <= rx_data;
    end
  end

  logic rx_snoop;
  logic rx_resp;

  assign rx_snoop = rx_valid_q && rx_vc_q == 2'd1;
  assign rx_resp = rx_valid_q && rx_vc_q == 2'd2;

  // snoop buffer
  logic [15:0] snoop_head_entry [SNOOP_DEPTH];
  logic [39:6] snoop_addr_entry [SNOOP_DEPTH];
  logic        snoop_write_index;
  logic        snoop_read_index;
  logic [1:0]  snoop_count;
  logic        snoop_stored;
  logic        snoop_take;
  logic        snoop_store;
  logic        snoop_unload;

  assign snoop_stored = snoop_count != 2'd0;
  assign snoop_valid = snoop_stored || rx_snoop;
  assign snoop_head = snoop_stored ? snoop_head_entry[snoop_read_index] : rx_head_q;
  assign snoop_addr = snoop_stored ? snoop_addr_entry[snoop_read_index] : rx_data_q[39:6];
  assign snoop_take = snoop_pop && clock_on && snoop_valid;
  assign snoop_store = rx_snoop && !(snoop_take && !snoop_stored);
  assign snoop_unload = snoop_take && snoop_stored;

  always_ff @(posedge gated_clk) begin
    if (snoop_store) begin
      snoop_head_entry[snoop_write_index] <= rx_head_q;
      snoop_addr_entry[snoop_write_index] <= rx_data_q[39:6];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      snoop_write_index <= 1'b0;
      snoop_read_index <= 1'b0;
      snoop_count <= 2'd0;
    end else begin
      if (snoop_store)
        snoop_write_index <= !snoop_write_index;
      if (snoop_unload)
        snoop_read_index <= !snoop_read_index;
      snoop_count <= snoop_count + 2'(snoop_store) - 2'(snoop_unload);
    end
  end

  // response buffer
  logic [15:0]  resp_head_entry [RESP_DEPTH];
  logic [127:0] resp_data_entry [RESP_DEPTH];
  logic [2:0]   resp_write_index;
  logic [2:0]   resp_read_index;
  logic [3:0]   resp_count;
  logic         resp_stored;
  logic         resp_take;
  logic         resp_store;
  logic         resp_unload;

  assign resp_stored = resp_count != 4'd0;
  assign resp_valid = resp_stored || rx_resp;
  assign resp_head = resp_stored ? resp_head_entry[resp_read_index] : rx_head_q;
  assign resp_data = resp_stored ? resp_data_entry[resp_read_index] : rx_data_q;
  assign resp_take = resp_pop && clock_on && resp_valid;
  assign resp_store = rx_resp && !(resp_take && !resp_stored);
  assign resp_unload = resp_take && resp_stored;

  always_ff @(posedge gated_clk) begin
    if (resp_store) begin
      resp_head_entry[resp_write_index] <= rx_head_q;
      resp_data_entry[resp_write_index] <= rx_data_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      resp_write_index <= 3'd0;
      resp_read_index <= 3'd0;
      resp_count <= 4'd0;
    end else begin
      if (resp_store)
        resp_write_index <= resp_write_index + 3'd1;
      if (resp_unload)
        resp_read_index <= resp_read_index + 3'd1;
      resp_count <= resp_count + 4'(resp_store) - 4'(resp_unload);
    end
  end

  // rx credit pulses, one per freed slot
  logic [2:0] rx_credit_q;

  always_ff @(posedge clk) begin
    if (reset)
      rx_credit_q <= 3'b000;
    else
      rx_credit_q <= {resp_take, snoop_take, 1'b0};
  end

  assign rx_credit = rx_credit_q;

  // tx queue VC0
  logic [15:0]  tx0_head_entry [TX0_DEPTH];
  logic [127:0] tx0_data_entry [TX0_DEPTH];
  logic [2:0]   tx0_write_index;
  logic [2:0]   tx0_read_index;
  logic [2:0]   tx0_count;
  logic         tx0_send;

  assign tx0_free = 3'(TX0_DEPTH) - tx0_count;

  always_ff @(posedge gated_clk) begin
    if (tx0_push) begin
      tx0_head_entry[tx0_write_index] <= tx0_head;
      tx0_data_entry[tx0_write_index] <= tx0_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tx0_write_index <= 3'd0;
      tx0_read_index <= 3'd0;
      tx0_count <= 3'd0;
    end else begin
      if (tx0_push)
        tx0_write_index <= tx0_write_index == 3'(TX0_DEPTH - 1) ? 3'd0 : tx0_write_index + 3'd1;
      if (tx0_send)
        tx0_read_index <= tx0_read_index == 3'(TX0_DEPTH - 1) ? 3'd0 : tx0_read_index + 3'd1;
      tx0_count <= tx0_count + 3'(tx0_push) - 3'(tx0_send);
    end
  end

  // tx queue VC2
  logic [15:0]  tx2_head_entry [TX2_DEPTH];
  logic [127:0] tx2_data_entry [TX2_DEPTH];
  logic [2:0]   tx2_write_index;
  logic [2:0]   tx2_read_index;
  logic [2:0]   tx2_count;
  logic         tx2_send;

  assign tx2_free = 3'(TX2_DEPTH) - tx2_count;

  always_ff @(posedge gated_clk) begin
    if (tx2_push) begin
      tx2_head_entry[tx2_write_index] <= tx2_head;
      tx2_data_entry[tx2_write_index] <= tx2_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tx2_write_index <= 3'd0;
      tx2_read_index <= 3'd0;
      tx2_count <= 3'd0;
    end else begin
      if (tx2_push)
        tx2_write_index <= tx2_write_index == 3'(TX2_DEPTH - 1) ? 3'd0 : tx2_write_index + 3'd1;
      if (tx2_send)
        tx2_read_index <= tx2_read_index == 3'(TX2_DEPTH - 1) ? 3'd0 : tx2_read_index + 3'd1;
      tx2_count <= tx2_count + 3'(tx2_push) - 3'(tx2_send);
    end
  end

  // tx credits
  // The tile sends nothing on VC1, so tx_credit[1] only reaches pin_activity.
  logic       tx0_credit_q;
  logic       tx2_credit_q;
  logic [2:0] tx0_credits;
  logic [2:0] tx2_credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx0_credit_q <= 1'b0;
      tx2_credit_q <= 1'b0;
    end else begin
      tx0_credit_q <= tx_credit[0];
      tx2_credit_q <= tx_credit[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tx0_credits <= 3'(TX_CREDITS);
      tx2_credits <= 3'(TX_CREDITS);
    end else begin
      tx0_credits <= tx0_credits + 3'(tx0_credit_q) - 3'(tx0_send);
      tx2_credits <= tx2_credits + 3'(tx2_credit_q) - 3'(tx2_send);
    end
  end

  // tx arbitration, VC2 first
  assign tx2_send = clock_on && tx2_count != 3'd0 && tx2_credits != 3'd0;
  assign tx0_send = clock_on && !tx2_send && tx0_count != 3'd0 && tx0_credits != 3'd0;

  // tx pin registers
  logic         tx_valid_q;
  logic [1:0]   tx_vc_q;
  logic [15:0]  tx_head_q;
  logic [127:0] tx_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      tx_valid_q <= 1'b0;
    else
      tx_valid_q <= tx2_send || tx0_send;
  end

  // The fields reset too, so the pins are known before the first flit. The reset sits inside the enable, so that
  // synthesis puts the fields behind a leaf gate like the rx pin registers and they are not clocked in idle.
  always_ff @(posedge clk) begin
    if (reset || tx2_send || tx0_send) begin
      if (reset) begin
        tx_vc_q <= 2'd0;
        tx_head_q <= 16'd0;
        tx_data_q <= 128'd0;
      end else if (tx2_send) begin
        tx_vc_q <= 2'd2;
        tx_head_q <= tx2_head_entry[tx2_read_index];
        tx_data_q <= tx2_data_entry[tx2_read_index];
      end else begin
        tx_vc_q <= 2'd0;
        tx_head_q <= tx0_head_entry[tx0_read_index];
        tx_data_q <= tx0_data_entry[tx0_read_index];
      end
    end
  end

  assign tx_valid = tx_valid_q;
  assign tx_vc = tx_vc_q;
  assign tx_head = tx_head_q;
  assign tx_data = tx_data_q;

  // work left for the root gate
  assign busy = rx_valid_q || snoop_stored || resp_stored || tx0_count != 3'd0 || tx2_count != 3'd0
              || rx_credit_q != 3'd0;

endmodule
