.. ==============================================================================
.. r38_release_2_0.rst
.. Release run of release 2.0
.. ==============================================================================

R38 Release run of release 2.0
==============================

Release 2.0 is commit 66d7b10. In the project checkout, with the build folder
pointed at a new, empty folder, ``make signoff SIGNOFF_FLAGS=--record`` made
the patched copy of the sources, synthesized it, took it through the whole
flow to GDS, and ran the sign-off of ``signoff/dolerite_wrp_compact.toml``
with, beside it, the March power and drop, the project's checks on the 2.0
netlist and layout, the pinout check and the hand-off views with their
read-backs and damaged copies. It exited 0 after 66 minutes. The sign-off run
ended in::

   SIGNOFF PASS dolerite_wrp-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its figures into ``runs/signoff.csv``, which were those of run r37.
The release bars' record check compared the figures with that file and
passed. The DEF and GDS of this run have the digests of those of run r37, so the
layout that run r37 correlated is the one released. ``signoff/pending`` was
empty, so ``make release`` followed on the same build, took 50 minutes, and
ended in::

   SIGNOFF PASS dolerite_wrp-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same session, ``make compare-1x`` rebuilt release 1.0 to DEF and GDS
and the ECO of 1.1 on it in the same build folder, beside the release bars of
2.0, and compared their digests with those of runs r33 and r35, in 30 minutes::

   compare-1x: DEF and GDS of 1.0 and 1.1 equal those of runs r33 and r35
   compare-1x-case: moved dates keep the digest, a moved shape changes it

Project checks
--------------

The project's checks passed on the 2.0 layout, and each bad case failed as it
must. Their lines are listed below::

   pass: utilization 55.72% (cells 849629 um2, core 3716182 um2, macros 2191289 um2), within the band of 55.5% to 56.0%
   FAIL: utilization 58.51% (cells 849629 um2, core 3643315 um2, macros 2191289 um2) is above 56.0%
   equivalence: exit 0 as expected
   equivalence_case: exit 1 as expected
   PASS reset from X: no unknown control output, VOUT_HSYNC rises 4
   PASS scan shift: 8 chains, 1083 shifts at 50 ns
   chain lengths 986 to 987, spread 0.10% (limit 5.0%)
   PASS BIST on every macro in 20484 cycles
   mesh macro stuck: BIST_FAIL 0x100, bit 8 alone, 20484 cycles
   compact-pinout-check: doc/pinout_2_0.rst matches the final layout
   compact-pinout-check-case: the swapped copy differs from the layout

The second FAIL line is the floorplan check's bad case, the routed DEF without
its top 10 rows. Equivalence passed on the placed and on the final netlist.
The nine stuck-bit BIST runs read their own macro's fail bit alone. Each
hand-off view of 2.0 was written to ``build/compact/views/`` and read back,
and each of the seven damaged copies failed its read-back.

Figures
-------

The figures of 2.0 are listed below beside those of 1.1 (run r35).

=====================  ==================  ==================
Figure                 2.0                 1.1
=====================  ==================  ==================
Utilization            55.72%              54.2%
Standard-cell area     849,629 um2         842,649 um2
Core                   1,927.68 x          1,935.36 um
                       1,927.80 um         square
Die                    2,669 um square,    2,676 um square,
                       7,123,561 um2       7,160,976 um2
Setup, slow            +1.565 ns           +0.048 ns
Frame count carry      +5.806 ns           +0.048 ns
Hold, fast             +0.092 ns           +0.104 ns
Port skew, shift       1.075 ns            0.709 ns
Drop, workload         0.166% / 0.182%     0.171% / 0.166%
Drop, March            0.381% / 0.326%     0.387% / 0.298%
Power, workload        43.34 mW            42.37 mW
Power, March           100.89 mW           100.03 mW
Chains                 986 and 987         983 to 999
Coverage               98.70% / 98.36%     98.70% / 98.36%
Mutants                27 of 30, 17 of 20  27 of 30, 17 of 20
=====================  ==================  ==================

The worst register-to-register gap between the flow's timing and sign-off's
is -0.009 ns (func, fast corner), from +0.139 ns before the flow read
sign-off's extraction and RC bounds (run r37).

Not run
-------

The kit's extra DRC rules were not run on the 2.0 GDS. The hand-off models
cover functional mode only, as in 1.x.
