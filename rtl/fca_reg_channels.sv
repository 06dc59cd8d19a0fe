// Register channels to the fabric: the down, up and reply dual-clock FIFOs and their fabric pin registers.
// The fabric side drains the down FIFO in every clk_fab cycle it holds a message. Up messages and replies are
// parity-checked at the pins and cross with the result. The channels count as active in clk_sys only while all
// three FIFOs are out of their reset handshakes. The down FIFO's storage runs on the register block's gated clock,
// which is open in every cycle with a push.
module fca_reg_channels (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        clk_fab,
  input  logic        fab_reset,
  input  logic        sys_reset_fab,

  // fabric pins
  output logic        fabr_down_valid,
  output logic [2:0]  fabr_down_type,
  output logic [12:0] fabr_down_addr,
  output logic [31:0] fabr_down_data,
  output logic        fabr_down_seq,
  input  logic        fabr_up_valid,
  input  logic [1:0]  fabr_up_type,
  input  logic        fabr_up_index,
  input  logic [31:0] fabr_up_data,
  input  logic        fabr_up_parity,
  input  logic        fabr_reply_valid,
  input  logic        fabr_reply_seq,
  input  logic [31:0] fabr_reply_data,
  input  logic        fabr_reply_parity,

  // clk_sys side
  input  logic        down_push,
  input  logic [48:0] down_entry,
  output logic        down_full,
  output logic        up_valid,
  output logic [35:0] up_message,
  input  logic        up_pop,
  output logic        reply_valid,
  output logic [33:0] reply_message,
  input  logic        reply_pop,
  output logic        active
);

  // One register access at a time sends at most one down message and gets one reply, so two entries are enough
  // there. Up messages can come in every fabric cycle, and eight entries cover the round trip of the pointers.
  localparam int DOWN_DEPTH = 2;
  localparam int UP_DEPTH = 8;
  localparam int REPLY_DEPTH = 2;

  // down FIFO
  logic        down_write_active;
  logic        down_read_valid;
  logic [48:0] down_read_data;

  fca_dc_fifo #(
    .WIDTH (49),
    .DEPTH (DOWN_DEPTH)
  ) u_down_fifo (
    .write_clk          (clk),
    .storage_clk        (gated_clk),
    .write_reset        (reset),
    .write_system_reset (reset),
    .write_push         (down_push),
    .write_data         (down_entry),
    .write_full         (down_full),
    .write_used         (),
    .write_active       (down_write_active),
    .read_clk           (clk_fab),
    .read_reset         (fab_reset),
    .read_system_reset  (sys_reset_fab),
    .read_pop           (down_read_valid),
    .read_data          (down_read_data),
    .read_valid         (down_read_valid),
    .read_active        ()
  );

  // down pins
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      fabr_down_valid <= 1'b0;
      fabr_down_type <= '0;
      fabr_down_addr <= '0;
      fabr_down_data <= '0;
      fabr_down_seq <= 1'b0;
    end else begin
      fabr_down_valid <= down_read_valid;
      if (down_read_valid) begin
        {fabr_down_type, fabr_down_addr, fabr_down_data, fabr_down_seq} <= down_read_data;
      end
    end
  end

  // up pins
  logic        up_pin_valid;
  logic [1:0]  up_pin_type;
  logic        up_pin_index;
  logic [31:0] up_pin_data;
  logic        up_pin_parity;
  logic        up_pin_ok;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      up_pin_valid <= 1'b0;
    end else begin
      up_pin_valid <= fabr_up_valid;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fabr_up_valid) begin
      up_pin_type <= fabr_up_type;
      up_pin_index <= fabr_up_index;
      up_pin_data <= fabr_up_data;
      up_pin_parity <= fabr_up_parity;
    end
  end

  assign up_pin_ok = ~^{up_pin_type, up_pin_index, up_pin_data, up_pin_parity};

  // up FIFO
  logic up_read_active;

  fca_dc_fifo #(
    .WIDTH (36),
    .DEPTH (UP_DEPTH)
  ) u_up_fifo (
    .write_clk          (clk_fab),
    .storage_clk        (clk_fab),
    .write_reset        (fab_reset),
    .write_system_reset (sys_reset_fab),
    .write_push         (up_pin_valid),
    .write_data         ({up_pin_ok, up_pin_type, up_pin_index, up_pin_data}),
    .write_full         (),
    .write_used         (),
    .write_active       (),
    .read_clk           (clk),
    .read_reset         (reset),
    .read_system_reset  (reset),
    .read_pop           (up_pop),
    .read_data          (up_message),
    .read_valid         (up_valid),
    .read_active        (up_read_active)
  );

  // reply pins
  logic        reply_pin_valid;
  logic        reply_pin_seq;
  logic [31:0] reply_pin_data;
  logic        reply_pin_parity;
  logic        reply_pin_ok;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      reply_pin_valid <= 1'b0;
    end else begin
      reply_pin_valid <= fabr_reply_valid;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fabr_reply_valid) begin
      reply_pin_seq <= fabr_reply_seq;
      reply_pin_data <= fabr_reply_data;
      reply_pin_parity <= fabr_reply_parity;
    end
  end

  assign reply_pin_ok = ~^{reply_pin_seq, reply_pin_data, reply_pin_parity};

  // reply FIFO
  logic reply_read_active;

  fca_dc_fifo #(
    .WIDTH (34),
    .DEPTH (REPLY_DEPTH)
  ) u_reply_fifo (
    .write_clk          (clk_fab),
    .storage_clk        (clk_fab),
    .write_reset        (fab_reset),
    .write_system_reset (sys_reset_fab),
    .write_push         (reply_pin_valid),
    .write_data         ({reply_pin_ok, reply_pin_seq, reply_pin_data}),
    .write_full         (),
    .write_used         (),
    .write_active       (),
    .read_clk           (clk),
    .read_reset         (reset),
    .read_system_reset  (reset),
    .read_pop           (reply_pop),
    .read_data          (reply_message),
    .read_valid         (reply_valid),
    .read_active        (reply_read_active)
  );

  assign active = down_write_active & up_read_active & reply_read_active;

endmodule
