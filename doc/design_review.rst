Palette-EP design review
========================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets. A
second review of the plan added findings 15 to 20, a review of the
revision B plan added findings 21 to 32, and a review of the clock tree plan
for release 1.1 added findings 33 to 39. Finding 40 comes from reading run
25's routed layout, and a review of the spare cell plan for release 1.2
(doc/specification.rst, Spare cells, release 1.2) added findings 41 to 56. A
review of the release 1.3 plan (specification, Metal-only change, release
1.3) added findings 57 to 65, worked on the trial build of stepping A1 on
run 32's revision A and on revision B's run 32 layout. A review of the power
recovery plan of release 2.0 (specification, Power recovery, release 2.0)
added findings 66 to 75, worked on run 35's layouts and parasitics, sign-off's
power of each instance and run 40's spare gate trial, with no build. Each row gives the failing
case, its severity, the fix that the specification now carries, and the test or
run that shows the fix. A test named here is a run of the top-level testbench
(``test=NAME``, see doc/verification.rst) unless it says otherwise. The status
column gives the result in the release build, run 18 (commit 77df975,
runs/18_release.rst), in which one ``make signoff`` from a clean clone built
both revisions and ran the sign-off command and the own checks on each.
"Passes" means that the named runs passed in the sign-off of both revisions
in that build. Run 19, the release build of 1.0.1 at commit 5499e58
(runs/19_release_1_0_1.rst), rebuilt the same layouts and passed the same
checks. A status that rests on an earlier run names it; the statuses of
findings 33 to 40 rest on run 25, the first clean build with the planned
clock tree (runs/25_clock_trees.rst), and that of finding 40 on run 27
(runs/27_sample_tree_layers.rst), whose layouts run 28, the release build of
1.1.1 at commit eb3a706 (runs/28_release_1_1_1.rst), rebuilt byte for byte. The statuses of findings 41 to 56 rest on run 32 (runs/32_spare_build.rst),
whose layouts run 33, the release build of 1.2 at commit e041aad
(runs/33_release_1_2.rst), rebuilt byte for byte, unless they name a later
run. The statuses of findings 57 to 65 rest on run 39, the release build of
1.3.1 (runs/39_release_1_3_1.rst), which rebuilt run 36's steppings byte for
byte, and on the commits that they name. Findings 66 to 75 are on a plan
that no build has carried out yet.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20 8

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - 1
     - high
     - With fewer than 1,024 positions in the band (8K at ``Dx`` of 8 or
       more), the window never fills, so a symbol closes only at the next
       symbol start, far past 8,000 cycles. Positions past the band keep stale
       data, and a missing pilot shifts every later position.
     - Register ``POSITION_COUNT``. The ingest steps an expected carrier
       index, so a gap skips its position. The symbol ends at its last
       expected position, or at the next start and is then not valid.
       Positions at or above the count are zero.
     - ``workload`` (8K at ``Dx`` 8 to 32, latency), ``errors`` (a missing
       pilot), the four-state simulation with a part-filled window
     - passes
   * - 2
     - high
     - The report made after symbol ``n`` describes symbol
       ``t = n - Dy + 1``, so its latency from symbol ``t``'s last carrier is
       one to three symbols.
     - The report released by symbol ``n``'s last pilot is symbol ``n``'s,
       with its profile at ``t``, and the header carries both. Latency counts
       from symbol ``n``'s last pilot.
     - ``workload`` (``FIGURE latency_cycles``, goal
       ``bench_latency_cycles``)
     - passes
   * - 3
     - high
     - Decimation in frequency gives the last Doppler stage bins 0, 8, 4, 12,
       so one map bank takes 8 updates in 8 cycles. Both outputs of a last
       delay butterfly have the same parity, so even and odd tracker lanes
       take two insertions every other cycle.
     - Both transforms are decimation in time with bit-reversed input. Lanes
       take bins 0 to 511 and 512 to 1023. Map bank ``k mod 2``, write 3
       cycles after read.
     - RTL assertions (one access per map bank per cycle, no same-address read
       and write on a transform bank) in every run; taps and map compared
       with the model
     - passes
   * - 4
     - high
     - The lower macro row needs 1,847 um with a 150 um channel in a core of
       1,818 um, and the channel is the only north-south route.
     - Corner banks abutted in pairs, channel about 120 um. Tracker in band B.
       The floorplan script checks the widest row and the channel.
     - Floorplan check in CI; first global route congestion map in runs/
     - passes: the floorplan check passes in CI, revision A's global route
       in run 18 left 57 units of overflow, none in tiles without capacity,
       and its detailed route ended with no violations
   * - 5
     - high
     - Halving each butterfly bounds the magnitude, not each part, so
       full-scale estimates wrap. Negating -32768 also wraps.
     - Points enter the engine at half scale (magnitude at most 23,170). The
       sign removal saturates.
     - ``fullscale``
     - passes
   * - 6
     - high
     - A transfer whose address phase meets the fabric reset completes OKAY
       while the write is lost or the read returns the reset value.
     - ``ahb_hreadyout`` is low through the reset and its release. A
       transfer whose data phase was pending gets a two-cycle ERROR.
     - ``reset_fabric``
     - passes
   * - 7
     - medium
     - After a pattern change only ``Dy`` reports were flagged, though
       ``2*Dy - 2`` still weight old estimates, and the last report before
       the change races with the new pilots.
     - Every pattern write, reset or phase break starts a subframe at ``s0``.
       Reports ``s0`` to ``s0 + 2*Dy - 3`` are not valid, and so is an
       earlier report still being built when the change arrives.
     - ``pattern``
     - passes
   * - 8
     - medium
     - A Doppler block that spans a change of window or holds not-valid rows
       is summed into the map unmarked, and the first block after power-up
       sums random SRAM contents.
     - A block is summed only when all 32 rows are valid; otherwise it is
       counted as skipped. The map is cleared after reset.
     - ``map`` (first block after reset), ``window`` (change inside a block)
     - passes
   * - 9
     - medium
     - The SRAM input hold of 0.76 to 1.05 ns at the slow corner against
       0.3 ns of clock advance leaves about -0.45 ns on about 700 inputs.
     - SRAM clock pins about 0.8 ns ahead of their register sinks at the slow
       corner, with up to 700 delay cells allowed for.
     - Hold at the slow and fast corners in the first full pass, with the
       count of hold cells
     - passes: hold 0.091 ns (revision A) and 0.097 ns (revision B) at the
       fast corner in run 18's sign-off, which was -0.25 ns in run 10
   * - 10
     - medium
     - A map clear during a Doppler pass loses updates or mixes sums, and a
       host read during a clear waits up to 512 cycles.
     - A clear during a pass starts when the pass ends. A read during a clear
       returns 0 at once, and a read during a pass waits at most 40 cycles.
     - ``map``
     - passes
   * - 11
     - medium
     - With ``echo_ready`` low across the next symbol, the lanes refill while
       the old report is still being sent.
     - The merge writes a report buffer. A report that finds it full is
       dropped and counted.
     - ``echo``
     - passes
   * - 12
     - medium
     - The strongest bins are not the strongest taps: a path between bins
       spreads over its neighbours and crowds out echoes at -18 and -22 dB.
     - Only local maxima enter the tracker. Equal powers are ordered by the
       lower bin.
     - ``workload`` and ``window`` (taps compared with the model)
     - passes
   * - 13
     - medium
     - Revision B takes about 103,000 um2 from band A, where the tracker and
       map accumulator had been planned.
     - Tracker in band B in both revisions; band A's depth derived from
       revision B.
     - Revision B placement and global route without overflow
     - passes: run 18 placed and routed revision B with 53 units of global
       route overflow in tiles with capacity and no guide over an SRAM
   * - 14
     - low
     - The Doppler window had no start, so pre-echoes near bin 1023 were lost.
     - Register ``DELAY_WINDOW_START``, wrapping past bin 1023.
     - ``window``
     - passes
   * - 15
     - high
     - At ``Dx`` = 32 in 8K only about 216 positions are filled, so the
       untapered transform has sidelobes every 4.74 bins, each a local
       maximum. One path fills the tap list with seven sidelobes and an echo
       25 dB down is never reported.
     - A Hann taper stretched over ``POSITION_COUNT`` before the zero
       padding, using the twiddle table and a serial divider per subframe.
     - ``window`` (strong path and weak echo at ``POSITION_COUNT`` = 216)
     - passes
   * - 16
     - high
     - A missing pilot leaves an estimate ``2*Dy`` symbols old that reports
       ``n`` to ``n + 2*Dy - 2`` weight while marked valid. A missing last
       pilot flagged only report ``n``.
     - Reports ``n`` to ``n + 2*Dy - 2`` after any missing pilot, FIFO
       overflow or closing by a start are not valid.
     - ``errors``
     - passes
   * - 17
     - medium
     - A path midway between two bins gives two equal powers, and a strict
       test on both neighbours rejects both bins.
     - A tap must be above the preceding bin and at least the following one,
       circularly.
     - ``fullscale`` (midway path, ties at 511/512 and 1023/0)
     - passes
   * - 18
     - high
     - ``sample_rst_n`` cleared fabric-side FIFO flops asynchronously while the
       ingest logic sampled them, giving metastable or false symbol ends.
     - Each reset is asserted and released through a synchronizer in its
       own domain, and each side of the FIFO takes the other domain's reset
       pin through a synchronizer. The FIFO words have no reset, and the
       sample reset clears the write pointer only once the sample side sees
       the read side held clear. The minimum reset length covers the
       handshake.
     - ``reset_sample``, ``reset_both``, ``reset_phase`` (the FIFO read
       side changes only at ``fabric_clk`` edges); the crossings check
     - Open. Up to release 2.0 the sample reset still cleared the FIFO words
       asynchronously, which no test could show. The mend passes the bench
       on the RTL, and the crossings check on run 53's revision A
       (runs/53_mended_rtl.rst); revision B and the steppings are not yet
       signed off with it.
   * - 19
     - high
     - A symbol closed by the next symbol start made two delay transforms
       overlap, and back-to-back pilots pushed the next report past 8,000
       cycles.
     - A not-valid symbol, including one closed by a start, is neither
       interpolated nor transformed, and a symbol that ends while the engine
       is busy is an overrun.
     - ``errors`` (closed by a start with back-to-back pilots)
     - passes
   * - 20
     - medium
     - Writing ``DELAY_WINDOW_START`` inside a Doppler block mixes two delay
       bins in one Doppler transform.
     - The write applies from the next row and discards the block in
       progress, which is counted as skipped.
     - ``window``
     - passes
   * - 21
     - high
     - The utilization rule was given twice, with the keep-out at 22,500 um2
       in one place and at the 21,231 um2 inside the core in the other. The
       first gives a revision B strip of 19 rows, which leaves the cells at
       55.97% of the true free area, under the 56% that revision B must
       reach. The second gives 20 rows and 56.3%.
     - One rule in the Floorplan section, with the 21,231 um2 of keep-out
       inside the core that the floorplan stage uses. The Revision B section
       derives the strip from it in a table.
     - Floorplan stage of revision B's build, which prints the strip and the
       utilization. ``make pin-compare`` holds the strip to the
       specification's 20 rows.
     - passes: run 18's floorplan printed "revision B strip 20 rows, 75.60 um"
       and 56.4%, ``check_targets.tcl`` measured 56.31% (55.95% with one
       row more), and ``make pin-compare`` passed
   * - 22
     - medium
     - The floorplan stage stops above 51% utilization, and revision B must
       reach at least 56%. The plan did not say which outline the stop
       judges. Judged on revision B's outline, it would end the floorplan at
       56.3%.
     - The stage judges revision A's outline first and only then cuts the
       strip, so the stop never applies to revision B. Revision B's rule is
       at least 56% with whole rows: the fewest at release 1.0, whose 20 rows
       the strip keeps while the cells reach 56% with them (specification,
       Strip depth).
     - Floorplan stage of revision B's build
     - passes: run 18's floorplan of revision B did not stop
   * - 23
     - high
     - Moving only the history banks down by the strip leaves band A
       161.64 um deep and 89% full against band B's 59%. The plan gave
       revision A's computed band depths (233.80 and 265.17 um) for revision
       B, and no target density, while global placement sees 70.0% of the
       free rows against revision A's target density of 0.62.
     - The bands are shared again by the cell-area rule (46.4% in band A)
       with revision B's core height: 198.70 and 224.67 um computed, 199.44
       and 223.93 um as placed. The target density is 0.74. Band A comes to
       about 73% of its rows and band B to about 68% (estimate).
     - Global placement and global route of revision B's build, overflow per
       band
     - passes after a fix: at 46.4% band A share and density 0.74 the first
       trial overflowed on Metal3 and Metal5 (497); revision B now
       leaves more of both to global route, and run 18 left 53 units
   * - 24
     - medium
     - The unit budgets added up to 43,400 cells against about 31,000, and
       ``TAPS`` was to bring the count nearest 31,000 without a figure. The
       first synthesis gave 44,523 cells at ``TAPS`` = 8.
     - The Units table gives the cells of each unit at ``TAPS`` = 4, 41,632
       in all. ``TAPS`` is 4, because each tap saves about 380 cells and no
       accepted value comes near 31,000.
     - Synthesis cell count by unit (runs/01_first_synthesis.rst)
     - shown: 41,632 cells at ``TAPS`` = 4 at commit 2c731d2, and 41,966
       in run 18's unit report of the frozen RTL
   * - 25
     - medium
     - The central channel was described as 120, 246 and 276 um wide, with
       500 or 1,148 tracks and 350 or 429 nets, so its load could not be
       checked.
     - One set, measured on run 14's routed layout: 276.00 um between the
       inner corner banks (246.00 um outside the halos), 574 + 574 tracks and
       429 nets (37%), and 500 nets on 778 + 778 tracks at the map row.
       Revision B keeps the channel.
     - scripts/channel_crossings.tcl on revision B's routed layout, which
       fails above 75% track use or on a layout with no routed wire
     - passes: run 18's revision B has 460 nets across the corner row (40%)
       and 509 across the map row (33%), against 428 and 490 in revision A;
       seen to fail on an unrouted database
   * - 26
     - medium
     - The plan held that the strip did not change the areas of revision A's
       worst IR drop. Each rail loses the 26 feed points of the chip's ninth
       TopMetal2 pair, the straps north of the last feed row run 99.72 um
       fed from one side (25.32 um in revision A), and the cells fill 13%
       more of the free area.
     - The Power part of the Revision B section gives the lost feed points
       and the one-sided strap ends, and bounds the drop at about 3.3 mV
       (0.28%, estimate) against the 3% limit.
     - Static IR drop in revision B's sign-off run
     - passes: run 18's sign-off of revision B measured 0.13% (1.60 mV),
       against the 0.28% estimate
   * - 27
     - low
     - The plan did not say what the keep-out blocks, or why the feed-point
       list has 24 points per rail in its first row. The list also lacks the
       VDD point at (878.60, 225.00) um, where a strap passes unbroken.
     - The keep-out blocks placement and every routing layer, so the straps
       over it begin at 151.64 um and have no crossing with the first pair.
       The missing VDD point is stated. Its generator prints each list as one
       line, which came out damaged at that entry when run again. Revision
       B's list must hold 206 points per rail.
     - Feed-point list of revision B against the count that
       scripts/power_sources.tcl prints
     - passes: in run 18, scripts/power_sources.tcl wrote 232 points per rail
       for revision A and 206 for revision B, with the lost point
   * - 28
     - medium
     - The SRAM clock lead target was raised from 0.8 to 1.0 ns at the slow
       corner, because the two-port write pins want 0.93 ns of hold, with no
       budget for the tree or for hold at the fast corner.
     - The Revision B section gives revision A's insertion (3.34 ns mean),
       skew (1.16 ns) and lead (0.89 ns at the slow corner, 0.41 ns at the
       fast corner), the 1.0 ns target, and what the lead costs. Hold on the
       SRAM inputs and read data at the fast corner is judged by sign-off.
     - Clock report and sign-off hold at the fast corner on revision B's
       build
     - passes: the clock report and sign-off's clocks and hold checks pass on
       revision B in run 18 (lead 1.04 ns mean at the slow corner, 0.66 to
       1.42 ns)
   * - 29
     - low
     - The spare row between the map and corner rows was said to keep their
       NWells apart, but the corner banks and the transform banks abut side
       by side with no gap.
     - DRC put every NW.b1 marker on the line where the map row stood on the
       corner row, and run 14's layout with the abutted banks passed DRC
       with no error. The rule binds only where one macro row stands on
       another, and revision B keeps the spare row.
     - DRC in revision B's sign-off run
     - passes: DRC passes on both revisions in run 18
   * - 30
     - low
     - The plan used "pin allowance", "run 14", ``6_final``, ``pe_front``,
       ``pe_core`` and ``pe_echo`` without saying what they are.
     - Each is defined where it is first used. The pin allowance is now
       named as global placement's addition for pin density (58,596 um2).
     - none, a wording fix
     - done
   * - 31
     - high
     - The floorplan stage spreads the west and east pins over the bands. On
       revision B's own bands they would move, although they must stay
       exactly where revision A has them.
     - The stage takes the pin spans from revision A's macro rows, which it
       computes first, so the west, south and east pins land at revision A's
       positions and the north pins at the same x on the new edge.
     - ``make pin-compare`` on both final layouts
     - passes: ``make pin-compare`` in run 18's ``make signoff``
   * - 32
     - high
     - Stitching the scan chains again by revision B's placement changes
       which flop feeds each scan input, so the netlist would no longer be
       equivalent to revision A's apart from buffering.
     - The chains keep revision A's order. Revision B's flow skips the scan
       insertion and stitching stages and only buffers the ports again.
     - Equivalence with revision A's netlist and the scan shift simulation,
       both on revision B's build
     - passes: sign-off's equiv and frozen checks and the scan shift simulation
       pass on revision B in run 18

   * - 33
     - high
     - The plan took each SRAM clock chain off the sub-arm with nothing
       between the sub-arm and the regional trees, so the registers arrived
       only about 0.63 ns after the sub-arm. With one chain stage (0.15 ns)
       the lead could reach at most 0.48 ns at the slow corner, and the
       SRAM data and address hold of 0.85 to 0.99 ns would fail by up to
       0.30 ns on 560 to 1,070 inputs.
     - Two ``sg13g2_buf_4`` delay stages below each sub-arm end, ahead of
       the regional trees, with the SRAM chains taken off before them, and
       each chain's length set from the built tree's arrivals.
     - Clock report (SRAM lead by corner) and sign-off hold at both
       corners in the release 1.1 build of both revisions
     - fixed otherwise: the delay stages gave 3.34 ns of insertion in run
       20, so branches hang on a spine below the sub-arm. Run 25's clean
       build (extracted) has an SRAM lead over the registers along each pin
       edge of 0.940 to 1.088 ns in revision A and 0.981 to 1.168 ns in
       revision B at the slow corner, and hold at +0.105 and +0.106 ns.
   * - 34
     - high
     - A clock gate in place of a regional buffer level reaches 0.59 to
       0.78 ns of slew at the slow corner, over the 0.5 ns limit, and its
       branch arrives 0.55 to 0.67 ns late, over the 0.40 ns skew target.
       The registers of the engine's gate and of the corner-turn and map
       read registers span several regions, so a gate at the centroid of
       all its registers undoes the H-tree's balance.
     - Each gate drives one ``sg13g2_buf_8`` and every ungated branch gets
       the same stage. A gate whose registers span several regions is
       cloned once for each region, at the centroid of its registers there.
     - Clock report (slew, skew) in the release 1.1 build, sign-off's
       equivalence and scan shift simulation on the cloned gates
     - passes in run 25: worst tree slew 0.187 ns (A) and 0.205 ns (B),
       register skew 0.281 and 0.364 ns at the slow corner, with no clock
       sink buffer added after the tree; sign-off's equivalence and
       gate-level simulation and the scan shift simulation pass on both
       revisions with the gate copies
   * - 35
     - medium
     - The lead window of 0.8 to 1.2 ns did not bound the SRAM clock slew.
       The address hold at the slow corner rises to 1.21 ns at 0.5 ns of
       clock slew, so a bank at 0.8 ns of lead and 0.3 to 0.5 ns of slew
       passes both targets and fails hold by 0.15 to 0.25 ns.
     - The slew at each SRAM clock pin is held to 0.15 ns, and the chains
       are sized from the built arrivals. Hold is judged by sign-off.
     - Clock report (SRAM clock pin slew) and sign-off hold in the release
       1.1 build
     - passes in run 25: SRAM clock pin slew at most 0.055 ns (A) and
       0.072 ns (B) at the slow corner, and sign-off hold passes
   * - 36
     - low
     - Sub-arm ends at x = 244, 732, 1,220 and 1,708 make 4 regions of
       488 x 230 um in each band, not 8 of 244 x 230 um, and the farthest
       register lies 360 um from its sub-arm end (590 um at the host
       corner).
     - The plan states 4 regions per band and the distances.
     - none, a wording fix checked by the clock report's insertion and skew
     - done in the plan
   * - 37
     - low
     - Two regional levels give each sub-arm a fanout of 10 to 12, over the
       limit of 8, and the cell count (610) left out a level. The upper tree
       has 18 cells, not 31.
     - Three regional levels, about 630 cells and 10,300 um2.
     - Area account of the release 1.1 build
     - measured in run 25: 1,066 tree buffers (19,075 um2) and 161 clock
       gates in revision A's area account, more cells than the plan's 630
       because of gate copies and spines, and under half the 44,000 um2
       target
   * - 38
     - low
     - The trunk and band B's tap both cross the corner banks' channel with
       the double-width rule, which takes about 6 of 574 Metal4 tracks
       (1.0%), not 3 (0.5%). The channel count does not see wire width.
     - The plan gives the corrected figure. Track use stays far below 75%.
     - scripts/channel_crossings.tcl on the release 1.1 build
     - does not arise: in run 25 the router put the upper tree on Metal2
       and Metal3, where the rule is the default (finding 40); track use is
       36.8% and 31.3% (A), 37.4% and 32.2% (B)
   * - 39
     - low
     - The plan kept ``sample_clk``'s tree without showing that it meets the
       0.5 ns slew limit, and gave 1.04 ns as the worst slew of the "root
       net" of both clocks.
     - The 1.04 ns is ``fabric_clk``'s, at the root buffer of a gated branch.
       ``sample_clk``'s worst slew is 0.21 ns (run 18, revision A).
     - Clock report on both clocks in the release 1.1 build
     - passes in run 25 for slew: ``sample_clk``'s worst slew is 0.148 ns
       (A) and 0.157 ns (B). Its mean insertion in revision B, 1.030 ns, is
       8 ps over release 1.0.1's and fails the clock report
       (runs/25_clock_trees.rst)
   * - 40
     - medium
     - The plan routes the trunk, taps, arms and sub-arms with twice the
       width and spacing on Metal4 and Metal5, but does not keep them on
       those layers. In run 25 the router put all 18 nets on Metal2 and
       Metal3 (5,015 um and 1,250 um in revision A), where the rule is the
       default, and the global router dropped the rule on two of them to
       reduce congestion.
     - A layer range of Metal4 and Metal5 for the upper tree nets (since
       release 1.1.1 the global router's clock layer range, which it gives
       every clock net that drives no register), and every ECO round
       routes the 18 nets again from scratch under the rule, since with
       their wires kept its detailed router rerouted them and left some
       open, with the rule on (release 1.1.1) and with it taken off (runs
       59 and 60).
     - Layers of the upper tree nets in the routed DEF
       (scripts/rule_layers.py), the clock report's insertion and skew, the
       channel count and sign-off's routing check
     - passes in run 27: 98.6% (A) and 98.5% (B) of the upper tree's wire on
       Metal4 and Metal5, channel use 36.6% and 36.8%, no open
   * - 41
     - high
     - A spare flip-flop that a change uses stays off every scan chain unless
       the change stitches it in. In the interrupt bit change the two new
       flip-flops feed the ``irq`` term and bit 7 of every register read, so
       the unscanned flip-flops mask more than their own register, and
       stitching needs a ``scan_en`` load and a hold-safe link that the plan
       does not budget.
     - The spare flip-flops are clocked and stitched into the chains when they
       are placed, so a change rewires only D, Q and reset (54 leaf buffers,
       about 0.4 mW, estimate).
     - A trial change on copies of the 1.2 layouts: tests/scan/run.py traces
       the grown chain, and sign-off has no shift-mode hold miss at the fast
       corner
     - closed on runs 34, 35 and 39: the chains hold the spares from the
       start (4,691 flops, 108 of them spares), so the change took two
       flip-flops that were on their chains already. The scan shift test
       passes through both on A1 and B1, and sign-off's hold in the shift
       mode at the fast corner passes (run 39: +0.100 ns in A1, +0.095 ns in
       B1)
   * - 42
     - high
     - Few clock leaves of the right kind have a free load near the groups. Of
       run 26's free leaves 80 are ``sample_clk``'s; only 25 (A) and 10 (B)
       ungated ``fabric_clk`` leaves have a free load, a median of 216 and 267
       um from a group, and 32 and 37 groups have none within 150 um.
     - Each group gets an ungated leaf of its own beside it, on
       ``fabric_clk``, or on ``sample_clk`` for the four west groups.
     - A script on the 1.2 final layouts that fails where a group's nearest
       free ungated leaf of a clock is over 60 um away, and the clock report
       after the trial change
     - closed on run 32: the spare check finds both flops of every group on
       one leaf of their own, at most 29.9 um (A) and 29.0 um (B) from the
       group
   * - 43
     - medium
     - The interrupt bit case is under-counted and placed at the wrong groups.
       It needs two flip-flops and about ten gates (two AND-OR gates and two
       multiplexers among them), and its registers sit at x 1,656 to 1,755 um,
       y 282 to 312 um in A, where one group lies within 150 um.
     - The plan works the change through with 2 flip-flops and 10 gates from
       two groups, one by the interrupt registers and one by the
       ``ahb_hrdata[7]`` register, with their places, tapped nets and loads.
     - The trial change in both revisions with a testbench case for the bit,
       and sign-off on the copy
     - closed on runs 34, 35 and 39: the change was mapped from the patched
       RTL, together with the ``ID`` change, onto 2 flip-flops and 11 gates
       (13 with the timing step's two buffers) from four groups in each
       revision (A1 g35, g50, g51 and g52, B1 g35, g49, g50 and g51), not two
       as the plan had. The bench's report interrupt case passes on the
       patched RTL, and sign-off passes on A1 and B1
   * - 44
     - medium
     - The scan stage, the scan test, the chain count and the clock report
       leave out every ``spare_`` cell by name, so a used spare would escape
       the clock report and the scan test, fail the spare check, and be
       deleted by revision B's netlist step.
     - No check leaves spares out but the clock report, which leaves unused
       spare flip-flops out of insertion and skew; the spare check lists used
       spares apart, and revision B's netlist step stops on a used spare.
     - A self-test copy of the spare check with one spare flip-flop clocked
       and driving a register
     - closed on run 32: the spare check's self-test passes a copy with a
       spare flip-flop that takes its ``D`` from a register and drives a
       gate, and lists it as used
   * - 45
     - medium
     - The west groups also reach 28 and 40 ``fabric_clk`` registers of the
       ingest check and the FIFO read side, and the nearest free
       ``fabric_clk`` leaf lies 155 to 414 um from them in A. A change across
       the clock domains needs a two-flip-flop synchronizer and a crossing
       entry, which the plan does not mention.
     - The four ``sample_clk`` groups are marked, every register lies within
       150 um of a group of its own clock, and a signal across clocks takes
       both flip-flops of a group of the receiving clock as a synchronizer,
       ``pe_sync`` in the RTL patch and a crossing entry in sign-off.
     - The leaf script of finding 42, run per clock
     - closed on run 32 for reach by clock (the spare check judges each
       register against the groups of its own clock); the synchronizer and
       its crossing entry are release 1.3's
   * - 46
     - medium
     - The plan's leaf counts, distances, per-region and per-unit tables and
       tile fill come from run 26, but release 1.1.1 changes the
       ``sample_clk`` tree, the clock routing layers and revision B's
       placement, so only the row coverage carries over.
     - The figures are run 27's, and are measured again on the 1.2 build.
     - That build's logs
     - closed: release 1.2's figures come from run 32 (doc/releases.rst,
       Release 1.2)
   * - 47
     - medium
     - A group has no delay cell, and two spare flip-flops linked Q to D on
       different leaves see up to 70 ps (A) and 67 ps (B) of early-arrival
       spread at the fast corner among the free leaves near a group. Hold on
       such a link was not computed.
     - Two spare flip-flops are linked only within one group, a short link
       takes the group's buffer in series, and every rewired net is timed at
       the fast corner in both modes.
     - The trial change with a two-flip-flop link on two leaves, hold at the
       fast corner on extracted parasitics
     - open: release 1.3's change links no two spare flip-flops (each new
       flip-flop feeds only gates), so no such link has been built or timed.
       The stepping script adds no hold buffer, and the plan now says that
       sign-off's fast-corner hold in both modes judges such a link (commit
       4505270). On A1 and B1 it passes (run 39: +0.100 and +0.095 ns in
       the functional mode)
   * - 48
     - medium
     - Groups are shared out by cell area, which gives the north gap 3 groups
       for 585 (A) and 640 (B) registers, about 200 per group against 94 on
       average; 201 of the echo output's 229 registers lie there.
     - Three more groups in each revision's north gap, 54 groups in all, 1.80%
       of the standard-cell area.
     - Reach and the groups-by-region table again, and the area account
     - closed on run 32: reach by the spare check, and the area account
       holds 756 spare cells of 13,325 um2 at every stage from ``4_spares``
   * - 49
     - medium
     - scripts/check_floorplan.tcl requires every scan flop's ``SCE`` on
       ``scan_en``, so the spares' tied ``SCE`` fails ``make flow-check`` in
       CI; the plan exempts them only from the chain count.
     - No exemption is needed, since the spare flip-flops' ``SCE`` is on
       ``scan_en``; the fault test gains a spare flip-flop taken off its
       chain.
     - ``make flow-check`` and ``make flow-check-faults`` on a trial with
       spares
     - closed on run 31: ``make flow-check`` passes in CI with every spare
       ``SCE`` on ``scan_en``, and the fault test of the floorplan check
       catches a spare flip-flop taken off its chain
   * - 50
     - medium
     - The flow claims rest on a trial of a 17-cell group through
       repair_design, remove_buffers, tie fanout repair and detailed placement
       only. Global placement with fixed spares, the tree stage, the global
       route repairs, routing, fill, the ECO, revision B's netlist, hand-off
       and sign-off's equivalence and LVS were read about, not run.
     - The plan states what was analysed and what was run (one 17-cell trial),
       and that nothing else has run with spares.
     - A trial build and ``make signoff``, with the spare check and the area
       account at every stage from the spare stage on
     - closed on runs 29 to 32: both revisions were built through every stage
       with the spares, and run 31's revision A passed sign-off's
       equivalence and LVS
   * - 51
     - low
     - 39 of 49 group places in A and 29 in B lie 0.03 to 0.45 um off the 0.48
       um site grid. Snapped, the worst register is 147.81 um (A) and 148.05
       um (B) away, within the rule, but the table is not what the stage can
       place.
     - Every place is snapped to the 0.48 um sites and listed.
     - The reach script on the snapped table
     - closed on run 29: the spare stage places every group on the site grid
       and finds every row point within 148.19 um of a group
   * - 52
     - low
     - "FIXED (FIRM in OpenDB)" is ambiguous: a spare check that compares the
       status with FIXED would fail on FIRM.
     - The stage sets FIRM (FIXED in DEF), and the spare check requires it.
     - The spare check's self-test
     - closed on run 32: the stage sets ``FIRM`` and the spare check
       requires it
   * - 53
     - low
     - The text contradicts itself or the rest of the specification: the name
       prefix is said to survive into revision B's netlist, which removes the
       spares; the utilization rule needs "of the frozen netlist"; the Test
       section's chain rules need the spare exception; the share is given as
       1.62% and 1.60%.
     - The text is amended: the name prefix survives into revision B's netlist
       with the flip-flops, utilization is counted on the frozen netlist's
       cells, the spares follow the Test section's chain rules, and one share
       figure is given.
     - Reading of the amended specification
     - closed at 4505270: the Spare cells section was read again in
       full, with the Floorplan, Test and Revision B sections that it must
       agree with. All four points were amended, but the Floorplan and strip
       rules still counted all cells at the start of placement and one share
       figure was run 27's. Those, and eleven further faults that the
       reading found (the reach of a group of the register's own clock,
       revision B's pairing, the chain links and netlist of revision B, the
       farthest ``sample_clk`` register, the spare check's rules, a stale
       trial note, the hold rule for linked flip-flops, the worked example
       against the built change, and the flow table), are amended. Two stay
       unchecked: the text accounts for 53 of revision A's 54 groups and 50
       of revision B's by its steps, and the count of 470 ungated
       ``fabric_clk`` registers has no record
   * - 54
     - low
     - A metal-only change cannot add antenna diodes, but the ECO round
       repairs antennas by inserting them.
     - A change repairs antennas by layer hops only, and ``check_antennas``
       must pass.
     - ``check_antennas`` on the trial change
     - closed on runs 34, 35 and 39: the stepping script repairs antennas by
       ``repair_antennas -jumper_only`` alone and stops on any antenna or
       router marker left, and sign-off's antenna check passes on A1 and B1
   * - 55
     - low
     - Revision B's band A fills 71.8% of its rows on run 26's placement and
       73.1% with its 18 groups, against a target density of 0.74; the plan
       gives only the whole-die figure.
     - The plan gives the fill of each band of revision B (band A 73.4% with
       its 19 groups, band B 72.8%), judged at revision B's global route.
     - Global route overflow of the revision B trial
     - closed on run 32: revision B's global route left an overflow of 10 in
       tiles with capacity, and its detailed route 0 violations
   * - 56
     - low
     - The plan does not list the flow edits that it needs: the global
       placement stamp, the area account's stage list, the spare check in
       ``make signoff`` and the per-revision places in the settings.
     - The plan lists the flow edits by stage and file.
     - ``make signoff`` from a clean checkout
     - closed on run 32, a ``make signoff`` from a clean clone
   * - 57
     - high
     - The patch reads ``ahb_hwdata[7]`` at the output of its hold delay cell
       (``hold7723``, ``sg13g2_dlygate4sd3_1``), ahead of the input buffer,
       and adds 447 um of wire and two multiplexer inputs to it. The cell's
       load rises from 0.003 to 0.088 pF and its delay at the slow corner from
       0.620 to 0.986 ns. The path from that port through the value check,
       the worst path of revision A, falls from +0.388 to -0.110 ns at
       ``u_host.error`` (``ready`` -0.061 ns, ``state[8]`` -0.050 ns) in
       sign-off's timing of the A1 trial. The plan expects setup to keep its
       margin and hold to be the risk. Every rewired data input keeps at
       least +0.37 ns of hold at the fast corner, and the chain links after
       both new flip-flops gain hold, but setup is lost (``ahb_hrdata[7]``
       from +1.80 to +0.73 ns).
     - The stepping script times every path through a rewired or tapped net
       on its own extraction, at both corners and in both modes, and stops
       unless setup stays at or above the base layout's worst slack (+0.388
       ns in A, +0.338 ns in B) and hold at or above +0.10 ns at the fast
       corner. A net with less margin is not tapped. A net of the same
       function off the critical path (here the input buffer's output) or the
       ``sg13g2_buf_4`` of the group nearest the tap is taken instead. The
       plan states these margins.
     - Sign-off's timing of A1 and B1 in both modes at the slow and fast
       corners, and the timing step of the stepping script
     - partly fixed on runs 34, 36 and 39: taps skip ports and hold delay
       outputs, and the timing step puts the driving group's buffer on every
       patch wire of more than 100 um into a register's data pin. Sign-off's
       setup slack is +0.368 ns in A1 and +0.339 ns in B1 in run 39, the
       release build of 1.3.1, as in run 36. B1 meets the margin of no loss
       (revision B +0.338 ns). A1 misses it by 0.020 ns on revision A's own
       worst path through the tapped input buffer of ``ahb_hwdata[7]``
       (signoff/pending, three tries). The script times no path itself
   * - 58
     - high
     - Three nets that the A1 patch taps had 8 loads and now have 9, over the
       limit of 8 in both SDCs: the reset leaves ``net2906`` (``fanout2920``)
       and ``net2922`` (``fanout2936``), both ``sg13g2_buf_1``, and the
       select ``net5722`` (``fanout5736``). Sign-off's fanout report of the A1
       trial lists all three. On revision B's base layout the same mapping
       taps ``net7257`` (8 loads), and the script's reset choice for both
       flip-flops is ``net4554`` (8 loads), which gives 9 and 10.
     - Mapping and binding count the loads of each net that they join and
       take no net past 8 loads. Another net of the same function, a free
       load higher in the same reset tree or the group's buffer is taken
       instead, and the script stops when none is found.
     - Sign-off's fanout check on A1 and B1, and a list of each joined net
       with its loads in the stepping log
     - closed on run 34: no tap past 8 loads, and sign-off's fanout check
       passes on A1 and B1
   * - 59
     - medium
     - A new register's ``RESET_B`` takes the net of the nearest host register
       that has any net on its ``RESET_B``, with no check that it is the fabric
       reset. ``u_host.data_phase`` has no reset and its ``RESET_B`` is on a
       tie-high cell (``net1773``). ``spare_g49_flop_0`` lies 30.7 um from it,
       so a change bound to that flop gets a register that never resets. The
       mapping writes yet another net into the patch (``net2942`` in A,
       ``net4588`` in B), which the layout script ignores, and neither is the
       plan's reset buffer with 4 loads. In the A1 trial both flip-flops hang
       on the tree of ``fabric_rst_n_sync``, six and seven buffers below the
       synchronizer, with at least +4.3 ns of recovery at the slow corner and
       +1.06 ns of removal at the fast corner, so they clear and release in the
       same cycle as the other interrupt bits.
     - One reset net is chosen by the mapping and written into the patch: a
       leaf of the tree of ``fabric_rst_n_sync``, found by tracing to the
       synchronizer, with a free load near the flip-flop. The layout script
       takes it from the patch and stops on a net outside that tree.
     - Sign-off's equivalence (resets) and its recovery and removal timing on
       A1 and B1, and ``reset_fabric`` on the A1 and B1 netlists with a read
       of ``IRQ_STATUS`` and ``ID`` in the first cycle after the release
     - closed on run 34: a new register takes a reset net of its siblings' tree
       with a load to spare, and the script stops if the siblings hang on more
       than one tree; equivalence, recovery and removal pass on A1 and B1. The
       reads after a reset were run on the patched RTL only, not on the
       netlists
   * - 60
     - medium
     - Each gate is bound on its own to the free spare of its kind nearest the
       centroid of the nets that its point reads, so the gates of one point
       scatter. ``IRQ_STATUS[7]`` runs from its flip-flop in g34 at
       (1,522.56, 268.38) through a multiplexer in g50 at (1,640.16, 98.28),
       288 um away, and back, and its ``Q`` net is 650 um long. The
       flip-flop lies 187 to 242 um from the interrupt registers, and g35 lies
       72 to 165 um from them. The patch takes four groups (g34, g35,
       g50, g51) where the plan took two, and ``ahb_hrdata[7]`` crosses from
       g35 to g51 (219 um) through three multiplexers.
     - Each point is bound as a whole, to one group where it fits and
       otherwise to the fewest neighbouring groups, chosen by the total length
       of its own nets and taps. The binding log prints each new net's length,
       and the plan gives the groups used.
     - The binding log and sign-off's timing of A1
     - partly fixed on run 34: a point binds to one group where it fits, else
       starts in the group nearest its register. ``ahb_hrdata[7]`` still spans
       two groups, 161 um apart in A1 and 202 um in B1 (runs 34, 35 and 39),
       since its circuit has three multiplexers and a group holds two
       (finding 63)
   * - 61
     - medium
     - Revision B's patch has been mapped but not bound or routed. The same
       binding rule, replayed on revision B's base layout, puts the
       multiplexers of ``ahb_hrdata[7]`` in g49, g50 and g49 again (201 and
       206 um apart) and those of ``IRQ_STATUS[7]`` in g35 and g51 around its
       flip-flop in g50 (289 and 283 um). That path has +0.999 ns of setup at
       the slow corner in revision B's base layout, and the same three
       multiplexers took 1.06 ns from it in A1, so B1 is estimated at about 0
       ns there. Both new flip-flops take g50, which then has none left.
     - The binding of finding 60, and B1 bound, routed and timed before the
       plan calls the mapping done for both revisions.
     - The B1 build and sign-off's timing of B1
     - closed on run 34: B1 bound, routed and signed off with +0.160 ns of
       setup slack (release 1.3, run 35), +0.339 ns with the timing step
       (run 36)
   * - 62
     - medium
     - The plan holds every layer but Metal1 to Metal5 and Via1 to Via4 by the
       ``[frozen]`` table of each stepping. The A1 configuration
       (signoff/palette_ep_a1.toml) has no ``[frozen]`` table and no goals, and
       names a reference netlist that no rule writes
       (``build/flow/palette_ep_a1/1_synth.v``, while the patched synthesis
       lies in ``build/flow/palette_ep_stepping``), and B1 has no
       configuration. The configuration of the A1 trial sign-off lists Metal1
       to Metal5 and Via1 to Via4 under ``layers``, which sign-off's frozen
       check holds unchanged, so it freezes the layers that the change must
       alter and leaves TopVia1, TopMetal1, TopVia2 and TopMetal2 unchecked.
       The layer list itself is right: eco/stepping_layers.py finds 9 changed
       GDS layers in the A1 trial, Metal1 (5 polygons of via landings) to
       Metal5 and Via1 to Via4.
     - ``keep`` holds ports, clock_tree, base_layers, pins and outline, and
       ``layers`` holds TopVia1, TopMetal1, TopVia2 and TopMetal2. The goals
       hold added, removed, resized and moved cells at zero and
       ``nets_rerouted`` near the script's count of touched nets (42 in the A1
       trial, 31 rerouted and 11 new). The reference netlist is the patched
       synthesis, and B1 gets its own configuration.
     - Sign-off's frozen check on A1 and B1, and eco/stepping_layers.py on
       both GDS files
     - closed on run 34: both configurations hold base layers, pins, outline
       and TopVia1 to TopMetal2, and ``frozen`` passes on both
   * - 63
     - low
     - Seven of the eleven gates are multiplexers, three in series on each of
       ``IRQ_STATUS[7]`` and ``ahb_hrdata[7]``, and those of
       ``ahb_hrdata[7]`` take 0.36 to 0.38 ns each at the slow corner. g34,
       g35 and g50 lose both multiplexers and g51 one, so the free flip-flops
       there (one in g34 and in g50, two in g35) have no load-enable
       multiplexer of their own left, which is the use the plan gives the
       multiplexers. Within 150 um of a host register, g26, g36, g49 and g52
       keep both.
     - The search ranks proved circuits by the kinds that they leave in the
       nearby groups and by their delay as well as by gate count. A
       multiplexer stays beside each free flip-flop where another circuit is
       proved, such as the plan's inverter, NAND and AND-OR-invert for
       ``IRQ_STATUS[7]``.
     - The mapping log with the free kinds of each group within 150 um of the
       host registers after the patch
     - open: the search ranks circuits that one group holds first, but 7 of the
       11 logic gates are still multiplexers in run 39 (the timing step adds 2
       buffers). No search that ranks by the kinds left near the host
       registers or by delay has been written
   * - 64
     - low
     - The plan repairs antennas by layer hops (``repair_antennas
       -jumper_only``, finding 54), but the stepping script only runs
       ``check_antennas`` and prints the count, and stops on neither an
       antenna nor a routing violation. In the A1 trial both ended at 0,
       after the detailed router went from 130 to 19, 12 and 0 violations,
       but nothing holds B1 to that.
     - Jumper repair after the detailed route, then a stop on any antenna or
       routing violation left.
     - The stepping logs of A1 and B1, and sign-off's antenna and DRC checks
     - closed on run 34: jumper repair, then a stop on any antenna or marker;
       the third try of B1 stopped on one antenna violation as it must
   * - 65
     - low
     - The plan does not say which parts are proved, simulated or estimated.
       The points are found, and the changed layout is checked afterwards, by
       comparing next states over 8,192 random states, which is no proof. The
       SAT proof of each point covers the data input's next state in the
       functional mode (``scan_en`` and ``scan_mode`` tied to 0), with
       registers, ports and SRAM outputs free and the clock gate enables
       compared. It leaves out ``RESET_B``, the reset value and the routed
       connections, which only sign-off's equivalence and the gate-level
       bench cover, and timing is not checked before sign-off. The Spare
       cells section still gives the change as ten gates from two groups, a
       tap of ``ahb_hwdata[7]`` after its input buffer and a reset buffer
       with 4 loads, and the plan cites a record of each stepping build that
       runs/ does not hold.
     - A short table in the plan: proved (each point's next state, sign-off's
       equivalence), simulated (the point search, the check after routing,
       the bench on the patched RTL and on each stepping's netlist) and
       estimated (timing and binding before sign-off). The worked example of
       release 1.2 is marked as replaced by the mapped patch, and the stepping
       records are written.
     - Reading of the amended plan, and the A1 and B1 run records
     - closed at 4505270: the release 1.3 section says what is proved,
       what is compared by random states and what only sign-off judges,
       runs/34_steppings.rst and the release records hold the builds, and the
       release 1.2 section marks its two-group example as replaced by the
       mapped change of release 1.3
   * - 66
     - high
     - The tree stage reads the functional SDC (flow/common.tcl, open_stage),
       in which ``scan_mode`` is held at 0. With ``GATE`` on ``scan_mode`` the
       timer gives the spare flip-flops no clock in that mode. In a read-only
       timing of run 35's revision A, with the 54 spare leaves replaced by
       ``sg13g2_slgcp_1``, their clock pins report an arrival of -INF. The
       spine and trim passes of flow/fabric_tree.tcl average the arrival over
       every ungated register of a region's free branch, and that set
       includes the spare flip-flops. The mean is therefore -Inf in every
       region, and ``int(round(...))`` of the level shift stops the stage with
       "integer value too large to represent". The ``sample_clk`` chain choice
       in flow/sample_tree.tcl averages the same pins. Run 40 put the gates
       on a detailed placement and ran only the early check, so the tree
       stage has never run with them.
     - Leave unused spare flip-flops out of the head, branch and
       ``sample_clk`` means, as the clock report already leaves them out of
       the skew. Another way is to build and balance the tree with
       ``sg13g2_buf_4`` leaves and then swap each spare leaf for its gate at
       the same place after the passes. The plan says which it does, and in
       which stage and procedure the gate is created.
     - The tree stage on run 35's ``5_3_detail_place`` of both revisions
       with the gates, in a working copy, with its log of the spine, trim
       and ``sample_clk`` passes
     - closed in run 43: flow/fabric_tree.tcl builds and balances the tree
       with the leaf buffers and swaps each spare leaf for its gate at the
       end of the stage (swap_spare_leaves in flow/clock_tree_procs.tcl).
       The tree stage ran on both revisions, its spine, trim and
       ``sample_clk`` passes read no unclocked pin, and its report counts
       the 100 ``fabric_clk`` spare flops as unclocked
   * - 67
     - high
     - scripts/clock_report.tcl walks each clock and counts as a register
       every input pin that is a clock pin with no clocked output. In the
       functional mode the gate's ``GCLK`` carries no clock, so each gate's
       ``CLK`` pin is counted as a register, and ``unused_spare`` does not
       match it. On run 35's extraction at the slow corner the spare leaves'
       inputs arrive at 2.230 to 2.473 ns in revision A, against registers
       at 2.356 to 2.739 ns, and at 2.241 to 2.441 ns in revision B. Counted
       as registers they give ``fabric_clk`` 0.508 ns of skew in A and
       0.464 ns in B, against the limit of 0.40 ns. They give ``sample_clk``
       0.218 ns (limit 0.210 ns) in A and 0.209 ns (limit 0.159 ns) in B. The
       report therefore fails in the functional mode in both revisions. Run
       40 did not run it.
     - The clock report stops at a clock gate whose output carries no clock
       in the mode. It keeps that gate's pins in the slew check and leaves
       them out of the insertion, skew and port register figures, as it does
       for an unused spare. A used spare behind a gate tied high counts as a
       register. The report prints the number of stopped gates, which must
       be 54 in the functional mode and 0 in the shift mode on an unchanged
       base.
     - The clock report on the gated layouts of both revisions and of both
       steppings, in both modes at every corner, and a self-test copy with
       one gate's ``GATE`` on a tie-low net, which must fail in the shift
       mode
     - closed in run 43: the report stops at a gate whose output carries
       no clock and prints the count. Revision A: 54 gates stopped in the
       functional mode and 0 in the shift mode at all three corners, every
       scene PASS, and the self-test's spare gate tied low fails in the
       shift mode
   * - 68
     - high
     - The plan does not say whether the gate is a spare cell or a tree cell,
       and either choice breaks a check. Named as run 40 named it
       (``spare_gNN_clock_gate``), the spares hold 14,990.6 um2 (13,325 plus
       54 x 30.84 um2), which is 2.01% of revision A's 744,383 um2 and 2.02%
       of B's 740,339 um2 of standard cells, over the 2% bar of
       scripts/check_spares.tcl. The spare check also fails the gate as no
       cell of the group table, the area account fails because the spare
       count changes from 756 at ``4_spares`` to 810 at ``6_1_cts``, and
       eco/revision_b.tcl stops with "is in use", because the gate's
       ``GCLK`` drives a net. Named as a tree cell, revision B's netlist step
       keeps it, since it is no buffer and has no ``copy_of``, and revision
       B's tree stage takes it for a design clock gate and puts an
       ``sg13g2_buf_8`` stage and a leaf behind it. In both cases
       flow/spares.tcl (``spare_ties``) and check_spares.tcl (``gate_ties``)
       still hold ``mux_1``'s ``A1`` on the high net, so the spare check
       would fail all 54 groups once ``A1`` moves to ``low_1``.
     - The gate is a tree cell with a name prefix of its own. The area
       account counts it with the tree buffers, and the spare share leaves
       it out. eco/revision_b.tcl removes these gates with the buffers, and
       revision B's tree stage makes them again. flow/spares.tcl,
       check_spares.tcl and the stepping script take ``mux_1``'s ``A1`` on
       ``low_1``. The spare check accepts the gate as a group's leaf driver,
       with ``GATE`` on ``scan_mode`` for an unused group and on the group's
       high net once one of its flip-flops is used. The plan's table of
       stages lists these edits.
     - ``make revision_b`` from a gated revision A, the spare check with
       ``SELF_TEST=1`` on both revisions, and the area account from
       ``4_spares`` to ``6_final``
     - closed in run 43: the gate is the tree cell
       ``clock_gate_spare_gNN``; revision B's netlist step removed 54 gates
       and its tree stage made them again; the spare check, its self-test
       and the area account pass on both revisions (spares 756 cells of
       13,325.0 um2, 1.79% and 1.80%)
   * - 69
     - medium
     - The 57 spare clock leaves of revision A draw 0.374 mW. Of that,
       0.318 mW is in the 54 leaves beside the groups, and 0.056 mW is in
       three cells that drive only spare leaves, the ungated branch of region
       a3 (``clkbuf_free_a3``, ``clkbuf_spine_a3_7_31`` and
       ``delaybuf_trim_3``), which holds no other register. In revision B, 8
       such cells draw 0.112 mW of the 0.430 mW. The gates leave these cells
       running, because they then drive the gates' ``CLK`` pins. A closed
       ``sg13g2_slgcp_1`` still draws its ``CLK`` pin's passive power, which
       the typical Liberty gives at 0.0073 pJ an edge with no condition. That
       is 1.75 uW at 120 MHz, and the median of run 35's 163 gates is also
       1.75 uW. The 54 gates therefore draw 0.091 mW, not 0.065 mW, and their
       ``CLK`` pins (4.98 fF against 3.70 fF) add 0.011 mW at their drivers.
       The saving is 0.76 mW in each revision, not 0.85 mW. In the
       functional mode the gates' ``GCLK`` carries no clock, so sign-off's
       clock group leaves the gates out, and the clock group still falls by
       about 0.31 mW.
     - The plan carries 0.76 mW, 0.31 mW of it in the clock group, for each
       revision. It hangs the gates of the branches that hold only spares
       (a3 in A, a3 and b0 in B) on a spine or on a branch with registers,
       so that those branch buffers go too (0.056 and 0.112 mW).
     - ``make power-breakdown`` on the first gated build of both revisions,
       in which no spare clock leaf is left but the gates, and the gates'
       power is shown beside the estimate
     - measured in run 43: the gates draw 0.092 mW in each revision, all
       outside sign-off's clock group; the spare flops 0.004 mW; the spare
       clock leaves left are the three cells of branch a3 in A
       (0.053 mW). Not done: hanging those branches on a branch with
       registers
   * - 70
     - low
     - The breakdown adds up. Its kinds sum to 15.8249 and 15.6056 mW, which
       are sign-off's ``power_mw``, and its clock kinds sum to 4.5212 and
       4.2978 mW, which are ``clock_power_mw``. Nothing is counted twice,
       since the register clock pins (3.961 mW) are the registers' own
       internal power taken apart. The clock port nets (0.009 mW in A,
       0.010 mW in B) lie outside both figures, as they do in sign-off's sum
       over instances. The plan's table had three errors. It called the 57
       spare leaves one ``sg13g2_buf_4`` beside each group, it listed the
       repair buffers as 3,883 ``sg13g2_buf_1`` and 638 ``sg13g2_buf_8``
       where 815 ``sg13g2_buf_4``, 68 ``sg13g2_buf_2`` and 2
       ``sg13g2_buf_16`` make up the rest of the 5,406, and it gave revision
       A only. It also cited a breakdown script that main did not hold.
     - Correct the rows, add a column for revision B, and land the breakdown
       on main before the plan relies on it.
     - ``make power-breakdown`` from main on run 35's layouts of both
       revisions
     - closed: the breakdown is on main (``make power-breakdown``, run by
       make signoff on both revisions) and the table has revision B
   * - 71
     - high
     - With the gate's saving at 0.76 mW, revision A (15.825 mW) needs
       0.77 mW more from the sizing and repair measures to reach 14.3 mW. The
       plan gave those measures 0.6 to 0.8 mW, so the target is met only at
       the top of both ranges. The clock group (4.521 mW) needs 0.41 mW from
       the sizing alone, against the plan's "up to 0.5". Several other
       effects add power, and the budget counts none of them. These are the
       buffers of a data slew limit, the hold cells after sizing, and the
       trim and spine cells of a tree balanced again. A tree change alone
       moved the total by 0.17 mW between runs 25 and 27.
     - Find a further measure worth at least 0.3 mW before the build, or say
       that the target may be missed. The largest parts that a layout
       changes in revision A are the leaf buffers (646 cells, 1.48 mW), the
       spines (49 cells, 0.92 mW) and the regional levels (51 cells,
       0.58 mW). Give each revision's own sum, and drop any measure that
       adds power.
     - Sign-off's ``power_mw`` and ``clock_power_mw`` on each build of both
       revisions, with the breakdown's change per kind
     - open; run 43 built both revisions with the gates and the sizing by
       load: revision A 15.005 mW with 4.161 mW in the clock group, B
       14.885 and 4.030 mW, against 14.3 and 3.8 mW. The leaf and regional
       sizing gave 0.04 mW, not 0.4. signoff/pending rows power and
       power_revb hold the miss, its cause and the tries
   * - 72
     - medium
     - Only the active half of the 292 ``sg13g2_buf_8`` can give the 0.5 mW
       of the sizing measure. The 146 most active draw 0.91 mW of internal
       power, so halving it saves about 0.46 mW, with about 0.1 mW more at
       their drivers' pins. The 147 gate stage buffers, which have the short
       nets that the plan names, draw 0.068 mW in all. The typical Liberty
       gives ``sg13g2_buf_4`` 4.5 uW at 120 MHz against 8.8 uW for
       ``sg13g2_buf_8`` (40 fF, 50 ps), which is half and not a quarter. The
       active buffers (spines, regional levels, free heads) set the balance.
       Each smaller level adds 0.025 to 0.037 ns at the slow corner and
       0.013 to 0.018 ns at the fast corner. Run 35 leaves revision A 0.384
       ns of skew against 0.40 ns, and revision B's largest SRAM lead is
       1.194 ns against 1.2 ns. At the fast corner the worst hold is +0.100
       ns in A and +0.095 ns in B, and 27 and 29 endpoints lie under 0.13 ns,
       19 and 21 of them chain links (``SCD``). Hold breaks there first when
       a capture branch gets later. The measure's test named the clock report
       alone.
     - Choose the size of each level inside flow/fabric_tree.tcl, before the
       spine, trim and SRAM chain passes, so that they balance the smaller
       cells. Name the levels to be sized and the load rule. Recompute the
       saving from the chosen cells, and add hold at the fast corner in both
       modes and the count of added hold cells to the test.
     - The clock report at the tree stage and after routing, and sign-off's
       hold at the fast corner in both modes, on both revisions
     - open; run 42 sized every spine and regional level at the tree stage:
       0.40 mW less tree power on the estimate, but 277 more delay buffers
       and 0.46 ns more mean insertion, and the regional levels alone gave
       0.10 mW for 0.15 ns. Run 43 sized 6 of 48 regional buffers of A by
       load, and hold at the fast corner is +0.096 ns (A) and +0.085 ns (B).
       Run 45 sized 22 of 49 spine buffers by the same rule at the tree
       stage: 0.19 mW less on the estimate, but the mean insertion rose by
       0.17 ns and the trim pass added 133 delay buffers, so it was left
       out
   * - 73
     - medium
     - The 5,406 repair buffers of revision A draw 0.709 mW, but only
       0.151 mW of it is internal power (0.126 mW in the transform engine).
       A removed buffer leaves its wire to be charged by its driver, so the
       0.557 mW of switching stays. Removal can therefore save at most about
       0.15 mW, and most of those buffers keep the fanout limit of 8. The
       plan does not say how buffers are taken out, and flow/settings.tcl
       leaves ``unbuffer`` out of the repair moves because it would take out
       the port, channel and clock buffers. A removed ``sg13g2_buf_1`` takes
       about 0.06 ns off its path at the fast corner, while 2,743 hold
       checks in A have under 0.20 ns. On revision B the estimate is up to
       0.620 ns kinder than extraction, so the setup slack that gate sizing
       counts on at placement may not be there.
     - Select only buffers that the resizer added, by the breakdown's kind
       rules, and only where the fanout, slew and capacitance limits still
       hold. Do it in the ECO on extracted parasitics, with hold repaired
       after. Carry at most 0.15 mW for removal and a measured figure for
       sizing.
     - Sign-off's setup and hold at both corners in both modes, and the
       breakdown's repair buffer and logic rows before and after
     - open; run 44 tried OpenROAD's recovery by slack on run 39's
       revision A with its extraction: 1,400 cells sized down for 0.066 mW
       on sign-off's activity, and 0.185 ns of setup lost. Not built into
       the ECO
   * - 74
     - medium
     - The calibration measure gave no value for the data slew limit. On
       sign-off's slow extraction of revision B, 369 nets have a data slew
       over 1.0 ns, 682 over 0.75 ns and 1,607 over 0.5 ns, and revision A
       has 367 over 1.0 ns and 1,589 over 0.5 ns. At 0.10 to 0.38 uW a
       buffer (run 35's mean repair buffer) a limit of 1.0 ns costs 0.04 to
       0.14 mW and one of 0.5 ns 0.16 to 0.6 mW, in a budget with no margin.
       The cause analysis agrees with the correlation log (``_01537_`` 85.3
       against 97.8 fF, ``_02263_`` 260.1 against 322.6 fF, the latter
       driven by an ``sg13g2_a21oi_2`` with a 2.2 ns edge). The miss is that
       of an own check that release 1.2 already left pending, and it saves no
       power, while the change moves every repair in the flow.
     - Take the calibration out of release 2.0 and judge the sizing
       measures on extraction. Otherwise give the limit's value, with the
       number of nets and buffers per band and revision and their power.
     - The correlation check on both revisions, the breakdown, and
       revision B's global route overflow
     - open; not in release 2.0. The correlation check fails on revision
       A with one path 0.057 ns kinder estimated than extracted (runs 43
       and 48), and revision B's worst setup path is the channel path of
       this finding (+0.061 ns at sign-off in run 43, +0.075 ns in run 48,
       against +0.338 ns in run 39). Run 49 tried a limit of 1.0 ns on
       revision B at the shift hold stage (runs/49_data_slew_trial.rst):
       494 nets repaired with 749 buffers, 5 paths over 50 ps (worst
       0.117 ns) against 14 (0.572 ns), setup +0.436 ns on the flow's
       measure and at sign-off, for 0.102 mW and 1.8% of the cell area;
       set at the global route stage, OpenROAD's repair_design stopped on
       SIGSEGV. Run 51 tried the same limit on revision A
       (runs/51_data_slew_trial_a.rst): 603 nets repaired with 897
       buffers, setup +0.532 against +0.447 ns, 15.122 mW (+0.117 mW) on
       2.0% more cell area, and still 1 path over 50 ps (0.077 ns), an SRAM
       read path through a repeater chain with edges of at most 0.17 ns,
       whose difference is spread over the chain's nets. The limit passes
       the check on neither revision and is not in the flow
   * - 75
     - medium
     - The plan says nothing about revision B's band fill. In run 35's final
       layout of revision B, the rows north of the map banks are 77.4% full
       (309,446 of 399,627 um2), and those south of the corner banks 73.1%
       (351,858 of 481,050 um2), against a placement density of 0.74. Each
       gate is 16.33 um2 larger than the leaf it replaces, and 25 and 24
       leaves lie in these bands, which adds 0.10 and 0.08 points. One
       ``sg13g2_buf_4`` on each net over a 1.0 ns limit adds 0.46 points in
       the north band (127 nets) and 0.71 points in the south band (235
       nets), and over a 0.5 ns limit 1.97 and 2.98 points. Sizing half of
       revision B's 254 ``sg13g2_buf_8`` down takes off about 1,150 um2,
       about 0.13 points.
     - The plan gives each band's fill after all measures. It prefers sizing
       the driver over adding a buffer in the fuller band, and it judges
       revision B's global route overflow before detailed routing.
     - Revision B's band fill and global route overflow on the first build
       with all measures
     - open; revision B's global route in run 43 left an overflow of 10 in
       tiles with capacity and 1 in a tile without (run 39: 10 and 0), and
       routed clean. The band fill of run 48's final layouts, by
       scripts/trials/band_fill.tcl (the rows wholly between the map and
       history banks, and between the transform and corner banks; filler
       cells left out): revision B 77.5% north and 77.0% south (run 35's
       layout: 77.5% and 77.3%), revision A 66.7% and 65.5%; run 49's
       trial layout of revision B, with the data slew limit, 78.7% and
       78.8%. All of them routed with no DRC marker. The plan does not yet
       give the bands' fill after the measures

Changes since the review
------------------------

The tracker keeps one shared sorted list instead of two lane lists merged at
the report. The case worked through it is the densest one: both lanes find a
peak in the same cycle, every other cycle. Neighbouring bins can't both be
maxima, so each lane gives at most one peak in two cycles, the upper lane's
peak waits one cycle in a hold register, and the list takes one peak per
cycle without loss. Ties stay in bin order because each lane decides its bins
in increasing order and its wrap-around bins last. The latency row grows by
3 cycles at ``TAPS`` = 16, within the budget.

