Ibadan-CFR integration
======================

``ibadan_cfr`` is a flat ASAP7 hard macro with eight RAMs inside. The radio
chip carries 16 instances, one for every two antennas. Each instance takes two
complex sample streams from the interpolator that abuts its west edge and
hands the clipped samples to the predistorter across a channel at its east
edge. Firmware reaches it over APB3 at the north edge, and ``dsp_clk`` and
``dsp_rst_n`` enter at the middle of the south edge. Ports, registers and
access rules are given in Ibadan-CFR interface, and the function and budgets
in Ibadan-CFR specification.

Every figure below names the run it comes from. The status of that run is
given in Ibadan-CFR, Targets and results.

Outline and pins
----------------

Coordinates are in um from the lower-left corner of the block in R0. The
flow derives the outline from each synthesis and places the pins from the
macro positions, so the outline and the pin positions are figures of a run
like the rest.

.. list-table:: Outline, r11
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 169.344 x 105.840 um (3,136 sites by 392 rows of 0.27 um), 17,923
       um2 at 1.6:1
   * - Cells and RAMs
     - at least 1.08 um inside every edge
   * - Signal pins
     - 257, each 0.024 um wide and 0.24 um deep from the edge
   * - Supply pins
     - 8 VDD and 8 VSS straps on M9, 5 VDD and 5 VSS straps on M8
   * - Signal routing inside
     - M2 to M7

Every signal pin centre lies on a track of its layer: 0.012 um plus a
multiple of 0.048 um from the origin, for M4 in y and for M5 in x. Positions
in the tables are pin centres along the edge.

.. list-table:: West edge (x = 0), r11
   :header-rows: 1
   :widths: 52 10 12 13 13

   * - Ports, south to north
     - Layer
     - Pitch (um)
     - First (um)
     - Last (um)
   * - ``in_b1_q[15]``, ``in_b1_i[15]``, ``in_b1_q[14]`` and so on to
       ``in_b1_q[0]``, ``in_b1_i[0]``, then ``in_b1_sym``, ``in_b1_valid``
     - M4
     - 0.384
     - 40.044
     - 52.716
   * - ``in_b0_valid``, ``in_b0_sym``, then ``in_b0_i[0]``, ``in_b0_q[0]``
       and so on to ``in_b0_i[15]``, ``in_b0_q[15]``
     - M4
     - 0.384
     - 53.100
     - 65.772

.. list-table:: East edge (x = 169.344), r11
   :header-rows: 1
   :widths: 52 10 12 13 13

   * - Ports, south to north
     - Layer
     - Pitch (um)
     - First (um)
     - Last (um)
   * - ``out_b1_q[15]``, ``out_b1_i[15]`` and so on to ``out_b1_q[0]``,
       ``out_b1_i[0]``, then ``out_b1_sym``, ``out_b1_valid``
     - M4
     - 0.192
     - 46.476
     - 52.812
   * - ``out_b0_valid``, ``out_b0_sym``, then ``out_b0_i[0]``,
       ``out_b0_q[0]`` and so on to ``out_b0_i[15]``, ``out_b0_q[15]``
     - M4
     - 0.192
     - 53.004
     - 59.340

Both branches start at the centre line (y = 52.92) and grow away from it,
branch 0 to the north and branch 1 to the south. Valid and sym come first,
then bit 0 to bit 15 with I nearer the centre than Q.

.. list-table:: North edge (y = 105.840), r11
   :header-rows: 1
   :widths: 52 10 12 13 13

   * - Ports, west to east
     - Layer
     - Pitch (um)
     - First (um)
     - Last (um)
   * - ``apb_clk``
     - M5
     - 0.384
     - 44.460
     - 44.460
   * - ``apb_rst_n``
     - M5
     - 0.384
     - 44.844
     - 44.844
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - M5
     - 0.384
     - 45.228
     - 45.996
   * - ``apb_paddr[0]`` to ``apb_paddr[13]``
     - M5
     - 0.384
     - 46.380
     - 51.372
   * - ``apb_pwdata[n]`` and ``apb_prdata[n]`` in turn, n = 0 to 31
     - M5
     - 0.384
     - 51.756
     - 75.948
   * - ``apb_pready``, ``apb_pslverr``
     - M5
     - 0.384
     - 76.332
     - 76.716
   * - ``scan_en``, ``scan_mode``
     - M5
     - 0.384
     - 77.100
     - 77.484
   * - ``scan_in[n]`` and ``scan_out[n]`` in turn, n = 0 to 15
     - M5
     - 0.384
     - 77.868
     - 89.772

.. list-table:: South edge (y = 0), r11
   :header-rows: 1
   :widths: 52 10 12 13 13

   * - Ports, west to east
     - Layer
     - Pitch (um)
     - First (um)
     - Last (um)
   * - ``dsp_rst_n``, ``dsp_clk``
     - M5
     - 0.096
     - 84.636
     - 84.732

Clocks
------

``dsp_clk`` drives one ``BUFx12f_ASAP7_75t_L`` just inside the south edge
and nothing else. From it a trunk runs to the centre of the block and splits
in an H to four quadrant taps. The clock gates hang below the taps, and the
tree builder's leaves below the gates. Where a net of the built tree drives
more than 14 buffers, a copy of its driver takes half of them (three nets in
r11), and gated groups that arrive early get ``BUFx4f_ASAP7_75t_L`` at their
top (64 in r11). ``apb_clk`` enters on the north edge
and passes a chain of ``BUFx2`` delay buffers (11 in r11), so that its mean
arrival at the registers is within 15 ps of that of ``dsp_clk``.

Each RAM has a clock gate of its own, an ``ICGx4_ASAP7_75t_R`` placed beside
its clock pin and fed from the taps with the other gates. A
``BUFx12f_ASAP7_75t_L`` drives the RAM's clock pin, and a chain of
``BUFx4f_ASAP7_75t_L`` between the gate and that buffer (two to five in r11)
brings the pin to about the registers' mean arrival. Registers that the tree
builder left more than 50 um from their leaf driver have a
``BUFx4f_ASAP7_75t_L`` of their own at the centre of their group, added by
the hold ECO. In r11 these are five buffers over 22 registers, the
``set_now``, ``bound_set`` and ``bound_enable`` registers of both clip loops,
the ``enabled_now`` register of branch 1 and the ``enable_a``, ``enable_b``
and ``write`` registers of the branch 1 snapshot.

The port budgets count from the mean clock arrival at the block's registers,
taken midway between early and late arrival (the arrival without the SDC's
5% derate, to within a few ps). The radio's tree should therefore treat each
clock pin as a sink with this mean as its insertion delay. The interpolator
and the predistorter then see their registers clocked together with the
block's mean, and the spread of the block's own port registers about that
mean is already inside the block's timing.

.. list-table:: Mean register arrival that the port budgets count from, r11
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``dsp_clk``
     - 276.9
     - 205.7
     - 165.9
   * - ``apb_clk``
     - 274.4
     - 198.2
     - 153.3

The SS and FF figures were measured on the routed database with its SPEF.
The TT figures are those of the sign-off timing. The table below gives the
``dsp_clk`` insertion in detail. "Late" is the late arrival with the SDC's
derate, as the clock report gives it, and "midway" is halfway between early
and late arrival. The sinks are 4,036 register clock pins and 10 RAM clock
pins, and 136 of the registers sit on the sample ports.

.. list-table:: ``dsp_clk`` insertion, r11 (ps)
   :header-rows: 1

   * - Corner
     - Arrival
     - Every sink, mean
     - Every sink, range
     - Port registers, mean
     - Port registers, range
     - Port registers, spread
     - RAM clock pins, range
   * - SS
     - late
     - 299.5
     - 270.6 to 342.8
     - 312.0
     - 278.2 to 318.0
     - 39.7
     - 279.9 to 298.8
   * - SS
     - midway
     - 276.8
     - 251.6 to 316.7
     - 288.5
     - 258.7 to 294.3
     - 35.6
     - 259.8 to 277.8
   * - FF
     - late
     - 178.6
     - 160.1 to 212.7
     - 187.1
     - 165.3 to 192.9
     - 27.6
     - 167.7 to 179.6
   * - FF
     - midway
     - 165.9
     - 149.4 to 197.7
     - 173.7
     - 154.2 to 178.9
     - 24.7
     - 156.1 to 167.5

The latest sinks are the four ``bound_set`` registers and the
``bound_enable`` register of branch 1, which hang below one of the hold ECO's
buffers (342.8 ps late at SS, r11). ``apb_clk`` reaches its 84 clock pins at
292.1 to 294.8 ps late at SS and at 162.0 to 164.8 ps late at FF (r11).

The FF rows were measured with only the FF corner loaded, in the same way as
the clock report measures SS. ``openroad -no_splash -exit`` ran a script that
reads the platform's FF NLDM views of the AO, INVBUF, OA, SIMPLE and SEQ
cells in LVT, RVT and SLVT and the three RAM views, and then:

.. code-block:: tcl

   read_db results/asap7/ibadan_cfr/eco/6_final.odb
   read_spef results/asap7/ibadan_cfr/eco/6_final.spef
   set ::clock_tree_built 1
   read_sdc constraints/func.sdc
   foreach pin [all_registers -clock_pins -clock [get_clocks dsp_clk]] {
     set early [get_property $pin arrival_min_rise]
     set late [get_property $pin arrival_max_rise]
     puts "[get_full_name $pin] $early $late"
   }
   puts [mean_clock_arrival dsp_clk]

The SPEF must be read before the SDC, because ``func.sdc`` picks the
reference pin of its port budgets from the arrivals it sees when it is read.
Read ahead of the SPEF, it can pick another pin, and the port slacks move.

The RAM clock pins (``clk``, ``wclk`` and ``rclk`` of the eight macros) are
added to the register clock pins, and the port registers are the endpoints
fanning out from ``in_*`` and the start points fanning in to ``out_*``, as in
the clock report.

Port budgets
------------

Each budget is an input or output delay on the port's clock, counted from the
mean register arrival above. The block's own checks already carry its clock
uncertainty (35 ps setup, 8 ps hold) and a 5% derate. The budgets assume that
a ``BUFx2_ASAP7_75t_R`` drives every input and that every output drives
10 fF.

.. list-table:: Port budgets in the ``func`` mode, with the slack of r11
   :header-rows: 1

   * - Ports
     - Clock
     - Max (setup)
     - Min (hold)
     - Setup slack at SS
     - Hold slack at FF
   * - ``in_b0_*``, ``in_b1_*`` (input delay)
     - ``dsp_clk``
     - 430 ps
     - 0 ps
     - 191.1 ps
     - 28.6 ps
   * - ``out_b0_*``, ``out_b1_*`` (output delay)
     - ``dsp_clk``
     - 490 ps
     - 0 ps
     - 255.9 ps
     - 66.9 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` (input delay)
     - ``apb_clk``
     - 5.0 ns
     - 0 ns
     - 4,504.8 ps
     - 24.4 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (output delay)
     - ``apb_clk``
     - 5.0 ns
     - 0 ns
     - 4,782.4 ps
     - 49.2 ps

The interpolator abuts the west edge, so its output pins must lie on M4 at
the heights of the west table. Its samples must reach the block's pins no
later than 430 ps after the block's mean ``dsp_clk`` arrival at SS, and must
not change before that arrival at FF. Its clock-to-output delay, its output
logic and any lead or lag of its launching clock against the block's mean
all count against these two limits.

The predistorter sits across a channel from the east edge. The channel's wire
delay, the predistorter's input logic and setup time, and any lead of its
capturing clock ahead of the block's mean must fit in 490 ps at SS. Its hold
time, plus any lag of its capturing clock behind the block's mean, must be
covered by the channel's own delay at FF, because the block only guarantees
that its outputs do not change before its mean arrival. The budgets were met
with 10 fF on each output, which the channel wire and the predistorter's input
pins should not exceed. A heavier load slows the outputs, and the Liberty
views show by how much.

The APB master has 5.0 ns of each ``apb_clk`` cycle for its outputs and 5.0
ns for the read data, measured from the block's mean ``apb_clk`` arrival.
``scan_en``, ``scan_mode`` and ``scan_in`` must be held low in functional
use, so the ``func`` mode holds them at 0 and ``scan_out`` stays low (see
Scan).

In the ``shift`` mode every port has 5.0 ns each way against the mean arrival
of its clock: ``dsp_rst_n``, the sample ports and the scan ports on
``dsp_clk``, and ``apb_rst_n`` and the APB ports on ``apb_clk``.

Resets
------

``dsp_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each enters its own domain through a two-flop synchroniser, and the path
from the pin to the first stage is bounded at 1.0 ns with no hold check.
Either reset may be applied alone, in mid-traffic, or both together in any
order. The lengths and the rules around the release are those of
Ibadan-CFR interface, sections Resets, Sample ports and APB transfers:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - ``dsp_rst_n``
     - 40 ns, both clocks running
     - dsp-side registers, filter state, delay write count, snapshot state
     - RAM contents, APB side
   * - ``apb_rst_n``
     - 40 ns, both clocks running
     - APB slave and APB half of the bridge
     - dsp side, settings, streams

The interface specification gives the edges at which each reset takes and
releases the sample ports (Sample ports) and the APB slave (APB transfers).

In ``scan_mode`` the synchronisers are bypassed, and both reset pins act on
the registers directly as plain tester inputs.

Scan
----

The block holds 16 chains of ``SDFH`` flops, stitched by location. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. ``SDFH`` has only QN, so every
stage inverts, and a chain of odd length delivers the complement of what was
shifted in.

.. list-table:: Scan chains, r11
   :header-rows: 1

   * - Chains
     - Flops in each
     - Clocks
     - Lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0
     - 257
     - 83 ``apb_clk`` flops, then 174 ``dsp_clk`` flops
     - one ``DLLx1`` between the two clocks
     - inverted
   * - 1 to 14
     - 257
     - ``dsp_clk``
     - none
     - inverted
   * - 15
     - 256
     - ``dsp_clk``
     - none
     - not inverted

In release 1.2 (r12) chain 0 holds 258 flops: 84 on ``apb_clk``, one of them
the spare flop ``spare_31_flop`` between ``u_bridge.req_addr_held[10]`` and
``u_apb_regs.apb_pready``, then the same 174 on ``dsp_clk``. Its
``scan_out[0]`` is therefore not inverted against ``scan_in[0]``. The other
chains are unchanged.

The lockup latch is clocked by ``apb_clk`` and is open while that clock is
low, so it holds the bit for half a cycle against the difference of the two
trees. The chain order is not a hand-off view of its own and is traced from
the netlist.

The tester drives both clock pins at 100 MHz (10 ns) and in phase. The chip
must deliver them to the block's pins in phase as well, because any skew
between the two pins adds directly to the hold and setup of the paths
between the domains, the lockup latch among them. ``scan_mode`` is high for
the whole test. It bypasses the reset synchronisers and lets the last flop of
each chain reach ``scan_out``, which is low whenever ``scan_mode`` is low.
``scan_en`` is high while the chains shift. It selects SI at every flop and
opens every clock gate, the RAM gates included, through the gate's test
enable. Each of the two pins drives a single port buffer, below which the
block builds its own tree. ``shift`` times ``scan_en`` against its 5.0 ns
budget at both the shift and the capture edges, so the tester may change it
5.0 ns after an edge.

Each ``scan_in`` drives a ``BUFx2`` port buffer next to its pin. The buffer
feeds a dont-touch ``HB4xp67`` hold delay placed beside the first flop of the
chain, because that flop can be clocked well after the mean arrival that the
pin's hold budget counts from. The worst hold slack of a ``scan_in`` pin in
``shift`` is 30.8 ps at FF, 38.2 ps at TT and 54.9 ps at SS (r11).

Power
-----

The power is that of the sustained workload (both branches take a valid
sample every cycle with both loops enabled) at TT and 0.7 V, with the
extracted parasitics of the block. The activity comes from a simulation
without cell delays, so glitch power is left out. Each RAM figure is the
kit's typical Liberty power under the workload plus the specification's
stated power of that macro, so every RAM figure, the total and the supply
currents are estimates.

.. list-table:: Power of the workload at TT, r11
   :header-rows: 1

   * - Part
     - mW
   * - Clock tree
     - 3.5
   * - Registers
     - 4.7
   * - Other logic
     - 6.8
   * - Delay RAMs, two (estimate)
     - 10.7
   * - Coefficient RAMs, two (estimate)
     - 1.5
   * - Snapshot RAMs, four (estimate)
     - 16.5
   * - Total (estimate)
     - 43.7

Leakage is 1.2 mW of the total. Each rail carries 62.4 mA, and 16 instances
draw 0.70 W (r11, estimates). Each RAM clock is gated by the RAM's chip
enable, so a RAM draws Liberty clock power only in the cycles that access
it. Most of the RAM power is therefore the specification's stated power,
23.2 of the 28.7 mW in r11.

Static drop
-----------

The drop is measured from ideal supplies at the block's 8 VDD and 8 VSS pins
on M9, with the power of the workload above. The chip grid's drop to those
pins adds to it, so the chip's own share of the specification's 2.5% per
rail is 2.5% less the block's figure for that rail.

.. list-table:: Static drop from the M9 pins, r11 (estimate)
   :header-rows: 1

   * - Worst at
     - VDD
     - VSS
   * - Delay RAM pins
     - 7.9 mV (1.12%)
     - 7.0 mV (1.00%)
   * - Standard cells
     - 5.5 mV (0.78%)
     - 6.1 mV (0.87%)
   * - Snapshot RAM pins
     - 4.5 mV (0.64%)
     - 4.1 mV (0.59%)
   * - Coefficient RAM pins
     - 4.4 mV (0.63%)
     - 4.6 mV (0.66%)
   * - Mean over the supply pins of every cell and RAM
     - 2.0 mV
     - 1.7 mV

The worst node of both rails is on the delay RAM of branch 0 in the
north-west corner, at (5.26, 88.08) on VDD and (5.26, 87.70) on VSS. The
chip's share is therefore 1.38% (9.6 mV) on VDD and 1.50% (10.5 mV) on
VSS (r11).

Power grid
----------

The chip grid connects to the block only at its M9 straps. The M8 straps lie
inside the block and meet every M9 strap of the same net through a via
array. The LEF gives them as pins of VDD and VSS as well, but they reach no
edge and lie under the abstract's obstruction, so the chip cannot connect to
them directly. In each pair VSS lies west of VDD on M9 and south of VDD on
M8, with 1.6 um between them.

.. list-table:: M8 and M9 straps, r11
   :header-rows: 1

   * - Layer
     - Direction
     - Net
     - Width (um)
     - Pitch (um)
     - First strap (um)
     - Straps
     - Extent (um)
   * - M9
     - vertical
     - VSS
     - 1.6
     - 21.6
     - x 5.68 to 7.28
     - 8
     - y 1.071 to 104.769
   * - M9
     - vertical
     - VDD
     - 1.6
     - 21.6
     - x 8.88 to 10.48
     - 8
     - y 1.071 to 104.769
   * - M8
     - horizontal
     - VSS
     - 1.6
     - 21.6
     - y 5.68 to 7.28
     - 5
     - x 3.508 to 166.052
   * - M8
     - horizontal
     - VDD
     - 1.6
     - 21.6
     - y 8.88 to 10.48
     - 5
     - x 4.596 to 167.140

The M9 straps stop 1.071 um short of the north and south edges. The chip's
M9 straps can reach them by running in line with them, at the same x and
width. The abstract's obstruction covers the M9 pins as well, so the chip's
grid tool must be allowed to overlap pins of the same net.

With ideal supplies, the workload draws the following currents through the
pins, 62.4 mA on each rail. The largest currents pass through the pair over
the delay RAMs in the west and the two pairs over the snapshot RAMs in the
east.

.. list-table:: Current through each M9 pin, r11 (estimate, mA)
   :header-rows: 1

   * - Pair
     - VSS strap x (um)
     - VSS
     - VDD strap x (um)
     - VDD
   * - 1
     - 5.68 to 7.28
     - 15.0
     - 8.88 to 10.48
     - 15.5
   * - 2
     - 27.28 to 28.88
     - 6.2
     - 30.48 to 32.08
     - 6.3
   * - 3
     - 48.88 to 50.48
     - 4.6
     - 52.08 to 53.68
     - 4.6
   * - 4
     - 70.48 to 72.08
     - 4.0
     - 73.68 to 75.28
     - 4.2
   * - 5
     - 92.08 to 93.68
     - 4.7
     - 95.28 to 96.88
     - 4.7
   * - 6
     - 113.68 to 115.28
     - 5.7
     - 116.88 to 118.48
     - 6.6
   * - 7
     - 135.28 to 136.88
     - 10.3
     - 138.48 to 140.08
     - 9.9
   * - 8
     - 156.88 to 158.48
     - 11.9
     - 160.08 to 161.68
     - 10.6

Placing the instances
---------------------

An instance can be placed in R0 or MX. Both keep the inputs on the west edge
and the outputs on the east edge, and both keep the M9 straps at the same x,
so R0 and MX copies in one column share one chip grid. MX moves the APB and
scan pins to the south edge and the clock and reset pins to the north edge,
so two copies stacked with facing clock edges can be fed from one point of
the radio's tree, and two with facing bus edges share one bus channel. MY
and R180 put the inputs on the east edge and reverse the order of the nets
in every M9 pair (VDD west of VSS), so such copies would need a chip grid of
the opposite order.

With the chip's M4 and M5 tracks on the block's grid (0.048 um pitch, offset
0.012 um), the pins of an R0 copy lie on track when its origin is at a
multiple of 0.048 um in x and y. An MX copy needs its origin's y at 0.024 um
above a multiple of 0.048 um, while x follows the same rule as R0. The height
(105.840 um) is itself a multiple of 0.048 um, so the channel between two
copies stacked in a column must be:

* a multiple of 0.048 um between two copies of the same orientation,
* 0.024 um more than a multiple of 0.048 um between an R0 copy and an MX
  copy, in either order.

Every copy that shares a chip grid must also have the same x origin modulo
21.6 um.

The abstract obstructs M1 to M9 over the whole outline, so no chip wire
crosses the block. The west edge abuts the interpolator without a halo. Two
copies of the block cannot abut with their pin edges facing, because neither
could be reached through the other's obstruction. The block's own shapes
come close to its edges, as the table shows. They stay at least half of each
layer's minimum spacing from the edge, and an abutting neighbour must do the
same. Elsewhere the chip keeps its cells far enough
from the pin rows to route to them: the outputs on the east edge, the bus
and scan pins on the north edge and the clock and reset pins on the south
edge.

.. list-table:: Nearest routed shapes to each edge, r11 (um)
   :header-rows: 1

   * - Edge
     - Wires of the pins' own nets
     - Other wires
     - Cells and RAMs
   * - West
     - 0.033 (M4), 0.036 (M2, M3)
     - 1.116 (M2, M3), 1.149 (M4)
     - 1.08
   * - East
     - 0.159 (M4), 0.162 (M2, M3)
     - 1.458 (M2), 1.635 (M4)
     - 1.08
   * - North
     - 0.168 (M4, M5), 0.171 (M3)
     - 0.486 (M2, M3)
     - 1.08
   * - South
     - 0.048 (M4, M5), 0.051 (M3)
     - 0.261 (M2, M3)
     - 1.08

Spare cells and metal-only changes
----------------------------------

From release 1.1 the base layers carry 72 clusters of unused cells for fixes
in metal alone, spread over the logic by its density. Each cluster holds two
NAND2x1, two NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1 (a multiplexer with an
inverter on the select), two INVx1, BUFx2, a DFFASRHQNx1 and a TIEHIx1 and
TIELOx1 pair, all LVT. Inputs are tied within the cluster and outputs are
free. The spares lie outside the scan chains and off the clock tree, so a
flop that a change uses must be connected to a clock net by the change. Their
names begin with ``spare_``, and ``flow/spares.tcl`` writes the list with
each cluster's unit to ``spares.tsv`` beside the results.

The version field of ID (bits 7 to 4) and the spare bits of BRIDGE come from
tie cells with a spare TIEHIx1 and TIELOx1 beside each, so a revision sets a
bit by moving one connection. Release 1.1 reads version 2, and every later
release version 3. The reset nets ``rst`` and ``apb_rst`` keep their names in the
netlist.

A metal-only change is written as netlist edits (``flow/eco_metal.tcl`` gives
the form) and built with ``make eco-metal REVISION_CHANGE=FILE
REVISION_VARIANT=NAME`` on release 1.2, which the same make first rebuilds on
release 1.1's base and holds to its layer digest and netlist. The stage maps
each new cell onto the nearest free spare of its kind, routes only the changed
nets and writes the variant's GDS and views.
``signoff/ibadan_cfr_metal.toml`` then holds the result to the base database
with its ``[frozen]`` table: ports, pins, pin order, outline, placement and
every base-layer cell unchanged, with the spares excepted. A new instance of
the same outline and pins therefore needs new metal and via masks only.

Release 1.2 is such a revision of release 1.1. Its front-end layers and V0
are release 1.1's, and M1 to M5 and V1 to V4 change (Ibadan-CFR release 1.2,
Masks). Its LEF, slice plan and slots are release 1.1's, and its Liberty and
SDC files are in ``handoff/release_1_2/``. The new flop adds an 85th
``apb_clk`` clock pin, 297.1 ps late at SS, and the APB ports' reference pin
in the delivered SDC moves to ``u_bridge.req_addr_held[2]``. Release 1.3
is release 1.2's layout with new Liberty views of both modes, in
``handoff/release_1_3/`` (see Timing views). Release 1.4 is a metal revision
of release 1.2 that takes a spare NAND2 and INV for the bridge's launch fix
and renews M1 to M5 and V1 to V4 again. Its Liberty views are in
``handoff/release_1_4/``, written as the 983.04 MHz grade's are, with each
input pin's capacitance range. Its SDC files are release 1.2's. The other
figures in this document are release 1.1's (r11). Release 1.2's sign-off
figures against them are in ``runs/r12_release_1_2.rst``, and release 1.4's
in ``runs/r20_launch_fix.rst``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Leaves out
   * - GDS
     - ``ibadan_cfr.gds``
     - The layout of the eight RAMs, whose cells are empty because the kit
       gives them as abstracts only. Chip DRC and LVS must use the RAMs'
       abstracts or treat them as black boxes.
   * - Abstract LEF
     - ``ibadan_cfr.lef``
     - Everything inside the outline but the pins: M1 to M9 are obstructed
       over the whole area, and there is no antenna information on the
       pins. The M8 supply pins lie under that obstruction.
   * - Liberty, ``func`` mode
     - ``ibadan_cfr_ss.lib``, ``ibadan_cfr_ff.lib``
     - The TT corner, and minimum and maximum arcs side by side: the chip
       should time setup with the SS view and hold with the FF view (see
       Timing views). Power and leakage data, and VDD and VSS as supply
       pins (they are plain input pins). The reset pins carry no arc (see
       Timing views).
   * - Liberty, ``shift`` mode
     - ``ibadan_cfr_shift_ss.lib``, ``ibadan_cfr_shift_ff.lib``
     - The same as the ``func`` views. They hold the arcs of ``shift.sdc``,
       the scan ports' among them, and serve only the chip's shift mode.
   * - Netlist
     - ``ibadan_cfr.v``
     - Supply connections and the physical-only cells (taps, decaps,
       fillers). It refers to the RAMs by their kit names without their
       simulation models.
   * - SPEF
     - ``ibadan_cfr.spef``
     - A second RC corner. One extraction serves both SS and FF.
   * - SDC per mode
     - ``func.sdc``, ``shift.sdc``
     - A form usable on the Liberty views alone. Both source nothing and
       name the reference pin of each port budget, the clock pin of the
       register nearest the mean clock arrival (in ``func`` in r11,
       ``u_coef_loader.g_branch[1].g_pair[2].low_word[14]$_DFF_P_/CLK`` for
       ``dsp_clk`` and ``u_bridge.req_wdata_held[21]$_DFFE_PP_/CLK`` for
       ``apb_clk``), so they need the netlist and its SPEF with propagated
       clocks. ``shift`` leaves ``scan_en`` free and times it against its
       budget, so it covers the capture cycle that follows the last shift.
   * - Slice plan
     - ``slice_plan``
     - Everything but the column of each loop and filter register, given in
       percent of the core width. It is needed only to rebuild the block.
   * - Slice slots
     - ``slice_slots.tsv``
     - Everything but the position and orientation of each of the 1,028
       scripted registers on the routed block (r11). It is needed only to
       check the slice placement.

Timing views
~~~~~~~~~~~~

Release 1.3 delivers four Liberty views, one for each mode and corner, and
each was written in a session with only its corner loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
     - Clock-to-output
     - Chip use
   * - ``ibadan_cfr_ss.lib``
     - ``func``
     - SS
     - latest
     - setup
   * - ``ibadan_cfr_ff.lib``
     - ``func``
     - FF
     - earliest
     - hold
   * - ``ibadan_cfr_shift_ss.lib``
     - ``shift``
     - SS
     - latest
     - setup
   * - ``ibadan_cfr_shift_ff.lib``
     - ``shift``
     - FF
     - earliest
     - hold

``write_timing_model`` gives each view its arcs, pin capacitances and output
slews, but it sets the SDC's OCV derates aside. Every delay and constraint in
the four files is therefore replaced by ``scripts/handoff_liberty.py`` with
sign-off's own figure, taken from a session that reads the mode's SDC as
sign-off does, with the port drivers, the 10 fF loads and the derates (5%
on cells and wires, 10% on the RAMs), on the run's extracted parasitics. An
arc holds the following.

- Setup constraint: the data delay from the pin plus the register's setup
  time, less the capture clock's insertion from the clock pin, for each data
  edge, worst over the registers of that clock. The data path is late and
  the capture clock early, so the setup arcs carry the late derate.
- Hold constraint: the capture clock's insertion plus the hold time, less
  the data delay, with the data early and the clock late.
- Clock-to-output: the arrival at the pin after the launching edge at the
  clock pin, latest in the SS views and earliest in the FF views. The table
  holds sign-off's figure at each of its loads above the pin's own
  capacitance and at the 10 fF budget load, which is added as a point, so the
  delay that a heavier load adds carries the derate too. Below the pin's own
  capacitance no load exists, and the first two points are extended.
- Clock tree path: the earliest and the latest insertion from the clock pin
  to the registers and RAMs.

Every figure starts at the block's pins, after the budget driver
(``BUFx2_ASAP7_75t_R``), because the chip times its own driver. At that
driver and the 10 fF load each arc equals sign-off's figure within 0.5 ps and
is rounded to the stricter side, and ``make check-views`` holds every arc to
sign-off's port timing on sign-off's parasitics. The chip adds its own clock
uncertainty.

In ``func`` the two reset pins have no arc. Sign-off bounds each of them by
1,000 ps of delay from the pin to its synchroniser with
``set_max_delay -ignore_clock_latency`` and no hold check, which Liberty
cannot express. The chip should time neither reset against a clock in
functional mode and should hold each asserted for at least the specification's
minimum length (Ibadan-CFR interface, Resets). In ``shift`` the synchronisers are
bypassed, and the shift views time ``dsp_rst_n`` against ``dsp_clk`` and
``apb_rst_n`` against ``apb_clk`` with setup and hold arcs like any data
input.

The shift views time ``scan_in`` against the clock of its chain's first
register (``apb_clk`` for chain 0, ``dsp_clk`` for the other chains),
``scan_out`` by its clock-to-output from ``dsp_clk``, the clock of every
chain's last register, and ``scan_en`` with
setup and hold arcs against both clocks. Its rising constraint covers the
shift edge that follows entry into shift, and its falling constraint the
capture edge that follows the return to capture, with the clock gates' test
enables among the endpoints.

Figures that rest on the RAMs' typical-only views are estimates: every
timing path that starts or ends at a RAM, at SS and at FF, the RAM power and
therefore the total power, the supply currents and the static drop.

983.04 MHz grade
----------------

The faster grade, ``ibadan_cfr`` constrained with ``dsp_clk`` at 1,017.2 ps
(level ``ibadan_cfr_983``), is a layout of its own with the same function,
outline, pins and LEF as the 921.6 MHz block. Release 2.0 is that layout, and
release 2.1 is its metal revision for the bridge's launch fix, which renews
M1 to M4 and V1 to V3. Its ID register reads version 3, as the 921.6 MHz
block's does, so software cannot tell the grades apart and need not. A chip takes either grade without a change of floorplan, pin
assignment or routing to the block, and only its timing views and its
``dsp_clk`` period change. Every other budget of this document holds as
written, the port budgets included. The figures of the sections above belong
to the 921.6 MHz block.

.. list-table::
   :header-rows: 1

   * - View
     - 983.04 MHz grade
   * - LEF, slice plan, slice slots
     - release 1.1's ``ibadan_cfr.lef``, ``slice_plan`` and
       ``slice_slots.tsv``, byte for byte
   * - Liberty
     - ``handoff/release_2_1/ibadan_cfr_{ss,ff,shift_ss,shift_ff}.lib``
   * - SDC
     - ``handoff/release_2_0/func.sdc`` (``dsp_clk`` at 1,017.2 ps) and
       ``shift.sdc``
   * - GDS, netlist, SPEF
     - built by ``make signoff-983`` into ``build/grade_983/handoff/``;
       the GDS is held to ``handoff/release_2_1/layer_digest.tsv``

The grade's views differ from release 1.3's in their figures, not in their
arcs. The table gives release 2.0's figures, from which release 2.1's differ
by under 0.1 ps. At SS its latest register is clocked 17 to 20 ps earlier than release
1.3's, and the port figures move by a few ps.

.. list-table:: View figures at the 10 fF budget load, release 1.3 against the grade (ps)
   :header-rows: 1

   * - Figure
     - View
     - Release 1.3
     - 983.04 MHz grade
   * - ``dsp_clk`` insertion, latest register
     - SS
     - 333.2 to 344.7
     - 313.0 to 328.0
   * - ``dsp_clk`` insertion, earliest register
     - SS
     - 225.8 to 236.5
     - 224.4 to 233.1
   * - clock-to-output of ``out_*``
     - SS
     - 615.5 to 820.7
     - 609.6 to 788.1
   * - setup of ``in_*``
     - SS
     - -70.8 to 133.0
     - -71.3 to 132.9
   * - hold of ``in_*``
     - FF
     - 73.1 to 111.8
     - 72.9 to 108.6
   * - earliest clock-to-output of ``out_*``
     - FF
     - 307.9 to 376.3
     - 301.6 to 368.6

The grade's views also give every input pin a capacitance range. The low
end is the load at which the budget driver's delay into the pin equals its
early delay into the routed net in sign-off, and the high end its late delay.
A chip that links the grade's views with the SDC's budget drivers, loads and
external delays finds every port's setup and hold slack within 1 ps of the
block's sign-off (``make check-wrapper``). Release 1.3's views carry one
capacitance per pin, and a chip finds their input setups up to 2.1 ps kinder
than sign-off at SS and ``dsp_rst_n`` up to 4.7 ps kinder in ``shift``
(run r17). The chip's own margin should cover that difference when it uses
release 1.3's views. Release 1.4's views carry the ranges as the grade's do.
