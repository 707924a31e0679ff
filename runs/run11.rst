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
