`timescale 1ns / 1ps

// One lane of the link PHY. Its clock runs at its own phase and rate, and it sends each word of the stream at the
// first edge at or after the word's due time, the serving time of its chip plus the lane's skew, and SKP at every
// edge where no word is due. It sends no words for chips 510 and 511 of each 512-chip block, ALN right before the
// early sample of each chip at position 0, and SKP in place of a due word when the words since the last SKP reach
// the limit drawn for this lane.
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

  // Recovered clock with its own phase and one of five rates: nominal, +50, -50, +25 and -25 ppm. Each period is
  // one of two whole picoseconds, the longer one taken whenever the femtoseconds left over reach one picosecond, so
  // that the mean period is the rate's to 1 fs: 130,208.333 / (1 + ppm / 1e6) ps.
  initial begin
    int residue_fs;
    int fraction_fs;
    bit longer;
    lane_clk = 1'b0;
    wait (link_configured);
    wait (!link_on_scan_clk);
    delay_ns(lane_phase_ns[LANE]);
    case (lane_rate[LANE])
      1:       fraction_fs = 823;
      2:       fraction_fs = 844;
      3:       fraction_fs = 78;
      4:       fraction_fs = 589;
      default: fraction_fs = 333;
    endcase
    residue_fs = 0;
    forever begin
      residue_fs += fraction_fs;
      longer = residue_fs >= 1000;
      if (longer) begin
        residue_fs -= 1000;
      end
      lane_clk = 1'b1;
      case (lane_rate[LANE])
        // +50 ppm, 130.201 or 130.202 ns
        1: begin
          #65.100;
          lane_clk = 1'b0;
          if (longer) begin
            #65.102;
          end else begin
            #65.101;
          end
        end
        // -50 ppm, 130.214 or 130.215 ns
        2: begin
          #65.107;
          lane_clk = 1'b0;
          if (longer) begin
            #65.108;
          end else begin
            #65.107;
          end
        end
        // +25 ppm, 130.205 or 130.206 ns
        3: begin
          #65.102;
          lane_clk = 1'b0;
          if (longer) begin
            #65.104;
          end else begin
            #65.103;
          end
        end
        // -25 ppm, 130.211 or 130.212 ns
        4: begin
          #65.105;
          lane_clk = 1'b0;
          if (longer) begin
            #65.107;
          end else begin
            #65.106;
          end
        end
        // nominal, 130.208 or 130.209 ns
        default: begin
          #65.104;
          lane_clk = 1'b0;
          if (longer) begin
            #65.105;
          end else begin
            #65.104;
          end
        end
      endcase
    end
  end

  initial begin
    lane_data      = SYMBOL_SKP;
    lane_ctl       = 1'b1;
    index          = 0;
    slot           = 1;
    current_stream = 0;
    since_skp      = 0;
    skp_limit      = 1023;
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

  // the next chip that the link sends, past the chips of a pause, which every lane loses alike
  task automatic next_sent_chip();
    while (index < stream_send_end
           && ((index >= pause_first && index < pause_end) || !chip_sent(stream_first_chip + index))) begin
      index++;
    end
    slot = first_slot(index);
  endtask

  task automatic advance();
    if (slot == 2) begin
      index++;
      next_sent_chip();
    end else begin
      slot++;
    end
  endtask

  task automatic send_symbol(logic [3:0] symbol);
    lane_ctl  <= 1'b1;
    lane_data <= symbol;
    if (symbol == SYMBOL_SKP) begin
      since_skp = 0;
      skp_limit = lane_skp_min[LANE] + int'($urandom % (lane_skp_max[LANE] - lane_skp_min[LANE] + 1));
    end else begin
      since_skp++;
    end
  endtask

  always @(posedge word_clk) begin
    logic [31:0] word;

    if (current_stream != stream_id) begin
      current_stream = stream_id;
      index = 0;
      next_sent_chip();
    end else if (index >= pause_first && index < pause_end) begin
      next_sent_chip();
    end

    if (drive_random) begin
      lane_ctl  <= 1'($urandom);
      lane_data <= 4'($urandom);
    end else if (reserved_request[LANE] > 0) begin
      reserved_request[LANE]--;
      reserved_sent[LANE]++;
      send_symbol(4'd2 + 4'($urandom % 14));
    end else if (since_skp >= skp_limit || index >= stream_send_end) begin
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
        word = link_word(index);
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
