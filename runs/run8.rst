======================================
One make from a clean checkout (run 8)
======================================

Run 8 is the whole flow and sign-off in one ``make signoff-record``, started
in a clean checkout of commit ``a6f20e3`` with an empty ``build/``. Every
stage ran once, in order, with 4 threads and 12 for the router. Through the
route stage it repeats run 7 exactly: the reports of global placement,
placement, the clock tree and its balance, and global route are the same to
the digit. The ECO and final stages are new. Slack is at SS for setup and FF
for hold unless the row says otherwise.

What changed
============

- The ECO stage mends slew as well. Each pin within 10% of the kit's 320 ps
  at SS has its net's driver moved to the next faster flavour, after the
  setup and hold swaps, and only where hold through the driver keeps its
  5 ps. Run 7's sign-off found two pins at 325.1 ps on one net, an ``INVx1``
  that drives ``est_data0[8]`` 69 um.
- The ECO and final stages read the flow's constraints after the
  parasitics. The input budgets refer to the register nearest the mean clock
  arrival, which is picked when the SDC is read. Read first, the pick came
  from a tree timed without wires (FF mean 184.6 ps against 342.3 ps
  extracted), so the flow showed ``s_axis_tvalid`` at -6.7 ps of hold at FF
  where sign-off found +5.8 ps. Its hold swaps at the inputs were spent on
  that difference.
- The IR feed points in ``signoff/ucix.toml`` are printed again by
  ``scripts/feed_points.tcl`` from the grid. Those of runs 6 and 7 lay 0.2 um
  off the M9 strap centres.

Stages
======

The stages ran in 2 h 51 min, from synthesis at 05:22 to the timing views at
08:13 (UTC, 2026-12-21), and sign-off followed at once.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to global placement
     - 9
     - as run 7, 100,232 cells without buffers and ties
   * - placement
     - 10
     - setup -14.5 ps on the placement estimate, 108,694 cells
   * - clock tree and balance
     - 19
     - setup +5.6 ps, hold +6.1 ps at FF, 4,561 hold buffers
   * - route
     - 115
     - global route -95.8 ps after hold repair, no overflow; detailed
       routing 81 min at 12 threads, peak 40.6 GB, 0 violations
   * - ECO
     - 5
     - 229 flavour swaps, setup +6.4 ps
   * - final and views
     - 11
     - 117,506 cells (SLVT 22.9%), 841,816 fill cells

The route stage's hold repair still costs setup at global route, exactly as
in run 7, and the ECO stage recovers it.

ECO
===

.. code-block:: text

   routed, slow: setup wns -78.1 ps, tns -531.7 ps; hold wns 11.4 ps, tns 0.0 ps
   routed, fast: setup wns 297.0 ps, tns 0.0 ps; hold wns 0.5 ps, tns 0.0 ps
   routed: 35 pins over 288 ps of slew at the slow corner
   eco: 229 cells swapped, 266 swaps for setup, 0 for hold and 2 for slew; no cell added or moved
   after the swaps: 31 pins over 288 ps and 0 over 320 ps of slew at the slow corner
   after the swaps, same parasitics, slow: setup wns 6.4 ps, tns 0.0 ps; hold wns 11.4 ps, tns 0.0 ps
   after the swaps, same parasitics, fast: setup wns 297.0 ps, tns 0.0 ps; hold wns 0.5 ps, tns 0.0 ps

With the constraints read after the parasitics the routed block shows no
hold miss. Run 7's stage saw -12.7 ps at SS and -10.5 ps at FF at the stream
inputs and slowed four port and wire buffers for them (``input20``,
``input60``, ``input62``, ``wire5669``), which run 8 leaves as they were. The
setup swaps are the same as in run 7. The slew step moved two ``INVx1`` from
RVT to LVT, ``_166188_`` (the driver of ``est_data0[8]``, run 7's miss) and
``_166196_``. The other pins within 10% of the limit keep their drivers,
which are SLVT already, have no other flavour or would lose hold margin, and
stay under 320 ps.

.. list-table::
   :header-rows: 1

   * - extracted, flow's own figures
     - run 7
     - run 8
   * - setup at SS
     - +6.4 ps
     - +6.4 ps
   * - hold at FF
     - -6.7 ps
     - +0.5 ps
   * - pins over 320 ps at SS
     - 2 (325.1 ps)
     - 0
   * - flavour swaps
     - 231
     - 229

Clone report
============

``flow/clone.tcl`` reports each clone of the per-symbol weight, modulation
and angle-scale registers with its location, its loads' span and its slack on
the final database's extracted parasitics (``build/flow/clones.rpt``, load
pins left out here). Every slack is positive.

.. code-block:: text

   register                                       x       y loads       loads x setup SS setup FF  hold SS  hold FF
   u_back.active_modulation[0]               288.58  100.44    10   269.7-323.2     27.3    386.7     87.8     30.1
   u_back.active_modulation[1]               290.30  103.41     5   288.2-298.8     32.1    380.7     80.5     36.5
   u_back.active_modulation[1]_clone1        239.98  114.21    16   216.7-270.4     25.7    360.4     42.6     18.5
   u_back.active_modulation[2]               291.44   92.07    36   288.4-324.6     10.1    394.5     86.9     40.2
   u_back.active_modulation[2]_clone1        247.10  110.70    39   214.8-270.6     29.6    375.7    139.0     73.2
   u_back.active_weight[0]                   246.89   98.55     4   247.1-250.2    559.2    713.9     69.1     29.1
   u_back.active_weight[1]                   247.43   98.28     4   248.0-250.1    559.3    710.7     83.1     35.7
   u_back.active_weight[2]                   248.51   95.31     4   248.9-250.2    592.2    725.7     67.0     25.6
   u_back.active_weight[3]                   248.51   94.23     4   249.0-250.1    581.3    709.0     76.4     32.6
   u_back.active_weight[4]                   249.37   93.42     4   248.6-250.4    581.4    712.7     55.7     23.9
   u_back.active_weight[5]                   249.05   93.69     4   248.3-250.5    564.3    704.1     47.0     20.3
   u_back.active_weight[6]                   249.70   97.20     4   248.9-251.0    572.9    714.0     44.1     17.4
   u_back.active_weight[7]                   248.72   97.47     4   248.2-251.7    580.6    715.2     84.2     35.5
   u_back.active_weight[8]                   247.21   95.85     4   248.0-252.4    599.3    727.8     66.1     27.3
   u_back.active_weight[9]                   248.83   95.58     4   249.2-250.6    534.7    702.0     74.9     19.8
   u_back.active_weight[10]                  250.29   95.58     4   246.8-251.8    566.3    712.3     50.7     21.0
   u_back.active_weight[11]                  246.56   95.31     4   246.8-252.4    575.4    721.4     66.6     29.0
   u_back.active_weight[12]                  247.05   95.04     4   246.9-251.6    594.1    718.8     50.8     22.5
   u_back.active_weight[13]                  251.10   93.96     4   246.8-252.0    569.9    715.6     55.8     24.3
   u_back.active_weight[14]                  246.56   96.93     4   246.4-251.6    566.7    715.2     50.0     17.8
   u_back.active_weight[15]                  246.35   97.74     3   246.6-251.3    572.5    713.4     51.3     22.3
   u_dft.active_angle_scale[0]               231.88   60.75     3   232.1-245.0    459.1    662.7     44.6     17.4
   u_dft.active_angle_scale[1]               229.12   61.56     4   229.7-243.2    383.0    632.3     61.5     25.7
   u_dft.active_angle_scale[2]               232.90   61.02     2   233.4-233.6    450.7    660.0     43.5     16.6
   u_dft.active_angle_scale[3]               230.36   61.29     2   231.5-231.6    446.4    654.5     49.3     21.3
   u_dft.active_angle_scale[4]               227.23   62.37     4   228.1-246.8    466.5    676.6     46.4     18.7
   u_dft.active_angle_scale[5]               235.39   61.02     2   235.6-236.0    451.1    669.8     44.0     16.7
   u_dft.active_angle_scale[6]               227.66   62.10     2   229.0-229.5    464.8    674.8     42.8     16.1
   u_dft.active_angle_scale[7]               233.44   61.29     2   234.4-235.5    482.9    682.3     47.5     19.2
   u_dft.active_angle_scale[8]               236.79   61.02     3   236.9-246.8    466.7    666.2     53.2     22.1
   u_dft.active_angle_scale[9]               238.46   65.61     2   237.8-238.7    450.1    664.8     63.0     26.5
   u_dft.active_angle_scale[10]              226.15   63.45     2   227.2-232.1    442.1    653.8     62.4     26.1
   u_dft.active_angle_scale[11]              235.49   69.66     2   235.5-236.7    454.0    656.6     63.1     25.4
   u_dft.active_angle_scale[12]              236.63   60.75     2   237.3-237.8    461.4    661.6     83.3     37.3
   u_dft.active_angle_scale[13]              234.79   61.29     2   234.9-235.4    494.7    675.9     85.4     39.3
   u_dft.active_angle_scale[14]              231.55   61.02     2   232.2-237.0    486.5    673.0     48.7     20.1
   u_dft.active_angle_scale[15]              234.58   61.56     2   234.4-236.7    496.0    680.9     46.2     18.5
   u_dft.active_angle_scale[16]              237.11   62.37     2   237.1-239.4    403.0    636.5     46.7     18.8
   u_dft.active_angle_scale[17]              238.46   65.88     2   238.2-239.3    459.9    665.2     40.0     14.7
   u_dft.active_angle_scale[18]              236.63   69.12     2   237.1-237.5    460.3    668.5     43.8     16.4
   u_dft.active_angle_scale[19]              237.22   61.83     2   237.6-238.3    478.4    670.8     45.1     18.0
   u_dft.active_angle_scale[20]              238.46   64.26     2   238.1-239.4    486.9    674.1     40.1     14.8
   u_dft.active_angle_scale[21]              238.73   63.18     2   239.5-239.9    507.0    678.0     84.9     38.0
   u_dft.active_angle_scale[22]              238.46   61.29     2   238.6-239.7    478.1    667.3     43.9     18.3
   u_dft.active_angle_scale[23]              238.46   61.56     2   238.2-240.4    510.0    679.3     72.5     28.5
   u_dft.active_angle_scale[24]              239.17   63.99     2   238.8-240.2    474.1    667.1     40.6     15.2
   u_dft.active_angle_scale[25]              238.84   63.72     2   238.7-239.5    472.0    666.7     40.6     15.2
   u_dft.active_angle_scale[26]              238.63   62.37     2   238.2-240.8    460.8    661.2     66.8     28.8
   clones 2, worst setup slack 10.1 ps, worst hold slack 14.7 ps

A fourth access shape
=====================

The SRAM access stubs break M4.W.5 because their M4 runs 24 nm wide across
M4's preferred direction. A fourth shape was tried with ``make sram-trial``
(one turned SRAM, 92 pins), drawn with the kit's ``VIA45`` on the pin's M5
track just outside the macro: an M4 bar 46 by 24 nm along the preferred
direction, touching the pin's outer edge, and M5 from its cut outward. The
bar is wide enough for the deck. The router's own check, on a fresh read of
the routed trial, gives 700 markers.

.. list-table::
   :header-rows: 1

   * - router's check, fresh read
     - markers
   * - short, the bar against the SRAM's M4 obstruction beside the pin
     - 278
   * - rect only, the bar and the pin joined into one T-shaped polygon
     - 276
   * - cut enclosure (LEF58), the V4 at the end of the pin
     - 86
   * - spacing to the SRAM's supply pins
     - 59
   * - end-of-line keep-out
     - 1

With the bar centred on an M4 track (the SRAM moved by 24 nm) the count is
the same within one, so track alignment is not the cause. The check that runs
in the routing session itself reported 0 markers, because it does not read
the stubs drawn after routing (as the route stage notes), and the deck was
stopped unfinished on the trial's GDS after 27 minutes.

This closes the question for the present abstract. The router treats any M4
that touches the macro outside the pin's 24 nm as a short with the
obstruction, and accepts only a rectangle for the pin and its wire together,
so the M4 that leaves the pin is 24 nm wide. The deck does not see the pin,
because the SRAM has no layout, and asks every M4 piece that it does see to
be 44 nm wide in x. A V4 on the pin itself would need 11 nm of M4 beyond the
pin, inside the obstruction. Both rule sets hold only with the pins on an
edge that M4 leaves along its preferred direction, which is the SRAM
standing upright, 166.6 um tall, and the specified outline is 128.25 um
tall. M4.W.5 stays open.

Sign-off
========

``make signoff-record`` ran the own checks beside sign-off once the timing
views were written, from 08:14 to 09:41, and wrote ``runs/signoff.csv``. The
release run (``signoff run signoff/ucix.toml --release``) ran beside it in its
own folder, started six minutes later, and the two shared the machine with
at least 7 GB to spare; the routing check took 81 minutes instead of 60.

.. code-block:: text

   SIGNOFF FAIL ucix (not signed off): 26 passed; failed: electrical; open: drc
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row ucix:electrical: remove the row
   OPEN  drc     fail rule/M4.W.5: 26 of 'Min. horizontal width of M4 : 44nm'

   SIGNOFF FAIL ucix (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every electrical item passed. The check failed on run 7's pending row, which
was still in the checkout that the run was made from, and the row is removed
in ``a72fea3``. The release run failed electrical for the same reason, and
DRC because a release allows nothing open. With that pending list the only
open sign-off item is M4.W.5. A second record run on the same database with
the new list followed from 09:42 to 10:46 (``make signoff-record`` in a
clean checkout of ``a72fea3``), alone on the machine.

.. code-block:: text

   SIGNOFF OPEN ucix (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rebuilt only the timing views, because their make rule then followed file
dates. The rule now follows their inputs'
content like the flow stages, and in a copy of run 8's build it wrote the
same two views once and nothing more after the inputs were touched.

.. list-table:: Sign-off slack of run 8 in ps
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - run 7 hold
   * - func, SS
     - +6.4
     - +11.1
     - +23.9
   * - func, TT
     - +221.7
     - +7.1
     - +14.4
   * - func, FF
     - +297.9
     - +0.5
     - +0.5
   * - shift, SS
     - +636.6
     - +12.1
     - +12.1
   * - shift, FF
     - +721.8
     - +0.9
     - +0.9

The least hold at SS and TT is now ``s_axis_tvalid`` into
``u_front.port_valid`` (+11.1 and +7.1 ps; +2.0 ps at FF). Run 7's ECO had
slowed that input's buffer for a hold miss that only the flow saw, and run 8
leaves it as placed. The worst slew is 299.0 ps at SS (the scan enable of
``u_back.u_dmap.valid_3[0]``), clock-pin slew 43.3 ps at TT, IR drop 1.83% on
VDD and 1.35% on VSS at 75.0 mW, all as in run 7. The own checks pass: all
eight chains flush, the four-state simulation passes, SLVT is 22.9% against
32%, the clone report has no negative slack, and the floorplan check passes.

Not run or not checked: the deck ran on 136 of the die's 676 windows, as
sign-off samples them, and the M4.W.5 count over the whole die was not
measured. 