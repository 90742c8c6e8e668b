.. ==============================================================================
.. r02_first_floorplan.rst
.. First floorplan and placement of the full chip
.. ==============================================================================

R02 First floorplan and placement
=================================

The flow from synthesis to detailed placement was first run on the chip with
the RTL of commit 5050405, in which the banks, interpolator and splat were
filled in and the normalizer was not yet complete. The core was the
specification's estimate, 1,882.56 x 1,882.44 um. Synthesis gave 32,315 cells,
8,202 registers and 632,776 um2 of standard cells, without pads and SRAMs. Its
worst slack estimate of -0.82 ns was on RST_N to the reset pins (fanout 8,200),
which is left to layout.

Two supply faults were fixed in the floorplan and grid scripts:

* The global connection rules are set before the pad ring is joined by
  abutment. Otherwise the ring bus becomes a net of its own
  (``IO_CORNER_*.vdd_RING``) and no pad reaches VDD or VSS.
* The grid's own pad connection joined only the west and east pads, with 42
  TopMetal2 straps per net. On the north and south sides both ring rails are
  TopMetal2, and it drew nothing there. The grid script now links each of
  these pads itself. The vdd pin (TopMetal2) goes straight to the outer VDD
  rail, and the vss pin (TopMetal1) runs under the outer rail to the inner VSS
  rail through a TopVia2 array. This gives 43 links, and the grid check is
  clean on VDD and VSS.

The scripts also make a 180 x 180 um corner site, because the pad LEF has
none, space the ring rails 5 um apart, because TopMetal2 wider than 5 um needs
that over a 50 um run, and pin every signal port on Metal5 where its pad cell
meets the bond pad, so that only supplies use the top metals.

For scan, the scan enable is held by dont_touch from the scan swap to the
stitch, where its tree is built by location. The stitch inserts the scan
output muxes in front of the VOUT_RGB[7:0] pads (``u_core/u_scan_out_mux_<i>``)
where synthesis has dropped them, and synthesis keeps every pad instance by
dont_touch, because ``u_pad_SCAN_EN`` has no reader until stitching.

The run stopped at global placement on one unconstrained endpoint, PCLK_OUT.
This is the forwarded clock's own output port, and sign-off's constrained check
passed on the same constraints. The endpoint check now leaves out every port
that is the source of a clock (commit 51260eb).

Timing-driven global placement then saw the scan enable on its 8,202 SCE pins,
unbuffered because it is held by dont_touch until stitching. The worst slack
was -222 ns and the TNS -1.5e6 ns. Placement now holds SCAN_EN at 0 by case
analysis in the stage script, after the endpoint check has run (commit 2458f73).

The figures before and after these fixes are listed below.

.. table:: Global placement (run r02)

   ====================  ===============  ===============
   Figure                Before           After
   ====================  ===============  ===============
   Endpoint check        stop (PCLK_OUT)  pass
   Worst setup slack     -222 ns          +1.60 ns
   TNS                   -1.5e6 ns        0
   ====================  ===============  ===============

After detailed placement the cells took 809,964 um2, a utilization of 59.9% by
the specification's definition against its 56%. The core was too small for
this RTL and was sized again from the measured area in run r03. No hold,
routing estimate or equivalence figure was taken on this placement.
