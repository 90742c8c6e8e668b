.. ==============================================================================
.. r15_shift_reset.rst
.. RST_N asynchronous in the shift mode
.. ==============================================================================

R15 RST_N asynchronous in shift
===============================

In run r11 the removal check of RST_N in shift was repaired with hold cells,
because the shift constraints timed RST_N against CORE_CLK at the tester's
input delay.
The interface treats RST_N as asynchronous in every mode, so the shift
constraints now bound it by a maximum delay of 10 ns with no hold check, as in
func and bist (commit 4e20928).

The hold cells that run r11 had put on RST_N then broke the new bound by 8.37
ns. The stages were run again from the clock tree, which removed them. The
figures are listed below.

.. table:: Shift RST_N bound (run r15)

   ===============================  ===========  ================  ===========
   Figure                           Run r11      New bound, same   Rerun from
                                                 layout            the tree
   ===============================  ===========  ================  ===========
   RST_N in shift                   met          -8.37 ns          met
   Setup slack, worst (sign-off)    +1.17 ns     n/a               +1.40 ns
   Hold slack, worst (sign-off)     +0.128 ns    n/a               +0.095 ns
   Slack items passed (sign-off)    63 of 63     n/a               63 of 63
   Detailed route markers           277          n/a               277
   ===============================  ===========  ================  ===========

The flow's own extraction gives each port net about 1.9 pF, because it counts
the bond pad, where sign-off gives about 0.2 pF. Flow figures on port paths
therefore read about 1.9 ns pessimistic. RST_N in shift shows -0.018 ns in the
flow and is met at sign-off. The supply grid markers of run r11 remain, and no
check beyond slack and electrical was run on this layout.
