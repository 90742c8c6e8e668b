.. ==============================================================================
.. r33_release_1_0.rst
.. Sign-off run of release 1.0
.. ==============================================================================

R33 Sign-off run of release 1.0
===============================

Release 1.0 is commit b01224a. A fresh clone of that commit was built in a
new, empty build folder with ``make signoff SIGNOFF_FLAGS=--record``. The
target ran synthesis, the layout to GDS with the fill, the ECO round, the
whole sign-off, power and drop in the March, ``make verify``, the floorplan
check and the hand-off views with their read-backs, in 71 minutes, and
exited 0. The sign-off command ended in::

   SIGNOFF PASS dolerite_wrp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty, so ``signoff run signoff/dolerite_wrp.toml
--release`` followed on the same build, in 46 minutes, and ended in::

   SIGNOFF PASS dolerite_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the release run the record check compared the figures with the
``runs/signoff.csv`` that the first run wrote, and passed, and the drc check
noted that the kit's extra rules are left out at a release of over 10,000
cells.

The project's own checks passed, and each bad case failed as it must::

   equivalence: exit 0 as expected
   equivalence_case: exit 1 as expected
   PASS reset from X: no unknown control output, VOUT_HSYNC rises 4
   PASS scan shift: 8 chains, 1080 shifts at 50 ns
   chain lengths 983 to 984, spread 0.10% (limit 5.0%)
   ERROR at 54265.0 ns: chain 3 does not show its pattern after 985 shifts (40 bits differ)
   PASS BIST on every macro in 20484 cycles
   bank 2 macro 1 stuck: BIST_FAIL 0x020, bit 5 alone, 20484 cycles
   mesh macro stuck: BIST_FAIL 0x100, bit 8 alone, 20484 cycles
   ERROR at 262160.0 ns: bank 2 macro 0 passed with a stuck bit (BIST_FAIL bit 4)
   pass: 22 pads on the west side
   FAIL: the LEF has 68 pins, expected 69
   FAIL: input VIN_DE of the slow_1p08V_125C model has 1.800 pF, limit 1.0 pF

The nine stuck runs each read their own BIST_FAIL bit alone. The last two
lines above come from the damaged copies of the hand-off views, each of which
failed its read-back.

Sign-off lines
--------------

The lines below are taken from the run's reports, at the slow corner unless
another is named::

   setup/func/slow_1p08V_125C     1.401 ns, u_core/u_bank0/g_collar[1].u_collar/odd_check$_DFF_PN0_/Q to .../fail$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C      0.097969 ns, u_core/u_interp/ram_din_q[22]$_DFFE_PN0P_/Q to u_core/u_interp/u_mesh_ram/u_macro/A_DIN[22]
   recovery/shift/slow_1p08V_125C 1.8616 ns, RST_N to u_core/u_out_fifo/mem_q[31][1]$_DFFE_PN0P_/RESET_B
   port_skew/shift/slow_1p08V_125C/CORE_CLK: 0.69392 ns (at most 1.5)
   drop/VDD: 0.17017 % (at most 3), 2.04 mV
   drop/VSS: 0.16492 % (at most 3), 1.98 mV
   March drop/VDD: 0.3775 % (at most 3), 4.53 mV
   March drop/VSS: 0.294 % (at most 3), 3.53 mV
   lvs top/dolerite_wrp: compared 100256 instances, 42208 nets and 69 ports
   all      pass 90 % (at least 85), 27 of 30 caught (7 others proved equivalent)
   control  pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The layout differs from that of run r30 only through the VDD pad links of
run r32, which the layout tool's repair reads, so it placed other repair
buffers after the tree. Setup slack at the slow corner gains 0.71 ns, on the
same BIST compare path, and hold, skew, power and drop stay within 2% of run
r30. The kit's extra DRC rules, which sign-off leaves out on this die, were
run on the release GDS in a scratch checkout as in run r32 and passed with no
marker (863 rules, 30 minutes).

.. table:: Figures of run r30 and of the release run

   ======================================  ================  ================
   Figure                                  Run r30           Run r33
   ======================================  ================  ================
   Verdict                                 SIGNOFF PASS      SIGNOFF PASS
   Setup slack, func and bist, slow        +0.691 ns         +1.401 ns
   Setup and recovery slack, shift, slow   +2.37 ns          +1.86 ns
   Hold slack, fast                        +0.098 ns         +0.098 ns
   Port skew, shift, slow                  0.690 ns          0.694 ns
   Standard-cell area                      837,024 um2       838,991 um2
   Utilization                             53.9%             54.0%
   Wire length                             2.93 m            2.92 m
   Power, workload, typical                42.23 mW          42.24 mW
   Power, March, typical                   93.60 mW (r31)    93.60 mW
   Static drop, VDD and VSS, workload      0.169%, 0.165%    0.170%, 0.165%
   Static drop, VDD and VSS, March         0.371%, 0.294%    0.378%, 0.294%
   Synthesized cells                       31,662            31,662
   Bench, RTL simulation time              30.2 s            29.6 s
   Coverage, lines and branches            98.54%, 98.15%    98.54%, 98.15%
   Mutants, all and control                27/30, 17/20      27/30, 17/20
   DRC markers, extra rules                2 (r32)           0
   ======================================  ================  ================

Not run or not judged: the kit's extra rules are outside the sign-off run,
the SRAMs and pads are black boxes in DRC and LVS, the Metal2 fill's coupling
is not in the extracted timing, and IOVDD, IOVSS and the dynamic drop were
not analysed. The power figures are estimates, since the SRAM power comes
from the macros' Liberty views and the activity from a simulation without
cell delays.
