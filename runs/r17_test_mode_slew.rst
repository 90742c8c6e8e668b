.. ==============================================================================
.. r17_test_mode_slew.rst
.. Slew on the TEST_MODE net
.. ==============================================================================

R17 Slew on the TEST_MODE net
=============================

Sign-off's electrical check on the routed chip of run r15 found five slew
misses at the slow corner, all on the TEST_MODE net. The worst were
``u_sck_mux/S`` at 3.27 ns and the SCE pins of the ``u_bank0`` entry gates at
3.1 ns, against a limit of 2.507 ns.

One ``buf_1`` at (1193, 497) um drove three clock gates in the south channel
and the SCK test mux, which sits among the SPI registers at (1800, 2208) um in
the north-east part of the band, with 0.44 pF of wire. The net is under case
analysis in every mode, and repair skipped it for that reason.

Repair now takes in nets of ports under case analysis, keeps a margin of 20%
on every slew and load limit, and buffers nets longer than 800 um (commits
20f283a, 4bfec31 and 703870e). The figures before and after are listed below,
from sign-off unless marked.

.. table:: Routed chip before and after the repair (run r17)

   ================================  ===============  =========================
   Figure                            Before           After
   ================================  ===============  =========================
   Slew misses (slow)                5                0
   Worst setup slack                 +1.40 ns         +0.998 ns
   Worst hold slack                  +0.095 ns        +0.097 ns
   Global route overflow             n/a              1,128 edges, tightest 126%
   Detailed route markers            277              277
   Standard-cell area                n/a              867,532 um2
   Utilization                       n/a              55.8%
   ================================  ===============  =========================

The routed chip holds 44,947 cells without fill, of which 1,948 are clock
buffers and 4,186 hold cells. By the specification's definition the
utilization is 50.1% after detailed placement, 53.7% after the clock tree and
55.8% when routed. The flow's own extraction on this layout gives +0.387 ns of
setup slack in func at the slow corner, -0.066 ns on RST_N in shift (the port
pessimism of run r15, met at sign-off) and +0.102 ns of hold at the fast
corner.

The electrical check still fails on one pin in every mode and corner::

   capacitance/func/slow_1p08V_125C fail 1 pins over; worst u_pad_SPI_MISO/pad 1.025e+04 fF (at most 1e+04)

This is the board's 10 pF plus the bond pad's own metal, which no layout
repair changes. ``u_spi`` is placed in the north-east part of the band (x 1736
to 1861 um, y 2087 to 2291 um), about 1.8 mm from the SPI pads on the south
side, and the SPI_MISO output keeps only 0.26 ns in the flow's reports. The
supply grid markers of run r11 remain. Sign-off's DRC, LVS, antenna, routing,
IR drop and power checks, the equivalence of the routed netlist and the metal
fill density were not run.
