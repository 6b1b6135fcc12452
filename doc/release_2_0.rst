Ibadan-CFR release 2.0
======================

Release 2.0 of ``ibadan_cfr`` is the 983.04 MHz grade, commit 350489e on
main (350489ec887bd213a3e6b048ce6b932868188fbf). It is release 1.2's function in a full-mask layout of its
own, signed off with ``dsp_clk`` at 1,017.2 ps, and it has release 1.1's
outline, pins and LEF, so a chip takes either grade without touching its
floorplan. Every other target of the specification stands as for the
921.6 MHz block, and release 1.3 (commit 95622ce) remains the 921.6 MHz
release.

The grade keeps release 1.2's RTL, floorplan and slice plan, with the same
12-cycle latency. Its flow reads the grade's SDC from synthesis on, and every
gate of a branch's clip loop and loop filter hangs on the clock tap of the
loop stage's gate (Ibadan-CFR specification, Timing budget). Release 1.2's
layout missed the faster clock by 49.5 ps at SS (run r14), and the grade
meets it with 11.2 ps to spare (run r16).

Views
-----

The Liberty views and SDC files are in ``handoff/release_2_0/``. The LEF,
slice plan and slots are release 1.1's files in ``handoff/``, which the
grade's build reproduces byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Bytes
     - SHA-256
   * - ``ibadan_cfr_ss.lib``
     - ``func``, SS
     - 208,680
     - ``65fe63291107989dc5c02c1eacb85fef9a9f826741a878499c7ac94f014e7a9f``
   * - ``ibadan_cfr_ff.lib``
     - ``func``, FF
     - 208,227
     - ``902d86bbc9601c5c1c8f913a0ce642d99a922fee95e55fb1498ad48298a4c894``
   * - ``ibadan_cfr_shift_ss.lib``
     - ``shift``, SS
     - 234,936
     - ``f1c336b12d5b45ed4eaab7e0b834b99ddbd5ec4f6d902368da4aee2db8cc2fc3``
   * - ``ibadan_cfr_shift_ff.lib``
     - ``shift``, FF
     - 234,403
     - ``5bfc34739311539b705c543e5c2c0c76f02fa506c5d85da9705251d59134459a``
   * - ``func.sdc``
     - ``dsp_clk`` at 1,017.2 ps
     - 116,456
     - ``d51f18e1590285fe60f83501ec8e3580035e6efd42ae3f60597ebcebf2bbf346``
   * - ``shift.sdc``
     - both clocks at 10 ns
     - 116,422
     - ``e2398846e764b1d24708ba7062cb5aa5799fd651e884a9d1a36b58280bf492d5``
   * - ``layer_digest.tsv``
     - shapes of each of the 43 GDS layers
     - 2,460
     - ``0b940998919e5c7b012b8e85df9022882eeacfb01eb742800d8406361162f422``

The views are written as release 1.3's are, each arc set from sign-off's own
paths in its mode and corner, and each input pin also carries the capacitance
range at which the budget driver's delay equals sign-off's early and late
delay into the routed net. A chip that links them finds every port's slack
within 1 ps of the block's sign-off (``make check-wrapper``, run r17).

The GDS, the netlist and the SPEF are built by ``make grade-handoff`` and
not committed:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``ibadan_cfr.gds``
     - ``1784dd71df571ab0a917b85fa0de8aeffbfed9397e995aa6fcf53076b5bcbbcb``
   * - ``ibadan_cfr.v``
     - ``2646cfab743fd79d932614752206c12f02482bd2eca6c80a2b7d01d080d26fe4``
   * - ``ibadan_cfr.spef``
     - ``7ea8617d58dd7049e64eda5110c1d1df17d147dcab7a727d466b8e5a00d01f93``

Sign-off
--------

The grade's build of run r16 gave, on ``signoff run
signoff/ibadan_cfr_983.toml --record`` and then with ``--release``:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr_983: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ibadan_cfr_983: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of the grade passed on that build: the layer digest and its
case, scan shift through all 16 chains and its case, four-state reset, final
layout and slice placement, clock report, SLVT share, the view check with
its five cases, the wrapper check and its case, the spare report and its
untied case, and ``scan_en`` at SS and FF.

Run r18 rebuilt both grades from one clean clone of main, started at
49b5e22 and brought forward to 350489e before any view or sign-off step ran,
and signed off all three configurations in 3 h 10 min: SIGNOFF PASS on release 1.1's
``ibadan_cfr``, on ``ibadan_cfr-metal`` (release 1.3) and on
``ibadan_cfr_983``, where the rebuilt views equalled the committed ones
and the figures equalled run r16's record, and every own check of the three
passed.

.. list-table:: Against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (921.6 MHz, r13)
     - Release 2.0 (983.04 MHz, r16)
   * - Setup, ``func``, SS / TT / FF
     - +18.3 / +292.0 / +396.9 ps
     - +11.2 / +254.6 / +327.4 ps
   * - Hold, ``func``, SS / TT / FF
     - +36.3 / +24.7 / +17.7 ps
     - +45.8 / +29.3 / +17.5 ps
   * - Hold, ``shift``, SS / TT / FF
     - +36.3 / +24.7 / +17.2 ps
     - +31.3 / +27.2 / +7.1 ps
   * - ``dsp_clk`` insertion at SS, extracted
     - 270.7 to 342.8 ps
     - 271.5 to 322.6 ps
   * - Port registers, furthest from the mean at SS
     - 21.3 ps
     - 23.6 ps
   * - Placed cells, SLVT share
     - 56,536, 21.6%
     - 56,672, 19.6%
   * - Power at TT, sustained workload (estimate)
     - 43.7 mW at 921.6 MHz
     - 44.9 mW at 983.04 MHz
   * - Static drop, worst rail (estimate)
     - 1.12%
     - 1.18%
   * - Cell area, utilisation routed
     - 6,764 um2, 59.9%
     - 6,792 um2, 60.0%

Known limits
------------

- Figures that rest on the RAMs' typical-only views are estimates: every
  RAM path, the power and the static drop.
- The ``shift`` hold at FF has 7.1 ps of margin, the smallest of the grade.
- The grade's ID reads version 3, as release 1.2 does, so software cannot
  tell the grades apart.
- The views' constraint tables are scalar at the budget driver, as release
  1.3's are.
- The surviving mutants are release 1.2's four.
