Release 1.0: a clean clone, make signoff and signoff run --release
==================================================================

Release 1.0 is commit 2ee86395754ce4df02932137dc4103eb1cd078df (2ee8639) on
main. A clone of the repository in a folder of its own, with an empty build
folder, ran ``make eco`` from synthesis on 8 threads (clone at 31ec8a2). Its
first ECO stopped at its last step on ODB-0369, because ``flow/eco_hold.tcl``
connected a supply pin of a dont-touch cell. The fix (7bb91a7) was pulled and
``make eco`` ran the ECO again from the routed database. The clone was then
brought forward to 2ee8639, which changes only the sign-off configuration,
the pending list, the record, the committed views and documents, and ran
``make signoff`` and ``signoff run signoff/ibadan_cfr.toml --release -j 7``.

.. code-block:: text

   make signoff:
   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  scan_shift / xprop / final_layout / clock_tree / slvt_share / handoff_views

   signoff run --release:
   PASS  rebuilt      7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone's netlist, DEF and SPEF are identical (md5) to those of r09 in the
working checkout, and its GDS differs only in its time stamps. ``lock`` is not
applicable in the clone, which has no locked limits beside it; it passed in
the working checkout's run of r09. The figures equal those of r09
(``runs/r09_ram_gates_and_closure.rst``), which ``record`` confirms.
