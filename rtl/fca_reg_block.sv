// Register block: the clk_reg front end, the clk_sys access engine with the control, TLB, shadow and soft-register
// state, the fence, and the register channels to the fabric. The clk_sys logic runs on its own clock gate, which
// opens for a synchronized request, a message waiting in the up or reply FIFO, a fabric channel reset and any work
// still in progress. Fence and interrupt state stays on the free-running clock so that port parity errors are never
// missed.
module fca_reg_block (
  input  logic             clk_sys,
  input  logic             clk_fab,
  input  logic             clk_reg,
  input  logic             sys_reset,
  input  logic             fab_reset,
  input  logic             sys_reset_fab,
  input  logic             reg_reset,
  input  logic             reg_reset_sys,
  input  logic             scan_en,

  // register port
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,
  output logic             reg_irq,

  // register channels
  output logic             fabr_down_valid,
  output logic [2:0]       fabr_down_type,
  output logic [12:0]      fabr_down_addr,
  output logic [31:0]      fabr_down_data,
  output logic             fabr_down_seq,
  input  logic             fabr_up_valid,
  input  logic [1:0]       fabr_up_type,
  input  logic             fabr_up_index,
  input  logic [31:0]      fabr_up_data,
  input  logic             fabr_up_parity,
  input  logic             fabr_reply_valid,
  input  logic             fabr_reply_seq,
  input  logic [31:0]      fabr_reply_data,
  input  logic             fabr_reply_parity,

  // memory ports
  output logic [1:0]       port_enable,
  output logic [1:0]       fwd_inval,
  output logic [1:0]       tlb_enable,
  output logic [1:0][5:0]  home_node,
  output logic             fenced,
  output logic [1:0]       tlb_write_valid,
  output logic [1:0][4:0]  tlb_index,
  output logic [1:0][26:0] tlb_write_vpn,
  output logic [30:0]      tlb_write_word,
  input  logic [1:0][26:0] tlb_read_vpn,
  input  logic [1:0][30:0] tlb_read_word,
  input  logic [1:0]       fault_pending,
  input  logic [1:0][26:0] fault_vpn,
  input  logic [1:0]       fault_op,
  input  logic [1:0][3:0]  fault_id,
  output logic [1:0]       fault_retry,
  output logic [1:0]       fault_abort,
  input  logic [1:0]       parity_error
);

  // front end
  logic        access_request;
  logic        access_we;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_err;
  logic        irq;

  fca_reg_front u_front (
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset),
    .clk_sys        (clk_sys),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .reg_irq        (reg_irq),
    .access_request (access_request),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_err     (access_err),
    .irq            (irq)
  );

  // clock gate
  // Resets that reach the gated logic open the gate in their first cycle, so a reset of two cycles is seen.
  logic gate_enable;
  logic clock_on;
  logic gated_clk;
  logic channels_up;
  logic channel_active;
  logic up_valid;
  logic reply_valid;
  logic control_busy;
  logic soft_busy;
  logic shadow_busy;

  assign clock_on = gate_enable | sys_reset | reg_reset_sys;

  // The FIFOs' active flags come straight from the resets, so we take a registered copy. Pops, the shadow clear
  // and the access engine all use this copy, and so they agree in every cycle.
  always_ff @(posedge clk_sys) begin
    channel_active <= channels_up;
  end

  always_ff @(posedge clk_sys) begin
    gate_enable <= sys_reset | reg_reset_sys | ~channel_active | access_request | up_valid | reply_valid
                 | control_busy | soft_busy | shadow_busy;
  end

  fca_clock_gate u_clock_gate (
    .clk         (clk_sys),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // channels
  logic        down_push;
  logic        down_request;
  logic [48:0] down_entry;
  logic        down_full;
  logic [35:0] up_message;
  logic        up_take;
  logic [33:0] reply_message;
  logic        reply_take;

  assign up_take = up_valid & clock_on & channel_active;
  assign reply_take = reply_valid & clock_on & channel_active;
  assign down_push = down_request & clock_on;

  fca_reg_channels u_channels (
    .clk               (clk_sys),
    .gated_clk         (gated_clk),
    .reset             (sys_reset),
    .clk_fab           (clk_fab),
    .fab_reset         (fab_reset),
    .sys_reset_fab     (sys_reset_fab),
    .fabr_down_valid   (fabr_down_valid),
    .fabr_down_type    (fabr_down_type),
    .fabr_down_addr    (fabr_down_addr),
    .fabr_down_data    (fabr_down_data),
    .fabr_down_seq     (fabr_down_seq),
    .fabr_up_valid     (fabr_up_valid),
    .fabr_up_type      (fabr_up_type),
    .fabr_up_index     (fabr_up_index),
    .fabr_up_data      (fabr_up_data),
    .fabr_up_parity    (fabr_up_parity),
    .fabr_reply_valid  (fabr_reply_valid),
    .fabr_reply_seq    (fabr_reply_seq),
    .fabr_reply_data   (fabr_reply_data),
    .fabr_reply_parity (fabr_reply_parity),
    .down_push         (down_push),
    .down_entry        (down_entry),
    .down_full         (down_full),
    .up_valid          (up_valid),
    .up_message        (up_message),
    .up_pop            (up_take),
    .reply_valid       (reply_valid),
    .reply_message     (reply_message),
    .reply_pop         (reply_take),
    .active            (channels_up)
  );

  // access engine
  logic             fence_clear;
  logic [2:0]       irq_mask;
  logic [3:0]       error_code;
  logic [15:0]      timeout;
  logic [7:0][31:0] plain;
  logic [1:0][3:0]  credits;
  logic [1:0][3:0]  to_cpu_count;
  logic [1:0][31:0] to_cpu_head;
  logic [1:0]       token_ready;
  logic             plain_write;
  logic             credit_take;
  logic             to_cpu_pop;
  logic             token_take;
  logic [2:0]       shadow_index;
  logic [31:0]      shadow_data;
  logic             soft_seq;
  logic             soft_held;
  logic             soft_stale;
  logic             soft_arrived;
  logic             soft_match;
  logic             soft_expire;
  logic [31:0]      soft_data;
  logic [12:0]      soft_addr;
  logic             soft_we;
  logic             soft_send;
  logic             soft_resume;
  logic             soft_park;
  logic             soft_collect;
  logic             soft_abandon;

  fca_reg_control u_control (
    .clk             (gated_clk),
    .reset           (sys_reset),
    .front_reset     (reg_reset_sys),
    .access_request  (access_request),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_err      (access_err),
    .port_enable     (port_enable),
    .fwd_inval       (fwd_inval),
    .tlb_enable      (tlb_enable),
    .home_node       (home_node),
    .tlb_write_valid (tlb_write_valid),
    .tlb_index       (tlb_index),
    .tlb_write_vpn   (tlb_write_vpn),
    .tlb_write_word  (tlb_write_word),
    .tlb_read_vpn    (tlb_read_vpn),
    .tlb_read_word   (tlb_read_word),
    .fault_pending   (fault_pending),
    .fault_vpn       (fault_vpn),
    .fault_op        (fault_op),
    .fault_id        (fault_id),
    .fault_retry     (fault_retry),
    .fault_abort     (fault_abort),
    .fenced          (fenced),
    .error_code      (error_code),
    .fence_clear     (fence_clear),
    .irq_mask        (irq_mask),
    .plain           (plain),
    .credits         (credits),
    .to_cpu_count    (to_cpu_count),
    .to_cpu_head     (to_cpu_head),
    .token_ready     (token_ready),
    .plain_write     (plain_write),
    .credit_take     (credit_take),
    .to_cpu_pop      (to_cpu_pop),
    .token_take      (token_take),
    .shadow_index    (shadow_index),
    .shadow_data     (shadow_data),
    .soft_seq        (soft_seq),
    .soft_held       (soft_held),
    .soft_stale      (soft_stale),
    .soft_arrived    (soft_arrived),
    .soft_match      (soft_match),
    .soft_expire     (soft_expire),
    .soft_data       (soft_data),
    .soft_addr       (soft_addr),
    .soft_we         (soft_we),
    .soft_send       (soft_send),
    .soft_resume     (soft_resume),
    .soft_park       (soft_park),
    .soft_collect    (soft_collect),
    .soft_abandon    (soft_abandon),
    .channel_active  (channel_active),
    .down_full       (down_full),
    .down_push       (down_request),
    .down_entry      (down_entry),
    .timeout         (timeout),
    .busy            (control_busy)
  );

  // soft registers
  logic soft_parity_error;
  logic soft_timeout_error;

  fca_reg_soft u_soft (
    .clk           (gated_clk),
    .reset         (sys_reset),
    .clear         (~channel_active),
    .timeout       (timeout),
    .fault_any     (|fault_pending),
    .reply_take    (reply_take),
    .reply_ok      (reply_message[33]),
    .reply_seq     (reply_message[32]),
    .reply_data    (reply_message[31:0]),
    .access_addr   (soft_addr),
    .access_we     (soft_we),
    .send          (soft_send),
    .resume        (soft_resume),
    .park          (soft_park),
    .collect       (soft_collect),
    .abandon       (soft_abandon),
    .seq           (soft_seq),
    .held          (soft_held),
    .stale         (soft_stale),
    .arrived       (soft_arrived),
    .match         (soft_match),
    .expire        (soft_expire),
    .data          (soft_data),
    .parity_error  (soft_parity_error),
    .timeout_error (soft_timeout_error),
    .busy          (soft_busy)
  );

  // shadow registers
  logic up_parity_error;
  logic push_error;

  fca_reg_shadow u_shadow (
    .clk           (gated_clk),
    .reset         (sys_reset),
    .clear         (~channel_active),
    .up_take       (up_take),
    .up_message    (up_message),
    .plain_write   (plain_write),
    .credit_take   (credit_take),
    .to_cpu_pop    (to_cpu_pop),
    .token_take    (token_take),
    .index         (shadow_index),
    .data          (shadow_data),
    .plain         (plain),
    .credits       (credits),
    .to_cpu_count  (to_cpu_count),
    .to_cpu_head   (to_cpu_head),
    .token_ready   (token_ready),
    .parity_error  (up_parity_error),
    .push_error    (push_error),
    .busy          (shadow_busy)
  );

  // fence
  fca_fence u_fence (
    .clk                (clk_sys),
    .reset              (sys_reset),
    .clock_on           (clock_on),
    .port_parity_error  (parity_error),
    .reply_parity_error (soft_parity_error),
    .soft_timeout       (soft_timeout_error),
    .push_error         (push_error),
    .up_parity_error    (up_parity_error),
    .clear              (fence_clear),
    .fault_pending      (fault_pending),
    .irq_mask           (irq_mask),
    .fenced             (fenced),
    .error_code         (error_code),
    .irq                (irq)
  );

endmodule
