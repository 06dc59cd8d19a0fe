// Fully associative TLB of one memory port, between the request FIFO and the cache pipeline.
// A request leaves the request FIFO only with a response slot reserved, and its VPN is compared with every entry on
// the way into the lookup stage. From that stage the PPN of the matching entry is muxed straight onto the xreq
// outputs, or the request is held as a pending page fault until software retries or aborts it. A register write to
// the table opens the root gate for its own cycle, and reads need no clock, so the register port never waits.
module fca_tlb #(
  parameter int TLB_ENTRIES = 16
) (
  input  logic         gated_clk,
  input  logic         reset,

  input  logic         req_valid,
  input  logic         req_op,
  input  logic [3:0]   req_id,
  input  logic [38:4]  req_addr,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_mask,
  input  logic         req_parity_ok,
  input  logic         fab_epoch,
  input  logic         rsv_grant,
  output logic         req_pop,
  output logic         rsv_take,

  output logic         xreq_valid,
  output logic         xreq_op,
  output logic [3:0]   xreq_id,
  output logic [26:0]  xreq_vpn,
  output logic [39:4]  xreq_pa,
  output logic [127:0] xreq_data,
  output logic [15:0]  xreq_mask,
  output logic         xreq_error,
  output logic         xreq_epoch,
  input  logic         xreq_ready,

  input  logic         tlb_enable,
  input  logic         port_enable,
  input  logic         fenced,
  input  logic         tlb_write_valid,
  input  logic [4:0]   tlb_write_index,
  input  logic [26:0]  tlb_write_vpn,
  input  logic [30:0]  tlb_write_word,
  input  logic [4:0]   tlb_read_index,
  output logic [26:0]  tlb_read_vpn,
  output logic [30:0]  tlb_read_word,

  output logic         fault_pending,
  output logic [26:0]  fault_vpn,
  output logic         fault_op,
  output logic [3:0]   fault_id,
  input  logic         fault_retry,
  input  logic         fault_abort,
  output logic         parity_error,
  output logic         busy
);

  // table
  logic [26:0] entry_vpn [TLB_ENTRIES];
  logic [30:0] entry_word [TLB_ENTRIES];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < TLB_ENTRIES; i++) begin
      if (reset) begin
        entry_vpn[i] <= '0;
        entry_word[i] <= '0;
      end else if (tlb_write_valid && tlb_write_index == 5'(i)) begin
        entry_vpn[i] <= tlb_write_vpn;
        entry_word[i] <= tlb_write_word;
      end
    end
  end

  always_comb begin
    tlb_read_vpn = '0;
    tlb_read_word = '0;
    for (int i = 0; i < TLB_ENTRIES; i++) begin
      if (tlb_read_index == 5'(i)) begin
        tlb_read_vpn = entry_vpn[i];
        tlb_read_word = entry_word[i];
      end
    end
  end

  // lookup stage registers
  logic                   s1_valid;
  logic                   s1_op;
  logic [3:0]             s1_id;
  logic [38:4]            s1_addr;
  logic [127:0]           s1_data;
  logic [15:0]            s1_mask;
  logic                   s1_error;
  logic                   s1_epoch;
  logic                   s1_stale;
  logic [TLB_ENTRIES-1:0] s1_match;
  logic                   s1_allowed;

  // compare
  logic                   recheck;
  logic [26:0]            lookup_vpn;
  logic                   lookup_op;
  logic [TLB_ENTRIES-1:0] match;
  logic [TLB_ENTRIES-1:0] match_allowed;

  assign recheck = s1_valid & s1_stale & ~fault_pending & ~s1_error;
  assign lookup_vpn = recheck ? s1_addr[38:12] : req_addr[38:12];
  assign lookup_op = recheck ? s1_op : req_op;

  always_comb begin
    for (int i = 0; i < TLB_ENTRIES; i++) begin
      match[i] = entry_word[i][30] & (entry_vpn[i] == lookup_vpn);
      match_allowed[i] = match[i] & (lookup_op ? entry_word[i][29] : entry_word[i][28]);
    end
  end

  // stage control
  logic drop;
  logic translated;
  logic go;
  logic fault;
  logic advance;
  logic load;

  assign drop = s1_valid & (s1_epoch != fab_epoch);
  assign translated = ~s1_stale & (~tlb_enable | s1_allowed);
  assign go = s1_valid & ~drop & ~fault_pending & (s1_error | translated);
  assign fault = s1_valid & ~drop & ~fault_pending & ~s1_error & ~s1_stale & tlb_enable & ~s1_allowed;
  assign advance = go & xreq_ready;
  assign load = req_valid & rsv_grant & (~s1_valid | advance);

  assign req_pop = load;
  assign rsv_take = load;

  // A table write can land while a request sits between its compare and its PPN mux. We mark the
  // request stale and compare it again before it is offered, so it uses either the old or the new
  // entry, and the register port never waits. An offer can therefore be withdrawn for a cycle.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_stale <= 1'b0;
      fault_pending <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      parity_error <= load & ~req_parity_ok;

      if (load) begin
        s1_valid <= 1'b1;
      end else if (advance | drop) begin
        s1_valid <= 1'b0;
      end

      if (load) begin
        s1_stale <= tlb_write_valid;
      end else if (s1_valid) begin
        s1_stale <= tlb_write_valid | (fault_pending & fault_retry) | (s1_stale & ~recheck);
      end

      if (drop) begin
        fault_pending <= 1'b0;
      end else if (fault) begin
        fault_pending <= 1'b1;
      end else if (fault_retry | fault_abort) begin
        fault_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      s1_op <= req_op;
      s1_id <= req_id;
      s1_addr <= req_addr;
      s1_data <= req_data;
      s1_mask <= req_mask;
      s1_epoch <= fab_epoch;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      s1_error <= ~req_parity_ok | ~port_enable | fenced;
    end else if (fault_pending & fault_abort) begin
      s1_error <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load | recheck) begin
      s1_match <= match;
      s1_allowed <= |match_allowed;
    end
  end

  // PPN mux
  logic [27:0] ppn;
  logic [39:4] pa;

  always_comb begin
    ppn = '0;
    for (int i = 0; i < TLB_ENTRIES; i++) begin
      ppn = ppn | (entry_word[i][27:0] & {28{s1_match[i]}});
    end
  end

  assign pa = tlb_enable ? {ppn, s1_addr[11:4]} : {1'b0, s1_addr[38:4]};

  // outputs
  assign xreq_valid = go;
  assign xreq_op = s1_op;
  assign xreq_id = s1_id;
  assign xreq_vpn = s1_addr[38:12];
  assign xreq_pa = pa;
  assign xreq_data = s1_data;
  assign xreq_mask = s1_mask;
  assign xreq_error = s1_error;
  assign xreq_epoch = s1_epoch;

  // fault capture, kept after the fault is resolved
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fault_vpn <= '0;
      fault_op <= 1'b0;
      fault_id <= '0;
    end else if (fault) begin
      fault_vpn <= s1_addr[38:12];
      fault_op <= s1_op;
      fault_id <= s1_id;
    end
  end

  assign busy = s1_valid | parity_error;

endmodule
