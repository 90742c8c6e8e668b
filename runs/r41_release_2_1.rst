.. ==============================================================================
.. r41_release_2_1.rst
.. Release run of release 2.1
.. ==============================================================================

R41 Release run of release 2.1
==============================

Release 2.1 is commit db130d3. In the project checkout, with the build folder
pointed at a new, empty folder, ``make signoff SIGNOFF_FLAGS=--record`` made
the patched copy of the sources with its design file at 8.333 ns, synthesized
it, took it through the whole flow to GDS, and ran the sign-off of
``signoff/dolerite_wrp_fast.toml`` with, beside it, the March power and drop
at 120 MHz, the project's checks on the 2.1 netlist and layout, the pinout
check against ``doc/pinout_2_0.rst``, the hand-off views with their
read-backs and damaged copies, and then the case of the period goal. It
exited 0 after 62 minutes. The sign-off run ended in::

   SIGNOFF PASS dolerite_wrp-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock passed here (0 of 7 locked files missing or changed), where the clone of
run r40 could not compare it. The run wrote its figures into
``runs/signoff.csv``, which are those of run r40, and the rows of the other
configurations stayed as they were, with ``period_ns`` 10 for
``dolerite_wrp-compact``. The DEF and GDS of this run have the digests of
those of run r40, so the layout that run r40 correlated and whose GDS passed
the kit's extra DRC rules is the one released::

   2.1_def d82ccbae92ac0df503b08cf3433bbd6908a4520d1cea79b6a187cca5889e0b11
   2.1_gds f2aa1db434d3b2ed4bc59bd12f9f7c70349b415bd74aeed3158b6070b77fe803

``signoff/pending`` was empty, so ``make release`` followed on the same build,
took 46 minutes, and ended in::

   SIGNOFF PASS dolerite_wrp-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the 19 main figures with ``runs/signoff.csv`` and
passed. Beside the release bars, in the same build folder, ``make
compare-1x`` and ``make compare-2-0`` rebuilt release 1.0 to DEF and GDS, the
ECO of 1.1 on it, and release 2.0, and compared their digests with those of
runs r33, r35 and r39, in 23 minutes, and their bad cases followed::

   compare-2-0: DEF and GDS of 2.0 equal those of run r39
   compare-1x: DEF and GDS of 1.0 and 1.1 equal those of runs r33 and r35
   compare-1x-case: moved dates keep the digest, a moved shape changes it
   compare-2-0-case: moved dates keep the digest, a moved shape or component changes it

Project checks
--------------

The project's checks passed on the 2.1 layout, and each bad case failed as it
must. Their lines are listed below::

   pass: utilization 54.87% (cells 836731 um2, core 3716182 um2, macros 2191289 um2), below the band of 55.5% to 56.0%
   FAIL: utilization 57.63% (cells 836731 um2, core 3643315 um2, macros 2191289 um2) is above 56.0%
   equivalence: exit 0 as expected
   equivalence_case: exit 1 as expected
   PASS reset from X: no unknown control output, VOUT_HSYNC rises 4
   PASS scan shift: 8 chains, 1083 shifts at 50 ns
   chain lengths 986 to 987, spread 0.10% (limit 5.0%)
   CORE_CLK period 8.333 ns
   PASS BIST on every macro in 20484 cycles
   mesh macro stuck: BIST_FAIL 0x100, bit 8 alone, 20484 cycles
   compact-pinout-check: doc/pinout_2_0.rst matches the final layout
   compact-pinout-check-case: the swapped copy differs from the layout
   goal_failed.py: goal period_ns failed at 10.0: 10 (at most 8.333)

The FAIL line is the floorplan check's bad case, the routed DEF without its
top 10 rows. Equivalence passed on the placed and on the final netlist. The
netlist BIST ran at 8.333 ns on the synthesized and final netlists, and the
nine stuck-bit runs each read their own macro's fail bit alone. Each hand-off
view of 2.1 was written to ``build/fast/views/`` and read back, and each of
the seven damaged copies failed its read-back. The func and bist SDC views
give ``create_clock -name CORE_CLK -period 8.3330``, and the shift view
50 ns. The last line is the period case: the 2.1 layout timed with the
released modes fails the period goal at 10 ns.

Figures
-------

The figures of the release run equal those of run r40, as listed below.

=======================  ====================================================
Figure                   Release run
=======================  ====================================================
Setup, func and bist     +0.114 ns at the slow corner (bank 3 macro 0 read)
Setup, shift             +1.342 ns at the slow corner
Hold                     +0.059 ns at the fast corner, every mode
Port skew in shift       0.740 ns at the slow corner
Utilization              54.87%, 836,731 um2
Power                    47.06 mW on the workload, 118.56 mW in the March
Static drop              0.199% and 0.168% on the workload, 0.462% and
                         0.352% in the March
Coverage and mutants     98.70% and 98.36%, 27 of 30 and 17 of 20
Bench                    12 runs in 42.9 s
=======================  ====================================================

Not run
-------

The kit's extra DRC rules were not run again in this session, since the GDS
equals that of run r40 by its digest. No silicon exists, and power and drop
rest on the SRAMs' Liberty views and on activity without cell delays, so they
are estimates.
