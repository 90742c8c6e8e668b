.. ==============================================================================
.. r44_release_2_2.rst
.. Release run of release 2.2 and its metal-only ECO rehearsal
.. ==============================================================================

R44 Release run of release 2.2
==============================

Release 2.2 is commit 22a5bd0. In the project checkout, with the build folder
pointed at a new, empty folder, ``make signoff SIGNOFF_FLAGS=--record`` made
the patched copy of the sources (the patches of ``eco/frame_count/`` and then
those of ``eco/spare/``), synthesized it at 8.333 ns, took it through the
whole 2.2 flow to GDS, made the rehearsal (the patched copy with the patches
of ``eco/revision_fd/``, its synthesis, the metal-only ECO stage on the routed
2.2 database, its GDS) and the rehearsal's three bad ECO files, and then ran
the sign-off of ``signoff/dolerite_wrp_spare.toml`` with its March power and
drop, project checks, pinout checks and views, the sign-off of
``signoff/dolerite_wrp_metal_rehearsal.toml``, the spare report and spare
list with their bad cases, the pin-list check, the rehearsal's March and its
spare report. It started at 10:35 and exited 0 at 13:07, after 2 hours 32
minutes. The two sign-off runs ended in::

   SIGNOFF PASS dolerite_wrp-spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dolerite_wrp-metal_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

Lock passed in both (2 of 2 items). Each run wrote its figures into
``runs/signoff.csv``, and the file did not change: the figures are those of
runs r42 and r43. The DEF and GDS of the 2.2 layout and of the rehearsal have
the digests of those of runs r42 and r43, so the layouts signed off there are
the ones released. ``scripts/layout_digest.py`` wrote them, and
``runs/release_2_2_digests.txt`` records them::

   2.2_def 3912191541c5e3bec47b2fa504cf89800ae7294a782ffb4055484444c086f174
   2.2_gds c00e7d564028ee9f0a2608f9436ac2bbdfb0a1867b999e14f06a3f6d0f64bc7a
   2.2_rehearsal_def edb9155d622822727ce3b87c20502561589cf8a661a50a29c68809f6af925ba7
   2.2_rehearsal_gds 326206679aa61f8c48755e635fe567b60098bb8e7cb87063fd86df4f8c409a46

``signoff/pending`` was empty, so ``make release`` followed on the same build,
started at 13:32 and ran the release bars of 2.2 and then of the rehearsal,
one after the other, in 1 hour 41 minutes. Each record check compared the 19
main figures with ``runs/signoff.csv`` and passed, and it ended in::

   SIGNOFF PASS dolerite_wrp-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dolerite_wrp-metal_rehearsal: 31 passed; not applicable: rebuilt, levels, faults

Comparison of the earlier releases
----------------------------------

In the same session, from 10:35 to 11:34 beside the layout and the first
sign-off, a clone of commit 22a5bd0 with an empty build folder of its own ran
``make compare-releases`` and the bad cases of the comparison. It rebuilt
release 1.0 to DEF and GDS, the ECO of 1.1 on it, release 2.0 and release 2.1,
and compared their digests with those of runs r33, r35, r39 and r42::

   compare-1x: DEF and GDS of 1.0 and 1.1 equal those of runs r33 and r35
   compare-2-0: DEF and GDS of 2.0 equal those of run r39
   compare-2-1: DEF and GDS of 2.1 equal those of run r42
   compare-1x-case: moved dates keep the digest, a moved shape changes it
   compare-2-0-case: moved dates keep the digest, a moved shape or component changes it
   compare-2-1-case: moved dates keep the digest, a moved shape or component changes it

After the release, in the project checkout's build folder, ``make
compare-2-2 compare-2-2-case`` (added after the release commit) computed the
digests again, found them equal to the record, and its bad cases failed as
they must. Run once against a copy of the record with the last digit of the
rehearsal's GDS digest changed, ``make compare-2-2`` failed::

   compare-2-2: DEF and GDS of 2.2 and its rehearsal equal those of run r44
   compare-2-2-case: moved dates keep the digest, a moved shape or component changes it
   compare-2-2: the rebuilt layouts differ from run r44

``make compare-releases`` now runs ``compare-2-2`` after the others. It has
not been run as one target with 2.2 in it from an empty folder.

Project checks
--------------

The project's checks passed on the 2.2 layout and on the rehearsal, and each
bad case failed as it must. Their lines are listed below::

   pass: utilization 55.68% (cells 849052 um2, core 3716182 um2, macros 2191289 um2), within the band of 55.5% to 56.0%
   FAIL: utilization 58.47% (cells 849052 um2, core 3643315 um2, macros 2191289 um2) is above 56.0%
   equivalence: exit 0 as expected
   equivalence_case: exit 1 as expected
   PASS reset from X: no unknown control output, VOUT_HSYNC rises 4
   PASS scan shift: 8 chains, 1090 shifts at 50 ns
   chain lengths 993 to 994, spread 0.10% (limit 5.0%)
   PASS BIST on every macro in 20484 cycles
   mesh macro stuck: BIST_FAIL 0x100, bit 8 alone, 20484 cycles
   compact-pinout-check: doc/pinout_2_2.rst matches the final layout
   compact-pinout-check-case: the swapped copy differs from the layout
   spare-report: pass, 52 clusters, 16 revision ties, largest distance 173.04 um of 175, largest tie load 6
   spare-report-case: 8 cases fail with their messages
   spare-list: the view matches the layout, 588 spare cells
   spare-list: u_core/g_spare_core[3].u_spare/u_xor in the view differs from the layout
   spare-pin-list-check: doc/pinout_2_2.rst has the pads, pins and leads of doc/pinout_2_0.rst
   spare-pin-list-check-case: the swapped copy differs from the pin list of 2.0
   eco_metal: estimate 16 nets to reroute
   eco_metal: nets rerouted beyond the estimate 3: _22749_ _22759_ u_core/scan_en_0_934
   eco_metal_gds: layers from the ECO: Metal1 Via1 Metal2 Via2 Metal3
   pass: revision 0xFD set by the ties, one driving and one open per bit

The FAIL line is the floorplan check's bad case, the routed DEF without its
top 10 rows. Equivalence passed on the placed and on the final netlist. The
netlist BIST ran at 8.333 ns, and the nine stuck-bit runs each read their own
macro's fail bit alone. The three bad ECO files each stopped the ECO stage:
a functional input moved onto a net that no spare or tie drives, a resize,
and an unknown net. Each hand-off view of 2.2 was written to
``build/spare/views/`` and read back, and each of the seven damaged copies
failed its read-back. The March of 2.2 and of the rehearsal passed power and
drop at 120 MHz (118.01 mW). The last line is from the rehearsal's spare
report.

Figures
-------

The figures of the release run equal those of runs r42 and r43, as listed
below (sign-off's report of this run).

=======================  ====================================================
Figure                   Release run
=======================  ====================================================
Setup, func and bist     +0.062 ns at the slow corner (u_interp s1_x_q[4] to
                         hproduct_x_q[26])
Shift                    setup +8.155 ns, recovery +2.011 ns (RST_N to the
                         resets of u_vin) at the slow corner
Hold                     +0.071 ns at the fast corner, every mode (u_bank0
                         evict_data[57] to macro 0 A_DIN[57])
Utilization              55.68%, 849,052 um2, of which 8,514 um2 spares and
                         revision ties
Power                    46.40 mW on the workload, 118.01 mW in the March
Cells after synthesis    32,545 (2.2), 32,489 (rehearsal)
Rehearsal frozen         14 of 14 items, 0 changes each
Rehearsal goals          10 of 10; cells added, removed, moved and resized 0,
                         nets rerouted 11 of at most 16
=======================  ====================================================

Not run
-------

The kit's extra DRC rules were not run on the 2.2 GDS in this session. No
silicon exists, and power and drop rest on the SRAMs' Liberty views and on
activity without cell delays, so they are estimates.
