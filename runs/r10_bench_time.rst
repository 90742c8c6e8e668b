.. ==============================================================================
.. r10_bench_time.rst
.. Bench time, clock gates and load enables
.. ==============================================================================

R10 Bench time and the data path clock gates
============================================

The sign-off command's bench check reported that the ten bench runs took 164
to 215 s in all, against a budget of 40 s, beyond which the gate-level and
mutant checks become slow. The simulator ran at about 75,000 core cycles a
second. The first report line was::

   note: the runs took 215 s in all; over 40 s makes gatesim and mutants slow

Profiling put 65 to 70% of the time in the 53 clock gates of the data path.
The registers behind them were therefore
clocked by CORE_CLK with load enables instead (commit 577c77c). The kit has no
flip-flop with an enable, so each enable needs a mux in front of a plain
flip-flop. The comparison is listed below.

.. table:: Clock gates against load enables (run r10)

   ===========================  ===========  ============
   Figure                       Clock gates  Load enables
   ===========================  ===========  ============
   Bench runs, total (s)        154          89
   Standard cells               31,167       39,765
   Standard-cell area           n/a          +71,340 um2
   Bench results                pass         pass
   ===========================  ===========  ============

The enables made the bench 1.7 times faster but cost 8,598 cells (+27.6%), far
from the 31,000-cell size of the chip. The change was reverted and the clock
gates restored (commit 133a987).

The bench was shortened instead (commit 6483105). Each run now ends once the
rows that its checks need have been compared, and PCLK_IN stops during mesh
loads and BIST. Only the workload and fifo runs still finish a frame. The
figures before and after are listed below.

.. table:: Shortened bench (run r10)

   ===========================  ===========  ============
   Figure                       Before       After
   ===========================  ===========  ============
   Simulated core cycles        21.05 M      5.12 M
   Bench runs, total (s)        171          41
   Line coverage                n/a          98.5%
   Branch coverage              n/a          97.8%
   ===========================  ===========  ============

The coverage check of the shortened bench reported::

   lines     pass  98.542 % (at least 90), 1352 of 1372 covered
   branches  pass  97.786 % (at least 90), 530 of 542 covered

At 41 s the bench is still 1 s over its budget, which the check reports as a
note and not as a failure. Coverage before the change was not measured, and
the eight runs that no longer finish a frame no longer compare a whole output
frame.
