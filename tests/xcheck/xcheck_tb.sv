`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [15:0] ADDR_STATUS = 16'h0008;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_clk = 4'b0;
  logic [3:0]  lane_rst_n = 4'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_clk = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'h0;
  logic [1:0]  htrans = 2'b00;
  logic        report_valid;
  logic [63:0] report_data;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [20:0] scan_out;
  int          unknown_cycles = 0;
  int          checked_cycles = 0;
  logic [31:0] status;
  string       unknown_bits;
  int          waits;

  always #4.65 core_clk = ~core_clk;
  always #8.138 hclk = ~hclk;
  always #65.1 lane_clk[0] = ~lane_clk[0];
  always #65.0 lane_clk[1] = ~lane_clk[1];
  always #65.2 lane_clk[2] = ~lane_clk[2];
  always #65.15 lane_clk[3] = ~lane_clk[3];

  srch dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (4'h0),
    .lane0_ctl   (1'b1),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (4'h0),
    .lane1_ctl   (1'b1),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (4'h0),
    .lane2_ctl   (1'b1),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (4'h0),
    .lane3_ctl   (1'b1),
    .gap_start   (1'b0),
    .gap_frame   (1'b0),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(1'b1),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hburst      (3'b000),
    .hprot       (4'b0011),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_clk    (scan_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (21'h0),
    .scan_out    (scan_out)
  );

  // every control output must be known in every core cycle once the resets have acted
  always @(posedge core_clk) begin
    if (core_rst_n && hresetn) begin
      checked_cycles++;
      if ($isunknown({report_valid, hreadyout, hresp})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("XCHECK unknown control output at time %0t: report_valid=%b hreadyout=%b hresp=%b",
                   $time, report_valid, hreadyout, hresp);
        end
      end
    end
  end

  initial begin
    // minimum reset length of the specification
    #1042;
    lane_rst_n = 4'hf;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    #50000;
    if (checked_cycles < 5000) begin
      $display("XCHECK FAIL: only %0d cycles checked", checked_cycles);
      $fatal(1);
    end
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d cycles, no unknown control output", checked_cycles);

    // one single-word read of STATUS
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = ADDR_STATUS;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 16'h0;
    if (hreadyout !== 1'b0) begin
      $display("XCHECK FAIL: the read of STATUS was not taken, hreadyout=%b", hreadyout);
      $fatal(1);
    end
    for (waits = 0; waits < 1000 && hreadyout !== 1'b1; waits++) begin
      @(negedge hclk);
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("XCHECK FAIL: the read of STATUS ended with hreadyout=%b hresp=%b after %0d wait cycles",
               hreadyout, hresp, waits);
      $fatal(1);
    end
    status = hrdata;
    unknown_bits = "";
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if ($isunknown(status[bit_index])) begin
        unknown_bits = {unknown_bits, $sformatf(" %0d%s", bit_index, bit_index == 6 ? " (refused)" : "")};
      end
    end
    if (unknown_bits != "") begin
      $display("XCHECK FAIL: STATUS read as %b, unknown bits%s", status, unknown_bits);
      $fatal(1);
    end
    $display("XCHECK PASS: STATUS read as 0x%08h after %0d wait cycles, bit 6 (refused) %b", status, waits, status[6]);
    $finish;
  end

endmodule
