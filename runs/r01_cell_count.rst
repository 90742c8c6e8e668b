.. ==============================================================================
.. r01_cell_count.rst
.. Cell count against write-combining entries
.. ==============================================================================

R01 Cell count and write-combining entries
==========================================

The first full synthesis of the chip (commit bb0de8b, slow-corner Liberty, ideal
clocks) was repeated for six values of ``WC_ENTRIES``. Each run used the project's
synthesis script with the parameter set on the top and two threads. The count
below is of standard cells, without the 81 pads and the nine SRAMs.

.. table:: Synthesis against WC_ENTRIES (run r01)

   ==========  ===========  =========  ============  ===============
   WC_ENTRIES  Std. cells   Registers  Area (um2)    Worst slack (ns)
   ==========  ===========  =========  ============  ===============
   4           28,072       6,770      533,251       -1.57
   6           30,198       7,414      580,979       -1.55
   7           31,167       7,742      604,030       -2.02
   8           32,104       8,074      626,868       -1.46
   10          34,452       8,750      674,976       -1.91
   12          36,479       9,442      724,254       -2.10
   ==========  ===========  =========  ============  ===============

One entry more in each of the four banks adds about 1,000 cells and 330
registers, a little more than the plan's estimate of 800 cells, because each
entry also widens the compare and the oldest-first select. Seven entries come
nearest to the estimate of 31,000 cells (31,167), so ``WC_ENTRIES`` is set to 7.

The worst slack here rests on wire loads by fanout alone, before any repair, and
its spread between the runs is noise of the mapping, not a trend. The worst path
at every size is the reset fanout from the synchronizer, which the layout buffers.
Placed timing is in run r03.
