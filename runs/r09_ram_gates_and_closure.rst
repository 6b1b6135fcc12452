r09: RAM clock gates, whole-word delay writes and closure
=========================================================

Run r09 rebuilt the block from synthesis with four changes against r08, each
aimed at one of its open items, and closed the last violations with the
scripted ECO.

.. list-table::
   :header-rows: 1

   * - r08 item
     - Cause
     - Change
   * - static drop 3.03% at the coefficient RAMs
     - Each RAM's Liberty view charges 1.345 pJ at every clock edge, enabled
       or not, so an idle 64x28 RAM drew about 2.5 mW through the M4 rails of
       a 14.6 x 6 um macro. Cells around it dropped 3 mV or less, so the drop
       was taken between the straps and the RAM's own rails.
     - A clock gate at every RAM, enabled by its chip enable (RTL), and M5
       straps at 1.35 um over the coefficient RAMs, twice the cuts into their
       rails (``flow/pdn.tcl``).
   * - shift hold -11.4 ps, ``scan_in`` into a first SI
     - The port budget counts from the mean clock arrival, and the first flop
       of a chain can be clocked up to 30 ps after it.
     - A dont-touch ``HB4xp67`` after each ``scan_in`` port buffer, beside
       the chain's first flop (``flow/scan_stitch.tcl``).
   * - two M5.W.3 markers on the trunk
     - Twice the minimum width is an even multiple.
     - Three times the minimum on M5 to M7, and ``make check-widths``, which
       holds every width that the scripts draw on M4 to M7 to the W.2 and W.3
       rules and fails on the r08 trunk.
   * - review finding R12
     - At D = 255 a half-word write met the read of the other half of the
       same word at the same edge.
     - Whole-word writes, the even slot held in a register.

Widths that the flow draws on the layers with a W.3 rule (``make
check-widths``):

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer
     - Width (um)
     - Multiple of the minimum
   * - core straps
     - M5, M6, M7
     - 0.120, 0.288, 0.544
     - 5, 9, 17
   * - RAM straps
     - M5
     - 0.120
     - 5
   * - trunk and H rule
     - M5, M6, M7
     - 0.072, 0.096, 0.096
     - 3, 3, 3

Signal wires are drawn at the minimum width. M8 and M9 have no W.3 rule, and
their 1.6 um straps are within the 2.0 um maximum.

R12
---

With the bench's define ``CFR_REGFILE_COLLIDE`` the register-file model
returns the inverted word for a read at the edge that writes the same word.
The ``delays`` run (D = 0, 1, 2, 3, 100, 254 and 255 with bubbles, the D = 255
phase starting at an even write slot on branch 0 and an odd one on branch 1)
passes on the new RTL and fails on the RTL of r08 (``signoff run --only
design,bench`` on a copy with the r08 RAM wrappers):

.. code-block:: text

   fail run/test=delays: BENCH FAIL branch 0 output 256 (input cycle 3336): expected sym 0 i 2094 q 0862,
        seen sym 0 i df6c q f79d (test delays, 3843.070 ns, dsp edge 3542, stream cycle 3347)
   fail run/test=dsp_reset: BENCH FAIL branch 0 output 2856 (input cycle 5710): expected sym 0 i 0734 q fe0f,
        seen sym 0 i f8cb q 01f0 (test dsp_reset, 6418.860 ns, dsp edge 5916, stream cycle 5721)

The tree with RAM gates
-----------------------

The first tree stage left the RTL's ``ICGx1`` driving the RAM clock pins
(25 fF each, two on a delay RAM):

.. code-block:: text

   clock: g_branch\[0\].u_gain_align.u_ram_delay.u_regfile/wclk at 530.9 ps
   clock: u_coef_loader.u_ram_coef0.u_macro/clk at 359.4 ps

Hold repair then chased -186 ps at the delay RAM's write data, and the run was
stopped. ``flow/clock_trunk.tcl`` now makes each RAM gate an ``ICGx4`` and
places it beside its pin before the gates are grouped under the taps, and
``flow/post_cts.tcl`` puts a ``BUFx12f`` at the pin and ``BUFx4f`` above it up
to the registers' mean: the RAM pins came to 289 to 305 ps at the tree stage.

The second attempt showed 35 slew misses after placement. The ``HB4xp67``
stood at the ``scan_in`` port and drove the whole wire to the first SI
(524 ps), and the flow gives nets that only ``shift`` makes live no repair,
because ``func`` holds the test ports by case analysis. The delay now stands
beside the first flop, and ``post_cts.tcl`` runs ``repair_design`` with that
case analysis lifted. Placement was rerun from global placement.

First sign-off and the ECO
--------------------------

``make signoff`` on the routed block with the hold ECO:

.. code-block:: text

   FAIL  grid    fail pins: 32 supply pins are on no net of their kind (global_connect ties cells
                 that were added late): scan_in_delay_1/VDD, scan_in_delay_1/VSS, ...
   FAIL  clocks  fail slew/func/TT: 70.357 ps (at most 60), g_branch[1].u_clip_loop.set_now[2]$_SDFF_PP0_/CLK; 7 of 4112 pins over
   OPEN  ir      error run: the current of scan_in_delay_1, scan_in_delay_2, scan_in_delay_3 and 13 more
                 cannot be counted, since their supply pins are on no supply net

Shift hold and DRC passed; only their pending rows failed. ``global_connect``
leaves dont-touch cells alone, so the ``scan_in`` delays had no supply. The
tree builder had clustered ``set_now``, ``bound_set`` and ``bound_enable`` of
each branch, placed near the delay RAMs, with leaves 76 to 86 um away. The ECO
(``flow/eco_hold.tcl``) now gives every register more than 50 um from its
leaf driver a ``BUFx4f`` at its group's centroid (seven buffers over 19
registers), and ties supply pins that ``global_connect`` left open. Its first
run stopped at that last step (ODB-0369: a dont-touch cell's pin cannot be
connected), so the mark is now lifted while the pin is tied, and the ECO was
run again from the routed database. After the release, CI's placed-database
check found the same open pins at placement, so they are now tied, as special
connections, where the cells are made (``flow/scan_stitch.tcl``, b5e31bb). The
placed DEF of that commit has the same components and signal nets as r09's.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on the mended block (commit 7bb91a7
for the flow, 2ee8639 with the committed views and the empty pending list):

.. code-block:: text

   PASS  ir           drop/VDD: 1.1194 % (at most 2.5), 7.84 mV at g_branch[0].u_gain_align.u_ram_delay.u_regfile (5.26, 88.08)
                      drop/VSS: 1.0023 % (at most 2.5), 7.02 mV at g_branch[0].u_gain_align.u_ram_delay.u_regfile (5.26, 87.696)
   PASS  clocks       slew/func/TT: 51.261 ps (at most 60), g_branch[0].u_clip_loop.active_scale[1]$_SDFF_PP0_/CLK
   PASS  drc          ran 258 rules; 21753 markers lie in 16 rules that stock blocks break too
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  scan_shift / xprop / final_layout / clock_tree / slvt_share / handoff_views

The worst drop moved from the coefficient RAMs to the delay RAM of branch 0,
which is clocked on every valid sample. Setup at SS lost 6.7 ps against r08,
on the tap-2 product of branch 1 (``error_taps[3]`` to the loop filter's
``products_sum[103]``), a path that no change of this run touches, so the loss
comes from the new placement. Hold at FF in ``func`` gained 1.9 ps.

The flow of this run was repeated from a clean clone in a separate folder at
the same thread count: its netlist, DEF and SPEF are identical to these, and
only the GDS differs, in its time stamps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup, func SS / TT / FF
     - +22.8 / +301.2 / +414.2 ps
     - +16.1 / +302.9 / +396.9 ps
   * - hold, func SS / TT / FF
     - +43.3 / +29.9 / +15.0 ps
     - +45.9 / +28.9 / +16.9 ps
   * - hold, shift SS / TT / FF
     - -11.4 / -6.4 / -6.7 ps
     - +26.7 / +18.5 / +13.4 ps
   * - static drop VDD / VSS
     - 3.03% / 3.02%
     - 1.12% / 1.00% (estimate)
   * - DRC markers beyond stock
     - 2 (M5.W.3)
     - 0
   * - clock slew at TT, worst clock pin
     - under 60 ps
     - 51.3 ps
   * - ``dsp_clk`` insertion at SS (own report)
     - 273.6 to 322.8 ps
     - 270.1 to 333.2 ps (the latest at ``set_now[3]``, behind its ECO buffer)
   * - RAM clock pins at SS (own report)
     - 303.0 to 322.8 ps
     - 276.1 to 294.2 ps
   * - port registers from the mean (own report; sign-off)
     - 24.8 ps; 23.1 ps
     - 25.5 ps; 24.1 ps
   * - power, sustained workload at TT
     - 64.1 mW, 49.0 mW in the RAMs
     - 43.6 mW, 28.7 mW in the RAMs (estimate)
   * - placed standard cells
     - 54,986
     - 55,004
   * - utilisation
     - 58.4%
     - 59.0%
   * - SLVT share
     - 21.4%
     - 20.2%
   * - die
     - 170.208 x 106.380 um (18,107 um2)
     - 169.344 x 105.840 um (17,923 um2)
   * - scan chains
     - 16 of 252 to 253 flops
     - 16 of 256 to 257 flops
   * - mutants, coverage
     - 29 of 30, 18 of 20; 100% lines, 99.1% branches
     - 29 of 30, 17 of 20; 100% lines, 99.1% branches

The outline follows the synthesised area (``flow/outline.tcl``), so the RTL
change moved it. It stays within the specification's 18,110 um2 and its
aspect of 1.6.

Left open
---------

Mutants 102 and 109 hold a clock-gate enable high (the delay RAM's lower-half
gate and branch 0's transport gate). They add clock edges only, and the
bench, which may not reach inside the design, sees nothing at the ports. A
counter on the gated clock, written as a bench test, catches 109 on the RTL,
but sign-off's design check refuses a bench that names a signal inside the
design, and the flattened netlists have no such net, so the test is not in
the bench. Mutants 22 and 93 show only with a dsp reset shorter than the
specified 40 ns. The static drop and power rest on the RAMs' typical-only
views and are estimates.
