.. ==============================================================================
.. r23_mutant_survivors.rst
.. Analysis of the surviving mutants
.. ==============================================================================

R23 Surviving mutants
=====================

The mutant check of run r20 catches 26 of 30 mutants in the main set and 17
of 20 in the control set, above its bars of 85% and 70%. Each survivor was
traced from the mutated line to the pins, to find a check that the
specification would support. None was found, so no test was added. The
reasoning for each is given below. It was worked through by hand from the
RTL, and no formal proof was run.

.. table:: Survivors of run r20

   ======  =====================================  ======================================
   Number  Mutation                               Outcome
   ======  =====================================  ======================================
   2       mesh_interp.sv:474, the KIND_ROW       equivalent by reasoning
           match for token_line_index never true
   15      SCE of u_bank3.u_retire_gate stuck at  differs only in video under TEST_MODE,
           0                                      which is not specified
   24      mesh_interp.sv:206, column_sent_q      equivalent by reasoning
           stuck at 0 in fetch_idle
   35      vin_capture.sv:208, the marker test    differs only together with the open
           for carry_kind_q inverted              VSYNC bug below
   93      mesh_interp.sv:496, the KIND_PIXEL     equivalent by reasoning (control set)
           match for token_valid stuck at 0
   94      mesh_interp.sv:824, phase2 stuck at 1  equivalent by reasoning (control set)
           for pix_v_q
   103     mesh_interp.sv:361, cell_stage_q test  equivalent by reasoning (control set)
           stuck at 1 for base_y_q
   ======  =====================================  ======================================

Survivor 24 cannot change ``fetch_idle``. An issued column sets
``column_sent_q`` and adds one to ``fetch_flight_q`` at the same phase-0 edge,
and ``column_sent_q`` is reloaded a frame before the column lands. So
whenever ``column_sent_q`` is 1 its column is still counted, and the term is
implied by ``fetch_flight_q == 0``.

Survivor 2 changes ``token_line_index`` only for a row word that is discarded
or waits for its columns. In both cases ``token_valid`` is 0, and the index
reaches only registers that load on a valid pixel or a line end.

Survivor 93 raises ``token_valid`` only inside a warped frame with every token
flag at 0, where ``idle_q`` is already 0. Survivor 94 changes ``pix_v_q`` in
phases 1 and 2, but the splat samples it only in phase 0. Survivor 103 adds a
load of ``base_y_q`` at the first column of a row, which the next cell step
overwrites before a pixel passes ``cell_ready``.

Survivor 15 keeps bank 3's retire data from reloading under TEST_MODE in
cycles without a retire compare. With TEST_MODE at 0 nothing changes. Under
TEST_MODE the video pins are "functional, not specified" in section 8 of the
interface document. The RTL has no scan chains, which are stitched in the
layout, so the gate would show in shift only in the scan shift simulation of
the stitched netlist, and the mutant check does not run that.

Survivor 35 differs only when a line start lost to a full input FIFO meets a
blanking marker word in the same cycle. That needs VSYNC to rise in the very
cycle in which DE falls after row 479, which is the case below.

Open VSYNC case
---------------

Tracing survivor 35 found a fault in the unmutated design. When VIN_VSYNC
rises at the first line start after row 479 and DE ends exactly at the line
end (DE offset 64 in an 864-cycle line, no blanking lines), ``vin_capture``
sets ``rows_done_q`` in the same cycle as the VSYNC rise, because the set
wins over the clear. Every line of the new frame then carries an extra marker
word. In a copy of the bench, 32,562 of 32,800 checked pixels of the new
frame were wrong. With a DE offset of 40 the frame was correct, and so it was
with an RTL copy in which the VSYNC clear wins. The frame before has a frame
error, but section 3.2 of the interface document requires the next frame to
be correct. The case was run only in a scratch copy of the bench, and it is
listed as open in the README and in the design review.

The bench times of run r20, measured by the sign-off command on a loaded
machine, add up to 37.3 s for the eleven runs.
