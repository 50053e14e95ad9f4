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
       pattern, a phase break, and the not-valid reports around each; then
       the ``race`` step: at ``Dy`` 4 and 2, symbols ``n``, ``n + 1`` and
       ``n + 2`` back to back with the start of ``n`` at 16 points of the
       ``fabric_clk`` cycle, where the report of ``n`` must be not valid
       and those of ``n + 1`` and ``n + 2`` not valid or overruns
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
       released in each cycle of a FIFO transfer between the clocks; then
       the ``reset_phase`` step: 12 sample, 12 fabric and 12 double resets
       at random points of the cycle in mid-traffic, fabric resets among
       them in wait states, in the last cycle of a read and inside a report
   * - ``test=registers``
     - every register, illegal values and sizes, unmapped addresses, the
       interrupt and the counters; the overrun steps leave 600
       ``sample_clk`` cycles (1,302 ``fabric_clk`` cycles) between symbol
       ends, more than the 1,049 cycles after the last pilot in which the
       interpolation is over at 8 positions and ``Dy`` = 2

In every run a monitor fails any change of the AHB outputs, ``irq`` and the
stream outputs outside the time step of a rising ``fabric_clk`` edge, and the
rule that ``ahb_hreadyout`` and ``echo_valid`` are low in reset starts at the
third ``fabric_clk`` edge after ``fabric_rst_n`` falls, since the reset is
asserted at the second. The sign-off command allows twelve runs, so
``race`` and ``reset_phase`` follow the cases of ``pattern`` and
``reset_both``; by hand they also run alone (tb/README.rst).

The bench does not reach inside the design, so two assertions sit in the RTL
and fail any run that breaks them: ``pe_sram_2p_512x32`` never reads and
writes one address in the same cycle, and ``pe_map`` never issues two accesses
to one map bank in the same cycle.

Steppings A1 and B1
-------------------

Release 1.3 adds the report interrupt and a new ``ID`` to both revisions
(interface specification, section "Steppings A1 and B1"). The frozen RTL,
testbench and cases stay as they are. The change to ``pe_host`` and to the
tests is one patch, eco/stepping.patch, which ``make stepping-sources``
applies to copies of rtl/, tb/, model/, tests/cases/, tests/model/,
tests/unit/host/ and tests/four_state/ under build/stepping/src/. The copies
are made again whenever the patch or a copied file changes. The target fails
when a hunk is refused or would need an offset or fuzz, since either means
that the frozen sources have moved under the patch. The steppings' design
file, eco/stepping.json, names the copies, and A1 and B1 share it, so the
results below hold for both.

.. code-block:: sh

   make stepping-sources
   signoff run signoff/palette_ep_a1.toml --only lock,design,bench,coverage,mutants -j 4 \
     --out build/signoff/a1_function
   python3 build/stepping/src/tests/model/run.py
   build/stepping/src/tests/unit/host/run.sh
   FOUR_STATE_DESIGN=eco/stepping.json tests/four_state/run.sh

What the patch changes in the tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every expectation that the change alters is updated in the copies, each
from the interface text:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Reason
   * - reference model
     - ``ID`` is 0x5045_0101, and bit 7 of ``IRQ_STATUS`` is set wherever
       ``REPORT_COUNT`` counts
     - the new ``ID`` value and bit 7, set by the event that
       ``REPORT_COUNT`` counts
   * - case generator
     - ``ID`` read from the model, and five ``IRQ_STATUS`` values with bit 7
       (0x83 in ``window``, 0xA1 and 0xA0 in ``map``, 0x8A, 0x82 and 0x80 in
       ``registers``)
     - reports are sent before each of these reads, and the writes of 0x21
       and 0x02 between them leave bit 7 set
   * - cases
     - the ``errors``, ``window``, ``map`` and ``registers`` streams, written
       by the patched generator; only ``READ`` expectations of ``ID`` and
       ``IRQ_STATUS`` differ, and no reports or map file changes
     - as above
   * - testbench
     - ``ID`` 0x5045_0101; legal ``IRQ_ENABLE`` values 0xFF and 0xAA, and
       its writable field 0xFF in the reserved-bit check (0xFFFF_FF81 reads
       back 0x81); the clear of every ``IRQ_STATUS`` bit writes 0xFF; the
       write in the first cycle after a fabric reset in ``reset_fabric``
       writes 0xFF to ``IRQ_ENABLE``
     - bit 7 is a field of both registers
   * - testbench
     - cases read from build/stepping/src/tests/cases; a stream mode that
       takes every word of a report but the last, which it takes at an edge
       that the test chooses
     - the copies of the cases; the new tests below
   * - host unit test
     - ``ID``, 8-bit ``IRQ_STATUS`` and ``IRQ_ENABLE``, clears of 0xFF, and
       bit 7 set with ``REPORT_COUNT`` saturated and by an event in the
       cycle in which a counter clear acts
     - the two corners of the interface text that the testbench cannot
       reach (see below)
   * - four-state bench
     - ``ID`` 0x5045_0101
     - the new value

The sign-off command allows twelve bench runs and the frozen design already
has twelve, so the new tests are one more step of ``test=registers``, run
after the long counters and before the case is replayed. They use the
bench's own symbols and need no case file. Adding files to tests/cases/
keeps ``signoff lock`` passing (tried with a copy of a stream), but the
model's self-test requires that folder to hold exactly the generator's
files, and the four changed streams must replace the frozen ones in the
copy. They are therefore hunks of the patch, and the copy's self-test shows
that the patched generator writes them byte for byte.

New tests
~~~~~~~~~

The bench's symbols open with a start pilot at carrier 12, which has no
phase at ``Dy`` = 4, so each start closes the open symbol and releases one
closed report that is not valid. Every header is compared.

.. list-table::
   :header-rows: 1

   * - Step
     - What it checks
   * - set by a report
     - With every word but the last accepted, bit 7 and ``REPORT_COUNT``
       read 0. After the last word, taken at a chosen edge, both read 1.
   * - ``irq`` through bit 7
     - With bit 7 alone set, ``irq`` is low for ``IRQ_ENABLE`` 0x7F and 0,
       and high for 0x80 and 0xFF. A write of 0 keeps the bit, a write of 1
       clears it and ``irq`` falls.
   * - dropped report
     - A report dropped behind a held last word sets bit 2 and not bit 7.
       Bit 7 is set when the held word is taken.
   * - event against a write of 1
     - The report event one cycle before the write's data phase ends, at the
       same edge, and one cycle after. Bit 7 reads 0, 1 and 1, so the event
       wins in its own cycle. The edge of the last word is checked in each.
   * - event against a counter clear
     - The report event from one cycle before to three cycles after the data
       phase of a ``COMMAND`` bit 1 write. Bit 7 is set every time.
       ``REPORT_COUNT`` reads 0 0 0 1 1, which must step once from 0 to 1.
   * - fabric reset alone
     - Bit 7 set and enabled, ``irq`` high, a report's last word held and a
       symbol's pilots arriving at the full rate when the reset falls. A
       write of 0x80 to ``IRQ_ENABLE`` in the first cycle after the release
       is taken. Bit 7 and ``REPORT_COUNT`` read 0, the cut report never
       completes and ``irq`` stays low until the next report sets the bit.
   * - sample reset alone
     - The same start. During the reset bit 7 and its enable read back and
       ``irq`` stays high at every edge. A write of 1 to bit 7 in the first
       ``fabric_clk`` cycle after the pin rises clears it, and a start pilot
       in the first ``sample_clk`` cycle after the release closes the cut
       symbol, whose report is dropped behind the held word. Bit 7 stays
       clear until the held word is taken, and the symbol opened by that
       pilot gives its report.
   * - ``ID``
     - 0x5045_0101 in the reset values and bus cases of ``registers``,
       during the sample reset of ``reset_sample``, after each release of
       ``reset_both`` and in the ``registers`` case.

Results
~~~~~~~

.. list-table:: build/signoff/a1_function, 829 s at -j 4
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass, pass (14 of 14)
   * - bench
     - 12 of 12 runs pass, ``FIGURE latency_cycles`` 6,186
   * - coverage
     - 99.61% of lines, 99.26% of branches
   * - mutants
     - 26 of 30 caught (86.7%), 18 of 20 in control (90%)
   * - model self-test on the copy
     - 20 passed, 0 failed
   * - host unit test on the copy
     - 201,255 checks, no failure, in Icarus and Verilator
   * - four-state run on the copy
     - pass, 6 reports, 4 valid; the injected fault fails with 493 unknown
       cycles

The six survivors (8, 9, 21, 27, 102 and 110) are those of the frozen
design, whose reasons the testbench notes give, and no mutant of the draw
falls on a changed line. The twelve runs took 11.8 s of CPU time together
(13.7 s for the frozen design on the same machine), within the command's
40 s. Without mutants the function checks take 337 s, and that is what CI
runs.

The patched tests were also run on RTL without the change, each of which
must fail:

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - frozen ``pe_host``
     - 7 of 12 runs fail: ``errors``, ``window`` and ``map`` on an
       ``IRQ_STATUS`` read without bit 7, ``reset_fabric`` on
       ``IRQ_ENABLE`` reading 0x7F after 0xFF was written in the first
       cycle after the release, ``reset_sample``, ``reset_both`` and
       ``registers`` on ``ID`` 0x5045_0100. The host unit test reports 39
       failures.
   * - frozen ``pe_host`` with the new ``ID`` only
     - 5 of 12 runs fail, ``registers`` on ``IRQ_ENABLE`` 0xFF reading back
       0x7F
   * - patched ``pe_host`` with bit 7's event tied to 0
     - 4 of 12 runs fail, ``registers`` in the new step at "IRQ_STATUS bit
       7 after the last word"

Limits of these tests
~~~~~~~~~~~~~~~~~~~~~

* The customer's request sets bit 7 "in the cycle in which the last word of
  a report is accepted, that is, in the cycle in which ``REPORT_COUNT``
  counts". These are two cycles apart, because the echo output registers
  the sent event twice. The interface text now gives the second edge after
  the one that accepts the last word, and the race tests hold the bit to it.
* The interface does not give the cycle in which a ``COMMAND`` bit 1 write
  clears the counters, so the bench requires only one step from 0 to 1
  across the five offsets, with bit 7 set in each. The host unit test puts
  the event exactly in the cycle of the clear.
* A saturated ``REPORT_COUNT`` needs 65,535 reports, about 48 ms of
  simulated time and some 15 s per run, beyond the bench's budget. Only the
  host unit test covers it.
* Gate-level simulation of the steppings needs their synthesized netlist
  and is not run here.
