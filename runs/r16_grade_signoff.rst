r16: the 983.04 MHz grade routed and signed off
================================================

Attempt 3 of run r15 (``CLOCK_LOOP_TAP``, at 4fb38e3's settings) was routed,
mended by the scripted ECO and streamed on 8 threads. Detailed routing took
24 minutes and ended clean. The ECO's hold step in ``shift`` added 3 hold
buffers at FF, and its setup step in ``func`` swapped 3 cells to a faster
threshold voltage for the 4 endpoints within its 10 ps margin:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack max 5.99
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   eco: 3 cells swapped to a faster threshold voltage
   worst slack max 11.07

``make -j4 grade-handoff`` then wrote the views, and ``signoff run
signoff/ibadan_cfr_983.toml --record`` gave:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr_983: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run recorded the grade's figures in ``runs/signoff.csv`` under
``ibadan_cfr_983``.

Setup by path class
-------------------

``scripts/path_classes.tcl`` on the final database with its extracted SS
parasitics, against run r14's figures for release 1.2's layout at the same
period:

.. list-table:: Setup at SS, 1,017.2 ps (ps)
   :header-rows: 1

   * - Class
     - Release 1.2's layout (r14)
     - Grade (r16)
   * - loop
     - -32.9
     - +17.5
   * - tap 2
     - -49.5
     - +11.2
   * - taps 3 and up
     - -46.1
     - +11.9
   * - input ports
     - +126.5
     - +125.3
   * - output ports
     - +184.9
     - +215.5
   * - RAM paths
     - +594.3
     - +593.7
   * - bridge
     - +355.4
     - +232.5
   * - other
     - +4.2
     - +29.8

The bridge class is 123 ps lower because its worst path now ends at the
enable of a control-register clock gate, with hundreds of ps still to spare.

Against release 1.3
-------------------

Release 1.3's figures are those of run r13 at 1,085 ps. Power is sign-off's
figure at TT on the sustained workload, at each grade's own clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (921.6 MHz)
     - Grade (983.04 MHz)
   * - Setup, ``func``, SS / TT / FF
     - +18.3 / +292.0 / +396.9 ps
     - +11.2 / +254.6 / +327.4 ps
   * - Hold, ``func``, SS / TT / FF
     - +36.3 / +24.7 / +17.7 ps
     - +45.8 / +29.3 / +17.5 ps
   * - Hold, ``shift``, SS / TT / FF
     - +36.3 / +24.7 / +17.2 ps
     - +31.3 / +27.2 / +7.1 ps
   * - Insertion, ``dsp_clk``, SS, extracted
     - 270.7 to 342.8 ps
     - 271.5 to 322.6 ps
   * - Port registers, furthest from the mean at SS
     - 21.3 ps
     - 23.6 ps
   * - Placed cells
     - 56,536
     - 56,672 (1,020 spares)
   * - SLVT share
     - 21.6%
     - 19.6%
   * - Cell area, utilisation routed
     - 6,764 um2, 59.9%
     - 6,792 um2, 60.0%
   * - Power at TT, sustained workload
     - 43.7 mW (estimate)
     - 44.9 mW (estimate)
   * - Static drop, worst rail
     - 1.12% (estimate)
     - 1.18% (estimate)
   * - Die
     - 169.344 x 105.840 um
     - the same

The grade closes with less SLVT than release 1.3 (19.6% against 21.6%).
Its ``shift`` hold at FF, 7.1 ps, is the smallest margin of the run. The
hold ECO repairs to a 10 ps margin on the flow's parasitics, and sign-off
reads the worst ``shift`` endpoint 2.9 ps lower.

Own checks
----------

``make signoff-983-own``: the layer digest and its case, four-state reset,
final layout (60.0% utilisation, every scripted register within 1 um of its
slot, 16 chains of 257), clock report, SLVT share, spares (1,020 free, every
register within 44.8 um of a free spare flop and 42.6 um of a free spare
gate) and the untied case passed on the first run. The scan shift trace
failed:

.. code-block:: text

   TRACE FAIL: chain 7: g_branch[0].u_clip_loop.error_tap2[9]$_DFF_P_ is SDFHx1_ASAP7_75t_SL on dsp_clk after 65 inversions, .../eco/chains.tsv has SDFHx1_ASAP7_75t_L on dsp_clk after 65

Timing repair had swapped that chained flop to SLVT after the chains were
stitched, and the trace compared the cell's full name with the one recorded
at stitching. The chain was unchanged. ``scripts/scan_shift/trace_chains.py``
now compares a chained cell by its kind, without drive strength and
threshold voltage, and the check passed on the same netlist. On release
1.3's revision, where no chained flop changed, the comparison gives the same
result as before.

The view check held every arc of the four views within 0.5 ps of sign-off
and never kinder (119 rows, 0 failures), but one of its cases did not fail
as written. The case holds release 1.2's SS view against the grade's
sign-off and expects the setup of ``in_b0_i[13]`` to come out kinder. On the
grade's layout that old view is stricter on that setup (-10.4 ps against
-14.6 ps) and kinder on its hold (48.8 ps against 95.5 ps), and 2,007 of its
arcs fail. The case's arc is now a setting, ``HANDOFF_KINDER_ARC``, which the
grade sets to the hold arc; the 921.6 MHz configurations keep the setup arc.
The wrapper check passed on all four views within 0.002 ps, and ``scan_en``
passed at SS and FF (worst hold 61.9 ps at FF).
