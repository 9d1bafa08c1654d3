Run 30: further DRC draws on every level
========================================

Sign-off's ``drc`` check reads a draw of the die's 10 um windows (148 of
736 for A and B, 122 of 609 for the derivative), and ``--seed`` draws
others. Before this run A and B had been read on two draws (run 29) and
the derivative on three (run 26). Run 30 read ten more draws of A's and
of B's released GDS (``--seed 12`` to ``--seed 21``) and four more of the
derivative's (``--seed 13`` to ``--seed 16``), in the working build at
commit 381926b, three runs at a time at five threads each, from 00:40 to
05:14, with nothing else running. Each had its own ``--out``::

    signoff run signoff/msm_slice.toml --only drc --seed 12 --out build/signoff/msm_slice_drc_seed12 -j 5
    signoff run signoff/msm_slice_b.toml --only drc --seed 12 --out build/signoff/msm_slice_b_drc_seed12 -j 5
    signoff run signoff/msm_slice_compact.toml --only drc --seed 13 --out build/signoff/compact_drc_seed13 -j 5

and so on for the other seeds. Three runs together used at most 12.6 GB.

Result
------

Every run ended as ``--only`` runs do, with the one check passed, for
example::

    PASS  drc          3 of 3 items passed, 2356 s
            note: the deck ran on 148 of the die's 736 windows; --seed draws others
            note: 101984 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL msm_slice (not signed off): 1 passed; ...

No run found a marker in a judged rule, and in each the GDS held every
wire, via and pin of its database.

.. list-table::
   :header-rows: 1

   * - level
     - seeds
     - windows a draw
     - time a draw (s)
     - stock-rule markers a draw (17 rules)
   * - A
     - 12 to 21
     - 148 of 736
     - 1,820 to 2,359
     - 98,117 to 110,148
   * - B
     - 12 to 21
     - 148 of 736
     - 1,848 to 2,374
     - 98,128 to 109,769
   * - derivative
     - 13 to 16
     - 122 of 609
     - 1,688 to 1,817
     - 92,667 to 98,741

Which windows
-------------

The command gives the number of windows, not which. As in runs 26 and
29, each window file was placed on the grid of windows by the median
centre of its layers' extents (leaving out layers wider or taller than
30 um), and each grid window was classed by the share of it that the
macros of the final database cover, with short throw-away scripts outside
the project. The figures are estimates, good to a few windows.

.. list-table::
   :header-rows: 1

   * - level
     - draws in all
     - distinct windows read
     - windows at least half over macros, read
     - other windows, read
   * - A
     - 12 (sign-off's, ``--seed 11`` to ``21``)
     - about 404 of 736
     - 23 of 259
     - 381 of 477
   * - B
     - 12 (same seeds)
     - about 405 of 736
     - 23 of 259
     - 382 of 477
   * - derivative
     - 7 (sign-off's, ``--seed 11`` to ``16``)
     - about 321 of 609
     - 44 of 267
     - 277 of 342

The draw favours windows with standard cells. Windows that lie mostly
over the bank and retry macros, which hold the routing and the power
straps over them, are seldom drawn, so further seeds add few windows there.
The last draws of A each added about six windows.

What it decided
---------------

* No judged DRC marker was found in 12 draws on A's and on B's released
  GDS, nor in 7 on the derivative's.
* The draws together read a little over half of each die. Most windows
  over the macros (236 of 259 in A and B, 223 of 267 in the derivative)
  were never read, and further draws of the same kind would read few of
  them. Whole-die DRC stays a listed weakness of every
  level in ``doc/verification.rst`` and the README.
