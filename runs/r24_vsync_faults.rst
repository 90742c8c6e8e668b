.. ==============================================================================
.. r24_vsync_faults.rst
.. VSYNC faults R18 and R19 fixed at RTL
.. ==============================================================================

R24 VSYNC faults R18 and R19
============================

Review findings R18 and R19 were open after run r23. Both are now shown by
bench runs, fixed in the RTL and covered.

R18 is a VSYNC at the first line start after row 479, with DE ending exactly
at the line end. The end of row 479 and the VSYNC rise are then sampled in the
same PCLK_IN cycle, and in ``vin_capture`` the set of ``rows_done_q`` won over
the clear of the VSYNC rise. Every line of the new frame then pushed a
blanking marker, and the core placed its rows wrongly. The fifo run now sends
DE at offset 64 and follows its full frame 2 with VSYNC at the next line start.
On the previous RTL the frame after it failed from output row 0 on::

   ERROR at 15727648.0 ns: output row 0 column 19 is 0400c8, expected 0300c8
   pixels checked 384100, pixel mismatches 6015, errors 1

The VSYNC clear now wins (commit 1e0d799). A frame cut this way does not
update LINE_LOAD, which the run checks and the interface document now states.

R19 is a release of the PCLK_IN side just before a VSYNC line. The output side
took VSYNC edges only after it had seen a line start, so an edge sampled at
that first line start was dropped, although its position in the line is 0.
The new first_frame run at a 40 ns PCLK_IN period releases RST_N, and later
a SOFT_RESET, a few cycles before a VSYNC line. On the previous RTL it failed
after RST_N::

   ERROR at 380408.0 ns: VOUT_VSYNC is 0 at PCLK cycle 9510, expected 1
   pixels checked 0, pixel mismatches 0, errors 20

A copy of the run without the RST_N case failed after SOFT_RESET at PCLK cycle
24198 in the same way. An edge at the first line start is now kept, and only
an edge before it is dropped (commit 7a5175d). Section 4.5 of the interface
document gives the first output frame after each reset.

Only two full frames fit in the bench's time budget outside the workload, and
the fifo run's frame 2 had to end without blanking for R18. Its output
underflow and backlogged line moved into the workload run, which now also
sends a second frame, so that the output side realigns and the frame after
the underflow is compared.

The bench figures before and after are listed below.

.. table:: Bench before and after (run r24)

   ============================  =====================  =====================
   Figure                        Before (80560c6)       After
   ============================  =====================  =====================
   Bench runs                    11                     12
   fifo run                      pass                   fail before the fix,
                                                        pass after
   first_frame run at 40 ns      none                   fail before the fix,
                                                        pass after
   workload run at 40 ns         fail at cycle 9510     pass
   Bench runs, total             37.3 s                 30.4 s
   Line coverage                 98.54%, 1353 of 1373   98.54%, 1353 of 1373
   Branch coverage               98.15%, 530 of 540     98.15%, 530 of 540
   Mutants caught, main set      26 of 30               27 of 30
   Mutants caught, control set   17 of 20               17 of 20
   ============================  =====================  =====================

The bench totals were taken with three runs in parallel on a machine busy
with other work, and move with its load. The same bench took 41.3 s in another
run of the check at a load average of about 10, against the 40 s budget.

Mutant survivors
----------------

The survivors of the mutant check on the new RTL are listed below. Mutant 24
of run r23 is now proved equivalent, and mutant 36 is new and caught.

.. table:: Survivors after the fixes (run r24)

   ======  =====================================  ======================================
   Number  Mutation                               Outcome
   ======  =====================================  ======================================
   2       mesh_interp.sv:474, the KIND_ROW       equivalent by reasoning (run r23)
           match for token_line_index never true
   15      SCE of u_bank3.u_retire_gate stuck at  seen only in video under TEST_MODE,
           0                                      which is not specified
   35      vin_capture.sv:210, the marker test    equivalent by reasoning on the new RTL
           for carry_kind_q inverted
   93      mesh_interp.sv:496                     equivalent by reasoning (control set)
   94      mesh_interp.sv:824                     equivalent by reasoning (control set)
   103     mesh_interp.sv:361                     equivalent by reasoning (control set)
   ======  =====================================  ======================================

Mutant 35 changes ``carry_kind_q`` only when a line start is lost to a full
FIFO in the cycle in which a blanking marker is pushed. A marker needs
``rows_done_q``, and with the VSYNC clear winning, ``rows_done_q`` at 1 implies
a row count of 480, so the cycle before a marker can hold no row or frame
word. The fifo run does not catch the mutant, before or after the fix: on the
previous RTL its output was the same as that of the design without a mutant,
6,015 mismatches in both. The check's bounded proof ended undecided after
eight time frames.

Mutant 15 keeps the retire gate of bank 3 closed under TEST_MODE. Its registers
then hold their retire data as in functional mode, which only the video
output under TEST_MODE could show. The design specification, section 8, now
lists every clock gate and states that TEST_MODE opens it. The scan shift
simulation of the stitched netlist checks the gates, and the RTL bench cannot,
because video under TEST_MODE cannot keep the raster rules and the bench may
not reach inside the design.

Not run
-------

Synthesis, the layout, the gate-level runs, equivalence, crossings and the
project's own checks were not repeated on the new RTL. A VIN_VSYNC edge
sampled before the first line start after a reset, which section 4.5 says is
not repeated, is not exercised by any run.
