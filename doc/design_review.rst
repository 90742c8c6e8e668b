.. ==============================================================================
.. design_review.rst
.. Findings of the specification review and their fixes
.. ==============================================================================

==========================
Dolerite-WRP design review
==========================

1 Scope
=======

The design specification and the interface document were reviewed against
the requirements before design work, by working concrete cases through them:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. Each
finding was shown on a failing case, and the specification was fixed. A
finding is serious when the chip would fail in use or at sign-off, and minor
when a corner case or a written reason was wrong.

2 Findings
==========

The findings are listed below with the test or run that covers each. Bench
runs are named by their plusarg, and sign-off checks by their names.

===  ============================================  ========  ==================================  =========================
ID   Failing case                                  Severity  Fix                                 Covered by
===  ============================================  ========  ==================================  =========================
R1   LINE_LOAD counted cycles with a pixel         serious   LINE_LOAD counts the three-cycle    +test=workload (a
     waiting or in progress. A backlogged line of            frames in which a pixel was taken   backlogged line reads
     800 pixels read 3,004 or more per kpixel                or left waiting. A stall-free line  2,400)
     against the limit of 3,000, while a core                reads 2,400
     that stalls on an empty FIFO read far below
     it
R2   The last clear of a row waited for the next   serious   a pending clear is written in the   bank model,
     retire read of its bank, a line later. With             next phase 2 with or without a      +test=band_edges
     floor(dy) = -2 and dx = +48, a pixel of line            retire read
     R+11 added to row R's old sum at X = 798,
     and the late clear then wiped it
R3   0/0 in the divider gave white on the last     serious   weight sum 0 gives black (0, 0, 0)  +test=workload,
     rows of every frame, which the band leaves              in the specification and the        +test=band_edges
     without weight                                          reference model
R4   The eviction register left the compare when   minor     the eviction register stays         bank model,
     its write landed. The next pixel had read               visible until it is replaced        +test=compress
     the old word one cycle earlier, so a
     combined sum was lost on a folding mesh
R5   A two-stage SCK reset synchronizer released   serious   no SCK synchronizer. The frame      +test=resets, +test=spi
     only at the second SCK edge of the first                logic is reset by RST_N low or
     frame after RST_N, so that frame was two                SPI_CS_N high
     bits short and its write was lost or
     misplaced
R6   A BIST start 480 cycles after reset was       serious   one owner of the macros. BIST       +test=guards
     accepted during the clear sweep and changed             starts only with READY = 1,
     BIST_EN while the sweep wrote. WARP_EN, mesh            WARP_EN = 0 and the pipeline idle,
     writes and SOFT_RESET during BIST were                  and the other writes are refused
     accepted                                                and flagged
R7   BIST left the mesh at its last background,    serious   BIST clears MESH_VALID, WARP_EN is  +test=bist
     so every pixel fell outside the band and the            refused without it, and MESH_RANGE
     display went blank with FAULT_N high                    drives FAULT_N
R8   A push-pull SPI_MISO fought other slaves on   minor     tri-state pad, enabled only while   +test=spi
     a shared bus while SPI_CS_N was high                    SPI_CS_N is low
R9   The mesh macro decodes nine address bits, so  minor     A_BIST_MEN of the mesh macro held   +test=bist on RTL and the
     broadcast addresses 1023 to 512 wrote words             low for addresses of 512 and above  final netlist
     511 to 0 early and failed a good macro
R10  19 video pads and 4 supplies made 23 pads on  serious   22 pads on the west, north and      ``make check-floorplan``
     the west and east sides of a package with 22            east, 15 on the south, one I/O
     leads a side                                            supply moved from each of west and
                                                             east
R11  The 10 pF board load exceeds the output       serious   PAD pins held to their tables,      electrical in every mode
     pads' Liberty limits (2.1 pF slow, 6.5 pF               which reach 15 pF, with the load
     fast, 1.2 ns slew) on all 29 outputs                    kept at 10 pF
R12  Edge strips, two macro columns and a 300 um   serious   columns flush with the core edges,  ``make check-floorplan``,
     spine needed 1,889 um of a 1,884 um core,               video wiring in the ring gap,       placement runs
     and a 200 um north band left 9 um beside the            north band of at least 230 um. The
     mesh SRAM                                               arrangement needs 1,820 um
R13  The reason given for the MISO launch edge     minor     the reason counts the whole path,   slack (SPI_MISO port
     counted only the output pad (4.1 to 4.2 ns),            about 5.6 ns. The rising launch     budget in func and bist)
     which fits the 5 ns of a falling-edge launch            stands
R14  A frame cut short by an early VSYNC left its  serious   output FIFO words carry a           +test=abort
     rows in the banks and its pixels in the                 start-of-frame flag, the output
     output FIFO, so the next frame was corrupted            side discards words until it, and
     and sent at the wrong rows                              the banks are cleared during lines
                                                             0 and 1 of the new frame
R15  SPI reads were to be ignored during the       serious   frames are ignored only while       +test=bist_fault,
     clear sweep. A host polling after a failed              RST_N is low. Reads are always      +test=guards, netlist
     BIST then read zeros and took the run for a             answered, and only the listed       BIST with each macro
     pass                                                    writes are refused and flagged      stuck
R16  The static drop was to be checked with video  serious   the BIST activity is recorded as    ir with both activities
     activity only, while the BIST accesses the              well, and the drop is checked       (run r21)
     SRAMs about three times as often                        against 3% per rail with both.
                                                             It is 0.372% in the March
R17  Color sums saturated before the weight sum,   serious   a contribution is dropped when the  +test=compress
     so compressed areas, where many input pixels            weight sum is above 192, and no
     meet in one output pixel, turned dark                   lane can overflow
R18  VIN_VSYNC rising at the first line start      serious   the VSYNC clear of rows_done_q      +test=fifo (run r24)
     after row 479, with DE ending at the line               wins over its set at the end of
     end, sets rows_done_q with the new frame,               row 479
     and its rows are misplaced
R19  When the PCLK_IN side leaves reset between    minor     a VSYNC edge sampled at the first   +test=first_frame at a
     the first line start and the first VSYNC                line start after reset is kept.     40 ns PCLK_IN period
     rise, VOUT_VSYNC does not rise for that                 The interface document states the   (run r24)
     frame                                                   first output frame after each
                                                             reset
===  ============================================  ========  ==================================  =========================

3 Frame counter change
======================

The change of release 1.1 (FRAME_COUNT at 0x0A and a new ID, made as an ECO
on the signed-off database of 1.0) was reviewed the same way before its RTL
patch was written. R20 to R24 were found on the plan of the change. R25 to
R31 were found by a review of the changed interface document alone, by a
reviewer who had no part in the change. That review also found the case of
R22 again, with four more failing sequences. The findings are listed below.

===  ============================================  ========  ==================================  =========================
ID   Failing case                                  Severity  Fix                                 Covered by
===  ============================================  ========  ==================================  =========================
R20  The netlist BIST bench and the four-state     serious   patched copies of both benches in   both checks on the ECO
     reset bench stop unless ID reads                        eco/frame_count/, the reset bench   netlist, and their bad
     0x5752_0001, so both fail on the ECO                    reading 0x0A too, and its bad case  cases failing there
     netlist. The reset bench reads only 0x00 to             applied to the patched RTL
     0x09
R21  The pinout lists the chain lengths (983 and   serious   the 1.0 pinout keeps its check on   eco-pinout-check in
     984), which the new flip-flops change, and              the 1.0 layout. A 1.1 pinout is     make signoff
     its check reads the 1.0 placement                       generated from the ECO layout
R22  With the toggle and its synchronizer on the   serious   the toggle takes RST_N alone        SOFT_RESET checks of
     video reset, a SOFT_RESET two or three core             through u_rst_frame, and the count  the bench (within the
     cycles after a VOUT_VSYNC rise loses the                and its receiver take the core      crossing latency, and
     pulse. With only the receiver kept, a                   reset of RST_N                      after an odd count)
     SOFT_RESET after an odd number of frames
     counts a pulse that never came
R23  A binary PCLK_IN count read into the          serious   the count lives in the CORE_CLK     sign-off crossings
     register file under an unverified scheme                domain, fed by the toggle through
     reads 0x0100 while it steps from 0x0101 to              sync_2ff, with a synchronizer
     0x0102                                                  entry
R24  Output frames come at most once per input     serious   a write loads the count             bench checks of a write
     line, so bit 10 takes 22 s of simulation                                                    of 65,535 and one frame,
     and the wrap 1,400 s, and mutants there                                                     and of each upper bit
     cannot be killed
R25  An asynchronous reset just after the edge     medium    the counted event is the PCLK_IN    SOFT_RESET check within
     that sets VOUT_VSYNC leaves a runt pulse at             edge that sets VOUT_VSYNC. A pulse  the crossing latency
     the pin, and "started at the pin" cannot be             cut short by a reset still counts
     decided
R26  "Every rise counts once" contradicts a        minor     the count is the value written      read and write checks
     write that lands with an increment, which               plus the increments that land       that meet an increment
     wins                                                    after the write
R27  A read in the first core cycle after RST_N    minor     the first SPI read served after     first read after each
     cannot come from the pins, since SPI_CS_N               RST_N returns 0                     reset in the bench
     falls at least 55 ns later
R28  Section 1 of the interface document said      minor     the text names the scan chains as   document
     only registers differ, and took the chain               a difference, from the stitched
     lengths from a pinout that holds none                   netlist of 1.1
R29  A write or read exactly 100 ns before a rise  minor     the lower latency bound is 10 ns,   read and write checks
     met an increment at 0 ns in one cycle, which            and the windows are stated from it  that meet an increment
     the windows did not allow for
R30  Two equal reads do not mean a frozen picture  minor     the rule holds only with no RST_N,  document (a limit of
     across an RST_N, a write or 65,536 frames               no write and fewer than 65,536      use)
                                                             frames between the reads
R31  A register between the edge detect and the    minor     the design specification fixes the  latency check of the
     count would make the latest increment 45 ns             enable path and derives 15 to 36    bench (a read 40 ns
     after the pin, past the stated 40 ns                    ns (section 12)                     after a rise)
===  ============================================  ========  ==================================  =========================

The review of the changed text also noted older statements outside the
change: section 10 of the interface document gives lines 0 and 1 for the
bank clear after an abort where section 4.4 gives line 0, and it does not
state whether a VIN_VSYNC that is already high when the PCLK_IN side is
released starts a frame. They are listed in section 6.

4 Compact die
=============

The plan of release 2.0 (the function of 1.1 laid out anew on the smallest
square die that holds 56% utilization) was reviewed in the same way before
work on it began. The findings are listed below.

===  ============================================  ========  ==================================  =========================
ID   Failing case                                  Severity  Fix                                 Covered by
===  ============================================  ========  ==================================  =========================
R32  A utilization band of 55.5% to 56.0% is       serious   56.0% stays the failing ceiling,    first-route record and
     3.5 um of core side, less than one row,                 the floor is a reported figure,     the floorplan check of
     while the routed cell area moved by 2,000               the outline comes from a route on   the routed 2.0 DEF
     to 20,600 um2 between runs on one outline,              a candidate near the final core,
     so a failing band would fail at random                  and a second miss is listed
R33  A floor of 55.5% in the floorplan check       serious   the limits are settings, and the    CI, and the checks of 1.0
     fails CI, which reads the placed layout at              floor applies only to the routed    and 1.1
     about 50%, and the checks of 1.0 and 1.1                2.0 DEF
     at 54%
R34  A 2.0 build and a 1.x build started side by   serious   2.0 has its own patched copy and    the release run
     side both recreate the patched copy, which              views folder under build/compact
     the copy rule deletes first, and both write
     build/views
R35  A correlation fix in the flow's route stage   medium    2.0-only settings, the bond-pad     compare-1x after each
     reroutes 1.0 and changes its hold repair,               gap named as a known cause, and     change to a shared script
     so its DEF no longer equals that of r33                 1.0 and 1.1 compared with r33 and
                                                             r35 after each shared change
R36  A first route, a derived outline with         medium    three landings, and 1.x compared    the landings
     sign-off, a correlation fix and a release               by DEF and GDS in the release run
     run beside a sign-off of 1.x take about 6.8
     hours, past one session
R37  A first draft let the die follow a            serious   the die stays square, and the       die figures of the 2.0
     non-square core, against the square die of              core's difference goes into the     record
     the requirements                                        core ring clearance
===  ============================================  ========  ==================================  =========================

5 Second speed grade
====================

The plan of release 2.1 (the die of 2.0 closed with CORE_CLK at 120 MHz) was
reviewed in the same way before work on it began. The findings are listed
below.

===  ============================================  ========  ==================================  =========================
ID   Failing case                                  Severity  Fix                                 Covered by
===  ============================================  ========  ==================================  =========================
R38  The sign-off modes sit in the shared common   serious   the released modes move to a file   2.1 timing at 8.333 ns
     file, and included files add up, so 2.1                 of their own, 2.1 has its own       in func and bist, the
     cannot set a period in its modes. Synthesis,            modes with CORE_PERIOD = 8.333,     func SDC view, a case
     flow, early check and views would fall back             which reaches synthesis, flow,      without the variable
     to 10 ns while the bench runs at 8.333 ns               early check and views from 2.1's    failing the goal, 2.0
                                                             settings alone                      still at 10 ns
R39  2.0 has no recorded digest, and a shared      serious   2.0 rebuilt at its tag with its     compare-releases after
     layout variant either leaks 2.1 settings                digests committed (run r39), the    each shared change, the
     into 2.0 or drops the extraction fix of run             2.0 die and extraction settings     2.1 correlation table
     r37                                                     read by both builds, 2.1's own
                                                             under its own variant
R40  Every family under 1.667 ns at 10 ns fails    serious   2.0 timed at 8.333 ns in sign-off   run r39, the 2.1
     at 8.333 ns, the compare-and-add cannot take            first, failing endpoints listed     sign-off
     a stage, and a placed report with ideal                 by family, RTL decided only from a
     clocks would call for RTL changes                       routed layout, early SRAM clock
                                                             planned from the start
R41  56.0% leaves 4,311 um2 over 2.0's cells and   medium    2.0's synthesis tried first, area   area by stage beside
     the flow has no area recovery                           by stage against 2.0, recovery in   2.0's, the floorplan
                                                             a 2.1-only step if needed           check of the routed 2.1
R42  A third placement and a bench at 8.333 ns     medium    2.1's placement and checks take     CI on a clean clone
     would take CI past 20 minutes                           the place of 2.0's, the patched
                                                             bench runs once, at 8.333 ns
===  ============================================  ========  ==================================  =========================

6 Spare cells and metal revision
================================

The plan of release 2.2 (the 120 MHz die laid out anew with spare cells and
a REVISION field set by metal) was reviewed in the same way before work on
it began. The findings are listed below.

===  ============================================  ========  ==================================  =========================
ID   Failing case                                  Severity  Fix                                 Covered by
===  ============================================  ========  ==================================  =========================
R43  A 150 um rule needs about 55 clusters, not    serious   cluster, count and rule derived     the spare report's
     40, and 55 full clusters put the chip at                together from the regions (design   distance figure, the
     56.16%, over the ceiling                                specification section 17.2): 52     floorplan check of the
                                                             half clusters at 175 um, since 150  routed 2.2 layout
                                                             um takes 74; cut back to 8,514 um2
                                                             after a first route at 56.07%
R44  Spares entered as scan cells are skipped by   serious   spare flops enter as                the spare report on the
     the scan swap, so stitching stops on their              sg13g2_dfrbp_1; spares and their    stitched base, the scan
     tied scan enable. Without don't touch the               nets are marked don't touch before  shift simulation, the
     tie repair replaces every cluster tie, and              tie repair, and the mark is lifted  rehearsal
     with it set early the stitch, restitch and              on spare flops while the chains
     ECO reconnections are refused                           are stitched and the trees built,
                                                             and by the ECO stage on the pins
                                                             it changes
R45  One tie cell a side drives 24 or more loads   medium    three tie cells a half cluster, 8   sign-off's electrical
     against the kit's 8, so sign-off's                      loads at most each                  check, the spare
     electrical check fails on don't-touch nets                                                  report's tie-load case
     that the flow's reports skip
R46  The report's rule of tied inputs and open     medium    each spare pin has its own          the spare report on the
     outputs fails on every stitched spare flop,             expected state; an SCK spare flop   2.2 base and its bad
     and the SCK logic has no spare flop of its              in the cluster by the SPI slave     cases
     domain
R47  Coverage holds a module of kit cells to       medium    the revision module is left out     coverage and the bench
     points that tied cells never reach, and the             of coverage with its reason (the    in CI and in 2.2's
     benches expect ID 0x5752_0101                           spare module has no line or branch  sign-off
                                                             point); the bench, reset and BIST
                                                             netlist benches expect 0x5752_0201
                                                             in 2.2's own patches
===  ============================================  ========  ==================================  =========================

7 Active-low syncs by metal
===========================

The plan of release 2.3 (CTRL.SYNC_INV made as a metal-only ECO on the routed
2.2 database) was reviewed in the same way before work on it began. The
findings are listed below.

===  ============================================  ========  ==================================  =========================
ID   Failing case                                  Severity  Fix                                 Covered by
===  ============================================  ========  ==================================  =========================
R48  SOFT_RESET cleared the output registers and   medium    the two stages take rst_core_n      the bench's SOFT_RESET,
     the synchronizer stages alike, so an active-            (RST_N alone), never SOFT_RESET.    RST_N and PCLK_IN-side
     low panel saw both syncs at their active                Release is safe because the         reset cases, the reset
     level for the whole reset                               register and both stages are 0,     simulation of the 2.3
                                                             and the reset crossing has its own  netlist
                                                             entry
R49  Every CTRL write writes bit 3, so the         medium    read-modify-write of CTRL, stated   the bench's WARP_EN case,
     WARP_EN write of the bring-up cleared                   once in the interface document      the bring-up and the
     SYNC_INV on a running panel                             (section 6.2) and used in the       netlist BIST run with
                                                             bring-up and BIST sequences         SYNC_INV at 1
R50  Coverage and mutants would count the unused   medium,   the spare module holds kit-cell     coverage and mutants on
     spare cells                                   not a     instances alone, with no line or    2.3's copy
                                                   fault as  branch point, so 2.2's exclusion
                                                   stated    of the revision module stands with
                                                             its reason
===  ============================================  ========  ==================================  =========================

8 Port faults of release 2.3
============================

The RTL of release 2.3, before its release, was checked case by case against
the interface document. The faults below were found, each with a legal input.
They stood in every earlier release, and release 2.3 mends them and is laid
out anew (design specification, section 18).

===  ============================================  ========  ==================================  =========================
ID   Failing case                                  Severity  Fix                                 Covered by
===  ============================================  ========  ==================================  =========================
R51  An SPI frame in progress across an RST_N      serious   the arm register holds the frame    the bench's SPI case of a
     pulse writes: the frame logic was released              logic after RST_N until SPI_CS_N    write frame across RST_N,
     as RST_N rose with SPI_CS_N low, and the                has been high, and the RST_N        the crossing entry and
     next SCK edge counted as edge 1                         removal reason and crossing entry   the timing of the 2.3
                                                             state what then holds               layout
R52  MESH_VALID stayed 0 after a load in order     serious   a MESH_ADDR write of the address    the bench's row-by-row
     that rewrote MESH_ADDR with the address it              held and a refused MESH_DATA write  load and the load across
     held, or that had a refused word                        keep the load's order               a SOFT_RESET
R53  DROP_COUNT missed the pixels of an open       medium    open-frame pixels and line starts   the bench's BIST start in
     bypassed frame while READY was 0                        count while READY is 0              a bypassed frame
R54  FRAME_ERROR after the least blanking when     medium    a line start at row 479's DE fall   the bench's raster with
     the DE bursts end on the last cycle of the              counts as the first blank line      DE to the end of each line
     line
===  ============================================  ========  ==================================  =========================

9 Open items
============

R1 to R30 and R32 to R37 are fixed and covered by the tests and runs listed. R18 and R19
were found on the built design of 1.0 and fixed in its RTL, and that chip was
laid out again and signed off (runs r30 and r33). R38 to R42 are fixed in
release 2.1 and covered by runs r39 to r41 and by CI. R43 to R47 are fixed in
release 2.2 and covered by runs r42 to r44 and by CI, with R43's fix a rule
of 175 um in place of the 150 um of the plan (design specification, section
17.2). R48 to R54 are fixed in release 2.3 and covered by its bench, run r47
and CI. The items below are open.

* R31 is covered only loosely. The SPI capture hides most of the count's
  latency at the pins, so the bench passes a copy of the RTL with three extra
  core cycles before the count and fails one with eight (run r34).
* No section of the interface document states whether a VIN_VSYNC that is
  already high when the PCLK_IN side is released starts a frame.
* The plan's SPI fence holds the SCK registers, but the scan swap replaces
  each register with a new instance, which leaves the fence's group. In every
  release the fence holds only the SCK mux, the SPI_MISO inverter and the SCK
  tree buffers, and the SCK registers stand by the register file (found on the
  2.2 layout, run r42). The SPI port timing passes in every mode. In release
  2.3 the SPI frame arm register, a scan flip-flop from the netlist on, stays
  in the fence, so the SCK tree runs the length of the spine. Its test clock
  in shift is balanced against CORE_CLK by the clock tree stage instead (run
  r47).
