.. ==============================================================================
.. r14_abort_rows.rst
.. Next frame after an early abort
.. ==============================================================================

R14 Next frame after an early abort
===================================

The bench's abort run stops a warped frame at a chosen input row and checks the
frame after it. Runs at several rows showed that an abort at or before input
row 9 gave a wrong next frame, in two ways.

At rows 8 and 9 the aborted frame's own start-of-frame word was still queued on
the output side, and it was taken for the new frame's, so the old rows were
sent::

   ERROR at 2715465.0 ns: output row 0 column 6 is 892bbf, expected 000032
   pixels checked 21091, pixel mismatches 21085, errors 1

At rows 0 to 7 the output side held only one pending VSYNC edge. The next
frame's VSYNC came within ten lines and replaced it, so the aborted frame's
delayed VOUT_VSYNC pulse was lost::

   ERROR at 2426100.0 ns: VOUT_VSYNC is 0 at PCLK cycle 10374, expected 1
   pixels checked 0, pixel mismatches 0, errors 20

The output side now skips start-of-frame words until row 1 of the new frame,
and queues VSYNC edges per line like the rows (commit 7a94c81). The replayed
VSYNC rise is kept in the row record's position field, which a line with a
VSYNC edge never uses, instead of in a queue of its own (commit 07a556e). This
costs 129 registers where a separate queue cost 272 (about 8,400 um2 against
18,300 um2 of cells in a trial mapping). The interface gained the host rule
that VIN_VSYNC rises and falls at most once in a line.

The results by abort row are listed below.

.. table:: Abort row against next-frame result (run r14)

   =============  ==============================  =======================
   Abort row      Before                          After
   =============  ==============================  =======================
   0, 1, 5, 7     fail, 20 errors on VOUT_VSYNC   pass, 21,091 pixels
   8, 9           fail, 21,085 of 21,091 pixels   pass, 21,091 pixels
   10             pass, 21,891 pixels             pass, 21,891 pixels
   20             pass, 29,891 pixels             pass, 29,891 pixels
   250            pass, 213,891 pixels            pass, 213,891 pixels
   =============  ==============================  =======================

The whole bench passed on the fixed RTL. A trial with the abort in the top
blanking no longer lost the VSYNC pulse after the fix, but still ended with one
status error (no clear sweep seen in line 0 after the abort) while every pixel
was correct. That case was not settled in this run. The gate-level and mutant
checks were not repeated on this RTL here.
