Run 33: sign-off of run 32's A database, with ``--record``
==========================================================

``make THREADS=8 signoff-level LEVEL=a SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=5`` in the working build at commit 86bfd51, from 01:54,
with A's stages up to the GDS up to date (``make gds`` rebuilt nothing).
It ran the sign-off command on run 32's final database, the first A
database of the mended RTL, and then every own check of the level. B's
stepping ran beside it.

Result
------

The last line of ``build/signoff/msm_slice.log``::

    SIGNOFF PASS msm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote the level's 15 rows of
``runs/signoff.csv`` instead of comparing with them. The others, in the
command's words: ``frozen`` "the configuration freezes nothing",
``antenna`` "the kit has no antenna rules", ``rebuilt`` "no [[rebuilt]]
view is listed", ``levels`` and ``faults`` as in run 25.

Figures, from ``report.json`` of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 47,165 cells (47,212 before the RTL mend), 11,132 registers, 884
       crossings
   * - die
     - 223.78 by 311.58 um, 69,724 um2 (goal at most 70,000)
   * - core
     - 219.46 by 307.26 um, 67,430 um2
   * - utilisation, final
     - 50.58%
   * - setup slack
     - +1.8 ps at SS in ``func`` (``u_bank_array.read_bank_reg`` to
       ``adder_req_bucket[350]_reg/D``); +214.9 ps at TT, +276.2 ps at
       FF; +198.0 ps in ``shift`` and ``capture`` at SS
   * - hold slack
     - +12.1 ps at FF, +17.1 ps at TT, +26.1 ps at SS, in every mode
       (FF: ``u_writeback.write_data[997]_reg`` to a bank macro's
       ``wd_in[101]``)
   * - worst pin transition
     - 145.0 ps at SS (``place17769/A``), 132.6 ps at TT and 127.0 ps at
       FF (``wire35042/A``), in every mode; at most 150 ps
   * - worst capacitance
     - 6.36 fF at SS (``hold36888/Y``; at most 23.04 fF)
   * - clock arrival, ``clk`` (SS / TT / FF)
     - 348.5 / 268.0 / 222.7 ps; ``hclk`` 80.3 / 58.8 / 46.8 ps
   * - clock skew, port skew
     - 114.7 ps; 80.2 ps at port registers
   * - power on the workload at TT
     - 228.16 mW, 177.03 mW of it the macros' estimate
   * - static IR drop
     - 1.06% on VDD (7.43 mV), 1.17% on VSS (8.17 mV); at most 3%
   * - routing
     - 0 violations, 968,806 um of wire
   * - DRC
     - 0 markers in a judged rule on the 148 of the die's 736 windows of
       10 um that the deck read; the other 588 were not checked; 102,048
       markers of the 17 rules that stock blocks also break, not judged
   * - LVS
     - clean (0 opens of 70,215 nets, 0 shorts, 0 of 3,464 ports without
       label)
   * - bench, coverage, mutants
     - 994 updates per kcycle; 99.1% of lines, 98.9% of branches; 29 of
       30 mutants caught (96.7%), 18 of 20 control mutants (90%)

The setup slack at SS is the same +1.8 ps that run 32's ECO stage read on
its own extraction. It is A's margin for B's stepping, whose buffers cost
setup (run 34).

Own checks
----------

Every own check of the level passed (``build/ownchecks/own_checks.status``
0):

* Scan: all 16 chains (11,122 flops, 61 to 738 long) shift through the
  final netlist, each inverting once a flop; 866 shift cycles in 186 s.
* Reset from X: all 7 control outputs known after both resets, on the
  synthesis netlist (Icarus cannot build the RTL, so only the netlist is
  simulated).
* Clock transition: 13,192 clock pins, worst 95.1 ps at SS, 91.6 ps at TT
  and 91.0 ps at FF, all at ``macro_relay_11_b/A``, in every mode (at
  most 110 ps).
* SLVT: 2,005 of 65,844 standard cells, 3.0% (at most 32%).
* Hold buffers: 4,671 cells, 476.4 of 9,449.9 um2, 5.04% (at most 10%).
* Utilisation: 49.22% placed, 2.22 points over the floorplan's 47%.
* M7 reserve: 8 stripes over 33.99% of the core width at a pitch of
  27.97 um, no signal wire or via in them.

Not run here: a release run (``--release``) of this database, and DRC
draws other than the sign-off's own.
