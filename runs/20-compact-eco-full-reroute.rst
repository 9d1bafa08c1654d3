Run 20: derivative's ECO with a reroute of the whole block
==========================================================

Run 20 (commit ca80b83) ran the derivative's ECO stage on run 16's route
database with one change: after each round's repair and legalisation,
every signal and clock net lost its wires, and the whole block was routed
globally and in detail again, as in the route stage
(``flow/msm_slice_compact/eco.tcl`` of that commit). The aim was to avoid
the stop on a pin without access point (DRT-1231) of runs 16 to 19, which
came on a net that the ECO had not touched, and the in-session retry that
could not start clean.

Round 1
-------

The repair was that of runs 16 to 19: 4 ECO clock buffers, 708 pins
repaired to 109.5 ps with 729 buffers in 640 nets and 86 resized cells,
11 hold buffers; 865 cells changed. The reroute of all 69,810 nets did not
stop and ended clean, on the route stage's course::

    route stage (run 16)  16,711  2,141  1,087  ...  15  0
    run 20, round 1       16,484  2,014  1,021  32  6  6  0   (40 min, 8 threads)

On the new extraction, though, the round came out worse than it went in
(``eco.rpt``, SS setup and transitions against the functional SDC's
150 ps, FF hold)::

    round 1 before func   setup +25.9  hold +11.8  slew_violations 33
    round 1 routed func   setup  +4.7  hold  -2.7  slew_violations 120

with 753 pins over 110 ps and the worst at 372.1 ps
(``u_writeback.write_data[774]_reg/D``). That pin's net, ``_12286_``,
joins two cells that neither moved nor changed, 28 um apart on one row
east of bank 0: the route stage wired it in 36.9 um, mostly on M6, and
the new route in 144.1 um, a third of it on M2 and M3. Other nets of the
same list grew from 36.6 to 191.4 um and from 30.2 to 80.2 um. The total
wire length stayed the same (955,551 um against 958,576 um).

Cause
-----

A new route of the whole block is as good as the route stage's but not
the same: in this crowded outline each full route leaves several hundred
nets with detours, and the ECO had repaired the route stage's, not the new
ones. A round that routes everything again therefore meets a new set of
slow nets, and the rounds cannot converge; round 2 found 415 pins over
109.5 ps to repair and was stopped in its reroute.

The same comparison settles the slow convergence that run 19's outside
session seemed to show: its reroute of the touched nets stood at 11,897
violations after the first pass and 8,664 a third into the second, the
same course as the full route here (16,484, then 12,266 a third into the
second pass, 2,014 at its end). A reroute of only the touched nets keeps
every other net's wires and its extracted delay, and it converges at the
route stage's pace once it does not stop.

Next
----

Run 21 routes only the touched nets again, as A's ECO does. When the
detailed route stops on a pin without access point, the session records
the pin's net and the routed nets at the pin's cell (a 3 um halo, and nets
whose pins span it) and ends; ``flow/msm_slice_compact/eco_openroad.sh``
starts the step again in a new session, which strips those nets as well
before its first detailed route, at most six sessions in all.
