diff --git a/model/make_cases.py b/model/make_cases.py
index 99a840f..8fed2a7 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -46,6 +46,7 @@ from palette_ep_model import (  # noqa: E402
     WRITE,
     END,
     COUNTERS,
+    ID_VALUE,
     PaletteModel,
     command,
     pilot_word,
@@ -459,7 +460,7 @@ def run_window(case):
     case.snapshot()
     case.read(REG_BLOCK_COUNT, 1)
     case.read(REG_DELAY_WINDOW_START, 1000)
-    case.read(REG_IRQ_STATUS, 0x3)
+    case.read(REG_IRQ_STATUS, 0x83)
     case.finish()
 
 
@@ -531,7 +532,7 @@ def run_map(case):
     case.settle()
     case.snapshot()
     case.read(REG_BLOCK_COUNT, 1)
-    case.read(REG_IRQ_STATUS, 0x21)
+    case.read(REG_IRQ_STATUS, 0xA1)
 
     # a clear with the engine idle, and reads during it
     case.write(REG_IRQ_STATUS, 0x21)
@@ -540,7 +541,7 @@ def run_map(case):
     case.read(MAP_BASE + 4 * (41 * 32 + 27), 0)
     case.settle()
     case.read(REG_STATUS, 0)
-    case.read(REG_IRQ_STATUS, 0x20)
+    case.read(REG_IRQ_STATUS, 0xA0)
     case.read(MAP_BASE, 0)
     case.finish()
 
@@ -583,7 +584,7 @@ def run_registers(case):
     case.settle()
 
     # reset values
-    case.read(REG_ID, 0x5045_0100)
+    case.read(REG_ID, ID_VALUE)
     case.read(REG_PATTERN, 0x0403)
     case.read(REG_WINDOW_BASE, 0)
     case.read(REG_POSITION_COUNT, 1024)
@@ -632,12 +633,12 @@ def run_registers(case):
     case.settle()
     for address in COUNTERS:
         case.read(address)
-    case.read(REG_IRQ_STATUS, 0x0A)
+    case.read(REG_IRQ_STATUS, 0x8A)
     case.write(REG_IRQ_ENABLE, 0x08)
     case.write(REG_IRQ_STATUS, 0x08)
-    case.read(REG_IRQ_STATUS, 0x02)
+    case.read(REG_IRQ_STATUS, 0x82)
     case.write(REG_IRQ_STATUS, 0x02)
-    case.read(REG_IRQ_STATUS, 0)
+    case.read(REG_IRQ_STATUS, 0x80)
     case.write(REG_COMMAND, 2)
     for address in COUNTERS:
         case.read(address, 0)
diff --git a/model/palette_ep_model.py b/model/palette_ep_model.py
index 401a25a..fae720d 100644
--- a/model/palette_ep_model.py
+++ b/model/palette_ep_model.py
@@ -34,7 +34,7 @@ MAP_TIME = 2048 * COMMAND_TIME
 SYNC_TIME = 1 << 40
 
 # registers
-ID_VALUE = 0x5045_0100
+ID_VALUE = 0x5045_0101
 REG_ID = 0x0000
 REG_PATTERN = 0x0004
 REG_WINDOW_BASE = 0x0008
@@ -76,7 +76,8 @@ IRQ_PATTERN_ERROR = 1 << 3
 IRQ_OVERRUN = 1 << 4
 IRQ_CLEAR_DONE = 1 << 5
 IRQ_FIFO_OVERFLOW = 1 << 6
-IRQ_ALL = 0x7F
+IRQ_REPORT_SENT = 1 << 7
+IRQ_ALL = 0xFF
 
 MARKER = 0xEC40
 MAP_CELLS = 2048
@@ -437,7 +438,7 @@ class PaletteModel:
             self.waiting = words
         else:
             self.words.extend(words)
-            self._count("report")
+            self._count("report", IRQ_REPORT_SENT)
 
         # Doppler block
         if report.valid:
@@ -637,7 +638,7 @@ class PaletteModel:
         self.hold = not ready
         if ready and self.waiting is not None:
             self.words.extend(self.waiting)
-            self._count("report")
+            self._count("report", IRQ_REPORT_SENT)
             self.waiting = None
 
     def sync(self):
diff --git a/rtl/pe_host.sv b/rtl/pe_host.sv
index 44959b7..b03740a 100644
--- a/rtl/pe_host.sv
+++ b/rtl/pe_host.sv
@@ -73,7 +73,7 @@ module pe_host (
   localparam logic [4:0] INDEX_BLOCK_SKIP         = 5'd23;
   localparam logic [4:0] INDEX_OVERRUN            = 5'd24;
 
-  localparam logic [31:0] ID_VALUE = 32'h5045_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5045_0101;
   localparam int COUNTERS = 9;
 
   typedef enum logic [3:0] {
@@ -123,10 +123,10 @@ module pe_host (
   logic        write_irq_status;
   logic        write_irq_enable;
   logic        counter_clear;
-  logic [6:0]  irq_status;
-  logic [6:0]  irq_enable;
-  logic [6:0]  irq_events;
-  logic [6:0]  irq_clear;
+  logic [7:0]  irq_status;
+  logic [7:0]  irq_enable;
+  logic [7:0]  irq_events;
+  logic [7:0]  irq_clear;
   logic [2:0]  dy_field;
   logic [31:0] register_value;
   logic [15:0] counter   [COUNTERS];
@@ -347,7 +347,7 @@ module pe_host (
       cfg_position_count <= 11'd1024;
       cfg_pilot_gain <= 16'h8000;
       cfg_delay_window_start <= 10'd0;
-      irq_enable <= 7'd0;
+      irq_enable <= 8'd0;
     end else begin
       if (write_pattern) begin
         cfg_dx <= ahb_hwdata[5:0];
@@ -366,7 +366,7 @@ module pe_host (
         cfg_delay_window_start <= ahb_hwdata[9:0];
       end
       if (write_irq_enable) begin
-        irq_enable <= ahb_hwdata[6:0];
+        irq_enable <= ahb_hwdata[7:0];
       end
     end
   end
@@ -385,12 +385,12 @@ module pe_host (
   end
 
   // set interrupt bits, an event winning over a clear
-  assign irq_events = {ev_fifo_overflow, ev_clear_done, ev_overrun, ev_pattern_error, ev_report_dropped, ev_block_skipped, ev_block_summed};
-  assign irq_clear = write_irq_status ? ahb_hwdata[6:0] : 7'd0;
+  assign irq_events = {ev_report_sent, ev_fifo_overflow, ev_clear_done, ev_overrun, ev_pattern_error, ev_report_dropped, ev_block_skipped, ev_block_summed};
+  assign irq_clear = write_irq_status ? ahb_hwdata[7:0] : 8'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 7'd0;
+      irq_status <= 8'd0;
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
@@ -456,8 +456,8 @@ module pe_host (
       // A clear written in the previous cycle already reads as pending,
       // because the map unit shows it in STATUS one cycle later.
       INDEX_STATUS:             register_value = {24'd0, status_block_rows, status_report_waiting, status_engine_busy, status_clear_busy | cmd_map_clear};
-      INDEX_IRQ_STATUS:         register_value = {25'd0, irq_status};
-      INDEX_IRQ_ENABLE:         register_value = {25'd0, irq_enable};
+      INDEX_IRQ_STATUS:         register_value = {24'd0, irq_status};
+      INDEX_IRQ_ENABLE:         register_value = {24'd0, irq_enable};
       INDEX_PILOT_COUNT:        register_value = {16'd0, counter[0]};
       INDEX_PATTERN_ERROR:      register_value = {16'd0, counter[1]};
       INDEX_MISSING:            register_value = {16'd0, counter[2]};
diff --git a/tb/palette_ep_tb.sv b/tb/palette_ep_tb.sv
index a1e52f9..035b8be 100644
--- a/tb/palette_ep_tb.sv
+++ b/tb/palette_ep_tb.sv
@@ -24,7 +24,7 @@ module palette_ep_tb;
   localparam logic [15:0] ADDR_OVERRUN_COUNT       = 16'h0060;
   localparam logic [15:0] ADDR_MAP                 = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5045_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5045_0101;
 
   // clocks
   localparam real SAMPLE_PERIOD = 18.084;
diff --git a/tb/palette_ep_tb_case.svh b/tb/palette_ep_tb_case.svh
index 59a4baf..5e87a4c 100644
--- a/tb/palette_ep_tb_case.svh
+++ b/tb/palette_ep_tb_case.svh
@@ -50,7 +50,7 @@
     real sample_cycles = 0.0;
     real fabric_cycles = 0.0;
 
-    base = {"tests/cases/", name};
+    base = {"build/stepping/src/tests/cases/", name};
     foreach (stim[i]) stim[i] = '1;
     foreach (report_words[i]) report_words[i] = '1;
     foreach (map_words[i]) map_words[i] = '1;
diff --git a/tb/palette_ep_tb_directed.svh b/tb/palette_ep_tb_directed.svh
index 7293aac..f49eb8e 100644
--- a/tb/palette_ep_tb_directed.svh
+++ b/tb/palette_ep_tb_directed.svh
@@ -269,10 +269,10 @@
     fork
       pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
       pilots_during_reset(pulses_before);
-      access_after_release(1'b1, ADDR_IRQ_ENABLE, 32'h0000_007F, unused_data);
+      access_after_release(1'b1, ADDR_IRQ_ENABLE, 32'h0000_00FF, unused_data);
     join
     wait_release();
-    reg_expect(ADDR_IRQ_ENABLE, 32'h7F, '1, "write in the first cycle after the fabric reset");
+    reg_expect(ADDR_IRQ_ENABLE, 32'hFF, '1, "write in the first cycle after the fabric reset");
     reg_write(ADDR_IRQ_ENABLE, 32'd0, 1'b0, "IRQ_ENABLE");
     expect_reset_configuration("configuration after a fabric reset");
     expect_counters(0, 0, 0, 0, 0, "pilots presented during the fabric reset");
@@ -549,7 +549,7 @@
     legal_values(ADDR_POSITION_COUNT, '{32'd8, 32'd513, 32'd1023, 32'd1024});
     legal_values(ADDR_DELAY_WINDOW_START, '{32'h0000_03FF, 32'h0000_0155, 32'h0000_0001, 32'h0000_0000});
     legal_values(ADDR_PILOT_GAIN, '{32'h0000_FFFF, 32'h0000_0001, 32'h0000_0000, 32'h0000_8000});
-    legal_values(ADDR_IRQ_ENABLE, '{32'h0000_007F, 32'h0000_002A, 32'h0000_0055, 32'h0000_0000});
+    legal_values(ADDR_IRQ_ENABLE, '{32'h0000_00FF, 32'h0000_00AA, 32'h0000_0055, 32'h0000_0000});
 
     // illegal values are refused
     foreach (illegal_dx[i]) begin
@@ -570,7 +570,7 @@
     reserved_bits(ADDR_POSITION_COUNT, 32'hFFFF_F900, 32'h0000_07FF, 32'd1024);
     reserved_bits(ADDR_DELAY_WINDOW_START, 32'hFFFF_FCAB, 32'h0000_03FF, 32'd0);
     reserved_bits(ADDR_PILOT_GAIN, 32'hFFFF_4000, 32'h0000_FFFF, 32'h0000_8000);
-    reserved_bits(ADDR_IRQ_ENABLE, 32'hFFFF_FF81, 32'h0000_007F, 32'd0);
+    reserved_bits(ADDR_IRQ_ENABLE, 32'hFFFF_FF81, 32'h0000_00FF, 32'd0);
     note("registers: legal values read back, illegal values refused");
   endtask
 
@@ -681,7 +681,7 @@
     if (seen_irq !== 1'b0) fail("irq is high after IRQ_STATUS was cleared");
 
     // map clear done
-    reg_write(ADDR_IRQ_STATUS, 32'h7F, 1'b0, "IRQ_STATUS clear all");
+    reg_write(ADDR_IRQ_STATUS, 32'hFF, 1'b0, "IRQ_STATUS clear all");
     reg_expect(ADDR_IRQ_STATUS, 32'h00, '1, "IRQ_STATUS after clearing every bit");
     reg_write(ADDR_IRQ_ENABLE, 32'h20, 1'b0, "IRQ_ENABLE");
     reg_write(ADDR_COMMAND, 32'h01, 1'b0, "map clear");
@@ -922,6 +922,315 @@
     note($sformatf("registers: %0d blocks skipped and counted", LONG_SKIPS));
   endtask
 
+  // Report interrupt (IRQ_STATUS bit 7). A start pilot at carrier 12 has no phase at Dy 4, so the
+  // bench's symbols are closed by the next start, and each start releases one closed report that
+  // is not valid.
+  int next_symbol = 0;
+  int open_symbol = -1;
+
+  task automatic start_symbol(input int carrier, input bit report_arrives = 1'b1, input bit at_once = 1'b0);
+    if (open_symbol >= 0 && report_arrives) expect_directed(open_symbol, 4, 1'b1, 1'b1);
+    if (at_once) begin
+      drive_pilot(pilot_command(carrier, 1'b1));
+    end else begin
+      present_pilot(pilot_command(carrier, 1'b1));
+    end
+    open_symbol = next_symbol;
+    next_symbol++;
+  endtask
+
+  // pilots of the open symbol at the full rate until the current reset pulse ends
+  task automatic pilots_until_pulse_ends(input int first, input int pulses_before);
+    int position = first;
+
+    while (reset_pulses_ended == pulses_before) begin
+      if (position > 1016) fail("the symbol ended before the reset pulse did");
+      present_pilot(pilot_command(3 * position, 1'b0));
+      position += 4;
+    end
+  endtask
+
+  task automatic wait_last_word(input string what);
+    int waited = 0;
+
+    while (rx_word == 0 || rx_word != rx_taps || seen_echo_valid !== 1'b1) begin
+      @(fabric_tick);
+      waited++;
+      if (waited > 20_000) fail($sformatf("%s: no last word came to wait on the stream", what));
+    end
+  endtask
+
+  // take the held last word at the edge after next
+  task automatic take_last_word(input string what);
+    last_word_edge = fabric_cycle + 2;
+    while (rx_word != 0) @(fabric_tick);
+    if (report_end_cycle != last_word_edge) fail($sformatf("%s: last word taken at the wrong edge", what));
+    last_word_edge = -1;
+  endtask
+
+  // The report event (REPORT_COUNT and IRQ_STATUS bit 7) comes at the second edge after the one that
+  // takes the last word of a report.
+  localparam int REPORT_EVENT_DELAY = 2;
+
+  // A write whose data phase ends offset cycles before the report event of the held last word. The
+  // write has no wait state, so its data phase ends at the edge after its address phase.
+  task automatic write_against_report_event(input logic [15:0] address, input logic [31:0] data, input int offset,
+                                            input string what);
+    longint data_edge;
+
+    ahb_acquire();
+    @(fabric_tick);
+    data_edge = fabric_cycle + 8;
+    last_word_edge = data_edge + offset - REPORT_EVENT_DELAY;
+    while (fabric_cycle < data_edge - 2) @(fabric_tick);
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_haddr <= address;
+    ahb_hwrite <= 1'b1;
+    ahb_hsize <= 3'd2;
+    @(fabric_tick);
+    if (seen_hready !== 1'b1) fail($sformatf("%s: address phase not taken", what));
+    ahb_hwdata <= data;
+    ahb_hsel <= 1'b0;
+    ahb_htrans <= 2'b00;
+    ahb_hwrite <= 1'b0;
+    @(fabric_tick);
+    if (fabric_cycle != data_edge || seen_hready !== 1'b1 || seen_hresp !== 1'b0) begin
+      fail($sformatf("%s: write did not end without a wait state", what));
+    end
+    ahb_release();
+    while (rx_word != 0) @(fabric_tick);
+    if (report_end_cycle != last_word_edge) fail($sformatf("%s: last word taken at the wrong edge", what));
+    last_word_edge = -1;
+    repeat (REPORT_EVENT_DELAY) @(fabric_tick);
+  endtask
+
+  // a write whose address phase is taken at the first fabric_clk edge after sample_rst_n rises
+  task automatic write_at_sample_release(input logic [15:0] address, input logic [31:0] data);
+    ahb_acquire();
+    if (sample_rst_n) fail("the sample reset ended before the write was ready");
+    @(posedge sample_rst_n);
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_haddr <= address;
+    ahb_hwrite <= 1'b1;
+    ahb_hsize <= 3'd2;
+    @(fabric_tick);
+    if (seen_hready !== 1'b1) fail("write in the first cycle after the sample reset was not taken");
+    ahb_hwdata <= data;
+    ahb_hsel <= 1'b0;
+    ahb_htrans <= 2'b00;
+    ahb_hwrite <= 1'b0;
+    do @(fabric_tick); while (seen_hready !== 1'b1);
+    if (seen_hresp !== 1'b0) fail("write in the first cycle after the sample reset got ERROR");
+    ahb_release();
+  endtask
+
+  task automatic wait_register(input logic [15:0] address, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    int waited = 0;
+
+    forever begin
+      reg_read(address, data, what);
+      if (data == value) break;
+      repeat (16) @(fabric_tick);
+      waited += 20;
+      if (waited > 20_000) fail($sformatf("%s: 0x%04h stayed 0x%08h", what, address, data));
+    end
+  endtask
+
+  task automatic expect_irq(input logic level, input string what);
+    repeat (2) @(fabric_tick);
+    repeat (4) begin
+      @(fabric_tick);
+      if (seen_irq !== level) fail($sformatf("%s: irq is %b", what, seen_irq));
+    end
+  endtask
+
+  task automatic check_report_interrupt();
+    logic [31:0] counts [5];
+    logic [31:0] unused_data;
+    int pulses_before;
+
+    pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
+    wait_release();
+    wait_status_clear(32'h1, 1000, "map clear after reset");
+    compare_mode = COMPARE_DIRECTED;
+    next_symbol = 0;
+    open_symbol = -1;
+    reg_write(ADDR_IRQ_STATUS, 32'hFF, 1'b0, "IRQ_STATUS clear all");
+    reg_expect(ADDR_IRQ_STATUS, 32'h00, '1, "IRQ_STATUS after clearing every bit");
+    ready_policy = READY_BEFORE_LAST;
+
+    // set by the last word of a report and by nothing before it
+    start_symbol(12);
+    pilot_gap(40);
+    start_symbol(12);
+    finish_pilots();
+    wait_last_word("first report");
+    repeat (20) @(fabric_tick);
+    reg_expect(ADDR_IRQ_STATUS, 32'h00, 32'h80, "IRQ_STATUS bit 7 with the last word of a report held");
+    reg_expect(ADDR_REPORT_COUNT, 32'd0, '1, "REPORT_COUNT with the last word held");
+    take_last_word("first report");
+    reg_expect(ADDR_IRQ_STATUS, 32'h80, 32'h80, "IRQ_STATUS bit 7 after the last word");
+    reg_expect(ADDR_REPORT_COUNT, 32'd1, '1, "REPORT_COUNT after the last word");
+    note("registers: IRQ_STATUS bit 7 set by the last word of a report");
+
+    // irq through bit 7 alone
+    reg_write(ADDR_IRQ_STATUS, 32'h7F, 1'b0, "IRQ_STATUS clear bits 6 to 0");
+    reg_expect(ADDR_IRQ_STATUS, 32'h80, '1, "IRQ_STATUS after clearing bits 6 to 0");
+    reg_write(ADDR_IRQ_ENABLE, 32'h7F, 1'b0, "IRQ_ENABLE");
+    expect_irq(1'b0, "bit 7 set, bits 6 to 0 enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'h80, 1'b0, "IRQ_ENABLE");
+    expect_irq(1'b1, "bit 7 set and enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'h00, 1'b0, "IRQ_ENABLE");
+    expect_irq(1'b0, "bit 7 set, IRQ_ENABLE clear");
+    reg_write(ADDR_IRQ_ENABLE, 32'hFF, 1'b0, "IRQ_ENABLE");
+    reg_expect(ADDR_IRQ_ENABLE, 32'hFF, '1, "IRQ_ENABLE with every bit");
+    expect_irq(1'b1, "bit 7 set, every bit enabled");
+    reg_write(ADDR_IRQ_STATUS, 32'h00, 1'b0, "IRQ_STATUS write of zero");
+    reg_expect(ADDR_IRQ_STATUS, 32'h80, '1, "IRQ_STATUS bit 7 after writing zero");
+    reg_write(ADDR_IRQ_STATUS, 32'h80, 1'b0, "IRQ_STATUS write of one to bit 7");
+    reg_expect(ADDR_IRQ_STATUS, 32'h00, '1, "IRQ_STATUS after writing one to bit 7");
+    expect_irq(1'b0, "bit 7 cleared");
+    reg_write(ADDR_IRQ_ENABLE, 32'h80, 1'b0, "IRQ_ENABLE");
+    note("registers: irq follows bit 7 and its enable");
+
+    // a dropped report sets bit 2, and bit 7 waits for the report on the stream
+    start_symbol(12);
+    finish_pilots();
+    wait_last_word("report ahead of a dropped one");
+    start_symbol(12, 1'b0);
+    finish_pilots();
+    wait_register(ADDR_REPORT_DROP_COUNT, 32'd1, "report dropped behind a held last word");
+    reg_expect(ADDR_IRQ_STATUS, 32'h04, 32'h84, "IRQ_STATUS after a dropped report");
+    expect_irq(1'b0, "dropped report, bit 7 enabled");
+    take_last_word("report ahead of a dropped one");
+    reg_expect(ADDR_IRQ_STATUS, 32'h84, 32'h84, "IRQ_STATUS after the held report");
+    reg_expect(ADDR_REPORT_COUNT, 32'd2, '1, "REPORT_COUNT after a sent and a dropped report");
+    expect_irq(1'b1, "report sent, bit 7 enabled");
+    note("registers: a dropped report leaves bit 7 clear");
+
+    // the report event one cycle before a write of 1, in its cycle and one cycle after it
+    for (int offset = -1; offset <= 1; offset++) begin
+      reg_write(ADDR_IRQ_STATUS, 32'h80, 1'b0, "IRQ_STATUS write of one to bit 7");
+      reg_expect(ADDR_IRQ_STATUS, 32'h00, 32'h80, "IRQ_STATUS bit 7 before the race");
+      start_symbol(12);
+      finish_pilots();
+      wait_last_word("report against a clear");
+      write_against_report_event(ADDR_IRQ_STATUS, 32'h80, offset, "clear against a report");
+      reg_expect(ADDR_IRQ_STATUS, offset >= 0 ? 32'h80 : 32'h00, 32'h80,
+                 $sformatf("IRQ_STATUS bit 7, report event %0d cycle(s) after the clear", offset));
+      reg_expect(ADDR_REPORT_COUNT, 32'(4 + offset), '1, "REPORT_COUNT after a report against a clear");
+      expect_irq(offset >= 0, "report against a clear, bit 7 enabled");
+    end
+    note("registers: the report event wins over a clear of bit 7 in its cycle");
+
+    // a counter clear around the report event leaves bit 7 set
+    for (int offset = -1; offset <= 3; offset++) begin
+      reg_write(ADDR_IRQ_STATUS, 32'h80, 1'b0, "IRQ_STATUS write of one to bit 7");
+      start_symbol(12);
+      finish_pilots();
+      wait_last_word("report against a counter clear");
+      write_against_report_event(ADDR_COMMAND, 32'h2, offset, "counter clear against a report");
+      reg_expect(ADDR_IRQ_STATUS, 32'h80, 32'h80,
+                 $sformatf("IRQ_STATUS bit 7, report event %0d cycle(s) after a counter clear", offset));
+      reg_read(ADDR_REPORT_COUNT, counts[offset + 1], "REPORT_COUNT after a counter clear");
+    end
+    foreach (counts[i]) begin
+      if (counts[i] > 32'd1 || (i > 0 && counts[i] < counts[i - 1]) || counts[0] != 32'd0 || counts[4] != 32'd1) begin
+        fail($sformatf("REPORT_COUNT %0d, %0d, %0d, %0d, %0d with the report event -1 to 3 cycles after a counter clear",
+                       counts[0], counts[1], counts[2], counts[3], counts[4]));
+      end
+    end
+    note($sformatf("registers: bit 7 set around a counter clear, REPORT_COUNT %0d %0d %0d %0d %0d", counts[0],
+                   counts[1], counts[2], counts[3], counts[4]));
+
+    // fabric reset alone, with a report's last word held and a symbol's pilots arriving
+    expect_irq(1'b1, "bit 7 set and enabled before the fabric reset");
+    pulses_before = reset_pulses_ended;
+    fork
+      begin
+        start_symbol(0);
+        pilots_until_pulse_ends(4, pulses_before);
+        finish_pilots();
+      end
+      begin
+        wait_last_word("report held over the fabric reset");
+        repeat (16) @(sample_tick);
+        pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
+      end
+      access_after_release(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0080, unused_data);
+    join
+    wait_release();
+    ready_policy = READY_HIGH;
+    next_symbol = 0;
+    open_symbol = -1;
+    repeat (100) @(fabric_tick);
+    if (rx_word != 0) fail("a report cut by the fabric reset went on after it");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h80, '1, "IRQ_ENABLE written in the first cycle after the fabric reset");
+    reg_expect(ADDR_IRQ_STATUS, 32'h00, 32'h80, "IRQ_STATUS bit 7 after the fabric reset");
+    reg_expect(ADDR_REPORT_COUNT, 32'd0, '1, "REPORT_COUNT after the fabric reset");
+    expect_irq(1'b0, "after the fabric reset, bit 7 enabled");
+    start_symbol(12);
+    pilot_gap(40);
+    start_symbol(12);
+    finish_pilots();
+    wait_directed_reports("first report after the fabric reset");
+    reg_expect(ADDR_IRQ_STATUS, 32'h80, 32'h80, "IRQ_STATUS bit 7 after the first report after the fabric reset");
+    reg_expect(ADDR_REPORT_COUNT, 32'd1, '1, "REPORT_COUNT after the first report after the fabric reset");
+    expect_irq(1'b1, "first report after the fabric reset, bit 7 enabled");
+    note("registers: the fabric reset clears bit 7 and its enable, and loses the report it cuts");
+
+    // sample reset alone, with a report's last word held and a symbol's pilots arriving
+    ready_policy = READY_BEFORE_LAST;
+    pulses_before = reset_pulses_ended;
+    fork
+      begin
+        start_symbol(0);
+        pilots_until_pulse_ends(4, pulses_before);
+        while (sample_edges_since_release < 2) @(sample_tick);
+        if (sample_edges_since_release != 2) fail("missed the first sample_clk cycle after the sample reset");
+        start_symbol(0, 1'b0, 1'b1);
+        pilot_gap(1);
+      end
+      begin
+        wait_last_word("report held over the sample reset");
+        repeat (16) @(sample_tick);
+        pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
+      end
+      begin
+        while (sample_rst_n) @(fabric_tick);
+        fork
+          while (!sample_rst_n) begin
+            @(fabric_tick);
+            if (seen_irq !== 1'b1) fail("irq fell during the sample reset");
+          end
+        join_none
+        reg_expect(ADDR_IRQ_STATUS, 32'h80, 32'h80, "IRQ_STATUS bit 7 during the sample reset");
+        reg_expect(ADDR_IRQ_ENABLE, 32'h80, '1, "IRQ_ENABLE during the sample reset");
+        write_at_sample_release(ADDR_IRQ_STATUS, 32'h80);
+      end
+    join
+    wait_release();
+    wait_register(ADDR_REPORT_DROP_COUNT, 32'd1, "report of the symbol cut by the sample reset");
+    reg_expect(ADDR_IRQ_STATUS, 32'h04, 32'h84, "IRQ_STATUS after a clear in the first cycle after the sample reset");
+    expect_irq(1'b0, "bit 7 cleared after the sample reset");
+    take_last_word("report held over the sample reset");
+    reg_expect(ADDR_IRQ_STATUS, 32'h84, 32'h84, "IRQ_STATUS after the report held over the sample reset");
+    reg_expect(ADDR_REPORT_COUNT, 32'd2, '1, "REPORT_COUNT after the report held over the sample reset");
+    expect_irq(1'b1, "report held over the sample reset, bit 7 enabled");
+    ready_policy = READY_HIGH;
+    start_symbol(12);
+    finish_pilots();
+    wait_directed_reports("symbol opened in the first cycle after the sample reset");
+    reg_expect(ADDR_REPORT_COUNT, 32'd3, '1, "REPORT_COUNT after the symbol opened after the sample reset");
+    reg_write(ADDR_IRQ_STATUS, 32'hFF, 1'b0, "IRQ_STATUS clear all");
+    reg_write(ADDR_IRQ_ENABLE, 32'h00, 1'b0, "IRQ_ENABLE");
+    expect_irq(1'b0, "IRQ_STATUS and IRQ_ENABLE clear");
+    note("registers: the sample reset keeps bit 7, its enable and the report on the stream");
+  endtask
+
   task automatic run_registers();
     compare_mode = COMPARE_DIRECTED;
     tracking = 1'b0;
@@ -932,6 +1241,7 @@
     check_counters();
     check_overruns();
     check_long_counters();
+    check_report_interrupt();
 
     // the case from a fresh reset
     pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
diff --git a/tb/palette_ep_tb_stream.svh b/tb/palette_ep_tb_stream.svh
index 83beb7e..623caaf 100644
--- a/tb/palette_ep_tb_stream.svh
+++ b/tb/palette_ep_tb_stream.svh
@@ -1,16 +1,20 @@
 // Echo stream checks and report comparison
 
-  typedef enum int {READY_HIGH, READY_HELD, READY_RANDOM} ready_policy_t;
+  typedef enum int {READY_HIGH, READY_HELD, READY_RANDOM, READY_BEFORE_LAST} ready_policy_t;
   typedef enum int {COMPARE_CASE, COMPARE_DIRECTED, COMPARE_FORMAT} compare_mode_t;
   typedef enum int {RULE_EXACT, RULE_NOT_VALID, RULE_LOOSE} report_rule_t;
 
   ready_policy_t ready_policy = READY_HIGH;
   int ready_percent = 60;
 
+  // READY_BEFORE_LAST takes every word but the last of a report, which waits for this edge
+  longint last_word_edge = -1;
+
   task automatic drive_echo_ready();
     case (ready_policy)
       READY_HIGH: echo_ready <= 1'b1;
       READY_HELD: echo_ready <= 1'b0;
+      READY_BEFORE_LAST: echo_ready <= rx_word == 0 || rx_word != rx_taps || fabric_cycle + 1 == last_word_edge;
       default:    echo_ready <= ($urandom_range(99) < ready_percent);
     endcase
   endtask
@@ -36,6 +40,7 @@
   bit            rx_tap_seen = 1'b0;
   bit            rx_empty_seen = 1'b0;
   int            reports_received = 0;
+  longint        report_end_cycle = -1;
   int            reports_dropped = 0;
   bit            drops_allowed = 1'b0;
 
@@ -233,6 +238,7 @@
     string text;
 
     reports_received++;
+    report_end_cycle = fabric_cycle;
     text = $sformatf("report of symbol %0d", rx_header[15:0]);
     if (rx_header[32] !== 1'b1) text = {text, ", not valid"};
     if (rx_header[33] === 1'b1) text = {text, ", closed"};
diff --git a/tests/cases/errors.stim.hex b/tests/cases/errors.stim.hex
index 08ad330..6adfa31 100644
--- a/tests/cases/errors.stim.hex
+++ b/tests/cases/errors.stim.hex
@@ -8803,7 +8803,7 @@
 400200540000001b
 4002005c00000003
 4002005800000000
-400200200000000a
+400200200000008a
 4002001c00000008
 5000000000000000
 0000000000000000
diff --git a/tests/cases/map.stim.hex b/tests/cases/map.stim.hex
index 027364a..00c480b 100644
--- a/tests/cases/map.stim.hex
+++ b/tests/cases/map.stim.hex
@@ -17455,14 +17455,14 @@
 5000000000000000
 6000000000000000
 4002005800000001
-4002002000000021
+40020020000000a1
 3000002000000021
 3000001800000001
 4002001c00000001
 400294ec00000000
 5000000000000000
 4002001c00000000
-4002002000000020
+40020020000000a0
 4002800000000000
 5000000000000000
 0000000000000000
diff --git a/tests/cases/registers.stim.hex b/tests/cases/registers.stim.hex
index 12fa83c..b0978ed 100644
--- a/tests/cases/registers.stim.hex
+++ b/tests/cases/registers.stim.hex
@@ -1,5 +1,5 @@
 5000000000000000
-4002000050450100
+4002000050450101
 4002000400000403
 4002000800000000
 4002000c00000400
@@ -335,12 +335,12 @@
 4002005800000000
 4002005c00000001
 4002006000000000
-400200200000000a
+400200200000008a
 3000002400000008
 3000002000000008
-4002002000000002
+4002002000000082
 3000002000000002
-4002002000000000
+4002002000000080
 3000001800000002
 4002004000000000
 4002004400000000
diff --git a/tests/cases/window.stim.hex b/tests/cases/window.stim.hex
index 4b6a26f..fc2a5ae 100644
--- a/tests/cases/window.stim.hex
+++ b/tests/cases/window.stim.hex
@@ -3828,6 +3828,6 @@
 6000000000000000
 4002005800000001
 40020010000003e8
-4002002000000003
+4002002000000083
 5000000000000000
 0000000000000000
diff --git a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
index 0c3171a..26c0966 100644
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -244,7 +244,7 @@ module four_state_tb;
 
     // configure a part-filled window
     ahb_read(16'h0000, value);
-    if (value !== 32'h5045_0100) begin
+    if (value !== 32'h5045_0101) begin
       fail($sformatf("ID reads %h", value));
     end
     ahb_write(16'h0004, 32'((DY << 8) | DX));
diff --git a/tests/unit/host/host_tb.sv b/tests/unit/host/host_tb.sv
index 8c1f3be..35189cf 100644
--- a/tests/unit/host/host_tb.sv
+++ b/tests/unit/host/host_tb.sv
@@ -345,7 +345,7 @@ module host_tb;
       expected_value[index] = 32'd0;
       index_exists[index] = (index <= 9) || (index >= 16 && index <= 24);
     end
-    expected_value[0] = 32'h5045_0100;
+    expected_value[0] = 32'h5045_0101;
     expected_value[1] = 32'h0000_0403;
     expected_value[3] = 32'd1024;
     expected_value[5] = 32'h0000_8000;
@@ -395,7 +395,7 @@ module host_tb;
     steps[6] = int'(mask[EV_BLOCK_SUMMED]);
     steps[7] = int'(mask[EV_BLOCK_SKIPPED]);
     steps[8] = int'(mask[EV_OVERRUN]);
-    expected_value[8] = expected_value[8] | {25'd0, irq_bits(mask)};
+    expected_value[8] = expected_value[8] | {24'd0, irq_bits(mask)};
     for (int index = 0; index < 9; index++) begin
       expected_counter[index] = expected_counter[index] + steps[index] * count;
       if (expected_counter[index] > 65535) begin
@@ -404,8 +404,8 @@ module host_tb;
     end
   endtask
 
-  function automatic logic [6:0] irq_bits(input logic [10:0] mask);
-    irq_bits = {mask[EV_FIFO_OVERFLOW], mask[EV_CLEAR_DONE], mask[EV_OVERRUN], mask[EV_PATTERN_ERROR],
+  function automatic logic [7:0] irq_bits(input logic [10:0] mask);
+    irq_bits = {mask[EV_REPORT_SENT], mask[EV_FIFO_OVERFLOW], mask[EV_CLEAR_DONE], mask[EV_OVERRUN], mask[EV_PATTERN_ERROR],
                 mask[EV_REPORT_DROPPED], mask[EV_BLOCK_SKIPPED], mask[EV_BLOCK_SUMMED]};
   endfunction
 
@@ -436,7 +436,7 @@ module host_tb;
     check(!ahb_hreadyout, "hreadyout high during reset");
     rst_n = 1'b1;
     release_cycle = cycle;
-    add_read(ADDRESS_ID, 32'h5045_0100);
+    add_read(ADDRESS_ID, 32'h5045_0101);
     run_transfers();
     check(slot_accept[0] == release_cycle + 1, "transfer in the first cycle after the release was not accepted");
     check_config();
@@ -464,7 +464,7 @@ module host_tb;
     expected_value[3] = 32'd8;
     expected_value[5] = 32'h0000_1234;
     expected_value[4] = 32'h0000_03FF;
-    expected_value[9] = 32'h0000_007F;
+    expected_value[9] = 32'h0000_00FF;
     idle(1);
     check(pattern_pulses == pulses_before + 4, $sformatf("%0d pattern pulses for 4 writes", pattern_pulses - pulses_before));
     check(window_pulses == 1, $sformatf("%0d window pulses for 1 write", window_pulses));
@@ -662,6 +662,23 @@ module host_tb;
     read_all_registers();
     hold_events(11'h7FF, 3);
     read_all_registers();
+
+    // report event with REPORT_COUNT saturated, then in the cycle of a counter clear
+    $display("[host] IRQ_STATUS bit 7 with REPORT_COUNT saturated and cleared");
+    add_write(ADDRESS_IRQ_STATUS, 32'h0000_00FF);
+    run_transfers();
+    expected_value[8] = 32'd0;
+    hold_events(11'd1 << EV_REPORT_SENT, 1);
+    read_all_registers();
+    add_write(ADDRESS_IRQ_STATUS, 32'h0000_00FF);
+    add_write(ADDRESS_COMMAND, 32'h0000_0002);
+    add_transfer(ADDRESS_PILOT_GAIN, 1'b0, 3'd2, 32'd0, 1'b0, 1'b0, 11'd1 << EV_REPORT_SENT);
+    run_transfers();
+    for (int index = 0; index < 9; index++) begin
+      expected_counter[index] = 0;
+    end
+    expected_value[8] = {24'd0, irq_bits(11'd1 << EV_REPORT_SENT)};
+    read_all_registers();
     add_write(ADDRESS_COMMAND, 32'h0000_0002);
     run_transfers();
     for (int index = 0; index < 9; index++) begin
@@ -672,20 +689,20 @@ module host_tb;
 
     // interrupt status and enable
     $display("[host] IRQ_STATUS, IRQ_ENABLE and irq");
-    add_write(ADDRESS_IRQ_STATUS, 32'h0000_007F);
+    add_write(ADDRESS_IRQ_STATUS, 32'h0000_00FF);
     add_read(ADDRESS_IRQ_STATUS, 32'h0000_0000);
     run_transfers();
     for (int bit_index = 0; bit_index < 11; bit_index++) begin
-      add_write(ADDRESS_IRQ_STATUS, 32'h0000_007F);
+      add_write(ADDRESS_IRQ_STATUS, 32'h0000_00FF);
       run_transfers();
       hold_events(11'(1 << bit_index), 1);
-      add_read(ADDRESS_IRQ_STATUS, {25'd0, irq_bits(11'(1 << bit_index))});
+      add_read(ADDRESS_IRQ_STATUS, {24'd0, irq_bits(11'(1 << bit_index))});
       run_transfers();
       idle(2);
       check(!irq, "irq raised with IRQ_ENABLE clear");
     end
     expected_value[8] = 32'd0;
-    add_write(ADDRESS_IRQ_STATUS, 32'h0000_007F);
+    add_write(ADDRESS_IRQ_STATUS, 32'h0000_00FF);
     add_write(ADDRESS_IRQ_ENABLE, 32'h0000_0010);
     run_transfers();
     hold_events(11'd1 << EV_BLOCK_SUMMED, 1);
@@ -708,7 +725,7 @@ module host_tb;
     // event wins over a write of 1 in the same cycle
     $display("[host] IRQ_STATUS event against a clear");
     hold_events(11'h7FF, 1);
-    add_transfer(ADDRESS_IRQ_STATUS, 1'b1, 3'd2, 32'h0000_007F, 1'b0, 1'b0, 11'd1 << EV_OVERRUN);
+    add_transfer(ADDRESS_IRQ_STATUS, 1'b1, 3'd2, 32'h0000_00FF, 1'b0, 1'b0, 11'd1 << EV_OVERRUN);
     add_read(ADDRESS_IRQ_STATUS, 32'h0000_0010);
     run_transfers();
     model_count(11'd1 << EV_OVERRUN, 1);
