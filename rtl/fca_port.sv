// One memory port: mesh link, TLB, fabric FIFOs, cache pipeline and coherence controller behind one root clock gate.
// The gate's enable is a flop on the free-running clock. It opens for a flit or credit on the mesh pins, a request
// in the request FIFO or any unit with work left, so that a flit captured at the end of one cycle meets an open gate
// at the end of the next. Reset holds the gate open. Only the pin registers, synchronizers, the FIFO pointers,
// handshakes and request head, the epoch and the enable flop stay on the free-running clock.
module fca_port #(
  parameter int TLB_ENTRIES = 16
) (
  input  logic         clk_sys,
  input  logic         clk_fab,
  input  logic         sys_reset,
  input  logic         fab_reset,
  input  logic         sys_reset_fab,
  input  logic         scan_en,

  // mesh pins
  input  logic         mesh_rx_valid,
  input  logic [1:0]   mesh_rx_vc,
  input  logic [15:0]  mesh_rx_head,
  input  logic [127:0] mesh_rx_data,
  output logic [2:0]   mesh_rx_credit,
  output logic         mesh_tx_valid,
  output logic [1:0]   mesh_tx_vc,
  output logic [15:0]  mesh_tx_head,
  output logic [127:0] mesh_tx_data,
  input  logic [2:0]   mesh_tx_credit,

  // fabric pins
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

  // register block
  input  logic         port_enable,
  input  logic         fwd_inval,
  input  logic         tlb_enable,
  input  logic [5:0]   home_node,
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
  output logic         parity_error
);

  logic gated_clk;
  logic clock_on;
  logic gate_enable_q;

  logic pin_activity;
  logic mesh_busy;
  logic fifos_busy;
  logic fifos_nonempty;
  logic tlb_busy;
  logic pipe_busy;
  logic coherence_busy;

  // root clock gate
  always_ff @(posedge clk_sys) begin
    if (sys_reset)
      gate_enable_q <= 1'b1;
    else
      gate_enable_q <= pin_activity || fifos_nonempty || mesh_busy || fifos_busy || tlb_busy || pipe_busy
                       || coherence_busy;
  end

  // A TLB write from the register block gives no notice a cycle ahead, so it opens the gate in its own cycle. It
  // comes straight from a register block flop, which keeps this enable path short.
  assign clock_on = gate_enable_q || sys_reset || tlb_write_valid;

  fca_clock_gate u_clock_gate (
    .clk         (clk_sys),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // mesh link
  logic         snoop_valid;
  logic [15:0]  snoop_head;
  logic [39:6]  snoop_addr;
  logic         snoop_pop;
  logic         resp_valid;
  logic [15:0]  resp_head;
  logic [127:0] resp_data;
  logic         resp_pop;
  logic         tx0_push;
  logic [15:0]  tx0_head;
  logic [127:0] tx0_data;
  logic [2:0]   tx0_free;
  logic         tx2_push;
  logic [15:0]  tx2_head;
  logic [127:0] tx2_data;
  logic [2:0]   tx2_free;

  fca_mesh_if u_mesh (
    .clk          (clk_sys),
    .gated_clk    (gated_clk),
    .clock_on     (clock_on),
    .reset        (sys_reset),
    .rx_valid     (mesh_rx_valid),
    .rx_vc        (mesh_rx_vc),
    .rx_head      (mesh_rx_head),
    .rx_data      (mesh_rx_data),
    .rx_credit    (mesh_rx_credit),
    .tx_valid     (mesh_tx_valid),
    .tx_vc        (mesh_tx_vc),
    .tx_head      (mesh_tx_head),
    .tx_data      (mesh_tx_data),
    .tx_credit    (mesh_tx_credit),
    .pin_activity (pin_activity),
    .busy         (mesh_busy),
    .snoop_valid  (snoop_valid),
    .snoop_head   (snoop_head),
    .snoop_addr   (snoop_addr),
    .snoop_pop    (snoop_pop),
    .resp_valid   (resp_valid),
    .resp_head    (resp_head),
    .resp_data    (resp_data),
    .resp_pop     (resp_pop),
    .tx0_push     (tx0_push),
    .tx0_head     (tx0_head),
    .tx0_data     (tx0_data),
    .tx0_free     (tx0_free),
    .tx2_push     (tx2_push),
    .tx2_head     (tx2_head),
    .tx2_data     (tx2_data),
    .tx2_free     (tx2_free)
  );

  // fabric FIFOs
  logic         req_valid;
  logic         req_op;
  logic [3:0]   req_id;
  logic [38:4]  req_addr;
  logic [127:0] req_data;
  logic [15:0]  req_mask;
  logic         req_parity_ok;
  logic         req_pop;
  logic         rsv_take;
  logic         rsv_grant;
  logic         rsp_push;
  logic [2:0]   rsp_type;
  logic [3:0]   rsp_id;
  logic [38:6]  rsp_addr;
  logic [127:0] rsp_data;
  logic         rsp_epoch;
  logic         inval_push;
  logic [38:6]  inval_addr;
  logic         fab_epoch;
  logic         fab_active;

  fca_fabric_fifos u_fifos (
    .clk            (clk_sys),
    .gated_clk      (gated_clk),
    .clock_on       (clock_on),
    .reset          (sys_reset),
    .clk_fab        (clk_fab),
    .fab_reset      (fab_reset),
    .sys_reset_fab  (sys_reset_fab),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_op     (fab_req_op),
    .fab_req_id     (fab_req_id),
    .fab_req_addr   (fab_req_addr),
    .fab_req_data   (fab_req_data),
    .fab_req_mask   (fab_req_mask),
    .fab_req_parity (fab_req_parity),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_type   (fab_rsp_type),
    .fab_rsp_flush  (fab_rsp_flush),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_addr   (fab_rsp_addr),
    .fab_rsp_data   (fab_rsp_data),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_id         (req_id),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .req_parity_ok  (req_parity_ok),
    .req_pop        (req_pop),
    .rsv_take       (rsv_take),
    .rsv_grant      (rsv_grant),
    .rsp_push       (rsp_push),
    .rsp_type       (rsp_type),
    .rsp_id         (rsp_id),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .rsp_epoch      (rsp_epoch),
    .inval_push     (inval_push),
    .inval_addr     (inval_addr),
    .fab_epoch      (fab_epoch),
    .fab_active     (fab_active),
    .busy           (fifos_busy),
    .nonempty       (fifos_nonempty)
  );

  // TLB
  logic         xreq_valid;
  logic         xreq_op;
  logic [3:0]   xreq_id;
  logic [26:0]  xreq_vpn;
  logic [39:4]  xreq_pa;
  logic [127:0] xreq_data;
  logic [15:0]  xreq_mask;
  logic         xreq_error;
  logic         xreq_epoch;
  logic         xreq_ready;

  fca_tlb #(
    .TLB_ENTRIES (TLB_ENTRIES)
  ) u_tlb (
    .gated_clk       (gated_clk),
    .reset           (sys_reset),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_id          (req_id),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_mask        (req_mask),
    .req_parity_ok   (req_parity_ok),
    .fab_epoch       (fab_epoch),
    .rsv_grant       (rsv_grant),
    .req_pop         (req_pop),
    .rsv_take        (rsv_take),
    .xreq_valid      (xreq_valid),
    .xreq_op         (xreq_op),
    .xreq_id         (xreq_id),
    .xreq_vpn        (xreq_vpn),
    .xreq_pa         (xreq_pa),
    .xreq_data       (xreq_data),
    .xreq_mask       (xreq_mask),
    .xreq_error      (xreq_error),
    .xreq_epoch      (xreq_epoch),
    .xreq_ready      (xreq_ready),
    .tlb_enable      (tlb_enable),
    .port_enable     (port_enable),
    .fenced          (fenced),
    .tlb_write_valid (tlb_write_valid),
    .tlb_write_index (tlb_write_index),
    .tlb_write_vpn   (tlb_write_vpn),
    .tlb_write_word  (tlb_write_word),
    .tlb_read_index  (tlb_read_index),
    .tlb_read_vpn    (tlb_read_vpn),
    .tlb_read_word   (tlb_read_word),
    .fault_pending   (fault_pending),
    .fault_vpn       (fault_vpn),
    .fault_op        (fault_op),
    .fault_id        (fault_id),
    .fault_retry     (fault_retry),
    .fault_abort     (fault_abort),
    .parity_error    (parity_error),
    .busy            (tlb_busy)
  );

  // cache pipeline and coherence controller
  logic         sweep;
  logic [5:0]   sweep_set;
  logic [1:0]   fill_index;
  logic         fill_ready;
  logic [39:6]  fill_line;
  logic [1:0]   fill_way;
  logic [26:0]  fill_vpn;
  logic         a_fill;
  logic         a_fill_last;
  logic         a_upgrade;
  logic         a_put_ack;
  logic         wb_valid;
  logic         replay_valid;
  logic [1:0]   replay_index;
  logic [39:4]  replay_pa;
  logic [1:0]   replay_way;
  logic         replay_op;
  logic [3:0]   replay_id;
  logic [26:0]  replay_vpn;
  logic         replay_epoch;
  logic [1:0]   replay_sb;
  logic         replay_full;
  logic         a_replay;
  logic         parked_valid;
  logic [39:6]  parked_line;
  logic         parked_getm;
  logic [3:0]   parked_txn;
  logic         a_parked;
  logic         putm_ready;
  logic [39:6]  wb_line;
  logic [1:0]   wb_way;
  logic         a_putm;
  logic         event_free;
  logic [39:6]  c_line;
  logic [1:0]   c_mshr;
  logic [7:0]   c_row_state;
  logic         mshr_hit;
  logic         mshr_free;
  logic         wb_hit;
  logic         wb_busy;
  logic [1:0]   victim_way;
  logic         mshr_invalidated;
  logic         c_snoop;
  logic [1:0]   c_snoop_op;
  logic         c_hit;
  logic [1:0]   c_hit_state;
  logic         snoop_park;
  logic [3:0]   snoop_answer;
  logic         snoop_dirty;
  logic [1:0]   snoop_state;
  logic         c_alloc;
  logic         c_alloc_getm;
  logic         c_alloc_wait_put;
  logic [1:0]   c_alloc_way;
  logic [39:4]  c_pa;
  logic [3:0]   c_id;
  logic [26:0]  c_vpn;
  logic         c_epoch;
  logic [1:0]   c_sb;
  logic         c_full;
  logic         c_evict;
  logic [39:12] c_victim_tag;
  logic [1:0]   c_victim_state;
  logic         c_replay_done;
  logic         c_fill_owned;
  logic         w_plru;
  logic [5:0]   w_plru_set;
  logic [1:0]   w_plru_way;
  logic         putm_address;
  logic         putm_beat;
  logic [1:0]   putm_beat_index;
  logic [127:0] putm_data;

  fca_cache_pipe u_pipe (
    .gated_clk        (gated_clk),
    .reset            (sys_reset),
    .fwd_inval        (fwd_inval),
    .home_node        (home_node),
    .xreq_valid       (xreq_valid),
    .xreq_op          (xreq_op),
    .xreq_id          (xreq_id),
    .xreq_vpn         (xreq_vpn),
    .xreq_pa          (xreq_pa),
    .xreq_data        (xreq_data),
    .xreq_mask        (xreq_mask),
    .xreq_error       (xreq_error),
    .xreq_epoch       (xreq_epoch),
    .xreq_ready       (xreq_ready),
    .snoop_valid      (snoop_valid),
    .snoop_head       (snoop_head),
    .snoop_addr       (snoop_addr),
    .snoop_pop        (snoop_pop),
    .resp_valid       (resp_valid),
    .resp_head        (resp_head),
    .resp_data        (resp_data),
    .resp_pop         (resp_pop),
    .tx2_push         (tx2_push),
    .tx2_head         (tx2_head),
    .tx2_data         (tx2_data),
    .tx2_free         (tx2_free),
    .rsp_push         (rsp_push),
    .rsp_type         (rsp_type),
    .rsp_id           (rsp_id),
    .rsp_addr         (rsp_addr),
    .rsp_data         (rsp_data),
    .rsp_epoch        (rsp_epoch),
    .inval_push       (inval_push),
    .inval_addr       (inval_addr),
    .sweep            (sweep),
    .sweep_set        (sweep_set),
    .fill_index       (fill_index),
    .fill_ready       (fill_ready),
    .fill_line        (fill_line),
    .fill_way         (fill_way),
    .fill_vpn         (fill_vpn),
    .a_fill           (a_fill),
    .a_fill_last      (a_fill_last),
    .a_upgrade        (a_upgrade),
    .a_put_ack        (a_put_ack),
    .wb_valid         (wb_valid),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_pa        (replay_pa),
    .replay_way       (replay_way),
    .replay_op        (replay_op),
    .replay_id        (replay_id),
    .replay_vpn       (replay_vpn),
    .replay_epoch     (replay_epoch),
    .replay_sb        (replay_sb),
    .replay_full      (replay_full),
    .a_replay         (a_replay),
    .parked_valid     (parked_valid),
    .parked_line      (parked_line),
    .parked_getm      (parked_getm),
    .parked_txn       (parked_txn),
    .a_parked         (a_parked),
    .putm_ready       (putm_ready),
    .wb_line          (wb_line),
    .wb_way           (wb_way),
    .a_putm           (a_putm),
    .event_free       (event_free),
    .c_line           (c_line),
    .c_mshr           (c_mshr),
    .c_row_state      (c_row_state),
    .mshr_hit         (mshr_hit),
    .mshr_free        (mshr_free),
    .wb_hit           (wb_hit),
    .wb_busy          (wb_busy),
    .victim_way       (victim_way),
    .mshr_invalidated (mshr_invalidated),
    .c_snoop          (c_snoop),
    .c_snoop_op       (c_snoop_op),
    .c_hit            (c_hit),
    .c_hit_state      (c_hit_state),
    .snoop_park       (snoop_park),
    .snoop_answer     (snoop_answer),
    .snoop_dirty      (snoop_dirty),
    .snoop_state      (snoop_state),
    .c_alloc          (c_alloc),
    .c_alloc_getm     (c_alloc_getm),
    .c_alloc_wait_put (c_alloc_wait_put),
    .c_alloc_way      (c_alloc_way),
    .c_pa             (c_pa),
    .c_id             (c_id),
    .c_vpn            (c_vpn),
    .c_epoch          (c_epoch),
    .c_sb             (c_sb),
    .c_full           (c_full),
    .c_evict          (c_evict),
    .c_victim_tag     (c_victim_tag),
    .c_victim_state   (c_victim_state),
    .c_replay_done    (c_replay_done),
    .c_fill_owned     (c_fill_owned),
    .w_plru           (w_plru),
    .w_plru_set       (w_plru_set),
    .w_plru_way       (w_plru_way),
    .putm_address     (putm_address),
    .putm_beat        (putm_beat),
    .putm_beat_index  (putm_beat_index),
    .putm_data        (putm_data),
    .busy             (pipe_busy)
  );

  fca_coherence u_coherence (
    .gated_clk        (gated_clk),
    .reset            (sys_reset),
    .home_node        (home_node),
    .tx0_push         (tx0_push),
    .tx0_head         (tx0_head),
    .tx0_data         (tx0_data),
    .tx0_free         (tx0_free),
    .sweep            (sweep),
    .sweep_set        (sweep_set),
    .fill_index       (fill_index),
    .fill_ready       (fill_ready),
    .fill_line        (fill_line),
    .fill_way         (fill_way),
    .fill_vpn         (fill_vpn),
    .a_fill           (a_fill),
    .a_fill_last      (a_fill_last),
    .a_upgrade        (a_upgrade),
    .a_put_ack        (a_put_ack),
    .wb_valid         (wb_valid),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_pa        (replay_pa),
    .replay_way       (replay_way),
    .replay_op        (replay_op),
    .replay_id        (replay_id),
    .replay_vpn       (replay_vpn),
    .replay_epoch     (replay_epoch),
    .replay_sb        (replay_sb),
    .replay_full      (replay_full),
    .a_replay         (a_replay),
    .parked_valid     (parked_valid),
    .parked_line      (parked_line),
    .parked_getm      (parked_getm),
    .parked_txn       (parked_txn),
    .a_parked         (a_parked),
    .putm_ready       (putm_ready),
    .wb_line          (wb_line),
    .wb_way           (wb_way),
    .a_putm           (a_putm),
    .event_free       (event_free),
    .c_line           (c_line),
    .c_mshr           (c_mshr),
    .c_row_state      (c_row_state),
    .mshr_hit         (mshr_hit),
    .mshr_free        (mshr_free),
    .wb_hit           (wb_hit),
    .wb_busy          (wb_busy),
    .victim_way       (victim_way),
    .mshr_invalidated (mshr_invalidated),
    .c_snoop          (c_snoop),
    .c_snoop_op       (c_snoop_op),
    .c_hit            (c_hit),
    .c_hit_state      (c_hit_state),
    .snoop_park       (snoop_park),
    .snoop_answer     (snoop_answer),
    .snoop_dirty      (snoop_dirty),
    .snoop_state      (snoop_state),
    .c_alloc          (c_alloc),
    .c_alloc_getm     (c_alloc_getm),
    .c_alloc_wait_put (c_alloc_wait_put),
    .c_alloc_way      (c_alloc_way),
    .c_pa             (c_pa),
    .c_id             (c_id),
    .c_vpn            (c_vpn),
    .c_epoch          (c_epoch),
    .c_sb             (c_sb),
    .c_full           (c_full),
    .c_evict          (c_evict),
    .c_victim_tag     (c_victim_tag),
    .c_victim_state   (c_victim_state),
    .c_replay_done    (c_replay_done),
    .c_fill_owned     (c_fill_owned),
    .w_plru           (w_plru),
    .w_plru_set       (w_plru_set),
    .w_plru_way       (w_plru_way),
    .putm_address     (putm_address),
    .putm_beat        (putm_beat),
    .putm_beat_index  (putm_beat_index),
    .putm_data        (putm_data),
    .busy             (coherence_busy)
  );

endmodule
