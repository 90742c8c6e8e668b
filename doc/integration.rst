.. ==============================================================================
.. integration.rst
.. Board and package integration notes of Dolerite-WRP
.. ==============================================================================

==============================
Dolerite-WRP integration notes
==============================

1 Design
========

Dolerite-WRP is a head-up display warp controller in IHP SG13G2. It sits
between the parallel RGB output of an instrument-cluster SoC and an 800x480
TFT panel, and sends each frame out pre-distorted by a correction mesh that
the host loads over SPI. The die is 2,676 um square with 81 pads for an
88-lead QFN. The pad and lead list is given in the pad list and pinout
document, and the pins and registers in the pin and register interface
document. This document gives what the board and the package must provide.

This document covers releases 1.0 to 2.3. Release 1.1 adds the FRAME_COUNT
register and a new ID to release 1.0 (pin and register interface, section 1).
The pins, supplies, pin timing, loads and modes are the same in both releases,
and so is everything that the board and the package must provide. The scan
chain lengths differ, as section 7 gives. The figures come from the sign-off
run of release 1.1 (run r35), unless a later release is named. Those of
release 1.0 (run r33) are given beside them where they differ. The later
releases are described below.

Release 2.0 is the design of release 1.1 laid out anew on a die of 2,669 um
square. Its pins, registers, pin timing and modes are those of 1.1, and its
ID register also reads 0x5752_0101, so software cannot tell the two dies
apart. The package marking tells them apart, and so does the die size, which
can be measured on an X-ray of the package. The bond pads of 2.0 stand 105 um
from the die edge as on 1.x, at a pitch of 91 um along the west, north and
east sides (1.x: 92 um) and 131 um along the south side (1.x: 132 um), so each
die needs its own bond program. The pad order and leads are the same,
as the 2.0 pad list and pinout gives with its bond pad centres. The scan chains
of 2.0 hold 986 or 987 flip-flops each.

Release 2.1 is the die of 2.0 closed for CORE_CLK at 120 MHz (a period of
8.333 ns) in the functional and BIST modes. Only the layout inside the core is
new. Pins, pads, die, bond pads, package, pinout, registers and ID
(0x5752_0101) are those of 2.0, so a board made for 2.0 takes 2.1 unchanged,
and software cannot tell them apart. One die serves two speed grades, 100 MHz
and 120 MHz, which test screening sorts and the package marking tells apart.
A die of the 120 MHz grade also meets every target at 100 MHz. Every setup
check gains 1.667 ns at 10 ns, the crossing, RST_N and FAULT_N bounds and the
SCAN_EN budget follow the core period and so grow with it, and no hold check
depends on the period. PCLK_IN, SCK and the 20 MHz scan shift are the same in
both grades. The throughput of at most 3,000 core cycles per 1,000 pixels is
40 Mpixel/s at 120 MHz.

Release 2.2 is the 120 MHz die of 2.1 laid out anew with 52 spare cell
clusters and a REVISION field set by metal, so that a fix after tape-out can
be made by a change of the metal and via masks alone. Pins, pads, die, bond
pads, package, pin timing, loads and registers are those of 2.1, and a board
made for 2.1 takes 2.2 unchanged. ID reads 0x5752_0201, so software can tell
2.2 from 2.0 and 2.1. Its scan chains hold 993 or 994 flip-flops, as its own
pad list and pinout gives.

Release 2.3 is the die of 2.2, with its spare clusters, laid out anew. It adds
CTRL.SYNC_INV for panels that take active-low syncs, and mends four faults of
the earlier releases at the SPI, mesh load, drop count and frame error (the
interface document, section 1). Every mask is new. Pins, pads, die, bond pads,
package, pin timing, loads and the register map are those of 2.2 with
CTRL.SYNC_INV added, and a board made for 2.2 takes 2.3 unchanged. ID reads
0x5752_0301. Its scan chain lengths are given in its own pad list and pinout.

2 Supplies
==========

2.1 Supply pads
---------------

The chip has a core supply and an I/O supply, each with four supply and four
ground pads, as listed below. Every pad of a net must be bonded, because the
static drop was computed with current entering at all four pads of each rail.

=======  ============  ====================  ====================================
Net      Use           Voltage (slow, typ,   Leads
                       fast corner)
=======  ============  ====================  ====================================
VDD      core supply   1.08, 1.20, 1.32 V    16 (west), 32 (south), 51 (east),
                                             79 (north)
VSS      core ground   0 V                   10 (west), 35 (south), 57 (east),
                                             76 (north)
IOVDD    I/O supply    3.0, 3.3, 3.6 V       5 (west), 26 and 40 (south),
                                             78 (north)
IOVSS    I/O ground    0 V                   27 and 41 (south), 62 (east),
                                             77 (north)
=======  ============  ====================  ====================================

The core ring on TopMetal1 and TopMetal2 joins the four VDD and the four VSS
pads, and the grid over the core is fed from it. The I/O supplies run in the
pad ring only. No power sequence between VDD and IOVDD was analysed.

2.2 Power
---------

The power is computed at the typical corner (1.20 V, 25 C) from the activity
of two simulations of the routed chip, as listed below. The SRAM figures come
from the macros' Liberty views, and the activity from a simulation without
cell delays, which leaves out glitches. All figures are therefore estimates.

==============  ==================  ==================
Part            Video workload      March window
==============  ==================  ==================
Total           42.37 mW (42.24)    100.03 mW (93.60)
Clock network   9.59 mW (9.55)      8.92 mW (7.78)
SRAMs           5.12 mW (5.12)      65.63 mW (65.63)
Pad cells       6.84 mW (6.84)      4.12 mW (0.22)
Leakage         0.02 mW (0.02)      0.02 mW (0.02)
==============  ==================  ==================

The figures in parentheses are those of release 1.0 (run r33). The March
window of 1.1 draws 6.4 mW more, most of it in the pad cells, because the
BIST run of the 1.1 bench sends a frame while the March runs, to check that
the frame is ignored and counted, so the output pads switch in the window.

The video workload sends 800x480 frames at the full input rate, 15.5 ms of
simulated time. The March window counts the memory BIST alone, from the start
write to BIST_DONE, in which every SRAM is accessed in every cycle. It lasts
about 217 us, so a board supply must carry the March power for that long
whenever the host starts a BIST run.

2.3 Static drop
---------------

The static drop of each core rail, with ideal supplies at the pads, is listed
below. The limit is 3% of the supply.

========  ================  ================
Rail      Video workload    March window
========  ================  ================
VDD       0.171% (0.170%)   0.387% (0.378%)
VSS       0.166% (0.165%)   0.298% (0.294%)
========  ================  ================

The pads' own current, the IOVDD and IOVSS rails, the package and bond wire
resistance and the dynamic drop were not analysed.

2.4 Power and drop of release 2.0
---------------------------------

The power and static drop of the 2.0 layout, computed in the same way from
the same simulations, are listed below (run r37). They are estimates, as for
1.x.

==============  ==================  ==================
Figure          Video workload      March window
==============  ==================  ==================
Total           43.34 mW            100.89 mW
Clock network   10.58 mW            9.88 mW
SRAMs           5.12 mW             65.62 mW
Pad cells       6.84 mW             4.12 mW
Leakage         0.02 mW             0.02 mW
VDD drop        0.166%              0.381%
VSS drop        0.182%              0.326%
==============  ==================  ==================

The clock network of 2.0 draws 10.58 mW on the workload, against 9.59 mW for
1.1, on a clock tree that was built anew. The cause of the difference was not
analysed.

2.5 Power and drop of release 2.1
---------------------------------

The power and static drop of the 2.1 layout with CORE_CLK at 120 MHz,
computed in the same way, are listed below (run r40). They are estimates, as
for 1.x and 2.0. The video workload is the same, so the pixel rate does not
change, and the clock network and registers draw more at the higher core
clock. The March runs a fifth faster and draws about a fifth more.

==============  ==================  ==================
Figure          Video workload      March window
==============  ==================  ==================
Total           47.06 mW            118.56 mW
Clock network   11.65 mW            10.81 mW
SRAMs           4.43 mW             78.13 mW
Pad cells       6.85 mW             4.13 mW
Leakage         0.02 mW             0.02 mW
VDD drop        0.199%              0.462%
VSS drop        0.168%              0.352%
==============  ==================  ==================

3 Clocks
========

The three clocks are asynchronous to each other and may start in any order.
Only rising edges clock the logic. PCLK_OUT is PCLK_IN inverted, so the video
output window of section 5 assumes the 50% duty cycle of PCLK_IN at which it
was timed. The requirements are listed below.

========  ================  ============================================
Clock     Frequency         Requirement
========  ================  ============================================
CORE_CLK  100 MHz           period at least 10 ns, 50% duty cycle. In
                            scan test 20 MHz
PCLK_IN   33 MHz at most    free running while video is sent, 50% duty
                            cycle. It may stop, as section 9.1 of the
                            pin and register interface describes
SCK       10 MHz at most    SPI mode 0, may stop between frames
========  ================  ============================================

The timing allows 0.3 ns of setup and 0.05 ns of hold uncertainty on every
clock, which must cover the board clocks' jitter.

4 Reset
=======

4.1 Power-on sequence
---------------------

The sequence after power-on is listed below. The clocks may run during reset
but need not.

====  =========================================================================
Step  Action
====  =========================================================================
1     Hold RST_N low for at least 100 ns with both supplies up.
2     Start CORE_CLK. Raise RST_N. The core is released on the second CORE_CLK
      rising edge and starts the clear sweep of the banks.
3     The first SPI frame may start 55 ns after RST_N rises. Poll STATUS until
      READY = 1, at the CORE_CLK edge that the pin and register interface
      gives in section 9.1 (about 8.4 us at 120 MHz).
4     Load the mesh over SPI, then set CTRL.WARP_EN. Video may be sent at any
      time and is taken from the first frame whose VIN_VSYNC is sampled after
      the PCLK_IN side is released.
====  =========================================================================

A panel that takes active-low syncs needs release 2.3 and CTRL.SYNC_INV. Its
sequence is listed below. RST_N leaves the sync pins low, which such a panel
reads as active, so the panel is enabled only after step 3.

====  =========================================================================
Step  Action
====  =========================================================================
1     Steps 1 to 3 above. Read ID and check 0x5752_0301.
2     Write CTRL = 0x0000_0008 (SYNC_INV = 1, WARP_EN = 0). The write is served
      also while READY = 0.
3     Read CTRL and check 0x0000_0008. Both sync pins are high from the third
      PCLK_IN cycle after the write lands. Enable the panel.
4     Load the mesh, then write CTRL = 0x0000_0009 to set WARP_EN.
====  =========================================================================

Every later CTRL write keeps bit 3 set (read-modify-write of CTRL): 0x0000_0008
to clear WARP_EN, 0x0000_000A for SOFT_RESET and 0x0000_000C for BIST_START.
A write with bit 3 clear makes both syncs active high again within 3 PCLK_IN
cycles. SOFT_RESET and BIST keep SYNC_INV, and the sync pins stay at the
panel's inactive level while the PCLK_IN side is in reset.

4.2 Resets of one domain
------------------------

Each reset source can act alone. Their effects are listed below and given in
full in section 9 of the pin and register interface.

=================  ============================================================
Reset              Effect alone
=================  ============================================================
RST_N              resets every domain. Video outputs are 0, FAULT_N is 1, a
                   BIST run stops, and SPI frames are ignored while it is low.
                   PCLK_OUT keeps following PCLK_IN
CTRL.SOFT_RESET    resets the video path in both clock domains and clears the
                   banks. Registers, the mesh and sticky bits are kept, and
                   output resumes with the next frame
SPI_CS_N high      resets the SPI frame logic only. A write that reached its
                   last bit is kept
PCLK_IN stopped    no reset. The core, registers, SPI and BIST run on, and a
                   frame in progress continues when PCLK_IN restarts
=================  ============================================================

5 Pin timing and loads
======================

The timing at the pins is listed below by interface. It holds at the slow
corner with the loads in the last column, and was signed off at all three
corners.

==========  =========  ================================================  =======
Interface   Reference  Timing at the pins                                Load
==========  =========  ================================================  =======
Video in    PCLK_IN    VIN_* change 2 ns to 11 ns after PCLK_IN rises    none
Video out   PCLK_OUT   VOUT_* valid from 8 ns before to 4 ns after       10 pF
                       PCLK_OUT rises
PCLK_OUT    PCLK_IN    PCLK_IN inverted                                  10 pF
SPI in      SCK        SPI_CS_N and SPI_MOSI change 0 ns to 45 ns after  none
                       SCK rises
SPI_MISO    SCK        valid within 55 ns after SCK rises at 10 MHz,     8 pF
                       driven only while SPI_CS_N is low
FAULT_N     none       follows the fault bits within 3 core cycles       10 pF
RST_N       none       asynchronous, low for at least 100 ns             none
==========  =========  ================================================  =======

SPI_MISO uses the kit's tri-state pad, whose delay tables end at 10 pF. Its
bond pad adds about 0.25 pF, so the board must keep its load at 8 pF or less.
The other outputs use the 16 mA output pad, characterized up to 15 pF. The
board loads exceed the pads' Liberty limit of 2.1 pF at the slow corner, and
the timing rests on the delay tables, which reach them. Each input is
driven in the timing by the equivalent of a strong buffer (sg13g2_buf_4).

6 Modes
=======

The board holds the test pins as listed below. The memory BIST runs in
functional mode and is started over SPI, so the board sees no mode of its own
for it.

==========  =========  =======  ======  ==========================================
Mode        TEST_MODE  SCAN_EN  RST_N   Clocks
==========  =========  =======  ======  ==========================================
Functional  0          0        high    CORE_CLK 100 MHz, PCLK_IN, SCK
BIST        0          0        high    as functional, started by CTRL.BIST_START
Scan shift  1          1        high    CORE_CLK 20 MHz, PCLK_IN and SCK unused
Capture     1          0        high    CORE_CLK 20 MHz
==========  =========  =======  ======  ==========================================

TEST_MODE and SCAN_EN must be tied low on the application board. Under
TEST_MODE the pins below change function, and the other pins are not
specified.

=============  ===================================================
Pin            Function under TEST_MODE
=============  ===================================================
VIN_RGB[7:0]   scan inputs of chains 7 to 0
VOUT_RGB[7:0]  scan outputs of chains 7 to 0
SCAN_EN        1 shifts, 0 captures
CORE_CLK       clock of every flip-flop, 20 MHz
PCLK_IN, SCK   unused, CORE_CLK replaces them inside the chip
PCLK_OUT       CORE_CLK inverted
RST_N          asynchronous reset of every flip-flop, without a
               synchronizer
=============  ===================================================

7 Scan test
===========

Eight chains hold the 7,893 flip-flops of release 1.1, as listed below. In
release 1.0 they held 7,871, with 983 in chain 0 and 984 in each of the
others. The leads of the scan pins are given in the pad list and pinout of
each release.

=====  ===========  ============  ==========
Chain  Scan in      Scan out      Flip-flops
=====  ===========  ============  ==========
0      VIN_RGB[0]   VOUT_RGB[0]   983
1-3    VIN_RGB[i]   VOUT_RGB[i]   984 each
4      VIN_RGB[4]   VOUT_RGB[4]   999
5      VIN_RGB[5]   VOUT_RGB[5]   987
6      VIN_RGB[6]   VOUT_RGB[6]   984
7      VIN_RGB[7]   VOUT_RGB[7]   988
=====  ===========  ============  ==========

Release 2.2 holds 7,945 flip-flops, 52 of them spares, in chains of 993
flip-flops (chains 0 to 6) and 994 (chain 7). The spare flip-flops shift like
every other, since a metal ECO that uses one must not need a new chain.

The tester shifts at 20 MHz. It drives the inputs 0 ns to 10 ns after
CORE_CLK rises and strobes the outputs 10 ns before the next rising edge,
with the loads of section 5. The longest chain loads in 999 cycles (50.0
us). RST_N
must stay high while the chains shift. The chain order is written by the
layout into its chain report, and the scan shift simulation of the final
netlist checks every chain.

8 Metal-only ECOs on release 2.2
================================

A fix to release 2.2 after tape-out is made with the spare cells, so that
only metal and via masks change. The rehearsal of section 8.2 is the
template, and its targets are those of ``tools/metal_eco.mk``.

8.1 Making an ECO
-----------------

The steps below make one.

1. Write the change as a patch of its own in a folder under ``eco/``, on the
   copy of 2.2 (after the patches of ``eco/frame_count/`` and ``eco/spare/``),
   with patches of the bench and of the project's benches where what they
   expect changes. The patched copy is synthesized with the unchanged script
   for sign-off's equivalence check.
2. Choose the spares from the spare list view of 2.2
   (``build/spare/views/dolerite_wrp_spares.txt``, written by ``make
   spare-list``), which gives each spare cell's place, clock domain and free
   pins, and from the spare report, which gives the distances.
3. Write the ECO file: one line a pin, ``INSTANCE PIN NET`` or ``INSTANCE PIN
   -``. Pins of spare cells and revision ties may move to any existing net,
   and a functional cell's input only to a net that a spare or tie output
   drives after the change.
4. Copy the rehearsal's targets and its sign-off configuration with the new
   folder, ECO file and patches. Its ``[frozen]`` table keeps the base
   layers, ports, pins, pin order, outline and clock tree of 2.2, names the
   layers whose wires may change and excepts the nets that the file
   reconnects. The goal on rerouted nets is the stage's own estimate.
5. Build and sign off: the ECO stage, its GDS and the synthesis of its copy,
   then the sign-off run. The stage report lists the layers whose wires
   changed, which are the masks to make.

A change that needs a cell of a kind that no cluster holds within reach, or
more cells than the clusters nearby hold, cannot be made in metal alone.

8.2 Rehearsal
-------------

The rehearsal changes REVISION from 0x02 to 0xFD, a value that no release
carries, on the 2.2 database (run r43). Its ECO file swaps the nets of each
bit's two ties, so every one of the 16 tie cells changes its connection, and
ID then reads 0x5752_FD01. Its figures are listed below.

===========================  =============================================
Figure                       Rehearsal
===========================  =============================================
Cells added, removed,        0, 0, 0, 0
moved, resized
Nets rerouted                11: the 8 revision nets with a load, and 3
                             neighbours whose vias or wires the router
                             moved (estimate 16)
Layers changed               Metal1, Via1, Metal2, Via2, Metal3
Layers held to 2.2           base layers, Via3 and every layer above
Timing                       that of 2.2: setup +0.062 ns, hold +0.071 ns
===========================  =============================================

A board sees the rehearsal as 2.2 with another ID. It is not a release, and
no die carries it.

9 Not checked
=============

The items below were not checked, and the board or package must allow for
them.

* The kit's extra DRC rules were run on the release 1.0 GDS only, outside
  sign-off (run r33), and not on the release 1.1 GDS. DRC and LVS see the
  SRAMs and the pads as black boxes.
* The coupling of the Metal2 fill is not in the sign-off timing, which
  extracts the layout before the fill.
* The IOVDD and IOVSS rails, the pads' own current, the dynamic drop and
  simultaneous switching of the 29 output pads were not analysed.
* Package and bond wire parasitics are not in the timing. The board loads are
  lumped capacitances at the pins.
* ESD, latch-up, power sequencing and thermal behaviour were not analysed.
* The timing model of the hand-off views covers functional mode only.
