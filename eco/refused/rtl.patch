--- a/rtl/gap_seq.sv
+++ b/rtl/gap_seq.sv
@@ -338,6 +338,7 @@
   logic [2:0]  reg_count;
   logic        reg_ack_q;
   logic        reg_error_q;
+  logic        refused;
   logic [31:0] reg_rdata_q;
   logic        word_read_q;
   logic        host_read_q;
@@ -397,7 +398,7 @@
       4'd0:    read_word = ID_VALUE;
       4'd1:    read_word = {11'd0, ctrl_short, ctrl_cg_shift, 3'd0, ctrl_st_exp_init, 3'd0,
                             ctrl_ps_en, ctrl_sc_en, ctrl_cg_en, ctrl_st_en, ctrl_enable};
-      4'd2:    read_word = {1'b0, cg_seen, 10'd0, decision_valid, number_valid, locked,
+      4'd2:    read_word = {1'b0, cg_seen, 9'd0, refused, decision_valid, number_valid, locked,
                             (job_state == JOB_SEARCH), capturing, busy};
       4'd3:    read_word = {peak_m, 3'd0, peak_pos, 2'd0, st_halve, st_exp};
       4'd4:    read_word = {decision_valid, &cg_seen, 1'b0, decision_pos, 4'd0, shift, 2'd0, group};
@@ -878,6 +879,7 @@
       reg_count        <= 3'd0;
       reg_ack_q        <= 1'b0;
       reg_error_q      <= 1'b0;
+      refused          <= 1'b0;
       word_read_q      <= 1'b0;
       host_read_q      <= 1'b0;
     end else begin
@@ -909,9 +911,15 @@
             end else if (reg_write && addr_cell && !busy) begin
               reg_state <= R_CELL_WRITE;
               reg_count <= 3'd0;
+            end else if (reg_write && addr_low && addr_index == 4'd2) begin
+              if (reg_wdata[6]) begin
+                refused <= 1'b0;
+              end
+              reg_ack_q <= 1'b1;
             end else if (reg_write) begin
               reg_ack_q   <= 1'b1;
               reg_error_q <= 1'b1;
+              refused     <= 1'b1;
             end else if (addr_low && addr_index <= 4'd11) begin
               reg_ack_q <= 1'b1;
             end else if (addr_cell || addr_rscp || (addr_path && !busy)) begin
@@ -925,6 +933,7 @@
             end else begin
               reg_ack_q   <= 1'b1;
               reg_error_q <= 1'b1;
+              refused     <= 1'b1;
             end
           end
         end
