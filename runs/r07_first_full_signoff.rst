r07: first whole sign-off run
=============================

Commit c7ef87a rebuilt the block from synthesis to GDS with the scan enable
and scan mode trees built by location, a ``BUFx12f`` for every three clock
gates under each tap, the ``apb_clk`` root delayed to ``dsp_clk``'s mean
arrival and a hold margin of 25 ps. ``make signoff`` then ran every check of
``signoff run`` and the project's own checks.

.. code-block:: text

   OPEN  structure    fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
                      apb_paddr[0], apb_paddr[1], apb_pwdata[28], apb_pwdata[29], apb_pwdata[30] and 1 more
   OPEN  slack        fail hold/shift/SS: -0.03055 ns (at least 0), apb_rst_n to u_sync_apb_rst.stage1$_DFF_P_/D;
                      6 of 8755 endpoints miss, by 0.07506 ns in all
   OPEN  ir           fail drop/VDD: 3.7207 % (at most 2.5), 26 mV at u_coef_loader.u_ram_coef0.u_macro (42.005, 56.352)
                      fail drop/VSS: 3.4943 % (at most 2.5), 24.5 mV at u_coef_loader.u_ram_coef0.u_macro (42.005, 55.968)
   figures: setup_slack_ns=0.011624 hold_slack_ns=-0.03055 power_mw=64.137 drc_violations=0 placed_cells=55071

Every other check passed, among them gatesim, equiv, crossings, clocks,
electrical, routing, antenna, drc (0 violations beyond the 16,829 markers that
stock blocks also have) and lvs. The rest of the failures were rows of
``signoff/pending`` under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - setup, func SS / TT / FF
     - +22.97 ps at SS
     - +11.6 / +269.9 / +400.9 ps
   * - hold, func SS / TT / FF
     - -4 / - / -12.2 ps
     - +41.3 / +30.8 / +18.5 ps
   * - hold, shift SS / TT / FF
     - -99.5 ps at SS
     - -30.6 / -26.0 / -22.9 ps
   * - scan enable pins over the 320 ps slew limit
     - 2,657
     - 0
   * - clock pins over 60 ps at TT
     - 5
     - 0
   * - unextracted nets
     - 17
     - 0
   * - ``dsp_clk`` insertion at SS (own report, extracted)
     - 241.6 to 301.7 ps
     - 275.4 to 322.9 ps
   * - port registers from the mean
     - 13.2 ps
     - 25.4 ps
   * - ``apb_clk`` insertion at SS
     - 91.1 to 93.5 ps
     - 290.2 to 292.8 ps
   * - placed standard cells
     - not recorded
     - 55,071, of which 6,481 hold buffers
   * - utilisation
     - 56.7%
     - 58.5%
   * - SLVT share
     - 23.0%
     - 21.3%
   * - power (workload, TT)
     - not run
     - 64.1 mW, 49.0 mW of it in the RAMs
   * - static drop, VDD / VSS
     - not run
     - 3.72% / 3.49%

The shift misses are paths that only the ``shift`` mode times: ``scan_in``
into the first flop of a chain, the reset pins into their synchronisers and a
few bridge registers. The flow repairs hold with the ``func`` constraints,
where these inputs are constant or have no hold check, so the misses are now
mended by a scripted hold ECO on the routed database with the ``shift``
constraints loaded (``make eco``).

The unread inputs are the byte lanes of the word address and bits 31:28 of
the write data, which no register stores. They are listed under
``[[allow]]`` and the interface specification says so.

The drop is worst at the pins of the coefficient RAMs in the middle of the
core, which were reached only through the core's M5 straps, and at the delay
RAMs on the west edge. The RAMs of the ``rams`` grid now get M5 straps at
2.7 um and vias up to M6, as the snapshot RAMs have, and M7 runs at half the
former pitch. The power includes the RAMs' own Liberty power as well as the
specification's figures for each macro, so the drop is larger than the
specification's figures alone would give. The RAM timing views are typical
only, so every path through a RAM is an estimate.

The hand-off views (``make handoff``) were not written in this run.
