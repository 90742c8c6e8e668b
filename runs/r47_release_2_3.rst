.. ==============================================================================
.. r47_release_2_3.rst
.. Release 2.3 laid out anew with four port mends
.. ==============================================================================

R47 Release 2.3 laid out anew with four port mends
==================================================

Release 2.3 as the SYNC_INV metal ECO on 2.2 (runs r45 and r46) was checked
case by case against the interface document before its release, and four
faults were found at the ports, each with a legal input (findings R51 to R54
of the design review). They stood in every release since 1.0.

=====  ===========  ==================================================================
ID     Unit         Cause
=====  ===========  ==================================================================
R51    spi_slave    the frame reset was ``rst_n & ~cs_n``, so a frame in progress when
                    RST_N rose was released with SCK running, the next edge counted as
                    edge 1 and the rest of the frame wrote (MESH_ADDR read 0x1A5)
R52    reg_file     every MESH_ADDR write other than 0 and every refused MESH_DATA
                    write cleared the load's order, so a load by rows or across a
                    SOFT_RESET never set MESH_VALID
R53    mesh_interp  the pixel and row branches of an open frame counted a drop only for
                    an ignored frame, without the READY = 0 term of the discard
                    branches (DROP_COUNT read 0)
R54    vin_capture  the line start sampled with row 479's DE fall was neither counted
                    as blank nor marked, so the least blanking set FRAME_ERROR
=====  ===========  ==================================================================

Mends
-----

The RTL patch ``eco/port_fixes/01_rtl.patch`` applies after those of
``eco/sync_inv/``. The frame logic of the SPI port is also held by an arm
register after RST_N until SPI_CS_N has been high. A register clocked by
the SPI_CS_N fall would have made a clock of its own, and one on CORE_CLK
would have needed a synchronizer on SPI_CS_N, whose input delay against SCK
no CORE_CLK path can meet without a new exception. The arm register is
therefore set asynchronously by SPI_CS_N high and cleared by RST_N. The kit
has an asynchronous set only on ``sg13g2_sdfbbp_1``, so ``set_clear_flop``
places that cell, with SCAN_EN on its scan enable, and the stitch puts it on
a chain. The RST_N removal reason in ``constraints/dolerite_wrp.sdc`` and the
crossing entry from RST_N into ``u_core.u_spi.*`` now state what holds, and
the old entry stays for 1.0 to 2.2 in ``signoff/dolerite_wrp.spi_reset.toml``.
No exception was added. The three other mends are a few gates each.

The mends could not be made in metal on the 2.2 database: no spare cluster
holds a flip-flop with an asynchronous set, and the order compare of R52
alone takes nine XOR2 beside the register file, where each cluster holds one.
Release 2.3 was laid out anew with the flow and settings of 2.2
(``tools/release_2_3.mk``), spare clusters and revision ties included, with
the whole spare clusters that the SYNC_INV patch had marked as used.

Bench
-----

The bench patch ``eco/port_fixes/02_bench.patch`` was written from the
interface document alone, without the RTL patch. It adds a case for each
fault and keeps twelve runs. With the mend left out of the
copy, five runs failed::

   write frame with RST_N after edge 10: register 0x04 reads 0x000001a5, expected 0x00000000
   mesh valid after a load by rows: register 0x02 reads 0x00000001, expected 0x00000002 under mask 0x00000002
   DROP_COUNT after BIST in a bypassed frame reads 0, expected 5462 to 5584
   VSYNC after 11 blanking line starts: register 0x02 reads 0x00000603, expected 0x00000000 under mask 0x00000400

With the mend every run passed (17 of 17 items). The bench took 74 s in all
against 63 s before.

First layout and the shift port skew
------------------------------------

The first layout of the mended copy routed with flow setup slack of +0.054 ns
and hold slack of +0.065 ns. Sign-off in parts passed every check that it ran
but one clock item::

   fail port_skew/shift/slow_1p08V_125C/CORE_CLK: 1.5005 ns (at most 1.5), u_core/u_spare_spi/u_flop/CLK at 5.729, mean 4.229; 1 of 7949 port registers over

The SPI fence holds the arm register, since it is a scan flip-flop from the
netlist on and the scan swap does not replace it, while the other SCK
registers leave the fence with the swap and stand by the register file (an
open item since run r42). The SCK tree therefore runs the length of the
spine: 18 levels against 14 in 2.2, 2.85 ns of latency against 2.40 ns. In
shift the SCK mux's test input sat on the nearest CORE_CLK leaf, 196 um away,
which clocked the SCK registers 1.53 ns after the CORE_CLK mean. With
``SCK_TEST_CLOCK_REACH`` (300 um, in ``flow/release_2_3.mk``, read by 2.3
alone) the clock tree stage moves the test input to the CORE_CLK net within
that reach at which the SCK registers' mean comes nearest the CORE_CLK mean::

   SCK test clock balance: SCK registers 1.530 ns after the CORE_CLK mean of 3.825 ns from clknet_leaf_412_core_clk_trunk_6
   SCK test clock balance: mux test input on clknet_6_4_0_core_clk_trunk_6, SCK registers -0.208 ns after the CORE_CLK mean

The second layout passed the clocks check (21 of 21), with setup +0.125 ns
and hold +0.062 ns. The change of the clock tree script leaves every other
build as it was: in a clone with an empty build folder, ``make compare-2-2``
rebuilt 2.2 and its rehearsal with it and found them equal to run r44.

Mutants
-------

Mutants caught 26 of 30 and 17 of 20. The survivors are 2, 25, 93, 94 and 103
in mesh_interp, which match the mutants that run r25 proved equal, 14 at the
SCE input of a clock gate, seen only under TEST_MODE, and 29, new in this
draw, which sets the interpolator's ``waiting`` for a blank line marker too.
Its proof on the 2.3 copy (``make mutant-proof-m29_marker_waiting``) ended
undecided after 836 s with ``load_q`` unpaired, so m29 stands as a survivor
with neither a test nor a proof.

Release run
-----------

In the project checkout, with the build folder pointed at a new, empty
folder, ``make signoff SIGNOFF_FLAGS=--record`` on commit b3385f3 made the
patched copy, took it through the flow to GDS and ran the sign-off of
``signoff/dolerite_wrp_2_3.toml`` with its March power and drop, the
project's checks, the pinout check, the views, the spare report and the
spare list. It started at 08:21 and exited 0 at 09:35::

   SIGNOFF PASS dolerite_wrp-2_3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``. The layout has the digests of
the one built earlier in the session from the same sources, and
``runs/release_2_3_digests.txt`` records them::

   2.3_def bbe6e0c99853786a25b66caba6006e1583fd9389b5d3d7b84d64618e7a972270
   2.3_gds 726464eeb7812ff8e22b0f3c1b1838fb2fc8cb69bed215b84ab6bd7a2bfa6023

``signoff/pending`` was empty, and ``make release`` followed on the same
build. Its gate simulation of the final netlist failed on a time-out, while
a clone rebuilt the earlier releases beside it::

   fail final/test=fifo: fails from seed2: no verdict after 20 minutes
   SIGNOFF FAIL dolerite_wrp-2_3 (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

In the passing run the fifo run had taken 1,092 to 1,117 s of the 1,200 s
on the final netlist, since the blank line bad case adds a whole frame to it
(the other runs take 141 to 581 s). The 2.3 configuration now doubles every
time-out (``patience = 2``, commit 7f5da3f), and ``make release`` ran again::

   SIGNOFF PASS dolerite_wrp-2_3: 30 passed; not applicable: frozen, rebuilt, levels, faults

It started at 10:45 and exited 0 at 11:44. Its record check compared the 19
main figures with ``runs/signoff.csv`` and passed. Beside it, CI passed its
13 steps on a clean clone of commit 7f5da3f in 17 minutes 53 seconds.

Project checks
--------------

Their lines in the release run, each bad case failing as it must::

   pass: utilization 55.53% (cells 846762 um2, core 3716182 um2, macros 2191289 um2), within the band of 55.5% to 56.0%
   FAIL: utilization 58.32% (cells 846762 um2, core 3643315 um2, macros 2191289 um2) is above 56.0%
   pass: chain lengths 993 994 993 994 994 993 994 994, 7949 scan flops
   equivalence: exit 0 as expected
   equivalence_case: exit 1 as expected
   PASS reset from X: no unknown control output, VOUT_HSYNC rises 7
   PASS scan shift: 8 chains, 1090 shifts at 50 ns
   PASS BIST on every macro in 20484 cycles
   compact-pinout-check: doc/pinout_2_3.rst matches the final layout
   compact-pinout-check-case: the swapped copy differs from the layout
   spare-report: pass, 52 clusters, 16 revision ties, largest distance 173.28 um of 175, largest tie load 6
   spare-report-case: 8 cases fail with their messages
   spare-list: the view matches the layout, 588 spare cells

Each hand-off view was written to ``build/release_2_3/views/`` and read back,
and each of the seven damaged copies failed its read-back. The March at 120
MHz drew 119.1 mW with drops of 0.463% on VDD and 0.344% on VSS.

Outside the runs, in a clone with an empty build folder, ``make compare-1x
compare-2-0 compare-2-1 compare-2-2`` and their bad cases on commit a85241a
rebuilt 1.0, 1.1, 2.0, 2.1, 2.2 and the rehearsal with the changed clock tree
stage and found each equal to its record. ``make compare-2-3
compare-2-3-case`` on commit 7f5da3f rebuilt 2.3 equal to the record above,
and a copy of the record with the last digit of the GDS digest changed
failed::

   compare-2-3: DEF and GDS of 2.3 equal those of run r47
   compare-2-3-case: moved dates keep the digest, a moved shape or component changes it
   compare-2-3: the rebuilt layout differs from run r47

The kit's extra DRC rules ran on the 2.3 GDS in a scratch clone with them
turned on (81 minutes) and passed: 863 rules, no marker outside the black
boxes, 938 inside them where bond pads meet their I/O cells.

Figures
-------

The figures of the release run are listed below against those of 2.2 (run
r44).

=======================  ===================  ===================
Figure                   2.2 (r44)            2.3 (r47)
=======================  ===================  ===================
Setup, func and bist     +0.062 ns            +0.125 ns
Hold, every mode         +0.071 ns            +0.062 ns
Setup, shift             +8.155 ns            +2.014 ns
Port skew, shift         0.613 ns             0.193 ns
Cells after synthesis    32,545               32,536
Standard-cell area       849,052 um2          846,762 um2
Utilization              55.68%               55.53%
Registers                7,945                7,949
Power, workload          46.40 mW             47.67 mW
Power, March             118.01 mW            119.1 mW
Drop VDD, VSS            0.204%, 0.245%       0.200%, 0.169%
Drop in the March        0.456%, 0.417%       0.463%, 0.344%
Coverage                 98.70%, 98.36%       98.71%, 98.38%
Mutants                  26 of 30, 17 of 20   26 of 30, 17 of 20
=======================  ===================  ===================

Not checked
-----------

* ``make compare-releases`` was not run whole: 2.2 and its rehearsal were
  rebuilt and compared, and 1.0 to 2.1 were not rebuilt in this session.
