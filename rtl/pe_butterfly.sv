// Radix-2 butterfly

module pe_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] top_in,
  input  logic [31:0] bottom_in,
  input  logic [14:0] cosine,
  input  logic [14:0] sine,
  input  logic        second_quadrant,
  input  logic        fold_enable,
  output logic [31:0] top_out,
  output logic [31:0] bottom_out,
  output logic [31:0] top_folded,
  output logic [31:0] bottom_folded
);

  // radix-4 Booth digits of a 16-bit twiddle
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  // The sine digits are never negated and bit 16 of a magnitude is 0, so the
  // sign of their top digit is a constant and gets no register.
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [6:0] negative;
  } sine_digits_t;

  function automatic sine_digits_t drop_top_sign(input digits_t digits);
    drop_top_sign = {digits.one, digits.two, digits.negative[6:0]};
  endfunction

  function automatic digits_t add_top_sign(input sine_digits_t digits, input logic top_sign);
    add_top_sign = {digits.one, digits.two, top_sign, digits.negative};
  endfunction

  // The twiddle comes as first-quadrant magnitudes, and a negative value only
  // flips the sign of every digit.
  function automatic digits_t booth(input logic [14:0] magnitude, input logic negate);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    bits = {1'b0, magnitude, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      one[digit] = bits[2 * digit] ^ bits[2 * digit + 1];
      two[digit] = (bits[2 * digit + 2] && !bits[2 * digit + 1] && !bits[2 * digit])
                   || (!bits[2 * digit + 2] && bits[2 * digit + 1] && bits[2 * digit]);
      negative[digit] = bits[2 * digit + 2] ^ negate;
    end
    booth = {one, two, negative};
  endfunction

  // Row d is stored as {!sign, bits[15:0]} << 2d, which is the row plus
  // 2^(16 + 2d), so that no row needs sign extension. ROW_CONSTANT takes the
  // 2^(16 + 2d) of all 16 rows off again. The +1 of a negated row sits in the
  // free low bits of the next row, and that of the last row goes with the
  // rounding bit.
  function automatic logic [8 * 32 - 1:0] product_rows(input logic [15:0] multiplicand, input digits_t digits);
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    logic        one_bit;
    logic        two_bit;
    logic        negative_bit;
    logic [16:0] selected;
    logic [16:0] flipped;
    logic [31:0] row;
    {one, two, negative} = digits;
    for (int digit = 0; digit < 8; digit++) begin
      one_bit = one[digit];
      two_bit = two[digit];
      negative_bit = negative[digit];
      selected = ({17{one_bit}} & {multiplicand[15], multiplicand}) | ({17{two_bit}} & {multiplicand, 1'b0});
      flipped = selected ^ {17{negative_bit}};
      row = 32'({!flipped[16], flipped[15:0]}) << (2 * digit);
      if (digit > 0) begin
        row[2 * digit - 2] = negative[digit - 1];
      end
      product_rows[32 * digit +: 32] = row;
    end
  endfunction

  // Reduce 17 rows to a sum row and a carry row, six counter levels deep.
  // Bits 1:0 of the carry row are always 0, so bits 1:0 of the sum row never
  // carry. Neither pair is returned, to avoid registers that synthesis would
  // drop.
  function automatic logic [59:0] carry_save(input logic [17 * 32 - 1:0] rows);
    logic [47 * 32 - 1:0] queue;
    logic [31:0]          x;
    logic [31:0]          y;
    logic [31:0]          z;
    queue = '0;
    queue[17 * 32 - 1:0] = rows;
    for (int counter = 0; counter < 15; counter++) begin
      x = queue[32 * (3 * counter) +: 32];
      y = queue[32 * (3 * counter + 1) +: 32];
      z = queue[32 * (3 * counter + 2) +: 32];
      queue[32 * (17 + 2 * counter) +: 32] = x ^ y ^ z;
      queue[32 * (18 + 2 * counter) +: 32] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    carry_save = {queue[46 * 32 + 2 +: 30], queue[45 * 32 + 2 +: 30]};
  endfunction

  // -(2^16 + 2^18 + ... + 2^30) for each product, modulo 2^32
  localparam logic [31:0] ROW_CONSTANT = 32'h5556_0000;

  // encode the twiddle a cycle ahead of the operands
  digits_t      cosine_digits;
  sine_digits_t sine_digits;
  digits_t      cosine_code;
  digits_t      sine_code;

  // in the second quadrant C(k) = -S(k - 256) and S(k) = C(k - 256)
  assign cosine_code = booth(second_quadrant ? sine : cosine, second_quadrant);
  assign sine_code = booth(second_quadrant ? cosine : sine, 1'b0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_digits <= '0;
      sine_digits <= '0;
    end else begin
      cosine_digits <= cosine_code;
      sine_digits <= drop_top_sign(sine_code);
    end
  end

  // Register the operands and the twiddle digits once for each tree. A digit
  // then drives 17 partial product bits and an operand bit 16, so that the
  // fanout buffering in front of the counters stays short. The copies for t_q
  // are held inverted, because synthesis would merge equal registers.
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i_to_i;
  logic [15:0] b_q_to_i;
  logic [15:0] b_i_to_q_inverted;
  logic [15:0] b_q_to_q_inverted;
  digits_t      cosine_to_i;
  sine_digits_t sine_to_i;
  sine_digits_t sine_to_q_inverted;
  digits_t      cosine_to_q_inverted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      b_i_to_i <= '0;
      b_q_to_i <= '0;
      b_i_to_q_inverted <= '0;
      b_q_to_q_inverted <= '0;
      cosine_to_i <= '0;
      sine_to_i <= '0;
      sine_to_q_inverted <= '0;
      cosine_to_q_inverted <= '0;
    end else begin
      a_i <= top_in[15:0];
      a_q <= top_in[31:16];
      b_i_to_i <= bottom_in[15:0];
      b_q_to_i <= bottom_in[31:16];
      b_i_to_q_inverted <= ~bottom_in[15:0];
      b_q_to_q_inverted <= ~bottom_in[31:16];
      cosine_to_i <= cosine_digits;
      sine_to_i <= sine_digits;
      sine_to_q_inverted <= ~sine_digits;
      cosine_to_q_inverted <= ~cosine_digits;
    end
  end

  // Gather the partial products of t_i = b_i*C - b_q*S and t_q = b_i*S + b_q*C.
  // Bits 15:14 of the constant row add the +1 of both last rows and the
  // rounding bit 2^14. The top cosine sign c gives c + 2 for t_i, whose last
  // sine row is always negated, and c + 1 for t_q. Take c from each tree's own
  // digit register rather than from separate registers, which synthesis would
  // merge with the digits or hold at a constant.
  logic                 cosine_sign_i;
  logic                 cosine_sign_q;
  digits_t              minus_sine_to_i;
  digits_t              sine_to_q;
  logic [17 * 32 - 1:0] rows_i;
  logic [17 * 32 - 1:0] rows_q;

  assign cosine_sign_i = cosine_to_i.negative[7];
  assign cosine_sign_q = !cosine_to_q_inverted.negative[7];
  assign minus_sine_to_i = add_top_sign({sine_to_i.one, sine_to_i.two, ~sine_to_i.negative}, 1'b1);
  assign sine_to_q = add_top_sign(~sine_to_q_inverted, 1'b0);

  assign rows_i = {ROW_CONSTANT | {16'd0, 1'b1, cosine_sign_i, 14'd0},
                   product_rows(b_q_to_i, minus_sine_to_i),
                   product_rows(b_i_to_i, cosine_to_i)};
  assign rows_q = {ROW_CONSTANT | {16'd0, cosine_sign_q, !cosine_sign_q, 14'd0},
                   product_rows(~b_q_to_q_inverted, ~cosine_to_q_inverted),
                   product_rows(~b_i_to_q_inverted, sine_to_q)};

  // Keep both products in carry-save form. Bit 0 of a + 2 is bit 0 of a,
  // which a_i_m1 and a_q_m1 already hold.
  logic [31:2] partial_sum_i;
  logic [31:2] partial_carry_i;
  logic [31:2] partial_sum_q;
  logic [31:2] partial_carry_q;
  logic [15:0] a_i_m1;
  logic [15:0] a_q_m1;
  logic [16:1] a_i_plus_two;
  logic [16:1] a_q_plus_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum_i <= '0;
      partial_carry_i <= '0;
      partial_sum_q <= '0;
      partial_carry_q <= '0;
      a_i_m1 <= '0;
      a_q_m1 <= '0;
      a_i_plus_two <= '0;
      a_q_plus_two <= '0;
    end else begin
      {partial_carry_i, partial_sum_i} <= carry_save(rows_i);
      {partial_carry_q, partial_sum_q} <= carry_save(rows_q);
      a_i_m1 <= a_i;
      a_q_m1 <= a_q;
      a_i_plus_two <= {a_i[15], a_i[15:1]} + 16'd1;
      a_q_plus_two <= {a_q[15], a_q[15:1]} + 16'd1;
    end
  end

  // add x + y + z + 1 through one row of counters
  function automatic logic [31:0] add_three(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [30:0] majority;
    majority = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
    add_three = (x ^ y ^ z) + {majority, 1'b1};
  endfunction

  // Add a while t is still in two rows, because a * 2^15 passes through the
  // floor of the shift. For X = sum + carry, the outputs before halving are
  // bits 31:15 of X + (a + 1) * 2^15 and of -X + 2^15 - 1 + (a + 1) * 2^15.
  // With -X = ~sum + ~carry + 2 the second is ~sum + ~carry + (a + 2) * 2^15
  // + 1. Only t modulo 2^17 matters, so every sum is taken modulo 2^32.
  logic [31:0] top_i_total;
  logic [31:0] top_q_total;
  logic [31:0] bottom_i_total;
  logic [31:0] bottom_q_total;
  logic [16:0] top_i_sum;
  logic [16:0] top_q_sum;
  logic [16:0] bottom_i_sum;
  logic [16:0] bottom_q_sum;

  assign top_i_total = add_three({partial_sum_i, 2'b00}, {partial_carry_i, 2'b00}, {a_i_m1[15], a_i_m1, 15'h7FFF});
  assign top_q_total = add_three({partial_sum_q, 2'b00}, {partial_carry_q, 2'b00}, {a_q_m1[15], a_q_m1, 15'h7FFF});
  assign bottom_i_total = add_three(~{partial_sum_i, 2'b00}, ~{partial_carry_i, 2'b00},
                                    {a_i_plus_two, a_i_m1[0], 15'h0000});
  assign bottom_q_total = add_three(~{partial_sum_q, 2'b00}, ~{partial_carry_q, 2'b00},
                                    {a_q_plus_two, a_q_m1[0], 15'h0000});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_i_sum <= '0;
      top_q_sum <= '0;
      bottom_i_sum <= '0;
      bottom_q_sum <= '0;
    end else begin
      top_i_sum <= 17'(top_i_total >> 15);
      top_q_sum <= 17'(top_q_total >> 15);
      bottom_i_sum <= 17'(bottom_i_total >> 15);
      bottom_q_sum <= 17'(bottom_q_total >> 15);
    end
  end

  // halve
  logic [31:0] top_result;
  logic [31:0] bottom_result;

  assign top_result = {16'(top_q_sum >> 1), 16'(top_i_sum >> 1)};
  assign bottom_result = {16'(bottom_q_sum >> 1), 16'(bottom_i_sum >> 1)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_out <= '0;
      bottom_out <= '0;
    end else begin
      top_out <= top_result;
      bottom_out <= bottom_result;
    end
  end

  // Give the power unit each component as its sign and its bits XOR the
  // sign, in registers of its own, so that its partial products start from
  // flops with a fanout of 16.
  function automatic logic [31:0] fold(input logic [31:0] point);
    fold[15:0] = {point[15], point[14:0] ^ {15{point[15]}}};
    fold[31:16] = {point[31], point[30:16] ^ {15{point[31]}}};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_folded <= '0;
      bottom_folded <= '0;
    end else if (fold_enable) begin
      top_folded <= fold(top_result);
      bottom_folded <= fold(bottom_result);
    end
  end

endmodule
