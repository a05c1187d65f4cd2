module srch #(
  parameter int NUM_CORR    = 112,
  // core cycles in one chip of 3.84 Mcps: 28 at 107.52 MHz, 32 at 122.88 MHz
  parameter int CHIP_CYCLES = 28
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [3:0]  lane0_data,
  input  logic        lane0_ctl,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [3:0]  lane1_data,
  input  logic        lane1_ctl,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [3:0]  lane2_data,
  input  logic        lane2_ctl,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [3:0]  lane3_data,
  input  logic        lane3_ctl,

  input  logic        gap_start,
  input  logic        gap_frame,

  output logic        report_valid,
  output logic [63:0] report_data,
  input  logic        report_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // clock roots
  logic       clk_core;
  logic       clk_h;
  logic [3:0] clk_lane;
  logic [3:0] lane_clk_port;
  logic [3:0] lane_rst_port_n;

  assign lane_clk_port = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_port_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};

  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_core)
  );

  clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_h)
  );

  // resets
  logic       rst_core_n;
  logic [3:0] rst_lane_n;
  logic [3:0] lane_in_reset;
  logic [3:0] core_in_reset_lane;
  logic       ahb_in_reset;
  logic       core_in_reset_h;

  reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  // The clock gates of registers with an asynchronous reset stay open through a core reset and the cycle after it,
  // so that those registers see clock edges during reset as they do without the gates.
  logic core_gate_open;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_gate_open <= 1'b1;
    end else begin
      core_gate_open <= 1'b0;
    end
  end

  // hresetn arrives late in the hclk cycle, so it is registered in its own domain before the crossing
  logic ahb_running;

  always_ff @(posedge clk_h or negedge hresetn) begin
    if (!hresetn) begin
      ahb_running <= 1'b0;
    end else begin
      ahb_running <= 1'b1;
    end
  end

  synchronizer #(.STAGES(2), .RESET_VALUE(1'b1)) u_ahb_reset_to_core (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (~ahb_running),
    .q    (ahb_in_reset)
  );

  // Holds "core running" and resets to 0, so that after hresetn the hclk side takes the core as in reset until it has
  // seen core_rst_n high on two hclk edges, and never issues a request on an assumed view of the core reset.
  logic core_running_h;

  synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_reset_to_hclk (
    .clk  (clk_h),
    .rst_n(hresetn),
    .d    (core_rst_n),
    .q    (core_running_h)
  );

  assign core_in_reset_h = ~core_running_h;

  // lane receivers
  logic [3:0]  lane_data_port [4];
  logic [3:0]  lane_ctl_port;
  logic [3:0]  lane_pop;
  logic [3:0]  lane_not_empty;
  logic [15:0] lane_head_data;
  logic [3:0]  lane_head_aln;
  logic [23:0] lane_high_water;
  logic [3:0]  lane_overflow;
  logic [31:0] lane_reserved_count;

  assign lane_data_port[0] = lane0_data;
  assign lane_data_port[1] = lane1_data;
  assign lane_data_port[2] = lane2_data;
  assign lane_data_port[3] = lane3_data;
  assign lane_ctl_port = {lane3_ctl, lane2_ctl, lane1_ctl, lane0_ctl};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_mux u_lane_clock_mux (
      .clk_func (lane_clk_port[lane]),
      .clk_test (scan_clk),
      .test_mode(test_mode),
      .clk_out  (clk_lane[lane])
    );

    reset_sync u_lane_reset_sync (
      .clk      (clk_lane[lane]),
      .rst_in_n (lane_rst_port_n[lane]),
      .test_mode(test_mode),
      .rst_out_n(rst_lane_n[lane])
    );

    synchronizer #(.STAGES(2), .RESET_VALUE(1'b1)) u_lane_reset_to_core (
      .clk  (clk_core),
      .rst_n(rst_core_n),
      .d    (~lane_rst_port_n[lane]),
      .q    (lane_in_reset[lane])
    );

    synchronizer #(.STAGES(2), .RESET_VALUE(1'b1)) u_core_reset_to_lane (
      .clk  (clk_lane[lane]),
      .rst_n(rst_lane_n[lane]),
      .d    (~core_rst_n),
      .q    (core_in_reset_lane[lane])
    );

    lane_rx u_lane_rx (
      .clk_lane      (clk_lane[lane]),
      .rst_lane_n    (rst_lane_n[lane]),
      .core_in_reset (core_in_reset_lane[lane]),
      .lane_data     (lane_data_port[lane]),
      .lane_ctl      (lane_ctl_port[lane]),
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .lane_in_reset (lane_in_reset[lane]),
      .pop           (lane_pop[lane]),
      .head_data     (lane_head_data[4*lane +: 4]),
      .head_aln      (lane_head_aln[lane]),
      .not_empty     (lane_not_empty[lane]),
      .high_water    (lane_high_water[6*lane +: 6]),
      .overflow      (lane_overflow[lane]),
      .reserved_count(lane_reserved_count[8*lane +: 8])
    );
  end

  // pin registers of the gap strobes
  logic gap_start_q;
  logic gap_frame_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gap_start_q <= 1'b0;
      gap_frame_q <= 1'b0;
    end else begin
      gap_start_q <= gap_start;
      gap_frame_q <= gap_frame;
    end
  end

  // deskew
  logic        chip_valid;
  logic [31:0] chip_word;
  logic        chip_aln;
  logic        deskew_locked;
  logic        lock_lost;
  logic [7:0]  misalign_count;

  lane_deskew u_lane_deskew (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .lane_in_reset (lane_in_reset),
    .not_empty     (lane_not_empty),
    .head_data     (lane_head_data),
    .head_aln      (lane_head_aln),
    .pop           (lane_pop),
    .chip_valid    (chip_valid),
    .chip_word     (chip_word),
    .chip_aln      (chip_aln),
    .locked        (deskew_locked),
    .lock_lost     (lock_lost),
    .misalign_count(misalign_count)
  );

  // capture writer
  logic        capture_arm;
  logic        short_capture;
  logic        capturing;
  logic        capture_done;
  logic        capture_abort;
  logic [1:0]  abort_cause;
  logic [15:0] stamp;
  logic [20:0] rssi_total;
  logic        number_valid;
  logic [7:0]  frame_slip_count;
  logic [5:0]  capture_wr_cs;
  logic        capture_wr_we;
  logic [8:0]  capture_wr_addr;
  logic [31:0] capture_wr_data;

  capture #(.CHIP_CYCLES(CHIP_CYCLES)) u_capture (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .gate_open       (core_gate_open),
    .gap_frame_q     (gap_frame_q),
    .chip_valid      (chip_valid),
    .chip_word       (chip_word),
    .chip_aln        (chip_aln),
    .lock_lost       (lock_lost),
    .arm             (capture_arm),
    .short_capture   (short_capture),
    .capturing       (capturing),
    .done            (capture_done),
    .abort           (capture_abort),
    .abort_cause     (abort_cause),
    .stamp           (stamp),
    .rssi_total      (rssi_total),
    .number_valid    (number_valid),
    .frame_slip_count(frame_slip_count),
    .ram_cs          (capture_wr_cs),
    .ram_we          (capture_wr_we),
    .ram_addr        (capture_wr_addr),
    .ram_wdata       (capture_wr_data)
  );

  // sample bus and capture buffer
  logic         pass_start;
  logic [11:0]  first_chip;
  logic [11:0]  last_chip;
  logic         pass_busy;
  logic         word_read;
  logic [11:0]  word_chip;
  logic         word_valid;
  logic [31:0]  word_data;
  logic [5:0]   capture_rd_cs;
  logic [8:0]   capture_rd_addr;
  logic [191:0] capture_rdata;
  logic         bus_valid;
  logic [11:0]  bus_chip;
  logic [31:0]  bus_word;

  sample_bus u_sample_bus (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .first_chip (first_chip),
    .last_chip  (last_chip),
    .pass_busy  (pass_busy),
    .word_read  (word_read),
    .word_chip  (word_chip),
    .word_valid (word_valid),
    .word_data  (word_data),
    .ram_cs     (capture_rd_cs),
    .ram_addr   (capture_rd_addr),
    .ram_rdata  (capture_rdata),
    .bus_valid  (bus_valid),
    .bus_chip   (bus_chip),
    .bus_word   (bus_word)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : g_capture_ram
    sram_512x32 u_ram (
      .clk  (clk_core),
      .cs   (capturing ? capture_wr_cs[bank] : capture_rd_cs[bank]),
      .we   (capturing & capture_wr_we),
      .wmask(4'hf),
      .addr (capturing ? capture_wr_addr : capture_rd_addr),
      .wdata(capture_wr_data),
      .rdata(capture_rdata[32*bank +: 32])
    );
  end

  // correlator array
  logic         cfg_valid;
  logic [3:0]   cfg_cluster;
  logic [119:0] cfg_data;
  logic         dump_valid;
  logic         dump_ready;
  logic [3:0]   dump_cluster;
  logic [3:0]   dump_index;
  logic [15:0]  dump_i;
  logic [15:0]  dump_q;
  logic [15:0]  dump_tag;
  logic         array_idle;
  logic         dump_overrun;

  corr_array #(.NUM_CORR(NUM_CORR)) u_corr_array (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .bus_valid   (bus_valid),
    .bus_chip    (bus_chip),
    .bus_word    (bus_word),
    .cfg_valid   (cfg_valid),
    .cfg_cluster (cfg_cluster),
    .cfg_data    (cfg_data),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .dump_cluster(dump_cluster),
    .dump_index  (dump_index),
    .dump_i      (dump_i),
    .dump_q      (dump_q),
    .dump_tag    (dump_tag),
    .array_idle  (array_idle),
    .dump_overrun(dump_overrun)
  );

  // energy accumulation
  logic [1:0]  step;
  logic        step_begin;
  logic        step_end;
  logic        st_restart;
  logic [4:0]  st_exp_init;
  logic [3:0]  cg_shift;
  logic [3:0]  cg_slot;
  logic [4:0]  st_exp;
  logic        st_halve;
  logic [12:0] peak_pos;
  logic [7:0]  peak_m;
  logic [14:0] cg_seen;
  logic        ps_valid;
  logic        ps_ready;
  logic [30:0] ps_energy;
  logic [3:0]  ps_cluster;
  logic [2:0]  ps_offset;
  logic [15:0] ps_tag;
  logic        energy_idle;
  logic [2:0]  e_cs;
  logic        e_we;
  logic [8:0]  e_addr;
  logic [31:0] e_wdata;
  logic [95:0] e_rdata;
  logic        energy_cg_cs;
  logic        energy_cg_we;
  logic [7:0]  energy_cg_addr;
  logic [31:0] energy_cg_wdata;
  logic [31:0] cg_rdata;
  logic        host_read;
  logic        host_cg;
  logic [10:0] host_addr;
  logic        host_valid;
  logic [31:0] host_data;

  energy u_energy (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .gate_open   (core_gate_open),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .dump_cluster(dump_cluster),
    .dump_index  (dump_index),
    .dump_i      (dump_i),
    .dump_q      (dump_q),
    .dump_tag    (dump_tag),
    .step        (step),
    .step_begin  (step_begin),
    .step_end    (step_end),
    .st_restart  (st_restart),
    .st_exp_init (st_exp_init),
    .cg_shift    (cg_shift),
    .cg_slot     (cg_slot),
    .st_exp      (st_exp),
    .st_halve    (st_halve),
    .peak_pos    (peak_pos),
    .peak_m      (peak_m),
    .cg_seen     (cg_seen),
    .ps_valid    (ps_valid),
    .ps_ready    (ps_ready),
    .ps_energy   (ps_energy),
    .ps_cluster  (ps_cluster),
    .ps_offset   (ps_offset),
    .ps_tag      (ps_tag),
    .idle        (energy_idle),
    .e_cs        (e_cs),
    .e_we        (e_we),
    .e_addr      (e_addr),
    .e_wdata     (e_wdata),
    .e_rdata     (e_rdata),
    .cg_cs       (energy_cg_cs),
    .cg_we       (energy_cg_we),
    .cg_addr     (energy_cg_addr),
    .cg_wdata    (energy_cg_wdata),
    .cg_rdata    (cg_rdata),
    .host_read   (host_read),
    .host_cg     (host_cg),
    .host_addr   (host_addr),
    .host_valid  (host_valid),
    .host_data   (host_data)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_energy_ram
    sram_512x32 u_ram (
      .clk  (clk_core),
      .cs   (e_cs[bank]),
      .we   (e_we),
      .wmask(4'hf),
      .addr (e_addr),
      .wdata(e_wdata),
      .rdata(e_rdata[32*bank +: 32])
    );
  end

  // measurement unit
  logic        decide_start;
  logic        decide_done;
  logic        measure_cg_cs;
  logic [7:0]  measure_cg_addr;
  logic [5:0]  cg_group;
  logic [3:0]  cg_shift_found;
  logic [12:0] decision_pos;
  logic        decision_made;
  logic [16:0] base_pos;
  logic [4:0]  cell_entry;
  logic [8:0]  sc_group_base;
  logic [5:0]  gap_seq_number;
  logic        measure_busy;
  logic        measure_ps_cs;
  logic        measure_ps_we;
  logic [7:0]  measure_ps_addr;
  logic [31:0] measure_ps_wdata;
  logic        measure_ps_grant;
  logic [31:0] ps_rdata;
  logic        measure_rec_valid;
  logic        measure_rec_ready;
  logic [63:0] measure_rec_data;

  measure u_measure (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .gate_open     (core_gate_open),
    .decide_start  (decide_start),
    .decide_done   (decide_done),
    .peak_pos      (peak_pos),
    .cg_cs         (measure_cg_cs),
    .cg_addr       (measure_cg_addr),
    .cg_rdata      (cg_rdata),
    .cg_seen       (cg_seen),
    .group         (cg_group),
    .shift         (cg_shift_found),
    .decision_pos  (decision_pos),
    .decision_made (decision_made),
    .ps_valid      (ps_valid),
    .ps_ready      (ps_ready),
    .ps_energy     (ps_energy),
    .ps_cluster    (ps_cluster),
    .ps_offset     (ps_offset),
    .ps_tag        (ps_tag),
    .step          (step),
    .step_begin    (step_begin),
    .base_pos      (base_pos),
    .cell_entry    (cell_entry),
    .sc_group_base (sc_group_base),
    .rssi_total    (rssi_total),
    .gap_seq_number(gap_seq_number),
    .busy          (measure_busy),
    .ps_cs         (measure_ps_cs),
    .ps_we         (measure_ps_we),
    .ps_addr       (measure_ps_addr),
    .ps_wdata      (measure_ps_wdata),
    .ps_rdata      (ps_rdata),
    .ps_grant      (measure_ps_grant),
    .rec_valid     (measure_rec_valid),
    .rec_ready     (measure_rec_ready),
    .rec_data      (measure_rec_data)
  );

  // code-group state: the energy unit writes during the SSC step, the decision reads after it
  sram_256x32 u_cg_ram (
    .clk  (clk_core),
    .cs   (energy_cg_cs | measure_cg_cs),
    .we   (energy_cg_we),
    .wmask(4'hf),
    .addr (energy_cg_cs ? energy_cg_addr : measure_cg_addr),
    .wdata(energy_cg_wdata),
    .rdata(cg_rdata)
  );

  // gap sequencer and register file
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        ps_cs;
  logic        ps_we;
  logic [7:0]  ps_addr;
  logic [31:0] ps_wdata;
  logic        rq_room;
  logic        seq_rec_valid;
  logic        seq_rec_ready;
  logic [63:0] seq_rec_data;

  gap_seq #(.NUM_CORR(NUM_CORR)) u_gap_seq (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .gate_open       (core_gate_open),
    .gap_start_q     (gap_start_q),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .capture_arm     (capture_arm),
    .short_capture   (short_capture),
    .capturing       (capturing),
    .capture_done    (capture_done),
    .capture_abort   (capture_abort),
    .abort_cause     (abort_cause),
    .stamp           (stamp),
    .rssi_total      (rssi_total),
    .number_valid    (number_valid),
    .locked          (deskew_locked),
    .frame_slip_count(frame_slip_count),
    .misalign_count  (misalign_count),
    .high_water      (lane_high_water),
    .overflow        (lane_overflow),
    .reserved_count  (lane_reserved_count),
    .pass_start      (pass_start),
    .first_chip      (first_chip),
    .last_chip       (last_chip),
    .pass_busy       (pass_busy),
    .word_read       (word_read),
    .word_chip       (word_chip),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .cfg_valid       (cfg_valid),
    .cfg_cluster     (cfg_cluster),
    .cfg_data        (cfg_data),
    .array_idle      (array_idle),
    .dump_overrun    (dump_overrun),
    .step            (step),
    .step_begin      (step_begin),
    .step_end        (step_end),
    .st_restart      (st_restart),
    .st_exp_init     (st_exp_init),
    .cg_shift        (cg_shift),
    .cg_slot         (cg_slot),
    .st_exp          (st_exp),
    .st_halve        (st_halve),
    .peak_pos        (peak_pos),
    .peak_m          (peak_m),
    .cg_seen         (cg_seen),
    .energy_idle     (energy_idle),
    .host_read       (host_read),
    .host_cg         (host_cg),
    .host_addr       (host_addr),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .decide_start    (decide_start),
    .decide_done     (decide_done),
    .group           (cg_group),
    .shift           (cg_shift_found),
    .decision_pos    (decision_pos),
    .decision_made   (decision_made),
    .base_pos        (base_pos),
    .cell_entry      (cell_entry),
    .sc_group_base   (sc_group_base),
    .gap_seq_number  (gap_seq_number),
    .measure_busy    (measure_busy),
    .ps_cs           (ps_cs),
    .ps_we           (ps_we),
    .ps_addr         (ps_addr),
    .ps_wdata        (ps_wdata),
    .ps_rdata        (ps_rdata),
    .measure_ps_cs   (measure_ps_cs),
    .measure_ps_we   (measure_ps_we),
    .measure_ps_addr (measure_ps_addr),
    .measure_ps_wdata(measure_ps_wdata),
    .measure_ps_grant(measure_ps_grant),
    .rq_room         (rq_room),
    .rec_valid       (seq_rec_valid),
    .rec_ready       (seq_rec_ready),
    .rec_data        (seq_rec_data)
  );

  sram_256x32 u_ps_ram (
    .clk  (clk_core),
    .cs   (ps_cs),
    .we   (ps_we),
    .wmask(4'hf),
    .addr (ps_addr),
    .wdata(ps_wdata),
    .rdata(ps_rdata)
  );

  // report queue and output stream
  logic        rq_cs;
  logic        rq_we;
  logic [7:0]  rq_addr;
  logic [31:0] rq_wdata;
  logic [31:0] rq_rdata;

  report_out u_report_out (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .gate_open   (core_gate_open),
    .rec_valid   ({measure_rec_valid, seq_rec_valid}),
    .rec_ready   ({measure_rec_ready, seq_rec_ready}),
    .rec_data    ({measure_rec_data, seq_rec_data}),
    .rq_room     (rq_room),
    .rq_cs       (rq_cs),
    .rq_we       (rq_we),
    .rq_addr     (rq_addr),
    .rq_wdata    (rq_wdata),
    .rq_rdata    (rq_rdata),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(report_ready)
  );

  sram_256x32 u_rq_ram (
    .clk  (clk_core),
    .cs   (rq_cs),
    .we   (rq_we),
    .wmask(4'hf),
    .addr (rq_addr),
    .wdata(rq_wdata),
    .rdata(rq_rdata)
  );

  // AHB-Lite port
  ahb_port u_ahb_port (
    .hclk           (clk_h),
    .hresetn        (hresetn),
    .core_in_reset_h(core_in_reset_h),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ahb_in_reset   (ahb_in_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
