module divider #(
  parameter int DIVIDEND_W = 38,
  parameter int DIVISOR_W  = 21,
  parameter int QUOTIENT_W = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic                  out_valid,
  output logic [QUOTIENT_W-1:0] quotient
);

  localparam int UPPER_W     = DIVIDEND_W - QUOTIENT_W;
  localparam int REMAINDER_W = DIVISOR_W + 1;

  // non-restoring array, one quotient bit per stage, in the manner of the pipelined fixed-point divider of
  // "On Current Strategies for Hardware Acceleration of Digital Image Restoration Filters", section 4
  logic                   stage_valid     [QUOTIENT_W+1];
  logic [REMAINDER_W-1:0] stage_remainder [QUOTIENT_W];
  logic [QUOTIENT_W-1:0]  stage_bits      [QUOTIENT_W+1];
  logic [DIVISOR_W-1:0]   stage_divisor   [QUOTIENT_W];
  logic                   stage_overflow  [QUOTIENT_W+1];
  logic                   stage_enable;
  logic                   stage_clk;

  // input register
  logic                  input_valid;
  logic [DIVIDEND_W-1:0] input_dividend;
  logic [DIVISOR_W-1:0]  input_divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (in_valid) begin
      input_dividend <= dividend;
      input_divisor  <= divisor;
    end
  end

  // data stage gate
  always_comb begin
    stage_enable = in_valid || input_valid;
    for (int n = 0; n < QUOTIENT_W; n++) begin
      stage_enable = stage_enable || stage_valid[n];
    end
  end

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_enable),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // The quotient fits only if the upper dividend bits are below the divisor. The same test saturates a
  // zero divisor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= input_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (input_valid) begin
      stage_overflow[0]  <= input_dividend[DIVIDEND_W-1 -: UPPER_W] >= UPPER_W'(input_divisor);
      stage_remainder[0] <= REMAINDER_W'(input_dividend[DIVIDEND_W-1 -: UPPER_W]);
      stage_bits[0]      <= input_dividend[QUOTIENT_W-1:0];
      stage_divisor[0]   <= input_divisor;
    end
  end

  // stage n shifts in dividend bit QUOTIENT_W-1-n and shifts out quotient bit QUOTIENT_W-1-n
  for (genvar n = 0; n < QUOTIENT_W; n++) begin : g_stage
    logic [REMAINDER_W:0]   shifted;
    logic [REMAINDER_W:0]   next_remainder;

    assign shifted        = {stage_remainder[n], stage_bits[n][QUOTIENT_W-1]};
    assign next_remainder = stage_remainder[n][REMAINDER_W-1]
                          ? shifted + (REMAINDER_W+1)'(stage_divisor[n])
                          : shifted - (REMAINDER_W+1)'(stage_divisor[n]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[n+1] <= 1'b0;
      end else begin
        stage_valid[n+1] <= stage_valid[n];
      end
    end

    always_ff @(posedge stage_clk) begin
      if (stage_valid[n]) begin
        stage_bits[n+1]     <= {stage_bits[n][QUOTIENT_W-2:0], !next_remainder[REMAINDER_W]};
        stage_overflow[n+1] <= stage_overflow[n];
      end
    end

    if (n < QUOTIENT_W - 1) begin : g_carry
      always_ff @(posedge stage_clk) begin
        if (stage_valid[n]) begin
          stage_remainder[n+1] <= next_remainder[REMAINDER_W-1:0];
          stage_divisor[n+1]   <= stage_divisor[n];
        end
      end
    end
  end

  assign out_valid = stage_valid[QUOTIENT_W];
  assign quotient  = stage_overflow[QUOTIENT_W] ? '1 : stage_bits[QUOTIENT_W];

endmodule
