r10 trial: a metal-only revision from spares
=============================================

The trial makes a revision of the r10 base in metal alone, on the scratch
branch ``eco-trial``, which was not released and was not kept. It raises the
version field to 3 and adds one function, a sticky ERROR bit in BRIDGE[1]
that is set when an APB transfer ends with PSLVERR and cleared only by the
APB reset. The RTL, specification, model and bench changed to match on the
branch (commit 1d1c954, not kept), where the bench passes on the new RTL. Its
new directed check fails on release 1.1's RTL:

.. code-block:: text

   BENCH FAIL BRIDGE reads 00000001 (PSLVERR 0) after a transfer that ends with PSLVERR (test apb_reset, ...)

The change
----------

The netlist edits were in ``eco/version3/change.tcl`` on the branch, in the
form that ``flow/eco_metal.tcl`` reads. The flag's next state is
``!apb_rst & (error_seen | pready & pslverr)``, built from the registers' QN
outputs as NOR2(apb_rst, INV(OAI21(!pready, !pslverr, !error_seen))), with a
second inverter for the read. The version bit moves from its tie-low cell to
a spare tie-high beside it, and BRIDGE[1] moves from its spare tie to the new
inverter. ``make eco-metal METAL_CHANGE=eco/version3/change.tcl`` mapped the
change onto the nearest free spares:

.. code-block:: text

   cell          kind   spare                                     x_um     y_um     distance_um
   version_bit0  high   spare_tie_u_apb_regs_g_version_1__high    54.837   103.005  0.3
   error_flop    flop   spare_31_flop                             60.696   84.375   28.2
   error_set     oai21  spare_31_oai21                            61.128   84.105   20.0
   error_hold    inv    spare_31_inv_0                            61.857   84.645   1.3
   error_next    nor2   spare_42_nor2_0                           67.554   92.205   11.9
   error_read    inv    spare_42_inv_0                            68.931   92.745   17.9
   eco: 6 spares used, 12 nets to route again

Distance is from the centroid of what each cell connects to. The flop's set
and reset stay on its cluster's tie-high, and its clock joins the leaf net of
``u_apb_regs.apb_pslverr``. No cell was added, moved or removed.

Outcome
-------

The variant was judged with ``signoff/ibadan_cfr_metal.toml`` in two partial
runs (``--only``), because a whole run did not fit in the time left:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed      (with the resynthesised RTL of the branch)
   PASS  frozen       8 of 8 items passed      note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  clocks       14 of 16 items passed    slew/func/TT: 97.065 ps (at most 60), 82 of 4113 pins over

The frozen check counted 1 cell added and 2 removed in the netlist, 0 resized
and 0 moved, and 18 nets rerouted. The added cell is the spare flop, which
joins the logic, and the removed ones are the two tie cells whose outputs the
change took away. Every base-layer cell stands where it stood. The clock slew
failure is the base's own (the same 82 pins, see the r10 record), not the
change's.

.. list-table:: Timing after the change (sign-off, ps)
   :header-rows: 1

   * - Figure
     - r10 base
     - trial
   * - setup, func SS / TT / FF
     - +17.9 / +288.5 / +398.3
     - +13.7 / +288.4 / +397.5
   * - hold, func SS / FF
     - +22.9 / +3.3
     - +44.3 / +16.6
   * - hold, shift FF
     - +3.3
     - +8.6

The stage's routing ran ``detailed_route`` over the whole die, which also
routed the five nets that the base's setup step had left without wires. That
is why ``parasitics`` passes here and fails on the base, and why hold and
setup moved on paths that the change does not touch.

Not run on the trial: lock, design, coverage, mutants, gatesim, size,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, sdc,
constrained, exceptions and goals. The trial therefore did not pass the whole
of sign-off. What is known to stop it is the base's clock slew at TT.

The first attempt, on the first r10 base, mapped the same cells and routed,
but could not be judged: that base wrote tie nets under the tie cells' own
names, and sign-off's netlist reader refused it (``Cannot add cell
`\spare_0_high'``) in the frozen check too.

Branch not kept
---------------

The branch ``eco-trial`` was not kept, so its commits and its change file
cannot be found in the repository, and the trial cannot be repeated from this
record. Release 1.2, a metal-only revision of release 1.1 (8f5d4b9) made on
main, carries the same two changes, with the flag also cleared by writing 1
to BRIDGE[1]. Its change is ``eco/release_1_2/change.tcl`` and its record is
``runs/r12_release_1_2.rst``. It supersedes this trial.
