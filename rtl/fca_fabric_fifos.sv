// Fabric request and response FIFOs of one memory port, with the fabric pin registers.
// Requests cross from clk_fab to clk_sys through an 8-entry FIFO with a registered head, after a parity check at the
// pins, and responses and invalidations cross back through one 16-entry FIFO that the fabric side drains every fabric
// cycle. Response slots are reserved before a request leaves the request FIFO, and invalidations take the unreserved
// slots or, when none is left, raise a sticky overflow that is later delivered as a flush flag or an "invalidate all"
// entry. The slot accounting and the response FIFO's storage run on gated_clk and write only in cycles with clock_on.
// The request FIFO's read side, the response FIFO's pointers and the epoch stay on the free-running clk.
module fca_fabric_fifos (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         clock_on,
  input  logic         reset,
  input  logic         clk_fab,
  input  logic         fab_reset,
  input  logic         sys_reset_fab,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_op,
  input  logic [3:0]   fab_req_id,
  input  logic [38:4]  fab_req_addr,
  input  logic [127:0] fab_req_data,
  input  logic [15:0]  fab_req_mask,
  input  logic         fab_req_parity,
  output logic         fab_rsp_valid,
  output logic [2:0]   fab_rsp_type,
  output logic         fab_rsp_flush,
  output logic [3:0]   fab_rsp_id,
  output logic [38:6]  fab_rsp_addr,
  output logic [127:0] fab_rsp_data,

  output logic         req_valid,
  output logic         req_op,
  output logic [3:0]   req_id,
  output logic [38:4]  req_addr,
  output logic [127:0] req_data,
  output logic [15:0]  req_mask,
  output logic         req_parity_ok,
  input  logic         req_pop,

  input  logic         rsv_take,
  output logic         rsv_grant,
  input  logic         rsp_push,
  input  logic [2:0]   rsp_type,
  input  logic [3:0]   rsp_id,
  input  logic [38:6]  rsp_addr,
  input  logic [127:0] rsp_data,
  input  logic         rsp_epoch,
  input  logic         inval_push,
  input  logic [38:6]  inval_addr,

  output logic         fab_epoch,
  output logic         fab_active,
  output logic         busy,
  output logic         nonempty
);

  localparam int REQ_DEPTH = 8;
  localparam int REQ_WIDTH = 185;
  localparam int RSP_DEPTH = 16;
  localparam int RSP_WIDTH = 169;
  localparam int RESERVE_LIMIT = 12;

  localparam logic [2:0] TYPE_INVALIDATE_LINE = 3'd2;
  localparam logic [2:0] TYPE_INVALIDATE_ALL = 3'd3;

  // request pin registers
  logic         pin_valid;
  logic         pin_op;
  logic [3:0]   pin_id;
  logic [38:4]  pin_addr;
  logic [127:0] pin_data;
  logic [15:0]  pin_mask;
  logic         pin_parity;
  logic         ready_q;

  always_ff @(posedge clk_fab) begin
    if (fab_req_valid) begin
      pin_op <= fab_req_op;
      pin_id <= fab_req_id;
      pin_addr <= fab_req_addr;
      pin_data <= fab_req_data;
      pin_mask <= fab_req_mask;
      pin_parity <= fab_req_parity;
    end
  end

  // request FIFO
  logic                         pin_parity_ok;
  logic [$clog2(REQ_DEPTH):0]   req_write_used;
  logic                         req_write_active;
  logic                         req_read_valid;
  logic                         req_read_active;
  logic [REQ_WIDTH-1:0]         req_read_data;
  logic                         req_room;

  assign pin_parity_ok = ~^{pin_op, pin_id, pin_addr, pin_data, pin_mask, pin_parity};

  fca_dc_fifo #(
    .WIDTH           (REQ_WIDTH),
    .DEPTH           (REQ_DEPTH),
    .OUTPUT_REGISTER (1)
  ) u_req_fifo (
    .write_clk          (clk_fab),
    .storage_clk        (clk_fab),
    .write_reset        (fab_reset),
    .write_system_reset (sys_reset_fab),
    .write_push         (pin_valid),
    .write_data         ({pin_op, pin_id, pin_addr, pin_data, pin_mask, pin_parity_ok}),
    .write_full         (),
    .write_used         (req_write_used),
    .write_active       (req_write_active),
    .read_clk           (clk),
    .read_reset         (reset),
    .read_system_reset  (reset),
    .read_pop           (req_pop & clock_on),
    .read_data          (req_read_data),
    .read_valid         (req_read_valid),
    .read_active        (req_read_active)
  );

  // Ready assumes a transfer in every cycle it is high, so that the pin register and the transfer
  // now on the pins both still fit. That keeps the raw valid pin out of the ready path.
  assign req_room = ({1'b0, req_write_used} + {4'd0, pin_valid} + {4'd0, ready_q}) < 5'(REQ_DEPTH);

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      pin_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      pin_valid <= fab_req_valid & ready_q;
      ready_q <= req_write_active & req_room;
    end
  end

  assign fab_req_ready = ready_q;

  // request FIFO, system side
  logic [$clog2(RSP_DEPTH):0] rsp_write_used;
  logic                       rsp_write_active;

  assign fab_active = req_read_active & rsp_write_active;
  assign req_valid = req_read_valid & fab_active;
  assign nonempty = req_valid;
  assign {req_op, req_id, req_addr, req_data, req_mask, req_parity_ok} = req_read_data;

  // epoch
  logic fab_active_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fab_active_q <= 1'b0;
      fab_epoch <= 1'b0;
    end else begin
      fab_active_q <= fab_active;
      if (fab_active_q & ~fab_active) begin
        fab_epoch <= ~fab_epoch;
      end
    end
  end

  // slot accounting
  logic [3:0]                 reserved;
  logic                       hold_valid;
  logic [38:6]                hold_addr;
  logic                       overflow;
  logic [5:0]                 slots_taken;
  logic                       take;
  logic                       push;
  logic                       inval;
  logic                       room;
  logic                       room_after_push;

  assign slots_taken = 6'(rsp_write_used) + 6'(hold_valid) + 6'(reserved);
  assign rsv_grant = rsp_write_active & (reserved < 4'(RESERVE_LIMIT)) & (slots_taken < 6'(RSP_DEPTH));

  assign take = rsv_take & rsv_grant;
  assign push = rsp_push & rsp_write_active & (rsp_epoch == fab_epoch);
  assign inval = inval_push & rsp_write_active;

  // An invalidation counts the slot that a reservation could take in the same cycle as gone. The
  // reservation wins the last slot, and the take itself stays out of this path.
  assign room = (slots_taken + 6'(rsv_grant)) < 6'(RSP_DEPTH);
  assign room_after_push = (6'(rsp_write_used) + 6'(reserved) + 6'(rsv_grant)) < 6'(RSP_DEPTH);

  always_ff @(posedge gated_clk) begin
    if (reset | ~rsp_write_active) begin
      reserved <= '0;
    end else if (take & ~push) begin
      reserved <= reserved + 4'd1;
    end else if (push & ~take) begin
      reserved <= reserved - 4'd1;
    end
  end

  // A response and an invalidation in the same cycle go in that order, the invalidation through
  // the hold register. A response that meets a held invalidation drops it and carries the flush.
  always_ff @(posedge gated_clk) begin
    if (reset | ~rsp_write_active) begin
      hold_valid <= 1'b0;
      overflow <= 1'b0;
    end else if (push) begin
      hold_valid <= inval & room_after_push;
      overflow <= inval & ~room_after_push;
    end else if (hold_valid) begin
      hold_valid <= inval & room;
      overflow <= inval & ~room;
    end else if (inval | overflow) begin
      hold_valid <= 1'b0;
      overflow <= ~room;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (inval & (push | hold_valid)) begin
      hold_addr <= inval_addr;
    end
  end

  // response FIFO, write port
  // The pointers run on clk, so a write counts only in a cycle with clock_on, when the storage takes it too.
  logic                 rsp_write;
  logic                 invalidate_all;
  logic [2:0]           entry_type;
  logic [38:6]          entry_addr;
  logic [RSP_WIDTH-1:0] entry;

  assign invalidate_all = ~push & ~hold_valid & overflow;
  assign rsp_write = clock_on & (push | hold_valid | ((inval | overflow) & room));

  always_comb begin
    if (push) begin
      entry_type = rsp_type;
      entry_addr = rsp_addr;
    end else if (hold_valid) begin
      entry_type = TYPE_INVALIDATE_LINE;
      entry_addr = hold_addr;
    end else if (invalidate_all) begin
      entry_type = TYPE_INVALIDATE_ALL;
      entry_addr = '0;
    end else begin
      entry_type = TYPE_INVALIDATE_LINE;
      entry_addr = inval_addr;
    end
  end

  assign entry = {entry_type, push & (overflow | hold_valid), rsp_id & {4{push}}, entry_addr, rsp_data & {128{push}}};

  // response FIFO
  logic                 rsp_read_valid;
  logic [RSP_WIDTH-1:0] rsp_read_data;

  fca_dc_fifo #(
    .WIDTH (RSP_WIDTH),
    .DEPTH (RSP_DEPTH)
  ) u_rsp_fifo (
    .write_clk          (clk),
    .storage_clk        (gated_clk),
    .write_reset        (reset),
    .write_system_reset (reset),
    .write_push         (rsp_write),
    .write_data         (entry),
    .write_full         (),
    .write_used         (rsp_write_used),
    .write_active       (rsp_write_active),
    .read_clk           (clk_fab),
    .read_reset         (fab_reset),
    .read_system_reset  (sys_reset_fab),
    .read_pop           (rsp_read_valid),
    .read_data          (rsp_read_data),
    .read_valid         (rsp_read_valid),
    .read_active        ()
  );

  // response pin registers
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      fab_rsp_valid <= 1'b0;
    end else begin
      fab_rsp_valid <= rsp_read_valid;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      {fab_rsp_type, fab_rsp_flush, fab_rsp_id, fab_rsp_addr, fab_rsp_data} <= '0;
    end else if (rsp_read_valid) begin
      {fab_rsp_type, fab_rsp_flush, fab_rsp_id, fab_rsp_addr, fab_rsp_data} <= rsp_read_data;
    end
  end

  // work left for the root gate
  // A held invalidation and an overflow wait for a write, and a reservation left over from a reset of the response
  // FIFO waits to be cleared.
  assign busy = hold_valid | overflow | (~rsp_write_active & (reserved != 4'd0));

endmodule
