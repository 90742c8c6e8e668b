.. ==============================================================================
.. r37_compact_correlation.rst
.. First sign-off of release 2.0 and the flow's timing beside it
.. ==============================================================================

R37 First sign-off of release 2.0 and the flow's timing beside it
=================================================================

The routed layout of run r36 on the derived outline was signed off with
``signoff/dolerite_wrp_compact.toml``, and the flow's timing of the same
layout was set beside sign-off's, mode by mode and corner by corner
(``make compact-correlation``). The flow read the slow corner 0.139 ns
optimistic on a register path. The cause was found in the extraction, the flow
of 2.0 now reads each corner as sign-off does, and the gap is at most 0.016 ns.

First sign-off
--------------

The first run ended in::

   SIGNOFF FAIL dolerite_wrp-compact (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record
   ERROR gatesim      12 of 13 items passed, 570 s
           error final/build: the design's files: there is no file build/compact/src/rtl/acc_bank.sv

Every other check passed, setup at +1.565 ns and hold at +0.092 ns among
them. The gate-level bench reads the patched RTL from ``build/compact/src``.
A second make call in the same checkout, started while the sign-off run was
going, changed a check script and so copied the patched sources afresh, which
deletes the copy first. This is the hazard of R34 within one build folder, so
no make call that touches the sources may run beside a sign-off of that
folder. The layout was not changed, and the closing run of this session
signed it off again (below).

Correlation
-----------

For each mode and corner the flow's final report, a new session on the final
database, was read with the parasitics of its final stage, and the worst path
of each sign-off report was timed in it. The typical corner has no scene in the
flow, so it is left out. Before the fix the flow read the router's own
extraction with nominal capacitance at both corners, as listed below (times in
ns, gap is the flow's slack of sign-off's worst path less sign-off's).

======  ======  =====  ========  ========  ====  =======  ======  ============================================
Mode    Corner  Check  Sign-off  Flow      Same  On path  Gap     Sign-off's worst path
======  ======  =====  ========  ========  ====  =======  ======  ============================================
func    slow    setup  +1.565    +0.498    no    +1.704   +0.139  u_norm stage_divisor[21] to stage_state[197]
func    fast    setup  +6.478    +5.797    no    +6.403   -0.075  u_bank1 compare_tag[1] to stored_data[63]
func    slow    hold   +0.361    +0.320    no    +0.332   -0.029  u_bist bist_addr[1] to the mesh SRAM
func    fast    hold   +0.092    +0.115    yes   +0.115   +0.023  u_interp ram_din_q[12] to the mesh SRAM
bist    slow    setup  +1.565    +0.498    no    +1.704   +0.139  as in func
bist    fast    setup  +6.478    +5.797    no    +6.413   -0.065  as in func
bist    slow    hold   +0.361    +0.320    no    +0.332   -0.029  as in func
bist    fast    hold   +0.092    +0.115    yes   +0.115   +0.023  as in func
shift   slow    setup  +1.607    -0.021    yes   -0.021   -1.628  RST_N to u_out_fifo mem_q[15][3] recovery
shift   fast    setup  +6.281    +5.673    yes   +5.673   -0.608  as at slow
shift   slow    hold   +0.361    +0.320    no    +0.332   -0.029  as in func
shift   fast    hold   +0.092    +0.115    yes   +0.115   +0.023  as in func
======  ======  =====  ========  ========  ====  =======  ======  ============================================

The flow's worst setup path in func and bist, SPI_CS_N to the SPI_MISO
enable, and the RST_N path in shift are port paths. The router's extraction
put the bond pad's 1.64 pF on every port net (the RST_N pin had a slew of
2.93 ns), where sign-off's extraction leaves the port nets out and sees only
the pad pins, about 0.2 pF. That gap is a known cause and is not on a
register path.

On the register path of the slow corner the flow read +0.139 ns more than
sign-off. The clock arrivals matched once the reconvergence credit was
counted (launch less capture, -0.055 ns at sign-off and -0.058 ns in the
flow), so the gap lay in the data path, 7.59 ns in the flow against 7.73 ns
at sign-off. Two causes were found.

* Corners. The kit's rules hold one nominal model, and sign-off bounds it by
  reading the extraction at 1.12 times its capacitance at the slow corner and
  0.88 times at the fast one (the capacitance unit of its SPEF). The flow read
  the nominal capacitance at both. With the same bounds the flow's own
  extraction gave +1.450 ns on the path, now 0.115 ns pessimistic, and the
  fast corner and both hold checks came within 0.020 ns.
* Extraction. The router's extraction reads 2.8% more capacitance than
  OpenROAD's with the same rules file (median over the 43,469 nets that both
  extract), and spreads it differently between ground and coupling (51%
  against 29% coupling). Its options for coupling reach, context depth, LEF
  resistance and engine left the path at +1.448 to +1.450 ns. With sign-off's
  SPEF the router's timer gave +1.565 ns, sign-off's figure, so the timers
  agree and the gap is the extraction's.

Fix
---

For release 2.0 alone, the flow's extraction after routing and in the final
stage is run by OpenROAD on the DEF of the stage (``tools/hooks/extract_wires.tcl``,
set by ``tools/compact.mk``), and each scene reads it with the capacitance
bound of its corner (``EXTRACTION_CAP_SCALES = slow 1.12 fast 0.88`` in
``flow/compact.mk``). The post-route repair keeps the router's own extraction.
The flow's settings of 1.x are unchanged, and ``make compare-1x`` then rebuilt
1.0 and 1.1 with the changed scripts and found their DEF and GDS equal to
those of runs r33 and r35. The layout of 2.0 did not change either, since only
the reports read the new parasitics. The table after the fix is listed below.

======  ======  =====  ========  ========  ====  =======  ======
Mode    Corner  Check  Sign-off  Flow      Same  On path  Gap
======  ======  =====  ========  ========  ====  =======  ======
func    slow    setup  +1.565    +1.565    yes   +1.565   0.000
func    fast    setup  +6.478    +6.469    yes   +6.469   -0.009
func    slow    hold   +0.361    +0.361    yes   +0.361   0.000
func    fast    hold   +0.092    +0.092    yes   +0.092   0.000
bist    slow    setup  +1.565    +1.565    yes   +1.565   0.000
bist    fast    setup  +6.478    +6.477    yes   +6.477   -0.001
bist    slow    hold   +0.361    +0.361    yes   +0.361   0.000
bist    fast    hold   +0.092    +0.092    yes   +0.092   0.000
shift   slow    setup  +1.607    +1.591    yes   +1.591   -0.016
shift   fast    setup  +6.281    +6.275    yes   +6.275   -0.006
shift   slow    hold   +0.361    +0.361    yes   +0.361   0.000
shift   fast    hold   +0.092    +0.092    yes   +0.092   0.000
======  ======  =====  ========  ========  ====  =======  ======

The worst register-to-register gap went from +0.139 ns to -0.009 ns. The
route stage's own report still reads the port nets with the bond pad load
(+0.480 ns in func, -0.308 ns in shift), because the repair's extraction
stays on the nets that OpenROAD's leaves out. The final stage, a new
session, has none there and reads them as sign-off does.

Frame counter
-------------

The frame counter's 16 flip-flops are placed by the flow within 49 by 57 um
beside the register file. The worst path of its carry, frame_count_q[0] to
frame_count_q[15], has +5.806 ns of setup slack at the slow corner, against
+0.048 ns on the ECO layout of 1.1 (run r35). The worst path into the count is
the core reset release at +5.053 ns.

Not run
-------

The post-route repair still judges its rounds on the router's extraction at
nominal capacitance. It aims at 0.1 ns of hold, and sign-off reads the worst
hold at +0.092 ns on a path that the repair read at +0.115 ns. No timing ECO
round was needed on 2.0, so none was run.
