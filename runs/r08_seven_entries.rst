.. ==============================================================================
.. r08_seven_entries.rst
.. Core sized for seven write-combining entries
.. ==============================================================================

R08 Core for seven write-combining entries
==========================================

With ``WC_ENTRIES`` set to 7 (commit 41c3721, run r01), synthesis gave 31,257
cells, 7,742 registers and 604,235 um2 of standard cells. On the 1935.36 um
core of run r03 the placed cells took 765,875 um2, a utilization of 49.3%,
well below the specification's 56%. The core was therefore derived again.

After scan swap (7,742 flops), 1,155 tie cells, placement repair (+5.4%),
design repair (654 buffers) and the scan enable tree (1,107 buffers) the cells
took 0.766 mm2. The clock tree and setup and hold repair were taken as 7% more,
which gives A = 0.82 mm2. The sizes that follow are listed below.

.. table:: Core and die for seven entries (run r08)

   ===========  ==============================================  ==================
   Item         Derivation                                      Value (um)
   ===========  ==============================================  ==================
   Core side    sqrt(0.82 / 0.56 + 2.191) mm = 1.912 mm,        1912.32 x 1912.68
                3984 sites and 506 rows
   Die side     1912.68 + 2 x about 370, whole microns          2653
   Core origin  as before                                       (370.56, 370.44)
   Spine        1912.32 - 1568.96                               343.36
   Channels     (1912.68 - 1345.84 - 234.36 - 7.56) / 2         162.46
   North band   62 rows                                         234.36
   ===========  ==============================================  ==================

The core is 0.36 um from square, because the site and row grids meet only
every 30.24 um. The core was set in commit 3f4da4b.

The placed results on both cores are listed below, at the slow corner with
ideal clocks, 5% derates and 0.3 ns uncertainty.

.. table:: Detailed placement with seven entries (run r08)

   =============================  ============  ====================
   Figure                         1935.36 um    1912.32 x 1912.68 um
   =============================  ============  ====================
   Standard-cell area             765,875 um2   n/a
   Utilization                    49.3%         52.3%
   Worst setup slack              n/a           +0.098 ns
   TNS                            n/a           0
   Worst hold, before repair      n/a           -0.38 ns
   Routing overflow               n/a           590 tracks
   Worst gcell                    n/a           123% at (1498, 2045) um
   Die above 100%                 n/a           0.1%
   =============================  ============  ====================

The overflow grew from the 462 tracks of run r03 with the smaller core, and
its worst gcell lies under the mesh macro (run r09). The 7% allowed for the
clock tree and repair proved too small once the chip was routed, and the core
was enlarged again in run r16. Hold was not repaired at this stage.
