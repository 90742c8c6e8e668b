.. ==============================================================================
.. r28_spi_fence.rst
.. SCK logic fenced beside the SPI pads
.. ==============================================================================

R28 SCK logic beside the SPI pads
=================================

``u_spi`` was placed in the north-east part of the band (x 1736 to 1861 um,
y 2087 to 2291 um), about 1.8 mm from the SPI pads at x 636 to 1112 um on the
south side, so SCK and the SPI data crossed the die twice. Run r17 gave the
SPI_MISO output 0.26 ns of slack in the flow's own reports.

The 0.26 ns figure
------------------

That figure is not a register path. It is the port-to-port path from
SPI_CS_N through one inverter to the enable of the SPI_MISO tri-state pad,
a setup check in func and bist at the slow corner. The input delay and the
output delay of 45 ns each leave 9.7 ns of the 100 ns SCK period after the
0.3 ns uncertainty, and the two pads take most of it::

   45.00   45.00 v input external delay
    1.83   46.83 v SPI_CS_N (in)
    2.38   49.21 v u_pad_SPI_CS_N/p2c (sg13g2_IOPadIn)
   ...
    4.55   54.53 ^ u_pad_SPI_MISO/pad (sg13g2_IOPadTriOut16mA)
           54.60   data arrival time
           54.70   data required time

On the layout of commit 80c1de3 (8 pF on SPI_MISO) the path kept +0.088 ns.
The inverter also starts the SCK registers' hold paths from SPI_CS_N, and
repair had put hold delay cells ahead of it, on the enable's way too.

Fix
---

The floorplan puts the 110 SCK registers, the SCK mux and the enable inverter
in a fence of 126.72 x 83.16 um at the south end of the spine, on its west
side at (1163.04, 370.44) um, which is the nearest core area to the SPI pads,
since the bank 0 macro stands over them (commit 8692872). The enable gets an
inverter of its own, and it and both of its nets are kept from repair, so
that hold cells go onto the register side only. The crossings into CORE_CLK
stay in the register file on the core side. The fence is lifted before the
clock trees (commit f4c3be8), because the tree builder, kept out of the
fence, strung twelve buffers round it and the SPI registers came 1.5 ns late
in shift.

Result
------

The figures below are the flow's own, with its extraction, from the layouts
of commits 80c1de3 and f4c3be8 (``make spi_report``). Insertion is the
capture clock delay at the SPI registers, from the SCK pad in func and bist
and from the CORE_CLK pad in shift. Slack is the worst over each port's
paths. Bist gives the same figures as func.

.. table:: SCK insertion and SPI port slack in ns (before / after)

   ======  ======  =============  =============  =============  =============
   Mode    Corner  Insertion      SPI_CS_N       SPI_MOSI       SPI_MISO
                                  setup, hold    setup, hold    setup, hold
   ======  ======  =============  =============  =============  =============
   func    slow    4.28 / 4.23    46.92, 5.39 /  47.14, 3.81 /  0.088, 4.72 /
                                  46.52, 5.78    46.92, 3.92    0.502, 4.31
   func    fast    1.78 / 1.76    51.46, 2.22 /  51.64, 1.53 /  5.61, 1.93 /
                                  51.32, 2.36    51.56, 1.58    5.80, 1.74
   shift   slow    6.41 / 6.66    33.96, 3.32 /  34.07, 1.68 /  20.09, 4.72 /
                                  33.74, 3.39    34.12, 1.49    20.50, 4.31
   shift   fast    2.68 / 2.79    37.33, 1.35 /  37.45, 0.63 /  25.61, 1.93 /
                                  37.26, 1.35    37.49, 0.55    25.80, 1.74
   ======  ======  =============  =============  =============  =============

The enable path gains 0.41 ns. The insertion delay changes little, because
most of it is the SCK input pad and the port's driver (4.2 ns at the slow
corner). In shift the SPI registers are clocked from the nearest CORE_CLK
leaf to the SCK mux, which is now in the south of the spine, and they come
0.25 ns later than before at the slow corner. SCK and SPI_MOSI now run about
0.6 mm from their pads to the fence instead of 2 mm. Sign-off figures for the
ports, the port skew and the crossings are in the closing run.
