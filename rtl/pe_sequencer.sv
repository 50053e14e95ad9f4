// Symbol and pass sequencer

module pe_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // symbols from the front end
  input  logic        sym_end,
  input  logic [15:0] sym_number,
  input  logic [15:0] sym_t,
  input  logic        sym_ok,
  input  logic        sym_closed,
  input  logic        sym_invalidate,
  output logic        interp_start,
  input  logic        interp_done,

  // engine passes
  output logic        delay_start,
  output logic        doppler_start,
  input  logic        transform_busy,
  input  logic        last_stage_start,
  input  logic        tap_valid,
  input  logic [8:0]  tap_index,
  output logic [4:0]  row_number,
  output logic [9:0]  row_window_start,

  // map
  input  logic        clear_busy,
  input  logic        accumulate_busy,
  output logic        pass_running,

  // reports
  output logic        report_request,
  output logic [15:0] report_n,
  output logic [15:0] report_t,
  output logic        report_valid,
  output logic        report_closed,
  output logic        report_overrun,
  input  logic        tracker_ready,

  // Doppler window register
  input  logic [9:0]  cfg_delay_window_start,
  input  logic        cfg_window_write,

  // events and status
  output logic        ev_block_summed,
  output logic        ev_block_skipped,
  output logic        ev_overrun,
  output logic        engine_busy,
  output logic [4:0]  block_rows
);

  typedef enum logic [2:0] {
    IDLE,
    INTERPOLATE,
    DELAY_PASS,
    CLEAR_WAIT,
    DOPPLER_PASS
  } engine_state_t;

  typedef struct packed {
    logic [15:0] number;
    logic [15:0] t;
    logic        closed;
    logic        overrun;
  } header_t;

  engine_state_t state;

  // Header of the symbol being transformed. Its report leaves after the
  // queue entries that were ahead of it when the symbol ended.
  logic       slot_full;
  header_t    slot_header;
  logic       slot_valid;
  logic [2:0] slot_ahead;
  logic       slot_taps_done;
  logic       row_stale;

  // queue the headers of symbols that were not transformed
  header_t    queue [4];
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  header_t    queue_first;

  assign queue_first = queue[queue_head];

  // choose the next report
  logic issue_allowed;
  logic slot_first;
  logic issue_slot;
  logic issue_queue;
  logic slot_valid_final;
  logic commit;

  assign issue_allowed = tracker_ready && !report_request;
  assign slot_first = slot_full && slot_ahead == 3'd0;
  assign issue_slot = issue_allowed && slot_first && slot_taps_done;
  assign issue_queue = issue_allowed && !slot_first && queue_count != 3'd0;
  assign slot_valid_final = slot_valid && !sym_invalidate;
  assign commit = issue_slot && slot_valid_final && !row_stale && !cfg_window_write;

  // take the symbol that ended
  logic       engine_idle;
  logic       start_symbol;
  logic       queue_room;
  logic       push;
  logic [2:0] queue_count_after_pop;
  header_t    ended_header;

  assign engine_idle = state == IDLE;
  assign start_symbol = sym_end && sym_ok && engine_idle;
  assign queue_count_after_pop = queue_count - {2'd0, issue_queue};
  assign queue_room = queue_count_after_pop != 3'd4;
  assign push = sym_end && !start_symbol && queue_room;
  assign ended_header = {sym_number, sym_t, sym_closed, !engine_idle};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      if (push) begin
        queue[queue_head + queue_count[1:0]] <= ended_header;
      end
      if (issue_queue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_after_pop + {2'd0, push};
    end
  end

  // Rows of a block are counted when their reports are issued. The row index
  // and window are taken as the last delay stage starts. Every queue entry is
  // not valid and empties the block, so a row is written at index 0 when any
  // entry is still ahead of it.
  logic       block_full;
  logic       discard;
  logic [4:0] next_row_number;

  assign block_full = commit && block_rows == 5'd31;
  assign discard = issue_queue || (issue_slot && !commit) || cfg_window_write;
  assign next_row_number = (slot_ahead != 3'd0 || cfg_window_write) ? 5'd0 : block_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_rows <= '0;
      row_number <= '0;
      row_window_start <= '0;
      ev_block_skipped <= 1'b0;
    end else begin
      if (commit) begin
        block_rows <= block_rows + 5'd1;
      end else if (discard) begin
        block_rows <= '0;
      end
      ev_block_skipped <= discard && block_rows != 5'd0;
      if (last_stage_start) begin
        row_number <= next_row_number;
        if (next_row_number == 5'd0) begin
          row_window_start <= cfg_delay_window_start;
        end
      end
    end
  end

  // track the transformed symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      slot_header <= '0;
      slot_valid <= 1'b0;
      slot_ahead <= '0;
      slot_taps_done <= 1'b0;
      row_stale <= 1'b0;
    end else begin
      if (start_symbol) begin
        slot_full <= 1'b1;
        slot_header <= ended_header;
        slot_valid <= !sym_invalidate;
        slot_ahead <= queue_count_after_pop;
        slot_taps_done <= 1'b0;
        row_stale <= 1'b0;
      end else begin
        if (issue_slot) begin
          slot_full <= 1'b0;
        end
        // Once a later symbol ends, the pilots of the one after it can
        // overwrite history that the interpolation has still to read.
        if (sym_invalidate || (sym_end && state == INTERPOLATE)) begin
          slot_valid <= 1'b0;
        end
        if (issue_queue && slot_ahead != 3'd0) begin
          slot_ahead <= slot_ahead - 3'd1;
        end
        if (state == DELAY_PASS && tap_valid && tap_index == 9'd511) begin
          slot_taps_done <= 1'b1;
        end
        // a window write during the last delay stage drops the row
        if (last_stage_start) begin
          row_stale <= 1'b0;
        end else if (cfg_window_write) begin
          row_stale <= 1'b1;
        end
      end
    end
  end

  // issue reports in symbol order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_request <= 1'b0;
      report_n <= '0;
      report_t <= '0;
      report_valid <= 1'b0;
      report_closed <= 1'b0;
      report_overrun <= 1'b0;
    end else begin
      report_request <= issue_slot || issue_queue;
      if (issue_slot) begin
        report_n <= slot_header.number;
        report_t <= slot_header.t;
        report_valid <= slot_valid_final;
        report_closed <= slot_header.closed;
        report_overrun <= slot_header.overrun;
      end else if (issue_queue) begin
        report_n <= queue_first.number;
        report_t <= queue_first.t;
        report_valid <= 1'b0;
        report_closed <= queue_first.closed;
        report_overrun <= queue_first.overrun;
      end
    end
  end

  // step the engine through its passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      interp_start <= 1'b0;
      delay_start <= 1'b0;
      doppler_start <= 1'b0;
      ev_block_summed <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      interp_start <= start_symbol;
      delay_start <= 1'b0;
      doppler_start <= 1'b0;
      ev_block_summed <= 1'b0;
      ev_overrun <= sym_end && !start_symbol && (!engine_idle || !queue_room);
      unique case (state)
        IDLE: begin
          if (start_symbol) begin
            state <= INTERPOLATE;
          end
        end
        INTERPOLATE: begin
          if (interp_done) begin
            delay_start <= 1'b1;
            state <= DELAY_PASS;
          end
        end
        DELAY_PASS: begin
          if (issue_slot) begin
            if (!block_full) begin
              state <= IDLE;
            end else if (clear_busy) begin
              state <= CLEAR_WAIT;
            end else begin
              doppler_start <= 1'b1;
              state <= DOPPLER_PASS;
            end
          end
        end
        CLEAR_WAIT: begin
          if (!clear_busy) begin
            doppler_start <= 1'b1;
            state <= DOPPLER_PASS;
          end
        end
        DOPPLER_PASS: begin
          if (!doppler_start && !transform_busy && !accumulate_busy) begin
            ev_block_summed <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign engine_busy = state != IDLE;
  assign pass_running = state == DOPPLER_PASS;

  // check that a committed row is the one the delay pass wrote
  always_ff @(posedge clk) begin
    assert (!((commit && row_number != block_rows) === 1'b1))
      else $error("row %0d committed as row %0d of the block", row_number, block_rows);
  end

endmodule
