module corr_cluster #(
  parameter int CLUSTER_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bus_valid,
  input  logic [11:0]  bus_chip,
  input  logic [31:0]  bus_word,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_cluster,
  input  logic [119:0] cfg_data,
  output logic         arm,
  output logic         busy,
  output logic         overrun,
  output logic         dump_valid,
  input  logic         dump_take,
  output logic [3:0]   dump_index,
  output logic [15:0]  dump_i,
  output logic [15:0]  dump_q,
  output logic [15:0]  dump_tag
);

  localparam logic [1:0] MODE_SSC = 2'd1;

  // x and y m-sequence step, and the code pair {Q, I} of a register state (1 for -1)
  function automatic logic [17:0] x_advance(logic [17:0] x);
    return {x[0] ^ x[7], x[17:1]};
  endfunction

  function automatic logic [17:0] y_advance(logic [17:0] y);
    return {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
  endfunction

  function automatic logic [1:0] scramble_code(logic [17:0] x, logic [17:0] y);
    logic code_i;
    logic code_q;
    code_i = x[0] ^ y[0];
    code_q = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15];
    return {code_q, code_i};
  endfunction

  // chip == target + group for the four start groups (group 0 for all of them in SSC), compared without a
  // subtraction on the bus path
  function automatic logic [3:0] group_hits(logic [11:0] chip, logic [11:0] target, logic same_start);
    logic       high_equal;
    logic       high_next;
    logic [2:0] low;
    logic [3:0] hits;
    high_equal = chip[11:2] == target[11:2];
    high_next  = chip[11:2] == target[11:2] + 10'd1;
    for (int group = 0; group < 4; group++) begin
      low         = {1'b0, target[1:0]} + (same_start ? 3'd0 : 3'(group));
      hits[group] = (low[2] ? high_next : high_equal) && chip[1:0] == low[1:0];
    end
    return hits;
  endfunction

  // configuration register
  logic        cfg_hit;
  logic [1:0]  cfg_mode;
  logic [15:0] frame_left;
  logic [1:0]  mode;
  logic [11:0] base_chip;
  logic        long_code;
  logic [11:0] last_chip;
  logic [11:0] wrap_chip;
  logic        wrap_near;
  logic        ssc_chain;
  logic        ssc_phase;
  logic [17:0] x_start;
  logic [17:0] y_start;
  logic [17:0] x_zero;
  logic [15:0] tag;

  assign cfg_hit    = cfg_valid && cfg_cluster == 4'(CLUSTER_INDEX);
  assign cfg_mode   = cfg_data[2:1];
  assign frame_left = cfg_data[87:72];

  // configuration clock, also for the chip bounds that arming adds up
  logic cfg_enable;
  logic cfg_clk;

  assign cfg_enable = cfg_hit || arm;

  clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (cfg_enable),
    .scan_en  (scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_hit) begin
      mode      <= cfg_mode;
      base_chip <= cfg_data[14:3];
      long_code <= cfg_data[15];
      wrap_near <= cfg_mode[1] && frame_left != 16'd0 && frame_left <= 16'd2048;
      ssc_chain <= cfg_data[16];
      ssc_phase <= cfg_data[17];
      x_start   <= cfg_data[35:18];
      y_start   <= cfg_data[53:36];
      x_zero    <= cfg_data[71:54];
      tag       <= cfg_data[103:88];
    end
  end

  // arming follows the load by one cycle so that the correlators read the register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= cfg_hit && cfg_data[0];
    end
  end

  // last chip and frame end as capture chips, added up while arming to keep the configuration input short
  always_ff @(posedge cfg_clk) begin
    if (cfg_hit) begin
      wrap_chip <= frame_left[11:0];
    end else if (arm) begin
      wrap_chip <= base_chip + wrap_chip - 12'd1;
    end
    if (arm) begin
      last_chip <= base_chip + (long_code ? 12'd2047 : 12'd255);
    end
  end

  // code states shared by the correlators; the code registers stay at zero outside CPICH
  logic        ssc;
  logic [1:0]  start_code;
  logic [17:0] x_first;
  logic [17:0] y_first;
  logic [1:0]  first_code;
  logic [1:0]  zero_code;

  assign ssc        = mode == MODE_SSC;
  assign start_code = mode[1] ? scramble_code(x_start, y_start) : 2'b00;
  assign x_first    = mode[1] ? x_advance(x_start) : 18'd0;
  assign y_first    = mode[1] ? y_advance(y_start) : 18'd0;
  assign first_code = scramble_code(x_first, y_first);
  assign zero_code  = scramble_code(x_zero, 18'h3ffff);

  // cluster clock
  logic [15:0] corr_armed;
  logic [15:0] corr_running;
  logic [15:0] corr_dump_write;
  logic [15:0] corr_dump_full;
  logic        slot_valid;
  logic        gated_clk;

  assign busy = arm || (|corr_armed) || (|corr_running) || (|corr_dump_full) || slot_valid;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (busy),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // stage 4 of the sample bus: chip events of the four start groups and their sample pairs
  logic [3:0]  start_hit;
  logic [3:0]  last_hit;
  logic [3:0]  wrap_hit;
  logic [4:0]  ssc_lane;
  logic [3:0]  ssc_i;
  logic [3:0]  ssc_q;
  logic [3:0]  pair_i [4];
  logic [3:0]  pair_q [4];

  assign start_hit = {4{bus_valid}} & group_hits(bus_chip, base_chip, ssc);
  assign last_hit  = {4{bus_valid}} & group_hits(bus_chip, last_chip, ssc);
  assign wrap_hit  = {4{bus_valid && wrap_near}} & group_hits(bus_chip, wrap_chip, ssc);

  assign ssc_lane = {ssc_chain, 1'b0, ssc_phase, 2'b00};
  assign ssc_i    = bus_word[ssc_lane +: 4];
  assign ssc_q    = bus_word[ssc_lane + 5'd8 +: 4];

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign pair_i[group] = ssc ? ssc_i : bus_word[16 * (group % 2) + 4 * (group / 2) +: 4];
    assign pair_q[group] = ssc ? ssc_q : bus_word[16 * (group % 2) + 8 + 4 * (group / 2) +: 4];
  end

  logic [3:0] stage_start;
  logic [3:0] stage_last;
  logic [3:0] stage_finish;
  logic [3:0] stage_wrap;
  logic [3:0] stage_i [4];
  logic [3:0] stage_q [4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_start  <= 4'd0;
      stage_last   <= 4'd0;
      stage_finish <= 4'd0;
      stage_wrap   <= 4'd0;
    end else begin
      stage_start  <= start_hit;
      stage_last   <= last_hit;
      stage_finish <= stage_last;
      stage_wrap   <= wrap_hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_i <= pair_i;
    stage_q <= pair_q;
  end

  // code reload of each start group: its first chip, or the frame end
  logic [3:0]  reload;
  logic [17:0] reload_x [4];
  logic [17:0] reload_y [4];
  logic [1:0]  reload_code [4];

  for (genvar group = 0; group < 4; group++) begin : g_reload
    assign reload[group]      = stage_start[group] || stage_wrap[group];
    assign reload_x[group]    = stage_wrap[group] ? x_zero : x_first;
    assign reload_y[group]    = stage_wrap[group] ? 18'h3ffff : y_first;
    assign reload_code[group] = stage_wrap[group] ? zero_code : first_code;
  end

  // correlators
  logic [15:0]       corr_take;
  logic [15:0][15:0] corr_dump_i;
  logic [15:0][15:0] corr_dump_q;

  for (genvar k = 0; k < 16; k++) begin : g_corr
    correlator #(.INDEX(k)) u_corr (
      .clk        (gated_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .mode       (mode),
      .load       (arm),
      .start_code (start_code),
      .start      (stage_start[k / 4]),
      .finish     (stage_finish[k / 4]),
      .reload     (reload[k / 4]),
      .reload_x   (reload_x[k / 4]),
      .reload_y   (reload_y[k / 4]),
      .reload_code(reload_code[k / 4]),
      .sample_i   (stage_i[k % 4]),
      .sample_q   (stage_q[k % 4]),
      .dump_take  (corr_take[k]),
      .armed      (corr_armed[k]),
      .running    (corr_running[k]),
      .dump_write (corr_dump_write[k]),
      .dump_full  (corr_dump_full[k]),
      .dump_i     (corr_dump_i[k]),
      .dump_q     (corr_dump_q[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= |(corr_dump_write & corr_dump_full & ~corr_take);
    end
  end

  // collector clock, for the pass tag and the output slot
  logic [3:0] pointer;
  logic       fill;
  logic       collect_enable;
  logic       collect_clk;

  assign fill           = corr_dump_full[pointer] && (!slot_valid || dump_take);
  // any full dump register in place of the take, which comes from the energy unit too late for the gate's
  // early clock
  assign collect_enable = (|corr_dump_full) || corr_dump_write[0];

  clock_gate u_collect_gate (
    .clk      (gated_clk),
    .enable   (collect_enable),
    .scan_en  (scan_en),
    .gated_clk(collect_clk)
  );

  // correlator 0 is always among the first to dump; the tag is held again with dump 0 because the next pass
  // can start dumping before this one is collected
  logic [15:0] pass_tag;

  always_ff @(posedge collect_clk) begin
    if (corr_dump_write[0]) begin
      pass_tag <= tag;
    end
  end

  // collector: dumps leave in correlator order through one output slot
  assign corr_take  = fill ? 16'd1 << pointer : 16'd0;
  assign dump_valid = slot_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer    <= 4'd0;
      slot_valid <= 1'b0;
    end else if (fill) begin
      pointer    <= pointer + 4'd1;
      slot_valid <= 1'b1;
    end else if (dump_take) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge collect_clk) begin
    if (fill) begin
      dump_index <= pointer;
      dump_i     <= corr_dump_i[pointer];
      dump_q     <= corr_dump_q[pointer];
    end
    if (fill && pointer == 4'd0) begin
      dump_tag <= pass_tag;
    end
  end

endmodule
