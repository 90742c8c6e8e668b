.. ==============================================================================
.. r27_scan_order_hold.rst
.. Hold cells by class and scan chains along the tree
.. ==============================================================================

R27 Hold cells by class and scan chains along the tree
======================================================

The routed chip of run r17 held 4,186 hold cells, about a tenth of its
cells. ``make hold_cells`` now classes every hold cell of the routed chip by
the worst hold path through it over the six scenes. A scan hop ends on a
flip-flop's SCD pin, an SRAM path on a macro pin, and a crossing or reset
starts at a port or in another functional clock domain. The rest are
functional paths. The skew is the launch clock's arrival less the capture
clock's, as the timer gives it without the reconvergence credit, so a
negative figure is a capture clock that comes late.

Cause
-----

On the layout of commit 80c1de3 (the freeze candidate with the new port
loads, laid out by ``make backend``), two thirds of the hold cells sat on
scan hops in shift at the fast corner::

   hold cells 4026 in 102969 cells
   class crossing_or_reset  cells   328 skew median -2.295 ns min -2.732 ns max -0.270 ns
   class functional         cells   502 skew median -0.149 ns min -0.186 ns max -0.050 ns
   class scan_hop           cells  2703 skew median -0.136 ns min -2.308 ns max -0.089 ns
   class sram               cells   493 skew median  0.019 ns min -0.031 ns max  0.066 ns

The chains were stitched by location after global placement, before the
tree existed. Neighbours in a chain were close on the die but often on
subtrees that part high up in the tree. The 5% derate on the unshared part
of their clock paths left the capture clock about 0.14 ns late, against a
clock-to-output of about 0.15 ns, the 0.05 ns uncertainty and the flow's
0.1 ns hold margin. So almost every hop took one or two delay cells.

Fix
---

The clock tree stage now stitches the same flip-flops again once the tree is
built, in the order of a walk of the test clock's tree, nearest item first
at each net (commits 770b6b2, 191f45e). Neighbours then share a leaf or a
near branch. Each chain starts with its share of the PCLK_IN registers, since
its scan input is a video input pad, then takes its share of the CORE_CLK
walk. The SCK registers end chain 0. A chain changes domain at most twice,
as before, and no chain ends on a synchronizer's first stage. The chains stay
at 983 and 984 flip-flops. The scan shift simulation of ``make verify`` now
runs on the final netlist with the new chain report, and still fails on its
bad case.

No lock-up latch was added. The hops where a chain changes domain took 2
hold cells after the fix (PCLK_IN to CORE_CLK). The flow's hold margin of
0.1 ns and sign-off's uncertainty were left as they were.

Result
------

The layout of commit f4c3be8 (the SPI fence of run r28 included) gives::

   hold cells 2221 in 102023 cells
   class crossing_or_reset  cells   418 skew median -2.443 ns min -2.841 ns max -0.037 ns
   class functional         cells  1132 skew median -0.164 ns min -0.214 ns max -0.050 ns
   class scan_hop           cells    38 skew median -2.443 ns min -2.454 ns max -0.093 ns
   class sram               cells   633 skew median  0.018 ns min -0.043 ns max  0.084 ns

.. table:: Hold cells by class (layouts of commits 80c1de3 and f4c3be8)

   ==============================================  =========  =========
   Class                                           Before     After
   ==============================================  =========  =========
   Scan hops                                       2,703      38
   Functional paths                                502        1,132
   SRAM inputs                                     493        633
   Crossings and resets                            328        418
   Total                                           4,026      2,221
   ==============================================  =========  =========

The scan hops that still take cells start at a scan input pad (26 cells) or
change domain. Functional and SRAM cells rose because a cell is counted once,
in the class of its worst path, and many cells that served both a scan hop
and a functional path on a shared output net were counted as scan hops
before. No functional path was found that is worse in shift than in func.

The remaining classes have causes that the chain order does not reach. The
crossings and resets are almost all the video and SPI input pads in shift,
where the tester moves the inputs at 0 ns and the PCLK_IN and SCK registers
are clocked 2.4 to 2.8 ns later through the test clock muxes (265 cells for
the video inputs). The SRAM cells meet the macros' hold times at the fast
corner, and the functional cells meet a capture clock about 0.16 ns late
between subtrees, the same derate effect as on the hops. Neither was changed
here. Setup and hold of the flow stay met in every scene (+0.502 ns setup in
func at the slow corner, +0.123 ns hold at the fast corner, flow
extraction). Sign-off figures are in the closing run.
