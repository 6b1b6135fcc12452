Ibadan-CFR release 2.1
======================

Release 2.1 of ``ibadan_cfr`` is the 983.04 MHz grade with the bridge's
launch fix, commit 6484915 on main. It is a metal-only revision of
release 2.0 (commit 350489e): a radio chip that already has release 2.0's
masks takes it by renewing the seven metal and via masks listed below. The
outline, pins and LEF are release 1.1's, and the SDC files are release
2.0's.

The bridge took the address, data and direction of a request from the APB
pins when it launched the request, one or more edges after the slave had
accepted the transfer. For two or three edges after ``apb_rst_n`` falls the
slave still acts while the master has already dropped PSEL, so an APB reset
in that window wrote what the idle bus carried into a coefficient word or a
staged register. The bridge now launches only while ``apb_psel`` is high
(Ibadan-CFR specification, RTL freeze). Nothing else changes, and ID still
reads version 3.

``make grade-base`` builds release 2.0 from the release commit's own files
in the clone's history, with that commit's own make, and
``eco/release_2_1/change.tcl`` is applied only once its GDS equals release
2.0's layer digest on all 43 layers. Run r20 did this on 8 threads (record
``runs/r20_launch_fix.rst``).

Change
------

The launch terms of the bridge (request, dsp side ready, no request and no
acknowledge in flight) meet in one AND4, ``_59467_``, whose output feeds only
the launch gate and the data gates of the held registers. The change moves
that gate's request input to the request ANDed with PSEL, from a spare NAND2
and INV. PSEL is taken after its input and hold buffers, where it already
enters the slave. Five nets were routed again, with no router violation.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Distance from its connections
   * - request NAND PSEL
     - ``spare_12_nand2_1``
     - 19.5 um
   * - inverter into the AND4
     - ``spare_12_inv_0``
     - 7.9 um

Release 2.1 uses 2 of the 1,020 spares and leaves 1,018 free and tied.

Masks
-----

The per-layer comparison with release 2.0's GDS (``make grade-metal-masks``)
finds these seven layers changed, and the other 36 equal:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Shapes, release 2.0
     - Shapes, release 2.1
     - Removed
     - Added
   * - M1
     - 19/0
     - 798,464
     - 798,465
     - 14
     - 15
   * - V1
     - 21/0
     - 1,552,707
     - 1,552,708
     - 14
     - 15
   * - M2
     - 20/0
     - 718,519
     - 718,569
     - 74
     - 124
   * - V2
     - 25/0
     - 301,859
     - 301,890
     - 30
     - 61
   * - M3
     - 30/0
     - 544,660
     - 544,723
     - 60
     - 123
   * - V3
     - 35/0
     - 72,405
     - 72,416
     - 5
     - 16
   * - M4
     - 40/0
     - 117,824
     - 117,840
     - 8
     - 24

Views
-----

The Liberty views and the layer digest are in ``handoff/release_2_1/``. The
LEF, slice plan and slots are release 1.1's files in ``handoff/``, and the SDC
files are release 2.0's in ``handoff/release_2_0/``. The revision's build
reproduced all of them byte for byte. The views are written as release 2.0's
are, and differ from them by under 0.1 ps in their arcs.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ibadan_cfr_ss.lib``
     - 208,680
     - ``6d193b86d591a6e6b65a70bbf83562c4a01203074c97d8331c263bb9a6e108e3``
   * - ``ibadan_cfr_ff.lib``
     - 208,228
     - ``6e6ab6ee49fc2948e5dfa727f0bf836c95e82f45ed361e82af2d9f2029c3ba8a``
   * - ``ibadan_cfr_shift_ss.lib``
     - 234,936
     - ``c55d02911f58f2b312d07fbc506d3feec880a9554a0fa4460e84f237b0ff2060``
   * - ``ibadan_cfr_shift_ff.lib``
     - 234,404
     - ``7b0796114044bbbf6df6d01509182aac1d6400160482d45743715562493bc9b0``
   * - ``layer_digest.tsv``
     - 2,460
     - ``60182767cf94c94889724499c72293736d61224cac7be7a60dbb7e9e3e5b7305``

The GDS, netlist and SPEF are built by ``make signoff-983`` into
``build/grade_983/handoff/`` and not committed. The GDS and SPEF carry the time
of their writing, so their checksums differ from build to build, and the GDS
is held to the committed layer digest instead.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in run r20
   * - ``ibadan_cfr.gds``
     - ``11a69ffdb3f0d23aae35208a689b5d48c5d40826e43b9389f19633e95419001e``
   * - ``ibadan_cfr.v``
     - ``eb31a69189c355928604c241279e4d9be3cb798295e9aa53708662c15368193c``
   * - ``ibadan_cfr.spef``
     - ``cba8db7edb48d619be8e868f68166865e77eba917f808155136860577221c538``

Sign-off
--------

Run r20 rebuilt release 2.0 from its commit on an empty build folder, made
release 2.1 on it and gave:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr_983: 31 passed; not applicable: antenna, levels, faults

This covers ``lock``, ``frozen`` against release 2.0 (no cell added,
removed, moved or resized), equivalence with main's RTL synthesised with
the grade's settings, ``rebuilt`` (LEF, Liberty, SDC, slice plan and slots)
and ``record`` against the row of ``runs/signoff.csv``. The bench's
``reset_min`` test, which fails on the RTL before the fix, passes on the
RTL and on the synthesised and final netlists. ``signoff run
signoff/ibadan_cfr_983.toml --release`` on the same build at 6484915 gave
SIGNOFF PASS ibadan_cfr_983: 31 passed, with the same checks not applicable.

Every own check of the grade passed on that build: release 2.0's layer
digest and its case, release 2.1's layer digest and its case, scan shift
through all 16 chains and its case, four-state reset, final layout and
slice placement, clock report, SLVT share, the view check with its five
cases, the wrapper check (every port slack within 0.002 ps of sign-off's)
and its case, the spare report and its untied case, and ``scan_en`` at SS
and FF.

.. list-table:: Against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0 (r16)
     - Release 2.1 (r20)
   * - Setup, ``func``, SS / TT / FF
     - +11.2 / +254.6 / +327.4 ps
     - +11.2 / +254.6 / +327.4 ps
   * - Hold, ``func``, SS / TT / FF
     - +45.8 / +29.3 / +17.5 ps
     - +45.8 / +29.3 / +17.5 ps
   * - Hold, ``shift``, SS / TT / FF
     - +31.3 / +27.2 / +7.1 ps
     - +31.2 / +27.1 / +7.2 ps
   * - ``dsp_clk`` and ``apb_clk`` insertion at SS, extracted
     - 271.5 to 322.6 ps, 289.9 to 291.9 ps
     - 271.5 to 322.6 ps, 289.9 to 292.0 ps
   * - Spares used
     - none of 1,020
     - 2 of 1,020
   * - Wire length
     - 260,073 um
     - 260,126 um
   * - Power at TT, sustained workload (estimate)
     - 44.9 mW
     - 44.9 mW
   * - Static drop, worst rail (estimate)
     - 1.18%
     - 1.18%

Known limits
------------

- Figures that rest on the RAMs' typical-only views are estimates: every
  RAM path, the power and the static drop.
- ID reads version 3, as every release since 1.2 does, because the locked
  bench holds the ID at that value. Software cannot tell the grades or
  releases 2.0 and 2.1 apart by their registers.
- The ``shift`` hold at FF has 7.2 ps of margin, the smallest of the grade.
- The surviving mutants are release 1.2's four. The mutant draw has no
  mutant in the new term; the bench catches the term held high, which is
  the RTL before the fix, at both periods.
