// AHB-Lite host interface

module pe_host (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // register values and commands
  output logic [5:0]  cfg_dx,
  output logic        cfg_dy4,
  output logic [14:0] cfg_window_base,
  output logic [10:0] cfg_position_count,
  output logic [15:0] cfg_pilot_gain,
  output logic        cfg_pattern_write,
  output logic [9:0]  cfg_delay_window_start,
  output logic        cfg_window_write,
  output logic        cmd_map_clear,

  // map read port
  output logic        map_read_request,
  output logic [10:0] map_read_cell,
  input  logic        map_read_done,
  input  logic [31:0] map_read_data,

  // events and status
  input  logic        ev_pilot,
  input  logic        ev_pattern_error,
  input  logic        ev_missing,
  input  logic        ev_fifo_overflow,
  input  logic        ev_report_sent,
  input  logic        ev_report_dropped,
  input  logic        ev_invalid_report,
  input  logic        ev_block_summed,
  input  logic        ev_block_skipped,
  input  logic        ev_overrun,
  input  logic        ev_clear_done,
  input  logic        status_clear_busy,
  input  logic        status_engine_busy,
  input  logic        status_report_waiting,
  input  logic [4:0]  status_block_rows
);

  // word indices of the registers (address bits 6:2)
  localparam logic [4:0] INDEX_ID                 = 5'd0;
  localparam logic [4:0] INDEX_PATTERN            = 5'd1;
  localparam logic [4:0] INDEX_WINDOW_BASE        = 5'd2;
  localparam logic [4:0] INDEX_POSITION_COUNT     = 5'd3;
  localparam logic [4:0] INDEX_DELAY_WINDOW_START = 5'd4;
  localparam logic [4:0] INDEX_PILOT_GAIN         = 5'd5;
  localparam logic [4:0] INDEX_COMMAND            = 5'd6;
  localparam logic [4:0] INDEX_STATUS             = 5'd7;
  localparam logic [4:0] INDEX_IRQ_STATUS         = 5'd8;
  localparam logic [4:0] INDEX_IRQ_ENABLE         = 5'd9;
  localparam logic [4:0] INDEX_PILOT_COUNT        = 5'd16;
  localparam logic [4:0] INDEX_PATTERN_ERROR      = 5'd17;
  localparam logic [4:0] INDEX_MISSING            = 5'd18;
  localparam logic [4:0] INDEX_REPORT             = 5'd19;
  localparam logic [4:0] INDEX_REPORT_DROP        = 5'd20;
  localparam logic [4:0] INDEX_INVALID            = 5'd21;
  localparam logic [4:0] INDEX_BLOCK              = 5'd22;
  localparam logic [4:0] INDEX_BLOCK_SKIP         = 5'd23;
  localparam logic [4:0] INDEX_OVERRUN            = 5'd24;

  localparam logic [31:0] ID_VALUE = 32'h5045_0100;
  localparam int COUNTERS = 9;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_WRITE,
    STATE_CHECK,
    STATE_COMMIT,
    STATE_READ,
    STATE_MAP,
    STATE_DONE,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;
  state_t      accept_state;
  logic        data_phase;
  logic        orphan;
  logic        ready;
  logic        error;
  logic        ready_hold;
  logic        error_hold;
  logic        open_to_transfer;
  logic        start;
  logic        accept;
  logic [4:0]  register_index;
  logic [4:0]  address_index;
  logic        address_in_registers;
  logic        address_in_map;
  logic        register_exists;
  logic        register_writable;
  logic        register_checked;
  logic        dx_legal;
  logic        dy_legal;
  logic        count_legal;
  logic        value_legal;
  logic        write_checked;
  logic        write_unchecked;
  logic        write_pattern;
  logic        write_window_base;
  logic        write_position_count;
  logic        write_delay_window;
  logic        write_pilot_gain;
  logic        write_command;
  logic        map_clear_now;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        counter_clear;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_events;
  logic [6:0]  irq_clear;
  logic [2:0]  dy_field;
  logic [31:0] register_value;
  logic [15:0] counter   [COUNTERS];
  logic [1:0]  increment [COUNTERS];
  logic        unused_write_bits;

  assign unused_write_bits = ^{ahb_hwdata[31:16], ahb_htrans[0]};

  // decode the address phase
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_index = ahb_haddr[6:2];
  assign address_in_registers = (ahb_haddr[15:7] == 9'd0) & (ahb_haddr[1:0] == 2'd0);
  assign address_in_map = (ahb_haddr[15:13] == 3'b100) & (ahb_haddr[1:0] == 2'd0);

  always_comb begin
    register_exists = 1'b0;
    register_writable = 1'b0;
    register_checked = 1'b0;
    case (address_index)
      INDEX_ID,
      INDEX_STATUS,
      INDEX_PILOT_COUNT,
      INDEX_PATTERN_ERROR,
      INDEX_MISSING,
      INDEX_REPORT,
      INDEX_REPORT_DROP,
      INDEX_INVALID,
      INDEX_BLOCK,
      INDEX_BLOCK_SKIP,
      INDEX_OVERRUN: begin
        register_exists = 1'b1;
      end
      INDEX_PATTERN,
      INDEX_POSITION_COUNT: begin
        register_exists = 1'b1;
        register_writable = 1'b1;
        register_checked = 1'b1;
      end
      INDEX_WINDOW_BASE,
      INDEX_DELAY_WINDOW_START,
      INDEX_PILOT_GAIN,
      INDEX_COMMAND,
      INDEX_IRQ_STATUS,
      INDEX_IRQ_ENABLE: begin
        register_exists = 1'b1;
        register_writable = 1'b1;
      end
      default: begin
        register_exists = 1'b0;
      end
    endcase
  end

  // classify the transfer being accepted
  always_comb begin
    accept_state = STATE_ERROR_FIRST;
    if (ahb_hsize == 3'd2) begin
      if (address_in_map && !ahb_hwrite) begin
        accept_state = STATE_MAP;
      end else if (address_in_registers && register_exists) begin
        if (!ahb_hwrite) begin
          accept_state = STATE_READ;
        end else if (register_checked) begin
          accept_state = STATE_CHECK;
        end else if (register_writable) begin
          accept_state = STATE_WRITE;
        end
      end
    end
  end

  // The flag has no reset. It stays set across a fabric reset that catches a
  // data phase, so that the waiting master is answered with ERROR afterwards.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  // flag a data phase left over from before a reset
  assign orphan = data_phase & (state == STATE_IDLE);

  // check the written value
  assign dx_legal = (ahb_hwdata[5:0] >= 6'd3) & (ahb_hwdata[5:0] <= 6'd32);
  assign dy_legal = (ahb_hwdata[10:8] == 3'd2) | (ahb_hwdata[10:8] == 3'd4);
  assign count_legal = (ahb_hwdata[10:0] >= 11'd8) & (ahb_hwdata[10:0] <= 11'd1024);
  assign value_legal = (register_index == INDEX_PATTERN) ? (dx_legal & dy_legal) : count_legal;

  // A transfer starts in a cycle whose hreadyout is high.
  assign open_to_transfer = ((state == STATE_IDLE) & ~data_phase) | (state == STATE_WRITE) | (state == STATE_COMMIT) |
                            (state == STATE_DONE) | (state == STATE_ERROR_LAST);
  assign start = accept & open_to_transfer;

  // choose the next state
  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE: begin
        if (data_phase) begin
          state_next = STATE_ERROR_LAST;
        end else if (accept) begin
          state_next = accept_state;
        end
      end
      STATE_WRITE,
      STATE_COMMIT,
      STATE_DONE,
      STATE_ERROR_LAST: begin
        if (accept) begin
          state_next = accept_state;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_CHECK: begin
        // the value check decides, at the registers below
        state_next = STATE_CHECK;
      end
      STATE_READ: begin
        state_next = STATE_DONE;
      end
      STATE_MAP: begin
        if (map_read_done) begin
          state_next = STATE_DONE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_LAST;
      end
    endcase
  end

  // response of the next cycle without a new transfer
  always_comb begin
    ready_hold = 1'b1;
    error_hold = 1'b0;
    case (state)
      STATE_IDLE: begin
        error_hold = data_phase;
      end
      STATE_MAP: begin
        ready_hold = map_read_done;
      end
      STATE_ERROR_FIRST: begin
        error_hold = 1'b1;
      end
      default: begin
        ready_hold = 1'b1;
      end
    endcase
  end

  // Hold a map read back for one cycle behind a clear command, so that the
  // map unit sees the clear first and the read returns 0.
  assign map_clear_now = write_command & ahb_hwdata[0];

  // Register the state, the response and the address. The value check and
  // the address decode each meet the state only in the last multiplexer
  // before these registers, which keeps the AHB inputs a few gates from them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ready <= 1'b1;
      error <= 1'b0;
      register_index <= 5'd0;
      map_read_cell <= 11'd0;
      map_read_request <= 1'b0;
    end else begin
      if (state == STATE_CHECK) begin
        if (value_legal) begin
          state <= STATE_COMMIT;
        end else begin
          state <= STATE_ERROR_FIRST;
        end
        ready <= value_legal;
        error <= ~value_legal;
      end else begin
        state <= state_next;
        ready <= start ? (accept_state == STATE_WRITE) : ready_hold;
        error <= start ? (accept_state == STATE_ERROR_FIRST) : error_hold;
      end
      map_read_request <= ((start & (accept_state == STATE_MAP)) | ((state == STATE_MAP) & ~map_read_done)) & ~map_clear_now;
      if (accept) begin
        register_index <= address_index;
        map_read_cell <= ahb_haddr[12:2];
      end
      assert ((!map_read_done || state == STATE_MAP) !== 1'b0)
        else $error("map_read_done without a map read in progress");
    end
  end

  // Gate hreadyout with the reset itself, so that it is low during the reset
  // and already high in the first cycle after the release.
  assign ahb_hreadyout = rst_n & ready & ~orphan;
  assign ahb_hresp = error | (rst_n & orphan);

  // Decode the write strobes from registers alone, so that ahb_hwdata meets
  // no more than a load enable. A checked value is written in the last cycle
  // of its data phase, in which the master still holds ahb_hwdata, after the
  // check has chosen that state.
  assign write_checked = state == STATE_COMMIT;
  assign write_unchecked = state == STATE_WRITE;
  assign write_pattern = write_checked & (register_index == INDEX_PATTERN);
  assign write_position_count = write_checked & (register_index == INDEX_POSITION_COUNT);
  assign write_window_base = write_unchecked & (register_index == INDEX_WINDOW_BASE);
  assign write_delay_window = write_unchecked & (register_index == INDEX_DELAY_WINDOW_START);
  assign write_pilot_gain = write_unchecked & (register_index == INDEX_PILOT_GAIN);
  assign write_command = write_unchecked & (register_index == INDEX_COMMAND);
  assign write_irq_status = write_unchecked & (register_index == INDEX_IRQ_STATUS);
  assign write_irq_enable = write_unchecked & (register_index == INDEX_IRQ_ENABLE);

  // hold the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dx <= 6'd3;
      cfg_dy4 <= 1'b1;
      cfg_window_base <= 15'd0;
      cfg_position_count <= 11'd1024;
      cfg_pilot_gain <= 16'h8000;
      cfg_delay_window_start <= 10'd0;
      irq_enable <= 7'd0;
    end else begin
      if (write_pattern) begin
        cfg_dx <= ahb_hwdata[5:0];
        cfg_dy4 <= ahb_hwdata[10];
      end
      if (write_window_base) begin
        cfg_window_base <= ahb_hwdata[14:0];
      end
      if (write_position_count) begin
        cfg_position_count <= ahb_hwdata[10:0];
      end
      if (write_pilot_gain) begin
        cfg_pilot_gain <= ahb_hwdata[15:0];
      end
      if (write_delay_window) begin
        cfg_delay_window_start <= ahb_hwdata[9:0];
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[6:0];
      end
    end
  end

  // pulse with the new values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pattern_write <= 1'b0;
      cfg_window_write <= 1'b0;
      cmd_map_clear <= 1'b0;
    end else begin
      cfg_pattern_write <= write_pattern | write_window_base | write_position_count | write_pilot_gain;
      cfg_window_write <= write_delay_window;
      cmd_map_clear <= map_clear_now;
    end
  end

  // set interrupt bits, an event winning over a clear
  assign irq_events = {ev_fifo_overflow, ev_clear_done, ev_overrun, ev_pattern_error, ev_report_dropped, ev_block_skipped, ev_block_summed};
  assign irq_clear = write_irq_status ? ahb_hwdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 7'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Clear the counters one cycle after the COMMAND write, so that ahb_hwdata
  // drives one register rather than all 144 counter bits. The counters, at
  // word indices 16 and above, read as 0 in that cycle, and the clear still
  // wins over an event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_command & ahb_hwdata[1];
    end
  end

  // A FIFO overflow is counted as a missing pilot, and can meet a skipped
  // position in the same cycle, so the missing counter may step by two.
  assign increment[0] = {1'b0, ev_pilot};
  assign increment[1] = {1'b0, ev_pattern_error};
  assign increment[2] = {1'b0, ev_missing} + {1'b0, ev_fifo_overflow};
  assign increment[3] = {1'b0, ev_report_sent};
  assign increment[4] = {1'b0, ev_report_dropped};
  assign increment[5] = {1'b0, ev_invalid_report};
  assign increment[6] = {1'b0, ev_block_summed};
  assign increment[7] = {1'b0, ev_block_skipped};
  assign increment[8] = {1'b0, ev_overrun};

  // count events, saturating
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter[index]} + {15'd0, increment[index]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= 16'd0;
      end else if (counter_clear) begin
        counter[index] <= 16'd0;
      end else if (sum[16]) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= sum[15:0];
      end
    end
  end

  // select the register to read
  assign dy_field = cfg_dy4 ? 3'd4 : 3'd2;

  always_comb begin
    register_value = 32'd0;
    case (register_index)
      INDEX_ID:                 register_value = ID_VALUE;
      INDEX_PATTERN:            register_value = {21'd0, dy_field, 2'd0, cfg_dx};
      INDEX_WINDOW_BASE:        register_value = {17'd0, cfg_window_base};
      INDEX_POSITION_COUNT:     register_value = {21'd0, cfg_position_count};
      INDEX_DELAY_WINDOW_START: register_value = {22'd0, cfg_delay_window_start};
      INDEX_PILOT_GAIN:         register_value = {16'd0, cfg_pilot_gain};
      // A clear written in the previous cycle already reads as pending,
      // because the map unit shows it in STATUS one cycle later.
      INDEX_STATUS:             register_value = {24'd0, status_block_rows, status_report_waiting, status_engine_busy, status_clear_busy | cmd_map_clear};
      INDEX_IRQ_STATUS:         register_value = {25'd0, irq_status};
      INDEX_IRQ_ENABLE:         register_value = {25'd0, irq_enable};
      INDEX_PILOT_COUNT:        register_value = {16'd0, counter[0]};
      INDEX_PATTERN_ERROR:      register_value = {16'd0, counter[1]};
      INDEX_MISSING:            register_value = {16'd0, counter[2]};
      INDEX_REPORT:             register_value = {16'd0, counter[3]};
      INDEX_REPORT_DROP:        register_value = {16'd0, counter[4]};
      INDEX_INVALID:            register_value = {16'd0, counter[5]};
      INDEX_BLOCK:              register_value = {16'd0, counter[6]};
      INDEX_BLOCK_SKIP:         register_value = {16'd0, counter[7]};
      INDEX_OVERRUN:            register_value = {16'd0, counter[8]};
      default:                  register_value = 32'd0;
    endcase
  end

  // capture the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state == STATE_READ) begin
      ahb_hrdata <= (counter_clear && register_index[4]) ? 32'd0 : register_value;
    end else if ((state == STATE_MAP) && map_read_done) begin
      ahb_hrdata <= map_read_data;
    end
  end

endmodule
