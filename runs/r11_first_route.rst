.. ==============================================================================
.. r11_first_route.rst
.. First routed chip and repair in every mode
.. ==============================================================================

R11 First route and repair in every sign-off mode
=================================================

The placed chip was taken through the clock tree of run r06, global and
detailed routing, fill and GDS. Global routing left an overflow of 1,344
tracks on the adjusted capacity (812 of them on Metal2), with free tracks in
every crowded gcell. The tightest gcell, at 108%, lay at (1512, 2059) um in the
43 um strip between the bottom of the mesh SRAM and the top of macro 1 of bank
3, where the wires between the spine and the north band turn. Detailed routing
took the signal violations from 418 to 0 in five iterations.

Sign-off's slack and electrical checks were run on the routed DEF. The func
and bist modes met at every corner, and shift failed at the slow corner::

   removal  shift  slow  RST_N                             -1.95 ns  (3,057 endpoints)
   hold     shift  slow  req_toggle to u_req_sync          -2.05 ns  (142 endpoints)

The flow had repaired only against its own constraints with TEST_MODE at 0.
There the SCK to CORE_CLK paths are crossings without a hold check, while
under TEST_MODE both ends run on CORE_CLK. From the clock tree on, every stage
now times and repairs func, bist and shift at the slow and fast corners, six
scenes with each mode's own constraints (commit 096bc48). The figures before
and after are listed below.

.. table:: Sign-off slack of the routed chip (run r11)

   ===============================  ==================  ===========
   Figure                           Before              After
   ===============================  ==================  ===========
   Setup slack, worst mode/corner   +1.19 ns (func)     +1.17 ns
   Hold slack, worst                -2.05 ns (shift)    +0.128 ns
   Slack items passed               57 of 63            63 of 63
   Global route overflow (tracks)   1,344               996
   Detailed route markers           277                 277
   ===============================  ==================  ===========

The cells took 0.84 mm2 in the first route. The 277 markers that detailed
routing leaves are all on the supply grid (VDD, VSS, IOVDD and IOVSS on TopVia2,
TopMetal1 and TopMetal2), where the grid script draws the pad links:

* the south VSS pad (x 1418 to 1443 um, y 280 to 364 um), with a VDD to VSS
  short on TopMetal1 at (1420, 280) and a VSS to IOVSS short at (1420, 174)
* the north VSS pad at (1433, 2355) and (1433, 2453)
* the north-west core ring corner (355 to 364, 2289 to 2298)
* the north side at x 518 and 1519
* TopMetal2 spacing at x 1154 and 1225 near the VDD pads

These stayed open until run r19. Sign-off's routing check allows no marker, and the VDD to VSS
short would fail LVS. Sign-off's DRC, LVS, antenna, routing, IR drop and power
checks were not run on this layout, nor was the equivalence of the routed
netlist.
