.. ==============================================================================
.. r34_frame_count_eco.rst
.. Frame counter ECO on the routed database of release 1.0
.. ==============================================================================

R34 Frame counter ECO
=====================

Release 1.1 adds FRAME_COUNT at 0x0A and ID 0x5752_0101 (interface document,
section 6.11) as a functional ECO on the routed database of release 1.0. The
RTL patch (``eco/frame_count/01_rtl.patch``) was applied to a copy and
synthesized with the unchanged script, and ``flow/eco_frame_count.tcl`` brought
the new netlist into ``build/dolerite_wrp/6_final.odb``. The figures below are
those of the ECO layout that the release run rebuilt (run r35), and the
sign-off figures of 1.0 are those of run r33.

The new netlist has 31,809 cells against 31,662 for 1.0. Its 22 new
flip-flops and one kit cell (the bypass mux of ``u_rst_frame``) were found by
the patterns of ``flow/eco.mk``, and every other named cell of the new netlist
was found in the 1.0 database. The read data register ``read_data_q`` gets a
new next state, since its read mux gains address 0x0A and the ID changes, so
its 32 bits are the changed registers. The cone script wrote::

   eco_cones: 23 new cells, 32 changed registers, 332 gates in their cones, 162 leaf nets from 1.0

The ECO script then reported::

   eco: 355 cells and 355 nets created
   eco: 146 cells removed
   eco: chain lengths 983 984 984 984 999 987 984 988
   eco: wires of 263 nets of 1.0 taken out for routing
   eco: timing round added 1 cells
   eco: 57781 fill cells kept, 565 taken out under new cells

Repair before routing added 42 buffers, on nets of 1.0 that the new loads took
past the fanout limit of 8 and on long new nets. The hold round added one
cell. Detailed routing ended with no marker and no antenna violation.

Change against its targets
--------------------------

The frozen check compares the ECO layout with the routed 1.0 database. Its
figures and the goals of the ECO's configuration, set from its own estimate
before the run, are listed below.

==============  ======  ============  ==================================================
Figure          Result  Goal          Estimate behind the goal
==============  ======  ============  ==================================================
cells_added     398     at most 430   355 cells of the copied cones, a fifth more for
                                      repair
cells_removed   146     at most 200   the 1.0 cones of the read data register
cells_resized   0       0             repair sees only the change
cells_moved     0       0             every 1.0 cell locked while legalizing
nets_rerouted   1,000   at most 1200  355 new nets and about 270 touched nets of 1.0,
                                      whose neighbours the router may move too
==============  ======  ============  ==================================================

The frozen items ports, pins, pin_order, outline, placement and clock_tree all
pass, with the 146 removed gates and the 22 new flip-flops (clock_tree) as the
only exceptions. They are written from the ECO's change report into
``signoff/dolerite_wrp_frame_count.except.toml``, which ``make signoff``
checks against the layout.

Timing before and after
-----------------------

The worst slack of sign-off in each mode and corner is listed below, for 1.0
(run r33) and the ECO layout (run r35).

=====  ==========  ===========  ===========  ==========  ==========
Mode   Corner      Setup 1.0    Setup 1.1    Hold 1.0    Hold 1.1
=====  ==========  ===========  ===========  ==========  ==========
func   slow        +1.401 ns    +0.048 ns    +0.342 ns   +0.361 ns
func   fast        +6.412 ns    +6.311 ns    +0.098 ns   +0.104 ns
bist   slow        +1.401 ns    +0.048 ns    +0.342 ns   +0.361 ns
bist   fast        +6.412 ns    +6.311 ns    +0.098 ns   +0.104 ns
shift  slow        +1.862 ns    +1.825 ns    +0.342 ns   +0.361 ns
shift  fast        +6.554 ns    +6.551 ns    +0.098 ns   +0.104 ns
=====  ==========  ===========  ===========  ==========  ==========

The ECO's worst setup path is the new count's carry, from
``frame_count_q[2]`` to ``frame_count_q[14]``, at +0.048 ns. The count's
flip-flops take the free places on clock leaves of 1.0, and the leaves beside
the register file hold eight flip-flops each, so the sixteen bits sit on
sixteen leaves up to a few hundred microns apart, and the incrementer's gates
were legalized up to 174 um from their estimated places (DPL-9537, 58 cells).
The flow's own timing after the ECO read +0.322 ns as its worst setup slack,
on RST_N, so its repair with no setup margin left the carry path alone. The
same layout before the sweep was narrowed (below) read +0.287 ns on this path
at sign-off. Every other path keeps its 1.0 slack within 0.04 ns. Port skew in
shift is 0.709 ns (0.694 ns in 1.0).

The picture below shows the layout around the copied gates, with the added
cells highlighted and the wires hidden (``make eco-picture``).

.. figure:: ../doc/images/eco_frame_count.png
   :width: 700

   The added cells (highlighted) among the cells of 1.0 beside the register
   file, north of bank 3's macro 1.

What failed on the way
----------------------

The router's own netlist update was tried first and refused the database while
the bond pads stood in it (ECO-0011). With them removed it turned all 7,871
scan flip-flops back into plain ones, so the ECO became an own script
(``tools/logs/eco_update_netlist.txt``).

The runs of the ECO script failed as listed below before the layout above.

========================================  ============================================
Failure                                   Fix
========================================  ============================================
The synthesis of the copy called itself   the ECO's rules stand only in the top make
without end
No net of cmd_addr_q[0]'s tree had room   data nets may go past the limit, and repair
below the fanout limit of 8               buffers them after the sweep
The 32 read data flip-flops were moved    a changed register keeps its clock pin
to other clock leaves
117,044 supply pins left unconnected      power and ground nets are never held by
                                          dont_touch
Hold repair found no room for a cell      fill cells are placed after the repairs
(-0.022 ns in shift at the fast corner)
A new flop's neighbour in the chain did   the stitch follows the 1.0 hold cells on the
not follow its predecessor                hop and keeps them in front
A 1.0 flip-flop moved by one site         every 1.0 cell is locked while repair runs,
                                          since repair legalizes its own cells
Clock slew 325 ps against 150 ps on 90    each new flop takes its leaf before
pins (sign-off, typical corner): new      legalizing and moves beside that leaf's
flops up to 1,050 um from their leaves    flip-flops (4 to 74 um)
The sweep also took 13 cells of 1.0 that  only the drivers of nets that lost a load to
drove nothing before the change (159      the change are swept (146 cells removed)
cells removed)
The floorplan check failed on the routed  its patched copy follows delay cells and
layout, 1.0's too: hold cells and an      inverter pairs
inverter pair on scan paths
========================================  ============================================

Not checked
-----------

The flow's own timing after the ECO is read from its extraction, and sign-off
judged the layout in run r35. The placement of the count next to the leaves
with room was not compared with a new clock leaf beside the register file,
which would change the clock tree of 1.0. A setup margin in the ECO's repair,
which might have bought slack on the carry, was not tried. The kit's extra
DRC rules on the 1.1 GDS are given in the record of run r35.
