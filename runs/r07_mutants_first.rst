.. ==============================================================================
.. r07_mutants_first.rst
.. First mutant run of the testbench
.. ==============================================================================

R07 First mutant run
====================

The sign-off command's mutant check was run on the RTL of commit 41c3721 with
the testbench as it stood then. It failed. Over all modules the bench caught 23
of the 30 mutants, where at least 85% (26) must be caught. The control mutants
passed. The report lines are::

   all      fail  76.667 % (at least 85), 23 of 30 caught (7 others proved equivalent)
   control  pass  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The surviving mutants are listed below.

.. table:: Surviving mutants (run r07)

   =======  ==================================  ==============================================
   Set      Place                               Mutant
   =======  ==================================  ==============================================
   all      reset bypass mux of ``u_rst_pclk``  RST_N input stuck at 1
   all      test clock mux ``u_pclk_mux``       CORE_CLK input stuck at 0
   all      retire clock gate of ``u_bank3``    test enable stuck at 0
   all      output FIFO, ``u_wr_gray_sync``     synchronized write pointer bit 5 stuck at 0
   all      ``mesh_interp``                     row kind decode stuck at 0
   all      ``vin_capture``                     marker condition inverted
   all      ``mbist_ctrl``                      drain count constant changed
   control  ``mesh_interp``                     pixel kind decode stuck at 0
   control  ``mesh_interp``                     ``phase2`` condition stuck at 1
   control  ``mesh_interp``                     ``cell_stage_q`` condition stuck at 1
   control  ``wrp_core``                        ``video_idle`` stuck at 1
   =======  ==================================  ==============================================

The first three sit on logic that only TEST_MODE selects, and no bench run
used TEST_MODE. The output FIFO mutant needs the FIFO to refill to full from
every read position, which no run did. The ``video_idle`` mutant needs a BIST start while a
warped frame is still in progress, which no run tried. The interpolator,
capture and BIST drain survivors were not yet diagnosed when this record was
made.

A bench extension for all of these survivors is in progress, so this record
holds the failed run and its diagnosis only. No later mutant run is recorded
here, and the figures above stand until one is.
