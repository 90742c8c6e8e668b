.. ==============================================================================
.. r22_sck_mux_leaf.rst
.. SCK mux test input on a CORE_CLK leaf
.. ==============================================================================

R22 SCK mux test input on a CORE_CLK leaf
=========================================

Run r20 failed one clock item. In shift at the slow corner the 110 SPI
registers behind ``u_sck_mux`` were clocked 1.98 ns ahead of the mean of the
7,871 registers that CORE_CLK reaches::

   port_skew/shift/slow_1p08V_125C/CORE_CLK: 1.9757 ns (at most 1.5), u_core/u_spi/tx_shift[16]$_DFF_PP0_/CLK at 1.997, mean 3.973; 110 of 7871 port registers over

The clock tree stage joins the test inputs of both test clock muxes to the
CORE_CLK root after the trees are built, so that CORE_CLK is not balanced
against them. For the SCK mux this left the whole tree of CORE_CLK out of the
path to the SPI registers. The stage now moves the SCK mux's test input to
the nearest leaf net of CORE_CLK that the tree reaches through buffers alone
(commit 7a302ca). On this layout it is ``clknet_leaf_272_core_clk_trunk_6``,
41 um from the mux. In func and bist the mux selects SCK, so only shift
changes.

The chip was laid out again from the floorplan with ``make backend`` and
judged by the whole sign-off run with ``--record``. The run was made in a
second checkout outside the project folder, where the lock check had no
locked files to compare and reported N/A. It passed in run r20 and passes in
CI. The verdict is SIGNOFF FAIL::

   SIGNOFF FAIL dolerite_wrp (not signed off): 25 passed; failed: clocks; open: drc, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clock check failed only on its pending row, which had nothing left to
excuse and is removed. The figures before and after are listed below.

.. table:: Port skew and timing (runs r20 and r22)

   ====================================  ==================  ==================
   Figure                                Run r20             Run r22
   ====================================  ==================  ==================
   Port skew, shift, slow corner         1.976 ns            0.617 ns
   Port skew, shift, typical corner      1.209 ns            0.385 ns
   Port skew, shift, fast corner         0.800 ns            0.262 ns
   Setup slack, func and bist, slow      +0.998 ns           +0.483 ns
   Setup slack, shift, slow              +6.48 ns            +5.36 ns
   Hold slack, fast                      +0.097 ns           +0.099 ns
   Standard-cell area                    867,532 um2         857,647 um2
   Utilization                           55.8%               55.2%
   Power (workload, typical)             42.53 mW            42.51 mW
   Static IR drop, VDD and VSS           0.169%, 0.164%      0.168%, 0.164%
   Router markers, antenna               0, 0                0, 0
   ====================================  ==================  ==================

At the slow corner 110 registers were over the limit before and none after.
The SPI registers now sit 0.62 ns after the core mean at the slow corner. The
worst setup path is the same interpolator path, ``load_q[0]`` to
``load_max_q[6]``, with less slack after the new repair. DRC still fails on
the global Activ and GatPoly densities, and the SPI_MISO pad load is still
open. LVS, gate-level runs, both equivalence checks, routing, antenna, IR
drop and power pass as in run r20.
