.. ==============================================================================
.. r43_metal_rehearsal.rst
.. Metal-only ECO stage and its rehearsal on release 2.2
.. ==============================================================================

R43 Metal-only ECO stage and its rehearsal on release 2.2
=========================================================

The metal-only ECO stage of design specification section 17.7 was written
and rehearsed on the signed-off 2.2 database of run r42: REVISION from 0x02
to 0xFD by metal alone. The rehearsal was built in the project checkout with
``make rehearsal rehearsal-case`` in 25 minutes, most of it in the GDS steps,
and signed off with ``make rehearsal-signoff SIGNOFF_FLAGS=--record``.

ECO stage
---------

The ECO file ``eco/revision_fd/connections.txt`` moves the output pin of each
of the 16 revision ties onto the net of the other tie of its bit. The stage
applied it to ``build/spare/6_final.odb``::

   eco_metal: 16 lines applied, 16 nets named, 0 emptied
   eco_metal: estimate 16 nets to reroute
   eco_metal: don't touch set again on 16 reconnected cells and 16 nets
   eco_metal: 0 antenna violations, 0 DRC violations
   eco_metal: nets rerouted 11: _22749_ _22759_ u_core/scan_en_0_934 u_core/u_regs/u_revision/g_bit[0].low ...
   eco_metal: nets rerouted beyond the estimate 3: _22749_ _22759_ u_core/scan_en_0_934
   eco_metal: layers changed Metal1 Via1 Metal2 Via2 Metal3
   eco_metal: cells added 0, removed 0, moved 0, resized 0

Eight of the 16 nets have a load, the read mux, and were routed again from
the tie of the new value; the other eight drive nothing before and after.
The router also moved two vias and one wire of three neighbouring nets by the
register file to make room. The stage's timing on extracted wires equals that
of 2.2 in every mode and corner (setup +0.062 ns, hold +0.071 ns), since the
revision nets carry constants. The three bad ECO files of
``tests/cases/metal_eco/`` each stopped the stage with its own message::

   eco_metal: functional_net.txt line 7: u_core/u_regs/warp_en_q$_DFFE_PN0P_ is a functional cell, and its input D may only move to a net that a spare or tie output drives, ...
   eco_metal: instance_change.txt line 7: 'resize' is an instance change, and a metal-only ECO only moves pins between nets
   eco_metal: missing_net.txt line 7: net u_core/u_spare_spi/no_such_net does not exist

The GDS of the ECO took every shape of the 2.2 GDS but those of the five
changed layers, which it took from a merge and metal fill of the ECO's DEF,
and compared every layer against its source::

   eco_metal_gds: layers from the ECO: Metal1 Via1 Metal2 Via2 Metal3 (GDS 8 10 19 29 30), 0.0 s
   eco_metal_gds: 58 layers compared: those of the ECO's list equal the ECO, all others the base, 648.7 s

The spare report of the rehearsal's layout (``make rehearsal-spare-report``)
finds the spares of 2.2 where they were and REVISION at 0xFD::

   pass: revision 0xFD set by the ties, one driving and one open per bit
   spare-report: pass, 52 clusters, 16 revision ties, largest distance 173.04 um of 175, largest tie load 6

The same target fails on the 2.2 layout, where the ties give 0x02.

Frozen table
------------

The first draft of the configuration listed Metal1 to Metal5 and Via1 to
Via4 as the layers that may change, and excepted the 16 revision nets. Its
sign-off failed the frozen check on the three neighbouring nets::

   fail layer/Metal2: 3 changes: _22749_ (Via2_YX new at 1813.92 2169.3), _22759_ (Via2_YX new at 1806.24 2166.36), u_core.scan_en_0_934 (wire new at 1817.28 2169.3)

Sign-off holds the layers that the table lists to the start. The table now
lists Via3 and every layer above, which stay as in 2.2, and leaves out the
five layers that the stage reports as changed, which may change. A run of
``--only frozen,goals`` then passed the frozen check, 14 of 14 items, with
cells_added, cells_removed, cells_moved and cells_resized at 0 and
nets_rerouted at 11 against the stage's estimate of 16.

Sign-off
--------

The first full run of the rehearsal failed only its gate simulations, whose
workload test gave no verdict in 20 minutes while a CI run shared the
machine. Run again on a machine with nothing else running, ``make
rehearsal-signoff SIGNOFF_FLAGS=--record`` ended in::

   SIGNOFF PASS dolerite_wrp-metal_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed 14 of 14 items, the goals 10 of 10, and every mode
and corner kept the timing of 2.2 (setup +0.062 ns, hold +0.071 ns). Since
side by side the gate simulations time out, ``make signoff`` and ``make
release`` now run the sign-offs of 2.2 and of the rehearsal one after the
other.

Not checked
-----------

The rehearsal was built from the database of run r42 in the project
checkout, not from an empty build folder, and ``make signoff`` has not yet
run as one target. The stage counts a via on both of its metal layers, so
Metal1 is counted as changed even where its mask shapes stay. The GDS step
takes about 25 minutes.
