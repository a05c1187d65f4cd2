module lane_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_in_reset,
  input  logic [3:0]  not_empty,
  input  logic [15:0] head_data,
  input  logic [3:0]  head_aln,
  output logic [3:0]  pop,
  output logic        chip_valid,
  output logic [31:0] chip_word,
  output logic        chip_aln,
  output logic        locked,
  output logic        lock_lost,
  output logic [7:0]  misalign_count
);

  logic       late;
  logic [8:0] position;
  logic [1:0] zero_left;
  logic       filling;
  logic       any_reset;
  logic       all_ready;
  logic       decide;
  logic       tags_ok;
  logic       pair_take;
  logic       misalign;
  logic       discard;
  logic [3:0] take;

  assign any_reset = |lane_in_reset;
  assign all_ready = &not_empty;

  // The link sends no words for the last two chips of each 512-chip block, positions 510 and 511 counted from the
  // ALN chip; the deskew emits a zero chip in each of their places right after the chip at position 509.
  localparam logic [8:0] LAST_SENT = 9'd509;

  assign filling = zero_left != 2'd0;

  // pop is registered, so the heads are judged only in cycles that follow no pop, and not while zero chips go out
  assign decide = pop == 4'b0000 && !filling;

  // the early words of the chip at position 0 carry ALN on every lane, all other words none
  assign tags_ok = late || position != 9'd0 ? head_aln == 4'b0000 : head_aln == 4'b1111;

  assign pair_take = decide && locked && !any_reset && all_ready && tags_ok;
  assign misalign  = decide && locked && !any_reset && all_ready && !tags_ok;

  // unlocked, each lane drops words up to its next ALN word, and every word while a lane is in reset
  assign discard = decide && (!locked || any_reset || misalign);

  // An ALN head that waits while other lanes drop more words than any legal skew is taken as spurious and
  // dropped too. Without that, one lane holding a lost or extra ALN fills its buffer until the next ALN.
  logic       aln_held;
  logic       other_dropped;
  logic       give_up;
  logic [4:0] wait_count;

  assign aln_held      = |(not_empty & head_aln);
  assign other_dropped = |(not_empty & ~head_aln);
  assign give_up       = wait_count == 5'd16;

  for (genvar lane = 0; lane < 4; lane++) begin : g_take
    assign take[lane] = pair_take || (discard && not_empty[lane] && (!head_aln[lane] || any_reset || give_up));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
    end else if (locked || !aln_held || any_reset || (discard && give_up)) begin
      wait_count <= 5'd0;
    end else if (discard && other_dropped && !give_up) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // lock state and the chip's position in its 512-chip block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop       <= 4'b0000;
      locked    <= 1'b0;
      late      <= 1'b0;
      lock_lost <= 1'b0;
      position  <= 9'd0;
      zero_left <= 2'd0;
    end else begin
      pop       <= take;
      lock_lost <= locked && (any_reset || misalign);

      if (any_reset || misalign) begin
        locked <= 1'b0;
      end else if (decide && !locked && all_ready && head_aln == 4'b1111) begin
        locked <= 1'b1;
      end

      if (!locked) begin
        late <= 1'b0;
      end else if (pair_take) begin
        late <= !late;
      end

      if (!locked || any_reset) begin
        position  <= 9'd0;
        zero_left <= 2'd0;
      end else if (pair_take && late) begin
        position <= position + 9'd1;
        if (position == LAST_SENT) begin
          zero_left <= 2'd2;
        end
      end else if (filling) begin
        position  <= position + 9'd1;
        zero_left <= zero_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misalign_count <= 8'd0;
    end else if (misalign && misalign_count != 8'd255) begin
      misalign_count <= misalign_count + 8'd1;
    end
  end

  // word pairing
  logic [15:0] early_word;
  logic [15:0] late_word;
  logic        early_aln;

  always_ff @(posedge clk) begin
    if (pair_take && !late) begin
      early_word <= head_data;
      early_aln  <= head_aln[0];
    end

    if (pair_take && late) begin
      late_word <= head_data;
    end
  end

  logic zero_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      zero_chip  <= 1'b0;
    end else begin
      chip_valid <= (pair_take && late) || (filling && !any_reset);
      zero_chip  <= filling;
    end
  end

  logic [31:0] sent_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    assign sent_word[8*lane +: 4]     = early_word[4*lane +: 4];
    assign sent_word[8*lane + 4 +: 4] = late_word[4*lane +: 4];
  end

  assign chip_word = zero_chip ? 32'd0 : sent_word;
  assign chip_aln  = early_aln && !zero_chip;

  // The last late word is loaded into its lane's head register on the edge before the pair is taken, chip_word
  // follows on the next edge and capture registers the RAM port on the one after that. The macro therefore
  // writes the chip on the third edge after the last elastic-buffer read, inside the 6 cycles allowed.
  late_words_taken_after_load: assert property (
    @(posedge clk) disable iff (!rst_n)
    pair_take && late |-> |($past(pop) | ~$past(not_empty))
  );

  zero_chips_follow_position_509: assert property (
    @(posedge clk) disable iff (!rst_n)
    pair_take && late && position == LAST_SENT && !any_reset
    |=> ##1 (chip_valid && chip_word == 32'd0 && !chip_aln) || $past(any_reset)
  );

  aln_only_at_position_0: assert property (
    @(posedge clk) disable iff (!rst_n)
    pair_take && !late |-> (position == 9'd0) == (head_aln == 4'b1111)
  );

  chip_follows_late_words: assert property (
    @(posedge clk) disable iff (!rst_n)
    pair_take && late |=> chip_valid && chip_word[31:28] == $past(head_data[15:12])
                                    && chip_word[23:20] == $past(head_data[11:8])
                                    && chip_word[15:12] == $past(head_data[7:4])
                                    && chip_word[7:4]   == $past(head_data[3:0])
  );

endmodule
