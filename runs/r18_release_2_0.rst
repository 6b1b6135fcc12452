r18: release run of both grades, one clean clone
================================================

Run r18 is one clean clone of main (``git clone``), in which ``make -j3
signoff`` ran on 8 threads a step. It started at 49b5e22 at 19:03 UTC. The
grade's own checks had found two faults in the project's scripts in run r16,
which 350489e fixed, so the clone was brought forward to 350489e at 20:38
UTC, while both layouts were still in their ECO steps and before any view,
sign-off or own check ran. The commits between changed only the scan trace's
cell comparison, the arc that one case of the view check names, the records
and the docs. No file that the flow's build steps read changed.

A first start at 1bf2061 stopped at once: the flow's Makefile, run from
scratch under the parallel make's job server, found no rule for
``2_1_floorplan.sdc``. 49b5e22 builds the grade with a make of its own, as
the base is built.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Outcome
   * - release 1.1's base, flow to its ECO database
     - 19:03 to 20:48
     - 0 of 43 layers differ from release 1.1's digest
   * - the grade, flow to its ECO database, beside the base
     - 19:03 to 20:57
     - netlist byte-identical to run r16's
   * - the grade's views
     - 20:57 to 21:10
     - all four Liberty files byte-identical to the committed ones
   * - ``signoff run signoff/ibadan_cfr_983.toml``
     - 21:10 to 21:25
     - SIGNOFF PASS ibadan_cfr_983: 29 passed, ``rebuilt`` (9 views) and
       ``record`` (run r16's figures) among them
   * - release 1.1's ``make signoff`` on the base
     - 20:48 to 21:30
     - SIGNOFF PASS ibadan_cfr: 29 passed, every own check passed
   * - release 1.2's revision on the base, its views, sign-off and own
       checks
     - 20:48 to 22:13
     - SIGNOFF PASS ibadan_cfr-metal: 30 passed, ``record`` among them;
       every own check passed: release 1.2's layers and netlist and their
       case, scan shift and link, four-state reset, final layout, clock
       report, SLVT share, the view check with its five cases, spares and
       the untied case, ``scan_en``
   * - the grade's own checks
     - 21:25 to 21:50
     - every one passed: the layer digest (0 of 43 layers off run r16's)
       and its case, scan shift and its case, four-state reset, final
       layout, clock report, SLVT share, the view check with its five
       cases, the wrapper check and its case, spares and the untied case,
       ``scan_en`` at SS and FF

.. code-block:: text

   SIGNOFF PASS ibadan_cfr_983: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  base:sdc_repeat
   SIGNOFF PASS ibadan_cfr-metal: 30 passed; not applicable: lock, antenna, levels, faults

``lock`` is not applicable in the clone, because the locked limits are not
beside it. In the working checkout ``signoff lock`` gives LOCK PASS.
``signoff run signoff/ibadan_cfr_983.toml --release`` ran on run r16's
build, which the clone reproduced: SIGNOFF PASS ibadan_cfr_983, 30 passed.

Times
-----

``/usr/bin/time`` gave 3:09:54 of wall time and 10.3 GB of peak memory for the
whole ``make -j3 signoff``, which ended with exit 0. The step times are in the table. A plain
``make signoff`` was not run; from r13's steps and these it takes about 7
hours.

New cases
---------

The revision's bench ran the cases counted at 1.0172 ns, whose workload has
122 more idle cycles. Its power at TT moved from 43.70 to 43.61 mW and its
static drop from 1.123% to 1.120%, inside the record's 2%. The power figure
was recorded again with ``signoff run signoff/ibadan_cfr_metal.toml --only
power --record`` on the same build. Release 1.1's base runs its own
commit's cases, so its figures did not move.

CI
--

``.ci/run`` on a clean clone of 350489e with an empty home gave ``ci: 22
passed, 0 failed`` in 46 min, with the release run beside it on the same
machine.
