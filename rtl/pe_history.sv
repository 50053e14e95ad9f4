// Pilot history banks

module pe_history (
  input  logic        clk,
  input  logic        rst_n,

  // pilot writes
  input  logic        pilot_write,
  input  logic [9:0]  pilot_position,
  input  logic        pilot_half,
  input  logic [31:0] pilot_estimate,

  // interpolation reads
  input  logic        read_request,
  input  logic [8:0]  read_word,
  output logic        read_grant,
  output logic        read_valid,
  output logic [63:0] read_even,
  output logic [63:0] read_odd
);

  logic        even_enable;
  logic        odd_enable;
  logic        even_write;
  logic        odd_write;
  logic [8:0]  even_address;
  logic [8:0]  odd_address;
  logic        write_half;
  logic [31:0] write_estimate;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        read_issued;
  logic        read_returning;

  // A read of both banks waits for a cycle with no pilot write on either.
  assign read_grant = read_request && !pilot_write;

  // register every macro input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      odd_enable <= 1'b0;
      even_write <= 1'b0;
      odd_write <= 1'b0;
      even_address <= '0;
      odd_address <= '0;
      write_half <= 1'b0;
      write_estimate <= '0;
      read_issued <= 1'b0;
    end else begin
      even_enable <= (pilot_write && !pilot_position[0]) || read_grant;
      odd_enable <= (pilot_write && pilot_position[0]) || read_grant;
      even_write <= pilot_write;
      odd_write <= pilot_write;
      read_issued <= read_grant;
      even_address <= pilot_write ? pilot_position[9:1] : read_word;
      odd_address <= pilot_write ? pilot_position[9:1] : read_word;
      write_half <= pilot_half;
      write_estimate <= pilot_estimate;
    end
  end

  // write one half of the word by bit mask
  assign write_data = {write_estimate, write_estimate};
  assign write_mask = write_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  pe_sram_1p_512x64 u_history_bank0 (
    .clk        (clk),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (even_data)
  );

  pe_sram_1p_512x64 u_history_bank1 (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (odd_data)
  );

  // capture the read data on the edge after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      read_valid <= 1'b0;
      read_even <= '0;
      read_odd <= '0;
    end else begin
      read_returning <= read_issued;
      read_valid <= read_returning;
      if (read_returning) begin
        read_even <= even_data;
        read_odd <= odd_data;
      end
    end
  end

endmodule
