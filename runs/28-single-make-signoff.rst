Run 28: one make signoff of all three levels from a clean checkout
==================================================================

Run 27 gave SIGNOFF PASS in release mode on all three levels from a clean
checkout, but A's pass came from a second make after the first was killed
for memory. Run 28 repeats the whole ``make signoff`` in the same clean
clone (``/var/cache/figurine-clean``), moved to commit bf0e0f7, with
nothing else running on the machine. The commits after run 27's 06675a9
touch only records, documents and the README, which no stage hash reads,
so every stage's content hash is unchanged and the databases are run 27's.

First attempt: three levels at a time
-------------------------------------

From 18:50 the clone ran::

    make THREADS=8 SIGNOFF_LEVELS=3 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--release signoff

Make rebuilt no stage and started the three release runs side by side at
five threads each, as in run 27, but this time alone on the machine. The
machine's used memory, sampled each minute by ``free -m``, rose from
16,908 MiB at 18:51 to 47,901 MiB of 48,327 MiB at 19:02, with 426 MiB
available. At 19:03 the kernel's out-of-memory killer ended B's
sign-off process (12.4 GiB resident); B's log ends in ``Killed`` after its ``crossings`` check, and
its status was not 0. Each sign-off process holds the design itself (A's
8.1 GiB and the derivative's 6.9 GiB resident an hour in, B's 12.4 GiB
when it was killed) and starts timing sessions of about 1.8 GiB each, up
to its thread count.

B's own checks in that make still ran and passed (16 chains shift, reset
from X, clock pins within 110 ps in every mode and corner, SLVT and
hold-buffer shares, utilisation, the M7 reserve, 24 macros and 11,133 flops, latches
and clock gates at A's places). The make could no longer pass, so it was
stopped at 19:50, an hour in, with A's and the derivative's runs
unfinished.

So run 27's kill was not caused by the two DRC runs alone: three release
runs at five threads each reach the machine's memory on their own, and
which one the kernel ends depends on timing. The recipe's default,
``SIGNOFF_LEVELS = 2`` (``mk/signoff.mk``), judges two levels at a time
for this reason, and run 13 passed with it.

Second attempt: two levels at a time
------------------------------------

From 19:50 the clone ran the recipe's default of two levels at a time::

    make THREADS=8 SIGNOFF_LEVELS=2 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--release signoff

Make started A's and B's release runs first; the derivative's follows when
one of them ends.
Used memory peaked at 33,753 MiB (19:58) with the two runs side by side.

A and B
-------

Both release runs ended with SIGNOFF PASS, B's at 21:27 and A's at
21:31::

    SIGNOFF PASS msm_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS msm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each ``record`` check passed its 17 items, every figure of run 11's and
run 12's rows being found again: setup +59.8 ps (A) and +19.5 ps (B) at
SS, hold +12.0 ps and +5.0 ps at FF, die 69,707 um2, 994 updates per
kcycle. The own checks of both levels passed (status 0, B's at 21:45 and
A's at 21:49): all 16 chains shift, reset from X, clock pins within
110 ps in every mode and corner, SLVT and hold-buffer shares,
utilisation, the M7 reserve, and for B the 24 macros and 11,133 flops,
latches and clock gates at A's master, place and orientation.

The derivative
--------------

The derivative's release run started at 21:45, when B's level ended.
Its release run ended at 23:13 with::

    SIGNOFF PASS msm_slice_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed its 17 items, every figure of run 25's row
being found again: setup +39.1 ps at SS, hold +2.06 ps at FF, die
59,850 um2 (core 57,726 um2), 994 updates per kcycle. Its DRC read 122 of
the die's 609 windows, the draw of run 25, with no marker in a judged
rule. Its own checks passed at 23:24: all 16 chains shift, reset from X,
clock pins within 110 ps in every mode and corner, SLVT and hold-buffer
shares, utilisation, and the M7 reserve.

Result
------

The make ended at 23:25 with status 0, after 3 h 35 min: its closing test,
that all six status files of the three levels (sign-off and own checks)
read 0, held. In the minute samples, the used memory stayed at or under 33,753 MiB
throughout.

After the make, the clone's final databases of all three levels, and A's
and B's final DEF files and netlists, were compared with the working
build's with ``md5sum``, and are byte for byte equal; the working build's
A and B databases are those of release 1.0 (runs 11 and 12), and the
derivative's is run 24's. The clone's checkout had no local change.

``lock`` is not applicable in a clone, which has no locked files to
compare with; the working build's runs pass it (runs 11, 12 and 25).

What it decided
---------------

* One ``make signoff`` with ``--release`` from a clean checkout, commit
  bf0e0f7, gives SIGNOFF PASS on ``msm_slice``, ``msm_slice_b`` and
  ``msm_slice_compact``, with every own check of every level passing and
  every recorded figure found again. Its stages were built from an empty
  folder by earlier makes in the same clone (run 27's record says which)
  and kept through the content-hashed build folder, so this make rebuilt
  none.
* Three release runs at five threads each do not fit in the machine's
  memory; two at a time, the recipe's default, peaked at 33.8 GB.
