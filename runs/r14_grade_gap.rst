r14: release 1.2's layout timed at 983.04 MHz
=============================================

Before any change for the faster grade, release 1.2's layout was timed at SS
with ``dsp_clk`` at 1,017.2 ps by ``scripts/path_classes.tcl``. The routed
database is run r13's revision with sign-off's extracted SS parasitics and
propagated clocks. The placed database is r13's base after detailed
placement, with placement parasitics and an ideal clock. The script reads
``constraints/func.sdc`` and redefines the clock's period, and stops if any
other constraint line changes. At 1,085 ps the routed run gives +18.3 ps on
``response_i[17]`` of branch 0 over 8,854 endpoints, as sign-off does, so
the method reproduces sign-off.

.. code-block:: text

   CLASS_ODB=<r13>/build/flow/results/asap7/ibadan_cfr/metal/6_final.odb \
   CLASS_SPEF=<r13>/build/signoff/ibadan_cfr_metal/parasitics/SS.spef \
   CLASS_SDC=constraints/func.sdc CLASS_CORNER=ss CLASS_PERIOD_PS=1017.2 \
   CLASS_OUT=classes.tsv openroad -no_splash -exit scripts/path_classes.tcl

   path classes: 8854 endpoints, worst -49.5 ps, total -3057.3 ps

.. list-table:: Setup at SS, 1,017.2 ps, worst path of each class
   :header-rows: 1

   * - Class
     - Endpoints (failing)
     - Routed WNS / TNS (ps)
     - Placed WNS (ps)
     - Cell / wire (ps)
     - Levels
     - Launch / capture clock (ps)
     - CRPR (ps)
   * - loop
     - 491 (61)
     - -32.9 / -765
     - +41.7
     - 897.9 / 74.3
     - 20
     - 287.5 / 248.6
     - 16.8
   * - tap 2
     - 224 (75)
     - -49.5 / -1,803
     - -30.4
     - 910.0 / 55.3
     - 25
     - 293.6 / 242.2
     - 23.2
   * - taps 3 and up
     - 1,055 (30)
     - -46.1 / -489
     - +14.0
     - 896.7 / 63.5
     - 16
     - 296.6 / 243.5
     - 23.2
   * - input ports
     - 70 (0)
     - +126.5
     - +323.4
     - 200.5 / 14.7
     - 4
     - 297.2 / 145.2
     - 0
   * - output ports
     - 68 (0)
     - +184.9
     - +156.1
     - 300.0 / 26.4
     - 3
     - 278.2 / 297.2
     - 0
   * - RAM paths
     - 496 (0)
     - +594.3
     - +684.6
     - 312.3 / 6.7
     - 7
     - 288.4 / 248.1
     - 21.5
   * - bridge
     - 428 (0)
     - +355.4
     - +368.7
     - 575.7 / 11.6
     - 7
     - 277.1 / 242.3
     - 27.0
   * - other
     - 6,022 (0)
     - +4.2
     - +3.9
     - 928.5 / 24.3
     - 19
     - 290.4 / 272.2
     - 16.8

Cell delay includes the launch register's clock to output, and the wire
part is the sum of the net arcs. The uncertainty is 35 ps on every path, and
the library setup of the capture flop is 21 to 38 ps. Latencies carry the 5%
derates, late at launch and early at capture. The ``loop`` endpoints
are the error, scale, level and clip registers of the loop stage. The
``tap 2`` endpoints are the response registers B, and the ``taps 3 and up``
endpoints are the product and partial-sum registers.

Diagnosis
---------

Every failing endpoint is in the loop column or the tap columns. No port,
RAM or bridge path is within 100 ps of failing.

The loop's own recursion is not what fails. From ``error_loop`` back to the
error registers the slack is +83.1 ps, and from B into the loop +77.3 ps.
Every failing loop endpoint is reached from the two settings registers
``active_negative`` and ``active_first_select``, which choose the first
tap's sign and shift for all 60 first-tap bits of a branch. On the worst
path the settings register sits on the tap-4 column boundary, and a
``BUFx10`` and a ``BUFx3`` carry its value 17 um into the tap-2 column
(127 ps together). Its clock gate and the loop stage's gate share the
quadrant's tap but not the gate driver below it, so the common part of the
two clocks ends at the tap and removes 16.8 ps of derate, while the launch
clock arrives 38.9 ps after the capture clock, derates included.

Tap 2 is limited by logic depth. The path from ``error_tap2`` through the
Booth partial products, the carry-save tree and the final adder into B has
25 levels, and already misses by 30 ps on the placed database. Taps 3 and
up pass when placed (+14.0 ps) and lose 60 ps to the tree and routing. Ten
of their 16 levels are RVT, and their product logic spreads as far west as
19% of the core width.

On the worst path of every failing endpoint, 708 of 1,521 distinct cells are
not SLVT (268 LVT, 440 RVT). Swapping all of them would raise the SLVT share
from 21.6% to about 22.9%, against the specification's 35%.

What the grade takes from this
------------------------------

The gap is in the clock tree and in cell choice, not in the RTL or the
column plan. No class needs a change of function or of the slice plan. The
wire part of the failing paths is 55 to 74 ps of about 970, and no column's
wires set the loop. The grade's flow therefore keeps release 1.2's RTL,
floorplan and slice plan, and is constrained at 1,017.2 ps from synthesis
on, so that timing repair works on these paths and is given the SLVT share
that it needs. The specification's section Timing budget, 983.04 MHz grade,
gives the budget that follows, and runs r15 and r16 record the attempts.
