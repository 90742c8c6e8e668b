.. ==============================================================================
.. r36_compact_outline.rst
.. First route of release 2.0 and its outline
.. ==============================================================================

R36 First route of release 2.0 and its outline
==============================================

Release 2.0 is the function of release 1.1 laid out anew on the smallest
square die that holds the specification's 56% utilization. The patches of
``eco/frame_count/`` were applied to a copy of the sources under
``build/compact/``, synthesized with the unchanged script, and taken through
the whole flow to GDS (``make compact-backend``, 14 minutes) on a candidate
core near the 55.7% that the cell area of release 1.1 gives. The outline of
2.0 was then derived from the cell area of that route, as the design
specification derives the outline of 1.0 (section 9.1), and the flow was run
again on it (12 minutes).

First route
-----------

The candidate core was 4,008 sites by 509 rows (1,923.84 by 1,924.02 um) on a
die of 2,665 um. The accumulator columns, channels, spine, north band and
mesh SRAM kept the arrangement of 1.x, with channels of 160.57 um and a spine
of 354.88 um. The chip routed with no router marker, and the floorplan check
of the routed DEF failed on utilization alone::

   FAIL: utilization 56.24% (cells 849370 um2, core 3701507 um2, macros 2191289 um2) is above 56.0%
   pass: chain lengths 986 987 986 987 987 986 987 987, 7893 scan flops

The routed cell area is 6,700 um2 above that of 1.1 (842,649 um2), since the
flow placed and repaired the new logic with the rest, and 10,400 um2 above
1.0. Hold cells were 1,972 of 97,816 cells.

Outline
-------

The core for 55.7% of 849,370 um2 of cells beside 2,191,289 um2 of SRAMs is
3,716,190 um2. The core is a whole number of 0.48 um sites wide and of 3.78 um
rows high, and the die a whole number of microns that keeps at least the
370.08 um clearance of 1.0 on every side, with the core's origin on the site
grid and on the 0.42 um track grid. Among the cores that give 55.55% to 55.85%,
4,016 sites by 510 rows needs the smallest die, as listed below.

=============  ====================  ===========  ==========  ========
Core (sites    Core (um)             Utilization  Die (um)    Chosen
by rows)                             (estimate)
=============  ====================  ===========  ==========  ========
4,016 x 510    1,927.68 x 1,927.80   55.70%       2,669       yes
4,024 x 509    1,931.52 x 1,924.02   55.70%       2,672
4,008 x 511    1,923.84 x 1,931.58   55.71%       2,673
=============  ====================  ===========  ==========  ========

The core stands at (370.56, 370.44) um, as in 1.x, which leaves clearances of
370.56 and 370.44 um to the south-west and 370.76 um to the north-east. The
die of 2,669 um square is 7,123,561 um2, 0.52% less than the 7,160,976 um2 of
1.x.

Route of the derived outline
----------------------------

On the derived outline the channels are 162.46 um and the spine 358.72 um.
Global routing left 412 tracks over the adjusted capacity (866 on the
candidate), all with free tracks, and detailed routing left no marker. The
floorplan check of the routed DEF, with the floor of 2.0, reads::

   pass: utilization 55.72% (cells 849629 um2, core 3716182 um2, macros 2191289 um2), within the band of 55.5% to 56.0%
   pass: chain lengths 986 987 986 987 987 986 987 987, 7893 scan flops
   pass: scan enable tree reaches all 7893 scan flops

Its bad case, the routed DEF without its top 10 rows, failed with
utilization 58.51% above 56.0%. The routed cell area moved by 259 um2 from the
candidate. The utilization is within the band on the first derived outline,
so no second outline was set.

The flow's own timing of the two routes is listed below (extraction of the
router, nominal capacitance at both corners).

=====================  ==================  ==================
Figure                 Candidate           Derived outline
=====================  ==================  ==================
func setup, slow       +0.498 ns           +0.498 ns
func hold, fast        +0.106 ns           +0.115 ns
shift setup, slow      -0.141 ns           -0.021 ns
hold cells             1,972               2,336
standard-cell area     849,370 um2         849,629 um2
utilization            56.24%              55.72%
=====================  ==================  ==================

The worst paths of the flow are port paths: SPI_CS_N to SPI_MISO in func, and
RST_N to the recovery check of output FIFO flip-flops in shift. The flow's
extraction puts the bond pad's 1.64 pF on every port net, which sign-off does
not, so both read pessimistic in the flow. Sign-off passed both (run r37).

The floorplan check first failed on the derived outline with ``scan enable
reaches sg13g2_antennanp ANTENNA_11``: routing repair had put an antenna diode
on the scan enable tree. Diodes are no load of the tree, and the check now
passes over them.
