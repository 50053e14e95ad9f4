Buffered tap on A1's worst path
===============================

Run 38 tried a third way to give A1 back the 0.020 ns of setup slack that
it keeps below revision A (signoff/pending, ``stepping_a1_setup``), in a
working copy from 08:31 to 08:46 UTC on 2026-12-27, at four threads, on run
32's revision A with run 36's patch. Only the stepping script and
sign-off's slack check ran; the stepping was not signed off as a whole.

Cause and idea
--------------

A1's worst path is revision A's own, from ``ahb_hwdata[7]`` through its hold
delay cell and its input buffer ``input1810`` (``sg13g2_buf_1``) to
``u_host.error``. The patch loads the buffer's output net ``net1810`` with
an AND-OR-invert input (g50, 130 um away) and a multiplexer input (g35, 327
um away). The idea: hang both loads off a spare buffer near the driver, so
that ``net1810`` carries one short wire more instead of two long ones.

The script's tap step does this when ``STEPPING_TAP_MARGIN`` is set (here
0.1 ns): it times each net that the patch may tap on the base layout's own
extraction, and a tapped net within the margin of the base's worst slack,
whose new loads reach more than 100 um from its driver, feeds them through
the free buffer nearest the driver, if that buffer is nearer than the
nearest new load. Only ``net1810`` qualified:

.. code-block:: text

   stepping: base worst setup slack 0.370 ns, 15 nets that the patch may tap timed
   stepping: spare_g49_buf feeds the patch's 2 loads of net1810 (0.370 ns on the base), 129.9 to 327.1 um from its driver

Result
------

The step made A1 worse. Sign-off's slack check, and its report of the worst
path at the input buffer (slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``input1810`` loads, capacitance (fF), slew, delay (ns)
     - worst setup slack (ns)
   * - revision A (run 33)
     - 5, 119.4, 0.616, 0.553
     - +0.388
   * - A1 (run 36), two spare inputs on the net
     - 7, 128.4, 0.661, 0.589
     - +0.368
   * - A1 with the tap step (run 38), the buffer's input instead
     - 6, 131.1, 0.676, 0.594
     - +0.363

The two spare inputs add only 9 fF to the net: their wires run mostly along
the existing ones, so the loss is the pins and the short branches, and any
load on this weak buffer costs about as much. The buffer 74 um away costs
more than the two taps. The step stays off by default, so ``make signoff``
builds the steppings without it. What is left would need a
source of ``ahb_hwdata[7]`` off this path, which the design does not have
(the port's hold delay cell, the only other one, was the first try's tap
and cost 0.5 ns), or a stronger input buffer, which is a cell change. The
row in signoff/pending stays, with the three tries.
