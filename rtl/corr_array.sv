module corr_array #(
  parameter int NUM_CORR = 112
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
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [3:0]   dump_cluster,
  output logic [3:0]   dump_index,
  output logic [15:0]  dump_i,
  output logic [15:0]  dump_q,
  output logic [15:0]  dump_tag,
  output logic         array_idle,
  output logic         dump_overrun
);

  localparam int NUM_CLUSTER = NUM_CORR / 16;

  logic [NUM_CLUSTER-1:0]        cluster_arm;
  logic [NUM_CLUSTER-1:0]        cluster_busy;
  logic [NUM_CLUSTER-1:0]        cluster_overrun;
  logic [NUM_CLUSTER-1:0]        cluster_valid;
  logic [NUM_CLUSTER-1:0]        cluster_take;
  logic [NUM_CLUSTER-1:0][3:0]   cluster_index;
  logic [NUM_CLUSTER-1:0][15:0]  cluster_i;
  logic [NUM_CLUSTER-1:0][15:0]  cluster_q;
  logic [NUM_CLUSTER-1:0][15:0]  cluster_tag;

  for (genvar j = 0; j < NUM_CLUSTER; j++) begin : g_cluster
    corr_cluster #(.CLUSTER_INDEX(j)) u_cluster (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .bus_valid  (bus_valid),
      .bus_chip   (bus_chip),
      .bus_word   (bus_word),
      .cfg_valid  (cfg_valid),
      .cfg_cluster(cfg_cluster),
      .cfg_data   (cfg_data),
      .arm        (cluster_arm[j]),
      .busy       (cluster_busy[j]),
      .overrun    (cluster_overrun[j]),
      .dump_valid (cluster_valid[j]),
      .dump_take  (cluster_take[j]),
      .dump_index (cluster_index[j]),
      .dump_i     (cluster_i[j]),
      .dump_q     (cluster_q[j]),
      .dump_tag   (cluster_tag[j])
    );
  end

  // pass masks: clusters armed for the coming pass, then queued for collection
  logic [NUM_CLUSTER-1:0] armed_mask;
  logic [NUM_CLUSTER-1:0] queued_mask;
  logic [NUM_CLUSTER-1:0] serve_mask;
  logic [NUM_CLUSTER-1:0] current;
  logic [NUM_CLUSTER-1:0] finished;
  logic [NUM_CLUSTER-1:0] remaining;
  logic                   pass_begin;
  logic                   queue_full;
  logic                   out_ready;

  assign pass_begin = bus_valid && (|armed_mask);
  assign remaining  = serve_mask & ~finished;
  assign queue_full = (|remaining) && (|queued_mask);

  // lowest cluster still to serve in the oldest pass
  assign current = serve_mask & (~serve_mask + 1'b1);

  assign out_ready    = !dump_valid || dump_ready;
  assign cluster_take = current & cluster_valid & {NUM_CLUSTER{out_ready}};

  for (genvar j = 0; j < NUM_CLUSTER; j++) begin : g_finish
    assign finished[j] = cluster_take[j] && cluster_index[j] == 4'd15;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_mask  <= '0;
      queued_mask <= '0;
      serve_mask  <= '0;
    end else begin
      armed_mask <= (pass_begin ? '0 : armed_mask) | cluster_arm;
      if (!(|remaining)) begin
        serve_mask  <= pass_begin && !(|queued_mask) ? armed_mask : queued_mask;
        queued_mask <= pass_begin && (|queued_mask) ? armed_mask : '0;
      end else begin
        serve_mask <= remaining;
        if (pass_begin && !(|queued_mask)) begin
          queued_mask <= armed_mask;
        end
      end
    end
  end

  // output register towards the energy unit
  logic [15:0] select_i;
  logic [15:0] select_q;
  logic [15:0] select_tag;
  logic [3:0]  select_index;
  logic [3:0]  select_cluster;

  always_comb begin
    select_i       = '0;
    select_q       = '0;
    select_tag     = '0;
    select_index   = '0;
    select_cluster = '0;
    for (int j = 0; j < NUM_CLUSTER; j++) begin
      if (current[j]) begin
        select_i       = select_i | cluster_i[j];
        select_q       = select_q | cluster_q[j];
        select_tag     = select_tag | cluster_tag[j];
        select_index   = select_index | cluster_index[j];
        select_cluster = select_cluster | 4'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (out_ready) begin
      dump_valid <= |cluster_take;
    end
  end

  logic output_enable;
  logic output_clk;

  // the enable leaves out the energy unit's ready, whose path is too long for the gate's early clock
  assign output_enable = |(current & cluster_valid);

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_enable),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (|cluster_take) begin
      dump_cluster <= select_cluster;
      dump_index   <= select_index;
      dump_i       <= select_i;
      dump_q       <= select_q;
      dump_tag     <= select_tag;
    end
  end

  // Both status flags take one more register on their way across the die to the sequencer. The sequencer looks
  // for a drain only after a pass has ended, and the energy unit's idle flag is late by the same cycle, so the
  // hand-over of the last dump still shows no idle gap.
  logic overrun_seen;
  logic idle_now;

  // a third pass before the oldest is collected counts as an overrun too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
    end else if ((|cluster_overrun) || (pass_begin && queue_full)) begin
      overrun_seen <= 1'b1;
    end
  end

  assign idle_now = !(|cluster_busy) && !(|armed_mask) && !(|queued_mask) && !(|serve_mask) && !dump_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_overrun <= 1'b0;
      array_idle   <= 1'b1;
    end else begin
      dump_overrun <= overrun_seen;
      array_idle   <= idle_now;
    end
  end

endmodule
