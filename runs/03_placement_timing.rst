Timing at placement
===================

Timing is read after detailed placement at the slow corner (1.08 V, 125 C),
in the functional mode, with scan flops, clock gates, the 5% derates and the
locked uncertainty, with ideal clocks and parasitics estimated from the
placement. The targets are a worst setup slack of -0.42 ns on
``fabric_clk`` and -0.90 ns on ``sample_clk``.

First placement
---------------

The first placement of the full RTL (commit 0e15bec) missed badly:

.. code-block:: text

   tns max -867.02
   timing: fabric_clk worst setup slack -6.981 ns at placement, target -0.42 ns
   timing: sample_clk worst setup slack 9.481 ns at placement, target -0.90 ns

Two causes were mixed. The fanout repair had left chains of ``sg13g2_buf_1``
on high-fanout nets (five in a row on ``out_top_bank``, about 2 ns), which a
setup repair with sizing and buffering removes. The rest lay in the RTL, and
was reported to its owners with start, end and logic:

.. list-table:: Worst path groups after setup repair, commit 0e15bec
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Logic
   * - ``u_transform.out_top_bank``
     - ``u_power.power_high``, ``power_low``
     - -2.98
     - bank select mux, two squares and a sum in one cycle
   * - ``u_butterfly.twiddle_cos``
     - ``u_butterfly.product_i_high``, ``product_q_high``
     - -2.90
     - first multiply stage
   * - ``u_pilot_fifo.read_binary``
     - ``read_binary``, ``read_gray``
     - -2.47
     - pointer increment and Gray code
   * - ``u_taper.taper``
     - ``u_interpolator.sum_q_low``
     - -2.17
     - taper multiply and sum
   * - ``u_fabric_reset_sync.stage2``
     - ``ahb_hreadyout``, ``ahb_hresp``
     - -1.84
     - reset fanout to an output port without a register
   * - ``u_corner_turn.captured_top_bank``
     - ``u_butterfly.b_i``, ``b_q``
     - -1.66
     - operand crossbar
   * - ``echo_ready``, ``ahb_hwdata``
     - ``u_output.echo_data``, ``u_host.counter``
     - -1.40, -1.27
     - logic behind an input port budget

Setup repair was added to the placement stage (``repair_timing -setup`` with
sizing, pin swaps and buffering, 135 s).

Run 05
------

With the RTL of commit 9b0c421, which had fixed most of the paths above,
the same flow from a clean build gave:

.. code-block:: text

   check_place_timing: FAIL fabric_clk worst setup slack -1.296 ns, target -0.42 ns, from u_core.u_transform.u_butterfly.cos_low[1]$_DFF_PN0_/Q to u_core.u_transform.u_butterfly.t_i[12]$_DFF_PN0_/D
   check_place_timing: pass sample_clk worst setup slack 9.462 ns, target -0.90 ns, from carrier_valid to u_front.u_ingest_sample.pilot_valid$_DFF_PN0_/D

Only the second butterfly multiply stage is left below the target: from
``cos_low`` and ``sin_low`` to ``t_i`` and ``t_q`` (-1.30, -1.14 and
-1.07 ns over 32 endpoints). The eight low twiddle bits fan out to the
partial products of both 16 x 8 products, which costs 2.7 ns of buffering
before the first gate, and the two products and the shifted high product are
summed in the same cycle (arrival 8.86 ns against 8.08 ns required). This
was reported to the RTL owners. The butterfly has two spare cycles of its
nine, so a register after the products would take the sum out of this path.

.. list-table::
   :header-rows: 1

   * - Run
     - fabric_clk WNS (ns)
     - TNS (ns)
     - sample_clk WNS (ns)
   * - 0e15bec, no setup repair
     - -6.98
     - -867.0
     - 9.48
   * - 0e15bec, setup repair
     - -2.98
     - -647.5
     - 9.48
   * - 9b0c421, setup repair
     - -1.30
     - -31.2
     - 9.46

Not checked
-----------

Hold is not judged before the clock tree. No global route has been run, so
the channel has no overflow figure yet. The routability mode of the global
placer ended at a weighted congestion of 1.28 and reverted to its least
congested state, which is a warning for the channels.
