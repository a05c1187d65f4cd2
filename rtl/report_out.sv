module report_out (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           gate_open,
  input  logic [1:0]     rec_valid,
  output logic [1:0]     rec_ready,
  input  logic [127:0]   rec_data,
  output logic           rq_room,
  output logic           rq_cs,
  output logic           rq_we,
  output logic [7:0]     rq_addr,
  output logic [31:0]    rq_wdata,
  input  logic [31:0]    rq_rdata,
  output logic           report_valid,
  output logic [63:0]    report_data,
  input  logic           report_ready
);

  localparam logic [7:0] CAPACITY = 8'd128;

  // record pointers with a wrap bit
  logic [7:0] write_record;
  logic [7:0] read_record;
  logic [7:0] stored;

  assign stored = write_record - read_record;

  // ready offered for one cycle to the highest-priority producer, which holds its record
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [1:0]  offer;
  logic        accepted;
  logic [63:0] offered_data;

  assign accepted = |(rec_ready & rec_valid);

  always_comb begin
    offer = 2'd0;
    if (rec_valid[0]) begin
      offer = 2'b01;
    end else if (rec_valid[1]) begin
      offer = 2'b10;
    end
  end

  always_comb begin
    if (rec_ready[0]) begin
      offered_data = rec_data[63:0];
    end else begin
      offered_data = rec_data[127:64];
    end
  end

  // RQ port, two accesses a record
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WRITE_HIGH,
    PORT_READ_HIGH
  } port_state_t;

  port_state_t port_state;

  logic       skid_valid0;
  logic       skid_valid1;
  logic [1:0] reads_in_flight;
  logic       can_read;
  logic       start_read;
  logic       start_write;
  logic       finish_write;
  logic       push;

  assign can_read     = stored != 8'd0 && (2'(skid_valid0) + 2'(skid_valid1) + reads_in_flight) < 2'd2;
  assign start_read   = port_state == PORT_IDLE && can_read;
  assign start_write  = port_state == PORT_IDLE && !can_read && hold_valid;
  assign finish_write = port_state == PORT_WRITE_HIGH;

  // free records after this edge
  logic [7:0] space;

  assign space = CAPACITY - stored - 8'(finish_write) + 8'(port_state == PORT_READ_HIGH)
               - 8'(accepted || (hold_valid && !finish_write));

  // port clock gate
  logic port_enable;
  logic port_clk;

  // rq_wdata reloads the low word in every idle cycle, so outside the accesses the gate opens only when that
  // reload would change it
  assign port_enable = accepted || start_write || (port_state != PORT_IDLE) || (rq_wdata != hold_data[31:0]);

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_enable || gate_open),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready  <= 2'd0;
      hold_valid <= 1'b0;
    end else begin
      if (rec_ready != 2'd0) begin
        rec_ready <= 2'd0;
      end else if (!hold_valid && stored < CAPACITY) begin
        rec_ready <= offer;
      end
      if (accepted) begin
        hold_valid <= 1'b1;
      end else if (finish_write) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (accepted) begin
      hold_data <= offered_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      rq_cs      <= 1'b0;
      rq_we      <= 1'b0;
      rq_room    <= 1'b1;
    end else begin
      rq_cs <= 1'b0;
      rq_we <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (start_read) begin
            rq_cs      <= 1'b1;
            port_state <= PORT_READ_HIGH;
          end else if (start_write) begin
            rq_cs      <= 1'b1;
            rq_we      <= 1'b1;
            port_state <= PORT_WRITE_HIGH;
          end
        end
        PORT_WRITE_HIGH: begin
          rq_cs      <= 1'b1;
          rq_we      <= 1'b1;
          port_state <= PORT_IDLE;
        end
        default: begin
          rq_cs      <= 1'b1;
          port_state <= PORT_IDLE;
        end
      endcase
      rq_room <= space >= 8'd2;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_record <= 8'd0;
      read_record  <= 8'd0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
        end
        PORT_WRITE_HIGH: begin
          write_record <= write_record + 8'd1;
        end
        default: begin
          read_record <= read_record + 8'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (port_state)
      PORT_IDLE: begin
        if (start_read) begin
          rq_addr <= {read_record[6:0], 1'b0};
        end else begin
          rq_addr <= {write_record[6:0], 1'b0};
        end
      end
      PORT_WRITE_HIGH: begin
        rq_addr <= {write_record[6:0], 1'b1};
      end
      default: begin
        rq_addr <= {read_record[6:0], 1'b1};
      end
    endcase
  end

  always_ff @(posedge port_clk) begin
    case (port_state)
      PORT_IDLE: begin
        if (!start_read) begin
          rq_wdata <= hold_data[31:0];
        end
      end
      PORT_WRITE_HIGH: begin
        rq_wdata <= hold_data[63:32];
      end
      default: begin
      end
    endcase
  end

  // RQ read pipeline
  logic        read_issued;
  logic        read_issued_high;
  logic        read_access;
  logic        read_access_high;
  logic        read_data_valid;
  logic        read_data_high;
  logic [31:0] read_word;
  logic [31:0] low_word;
  logic        read_enable;
  logic        read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued     <= 1'b0;
      read_access     <= 1'b0;
      read_data_valid <= 1'b0;
      reads_in_flight <= 2'd0;
    end else begin
      read_issued     <= start_read || port_state == PORT_READ_HIGH;
      read_access     <= read_issued;
      read_data_valid <= read_access;
      reads_in_flight <= reads_in_flight + 2'(start_read) - 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    read_issued_high <= port_state == PORT_READ_HIGH;
    read_access_high <= read_issued_high;
  end

  always_ff @(posedge read_clk) begin
    if (read_access) begin
      read_word      <= rq_rdata;
      read_data_high <= read_access_high;
    end
    if (read_data_valid && !read_data_high) begin
      low_word <= read_word;
    end
  end

  assign push = read_data_valid && read_data_high;

  // Ready reaches the skid logic one cycle late through its port register. A record taken at the last edge
  // is therefore still entry 0, and the pins show entry 1 in its place.
  logic        ready_q;
  logic        shown_q;
  logic        taken;
  logic [63:0] skid_data0;
  logic [63:0] skid_data1;

  assign taken        = ready_q && shown_q;
  assign report_valid = taken ? skid_valid1 : skid_valid0;
  assign report_data  = taken ? skid_data1 : skid_data0;

  // read words and skid entries
  assign read_enable = read_access || read_data_valid || taken;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      shown_q     <= 1'b0;
      skid_valid0 <= 1'b0;
      skid_valid1 <= 1'b0;
    end else begin
      ready_q <= report_ready;
      shown_q <= report_valid;
      if (taken) begin
        if (push && !skid_valid1) begin
          skid_valid0 <= 1'b1;
        end else begin
          skid_valid0 <= skid_valid1;
          skid_valid1 <= push;
        end
      end else if (push) begin
        if (!skid_valid0) begin
          skid_valid0 <= 1'b1;
        end else begin
          skid_valid1 <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (taken) begin
      if (push && !skid_valid1) begin
        skid_data0 <= {read_word, low_word};
      end else begin
        skid_data0 <= skid_data1;
        if (push) begin
          skid_data1 <= {read_word, low_word};
        end
      end
    end else if (push) begin
      if (!skid_valid0) begin
        skid_data0 <= {read_word, low_word};
      end else begin
        skid_data1 <= {read_word, low_word};
      end
    end
  end

endmodule
