.. ==============================================================================
.. r26_frontend_fill.rst
.. Activ and GatPoly fill tiles for the density rules
.. ==============================================================================

R26 Front-end fill
==================

The DRC of runs r20 and r22 failed two rules only, the global densities of
Activ (AFil.g, 31.67% against at least 35%) and GatPoly (GFil.g, 11.16%
against at least 15%). The GDS step ran the kit's fill with its Activ and
GatPoly part left out, because that part had not ended after half an hour on
this 2,676 um die.

The new stage ``flow/fill_frontend.py`` runs after the metal fill, on the
routed chip and on the ECO round alike. It takes the inside of the seal ring,
removes every placed cell, macro and pad by its outline grown by the kit's
filler spacing, and places one tile at every site of a 5.6 um lattice from the
die origin that fits in what is left. Every tile lies on the one lattice, so
the spacing between tiles and the 5 nm grid hold by construction. In this run
the stage also measured the global densities and stopped if they missed the
kit's limits. That guard repeated the sign-off DRC's density rules and was
taken out afterwards, with its three bad layouts, so the stage now ends in
about 5 s and sign-off alone judges density. It was run on the routed layout
that the main build held when this branch left commit 80560c6, with the GDS
merge and metal fill taken from that build.

Tile and keep-outs
------------------

The kit's rules on Activ and GatPoly filler are listed below as its decks
state them. The main deck holds AFil.c to AFil.j, GFil.d, GFil.e and the
density rules. AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a, GFil.b, GFil.c, GFil.f
and GFil.j are in the extra rules, which the sign-off run leaves out.

=======  ============================================================  ===========
Rule     Kit's wording                                                 Value
=======  ============================================================  ===========
AFil.a   Max. Activ:filler width                                       5.0 um
AFil.a1  Min. Activ:filler width                                       1.0 um
AFil.b   Min. Activ:filler space                                       0.42 um
AFil.c   Min. Activ:filler space to Cont, GatPoly                      1.1 um
AFil.c1  Min. Activ:filler space to Activ                              0.42 um
AFil.d   Min. Activ:filler space to NWell, nBuLay                      1.0 um
AFil.e   Min. Activ:filler space to TRANS                              1.0 um
AFil.i   Min. Activ:filler space to edges of PWell:block               1.5 um
AFil.j   Min. nSD:block and SalBlock enclosure of Activ:filler         0.25 um
         inside PWell:block
AFil.g   Min. global Activ density                                     35%
AFil.g1  Max. global Activ density                                     55%
AFil.g2  Min. Activ coverage ratio for any 800 x 800 um2 chip area     25%
AFil.g3  Max. Activ coverage ratio for any 800 x 800 um2 chip area     65%
GFil.a   Max. GatPoly:filler width                                     5.0 um
GFil.b   Min. GatPoly:filler width                                     0.7 um
GFil.c   Min. GatPoly:filler space                                     0.8 um
GFil.d   Min. GatPoly:filler space to Activ, GatPoly, Cont, pSD,       1.1 um
         nSD:block, SalBlock
GFil.e   Min. GatPoly:filler space to NWell, nBuLay                    1.1 um
GFil.f   Min. GatPoly:filler space to TRANS                            1.1 um
GFil.j   Min. GatPoly:filler extension over Activ:filler (end cap)     0.18 um
GFil.g   Min. global GatPoly density                                   15%
=======  ============================================================  ===========

The deck has no window rule for GatPoly. The tile is a GatPoly filler square
(5/22) over a centred Activ filler square (1/22), which makes a dummy gate
that GFil.j allows. Its values and the rules that set them are listed below.

==============  ======  ===================================================
Item            Value   Rule
==============  ======  ===================================================
GatPoly filler  4.8 um  GFil.a, GFil.b
Activ filler    4.4 um  AFil.a, AFil.a1
End cap         0.2 um  GFil.j
Pitch           5.6 um  GFil.c (0.8 um between GatPoly), AFil.b (1.2 um
                        between Activ)
==============  ======  ===================================================

The keep-outs are measured from the GatPoly edge of a tile, and the Activ
filler lies 0.2 um further in. They are listed below.

==============================  ========  ==========================================
Keep-out                        Distance  Rule
==============================  ========  ==========================================
Outline of each placed cell,    1.1 um    GFil.d, GFil.e, GFil.f. The Activ filler
macro, pad, bond pad and I/O              is then 1.3 um away, over AFil.c, AFil.c1,
filler, filler cells included             AFil.d and AFil.e
Outline of a cell holding       1.3 um    AFil.i, 1.5 um from the Activ filler
PWell:block
Inner edge of the seal ring     4.9 um    Seal.b, which holds drawn Activ this far
                                          from the seal ring, taken over for fill
Activ:nofill, GatPoly:nofill    0         none
==============================  ========  ==========================================

Cells that hold only wiring, vias and metal fill are not keep-outs. The layout
holds no TRANS or PWell:block, so AFil.e, AFil.i, AFil.j and GFil.f find
nothing to measure here.

Results
-------

The stage kept 102,497 placed cells out and found 1.057 mm2 free. It placed
27,817 tiles: 11,230 in the band between the core and the pad ring, 15,084
between the bond pads, in the die corners and along the seal ring, and 1,503
in the core, in the strip under the mesh SRAM and in those macro halos where
the lattice fits. Its log reads::

   fill_frontend: 102497 placed cells kept out, free area 1057127 um2, 3.4 s
   fill_frontend: 27817 tiles of 5.60 um, 3.8 s
   fill_frontend: Activ density 39.17%, GatPoly density 20.13%, 47.7 s
   fill_frontend: wrote .../6_final.gds.tmp, 48.2 s

The densities before and after are listed below. The global figures are the
kit's density deck, before on the metal-filled GDS and after in the sign-off
run. The window figures are the Activ share of the 36 windows of 800 um on the
deck's grid (steps of 400 um from the die corner and a last row and column
ending at the die edge), measured with KLayout on the same two files.

========================  ====================  ====================  ==========
Figure                    Before                After                 Limit
========================  ====================  ====================  ==========
Activ, global             31.65%                39.17%                35% to 55%
GatPoly, global           11.18%                20.13%                15%
Activ area                2,266,199 um2         2,804,736 um2
GatPoly area              800,821 um2           1,441,724 um2
Activ, 800 um windows     27.7% to 35.3%        33.4% to 44.5%        25% to 65%
Fill stage run time       n/a                   48 s, 0.68 GB         minutes
========================  ====================  ====================  ==========

The added areas equal the tile count times the tile's Activ (19.36 um2) and
GatPoly (23.04 um2) to the square micron, so no tile overlaps anything else.
The lowest window lies over the west bank macros, the highest in the
south-west corner. The kit's metal fill before the stage takes about seven
minutes on this die.

Sign-off DRC
------------

``signoff run signoff/dolerite_wrp.toml --only drc -j 4`` on the filled GDS
ran 591 rules of the kit's deck and its density deck in 1,651 s. It reports
no marker outside the black boxes, and the density report has none::

   FAIL  drc          3 of 5 items passed, 1651 s
           fail pending/rule/AFil.g: nothing fails under the pending row dolerite_wrp:drc:rule/AFil.g: remove the row
           fail pending/rule/GFil.g: nothing fails under the pending row dolerite_wrp:drc:rule/GFil.g: remove the row
           note: not counted: 938 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The check fails only because the two pending rows for AFil.g and GFil.g now
excuse nothing. They must be removed from ``signoff/pending`` for the check to
pass. The 938 pad markers are those of run r20.

A first version gave each polygon of the free area its own lattice origin.
It placed 29,204 tiles (Activ 39.54%, GatPoly 20.58%, windows 33.8% to 45.2%)
and passed the same DRC, but neither the 5 nm grid nor the spacing between
two polygons' lattices held by construction, so the single lattice replaced
it at 4.7% fewer tiles.

The extra filler rules were run on the fill alone: the kit's extra deck on a
copy of the GDS that holds only the tiles found no marker in any of its 272
rules. A layout of two tiles with a 0.1 um end cap and 0.5 um apart gave two
GFil.j markers and one GFil.c marker there, so these rules do run.

The stage stopped on each of the six bad layouts of this run: two top cells,
no seal ring, no room for a tile, Activ at 16.22% and at 55.97%, and GatPoly
at 10.37%. The first three stay in ``tests/cases/fill_frontend/`` (``make
fill_frontend_case``), and the density cases went with the guard.

Not checked
-----------

The extra rules did not run on the whole chip. Between tiles they ran on the
fill alone, and AFil.i and GFil.f, which measure tiles against the design,
rest on the layout holding no TRANS or PWell:block. LVS was not run on the
filled GDS. The kit's LVS counts filler as Activ and GatPoly but leaves
GatPoly filler out of its transistors. The ECO layout (``8_eco.gds``) takes
the same step but was not built here, because this build had no ECO DEF. The
GDS merge and metal fill were copied from the main build, so ``make gds`` ran
only the new stage. The SRAMs, pads, bond pads and I/O fillers are black boxes
to the DRC.
