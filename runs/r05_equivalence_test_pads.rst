.. ==============================================================================
.. r05_equivalence_test_pads.rst
.. Equivalence of the stitched netlist with the test pads opened
.. ==============================================================================

R05 Equivalence of the stitched netlist
=======================================

The netlist after chain stitching and detailed placement (``4_dpl.v``, 8,074
scan flops in eight chains) was compared with the RTL in functional mode, with
SCAN_EN and TEST_MODE held at 0 on the top inputs. The first run found the
designs unequal at 8,029 points: the eight VOUT_RGB[7:0] pad inputs behind the
inserted scan output muxes, and the data input of almost every flop.

The equivalence checker compares the pads as boxes at their pins, so the
constants on the top inputs stopped at the SCAN_EN and TEST_MODE pads. Behind
them both signals were free, the flops could shift, and the scan outputs reached
VOUT_RGB[7:0]. The fix replaces these two input pads by wires in the reference
and in the netlist copy alike before the proof, so that the constants reach every
scan enable pin and the scan output muxes. No port is removed, so VOUT_RGB[7:0]
stay compared in functional mode.

The runs are listed below. The checker's own lines are kept in
``tools/logs/equivalence_test_pads.txt``.

=====================================  =========  ================  ========
Run                                    Result     Differing points  Time (s)
=====================================  =========  ================  ========
Pads as boxes                          not equal  8,029             68
Test pads opened                       equal      0                 11
Test pads opened, VOUT_HSYNC tied low  not equal  1                 32
=====================================  =========  ================  ========

The last run is the bad case that the equivalence target must reject. This
proof covers functional mode only. Scan shift is covered by the shift
simulation through every chain, and the test clock muxes and reset bypasses by
the proof of the global placement netlist with TEST_MODE free. Glitches on
clocks and resets and the clock domain crossings are not checked here, because
the three clocks are asynchronous and the pulse rule is off.
