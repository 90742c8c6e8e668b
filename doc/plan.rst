.. ==============================================================================
.. plan.rst
.. Design specification of the Dolerite-WRP warp controller
.. ==============================================================================

=================================
Dolerite-WRP design specification
=================================

1 Design
========

Dolerite-WRP is a head-up display warp controller in IHP SG13G2. It sits
between the parallel RGB output of an instrument-cluster SoC and an 800x480
TFT picture unit, and pre-distorts each frame so that the image reflected by
the windshield looks straight. The chip is flat: the level ``dolerite_wrp``
holds the pad ring and one instance ``u_core`` of ``wrp_core``. It has about
31,000 cells, nine SRAMs and 81 pads, and the core runs at 100 MHz. The pins
and registers are specified in the interface document.

This specification describes release 2.3. Sections 1 to 13 give the chip as
release 1.0 built it, with the mends of release 2.3 in place, and sections 14
to 18 give each later release: the output frame counter of 1.1 (a functional
ECO on the routed 1.0 database), the compact die of 2.0, the 120 MHz grade of
2.1, the spare cells of 2.2, and the sync polarity and port mends of 2.3.

1.1 Data flow
-------------

Input pixels are captured on PCLK_IN and cross into the CORE_CLK domain
through an asynchronous FIFO. The mesh interpolator gives each pixel its
output position from a 26x16 correction mesh held in a 512x32 SRAM. The splat
weights the pixel's color bilinearly by the fractional part of that position
and adds it into the 2x2 output pixels around it. The sums are kept in four
accumulator banks, each of two 1024x64 SRAMs, which together hold a window of
ten output rows. Once no input row can still reach an output row, the
normalizer divides each pixel's color sums by its weight sum, clears the
entry, and pushes the pixel into the output FIFO. The output side sends the
row in the PCLK_IN domain, ten lines behind the input, with regenerated syncs.
The SPI port loads the mesh and holds control, status and BIST registers.

The units are listed below. Every SRAM, clock gate, clock mux and synchronizer
is used through its wrapper.

=================  =============  ==================  ===========  ================================
Unit               Module         Instance            Domain       Function
=================  =============  ==================  ===========  ================================
Video capture      vin_capture    u_vin               PCLK_IN      pin registers, frame and line
                                                                   starts, pixel push with flags
Input FIFO         async_fifo     u_in_fifo           PCLK_IN to   16 words of 26 bits, Gray
                                                      CORE_CLK     pointers
Mesh interpolator  mesh_interp    u_interp            CORE_CLK     pixel coordinates, mesh
                                                                   fetch, displacement, band check
Splat              splat          u_splat             CORE_CLK     four targets, weights, bank
                                                                   addresses, contributions
Accumulator bank   acc_bank       u_bank0 to u_bank3  CORE_CLK     two SRAMs,
                                                                   write-combining buffer, retire
                                                                   port, BIST collars
Normalizer         normalizer     u_norm              CORE_CLK     retire schedule, division,
                                                                   output FIFO push
Output FIFO        async_fifo     u_out_fifo          CORE_CLK to  32 words of 25 bits
                                                      PCLK_IN
Video output       vout_timing    u_vout              PCLK_IN      syncs ten lines late, output
                                                                   registers, PCLK_OUT
SPI port           spi_slave      u_spi               SCK          mode 0 framing, request crossing
Registers          reg_file       u_regs              CORE_CLK     control, status, mesh load,
                                                                   BIST control and results,
                                                                   frame count
Frame toggle       wrp_core       u_core              PCLK_IN to   flips at each VOUT_VSYNC start,
                                  (frame_toggle_q,    CORE_CLK     through u_frame_sync to u_regs
                                  u_frame_sync)
BIST               mbist_ctrl     u_bist              CORE_CLK     March sequencer for the collars
Wrappers           sram_1024x64,                                   SRAM macros, clock gate, clock
                   sram_512x32,                                    mux, two-stage synchronizer,
                   clock_gate,                                     reset synchronizer
                   clock_mux,
                   sync_2ff,
                   reset_sync
=================  =============  ==================  ===========  ================================

1.2 Size
--------

The size is set by ``WC_ENTRIES``, the write-combining entries per bank, with
4 to 16 accepted. The first synthesis of the full chip gave 32,104 standard
cells at 8 entries, and one more entry in every bank adds about 1,000 cells
(run r01). ``WC_ENTRIES`` is therefore set to 7, which gives 31,167 cells against
the estimate of 31,000. At any accepted value the bank schedule of section 5
carries one pixel every three core cycles, so the throughput of section 6 does
not depend on it.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Their SDC names are the port
names, as listed below.

========  =================  ===================  =============================
Clock     Source             Period               Logic
========  =================  ===================  =============================
CORE_CLK  pad, south centre  10 ns (func, bist),  interpolator, splat, banks,
                             50 ns (shift)        normalizer, registers, BIST
PCLK_IN   pad, north-west    30.3 ns or longer    video capture, FIFO ends,
                                                  output timing
SCK       pad, south         100 ns or longer     SPI framing
PCLK_OUT  output port        PCLK_IN, inverted    generated clock for the panel
========  =================  ===================  =============================

Clock uncertainty is 0.3 ns for setup and 0.05 ns for hold on every clock,
with 5% OCV derates.

2.2 Modes
---------

Three timing modes are signed off, as listed below.

=====  =========  =======  ======================================================
Mode   TEST_MODE  SCAN_EN  Purpose
=====  =========  =======  ======================================================
func   0          0        video, SPI and registers
bist   0          0        as func, with the BIST enable held at 1 so that collar
                           and sequencer paths are timed as they run
shift  1          free     every flip-flop on CORE_CLK at 50 ns through the test
                           clock muxes, shift and capture paths timed together
=====  =========  =======  ======================================================

2.3 Resets
----------

RST_N is asserted asynchronously everywhere. The behaviour of each domain is
listed below, and the pin view of each reset is given in the interface
document.

===========  ===========================  =====================================
Domain       Reset                        Release
===========  ===========================  =====================================
CORE_CLK     rst_core_n from u_rst_core   second CORE_CLK edge after RST_N
                                          rises, then a clear sweep
PCLK_IN      rst_pclk_n from u_rst_pclk   second PCLK_IN rising edge after the
                                          third CORE_CLK rising edge after
                                          RST_N rises (the second or third
                                          PCLK_IN edge after RST_N rises at
                                          the rated clocks), or after PCLK_IN
                                          starts. The first input sample is
                                          taken at the next PCLK_IN edge
SCK          asynchronous, RST_N low,     SPI_CS_N falling, once SPI_CS_N
             SPI_CS_N high or frame arm   has been high after RST_N rose
             clear
SCK request  RST_N only                   with RST_N, so that a write survives
                                          SPI_CS_N rising
Video path   rst_video_n and its PCLK_IN  end of the SOFT_RESET pulse, then a
             copy, from RST_N or          clear sweep
             CTRL.SOFT_RESET
Frame        rst_frame_n from             second PCLK_IN edge after RST_N
toggle       u_rst_frame, RST_N only      rises
===========  ===========================  =====================================

The frame toggle and its path to FRAME_COUNT are kept out of the video path.
SOFT_RESET clears the output registers, so a toggle on the video reset would
lose a pulse that had already started, or add one when an odd count of
flips is cleared. The toggle takes RST_N alone through u_rst_frame, and its
synchronizer, edge register and count take rst_core_n.

The SCK domain has no synchronizer, because SCK stops between frames and a
synchronizer would release only after the second SCK edge of the first frame,
so that frame would be seen two bits short. The falling edge of SPI_CS_N is
timed against the first SCK edge instead. Under TEST_MODE the reset
synchronizers are bypassed to RST_N, and the SPI frame logic takes RST_N only,
so that scan can shift through it.

A frame may be in progress when RST_N rises, with SCK running. The frame
logic must then stay held, or the next edge would count as edge 1 and the
rest of the frame would write, possibly with its bits shifted by a release
inside the recovery window. The arm register u_frame_arm, a flip-flop with
asynchronous set and clear (set_clear_flop), is cleared by RST_N and set by
SPI_CS_N high while RST_N is high, and the frame reset is released only while
it is set. The first frame after RST_N is therefore released by a SPI_CS_N
fall alone, at least 55 ns before SCK edge 1. The request registers take RST_N
only, and keep their reset value until the frame logic counts an edge, so
their release needs no removal check. The arm register holds its own value
on SCK and joins a scan chain, and under TEST_MODE its set is off.

Every core-side video unit keeps its own modulo-3 phase counter, which counts
0, 1, 2 from the release of rst_video_n, so all counters agree. After RST_N,
SOFT_RESET and every BIST run the banks run a clear sweep, and STATUS.READY
stays 0 until it ends. A frame whose first pixel reaches the core while
READY is 0 is ignored whole.

3 Pixel arithmetic
==================

This section is bit-exact. The reference model implements it as written, and
warped output is compared with that model pixel for pixel. Shifts written
``>>>`` are arithmetic and ``>>`` logical, and all values are integers.

3.1 Mesh
--------

Mesh point (i, j), with i from 0 to 25 and j from 0 to 15, lies at pixel
(32i, 32j) and is held at word 26j + i of the mesh SRAM. The word is
{dy[15:0], dx[15:0]}, each a two's complement 12.4 number in units of 1/16
pixel.

3.2 Interpolation
-----------------

For input pixel (x, y), with x from 0 to 799 and y from 0 to 479, the mesh
cell and fractions are::

    i = x >> 5, fx = x & 31, j = y >> 5, fy = y & 31

Each of dx and dy is interpolated vertically first, with P the mesh value::

    L   = P(i, j) (32 - fy) + P(i, j + 1) fy
    Rt  = P(i + 1, j) (32 - fy) + P(i + 1, j + 1) fy
    D   = L (32 - fx) + Rt fx
    d16 = (D + 512) >>> 10

D is in units of 1/16 pixel times 1,024, and d16 rounds it half up to 1/16
pixel. L and Rt need 21 bits and D 26 bits, signed. Because the largest x
and y give i = 24 and j = 14, the points i + 1 and j + 1 always exist.

3.3 Position and band check
---------------------------

The output position of the pixel follows from the interpolated dx16 and dy16::

    px16 = 16x + dx16    X = px16 >>> 4    u = px16 & 15
    py16 = 16y + dy16    Y = py16 >>> 4    v = py16 & 15

Y - y equals dy16 >>> 4. It must lie in the band [-8, -2] derived in section
4. Outside the band all four contributions of the pixel are dropped and
STATUS.MESH_RANGE is set. Only pixels in the band go to the splat.

3.4 Weights and contributions
-----------------------------

The four targets and their weights are listed below. The weights before the
shift sum to 256, so a full weight of 1.0 is 64 after it.

==============  =============================
Target          Weight
==============  =============================
(X, Y)          w00 = ((16 - u)(16 - v)) >> 2
(X + 1, Y)      w10 = (u (16 - v)) >> 2
(X, Y + 1)      w01 = ((16 - u) v) >> 2
(X + 1, Y + 1)  w11 = (u v) >> 2
==============  =============================

A target with X outside 0 to 799 or Y outside 0 to 479 is dropped, with no
status. A contribution is four 16-bit lanes {w, w B, w G, w R}, with R, G and
B the bytes [23:16], [15:8] and [7:0] of the input pixel. Every pixel issues
one contribution to each of the four banks, because its four targets have all
four row and column parities. A dropped target still takes its bank slot.

3.5 Weight cap
--------------

A contribution is dropped in all four lanes when the weight sum already held
for its target is above 192. This bounds every lane without saturation logic.
Before an add the weight sum is at most 192 and a contribution adds at most
64, so the weight sum stays at or below 256. Each color sum is at most 255
times its weight sum, which gives 256 x 255 = 65,280 at most, below 65,536.
No lane can overflow.

Saturating the lanes instead would let a compressed area, where many input
pixels meet in one output pixel, clip the color sums at 65,535 while the weight
sum kept growing. The quotient would then fall and the area turn dark. With
the cap, the extra pixels are left out and the color stays right.

3.6 Normalization
-----------------

The normalizer divides each color sum C of a retired pixel by its weight sum
W, rounding half up::

    c = (2C + W) / (2W)

The division is an integer division. Since C is at most 255 W, c is at most
255. The numerator needs 17 bits and the denominator 10 bits. A pixel with
W = 0 is sent as (0, 0, 0), with no status. This is normal, because the band
keeps each contribution above its input row. Row 479 receives no weight in
any frame, and the rows just above it receive none with a mid-band mesh. Magnified
areas can also leave pixels with no weight.

4 Displacement band
===================

The window holds ten output rows, and output row Y lives in slot Y mod 10.
Output row R is sent at the pins during input line R + 10. The normalizer
retires it during lines R + 9 and R + 10, so it must be complete when line
R + 8 ends. Line R + 9 is one line of margin, in which the retire can start
ahead of the output.

A pixel of input line y with k = dy16 >>> 4 reaches rows y + k and y + k + 1.
The two limits of the band follow:

* The lowest row that line y reaches is y + k. Row R then receives nothing
  after line R + 8 when k >= -8.
* Row R + 10 shares its slot with row R, which is cleared as it is retired,
  up to the end of line R + 10. The highest row that line y reaches is
  y + k + 1, so row R + 10 is reached no earlier than line R + 11 when
  k <= -2.

The band is therefore k in [-8, -2], and every pixel lands one to eight rows
above its input row. At any input line y the live rows are y - 10 to y - 1,
which fills the ten slots.

The mesh rule follows from the band. Every mesh point must have dy16 in
[-128, -17], that is dy from -8.0 to -1.0625 pixels. The interpolated d16 is a
weighted mean of four such points, rounded to an integer, so it stays in the
same range and every pixel is in the band. A mesh that breaks the rule loses
the pixels outside the band and sets MESH_RANGE.

5 Accumulator banks
===================

5.1 Addressing
--------------

A contribution to output pixel (X, Y) goes to bank b, macro m and word a, as
listed below.

========  ================================  ========
Item      Value                             Range
========  ================================  ========
bank b    2 (Y mod 2) + (X mod 2)           0 to 3
column c  X >> 1                            0 to 399
macro m   c mod 2                           0, 1
word a    ((Y mod 10) >> 1) 200 + (c >> 1)  0 to 999
========  ================================  ========

A bank holds the five slots of one row parity, each of 200 words per macro,
so 1,000 of the 1,024 words are used. Consecutive pixels of a row alternate
between two banks, and the successive pixels of a row within one bank
alternate between its two macros.

5.2 Entry
---------

An entry is 64 bits in four 16-bit lanes, laid out as below. Each lane sits
under its own quarter of the macro's pin edge.

=====  ============
Bits   Lane
=====  ============
63:48  weight sum W
47:32  blue sum
31:16  green sum
15:0   red sum
=====  ============

5.3 Slot schedule
-----------------

A free-running counter divides core time into three-cycle frames, and each
bank has the fixed schedule below, the same in all four banks. In phase 2 the
retire read and the clear write use different macros of the bank, because
successive retired entries of a bank alternate between its macros, also from
the end of one row to the start of the next.

=====  =========================================================================
Phase  SRAM operation
=====  =========================================================================
0      read for the incoming contribution, issued before the buffer lookup
1      write of the entry evicted from the write-combining buffer, if any
2      retire read on one macro and clear write of the previous retired entry on
       the other macro
=====  =========================================================================

A pending clear is written in the next phase 2 even when no retire read goes
with it. Pairing the clear with the next retire read instead would leave the
last entry of a row uncleared until that bank's next retire, a line later,
and a contribution of row R + 10 to the same word could land in between and
then be wiped.

5.4 Read-modify-write loop
--------------------------

The loop from read address to write of the same entry is five cycles, as
listed below for a read address registered at edge t.

==============  ==============================================================
Edge            Step
==============  ==============================================================
t               read address registered
t + 1           SRAM latches the address
t + 2           DOUT registered, with no logic between
t + 2 to t + 3  compare with the buffer and the eviction register, weight cap,
                16-bit adds on the hit entry or the SRAM data
t + 3           result in the buffer, eviction chosen
t + 5           eviction written to the SRAM in phase 1
==============  ==============================================================

The compare and the 16-bit add share one cycle, and the cap is checked on the
selected weight sum in parallel with the add.

5.5 Write-combining buffer
--------------------------

The buffer holds ``WC_ENTRIES`` entries, is fully associative and replaces the
oldest entry. An entry leaves it only by eviction or by retirement. Its rules
are listed below, and their ordering is model-checked as described in section
14.

* The eviction register stays visible to the compare until it is replaced
  or invalidated by a retire, so that it covers every read that the SRAM sampled before the eviction
  write landed. The next pixel's read is latched at t + 4, before the write
  lands at t + 5, and is compared from t + 5 to t + 6.
* A hit in the buffer takes priority over a hit in the eviction register.
* A retire read is compared in the same way. On a hit the buffer or eviction
  register data is used, the buffer entry is dropped without a write, and the
  clear then zeroes the SRAM word.
* A retire that hits the eviction register also invalidates it, so that row
  R + 10 cannot add to the old sum of row R.

5.6 Retire and clear sweep
--------------------------

Output row R lives in the two banks of its parity. Each bank retires one entry
per three-cycle frame, so a row of 800 pixels is retired in 1,200 cycles at
most, half a line. The normalizer is paced by the output FIFO, which the
output side drains during line R + 10. Each retired word is cleared in the
next phase 2 of its bank.

The clear sweep writes zero to all 1,000 words of the eight bank macros in
parallel, one word a cycle, and empties every buffer entry and eviction
register. It takes 1,000 cycles and runs after RST_N, after SOFT_RESET, after
every BIST run, and during input line 0 of the frame that follows an aborted
warped frame. The first contribution of a frame can come from line 1, because a
pixel of line 1 with k = -2 reaches row 0 through its lower targets. The sweep
starts about 0.2 us after row 0 reaches the core and ends 10 us later, well
inside line 0, which lasts at least 26 us. An aborted frame that was bypassed
or ignored left the banks clear, so no sweep follows it.

6 Throughput
============

The interpolator takes at most one pixel from the input FIFO per three-cycle
frame, in phase 0. The schedule of section 5.3 has no stall, so a line of 800
pixels takes 2,400 cycles and the core carries 100 / 3 = 33.3 Mpixel/s. The
panel needs 800 x 480 x 60 = 23.0 Mpixel/s of active pixels, and a 33 MHz
input with 800 active pixels in a line of at least 864 cycles brings no more
than 33.0 Mpixel/s within a line.

LINE_LOAD measures the core, not the input. For each active line it is three
times the number of three-cycle frames, from the frame of the line's first pop
to that of its last pop, in which the interpolator took a pixel, or had one
waiting and did not take it. Frames in which the FIFO was empty do not count,
so a slow input does not raise the figure, and a backlogged input, which has a
pixel waiting in every frame, counts one frame per pixel as well. A line
without stalls reads exactly 2,400. The register holds the largest value over
the rows of the last warped frame. The figure::

    cycles_per_kpixel = 1,000 LINE_LOAD / 800

is 3,000 for a stall-free line, which is the limit of the specification. Any
stall in a line would exceed it.

7 Memories and BIST
===================

7.1 SRAMs
---------

The nine SRAMs are single-port macros of the PDK with a BIST port, listed
below. Their total area is 2,191,289 um2.

===================  ================================  ===============  =========
Instance             Macro                             Size (um)        Use
===================  ================================  ===============  =========
u_bank0..3/u_ram0    RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  bank b,
                                                                        macro 0
u_bank0..3/u_ram1    RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  bank b,
                                                                        macro 1
u_interp/u_mesh_ram  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  mesh,
                                                                        416 words
===================  ================================  ===============  =========

The macro inside each wrapper is named u_macro. A_DLY is tied to 1, and A_BM
and A_BIST_BM to all ones. A_CLK and A_BIST_CLK share one clock net, because
DOUT is timed from A_CLK in both modes. Clock to DOUT is 7.35 ns at the slow
corner and 2.70 ns at the fast one. These figures come from the macros'
Liberty views and are estimates until the layout is extracted.

7.2 Ownership
-------------

The macros have one owner at a time: video, the clear sweep or the BIST. A
BIST start is accepted only with READY = 1, WARP_EN = 0, no warped frame in
progress and no sweep running. While a BIST run, or the sweep after RST_N,
SOFT_RESET or BIST, runs, writes of WARP_EN = 1, MESH_DATA and SOFT_RESET are refused and flagged.
Reads are always answered. A BIST run destroys the mesh, so it clears
STATUS.MESH_VALID, and WARP_EN cannot be set again until a complete mesh load
sets it.

7.3 March test
--------------

mbist_ctrl runs March C- on all nine macros in parallel through their BIST
ports, broadcasting address, operation and background to a collar beside each
macro. The elements are listed below, for N = 1,024 broadcast addresses.

=======  =====  ===============
Element  Order  Operations
=======  =====  ===============
1        any    write 0
2        up     read 0, write 1
3        up     read 1, write 0
4        down   read 0, write 1
5        down   read 1, write 0
6        any    read 0
=======  =====  ===============

The test runs once with a solid background and once with a checkerboard.
Data bit k at address a is the element's polarity XOR (checkerboard AND
(k[0] XOR a[0])). The collar expands this to BIST_DIN, compares DOUT in the
cycle after it is registered, and keeps a sticky fail bit, read as BIST_FAIL
bit 2b + m for the banks and bit 8 for the mesh. BIST_EN changes only with one
idle cycle before and after it.

A run takes 2 x 10 x 1,024 = 20,480 operation cycles, plus the start cycle
and three compare cycles, so BIST_CYCLES reads 20,484. The specification's
limit is 24,999.

The mesh macro decodes nine address bits, so broadcast addresses 512 to 1,023
would alias onto words 0 to 511. In the descending elements they would write
words early and fail a good macro. Its A_BIST_MEN is therefore held low for
broadcast addresses of 512 and above.

8 Scan
======

Every flip-flop is a scan flip-flop. The cells are swapped after the
floorplan, and eight chains are stitched by location after the first global
placement, with lengths within 5% of each other. Once the clock tree is
built the same flip-flops are stitched again in the order of a walk of the
test clock's tree, so that neighbours in a chain share a leaf or a near
branch and a hop needs no hold delay (run r27). Each chain starts with its
share of the PCLK_IN registers and goes on with its share of the CORE_CLK
registers, and chain 0 ends with the SCK registers, so a chain changes domain
at most twice. No chain ends on the first stage of a synchronizer. Chain i enters on VIN_RGB[i] and leaves on
VOUT_RGB[i]. The scan output muxes exist in wrp_core with their data inputs
tied low until stitching.

Under TEST_MODE the PCLK_IN and SCK trees take CORE_CLK through u_pclk_mux
and u_sck_mux, the reset synchronizers are bypassed, and every clock gate is
open. Shift runs at 20 MHz with tester input and output delays of 20% of the
period.

Each clock gate is a clock_gate wrapper around sg13g2_slgcp_1 with TEST_MODE
on its test enable (SCE). While TEST_MODE is 1 a gate passes every CORE_CLK
edge whatever its enable, so that every flip-flop behind it shifts and
captures. The 54 gates are listed below.

===========  =============================  =================================
Unit         Gates                          Registers behind them
===========  =============================  =================================
splat        u_pixel_gate, u_weight_gate,   pixel, weights and color products
             u_red_gate, u_green_gate,
             u_blue_gate
acc_bank,    g_entry[0..6].u_entry_gate,    write-combining entries,
each of 4    u_contrib_gate, u_evict_gate,  contribution, eviction and retire
             u_retire_gate                  data
normalizer   g_queue[0..7].u_entry_gate     output queue entries
mbist_ctrl   u_clock_gate                   March sequencer
===========  =============================  =================================

Some of these registers keep a value for a later reader only while their gate
is closed. A bank's retire data, for example, is read again in the next cycle
for the odd pixel. Under TEST_MODE they load on every edge, so video under
TEST_MODE is not that of functional mode and is not specified. The test
enables are checked by the scan shift simulation of the stitched netlist, in
which a gate that stays closed cuts its chain. The RTL testbench cannot show
them at the pins, because under TEST_MODE the video input is sampled on
CORE_CLK, three times as fast as the core takes pixels, so no frame within
the raster rules can be sent.

9 Floorplan
===========

9.1 Core and die
----------------

Utilization is the standard-cell area without fill and decap, divided by the
core area less the macro area. Its target of 56% sets a square core from the
cell area A of the routed chip and the 2,191,289 um2 of the nine SRAMs::

    side = sqrt(A / 0.56 + 2,191,289 um2)

A is the area measured after detailed placement, grown by what the clock tree
and routing add to it, because the utilization is judged on the routed chip.
The core and die derived in this way are the outline of the RTL freeze
candidate (run r16). The derivation is listed below.

===========  =================================================  ================
Item         Derivation                                         Value
===========  =================================================  ================
Placed area  standard cells after detailed placement            0.778 mm2
Growth       clock tree +7.6%, routed chip +10.6%, both over    x 1.106
             the placed area
Cell area A  0.778 mm2 x 1.106                                  0.86 mm2
Core side    sqrt(0.86 mm2 / 0.56 + 2.191 mm2)                  1.930 mm
Core         4,032 sites of 0.48 um and 512 rows of 3.78 um     1,935.36 um
                                                                square
Core origin  south-west corner of the core in the die           (370.56, 370.44)
Die margin   seal ring 70 + bond pad 70 + pad cell 180 + core   370 um a side
             ring and clearance 50
Die side     1,935.36 + 2 x 370, rounded up to whole microns    2,676 um
Pads         22 pads of 80 um and two 180 um corners, with      2,400 um a side
             140 um of seal ring and bond pad at each end
===========  =================================================  ================

The site and row grids meet every 30.24 um, and 1,935.36 um is the first such
length above the derived side, so the core is exactly square. The die is a
whole number of microns so that the pad rows fill without a gap, which leaves
core margins of 370.08 to 370.56 um. A side of 22 pads keeps 276 um of filler,
so the die is set by the core and not by the pads.

The routed chip of the freeze candidate holds 0.8576 mm2 of standard cells
(run r22). On 1.554 mm2 of core outside the macros this is a utilization of
55.2%. From this area the derivation above gives a side of 1,929 um, and so
the same core of 1,935.36 um. The outline is frozen there, at a die of
7,160,976 um2 against the specification's 7,161,000 um2. The signed-off chip
of release 1.0 holds 0.8390 mm2 of standard cells, a utilization of 54.0%,
since the chains stitched along the tree need fewer hold cells (runs r30 and
r33). The ECO of release 1.1 adds 0.0036 mm2, for 0.8426 mm2 and 54.2% (run
r35).

9.2 Pads
--------

The 81 pads are 65 signals and 16 supplies in an 88-lead QFN, which has 22
leads a side. The pads per side are listed below.

=====  =======================  ==========================  =====
Side   Signals                  Supplies                    Total
=====  =======================  ==========================  =====
West   19 video in              VDD, VSS, IOVDD             22
North  9 video in, 9 video out  VDD, VSS, IOVDD, IOVSS      22
East   19 video out             VDD, VSS, IOVSS             22
South  9 SPI and control        VDD, VSS, 2 IOVDD, 2 IOVSS  15
=====  =======================  ==========================  =====

Core VDD and VSS are on every side for the static drop, and the I/O supplies
go where the count allows. The pad order on each side is listed below, west
and east from south to north, north and south from west to east.

========  ===========  ============  ============  =========
Position  West         North         East          South
========  ===========  ============  ============  =========
1         VIN_RGB[0]   PCLK_IN       VOUT_RGB[0]   IOVDD
2         VIN_RGB[1]   VIN_HSYNC     VOUT_RGB[1]   IOVSS
3         VIN_RGB[2]   VIN_VSYNC     VOUT_RGB[2]   SCK
4         VIN_RGB[3]   VIN_DE        VOUT_RGB[3]   SPI_CS_N
5         VIN_RGB[4]   VIN_RGB[19]   VOUT_RGB[4]   SPI_MOSI
6         VIN_RGB[5]   VIN_RGB[20]   VOUT_RGB[5]   SPI_MISO
7         VDD          VIN_RGB[21]   VDD           VDD
8         VIN_RGB[6]   VIN_RGB[22]   VOUT_RGB[6]   CORE_CLK
9         VIN_RGB[7]   VIN_RGB[23]   VOUT_RGB[7]   VSS
10        VIN_RGB[8]   VDD           VOUT_RGB[8]   RST_N
11        VIN_RGB[9]   IOVDD         VOUT_RGB[9]   TEST_MODE
12        VIN_RGB[10]  IOVSS         VOUT_RGB[10]  SCAN_EN
13        VSS          VSS           VSS           FAULT_N
14        VIN_RGB[11]  VOUT_RGB[23]  VOUT_RGB[11]  IOVDD
15        VIN_RGB[12]  VOUT_RGB[22]  VOUT_RGB[12]  IOVSS
16        VIN_RGB[13]  VOUT_RGB[21]  VOUT_RGB[13]
17        VIN_RGB[14]  VOUT_RGB[20]  VOUT_RGB[14]
18        IOVDD        VOUT_RGB[19]  IOVSS
19        VIN_RGB[15]  VOUT_DE       VOUT_RGB[15]
20        VIN_RGB[16]  VOUT_VSYNC    VOUT_RGB[16]
21        VIN_RGB[17]  VOUT_HSYNC    VOUT_RGB[17]
22        VIN_RGB[18]  PCLK_OUT      VOUT_RGB[18]
========  ===========  ============  ============  =========

PCLK_IN sits next to the north-west corner and PCLK_OUT next to the
north-east corner. CORE_CLK is at the south centre between VDD and VSS. The
signal pads are spread evenly over the side between the corners.

9.3 Macro arrangement
---------------------

The accumulator macros stand in a west column and an east column, flush with
the core's west and east edges, two banks each, with a spine between them.
Each bank is a facing pair across a horizontal channel, with macro 0 below it
in MX and macro 1 above it in R0. The macro pins lie along one long edge, so both
macros of a bank have their bit i pins at the same x, and the bank's data path
is laid out bit-sliced along the channel, with the address and tag logic at
mid-macro. The south channel holds banks 0 (west) and 1 (east), and the north
channel banks 2 (west) and 3 (east), so a retired row uses the two ends of one
channel. The backs of the middle macros face each other, 7.56 um (two cell
rows) apart, with no pins between them. The mesh SRAM stands in R0 at the
core's north edge, centred over the spine, with its pins facing down. Every
macro has a placement halo of 7.56 um.

The arrangement needs a core of about 1,820 um, as derived below, so it holds
56% utilization for a cell area of 0.63 mm2 or more, which covers the 4-entry
build.

=========  ===================================================  ========
Direction  Contents                                             Minimum
=========  ===================================================  ========
Width      two macro widths 1,569 + spine 250                   1,819 um
Height     four macro heights 1,346 + two channels 240 + north  1,823 um
           band 230 + back gap 8
=========  ===================================================  ========

The spine, channels and band are set from the core side S = 1,935.36 um and
the macro size of 784.48 x 336.46 um, as listed below.

==========  ==================================================  =========
Region      Derivation                                          Size (um)
==========  ==================================================  =========
Spine       S - 2 x 784.48                                      366.40
North band  234.36 (62 rows) raised by 4 rows                   249.48
Back gap    two rows                                            7.56
Channels    (S - 4 x 336.46 - 249.48 - 7.56) / 2                166.24
Macro halo  two rows                                            7.56
Mesh strip  north band less the mesh SRAM height of 191.34      58.14
==========  ==================================================  =========

The north band must be at least 230 um high. It is four rows taller than the
234.36 um it started at, so that the strip between the mesh SRAM and the
macros of banks 2 and 3 carries the wires between the two halves of the band,
the spine and the mesh pins (run r13). Cells in that strip, across the width
of the mesh SRAM, are held to 50% density (run r09).

The placement is listed below, with the core's south-west corner as origin.

====================  ===========  ==================  ====================
Object                Orientation  x (um)              y (um)
====================  ===========  ==================  ====================
Bank 0 and 1 macro 0  MX           0 and 1,150.88      0
South channel                      full width          336.46 to 502.70
Bank 0 and 1 macro 1  R0           0 and 1,150.88      502.70
Back gap                           both columns        839.16 to 846.72
Bank 2 and 3 macro 0  MX           0 and 1,150.88      846.72
North channel                      full width          1,183.18 to 1,349.42
Bank 2 and 3 macro 1  R0           0 and 1,150.88      1,349.42
North band                         full width          1,685.88 to 1,935.36
Mesh strip                         759.36 to 1,176.00  1,685.88 to 1,744.02
Mesh SRAM             R0           759.36              1,744.02
Spine                              784.48 to 1,150.88  full height
====================  ===========  ==================  ====================

9.4 Regions
-----------

The logic is placed by region, as listed below. Halos around the macros come
out of the channels and the band.

==========  ============================  ==========================================
Region      Extent                        Logic
==========  ============================  ==========================================
Channels    1,935.36 x 166.24 um, two     bank bit slices, DOUT and DIN registers,
                                          collars, tag logic at mid-macro under the
                                          address pins
Spine       366.40 um wide, full height   splat and normalizer between the channels,
                                          registers, SPI, BIST and the clock root
                                          towards the south
North band  249.48 um, full width         video capture and input FIFO (north-west),
                                          mesh SRAM with the interpolator beside and
                                          below it, output FIFO and vout_timing
                                          (north-east)
SPI fence   126.72 x 83.16 um at          SCK registers, SCK mux and the SPI_MISO
            (792.48, 0) um                enable inverter, by the SPI pads
Ring gap    outside the core              video-in wiring up the west side and
                                          video-out wiring down the east side, on
                                          Metal2 to Metal4 under the core ring
==========  ============================  ==========================================

The SPI pads stand under the bank 0 macro, so the nearest core area is the
south-west corner of the spine. The SCK logic is fenced there during
placement, and the fence is lifted before the clock trees are built. The
request and read data crossings run from the fence to the register file,
which synchronizes them on CORE_CLK. The SPI_MISO enable has an inverter of
its own, kept from repair, because the SPI_CS_N to SPI_MISO path has only
what the two 45 ns port delays leave of the SCK period (run r28).

The floorplan, pin placement, power grid and clock scripts find macros and
cells by query.

9.5 Fill
--------

The kit's metal fill is drawn inside the seal ring after the GDS merge. Activ
and GatPoly are filled by the project's own stage, because the kit's step for
these layers does not end in reasonable time on this die. The stage places
tiles of GatPoly filler over Activ filler on one 5.6 um lattice wherever a tile
fits inside the seal ring and clear of every placed cell, macro and pad: the
band between the core and the pad ring, the gaps between bond pads, the die
corners, the strip under the mesh SRAM and those macro halos where the lattice
fits. The standard-cell rows, filler cells included, stay empty. The
keep-outs follow the kit's filler spacings. On the freeze candidate the fill
raises Activ from 31.65% to 39.17% and GatPoly from 11.18% to 20.13% (run
r26).

The kit's metal fill keeps 1.5 um between its squares and finds little room
between the routes of the core. The same stage therefore fills Metal2 outside
the macros and pads with 1.0 um squares on one 1.42 um lattice, 0.42 um from
any wire, so that every 800 um window holds at least 25% of Metal2. The
lowest window, over the west macro column and the spine, rises from 24.9% to
27.0% (run r29).

10 Power grid
=============

Signals route on Metal1 to Metal5, and the two top metals carry power. The
grid is listed below. The ring is joined to the four VDD and four VSS pads,
one of each on every side. Widths and pitches are starting values, changed
only to meet the static drop.

=========  ====================================  ============================
Layer      Use                                   Start value
=========  ====================================  ============================
TopMetal1  core ring, vertical sides             10 um per net, 5 um spacing,
                                                 6 um from the core
TopMetal2  core ring, horizontal sides           as TopMetal1
TopMetal1  vertical straps over the core         6 um, 100 um pitch
TopMetal2  horizontal straps over the core       6 um, 100 um pitch
Metal5     straps over each SRAM, crossing its   3 um, 40 um pitch, from
           Metal4 VDD, VDDARRAY and VSS pins     10 um in
Metal1     follow-pin rails, tied to the straps  cell rails
=========  ====================================  ============================

The static drop limit is 3% of the supply on each rail, with the supply fed at
the pads only. The drop is checked with two activities: the video workload,
and the BIST, which accesses every macro in every cycle. In video each bank
macro sees about one access in three cycles, from the contribution reads, the
eviction writes, and the retire reads and clears of its own row parity. The
BIST therefore draws about three times the SRAM current of video.

11 Clock structure
==================

CORE_CLK enters at the south centre and runs up the spine to a root at the
core centre. From there a branch runs along each channel to the bank
registers and the SRAM clock pins at mid-macro, and further branches feed the
north band and the south of the spine. The SRAM clock pins may be scheduled up
to 0.5 ns ahead of the bank registers, because the read path binds while the
SRAM inputs have about 5 ns to spare.

The PCLK_IN tree runs along the north band, from PCLK_IN next to the
north-west corner to vout_timing in the north-east. SCK has a small local tree
at the south. Under TEST_MODE both take CORE_CLK through their clock muxes.
PCLK_OUT is the inverted PCLK_IN, taken from the PCLK_IN tree at vout_timing.

12 Timing budgets
=================

The main budgets at the slow corner (1.08 V, 125 C, 5% OCV) are listed below.

=========================  ========================================================
Path                       Budget
=========================  ========================================================
SRAM DOUT to its register  10 - 0.3 - 7.72 (7.35 with late derate) leaves
                           1.98 ns for skew, wire and setup, and up to 0.5 ns more
                           from the early SRAM clock
Buffer compare and add     one cycle from the DOUT register: nine tag compares,
                           one-hot select, weight cap compare and 16-bit add
Region to region           registered at both ends, one cycle for up to 1 mm of
                           wire
Video in                   11 ns max and 2 ns min after PCLK_IN at the pins,
                           captured in the north-west
Video out                  valid 8 ns before and 4 ns after PCLK_OUT rising, 10 pF.
                           Data leave on PCLK_IN rising and PCLK_OUT rises half a
                           period later, which leaves -11.15 to +7.15 ns for
                           data-to-clock skew at 30.3 ns
SPI                        input and output delay 45% of the SCK period. MISO is
                           launched on SCK rising and has 55 ns. The path takes
                           about 5.6 ns: SCK input pad 0.7, tree and inversion
                           0.4, clock to output 0.5, output pad at 10 pF 4.1 to
                           4.2. A falling-edge launch would leave 5 ns
Crossings, RST_N, FAULT_N  set_max_delay of at most 10 ns with set_false_path
                           -hold
Shift                      input and output delay 20% of the 50 ns period, 10 pF
=========================  ========================================================

The video out window follows from the edges. The panel samples at PCLK_OUT
rising, half a period (15.15 ns) after the PCLK_IN edge that launches the
data, and needs the data 8 ns before it. The data path to the pins may
therefore be up to 15.15 - 8 = 7.15 ns slower than the PCLK_OUT path. The
data must also hold until 4 ns after that edge, which is 30.3 - 15.15 - 4 =
11.15 ns before the next launch, so the data path may be up to 11.15 ns
faster.

The video in window leaves 30.3 - 0.3 - 11 = 19 ns for the input pad, wire
and setup. Hold binds instead: the PCLK_IN insertion delay at the capture
registers must stay below the 2 ns minimum plus the data pad delay, so the
capture registers are placed in the north-west beside the PCLK_IN pad.

The set_max_delay on the crossings keeps the skew between the Gray pointer
bits, and between a request and its data, below one core cycle. The frame
toggle flips on the PCLK_IN edge that sets VOUT_VSYNC. Its synchronized level
and the edge register feed the enable of the 16-bit count with no register in
between, so the count changes on the second or third CORE_CLK edge after the
toggle reaches u_frame_sync. With the pad 2 to 5 ns behind the toggle, that is
about 15 to 36 ns after VOUT_VSYNC rises at the pin, inside the 10 to 40 ns of
the interface document. It is the
only exception on these paths, and no SRAM path carries one.

The output pads' Liberty limits (2.1 pF at the slow corner and 6.5 pF at the
fast one) lie below the 10 pF board load. Their PAD pins are therefore held to
their characterized tables, which reach 15 pF, instead of the default limit.

13 Verification figures
=======================

The self-checking testbench is written from this specification and the
interface document, and the reference model follows section 3. The bench
prints two figures, which are held to the limits listed below.

=================  ======================================  ==============
Figure             Source                                  Limit
=================  ======================================  ==============
cycles_per_kpixel  LINE_LOAD at the end of each video run  3,000 at most
bist_cycles        BIST_CYCLES after a run                 24,999 at most
=================  ======================================  ==============

14 Frame counter ECO
====================

Release 1.1 adds FRAME_COUNT at address 0x0A and reads ID as 0x5752_0101. The
change is made as an ECO on the signed-off database of release 1.0, so the
RTL, bench, constraints and scripts of 1.0 stay as they are and still rebuild
that database. The RTL and test changes are patches in eco/frame_count/,
which the build applies to a copy, and the copy is synthesized with the
unchanged synthesis script.

The ECO script copies the fan-in cones of the new registers and of the read
data register, whose read mux gains an address, from that netlist into the
routed database of 1.0. It removes the gates that then drive nothing, places
the new cells on free sites beside the logic that they join while every other
cell stays locked, hangs the new flip-flops on leaves of their own clock tree
and adds them to the scan chains. It then routes incrementally, repairs
antennas and timing, and places fill again. Its sign-off configuration holds
the limits of 1.0, a frozen table against the routed 1.0 database and goals on
the size of the change.

15 Release 2.0
==============

Release 2.0 is the function of release 1.1 laid out anew on a smaller die, for
die cost. Its RTL is that of 1.1, the RTL of 1.0 with the patches of
eco/frame_count/ applied to a copy, synthesized with the unchanged script and
taken through the whole flow from the floorplan on. Its registers, ID and
pins are those of 1.1. The outline of 1.x was derived from a cell area that
later fell by about 19,000 um2 of hold cells, so 1.0 and 1.1 are signed off at
54.0% and 54.2% utilization, below the specification's 56%.

15.1 Outline
------------

The core of 2.0 is derived from the cell area of a first route of 2.0 on a
candidate core near the final one, as section 9.1 derives that of 1.0. The
aim is 55.7%, below the 56.0% ceiling by the 1% that the routed cell area
moves between runs on one outline. The core need not be exactly square. Its
width is a whole number of sites and its height a whole number of rows, which
moves the utilization in steps of about 0.03 points (one site) and 0.27 points
(one row). The derivation is listed below.

============  ===================================================  ==================
Item          Derivation                                           Value
============  ===================================================  ==================
Cell area A   routed standard cells on the candidate core of       849,370 um2
              4,008 sites by 509 rows (56.24%)
Core area     A / 0.557 + 2,191,289 um2                            3,716,190 um2
Core          4,016 sites of 0.48 um by 510 rows of 3.78 um,       1,927.68 x
              the smallest die among the cores at 55.55% to        1,927.80 um
              55.85%
Core origin   on the site grid and the 0.42 um track grid          (370.56, 370.44)
Die side      1,927.80 + 370.44 at least 370.08 from the top       2,669 um
              edge, in whole microns
Die area      2,669 um square                                      7,123,561 um2
============  ===================================================  ==================

The die stays square. Its clearance to the core is 370.56 and 370.44 um at
the south-west corner, and 370.76 um at the north-east corner, where the
0.12 um by which the core is higher than wide is taken up. Every clearance is
at least the 370.08 um of 1.0, which the core ring and the pad ring need. On
this outline the routed chip holds 849,629 um2 of standard cells, 55.72%
(run r36). The floorplan check fails a routed 2.0 layout above 56.0% and
reports it against a floor of 55.5%. A placed layout, at about 51%, and the
layouts of 1.x are held to the ceiling alone.

15.2 Differences from release 1.x
---------------------------------

The arrangement of section 9.3 stands on the smaller core. Its sizes on the
2.0 core are listed below. The pad ring keeps its order, and the pads stand at
a pitch of 91 um in place of 92 um, and 131 um on the south side in place of
132 um.

==========  ==========  ==========
Region      1.x (um)    2.0 (um)
==========  ==========  ==========
Core        1,935.36    1,927.68 x
            square      1,927.80
Die         2,676       2,669
Spine       366.40      358.72
Channels    166.24      162.46
North band  249.48      249.48
==========  ==========  ==========

The frame counter's flip-flops are placed and clocked by the flow like every
other register, where 1.1 put them on the free places of sixteen clock leaves
of 1.0. The scan chains are stitched with them, 986 or 987 flip-flops each.
After routing the flow of 2.0 reads the parasitics of sign-off's extraction
engine with sign-off's capacitance bounds at each corner (run r37 gives the
correlation behind it). The flow of 1.x is
unchanged, and its databases equal those of runs r33 and r35.

16 Release 2.1
==============

Release 2.1 is the die of release 2.0 closed anew with CORE_CLK at 120 MHz (a
period of 8.333 ns) in the functional and BIST modes, so that one die serves
a 100 MHz grade and a 120 MHz grade. Its RTL, registers, ID, pins, pad ring,
core outline, die and pinout are those of 2.0, and only the layout inside the
core is new. The 2.1 build takes the sources and settings of 2.0 and adds its
own, so the 2.0 layout rebuilds as released.

16.1 Period
-----------

The period is set by the SRAM read path. The budget at the slow corner is
listed below for one clock period T, with the SRAM clock L ahead of the DOUT
registers.

=======================  ===================================  ============
Item                     Value                                At 8.333 ns
=======================  ===================================  ============
Clock to DOUT            7.35 ns, 7.72 ns with late derate    7.72 ns
Setup uncertainty        0.3 ns                               0.3 ns
Scan flop setup          about 0.33 ns                        0.33 ns
Left for wire and skew   T - 0.3 - 7.72 - 0.33 + L            -0.02 + L
=======================  ===================================  ============

Without a lead nothing is left at 8.333 ns. With the lead of section 11, up
to 0.5 ns, the path keeps a few tenths of a nanosecond for its wire. A period
of 8.0 ns would leave no margin even with the full lead, and would need a new
stage in the read path and in the accumulator loop, which the requirements
keep at five cycles.

16.2 SRAM clock schedule
------------------------

The lead of a macro is the mean late arrival of the clock at its DOUT
registers less the late arrival at its A_CLK, at the slow corner. After the
tree is built, a step of the clock tree stage reads the worst read slack of
each macro. A macro under 0.25 ns gets a clock buffer of its own, fed from
the first tree net above its leaf that gives the lead that the missing slack
asks for, within 0.45 ns. Trim buffers in series take back a level that leads
by more. The step stops 0.05 ns short of the 0.5 ns, since repair and routing
move the lead by about that much. An early clock costs the macro's inputs
setup slack, which they have to spare, and eases their hold, so fewer hold
cells are needed in front of the macros.

16.3 Differences from release 2.0
---------------------------------

The flow of 2.1 differs from that of 2.0 in the items below.

* Synthesis, every timed stage, the early check and the hand-off views read
  the constraints with CORE_PERIOD = 8.333.
* The SRAM clock step of section 16.2.
* After detailed routing, repair runs in rounds of its own on the parasitics
  that the final stage reads (OpenROAD's extraction, with sign-off's
  capacitance bounds at each corner), and ends once setup keeps 0.05 ns and
  hold 0.03 ns.

17 Release 2.2
==============

Release 2.2 is the 120 MHz die of release 2.1 laid out anew with spare cells
spread over the standard-cell regions and a REVISION field that metal alone
can set, so that a fix after tape-out can be made as a metal-only ECO. Such an
ECO keeps every base layer (wells, diffusion, poly, contacts, the cells,
fillers, decaps and the front-end fill) and changes only metal and vias.
Function, registers, pins, pad ring, core outline, die and package are those
of 2.1, and so is every target of section 16. ID reads 0x5752_0201 (REVISION
0x02), so that software tells the ECO-ready base from 2.0 and 2.1. The chain
lengths change, and the 2.2 pinout stands in a document of its own.

The spares, the revision ties and the ID value are a patch of their own in
eco/spare/, applied after those of eco/frame_count/ to the copy of 2.2, with
patches of the bench, the reset simulation and the BIST netlist bench for the
new ID. Every other unit keeps its RTL.

17.1 Fix classes and cluster
----------------------------

The spares serve the fixes that metal ECOs usually carry, listed below with
the cells that each takes.

=====================================  ==========================================
Fix                                    Cells
=====================================  ==========================================
New register bit with read-back        flip-flop, MUX2 for the read mux, NAND2 or
                                       NOR2 with INV for the write decode
Inverted, missing or extra term        NAND2, NOR2, AOI21, OAI21, INV
Changed mux select or reset value      MUX2, INV, XOR2
Counter compare off by one             XOR2 with NAND2 or NOR2 (XNOR2 as XOR2
                                       and INV)
Inverted output in the PCLK_IN domain  INV or XOR2, and the PCLK_IN flip-flop of
                                       the clusters by the video logic
Buffer for a new net of some 300 um    MUX2 with its select tied, or INV and a
                                       NAND2 with joined inputs
=====================================  ==========================================

A half cluster holds the cells below, 161.5 um2 with the scan flop that the
flip-flop becomes. AND2 and OR2 are made from NAND2 and NOR2 with the INV,
XNOR2 from XOR2 and INV, and a further NOR2 or NAND2 from the AOI21 or OAI21
with one input tied, so the half cluster carries none of these. The first
route carried a second NAND2, a second NOR2 and a BUF4 as well, and was cut
back to these cells (section 17.2).

=====================  =====  ======================  ==========
Cell                   Count  Inputs tied             Area (um2)
=====================  =====  ======================  ==========
sg13g2_sdfrbp_1        1      D low, RESET_B high     68.95
sg13g2_mux2_1          1      3 low                   18.14
sg13g2_nand2_1         1      2 low                   7.26
sg13g2_nor2_1          1      2 high                  7.26
sg13g2_xor2_1          1      2 low                   14.52
sg13g2_a21oi_1         1      3 low                   9.07
sg13g2_o21ai_1         1      3 high                  9.07
sg13g2_inv_1           1      1 low                   5.44
sg13g2_tiehi           1      drives 6                7.26
sg13g2_tielo           2      drive 6 each            14.52
=====================  =====  ======================  ==========

The 18 tied inputs take three tie cells of six loads each, under the kit's
fanout limit of 8. Every output is left open. The flip-flop enters as the plain cell
(sg13g2_dfrbp_1) that the scan swap replaces, so that its scan enable joins
SCAN_EN like every register's and it is stitched into a chain. Its clock is
that of the logic around it: CORE_CLK, PCLK_IN behind u_pclk_mux in the four
clusters by the video logic, and SCK behind u_sck_mux in the cluster by the
SPI slave. An ECO register then needs neither a clock tree change nor a
restitch, and no register is left unclocked.

17.2 Budget, count and distance rule
------------------------------------

The spare area comes out of the headroom under the 56.0% ceiling. The core
outside the macros is 1,524,892 um2, so the ceiling is 853,940 um2 of cells,
17,209 um2 over the 836,731 um2 of 2.1. Routed cell area moves by up to about
1% between layouts of one netlist, so some 6,000 um2 is kept back, and the
spares may take about 11,000 um2.

The clusters stand on a grid of the standard-cell regions: the spine between
the macro columns (343.6 um wide after the halos), the four channel segments
(784.5 by 147.3 um), the two corners of the north band (748.0 by 241.9 um)
and the strip under the mesh macro. Each region of width w and length l is
covered by k lines along its length with n points each, so that every spot
lies within the rule d (Manhattan) of a point when w / 2k + l / 2n <= d. The
number of lines is the one that needs the fewest points. The counts for three
rules are listed below, with the 116 um2 of the revision ties.

=====  =========================  =====  ==========  =================
Rule   Cluster                    Count  Spare area  Within 11,000 um2
=====  =========================  =====  ==========  =================
150    half, 11 cells and 3 ties  74     14,213 um2  no
175    half, 11 cells and 3 ties  52     10,023 um2  yes
175    half, 8 cells and 3 ties   52     8,514 um2   yes
250    full                       30     11,657 um2  no
=====  =========================  =====  ==========  =================

The rule is 175 um, with 52 half clusters: 20 in the spine (two lines of 10),
16 in the channels (one line of 4 at the centre of each segment), 14 in the
north band (one line of 7 in each corner) and 2 by the mesh strip. The
channel clusters stand 73 um from either macro edge, clear of the rows at the
SRAM DOUT pins whose registers carry the worst read path. A cluster moves from
its grid point to the nearest free row segment, clear of the SPI fence and of
every placement blockage, so the two of the mesh strip stand just outside it.

The first route, with clusters of 11 cells (10,023 um2), read 56.07%
(855,043 um2 of cells), over the ceiling: the layout around the spares came
out 8,289 um2 larger than that of 2.1, more than the margin kept back. The
set was cut back within its rule, by the second NAND2, the second NOR2 and the
BUF4 of each cluster (1,510 um2), and kept its 52 clusters and 175 um. The
layout of the cut set read 55.55% (847,013 um2, run r42).

The clusters take the grid points in order before global placement. Where
the video and SPI logic goes is known only once global placement has run, so
a step between global placement and the stitch moves the four PCLK_IN
clusters to the grid points nearest the video input and output logic (two
each) and the SCK cluster to the one nearest the SPI slave. Each trades
places with the CORE_CLK cluster there, whose cells are the same, so nothing
overlaps. The other 47 clusters, on CORE_CLK, keep their points, so that the
register file and each bank's tag logic have a cluster within the rule. A
trial placement before the fixed spares, tried first, put the video output
logic 1,400 um from where the placement of the layout put it.

17.3 Metal revision
-------------------

Each of the eight REVISION bits has a TIEHI and a TIELO side by side, and the
one whose value the bit has drives the net that the ID read mux takes. The
read mux reads the bits as nets, so synthesis folds no constant into it. A
metal change that swaps the nets of a bit's two ties sets that bit either
way. Global placement puts each bit's driving tie by the read mux, and the
step after it fixes the tie and puts its partner right beside it.

17.4 Layout
-----------

Synthesis keeps every spare and tie cell by its keep attribute. A step
between the scan swap and global placement places the clusters, fixes them
and marks them, the revision ties and the nets of their tied and open pins
don't touch, so that tie repair, repair, sizing and hold repair leave them as
they are. A second step, after global placement, moves the video and SPI
clusters and fixes the revision ties (sections 17.2 and 17.3). The mark is lifted on the spare flip-flops while the chains
are stitched, and again from the start of the clock tree stage until the
chains are stitched along the tree, since the tree builder and both stitches
connect their clock and scan pins. The other settings are those of 2.1.

17.5 Spare report
-----------------

A project script lists the clusters with their cells by type, place and
state, the load of each tie cell, and the largest distance from a logic cell
to a cluster and from each clock's registers to a spare flip-flop of that
clock. Each spare pin is held to its state: gate inputs tied and outputs
open, the flip-flop's D and RESET_B tied, Q_N open, its clock on its domain's
tree, and its scan input, scan enable and Q on the chain. The script fails on
a missing, moved or resized spare, a pin off its state, a tie over 8 loads
and a distance over the rule. The PCLK_IN and SCK clusters are too few for the
rule to hold for their registers, so those distances are reported only.

17.6 Differences from release 2.1
---------------------------------

The flow of 2.2 differs from that of 2.1 in the items below.

* The patch of eco/spare/ on the copy, and ID 0x5752_0201.
* The spare steps before and after global placement, and the don't-touch
  marks of section 17.4.
* Chains of 993 and 994 flip-flops (7,945 in all, 52 of them spares).
* 8,514 um2 of spare and revision cells.

17.7 Metal-only ECO flow
------------------------

A metal-only ECO is a scripted stage on the routed 2.2 database, which it
never writes back. It reads an ECO file of pins to move, one a line:
``INSTANCE PIN NET`` moves the pin to an existing net, and ``INSTANCE PIN -``
leaves it open. A line ``net NAME`` makes a new net for a spare's output,
named after the RTL signal that it carries, so that the ECO netlist and the
patched RTL share the name. Its name must not exist yet, and after the change
each new net must have exactly one driver and at least one load. Every pin is disconnected before any is connected, so two pins
can swap nets. A pin of a spare or revision tie may move to any net, and the
input of a functional cell only to a net that a spare or tie output drives
after the change, so that a fix can hang a functional input on a spare's
output. The stage stops on any other line: an instance change such as
``add``, ``remove`` or ``resize``, an unknown instance, pin or net, a supply
pin or net, a functional pin that would move elsewhere, a new net whose name
exists or is made twice, and a new net left with no driver, no load or two
drivers. It lifts the
don't-touch mark only on the cells and nets that it reconnects, and sets it
again after.

The stage then checks that no cell was added, removed, moved or resized,
destroys the wires of the changed nets, routes them incrementally, checks
antennas and the router's DRC count, times the result on extracted wires as
the final stage does, and writes the database, DEF, netlist and a report of
the lines applied, the nets rerouted against its own estimate and the layers
whose wires changed. Its GDS keeps every shape of the base GDS (cells,
fillers, front-end fill and the metal fill of other layers) and takes from a
merge and fill of the ECO's DEF only the wires and metal fill of the changed
layers.

The ECO's RTL is the copy of 2.2 with the ECO's own patch, and its sign-off
configuration holds the base layers, ports, pins, pin order, outline and
clock tree to the 2.2 database, names the metal and via layers that may
change, and sets goals of no cell added, removed, moved or resized and no
more nets rerouted than the stage's estimate.

The rehearsal sets REVISION from 0x02 to 0xFD, a value that no release
carries, by swapping the nets of each bit's two ties, so that every one of
the 16 tie cells changes its connection and ID reads 0x5752_FD01. Its patch
sets CHIP_REVISION to 8'hFD in the copy, and its bench patches expect the new
ID.

18 Release 2.3
==============

Release 2.3 adds CTRL.SYNC_INV, which inverts VOUT_HSYNC and VOUT_VSYNC for
panels that take active-low syncs, and mends four faults of the earlier
releases at the ports. ID reads 0x5752_0301. It is the die of 2.2 laid out
anew with the flow and settings of section 17, its 52 spare clusters and
revision ties included, so every mask is new. Pins, pad ring, outline, die,
package, pinout and every target are those of 2.2, and the scan chains hold
993 or 994 flip-flops. The register, its reset and its timing at the pins are
given in the interface document, sections 4.6 and 6.2.

The RTL is 2.2's copy with the patches of eco/sync_inv/ and eco/port_fixes/,
applied after those of eco/frame_count/ and eco/spare/. The first adds the
SYNC_INV register and its read-back in the register file, the synchronizer
u_sync_inv (sync_2ff on PCLK_IN, reset by rst_core_n alone, never by
SOFT_RESET) and the inversion after the output registers, since VOUT_VSYNC's
register holds its own level. The second holds the mends below and keeps
every spare cell, which the first patch marks as taken by its metal ECO
(section 18.3). The bench, the reset simulation and the BIST netlist bench
have patches of their own.

18.1 Port mends
---------------

The four mends are listed below with the rule of the interface document that
each restores.

=================  ===========================  ==========================================
Unit               Rule (interface section)     Mend
=================  ===========================  ==========================================
spi_slave          5.3, a frame during which    the arm register u_frame_arm holds the
                   RST_N is low writes nothing  frame logic after RST_N until SPI_CS_N has
                                                been high (section 2.3)
reg_file           6.6 and 6.13, MESH_VALID     a MESH_ADDR write of the address already
                   after a load in order        held and a refused MESH_DATA write keep the
                                                load's order. Any other MESH_ADDR write
                                                and a BIST start end it
mesh_interp        9.1, pixels that reach the   a pixel or line start of an open frame
                   core while READY is 0 are    counts as dropped while READY is 0, as one
                   counted in DROP_COUNT        that no frame takes does
vin_capture        3.1 and 3.2, a line start    a line start in the cycle in which row
                   before VIN_VSYNC counts as   479's DE falls counts as the first blank
                   a blank line                 line and pushes a blank line marker
=================  ===========================  ==========================================

The arm register is the only new flip-flop. The kit has an asynchronous set
only on its scan flip-flop, so set_clear_flop places sg13g2_sdfbbp_1, whose
scan enable takes SCAN_EN in the RTL, and the stitch puts it on a chain like
the swapped registers. Its set is held off under TEST_MODE. RST_N's removal
check stays dropped, because RST_N releases only synchronizers and SCK
registers that keep their value until the frame logic counts an edge, which
it does only after a SPI_CS_N fall. The SDC and the crossing entry of the
2.3 sign-off configuration give that reason.

18.2 Layout
-----------

The layout runs the stages, settings and scripts of 2.2 unchanged on the 2.3
netlist. The cells that the mends need could not be made in metal on the
2.2 database, since no spare cluster holds a flip-flop with an asynchronous
set, and the 9-bit address compare of the mesh load alone takes nine XOR2
gates beside the register file, where each cluster holds one. Its figures
stand in the README and in run r47.

18.3 The SYNC_INV metal ECO on 2.2
----------------------------------

SYNC_INV was first made as a metal-only ECO on the routed 2.2 database
(runs r45 and r46), the first on 2.2 that carried new logic. Its ECO file
eco/sync_inv/connections.txt makes ten nets on ten spare cells (the register
and its load mux in the core cluster beside the register file, the
read-back gates in the next one east, and the two synchronizer stages and
the two XORs in the video output clusters), and moves REVISION bit 0 by its
ties. It changed no cell and routed 35 nets again on Metal1 to Metal5. Its
targets (``make signoff-sync-inv-eco``), patches and configurations stay
as they ran at commit 50d283b, outside ``make signoff`` and CI.

18.4 Differences from release 2.2
---------------------------------

* CTRL.SYNC_INV and ID 0x5752_0301.
* The four mends of section 18.1, with the arm register u_frame_arm.
* A new layout on the 2.2 die, every mask new, and scan chains of 993 or 994
  flip-flops.

.. include:: bank_models.rst

