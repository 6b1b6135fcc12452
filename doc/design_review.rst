Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits with errors and mode changes, and the
budgets. Each row gives the failing case as found, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A branch clips hard, the input goes idle and ``dsp_rst_n`` is held
       for 40 ns. The filter-state gate is enabled by loop valid, which the
       reset clears first, so the error register, Q(k), R(k) and B keep old
       values and the first sample after reset differs from the model.
     - high
     - Every gated group with a reset value has the synchronised reset ORed
       into its gate enable. The filter state is zero after reset and is held
       at zero while the branch is disabled.
     - ``dsp_reset`` (idle input, minimum reset, commit with enable, first
       sample marked), on RTL and in gate-level simulation
   * - R2
     - Old set T = 20,000, new set T = 12,000, marked sample gx = 15,000.
       Pre-loop forms gx - T with the old T, so y = 15,000 and e = 0 where the
       model gives y = 12,000 and error code 127.
     - high
     - The bound sample's threshold is taken at the pre-loop stage and travels
       with the sample into the loop, where it selects y.
     - ``switch`` (threshold lowered and raised on a clipping marked sample,
       first enable after reset)
   * - R3
     - D = 100 and input sample 5,000 marked. A delay word holds two samples
       and no flags, so the flags cannot pass through the RAM.
     - high
     - The delay moves the data against the flags, which keep their input
       timing: slot n carries the data of sample n - D with the flags of
       slot n.
     - ``delays`` (D = 0, 1, 2, 3, 100, 254, 255 with bubbles, switch at
       D = 100)
   * - R4
     - h1 = 1/2, h2 = 0.5, E = 3, e(n-2) = code 125, e(n-1) = 0. Taps 2 and
       up were added, giving gx + 500 in place of gx - 500.
     - medium
     - v = gx - B - h1 e, with B inverted into the carry-save adder and its
       +1 in the carry row.
     - ``switch`` (a set with only h2 non-zero and one isolated clip), model
       test of the worked case
   * - R5
     - A set 3 switch binds at cycle t and a set 5 request arrives at t + 1.
       Rewriting the shadow from t + 2 lets the loop apply a mixture of the
       two sets at t + 5. Holding the load back instead takes 18 cycles.
     - high
     - At binding the shadow is copied into a bound register per branch, so
       a load can start at once. The worst load stays at 13 cycles.
     - ``loads`` (commits in each cycle of the binding window, colliding
       loads with an APB write in the way)
   * - R6
     - ``apb_rst_n`` rises between edges and a master starts a transfer at
       once. A PREADY that resets to 1 completes a transfer that was never
       performed, and a start only on a setup phase hangs the bus.
     - medium
     - PREADY and PSLVERR reset to 0 and a transfer starts on PSEL. The
       interface specification gives the earliest completing edge and the
       PSLVERR window after a dsp reset.
     - ``apb_reset``, ``dsp_reset`` and ``reset_min`` (an access in the first
       cycle after each reset, resets in each cycle of a bridge transfer)
   * - R7
     - A branch's datapath under one gate below one quadrant tap reaches
       registers 140 um from the gate, with 430 to 450 ps of insertion and
       84 ps of skew between gated and free branches.
     - high
     - One gate per group per region at the top of its leaves, the loop's
       pre-loop, loop and filter-state gates at one tap, and an insertion
       budget of 320 ps split into driver, trunk and H, gate and leaves.
     - clock report on the tree, every flop and RAM clock pin at SS (run
       r05 at global route: 284 to 336 ps, port registers within 23 ps of
       the mean, estimates)
   * - R8
     - Error fan-out, partial products, six 3:2 levels of 18 rows and a
       24-bit adder sum to about 868 ps against 860 ps, and a shifter on the
       error for the scale adds 131 ps.
     - high
     - Booth-recoded error, a register holding h2 x 2^E formed a cycle ahead,
       every error copy in the loop column, SLVT allowed in the loop and
       tap-2 cones.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
       (runs r01 to r05; met from r04 on, with the tap products of taps 3
       and up also kept in carry-save form)
   * - R9
     - A snapshot read accepted while a branch is armed but not capturing
       meets the first capture write on a single-port RAM. A disabled branch
       with gain above 1 overflows the 16-bit output.
     - medium
     - Reads of an armed or capturing branch end with PSLVERR. The round
       stage saturates.
     - ``snapshot`` (a read in the cycle after arming), ``saturate``
       (full-scale input, gain above 1, disabled)
   * - R10
     - Firmware writes a new gain, then requests the set with the matching
       threshold 30 ns later. A marked sample reaches the gain stage between
       the two, so for a whole symbol the new gain runs with the old set.
       After a dsp reset the same gap lets an enable bind with no set.
     - high
     - Set, gain and enable are staged per branch and take effect together
       through one commit write, bound to the first marked sample after the
       load completes. Only a commit can enable a branch, so a branch stays in
       bypass until it has a set.
     - ``switch`` (gain, set and enable changed by one commit), ``dsp_reset``
   * - R11
     - ``dsp_rst_n`` rises while the interpolator sends a valid sample every
       cycle. The input registers first take a sample at the third or fourth
       edge, depending on the release phase, so two or three samples vanish
       and the model cannot know which sample comes out first.
     - medium
     - The interface specification requires valid low at the first three
       edges after the release, states that samples at the first two are
       discarded and that the fourth edge is always taken.
     - ``release`` (both release phases, first legal sample at the fourth
       edge)
   * - R12
     - At D = 255 the write of slot 2k and the read of slot 2k + 1 meet on
       one word of the 128x64 register file at the same edge. The design
       took the unwritten half as returned unchanged, which the macro's views
       do not state, so a part that returns the word corrupted gives wrong
       output for a whole symbol.
     - medium
     - An even slot's sample waits in a register and the word is written
       whole at the odd slot, so no delay from 4 to 255 reads a word at the
       edge that writes it.
     - ``delays`` (D = 0, 1, 2, 3, 100, 254, 255, bubbles, the D = 255
       phase starting at an even write slot on branch 0 and an odd one on
       branch 1), with the bench's define ``CFR_REGFILE_COLLIDE``, under
       which the register-file model returns the inverted word for a read at
       the edge that writes it. The same run fails on the r08 RTL (run r09
       record).
   * - R13
     - A one-gate fix found after release 1.0 (a wrong enable, a register
       field) cannot be made in metal, because the base layers hold no unused
       gate or flop and the version field is folded into the read
       multiplexer, so even a revision change moves cells.
     - high
     - 72 spare clusters of 14 cells are placed in the base, spread by logic
       density, inputs tied, outputs free, outside the chains. The version
       field and three spare BRIDGE bits come from tie cells with spare ties
       beside them. A scripted metal-only ECO stage maps a change onto the
       nearest free spares.
     - run r11 (sign-off of the base with the spares, ``make spare-report``)
       and the trial metal ECO on branch ``eco-trial``, not kept (record
       ``runs/r11_trial_metal_eco.rst``), superseded by release 1.2 on main
   * - R14
     - The predistorter's hold check at FF uses the fast view's
       clock-to-output, which was the latest arrival with no early derate,
       so a chip-level hold check on the east outputs could pass where
       silicon fails.
     - medium
     - The FF view carries the earliest clock-to-output and the input hold
       with the early derate, and the SS view keeps the latest figures.
     - ``make check-views``, which compares the FF clock-to-output with
       sign-off's earliest arrival and fails on a view written the 1.0 way
       (63 rows within their limits on run r11)
   * - R15
     - ``func`` held ``scan_en`` at 0 and ``shift`` at 1, so its tree to
       about 4,100 SE pins and the clock gates' test enables was timed in no
       mode, and a slow branch of it would break the capture cycle after the
       last shift unseen.
     - medium
     - ``shift`` times ``scan_en`` as an input with its 5.0 ns budget and
       with no case analysis on it.
     - sign-off's slack in ``shift`` and ``make scan-en-report`` at SS and FF
       on run r11, and the scan shift simulation on its final netlist
   * - R16
     - An enable held high on the delay RAM's lower-half gate or on a
       transport gate only adds clock edges, so the bench, which sees the
       ports alone, passes and a gating fault that costs power ships unseen.
     - low
     - A project test outside the bench counts each gated clock's edges
       while its group is idle.
     - ``make check-gated-clocks`` in CI, with its two failing cases
       (``check-gated-clocks-case``). The two mutants still count as
       survivors in sign-off.
   * - R17
     - A flop that a metal change takes from the spares is a non-scan part
       with its pins tied, and the chains pass it by. A revision that uses it
       for a status bit leaves a register that no chain can load or observe,
       so the faults around the new logic go untested while every check of
       the revision passes.
     - medium
     - The change also builds a scan multiplexer from a spare AO22x1 and
       INVx1 on ``scan_en`` and breaks a chain of the same clock domain next
       to the flop to pass through it. The chains stay 16 within 5%.
     - the scan shift simulation on release 1.2's final netlist, and
       ``scan-shift-link-case``, which bypasses the new flop and must fail
       on its chain (run r12)
   * - R18
     - The metal configuration's frozen check compares the revision with
       whatever base the same build made. If the base rebuilt from main
       differs from release 1.1 (a changed flow script, another synthesis of
       the RTL), every check passes while the revision's metal no longer fits
       the masks already made.
     - high
     - The base is built from the release commit's own files, taken from the
       clone's history, and its GDS is held to a committed per-layer digest
       of release 1.1's GDS before the change is applied.
     - ``make base`` and the digest check on run r12, and
       ``base-digest-case``, which moves one register by one site in a copy
       of the base and must fail
   * - R19
     - The README and the release and trial records pointed at two tags and
       a scratch branch that the repository does not hold, so a reader could
       not find the trial's change, bench or record row.
     - medium
     - Releases are named by their commits on main, and what release 1.2
       needs (change file, bench, record row) is on main. The trial records
       say that their branch was not kept.
     - ``make check-refs`` in CI, which resolves every commit, tag and branch
       that the README and records name, and ``check-refs-case``
   * - R20
     - The timing model was written without the SDC's 5% derate, so the SS
       view's input setup constraints and clock-to-output times were 14 to
       32 ps less strict than sign-off's on the sample and APB ports. A chip
       path from the interpolator that met the view with 10 ps to spare
       missed the block's own budget.
     - high
     - Every arc of the four views is set from sign-off's own paths in its
       mode and corner, with the derates, the port drivers and the loads,
       and each clock-to-output table holds sign-off's figure at every load
       point and at the budget load.
     - ``make check-views``, which holds every arc to sign-off's port timing
       within 0.5 ps and never kinder, and its case
       ``check-handoff-release-1-2-case``, which must fail on release 1.2's
       committed SS view (run r13)
   * - R21
     - The views covered ``func`` only, so ``scan_in``, ``scan_out`` and
       ``scan_en`` had no arcs and the chip's shift timing of 16 instances
       had nothing to time the chain hops and the ``scan_en`` fan-out
       against.
     - medium
     - SS and FF views of the ``shift`` mode from ``shift.sdc``, with the
       same treatment as the ``func`` views.
     - ``make check-views`` on the two shift views, and
       ``check-handoff-scan-case``, which removes the setup arc of
       ``scan_in[0]`` from a copy and must fail (run r13)
   * - R22
     - Release 1.2's run executed the base and the revision as separate make
       steps while two Makefile faults were fixed, so the README's claim that
       one ``make signoff`` reproduces both releases rested on no run.
     - medium
     - The release run is one ``make signoff`` in a fresh clone, started
       before any change in the session.
     - run r13, whose log, time and verdicts are compared with the README in
       its record
   * - R23
     - Release 1.1's SDC writer lists the RAM derates in pointer order, so the
       base's ``rebuilt`` check failed in some runs and passed in others, and
       ``make signoff`` ended OPEN or PASS by chance.
     - low
     - The base's SDC views are written by the ordering writer from the
       base's own database and constraints. No mask, netlist or other view of
       the base changes.
     - ``base:sdc_repeat`` in ``make signoff``: three runs of the writer on
       the base's database give files byte-identical to release 1.1's, and a
       copy with two derate lines swapped must fail; the base's ``rebuilt``
       check in run r13
   * - R24
     - The view check held the Liberty tables to figures from the same
       port-timing script that wrote them, so a fault in that script (a wrong
       reference clock, a load on the wrong pin, a derate from the wrong
       corner) would enter the view and its check alike.
     - medium
     - A second check that shares no code with the writer: each view is
       linked into a wrapper and timed in OpenSTA with the SDC's budget
       drivers, loads and external delays, and every port's setup and hold
       slack must lie within 1 ps of sign-off's in that mode and corner.
     - ``make check-wrapper`` with its case ``check-wrapper-case``, which
       makes one hold constraint 5 ps kinder and must fail. On release 1.3's
       views it fails by up to 2.1 ps at SS and 4.7 ps on ``dsp_rst_n``
       (run r17), which the grade's views correct
   * - R25
     - The bench's cases counted dsp cycles at 1.085 ns, so at the faster
       grade's 1.0172 ns the reset cases held ``dsp_rst_n`` for 38.65 ns,
       under the 40 ns minimum, and the bench stopped.
     - high
     - The generator derives every count that stands for an interface time
       at the shortest signed-off period, so one case set holds at both
       grades. The grade has its own design file at 1.0172 ns.
     - the bench at both periods on main's RTL (``make bench``,
       ``make grade-bench``), and ``bench-old-reset-case``, which runs the
       old reset case at 1.0172 ns and must fail; all three in CI
   * - R26
     - A change for the faster grade that breaks a released configuration
       would be accepted under the locked pending row ``*``, and that
       configuration would end OPEN with exit 0.
     - medium
     - The released configurations keep no pending row, and their verdicts
       must stay SIGNOFF PASS.
     - the release run's verdicts for ``ibadan_cfr`` (release 1.1) and
       ``ibadan_cfr-metal`` (release 1.3) at the grade's commit, both
       SIGNOFF PASS with no pending row (run r18)
   * - R27
     - Settings, a slice plan or views written for the faster grade under
       the released names would change what releases 1.1 to 1.3 read and
       fail their verdicts.
     - medium
     - The grade has its own settings (``flow/grade_983/``), constraints
       (``constraints/grade_983/``), configuration and build folder, and
       its views go to ``handoff/release_2_0/``. Shared scripts gain only
       switches that are off unless the grade sets them.
     - the same release run, in which both 921.6 MHz configurations pass
       and the base equals release 1.1's digest (run r18)
   * - R28
     - If setup stayed open, views claiming 983.04 MHz would carry only port
       arcs, so a chip would pass its own timing while the clip loop inside
       fails.
     - medium
     - Release 2.0 is made only on SIGNOFF PASS; otherwise the best database,
       its record and the miss land, and no view is handed off as 983.04 MHz.
     - ``signoff run signoff/ibadan_cfr_983.toml --release``, SIGNOFF PASS
       on run r16's build, which run r18 reproduced
   * - R29
     - A register stage added at the ports or in the gain path to gain setup
       stays within the requirements' 16 cycles but fails every bench run,
       because the interface fixes the latency at exactly 12 cycles.
     - low
     - The grade adds no stage. Its RTL is release 1.2's.
     - the locked bench's latency check on every run, on RTL, synthesised
       and final netlists
   * - R30
     - COEF set 15 word 2 holds 0x00AEEC5D. The slave accepts a read of
       GAIN, and 58 ps later ``apb_rst_n`` falls for 47 ns. The master drops
       PSEL and leaves a write of 0x07B39D69 to that word on the bus. Before
       the slave's reset passes its synchroniser, the bridge launches the
       request from the pins, and the word reads 0x07B39D69 after the
       release.
     - high
     - The bridge launches a request only while ``apb_psel`` is high
       (releases 1.4 and 2.1, in metal on each grade).
     - ``reset_min``, whose master drives a write of new data to GAIN 0 on
       the idle bus during the APB reset, at 1.085 and 1.0172 ns, on RTL,
       synthesised and final netlists of both revisions (run r20); it fails
       on the RTL before the fix
