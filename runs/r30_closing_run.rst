.. ==============================================================================
.. r30_closing_run.rst
.. Closing sign-off run
.. ==============================================================================

R30 Closing sign-off run
========================

The chip was built and judged by ``make signoff SIGNOFF_FLAGS=--record`` from
an empty build folder, in the project checkout, on commit 998358c. The target
ran synthesis, the layout to GDS with the fill, the ECO round, the whole
sign-off, ``make verify`` and the floorplan check, in 64 minutes. The
sign-off command ended in::

   SIGNOFF PASS dolerite_wrp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The project's own checks passed, and each bad
case failed as it must::

   equivalence: exit 0 as expected
   equivalence_case: exit 1 as expected
   PASS reset from X: no unknown control output, VOUT_HSYNC rises 4
   PASS scan shift: 8 chains, 1080 shifts at 50 ns
   ERROR at 54265.0 ns: chain 3 does not show its pattern after 985 shifts (40 bits differ)
   ERROR at 54215.0 ns: chain 3 does not show its pattern after 984 shifts (39 bits differ)
   PASS BIST on every macro in 20484 cycles
   ERROR at 262160.0 ns: bank 2 macro 1 failed (BIST_FAIL bit 5)
   pass: chain lengths 983 984 984 984 984 984 984 984, 7871 scan flops

Sign-off lines
--------------

The lines below are taken from the run's report, at the slow corner unless
another is named::

   setup/func/slow_1p08V_125C     0.69143 ns, u_core/u_bank0/g_collar[1].u_collar/odd_check$_DFF_PN0_/Q to .../fail$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C      0.098286 ns, u_core/u_interp/ram_addr_q[2]$_DFFE_PN0P_/Q to u_core/u_interp/u_mesh_ram/u_macro/A_ADDR[2]
   recovery/shift/slow_1p08V_125C 2.3739 ns, RST_N to u_core/u_out_fifo/mem_q[4][22]$_DFFE_PN0P_/RESET_B
   port_skew/shift/slow_1p08V_125C/CORE_CLK: 0.69023 ns (at most 1.5), u_core/u_spi/tx_shift[23]$_DFF_PP0_/CLK at 4.64, mean 3.95
   capacitance/func/slow_1p08V_125C: 0 pins over; worst u_pad_FAULT_N/pad 1e+04 fF (at most 1.5e+04)
   fanout/func/slow_1p08V_125C: 0 pins over; worst _24702_/Y 8 (at most 8)
   drop/VDD: 0.16858 % (at most 3), 2.02 mV
   drop/VSS: 0.16542 % (at most 3), 1.98 mV
   all      pass 90 % (at least 85), 27 of 30 caught (7 others proved equivalent)
   control  pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2529 s
   PASS  lvs          25 of 25 items passed

The SPI_MISO pad now drives its 8 pF board load within the tri-state pad's
tables, so the capacitance items pass in every mode and corner. The SPI
ports' worst items are the SPI_CS_N to SPI_MISO enable path, +2.54 ns of
output hold at the slow corner, and the SCK port registers' skew of 0.003 ns
in func. The fanout item, which failed on the SCK mux's test input in an
earlier run of this layout, passes with the leaf chosen under the limit.

.. table:: Sign-off figures, freeze candidate (run r22) and closing run

   ======================================  ================  ================
   Figure                                  Run r22           Run r30
   ======================================  ================  ================
   Verdict                                 SIGNOFF FAIL      SIGNOFF PASS
   Setup slack, func and bist, slow        +0.483 ns         +0.691 ns
   Setup slack, shift, slow                +5.36 ns          +2.37 ns
   Hold slack, fast                        +0.099 ns         +0.098 ns
   Port skew, shift, slow                  0.617 ns          0.690 ns
   Standard-cell area                      857,647 um2       837,024 um2
   Utilization                             55.2%             53.9%
   Wire length                             3.03 m            2.93 m
   Power (workload, typical)               42.51 mW          42.23 mW
   Static IR drop, VDD and VSS             0.168%, 0.164%    0.169%, 0.165%
   Synthesized cells                       31,167 (r08)      31,662
   Bench runs, total time                  11, 37.3 s (r20)  12, 30.2 s
   Coverage, lines and branches            98.54%, 98.15%    98.54%, 98.15%
   Mutants, all and control                26/30, 17/20      27/30, 17/20
   DRC misses                              AFil.g, GFil.g    none
   ======================================  ================  ================

The shift setup figure is the RST_N recovery path, which the tester budget of
20% of the period bounds. The freeze candidate's figure was a register path.

``runs/signoff.csv`` holds the figures that ``--record`` wrote, and the
layout picture of the README was drawn from this run's database.

Not run or not checked
----------------------

The kit's extra DRC rules were not run, as the sign-off configuration leaves
them out at this size, and DRC and LVS treat the SRAMs, pads and bond pads as
black boxes. The 938 markers inside them, where a bond pad meets its I/O
cell, are not counted. The March IR drop of run r21 was not repeated on this
layout. The final netlist is compared with the RTL with SCAN_EN at 0.
