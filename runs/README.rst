.. ==============================================================================
.. README.rst
.. Table of the recorded runs
.. ==============================================================================

====
Runs
====

This folder holds a short record of every run of the chip that decided
something, failed runs included. Each record gives the cause, the fix, the
figures before and after, and what was not checked. The runs are listed below.

   =============================  ====================================  ==================  ================  ========  ==============  ===========  =====  =============
   Run                            Decision                              Stage reached       WNS               TNS       Hold            Overflow     DRC    Standard-cell
                                                                                                                                                     count  area
   =============================  ====================================  ==================  ================  ========  ==============  ===========  =====  =============
   r01_cell_count.rst             seven write-combining entries         synthesis           -2.02 ns (wire    n/a       n/a             n/a          n/a    604,030 um2
                                                                                            load)
   r02_first_floorplan.rst        supply pad links, endpoint check,     detailed placement  +1.60 ns (global  0         n/a             n/a          n/a    809,964 um2
                                  SCAN_EN held at 0 while placing                           placement)                                                      (59.9%)
   r03_core_resize.rst            core 1935.36 um, chains ordered by    detailed placement  +0.088 ns         0         -0.37 ns        462 tracks   n/a    0.81 mm2
                                  clock                                                                                 before repair                       (52.0%)
   r04_equivalence_placed.rst     bond pads out of the netlists, SCE    global placement    n/a               n/a       n/a             n/a          n/a    n/a
                                  pins tied low for the proof
   r05_equivalence_test_pads.rst  test pads opened for the functional   detailed placement  n/a               n/a       n/a             n/a          n/a    n/a
                                  proof
   r06_clock_tree.rst             test mux inputs off the root while    clock tree          n/a               n/a       n/a             n/a          n/a    n/a
                                  building, muxes among their loads
   r07_mutants_first.rst          failed, 23 of 30 mutants caught,      RTL mutants         n/a               n/a       n/a             n/a          n/a    n/a
                                  survivors listed
   r08_seven_entries.rst          core 1912.32 x 1912.68 um             detailed placement  +0.098 ns         0         -0.38 ns        590 tracks   n/a    n/a (52.3%)
                                                                                                                        before repair
   r09_mesh_strip.rst             strip under the mesh macro at 50%     detailed placement  +0.123 ns         n/a       n/a             279 tracks   n/a    n/a (52.29%)
                                  density
   r10_bench_time.rst             clock gates kept, bench shortened     RTL bench           n/a               n/a       n/a             n/a          n/a    n/a
   r11_first_route.rst            repair in every mode at both corners  routed, sign-off    +1.17 ns          0         +0.128 ns       996 tracks   277    n/a
   r12_video_reset.rst            video reset select as a kit mux       RTL crossings       n/a               n/a       n/a             n/a          n/a    n/a
   r13_north_band.rst             north band 249.48 um                  detailed placement  +0.118 ns         n/a       n/a             152 tracks   n/a    n/a (52.24%)
   r14_abort_rows.rst             start-of-frame words skipped, VSYNC   RTL bench           n/a               n/a       n/a             n/a          n/a    n/a
                                  edges queued per line
   r15_shift_reset.rst            RST_N asynchronous in shift           routed, sign-off    +1.40 ns          0         +0.095 ns       n/a          277    n/a
   r16_core_routed_area.rst       core 1935.36 um from the routed area  detailed placement  +0.611 ns         0         -0.365 ns       65 tracks    n/a    778,408 um2
                                                                                                                        before repair                       (50.08%)
   r17_test_mode_slew.rst         repair of case-analysis nets, 20%     routed, sign-off    +0.998 ns         0         +0.097 ns       1,128 edges  277    867,532 um2
                                  margins, 800 um wires                                                                                                     (55.8%)
   r18_eco_round.rst              own margins for the ECO round         ECO, routed         +0.387 ns (flow)  0         +0.102 ns       n/a          245    867,617 um2
                                                                                                                        (flow)                              (55.8%)
   r19_grid_pad_links.rst         supply pads linked from their         routed, grid check  n/a               n/a       n/a             n/a          0      n/a
                                  core-side pins only
   r20_whole_signoff.rst          first whole sign-off, misses listed   sign-off            +0.998 ns         0         +0.097 ns       n/a          0      867,532 um2
                                                                                                                                                            (55.8%)
   r21_bist_ir.rst                static drop in the March, 0.372%      power and IR        n/a               n/a       n/a             n/a          n/a    n/a
   r22_sck_mux_leaf.rst           SCK mux test input on a CORE_CLK      sign-off            +0.483 ns         0         +0.099 ns       n/a          0      857,647 um2
                                  leaf                                                                                                                      (55.2%)
   r23_mutant_survivors.rst       survivors analysed, VSYNC case open   RTL mutants         n/a               n/a       n/a             n/a          n/a    n/a
   r24_vsync_faults.rst           VSYNC clear wins over rows_done_q,    RTL bench,          n/a               n/a       n/a             n/a          n/a    n/a
                                  edge at the first line start kept     mutants
   r25_mutant_proofs.rst          survivors 2, 24, 35, 93, 94 and 103   RTL proofs          n/a               n/a       n/a             n/a          n/a    n/a
                                  proved equivalent
   r26_frontend_fill.rst          Activ and GatPoly tiles, 39.17% and   GDS, sign-off DRC   n/a               n/a       n/a             n/a          0      n/a
                                  20.13%, pending density rows stale
   r27_scan_order_hold.rst        chains along the clock tree, hold     routed              +0.502 ns (flow)  0         +0.123 ns       n/a          0      n/a
                                  cells 4,026 to 2,221                                                                  (flow)
   r28_spi_fence.rst              SCK logic fenced by the SPI pads,     routed              +0.502 ns (flow)  0         +0.123 ns       n/a          0      n/a
                                  own SPI_MISO enable inverter                                                          (flow)
   r29_metal2_fill.rst            Metal2 fill in the core, window       sign-off            +0.691 ns         0         +0.098 ns       n/a          0      837,024 um2
                                  24.89% to 27.0%                                                                                                           (53.9%)
   r30_closing_run.rst            closing run, SIGNOFF PASS             sign-off            +0.691 ns         0         +0.098 ns       n/a          0      837,024 um2
                                                                                                                                                            (53.9%)
   r31_march_power.rst            March power and drop on the signed-   power and IR        n/a               n/a       n/a             n/a          n/a    n/a
                                  off layout, 0.371% and 0.294%
   r32_extra_drc.rst              VDD pad links in strips for the       DRC, extra rules    n/a               n/a       n/a             n/a          2      n/a
                                  kit's slit rule
   r33_release_1_0.rst            release 1.0, SIGNOFF PASS, extra      sign-off, release   +1.401 ns         0         +0.098 ns       n/a          0      838,991 um2
                                  DRC rules clean                                                                                                           (54.0%)
   r34_frame_count_eco.rst        frame_count ECO on the routed 1.0     ECO to GDS          +0.048 ns         0         +0.104 ns       n/a          0      842,649 um2
                                  database, 398 cells added, 146                                                                                            (54.2%)
                                  removed, none moved
   r35_release_1_1.rst            release 1.1, SIGNOFF PASS on both     sign-off, release   +0.048 ns         0         +0.104 ns       n/a          0      842,649 um2
                                  configurations                                                                                                            (54.2%)
   r36_compact_outline.rst        2.0 outline from a first route:       detailed routing    +0.498 ns         0         +0.115 ns       412 tracks   0      849,629 um2
                                  4,016 sites by 510 rows, die 2,669    (flow)              (flow)                      (flow)                              (55.72%)
                                  um
   r37_compact_correlation.rst    2.0 flow reads sign-off's             sign-off            +1.565 ns         0         +0.092 ns       n/a          0      849,629 um2
                                  extraction and RC bounds, gap                                                                                             (55.72%)
                                  +0.139 to -0.009 ns
   r38_release_2_0.rst            release 2.0, SIGNOFF PASS, 1.0 and    sign-off, release   +1.565 ns         0         +0.092 ns       n/a          0      849,629 um2
                                  1.1 rebuilt equal to r33 and r35                                                                                          (55.72%)
   r39_fast_first_timing.rst      2.0 digests from its tag, 2.0 timed   sign-off timing     -0.102 ns         -0.471    +0.092 ns       n/a          n/a    849,629 um2
                                  at 8.333 ns: divider fails                                                                                                (55.72%)
   r40_fast_first_signoff.rst     2.1 at 8.333 ns, early SRAM clock,    sign-off            +0.114 ns         0         +0.059 ns       n/a          0      836,731 um2
                                  SIGNOFF PASS in a clone                                                                                                   (54.87%)
   r41_release_2_1.rst            release 2.1, SIGNOFF PASS, 1.0, 1.1   sign-off, release   +0.114 ns         0         +0.059 ns       n/a          0      836,731 um2
                                  and 2.0 rebuilt equal to r33, r35                                                                                         (54.87%)
                                  and r39
   r42_spare_first_layout.rst     2.1 digests, 2.2 spares cut back to   sign-off            +0.062 ns         0         +0.071 ns       n/a          0      849,052 um2
                                  8 cells a cluster, video and SPI                                                                                          (55.68%)
                                  clusters after placement, SIGNOFF
                                  PASS
   r43_metal_rehearsal.rst        metal-only ECO stage, REVISION 0x02   sign-off            +0.062 ns         0         +0.071 ns       n/a          0      849,052 um2
                                  to 0xFD, frozen table holds Via3 and                                                                                      (55.68%)
                                  above, SIGNOFF PASS
   r44_release_2_2.rst            release 2.2 and its rehearsal,        sign-off, release   +0.062 ns         0         +0.071 ns       n/a          0      849,052 um2
                                  SIGNOFF PASS, 1.0 to 2.1 rebuilt                                                                                          (55.68%)
                                  equal to r33, r35, r39 and r42
   r45_sync_inv_eco.rst           2.3 SYNC_INV ECO on 2.2: new nets,    sign-off in parts   +0.062 ns         0         +0.071 ns       n/a          0      849,052 um2
                                  35 nets rerouted, Metal1 to Metal5                                                                                        (55.68%)
                                  change, frozen table holds the top
                                  metals
   r46_sync_inv_signoff.rst       first whole sign-off of 2.3: 29       sign-off            +0.062 ns         0         +0.071 ns       n/a          0      849,052 um2
                                  passed, gatesim failed on the                                                                                             (55.68%)
                                  bench's X in a two-state hold and
                                  passed with the bench fixed
   r47_release_2_3.rst            release 2.3 laid out anew with four   sign-off            +0.125 ns         0         +0.062 ns       n/a          0      846,762 um2
                                  port mends, SCK test clock balanced                                                                                       (55.53%)
                                  in shift, release run
   =============================  ====================================  ==================  ================  ========  ==============  ===========  =====  =============

Each row gives the figures of the last run in its record, at the stage reached.
WNS is the worst setup slack at the slow corner, with ideal clocks before the
clock tree and from sign-off after routing, unless marked as the flow's own
figure. Hold is the worst hold slack. Overflow is that of the global routing
estimate or global route against the adjusted capacity. The DRC count is the
markers left by detailed routing, and from run r26 on the markers of
sign-off's DRC outside the black boxes.
The standard-cell area excludes pads, SRAMs, fill and decap, and the
utilization beside it follows the specification's definition. A figure that a
run did not produce or report is marked n/a.
