.. ==============================================================================
.. r32_extra_drc.rst
.. The kit's extra DRC rules on the chip
.. ==============================================================================

R32 The kit's extra DRC rules
=============================

Sign-off leaves the kit's extra DRC rules out on a die of over 10,000 cells,
at a release too, so ``signoff/dolerite_wrp.toml`` sets
``extra_rules = false``. They were run once with ``--only drc`` in a scratch
checkout whose only change was ``extra_rules = true``, on a copy of the
build of run r30. The run took 30 minutes and failed one rule::

   FAIL  drc          3 of 4 items passed, 1794 s
           fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1204.00, 315.47) in dolerite_wrp, (1200.00, 2360.65) in dolerite_wrp

Both markers lie on the links from the south and north VDD pads to the
outer rail of the core ring. The pad's vdd pin on TopMetal2 is 65 um wide,
and ``flow/3_pdn.tcl`` ran the link at the pin's full width. The west and
east pads are joined by the grid generator and were not flagged.

The link is now split into three strips with 5 um gaps. The first try
divided the 65 um without rounding, and the same check found 16 markers of
``topmetal2_drw_Offgrid`` at the strip edges (1189.83 um and so on). The
strip pitch is now rounded to the 5 nm grid, which gives strips of 18.33 um
at (1171.5, 1194.83, 1218.16) um on the south side.

.. table:: Extra rules on the pad links

   ===========================  =================  =================
   Layout                       Slt.c.TM2          Offgrid
   ===========================  =================  =================
   Run r30, one 65 um link      2                  0
   Strips off the grid          0                  16
   Strips on the grid, r33      0                  0              
   ===========================  =================  =================

The strips change the supply that the layout tool's repair reads near the
pads, so its repair cells differ from run r30 (499 in place of 917 buffers
after the tree), and the chip needs its whole sign-off again. The other
checks of the extra rules passed. The pads and SRAMs stay black boxes.
