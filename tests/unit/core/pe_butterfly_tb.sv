// Butterfly bench

`timescale 1ns/1ps

module pe_butterfly_tb;

  localparam int LATENCY = 4;
  localparam int RANDOM_PER_TWIDDLE = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // Drive the butterfly as the engine does, from a first-quadrant lookup
  // that runs a cycle ahead of the operands.
  logic [31:0] top_in = '0;
  logic [31:0] bottom_in = '0;
  logic [8:0]  twiddle = '0;
  logic [8:0]  twiddle_ahead = '0;
  logic [15:0] quadrant_cosine;
  logic [15:0] quadrant_sine;
  logic [31:0] top_out;
  logic [31:0] bottom_out;
  logic [31:0] top_folded;
  logic [31:0] bottom_folded;

  pe_twiddle_rom u_quadrant_rom (
    .index  ({2'b00, twiddle_ahead[7:0]}),
    .cosine (quadrant_cosine),
    .sine   (quadrant_sine)
  );

  pe_butterfly dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_in          (top_in),
    .bottom_in       (bottom_in),
    .cosine          (quadrant_cosine[14:0]),
    .sine            (quadrant_sine[14:0]),
    .second_quadrant (twiddle_ahead[8]),
    .fold_enable     (1'b1),
    .top_out         (top_out),
    .bottom_out      (bottom_out),
    .top_folded      (top_folded),
    .bottom_folded   (bottom_folded)
  );

  // take C(k) and S(k) from the full table
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;

  pe_twiddle_rom u_table_rom (
    .index  ({1'b0, twiddle}),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // compute the expected outputs as the numerics define them
  function automatic logic [63:0] expected(input logic [31:0] top, input logic [31:0] bottom,
                                           input longint cosine, input longint sine);
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    longint t_i;
    longint t_q;
    a_i = longint'($signed(top[15:0]));
    a_q = longint'($signed(top[31:16]));
    b_i = longint'($signed(bottom[15:0]));
    b_q = longint'($signed(bottom[31:16]));
    t_i = (b_i * cosine - b_q * sine + 16384) >>> 15;
    t_q = (b_i * sine + b_q * cosine + 16384) >>> 15;
    expected[15:0] = 16'((a_i + t_i + 1) >>> 1);
    expected[31:16] = 16'((a_q + t_q + 1) >>> 1);
    expected[47:32] = 16'((a_i - t_i + 1) >>> 1);
    expected[63:48] = 16'((a_q - t_q + 1) >>> 1);
  endfunction

  // give each component as its sign and its bits XOR the sign
  function automatic logic [63:0] fold(input logic [63:0] value);
    for (int part = 0; part < 4; part++) begin
      fold[16 * part +: 16] = {value[16 * part + 15], value[16 * part +: 15] ^ {15{value[16 * part + 15]}}};
    end
  endfunction

  logic [15:0] corner_values [8] = '{16'h8000, 16'h8001, 16'hFFFF, 16'h0000, 16'h0001, 16'h7FFF,
                                     16'h4000, 16'hC000};

  logic [63:0] pipe [LATENCY];
  logic        pipe_valid [LATENCY];
  int          errors = 0;
  int          checked = 0;

  // Feed one butterfly per cycle and compare the result LATENCY cycles
  // later. Each call presents the operands of the previous call together
  // with its own twiddle.
  logic [31:0] held_top = '0;
  logic [31:0] held_bottom = '0;
  logic [8:0]  held_twiddle = '0;
  logic        held_valid = 1'b0;

  task automatic apply(input logic [31:0] top, input logic [31:0] bottom, input logic [8:0] k,
                       input logic valid);
    top_in = held_top;
    bottom_in = held_bottom;
    twiddle = held_twiddle;
    twiddle_ahead = k;
    #1;
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      pipe[stage] = pipe[stage - 1];
      pipe_valid[stage] = pipe_valid[stage - 1];
    end
    pipe[0] = expected(held_top, held_bottom, longint'(table_cosine), longint'(table_sine));
    pipe_valid[0] = held_valid;
    @(posedge clk);
    #1;
    if (pipe_valid[LATENCY - 1]) begin
      checked++;
      if ({bottom_out, top_out} != pipe[LATENCY - 1]
          || {bottom_folded, top_folded} != fold(pipe[LATENCY - 1])) begin
        errors++;
        if (errors <= 10) begin
          $display("butterfly: ERROR got %016h (folded %016h), expected %016h", {bottom_out, top_out},
                   {bottom_folded, top_folded}, pipe[LATENCY - 1]);
        end
      end
    end
    held_top = top;
    held_bottom = bottom;
    held_twiddle = k;
    held_valid = valid;
  endtask

  initial begin
    for (int stage = 0; stage < LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // run every twiddle with corner operands and random ones
    for (int k = 0; k < 512; k++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          apply({corner_values[j], corner_values[i]}, {corner_values[i], corner_values[j]},
                9'(k), 1'b1);
        end
      end
      for (int n = 0; n < RANDOM_PER_TWIDDLE; n++) begin
        apply($urandom, $urandom, 9'(k), 1'b1);
      end
      if (k % 128 == 127) begin
        $display("butterfly: twiddles up to %0d done, %0d checked, %0d errors", k, checked, errors);
      end
    end

    // drain the pipeline
    for (int n = 0; n <= LATENCY; n++) begin
      apply('0, '0, '0, 1'b0);
    end

    if (errors == 0 && checked > 0) begin
      $display("pe_butterfly unit test: PASS (%0d butterflies)", checked);
    end else begin
      $display("pe_butterfly unit test: FAIL (%0d errors in %0d)", errors, checked);
    end
    $finish;
  end

endmodule
