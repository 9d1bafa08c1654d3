Run 39: the derivative's B stage, repeaters barred over the macros
==================================================================

``make THREADS=8 compact`` in the working build from 19:21, at commit
7c0e1bc (B script of commit 1b110dc): run 37's script, where a halfway
point over a macro or within 3 um of one gets no repeater. The earlier
stages are run 36's.

Round 1 matched run 36's first try exactly (1,244 cells changed, 84
upsized, 1 driver buffered, 2,134 nets routed again; +5.8 ps setup at
SS, +3.1 ps hold at FF, 70 pins over 110 ps after the route): the nine
loads that run 37 repeated in round 1 had their halfway points over bank
1's macros and got no repeater. In round 2 only ``place16784/A`` got a
repeater (``b_repeater_0``, behind ``wire33327``), whose halfway point lies
in the second pin channel; three other loads were refused one, their
halfway points being over bank 1. The reroute of 224 nets left no
routing marker, and four nets over the target taken far round were being
routed again alone at 22:33, when this record was last written. The
round's routed figures and the outcome of the stage are not known here.
