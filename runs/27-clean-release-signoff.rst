Run 27: release sign-off of all three levels from a clean checkout
==================================================================

The clean clone in ``/var/cache/figurine-clean`` filled its own build
folder from empty: A's stages from synthesis on, B's stepping, and the
derivative's stages (runs 21, 23 and 24 record its rebuilds). At commit
06675a9, whose stage inputs are those of run 24's commit 9c3ea5b (the later
commits touch records, documents and one recipe line that no hash reads),
it ran::

    make THREADS=8 SIGNOFF_LEVELS=3 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--release signoff

from 14:26. Make hashed the inputs of every stage, rebuilt none, and
started the three levels' release runs side by side at five threads each.
A release run compares the main figures with ``runs/signoff.csv`` (rows of
runs 11, 12 and 25, all written by ``--record`` from the same databases)
and allows nothing open.

Databases
---------

The clone's final databases, DEF files and netlists of A
(``build/msm_slice/final/``) and B (``build/msm_slice_b/final/``) are byte
for byte those of the working build, on which the sign-off runs of runs 11
and 12 (release 1.0) wrote their rows; the release runs' ``record`` checks
find every recorded figure again. The derivative's final database equals
the working build's too (run 24's record).

B and the derivative
--------------------

Both release runs ended with SIGNOFF PASS, the derivative's at 16:09 and
B's at 16:21::

    SIGNOFF PASS msm_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS msm_slice_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each ``record`` check passed its 17 items: every figure of run 12's and run
25's rows was measured again within its tolerance (setup +19.5 ps and
+39.1 ps at SS, hold +5.0 ps and +2.06 ps at FF, dies 69,707 and 59,850
um2). ``lock`` is not applicable in a clone, which has no locked files to
compare with; the working build's runs pass it. The derivative's worst pin
is again ``wire33481/A`` at 98.47 ps at SS; B's is ``wire35331/A`` at
109.7 ps, as released.

The own checks of both levels passed (status 0): all 16 chains shift,
reset from X, clock pins within 110 ps at every corner and mode, SLVT and
hold-buffer shares, utilisation, the M7 reserve, and for B the 24 macros
and 11,133 flops, latches and clock gates at A's master, place and
orientation.

A
-

A's release run did not finish. At 14:33, a minute after it started, run
26's two DRC runs were started in the working build beside the three
sign-off runs, and at 14:34 the kernel's out-of-memory killer ended A's
sign-off process (8.5 GB resident); its log ends in ``Killed`` and its
status was 137. The cause is the load put on the machine, five sign-off
runs on 47 GB, not the design. A's own checks in that make still ran and
passed.

A's level alone was started again in the same clone at 16:04, with the same
recipe that ``make signoff`` runs for it::

    make THREADS=8 signoff-level LEVEL=a SIGNOFF_FLAGS=--release SIGNOFF_THREADS=5

Removing A's status files at its start left the first make's closing test
without them, and that make ended at 16:30 with an error, as it had to
after the kill. Its result is in the section below.

Result of A's run
-----------------

A's release run ended at 18:07 with::

    SIGNOFF PASS msm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ``record`` check found all 17 figures of run 11's row again (setup
+59.8 ps at SS, hold +12.0 ps at FF, die 69,707 um2). A's own checks then
passed, and the make ended with status 0 at 18:25. The closing test of
``make signoff``, that all six status files of the three levels read 0,
was then run by hand in the clone, and held.

What it decided
---------------

* B and the derivative pass sign-off in release mode from a clean
  checkout, with every own check, and their figures equal the recorded
  ones.
* All three levels pass sign-off in release mode from a clean checkout,
  with every own check, and A's and B's databases equal release 1.0's.
  They did so in one ``make signoff`` for B and the derivative and in a
  second make of the same recipe for A, not in a single ``make signoff``.
* Sign-off runs of this size are not started beside other large runs:
  three release runs at five threads each take the machine's memory.
