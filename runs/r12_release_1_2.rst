r12: release 1.2 in metal on the rebuilt release 1.1 base
=========================================================

Run r12 builds release 1.1's base from the release commit's files and makes
release 1.2 on it with ``eco/release_1_2/change.tcl``. It is one clean clone
of main on 8 threads, taken at 641bb63 and brought forward before each step
that read a newer file. The base's inputs are the release commit's own files,
so no later commit of main changed them.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Outcome
   * - ``make base``
     - 641bb63
     - release 1.1's flow to its ECO database in ``build/base``
   * - ``make -j2 signoff SIGNOFF_RECORD=--record``
     - a74a006
     - the digest check passed. The metal variant's GDS step started before
       its report step had written the DEF and stopped. The base's sign-off
       got the ``--record`` setting through the environment and recorded in
       place of comparing (every check passed, and the rewritten
       ``runs/signoff.csv`` of the base equalled the committed one).
   * - ``make signoff-metal SIGNOFF_RECORD=--record``
     - fad0e2b (report and GDS steps in sequence)
     - the revision, its views, its sign-off with ``--record`` (only
       ``rebuilt`` failed, since the views were not yet committed) and its
       own checks
   * - ``make signoff-base``
     - 0b84209 (command-line variables kept from the base)
     - release 1.1's sign-off at its record: ``rebuilt`` failed on the
       order of six derate lines in both SDC files
   * - ``make signoff-base``
     - ed3d106 (base sign-off with address randomisation off)
     - ``rebuilt`` failed again on the same order, and every own check
       passed
   * - ``make signoff-base``
     - 95e5e61 (the failure counted open under ``base:rebuilt``)
     - ``rebuilt`` failed on the same order and was counted open; every other
       check and every own check passed
   * - ``signoff run signoff/ibadan_cfr_metal.toml --release``
     - 1d71056 (views and record row committed), ed3d106, then 95e5e61
       (SDC writer ordering the derates)
     - the release run of release 1.2, SIGNOFF PASS each time

The base
--------

Yosys wrote the same netlist as r11 apart from its source paths, and every
later result of the base (floorplan to the ECO database, netlist, DEF and
ODB) is byte-identical to r11's. The SPEF differs only in its ``*DATE``
line, so release 1.1's notes were wrong to say that it repeats exactly. The
digest check before the change:

.. code-block:: text

   PASS digest: 0 of 43 layers differ from handoff/release_1_1/layer_digest.tsv

The digest was written from r11's GDS, whose SHA-256
(869d214b03ec0df419e95e3c53ae9ed88c03a3c8e05cf5507634099e4212ba07) heads the
file and is the one in release 1.1's notes. ``make base-digest-case`` moves
the first ``SDFHx1_ASAP7_75t_L`` of the top cell one site (0.054 um) east in
a copy of the GDS, and the check then fails on the 20 layers that the cell
draws, from the well to M2:

.. code-block:: text

   move cell: one SDFHx1_ASAP7_75t_L moved from r0 *1 84.564,22.14 to r0 *1 84.618,22.14
   FAIL digest: 20 of 43 layers differ from handoff/release_1_1/layer_digest.tsv

Release 1.1's configuration, run by its own Makefile in ``build/base`` at
its record, failed on its committed SDC files:

.. code-block:: text

   FAIL  rebuilt      5 of 7 items passed
           fail handoff/func.sdc: differs from build/handoff/func.sdc
           fail handoff/shift.sdc: differs from build/handoff/shift.sdc
   SIGNOFF FAIL ibadan_cfr (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

The two SDC files differed only in the order of the six ``set_timing_derate``
lines of the RAMs, which ``write_sdc`` lists in the order of the cells'
addresses, so the order is a rotation that changes from run to run. The first
base run had written them in the committed order. Three fixes were tried:

* A plain rerun: the order came out rotated.
* Address randomisation off (``setarch -R``): five standalone runs of the
  writer gave the committed order, but the next sign-off of the base, where
  the environment differs, gave the rotation again.
* A writer that puts the block back in the order in which the libraries were
  read: ``scripts/handoff_sdc.tcl`` of main now does this. It turned the
  base's rotated ``func.sdc`` into release 1.1's file, and it reproduced
  release 1.2's committed files. Release 1.1's commit cannot take it, since
  the base must be built by that commit's own scripts.

The item therefore stands open as ``base:rebuilt`` in ``signoff/pending``.
``make base-sdc-content`` stands in for it: every line of the two files
equals the committed ones but for the order of the derates, and its case,
with one RAM derate dropped, fails as it must. Apart from this item the base
passed every check at its record, and every own check.

The revision
------------

The change maps 13 cells onto spares and routes 27 nets again:

.. code-block:: text

   eco: u_apb_regs.g_version\[0\].u_tie.level is driven by version_bit0 (spare_tie_u_apb_regs_g_version_1__high) instead of u_apb_regs.g_version\[0\].u_tie.g_low.u_cell/L
   eco: u_apb_regs.g_bridge_spare\[1\].u_tie.level is driven by error_read (spare_42_inv_0) instead of u_apb_regs.g_bridge_spare\[1\].u_tie.g_low.u_cell/L
   eco: u_apb_regs.apb_pready$_SDFF_PP0_/SI moves from net7437 to eco_error_flop_qn
   eco: spare_31_flop enters chain 0 at position 21, ahead of u_apb_regs.apb_pready$_SDFF_PP0_
   eco: 13 spares used, 27 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The new flop stands 29.8 um from the centroid of what it connects to,
because the two clusters by the APB registers hold one flop each and the
nearest was cluster 31. Its scan multiplexer takes the net that fed
``u_apb_regs.apb_pready``'s SI, so chain 0 runs from
``u_bridge.req_addr_held[10]`` through the new flop to ``apb_pready``. The
chains are 256 to 258 flops long. The shift simulation on the final netlist
passes, and fails when the new flop is bypassed:

.. code-block:: text

   SCAN PASS: 64 bits through each of 16 chains of 258 cycles at most, 2 set and reset pins held at 1
   SCAN FAIL: chain 0, 31 of 64 bits wrong at scan_out[0]

Sign-off of the revision, with ``--record`` and then at the release:

.. code-block:: text

   SIGNOFF FAIL ibadan_cfr-metal (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS ibadan_cfr-metal: 30 passed; not applicable: lock, antenna, levels, faults

``rebuilt`` failed in the first run because ``handoff/release_1_2`` was not
yet committed. The frozen check against the rebuilt base:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 1 changes
   cells_added 1, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 27

The added cell is the spare flop that joins the logic, and the removed ones
are the two tie cells whose outputs the change took. Equivalence compares the
revision with main's RTL resynthesised (``make metal-synth``) under
``scan_en`` = 0.

The new flop
------------

``make metal-flop-slack`` on sign-off's parasitics, worst path into and out
of ``spare_31_flop`` (ps). TT is covered by sign-off's slack check alone.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup in
     - Setup out
     - Hold in
     - Hold out
   * - func, SS
     - +4,515.5
     - +9,669.1
     - +93.2
     - +94.4
   * - func, FF
     - +4,739.9
     - +9,816.4
     - +44.6
     - +46.0
   * - shift, SS
     - +4,440.8
     - +9,669.1
     - +93.2
     - +94.4
   * - shift, FF
     - +4,690.6
     - +9,816.4
     - +44.6
     - +46.0

Its clock pin is 297.1 ps late at SS in the clock report, against 350 ps,
and ``apb_clk`` now reaches 85 pins at 291.4 to 297.4 ps.

Figures against r11
-------------------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r11 (release 1.1)
     - r12 (release 1.2)
   * - setup, func SS / TT / FF (ps)
     - +18.3 / +292.0 / +396.9
     - +18.3 / +292.0 / +396.9
   * - setup, shift SS / TT / FF (ps)
     - +3,946.9 / +4,266.5 / +4,432.9
     - +3,950.1 / +4,266.5 / +4,432.9
   * - hold, func SS / TT / FF (ps)
     - +36.3 / +24.7 / +17.7
     - +36.3 / +24.7 / +17.7
   * - hold, shift SS / TT / FF (ps)
     - +36.3 / +24.7 / +17.7
     - +36.3 / +24.7 / +17.2
   * - ``dsp_clk`` insertion at SS (ps)
     - 270.6 to 342.8
     - 270.7 to 342.8
   * - ``apb_clk`` insertion at SS (ps)
     - 292.1 to 294.8, 84 pins
     - 291.4 to 297.4, 85 pins
   * - port skew (sign-off, ps)
     - 39.8
     - 39.8
   * - port register furthest from the mean (ps)
     - 21.3
     - 21.3
   * - static drop, worst rail (estimate)
     - 1.12% (7.86 mV)
     - 1.12% (7.86 mV)
   * - power at TT (estimate, mW)
     - 43.70
     - 43.70
   * - registers
     - 4,111
     - 4,112
   * - placed cells
     - 56,536
     - 56,536
   * - cells and nets changed
     - none
     - 13 spares taken, 27 nets routed again, wire length 259,973 to 260,413 um
   * - spares used and free
     - 0 and 1,022
     - 13 and 1,009
   * - DRC beyond stock, LVS
     - 0, clean
     - 0, clean

Setup in ``func`` at SS moved from +18.303 to +18.319 ps and hold in
``shift`` at FF from +17.662 to +17.234 ps. The wires of M2 to M5 changed by
440 um in all and M6 and M7 not at all. Neither shift was traced to a path.

Not checked
-----------

* The metal variant's GDS step failed once under ``make -j2``, and the
  base's first sign-off recorded instead of comparing. Both causes are fixed
  in the Makefiles, but no single ``make signoff`` from a fresh clone has run
  with the fixes.
* Release 1.1's configuration stays open on ``rebuilt`` of its SDC order,
  as described above.
* No mutant of sign-off's draw lands in the new logic (hand-written mutants
  are in the release notes).
