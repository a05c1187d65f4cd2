module measure (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_open,
  input  logic        decide_start,
  output logic        decide_done,
  input  logic [12:0] peak_pos,
  output logic        cg_cs,
  output logic [7:0]  cg_addr,
  input  logic [31:0] cg_rdata,
  input  logic [14:0] cg_seen,
  output logic [5:0]  group,
  output logic [3:0]  shift,
  output logic [12:0] decision_pos,
  output logic        decision_made,
  input  logic        ps_valid,
  output logic        ps_ready,
  input  logic [30:0] ps_energy,
  input  logic [3:0]  ps_cluster,
  input  logic [2:0]  ps_offset,
  input  logic [15:0] ps_tag,
  input  logic [1:0]  step,
  input  logic        step_begin,
  input  logic [16:0] base_pos,
  input  logic [4:0]  cell_entry,
  input  logic [8:0]  sc_group_base,
  input  logic [20:0] rssi_total,
  input  logic [5:0]  gap_seq_number,
  output logic        busy,
  output logic        ps_cs,
  output logic        ps_we,
  output logic [7:0]  ps_addr,
  output logic [31:0] ps_wdata,
  input  logic [31:0] ps_rdata,
  input  logic        ps_grant,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data
);

  localparam logic [1:0]  STEP_SC      = 2'd2;
  localparam logic [16:0] FRAME_HALVES = 17'd76800;
  localparam logic [3:0]  TYPE_SYNC    = 4'd1;
  localparam logic [3:0]  TYPE_CELL    = 4'd2;

  // GF(16) with x^4 + x + 1
  function automatic logic [3:0] times_alpha(logic [3:0] value);
    return {value[2:0], 1'b0} ^ (value[3] ? 4'b0011 : 4'b0000);
  endfunction

  // code-group scan, one CG read a cycle
  logic        scan_run;
  logic [5:0]  scan_group;
  logic [3:0]  scan_shift;
  logic [3:0]  scan_slot;
  logic [3:0]  scan_relative;
  logic [3:0]  power_s;
  logic [3:0]  power_2s;
  logic [12:0] pending_pos;
  logic        scan_last_slot;
  logic        scan_last_shift;
  logic        scan_final;
  logic [3:0]  scan_code;
  logic [15:0] seen_slots;
  logic        decision_enable;
  logic        decision_clk;

  assign scan_last_slot  = scan_slot == 4'd14;
  assign scan_last_shift = scan_shift == 4'd14;
  assign scan_final      = scan_last_slot && scan_last_shift && scan_group == 6'd63;
  assign seen_slots      = {1'b0, cg_seen};

  // ssc - 1 = a + alpha^s + c * alpha^2s, with c = c1 * alpha + c0
  assign scan_code = scan_group[3:0] ^ power_s
                   ^ (scan_group[4] ? power_2s : 4'd0)
                   ^ (scan_group[5] ? times_alpha(power_2s) : 4'd0);

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_run      <= 1'b0;
      scan_group    <= 6'd0;
      scan_shift    <= 4'd0;
      scan_slot     <= 4'd0;
      scan_relative <= 4'd0;
      power_s       <= 4'd1;
      power_2s      <= 4'd1;
    end else if (!scan_run) begin
      if (decide_start) begin
        scan_run      <= 1'b1;
        scan_group    <= 6'd0;
        scan_shift    <= 4'd0;
        scan_slot     <= 4'd0;
        scan_relative <= 4'd0;
        power_s       <= 4'd1;
        power_2s      <= 4'd1;
      end
    end else begin
      if (scan_final) begin
        scan_run <= 1'b0;
      end
      if (scan_last_slot) begin
        scan_slot     <= 4'd0;
        power_s       <= 4'd1;
        power_2s      <= 4'd1;
        scan_shift    <= scan_last_shift ? 4'd0 : scan_shift + 4'd1;
        scan_relative <= scan_last_shift ? 4'd0 : scan_shift + 4'd1;
        if (scan_last_shift) begin
          scan_group <= scan_group + 6'd1;
        end
      end else begin
        scan_slot     <= scan_slot + 4'd1;
        power_s       <= times_alpha(power_s);
        power_2s      <= times_alpha(times_alpha(power_2s));
        scan_relative <= (scan_relative == 4'd14) ? 4'd0 : scan_relative + 4'd1;
      end
    end
  end

  always_ff @(posedge decision_clk) begin
    if (decide_start && !scan_run) begin
      pending_pos <= peak_pos;
    end
  end

  // read issued, array access, data registered
  logic       read_valid;
  logic       read_seen;
  logic       read_first;
  logic       read_last;
  logic       read_final;
  logic [5:0] read_group;
  logic [3:0] read_shift;
  logic       access_valid;
  logic       access_seen;
  logic       access_first;
  logic       access_last;
  logic       access_final;
  logic [5:0] access_group;
  logic [3:0] access_shift;
  logic       data_valid;
  logic       data_seen;
  logic       data_first;
  logic       data_last;
  logic       data_final;
  logic [5:0] data_group;
  logic [3:0] data_shift;
  logic [31:0] data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_cs        <= 1'b0;
      read_valid   <= 1'b0;
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      cg_cs        <= scan_run;
      read_valid   <= scan_run;
      access_valid <= read_valid;
      data_valid   <= access_valid;
    end
  end

  always_ff @(posedge decision_clk) begin
    if (scan_run) begin
      cg_addr    <= {scan_relative, scan_code};
      read_seen  <= seen_slots[scan_relative];
      read_first <= scan_slot == 4'd0;
      read_last  <= scan_last_slot;
      read_final <= scan_final;
      read_group <= scan_group;
      read_shift <= scan_shift;
    end
    if (read_valid) begin
      access_seen  <= read_seen;
      access_first <= read_first;
      access_last  <= read_last;
      access_final <= read_final;
      access_group <= read_group;
      access_shift <= read_shift;
    end
    if (access_valid) begin
      data_word  <= cg_rdata;
      data_seen  <= access_seen;
      data_first <= access_first;
      data_last  <= access_last;
      data_final <= access_final;
      data_group <= access_group;
      data_shift <= access_shift;
    end
  end

  // S(g, t), unseen slots read as 0
  logic [35:0] scan_sum;
  logic        sum_valid;
  logic        sum_final;
  logic [5:0]  sum_group;
  logic [3:0]  sum_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_valid && data_last;
    end
  end

  always_ff @(posedge decision_clk) begin
    if (data_valid) begin
      scan_sum  <= (data_first ? 36'd0 : scan_sum) + (data_seen ? 36'(data_word) : 36'd0);
      sum_final <= data_final;
      sum_group <= data_group;
      sum_shift <= data_shift;
    end
  end

  // strictly greater wins, so the earliest (g, t) keeps a tie
  logic        best_none;
  logic [35:0] best_sum;
  logic [5:0]  best_group;
  logic [3:0]  best_shift;
  logic        scan_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= sum_valid && sum_final;
    end
  end

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_none <= 1'b1;
    end else if (decide_start && !scan_run) begin
      best_none <= 1'b1;
    end else if (sum_valid && (best_none || scan_sum > best_sum)) begin
      best_none <= 1'b0;
    end
  end

  always_ff @(posedge decision_clk) begin
    if (sum_valid && (best_none || scan_sum > best_sum)) begin
      best_sum   <= scan_sum;
      best_group <= sum_group;
      best_shift <= sum_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_done <= 1'b0;
    end else begin
      decide_done <= scan_done;
    end
  end

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_made <= 1'b0;
      group         <= 6'd0;
      shift         <= 4'd0;
      decision_pos  <= 13'd0;
    end else if (scan_done) begin
      decision_made <= 1'b1;
      group         <= best_group;
      shift         <= best_shift;
      decision_pos  <= pending_pos;
    end
  end

  // code-group scan gate
  assign decision_enable = decide_start || scan_run || read_valid || access_valid || data_valid || sum_valid
                        || scan_done || gate_open;

  clock_gate u_decision_gate (
    .clk      (clk),
    .enable   (decision_enable),
    .scan_en  (scan_en),
    .gated_clk(decision_clk)
  );

  // pair intake
  typedef enum logic [3:0] {
    COLLECT,
    CELL_SUM,
    CELL_TOTAL,
    CELL_READ_FLAG,
    CELL_READ_OLD,
    CELL_WAIT,
    CELL_DIFF,
    CELL_FILTER,
    CELL_WRITE,
    CELL_DIVIDE,
    SYNC_SUM,
    SYNC_WRAP,
    REPORT
  } state_t;

  state_t state;
  state_t state_next;

  logic       take;
  logic       take_final;
  logic [5:0] sc_count;
  logic       report_taken;
  logic       pair_enable;
  logic       pair_clk;

  assign take         = ps_valid && ps_ready;
  assign report_taken = rec_valid && rec_ready;

  // The SC step ends after 8 codes of 8 offsets. A cell ends with offset 7 of block 31 on its last pass.
  assign take_final = (step == STEP_SC) ? sc_count == 6'd63
                                        : ps_tag[13] && ps_tag[4:0] == 5'd31 && ps_offset == 3'd7;

  assign pair_enable = take || step_begin || (state == REPORT && report_taken) || gate_open;

  clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (pair_enable),
    .scan_en  (scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_ready <= 1'b1;
      busy     <= 1'b0;
      sc_count <= 6'd0;
    end else begin
      if (take && take_final) begin
        ps_ready <= 1'b0;
      end else if (state == REPORT && report_taken) begin
        ps_ready <= 1'b1;
      end
      if (take) begin
        busy <= 1'b1;
      end else if (state == REPORT && report_taken) begin
        busy <= 1'b0;
      end
      if (step_begin) begin
        sc_count <= 6'd0;
      end else if (take && step == STEP_SC) begin
        sc_count <= sc_count + 6'd1;
      end
    end
  end

  logic        pair_valid;
  logic        pair_sc;
  logic        pair_final;
  logic [30:0] pair_energy;
  logic [2:0]  pair_code;
  logic [2:0]  pair_offset;
  logic [4:0]  pair_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= take;
    end
  end

  // The code index of an SC pair comes from its arrival order, so a second pass below 8 clusters continues
  // the count.
  always_ff @(posedge pair_clk) begin
    if (take) begin
      pair_sc     <= step == STEP_SC;
      pair_final  <= take_final;
      pair_energy <= ps_energy;
      pair_code   <= sc_count[5:3];
      pair_offset <= ps_offset;
      pair_block  <= ps_tag[4:0];
    end
  end

  // scrambling-code best, strictly greater in arrival order
  logic        sc_none;
  logic [30:0] sc_energy;
  logic [2:0]  sc_code;
  logic [2:0]  sc_offset;
  logic        sc_better;
  logic        sc_enable;
  logic        sc_clk;

  assign sc_better = pair_valid && pair_sc && (sc_none || pair_energy > sc_energy);
  assign sc_enable = sc_better || step_begin || gate_open;

  clock_gate u_sc_gate (
    .clk      (clk),
    .enable   (sc_enable),
    .scan_en  (scan_en),
    .gated_clk(sc_clk)
  );

  always_ff @(posedge sc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_none <= 1'b1;
    end else if (step_begin) begin
      sc_none <= 1'b1;
    end else if (sc_better) begin
      sc_none <= 1'b0;
    end
  end

  always_ff @(posedge sc_clk) begin
    if (sc_better) begin
      sc_energy <= pair_energy;
      sc_code   <= pair_code;
      sc_offset <= pair_offset;
    end
  end

  // path position T = (W + 8u + o) mod 76800
  logic        position_valid;
  logic        position_final;
  logic [16:0] position_raw;
  logic [30:0] position_energy;
  logic        insert_valid;
  logic        insert_final;
  logic [16:0] insert_pos;
  logic [30:0] insert_energy;
  logic        path_enable;
  logic        path_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      insert_valid   <= 1'b0;
    end else begin
      position_valid <= pair_valid && !pair_sc;
      insert_valid   <= position_valid;
    end
  end

  assign path_enable = (pair_valid && !pair_sc) || position_valid;

  clock_gate u_path_gate (
    .clk      (clk),
    .enable   (path_enable),
    .scan_en  (scan_en),
    .gated_clk(path_clk)
  );

  always_ff @(posedge path_clk) begin
    if (pair_valid && !pair_sc) begin
      position_raw    <= base_pos + {9'd0, pair_block, pair_offset};
      position_energy <= pair_energy;
      position_final  <= pair_final;
    end
    if (position_valid) begin
      insert_pos    <= (position_raw >= FRAME_HALVES) ? position_raw - FRAME_HALVES : position_raw;
      insert_energy <= position_energy;
      insert_final  <= position_final;
    end
  end

  // top-4 list, strongest first, ties kept in arrival order
  logic [30:0] list_energy [4];
  logic [16:0] list_pos    [4];
  logic [3:0]  list_used;
  logic [3:0]  not_smaller;
  logic        list_enable;
  logic        list_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      not_smaller[k] = list_used[k] && list_energy[k] >= insert_energy;
    end
  end

  assign list_enable = step_begin || (state == REPORT && report_taken) || (insert_valid && !(&not_smaller))
                    || gate_open;

  clock_gate u_list_gate (
    .clk      (clk),
    .enable   (list_enable),
    .scan_en  (scan_en),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_used <= 4'd0;
    end else if (step_begin || (state == REPORT && report_taken)) begin
      list_used <= 4'd0;
    end else if (insert_valid && !not_smaller[3]) begin
      list_used <= {list_used[2:0], 1'b1};
    end
  end

  always_ff @(posedge list_clk) begin
    if (insert_valid) begin
      if (!not_smaller[0]) begin
        list_energy[0] <= insert_energy;
        list_pos[0]    <= insert_pos;
      end
      for (int k = 1; k < 4; k++) begin
        if (!not_smaller[k] && not_smaller[k-1]) begin
          list_energy[k] <= insert_energy;
          list_pos[k]    <= insert_pos;
        end else if (!not_smaller[k]) begin
          list_energy[k] <= list_energy[k-1];
          list_pos[k]    <= list_pos[k-1];
        end
      end
    end
  end

  // cell result
  logic [31:0] sum_upper;
  logic [31:0] sum_lower;
  logic [31:0] rscp_total;
  logic [32:0] total_wide;
  logic        filter_valid;
  logic [31:0] filter_old;
  logic        flag_capture;
  logic        old_capture;
  logic [33:0] difference;
  logic [31:0] filtered;
  logic [2:0]  write_index;
  logic [4:0]  entry;
  logic        granted;
  logic        divide_start;
  logic        rscp_step;
  logic        divide_valid;
  logic [15:0] divide_quotient;
  logic [15:0] ecio;
  logic        ecio_ready;
  logic [4:0]  rscp_shift;
  logic        rscp_large;
  logic [15:0] rscp_code;
  logic [16:0] sync_raw;
  logic [16:0] sync_pos;
  logic [8:0]  sync_code;
  logic        result_enable;
  logic        result_clk;

  assign granted    = ps_cs && ps_grant;
  assign total_wide = {1'b0, sum_upper} + {1'b0, sum_lower};

  // result and record gate
  assign result_enable = (state == COLLECT && insert_valid && insert_final)
                      || state == CELL_SUM
                      || state == CELL_TOTAL
                      || state == CELL_DIFF
                      || state == CELL_FILTER
                      || flag_capture
                      || old_capture
                      || divide_start
                      || rscp_step
                      || divide_valid
                      || state == SYNC_SUM
                      || (state == CELL_DIVIDE && ecio_ready)
                      || state == SYNC_WRAP
                      || report_taken
                      || gate_open;

  clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_enable),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_comb begin
    state_next = state;
    case (state)
      COLLECT: begin
        if (insert_valid && insert_final) begin
          state_next = CELL_SUM;
        end else if (pair_valid && pair_sc && pair_final) begin
          state_next = SYNC_SUM;
        end
      end
      CELL_SUM:       state_next = CELL_TOTAL;
      CELL_TOTAL:     state_next = CELL_READ_FLAG;
      CELL_READ_FLAG: state_next = granted ? CELL_READ_OLD : CELL_READ_FLAG;
      CELL_READ_OLD:  state_next = granted ? CELL_WAIT : CELL_READ_OLD;
      CELL_WAIT:      state_next = old_capture ? CELL_DIFF : CELL_WAIT;
      CELL_DIFF:      state_next = CELL_FILTER;
      CELL_FILTER:    state_next = CELL_WRITE;
      CELL_WRITE:     state_next = (granted && write_index == 3'd5) ? CELL_DIVIDE : CELL_WRITE;
      CELL_DIVIDE:    state_next = ecio_ready ? REPORT : CELL_DIVIDE;
      SYNC_SUM:       state_next = SYNC_WRAP;
      SYNC_WRAP:      state_next = REPORT;
      REPORT:         state_next = report_taken ? COLLECT : REPORT;
      default:        state_next = COLLECT;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge result_clk) begin
    if (state == COLLECT && insert_valid && insert_final) begin
      entry <= cell_entry;
    end
    if (state == CELL_SUM) begin
      sum_upper <= (list_used[0] ? 32'(list_energy[0]) : 32'd0) + (list_used[1] ? 32'(list_energy[1]) : 32'd0);
      sum_lower <= (list_used[2] ? 32'(list_energy[2]) : 32'd0) + (list_used[3] ? 32'(list_energy[3]) : 32'd0);
    end
    if (state == CELL_TOTAL) begin
      rscp_total <= total_wide[32] ? 32'hFFFF_FFFF : total_wide[31:0];
    end
    if (state == CELL_DIFF) begin
      difference <= {2'b00, rscp_total} - {2'b00, filter_old};
    end
    if (state == CELL_FILTER) begin
      filtered <= filter_valid ? filter_old + difference[33:2] : rscp_total;
    end
  end

  // PS reads land one cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_capture <= 1'b0;
      old_capture  <= 1'b0;
    end else begin
      flag_capture <= granted && state == CELL_READ_FLAG;
      old_capture  <= granted && state == CELL_READ_OLD;
    end
  end

  always_ff @(posedge result_clk) begin
    if (flag_capture) begin
      filter_valid <= ps_rdata[0];
    end
    if (old_capture) begin
      filter_old <= ps_rdata;
    end
  end

  // PS requests held until granted
  logic [2:0] write_index_next;
  logic [2:0] write_word;

  assign write_index_next = (state == CELL_WRITE) ? (granted ? write_index + 3'd1 : write_index) : 3'd0;
  assign write_word       = write_index_next + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      ps_cs       <= 1'b0;
      ps_we       <= 1'b0;
    end else begin
      write_index <= write_index_next;
      ps_cs       <= state_next == CELL_READ_FLAG || state_next == CELL_READ_OLD || state_next == CELL_WRITE;
      ps_we       <= state_next == CELL_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    case (state_next)
      CELL_READ_FLAG: ps_addr <= {entry, 3'd6};
      CELL_READ_OLD:  ps_addr <= {entry, 3'd5};
      default:        ps_addr <= {entry, write_word};
    endcase
    case (write_index_next)
      3'd0, 3'd1, 3'd2, 3'd3: ps_wdata <= {list_energy[write_index_next[1:0]][30:16], list_pos[write_index_next[1:0]]};
      3'd4:                   ps_wdata <= filtered;
      default:                ps_wdata <= 32'd1;
    endcase
  end

  // Ec/Io, started once the filtered value is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      rscp_step    <= 1'b0;
    end else begin
      divide_start <= state == CELL_FILTER;
      rscp_step    <= divide_start;
    end
  end

  divider #(
    .DIVIDEND_W(38),
    .DIVISOR_W (21),
    .QUOTIENT_W(16)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (divide_start),
    .dividend ({filtered, 6'd0}),
    .divisor  (rssi_total),
    .out_valid(divide_valid),
    .quotient (divide_quotient)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecio_ready <= 1'b0;
    end else if (divide_start) begin
      ecio_ready <= 1'b0;
    end else if (divide_valid) begin
      ecio_ready <= 1'b1;
    end
  end

  always_ff @(posedge result_clk) begin
    if (divide_valid) begin
      ecio <= divide_quotient;
    end
  end

  // RSCP code: 11 significant bits and a 5-bit shift
  always_ff @(posedge result_clk) begin
    if (divide_start) begin
      rscp_large <= |filtered[31:11];
      rscp_shift <= 5'd0;
      for (int b = 11; b < 32; b++) begin
        if (filtered[b]) begin
          rscp_shift <= 5'(b - 10);
        end
      end
    end
    if (rscp_step) begin
      rscp_code <= rscp_large ? {rscp_shift, 11'(filtered >> rscp_shift)} : {5'd0, filtered[10:0]};
    end
  end

  // SYNC position T = (B + o*) mod 76800
  assign sync_pos = (sync_raw >= FRAME_HALVES) ? sync_raw - FRAME_HALVES : sync_raw;

  always_ff @(posedge result_clk) begin
    if (state == SYNC_SUM) begin
      sync_raw  <= base_pos + {14'd0, sc_offset};
      sync_code <= sc_group_base + {6'd0, sc_code};
    end
  end

  // records
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (state_next == REPORT && state != REPORT) begin
      rec_valid <= 1'b1;
    end else if (report_taken) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge result_clk) begin
    if (state == CELL_DIVIDE && ecio_ready) begin
      rec_data <= {TYPE_CELL, entry, list_pos[0], ecio, rscp_code, gap_seq_number};
    end else if (state == SYNC_WRAP) begin
      rec_data <= {TYPE_SYNC, sync_code, sync_pos, group, shift, sc_energy[30:7]};
    end
  end

endmodule
