====
Runs
====

Runs of the block, newest last. Setup slack is at the SS corner and hold at FF,
with 5% derates and 27 ps setup uncertainty. The SRAM figures rest on its
typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`sram_trial`
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - one SRAM
   * - :doc:`place_crossing_bound`
     - timing repair, stopped
     - -5,416 before repair
     - not recorded
     - not timed
     - not run
     - not run
     - not recorded
   * - :doc:`place_lanes2`, run 1
     - detailed placement
     - -10.6
     - -111
     - not timed
     - 0 at global route
     - not run
     - 33,904 with the SRAMs (54%)
   * - :doc:`place_lanes2`, run 2
     - detailed placement
     - -294.6
     - -168,034
     - not timed
     - not run
     - not run
     - 32,417 with the SRAMs (54%)
   * - :doc:`place_lanes2`, run 3
     - detailed placement
     - -134.3
     - -58,281
     - not timed
     - not run
     - not run
     - 32,858 with the SRAMs (54%)
   * - :doc:`place_lanes2`, run 4
     - detailed placement
     - -10.6
     - -111
     - not timed
     - not run
     - not run
     - 33,904 with the SRAMs (54%)
   * - :doc:`cts_sram_clock`, nearest leaf
     - clock tree
     - 4.3
     - 0
     - 15.8
     - not routed
     - not routed
     - 34,907 with the SRAMs (55%)
   * - :doc:`cts_sram_clock`, core cell
     - clock tree
     - 5.7
     - 0
     - -6.6
     - not routed
     - not routed
     - 34,299 with the SRAMs (54%)
   * - :doc:`cts_sram_clock`, SRAM clock buffers
     - clock tree
     - 5.7
     - 0
     - -4.9
     - not routed
     - not routed
     - 34,292 with the SRAMs (54%)
   * - :doc:`route_first`
     - detailed route, stopped in the stage's own DRC check
     - -7.7 at global route
     - -25.1 at global route
     - 0.4 at global route
     - 0
     - 0 router violations, routing lost
     - not recorded
   * - :doc:`synth_area`
     - synthesis, three recipes
     - -352.4 to -19.1 at zero wire length
     - not recorded
     - not timed
     - not run
     - not run
     - 80,462 to 103,868 cells
   * - :doc:`first_pass`, run 5
     - GDS and sign-off
     - -13.9 extracted
     - -32.7 extracted
     - -17.5 at FF, extracted
     - 0
     - 0 router violations
     - 109,643 cells, 13,946 of cells
   * - :doc:`grid_ir`, two grids on run 5's database
     - sign-off ``ir`` only
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked
     - run 5's
   * - :doc:`eco_attempt`, two attempts on run 5's ``route.odb``
     - ECO detailed route, stopped at 20 GB
     - -13.9 before repair
     - -32.7 before repair
     - -17.5 at FF before repair
     - not run
     - not reached
     - run 5's and 59 hold buffers
   * - :doc:`run6`, route stage at 25 ps on global-route parasitics
     - hold repair, stopped after 40 minutes
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 113,096 cells after the tree
   * - :doc:`run6`, tree at 25 ps
     - clock tree
     - -37.4
     - -148.4
     - -37.2 at FF
     - not reached
     - not reached
     - 119,376 cells
   * - :doc:`run6`, route stage on placement parasitics
     - detailed placement, crashed (signal 11)
     - not reported
     - not reported
     - not reported
     - 0
     - not reached
     - 113,096 and 4,397 hold buffers
   * - :doc:`run6`
     - GDS and sign-off
     - -39.2 extracted
     - -711.3 extracted
     - -11.8 at FF, -15.2 at SS, extracted
     - 0
     - 0 router violations; 26 M4.W.5 in sign-off's deck
     - 119,590 cells, 14,717 of cells
   * - :doc:`run7`, first tree
     - clock tree, route stage stopped in hold repair
     - -30.9 at the tree, -30.9 at global route
     - -46.1 at the tree
     - -22.2 at FF at the tree
     - 0
     - not reached
     - 114,096 cells at the tree
   * - :doc:`run7`, route stage with 20 ps hold margin
     - global route, stopped
     - -91.1 at global route
     - -1,123.3 at global route
     - 9.8 at FF at global route
     - 0
     - not reached
     - not recorded
   * - :doc:`run7`
     - GDS, flavour ECO and sign-off
     - +6.4 at SS, sign-off
     - 0
     - +0.5 at FF, +23.9 at SS, sign-off
     - 0
     - 0 router violations; 26 M4.W.5 in sign-off's deck
     - 117,506 cells, 14,580 of cells
   * - :doc:`run8`, fourth SRAM access shape
     - detailed route of one SRAM
     - not timed
     - not timed
     - not timed
     - 0
     - 700 in the router's check on a fresh read
     - one SRAM
   * - :doc:`run8`
     - GDS, ECO with slew step, sign-off, one make from a clean checkout
     - +6.4 at SS, sign-off
     - 0
     - +0.5 at FF, +11.1 at SS, sign-off
     - 0
     - 0 router violations; 26 M4.W.5 in sign-off's deck
     - 117,506 cells, 14,580 of cells
   * - :doc:`run9`
     - release 1.1: run 8 rebuilt, functional ECO on its database, sign-off
     - +6.4 at SS, sign-off
     - 0
     - +0.5 at FF, +11.3 at SS, sign-off
     - 0
     - 0 router markers in the ECO route; 13 corner-spacing violations in sign-off's routing check; 26 M4.W.5 and 1 M3.S.6 in sign-off's deck
     - 117,571 cells, 14,589 of cells
   * - :doc:`run10`
     - release 1.1 from a clean checkout in one ``make signoff-record``, repeated by one ``make signoff``; ECO route checked against release 1.0
     - +6.4 at SS, sign-off
     - 0
     - +0.5 at FF, +11.3 at SS, sign-off
     - 0
     - 0 new checker markers in the ECO route; 0 in sign-off's routing check; 26 M4.W.5 in sign-off's deck
     - 117,571 cells, 14,589 of cells
   * - :doc:`sram_trial_upright`, trial
     - detailed route of two upright SRAMs, sign-off routing and drc
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers on a fresh read; 0 in sign-off's routing check; 0 M4.W.5 and no judged rule in sign-off's deck
     - two SRAMs
   * - :doc:`run11`
     - release 2.0, first build in the working checkout: upright SRAMs, sign-off
     - +20.2 at SS, sign-off
     - 0
     - +9.6 at FF, +33.2 at SS, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in sign-off's deck (137 of 684 windows)
     - 121,346 cells, 14,599 of cells
   * - :doc:`run12`
     - release 2.0 from a clean checkout in one ``make signoff-upright-record``; SIGNOFF PASS, and PASS with ``--release``
     - +20.2 at SS, sign-off
     - 0
     - +9.6 at FF, +33.2 at SS, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in sign-off's deck (137 of 684 windows)
     - 121,346 cells, 14,599 of cells
   * - :doc:`run13`
     - releases 1.0 and 1.1 rebuilt from a clean checkout after the derivative's flow changes
     - as run 10
     - as run 10
     - as run 10
     - 0
     - not run again; both final DEFs equal run 10's
     - as run 10

   * - :doc:`run14`
     - release 2.0 rebuilt at ``7e32390`` (final database as run 12's) and audited: hold cells by class, skew by cause, power by group
     - +20.2 at SS, sign-off slack check
     - 0
     - +9.6 at FF, sign-off slack check
     - as run 12
     - as run 12
     - as run 12
   * - :doc:`run15`
     - release 2.1's tree trials and first build to the timing views, in the working checkout
     - +17.1 at SS, flow's extraction without derates
     - 0
     - +4.4 at FF, flow's extraction without derates
     - 0
     - 0 router violations; deck not run
     - 109,704 cells, 14,021 of cells
   * - :doc:`run16`
     - release 2.1 with regional clock gates from a clean checkout; SIGNOFF PASS, floorplan check failed on a gap of its own, superseded by run 17
     - +27.6 at SS, sign-off
     - 0
     - +10.2 at FF, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in sign-off's deck
     - 110,061 cells, 14,059 of cells
   * - :doc:`run17`
     - release 2.1 from a clean checkout in one ``make signoff-upright-2.1-record``; SIGNOFF PASS, and PASS with ``--release``
     - +27.3 at SS, sign-off
     - 0
     - +12.9 at FF, +34.0 at SS, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in sign-off's deck
     - 107,619 cells, 13,666 of cells
   * - :doc:`run18`
     - release 2.2's first build in the working checkout; every sign-off check passed but ``record``
     - +29.8 at SS, sign-off
     - 0
     - +11.2 at FF, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in sign-off's deck
     - 109,347 cells with 1,730 spares, 13,861 of cells
   * - :doc:`run19`
     - release 2.2 from a clean checkout in one ``make signoff-upright-2.2-record``; SIGNOFF PASS, and PASS with ``--release``
     - +29.8 at SS, sign-off
     - 0
     - +11.2 at FF, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in sign-off's deck
     - 109,347 cells with 1,730 spares, 13,861 of cells
   * - :doc:`run20`
     - trial of a metal-only change on release 2.2 (two spare inverters wired in metal, no release); SIGNOFF PASS with ``--record``
     - +29.8 at SS, sign-off
     - 0
     - +11.2 at FF, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in the first draw and in seeds 1 to 3
     - 109,347 cells, as release 2.2
   * - :doc:`run21`
     - releases 1.0, 1.1 and 2.1 rebuilt from clean checkouts; release 2.1's final database has run 17's hash, and releases 1.0 and 1.1 signed off again with every recorded figure as before
     - +6.4 at SS (releases 1.0 and 1.1), sign-off
     - 0
     - +0.5 at FF (releases 1.0 and 1.1), sign-off
     - 0
     - 26 markers of M4.W.5 (releases 1.0 and 1.1), as in run 10
     - as runs 10 and 17
   * - :doc:`run22`
     - ring re-arm and power-on reset of release 2.3, RTL only: ring unit bench fails 4 of 8 run-on trials on releases 1.1 to 2.2 and passes on release 2.3; four-state bench with traffic on synthesized netlists
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - :doc:`run23`
     - release 2.3 built and signed off, SIGNOFF PASS with ``--record``, own checks pass
     - +16.3 at SS, sign-off
     - 0
     - +9.8 at FF, sign-off
     - 0
     - 0 in sign-off's routing check; 0 judged markers in sign-off's deck
     - 109,033 cells with 1,730 spares, 13,837 of cells

Run 4 is run 1's RTL again (commit ``46442f8``), restored after run 3, and
gave the same figures to the last digit. :doc:`lanes` records why ``LANES``
stays at 2 and the lane area attempt of runs 2 and 3. The pictures in
``runs/layout.png`` (release 1.1), ``runs/layout_upright.png`` (release
2.0), ``runs/layout_upright_2_1.png`` (release 2.1) and
``runs/layout_upright_2_2.png`` and ``runs/layout_upright_2_3.png``
(releases 2.2 and 2.3, spare groups marked with ``--marks``) are drawn by ``scripts/layout_picture.py`` from the final DEF of the run
that the README names.

