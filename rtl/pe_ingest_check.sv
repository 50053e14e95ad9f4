// Pilot check and estimate

module pe_ingest_check (
  input  logic        clk,
  input  logic        rst_n,

  // pilot FIFO read side
  input  logic        fifo_valid,
  input  logic [48:0] fifo_entry,
  input  logic        fifo_clear,
  output logic        fifo_ready,

  // register values
  input  logic [5:0]  cfg_dx,
  input  logic        cfg_dy4,
  input  logic [14:0] cfg_window_base,
  input  logic [10:0] cfg_position_count,
  input  logic [15:0] cfg_pilot_gain,
  input  logic        cfg_pattern_write,

  // history write
  output logic        pilot_write,
  output logic [9:0]  pilot_position,
  output logic        pilot_half,
  output logic [31:0] pilot_estimate,

  // symbol ends
  output logic        sym_end,
  output logic [15:0] sym_number,
  output logic [15:0] sym_t,
  output logic        sym_ok,
  output logic        sym_closed,
  output logic        sym_invalidate,
  output logic [1:0]  end_phase,
  output logic [2:0]  end_count,
  output logic        end_dy4,
  output logic [10:0] end_position_count,

  // subframe start
  output logic        subframe_start,
  output logic [10:0] subframe_position_count,

  // events
  output logic        ev_pilot,
  output logic        ev_pattern_error,
  output logic        ev_missing,
  output logic        ev_fifo_overflow
);

  // head entry
  logic        head_valid;
  logic        head_start;
  logic        head_overflow;
  logic [14:0] head_index;
  logic [15:0] head_i;
  logic [15:0] head_q;

  // pattern of the open symbol
  logic [7:0]  active_stride;
  logic        active_dy4;
  logic [1:0]  active_lag;
  logic [10:0] active_count;
  logic [10:0] active_last;
  logic [16:0] active_end_index;
  logic [15:0] active_gain;

  // symbol and subframe state
  logic        open;
  logic        phased;
  logic [1:0]  phase;
  logic        numbered;
  logic [15:0] symbol_number;
  logic [2:0]  count;
  logic [2:0]  run;
  logic        bad;
  logic        restart_pending;
  logic        restart_latched;
  logic        clear_seen;

  // start pilot, taken in two cycles
  logic        start_latched;
  logic        start_phased_held;
  logic [1:0]  start_phase_held;

  // expected position, and the walk over missing positions
  logic [15:0] expected_index;
  logic [10:0] expected_position;
  logic [15:0] walk_ahead;
  logic [10:0] walk_position;
  logic [9:0]  walk_steps;
  logic [9:0]  found_steps;
  logic [9:0]  missing_debt;

  // comparisons of the head with the walk, registered a cycle ahead
  logic        head_on;
  logic        head_below;
  logic        head_beyond;
  logic        walk_beyond;
  logic        walk_last;

  // estimate pipeline
  logic        estimate_valid;
  logic [9:0]  estimate_position;
  logic        estimate_half;
  logic [24:0] estimate_i_low;
  logic [24:0] estimate_i_high;
  logic [24:0] estimate_q_low;
  logic [24:0] estimate_q_high;

  // decisions on the head entry
  logic        head_done;
  logic        fifo_read;
  logic        latch;
  logic        open_now;
  logic        accept;
  logic        reject;
  logic        step;
  logic        close;
  logic        finish;
  logic        overflow_now;
  logic        reset_event;
  logic        invalidate_now;
  logic        new_subframe;
  logic        follows;
  logic [15:0] start_offset;
  logic [15:0] dx_once;
  logic [15:0] dx_twice;
  logic [15:0] dx_thrice;
  logic        start_phased;
  logic [1:0]  start_phase;
  logic [1:0]  active_phase_mask;
  logic [10:0] cfg_dy;
  logic [10:0] active_dy;
  logic [2:0]  next_count;
  logic [7:0]  cfg_stride;
  logic        walk_on;
  logic [14:0] fifo_index;
  logic        target_ahead;
  logic        fresh_on;
  logic        fresh_below;
  logic        step_on;
  logic        step_below;
  logic [10:0] position_open;
  logic [10:0] position_step;
  logic [2:0]  run_next;
  logic        run_enough;
  logic [9:0]  position_now;
  logic        half_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] sum_i;
  logic [33:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Multiply by an unsigned byte as a sum of shifted rows. Synthesis builds
  // a carry-save tree from the sum, which is faster here than the Booth
  // multiplier it makes from a product.
  function automatic logic [24:0] times_byte(input logic [15:0] value, input logic [7:0] factor);
    logic [24:0] sum;
    sum = '0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + ((25'($signed(value)) << k) & {25{factor[k]}});
    end
    return sum;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] rounded);
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // take the next entry as the head is used up
  assign fifo_ready = !head_valid || head_done;
  assign fifo_read = fifo_valid && fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_start <= 1'b0;
      head_overflow <= 1'b0;
      head_index <= '0;
      head_i <= '0;
      head_q <= '0;
    end else if (fifo_read) begin
      head_valid <= 1'b1;
      head_start <= fifo_entry[47];
      head_overflow <= fifo_entry[48];
      head_index <= fifo_entry[46:32];
      head_i <= fifo_entry[15:0];
      head_q <= fifo_entry[31:16];
    end else begin
      head_valid <= head_valid && !head_done;
      head_overflow <= 1'b0;
    end
  end

  // derive the strides of the open pattern
  assign cfg_dy = cfg_dy4 ? 11'd4 : 11'd2;
  assign cfg_stride = cfg_dy4 ? {cfg_dx, 2'd0} : {1'b0, cfg_dx, 1'b0};
  assign active_phase_mask = active_dy4 ? 2'd3 : 2'd1;
  assign active_dy = active_dy4 ? 11'd4 : 11'd2;

  // find the phase of a start pilot
  assign start_offset = {1'b0, head_index} - {1'b0, cfg_window_base};
  assign dx_once = {10'd0, cfg_dx};
  assign dx_twice = {9'd0, cfg_dx, 1'b0};
  assign dx_thrice = dx_once + dx_twice;

  always_comb begin
    start_phased = 1'b1;
    start_phase = 2'd0;
    if (start_offset == 16'd0) begin
      start_phase = 2'd0;
    end else if (start_offset == dx_once) begin
      start_phase = 2'd1;
    end else if (cfg_dy4 && start_offset == dx_twice) begin
      start_phase = 2'd2;
    end else if (cfg_dy4 && start_offset == dx_thrice) begin
      start_phase = 2'd3;
    end else begin
      start_phased = 1'b0;
    end
  end

  // decide where a new subframe starts
  assign reset_event = fifo_clear && !clear_seen;
  assign invalidate_now = cfg_pattern_write || reset_event;
  assign follows = phased && start_phased_held && start_phase_held == ((phase + 2'd1) & active_phase_mask);
  assign new_subframe = restart_latched || !follows;
  assign next_count = new_subframe ? 3'd0 : count + 3'd1;

  // A later pilot at or beyond the expected position moves the walk on, and
  // any other pilot puts it back. The choice is made from registered
  // comparisons only, so the walk registers and their wide fanout sit a few
  // gates behind flops. A pilot beyond the window's last carrier is rejected
  // at once, without a walk, so that the pilots behind it never wait.
  assign walk_on = open && phased && !walk_beyond && !head_beyond && !head_below;

  // A start pilot first closes the open symbol and latches the new pattern,
  // then opens its symbol a cycle later, so that every estimate multiplies
  // by a registered gain.
  always_comb begin
    head_done = 1'b0;
    latch = 1'b0;
    open_now = 1'b0;
    accept = 1'b0;
    reject = 1'b0;
    step = 1'b0;
    close = 1'b0;
    finish = 1'b0;
    if (head_valid) begin
      if (head_start && !start_latched) begin
        latch = 1'b1;
        close = open;
      end else if (head_start) begin
        head_done = 1'b1;
        open_now = 1'b1;
        accept = start_phased_held;
        reject = !start_phased_held;
      end else if (!open || !phased || walk_beyond || head_beyond) begin
        head_done = 1'b1;
        reject = 1'b1;
      end else if (head_on) begin
        head_done = 1'b1;
        accept = 1'b1;
        finish = walk_last;
      end else if (head_below) begin
        head_done = 1'b1;
        reject = 1'b1;
      end else begin
        step = 1'b1;
      end
    end
  end

  // A lost pilot marks the symbol it belonged to. Ahead of a start pilot that
  // symbol is either closed now or already ended.
  assign overflow_now = head_valid && head_overflow;

  // count clean symbols of the subframe for the valid-report rule
  assign run_next = (bad || walk_steps != 10'd0 || (overflow_now && !head_start)) ? 3'd0 :
                    (run == 3'd7) ? 3'd7 : run + 3'd1;
  assign run_enough = active_dy4 ? run_next == 3'd7 : run_next >= 3'd3;

  // keep the symbol state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_stride <= 8'd12;
      active_dy4 <= 1'b1;
      active_lag <= 2'd3;
      active_count <= 11'd1024;
      active_last <= 11'd1020;
      active_end_index <= 17'd3072;
      active_gain <= 16'h8000;
      start_latched <= 1'b0;
      start_phased_held <= 1'b0;
      start_phase_held <= '0;
      open <= 1'b0;
      phased <= 1'b0;
      phase <= 2'd0;
      numbered <= 1'b0;
      symbol_number <= '0;
      count <= '0;
      run <= '0;
      bad <= 1'b0;
      restart_pending <= 1'b1;
      restart_latched <= 1'b0;
      clear_seen <= 1'b1;
      expected_index <= '0;
      expected_position <= '0;
      walk_ahead <= '0;
      walk_position <= '0;
      walk_steps <= '0;
    end else begin
      clear_seen <= fifo_clear;
      if (latch) begin
        // Latch the carrier stride Dx * Dy and the lag Dy - 1 in registers of
        // their own, so that the walk adders and sym_t do not wait for the
        // fanout of active_dy4.
        active_stride <= cfg_stride;
        active_dy4 <= cfg_dy4;
        active_lag <= cfg_dy4 ? 2'd3 : 2'd1;
        active_count <= cfg_position_count;
        active_last <= cfg_position_count - cfg_dy;
        active_end_index <= {2'b0, cfg_window_base} + cfg_position_count * cfg_dx;
        active_gain <= cfg_pilot_gain;
        start_latched <= 1'b1;
        start_phased_held <= start_phased;
        start_phase_held <= start_phase;
        walk_ahead <= {1'b0, head_index} + {8'd0, cfg_stride};
        restart_latched <= restart_pending || invalidate_now;
        restart_pending <= 1'b0;
        open <= 1'b0;
        if (open) begin
          run <= 3'd0;
        end
      end else if (open_now) begin
        start_latched <= 1'b0;
        restart_pending <= restart_pending || invalidate_now;
        open <= 1'b1;
        phased <= start_phased_held;
        phase <= start_phase_held;
        numbered <= 1'b1;
        symbol_number <= numbered ? symbol_number + 16'd1 : 16'd0;
        count <= next_count;
        if (new_subframe) begin
          run <= 3'd0;
        end
        bad <= 1'b0;
        expected_index <= walk_ahead;
        expected_position <= position_open;
        walk_ahead <= walk_ahead + {8'd0, active_stride};
        walk_position <= position_open;
        walk_steps <= '0;
      end else begin
        restart_pending <= restart_pending || invalidate_now;
        if (overflow_now && open) begin
          bad <= 1'b1;
        end
        if (head_valid && walk_on) begin
          walk_ahead <= walk_ahead + {8'd0, active_stride};
          walk_position <= position_step;
        end else if (head_valid) begin
          walk_ahead <= expected_index + {8'd0, active_stride};
          walk_position <= expected_position;
        end
        if (accept) begin
          expected_index <= walk_ahead;
          expected_position <= position_step;
          walk_steps <= '0;
          if (walk_steps != 10'd0) begin
            bad <= 1'b1;
          end
          if (finish) begin
            open <= 1'b0;
            run <= run_next;
          end
        end else if (step) begin
          walk_steps <= walk_steps + 10'd1;
        end else if (reject) begin
          walk_steps <= '0;
        end
      end
    end
  end

  // The walk keeps the index one stride ahead of its position (walk_ahead).
  // A new head meets the walk at walk_ahead after an accept or a start and at
  // the expected index otherwise, so it is compared with both and the
  // decision picks one. A head that stays is compared with walk_ahead, where
  // a step takes the walk.
  assign fifo_index = fifo_entry[46:32];
  assign target_ahead = accept || open_now;
  assign fresh_on = target_ahead ? {1'b0, fifo_index} == walk_ahead : {1'b0, fifo_index} == expected_index;
  assign fresh_below = target_ahead ? {1'b0, fifo_index} < walk_ahead : {1'b0, fifo_index} < expected_index;
  assign step_on = {1'b0, head_index} == walk_ahead;
  assign step_below = {1'b0, head_index} < walk_ahead;

  // candidate walk positions of the next cycle
  assign position_open = {9'd0, start_phase_held} + active_dy;
  assign position_step = walk_position + active_dy;

  // register the comparisons for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_on <= 1'b0;
      head_below <= 1'b0;
      head_beyond <= 1'b0;
      walk_beyond <= 1'b0;
      walk_last <= 1'b0;
    end else begin
      if (fifo_read) begin
        head_on <= fresh_on;
        head_below <= fresh_below;
        head_beyond <= {2'b0, fifo_index} >= active_end_index;
      end else if (step) begin
        head_on <= step_on;
        head_below <= step_below;
      end
      if (open_now) begin
        walk_beyond <= position_open >= active_count;
        walk_last <= position_open >= active_last;
      end else if (!latch && head_valid && walk_on) begin
        walk_beyond <= position_step >= active_count;
        walk_last <= position_step >= active_last;
      end else if (!latch && head_valid) begin
        walk_beyond <= expected_position >= active_count;
        walk_last <= expected_position >= active_last;
      end
    end
  end

  // The flags describe the head against the walk in every cycle that reads them.
  always_ff @(posedge clk) begin
    if (head_valid === 1'b1 && head_start === 1'b0 && open === 1'b1 && phased === 1'b1) begin
      assert (head_on == ({1'b0, head_index} == walk_ahead - {8'd0, active_stride}) &&
              head_below == ({1'b0, head_index} < walk_ahead - {8'd0, active_stride}) &&
              head_beyond == ({2'b0, head_index} >= active_end_index))
        else $error("registered head comparisons disagree with the walk");
      assert (walk_beyond == (walk_position >= active_count) && walk_last == (walk_position >= active_last))
        else $error("registered walk position comparisons disagree with the walk");
    end
  end

  // Skipped positions are only known to be missing once the pilot after them
  // lands on the grid, so they are counted out one per cycle afterwards. The
  // steps of a walk are registered before they join the count, which keeps
  // the pilot comparison and the adder in separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_steps <= '0;
      missing_debt <= '0;
      ev_missing <= 1'b0;
    end else begin
      found_steps <= (accept && !open_now) ? walk_steps : 10'd0;
      ev_missing <= missing_debt != 10'd0;
      missing_debt <= missing_debt - {9'd0, missing_debt != 10'd0} + found_steps;
    end
  end

  // A walk of k steps drains k from the debt first, so it stays below 512.
  always_ff @(posedge clk) begin
    assert (!(accept === 1'b1 && {1'b0, missing_debt} + {1'b0, walk_steps} > 11'd1023))
      else $error("missing position count overflows");
  end

  // Raise the other events. Every new subframe invalidates the symbols that
  // have ended, as a write or a sample reset does, because its pilots may
  // overwrite halves that they still weight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_pilot <= 1'b0;
      ev_pattern_error <= 1'b0;
      ev_fifo_overflow <= 1'b0;
      sym_invalidate <= 1'b0;
    end else begin
      ev_pilot <= accept;
      ev_pattern_error <= reject;
      ev_fifo_overflow <= overflow_now;
      sym_invalidate <= invalidate_now || (open_now && new_subframe);
    end
  end

  // Report symbol ends. A symbol that ends in the cycle of a write or a sample
  // reset is reported not valid, because its sym_end and the sym_invalidate
  // arrive together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_end <= 1'b0;
      sym_number <= '0;
      sym_t <= '0;
      sym_ok <= 1'b0;
      sym_closed <= 1'b0;
      end_phase <= '0;
      end_count <= '0;
      end_dy4 <= 1'b0;
      end_position_count <= '0;
    end else begin
      sym_end <= close || finish;
      if (close || finish) begin
        sym_number <= symbol_number;
        sym_t <= symbol_number - {14'd0, active_lag};
        sym_ok <= finish && run_enough && !invalidate_now;
        sym_closed <= close;
        end_phase <= phase;
        end_count <= count;
        end_dy4 <= active_dy4;
        end_position_count <= active_count;
      end
    end
  end

  // start the taper divider with each subframe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe_start <= 1'b0;
    end else begin
      subframe_start <= open_now && new_subframe;
    end
  end

  assign subframe_position_count = active_count;

  // remove the boost, first multiply stage
  assign position_now = open_now ? {8'd0, start_phase_held} : walk_position[9:0];
  assign half_now = active_dy4 ? (open_now ? next_count[2] : count[2]) : (open_now ? next_count[1] : count[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      estimate_position <= '0;
      estimate_half <= 1'b0;
      estimate_i_low <= '0;
      estimate_i_high <= '0;
      estimate_q_low <= '0;
      estimate_q_high <= '0;
    end else begin
      estimate_valid <= accept;
      estimate_position <= position_now;
      estimate_half <= half_now;
      estimate_i_low <= times_byte(head_i, active_gain[7:0]);
      estimate_i_high <= times_byte(head_i, active_gain[15:8]);
      estimate_q_low <= times_byte(head_q, active_gain[7:0]);
      estimate_q_high <= times_byte(head_q, active_gain[15:8]);
    end
  end

  // add the halves and round
  assign sum_i = {{9{estimate_i_low[24]}}, estimate_i_low} + {{1{estimate_i_high[24]}}, estimate_i_high, 8'd0} + 34'd16384;
  assign sum_q = {{9{estimate_q_low[24]}}, estimate_q_low} + {{1{estimate_q_high[24]}}, estimate_q_high, 8'd0} + 34'd16384;

  // saturate, then hand the pilot to the history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_write <= 1'b0;
      pilot_position <= '0;
      pilot_half <= 1'b0;
      pilot_estimate <= '0;
    end else begin
      pilot_write <= estimate_valid;
      pilot_position <= estimate_position;
      pilot_half <= estimate_half;
      pilot_estimate <= {saturate(sum_q[33:15]), saturate(sum_i[33:15])};
    end
  end

endmodule
