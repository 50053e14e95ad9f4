// AHB-Lite master and protocol checks

  // data phase of a transfer to the block, as the bus saw it
  bit ahb_data_phase = 1'b0;
  bit ahb_error_started = 1'b0;
  bit ahb_pending_over_reset = 1'b0;
  int ahb_wait_states = 0;

  // check hreadyout and hresp at every edge
  task automatic check_ahb_protocol();
    // An address phase taken while the block is in reset stays pending until the release.
    if (!fabric_rst_n && fabric_held()) begin
      if (seen_hreadyout !== 1'b0) fail("ahb_hreadyout is high during the fabric reset");
      if (seen_hsel === 1'b1 && seen_htrans[1] === 1'b1 && seen_hready === 1'b1) ahb_data_phase = 1'b1;
      if (ahb_data_phase) ahb_pending_over_reset = 1'b1;
      ahb_error_started = 1'b0;
      ahb_wait_states = 0;
      return;
    end

    // The synchronizer releases on the second edge after the pin rises, so the block must be ready
    // at the third.
    if (fabric_held()) begin
      if (seen_hreadyout !== 1'b0) fail("ahb_hreadyout is high before the fabric reset is released");
      if (seen_hsel === 1'b1 && seen_htrans[1] === 1'b1 && seen_hready === 1'b1) ahb_data_phase = 1'b1;
      if (ahb_data_phase) ahb_pending_over_reset = 1'b1;
      return;
    end

    // response to the transfer in its data phase
    if (ahb_data_phase) begin
      if (seen_hresp === 1'b1 && seen_hreadyout === 1'b0) begin
        if (ahb_error_started) fail("ERROR response held low for more than one cycle");
        ahb_error_started = 1'b1;
      end else if (seen_hresp === 1'b1) begin
        if (!ahb_error_started) fail("ERROR response without its first cycle");
        ahb_data_phase = 1'b0;
        ahb_error_started = 1'b0;
        ahb_pending_over_reset = 1'b0;
      end else if (seen_hreadyout === 1'b1) begin
        if (ahb_error_started) fail("ERROR response cut short to one cycle");
        if (ahb_pending_over_reset) fail("transfer pending across the fabric reset ended with OKAY");
        ahb_data_phase = 1'b0;
      end else begin
        if (ahb_error_started) fail("ahb_hresp fell inside an ERROR response");
        ahb_wait_states++;
        if (ahb_wait_states > WAIT_STATE_LIMIT) begin
          fail($sformatf("data phase held for more than %0d wait states", WAIT_STATE_LIMIT));
        end
      end
    end else if (seen_hreadyout !== 1'b1 || seen_hresp !== 1'b0) begin
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b with no transfer in its data phase", seen_hreadyout,
                     seen_hresp));
    end

    // address phase taken at this edge
    if (seen_hsel === 1'b1 && seen_htrans[1] === 1'b1 && seen_hready === 1'b1) begin
      ahb_data_phase = 1'b1;
      ahb_error_started = 1'b0;
      ahb_pending_over_reset = 1'b0;
      ahb_wait_states = 0;
    end
  endtask

  // transfer list for the pipelined master
  localparam int TRANSFER_LIMIT = 2048;
  logic        transfer_write [TRANSFER_LIMIT];
  logic [15:0] transfer_address [TRANSFER_LIMIT];
  logic [2:0]  transfer_size [TRANSFER_LIMIT];
  logic [31:0] transfer_wdata [TRANSFER_LIMIT];
  logic [31:0] transfer_rdata [TRANSFER_LIMIT];
  bit          transfer_error [TRANSFER_LIMIT];

  // one sequence owns the bus at a time
  bit ahb_busy = 1'b0;

  task automatic ahb_acquire();
    while (ahb_busy) @(fabric_tick);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  task automatic drive_address(input int index);
    if (index < 0) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
    end else begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= transfer_address[index];
      ahb_hwrite <= transfer_write[index];
      ahb_hsize <= transfer_size[index];
    end
  endtask

  // run transfers back to back, each address phase over the previous data phase
  task automatic ahb_run(input int count);
    int next_address = 0;
    int in_data = -1;
    int done = 0;
    int waited = 0;

    @(fabric_tick);
    drive_address(count > 0 ? 0 : -1);
    while (done < count) begin
      @(fabric_tick);
      waited++;
      if (waited > 100_000) fail("AHB transfer never completed");
      if (seen_hready === 1'b1) begin
        if (in_data >= 0) begin
          transfer_rdata[in_data] = seen_hrdata;
          transfer_error[in_data] = seen_hresp;
          done++;
        end
        if (next_address < count) begin
          in_data = next_address;
          next_address++;
          ahb_hwdata <= transfer_wdata[in_data];
        end else begin
          in_data = -1;
        end
        drive_address(next_address < count ? next_address : -1);
      end
    end
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    ahb_acquire();
    transfer_write[0] = write;
    transfer_address[0] = address;
    transfer_size[0] = size;
    transfer_wdata[0] = wdata;
    ahb_run(1);
    rdata = transfer_rdata[0];
    error = transfer_error[0];
    ahb_release();
  endtask

  function automatic string response_text(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  // write and check the response
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    logic [31:0] unused_data;
    bit error;

    ahb_access(1'b1, address, 3'd2, data, unused_data, error);
    if (error != expect_error) begin
      fail($sformatf("%s: write of 0x%08h to 0x%04h got %s, expected %s", what, data, address,
                     response_text(error), response_text(expect_error)));
    end
  endtask

  // read with an OKAY response
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input string what);
    bit error;

    ahb_access(1'b0, address, 3'd2, 32'd0, data, error);
    if (error) fail($sformatf("%s: read of 0x%04h got ERROR", what, address));
  endtask

  // read and compare the bits under a mask
  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;

    reg_read(address, data, what);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
    end
  endtask
