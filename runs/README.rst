Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at
SS with 5% OCV and 35 ps uncertainty (ideal clocks before the tree), hold is at
FF, and area is the standard-cell area reported by the flow at that stage.
Figures that rest on the RAM macros' typical-only views are estimates.
``signoff.csv`` holds the main figures of r11 (``ibadan_cfr``) and of r19
(``ibadan_cfr-metal``, release 1.4, and ``ibadan_cfr_983``, release 2.1) and
is written by ``make signoff SIGNOFF_RECORD=--record``; signoff's ``record``
check compares later runs with it. A release is named by its commit on main,
since the repository keeps no tags: release 1.0 is 2ee8639, release 1.1 is
8f5d4b9, release 1.2 is 95e5e61, release 1.3 is 95622ce, release 2.0, the
983.04 MHz grade, is 350489e, and releases 1.4 and 2.1 are 6484915.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - TAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (placed)
     - Area (um2)
   * - r01
     - 658c564
     - 6
     - global and detailed placement
     - -57.1
     - -4,215
     - -5.8 (before CTS)
     - not routed
     - not routed
     - 51,944
     - 6,679 (cells), 10,225 with macros
   * - r02
     - 658c564 with pre-scaled taps
     - 6
     - detailed placement
     - -139.0
     - -15,349
     - not measured
     - not routed
     - not routed
     - not recorded
     - 11,459 with macros
   * - r03
     - b49ef71
     - 5
     - detailed placement
     - -193.2
     - -5,164
     - not measured
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - r04
     - 0903a2e
     - 5
     - detailed placement
     - +29.9 (met)
     - 0
     - not measured
     - not routed
     - not routed
     - 53,834
     - 10,443 with macros
   * - r04b
     - 9f203dc
     - 4
     - detailed placement
     - +62.9 (met)
     - 0
     - not measured
     - not routed
     - not routed
     - 47,268
     - 9,578 with macros
   * - r05
     - 63a1a63
     - 4
     - global route; detailed route failed (DRT-0255)
     - +0.38 (met)
     - 0
     - +12.2
     - 0
     - not reached
     - not recorded
     - not recorded
   * - r06
     - bc96e18
     - 4
     - final database and GDS; ``signoff --only timing``
     - +22.97 (met)
     - 0
     - -12.2 func FF, -99.5 shift SS
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - r07
     - c7ef87a
     - 4
     - final database and GDS; whole ``make signoff``
     - +11.6 (met)
     - 0
     - +18.5 func FF, -30.6 shift SS
     - 0
     - 0 (signoff drc)
     - 55,071
     - 6,625 (cells)
   * - r08
     - 517d717
     - 4
     - final database, hold ECO and GDS; whole ``make signoff``
     - +22.8 (met)
     - 0
     - +15.0 func FF, -11.4 shift SS
     - 0
     - 2 (M5.W.3)
     - 54,986
     - 6,621 (cells)
   * - r09
     - ca28dff (flow 7bb91a7)
     - 4
     - final database, ECO and GDS; whole ``make signoff``, SIGNOFF PASS
     - +16.1 (met)
     - 0
     - +16.9 func FF, +13.4 shift FF
     - 0
     - 0
     - 55,004
     - 6,611 (cells)
   * - release 1.0
     - 2ee8639, a clean clone
     - 4
     - ``make signoff`` and ``signoff run --release``, SIGNOFF PASS
     - +16.1 (met)
     - 0
     - +16.9 func FF, +13.4 shift FF
     - 0
     - 0
     - 55,004
     - 6,611 (cells)
   * - r10, first database
     - 3d40cd1 (flow e2f569c to 039e06a)
     - 4
     - final database, ECO and GDS, sign-off: SIGNOFF FAIL
     - +13.1
     - 0
     - not judged (netlist unreadable)
     - 0
     - 1 (M5 spacing beside the trunk)
     - 56,427
     - 6,756 (cells)
   * - r10
     - 3d40cd1, a clean clone (flow c81e9bf)
     - 4
     - final database, ECO and GDS; sign-off: SIGNOFF FAIL (routing, lvs, parasitics, clocks)
     - +17.9 (met)
     - 0
     - +3.3 func FF, +3.3 shift FF
     - 0
     - 0 (5 open nets)
     - 56,682
     - 6,774 (cells)

   * - r11a
     - 3d40cd1, a clean clone (flow 4619811)
     - 4
     - final database, ECO and GDS; sign-off: SIGNOFF FAIL (rebuilt and record against r10's views and r09's figures, four pending rows with nothing under them)
     - +20.1 (met)
     - 0
     - +17.9 func FF, +17.9 shift FF
     - 0
     - 0
     - 56,465
     - 6,758 (cells)
   * - r11
     - 3d40cd1, a clean clone (flow 027205b)
     - 4
     - final database, ECO and GDS; whole ``make signoff`` and ``--record``, SIGNOFF PASS
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.7 shift FF
     - 0
     - 0
     - 56,536
     - 6,764 (cells)
   * - release 1.1
     - 8f5d4b9, the r11 clone
     - 4
     - ``signoff run --release`` on r11, SIGNOFF PASS
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.7 shift FF
     - 0
     - 0
     - 56,536
     - 6,764 (cells)
   * - r12 base
     - 8f5d4b9 (release 1.1's files from history), a clean clone of main
       at 641bb63
     - 4
     - release 1.1's flow to its ECO database, byte-identical to r11's, 0 of
       43 layers off its digest; release 1.1's sign-off at its record passes
       every check but ``rebuilt`` of its SDC line order (open,
       ``base:rebuilt``)
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.7 shift FF
     - 0
     - 0
     - 56,536
     - 6,764 (cells)
   * - r12
     - fad0e2b (RTL 263d376, change ``eco/release_1_2/change.tcl``)
     - 4
     - metal revision of the r12 base: 13 spares, 27 nets, GDS; sign-off
       with ``--record``, own checks pass
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.2 shift FF
     - 0
     - 0
     - 56,536 (13 spares used)
     - 6,764 (cells)
   * - release 1.2
     - 95e5e61, the r12 clone
     - 4
     - ``signoff run --release`` on the r12 revision, SIGNOFF PASS
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.2 shift FF
     - 0
     - 0
     - 56,536 (13 spares used)
     - 6,764 (cells)
   * - r13 base
     - 8f5d4b9 (release 1.1's files from history), a clean clone of main
       at e5b5cde, brought forward to f1729e6
     - 4
     - release 1.1's flow to its ECO database, 0 of 43 layers off its
       digest; release 1.1's sign-off at its record passes in both runs,
       the second with the SDC views by the ordering writer
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.7 shift FF
     - 0
     - 0
     - 56,536
     - 6,764 (cells)
   * - r13
     - e5b5cde, then f1729e6 and 95622ce (release 1.3 views)
     - 4
     - release 1.2's revision rebuilt, 0 of 43 layers off release 1.2's
       digest, netlist equal; four Liberty views from sign-off's paths;
       sign-off and ``--release`` pass, own checks pass
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.2 shift FF
     - 0
     - 0
     - 56,536 (13 spares used)
     - 6,764 (cells)
   * - release 1.3
     - 95622ce, the r13 clone
     - 4
     - ``signoff run --release`` on r13, SIGNOFF PASS
     - +18.3 (met)
     - 0
     - +17.7 func FF, +17.2 shift FF
     - 0
     - 0
     - 56,536 (13 spares used)
     - 6,764 (cells)
   * - r14
     - 95e5e61's layout (run r13's databases), timed at 1,017.2 ps
     - 4
     - release 1.2's routed and placed databases timed by path class at
       the faster grade's period, before any change
     - -49.5 (routed), -30.4 (placed)
     - -3,057 (routed)
     - not measured
     - 0
     - 0
     - 56,536
     - 6,764 (cells)
   * - r15
     - 7b7733e and 4fb38e3 settings (grade at 1,017.2 ps), three attempts
     - 4
     - one placement, three clock-tree variants, two to global route;
       attempt 3 (the loop-stage tap) chosen
     - +30.7 (placed, ideal clock); attempt 3 +12.8 at global route by
       path class
     - 0
     - +24.5 (global route, flow)
     - 0
     - not routed
     - 51,335 (placed)
     - 5,675 (cells, synthesis)
   * - r16
     - 4fb38e3 (grade, attempt 3), views at 1bf2061
     - 4
     - routed, ECO, GDS and views; ``signoff run
       signoff/ibadan_cfr_983.toml --record``, SIGNOFF PASS; own checks
       pass once the scan trace compares a chained cell by its kind
     - +11.2 (met)
     - 0
     - +17.5 func FF, +7.1 shift FF
     - 0
     - 0
     - 56,672 (1,020 spares)
     - 6,792 (cells)
   * - r17
     - release 1.3's views on run r13's database
     - 4
     - wrapper check of the views: release 1.3's views fail it by up to
       2.1 ps (func SS) and 4.7 ps (``dsp_rst_n``, shift SS); with the pin
       capacitance step, within 0.002 ps
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 56,536
     - 6,764 (cells)
   * - r18
     - a clean clone of main, 49b5e22 brought forward to 350489e
     - 4
     - ``make -j3 signoff``: release 1.1's base, release 1.3's revision and
       the grade rebuilt and signed off, all SIGNOFF PASS, every own check
       passed; the grade's netlist, views and layers equal r16's
     - +11.2 (grade, met), +18.3 (921.6 MHz, met)
     - 0
     - +7.1 grade shift FF, +17.2 revision shift FF
     - 0
     - 0
     - 56,672 grade, 56,536 revision
     - 6,792 grade, 6,764 revision (cells)
   * - release 2.0
     - 350489e
     - 4
     - ``signoff run signoff/ibadan_cfr_983.toml --release`` on r16's
       build, SIGNOFF PASS
     - +11.2 (met)
     - 0
     - +17.5 func FF, +7.1 shift FF
     - 0
     - 0
     - 56,672 (1,020 spares)
     - 6,792 (cells)
   * - r19
     - 8862644, with cc9fd6d's flow and 6484915's fixes
     - 4
     - release 1.1's base, release 1.2 and release 2.0 rebuilt, each equal
       to its digest, and both launch fixes made in metal; wrote the views
       and layer digests of releases 1.4 and 2.1 and their rows of
       ``signoff.csv``; SIGNOFF PASS on all three configurations, and the
       machine was shut down during the own checks (record in
       ``r20_launch_fix.rst``)
     - +18.3 (release 1.4), +11.2 (release 2.1)
     - 0
     - +17.2 release 1.4 shift FF, +7.2 release 2.1 shift FF
     - 0
     - 0
     - 56,536 release 1.4, 56,672 release 2.1
     - 6,764 release 1.4, 6,792 release 2.1 (cells)
   * - r20
     - 8862644, with 6484915's flow
     - 4
     - ``make -j3 signoff`` from an empty build folder: the three rebuilt
       releases each equal to its digest, both revisions equal to r19's
       digests and views, SIGNOFF PASS on ``ibadan_cfr``,
       ``ibadan_cfr-metal`` (release 1.4) and ``ibadan_cfr_983`` (release
       2.1), every own check passed
     - +18.3 (release 1.4), +11.2 (release 2.1)
     - 0
     - +17.2 release 1.4 shift FF, +7.2 release 2.1 shift FF
     - 0
     - 0
     - 56,536 release 1.4, 56,672 release 2.1
     - 6,764 release 1.4, 6,792 release 2.1 (cells)
   * - releases 1.4 and 2.1
     - 6484915
     - 4
     - ``signoff run --release`` on r20's build for both configurations,
       SIGNOFF PASS, 31 passed each
     - +18.3 and +11.2 (met)
     - 0
     - +17.2 and +7.2 (shift FF)
     - 0
     - 0
     - 56,536 and 56,672
     - 6,764 and 6,792 (cells)
