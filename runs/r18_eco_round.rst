.. ==============================================================================
.. r18_eco_round.rst
.. ECO round on sign-off parasitics
.. ==============================================================================

R18 ECO round on sign-off parasitics
====================================

The ECO round reads the routed database of run r17 with the parasitics that
sign-off extracted from it, at the slow and fast corners. The parasitics were
newer than the database, so they were taken in place of the flow's own.
Before the round every scene met, with +0.997 ns of setup in func at the slow
corner and +0.097 ns of hold at the fast corner.

With the stages' hold margin of 0.1 ns the round added 924 hold buffers, to
lift one end that was below 0.1 ns but already met at sign-off. The round now
has its own margins, 0 for setup and 0.02 ns for hold (commit 4b3f8e4), and
adds nothing for timing. Design repair still found 2 slew misses and 8 long
wires on the sign-off wires, and added 9 buffers and resized 6 cells. Detailed
routing of the round ended with no signal violation.

The figures before and after the margin change are listed below.

.. table:: ECO round (run r18)

   ===========================  ===============  ===============
   Figure                       Stage margins    Own margins
   ===========================  ===============  ===============
   Hold buffers added           924              0
   Buffers added by repair      n/a              9
   Cells resized by repair      n/a              6
   Setup slack (flow, slow)     n/a              +0.387 ns
   Hold slack (flow, fast)      n/a              +0.102 ns
   Detailed route markers       n/a              245
   Standard-cell area           n/a              867,617 um2
   Utilization                  n/a              55.8%
   ===========================  ===============  ===============

The slack figures are from the flow's own extraction of the ECO database, not
from sign-off. The 245 markers left are the supply grid faults of run r11. The
ECO database has not been signed off, and the checks not run in run r17 remain
unrun.
