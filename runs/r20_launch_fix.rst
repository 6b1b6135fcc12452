r20: the bridge's launch fix in metal on both released layouts
==============================================================

Run r20 is ``make -j3 signoff`` in the working checkout on a machine with an
empty build folder, 8 threads a step. It started at cc9fd6d with the changes
that 6484915 then committed (the spare map recipe, the grade's ``[frozen]``
table and the views and digests that run r19 wrote), at 10:36 UTC. No file
that the flow's build steps read changed between the start and 6484915.

The fix is in 8862644: the bridge launches a request only while ``apb_psel``
is high. Each released layout takes it on spares: release 1.4 is
``eco/release_1_4/change.tcl`` on release 1.2, and release 2.1 is
``eco/release_2_1/change.tcl`` on release 2.0.

Before and after the fix
------------------------

With the locked bench, ``signoff run --only design,bench`` on the RTL of
59e3f32 (before the fix) failed ``reset_min`` at both periods, in run r20:

.. code-block:: text

   ibadan_cfr:     fail run/test=reset_min: BENCH FAIL read of GAIN 0 after a reset (dsp 0 apb 1) in cycle 0 of a bridge write (0104): expected 00000400 under mask 00000fff, read 00000bff (test reset_min, 21578.142 ns, dsp edge 19888, stream cycle 19472)
   ibadan_cfr_983: fail run/test=reset_min: BENCH FAIL read of GAIN 0 after a reset (dsp 0 apb 1) in cycle 0 of a bridge write (0104): expected 00000400 under mask 00000fff, read 00000bff (test reset_min, 20678.142 ns, dsp edge 20328, stream cycle 19934)

On main's RTL the same bench passes 16 of 16 at both periods, and sign-off's
``gatesim`` runs it on the synthesised and final netlists of both revisions
(below).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Outcome
   * - release 1.1's base, flow to its ECO database
     - 10:36 to 11:25
     - 0 of 43 layers differ from release 1.1's digest
   * - release 2.0, flow to its ECO database, beside the base
     - 10:36 to 11:30
     - 0 of 43 layers differ from release 2.0's digest
   * - release 1.2's change on the base
     - 11:25 to 11:39
     - 13 spares, 27 nets routed again, 0 router violations; 0 of 43
       layers differ from release 1.2's digest, netlist SHA-256 equal
   * - release 1.4's change on release 1.2
     - 11:39 to 11:48
     - ``spare_42_nand2_1`` and ``spare_31_inv_1``, 6 nets routed again,
       0 router violations
   * - release 2.1's change on release 2.0
     - 11:30 to 11:41
     - ``spare_12_nand2_1`` and ``spare_12_inv_0``, 5 nets routed again,
       0 router violations
   * - release 1.1's ``make signoff`` on the base
     - 11:25 to 11:47
     - SIGNOFF PASS ibadan_cfr: 29 passed, every own check passed, and
       ``base:sdc_repeat``
   * - release 2.1's views, sign-off, masks
     - 11:41 to 11:58
     - SIGNOFF PASS ibadan_cfr_983: 31 passed, ``lock``, ``frozen``
       (against release 2.0), ``rebuilt`` and ``record`` among them; 7
       masks changed
   * - release 1.4's views, sign-off, masks, flop slack
     - 11:48 to 12:05
     - SIGNOFF PASS ibadan_cfr-metal: 31 passed, ``lock``, ``frozen``
       (against release 1.1's base), ``rebuilt`` and ``record`` among them;
       9 masks changed
   * - the grade's own checks
     - 11:58 to 12:13
     - every one passed: release 2.0's layer digest and its case, release
       2.1's layer digest (0 of 43 layers off r19's) and its case, scan
       shift and its case, four-state reset, final layout, clock report,
       SLVT share, the view check with its five cases, the wrapper check
       and its case, spares and the untied case, ``scan_en`` at SS and FF
   * - the revision's own checks
     - 12:05 to 12:24
     - every one passed: release 1.2's layers and netlist and their case,
       release 1.4's layer digest (0 of 43 layers off r19's) and its case,
       scan shift and link, four-state reset, final layout, clock report,
       SLVT share, the view check with its five cases, the wrapper check
       and its case, spares and the untied case, ``scan_en`` at SS and FF

.. code-block:: text

   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  base:sdc_repeat
   SIGNOFF PASS ibadan_cfr_983: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ibadan_cfr-metal: 31 passed; not applicable: antenna, levels, faults

``ibadan_cfr`` is release 1.1's own configuration and bench, which do not
drive the idle bus during an APB reset, so it passes on a base that carries
the launch bug.

Reproduction
------------

Both revisions were first made in run r19, which wrote the views and layer
digests in ``handoff/release_1_4/`` and ``handoff/release_2_1/`` and the two
revisions' rows of ``signoff.csv``. Its machine was shut down while its own
checks ran, and its build was lost. Run r20 rebuilt everything from the
committed files:

- the four Liberty views of each revision are byte-identical to the
  committed ones, and so are the SDC files (release 1.2's and release 2.0's)
  and the LEF (release 1.1's);
- each revision's GDS equals the committed layer digest on all 43 layers
  (the own checks ``layers``), and each netlist has the SHA-256 that run
  r19's had;
- every figure of sign-off's ``record`` check lies within its bound of the
  rows written in r19.

Two faults in the project's files showed in r19 and are mended in 6484915.
The spare map recipe wrote ``$$$$map`` in a macro that make expands once, so
the shell got ``$$map``, the process id followed by "map", and each stage's ``spare_map.tsv`` held only its own
spares, and the flop slack report found no flop; r19 wrote the maps again by
hand. The grade's ``[frozen]`` table had an except list, which sign-off
refuses where it matches no change, and release 2.1 changes only
connections.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.1
   * - setup, func, SS / TT / FF (ps)
     - +18.3 / +292.0 / +396.9
     - +11.2 / +254.6 / +327.4
   * - hold, func, SS / TT / FF (ps)
     - +36.3 / +24.7 / +17.7
     - +45.8 / +29.3 / +17.5
   * - hold, shift, SS / TT / FF (ps)
     - +36.3 / +24.7 / +17.2
     - +31.2 / +27.1 / +7.2
   * - power at TT (estimate)
     - 43.61 mW
     - 44.86 mW
   * - static drop, worst rail (estimate)
     - 1.12%
     - 1.18%
   * - wire length
     - 260,526 um
     - 260,126 um
   * - spares used
     - 15 of 1,022
     - 2 of 1,020

The timing, power and drop figures equal, to the digit given, those of the
releases they replace (release 1.2's from runs r13 and r18, release 2.0's
from runs r16 and r18), except for the shift hold of release 2.1 at SS, TT
and FF, +31.2 / +27.1 / +7.2 ps against +31.3 / +27.2 / +7.1 ps. The wire
length grew by 113 um (release 1.4 against release 1.2) and 53 um (release
2.1 against release 2.0). The clock reports give ``dsp_clk`` insertion of
270.7 to 342.8 ps (release 1.4) and 271.5 to 322.6 ps (release 2.1) at SS,
and port registers 21.3 and 23.6 ps from the mean. Both wrapper checks find
every port slack within 0.002 ps of sign-off's. Release 1.2's flop,
``spare_31_flop``, keeps +4,440.7 ps of setup into it at SS in ``shift`` and
+44.6 ps of hold into it at FF.

Times
-----

``make -j3 signoff`` ran from 10:36 to 12:24 UTC (1 h 48 min), and its log
shows no failed recipe. Its exit status was not kept. The step times are in
the table.

Release runs and CI
-------------------

6484915 was committed at 12:06, while the own checks ran. Once the make had
ended, ``signoff run --release`` ran at that commit on r20's build for both
configurations, 4 threads each, from 12:24 to 12:40 UTC:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr-metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ibadan_cfr_983: 31 passed; not applicable: antenna, levels, faults

Beside them, ``.ci/run`` on a clean clone of 6484915 with an empty home gave
``ci: 22 passed, 0 failed`` in 26 min.
