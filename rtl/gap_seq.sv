module gap_seq #(
  parameter int NUM_CORR = 112
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gate_open,
  input  logic         gap_start_q,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,

  output logic         capture_arm,
  output logic         short_capture,
  input  logic         capturing,
  input  logic         capture_done,
  input  logic         capture_abort,
  input  logic [1:0]   abort_cause,
  input  logic [15:0]  stamp,
  input  logic [20:0]  rssi_total,
  input  logic         number_valid,
  input  logic         locked,
  input  logic [7:0]   frame_slip_count,
  input  logic [7:0]   misalign_count,
  input  logic [23:0]  high_water,
  input  logic [3:0]   overflow,
  input  logic [31:0]  reserved_count,

  output logic         pass_start,
  output logic [11:0]  first_chip,
  output logic [11:0]  last_chip,
  input  logic         pass_busy,
  output logic         word_read,
  output logic [11:0]  word_chip,
  input  logic         word_valid,
  input  logic [31:0]  word_data,

  output logic         cfg_valid,
  output logic [3:0]   cfg_cluster,
  output logic [119:0] cfg_data,
  input  logic         array_idle,
  input  logic         dump_overrun,

  output logic [1:0]   step,
  output logic         step_begin,
  output logic         step_end,
  output logic         st_restart,
  output logic [4:0]   st_exp_init,
  output logic [3:0]   cg_shift,
  output logic [3:0]   cg_slot,
  input  logic [4:0]   st_exp,
  input  logic         st_halve,
  input  logic [12:0]  peak_pos,
  input  logic [7:0]   peak_m,
  input  logic [14:0]  cg_seen,
  input  logic         energy_idle,
  output logic         host_read,
  output logic         host_cg,
  output logic [10:0]  host_addr,
  input  logic         host_valid,
  input  logic [31:0]  host_data,

  output logic         decide_start,
  input  logic         decide_done,
  input  logic [5:0]   group,
  input  logic [3:0]   shift,
  input  logic [12:0]  decision_pos,
  input  logic         decision_made,

  output logic [16:0]  base_pos,
  output logic [4:0]   cell_entry,
  output logic [8:0]   sc_group_base,
  output logic [5:0]   gap_seq_number,
  input  logic         measure_busy,

  output logic         ps_cs,
  output logic         ps_we,
  output logic [7:0]   ps_addr,
  output logic [31:0]  ps_wdata,
  input  logic [31:0]  ps_rdata,
  input  logic         measure_ps_cs,
  input  logic         measure_ps_we,
  input  logic [7:0]   measure_ps_addr,
  input  logic [31:0]  measure_ps_wdata,
  output logic         measure_ps_grant,

  input  logic         rq_room,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data
);

  localparam int NUM_CLUSTER = NUM_CORR / 16;
  localparam int ST_PASSES   = (640 + NUM_CLUSTER - 1) / NUM_CLUSTER;
  localparam int SSC_PASSES  = (6 + NUM_CLUSTER - 1) / NUM_CLUSTER;
  localparam int SC_PASSES   = (8 + NUM_CLUSTER - 1) / NUM_CLUSTER;
  localparam int PS_PASSES   = (32 + NUM_CLUSTER - 1) / NUM_CLUSTER;

  localparam logic [3:0]  LAST_CLUSTER = 4'(NUM_CLUSTER - 1);
  localparam logic [31:0] ID_VALUE     = 32'h5352_4348;

  localparam logic [1:0] STEP_ST  = 2'd0;
  localparam logic [1:0] STEP_SSC = 2'd1;
  localparam logic [1:0] STEP_SC  = 2'd2;
  localparam logic [1:0] STEP_PS  = 2'd3;

  localparam logic [3:0] RECORD_GAP   = 4'd4;
  localparam logic [3:0] RECORD_ERROR = 4'd5;
  localparam logic [3:0] RECORD_DONE  = 4'd6;
  localparam logic [3:0] CAUSE_OVERRUN      = 4'd3;
  localparam logic [3:0] CAUSE_DUMP_OVERRUN = 4'd4;

  // overrun records that may wait at once; a strobe beyond them writes no record
  localparam logic [7:0] OVERRUN_MAX = 8'd255;

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_CAPTURE,
    JOB_SEARCH,
    JOB_RECORDS
  } job_state_t;

  typedef enum logic [4:0] {
    SQ_IDLE,
    SQ_SETUP,
    SQ_ST_CHECK,
    SQ_SSC_CHECK,
    SQ_SSC_DIFF,
    SQ_SSC_SLOT,
    SQ_SSC_CHIPS,
    SQ_DECIDE_GAP,
    SQ_DECIDE,
    SQ_DECIDE_WAIT,
    SQ_SC_CHECK,
    SQ_SC_WINDOW_GO,
    SQ_SC_WINDOW,
    SQ_SC_STEPPER,
    SQ_PS_CHECK,
    SQ_CELL_WAIT,
    SQ_CONFIG,
    SQ_CHIPS,
    SQ_START,
    SQ_RUN,
    SQ_DRAIN,
    SQ_FINISH,
    SQ_REPORT
  } seq_state_t;

  typedef enum logic [3:0] {
    F_IDLE,
    F_READ,
    F_WAIT_MACRO,
    F_WAIT_DATA,
    F_CHECK,
    F_WINDOW,
    F_STEPPER,
    F_READY,
    F_NONE
  } fetch_state_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_PS_ISSUE,
    R_PS_WAIT_MACRO,
    R_PS_WAIT_DATA,
    R_CELL_WRITE,
    R_CAPTURE,
    R_ENERGY
  } reg_state_t;

  // control register
  logic        ctrl_enable;
  logic        ctrl_st_en;
  logic        ctrl_cg_en;
  logic        ctrl_sc_en;
  logic        ctrl_ps_en;
  logic [4:0]  ctrl_st_exp_init;
  logic [3:0]  ctrl_cg_shift;
  logic        ctrl_short;
  logic        restart_pending;
  logic [4:0]  restart_exp;
  logic        restart_go;
  logic        ctrl_write;

  // settings of the running job
  logic        run_short;
  logic        run_st_en;
  logic        run_cg_en;
  logic        run_sc_en;
  logic        run_ps_en;
  logic [3:0]  run_cg_shift;

  // job
  job_state_t  job_state;
  logic        arm_pending;
  logic [5:0]  seq_number;
  logic [15:0] stamp_q;
  logic [20:0] rssi_q;
  logic [31:0] cycle_count;
  logic [31:0] cycle_count_next;
  logic [31:0] search_cycles_q;
  logic        decision_valid;
  logic        peak_known;
  logic        busy;
  logic        accept;
  logic        search_go;

  // records
  logic        gap_pending;
  logic [5:0]  gap_record_seq;
  logic        abort_pending;
  logic [1:0]  abort_cause_q;
  logic        overrun_strobe;
  logic        overrun_pending;
  logic [7:0]  overrun_count;
  logic [7:0]  overrun_count_next;
  logic        job_records_left;
  logic        dump_pending;
  logic [5:0]  dump_seq;
  logic        dump_overrun_seen;
  logic        load_gap;
  logic        load_abort;
  logic        load_overrun;
  logic        load_dump;
  logic        load_done;
  logic        record_load;
  logic        rec_valid_q;
  logic [63:0] rec_data_q;

  // sequencer
  seq_state_t  seq_state;
  seq_state_t  seq_next;
  logic [1:0]  step_q;
  logic        step_begin_q;
  logic        step_end_q;
  logic        decide_start_q;
  logic        pass_start_q;
  logic [15:0] stamp_mod;
  logic [3:0]  stamp_div;
  logic [9:0]  block;
  logic [9:0]  unit;
  logic [9:0]  unit_limit;
  logic        unit_active;
  logic [6:0]  pass_index;
  logic [6:0]  pass_limit;
  logic        last_pass;
  logic [3:0]  cfg_index;
  logic [11:0] extent;
  logic [11:0] pass_min;
  logic [11:0] pass_max;
  logic [11:0] first_chip_q;
  logic [11:0] last_chip_q;
  logic        busy_seen;
  logic [2:0]  idle_count;
  logic        idle_cond;
  logic        drained;
  logic        fetch_kicked;
  logic        queue_room;
  logic [12:0] pstar;
  logic [11:0] slot_chip;
  logic [11:0] slot_chip_minus;
  logic [11:0] slot_chip_plus;
  logic [12:0] slot_diff;
  logic [12:0] slot_diff_q;
  logic [3:0]  slot_sum;
  logic [3:0]  cg_slot_q;
  logic [3:0]  cg_shift_q;
  logic [16:0] sc_position;
  logic [6:0]  shift_times_5;
  logic [16:0] base_pos_q;
  logic [4:0]  cell_entry_q;
  logic [8:0]  sc_group_base_q;
  logic        st_restart_q;
  logic [4:0]  st_exp_init_q;

  logic        setup_reduce;
  logic        group_begin;
  logic        cfg_write;
  logic        pass_next;
  logic        cell_switch;
  logic        sc_begin;
  logic        fetch_kick;
  logic        fetch_take;

  // configuration fields
  logic        cfg_valid_q;
  logic [3:0]  cfg_cluster_q;
  logic        cfg_active;
  logic [1:0]  cfg_mode;
  logic [11:0] cfg_base;
  logic        cfg_length;
  logic        cfg_chain;
  logic        cfg_phase;
  logic [17:0] cfg_x_start;
  logic [17:0] cfg_y_start;
  logic [17:0] cfg_x_zero;
  logic [15:0] cfg_frame_left;
  logic [15:0] cfg_tag;
  logic [11:0] next_base;
  logic        next_half;
  logic [1:0]  ssc_offset;

  // window arithmetic, shared by the scrambling-code step and the cell fetch
  logic [2:0]  win_stage;
  logic        win_busy;
  logic        win_go;
  logic        win_go_sc;
  logic [16:0] win_pos;
  logic [17:0] win_diff;
  logic [17:0] win_up;
  logic [17:0] win_down;
  logic [16:0] win_w;
  logic [16:0] win_phase_raw;
  logic [15:0] win_phase;
  logic [15:0] win_frame_left;

  // cell fetch
  fetch_state_t fetch_state;
  logic [4:0]  scan_entry;
  logic [26:0] entry_q;
  logic        fetch_ps_go;
  logic        fetch_window_go;
  logic        fetch_stepper_go;

  // code stepper
  logic        stepper_start;
  logic [12:0] stepper_code;
  logic        stepper_advance;
  logic        stepper_busy;
  logic [17:0] stepper_x;
  logic [17:0] stepper_y;
  logic [17:0] stepper_x_zero;
  logic        sc_stepper_go;

  // path-state port, this side
  logic        gps_cs;
  logic        gps_we;
  logic [7:0]  gps_addr;
  logic [31:0] gps_wdata;

  // register access
  reg_state_t  reg_state;
  logic [2:0]  reg_count;
  logic        reg_ack_q;
  logic        reg_error_q;
  logic        refused;
  logic        refusal;
  logic        status_write;
  logic [31:0] reg_rdata_q;
  logic        word_read_q;
  logic        host_read_q;
  logic        reg_ps_req;
  logic        reg_ps_we;
  logic [7:0]  reg_ps_addr;
  logic [31:0] reg_ps_wdata;
  logic        addr_low;
  logic        addr_cell;
  logic        addr_rscp;
  logic        addr_capture;
  logic        addr_path;
  logic        addr_cg;
  logic        addr_st;
  logic [4:0]  path_entry;
  logic [2:0]  path_word;
  logic [3:0]  addr_index;
  logic [31:0] read_word;

  // clock gates
  logic        register_enable;
  logic        register_clk;
  logic        job_enable;
  logic        job_clk;
  logic        count_enable;
  logic        count_clk;
  logic        step_enable;
  logic        step_clk;
  logic        pass_enable;
  logic        pass_clk;
  logic        window_enable;
  logic        window_clk;
  logic        fetch_enable;
  logic        fetch_clk;
  logic        port_enable;
  logic        port_clk;

  assign busy           = (job_state != JOB_IDLE);
  assign accept         = gap_start_q && ctrl_enable && !busy;
  assign overrun_strobe = gap_start_q && ctrl_enable && busy;
  assign search_go      = (job_state == JOB_CAPTURE) && capture_done && !capture_abort && !run_short;

  // register decode
  assign addr_index   = reg_addr[5:2];
  assign addr_low     = (reg_addr[15:6] == 10'd0);
  assign addr_cell    = (reg_addr[15:7] == 9'd2);
  assign addr_rscp    = (reg_addr[15:7] == 9'd4);
  assign addr_capture = (reg_addr[15:14] == 2'b01) && (reg_addr[13:12] != 2'b11);
  assign addr_path    = (reg_addr[15:8] >= 8'h03) && (reg_addr[15:8] <= 8'h06) && !reg_addr[4];
  assign addr_cg      = (reg_addr[15:10] == 6'b011100) && (reg_addr[9:6] != 4'hF);
  assign addr_st      = (reg_addr[15:13] == 3'b100) && (reg_addr[12:10] <= 3'd4);

  // a request that the register file answers with ERROR, as the branches of the register access decide it
  assign status_write = reg_write && addr_low && (addr_index == 4'd2);
  assign ctrl_write   = (reg_state == R_IDLE) && reg_req && reg_write && addr_low && (addr_index == 4'd1);

  always_comb begin
    if (reg_write) begin
      refusal = !(addr_low && addr_index == 4'd1) && !(addr_cell && !busy) && !status_write;
    end else begin
      refusal = !(addr_low && addr_index <= 4'd11) && !(addr_cell || addr_rscp || (addr_path && !busy))
                && !(addr_capture && !busy) && !((addr_cg || addr_st) && !busy);
    end
  end

  // path word 1 + p of entry e at 0x0300 + 32e + 4p
  assign path_entry = {reg_addr[9:8] + 2'd1, reg_addr[7:5]};
  assign path_word  = {1'b0, reg_addr[3:2]} + 3'd1;

  always_comb begin
    case (addr_index)
      4'd0:    read_word = ID_VALUE;
      4'd1:    read_word = {11'd0, ctrl_short, ctrl_cg_shift, 3'd0, ctrl_st_exp_init, 3'd0,
                            ctrl_ps_en, ctrl_sc_en, ctrl_cg_en, ctrl_st_en, ctrl_enable};
      4'd2:    read_word = {1'b0, cg_seen, 9'd0, refused, decision_valid, number_valid, locked,
                            (job_state == JOB_SEARCH), capturing, busy};
      4'd3:    read_word = {peak_m, 3'd0, peak_pos, 2'd0, st_halve, st_exp};
      4'd4:    read_word = {decision_valid, &cg_seen, 1'b0, decision_pos, 4'd0, shift, 2'd0, group};
      4'd5:    read_word = search_cycles_q;
      4'd6:    read_word = {10'd0, gap_record_seq, stamp_q};
      4'd7:    read_word = {11'd0, rssi_q};
      4'd8:    read_word = {frame_slip_count, misalign_count, reserved_count[7:0], 1'b0, overflow[0], high_water[5:0]};
      4'd9:    read_word = {frame_slip_count, misalign_count, reserved_count[15:8], 1'b0, overflow[1], high_water[11:6]};
      4'd10:   read_word = {frame_slip_count, misalign_count, reserved_count[23:16], 1'b0, overflow[2], high_water[17:12]};
      4'd11:   read_word = {frame_slip_count, misalign_count, reserved_count[31:24], 1'b0, overflow[3], high_water[23:18]};
      default: read_word = 32'd0;
    endcase
  end

  // register access requests on the path-state port
  always_comb begin
    reg_ps_req   = 1'b0;
    reg_ps_we    = 1'b0;
    reg_ps_addr  = {reg_addr[6:2], 3'd0};
    reg_ps_wdata = 32'd0;
    if (reg_state == R_PS_ISSUE) begin
      reg_ps_req  = 1'b1;
      reg_ps_addr = {reg_addr[6:2], addr_rscp ? 3'd5 : 3'd0};
      if (addr_path) begin
        reg_ps_addr = {path_entry, path_word};
      end
    end
    if (reg_state == R_CELL_WRITE) begin
      reg_ps_req  = 1'b1;
      reg_ps_we   = 1'b1;
      reg_ps_addr = {reg_addr[6:2], reg_count};
      if (reg_count == 3'd0) begin
        reg_ps_wdata = {5'd0, reg_wdata[26:0]};
      end
    end
  end

  // record selection, one at a time. A job stays busy until its GAP or abort record and every overrun record of a
  // strobe during it are loaded, so these records carry the running gap's number.
  assign overrun_pending = (overrun_count != 8'd0);
  assign load_gap     = !rec_valid_q && gap_pending;
  assign load_abort   = !rec_valid_q && !gap_pending && abort_pending;
  assign load_overrun = !rec_valid_q && !gap_pending && !abort_pending && overrun_pending;
  assign load_dump    = !rec_valid_q && !gap_pending && !abort_pending && !overrun_pending && dump_pending;
  assign load_done    = !rec_valid_q && !gap_pending && !abort_pending && !overrun_pending && !dump_pending
                        && (seq_state == SQ_REPORT);
  assign record_load  = load_gap || load_abort || load_overrun || load_dump || load_done;

  // waiting overrun records: one more for each strobe while busy, up to OVERRUN_MAX, one less for each load
  always_comb begin
    overrun_count_next = overrun_count;
    if (overrun_strobe && !load_overrun && overrun_count != OVERRUN_MAX) begin
      overrun_count_next = overrun_count + 8'd1;
    end
    if (load_overrun && !overrun_strobe) begin
      overrun_count_next = overrun_count - 8'd1;
    end
  end

  // a record of the job that still waits after this cycle keeps the job busy
  assign job_records_left = (gap_pending && !load_gap) || (abort_pending && !load_abort)
                            || (overrun_count_next != 8'd0);

  assign cycle_count_next = cycle_count + 32'd1;

  // per-step constants
  always_comb begin
    case (step_q)
      STEP_ST: begin
        unit_limit = 10'd640;
        pass_limit = 7'(ST_PASSES - 1);
        extent     = 12'd258;
      end
      STEP_SSC: begin
        unit_limit = 10'd6;
        pass_limit = 7'(SSC_PASSES - 1);
        extent     = 12'd255;
      end
      STEP_SC: begin
        unit_limit = 10'd8;
        pass_limit = 7'(SC_PASSES - 1);
        extent     = 12'd2050;
      end
      default: begin
        unit_limit = 10'd32;
        pass_limit = 7'(PS_PASSES - 1);
        extent     = 12'd2050;
      end
    endcase
  end

  assign unit_active = (unit < unit_limit);
  assign last_pass   = (pass_index == pass_limit);

  // slot-code positions P* - 1, P*, P* + 1 for SSC units 0-1, 2-3 and 4-5
  assign ssc_offset = unit[2:1];
  assign next_half  = pstar[0] ^ (ssc_offset != 2'd1);

  always_comb begin
    case (step_q)
      STEP_ST: begin
        next_base = {unit, 2'b00};
      end
      STEP_SSC: begin
        next_base = slot_chip;
        if (!pstar[0] && ssc_offset == 2'd0) begin
          next_base = slot_chip_minus;
        end
        if (pstar[0] && ssc_offset == 2'd2) begin
          next_base = slot_chip_plus;
        end
      end
      STEP_SC: begin
        next_base = 12'd0;
      end
      default: begin
        next_base = {5'd0, unit[4:0], 2'b00};
      end
    endcase
  end

  // a step or cell is drained once this holds for four cycles in a row, which covers the hand-over
  // of the last dump from the array to energy and of the last pair from energy to measure
  assign idle_cond = array_idle && energy_idle && !measure_busy && !pass_busy;
  assign drained   = (idle_count == 3'd4);

  assign slot_diff     = {1'b0, pstar[12:1]} - {1'b0, stamp_mod[11:0]};
  assign slot_sum      = stamp_div + {3'd0, slot_diff_q[12]};
  assign shift_times_5 = {1'b0, shift, 2'b00} + {3'd0, shift};

  // sequencer next state and strobes
  always_comb begin
    seq_next      = seq_state;
    setup_reduce  = 1'b0;
    group_begin   = 1'b0;
    cfg_write     = 1'b0;
    pass_next     = 1'b0;
    cell_switch   = 1'b0;
    sc_begin      = 1'b0;
    fetch_kick    = 1'b0;
    fetch_take    = 1'b0;
    win_go_sc     = 1'b0;
    sc_stepper_go = 1'b0;
    case (seq_state)
      SQ_IDLE: begin
        if (search_go) begin
          seq_next = SQ_SETUP;
        end
      end
      SQ_SETUP: begin
        if (stamp_mod[15:9] >= 7'd5) begin
          setup_reduce = 1'b1;
        end else begin
          seq_next   = SQ_ST_CHECK;
          fetch_kick = run_ps_en && !run_sc_en;
        end
      end
      SQ_ST_CHECK: begin
        if (run_st_en) begin
          seq_next    = SQ_CONFIG;
          group_begin = 1'b1;
        end else begin
          seq_next = SQ_SSC_CHECK;
        end
      end
      SQ_SSC_CHECK: begin
        if (run_cg_en && peak_known) begin
          seq_next = SQ_SSC_DIFF;
        end else begin
          seq_next = SQ_SC_CHECK;
        end
      end
      SQ_SSC_DIFF: begin
        seq_next = SQ_SSC_SLOT;
      end
      SQ_SSC_SLOT: begin
        seq_next = SQ_SSC_CHIPS;
      end
      SQ_SSC_CHIPS: begin
        seq_next    = SQ_CONFIG;
        group_begin = 1'b1;
      end
      SQ_DECIDE_GAP: begin
        seq_next = SQ_DECIDE;
      end
      SQ_DECIDE: begin
        seq_next = SQ_DECIDE_WAIT;
      end
      SQ_DECIDE_WAIT: begin
        if (decide_done) begin
          seq_next = SQ_SC_CHECK;
        end
      end
      SQ_SC_CHECK: begin
        if (run_sc_en && decision_valid) begin
          seq_next = SQ_SC_WINDOW_GO;
        end else begin
          seq_next = SQ_PS_CHECK;
        end
      end
      SQ_SC_WINDOW_GO: begin
        seq_next  = SQ_SC_WINDOW;
        win_go_sc = 1'b1;
      end
      SQ_SC_WINDOW: begin
        if (!win_busy) begin
          seq_next      = SQ_SC_STEPPER;
          sc_stepper_go = 1'b1;
        end
      end
      SQ_SC_STEPPER: begin
        if (!stepper_busy) begin
          seq_next    = SQ_CONFIG;
          group_begin = 1'b1;
          sc_begin    = 1'b1;
        end
      end
      SQ_PS_CHECK: begin
        if (run_ps_en) begin
          seq_next   = SQ_CELL_WAIT;
          fetch_kick = !fetch_kicked;
        end else begin
          seq_next = SQ_FINISH;
        end
      end
      SQ_CELL_WAIT: begin
        if (fetch_state == F_NONE) begin
          seq_next = SQ_DRAIN;
        end else if (fetch_state == F_READY && drained && queue_room) begin
          seq_next    = SQ_CONFIG;
          group_begin = 1'b1;
          cell_switch = 1'b1;
          fetch_take  = 1'b1;
        end
      end
      SQ_CONFIG: begin
        cfg_write = 1'b1;
        if (cfg_index == LAST_CLUSTER) begin
          seq_next = SQ_CHIPS;
        end
      end
      SQ_CHIPS: begin
        seq_next = SQ_START;
      end
      SQ_START: begin
        seq_next   = SQ_RUN;
        // the stepper serves the scrambling-code loads first, so the first cell is fetched from here on
        fetch_kick = (step_q == STEP_SC) && last_pass && run_ps_en;
      end
      SQ_RUN: begin
        if (busy_seen && !pass_busy) begin
          if (!last_pass) begin
            seq_next  = SQ_CONFIG;
            pass_next = 1'b1;
          end else if (step_q == STEP_PS) begin
            seq_next = SQ_CELL_WAIT;
          end else begin
            seq_next = SQ_DRAIN;
          end
        end
      end
      SQ_DRAIN: begin
        if (drained) begin
          case (step_q)
            STEP_ST:  seq_next = SQ_SSC_CHECK;
            STEP_SSC: seq_next = SQ_DECIDE_GAP;
            STEP_SC:  seq_next = SQ_PS_CHECK;
            default:  seq_next = SQ_FINISH;
          endcase
        end
      end
      SQ_FINISH: begin
        if (drained) begin
          seq_next = SQ_REPORT;
        end
      end
      SQ_REPORT: begin
        if (load_done) begin
          seq_next = SQ_IDLE;
        end
      end
      default: begin
        seq_next = SQ_IDLE;
      end
    endcase
  end

  // window and stepper requests
  assign win_go           = win_go_sc || fetch_window_go;
  assign win_busy         = (win_stage != 3'd0);
  assign win_pos          = win_go_sc ? sc_position : entry_q[26:10];
  assign fetch_ps_go      = (fetch_state == F_READ) && !reg_ps_req;
  assign fetch_window_go  = (fetch_state == F_CHECK) && entry_q[0];
  assign fetch_stepper_go = (fetch_state == F_WINDOW) && !win_busy;
  assign stepper_start    = sc_stepper_go || fetch_stepper_go;
  assign stepper_code     = sc_stepper_go ? {group, 7'd0} : {entry_q[9:1], 4'd0};
  assign stepper_advance  = cfg_write && (step_q == STEP_SC);

  code_stepper u_code_stepper (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gate_open(gate_open),
    .start    (stepper_start),
    .code     (stepper_code),
    .phase    (win_phase),
    .advance  (stepper_advance),
    .busy     (stepper_busy),
    .x_state  (stepper_x),
    .y_state  (stepper_y),
    .x_zero   (stepper_x_zero)
  );

  // a restart waits for the running search to end
  assign restart_go = restart_pending && (job_state != JOB_SEARCH);

  // clock gates

  // open also for the cycle that clears an acknowledge or read strobe
  assign register_enable = reg_req || (reg_state != R_IDLE) || reg_ack_q || word_read_q || host_read_q || restart_go;

  assign job_enable = (gap_start_q && ctrl_enable) || arm_pending || (job_state == JOB_RECORDS)
                      || ((job_state == JOB_CAPTURE) && (capture_done || capture_abort))
                      || record_load || (rec_valid_q && rec_ready) || (dump_overrun && !dump_overrun_seen);

  assign count_enable = search_go || (job_state == JOB_SEARCH);

  assign step_enable = search_go || setup_reduce || sc_begin || restart_go
                       || (seq_state == SQ_ST_CHECK) || (seq_state == SQ_SSC_CHECK) || (seq_state == SQ_SSC_DIFF)
                       || (seq_state == SQ_SSC_SLOT) || (seq_state == SQ_SSC_CHIPS) || (seq_state == SQ_SC_CHECK)
                       || (seq_state == SQ_PS_CHECK) || ((seq_state == SQ_DRAIN) && drained)
                       || ((seq_state == SQ_DECIDE_WAIT) && decide_done);

  assign pass_enable = group_begin || cfg_write || pass_next || (seq_state == SQ_CHIPS);

  assign window_enable = win_go || win_busy;

  assign fetch_enable = fetch_kick || fetch_ps_go || (fetch_state == F_WAIT_MACRO) || (fetch_state == F_WAIT_DATA)
                        || (fetch_state == F_CHECK) || fetch_stepper_go || ((fetch_state == F_STEPPER) && !stepper_busy)
                        || fetch_take || ((seq_state == SQ_IDLE) && (fetch_state != F_IDLE));

  // the port registers load in every cycle, and between requests only a new scan_entry changes them
  assign port_enable = reg_ps_req || fetch_ps_go || gps_we || (gps_addr != {scan_entry, 3'd0})
                       || (gps_wdata != 32'd0);

  clock_gate u_register_gate (
    .clk      (clk),
    .enable   (register_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(register_clk)
  );

  clock_gate u_job_gate (
    .clk      (clk),
    .enable   (job_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(job_clk)
  );

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (count_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  clock_gate u_step_gate (
    .clk      (clk),
    .enable   (step_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(step_clk)
  );

  clock_gate u_pass_gate (
    .clk      (clk),
    .enable   (pass_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(pass_clk)
  );

  clock_gate u_window_gate (
    .clk      (clk),
    .enable   (window_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   (fetch_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(fetch_clk)
  );

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_enable),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  // strobes and per-cycle state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_arm       <= 1'b0;
      st_restart_q      <= 1'b0;
      dump_overrun_seen <= 1'b0;
      seq_state         <= SQ_IDLE;
      step_begin_q      <= 1'b0;
      step_end_q        <= 1'b0;
      decide_start_q    <= 1'b0;
      pass_start_q      <= 1'b0;
      cfg_valid_q       <= 1'b0;
      busy_seen         <= 1'b0;
      idle_count        <= 3'd0;
      fetch_kicked      <= 1'b0;
      queue_room        <= 1'b0;
      gps_cs            <= 1'b0;
    end else begin
      capture_arm    <= 1'b0;
      st_restart_q   <= 1'b0;
      step_begin_q   <= 1'b0;
      step_end_q     <= 1'b0;
      decide_start_q <= 1'b0;
      pass_start_q   <= 1'b0;
      cfg_valid_q    <= 1'b0;

      dump_overrun_seen <= dump_overrun;

      // a capture-window read accepted with the strobe has its address in the macro one cycle before the
      // capture takes the macros over, so the arm does not wait for the read
      if (arm_pending) begin
        capture_arm <= 1'b1;
      end

      if (restart_go) begin
        st_restart_q <= 1'b1;
      end

      // sequencer
      seq_state  <= seq_next;
      queue_room <= rq_room;
      idle_count <= idle_cond ? (drained ? 3'd4 : idle_count + 3'd1) : 3'd0;

      if (seq_state == SQ_IDLE) begin
        fetch_kicked <= 1'b0;
      end
      if (fetch_kick) begin
        fetch_kicked <= 1'b1;
      end

      if (seq_state == SQ_PS_CHECK && run_ps_en) begin
        step_begin_q <= 1'b1;
      end
      if (group_begin && !cell_switch) begin
        step_begin_q <= 1'b1;
      end
      if (cfg_write) begin
        cfg_valid_q <= 1'b1;
      end
      if (seq_state == SQ_CHIPS) begin
        pass_start_q <= 1'b1;
      end
      if (seq_state == SQ_START) begin
        busy_seen <= 1'b0;
      end
      if (seq_state == SQ_RUN && pass_busy) begin
        busy_seen <= 1'b1;
      end
      if (seq_state == SQ_DRAIN && drained) begin
        step_end_q <= 1'b1;
      end
      if (seq_state == SQ_DECIDE) begin
        decide_start_q <= 1'b1;
      end

      // path-state port, register access first
      gps_cs <= reg_ps_req || fetch_ps_go;
    end
  end

  // register access
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable      <= 1'b0;
      ctrl_st_en       <= 1'b0;
      ctrl_cg_en       <= 1'b0;
      ctrl_sc_en       <= 1'b0;
      ctrl_ps_en       <= 1'b0;
      ctrl_st_exp_init <= 5'd0;
      ctrl_cg_shift    <= 4'd0;
      ctrl_short       <= 1'b0;
      restart_pending  <= 1'b0;
      restart_exp      <= 5'd0;
      st_exp_init_q    <= 5'd0;
      reg_state        <= R_IDLE;
      reg_count        <= 3'd0;
      reg_ack_q        <= 1'b0;
      reg_error_q      <= 1'b0;
      word_read_q      <= 1'b0;
      host_read_q      <= 1'b0;
    end else begin
      reg_ack_q   <= 1'b0;
      word_read_q <= 1'b0;
      host_read_q <= 1'b0;

      // a restart loads the exponent of its own write; one written in the cycle in which the last goes follows it
      if (restart_go) begin
        restart_pending <= 1'b0;
        st_exp_init_q   <= restart_exp;
      end

      case (reg_state)
        R_IDLE: begin
          if (reg_req) begin
            reg_error_q <= 1'b0;
            if (ctrl_write) begin
              ctrl_enable      <= reg_wdata[0];
              ctrl_st_en       <= reg_wdata[1];
              ctrl_cg_en       <= reg_wdata[2];
              ctrl_sc_en       <= reg_wdata[3];
              ctrl_ps_en       <= reg_wdata[4];
              ctrl_st_exp_init <= reg_wdata[12:8];
              ctrl_cg_shift    <= reg_wdata[19:16];
              ctrl_short       <= reg_wdata[20];
              if (reg_wdata[31]) begin
                restart_pending <= 1'b1;
                restart_exp     <= reg_wdata[12:8];
              end
              reg_ack_q <= 1'b1;
            end else if (reg_write && addr_cell && !busy) begin
              reg_state <= R_CELL_WRITE;
              reg_count <= 3'd0;
            end else if (status_write) begin
              reg_ack_q <= 1'b1;
            end else if (reg_write) begin
              reg_ack_q   <= 1'b1;
              reg_error_q <= 1'b1;
            end else if (addr_low && addr_index <= 4'd11) begin
              reg_ack_q <= 1'b1;
            end else if (addr_cell || addr_rscp || (addr_path && !busy)) begin
              reg_state <= R_PS_ISSUE;
            end else if (addr_capture && !busy) begin
              reg_state   <= R_CAPTURE;
              word_read_q <= 1'b1;
            end else if ((addr_cg || addr_st) && !busy) begin
              reg_state   <= R_ENERGY;
              host_read_q <= 1'b1;
            end else begin
              reg_ack_q   <= 1'b1;
              reg_error_q <= 1'b1;
            end
          end
        end
        R_PS_ISSUE: begin
          reg_state <= R_PS_WAIT_MACRO;
        end
        R_PS_WAIT_MACRO: begin
          reg_state <= R_PS_WAIT_DATA;
        end
        R_PS_WAIT_DATA: begin
          reg_state <= R_IDLE;
          reg_ack_q <= 1'b1;
        end
        R_CELL_WRITE: begin
          reg_count <= reg_count + 3'd1;
          if (reg_count == 3'd6) begin
            reg_state <= R_IDLE;
            reg_ack_q <= 1'b1;
          end
        end
        R_CAPTURE: begin
          if (word_valid) begin
            reg_state <= R_IDLE;
            reg_ack_q <= 1'b1;
          end
        end
        R_ENERGY: begin
          if (host_valid) begin
            reg_state <= R_IDLE;
            reg_ack_q <= 1'b1;
          end
        end
        default: begin
          reg_state <= R_IDLE;
        end
      endcase
    end
  end

  // refused-transfer flag: set by a request that the register file answers with ERROR, cleared by a STATUS write with
  // bit 6 set; it changes only in the cycle in which the register file takes a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (reg_state == R_IDLE && reg_req) begin
      if (refusal) begin
        refused <= 1'b1;
      end else if (status_write && reg_wdata[6]) begin
        refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (reg_state == R_IDLE && reg_req) begin
      reg_rdata_q <= read_word;
    end
    if (reg_state == R_PS_WAIT_DATA) begin
      reg_rdata_q <= ps_rdata;
    end
    if (reg_state == R_CAPTURE && word_valid) begin
      reg_rdata_q <= word_data;
    end
    if (reg_state == R_ENERGY && host_valid) begin
      reg_rdata_q <= host_data;
    end
  end

  // job and records
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_short       <= 1'b0;
      run_st_en       <= 1'b0;
      run_cg_en       <= 1'b0;
      run_sc_en       <= 1'b0;
      run_ps_en       <= 1'b0;
      run_cg_shift    <= 4'd0;
      job_state       <= JOB_IDLE;
      arm_pending     <= 1'b0;
      seq_number      <= 6'd0;
      stamp_q         <= 16'd0;
      rssi_q          <= 21'd0;
      search_cycles_q <= 32'd0;
      gap_pending     <= 1'b0;
      gap_record_seq  <= 6'd0;
      abort_pending   <= 1'b0;
      abort_cause_q   <= 2'd0;
      overrun_count   <= 8'd0;
      dump_pending    <= 1'b0;
      dump_seq        <= 6'd0;
      rec_valid_q     <= 1'b0;
    end else begin
      // records
      if (rec_valid_q && rec_ready) begin
        rec_valid_q <= 1'b0;
      end
      if (record_load) begin
        rec_valid_q <= 1'b1;
      end
      if (load_gap) begin
        gap_pending <= 1'b0;
      end
      if (load_abort) begin
        abort_pending <= 1'b0;
      end
      overrun_count <= overrun_count_next;
      if (load_dump) begin
        dump_pending <= 1'b0;
      end

      if (dump_overrun && !dump_overrun_seen) begin
        dump_pending <= 1'b1;
        dump_seq     <= seq_number;
      end

      // job control: the job takes short_capture, the step enables and cg_shift at its accepted strobe
      if (accept) begin
        arm_pending  <= 1'b1;
        run_short    <= ctrl_short;
        run_st_en    <= ctrl_st_en;
        run_cg_en    <= ctrl_cg_en;
        run_sc_en    <= ctrl_sc_en;
        run_ps_en    <= ctrl_ps_en;
        run_cg_shift <= ctrl_cg_shift;
        seq_number   <= seq_number + 6'd1;
        job_state    <= JOB_CAPTURE;
      end

      if (arm_pending) begin
        arm_pending <= 1'b0;
      end

      case (job_state)
        JOB_CAPTURE: begin
          if (capture_abort) begin
            abort_pending <= 1'b1;
            abort_cause_q <= abort_cause;
            job_state     <= JOB_RECORDS;
          end else if (capture_done) begin
            gap_pending    <= 1'b1;
            gap_record_seq <= seq_number;
            stamp_q        <= stamp;
            rssi_q         <= rssi_total;
            job_state      <= run_short ? JOB_RECORDS : JOB_SEARCH;
          end
        end
        JOB_SEARCH: begin
          if (load_done) begin
            job_state       <= job_records_left ? JOB_RECORDS : JOB_IDLE;
            search_cycles_q <= cycle_count_next;
          end
        end
        // the job ends at the edge at which the last of its waiting records is loaded
        JOB_RECORDS: begin
          if (!job_records_left) begin
            job_state <= JOB_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge job_clk) begin
    if (load_gap) begin
      rec_data_q <= {RECORD_GAP, stamp_q, rssi_q, gap_record_seq, 17'd0};
    end
    if (load_abort) begin
      rec_data_q <= {RECORD_ERROR, 2'd0, abort_cause_q, seq_number, 50'd0};
    end
    if (load_overrun) begin
      rec_data_q <= {RECORD_ERROR, CAUSE_OVERRUN, seq_number, 50'd0};
    end
    if (load_dump) begin
      rec_data_q <= {RECORD_ERROR, CAUSE_DUMP_OVERRUN, dump_seq, 50'd0};
    end
    if (load_done) begin
      rec_data_q <= {RECORD_DONE, seq_number, 22'd0, cycle_count_next};
    end
  end

  // search cycle count
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
    end else if (search_go) begin
      cycle_count <= 32'd0;
    end else if (job_state == JOB_SEARCH) begin
      cycle_count <= cycle_count_next;
    end
  end

  // step state
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= STEP_ST;
      cg_slot_q      <= 4'd0;
      cg_shift_q     <= 4'd0;
      peak_known     <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      if (restart_go) begin
        decision_valid <= 1'b0;
      end

      if (seq_state == SQ_ST_CHECK) begin
        step_q <= STEP_ST;
      end
      if (seq_state == SQ_SSC_SLOT) begin
        step_q     <= STEP_SSC;
        cg_slot_q  <= (slot_sum == 4'd15) ? 4'd0 : slot_sum;
        cg_shift_q <= run_cg_shift;
      end
      if (sc_begin) begin
        step_q <= STEP_SC;
      end
      if (seq_state == SQ_PS_CHECK && run_ps_en) begin
        step_q <= STEP_PS;
      end
      if (seq_state == SQ_DRAIN && drained && step_q == STEP_ST) begin
        peak_known <= 1'b1;
      end
      if (seq_state == SQ_DECIDE_WAIT && decide_done && decision_made) begin
        decision_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    // stamp reduction modulo one slot
    if (search_go) begin
      stamp_mod <= stamp;
      stamp_div <= 4'd0;
    end else if (setup_reduce) begin
      stamp_mod[15:9] <= stamp_mod[15:9] - 7'd5;
      stamp_div       <= stamp_div + 4'd1;
    end

    // slot-code positions
    if (seq_state == SQ_SSC_CHECK) begin
      pstar <= peak_pos;
    end
    if (seq_state == SQ_SSC_DIFF) begin
      slot_diff_q <= slot_diff;
    end
    if (seq_state == SQ_SSC_SLOT) begin
      slot_chip <= slot_diff_q[12] ? slot_diff_q[11:0] + 12'd2560 : slot_diff_q[11:0];
    end
    if (seq_state == SQ_SSC_CHIPS) begin
      slot_chip_minus <= (slot_chip == 12'd0) ? 12'd2559 : slot_chip - 12'd1;
      slot_chip_plus  <= (slot_chip == 12'd2559) ? 12'd0 : slot_chip + 12'd1;
    end

    // scrambling-code frame offset t* x 5120 + P*
    if (seq_state == SQ_SC_CHECK) begin
      sc_position <= {shift_times_5 + {4'd0, decision_pos[12:10]}, decision_pos[9:0]};
    end
  end

  // passes and cluster configuration
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit            <= 10'd0;
      pass_index      <= 7'd0;
      cfg_index       <= 4'd0;
      base_pos_q      <= 17'd0;
      cell_entry_q    <= 5'd0;
      sc_group_base_q <= 9'd0;
    end else begin
      if (sc_begin) begin
        base_pos_q      <= win_w;
        sc_group_base_q <= {group, 3'd0};
      end
      if (cell_switch) begin
        base_pos_q   <= win_w;
        cell_entry_q <= scan_entry;
      end

      if (group_begin) begin
        unit       <= 10'd0;
        pass_index <= 7'd0;
        cfg_index  <= 4'd0;
      end
      if (cfg_write) begin
        unit      <= unit + 10'd1;
        cfg_index <= (cfg_index == LAST_CLUSTER) ? 4'd0 : cfg_index + 4'd1;
      end
      if (pass_next) begin
        pass_index <= pass_index + 7'd1;
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (group_begin) begin
      block <= stamp_mod[11:2];
    end else if (cfg_write) begin
      block <= (block == 10'd639) ? 10'd0 : block + 10'd1;
    end

    // configuration word of the next cluster
    if (cfg_write) begin
      cfg_cluster_q <= cfg_index;
      cfg_active    <= unit_active;
      cfg_mode      <= step_q[1] ? 2'd2 : {1'b0, step_q[0]};
      cfg_base      <= next_base;
      cfg_length    <= step_q[1];
      cfg_chain     <= unit[0];
      cfg_phase     <= next_half;
      cfg_tag       <= {step_q, last_pass, 3'd0, (step_q == STEP_ST) ? block : unit};
    end
    if (cfg_write && step_q == STEP_SC) begin
      cfg_x_start <= stepper_x;
      cfg_y_start <= stepper_y;
      cfg_x_zero  <= stepper_x_zero;
    end
    // these fields stay for every pass of a cell
    if (cell_switch) begin
      cfg_x_start <= stepper_x;
      cfg_y_start <= stepper_y;
      cfg_x_zero  <= stepper_x_zero;
    end
    if (cell_switch || sc_begin) begin
      cfg_frame_left <= win_frame_left;
    end

    // chips of the pass
    if (cfg_write && cfg_index == 4'd0) begin
      pass_min <= next_base;
      pass_max <= next_base;
    end else if (cfg_write && unit_active) begin
      if (next_base < pass_min) begin
        pass_min <= next_base;
      end
      if (next_base > pass_max) begin
        pass_max <= next_base;
      end
    end
    if (seq_state == SQ_CHIPS) begin
      first_chip_q <= pass_min;
      last_chip_q  <= pass_max + extent;
    end
  end

  // window arithmetic
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_stage <= 3'd0;
    end else if (win_go) begin
      win_stage <= 3'd1;
    end else if (win_stage == 3'd4) begin
      win_stage <= 3'd0;
    end else if (win_busy) begin
      win_stage <= win_stage + 3'd1;
    end
  end

  // window W or B, code phase at the first chip, chips to the frame end
  always_ff @(posedge window_clk) begin
    if (win_go) begin
      win_diff <= {1'b0, win_pos} - (win_go_sc ? 18'd4 : 18'd128);
    end
    if (win_stage == 3'd1) begin
      if (win_diff[17]) begin
        win_w <= {win_up[16:1], 1'b0};
      end else if (!win_down[17]) begin
        win_w <= {win_down[16:1], 1'b0};
      end else begin
        win_w <= {win_diff[16:1], 1'b0};
      end
    end
    if (win_stage == 3'd2) begin
      win_phase_raw <= {1'b0, stamp_q} - {1'b0, win_w[16:1]};
    end
    if (win_stage == 3'd3) begin
      win_phase <= win_phase_raw[16] ? win_phase_raw[15:0] + 16'd38400 : win_phase_raw[15:0];
    end
    if (win_stage == 3'd4) begin
      win_frame_left <= 16'd38400 - win_phase;
    end
  end

  // cell fetch
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= F_IDLE;
      scan_entry  <= 5'd0;
    end else begin
      case (fetch_state)
        F_IDLE: begin
          if (fetch_kick) begin
            fetch_state <= F_READ;
            scan_entry  <= 5'd0;
          end
        end
        F_READ: begin
          if (fetch_ps_go) begin
            fetch_state <= F_WAIT_MACRO;
          end
        end
        F_WAIT_MACRO: begin
          fetch_state <= F_WAIT_DATA;
        end
        F_WAIT_DATA: begin
          fetch_state <= F_CHECK;
        end
        F_CHECK: begin
          if (entry_q[0]) begin
            fetch_state <= F_WINDOW;
          end else if (scan_entry == 5'd31) begin
            fetch_state <= F_NONE;
          end else begin
            fetch_state <= F_READ;
            scan_entry  <= scan_entry + 5'd1;
          end
        end
        F_WINDOW: begin
          if (fetch_stepper_go) begin
            fetch_state <= F_STEPPER;
          end
        end
        F_STEPPER: begin
          if (!stepper_busy) begin
            fetch_state <= F_READY;
          end
        end
        F_READY: begin
          if (fetch_take && scan_entry == 5'd31) begin
            fetch_state <= F_NONE;
          end else if (fetch_take) begin
            fetch_state <= F_READ;
            scan_entry  <= scan_entry + 5'd1;
          end
        end
        default: begin
        end
      endcase
      if (seq_state == SQ_IDLE) begin
        fetch_state <= F_IDLE;
      end
    end
  end

  // list entry under test
  always_ff @(posedge fetch_clk) begin
    if (fetch_state == F_WAIT_DATA) begin
      entry_q <= ps_rdata[26:0];
    end
  end

  // path-state port
  always_ff @(posedge port_clk) begin
    gps_we    <= reg_ps_req ? reg_ps_we : 1'b0;
    gps_addr  <= reg_ps_req ? reg_ps_addr : {scan_entry, 3'd0};
    gps_wdata <= reg_ps_wdata;
  end

  assign win_up   = win_diff + 18'd76800;
  assign win_down = win_diff - 18'd76800;

  // the path-state macro: this side first, measure when the port is free
  assign measure_ps_grant = measure_ps_cs && !gps_cs;
  assign ps_cs            = gps_cs || measure_ps_cs;
  assign ps_we            = gps_cs ? gps_we : measure_ps_we;
  assign ps_addr          = gps_cs ? gps_addr : measure_ps_addr;
  assign ps_wdata         = gps_cs ? gps_wdata : measure_ps_wdata;

  // outputs
  assign reg_ack        = reg_ack_q;
  assign reg_error      = reg_error_q;
  assign reg_rdata      = reg_rdata_q;
  assign short_capture  = run_short;
  assign pass_start     = pass_start_q;
  assign first_chip     = first_chip_q;
  assign last_chip      = last_chip_q;
  assign word_read      = word_read_q;
  assign word_chip      = reg_addr[13:2];
  assign host_read      = host_read_q;
  assign host_cg        = !reg_addr[15];
  assign host_addr      = reg_addr[12:2];
  assign cfg_valid      = cfg_valid_q;
  assign cfg_cluster    = cfg_cluster_q;
  assign cfg_data       = {16'd0, cfg_tag, cfg_frame_left, cfg_x_zero, cfg_y_start, cfg_x_start,
                           cfg_phase, cfg_chain, cfg_length, cfg_base, cfg_mode, cfg_active};
  assign step           = step_q;
  assign step_begin     = step_begin_q;
  assign step_end       = step_end_q;
  assign st_restart     = st_restart_q;
  assign st_exp_init    = st_exp_init_q;
  assign cg_shift       = cg_shift_q;
  assign cg_slot        = cg_slot_q;
  assign decide_start   = decide_start_q;
  assign base_pos       = base_pos_q;
  assign cell_entry     = cell_entry_q;
  assign sc_group_base  = sc_group_base_q;
  assign gap_seq_number = seq_number;
  assign rec_valid      = rec_valid_q;
  assign rec_data       = rec_data_q;

  // every strobe while busy adds one waiting overrun record until OVERRUN_MAX records wait
  overrun_strobe_counted: assert property (
    @(posedge clk) disable iff (!rst_n)
    overrun_strobe && overrun_count != OVERRUN_MAX
    |=> overrun_count == $past(overrun_count) + 8'd1 - 8'($past(load_overrun))
  );

  // no record of a job waits once it has ended, so records of two gaps never wait together
  idle_without_records: assert property (
    @(posedge clk) disable iff (!rst_n)
    job_state == JOB_IDLE |-> !gap_pending && !abort_pending && overrun_count == 8'd0
  );

  // the job runs with the CTRL fields as they stood at its accepted strobe
  run_fields_at_accept: assert property (
    @(posedge clk) disable iff (!rst_n)
    accept |=> run_short == $past(ctrl_short) && run_st_en == $past(ctrl_st_en) && run_cg_en == $past(ctrl_cg_en)
               && run_sc_en == $past(ctrl_sc_en) && run_ps_en == $past(ctrl_ps_en)
               && run_cg_shift == $past(ctrl_cg_shift)
  );

  run_fields_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    busy |=> $stable({run_short, run_st_en, run_cg_en, run_sc_en, run_ps_en, run_cg_shift})
  );

  // a waiting restart keeps the exponent of its own write, and the restart loads it
  restart_exponent_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    restart_pending && !(ctrl_write && reg_wdata[31]) |=> $stable(restart_exp)
  );

  restart_loads_own_exponent: assert property (
    @(posedge clk) disable iff (!rst_n)
    restart_go |=> st_restart && st_exp_init == $past(restart_exp)
  );

endmodule
