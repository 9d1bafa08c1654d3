msm_slice integration notes
===========================

``msm_slice`` is handed over as one flat hard block, 223.776 um wide and
311.58 um tall, with its signal pins on all four edges, its supply pins on
M9 and a third of M7 left free for the top's HBM buses. These notes give
what the chip integrator needs to place, route, power and time it, and a
section near the end gives the compact derivative. The
function, ports and registers are in *Figurine-MSM slice specification*
and *msm_slice interface*.

Every figure below, up to the section on the compact derivative, comes
from run 32 in ``runs/README.rst`` (the mended RTL, built from commit
7e85808), from its final database ``build/msm_slice/final/msm_slice.odb``,
from the sign-off run of that database (run 33), or from the views that
``make views-a`` wrote from it at commit 463d84d. The timing figures of the
views are printed by ``scripts/views_summary.py`` from the models and clock
reports. The B stepping's views are written the same way from its own
database; the figures here are A's.

Views
-----

``make views`` writes the views of each stepping into a ``views`` folder
beside its finished database: ``build/msm_slice/views/`` for A and
``build/msm_slice_b/views/`` for B. B's constraints are its own
(``eco/constraints``), which widen the hold uncertainty to 10 ps and limit
every net to 110 ps.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``msm_slice.gds``
     - copy of the built GDS; the macro cells are empty, because the kit has
       no layout for them
   * - ``msm_slice.lef``
     - abstract: every signal pin, VDD and VSS as M9 pins, and the
       obstructions described under Routing over the block
   * - ``msm_slice.v``
     - netlist without fill and tap cells, the same convention as the final
       stage's netlist
   * - ``msm_slice_SS.lib``, ``_TT``, ``_FF``
     - timing models in the functional mode, one corner each, with VDD and
       VSS as pg_pins
   * - ``msm_slice_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the kit's RC rules; the kit has one RC set, so the
       three files carry the same extraction
   * - ``msm_slice_func.sdc``, ``_shift``, ``_capture``
     - each mode's constraints as the timer reads them, written flat, in
       ps; the port delays name a register clock pin near the mean arrival
       as their reference, so these files time the netlist, not the models
   * - ``msm_slice_SS.clocks.rpt``, ``_TT``, ``_FF``
     - insertion delay of both clocks at the registers
   * - ``*.log``, ``model_func.sdc``
     - logs of the sessions, and the functional SDC without its driving
       cells from which the models are written

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C. Each model is written in a session with only
its own corner's libraries loaded. With several corners loaded, the fast model takes the slow
corner's clock to output, which hides hold misses at the top. The models
are written without the SDC's driving cell (a BUFx2 on every input),
because the tool would count the clock port's driver into every arc. Their
inputs are therefore timed from an ideal edge at the pin, and the top adds
its own driver through the pin capacitance in the model. The tool sets the
SDC's derates aside (5% on cells and wires, 10% on the macros), as well as
the port delays and loads, so the top applies its own. Each clock to
output arc holds the late arrival at its corner.

Pins
----

Pin shapes reach 0.24 um in from the die edge and are as wide as their
layer's wire (0.024 um on M4 and M5, 0.032 um on M6). Positions are pin
centres along the edge, from the die's south-west corner (x on the north
and south edges, y on the east and west edges), from the abstract of run 32.
Each group is spread evenly over its span, bit 0 first, and every pin is
snapped to its layer's track, so the pitch is a mean.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - position (um)
     - pitch (um)
   * - north
     - M5
     - ``s_axis_scalar_tvalid``, ``_tready``, ``_tlast``, ``_tdata[0]`` to
       ``[255]``
     - 4.620 to 67.020
     - 0.24
   * - north
     - M5
     - ``s_axis_point_tvalid``, ``_tready``, ``_tlast``, ``_tdata[0]`` to
       ``[511]``
     - 71.724 to 192.348
     - 0.235
   * - east
     - M4 and M6
     - ``adder_req_bucket[i]`` on M4 and ``adder_rsp_bucket[i]`` on M6,
       interleaved bit by bit, i from 0 to 1023
     - 3.180 to 199.376
     - 0.096 (0.192 a bit)
   * - east
     - M4 and M6
     - ``adder_req_valid`` (M4), ``adder_req_drain`` (M6),
       ``adder_req_last`` (M4), ``adder_rsp_valid`` (M6)
     - 201.756 to 206.416
     - 1.55
   * - east
     - M4 and M6
     - ``adder_req_point[0]`` to ``[511]``, even bits on M4 and odd bits on
       M6
     - 208.860 to 308.368
     - 0.195
   * - south
     - M5
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_hwrite``,
       ``ahb_htrans``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 56.412 to 167.388
     - 0.917
   * - west
     - M4
     - ``clk``, ``rst_n``
     - 147.996 and 163.596
     -

The adder port faces the neighbouring point adder on the east edge, the
streams come from the north, and the fabric and test ports leave to the
south. The two clock pins are on different edges: ``clk`` on the west and
``hclk`` at the west end of the south group.

Routing over the block
----------------------

The abstract obstructs M1 to M6 and M8 over the whole block. M8 carries
only the block's supply straps. M7 is obstructed everywhere except eight
stripes kept free for the top's HBM buses, which run the full height of
the block:

.. list-table::
   :header-rows: 1

   * - stripe
     - x from (um)
     - x to (um)
   * - 0
     - 9.324
     - 18.648
   * - 1
     - 37.296
     - 46.620
   * - 2
     - 65.268
     - 74.592
   * - 3
     - 93.240
     - 102.564
   * - 4
     - 121.212
     - 130.536
   * - 5
     - 149.184
     - 158.508
   * - 6
     - 177.156
     - 186.480
   * - 7
     - 205.128
     - 214.452

The stripes stand at a pitch of 27.972 um (the die width over eight) and
each is a third of it wide, 9.324 um. They cover 34.0% of the core width and
hold 1,168 of the 3,429 M7 tracks over the core, with no signal wire of the
block in them (run 33's M7 own check). The view script stops if a supply
strap or via of the block touches them. The top may use them for M7 wires
only, because M6 and M8 are obstructed beneath and above.

Supplies
--------

VDD and VSS are pins on M9 straps, 1.6 um wide and the full height of the
block, where the top's grid connects. Below them the block has M8 straps
at a 5.4 um pitch and its core grid down to the cell rails.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - x of the west edges (um)
   * - VSS
     - 21
     - 3.36 + 10.8 k, k = 0 to 20
   * - VDD
     - 20
     - 6.96 + 10.8 k, k = 0 to 19

The specification's limit on static IR drop is 3% per rail. Run 33's
sign-off measured the block's own drop, from these pins to the cells, at
1.06% on VDD (7.43 mV) and 1.17% on VSS (8.17 mV), with 228.2 mW on the
workload at TT (177.0 mW of it the macros' estimate). The top's grid, up
to the M9 pins, may therefore take 1.94% on VDD and 1.83% on VSS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - pin capacitance (SS / TT / FF)
   * - ``clk``
     - west
     - 1.0 ns in ``func``, 10 ns in ``shift`` and ``capture``
     - 3.02 / 3.20 / 3.48 fF
   * - ``hclk``
     - south
     - 2.5 ns in ``func``, 10 ns in ``shift`` and ``capture``
     - 6.46 / 6.64 / 6.92 fF

The two clocks are asynchronous to each other, and the block synchronises
every crossing itself, so the top needs no relation between them beyond
the core reset's length.

The insertion delay runs from an ideal edge at the clock pin to the clock
pins of the block's registers (the macros' clock pins are left out), from
the views of run 32's final database on their own extraction. The models
fold these delays into their arcs.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``clk``
     - SS
     - 11,065
     - 300.4
     - 334.8
     - 415.1
   * - ``clk``
     - TT
     - 11,065
     - 229.8
     - 258.6
     - 319.5
   * - ``clk``
     - FF
     - 11,065
     - 190.2
     - 216.1
     - 271.5
   * - ``hclk``
     - SS
     - 67
     - 53.7
     - 56.0
     - 57.4
   * - ``hclk``
     - TT
     - 67
     - 41.6
     - 43.8
     - 45.2
   * - ``hclk``
     - FF
     - 67
     - 34.9
     - 36.9
     - 38.4

The constraints put a BUFx2 before each clock pin, and the port budgets
count from the mean arrival behind it. Run 33's sign-off reports that mean
as 348.5 ps for ``clk`` and 80.3 ps for ``hclk`` at SS, 268.0 and 58.8 ps
at TT, and 222.7 and 46.8 ps at FF.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - behaviour at the pin
     - shortest assertion
   * - ``rst_n``
     - core (``clk``)
     - active low, asynchronous; assertion and release both take effect
       two to three ``clk`` cycles after the pin changes, through a
       two-flop synchroniser
     - 64 ``clk`` cycles and 4 ``hclk`` cycles, with both clocks running
   * - ``hresetn``
     - fabric (``hclk``)
     - active low, released synchronously to ``hclk`` and used directly as
       a synchronous reset; timed as an AHB-Lite input
     - 2 ``hclk`` cycles

The rules for the top follow from *Figurine-MSM slice specification*,
Clocks and resets:

* The neighbouring point adder and the aggregation unit must share
  ``rst_n`` with the block, so that no result from before a reset arrives
  after it. The 64 cycles cover the synchroniser, the request pipe, the
  adder's 48 cycles and the result pipe.
* A core reset aborts a running job. Both stream sources must then be
  restarted at the first transfer of the next job, before START is written,
  and the driver polls STATUS.CORE_RESET until it reads 0.
* A fabric reset alone leaves a running job untouched. SCALARS has no
  reset and must be written before the first job.
* With ``test_mode`` at 1, ``rst_n`` drives the core reset directly.

Port budgets
------------

The specification's budgets apply in the functional mode, counted from the
mean clock arrival at the block's registers behind a BUFx2 driver (see
Clocks). The constraints assume such a driver on every input.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input budget
     - output budget
     - output load
   * - ``adder_*``
     - ``clk``
     - 350 ps
     - 350 ps
     - 5 fF
   * - ``s_axis_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``ahb_*``
     - ``hclk``
     - 1.1 ns
     - 1.1 ns
     - 10 fF
   * - ``hresetn``
     - ``hclk``
     - 1.1 ns
     -
     -
   * - every port, in ``shift`` and ``capture``
     - both
     - 2.0 ns
     - 2.0 ns
     - 10 fF

``rst_n`` is asynchronous and has no budget; only its wire to the
synchroniser is bounded. ``test_mode`` is static, and ``scan_en`` is static
in the functional mode.

The models time the same ports against the clock pin itself, with the
insertion delay included. Their worst values at each corner over every bit
of an interface follow; a negative setup lets the data arrive after the
edge at the clock pin.

.. list-table::
   :header-rows: 1

   * - inputs
     - clock
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``adder_rsp_*``
     - ``clk``
     - -100.6 / -96.8 / -93.7
     - 239.8 / 189.8 / 164.3
   * - ``s_axis_*`` inputs
     - ``clk``
     - -23.7 / -52.5 / -59.6
     - 242.1 / 194.0 / 168.4
   * - ``ahb_*`` inputs and ``hresetn``
     - ``hclk``
     - 325.7 / 224.8 / 170.9
     - -3.4 / 1.4 / 7.2

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - load
     - clock to output SS / TT / FF (ps)
   * - ``adder_req_*``
     - ``clk``
     - 5 fF
     - 444.6 to 576.9 / 329.0 to 422.6 / 263.6 to 335.8
   * - ``s_axis_*_tready``
     - ``clk``
     - 10 fF
     - 541.3 to 578.6 / 400.9 to 429.1 / 322.2 to 344.6
   * - ``ahb_*`` outputs
     - ``hclk``
     - 10 fF
     - 211.6 to 267.6 / 149.0 to 187.9 / 114.1 to 143.0

Note that the hold requirement of the ``clk`` inputs is largest at SS,
where the tree is slowest: data at the pins must stay up to 242 ps past the
``clk`` edge at the pin. ``scan_out`` has arcs in the models although the
functional SDC makes it a false path. The test modes have no model.

The paths inside the block were closed on sign-off's extraction of the
block alone, with a BUFx2 driving the ``clk`` pin (the SDC's driving
cell). Their worst hold slack at FF is +12.1 ps in A (sign-off, run 33 in
``runs/README.rst``); in the released B and derivative of the earlier RTL
it is +5.0 and +2.1 ps (runs 12 and 25). A top whose clock reaches the pin with another
transition, or that times the block flat with its own parasitics around
it, can read that slack a few picoseconds lower. No top was built or
timed here, so the size of that change for this block is not known; the
derivative's 2.1 ps leaves the least room.

B stepping
----------

The B stepping keeps A's outline, pins, pin order, clock tree, macros and
flops, so the pin, reserve, supply and reset figures above hold for B too.
B's own SDCs carry its 10 ps hold uncertainty and 110 ps transition
limit, and ``make views-b`` writes its views from
``build/msm_slice_b/final/`` with them. ``make views-b`` wrote the views
of run 34's final database at commit 8405273, and
``scripts/views_summary.py`` compared them with A's above: the ``clk``
insertion delay is at most 0.6 ps earlier at every corner (its latest
register at SS: 414.8 ps against 415.1 ps), the ``hclk`` pin capacitance
differs by 0.01 fF at FF, the ``s_axis_*`` input setup is 5.4 ps smaller
at TT (-47.1 against -52.5 ps) and 2.9 ps at FF, the ``adder_req_*``
clock to output reaches 578.8 ps at SS against 576.9 ps (1.3 ps more at
TT, 0.8 ps at FF), and every other
setup, hold and clock-to-output figure in the tables above moved by at
most 0.7 ps. B's data wires were routed again beside A's, which moves
the coupling on the tree and the port paths.

For the released B of the earlier RTL (run 12), the views written at
commit 0150b2e were compared with that release's A views by
``scripts/views_summary.py``: the pin capacitances were equal, the ``clk``
insertion delay moved by at most 1.6 ps, since the rerouted data wires
beside the tree changed its coupling, and every setup, hold and
clock-to-output figure moved by at most 0.1 ps. The models are written
from B's functional SDC without driving cells; the tool leaves the clock
uncertainty out of the models, as it leaves out the derates (A's and B's
hold figures agreed within 0.1 ps although B's SDC has 10 ps of hold
uncertainty and A's 5 ps), so the top applies its own.

Compact derivative
------------------

``msm_slice_compact`` is the same netlist on a smaller block, 207.36 um
wide and 288.63 um tall (59,850 um2, against 69,724 um2 for A), closed to
B's limits: 110 ps on every pin and 10 ps of hold uncertainty in every
mode. Its ports, modes, clocks, edges and the order of its pins are A's,
and so are the views that ``make views-compact`` writes into
``build/msm_slice_compact/views/`` from its final database in
``build/msm_slice_compact/b_eco/final/``. The pin, stripe and strap
figures below are from its floorplan, which the later stages do not move;
the clock and port figures are from the views that ``make views-compact``
wrote from run 24's final database at commit dec58d1, printed by
``scripts/views_summary.py``. Run 24's database, released as 1.1, is of
the RTL before the reset-crossing mend (*Figurine-MSM slice
specification*, "RTL freeze"); the derivative of the mended RTL is not
finished, so its clock and port figures below are the earlier RTL's, and
its pin, stripe and strap figures, which come from the outline, hold for
both.

Each pin group keeps its edge and its share of that edge, so the positions
scale with the edges:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - position (um)
     - pitch (um)
   * - north
     - M5
     - ``s_axis_scalar_*``, as in A
     - 4.236 to 62.076
     - 0.224
   * - north
     - M5
     - ``s_axis_point_*``, as in A
     - 66.444 to 178.236
     - 0.217
   * - east
     - M4 and M6
     - ``adder_req_bucket[i]`` and ``adder_rsp_bucket[i]``, interleaved
     - 2.940 to 184.656
     - 0.089 (0.178 a bit)
   * - east
     - M4 and M6
     - ``adder_req_valid``, ``_drain``, ``_last``, ``adder_rsp_valid``
     - 186.876 to 191.248
     - 1.46
   * - east
     - M4 and M6
     - ``adder_req_point[0]`` to ``[511]``
     - 193.452 to 285.648
     - 0.180
   * - south
     - M5
     - the fabric and test ports, as in A
     - 52.284 to 155.100
     - 0.836
   * - west
     - M4
     - ``clk``, ``rst_n``
     - 137.100 and 151.548
     -

The M7 reserve has eight stripes of 8.64 um at a pitch of 25.92 um (the
die width over eight), again a third of the M7 tracks: x from 8.64 +
25.92 k to 17.28 + 25.92 k um, k = 0 to 7. A top that routes its HBM
buses over both blocks must allow for the different pitch.

The M9 supply pins are 19 VSS straps at x = 3.36 + 10.8 k um and 19 VDD
straps at x = 6.96 + 10.8 k um, k = 0 to 18, each 1.6 um wide and the
full height of the block, with A's grid below them.

Clock pin capacitance (SS / TT / FF): ``clk`` 3.36 / 3.53 / 3.81 fF and
``hclk`` 8.88 / 9.06 / 9.34 fF (A: 3.02 / 3.20 / 3.48 and 6.18 / 6.36 /
6.63 fF). Insertion delay to the registers, as in A's table:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``clk``
     - SS
     - 11,065
     - 253.2
     - 289.9
     - 377.9
   * - ``clk``
     - TT
     - 11,065
     - 198.4
     - 224.8
     - 291.7
   * - ``clk``
     - FF
     - 11,065
     - 168.2
     - 188.8
     - 243.2
   * - ``hclk``
     - SS
     - 66
     - 56.6
     - 58.7
     - 60.3
   * - ``hclk``
     - TT
     - 66
     - 43.7
     - 45.7
     - 47.4
   * - ``hclk``
     - FF
     - 66
     - 36.3
     - 38.4
     - 40.1

The models' worst port figures over every bit of each interface:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``adder_rsp_*``
     - ``clk``
     - -52.7 / -65.7 / -69.7
     - 221.3 / 170.2 / 146.1
   * - ``s_axis_*`` inputs
     - ``clk``
     - 7.9 / -21.0 / -34.1
     - 198.0 / 159.6 / 141.8
   * - ``ahb_*`` inputs and ``hresetn``
     - ``hclk``
     - 297.2 / 204.5 / 154.1
     - -6.1 / -0.7 / 6.1

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - load
     - clock to output SS / TT / FF (ps)
   * - ``adder_req_*``
     - ``clk``
     - 5 fF
     - 406.4 to 530.3 / 301.7 to 388.3 / 242.1 to 308.3
   * - ``s_axis_*_tready``
     - ``clk``
     - 10 fF
     - 500.8 to 532.5 / 372.7 to 391.5 / 301.3 to 312.2
   * - ``ahb_*`` outputs
     - ``hclk``
     - 10 fF
     - 211.5 to 274.7 / 149.4 to 192.2 / 114.6 to 145.3

The ``clk`` inputs need data held up to 221 ps past the edge at the pin
at SS, against 242 ps for A; a top that serves both blocks from one
timing budget takes the larger of the two figures.

The derivative's own static IR drop, from its M9 pins to the cells, is
1.29% on VDD (9.03 mV, worst at ``macro_feed_10``) and 1.10% on VSS
(7.72 mV), with 229.0 mW on the workload at TT, 177.1 mW of it the
macros' estimate (sign-off of run 24's final database, recorded as run 25
in ``runs/README.rst``). Of the specification's 3% per rail, the top's
grid may therefore take 1.71% on VDD and 1.90% on VSS, against 1.94% and
1.83% for A; a top that serves both blocks from one grid budget takes
the smaller figure on each rail. The same power enters through 19 straps of each
rail, against A's 21 of VSS and 20 of VDD; whether that alone accounts
for the higher drop was not analysed.

What differs from A:

* the outline, and with it every pin position and the reserve's pitch;
* the bands inside (a 15 um port strip, a 30 um datapath channel and a
  10 um south band, against 25, 35 and 20 um), which the top does not see;
* the clock tree, built anew by A's stage on the new placement, so its
  insertion delays and the mean arrival at the port registers are the
  derivative's own;
* the constraints in its views, which are B's;
* the IR budget left to the top, 1.71% on VDD against A's 1.94%.

Estimates
---------

Both macro types have a single typical Liberty view, which serves SS, TT
and FF alike. Sign-off derates it by 10%, and every figure that rests on it
is an estimate.

.. list-table::
   :header-rows: 1

   * - view or figure
     - rests on the typical macro view
   * - timing models, all corners
     - yes: no path from a port reaches a macro (an OpenSTA probe
       outside the project on run 32's final database, 2026-12-30, found
       no unconstrained path from an input to the macros' 3,344 data
       inputs, nor from their 2,560 outputs to an output, where the same
       query from the inputs to the registers found paths), but the
       ``clk`` tree drives the macros' clock
       pins, whose load is the typical one, and the models
       stand for a block whose paths into and out of the macros were
       closed on the typical view
   * - insertion delays
     - yes, through the same macro clock pins
   * - SDC views
     - they carry the 10% derate on the macros
   * - IR budget
     - yes: 177.0 mW of the 228.2 mW is the macros' estimated power
   * - GDS, abstract, netlist, SPEF
     - no
