.. ==============================================================================
.. r20_whole_signoff.rst
.. First whole sign-off run on the routed chip
.. ==============================================================================

R20 Whole sign-off
==================

The chip of commit 556900e was laid out from a clean build folder with
``make backend`` (synthesis to GDS, fill and seal ring) and judged by
``signoff run signoff/dolerite_wrp.toml -j 10 --record``, every check in the
three modes ``func``, ``bist`` and ``shift`` at the three corners. The run took
41 minutes. Its verdict is SIGNOFF FAIL::

   SIGNOFF FAIL dolerite_wrp (not signed off): 21 passed; failed: equiv, structure, crossings, routing, drc, parasitics, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Five of the seven failed checks failed only because their pending rows had
nothing left to excuse. The supply shorts were removed in run r19, and the
final netlist has been readable since the clock trunk's buffers and nets got
different names::

   fail pending/shorts: nothing fails under the pending row dolerite_wrp:routing:shorts: remove the row
   fail pending/*: nothing fails under the pending row dolerite_wrp:equiv: remove the row

The rows for routing, equiv, structure, crossings and parasitics were
removed, and the record row as well, since the run wrote ``runs/signoff.csv``
(commit ced81c7). The real misses are listed below, each with its row in
``signoff/pending``.

.. table:: Misses of run r20

   ====================================  ====================  ===============  =============================
   Item                                  Result                Limit            Cause
   ====================================  ====================  ===============  =============================
   drc rule/AFil.g                       Activ 31.67%          at least 35%     no Activ fill
   drc rule/GFil.g                       GatPoly 11.16%        at least 15%     no GatPoly fill
   clocks port_skew/shift/slow CORE_CLK  1.976 ns              at most 1.5 ns   SCK mux test input at the
                                                                                CORE_CLK root
   electrical capacitance, 9 items       10.25 pF at           10 pF table end  board load plus bond pad
                                         u_pad_SPI_MISO/pad
   ====================================  ====================  ===============  =============================

The density report gives the missing areas::

   ratio_percent     : 31.668
   area_gap_um2      : 238636.986
   ratio_percent     : 11.158
   area_gap_um2      : 275153.461

The kit's Activ and GatPoly fill is left out of the fill step because it had
not ended after half an hour on this die. A count of the final GDS found
0.81 mm2 inside the seal ring that no cell, macro or pad covers, 0.67 mm2 of
it between the core and the pad ring. Both gaps together need 0.51 mm2 of
fill, so a fill of separate Activ and GatPoly shapes there must cover about
two thirds of that area.

The figures that passed are listed below.

.. table:: Figures of run r20

   =====================================  ==================================
   Figure                                 Result
   =====================================  ==================================
   Setup slack, func and bist             +0.998 ns slow, +4.41 ns typical,
                                          +6.37 ns fast
   Hold slack, every mode                 +0.353 ns slow, +0.192 ns
                                          typical, +0.097 ns fast
   Setup slack, shift                     +6.48 ns slow
   Standard-cell area                     867,532 um2
   Power (workload, typical)              42.53 mW
   Static IR drop (workload activity)     VDD 0.169%, VSS 0.164% (at most 3%)
   Router markers and antenna             0 and 0
   LVS                                    25 of 25 items
   Gate-level runs                        22 of 22 (synthesized and final
                                          netlists, four starts each)
   RTL against the final netlist          22 of 22 outputs proved, 49 of
                                          24,648 compare points on 20,000
                                          random cycles only
   Coverage                               98.54% of lines, 98.15% of
                                          branches
   Mutants                                26 of 30 caught (all), 17 of 20
                                          (control)
   Goals                                  3,000 cycles per kpixel, 20,484
                                          BIST cycles
   =====================================  ==================================

The kit's extra DRC rules were not run (``extra_rules = false``), and the
DRC and LVS treat the SRAMs, pads, bond pads and I/O fillers as black boxes.
The equivalence of the final netlist is proved with SCAN_EN at 0 and leaves
VOUT_RGB[7:0], the scan outputs, uncompared. The mutant survivors are listed
in the README.
