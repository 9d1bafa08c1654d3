Run 29: A's and B's DRC on a second window draw
===============================================

Sign-off's ``drc`` check runs the deck on a draw of the die's 10 um
windows, 148 of 736 for A and B, and ``--seed`` draws others. The release
runs (runs 11, 12, 13, 27 and 28) read one draw. Run 29 read a second on
the released GDS files (``build/msm_slice/final/`` and
``build/msm_slice_b/final/``, equal to release 1.0's) in the working build
at commit d80c5e4, side by side from 23:31 at six threads each, with
nothing else running::

    signoff run signoff/msm_slice.toml --only drc --seed 11 --out build/signoff/msm_slice_drc_seed11 -j 6
    signoff run signoff/msm_slice_b.toml --only drc --seed 11 --out build/signoff/msm_slice_b_drc_seed11 -j 6

Result
------

Each ended as ``--only`` runs do, with the one check passed, after 2,226 s
(A) and 2,224 s (B)::

    PASS  drc          3 of 3 items passed, 2226 s
            note: the deck ran on 148 of the die's 736 windows; --seed draws others
            note: 108758 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL msm_slice (not signed off): 1 passed; ...

    PASS  drc          3 of 3 items passed, 2224 s
            note: the deck ran on 148 of the die's 736 windows; --seed draws others
            note: 108320 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL msm_slice_b (not signed off): 1 passed; ...

No marker lies in a judged rule in either draw.

Which windows
-------------

As in run 26, each window file was placed on the 23 by 32 grid of windows
by the median centre of its layers' extents (leaving out layers wider or
taller than 30 um), with a short throw-away script outside the project,
for these two draws and for run 28's release draws of A and B. By that
estimate A and B are drawn on the same windows for the same seed (146 and
143 windows in common, the rest within the estimate's error), and the
sign-off's draw and ``--seed 11`` share 69 windows: the draw is not
uniform over the die. Together the two draws read about 224 distinct
windows of each die, under a third; the other windows, about 512, were not
checked by any run.

What it decided
---------------

* No judged DRC marker was found in a second draw on A's and B's released
  GDS.
* Two draws cover under a third of A's and B's die. Whole-die DRC stays a
  listed weakness of every level.
