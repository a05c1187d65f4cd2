module capture #(
  // core cycles in one chip: the frame timer and the chip numbering step once every CHIP_CYCLES cycles
  parameter int CHIP_CYCLES = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_open,
  input  logic        gap_frame_q,
  input  logic        chip_valid,
  input  logic [31:0] chip_word,
  input  logic        chip_aln,
  input  logic        lock_lost,
  input  logic        arm,
  input  logic        short_capture,
  output logic        capturing,
  output logic        done,
  output logic        abort,
  output logic [1:0]  abort_cause,
  output logic [15:0] stamp,
  output logic [20:0] rssi_total,
  output logic        number_valid,
  output logic [7:0]  frame_slip_count,
  output logic [5:0]  ram_cs,
  output logic        ram_we,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_wdata
);

  localparam int          CYCLE_W       = $clog2(CHIP_CYCLES);
  localparam logic [CYCLE_W-1:0] LAST_CYCLE = CYCLE_W'(CHIP_CYCLES - 1);
  localparam logic [6:0]  LAST_BLOCK    = 7'd74;
  localparam logic [11:0] LAST_FULL     = 12'd2815;
  localparam logic [11:0] LAST_SHORT    = 12'd255;
  localparam logic [11:0] QUIET_LIMIT   = 12'd4095;
  localparam logic [1:0]  CAUSE_LOCK    = 2'd1;
  localparam logic [1:0]  CAUSE_TIMEOUT = 2'd2;

  // frame timer, chips counted in blocks of 512
  logic       timer_valid;
  logic [CYCLE_W-1:0] timer_cycle;
  logic [8:0] timer_offset;
  logic [6:0] timer_chip_block;
  logic       chip_end;
  logic       timer_enable;
  logic       timer_clk;

  assign chip_end = timer_cycle == LAST_CYCLE;

  // the frame timer and the chip numbering step once a chip
  assign timer_enable = gap_frame_q || chip_end || chip_valid || lock_lost;

  clock_gate u_timer_gate (
    .clk      (clk),
    .enable   (timer_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_cycle <= '0;
    end else if (gap_frame_q) begin
      timer_cycle <= CYCLE_W'(1);
    end else begin
      timer_cycle <= chip_end ? '0 : timer_cycle + CYCLE_W'(1);
    end
  end

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_valid      <= 1'b0;
      timer_offset     <= 9'd0;
      timer_chip_block <= 7'd0;
    end else if (gap_frame_q) begin
      timer_valid      <= 1'b1;
      timer_offset     <= 9'd0;
      timer_chip_block <= 7'd0;
    end else begin
      if (chip_end) begin
        timer_offset <= timer_offset + 9'd1;
      end

      if (chip_end && timer_offset == 9'd511) begin
        timer_chip_block <= timer_chip_block == LAST_BLOCK ? 7'd0 : timer_chip_block + 7'd1;
      end
    end
  end

  // the strobe cycle itself reads as chip 0
  logic [6:0] timer_block;
  logic       timer_known;

  assign timer_block = gap_frame_q ? 7'd0 : timer_chip_block;
  assign timer_known = gap_frame_q || timer_valid;

  // chip numbering, kept as the number that the next chip takes
  logic [6:0]  expected_block;
  logic [8:0]  expected_offset;
  logic [15:0] aln_number;
  logic        aln_taken;
  logic        slip;

  assign aln_number = {timer_block, 9'd0};
  assign aln_taken  = chip_valid && chip_aln && timer_known;
  assign slip       = aln_taken && number_valid && {expected_block, expected_offset} != aln_number;

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_block   <= 7'd0;
      expected_offset  <= 9'd0;
      number_valid     <= 1'b0;
      frame_slip_count <= 8'd0;
    end else begin
      if (aln_taken) begin
        expected_block  <= timer_block;
        expected_offset <= 9'd1;
      end else if (chip_valid) begin
        expected_offset <= expected_offset + 9'd1;

        if (expected_offset == 9'd511) begin
          expected_block <= expected_block == LAST_BLOCK ? 7'd0 : expected_block + 7'd1;
        end
      end

      // chips go missing while the lanes are unlocked, so the next ALN chip sets the number afresh
      if (lock_lost) begin
        number_valid <= 1'b0;
      end else if (aln_taken) begin
        number_valid <= 1'b1;
      end

      if (slip && frame_slip_count != 8'd255) begin
        frame_slip_count <= frame_slip_count + 8'd1;
      end
    end
  end

  // capture control
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    STORE,
    DRAIN
  } state_t;

  state_t      state;
  logic        short_run;
  logic [11:0] chip_index;
  logic [11:0] quiet_cycles;
  logic        start;
  logic        store;
  logic [11:0] store_index;
  logic        store_last;
  logic        waiting;
  logic        timeout;
  logic        add_last;
  logic        sum_last;
  logic [6:0]  stamp_block;
  logic        control_enable;
  logic        control_clk;
  logic        store_clk;

  assign start       = state == WAIT && aln_taken;
  assign store       = start || (state == STORE && chip_valid);
  assign store_index = start ? 12'd0 : chip_index;
  assign store_last  = store && store_index == (short_run ? LAST_SHORT : LAST_FULL);
  assign waiting     = state == WAIT || state == STORE;
  assign timeout     = quiet_cycles == QUIET_LIMIT && !chip_valid;

  // open until the strobes and the quiet count have cleared
  assign control_enable = arm || capturing || done || abort || (quiet_cycles != 12'd0);

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_store_gate (
    .clk      (clk),
    .enable   (store || gate_open),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      short_run    <= 1'b0;
      quiet_cycles <= 12'd0;
      done         <= 1'b0;
      abort        <= 1'b0;
      abort_cause  <= 2'd0;
    end else begin
      done  <= 1'b0;
      abort <= 1'b0;

      if (arm || chip_valid || !waiting) begin
        quiet_cycles <= 12'd0;
      end else begin
        quiet_cycles <= quiet_cycles + 12'd1;
      end

      if (arm) begin
        state     <= WAIT;
        short_run <= short_capture;
      end else begin
        case (state)
          WAIT,
          STORE: begin
            if (lock_lost) begin
              state       <= IDLE;
              abort       <= 1'b1;
              abort_cause <= CAUSE_LOCK;
            end else if (timeout) begin
              state       <= IDLE;
              abort       <= 1'b1;
              abort_cause <= CAUSE_TIMEOUT;
            end else if (store_last) begin
              state <= DRAIN;
            end else if (start) begin
              state <= STORE;
            end
          end
          DRAIN: begin
            if (sum_last) begin
              state <= IDLE;
              done  <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index  <= 12'd0;
      stamp_block <= 7'd0;
    end else begin
      if (store) begin
        chip_index <= store_index + 12'd1;
      end

      if (start) begin
        stamp_block <= timer_block;
      end
    end
  end

  assign capturing = state != IDLE;
  assign stamp     = {stamp_block, 9'd0};

  // capture RAM write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_cs   <= 6'd0;
      ram_we   <= 1'b0;
      add_last <= 1'b0;
    end else begin
      ram_cs   <= store ? 6'd1 << store_index[11:9] : 6'd0;
      ram_we   <= store;
      add_last <= store_last;
    end
  end

  always_ff @(posedge store_clk) begin
    if (store) begin
      ram_addr  <= store_index[8:0];
      ram_wdata <= chip_word;
    end
  end

  // rssi from the word on its way to the RAM

  // 7 bits hold (-8)^2 = 64 when read as unsigned
  function automatic logic [6:0] square(input logic signed [3:0] sample);
    return 7'(sample * sample);
  endfunction

  logic [9:0]  chip_energy;
  logic        energy_valid;
  logic        energy_last;
  logic [11:0] rssi_low;
  logic        rssi_carry;
  logic [8:0]  rssi_high;
  logic        carry_last;
  logic        sum_enable;
  logic        sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_last  <= 1'b0;
      carry_last   <= 1'b0;
      sum_last     <= 1'b0;
    end else begin
      energy_valid <= ram_we;
      energy_last  <= add_last;
      carry_last   <= energy_valid && energy_last;
      sum_last     <= carry_last;
    end
  end

  always_ff @(posedge clk) begin
    chip_energy <= 10'(square(ram_wdata[3:0]))   + 10'(square(ram_wdata[7:4]))
                 + 10'(square(ram_wdata[11:8]))  + 10'(square(ram_wdata[15:12]))
                 + 10'(square(ram_wdata[19:16])) + 10'(square(ram_wdata[23:20]))
                 + 10'(square(ram_wdata[27:24])) + 10'(square(ram_wdata[31:28]));
  end

  assign sum_enable = start || energy_valid || rssi_carry;

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (sum_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  // the carry out of the low part reaches the high part one cycle later
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_low   <= 12'd0;
      rssi_carry <= 1'b0;
      rssi_high  <= 9'd0;
    end else if (start) begin
      rssi_low   <= 12'd0;
      rssi_carry <= 1'b0;
      rssi_high  <= 9'd0;
    end else begin
      if (energy_valid) begin
        {rssi_carry, rssi_low} <= 13'(rssi_low) + 13'(chip_energy);
      end else begin
        rssi_carry <= 1'b0;
      end

      rssi_high <= rssi_high + 9'(rssi_carry);
    end
  end

  assign rssi_total = {rssi_high, rssi_low};

  // a stored chip sits at the RAM pins one cycle after chip_valid
  chip_reaches_ram: assert property (
    @(posedge clk) disable iff (!rst_n)
    store |=> ram_we && ram_cs == 6'd1 << $past(store_index[11:9]) && ram_addr == $past(store_index[8:0])
              && ram_wdata == $past(chip_word)
  );

endmodule
