r15: the 983.04 MHz grade to global route, three attempts
==========================================================

The grade was built from release 1.2's RTL at 7b7733e's settings, with the
grade's SDC (``dsp_clk`` at 1,017.2 ps) read from synthesis on, 8 threads. All
three attempts share one synthesis, floorplan and placement, because the
settings that they differ in act only from the clock tree on. Each was judged
after the tree and at global route, by the flow's own figure and by
``make grade-path-classes`` (``scripts/path_classes.tcl`` on the stage's
database, placement parasitics, propagated clock, OCV as sign-off sets it).
The two estimates disagree by up to 20 ps, so both are given.

Synthesis and placement
-----------------------

``ABC_CLOCK_PERIOD_IN_PS`` was tried at 760, 720 and 690 ps. The netlists were
byte-identical, because the platform's area script, which maps for delay,
ignores the target, so the grade keeps the 921.6 MHz setting. The floorplan
reported 5,674.5 um2 of cells and 53.2% starting utilisation, inside the one
point that the fixed outline allows.

.. code-block:: text

   outline: cells 5674.5 um2, macros 3546.3 um2, core 167.184 x 103.680 um, starting utilisation 53.2%

After detailed placement the flow reported +30.7 ps at SS with an ideal clock,
and the path classes gave +30.7 ps on tap 2, +45.5 ps on the loop and +46.7
ps on taps 3 and up. Release 1.2's placement, timed at the same period, had
been -30.4 ps (run r14), so placement and repair at the grade's period
recovered 61 ps on tap 2 with no change of RTL, floorplan or slice plan.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - After the tree, flow / path classes (ps)
     - Global route, flow / path classes (ps)
     - Outcome
   * - 1
     - the grade's SDC alone
     - -1.9 / -21.0 (loop), -6.5 (tap 2)
     - -2.2 / -3.3 (loop)
     - stopped in detailed routing once attempt 3 was better
   * - 2
     - useful skew: a buffer ahead of every register leaf that misses at D
       and has margin at QN, before timing repair
     - the step found no such leaf
     - not run
     - stopped, step removed
   * - 3
     - every gate of a branch's clip loop and loop filter on the tap of the
       loop stage's gate (``CLOCK_LOOP_TAP``)
     - -1.9 / -2.4 (loop), -6.5 (tap 2)
     - -7.8 / +12.8 (loop), +19.3 (tap 2)
     - routed, run r16

Attempt 1
---------

After the tree the flow's own estimate was -1.9 ps, but the path classes
gave -21.0 ps on the loop. The worst path ran from branch 0's
``active_first_select[2]`` to ``error_tap2[3]``. The settings register's
gate hung on the west tap and the loop stage's gate on the east one, so
the two clocks shared only the trunk and the H:

.. code-block:: text

   65.22  141.65 ^ clock_tap_2/Y (BUFx12f_ASAP7_75t_L)
   59.68  256.29 ^ g_branch[0].u_clip_loop.u_active_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    2.90  336.50 ^ g_branch[0].u_clip_loop.active_first_select[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   24.51 1106.18 ^ clock_tap_3/Y (BUFx12f_ASAP7_75t_L)
   24.51 1150.16 ^ g_branch[0].u_clip_loop.u_state_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The tree builder chooses a gate's tap by the gate's place, and branch 0's
settings gate stands just west of the centre line while its loop stage
stands east of it.

Attempt 2
---------

The skew step read each leaf's worst setup at D and at QN from the flow's
estimate after the tree. Every D slack there was above -5 ps, because the
flow's estimate is the kinder one, so the step inserted no buffer and the
database equalled attempt 1's. The step was removed rather than kept idle.

Attempt 3
---------

``flow/clock_trunk.tcl`` with ``CLOCK_LOOP_TAP`` puts every gate under a
branch's ``u_clip_loop`` on the quadrant of that branch's loop-stage gate.
After the tree the loop class went from -21.0 to -2.4 ps and its total from
-447 to -6 ps, with tap 2 unchanged. At global route the path classes gave
+12.8 ps worst, with no overflow on any layer, so the block went on to
detailed routing. The flow's own figure at global route was -7.8 ps against
attempt 1's -2.2 ps. Its estimate times the clock wires on M5 and disagrees
with the sign-off-like estimate in both directions, so the choice rested on
the path classes, and the routed result decides (run r16).
