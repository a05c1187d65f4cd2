module sample_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic [11:0]  first_chip,
  input  logic [11:0]  last_chip,
  output logic         pass_busy,
  input  logic         word_read,
  input  logic [11:0]  word_chip,
  output logic         word_valid,
  output logic [31:0]  word_data,
  output logic [5:0]   ram_cs,
  output logic [8:0]   ram_addr,
  input  logic [191:0] ram_rdata,
  output logic         bus_valid,
  output logic [11:0]  bus_chip,
  output logic [31:0]  bus_word
);

  // stage 0: address and select registered into the macros
  logic        read_valid;
  logic        read_word;
  logic [11:0] read_chip;
  logic [11:0] final_chip;
  logic        more;
  logic        issue_pass;
  logic        issue_word;
  logic [11:0] chip_next;
  logic        address_enable;
  logic        address_clk;

  assign more       = read_valid && read_chip != final_chip;
  assign issue_pass = pass_start || more;
  assign issue_word = word_read && !issue_pass;

  always_comb begin
    if (pass_start) begin
      chip_next = first_chip;
    end else if (more) begin
      chip_next = read_chip + 12'd1;
    end else begin
      chip_next = word_chip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word  <= 1'b0;
      ram_cs     <= 6'd0;
    end else begin
      read_valid <= issue_pass;
      read_word  <= issue_word;
      ram_cs     <= issue_pass || issue_word ? 6'(7'd1 << chip_next[11:9]) : 6'd0;
    end
  end

  assign address_enable = pass_start || more || word_read;

  clock_gate u_address_gate (
    .clk      (clk),
    .enable   (address_enable),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (pass_start) begin
      final_chip <= last_chip;
    end
    if (issue_pass || issue_word) begin
      read_chip <= chip_next;
    end
  end

  assign ram_addr = read_chip[8:0];

  // the macro holds the address in its own input register for one cycle, so the chip index waits beside it
  logic        macro_valid;
  logic        macro_word;
  logic [11:0] macro_chip;
  logic [5:0]  macro_bank;

  always_ff @(posedge clk) begin
    macro_chip <= read_chip;
    macro_bank <= ram_cs;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_word  <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      macro_word  <= read_word;
    end
  end

  // stage 1: read data arrives after the falling edge, so it goes straight into a plain register beside each
  // macro, with no enable or select in front of it
  logic [5:0][31:0] bank_data;
  logic             valid_1;
  logic             word_1;
  logic [11:0]      chip_1;
  logic [5:0]       bank_1;

  always_ff @(posedge clk) begin
    bank_data <= ram_rdata;
    chip_1    <= macro_chip;
    bank_1    <= macro_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      word_1  <= 1'b0;
    end else begin
      valid_1 <= macro_valid;
      word_1  <= macro_word;
    end
  end

  // stage 2: bank select
  logic [31:0] selected;
  logic        valid_2;
  logic [11:0] chip_2;
  logic [31:0] data_2;
  logic        data_2_enable;
  logic        data_2_clk;

  always_comb begin
    selected = 32'd0;
    for (int bank = 0; bank < 6; bank++) begin
      if (bank_1[bank]) begin
        selected = selected | bank_data[bank];
      end
    end
  end

  // selected is zero while no bank is selected, so data_2 and bus_word need a clock only while a bank is
  // selected or while they still hold a nonzero word
  assign data_2_enable = (|bank_1) || (|data_2);

  clock_gate u_data_2_gate (
    .clk      (clk),
    .enable   (data_2_enable),
    .scan_en  (scan_en),
    .gated_clk(data_2_clk)
  );

  always_ff @(posedge data_2_clk) begin
    data_2 <= selected;
  end

  always_ff @(posedge clk) begin
    chip_2 <= chip_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2    <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      valid_2    <= valid_1;
      word_valid <= word_1;
    end
  end

  assign word_data = data_2;

  // stage 3 at the array centre, and a copy of the valid bit of the cluster stage 4
  logic valid_4;
  logic bus_word_enable;
  logic bus_word_clk;

  assign bus_word_enable = (|data_2) || (|bus_word);

  clock_gate u_bus_word_gate (
    .clk      (clk),
    .enable   (bus_word_enable),
    .scan_en  (scan_en),
    .gated_clk(bus_word_clk)
  );

  always_ff @(posedge bus_word_clk) begin
    bus_word <= data_2;
  end

  always_ff @(posedge clk) begin
    bus_chip <= chip_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      valid_4   <= 1'b0;
    end else begin
      bus_valid <= valid_2;
      valid_4   <= bus_valid;
    end
  end

  assign pass_busy = read_valid || macro_valid || valid_1 || valid_2 || bus_valid || valid_4;

endmodule
