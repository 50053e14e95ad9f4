// Echo report buffer and stream

module pe_echo_output #(
  parameter int TAPS = 8,
  localparam int COUNT_WIDTH = $clog2(TAPS + 1)
) (
  input  logic        clk,
  input  logic        rst_n,

  // report request and header fields
  input  logic        report_request,
  input  logic [15:0] report_n,
  input  logic [15:0] report_t,
  input  logic        report_valid,
  input  logic        report_closed,
  input  logic        report_overrun,

  // tap words from the tracker
  input  logic        copy_valid,
  input  logic        copy_last,
  input  logic [42:0] copy_word,

  // echo stream
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic        echo_last,
  output logic [63:0] echo_data,

  // events and status
  output logic        ev_report_sent,
  output logic        ev_report_dropped,
  output logic        ev_invalid_report,
  output logic        status_report_waiting
);

  logic                   echo_valid_q;
  logic                   echo_last_q;
  logic [63:0]            echo_data_q;

  logic                   waiting_q;
  logic                   filled_q;
  logic                   pop_pending_q;
  logic [COUNT_WIDTH-1:0] taps_left_q;
  logic [42:0]            buffer_q [TAPS];

  logic                   sent_q;
  logic                   dropped_q;
  logic                   ev_report_sent_q;
  logic                   ev_report_dropped_q;
  logic                   ev_invalid_report_q;

  logic                   load_allowed;
  logic                   last_accepted;
  logic                   header_offered;
  logic                   word_offered;
  logic                   take_report;
  logic                   fill;
  logic                   send_tap;
  logic [42:0]            head;
  logic [63:0]            header_word;
  logic [63:0]            tap_word;

  assign load_allowed = !echo_valid_q || echo_ready;
  assign last_accepted = echo_valid_q && echo_ready && echo_last_q;

  // The buffer is free again in the cycle that its last word is accepted,
  // so a request in that cycle is taken and its header loads at once. The
  // word to load next is chosen without echo_ready, which only enables the
  // stream register, so the port reaches its registers through two gates.
  assign header_offered = report_request && (!waiting_q || echo_last_q);
  assign word_offered = header_offered || taps_left_q != '0;
  assign take_report = load_allowed && header_offered;
  assign send_tap = load_allowed && !header_offered && taps_left_q != '0;
  assign fill = copy_valid && waiting_q && !filled_q;

  // The buffer drops a sent word one cycle later, so that echo_ready only
  // enables the stream register and never the whole buffer.
  assign head = pop_pending_q ? buffer_q[1] : buffer_q[0];

  // format the words
  assign header_word = {16'hEC40, 8'(TAPS), 5'd0, report_overrun, report_closed, report_valid, report_t, report_n};
  assign tap_word = {15'd0, head[42], 6'd0, head[41:0]};

  // track the report held in the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      filled_q <= 1'b0;
      pop_pending_q <= 1'b0;
      taps_left_q <= '0;
    end else begin
      pop_pending_q <= send_tap;

      if (take_report) begin
        waiting_q <= 1'b1;
        filled_q <= 1'b0;
      end else if (last_accepted) begin
        waiting_q <= 1'b0;
      end

      if (fill && copy_last) begin
        filled_q <= 1'b1;
        taps_left_q <= COUNT_WIDTH'(TAPS);
      end else if (send_tap) begin
        taps_left_q <= taps_left_q - 1'b1;
      end
    end
  end

  // shift copied words in at the tail and sent words out at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        buffer_q[k] <= 43'd0;
      end
    end else if (fill || pop_pending_q) begin
      for (int k = 0; k < TAPS - 1; k++) begin
        buffer_q[k] <= buffer_q[k+1];
      end
      buffer_q[TAPS-1] <= copy_word;
    end
  end

  // load the stream register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid_q <= 1'b0;
      echo_last_q <= 1'b0;
      echo_data_q <= 64'd0;
    end else if (load_allowed) begin
      echo_valid_q <= word_offered;
      echo_last_q <= !header_offered && taps_left_q == COUNT_WIDTH'(1);
      if (word_offered) begin
        echo_data_q <= header_offered ? header_word : tap_word;
      end
    end
  end

  assign echo_valid = echo_valid_q;
  assign echo_last = echo_last_q;
  assign echo_data = echo_data_q;

  // Register the events. The two that depend on echo_ready are registered
  // once here and leave a cycle later, so that the port reaches a register
  // by the stream logic rather than one placed by the host.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      dropped_q <= 1'b0;
      ev_report_sent_q <= 1'b0;
      ev_report_dropped_q <= 1'b0;
      ev_invalid_report_q <= 1'b0;
    end else begin
      sent_q <= last_accepted;
      dropped_q <= report_request && !take_report;
      ev_report_sent_q <= sent_q;
      ev_report_dropped_q <= dropped_q;
      ev_invalid_report_q <= report_request && !report_valid;
    end
  end

  assign ev_report_sent = ev_report_sent_q;
  assign ev_report_dropped = ev_report_dropped_q;
  assign ev_invalid_report = ev_invalid_report_q;
  assign status_report_waiting = waiting_q;

  // Fill and send never overlap, because the taps leave only after the copy.
  // The last flag is only set with a valid word, which the header offer relies on.
  always_ff @(posedge clk) begin
    if (fill) begin
      assert (!send_tap && !pop_pending_q)
        else $error("echo buffer filled and sent in one cycle");
    end
    assert (!(echo_last_q === 1'b1 && echo_valid_q !== 1'b1))
      else $error("echo_last without echo_valid");
  end

endmodule
