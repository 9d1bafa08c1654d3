Run 25: the derivative's first sign-off, with ``--record``
==========================================================

Run 24 left the derivative's final database in
``build/msm_slice_compact/b_eco/final/``. Run 25 is
``make signoff-level LEVEL=compact SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=14`` in the working build at commit 59de331, from 08:51 to
10:20, with the fill and GDS stages up to date. It ran the sign-off command
on that database and then every own check of the level.

Result
------

The last line of ``build/signoff/msm_slice_compact.log``::

    SIGNOFF PASS msm_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote the level's 15 rows of
``runs/signoff.csv`` (committed in c414c49) instead of comparing with
them. The others, in the command's words: ``frozen`` "the configuration
freezes nothing" (the derivative is no ECO of another level), ``antenna``
"the kit has no antenna rules", ``rebuilt`` "no [[rebuilt]] view is
listed", ``levels`` "no macro is a hardened block with a gds and no
netlist", ``faults`` "no [[fault]] is listed for this run".

Figures, from ``report.json`` of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 207.36 by 288.63 um, 59,850.3 um2 (goal at most 60,000)
   * - core
     - 203.04 by 284.31 um, 57,726.3 um2
   * - utilisation, final
     - 59.43% (standard cells, taps and macros over the core)
   * - setup slack
     - +39.1 ps at SS in ``func`` (``u_ingest.last_scalar_reg`` to
       ``u_ingest.scalars_left[7]_reg/D``); +681.6 ps in ``shift`` and
       ``capture``
   * - hold slack
     - +2.06 ps at FF, +10.1 ps at TT, +23.6 ps at SS, in every mode
       (``u_adder_port.result_bucket[614]_reg`` to
       ``result_bucket[644]_reg/SI``)
   * - worst pin transition
     - 98.47 ps at SS (``wire33481/A``), 91.51 ps at TT
       (``wire32903/A``), 89.61 ps at FF (``_55307_/B``), the same in
       every mode; at most 110 ps, 11.5 ps to spare at SS
   * - worst capacitance
     - 6.50 fF at SS (``_71423_/Y``; at most 23.04 fF)
   * - clock arrival, ``clk`` (SS / TT / FF)
     - 304.7 / 234.9 / 195.8 ps; ``hclk`` 90.1 / 65.1 / 50.9 ps
   * - clock skew, port skew
     - 124.7 ps; 88.0 ps at port registers in ``shift`` at SS (at most
       500), 21.8 ps in ``func`` at SS (at most 50)
   * - power on the workload at TT
     - 228.95 mW, 177.1 mW of it the macros' estimate
   * - static IR drop
     - 1.29% on VDD (9.03 mV), 1.10% on VSS (7.72 mV); at most 3%
   * - routing
     - 0 violations, 0 opens, 0 shorts, 947,857 um of wire
   * - DRC
     - 0 markers in a judged rule on the 122 of the die's 609 windows of
       10 um that the deck read; the other 487 were not checked; 90,781
       markers of the 17 rules that stock blocks also break, not judged
   * - LVS
     - clean (0 opens of 72,014 nets, 0 shorts, 3,464 ports labelled)
   * - bench, mutants
     - 994 updates per kcycle; 29 of 30 mutants caught (96.7%), 18 of 20
       control mutants (90%)

The worst transition figures are the sign-off command's electrical check
on its own extraction, which reports only the worst pin of each mode and
corner. A probe outside the project (OpenROAD on sign-off's copy of the
final database with its SS SPEF, its SS Liberty files and B's functional
SDC, run on 2026-12-28) listed the highest pin transitions; its first pin
and figure are sign-off's. The ten worst at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - pin
     - transition (ps)
   * - ``wire33481/A``
     - 98.47
   * - ``place15847/A``
     - 98.07
   * - ``wire32903/A``
     - 98.04
   * - ``_62119_/B``
     - 98.00
   * - ``wire32912/A``
     - 96.74
   * - ``place15413/A``
     - 96.73
   * - ``place16249/A``
     - 95.88
   * - ``place15907/A``
     - 95.81
   * - ``place20662/A``
     - 95.52
   * - ``_69284_/A``
     - 94.94

Every pin keeps at least 11.5 ps under 110 ps; the next pins lie at about
94.9 ps. The TT and FF corners were not listed this way.

Own checks
----------

Every own check of the level passed (``build/ownchecks_compact/``,
status 0):

* scan shift through all 16 chains of the final netlist;
* reset from all X on the synthesis netlist;
* clock pins at most 91.5 ps at SS, 86.8 ps at TT, 85.9 ps at FF, in
  every mode, on sign-off's extraction (at most 110 ps);
* SLVT: 1,831 of 67,656 standard cells, 2.7% (at most 32%);
* hold buffers: 5,199 cells, 528.4 of 9,677.4 um2, 5.46% (at most 10%);
* utilisation: 57.28% placed, 2.38 points above the floorplan's start of
  55%;
* M7 reserve: 8 stripes over 34.04% of the core width at a pitch of
  25.92 um, with no signal wire in them.

What it decided
---------------

* The derivative closes to SIGNOFF PASS on its 59,850 um2 outline at the
  first sign-off of its final database; the outline goal of 60,000 um2 is
  met and stays out of ``signoff/pending``.
* Every pin keeps more than the 3 ps margin under 110 ps that the
  derivative's repair aimed for on sign-off's extraction: the worst is
  11.5 ps under.
* Hold at FF is the smallest margin, +2.06 ps under 10 ps of uncertainty,
  on a scan path inside the adder port.
