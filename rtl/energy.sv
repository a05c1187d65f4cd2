module energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_open,
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [3:0]  dump_cluster,
  input  logic [3:0]  dump_index,
  input  logic [15:0] dump_i,
  input  logic [15:0] dump_q,
  input  logic [15:0] dump_tag,
  input  logic [1:0]  step,
  input  logic        step_begin,
  input  logic        step_end,
  input  logic        st_restart,
  input  logic [4:0]  st_exp_init,
  input  logic [3:0]  cg_shift,
  input  logic [3:0]  cg_slot,
  output logic [4:0]  st_exp,
  output logic        st_halve,
  output logic [12:0] peak_pos,
  output logic [7:0]  peak_m,
  output logic [14:0] cg_seen,
  output logic        ps_valid,
  input  logic        ps_ready,
  output logic [30:0] ps_energy,
  output logic [3:0]  ps_cluster,
  output logic [2:0]  ps_offset,
  output logic [15:0] ps_tag,
  output logic        idle,
  output logic [2:0]  e_cs,
  output logic        e_we,
  output logic [8:0]  e_addr,
  output logic [31:0] e_wdata,
  input  logic [95:0] e_rdata,
  output logic        cg_cs,
  output logic        cg_we,
  output logic [7:0]  cg_addr,
  output logic [31:0] cg_wdata,
  input  logic [31:0] cg_rdata,
  input  logic        host_read,
  input  logic        host_cg,
  input  logic [10:0] host_addr,
  output logic        host_valid,
  output logic [31:0] host_data
);

  localparam logic [1:0] STEP_ST  = 2'd0;
  localparam logic [1:0] STEP_SSC = 2'd1;

  localparam int QUEUE_DEPTH = 4;
  localparam int ITEM_W      = 56;

  // queue item fields, overlapping by mode
  localparam int VALUE_LSB   = 0;
  localparam int ADDR_LSB    = 32;
  localparam int FIRST_BIT   = 43;
  localparam int CLUSTER_LSB = 31;
  localparam int OFFSET_LSB  = 35;
  localparam int TAG_LSB     = 38;
  localparam int MODE_LSB    = 54;

  logic [2:0] pipe_items;
  logic [2:0] queue_count;
  logic [1:0] queue_wr_ptr;
  logic [1:0] queue_rd_ptr;

  logic       push;
  logic       pop;
  logic [2:0] queue_count_next;

  // dump input register
  logic        accept;
  logic        produces;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [1:0]  in_mode;
  logic [3:0]  in_cluster;
  logic [3:0]  in_index;
  logic [15:0] in_tag;
  logic        in_clk;

  assign accept = dump_valid && dump_ready;

  // a dump that completes a queue item: every SSC dump, the odd dump of a pair, the last dump of an ST word
  assign produces = (step == STEP_SSC) || (step[1] && dump_index[0]) || (step == STEP_ST && dump_index[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  clock_gate u_in_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (accept) begin
      in_i       <= dump_i;
      in_q       <= dump_q;
      in_mode    <= step;
      in_cluster <= dump_cluster;
      in_index   <= dump_index;
      in_tag     <= dump_tag;
    end
  end

  // x^2 = 2^16 h^2 + 2^9 h l + l^2 for x = 256 h + l (h signed, l unsigned), each product split into
  // 8 x 4 bit parts
  logic        prod_valid;
  logic [11:0] prod_hh_low  [2];
  logic [11:0] prod_hh_high [2];
  logic [11:0] prod_hl_low  [2];
  logic [11:0] prod_hl_high [2];
  logic [11:0] prod_ll_low  [2];
  logic [11:0] prod_ll_high [2];
  logic [1:0]  prod_mode;
  logic [3:0]  prod_cluster;
  logic [3:0]  prod_index;
  logic [15:0] prod_tag;
  logic        prod_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= in_valid;
    end
  end

  clock_gate u_prod_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(prod_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic        [15:0] x;
    logic signed [7:0]  high;
    logic signed [4:0]  high_nibble_low;
    logic signed [4:0]  high_nibble_high;
    logic signed [4:0]  low_nibble_low;
    logic signed [4:0]  low_nibble_high;
    logic signed [11:0] hh_low;
    logic signed [11:0] hh_high;
    logic signed [11:0] hl_low;
    logic signed [11:0] hl_high;
    logic        [11:0] ll_low;
    logic        [11:0] ll_high;

    assign x                = (c == 0) ? in_i : in_q;
    assign high             = x[15:8];
    assign high_nibble_low  = {1'b0, x[11:8]};
    assign high_nibble_high = {x[15], x[15:12]};
    assign low_nibble_low   = {1'b0, x[3:0]};
    assign low_nibble_high  = {1'b0, x[7:4]};

    // each product lies within +-2047 for |x| <= 16384
    assign hh_low  = high * high_nibble_low;
    assign hh_high = high * high_nibble_high;
    assign hl_low  = high * low_nibble_low;
    assign hl_high = high * low_nibble_high;
    assign ll_low  = x[7:0] * x[3:0];
    assign ll_high = x[7:0] * x[7:4];

    always_ff @(posedge prod_clk) begin
      if (in_valid) begin
        prod_hh_low[c]  <= hh_low;
        prod_hh_high[c] <= hh_high;
        prod_hl_low[c]  <= hl_low;
        prod_hl_high[c] <= hl_high;
        prod_ll_low[c]  <= ll_low;
        prod_ll_high[c] <= ll_high;
      end
    end
  end

  always_ff @(posedge prod_clk) begin
    if (in_valid) begin
      prod_mode    <= in_mode;
      prod_cluster <= in_cluster;
      prod_index   <= in_index;
      prod_tag     <= in_tag;
    end
  end

  // i and q products added by weight
  logic        sum_valid;
  logic [13:0] sum_hh;
  logic [17:0] sum_hl;
  logic [16:0] sum_ll;
  logic [1:0]  sum_mode;
  logic [3:0]  sum_cluster;
  logic [3:0]  sum_index;
  logic [15:0] sum_tag;
  logic        sum_clk;

  function automatic logic [17:0] widen(logic [11:0] value);
    return {{6{value[11]}}, value};
  endfunction

  // sums are kept modulo their field width, which the true values fit
  logic [13:0] hh_low_sum;
  logic [9:0]  hh_high_sum;
  logic [17:0] hl_low_sum;
  logic [13:0] hl_high_sum;
  logic [16:0] ll_low_sum;
  logic [12:0] ll_high_sum;

  assign hh_low_sum  = 14'(widen(prod_hh_low[0]) + widen(prod_hh_low[1]));
  assign hh_high_sum = 10'(widen(prod_hh_high[0]) + widen(prod_hh_high[1]));
  assign hl_low_sum  = widen(prod_hl_low[0]) + widen(prod_hl_low[1]);
  assign hl_high_sum = 14'(widen(prod_hl_high[0]) + widen(prod_hl_high[1]));
  assign ll_low_sum  = 17'(prod_ll_low[0]) + 17'(prod_ll_low[1]);
  assign ll_high_sum = 13'(prod_ll_high[0]) + 13'(prod_ll_high[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
    end
  end

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (prod_valid),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (prod_valid) begin
      sum_hh      <= hh_low_sum + {hh_high_sum, 4'd0};
      sum_hl      <= hl_low_sum + {hl_high_sum, 4'd0};
      sum_ll      <= ll_low_sum + {ll_high_sum, 4'd0};
      sum_mode    <= prod_mode;
      sum_cluster <= prod_cluster;
      sum_index   <= prod_index;
      sum_tag     <= prod_tag;
    end
  end

  // dump energy i^2 + q^2
  logic        dump_energy_valid;
  logic [29:0] dump_energy;
  logic [1:0]  dump_energy_mode;
  logic [3:0]  dump_energy_cluster;
  logic [3:0]  dump_energy_index;
  logic [15:0] dump_energy_tag;
  logic        dump_energy_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_energy_valid <= 1'b0;
    end else begin
      dump_energy_valid <= sum_valid;
    end
  end

  clock_gate u_dump_energy_gate (
    .clk      (clk),
    .enable   (sum_valid),
    .scan_en  (scan_en),
    .gated_clk(dump_energy_clk)
  );

  always_ff @(posedge dump_energy_clk) begin
    if (sum_valid) begin
      dump_energy         <= {sum_hh, 16'd0} + {{3{sum_hl[17]}}, sum_hl, 9'd0} + {13'd0, sum_ll};
      dump_energy_mode    <= sum_mode;
      dump_energy_cluster <= sum_cluster;
      dump_energy_index   <= sum_index;
      dump_energy_tag     <= sum_tag;
    end
  end

  // chain pairing
  logic        pair_valid;
  logic [30:0] pair_energy;
  logic [1:0]  pair_mode;
  logic [3:0]  pair_cluster;
  logic [3:0]  pair_index;
  logic [15:0] pair_tag;
  logic [29:0] chain0_energy;
  logic        completes_pair;
  logic        pair_clk;

  assign completes_pair = (dump_energy_mode == STEP_SSC) || dump_energy_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= dump_energy_valid && completes_pair;
    end
  end

  clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (dump_energy_valid),
    .scan_en  (scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (dump_energy_valid && !completes_pair) begin
      chain0_energy <= dump_energy;
    end
    if (dump_energy_valid && completes_pair) begin
      if (dump_energy_mode == STEP_SSC) begin
        pair_energy <= {1'b0, dump_energy >> cg_shift};
      end else begin
        pair_energy <= 31'(chain0_energy) + 31'(dump_energy);
      end
      pair_mode    <= dump_energy_mode;
      pair_cluster <= dump_energy_cluster;
      pair_index   <= dump_energy_index;
      pair_tag     <= dump_energy_tag;
    end
  end

  // scaling and queue items
  logic [2:0]  pair_offset;
  logic [30:0] mantissa_shifted;
  logic [7:0]  mantissa_step;
  logic [23:0] lanes_held;
  logic [ITEM_W-1:0] item;
  logic [15:0] seen_slots;
  logic        item_clk;

  assign seen_slots = {1'b1, cg_seen};

  assign pair_offset      = pair_index[3:1];
  assign mantissa_shifted = pair_energy >> st_exp;
  assign mantissa_step    = (|mantissa_shifted[30:8]) ? 8'hFF : mantissa_shifted[7:0];

  assign push = pair_valid && (pair_mode != STEP_ST || pair_offset[1:0] == 2'd3);

  clock_gate u_item_gate (
    .clk      (clk),
    .enable   (pair_valid),
    .scan_en  (scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (pair_valid && pair_mode == STEP_ST) begin
      case (pair_offset[1:0])
        2'd0:    lanes_held[7:0]   <= mantissa_step;
        2'd1:    lanes_held[15:8]  <= mantissa_step;
        2'd2:    lanes_held[23:16] <= mantissa_step;
        default: ;
      endcase
    end
  end

  always_comb begin
    item = '0;
    item[MODE_LSB +: 2] = pair_mode;
    if (pair_mode[1]) begin
      item[VALUE_LSB +: 31]  = pair_energy;
      item[CLUSTER_LSB +: 4] = pair_cluster;
      item[OFFSET_LSB +: 3]  = pair_offset;
      item[TAG_LSB +: 16]    = pair_tag;
    end else if (pair_mode == STEP_SSC) begin
      item[VALUE_LSB +: 30] = pair_energy[29:0];
      item[ADDR_LSB +: 11]  = {3'd0, cg_slot, pair_index};
      item[FIRST_BIT]       = !seen_slots[cg_slot] && pair_cluster == 4'd0;
    end else begin
      item[VALUE_LSB +: 32] = {mantissa_step, lanes_held};
      item[ADDR_LSB +: 11]  = {pair_tag[9:0], pair_offset[2]};
    end
  end

  // item queue
  logic [ITEM_W-1:0] queue_item [QUEUE_DEPTH];
  logic [ITEM_W-1:0] head;
  logic              head_valid;

  assign head       = queue_item[queue_rd_ptr];
  assign head_valid = queue_count != 3'd0;

  always_ff @(posedge item_clk) begin
    if (push) begin
      queue_item[queue_wr_ptr] <= item;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr_ptr <= 2'd0;
      queue_rd_ptr <= 2'd0;
      queue_count  <= 3'd0;
    end else begin
      if (push) begin
        queue_wr_ptr <= queue_wr_ptr + 2'd1;
      end
      if (pop) begin
        queue_rd_ptr <= queue_rd_ptr + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // dump_ready is registered, so every item that a dump in flight can still produce keeps a reserved entry
  logic [2:0] pipe_items_next;

  assign pipe_items_next  = pipe_items + 3'(accept && produces) - 3'(push);
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_items <= 3'd0;
      dump_ready <= 1'b0;
    end else begin
      pipe_items <= pipe_items_next;
      dump_ready <= (4'(pipe_items_next) + 4'(queue_count_next)) < 4'(QUEUE_DEPTH);
    end
  end

  // pair energies to measure, straight from the queue head
  logic ps_take;

  assign ps_valid   = head_valid && head[MODE_LSB + 1];
  assign ps_energy  = head[VALUE_LSB +: 31];
  assign ps_cluster = head[CLUSTER_LSB +: 4];
  assign ps_offset  = head[OFFSET_LSB +: 3];
  assign ps_tag     = head[TAG_LSB +: 16];
  assign ps_take    = ps_valid && ps_ready;

  // read-modify-write pipeline
  logic        rmw1_valid;
  logic        rmw1_st;
  logic [10:0] rmw1_addr;
  logic [31:0] rmw1_value;
  logic        rmw1_first;
  logic        rmw2_valid;
  logic        rmw2_st;
  logic [10:0] rmw2_addr;
  logic [31:0] rmw2_value;
  logic        rmw2_first;
  logic        rmw3_valid;
  logic        rmw3_st;
  logic [10:0] rmw3_addr;
  logic [31:0] rmw3_value;
  logic        rmw3_first;

  logic        head_rmw;
  logic        head_st;
  logic [10:0] head_addr;
  logic        in_flight;
  logic        issue_read;
  logic        rmw1_clk;
  logic        rmw2_clk;
  logic        rmw3_clk;

  assign head_rmw  = head_valid && !head[MODE_LSB + 1];
  assign head_st   = head[MODE_LSB +: 2] == STEP_ST;
  assign head_addr = head[ADDR_LSB +: 11];

  // a word that is read but not yet written back must not be read again
  assign in_flight = (rmw1_valid && rmw1_addr == head_addr)
                  || (rmw2_valid && rmw2_addr == head_addr)
                  || (rmw3_valid && rmw3_addr == head_addr);

  // the write of the word in the last stage takes the port
  assign issue_read = head_rmw && !rmw3_valid && !in_flight;

  assign pop = ps_take || issue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw1_valid <= 1'b0;
      rmw2_valid <= 1'b0;
      rmw3_valid <= 1'b0;
    end else begin
      rmw1_valid <= issue_read;
      rmw2_valid <= rmw1_valid;
      rmw3_valid <= rmw2_valid;
    end
  end

  // the first stage opens on any queue head that waits for a read, so the address compare of issue_read stays
  // off the gate's enable path
  clock_gate u_rmw1_gate (
    .clk      (clk),
    .enable   (head_rmw),
    .scan_en  (scan_en),
    .gated_clk(rmw1_clk)
  );

  clock_gate u_rmw2_gate (
    .clk      (clk),
    .enable   (rmw1_valid),
    .scan_en  (scan_en),
    .gated_clk(rmw2_clk)
  );

  clock_gate u_rmw3_gate (
    .clk      (clk),
    .enable   (rmw2_valid),
    .scan_en  (scan_en),
    .gated_clk(rmw3_clk)
  );

  always_ff @(posedge rmw1_clk) begin
    if (issue_read) begin
      rmw1_st    <= head_st;
      rmw1_addr  <= head_addr;
      rmw1_value <= head[VALUE_LSB +: 32];
      rmw1_first <= head[FIRST_BIT];
    end
  end

  always_ff @(posedge rmw2_clk) begin
    if (rmw1_valid) begin
      rmw2_st    <= rmw1_st;
      rmw2_addr  <= rmw1_addr;
      rmw2_value <= rmw1_value;
      rmw2_first <= rmw1_first;
    end
  end

  always_ff @(posedge rmw3_clk) begin
    if (rmw2_valid) begin
      rmw3_st    <= rmw2_st;
      rmw3_addr  <= rmw2_addr;
      rmw3_value <= rmw2_value;
      rmw3_first <= rmw2_first;
    end
  end

  // host reads come only while no search runs, so the RAMs are free. host_cg and host_addr stay put until
  // host_valid.
  logic host1_valid;
  logic host2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host1_valid <= 1'b0;
      host2_valid <= 1'b0;
      host_valid  <= 1'b0;
    end else begin
      host1_valid <= host_read;
      host2_valid <= host1_valid;
      host_valid  <= host2_valid;
    end
  end

  // read data registered beside each macro, each behind its own gate
  logic [2:0][31:0] e_read;
  logic [2:0]  e_read_load;
  logic [2:0]  e_read_clk;
  logic [31:0] cg_read;
  logic        cg_read_load;
  logic        cg_read_clk;

  for (genvar macro = 0; macro < 3; macro++) begin : g_e_read
    assign e_read_load[macro] = (rmw2_valid && rmw2_st && rmw2_addr[10:9] == 2'(macro))
                             || (host2_valid && !host_cg && host_addr[10:9] == 2'(macro));

    clock_gate u_e_read_gate (
      .clk      (clk),
      .enable   (e_read_load[macro]),
      .scan_en  (scan_en),
      .gated_clk(e_read_clk[macro])
    );

    always_ff @(posedge e_read_clk[macro]) begin
      if (e_read_load[macro]) begin
        e_read[macro] <= e_rdata[32*macro +: 32];
      end
    end
  end

  assign cg_read_load = (rmw2_valid && !rmw2_st) || (host2_valid && host_cg);

  clock_gate u_cg_read_gate (
    .clk      (clk),
    .enable   (cg_read_load),
    .scan_en  (scan_en),
    .gated_clk(cg_read_clk)
  );

  always_ff @(posedge cg_read_clk) begin
    if (cg_read_load) begin
      cg_read <= cg_rdata;
    end
  end

  // host read data
  logic [31:0] host_word;

  always_comb begin
    case (host_addr[10:9])
      2'd0:    host_word = e_read[0];
      2'd1:    host_word = e_read[1];
      default: host_word = e_read[2];
    endcase
  end

  assign host_data = host_cg ? cg_read : host_word;

  // mantissa update
  logic        st_clear;
  logic [31:0] e_word;
  logic [31:0] st_word;

  always_comb begin
    case (rmw3_addr[10:9])
      2'd0:    e_word = e_read[0];
      2'd1:    e_word = e_read[1];
      default: e_word = e_read[2];
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] mantissa_old;
      logic [8:0] mantissa_sum;
      if (st_clear) begin
        mantissa_old = 8'd0;
      end else if (st_halve) begin
        mantissa_old = {1'b0, e_word[8*lane+1 +: 7]};
      end else begin
        mantissa_old = e_word[8*lane +: 8];
      end
      mantissa_sum = 9'(mantissa_old) + 9'(rmw3_value[8*lane +: 8]);
      st_word[8*lane +: 8] = mantissa_sum[8] ? 8'hFF : mantissa_sum[7:0];
    end
  end

  // code-group energy update
  logic [31:0] cg_old;
  logic [32:0] cg_sum;
  logic [31:0] cg_word;

  assign cg_old  = rmw3_first ? 32'd0 : cg_read;
  assign cg_sum  = 33'(cg_old) + 33'(rmw3_value);
  assign cg_word = cg_sum[32] ? 32'hFFFF_FFFF : cg_sum[31:0];

  // port registers of the E and CG macros
  logic [8:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_read;
  logic        port_read_st;
  logic [10:0] port_read_addr;
  logic        port_enable;
  logic        port_clk;

  // a host read never meets a queue item, so its early select keeps issue_read off the address path
  assign port_read      = issue_read || host_read;
  assign port_read_st   = host_read ? !host_cg : head_st;
  assign port_read_addr = host_read ? host_addr : head_addr;

  // the CG macro is shared with measure, so its write enable is asserted only with its own select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_cs  <= 3'd0;
      e_we  <= 1'b0;
      cg_cs <= 1'b0;
      cg_we <= 1'b0;
    end else begin
      e_cs  <= 3'd0;
      cg_cs <= 1'b0;
      e_we  <= rmw3_valid && rmw3_st;
      cg_we <= rmw3_valid && !rmw3_st;
      if (rmw3_valid) begin
        if (rmw3_st) begin
          e_cs[rmw3_addr[10:9]] <= 1'b1;
        end else begin
          cg_cs <= 1'b1;
        end
      end else if (port_read) begin
        if (port_read_st) begin
          e_cs[port_read_addr[10:9]] <= 1'b1;
        end else begin
          cg_cs <= 1'b1;
        end
      end
    end
  end

  // head_rmw covers issue_read here as well
  assign port_enable = rmw3_valid || head_rmw || host_read;

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_enable),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rmw3_valid) begin
      port_addr  <= rmw3_addr[8:0];
      port_wdata <= rmw3_st ? st_word : cg_word;
    end else if (port_read) begin
      port_addr <= port_read_addr[8:0];
    end
  end

  assign e_addr   = port_addr;
  assign e_wdata  = port_wdata;
  assign cg_addr  = port_addr[7:0];
  assign cg_wdata = port_wdata;

  // peak over the word in processing order, then against the running peak
  logic        peak_stage_valid;
  logic [10:0] peak_stage_word;
  logic [31:0] peak_stage_lanes;
  logic        peak_none;
  logic        take_lane1;
  logic        take_lane3;
  logic        take_upper;
  logic [7:0]  best_lower;
  logic [7:0]  best_upper;
  logic [7:0]  word_best;
  logic [1:0]  word_best_lane;
  logic        peak_stage_load;
  logic        peak_stage_clk;
  logic        peak_enable;
  logic        peak_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_stage_valid <= 1'b0;
    end else begin
      peak_stage_valid <= peak_stage_load;
    end
  end

  assign peak_stage_load = rmw3_valid && rmw3_st;

  clock_gate u_peak_stage_gate (
    .clk      (clk),
    .enable   (peak_stage_load),
    .scan_en  (scan_en),
    .gated_clk(peak_stage_clk)
  );

  always_ff @(posedge peak_stage_clk) begin
    if (peak_stage_load) begin
      peak_stage_word  <= rmw3_addr;
      peak_stage_lanes <= st_word;
    end
  end

  assign take_lane1     = peak_stage_lanes[15:8] > peak_stage_lanes[7:0];
  assign take_lane3     = peak_stage_lanes[31:24] > peak_stage_lanes[23:16];
  assign best_lower     = take_lane1 ? peak_stage_lanes[15:8] : peak_stage_lanes[7:0];
  assign best_upper     = take_lane3 ? peak_stage_lanes[31:24] : peak_stage_lanes[23:16];
  assign take_upper     = best_upper > best_lower;
  assign word_best      = take_upper ? best_upper : best_lower;
  assign word_best_lane = take_upper ? {1'b1, take_lane3} : {1'b0, take_lane1};

  assign peak_enable = (step_begin && step == STEP_ST) || peak_stage_valid;

  clock_gate u_peak_gate (
    .clk      (clk),
    .enable   (peak_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_none <= 1'b1;
      peak_m    <= 8'd0;
      peak_pos  <= 13'd0;
    end else if (step_begin && step == STEP_ST) begin
      peak_none <= 1'b1;
      peak_m    <= 8'd0;
      peak_pos  <= 13'd0;
    end else if (peak_stage_valid && (peak_none || word_best > peak_m)) begin
      peak_none <= 1'b0;
      peak_m    <= word_best;
      peak_pos  <= {peak_stage_word, word_best_lane};
    end
  end

  // exponent and seen slots, updated at step end
  logic step_state_enable;
  logic step_state_clk;

  assign step_state_enable = st_restart || step_end;

  clock_gate u_step_state_gate (
    .clk      (clk),
    .enable   (step_state_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(step_state_clk)
  );

  always_ff @(posedge step_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_exp   <= 5'd0;
      st_halve <= 1'b0;
      st_clear <= 1'b1;
      cg_seen  <= 15'd0;
    end else if (st_restart) begin
      st_exp   <= st_exp_init;
      st_halve <= 1'b0;
      st_clear <= 1'b1;
      cg_seen  <= 15'd0;
    end else if (step_end && step == STEP_ST) begin
      st_clear <= 1'b0;
      if (peak_m[7]) begin
        st_halve <= 1'b1;
        if (st_exp != 5'd31) begin
          st_exp <= st_exp + 5'd1;
        end
      end else begin
        st_halve <= 1'b0;
      end
    end else if (step_end && step == STEP_SSC && cg_slot != 4'd15) begin
      cg_seen[cg_slot] <= 1'b1;
    end
  end

  // registered for the long way to the sequencer, one cycle late like the array's own idle flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(in_valid || prod_valid || sum_valid || dump_energy_valid || pair_valid
                || head_valid || rmw1_valid || rmw2_valid || rmw3_valid || e_we || cg_we
                || peak_stage_valid);
    end
  end

  host_read_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    host_read |-> idle && !dump_valid
  );

endmodule
