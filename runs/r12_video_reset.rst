.. ==============================================================================
.. r12_video_reset.rst
.. Video-path reset select as a kit mux
.. ==============================================================================

R12 Video-path reset under TEST_MODE
====================================

The sign-off command's crossings check found RST_N reaching about 4,750
video-path flip-flops directly in the func and bist modes. In those modes the
video path is reset by ``video_run`` from the register file, and RST_N may
reach it unsynchronized only under TEST_MODE, where the reset synchronizers
are bypassed for scan.

The RTL selected the two levels by TEST_MODE as plain logic, and synthesis had
built the select from gates with a consensus term. With TEST_MODE at 0 that
term still passed RST_N to the reset pins, so the crossings check saw an
asynchronous path from the port to every flip-flop of the video path.

The select is now a kit mux (``sg13g2_mux2_2``) inside the wrapper
``reset_mux``, instance ``u_rst_video`` (commit 81059da). Synthesis cannot
restructure a kit cell, so with TEST_MODE at 0 only ``video_run`` reaches
``rst_video_n``.

The state before and after is listed below.

.. table:: Video-path reset (run r12)

   =====================================  ===============  ===============
   Figure                                 Before           After
   =====================================  ===============  ===============
   Flops reached by RST_N in func, bist   about 4,750      not re-checked
   Reset select                           gates            kit mux
   =====================================  ===============  ===============

The crossings check had not been run again on the new RTL when this record was
made, so the fix is not yet confirmed by it.
