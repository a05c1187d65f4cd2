`timescale 1ns / 1ps

module lane_phy #(
  parameter int LANE = 0
) (
  input  logic       scan_clk,
  output logic       lane_clk,
  output logic [3:0] lane_data,
  output logic       lane_ctl
);

  import srch_tb_pkg::*;

  localparam logic [3:0] SYMBOL_SKP = 4'd0;
  localparam logic [3:0] SYMBOL_ALN = 4'd1;

  // stream position: slot 0 ALN, 1 early sample, 2 late sample
  int index;
  int slot;
  int current_stream;
  int since_skp;
  int skp_limit;

  // words follow scan_clk in test mode, and the lane clock then stays low
  logic word_clk;

  assign word_clk = link_on_scan_clk ? scan_clk : lane_clk;

  // recovered clock with its own phase and one of five rates: nominal, +50, -50, +25 and -25 ppm
  initial begin
    lane_clk = 1'b0;
    wait (link_configured);
    wait (!link_on_scan_clk);
    delay_ns(lane_phase_ns[LANE]);
    case (lane_rate[LANE])
      1: forever begin
        lane_clk = 1'b1;
        #65.101;
        lane_clk = 1'b0;
        #65.101;
      end
      2: forever begin
        lane_clk = 1'b1;
        #65.107;
        lane_clk = 1'b0;
        #65.108;
      end
      3: forever begin
        lane_clk = 1'b1;
        #65.102;
        lane_clk = 1'b0;
        #65.103;
      end
      4: forever begin
        lane_clk = 1'b1;
        #65.105;
        lane_clk = 1'b0;
        #65.106;
      end
      default: forever begin
        lane_clk = 1'b1;
        #65.104;
        lane_clk = 1'b0;
        #65.104;
      end
    endcase
  end

  initial begin
    lane_data      = SYMBOL_SKP;
    lane_ctl       = 1'b1;
    index          = 0;
    slot           = 1;
    current_stream = 0;
    since_skp      = 0;
    skp_limit      = 256;
  end

  function automatic int first_slot(int position);
    return (frame_chip(stream_first_chip + position) % ALN_SPACING == 0) ? 0 : 1;
  endfunction

  function automatic real slot_due_ns();
    real due;
    due = stream_zero_ns + (real'(index) + lane_skew_words[LANE] * LANE_PERIOD_NS / chip_period_ns) * chip_period_ns;
    if (slot == 2) begin
      due += chip_period_ns / 2.0;
    end
    return due;
  endfunction

  task automatic advance();
    if (slot == 2) begin
      index++;
      slot = first_slot(index);
    end else begin
      slot++;
    end
  endtask

  task automatic send_symbol(logic [3:0] symbol);
    lane_ctl  <= 1'b1;
    lane_data <= symbol;
    if (symbol == SYMBOL_SKP) begin
      since_skp = 0;
      skp_limit = 256 + int'($urandom % (lane_skp_max[LANE] - 255));
    end else begin
      since_skp++;
    end
  endtask

  always @(posedge word_clk) begin
    logic [31:0] word;

    if (current_stream != stream_id) begin
      current_stream = stream_id;
      index = 0;
      slot = first_slot(0);
    end

    // chips of a pause are lost on every lane alike
    while (index >= pause_first && index < pause_end) begin
      index++;
      slot = first_slot(index);
    end

    if (drive_random) begin
      lane_ctl  <= 1'($urandom);
      lane_data <= 4'($urandom);
    end else if (reserved_request[LANE] > 0) begin
      reserved_request[LANE]--;
      reserved_sent[LANE]++;
      send_symbol(4'd2 + 4'($urandom % 14));
    end else if (since_skp >= skp_limit || index >= stream_length) begin
      send_symbol(SYMBOL_SKP);
    end else if (slot_due_ns() <= $realtime) begin
      if (slot == 1 && extra_aln_request[LANE] > 0 && first_slot(index) != 0) begin
        extra_aln_request[LANE]--;
        send_symbol(SYMBOL_ALN);
      end else if (slot != 0 && slip_request[LANE] > 0) begin
        slip_request[LANE]--;
        advance();
        send_symbol(SYMBOL_SKP);
      end else if (slot == 0) begin
        send_symbol(SYMBOL_ALN);
        advance();
      end else begin
        word = stream_word[index];
        if (slot == 1) begin
          early_sent_ns[LANE][index & 63] = $realtime;
          early_sent_chip[LANE][index & 63] = index;
          if (first_slot(index) == 0) begin
            aln_sent_ns[LANE][frame_chip(stream_first_chip + index) / ALN_SPACING] = $realtime;
            aln_sent_stream[LANE][frame_chip(stream_first_chip + index) / ALN_SPACING] = current_stream;
          end
        end
        lane_ctl  <= 1'b0;
        lane_data <= word[8*LANE + 4*(slot - 1) +: 4];
        since_skp++;
        advance();
      end
    end else begin
      send_symbol(SYMBOL_SKP);
    end
    if (since_skp > skp_gap_max[LANE]) begin
      skp_gap_max[LANE] = since_skp;
    end
    lane_next_chip[LANE] = index;
    lane_stream[LANE] = current_stream;
  end

endmodule
