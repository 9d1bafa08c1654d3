Runs
====

One row per run that decided something. Setup slack is at SS in ``func``
with 30 ps uncertainty and 5% derates, hold at FF; before the clock tree the
clocks are ideal. Areas are standard cells without macros. A dash is a figure
that the stage does not have.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - RTL before f5da3c4, ``RETRY_EXAMINE`` = 8
     - placement
     - +29.4
     - 0
     - -
     - -
     - -
     - 8,351
     - ``01-first-placement.rst``
   * - 2
     - f5da3c4
     - synthesis at 4 to 16
     - -
     - -
     - -
     - -
     - -
     - 7,310 to 7,370
     - ``sizing.rst``
   * - 3
     - b0d5c24
     - placement
     - +57.2
     - 0
     - -
     - -
     - -
     - 8,683
     - ``03-placement.rst``
   * - 4
     - b0d5c24
     - clock tree and repair
     - +3.2
     - 0
     - +0.7
     - -
     - -
     - 9,603
     - ``04-clock-tree.rst``
   * - 5
     - b0d5c24 (placement of 20:47)
     - routed, filled, GDS
     - +26.9
     - 0
     - -18.2
     - 0
     - 0
     - 9,603
     - ``05-first-route.rst``
   * - 6
     - database of run 5, finished again after the name fix
     - sign-off run in all modes
     - setup met
     - 0
     - -18.2
     - 0
     - 0 (sign-off drc)
     - 9,603
     - ``06-first-signoff.rst``
   * - 7
     - b06f54c
     - placement, scan, clock tree and repair in all modes
     - +32.7
     - 0
     - +9.0
     - -
     - -
     - 9,130
     - ``07-clock-tree.rst``
   * - 8
     - 209556d, clean checkout
     - ``make signoff``: routed, ECO, GDS, sign-off in all modes
     - +52.9
     - 0
     - +5.3
     - 0
     - 0 (sign-off drc)
     - 9,343
     - ``08-clean-signoff.rst``
   * - 9
     - b3e2b30 with a 50 um wire-length limit
     - placement
     - -95.5
     - -957.6
     - -
     - -
     - -
     - 9,472
     - ``09-wire-length.rst``
   * - 10
     - b5f9405
     - clock tree; global route stopped
     - +38.3
     - 0
     - +9.0
     - not cleared, stopped
     - -
     - 9,134
     - ``10-coupling-repair.rst``
   * - 11
     - 8521e7a
     - routed, ECO in two rounds, GDS
     - +59.8
     - 0
     - +12.0
     - 0
     - 0
     - 9,421
     - ``11-eco-rounds.rst``
   * - 12
     - 2bf4424 on run 11's database
     - B stepping: ECO in two rounds under B's SDCs, GDS
     - +19.5
     - 0
     - +5.0 (10 ps uncertainty)
     - -
     - 0
     - 9,445
     - ``12-b-stepping.rst``
   * - 13
     - 9fde990, clean checkout
     - ``make final gds``, ``make b-gds``: every database equal to runs
       11 and 12 byte for byte (GDS apart from dates); ``make signoff
       --release`` PASS on A and B
     - +59.8
     - 0
     - +12.0
     - 0
     - 0
     - 9,421
     - ``13-clean-rebuild.rst``
   * - 14
     - 95b0535, derivative
     - floorplan; global placement diverged (GPL-0307)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``14-compact-placement-diverged.rst``
   * - 15
     - 0bf4e0f, derivative
     - detailed route; database lost (run.tcl edited during the run)
     - +25.9
     - 0
     - +7.5
     - 0
     - 0
     - 9,426
     - ``15-compact-first-route.rst``
   * - 16
     - 204d00e (run.tcl of f790566), derivative, from run 15's clock tree
     - route stage again (DEF equal to run 15's); ECO round 1 stopped in
       its detailed route (DRT-1231, retry not converging)
     - +25.9
     - 0
     - +7.5
     - 0
     - 0
     - 9,426
     - ``15-compact-first-route.rst``, ``16-compact-eco-stalled.rst``
   * - 17
     - 914c8e4, derivative, from run 16's route
     - ECO round 1 stopped again on the same pin (DRT-1231)
     - +25.9
     - 0
     - +12.0
     - -
     - -
     - -
     - ``17-compact-eco-retry.rst``
   * - 18
     - 2581df7, derivative, from run 16's route
     - ECO round 1 stopped on the same pin; the retry after a new global
       route did not converge
     - -
     - -
     - -
     - -
     - -
     - -
     - ``17-compact-eco-retry.rst``
   * - 19
     - d685702, derivative, from run 16's route
     - ECO round 1 stopped on the same pin; the retry in the same session
       began with the first attempt's violations and did not converge
     - -
     - -
     - -
     - -
     - -
     - -
     - ``17-compact-eco-retry.rst``
   * - 20
     - ca80b83, derivative, from run 16's route
     - ECO round 1 routed the whole block again: clean, but a new set of
       slow nets (753 pins over 110 ps); stopped in round 2
     - +4.7
     - 0
     - -2.7
     - -
     - 0
     - -
     - ``20-compact-eco-full-reroute.rst``
   * - 21
     - 5f17af9, derivative, from run 16's route
     - ECO stage ended with no miss: two rounds, each routed clean in a
       new session after the stop on the same pin; fill and GDS
     - -1.1
     - -2.2
     - +8.5
     - -
     - 0
     - 9,499
     - ``21-compact-eco-new-session.rst``
   * - 22
     - 5f17af9, derivative, B's ECO on run 21's final database
     - three rounds routed clean (round 1 in a new session after a stop
       on another scan pin); 7 pins over 100 ps remained, three of them
       over 110 ps, so the stage stopped
     - +17.3
     - -
     - +3.7
     - -
     - 0
     - -
     - ``22-compact-b-eco.rst``
   * - 23
     - a0dadfd, derivative, B's ECO through ``b_eco.tcl``
     - round 1 routed in its fourth session after three stops; a clock
       trunk recorded at the stops was routed again onto M4 and M5
       (127.2 ps at its sink) and a second route left 2 markers, so the
       run was stopped in round 2
     - +37.9
     - -
     - -0.8
     - -
     - 2
     - -
     - ``23-compact-b-eco-detours.rst``
   * - 24
     - 9c3ea5b, derivative, B's ECO from its start through ``b_eco.tcl``
     - three rounds routed clean (round 1 in its fourth session after
       three stops on scan pins without access point); no pin over
       100 ps in any mode on the flow's extraction, clock pins at most
       91.5 ps, no marker
     - +39.1
     - 0
     - +2.1
     - -
     - 0
     - 9,655
     - ``24-compact-b-eco.rst``
   * - 25
     - 59de331, derivative, sign-off with ``--record`` on run 24's final
       database
     - SIGNOFF PASS; every own check passed; worst pin 98.5 ps at SS on
       sign-off's extraction; DRC read 122 of 609 windows
     - +39.1
     - 0
     - +2.1
     - -
     - 0
     - 9,677
     - ``25-compact-signoff.rst``
   * - 26
     - 27bc7a4, derivative, ``--only drc`` with ``--seed 11`` and
       ``--seed 12`` on run 24's GDS
     - DRC clean on 122 of 609 windows in each draw; about 234 distinct
       windows with run 25's draw
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``26-compact-drc-seeds.rst``
   * - 27
     - 06675a9, clean clone, ``make signoff`` with ``--release`` on all
       three levels
     - SIGNOFF PASS in release mode on B and the derivative, own checks
       passed; A's run killed for memory, then SIGNOFF PASS in release
       mode in a make of its level alone
     - +39.1
     - 0
     - +2.1
     - -
     - 0
     - 9,677
     - ``27-clean-release-signoff.rst``
   * - 28
     - bf0e0f7, clean clone, one ``make signoff`` with ``--release`` on
       all three levels
     - three levels at a time: B killed for memory; two at a time: SIGNOFF
       PASS in release mode on A, B and the derivative in one make, every
       own check passed, every recorded figure found again
     - +39.1
     - 0
     - +2.1
     - -
     - 0
     - 9,677
     - ``28-single-make-signoff.rst``
   * - 29
     - d80c5e4, A and B, ``--only drc`` with ``--seed 11`` on the released
       GDS
     - DRC clean on 148 of 736 windows in each; about 224 distinct windows
       with the sign-off's draw
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``29-ab-drc-seed.rst``
   * - 30
     - 381926b, A, B and the derivative, ``--only drc`` with ``--seed 12``
       to ``21`` (A, B) and ``13`` to ``16`` (derivative)
     - DRC clean on every draw; about 404 of 736 windows of A and 405 of
       B in 12 draws, 321 of 609 of the derivative in 7
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``30-drc-draws.rst``
   * - 31
     - da3cd8e, A and the derivative from the mended RTL
     - A: ECO stage, 11 port registers outside the strip, a clock pin at
       120.8 ps; derivative: routed, ECO stopped
     - +15.7
     - 0
     - +2.9
     - 0
     - 0
     - 9,613
     - ``31-mended-rtl-layout.rst``
   * - 32
     - 7e85808, A with the strip margin and the clock-net ECO
     - ECO stage, final and GDS: no port register outside the strip, no
       miss, clock pins at most 95.1 ps; signed off in run 33
     - +1.8
     - 0
     - +12.1
     - 0
     - 0
     - 9,428
     - ``32-a-flow-fixes.rst``
   * - 33
     - 86bfd51, sign-off of run 32's A database with ``--record``
     - SIGNOFF PASS, every own check passing, clock pins at most 95.1 ps
     - +1.8
     - 0
     - +12.1
     - 0
     - 0 (sign-off drc, 148 of 736 windows)
     - 9,449.9
     - ``33-a-signoff.rst``
   * - 34
     - 57c62e6, B stepping on run 32's A database (first try at 86bfd51
       stopped in round 3)
     - B ECO stage, final and GDS: 3 rounds, no miss, clock pins at most
       97.3 ps
     - +9.2
     - 0
     - +2.1 (10 ps uncertainty)
     - 0
     - 0
     - 9,463.0
     - ``34-b-stepping.rst``
   * - 35
     - 8405273, sign-off of run 34's B database with ``--record``
     - SIGNOFF PASS (``frozen``: no change, 20 cells moved); worst pin
       109.4 ps at SS
     - +9.2
     - 0
     - +2.1 (10 ps uncertainty)
     - 0
     - 0 (sign-off drc, 148 of 736 windows)
     - 9,485.4
     - ``35-b-signoff.rst``
   * - 36
     - 57c62e6, the derivative of the mended RTL, stages after placement
       (stopped in the B stage's round 4)
     - clock tree, route, ECO (2 rounds, no miss), B stage: 1 pin left
       at 131 ps in rounds 3 and 4
     - +29.4
     - 0
     - +3.1 (10 ps uncertainty)
     - 0
     - 0
     - -
     - ``36-compact-first-try.rst``
   * - 37
     - b5ed9b4, the derivative's B stage again, with repeaters halfway
     - B stage round 3: stopped on 2 routing markers at a macro's edge
       after the nets at them were routed again
     - -53.3 (after round 2)
     - -
     - +3.1 (10 ps uncertainty)
     - 0
     - 2
     - -
     - ``37-compact-b-repeaters.rst``
   * - 38
     - 7c0e1bc, A's run 32 database under ``--release`` in the working
       build
     - SIGNOFF FAIL: the timing audit at SS did not finish in 60 min
       (``sdc``, ``clocks``, ``constrained``, ``exceptions``, ``record``);
       every other check passed
     - +1.8
     - 0
     - +12.1
     - 0
     - 0 (sign-off drc, 148 of 736 windows)
     - 9,449.9
     - ``38-a-release-mode.rst``
   * - 39
     - 7c0e1bc, the derivative's B stage with repeaters barred over the
       macros
     - B stage round 2 at 21:30 (round 1 as run 36's)
     - +5.8 (after round 1)
     - 0
     - +3.1 (10 ps uncertainty)
     - 0
     - -
     - -
     - ``39-compact-b-third-try.rst``
   * - 40
     - 7914e57 (from round 4; 1b110dc before), run 39's B stage taken up
       again at round 2's func step
     - rounds 2 and 3 routed; round 3 left one setup miss, which the
       mended end test counts; round 4 lost with the machine in its
       reroute
     - -3.2 (after round 3)
     - -3.2
     - +3.1 (10 ps uncertainty)
     - 0
     - -
     - -
     - ``40-compact-b-resumed.rst``
   * - 41
     - 7914e57's sign-off configurations (patience 2), A's run 32
       database under ``--release`` in the working build
     - SIGNOFF PASS; every own check passing
     - +1.8
     - 0
     - +12.1
     - 0
     - 0 (sign-off drc)
     - 9,449.9
     - ``41-a-release-patience.rst``
   * - 42
     - 7914e57's flow (B stages through ``flow/lib/b_stage.sh``, 65c9496),
       every level built again in a new working build
     - A, B and the derivative to GDS with the earlier runs' figures (B:
       3 rounds, no miss); the derivative's B stage running
     - +1.8 (A), +6.2 (derivative's ECO stage)
     - 0
     - +12.1 (A), +12.0 (derivative)
     - 0
     - 0
     - 9,427.5 (A)
     - ``42-rebuild-after-machine-stop.rst``
   * - 43
     - e8b412a, every level built a second time in a new working build
     - A and the derivative to GDS with run 42's figures; A: SIGNOFF
       PASS with ``--record`` (run 33's figures unchanged), every own
       check passing; B's stage: 3 rounds, no miss; the derivative's B
       stage running
     - +1.8 (A), +6.2 (derivative's ECO stage)
     - 0
     - +12.1 (A), +12.0 (derivative)
     - 0
     - 0
     - 9,427.5 (A)
     - ``43-second-rebuild.rst``
