Ibadan-CFR release 1.2
======================

Release 1.2 of ``ibadan_cfr`` is commit 95e5e61 on main
(95e5e6138b73615ddcb54279544aaf8523f669f0). It is a metal-only revision of
release 1.1 (commit 8f5d4b9): a radio chip that already has release 1.1's
masks takes it by renewing the nine metal and via masks listed below. The
outline, pins and LEF are release 1.1's. ID reads version 3, and BRIDGE[1]
becomes ERROR, a sticky flag that is set when an APB transfer ends with
PSLVERR and cleared by writing 1 to it or by the APB reset (Ibadan-CFR
interface, Register map).

The revision is made on release 1.1's base, which ``make base`` builds from
the release commit's own files in the clone's history, and only after the
base's GDS has matched the release's per-layer digest on all 43 layers.
``make eco-metal`` then applies ``eco/release_1_2/change.tcl`` to it. Both
configurations were run on r12, a clean clone of main on 8 threads (record
``runs/r12_release_1_2.rst``). ``signoff run signoff/ibadan_cfr_metal.toml
--release`` gave:

.. code-block:: text

   SIGNOFF PASS ibadan_cfr-metal: 30 passed; not applicable: lock, antenna, levels, faults

Release 1.1's own configuration ``ibadan_cfr``, run by its own Makefile in
``build/base`` with release 1.1's bench, passed every check at its record but
one. Its ``rebuilt`` check failed on ``func.sdc`` and ``shift.sdc`` in three
of the four r12 runs, because release 1.1's SDC writer lists the six derate
lines of the RAMs in an order that changes from run to run. Every line of both
files equals the committed ones but for that order (``make
base-sdc-content``). This stands open in ``signoff/pending`` as
``base:rebuilt``, since release 1.1's commit cannot take the writer's fix.
Release 1.2's writer orders the lines, and reproduced the committed release
1.2 files. The lock was compared in the working checkout (``signoff lock``:
LOCK PASS), because a clone has no copy of the locked limits beside it.

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Seen at the boundary
   * - ID version field from a spare high tie, version 3
     - ID reads 0x43465234 (version 3, four taps)
   * - BRIDGE[1] is ERROR, write 1 to clear
     - a read of BRIDGE after a refused transfer returns bit 1 set
   * - the new flag's flop in scan chain 0, behind a scan multiplexer
     - chain 0 is 258 flops long, so ``scan_out[0]`` now delivers what was
       shifted into ``scan_in[0]`` uninverted; ATPG patterns must be
       generated again from the release 1.2 netlist
   * - the new flop on ``apb_clk``
     - the APB ports' reference pin in ``func.sdc`` and ``shift.sdc`` moves
       to ``u_bridge.req_addr_held[2]``, the register now nearest the mean
       ``apb_clk`` arrival

Spare cells used
----------------

The change takes 13 of the 1,022 spares: twelve cluster cells from
clusters 4, 31 and 42, between the APB registers and the bridge, and the
spare high tie beside version bit 1. 1,009 remain free and tied.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
   * - version bit 0
     - ``spare_tie_u_apb_regs_g_version_1__high``
   * - ERROR flop
     - ``spare_31_flop``
   * - clear decode (three NAND2, NOR2, INV)
     - ``spare_42_nand2_0``, ``spare_4_nand2_1``, ``spare_31_nand2_0``,
       ``spare_31_nor2_0``, ``spare_31_inv_0``
   * - hold, set and reset terms (two AOI21, NOR2)
     - ``spare_31_aoi21``, ``spare_42_aoi21``, ``spare_42_nor2_0``
   * - read inverter into BRIDGE[1]
     - ``spare_42_inv_0``
   * - scan multiplexer (AO22, INV on ``scan_en``)
     - ``spare_42_ao22``, ``spare_42_inv_1``

Masks
-----

The per-layer comparison of the two GDS files (``make metal-masks``) finds
nine layers changed and every other layer of the 43 unchanged, the front-end
layers and V0 among them. These masks are renewed:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Shapes, release 1.1
     - Shapes, release 1.2
     - Removed
     - Added
   * - M1
     - 19/0
     - 797,869
     - 797,882
     - 44
     - 57
   * - V1
     - 21/0
     - 1,552,165
     - 1,552,178
     - 44
     - 57
   * - M2
     - 20/0
     - 715,967
     - 716,168
     - 338
     - 539
   * - V2
     - 25/0
     - 300,881
     - 301,007
     - 153
     - 279
   * - M3
     - 30/0
     - 543,793
     - 544,162
     - 305
     - 674
   * - V3
     - 35/0
     - 72,669
     - 72,785
     - 26
     - 142
   * - M4
     - 40/0
     - 118,437
     - 118,643
     - 42
     - 248
   * - V4
     - 45/0
     - 31,273
     - 31,289
     - 0
     - 16
   * - M5
     - 50/0
     - 28,170
     - 28,194
     - 0
     - 24

Views
-----

The LEF, slice plan and slots are release 1.1's files under ``handoff/``,
and sign-off's ``rebuilt`` check holds the revision's built views to them.
The Liberty and SDC files of release 1.2 are committed under
``handoff/release_1_2/``. The GDS and SPEF carry the time of their writing,
so their checksums differ from build to build.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
     - Committed
   * - ``ibadan_cfr.gds``
     - 65,779,740
     - ``4d6fbf1c9763fbe14aeae44d19c5d735faa3cda08ba4047b4ef284e4ff982b0f``
     - no
   * - ``ibadan_cfr.spef``
     - 75,054,621
     - ``d502e58a8b3915042a0245fe9466dfba960d8cceed1e256fd5bdfb24e5b70d01``
     - no
   * - ``ibadan_cfr.v``
     - 6,246,928
     - ``e6fbc7cc88bc051211b7c5736bf0cda7b13b31213ca63d6b1db7fa69a848f1e5``
     - no
   * - ``ibadan_cfr.lef``
     - 41,677
     - ``d0ed200c285088a18a8b0b9d42a8d1c9542207155d832531cdfc30dadc59622b``
     - yes, as release 1.1's
   * - ``ibadan_cfr_ss.lib``
     - 184,066
     - ``c8641a0152f01198a2b6edbf94dec092b832e3faeb81cc235cbdc921231a4c8f``
     - yes
   * - ``ibadan_cfr_ff.lib``
     - 183,565
     - ``91793fb36864540c818661ef939bea22b81ab8235a6d9091630507cf03130ed7``
     - yes
   * - ``func.sdc``
     - 118,980
     - ``fb7ede48f73d5e5dfcfeecb7f36616deda4b9de7df47566bca5b491344466dba``
     - yes
   * - ``shift.sdc``
     - 119,848
     - ``29475b93f24c6bf749a2f47b8d7ec3a352583015f30e99a47a61284e9c993ded``
     - yes
   * - ``slice_plan``
     - 1,028
     - ``4dead2ed75ba1f8f3b50bf66fd2d96201ce73211e9e10c1c63bb839052896972``
     - yes, as release 1.1's
   * - ``slice_slots.tsv``
     - 83,838
     - ``17d649a00630d99405b588116671a365ad895d2061a8ffdd98d0d7e469719b4a``
     - yes, as release 1.1's

Checks run
----------

Every check of ``signoff run --release`` ran on the revision, frozen against
the rebuilt base and equivalence with the resynthesised RTL of main among
them. The project's own checks passed on the revision: scan shift through all
16 chains with its failing case and the case that bypasses the new flop, the
four-state reset simulation on the final netlist, slice placement,
utilisation and chains on the routed block, the clock report, the SLVT
share, the view check with its failing cases, the spare report with the case
that unties a free spare, and the ``scan_en`` report at SS and FF. Release
1.1's own checks passed on the rebuilt base in every run.

Known weaknesses
----------------

* Release 1.1's weaknesses stand: typical-only RAM views, Liberty views that
  carry the OCV derate only in the FF view's early arcs and cover ``func``
  alone, four surviving mutants, and the four-state simulation on netlists.
* No mutant of sign-off's draw lands in the new logic. Of eight one-bit
  mutants written by hand, six are caught by the bench. Two cannot be: a
  clear that ignores PENABLE, because PREADY is high only in an access phase
  under APB, and a clear that wins over the set, because no transfer both
  sets and clears the flag.
* Release 1.1's configuration does not give SIGNOFF PASS on every run of
  the rebuilt base, because of the SDC line order described above.
* The change's cells are up to 31.5 um from their centroids, because the
  nearest clusters hold only one or two cells of a kind. The APB paths have
  over 4 ns of setup slack, so the distance costs nothing but wire.
