.. ==============================================================================
.. r39_fast_first_timing.rst
.. Release 2.0 rebuilt at its tag, and timed at 8.333 ns
.. ==============================================================================

R39 Release 2.0 rebuilt at its tag, and timed at 8.333 ns
==========================================================

Release 2.1 is the die of release 2.0 closed at a core period of 8.333 ns.
Before any shared file changed, 2.0 was rebuilt from its tag and its layout
digests recorded, and the signed-off 2.0 layout was timed in sign-off at the
new period, so that the closure plan follows from the paths.

Digests of 2.0
--------------

A fresh clone of tag ``v2.0`` (commit 66d7b10) with a new, empty build folder
ran ``make compact-backend`` in 16 minutes. The final stage read setup +1.565
ns and hold +0.092 ns, as in runs r37 and r38. ``scripts/layout_digest.py``
gave the digests below, which ``runs/release_2_0_digests.txt`` keeps. The GDS
digest leaves out only the BGNLIB and BGNSTR dates, by the rule of the 1.x
digests::

   2.0_def 605aac9f7d4dec7404f273b0bd652e70be0cd58ea67f4f271a7af33170ada859
   2.0_gds 148a184ccd5f7d38f264ecb1497873aad06b879ba74d1f94c0200a3f1ea40e54

``make compare-2-0`` rebuilds 2.0 from the checkout and compares it with these
digests, and ``make compare-releases`` runs it beside ``compare-1x``.
``make compare-2-0-case`` shows that moved dates keep the digest and that a
moved shape in the seal ring, or a component moved by one unit in the DEF,
change it.

2.0 at 8.333 ns
---------------

The 2.0 files of that build were timed with the modes of 2.1::

   signoff run signoff/dolerite_wrp_fast.toml --only timing -D build=<2.0 build folder> \
     --out build/signoff/fast-on-2-0

   figures: period_ns=8.333 setup_slack_ns=-0.102 hold_slack_ns=0.091781 ...
   SIGNOFF FAIL dolerite_wrp-fast (not signed off): 7 passed; failed: slack; ...

The timing folders show CORE_CLK at 8.333 ns in func and bist and at 50 ns in
shift. Hold is that of 2.0, since it does not depend on the period. Only setup
at the slow corner fails, on six endpoints, all in the divider of u_norm.
``scripts/path_families.py`` sorts the setup endpoints of func at the slow
corner by family, as below. Bist gives the same table.

============  =======  =========  ============  ==================================================
Family        Failing  Worst      Under 0.3 ns  Worst path
============  =======  =========  ============  ==================================================
divider       6        -0.102 ns  10            u_norm stage_divisor[21] to stage_state[197]
compare_add   0        +0.024 ns  53            u_bank1 compare_tag[1] to g_entry[1].stored_data[63]
sram_read     0        +0.050 ns  310           u_bank1 u_ram0 A_DOUT[0] to its collar's read_data[0]
u_interp      0        +0.105 ns  15            load_q[0] to load_max_q[7]
============  =======  =========  ============  ==================================================

Every other endpoint keeps more than 0.3 ns. The compare-and-add endpoints
under 0.3 ns start at compare_tag in banks 1, 2 and 3.

Closure plan
------------

The misses are small and each family has a layout cause, so no RTL change is
called for at this point:

* Divider: the 2.0 repair worked to 10 ns, where this path had 1.565 ns to
  spare. Synthesis, placement and repair at 8.333 ns are expected to close it.
* SRAM read: 310 endpoints within 0.3 ns. The SRAM clock pins get an early
  clock from a step of the clock tree stage (``flow/sram_clock_lead.tcl``),
  with the lead kept within the 0.5 ns of plan section 9.
* Compare-and-add: +0.024 ns with no stage to spare, so it is left to
  placement and sizing at the new period.

Not run
-------

Only the timing group of sign-off ran on the 2.0 files. The 2.0 layout was not
repaired or routed again at 8.333 ns.
