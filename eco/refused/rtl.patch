--- a/rtl/gap_seq.sv
+++ b/rtl/gap_seq.sv
@@ -338,6 +338,9 @@
   logic [2:0]  reg_count;
   logic        reg_ack_q;
   logic        reg_error_q;
+  logic        refused;
+  logic        refusal;
+  logic        status_write;
   logic [31:0] reg_rdata_q;
   logic        word_read_q;
   logic        host_read_q;
@@ -388,6 +391,18 @@
   assign addr_cg      = (reg_addr[15:10] == 6'b011100) && (reg_addr[9:6] != 4'hF);
   assign addr_st      = (reg_addr[15:13] == 3'b100) && (reg_addr[12:10] <= 3'd4);
 
+  // a request that the register file answers with ERROR, as the branches of the register access decide it
+  assign status_write = reg_write && addr_low && (addr_index == 4'd2);
+
+  always_comb begin
+    if (reg_write) begin
+      refusal = !(addr_low && addr_index == 4'd1) && !(addr_cell && !busy) && !status_write;
+    end else begin
+      refusal = !(addr_low && addr_index <= 4'd11) && !(addr_cell || addr_rscp || (addr_path && !busy))
+                && !(addr_capture && !busy) && !((addr_cg || addr_st) && !busy);
+    end
+  end
+
   // path word 1 + p of entry e at 0x0300 + 32e + 4p
   assign path_entry = {reg_addr[9:8] + 2'd1, reg_addr[7:5]};
   assign path_word  = {1'b0, reg_addr[3:2]} + 3'd1;
@@ -397,7 +412,7 @@
       4'd0:    read_word = ID_VALUE;
       4'd1:    read_word = {11'd0, ctrl_short, ctrl_cg_shift, 3'd0, ctrl_st_exp_init, 3'd0,
                             ctrl_ps_en, ctrl_sc_en, ctrl_cg_en, ctrl_st_en, ctrl_enable};
-      4'd2:    read_word = {1'b0, cg_seen, 10'd0, decision_valid, number_valid, locked,
+      4'd2:    read_word = {1'b0, cg_seen, 9'd0, refused, decision_valid, number_valid, locked,
                             (job_state == JOB_SEARCH), capturing, busy};
       4'd3:    read_word = {peak_m, 3'd0, peak_pos, 2'd0, st_halve, st_exp};
       4'd4:    read_word = {decision_valid, &cg_seen, 1'b0, decision_pos, 4'd0, shift, 2'd0, group};
@@ -909,6 +924,8 @@
             end else if (reg_write && addr_cell && !busy) begin
               reg_state <= R_CELL_WRITE;
               reg_count <= 3'd0;
+            end else if (status_write) begin
+              reg_ack_q <= 1'b1;
             end else if (reg_write) begin
               reg_ack_q   <= 1'b1;
               reg_error_q <= 1'b1;
@@ -964,6 +981,21 @@
     end
   end
 
+  // refused-transfer flag
+  // The flag runs on the free clock, as the spare register that carries it in the layout does, and changes only in
+  // the cycle in which the register file takes a request.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refused <= 1'b0;
+    end else if (reg_state == R_IDLE && reg_req) begin
+      if (refusal) begin
+        refused <= 1'b1;
+      end else if (status_write && reg_wdata[6]) begin
+        refused <= 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge register_clk) begin
     if (reg_state == R_IDLE && reg_req) begin
       reg_rdata_q <= read_word;
