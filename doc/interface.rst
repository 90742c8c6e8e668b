.. ==============================================================================
.. interface.rst
.. Pins, registers and reset behaviour of Dolerite-WRP
.. ==============================================================================

=======================================
Dolerite-WRP pin and register interface
=======================================

1 Design
========

Dolerite-WRP takes 24-bit RGB video of 800x480 pixels on PCLK_IN, warps each
frame with a correction mesh loaded over SPI, and sends the warped frame back
out on the same pixel clock ten lines later. The core runs on CORE_CLK at
100 MHz. A mode 0 SPI port on SCK holds the control, status, mesh load and
memory BIST registers. FAULT_N reports sticky faults. Under TEST_MODE eight
scan chains use the video pins.

The pixel arithmetic, the mesh rule and the internal timing are given in the
design specification. This document gives what is seen at the pins and
registers, with the outcome wherever two requests meet.

This document describes release 2.3, and this section lists how earlier
releases differ from it.

Release 1.0 differs from release 1.1 in two registers and in the scan chain
lengths, as listed below. Its pins, pin timing and all other behaviour are
those of release 1.1.

=========================  ==========================  ======================
Item                       Release 1.0                 Release 1.1
=========================  ==========================  ======================
ID (0x00)                  0x5752_0001                 0x5752_0101
FRAME_COUNT (0x0A)         unmapped, reads 0           output frame count
                                                       (section 6.11)
Unmapped addresses         0x0A to 0x7F                0x0B to 0x7F
Scan chain lengths         983 and 984                 from the stitched
                                                       netlist of release
                                                       1.1 (section 8)
=========================  ==========================  ======================

Releases 2.0 and 2.1 behave as release 1.1 at every pin and register. Release
2.2 differs from them in ID, which reads 0x5752_0201, and in its scan chain
lengths, which its pinout document lists. Its REVISION field is set by metal
alone, so a later metal revision of 2.2 changes ID and nothing else that
software sees unless its own change says so.

Release 2.3 is the die of 2.2 laid out anew. It reads ID 0x5752_0301 and adds
CTRL.SYNC_INV (section 6.2), which inverts VOUT_HSYNC and VOUT_VSYNC for
panels that take active-low syncs (section 4.6). In releases before 2.3, CTRL
bit 3 reads 0 and writes to it are ignored. The earlier releases also break
this document in the four cases below, which release 2.3 serves as specified.

=============================  ==============================  ====================
Case                           Releases 1.0 to 2.2             Release 2.3
=============================  ==============================  ====================
An SPI frame in progress when  the rest of the frame is taken  nothing is written
RST_N rises (section 5.3)      as a new frame from the next
                               SCK edge, and can write
A MESH_ADDR write of the       ends the load, so MESH_VALID    the load goes on
address held, or a refused     stays 0
MESH_DATA write, during a
load (section 6.6)
Pixels of an open bypassed     not counted in DROP_COUNT       counted
frame while READY is 0
(section 9.1)
Row 479's VIN_DE falls at the  that line start is not counted  counted
sample of a line start         as blank, so FRAME_ERROR is
(section 3.2)                  set after 11 line starts
=============================  ==============================  ====================

2 Pins
======

2.1 Port list
-------------

The table below lists every signal port. The pad cells are those of the
sg13g2 I/O library, named without their sg13g2\_ prefix. SPI_MISO uses the
tri-state output pad. The pad order on each side is given in the design
specification.

===============  ===  ===============  =====  ========  =====================================
Port             Dir  Pad cell         Side   Clock     Function
===============  ===  ===============  =====  ========  =====================================
PCLK_IN          in   IOPadIn          north  (clock)   input pixel clock, up to 33 MHz
VIN_HSYNC        in   IOPadIn          north  PCLK_IN   input line sync, active high
VIN_VSYNC        in   IOPadIn          north  PCLK_IN   input frame sync, active high
VIN_DE           in   IOPadIn          north  PCLK_IN   input data enable, active high
VIN_RGB[23:19]   in   IOPadIn          north  PCLK_IN   input pixel, R[7:3]
VIN_RGB[18:0]    in   IOPadIn          west   PCLK_IN   input pixel, R[2:0], G and B.
                                                        VIN_RGB[7:0] are scan inputs 7 to 0
PCLK_OUT         out  IOPadOut16mA     north  PCLK_IN   output pixel clock, PCLK_IN inverted
VOUT_HSYNC       out  IOPadOut16mA     north  PCLK_IN   output line sync, active high
                                                        (active low with SYNC_INV, 2.3)
VOUT_VSYNC       out  IOPadOut16mA     north  PCLK_IN   output frame sync, active high
                                                        (active low with SYNC_INV, 2.3)
VOUT_DE          out  IOPadOut16mA     north  PCLK_IN   output data enable, active high
VOUT_RGB[23:19]  out  IOPadOut16mA     north  PCLK_IN   output pixel, R[7:3]
VOUT_RGB[18:0]   out  IOPadOut16mA     east   PCLK_IN   output pixel, R[2:0], G and B.
                                                        VOUT_RGB[7:0] are scan outputs 7 to 0
SCK              in   IOPadIn          south  (clock)   SPI clock, up to 10 MHz
SPI_CS_N         in   IOPadIn          south  SCK       SPI select, active low
SPI_MOSI         in   IOPadIn          south  SCK       SPI data in
SPI_MISO         out  IOPadTriOut16mA  south  SCK       SPI data out, driven only while
                                                        SPI_CS_N is low
CORE_CLK         in   IOPadIn          south  (clock)   core clock, 100 MHz (20 MHz in shift)
RST_N            in   IOPadIn          south  async     chip reset, active low
TEST_MODE        in   IOPadIn          south  static    scan mode select, 0 in use
SCAN_EN          in   IOPadIn          south  CORE_CLK  scan shift enable, 0 in use
FAULT_N          out  IOPadOut16mA     south  async     low while an unmasked fault is set
===============  ===  ===============  =====  ========  =====================================

RGB buses carry red in [23:16], green in [15:8] and blue in [7:0]. The 16
supply pads (four each of VDD, VSS, IOVDD and IOVSS) complete the 81 pads.

2.2 Pin timing
--------------

The port timing is specified at the pins at the slow corner, as listed below.

==========  =========  =======================================================
Interface   Reference  Timing at the pins
==========  =========  =======================================================
Video in    PCLK_IN    VIN_* change 2 ns to 11 ns after PCLK_IN rises and are
                       sampled on the next rising edge
Video out   PCLK_OUT   VOUT_* are valid from 8 ns before to 4 ns after
                       PCLK_OUT rises. They change on PCLK_IN rising, and
                       PCLK_OUT rises on PCLK_IN falling
SPI         SCK        SPI_CS_N and SPI_MOSI change 0 ns to 45 ns after SCK
                       rises. SPI_MISO changes after SCK rises and is valid
                       within 55 ns after it at 10 MHz
Shift       CORE_CLK   inputs and outputs at 20% of the 50 ns period
RST_N       none       asynchronous, low for at least 100 ns
FAULT_N     none       asynchronous, follows the fault bits within 3 core cycles
==========  =========  =======================================================

Each output drives the board load below, in every mode. In shift the tester
presents the same load.

===========================  =====  ===================================================
Outputs                      Load   Reason
===========================  =====  ===================================================
VOUT_HSYNC, VOUT_VSYNC,      10 pF  panel input and board trace
VOUT_DE, VOUT_RGB[23:0],
PCLK_OUT
FAULT_N                      10 pF  board trace to the host's interrupt input
SPI_MISO                     8 pF   the tri-state pad is characterized up to 10 pF,
                                    and its bond pad adds about 0.25 pF, so the
                                    board may present at most 8 pF with margin
===========================  =====  ===================================================

3 Video input
=============

3.1 Raster rules
----------------

A line starts at the PCLK_IN rising edge at which VIN_HSYNC is first sampled
high. A frame starts at the edge at which VIN_VSYNC is first sampled high.
Rows 0 to 479 of a frame are the first 480 lines after VSYNC that carry
VIN_DE. The host must keep the rules in the table below, and section 3.2
gives the outcome when it does not.

==============================  ===============================================
Item                            Rule
==============================  ===============================================
PCLK_IN                         33 MHz at most (30.3 ns period), free running
                                while video is sent
Active line                     exactly 800 consecutive cycles with VIN_DE high
DE offset                       VIN_DE rises at least 8 cycles after the line
                                start, at the same offset in every active line
Line length                     at least 864 cycles (800 + 64 without DE), the
                                same for every line
Active rows                     480 consecutive lines
Vertical blanking               at least 11 lines without VIN_DE after row 479
                                before VIN_VSYNC rises
VSYNC position                  VIN_VSYNC changes only in lines without VIN_DE,
                                rises and falls at most once in a line, and
                                rises at least one line start before row 0
==============================  ===============================================

The core takes at most 800 pixels of a line and 480 rows of a frame. Pixel x of
a row is the x-th cycle of its DE burst, counted from 0.

3.2 Frame errors
----------------

STATUS.FRAME_ERROR is set in a frame of any kind by each of the following:

* an active line whose DE burst is not exactly 800 cycles long
* a 481st line with VIN_DE in one frame
* VIN_VSYNC rising before row 479 of the current frame has been received
* VIN_VSYNC rising with fewer than 11 lines without VIN_DE after row 479.
  A line counts when its line start comes before the VIN_VSYNC edge, so a
  VSYNC that rises at a line start needs 11 complete blanking lines before it

The output of a frame with a frame error is not specified after the error, and
the next frame is correct. The third case aborts the frame (section 4.4). The
first VSYNC after reset only starts a frame.

4 Video output
==============

4.1 Timing relations
--------------------

The output raster is the input raster delayed. In the table below, edge n is
the PCLK_IN rising edge at which an input is sampled, and an output "at n"
changes just after PCLK_IN rising edge n and is sampled by the panel on the
PCLK_OUT rising edge half a cycle later. The fixed delay K is 4 cycles. A line
that starts at edge h is followed by the line that starts at edge h', ten
lines later.

==============  ==============================================================
Output          Relation to the input
==============  ==============================================================
VOUT_HSYNC      VIN_HSYNC sampled at n appears at n + K
VOUT_VSYNC      a VIN_VSYNC change sampled at h + d, where h is the start of
                its line, appears at h' + d + K
VOUT_DE         high at h' + o + K to h' + o + K + 799 for output row R (0 to
                479), where input row R starts at h and has its first DE
                cycle at h + o
VOUT_RGB        pixel x of output row R in the x-th cycle of its DE burst,
                and 0 whenever VOUT_DE is low
PCLK_OUT        PCLK_IN inverted, running whenever PCLK_IN runs
==============  ==============================================================

Output row R of frame F is therefore sent during the line in which input row
R + 10 of frame F arrives, and rows 470 to 479 during the first ten blanking
lines after row 479. The eleventh blanking line is margin.

4.2 Frame kinds
---------------

Each input frame is taken by the core, or ignored, when its first active pixel
of row 0 reaches the core. This happens within 0.2 us after that pixel is
sampled at the pins. The pixels of the output rows depend on the frame kind,
as listed below.

========  ==============================================  =============
Kind      Condition when row 0 reaches the core           Output pixels
========  ==============================================  =============
Warped    READY = 1 and WARP_EN = 1                       warped pixels
Bypassed  READY = 1 and WARP_EN = 0                       all 0
Ignored   READY = 0 (video path in reset, sweep or BIST)  all 0
========  ==============================================  =============

The output raster runs for every frame whose VSYNC was sampled after the
PCLK_IN side left reset. Warped pixels follow the pixel arithmetic of the
design specification, section 3, bit for bit. An output pixel that received no weight is
(0, 0, 0), which is normal on the last rows of every frame.

4.3 Overflow and underflow
--------------------------

When the input FIFO is full, an arriving pixel is lost and STATUS.IN_OVERFLOW
is set. The rest of that frame is not specified, and the next frame is
correct. With PCLK_IN within its limit the core takes pixels faster than they
arrive, so the FIFO does not overflow.

If the core has not delivered a pixel of a warped frame when VOUT_DE needs
it, STATUS.OUT_UNDERFLOW is set and that pixel is sent as 0. The rest of that
frame is not specified. The next frame is correct, because the output side
realigns on the first pixel of every warped frame. Underflow is not flagged in
bypassed and ignored frames, and does not occur while the input keeps the
rules of section 3.1.

4.4 Aborted frame
-----------------

A frame of any kind is aborted when VIN_VSYNC rises before its row 479 has
been received. FRAME_ERROR is set. No output row of the aborted frame starts
later than K cycles after the aborting VSYNC is sampled, and a row in progress
at that time may be cut or completed. VOUT_DE then stays low
until output row 0 of the new frame. When the aborted frame was warped, the
core clears the accumulator banks during line 0 of the new frame without
dropping READY, and SWEEP_BUSY is 1 meanwhile. A bypassed or ignored frame
leaves the banks clear, so its abort starts no sweep. The new frame is warped
or bypassed by the usual rule and its output is correct.

When VIN_VSYNC rises after row 479 but with fewer than ten blanking lines, the
last rows of the old frame may or may not be sent, and the new frame is
correct. With exactly ten blanking lines every row is sent.

4.5 First frame after a reset
-----------------------------

The PCLK_IN side is reset by RST_N and by SOFT_RESET and is released as
section 9.1 gives. From its release VOUT_HSYNC follows VIN_HSYNC by 4.1, while
VOUT_VSYNC, VOUT_DE and VOUT_RGB stay 0 until the first output frame. That is
the frame of the first VIN_VSYNC rise sampled after release. A frame in
progress at release sends no further row. A VIN_HSYNC that is high at the
first sample after release makes a line start at that sample.

The first output frame is sent as section 4.1 gives, with its VOUT_VSYNC pulse
and every row, when its VIN_VSYNC rise is sampled at or after the first line
start after release. A rise sampled together with that line start has d = 0
and appears at h' + K. An edge of VIN_VSYNC that is sampled before the first
line start after release has no position in a line and is not repeated, so
VOUT_VSYNC stays low for it. The rows of its frame are still sent.

The pixels of the first frames depend on the CORE_CLK side, which sweeps the
banks with READY = 0 after each reset. They are listed below.

==========  ==============================  ===================================
Reset       CORE_CLK side                   Pixels of the first output frames
==========  ==============================  ===================================
RST_N       released, then a sweep, as      0. A frame whose row 0 reaches
            section 9.1 gives               the core while READY = 0 is
                                            ignored, and later frames are
                                            bypassed until WARP_EN is set
SOFT_RESET  video path reset when the       0 for a frame whose row 0 reaches
            write lands, then a sweep       the core while READY = 0, then
                                            warped or bypassed by WARP_EN,
                                            which is kept
==========  ==============================  ===================================

The sweep after a BIST run resets neither side. It leaves the output raster
running, and a frame whose row 0 reaches the core during it is ignored.

4.6 Sync polarity
-----------------

In release 2.3, CTRL.SYNC_INV selects the polarity of VOUT_HSYNC and
VOUT_VSYNC. With SYNC_INV = 0 both are active high as sections 4.1 to 4.5
give. With SYNC_INV = 1 each pin shows the inverse of that level in every
cycle, including the cycles in which the PCLK_IN side is in reset. VOUT_DE,
VOUT_RGB and PCLK_OUT do not depend on SYNC_INV.

The pins take a new SYNC_INV value at the second or third PCLK_IN rising edge
after the CORE_CLK edge at which the CTRL write lands (section 5.2), and show
the old polarity until then. Since a write lands within 100 ns after SCK edge
48, the new polarity is at the pins within 100 ns and 3 PCLK_IN cycles after
that edge, and both pins change at the same edge. A change while video runs therefore gives each
sync pin the wrong level for at most 3 PCLK_IN cycles, and a panel may take
one line or frame start from it. The host sets SYNC_INV while WARP_EN is 0 and
before it enables the panel (integration notes, section 4.1). With SYNC_INV =
1 the start of a sync pulse is a falling edge at the pin, and where sections
6.11 and 10 speak of a VOUT_VSYNC rise they mean the start of its active
level.

The level of the sync pins in each reset is listed below.

=========================  ==============================  =========================
State                      SYNC_INV                        VOUT_HSYNC, VOUT_VSYNC
=========================  ==============================  =========================
RST_N low                  cleared at once                 0
After RST_N                0 until the host writes it      active high
SOFT_RESET, or the         kept                            SYNC_INV, the inactive
PCLK_IN side in reset                                      level, until the PCLK_IN
                                                           side is released. With
                                                           PCLK_IN stopped the side
                                                           enters reset at once
BIST run and its sweep     kept                            as the raster gives,
                                                           with SYNC_INV applied
PCLK_IN stopped            kept                            held. A SYNC_INV write
                                                           reaches the pins at the
                                                           second or third PCLK_IN
                                                           edge after PCLK_IN
                                                           restarts, and a soft
                                                           reset meanwhile sets
                                                           them to the inactive
                                                           level of the old
                                                           polarity
=========================  ==============================  =========================

5 SPI port
==========

5.1 Frame format
----------------

The port is an SPI slave in mode 0 (CPOL 0, CPHA 0), MSB first. A frame is 48
SCK cycles while SPI_CS_N is low. Rising edges are counted from 1 after
SPI_CS_N falls. The fields of a frame are listed below, as the bit sampled at
each rising edge.

===========  ===========================  =====================================
SCK edges    SPI_MOSI                     SPI_MISO
===========  ===========================  =====================================
1            rw (1 write, 0 read)         0
2 to 8       addr[6:0]                    0
9 to 16      ignored                      0
17 to 48     data[31:0], write only       read data[31:0], read only
===========  ===========================  =====================================

SPI_MOSI is sampled on SCK rising. SPI_MISO changes just after SCK rising, so
read data bit 31 is driven after edge 16 and sampled by the host at edge 17,
and bit 0 is driven after edge 47. SPI_MISO is 0 in a write frame and after
edge 48. It is high impedance while SPI_CS_N is high and driven while it is
low, also while RST_N is low.

5.2 Frame timing
----------------

The host must keep the timing below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
SCK frequency                   10 MHz at most, SCK low while idle
SPI_CS_N fall to SCK edge 1     at least 55 ns
SCK edge 48 to SPI_CS_N rise    at least 50 ns (after SCK falls)
SPI_CS_N high between frames    at least 100 ns
==============================  ===============================================

A read returns the register as it is in one core cycle within 100 ns after
edge 8. A write lands in the core within 100 ns after edge 48, and the next
frame sees it.

5.3 Incomplete frames
---------------------

SPI_CS_N high resets the frame logic, so every frame starts at edge 1. A frame
with fewer than 48 rising edges writes nothing, and a read in it has no side
effect. Edges after edge 48 are ignored. A frame during which RST_N is low at
any time writes nothing and its read data are not valid. After RST_N rises,
the frame logic stays in reset until SPI_CS_N has been high, so the rest of a
frame that was in progress is ignored whatever SCK does. A frame whose
SPI_CS_N falls at least 55 ns after RST_N rises is served in full.

6 Registers
===========

6.1 Register map
----------------

Addresses are 7-bit word addresses and data are 32 bits. Unused bits read 0.
Unmapped addresses (0x0B to 0x7F) read 0 and ignore writes. The map is listed
below, and reset values apply after RST_N. Access is RO (read only), RW (read
and write), WO (write only, reads 0), W1C (write 1 to clear), WC (any write
clears) or W1 (a written 1 acts, reads 0).

=======  ============  =======  ==================================================
Address  Name          Access   Contents
=======  ============  =======  ==================================================
0x00     ID            RO       chip identifier, 0x5752_0301
0x01     CTRL          RW       WARP_EN, SOFT_RESET, BIST_START, SYNC_INV (2.3)
0x02     STATUS        RO, W1C  state and sticky fault bits
0x03     FAULT_MASK    RW       fault mask for FAULT_N
0x04     MESH_ADDR     RW       word address of the next mesh write
0x05     MESH_DATA     WO       mesh word write port
0x06     LINE_LOAD     RO       core load of the worst line of the last frame
0x07     BIST_FAIL     RO       per-macro BIST fail bits
0x08     BIST_CYCLES   RO       duration of the last March run
0x09     DROP_COUNT    RO, WC   pixels dropped while the core was not ready
0x0A     FRAME_COUNT   RW       output frames sent, for frozen-picture detection
=======  ============  =======  ==================================================

ID identifies the part and its revision, so that software can tell the
releases apart. Its fields are listed below.

=====  ==========  ======  ===========  ======================================
Bits   Field       Access  Value        Function
=====  ==========  ======  ===========  ======================================
7:0    DESIGN      RO      0x01         design number
15:8   REVISION    RO      0x03         0x00 in release 1.0, 0x01 in 1.1 to 2.1,
                                        0x02 in 2.2, 0x03 in 2.3
31:16  PART        RO      0x5752       part code ("WR" in ASCII)
=====  ==========  ======  ===========  ======================================

6.2 CTRL (0x01)
---------------

CTRL holds the enable, two self-clearing commands and, in release 2.3, the
sync polarity. Its fields are these.

=====  ==========  ======  =====  ===========================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ===========================================
0      WARP_EN     RW      0      warp enable, taken at each frame start
1      SOFT_RESET  W1      0      resets the video path, reads 0
2      BIST_START  W1      0      starts the memory BIST, reads 0
3      SYNC_INV    RW      0      1 inverts VOUT_HSYNC and VOUT_VSYNC
                                  (section 4.6). Release 2.3 only, RO 0
                                  before it
31:4   (none)      RO      0
=====  ==========  ======  =====  ===========================================

A CTRL write is checked as a whole against the state before the write, by the
rules of section 6.13. Each refused action sets STATUS.REFUSED, and accepted
actions of the same write take effect.

Every CTRL write loads SYNC_INV from data bit 3, also a write whose other
actions are refused, a write during a sweep or a BIST run, and a write that
only clears WARP_EN. Only RST_N clears it. SOFT_RESET and BIST keep it. The
host therefore writes CTRL by read-modify-write, with bit 3 as last written
in every CTRL write, so that setting or clearing WARP_EN, SOFT_RESET and
BIST_START leaves the polarity as it is. A write with bit 3 clear sets the
syncs active high again.

6.3 STATUS (0x02)
-----------------

STATUS holds the state bits and the sticky bits. Writing 1 to a sticky bit
clears it, and writes to the other bits are ignored. When a sticky bit is set
and cleared in the same cycle it stays set.

=====  =============  ======  =====  ==========================================
Bits   Field          Access  Reset  Function
=====  =============  ======  =====  ==========================================
0      READY          RO      0      video path out of reset, and no BIST or
                                     reset sweep running
1      MESH_VALID     RO      0      a complete mesh has been loaded
2      BIST_BUSY      RO      0      March test running
3      BIST_DONE      RO      0      the last March run has finished
4      SWEEP_BUSY     RO      1      bank clear sweep running
7:5    (none)         RO      0
8      IN_OVERFLOW    W1C     0      a pixel was lost because the input FIFO
                                     was full
9      OUT_UNDERFLOW  W1C     0      output of a warped frame needed a pixel
                                     that was not ready
10     FRAME_ERROR    W1C     0      an input raster error of section 3.2
11     MESH_RANGE     W1C     0      a pixel of a warped frame fell outside
                                     the displacement band
12     BIST_ERROR     W1C     0      a March run ended with a fail bit set
15:13  (none)         RO      0
16     REFUSED        W1C     0      a write or command was refused
31:17  (none)         RO      0
=====  =============  ======  =====  ==========================================

A sticky bit is set within 0.5 us after the PCLK_IN edge that samples its
cause (for a DE burst of the wrong length, the first edge with VIN_DE low
after it), and BIST_ERROR with BIST_DONE.

SWEEP_BUSY is 1 during every clear sweep, including the one after an aborted
frame. READY is 0 during the sweeps after RST_N, SOFT_RESET and BIST, and
during BIST, but not during the sweep after an aborted frame.

6.4 FAULT_MASK (0x03)
---------------------

A mask bit of 1 keeps the matching sticky bit from driving FAULT_N. The bit
itself is still set.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
7:0    (none)      RO      0
12:8   MASK        RW      0      mask for STATUS[12:8], bit for bit
31:13  (none)      RO      0
=====  ==========  ======  =====  ============================================

6.5 MESH_ADDR (0x04)
--------------------

MESH_ADDR is the word address of the next MESH_DATA write.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
8:0    ADDR        RW      0      mesh word address, wraps from 511 to 0
31:9   (none)      RO      0
=====  ==========  ======  =====  ============================================

6.6 MESH_DATA (0x05)
--------------------

A MESH_DATA write stores its data in the mesh word at MESH_ADDR, then
increments MESH_ADDR. Mesh point (i, j) of the 26x16 mesh is word 26j + i, so
words 0 to 415 are used.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
15:0   DX          WO      none   x displacement, signed 12.4 pixels
31:16  DY          WO      none   y displacement, signed 12.4 pixels
=====  ==========  ======  =====  ============================================

MESH_DATA reads 0. STATUS.MESH_VALID is set when a write lands at word 415 and
the writes since MESH_ADDR was last written with 0 covered words 0 to 415 in
order. It is cleared by RST_N and by every BIST run, and not by a new load.
Only a write of 0 to MESH_ADDR starts a load. Its reset value and its wrap
from 511 to 0 do not. A MESH_ADDR write of the address that it holds and a
refused MESH_DATA write leave a load going, and a MESH_ADDR write of any other
value and a BIST start end it. Every point must keep the mesh rule of the design
specification, section 4, or the pixels outside the band are dropped and
MESH_RANGE is set.

6.7 LINE_LOAD (0x06)
--------------------

LINE_LOAD measures the core, not the input. For each active line it is 3 times
the number of three-cycle core slots, from the slot of the line's first pixel
to that of its last, in which the core took a pixel or had one waiting and did
not take it. A line without stalls reads exactly 2,400.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
15:0   LOAD        RO      0      maximum over the rows of the last complete
                                  warped frame
31:16  (none)      RO      0
=====  ==========  ======  =====  ============================================

It is updated at the end of each warped frame and kept by SOFT_RESET. Aborted,
bypassed and ignored frames leave it unchanged, and so does a frame followed
by fewer than ten blanking lines. Core cycles per 1,000 input
pixels are 1,000 x LOAD / 800.

6.8 BIST_FAIL (0x07)
--------------------

BIST_FAIL holds one sticky fail bit per SRAM for the last March run.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
7:0    BANK        RO      0      bit 2b + m: bank b (0 to 3), macro m (0, 1)
8      MESH        RO      0      mesh SRAM
31:9   (none)      RO      0
=====  ==========  ======  =====  ============================================

The macro behind each bit is listed below, by its instance name in the
netlist.

===  ==================================  ================
Bit  Instance                            SRAM
===  ==================================  ================
0    u_core/u_bank0/u_ram0/u_macro       bank 0, macro 0
1    u_core/u_bank0/u_ram1/u_macro       bank 0, macro 1
2    u_core/u_bank1/u_ram0/u_macro       bank 1, macro 0
3    u_core/u_bank1/u_ram1/u_macro       bank 1, macro 1
4    u_core/u_bank2/u_ram0/u_macro       bank 2, macro 0
5    u_core/u_bank2/u_ram1/u_macro       bank 2, macro 1
6    u_core/u_bank3/u_ram0/u_macro       bank 3, macro 0
7    u_core/u_bank3/u_ram1/u_macro       bank 3, macro 1
8    u_core/u_interp/u_mesh_ram/u_macro  mesh
===  ==================================  ================

6.9 BIST_CYCLES (0x08)
----------------------

BIST_CYCLES holds the core cycles of the last March run, from its start to its
last compare. The count does not depend on the data, so every run reads
20,484: the start cycle, 2 x 10 x 1,024 operations and the three cycles to the
compare of the last read. The specification's limit is 25,000.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
15:0   CYCLES      RO      0      20,484 after every run
31:16  (none)      RO      0
=====  ==========  ======  =====  ============================================

6.10 DROP_COUNT (0x09)
----------------------

DROP_COUNT counts the active pixels that the core discarded while READY was 0,
and the pixels of ignored frames. Pixels discarded only because WARP_EN is 0
are not counted.
Any write clears it, and a clear wins over a count in the same cycle.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
15:0   COUNT       RO, WC  0      saturates at 65,535
31:16  (none)      RO      0
=====  ==========  ======  =====  ============================================

The exact count depends on where the reset and sweep edges fall against the
raster. A run that sends no pixel while READY is 0 reads 0.

6.11 FRAME_COUNT (0x0A)
-----------------------

FRAME_COUNT counts the output frames, so that the host can tell a running
picture from a frozen one. The host reads it twice, at least two frame periods
apart, and an unchanged value means that no output frame started in between,
provided that no RST_N, no FRAME_COUNT write and fewer than 65,536 frames fall
between the two reads.

=====  ==========  ======  =====  ============================================
Bits   Field       Access  Reset  Function
=====  ==========  ======  =====  ============================================
15:0   COUNT       RW      0      VOUT_VSYNC pulses started at the pins,
                                  wraps from 65,535 to 0
31:16  (none)      RO      0      writes are ignored
=====  ==========  ======  =====  ============================================

An output frame is counted when its VOUT_VSYNC pulse starts, that is, when
the core sets VOUT_VSYNC at a PCLK_IN rising edge. A pulse that a reset cuts
short after that edge is still counted, although the pin may show only a
short pulse. The frame kind does not matter, so warped, bypassed, ignored and
aborted frames each count once, since each of them starts with a VOUT_VSYNC
pulse (section 4.1). An abort neither cuts nor drops a VOUT_VSYNC pulse, and
the count follows VOUT_VSYNC after a frame error too. The cases that send no
pulse, and so do not count, are these:

* a VIN_VSYNC rise sampled before the first line start after the PCLK_IN side
  is released (section 4.5). The rows of its frame are sent, without a pulse
* a VIN_VSYNC rise sampled while the PCLK_IN side is in reset
* a VIN_VSYNC rise whose output pulse was still queued when RST_N or
  SOFT_RESET reset the PCLK_IN side. The queue is cleared and the pulse is
  never sent
* a VIN_VSYNC rise whose output pulse would start while VOUT_VSYNC is still
  high from the pulse before, which only a raster outside section 3.1 can
  cause. VOUT_VSYNC does not rise again, so there is no new pulse

After RST_N or a write, COUNT is the value written (0 after RST_N) plus the
pulses whose increment lands after that write, modulo 65,536. The first pulse
after RST_N therefore reads 1, and the first pulse after a write of 65,535
reads 0. A write loads data bits 15:0, so that software can start the count at
any value.

RST_N clears the count. SOFT_RESET, a BIST run and the sweeps keep it, so a
pulse that started just before a SOFT_RESET is still counted, and a SOFT_RESET
adds no count of its own. The logic that detects the pulses and carries them
to the count is not part of the video path, and only RST_N resets it.

The count lives in the CORE_CLK domain. Each pulse start is passed to it from
PCLK_IN through a two-stage synchronizer and increments COUNT between 10 ns
and 40 ns after VOUT_VSYNC rises at the pin. A read returns the count as it
was in one core cycle (section 5.2). A read whose SCK edge 8 comes 40 ns or
more after a VOUT_VSYNC rise includes that frame, and a read whose edge 8
comes 100 ns or more before the rise does not. A read in between returns the
count before or after the frame, and never any other value. The first SPI
read served after RST_N (section 9.2) returns 0, since no pulse can start
until ten lines after the PCLK_IN side is released.

A write and an increment that land in the same core cycle give the written
value, and that frame is not added. A write whose edge 48 comes 40 ns or more
after a VOUT_VSYNC rise therefore leaves the written value, and one whose
edge 48 comes 100 ns or more before the rise leaves the written value plus 1.
In between, either value is read.

While PCLK_IN is stopped no pulse is sent, and the count holds. It goes on
with the first VOUT_VSYNC rise after PCLK_IN restarts. Reads and writes are
served as usual meanwhile, and RST_N clears the count with PCLK_IN stopped
too.

6.12 FAULT_N
------------

FAULT_N is low while any of STATUS[12:8] is set and its FAULT_MASK bit is 0.
REFUSED never drives it. FAULT_N is high while RST_N is low and after reset.

6.13 Refusal rules
------------------

The SRAMs have one owner at a time: video, a clear sweep or the BIST. Writes
that would break this are refused. A refused write changes nothing except
STATUS.REFUSED, which is set. The rules are listed below. Every other write,
and every read, is served at all times while RST_N is high.

===============================  =============================================
Request                          Refused when
===============================  =============================================
CTRL with WARP_EN = 1            WARP_EN is 0, and READY or MESH_VALID is 0
CTRL with SOFT_RESET = 1         READY = 0
CTRL with BIST_START = 1         READY = 0, SWEEP_BUSY = 1, WARP_EN = 1 before
                                 the write, WARP_EN or SOFT_RESET written as
                                 1, or a warped frame in progress
MESH_DATA write                  READY = 0
===============================  =============================================

Writing WARP_EN = 1 while it is already 1, and clearing it, are never refused.
A warped frame is in progress from its first pixel reaching the core until its
output row 479 has been sent or, when VIN_VSYNC aborts it, until the first
pixel of the next frame reaches the core. A refused MESH_DATA write
leaves MESH_ADDR unchanged, so the host can repeat it.

7 Memory BIST
=============

A BIST run tests all nine SRAMs in parallel with March C- (10N over 1,024
broadcast addresses), once with a solid background and once with a
checkerboard background. Data bit k at address a of the pattern is the
element's polarity XOR (checkerboard AND (k[0] XOR a[0])). The mesh SRAM has
512 words and is enabled only for broadcast addresses below 512. A run takes
the cycles of BIST_CYCLES (section 6.9), about 205 us at 100 MHz.

The sequence seen over SPI is listed below.

====  ==========================================================================
Step  Event
====  ==========================================================================
1     CTRL.BIST_START is accepted (section 6.13). BIST_BUSY = 1, READY = 0,
      BIST_DONE = 0, BIST_FAIL = 0
2     March C- with the solid background, then with the checkerboard
3     BIST_FAIL and BIST_CYCLES are final. BIST_DONE = 1, BIST_BUSY = 0,
      MESH_VALID = 0, and BIST_ERROR is set if any fail bit is set.
      SWEEP_BUSY = 1
4     the clear sweep ends (section 9.1). SWEEP_BUSY = 0, READY = 1
====  ==========================================================================

The host starts a run and reads its result with the SPI accesses listed below.
At 10 MHz an SPI frame takes about 5 us, so STATUS is read about 40 times before
BIST_DONE is set. READY returns about 215 us after the BIST_START write.

====  ===================================  =====================================
Step  Access                               Expected
====  ===================================  =====================================
1     write STATUS = 0x0001_1000           clears REFUSED and the BIST_ERROR of
                                           an earlier run
2     write CTRL = 0x0000_0004, or         BIST_START with WARP_EN = 0, and
      0x0000_000C with SYNC_INV = 1        SYNC_INV as it was (section 6.2)
3     read STATUS                          REFUSED = 0, BIST_BUSY = 1. With
                                           REFUSED = 1 nothing has started
4     read STATUS until BIST_DONE = 1      BIST_BUSY = 0
5     read BIST_FAIL and BIST_CYCLES       0 on a pass, else the bits of the
                                           failing macros (section 6.8)
6     read STATUS until READY = 1          BIST_ERROR = 1 if any fail bit is set
7     write STATUS = 0x0000_1000           after a fail, clears BIST_ERROR and
                                           releases FAULT_N
8     MESH_ADDR = 0, 416 MESH_DATA         MESH_VALID = 1, then WARP_EN = 1 is
      writes                               accepted
====  ===================================  =====================================

WARP_EN is taken at each frame start, so after clearing it the host must wait
until the warped frame in progress has been sent, ten lines after its last
input line, before it writes BIST_START. A refused start changes nothing but
REFUSED, and the host can clear it and write BIST_START again.

A BIST run destroys the mesh, so the host must load a complete mesh before
WARP_EN can be set again. The March also overwrites the eight bank SRAMs, and
the clear sweep after it writes zero to every entry, so the first frame after
the run finds empty banks. Frames that arrive during the run are ignored or
bypassed, and the output raster keeps running with black pixels. A macro that
fails sets its bit in BIST_FAIL, sets BIST_ERROR and pulls FAULT_N low unless
bit 12 of FAULT_MASK is set. BIST_DONE, BIST_FAIL and BIST_CYCLES keep their
values until the next accepted start or RST_N.

The RTL testbench runs this sequence in +test=bist, and in +test=bist_fault
with a fault in each macro in turn. The netlist BIST simulation runs it on
the synthesized and the routed netlist with good macros, where every fail bit
must read 0, and on the routed netlist once for each macro with one of its read
data bits held at 0 or 1. Each of those nine runs passes only if BIST_FAIL
reads that macro's bit alone, BIST_ERROR is set, FAULT_N is low and
BIST_CYCLES is within the limit of section 6.9.

8 Scan mode
===========

TEST_MODE and SCAN_EN must be 0 in use. With TEST_MODE = 1 every flip-flop is
on CORE_CLK, every clock gate is open, so that each flip-flop is clocked on
every CORE_CLK edge, and the pins are used as listed below.

==============  ==============================================================
Pin             Use with TEST_MODE = 1
==============  ==============================================================
CORE_CLK        shift and capture clock, 20 MHz
SCAN_EN         1 shift, 0 capture
VIN_RGB[7:0]    scan input of chains 7 to 0
VOUT_RGB[7:0]   scan output of chains 7 to 0
RST_N           asynchronous reset of every flip-flop, no synchronizer. Held
                high while shifting
PCLK_IN, SCK    unused, CORE_CLK replaces them
PCLK_OUT        CORE_CLK inverted
Other pins      functional, not specified
==============  ==============================================================

The eight chains differ in length by no more than 5%. Their lengths and order
come from the stitched netlist.

9 Resets
========

9.1 Reset sources
-----------------

The effect of each reset alone is listed below. The video path is the video
capture, both FIFOs, the interpolator, the splat, the bank pipelines, the
normalizer and the output timing. The registers, the mesh and the BIST results
are not part of it.

=====================  ========================================================
Reset                  Effect at the pins and registers
=====================  ========================================================
RST_N low              every domain is reset at once. VOUT_HSYNC, VOUT_VSYNC,
                       VOUT_DE and VOUT_RGB are 0, FAULT_N is 1, registers
                       take their reset values (SYNC_INV 0 included), a BIST
                       run stops, and SPI frames are ignored. PCLK_OUT keeps
                       following PCLK_IN
CORE_CLK domain        released on the second CORE_CLK rising edge after
release                RST_N rises (the release edge), and register reads
                       and writes are served from then on. The clear sweep
                       starts (READY = 0, SWEEP_BUSY = 1) and ends as given
                       below the table
PCLK_IN domain         released on the second PCLK_IN rising edge after the
release                third CORE_CLK rising edge after RST_N rises (the
                       second or third PCLK_IN edge after RST_N rises at the
                       rated clocks), or after PCLK_IN starts. The first
                       input sample is taken at the next PCLK_IN edge.
                       VOUT_HSYNC follows the input from then on, and the
                       first frame is that of the first VSYNC rise sampled
                       after release (4.5)
SPI_CS_N high          resets the SPI frame logic only. A write that reached
                       edge 48 is not lost
CTRL.SOFT_RESET        resets the video path in both domains and starts a clear
                       sweep, which ends as given below the table. The frame in
                       progress is dropped, the video outputs are 0 while the
                       PCLK_IN side is in reset, and output resumes with the
                       first frame whose VSYNC is sampled after it. Registers,
                       mesh, MESH_VALID, WARP_EN, sticky bits and FRAME_COUNT
                       are kept. VOUT_HSYNC follows the input again within 16
                       PCLK_IN cycles after the write lands. SYNC_INV is kept,
                       and the sync pins sit at its value while the PCLK_IN
                       side is in reset
PCLK_IN stopped        the core, the registers, SPI and BIST run on. The
                       output raster stops with the input, nothing is lost,
                       and a frame in progress continues when PCLK_IN
                       restarts. No underflow or overflow is flagged, and
                       FRAME_COUNT holds
=====================  ========================================================

The clear sweep after RST_N, after SOFT_RESET and after a BIST run ends at a
fixed CORE_CLK edge. READY = 1 and SWEEP_BUSY = 0 from the 1,004th CORE_CLK
rising edge after the release edge, or after the edge at which a SOFT_RESET
write lands, and from the 1,003rd after the edge at which BIST_DONE is set.

With PCLK_IN stopped, a SOFT_RESET resets the core side at once and the
PCLK_IN side before it takes its first pixel after PCLK_IN restarts. Pixels
that reach the core while READY is 0 are dropped and counted in DROP_COUNT.

9.2 First access after reset
----------------------------

An SPI frame whose SPI_CS_N falls 55 ns after RST_N rises is served in full. Reads
return the reset values of section 6, with READY = 0 and SWEEP_BUSY = 1 until
the sweep ends. Writes of WARP_EN = 1, MESH_DATA and SOFT_RESET are refused
until READY = 1, and a write that lands in the first cycle with READY = 1 is
accepted. A frame whose first pixel reaches the core in that cycle is taken.
The same holds after SOFT_RESET and after a BIST run. A CTRL write served
while READY = 0 still loads SYNC_INV (section 6.2), and a read of CTRL in the
first frame after RST_N returns 0.

10 Concurrent requests
======================

The outcome of every case in which two requests meet on one register, memory
or resource is listed below.

===========================  ==================================================
Case                         Outcome
===========================  ==================================================
Mesh write against the       order is free. A written point is used from the
interpolator reading it      next fetch of that point, so a frame during which
                             the mesh changes mixes both meshes. Frames that
                             start after the write landed use the new mesh
BIST start while the warp    refused (REFUSED set). Video is not disturbed
is enabled
Register write during a      WARP_EN, set or cleared, takes effect at the next
frame                        frame start. FAULT_MASK, MESH_ADDR, STATUS and
                             DROP_COUNT writes take effect at once
WARP_EN write near a frame   a write landing before VIN_VSYNC rises applies to
start                        that frame, one landing after row 0 reaches the
                             core applies from the next frame
Soft reset during a frame    the rest of the frame is dropped. Its pixels that
                             reach the core while READY is 0 are counted. The
                             next frame is correct
Two resets overlapping       RST_N wins. RST_N during a soft reset or a sweep
                             gives one full reset and one sweep. A soft reset
                             written while READY = 0 is refused. One written
                             during the sweep after an aborted frame is
                             accepted and starts a new sweep. SPI_CS_N high
                             during RST_N adds nothing
BIST start during a sweep    refused, by READY = 0 in the sweep after a reset
                             or a BIST run, and by SWEEP_BUSY = 1 in the sweep
                             after an aborted frame
WARP_EN, mesh write or soft  refused and flagged. The BIST run goes on
reset during BIST            unchanged
BIST start during BIST       refused
Frame abort                  section 4.4. The banks are cleared during line 0
                             of the new frame, READY stays 1
Sticky bit set and cleared   the bit stays set
in one cycle
DROP_COUNT clear and count   the clear wins
in one cycle
Several commands in one      each is checked against the state before the
CTRL write                   write. BIST_START with WARP_EN or SOFT_RESET set
                             in the same write is refused
RST_N during BIST            the run stops, results are reset, and the sweep
                             after reset follows
FRAME_COUNT read during a    the count before or after the frame (section
VOUT_VSYNC rise              6.11), never a mix of the two
FRAME_COUNT write and an     the write wins, and that frame is not added
increment in one cycle
SOFT_RESET just after a      the frame is counted once. SOFT_RESET adds no
VOUT_VSYNC rise              count and clears nothing of FRAME_COUNT
SOFT_RESET before a queued   the pulse is not sent and not counted
VOUT_VSYNC pulse starts
RST_N within 40 ns after a   FRAME_COUNT reads 0 after the reset, and the
VOUT_VSYNC rise              frame is not counted
SYNC_INV write while video   the sync pins show the old polarity for at most 3
runs                         PCLK_IN cycles (section 4.6). VOUT_DE and VOUT_RGB
                             are not disturbed
CTRL write with a refused    the refused action only sets REFUSED, and
action                       SYNC_INV takes bit 3 of the write
SYNC_INV write during        SYNC_INV takes the write, and the pins show it
SOFT_RESET or BIST           while the reset or run goes on
===========================  ==================================================
