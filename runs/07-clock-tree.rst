Run 7: clock tree to 110 ps, macro branches ahead, hold in every mode
=====================================================================

The first sign-off run (run 6) failed the 110 ps clock transition (208 ps
after routing), left bank 1's macros clocked after their registers, missed
hold in the test modes and found 63 ports with no buffer. This run rebuilt
placement (every input now buffered), scan and the clock tree.

Tree trials
-----------

Three settings of the tree builder were tried on the scan database of run 4
(tree only, no repair, placement parasitics with the clock on M5, SS):

.. list-table::
   :header-rows: 1

   * - settings
     - clock buffers
     - clock nets over 100 ps
     - register arrivals
   * - stock clustering (run 4)
     - 2,602
     - 4, worst 154 ps
     - 300 to 399 ps
   * - clusters of 16 within 30 um, buffers every 40 um
     - 896
     - 6, worst 142 ps
     - 298 to 391 ps
   * - clusters of 20 within 40 um, BUFx8 and BUFx12f only
     - 818
     - 4, worst 125 ps
     - 404 to 493 ps

Every net over 100 ps was driven by a BUFx12f whose own output transition
was 25 to 50 ps: the wire made the rest. They were upper nets of the tree
spanning 90 to 150 um. The tree builder's own long-wire repair
(``repair_clock_nets -max_wire_length 50``) added 32 buffers and left the
worst transition where it was (135 ps). The flow therefore takes the second
setting, for a third of the buffers at the same spread, and splits each
clock net whose far load sees more than 80 ps in two halves across its
longer side, each with a BUFx12f at its centre (19 nets in the tree, 3 more
once the macro branches hang on it).

Macro branches
--------------

A macro branch now hangs on an ancestor of its own registers' clock pins,
through a chain of three BUFx12f (one at the tap, two at a third and two
thirds of the way), chosen in four rounds that measure the branch's delay.
A first try with one feed buffer at the tap left feed nets of up to 258 um
at 290 ps. A second try split the root net after the last round, which
delayed the retry read branch so that it led its registers by 2 ps at SS
(-7 ps at FF); the split now comes before the last round.

Results after the tree and repair
---------------------------------

From ``build/msm_slice/cts/`` of the tree run at commit b06f54c (placement
parasitics, clock wires on M5; ``figures.rpt``, ``macro_clocks.rpt``,
``port_registers.rpt``, ``test_hold.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 7
   * - setup WNS at SS (``func``)
     - +3.2 ps
     - +32.7 ps
   * - hold WNS at FF (``func``)
     - +0.7 ps
     - +9.0 ps
   * - hold in ``shift`` at FF, before and after its repair
     - not repaired
     - -62.0 ps, then +15.0 ps (340 delay cells)
   * - hold in ``capture`` at FF, before and after its repair
     - not repaired
     - +10.2 ps, then +15.0 ps (108 delay cells)
   * - hold buffers in ``func``
     - 5,916 (6.45% of cell area)
     - 4,310 (4.82%)
   * - worst clock transition at SS
     - 158.9 ps
     - 85.5 ps (``macro_clock_8/Y``)
   * - ``clk`` register arrivals at SS
     - 279 to 380 ps
     - 311 to 409 ps, mean 347 ps
   * - ``clk`` register arrivals at FF
     - 181 to 260 ps
     - 193 to 261 ps, mean 218 ps
   * - port registers from the mean (4,112 on ``clk``)
     - 34.8 ps at SS
     - -36.4 ps at SS, -25.0 ps at FF (75 moved to another leaf)
   * - bank macros ahead of their registers at SS
     - bank 0: 28 to 85 ps; bank 1: 64 to 93 ps behind
     - 29 to 79 ps (bank 0: 29 to 52; bank 1: 30 to 79)
   * - same at FF
     -
     - 22 to 53 ps
   * - retry macros (both clock gates) ahead at SS, FF
     -
     - 52 ps, 32 ps

The ``hclk`` tree (66 registers) spreads over 3.7 ps.
