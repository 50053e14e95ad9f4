// Front-end unit testbench

module pe_front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 32768;
  localparam int EVENT_DEPTH = 1024;
  localparam int POINT_DEPTH = 32768;

  // stimulus commands and expected events, bits 63:60
  localparam logic [3:0] END = 4'd0;
  localparam logic [3:0] PILOT = 4'd1;
  localparam logic [3:0] IDLE = 4'd2;
  localparam logic [3:0] CONFIG = 4'd3;
  localparam logic [3:0] SAMPLE_RESET = 4'd4;
  localparam logic [3:0] FABRIC_RESET = 4'd5;
  localparam logic [3:0] BOTH_RESET = 4'd6;
  localparam logic [3:0] COUNTS = 4'd7;
  localparam logic [3:0] EVENT_END = 4'd1;
  localparam logic [3:0] EVENT_INVALIDATE = 4'd2;

  logic [63:0] stim [STIM_DEPTH];
  logic [63:0] events [EVENT_DEPTH];
  logic [63:0] points [POINT_DEPTH];

  logic        sample_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        sample_rst_n_sync;
  logic        fabric_rst_n_sync;
  logic        fabric_seen_first = 1'b0;
  logic        fabric_seen = 1'b0;
  logic        released;

  logic        carrier_valid = 1'b0;
  logic        carrier_symbol_start = 1'b0;
  logic [14:0] carrier_index = '0;
  logic        carrier_ref = 1'b0;
  logic [15:0] carrier_i = '0;
  logic [15:0] carrier_q = '0;

  logic [5:0]  cfg_dx = 6'd3;
  logic        cfg_dy4 = 1'b1;
  logic [14:0] cfg_window_base = '0;
  logic [10:0] cfg_position_count = 11'd1024;
  logic [15:0] cfg_pilot_gain = 16'h8000;
  logic        cfg_pattern_write = 1'b0;

  logic        sym_end;
  logic [15:0] sym_number;
  logic [15:0] sym_t;
  logic        sym_ok;
  logic        sym_closed;
  logic        sym_invalidate;
  logic        interp_start = 1'b0;
  logic        point_valid;
  logic [8:0]  point_word;
  logic [31:0] point_even;
  logic [31:0] point_odd;
  logic        interp_done;
  logic        ev_pilot;
  logic        ev_pattern_error;
  logic        ev_missing;
  logic        ev_fifo_overflow;

  int          errors = 0;
  int          event_index = 0;
  int          point_index = 0;
  int          pilot_count = 0;
  int          error_count = 0;
  int          missing_count = 0;
  int          overflow_count = 0;
  int          start_delay = 0;
  bit          interpolating = 1'b0;
  int          interp_cycles = 0;
  int          interp_words = 0;
  int          interp_symbol = 0;
  int          interp_mismatches = 0;
  bit          done_expected = 1'b0;
  int          longest_interpolation = 0;

  // clocks at 55.296 and 120 MHz
  always #9.042 sample_clk = ~sample_clk;
  always #4.1665 fabric_clk = ~fabric_clk;

  pe_reset_sync u_sample_reset_sync (
    .clk        (sample_clk),
    .rst_n      (sample_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (sample_rst_n_sync)
  );

  pe_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (fabric_rst_n_sync)
  );

  // the release of both resets as the carrier port sees it
  always @(posedge sample_clk) begin
    fabric_seen_first <= fabric_rst_n;
    fabric_seen <= fabric_seen_first;
  end

  assign released = sample_rst_n_sync && fabric_seen && fabric_rst_n;

  pe_front dut (
    .sample_clk           (sample_clk),
    .sample_rst_n_sync    (sample_rst_n_sync),
    .sample_rst_n         (sample_rst_n),
    .fabric_clk           (fabric_clk),
    .fabric_rst_n_sync    (fabric_rst_n_sync),
    .fabric_rst_n         (fabric_rst_n),
    .scan_en              (1'b0),
    .carrier_valid        (carrier_valid),
    .carrier_symbol_start (carrier_symbol_start),
    .carrier_index        (carrier_index),
    .carrier_ref          (carrier_ref),
    .carrier_i            (carrier_i),
    .carrier_q            (carrier_q),
    .cfg_dx               (cfg_dx),
    .cfg_dy4              (cfg_dy4),
    .cfg_window_base      (cfg_window_base),
    .cfg_position_count   (cfg_position_count),
    .cfg_pilot_gain       (cfg_pilot_gain),
    .cfg_pattern_write    (cfg_pattern_write),
    .sym_end              (sym_end),
    .sym_number           (sym_number),
    .sym_t                (sym_t),
    .sym_ok               (sym_ok),
    .sym_closed           (sym_closed),
    .sym_invalidate       (sym_invalidate),
    .interp_start         (interp_start),
    .point_valid          (point_valid),
    .point_word           (point_word),
    .point_even           (point_even),
    .point_odd            (point_odd),
    .interp_done          (interp_done),
    .ev_pilot             (ev_pilot),
    .ev_pattern_error     (ev_pattern_error),
    .ev_missing           (ev_missing),
    .ev_fifo_overflow     (ev_fifo_overflow)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
    if (errors >= 20) begin
      $display("FAIL front: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // check a symbol end against the next expected event
  task automatic check_end();
    logic [63:0] expected;
    expected = events[event_index];
    event_index++;
    if (expected[63:60] != EVENT_END) begin
      fail($sformatf("sym_end of symbol %0d where event %0d expects code %0d", sym_number, event_index - 1, expected[63:60]));
      return;
    end
    $display("  symbol %0d ended: t %0d, ok %0d, closed %0d", sym_number, sym_t, sym_ok, sym_closed);
    if (sym_number !== expected[15:0] || sym_t !== expected[31:16] || sym_ok !== expected[32] || sym_closed !== expected[33]) begin
      fail($sformatf("symbol end n %0d t %0d ok %0d closed %0d, expected n %0d t %0d ok %0d closed %0d",
        sym_number, sym_t, sym_ok, sym_closed, expected[15:0], expected[31:16], expected[32], expected[33]));
    end
    if (expected[34]) begin
      if (interpolating || start_delay != 0) begin
        fail($sformatf("symbol %0d ended while an interpolation is still running", sym_number));
      end
      start_delay = 2;
      interp_symbol = int'(expected[15:0]);
    end
  endtask

  task automatic check_invalidate();
    logic [63:0] expected;
    expected = events[event_index];
    event_index++;
    $display("  sym_invalidate");
    if (expected[63:60] != EVENT_INVALIDATE) begin
      fail($sformatf("sym_invalidate where event %0d expects code %0d", event_index - 1, expected[63:60]));
    end
  endtask

  // compare one word of points with the reference
  task automatic check_point();
    logic [63:0] expected;
    expected = points[point_index];
    point_index++;
    if (!interpolating) begin
      fail("point_valid outside an interpolation");
      return;
    end
    if (point_word !== 9'(interp_words)) begin
      fail($sformatf("point_word %0d, expected %0d", point_word, interp_words));
    end
    if ({point_odd, point_even} !== expected) begin
      interp_mismatches++;
      if (interp_mismatches <= 4) begin
        fail($sformatf("symbol %0d word %0d: points %h, expected %h", interp_symbol, point_word, {point_odd, point_even}, expected));
      end
    end
    interp_words++;
    if (interp_words == 512) begin
      done_expected = 1'b1;
    end
  endtask

  // watch the fabric side
  always @(posedge fabric_clk) begin
    interp_start <= 1'b0;
    if (fabric_rst_n_sync !== 1'b1) begin
      pilot_count = 0;
      error_count = 0;
      missing_count = 0;
      overflow_count = 0;
    end else begin
      if ((^{sym_end, sym_invalidate, point_valid, interp_done, ev_pilot, ev_pattern_error, ev_missing, ev_fifo_overflow}) === 1'bx) begin
        fail($sformatf("unknown control output %b", {sym_end, sym_invalidate, point_valid, interp_done, ev_pilot, ev_pattern_error, ev_missing, ev_fifo_overflow}));
      end
      pilot_count += int'(ev_pilot);
      error_count += int'(ev_pattern_error);
      missing_count += int'(ev_missing);
      overflow_count += int'(ev_fifo_overflow);
      if (sym_end) begin
        check_end();
      end
      if (sym_invalidate) begin
        check_invalidate();
      end
      if (start_delay != 0) begin
        start_delay--;
        if (start_delay == 0) begin
          interp_start <= 1'b1;
          interpolating = 1'b1;
          interp_cycles = 0;
          interp_words = 0;
          interp_mismatches = 0;
        end
      end
      if (interpolating) begin
        interp_cycles++;
      end
      if (done_expected) begin
        done_expected = 1'b0;
        interpolating = 1'b0;
        if (!interp_done) begin
          fail("interp_done missing after the last point");
        end
        if (interp_cycles > longest_interpolation) begin
          longest_interpolation = interp_cycles;
        end
        $display("  interpolation of symbol %0d: 512 words, %0d mismatches, %0d cycles", interp_symbol, interp_mismatches, interp_cycles);
      end else if (interp_done) begin
        fail("interp_done before the last point");
      end
      if (point_valid) begin
        check_point();
      end
    end
  end

  // hold a reset for 8 sample cycles, with pilots offered throughout if asked
  task automatic apply_reset(input logic [3:0] which, input logic loose);
    @(negedge sample_clk);
    carrier_valid = 1'b0;
    #2;
    if (which != FABRIC_RESET) begin
      sample_rst_n = 1'b0;
    end
    if (which != SAMPLE_RESET) begin
      fabric_rst_n = 1'b0;
    end
    repeat (8) begin
      @(negedge sample_clk);
      carrier_valid = loose;
      carrier_symbol_start = 1'b0;
      carrier_index = carrier_index + 15'd3;
    end
    #2;
    sample_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // keep offering pilots until the release is seen on the carrier side
    forever begin
      @(posedge sample_clk);
      #1;
      if (released) begin
        break;
      end
      carrier_index = carrier_index + 15'd3;
    end
    carrier_valid = 1'b0;
  endtask

  // compare the event counters once the pipeline has settled
  task automatic check_counts(input logic [63:0] word);
    repeat (20) @(negedge sample_clk);
    $display("  counts: %0d pilots, %0d pattern errors, %0d missing, %0d overflows", pilot_count, error_count, missing_count, overflow_count);
    if (pilot_count != int'(word[15:0]) || error_count != int'(word[31:16]) || missing_count != int'(word[47:32]) || overflow_count != int'(word[63:48] & 16'h0fff)) begin
      fail($sformatf("counts, expected %0d pilots, %0d pattern errors, %0d missing, %0d overflows",
        word[15:0], word[31:16], word[47:32], word[63:48] & 16'h0fff));
    end
  endtask

  // replay the case
  initial begin
    string directory;
    logic [63:0] word;
    if (!$value$plusargs("case=%s", directory)) begin
      directory = "build/unit_front/case";
    end
    stim[0] = '1;
    events[0] = '1;
    $readmemh({directory, "/front.stim.hex"}, stim);
    $readmemh({directory, "/front.events.hex"}, events);
    $readmemh({directory, "/front.points.hex"}, points);
    if (stim[0] == '1 || events[0] == '1) begin
      $display("FAIL front: case files not found in %s", directory);
      $finish;
    end
    $display("front: replaying %s", directory);

    repeat (8) @(negedge sample_clk);
    sample_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    do begin
      @(posedge sample_clk);
      #1;
    end while (!released);

    for (int command = 0; command < STIM_DEPTH; command++) begin
      word = stim[command];
      case (word[63:60])
        END: begin
          break;
        end
        PILOT: begin
          @(negedge sample_clk);
          carrier_valid = 1'b1;
          carrier_i = word[15:0];
          carrier_q = word[31:16];
          carrier_index = word[46:32];
          carrier_ref = word[47];
          carrier_symbol_start = word[48];
        end
        IDLE: begin
          @(negedge sample_clk);
          carrier_valid = 1'b0;
          repeat (int'(word[31:0]) - 1) @(negedge sample_clk);
        end
        CONFIG: begin
          @(negedge sample_clk);
          carrier_valid = 1'b0;
          @(negedge fabric_clk);
          cfg_dx = word[5:0];
          cfg_dy4 = word[6];
          cfg_window_base = word[21:7];
          cfg_position_count = word[32:22];
          cfg_pilot_gain = word[48:33];
          cfg_pattern_write = 1'b1;
          @(negedge fabric_clk);
          cfg_pattern_write = 1'b0;
          $display("config: Dx %0d, Dy %0d, base %0d, count %0d, gain %h", cfg_dx, cfg_dy4 ? 4 : 2, cfg_window_base, cfg_position_count, cfg_pilot_gain);
        end
        SAMPLE_RESET, FABRIC_RESET, BOTH_RESET: begin
          if (word[63:60] == SAMPLE_RESET) begin
            $display("reset: sample");
          end else if (word[63:60] == FABRIC_RESET) begin
            $display("reset: fabric");
          end else begin
            $display("reset: both");
          end
          apply_reset(word[63:60], word[0]);
        end
        COUNTS: begin
          @(negedge sample_clk);
          carrier_valid = 1'b0;
          check_counts(word);
        end
        default: begin
          fail($sformatf("unknown command %h", word));
        end
      endcase
    end

    repeat (100) @(negedge sample_clk);
    if (events[event_index] != 64'd0) begin
      fail($sformatf("%0d expected events never came", event_index));
    end
    if (interpolating || start_delay != 0) begin
      fail("an interpolation did not finish");
    end
    $display("front: %0d events, %0d point words, longest interpolation %0d cycles", event_index, point_index, longest_interpolation);
    if (errors == 0) begin
      $display("PASS front");
    end else begin
      $display("FAIL front: %0d errors", errors);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #5ms;
    $display("FAIL front: timeout");
    $finish;
  end

endmodule
