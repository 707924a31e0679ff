=================================================
Release 2.0, the upright-SRAM derivative (run 11)
=================================================

Run 11 is the first build of release 2.0. It synthesizes release 1.1's RTL
(``rtl/`` with ``eco/reset_handshake.patch``) afresh and runs every stage of
the flow on it in ``build/upright`` with the derivative's floorplan
(``flow/floorplan_upright.tcl``, settings in ``flow/upright.mk``). Every stage
ran with 4 threads and the router with 12, as in release 1.1. Slack is at SS
for setup and FF for hold unless the row says otherwise.

Floorplan
=========

The die is 379.0 x 173.61 um (65,798 um2) with 627 rows, and the six SRAMs
stand upright in three columns on each side, pins toward the centre
(the specification's Floorplan section, Derivative).

.. code-block:: text

   die 379.000 x 173.610 um, core 374.652 x 169.290 um, 627 rows
   cells 12915.6 um2, srams 20321.9 um2, utilization 52.8%
   centre 95.550 to 283.422 um, pin channels 10.80 um of rows

The floorplan check passed on ``pdn.odb``: every SRAM upright in its column
with its pins toward the centre and on M4 tracks, 868 vias of each supply on
the 217 M4 stripes of every SRAM (four on each), and an M2 via of each
supply on all 3,135 row pieces. Release 1.0's placed database passes the new
row check too (459 pieces).

Unit placement
==============

Global placement now counts the ports (``GLOBAL_PLACE_SKIP_IO = 0``), and an
upright SRAM's pins are seen where they are (``runs/sram_trial_upright.rst``),
so both causes that ``runs/floorplan_pull.rst`` found are gone. With no other
guide, the units follow the data flow. The equalizer and its reciprocal
pipeline lie under the ``s_axis`` pins, the demapper and the output
registers over the ``m_axis`` pins, and the lanes and crossbar between the
SRAM columns, lane 0 west and lane 1 east
(``runs/upright_global_place.png``).

.. code-block:: text

   unit                   cells    x um    y um   sd x   sd y north half
   front                   2972   174.5   104.4   21.0   26.2        75%
   front reciprocal        3957   242.8   160.1   16.3    6.0       100%
   front equalizer         6069   199.6   150.1   15.6   11.3       100%
   lane 0                 28205   140.1    89.3   30.7   43.3        57%
   lane 1                 28392   221.2    81.5   53.4   23.2        39%
   transform control       2133   179.1    98.9   15.4   23.8        65%
   buffer crossbar         4259   188.1    84.0   64.9   42.6        54%
   back output             1694   202.2    42.9   16.6   40.0        18%
   back UCI                2961   192.8    90.2   11.4    7.4        63%
   back demapper          15024   198.9    28.0   32.0   14.2         0%
   back estimator          2476   194.1    56.5    7.6   11.5         0%
   back other              2941   199.7    44.3   18.9   27.4        11%
   ring and job table      2971   147.4    96.8   12.9    8.0        86%

A second global placement from the same ``pdn.odb`` added two regions found
by query. Each spanned the centre between the innermost columns' halos, the
front end's band along the north edge and the back end's along the south
edge, each deep enough to hold the unit's synthesized area
(``synth_units.rpt``) at 45% density, 17.3 and 37.3 um. Their members were the
unit's named cells, 1,284 and 2,521, mostly registers. The regions brought
the front end closer to its pins but pulled the lanes apart and cost timing,
so the flow runs without them.

.. list-table:: Distances after global placement, in um (``scripts/unit_distances.py``)
   :header-rows: 1

   * - placement
     - ``s_axis`` pins to front end
     - back end to ``m_axis`` pins
     - output registers to ``m_axis`` pins
     - farthest SRAM read pins to butterfly inputs
     - WNS, TNS at global placement (ps)
   * - release 1.1 (run 10's release 1.0 database)
     - 101.3
     - 107.6
     - 119.0
     - 253.8 (B0.1 to lane 0)
     - not comparable
   * - release 2.0, ports counted
     - 36.2
     - 56.1
     - 39.6
     - 249.5 (B2.1 to lane 0)
     - -94.3, -94.3
   * - release 2.0, with unit regions
     - 21.1
     - 46.0
     - 44.1
     - 274.2 (B2.1 to lane 0)
     - -94.3, -1,833.8

Distances are Manhattan, between the centre of the port group, the centroid
of the unit's named cells and the centre of an SRAM's read data pins. The
release 1.1 figures are the same on its placed and final databases. Release
1.0's global placement report reads a WNS of -99,327.9 ps, which was not
traced, so it is left out.

Timing by stage
===============

``scripts/stage_timing.tcl`` reads a stage's database with each mode's
sign-off constraints and reports the worst slack at both corners, on
placement estimates for the placement and clock tree stages (ideal clocks at
placement) and on freshly extracted parasitics for the route stage. It
applies no derate, so it reads a little better than sign-off. The final row
is sign-off's own, with 5% derates. Release 1.1's stages are those of its
release 1.0 database (run 10), which the ECO did not touch apart from the
edit.

.. list-table:: Worst slack in ps, setup at SS and hold at FF
   :header-rows: 1

   * - stage
     - release 1.1, func setup / hold
     - release 1.1, shift setup / hold
     - release 2.0, func setup / hold
     - release 2.0, shift setup / hold
   * - placement (ideal clocks)
     - -14.5 / 11.1
     - +641.6 / 11.1
     - +7.2 / -6.0
     - +784.0 / 11.4
   * - clock tree
     - +5.6 / 6.3
     - +645.8 / 15.1
     - +14.0 / 21.4
     - +795.6 / 24.5
   * - detailed route, before the ECO stage
     - -78.1 / 0.5
     - +636.6 / 15.2
     - -36.4 / 11.2
     - +798.6 / 25.0
   * - sign-off
     - +6.4 / 0.5
     - +636.6 / 0.9
     - +20.2 / 9.6
     - +748.2 / 11.4

The hold margin of the clock tree and route stages is 25 ps
(``CTS_HOLD_MARGIN``, ``ROUTE_HOLD_MARGIN``), from release 1.1's 15 ps and
the 14.5 ps that it lost between placement estimates and extraction. The
route stage chains what its repair leaves short at the endpoint pins to the
same margin (``ROUTE_HOLD_LEFTOVER``). The clock tree stage added 12,184
hold buffers and stopped short of the margin on scan paths
(``RSZ-0064``, worst 1.1 ps on ``u_ring.refused_count[7]/SI`` on placement
estimates). The route stage found 1,940 endpoints short on global-route
parasitics and added 3,454 buffers. At global route, setup read -30.0 ps
(release 1.1's run 8: -95.8 ps). The ECO stage's flavour swaps (42 cells, no
cell added or moved) took setup to +20.2 ps, and sign-off measured +9.6 ps of
hold at FF in ``func``, against release 1.1's +0.5 ps.

Route
=====

Global routing had no overflow, with M2 at 24.5% and M3 at 19.2% of their
resources. The detailed router went from 19,063 violations after its first
pass to 0, in 27.8 minutes with 12 threads and a peak of 41.5 GB, and the
route stage took 36.0 minutes in all. No SRAM pin got an access terminal or
a stub.

.. code-block:: text

   route: 0 sram pins given access terminals
   [INFO DRT-0199]   Number of violations = 19063.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 unrouted nets

Sign-off
========

``make signoff-upright`` in the working checkout (commit ``71516b1`` with
the docs changed) gave SIGNOFF FAIL with 28 checks passed. DRC passed with 0
violations in 137 of the 684 windows, and routing with 0 violations. The
record check failed because ``runs/signoff.csv`` had no row for
``ucix_upright`` yet.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 827 s
   PASS  slack        42 of 42 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1367 s
   PASS  routing      6 of 6 items passed, 1941 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ucix_upright: run once with --record, and commit it
   SIGNOFF FAIL ucix_upright (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Of the own checks, the scan shift passed through all eight chains, the
four-state simulation and the SLVT share (18.6%) passed, and so did the
floorplan check. The clone check failed on its rule that at least one clone
was made:

.. code-block:: text

   check_clones: 46 registers, 0 clones, FAIL

The flow clones a broadcast bit when its loads spread over more than 60 um
(``CLONE_SPAN``) with less than 150 ps of setup slack (``CLONE_SLACK``). In
release 2.0 the widest bit's loads span 42.1 um, so none needed a clone. The
check now applies that criterion to every listed bit in place of the count
(commit ``45a63f3``). Release 1.1's report passes it (widest 55.8 um), and a
copy with one bit spread over 80 um at 20 ps of slack fails it, which
``make own-checks-bad`` now tries (``clones_spread``).

The clone report of release 2.0 lists each of the 46 broadcast bits with its
loads and its slack at SS and FF. The worst are 34.8 ps of setup at SS
(``u_back.active_modulation[1]``, 21 loads over 34.5 um) and 27.6 ps of hold
at FF.

A hand-off folder from this database (``make handoff FINAL_BUILD=build/upright
HANDOFF=build/handoff_upright_run11 HANDOFF_RUN=11``) was written to try the
targets on the derivative and is not the release's.
