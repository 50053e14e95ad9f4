Palette-EP interface
====================

Palette-EP (``palette_ep``) takes the scattered pilots of a 1,024-position
window from the demodulator, reports the strongest taps of the echo profile of
every symbol on the echo stream, and sums a delay-Doppler power map that you
read over AHB-Lite. This document gives everything that is visible at the ports
and registers. The numerics of the profile and the map are in the
specification (doc/specification.rst, section "Numerics"), which the reference
model in model/ follows bit for bit.

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``sample_clk``
     - in
     - 1
     - n/a
     - west
     - demodulator sample clock, 55.296 MHz (18.084 ns)
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - west
     - sample-side reset, active low
   * - ``carrier_valid``
     - in
     - 1
     - ``sample_clk``
     - west
     - a pilot is presented in this cycle
   * - ``carrier_symbol_start``
     - in
     - 1
     - ``sample_clk``
     - west
     - this pilot is the first of a symbol
   * - ``carrier_index``
     - in
     - 15
     - ``sample_clk``
     - west
     - carrier index of the pilot
   * - ``carrier_ref``
     - in
     - 1
     - ``sample_clk``
     - west
     - reference bit of the pilot (1 means the transmitted value was negated)
   * - ``carrier_i``, ``carrier_q``
     - in
     - 16 each
     - ``sample_clk``
     - west
     - received pilot, two's complement
   * - ``fabric_clk``
     - in
     - 1
     - n/a
     - east
     - fabric clock, 120 MHz (8.333 ns)
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - see AMBA
     - ``fabric_clk``
     - south
     - AHB-Lite slave inputs: ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``fabric_clk``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``fabric_clk``
     - south
     - interrupt, level, active high
   * - ``echo_valid``, ``echo_last``, ``echo_data``
     - out
     - 1, 1, 64
     - ``fabric_clk``
     - north
     - echo stream to the capture DMA
   * - ``echo_ready``
     - in
     - 1
     - ``fabric_clk``
     - north
     - the DMA accepts the word in this cycle
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - east
     - scan shift enable and test mode; hold both at 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``shift`` mode
     - east
     - scan chain ends; chain 0 is clocked by ``sample_clk``

Carrier input
-------------

Pilots arrive valid-only, at most one per ``sample_clk`` cycle, in increasing
carrier order within a symbol. There is no back-pressure. The first pilot of a
symbol carries ``carrier_symbol_start``. Only pilots of the window defined by
``WINDOW_BASE``, ``PATTERN`` and ``POSITION_COUNT`` should be sent.

The position of a pilot is ``p = (carrier_index - WINDOW_BASE) / Dx``. In symbol
``l`` of a subframe the pilots lie at the positions ``p`` with
``p mod Dy = phase(l)``, where the phase advances by one (modulo ``Dy``) from
one symbol to the next. The block checks every pilot as follows.

#. A pilot with ``carrier_symbol_start`` opens symbol ``n``. If the previous
   symbol is still open, it is closed first (see "Symbol end"). The pilot must
   lie at a position ``p < Dy`` (``carrier_index - WINDOW_BASE`` equal to
   ``0``, ``Dx``, ``2*Dx`` or ``3*Dx``, below ``Dy*Dx``), which sets the
   symbol's phase to ``p``. Otherwise it is a pattern error, and the symbol has
   no phase: all its pilots are pattern errors and its report is not valid.
#. Every later pilot must lie at the next expected position, which starts at
   the phase and steps by ``Dy``. A pilot beyond the expected position skips
   the positions before it, which are counted as missing. The positions after
   the last accepted pilot of a symbol that is closed by the next start are
   not counted. A pilot that lies
   off the grid, below the expected position, at or above ``POSITION_COUNT``,
   after the symbol ended, or while no symbol is open is a pattern error: it is
   counted and discarded.
#. An accepted pilot has the reference sign and the boost removed (see the
   specification, "Pilot estimate") and is written to the pilot history.

The ingest steps over one missing position per ``fabric_clk`` cycle and drains
one pilot per cycle otherwise, so its 8-entry FIFO only fills when long runs of
missing pilots arrive at the full rate. Missing positions are counted one per
cycle after the pilot that lands on the grid beyond them. The ingest first
steps over the run and then counts it, so a run of ``k`` positions is counted
between about ``k`` and ``2k`` cycles after the landing pilot reaches the
ingest. A pilot that is
rejected as a pattern error counts no missing position. A pilot that finds
the FIFO full is discarded. The next pilot that enters the FIFO carries a flag
for it, so one FIFO overflow is counted for a whole run of lost pilots, and
the symbol that the lost pilots belonged to is treated as having a missing
pilot. For a flagged start pilot, that is the symbol that it closes.

Symbol end
~~~~~~~~~~

A symbol ends at its accepted pilot at a position at or above
``POSITION_COUNT - Dy``, or else at the next ``carrier_symbol_start``, which
closes it. Symbols are numbered ``n`` from 0, the first symbol after the fabric
reset, modulo 2^16. The report released by the end of symbol ``n`` is symbol
``n``'s report. Its profile is the channel at symbol ``t = n - Dy + 1``
(modulo 2^16), the newest symbol at which every position lies between two
pilots.

Subframes and valid reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new subframe starts at a symbol ``s0`` when any of these happen before its
first pilot: a write of ``PATTERN``, ``WINDOW_BASE``, ``POSITION_COUNT`` or
``PILOT_GAIN`` (even with the same value), a reset of either domain, or a
symbol whose phase is not the previous symbol's phase plus one (modulo
``Dy``), including a symbol without a phase. A report of symbol ``n`` is not
valid when any of these hold:

* ``s0 <= n <= s0 + 2*Dy - 3`` for the latest subframe start ``s0``
  (``2*Dy - 2`` reports: 2 at ``Dy`` = 2, 6 at ``Dy`` = 4);
* a write of a pattern register, a reset of the sample domain, or the start
  of a new subframe happened after symbol ``n`` ended and before its report
  was built (its interpolation may race with the new pilots);
* some symbol ``m`` with ``n - 2*Dy + 2 <= m <= n`` of the same subframe had a
  missing pilot, a FIFO overflow, or was closed by the next
  ``carrier_symbol_start``;
* the symbol itself was closed by the next ``carrier_symbol_start``;
* the transform engine was still busy with an earlier symbol or a Doppler pass
  when the symbol ended (an overrun, counted in ``OVERRUN_COUNT`` whether or
  not the symbol was valid otherwise);
* the next symbol ``n + 1`` ended before the interpolation of symbol ``n``
  was over, because the pilots of ``n + 2`` may then overwrite history that
  the interpolation still reads.

Reports wait in a four-entry queue behind a transform in progress, so they
leave in symbol order. A symbol that finds the queue full loses its report,
and is counted as an overrun.

A not-valid report is sent with all its tap words zero. Its symbol is not
transformed, or its transform result is discarded, and its row never enters a
Doppler block.

Echo stream
-----------

Each symbol gives one report of ``TAPS + 1`` words, sent in symbol order: a
header word and ``TAPS`` tap words. Both revisions are built with ``TAPS`` =
4, so a report is 5 words, a header and 4 tap words. ``echo_last`` marks the
last tap word. A word is transferred in a cycle where ``echo_valid`` and
``echo_ready`` are both high. Once ``echo_valid`` is high it stays high, with
the word unchanged, until the word is accepted. ``echo_valid`` is low during
the fabric reset and until its release.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``n``, the symbol number
   * - 31:16
     - ``t``, the symbol of the profile (``n - Dy + 1``)
   * - 32
     - valid
   * - 33
     - closed by the next ``carrier_symbol_start``
   * - 34
     - overrun (the engine was busy)
   * - 39:35
     - zero
   * - 47:40
     - ``TAPS``, 4 in the built block
   * - 63:48
     - ``0xEC40``, a marker

.. list-table:: Tap word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - power ``I*I + Q*Q`` of the delay bin
   * - 41:32
     - delay bin, 0 to 1023
   * - 47:42
     - zero
   * - 48
     - present: 1 for a tap, 0 for an empty entry
   * - 63:49
     - zero

A tap is a local maximum of the power profile: its power is above that of the
bin before it and at least that of the bin after it, where bin 1023 and bin 0
are neighbours. The report holds the ``TAPS`` strongest taps in decreasing
power (4 in the built block), and among equal powers the lower bin first. Entries beyond the number of
taps are empty (all zero).

The block holds one report for the stream. A report that is ready while the
previous one is not yet fully accepted is dropped and counted
(``REPORT_DROP_COUNT``). A report is ready when it has been built, after the
last bin of its profile, and it is taken if the last word of the previous
report is accepted in that cycle or earlier. Its row still enters the Doppler block when valid.

The latency from the ``sample_clk`` edge that takes the last pilot of a symbol
to the acceptance of the last word of its report is under 8,000 ``fabric_clk``
cycles while ``echo_ready`` is high.

Registers
---------

All registers are 32 bits wide at word addresses. Only word transfers
(``ahb_hsize`` = 2) are supported. A transfer of another size, to an unmapped
address, a write to a read-only register, a write of an illegal value, or a
write to the map, gets a two-cycle ERROR response and changes nothing. Only
the fields of a written value are checked, and its reserved bits are ignored.
Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5045_0100 (A, B), 0x5045_0101 (A1, B1)
     - identification
   * - 0x0004
     - ``PATTERN``
     - RW
     - 0x0000_0403
     - [5:0] ``Dx``, 3 to 32; [10:8] ``Dy``, 2 or 4
   * - 0x0008
     - ``WINDOW_BASE``
     - RW
     - 0
     - [14:0] carrier index of position 0
   * - 0x000C
     - ``POSITION_COUNT``
     - RW
     - 1024
     - [10:0] positions in the window, 8 to 1024
   * - 0x0010
     - ``DELAY_WINDOW_START``
     - RW
     - 0
     - [9:0] first delay bin of the Doppler window
   * - 0x0014
     - ``PILOT_GAIN``
     - RW
     - 0x0000_8000
     - [15:0] inverse boost, unsigned, 0x8000 is 1.0
   * - 0x0018
     - ``COMMAND``
     - WO
     - n/a
     - [0] clear the map; [1] clear all counters; reads 0
   * - 0x001C
     - ``STATUS``
     - RO
     - see fields
     - [0] map clear in progress or pending; [1] engine busy; [2] report
       waiting on the stream; [7:3] rows in the current Doppler block (0 to
       31)
   * - 0x0020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] block summed; [1] block skipped; [2] report dropped; [3] pattern
       error; [4] overrun; [5] map clear done; [6] FIFO overflow; [7]
       report sent (A1 and B1 only)
   * - 0x0024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0040
     - ``PILOT_COUNT``
     - RO
     - 0
     - accepted pilots
   * - 0x0044
     - ``PATTERN_ERROR_COUNT``
     - RO
     - 0
     - discarded pilots
   * - 0x0048
     - ``MISSING_COUNT``
     - RO
     - 0
     - skipped positions and FIFO overflows; both can count in one cycle
   * - 0x004C
     - ``REPORT_COUNT``
     - RO
     - 0
     - reports whose last word was accepted
   * - 0x0050
     - ``REPORT_DROP_COUNT``
     - RO
     - 0
     - reports dropped at a full buffer
   * - 0x0054
     - ``INVALID_COUNT``
     - RO
     - 0
     - reports built as not valid
   * - 0x0058
     - ``BLOCK_COUNT``
     - RO
     - 0
     - Doppler blocks summed into the map, counted at the end of the pass
   * - 0x005C
     - ``BLOCK_SKIP_COUNT``
     - RO
     - 0
     - Doppler blocks discarded
   * - 0x0060
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - symbols that ended while the engine was busy
   * - 0x8000 to 0x9FFC
     - ``MAP``
     - RO
     - cleared after reset
     - map cell ``(d, k)`` at ``0x8000 + 4*(32*d + k)``

Writes to registers without a value check complete without a wait state.
Writes to ``PATTERN`` and ``POSITION_COUNT`` take one wait state, because the
value is checked in the data phase. An illegal value gets that wait state and
then the two-cycle ERROR response. Every register read takes one wait state,
so a read right after a write returns the new value. A map read takes 5 wait
states outside a Doppler pass, 2 during or pending a clear, and at most 40
during a pass. A misaligned
address is treated as unmapped. ``STATUS`` bit 0 reads 1 from the cycle after
a write of ``COMMAND`` bit 0, and a map read issued right behind that write
returns 0.

The counters are 16 bits wide, saturate at 0xFFFF and are cleared by the fabric
reset and by ``COMMAND`` bit 1. ``irq`` is a register. It rises in the cycle
after a bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and falls in
the cycle after none is. An event sets its ``IRQ_STATUS`` bit in the
same cycle as its counter, and a write of 1 to the bit in the same cycle loses
to the event.

A write to ``PATTERN``, ``WINDOW_BASE``, ``POSITION_COUNT`` or ``PILOT_GAIN``
takes effect at the next ``carrier_symbol_start``, which starts a new subframe.
Until then the open symbol runs under the old values.

Steppings A1 and B1
~~~~~~~~~~~~~~~~~~~

Release 1.3 changes both revisions in metal. The changed parts are stepping
A1 of revision A and stepping B1 of revision B. They differ from revisions A
and B in these register bits and nowhere else:

.. list-table::
   :header-rows: 1

   * - Register
     - Revisions A and B
     - Steppings A1 and B1
   * - ``ID``
     - 0x5045_0100
     - 0x5045_0101
   * - ``IRQ_STATUS`` bit 7
     - reserved, reads 0
     - report sent, RW1C, reset 0
   * - ``IRQ_ENABLE`` bit 7
     - reserved, reads 0
     - enables ``IRQ_STATUS`` bit 7 in ``irq``, reset 0

In every revision ``REPORT_COUNT`` counts a report at the second
``fabric_clk`` edge after the edge that accepts its last word (``echo_valid``,
``echo_ready`` and ``echo_last`` high). In A1 and B1 the same event sets
``IRQ_STATUS`` bit 7 at that edge. A write of 1 to the bit whose data phase
ends at that edge loses to the event, so the bit stays set, as for the other
bits. Every report whose last word is accepted sets the bit, also when
``REPORT_COUNT`` holds at 0xFFFF or a counter clear wins over the count in
that cycle. A report that is dropped, or that the fabric reset cuts before
its last word is accepted, does not set it. The fabric reset clears both
bits, and the sample reset leaves them as they are.

The map
-------

The map holds 64 delay bins by 32 Doppler bins of 32-bit power sums. Delay bin
``d`` of the map is bin ``(DELAY_WINDOW_START + d) mod 1024`` of the profile,
as the register stood for the block. Doppler bin ``k`` is output ``k`` of the
32-point transform (see the specification). The sums saturate at 0xFFFF_FFFF.

A Doppler block is 32 rows from consecutive valid reports. When its last row
is written the block is transformed and summed into every cell of the map, and
``BLOCK_COUNT`` counts it. A not-valid report, or a write of
``DELAY_WINDOW_START``, discards the block in progress if it holds any row,
and ``BLOCK_SKIP_COUNT`` counts it. The next block starts at the next valid
report. A write of ``DELAY_WINDOW_START`` applies from the next row, and a
write in the last 520 cycles of a transform discards the block with that row.
A row joins its block when its report is issued, so a write that discards
only the row in flight counts no skipped block.

The map is cleared after the fabric reset and by ``COMMAND`` bit 0, and
``IRQ_STATUS`` bit 5 is set at the end of either clear. A clear
writes zeros in 512 cycles. A clear issued during a Doppler pass starts when the
pass ends, and a pass does not start during a clear. A read of the map during a
clear, or while a clear is pending, returns 0, which is the value after the
clear. A read during a Doppler pass waits for a free cycle of its bank, at most
40 cycles (``ahb_hreadyout`` low), and returns the sum from before or after the
pass, never a mixture within a word.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Host read of a map word against the accumulation of a pass
     - The read waits for a free cycle of the bank; the value is the sum
       before or after the pass.
   * - Map clear during a Doppler pass
     - The clear starts when the pass ends; the pass is summed completely
       first.
   * - Doppler block completed during a clear
     - The pass waits until the clear ends; its sums are added to zeros.
   * - Map clear written during a clear
     - A clear written while one runs is queued and runs in full after it,
       and one written while a clear is pending joins it. Each clear sets
       ``IRQ_STATUS`` bit 5 at its end.
   * - Pattern register write against a symbol start
     - A start pilot takes two ``fabric_clk`` cycles after it leaves the
       FIFO. A write seen in the first of them applies to that symbol, and one
       in the second to the next start. The FIFO crossing delays a pilot by 4
       to 6 ``fabric_clk`` cycles, so a write near the start pilot may apply
       to either symbol. Write only between symbols.
   * - Pattern register write or sample reset in the cycle a symbol ends
     - The symbol's report is not valid.
   * - Pilot writes against the interpolation read of the history
     - Pilot writes take priority on their bank; the interpolation waits. Both
       orders give the same result while the pattern holds. If the next symbol
       ends during the interpolation, the report is not valid instead.
   * - Report ready while the previous report is on the stream
     - The new report is dropped and counted.
   * - AHB transfer against the fabric reset
     - ``ahb_hreadyout`` is low from the reset's assertion, the second
       ``fabric_clk`` edge after ``fabric_rst_n`` falls, until its release. A
       transfer whose data phase was pending then ends with a two-cycle ERROR
       and has no effect.
   * - ``echo_ready`` held low
     - The report on the stream waits; later reports are dropped and counted.
   * - Event and ``IRQ_STATUS`` clear in the same cycle
     - The event wins; the bit stays set.
   * - Counter clear and event in the same cycle
     - A ``COMMAND`` bit 1 write acts at the edge after the one that ends its
       data phase. An event at that edge is lost, one at the edge that ends
       the data phase is counted and then cleared, and a read right behind the
       write returns 0.

Resets
------

Each reset pin is taken through a synchronizer in its own domain, so the
reset is asserted at the second clock edge of that domain after the pin falls
and released at the second edge after it rises. Until the reset is asserted
the domain runs on, and the port outputs change only at ``fabric_clk`` edges,
also when a reset is asserted. Each pin must be held low for at least 8
``sample_clk`` cycles (145 ns) with both clocks running, which lets the other
domain see it through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``fabric_rst_n``
     - Clears every fabric register but the AHB data-phase flag, and the
       ingest FIFO on both sides. The map is cleared after the release. Pilots
       presented during the reset are discarded.
   * - ``sample_rst_n``
     - Clears the sample side and, through a synchronizer, the fabric side of
       the ingest FIFO. Later pilots without a start continue the open symbol,
       if any, which ends at its own last pilot or is closed by the next
       ``carrier_symbol_start``. The next start begins a new subframe.
       Registers, the map, the engine and the stream are not affected.

The first ``fabric_clk`` cycle after the fabric reset's release accepts an AHB
transfer. The flag that marks a pending data phase is not reset, because it
must record an address phase accepted during the reset. It follows
``ahb_hready``, so ``ahb_hready`` must be high at one ``fabric_clk`` edge
during the first reset, as the default slave of an idle AHB-Lite interconnect
keeps it. Otherwise the first release ends with a two-cycle ERROR response
that belongs to no transfer. The first ``sample_clk`` cycle after the release of both resets
accepts a pilot.
