r13: release 1.3, new timing views of release 1.2's layout
==========================================================

Run r13 is one clean clone of main on 8 threads. Its first step was the
release run as a user starts it, ``make signoff`` at e5b5cde, before anything
in the repository was changed. The clone was then brought forward to
f1729e6, which holds the new views, the view check, the release 1.2 digest
and the base's SDC writer, and ``make -j2 signoff`` ran again on the built
base. Two own checks of that run failed on a Makefile fault, which 95622ce
fixed, and the revision's own checks then ran again alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Outcome
   * - ``make signoff``
     - e5b5cde (release 1.2's Makefiles)
     - 4 h 7 min 36 s
     - base built (1 h 58 min), release 1.1's sign-off and own checks (49
       min), then the revision (1 h 21 min); exit 0
   * - ``make -j2 signoff``
     - f1729e6 (release 1.3 views)
     - 1 h 2 min 54 s
     - both configurations SIGNOFF PASS, every own check of the base and
       ``base:sdc_repeat`` passed; of the revision's own checks
       ``release_layers`` and its case failed on a missing GDS path, the
       others passed; exit 2
   * - ``signoff run signoff/ibadan_cfr_metal.toml --release``
     - f1729e6, on the same build
     - 18 min
     - SIGNOFF PASS ibadan_cfr-metal: 30 passed
   * - ``make signoff-metal-own``
     - 95622ce (own checks given the revision's results path)
     - 25 min
     - every own check of the revision passed: release_layers and its
       case, scan shift and link, four-state reset, final layout, clock
       report, SLVT share, view check with its five cases, spares and the
       untied case, ``scan_en``

The release run
---------------

The clone was made with ``git clone`` of main and ``make signoff`` started at
10:00:43 UTC. ``/usr/bin/time`` gave 4:07:36 of wall time and 10.3 GB of
peak memory. The verdict lines of the log:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  scan_shift
   PASS  xprop
   PASS  final_layout
   PASS  clock_tree
   PASS  slvt_share
   PASS  handoff_views
   PASS  spares
   PASS  scan_en
   PASS digest: 0 of 43 layers differ from handoff/release_1_1/layer_digest.tsv
   SIGNOFF PASS ibadan_cfr-metal: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  metal:scan_shift
   PASS  metal:scan_link
   PASS  metal:xprop
   PASS  metal:final_layout
   PASS  metal:clock_tree
   PASS  metal:slvt_share
   PASS  metal:handoff_views
   PASS  metal:spares
   PASS  metal:spares_untied
   PASS  metal:scan_en

Every figure of the revision's sign-off equals r12's (``report.json``, 100
figures, only the simulator's run time differs), the mask list names the same
nine layers with the same shape counts, and the new flop's slacks are r12's.
The base's ``rebuilt`` check passed in this run, because release 1.1's SDC
writer happened to list the RAM derates in the committed order (R23).

Against the README, two things differed:

* The README gave about 2 h 30 min for a whole ``make signoff`` with the
  base's sign-off beside the revision. A plain ``make signoff`` runs the two
  one after the other, and took 4 h 8 min. Other jobs of this session ran
  beside it at lower priority for about two hours (the view sessions and a
  test of the base's sign-off), so the figure is an upper bound. The README
  now gives the plain and the ``-j2`` times apart.
* The README said the base ended OPEN under ``base:rebuilt`` in three of four
  runs; here it passed. The item is now closed at its cause (below).

No step failed, so no Makefile fault of the kind found in r12 showed.

The views
---------

``write_timing_model`` writes the arcs, pin capacitances and output slews of
a view, but sets the SDC's derates aside. ``scripts/port_timing.tcl`` times
each mode and corner as sign-off does: the SDC with its port drivers, loads
and derates, on the extracted parasitics. Each figure starts at the pin's
single load, after the budget driver, and each insertion at the clock pin's
load. ``scripts/handoff_liberty.py`` then sets every table of the model from
those figures. Two faults of the timer had to be met:

* The arrival of ``dsp_clk`` read at the port's own vertex was 0, although
  the path report puts the budget driver's 9.6 ps there, so every pin's
  arrival is taken at the input of the buffer that the pin drives.
* After ``set_load`` on an output, the timer kept the reduced net model of
  the old load whenever the new load was lighter, and gave a wrong delay for
  heavier loads too (545.3 ps at 20 fF for ``out_b0_i[3]``, 550.0 ps with the
  parasitics read again). The outputs are therefore timed one load point at
  a time for all ports, each with the parasitics read again.

The formula was checked by hand on one path. Sign-off's report for
``in_b0_i[13]`` at SS gives a data arrival of 1,003.05 ps against 733.86 ps
at the pin (after the driver's 6.61 ps), a capture clock of 266.97 ps of
which 6.81 ps lie before the clock pin's buffer, a setup time of 18.92 ps and
a slack of +295.01 ps. The setup constraint is 269.19 + 18.92 - 260.16 =
27.94 ps (falling data), and a chip that times the pin with it at the same
arrivals finds 1,085 + 6.81 - 35 - 733.86 - 27.94 = +295.01 ps.

View check (``make check-views`` on f1729e6, sign-off's parasitics):

.. code-block:: text

   check                          ports             worst port      corner  view     sign-off  difference  limit  result
   setup (dsp_clk)                func in_b0_*      in_b0_i[0]      SS      -16.26   -16.26    +0.00       0.5    ok
   hold (dsp_clk)                 func in_b0_*      in_b0_i[0]      FF      100.55   100.55    +0.00       0.5    ok
   clock_to_output (dsp_clk)      func out_b0_*     out_b0_i[0]     SS      457.12   457.12    +0.00       0.5    ok
   min_clock_to_output (dsp_clk)  func out_b0_*     out_b0_i[0]     FF      225.14   225.14    +0.00       0.5    ok
   max_clock_tree (dsp_clk)       func dsp_clk      dsp_clk         SS      344.68   344.68    +0.00       0.5    ok
   setup (apb_clk)                shift scan_in     scan_in[0]      FF      -66.14   -66.14    +0.00       0.5    ok
   hold (dsp_clk)                 shift scan_en     scan_en         SS      148.64   148.64    +0.00       0.5    ok
   clock_to_output (dsp_clk)      shift scan_out    scan_out[0]     SS      451.54   451.54    +0.00       0.5    ok
   119 rows, 0 failures

A row gives the arc of each group with the largest difference over every
table point; no arc differs from sign-off by more than the 10 fs of
rounding.

The failing cases:

.. code-block:: text

   the view check fails on a LEF with in_b0_i[0] on the north edge, as it must
   the release check fails on a LEF with out_b0_i[3] one track north, as it must
   the timing comparison fails on the fast timing model as the tool writes it, as it must
   the timing comparison finds release 1.2's slow view kinder than sign-off, as it must
   the timing comparison fails on a shift view without the setup arc of scan_in[0], as it must

Release 1.2's committed views against sign-off's figures (the change in each
arc) are given in Ibadan-CFR release 1.3, Changes against release 1.2. At SS
release 1.2's view failed on 2,036 table points, the worst rows being:

.. code-block:: text

   check                      ports          worst port    corner  view    sign-off  difference
   clock_to_output (dsp_clk)  func out_b1_*  out_b1_q[15]  SS      686.43  750.61    -64.18
   hold (dsp_clk)             func in_b0_*   in_b0_i[9]    SS      41.71   70.80     -29.09
   max_clock_tree (dsp_clk)   func dsp_clk   dsp_clk       SS      322.40  344.68    -22.28
   setup (apb_clk)            func apb_p*    apb_psel      SS      134.00  167.28    -33.29
   setup (dsp_clk)            func in_b0_*   in_b0_i[13]   SS      -10.44  16.57     -27.00

The layout and the netlist
--------------------------

``handoff/release_1_2/layer_digest.tsv`` was written by
``scripts/layer_digest.py`` from run r12's GDS, which was still at hand; the
SHA-256 that heads it is the one in release 1.2's notes. The revision's GDS
and netlist against it:

.. code-block:: text

   PASS digest: 0 of 43 layers differ from handoff/release_1_2/layer_digest.tsv
   build/flow/results/asap7/ibadan_cfr/metal/6_final.v: OK

The case moved one ``SDFHx1_ASAP7_75t_L`` one site east in a copy of the
GDS, and changed one line of a copy of the netlist, and both comparisons
failed.

The base's SDC views
--------------------

Release 1.1's writer lists the RAM derates in the order of their addresses.
The base's ``func.sdc`` and ``shift.sdc`` are now written by main's writer,
which keeps the libraries' reading order, from the base's own database and
constraints, and release 1.1's ``make signoff`` runs with ``HANDOFF_PARTS``
naming only its Liberty step. Nothing of the base's masks, netlist, LEF or
Liberty changes. The writer run three times on the base's database gave six
files byte-identical to release 1.1's, and a copy with two derate lines
swapped fails:

.. code-block:: text

   PASS sdc repeat: 6 files from three runs equal release 1.1's
   the SDC comparison fails with two derate lines swapped, as it must
   PASS  rebuilt      7 of 7 items passed, 0 s
   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``base:rebuilt`` has left ``signoff/pending``, which is now empty. A test of
the same steps on r12's base, run beside the release run, gave SIGNOFF PASS
and every own check as well.

Not run or left open
--------------------

* The fault in the revision's own checks: ``METAL_OWN_SETTINGS`` moves
  ``FLOW_BUILD`` to a folder of its own, and ``METAL_RESULTS`` followed it, so
  ``release_layers`` and its case looked for the GDS there. The settings now
  pass the results path, and ``make signoff-metal-own`` runs the own checks
  alone; the whole ``make signoff`` was not repeated after the fix.
* ``signoff run --release`` ran at f1729e6; 95622ce changed only the
  Makefile's own-check step.
* No chip-level timing of the views in a wrapper was run. The view check
  compares the views with figures from the same script that wrote them, on
  parasitics equal to the flow's, so it shows that every arc was set and
  kept, and its cases show that it refuses a kinder or incomplete view.
