Palette-EP specification
========================

Palette-EP measures the echo profile of an ATSC 3.0 channel for a broadcast
field analyzer. It takes the scattered pilots of a 1,024-position window from
the demodulator, turns them into a channel estimate for every position, and
runs a 1024-point inverse transform per symbol to get the delay profile. The
strongest taps of each profile go out on the echo stream. Every 32 valid
symbols a 32-point transform per delay bin, over a 64-bin window, gives the
Doppler spectrum, whose power is summed into a delay-Doppler map that you read
over AHB-Lite. The block is one flat level, ``palette_ep``, in IHP SG13G2, with
about 31,000 cells and ten SRAMs. Its ports and registers are described in
doc/interface.rst.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``fabric_clk``
     - clock, east
     - 8.333 ns (120 MHz)
     - setup uncertainty 0.25 ns, hold 0.05 ns
   * - ``sample_clk``
     - clock, west
     - 18.084 ns (55.296 MHz)
     - asynchronous to ``fabric_clk``, setup uncertainty 0.54 ns, hold 0.05 ns
   * - ``fabric_rst_n``
     - reset, south
     - active low
     - asserted and released by a two-stage synchronizer
   * - ``sample_rst_n``
     - reset, west
     - active low
     - as above
   * - ``func``
     - mode
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - operation
   * - ``shift``
     - mode
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - both clocks at 40 ns (25 MHz) from their own ports

Each reset drives a reset synchronizer (``pe_reset_sync``) in its own domain.
The pin reaches only the synchronizer's first stage, so the reset is asserted
on the second clock edge after the pin falls and released on the second edge
after it rises, and the domain's registers, the port registers among them, see
it change only at clock edges. The synchronizer's output then clears the
registers through their asynchronous clear pins. The ingest FIFO is the only
logic that both resets act on, and each side takes the other domain's reset
pin through a two-stage synchronizer (``pe_sync``), so the assertion of the
foreign reset never reaches a running register asynchronously either. The
FIFO words have no reset, and only the write pointer is cleared:

* The fabric reset clears the write pointer as soon as the sample side sees
  the pin. The read side is in reset by then, and the pointer's jump reaches
  it through the pointer synchronizer.
* The sample reset first holds the read side clear, from the edge at which
  the fabric side sees the pin. The sample side, itself in reset, clears the
  write pointer only once a third ``pe_sync`` shows it that the read side is
  held clear, so nothing reads the words while the pointer jumps.

The minimum length of each reset follows from the second handshake. The
fabric side sees the pin after at most three of its edges (25.0 ns), the
sample side sees the read side held clear after at most three of its own
edges and clears the pointer at the next, which takes 25.0 + 4 x 18.084 =
97.3 ns. The specification gives 8 ``sample_clk`` cycles (145 ns) to cover a
``sample_clk`` that starts late after power-up, and the testbench applies
exactly that length.

In ``scan_mode`` the reset synchronizers are bypassed, so the reset pins reach
the registers directly, and every clock gate is opened by ``scan_en``.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Memories
     - Cells at ``TAPS`` = 4
   * - Ingest
     - ``pe_ingest_sample``, ``pe_pilot_fifo``, ``pe_ingest_check``
     - both
     - none
     - 7,013
   * - Pilot history and interpolator
     - ``pe_history``, ``pe_interpolator``, ``pe_taper``
     - fabric
     - ``u_history_bank0/1``
     - 9,606
   * - Transform engine
     - ``pe_transform``, ``pe_butterfly``, ``pe_twiddle_rom``
     - fabric
     - ``u_transform_bank0/1``
     - 12,310
   * - Sequencer, corner turn, power, map
     - ``pe_sequencer``, ``pe_corner_turn``, ``pe_power``, ``pe_map``
     - fabric
     - ``u_corner_bank0..3``, ``u_map_bank0/1``
     - 7,953
   * - Echo tracker and output
     - ``pe_echo_tracker``, ``pe_tracker_lane``, ``pe_echo_output``
     - fabric
     - none
     - 3,154
   * - Host interface
     - ``pe_host``
     - fabric
     - none
     - 1,546
   * - Clocks, resets, test
     - ``pe_reset_sync``, ``pe_sync``, ``pe_clock_gate``
     - both
     - none
     - 50

The pilot path runs west to east across the top of the die and the transform
path along the bottom. The ingest takes a pilot from the demodulator, crosses
it into the fabric domain, checks it against the pattern and writes its
estimate to the pilot history. At the end of a symbol the interpolator reads
every position, weights the latest and previous estimates, tapers the window
and writes the points into the transform banks. The engine runs the delay
transform. Its last stage feeds the power unit, whose outputs go to the two
tracker lanes, and it writes the 64 window bins of the profile as one row of
the corner turn. After 32 valid rows the engine runs the Doppler transforms,
reading the first stage from the corner turn, and the powers of the last stage
are summed into the map.

``TAPS`` (4 to 16) is the parameter that sizes the tracker, and the block's
area lever. The first synthesis gave 44,523 cells at ``TAPS`` = 8, and each
tap fewer saves about 380 cells, so no accepted value brings the count near
the planned 31,000. ``TAPS`` is therefore 4, the accepted value nearest to
it. The table gives the cells of each unit in the synthesis at ``TAPS`` = 4
before the RTL freeze (commit 2c731d2, runs/01_first_synthesis.rst), buffers
and tie cells aside, 41,632 in all. The last row includes the few cells of
the top level and of the modules that group the units: ``pe_front`` (ingest,
history and interpolator), ``pe_core`` (sequencer, engine, power, corner turn
and map) and ``pe_echo`` (tracker and output). The frozen RTL comes within 1%
of these counts, and the specification's limits set a ceiling of 62,000
cells.

Numerics
--------

This section is what the reference model (model/) implements. Every operation
is on integers. ``>>>`` is an arithmetic shift right (a floor division by a
power of two), and ``sat16`` clips to -32768 to 32767. Complex values are
stored as 32-bit words with I in bits 15:0 and Q in bits 31:16.

Pilot estimate
~~~~~~~~~~~~~~

For each component ``x`` of an accepted pilot, the reference sign is removed
with saturation, ``s = carrier_ref ? sat16(-x) : x``, and the boost is removed
with the unsigned gain ``G`` of ``PILOT_GAIN``:
``e = sat16((s * G + 16384) >>> 15)``.

History
~~~~~~~

Position ``p`` lives in bank ``p mod 2`` at word ``p >> 1``. Each word holds
two estimates, half 0 in bits 31:0 and half 1 in bits 63:32. A pilot of the
symbol with subframe count ``l`` (``l`` = 0 at the subframe start ``s0``)
writes only half ``(l / Dy) mod 2``, by bit mask.

Interpolation
~~~~~~~~~~~~~

At the end of a valid symbol with subframe count ``l`` and phase ``f``, for
every position ``p < POSITION_COUNT``, let ``d = (f - p) mod Dy``. The latest
estimate ``L`` is in half ``((l - d) / Dy) mod 2`` and the previous one ``P``
in the other half. With the weight ``w = 4 * (d + 1) / Dy`` (1 to 4 at
``Dy`` = 4, 2 or 4 at ``Dy`` = 2), the interpolated value, four times the
estimate at ``t``, is ``v = w * L + (4 - w) * P``, per component.

Taper
~~~~~

The window is tapered with a Hann window stretched over ``POSITION_COUNT``
(``N_p``), which keeps the sidelobes of a strong path out of the tap list when
the window is mostly zero. With ``S = floor(2^25 / N_p)``, computed once per
subframe by a serial divider that gives two quotient bits per cycle, the angle of position ``p`` is
``a = ((2*p + 1) * S) >>> 16`` (0 to 1023), and the taper is
``T = 32768 - C(a)``, 1 to 65535. The point handed to the engine is
``x(p) = (v * T + 2^18) >>> 19`` for ``p < N_p``, and 0 above. This is the
estimate times the Hann weight at half scale, so its magnitude is at most
16,384 per component and 23,170 as a vector, and a butterfly that halves can
never overflow.

Twiddles
~~~~~~~~

``C(k) = clip(round(32768 * cos(2*pi*k/1024)))`` and
``S(k) = clip(round(32768 * sin(2*pi*k/1024)))`` for ``k`` = 0 to 1023, where
``round`` takes halves away from zero and ``clip`` limits to -32767 to 32767.
The ROM holds a quarter wave and derives the rest by symmetry.

Butterfly
~~~~~~~~~

Both transforms are inverse, decimation in time, with bit-reversed input and
natural-order output, in place. For the operands ``a`` (top) and ``b``
(bottom) and the twiddle ``k``:

.. code-block:: text

   t_i = (b_i * C(k) - b_q * S(k) + 16384) >>> 15
   t_q = (b_i * S(k) + b_q * C(k) + 16384) >>> 15
   top    = ((a_i + t_i + 1) >>> 1, (a_q + t_q + 1) >>> 1)
   bottom = ((a_i - t_i + 1) >>> 1, (a_q - t_q + 1) >>> 1)

Delay transform
~~~~~~~~~~~~~~~

Point ``p`` is written to address ``bitrev10(p)``. Stage ``s`` (0 to 9) pairs
address ``i`` with ``i + 2^s`` for every ``i`` whose bit ``s`` is 0, with the
twiddle ``k = (i mod 2^s) * (512 >> s)``. After stage 9 address ``b`` holds
delay bin ``b``. The power of a bin is ``I*I + Q*Q``, unsigned, 32 bits.

Doppler transform
~~~~~~~~~~~~~~~~~

Row ``r`` (0 to 31) of a block is the profile of the ``r``-th valid report of
the block. For each window bin ``d`` (0 to 63), sample ``r`` is bin
``(W + d) mod 1024`` of row ``r``, where ``W`` is ``DELAY_WINDOW_START`` as it
stood for the block. Sample ``r`` goes to address ``bitrev5(r)`` of a 32-point
transform with the same butterfly, stages 0 to 4, and the twiddle
``k = 32 * (i mod 2^s) * (16 >> s)``. Output ``k`` is Doppler bin ``k``, and
its power is added to map cell ``(d, k)`` with saturation at 2^32 - 1.

Echo tracker
~~~~~~~~~~~~

Bin ``b`` is a tap when ``P(b) > P(b - 1)`` and ``P(b) >= P(b + 1)``, with bin
indices modulo 1024. The non-strict comparison on the following bin keeps a
path that falls exactly between two bins, whose two powers are equal. The
report lists the ``TAPS`` taps of highest power, ordered by decreasing power
and then by increasing bin.

Pilot history and interpolation
-------------------------------

A pilot of the subframe's symbol ``l`` writes half ``(l / Dy) mod 2`` of its
position. At the end of symbol ``n`` every position lies between its latest
pilot, in one of the symbols ``n - Dy + 1`` to ``n``, and the one before it,
``Dy`` symbols earlier. The pilots of symbol ``n + 1`` overwrite only halves
whose weight at ``t`` is 0, so the interpolation of symbol ``n`` and the
pilots of symbol ``n + 1`` may interleave in any order while the pattern
holds. The pilots of symbol ``n + 2`` write the half that holds the previous
estimate of their positions, so none of them may reach the history before the
interpolation of ``n`` is over. The report of ``n`` is therefore not valid when
``n + 1`` ends during that interpolation. Pilot writes take priority on their bank, and the interpolation reads
both banks in the same cycle, so it waits for a cycle in which neither bank is
written. It issues a read at most every other cycle, and only in a cycle
without a pilot write, so 512 reads take 1,023 cycles alone. The interpolator
asks for a read in the cycle after it starts and after each cycle that
follows a grant, and keeps asking until it is granted, so a pilot write that
falls in a cycle where a read is asked for delays the remaining reads by one
cycle, and one that falls in the cycle after a grant delays none. The ingest
writes pilots whenever it takes them from the FIFO, which may be in
consecutive cycles after it has stepped over missing positions or handled a
start pilot, so any number of the writes may fall in cycles that ask for a
read. While the report of ``n`` can still be valid, only the pilots of
``n + 1`` reach the history, one write for each position on its grid, at most
``POSITION_COUNT / Dy``, or 512 at ``POSITION_COUNT`` = 1,024 and ``Dy`` = 2.
The reads therefore take at most 1,023 + 512 = 1,535 cycles. Around them the
interpolation starts with its first request in the cycle after the start and
ends 10 cycles after the last grant (the read's register, the SRAM access and
the data register, the even and odd positions through the weigh, scale, sum
and round registers, the point register and the done flag), so it takes at
most 1,545 cycles, and 1,033 with no pilot writes (see "Latency").

The valid-report rules of doc/interface.rst follow from this. A report needs
the latest and previous estimates of every position from its own subframe,
which holds from ``s0 + 2*Dy - 2`` on. A missing pilot of symbol ``m`` leaves
a stale estimate that reports ``m`` to ``m + 2*Dy - 2`` would weight. A
pattern write, or a phase break, lets new pilots overwrite halves that an
unfinished interpolation still reads. A not-valid symbol is not interpolated
or transformed, so the engine stays free for the next symbol, and the tap
words of its report are zero.

Transform engine
----------------

Each transform bank is a two-port 512x32 with one port reading and one writing
every cycle. A point at address ``a`` (10 bits) lives in bank ``parity(a)``,
the XOR of its bits, at word ``a >> 1``. The interpolator writes positions
``2w`` and ``2w + 1`` in one cycle, and ``bitrev(p)`` has the parity of ``p``,
so they go to different banks. The two operands of a butterfly differ in one
address bit, so they are always in different banks, and the results go back
in place.

The butterfly takes 7 cycles from operand read to write-back: address, SRAM
access, read data registered at the bank, operand crossbar, the Booth partial
products of both complex products reduced to a sum and a carry row, the final
adds with the top operand added in, and the halved results, which feed the
write crossbar and the power unit. This is within the 9 cycles allowed. The
twiddle is looked up in the first quadrant only, two cycles ahead of the
operands, and the butterfly applies the second quadrant's symmetry in the
Booth digits. The corner turn is read one cycle ahead of the banks, because
its samples take an extra register stage to cross the macro row, so a first
Doppler stage takes 8 cycles from its corner-turn read.

A 1024-point pass is 10 stages of 512 butterflies in address order and never
stalls, because butterfly ``c`` of stage ``s + 1`` reads only results of
butterflies up to ``c + 256`` of stage ``s``. A 32-point stage in address order
would read the result of butterfly ``c + 8`` of the previous stage only 8
cycles later, so the engine runs the Doppler transforms of two delay bins at
once and alternates their stages. A result is then read at least 17 cycles
after it is written (24 cycles less the butterfly's 7). The first Doppler
stage reads its operands from the corner turn, and the last sends its outputs
to the power unit. The 64 bins take 32 pairs of 5 stages of 32 cycles, about
5,140 cycles. A bank is never read and written at the same address in one
cycle.

Corner turn, map and tracker
----------------------------

Element ``(d, r)`` of the corner turn (window bin ``d``, row ``r``) sits in
bank ``(d + r + r / 16) mod 4`` at word ``d * 8 + r / 4``. A row is written
one window bin per cycle during the last delay stage, and the first Doppler
stage reads the operand pair ``(r, r + 16)`` of one bin from two banks in one
cycle.

Each 64-bit map word holds the sums of Doppler bins ``k`` (bits 31:0) and
``k + 16`` (bits 63:32) of one delay bin, the two outputs of last-stage
butterfly ``k``, in bank ``k mod 2`` at word ``d * 8 + k / 2``. Each bank
alternates a read and a write cycle during the 32 output cycles of a bin pair,
with the write 3 cycles after its read, and is then free for 128 cycles. A
host read waits for a free cycle, at most 40 cycles. The clear writes zeros to
both banks in 512 cycles.

The power unit computes ``I*I + Q*Q`` of both outputs of a last-stage
butterfly in two pipeline stages, a carry-save tree of both squares and
the final add, which take the place of the transform's output register. In the delay pass these feed two tracker lanes, bins 0 to 511 and
512 to 1023, each taking one bin per cycle in natural order and finding the
local maxima of its half. The four bins at the lane ends are decided in the
two cycles after the stream, once their neighbours across the ends are known.
Two neighbouring bins can't both be maxima, so a lane gives at most one peak
every other cycle, and one shared sorted list of ``TAPS`` entries takes one
peak per cycle. When both lanes give a peak in the same cycle, the upper
lane's waits one cycle in a hold register. Each lane decides its bins in
increasing order, so equal powers fall into bin order without a bin
comparison. At the report request the list is copied into the report buffer
in ``TAPS`` cycles. Two lane lists merged at the request, as first planned,
came to 8,768 cells at ``TAPS`` = 8, and the shared list to 4,599.

Sequencing
----------

The sequencer accepts a symbol for transform only when the engine is idle,
with no interpolation, delay pass, Doppler pass or pass waiting for a map
clear. It issues report requests in symbol order, one cycle apart at the
least, and only while the tracker is ready. An invalidation in the same cycle
as a request makes that report not valid. A report lost at a full queue is
counted as an overrun even when the engine is idle at that moment. A row takes
its index and its window start when its last delay stage begins, so a write of
``DELAY_WINDOW_START`` in the last 520 cycles of a transform discards the
block with that row. The clock gates of the engine, corner turn, map,
interpolator and tracker stay open during the reset, so that a reset held
from power-up reaches every gated register.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Step after the last pilot of a symbol
     - Cycles, worst case
   * - FIFO crossing and ingest pipeline
     - 12
   * - Interpolation of 1,024 positions, with a pilot write of the next symbol
       at each of its positions (at most 512)
     - 1,545
   * - 10 stages of 512 butterflies, and the drain of the last
     - 5,130
   * - Tracker copy and report, ``TAPS`` = 16 (``2 * TAPS + 7``)
     - 39
   * - Total
     - 6,726 of the 8,000 allowed (6,702 at ``TAPS`` = 4)

A symbol lasts at least 65,536 ``sample_clk`` cycles (about 142,000
``fabric_clk`` cycles), so the Doppler pass ends long before the next delay
transform needs the engine. A symbol that ends while the engine is still busy
is reported as an overrun. The testbench compresses the symbols, and keeps at
least 12,000 ``fabric_clk`` cycles between symbol ends.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_history_bank0/1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - pilot history
   * - ``u_map_bank0/1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - map accumulator
   * - ``u_transform_bank0/1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - transform engine
   * - ``u_corner_bank0..3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - corner turn

The macros cover 1,220,600 um2. Each sits behind a wrapper of its own type
(``pe_sram_1p_512x64``, ``pe_sram_2p_512x32``, ``pe_sram_1p_512x32``), with the
BIST inputs tied off and ``A_DLY`` and ``B_DLY`` tied to 1. All signal pins are
on Metal2 along the bottom edge, and Metal1 to Metal4 are blocked over the
whole macro. Read data is registered at once, by flops placed at the pins.

The SRAM read path binds the clock. At the slow corner the clock-to-output of
the two-port macro is 6.60 ns, or 6.93 ns with the 5% late derate. Out of
8.333 ns, the setup uncertainty of 0.25 ns and the scan flop's setup leave
about 0.85 ns for the wire and the skew. The macros' input hold is 0.76 to
1.05 ns at the slow corner and 0.34 to 0.41 ns at the fast corner. The SRAM
clock pins are therefore driven about 0.8 ns (at the slow corner) ahead of the
register sinks around them. This pays the read capture and most of the input
hold, and costs the input setup, which has about 5 ns to spare because every
SRAM input comes from a register. Up to 700 delay cells (about 11,000 um2) are
allowed for the remaining hold.

Floorplan
---------

Utilization is the area of the frozen netlist's standard cells at the start
of placement (after scan insertion, before any repair) over the free area.
The spare cells are not counted (see Spare cells, release 1.2). The free area is the core
less the SRAMs and the part of the 150 x 150 um keep-out that lies inside the
core. The core starts 4.80 um and 3.78 um inside the die, so that part is
(150 - 4.80) x (150 - 3.78) = 21,231 um2. At 50% the core area is
``1,220,589 + 21,231 + 2 * cell area`` um2, with a 3:2 wide core. The same
free area sets the depth of the revision B strip (see Revision B).

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Contents
     - Pins face
   * - North edge
     - ``u_history_bank0``, gap for the echo pins, ``u_history_bank1``
     - south
   * - Band A
     - ingest (west end, by the carrier pins), history control and
       interpolator, echo output under the echo gap, map accumulator
     -
   * - Upper macro row
     - ``u_map_bank0``, channel, ``u_map_bank1``
     - north, into band A
   * - Lower macro row, one row below the upper one
     - ``u_corner_bank0`` and ``1`` abutted, channel in line with the upper
       one, ``u_corner_bank2`` and ``3`` abutted
     - south, into band B
   * - Band B
     - transform engine, power unit and tracker, corner-turn control, host
       interface at the southeast corner
     -
   * - South edge
     - keep-out, ``u_transform_bank0``, ``u_transform_bank1``, AHB pins east of
       them
     - north, into band B

The RTL was frozen at commit 7707a95, and the outline was fixed then from its
synthesized cell area of 636,582 um2 (scan flops counted). The core is
1,942.56 x 1,296.54 um and the die 1,952.16 x 1,304.10 um, and the cells fill
49.9% of the free area. The flow reads these sizes from its settings. The
floorplan stage measures the cell area, computes the utilization of revision
A's outline and stops if it is above 51%. Only then does it cut the revision
B strip. The stop therefore applies to revision A's outline, and revision B
is held to a rule of its own.

The bands share the height between the macro rows by the cell area of their
modules in the synthesized netlist (46.4% in band A). Band A is computed at
233.80 um and band B at 265.17 um, halos included, after one row (3.78 um)
between the map and corner banks. An earlier floorplan also reserved the
revision B strip in band A, which left band B 40% denser and overflowed it in
global route, so revision B places the macros again (see Revision B). These
figures come from the floorplan of run 14, the build of the frozen RTL
through routing, ECO and sign-off (runs/14_frozen_route.rst). You can find
them in the log of the floorplan stage of any build.

The row between the map and corner banks keeps their NWells apart. With the
map row standing directly on the corner row, the edges away from their pins
met, and DRC put every NW.b1 marker of that layout on the shared line
(runs/12_route_study.rst). Banks that abut side by side need no gap. The
corner banks abut in pairs and the transform banks abut each other, and
run 14's layout passed DRC with no error. The rule therefore binds only where
one macro row stands on another.

The keep-out is a placement blockage and a routing obstruction on every
routing layer, Metal1 to TopMetal2, over 0 to 150 um in x and y. The row just
above it is cut as well, because the TopMetal1 straps over the keep-out begin
at 151.64 um and miss that row's lower rail. Note that the obstruction on
TopMetal2 is part of the block's abstract, so it keeps the chip's TopMetal2
pairs out of that corner.

Halos are 15 um. Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs
east-west, so the central channel through both middle rows carries every
north-south net between the bands. Global route does not find the channel
for a net whose pins all lie east or west of it, and takes it over an SRAM,
where it can only short. Each such net therefore gets a buffer in the
channel before global route, which drives its pins in the other band.

The lower row binds the channel's width. Between the inner corner banks it is
276.00 um (838.08 to 1,114.08 um), of which 246.00 um lies outside the halos.
The floorplan stage stops if that part is narrower than 98 um. This is a
coarse guard, because it takes 350 nets at a 0.42 um pitch where the grids
have 0.48 um, and the load measured below would need 137 um at 75% track
use. The table gives the load in the routed layouts of run 14 and of revision
A (run 16), counted by scripts/channel_crossings.tcl (``make
channel-crossings``). A net is counted when a vertical segment of its routed
wire crosses the middle line of the macro row (y = 580.95 um and 776.07 um)
between the inner banks. A net that crosses on two layers is counted once in
the total and under each layer. The tracks are those of the Metal2 and Metal4 grids (0.48 um pitch)
strictly between the same banks. The script fails above 75% track use.

.. list-table::
   :header-rows: 1

   * - Row
     - Channel
     - Tracks, Metal2 + Metal4
     - Nets across, run 14
     - Nets across, run 16
     - Track use, run 16
   * - Corner banks
     - 838.08 to 1,114.08 um (276.00 um)
     - 574 + 574
     - 422 (302 on Metal4, 122 on Metal2, 1 on Metal3)
     - 428 (312 on Metal4, 119 on Metal2, 1 on Metal3)
     - 37%
   * - Map banks
     - 789.28 to 1,162.88 um (373.60 um)
     - 778 + 778
     - 496 (351 on Metal4, 156 on Metal2, 2 on Metal3)
     - 490 (347 on Metal4, 149 on Metal2)
     - 31%

An earlier count of run 14 gave 429 and 500 nets, because it took every wire
whose shape touched the middle line. A Metal3 track lies 0.09 um from each
line, so horizontal Metal3 wires and Metal2 stubs ending on that track were
counted too. Track use counts nets, not tracks, so a net that crosses twice
is counted once, and cell pins and channel buffers in the channel are not
subtracted from the tracks.

Carrier pins and ``sample_clk`` enter the west edge at band A's height,
``fabric_clk`` and the scan pins the east edge at band B's height, and every
west and east pin lies below the revision B strip.

Spare cells, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 spreads 54 groups of spare cells over the standard-cell rows of
each revision, so that a functional fix found late can be made by a change of
the metal layers alone. A group holds the gates and flip-flops of the table
below and is fixed in place before global placement. Its gate inputs are tied
through tie cells of the group, and no gate output is connected. Its two
flip-flops are clocked and on the scan chains from the start, with ``D`` tied
low, so a change that takes one into use needs no clock or scan connection.
Every register lies within 150 um of a group of its clock, and the spares take
about 1.8% of the standard-cell area. Figures that do not come from the library
were measured on the final and detailed-placement layouts of run 27 (release
1.1.1) unless another run is named. The fixed groups change the placement, so
the spare check measures them again on the layouts of release 1.2.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Width, um
     - Area, um2
     - Inputs tied
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 16.80
     - 127.008
     - ``RESET_B`` high, ``D`` low (``SCD`` on the chain, ``SCE`` on
       ``scan_en``, ``CLK`` on the group's leaf)
   * - ``sg13g2_inv_2``
     - 2
     - 1.92
     - 14.515
     - low
   * - ``sg13g2_nand2_1``
     - 1
     - 1.92
     - 7.258
     - high
   * - ``sg13g2_nor2_1``
     - 1
     - 1.92
     - 7.258
     - low
   * - ``sg13g2_a21oi_1`` (AND-OR-invert)
     - 2
     - 2.40
     - 18.144
     - low
   * - ``sg13g2_mux2_1``
     - 2
     - 4.80
     - 36.288
     - ``A0`` and ``A1`` high, ``S`` low
   * - ``sg13g2_buf_4``
     - 1
     - 3.84
     - 14.515
     - low
   * - ``sg13g2_tiehi``
     - 1
     - 1.92
     - 7.258
     - drives the 8 high inputs
   * - ``sg13g2_tielo``
     - 2
     - 1.92
     - 14.515
     - drive the 15 low inputs, 8 and 7
   * - Group
     - 14
     - 65.28
     - 246.76
     -

Every register of the design is an ``sg13g2_sdfrbpq_1`` (a few sized up to
``_2`` by the repairs), and a spare flip-flop has the same asynchronous reset
and scan input. The multiplexer in front of each flip-flop makes a register
with a load enable, which needs no clock gate, also where it joins gated
logic. The NOR gate feeding an AND-OR-invert gate makes an exclusive OR, and a
NAND or NOR gate with one input left on its tie serves as one more inverter.
``sg13g2_buf_4``, the flow's fanout buffer,
drives 1 mm of wire (0.235 pF at the flow's estimate) with about 0.4 ns of
slew at the slow corner.

The flip-flops fill one row of a block of two rows, 33.60 x 7.56 um, and the
other twelve cells the other. The centre of the block, on the boundary between
its rows, is the group's place. Distances to a group are taken from it and are
Manhattan, because the wires of a change run along the routing tracks. Each
tie cell drives at most 8 inputs, the fanout limit of the cells and of both
SDCs, and a change frees an input by cutting its tie wire inside the block.
``RESET_B`` is tied to its inactive level and joined to the reset of its
domain only where the new register needs one.

The spare flip-flops are clocked from the start because the trees have few
suitable leaves near the groups. Only 470 of the 4,113 ``fabric_clk``
registers are ungated, on 63 leaves in revision A and 62 in revision B, and
the nearest of those leaves lies more than 60 um from 43 (A) and 44 (B) of the
54 groups. The spare stage joins each spare ``CLK`` to its clock's port net
and each ``SCE`` to ``scan_en``. The tree stage gives the two flip-flops of
each group a leaf that drives only them, an ``sg13g2_buf_4`` beside the group
in the ungated branch of its region (``fabric_clk``) or of the ``sample_clk``
tree, balanced with that branch, and in the region of its first flip-flop,
so that a group on a region boundary keeps one leaf. The scan chain stage
puts the two flip-flops of each group after the flop of their clock that lies
nearest to them, so that their chain links stay short. The chains then hold 4,691
flops, 108 more than in release 1.1. Chain 0 takes the 8 flip-flops of the
``sample_clk`` groups, and chains 1 to 7 hold at most 602 flops each instead
of 588. A change that takes a spare flip-flop into use rewires its ``D``, its
``Q`` and, for a register with a reset, its ``RESET_B``, and leaves its clock
and chain alone. The design stays fully scanned without a scan edit. The cost
is 54 leaf buffers (784 um2) and more power on the workload. The added clock
load gave an estimate of 0.4 mW, but run 31's revision A drew 1.28 mW more
than run 27's (15.82 against 14.54 mW, 4.52 against 3.83 mW in the clock
network), within the goals of 17.0 and 6.0 mW.

The spares leave the released logic as it is. A spare flip-flop loads 0 at
each clock edge, and its ``Q`` reaches only the ``SCD`` of the next flop of
its chain, which only the shift mode selects. In sign-off's equivalence check
the spare cells have no partner in the synthesized netlist, and with
``scan_en`` and ``scan_mode`` held at 0, as the sign-off settings hold them,
no compared output or register depends on them. The clock report judges the
slew at the spare leaves and flip-flops as at any tree pin, and leaves unused
spare flip-flops out of the insertion and skew, since no functional path
starts or ends at them. A used spare counts as any register. The hold repair
of the shift mode times the chain links to the spares with the others.

The ``sample_clk`` groups are the pair at the west end of band A and two more
groups in that end of the band, and the others run on ``fabric_clk``. A change
that passes a signal from one clock to the other synchronizes it with both
flip-flops of one group of the receiving clock, which share a leaf. The signal
comes straight from a register of the sending clock, and the first
flip-flop's ``Q`` drives the second one's ``D``. The change's RTL patch uses
``pe_sync`` there, and the crossing gets an entry of scheme ``synchroniser``
in the sign-off settings that both revisions share. Take as the first stage
the flip-flop that does not end a chain, because no chain may end on the first
stage of a synchronizer (see Test). The two lie side by side in their chain,
so at most one of them ends it.

When you link two spare flip-flops, take the two of one group, which share a
leaf. Sign-off times every net that a change rewires at the fast corner in
both modes, on the changed layout's extraction. The stepping script adds no
hold buffer, so a link that falls short of hold fails the change and must be
mended with the group's buffer in series. A change cannot add antenna diodes,
so its routing repairs antennas by layer hops alone
(``repair_antennas -jumper_only``), and ``check_antennas`` must pass on the
changed layout.

A spare cell is named ``spare_gNN_`` and its role (``spare_g07_flop_1``,
``spare_g07_mux_0``, ``spare_g07_nand``), and the tie nets ``spare_gNN_high``,
``spare_gNN_low_0`` and ``spare_gNN_low_1``, with the group number NN from 00
to 53. Scripts find the spares by this prefix, which survives the netlist, DEF,
SPEF and GDS of each revision. Revision B's netlist step keeps it on the spare
flip-flops and their output nets, and its spare stage gives it again to the
gates, tie cells and tie nets. In run 27 no instance or net of either revision begins with
``spare``. A spare flip-flop is used once its ``D`` leaves its group's tie-low
net, and a spare gate once its output is connected. The spare cells get the
placement status ``FIRM``, which OpenDB's ``isFixed`` reports and DEF writes as
FIXED, and the spare check requires ``FIRM``. The gates, the tie cells and the
tie nets also carry ``dont_touch``, which the spare stage sets after it has
connected the signal and supply pins, because OpenDB refuses to connect a pin
of a ``dont_touch`` instance (ODB-0369) and ``global_connect`` skips such
instances (ODB-0383). The flip-flops carry no ``dont_touch``, because the
chain stage, the tree stage and the hold repairs connect their ``SCD``,
``CLK`` and ``Q``. With the mark on them the resizer also leaves ``scan_en``
unbuffered (RSZ-0085) and stops where a hold buffer would go ahead of a spare
``SCD`` (RSZ-3006), as the first build with spares showed. A repair that sizes
a spare flip-flop up would push it into its neighbour, so each stage stops
when it saves a database in which a spare flip-flop is not
``sg13g2_sdfrbpq_1``. In revision A the short chain links give the repairs no
reason to. Revision B keeps revision A's chain order, so its links to the
moved spares are longer, and run 32 resized no spare flip-flop in either
revision.

Revision B has the same 54 groups with the same names, cells and ties, at
places derived from its own rows. Its netlist step stops on a used spare,
because revision B is built only from an unchanged revision A, and a change
is an ECO script on the final database of each revision. The step removes the
spare gates, tie cells and tie nets before the buffers, since in a netlist
they would lose their places and ``dont_touch`` and the floorplan stage would
split their tie nets. It keeps the spare flip-flops, which lie on revision A's
chains, with ``D`` and ``RESET_B`` open. Revision B's spare stage creates the
gates again and pairs each of its places with a group of revision A of the
same clock. It pairs them nearest first, from A's places scaled as the start
places of global placement are, and then swaps the groups of two places while
that lowers the sum of the squared distances. It moves and ties each group's
flip-flops at its place.

The places are derived from each revision's rows. Each point where a
register's centre can lie (the middle of a row, at least 8.4 um from its ends)
lies within 150 um of a group, but not always of a group of the register's
clock. The west end of band A, for example, is more than 150 um from every
``fabric_clk`` group. The register pull at the end of global placement brings
such registers within reach. In each band the groups stand on two lines, the same number of
rows inside the band from either edge and at least five rows. A pair of groups
stands near each end of the band, and between the pairs the groups alternate
between the lines at an even spacing, chosen with the line depth as the widest
that still covers the band. The lines leave free the rows along the SRAM pin
edges, whose first row holds the read registers and SRAM output buffers and is
83% to 92% full, against 67% to 78% in the middle of the bands. The central
channel, the north gap, the south-east corner and the pocket above the
keep-out then get the fewest further groups that cover them, at places where
the 150 um tile around the group is at most 90% full with the group added. The
north gap gets three more, since its cover would leave it about 200 registers
per group against 85 on average. Two ``sample_clk`` groups are added in the
west of band A (one in revision B) to bring every ``sample_clk`` register
within 150 um of one. This gives 54 groups in revision A and 52 in B. The
first build with the groups (run 29) placed two ``sample_clk`` registers of
revision A 158.7 um from the nearest ``sample_clk`` group. The two
``sample_clk`` groups off the lines were then moved to the places that give
the smallest farthest distance over the ``sample_clk`` registers of runs 27
and 29 in revision A (136.7 um) and of run 27 in revision B (131.4 um). The
next build (run 30) placed the pilot FIFO's synchronizers 430 um east of the
``sample_clk`` groups, since they lie between its two clock domains, so the
places alone cannot hold the rule. Global placement therefore ends by pulling
every register that lies more than 140 um from all groups of its clock
towards the nearest of them, to 120 um, and legalization follows. In run 30
this moved 188 registers, most of them by a few um. Revision
B needs as many groups of each clock as A, whose flip-flops it keeps, and gets
a fourth ``sample_clk`` group at the west edge and a 54th group in band B, the
region whose share of the registers most exceeds its share of the groups. Each
place is finally moved by at most 0.24 um to put the block's west edge on the
0.48 um site grid (centre x = 21.60 + 0.48k um), and the flow's settings hold
the places of the table.

.. list-table:: Group places in um, ``sample_clk`` groups marked S
   :header-rows: 1

   * - Region
     - Revision A
     - Revision B
   * - Band A, north line
     - y = 1,073.52 (5 rows in): 68.64 S, 198.24, 457.44, 716.64, 976.32,
       1,235.52, 1,494.72, 1,753.92, 1,883.52
     - y = 982.80 (9 rows in): 111.84 S, 244.80, 510.72, 776.64,
       1,042.56, 1,308.48, 1,574.40, 1,840.32
   * - Band A, south line
     - y = 907.20: 68.64 S, 327.84, 587.04, 846.24, 1,105.92, 1,365.12,
       1,624.32, 1,883.52
     - y = 884.52: 111.84 S, 377.76, 643.68, 909.60, 1,175.52, 1,441.44,
       1,707.36, 1,840.32
   * - Band A, further
     - (226.08, 1,001.70) S, (340.32, 960.12) S
     - (88.32, 967.68) S, (282.24, 933.66) S, (1,135.68, 914.76)
   * - Band B, north line
     - y = 442.26 (7 rows in): 63.84, 185.28, 428.64, 672.00, 915.36,
       1,158.72, 1,401.60, 1,644.96, 1,888.32
     - y = 412.02 (5 rows in): 59.04, 190.08, 452.16, 709.44, 976.32,
       1,237.92, 1,500.00, 1,762.08, 1,893.12
   * - Band B, south line
     - y = 268.38: 63.84, 307.20, 550.56, 793.44, 1,036.80, 1,280.16,
       1,523.52, 1,766.88, 1,888.32
     - y = 260.82: 59.04, 321.12, 583.20, 845.28, 1,106.88, 1,368.96,
       1,631.04, 1,893.12
   * - Band B, further
     - (859.68, 415.80)
     - (859.68, 340.20), (1,282.56, 306.18)
   * - Central channel
     - (825.60, 695.52), (873.60, 695.52), (1,030.56, 578.34),
       (1,047.36, 812.70), (1,072.32, 676.62)
     - (880.32, 612.36), (885.60, 763.56), (1,041.60, 725.76),
       (1,054.56, 525.42), (1,125.60, 669.06)
   * - North gap
     - (861.60, 1,224.72), (871.68, 1,122.66), (949.44, 1,160.46),
       (1,011.36, 1,296.54), (1,090.56, 1,247.40), (1,113.60, 1,179.36)
     - (909.60, 1,145.34), (909.60, 1,171.80), (921.60, 1,065.96),
       (1,003.20, 1,134.00), (1,089.60, 1,081.08), (1,095.36, 1,164.24)
   * - South-east corner
     - (1,610.88, 7.56), (1,641.12, 98.28), (1,802.88, 83.16),
       (1,922.88, 37.80)
     - (1,598.88, 75.60), (1,677.12, 185.22), (1,737.12, 7.56),
       (1,869.12, 83.16)
   * - Pocket above the keep-out
     - (25.92, 158.76)
     - (25.92, 158.76)

The groups stand only on rows. The floorplan cuts the rows under the SRAMs
with their 15 um halos and under the keep-out with the row above it, and no
group lies in a halo or the keep-out. In the central channel each group keeps
its centre at least 54 um from the channel's middle (x = 976.08 um), where the
trunk, the band taps and the channel buffers run. None of revision B's places
lies in the ceded strip. Three of revision A's north gap groups, at y =
1,224.72, 1,247.40 and 1,296.54 um, stand wholly or partly in rows that exist
in revision A only. The 150 um tile around a group is at most 74.9% full in
revision A's detailed placement and 87.6% in revision B's (77.0% and 89.3%
with the group), and a group takes at most 8.3% and 14.0% of the free area of
its tile. In revision B, band A's cells fill 71.9% of its rows, or 73.4% with
its 19 groups, and band B's 71.5% and 72.8%, against a target density of 0.74.
With the groups as obstacles the movable cells of revision B fill 71.0% of the
free rows. Whether a band overflows is judged at revision B's global route.

.. list-table:: Groups by region, revision A and B
   :header-rows: 1

   * - Region
     - Registers
     - Groups
     - Groups by share of the registers
   * - Band A
     - 1,765, 1,647
     - 19, 19
     - 20.8, 19.4
   * - Band B
     - 1,738, 1,684
     - 19, 19
     - 20.5, 19.8
   * - Central channel
     - 195, 282
     - 5, 5
     - 2.3, 3.3
   * - North gap
     - 585, 626
     - 6, 6
     - 6.9, 7.4
   * - South-east corner
     - 273, 337
     - 4, 4
     - 3.2, 4.0
   * - Pocket above the keep-out
     - 27, 7
     - 1, 1
     - 0.3, 0.1

A unit's reach counts the groups of its clock within 150 um of any of its
registers.

.. list-table:: Reach by unit, revision A and B
   :header-rows: 1

   * - Unit
     - Registers
     - Groups in reach
     - Farthest register, um
   * - Ingest
     - 926
     - 32, 29
     - 147.8, 145.9
   * - Pilot history and interpolator
     - 723
     - 29, 27
     - 147.8, 142.6
   * - Transform engine
     - 897
     - 23, 21
     - 147.7, 143.6
   * - Sequencer
     - 247
     - 14, 17
     - 144.3, 139.7
   * - Corner turn
     - 255
     - 13, 9
     - 145.8, 140.7
   * - Power
     - 204
     - 12, 13
     - 145.7, 147.3
   * - Map
     - 301
     - 16, 20
     - 146.9, 147.6
   * - Echo tracker
     - 519
     - 11, 12
     - 147.8, 140.8
   * - Echo output
     - 229
     - 13, 11
     - 140.6, 125.6
   * - Host interface
     - 278
     - 8, 7
     - 147.4, 141.3

The area account gives run 27's final layouts 726,945 um2 (A) and 725,332 um2
(B) of standard cells. The 54 groups add 13,325 um2 in 756 cells, 162 of them
tie cells. On run 32's final layouts the spares are 1.79% of the
standard-cell area in revision A (743,501 um2) and 1.80% in revision B
(739,457 um2). The spares' share of the standard-cell area of the layout that
holds them must lie between 1% and 2%, and stays under 2% unless the rest of
that area falls below 652,923 um2, 10% under run 27's. The 54 leaf buffers
count with the tree buffers. Utilization (see Floorplan) counts only the
cells of the frozen netlist at the start of placement and stays 49.9% in
revision A and 56.3% in revision B, with the spares' 1.04 and 1.18 points of
the free area beside it. The floorplan check of CI and the layout targets
check leave the ``spare_`` cells out of the cell area and print the spares'
area beside the utilization.

``make signoff`` runs ``scripts/check_spares.tcl`` on each revision's final
layout beside the other own checks. It fails when:

* a register that is not an unused spare lies farther than 150 um, from its
  centre, from every group of its clock,
* there are not 54 groups, or a group lacks a cell of the table or holds
  another,
* an unused spare has an input on any net but its group's tie nets,
  ``scan_en``, its chain and its leaf, a ``RESET_B`` off the tie-high net or a
  ``Q`` that drives more than its chain, or a tie net has more than 8 loads,
* the two flip-flops of a group are not on one leaf net driven from within
  60 um of the group,
* a group is not a 33.60 x 7.56 um block with its flip-flops in one row and
  its gates in the other, stands at no place of the settings, or shares its
  place with another group,
* a spare's status is not ``FIRM``, or an unused gate or tie cell, or a tie
  net, lacks ``dont_touch``,
* the spares' share of the standard-cell area is outside 1% to 2%.

It lists the used spares apart with their connections. It holds them to
their cell, place and name, and fails when a used spare has an open input, a
used gate still takes every input from a tie net, or its output net has a
second driver. It prints the farthest register of each clock,
its distance and its group. With ``SELF_TEST=1`` it must fail on a copy with
one group moved by 200 um, one tie removed and one gate output connected, and
pass on a copy in which one spare flip-flop takes its ``D`` from a register
and drives a gate, listing that flip-flop as used. Measured the same way on
run 27's layouts, the farthest register lies 147.81 um from a group of its
clock in revision A (``u_front.u_interpolator.round_q[5]``) and 147.57 um in
revision B (``u_core.u_map.read_register[10]``), and the farthest
``sample_clk`` register 136.71 and 145.89 um, in the final and the
detailed-placement layouts alike, before the ``sample_clk`` groups were
moved. Every row point lies within 148.17 um of a group. On run 32's final
layouts the farthest register lies 144.39 um from a group of its clock in
revision A (``u_core.u_map.bank_write_data[46]``) and 141.57 um in revision B
(``u_core.u_transform.operand_register[8]``), and the farthest
``sample_clk`` register 140.13 um from a ``sample_clk`` group in both.

The area account gets a kind ``spares``, which claims each instance named
``spare_``, and the tie-cell kind leaves those names out. From ``4_spares`` to
``6_final`` it must show 756 spare cells and 13,325 um2 at each stage. Apart
from the utilization, the clock report's insertion and skew and the spare
check's reach rule, no check leaves the spares out. The scan chain stage, the scan shift test and the chain
count of the CI floorplan check take the spare flip-flops as the scan flops
they are, and that check's scan-enable rule finds their ``SCE`` on
``scan_en``. None of them needs an exception. In run 32, with the spares,
revision A's cell area rose by 2.3% (743,501 against 726,945 um2), beyond
the record's 2% band, so the sign-off record is written again for release
1.2. Both sign-off
configurations keep their limits, and the spares need no exception or waiver.

The largest change worked through the plan is a new bit 7 of ``IRQ_STATUS``,
set by ``ev_report_sent`` and cleared by a write of 1, with its enable in bit
7 of ``IRQ_ENABLE`` and its term in ``irq``. It takes two flip-flops and ten
gates from two groups, G1 beside the interrupt registers and G2 beside the
read data register:

.. list-table:: Interrupt bit 7
   :header-rows: 1

   * - Function
     - Cells
     - Group
   * - ``IRQ_STATUS[7]``
     - a flip-flop, an inverter that recovers ``write_irq_status`` from its
       inverse, a NAND of it with ``ahb_hwdata[7]``, an AND-OR-invert of the
       bit, the NAND and the event, and an inverter
     - G1
   * - ``IRQ_ENABLE[7]``
     - a flip-flop with a multiplexer on ``write_irq_enable`` as its load
       enable
     - G1
   * - ``irq``
     - an AND-OR-invert of both bits with the present term, and the NOR as an
       inverter, driving the ``D`` of the ``irq`` register in place of the
       present net
     - G1
   * - Read data bit 7
     - a multiplexer that picks one of the two bits by the register index, an
       AND-OR-invert that adds it under the read select of the two registers
       to bit 7 ahead of the ``ahb_hrdata[7]`` register, and an inverter
     - G2

In revision A the interrupt registers lie at x = 1,656 to 1,755 um and y =
282 to 312 um, all within 143.3 um of G1 at (1,766.88, 268.38), and G2 at
(1,802.88, 83.16) lies 82 um from the ``ahb_hrdata[7]`` register. In revision
B they lie at x = 1,598 to 1,673 um and y = 115 to 149 um, within 128.0 um of
G1 at (1,598.88, 75.60), and G2 at (1,737.12, 7.56) lies 20 um from the read
data register. No group is added for the case. The nets to tap have free
loads: the inverse of ``write_irq_status`` (7 loads in both revisions),
``ahb_hwdata[7]`` after its input buffer (5 in A, 1 in B), ``write_irq_enable``
(6 in A, and 8 in B, where the change taps it ahead of its fanout buffer) and
the buffered ``ev_report_sent`` (2). A buffer of the fabric domain's reset
with 4 loads (5 in B) lies beside the interrupt registers for both
``RESET_B`` pins. Like the interrupt registers, both flip-flops are clocked
from an ungated leaf, G1's, and they lie on their chains already. The
testbench's case for the bit (set by the event, cleared by a write of 1, the
event winning over a clear in the same cycle, masked by the enable) runs on
the patched RTL, and sign-off runs on the changed layouts of both revisions.

.. list-table:: Other cases
   :header-rows: 1

   * - Case
     - What the plan gives
   * - A changed ID constant in the host interface
     - gates of a nearby group in the read path, and no flip-flop. 8 groups
       in A and 7 in B lie within 150 um of some host register, and the
       farthest host register is 147.4 and 141.3 um from one.
   * - A change in the echo output
     - 201 of its 229 registers in A and 225 in B lie in the north gap. 13
       groups in A and 11 in B reach some of them, and the farthest is 140.6
       and 125.6 um from one.
   * - A change in the ingest near the west edge
     - the four ``sample_clk`` groups reach every ``sample_clk`` register. The
       ``fabric_clk`` registers of the ingest check and the FIFO read side
       there (100 in A and 73 in B west of x = 430 um) lie within 147.6 and
       141.2 um of a ``fabric_clk`` group. A signal between the clocks takes
       a synchronizer as above.

The figures of this section that name no other run come from read-only
analyses of run 27's layouts (rows, registers and their clocks, clock
leaves, tapped nets and tile fill), made before the spares were built. The
builds since (runs 29 to 32, runs/29_spare_builds.rst and the records after
it) took the groups through every stage of both revisions. Run 31's revision
A passed sign-off's equivalence, LVS, DRC and antenna checks with the
spares, and ``make signoff`` on run 32 gives the release 1.2 figures. The
interrupt change and the other cases above were worked on paper only. They
are release 1.3's to build. Release 1.3 mapped the interrupt change and the
``ID`` change together onto 11 gates and two flip-flops from four groups
(A1: g35, g50, g51 and g52), which replace the two-group example above (see
Metal-only change, release 1.3).

.. list-table:: The spares through the flow, and the edits they need
   :header-rows: 1

   * - Stage or check
     - Spares
   * - Floorplan (``flow/floorplan.tcl``), scan
     - The cell area leaves out the ``spare_`` cells. Only revision B's
       netlist holds any, its 108 spare flip-flops, so the utilization, the
       revision B strip, the scan replacement and the ``scan_en`` hookup are
       as before.
   * - Spares (``flow/spares.tcl``, new, from ``4_grid.odb`` to
       ``4_spares.odb``, with its target in the Makefile)
     - creates the groups at the places that ``flow/settings.tcl`` holds for
       each revision, with revision A's flip-flops in revision B, fixes them
       as ``FIRM``, ties and powers them, and joins the flip-flops' ``CLK``
       and ``SCE`` in revision A. It then sets ``dont_touch``. It stops if a group leaves the rows or
       overlaps a fixed cell, or if a point of a row lies farther than 150 um
       from every group.
   * - Global placement (``flow/global_place.tcl``, its stamp in the Makefile)
     - reads ``4_spares.odb``, with the groups as fixed obstacles, and pulls
       the registers near the edge of their clock's reach inwards
   * - Scan chains
     - puts each pair of spare flip-flops after the nearest flop of its
       clock
   * - Trees (``flow/fabric_tree.tcl``, ``flow/sample_tree.tcl``)
     - a leaf for each group, as above
   * - Repairs, routing, fill, timing ECO (``flow/eco_round.tcl``)
     - the groups stay fixed, and the ECO round leaves the ``dont_touch``
       tie nets alone, as the spare check after revision A's ECO round in
       run 32 showed
   * - Revision B netlist (``eco/revision_b.tcl``)
     - stops on a used spare, then removes the spare gates, tie cells and tie
       nets before the buffers and keeps the flip-flops
   * - Checks (``scripts/area_account.tcl``, ``check_floorplan.tcl``,
       ``check_targets.tcl``, ``check_floorplan_faults.tcl``,
       ``clock_report.tcl``)
     - the kind ``spares`` and the stage ``4_spares`` in the area account,
       the utilization without the spares, a spare flip-flop taken off its
       chain among the faults of the floorplan check, and unused spares out
       of the clock report's insertion and skew
   * - Spare check (``scripts/check_spares.tcl``, new)
     - run with its self-test by ``make signoff`` among the checks of each
       revision

Metal-only change, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the report interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit
7) and the ``ID`` value 0x5045_0101 to both revisions in their metal and via
layers alone. The changed parts are stepping A1, on revision A's 1.2 layout,
and stepping B1, on revision B's. doc/interface.rst gives the registers. The
1.2 databases stand for the masks already made, so no cell is added,
removed, moved or resized, and every layer below Metal1, TopMetal1 and
TopMetal2 stays as it is.

The RTL change is a patch (eco/stepping.patch) that ``make`` applies to a
copy of the frozen sources. The copy is synthesized as the frozen RTL is,
and the result is the steppings' reference netlist. The layout change is
then made in four steps, each a script:

1. Compare the patched netlist with the base layout's netlist, register by
   register, by their next-state functions over 8,192 random states
   (eco/stepping_cones.py). Registers keep their names, and a clock gate's
   enable is folded into the next state of each register behind it. The
   registers that differ, and those that only the patched netlist has, are
   the points of the change.
2. Walk each point's cone in the patched netlist back to the nets whose
   function the base layout already has. These nets, the point's present
   data net and its inputs, and the host's registers form the point's pool.
   A function is offered through every net that carries it, except ports,
   the outputs of hold delay cells and nets that already have 8 loads (the
   fanout limit), so that a tap neither breaks the limit nor slows a delay
   cell on a timed path.
3. Map the point onto the kinds of gate that a spare group offers, fewest
   gates first, with any pool net and the tie levels as inputs. The present
   data net carries the base layout's slow path, so circuits that take it
   through one gate are tried first. Among the first 100 candidates of a
   size, those that one group can hold come first, then those with fewer
   gates after the present data net, fewer multiplexers and fewer levels. Each
   candidate is proved equal to the patched netlist's next state by a SAT
   run over the cones of both down to registers, ports and SRAM pins
   (Yosys ``sat``), in the cycles where the register's clock gate is open,
   and every other net of the same function is proved equal to the one
   named. A candidate that is refuted or undecided is dropped, and the
   point fails if none of up to four gates is proved.
4. Bind each point to the nearest group that can hold all of its gates (and
   its flip-flop, for a new register). A point that no group can hold starts
   in the group that holds most of it nearest the register that it feeds,
   binds its last gate first, and takes the rest nearest to that group, so
   that the wire into the register's pin stays short. Each input is joined to the nearest net of its function with
   a load to spare, and a new register's ``RESET_B`` to the nearest reset
   net of its siblings (the registers of the same name with another index)
   that has a load to spare. The bound spares lose their ties and
   ``dont_touch``, and only the nets on a changed pin lose their wires.
   Global routing gives them new guides, every other net keeps its own, and
   the detailed router routes them (eco/stepping.tcl). Antennas are mended
   by layer jumpers only, since a diode is a new cell, and the stage stops
   on any antenna violation, router marker, net over the fanout limit or
   cell that was added, removed, moved or resized.

The proofs of step 3 cover each point's data input in the functional mode
(``scan_en`` and ``scan_mode`` held at 0), with registers, ports and SRAM
outputs as free inputs. They do not cover the resets, the clocks or the
wiring of the layout. After routing, the changed layout's netlist is
compared again with the patched netlist by the random states of step 1,
and no register may differ. The proof of the whole layout is sign-off's
equivalence check against the synthesized patched RTL.

The same steps run on each revision, since revision B's buffers differ. On
run 32's layouts they gave the patch below in both revisions
(runs/34_steppings.rst).

.. list-table:: The patch, as mapped on run 32's layouts
   :header-rows: 1

   * - Point
     - Next state
     - Spare gates
   * - ``IRQ_STATUS[7]`` (new)
     - ``ev_report_sent``, or the bit held unless a write of
       ``IRQ_STATUS`` carries a 1 in bit 7
     - a flip-flop, a multiplexer selected by the bit itself, an
       AND-OR-invert and a NOR
   * - ``IRQ_ENABLE[7]`` (new)
     - ``ahb_hwdata[7]`` when ``IRQ_ENABLE`` is written, else the bit
     - a flip-flop and a multiplexer
   * - ``irq``
     - the present data net, or both new bits
     - a NAND of the bits selecting a multiplexer between the present data
       net and the high tie
   * - ``ahb_hrdata[7]``
     - the present data net, or the new bit of the register read
     - three multiplexers in a chain, which no single group holds, with the
       present data net at the last
   * - ``ahb_hrdata[0]``
     - the present data, or a read of ``ID``
     - a multiplexer and an AND-OR-invert that rebuild the present data gate
       from its inputs with the ``ID`` term, which leaves that gate in place
       with its output open

Timing step (after release 1.3, on main since a7ac347). A patch gate of drive strength 1 that drives a
register's data pin over more than 100 um gives a slow edge, which the
register's setup time then counts again: on B1's first build the
AND-OR-invert into ``ahb_hrdata[0]`` drove 229 um (50 fF) with a 0.67 ns
edge, and the register asked 0.50 ns of setup, which left B1 0.178 ns below
revision B. The stepping script therefore puts the ``sg13g2_buf_4`` of the
driving gate's group between that gate and such a wire. On run 32's layouts
this takes two buffers in each stepping: ``ahb_hrdata[0]`` (301 um) and
``ahb_hrdata[7]`` (110 um) in A1, ``ahb_hrdata[0]`` (229 um) and ``irq``
(281 um) in B1. The step times no path itself; sign-off's timing judges the
result. A tap step, off unless ``STEPPING_TAP_MARGIN`` is set, times the
nets that the patch may tap on the base layout's extraction and feeds the
patch's far loads of a near-critical one through the spare buffer nearest
its driver; on A1 it left 0.005 ns less setup slack than the taps alone
(runs/38_stepping_tap.rst), so it stays off.

Repair step (after release 2.0). Before and after the change, the script
times the data pin of each changed or new register at the slow corner, with
wires estimated from the placement. A pin that comes out below both the
base's worst setup slack and its own slack on the base, on that estimate,
has its worst path followed. Of the path's stages whose net reaches a load
over 100 um from its driver and whose driver has a free spare
``sg13g2_buf_4`` within 50 um, the slowest then drives its net's loads
through that buffer, and the pin is timed again, up to four buffers a pin.
It uses spare gates only, as the rule below asks. On run 56's revision B,
``ahb_hrdata[7]`` came out at -0.302 ns on the estimate against a floor of
+0.208 ns: its three multiplexers, two to a group, stand 200 um apart, and
the base's read logic has a NAND of drive strength 1 driving 480 um. B1
feeds that net through ``spare_g34_buf`` (+0.418 ns on the estimate; setup
+0.201 ns at sign-off, as revision B's). On run 55's revision A, A1 takes
no buffer.

Both new registers are spare flip-flops of ``fabric_clk`` groups, so they are
clocked from a leaf of their own and stay on their scan chains: the change
touches neither ``CLK``, ``SCD`` nor ``SCE``. Their ``RESET_B`` comes from the
reset nets of the other interrupt bits, which the fabric reset drives. The
patch leaves the groups that it uses without multiplexers, so a later change
near the host has the groups around it with their full set.

Layers and sign-off
^^^^^^^^^^^^^^^^^^^

A stepping may change Metal1 to Metal5 and Via1 to Via4, which is where the
signal routing lies. The detailed router may move a few wires of untouched
neighbours on those layers. Every other layer, the cells and their places,
the fill, the pins and the outline are held by the ``[frozen]`` table of the
stepping's sign-off configuration (signoff/palette_ep_a1.toml and
signoff/palette_ep_b1.toml), whose start is its revision's 1.2 final
database. The configuration has the same limits as the revision's, its
reference netlist is the synthesized patched RTL, and its goals hold the
added, removed, resized and moved cells at zero. ``make signoff`` builds the
steppings after both revisions, and runs their sign-off, scan shift
simulation, four-state simulation and clock report. ``make handoff`` lists
the GDS layers that differ between each stepping and its base, which is what
the mask order needs.

Timing repair and antenna repair may use only spare gates and routing. A
stepping must keep setup and hold slack at every corner not negative, as
sign-off requires, and the plan wants no worse setup than the base
layout's worst (+0.388 ns in revision A and +0.338 ns in revision B on run
32) and at least 0.10 ns of hold at the fast corner on every changed
endpoint. The patch adds up to three gates and a few hundred um of wire to
paths from the AHB inputs and the host registers, and it adds a load to
each net that it taps, so setup is the main risk. A tap on a net that
drives a hold delay cell is the worst case, since the cell's weak output
then drives the new wire too (finding 57 in doc/design_review.rst). Hold
is a lesser risk on the two new registers, whose data comes back from their
own outputs through one to three multiplexers.

SRAM input diodes
~~~~~~~~~~~~~~~~~

The kit's antenna rule (its antenna deck, rule 7.1 Ant.b) bounds the
cumulative metal area joined to a gate, over the gate's area, at 200, the
limit of the technology LEF. A driver's or diode's diffusion protects the
gate only from the metal level at which it joins the gate's net. An SRAM
input is a gate inside the macro with wiring of its own on Metal1 and
Metal2, which the macro's LEF gives only as figures (``A_ADDR[1]`` of
``RM_IHPSG13_1P_512x64_c2_bm_bist``: 7.77 um2 of Metal2 over 0.20 um2 of
gate). Sign-off's antenna check, ``check_antennas`` on the database, reads
those figures and not the GDS, and a net that reaches an SRAM pin from
Metal4 leaves the pin's Metal2 and Metal3 with no diffusion below them.

So each SRAM input gets an ``sg13g2_antennanp`` of its own on its net, placed
facing its pin just outside the macro's 15 um halo, after the global-route
stage's repairs and before its last global route, and then legalized
(``place_sram_diodes`` in flow/common.tcl). An input held by a tie cell gets
none: the floorplan stage gives every tied pin a tie cell of its own, whose
diffusion sits beside the pin. The stage prints how many SRAM inputs have
no diode on their net and the farthest diode from its pin, and stops on
nothing: in runs 59 and 60 no input lacked its diode, and the farthest lay
102 um (A) and 87 um (B) from its pin, centre to centre.
Revision B places its own, since it starts from revision A's netlist without
diodes; the steppings keep their base layout's.

The project's GDS antenna check (runs/own_checks.rst, GDS antennas) runs the
kit's deck on each final GDS with the diffusion counted only from the metal
that joins it, and fails a gate over 220. Sign-off's antenna check cannot
judge this, which signoff/pending lists under ``antenna_gds``.

Power and clock
---------------

The grid has Metal1 rails, Metal5 straps running east-west over every SRAM and
across the core, and TopMetal1 straps running north-south in VDD and VSS
pairs, which are the block's supply pins. The Metal5 straps lie at a 37.8 um
pitch midway between rails, because pdngen did not finish with straps over
the rails. The TopMetal1 pairs are 2.2 um wide at a 75.6 um pitch. Signals
route on Metal2 to Metal5, and Metal1 is left to the rails and cell pins. ``VDD!`` and ``VDDARRAY!`` of each
SRAM go to ``VDD``. Nothing is drawn on TopMetal2, which belongs to the chip.
The chip's TopMetal2 straps run east-west in pairs at a pitch of at most
150 um, and each crossing with a TopMetal1 strap is a feed point for the
static IR analysis. The drop on each rail stays within 3%.

``fabric_clk`` has one tree from the east edge, with clusters of at most 8
sinks (the Liberty fanout limit), clock gates (``sg13g2_slgcp_1`` in
``pe_clock_gate``) on the engine, tracker, corner turn, map and interpolator,
and the SRAM branch taken early. ``sample_clk`` has a small tree in the west
end of band A.

Clock tree plan, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's ``fabric_clk`` tree is the stock builder's: 1,586 cells in 29
levels, almost all ``sg13g2_buf_16``, 195 mm of wire, and its root buffer
1,232 um from the pin at the end of a 1,824 um port net whose slew is
0.92 ns. At the slow corner its insertion is 3.77 to 4.46 ns (4.12 mean) and
its register skew 0.69 ns. Of the 8.79 mW of clock network power on the
workload, 2.94 mW is in 225 balancing buffers and 3.51 mW in 1,077 branch
buffers, and the inputs of the ``sg13g2_buf_16`` cells alone load the tree
with about 24 pF, twice the 11.3 pF of the 4,113 register clock pins. These
figures come from scripts/clock_tree_levels.tcl and sign-off's power report
on run 18's revision A (runs/clock_tree_before.rst).

Release 1.1 replaces that tree with one planned from the floorplan, built by
its own script in the tree stage, with these targets at the slow corner on
extracted parasitics, in both revisions and both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 18, revision A)
     - Target
   * - Slew at every clock tree pin, both clocks
     - 1.04 ns (``fabric_clk``, at the root buffer of a gated branch),
       0.21 ns (``sample_clk``)
     - at most 0.5 ns (``set_max_transition -clock_path`` in both SDCs)
   * - ``fabric_clk`` insertion, mean
     - 4.12 ns
     - at most 2.8 ns
   * - ``fabric_clk`` register skew
     - 0.69 ns
     - at most 0.40 ns
   * - SRAM clock lead over the registers along the pin edge
     - 1.02 ns mean, 0.79 to 1.17 ns
     - 1.0 ns, within 0.2 ns, with at most 0.15 ns of slew at the SRAM clock
       pins
   * - ``sample_clk`` insertion and skew
     - 1.04 ns, 0.21 ns
     - the same or better
   * - Clock network power on the workload, total power
     - 8.79 mW, 19.57 mW
     - at most 6.0 mW, at most 17.0 mW
   * - Tree buffer area (area account)
     - about 66,000 um2
     - at most 44,000 um2

The tree is an H-tree over the two logic bands, fed by a trunk from the east
pin:

.. list-table:: ``fabric_clk`` tree, revision A (revision B in parentheses)
   :header-rows: 1

   * - Level
     - Where
     - Cell
   * - Root
     - beside the ``fabric_clk`` pin, (1,940, 320)
     - ``sg13g2_buf_16``
   * - Trunk
     - west along band B at y = 355 (335) to x = 976, then north up the
       central channel to the hub at (976, 678) (640), one repeater about
       every 450 um, three in all
     - ``sg13g2_buf_16``
   * - Band taps
     - from the hub north to (976, 990) (933) in band A and south to
       (976, 355) (335) in band B, each about 320 um (300 um)
     - ``sg13g2_buf_16``
   * - Arms
     - from each band tap east and west to x = 488 and x = 1,464
     - ``sg13g2_buf_16``
   * - Sub-arms
     - from each arm to x = 244, 732, 1,220 and 1,708, the centres of 4
       regions of about 488 x 230 um in each band
     - ``sg13g2_buf_8``
   * - Delay stages
     - two stages below each sub-arm, ahead of the regional trees, so that
       the SRAM chains can be taken off the sub-arm 1.0 ns ahead of the
       registers
     - ``sg13g2_buf_4``
   * - Regional trees
     - below each region's delay stages: its clock gates and about 500
       registers, in three levels built by the tree builder on the listed
       nets, with clusters of at most 8 sinks and at most 60 um across
     - ``sg13g2_buf_8`` on the two upper levels, ``sg13g2_buf_4`` at the
       leaves

Every path from the pin to a region crosses the same number of stages and
about the same length (about 2,350 um in revision A and 2,300 um in revision
B, against 2,730 um from the pin to the farthest corner of band A), so the
upper tree is balanced by construction and the builder only balances each
region. A region's farthest register lies about 360 um from its sub-arm end,
and about 590 um in band B's east region, which holds the host interface in
the south-east corner. The central channel holds the
trunk and the two band taps. The registers placed in the channel hang on
the nearest sub-arm. Registers east of
``u_transform_bank1`` (the host interface at the south-east corner) hang on
the east sub-arm of band B.

The stage delays below are computed from the slow and fast Liberty views with
0.2 fF/um of wire (estimates). Root and trunk take 0.58 ns at the slow
corner, band tap, arm and sub-arm 0.47 ns, the two delay stages 0.32 ns, the
gate stage 0.19 ns, and the three regional levels 0.63 ns, about 2.2 ns in
all, which leaves 0.6 ns for placement and extraction against the 2.8 ns
target. At the fast corner the same tree takes about 1.0 ns. No stage's
slew exceeds 0.12 ns at the slow corner.

A clock gate (``sg13g2_slgcp_1``) cannot stand in for a buffer level. It
reaches the 0.5 ns slew limit at 78 fF at the slow corner, and a gated
branch whose gate drove a regional level would arrive 0.55 to 0.67 ns late.
Each gate therefore drives one ``sg13g2_buf_8`` beside it, and every
ungated branch gets one ``sg13g2_buf_8`` stage in the same place, so gated
and ungated branches have the same stages. The registers of one gate can span
several regions (the transform engine's fill about three of band B's, and
the corner-turn and map read registers run along pin edges the width of the
core), so a gate is cloned once for each region that holds its registers,
and each clone is placed at the centroid of its registers in that region.
Cloning keeps the logic, since each clone takes the same enable and test
enable.

The cell count is set by the fanout limit of 8: 4,113 registers need about
515 leaf buffers, about 80 on the two levels above them, 16 delay stages,
the gate buffers and the 18 cells of the upper tree, about 630 in all
(estimate), against 1,586. Their area is about 10,300 um2. The
load falls to 28 to 33 pF (11.3 pF of register pins, about 2.6 pF of buffer
inputs, and 14 to 19 pF of wire at 0.2 fF/um over 70 to 95 mm), against about
75 pF, so the clock network power should fall to 3.3 to 3.9 mW (estimate,
scaled from run 18's 8.79 mW by the load).

The SRAM clock pins are driven from the sub-arm nearest each bank, ahead of
the delay stages, through a chain that arrives 1.0 ns ahead of the
registers along the bank's pin edge. Below the sub-arm the registers arrive
about 1.1 ns later at the slow corner (delay stages, gate stage and regional
levels), and a chain of one ``sg13g2_buf_8`` and 120 to 270 um of wire takes
about 0.15 ns. Each chain's length is set from the built tree's arrivals at
its sub-arm and at those registers, not from these estimates. The slew at
each SRAM clock pin is held to 0.15 ns, because the SRAMs' address hold at
the slow corner rises from 0.85 ns at 0.1 ns of clock slew to 1.21 ns at
0.5 ns. Release 1.0 took the chains from wherever the built tree had the
right arrival, which put the first chain buffer at its driver and left one
SRAM clock pin over its slew limit.

The trunk and the band taps, arms and sub-arms are routed with a
non-default rule of twice the width and twice the spacing on Metal4 and
Metal5. The rule lowers their resistance and the coupling to their
neighbours, which matters most on the 1.3 mm trunk. The trunk and band B's
tap run side by side over the same 323 um of the channel between the corner
banks, and the two take about 6 of its 574 Metal4 tracks (1.0%), which
scripts/channel_crossings.tcl counts as two nets whatever their width. The
crossing count stays far below 75%. The regional trees use the default
rule. The rule binds only the layers on which the router puts the nets. In
run 25 all 18 upper tree nets were routed on Metal2 and Metal3, where the
rule is the default, so it had no effect (design review, finding 40). Since
release 1.1.1 every session that routes gives the global router a Metal4 to
Metal5 layer range for clock nets (``clock_route_layers`` in the flow's
settings), which it applies to the clock nets that drive no register: the
upper tree, the spines and the branch, regional and SRAM chain levels. The
leaf nets to the registers stay on Metal2 to Metal5. Under congestion the
global router may still drop the rule on a net (it did so on ``clock_tap_b``
and ``clock_trunk_1``, GRT-0273), but not the layer range.

In the shift mode both clocks run at 25 MHz through the same trees,
with every clock gate opened by ``scan_en``, so the figures at the slow
corner are the same as in the functional mode.

``sample_clk`` tree, release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample domain holds 470 registers in the west end of band A, about 360
by 200 um. Each of its 8 clock gates (``sg13g2_slgcp_1``) owns 50 pilot FIFO
registers spread over the whole domain, and 70 registers are ungated. The
stock tree builder, which built this tree up to release 1.1, put a level of
two buffers between its root and the gates, one stage of delay for 400 of
the 470 registers, and left revision B's mean insertion 8 ps over release
1.0.1's. The tree stage now builds it from the placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Where
     - Cell
   * - Root
     - the centre of the gated registers, on the port net
     - ``sg13g2_buf_16``
   * - Clock gates
     - the 8 gates in two rows around the root, each with one
       ``sg13g2_buf_8`` beside it
     - ``sg13g2_slgcp_1``
   * - Gated regional trees
     - below each gate's buffer, clusters of at most 8 of its registers,
       found by halving, one ``sg13g2_buf_4`` each
     - ``sg13g2_buf_4``
   * - Ungated branch
     - on the port net, one buffer at the centre of the 70 registers, a
       regional tree whose leaf clusters are at most 60 um across, and a
       delay chain ahead of the buffer
     - ``sg13g2_buf_4`` chain, buffer of the size chosen below

The ungated branch passes neither the root nor a gate, so it would arrive
about 0.24 ns before the gated registers. The stage measures both on the
placement estimate, tries a chain of one stage fewer, the same and one more
than the first measure asks for (about 0.13 ns a stage), each with the
branch buffer at ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16``, and keeps
the pair whose ungated mean comes nearest the gated mean. The 60 um limit on
the ungated leaves keeps each leaf's delay alike: with clusters of 8 by count
alone, two leaves spanning over 150 um arrived 0.13 ns after the rest.

The trials of runs 20 to 24 changed the plan in three places. The two delay
stages below each sub-arm are gone, because the gate stages and the regional
trees put the registers 1.5 ns or more below the sub-arm, so the SRAM chains
had to wait for the registers, not the reverse. In their place each region
has a spine of ``sg13g2_buf_8`` below its sub-arm, and each branch hangs on it
lower the fewer gate stages it passes, which balances gated and ungated
branches without delay chains. The leaf clusters of up to 8 registers are
built by the stage itself, by halving each region, because the tree builder
gave each of 106 small nets a root and a binary tree of its own. A gate's own
registers and each group of up to 8 child gates get a copy of the gate, placed
at the centroid of its registers with its buffer against it, so no clock net
drives more than 8 loads.

The tree stage of the flow, flow/cts.tcl, builds the tree with
flow/fabric_tree.tcl in both revisions, and since release 1.1.1 the
``sample_clk`` tree with flow/sample_tree.tcl. Run 24 took it through routing on revision A with 0.494
ns of register skew, because the global route stage and the ECO then added
a buffer in front of each group of registers whose clock pin slew was over
0.18 ns (0.15 ns in the ECO), each about 0.23 ns of extra stage on a
balanced leaf. Since then both stages first size up the leaf that drives
such pins, one size a pass (``sg13g2_buf_4``, ``sg13g2_buf_8``,
``sg13g2_buf_16``), and add a buffer only for pins that the largest leaf
leaves over the limit.

Run 25, a clean build of both revisions (runs/25_clock_trees.rst), added no
such buffer. On extracted parasitics at the slow corner, ``fabric_clk`` has a
mean insertion of 2.575 ns and 0.281 ns of register skew in revision A, and
2.673 ns and 0.364 ns in revision B; the SRAM lead over the registers along
each pin edge is 0.940 to 1.088 ns and 0.981 to 1.168 ns, the worst tree
slew 0.187 and 0.205 ns, the clock power 3.98 and 3.92 mW and the total
power 14.71 and 14.69 mW, with 19,547 and 19,804 um2 of tree buffers in both
trees. ``sample_clk`` met its targets in revision A (0.981 ns, 0.099 ns),
but its mean insertion in revision B was 1.030 ns, 8 ps over release 1.0.1's
1.022 ns, with its skew lower (0.152 against 0.159 ns).

Run 27 built release 1.1.1 (runs/27_sample_tree_layers.rst). With the
planned ``sample_clk`` tree its mean insertion is 0.862 ns (A) and 0.881 ns
(B), and its skew 0.103 and 0.070 ns. ``fabric_clk`` has 2.489 and 2.635 ns
of mean insertion and 0.351 and 0.377 ns of skew, and 98.6% and 98.5% of
the upper tree's wire lies on Metal4 and Metal5. The SRAM lead is 0.927 to
1.080 ns in A and 0.971 to 1.223 ns in B, where transform bank 1 misses its
1.2 ns bound.

Both SDCs set ``set_max_transition 0.5 -clock_path`` on both clocks. The clock
report (scripts/clock_report.tcl), run by ``make signoff`` on each revision's
final layout with sign-off's extraction, fails where a tree pin's slew is over
that limit at any corner in either mode, and at the slow corner in either mode
where ``fabric_clk``'s mean insertion is over 2.8 ns, its register skew over
0.40 ns, an SRAM clock pin's lead over the ``fabric_clk`` registers along its
pin edge (within its width and 60 um of the edge, the flow's setting) is
outside 1.0 ns +- 0.2 ns or its slew over 0.15 ns, ``sample_clk``'s mean
insertion or skew is over release 1.0's (revision A 1.038 and 0.210 ns,
revision B 1.022 and 0.159 ns, run 19), or the buffers of both trees have
more than 44,000 um2. Sign-off's configuration of both revisions holds the
clock network power to 6.0 mW and the total power to 17.0 mW as goals.

Power recovery, release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block goes into a battery-powered analyzer, and release 2.0 lowers the
power on the workload to at most 14.3 mW, with at most 3.8 mW in the clock
network, in both revisions. The figures are sign-off's (``power_mw`` and
``clock_power_mw``), on the workload with extracted parasitics at sign-off's
power corner, the typical one. Everything else of release 1.2 holds: the
locked limits, setup and hold, the clock tree targets of release 1.1, port
register skew, IR drop, DRC, LVS and antennas, the spares' reach of 150 um
and share of 1% to 2%, and spare flip-flops that a metal-only change can
still use. The RTL, the testbench and the steppings' patch stay as they are,
and new base layers are built for both revisions.

``make power-breakdown`` splits sign-off's power of a layout by kind and by
unit, from sign-off's power folder and the final layout, and its parts add
up to ``power_mw`` and, for the clock kinds, to ``clock_power_mw``. The
clock port nets (0.009 and 0.010 mW) lie outside both, as in sign-off's sum.
On release 1.2's layouts (run 35):

.. list-table:: Release 1.2, run 35, mW
   :header-rows: 1

   * - Kind
     - A
     - B
   * - Total, clock group
     - 15.82, 4.52
     - 15.61, 4.30
   * - Tree buffers of both clocks (A: 292 ``sg13g2_buf_8``, 813
       ``sg13g2_buf_4``, 12 ``sg13g2_buf_16``)
     - 3.86
     - 3.59
   * - Spare clock leaves (the leaf beside each group, and the branch
       buffers that drive only such leaves)
     - 0.37 (57 cells)
     - 0.43 (62 cells)
   * - Clock gates and SRAM clock buffers
     - 0.29
     - 0.28
   * - Spare flip-flops, clocked every cycle
     - 0.54
     - 0.54
   * - Register clock pins (internal power with only the clock toggling)
     - 3.96
     - 3.96
   * - Registers otherwise
     - 1.32
     - 1.32
   * - SRAMs
     - 3.09
     - 3.09
   * - Logic gates
     - 1.61
     - 1.62
   * - Repair buffers (5,406 in A: 3,883 ``sg13g2_buf_1``, 815 ``_4``, 638
       ``_8``, 68 ``_2``, 2 ``_16``), 0.15 mW of it internal
     - 0.71
     - 0.71
   * - Other buffers (hold, port, channel, SRAM output), tie cells
     - 0.07
     - 0.06

Release 1.2 added 1.28 mW to release 1.1.1's 14.54 mW in revision A. The
spares' leaves and flip-flops account for 0.92 mW of it, and the rest is the
change of placement and tree that the fixed groups and the register pull
brought: the regional tree level, which now also drives 43 of the spare
leaves, 0.27 mW, the rest of the clock network 0.05 mW and the buffers
0.03 mW (runs/41_power_breakdown.rst, with revision B's 1.25 mW split
alike). The register clock pins, the SRAMs and the
registers' data power follow the frozen RTL and its clock gates, and no
layout measure reaches them.

Measures
^^^^^^^^

Each measure is judged on its own at placement or at the tree stage before
it joins a build, and every build is judged at global route before detailed
routing.

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving, estimate
     - Risk
     - Test
   * - Gate each spare pair: an ``sg13g2_slgcp_1`` in place of the group's
       leaf buffer, with ``GATE`` on ``scan_mode`` and ``SCE`` on
       ``scan_en``, so that the pair is clocked in the shift and capture
       modes and stopped in the functional mode. A change that takes a
       flip-flop moves ``GATE`` to the group's tie-high net, in metal alone,
       and the tie-high net keeps a free load for it because the second
       multiplexer's ``A1`` moves to the second tie-low net, which has one.
     - 0.76 mW in each revision, 0.31 mW of it in the clock group: the
       leaves' 0.32 mW and the flip-flops' 0.54 mW, less 54 closed gates at
       1.75 uW each (their ``CLK`` pin's passive power) and 0.011 mW at the
       gates' drivers. Hanging the gates of the branches that hold only
       spares (a3 in A, a3 and b0 in B) on a branch with registers saves
       0.06 and 0.11 mW more.
     - A constant on ``GATE`` stops the timer's clock at the gate: with a
       tie cell there, run 40 found the pair unclocked in both modes and
       the next flop's ``SCD`` unconstrained. With ``GATE`` on
       ``scan_mode`` the pair is clocked in the shift mode, and sign-off's
       early checks pass with no exception. The tree stage, the clock report
       and the spare scripts see a stopped clock there (below).
     - ``signoff run --early`` on the built placement, the tree stage's log,
       the clock report in both modes with its self-test, the spare check,
       the area account, the scan shift test through every chain,
       ``make revision_b``, and the steppings, which take two flip-flops each
   * - Size the tree's active branch buffers down: a spine or regional level
       ``sg13g2_buf_8`` that drives a short net becomes an ``sg13g2_buf_4``,
       chosen by load inside flow/fabric_tree.tcl before the spine, trim and
       SRAM chain passes, so that they balance the smaller cells
     - 0.1 to 0.2 mW in the clock group. Run 42 sized every spine and
       regional level at the tree stage and saved 0.40 mW of tree power on
       the estimate, but the trim pass added 277 delay buffers and the mean
       insertion rose by 0.46 ns. The regional levels alone saved 0.10 mW
       for 0.15 ns of insertion.
     - the mean insertion: run 39's final layout reads 2.561 ns against
       2.8 ns. Revision A's skew is 0.384 ns against 0.40 ns, revision B's
       largest SRAM lead 1.194 ns against 1.2 ns, and hold at the fast corner
       +0.100 and +0.095 ns with 27 and 29 endpoints under 0.13 ns, most of
       them chain links
     - the spine pass's spread, the count of branch delays and the mean
       insertion at the tree stage, then the clock report after routing,
       sign-off's hold at the fast corner in both modes, and the count of
       hold cells added
   * - Size the leaves by their load: an ``sg13g2_buf_2`` in place of the
       ``sg13g2_buf_4`` where the slew at its registers stays under 0.15 ns
       at the slow corner on the placement estimate and its delay within the
       75th percentile of the leaf delays with ``sg13g2_buf_4``, chosen in
       flow/fabric_tree.tcl before the spine passes. Sign-off holds every
       clock pin to 150 ps at the typical corner, and the global route stage
       sizes a leaf up at 0.18 ns at the slow corner. The regional levels
       are sized from ``sg13g2_buf_8`` to ``sg13g2_buf_4`` by the same rule.
     - up to 0.4 mW. Run 42 made every leaf an ``sg13g2_buf_2`` at the tree
       stage and saved 0.38 mW of tree power and 0.43 mW in all on the
       estimate, with the insertion unchanged, but 15 tree pins broke
       0.5 ns of slew, many more the 0.18 ns of the flow, and the skew rose
       to 0.439 ns. Run 43's rule sized 249 of 624 leaves and 6 of 48
       regional buffers in revision A, most of them behind clock gates,
       and the tree buffers fell by 0.04 mW only
     - clock slew and skew, and hold where a leaf gets later
     - the clock report at the tree stage and after routing, and sign-off's
       clock slew and hold
   * - Take out the repair buffers that the resizer added where no limit
       needs them, and size gates down where setup allows, in the ECO on
       extracted parasitics with hold repaired after
     - at most 0.15 mW for removal, since a removed buffer's wire stays on
       its driver; sizing as measured
     - hold at the fast corner (a removed ``sg13g2_buf_1`` takes about
       0.06 ns off its path, and 2,743 hold checks of A have under 0.20 ns)
     - sign-off's slack at both corners in both modes, and the breakdown's
       repair buffer and logic rows before and after
   * - Calibrate the global route estimate against the extraction at its
       cause, so that the correlation check passes on both revisions. On
       revision B's worst case (``u_core.u_map.host_bank`` to
       ``read_data[14]``, 0.620 ns kinder estimated than extracted) an
       ``sg13g2_nand3_1`` drives 90 fF estimated and 103 fF extracted with a
       1.2 to 1.4 ns edge, and an ``sg13g2_a21oi_2`` drives 267 and 331 fF
       of channel wire with a 1.8 to 2.2 ns edge, so 15% to 24% more
       capacitance costs 0.50 ns of data arrival. The channel nets extract
       above the layer median, and no repair limits such edges. The channel
       nets' capacitance is calibrated on its own. A data slew limit for the
       repairs would cure the cause too, but 367 (A) and 369 (B) nets have
       edges over 1.0 ns and 1,589 and 1,607 over 0.5 ns, so it is judged
       apart, with its buffers, power and band fill, and is not part of the
       power budget.
     - none, but sizing for power leans on the estimate
     - a changed estimate changes every repair in the flow
     - the correlation check (``make correlation``) on both revisions, and
       scripts/trials/correlation_path.tcl on its worst path

The budget is tight. The spare gates give about 0.76 mW, the branch sizing
0.1 to 0.2 mW within the insertion target, the leaf sizing up to 0.4 mW and
the repair buffers at most 0.15 mW (runs 40 and 42), about 1.2 to 1.5 mW in
all, against the 1.53 mW that revision A needs (15.82 to 14.3 mW) and
1.31 mW in B. The clock group needs 0.72 mW in A and 0.50 mW in B, and the
three clock measures give about 0.8 to 0.9 mW. Hold cells after sizing and
trim cells of a tree balanced again add power that the estimate does not
count. Revision A's total may therefore be missed by up to 0.3 mW. Tie-cell
sharing saves area but no power, since the tie cells leak 0.1 uW in all,
and is left out.

The gate is a tree cell with a name prefix of its own
(``clock_gate_spare_gNN``, since the spare scripts take every name that
starts with ``spare_g`` for a spare cell),
so the spares keep their 756 cells and 13,325 um2 and their share, and
the area account counts the gates with the tree. The edits by stage:

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Edit
   * - Spares (flow/spares.tcl) and the spare check
     - the second multiplexer's ``A1`` on the second tie-low net. The spare
       check accepts the gate as the pair's leaf driver, with ``GATE`` on
       ``scan_mode`` for an unused pair and on the group's tie-high net once
       a flip-flop of the pair is used
   * - Trees (flow/fabric_tree.tcl, flow/sample_tree.tcl)
     - the tree is built and balanced with leaf buffers, since the timer
       sees no clock behind a closed gate and the passes average the spare
       arrivals; each spare leaf is then swapped for its gate at the same
       place. The active branch buffers are sized by load before the
       passes
   * - Revision B netlist (eco/revision_b.tcl)
     - removes the gates with the buffers, and revision B's tree stage makes
       them again
   * - Clock report (scripts/clock_report.tcl)
     - stops at a gate whose output carries no clock in the mode, keeps the
       gate's pins in the slew check, leaves them out of insertion, skew and
       port register figures, and prints the number of stopped gates: 54 in
       the functional mode and 0 in the shift mode on an unchanged base
   * - Stepping script (eco/stepping.tcl)
     - moves the pair's ``GATE`` to the tie-high net when it takes a
       flip-flop

Revision B's bands are the fullest rows: north of the map banks 77.4% and
south of the corner banks 73.1% in run 35, against a placement density of
0.74. Each gate is 16.33 um2 larger than the leaf it replaces, which adds
0.10 and 0.08 points there, and sizing half of revision B's 254
``sg13g2_buf_8`` down takes off about 0.13 points. A data slew limit would
add 0.46 and 0.71 points at 1.0 ns. Revision B's global route overflow is
judged on the first build with all measures.

Results so far
^^^^^^^^^^^^^^

Run 43 built both revisions with the gates and the sizing by load
(runs/43_power_build.rst). The gates gave the 0.77 mW that the plan
expected in each revision. The sizing by load gave 0.04 mW, because the
leaves that keep the slew and the delay spread with the smaller cell are
mostly behind clock gates. Revision A came to 15.005 mW with 4.161 mW in
the clock group, revision B to 14.885 and 4.030 mW, and both miss the
targets (signoff/pending, rows power and power_revb).

.. list-table:: Measures tried, revision A, mW saved
   :header-rows: 1

   * - Measure
     - Run
     - Saving
     - Why not more
   * - Spare clock gates
     - 43, built
     - 0.77
     - as planned
   * - Leaves and regional levels sized by load
     - 43, built
     - 0.04
     - the slew limit and the delay rule leave the busy leaves as they are
   * - Spines sized by load
     - 45, tree stage
     - about 0.19
     - 0.17 ns more insertion and 133 more delay buffers
   * - Recovery by slack
     - 44, routed layout
     - 0.066
     - 0.185 ns of setup, delay cells in place of buffers

The register clock pins, the SRAMs, the registers' data power, the logic
and the repair buffers' switching come to 10.7 mW and follow the frozen
RTL. Under 14.3 mW they leave 3.6 mW for the clock network, 0.5 mW below
run 43's and below release 1.1.1's tree without spares.

Run 43's revision B missed the register skew target (0.502 ns against
0.40 ns), because the global route stage gave 18 groups of far clock pins
a buffer after their leaf, a stage more. The clock sink repair now hangs a
group's new leaf beside the old one where the leaf's input net has a load
to spare. In run 46 (runs/46_sink_repair_trial.rst) this took 14 of the
18 groups and the skew to 0.415 ns, and the 4 groups on full input nets
still arrived last. Where the input net is full, the repair now copies the
stages above the leaf from the nearest net up the branch with a load to
spare, and sizes the highest copy down until its group arrives with the
registers beside it (runs/47_sink_copy_trial.rst). Run 48, the release
build of 2.0, gives revision B 0.324 ns of skew with all 18 groups at
their branch's stage count, and revision A, which has no far clock pins,
the layout of run 43 (0.399 ns). Run 48 comes to 15.005 and 14.849 mW
(4.161 and 3.995 mW in the clock group), 0.820 and 0.757 mW below release
1.2 (runs/48_release_2_0.rst). Run 50, a clean build of the commit that holds
the record, rebuilt those layouts byte for byte, with SIGNOFF PASS on
revisions A and B and steppings A1 and B1 (runs/50_release_2_0_clean.rst).

Release 2.1's netlist left revision A's register skew at 0.438 ns in run
54's clock report, over the 0.40 ns target. Its latest registers hang on a
leaf whose six sinks lie over 110 x 180 um, its earliest on a leaf that the
global route stage's slew repair sized up, and no stage acted on the flow's
own measure (0.405 ns at global route). The timing ECO
(flow/eco_skew.tcl) now counts a register skew over 0.37 ns on its own
extraction, in either mode, as a miss, and each round first sizes leaves on
the extracted wires, a size a pass: a leaf with a register more than
0.34 ns after the earliest one size up, and a leaf with a register more
than 0.34 ns before the latest one size down, put back where its registers'
clock slew goes over the ECO's 0.15 ns. Both figures lie below the target
to leave room for the round's own routing and for sign-off's extraction. In
run 55 one round took revision A from 0.435 ns to 0.338 ns in two passes
(36 leaves resized, 50 reductions put back for their slew), and its
extracted result read 0.336 ns, with setup +0.398 ns and hold +0.105 ns.

Each ECO round routes the 18 upper tree nets of ``fabric_clk`` again from
scratch under their double rule, whether or not their cells changed
(flow/eco_round.tcl). With their wires kept, the round's detailed router
rerouted them anyway and left three of revision B's open in runs 59 and 60,
and with the rule taken off for the round they came back at the default
width (run 61). A round routes globally before its timing repairs, since
``repair_timing`` starts the global router's incremental mode, whose
callback crashed OpenROAD at the first resize on a database that the
session had not routed; both ``repair_design`` runs come before that
global route, since ``repair_design`` stops on ``RSZ-0074`` once that mode
has started (runs/61_eco_rule_net_trials.rst). A round that counts as many
misses as the best layout so far is kept if it brings the register skew,
summed over the modes beyond the ECO's 0.37 ns, more than 1 ps nearer, or
leaves it level with more setup slack. The skew trim's estimate does not
foresee the rerouted upper tree: in run 65 revision A's rounds read 0.409,
0.386 and 0.390 ns on the extraction after estimates of 0.339, 0.365 and
0.386 ns, and the ECO kept the second round.

The calibration measure was tried as a data slew limit of 1.0 ns in the
functional mode at the shift hold stage, ahead of any global route (at
the global route stage OpenROAD's repair_design stopped on SIGSEGV). On
revision B (run 49) it took the correlation check from 14 paths over 50 ps
to 5 (worst 0.572 to 0.117 ns), and on revision A (run 51) it left the
one path, an SRAM read path through a repeater chain with no slow edge
(0.057 to 0.077 ns). It cost 0.102 and 0.117 mW and 1.8% and 2.0% of the
cell area, passes the check on neither revision, and is not in the flow
(signoff/pending, rows correlation and correlation_revb).

Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``, a few sized up to ``_2`` by
the repairs), and the spare flip-flops are on the chains like any other flop
(see Spare cells, release 1.2). Chain 0 holds the
``sample_clk`` flops, and chains 1 to 7 the ``fabric_clk`` flops, stitched by
placement, so no chain crosses a clock and no lockup latch is needed. No chain
ends on the first stage of a synchronizer. The clock gates open on
``scan_en``. Each ``scan_in`` passes an AND gate with ``scan_mode`` before
its chain, and each ``scan_out`` one after it, so in the functional mode the
scan ports are constant and need no timing budget, and in shift mode they
are timed against their 10 ns budgets.

Revision B
----------

Revision B gives up a full-width strip at the north edge to the LDPC decoder
and is otherwise revision A's design. It is built as an ECO on revision A's
final database (``6_final.odb``, the routed layout after the timing ECO and
fill), by ``make revision_b`` in build/flow/palette_ep_revb. The netlist is
revision A's with its buffers, spare gates and spare tie cells removed and
its scan chains unchanged, and the macros, cells, clock trees and routes are
placed again. Since release 1.1.1
global placement starts from revision A's cell places, with each band and
the macro rows between them scaled to their height in revision B: placed
from scratch, revision B's first build of 1.1.1 scattered 83 of the pilot
FIFO's 400 storage registers over the die, with 35% more placement wire
than run 26. The west, south and
east pins and the keep-out keep their exact shapes, and the north pins move
down onto the new edge. Both revisions are delivered, and the integration
notes (doc/integration.rst) give their pins side by side.

Figures of revision B that only its routed layout can give (channel load,
clock insertion, IR drop) are measured on revision B's build. The integration
notes give them for the release build (run 18).

Strip depth
~~~~~~~~~~~

The strip is a whole number of rows that raises the utilization (see
Floorplan) to at least 56% of the free area that remains. Release 1.0 took
the fewest such rows for its netlist, and the strip has kept that depth
since, as the table below derives. The
free area is that of the Floorplan section, with 21,231 um2 of keep-out
inside the core. The table uses the figures of run 14's floorplan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Cell area at the start of placement
     - measured by the floorplan stage, scan flops counted
     - 636,582 um2
   * - Free area of revision A
     - 2,518,607 um2 of core less 1,220,589 um2 of SRAMs and 21,231 um2 of
       keep-out inside the core
     - 1,276,786 um2 (49.9%)
   * - Free area at 56%
     - 636,582 / 0.56
     - 1,136,754 um2
   * - Depth to give up
     - (1,276,786 - 1,136,754) / 1,942.56 um of core width
     - 72.09 um (19.07 rows of 3.78 um)
   * - Strip
     - next whole row
     - 20 rows, 75.60 um
   * - Free area of revision B
     - 1,276,786 - 75.60 x 1,942.56
     - 1,129,929 um2 (56.3%)

Nineteen rows would give 55.97%. The revision B strip is 20 rows (75.60 um).
The strip has been 20 rows since release 1.0, and it is a setting, because
the outline and the pins of a released revision are the chip's: the
neighbour's block is drawn to the strip that revision B cedes, so a later
netlist keeps it as long as its cells still reach 56% with it, and the
floorplan stage fails if the rule would need more rows. A strip of fewer
rows would take area back from the neighbour. Release 2.1's netlist, whose
FIFO words have no reset and so take tie cells, holds 639,578 um2 of cells at
the start of placement (run 52), for which the fewest rows would be 19, one
fewer than the strip; it reaches 56% with the 20 rows, and the targets check
judges revision B by that and prints the figure with one row fewer. The 51% stop of
revision A does not apply to revision B. The floorplan stage
checks the strip again on revision B's own netlist, which holds 636,682 um2
of cells. Since release 1.2 that netlist also holds the 108 spare
flip-flops, which the stage leaves out of the cell area. A trial of that stage on run 14's final netlist printed:

.. code-block:: text

   floorplan: revision A core 1942.56 x 1296.54 um, utilization 49.9%
   floorplan: revision B strip 20 rows, 75.60 um
   floorplan: revision B core 1942.56 x 1220.94 um, utilization 56.3%

.. list-table:: Outline
   :header-rows: 1

   * - 
     - Revision A
     - Revision B
   * - Die
     - 1,952.16 x 1,304.10 um
     - 1,952.16 x 1,228.50 um
   * - Core
     - (4.80, 3.78) to (1,947.36, 1,300.32) um
     - (4.80, 3.78) to (1,947.36, 1,224.72) um
   * - Rows
     - 343
     - 323
   * - Die area
     - 2,545,812 um2
     - 2,398,229 um2

The origin stays at the southwest corner, so every shape that stays keeps its
coordinates.

Macro rows and bands
~~~~~~~~~~~~~~~~~~~~

Moving only the history banks down by the strip would leave band A 161.64 um
deep. On revision A's detailed placement, band A holds 290,640 um2 of cells
in 473,056 um2 of rows (61.4%) and band B 327,086 um2 in 554,479 um2 (59.0%).
Band A would then be 89% full against band B's 59%, which is worse than the
imbalance that overflowed band B on the earlier floorplan. Revision B
therefore shares the remaining band height by the floorplan's own rule
(46.4% of the cell area in band A), computed with revision B's core height.
This gives band A 198.70 um and band B 224.67 um. The history banks move down
by the strip, the map and corner rows by 37.80 um (10 rows), and the
transform banks stay. Every macro keeps its x position and orientation.

.. list-table:: Rows from north to south, y in um
   :header-rows: 1

   * - Row
     - Revision A
     - Revision B
   * - ``u_history_bank0/1``
     - 1,108.98 to 1,300.32
     - 1,033.38 to 1,224.72
   * - Band A, as placed
     - 237.24 deep
     - 199.44 deep
   * - ``u_map_bank0/1``
     - 680.40 to 871.74
     - 642.60 to 833.94
   * - ``u_corner_bank0..3``
     - 485.28 to 676.62
     - 447.48 to 638.82
   * - Band B, as placed
     - 261.73 deep
     - 223.93 deep
   * - ``u_transform_bank0/1``
     - 3.78 to 223.55
     - 3.78 to 223.55

The map row is put on a whole row, which moves the band depths of revision B
by 0.74 um from the computed ones (3.44 um in revision A). The west pins
(888.20 to 1,016.92 um) stay inside band A, whose halos now leave 848.94 to
1,018.38 um, and the east pins (320.36 to 388.60 um) inside band B, which
leaves 238.55 to 432.48 um.

Revision B holds the same cells in less room. Global placement counts the
636,682 um2 of cells and adds 58,596 um2 for their pin density, 695,278 um2
in all, in 992,907 um2 of free rows (70.0%). Its target density is therefore
0.74 in revision B against 0.62 in revision A. With revision A's placed cells
as an estimate, band A comes to about 73% of its rows and band B to about
68%, so band A is close to the target density. Whether a band overflows is
judged at revision B's global route.

Central channel
~~~~~~~~~~~~~~~

The channel keeps its width and position, because no macro moves sideways,
and revision B places the same units in the same bands. Counted in the same
way as in the Floorplan section, run 18's revision B has 460 nets across the
corner row (316 on Metal4, 148 on Metal2, 2 on Metal3) and 509 across the
map row (357, 156 and 1), which is 40% and 33% of the tracks.

Pins
~~~~

The floorplan stage places every pin again. It takes the spans of the west
and east pins from revision A's macro rows, which it computes first, so each
west, south and east pin lands exactly where revision A has it. Taken from
revision B's own rows, the spans would move the west and east pins with the
bands. The 67 north pins keep their order, x positions, layer (Metal2) and
shape (0.20 x 1.00 um), and move down by 75.60 um. They run from
``echo_valid`` at x = 849.12 um to ``echo_data[63]`` at 1,102.56 um at a
3.84 um pitch, with y from 1,227.50 to 1,228.50 um, in the gap between the
history banks. ``make pin-compare`` compares every pin box of the two final
layouts and fails on any other change.

Power
~~~~~

The grid is built by the same stage on the new core. The TopMetal1 pairs keep
their x positions, since the core's west edge and width stay, and end 75.60
um lower. The chip's TopMetal2 pairs lie at y = 75 + 150k um (VDD) and
85 + 150k um (VSS), and each crossing with a TopMetal1 strap of the same net
is a feed point. Rows k = 0 to 7 stay inside the new die, and row 8 (1,275
and 1,285 um) falls in the ceded strip, so each rail loses its 26 feed points
of that row.

In both revisions the first row has 24 feed points per rail instead of 26.
The straps at x = 42.60 and 47.00 um and at 118.20 and 122.60 um begin above
the keep-out, so their crossings with the first pair would lie inside it.
The feed-point list of revision A's sign-off configuration holds 231 points
on VDD and 232 on VSS. It lacks the VDD point at (878.60, 225.00) um,
although the strap there runs unbroken from 3.56 to 1,300.95 um, so the
measured VDD drop is slightly pessimistic near that point. The list's
generator (scripts/power_sources.tcl) counts 232 VDD points on run 14's
final layout. It prints each list as one line of about 7.4 kB, and when it
was run again that line came out damaged near 4 kB, at this very entry.
Revision B's list is written again from its layout and must hold 206 points
per rail, the number that the generator prints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 14)
     - Revision B
   * - Feed points per rail
     - 232 (231 listed on VDD)
     - 206
   * - Strap end north of the last feed row, VDD and VSS
     - 25.32 and 15.32 um
     - 99.72 and 89.72 um
   * - Cell area over free area
     - 49.9%
     - 56.3%
   * - Worst static drop
     - 1.66 mV (0.14%) on VSS, 1.26 mV on VDD
     - about 3.3 mV (0.28%, estimate), to be measured in revision B's build

Revision A's worst drop lies at the clock root buffer in the central channel
(VSS) and in band B (VDD), and both areas move and are placed again in
revision B, at 13% more cell area per unit of free area. North of the last
feed row the straps are fed from one side only. A strap end of length L fed
from one side drops by about 4L^2/P^2 times as much as the middle of a span
between feeds at the pitch P = 150 um, which is 1.8 for 99.72 um. Revision
A's worst drop scaled by both factors gives the estimate in the table, well
under the limit of 3% (36 mV at 1.2 V). North of the last feed row,
revision A shows at most 0.29 mV.

Clock trees
~~~~~~~~~~~

The trees are built by the same stage as in revision A. The SRAM clock pins
are driven ahead of the register sinks around them by a lead whose target is
1.0 ns at the slow corner. It was raised from 0.8 ns because the write pins
of the two-port SRAMs want 0.93 ns of hold at the slow corner, and a lead of
0.8 ns left hold buffers on every input of the transform and history banks.
The lead costs SRAM input setup, which has about 5 ns to spare, and the read
capture gains the same time. Hold on the SRAM inputs and on the read data at the fast
corner is checked by sign-off.

.. list-table:: ``fabric_clk`` in the functional mode, ns
   :header-rows: 1

   * - Figure
     - Revision A (run 14, estimated parasitics)
     - Revision A (run 18, extracted)
     - Revision B (run 18, extracted)
   * - Insertion at the slow corner, min, mean, max
     - 2.99, 3.34, 4.15
     - 3.77, 4.12, 4.46
     - 3.94, 4.52, 4.91
   * - Skew at the slow corner
     - 1.16
     - 0.69
     - 0.97
   * - SRAM lead at the slow corner, mean and range
     - 0.89 (0.49 to 1.01), target 0.8
     - 1.02 (0.79 to 1.17), target 1.0
     - 1.04 (0.66 to 1.42), target 1.0
   * - SRAM lead at the fast corner, mean
     - 0.41
     - 0.45
     - 0.46

The run 18 figures come from the clock report (scripts/clock_report.tcl) on
the sign-off command's extraction of each final layout (runs/own_checks.rst).

What is redone
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Revision B
   * - Netlist
     - revision A's ``6_final.odb`` without buffers, delay cells, antenna
       diodes, fill, spare gates, spare tie cells and tie nets. The spare
       flip-flops stay on their chains. The spare stage creates the gates and
       tie cells again under revision A's names, so the netlist matches
       revision A's apart from buffering
   * - Floorplan
     - new outline and macro rows as above, rows cut as in revision A, the
       same keep-out, pins placed at revision A's positions
   * - Scan
     - not redone, and the chains keep revision A's order, because chains
       stitched again by the new placement would no longer match revision A's
       netlist. The scan and chain stages are skipped, and only the port
       buffers are inserted again.
   * - Power grid
     - the same stage on the new core, feed points written again
   * - Placement
     - global placement at a target density of 0.74, detailed placement,
       repairs as in revision A
   * - Clock trees, routing, fill, timing ECO
     - as in revision A, with the SRAM lead target of 1.0 ns
   * - Sign-off
     - a configuration of its own with the same limits and a ``[frozen]``
       table that holds revision B to revision A's netlist

The routing stage repairs antennas with diodes in up to three rounds, and so
does each ECO round after its routing. In revision B of the mended RTL
(runs 54 and 55) two sink pins kept breaking the rule through every round:
the data input ``A_DIN[4]`` of corner bank 3, whose net runs 240 um of
Metal3 along the bank's pin edge (ratio 339 against 200), and the ``D``
input of ``u_front.u_ingest_check.active_gain[6]``, at the end of 210 um of
Metal4 in the channel (ratio 208). Their diodes found room only 45 um (behind
the bank's keep-out) and 90 um (in a full region) away, and the router joined
them above the layer at fault, so they did not count. The ECO therefore
counts antenna violators as misses, and a round first buffers each sink pin
that still breaks the rule in its input with an ``sg13g2_buf_8`` at the pin:
the long wire then ends on the buffer's input, whose gate area (0.73 um2) is
3.2 times either pin's, and the pin keeps a stub. On run 55's revision B one
such round left no antenna violator, with setup +0.201 ns and hold +0.101 ns
by the flow's measure. The netlist stays revision A's apart from buffering.

Unit interfaces
---------------

All signals below are in the ``fabric_clk`` domain, active high, and pulses
last one cycle.

Front end (``pe_front``: ingest, history, interpolator) to the sequencer:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sym_end``
     - 1
     - pulse: a symbol ended
   * - ``sym_number``, ``sym_t``
     - 16, 16
     - ``n`` and ``t`` of that symbol, held until the next ``sym_end``
   * - ``sym_ok``
     - 1
     - the symbol passes the subframe and missing-pilot rules and was not
       closed by a start, with ``sym_end``
   * - ``sym_closed``
     - 1
     - closed by the next ``carrier_symbol_start``, with ``sym_end``
   * - ``sym_invalidate``
     - 1
     - pulse: a pattern register write or a sample-side reset; every symbol
       that has ended and whose report is not yet built becomes not valid
   * - ``interp_start``
     - 1
     - from the sequencer, pulse, at most 2 cycles after ``sym_end``: interpolate
       the symbol that just ended
   * - ``point_valid``, ``point_word``
     - 1, 9
     - positions ``2 * point_word`` and ``2 * point_word + 1`` are presented
   * - ``point_even``, ``point_odd``
     - 32, 32
     - the two points ``x(p)``, Q in bits 31:16; the engine always takes them
   * - ``interp_done``
     - 1
     - pulse after the last point

Sequencer and engine (``pe_core``) to the echo tracker (``pe_echo``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tap_valid``, ``tap_index``
     - 1, 9
     - last delay stage output of butterfly ``tap_index``
   * - ``tap_power_low``, ``tap_power_high``
     - 32, 32
     - powers of bins ``tap_index`` and ``tap_index + 512``
   * - ``report_request``
     - 1
     - pulse: build the report; after the last ``tap_valid`` of a transformed
       symbol, or alone for a symbol that was not transformed
   * - ``report_n``, ``report_t``
     - 16, 16
     - header fields, with ``report_request``
   * - ``report_valid``, ``report_closed``, ``report_overrun``
     - 1, 1, 1
     - header bits, with ``report_request``; tap words are zero unless
       ``report_valid``
   * - ``tracker_ready``
     - 1
     - from the tracker: a ``report_request`` may be issued; the sequencer
       holds requests of untransformed symbols until it is high

Host interface (``pe_host``) to the other units:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_dx``, ``cfg_dy4``
     - 6, 1
     - ``Dx``; ``Dy`` is 4 when ``cfg_dy4`` is 1, else 2
   * - ``cfg_window_base``, ``cfg_position_count``, ``cfg_pilot_gain``
     - 15, 11, 16
     - register values
   * - ``cfg_pattern_write``
     - 1
     - pulse: one of the four pattern registers was written
   * - ``cfg_delay_window_start``, ``cfg_window_write``
     - 10, 1
     - register value, and pulse when written
   * - ``cmd_map_clear``, ``cmd_counter_clear``
     - 1, 1
     - pulses from ``COMMAND``
   * - ``map_read_request``, ``map_read_cell``
     - 1, 11
     - level, held until ``map_read_done``; cell ``32 * d + k``
   * - ``map_read_done``, ``map_read_data``
     - 1, 32
     - pulse with the data
   * - ``ev_*``
     - 1 each
     - event pulses for the counters and ``IRQ_STATUS``: ``ev_pilot``,
       ``ev_pattern_error``, ``ev_missing``, ``ev_fifo_overflow``,
       ``ev_report_sent``, ``ev_report_dropped``, ``ev_invalid_report``,
       ``ev_block_summed``, ``ev_block_skipped``, ``ev_overrun``,
       ``ev_clear_done``
   * - ``status_clear_busy``, ``status_engine_busy``, ``status_report_waiting``,
       ``status_block_rows``
     - 1, 1, 1, 5
     - ``STATUS`` fields
