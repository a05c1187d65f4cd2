module code_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_open,
  input  logic        start,
  input  logic [12:0] code,
  input  logic [15:0] phase,
  input  logic        advance,
  output logic        busy,
  output logic [17:0] x_state,
  output logic [17:0] y_state,
  output logic [17:0] x_zero
);

  // row i holds the taps of bit i after 256 steps of x (1 + X^7 + X^18)
  localparam logic [17:0] X_JUMP_256 [18] = '{
    18'h00198, 18'h00330, 18'h00660, 18'h00CC0, 18'h01980, 18'h03300,
    18'h06600, 18'h0CC00, 18'h19800, 18'h33000, 18'h26081, 18'h0C183,
    18'h18306, 18'h3060C, 18'h20C99, 18'h019B3, 18'h03366, 18'h066CC
  };

  // the same for y (1 + X^5 + X^7 + X^10 + X^18)
  localparam logic [17:0] Y_JUMP_256 [18] = '{
    18'h341D7, 18'h2870F, 18'h10ABF, 18'h2157E, 18'h02E5D, 18'h05CBA,
    18'h0B974, 18'h172E8, 18'h2E5D0, 18'h1CF01, 18'h39E02, 18'h338A5,
    18'h275EB, 18'h0EF77, 18'h1DEEE, 18'h3BDDC, 18'h37F19, 18'h2FA93
  };

  // 16 steps of x, the distance between two candidate codes
  localparam logic [17:0] X_JUMP_16 [18] = '{
    18'h10000, 18'h20000, 18'h00081, 18'h00102, 18'h00204, 18'h00408,
    18'h00810, 18'h01020, 18'h02040, 18'h04080, 18'h08100, 18'h10200,
    18'h20400, 18'h00881, 18'h01102, 18'h02204, 18'h04408, 18'h08810
  };

  typedef enum logic [1:0] {
    IDLE,
    CODE_STEPS,
    PHASE_STEPS
  } stage_t;

  stage_t      stage;
  logic [7:0]  jumps_left;
  logic [7:0]  steps_left;
  logic [15:0] phase_held;

  logic [17:0] x_reg;
  logic [17:0] y_reg;
  logic [17:0] x_zero_reg;
  logic [17:0] x_256;
  logic [17:0] y_256;
  logic [17:0] x_16;
  logic [17:0] x_zero_16;
  logic [17:0] x_1;
  logic [17:0] y_1;

  logic        gate_enable;
  logic        gated_clk;

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      x_256[i]     = ^(x_reg & X_JUMP_256[i]);
      y_256[i]     = ^(y_reg & Y_JUMP_256[i]);
      x_16[i]      = ^(x_reg & X_JUMP_16[i]);
      x_zero_16[i] = ^(x_zero_reg & X_JUMP_16[i]);
    end
  end

  assign x_1 = {x_reg[0] ^ x_reg[7], x_reg[17:1]};
  assign y_1 = {y_reg[0] ^ y_reg[5] ^ y_reg[7] ^ y_reg[10], y_reg[17:1]};

  assign gate_enable = start || advance || (stage != IDLE);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (gate_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= IDLE;
      jumps_left <= '0;
      steps_left <= '0;
      phase_held <= '0;
    end else begin
      case (stage)
        IDLE: begin
          if (start) begin
            stage      <= CODE_STEPS;
            jumps_left <= {3'd0, code[12:8]};
            steps_left <= code[7:0];
            phase_held <= phase;
          end
        end
        CODE_STEPS: begin
          if (jumps_left != 8'd0) begin
            jumps_left <= jumps_left - 8'd1;
          end else if (steps_left != 8'd0) begin
            steps_left <= steps_left - 8'd1;
          end else begin
            stage      <= PHASE_STEPS;
            jumps_left <= phase_held[15:8];
            steps_left <= phase_held[7:0];
          end
        end
        PHASE_STEPS: begin
          if (jumps_left != 8'd0) begin
            jumps_left <= jumps_left - 8'd1;
          end else if (steps_left != 8'd0) begin
            steps_left <= steps_left - 8'd1;
          end else begin
            stage <= IDLE;
          end
        end
        default: begin
          stage <= IDLE;
        end
      endcase
    end
  end

  // shift registers
  always_ff @(posedge gated_clk) begin
    case (stage)
      IDLE: begin
        if (start) begin
          x_reg <= 18'h00001;
          y_reg <= 18'h3FFFF;
        end else if (advance) begin
          x_reg      <= x_16;
          x_zero_reg <= x_zero_16;
        end
      end
      CODE_STEPS: begin
        if (jumps_left != 8'd0) begin
          x_reg <= x_256;
        end else if (steps_left != 8'd0) begin
          x_reg <= x_1;
        end else begin
          x_zero_reg <= x_reg;
        end
      end
      PHASE_STEPS: begin
        if (jumps_left != 8'd0) begin
          x_reg <= x_256;
          y_reg <= y_256;
        end else if (steps_left != 8'd0) begin
          x_reg <= x_1;
          y_reg <= y_1;
        end
      end
      default: begin
      end
    endcase
  end

  assign busy    = (stage != IDLE);
  assign x_state = x_reg;
  assign y_state = y_reg;
  assign x_zero  = x_zero_reg;

endmodule
