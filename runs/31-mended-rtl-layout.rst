Run 31: A and the derivative laid out again from the mended RTL
===============================================================

The RTL of commit da3cd8e takes no AHB-Lite transfer while ``hresetn`` is
low, lowers ``core_active`` and ``start_ack`` one cycle after
``core_in_reset`` rises, and holds the counters and error bits through a
core reset (``doc/spec.rst``, "RTL freeze"). The clk-to-hclk level
crossings are bounded to 500 ps. The build folder was empty, so every
stage ran from synthesis, at 8 threads, A's flow and the derivative's side
by side from 17:57.

Function checks
---------------

``signoff run signoff/msm_slice.toml --only lock,design,bench,coverage,mutants``
on the mended RTL and bench passed every check:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - bench, ten runs
     - pass, 6.5 s of simulation, 994 updates per kcycle
   * - lines, branches
     - 99.1% (460 of 464), 98.9% (179 of 181)
   * - mutants, all modules and control
     - 29 of 30 and 18 of 20, the three survivors of runs 11 and 12

On the RTL of commit 9796f2a the bench's ``fabric_reset`` and
``core_reset`` runs and the crossing bench fail, each on its new case.

A
-

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 47,165 cells (47,212 before), 11,132 flops
   * - placement
     - +74.5 ps setup with ideal clocks
   * - clock tree and repair
     - -1.1 ps setup, +10.5 ps hold at FF; the three level crossings
       read 122 to 304 ps against their 500 ps bound
   * - global and detailed route
     - no overflow, no marker; +27.3 ps setup, -8.4 ps hold at FF, 1,398
       pins over 110 ps, clock pins up to 134.9 ps
   * - ECO stage, two rounds
     - +15.7 ps setup, +2.9 ps hold at FF, no marker, 23 pins over
       110 ps; clock pins up to 120.8 ps at ``eco_clock_4/A``

Two faults of the flow showed:

* The floorplan check failed on the placement: 11 of the 2,563
  adder-port registers (``adder_req_bucket[342]`` and others) stand 1.3 um
  west of the 25 um port strip. The strip's region holds them only in
  global placement, and the legaliser, which runs after the region is
  released, pushed the ones on its west edge out. CI's ``check_floorplan``
  fails on the same placement.
* The ECO stage ended with a clock pin at 120.8 ps. The leaf net
  ``clknet_6_5__leaf_clk`` runs 92 um from its driver at the datapath
  channel to two loads 31 um apart below bank 1. Each round split it into
  halves behind buffers beside the loads, which left the long wire from
  the driver, and the rounds stop on hold and transition misses alone, so
  no third round followed.

A's sign-off
------------

``make signoff-level LEVEL=a SIGNOFF_FLAGS=--record SIGNOFF_THREADS=5``
judged A's final database of this run from 21:42::

    SIGNOFF PASS msm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +15.7 ps and hold +2.9 ps, 228.9 mW, die 69,724 um2, 47,165
synthesis cells, and ``crossings``, ``gatesim`` (20 runs), ``lvs`` and
``rtl`` passing on the mended RTL. Its figures were written to
``runs/signoff.csv`` and not committed, because the flow that built this
database is no longer the project's. Of the own checks, the 16 chains
shift, the reset from X, the SLVT and hold-buffer shares, the utilisation
(49.28%) and the M7 reserve pass, and the clock check fails::

    SS func: 13250 clock pins, worst 120.8 ps at eco_clock_4/A (limit 110 ps)
    FAIL: 2 clock pins over 110.0 ps at SS in func

The derivative
--------------

Placement, clock tree and route ran beside A: no overflow and no marker
after detailed routing, -6.7 ps of setup and +6.7 ps of hold at FF on the
route's extraction, 1,691 pins over 110 ps. Its ECO stage was stopped at
20:55 in its first round, when it and A's ECO stage held 17 GB each and
the CI clone's placement was starting beside them.

What it decided
---------------

* The mended RTL passes sign-off's function checks with the earlier
  coverage and mutant figures, and lays out on A's floorplan with setup
  and hold met on the flow's extraction.
* The placement keeps the port registers 2 um inside the strip in global
  placement (``strip_margin`` in ``flow/msm_slice/setup.tcl``). The ECO
  stage buffers a clock net half way to its loads when the driver stands
  farther from them than they spread, and counts clock pins over 110 ps as
  misses (``flow/msm_slice/eco.tcl``). Run 32 lays A out with both.

Run 32, A's flow at commit 7e85808 in a clone of its own, reached its ECO
stage at the end of the session: the first round found three misses (one
functional, two in the test modes) and split ``clknet_6_4__leaf_clk``
(195.7 ps, 7 loads); the second routed with +1.8 ps setup and +12.1 ps
hold at FF on the functional extraction. Its stage had not ended, and no
level of the mended RTL had been signed off, when the session closed.
