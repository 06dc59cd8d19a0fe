// Dual-clock FIFO with Gray-coded pointers, each crossing through a two-flop synchronizer. DEPTH is a power of two.
// A reset on either side starts a four-phase handshake: the side raises its request, the other side clears while it
// sees the request and sends its copy back as the acknowledge, and the request drops once the acknowledge is seen and
// the reset has ended. A side pushes or pops only when no handshake is in flight in either direction. The system
// reset reaches both sides together. During it each side holds its request high once the previous acknowledge has
// fallen and sends no acknowledge back, which also gives every register of the handshake a known value after
// power-up. The storage has a clock of its own, which is write_clk or a gated copy of it that runs in every cycle
// with a push.
module fca_dc_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 8,
  parameter OUTPUT_REGISTER = 0
) (
  input  logic                   write_clk,
  input  logic                   storage_clk,
  input  logic                   write_reset,
  input  logic                   write_system_reset,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_full,
  output logic [$clog2(DEPTH):0] write_used,
  output logic                   write_active,
  input  logic                   read_clk,
  input  logic                   read_reset,
  input  logic                   read_system_reset,
  input  logic                   read_pop,
  output logic [WIDTH-1:0]       read_data,
  output logic                   read_valid,
  output logic                   read_active
);

  localparam ABITS = $clog2(DEPTH);

  function automatic logic [ABITS:0] gray_to_binary(input logic [ABITS:0] gray);
    for (int i = 0; i <= ABITS; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];

  logic             write_request;
  logic             write_again;
  logic             write_ack;
  logic             write_echo;
  logic             write_sees_read_request;
  logic             write_read_request_delayed;
  logic             write_clear;
  logic             write_take;
  logic [ABITS:0]   write_bin;
  logic [ABITS:0]   write_bin_next;
  logic [ABITS:0]   write_gray;
  logic [ABITS:0]   write_read_gray;

  logic             read_request;
  logic             read_again;
  logic             read_ack;
  logic             read_echo;
  logic             read_sees_write_request;
  logic             read_write_request_delayed;
  logic             read_clear;
  logic             read_available;
  logic             read_take;
  logic [ABITS:0]   read_bin;
  logic [ABITS:0]   read_bin_next;
  logic [ABITS:0]   read_gray;
  logic [ABITS:0]   read_write_gray;

  // crossings into the read side
  fca_sync #(.WIDTH(ABITS + 1)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (read_write_gray)
  );

  fca_sync u_write_request_sync (
    .clk (read_clk),
    .d   (write_request),
    .q   (read_sees_write_request)
  );

  fca_sync u_read_ack_sync (
    .clk (read_clk),
    .d   (write_echo),
    .q   (read_ack)
  );

  // crossings into the write side
  fca_sync #(.WIDTH(ABITS + 1)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (write_read_gray)
  );

  fca_sync u_read_request_sync (
    .clk (write_clk),
    .d   (read_request),
    .q   (write_sees_read_request)
  );

  fca_sync u_write_ack_sync (
    .clk (write_clk),
    .d   (read_echo),
    .q   (write_ack)
  );

  // write side reset handshake
  // A reset that comes while the previous acknowledge is still high, the system reset included, is kept in
  // write_again and raised as a new request only after the acknowledge has fallen, so the read side always sees a
  // fresh rising edge. A request raised over the old acknowledge would be dropped on it, and the late acknowledge of
  // the new request would then clear the pointer after the read side has restarted.
  always_ff @(posedge write_clk) begin
    if (write_system_reset && !write_ack)
      write_request <= 1'b1;
    else if (write_request) begin
      if (write_ack && !write_reset && !write_system_reset)
        write_request <= 1'b0;
    end else if (!write_ack && (write_reset || write_again)) begin
      write_request <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_request || !write_ack)
      write_again <= 1'b0;
    else if (write_reset || write_system_reset)
      write_again <= 1'b1;
  end

  // The read side's request must be seen low on two edges, because its copy of read_gray may resolve one edge late.
  always_ff @(posedge write_clk) begin
    write_read_request_delayed <= write_sees_read_request;
  end

  // The acknowledge is held low during the system reset. This gives the handshake loop a known value after
  // power-up, and a request of the read side is answered only once this side is out of reset.
  always_ff @(posedge write_clk) begin
    write_echo <= write_sees_read_request && !write_system_reset;
  end

  assign write_active = !write_reset && !write_request && !write_again && !write_ack && !write_sees_read_request
                        && !write_read_request_delayed;

  // Pointers are frozen until the read side has seen the request and only then cleared. Clearing at once would let
  // the read side take the collapsed pointer for new entries in the cycles before it notices the reset.
  assign write_clear = write_ack || write_sees_read_request;

  // write pointer and storage
  // The count reads as full while the side is not active, so nothing is reserved or pushed during a reset.
  assign write_used = write_active ? write_bin - gray_to_binary(write_read_gray) : (ABITS + 1)'(DEPTH);
  assign write_full = write_used[ABITS];
  assign write_take = write_push && !write_full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge storage_clk) begin
    if (write_take)
      entry[write_bin[ABITS-1:0]] <= write_data;
  end

  // read side reset handshake
  always_ff @(posedge read_clk) begin
    if (read_system_reset && !read_ack)
      read_request <= 1'b1;
    else if (read_request) begin
      if (read_ack && !read_reset && !read_system_reset)
        read_request <= 1'b0;
    end else if (!read_ack && (read_reset || read_again)) begin
      read_request <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_request || !read_ack)
      read_again <= 1'b0;
    else if (read_reset || read_system_reset)
      read_again <= 1'b1;
  end

  always_ff @(posedge read_clk) begin
    read_write_request_delayed <= read_sees_write_request;
  end

  always_ff @(posedge read_clk) begin
    read_echo <= read_sees_write_request && !read_system_reset;
  end

  assign read_active = !read_reset && !read_request && !read_again && !read_ack && !read_sees_write_request
                       && !read_write_request_delayed;
  assign read_clear = read_ack || read_sees_write_request;

  // read pointer
  assign read_available = read_active && (read_gray != read_write_gray);
  assign read_bin_next = read_bin + 1'b1;

  if (OUTPUT_REGISTER) begin : g_head
    logic             head_valid;
    logic [WIDTH-1:0] head_data;

    // The oldest word is copied into a head register, so the read mux ends here and not in the consumer's first
    // stage. A word moves up whenever the head is empty or popped, which keeps one word per cycle. The head is
    // emptied whenever the side is not active, so a reset of either side leaves no stale word behind.
    assign read_take = read_available && (!head_valid || read_pop);

    always_ff @(posedge read_clk) begin
      if (!read_active)
        head_valid <= 1'b0;
      else if (read_take)
        head_valid <= 1'b1;
      else if (read_pop)
        head_valid <= 1'b0;
    end

    always_ff @(posedge read_clk) begin
      if (read_take)
        head_data <= entry[read_bin[ABITS-1:0]];
    end

    assign read_valid = read_active && head_valid;
    assign read_data = head_data;
  end else begin : g_mux
    assign read_valid = read_available;
    assign read_take = read_pop && read_available;
    assign read_data = entry[read_bin[ABITS-1:0]];
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
