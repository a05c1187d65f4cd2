`timescale 1ns / 1ps

module late_resolution;

  localparam int     SYNCHRONIZERS = 65;
  localparam int     GROUPS        = 25;
  localparam longint WINDOW_PS     = 500;

  // the bridge's five, then by lane the core reset into the lane, the lane reset into the core, the lane's own reset
  // synchronizer, and the six bits of the write pointer into the core and of the read pointer into the lane
  localparam int CORE_TO_LANE = 5;
  localparam int LANE_TO_CORE = 9;
  localparam int LANE_RESET   = 13;
  localparam int WRITE_BITS   = 17;
  localparam int READ_BITS    = 41;

  string  names [GROUPS];
  int     group_of [SYNCHRONIZERS];
  logic   earlier [SYNCHRONIZERS];
  logic   latest [SYNCHRONIZERS];
  longint changed_ps [SYNCHRONIZERS] = '{default: -1000000};
  longint edge_ps [SYNCHRONIZERS] = '{default: -1000000};
  int     resolutions [SYNCHRONIZERS] = '{default: 0};
  int     kept_old [SYNCHRONIZERS] = '{default: 0};
  event   late [SYNCHRONIZERS];
  int     state;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = seed;

    names[0] = "u_core_reset_to_hclk";
    names[1] = "u_ahb_port.u_req_sync";
    names[2] = "u_ahb_port.u_ack_sync";
    names[3] = "u_ahb_reset_to_core";
    names[4] = "u_core_reset_sync";
    for (int index = 0; index < 5; index++) begin
      group_of[index] = index;
    end
    for (int lane = 0; lane < 4; lane++) begin
      names[5 + lane]  = $sformatf("g_lane[%0d].u_core_reset_to_lane", lane);
      names[9 + lane]  = $sformatf("g_lane[%0d].u_lane_reset_to_core", lane);
      names[13 + lane] = $sformatf("g_lane[%0d].u_lane_reset_sync", lane);
      names[17 + lane] = $sformatf("g_lane[%0d].u_lane_rx.g_write_sync", lane);
      names[21 + lane] = $sformatf("g_lane[%0d].u_lane_rx.g_read_sync", lane);
      group_of[CORE_TO_LANE + lane] = 5 + lane;
      group_of[LANE_TO_CORE + lane] = 9 + lane;
      group_of[LANE_RESET + lane]   = 13 + lane;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        group_of[WRITE_BITS + 6 * lane + bit_index] = 17 + lane;
        group_of[READ_BITS + 6 * lane + bit_index]  = 21 + lane;
      end
    end
  end

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic logic resolve(int index);
    resolutions[index]++;
    if ($random(state) & 32'h0001_0000) begin
      return latest[index];
    end
    kept_old[index]++;
    return earlier[index];
  endfunction

  // Resolution of the first stage, one picosecond after the edge that sampled it. An input that changed within the
  // window before the edge, or at the edge itself, leaves the old or the new value at random. A change at the edge
  // that comes after the edge's own block is caught by the block that follows the input. Both blocks only ask, and an
  // initial block forces the stage, since the simulator may miss input changes of a level block that releases one.
`define LATE_STAGE(index, sync, data, stages, running) \
  always @(sync.data) begin \
    earlier[index] = latest[index]; \
    latest[index] = sync.data; \
    changed_ps[index] = now_ps(); \
    if (running && edge_ps[index] == changed_ps[index]) begin \
      -> late[index]; \
    end \
  end \
  always @(posedge sync.clk) begin \
    edge_ps[index] = now_ps(); \
    if (running && changed_ps[index] <= edge_ps[index] && edge_ps[index] - changed_ps[index] < WINDOW_PS) begin \
      -> late[index]; \
    end \
  end \
  initial forever begin \
    logic [stages-1:0] resolved; \
    @(late[index]); \
    #0.001; \
    if (running) begin \
      resolved = sync.stage; \
      resolved[0] = resolve(index); \
      force sync.stage = resolved; \
      release sync.stage; \
    end \
  end

  `LATE_STAGE(0, srch_tb.dut.u_core_reset_to_hclk, d, 2, srch_tb.dut.u_core_reset_to_hclk.rst_n === 1'b1)
  `LATE_STAGE(1, srch_tb.dut.u_ahb_port.u_req_sync, d, 3, srch_tb.dut.u_ahb_port.u_req_sync.rst_n === 1'b1)
  `LATE_STAGE(2, srch_tb.dut.u_ahb_port.u_ack_sync, d, 3, srch_tb.dut.u_ahb_port.u_ack_sync.rst_n === 1'b1)
  `LATE_STAGE(3, srch_tb.dut.u_ahb_reset_to_core, d, 2, srch_tb.dut.u_ahb_reset_to_core.rst_n === 1'b1)

  // a reset synchronizer's first stage takes 1 once its reset input has risen
  `LATE_STAGE(4, srch_tb.dut.u_core_reset_sync, rst_in_n, 2, srch_tb.dut.u_core_reset_sync.rst_in_n === 1'b1)

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    `LATE_STAGE(CORE_TO_LANE + lane, srch_tb.dut.g_lane[lane].u_core_reset_to_lane, d, 2,
                srch_tb.dut.g_lane[lane].u_core_reset_to_lane.rst_n === 1'b1)
    `LATE_STAGE(LANE_TO_CORE + lane, srch_tb.dut.g_lane[lane].u_lane_reset_to_core, d, 2,
                srch_tb.dut.g_lane[lane].u_lane_reset_to_core.rst_n === 1'b1)
    `LATE_STAGE(LANE_RESET + lane, srch_tb.dut.g_lane[lane].u_lane_reset_sync, rst_in_n, 2,
                srch_tb.dut.g_lane[lane].u_lane_reset_sync.rst_in_n === 1'b1)

    // Gray pointers, whose late bit holds the pointer one cycle back
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit
      `LATE_STAGE(WRITE_BITS + 6 * lane + bit_index, srch_tb.dut.g_lane[lane].u_lane_rx.g_write_sync[bit_index].u_sync,
                  d, 3, srch_tb.dut.g_lane[lane].u_lane_rx.g_write_sync[bit_index].u_sync.rst_n === 1'b1)
      `LATE_STAGE(READ_BITS + 6 * lane + bit_index, srch_tb.dut.g_lane[lane].u_lane_rx.g_read_sync[bit_index].u_sync,
                  d, 3, srch_tb.dut.g_lane[lane].u_lane_rx.g_read_sync[bit_index].u_sync.rst_n === 1'b1)
    end
  end

`undef LATE_STAGE

  final begin
    int applied [GROUPS];
    int old [GROUPS];
    applied = '{default: 0};
    old = '{default: 0};
    for (int index = 0; index < SYNCHRONIZERS; index++) begin
      applied[group_of[index]] += resolutions[index];
      old[group_of[index]] += kept_old[index];
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("LATE %s %0d resolutions, %0d to the old value", names[group], applied[group], old[group]);
    end
  end

endmodule
