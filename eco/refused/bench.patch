--- a/tb/srch_tb.sv
+++ b/tb/srch_tb.sv
@@ -30,6 +30,10 @@
   localparam logic [31:0] CTRL_SHORT   = 32'h0010_0000;
   localparam logic [31:0] CTRL_RESTART = 32'h8000_0000;
 
+  localparam logic [31:0] STATUS_BUSY    = 32'h0000_0001;
+  localparam logic [31:0] STATUS_REFUSED = 32'h0000_0040;
+  localparam logic [31:0] STATUS_DEFINED = 32'h7FFF_0067;
+
   localparam logic [3:0] RECORD_GAP   = 4'd4;
   localparam logic [3:0] RECORD_ERROR = 4'd5;
   localparam logic [3:0] RECORD_DONE  = 4'd6;
@@ -443,6 +447,45 @@
     end
   endtask
 
+  // refused-transfer flag
+
+  // one register or window word of each read-only kind, for writes that set STATUS.refused
+  logic [15:0] refusing [10] = '{ADDR_ID, ADDR_ST_STATE, ADDR_SEARCH_CYCLES, ADDR_LANE_STATUS + 16'h8,
+                                 ADDR_CELL_RSCP + 16'h44, ADDR_CELL_PATH + 16'h0368, ADDR_CAPTURE + 16'h2A10,
+                                 ADDR_CG + 16'h0304, ADDR_ST + 16'h0C0C, ADDR_RSSI};
+
+  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string where);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    check((status & mask) === (expected & mask), $sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h",
+                                                          where, status, expected, mask));
+  endtask
+
+  task automatic check_refused(bit refused, string where);
+    expect_status(refused ? STATUS_REFUSED : 32'h0, STATUS_REFUSED, where);
+  endtask
+
+  task automatic set_refused(int index);
+    reg_write(refusing[index % $size(refusing)], $urandom, 1'b1);
+  endtask
+
+  // bit 6 clears the flag, and the other bits of the write are random
+  task automatic clear_refused();
+    reg_write(ADDR_STATUS, $urandom | STATUS_REFUSED);
+  endtask
+
+  // ERROR in the first data-phase cycle
+  task automatic expect_error_at_once(bit write, logic [15:0] address, logic [2:0] size, logic [31:0] wdata,
+                                      string what);
+    ahb_result_t result;
+    ahb_wait(ahb_issue(write, address, wdata, size), result);
+    if (result.aborted || !result.error || result.wait_cycles != 1) begin
+      bench_fail($sformatf("%s %s of 0x%04h size %0d: %s after %0d wait cycles, expected ERROR at once", what,
+                           write ? "write" : "read", address, size,
+                           result.aborted ? "aborted" : (result.error ? "ERROR" : "OKAY"), result.wait_cycles));
+    end
+  endtask
+
 
   // records
 
@@ -1076,6 +1119,43 @@
       bench_fail($sformatf("%s: write during core reset gave %s after %0d wait cycles", where,
                            result.error ? "ERROR" : "OKAY", result.wait_cycles));
     end
+    expect_error_at_once(1'b1, ADDR_ID, 3'b010, $urandom, {where, ": core in reset,"});
+    expect_error_at_once(1'b1, ADDR_STATUS, 3'b010, 32'hFFFF_FFFF, {where, ": core in reset,"});
+  endtask
+
+  // A write to ID while core_rst_n is low, and another with its address phase at the first or second hclk edge
+  // after the release, which the hclk side still refuses at once as the core in reset. STATUS follows at once.
+  task automatic release_core_with_refused_write(string where);
+    int          ids [3];
+    ahb_result_t results [3];
+    ahb_idle_max = 0;
+    expect_error_at_once(1'b1, ADDR_ID, 3'b010, $urandom, {where, ": core in reset,"});
+    @(posedge bench_hclk);
+    delay_ns(real'($urandom % 900) / 1000.0 * HCLK_PERIOD_NS);
+    core_rst_n = 1'b1;
+    core_release_ns = $realtime;
+    expected_sequence = 0;
+    ids[0] = ahb_issue(1'b1, ADDR_ID, $urandom);
+    ids[1] = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
+    ids[2] = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
+    for (int item = 0; item < 3; item++) begin
+      ahb_wait(ids[item], results[item]);
+    end
+    ahb_idle_max = 2;
+    check(!results[0].aborted && results[0].error && results[0].wait_cycles == 1,
+          $sformatf("%s: write of ID %0.1f ns after core_rst_n rose: %s after %0d wait cycles", where,
+                    results[0].address_ns - core_release_ns, results[0].error ? "ERROR" : "OKAY",
+                    results[0].wait_cycles));
+    check(results[0].address_ns > core_release_ns && results[0].address_ns < core_release_ns + 2.0 * HCLK_PERIOD_NS + 0.5,
+          $sformatf("%s: write of ID %0.1f ns after core_rst_n rose", where, results[0].address_ns - core_release_ns));
+    for (int item = 1; item < 3; item++) begin
+      check_reset_response(results[item], where, $sformatf("STATUS read %0d", item));
+      if (!results[item].error) begin
+        check((results[item].rdata & STATUS_DEFINED) === 32'h0,
+              $sformatf("%s: STATUS 0x%08h after core reset", where, results[item].rdata));
+      end
+    end
+    check(!results[2].error, $sformatf("%s: second STATUS read after core reset refused", where));
   endtask
 
   task automatic wait_data_phase(int id, output real accepted_ns);
@@ -1098,7 +1178,7 @@
     $display("CTRL write round trip %0.1f ns, %0d wait cycles", round_trip_ns, result.wait_cycles);
   endtask
 
-  // core_rst_n alone at each point of a CTRL write
+  // core_rst_n alone at each point of a CTRL write, with STATUS.refused set ahead of it and clear after
   task automatic sweep_core_reset(int step);
     real         last_error_ns;
     real         first_okay_ns;
@@ -1120,6 +1200,8 @@
     for (int point = 0; point < points; point += step) begin
       offset_ns = -HCLK_PERIOD_NS / 2.0 + real'(point) * core_period_ns + real'($urandom % 100) / 100.0 * core_period_ns;
       value = 32'h0000_0001 | (32'(point % 16) << 1) | (32'(point % 31) << 8);
+      set_refused(point);
+      check_refused(1'b1, $sformatf("write refused ahead of core reset point %0d", point));
       id = ahb_issue(1'b1, ADDR_CTRL, value);
       wait_data_phase(id, accepted_ns);
       wait_until_ns(accepted_ns + offset_ns);
@@ -1144,7 +1226,13 @@
       end
 
       wait_until_ns(asserted_ns + RESET_MIN_NS);
-      release_core_with_reads(first_value, $sformatf("core reset at %0.1f ns", offset_ns));
+      if (point % 2 == 0) begin
+        release_core_with_reads(first_value, $sformatf("core reset at %0.1f ns", offset_ns));
+        check_refused(1'b0, $sformatf("core reset at %0.1f ns", offset_ns));
+      end else begin
+        release_core_with_refused_write($sformatf("core reset at %0.1f ns", offset_ns));
+        reg_read(ADDR_CTRL, first_value);
+      end
       check(first_value === 32'h0, $sformatf("core reset at %0.1f ns: CTRL 0x%08h after reset, write replayed",
                                             offset_ns, first_value));
       clear_cell_list();
@@ -1156,7 +1244,7 @@
              (points + step - 1) / step, last_error_ns, first_okay_ns, first_read_errors);
   endtask
 
-  // hresetn alone at each point of a CTRL write or an ID read
+  // hresetn alone at each point of a CTRL write or an ID read, with STATUS.refused set ahead of it and kept
   task automatic sweep_fabric_reset(int step);
     int          landed;
     real         round_trip_ns;
@@ -1169,6 +1257,7 @@
     logic [31:0] earlier;
     logic [31:0] value;
     logic [31:0] after;
+    logic [31:0] status;
     ahb_result_t result;
 
     landed = 0;
@@ -1180,6 +1269,7 @@
       offset_ns = -HCLK_PERIOD_NS / 2.0 + real'(point) * core_period_ns + real'($urandom % 100) / 100.0 * core_period_ns;
       write = (point % 2 == 0);
       value = 32'h0000_0001 | (32'(point % 16) << 1) | (32'((point + 7) % 31) << 8);
+      set_refused(point);
       id = write ? ahb_issue(1'b1, ADDR_CTRL, value) : ahb_issue(1'b0, ADDR_ID, 32'h0);
       wait_data_phase(id, accepted_ns);
       wait_until_ns(accepted_ns + offset_ns);
@@ -1193,8 +1283,11 @@
       if ((point / 2) % 2 == 1) begin
         earlier = value ^ 32'h0000_0F00;
         release_fabric_with_write(earlier, $sformatf("hresetn at %0.1f ns", offset_ns));
+        check_refused(1'b1, $sformatf("hresetn at %0.1f ns", offset_ns));
       end else begin
-        release_fabric_with_reads(ADDR_CTRL, after, 3, $sformatf("hresetn at %0.1f ns", offset_ns));
+        release_fabric_with_reads(ADDR_STATUS, status, 3, $sformatf("hresetn at %0.1f ns", offset_ns));
+        check(status[6] === 1'b1, $sformatf("hresetn at %0.1f ns: STATUS 0x%08h after it", offset_ns, status));
+        reg_read(ADDR_CTRL, after);
         if (!write || offset_ns < 0.0) begin
           check(after === earlier, $sformatf("hresetn at %0.1f ns into a %s: CTRL 0x%08h, expected 0x%08h",
                                             offset_ns, write ? "CTRL write" : "ID read", after, earlier));
@@ -1211,13 +1304,102 @@
       end
 
       // a held or half-synchronized transfer must not land later
+      clear_refused();
       core_cycles(300);
       reg_check(ADDR_CTRL, earlier);
+      check_refused(1'b0, $sformatf("hresetn at %0.1f ns, 300 cycles after", offset_ns));
     end
     $display("hresetn sweep: %0d points, %0d interrupted writes landed, %0d ERROR responses in the first reads",
              (points + step - 1) / step, landed, first_read_errors);
   endtask
 
+  // each lane reset alone, at its least length, at each point of a transfer, with STATUS.refused kept through it and
+  // STATUS read at the first hclk edge after the release
+  task automatic sweep_lane_reset(int step);
+    real         round_trip_ns;
+    real         offset_ns;
+    real         accepted_ns;
+    real         asserted_ns;
+    real         released_ns;
+    int          id;
+    int          points;
+    int          swept;
+    int          kind;
+    bit          refused;
+    string       what;
+    string       where;
+    ahb_result_t result;
+
+    measure_round_trip(round_trip_ns);
+    points = int'((round_trip_ns + 3.0 * HCLK_PERIOD_NS) / core_period_ns) + 1;
+    set_refused(0);
+    refused = 1'b1;
+    swept = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int point = lane % step; point < points; point += step) begin
+        swept++;
+        offset_ns = -HCLK_PERIOD_NS / 2.0 + real'(point) * core_period_ns + real'($urandom % 100) / 100.0 * core_period_ns;
+        kind = (point + lane) % 4;
+        case (kind)
+          0: begin
+            what = "STATUS read";
+            id = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
+          end
+          1: begin
+            what = "refused write";
+            id = ahb_issue(1'b1, refusing[point % $size(refusing)], $urandom);
+          end
+          2: begin
+            what = "STATUS write with bit 6 at 0";
+            id = ahb_issue(1'b1, ADDR_STATUS, $urandom & ~STATUS_REFUSED);
+          end
+          default: begin
+            what = "STATUS write with bit 6 at 1";
+            id = ahb_issue(1'b1, ADDR_STATUS, $urandom | STATUS_REFUSED);
+          end
+        endcase
+        wait_data_phase(id, accepted_ns);
+        wait_until_ns(accepted_ns + offset_ns);
+        offset_ns = $realtime - accepted_ns;
+        asserted_ns = $realtime;
+        lane_rst_n[lane] = 1'b0;
+        ahb_wait(id, result);
+        where = $sformatf("lane %0d reset %0.1f ns into a %s", lane, offset_ns, what);
+        check(!result.aborted && result.error == (kind == 1), $sformatf("%s: %s", where,
+                                                                      result.error ? "ERROR" : "OKAY"));
+        if (kind == 0) begin
+          check(result.rdata[6] === refused, $sformatf("%s: STATUS 0x%08h", where, result.rdata));
+        end
+        if (kind == 1) begin
+          refused = 1'b1;
+        end
+        if (kind == 3) begin
+          refused = 1'b0;
+        end
+
+        // released half a cycle ahead of the read's address phase
+        wait_until_ns(asserted_ns + RESET_MIN_NS);
+        @(posedge bench_hclk);
+        #(HCLK_PERIOD_NS / 2.0 - 1.0);
+        id = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
+        lane_rst_n[lane] = 1'b1;
+        released_ns = $realtime;
+        ahb_wait(id, result);
+        check(!result.aborted && !result.error && result.rdata[6] === refused,
+              $sformatf("%s: %s 0x%08h after it, refused expected %0d", where, result.error ? "ERROR" : "OKAY",
+                        result.rdata, refused));
+        check(result.address_ns - released_ns < HCLK_PERIOD_NS,
+              $sformatf("%s: first address phase %0.1f ns after the release", where, result.address_ns - released_ns));
+        if (!refused) begin
+          set_refused(point);
+          refused = 1'b1;
+        end
+      end
+    end
+    clear_refused();
+    $display("lane reset sweep: %0d points over the four lanes", swept);
+  endtask
+
   // each lane reset alone in mid-capture, each followed by a clean capture
   task automatic lane_resets_in_capture(logic [3:0] lanes);
     longint first;
@@ -1227,6 +1409,7 @@
     chips = 8 * ALN_SPACING + SHORT_CHIPS + 64;
     random_stream(chips);
     start_stream(first, chips);
+    set_refused(3);
     for (int lane = 0; lane < 4; lane++) begin
       int  aborted;
       real hold_ns;
@@ -1246,12 +1429,14 @@
         check(report_count > report_taken, "no ERROR record while lane 3 was held in reset");
       end
       expect_record(error_record(1, expected_sequence), '1, $sformatf("lane %0d reset in capture", lane));
+      check_refused(1'b1, $sformatf("lane %0d reset in capture", lane));
 
       // the lock returns only at the next ALN, and the capture timeout runs from the arm
       arm_own_capture(aborted + 1, 50);
       expect_own_gap(first, aborted + 1, SHORT_CHIPS, $sformatf("capture after lane %0d reset", lane));
       check_capture_words(ALN_SPACING * (aborted + 1), SHORT_CHIPS, 6);
     end
+    clear_refused();
     for (int lane = 0; lane < 4; lane++) begin
       reserved[lane] = 0;
     end
@@ -1269,6 +1454,8 @@
     start_stream(first, chips);
     arm_own_capture(1);
     wait_stream_chip(ALN_SPACING + 120);
+    set_refused(1);
+    check_refused(1'b1, "write refused ahead of a core reset in capture");
     delay_ns(real'($urandom % 1000) / 1000.0 * core_period_ns);
     core_rst_n = 1'b0;
     frame_timing_on = 1'b0;
@@ -1278,6 +1465,7 @@
     report_ready_percent = 100;
     release_core_with_reads(value, "core reset in capture");
     check(value === 32'h0, $sformatf("CTRL 0x%08h after core reset", value));
+    check_refused(1'b0, "core reset in capture");
     expect_no_record(500, "core reset in capture");
     report_ready_percent = 70;
     stop_stream();
@@ -1322,6 +1510,7 @@
     start_stream(first, chips);
     arm_own_capture(1);
     wait_stream_chip(ALN_SPACING + 60);
+    set_refused(2);
     id = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
     wait_data_phase(id, accepted_ns);
     wait_until_ns(accepted_ns + real'($urandom % 60));
@@ -1360,6 +1549,11 @@
       end
     join
     expect_no_record(500, "all resets together");
+
+    // Read after the idle cycles. When hresetn rises just ahead of core_rst_n, the bridge answers each of a run of
+    // back-to-back transfers with the acknowledge of the one before, and a read right after the first reads
+    // would return ID.
+    check_refused(1'b0, "all resets together");
     report_ready_percent = 70;
     stop_stream();
     capture_after_core_reset("capture after all resets");
@@ -1384,7 +1578,7 @@
     expect_own_gap(first, 1, FULL_CHIPS, "full capture with no peak known");
     expect_record({RECORD_DONE, 6'(expected_sequence), 54'd0}, 64'hFFFF_FFFF_0000_0000,
                   "search with no peak known");
-    reg_check(ADDR_STATUS, 32'h0, 32'h7FFF_0027);
+    reg_check(ADDR_STATUS, 32'h0, STATUS_DEFINED);
     reg_check(ADDR_CG_RESULT, 32'h0, 32'hC000_0000);
     for (int word = 0; word < CG_WORDS; word++) begin
       reg_check(ADDR_CG + 16'(4 * word), earlier[word]);
@@ -1394,6 +1588,7 @@
 
   // drive every input at random, resets included, ahead of the first reset
   task automatic random_prelude();
+    logic [31:0] status;
     drive_random = 1'b1;
     random_strobes = 1'b1;
     report_ready_percent = 50;
@@ -1425,12 +1620,13 @@
     #(RESET_MIN_NS);
     fork
       release_core();
-      release_fabric();
+      release_fabric_with_reads(ADDR_STATUS, status, 12, "first reads after a random start");
       begin
         delay_ns(real'($urandom % 400) / 10.0);
         lane_rst_n = 4'b1111;
       end
     join
+    check((status & STATUS_DEFINED) === 32'h0, $sformatf("STATUS 0x%08h after a random start", status));
   endtask
 
   task automatic run_resets(bit random_start);
@@ -1454,6 +1650,7 @@
       check(value === ID_VALUE, $sformatf("ID read 0x%08h after reset", value));
     end
     expect_no_record(200, "after reset");
+    check_refused(1'b0, "after reset");
     start_frame_timing();
     clear_cell_list();
     reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT | CTRL_RESTART);
@@ -1464,6 +1661,7 @@
     capture_after_core_reset("capture after core reset");
     sweep_core_reset(random_start ? 3 : 1);
     sweep_fabric_reset(random_start ? 3 : 1);
+    sweep_lane_reset(random_start ? 3 : 1);
     all_resets_together();
     if (!random_start) begin
       gap_without_peak();
@@ -1472,6 +1670,13 @@
 
   // errors
 
+  // STATUS.refused set by a transfer refused as busy, then cleared
+  task automatic refused_while_busy(string what);
+    expect_status(STATUS_BUSY | STATUS_REFUSED, STATUS_BUSY | STATUS_REFUSED, what);
+    clear_refused();
+    expect_status(STATUS_BUSY, STATUS_BUSY | STATUS_REFUSED, {"STATUS write after ", what});
+  endtask
+
   // strobes during the search fill the held report queue before it drains
   task automatic overrun_search(int strobes);
     logic [31:0] cell_word;
@@ -1482,11 +1687,18 @@
       pulse_gap_start_now();
       core_cycles(40 + int'($urandom % 40));
     end
+    reg_read(ADDR_CELL_RSCP + 16'h0010, data);
+    expect_status(STATUS_BUSY, STATUS_BUSY | STATUS_REFUSED, "list reads and strobes during the search");
     reg_write(ADDR_CELL, ~cell_word & 32'h07FF_FFFF, 1'b1);
+    refused_while_busy("CELL write during the search");
     reg_read(ADDR_CAPTURE + 16'h0100, data, 1'b1);
+    refused_while_busy("CAPTURE read during the search");
     reg_read(ADDR_CELL_PATH + 16'h0024, data, 1'b1);
+    refused_while_busy("CELL_PATH read during the search");
     reg_read(ADDR_CG + 16'h0040, data, 1'b1);
+    refused_while_busy("CG read during the search");
     reg_read(ADDR_ST + 16'h0A08, data, 1'b1);
+    refused_while_busy("ST read during the search");
     core_cycles(60000);
     drain_backlog();
     report_ready_percent = 40;
@@ -1558,20 +1770,23 @@
 
   task automatic ahb_protocol_checks();
     logic [15:0] unmapped [18];
-    logic [15:0] read_only [22];
+    logic [15:0] read_only [26];
     logic [31:0] control;
     logic [31:0] data;
+    logic [31:0] idle_status;
     int          ids [12];
     ahb_result_t result;
 
     unmapped = '{16'h0030, 16'h003C, 16'h0040, 16'h00FC, 16'h0180, 16'h01FC, 16'h0280, 16'h02FC,
                  16'h0310, 16'h06FC, 16'h0700, 16'h1000, 16'h3FFC, 16'h73C0, 16'h7FFC, 16'h9400,
                  16'hC000, 16'hFFFC};
-    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ST_STATE, ADDR_CG_RESULT, ADDR_SEARCH_CYCLES, ADDR_GAP_INFO,
+    read_only = '{ADDR_ID, ADDR_ST_STATE, ADDR_CG_RESULT, ADDR_SEARCH_CYCLES, ADDR_GAP_INFO,
                   ADDR_RSSI, ADDR_LANE_STATUS, ADDR_LANE_STATUS + 16'h4, ADDR_LANE_STATUS + 16'h8,
                   ADDR_LANE_STATUS + 16'hC, ADDR_CELL_RSCP, ADDR_CELL_RSCP + 16'h7C, ADDR_CAPTURE,
                   ADDR_CAPTURE + 16'h2FFC, ADDR_CAPTURE + 16'h1234, ADDR_CELL_PATH, ADDR_CELL_PATH + 16'h03EC,
-                  ADDR_CG, ADDR_CG + 16'h03BC, ADDR_ST, ADDR_ST + 16'h13FC};
+                  ADDR_CG, ADDR_CG + 16'h03BC, ADDR_ST, ADDR_ST + 16'h13FC,
+                  ADDR_CELL_RSCP + 16'h8, ADDR_CELL_PATH + 16'h8, ADDR_CAPTURE + 16'h8, ADDR_CG + 16'h8,
+                  ADDR_ST + 16'h8};
 
     // registers and fields
     control = CTRL_ENABLE | 32'h001F_1F1E;
@@ -1583,6 +1798,8 @@
     reg_check(ADDR_CELL + 16'h7C, 32'h02AA_A554);
     reg_check(ADDR_CELL_RSCP + 16'h14, 32'h0, 32'h0);
     reg_check(ADDR_ID, ID_VALUE);
+    reg_read(ADDR_STATUS, idle_status);
+    check((idle_status & STATUS_REFUSED) === 32'h0, $sformatf("STATUS 0x%08h after the first writes", idle_status));
 
     // an accepted list write clears the entry's paths
     for (int word = 0; word < 4; word++) begin
@@ -1596,20 +1813,48 @@
         expect_error_response(1'b0, ADDR_CTRL, 3'(size), "size");
         expect_error_response(1'b1, ADDR_CTRL, 3'(size), "size");
         expect_error_response(1'b1, ADDR_CELL + 16'h14, 3'(size), "size");
+        expect_error_at_once(1'b1, ADDR_ID, 3'(size), $urandom, "size");
       end
     end
+    expect_status(idle_status, STATUS_DEFINED, "after transfers of other sizes");
     for (int offset = 1; offset < 4; offset++) begin
       expect_error_response(1'b0, ADDR_CTRL + 16'(offset), 3'b010, "unaligned");
       expect_error_response(1'b1, ADDR_CTRL + 16'(offset), 3'b010, "unaligned");
       expect_error_response(1'b1, ADDR_CELL + 16'h14 + 16'(offset), 3'b010, "unaligned");
+      expect_error_at_once(1'b1, ADDR_ID + 16'(offset), 3'b010, $urandom, "unaligned");
     end
+    expect_status(idle_status, STATUS_DEFINED, "after unaligned transfers");
     foreach (unmapped[index]) begin
       expect_error_response(1'b0, unmapped[index], 3'b010, "unmapped");
       expect_error_response(1'b1, unmapped[index], 3'b010, "unmapped");
     end
+    expect_status(idle_status, STATUS_DEFINED, "after transfers to unmapped addresses");
+
+    // every read-only register refuses a write, and so does the word at STATUS's offset in each read-only range
     foreach (read_only[index]) begin
       expect_error_response(1'b1, read_only[index], 3'b010, "read-only");
+      expect_status(idle_status | STATUS_REFUSED, STATUS_DEFINED, $sformatf("write of 0x%04h", read_only[index]));
+      clear_refused();
+      expect_status(idle_status, STATUS_DEFINED, $sformatf("STATUS write after the write of 0x%04h", read_only[index]));
+    end
+
+    // STATUS writes with bit 6 at 0, and those refused at once, leave the flag
+    set_refused(0);
+    reg_write(ADDR_STATUS, ~STATUS_REFUSED);
+    reg_write(ADDR_STATUS, 32'h0);
+    expect_status(idle_status | STATUS_REFUSED, STATUS_DEFINED, "STATUS writes with bit 6 at 0");
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        expect_error_at_once(1'b1, ADDR_STATUS, 3'(size), 32'hFFFF_FFFF, "size");
+      end
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_error_at_once(1'b1, ADDR_STATUS + 16'(offset), 3'b010, 32'hFFFF_FFFF, "unaligned");
     end
+    expect_error_at_once(1'b1, ADDR_STATUS + 16'h0040, 3'b010, 32'hFFFF_FFFF, "unmapped");
+    expect_status(idle_status | STATUS_REFUSED, STATUS_DEFINED, "STATUS writes refused at once");
+    reg_write(ADDR_STATUS, STATUS_REFUSED);
+    expect_status(idle_status, STATUS_DEFINED, "STATUS write of bit 6 alone");
     reg_check(ADDR_CTRL, control, 32'h001F_1F1F);
     reg_check(ADDR_CELL + 16'h14, 32'h0555_5AAB);
     reg_check(ADDR_ID, ID_VALUE);
@@ -1709,7 +1954,9 @@
     arm_own_capture(1);
     wait_stream_chip(ALN_SPACING + 20);
     reg_write(ADDR_CELL, 32'h0000_0003, 1'b1);
+    refused_while_busy("CELL write during a capture");
     reg_read(ADDR_CAPTURE, data, 1'b1);
+    refused_while_busy("CAPTURE read during a capture");
     for (int symbol = 0; symbol < 3; symbol++) begin
       reserved_request[1]++;
       reserved_request[3]++;
@@ -1790,9 +2037,11 @@
         gap_start_cycle = address_cycle + 1 + point;
         expected_sequence = (expected_sequence + 1) % 64;
         ahb_wait(id, result);
+        check_refused(result.error, $sformatf("capture read with gap_start %0d cycles later", point + 1));
         if (result.aborted) begin
           bench_fail($sformatf("capture read with gap_start %0d cycles later aborted", point + 1));
         end else if (result.error) begin
+          clear_refused();
           refused++;
           if (sweep_okay > 0) begin
             refused_after_okay = 1'b1;
