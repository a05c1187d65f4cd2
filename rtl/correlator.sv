module correlator #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  mode,
  input  logic        load,
  input  logic [1:0]  start_code,
  input  logic        start,
  input  logic        finish,
  input  logic        reload,
  input  logic [17:0] reload_x,
  input  logic [17:0] reload_y,
  input  logic [1:0]  reload_code,
  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,
  input  logic        dump_take,
  output logic        armed,
  output logic        running,
  output logic        dump_write,
  output logic        dump_full,
  output logic [15:0] dump_i,
  output logic [15:0] dump_q
);

  logic code_i;
  logic code_q;
  logic code_swap;
  logic first;

  assign first      = armed && start;
  assign dump_write = running && finish;

  code_gen #(.SSC_INDEX(INDEX)) u_code_gen (
    .clk        (clk),
    .mode       (mode),
    .load       (load),
    .start_code (start_code),
    .armed      (armed),
    .start      (start),
    .reload     (reload),
    .reload_x   (reload_x),
    .reload_y   (reload_y),
    .reload_code(reload_code),
    .code_i     (code_i),
    .code_q     (code_q),
    .code_swap  (code_swap)
  );

  // quarter-turn: the code pair picks I or Q for each accumulator and its sign
  logic [3:0] operand_i;
  logic [3:0] operand_q;

  assign operand_i = code_swap ? sample_q : sample_i;
  assign operand_q = code_swap ? sample_i : sample_q;

  // accumulate loop, negation completed by the carry in; outside an integration the accumulators run freely,
  // they restart from zero while armed, and the dump copies them in the cycle after the last chip
  logic [15:0] acc_i;
  logic [15:0] acc_q;
  logic [15:0] base_i;
  logic [15:0] base_q;
  logic [15:0] term_i;
  logic [15:0] term_q;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  assign base_i = armed ? 16'd0 : acc_i;
  assign base_q = armed ? 16'd0 : acc_q;
  assign term_i = {{12{operand_i[3]}}, operand_i} ^ {16{code_q}};
  assign term_q = {{12{operand_q[3]}}, operand_q} ^ {16{code_i}};
  assign sum_i  = base_i + term_i + {15'd0, code_q};
  assign sum_q  = base_q + term_q + {15'd0, code_i};

  always_ff @(posedge clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  // dump register
  logic dump_clk;

  clock_gate u_dump_gate (
    .clk      (clk),
    .enable   (dump_write),
    .scan_en  (scan_en),
    .gated_clk(dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (dump_write) begin
      dump_i <= acc_i;
      dump_q <= acc_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      running   <= 1'b0;
      dump_full <= 1'b0;
    end else begin
      if (load) begin
        armed <= 1'b1;
      end else if (first) begin
        armed <= 1'b0;
      end

      // loads come between passes, after the last dump, so a load finds running clear
      if (first) begin
        running <= 1'b1;
      end else if (dump_write) begin
        running <= 1'b0;
      end

      if (dump_write) begin
        dump_full <= 1'b1;
      end else if (dump_take) begin
        dump_full <= 1'b0;
      end
    end
  end

endmodule
