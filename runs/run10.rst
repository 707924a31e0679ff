==================================================
Release 1.1 from a clean checkout (run 10)
==================================================

Run 10 builds release 1.1 again, with the ECO route's new check, in one
``make signoff-record`` in a fresh clone of commit ``a1712b2`` with an empty
``build/``: release 1.0's database from ``rtl/`` and the flow, the gate edit
and ECO route on it, the flow's ECO, final and view stages, the own checks
and sign-off. ``make signoff-record`` is the ``signoff`` target with
``--record``, so that the run also renews ``runs/signoff.csv``.
``signoff run signoff/ucix.toml --release`` ran beside its sign-off on the
same database. Every stage ran with 4 threads and 12 for the router, as in
run 9. Slack is at SS for setup and FF for hold unless the row says
otherwise. A plain ``make signoff`` in a fresh clone of the commit that
records the run repeated it (below).

The ECO route's check
=====================

Run 9's ECO route left 13 corner-spacing violations, which sign-off's routing
check found, and the one M3.S.6 marker of its DRC deck lay on one of them
(``runs/run9.rst``). ``flow/eco_route.py`` routes the touched nets in a
scratch copy of the database where every other net is a special net that
holds its wires inside a window, and the router did not hold its new wires to
the LEF's corner spacing against those special wires.

``flow/eco_route.py`` is now a driver around that routing round. After each
round the router's own checker (``drt::check_drc``) reads the result and
release 1.0's final database over the same window, in sessions of their own.
A marker counts as new when release 1.0 has no marker of the same type, the
same nets and the same box. The nets of every new marker, supply nets aside,
lose their wires and are routed again, together and within their old guides,
in the next round. So a pair of nets that broke corner spacing is routed as
two regular nets, which the router holds to the rule against each other. The
stage stops when no marker is new, and fails when markers are still new after
``ECO_ROUTE_ROUNDS`` (6) rounds, or when a check does not finish or its
report has a line that is not a marker.

.. code-block:: text

   window 226.550 41.867 343.450 93.943 um with 121328 cells, 424584 shapes of other nets held
   routed nets: 194 in 4 rounds; round 1: 177, 95 of them routed again because they crossed a new cell
   checked window 225.980 41.867 343.450 93.943 um: 206 markers of the checker before the ECO
   round 1: 177 nets routed, router markers 0, checker markers 218, new 14, gone 2, 3.2 min
   round 2: 25 nets routed, router markers 0, checker markers 208, new 4, gone 2, 2.1 min
   round 3: 8 nets routed, router markers 0, checker markers 203, new 2, gone 5, 1.3 min
   round 4: 4 nets routed, router markers 0, checker markers 201, new 0, gone 5, 1.4 min
   eco route 13.4 min

Round 1 is run 9's route. Its 14 new markers are run 9's 13 corner-spacing
violations and one minimum-width marker on a leaf of the table's clock, which
sign-off's routing check did not report in run 9. In rounds 2 and 3 the
nets routed again broke corner spacing against other held nets four times and
twice, the reset net ``net11407`` once more against ``_011120_``; round 4
left none. The five markers that are gone are three end-of-line keep-out
markers of ``_087362_`` and two metal-spacing markers of a table clock leaf
that release 1.0 has. The other 201 markers are release 1.0's, in the same
places, and its routing passed sign-off in run 8. The same stage on run 9's
placed database with ``--rounds 1`` stopped with ``eco_route: 14 new markers
after 1 rounds`` and exit code 1, which is the stage failing on a bad route.
The route of this run equals, report line for report line, a trial of the
driver on run 9's placed database before the commit.

The ECO route took 13.4 min against 4 min in run 9, and ``make eco-final``
about 24 min in all.

Release 1.0 rebuilt
===================

``make signoff-record`` started at 19:42 UTC on 2026-12-21. Synthesis,
floorplan, grid, placement and the clock tree took 25 min, the route stage
52.3 min, and release 1.0's final database was written at 21:05. Its DEF is
byte for byte the one of run 9's rebuild, and its ECO report equals run 8's
but for the stage time, so release 1.0 is run 8 again.

The ECO stage and sign-off
==========================

The gate edit is run 9's (82 nets to route, 67 cells added, 2 removed). The
flow's ECO stage found nothing to swap, and its report differs from run 9's
only in hold at SS (+11.9 ps against +11.8).

.. code-block:: text

   routed, slow: setup wns 6.4 ps, tns 0.0 ps; hold wns 11.9 ps, tns 0.0 ps
   routed, fast: setup wns 297.2 ps, tns 0.0 ps; hold wns 0.5 ps, tns 0.0 ps
   eco: 0 cells swapped, 0 swaps for setup, 0 for hold and 0 for slew; no cell added or moved

Sign-off of the record run started at 21:32, with the own checks beside it,
and ``signoff run signoff/ucix.toml --release`` in the same clone from 21:35
to 21:50, with the hand-off and a CI run in another clone beside them. ``make
signoff-record`` ended at 22:07 with exit code 0, 2 h 25 min after it
started, at a peak of 42.1 GB (the router's).

.. code-block:: text

   SIGNOFF OPEN ucix (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
   PASS  routing      6 of 6 items passed, 2074 s
   OPEN  drc          3 of 4 items passed, 1055 s
           fail rule/M4.W.5: 26 of 'Min. horizontal width of M4 : 44nm' at (168.72, 65.79) in ucix, (168.74, 65.79) in ucix, (344.28, 65.79) in ucix and 23 more
   PASS  frozen       7 of 7 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 321 s
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 26899 of 117571 placed cells are SLVT (22.9%, limit 32%), pass
   check_clones: 48 registers, 2 clones, pass
   check_floorplan: all passed
   own checks pass

The release run gave ``SIGNOFF FAIL ucix (not signed off): 29 passed;
failed: drc``, with the same 26 M4.W.5 markers; the release bars allow no
open item. Its ``record`` check passed against run 9's figures. Routing passes
with 0 violations, and the deck's M3.S.6 marker of run 9 is gone: the DRC row
of the pending list is the only open item, with the same figures as in run 8.
The record run renewed ``runs/signoff.csv``, where only the wire length
moved (610,732 to 610,735 um).

``frozen`` gave these figures against release 1.0's final database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - ``cells_added``
     - 67
     - 67
   * - ``cells_removed``
     - 2
     - 2
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 168
     - 184

.. list-table:: Sign-off slack in ps, release 1.0 (run 8), run 9 and run 10
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, run 9
     - setup, run 10
     - hold, 1.0
     - hold, run 9
     - hold, run 10
   * - func, SS
     - +6.4
     - +6.4
     - +6.4
     - +11.1
     - +11.3
     - +11.3
   * - func, TT
     - +221.7
     - +220.5
     - +220.5
     - +7.1
     - +7.9
     - +8.0
   * - func, FF
     - +297.9
     - +297.1
     - +298.3
     - +0.5
     - +0.5
     - +0.5
   * - shift, SS
     - +636.6
     - +636.6
     - +636.6
     - +12.1
     - +12.3
     - +12.3
   * - shift, TT
     - not recorded
     - +691.6
     - +691.6
     - not recorded
     - +8.3
     - +8.3
   * - shift, FF
     - +721.8
     - +721.8
     - +721.8
     - +0.9
     - +0.9
     - +0.9

The least hold at SS and TT is ``s_axis_tvalid`` into ``u_front.port_valid``
(+11.3 and +8.0 ps), and at FF that path has +1.9 ps in sign-off's FF hold
report (+3.0 in run 9, +2.0 in run 8). Its budget refers to the clock arrival
of the register nearest the mean, and that register is another one in run 10
(``u_dft.lanes[1].u_lane.held_index[5]``) than in run 9, since the new wires
moved some arrivals by fractions of a picosecond. Power is 75.0 mW at TT, IR
drop 1.83% on VDD, coverage 99.9% of lines and 99.6% of branches, mutants 27
of 30 and 16 of 20, all as in run 9.

Hand-off and integration figures
================================

``make handoff FINAL_BUILD=build/eco HANDOFF_RUN=10`` in the same clone,
before the record run wrote ``runs/signoff.csv``, gave a manifest at commit
``a1712b2``, not dirty. Its clock report equals run 9's at SS, and at FF but
for the mean arrival of ``ring_clk`` (169.4 against 169.3 ps). The port
figures of the Liberty views moved by 0.2 ps at most (``scripts/port_figures.py``
on both runs' views), and the GDS stream drew 807,282 wire segments and
177,648 patches (807,276 and 177,659 in run 9). ``make picture`` drew a
layout picture equal, byte for byte, to run 9's.

One ``make signoff``
====================

``make signoff``, without ``--record``, ran in a fresh clone of commit
``5f9e959`` (this record and the renewed ``runs/signoff.csv``) with an empty
``build/``, alone on the machine, from 22:11 to 00:10 UTC (1 h 59 min, exit
code 0). Release 1.0's and release 1.1's final DEFs are byte for byte those
of the record run above, and every sign-off figure is the same but for the
RTL simulation's time. The own checks passed as above.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ucix (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

The route stage took 42.4 min and the ECO route 12.4 min in this run.

CI
==

``bash .ci/run`` with an empty ``HOME`` in a fresh clone of commit
``eba7078`` (the ring unit bench's idle gating check, after ``a1712b2``) and
an empty ``build/`` passed in 11 min, from 21:17 to 21:28, beside the ECO
stages of this run, and on commit ``0ac3ed2`` in 10 min, from 23:27 to
23:37.

Not run or not checked
======================

The deck ran on sign-off's sample of 136 of the 676 windows, as in runs 8
and 9. The checker's comparison takes markers of release 1.0 as they are: it
would not see a new violation that lies exactly where release 1.0 already has
a marker of the same type between the same nets. Release 1.0 was not signed
off again; its figures are run 8's, and its database here is byte for byte
run 9's rebuild. The ECO route's parser of the checker's report was not tried
on a damaged report. Commit ``1ddd21d`` changed comments in
``flow/eco_route.py`` after both builds. It renews the ECO stage's input
record, so a build at a later commit routes the ECO again, with no statement
changed, and that build was not run.
