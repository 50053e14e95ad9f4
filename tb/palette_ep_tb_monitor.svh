// Clock-domain monitors and reset control

  event fabric_tick;
  event sample_tick;

  longint fabric_cycle = 0;
  longint sample_cycle = 0;

  // values seen at the last fabric_clk edge
  logic        seen_hready;
  logic        seen_hreadyout;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;
  logic        seen_hsel;
  logic [1:0]  seen_htrans;
  logic        seen_irq;
  logic        seen_echo_valid;
  logic        seen_echo_last;
  logic [63:0] seen_echo_data;
  logic        seen_echo_ready;

  // reset state, counted in edges of each clock
  int  fabric_edges_in_reset = 0;
  int  fabric_edges_since_release = 0;
  int  sample_edges_since_release = 0;
  int  fabric_pin_edges_at_sample = 0;
  bit  power_up_done = 1'b0;
  bit  fabric_reset_seen = 1'b0;
  int  fabric_resets = 0;
  int  sample_resets = 0;

  // The synchronizer asserts the fabric reset at the second edge after the pin falls and releases
  // it at the second edge after the pin rises, so the outputs show the reset from the third edge
  // after the fall to the second edge after the rise.
  function automatic bit fabric_held();
    if (!fabric_rst_n) return fabric_edges_in_reset >= 3;
    return fabric_edges_since_release <= 2;
  endfunction

  // sample, check, then wake the sequences
  always @(posedge fabric_clk) begin
    fabric_cycle++;
    seen_hready = ahb_hready;
    seen_hreadyout = ahb_hreadyout;
    seen_hresp = ahb_hresp;
    seen_hrdata = ahb_hrdata;
    seen_hsel = ahb_hsel;
    seen_htrans = ahb_htrans;
    seen_irq = irq;
    seen_echo_valid = echo_valid;
    seen_echo_last = echo_last;
    seen_echo_data = echo_data;
    seen_echo_ready = echo_ready;

    if (!fabric_rst_n) begin
      fabric_edges_in_reset++;
      fabric_edges_since_release = 0;
    end else begin
      fabric_edges_in_reset = 0;
      if (fabric_edges_since_release < 1_000_000) fabric_edges_since_release++;
    end

    if (power_up_done) begin
      check_ahb_protocol();
      check_stream();
    end
    drive_echo_ready();
    if (ahb_hready) data_phase_to_block <= ahb_hsel;
    -> fabric_tick;
  end

  // Outputs may change only in the time step of a rising fabric_clk edge, also when a reset pin
  // moves. The bench drives the AHB inputs and echo_ready in that time step as well, so a path
  // from them through logic does not trip the check.
  task automatic check_on_edge(input string name);
    if (fabric_rise_time >= 0.0 && $realtime != fabric_rise_time) begin
      fail($sformatf("%s changed %0.3f ns after the last rising edge of fabric_clk", name,
                     $realtime - fabric_rise_time));
    end
  endtask

  always @(ahb_hreadyout) check_on_edge("ahb_hreadyout");
  always @(ahb_hresp) check_on_edge("ahb_hresp");
  always @(ahb_hrdata) check_on_edge("ahb_hrdata");
  always @(irq) check_on_edge("irq");
  always @(echo_valid) check_on_edge("echo_valid");
  always @(echo_last) check_on_edge("echo_last");
  always @(echo_data) check_on_edge("echo_data");

  // record the pilot taken at each sample_clk edge
  always @(posedge sample_clk) begin
    sample_cycle++;
    if (!sample_rst_n) begin
      sample_edges_since_release = 0;
    end else if (sample_edges_since_release < 1_000_000) begin
      sample_edges_since_release++;
    end
    if (!fabric_rst_n) begin
      fabric_pin_edges_at_sample = 0;
    end else if (fabric_pin_edges_at_sample < 1_000_000) begin
      fabric_pin_edges_at_sample++;
    end

    if (carrier_valid) begin
      pilot_taken(carrier_symbol_start, pilot_ends, pilot_lost_now());
    end
    -> sample_tick;
  end

  // A pilot is lost while the sample side or its view of the fabric reset is held, which lasts
  // until the second sample_clk edge after the pin rises.
  function automatic bit pilot_lost_now();
    return sample_edges_since_release <= 2 || fabric_pin_edges_at_sample <= 2;
  endfunction

  // distance from a time to the nearest rising edge of either clock
  function automatic real edge_distance(input real time_ns);
    real fabric_phase;
    real sample_phase;
    real distance;

    fabric_phase = time_ns - FABRIC_START;
    fabric_phase = fabric_phase - fabric_period * $floor(fabric_phase / fabric_period);
    sample_phase = time_ns - SAMPLE_START;
    sample_phase = sample_phase - SAMPLE_PERIOD * $floor(sample_phase / SAMPLE_PERIOD);
    distance = fabric_phase;
    if (fabric_period - fabric_phase < distance) distance = fabric_period - fabric_phase;
    if (sample_phase < distance) distance = sample_phase;
    if (SAMPLE_PERIOD - sample_phase < distance) distance = SAMPLE_PERIOD - sample_phase;
    return distance;
  endfunction

  // Keep both ends of a pulse 0.3 ns clear of every clock edge, because a pin that moves on an
  // edge would leave the order to the simulator.
  function automatic real clear_start(input real start, input real length);
    real moved = start;
    while (edge_distance(moved) < 0.3 || edge_distance(moved + length) < 0.3) begin
      moved += 0.25;
    end
    return moved;
  endfunction

  bit reset_pulse_active = 1'b0;
  int reset_pulses_ended = 0;

  // pulse one or both reset pins for a given length
  task automatic pulse_resets(input bit fabric, input bit sample, input real length);
    real start;

    start = clear_start($realtime, length);
    if (start > $realtime) #(start - $realtime);
    reset_pulse_active = 1'b1;
    if (fabric) begin
      fabric_rst_n = 1'b0;
      fabric_resets++;
      fabric_reset_seen = 1'b1;
    end
    if (sample) begin
      sample_rst_n = 1'b0;
      sample_resets++;
    end
    if (fabric && sample) begin
      note($sformatf("both resets asserted for %0.3f ns", length));
    end else if (fabric) begin
      note($sformatf("fabric reset asserted for %0.3f ns", length));
    end else begin
      note($sformatf("sample reset asserted for %0.3f ns", length));
    end
    #(length);
    if (fabric) fabric_rst_n = 1'b1;
    if (sample) sample_rst_n = 1'b1;
    reset_pulse_active = 1'b0;
    reset_pulses_ended++;
  endtask

  // wait for the synchronizers to release the logic after a pulse
  task automatic wait_release();
    while (reset_pulse_active) @(fabric_tick);
    while (fabric_edges_since_release < 3) @(fabric_tick);
    while (sample_edges_since_release < 3) @(sample_tick);
  endtask

  // release both resets ten sample_clk cycles after time zero
  task automatic power_up();
    #(clear_start(10.0 * SAMPLE_PERIOD + 17.0, 0.0));
    fabric_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    wait_release();
    power_up_done = 1'b1;
    note("resets released");
  endtask

  // watchdog in simulated time, sized from the case
  real watchdog_ns = 0.0;

  task automatic start_watchdog();
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.1f us", watchdog_ns / 1000.0));
      end
    join_none
  endtask
