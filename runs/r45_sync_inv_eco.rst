.. ==============================================================================
.. r45_sync_inv_eco.rst
.. First metal ECO with new logic: CTRL.SYNC_INV on the routed 2.2 database
.. ==============================================================================

R45 First metal ECO with new logic: CTRL.SYNC_INV on release 2.2
================================================================

Release 2.3 was built as the metal-only ECO of design specification section
18 on the routed 2.2 database of runs r42 and r44, in the project checkout
with the build folder of the 2.2 release run copied to a new folder. The run
covers the ECO stage's new ``net`` line, the ECO itself, the bench of the
2.3 copy and a first sign-off in parts. The ECO stage took about 4 minutes
and its GDS 10.

ECO stage
---------

The stage gained a line ``net NAME`` that makes a new net for a spare's
output. The nine bad ECO files of ``tests/cases/metal_eco/`` (six of them new)
each stopped the stage with its own message, for example::

   eco_metal: net_exists.txt line 7: net u_core/u_regs/read_data_q[3] exists already, and a new net needs a name of its own
   eco_metal: new net u_core/u_spare_spi/undriven has no driver after the ECO
   eco_metal: new net u_core/u_spare_spi/unread has no load after the ECO
   eco_metal: net u_core/u_spare_spi/shared has 2 drivers after the ECO: u_core/u_spare_spi/u_inv, u_core/u_spare_spi/u_nand
   metal-eco-case: 9 bad ECO files stopped the stage with their messages

After the change, 2.2 and the rehearsal were rebuilt (the rehearsal's ECO
stage and GDS ran again) and ``make compare-2-2`` passed::

   compare-2-2: DEF and GDS of 2.2 and its rehearsal equal those of run r44

The ECO file ``eco/sync_inv/connections.txt`` makes 10 nets and moves 39
pins. The routed 2.2 netlist has no write_ctrl net and no net that decodes
ADDR_CTRL alone. A simulation of every net of the netlist over all values of
cmd_addr_q, cmd_valid_q and cmd_write_q, by a script that is not part of the
project, found the inverse of write_ctrl on a
NAND3 output and three address terms, so the SYNC_INV mux takes the inverse
and a spare NAND2 and NOR2 join the terms. The stage reported::

   eco_metal: 39 lines applied, 22 nets named, 10 emptied
   eco_metal: nets made 10: u_core/u_regs/sync_inv_next u_core/u_regs/sync_inv_q ... vout_hsync vout_vsync
   eco_metal: estimate 43 nets to reroute
   eco_metal: 0 antenna violations, 0 DRC violations
   eco_metal: nets rerouted 35: ...
   eco_metal: layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   eco_metal: cells added 0, removed 0, moved 0, resized 0
   eco_metal: func_slow  setup wns    0.062 tns      0.000   hold wns    0.254 tns      0.000
   eco_metal: func_fast  setup wns    4.762 tns      0.000   hold wns    0.071 tns      0.000

The estimate of 50 rerouted nets was written into the configuration before
the run: 36 nets with wires and 14 neighbours, by the rehearsal's 3 for 8.
The router moved no neighbour, and 35 nets were rerouted.

Layers
------

The router put the long spans (SYNC_INV, 403 um of Metal5 from the register
file to the first stage, the rst_core_n branch, 316 um of Metal5, and the
XOR outputs, 173 um of Metal4 each to the pads) on Metal4 and Metal5. Two
attempts to keep the change to Metal3 and its masks to five were made and
dropped:

==================================================  ===================================
Attempt                                             Result
==================================================  ===================================
detailed routing with top layer Metal3              100,829 DRC violations and 8
                                                    antenna violations: the router
                                                    flags the base's wires above it
signal layers Metal2 to Metal3 for the incremental  the same routes as without, Metal1
global route only                                   to Metal5 changed
==================================================  ===================================

So Metal1 to Metal5 and Via1 to Via4 change, and the configuration's frozen
table holds TopVia1, TopMetal1, TopVia2 and TopMetal2. Its first draft held
Via4 and Metal5 too, and failed::

   fail layer/Via4: 13 changes: _10635_ (Via4_YX new at 1809.6 2176.02), _10637_ (Via4_YX new at 1794.24 2174.34), ...

Timing of the new paths
-----------------------

``make sync-inv-paths`` times the named paths on the ECO's extracted wires
and those that it changes on 2.2's, in func and bist alike:

============================================  ===========  ==========  ==========
Path                                          2.2 setup    2.3 setup   2.3 hold
============================================  ===========  ==========  ==========
Write strobe and data to the SYNC_INV flop    none         +5.358 ns   +0.304 ns
SYNC_INV flop to read_data_q[3]               none         +6.352 ns   +0.416 ns
Worst path to read_data_q[3]                  +5.327 ns    +4.775 ns   +0.257 ns
First to second synchronizer stage            none         +29.137 ns  +0.159 ns
VOUT_HSYNC register to the pin                +6.534 ns    +5.537 ns   +10.412 ns
Second stage to VOUT_HSYNC                    none         +5.629 ns   +10.403 ns
VOUT_VSYNC register to the pin                +6.516 ns    +5.536 ns   +10.418 ns
Second stage to VOUT_VSYNC                    none         +5.644 ns   +10.403 ns
VOUT_DE register to the pin                   +6.534 ns    +6.535 ns   +10.266 ns
============================================  ===========  ==========  ==========

The new nets' worst transitions are 0.46 ns on sync_inv_q (73 fF) and
1.08 ns on the two pad nets (65 fF each), within the kit's limits, which
sign-off's electrical check holds.

Equivalence and project checks
------------------------------

The patched copy synthesized to 7,945 registers, as the ECO netlist holds:
the three spare flip-flops that the ECO takes and the other used cells are
left out of the copy by their keep attribute. The project's equivalence run
proved the ECO's routed netlist equal to the patched RTL, and its bad case
failed::

   Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one) ...
   equivalence_case: exit 1 as expected

The floorplan check of the routed layout, the pinout check against
``doc/pinout_2_2.rst``, the spare report with the ECO file and the hand-off
views of the 2.3 database passed, each with its bad case::

   pass: 39 pins of 18 cells on the nets of the ECO file
   pass: revision 0x03 set by the ties, one driving and one open per bit
   pass: every spare pin that the ECO file leaves in its spare state
   spare-report: pass, 52 clusters, 16 revision ties, largest distance 173.04 um of 175, largest tie load 6
   FAIL: pin u_core/u_spare_video_out_1/u_xor/X is on net vout_hsync, not on vout_vsync as the ECO file gives

Bench
-----

The bench patch was written from the specification by an author other than
the RTL's. It adds ``+test=sync_inv`` (reset values, writes of 1 and 0 with
the latency window, the WARP_EN write with bit 3 clear, refused writes,
BIST_START with bit 3 set, SOFT_RESET, RST_N and a PCLK_IN stop in mid-frame,
mid-line changes) and ``+test=workload +sync_inv=1``, and joins four runs
into two to stay within sign-off's twelve runs. Every new check failed on at
least one of 16 broken copies of the RTL in a scratch folder, and passed on
the RTL. On the copy::

   PASS  bench        17 of 17 items passed, 185 s
         note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     4 of 4 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 1049 s

Coverage is 98.71% of lines and 98.37% of branches, mutants 26 of 30 and 17
of 20. No mutant of the default draw fell in the new logic. The survivors
(2, 14, 24, 35, 93, 94 and 103) are those of runs r20, r23 and r25.

Sign-off in parts
-----------------

With the bench not yet patched, sign-off ran without the function and power
groups::

   SIGNOFF FAIL dolerite_wrp-sync_inv (not signed off): 18 passed; failed: frozen; not run: design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Slack, electrical, crossings (the SYNC_INV synchronizer and the stages'
reset entry included), equiv, clocks and routing passed, with setup +0.062 ns
and hold +0.071 ns as in 2.2. frozen failed on the first table above. A
second part passed DRC and LVS::

   PASS  lvs          26 of 26 items passed, 1480 s
   SIGNOFF PARTIAL dolerite_wrp-sync_inv (not signed off): 3 passed; ...

Not checked
-----------

The full sign-off, gate simulation, the rtl check, power and drop, the
March, and the reset, scan and BIST netlist simulations of the 2.3 netlist
were not run in this run. The bench runs take 65 to 82 s against sign-off's
40 s. The kit's extra DRC rules were not run on the 2.3 GDS.
