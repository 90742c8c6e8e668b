.. ==============================================================================
.. r42_spare_first_layout.rst
.. 2.1 digests, and the first layouts and sign-off of release 2.2
.. ==============================================================================

R42 2.1 digests, and the first layouts and sign-off of release 2.2
==================================================================

Release 2.2 is the 120 MHz die of 2.1 laid out anew with 52 spare half
clusters and a REVISION field set by metal (design specification, section
17). Before any shared file changed, 2.1 was rebuilt from its tag and its
digests recorded. Then 2.2 was taken through the whole flow in
``build/spare/`` three times, and the last layout was signed off.

Digests of 2.1
--------------

A fresh clone of tag ``v2.1`` (commit db130d3) with a new, empty build folder
ran ``make fast-backend`` in 14 minutes. ``scripts/layout_digest.py`` gave the
digests below, which equal those of the release run r41 and which
``runs/release_2_1_digests.txt`` keeps::

   2.1_def d82ccbae92ac0df503b08cf3433bbd6908a4520d1cea79b6a187cca5889e0b11
   2.1_gds f2aa1db434d3b2ed4bc59bd12f9f7c70349b415bd74aeed3158b6070b77fe803

``make compare-2-1`` rebuilds 2.1 from the checkout and compares it with
these digests, and ``make compare-releases`` runs it beside ``compare-1x``
and ``compare-2-0``. After the shared make includes and flow scripts changed
(commit 1313039), a clone rebuilt 1.0, 1.1, 2.0 and 2.1 from an empty build
folder with ``make -j3 compare-1x compare-2-0 compare-2-1``, and all four
equalled runs r33, r35, r39 and this record. The bad cases of the three
comparisons passed (moved dates keep a digest, a moved shape or component
changes it). After the later change to ``tools/tools.mk`` (commit 6ee4368)
the same clone found every stage of the four releases up to date, and the
digests equal again.

Spare step
----------

The step between the scan swap and global placement read the regions from
the placed macros and covered each with lines of points at the 175 um rule::

   region spine (1162.60, 370.44) to (1506.20, 2056.32): 2 lines of 10
   region channel (370.56, 714.46) to (1155.04, 861.80): 1 lines of 4
   region band (370.56, 2056.32) to (1118.52, 2298.24): 1 lines of 7
   region mesh_strip (1118.52, 2056.32) to (1550.28, 2099.34): 1 lines of 2
   spare clusters placed: 52, largest move from a grid point 54.51 um

The largest move is that of the two clusters of the mesh strip, which lies
under a partial placement blockage. The first draft kept clusters off hard
blockages only, and detailed placement then refused the fixed cells under
the partial one (DPL-0033). The tie repair of global placement kept every
spare tie as it was (RSZ-9924, 52 ties of high and 104 of low with up to 8
loads, the don't-touch ones), and the stitch put the 52 spare flops into
chains of 993 and 994.

Three more faults of the first drafts were found on the way. Synthesis
dropped the revision tie of each bit that drives nothing until the wires
that it drives were kept too. The database keeps the escapes of the
netlist's names, so names are matched without the backslashes. The spare
report stopped on the inverter pairs that repair puts into the scan enable
tree, and now counts inversions.

Routes
------

The three layouts are listed below, with the flow's final timing on
extracted wires and the cell area of the floorplan check.

=====  ============================================  =========  =========  ============  ===========
Route  Change                                        Setup      Hold       Cell area     Utilization
=====  ============================================  =========  =========  ============  ===========
A      clusters of 11 cells (10,023 um2 of spares)   +0.072 ns  +0.064 ns  855,043 um2   56.07%
B      clusters of 8 cells (8,514 um2)               +0.199 ns  +0.070 ns  847,013 um2   55.55%
B'     as B, with the video and SPI clusters moved   +0.062 ns  +0.071 ns  849,052 um2   55.68%
       beside their logic after global placement
=====  ============================================  =========  =========  ============  ===========

Route A read 56.07%, over the ceiling of the floorplan check, which failed::

   FAIL: utilization 56.07% (cells 855043 um2, core 3716182 um2, macros 2191289 um2) is above 56.0%

The layout around the spares came out 8,289 um2 larger than 2.1 (855,043 less
10,023 of spares less 836,731), more than the margin of some 6,000 um2 kept
back in the budget. The extra area was spread over repair, clock tree and hold
cells (1,146 hold cells against 980, 118 more clock buffers), with no single
cause, and the spare set was cut back as the plan asks: the second NAND2,
the second NOR2 and the BUF4 of each cluster, 1,510 um2, keeping the 52
clusters and the rule. Route B read 55.55%. A second trial, route A with the
hold margin before routing at 0.05 ns in place of 0.1 ns, saved only 1,087
um2 at the clock tree stage and was not taken.

In route B the four PCLK_IN clusters and the SCK cluster stood where a
trial global placement, run before the spares were fixed and then undone,
had put the video and SPI logic. The real placement put that logic
elsewhere: the spare report found the SPI slave 642 um from its cluster and
the video output logic 1,419 um from its nearer one. Route B' drops the trial.
The clusters take the grid in order, and a step after global placement lets
each video or SPI cluster trade places with the CORE_CLK cluster nearest its
logic, and fixes each revision tie where placement put it with its partner
beside it::

   u_core/u_spare_video_in_0 beside u_core/u_vin/*, centre (524.65, 2068.89), 116.56 um from it
   u_core/u_spare_video_out_0 beside u_core/u_vout/*, centre (2113.53, 2137.20), 66.42 um from it
   u_core/u_spare_spi beside u_core/u_spi/*, centre (1789.40, 2214.72), 71.05 um from it
   revision ties fixed in pairs, largest move of a driving tie 1.99 um

The worst path of route B' is the interpolator's product register
(u_interp hproduct_x_q[26], +0.062 ns), not a read path: the read slack is
+0.167 ns or more on every macro, with leads of 0.38 to 0.46 ns.

Area by stage
-------------

The standard-cell area at each stage is compared with that of 2.1 below, with
the 8,514 um2 of spare and revision cells given apart.

==========  ===========  ===========  ==========  ================
Stage       2.1 (um2)    2.2 (um2)    Spares      Other change
==========  ===========  ===========  ==========  ================
Placed      781,076      790,376      8,514       +786
Clock tree  830,536      838,336      8,514       -714
Routed      836,731      849,052      8,514       +3,807
==========  ===========  ===========  ==========  ================

Sign-off
--------

Route B' was signed off in the project checkout with ``make spare-signoff
SIGNOFF_FLAGS=--record``, which ran sign-off beside the March, the project's
checks, the pinout check and the views, in 55 minutes::

   SIGNOFF PASS dolerite_wrp-spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slack of each mode is listed below (sign-off, extracted
parasitics, 5% derates).

=====  ==============  =========================================  ============  =====================================
Mode   Setup, slow     Worst setup path                           Hold, fast    Worst hold path
=====  ==============  =========================================  ============  =====================================
func   +0.062 ns       u_interp s1_x_q[4] to hproduct_x_q[26]     +0.071 ns     u_bank0 evict_data[57] to macro 0
                                                                                A_DIN[57]
bist   +0.062 ns       as func                                    +0.071 ns     as func
shift  +2.011 ns       RST_N to the resets of u_vin (recovery)    +0.071 ns     as func
=====  ==============  =========================================  ============  =====================================

The path families of func at the slow corner (``scripts/path_families.py``)
are compared with those of 2.1 (run r41) below. None fails.

=============  ======================  ======================
Family         2.1 worst (under 0.3)   2.2 worst (under 0.3)
=============  ======================  ======================
u_interp       over 0.3 ns             +0.062 ns (3)
sram_read      +0.114 ns (143)         +0.167 ns (40)
divider        over 0.3 ns             +0.260 ns (3)
compare_add    over 0.3 ns             +0.293 ns (2)
=============  ======================  ======================

The SRAM clocks lead their DOUT registers by 0.28 to 0.46 ns (final stage,
slow corner), within the 0.5 ns of the plan. SRAM inputs keep setup
+3.166/+6.131 ns and hold +0.254/+0.071 ns (slow/fast), and DOUT hold at the
fast corner is +2.064 ns. The correlation of the flow with sign-off (``make
spare-correlation``) finds the same worst path in every mode and corner, with
a largest gap of -0.003 ns (shift, slow, setup).

Other figures: port skew in shift 0.613 ns (2.1: 0.740 ns), 46.40 mW on the
workload and 118.01 mW in the March at 120 MHz (typical corner, estimates),
static drop 0.204%/0.245% on the workload and 0.456%/0.417% in the March
(VDD/VSS), 1,011 hold cells (2.1: 980), coverage 98.70% of lines and 98.36%
of branches, mutants 26 of 30 and 17 of 20. No mutant was drawn in the spare
or revision modules. Survivor 24 (u_interp column_sent_q stuck at 0), one of
the survivors proved equivalent in run r25, is drawn by this copy's seed in
place of one of 2.1's, so the score of the full draw is one lower.

The project's checks passed on the 2.2 netlist and layout, each bad case
failing: equivalence of the placed and final netlists, the reset simulation
from X, the scan shift through all eight chains with the 52 spare flops, the
netlist BIST at 8.333 ns with each macro's fail bit read over SPI, the
floorplan check (55.68%, within 55.5% to 56.0%), the pinout check against
``doc/pinout_2_2.rst``, the pin list of that document against
``doc/pinout_2_0.rst``, the views with their read-backs, and the spare report
with its eight cases::

   spare-report: pass, 52 clusters, 16 revision ties, largest distance 173.04 um of 175, largest tie load 6

The report places the register file 30 um from a CORE_CLK cluster, the SPI
slave 67 um from the SCK cluster, the video input and output logic 112 and
62 um from PCLK_IN clusters, and each bank's tag logic 25 to 94 um from a
cluster (centroids of their flip-flops, placed layout). The flip-flops of
CORE_CLK are within 219 um of a spare flip-flop of their clock; those of
PCLK_IN at the east pads are up to 1,500 um from one, since the output
registers stand by their pads along the whole east side.

Not checked
-----------

The spares are checked for their tied and open state and their places. Their
own timing in a fix is not, since no path runs through them until an ECO
uses them. The SPI fence of the floorplan holds the SCK mux, the SPI_MISO
inverter and the SCK tree buffers only: the scan swap replaces each register
with a new instance, which leaves the fence's group, so since release 1.0 the
SCK registers have stood by the register file (seen on this layout, and on
the 1.0 and 2.1 layouts of runs r33 and r41). The SPI port timing still
passes in every mode.
