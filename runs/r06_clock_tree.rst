.. ==============================================================================
.. r06_clock_tree.rst
.. Clock tree with the test clock muxes
.. ==============================================================================

R06 Clock tree and the test clock muxes
=======================================

The clock tree was built on the placed chip in three runs. Under TEST_MODE the
PCLK_IN and SCK trees take CORE_CLK through ``u_pclk_mux`` and ``u_sck_mux``,
and every data path register of the banks, splat and normalizer sits behind a
clock gate, so the tree has to be balanced through gates and muxes.

The first run listed the nets to the tree builder, the trunk root and every net
behind a clock gate or mux. Each listed net was balanced on its own. The root
net reached 1.25 to 2.71 ns of latency (1.46 ns of skew, 77 mm of wire), the
gated nets ended 0.4 to 1.5 ns below their gates, and nothing was balanced
across them. The net list was dropped.

The second run built the tree behind the trunk without a list. CORE_CLK then
reached the PCLK_IN and SCK registers through the test muxes as well, which
gave 7,762 sinks, 2,000 buffers, 44 levels, 264 mm of wire and 5.4 to 6.0 ns of
latency at the slow corner. The muxes' CORE_CLK inputs (A1) are now taken off
the root while the trees are built, and joined to it afterwards.

In the third run CORE_CLK had 6,815 sinks, 3.0 to 3.7 ns of latency and 646 ps
of skew. Global placement had pulled ``u_pclk_mux`` to the core centre, since
its A1 input sat on the CORE_CLK root. PCLK_IN therefore ran from its pad in the
north-west to the centre and back to the north band, with 4.1 ns of latency
and 32 levels, and the tree builder copied the mux, although a copy would have
no A1 input. Each mux is now moved to the centre of its own loads before the
tree is built, clock gates and muxes are not copied, and the skew is bounded to
0.5 ns (commits 03b125d and e2248a4).

The runs are compared below. The SRAM lead is the mean clock skew of each
macro's 64 worst read paths into its registers at the slow corner, positive
when the SRAM clock comes first.

.. table:: Clock tree at the slow corner (run r06)

   ==========================  ===================  =============  ================  ============
   Run                         CORE_CLK latency     CORE_CLK skew  PCLK_IN latency   SRAM lead
   ==========================  ===================  =============  ================  ============
   Listed nets                 1.25 to 2.71 ns      1.46 ns        3.38 ns           n/a
                               (root net)
   Muxes on the CORE_CLK tree  5.38 to 5.98 ns      0.60 ns        0.54 ns (pad net  n/a
                                                                   only)
   Muxes among their loads     3.31 to 3.39 ns      83 ps          3.9 ns            0.32 to
                                                                                     0.36 ns
   ==========================  ===================  =============  ================  ============

The last row is the tree that was routed in run r11. The SRAM lead stays within
the 0.5 ns that the specification allows in every run since (0.03 to 0.44 ns),
and the read paths keep 1.4 to 1.9 ns of slack. No setup or hold figure was
taken from these three runs, and the timing with the tree is in run r11.
