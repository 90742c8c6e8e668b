.. ==============================================================================
.. r03_core_resize.rst
.. Core sized from the placed area, chains ordered by clock
.. ==============================================================================

R03 Core from the placed area and chain order by clock
======================================================

The core was sized again from the cell area that run r02 measured, with the
specification's rule ``side = sqrt(A / 0.56 + 2,191,289 um2)``. After scan
swap, tie cells, repair and the scan enable tree the cells took 0.81 mm2. The
clock tree (about 1,100 buffers, 0.01 to 0.02 mm2) and setup and hold repair
(3 to 5%) were still to come, so A was taken as 0.87 mm2.

The derived sizes are listed below.

.. table:: Core and die (run r03)

   ===========  ===============================================  ================
   Item         Derivation                                       Value (um)
   ===========  ===============================================  ================
   Core side    sqrt(0.87 / 0.56 + 2.191) mm, 4032 sites and     1935.36
                512 rows at once
   Die side     1935.36 + 2 x about 370, whole microns           2676
   Core origin  margins of 370.08 to 370.56 um                   (370.56, 370.44)
   Spine        1935.36 - 1568.96                                366.40
   Channels     (1935.36 - 1345.84 - 234.36 - 7.56) / 2          173.80
   North band   62 rows                                          234.36
   ===========  ===============================================  ================

On this core the utilization after detailed placement was 52.0%. The placed
timing then showed the scan chains crossing clocks. Stitching by location alone
had put SCK, PCLK_IN and CORE_CLK flops next to each other, and with SCAN_EN
free in the flow's constraints those hops are timed::

   SCK to PCLK_IN hop                     -1.52 ns  (no exception between them)
   VIN_RGB[3] to CORE_CLK scan input      -3.47 ns  (11 ns input delay)

Within each band the chain now takes the PCLK_IN flops first, then CORE_CLK,
then SCK (commit a89ca61). Every chain starts on a PCLK_IN flop, because input
and output registers sit by their pads in every band, and it changes clock at
most twice, never between SCK and PCLK_IN. The scan enable tree was also built
bottom-up in groups of eight instead of split from the top (commit 2458f73).

The figures before and after the chain order are listed below, at the slow
corner with ideal clocks, 5% derates and 0.3 ns uncertainty.

.. table:: Detailed placement (run r03)

   ==========================  ===========  ===========
   Figure                      Before       After
   ==========================  ===========  ===========
   Worst setup slack           -3.468 ns    +0.088 ns
   TNS                         -24.1 ns     0
   Worst hold, before repair   n/a          -0.37 ns
   Scan enable buffers         1,619        1,155
   Scan enable levels          n/a          4
   ==========================  ===========  ===========

The worst end after the fix is VOUT_RGB[4] into its 10 pF load. The routing
estimate on this placement (capacity kept free: Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15) gave an overflow of 462 tracks on the adjusted
capacity, a usage of 14.7%, and 0.1% of the die above 100%. The tightest gcell
(109%) lay at (1512, 2088) um, the south-east corner of the mesh SRAM, where
its pins, the interpolator and the output FIFO meet. It was left as it was, to
be judged again after the clock tree. Hold was not repaired at this stage.
