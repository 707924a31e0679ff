=========================================
Release 2.0 from a clean checkout (run 12)
=========================================

Run 12 builds and signs off release 2.0 in one ``make
signoff-upright-record`` in a fresh clone of commit ``45a63f3`` with an empty
``build/``: the patched RTL and its synthesis, every stage of the flow with
the upright floorplan in ``build/upright``, the timing views, the own checks
and sign-off with ``--record``, which wrote release 2.0's rows of
``runs/signoff.csv``. Every stage ran with 4 threads and the router with 12.
``signoff run signoff/ucix_upright.toml --release`` ran on the same database
once the build was done. Run 13 (releases 1.0 and 1.1) ran at the same
time, and each stage of one waited at its start while the other's router ran.

The run went from 02:59 to 05:16 UTC on 2026-12-22 (2 h 17 min, exit code
0), about half an hour of it waiting for run 13's router. Its final DEF is
byte for byte run 11's, so every stage reproduced the working checkout's
build, and sign-off gave the same figures to the last digit.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1329 s
           note: the deck ran on 137 of the die's 684 windows; --seed draws others
   PASS  slack        42 of 42 items passed, 1540 s
   PASS  routing      6 of 6 items passed, 2581 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ucix_upright: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 22565 of 121346 placed cells are SLVT (18.6%, limit 32%), pass
   check_clones: 46 registers, 0 clones, pass
   check_floorplan: all passed
   own checks pass

The release run, ``signoff run signoff/ucix_upright.toml --release --out
build/signoff/upright_release``, started when the build was done and ran
beside the record run's sign-off:

.. code-block:: text

   SIGNOFF PASS ucix_upright: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable were ``frozen`` (the derivative freezes no earlier layout),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is listed), ``levels`` (no hardened block) and ``faults`` (none listed).

.. list-table:: Sign-off figures of release 2.0 beside release 1.1
   :header-rows: 1

   * - figure
     - release 1.1, run 10
     - release 2.0, run 12
   * - setup at SS, ``func`` and ``shift`` (ps)
     - +6.4, +636.6
     - +20.2, +748.2
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +0.5, +0.9
     - +9.6, +11.4
   * - hold at TT and SS, ``func`` (ps)
     - +8.0, +11.3
     - +21.2, +33.2
   * - placed cells
     - 117,571
     - 121,346
   * - cell area (um2)
     - 14,589
     - 14,599
   * - signal wire length (um)
     - 610,735
     - 473,677
   * - vias
     - 1,072,283
     - 1,031,311
   * - ``clk`` insertion delay at SS, mean (ps)
     - 533.2
     - 403.4
   * - clock skew at SS (ps)
     - 106.2
     - 101.0
   * - power at TT (mW)
     - 75.0
     - 72.6
   * - IR drop, VDD and VSS
     - 1.83%, 1.35%
     - 1.21%, 1.45%
   * - DRC markers in judged rules
     - 26 (M4.W.5)
     - 0
   * - router violations
     - 0
     - 0

The deck checks a sample of windows in each run. Two further draws on run
12's GDS, ``signoff run signoff/ucix_upright.toml --only drc --seed N -j 2``
for N = 1 and 2, each took another 137 of the 684 windows and passed with 0
markers in judged rules (89,524 and 88,770 markers in the rules that stock
blocks break too). Which windows the three draws shared was not worked out,
so the share of the die that they covered together is not known.

The hand-off folder of release 2.0 was written in the run's clone after the
run, with ``runs/signoff.csv`` restored so that the checkout was clean:
``make handoff FINAL_BUILD=build/upright HANDOFF=build/handoff_2_0
HANDOFF_RUN=12``.

.. code-block:: text

   design ucix
   run 12
   commit 45a63f337c84f2960d92fb0e587b3682cd0eea4a
   database /var/cache/ucix/clean4_build/upright/final.odb 2bcf4885081abb3260dae5fcc88e10cdab2d8ff1cc1260b896ef59e8685bde86
   written 2026-12-22 05:26 UTC

The manifest lists the GDS, the LEF abstract, both netlists, the SPEF, the
Liberty views at SS and FF, the SDC of each mode and the clock report, each
with its SHA-256. The database's hash equals that of run 11's final database.
