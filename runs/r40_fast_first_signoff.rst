.. ==============================================================================
.. r40_fast_first_signoff.rst
.. First routes and first sign-off of release 2.1
.. ==============================================================================

R40 First routes and first sign-off of release 2.1
==================================================

Release 2.1 was taken through the whole flow at 8.333 ns in ``build/fast/``,
from the sources and synthesis script of 2.0, first with the flow of 2.0 and
the new period alone, then with the early SRAM clock and the post-route rounds
on extracted wires. Each route took about four minutes to the final database.
The last layout was signed off in a fresh clone of commit f8ba879 (``make
signoff SIGNOFF_FLAGS=--record``, 66 minutes). The layout of
that clone equals the one built in the project checkout byte for byte.

Routes
------

The routes are listed below, with the flow's final timing, which reads
OpenROAD's extraction with sign-off's capacitance bounds.

=====  =================================================  =========  =========  ==========  ===========
Route  Change                                             Setup      Hold       Hold cells  Cell area
=====  =================================================  =========  =========  ==========  ===========
1      period alone, the router's post-route repair       +0.081 ns  +0.101 ns  1,958       843,968 um2
2      early SRAM clock (first draft), post-route rounds  +0.204 ns  +0.082 ns  938         837,806 um2
       on extracted wires
3      lead held to 0.45 ns, one trim cell                +0.077 ns  +0.063 ns  n/a         n/a
4      trims chosen among five buffer sizes, the level    +0.114 ns  +0.059 ns  980         836,731 um2
       with the best read slack kept
=====  =================================================  =========  =========  ==========  ===========

Route 1 closed in the flow already. The worst path was the read path of
bank 3 macro 0 (+0.081 ns), and the divider that failed on the 2.0 layout at
8.333 ns (run r39) kept more than 0.3 ns after synthesis and repair at the
new period. The tree builder clocked the SRAMs 0.30 to 0.37 ns before their
DOUT registers on its own.

The first draft of the SRAM clock step judged the lead by the mean clock skew
of the read paths, whose sign is the other way round (launch less capture,
with the derates of a setup check). Its limit never held, and the final lead
of bank 1 macro 0 read 0.513 ns. The step and the stage reports now take the
lead as the late arrival at the DOUT registers less that at A_CLK. Held to
0.45 ns, route 3 lost slack on bank 3, where the first tree level with room
led by more than the limit and one trim buffer took back too much. Route 4
tries five trim sizes and keeps the level with the best read slack within the
limit. The final leads are listed below.

============  =============  ==========  ==========
Macro         Lead (ns)      Read slack  Read slack
                             at the      at the
                             tree (ns)   final (ns)
============  =============  ==========  ==========
bank0 ram0    0.418          +0.294      +0.231
bank0 ram1    0.420          +0.261      +0.261
bank1 ram0    0.417          +0.218      +0.183
bank1 ram1    0.379 (leaf)   +0.265      +0.292
bank2 ram0    0.468          +0.286      +0.257
bank2 ram1    0.426          +0.238      +0.256
bank3 ram0    0.339          +0.122      +0.114
bank3 ram1    0.446          +0.200      +0.221
mesh          0.304 (leaf)   +0.918      +0.853
============  =============  ==========  ==========

The post-route rounds read setup +0.114 ns and hold +0.059 ns on the
extracted wires of route 4, both above their margins of 0.05 and 0.03 ns, so
no round repaired anything.

Area by stage
-------------

The standard-cell area of 2.1 at each stage is compared with that of 2.0
below, from the floorplan check of the placed DEF and from the stage reports
less the 2,191,289 um2 of the SRAMs.

==========  ===========  ===========  ==========
Stage       2.0 (um2)    2.1 (um2)    Change
==========  ===========  ===========  ==========
Placed      778,521      781,076      +2,555
Clock tree  832,840      830,536      -2,304
Routed      849,629      836,731      -12,898
==========  ===========  ===========  ==========

The routed chip holds 980 hold cells where 2.0 holds 2,336. The cells in
front of the SRAM inputs fell from 624 to 432 with the early SRAM clock, and
the functional hold cells from 1,248 to 236, because the post-route rounds aim
at 0.03 ns on sign-off's extraction where the router's repair of 2.0 aimed at
0.1 ns on its own. The routed utilization is 54.87%, under the ceiling of
56.0% and under the floor of 55.5%, which is reported only, so no area
recovery step was needed.

Sign-off
--------

The sign-off command ran in the clone, where the shared lock folder of the
project checkout is not at hand, so lock was not applicable there::

   figures: bench_cycles_per_kpixel=3000 bench_bist_cycles=20484 synth_cells=31908
     die_area_um2=7.1236e+06 cell_area_um2=8.3673e+05 power_mw=47.061 period_ns=8.333
     setup_slack_ns=0.11425 hold_slack_ns=0.058644 ...
   SIGNOFF PASS dolerite_wrp-fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The timing folders show CORE_CLK at 8.333 ns in func and bist and 50 ns in
shift, and the goals period_ns (8.333, at most 8.333) and die_area_um2 pass.
``make signoff`` exited 0 with every project check and bad case of 2.1: both
equivalence proofs, the reset and scan shift simulations, the netlist BIST at
8.333 ns (``CORE_CLK period 8.333 ns``, 20,484 cycles, each stuck macro read
alone), the floorplan check of the routed layout and its small-outline case,
the pinout check against ``doc/pinout_2_0.rst`` and its swapped case, the
views with their read-backs and damaged copies, and the period case, whose
run without CORE_PERIOD failed ``period_ns: 10 (at most 8.333)``.

The setup endpoints by family (``scripts/path_families.py``) are listed
below, against the 2.0 layout at 8.333 ns of run r39. Bist gives the same.

============  ==============  ==============  ===============================
Family        2.0 at 8.333    2.1             Endpoints under 0.3 ns in 2.1
============  ==============  ==============  ===============================
divider       -0.102 ns (6    over +0.3 ns    0
              failing)
compare_add   +0.024 ns       over +0.3 ns    0
sram_read     +0.050 ns       +0.114 ns       143
u_interp      +0.105 ns       over +0.3 ns    0
============  ==============  ==============  ===============================

The SRAM pins keep setup and hold at both corners, as listed below for func.

================  ==============  ==============  ==============  ==============
Paths             Setup, slow     Hold, slow      Setup, fast     Hold, fast
================  ==============  ==============  ==============  ==============
Into the SRAMs    +1.751 ns       +0.275 ns       +5.748 ns       +0.059 ns
From DOUT         +0.114 ns       +5.735 ns       +5.123 ns       +2.072 ns
================  ==============  ==============  ==============  ==============

The clock groups of the final layout (``make clock_groups`` in the 2.1
sub-make) give the insertion delay of the SRAM clock pins and of the
registers apart::

   group                  pins  slow late min/mean/max skew     fast early min/mean/max skew
   sram A_CLK                9   3.575  3.647  3.732  0.157   1.325  1.351  1.389  0.065
   CORE_CLK registers     6815   3.930  4.036  4.161  0.231   1.456  1.499  1.533  0.077
   PCLK_IN registers       968   3.477  3.500  3.521  0.043   1.277  1.291  1.300  0.023
   SCK registers           110   4.742  4.745  4.748  0.007   0.898  0.899  0.902  0.004

Other figures against 2.0 (run r37) are listed below.

=====================  ===================  ===================
Figure                 2.0 at 10 ns         2.1 at 8.333 ns
=====================  ===================  ===================
Setup, func and bist   +1.565 ns            +0.114 ns
Hold                   +0.092 ns            +0.059 ns
Port skew in shift     1.075 ns             0.740 ns
Power, workload        43.34 mW             47.06 mW
Power, March           100.89 mW            118.56 mW
Drop, workload         0.166% / 0.182%      0.199% / 0.168%
Drop, March            0.381% / 0.326%      0.462% / 0.352%
Synthesized cells      31,809               31,908
Bench runs             46.6 s               43 s (44 s in CI)
=====================  ===================  ===================

Power and drop are at the typical corner, from the macros' Liberty views and
activity without cell delays, so they are estimates. The bench note reads
``the runs took 43 s in all; over 40 s makes gatesim and mutants slow``.

Correlation
-----------

``make fast-correlation`` times the final database as its final stage does
and sets it beside the worst path of each sign-off report::

   correlation: func slow_1p08V_125C setup sign-off 0.1143 flow 0.114 same yes flow on sign-off path 0.114 gap -0.0
   correlation: func fast_1p32V_m40C setup sign-off 4.9085 flow 4.908 same yes flow on sign-off path 4.908 gap -0.0
   correlation: shift slow_1p08V_125C setup sign-off 1.3419 flow 1.340 same yes flow on sign-off path 1.340 gap -0.002
   correlation: func fast_1p32V_m40C hold sign-off 0.0587 flow 0.059 same yes flow on sign-off path 0.059 gap 0.0
   correlation: func slow_1p08V_125C hold sign-off 0.2720 flow 0.272 same yes flow on sign-off path 0.272 gap 0.0

Every mode and corner has the same worst path in both, and the largest gap is
-0.002 ns (shift, slow corner, setup). The 2.1 flow keeps the extraction of
run r37, so no flow setting needed a change.

Extra DRC rules
---------------

The kit's extra rules ran once on the 2.0 GDS of run r39 and once on the 2.1
GDS of this run, each in a scratch clone with only ``extra_rules`` set in
``signoff/dolerite_wrp.common.toml``, by ``signoff run ... --only drc``
outside ``make signoff``. The deck grew from 591 rules to 863.

The results are listed below. The 2.1 GDS is that of the clone's sign-off,
and its run had two jobs while other runs shared the machine.

=======  ==========  ==========================================================
GDS      Time        Result
=======  ==========  ==========================================================
2.0      35 minutes  PASS, ran 863 KLayout rules, 0 markers outside the black
                     boxes
2.1      66 minutes  PASS, ran 863 KLayout rules, 0 markers outside the black
                     boxes
=======  ==========  ==========================================================

Both runs left the 938 markers inside the black boxes where a bond pad meets
its I/O cell, which sign-off does not count.

Checks seen to fail
-------------------

Each new check of the project was run once on a bad input. ``scripts/goal_failed.py``
on the report of run r39, which has no goals check, exits 1 with ``has no
goals check``. ``make compact-src`` with CORE_PERIOD set in the environment
stops with ``CORE_PERIOD is a setting of the 2.1 build, and is set outside
it``. ``scripts/path_families.py`` on a folder without timing reports exits 1
with ``sta.tsv is missing``. The period case and the digest cases are run by
``make signoff`` and ``make compare-2-0-case``.

Not run
-------

The clone's sign-off could not compare the lock. The release run in the
project checkout does.

