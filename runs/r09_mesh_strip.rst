.. ==============================================================================
.. r09_mesh_strip.rst
.. Half density under the mesh macro
.. ==============================================================================

R09 Half density under the mesh macro
=====================================

On the core of run r08 the placement picture and congestion map put the worst
gcells in the 35 um strip between the mesh macro's pin edge and the tops of
macro 1 of banks 2 and 3. Every wire between the north-west and north-east
parts of the band, the spine and the mesh pins has to cross this strip, and
placement had filled it with cells.

A partial placement blockage with a maximum density of 50% was laid over the
strip, as wide as the mesh macro (``MESH_STRIP_DENSITY = 50``, commit 3f4da4b).
The figures before and after are listed below.

.. table:: Mesh strip at half density (run r09)

   ==========================  ========  ========
   Figure                      Before    After
   ==========================  ========  ========
   Routing overflow (tracks)   590       279
   Worst gcell                 123%      106%
   Die above 100%              0.1%      0.0%
   Worst setup slack (ns)      +0.098    +0.123
   Utilization                 52.33%    52.29%
   ==========================  ========  ========

The blockage was kept. The worst gcell then moved to the spine at (1238, 1483)
um. Hold and cell area were not reported for this run.
