.. ==============================================================================
.. r29_metal2_fill.rst
.. Metal2 fill in the core
.. ==============================================================================

R29 Metal2 fill in the core
===========================

The first closing attempt, ``make signoff SIGNOFF_FLAGS=--record`` from a
clean build folder on commit 01dd406, passed 28 checks and failed one DRC
rule::

   FAIL  drc          3 of 4 items passed, 2500 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00) in dolerite_wrp
   SIGNOFF FAIL dolerite_wrp (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Cause
-----

The deck's windows are 800 um square and step by 400 um. The window centred
at (1200, 1600) um covers the east half of the west macro column and the
west half of the spine, over the north channel. Measured on the GDS of that
attempt, it held 24.89% of Metal2 and Metal2 filler:

.. table:: Metal2 in the window at (800, 1200) to (1600, 2000) um

   ===========================================  ==============
   Part                                         Area
   ===========================================  ==============
   Window                                       640,000 um2
   SRAM outlines in the window                  271,715 um2
   Metal2 inside the SRAMs                      105,841 um2
   Metal2 wiring outside the SRAMs              45,088 um2
   Metal2 filler of the kit's metal fill        8,387 um2
   Coverage                                     24.89%
   ===========================================  ==============

The kit's metal fill places 1.0 um squares on a fixed lattice with 1.5 um
between them and 0.42 um from any wire, so it finds almost no room between
the routes of the core. The layout of run r22 passed the rule. This layout
has less wiring (2.93 m against 3.03 m), and the window fell under the
limit.

Fix
---

The project's fill stage now also fills Metal2 inside the seal ring, outside
the macros, pads and bond pads, with 1.0 um squares on one 1.42 um lattice
(commit dc5e82d). The square keeps the deck's least filler width of 1.0 um
(M2Fil.a1), and the lattice and the keep-out give the least spacing of
0.42 um to other filler and to Metal2 (M2Fil.b, M2Fil.c). The squares keep
1.0 um from TRANS (M2Fil.d) and stay off the no-fill, slit and no-metal-filler
layers. On the layout of the first attempt the stage placed 79,768 squares
and took 170 s, and the window rose to 27.0%. The lowest window of the die is
now that one.

The whole DRC and LVS of the sign-off command were run on that layout with
the new fill (``signoff run ... --only drc,lvs``, in a second checkout with
the same build outputs)::

   PASS  lvs          25 of 25 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1897 s

The first attempt's project checks (``make verify``) were stopped part way,
once the miss was known, to start the closing run. The closing run (run r30)
repeats the whole sign-off from a clean build with
this fill.

Not checked
-----------

The filler adds coupling to the core's Metal2 wires. The sign-off extraction
reads the DEF, which holds no fill, so timing does not include it. The kit's
extra filler rules were not run on the new squares.
