.. ==============================================================================
.. r46_sync_inv_signoff.rst
.. First whole sign-off of release 2.3 and the project's checks
.. ==============================================================================

R46 First whole sign-off of release 2.3
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the build of run r45 in the
project checkout at commit 9e2692c: the 2.2 layout and the ECO were up to
date, the stage's nine bad ECO files ran again, and then the sign-off of
``dolerite_wrp-sync_inv`` with the March, the project's checks, the floorplan,
pinout and spare report checks and the hand-off views beside it. The target
ended after 71 minutes with exit 2, on the sign-off's verdict alone::

   SIGNOFF FAIL dolerite_wrp-sync_inv (not signed off): 29 passed; failed: gatesim; not applicable: rebuilt, levels, faults, record

Every other check passed: slack (setup +0.062 ns, hold +0.071 ns), frozen
(10 of 10, the base layers, ports, pins, pin order, outline, clock tree and
the four top layers unchanged), equiv, rtl, crossings, electrical, DRC, LVS,
power (46.40 mW) and drop (VDD 0.204%, VSS 0.245%), coverage, mutants and the
ten goals, cells_added to cells_resized at 0 and nets_rerouted at 35 of 50
among them. The run wrote its 17 figures to ``runs/signoff.csv``.

Gate simulation
---------------

The bench failed from one of the four starts on both netlists::

   fail synth/test=sync_inv: fails from seed3: BENCH FAIL, after: ERROR at 3688969.0 ns: SOFT_RESET with PCLK_IN stopped: VOUT_HSYNC 1 VOUT_VSYNC 1, expected 0 and 1
   fail final/test=sync_inv: fails from seed3: ...

With PCLK_IN stopped, a SOFT_RESET puts the sync pins at SYNC_INV at once
(interface document, section 4.6), and the bench means to leave VOUT_HSYNC
free there. It did so by passing X as the expected level and skipping an
unknown one, but the simulator is two-state, so the X becomes a level, and
which one depends on the start. From seed3 it became 0, and the pin's 1 was
taken as a failure; on the RTL run and from the other starts it matched. The bench patch now marks a free pin by a flag of its
own. CI then passed the bench, coverage and mutants on a clean clone of
commit 729f042, and on this build ``signoff run ... --only
lock,design,bench,gatesim`` passed every start on both netlists::

   PASS  bench        17 of 17 items passed, 68 s
   FAIL  gatesim      24 of 25 items passed, 1858 s
         fail pending/*: nothing fails under the pending row dolerite_wrp-sync_inv:gatesim:*: remove the row

The one failed item is the row of ``signoff/pending`` written for this fault,
which the run found with nothing under it, so the row was removed.

Project checks
--------------

Beside the sign-off, each with its bad case:

==========================================  =================================================
Check                                       Result
==========================================  =================================================
March power and drop                        118.01 mW, VDD 0.456%, VSS 0.417%
Equivalence of the ECO netlist with the     EQUIVALENT, and the netlist with VOUT_HSYNC tied
patched RTL                                 low not equivalent
Reset from X                                pass on the RTL, the synthesized copy and the ECO
                                            netlist, VOUT_HSYNC rises 7
Scan shift                                  8 chains, 1,090 shifts at 50 ns
BIST on the netlist at 8.333 ns             every macro passes in 20,484 cycles on the RTL,
                                            the synthesized and the ECO netlist, and each of
                                            the nine stuck macros alone sets its fail bit,
                                            read over SPI with SYNC_INV set
Floorplan of the routed layout              all passed
Pinout against ``doc/pinout_2_2.rst``       matches
Spare report with the ECO file              pass, REVISION 0x03
Hand-off views of the 2.3 database          written into ``build/sync_inv/views/`` and read
                                            back
==========================================  =================================================

Beside it, in a scratch clone of commit 9e2692c with only ``extra_rules``
set in ``signoff/dolerite_wrp.common.toml`` and the 2.3 GDS, DEF and copy
taken from this build, ``signoff run ... -j 2 --only drc`` ran the kit's
extra rules outside ``make signoff``, as run r40 did on 2.1, in 76 minutes::

   PASS  drc          3 of 3 items passed, 4575 s
   (deck) ran 863 KLayout rules, density

No marker stands outside the black boxes of the SRAMs and pads.

Not checked
-----------

Every check of sign-off has now passed on this layout, but in two runs and
not in one whole run, so 2.3 is not signed off. The release bars have not
run. The
SRAMs and pads stay black boxes in DRC and LVS, as in every release.
