Ibadan-CFR specification
========================

Ibadan-CFR is a two-branch noise-shaped crest-factor-reduction clipper for the
digital front end of a massive-MIMO radio. The radio chip carries 16 instances
for its 32 antennas. Each branch takes one complex sample per cycle of
``dsp_clk`` (921.6 MHz) from the interpolator, applies a real gain and an
alignment delay, subtracts the loop filter's response to earlier clip errors,
clips I and Q to a programmable threshold and rounds the result to 16 bits for
the predistorter. The block is hardened flat as ``ibadan_cfr`` in ASAP7 with
eight SRAM macros. A faster grade runs the same RTL with ``dsp_clk`` at
983.04 MHz in a layout of its own with the same outline and pins (section
Timing budget).

Ports, registers and access rules are given in the interface specification
(``doc/interface.rst``). This document gives the function, the pipeline, the
memories, the clocks and resets, the floorplan and the budgets behind them.
The reference model in ``model/`` implements the function below bit for bit.

Number formats
--------------

All values are two's complement unless marked unsigned. An output LSB is
2^-15 of full scale.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Notes
   * - Input sample x (I and Q)
     - 16
     - Q1.15
     - one output LSB per code
   * - Gain G
     - 12, unsigned
     - Q2.10
     - 0x400 is unity, largest 3.999
   * - Gained sample gx
     - 28
     - 2^-10 LSB
     - gx = x * G, exact
   * - Loop sum v
     - 30
     - 2^-10 LSB
     - cannot overflow for any input and set
   * - Threshold T
     - 15, unsigned
     - output LSB
     - clips to [-T, T]
   * - Error scale E
     - 3, unsigned
     - power of two
     - per set
   * - First tap h1
     - sign and 2-bit shift k1
     - (-1)^s1 * 2^-k1
     - 1, 1/2, 1/4 or 1/8
   * - Taps h2 to hTAPS
     - 10 + 10
     - Q1.9 complex
     - range [-1, 1)
   * - Error code c
     - 8 per component
     - integer
     - error value e = c * 2^E output LSB
   * - Output y
     - 16
     - Q1.15
     - rounded and saturated

Loop and filter
---------------

Samples are numbered by their order among the valid samples that reach the
loop. For sample n with gained value gx(n) (complex), the set in force at n
supplies T(n), E(n), h1(n) and h2(n) to hTAPS(n). With all quantities in units
of 2^-10 output LSB:

.. code-block:: text

   e(m)  = c(m) * 2^(E(m) + 10)
   B(n)  = sum over t = 2 .. TAPS of  h_t(n - t + 1) * e(n - t)      (complex product)
   v(n)  = gx(n) - B(n) - h1(n) * e(n - 1)
   y(n)  = min(max(v(n), -T(n) * 2^10), T(n) * 2^10)                 (I and Q apart)
   d(n)  = v(n) - y(n)
   c(n)  = sat8(floor(d(n) / 2^(E(n) + 10)))                         (range -128 to 127)
   out(n) = sat16(round(y(n) / 2^10))                                 (nearest, ties away from zero)

The product of tap t with error e(m) uses the coefficients of the set in force
at sample m + 1, because the products of e(m) are formed while sample m + 1 is
in the loop stage. Each product keeps the scale E(m) under which its error was
floored. With h = hr + j hi (integers in units of 2^-9) and c = cr + j ci, a
tap product is ((hr cr - hi ci) + j (hr ci + hi cr)) * 2^(E(m) + 1) in units of
2^-10 LSB, and every term above is an exact integer. Only the error floor and
the output round discard bits.

The clip flag of a component is set when v lies outside [-T, T]. Before any
sample, and while the branch is disabled, e and every partial sum of the filter
are zero.

A disabled branch bypasses the loop. Its output is sat16(round(gx / 2^10)),
its error codes and clip flags are zero, and its latency is unchanged.

Worked case: h1 = 1/2, h2 = 0.5 (256), E = 3, c(n-2) = 125 on I and zero
elsewhere gives B = 256 * 125 * 2^4 units, which is 500 LSB, so v = gx - 500.

Pipeline
--------

Every stage advances every cycle, so the latency is fixed. A sample offered to
the input ports in one cycle appears at the output ports 12 cycles later, not
counting the programmed alignment delay (limit 16).

.. list-table::
   :header-rows: 1

   * - Register stage
     - Name
     - Content
   * - 0
     - input
     - port registers at the west edge
   * - 1 to 3
     - align
     - delay RAM write and read, bypass registers for delays under 4
   * - 4, 5
     - gain
     - 12 x 16 product in carry-save form, then the final add; binding of a pending switch
   * - 6, 7
     - transport
     - two register stages carry the gained sample east
   * - 8
     - pre-loop
     - gx - T and gx + T with the sample's own threshold, registered beside them
   * - 9
     - loop
     - v, clip decision, error floor; filter state steps
   * - 10
     - round
     - 16-bit round and saturation
   * - 11
     - output
     - port registers at the east edge

The loop stage forms three sums in parallel from registered operands: v, v - T
and v + T, each as gx - B - h1 e with the pre-loop value. The signs of the last
two give the clip flags, which select y (v, T or -T) and the error d (0, v - T
or v + T). The error is floored at the set's scale to an 8-bit saturated code
and registered. B arrives inverted in the carry-save adder, with its +1 in the
free low bit of the carry row. The first-tap term is a shift and a
conditional negate of the registered code.

The filter is transposed, because the newest error feeds every tap. Tap 2 is
the only single-cycle multiply: B takes the partial products of h2 x e, the
registered product of tap 3 and the partial sum R(4) of taps 4 and up in one
carry-save tree with one carry-propagate adder. Taps 3 and up register their
products Q(k) in carry-save form, so no carry-propagate adder lies on the
error's path. R(k) = Q(k) + R(k+1) takes one 3:2 row and one adder, and Q(3)
enters the tap-2 tree as two rows. Every tap's coefficient is scaled a cycle
ahead: a register holds h x 2^E for the next step, formed from the bound and
active sets, so that no shifter follows the error or a product. The error is
Booth-recoded, which halves the partial-product rows. The error register is
duplicated for the loop, for tap 2 and for taps 3 and up, and every copy is
placed in the loop column.

The loop and filter state (error registers, products, partial sums and B)
steps only when a valid sample is in the loop stage, so a bubble leaves it
unchanged.

Mode changes
------------

Firmware stages a set number, a gain and an enable for a branch, then writes
the branch's commit register. The commit becomes the branch's pending switch,
and the coefficient loader copies the staged set from the coefficient RAMs into
the branch's shadow registers. Once the load has completed, the switch binds
to the first marked sample (valid and sym both high) that reaches the gain
stage. At binding the shadow set is copied into the branch's bound registers,
so that a new load can start at once and can never tear a switch in flight.
The new gain applies to that sample at the gain stage, its threshold at the
pre-loop stage, and its taps, scale, first tap and enable when the same sample
reaches the loop. Gain, set and enable therefore always change together, on
one marked sample.

A commit that arrives while an earlier one is pending replaces it, and the load
starts again with the new set. A commit in the same cycle as a binding leaves
the binding to the earlier switch and becomes pending itself.

After a dsp reset a branch is disabled with unity gain and has no set. It stays
in bypass until its first commit binds, because only a commit can enable it.
A branch with a set but disabled keeps its filter state at zero, so an enable
starts from the state that the model starts from.

One load reads both coefficient RAMs at four addresses. It takes six cycles
from the start to the shadow registers, and two colliding loads finish within
13 cycles, even with one APB coefficient access in the way (limit 16).

Alignment delay
---------------

The alignment delay D (0 to 255) moves the data against the valid and symbol
flags, which keep their input timing. It counts valid samples: output slot n
carries the data of input sample n - D with the flags of input sample n.
Slots not written since the dsp reset read as zero, so the output never depends
on RAM contents from power-up. The delay RAM holds two samples (I and Q, 16
bits each) per 64-bit word, and delays under 4 are served from bypass
registers. A sample in an even slot waits in a register for the odd slot's
sample, and the word is written whole. The register file's views state no
behaviour for a read of the word being written at the same edge, and with
whole-word writes no delay from 4 to 255 reads a word at the edge that writes
it (at D = 255 a half-word write of slot 2k would meet the read of slot
2k + 1). The interface specification (Where requests meet) gives the sample
from which a new D applies and the output slots that a change leaves
unspecified.

Snapshot
--------

A snapshot is armed per branch over APB. It starts at the sample that the
interface specification gives (Register map) and writes 512 consecutive valid
samples: the first 256 into RAM a, the next 256 into RAM b. Each word holds
the rounded output, the error codes, the symbol strobe, both clip flags, the
set number in force and the enable. Both branches can capture in the same
cycle, 128 bits in all. Reads of a branch's snapshot are refused while that
branch is armed or capturing, because the RAMs are single-port.

Coefficient memory
------------------

Two ``fakeram7_64x28`` macros hold 16 sets of eight 28-bit words. Word w of set
s lies in RAM w / 4 at address 4s + (w mod 4). Word 0 holds T, E and the first
tap. Words 1 to 7 hold taps 2 to 8, of which taps 2 to ``TAPS`` are used. The
layout of each word is given in the interface specification.

Clocks, resets and crossings
----------------------------

``dsp_clk`` clocks the datapath, the loader, the snapshot, the dsp-side
registers and every RAM. ``apb_clk`` (100 MHz, asynchronous to ``dsp_clk``)
clocks only the APB slave and the APB half of the bridge.

Resets are synchronous in both domains, each through its own two-flop
synchroniser, because no ASAP7 scan flop has an asynchronous reset. In
``scan_mode`` the synchronisers are bypassed from the pins. Each reset must be
held for at least four ``apb_clk`` cycles (40 ns) with both clocks running,
which covers the synchroniser, the clock gates' latches and the bridge's
handshake.

A dsp reset alone returns the dsp side to its reset state: pipeline flags,
filter state, delay write count, staged, pending, shadow, bound and active
settings, and the snapshot state. RAM contents are kept, so coefficient sets
survive it. APB accesses to the dsp side are refused with PSLVERR around a dsp
reset, at the edges that the interface specification gives (APB transfers). An
APB reset alone returns the slave and the APB half of the bridge to idle and
leaves the dsp side, its settings and the streams untouched.

Each APB access to the dsp side is one four-phase handshake. The request and
the acknowledge cross through two-flop synchronisers, and the address, write
data and read data are held in registers without reset, stable from before
the request rises until after the acknowledge falls. The request and its
address, data and direction are taken from the pins only while ``apb_psel``
is still high, because for a few edges after ``apb_rst_n`` falls the slave
still acts while the master has already let the bus go. After either reset each
half waits for the other's handshake signal to be low before it starts. The
held data crosses with ``set_max_delay -ignore_clock_latency`` of 1.0 ns and
``set_false_path -hold``, which is less than one ``dsp_clk`` cycle and far
less than the synchroniser's two. There are no clock groups and no multicycle
paths.

Clock gating uses explicit ``cfr_clock_gate`` instances around
``ICGx1_ASAP7_75t_R`` cells, with the test enable driven by ``scan_en``. A
gate drives one local group inside one quadrant of the tree. Gated groups are
each branch's datapath, the filter state, the shadow, bound and active
coefficient registers, the snapshot write bank and the control registers. A
group whose registers have a reset value has the synchronised reset ORed into
its gate's enable.

Every RAM has a gate of its own, enabled by its chip enable (for the delay
RAM, by a word write or a read). The macros' views charge about 1.3 pJ at
every clock edge whether or not the RAM is enabled, so an ungated coefficient
or snapshot RAM draws about 2.5 mW while it is idle, which is almost all of
the time. The gate stands beside the RAM's clock pin and is fed from the
trunk with the other gates, and buffers below it bring the pin's arrival to
the registers' mean.

Scan
----

Flops are mapped to ``DFFHQNx*`` and swapped for ``SDFH*`` after the
floorplan. Sixteen chains are stitched by location after global placement and
balanced to within 5% of each other. A chain that passes from one clock to the
other goes through a ``DLLx1`` lockup latch, and no chain ends on a
synchroniser's first stage. ``SDFH`` has only QN, so every chain inverts at
each stage. The ``shift`` mode runs both clocks at 10 ns from the tester.

``scan_en`` and ``scan_mode`` are buffered by location when the chains are
stitched. ``scan_en`` has a ``BUFx4f`` for every 16 loads at most and a
``BUFx12f`` for every eight of those, so its slew stays well inside the
Liberty limit of 320 ps at every pin.

Floorplan
---------

The outline is 1.6 times as wide as it is tall, at 53% starting utilisation
of the core. With cell area A_c from synthesis and 3,547 um2 of macros, the
core area is (A_c + 3,547) / 0.53 and the height is the square root of a
sixteenth of ten times that area. The trial estimate of 4,800 um2 of cells gives
about 159 x 99 um. Release 1.0 derived the outline from its synthesis and came
to a die of 169.344 x 105.840 um with a core of 167.184 x 103.680 um inside four
rows of margin. From release 1.1 on, that outline and its pin map are fixed in
the flow, so that a later release drops in where 1.0 stood. The floorplan
stops if the synthesised cells put the starting utilisation more than one
point from 53%.

Branch 0 runs along the north half and branch 1 along the south half, as
mirror images about the centre line, so both loops meet the output pins near
the east centre.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - b0 delay RAM
     - north-west corner, flush with both edges
     - MY, pins east
   * - b1 delay RAM
     - south-west corner, flush with both edges
     - R180, pins east
   * - b0 snapshot RAMs a, b
     - north-east corner, a facing b across a 10 um channel that opens south
     - MY and R0
   * - b1 snapshot RAMs a, b
     - south-east corner, the same
     - R180 and MX
   * - coefficient RAMs 0, 1
     - on the centre line at the west end of the tap columns
     - pins east

Input pins enter through the free middle of the west edge, output pins leave
through the middle of the east edge, APB and scan pins sit on the north edge
between the corner macros, and ``dsp_clk`` with ``dsp_rst_n`` is in the middle
of the south edge. West to east, each branch holds the align and gain logic,
the tap columns from tap ``TAPS`` down to tap 2, the loop column and the round
and output registers. The slice plan places every loop and filter register of
a column in one bit-sliced column, bit i of I and Q in adjacent rows, starting
at the centre line and growing away from it. Channels between macros get soft
placement blockages. Signals route on M1 to M7, and M8 and M9 carry power.

Clock tree and power
--------------------

A trunk runs from the ``dsp_clk`` pin to the die centre and splits into an H
to four quadrant taps, on M5 to M7 at three times the width and twice the spacing, in LVT
``BUFx12f``. Each tap feeds its quadrant's free registers through one
``BUFx12f`` and its clock gates through one ``BUFx12f`` for every three gates,
which keeps the gates' clock slew under 60 ps at TT. The leaves are built by
the tree builder below these drivers, with the clock gates at the top of their
leaves. Each RAM's own gate is an ``ICGx4`` beside the RAM's clock pin,
grouped with the other gates under its tap, and is left out of the tree
builder's nets. After the tree a ``BUFx12f`` drives the pin and ``BUFx4f``
go in above it until the pin's arrival is near the registers' mean, so the
RAMs are clocked with the registers they exchange data with. The ECO on the
routed block gives any register more than 50 um from its leaf driver a
``BUFx4f`` at its group's centroid, because the tree builder can cluster a
few registers with a distant leaf.

The ``apb_clk`` tree gets delay buffers at its root until its mean arrival is
within 15 ps of ``dsp_clk``'s. The tester drives both clock pins in phase in
the ``shift`` mode, so without them the bridge's paths from ``apb_clk`` to
``dsp_clk`` registers would see the whole difference of the two trees as hold
skew. The 5.0 ns APB budgets leave room for the added delay. The pre-loop,
loop and filter-state gates of a branch hang on the same tap, so that the
loop's launch and capture clocks share all but the last level.

.. list-table:: Insertion delay budget at SS
   :header-rows: 1

   * - Part
     - ps
   * - port driver
     - 35
   * - trunk and H
     - 120
   * - gate
     - 50
   * - leaves
     - 115
   * - total (limit 350)
     - 320

Skew at the port registers is budgeted at 30 ps.

The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, short M7
straps under the M8 mesh, and M8 and M9 meshes, with the block's supply pins
on M9. The straps are denser over the RAMs: M5 at 2.7 um over the snapshot
and delay RAMs, which carry 22 of the 23.2 mW of stated macro power (4 x 4.0,
2 x 3.0 and 2 x 0.6 mW), and at 1.35 um over the small coefficient RAMs, whose
current enters through the rails of a 14.6 x 6 um macro. The static drop limit
is 2.5% per rail.

Widths drawn by the flow on M4 to M7 must not be even multiples of the
layer's minimum width (rules M4.W.3 to M7.W.3). The straps are 5, 9 and 17
times the minimum on M5, M6 and M7, and the trunk's rule three times it.

Each ``scan_in`` passes an ``HB4xp67`` beside its chain's first flop. The
port's hold budget counts from the mean clock arrival, the first flop can be
clocked up to 30 ps after it, and one delay cell gives at least 34 ps at FF,
early derate included, while shift setup has about 4 ns to spare.

Timing budget
-------------

The loop stage cannot be pipelined, so it sets the clock. Of the 1,085 ps
period, about 180 ps go to clock-to-Q (77 to 87 ps for SDFH at SS), setup, the
35 ps setup uncertainty and local skew, and the 5% late derate takes another
45 ps. That leaves about 860 ps of logic and wire for the loop and for the
tap-2 path. A gate-by-gate sum in LVT gives about 740 ps for the loop and 870
ps for a plain tap-2 tree, which is why tap 2 takes the Booth-recoded error
and the pre-scaled coefficient. Both cones may use SLVT. Other stages are cut
short, and an unbalanced stage is fixed in the RTL, not by retiming. Cells are
LVT first, then RVT, with SLVT held to at most 35% of cells.

The port budgets count from the mean clock arrival at the registers, because
the radio's tree balances this block's insertion delay. West inputs have 430
ps of input delay and east outputs 490 ps of output delay, so the input and
output port registers sit next to their pins. APB and scan ports have 5.0 ns
each way on their clocks.

983.04 MHz grade
~~~~~~~~~~~~~~~~

The faster grade runs the same RTL at a period of 1,017.2 ps, 67.8 ps less.
Its overheads are those of the 921.6 MHz block, so the loss comes out of the
logic and wire of the loop and tap-2 cones.

.. list-table:: Loop budget at SS
   :header-rows: 1

   * - Part
     - 1,085 ps
     - 1,017.2 ps
   * - clock-to-Q, ``SDFH``
     - 77 to 87
     - 77 to 87
   * - setup, ``SDFH``
     - 21 to 38
     - 21 to 38
   * - setup uncertainty
     - 35
     - 35
   * - local skew and clock derate after CRPR
     - about 20
     - about 20
   * - 5% late derate on the data path
     - 45
     - 42
   * - logic and wire of the loop and tap-2 cones
     - about 860
     - about 795

Release 1.2's layout, timed at 1,017.2 ps, misses by 49.5 ps at SS, and only
in the loop and tap columns (run r14). Each class of path has its own cause
and fix.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst at 1,017.2 ps
     - Limited by
     - Fix in the grade
   * - loop
     - -32.9 ps
     - the first-tap sign and shift settings, which reach all 60 first-tap
       bits of a branch through a buffer tree, on a clock that shares the
       loop stage's only down to the tap
     - timing repair at the grade's period, and every gate of a branch's
       clip loop and loop filter on the tap of the loop stage's gate
   * - tap 2
     - -49.5 ps
     - 25 levels of Booth products, carry-save tree and final adder, 30 ps
       short already when placed at release 1.2's settings
     - timing repair and cell choice at the grade's period, SLVT within the
       35% share
   * - taps 3 and up
     - -46.1 ps
     - RVT cells on 10 of 16 levels, and 63 ps of wire
     - the same
   * - ports, RAM paths, bridge
     - +126.5 ps and more
     - nothing at this period
     - none

The loop's own recursion has 83 ps to spare at 1,017.2 ps, and the wire part
of every failing path is 55 to 74 ps of about 970. No class therefore needs
a change of the RTL, the latency or the slice plan, and the grade keeps
release 1.2's RTL, floorplan and slice plan. Its flow reads the grade's SDC
from synthesis on, so that placement and every repair step work at
1,017.2 ps. The tree builder's taps are otherwise chosen by the gate's place,
which put branch 0's settings gate on the west tap while its loop stage
took the east one.

Spare cells
-----------

A fix after release must be possible in metal and vias alone, so the base
layers carry unused gates and flops, and the fields that a revision changes
come from tie cells.

A cluster holds 14 LVT cells: two NAND2x1, two NOR2x1, AOI21x1, OAI21x1,
XOR2x1, AO22x1, two INVx1, BUFx2, one DFFASRHQNx1 and a TIEHIx1 and TIELOx1
pair. ASAP7 has no two-input multiplexer, so AO22x1 with an inverter on the
select serves as one. The flop has asynchronous set and reset, so it can
stand in for a register of either reset style. Every input of a cluster is
tied to its own tie cells (set and reset high, the rest low), and every
output is left free.

There are 72 clusters, 1,008 cells or about 1.8% of the placed cells, within
the 1.5% to 3% that such a block usually keeps. They are added after global
placement and spread by logic density. The core is cut into 8 um bins, each
bin counts its cells and takes the unit that owns most of its registers, and
each cluster goes to the bin with the most cells for every cluster that it
would hold. The units are the loop and filter columns of each branch, gain and
alignment of each branch, the coefficient loader, the snapshot writers and the
APB registers with the bridge. A cluster is placed at the centroid of its
bin's cells, and detailed placement legalises it.

Spares are placed before the clock tree and the repairs, stand outside the
scan chains, and reach the supplies through special connections. Every spare
but the flop is dont-touch, so no repair sizes, moves or removes it. The flop
is left free because a dont-touch flop stops the tree builder, and since it
drives nothing no repair touches it. Its clock pin is tied low and an ECO
connects it to a clock net.

The version field of ID and the spare bits of BRIDGE ([3:2], and [3:1] in
release 1.1) are driven by tie cells in the RTL (``cfr_tie``), which synthesis
keeps and the floorplan marks dont-touch. A spare TIEHIx1 and TIELOx1 stand
beside each of them, so a revision moves one connection a bit. The reset nets
``rst`` and ``apb_rst`` keep their names through synthesis, so that a change
can reach them.

A metal-only change is written as netlist edits and applied to the routed base
by the flow's metal ECO stage. It maps each new gate or flop onto the nearest
free spare of its kind, connects it, routes the changed nets again and writes
the views. Its sign-off configuration holds the base layers, cells, pins and
outline to the base database.

A flop taken from the spares has no scan input, so the change also builds its
scan multiplexer from a spare AO22x1 and INVx1 on ``scan_en`` and breaks a
chain of the flop's clock domain next to it to pass through the new flop.
Because the flop's only output is QN, like the SDFH's, the chain's inversion
count grows by one. The chains stay 16, within 5% of each other.

A revision must fit masks that are already made, so its base is never rebuilt
from main's RTL and scripts. ``make base`` takes the release commit's files
from the clone's history (release 1.1 is commit 8f5d4b9) and runs that
commit's own flow in ``build/base``. Before the change is applied, the base's
GDS is held to a per-layer digest of the released GDS
(``handoff/release_1_1/layer_digest.tsv``), and a base that differs on any
layer stops the revision.

Sizing
------

The loop filter's length ``TAPS`` (taps 1 to ``TAPS``) moves area most. Six
taps were planned and 4 to 7 are accepted, with the value whose placed cell
count comes nearest 50,000. With the products in carry-save form each tap of
both branches adds about 6,600 cells, and four taps place at 47,268 cells
against 53,834 for five, so ``TAPS`` is 4. Throughput is one sample per branch
per cycle at every length. The counts are recorded in ``runs/``.

RTL freeze
----------

The RTL is frozen at commit 9f203dc (``TAPS`` = 4). A later change to
``rtl/`` or ``macros/`` needs a reason from a timing or sign-off report, a
review finding or a failing test, and that reason goes into its commit
message.

Two changes were made after the freeze, in one commit:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Whole-word writes to the delay RAM
     - Review finding R12: at D = 255 the design relied on a read-during-write
       behaviour that the register file's views do not state.
   * - A clock gate at every RAM
     - The static drop check of run r08 failed at the coefficient RAMs
       (3.03% against 2.5%), where the Liberty power of an idle RAM's clock
       pin was most of the load, and the specification asks for clock gating
       throughout.

Release 1.1 made three more, for review finding R13, so that the block can
take a fix in metal alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The version field of ID from tie cells, version 2
     - Review finding R13: the field was folded into the read multiplexer, so
       even a revision change moved cells.
   * - Three spare bits of BRIDGE from tie cells
     - Review finding R13: a status bit added in metal needs a read path that
       exists in the base layers.
   * - The reset nets ``rst`` and ``apb_rst`` kept by name
     - Review finding R13: a register added from spares needs its domain's
       reset, which synthesis otherwise merges into the gates.

Release 1.2 made two more, in the RTL:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - BRIDGE[1] becomes ERROR, a sticky flag set when a transfer ends with
       PSLVERR and cleared by writing 1 to it or by the APB reset (interface
       specification, Register map)
     - Firmware must learn that a transfer was refused without checking
       PSLVERR on every transfer, and clear the flag without resetting the
       block.
   * - The version field of ID reads 3
     - Software tells release 1.2, which has ERROR, from release 1.1, which
       reads 2 and has a spare bit in its place.

Releases 1.4 and 2.1 made one more, in the RTL and in metal on each grade:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The bridge launches a request only while ``apb_psel`` is high
     - The bench's ``reset_min`` test failed at both grades: an APB reset that
       dropped a transfer to the dsp side let the bridge write what the idle
       bus carried into a coefficient word or a staged register.
