Ibadan-CFR release 1.4
======================

Release 1.4 of ``ibadan_cfr`` is the 921.6 MHz block with the bridge's launch
fix, commit 6484915 on main. It is a metal-only revision of release 1.2
(commit 95e5e61): a radio chip that already has release 1.2's masks takes it
by renewing the nine metal and via masks listed below, and every front-end
layer is still release 1.1's. The outline, pins, LEF and SDC files are
release 1.2's.

The bridge took the address, data and direction of a request from the APB
pins when it launched the request, one or more edges after the slave had
accepted the transfer. For two or three edges after ``apb_rst_n`` falls the
slave still acts while the master has already dropped PSEL, so an APB reset
in that window wrote what the idle bus carried into a coefficient word or a
staged register. The bridge now launches only while ``apb_psel`` is high
(Ibadan-CFR specification, RTL freeze). Nothing else changes: ID still reads
version 3, and release 1.2's ERROR flag and scan link stand.

The revision is made in two steps on release 1.1's base, which ``make base``
builds from the release commit's own files. Release 1.2's change is applied
once the base's GDS equals release 1.1's layer digest, and the result must
equal release 1.2's layer digest and netlist before
``eco/release_1_4/change.tcl`` is applied to it. Run r20 did both steps on
8 threads (record ``runs/r20_launch_fix.rst``).

Change
------

The launch terms of the bridge (request, dsp side ready, no request and no
acknowledge in flight) meet in one AND4, ``_58958_``, whose output feeds only
the launch gate and the data gates of the held registers. The change moves
that gate's request input to the request ANDed with PSEL, from a spare NAND2
and INV. PSEL is taken after its input and hold buffers, where it already
enters the slave. Six nets were routed again, with no router violation.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Distance from its connections
   * - request NAND PSEL
     - ``spare_42_nand2_1``
     - 31.1 um
   * - inverter into the AND4
     - ``spare_31_inv_1``
     - 17.2 um

Release 1.4 uses 15 of the 1,022 spares and leaves 1,007 free and tied.

Masks
-----

The per-layer comparison with release 1.2's GDS (``make metal-masks``) finds
these nine layers changed, and the other 34 equal:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Shapes, release 1.2
     - Shapes, release 1.4
     - Removed
     - Added
   * - M1
     - 19/0
     - 797,882
     - 797,885
     - 6
     - 9
   * - V1
     - 21/0
     - 1,552,178
     - 1,552,181
     - 6
     - 9
   * - M2
     - 20/0
     - 716,168
     - 716,223
     - 37
     - 92
   * - V2
     - 25/0
     - 301,007
     - 301,041
     - 16
     - 50
   * - M3
     - 30/0
     - 544,162
     - 544,258
     - 30
     - 126
   * - V3
     - 35/0
     - 72,785
     - 72,815
     - 0
     - 30
   * - M4
     - 40/0
     - 118,643
     - 118,694
     - 0
     - 51
   * - V4
     - 45/0
     - 31,289
     - 31,293
     - 0
     - 4
   * - M5
     - 50/0
     - 28,194
     - 28,200
     - 0
     - 6

Views
-----

The Liberty views and the layer digest are in ``handoff/release_1_4/``. The
LEF, slice plan and slots are release 1.1's files in ``handoff/``, and the SDC
files are release 1.2's in ``handoff/release_1_2/``. The revision's build
reproduced all of them byte for byte. The views are written as release 2.0's
are: each arc is set from sign-off's own paths in its mode and corner, and
each input pin carries the capacitance range at which the budget driver's
delay equals sign-off's early and late delay into the routed net.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ibadan_cfr_ss.lib``
     - 208,747
     - ``f457747f5cc0fb3c1c63df47276f0ae1a005a29712bfe87533eed17a0e455ef0``
   * - ``ibadan_cfr_ff.lib``
     - 208,238
     - ``62467ea3f48961fc6f7bb4de2818f1319cf20e639ec6f204fcd53df333b3ecdf``
   * - ``ibadan_cfr_shift_ss.lib``
     - 235,008
     - ``add4a5094a429a992c2377f383596ce8af394e53da8c9d1c71b6429e5f865135``
   * - ``ibadan_cfr_shift_ff.lib``
     - 234,428
     - ``39bfec4839e6162b952045c8061f9361ba5142360f3694485411a4e2490b3edf``
   * - ``layer_digest.tsv``
     - 2,461
     - ``01881982c755d6f92fad2ead2f9f1150ef871b049830dd185ea211d1f41610e8``

The GDS, netlist and SPEF are built by ``make signoff-metal`` into
``build/handoff_metal/`` and not committed. The GDS and SPEF carry the time
of their writing, so their checksums differ from build to build, and the GDS
is held to the committed layer digest instead.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in run r20
   * - ``ibadan_cfr.gds``
     - ``75fb0f334c656006f37a5f10f243a1009f7e9135eb0080c251852f75a0b22bb5``
   * - ``ibadan_cfr.v``
     - ``d78067b3e61d0bd80e06c50bf629866c681473ddea57d1d359c69478b2a0e8ae``
   * - ``ibadan_cfr.spef``
     - ``a13320eda80d47b8fcf6e8343ce2d6aeb406d19aa789ba0e59013d39ff492f97``

Sign-off
--------

Run r20 rebuilt release 1.1's base and release 1.2 from their commits on an
empty build folder, made release 1.4 on them and gave:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr-metal: 31 passed; not applicable: antenna, levels, faults

This covers ``lock``, ``frozen`` against release 1.1's base (1 cell added,
release 1.2's flop joining the clock tree, and 2 removed, the ties whose
outputs release 1.2 took; none moved or resized), equivalence with main's
resynthesised RTL, ``rebuilt`` (LEF, Liberty, SDC, slice plan and slots)
and ``record`` against the row of ``runs/signoff.csv``. The bench's
``reset_min`` test, which fails on the RTL before the fix, passes on the
RTL and on the synthesised and final netlists. ``signoff run
signoff/ibadan_cfr_metal.toml --release`` on the same build at 6484915 gave
SIGNOFF PASS ibadan_cfr-metal: 31 passed, with the same checks not
applicable.

Every own check of the revision passed on that build: release 1.2's layers
and netlist and their case, release 1.4's layer digest and its case, scan
shift through all 16 chains with its two failing cases (an SI tied low, and
release 1.2's flop bypassed), four-state reset, final layout and slice
placement, clock report, SLVT share, the view check with its five cases, the
wrapper check (every port slack within 0.002 ps of sign-off's) and its case,
the spare report and its untied case, and ``scan_en`` at SS and FF.

.. list-table:: Against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (r13)
     - Release 1.4 (r20)
   * - Setup, ``func``, SS / TT / FF
     - +18.3 / +292.0 / +396.9 ps
     - +18.3 / +292.0 / +396.9 ps
   * - Hold, ``func``, SS / TT / FF
     - +36.3 / +24.7 / +17.7 ps
     - +36.3 / +24.7 / +17.7 ps
   * - Hold, ``shift``, SS / TT / FF
     - +36.3 / +24.7 / +17.2 ps
     - +36.3 / +24.7 / +17.2 ps
   * - ``dsp_clk`` and ``apb_clk`` insertion at SS, extracted
     - 270.7 to 342.8 ps, 291.4 to 297.4 ps
     - 270.7 to 342.8 ps, 291.4 to 297.4 ps
   * - Spares used
     - 13 of 1,022
     - 15 of 1,022
   * - Wire length
     - 260,413 um
     - 260,526 um
   * - Power at TT, sustained workload (estimate)
     - 43.6 mW (r18)
     - 43.6 mW
   * - Static drop, worst rail (estimate)
     - 1.12%
     - 1.12%

Known limits
------------

- Figures that rest on the RAMs' typical-only views are estimates: every
  RAM path, the power and the static drop.
- ID reads version 3, as releases 1.2 and 1.3 do, because the locked bench
  holds the ID at that value. Software cannot tell release 1.4 from release
  1.2 by its registers.
- The surviving mutants are release 1.2's four. The mutant draw has no
  mutant in the new term; the bench catches the term held high, which is
  the RTL before the fix, at both periods.
