r11 trial: a metal-only revision of release 1.1
===============================================

The trial makes a revision of the r11 base, release 1.1 (8f5d4b9), in metal
alone. It lived on the scratch branch ``eco-trial``, which was not kept, and
repeats the r10 trial (``runs/r10_trial_metal_eco.rst``) on the rebuilt base.
The change raises the version field to 3 and adds a sticky ERROR bit in
BRIDGE[1], set when an APB transfer ends with PSLVERR and cleared only by the
APB reset. The RTL, specification, model and bench changed to match on the
branch (commit 1d1c954, not kept). The bench's new directed check fails on
release 1.1's RTL and passes on the branch's.

The change
----------

The netlist edits were in ``eco/version3/change.tcl`` on the branch. ``make
eco-metal METAL_CHANGE=eco/version3/change.tcl`` on a copy of the r11 ECO
database mapped them onto the nearest free spares. The placement before the
tree is that of r10, so the mapping is the same:

.. code-block:: text

   cell          kind   spare                                     x_um     y_um     distance_um
   version_bit0  high   spare_tie_u_apb_regs_g_version_1__high    54.837   103.005  0.3
   error_flop    flop   spare_31_flop                             60.696   84.375   28.2
   error_set     oai21  spare_31_oai21                            61.128   84.105   20.0
   error_hold    inv    spare_31_inv_0                            61.857   84.645   1.3
   error_next    nor2   spare_42_nor2_0                           67.554   92.205   11.9
   error_read    inv    spare_42_inv_0                            68.931   92.745   17.9
   eco: 6 spares used, 12 nets to route again

The stage's detailed routing ended with no violation, and no cell was added,
moved or removed.

Outcome
-------

``signoff run signoff/ibadan_cfr_metal.toml`` on the branch, first without a
record row for the variant, then with ``--record``, and then again with the
row committed on the branch (41b3a19, not kept):

.. code-block:: text

   SIGNOFF FAIL ibadan_cfr-metal (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for ibadan_cfr-metal: run once with --record, and commit it
   SIGNOFF PASS ibadan_cfr-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ibadan_cfr-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every check of the configuration passed, frozen and equivalence with the
resynthesised RTL of the branch among them.

.. code-block:: text

   PASS  frozen       8 of 8 items passed      note: clock_tree: frozen.except allows 1 changes
   cells_added 1, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 12
   registers pass 4120 of 4120 registers' next states proved equal to the synthesised netlist

The added cell is the spare flop, which joins the logic, and the removed ones
are the two tie cells whose outputs the change took. The 12 rerouted nets are
those of the change alone, where the r10 trial also routed the five nets that
the r10 base had left open.

.. list-table:: The trial against its base (sign-off)
   :header-rows: 1

   * - Figure
     - r11 base
     - trial
   * - setup, func SS / TT / FF (ps)
     - +18.3 / +292.0 / +396.9
     - +18.4 / +292.0 / +396.9
   * - hold, func SS / TT / FF (ps)
     - +36.3 / +24.7 / +17.7
     - +36.3 / +24.7 / +17.1
   * - hold, shift SS / FF (ps)
     - +36.3 / +17.7
     - +36.3 / +17.1
   * - cells of the synthesised netlist, timed endpoints
     - 47,537 cells, 21,893 endpoints
     - 47,786 cells, 21,895 endpoints
   * - wire length (um)
     - 259,973
     - 260,131
   * - power at TT (estimate, mW)
     - 43.70
     - 43.70
   * - DRC beyond stock, LVS
     - 0, clean
     - 0, clean

The lock was not compared in the branch's work tree, which has no lock
folder beside it. The trial's views are built in
``build/handoff_metal`` and are not committed.

Branch not kept
---------------

The branch ``eco-trial`` was not kept, so its commits, its change file and
the variant's record row cannot be found in the repository, and the trial
cannot be repeated from this record. Release 1.2, a metal-only revision of
release 1.1 made on main, carries the same two changes, with the flag also
cleared by writing 1 to BRIDGE[1]. Its change is
``eco/release_1_2/change.tcl`` and its record is ``runs/r12_release_1_2.rst``.
It supersedes this trial.
