diff --git a/rtl/fca_cache_pipe.sv b/rtl/fca_cache_pipe.sv
index 185bfec..87b4b50 100644
--- a/rtl/fca_cache_pipe.sv
+++ b/rtl/fca_cache_pipe.sv
@@ -87,6 +87,7 @@ module fca_cache_pipe (
   output logic [7:0]   c_row_state,
   input  logic         mshr_hit,
   input  logic         mshr_free,
+  input  logic         mshr_busy,
   input  logic         wb_hit,
   input  logic         wb_busy,
   input  logic [1:0]   victim_way,
@@ -96,6 +97,7 @@ module fca_cache_pipe (
   output logic         c_hit,
   output logic [1:0]   c_hit_state,
   input  logic         snoop_park,
+  input  logic         snoop_once,
   input  logic [3:0]   snoop_answer,
   input  logic         snoop_dirty,
   input  logic [1:0]   snoop_state,
@@ -338,6 +340,7 @@ module fca_cache_pipe (
   logic         parked_go;
 
   logic         c_reject;
+  logic         error_hold;
 
   // A changed row about to leave C must find the buffer free in the next cycle, so no tag read may follow it then.
   assign twb_drain = twb_valid && !(t_valid && t_tag_read);
@@ -368,6 +371,10 @@ module fca_cache_pipe (
                     && tx2_room >= (snoop_forward ? 3'd4 : 3'd1);
   assign parked_go = parked_valid && !snoop_hold && !tag_block && tx2_room >= 3'd4;
 
+  // An error request skips the MSHR check in C, so it stays in the queue while any miss of the port is outstanding
+  // or a request that may allocate one is in C. Every earlier response is then ahead of it in the pipeline.
+  assign error_hold = mshr_busy || (c_valid && c_kind == K_FABRIC && !c_op_field[1]);
+
   always_comb begin
     a_issue = 1'b0;
     a_kind = K_FABRIC;
@@ -468,7 +475,7 @@ module fca_cache_pipe (
       a_pa = {wb_line, 2'd0};
       a_way = wb_way;
       a_putm = 1'b1;
-    end else if (fq_ready && (fq_error[fq_next] || !tag_block)) begin
+    end else if (fq_ready && (fq_error[fq_next] ? !error_hold : !tag_block)) begin
       a_issue = 1'b1;
       a_kind = K_FABRIC;
       a_tag_read = !fq_error[fq_next];
@@ -869,8 +876,10 @@ module fca_cache_pipe (
       w_write <= c_write;
       w_row <= new_row;
       w_changed <= change;
+      // An INV that meets the line's outstanding GETS sends nothing here, even when fill beat 0 has installed the
+      // row. Its MSHR is marked invalidated, and the replay sends the use-once invalidation after the load data.
       w_inval <= (f_evict || (f_hit && f_synonym) || (k_fabric && f_alloc && hit_any && f_synonym)
-                  || (k_snoop && !snoop_park && hit_any && snoop_state == ST_I));
+                  || (k_snoop && !snoop_park && !snoop_once && hit_any && snoop_state == ST_I));
       w_inval_addr <= f_evict ? {row_vpn[victim_way], c_set} : {hit_vpn, c_set};
       w_ack <= k_snoop && !snoop_park && !snoop_dirty;
       w_ack_op <= snoop_answer;
diff --git a/rtl/fca_coherence.sv b/rtl/fca_coherence.sv
index c4496d3..894a482 100644
--- a/rtl/fca_coherence.sv
+++ b/rtl/fca_coherence.sv
@@ -55,6 +55,7 @@ module fca_coherence (
   input  logic [7:0]   c_row_state,
   output logic         mshr_hit,
   output logic         mshr_free,
+  output logic         mshr_busy,
   output logic         wb_hit,
   output logic         wb_busy,
   output logic [1:0]   victim_way,
@@ -64,6 +65,7 @@ module fca_coherence (
   input  logic         c_hit,
   input  logic [1:0]   c_hit_state,
   output logic         snoop_park,
+  output logic         snoop_once,
   output logic [3:0]   snoop_answer,
   output logic         snoop_dirty,
   output logic [1:0]   snoop_state,
@@ -162,6 +164,7 @@ module fca_coherence (
 
   assign mshr_hit = |line_match;
   assign mshr_free = !(&m_valid);
+  assign mshr_busy = |m_valid;
   assign wb_hit = wb_valid && wb_line == c_line;
   assign wb_busy = wb_valid;
   assign mshr_invalidated = m_invalidated[c_mshr];
@@ -216,6 +219,16 @@ module fca_coherence (
   assign snoop_park = c_snoop && forward && mshr_hit;
   assign snoop_dirty = forward && found == ST_M;
 
+  // load MSHR ahead of its replay
+  logic [3:0] load_waiting;
+
+  always_comb begin
+    for (int i = 0; i < 4; i++)
+      load_waiting[i] = line_match[i] && !m_getm[i] && m_state[i] != M_PARKED;
+  end
+
+  assign snoop_once = c_snoop && |load_waiting;
+
   always_comb begin
     if (!forward) begin
       snoop_answer = OP_INV_ACK;
diff --git a/rtl/fca_fence.sv b/rtl/fca_fence.sv
index 3d16d90..bfeec6e 100644
--- a/rtl/fca_fence.sv
+++ b/rtl/fca_fence.sv
@@ -1,5 +1,6 @@
 // Fence, first error cause and interrupt level, on the free-running clk_sys.
 // Causes from the gated register block count only in cycles when its clock runs.
+// Revision 2: cause 7 is the software fence, a write of FENCE with bit 1 set.
 module fca_fence (
   input  logic       clk,
   input  logic       reset,
@@ -9,6 +10,7 @@ module fca_fence (
   input  logic       soft_timeout,
   input  logic       push_error,
   input  logic       up_parity_error,
+  input  logic       software_fence,
   input  logic       clear,
   input  logic [1:0] fault_pending,
   input  logic [2:0] irq_mask,
@@ -17,7 +19,7 @@ module fca_fence (
   output logic       irq
 );
 
-  logic [6:1] cause;
+  logic [7:1] cause;
   logic [3:0] first_cause;
 
   assign cause[1] = port_parity_error[0];
@@ -26,10 +28,11 @@ module fca_fence (
   assign cause[4] = soft_timeout & clock_on;
   assign cause[5] = push_error & clock_on;
   assign cause[6] = up_parity_error & clock_on;
+  assign cause[7] = software_fence & clock_on;
 
   always_comb begin
     first_cause = '0;
-    for (int i = 6; i >= 1; i--) begin
+    for (int i = 7; i >= 1; i--) begin
       if (cause[i]) begin
         first_cause = 4'(i);
       end
diff --git a/rtl/fca_port.sv b/rtl/fca_port.sv
index 65389a0..2a56771 100644
--- a/rtl/fca_port.sv
+++ b/rtl/fca_port.sv
@@ -313,6 +313,7 @@ module fca_port #(
   logic [7:0]   c_row_state;
   logic         mshr_hit;
   logic         mshr_free;
+  logic         mshr_busy;
   logic         wb_hit;
   logic         wb_busy;
   logic [1:0]   victim_way;
@@ -322,6 +323,7 @@ module fca_port #(
   logic         c_hit;
   logic [1:0]   c_hit_state;
   logic         snoop_park;
+  logic         snoop_once;
   logic [3:0]   snoop_answer;
   logic         snoop_dirty;
   logic [1:0]   snoop_state;
@@ -421,6 +423,7 @@ module fca_port #(
     .c_row_state      (c_row_state),
     .mshr_hit         (mshr_hit),
     .mshr_free        (mshr_free),
+    .mshr_busy        (mshr_busy),
     .wb_hit           (wb_hit),
     .wb_busy          (wb_busy),
     .victim_way       (victim_way),
@@ -430,6 +433,7 @@ module fca_port #(
     .c_hit            (c_hit),
     .c_hit_state      (c_hit_state),
     .snoop_park       (snoop_park),
+    .snoop_once       (snoop_once),
     .snoop_answer     (snoop_answer),
     .snoop_dirty      (snoop_dirty),
     .snoop_state      (snoop_state),
@@ -504,6 +508,7 @@ module fca_port #(
     .c_row_state      (c_row_state),
     .mshr_hit         (mshr_hit),
     .mshr_free        (mshr_free),
+    .mshr_busy        (mshr_busy),
     .wb_hit           (wb_hit),
     .wb_busy          (wb_busy),
     .victim_way       (victim_way),
@@ -513,6 +518,7 @@ module fca_port #(
     .c_hit            (c_hit),
     .c_hit_state      (c_hit_state),
     .snoop_park       (snoop_park),
+    .snoop_once       (snoop_once),
     .snoop_answer     (snoop_answer),
     .snoop_dirty      (snoop_dirty),
     .snoop_state      (snoop_state),
diff --git a/rtl/fca_reg_block.sv b/rtl/fca_reg_block.sv
index b1e672e..b6860e0 100644
--- a/rtl/fca_reg_block.sv
+++ b/rtl/fca_reg_block.sv
@@ -175,6 +175,7 @@ module fca_reg_block (
 
   // access engine
   logic             fence_clear;
+  logic             fence_set;
   logic [2:0]       irq_mask;
   logic [3:0]       error_code;
   logic [15:0]      timeout;
@@ -234,6 +235,7 @@ module fca_reg_block (
     .fenced          (fenced),
     .error_code      (error_code),
     .fence_clear     (fence_clear),
+    .fence_set       (fence_set),
     .irq_mask        (irq_mask),
     .plain           (plain),
     .credits         (credits),
@@ -337,6 +339,7 @@ module fca_reg_block (
     .soft_timeout       (soft_timeout_error),
     .push_error         (push_error),
     .up_parity_error    (up_parity_error),
+    .software_fence     (fence_set),
     .clear              (fence_clear),
     .fault_pending      (fault_pending),
     .irq_mask           (irq_mask),
diff --git a/rtl/fca_reg_channels.sv b/rtl/fca_reg_channels.sv
index 56012d1..9aec3b5 100644
--- a/rtl/fca_reg_channels.sv
+++ b/rtl/fca_reg_channels.sv
@@ -40,11 +40,16 @@ module fca_reg_channels (
   output logic        active
 );
 
-  // One register access at a time sends at most one down message and gets one reply, so two entries are enough
-  // there. Up messages can come in every fabric cycle, and eight entries cover the round trip of the pointers.
+  // FIFO depths
+  // An access pushes at most one down message and waits for room while the FIFO is full, so the two down entries
+  // only limit the rate of back-to-back writes. Up messages and replies have no ready and can come in every clk_fab
+  // cycle. At 350 MHz, with both pointer crossings inside their 1 ns bound, the write side sees a slot free again at
+  // most 3 clk_fab cycles after the push, or 4 when the pop waits a cycle for the clock gate. The up FIFO needs 5
+  // entries and has 8. The reply FIFO moves each reply into a head register on the free-running clk_sys, which keeps
+  // the gate out of that loop, so 4 reply entries are enough.
   localparam int DOWN_DEPTH = 2;
   localparam int UP_DEPTH = 8;
-  localparam int REPLY_DEPTH = 2;
+  localparam int REPLY_DEPTH = 4;
 
   // down FIFO
   logic        down_write_active;
@@ -170,8 +175,9 @@ module fca_reg_channels (
   logic reply_read_active;
 
   fca_dc_fifo #(
-    .WIDTH (34),
-    .DEPTH (REPLY_DEPTH)
+    .WIDTH           (34),
+    .DEPTH           (REPLY_DEPTH),
+    .OUTPUT_REGISTER (1)
   ) u_reply_fifo (
     .write_clk          (clk_fab),
     .storage_clk        (clk_fab),
diff --git a/rtl/fca_reg_control.sv b/rtl/fca_reg_control.sv
index 18d1f7a..f90a05a 100644
--- a/rtl/fca_reg_control.sv
+++ b/rtl/fca_reg_control.sv
@@ -39,6 +39,7 @@ module fca_reg_control (
   input  logic             fenced,
   input  logic [3:0]       error_code,
   output logic             fence_clear,
+  output logic             fence_set,
   output logic [2:0]       irq_mask,
 
   // shadow registers
@@ -88,7 +89,7 @@ module fca_reg_control (
     DONE
   } state_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h5FCA0001;
+  localparam logic [31:0] ID_VALUE = 32'h5FCA0002;
 
   localparam logic [2:0] DOWN_PLAIN = 3'd0;
   localparam logic [2:0] DOWN_PUSH = 3'd1;
@@ -362,6 +363,7 @@ module fca_reg_control (
         resume = 1'b1;
       end
     end else if (soft_access) begin
+      // new access, sent once the down channel has room
       if (fenced) begin
         finish = 1'b1;
         finish_err = 1'b1;
@@ -380,13 +382,10 @@ module fca_reg_control (
         finish_code = ERR_TIMEOUT;
       end else if (down_ready) begin
         send = 1'b1;
-      end else if (wait_expired) begin
-        finish = 1'b1;
-        finish_err = 1'b1;
-        finish_code = ERR_TIMEOUT;
       end
     end else if (shadow_access) begin
-      // While the channel is in reset a message is dropped rather than waited for.
+      // While the channel is in reset a message is dropped rather than waited for. A full down channel is waited
+      // out with no timeout, here and for a soft access, because the fabric side drains one message per clk_fab cycle.
       if (fenced) begin
         finish = 1'b1;
         finish_err = 1'b1;
@@ -401,13 +400,7 @@ module fca_reg_control (
           finish_err = 1'b1;
           finish_code = ERR_TIMEOUT;
         end
-      end else if (needs_slot && active && !down_ready) begin
-        if (wait_expired) begin
-          finish = 1'b1;
-          finish_err = 1'b1;
-          finish_code = ERR_TIMEOUT;
-        end
-      end else begin
+      end else if (!needs_slot || !active || down_ready) begin
         finish = 1'b1;
       end
     end else begin
@@ -426,8 +419,10 @@ module fca_reg_control (
   // soft-register commands
   assign soft_addr = access_copy_addr[14:2];
   assign soft_we = access_copy_we;
-  assign soft_send = exec & send;
-  assign soft_resume = exec & resume;
+  // A soft access is neither sent nor resumed in the first cycle of a front-end reset. The state leaves EXEC at that
+  // edge, so it could no longer be abandoned.
+  assign soft_send = exec & send & ~front_reset;
+  assign soft_resume = exec & resume & ~front_reset;
   assign soft_park = exec & park;
   assign soft_collect = exec & collect;
   assign soft_abandon = (state == EXEC) & soft_wait & (front_reset | ~access_request);
@@ -568,6 +563,21 @@ module fca_reg_control (
   // control registers
   logic [5:0] control;
   logic [1:0][26:0] vpn_hold;
+  logic tlb_enable_write;
+  logic [1:0] tlb_enable_next;
+
+  // The TLB stage registers the port enable before it acts on a request, so the TLB enables of a CTRL write are
+  // written one cycle after the port enables. Both then apply from the same hand-on.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      tlb_enable_write <= 1'b0;
+    end else begin
+      tlb_enable_write <= control_go & ctrl_write;
+    end
+    if (control_go & ctrl_write) begin
+      tlb_enable_next <= access_copy_wdata[5:4];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -577,26 +587,31 @@ module fca_reg_control (
       irq_mask <= '0;
       tlb_index <= '0;
       vpn_hold <= '0;
-    end else if (control_go) begin
-      if (ctrl_write) begin
-        control <= access_copy_wdata[5:0];
-      end
-      if (home_write) begin
-        home_node[0] <= access_copy_wdata[5:0];
-        home_node[1] <= access_copy_wdata[13:8];
-      end
-      if (timeout_write) begin
-        timeout <= access_copy_wdata[15:0];
-      end
-      if (mask_write) begin
-        irq_mask <= access_copy_wdata[2:0];
+    end else begin
+      if (tlb_enable_write) begin
+        control[5:4] <= tlb_enable_next;
       end
-      for (int p = 0; p < 2; p++) begin
-        if (index_write[p]) begin
-          tlb_index[p] <= access_copy_wdata[4:0];
+      if (control_go) begin
+        if (ctrl_write) begin
+          control[3:0] <= access_copy_wdata[3:0];
+        end
+        if (home_write) begin
+          home_node[0] <= access_copy_wdata[5:0];
+          home_node[1] <= access_copy_wdata[13:8];
+        end
+        if (timeout_write) begin
+          timeout <= access_copy_wdata[15:0];
         end
-        if (vpn_write[p]) begin
-          vpn_hold[p] <= access_copy_wdata[26:0];
+        if (mask_write) begin
+          irq_mask <= access_copy_wdata[2:0];
+        end
+        for (int p = 0; p < 2; p++) begin
+          if (index_write[p]) begin
+            tlb_index[p] <= access_copy_wdata[4:0];
+          end
+          if (vpn_write[p]) begin
+            vpn_hold[p] <= access_copy_wdata[26:0];
+          end
         end
       end
     end
@@ -608,6 +623,7 @@ module fca_reg_control (
   assign tlb_write_vpn = vpn_hold;
   assign tlb_write_word = access_copy_wdata[30:0];
   assign fence_clear = control_go & fence_write & access_copy_wdata[0];
+  assign fence_set = control_go & fence_write & access_copy_wdata[1];
 
   // port pulses
   logic retry_value;
diff --git a/rtl/fca_reset_bridge.sv b/rtl/fca_reset_bridge.sv
index d0b47b6..dae23ff 100644
--- a/rtl/fca_reset_bridge.sv
+++ b/rtl/fca_reset_bridge.sv
@@ -1,7 +1,9 @@
 // Carries a clk_sys reset into another clock domain. The clk_sys copy is held until the other domain has echoed it
-// back, so a reset shorter than the other clock's period still gets there, and it is then released.
+// back, so a reset shorter than the other clock's period still gets there, and it is then released. The reset pin
+// sets the target copy directly, so the other domain is in reset from the moment the pin falls.
 module fca_reset_bridge (
   input  logic clk,
+  input  logic reset_n,
   input  logic reset,
   input  logic target_clk,
   output logic target_reset
@@ -28,10 +30,11 @@ module fca_reset_bridge (
     end
   end
 
-  fca_sync u_target_sync (
-    .clk (target_clk),
-    .d   (hold),
-    .q   (target_reset)
+  fca_reset_bridge_sync u_target_sync (
+    .clk     (target_clk),
+    .reset_n (reset_n),
+    .d       (hold),
+    .q       (target_reset)
   );
 
   fca_sync u_echo_sync (
@@ -41,3 +44,28 @@ module fca_reset_bridge (
   );
 
 endmodule
+
+// Two-flop synchronizer of the held reset, set while the reset pin is low
+module fca_reset_bridge_sync (
+  input  logic clk,
+  input  logic reset_n,
+  input  logic d,
+  output logic q
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      stage1 <= 1'b1;
+      stage2 <= 1'b1;
+    end else begin
+      stage1 <= d;
+      stage2 <= stage1;
+    end
+  end
+
+  assign q = stage2;
+
+endmodule
diff --git a/rtl/fca_resets.sv b/rtl/fca_resets.sv
index 40c56a7..817b95e 100644
--- a/rtl/fca_resets.sv
+++ b/rtl/fca_resets.sv
@@ -1,5 +1,7 @@
 // Reset synchronizers of the three clock domains, and the copies of one domain's reset that another domain needs.
 // rst_sys_n resets every domain, so its clk_sys reset is carried into clk_fab and clk_reg and added to their own.
+// Every copy is asserted as soon as its pin falls and released in step with its own clock. A reset of two cycles
+// would otherwise reach a pin register through a synchronizer only after the pin had risen again.
 // The clk_sys side of the register block sees rst_reg_n through its own synchronizer. rst_reg_n lasts at least two
 // clk_reg cycles and clk_sys is never the slower clock, so that synchronizer always catches it.
 module fca_resets (
@@ -42,6 +44,7 @@ module fca_resets (
   // system reset in clk_fab and clk_reg
   fca_reset_bridge u_sys_fab (
     .clk          (clk_sys),
+    .reset_n      (rst_sys_n),
     .reset        (sys_reset),
     .target_clk   (clk_fab),
     .target_reset (sys_reset_fab)
@@ -49,6 +52,7 @@ module fca_resets (
 
   fca_reset_bridge u_sys_reg (
     .clk          (clk_sys),
+    .reset_n      (rst_sys_n),
     .reset        (sys_reset),
     .target_clk   (clk_reg),
     .target_reset (sys_reset_reg)
diff --git a/rtl/fca_tlb.sv b/rtl/fca_tlb.sv
index e5c4673..547637d 100644
--- a/rtl/fca_tlb.sv
+++ b/rtl/fca_tlb.sv
@@ -88,6 +88,7 @@ module fca_tlb #(
   logic [127:0]           s1_data;
   logic [15:0]            s1_mask;
   logic                   s1_error;
+  logic                   s1_refused;
   logic                   s1_epoch;
   logic                   s1_stale;
   logic [TLB_ENTRIES-1:0] s1_match;
@@ -99,8 +100,14 @@ module fca_tlb #(
   logic                   lookup_op;
   logic [TLB_ENTRIES-1:0] match;
   logic [TLB_ENTRIES-1:0] match_allowed;
+  logic [TLB_ENTRIES-1:0] match_below;
+  logic [TLB_ENTRIES-1:0] match_first;
+  logic [TLB_ENTRIES-1:0] span_match;
+  logic [TLB_ENTRIES-1:0] span_allowed;
 
-  assign recheck = s1_valid & s1_stale & ~fault_pending & ~s1_error;
+  // A refused request is not compared again while it is refused; it goes out as an error whatever the table says,
+  // and it is compared again once the fence is cleared and the port enabled.
+  assign recheck = s1_valid & s1_stale & ~fault_pending & ~s1_refused;
   assign lookup_vpn = recheck ? s1_addr[38:12] : req_addr[38:12];
   assign lookup_op = recheck ? s1_op : req_op;
 
@@ -111,6 +118,29 @@ module fca_tlb #(
     end
   end
 
+  // The lowest matching index wins, for the PPN and for R and W. We pick it before the lookup registers, so the PPN
+  // mux and the translated address behind them gain no logic. Both trees are log2(TLB_ENTRIES) levels deep.
+
+  // lowest match, prefix OR
+  always_comb begin
+    match_below = match << 1;
+    for (int step = 1; step < TLB_ENTRIES; step = step * 2)
+      match_below = match_below | (match_below << step);
+    match_first = match & ~match_below;
+  end
+
+  // permission of the lowest match
+  always_comb begin
+    span_match = match;
+    span_allowed = match_allowed;
+    for (int width = 1; width < TLB_ENTRIES; width = width * 2) begin
+      for (int i = 0; i + width < TLB_ENTRIES; i = i + 2 * width) begin
+        span_allowed[i] = span_allowed[i] | (~span_match[i] & span_allowed[i + width]);
+        span_match[i] = span_match[i] | span_match[i + width];
+      end
+    end
+  end
+
   // stage control
   logic drop;
   logic translated;
@@ -121,8 +151,8 @@ module fca_tlb #(
 
   assign drop = s1_valid & (s1_epoch != fab_epoch);
   assign translated = ~s1_stale & (~tlb_enable | s1_allowed);
-  assign go = s1_valid & ~drop & ~fault_pending & (s1_error | translated);
-  assign fault = s1_valid & ~drop & ~fault_pending & ~s1_error & ~s1_stale & tlb_enable & ~s1_allowed;
+  assign go = s1_valid & ~drop & ~fault_pending & (s1_refused | translated);
+  assign fault = s1_valid & ~drop & ~fault_pending & ~s1_refused & ~s1_stale & tlb_enable & ~s1_allowed;
   assign advance = go & xreq_ready;
   assign load = req_valid & rsv_grant & (~s1_valid | advance);
 
@@ -176,16 +206,26 @@ module fca_tlb #(
 
   always_ff @(posedge gated_clk) begin
     if (load) begin
-      s1_error <= ~req_parity_ok | ~port_enable | fenced;
+      s1_error <= ~req_parity_ok;
     end else if (fault_pending & fault_abort) begin
       s1_error <= 1'b1;
     end
   end
 
+  // The fence and the port enable are sampled in every cycle that the request sits in the stage, not only when it
+  // loads, so that a request held by a page fault or by xreq_ready follows their values at hand-on. It is refused
+  // while fenced or disabled and is translated as usual once both allow it.
+  always_ff @(posedge gated_clk) begin
+    if (load)
+      s1_refused <= ~req_parity_ok | ~port_enable | fenced;
+    else
+      s1_refused <= s1_error | (fault_pending & fault_abort) | fenced | ~port_enable;
+  end
+
   always_ff @(posedge gated_clk) begin
     if (load | recheck) begin
-      s1_match <= match;
-      s1_allowed <= |match_allowed;
+      s1_match <= match_first;
+      s1_allowed <= span_allowed[0];
     end
   end
 
@@ -210,7 +250,7 @@ module fca_tlb #(
   assign xreq_pa = pa;
   assign xreq_data = s1_data;
   assign xreq_mask = s1_mask;
-  assign xreq_error = s1_error;
+  assign xreq_error = s1_refused;
   assign xreq_epoch = s1_epoch;
 
   // fault capture, kept after the fault is resolved
diff --git a/rtl/lib/fca_reset_sync.sv b/rtl/lib/fca_reset_sync.sv
index 6bef50a..d79beda 100644
--- a/rtl/lib/fca_reset_sync.sv
+++ b/rtl/lib/fca_reset_sync.sv
@@ -1,4 +1,4 @@
-// Reset synchronizer: asynchronous active-low in, synchronous active-high out
+// Reset synchronizer: asserted as soon as reset_n falls, released on the second clock edge after it rises
 module fca_reset_sync (
   input  logic clk,
   input  logic reset_n,
@@ -8,9 +8,14 @@ module fca_reset_sync (
   logic stage1;
   logic stage2;
 
-  always_ff @(posedge clk) begin
-    stage1 <= ~reset_n;
-    stage2 <= stage1;
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      stage1 <= 1'b1;
+      stage2 <= 1'b1;
+    end else begin
+      stage1 <= 1'b0;
+      stage2 <= stage1;
+    end
   end
 
   assign reset = stage2;
