// Pilot interpolation

module pe_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // symbol to interpolate
  input  logic        interp_start,
  input  logic [1:0]  end_phase,
  input  logic [2:0]  end_count,
  input  logic        end_dy4,
  input  logic [10:0] end_position_count,

  // subframe start
  input  logic        subframe_start,
  input  logic [10:0] subframe_position_count,

  // history read port
  output logic        read_request,
  output logic [8:0]  read_word,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_even,
  input  logic [63:0] read_odd,

  // points to the engine
  output logic        point_valid,
  output logic [8:0]  point_word,
  output logic [31:0] point_even,
  output logic [31:0] point_odd,
  output logic        interp_done
);

  logic        gated_clk;
  logic        divide_busy;
  logic [15:0] taper;
  logic [15:0] taper_held;

  // symbol parameters and read issue
  logic        busy;
  logic [10:0] position_count;
  logic        issue_done;
  logic        grant_delayed;
  logic        grant_twice_delayed;

  // half and weight by position modulo 4
  logic [3:0]  upper_table;
  logic [2:0]  weight_table [4];
  logic [3:0]  upper_next;
  logic [2:0]  weight_next [4];

  // selecting stage
  logic        odd_pending;
  logic        select_valid;
  logic        select_odd;
  logic [8:0]  select_word;
  logic [1:0]  select_slot;
  logic [63:0] select_data;
  logic        select_upper;

  // weighting stage
  logic        weigh_valid;
  logic        weigh_odd;
  logic        weigh_beyond;
  logic [2:0]  weigh_weight;
  logic [15:0] latest_i;
  logic [15:0] latest_q;
  logic [15:0] previous_i;
  logic [15:0] previous_q;

  // taper multiply stages
  logic        scale_valid;
  logic        scale_odd;
  logic        scale_beyond;
  logic [17:0] scale_i;
  logic [17:0] scale_q;
  logic        sum_valid;
  logic        sum_odd;
  logic        sum_beyond;
  logic [26:0] sum_i_low;
  logic [26:0] sum_i_high;
  logic [26:0] sum_q_low;
  logic [26:0] sum_q_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] total_i;
  logic [34:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        round_valid;
  logic        round_odd;
  logic [15:0] round_i;
  logic [15:0] round_q;
  logic [8:0]  out_word;

  // Multiply by an unsigned byte as a sum of shifted rows. Synthesis builds
  // a carry-save tree from the sum, which is faster here than the Booth
  // multiplier it makes from a product.
  function automatic logic [26:0] times_byte(input logic [17:0] value, input logic [7:0] factor);
    logic [26:0] sum;
    sum = '0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + ((27'($signed(value)) << k) & {27{factor[k]}});
    end
    return sum;
  endfunction

  // v = w * L + (4 - w) * P with w from 1 to 4
  function automatic logic [17:0] weigh(input logic [15:0] latest, input logic [15:0] previous, input logic [2:0] weight_latest);
    logic [17:0] latest_wide;
    logic [17:0] previous_wide;
    latest_wide = {{2{latest[15]}}, latest};
    previous_wide = {{2{previous[15]}}, previous};
    case (weight_latest)
      3'd1: return latest_wide + (previous_wide << 1) + previous_wide;
      3'd2: return (latest_wide << 1) + (previous_wide << 1);
      3'd3: return (latest_wide << 1) + latest_wide + previous_wide;
      default: return latest_wide << 2;
    endcase
  endfunction

  // Run the clock while a symbol or a division is in hand. The gate also opens
  // during reset, so that a reset held from power-up still meets a clock edge
  // in event-driven simulation.
  pe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (interp_start || subframe_start || busy || divide_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // For position p the latest estimate is in the half that the symbol writes,
  // unless its pilot is further back in the cycle than the symbol itself, and
  // the weight of the latest is 4 * (d + 1) / Dy with d = (phase - p) mod Dy.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] distance;
      logic [1:0] count_low;
      distance = (end_phase - 2'(slot)) & (end_dy4 ? 2'd3 : 2'd1);
      count_low = end_dy4 ? end_count[1:0] : {1'b0, end_count[0]};
      upper_next[slot] = (end_dy4 ? end_count[2] : end_count[1]) ^ (distance > count_low);
      weight_next[slot] = end_dy4 ? {1'b0, distance} + 3'd1 : (distance[0] ? 3'd4 : 3'd2);
    end
  end

  // latch the ended symbol, whose successor may already be arriving
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      position_count <= '0;
      upper_table <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        weight_table[slot] <= '0;
      end
    end else if (interp_start && !busy) begin
      busy <= 1'b1;
      position_count <= end_position_count;
      upper_table <= upper_next;
      for (int slot = 0; slot < 4; slot++) begin
        weight_table[slot] <= weight_next[slot];
      end
    end else if (interp_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    assert (!(interp_start === 1'b1 && busy === 1'b1))
      else $error("interp_start while an interpolation is running");
    assert (!(read_valid === 1'b1 && busy === 1'b0))
      else $error("history read data without an interpolation");
  end

  // Issue a read of both banks at most every other cycle, because each word
  // holds two positions and the multipliers take one position per cycle.
  assign read_request = busy && !issue_done && !grant_delayed;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      issue_done <= 1'b0;
      grant_delayed <= 1'b0;
      grant_twice_delayed <= 1'b0;
    end else begin
      grant_delayed <= read_grant;
      grant_twice_delayed <= grant_delayed;
      if (interp_start && !busy) begin
        read_word <= '0;
        issue_done <= 1'b0;
      end else if (read_grant) begin
        read_word <= read_word + 9'd1;
        issue_done <= read_word == 9'd511;
      end
    end
  end

  // The taper of a position leaves pe_taper three cycles after its advance
  // and is held here one more, which lines it up with the weighted value of
  // the same position. The held copy sits by the multipliers, so that the
  // wire from pe_taper ends on a register.
  pe_taper u_taper (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .divide_start   (subframe_start),
    .position_count (subframe_position_count),
    .divide_busy    (divide_busy),
    .sweep_start    (interp_start && !busy),
    .advance        (grant_delayed || grant_twice_delayed),
    .taper          (taper)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      taper_held <= '0;
    end else begin
      taper_held <= taper;
    end
  end

  // select the even position's estimates as the word arrives, the odd one's a cycle later
  assign select_valid = read_valid || odd_pending;
  assign select_odd = odd_pending;
  assign select_slot = {select_word[0], select_odd};
  assign select_data = select_odd ? read_odd : read_even;
  assign select_upper = upper_table[select_slot];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
      select_word <= '0;
      weigh_valid <= 1'b0;
      weigh_odd <= 1'b0;
      weigh_beyond <= 1'b0;
      weigh_weight <= '0;
      latest_i <= '0;
      latest_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      odd_pending <= read_valid;
      if (interp_start && !busy) begin
        select_word <= '0;
      end else if (select_valid && select_odd) begin
        select_word <= select_word + 9'd1;
      end
      weigh_valid <= select_valid;
      weigh_odd <= select_odd;
      weigh_beyond <= {1'b0, select_word, select_odd} >= position_count;
      weigh_weight <= weight_table[select_slot];
      latest_i <= select_upper ? select_data[47:32] : select_data[15:0];
      latest_q <= select_upper ? select_data[63:48] : select_data[31:16];
      previous_i <= select_upper ? select_data[15:0] : select_data[47:32];
      previous_q <= select_upper ? select_data[31:16] : select_data[63:48];
    end
  end

  // weigh the latest and previous estimates
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_odd <= 1'b0;
      scale_beyond <= 1'b0;
      scale_i <= '0;
      scale_q <= '0;
    end else begin
      scale_valid <= weigh_valid;
      scale_odd <= weigh_odd;
      scale_beyond <= weigh_beyond;
      scale_i <= weigh(latest_i, previous_i, weigh_weight);
      scale_q <= weigh(latest_q, previous_q, weigh_weight);
    end
  end

  // multiply by the taper in two byte halves
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_odd <= 1'b0;
      sum_beyond <= 1'b0;
      sum_i_low <= '0;
      sum_i_high <= '0;
      sum_q_low <= '0;
      sum_q_high <= '0;
    end else begin
      sum_valid <= scale_valid;
      sum_odd <= scale_odd;
      sum_beyond <= scale_beyond;
      sum_i_low <= times_byte(scale_i, taper_held[7:0]);
      sum_i_high <= times_byte(scale_i, taper_held[15:8]);
      sum_q_low <= times_byte(scale_q, taper_held[7:0]);
      sum_q_high <= times_byte(scale_q, taper_held[15:8]);
    end
  end

  // add the halves, round at bit 19 and clear positions beyond the window
  assign total_i = {{8{sum_i_low[26]}}, sum_i_low} + {sum_i_high, 8'd0} + 35'd262144;
  assign total_q = {{8{sum_q_low[26]}}, sum_q_low} + {sum_q_high, 8'd0} + 35'd262144;

  // Register the rounded point here before the output registers, which sit
  // by the transform banks, so that the long wire starts at a register.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_odd <= 1'b0;
      round_i <= '0;
      round_q <= '0;
    end else begin
      round_valid <= sum_valid;
      round_odd <= sum_odd;
      round_i <= sum_beyond ? 16'd0 : total_i[34:19];
      round_q <= sum_beyond ? 16'd0 : total_q[34:19];
    end
  end

  // present both points of a word together
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_word <= '0;
      point_even <= '0;
      point_odd <= '0;
      out_word <= '0;
      interp_done <= 1'b0;
    end else begin
      point_valid <= round_valid && round_odd;
      interp_done <= point_valid && point_word == 9'd511;
      if (interp_start && !busy) begin
        out_word <= '0;
      end else if (round_valid && round_odd) begin
        out_word <= out_word + 9'd1;
      end
      point_odd <= {round_q, round_i};
      point_word <= out_word;
      if (round_valid && !round_odd) begin
        point_even <= {round_q, round_i};
      end
    end
  end

endmodule
