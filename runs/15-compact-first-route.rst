Run 15: derivative placed, clock tree and global route
======================================================

The second run of ``msm_slice_compact`` (commit 0bf4e0f, the pin-channel
cap at 80% after run 14) went through placement, scan stitching and the
clock tree, then global route, where it was judged before the detailed
route began. All figures are from the flow's own reports in
``build/msm_slice_compact``, at SS in ``func`` for setup and FF for hold.

A's stage inputs did not change. In the clean checkout of run 13, brought
to commit 95b0535 (the derivative's flow, with ``flow/msm_slice`` and
``flow/lib`` untouched), the content hashes of all 55 stage inputs of A and
B matched the stored ones. With A's floorplan and placement moved aside,
``make place`` rebuilt both, and their databases and DEF files equal run
13's and run 11's byte for byte (``cmp``). That placement ran beside the
derivative's, at the same pinned thread count.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - A (run 11)
     - derivative
   * - core
     - 67,413 um2
     - 57,726 um2
   * - placed cell area
     - 8,813 um2
     - 8,720 um2
   * - utilisation, placed
     - 49.2%
     - 57.3%
   * - setup WNS at SS, ideal clocks
     - +60.3 ps
     - +50.8 ps
   * - static drop at placement (estimate)
     - 0.89% VDD, 0.79% VSS
     - 1.40% VDD, 1.24% VSS

The placed cells by band (``doc/compact_placed.png``): the logic band above
bank 0 holds 4,838 um2 in its free area, 39%, and the 15 um port strip
1,276 um2. The 80% cap let 845 um2 of logic into the pin channels beside
bank 0, against 277 um2 in A, about 21% of those channels. The south band
holds 208 um2.

Clock tree
----------

Setup fell to +0.7 ps at SS (A: +38.3 ps), on one path from
``u_ingest.last_scalar_reg`` to ``u_ingest.scalars_left[7]_reg``. Both
flops sit in the south band beside the SCALARS register, and the path runs
to the ingest logic under the north edge and back, about 250 um each way
through 12 buffers, as it does in A. The tree's launch clock at that flop
is 53 ps later than the capture clock. The next paths had +16.0 and
+21.9 ps. Register latency spread 148 ps at SS (A: 102 ps); hold buffers
took 5.00% of cell area (A: 4.79%). The worst clock pin read 111.9 ps on
the placement estimate (``clock_split_16_1/A``); in A the same figure read
164.6 ps after global route and 94.1 ps on the final extraction, once the
ECO stage had mended it.

Global route
------------

The route stage's global route left no overflow (total 30.3% of the
derated resources, against 24.9% in A), and its repair reached::

    before       setup_wns_ss_ps 10.4 hold_wns_ff_ps -63.2 slew_violations 904
    after_design setup_wns_ss_ps 10.2 hold_wns_ff_ps -63.2 slew_violations 49
    after_timing setup_wns_ss_ps 10.2 hold_wns_ff_ps 11.9 slew_violations 6

A reached +33.5 ps and +3.7 ps. The stage's own gate (no overflow, setup
above -50 ps) let the detailed route start.

``make compact-congestion`` repeated the same global route on the clock
tree's database and read the router's capacity and usage of every gcell,
net of the layer adjustments (``doc/compact_global_route.png``, M2 to M7
from left to right; macros and straps count as used). The same script on
A's clock-tree database of run 11 gives the comparison:

.. list-table::
   :header-rows: 1

   * - band
     - A: M2 / M4 / M6
     - derivative: M2 / M4 / M6
   * - datapath channel at the port strip
     - 70% / 63% / 45%
     - 68% / 73% / 51%
   * - datapath channel over the east-most macro
     - 81% / 81% / 64%
     - 83% / 88% / 82%
   * - bank pin channels, M3 / M5
     - 62 to 66% / 61 to 71%
     - 69 to 79% / 69 to 73%
   * - retry channels, M3 / M5
     - 81% / 62%
     - 83% / 67%
   * - port strip
     - 53% / 33% / 28%
     - 63% / 39% / 23%

The channel's mouth at the port strip, which the budget held to 80%, reads
at most 73% on any layer. The east end of the channel, over the last macro,
is the fullest band: 88% on M4 and 82% on M6, against 81% and 64% in A,
which routed clean. The bank pin channels carry about 10 points more on M3
than in A. No band overflows, so the detailed route went ahead.

Detailed route
--------------

The detailed route converged like A's: 16,711 violations after the first
pass (A: 16,714), then 2,141, 1,087, 15 and 0, and the stage ended with no
DRC marker after 102 minutes (global route and its repair 48 of them).
On the router's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - A (run 11, route stage)
     - derivative
   * - setup WNS at SS
     - +57.1 ps
     - +25.9 ps
   * - hold WNS at FF
     - -7.8 ps
     - +7.5 ps
   * - pins over 110 ps
     - 1,708
     - 1,534
   * - pins over 150 ps (stage's limit)
     - 41
     - 33
   * - hold buffers
     - 5.42% of cell area
     - 5.57%
   * - cell area
     - 9,338 um2
     - 9,426 um2
   * - worst clock pin
     - 164.6 ps
     - 277.6 ps (``clkbuf_leaf_666_clk/A``)

Setup is limited by the ingest counter path above. The two slowest clock
pins are the inputs of two leaf buffers on one routed net, which the ECO
stage splits as it did A's (``flow/msm_slice/eco.tcl`` splits every clock
net whose far load is over 100 ps).

The routed wires crossing a vertical line over the east-most macro
(x = 175 um) were counted from the DEF: 496 on M6 over bank 0 and 521 over
bank 1, and 856 in the datapath channel (235 on M2, 363 on M4, 258 on M6),
against 882 in A's 35 um channel. In the 30 um channel that is 58% of the
M4 tracks and 55% of the M6 tracks.

Lost database
-------------

The stage's database did not survive. While its session ran, the
derivative's ``run.tcl`` was edited (the B ECO's constraint folder). The
tool reads its command file as it goes, not at once, so after the stage's
last line it read the edited file from the old offset and stopped::

    STAGE route done in 6123.0 s
    Error: run.tcl, 43 invalid command name "value]"

The make rule then removed ``route/msm_slice.odb`` as a failed stage's
output. The DEF, SPEF and reports above are the stage's own. A make of the
next stage then began to rebuild from the floorplan, because ``run.tcl``
is an input of every stage; it was stopped after the floorplan and the
placement, whose new databases have the MD5 sums stored for the old ones.
The route stage was run again from the clock-tree database (run 16), with
make told to take the floorplan, placement, scan and clock-tree databases as
they are (``make -o``): the edit changes only a setting of B's ECO script,
which no earlier stage runs. Scripts that a running session reads are not
edited until it ends.

Run 16 ran the route stage again from the same clock-tree database
(6,004 s). Its global-route repair printed the same figures, and its DEF
equals run 15's byte for byte, so the figures above stand for it. Its
database goes on to the ECO stages.
