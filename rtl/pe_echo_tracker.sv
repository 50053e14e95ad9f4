// Echo tracker

module pe_echo_tracker #(
  parameter int TAPS = 8,
  localparam int INDEX_WIDTH = $clog2(TAPS)
) (
  input  logic        clk,
  input  logic        rst_n,

  // powers of the last delay stage
  input  logic        tap_valid,
  input  logic [8:0]  tap_index,
  input  logic [31:0] tap_power_low,
  input  logic [31:0] tap_power_high,

  // report request
  input  logic        report_request,
  input  logic        report_valid,
  output logic        tracker_ready,
  output logic        busy,

  // tap words, strongest first
  output logic        copy_valid,
  output logic        copy_last,
  output logic [42:0] copy_word
);

  logic                   sample_valid_q;
  logic [8:0]             sample_index_q;
  logic [31:0]            sample_low_q;
  logic [31:0]            sample_high_q;

  logic                   wrap_last_q;
  logic                   wrap_first_q;

  logic [31:0]            low_first_power;
  logic [31:0]            high_first_power;
  logic                   low_wrap_greater;
  logic                   high_wrap_greater;
  logic                   low_peak;
  logic [31:0]            low_peak_power;
  logic [8:0]             low_peak_bin;
  logic                   low_peak_first;
  logic                   high_peak;
  logic [31:0]            high_peak_power;
  logic [8:0]             high_peak_bin;
  logic                   high_peak_first;

  logic                   hold_valid_q;
  logic [31:0]            hold_power_q;
  logic [8:0]             hold_bin_q;
  logic                   hold_first_q;
  logic                   insert_q;
  logic [31:0]            insert_power_q;
  logic [9:0]             insert_bin_q;
  logic                   insert_first_q;
  logic                   ahead [TAPS];
  logic                   beats [TAPS];

  logic [31:0]            entry_power_q [TAPS];
  logic [9:0]             entry_bin_q [TAPS];
  logic                   entry_occupied_q [TAPS];

  logic                   request_pending_q;
  logic                   report_valid_q;
  logic                   copying_q;
  logic [INDEX_WIDTH-1:0] read_q;
  logic                   copy_valid_q;
  logic                   copy_last_q;
  logic [42:0]            copy_word_q;

  logic                   stream_start;
  logic                   stream_end;
  logic                   copy_start;
  logic                   copy_active;
  logic                   copy_end;
  logic                   clear;

  // Register the powers as they arrive. After the last bin, load the first
  // power of the other lane, which each lane compares with its last bin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_index_q <= 9'd0;
      sample_low_q <= 32'd0;
      sample_high_q <= 32'd0;
    end else begin
      sample_valid_q <= tap_valid;
      sample_index_q <= tap_index;
      if (stream_end) begin
        sample_low_q <= high_first_power;
        sample_high_q <= low_first_power;
      end else begin
        sample_low_q <= tap_power_low;
        sample_high_q <= tap_power_high;
      end
    end
  end

  assign stream_start = sample_valid_q && sample_index_q == 9'd0;
  assign stream_end = sample_valid_q && sample_index_q == 9'd511;

  // decide the four bins at the lane ends in the two cycles after the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_last_q <= 1'b0;
      wrap_first_q <= 1'b0;
    end else begin
      wrap_last_q <= stream_end;
      wrap_first_q <= wrap_last_q;
    end
  end

  pe_tracker_lane u_lane_low (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sample_valid           (sample_valid_q),
    .sample_index           (sample_index_q),
    .sample_power           (sample_low_q),
    .wrap_last              (wrap_last_q),
    .wrap_first             (wrap_first_q),
    .neighbour_wrap_greater (high_wrap_greater),
    .first_power            (low_first_power),
    .wrap_greater           (low_wrap_greater),
    .peak                   (low_peak),
    .peak_power             (low_peak_power),
    .peak_bin               (low_peak_bin),
    .peak_first             (low_peak_first)
  );

  pe_tracker_lane u_lane_high (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sample_valid           (sample_valid_q),
    .sample_index           (sample_index_q),
    .sample_power           (sample_high_q),
    .wrap_last              (wrap_last_q),
    .wrap_first             (wrap_first_q),
    .neighbour_wrap_greater (low_wrap_greater),
    .first_power            (high_first_power),
    .wrap_greater           (high_wrap_greater),
    .peak                   (high_peak),
    .peak_power             (high_peak_power),
    .peak_bin               (high_peak_bin),
    .peak_first             (high_peak_first)
  );

  // Register one peak per cycle for the list, the low lane first. A high
  // peak in the same cycle waits in the hold register. Two neighbouring bins
  // are never both peaks, so neither lane has a peak while the hold drains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_power_q <= 32'd0;
      hold_bin_q <= 9'd0;
      hold_first_q <= 1'b0;
      insert_q <= 1'b0;
      insert_power_q <= 32'd0;
      insert_bin_q <= 10'd0;
      insert_first_q <= 1'b0;
    end else begin
      hold_valid_q <= !hold_valid_q && low_peak && high_peak;
      hold_power_q <= high_peak_power;
      hold_bin_q <= high_peak_bin;
      hold_first_q <= high_peak_first;

      insert_q <= hold_valid_q || low_peak || high_peak;
      if (hold_valid_q) begin
        insert_power_q <= hold_power_q;
        insert_bin_q <= {1'b1, hold_bin_q};
        insert_first_q <= hold_first_q;
      end else if (low_peak) begin
        insert_power_q <= low_peak_power;
        insert_bin_q <= {1'b0, low_peak_bin};
        insert_first_q <= low_peak_first;
      end else begin
        insert_power_q <= high_peak_power;
        insert_bin_q <= {1'b1, high_peak_bin};
        insert_first_q <= high_peak_first;
      end
    end
  end

  // Order equal powers by bin without comparing bins. Each lane decides its
  // bins in increasing order, apart from its first bin, which comes last.
  // A low peak goes ahead of equal high entries, a high peak goes behind
  // every equal entry, and a first bin also goes ahead of the equal entries
  // of its own lane.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (insert_bin_q[9]) begin
        ahead[k] = insert_first_q && entry_bin_q[k][9];
      end else begin
        ahead[k] = insert_first_q || entry_bin_q[k][9];
      end
      beats[k] = !entry_occupied_q[k] || ({insert_power_q, ahead[k]} > {entry_power_q[k], 1'b0});
    end
  end

  // Insert into the sorted list, the weakest entry falls off the end. The
  // copy shifts the list down one entry per cycle and takes entry 0, so that
  // no multiplexer by index sits before the copy register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        entry_power_q[k] <= 32'd0;
        entry_bin_q[k] <= 10'd0;
        entry_occupied_q[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < TAPS; k++) begin
        entry_occupied_q[k] <= 1'b0;
      end
    end else if (copy_active) begin
      for (int k = 0; k < TAPS - 1; k++) begin
        entry_power_q[k] <= entry_power_q[k+1];
        entry_bin_q[k] <= entry_bin_q[k+1];
        entry_occupied_q[k] <= entry_occupied_q[k+1];
      end
      entry_occupied_q[TAPS-1] <= 1'b0;
    end else if (insert_q) begin
      if (beats[0]) begin
        entry_power_q[0] <= insert_power_q;
        entry_bin_q[0] <= insert_bin_q;
        entry_occupied_q[0] <= 1'b1;
      end
      for (int k = 1; k < TAPS; k++) begin
        if (beats[k-1]) begin
          entry_power_q[k] <= entry_power_q[k-1];
          entry_bin_q[k] <= entry_bin_q[k-1];
          entry_occupied_q[k] <= entry_occupied_q[k-1];
        end else if (beats[k]) begin
          entry_power_q[k] <= insert_power_q;
          entry_bin_q[k] <= insert_bin_q;
          entry_occupied_q[k] <= 1'b1;
        end
      end
    end
  end

  // copy once every peak of the stream is in the list
  assign copy_start = request_pending_q && !sample_valid_q && !wrap_last_q && !wrap_first_q && !hold_valid_q && !insert_q;
  assign copy_active = copy_start || copying_q;
  assign copy_end = copy_active && read_q == INDEX_WIDTH'(TAPS - 1);
  assign clear = copy_end || stream_start;

  // hold the request, then copy one entry per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending_q <= 1'b0;
      report_valid_q <= 1'b0;
      copying_q <= 1'b0;
      read_q <= '0;
      copy_valid_q <= 1'b0;
      copy_last_q <= 1'b0;
      copy_word_q <= 43'd0;
    end else begin
      if (report_request) begin
        request_pending_q <= 1'b1;
        report_valid_q <= report_valid;
      end else if (copy_start) begin
        request_pending_q <= 1'b0;
      end

      copying_q <= copy_active && !copy_end;
      if (copy_end) begin
        read_q <= '0;
      end else if (copy_active) begin
        read_q <= read_q + 1'b1;
      end

      // send empty entries, and every entry of a report that is not valid, as zero
      copy_valid_q <= copy_active;
      copy_last_q <= copy_end;
      if (copy_active) begin
        copy_word_q <= 43'd0;
        if (entry_occupied_q[0] && report_valid_q) begin
          copy_word_q <= {1'b1, entry_bin_q[0], entry_power_q[0]};
        end
      end
    end
  end

  assign copy_valid = copy_valid_q;
  assign copy_last = copy_last_q;
  assign copy_word = copy_word_q;

  assign tracker_ready = !request_pending_q && !copying_q;
  assign busy = sample_valid_q || wrap_last_q || wrap_first_q || hold_valid_q || insert_q || request_pending_q || copying_q || copy_valid_q;

  // check the request protocol, the hold and the list order
  // Compare with === so that unknown values before the first reset cannot fail a four-state run.
  always_ff @(posedge clk) begin
    if (hold_valid_q === 1'b1) begin
      assert (!(low_peak === 1'b1 || high_peak === 1'b1))
        else $error("tracker peak lost behind a held peak");
    end
    if (report_request === 1'b1) begin
      assert (!(request_pending_q === 1'b1 || copying_q === 1'b1))
        else $error("report_request while the previous report is being copied");
    end
    if (tap_valid === 1'b1) begin
      assert (!(request_pending_q === 1'b1 || copying_q === 1'b1))
        else $error("tap_valid while a report is being copied");
    end
    for (int k = 1; k < TAPS; k++) begin
      if (entry_occupied_q[k] === 1'b1) begin
        assert (!(entry_occupied_q[k-1] === 1'b0 || (entry_power_q[k-1] < entry_power_q[k]) === 1'b1))
          else $error("tracker list out of order at entry %0d", k);
      end
    end
  end

endmodule
