`timescale 1ns/1ps
// Reset check of a netlist in four states: no control output unknown after each reset
module four_state_tb;

  real fab_period;
  real fab_high;
  real reg_period = 5.0;
  integer power_up_edges;

  reg clk_sys = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_sys_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_reg_n = 1'b0;

  // clocks, clk_fab and clk_reg starting off the clk_sys edges
  always #0.5 clk_sys = ~clk_sys;

  initial begin
    #1.7 clk_fab = 1'b1;
    forever begin
      #(fab_high) clk_fab = 1'b0;
      #(fab_period - fab_high) clk_fab = 1'b1;
    end
  end

  initial begin
    #1.4 clk_reg = 1'b1;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // inputs idle
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'b0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [15:0] reg_addr = 16'b0;
  reg  [31:0] reg_wdata = 32'b0;
  reg         mesh_rx_valid = 1'b0;
  reg  [1:0]  mesh_rx_vc = 2'b0;
  reg  [15:0] mesh_rx_head = 16'b0;
  reg [127:0] mesh_rx_data = 128'b0;
  reg  [2:0]  mesh_tx_credit = 3'b0;
  reg         fab_req_valid = 1'b0;
  reg         fab_req_op = 1'b0;
  reg  [3:0]  fab_req_id = 4'b0;
  reg  [34:0] fab_req_addr = 35'b0;
  reg [127:0] fab_req_data = 128'b0;
  reg  [15:0] fab_req_mask = 16'b0;
  reg         fab_req_parity = 1'b0;
  reg         fabr_up_valid = 1'b0;
  reg  [1:0]  fabr_up_type = 2'b0;
  reg         fabr_up_index = 1'b0;
  reg  [31:0] fabr_up_data = 32'b0;
  reg         fabr_up_parity = 1'b0;
  reg         fabr_reply_valid = 1'b0;
  reg         fabr_reply_seq = 1'b0;
  reg  [31:0] fabr_reply_data = 32'b0;
  reg         fabr_reply_parity = 1'b0;

  // control outputs
  wire        reg_ack;
  wire        reg_err;
  wire        reg_irq;
  wire [2:0]  mesh0_rx_credit;
  wire [2:0]  mesh1_rx_credit;
  wire        mesh0_tx_valid;
  wire        mesh1_tx_valid;
  wire [1:0]  mesh0_tx_vc;
  wire [1:0]  mesh1_tx_vc;
  wire        fab0_req_ready;
  wire        fab1_req_ready;
  wire        fab0_rsp_valid;
  wire        fab1_rsp_valid;
  wire [2:0]  fab0_rsp_type;
  wire [2:0]  fab1_rsp_type;
  wire        fabr_down_valid;
  wire [2:0]  fabr_down_type;

  // data outputs, not judged
  wire [15:0]  scan_out;
  wire [31:0]  reg_rdata;
  wire [15:0]  mesh0_tx_head;
  wire [15:0]  mesh1_tx_head;
  wire [127:0] mesh0_tx_data;
  wire [127:0] mesh1_tx_data;
  wire         fab0_rsp_flush;
  wire         fab1_rsp_flush;
  wire [3:0]   fab0_rsp_id;
  wire [3:0]   fab1_rsp_id;
  wire [32:0]  fab0_rsp_addr;
  wire [32:0]  fab1_rsp_addr;
  wire [127:0] fab0_rsp_data;
  wire [127:0] fab1_rsp_data;
  wire [12:0]  fabr_down_addr;
  wire [31:0]  fabr_down_data;
  wire         fabr_down_seq;

  sabie_fca dut (
    .clk_sys (clk_sys), .clk_fab (clk_fab), .clk_reg (clk_reg),
    .rst_sys_n (rst_sys_n), .rst_fab_n (rst_fab_n), .rst_reg_n (rst_reg_n),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_err (reg_err), .reg_rdata (reg_rdata), .reg_irq (reg_irq),
    .mesh0_rx_valid (mesh_rx_valid), .mesh0_rx_vc (mesh_rx_vc), .mesh0_rx_head (mesh_rx_head),
    .mesh0_rx_data (mesh_rx_data), .mesh0_rx_credit (mesh0_rx_credit),
    .mesh0_tx_valid (mesh0_tx_valid), .mesh0_tx_vc (mesh0_tx_vc), .mesh0_tx_head (mesh0_tx_head),
    .mesh0_tx_data (mesh0_tx_data), .mesh0_tx_credit (mesh_tx_credit),
    .mesh1_rx_valid (mesh_rx_valid), .mesh1_rx_vc (mesh_rx_vc), .mesh1_rx_head (mesh_rx_head),
    .mesh1_rx_data (mesh_rx_data), .mesh1_rx_credit (mesh1_rx_credit),
    .mesh1_tx_valid (mesh1_tx_valid), .mesh1_tx_vc (mesh1_tx_vc), .mesh1_tx_head (mesh1_tx_head),
    .mesh1_tx_data (mesh1_tx_data), .mesh1_tx_credit (mesh_tx_credit),
    .fab0_req_valid (fab_req_valid), .fab0_req_ready (fab0_req_ready), .fab0_req_op (fab_req_op),
    .fab0_req_id (fab_req_id), .fab0_req_addr (fab_req_addr), .fab0_req_data (fab_req_data),
    .fab0_req_mask (fab_req_mask), .fab0_req_parity (fab_req_parity),
    .fab0_rsp_valid (fab0_rsp_valid), .fab0_rsp_type (fab0_rsp_type), .fab0_rsp_flush (fab0_rsp_flush),
    .fab0_rsp_id (fab0_rsp_id), .fab0_rsp_addr (fab0_rsp_addr), .fab0_rsp_data (fab0_rsp_data),
    .fab1_req_valid (fab_req_valid), .fab1_req_ready (fab1_req_ready), .fab1_req_op (fab_req_op),
    .fab1_req_id (fab_req_id), .fab1_req_addr (fab_req_addr), .fab1_req_data (fab_req_data),
    .fab1_req_mask (fab_req_mask), .fab1_req_parity (fab_req_parity),
    .fab1_rsp_valid (fab1_rsp_valid), .fab1_rsp_type (fab1_rsp_type), .fab1_rsp_flush (fab1_rsp_flush),
    .fab1_rsp_id (fab1_rsp_id), .fab1_rsp_addr (fab1_rsp_addr), .fab1_rsp_data (fab1_rsp_data),
    .fabr_down_valid (fabr_down_valid), .fabr_down_type (fabr_down_type), .fabr_down_addr (fabr_down_addr),
    .fabr_down_data (fabr_down_data), .fabr_down_seq (fabr_down_seq),
    .fabr_up_valid (fabr_up_valid), .fabr_up_type (fabr_up_type), .fabr_up_index (fabr_up_index),
    .fabr_up_data (fabr_up_data), .fabr_up_parity (fabr_up_parity),
    .fabr_reply_valid (fabr_reply_valid), .fabr_reply_seq (fabr_reply_seq), .fabr_reply_data (fabr_reply_data),
    .fabr_reply_parity (fabr_reply_parity)
  );

  // unknown samples per output
  integer unknown;

  task sample(input [8*24-1:0] phase);
    begin
      if (^reg_ack === 1'bx) report(phase, "reg_ack", reg_ack);
      if (^reg_err === 1'bx) report(phase, "reg_err", reg_err);
      if (^reg_irq === 1'bx) report(phase, "reg_irq", reg_irq);
      if (^mesh0_rx_credit === 1'bx) report(phase, "mesh0_rx_credit", mesh0_rx_credit);
      if (^mesh1_rx_credit === 1'bx) report(phase, "mesh1_rx_credit", mesh1_rx_credit);
      if (^mesh0_tx_valid === 1'bx) report(phase, "mesh0_tx_valid", mesh0_tx_valid);
      if (^mesh1_tx_valid === 1'bx) report(phase, "mesh1_tx_valid", mesh1_tx_valid);
      if (^mesh0_tx_vc === 1'bx) report(phase, "mesh0_tx_vc", mesh0_tx_vc);
      if (^mesh1_tx_vc === 1'bx) report(phase, "mesh1_tx_vc", mesh1_tx_vc);
      if (^fab0_req_ready === 1'bx) report(phase, "fab0_req_ready", fab0_req_ready);
      if (^fab1_req_ready === 1'bx) report(phase, "fab1_req_ready", fab1_req_ready);
      if (^fab0_rsp_valid === 1'bx) report(phase, "fab0_rsp_valid", fab0_rsp_valid);
      if (^fab1_rsp_valid === 1'bx) report(phase, "fab1_rsp_valid", fab1_rsp_valid);
      if (^fab0_rsp_type === 1'bx) report(phase, "fab0_rsp_type", fab0_rsp_type);
      if (^fab1_rsp_type === 1'bx) report(phase, "fab1_rsp_type", fab1_rsp_type);
      if (^fabr_down_valid === 1'bx) report(phase, "fabr_down_valid", fabr_down_valid);
      if (^fabr_down_type === 1'bx) report(phase, "fabr_down_type", fabr_down_type);
    end
  endtask

  task report(input [8*24-1:0] phase, input [8*16-1:0] name, input [2:0] value);
    begin
      unknown = unknown + 1;
      $display("UNKNOWN %0s %0s %b at %0t ps", phase, name, value, $time);
    end
  endtask

  // At power-up the held samples start on the third edge of every clock, when
  // the reset has passed the synchronizers and reached the output registers.
  reg settled;

  task settle;
    begin
      settled = 1'b0;
      fork
        repeat (3) @(posedge clk_sys);
        repeat (3) @(posedge clk_fab);
        repeat (3) @(posedge clk_reg);
      join
      settled = 1'b1;
    end
  endtask

  task check_held(input [8*24-1:0] phase);
    begin
      unknown = 0;
      @(negedge clk_sys);
      while (!(rst_sys_n && rst_fab_n && rst_reg_n)) begin
        if (settled)
          sample(phase);
        @(negedge clk_sys);
      end
      $display("PHASE %0s %0d", phase, unknown);
    end
  endtask

  // Every clk_sys cycle after the release is sampled, for 400 ns or 40 clk_fab
  // cycles, whichever is longer. That covers the tag sweep, the reset bridges
  // and the fabric FIFO handshakes at both ends of the clk_fab range.
  task check_released(input [8*24-1:0] phase);
    integer cycle;
    integer cycles;
    begin
      unknown = 0;
      cycles = 40.0 * fab_period > 400.0 ? $rtoi(40.0 * fab_period) : 400;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        @(negedge clk_sys) sample(phase);
      $display("PHASE %0s %0d", phase, unknown);
    end
  endtask

  // rst_sys_n is held until clk_fab and clk_reg have each had power_up_edges
  // rising edges after the third clk_sys edge. A shorter hold ends sys_reset
  // before the reset bridges and the fabric FIFO handshakes have a known echo,
  // and the tile stays unknown.
  task hold_sys_power_up;
    begin
      repeat (3) @(posedge clk_sys);
      fork
        repeat (power_up_edges) @(posedge clk_fab);
        repeat (power_up_edges) @(posedge clk_reg);
      join
      rst_sys_n = 1'b1;
    end
  endtask

  // power-up from unknown flops, rst_fab_n and rst_reg_n for two cycles
  task power_up;
    begin
      fork
        settle;
        hold_sys_power_up;
        #(2.0 * fab_period) rst_fab_n = 1'b1;
        #(2.0 * reg_period) rst_reg_n = 1'b1;
        check_held("power_up_held");
      join
      check_released("power_up_released");
    end
  endtask

  // resets after power-up for two cycles of their own clocks
  task apply(input sys, input fab, input register, input [8*16-1:0] name);
    begin
      #0.04;
      settled = 1'b1;
      if (sys) rst_sys_n = 1'b0;
      if (fab) rst_fab_n = 1'b0;
      if (register) rst_reg_n = 1'b0;
      fork
        if (sys) #2.0 rst_sys_n = 1'b1;
        if (fab) #(2.0 * fab_period) rst_fab_n = 1'b1;
        if (register) #(2.0 * reg_period) rst_reg_n = 1'b1;
        check_held({name, "_held"});
      join
      check_released({name, "_released"});
    end
  endtask

  // power-up, then each reset alone and all three again
  initial begin
    if (!$value$plusargs("fab_period=%f", fab_period))
      fab_period = 2.857;
    fab_high = $floor(fab_period * 500.0) / 1000.0;
    if (!$value$plusargs("power_up_edges=%d", power_up_edges))
      power_up_edges = 4;
    power_up;
    apply(1, 0, 0, "rst_sys_n");
    apply(0, 1, 0, "rst_fab_n");
    apply(0, 0, 1, "rst_reg_n");
    apply(1, 1, 1, "all_three");
    $display("FOUR_STATE DONE");
    $finish;
  end

endmodule
