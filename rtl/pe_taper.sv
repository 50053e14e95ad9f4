// Hann taper of the window

module pe_taper (
  input  logic        clk,
  input  logic        rst_n,

  // step of the subframe
  input  logic        divide_start,
  input  logic [10:0] position_count,
  output logic        divide_busy,

  // taper of successive positions
  input  logic        sweep_start,
  input  logic        advance,
  output logic [15:0] taper
);

  logic [10:0] divisor;
  logic [9:0]  remainder;
  logic [20:0] quotient;
  logic [3:0]  iteration;
  logic [22:0] step;
  logic [10:0] first_shifted;
  logic        first_bit;
  logic [10:0] second_shifted;
  logic        second_bit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] first_remainder;
  logic [10:0] second_remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] next_quotient;

  logic [22:0] sweep_step;
  logic [25:0] angle_sum;
  logic [9:0]  angle_next;
  logic [8:0]  fold_next;
  logic [7:0]  fold;
  logic        fold_full;
  logic        negative;
  logic [15:0] cosine;
  logic [15:0] unused_sine;
  logic [15:0] magnitude;
  logic        negative_held;

  // take two quotient bits per cycle
  assign first_shifted = {remainder, 1'b0};
  assign first_bit = first_shifted >= divisor;
  assign first_remainder = first_bit ? first_shifted - divisor : first_shifted;
  assign second_shifted = {first_remainder[9:0], 1'b0};
  assign second_bit = second_shifted >= divisor;
  assign second_remainder = second_bit ? second_shifted - divisor : second_shifted;
  assign next_quotient = {quotient, first_bit, second_bit};

  // Divide 2^25 by the position count. The count is at least 8, so quotient
  // bits 25 to 23 are zero and the division starts at bit 23 from a
  // remainder of 2. Remainders stay below the count, within 10 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divisor <= 11'd1024;
      remainder <= '0;
      quotient <= '0;
      iteration <= '0;
      step <= 23'd32768;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
      divisor <= position_count;
      remainder <= 10'd2;
      quotient <= '0;
      iteration <= '0;
    end else if (divide_busy) begin
      remainder <= second_remainder[9:0];
      quotient <= next_quotient[20:0];
      iteration <= iteration + 4'd1;
      if (iteration == 4'd11) begin
        divide_busy <= 1'b0;
        step <= next_quotient;
      end
    end
  end

  // Fold the angle onto the last quadrant, where the ROM's cosine is its
  // quarter-wave table read directly, and keep the sign for the next stage.
  // This takes the fold and the negation out of the ROM's cycle. A fold of
  // 256 is the full-scale value, which the table holds beyond 8 bits.
  assign angle_next = angle_sum[25:16];
  assign fold_next = angle_next[8] ? {1'b0, angle_next[7:0]} : 9'd256 - {1'b0, angle_next[7:0]};

  // step the angle (2p + 1) * S by 2S per position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_step <= '0;
      angle_sum <= '0;
      fold <= '0;
      fold_full <= 1'b0;
      negative <= 1'b0;
    end else if (sweep_start) begin
      sweep_step <= step;
      angle_sum <= {3'd0, step};
    end else if (advance) begin
      fold <= fold_next[7:0];
      fold_full <= fold_next[8];
      negative <= angle_next[9] ^ angle_next[8];
      angle_sum <= angle_sum + {2'd0, sweep_step, 1'b0};
    end
  end

  pe_twiddle_rom u_rom (
    .index  ({2'b11, fold}),
    .cosine (cosine),
    .sine   (unused_sine)
  );

  // register the magnitude of C(a), then the taper 32768 - C(a)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      negative_held <= 1'b0;
      taper <= '0;
    end else begin
      magnitude <= fold_full ? 16'd32767 : cosine;
      negative_held <= negative;
      taper <= negative_held ? 16'h8000 + magnitude : 16'h8000 - magnitude;
    end
  end

endmodule
