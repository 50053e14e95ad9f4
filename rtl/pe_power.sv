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

  // Square of a two's complement value from the partial products of its
  // magnitude. With m = x ^ sign (15 bits), x*x = m*m + sign*(2*m + 1), and
  // m*m needs only the products m[i]*m[j] with i <= j.
  function automatic logic [30:0] square(input logic [15:0] value);
    logic        sign;
    logic [14:0] magnitude;
    sign = value[15];
    magnitude = value[14:0] ^ {15{sign}};
    square = sign ? {15'd0, magnitude, 1'b1} : 31'd0;
    for (int i = 0; i < 15; i++) begin
      square = square + (31'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 15; j++) begin
        square = square + (31'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
  endfunction

  // first stage: squares
  logic        stage_valid;
  logic        stage_doppler;
  logic [8:0]  stage_index;
  logic [30:0] low_i_square;
  logic [30:0] low_q_square;
  logic [30:0] high_i_square;
  logic [30:0] high_q_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_doppler <= 1'b0;
      stage_index <= '0;
      low_i_square <= '0;
      low_q_square <= '0;
      high_i_square <= '0;
      high_q_square <= '0;
    end else begin
      stage_valid <= in_valid;
      stage_doppler <= in_doppler;
      stage_index <= in_index;
      low_i_square <= square(in_low[15:0]);
      low_q_square <= square(in_low[31:16]);
      high_i_square <= square(in_high[15:0]);
      high_q_square <= square(in_high[31:16]);
    end
  end

  // second stage: sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_doppler <= 1'b0;
      out_index <= '0;
      power_low <= '0;
      power_high <= '0;
    end else begin
      out_valid <= stage_valid;
      out_doppler <= stage_doppler;
      out_index <= stage_index;
      power_low <= {1'b0, low_i_square} + {1'b0, low_q_square};
      power_high <= {1'b0, high_i_square} + {1'b0, high_q_square};
    end
  end

endmodule
