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

  localparam logic [31:0] STATUS_BUSY    = 32'h0000_0001;
  localparam logic [31:0] STATUS_REFUSED = 32'h0000_0040;
  localparam logic [31:0] STATUS_DEFINED = 32'h7FFF_0067;

  localparam logic [3:0] RECORD_GAP   = 4'd4;
  localparam logic [3:0] RECORD_ERROR = 4'd5;
  localparam logic [3:0] RECORD_DONE  = 4'd6;

  localparam int LEAD_CHIPS   = 512;
  localparam int SHORT_CHIPS  = 256;
  localparam int FULL_CHIPS   = 2816;
  localparam int CG_WORDS     = 240;
  localparam int GAP_CHIPS    = 8 * 2560;

  localparam logic [63:0] STAMP_FIELD = 64'h0FFF_F000_0000_0000;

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
  int     hclk_period_ps = 16276;
  real    watchdog_ns;
  bit     clocks_ready = 1'b0;
  int     seed;

  // frame timing: absolute chip c of the serving frame starts at frame_origin_ns + c * frame_chip_ns, and gap_frame
  // comes at the first core edge at or after the start of each frame
  bit     frame_timing_on = 1'b0;
  real    frame_origin_ns = 0.0;
  real    frame_chip_ns = CHIP_NS;
  longint frame_index = 0;
  longint frame_strobe_cycle = -1;
  longint gap_start_cycle = -1;
  bit     random_strobes = 1'b0;

  // a train of strobe_train_count gap_start strobes, strobe_train_spacing cycles apart from strobe_train_first
  longint strobe_train_first = -1;
  int     strobe_train_count = 0;
  int     strobe_train_spacing = 1;

  // expected state of the block
  int     expected_sequence;
  int     first_read_errors = 0;
  real    skew_max_words = 0.0;
  longint link_end_chip = -1;
  bit     stream_joins = 1'b0;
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
      // the reset-order run takes hclk a few hundred ppm off nominal, so that its phase to core_clk walks
      case (hclk_period_ps)
        16270: begin
          #8.135;
          hclk = 1'b0;
          #8.135;
        end
        16272: begin
          #8.136;
          hclk = 1'b0;
          #8.136;
        end
        16280: begin
          #8.140;
          hclk = 1'b0;
          #8.140;
        end
        16282: begin
          #8.141;
          hclk = 1'b0;
          #8.141;
        end
        default: begin
          #8.138;
          hclk = 1'b0;
          #8.138;
        end
      endcase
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
      gap_frame <= frame_timing_on && edge_cycle == frame_strobe_cycle;
      gap_start <= (edge_cycle == gap_start_cycle) || (strobe_train_count > 0 && edge_cycle >= strobe_train_first
                    && (edge_cycle - strobe_train_first) % strobe_train_spacing == 0
                    && (edge_cycle - strobe_train_first) / strobe_train_spacing < strobe_train_count);
      if (frame_timing_on && edge_cycle == frame_strobe_cycle) begin
        frame_index++;
        frame_strobe_cycle = edge_cycle_at(frame_start_ns(frame_index));
      end
    end
  end

  // inter-lane skew of the early samples, in lane words
  always @(posedge bench_lane_clk) begin
    int  chip;
    real earliest;
    real latest;
    bit  complete;
    chip = lane_next_chip[0] - 24;
    if (chip >= 0 && chip < stream_send_end) begin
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

  // core cycle n rises at n * core_period_ns
  function automatic longint edge_cycle_at(real when_ns);
    return longint'($ceil(when_ns / core_period_ns - 1.0e-6));
  endfunction

  function automatic real frame_start_ns(longint frame);
    return frame_origin_ns + real'(frame * FRAME_CHIPS) * frame_chip_ns;
  endfunction

  function automatic real chip_time_ns(longint chip);
    return frame_origin_ns + real'(chip) * frame_chip_ns;
  endfunction

  function automatic longint timer_chip();
    return longint'($floor(($realtime - frame_origin_ns) / frame_chip_ns));
  endfunction

  // the frame timer passes chip 0 at the edge of this cycle, where gap_frame comes
  function automatic void set_frame_origin(longint cycle);
    frame_origin_ns    = real'(cycle) * core_period_ns;
    frame_index        = 0;
    frame_strobe_cycle = cycle;
    link_end_chip      = -1;
  endfunction

  // first gap_frame strobe, from which the frame timer counts
  task automatic start_frame_timing();
    @(negedge bench_core_clk);
    set_frame_origin(core_cycle + 4);
    frame_timing_on = 1'b1;
    wait_cycle(frame_strobe_cycle + 1);
  endtask

  task automatic pulse_gap_start(longint chip);
    longint cycle;
    cycle = edge_cycle_at(chip_time_ns(chip));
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

  // refused-transfer flag

  // one register or window word of each read-only kind, for writes that set STATUS.refused
  logic [15:0] refusing [10] = '{ADDR_ID, ADDR_ST_STATE, ADDR_SEARCH_CYCLES, ADDR_LANE_STATUS + 16'h8,
                                 ADDR_CELL_RSCP + 16'h44, ADDR_CELL_PATH + 16'h0368, ADDR_CAPTURE + 16'h2A10,
                                 ADDR_CG + 16'h0304, ADDR_ST + 16'h0C0C, ADDR_RSSI};

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string where);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    check((status & mask) === (expected & mask), $sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h",
                                                          where, status, expected, mask));
  endtask

  task automatic check_refused(bit refused, string where);
    expect_status(refused ? STATUS_REFUSED : 32'h0, STATUS_REFUSED, where);
  endtask

  task automatic set_refused(int index);
    reg_write(refusing[index % $size(refusing)], $urandom, 1'b1);
  endtask

  // bit 6 clears the flag, and the other bits of the write are random
  task automatic clear_refused();
    reg_write(ADDR_STATUS, $urandom | STATUS_REFUSED);
  endtask

  // ERROR in the first data-phase cycle
  task automatic expect_error_at_once(bit write, logic [15:0] address, logic [2:0] size, logic [31:0] wdata,
                                      string what);
    ahb_result_t result;
    ahb_wait(ahb_issue(write, address, wdata, size), result);
    if (result.aborted || !result.error || result.wait_cycles != 1) begin
      bench_fail($sformatf("%s %s of 0x%04h size %0d: %s after %0d wait cycles, expected ERROR at once", what,
                           write ? "write" : "read", address, size,
                           result.aborted ? "aborted" : (result.error ? "ERROR" : "OKAY"), result.wait_cycles));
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

  // frame timer

  // A frame timer within 0.1% of the serving chip time passes the probes. That is many times the 64 ppm by which 28
  // cycles of 9.3 ns fall short of a chip, or a lane clock's 50 ppm, and a thirtieth of one core cycle a chip.
  localparam real FRAME_TIMER_TOLERANCE = 1.0e-3;

  // The stamp of a capture is the frame timer's block when the capture's ALN chip leaves the deskew, and must be the
  // number of that chip. The chip leaves three to five word periods after the last lane sent its early sample (the
  // late word, the pin register, the buffer write), plus up to 16 core cycles for the pointer's synchronizer, the
  // head register and the deskew. Its time is counted in serving chips from the gap_frame strobe before it.
  function automatic bit aln_left_deskew(longint aln_chip, output real earliest, output real latest);
    int     block;
    real    sent_ns;
    real    word_ns;
    real    strobe_ns;
    longint frame;
    block = frame_chip(aln_chip) / ALN_SPACING;
    sent_ns = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (aln_sent_stream[lane][block] != stream_id) begin
        return 1'b0;
      end
      if (aln_sent_ns[lane][block] > sent_ns) begin
        sent_ns = aln_sent_ns[lane][block];
      end
    end
    word_ns = link_on_scan_clk ? SCAN_PERIOD_NS : LANE_PERIOD_NS;
    frame = longint'($floor((sent_ns - frame_origin_ns) / (real'(FRAME_CHIPS) * frame_chip_ns)));
    strobe_ns = real'(edge_cycle_at(frame_start_ns(frame))) * core_period_ns;
    earliest = (sent_ns + 3.0 * word_ns - strobe_ns - 2.0 * core_period_ns) / frame_chip_ns;
    latest = (sent_ns + 5.0 * word_ns + 16.0 * core_period_ns - strobe_ns) / frame_chip_ns;
    return 1'b1;
  endfunction

  function automatic void check_frame_timer(longint aln_chip, logic [15:0] stamp, string what);
    real earliest;
    real latest;
    real stamp_chips;
    int  first_block;
    if (!aln_left_deskew(aln_chip, earliest, latest)) begin
      bench_fail($sformatf("frame timer: %s: the lanes sent no ALN for chip %0d", what, frame_chip(aln_chip)));
      return;
    end
    first_block = int'($floor(earliest / real'(ALN_SPACING)));

    // a wrong stamp tells how far off the timer runs, within its block
    stamp_chips = real'(stamp) + real'(FRAME_CHIPS) * $floor(earliest / real'(FRAME_CHIPS));
    check(int'(stamp) == frame_chip(aln_chip),
          $sformatf("frame timer: %s: stamp %0d, expected %0d, where the ALN chip left the deskew %0.1f to %0.1f chips after gap_frame, a timer %0.1f%% to %0.1f%% off",
                    what, stamp, frame_chip(aln_chip), earliest, latest, 100.0 * (stamp_chips / latest - 1.0),
                    100.0 * ((stamp_chips + real'(ALN_SPACING)) / earliest - 1.0)));

    // the link delay that the interface allows, 0 to 511 chips
    check(first_block % FRAME_BLOCKS == frame_chip(aln_chip) / ALN_SPACING
          && $floor(latest / real'(ALN_SPACING)) == real'(first_block),
          $sformatf("frame timer: %s: ALN chip %0d left the deskew %0.1f to %0.1f chips after gap_frame, outside its block",
                    what, frame_chip(aln_chip), earliest, latest));
  endfunction

  // a GAP record compared in full but for its stamp, which goes to the frame timer check
  task automatic expect_gap_record(logic [63:0] expected, longint aln_chip, string what);
    report_t record;
    next_record(record, what);
    if ((record.data & ~STAMP_FIELD) !== (expected & ~STAMP_FIELD)) begin
      bench_fail($sformatf("%s: record %016h, expected %016h under mask %016h", what, record.data, expected,
                           ~STAMP_FIELD));
    end
    check_frame_timer(aln_chip, record.data[59:44], what);
  endtask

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
            total += sample(captured_word(chip), chain, component, half) ** 2;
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

  // The lanes start 16 chips after the frame timer passes the stream's first chip, or delay_chips after it, and send
  // each chip at the serving chip rate. A stream joins the last one when it starts at the chip after the block in
  // which the last one ended, so that no chip is missing in between. The lanes then finish the last stream first,
  // and the new one starts once they have, within a chip or two.
  task automatic start_stream(longint first_chip, int chips, real delay_chips = 16.0, bit generated = 1'b0);
    real limit_ns;
    int  behind;
    wait_until_ns(chip_time_ns(first_chip) + delay_chips * frame_chip_ns);
    limit_ns = $realtime + 4.0 * frame_chip_ns;
    do begin
      behind = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_stream[lane] == stream_id && lane_next_chip[lane] < stream_send_end) begin
          behind = lane;
        end
      end
      if (behind >= 0) begin
        @(posedge bench_lane_clk);
      end
    end while (behind >= 0 && $realtime < limit_ns);
    // a stream cut short in mid-block would cost the lock at the next ALN
    if (behind >= 0) begin
      bench_fail($sformatf("stream at chip %0d starts while lane %0d still sends chip %0d of %0d of the last one",
                           first_chip, behind, lane_next_chip[behind], stream_send_end));
    end
    stream_joins      = first_chip == link_end_chip;
    stream_first_chip = first_chip;
    stream_length     = chips;
    stream_generated  = generated;
    stream_send_end   = block_end(chips);
    stream_zero_ns    = $realtime;
    link_end_chip     = first_chip + stream_send_end;
    pause_first       = 0;
    pause_end         = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 64; slot++) begin
        early_sent_chip[lane][slot] = -1;
      end
    end
    stream_id++;
  endtask

  // the link goes silent at once, and the stream's words stay known for the checks
  task automatic stop_stream();
    stream_send_end = 0;
    link_end_chip   = -1;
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
    expect_gap_record(gap_record(frame_chip(first_chip + start), stream_rssi(start, chips), expected_sequence),
                      first_chip + start, what);
  endtask

  // a sample of capture words against the stream
  task automatic check_capture_words(int start, int chips, int count);
    for (int n = 0; n < count; n++) begin
      int chip;
      chip = (n == 0) ? 0 : (n == count - 1) ? chips - 1 : int'($urandom % chips);
      reg_check(ADDR_CAPTURE + 16'(4 * chip), captured_word(start + chip));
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
    logic [63:0] mask;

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
    while (chip_time_ns(stream_start + case_shift + 16) < $realtime + 8.0 * core_period_ns) begin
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
      mask = case_masks[next_expected];
      if (case_records[next_expected][63:60] == RECORD_GAP) begin
        mask &= ~STAMP_FIELD;
        if (case_masks[next_expected][59:44] != 16'h0) begin
          check_frame_timer(stream_start + case_shift + LEAD_CHIPS, record.data[59:44],
                            $sformatf("%s record %0d", prefix, next_expected));
        end
      end
      if ((record.data & mask) !== (case_records[next_expected] & mask)) begin
        bench_fail($sformatf("%s record %0d: %016h, expected %016h under mask %016h", prefix, next_expected,
                             record.data, case_records[next_expected], mask));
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
          reg_check(ADDR_CAPTURE + 16'(4 * chip), captured_word(LEAD_CHIPS + chip));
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

  // every stream after the first that does not join the one before starts with a frame slip, since the link was
  // silent for a whole block or more in between
  task automatic run_named_case(string name);
    int gaps;
    int none [4];
    int slip;
    report_ready_percent = 75;
    bring_up(0);
    case_shift = 0;
    slip = 0;
    gaps = case_gaps(name);
    for (int gap = 0; gap < gaps; gap++) begin
      run_case_gap(name, gap);
      if (gap > 0 && !stream_joins) begin
        slip++;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      none[lane] = 0;
    end
    check_lane_status({name, " after the last gap"}, none, 0, slip);
  endtask

  // Lane test: short captures, independent lane clocks and a new skew pattern for each capture, up to 5.9 words
  // apart before the lane clock phases add less than one word and an SKP in place of a due word on one lane one
  // more. Lane 2 is reset after the third capture and its offset rises to 8 words, so the link delay changes while
  // the records must not.
  task automatic run_lane();
    int  gaps;
    int  none [4];
    int  slip;
    real skew [5][4];
    skew = '{'{2.0, 0.0, 5.9, 4.0}, '{5.9, 3.0, 0.0, 5.0}, '{1.1, 5.9, 0.0, 4.0}, '{2.1, 5.9, 8.0, 4.0},
             '{0.0, 5.0, 5.9, 2.0}};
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

      // a stream after a silent block counts a slip, but not after the lane reset, which drops the chip numbering
      if (gap > 0 && gap != 3 && !stream_joins) begin
        slip++;
      end
      check_lane_status($sformatf("lane test gap %0d", gap), none, 0, slip);

      // lane 2 reset once the link has gone silent
      if (gap == 2) begin
        wait_until_ns(stream_zero_ns + real'(stream_send_end + 40) * chip_period_ns);
        pulse_lane_reset(2, RESET_MIN_NS);
      end
    end
    check(skew_max_words >= 5.0 && skew_max_words <= 8.0,
          $sformatf("link skew %0.2f words outside 5 to 8", skew_max_words));
  endtask

  // Long lane run: one stream at the serving chip rate for more than eight frames without a restart, from a link
  // delay of 496 chips, with gap_frame at every frame start. A short capture at every second ALN chip, armed when
  // the link sends the chip 200 chips before it, is checked in its record, its stamp and link delay, and all 256
  // words; the lane counters after each capture must show no slip, no misalignment and two spare entries.
  localparam int  LONG_CAPTURES    = 304;
  localparam real LONG_DELAY_CHIPS = 496.0;

  task automatic run_lane_long();
    longint first;
    longint aln_chip;
    int     none [4];
    real    earliest;
    real    latest;
    real    delay_min;
    real    delay_max;
    report_ready_percent = 75;
    bring_up(0);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT);
    for (int lane = 0; lane < 4; lane++) begin
      none[lane] = 0;
    end
    delay_min = 1.0e9;
    delay_max = -1.0e9;
    first = ALN_SPACING;
    start_stream(first, 2 * ALN_SPACING * (LONG_CAPTURES + 1), LONG_DELAY_CHIPS, 1'b1);
    for (int capture = 1; capture <= LONG_CAPTURES; capture++) begin
      string what;
      what = $sformatf("long run capture %0d", capture);
      aln_chip = first + 2 * ALN_SPACING * capture;
      arm_own_capture(2 * capture, 200);
      expect_own_gap(first, 2 * capture, SHORT_CHIPS, what);
      if (aln_left_deskew(aln_chip, earliest, latest)) begin
        earliest -= real'(frame_chip(aln_chip));
        latest -= real'(frame_chip(aln_chip));
        delay_min = (earliest < delay_min) ? earliest : delay_min;
        delay_max = (latest > delay_max) ? latest : delay_max;
      end
      for (int chip = 0; chip < SHORT_CHIPS; chip++) begin
        reg_check(ADDR_CAPTURE + 16'(4 * chip), captured_word(2 * ALN_SPACING * capture + chip));
      end
      check_lane_status(what, none, 0, 0);
      if (capture % 38 == 0) begin
        $display("long run: capture %0d at frame %0d chip %0d, link delay %0.1f to %0.1f chips so far", capture,
                 aln_chip / FRAME_CHIPS, frame_chip(aln_chip), delay_min, delay_max);
      end
    end
    $display("long run: %0d captures over %0d chips of one stream, %0.1f frames, link delay of the ALN chips %0.1f to %0.1f chips",
             LONG_CAPTURES, lane_next_chip[0], real'(lane_next_chip[0]) / real'(FRAME_CHIPS), delay_min, delay_max);
    check(lane_next_chip[0] > 8 * FRAME_CHIPS, $sformatf("long run: only %0d chips streamed", lane_next_chip[0]));
  endtask

  // workload: one full gap with every step and 32 cells, search time measured at the report port
  task automatic run_workload();
    int     gaps;
    longint measured;
    longint budget;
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

      // a gap interval at the shortest spacing of 8 slots less the capture, in this run's core cycles
      budget = longint'($floor(real'(GAP_CHIPS - FULL_CHIPS) * CHIP_NS / core_period_ns));
      $display("search budget %0d cycles", budget);
      check(longint'(done_cycles_field) <= budget,
            $sformatf("search of %0d cycles over the budget of %0d", done_cycles_field, budget));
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

  // The hclk side sees a core reset two hclk edges late, and after hresetn it takes the core as in reset until it
  // has seen core_rst_n high on two edges. A transfer must get ERROR while core_rst_n is low and at the first or
  // second edge after hresetn rose, may get it up to two edges after the core leaves reset, and gets OKAY later.
  function automatic void check_reset_response(ahb_result_t result, string where, string what);
    if (result.aborted) begin
      bench_fail($sformatf("%s: %s aborted", where, what));
    end else if (result.error && result.address_ns > core_release_ns + 2.0 * HCLK_PERIOD_NS + 0.5
                 && result.address_ns > fabric_release_ns + 2.0 * HCLK_PERIOD_NS) begin
      bench_fail($sformatf("%s: %s got ERROR for an address phase %0.1f ns after core_rst_n and %0.1f ns after hresetn rose",
                           where, what, result.address_ns - core_release_ns, result.address_ns - fabric_release_ns));
    end else if (!result.error && result.address_ns < core_release_ns - 0.5) begin
      bench_fail($sformatf("%s: %s got OKAY for an address phase while core_rst_n was low", where, what));
    end else if (!result.error && result.address_ns < fabric_release_ns + 2.0 * HCLK_PERIOD_NS) begin
      bench_fail($sformatf("%s: %s got OKAY for an address phase %0.1f ns after hresetn rose, at its first or second edge",
                           where, what, result.address_ns - fabric_release_ns));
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

  // A CTRL write as the first transfer after hresetn alone, refused at once, and another that lands, each read back.
  // CTRL holds one of the two values given when hresetn cut a CTRL write short.
  task automatic release_fabric_with_write(logic [31:0] data, logic [31:0] held, logic [31:0] landed,
                                           input string where);
    int          ids [4];
    ahb_result_t results [4];
    fork
      release_fabric();
      begin
        ids[0] = ahb_issue(1'b1, ADDR_CTRL, data ^ 32'h0000_001E);
        ids[1] = ahb_issue(1'b0, ADDR_CTRL, 32'h0);
        ids[2] = ahb_issue(1'b1, ADDR_CTRL, data);
        ids[3] = ahb_issue(1'b0, ADDR_CTRL, 32'h0);
        for (int item = 0; item < 4; item++) begin
          ahb_wait(ids[item], results[item]);
        end
      end
    join
    check(results[0].address_ns - fabric_release_ns < HCLK_PERIOD_NS,
          $sformatf("%s: first address phase %0.1f ns after hresetn rose", where,
                    results[0].address_ns - fabric_release_ns));
    check(!results[0].aborted && results[0].error && results[0].wait_cycles == 1,
          $sformatf("%s: first write %s after %0d wait cycles, expected ERROR at once", where,
                    results[0].aborted ? "aborted" : (results[0].error ? "ERROR" : "OKAY"), results[0].wait_cycles));
    check_reset_response(results[1], where, "read after the first write");
    check_reset_response(results[2], where, "second write");
    check_reset_response(results[3], where, "read after the second write");
    check(results[1].rdata === held || results[1].rdata === landed,
          $sformatf("%s: CTRL 0x%08h after a refused first write of 0x%08h, expected 0x%08h or 0x%08h", where,
                    results[1].rdata, data ^ 32'h0000_001E, held, landed));
    check(results[3].rdata === data, $sformatf("%s: CTRL 0x%08h after a second write of 0x%08h", where,
                                              results[3].rdata, data));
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
    expect_error_at_once(1'b1, ADDR_ID, 3'b010, $urandom, {where, ": core in reset,"});
    expect_error_at_once(1'b1, ADDR_STATUS, 3'b010, 32'hFFFF_FFFF, {where, ": core in reset,"});
  endtask

  // A write to ID while core_rst_n is low, and another with its address phase at the first or second hclk edge
  // after the release, which the hclk side still refuses at once as the core in reset. STATUS follows at once.
  task automatic release_core_with_refused_write(string where);
    int          ids [3];
    ahb_result_t results [3];
    ahb_idle_max = 0;
    expect_error_at_once(1'b1, ADDR_ID, 3'b010, $urandom, {where, ": core in reset,"});
    @(posedge bench_hclk);
    delay_ns(real'($urandom % 900) / 1000.0 * HCLK_PERIOD_NS);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    expected_sequence = 0;
    ids[0] = ahb_issue(1'b1, ADDR_ID, $urandom);
    ids[1] = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
    ids[2] = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
    for (int item = 0; item < 3; item++) begin
      ahb_wait(ids[item], results[item]);
    end
    ahb_idle_max = 2;
    check(!results[0].aborted && results[0].error && results[0].wait_cycles == 1,
          $sformatf("%s: write of ID %0.1f ns after core_rst_n rose: %s after %0d wait cycles", where,
                    results[0].address_ns - core_release_ns, results[0].error ? "ERROR" : "OKAY",
                    results[0].wait_cycles));
    check(results[0].address_ns > core_release_ns && results[0].address_ns < core_release_ns + 2.0 * HCLK_PERIOD_NS + 0.5,
          $sformatf("%s: write of ID %0.1f ns after core_rst_n rose", where, results[0].address_ns - core_release_ns));
    for (int item = 1; item < 3; item++) begin
      check_reset_response(results[item], where, $sformatf("STATUS read %0d", item));
      if (!results[item].error) begin
        check((results[item].rdata & STATUS_DEFINED) === 32'h0,
              $sformatf("%s: STATUS 0x%08h after core reset", where, results[item].rdata));
      end
    end
    check(!results[2].error, $sformatf("%s: second STATUS read after core reset refused", where));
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

  // core_rst_n alone at each point of a CTRL write, with STATUS.refused set ahead of it and clear after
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
      set_refused(point);
      check_refused(1'b1, $sformatf("write refused ahead of core reset point %0d", point));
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
      if (point % 2 == 0) begin
        release_core_with_reads(first_value, $sformatf("core reset at %0.1f ns", offset_ns));
        check_refused(1'b0, $sformatf("core reset at %0.1f ns", offset_ns));
      end else begin
        release_core_with_refused_write($sformatf("core reset at %0.1f ns", offset_ns));
        reg_read(ADDR_CTRL, first_value);
      end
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

  // hresetn alone at each point of a CTRL write or an ID read, with STATUS.refused set ahead of it and kept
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
    logic [31:0] status;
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
      set_refused(point);
      id = write ? ahb_issue(1'b1, ADDR_CTRL, value) : ahb_issue(1'b0, ADDR_ID, 32'h0);
      wait_data_phase(id, accepted_ns);
      wait_until_ns(accepted_ns + offset_ns);
      offset_ns = $realtime - accepted_ns;
      asserted_ns = $realtime;
      hresetn = 1'b0;
      ahb_wait(id, result);
      wait_until_ns(asserted_ns + RESET_MIN_NS);

      // the core keeps running, the first transfer after the release is refused at once, and every other pair of
      // points starts with a write
      if ((point / 2) % 2 == 1) begin
        release_fabric_with_write(value ^ 32'h0000_0F00, earlier, (write && offset_ns >= 0.0) ? value : earlier,
                                  $sformatf("hresetn at %0.1f ns", offset_ns));
        earlier = value ^ 32'h0000_0F00;
        check_refused(1'b1, $sformatf("hresetn at %0.1f ns", offset_ns));
      end else begin
        release_fabric_with_reads(ADDR_STATUS, status, 3, $sformatf("hresetn at %0.1f ns", offset_ns));
        check(status[6] === 1'b1, $sformatf("hresetn at %0.1f ns: STATUS 0x%08h after it", offset_ns, status));
        reg_read(ADDR_CTRL, after);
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
      clear_refused();
      core_cycles(300);
      reg_check(ADDR_CTRL, earlier);
      check_refused(1'b0, $sformatf("hresetn at %0.1f ns, 300 cycles after", offset_ns));
    end
    $display("hresetn sweep: %0d points, %0d interrupted writes landed, %0d ERROR responses in the first reads",
             (points + step - 1) / step, landed, first_read_errors);
  endtask

  // each lane reset alone, at its least length, at each point of a transfer, with STATUS.refused kept through it and
  // STATUS read at the first hclk edge after the release
  task automatic sweep_lane_reset(int step);
    real         round_trip_ns;
    real         offset_ns;
    real         accepted_ns;
    real         asserted_ns;
    real         released_ns;
    int          id;
    int          points;
    int          swept;
    int          kind;
    bit          refused;
    string       what;
    string       where;
    ahb_result_t result;

    measure_round_trip(round_trip_ns);
    points = int'((round_trip_ns + 3.0 * HCLK_PERIOD_NS) / core_period_ns) + 1;
    set_refused(0);
    refused = 1'b1;
    swept = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int point = lane % step; point < points; point += step) begin
        swept++;
        offset_ns = -HCLK_PERIOD_NS / 2.0 + real'(point) * core_period_ns + real'($urandom % 100) / 100.0 * core_period_ns;
        kind = (point + lane) % 4;
        case (kind)
          0: begin
            what = "STATUS read";
            id = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
          end
          1: begin
            what = "refused write";
            id = ahb_issue(1'b1, refusing[point % $size(refusing)], $urandom);
          end
          2: begin
            what = "STATUS write with bit 6 at 0";
            id = ahb_issue(1'b1, ADDR_STATUS, $urandom & ~STATUS_REFUSED);
          end
          default: begin
            what = "STATUS write with bit 6 at 1";
            id = ahb_issue(1'b1, ADDR_STATUS, $urandom | STATUS_REFUSED);
          end
        endcase
        wait_data_phase(id, accepted_ns);
        wait_until_ns(accepted_ns + offset_ns);
        offset_ns = $realtime - accepted_ns;
        asserted_ns = $realtime;
        lane_rst_n[lane] = 1'b0;
        ahb_wait(id, result);
        where = $sformatf("lane %0d reset %0.1f ns into a %s", lane, offset_ns, what);
        check(!result.aborted && result.error == (kind == 1), $sformatf("%s: %s", where,
                                                                      result.error ? "ERROR" : "OKAY"));
        if (kind == 0) begin
          check(result.rdata[6] === refused, $sformatf("%s: STATUS 0x%08h", where, result.rdata));
        end
        if (kind == 1) begin
          refused = 1'b1;
        end
        if (kind == 3) begin
          refused = 1'b0;
        end

        // released half a cycle ahead of the read's address phase
        wait_until_ns(asserted_ns + RESET_MIN_NS);
        @(posedge bench_hclk);
        #(HCLK_PERIOD_NS / 2.0 - 1.0);
        id = ahb_issue(1'b0, ADDR_STATUS, 32'h0);
        lane_rst_n[lane] = 1'b1;
        released_ns = $realtime;
        ahb_wait(id, result);
        check(!result.aborted && !result.error && result.rdata[6] === refused,
              $sformatf("%s: %s 0x%08h after it, refused expected %0d", where, result.error ? "ERROR" : "OKAY",
                        result.rdata, refused));
        check(result.address_ns - released_ns < HCLK_PERIOD_NS,
              $sformatf("%s: first address phase %0.1f ns after the release", where, result.address_ns - released_ns));
        if (!refused) begin
          set_refused(point);
          refused = 1'b1;
        end
      end
    end
    clear_refused();
    $display("lane reset sweep: %0d points over the four lanes", swept);
  endtask

  // each lane reset alone in mid-capture, each followed by a clean capture
  task automatic lane_resets_in_capture(logic [3:0] lanes);
    longint first;
    int     chips;
    int     reserved [4];
    int     last_lane;
    first = ((timer_chip() + 40) / ALN_SPACING + 1) * ALN_SPACING;
    // the stream ends with the last lane's clean capture, so that the next stream starts after it
    last_lane = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        last_lane = lane;
      end
    end
    chips = (2 * last_lane + 2) * ALN_SPACING + SHORT_CHIPS + 64;
    random_stream(chips);
    start_stream(first, chips);
    set_refused(3);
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
      check_refused(1'b1, $sformatf("lane %0d reset in capture", lane));

      // the lock returns only at the next ALN, and the capture timeout runs from the arm
      arm_own_capture(aborted + 1, 50);
      expect_own_gap(first, aborted + 1, SHORT_CHIPS, $sformatf("capture after lane %0d reset", lane));
      check_capture_words(ALN_SPACING * (aborted + 1), SHORT_CHIPS, 6);
    end
    clear_refused();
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
    set_refused(1);
    check_refused(1'b1, "write refused ahead of a core reset in capture");
    delay_ns(real'($urandom % 1000) / 1000.0 * core_period_ns);
    core_rst_n = 1'b0;
    frame_timing_on = 1'b0;
    #(RESET_MIN_NS / 2.0);
    check_error_during_core_reset("core reset in capture");
    #(RESET_MIN_NS / 2.0);
    report_ready_percent = 100;
    release_core_with_reads(value, "core reset in capture");
    check(value === 32'h0, $sformatf("CTRL 0x%08h after core reset", value));
    check_refused(1'b0, "core reset in capture");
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

  // Two short captures whose ALN chips leave the deskew just inside the two ends of a block, with 0.1% of the chips
  // since gap_frame to spare on the near side. A frame timer that runs slower than that takes the first into the
  // block before, and one that runs faster takes the second into the block after.
  task automatic frame_timer_probes();
    longint aln_chip [2];
    real    window [2][2];
    real    skew_words;
    real    start_chip;
    real    word_ns;

    word_ns = link_on_scan_clk ? SCAN_PERIOD_NS : LANE_PERIOD_NS;
    skew_words = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_skew_words[lane] > skew_words) begin
        skew_words = lane_skew_words[lane];
      end
    end
    // the first probe starts a block after the one in which the last stream ends, whose words go out 16 chips late
    aln_chip[0] = ((timer_chip() + 40) / ALN_SPACING + 1) * ALN_SPACING;
    if (link_end_chip >= aln_chip[0]) begin
      aln_chip[0] = link_end_chip + ALN_SPACING;
    end
    aln_chip[1] = aln_chip[0] + ALN_SPACING;
    for (int probe = 0; probe < 2; probe++) begin
      // The lanes send the ALN chip's early sample one to three words after its due time, and the chip leaves the
      // deskew as aln_left_deskew counts it. Each stream runs to its end, since a stream cut short leaves the lanes
      // out of step for the next.
      if (probe == 0) begin
        start_chip = (real'(aln_chip[probe]) + 0.2) / (1.0 - FRAME_TIMER_TOLERANCE)
                     - ((skew_words + 4.0) * word_ns - 2.0 * core_period_ns) / frame_chip_ns;
      end else begin
        start_chip = (real'(aln_chip[probe] + ALN_SPACING) - 0.2) / (1.0 + FRAME_TIMER_TOLERANCE)
                     - ((skew_words + 8.0) * word_ns + 16.0 * core_period_ns) / frame_chip_ns;
      end
      random_stream(SHORT_CHIPS + 16);
      wait_until_ns(chip_time_ns(aln_chip[probe]) + (start_chip - real'(aln_chip[probe]) - 8.0) * frame_chip_ns);
      pulse_gap_start_now();
      expected_sequence = (expected_sequence + 1) % 64;
      start_stream(aln_chip[probe], SHORT_CHIPS + 16, start_chip - real'(aln_chip[probe]));
      expect_own_gap(aln_chip[probe], 0, SHORT_CHIPS, $sformatf("frame timer probe at chip %0d", aln_chip[probe]));
      void'(aln_left_deskew(aln_chip[probe], window[probe][0], window[probe][1]));
    end

    check(window[0][0] * (1.0 - FRAME_TIMER_TOLERANCE) >= real'(aln_chip[0])
          && window[1][1] * (1.0 + FRAME_TIMER_TOLERANCE) < real'(aln_chip[1] + ALN_SPACING),
          $sformatf("frame timer: probes left the deskew %0.1f to %0.1f and %0.1f to %0.1f chips after gap_frame, without the tolerance to the ends of blocks %0d and %0d",
                    window[0][0], window[0][1], window[1][0], window[1][1], aln_chip[0] / ALN_SPACING,
                    aln_chip[1] / ALN_SPACING));
    $display("frame timer probes at chips %0d and %0d, which left the deskew %0.1f to %0.1f and %0.1f to %0.1f chips after gap_frame: stamps hold within %0.2f%% and fail beyond %0.2f%% slow or %0.2f%% fast",
             aln_chip[0], aln_chip[1], window[0][0], window[0][1], window[1][0], window[1][1],
             100.0 * FRAME_TIMER_TOLERANCE, 100.0 * (1.0 - real'(aln_chip[0]) / window[0][1]),
             100.0 * (real'(aln_chip[1] + ALN_SPACING) / window[1][0] - 1.0));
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
    set_refused(2);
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
    check_refused(1'b0, "all resets together");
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
    reg_check(ADDR_STATUS, 32'h0, STATUS_DEFINED);
    reg_check(ADDR_CG_RESULT, 32'h0, 32'hC000_0000);
    for (int word = 0; word < CG_WORDS; word++) begin
      reg_check(ADDR_CG + 16'(4 * word), earlier[word]);
    end
    stop_stream();
  endtask

  // drive every input at random, resets included, ahead of the first reset
  task automatic random_prelude();
    logic [31:0] status;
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
      release_fabric_with_reads(ADDR_STATUS, status, 12, "first reads after a random start");
      begin
        delay_ns(real'($urandom % 400) / 10.0);
        lane_rst_n = 4'b1111;
      end
    join
    check((status & STATUS_DEFINED) === 32'h0, $sformatf("STATUS 0x%08h after a random start", status));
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
    check_refused(1'b0, "after reset");
    start_frame_timing();
    clear_cell_list();
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT | CTRL_RESTART);
    reg_check(ADDR_ID, ID_VALUE);

    lane_resets_in_capture(random_start ? 4'(1 << ($urandom % 4)) : 4'b1111);
    if (!random_start) begin
      frame_timer_probes();
    end
    core_reset_in_capture();
    capture_after_core_reset("capture after core reset");
    sweep_core_reset(random_start ? 3 : 1);
    sweep_fabric_reset(random_start ? 3 : 1);
    sweep_lane_reset(random_start ? 3 : 1);
    all_resets_together();
    if (!random_start) begin
      gap_without_peak();
    end
  endtask

  // reset order

  localparam logic [31:0] CTRL_FIELDS     = 32'h001F_1F1F;
  localparam logic [31:0] CELL_FIELDS     = 32'h07FF_FFFF;
  localparam logic [15:0] ADDR_ORDER_CELL = ADDR_CELL + 16'h007C;
  localparam int          ORDER_TRANSFERS = 6;
  localparam real         ORDER_STEP_NS   = 0.9;
  localparam real         ORDER_WAIT_NS   = 64.0 * HCLK_PERIOD_NS;
  localparam real         LATE_WINDOW_NS  = 0.5;

  localparam int HRESETN_FIRST = 0;
  localparam int CORE_FIRST    = 1;
  localparam int TOGETHER      = 2;

  // outcome of one transfer at edge Hk after hresetn alone, bit k set for ERROR at once
  localparam logic [8:1] REFUSED_RUNNING  = 8'b0000_0011;
  localparam logic [8:1] REFUSED_IN_RESET = 8'b1111_1111;

  typedef enum int {
    EXPECT_ERROR,
    EXPECT_OKAY,
    EXPECT_EITHER
  } outcome_t;

  string       order_names [3] = '{"hresetn first", "core_rst_n first", "together"};
  int          off_nominal_ps [4] = '{16270, 16272, 16280, 16282};
  real         order_edge_ns;
  logic [31:0] order_ctrl;
  logic [31:0] order_cell;
  bit          order_cell_known = 1'b0;
  int          order_okay;
  int          order_errors;

  function automatic real hclk_period_ns();
    return real'(hclk_period_ps) / 1000.0;
  endfunction

  // edge of an address phase, counted from H0, the hclk edge that launched the release of hresetn
  function automatic int order_edge(real address_ns);
    return int'($floor((address_ns - order_edge_ns) / hclk_period_ns() + 0.5));
  endfunction

  // ERROR at once at H1 and H2 and until core_rst_n has been high at two edges. A release in the same step as an
  // edge, or within the late window of a synchronizer stage ahead of it, may be seen there or one edge later.
  function automatic outcome_t order_outcome(int edge_number);
    real since_ns;
    since_ns = order_edge_ns + real'(edge_number) * hclk_period_ns() - core_release_ns;
    if (edge_number < 3 || since_ns < 2.0 * hclk_period_ns() - 0.002) begin
      return EXPECT_ERROR;
    end
    if (since_ns < 2.0 * hclk_period_ns() + LATE_WINDOW_NS) begin
      return EXPECT_EITHER;
    end
    return EXPECT_OKAY;
  endfunction

  // a transfer left unanswered fails, and the next hresetn clears the master
  task automatic ahb_wait_limited(int id, output ahb_result_t result, input string where);
    real limit_ns;
    limit_ns = $realtime + ORDER_WAIT_NS;
    while (!ahb_results.exists(id) && $realtime < limit_ns) begin
      @(posedge bench_hclk);
    end
    if (ahb_results.exists(id)) begin
      result = ahb_results[id];
      ahb_results.delete(id);
    end else begin
      result.done        = 1'b0;
      result.aborted     = 1'b0;
      result.error       = 1'b0;
      result.rdata       = 32'hx;
      result.wait_cycles = 0;
      result.address_ns  = -1.0;
      bench_fail($sformatf("%s: transfer not answered within %0.0f ns", where, ORDER_WAIT_NS));
    end
  endtask

  task automatic order_read(logic [15:0] address, output logic [31:0] data, input string where);
    ahb_result_t result;
    ahb_wait_limited(ahb_issue(1'b0, address, 32'h0), result, where);
    data = result.rdata;
    if (result.done) begin
      check(!result.aborted && !result.error, $sformatf("%s: read of 0x%04h %s", where, address,
                                                        result.aborted ? "aborted" : "refused"));
    end
  endtask

  task automatic order_write(logic [15:0] address, logic [31:0] data, input string where);
    ahb_result_t result;
    ahb_wait_limited(ahb_issue(1'b1, address, data), result, where);
    if (result.done) begin
      check(!result.aborted && !result.error, $sformatf("%s: write of 0x%04h %s", where, address,
                                                        result.aborted ? "aborted" : "refused"));
    end
  endtask

  // Both resets low for their least length with reads and writes queued behind them, then hresetn released
  // release_ns after H0 and core_rst_n core_ns after it, or up to 0.4 ns ahead of the first core_clk edge from there.
  // Each answer is judged in bus order against the registers.
  task automatic release_order_trial(int order, real release_ns, real core_ns, bit to_core_edge = 1'b0);
    int          ids [ORDER_TRANSFERS];
    bit          writes [ORDER_TRANSFERS];
    logic [15:0] addresses [ORDER_TRANSFERS];
    logic [31:0] data [ORDER_TRANSFERS];
    ahb_result_t results [ORDER_TRANSFERS];
    real         start_ns;
    real         core_at_ns;
    int          kind;
    int          edge_number;
    bit          answered;
    logic [31:0] expected;
    logic [31:0] value;
    outcome_t    outcome;
    string       where;
    string       what;

    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    ahb_queue.delete();
    ahb_results.delete();
    order_ctrl = 32'h0;
    for (int item = 0; item < ORDER_TRANSFERS; item++) begin
      kind = int'($urandom % 5);
      writes[item] = (kind >= 3);
      addresses[item] = (kind == 0) ? ADDR_ID : (kind == 1 || kind == 3) ? ADDR_CTRL : ADDR_ORDER_CELL;
      data[item] = (addresses[item] == ADDR_CTRL) ? ($urandom & CTRL_FIELDS) : ($urandom & CELL_FIELDS);
      ids[item] = ahb_issue(writes[item], addresses[item], writes[item] ? data[item] : 32'h0);
    end

    // H0 is the fourth edge from here, so that core_rst_n can rise up to three cycles ahead of hresetn
    @(posedge bench_hclk);
    start_ns = $realtime;
    core_at_ns = start_ns + 4.0 * hclk_period_ns() + core_ns;
    if (to_core_edge) begin
      core_at_ns = $ceil(core_at_ns / core_period_ns) * core_period_ns - real'($urandom % 5) / 10.0;
      core_ns = core_at_ns - start_ns - 4.0 * hclk_period_ns();
    end
    fork
      begin
        repeat (4) @(posedge bench_hclk);
        order_edge_ns = $realtime;
        delay_ns(release_ns);
        hresetn = 1'b1;
        fabric_release_ns = $realtime;
        if (order == TOGETHER) begin
          core_rst_n = 1'b1;
          core_release_ns = $realtime;
        end
      end
      begin
        if (order != TOGETHER) begin
          wait_until_ns(core_at_ns);
          core_rst_n = 1'b1;
          core_release_ns = $realtime;
        end
      end
    join
    where = $sformatf("%s, core_rst_n %0.1f ns from H1", order_names[order], core_ns - hclk_period_ns());

    answered = 1'b1;
    for (int item = 0; item < ORDER_TRANSFERS; item++) begin
      ahb_wait_limited(ids[item], results[item], $sformatf("%s, transfer %0d", where, item));
      answered &= results[item].done;
    end
    for (int item = 0; item < ORDER_TRANSFERS && results[item].done; item++) begin
      edge_number = order_edge(results[item].address_ns);
      outcome = order_outcome(edge_number);
      what = $sformatf("%s: %s of 0x%04h at H%0d", where, writes[item] ? "write" : "read", addresses[item], edge_number);
      if (results[item].aborted) begin
        bench_fail($sformatf("%s aborted", what));
      end else if (results[item].error) begin
        order_errors++;
        check(outcome != EXPECT_OKAY, $sformatf("%s: ERROR, expected OKAY", what));
        check(results[item].wait_cycles == 1, $sformatf("%s: ERROR after %0d wait cycles, expected it at once", what,
                                                        results[item].wait_cycles));
      end else begin
        order_okay++;
        check(outcome != EXPECT_ERROR, $sformatf("%s: OKAY, expected ERROR at once", what));
        if (writes[item] && addresses[item] == ADDR_CTRL) begin
          order_ctrl = data[item];
        end else if (writes[item]) begin
          order_cell = data[item];
          order_cell_known = 1'b1;
        end else begin
          expected = (addresses[item] == ADDR_ID) ? ID_VALUE : (addresses[item] == ADDR_CTRL) ? order_ctrl : order_cell;
          if (addresses[item] != ADDR_ORDER_CELL || order_cell_known) begin
            check(results[item].rdata === expected, $sformatf("%s: OKAY with 0x%08h, expected 0x%08h", what,
                                                              results[item].rdata, expected));
          end
        end
      end
    end

    // an unanswered write may be cut short by the next core reset
    if (!answered) begin
      order_cell_known = 1'b0;
      return;
    end
    order_read(ADDR_CTRL, value, {where, ", CTRL afterwards"});
    check(value === order_ctrl, $sformatf("%s: CTRL 0x%08h afterwards, expected 0x%08h", where, value, order_ctrl));
    if (order_cell_known) begin
      order_read(ADDR_ORDER_CELL, value, {where, ", CELL afterwards"});
      check(value === order_cell, $sformatf("%s: CELL 0x%08h afterwards, expected 0x%08h", where, value, order_cell));
    end
  endtask

  // One transfer at the edge Hk after hresetn alone, with the core running or held in reset. CTRL holds a value
  // other than 0 and ID, and the core's last answer is ID, so that an OKAY read without effect shows.
  task automatic edge_trial(bit running, int edge_number, bit write);
    int          id;
    ahb_result_t result;
    logic [31:0] held;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit          refused;
    string       where;

    refused = running ? REFUSED_RUNNING[edge_number] : REFUSED_IN_RESET[edge_number];
    where = $sformatf("CTRL %s at H%0d after hresetn, core %s", write ? "write" : "read", edge_number,
                      running ? "running" : "in reset");
    held = 32'h0;
    if (running) begin
      held = ($urandom & CTRL_FIELDS) | 32'h0000_0100;
      order_write(ADDR_CTRL, held, {where, ", set-up"});
      order_read(ADDR_ID, value, {where, ", set-up"});
    end else begin
      core_rst_n = 1'b0;
    end
    data = held ^ (($urandom & CTRL_FIELDS) | 32'h0000_0002);
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    ahb_queue.delete();
    ahb_results.delete();
    if (edge_number == 1) begin
      id = ahb_issue(write, ADDR_CTRL, data);
    end
    @(posedge bench_hclk);
    order_edge_ns = $realtime;
    delay_ns(1.0 + real'($urandom % 7000) / 1000.0);
    hresetn = 1'b1;
    fabric_release_ns = $realtime;
    if (edge_number > 1) begin
      repeat (edge_number - 1) @(posedge bench_hclk);
      id = ahb_issue(write, ADDR_CTRL, data);
    end
    ahb_wait_limited(id, result, where);

    if (result.done) begin
      check(order_edge(result.address_ns) == edge_number, $sformatf("%s: address phase at H%0d", where,
                                                             order_edge(result.address_ns)));
      if (result.error) begin
        order_errors++;
      end else begin
        order_okay++;
      end
      if (refused) begin
        check(!result.aborted && result.error && result.wait_cycles == 1,
              $sformatf("%s: %s after %0d wait cycles, expected ERROR at once", where,
                        result.aborted ? "aborted" : (result.error ? "ERROR" : "OKAY"), result.wait_cycles));
      end else begin
        check(!result.aborted && !result.error, $sformatf("%s: %s, expected OKAY", where,
                                                          result.aborted ? "aborted" : "ERROR"));
        if (!write) begin
          check(result.rdata === held, $sformatf("%s: OKAY with 0x%08h, expected 0x%08h", where, result.rdata, held));
        end
      end
    end

    // read back once the hclk side takes the core as running
    if (!running) begin
      repeat (2) @(posedge bench_hclk);
      delay_ns(real'($urandom % 1000) / 1000.0 * HCLK_PERIOD_NS);
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      repeat (4) @(posedge bench_hclk);
    end
    order_read(ADDR_CTRL, value, {where, ", CTRL afterwards"});
    expected = (result.done && write && !result.error) ? data : held;
    check(value === expected, $sformatf("%s: CTRL 0x%08h afterwards, expected 0x%08h", where, value, expected));
  endtask

  task automatic reset_order_part1();
    int  trials [3];
    int  failures;
    real phase_ns;
    real release_ns;

    failures = error_count;
    order_okay = 0;
    order_errors = 0;
    trials = '{0, 0, 0};

    // hresetn first, core_rst_n from 8 ns ahead of the first address edge H1 to three hclk cycles after it
    phase_ns = real'($urandom % 900) / 1000.0;
    for (real offset_ns = -8.0 + phase_ns; offset_ns < 3.0 * HCLK_PERIOD_NS; offset_ns += ORDER_STEP_NS) begin
      release_ns = 1.0 + real'($urandom % 7000) / 1000.0;
      release_order_trial(HRESETN_FIRST, release_ns, hclk_period_ns() + offset_ns);
      trials[HRESETN_FIRST]++;
    end

    // and within the late window of the synchronizer stages, ahead of each of H1 to H4 and of a core_clk edge near it
    for (int k = 1; k <= 4; k++) begin
      release_ns = 1.0 + real'($urandom % 7000) / 1000.0;
      release_order_trial(HRESETN_FIRST, release_ns, real'(k) * hclk_period_ns() - real'($urandom % 5) / 10.0);
      release_order_trial(HRESETN_FIRST, release_ns, real'(k) * hclk_period_ns() - 2.0, 1'b1);
      trials[HRESETN_FIRST] += 2;
    end

    // core_rst_n first, from three hclk cycles ahead of hresetn to just ahead of it
    phase_ns = real'($urandom % 900) / 1000.0;
    for (real lead_ns = 0.05 + phase_ns; lead_ns < 3.0 * HCLK_PERIOD_NS; lead_ns += ORDER_STEP_NS) begin
      release_ns = 1.0 + real'($urandom % 7000) / 1000.0;
      release_order_trial(CORE_FIRST, release_ns, release_ns - lead_ns);
      trials[CORE_FIRST]++;
    end

    // both at once, at each point of the input budget after H0, four times over for the phase of core_clk
    for (int pass = 0; pass < 4; pass++) begin
      phase_ns = real'($urandom % 900) / 1000.0;
      for (release_ns = 0.1 + phase_ns; release_ns < 8.1; release_ns += ORDER_STEP_NS) begin
        release_order_trial(TOGETHER, release_ns, release_ns);
        trials[TOGETHER]++;
      end
    end

    $display("RESET ORDER part 1: %0d trials, %0d transfers, %0d OKAY, %0d ERROR, %0d failures (%0d %s, %0d %s, %0d %s)",
             trials.sum(), ORDER_TRANSFERS * trials.sum(), order_okay, order_errors, error_count - failures,
             trials[HRESETN_FIRST], order_names[HRESETN_FIRST], trials[CORE_FIRST], order_names[CORE_FIRST],
             trials[TOGETHER], order_names[TOGETHER]);
  endtask

  task automatic reset_order_part2();
    int trials;
    int failures;

    failures = error_count;
    order_okay = 0;
    order_errors = 0;
    trials = 0;
    for (int running = 1; running >= 0; running--) begin
      for (int edge_number = 1; edge_number <= 8; edge_number++) begin
        for (int write = 0; write < 2; write++) begin
          edge_trial(running[0], edge_number, write[0]);
          trials++;
        end
      end
    end
    $display("RESET ORDER part 2: %0d trials, %0d OKAY, %0d ERROR, %0d failures", trials, order_okay, order_errors,
             error_count - failures);
  endtask

  // lane reset order

  localparam real ORDER_LANE_SPAN_NS = 2.0 * LANE_PERIOD_NS;
  localparam int  ORDER_PRE_CHIPS    = 32;
  localparam int  ORDER_HIGH_WATER   = 14;

  localparam int LANE_FIRST = 0;

  localparam int AIM_OFFSET    = 0;
  localparam int AIM_CORE_EDGE = 1;
  localparam int AIM_LANE_EDGE = 2;

  string lane_order_names [2] = '{"lane reset first", "core_rst_n first"};
  real   lane_order_step_ns = 0.0;
  real   lane_order_period_ns [4];
  int    lane_order_captures;
  int    lane_order_high_water;

  // Lane lane's reset and core_rst_n low together for their least length while the link sends, then released in the
  // given order with the second release second_ns after the first, up to 0.4 ns ahead of the next core_clk edge from
  // there, or as much ahead of the lane clock's edge after the next. A short capture takes the first ALN chip of a
  // new frame timeline, and the words captured, the lane counters and the high-water marks are read back.
  task automatic lane_order_trial(int lane, int order, real second_ns, int aim);
    real         asserted_ns;
    real         first_ns;
    real         edge_ns;
    int          chips;
    string       where;
    logic [31:0] status;

    // chip 0 of the new timeline comes 16 chips after the link starts sending chip -32
    frame_timing_on = 1'b0;
    set_frame_origin(edge_cycle_at($realtime + 16.0 * frame_chip_ns + 100.0));
    chips = ORDER_PRE_CHIPS + SHORT_CHIPS + 64;
    random_stream(chips);
    start_stream(-ORDER_PRE_CHIPS, chips);

    wait_until_ns(stream_zero_ns + 1000.0);
    core_rst_n = 1'b0;
    lane_rst_n[lane] = 1'b0;
    asserted_ns = $realtime;
    wait_until_ns(asserted_ns + RESET_MIN_NS + real'($urandom % 1000) / 1000.0);
    if (order == LANE_FIRST) begin
      lane_rst_n[lane] = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
    end
    first_ns = $realtime;

    wait_until_ns(first_ns + second_ns);
    case (aim)
      AIM_CORE_EDGE: begin
        edge_ns = real'(edge_cycle_at($realtime + 0.5)) * core_period_ns;
        wait_until_ns(edge_ns - real'($urandom % 5) / 10.0);
      end
      AIM_LANE_EDGE: begin
        @(posedge lane_clk[lane]);
        delay_ns(lane_order_period_ns[lane] - real'($urandom % 5) / 10.0);
      end
      default: ;
    endcase
    if (order == LANE_FIRST) begin
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
    end else begin
      lane_rst_n[lane] = 1'b1;
    end
    where = $sformatf("lane %0d reset order, %s, second release %0.1f ns later", lane, lane_order_names[order],
                      $realtime - first_ns);
    expected_sequence = 0;

    // the hclk side carries transfers once it has seen the core running on two edges
    wait_until_ns(core_release_ns + 4.0 * HCLK_PERIOD_NS);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SHORT);
    check(core_cycle + 2 < frame_strobe_cycle, $sformatf("%s: set-up ends after chip 0", where));
    frame_timing_on = 1'b1;
    wait_stream_chip(ORDER_PRE_CHIPS - 8);
    pulse_gap_start_now();
    expected_sequence = (expected_sequence + 1) % 64;
    expect_gap_record(gap_record(0, stream_rssi(ORDER_PRE_CHIPS, SHORT_CHIPS), expected_sequence), 0, where);
    lane_order_captures++;

    // the words in order with none lost or repeated, and the counters of a link without fault
    check_capture_words(ORDER_PRE_CHIPS, SHORT_CHIPS, 8);
    for (int other = 0; other < 4; other++) begin
      reg_read(ADDR_LANE_STATUS + 16'(4 * other), status);
      if (int'(status[5:0]) > lane_order_high_water) begin
        lane_order_high_water = int'(status[5:0]);
      end
      check(status[5:0] <= 6'(ORDER_HIGH_WATER),
            $sformatf("%s: lane %0d high-water mark %0d, more than the %0d words of the specification", where, other,
                      status[5:0], ORDER_HIGH_WATER));
      check(status[6] == 1'b0, $sformatf("%s: lane %0d overflow", where, other));
      check(status[15:8] == 8'd0, $sformatf("%s: lane %0d reserved count %0d", where, other, status[15:8]));
      check(status[23:16] == 8'd0, $sformatf("%s: lane %0d misalignment count %0d", where, other, status[23:16]));
      check(status[31:24] == 8'd0, $sformatf("%s: lane %0d frame slip count %0d", where, other, status[31:24]));
    end
    stop_stream();
  endtask

  // Each lane reset against core_rst_n in both orders, the second release swept over two lane periods in steps of
  // +lane_order_step_ns, with one trial more ahead of a core_clk edge and one ahead of a lane clock edge. Without the
  // plusarg each lane and order takes one offset at random.
  task automatic reset_order_part3();
    int  trials [2];
    int  failures;
    real phase_ns;
    real lead_ns;
    real edge_ns;

    failures = error_count;
    trials = '{0, 0};
    lane_order_captures = 0;
    lane_order_high_water = 0;
    lane_rst_n = 4'b1111;
    #(RESET_MIN_NS);

    // each lane clock's period, a few ppm off nominal, to aim a release ahead of its edge
    for (int lane = 0; lane < 4; lane++) begin
      @(posedge lane_clk[lane]);
      edge_ns = $realtime;
      @(posedge lane_clk[lane]);
      lane_order_period_ns[lane] = $realtime - edge_ns;
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int order = LANE_FIRST; order <= CORE_FIRST; order++) begin
        if (lane_order_step_ns > 0.0) begin
          phase_ns = real'($urandom % 1000) / 1000.0 * lane_order_step_ns;
          for (real offset_ns = phase_ns; offset_ns < ORDER_LANE_SPAN_NS; offset_ns += lane_order_step_ns) begin
            lane_order_trial(lane, order, offset_ns, AIM_OFFSET);
            trials[order]++;
          end
          lead_ns = real'($urandom % 1000) / 1000.0 * (ORDER_LANE_SPAN_NS - core_period_ns);
          lane_order_trial(lane, order, lead_ns, AIM_CORE_EDGE);
          lane_order_trial(lane, order, 0.0, AIM_LANE_EDGE);
          trials[order] += 2;
        end else begin
          lane_order_trial(lane, order, real'($urandom % 1000) / 1000.0 * ORDER_LANE_SPAN_NS, AIM_OFFSET);
          trials[order]++;
        end
      end
    end

    $display("RESET ORDER part 3: %0d trials, %0d captures, high-water mark at most %0d of %0d, %0d failures (%0d %s, %0d %s, %s)",
             trials.sum(), lane_order_captures, lane_order_high_water, ORDER_HIGH_WATER, error_count - failures,
             trials[LANE_FIRST], lane_order_names[LANE_FIRST], trials[CORE_FIRST],
             lane_order_names[CORE_FIRST],
             lane_order_step_ns > 0.0 ? $sformatf("%0.2f ns steps", lane_order_step_ns) : "one offset each");
  endtask

  // The resets run starts with the order of the two bridge resets, with hclk off nominal for the whole run
  task automatic run_reset_order();
    hclk_period_ps = off_nominal_ps[$urandom % 4];
    $display("RESET ORDER hclk %0.3f ns, %0.0f ppm off nominal, first edge at %0.3f ns", hclk_period_ns(),
             (hclk_period_ns() / HCLK_PERIOD_NS - 1.0) * 1.0e6, hclk_phase_ns);
    ahb_idle_max = 0;
    reset_order_part1();
    reset_order_part2();
    ahb_idle_max = 2;
    reset_order_part3();
  endtask

  // errors

  // STATUS.refused set by a transfer refused as busy, then cleared
  task automatic refused_while_busy(string what);
    expect_status(STATUS_BUSY | STATUS_REFUSED, STATUS_BUSY | STATUS_REFUSED, what);
    clear_refused();
    expect_status(STATUS_BUSY, STATUS_BUSY | STATUS_REFUSED, {"STATUS write after ", what});
  endtask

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
    reg_read(ADDR_CELL_RSCP + 16'h0010, data);
    expect_status(STATUS_BUSY, STATUS_BUSY | STATUS_REFUSED, "list reads and strobes during the search");
    reg_write(ADDR_CELL, ~cell_word & 32'h07FF_FFFF, 1'b1);
    refused_while_busy("CELL write during the search");
    reg_read(ADDR_CAPTURE + 16'h0100, data, 1'b1);
    refused_while_busy("CAPTURE read during the search");
    reg_read(ADDR_CELL_PATH + 16'h0024, data, 1'b1);
    refused_while_busy("CELL_PATH read during the search");
    reg_read(ADDR_CG + 16'h0040, data, 1'b1);
    refused_while_busy("CG read during the search");
    reg_read(ADDR_ST + 16'h0A08, data, 1'b1);
    refused_while_busy("ST read during the search");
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
    logic [15:0] read_only [26];
    logic [31:0] control;
    logic [31:0] data;
    logic [31:0] idle_status;
    int          ids [12];
    ahb_result_t result;

    unmapped = '{16'h0030, 16'h003C, 16'h0040, 16'h00FC, 16'h0180, 16'h01FC, 16'h0280, 16'h02FC,
                 16'h0310, 16'h06FC, 16'h0700, 16'h1000, 16'h3FFC, 16'h73C0, 16'h7FFC, 16'h9400,
                 16'hC000, 16'hFFFC};
    read_only = '{ADDR_ID, ADDR_ST_STATE, ADDR_CG_RESULT, ADDR_SEARCH_CYCLES, ADDR_GAP_INFO,
                  ADDR_RSSI, ADDR_LANE_STATUS, ADDR_LANE_STATUS + 16'h4, ADDR_LANE_STATUS + 16'h8,
                  ADDR_LANE_STATUS + 16'hC, ADDR_CELL_RSCP, ADDR_CELL_RSCP + 16'h7C, ADDR_CAPTURE,
                  ADDR_CAPTURE + 16'h2FFC, ADDR_CAPTURE + 16'h1234, ADDR_CELL_PATH, ADDR_CELL_PATH + 16'h03EC,
                  ADDR_CG, ADDR_CG + 16'h03BC, ADDR_ST, ADDR_ST + 16'h13FC,
                  ADDR_CELL_RSCP + 16'h8, ADDR_CELL_PATH + 16'h8, ADDR_CAPTURE + 16'h8, ADDR_CG + 16'h8,
                  ADDR_ST + 16'h8};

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
    reg_read(ADDR_STATUS, idle_status);
    check((idle_status & STATUS_REFUSED) === 32'h0, $sformatf("STATUS 0x%08h after the first writes", idle_status));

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
        expect_error_at_once(1'b1, ADDR_ID, 3'(size), $urandom, "size");
      end
    end
    expect_status(idle_status, STATUS_DEFINED, "after transfers of other sizes");
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_response(1'b0, ADDR_CTRL + 16'(offset), 3'b010, "unaligned");
      expect_error_response(1'b1, ADDR_CTRL + 16'(offset), 3'b010, "unaligned");
      expect_error_response(1'b1, ADDR_CELL + 16'h14 + 16'(offset), 3'b010, "unaligned");
      expect_error_at_once(1'b1, ADDR_ID + 16'(offset), 3'b010, $urandom, "unaligned");
    end
    expect_status(idle_status, STATUS_DEFINED, "after unaligned transfers");
    foreach (unmapped[index]) begin
      expect_error_response(1'b0, unmapped[index], 3'b010, "unmapped");
      expect_error_response(1'b1, unmapped[index], 3'b010, "unmapped");
    end
    expect_status(idle_status, STATUS_DEFINED, "after transfers to unmapped addresses");

    // every read-only register refuses a write, and so does the word at STATUS's offset in each read-only range
    foreach (read_only[index]) begin
      expect_error_response(1'b1, read_only[index], 3'b010, "read-only");
      expect_status(idle_status | STATUS_REFUSED, STATUS_DEFINED, $sformatf("write of 0x%04h", read_only[index]));
      clear_refused();
      expect_status(idle_status, STATUS_DEFINED, $sformatf("STATUS write after the write of 0x%04h", read_only[index]));
    end

    // STATUS writes with bit 6 at 0, and those refused at once, leave the flag
    set_refused(0);
    reg_write(ADDR_STATUS, ~STATUS_REFUSED);
    reg_write(ADDR_STATUS, 32'h0);
    expect_status(idle_status | STATUS_REFUSED, STATUS_DEFINED, "STATUS writes with bit 6 at 0");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error_at_once(1'b1, ADDR_STATUS, 3'(size), 32'hFFFF_FFFF, "size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_at_once(1'b1, ADDR_STATUS + 16'(offset), 3'b010, 32'hFFFF_FFFF, "unaligned");
    end
    expect_error_at_once(1'b1, ADDR_STATUS + 16'h0040, 3'b010, 32'hFFFF_FFFF, "unmapped");
    expect_status(idle_status | STATUS_REFUSED, STATUS_DEFINED, "STATUS writes refused at once");
    reg_write(ADDR_STATUS, STATUS_REFUSED);
    expect_status(idle_status, STATUS_DEFINED, "STATUS write of bit 6 alone");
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

  // reserved symbols, an extra ALN on one lane and a silent link in mid-block, with three clean short captures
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
    chips = 6 * ALN_SPACING + SHORT_CHIPS + 64;
    random_stream(chips);
    start_stream(first, chips);
    if (!stream_joins) begin
      slip++;
    end

    // sparse reserved symbols in a capture change nothing but the counters
    arm_own_capture(1);
    wait_stream_chip(ALN_SPACING + 20);
    reg_write(ADDR_CELL, 32'h0000_0003, 1'b1);
    refused_while_busy("CELL write during a capture");
    reg_read(ADDR_CAPTURE, data, 1'b1);
    refused_while_busy("CAPTURE read during a capture");
    for (int symbol = 0; symbol < 3; symbol++) begin
      reserved_request[1]++;
      reserved_request[3]++;
      reserved[1]++;
      reserved[3]++;
      #(300.0 * LANE_PERIOD_NS);
    end
    expect_own_gap(first, 1, SHORT_CHIPS, "capture with reserved symbols");
    check_capture_words(ALN_SPACING, SHORT_CHIPS, 8);

    // A link silent for 200 chips in mid-block times the capture out. The chips after the silence stand 200
    // positions further in their block than the deskew counts, so the next ALN comes at a position other than 0
    // and counts a misalignment. The lanes lock again on that ALN, which numbers the chips afresh without a slip,
    // and the capture after it is clean.
    arm_own_capture(2);
    pause_first = 2 * ALN_SPACING + 100;
    pause_end = 2 * ALN_SPACING + 300;
    expect_record(error_record(2, expected_sequence), '1, "capture timeout");
    misalign++;
    arm_own_capture(4);
    expect_own_gap(first, 4, SHORT_CHIPS, "capture after a silent link");
    check_capture_words(4 * ALN_SPACING, SHORT_CHIPS, 8);
    check_lane_status("after a silent link", reserved, misalign, slip);

    // an ALN on one lane alone abandons the capture, and every lane locks again at the next ALN, which
    // numbers the chips afresh and so counts no slip
    arm_own_capture(5);
    wait_stream_chip(5 * ALN_SPACING + 100);
    extra_aln_request[1] = 1;
    expect_record(error_record(1, expected_sequence), '1, "misalignment in capture");
    misalign++;
    arm_own_capture(6, 50);
    expect_own_gap(first, 6, SHORT_CHIPS, "capture after misalignment");
    check_capture_words(6 * ALN_SPACING, SHORT_CHIPS, 8);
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
    check(!result.error && result.rdata === captured_word(ALN_SPACING * aln_index),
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
        check_refused(result.error, $sformatf("capture read with gap_start %0d cycles later", point + 1));
        if (result.aborted) begin
          bench_fail($sformatf("capture read with gap_start %0d cycles later aborted", point + 1));
        end else if (result.error) begin
          clear_refused();
          refused++;
          if (sweep_okay > 0) begin
            refused_after_okay = 1'b1;
          end
        end else begin
          okay++;
          sweep_okay++;
          check(result.rdata === captured_word(ALN_SPACING * aln_index + chip),
                $sformatf("capture word %0d read 0x%08h with gap_start %0d cycles after its address phase, expected 0x%08h",
                          chip, result.rdata, point + 1, captured_word(ALN_SPACING * aln_index + chip)));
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
    capture_read_races(6);
  endtask

  // test mode

  // Test mode with scan_en low: every root runs from scan_clk, the functional clock pins stay low and the
  // resets act straight from their pins. Released 5 ns after a scan_clk edge, a reset ends at the next
  // edge, which the wait of the first carried transfer and a frame strobe at that edge show.
  task automatic run_test_mode();
    int          ids [2];
    longint      first;
    int          chips;
    ahb_result_t results [2];

    report_ready_percent = 75;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_rst_n = 4'b0000;
    #(RESET_MIN_NS);
    @(posedge scan_clk);
    #5.0;
    ahb_idle_max = 0;

    // the hclk side takes the core as in reset for two edges after the release, so the first read is refused at once
    ids[0] = ahb_issue(1'b0, ADDR_ID, 32'h0);
    ids[1] = ahb_issue(1'b0, ADDR_ID, 32'h0);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = 4'b1111;
    core_release_ns = $realtime;
    fabric_release_ns = $realtime;
    expected_sequence = 0;
    ahb_wait(ids[0], results[0]);
    ahb_wait(ids[1], results[1]);
    check(!results[0].aborted && results[0].error && results[0].wait_cycles == 1,
          $sformatf("first ID read in test mode: %s after %0d wait cycles, expected ERROR at once",
                    results[0].error ? "ERROR" : "OKAY", results[0].wait_cycles));
    $display("first carried read in test mode: %0d wait cycles", results[1].wait_cycles);
    check(!results[1].aborted && !results[1].error && results[1].rdata === ID_VALUE,
          $sformatf("second ID read in test mode: %s 0x%08h", results[1].error ? "ERROR" : "OKAY", results[1].rdata));
    check(results[1].wait_cycles == TEST_FIRST_READ_WAITS,
          $sformatf("first carried read in test mode took %0d wait cycles, expected %0d", results[1].wait_cycles,
                    TEST_FIRST_READ_WAITS));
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
    set_frame_origin(core_cycle + 1);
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

  // gap strobe rules

  // Overrun records (interface: Gap strobes, Requests that meet, Report stream), the CTRL fields taken at the accepted
  // strobe (specification: Search schedule; interface: CTRL) and the exponent of a restart written during a search
  // (interface: CTRL). Records are gathered and compared as a whole list, so that a lost or extra record shows as a
  // count and the run goes on to the next case.

  localparam logic [3:0]  RECORD_SYNC       = 4'd1;
  localparam logic [3:0]  RECORD_CELL       = 4'd2;
  localparam logic [31:0] STATUS_CAPTURING  = 32'h0000_0002;
  localparam logic [31:0] STATUS_SEARCHING  = 32'h0000_0004;
  localparam logic [31:0] STATUS_STATE      = 32'h0000_0007;
  localparam logic [31:0] STATUS_CG_VALID   = 32'h0000_0020;
  localparam logic [31:0] STATUS_CG_SEEN    = 32'h7FFF_0000;
  localparam logic [63:0] TYPE_FIELD        = 64'hF000_0000_0000_0000;
  localparam logic [63:0] GAP_NUMBER_FIELDS = 64'hF000_0000_007E_0000;
  localparam logic [63:0] DONE_FIELDS       = 64'hFFFF_FFFF_0000_0000;
  localparam logic [63:0] CELL_FIELDS_KEPT  = 64'hFF80_0000_0000_003F;
  localparam int          CAPTURE_TIMEOUT   = 4096;
  localparam int          SEARCH_LIMIT      = 600000;
  localparam int          RECORD_QUIET      = 600;
  // overrun records that wait in the sequencer's count behind its output register
  localparam int          OVERRUN_WAITING   = 255;
  // one valid list entry: i_code 37, T_e 1,000 half-chips
  localparam logic [31:0] RULE_CELL_ENTRY   = 32'h0000_0001 | (32'd37 << 1) | (32'd1000 << 10);

  logic [63:0] rule_records [$];
  logic [63:0] rule_masks [$];
  logic [63:0] rule_got [$];
  longint      settings_first;
  logic [31:0] settings_writes [$];

  function automatic logic [63:0] done_record(int number);
    return {RECORD_DONE, 6'(number), 54'd0};
  endfunction

  function automatic void want(logic [63:0] data, logic [63:0] mask);
    rule_records.push_back(data);
    rule_masks.push_back(mask);
  endfunction

  function automatic void want_overruns(int count, int number);
    for (int index = 0; index < count; index++) begin
      want(error_record(3, number), '1);
    end
  endfunction

  // GAP of a full capture of the current stream from its second ALN chip, the stamp left to the other runs
  function automatic void want_gap(int number);
    want(gap_record(0, stream_rssi(ALN_SPACING, FULL_CHIPS), number), ~STAMP_FIELD);
  endfunction

  function automatic void want_done(int number);
    want(done_record(number), DONE_FIELDS);
  endfunction

  // G GAP, S SYNC, C CELL of list entry 0, D DONE
  function automatic void want_letters(string letters, int number);
    for (int index = 0; index < letters.len(); index++) begin
      case (letters[index])
        "G": want_gap(number);
        "S": want({RECORD_SYNC, 60'd0}, TYPE_FIELD);
        "C": want({RECORD_CELL, 5'd0, 49'd0, 6'(number)}, CELL_FIELDS_KEPT);
        default: want_done(number);
      endcase
    end
  endfunction

  function automatic string record_name(logic [63:0] data);
    case (data[63:60])
      RECORD_SYNC:  return "SYNC";
      RECORD_CELL:  return $sformatf("CELL %0d of gap %0d", data[59:55], data[5:0]);
      RECORD_GAP:   return $sformatf("GAP %0d", data[22:17]);
      RECORD_ERROR: return $sformatf("ERROR cause %0d of gap %0d", data[59:56], data[55:50]);
      RECORD_DONE:  return $sformatf("DONE %0d", data[59:54]);
      default:      return $sformatf("type %0d", data[63:60]);
    endcase
  endfunction

  // a list of records with repeats counted, such as "13 x ERROR cause 3 of gap 1, GAP 1, DONE 1"
  function automatic string record_list(logic [63:0] records [$]);
    string text;
    int    run;
    text = "";
    for (int index = 0; index < records.size(); index += run) begin
      run = 1;
      while (index + run < records.size() && record_name(records[index + run]) == record_name(records[index])) begin
        run++;
      end
      text = {text, (index == 0) ? "" : ", ", (run > 1) ? $sformatf("%0d x ", run) : "", record_name(records[index])};
    end
    return (text == "") ? "none" : text;
  endfunction

  task automatic take_records();
    report_t record;
    while (report_count > report_taken) begin
      record = report_received.pop_front();
      report_taken++;
      rule_got.push_back(record.data);
    end
  endtask

  // every record until one that matches last under last_mask, and those that follow within RECORD_QUIET cycles
  task automatic collect_records(logic [63:0] last, logic [63:0] last_mask, int limit_cycles, string where);
    longint  limit;
    bit      found;
    report_t record;
    found = 1'b0;
    limit = core_cycle + limit_cycles;
    waiting_for = where;
    while (!found && core_cycle < limit) begin
      if (report_count > report_taken) begin
        record = report_received.pop_front();
        report_taken++;
        rule_got.push_back(record.data);
        found = ((record.data & last_mask) === (last & last_mask));
      end else begin
        core_cycles(8);
      end
    end
    core_cycles(RECORD_QUIET);
    take_records();
    waiting_for = "";
    if (!found) begin
      bench_fail($sformatf("%s: no %s within %0d cycles", where, record_name(last), limit_cycles));
    end
  endtask

  // the gathered records against the wanted ones, in order; both lists are emptied
  function automatic void compare_records(string where);
    int differ;
    differ = 0;
    if (rule_got.size() != rule_records.size()) begin
      bench_fail($sformatf("%s: %0d records, expected %0d: %s; expected %s", where, rule_got.size(),
                           rule_records.size(), record_list(rule_got), record_list(rule_records)));
    end else begin
      foreach (rule_got[index]) begin
        if ((rule_got[index] & rule_masks[index]) !== (rule_records[index] & rule_masks[index])) begin
          differ++;
          if (differ <= 3) begin
            bench_fail($sformatf("%s: record %0d %016h (%s), expected %016h (%s) under mask %016h", where, index,
                                 rule_got[index], record_name(rule_got[index]), rule_records[index],
                                 record_name(rule_records[index]), rule_masks[index]));
          end
        end
      end
      if (differ > 3) begin
        bench_fail($sformatf("%s: %0d of %0d records differ: %s; expected %s", where, differ, rule_got.size(),
                             record_list(rule_got), record_list(rule_records)));
      end
    end
    $display("%s: %s", where, record_list(rule_got));
    rule_got.delete();
    rule_records.delete();
    rule_masks.delete();
  endfunction

  // The records of one job that waited behind a held sink, from rule_got[skip] on: overrun records of the gap, the
  // marker (GAP, or ERROR cause 1 or 2) behind those that were written before it came, the overrun records that waited
  // in the sequencer's count, and DONE after a search. Up to OVERRUN_WAITING wait in the count. The interface gives a
  // full backlog as 129 records, and the sequencer's output register holds one more, but the places between that
  // register and the report queue are not stated (the specification's skid buffer has two entries). The records
  // ahead of the marker may therefore number first to last.
  function automatic void want_job(string where, int skip, int number, int strobes, int first, int last,
                                   logic [63:0] marker, logic [63:0] marker_mask, bit with_done);
    int ahead;
    int waited;
    ahead = -1;
    for (int index = skip; index < rule_got.size() && ahead < 0; index++) begin
      if ((rule_got[index] & marker_mask) === (marker & marker_mask)) begin
        ahead = index - skip;
      end
    end
    if (ahead < first || ahead > last) begin
      bench_fail($sformatf("%s: %0d records ahead of %s, expected %0d to %0d", where, ahead, record_name(marker), first,
                           last));
      ahead = (ahead < first) ? first : last;
    end
    if (ahead > strobes) begin
      ahead = strobes;
    end
    waited = (strobes - ahead < OVERRUN_WAITING) ? strobes - ahead : OVERRUN_WAITING;
    want_overruns(ahead, number);
    want(marker, marker_mask);
    want_overruns(waited, number);
    if (with_done) begin
      want_done(number);
    end
  endfunction

  task automatic strobe_train(int count, int spacing);
    @(negedge bench_core_clk);
    strobe_train_spacing = spacing;
    strobe_train_count = count;
    strobe_train_first = core_cycle + 2;
    wait_cycle(strobe_train_first + longint'(spacing) * longint'(count - 1) + 1);
    strobe_train_count = 0;
  endtask

  // STATUS.busy falls when the DONE record is written, or when a capture is abandoned
  task automatic wait_not_busy(int limit_cycles, string where);
    logic [31:0] status;
    longint      limit;
    limit = core_cycle + limit_cycles;
    reg_read(ADDR_STATUS, status);
    while (status[0] !== 1'b0 && core_cycle < limit) begin
      core_cycles(64);
      reg_read(ADDR_STATUS, status);
    end
    check(status[0] === 1'b0, $sformatf("%s: STATUS 0x%08h, still busy %0d cycles later", where, status, limit_cycles));
  endtask

  // a full capture of a new random stream, or of the current one again, armed 256 chips ahead of its second ALN chip
  task automatic arm_full_gap(inout longint first, input bit same_stream = 1'b0);
    int chips;
    chips = ALN_SPACING + FULL_CHIPS + 64;
    if (!same_stream) begin
      first = ((timer_chip() + 40) / ALN_SPACING + 1) * ALN_SPACING;
      random_stream(chips);
    end
    start_stream(first, chips);
    arm_own_capture(1);
  endtask

  // strobes while busy, then all their records once the sink takes records again
  task automatic overrun_train(int count, int spacing, bit hold, int number, string where);
    report_hold = hold;
    strobe_train(count, spacing);
    core_cycles(200);
    report_hold = 1'b0;
    core_cycles(RECORD_QUIET);
    take_records();
    want_overruns(count, number);
    compare_records(where);
  endtask

  // Strobes in consecutive cycles and 2 or 3 cycles apart, while the capture is armed and while it stores, with the
  // sink ready and with the sink held. Then the sink is held through the end of the capture: busy falls when DONE is
  // written into the queue, before the sink has taken it.
  task automatic overrun_bursts();
    longint first;
    int     number;
    arm_full_gap(first);
    number = expected_sequence;
    wait_stream_chip(ALN_SPACING - 200);
    overrun_train(3, 1, 1'b0, number, "3 strobes in consecutive cycles while armed, sink ready");
    wait_stream_chip(ALN_SPACING + 200);
    overrun_train(3, 1, 1'b0, number, "3 strobes in consecutive cycles while storing, sink ready");
    overrun_train(5, 1, 1'b0, number, "5 strobes in consecutive cycles while storing, sink ready");
    overrun_train(8, 2, 1'b1, number, "8 strobes 2 cycles apart while storing, sink held");
    overrun_train(8, 3, 1'b1, number, "8 strobes 3 cycles apart while storing, sink held");
    overrun_train(6, 1, 1'b1, number, "6 strobes in consecutive cycles while storing, sink held");
    report_hold = 1'b1;
    wait_stream_chip(ALN_SPACING + FULL_CHIPS - 1);
    wait_not_busy(20000, "end of a capture with the sink held");
    report_hold = 1'b0;
    want_gap(number);
    want_done(number);
    collect_records(done_record(number), DONE_FIELDS, 20000, "end of the gap with strobe bursts");
    compare_records("end of the gap with strobe bursts");
    expect_status(32'h0, STATUS_STATE, "after the DONE record of the gap with strobe bursts");
  endtask

  // The sink is held while 129 overrun records fill the report queue and its output buffer. Then spaced strobes 40 to
  // 140 cycles apart and a train of strobes in consecutive cycles find it full. Their records take the last free
  // places, up to 255 more wait in the sequencer's count, and a strobe beyond that leaves no record. The GAP record,
  // which comes while they wait, goes ahead of those in the count, and DONE comes last. The job stays busy while its
  // records wait.
  task automatic overrun_full_queue(int spaced, int train, string where);
    longint first;
    int     number;
    report_hold = 1'b1;
    arm_full_gap(first);
    number = expected_sequence;
    wait_stream_chip(ALN_SPACING + 100);
    for (int strobe = 0; strobe < BACKLOG_RECORDS + spaced; strobe++) begin
      pulse_gap_start_now();
      core_cycles((strobe < BACKLOG_RECORDS) ? 40 + int'($urandom % 21) : 40 + int'($urandom % 101));
    end
    if (train > 0) begin
      strobe_train(train, 1);
    end
    check(report_count == report_taken, {where, ": a record left while the sink was held"});
    wait_stream_chip(ALN_SPACING + FULL_CHIPS - 1);
    core_cycles(3000);
    expect_status(STATUS_BUSY, STATUS_BUSY, {where, ": records waiting after the end of the capture"});
    report_hold = 1'b0;
    collect_records(done_record(number), DONE_FIELDS, 20000, where);
    want_job(where, 0, number, BACKLOG_RECORDS + spaced + train, BACKLOG_RECORDS + 1, BACKLOG_RECORDS + 3,
             gap_record(0, stream_rssi(ALN_SPACING, FULL_CHIPS), number), ~STAMP_FIELD, 1'b1);
    compare_records(where);
    expect_status(32'h0, STATUS_STATE, {where, ": after the DONE record"});
  endtask

  // The queue is full (127 overrun records, GAP and DONE) when a strobe is accepted with lane 1 held in reset. Four
  // strobes while the capture is armed are overruns, which take the last free places and then wait, and the capture
  // times out. Its ERROR cause 2 record goes ahead of those that wait, so the job stays busy, and a strobe after the
  // time-out is one more overrun of the same gap. Once they are written the next strobe is accepted, for a full
  // capture with one overrun strobe of its own.
  task automatic overrun_abandoned();
    longint first;
    int     filled;
    int     timed_out;
    int     captured;
    filled = BACKLOG_RECORDS - 2;
    report_hold = 1'b1;
    arm_full_gap(first);
    wait_stream_chip(ALN_SPACING + 100);
    for (int strobe = 0; strobe < filled; strobe++) begin
      pulse_gap_start_now();
      core_cycles(40 + int'($urandom % 21));
    end
    wait_stream_chip(ALN_SPACING + FULL_CHIPS - 1);
    wait_not_busy(20000, "queue filled to the last place by the DONE record");
    want_overruns(filled, expected_sequence);
    want_gap(expected_sequence);
    want_done(expected_sequence);

    // a lane held in reset leaves the deskew unlocked, so the armed capture times out
    stop_stream();
    lane_rst_n[1] = 1'b0;
    core_cycles(200);
    pulse_gap_start_now();
    expected_sequence = (expected_sequence + 1) % 64;
    timed_out = expected_sequence;
    for (int strobe = 0; strobe < 4; strobe++) begin
      core_cycles(300);
      pulse_gap_start_now();
    end
    core_cycles(CAPTURE_TIMEOUT + 1000);
    expect_status(STATUS_BUSY, STATUS_STATE, "capture abandoned with its records waiting");
    pulse_gap_start_now();
    core_cycles(200);
    check(report_count == report_taken, "abandoned capture: a record left while the sink was held");
    report_hold = 1'b0;
    collect_records(error_record(2, timed_out), '1, 20000, "overrun records waiting across an abandoned capture");
    core_cycles(1000);
    take_records();
    rule_records.delete();
    rule_masks.delete();
    want_overruns(filled, timed_out - 1);
    want_gap(timed_out - 1);
    want_done(timed_out - 1);
    want_job("overrun records waiting across an abandoned capture", BACKLOG_RECORDS, timed_out, 5, 1, 3,
             error_record(2, timed_out), '1, 1'b0);
    compare_records("overrun records waiting across an abandoned capture");
    wait_not_busy(2000, "records of the abandoned capture written");

    // the lanes lock again at the first ALN chip of the next stream
    lane_rst_n[1] = 1'b1;
    core_cycles(100);
    arm_full_gap(first);
    captured = expected_sequence;
    wait_stream_chip(ALN_SPACING + 300);
    pulse_gap_start_now();
    want_overruns(1, captured);
    want_gap(captured);
    want_done(captured);
    collect_records(done_record(captured), DONE_FIELDS, 120000, "full capture after the abandoned one");
    compare_records("full capture after the abandoned one");
    expect_status(32'h0, STATUS_STATE, "after the full capture that follows the abandoned one");
  endtask

  task automatic run_overrun_records();
    int spaced;
    report_ready_percent = 100;
    bring_up(CTRL_ENABLE | CTRL_RESTART);
    reg_write(ADDR_CTRL, 32'h0000_0B01);
    overrun_bursts();
    spaced = 4 + int'($urandom % 8);
    overrun_full_queue(spaced, 0, $sformatf("%0d strobes with the queue full after %0d that filled it", spaced,
                                            BACKLOG_RECORDS));
    overrun_full_queue(0, OVERRUN_WAITING + 5, $sformatf("%0d strobes in consecutive cycles with the queue full",
                                                         OVERRUN_WAITING + 5));
    overrun_abandoned();
    report_hold = 1'b0;
  endtask

  // One full gap. CTRL is at_strobe when the strobe is accepted, written just before it or left from the gap before;
  // in_capture is written while the capture stores, and the words queued in settings_writes while the search runs. The
  // records must follow at_strobe alone. After search writes that hold a restart, ST_STATE.st_exp must be the
  // st_exp_init of the last restart among them. The capture takes a new random stream, or the current one again from
  // chip first.
  task automatic settings_gap(string where, bit write_at_strobe, logic [31:0] at_strobe, bit write_in_capture,
                              logic [31:0] in_capture, string letters, int exponent = -1, bit same_stream = 1'b0,
                              longint first = 0);
    logic [31:0] search_writes [$];
    int          number;
    logic [31:0] data;
    search_writes = settings_writes;
    settings_writes.delete();
    if (write_at_strobe) begin
      reg_write(ADDR_CTRL, at_strobe);
    end else begin
      reg_check(ADDR_CTRL, at_strobe);
    end
    arm_full_gap(first, same_stream);
    settings_first = first;
    number = expected_sequence;
    if (write_in_capture) begin
      wait_stream_chip(ALN_SPACING + 300);
      reg_write(ADDR_CTRL, in_capture);
      expect_status(STATUS_BUSY | STATUS_CAPTURING, STATUS_STATE, {where, ": CTRL written while the capture stores"});
    end
    if (search_writes.size() > 0) begin
      want_letters(letters.substr(0, 0), number);
      collect_records(gap_record(0, 0, number), GAP_NUMBER_FIELDS, SEARCH_LIMIT, {where, ", capture"});
      compare_records({where, ", capture"});
      foreach (search_writes[index]) begin
        reg_write(ADDR_CTRL, search_writes[index]);
      end
      expect_status(STATUS_BUSY | STATUS_SEARCHING, STATUS_STATE, {where, ": the search still runs after the CTRL writes"});
      letters = letters.substr(1, letters.len() - 1);
    end
    want_letters(letters, number);
    collect_records(done_record(number), DONE_FIELDS, SEARCH_LIMIT, where);
    compare_records(where);
    if (exponent >= 0) begin
      reg_read(ADDR_ST_STATE, data);
      check(int'(data[4:0]) == exponent && data[5] == 1'b0,
            $sformatf("%s: ST_STATE 0x%08h after the search, st_exp %0d and st_halve %0d, expected %0d and 0", where,
                      data, data[4:0], data[5], exponent));
      expect_status(32'h0, STATUS_STATE | STATUS_CG_SEEN | STATUS_CG_VALID, {where, ": restart acted"});
      reg_check(ADDR_CG_RESULT, 32'h0, 32'h8000_0000);
      reg_check(ADDR_CTRL, search_writes[search_writes.size() - 1] & ~CTRL_RESTART);
    end
  endtask

  // The same chips captured twice, each gap after a restart with the same st_exp_init, with stamps a multiple of 2,560
  // chips apart. The two slot-timing steps then find the same P*, and the SSC steps write the same energies into two
  // different slots. cg_shift is 0 at both strobes, and 6 is written during the first capture; restarts written during
  // the first search leave the exponent of the last one. The 16 words of each slot must agree.
  task automatic cg_shift_in_capture();
    longint      first;
    longint      apart;
    logic [31:0] status;
    logic [31:0] words [2][16];
    int          slot [2];
    int          largest;
    int          differ;
    settings_writes.push_back(32'h8000_0407);
    settings_writes.push_back(32'h8000_1407);
    settings_writes.push_back(32'h0000_0707);
    settings_gap("cg_shift 0 at the strobe and 6 written during the capture, restarts with 4 and 20 and a plain write with 7 during the search",
                 1'b1, 32'h8000_0907, 1'b1, 32'h0006_0907, "GD", 20);
    first = settings_first;
    apart = 2 * 2560;
    while (chip_time_ns(first + apart) < $realtime + 64.0 * frame_chip_ns || apart % FRAME_CHIPS == 0) begin
      apart += 2560;
    end
    settings_gap("cg_shift 0 at the strobe, the same chips again", 1'b1, 32'h8000_0907, 1'b0, 32'h0, "GD", -1, 1'b1,
                 first + apart);

    // the second gap's slot is the only one seen since its restart, and the first lies apart / 2,560 slots before it
    reg_read(ADDR_STATUS, status);
    if ($countones(status[30:16]) != 1) begin
      bench_fail($sformatf("cg_shift written during the capture: STATUS 0x%08h, %0d slots seen since the restart, expected 1",
                           status, $countones(status[30:16])));
      return;
    end
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (status[16 + bit_index]) begin
        slot[1] = bit_index;
      end
    end
    slot[0] = (slot[1] + 15 - int'((apart / 2560) % 15)) % 15;
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 16; word++) begin
        reg_read(ADDR_CG + 16'(4 * (16 * slot[pass] + word)), words[pass][word]);
      end
    end
    largest = 0;
    differ = 0;
    for (int word = 0; word < 16; word++) begin
      if (words[0][word] !== words[1][word]) begin
        differ++;
        if (differ <= 3) begin
          bench_fail($sformatf("cg_shift written during the capture: CG word %0d of slot %0d 0x%08h, of slot %0d with the same chips 0x%08h",
                               word, slot[0], words[0][word], slot[1], words[1][word]));
        end
      end
      if (int'(words[1][word]) > largest) begin
        largest = int'(words[1][word]);
      end
    end
    check(differ <= 3, $sformatf("cg_shift written during the capture: %0d of the 16 CG words of slots %0d and %0d differ",
                                 differ, slot[0], slot[1]));
    $display("cg_shift written during the capture: slots %0d and %0d, largest word 0x%08h", slot[0], slot[1], largest);
    // a shift of 6 must change some word, or the comparison proves nothing
    check(largest >= 64, $sformatf("cg_shift written during the capture: largest CG word %0d, too small to tell a shift of 6",
                                   largest));
  endtask

  // Five full gaps. Two compare cg_shift, with restarts written during the first search, and leave a peak and a
  // code-group decision. With one valid list entry, CTRL is then written during three captures and, in the last gap,
  // a restart during the search.
  task automatic run_gap_settings();
    report_ready_percent = 100;
    bring_up(CTRL_ENABLE | CTRL_RESTART);

    // a restart while idle acts at once
    reg_write(ADDR_CTRL, 32'h8000_0B07);
    reg_check(ADDR_ST_STATE, 32'h0000_000B, 32'h0000_003F);
    cg_shift_in_capture();
    reg_check(ADDR_CG_RESULT, 32'h8000_0000, 32'h8000_0000);
    reg_write(ADDR_CELL, RULE_CELL_ENTRY);

    // the enables of the accepted strobe, and the written ones from the next strobe on
    settings_gap("0x00000B03 at the strobe, 0x00000B1F written during the capture", 1'b1, 32'h0000_0B03, 1'b1,
                 32'h0000_0B1F, "GD");
    settings_gap("0x00000B1F at the next strobe, 0x00000B03 written during the capture", 1'b0, 32'h0000_0B1F, 1'b1,
                 32'h0000_0B03, "GSCD");
    settings_writes.push_back(32'h8000_0207);
    settings_writes.push_back(32'h0000_1107);
    settings_gap("0x00000B03 at the next strobe, a restart with 2 and a plain write with 17 during the search", 1'b0,
                 32'h0000_0B03, 1'b0, 32'h0, "GD", 2);
  endtask

  // run

  // The link runs at exactly the serving chip rate of the frame model. Per 512 chips a lane sends ALN and 1,020
  // samples, 1,021 words, in 1,023.95 to 1,024.05 lane clock cycles, and SKP in the rest. Lanes 0 and 2 send SKP
  // in place of a due word after 1,015 to 1,023 words without one, lanes 1 and 3 after 512 to 1,023, so that each
  // lane does so at most once in a block, and the spare cycles at chips 510 and 511 take the lane back to the
  // words' due times. Every lane has its own phase, and lanes 0 and 3 run at +50 and -50 ppm.
  task automatic configure_link(real skew_spread);
    chip_period_ns = frame_chip_ns;
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase_ns[lane]   = real'($urandom % 100000) / 100000.0 * LANE_PERIOD_NS;
      lane_rate[lane]       = int'($urandom % 5);
      lane_skew_words[lane] = real'($urandom % 1001) / 1000.0 * skew_spread;
      lane_skp_min[lane]    = (lane % 2 == 0) ? 1015 : 512;
      lane_skp_max[lane]    = 1023;
    end
    // extremes of offset (+50 and -50 ppm) and skew on two lanes
    lane_rate[0] = 1;
    lane_rate[3] = 2;
    lane_skew_words[1] = 0.0;
    lane_skew_words[2] = skew_spread;

    // for a record run alone: a link that sends the samples of every chip, with all lanes at +50 ppm
    if ($test$plusargs("every_chip_sent")) begin
      link_sends_every_chip = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        lane_rate[lane] = 1;
      end
    end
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
    frame_origin_ns      = 0.0;
    frame_chip_ns        = CHIP_NS;
    frame_index          = 0;
    frame_strobe_cycle   = -1;
    gap_start_cycle      = -1;
    random_strobes       = 1'b0;
    expected_sequence    = 0;
    skew_max_words       = 0.0;
    high_water_max       = -1;
    stream_length        = 0;
    stream_send_end      = 0;
    stream_generated     = 1'b0;
    link_end_chip        = -1;
    stream_joins         = 1'b0;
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
    void'($value$plusargs("lane_order_step_ns=%f", lane_order_step_ns));

    case (test_name)
      "lane":           watchdog_ns = 6.0e6;
      "lane_long":      watchdog_ns = 100.0e6;
      "workload":       watchdog_ns = 20.0e6;
      "search_reads":   watchdog_ns = 20.0e6;
      "slot_timing":    watchdog_ns = 17.0e6;
      "cpich_phase":    watchdog_ns = 6.0e6;
      "frame_boundary": watchdog_ns = 12.0e6;
      "full_scale":     watchdog_ns = 8.0e6;
      "cell_replace":   watchdog_ns = 10.0e6;
      "code_group":     watchdog_ns = 40.0e6;
      "resets":         watchdog_ns = 6.0e6;
      "random_start":   watchdog_ns = 6.0e6;
      "errors":         watchdog_ns = 14.0e6;
      "test_mode":      watchdog_ns = 3.0e6;
      "overrun_records": watchdog_ns = 7.0e6;
      "gap_settings":   watchdog_ns = 9.0e6;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase

    // 100 us for each trial of the full lane reset sweep, which takes about 80
    if (test_name == "resets" && lane_order_step_ns > 0.0) begin
      watchdog_ns += 8.0 * (ORDER_LANE_SPAN_NS / lane_order_step_ns + 3.0) * 100.0e3;
    end

    // scan_clk stands in for core_clk in test mode, and a chip lasts as many of its cycles as of core_clk's
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      link_on_scan_clk = 1'b1;
      frame_chip_ns = CHIP_NS * SCAN_PERIOD_NS / core_period_ns;
      core_period_ns = SCAN_PERIOD_NS;
    end
    configure_link((test_name == "lane" || test_name == "lane_long") ? 5.9 : 3.0);
    clocks_ready = 1'b1;

    case (test_name)
      "lane":           run_lane();
      "lane_long":      run_lane_long();
      "workload":       run_workload();
      "search_reads":   run_search_reads();
      "resets": begin
        run_reset_order();
        run_resets(1'b0);
      end
      "random_start":   run_resets(1'b1);
      // the gap strobe rules share two runs, since the bench has twelve runs at most
      "errors": begin
        run_errors();
        run_overrun_records();
      end
      "slot_timing": begin
        run_named_case("slot_timing");
        run_gap_settings();
      end
      "test_mode":      run_test_mode();
      "overrun_records": run_overrun_records();
      "gap_settings":   run_gap_settings();
      default:          run_named_case(test_name);
    endcase
    finish_run();
  end

endmodule
