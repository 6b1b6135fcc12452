r08: straps over every RAM and the hold ECO
===========================================

The flow was rebuilt from synthesis with M5 straps at 2.7 um and vias to M6
over the coefficient and delay RAMs, and M7 at 10.8 um instead of 21.6 um.
The routed block met setup at every corner (+22.8 ps at SS in the flow's
report) and routed with 0 violations. A run of ``signoff --only power,ir`` on
it before the ECO:

.. code-block:: text

   fail drop/VDD: 3.0346 % (at most 2.5), 21.2 mV at u_coef_loader.u_ram_coef0.u_macro (42.005, 56.352)
   fail drop/VSS: 3.021 % (at most 2.5), 21.1 mV at u_coef_loader.u_ram_coef0.u_macro (42.005, 55.968)
   note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9

The drop fell from 3.72% to 3.03%, and no standard cell drops more than 1.37%
(9.6 mV). What is left sits at the pin of the small 64x28 RAMs, 14.6 by 6 um,
whose whole current (Liberty power and the specification's 0.6 mW) enters
the grid through the M4 rails of one macro.

The hold ECO (``make eco``) took three attempts, each followed by
``signoff run``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added
     - func setup, SS
     - shift hold, SS
   * - 10 ps margin, SDC read before the parasitics
     - 24
     - met
     - -11.4 ps, 4 endpoints (``scan_in[2]`` into its chain's first SI)
   * - 30 ps margin, the same order
     - 240
     - -23.6 ps, 3 endpoints on the loop filter's multiplicand
     - -11.4 ps, the same path
   * - 10 ps margin, parasitics first, D pins other than the synchronisers' left out
     - 4
     - met, +22.8 ps
     - -11.4 ps, 4 endpoints, all ``scan_in`` into a first SI

In the first two the SDC was read before the parasitics, so its port budgets
were pinned to a mean clock arrival taken without wires, and the ECO saw the
``scan_in`` path as met while sign-off did not. At 30 ps the repair also put
``HB4xp67`` delay cells on D pins whose hold only the ``shift`` mode checks;
one lies on a loop path that is critical in ``func``, which that session
cannot see. The third attempt reads the parasitics first and repairs only the
paths that ``shift`` alone times.

The first attempt's detailed routing on the r07 database stopped on an SE pin
with no access point (DRT-1231) although no new cell was near it. The ECO
then routes the whole block again from its guides, which ended with no
violation on that database; on the r08 database the incremental routing
passed.

The third attempt added four cells and left the same four ``scan_in`` paths
short: its view of
them is still more than 20 ps kinder than sign-off's, so the cause lies in
how the session sets the port budget, not in the margin. The next step is a
fixed delay on each ``scan_in`` at stitching, or a wider margin now that the
D pins are left alone.

``make signoff`` on the ECO database (verdict line and the failures):

.. code-block:: text

   FAIL  slack   fail hold/shift/SS: -0.01141 ns (at least 0), scan_in[2] to
                 g_branch[0].u_gain_align.align2_sample[18]$_DFF_P_/SI; 4 of 8755 endpoints miss
   FAIL  drc     fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its
                 minimum width' at (94.09, 53.84) in ibadan_cfr, (94.09, 53.51) in ibadan_cfr; stock blocks have none
   OPEN  ir      fail drop/VDD: 3.0346 % (at most 2.5), 21.2 mV at u_coef_loader.u_ram_coef0.u_macro
   SIGNOFF FAIL ibadan_cfr (not signed off): 25 passed; failed: drc, slack; open: ir
   PASS  scan_shift / xprop / final_layout / clock_tree / slvt_share

The two DRC markers are line ends of the clock trunk, whose double width is
an even multiple of M5's minimum; r07 happened to have none. The trunk's rule
now asks for three times the width, which has not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - setup, func SS / TT / FF
     - +11.6 / +269.9 / +400.9 ps
     - +22.8 / +301.2 / +414.2 ps
   * - hold, func SS / TT / FF
     - +41.3 / +30.8 / +18.5 ps
     - +43.3 / +29.9 / +15.0 ps
   * - hold, shift SS / TT / FF
     - -30.6 / -26.0 / -22.9 ps
     - -11.4 / -6.4 / -6.7 ps
   * - static drop VDD / VSS
     - 3.72% / 3.49%
     - 3.03% / 3.02%
   * - DRC markers beyond stock
     - 0
     - 2 (M5.W.3)
   * - placed standard cells
     - 55,071
     - 54,986
   * - utilisation
     - 58.5%
     - 58.4%
   * - SLVT share
     - 21.3%
     - 21.4%
   * - ``dsp_clk`` insertion at SS (own report)
     - 275.4 to 322.9 ps
     - 273.6 to 322.8 ps
   * - port registers from the mean (own report)
     - 25.4 ps
     - 24.8 ps
   * - power (workload, TT)
     - 64.1 mW
     - 64.1 mW

The hand-off views were written by ``make handoff`` (SS and FF Liberty each
in a session of their own) before the third ECO attempt, so they do not match
the final ECO database that sign-off read: their SPEF and GDS differ from it,
and the Liberty area is 10,077.0 um2 against 10,167.5 um2. They also come from
a run that does not sign off, and were not handed over.
