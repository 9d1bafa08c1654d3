Run 32: A laid out again with the strip margin and the clock-net ECO
====================================================================

A's flow ran from synthesis in a clone of commit 7e85808 with a build
folder of its own, at 8 threads, from 21:25. It is run 31's flow with the
two mends of that commit: the port-strip region stops 2 um inside the
strip, and the ECO stage buffers a clock net half way to its loads when its
driver stands farther from them than they spread, and counts clock pins
over 110 ps as misses.

.. list-table::
   :header-rows: 1

   * - stage
     - run 31
     - run 32
   * - placement, setup with ideal clocks
     - +74.5 ps
     - +79.9 ps
   * - port registers outside the strip (floorplan check)
     - 11 (fail)
     - 0 (pass)
   * - ECO rounds, misses after each
     - 2: 4 and 9, then 0
     - 2: 1 and 2, then 0
   * - setup at SS, ECO stage's extraction
     - +15.7 ps
     - +1.8 ps
   * - hold at FF
     - +2.9 ps
     - +12.1 ps
   * - clock pins, worst at SS
     - 120.8 ps at ``eco_clock_4/A``
     - 95.1 ps at ``macro_relay_11_b/A``
   * - hold buffers
     - 5.87% of cell area
     - 5.05%
   * - routing markers
     - 0
     - 0

In the first round the ECO stage split ``clknet_6_4__leaf_clk`` (195.7 ps,
7 loads), and its round report counted the clock pins still over 110 ps,
so the second round ran. The own clock check (``make check-clock-slew``)
on the final database read at most 95.1 ps at SS and passed at SS, TT
and FF in every mode.

Not run: the sign-off of this database, the rest of the own checks, B's
stepping on it and the derivative's stages after placement. The derivative's
placement under the same flow passes its floorplan check (+76.8 ps at
placement).
