// Power of two butterfly outputs

module pe_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_doppler,
  input  logic [8:0]  in_index,
  input  logic [31:0] in_low,
  input  logic [31:0] in_high,
  output logic        out_valid,
  output logic        out_doppler,
  output logic [8:0]  out_index,
  output logic [31:0] power_low,
  output logic [31:0] power_high
);

  // I*I + Q*Q from the partial products of the magnitudes. With m = x ^ sign
  // (15 bits), x*x = m*m + sign*(2*m + 1), and m*m needs only the products
  // m[i]*m[j] with i <= j. Both squares are summed in one tree.
  function automatic logic [31:0] power(input logic [31:0] point);
    logic        sign;
    logic [14:0] magnitude;
    power = 32'd0;
    for (int part = 0; part < 2; part++) begin
      sign = point[16 * part + 15];
      magnitude = point[16 * part +: 15] ^ {15{sign}};
      power = power + (sign ? {16'd0, magnitude, 1'b1} : 32'd0);
      for (int i = 0; i < 15; i++) begin
        power = power + (32'(magnitude[i]) << (2 * i));
        for (int j = i + 1; j < 15; j++) begin
          power = power + (32'(magnitude[i] & magnitude[j]) << (i + j + 1));
        end
      end
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_doppler <= 1'b0;
      out_index <= '0;
      power_low <= '0;
      power_high <= '0;
    end else begin
      out_valid <= in_valid;
      out_doppler <= in_doppler;
      out_index <= in_index;
      power_low <= power(in_low);
      power_high <= power(in_high);
    end
  end

endmodule
