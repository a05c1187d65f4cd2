`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  // every chain is flushed twice, and each scan output is then compared over more than a chain length
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam real HALF_PERIOD = 20.0;
  // tail of a failing output that is sought in every scan input
  localparam int WINDOW = 64;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              report_valid;
  logic [63:0]       report_data;
  logic              hreadyout;
  logic [31:0]       hrdata;
  logic              hresp;

  bit   pattern  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // functional clocks idle, every reset released, test mode and scan enable held
  srch dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .lane0_clk   (1'b0),
    .lane0_rst_n (1'b1),
    .lane0_data  (4'h0),
    .lane0_ctl   (1'b0),
    .lane1_clk   (1'b0),
    .lane1_rst_n (1'b1),
    .lane1_data  (4'h0),
    .lane1_ctl   (1'b0),
    .lane2_clk   (1'b0),
    .lane2_rst_n (1'b1),
    .lane2_data  (4'h0),
    .lane2_ctl   (1'b0),
    .lane3_clk   (1'b0),
    .lane3_rst_n (1'b1),
    .lane3_data  (4'h0),
    .lane3_ctl   (1'b0),
    .gap_start   (1'b0),
    .gap_frame   (1'b0),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(1'b1),
    .hclk        (1'b0),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (16'h0),
    .htrans      (2'b00),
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
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Galois LFSR x^32 + x^22 + x^2 + x + 1, from a seed of each chain's own
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  // the scan input and shift count that the last WINDOW bits of an output follow, if any
  function automatic string trace_source(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int shifts = 1; shifts <= CYCLES - WINDOW; shifts++) begin
        bit same = 1'b1;
        for (int cycle = CYCLES - WINDOW; cycle < CYCLES && same; cycle++) begin
          same = observed[chain][cycle] === logic'(pattern[source][cycle - shifts + 1]);
        end
        if (same) begin
          return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d shifts", chain, source, shifts);
        end
      end
    end
    return $sformatf("scan_out[%0d] follows no scan input", chain);
  endfunction

  initial begin
    int failed;

    failed = 0;

    if ($bits(dut.scan_out) != CHAINS) begin
      $display("SCAN FAIL: the netlist has %0d scan outputs, the chain list %0d chains", $bits(dut.scan_out), CHAINS);
      $fatal(1);
    end
    make_patterns();

    // shift: inputs change and outputs are sampled at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // after LENGTH rising edges each scan input bit must stand at the scan output
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int first;

      errors = 0;
      unknown = 0;
      first = -1;
      for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - LENGTH[chain] + 1];
        if (observed[chain][cycle] !== expected) begin
          errors++;
          if ($isunknown(observed[chain][cycle])) begin
            unknown++;
          end
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("SCAN chain %0d length %0d: pass (%s, %0d bits compared)", chain, LENGTH[chain], ROOT[chain],
                 CYCLES - LENGTH[chain] + 1);
      end else begin
        failed++;
        $display("SCAN chain %0d length %0d: FAIL (%s, %0d of %0d bits wrong, %0d unknown, first at shift %0d; %s)",
                 chain, LENGTH[chain], ROOT[chain], errors, CYCLES - LENGTH[chain] + 1, unknown, first + 1,
                 trace_source(chain));
      end
    end

    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, CYCLES);
    $finish;
  end

endmodule
