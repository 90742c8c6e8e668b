.. ==============================================================================
.. r16_core_routed_area.rst
.. Core sized from the routed cell area
.. ==============================================================================

R16 Core from the routed cell area
==================================

The clock tree and routing runs measured how much standard-cell area the
stages after detailed placement add, without fill and decap cells. The growth
is listed below, from one build on the RTL between commits 6e85772 and
7a94c81.

.. table:: Cell area by stage (run r16)

   ===================  ========  =================
   Checkpoint           Cells     Area (um2)
   ===================  ========  =================
   Detailed placement   not kept  788,852
   Clock tree           41,252    848,444 (+7.6%)
   Routed               44,243    872,271 (+10.6%)
   ===================  ========  =================

At the RTL of commit 07a556e synthesis gave 31,720 cells (7,871 registers) and
611,631 um2 of standard cells, and detailed placement held 778,408 um2. The
routed chip would then hold about 778,408 um2 x 1.106 = 0.86 mm2, which is 59% on
the 1912 um core of run r08 against the specification's 56%. The 7% that run
r08 allowed for the later stages was too little.

The core was derived again with the specification's rule, A = 0.86 mm2 and
side = sqrt(0.86 / 0.56 + 2.191) mm = 1.930 mm (commit f41a38f). The sizes are
listed below.

.. table:: Core and die from the routed area (run r16)

   ===========  ==============================================  ================
   Item         Derivation                                      Value (um)
   ===========  ==============================================  ================
   Core side    1.930 mm, 4032 sites and 512 rows, square       1935.36
   Die side     1935.36 + 2 x about 370, whole microns          2676
   Core origin  margins of 370.08 to 370.56 um                  (370.56, 370.44)
   Spine        1935.36 - 1568.96                               366.40
   Channels     (1935.36 - 1345.84 - 249.48 - 7.56) / 2         166.24
   North band   66 rows (run r13)                               249.48
   ===========  ==============================================  ================

The predicted routed utilization is 860 / 1,554 = 55.3%. The placed chip on
this core is the run that the later stages start from. Its floorplan log
reads::

   core 1935.360 x 1935.360 um, channel 166.240 um, north band 249.480 um, spine 366.400 um
   netlist cell area 611631 um2, macro area 2191289 um2, core side at 56% 1812.0 um

The grid has 43 north and south pad links and is clean on VDD and VSS. All
7,871 flops were swapped. Placement added 1,105 and 50 tie cells and 5.17% of
area in timing-driven repair, for 754,694 um2 after global placement. One
chain holds 983 flops and the other seven 984. The scan enable tree has 1,125
buffers in 4 levels, and design repair added 787 buffers and resized 217 cells.
The results are listed below, at the slow corner with ideal clocks.

.. table:: Placed chip at commit 07a556e (run r16)

   =====================================  ===================================
   Figure                                 Value
   =====================================  ===================================
   Utilization                            50.08% (55.3% predicted routed)
   Worst setup slack                      +0.611 ns (VOUT_RGB[0] into 10 pF)
   Worst CORE_CLK register path           +1.33 ns (u_interp/hproduct_y_q[26])
   TNS                                    0
   Worst hold slack, before hold repair   -0.365 ns
   Routing overflow                       65 tracks, worst gcell 103%,
                                          0.0% of the die above 100%
   Floorplan check                        all passed, bad case 44 failures
   Equivalence of ``4_gpl.v``             equal (TEST_MODE free)
   Early sign-off on ``4_dpl.def``        partial, lock, sdc, constrained and
                                          exceptions pass
   =====================================  ===================================

The whole flow from synthesis to the timing report takes about 30 s on six
threads, and two runs from scratch give identical DEFs. The routed chip on this
core was measured in run r17 at 867,532 um2, a utilization of 55.8%. Hold
repair, routing and full sign-off are not part of this run.
