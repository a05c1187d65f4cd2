--- a/tb/srch_tb.sv
+++ b/tb/srch_tb.sv
@@ -173,6 +173,7 @@
   string  test_name;
   real    core_period_ns;
   real    hclk_phase_ns;
+  int     hclk_period_ps = 16276;
   real    watchdog_ns;
   bit     clocks_ready = 1'b0;
   int     seed;
@@ -230,9 +231,34 @@
     forever begin
       hclk_cycle++;
       hclk = 1'b1;
-      #8.138;
-      hclk = 1'b0;
-      #8.138;
+      // the reset-order run takes hclk a few hundred ppm off nominal, so that its phase to core_clk walks
+      case (hclk_period_ps)
+        16270: begin
+          #8.135;
+          hclk = 1'b0;
+          #8.135;
+        end
+        16272: begin
+          #8.136;
+          hclk = 1'b0;
+          #8.136;
+        end
+        16280: begin
+          #8.140;
+          hclk = 1'b0;
+          #8.140;
+        end
+        16282: begin
+          #8.141;
+          hclk = 1'b0;
+          #8.141;
+        end
+        default: begin
+          #8.138;
+          hclk = 1'b0;
+          #8.138;
+        end
+      endcase
     end
   end
 
@@ -1006,17 +1032,21 @@
 
   // resets
 
-  // The hclk side sees a core reset two hclk edges late, and after hresetn it starts from "core
-  // running". A transfer may get ERROR only if its address phase comes before the core leaves reset or
-  // at one of the two rising edges after that, it must get ERROR while core_rst_n is low, and OKAY later.
+  // The hclk side sees a core reset two hclk edges late, and after hresetn it takes the core as in reset until it
+  // has seen core_rst_n high on two edges. A transfer must get ERROR while core_rst_n is low and at the first or
+  // second edge after hresetn rose, may get it up to two edges after the core leaves reset, and gets OKAY later.
   function automatic void check_reset_response(ahb_result_t result, string where, string what);
     if (result.aborted) begin
       bench_fail($sformatf("%s: %s aborted", where, what));
-    end else if (result.error && result.address_ns > core_release_ns + 2.0 * HCLK_PERIOD_NS + 0.5) begin
-      bench_fail($sformatf("%s: %s got ERROR for an address phase %0.1f ns after core_rst_n rose", where, what,
-                           result.address_ns - core_release_ns));
+    end else if (result.error && result.address_ns > core_release_ns + 2.0 * HCLK_PERIOD_NS + 0.5
+                 && result.address_ns > fabric_release_ns + 2.0 * HCLK_PERIOD_NS) begin
+      bench_fail($sformatf("%s: %s got ERROR for an address phase %0.1f ns after core_rst_n and %0.1f ns after hresetn rose",
+                           where, what, result.address_ns - core_release_ns, result.address_ns - fabric_release_ns));
     end else if (!result.error && result.address_ns < core_release_ns - 0.5) begin
       bench_fail($sformatf("%s: %s got OKAY for an address phase while core_rst_n was low", where, what));
+    end else if (!result.error && result.address_ns < fabric_release_ns + 2.0 * HCLK_PERIOD_NS) begin
+      bench_fail($sformatf("%s: %s got OKAY for an address phase %0.1f ns after hresetn rose, at its first or second edge",
+                           where, what, result.address_ns - fabric_release_ns));
     end
   endfunction
 
@@ -1072,26 +1102,38 @@
           $sformatf("%s: first address phase %0.1f ns after hresetn rose", where, first_address_ns - fabric_release_ns));
   endtask
 
-  // a CTRL write as the first transfer after hresetn alone, read back
-  task automatic release_fabric_with_write(logic [31:0] data, input string where);
-    int          ids [2];
-    ahb_result_t results [2];
+  // A CTRL write as the first transfer after hresetn alone, refused at once, and another that lands, each read back.
+  // CTRL holds one of the two values given when hresetn cut a CTRL write short.
+  task automatic release_fabric_with_write(logic [31:0] data, logic [31:0] held, logic [31:0] landed,
+                                           input string where);
+    int          ids [4];
+    ahb_result_t results [4];
     fork
       release_fabric();
       begin
-        ids[0] = ahb_issue(1'b1, ADDR_CTRL, data);
+        ids[0] = ahb_issue(1'b1, ADDR_CTRL, data ^ 32'h0000_001E);
         ids[1] = ahb_issue(1'b0, ADDR_CTRL, 32'h0);
-        ahb_wait(ids[0], results[0]);
-        ahb_wait(ids[1], results[1]);
+        ids[2] = ahb_issue(1'b1, ADDR_CTRL, data);
+        ids[3] = ahb_issue(1'b0, ADDR_CTRL, 32'h0);
+        for (int item = 0; item < 4; item++) begin
+          ahb_wait(ids[item], results[item]);
+        end
       end
     join
     check(results[0].address_ns - fabric_release_ns < HCLK_PERIOD_NS,
           $sformatf("%s: first address phase %0.1f ns after hresetn rose", where,
                     results[0].address_ns - fabric_release_ns));
-    check_reset_response(results[0], where, "first write");
+    check(!results[0].aborted && results[0].error && results[0].wait_cycles == 1,
+          $sformatf("%s: first write %s after %0d wait cycles, expected ERROR at once", where,
+                    results[0].aborted ? "aborted" : (results[0].error ? "ERROR" : "OKAY"), results[0].wait_cycles));
     check_reset_response(results[1], where, "read after the first write");
-    check(results[1].rdata === data, $sformatf("%s: CTRL 0x%08h after a first write of 0x%08h", where,
-                                              results[1].rdata, data));
+    check_reset_response(results[2], where, "second write");
+    check_reset_response(results[3], where, "read after the second write");
+    check(results[1].rdata === held || results[1].rdata === landed,
+          $sformatf("%s: CTRL 0x%08h after a refused first write of 0x%08h, expected 0x%08h or 0x%08h", where,
+                    results[1].rdata, data ^ 32'h0000_001E, held, landed));
+    check(results[3].rdata === data, $sformatf("%s: CTRL 0x%08h after a second write of 0x%08h", where,
+                                              results[3].rdata, data));
   endtask
 
   // the reads start while the core is in reset, which ends two and a half hclk cycles later
@@ -1279,10 +1321,12 @@
       ahb_wait(id, result);
       wait_until_ns(asserted_ns + RESET_MIN_NS);
 
-      // the core keeps running, so the first transfer is served at once: a write at every other pair of points
+      // the core keeps running, the first transfer after the release is refused at once, and every other pair of
+      // points starts with a write
       if ((point / 2) % 2 == 1) begin
+        release_fabric_with_write(value ^ 32'h0000_0F00, earlier, (write && offset_ns >= 0.0) ? value : earlier,
+                                  $sformatf("hresetn at %0.1f ns", offset_ns));
         earlier = value ^ 32'h0000_0F00;
-        release_fabric_with_write(earlier, $sformatf("hresetn at %0.1f ns", offset_ns));
         check_refused(1'b1, $sformatf("hresetn at %0.1f ns", offset_ns));
       end else begin
         release_fabric_with_reads(ADDR_STATUS, status, 3, $sformatf("hresetn at %0.1f ns", offset_ns));
@@ -1549,10 +1593,6 @@
       end
     join
     expect_no_record(500, "all resets together");
-
-    // Read after the idle cycles. When hresetn rises just ahead of core_rst_n, the bridge answers each of a run of
-    // back-to-back transfers with the acknowledge of the one before, and a read right after the first reads
-    // would return ID.
     check_refused(1'b0, "all resets together");
     report_ready_percent = 70;
     stop_stream();
@@ -1668,6 +1708,370 @@
     end
   endtask
 
+  // reset order
+
+  localparam logic [31:0] CTRL_FIELDS     = 32'h001F_1F1F;
+  localparam logic [31:0] CELL_FIELDS     = 32'h07FF_FFFF;
+  localparam logic [15:0] ADDR_ORDER_CELL = ADDR_CELL + 16'h007C;
+  localparam int          ORDER_TRANSFERS = 6;
+  localparam real         ORDER_STEP_NS   = 0.9;
+  localparam real         ORDER_WAIT_NS   = 64.0 * HCLK_PERIOD_NS;
+  localparam real         LATE_WINDOW_NS  = 0.5;
+
+  localparam int HRESETN_FIRST = 0;
+  localparam int CORE_FIRST    = 1;
+  localparam int TOGETHER      = 2;
+
+  // outcome of one transfer at edge Hk after hresetn alone, bit k set for ERROR at once
+  localparam logic [8:1] REFUSED_RUNNING  = 8'b0000_0011;
+  localparam logic [8:1] REFUSED_IN_RESET = 8'b1111_1111;
+
+  typedef enum int {
+    EXPECT_ERROR,
+    EXPECT_OKAY,
+    EXPECT_EITHER
+  } outcome_t;
+
+  string       order_names [3] = '{"hresetn first", "core_rst_n first", "together"};
+  int          off_nominal_ps [4] = '{16270, 16272, 16280, 16282};
+  real         order_edge_ns;
+  logic [31:0] order_ctrl;
+  logic [31:0] order_cell;
+  bit          order_cell_known = 1'b0;
+  int          order_okay;
+  int          order_errors;
+
+  function automatic real hclk_period_ns();
+    return real'(hclk_period_ps) / 1000.0;
+  endfunction
+
+  // edge of an address phase, counted from H0, the hclk edge that launched the release of hresetn
+  function automatic int order_edge(real address_ns);
+    return int'($floor((address_ns - order_edge_ns) / hclk_period_ns() + 0.5));
+  endfunction
+
+  // ERROR at once at H1 and H2 and until core_rst_n has been high at two edges. A release in the same step as an
+  // edge, or within the late window of a synchronizer stage ahead of it, may be seen there or one edge later.
+  function automatic outcome_t order_outcome(int edge_number);
+    real since_ns;
+    since_ns = order_edge_ns + real'(edge_number) * hclk_period_ns() - core_release_ns;
+    if (edge_number < 3 || since_ns < 2.0 * hclk_period_ns() - 0.002) begin
+      return EXPECT_ERROR;
+    end
+    if (since_ns < 2.0 * hclk_period_ns() + LATE_WINDOW_NS) begin
+      return EXPECT_EITHER;
+    end
+    return EXPECT_OKAY;
+  endfunction
+
+  // a transfer left unanswered fails, and the next hresetn clears the master
+  task automatic ahb_wait_limited(int id, output ahb_result_t result, input string where);
+    real limit_ns;
+    limit_ns = $realtime + ORDER_WAIT_NS;
+    while (!ahb_results.exists(id) && $realtime < limit_ns) begin
+      @(posedge bench_hclk);
+    end
+    if (ahb_results.exists(id)) begin
+      result = ahb_results[id];
+      ahb_results.delete(id);
+    end else begin
+      result.done        = 1'b0;
+      result.aborted     = 1'b0;
+      result.error       = 1'b0;
+      result.rdata       = 32'hx;
+      result.wait_cycles = 0;
+      result.address_ns  = -1.0;
+      bench_fail($sformatf("%s: transfer not answered within %0.0f ns", where, ORDER_WAIT_NS));
+    end
+  endtask
+
+  task automatic order_read(logic [15:0] address, output logic [31:0] data, input string where);
+    ahb_result_t result;
+    ahb_wait_limited(ahb_issue(1'b0, address, 32'h0), result, where);
+    data = result.rdata;
+    if (result.done) begin
+      check(!result.aborted && !result.error, $sformatf("%s: read of 0x%04h %s", where, address,
+                                                        result.aborted ? "aborted" : "refused"));
+    end
+  endtask
+
+  task automatic order_write(logic [15:0] address, logic [31:0] data, input string where);
+    ahb_result_t result;
+    ahb_wait_limited(ahb_issue(1'b1, address, data), result, where);
+    if (result.done) begin
+      check(!result.aborted && !result.error, $sformatf("%s: write of 0x%04h %s", where, address,
+                                                        result.aborted ? "aborted" : "refused"));
+    end
+  endtask
+
+  // Both resets low for their least length with reads and writes queued behind them, then hresetn released
+  // release_ns after H0 and core_rst_n core_ns after it, or up to 0.4 ns ahead of the first core_clk edge from there.
+  // Each answer is judged in bus order against the registers.
+  task automatic release_order_trial(int order, real release_ns, real core_ns, bit to_core_edge = 1'b0);
+    int          ids [ORDER_TRANSFERS];
+    bit          writes [ORDER_TRANSFERS];
+    logic [15:0] addresses [ORDER_TRANSFERS];
+    logic [31:0] data [ORDER_TRANSFERS];
+    ahb_result_t results [ORDER_TRANSFERS];
+    real         start_ns;
+    real         core_at_ns;
+    int          kind;
+    int          edge_number;
+    bit          answered;
+    logic [31:0] expected;
+    logic [31:0] value;
+    outcome_t    outcome;
+    string       where;
+    string       what;
+
+    core_rst_n = 1'b0;
+    hresetn = 1'b0;
+    #(RESET_MIN_NS);
+    ahb_queue.delete();
+    ahb_results.delete();
+    order_ctrl = 32'h0;
+    for (int item = 0; item < ORDER_TRANSFERS; item++) begin
+      kind = int'($urandom % 5);
+      writes[item] = (kind >= 3);
+      addresses[item] = (kind == 0) ? ADDR_ID : (kind == 1 || kind == 3) ? ADDR_CTRL : ADDR_ORDER_CELL;
+      data[item] = (addresses[item] == ADDR_CTRL) ? ($urandom & CTRL_FIELDS) : ($urandom & CELL_FIELDS);
+      ids[item] = ahb_issue(writes[item], addresses[item], writes[item] ? data[item] : 32'h0);
+    end
+
+    // H0 is the fourth edge from here, so that core_rst_n can rise up to three cycles ahead of hresetn
+    @(posedge bench_hclk);
+    start_ns = $realtime;
+    core_at_ns = start_ns + 4.0 * hclk_period_ns() + core_ns;
+    if (to_core_edge) begin
+      core_at_ns = $ceil(core_at_ns / core_period_ns) * core_period_ns - real'($urandom % 5) / 10.0;
+      core_ns = core_at_ns - start_ns - 4.0 * hclk_period_ns();
+    end
+    fork
+      begin
+        repeat (4) @(posedge bench_hclk);
+        order_edge_ns = $realtime;
+        delay_ns(release_ns);
+        hresetn = 1'b1;
+        fabric_release_ns = $realtime;
+        if (order == TOGETHER) begin
+          core_rst_n = 1'b1;
+          core_release_ns = $realtime;
+        end
+      end
+      begin
+        if (order != TOGETHER) begin
+          wait_until_ns(core_at_ns);
+          core_rst_n = 1'b1;
+          core_release_ns = $realtime;
+        end
+      end
+    join
+    where = $sformatf("%s, core_rst_n %0.1f ns from H1", order_names[order], core_ns - hclk_period_ns());
+
+    answered = 1'b1;
+    for (int item = 0; item < ORDER_TRANSFERS; item++) begin
+      ahb_wait_limited(ids[item], results[item], $sformatf("%s, transfer %0d", where, item));
+      answered &= results[item].done;
+    end
+    for (int item = 0; item < ORDER_TRANSFERS && results[item].done; item++) begin
+      edge_number = order_edge(results[item].address_ns);
+      outcome = order_outcome(edge_number);
+      what = $sformatf("%s: %s of 0x%04h at H%0d", where, writes[item] ? "write" : "read", addresses[item], edge_number);
+      if (results[item].aborted) begin
+        bench_fail($sformatf("%s aborted", what));
+      end else if (results[item].error) begin
+        order_errors++;
+        check(outcome != EXPECT_OKAY, $sformatf("%s: ERROR, expected OKAY", what));
+        check(results[item].wait_cycles == 1, $sformatf("%s: ERROR after %0d wait cycles, expected it at once", what,
+                                                        results[item].wait_cycles));
+      end else begin
+        order_okay++;
+        check(outcome != EXPECT_ERROR, $sformatf("%s: OKAY, expected ERROR at once", what));
+        if (writes[item] && addresses[item] == ADDR_CTRL) begin
+          order_ctrl = data[item];
+        end else if (writes[item]) begin
+          order_cell = data[item];
+          order_cell_known = 1'b1;
+        end else begin
+          expected = (addresses[item] == ADDR_ID) ? ID_VALUE : (addresses[item] == ADDR_CTRL) ? order_ctrl : order_cell;
+          if (addresses[item] != ADDR_ORDER_CELL || order_cell_known) begin
+            check(results[item].rdata === expected, $sformatf("%s: OKAY with 0x%08h, expected 0x%08h", what,
+                                                              results[item].rdata, expected));
+          end
+        end
+      end
+    end
+
+    // an unanswered write may be cut short by the next core reset
+    if (!answered) begin
+      order_cell_known = 1'b0;
+      return;
+    end
+    order_read(ADDR_CTRL, value, {where, ", CTRL afterwards"});
+    check(value === order_ctrl, $sformatf("%s: CTRL 0x%08h afterwards, expected 0x%08h", where, value, order_ctrl));
+    if (order_cell_known) begin
+      order_read(ADDR_ORDER_CELL, value, {where, ", CELL afterwards"});
+      check(value === order_cell, $sformatf("%s: CELL 0x%08h afterwards, expected 0x%08h", where, value, order_cell));
+    end
+  endtask
+
+  // One transfer at the edge Hk after hresetn alone, with the core running or held in reset. CTRL holds a value
+  // other than 0 and ID, and the core's last answer is ID, so that an OKAY read without effect shows.
+  task automatic edge_trial(bit running, int edge_number, bit write);
+    int          id;
+    ahb_result_t result;
+    logic [31:0] held;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit          refused;
+    string       where;
+
+    refused = running ? REFUSED_RUNNING[edge_number] : REFUSED_IN_RESET[edge_number];
+    where = $sformatf("CTRL %s at H%0d after hresetn, core %s", write ? "write" : "read", edge_number,
+                      running ? "running" : "in reset");
+    held = 32'h0;
+    if (running) begin
+      held = ($urandom & CTRL_FIELDS) | 32'h0000_0100;
+      order_write(ADDR_CTRL, held, {where, ", set-up"});
+      order_read(ADDR_ID, value, {where, ", set-up"});
+    end else begin
+      core_rst_n = 1'b0;
+    end
+    data = held ^ (($urandom & CTRL_FIELDS) | 32'h0000_0002);
+    hresetn = 1'b0;
+    #(RESET_MIN_NS);
+    ahb_queue.delete();
+    ahb_results.delete();
+    if (edge_number == 1) begin
+      id = ahb_issue(write, ADDR_CTRL, data);
+    end
+    @(posedge bench_hclk);
+    order_edge_ns = $realtime;
+    delay_ns(1.0 + real'($urandom % 7000) / 1000.0);
+    hresetn = 1'b1;
+    fabric_release_ns = $realtime;
+    if (edge_number > 1) begin
+      repeat (edge_number - 1) @(posedge bench_hclk);
+      id = ahb_issue(write, ADDR_CTRL, data);
+    end
+    ahb_wait_limited(id, result, where);
+
+    if (result.done) begin
+      check(order_edge(result.address_ns) == edge_number, $sformatf("%s: address phase at H%0d", where,
+                                                             order_edge(result.address_ns)));
+      if (result.error) begin
+        order_errors++;
+      end else begin
+        order_okay++;
+      end
+      if (refused) begin
+        check(!result.aborted && result.error && result.wait_cycles == 1,
+              $sformatf("%s: %s after %0d wait cycles, expected ERROR at once", where,
+                        result.aborted ? "aborted" : (result.error ? "ERROR" : "OKAY"), result.wait_cycles));
+      end else begin
+        check(!result.aborted && !result.error, $sformatf("%s: %s, expected OKAY", where,
+                                                          result.aborted ? "aborted" : "ERROR"));
+        if (!write) begin
+          check(result.rdata === held, $sformatf("%s: OKAY with 0x%08h, expected 0x%08h", where, result.rdata, held));
+        end
+      end
+    end
+
+    // read back once the hclk side takes the core as running
+    if (!running) begin
+      repeat (2) @(posedge bench_hclk);
+      delay_ns(real'($urandom % 1000) / 1000.0 * HCLK_PERIOD_NS);
+      core_rst_n = 1'b1;
+      core_release_ns = $realtime;
+      repeat (4) @(posedge bench_hclk);
+    end
+    order_read(ADDR_CTRL, value, {where, ", CTRL afterwards"});
+    expected = (result.done && write && !result.error) ? data : held;
+    check(value === expected, $sformatf("%s: CTRL 0x%08h afterwards, expected 0x%08h", where, value, expected));
+  endtask
+
+  task automatic reset_order_part1();
+    int  trials [3];
+    int  failures;
+    real phase_ns;
+    real release_ns;
+
+    failures = error_count;
+    order_okay = 0;
+    order_errors = 0;
+    trials = '{0, 0, 0};
+
+    // hresetn first, core_rst_n from 8 ns ahead of the first address edge H1 to three hclk cycles after it
+    phase_ns = real'($urandom % 900) / 1000.0;
+    for (real offset_ns = -8.0 + phase_ns; offset_ns < 3.0 * HCLK_PERIOD_NS; offset_ns += ORDER_STEP_NS) begin
+      release_ns = 1.0 + real'($urandom % 7000) / 1000.0;
+      release_order_trial(HRESETN_FIRST, release_ns, hclk_period_ns() + offset_ns);
+      trials[HRESETN_FIRST]++;
+    end
+
+    // and within the late window of the synchronizer stages, ahead of each of H1 to H4 and of a core_clk edge near it
+    for (int k = 1; k <= 4; k++) begin
+      release_ns = 1.0 + real'($urandom % 7000) / 1000.0;
+      release_order_trial(HRESETN_FIRST, release_ns, real'(k) * hclk_period_ns() - real'($urandom % 5) / 10.0);
+      release_order_trial(HRESETN_FIRST, release_ns, real'(k) * hclk_period_ns() - 2.0, 1'b1);
+      trials[HRESETN_FIRST] += 2;
+    end
+
+    // core_rst_n first, from three hclk cycles ahead of hresetn to just ahead of it
+    phase_ns = real'($urandom % 900) / 1000.0;
+    for (real lead_ns = 0.05 + phase_ns; lead_ns < 3.0 * HCLK_PERIOD_NS; lead_ns += ORDER_STEP_NS) begin
+      release_ns = 1.0 + real'($urandom % 7000) / 1000.0;
+      release_order_trial(CORE_FIRST, release_ns, release_ns - lead_ns);
+      trials[CORE_FIRST]++;
+    end
+
+    // both at once, at each point of the input budget after H0, four times over for the phase of core_clk
+    for (int pass = 0; pass < 4; pass++) begin
+      phase_ns = real'($urandom % 900) / 1000.0;
+      for (release_ns = 0.1 + phase_ns; release_ns < 8.1; release_ns += ORDER_STEP_NS) begin
+        release_order_trial(TOGETHER, release_ns, release_ns);
+        trials[TOGETHER]++;
+      end
+    end
+
+    $display("RESET ORDER part 1: %0d trials, %0d transfers, %0d OKAY, %0d ERROR, %0d failures (%0d %s, %0d %s, %0d %s)",
+             trials.sum(), ORDER_TRANSFERS * trials.sum(), order_okay, order_errors, error_count - failures,
+             trials[HRESETN_FIRST], order_names[HRESETN_FIRST], trials[CORE_FIRST], order_names[CORE_FIRST],
+             trials[TOGETHER], order_names[TOGETHER]);
+  endtask
+
+  task automatic reset_order_part2();
+    int trials;
+    int failures;
+
+    failures = error_count;
+    order_okay = 0;
+    order_errors = 0;
+    trials = 0;
+    for (int running = 1; running >= 0; running--) begin
+      for (int edge_number = 1; edge_number <= 8; edge_number++) begin
+        for (int write = 0; write < 2; write++) begin
+          edge_trial(running[0], edge_number, write[0]);
+          trials++;
+        end
+      end
+    end
+    $display("RESET ORDER part 2: %0d trials, %0d OKAY, %0d ERROR, %0d failures", trials, order_okay, order_errors,
+             error_count - failures);
+  endtask
+
+  // The resets run starts with the order of the two bridge resets, with hclk off nominal for the whole run
+  task automatic run_reset_order();
+    hclk_period_ps = off_nominal_ps[$urandom % 4];
+    $display("RESET ORDER hclk %0.3f ns, %0.0f ppm off nominal, first edge at %0.3f ns", hclk_period_ns(),
+             (hclk_period_ns() / HCLK_PERIOD_NS - 1.0) * 1.0e6, hclk_phase_ns);
+    ahb_idle_max = 0;
+    reset_order_part1();
+    reset_order_part2();
+    ahb_idle_max = 2;
+  endtask
+
   // errors
 
   // STATUS.refused set by a transfer refused as busy, then cleared
@@ -2081,12 +2485,12 @@
 
   // Test mode with scan_en low: every root runs from scan_clk, the functional clock pins stay low and the
   // resets act straight from their pins. Released 5 ns after a scan_clk edge, a reset ends at the next
-  // edge, which the wait of the first transfer and a frame strobe at that edge show.
+  // edge, which the wait of the first carried transfer and a frame strobe at that edge show.
   task automatic run_test_mode();
-    int          id;
+    int          ids [2];
     longint      first;
     int          chips;
-    ahb_result_t result;
+    ahb_result_t results [2];
 
     report_ready_percent = 75;
     core_rst_n = 1'b0;
@@ -2096,19 +2500,27 @@
     @(posedge scan_clk);
     #5.0;
     ahb_idle_max = 0;
-    id = ahb_issue(1'b0, ADDR_ID, 32'h0);
+
+    // the hclk side takes the core as in reset for two edges after the release, so the first read is refused at once
+    ids[0] = ahb_issue(1'b0, ADDR_ID, 32'h0);
+    ids[1] = ahb_issue(1'b0, ADDR_ID, 32'h0);
     core_rst_n = 1'b1;
     hresetn = 1'b1;
     lane_rst_n = 4'b1111;
     core_release_ns = $realtime;
     fabric_release_ns = $realtime;
     expected_sequence = 0;
-    ahb_wait(id, result);
-    $display("first read in test mode: %0d wait cycles", result.wait_cycles);
-    check(!result.aborted && !result.error && result.rdata === ID_VALUE,
-          $sformatf("first ID read in test mode: %s 0x%08h", result.error ? "ERROR" : "OKAY", result.rdata));
-    check(result.wait_cycles == TEST_FIRST_READ_WAITS, $sformatf("first read in test mode took %0d wait cycles, expected %0d",
-                                                                result.wait_cycles, TEST_FIRST_READ_WAITS));
+    ahb_wait(ids[0], results[0]);
+    ahb_wait(ids[1], results[1]);
+    check(!results[0].aborted && results[0].error && results[0].wait_cycles == 1,
+          $sformatf("first ID read in test mode: %s after %0d wait cycles, expected ERROR at once",
+                    results[0].error ? "ERROR" : "OKAY", results[0].wait_cycles));
+    $display("first carried read in test mode: %0d wait cycles", results[1].wait_cycles);
+    check(!results[1].aborted && !results[1].error && results[1].rdata === ID_VALUE,
+          $sformatf("second ID read in test mode: %s 0x%08h", results[1].error ? "ERROR" : "OKAY", results[1].rdata));
+    check(results[1].wait_cycles == TEST_FIRST_READ_WAITS,
+          $sformatf("first carried read in test mode took %0d wait cycles, expected %0d", results[1].wait_cycles,
+                    TEST_FIRST_READ_WAITS));
     ahb_idle_max = 2;
     reg_write(ADDR_CTRL, 32'h0003_0A1F);
     reg_check(ADDR_CTRL, 32'h0003_0A1F);
@@ -2277,7 +2689,10 @@
       "lane":           run_lane();
       "workload":       run_workload();
       "search_reads":   run_search_reads();
-      "resets":         run_resets(1'b0);
+      "resets": begin
+        run_reset_order();
+        run_resets(1'b0);
+      end
       "random_start":   run_resets(1'b1);
       "errors":         run_errors();
       "test_mode":      run_test_mode();
