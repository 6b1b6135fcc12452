Ibadan-CFR release 1.3
======================

Release 1.3 of ``ibadan_cfr`` is commit 95622ce on main
(95622cedb0950abe17462b47a057d5f2971a4270). It is release
1.2's layout with new timing views: no mask, netlist, LEF or SDC changes, and
a chip that has release 1.2's masks takes it by replacing its Liberty files.
Release 1.2 is commit 95e5e61 and release 1.1 commit 8f5d4b9.

Release 1.2's Liberty views were kinder than sign-off, because
``write_timing_model`` sets the SDC's 5% derate aside: at SS the input setup
constraints and the clock-to-output times were 11 to 36 ps less strict than
sign-off's figures at the budget driver and load, and up to 64 ps at the
heaviest load of the tables. They also timed the ``func`` mode only, so no
view had an arc for a scan port. Release 1.3 replaces every delay and
constraint of the views by sign-off's own figure, and adds SS and FF views of
the ``shift`` mode (Ibadan-CFR integration notes, Timing views).

Views
-----

The four Liberty files are in ``handoff/release_1_3/``. The other views are
release 1.2's (``handoff/release_1_2/`` for the SDC files) and release
1.1's (``handoff/`` for the LEF, slice plan and slots).

.. list-table::
   :header-rows: 1

   * - File
     - Mode, corner
     - Bytes
     - SHA-256
   * - ``ibadan_cfr_ss.lib``
     - ``func``, SS
     - 186,507
     - ``0686365ff5c84b1e09f09f7d8e0a6a076c8fa62d5cf4879ecd627512f04acd56``
   * - ``ibadan_cfr_ff.lib``
     - ``func``, FF
     - 185,997
     - ``3667e004ba2a4cd6d25abeab666bdb322cbecd24c5819645401503a0160a5b84``
   * - ``ibadan_cfr_shift_ss.lib``
     - ``shift``, SS
     - 212,768
     - ``39078be100a0cf7c40ee820b1254ca052d0151e3b29fa4abc9c3dfc8afc80612``
   * - ``ibadan_cfr_shift_ff.lib``
     - ``shift``, FF
     - 212,187
     - ``ad327454ffaf5739a529d6d4409c98cb9a16c98f8494a03dc60a68d8d03ff147``

Each view was written in a session with its corner alone. The timing model
gives the arcs, the pin capacitances and the output slews, and
``scripts/handoff_liberty.py`` sets every constraint, clock-to-output and
clock tree table from ``scripts/port_timing.tcl``, which times the mode as
sign-off does (drivers, loads, derates, the run's parasitics). Each
clock-to-output table holds sign-off's figure at every load point above the
pin's own capacitance and at the 10 fF budget load, which is added to the
table. In ``func`` the two reset pins have no arc, since sign-off bounds them
by ``set_max_delay`` alone.

.. list-table::
   :header-rows: 1

   * - View
     - Constraint tables
     - Clock-to-output tables
     - Clock tree tables
   * - ``func`` SS and FF
     - 444
     - 204
     - 8
   * - ``shift`` SS and FF
     - 524
     - 236
     - 8

Arcs of the shift views
-----------------------

The worst figure of each scan and reset arc at the budget driver and load
(run r13), in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Arc
     - SS
     - FF
   * - ``scan_in`` (chain 0)
     - ``apb_clk``
     - setup, hold
     - -112.29, 188.54
     - -66.14, 110.82
   * - ``scan_in`` (chains 1 to 15)
     - ``dsp_clk``
     - setup, hold
     - -11.01, 172.11
     - -0.82, 109.66
   * - ``scan_en``
     - ``dsp_clk``
     - setup, hold
     - 217.65, 148.64
     - 137.93, 73.80
   * - ``scan_en``
     - ``apb_clk``
     - setup, hold
     - 72.78, 106.05
     - 74.42, 29.71
   * - ``scan_out``
     - ``dsp_clk``
     - clock-to-output (latest at SS, earliest at FF)
     - 573.08
     - 226.88
   * - ``dsp_rst_n``
     - ``dsp_clk``
     - setup, hold
     - 703.66, 70.54
     - 345.29, 69.04
   * - ``apb_rst_n``
     - ``apb_clk``
     - setup, hold
     - 239.01, 195.41
     - 110.73, 117.44

Changes against release 1.2
---------------------------

The view check on run r13 held release 1.2's committed views against
sign-off's figures. Every arc changed. The largest change in each group, at
the budget driver and 10 fF load or at a table point, was:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Port
     - Release 1.2 (ps)
     - Release 1.3 (ps)
     - Change (ps)
   * - SS
     - setup
     - ``apb_psel`` (``apb_clk``)
     - 134.00
     - 167.28
     - +33.28
   * - SS
     - setup
     - ``in_b0_i[13]`` (``dsp_clk``)
     - -10.44
     - 16.57
     - +27.01
   * - SS
     - hold
     - ``in_b0_i[9]``
     - 41.71
     - 70.80
     - +29.09
   * - SS
     - hold
     - ``apb_pwrite``
     - 118.61
     - 141.24
     - +22.63
   * - SS
     - latest clock-to-output
     - ``out_b0_sym``
     - 559.01
     - 594.97
     - +35.96
   * - SS
     - latest clock-to-output
     - ``apb_pready``
     - 509.65
     - 541.42
     - +31.77
   * - SS
     - maximum insertion
     - ``dsp_clk``
     - 322.40
     - 344.68
     - +22.28
   * - SS
     - minimum insertion
     - ``apb_clk``
     - 289.81
     - 278.13
     - -11.68
   * - FF
     - setup
     - ``apb_psel``
     - 57.50
     - 75.17
     - +17.67
   * - FF
     - hold
     - ``in_b1_i[0]``
     - 104.21
     - 105.19
     - +0.98
   * - FF
     - earliest clock-to-output
     - ``out_b0_i[10]``
     - 235.64
     - 237.63
     - +1.99
   * - FF
     - maximum insertion
     - ``dsp_clk``
     - 207.06
     - 220.05
     - +12.99
   * - FF
     - minimum insertion
     - ``apb_clk``
     - 150.55
     - 144.30
     - -6.25

At SS every setup constraint grew by 11 to 33 ps, every hold constraint by 17
to 29 ps and every clock-to-output by 24 to 36 ps at the budget load, and by
up to 64 ps at the tables' heaviest load (``out_b1_q[15]``, 92 fF).

The largest change of any arc at the budget load is the SS clock-to-output
of ``out_b0_sym`` (rising), from 559.01 ps to 594.97 ps (+35.96 ps). The FF
view's hold and clock-to-output already carried the early derate in release
1.2 and move by at most 2 ps at the budget load. Release 1.2 took them
without the port drivers, and the budget driver's slew on the clock pin now
delays the tree slightly, so the earliest clock-to-output grew by up to
2 ps, to sign-off's figure.

Layout and netlist
------------------

Release 1.3 is built by the same ``make signoff`` as release 1.2. The
revision's GDS was held to ``handoff/release_1_2/layer_digest.tsv``, a
per-layer digest written by ``scripts/layer_digest.py`` from run r12's GDS,
whose SHA-256 heads the file and is the one in release 1.2's notes:

.. code-block:: text

   PASS digest: 0 of 43 layers differ from handoff/release_1_2/layer_digest.tsv
   build/flow/results/asap7/ibadan_cfr/metal/6_final.v: OK

``metal-release-case`` moves one register by one site in a copy of the GDS
and changes one line in a copy of the netlist, and both comparisons fail.

The netlist's SHA-256 equals release 1.2's
(``e6fbc7cc88bc051211b7c5736bf0cda7b13b31213ca63d6b1db7fa69a848f1e5``), and
sign-off's ``rebuilt`` check held the LEF to release 1.1's committed file.

Sign-off
--------

Run r13 (record ``runs/r13_release_1_3.rst``) is one clean clone of main.
Its first ``make signoff``, at release 1.2's commit, passed both
configurations. Brought forward to the release 1.3 views, ``make -j2
signoff`` gave:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  base:sdc_repeat
   SIGNOFF PASS ibadan_cfr-metal: 30 passed; not applicable: lock, antenna, levels, faults

and ``signoff run signoff/ibadan_cfr_metal.toml --release`` on the same
build:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr-metal: 30 passed; not applicable: lock, antenna, levels, faults

Sign-off's ``rebuilt`` check held the four committed Liberty files to the
built ones (byte-identical), the SDC files to release 1.2's and the LEF,
slice plan and slots to release 1.1's. Release 1.1's configuration on the
rebuilt base passed every check, ``rebuilt`` among them, with its SDC views
written by the ordering writer, and ``signoff/pending`` is empty. Every
sign-off figure of the revision equals r12's. Every own check of the revision passed at 95622ce (``make
signoff-metal-own``): release 1.2's layers and netlist with their case, scan
shift with its two failing cases, four-state reset, final layout, clock
report, SLVT share, the view check with its five failing cases, the spare
report with its untied case and ``scan_en`` at SS and FF. The lock
was compared in the working checkout beside the locked limits (``signoff
lock``: LOCK PASS), since a clone has no copy of them beside it.

Known weaknesses
----------------

* The views' figures start at the pins after the SDC's budget driver. A chip
  driver much weaker or stronger than ``BUFx2_ASAP7_75t_R`` changes the
  input slew, which the scalar constraints do not follow.
* The constraint tables are scalar, as the timing model writes them, so a
  heavier load on the chip's side changes only the clock-to-output arcs.
* Below an output pin's own capacitance the clock-to-output tables continue
  the line of their first two points, since no load can lie there.
* The views and the view check take their figures from the same port timing
  script, on the flow's parasitics and on sign-off's. The two extractions are
  equal but for the date line, so the check shows that every arc was set and
  none was lost, and its failing cases show that it refuses kinder or
  incomplete views. The formula of each figure was checked by hand against
  sign-off's path report for ``in_b0_i[13]`` (run record r13).
* Release 1.2's weaknesses stand otherwise: typical-only RAM views, four
  surviving mutants, and no sign-off mutant in release 1.2's new logic.
