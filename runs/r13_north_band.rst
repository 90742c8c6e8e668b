.. ==============================================================================
.. r13_north_band.rst
.. North band raised by four rows
.. ==============================================================================

R13 Taller north band
=====================

With the RTL of commit 81059da on the core of run r08, the routing estimate of
the placed chip rose to an overflow of 929 tracks, with the worst gcell at 128%
at (1512, 2059) um. That is the corner where the north-east part of the band
meets the neck under the mesh macro, above macro 1 of bank 3. The band reaches
the spine only through this neck, which was 43 um high.

The specification asks for a north band of 230 um or more, so the band can
grow at the cost of the channels. Two runs raised it by whole rows, which makes
the neck taller and the channels lower. The results are listed below, at the
slow corner with ideal clocks.

.. table:: North band height (run r13)

   ================  =============  ========  ===========  =================
   North band (um)   Channels (um)  Overflow  Worst gcell  Worst setup (ns)
   ================  =============  ========  ===========  =================
   234.36            162.46         929       128%         +0.076
   249.48 (+4 rows)  154.90         152       104%         +0.118
   264.60 (+8 rows)  147.34         68        105%         -0.143
   ================  =============  ========  ===========  =================

Eight rows took the overflow lower still, but VOUT_RGB[7] then missed setup by
0.143 ns with ideal clocks, and the worst gcell did not improve. The band was
set to 249.48 um (commit 4092e83), with a utilization of 52.24% at detailed
placement. The specification's figures became a north band of 249.48 um and
channels of (1912.68 - 1345.84 - 249.48 - 7.56) / 2 = 154.90 um, with the spine
unchanged at 343.36 um. The channels were derived again on the larger core of
run r16.

Hold and cell area were not reported for these runs, and the neck was judged
by the routing estimate only.
