Palette-EP verification plan
============================

The top-level testbench (tb/) drives ``palette_ep`` through its ports only and
compares every echo report and every map cell that it reads with the
reference model (model/). It was written from doc/specification.rst and
doc/interface.rst. The model writes the test inputs and the expected outputs
into tests/cases/, and the testbench replays them. Protocol checks that the
model does not predict (resets, AHB responses, stream stalls) are written in
the testbench itself.

Case files
----------

Each case ``NAME`` has three files in tests/cases/, written by
``model/make_cases.py``, one hexadecimal word per line (``$readmemh``):

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Contents
   * - ``NAME.stim.hex``
     - 64 bits
     - the command stream below
   * - ``NAME.reports.hex``
     - 64 bits
     - every echo word expected, in order, header words included
   * - ``NAME.map.hex``
     - 32 bits
     - 2,048 expected map cells (``32 * d + k``) for each ``MAP`` command

.. list-table:: Commands, by bits 63:60
   :header-rows: 1

   * - Code
     - Command
     - Fields
   * - 0x0
     - ``END``
     - end of the case
   * - 0x1
     - ``PILOT``
     - [15:0] I, [31:16] Q, [46:32] carrier index, [47] reference bit,
       [48] symbol start, [49] this pilot ends its symbol; presented in the
       next ``sample_clk`` cycle, so consecutive pilots are back to back
   * - 0x2
     - ``IDLE``
     - [31:0] ``sample_clk`` cycles without a pilot
   * - 0x3
     - ``WRITE``
     - [31:0] data, [47:32] address, [48] an ERROR response is expected
   * - 0x4
     - ``READ``
     - [31:0] expected data, [47:32] address, [48] an ERROR response is
       expected, [49] compare the data
   * - 0x5
     - ``SYNC``
     - wait until every report expected so far has arrived and ``STATUS``
       shows the engine idle and no clear pending
   * - 0x6
     - ``MAP``
     - read all 2,048 map cells and compare them with the next 2,048 words of
       the map file

Commands run in order. A ``WRITE`` or ``READ`` waits for the pilots before it
to be presented. Every case is a plain stream from the reset, and the testbench adds its own
resets and stream stalls where its run needs them. The model keeps at least
5,530 ``sample_clk`` cycles (12,000 ``fabric_clk`` cycles) between symbol ends, so no symbol overruns in a case
unless the case is about overruns. The report length is ``TAPS + 1`` words
(5 in the built block, whose ``TAPS`` is 4), and the testbench takes ``TAPS``
from bits 47:40 of each expected header.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - sustained input, one pilot every ``sample_clk`` cycle within a symbol,
       8K, 16K and 32K, ``Dx`` from 3 to 32, ``Dy`` 2 and 4, Doppler blocks and
       map; prints ``FIGURE latency_cycles N``
   * - ``test=pattern``
     - pattern changes at ``Dy`` 2 and 4, a subframe restart with the same
       pattern, a phase break, and the not-valid reports around each
   * - ``test=errors``
     - pattern errors, a missing pilot inside a symbol and as its last pilot
       (the not-valid window of ``2*Dy - 1`` reports), a symbol closed by the
       next start with back-to-back pilots
   * - ``test=window``
     - part-filled windows (a strong path and an echo 25 dB down at a small
       ``POSITION_COUNT``), a Doppler window wrapping past bin 1023, and
       ``DELAY_WINDOW_START`` written inside a block
   * - ``test=fullscale``
     - full-scale and -32768 inputs, a path midway between two bins (equal
       powers), and exact ties at bins 511/512 and 1023/0
   * - ``test=map``
     - map clears during a pass and after it, host reads during a pass and
       during a clear, the first block after reset
   * - ``test=echo``
     - ``echo_ready`` held low for a whole symbol and then released, random
       stalls on the stream
   * - ``test=reset_fabric``
     - fabric reset alone in mid-traffic, an AHB transfer across it, an access
       in the first cycle after the release
   * - ``test=reset_sample``
     - sample reset alone in mid-traffic, a pilot in the first cycle after the
       release
   * - ``test=reset_both``
     - both resets at their minimum length from a random start state, and
       released in each cycle of a FIFO transfer between the clocks
   * - ``test=registers``
     - every register, illegal values and sizes, unmapped addresses, the
       interrupt and the counters

The bench does not reach inside the design, so two assertions sit in the RTL
and fail any run that breaks them: ``pe_sram_2p_512x32`` never reads and
writes one address in the same cycle, and ``pe_map`` never issues two accesses
to one map bank in the same cycle.
