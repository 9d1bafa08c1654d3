Run 26: the derivative's DRC on two further window draws
========================================================

Sign-off's ``drc`` check runs the deck on a draw of the die's 10 um
windows, 122 of 609 for the derivative, and ``--seed`` draws others. Run
25's sign-off read one draw. Run 26 read two more on the same GDS
(``build/msm_slice_compact/b_eco/final/``, run 24's database), in the
working build at commit 27bc7a4, side by side from 14:33 at two threads
each::

    signoff run signoff/msm_slice_compact.toml --only drc --seed 11 --out build/signoff/compact_drc_seed11 -j 2
    signoff run signoff/msm_slice_compact.toml --only drc --seed 12 --out build/signoff/compact_drc_seed12 -j 2

Both ran beside the clean checkout's release sign-off of run 27, so the
machine was loaded above its 15 cores; they took 4,128 s and 4,274 s.

Result
------

Each ended as ``--only`` runs do, with the one check passed::

    PASS  drc          3 of 3 items passed, 4128 s
            note: the deck ran on 122 of the die's 609 windows; --seed draws others
            note: 86283 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL msm_slice_compact (not signed off): 1 passed; ...

    PASS  drc          3 of 3 items passed, 4274 s
            note: the deck ran on 122 of the die's 609 windows; --seed draws others
            note: 92534 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - draw
     - windows read
     - markers in judged rules
     - stock-rule markers (rules)
   * - run 25's sign-off (no seed given)
     - 122 of 609
     - 0
     - 90,781 (17)
   * - ``--seed 11``
     - 122 of 609
     - 0
     - 86,283 (15)
   * - ``--seed 12``
     - 122 of 609
     - 0
     - 92,534 (17)

In both runs the GDS held every wire, via and pin of the database, and no
cell differed from it.

Which windows
-------------

The command names the number of windows, not which. Each window file was
placed on the 21 by 29 grid of windows by the median centre of its layers'
extents (leaving out layers wider or taller than 30 um), with a short
throw-away script outside the project. By that estimate the draws share
52 to 54 windows pairwise and cover about 234 distinct windows together,
under two fifths of the die; three windows fell on a neighbour's place, so
the figures are good to a few windows. The other windows, about 375, were
not checked by any run.

What it decided
---------------

* No judged DRC marker was found in any of the three draws on the
  derivative's final GDS.
* Three draws of a fifth each do not make a whole-die DRC: they overlap,
  and about three fifths of the die was never read. This stays a listed
  weakness of every level in ``doc/verification.rst`` and the README.
