.. ==============================================================================
.. r04_equivalence_placed.rst
.. Equivalence of the global placement netlist
.. ==============================================================================

R04 Equivalence of the global placement netlist
===============================================

The equivalence checker compared the flow's netlists with the RTL, with the
stages as hints, the three clocks declared and glitches on clocks and resets
not looked for. The synthesized netlist ``1_synth.v`` was equal in 9 s.

The netlist of global placement, ``4_gpl.v``, was first rejected, because the
bond pad cell (``bondpad_70x70``) has no model. The bond pads hold no logic, so
the flow now writes its netlists without them (commit 50d9ba3).

The next proof, with SCAN_EN and TEST_MODE held at 0 on the top ports, found
all 8,074 register data points unequal. The checker compares the pads as boxes
at their pins (74 boxes, the nine SRAMs and 65 signal pads), so the constant on
the SCAN_EN port never reached the SCE pins behind ``u_pad_SCAN_EN``. The
netlist after the scan swap failed in the same way, and the floorplan netlist
passed, so the swap was the only change.

The equivalence target now proves a copy of ``4_gpl.v`` in which every SCE pin
is tied to 1'b0, with no constants on the ports and TEST_MODE left free
(commit 092488c). The test clock muxes and reset bypasses are then compared in
both settings of TEST_MODE.

The runs are listed below.

.. table:: Proofs of the global placement netlist (run r04)

   ==============================  ==============================  =========  ========
   Netlist                         Setting                         Result     Time (s)
   ==============================  ==============================  =========  ========
   ``1_synth.v``                   none                            equal      9
   ``4_gpl.v`` with bond pads      none                            rejected   n/a
   ``4_gpl.v``                     SCAN_EN = 0, TEST_MODE = 0      not equal  n/a
   ``4_gpl.v``, SCE pins tied low  no constants, TEST_MODE free    equal      10
   ==============================  ==============================  =========  ========

Scan shift itself is left out of this proof. The stitched netlist of detailed
placement, where the inserted scan output muxes differ while TEST_MODE is free,
is proved in functional mode with the test pads opened (run r05). Both proofs
are kept, because each covers what the other leaves out.
