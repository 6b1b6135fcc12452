r17: the timing views in a wrapper, release 1.3 and the grade's step
====================================================================

``make check-wrapper`` times each Liberty view as a chip would and shares no
code with the scripts that write the views. An OpenROAD session on the
routed block, set up as sign-off sets up its own (parasitics read before and
after the SDC, OCV, recovery, removal and gated-clock checks), writes every
port's worst setup and hold slack and the two reference arrivals that the
SDC's budgets count from. An OpenSTA session then links the view into a
wrapper with one port per block pin, applies the mode's SDC with the budget
driver, the 10 fF loads and the external delays moved by those reference
arrivals, since the wrapper's clock stops at the block's pin, and writes the
same slacks. ``scripts/wrapper_compare.py`` holds each pair within 1 ps. The
SS views give only the latest clock-to-output and the FF views only the
earliest, so output hold at SS and output setup at FF are not figures of
the views and are left out of the comparison.

Release 1.3's committed views were checked on run r13's database with
sign-off's parasitics, in a copy of this tree (the target
``wrapper-release-1-3`` runs the same on a built revision). Three of the
four fail.

.. code-block:: text

   FAIL func ss: 68 failures, 324 slacks compared, largest difference +2.120 ps (in_b0_q[14] setup), 102 output hold slacks not in the view
   PASS func ff: 324 slacks compared, largest difference +0.984 ps (in_b0_q[14] setup), 102 output setup slacks not in the view, all within 1 ps
   FAIL shift ss: 88 failures, 378 slacks compared, largest difference +4.676 ps (dsp_rst_n setup), 118 output hold slacks not in the view
   FAIL shift ff: 2 failures, 378 slacks compared, largest difference +3.284 ps (dsp_rst_n setup), 118 output setup slacks not in the view

Every failure is on the kind side, and every arc of the views still equals
sign-off's figure. The cause is the budget driver's delay into the pin. In
sign-off that driver sees the routed net with each load at the low end of the
kit cell's capacitance range in early analysis, so ``dsp_clk`` reaches the
registers 1.75 ps sooner early than it does through the view's one
capacitance (1.957 fF early against 2.460 fF), and every input setup against
``dsp_clk`` comes out 1.8 to 2.1 ps kinder in the wrapper. ``dsp_rst_n`` has
a long net, and into it the driver is 3 to 5 ps slower than into the view's
lumped 5.70 fF.

The fix is a step after the writer, ``scripts/pin_drive.tcl`` and
``scripts/liberty_pin_ranges.py``. The first measures the budget driver's
early and late delay into each input's routed net in a sign-off-like
session. The second fits the load at which the driver's own Liberty table
gives those delays, and writes it as each pin's capacitance range. Only
capacitance lines change. The release 1.3 views are released and stay as
they are. Rebuilt from run r13's database with the step, all four pass:

.. code-block:: text

   PASS func ss: 324 slacks compared, largest difference +0.002 ps (apb_pwdata[16] setup), 102 output hold slacks not in the view, all within 1 ps
   PASS func ff: 324 slacks compared, largest difference +0.002 ps (apb_paddr[3] setup), 102 output setup slacks not in the view, all within 1 ps
   PASS shift ss: 378 slacks compared, largest difference -0.002 ps (in_b0_valid setup), 118 output hold slacks not in the view, all within 1 ps
   PASS shift ff: 378 slacks compared, largest difference +0.002 ps (apb_paddr[3] setup), 118 output setup slacks not in the view, all within 1 ps

Without the step the four rebuilt views are byte-identical to the committed
release 1.3 views, and the arcs of the rebuilt views with the step pass
``scripts/compare_views.py`` with 0 failures in 78 rows. The case
``check-wrapper-case`` makes the hold constraint of ``in_b0_i[13]`` 5 ps
kinder in a copy of the func SS view, and the comparison fails on it by
+5.000 ps. The grade's views are written with the step, and the wrapper
check is one of its own checks (run r16).

Not run: the TT corner, release 1.1's views, and a chip-level timing of more
than one instance.
