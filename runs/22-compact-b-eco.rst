Run 22: B's ECO on the derivative
=================================

Run 22 runs B's ECO script, ``eco/msm_slice_b.tcl``, on run 21's final
database under the derivative's ECO constraints
(``flow/msm_slice_compact/constraints/``: B's SDCs with every net held to
100 ps, which with the script's 5% margin repairs to 95 ps, and 10 ps of
hold uncertainty), in ``build/msm_slice_compact/b_eco/``, with the
derivative's reroute of run 21 and its new session after a stop. It
followed run 21 in the same make (commit 5f17af9).

Round 1
-------

The test modes needed no hold repair (+3.5 ps and +4.7 ps at FF under
10 ps of uncertainty). The functional session found 1,767 pins over
100 ps, repaired them and setup (1,311 cells changed, 86 upsized by the
script's drive ladders, 2,687 nets routed again, the largest move
20.0 um), and reached::

    round 1 before func   setup -1.1   hold +7.0   slew_violations 1767
    round 1 repaired func setup +12.9  hold +4.0   slew_violations 2

The first session's detailed route stopped in its third pass (12,771,
then 457 violations) on another scan pin::

    [ERROR DRT-1231] Pin u_ingest.slot_point\[0\]\[207\]_reg/SI does not have access point

and recorded 451 nets there. The second session repeated the repair,
stripped those nets too, and routed clean in 36 minutes on 8 threads
(14,785 violations after the first pass, then down to 0). On the new
extraction::

    round 1 routed func   setup +16.3  hold +3.6   slew_violations 197

so 197 pins stayed over 100 ps (the worst, ``wire27632/A``, at 120.3 ps)
for round 2.

Round 2
-------

Round 2 changed 245 cells (46 upsized) and routed 427 nets again, without
a stop this time, and left 10 pins over 100 ps in ``func`` (20 in the two
test modes together)::

    round 2 repaired func setup +16.3  hold +3.6   slew_violations 10
    round 2 routed func   setup +17.7  hold +3.7   slew_violations 10

The repair itself had left 10 pins over on its estimate. A timing session
outside the flow, on round 2's database and extraction at SS under the
derivative's functional SDC, lists them::

    wire27632/A        150.5 ps     wire37156/A  108.1 ps
    wire26667/A        143.1 ps     wire37157/Y  107.9 ps
    wire37147/A        118.5 ps     wire35633/A  103.8 ps
    wire37148/Y        118.4 ps     load_slew35634/Y, place22421/A  103.7 ps
                                    place16334/A 102.2 ps

The two worst are hops of the repair's own buffer chains across bank 1:
``wire27633`` (BUFx24 at x = 67.4 um) drives ``wire27632`` (x = 112.9 um)
on a net of 45 um between their places, and ``wire26668`` (BUFx24, x =
70.8 um) drives ``wire26667`` (x = 119.1 um), 48 um apart. Both buffers
stand in the pin channels on either side of a bank macro, so no buffer can
go between them, and both drivers are already the largest buffer. Their
routes detour: 112.4 um, of it 68.4 um on M2 and M3 and 3.5 um on M5, and
151.6 um, 44.9 um of it on M2 and M3. A route straight over the macro on
M5 or M6 would be about 45 um. Upsizing and more buffers cannot mend
these pins; the cause is the router's path over the bank.

Both hops come from the route stage's repair (run 16), where the drivers
were BUFx6f and the nets already ran 114.8 and 113.6 um, but two thirds of
it on M5 and M6 (76.4 and 59.9 um) and 32.5 and 34.6 um on M2 and M3. B's
drive ladder took both drivers to BUFx24, and legalisation moved them by
1 to 2 um; each change routed the net again, and the new routes keep to
the low layers, whose resistance outweighs the stronger driver. The first
pin read 120.3 ps after round 1 and 150.5 ps after round 2.

Round 3 and the stop
--------------------

Round 3 changed 19 cells and routed 34 nets again (no stop), and left 7
pins over 100 ps in ``func``::

    round 3 repaired func setup +17.7  hold +3.7   slew_violations 2
    round 3 routed func   setup +17.3  hold +3.7   slew_violations 7

and the make rule ended the stage as it must after three rounds::

    B STOP misses remain after 3 rounds, see build/msm_slice_compact/b_eco/eco/eco.rpt

The rule removed the stage's database; a copy of round 3's database and
extraction, taken before the check step, was kept outside the project
for reading. On it, at SS under the functional SDC::

    wire27632/A   150.5 ps     wire37137/Y   119.3 ps
    wire26667/A   143.1 ps     _42962_/A, u_adder_port.result_bucket[915]_reg/SI,
    wire37136/A   119.4 ps     u_writeback.write_data[920]_reg/QN   104.7 to 104.8 ps

Three pins (four with the driver pin ``wire37137/Y``) stand over the
derivative's 110 ps limit and the rest within it, but the issue's margin
of 3 ps at every pin asks for at most 107 ps on sign-off's extraction,
which run 21 showed to read as the flow's does. Setup (+17.3 ps) and
hold (+3.7 ps at FF under 10 ps of uncertainty) are met on the flow's
extraction.

Next
----

* The two hops across bank 1 need a route over the macro, not a repair:
  their drivers are the largest buffer and nothing can stand between
  them. Candidates, to be tried on the kept round 2 or 3 database before
  another full run: routing such nets first (strip them alone and route
  them globally before the others are stripped), or keeping the repair's
  drive ladder off nets whose miss is the wire's and not the driver's,
  since the upsize only rerouted the net onto the low layers.
* ``wire37137/Y`` to ``wire37136/A`` (119.4 ps) came with round 3 and has
  not been read yet. In round 2 a like pair, ``wire37148`` (a delay cell,
  HB1xp67) driving ``wire37147`` (BUFx2) 22 um away over 25.1 um of wire,
  read 118.5 ps: there the driver is the weak part.
* Until then B's ECO on the derivative stops after round 3, and with it
  ``make compact`` and ``make signoff``.
