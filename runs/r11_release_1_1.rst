r11: the rebuilt release 1.1
============================

Run r11 is the base of release 1.1, which is commit 8f5d4b9 on main. It is
r10 with the two fixes that r10's sign-off called for (the setup step's
routing and the tree), built twice from clean clones with ``make signoff``.
The second build signs off.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Outcome
   * - r11a
     - 4619811 (main after r10: setup step routes, port register move
       reverted)
     - Every check of r10 that failed now passes. ``rebuilt`` and ``record``
       failed because the committed views and ``runs/signoff.csv`` were
       still r10's and r09's, and the four pending rows of r10 failed
       because nothing failed under them.
   * - r11
     - 027205b (r11a with the split of crowded tree nets)
     - ``make signoff`` and then ``signoff run --record`` give SIGNOFF PASS
       and every own check passes.

The setup step of the ECO swapped one flop in r11a and routed its nets:

.. code-block:: text

   eco: g_branch\[0\].u_clip_loop.error_taps\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco: 1 cells swapped to a faster threshold voltage
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 20.10

The views of r11 were committed at 2403275 and the record at 8f5d4b9. The
clone was brought forward to each before the sign-off run that needed it.
Neither commit changes an input of the flow.

The port register budget
------------------------

The first r10 database had an input port register 32.5 ps after the mean
against a budget of 30 ps. The 32 input registers of branch 0 all arrived at
about 329 ps, and the tree above them showed the cause:

.. code-block:: text

   clkbuf_0_g_branch[0].u_gain_align.u_west_gate.gated_clk/Y       arr 235.7 slew 23.0
   clkbuf_2_0__f_g_branch[0].u_gain_align.u_west_gate.gated_clk/Y   arr 279.9 slew 46.7
   clkbuf_leaf_3_g_branch[0].u_gain_align.u_west_gate.gated_clk/A   arr 288.7 slew 52.1
   clkbuf_leaf_3_g_branch[0].u_gain_align.u_west_gate.gated_clk/Y   arr 329.0 slew 20.7

The second-level net of that gate drove 18 leaf buffers at up to 53 ps of
slew. No other net of the tree drove more than 14 buffers, and none had
more than 44 ps. The tree step now gives a net that drives more than 14
buffers a copy of its driver, fed from the same net, which takes the half of
the buffers beyond their median. This is the third attempt at the budget.
The first was the tree as built, and the second moved the late registers
onto the nets above their leaves and was reverted after r10.

On the placed database of the first r10 build, the tree stage's estimate
of the furthest port register fell from 30.3 ps to 24.2 ps with the split,
with setup unchanged at +7.8 ps and hold at +24.5 ps against +24.3 ps.
In r11 the step split three nets, of 16 and 15 buffers:

.. code-block:: text

   clock: clknet_2_0__leaf_g_branch\[0\].u_gain_align.u_west_gate.gated_clk split, 8 and 8 buffers
   clock: clknet_2_0__leaf_g_branch\[1\].u_gain_align.u_west_gate.gated_clk split, 7 and 8 buffers
   clock: clknet_2_1__leaf_g_branch\[1\].u_gain_align.u_west_gate.gated_clk split, 7 and 8 buffers

.. list-table:: Clock report, SS, extracted
   :header-rows: 1

   * - Build
     - Insertion, ``dsp_clk``
     - Furthest port register from the mean
   * - first r10 database
     - 273.8 to 334.5 ps
     - 32.5 ps
   * - r10
     - 279.9 to 370.4 ps
     - 47.2 ps
   * - r11a
     - 269.8 to 345.5 ps
     - 26.3 ps
   * - r11
     - 270.6 to 342.8 ps
     - 21.3 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ibadan_cfr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff run --release`` on the same build, with the clone at 8f5d4b9:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock was compared in the working checkout with ``signoff lock`` (LOCK
PASS), since the clone has no lock folder beside it.

.. list-table:: r11 against r10 and r09 (sign-off figures)
   :header-rows: 1

   * - Figure
     - r09
     - r10
     - r11
   * - setup, func SS / TT / FF (ps)
     - +16.1 / +302.9 / +396.9
     - +17.9 / +288.5 / +398.3
     - +18.3 / +292.0 / +396.9
   * - hold, func SS / TT / FF (ps)
     - +45.9 / +28.9 / +16.9
     - +22.9 / +11.9 / +3.3
     - +36.3 / +24.7 / +17.7
   * - hold, shift SS / TT / FF (ps)
     - +26.7 / +18.5 / +13.4
     - +22.9 / +11.9 / +3.3
     - +36.3 / +24.7 / +17.7
   * - clock slew at TT (ps)
     - 51.3
     - 97.1
     - 43.1
   * - placed cells
     - 55,004
     - 56,682
     - 56,536, of which 1,022 spares
   * - cell area (um2)
     - 6,611.4
     - 6,773.7
     - 6,763.6, of which 109.8 in spares
   * - utilisation, routed
     - 59.0%
     - 59.9%
     - 59.9% (59.2% without the spares)
   * - static drop, worst rail (estimate)
     - 1.12% (7.84 mV)
     - 1.12% (7.87 mV)
     - 1.12% (7.86 mV)
   * - power at TT (estimate, mW)
     - 43.6
     - 43.7
     - 43.7
   * - wire length (um)
     - 255,984
     - 260,232
     - 259,973
   * - SLVT share
     - 20.2%
     - 21.6%
     - 21.6% (12,219 of 56,536 cells)
   * - DRC beyond stock, LVS
     - 0, clean
     - 0, 5 open nets
     - 0, clean

The hold ECO moved 22 sinks under five far-sink buffers and found two hold
endpoints to repair. The setup step found no path within its 10 ps margin and
swapped nothing.

Cost of the spares
------------------

The spares take 109.8 um2, 0.63% of the core and 1.6% of the cell area.
Their inputs are tied and the flop's clock is held low, so they draw only
leakage: 0.81 uW at TT from the Liberty views, against 1.18 mW of leakage for
the block, which puts their share of the power and of the static drop below
0.1%. Against r09, setup at SS moved from +16.1 to +18.3 ps and the routed
utilisation from 59.0% to 59.9%. Those differences also contain the other
changes of release 1.1, and no run without the spares was made to separate
them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, with its failing case
     - pass, 16 chains of 256 to 257 flops
   * - four-state reset
     - pass
   * - final layout (utilisation, macros, pins, layers, scan, chains, slots)
     - pass, 59.9% of the core
   * - clock report
     - pass, as above
   * - SLVT share
     - pass, 21.6%
   * - view check
     - pass, 63 rows, 0 failures, with its three failing cases; the LEF is
       byte-identical to release 1.0's
   * - spare report
     - pass, 1,022 cells, every register within 44.0 um of a spare flop and
       42.6 um of a spare gate
   * - ``scan_en`` at SS and FF
     - pass, worst setup +4,444.3 ps at SS and +4,647.0 ps at FF, worst hold
       +92.9 ps at SS and +69.6 ps at FF

The spares stand where r10 had them, since the placement before the tree is
unchanged: 23 clusters in the loop and filter of branch 0, 31 in that of
branch 1, 6 and 5 in the alignment of the two branches, 2 in the coefficient
loader, 3 by the snapshot writers and 2 by the APB registers and bridge.

Not run
-------

No run without the spares was made, so their share of the setup and
utilisation changes is not separated.
