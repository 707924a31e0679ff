=====================================
Clock balance and flavour ECO (run 7)
=====================================

Run 7 takes the fixes of run 6's sign-off misses through the whole flow. It
ran by ``make`` in an empty ``build/``, stage by stage: synthesis to global
placement at ``ad63005`` (whose inputs are unchanged since), placement at
``7e0cba0``, the clock tree at ``36d819f``, the route stage at ``7a43993``
and the ECO and final stages at ``43665ad``. Placement and the clock tree use 4 threads and the router 12.
Slack is at SS for setup and FF for hold unless the row says otherwise.

What changed
============

- Each constant load gets a tie cell of its own beside it
  (``repair_tie_fanout``). In run 6 one ``TIELOx1`` drove 19 pins over
  451 um, and sign-off read 973.9 ps of slew at one of them.
- Every ``repair_design`` keeps 35% of the slew limit free (20% before).
  Run 6's extracted slews reached 1.29 times the repair target at SS and
  1.40 times at FF, on a 96-load buffer of the scan enable.
- An SRAM clock pin that a cloned port clock gate drove directly gets a
  leaf buffer (run 6: an ``ICGx1`` at 384 ps of slew), and a tree net that
  drives registers beside its buffers over more than 30 um hands the
  registers to a leaf of their own (run 6: 99.6 ps of clock-pin slew at TT).
- The clock gates' branches are balanced after the tree is built
  (``flow/clock_balance.tcl``, below).
- Hold repair after the tree and in the route stage leaves 25 ps of setup
  on every path that it buffers. In run 6 six hold buffers sat on the worst
  setup path.
- The ECO stage swaps cells between threshold-voltage flavours on the routed
  block, which needs no routing (below).

Clock branches
==============

Run 6's tree clocked its ungated registers behind 15 delay buffers, and the
branch means at SS ranged from 588 to 671 ps on placement parasitics.
Extraction moved every branch 49 to 64 ps earlier, so the spread stayed. The
worst setup path ran from an ungated front-end register, clocked 23 ps after
the mean, into the estimator. On top of the skew, the 5% clock derates act on
all of the 560 ps that the two branches do not share.

``flow/clock_balance.tcl`` finds each gate's branch, compares its mean
arrival with the mean over all registers of the clock, and moves whole
buffers of 24 ps. A late branch loses delay buffers that feed it alone, and
an early one gets buffers ahead of its gate's clock input. The first tree of
run 7 put those buffers after the gate instead. The cloned SRAM port gates
then kept their clock inputs 200 ps early, and their enable check missed by
30.9 ps after the route stage's repair. That route stage was stopped, and
the tree was built again with the buffers ahead of the gates.

.. list-table:: Branch means at SS on placement parasitics, run 7
   :header-rows: 1

   * - branch
     - registers
     - after the tree (ps)
     - balanced (ps)
   * - ungated
     - 69
     - 625.4
     - 602.2
   * - ``u_front``
     - 1,228
     - 592.3
     - 615.7
   * - ``u_back`` estimator
     - 693
     - 621.2
     - 621.2
   * - ``u_back`` output
     - 1,826
     - 608.4
     - 608.4
   * - ``u_dft.lanes[0]``
     - 1,945
     - 587.0
     - 610.4
   * - ``u_dft.lanes[1]``
     - 2,007
     - 609.6
     - 609.6
   * - ``u_dft`` control
     - 235
     - 667.4
     - 671.5
   * - ``u_table``
     - 459
     - 631.0
     - 631.0
   * - SRAM port banks (six)
     - 91 or 92 each
     - 558.2 to 644.6
     - 599.8 to 616.8
   * - cloned SRAM port gates (three)
     - 1 each
     - 475.7 to 490.3
     - 593.0 to 607.0

The ``u_dft`` control branch stays late, because its delay buffers are
shared with other branches.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
   * - placement
     - placement estimate, ideal clocks
     - -14.5
     - -308.7
     - not timed
     - 108,694 (SLVT 23.1%)
   * - clock tree, first
     - placement estimate
     - -30.9, a cloned SRAM port gate's enable
     - -46.1
     - -22.2 at FF
     - 114,096 (4,324 hold buffers)
   * - clock tree
     - placement estimate
     - +5.6
     - 0
     - +6.1 at FF, +23.0 at SS
     - 114,318 (721 clock, 4,561 hold buffers)
   * - global route, before hold repair
     - global route
     - +5.0
     - 0
     - not reported
     - 
   * - global route, after hold repair
     - global route
     - -95.8
     - -793.7
     - +7.1 at FF, +24.1 at SS
     - 
   * - routed
     - extracted
     - -78.1
     - -531.7
     - -10.5 at FF, -12.7 at SS
     - 
   * - after the flavour ECO
     - extracted
     - +6.4
     - 0
     - -6.7 at FF, +0.2 at SS
     - 117,506 (SLVT 22.9%), 841,816 fill

Tie cells went from 2 to 28, and repair at the 35% slew margin inserted 5,465
buffers in placement where run 6 had 4,265.

The route stage ran three times. The first, on the first tree, was stopped
in its hold repair once the gates' enable misses were understood. The second
and third ran on the rebuilt tree. Setup repair on global-route parasitics
reached +5.0 ps in both, and hold repair on placement parasitics then took it
to -91.1 ps (hold margin 20 ps, 25 ps of setup kept) and -95.8 ps (15 ps, 50 ps
kept). The hold repair added about 2,800 buffers in the third run, eleven of
them on one equalizer path (``u_front.beat_gain[1]`` to
``u_eq.exponent_2[3]``), although its setup guard was 50 ps. Its guard does
not hold on global-route parasitics. The second run was stopped at the start
of detailed routing and the third went on, so that the ECO stage could be
tried on it. Hold chains at the endpoint pins only, in place of the
resizer's hold repair in the route stage, are the next step.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22443.
   [INFO DRT-0199]   Number of violations = 2083.
   [INFO DRT-0199]   Number of violations = 1268.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 unrouted nets
   global route, slow: setup wns -95.8 ps, tns -793.7 ps; hold wns 24.1 ps, tns 0.0 ps
   global route, fast: setup wns 282.8 ps, tns 0.0 ps; hold wns 7.1 ps, tns 0.0 ps

Global route has no overflow. Detailed routing with 12 threads ended with no
violation in 81 minutes, with a peak of 40.5 GB, and the route stage took
108 minutes. Fill placed 841,816 filler cells.

Flavour ECO
===========

The extracted timing of the routed block showed the global route's setup
miss, smaller, and hold misses at the stream inputs.

.. code-block:: text

   routed, slow: setup wns -78.1 ps, tns -531.7 ps; hold wns -12.7 ps, tns -13.7 ps
   routed, fast: setup wns 280.1 ps, tns 0.0 ps; hold wns -10.5 ps, tns -16.5 ps
   eco: 231 cells swapped, 266 swaps for setup and 4 for hold; no cell added or moved
   after the swaps, same parasitics, slow: setup wns 6.4 ps, tns 0.0 ps; hold wns 0.2 ps, tns 0.0 ps
   after the swaps, same parasitics, fast: setup wns 280.1 ps, tns 0.0 ps; hold wns -6.7 ps, tns -6.8 ps
   eco stage: 4.5 min

The kit's LVT, RVT and SLVT flavours of a cell have the same outline, pins
and obstructions, so the stage changes no wire and the extracted parasitics
stay valid. For each failing setup endpoint it moves the cells of the worst
path to the next faster flavour and keeps a swap only where the hold slack
through the cell stays at 5 ps or more at both corners. For each failing hold
endpoint it moves one cell of the path to a slower flavour where the setup
slack through it stays at 2 ps or more. The swaps are listed in
``eco_swaps.txt`` and applied by ``flow/eco_apply.tcl`` to the database that
the stage wrote before it extracted, because extraction drops the router's
patches. Each swap is checked to keep the cell's size.

Tried on run 6's routed database first, the stage took setup from -39.2 to
-11.3 ps. ``repair_timing`` with only its ``vt_swap`` move gave the same
setup but ignores hold, which is why the stage has its own loop. Its first
pass on run 7 stopped in ``eco_apply.tcl``, which read each line as a Tcl
list and so lost the backslashes of an escaped name. The line is now split
as text.

The hold misses left are the stream inputs: ``s_axis_tvalid`` into
``u_front.port_valid`` at -6.7 ps at FF and ``s_axis_tdata[17]`` into
``u_front.lookup_bank`` at -0.1 ps. Their paths hold the port buffer and a
hold buffer or two, and no flavour swap gains enough. A larger hold margin
for the input ports in the flow's constraints, so that their delay is
placed at the ports before routing, is the next step.

Final stage
===========

The final stage drew 806,588 wire segments and 177,582 router patches from
the database into the GDS. It placed 117,506 cells (SLVT 22.9%) and 841,816
fill cells, and its own report repeats the ECO's slack. Two pins remain over
the slew limit at SS in the flow's extraction, both on one net: an ``INVx1``
that drives ``est_data0[8]`` 69 um to a single ``NAND2x1`` (run 6 missed on
``est_data0[5]``, the same kind of net, at 330.7 ps). Repair at the 35%
margin did not reach it, so its estimate must have been under 208 ps.

.. code-block:: text

   max slew
   _107264_/B                            320.00  325.14   -5.14 (VIOLATED)
   _166188_/Y                            320.00  322.52   -2.52 (VIOLATED)

The own checks pass on the final database: all eight chains flush, the
four-state simulation passes, SLVT is 22.9% against 32%, the clone report
has no negative slack, and the floorplan check passes.

Sign-off
========

``make signoff-record`` ran on the final database, started on the tree of
``43665ad``, in 61 minutes, and wrote ``runs/signoff.csv``. An attempt to add
``--release`` to the same run stopped at once, because the command compares a
release's figures with the record and wants the record written in a run of
its own.

.. code-block:: text

   SIGNOFF FAIL ucix (not signed off): 24 passed; failed: slack, clocks; open: drc, electrical
   FAIL  slack   fail pending/*: nothing fails under the pending row ucix:slack: remove the row
   FAIL  clocks  fail pending/*: nothing fails under the pending row ucix:clocks: remove the row
   OPEN  electrical  fail slew/func/SS: 2 pins over; worst _107264_/B 0.3251 ns (at most 0.32)
   OPEN  drc     fail rule/M4.W.5: 26 of 'Min. horizontal width of M4 : 44nm'

Slack and clocks passed every item. They failed only on their run 6 pending
rows, which are now removed, as is the clone check's row.

.. list-table:: Sign-off slack of run 7 in ps (func)
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +6.4
     - +23.9
   * - TT
     - +221.7
     - +14.4
   * - FF
     - +337.6
     - +0.5

Shift mode met setup and hold at every corner. Clock-pin slew at TT is at most
43.3 ps (run 6: 99.6 ps). IR drop is 1.83% on VDD and 1.35% on VSS at 75.0 mW
of the workload at TT.

The release run (``signoff run signoff/ucix.toml --release``) followed on
the same database, with the pending rows of slack, clocks and the clone check
removed, in 56 minutes.

.. code-block:: text

   SIGNOFF FAIL ucix (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release counts the open DRC and electrical items as failures.
