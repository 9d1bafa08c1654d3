Run 37: the derivative's B stage again, with repeaters halfway
===============================================================

``make THREADS=8 compact`` in the working build from 15:28, with run 36's
databases up to the derivative's final one (their stage hashes were
unchanged) and the B stage started again from its first step. The B
script, ``flow/msm_slice_compact/b_eco.tcl``, was that of commit b5ed9b4:
a load still over the target behind a driver at the top of its ladder
gets a BUFx12f halfway between them (``runs/36-compact-first-try.rst``).
The run started from the same file with another guard against RSZ-0074,
which set each net that such a stop names dont_touch; at 17:06, between
the sessions of round 2, that guard was replaced by the one of b5ed9b4,
which repairs again on the placement estimate. No session of the run
met RSZ-0074, so neither guard acted, and the rounds are those that
b5ed9b4 gives.

``build/msm_slice_compact/b_eco/eco/eco.rpt``:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - repeaters
     - setup at SS, routed
     - hold at FF, routed
     - pins over 110 ps, routed
   * - 1
     - 1,253 (84 upsized, 1 driver buffered), 2,143 nets
     - 9
     - -17.4 ps
     - +3.1 ps
     - 84
   * - 2
     - 145 (44 upsized), 257 nets
     - 6
     - -53.3 ps
     - +3.1 ps
     - 6
   * - 3
     - 35 nets routed again
     - 1
     - not reached
     - not reached
     - not reached

Against run 36's first try (70, 11, 1 pins over 110 ps and +5.8, +8.9,
-3.0 ps of setup after rounds 1 to 3), the repeaters took the pin count
no lower and the setup slack far lower. The worst path after round 2,
from ``u_bank_array.read_bank_reg`` to ``adder_req_bucket[196]_reg``,
ran through a chain of repeaters, read on round 2's database:

* ``wire27258`` (BUFx24, x = 67.9 um) drove ``wire27257`` (x = 112.1 um),
  44 um across bank 0. The halfway point, x = 90 um, lies over the bank,
  and legalisation put ``b_repeater_13`` at x = 71.8 um, 4 um from the
  driver. Its net to ``wire27257`` routed 98.1 um for 40 um between its
  pins.
* ``b_repeater_3`` (round 1) and ``b_repeater_10`` (round 2) repeated the
  next hop in the same way; the net of ``b_repeater_10`` routed 95.1 um
  for 39 um.

The stage delays on that path were 89.3 ps (``wire27257/Y``) and 76.7 ps
(``b_repeater_3/Y``). The nets were not taken as far round by the stage,
since only nets at pins over the target before the reroute are tested for
that. Round 2's report gave ``place16784`` a repeater too
(``b_repeater_12``), whose halfway point lies in the second pin channel.

Round 3's repair left no pin over the limit and +6.4 ps of setup on its
estimate. Its reroute of 35 nets left one routing marker, and the nets at
it, ``u_writeback.write_data[542]`` alone, were routed again with every
other wire in place; that route ended with two markers, both of the same
net against the macro ``u_bank_array.gen_bank[1].gen_slice[4].u_sram``::

    violation type: Metal Spacing
        bbox = (109.8160, 84.3120) - (109.8310, 84.3300) on Layer M2
    violation type: Metal Spacing
        bbox = (109.8160, 85.4640) - (109.8310, 85.4820) on Layer M2

The net runs from ``_42537_`` (y = 100.2 um) down the macro's east edge
to ``wire37435`` (y = 69.1 um). A marker left after that route stops the
session, and the make stopped at 19:15 with::

    Error: run.tcl, 55 detailed route left 2 markers after routing the nets at them again

Change after the run (``flow/msm_slice_compact/b_eco.tcl``): a halfway
point over a macro, or within 3 um of one, gets no repeater.
