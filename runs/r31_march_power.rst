.. ==============================================================================
.. r31_march_power.rst
.. Power and static drop of the March on the signed-off layout
.. ==============================================================================

R31 Power and static drop of the March on the signed-off layout
===============================================================

The March power and drop of run r21 came from the layout of the freeze
candidate. They were taken again on the layout of run r30, with
``signoff/dolerite_wrp_bist_power.toml`` and ``--only power,ir``, on commit
84c77cf, whose layout files equal those of 998358c. The run took 5.5 minutes
and ended in SIGNOFF PARTIAL, since it runs two checks::

   PASS  power        5 of 5 items passed, 257 s
           note: activity is counted from 2.12719e+06 to 2.34391e+06 ns of the run's 2.40974e+06
   PASS  ir           2 of 2 items passed, 332 s
   drop/VDD: 0.37117 % (at most 3), 4.45 mV at _43108_ (1928.16, 1606.08)
   drop/VSS: 0.294 % (at most 3), 3.53 mV at u_core/u_bank1/g_collar[0].u_collar/fail$_DFFE_PN0P_ (1505.34, 1058.7)

The window is the March alone, 216.7 us from the start write to BIST_DONE.
The power is at the typical corner. The figures are listed below beside the
video workload of run r30 and the March of run r21.

.. table:: Power and static drop by activity

   ================  ===============  ===============  ===============
   Figure            Workload, r30    March, r21       March, r31
   ================  ===============  ===============  ===============
   Total power       42.23 mW         93.96 mW         93.60 mW
   Internal          28.85 mW         n/a              86.97 mW
   Switching         13.37 mW         n/a              6.61 mW
   Clock network     9.55 mW          n/a              7.78 mW
   SRAMs             5.12 mW          65.63 mW         65.63 mW
   Pad cells         6.84 mW          n/a              0.22 mW
   Leakage           0.017 mW         n/a              0.017 mW
   Drop, VDD         0.169%           0.372%           0.371%
   Drop, VSS         0.165%           0.300%           0.294%
   ================  ===============  ===============  ===============

The layout of run r30 holds 20,600 um2 less of standard cells than the freeze
candidate, most of it hold cells (run r27), and draws 0.36 mW less in the
March. Both rails stay below an
eighth of the 3% limit. The SRAM power comes from the macros' Liberty views,
and the activity from a simulation without cell delays, so the figures are
estimates. The pads' own current, IOVDD, IOVSS and the dynamic drop were not
analysed. ``make signoff`` now runs this configuration after the main
sign-off run.
