`timescale 1ns / 1ps

package srch_tb_pkg;

  localparam int  FRAME_CHIPS    = 38400;
  localparam int  ALN_SPACING    = 512;
  localparam int  UNSENT_CHIPS   = 2;
  localparam int  FRAME_BLOCKS   = FRAME_CHIPS / ALN_SPACING;
  localparam real CHIP_NS        = 1000.0 / 3.84;
  localparam real LANE_PERIOD_NS = 1000.0 / 7.68;
  localparam real HCLK_PERIOD_NS = 16.276;
  localparam real RESET_MIN_NS   = 1042.0;

  // failures
  int error_count = 0;

  function automatic void bench_fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (at %0.1f ns)", message, $realtime);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      bench_fail(message);
    end
  endfunction

  // waits

  // Every wait is built from constant delays. A single delay whose value is known only at run time
  // makes the simulator schedule the whole design for a possible #0, which costs a third of the time.
  task automatic delay_ps(longint span);
    while (span >= 64'd1073741824) begin
      #1073741.824;
      span -= 64'd1073741824;
    end
    if (span[29]) #536870.912;
    if (span[28]) #268435.456;
    if (span[27]) #134217.728;
    if (span[26]) #67108.864;
    if (span[25]) #33554.432;
    if (span[24]) #16777.216;
    if (span[23]) #8388.608;
    if (span[22]) #4194.304;
    if (span[21]) #2097.152;
    if (span[20]) #1048.576;
    if (span[19]) #524.288;
    if (span[18]) #262.144;
    if (span[17]) #131.072;
    if (span[16]) #65.536;
    if (span[15]) #32.768;
    if (span[14]) #16.384;
    if (span[13]) #8.192;
    if (span[12]) #4.096;
    if (span[11]) #2.048;
    if (span[10]) #1.024;
    if (span[9]) #0.512;
    if (span[8]) #0.256;
    if (span[7]) #0.128;
    if (span[6]) #0.064;
    if (span[5]) #0.032;
    if (span[4]) #0.016;
    if (span[3]) #0.008;
    if (span[2]) #0.004;
    if (span[1]) #0.002;
    if (span[0]) #0.001;
  endtask

  task automatic delay_ns(real span_ns);
    if (span_ns > 0.0) begin
      delay_ps(longint'(span_ns * 1000.0));
    end
  endtask

  // until a point in time, or not at all when it has passed
  task automatic wait_until_ns(real when_ns);
    delay_ns(when_ns - $realtime);
  endtask

  // chip stream of the current gap: stream chip i is absolute chip stream_first_chip + i, due at
  // stream_zero_ns + i * chip_period_ns, the serving chip time. The link sends the stream's chips up to the end of
  // the 512-chip block that holds its last chip (index stream_send_end), with zero words after stream_length.
  localparam int STREAM_MAX = 8192;

  logic [31:0] stream_word [STREAM_MAX];
  longint      stream_first_chip = 0;
  int          stream_length = 0;
  int          stream_send_end = 0;
  bit          stream_generated = 1'b0;
  real         stream_zero_ns = 0.0;
  int          stream_id = 0;
  real         chip_period_ns = CHIP_NS;
  bit          link_configured = 1'b0;
  bit          link_on_scan_clk = 1'b0;
  bit          drive_random = 1'b0;

  // a link that sends the samples of every chip, chips 510 and 511 of each block too, for a record run alone
  bit          link_sends_every_chip = 1'b0;

  // per-lane settings of the link; the rate is one of the lane clock rates of lane_phy, and each lane sends SKP
  // after at most skp_min to skp_max words, a new limit drawn at random after every SKP
  int     lane_rate [4];
  real    lane_phase_ns [4];
  real    lane_skew_words [4];
  int     lane_skp_min [4];
  int     lane_skp_max [4];

  // link faults on demand
  int     extra_aln_request [4] = '{default: 0};
  int     slip_request [4] = '{default: 0};
  int     reserved_request [4] = '{default: 0};
  int     reserved_sent [4] = '{default: 0};
  int     pause_first = 0;
  int     pause_end = 0;

  // link observation
  real    early_sent_ns [4][64];
  int     early_sent_chip [4][64] = '{default: '{default: -1}};
  real    aln_sent_ns [4][FRAME_BLOCKS];
  int     aln_sent_stream [4][FRAME_BLOCKS] = '{default: '{default: -1}};
  int     lane_next_chip [4] = '{default: 0};
  int     lane_stream [4] = '{default: 0};
  int     skp_gap_max [4] = '{default: 0};

  function automatic int frame_chip(longint chip);
    longint wrapped;
    wrapped = chip % FRAME_CHIPS;
    if (wrapped < 0) begin
      wrapped += FRAME_CHIPS;
    end
    return int'(wrapped);
  endfunction

  // the link sends no samples for chips 510 and 511 of each 512-chip block
  function automatic bit chip_sent(longint chip);
    return link_sends_every_chip || frame_chip(chip) % ALN_SPACING < ALN_SPACING - UNSENT_CHIPS;
  endfunction

  // words of a stream too long to store, a mix of the absolute chip number
  function automatic logic [31:0] generated_word(longint chip);
    logic [63:0] mixed;
    mixed = 64'(chip) * 64'h9E37_79B9_7F4A_7C15;
    mixed ^= mixed >> 29;
    mixed *= 64'hBF58_476D_1CE4_E5B9;
    mixed ^= mixed >> 32;
    return mixed[31:0];
  endfunction

  // the word that the link holds for stream chip index
  function automatic logic [31:0] link_word(int index);
    if (index < 0 || index >= stream_length) begin
      return 32'h0;
    end
    if (stream_generated) begin
      return generated_word(stream_first_chip + index);
    end
    return index < STREAM_MAX ? stream_word[index] : 32'h0;
  endfunction

  // the word that the block captures for stream chip index: zero for a chip that the link does not send
  function automatic logic [31:0] captured_word(int index);
    return chip_sent(stream_first_chip + index) ? link_word(index) : 32'h0;
  endfunction

  // the stream index after the last chip of the 512-chip block that holds the stream's last chip
  function automatic int block_end(int length);
    if (length <= 0) begin
      return 0;
    end
    return length + ALN_SPACING - 1 - frame_chip(stream_first_chip + length - 1) % ALN_SPACING;
  endfunction

  // AHB transactions
  typedef struct {
    int          id;
    real         address_ns;
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [3:0]  prot;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          aborted;
    bit          error;
    logic [31:0] rdata;
    int          wait_cycles;
    longint      end_cycle;
    real         address_ns;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  int           ahb_data_id = -1;
  real          ahb_data_start_ns = 0.0;
  ahb_result_t  ahb_results [int];
  int           ahb_next_id = 0;
  int           ahb_idle_max = 2;
  int           other_wait_max = 0;
  longint       hclk_cycle = 0;
  bit           ahb_bus_idle = 1'b1;

  // report stream
  typedef struct {
    logic [63:0] data;
    longint      cycle;
    longint      first_valid_cycle;
  } report_t;

  report_t report_received [$];
  int      report_ready_percent = 100;
  bit      report_hold = 1'b0;
  longint  core_cycle = 0;
  int      report_count = 0;
  int      report_taken = 0;
  string   waiting_for = "";
  event    ahb_finished;
  event    ahb_accepted;
  event    report_arrived;

endpackage
