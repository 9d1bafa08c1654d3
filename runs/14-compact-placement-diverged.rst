Run 14: derivative's first placement diverged
=============================================

The first run of ``msm_slice_compact`` (commit 95b0535) built the floorplan
of the budget in *Figurine-MSM slice specification*, "Compact derivative":
core 203.04 um by 284.31 um, 54.88% at the floorplan, 8 reserve stripes at
25.92 um, retry channels of 9.24 um, port strip 15 um. The floorplan stage
passed in 16 s. Global placement then stopped::

    [INFO GPL-0015] Region area:                  4252.709 um^2
    [INFO GPL-0017] Fixed instances area:         4869.253 um^2
    [INFO GPL-0019] Utilization:                  -147.349 %
    [INFO GPL-0023] Placement target density:      -1.4700
          310 |   7.8812 |  1.515001e+06 |   +4.67% |  2.62e-03 |  (port_strip)
    [ERROR GPL-0307] RePlAce divergence detected

Cause
-----

The port strip is an inclusive region for the adder-port registers. The
placer counts as fixed area inside every region the unused share of every
partial blockage, wherever that blockage lies. The eight bank pin channels
carry soft blockages with a 40% density cap, 8 x 12.04 um x 84.24 um on the
placement grid, of which 60% is 4,869 um2. A's run 11 log shows the same
4,869 um2 in A's 7,666 um2 strip, where it left 2,796 um2 and a target of
32%. The derivative's 15 um strip holds only 4,253 um2, so the region's
free area and target density came out negative and its overflow never fell
from 7.88.

Next run
--------

The derivative's settings raise the pin-channel cap to 80%, which counts
1,623 um2 in the strip and leaves its 908 um2 of cells at 35% of the rest,
near A's 32%. The strip width stays at 15 um. The cost is a looser cap on
logic in the pin channels, which run 15 measures.
