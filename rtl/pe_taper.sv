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
  logic [9:0]  angle;
  logic [15:0] cosine;
  logic [15:0] unused_sine;
  logic [15:0] cosine_held;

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

  // step the angle (2p + 1) * S by 2S per position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_step <= '0;
      angle_sum <= '0;
      angle <= '0;
    end else if (sweep_start) begin
      sweep_step <= step;
      angle_sum <= {3'd0, step};
    end else if (advance) begin
      angle <= angle_sum[25:16];
      angle_sum <= angle_sum + {2'd0, sweep_step, 1'b0};
    end
  end

  pe_twiddle_rom u_rom (
    .index  (angle),
    .cosine (cosine),
    .sine   (unused_sine)
  );

  // register the cosine, then the taper 32768 - C(a)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_held <= '0;
      taper <= '0;
    end else begin
      cosine_held <= cosine;
      taper <= 16'h8000 - cosine_held;
    end
  end

endmodule
