====
Runs
====

Each row is one run of the flow on the full design at LANES = 1. Slacks are at
the slow corner (setup) and the fast corner (hold) unless a row says otherwise.
Rows from the flow's own reports use its parasitic estimate at that stage;
rows marked sign-off come from ``signoff run`` on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - std-cell area (um2)
   * - synthesis, LANES = 1
     - synthesis
     -
     -
     -
     -
     -
     - 6,559 (52,637 cells)
   * - synthesis, LANES = 2
     - synthesis
     -
     -
     -
     -
     -
     - 11,492 (89,022 cells)
   * - first placement
     - global placement
     - +9.6
     - 0
     - not judged (ideal clocks)
     -
     -
     - 7,424.8
   * - first clock tree
     - clock tree
     - -6.7
     - -6.7
     - +10.0
     -
     -
     - 8,134.7
   * - first route
     - detailed route
     - +3.7
     - 0
     - +2.2
     - 0
     - 0
     - 8,182.7
   * - first route, sign-off timing
     - sign-off, timing and layout groups
     - +13.0
     - 0
     - -19.9 (188 endpoints at FF)
     - 0
     - 0 router markers
     - 8,183

   * - second route, full sign-off
     - sign-off, every check
     - +15.6
     - 0
     - -11.7 (3 endpoints at FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,183

   * - third route (reworked clock tree), full sign-off
     - sign-off, every check
     - +31.5
     - 0
     - -14.4 (2 endpoints at FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,255

   * - fourth route (port budgets, branch sinks, first ECO stage), full sign-off
     - sign-off, every check
     - +3.1
     - 0
     - +4.8
     - 0
     - 131 router markers after the ECO's full reroute; sign-off DRC and LVS pass
     - 8,258

   * - clean checkout of 0195055, ``make signoff`` (second ECO version, gated assertions)
     - sign-off, every check (SIGNOFF FAIL: signal slew at FF on 18 pins, stale pending rows, views, record), and every own script (all pass)
     - met (the figure was not kept)
     - 0
     - +3.8
     - 0
     - 155 router markers after the ECO; sign-off DRC and LVS pass
     - 8,281.8
   * - clean checkout of 7dec844, ``make signoff THREADS=7`` beside the next run
     - clock tree; killed by the out-of-memory killer in detailed routing (two routers of about 26 GB each); synthesis to clock-tree databases equal by sha256 to the next run's
     -
     -
     -
     -
     -
     - 8,245.1 (clock tree)
   * - fifth route: clean checkout of bac1fce to final, ECO stage and sign-off at c6ff2ec (:doc:`fifth_route`)
     - sign-off, every check (SIGNOFF FAIL only on the stale slew row, the views and the record, all three mended in 655a764), and every own script (all pass); ``--record`` of 655a764: SIGNOFF PASS; ``--release`` of fb53987: SIGNOFF FAIL on faults (the abutted-timing fault's clean command, mended in fc64e59)
     - +25.4
     - 0
     - +4.0
     - 0
     - 155 router markers after the ECO; sign-off routing, DRC and LVS pass
     - 8,283.5
   * - sixth route: one ``make signoff THREADS=7`` from a clean checkout of fc64e59 (:doc:`sixth_route`); release 1.0
     - sign-off, every check (SIGNOFF PASS, ``make`` exit 0), every own script (all pass); ``--record``: SIGNOFF PASS, runs/signoff.csv unchanged; ``--release``: SIGNOFF PASS (31 passed, faults 10 of 10)
     - +25.4
     - 0
     - +4.0
     - 0
     - 155 router markers after the ECO; sign-off routing, DRC and LVS pass
     - 8,283.5
   * - seventh route: the sixth route's build carried on at 5124344 from the ECO stage (:doc:`seventh_route`)
     - sign-off, every check (``make signoff``: SIGNOFF PASS, exit 0; ``--release``: SIGNOFF PASS, faults 10 of 10), every own script (all pass); views equal to the committed ones
     - +25.6
     - 0
     - +4.0
     - 0
     - 0 router markers after the ECO; sign-off routing, DRC and LVS pass
     - 8,283.5

   * - clock-tree trials A to J on release 1.0's placed database (:doc:`release_1_1`)
     - clock tree; D, G, H, J and release 1.0 also to global route without overflow
     - +14.2 (H at global route)
     - 0
     - +5.5 (H at global route)
     - 0
     -
     - 7,703.8 (H, clock tree)
   * - eighth route: one ``make signoff THREADS=7`` from a clean checkout of a56ddfe (:doc:`release_1_1`)
     - sign-off, every check (SIGNOFF FAIL on the rebuilt check alone: release 1.0's views), every own script (all pass); ``--record --only size,placement,routing,power,timing`` renewed signoff.csv
     - +15.2
     - 0
     - +6.8
     - 0
     - 0 router markers after the ECO's second session; sign-off DRC and LVS pass
     - 7,710.7
   * - clean checkout of f7ccd44, ``make signoff THREADS=7``, first start of the release build (:doc:`release_1_1`)
     - detailed route; ended by the out-of-memory killer after 37 minutes, beside a second router that a ``make pictures`` with another ``BUILD`` path had started in the eighth route's folder
     -
     -
     -
     -
     -
     -
   * - ninth route: one ``make signoff THREADS=7`` from a clean checkout of f7ccd44 (:doc:`release_1_1`); release 1.1
     - sign-off, every check (SIGNOFF PASS, ``make`` exit 0), every own script (all pass); ``--release``: SIGNOFF PASS; databases and figures equal to the eighth route's
     - +15.2
     - 0
     - +6.8
     - 0
     - 0 router markers after the ECO's second session; sign-off DRC and LVS pass
     - 7,710.7

   * - tenth route: ``make views THREADS=12`` from a clean checkout of 013791b (:doc:`release_1_2`)
     - views; ``--record --only size,placement,routing,power,timing``: 12 passed (not committed); no full sign-off
     - +51.5
     - 0
     - +2.2
     - 0
     - 0 router markers after the ECO's third session; sign-off routing passes
     - 7,711.5
   * - the tenth route's ECO stage again with the flow of 3f784c6, from its final database (:doc:`release_1_2`)
     - views (committed in the next commit); ``--record --only size,placement,routing,power,timing``: 12 passed, renewed signoff.csv
     - +37.7
     - 0
     - +6.6
     - 0
     - 0 router markers (one session, the two nets of the tenth route's stops listed from its start); sign-off routing passes
     - 7,711.7

   * - eleventh route: one ``make signoff THREADS=12`` from a clean checkout of 61b3cd7, the release 1.2 candidate (:doc:`release_1_2`)
     - sign-off, every check (SIGNOFF FAIL on gatesim alone: reset_clk, seed 3; rebuilt and record pass), every own script (all pass); databases equal to the two runs above
     - +37.7
     - 0
     - +6.6
     - 0
     - 0 router markers after the ECO's third session; sign-off DRC and LVS pass
     - 7,711.7

   * - twelfth route: one ``make signoff THREADS=12`` from a clean checkout of 6d831b9 on a new machine, the candidate's flow (:doc:`release_1_2`)
     - sign-off, every check (SIGNOFF FAIL on the same gatesim item; traced to the bench, :doc:`release_1_2`), every own script (all pass); every database and view equal to the eleventh route's; again at 437e589 with the item on signoff/pending: SIGNOFF OPEN, ``make`` exit 0
     - +37.7
     - 0
     - +6.6
     - 0
     - 0 router markers after the ECO's third session; sign-off DRC and LVS pass
     - 7,711.7

   * - the twelfth route's build with the bench of e99afef, ``signoff run --only lock,bench,faults,gatesim`` and ``--only coverage,mutants`` (:doc:`release_1_2`)
     - bench 16 of 16, gatesim 24 of 24 (reset_clk from seed 3 included), faults 3 of 3 with the new planted fault, coverage and mutants as before; no layout stage ran
     - +37.7
     - 0
     - +6.6
     - 0
     - 0 (the twelfth route's database)
     - 7,711.7
   * - thirteenth route: one ``make signoff THREADS=12`` from a clean checkout of d7bae37 (:doc:`release_1_2`); release 1.2
     - sign-off, every check (SIGNOFF PASS, ``make`` exit 0), every own script (all pass); ``--release``: SIGNOFF PASS (faults 11 of 11); every database and view equal to the eleventh and twelfth routes'
     - +37.7
     - 0
     - +6.6
     - 0
     - 0 router markers after the ECO's third session; sign-off DRC and LVS pass
     - 7,711.7

   * - functional ECO 1: ``make eco1 THREADS=12`` at f53e851 on a copy of the thirteenth route's build (release 1.2's databases), then ``signoff run signoff/motion_estimator_eco1.toml`` and the own scripts (:doc:`release_1_3`)
     - sign-off of motion_estimator_eco1 (SIGNOFF FAIL on frozen, whose except list named filler cells that sign-off does not count, and on record, which had no row yet); every own script passes; 11 cells added, 114 nets rerouted
     - +37.5
     - 0
     - +6.7
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 7,713.1

   * - fourteenth route: one ``make signoff THREADS=12`` from a clean clone of 69b77c5, fast-forwarded to 7dd87a9 before sign-off (:doc:`release_1_3`); release 1.3
     - sign-off of both configurations, every check (SIGNOFF PASS for motion_estimator and motion_estimator_eco1, ``make`` exit 0 in 205 minutes), every own script on both databases (all pass); ``--release`` on both: SIGNOFF PASS; release 1.2's digests; ECO: 11 cells added, 0 moved, 113 nets rerouted
     - +37.5
     - 0
     - +6.7
     - 0
     - 0 router markers after the ECO's single session; sign-off DRC and LVS pass
     - 7,713.1

   * - fifteenth route: ``make views THREADS=12`` from a clean clone of 90bd757 with build/ empty (:doc:`release_1_4`), netlist revision 0x02; then ``signoff run`` of the logic, layout, decks, timing and project checks at 3ed415d
     - sign-off of layout and timing (rebuilt failed on the views of revision 0x01, goals and record on figures of the bench, which was not run); every own script passes; IR drop 1.18% on VDD
     - +36.5
     - 0
     - +7.1
     - 0
     - 0 router markers after the ECO stage's second session (DRT-1231 on one net in the first); sign-off DRC and LVS pass
     - 7,742.5

   * - sixteenth route: one ``make signoff THREADS=12`` from a clean clone of 3ed415d, fast-forwarded to 261633c (:doc:`release_1_4`); release 1.4
     - sign-off, every check (SIGNOFF PASS, ``make`` exit 0 in 151 minutes), every own script (all pass); databases equal to the fifteenth route's
     - +36.5
     - 0
     - +7.1
     - 0
     - 0 router markers after the ECO stage's second session; sign-off DRC and LVS pass
     - 7,742.5

``signoff.csv`` holds the main figures of the last recorded run and is
written by ``signoff run --record``.

Records: :doc:`synthesis_lanes`, :doc:`first_route`, :doc:`second_route`,
:doc:`clock_tree`, :doc:`third_route`, :doc:`fourth_route`, :doc:`mutants`,
:doc:`dr8_maps`, :doc:`clean_signoff`, :doc:`fifth_route`, :doc:`sixth_route`,
:doc:`seventh_route`, :doc:`release_1_0_breakdown`, :doc:`release_1_1`,
:doc:`release_1_2`, :doc:`release_1_3`, :doc:`release_1_4`, and the targets of releases 1.0 to 1.2
in :doc:`releases`.
