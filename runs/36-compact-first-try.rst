Run 36: the compact derivative of the mended RTL, first try of its stages
=========================================================================

``make THREADS=8 compact`` in the working build, from 04:21, at commit
57c62e6, on the mended RTL's synthesis netlist and the derivative's
placement of run 32.

Stages
------

Figures from each stage's ``figures.rpt`` and ``timing.rpt``, on the
flow's own extraction or estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - pins over 110 ps
     - notes
   * - clock tree (631 s)
     - +16.0 ps
     - +11.7 ps
     - 465
     - clock pins at most 94.1 ps; ``clk`` latency spread 95.8 ps at SS
   * - route (6,385 s)
     - +28.5 ps
     - -0.0 ps (7 endpoints under 5 ps)
     - 1,593
     - 0 routing markers; a macro clock relay at 161.7 ps
   * - ECO (2,391 s, 2 rounds)
     - +6.2 ps
     - +12.0 ps
     - 65 (no transition miss under the level's own constraints)
     - clock pins at most 91.6 ps; 5,288 hold buffers, 5.68% of cell area;
       utilisation 59.14%

The A-level ECO's two rounds changed 927 and 109 cells (10 clock
buffers in round 1) and left no miss.

B stepping
----------

From 08:06, through ``flow/msm_slice_compact/b_eco.tcl``, in up to five
rounds. ``build/msm_slice_compact/b_eco/eco/eco.rpt``:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - setup at SS, routed
     - hold at FF, routed
     - pins over 110 ps, routed
   * - 1
     - 1,244 (84 upsized, 1 driver buffered), 2,134 nets
     - +5.8 ps
     - +3.1 ps
     - 70
   * - 2
     - 122 (39 upsized), 222 nets
     - +8.9 ps
     - +3.1 ps
     - 11
   * - 3
     - 21 (14 upsized), 37 nets
     - -3.0 ps
     - +3.1 ps
     - 1
   * - 4
     - 2, 4 nets
     - +29.4 ps
     - +3.1 ps
     - 1

The session ended in round 4's check step, so the run stopped there.
The pin left in rounds 3 and 4 was the same::

    place16784/A                          110.00  131.17  -21.17 (VIOLATED)

Read on round 4's database: ``place16784`` (BUFx3) is driven by
``wire33327``, a BUFx24 at x = 25.8 um in the first pin channel, over an
86 um wire to x = 111.9 um in the third, across bank 0. The drive ladder
had taken the driver to its top, and the repair, on its own estimate,
found the net within the target and added no repeater, so no further
round could change the pin.

A probe of a fifth round on round 4's database, in a scratch folder with
four threads, then stopped in the func step's second repair_design::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place14830/Y' and net 'net14830' at grid (72105, 131955): found route
    to 1 pins, expected 14

``net14830`` is routed (123 wire paths over its 15 pins); the repair's
tree from the net's global route reached one load of 14. Rounds 1 to 4
had not met this stop. The session reads the extraction over the
placement estimate, and the first repair_design of the step passed; the
second, after hold repair and legalisation, took its trees from the
global route. Two more probes on the same database: with each net so
named set dont_touch and the repair run again, it stopped on ten more
nets in turn (``_28321_``, ``net18433`` and others, of 3 to 27 loads);
with the estimate's source set to placement again
(``est::set_parasitics_src placement``), the repair passed.

Fixes in ``flow/msm_slice_compact/b_eco.tcl`` (commit b5ed9b4), the
derivative's B stage only (A's and B's stages and the derivative's own
ECO are unchanged):

* After the drive ladder, a load pin still over the target whose driver
  is at the top of its ladder gets a repeater (BUFx12f) halfway between
  the driver and itself, which drives that load alone.
* A repair (repair_design, repair_timing) that stops with RSZ-0074 runs
  again on the placement estimate, at most three times in a session.

The second try, from the start of the B stage, is run 37.
