// Corner turn buffer

module pe_corner_turn (
  input  logic        clk,
  input  logic        rst_n,

  // row write from the last delay stage
  input  logic        row_valid,
  input  logic [8:0]  row_index,
  input  logic [31:0] row_low,
  input  logic [31:0] row_high,
  input  logic [9:0]  window_start,
  input  logic [4:0]  row_number,

  // column read for the first Doppler stage
  input  logic        read_valid,
  input  logic [5:0]  read_bin,
  input  logic [3:0]  read_row,
  output logic [31:0] read_top,
  output logic [31:0] read_bottom,

  output logic        active
);

  // find the window bin among the two outputs
  logic [9:0]  low_offset;
  logic [9:0]  high_offset;
  logic        low_hit;
  logic        high_hit;
  logic        write_hit;
  logic [5:0]  write_bin;
  logic [31:0] write_value;
  logic [1:0]  write_bank;

  assign low_offset = {1'b0, row_index} - window_start;
  assign high_offset = {1'b1, row_index} - window_start;
  assign low_hit = row_valid && low_offset[9:6] == 4'd0;
  assign high_hit = row_valid && high_offset[9:6] == 4'd0;
  assign write_hit = low_hit || high_hit;
  assign write_bin = low_hit ? low_offset[5:0] : high_offset[5:0];
  assign write_value = low_hit ? row_low : row_high;
  assign write_bank = write_bin[1:0] + row_number[1:0] + {1'b0, row_number[4]};

  // Element (d, r) sits in bank (d + r + r/16) mod 4 at word 8*d + r/4, so
  // samples r and r + 16 of a column lie in adjacent banks.
  logic [1:0]  read_top_bank;
  logic [1:0]  read_bottom_bank;

  assign read_top_bank = read_bin[1:0] + read_row[1:0];
  assign read_bottom_bank = read_top_bank + 2'd1;

  // register every bank input
  logic [3:0]  bank_enable;
  logic        bank_write;
  logic [1:0]  issued_top_bank;
  logic [5:0]  word_bin;
  logic [1:0]  word_row;
  logic [3:0]  word_half;
  logic [31:0] bank_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      issued_top_bank <= '0;
      word_bin <= '0;
      word_row <= '0;
      word_half <= '0;
      bank_write_data <= '0;
    end else if (write_hit) begin
      bank_enable <= 4'b0001 << write_bank;
      bank_write <= 1'b1;
      word_bin <= write_bin;
      word_row <= row_number[3:2];
      word_half <= {4{row_number[4]}};
      bank_write_data <= write_value;
    end else if (read_valid) begin
      bank_enable <= (4'b0001 << read_top_bank) | (4'b0001 << read_bottom_bank);
      bank_write <= 1'b0;
      word_bin <= read_bin;
      word_row <= read_row[3:2];
      word_half <= 4'b0001 << read_bottom_bank;
      issued_top_bank <= read_top_bank;
    end else begin
      bank_enable <= '0;
      bank_write <= 1'b0;
    end
  end

  // instantiate the banks
  logic [31:0] bank_read_data [4];

  pe_sram_1p_512x32 u_corner_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    ({word_bin, word_half[0], word_row}),
    .write_data (bank_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (bank_read_data[0])
  );

  pe_sram_1p_512x32 u_corner_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    ({word_bin, word_half[1], word_row}),
    .write_data (bank_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (bank_read_data[1])
  );

  pe_sram_1p_512x32 u_corner_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write),
    .address    ({word_bin, word_half[2], word_row}),
    .write_data (bank_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (bank_read_data[2])
  );

  pe_sram_1p_512x32 u_corner_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write),
    .address    ({word_bin, word_half[3], word_row}),
    .write_data (bank_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (bank_read_data[3])
  );

  // register read data at the banks
  logic        read_pending;
  logic [1:0]  pending_top_bank;
  logic [3:0]  top_select;
  logic [3:0]  bottom_select;
  logic [31:0] read_register [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_top_bank <= '0;
    end else begin
      read_pending <= |bank_enable && !bank_write;
      pending_top_bank <= issued_top_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_select <= '0;
      bottom_select <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        read_register[bank] <= '0;
      end
    end else begin
      if (read_pending) begin
        top_select <= 4'b0001 << pending_top_bank;
        bottom_select <= 4'b0001 << (pending_top_bank + 2'd1);
        for (int bank = 0; bank < 4; bank++) begin
          read_register[bank] <= bank_read_data[bank];
        end
      end
    end
  end

  // Pick samples r and r + 16 into registers of their own. The four banks
  // span the macro row, so the selection gets a full cycle before the
  // butterfly.
  logic        select_pending;
  logic [31:0] top_sample;
  logic [31:0] bottom_sample;

  always_comb begin
    top_sample = '0;
    bottom_sample = '0;
    for (int bank = 0; bank < 4; bank++) begin
      top_sample = top_sample | (read_register[bank] & {32{top_select[bank]}});
      bottom_sample = bottom_sample | (read_register[bank] & {32{bottom_select[bank]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pending <= 1'b0;
      read_top <= '0;
      read_bottom <= '0;
    end else begin
      select_pending <= read_pending;
      if (select_pending) begin
        read_top <= top_sample;
        read_bottom <= bottom_sample;
      end
    end
  end

  assign active = |bank_enable || read_pending || select_pending;

  // check that rows and columns never meet, since the engine runs one pass at a time
  always_ff @(posedge clk) begin
    assert (!((row_valid && read_valid) === 1'b1))
      else $error("corner turn row write and column read in one cycle");
  end

endmodule
