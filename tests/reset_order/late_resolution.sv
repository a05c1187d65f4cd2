`timescale 1ns / 1ps

module late_resolution;

  localparam int     SYNCHRONIZERS = 5;
  localparam longint WINDOW_PS     = 500;

  string  names [SYNCHRONIZERS] = '{"u_core_reset_to_hclk", "u_ahb_port.u_req_sync", "u_ahb_port.u_ack_sync",
                                    "u_ahb_reset_to_core", "u_core_reset_sync"};
  logic   earlier [SYNCHRONIZERS];
  logic   latest [SYNCHRONIZERS];
  longint changed_ps [SYNCHRONIZERS] = '{default: -1000000};
  int     resolutions [SYNCHRONIZERS] = '{default: 0};
  int     kept_old [SYNCHRONIZERS] = '{default: 0};
  int     state;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = seed;
  end

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Resolution of the first stage, one picosecond after the edge that sampled it. An input that changed within the
  // window before the edge, or at the edge itself, leaves the old or the new value at random.
  function automatic bit late(int index);
    longint edge_ps;
    edge_ps = now_ps() - 1;
    return changed_ps[index] <= edge_ps && edge_ps - changed_ps[index] < WINDOW_PS;
  endfunction

  function automatic logic resolve(int index);
    resolutions[index]++;
    if ($random(state) & 32'h0001_0000) begin
      return latest[index];
    end
    kept_old[index]++;
    return earlier[index];
  endfunction

`define LATE_STAGE(index, sync, data, stages, running) \
  always @(sync.data) begin \
    earlier[index] = latest[index]; \
    latest[index] = sync.data; \
    changed_ps[index] = now_ps(); \
  end \
  always @(posedge sync.clk) begin \
    logic [stages-1:0] resolved; \
    #0.001; \
    if (running && late(index)) begin \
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

  // the reset synchronizer's first stage takes 1 once its reset input has risen
  `LATE_STAGE(4, srch_tb.dut.u_core_reset_sync, rst_in_n, 2, srch_tb.dut.u_core_reset_sync.rst_in_n === 1'b1)

`undef LATE_STAGE

  final begin
    for (int index = 0; index < SYNCHRONIZERS; index++) begin
      $display("LATE %s %0d resolutions, %0d to the old value", names[index], resolutions[index], kept_old[index]);
    end
  end

endmodule
