.. ==============================================================================
.. r21_bist_ir.rst
.. Static IR drop with BIST activity
.. ==============================================================================

R21 Static IR drop with BIST activity
=====================================

The March runs all nine SRAMs every cycle, about three times the SRAM
accesses of video, while the sign-off power and IR checks take their activity
from the video workload. ``signoff/dolerite_wrp_bist_power.toml`` includes the
main configuration and takes the activity of the BIST run in the bist mode,
at the typical corner, fed at the same pads. It was run with
``--only power,ir`` on the layout of run r22.

The first run counted the whole BIST run of 2.41 ms, most of which is the
mesh load over SPI, and gave 24.1 mW and a drop of 0.135%. The bench now
prints ``bist_start_ns`` and ``bist_end_ns`` around the March (commit
dfba595), and the configuration counts only that window::

   note: activity is counted from 2.12719e+06 to 2.34391e+06 ns of the run's 2.40974e+06
   drop/VDD: 0.37217 % (at most 3), 4.47 mV at _42899_ (1690.19, 1628.85)
   drop/VSS: 0.30025 % (at most 3), 3.6 mV at u_core/u_bank3/g_collar[0].u_collar/read_data[2]$_DFF_PN0_ (1504.38, 1557.06)

.. table:: Power and static drop by activity (run r22 layout)

   =================================  ===============  ===============
   Figure                             Video workload   March window
   =================================  ===============  ===============
   Total power                        42.51 mW         93.96 mW
   Macro power                        5.16 mW          65.63 mW
   Static drop, VDD                   0.168%           0.372%
   Static drop, VSS                   0.164%           0.300%
   =================================  ===============  ===============

The March more than doubles the power and the drop, and both rails stay
below a seventh of the 3% limit, so the grid needs no change. The drop is
static with ideal supplies at the pads. The pads' own current, the IOVDD and
IOVSS rails and dynamic drop were not analysed.
