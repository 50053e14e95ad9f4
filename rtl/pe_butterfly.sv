// Radix-2 butterfly

module pe_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] top_in,
  input  logic [31:0] bottom_in,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [31:0] top_out,
  output logic [31:0] bottom_out
);

  // register the operands and twiddle
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
      twiddle_cos <= '0;
      twiddle_sin <= '0;
    end else begin
      a_i <= top_in[15:0];
      a_q <= top_in[31:16];
      b_i <= bottom_in[15:0];
      b_q <= bottom_in[31:16];
      twiddle_cos <= cosine;
      twiddle_sin <= sine;
    end
  end

  // split each twiddle into a signed high byte and an unsigned low byte
  logic signed [25:0] b_i_wide;
  logic signed [25:0] b_q_wide;
  logic signed [25:0] cos_high;
  logic signed [25:0] sin_high;

  assign b_i_wide = 26'(b_i);
  assign b_q_wide = 26'(b_q);
  assign cos_high = 26'($signed(twiddle_cos[15:8]));
  assign sin_high = 26'($signed(twiddle_sin[15:8]));

  // multiply by the high twiddle bytes
  logic signed [25:0] product_i_high;
  logic signed [25:0] product_q_high;
  logic signed [15:0] b_i_m1;
  logic signed [15:0] b_q_m1;
  logic [7:0]         cos_low;
  logic [7:0]         sin_low;
  logic signed [15:0] a_i_m1;
  logic signed [15:0] a_q_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_high <= '0;
      product_q_high <= '0;
      b_i_m1 <= '0;
      b_q_m1 <= '0;
      cos_low <= '0;
      sin_low <= '0;
      a_i_m1 <= '0;
      a_q_m1 <= '0;
    end else begin
      product_i_high <= b_i_wide * cos_high - b_q_wide * sin_high;
      product_q_high <= b_i_wide * sin_high + b_q_wide * cos_high;
      b_i_m1 <= b_i;
      b_q_m1 <= b_q;
      cos_low <= twiddle_cos[7:0];
      sin_low <= twiddle_sin[7:0];
      a_i_m1 <= a_i;
      a_q_m1 <= a_q;
    end
  end

  // add the low-byte products and round to t
  logic signed [33:0] b_i_m1_wide;
  logic signed [33:0] b_q_m1_wide;
  logic signed [33:0] cos_low_wide;
  logic signed [33:0] sin_low_wide;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [17:0] t_i;
  logic signed [17:0] t_q;
  logic signed [15:0] a_i_m2;
  logic signed [15:0] a_q_m2;

  assign b_i_m1_wide = 34'(b_i_m1);
  assign b_q_m1_wide = 34'(b_q_m1);
  assign cos_low_wide = {26'd0, cos_low};
  assign sin_low_wide = {26'd0, sin_low};
  assign sum_i = (34'(product_i_high) <<< 8) + b_i_m1_wide * cos_low_wide - b_q_m1_wide * sin_low_wide
                 + 34'sd16384;
  assign sum_q = (34'(product_q_high) <<< 8) + b_i_m1_wide * sin_low_wide + b_q_m1_wide * cos_low_wide
                 + 34'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_i <= '0;
      t_q <= '0;
      a_i_m2 <= '0;
      a_q_m2 <= '0;
    end else begin
      t_i <= 18'(sum_i >>> 15);
      t_q <= 18'(sum_q >>> 15);
      a_i_m2 <= a_i_m1;
      a_q_m2 <= a_q_m1;
    end
  end

  // add and subtract, then halve with rounding
  logic signed [18:0] top_i_sum;
  logic signed [18:0] top_q_sum;
  logic signed [18:0] bottom_i_sum;
  logic signed [18:0] bottom_q_sum;

  assign top_i_sum = 19'(a_i_m2) + 19'(t_i) + 19'sd1;
  assign top_q_sum = 19'(a_q_m2) + 19'(t_q) + 19'sd1;
  assign bottom_i_sum = 19'(a_i_m2) - 19'(t_i) + 19'sd1;
  assign bottom_q_sum = 19'(a_q_m2) - 19'(t_q) + 19'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_out <= '0;
      bottom_out <= '0;
    end else begin
      top_out <= {16'(top_q_sum >>> 1), 16'(top_i_sum >>> 1)};
      bottom_out <= {16'(bottom_q_sum >>> 1), 16'(bottom_i_sum >>> 1)};
    end
  end

endmodule
