.. ==============================================================================
.. r19_grid_pad_links.rst
.. Supply pad links without routing markers
.. ==============================================================================

R19 Supply pad links of the grid
================================

Every routing marker left on the chip since run r11, 277 before the ECO round
and 245 after it, lay on the links that the grid script draws from the north
and south supply pads to the core ring. The router reported them as cut
spacing and cut shorts on TopVia2 and as spacing and shorts on TopMetal1 and
TopMetal2. There were two causes.

The script linked every TopMetal1 and TopMetal2 shape of a pad's vss and vdd
pins. Both pins also have a 70 x 3 um shape at the bond pad edge, so every
supply pad got a second link that crossed the whole pad. The VDD link
(TopMetal2, x 1169 to 1239 um) ran over the IOVSS and IOVDD buses and the
pad's TopMetal2 obstruction. The VSS link (TopMetal1) crossed IOVSS, IOVDD and
the vdd bus, which gave the VDD to VSS shorts at y 280 um (south) and 2355 um
(north). On the VSS pads the two links also overlapped 5 um apart, with via
arrays 0.1 um apart.

The search for a free place for a link avoided only other nets. VSS links
therefore landed on or 1.4 um beside VSS TopMetal1 straps, and at PCLK_IN on
the west VSS side of the ring, where their 2 um TopVia2 arrays stacked onto the
grid's own vias on the rail.

Each pad is now linked from its core-side pin shape only (the vdd TopMetal2
shape at pad y 141.5 to 156.5 um and the vss TopMetal1 bus at 160 to 178 um),
and every special TopMetal1 shape, VSS included, keeps a link 5 um away
(commit 514e805). This gives 39 links in place of 43, 37 VSS links on
TopMetal1 and 2 VDD links on TopMetal2, and every north and south supply pad
has one. The grid stage now stops when a VDD or VSS pad gets no link. With the
free-place search forced to fail it stopped as it should::

   supply pads without a link to the core ring: u_pad_vss_south0 u_pad_vss_north0

The ring, straps, macro grids, the west and east pad straps and the grid
settings are unchanged. The figures before and after are listed below.

.. table:: Supply pad links (run r19)

   ========================================  ====================  ===========
   Check                                     Before                After
   ========================================  ====================  ===========
   Routing check of the grid alone           245                   0
   Detailed route markers                    245 (277 in r11 to    0
                                             r17)
   Routing check of the final layout         245                   0
   Grid check on VDD and VSS                 clean                 clean
   Sign-off routing check                    not run               pass, 5 of 5
   Sign-off grid check                       not run               pass, 11 of 11
   Sign-off static IR drop, VDD              not run               0.169% (2.02 mV)
   Sign-off static IR drop, VSS              not run               0.164% (1.97 mV)
   ========================================  ====================  ===========

The IR drop is fed at the four VDD and four VSS pads, against the
specification's 3% on each rail. Every link carries current in sign-off's
solution. The VSS links carry 0.02 to 1.48 mA, most at the VSS pads (1.48 mA
south and 1.39 mA north), and the VDD links 5.25 mA (south) and 4.59 mA
(north).

The markers before the fix were 133 cut spacing and 70 cut shorts on TopVia2,
20 metal spacing and 2 shorts on TopMetal2, and 18 shorts and 2 metal spacing
on TopMetal1. Sign-off's DRC and LVS were not run, so the removal of the VDD
to VSS shorts rests on the router's check alone. Antenna and timing were not
run on the new grid either.
