Ibadan-CFR release 1.0
======================

Release 1.0 of ``ibadan_cfr`` is commit 2ee8639 on main
(2ee86395754ce4df02932137dc4103eb1cd078df). A clean clone of the repository,
built with ``make signoff`` on 8 threads, and then
``signoff run signoff/ibadan_cfr.toml --release`` gave:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone was taken at 31ec8a2 and brought forward to 2ee8639 before its ECO
and sign-off. No commit between the two changes a file that synthesis,
floorplan, placement, the tree or routing reads. Its netlist, DEF and SPEF are
identical to those of run r09 in the working checkout. The lock was compared
in the working checkout's sign-off of r09 (``lock`` passed there), since the
clone has no copy of the locked limits beside it. The run's record is in
``runs/release_1_0.rst``.

Views
-----

The small views are committed under ``handoff/`` and held to the build by
sign-off's ``rebuilt`` check. The larger ones are built by ``make handoff``.
The GDS carries the time of its writing, so its checksum differs from build
to build. The others repeat exactly.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
     - Committed
   * - ``ibadan_cfr.gds``
     - 64,724,610
     - ``52bfd82c454c9c3eb83836911485cc24f83f01806443ac267f3f8b8000937579``
     - no
   * - ``ibadan_cfr.spef``
     - 73,363,369
     - ``9a942692e1f210cb4be6cf9c4cfb5d2c77b769495f18a6643c55c0d3d0bbf875``
     - no
   * - ``ibadan_cfr.v``
     - 6,113,820
     - ``2ab76bc766dc6922cadf551e64585c9d2f0b81357244d70f83188d7601beedbf``
     - no
   * - ``ibadan_cfr.lef``
     - 41,677
     - ``d0ed200c285088a18a8b0b9d42a8d1c9542207155d832531cdfc30dadc59622b``
     - yes
   * - ``ibadan_cfr_ss.lib``
     - 184,069
     - ``d6828c418c5499f037b3c8df6d8e0c821e61b494794f73936cc66d725827f726``
     - yes
   * - ``ibadan_cfr_ff.lib``
     - 183,514
     - ``9bf72a112a6256b3356ab368a05aa246f2d0968f10b645c03ea309a503668de9``
     - yes
   * - ``func.sdc``
     - 117,310
     - ``2e817d3a3ed4da060843c0e53b72373cffbeea3218be757c6b97c6678764526e``
     - yes
   * - ``shift.sdc``
     - 114,928
     - ``11617425e6ce5940cd548464dd84d7eddc228c403db90fd329aa710febee1e23``
     - yes
   * - ``slice_plan``
     - 1,028
     - ``4dead2ed75ba1f8f3b50bf66fd2d96201ce73211e9e10c1c63bb839052896972``
     - yes
   * - ``slice_slots.tsv``
     - 83,838
     - ``17d649a00630d99405b588116671a365ad895d2061a8ffdd98d0d7e469719b4a``
     - yes

``make check-handoff`` compares the Liberty arcs with sign-off's timing at the
same ports at SS and FF, the LEF's pins with the database's and the delivered
SDCs' port slacks with those of the source SDCs. On the release build all 48
rows are within their limits. The largest differences are 31.3 ps at SS on
the setup of ``apb_psel`` (limit 43.9 ps) and 26.5 ps at SS on the
clock-to-output of ``out_b1_i[15]`` (limit 35.3 ps), both because the views
carry no OCV derate. Pins, supply pins and obstructions agree exactly, and
both delivered SDCs give the source SDCs' port slacks within 0.01 ps.

Checks run
----------

Every check of ``signoff run --release`` ran, as listed above, and the
project's own checks passed on the same build: scan shift through all 16
chains with its failing case, the four-state reset simulation, slice
placement, utilisation and chains on the routed block, the clock report
(insertion and port skew at SS), the SLVT share, and the view comparison
with its failing case.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS / TT / FF
     - +16.1 / +302.9 / +396.9 ps
   * - hold, func SS / TT / FF
     - +45.9 / +28.9 / +16.9 ps
   * - hold, shift SS / TT / FF
     - +26.7 / +18.5 / +13.4 ps
   * - static drop VDD / VSS (estimate)
     - 1.12% / 1.00%
   * - DRC, LVS
     - 0 markers beyond stock, clean
   * - power, sustained workload at TT (estimate)
     - 43.6 mW, 28.7 mW of it in the RAMs

Known weaknesses
----------------

* The RAM macros have typical-only timing and power views, so every path
  through a RAM, the power and the static drop are estimates.
* The Liberty views carry no OCV derate, give only the latest clock-to-output,
  and cover the ``func`` mode alone.
* Four mutants survive: two clock-gate enables held high (102 and 109), which
  add clock edges only, and two reset faults that show only with a dsp reset
  shorter than the specified 40 ns (22 and 93). The bench may not reach
  inside the design, so no test counts the edges of a gated clock.
* Icarus does not compile the RTL, so the four-state reset simulation runs on
  the synthesised netlist.
* The outline follows the synthesised area and moved with the last RTL change
  to 169.344 x 105.840 um.

Nothing is open: ``signoff/pending`` is empty.

After the release
-----------------

CI's check of the placed database found the supply pins of the 16 ``scan_in``
delays on no net, because ``global_connect`` skips dont-touch cells and at
2ee8639 only the ECO tied them. Commits 075e41e and b5e31bb tie them where the
cells are made, as special connections. The placed DEF of b5e31bb has the same
components and signal nets as that of r09, so the stages after placement see
the same design; the flow of b5e31bb was run through placement in CI and was
not run again to GDS or signed off.
