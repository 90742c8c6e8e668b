.. ==============================================================================
.. r35_release_1_1.rst
.. Sign-off run of release 1.1
.. ==============================================================================

R35 Sign-off run of release 1.1
===============================

Release 1.1 is commit ee18c1c. In the project checkout, with the build
folder pointed at a new, empty folder, ``make signoff SIGNOFF_FLAGS=--record``
built the 1.0 database from synthesis to GDS, the frame_count ECO on it with
its GDS, and ran both sign-off configurations side by side, the March power
and drop of both, the project's checks on both layouts, the 1.1 pinout and
frozen exception checks with their bad cases, and the hand-off views of 1.1
with their read-backs and damaged copies. It exited 0 after 87 minutes. The
two sign-off runs ended in::

   SIGNOFF PASS dolerite_wrp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dolerite_wrp-frame_count: 30 passed; not applicable: rebuilt, levels, faults, record

Both wrote their figures into ``runs/signoff.csv``, each under its own name.
``signoff/pending`` was empty, so ``make release`` followed on the same build
and ended in::

   SIGNOFF PASS dolerite_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dolerite_wrp-frame_count: 31 passed; not applicable: rebuilt, levels, faults

The release run took 54 minutes with both configurations side by side. Its
record checks compared the figures with the ``runs/signoff.csv`` that the
first run wrote, and passed.

The 1.0 database of this run equals that of run r33 (the same DEF byte for
byte, and the same sign-off figures), so release 1.0 still signs off from the
same sources.

Project checks
--------------

The project's checks passed on both layouts, and each bad case failed as it
must. The lines of the ECO layout are listed below::

   equivalence: exit 0 as expected
   equivalence_case: exit 1 as expected
   PASS reset from X: no unknown control output, VOUT_HSYNC rises 4
   PASS scan shift: 8 chains, 1095 shifts at 50 ns
   chain lengths 983 to 999, spread 1.63% (limit 5.0%)
   PASS BIST on every macro in 20484 cycles
   mesh macro stuck: BIST_FAIL 0x100, bit 8 alone, 20484 cycles
   check_floorplan: all passed
   eco-pinout-check: doc/pinout_1_1.rst matches the ECO layout
   eco-pinout-check-case: the swapped copy differs from the ECO layout
   eco-except-check: signoff/dolerite_wrp_frame_count.except.toml matches the ECO's change report
   eco-except-check-case: the copy without one gate differs from the change report

The nine stuck-bit BIST runs read their own macro's fail bit alone on both
netlists, and the reset bench of 1.1 read FRAME_COUNT as 0 after reset. Each
hand-off view of 1.1 was read back, and each damaged copy failed its
read-back.

Sign-off lines
--------------

The lines below are taken from the reports of the 1.1 configuration, at the
slow corner unless another is named::

   setup/func/slow_1p08V_125C     0.048457 ns, u_core/u_regs/frame_count_q[2]$_DFFE_PN0P_/Q to u_core/u_regs/frame_count_q[14]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C      0.10404 ns, u_core/u_interp/ram_din_q[23]$_DFFE_PN0P_/Q to u_core/u_interp/u_mesh_ram/u_macro/A_DIN[23]
   recovery/shift/slow_1p08V_125C 1.8246 ns, RST_N to u_core/u_out_fifo/mem_q[31][1]$_DFFE_PN0P_/RESET_B
   port_skew/shift/slow_1p08V_125C/CORE_CLK: 0.70866 ns (at most 1.5)
   drop/VDD: 0.17092 % (at most 3), 2.05 mV
   drop/VSS: 0.16567 % (at most 3), 1.99 mV
   March drop/VDD: 0.38658 % (at most 3), 4.64 mV
   mutants all: 27 of 30 caught, control: 17 of 20 caught
   coverage lines 98.704 %, branches 98.361 %

Figures
-------

The main figures of both configurations in this run are listed below.

=========================  ===============  ===============
Figure                     1.0              1.1
=========================  ===============  ===============
Cells after synthesis      31,662           31,809
Flip-flops                 7,871            7,893
Standard-cell area         838,991 um2      842,649 um2
Utilization                54.0%            54.2%
Setup, slow corner         +1.401 ns        +0.048 ns
Hold, fast corner          +0.098 ns        +0.104 ns
Port skew in shift         0.694 ns         0.709 ns
Power, workload            42.24 mW         42.37 mW
Power, March window        93.60 mW         100.03 mW
Drop VDD, VSS (workload)   0.170%, 0.165%   0.171%, 0.166%
Drop VDD, VSS (March)      0.378%, 0.294%   0.387%, 0.298%
Router markers             0                0
=========================  ===============  ===============

The March window of 1.1 draws more in the pad cells (4.12 mW against
0.22 mW) because the BIST run of the 1.1 bench sends a frame during the
March. The setup slack of 1.1 is that of the new count's carry (run r34).

Not run
-------

The kit's extra DRC rules are left out by sign-off above 10,000 cells.
The drc check was run once more on the 1.1 GDS in a scratch checkout at the
release commit with only ``extra_rules = true`` changed, outside ``make
signoff``, and passed in 56 minutes with its extra deck::

   PASS  drc          3 of 3 items passed, 3367 s
   note: not counted: 938 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The bench simulation took 61 s for 1.1 and 64 s for 1.0, with both sign-off
runs on the machine at once, against 29.6 s alone in run r33. CI passed
(10 of 10 steps) on a clean clone of commit 041fb29, which differs from the
release commit only in records, documents and tool log excerpts.
