Runs 17 and 18: derivative's ECO after the stop on a pin without access
=======================================================================

Run 17 (commit 914c8e4) ran the derivative's ECO stage again on run 16's
route database with two changes of its own (``flow/msm_slice_compact/eco.tcl``):
new and resized cells legalised a site clear of their neighbours, and the
legalised database kept before the reroute. The repair was the same as in
run 16, and the detailed route stopped again on the same pin::

    [ERROR DRT-1231] Pin head_slot\[87\]_reg/SI does not have access point

The kept database shows why the padding could not help: no cell next to
``head_slot[87]_reg`` is new or resized, and its neighbours stand where
the route stage put them. The pin's net, ``_02679_``, runs from
``head_slot[93]_reg``, which abuts it, to three gates; the reason that its
access point is lost in the ECO's route and not in the route stage was not
found. The run was stopped in the flow's retry, which would have repeated
run 16's second attempt.

Run 18 (commit 2581df7) keeps both changes and, after such a stop, strips
the pin's net and runs the global route again before the next detailed
route, so that the retry does not work from the first attempt's guides.

Run 18 stopped on the same pin in its first attempt. Its second attempt,
after a new global route, followed run 16's course (6,957 violations at
half of its first pass, 9,275 at 60%) and was stopped there. A fresh
global route alone does not help.

Run 19 (commit d685702) replaces the shared reroute for the derivative.
After a stop it strips again every net of the attempt, adds the stopped
pin's net and the 60 routed nets whose pins span the stopped pin's cell,
and routes them globally and in detail once more, at most four times.

Run 19 stopped on the same pin in its first attempt, stripped 1,632 nets
and routed them globally again, and its second attempt began where the
first had stopped::

    first attempt   Completing 40% with 3418 violations.
                    [ERROR DRT-1231] Pin head_slot\[87\]_reg/SI does not have access point
    second attempt  Completing 10% with 3418 violations.
                    Completing 30% with 7110 violations.

The router keeps its state from one call to the next within a session, so
no retry in the same session starts clean, whatever is stripped; that
explains runs 16, 18 and 19 alike. It was stopped there. Comparing the
kept legalised database with the route stage's shows that the stopped net,
``_02679_``, is not one of the 1,572 nets that the ECO touched: none of
its five pins is on one of the 848 new, resized or moved cells. The stop
is on an untouched net, as the tool notes on this kit describe, and a
retry must run in a session of its own, or the first attempt must not
meet the stop.

A session outside the flow then took run 19's kept legalised database,
stripped the 1,572 touched nets and the 60 routed nets whose pins span
``head_slot[87]_reg`` before the first detailed route, and routed them
globally and in detail. It passed the point of the stop without DRT-1231,
so stripping the nets at that pin before the first attempt avoids it. Its
first pass ended at 11,897 violations, and its second stood at 8,664 a
third of the way through when this record was written (A's ECO in run 11:
842 after the first pass, 27 after the second; the derivative's route
stage: 16,711, then 2,141). The reroute of the touched nets in the
derivative's crowded logic band converges slowly at best; whether it ends
clean was not seen.

Next
----

* Run the derivative's reroute so that it cannot meet the stop in its
  first attempt, or retry in a session of its own from the kept database.
* Find why the touched nets route so much worse than A's did: the 729
  buffers of the transition repair (708 pins over 109.5 ps after the route
  stage) land in the logic band, which run 15 placed at 39% of its free
  area with the pin channels beside bank 0 at 21%. Fewer ECO changes
  (repairing to the ECO's targets before the detailed route) or more room
  in that band are the two ways to try.
