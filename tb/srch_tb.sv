`timescale 1ns / 1ps

module srch_tb;

  import srch_tb_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_ST_STATE      = 16'h000C;
  localparam logic [15:0] ADDR_CG_RESULT     = 16'h0010;
  localparam logic [15:0] ADDR_SEARCH_CYCLES = 16'h0014;
  localparam logic [15:0] ADDR_GAP_INFO      = 16'h0018;
  localparam logic [15:0] ADDR_RSSI          = 16'h001C;
  localparam logic [15:0] ADDR_LANE_STATUS   = 16'h0020;
  localparam logic [15:0] ADDR_CELL          = 16'h0100;
  localparam logic [15:0] ADDR_CELL_RSCP     = 16'h0200;
  localparam logic [15:0] ADDR_CELL_PATH     = 16'h0300;
  localparam logic [15:0] ADDR_CAPTURE       = 16'h4000;
  localparam logic [15:0] ADDR_CG            = 16'h7000;
  localparam logic [15:0] ADDR_ST            = 16'h8000;
  localparam logic [31:0] ID_VALUE           = 32'h5352_4348;

  localparam logic [31:0] CTRL_ENABLE  = 32'h0000_0001;
  localparam logic [31:0] CTRL_ST      = 32'h0000_0002;
  localparam logic [31:0] CTRL_CG      = 32'h0000_0004;
  localparam logic [31:0] CTRL_SC      = 32'h0000_0008;
  localparam logic [31:0] CTRL_PS      = 32'h0000_0010;
  localparam logic [31:0] CTRL_SHORT   = 32'h0010_0000;
  localparam logic [31:0] CTRL_RESTART = 32'h8000_0000;

  localparam logic [3:0] RECORD_GAP   = 4'd4;
  localparam logic [3:0] RECORD_ERROR = 4'd5;
  localparam logic [3:0] RECORD_DONE  = 4'd6;

  localparam int CHIP_CYCLES  = 28;
  localparam int FRAME_CYCLES = FRAME_CHIPS * CHIP_CYCLES;
  localparam int LEAD_CHIPS   = 512;
  localparam int SHORT_CHIPS  = 256;
  localparam int FULL_CHIPS   = 2816;
  localparam int CG_WORDS     = 240;

  // test mode
  localparam real SCAN_PERIOD_NS        = 40.0;
  localparam int  TEST_FIRST_READ_WAITS = 11;

  // block ports
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_data [4];
  logic [3:0]  lane_ctl;
  logic        gap_start;
  logic        gap_frame;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  // the bench's own view of each clock root, which is scan_clk in test mode
  logic        bench_core_clk;
  logic        bench_hclk;
  logic        bench_lane_clk;

  assign bench_core_clk = test_mode ? scan_clk : core_clk;
  assign bench_hclk     = test_mode ? scan_clk : hclk;
  assign bench_lane_clk = test_mode ? scan_clk : lane_clk[0];

  srch dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_ctl   (lane_ctl[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_ctl   (lane_ctl[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_ctl   (lane_ctl[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_ctl   (lane_ctl[3]),
    .gap_start   (gap_start),
    .gap_frame   (gap_frame),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(report_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_phy #(.LANE(lane)) u_phy (
      .scan_clk (scan_clk),
      .lane_clk (lane_clk[lane]),
      .lane_data(lane_data[lane]),
      .lane_ctl (lane_ctl[lane])
    );
  end

  ahb_master u_ahb (
    .hclk     (bench_hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hburst   (hburst),
    .hprot    (hprot),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hrdata   (hrdata),
    .hresp    (hresp)
  );

  report_sink u_sink (
    .core_clk    (bench_core_clk),
    .core_rst_n  (core_rst_n),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(report_ready)
  );

  // run settings
  string  test_name;
  real    core_period_ns;
  real    hclk_phase_ns;
  real    watchdog_ns;
  bit     clocks_ready = 1'b0;
  int     seed;

  // frame timing: the frame timer passes absolute chip c at core cycle frame_origin_cycle + 28 c
  bit     frame_timing_on = 1'b0;
  longint frame_origin_cycle = 0;
  longint gap_start_cycle = -1;
  bit     random_strobes = 1'b0;

  // expected state of the block
  int     expected_sequence;
  int     first_read_errors = 0;
  real    skew_max_words = 0.0;
  int     high_water_max = -1;
  real    core_release_ns = 0.0;
  real    fabric_release_ns = 0.0;

  // clocks

  // The core clock rises at k * period. Any period other than 9.3 ns is built from several delays
  // for each edge, which is correct but slower.
  initial begin : core_clock
    longint high_ps;
    longint low_ps;
    wait (clocks_ready);
    wait (!test_mode);
    high_ps = longint'(core_period_ns * 500.0);
    low_ps = longint'(core_period_ns * 1000.0) - high_ps;
    if (high_ps == 4650 && low_ps == 4650) begin
      #4.65;
      forever begin
        #4.65;
        core_cycle++;
        core_clk = 1'b1;
        #4.65;
        core_clk = 1'b0;
      end
    end else begin
      delay_ps(high_ps);
      forever begin
        delay_ps(low_ps);
        core_cycle++;
        core_clk = 1'b1;
        delay_ps(high_ps);
        core_clk = 1'b0;
      end
    end
  end

  initial begin : fabric_clock
    wait (clocks_ready);
    wait (!test_mode);
    delay_ns(hclk_phase_ns);
    forever begin
      hclk_cycle++;
      hclk = 1'b1;
      #8.138;
      hclk = 1'b0;
      #8.138;
    end
  end

  // in test mode every root runs from scan_clk, and the cycle counts follow it
  initial begin : test_clock
    wait (clocks_ready);
    wait (test_mode);
    #(SCAN_PERIOD_NS / 2.0);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      core_cycle++;
      hclk_cycle++;
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  // gap strobes, driven at the falling edge for the next rising edge
  always @(negedge bench_core_clk) begin
    longint edge_cycle;
    edge_cycle = core_cycle + 1;
    if (random_strobes) begin
      gap_frame <= 1'($urandom);
      gap_start <= 1'($urandom);
    end else begin
      gap_frame <= frame_timing_on && edge_cycle >= frame_origin_cycle
                   && (edge_cycle - frame_origin_cycle) % FRAME_CYCLES == 0;
      gap_start <= (edge_cycle == gap_start_cycle);
    end
  end

  // inter-lane skew of the early samples, in lane words
  always @(posedge bench_lane_clk) begin
    int  chip;
    real earliest;
    real latest;
    bit  complete;
    chip = lane_next_chip[0] - 24;
    if (chip >= 0 && chip < stream_length) begin
      complete = 1'b1;
      earliest = early_sent_ns[0][chip & 63];
      latest = earliest;
      for (int lane = 0; lane < 4; lane++) begin
        if (early_sent_chip[lane][chip & 63] != chip) begin
          complete = 1'b0;
        end else begin
          if (early_sent_ns[lane][chip & 63] < earliest) begin
            earliest = early_sent_ns[lane][chip & 63];
          end
          if (early_sent_ns[lane][chip & 63] > latest) begin
            latest = early_sent_ns[lane][chip & 63];
          end
        end
      end
      if (complete && (latest - earliest) / LANE_PERIOD_NS > skew_max_words) begin
        skew_max_words = (latest - earliest) / LANE_PERIOD_NS;
      end
    end
  end

  // watchdog
  initial begin
    wait (clocks_ready);
    delay_ns(watchdog_ns);
    bench_fail($sformatf("watchdog: run %s still going after %0.0f ns, waiting for %s", test_name, watchdog_ns,
                         waiting_for));
    $error("watchdog");
    $finish;
  end

  // time

  // waits are computed from the clock rather than counted edge by edge
  task automatic wait_cycle(longint cycle);
    wait_until_ns(real'(cycle) * core_period_ns + 0.01);
    while (core_cycle < cycle) begin
      @(posedge bench_core_clk);
    end
  endtask

  task automatic core_cycles(int count);
    wait_cycle(core_cycle + count);
  endtask

  function automatic longint chip_cycle(longint chip);
    return frame_origin_cycle + CHIP_CYCLES * chip;
  endfunction

  function automatic longint timer_chip();
    return (core_cycle - frame_origin_cycle) / CHIP_CYCLES;
  endfunction

  // first gap_frame strobe, from which the frame timer counts
  task automatic start_frame_timing();
    @(negedge bench_core_clk);
    frame_origin_cycle = core_cycle + 4;
    frame_timing_on = 1'b1;
    wait_cycle(frame_origin_cycle + 1);
  endtask

  task automatic pulse_gap_start(longint chip);
    longint cycle;
    cycle = chip_cycle(chip);
    if (cycle <= core_cycle + 1) begin
      bench_fail($sformatf("gap_start for chip %0d is late", chip));
    end
    gap_start_cycle = cycle;
    wait_cycle(cycle + 1);
  endtask

  task automatic pulse_gap_start_now();
    @(negedge bench_core_clk);
    gap_start_cycle = core_cycle + 2;
    wait_cycle(gap_start_cycle + 1);
  endtask

  // resets

  task automatic reset_all_at_start();
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    lane_rst_n = 4'b0000;
    #(RESET_MIN_NS + 100.0);
    fork
      release_core();
      release_fabric();
      begin
        delay_ns(real'($urandom % 400) / 10.0);
        lane_rst_n = 4'b1111;
      end
    join
  endtask

  // asynchronous release at a random point of the cycle
  task automatic release_core();
    delay_ns(real'($urandom % 1000) / 1000.0 * core_period_ns);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    expected_sequence = 0;
  endtask

  // hresetn rises 1 ns ahead of the falling edge, inside the input budget after the rising edge
  task automatic release_fabric();
    @(posedge bench_hclk);
    #(HCLK_PERIOD_NS / 2.0 - 1.0);
    hresetn = 1'b1;
    fabric_release_ns = $realtime;
  endtask

  task automatic pulse_lane_reset(int lane, real length_ns);
    lane_rst_n[lane] = 1'b0;
    delay_ns(length_ns);
    lane_rst_n[lane] = 1'b1;
  endtask

  // AHB

  function automatic int ahb_issue(bit write, logic [15:0] address, logic [31:0] wdata,
                                   logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10,
                                   bit select = 1'b1, logic [2:0] burst = 3'b000);
    ahb_request_t request;
    request.id      = ahb_next_id;
    request.select  = select;
    request.trans   = trans;
    request.write   = write;
    request.address = address;
    request.size    = size;
    request.burst   = burst;
    request.prot    = 4'($urandom);
    request.wdata   = wdata;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    while (!ahb_results.exists(id)) begin
      @(ahb_finished);
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_result_t result;
    ahb_wait(ahb_issue(1'b1, address, data), result);
    if (result.aborted || result.error != expect_error) begin
      bench_fail($sformatf("write 0x%08h to 0x%04h: %s, expected %s", data, address,
                           result.aborted ? "aborted" : (result.error ? "ERROR" : "OKAY"),
                           expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    ahb_result_t result;
    ahb_wait(ahb_issue(1'b0, address, 32'h0), result);
    data = result.rdata;
    if (result.aborted || result.error != expect_error) begin
      bench_fail($sformatf("read of 0x%04h: %s, expected %s", address,
                           result.aborted ? "aborted" : (result.error ? "ERROR" : "OKAY"),
                           expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      bench_fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           address, data, expected, mask));
    end
  endtask


  // records

  // a hung wait is caught by the watchdog, which names what was awaited
  task automatic next_record(output report_t record, input string what);
    waiting_for = what;
    while (report_count <= report_taken) begin
      @(report_arrived);
    end
    record = report_received.pop_front();
    report_taken++;
    waiting_for = "";
  endtask

  task automatic expect_record(logic [63:0] expected, logic [63:0] mask, input string what);
    report_t record;
    next_record(record, what);
    if ((record.data & mask) !== (expected & mask)) begin
      bench_fail($sformatf("%s: record %016h, expected %016h under mask %016h", what, record.data, expected, mask));
    end
  endtask

  task automatic expect_no_record(int quiet_cycles, string where);
    core_cycles(quiet_cycles);
    while (report_count > report_taken) begin
      report_t record;
      record = report_received.pop_front();
      report_taken++;
      bench_fail($sformatf("%s: unexpected record %016h", where, record.data));
    end
  endtask

  function automatic logic [63:0] gap_record(int stamp, int rssi, int number);
    return {RECORD_GAP, 16'(stamp), 21'(rssi), 6'(number), 17'd0};
  endfunction

  function automatic logic [63:0] error_record(int cause, int number);
    return {RECORD_ERROR, 4'(cause), 6'(number), 50'd0};
  endfunction

  // streams

  function automatic int sample(logic [31:0] word, int chain, int component, int half);
    return int'($signed(word[16*chain + 8*component + 4*half +: 4]));
  endfunction

  function automatic int stream_rssi(int first, int count);
    int total;
    total = 0;
    for (int chip = first; chip < first + count; chip++) begin
      for (int chain = 0; chain < 2; chain++) begin
        for (int component = 0; component < 2; component++) begin
          for (int half = 0; half < 2; half++) begin
            total += sample(stream_word[chip], chain, component, half) ** 2;
          end
        end
      end
    end
    return total;
  endfunction

  function automatic void random_stream(int chips);
    for (int chip = 0; chip < chips; chip++) begin
      stream_word[chip] = $urandom;
    end
  endfunction

  // lanes start 16 chips after the frame timer passes the stream's first chip
  task automatic start_stream(longint first_chip, int chips);
    wait_cycle(chip_cycle(first_chip + 16));
    stream_first_chip = first_chip;
    stream_length     = chips;
    stream_zero_ns    = $realtime;
    pause_first       = 0;
    pause_end         = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 64; slot++) begin
        early_sent_chip[lane][slot] = -1;
      end
    end
    stream_id++;
  endtask

  task automatic stop_stream();
    stream_length = 0;
  endtask

  // until every lane has sent the early sample of stream chip index
  task automatic wait_stream_chip(int index);
    int slowest;
    wait_until_ns(stream_zero_ns + real'(index) * chip_period_ns);
    do begin
      @(posedge bench_lane_clk);
      slowest = index;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_stream[lane] != stream_id) begin
          slowest = -1;
        end else if (lane_next_chip[lane] < slowest) begin
          slowest = lane_next_chip[lane];
        end
      end
    end while (slowest < index);
  endtask

  // capture of an own stream from its ALN chip aln_index*512, armed when the link is lead chips before it
  task automatic arm_own_capture(int aln_index, int lead = 256);
    wait_stream_chip(ALN_SPACING * aln_index - lead);
    pulse_gap_start_now();
    expected_sequence = (expected_sequence + 1) % 64;
  endtask

  task automatic expect_own_gap(longint first_chip, int aln_index, int chips, string what);
    int start;
    start = ALN_SPACING * aln_index;
    expect_record(gap_record(frame_chip(first_chip + start), stream_rssi(start, chips), expected_sequence),
                  '1, what);
  endtask

  // a sample of capture words against the stream
  task automatic check_capture_words(int start, int chips, int count);
    for (int n = 0; n < count; n++) begin
      int chip;
      chip = (n == 0) ? 0 : (n == count - 1) ? chips - 1 : int'($urandom % chips);
      reg_check(ADDR_CAPTURE + 16'(4 * chip), stream_word[start + chip]);
    end
  endtask

  task automatic check_lane_status(string where, int reserved [4], int misalign, int slip);
    logic [31:0] status;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(ADDR_LANE_STATUS + 16'(4 * lane), status);
      if (int'(status[5:0]) > high_water_max) begin
        high_water_max = int'(status[5:0]);
      end
      check(status[5:0] <= 6'd30, $sformatf("%s: lane %0d high-water mark %0d leaves less than two entries",
                                           where, lane, status[5:0]));
      check(status[6] == 1'b0, $sformatf("%s: lane %0d overflow", where, lane));
      if (reserved[lane] >= 0) begin
        check(int'(status[15:8]) == reserved[lane], $sformatf("%s: lane %0d reserved count %0d, expected %0d",
                                                             where, lane, status[15:8], reserved[lane]));
      end
      if (misalign >= 0) begin
        check(int'(status[23:16]) == misalign, $sformatf("%s: lane %0d misalignment count %0d, expected %0d",
                                                        where, lane, status[23:16], misalign));
      end
      if (slip >= 0) begin
        check(int'(status[31:24]) == slip, $sformatf("%s: lane %0d frame slip count %0d, expected %0d",
                                                    where, lane, status[31:24], slip));
      end
    end
  endtask

  // reference cases

  logic [31:0] case_header [0:1023];
  logic [31:0] case_chips [0:STREAM_MAX-1];
  logic [47:0] case_writes [0:255];
  logic [63:0] case_records [0:255];
  logic [63:0] case_masks [0:255];
  logic [79:0] case_reads [0:4095];
  longint      case_shift;

  // report queue drain with the sink always ready
  localparam int BACKLOG_RECORDS      = 129;
  localparam int BACKLOG_DRAIN_CYCLES = 449;

  // host reads of the list and of the filtered RSCP while a search runs
  bit          search_reads = 1'b0;
  bit          search_reads_stop;
  bit          search_reads_running = 1'b0;
  int          search_read_count = 0;
  int          search_rscp_updates = 0;
  int          watched_entry = 0;
  logic [31:0] list_word [32];
  bit          list_known [32];
  logic [31:0] rscp_before [32];
  bit          rscp_before_known [32];
  logic [31:0] rscp_after [32];
  bit          rscp_after_known [32];

  // figures of the last gap
  longint      gap_record_cycle;
  longint      done_record_cycle;
  logic [31:0] done_cycles_field;
  bit          done_seen;
  longint      release_cycle;

  function automatic string case_file(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic int case_gaps(string name);
    case_header[0] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, "case.hex"), case_header);
    if (case_header[0] === 32'hFFFF_FFFF || ^case_header[0] === 1'bx) begin
      bench_fail($sformatf("case %s could not be read", name));
      return 0;
    end
    return int'(case_header[0]);
  endfunction

  // CELL and CELL_RSCP reads until the search ends, every other one of the entry being measured. They share
  // the path-state port with the measurement unit's write-back, and CELL_RSCP of the measured entry may give
  // F from before or after its update.
  task automatic search_reader();
    int          entry;
    logic [31:0] data;
    search_reads_running = 1'b1;
    while (!search_reads_stop) begin
      // back-to-back reads would keep one phase against the measurement, so each waits a few hclk cycles first
      repeat ($urandom % 4) @(posedge bench_hclk);
      entry = ($urandom % 2 == 0) ? watched_entry : int'($urandom % 32);
      if ($urandom % 4 == 0) begin
        reg_read(ADDR_CELL + 16'(4 * entry), data);
        if (list_known[entry]) begin
          check(data === list_word[entry], $sformatf("CELL %0d read during the search: 0x%08h, expected 0x%08h",
                                                     entry, data, list_word[entry]));
        end
      end else begin
        reg_read(ADDR_CELL_RSCP + 16'(4 * entry), data);
        if (rscp_before_known[entry] && rscp_after_known[entry]) begin
          check(data === rscp_before[entry] || data === rscp_after[entry],
                $sformatf("CELL_RSCP %0d read during the search: 0x%08h, expected 0x%08h before its update or 0x%08h after it",
                          entry, data, rscp_before[entry], rscp_after[entry]));
          if (data === rscp_after[entry] && data !== rscp_before[entry]) begin
            search_rscp_updates++;
          end
        end
      end
      search_read_count++;
    end
    search_reads_running = 1'b0;
  endtask

  task automatic stop_search_reader();
    search_reads_stop = 1'b1;
    wait (!search_reads_running);
  endtask

  task automatic run_case_gap(string name, int gap, int overrun_strobes = 0, bit cross_check = 1'b0);
    int          base;
    longint      stream_start;
    int          stream_chips;
    longint      start_chip;
    int          write_count;
    int          record_count;
    int          read_count;
    int          capture_chips;
    int          overruns_seen;
    int          next_expected;
    bit          capture_read [SHORT_CHIPS];
    string       prefix;
    report_t     record;

    base          = 1 + 8 * gap;
    stream_start  = longint'(case_header[base]);
    stream_chips  = int'(case_header[base + 1]);
    start_chip    = longint'(case_header[base + 2]);
    write_count   = int'(case_header[base + 4]);
    record_count  = int'(case_header[base + 5]);
    read_count    = int'(case_header[base + 6]);
    capture_chips = int'(case_header[base + 7]);
    prefix        = $sformatf("%s gap %0d", name, gap);
    if (stream_chips > STREAM_MAX || write_count > 256 || record_count > 256 || read_count > 4096) begin
      bench_fail($sformatf("%s: case header out of range", prefix));
      return;
    end

    $readmemh(case_file(name, $sformatf("gap%0d_chips.hex", gap)), case_chips);
    if (write_count > 0) begin
      $readmemh(case_file(name, $sformatf("gap%0d_writes.hex", gap)), case_writes);
    end
    if (record_count > 0) begin
      $readmemh(case_file(name, $sformatf("gap%0d_records.hex", gap)), case_records);
      $readmemh(case_file(name, $sformatf("gap%0d_record_masks.hex", gap)), case_masks);
    end
    if (read_count > 0) begin
      $readmemh(case_file(name, $sformatf("gap%0d_reads.hex", gap)), case_reads);
    end

    for (int write = 0; write < write_count; write++) begin
      reg_write(case_writes[write][47:32], case_writes[write][31:0]);
      if (case_writes[write][47:32] >= ADDR_CELL && case_writes[write][47:32] < ADDR_CELL + 16'h80) begin
        int entry;
        entry = int'(case_writes[write][38:34]);
        list_word[entry]         = case_writes[write][31:0] & 32'h07FF_FFFF;
        list_known[entry]        = 1'b1;
        rscp_before[entry]       = 32'h0;
        rscp_before_known[entry] = 1'b1;
      end
    end

    // F of each entry after the gap, where the case reads it
    foreach (rscp_after_known[entry]) begin
      rscp_after_known[entry] = 1'b0;
    end
    for (int read = 0; read < read_count; read++) begin
      if (case_reads[read][79:64] >= ADDR_CELL_RSCP && case_reads[read][79:64] < ADDR_CELL_RSCP + 16'h80
          && case_reads[read][31:0] == 32'hFFFF_FFFF) begin
        rscp_after[case_reads[read][70:66]]       = case_reads[read][63:32];
        rscp_after_known[case_reads[read][70:66]] = 1'b1;
      end
    end

    // a late gap moves by whole frames, which the model cannot tell apart
    while (chip_cycle(stream_start + case_shift + 16) < core_cycle + 8) begin
      case_shift += FRAME_CHIPS;
      $display("%s: stream moved to chip %0d, a frame later, because the gap before it ended late", prefix,
               stream_start + case_shift);
    end
    for (int chip = 0; chip < stream_chips; chip++) begin
      stream_word[chip] = case_chips[chip];
    end
    start_stream(stream_start + case_shift, stream_chips);
    pulse_gap_start(start_chip + case_shift);
    expected_sequence = (expected_sequence + 1) % 64;

    // a strobe in mid-capture is refused with an OVERRUN record ahead of the GAP record
    if (overrun_strobes > 0) begin
      pulse_gap_start(start_chip + case_shift + 256 + capture_chips / 2);
      expect_record(error_record(3, expected_sequence), '1, {prefix, " overrun during capture"});
    end

    done_seen = 1'b0;
    overruns_seen = 0;
    next_expected = 0;
    while (next_expected < record_count) begin
      next_record(record, $sformatf("%s record %0d", prefix, next_expected));
      if (overrun_strobes > 0 && overruns_seen < overrun_strobes && next_expected > 0
          && record.data === error_record(3, expected_sequence)) begin
        overruns_seen++;
        continue;
      end
      if ((record.data & case_masks[next_expected]) !== (case_records[next_expected] & case_masks[next_expected])) begin
        bench_fail($sformatf("%s record %0d: %016h, expected %016h under mask %016h", prefix, next_expected,
                             record.data, case_records[next_expected], case_masks[next_expected]));
      end
      if (record.data[63:60] == RECORD_GAP) begin
        gap_record_cycle = record.first_valid_cycle;
        if (overrun_strobes > 0) begin
          overrun_search(overrun_strobes);
        end
        if (search_reads && capture_chips == FULL_CHIPS) begin
          search_reads_stop = 1'b0;
          fork
            search_reader();
          join_none
        end
      end
      if (search_reads && next_expected + 1 < record_count) begin
        for (int later = next_expected + 1; later < record_count; later++) begin
          if (case_records[later][63:60] == 4'd2) begin
            watched_entry = int'(case_records[later][59:55]);
            break;
          end
        end
      end
      if (record.data[63:60] == RECORD_DONE) begin
        if (search_reads_running) begin
          stop_search_reader();
        end
        done_record_cycle = record.first_valid_cycle;
        done_cycles_field = record.data[31:0];
        done_seen = 1'b1;
        $display("%s: search of %0d cycles", prefix, done_cycles_field);
      end
      next_expected++;
    end
    if (search_reads_running) begin
      stop_search_reader();
    end
    foreach (rscp_after_known[entry]) begin
      rscp_before[entry]       = rscp_after[entry];
      rscp_before_known[entry] = rscp_after_known[entry];
    end
    if (overrun_strobes > 0) begin
      check(overruns_seen == overrun_strobes, $sformatf("%s: %0d OVERRUN records of %0d strobes during the search",
                                                       prefix, overruns_seen, overrun_strobes));
      // a search that ends only after the queue drains proves that the full queue held it
      check(done_seen && longint'(done_cycles_field) > release_cycle - gap_record_cycle - 100,
            $sformatf("%s: search ended after %0d cycles, before the held queue was released at %0d", prefix,
                      done_cycles_field, release_cycle - gap_record_cycle));
    end

    foreach (capture_read[chip]) begin
      capture_read[chip] = 1'b0;
    end
    for (int read = 0; read < read_count; read++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = case_reads[read][79:64];
      reg_read(address, data);
      if ((data & case_reads[read][31:0]) !== (case_reads[read][63:32] & case_reads[read][31:0])) begin
        bench_fail($sformatf("%s read of 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", prefix, address,
                             data, case_reads[read][63:32], case_reads[read][31:0]));
      end
      if (cross_check && address >= ADDR_CAPTURE && address < ADDR_CAPTURE + 4 * SHORT_CHIPS) begin
        capture_read[(address - ADDR_CAPTURE) / 4] = 1'b1;
      end
    end

    // the capture window read back against the words the link sent
    if (cross_check) begin
      for (int chip = 0; chip < capture_chips && chip < SHORT_CHIPS; chip++) begin
        if (!capture_read[chip]) begin
          reg_check(ADDR_CAPTURE + 16'(4 * chip), stream_word[LEAD_CHIPS + chip]);
        end
      end
    end
    if (done_seen) begin
      reg_check(ADDR_SEARCH_CYCLES, done_cycles_field);
    end
  endtask

  // the cell list lives in a RAM without reset, so the host writes every entry after each core reset
  task automatic clear_cell_list();
    for (int entry = 0; entry < 32; entry++) begin
      reg_write(ADDR_CELL + 16'(4 * entry), 32'h0);
    end
  endtask

  task automatic bring_up(logic [31:0] control = CTRL_ENABLE | CTRL_RESTART);
    reset_all_at_start();
    start_frame_timing();
    clear_cell_list();
    if (control != 0) begin
      reg_write(ADDR_CTRL, control);
    end
  endtask

  // every stream after the first starts with a frame slip, since the link was silent in between
  task automatic run_named_case(string name);
    int gaps;
    int none [4];
    report_ready_percent = 75;
    bring_up(0);
    case_shift = 0;
    gaps = case_gaps(name);
    for (int gap = 0; gap < gaps; gap++) begin
      run_case_gap(name, gap);
    end
    for (int lane = 0; lane < 4; lane++) begin
      none[lane] = 0;
    end
    check_lane_status({name, " after the last gap"}, none, 0, gaps - 1);
  endtask

  // Lane test: short captures, independent lane clocks and a new skew pattern for each capture, up
  // to 6.9 words apart before the lane clock phases add less than one. Lane 2 is reset after the third
  // capture and locks again 8 words later than before, so the link delay changes while the records
  // must not.
  task automatic run_lane();
    int  gaps;
    int  none [4];
    int  slip;
    real skew [5][4];
    skew = '{'{2.0, 0.0, 6.0, 4.0}, '{6.9, 3.0, 0.0, 5.0}, '{1.1, 6.9, 0.0, 4.0}, '{1.1, 6.9, 8.0, 4.0},
             '{0.0, 5.0, 6.9, 2.0}};
    report_ready_percent = 75;
    bring_up(0);
    case_shift = 0;
    slip = 0;
    gaps = case_gaps("lane_test");
    check(gaps == 5, "lane test case does not hold five gaps");
    for (int lane = 0; lane < 4; lane++) begin
      none[lane] = 0;
    end
    for (int gap = 0; gap < gaps; gap++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_skew_words[lane] = skew[gap % 5][lane];
      end
      run_case_gap("lane_test", gap, 0, 1'b1);
      check_lane_status($sformatf("lane test gap %0d", gap), none, 0, slip);

      // a lane reset drops the chip numbering, so the next stream sets it afresh without a slip
      if (gap == 2) begin
        wait_until_ns(stream_zero_ns + real'(stream_length + 40) * chip_period_ns);
        pulse_lane_reset(2, RESET_MIN_NS);
      end else begin
        slip++;
      end
    end
    check(skew_max_words >= 5.0 && skew_max_words <= 8.0,
          $sformatf("link skew %0.2f words outside 5 to 8", skew_max_words));
  endtask

  // workload: one full gap with every step and 32 cells, search time measured at the report port
  task automatic run_workload();
    int     gaps;
    longint measured;
    report_ready_percent = 100;
    bring_up(0);
    case_shift = 0;
    gaps = case_gaps("workload");
    for (int gap = 0; gap < gaps; gap++) begin
      run_case_gap("workload", gap);
    end
    if (!done_seen) begin
      bench_fail("workload: no DONE record");
    end else begin
      measured = done_record_cycle - gap_record_cycle;
      $display("FIGURE search_cycles %0d", measured);
      $display("DONE record search cycles %0d", done_cycles_field);
      check(measured >= longint'(done_cycles_field) - 8 && measured <= longint'(done_cycles_field) + 8,
            $sformatf("search cycles at the port %0d against %0d in the DONE record", measured, done_cycles_field));
    end
  endtask

  // the workload case again, with reads of the list and the filtered RSCP throughout its search
  task automatic run_search_reads();
    search_reads = 1'b1;
    run_named_case("workload");
    $display("%0d CELL and CELL_RSCP reads during the search, %0d of them gave an updated F", search_read_count,
             search_rscp_updates);
    check(search_read_count >= 1000, $sformatf("only %0d reads during the search", search_read_count));
    check(search_rscp_updates > 0, "no CELL_RSCP read during the search gave an updated F");
  endtask

  // resets

  // The hclk side sees a core reset two hclk edges late, and after hresetn it starts from "core
  // running". A transfer may get ERROR only if its address phase comes before the core leaves reset or
  // at one of the two rising edges after that, it must get ERROR while core_rst_n is low, and OKAY later.
  function automatic void check_reset_response(ahb_result_t result, string where, string what);
    if (result.aborted) begin
      bench_fail($sformatf("%s: %s aborted", where, what));
    end else if (result.error && result.address_ns > core_release_ns + 2.0 * HCLK_PERIOD_NS + 0.5) begin
      bench_fail($sformatf("%s: %s got ERROR for an address phase %0.1f ns after core_rst_n rose", where, what,
                           result.address_ns - core_release_ns));
    end else if (!result.error && result.address_ns < core_release_ns - 0.5) begin
      bench_fail($sformatf("%s: %s got OKAY for an address phase while core_rst_n was low", where, what));
    end
  endfunction

  // back-to-back reads across the end of a reset: ERROR, then OKAY with the register's value, never
  // the other way round
  task automatic first_reads_after_reset(logic [15:0] address, output logic [31:0] value,
                                         output real first_address_ns, input int reads, input string where);
    int          ids [16];
    ahb_result_t results [16];
    int          errors;
    bit          okay_seen;
    errors = 0;
    okay_seen = 1'b0;
    value = 32'hx;
    for (int read = 0; read < reads; read++) begin
      ids[read] = ahb_issue(1'b0, address, 32'h0);
    end
    for (int read = 0; read < reads; read++) begin
      ahb_wait(ids[read], results[read]);
    end
    first_address_ns = results[0].address_ns;

    // judged once the reads are done, when the release time is known
    for (int read = 0; read < reads; read++) begin
      check_reset_response(results[read], where, $sformatf("read %0d", read));
      if (results[read].error) begin
        errors++;
        if (okay_seen) begin
          bench_fail($sformatf("%s: ERROR after an OKAY", where));
        end
      end else if (!results[read].aborted) begin
        if (!okay_seen) begin
          value = results[read].rdata;
        end else if (results[read].rdata !== value) begin
          bench_fail($sformatf("%s: read %0d gave 0x%08h after 0x%08h", where, read, results[read].rdata, value));
        end
        okay_seen = 1'b1;
      end
    end
    check(okay_seen, $sformatf("%s: no OKAY in %0d reads", where, reads));
    first_read_errors += errors;
  endtask

  // release queued ahead of the reads so that the first address phase sits in the first cycle
  task automatic release_fabric_with_reads(logic [15:0] address, output logic [31:0] value,
                                           input int reads, input string where);
    real first_address_ns;
    fork
      release_fabric();
      first_reads_after_reset(address, value, first_address_ns, reads, where);
    join
    check(first_address_ns - fabric_release_ns < HCLK_PERIOD_NS,
          $sformatf("%s: first address phase %0.1f ns after hresetn rose", where, first_address_ns - fabric_release_ns));
  endtask

  // a CTRL write as the first transfer after hresetn alone, read back
  task automatic release_fabric_with_write(logic [31:0] data, input string where);
    int          ids [2];
    ahb_result_t results [2];
    fork
      release_fabric();
      begin
        ids[0] = ahb_issue(1'b1, ADDR_CTRL, data);
        ids[1] = ahb_issue(1'b0, ADDR_CTRL, 32'h0);
        ahb_wait(ids[0], results[0]);
        ahb_wait(ids[1], results[1]);
      end
    join
    check(results[0].address_ns - fabric_release_ns < HCLK_PERIOD_NS,
          $sformatf("%s: first address phase %0.1f ns after hresetn rose", where,
                    results[0].address_ns - fabric_release_ns));
    check_reset_response(results[0], where, "first write");
    check_reset_response(results[1], where, "read after the first write");
    check(results[1].rdata === data, $sformatf("%s: CTRL 0x%08h after a first write of 0x%08h", where,
                                              results[1].rdata, data));
  endtask

  // the reads start while the core is in reset, which ends two and a half hclk cycles later
  task automatic release_core_with_reads(output logic [31:0] value, input string where);
    real first_address_ns;
    fork
      begin
        delay_ns(2.5 * HCLK_PERIOD_NS);
        release_core();
      end
      first_reads_after_reset(ADDR_CTRL, value, first_address_ns, 12, where);
    join
  endtask

  // every transfer while the core is held in reset ends at once with ERROR
  task automatic check_error_during_core_reset(string where);
    ahb_result_t result;
    ahb_wait(ahb_issue(1'b0, ADDR_ID, 32'h0), result);
    if (!result.error || result.wait_cycles != 1) begin
      bench_fail($sformatf("%s: read during core reset gave %s after %0d wait cycles", where,
                           result.error ? "ERROR" : "OKAY", result.wait_cycles));
    end
    ahb_wait(ahb_issue(1'b1, ADDR_CTRL, 32'h0000_001F), result);
    if (!result.error || result.wait_cycles != 1) begin
      bench_fail($sformatf("%s: write during core reset gave %s after %0d wait cycles", where,
                           result.error ? "ERROR" : "OKAY", result.wait_cycles));
    end
  endtask

  task automatic wait_data_phase(int id, output real accepted_ns);
    while (ahb_data_id != id) begin
      @(ahb_accepted);
    end
    accepted_ns = ahb_data_start_ns;
  endtask


  // round trip of an undisturbed CTRL write, in ns from its address edge to its response edge
  task automatic measure_round_trip(output real round_trip_ns);
    int          id;
    real         accepted_ns;
    ahb_result_t result;
    id = ahb_issue(1'b1, ADDR_CTRL, CTRL_ENABLE);
    wait_data_phase(id, accepted_ns);
    ahb_wait(id, result);
    round_trip_ns = $realtime - accepted_ns;
    $display("CTRL write round trip %0.1f ns, %0d wait cycles", round_trip_ns, result.wait_cycles);
  endtask

  // core_rst_n alone at each point of a CTRL write
  task automatic sweep_core_reset(int step);
    real         last_error_ns;
    real         first_okay_ns;
    real         round_trip_ns;
    real         offset_ns;
    real         accepted_ns;
    real         asserted_ns;
    int          id;
    int          points;
    logic [31:0] value;
    logic [31:0] first_value;
    ahb_result_t result;

    last_error_ns = -1.0e9;
    first_okay_ns = 1.0e9;
    first_read_errors = 0;
    measure_round_trip(round_trip_ns);
    points = int'((round_trip_ns + 3.0 * HCLK_PERIOD_NS) / core_period_ns) + 1;
    for (int point = 0; point < points; point += step) begin
      offset_ns = -HCLK_PERIOD_NS / 2.0 + real'(point) * core_period_ns + real'($urandom % 100) / 100.0 * core_period_ns;
      value = 32'h0000_0001 | (32'(point % 16) << 1) | (32'(point % 31) << 8);
      id = ahb_issue(1'b1, ADDR_CTRL, value);
      wait_data_phase(id, accepted_ns);
      wait_until_ns(accepted_ns + offset_ns);
      offset_ns = $realtime - accepted_ns;
      asserted_ns = $realtime;
      core_rst_n = 1'b0;
      frame_timing_on = 1'b0;
      ahb_wait(id, result);
      if (result.error && offset_ns > last_error_ns) begin
        last_error_ns = offset_ns;
      end
      if (!result.error && offset_ns < first_okay_ns) begin
        first_okay_ns = offset_ns;
      end

      // early in the round trip the write must fail, and after its response it has finished
      if (offset_ns < round_trip_ns - 4.0 * HCLK_PERIOD_NS - core_period_ns) begin
        check(result.error, $sformatf("core reset %0.1f ns into a CTRL write: OKAY", offset_ns));
      end
      if (offset_ns > round_trip_ns) begin
        check(!result.error, $sformatf("core reset %0.1f ns after a CTRL write ended: ERROR", offset_ns));
      end

      wait_until_ns(asserted_ns + RESET_MIN_NS);
      release_core_with_reads(first_value, $sformatf("core reset at %0.1f ns", offset_ns));
      check(first_value === 32'h0, $sformatf("core reset at %0.1f ns: CTRL 0x%08h after reset, write replayed",
                                            offset_ns, first_value));
      clear_cell_list();
      reg_write(ADDR_CTRL, value ^ 32'h0000_001E);
      core_cycles(300);
      reg_check(ADDR_CTRL, value ^ 32'h0000_001E);
    end
    $display("core reset sweep: %0d points, last ERROR at %0.1f ns, first OKAY at %0.1f ns into the write, %0d ERROR responses in the first reads",
             (points + step - 1) / step, last_error_ns, first_okay_ns, first_read_errors);
  endtask

  // hresetn alone at each point of a CTRL write or an ID read
  task automatic sweep_fabric_reset(int step);
    int          landed;
    real         round_trip_ns;
    real         offset_ns;
    real         accepted_ns;
    real         asserted_ns;
    int          id;
    int          points;
    bit          write;
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] after;
    ahb_result_t result;

    landed = 0;
    first_read_errors = 0;
    measure_round_trip(round_trip_ns);
    earlier = CTRL_ENABLE;
    points = int'((round_trip_ns + 3.0 * HCLK_PERIOD_NS) / core_period_ns) + 1;
    for (int point = 0; point < points; point += step) begin
      offset_ns = -HCLK_PERIOD_NS / 2.0 + real'(point) * core_period_ns + real'($urandom % 100) / 100.0 * core_period_ns;
      write = (point % 2 == 0);
      value = 32'h0000_0001 | (32'(point % 16) << 1) | (32'((point + 7) % 31) << 8);
      id = write ? ahb_issue(1'b1, ADDR_CTRL, value) : ahb_issue(1'b0, ADDR_ID, 32'h0);
      wait_data_phase(id, accepted_ns);
      wait_until_ns(accepted_ns + offset_ns);
      offset_ns = $realtime - accepted_ns;
      asserted_ns = $realtime;
      hresetn = 1'b0;
      ahb_wait(id, result);
      wait_until_ns(asserted_ns + RESET_MIN_NS);

      // the core keeps running, so the first transfer is served at once: a write at every other pair of points
      if ((point / 2) % 2 == 1) begin
        earlier = value ^ 32'h0000_0F00;
        release_fabric_with_write(earlier, $sformatf("hresetn at %0.1f ns", offset_ns));
      end else begin
        release_fabric_with_reads(ADDR_CTRL, after, 3, $sformatf("hresetn at %0.1f ns", offset_ns));
        if (!write || offset_ns < 0.0) begin
          check(after === earlier, $sformatf("hresetn at %0.1f ns into a %s: CTRL 0x%08h, expected 0x%08h",
                                            offset_ns, write ? "CTRL write" : "ID read", after, earlier));
        end else begin
          check(after === earlier || after === value,
                $sformatf("hresetn at %0.1f ns into a CTRL write: CTRL 0x%08h, expected 0x%08h or 0x%08h",
                          offset_ns, after, earlier, value));
        end
        if (write && after === value) begin
          landed++;
        end
        earlier = value ^ 32'h0000_0F00;
        reg_write(ADDR_CTRL, earlier);
      end

      // a held or half-synchronized transfer must not land later
      core_cycles(300);
      reg_check(ADDR_CTRL, earlier);
    end
    $display("hresetn sweep: %0d points, %0d interrupted writes landed, %0d ERROR responses in the first reads",
             (points + step - 1) / step, landed, first_read_errors);
  endtask

  // each lane reset alone in mid-capture, each followed by a clean capture
  task automatic lane_resets_in_capture(logic [3:0] lanes);
    longint first;
    int     chips;
    int     reserved [4];
    first = ((timer_chip() + 40) / ALN_SPACING + 1) * ALN_SPACING;
    chips = 8 * ALN_SPACING + SHORT_CHIPS + 64;
    random_stream(chips);
    start_stream(first, chips);
    for (int lane = 0; lane < 4; lane++) begin
      int  aborted;
      real hold_ns;
      aborted = 1 + 2 * lane;
      if (!lanes[lane]) begin
        continue;
      end

      // lane reset 100 chips into the capture
      arm_own_capture(aborted);
      wait_stream_chip(ALN_SPACING * aborted + 100);
      delay_ns(real'($urandom % 1000) / 1000.0 * LANE_PERIOD_NS);
      // the last lane stays in reset far longer than the capture timeout
      hold_ns = (lane == 3) ? 50000.0 : RESET_MIN_NS;
      pulse_lane_reset(lane, hold_ns);
      if (lane == 3) begin
        check(report_count > report_taken, "no ERROR record while lane 3 was held in reset");
      end
      expect_record(error_record(1, expected_sequence), '1, $sformatf("lane %0d reset in capture", lane));

      // the lock returns only at the next ALN, and the capture timeout runs from the arm
      arm_own_capture(aborted + 1, 50);
      expect_own_gap(first, aborted + 1, SHORT_CHIPS, $sformatf("capture after lane %0d reset", lane));
      check_capture_words(ALN_SPACING * (aborted + 1), SHORT_CHIPS, 6);
    end
    for (int lane = 0; lane < 4; lane++) begin
      reserved[lane] = 0;
    end
    check_lane_status("after lane resets", reserved, 0, -1);
  endtask

  // core reset alone in mid-capture, with the lanes sending throughout
  task automatic core_reset_in_capture();
    longint      first;
    int          chips;
    logic [31:0] value;
    first = ((timer_chip() + 40) / ALN_SPACING + 1) * ALN_SPACING;
    chips = 2 * ALN_SPACING;
    random_stream(chips);
    start_stream(first, chips);
    arm_own_capture(1);
    wait_stream_chip(ALN_SPACING + 120);
    delay_ns(real'($urandom % 1000) / 1000.0 * core_period_ns);
    core_rst_n = 1'b0;
    frame_timing_on = 1'b0;
    #(RESET_MIN_NS / 2.0);
    check_error_during_core_reset("core reset in capture");
    #(RESET_MIN_NS / 2.0);
    report_ready_percent = 100;
    release_core_with_reads(value, "core reset in capture");
    check(value === 32'h0, $sformatf("CTRL 0x%08h after core reset", value));
    expect_no_record(500, "core reset in capture");
    report_ready_percent = 70;
    stop_stream();
  endtask

  // a clean short capture on a new timeline after a core reset
  task automatic capture_after_core_reset(string where);
    longint first;
    int     chips;
    int     reserved [4];
    start_frame_timing();
    clear_cell_list();
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT | CTRL_RESTART);
    first = ALN_SPACING;
    chips = 2 * ALN_SPACING;
    random_stream(chips);
    start_stream(first, chips);
    arm_own_capture(1);
    expect_own_gap(first, 1, SHORT_CHIPS, where);
    check_capture_words(ALN_SPACING, SHORT_CHIPS, 6);
    for (int lane = 0; lane < 4; lane++) begin
      reserved[lane] = 0;
    end
    check_lane_status(where, reserved, 0, 0);
    stop_stream();
  endtask

  // every reset at once in mid-capture with a transfer in flight
  task automatic all_resets_together();
    longint      first;
    int          chips;
    int          id;
    real         accepted_ns;
    real         asserted_ns;
    logic [31:0] value;
    ahb_result_t result;
    start_frame_timing();
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT | CTRL_RESTART);
    first = ALN_SPACING;
    chips = 2 * ALN_SPACING;
    random_stream(chips);
    start_stream(first, chips);
    arm_own_capture(1);
    wait_stream_chip(ALN_SPACING + 60);
    id = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
    wait_data_phase(id, accepted_ns);
    wait_until_ns(accepted_ns + real'($urandom % 60));
    asserted_ns = $realtime;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_rst_n = 4'b0000;
    frame_timing_on = 1'b0;
    ahb_wait(id, result);
    report_ready_percent = 100;
    fork
      begin
        wait_until_ns(asserted_ns + RESET_MIN_NS + real'($urandom % 100));
        release_core();
      end
      begin
        wait_until_ns(asserted_ns + RESET_MIN_NS + real'($urandom % 100));
        release_fabric_with_reads(ADDR_ID, value, 12, "all resets together");
        check(value === ID_VALUE, $sformatf("ID read 0x%08h after all resets", value));
      end
      begin
        wait_until_ns(asserted_ns + RESET_MIN_NS + real'($urandom % 100));
        lane_rst_n[0] = 1'b1;
      end
      begin
        wait_until_ns(asserted_ns + RESET_MIN_NS + real'($urandom % 100));
        lane_rst_n[1] = 1'b1;
      end
      begin
        wait_until_ns(asserted_ns + RESET_MIN_NS + real'($urandom % 100));
        lane_rst_n[2] = 1'b1;
      end
      begin
        wait_until_ns(asserted_ns + RESET_MIN_NS + real'($urandom % 100));
        lane_rst_n[3] = 1'b1;
      end
    join
    expect_no_record(500, "all resets together");
    report_ready_percent = 70;
    stop_stream();
    capture_after_core_reset("capture after all resets");
  endtask

  // No slot-timing step has run since the last core reset, so there is no peak for the code-group
  // step. A full gap with code group and scrambling code enabled must skip both, leave every CG word
  // as it was and give no SYNC record.
  task automatic gap_without_peak();
    longint      first;
    int          chips;
    logic [31:0] earlier [CG_WORDS];
    for (int word = 0; word < CG_WORDS; word++) begin
      reg_read(ADDR_CG + 16'(4 * word), earlier[word]);
    end
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_CG | CTRL_SC | 32'h0004_0000);
    first = ((timer_chip() + 40) / ALN_SPACING + 1) * ALN_SPACING;
    chips = ALN_SPACING + FULL_CHIPS + 64;
    random_stream(chips);
    start_stream(first, chips);
    arm_own_capture(1);
    expect_own_gap(first, 1, FULL_CHIPS, "full capture with no peak known");
    expect_record({RECORD_DONE, 6'(expected_sequence), 54'd0}, 64'hFFFF_FFFF_0000_0000,
                  "search with no peak known");
    reg_check(ADDR_STATUS, 32'h0, 32'h7FFF_0027);
    reg_check(ADDR_CG_RESULT, 32'h0, 32'hC000_0000);
    for (int word = 0; word < CG_WORDS; word++) begin
      reg_check(ADDR_CG + 16'(4 * word), earlier[word]);
    end
    stop_stream();
  endtask

  // drive every input at random, resets included, ahead of the first reset
  task automatic random_prelude();
    drive_random = 1'b1;
    random_strobes = 1'b1;
    report_ready_percent = 50;
    core_rst_n = 1'($urandom);
    hresetn = 1'($urandom);
    lane_rst_n = 4'($urandom);
    repeat (40) begin
      delay_ns(real'(20 + $urandom % 200));
      case ($urandom % 3)
        0: core_rst_n = 1'($urandom);
        1: hresetn = 1'($urandom);
        default: lane_rst_n = 4'($urandom);
      endcase
    end
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = 4'b1111;
    delay_ns(2000.0 + real'($urandom % 50));
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_rst_n = 4'b0000;
    drive_random = 1'b0;
    random_strobes = 1'b0;
    report_ready_percent = 70;
    @(negedge bench_core_clk);
    report_received.delete();
    report_taken = report_count;
    ahb_results.delete();
    #(RESET_MIN_NS);
    fork
      release_core();
      release_fabric();
      begin
        delay_ns(real'($urandom % 400) / 10.0);
        lane_rst_n = 4'b1111;
      end
    join
  endtask

  task automatic run_resets(bit random_start);
    logic [31:0] value;
    report_ready_percent = 70;
    if (random_start) begin
      random_prelude();
    end else begin
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      lane_rst_n = 4'b0000;
      #(RESET_MIN_NS);
      fork
        release_core();
        release_fabric_with_reads(ADDR_ID, value, 12, "first reads after reset");
        begin
          delay_ns(real'($urandom % 400) / 10.0);
          lane_rst_n = 4'b1111;
        end
      join
      check(value === ID_VALUE, $sformatf("ID read 0x%08h after reset", value));
    end
    expect_no_record(200, "after reset");
    start_frame_timing();
    clear_cell_list();
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT | CTRL_RESTART);
    reg_check(ADDR_ID, ID_VALUE);

    lane_resets_in_capture(random_start ? 4'(1 << ($urandom % 4)) : 4'b1111);
    core_reset_in_capture();
    capture_after_core_reset("capture after core reset");
    sweep_core_reset(random_start ? 3 : 1);
    sweep_fabric_reset(random_start ? 3 : 1);
    all_resets_together();
    if (!random_start) begin
      gap_without_peak();
    end
  endtask

  // errors

  // strobes during the search fill the held report queue before it drains
  task automatic overrun_search(int strobes);
    logic [31:0] cell_word;
    logic [31:0] data;
    report_hold = 1'b1;
    reg_read(ADDR_CELL, cell_word);
    for (int strobe = 0; strobe < strobes; strobe++) begin
      pulse_gap_start_now();
      core_cycles(40 + int'($urandom % 40));
    end
    reg_write(ADDR_CELL, ~cell_word & 32'h07FF_FFFF, 1'b1);
    reg_read(ADDR_CAPTURE + 16'h0100, data, 1'b1);
    reg_read(ADDR_CELL_PATH + 16'h0024, data, 1'b1);
    reg_read(ADDR_CG + 16'h0040, data, 1'b1);
    reg_read(ADDR_ST + 16'h0A08, data, 1'b1);
    core_cycles(60000);
    drain_backlog();
    report_ready_percent = 40;
    reg_check(ADDR_CELL, cell_word);
  endtask

  // Cycles from one record of the backlog to the next, as measured: the two records of the output buffer
  // on consecutive cycles, then two records every seven cycles as RQ is read.
  function automatic int backlog_spacing(int record);
    if (record < 2) begin
      return 1;
    end
    if (record == 2) begin
      return 6;
    end
    return (record % 2 == 1) ? 2 : 5;
  endfunction

  // The held queue is released with the sink always ready. By then the search has stopped for want of
  // room, and the 129 records held in RQ and the output buffer must leave on exactly the measured
  // cycles, so that any bubble on report_valid shows.
  task automatic drain_backlog();
    int     first;
    int     index;
    int     late;
    longint ready_edge;
    longint previous;
    longint transfer;
    longint drain;
    string  pattern;
    @(posedge bench_core_clk);
    first = report_count;
    report_ready_percent = 100;
    report_hold = 1'b0;
    ready_edge = core_cycle + 1;
    release_cycle = core_cycle;
    waiting_for = "the backlog of the held report queue";
    while (report_count < first + BACKLOG_RECORDS) begin
      @(report_arrived);
    end
    waiting_for = "";
    index = first - report_taken;
    previous = ready_edge - 1;
    pattern = "";
    late = -1;
    for (int record = 0; record < BACKLOG_RECORDS; record++) begin
      transfer = report_received[index + record].cycle + 1;
      pattern = {pattern, $sformatf(" %0d", transfer - previous)};
      if (late < 0 && transfer - previous != backlog_spacing(record)) begin
        late = record;
      end
      previous = transfer;
    end
    drain = previous - ready_edge + 1;
    $display("report backlog of %0d records drained in %0d cycles, spacing%s", BACKLOG_RECORDS, drain, pattern);
    check(drain == BACKLOG_DRAIN_CYCLES, $sformatf("report backlog drained in %0d cycles, expected %0d", drain,
                                                   BACKLOG_DRAIN_CYCLES));
    check(late < 0, $sformatf("report backlog record %0d left off the measured schedule", late));
  endtask

  task automatic expect_error_response(bit write, logic [15:0] address, logic [2:0] size, string what);
    ahb_result_t result;
    ahb_wait(ahb_issue(write, address, $urandom, size), result);
    if (result.aborted || !result.error) begin
      bench_fail($sformatf("%s %s of 0x%04h size %0d: %s, expected ERROR", what, write ? "write" : "read",
                           address, size, result.aborted ? "aborted" : "OKAY"));
    end
  endtask

  task automatic ahb_protocol_checks();
    logic [15:0] unmapped [18];
    logic [15:0] read_only [22];
    logic [31:0] control;
    logic [31:0] data;
    int          ids [12];
    ahb_result_t result;

    unmapped = '{16'h0030, 16'h003C, 16'h0040, 16'h00FC, 16'h0180, 16'h01FC, 16'h0280, 16'h02FC,
                 16'h0310, 16'h06FC, 16'h0700, 16'h1000, 16'h3FFC, 16'h73C0, 16'h7FFC, 16'h9400,
                 16'hC000, 16'hFFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ST_STATE, ADDR_CG_RESULT, ADDR_SEARCH_CYCLES, ADDR_GAP_INFO,
                  ADDR_RSSI, ADDR_LANE_STATUS, ADDR_LANE_STATUS + 16'h4, ADDR_LANE_STATUS + 16'h8,
                  ADDR_LANE_STATUS + 16'hC, ADDR_CELL_RSCP, ADDR_CELL_RSCP + 16'h7C, ADDR_CAPTURE,
                  ADDR_CAPTURE + 16'h2FFC, ADDR_CAPTURE + 16'h1234, ADDR_CELL_PATH, ADDR_CELL_PATH + 16'h03EC,
                  ADDR_CG, ADDR_CG + 16'h03BC, ADDR_ST, ADDR_ST + 16'h13FC};

    // registers and fields
    control = CTRL_ENABLE | 32'h001F_1F1E;
    reg_write(ADDR_CTRL, control | CTRL_RESTART);
    reg_check(ADDR_CTRL, control, 32'h801F_1F1F);
    reg_write(ADDR_CELL + 16'h14, 32'h0555_5AAB);
    reg_check(ADDR_CELL + 16'h14, 32'h0555_5AAB);
    reg_write(ADDR_CELL + 16'h7C, 32'h02AA_A554);
    reg_check(ADDR_CELL + 16'h7C, 32'h02AA_A554);
    reg_check(ADDR_CELL_RSCP + 16'h14, 32'h0, 32'h0);
    reg_check(ADDR_ID, ID_VALUE);

    // an accepted list write clears the entry's paths
    for (int word = 0; word < 4; word++) begin
      reg_check(ADDR_CELL_PATH + 16'(32 * 5 + 4 * word), 32'h0);
      reg_check(ADDR_CELL_PATH + 16'(32 * 31 + 4 * word), 32'h0);
    end

    // sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error_response(1'b0, ADDR_CTRL, 3'(size), "size");
        expect_error_response(1'b1, ADDR_CTRL, 3'(size), "size");
        expect_error_response(1'b1, ADDR_CELL + 16'h14, 3'(size), "size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_response(1'b0, ADDR_CTRL + 16'(offset), 3'b010, "unaligned");
      expect_error_response(1'b1, ADDR_CTRL + 16'(offset), 3'b010, "unaligned");
      expect_error_response(1'b1, ADDR_CELL + 16'h14 + 16'(offset), 3'b010, "unaligned");
    end
    foreach (unmapped[index]) begin
      expect_error_response(1'b0, unmapped[index], 3'b010, "unmapped");
      expect_error_response(1'b1, unmapped[index], 3'b010, "unmapped");
    end
    foreach (read_only[index]) begin
      expect_error_response(1'b1, read_only[index], 3'b010, "read-only");
    end
    reg_check(ADDR_CTRL, control, 32'h001F_1F1F);
    reg_check(ADDR_CELL + 16'h14, 32'h0555_5AAB);
    reg_check(ADDR_ID, ID_VALUE);

    // pipelined transfers, an ERROR with the next address waiting behind it
    ahb_idle_max = 0;
    ids[0] = ahb_issue(1'b0, ADDR_ID, 32'h0);
    ids[1] = ahb_issue(1'b1, ADDR_CTRL + 16'h2, 32'h0, 3'b001);
    ids[2] = ahb_issue(1'b0, ADDR_CTRL, 32'h0);
    ids[3] = ahb_issue(1'b0, 16'h9400, 32'h0);
    ids[4] = ahb_issue(1'b0, ADDR_ID, 32'h0);
    ids[5] = ahb_issue(1'b1, ADDR_CELL + 16'h14, 32'h0123_4567);
    ids[6] = ahb_issue(1'b0, ADDR_CELL + 16'h14, 32'h0);
    for (int item = 0; item < 7; item++) begin
      ahb_wait(ids[item], result);
      data = result.rdata;
      case (item)
        0, 4: check(!result.error && data === ID_VALUE, $sformatf("pipelined ID read %0d: 0x%08h", item, data));
        1, 3: check(result.error, $sformatf("pipelined transfer %0d not refused", item));
        2: check(!result.error && (data & 32'h001F_1F1F) === control, $sformatf("pipelined CTRL read: 0x%08h", data));
        5: check(!result.error, "pipelined CELL write refused");
        6: check(!result.error && data === 32'h0123_4567, $sformatf("pipelined CELL read: 0x%08h", data));
        default: ;
      endcase
    end

    // INCR4 with SEQ and BUSY beats, then IDLE with the block selected
    ids[0] = ahb_issue(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b10, 1'b1, 3'b011);
    ids[1] = ahb_issue(1'b0, ADDR_CTRL, 32'h0, 3'b010, 2'b01, 1'b1, 3'b011);
    ids[2] = ahb_issue(1'b0, ADDR_CTRL, 32'h0, 3'b010, 2'b11, 1'b1, 3'b011);
    ids[3] = ahb_issue(1'b0, ADDR_STATUS, 32'h0, 3'b010, 2'b11, 1'b1, 3'b011);
    ids[4] = ahb_issue(1'b0, ADDR_ST_STATE, 32'h0, 3'b010, 2'b01, 1'b1, 3'b011);
    ids[5] = ahb_issue(1'b0, ADDR_ST_STATE, 32'h0, 3'b010, 2'b11, 1'b1, 3'b011);
    ids[6] = ahb_issue(1'b1, ADDR_CTRL, 32'h0, 3'b010, 2'b00, 1'b1);
    ids[7] = ahb_issue(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b00, 1'b1);
    for (int item = 0; item < 8; item++) begin
      ahb_wait(ids[item], result);
      if (item == 0) begin
        check(!result.error && result.rdata === ID_VALUE, $sformatf("burst ID read: 0x%08h", result.rdata));
      end else if (item == 2) begin
        check(!result.error && (result.rdata & 32'h001F_1F1F) === control, $sformatf("burst CTRL read: 0x%08h", result.rdata));
      end else if (item == 3 || item == 5) begin
        check(!result.error, "burst beat refused");
      end
    end
    reg_check(ADDR_CTRL, control, 32'h001F_1F1F);

    // transfers to another slave, with wait states while the block's address phase waits
    other_wait_max = 4;
    for (int item = 0; item < 12; item += 2) begin
      ids[item] = ahb_issue(1'b1, ADDR_CTRL, 32'h0000_0000, 3'b010, 2'b10, 1'b0);
      ids[item + 1] = ahb_issue(item % 4 == 0, item % 4 == 0 ? ADDR_CELL + 16'h18 : ADDR_CTRL,
                                32'h0000_0100 * 32'(item + 1));
    end
    for (int item = 0; item < 12; item++) begin
      ahb_wait(ids[item], result);
      check(!result.error, $sformatf("transfer %0d with another slave refused", item));
      if (item % 4 == 3) begin
        check((result.rdata & 32'h001F_1F1F) === control, $sformatf("CTRL read behind another slave: 0x%08h", result.rdata));
      end
    end
    other_wait_max = 0;
    ahb_idle_max = 2;
    reg_check(ADDR_CTRL, control, 32'h001F_1F1F);
    reg_check(ADDR_CELL + 16'h18, 32'h0000_0900);
    reg_write(ADDR_CELL + 16'h14, 32'h0);
    reg_write(ADDR_CELL + 16'h18, 32'h0);
    reg_write(ADDR_CELL + 16'h7C, 32'h0);
  endtask

  // reserved symbols, an extra ALN on one lane and a silent link in three short captures
  task automatic link_faults();
    longint      first;
    int          chips;
    int          reserved [4];
    int          misalign;
    int          slip;
    logic [31:0] status;
    logic [31:0] data;

    reg_read(ADDR_LANE_STATUS, status);
    misalign = int'(status[23:16]);
    slip = int'(status[31:24]);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(ADDR_LANE_STATUS + 16'(4 * lane), status);
      reserved[lane] = int'(status[15:8]);
    end
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT);

    first = ((timer_chip() + 40) / ALN_SPACING + 1) * ALN_SPACING;
    chips = 5 * ALN_SPACING + SHORT_CHIPS + 64;
    random_stream(chips);
    start_stream(first, chips);
    slip++;

    // sparse reserved symbols in a capture change nothing but the counters
    arm_own_capture(1);
    wait_stream_chip(ALN_SPACING + 20);
    reg_write(ADDR_CELL, 32'h0000_0003, 1'b1);
    reg_read(ADDR_CAPTURE, data, 1'b1);
    for (int symbol = 0; symbol < 3; symbol++) begin
      reserved_request[1]++;
      reserved_request[3]++;
      reserved[1]++;
      reserved[3]++;
      #(300.0 * LANE_PERIOD_NS);
    end
    expect_own_gap(first, 1, SHORT_CHIPS, "capture with reserved symbols");
    check_capture_words(ALN_SPACING, SHORT_CHIPS, 8);

    // a link silent for 200 chips times the capture out, and the next ALN counts a frame slip
    arm_own_capture(2);
    pause_first = 2 * ALN_SPACING + 100;
    pause_end = 2 * ALN_SPACING + 300;
    expect_record(error_record(2, expected_sequence), '1, "capture timeout");
    slip++;
    arm_own_capture(3);
    expect_own_gap(first, 3, SHORT_CHIPS, "capture after a silent link");
    check_capture_words(3 * ALN_SPACING, SHORT_CHIPS, 8);
    check_lane_status("after a silent link", reserved, misalign, slip);

    // an ALN on one lane alone abandons the capture, and every lane locks again at the next ALN, which
    // numbers the chips afresh and so counts no slip
    arm_own_capture(4);
    wait_stream_chip(4 * ALN_SPACING + 100);
    extra_aln_request[1] = 1;
    expect_record(error_record(1, expected_sequence), '1, "misalignment in capture");
    misalign++;
    arm_own_capture(5, 50);
    expect_own_gap(first, 5, SHORT_CHIPS, "capture after misalignment");
    check_capture_words(5 * ALN_SPACING, SHORT_CHIPS, 8);
    check_lane_status("after misalignment", reserved, misalign, slip);
    stop_stream();

    // reserved symbols at full rate on an idle link saturate the counter
    reserved_request[2] = 300;
    reserved[2] = 255;
    #(320.0 * LANE_PERIOD_NS);
    check(reserved_request[2] == 0, "reserved symbols still waiting on lane 2");
    check_lane_status("after 300 reserved symbols", reserved, misalign, slip);
  endtask

  // A capture-window read and an accepted gap_start at each core cycle of the read's round trip. An OKAY
  // read returns the word of the last capture, also when the strobe arms the capture while the read is on
  // its way. The link is silent, so every armed capture ends in a timeout. The sweep runs twice, because the
  // phase of hclk against core_clk moves the read's arrival in the core by a cycle, and one sweep can miss
  // the strobe in the cycle in which the core takes the read.
  task automatic capture_read_races(int aln_index);
    int          id;
    int          chip;
    int          points;
    int          okay;
    int          sweep_okay;
    int          refused;
    bit          refused_after_okay;
    real         accepted_ns;
    real         round_trip_ns;
    longint      address_cycle;
    ahb_result_t result;

    id = ahb_issue(1'b0, ADDR_CAPTURE, 32'h0);
    wait_data_phase(id, accepted_ns);
    ahb_wait(id, result);
    round_trip_ns = $realtime - accepted_ns;
    check(!result.error && result.rdata === stream_word[ALN_SPACING * aln_index],
          $sformatf("capture word 0 read 0x%08h", result.rdata));
    points = int'(round_trip_ns / core_period_ns) + 3;
    okay = 0;
    refused = 0;
    refused_after_okay = 1'b0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      sweep_okay = 0;
      for (int point = 0; point < points; point++) begin
        chip = int'($urandom % SHORT_CHIPS);
        id = ahb_issue(1'b0, ADDR_CAPTURE + 16'(4 * chip), 32'h0);
        wait_data_phase(id, accepted_ns);
        address_cycle = longint'(accepted_ns / core_period_ns);
        gap_start_cycle = address_cycle + 1 + point;
        expected_sequence = (expected_sequence + 1) % 64;
        ahb_wait(id, result);
        if (result.aborted) begin
          bench_fail($sformatf("capture read with gap_start %0d cycles later aborted", point + 1));
        end else if (result.error) begin
          refused++;
          if (sweep_okay > 0) begin
            refused_after_okay = 1'b1;
          end
        end else begin
          okay++;
          sweep_okay++;
          check(result.rdata === stream_word[ALN_SPACING * aln_index + chip],
                $sformatf("capture word %0d read 0x%08h with gap_start %0d cycles after its address phase, expected 0x%08h",
                          chip, result.rdata, point + 1, stream_word[ALN_SPACING * aln_index + chip]));
        end
        expect_record(error_record(2, expected_sequence), '1,
                      $sformatf("capture timeout after a read raced by gap_start %0d cycles after it", point + 1));
      end
    end
    $display("capture read races: %0d points in two sweeps, %0d reads served, %0d refused as busy", points, okay,
             refused);
    check(okay > 0 && refused > 0 && !refused_after_okay,
          "capture reads against gap_start: expected ERROR for early strobes and OKAY for late ones");
  endtask

  task automatic run_errors();
    int gaps;
    report_ready_percent = 70;
    bring_up(CTRL_ENABLE | CTRL_RESTART);
    ahb_protocol_checks();

    // a reference case with a strobe in its capture and a full queue during its search
    case_shift = 0;
    gaps = case_gaps("cpich_phase");
    run_case_gap("cpich_phase", 0, 126);
    link_faults();
    capture_read_races(5);
  endtask

  // test mode

  // Test mode with scan_en low: every root runs from scan_clk, the functional clock pins stay low and the
  // resets act straight from their pins. Released 5 ns after a scan_clk edge, a reset ends at the next
  // edge, which the wait of the first transfer and a frame strobe at that edge show.
  task automatic run_test_mode();
    int          id;
    longint      first;
    int          chips;
    ahb_result_t result;

    report_ready_percent = 75;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_rst_n = 4'b0000;
    #(RESET_MIN_NS);
    @(posedge scan_clk);
    #5.0;
    ahb_idle_max = 0;
    id = ahb_issue(1'b0, ADDR_ID, 32'h0);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = 4'b1111;
    core_release_ns = $realtime;
    fabric_release_ns = $realtime;
    expected_sequence = 0;
    ahb_wait(id, result);
    $display("first read in test mode: %0d wait cycles", result.wait_cycles);
    check(!result.aborted && !result.error && result.rdata === ID_VALUE,
          $sformatf("first ID read in test mode: %s 0x%08h", result.error ? "ERROR" : "OKAY", result.rdata));
    check(result.wait_cycles == TEST_FIRST_READ_WAITS, $sformatf("first read in test mode took %0d wait cycles, expected %0d",
                                                                result.wait_cycles, TEST_FIRST_READ_WAITS));
    ahb_idle_max = 2;
    reg_write(ADDR_CTRL, 32'h0003_0A1F);
    reg_check(ADDR_CTRL, 32'h0003_0A1F);
    reg_write(ADDR_CELL + 16'h1C, 32'h0555_5AAB);
    reg_check(ADDR_CELL + 16'h1C, 32'h0555_5AAB);
    expect_no_record(100, "test mode after reset");

    // The core alone through its reset pin, with gap_frame at the first edge after the release. A pin
    // register still held in reset would miss the strobe, and the capture stamp would be wrong.
    @(posedge scan_clk);
    #5.0;
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(posedge scan_clk);
    #5.0;
    frame_origin_cycle = core_cycle + 1;
    frame_timing_on = 1'b1;
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    expected_sequence = 0;
    core_cycles(8);
    reg_check(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CELL + 16'h1C, 32'h0555_5AAB);

    // lane words on scan_clk into a short capture, read back through the capture window
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT | CTRL_RESTART);
    first = 0;
    chips = ALN_SPACING + SHORT_CHIPS + 64;
    random_stream(chips);
    start_stream(first, chips);
    arm_own_capture(1);
    expect_own_gap(first, 1, SHORT_CHIPS, "short capture in test mode");
    check_capture_words(ALN_SPACING, SHORT_CHIPS, 8);
    stop_stream();
  endtask

  // run

  task automatic configure_link(real skew_spread);
    // two samples a chip plus ALN and SKP do not fit a 7.68 MHz lane at the frame timer's chip rate,
    // so the source runs 1% slow and SKP fills the rest. A 3392-chip stream ends 34 chips late.
    chip_period_ns = CHIP_CYCLES * core_period_ns * 1.01;
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase_ns[lane]   = real'($urandom % 100000) / 100000.0 * LANE_PERIOD_NS;
      lane_rate[lane]       = int'($urandom % 5);
      lane_skew_words[lane] = real'($urandom % 1001) / 1000.0 * skew_spread;
      lane_skp_max[lane]    = 1000;
    end
    // extremes of offset (+50 and -50 ppm) and skew on two lanes
    lane_rate[0] = 1;
    lane_rate[3] = 2;
    lane_skew_words[1] = 0.0;
    lane_skew_words[2] = skew_spread;
    link_configured = 1'b1;
  endtask

  task automatic finish_run();
    expect_no_record(2000, "end of run");
    for (int lane = 0; lane < 4; lane++) begin
      check(skp_gap_max[lane] < 1024, $sformatf("link sent %0d words on lane %0d without SKP", skp_gap_max[lane], lane));
    end
    $display("link skew %0.2f words", skew_max_words);
    if (high_water_max >= 0) begin
      $display("deepest elastic-buffer fill %0d of 32", high_water_max);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", error_count, test_name);
      $error("%0d mismatches", error_count);
    end
    $finish;
  endtask

  initial begin
    core_period_ns = 9.3;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lane";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    error_count          = 0;
    core_rst_n           = 1'b0;
    hresetn              = 1'b0;
    lane_rst_n           = 4'b0000;
    gap_start            = 1'b0;
    gap_frame            = 1'b0;
    scan_clk             = 1'b0;
    test_mode            = 1'b0;
    scan_en              = 1'b0;
    scan_in              = '0;
    frame_timing_on      = 1'b0;
    frame_origin_cycle   = 0;
    gap_start_cycle      = -1;
    random_strobes       = 1'b0;
    expected_sequence    = 0;
    skew_max_words       = 0.0;
    high_water_max       = -1;
    stream_length        = 0;
    stream_first_chip    = 0;
    stream_zero_ns       = 0.0;
    stream_id            = 0;
    pause_first          = 0;
    pause_end            = 0;
    drive_random         = 1'b0;
    ahb_next_id          = 0;
    ahb_idle_max         = 2;
    other_wait_max       = 0;
    ahb_data_id          = -1;
    hclk_cycle           = 0;
    core_cycle           = 0;
    report_ready_percent = 80;
    report_hold          = 1'b0;
    report_count         = 0;
    report_taken         = 0;
    waiting_for          = "";
    for (int lane = 0; lane < 4; lane++) begin
      extra_aln_request[lane] = 0;
      slip_request[lane]      = 0;
      reserved_request[lane]  = 0;
      reserved_sent[lane]     = 0;
      skp_gap_max[lane]       = 0;
      lane_next_chip[lane]    = 0;
      lane_stream[lane]       = 0;
      for (int slot = 0; slot < 64; slot++) begin
        early_sent_chip[lane][slot] = -1;
        early_sent_ns[lane][slot]   = 0.0;
      end
    end
    hclk_phase_ns = real'($urandom % 1000) / 1000.0 * HCLK_PERIOD_NS;

    case (test_name)
      "lane":           watchdog_ns = 6.0e6;
      "workload":       watchdog_ns = 20.0e6;
      "search_reads":   watchdog_ns = 20.0e6;
      "slot_timing":    watchdog_ns = 9.0e6;
      "cpich_phase":    watchdog_ns = 6.0e6;
      "frame_boundary": watchdog_ns = 12.0e6;
      "full_scale":     watchdog_ns = 8.0e6;
      "cell_replace":   watchdog_ns = 10.0e6;
      "code_group":     watchdog_ns = 40.0e6;
      "resets":         watchdog_ns = 6.0e6;
      "random_start":   watchdog_ns = 6.0e6;
      "errors":         watchdog_ns = 8.0e6;
      "test_mode":      watchdog_ns = 3.0e6;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase

    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      link_on_scan_clk = 1'b1;
      core_period_ns = SCAN_PERIOD_NS;
    end
    configure_link(test_name == "lane" ? 6.0 : 3.0);
    clocks_ready = 1'b1;

    case (test_name)
      "lane":           run_lane();
      "workload":       run_workload();
      "search_reads":   run_search_reads();
      "resets":         run_resets(1'b0);
      "random_start":   run_resets(1'b1);
      "errors":         run_errors();
      "test_mode":      run_test_mode();
      default:          run_named_case(test_name);
    endcase
    finish_run();
  end

endmodule
