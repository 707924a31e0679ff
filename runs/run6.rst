==================================
Closure pass (run 6)
==================================

Run 6 takes the fixes of run 5's sign-off misses through the whole flow. It
ran by ``make route`` in the existing ``build/``, from synthesis at commit
``900df45``. The clock tree was built again at ``bd1db47`` and ``60db27b``, and
the route stage ran four times, at ``900df45``, ``bd1db47``, ``60db27b`` and
``df66a86``, as described under "Hold repair". Placement and the clock tree
use 4 threads and the router 12. Slack is at SS for setup and FF for hold
unless the row says otherwise.

What changed
============

- Synthesis runs ``synth -nordff``, so that no flop is merged into a table's
  read port (sign-off's ``rtl`` check, run 5).
- ``rtl/ucix_job_table.sv`` takes the transfer request after a ring reset only
  once the ring node has been seen to drop it (the ring unit bench's crossing
  rule 5 failed on the frozen RTL).
- The outline is the specification's fixed 513.0 x 128.25 um.
- The supply grid reaches the rows beside the SRAMs, and M8 and M9 are wider
  and M8 denser (``runs/grid_ir.rst``).
- Every SRAM read data pin drives one buffer in its pin channel, and every
  ``repair_design`` keeps a 20% slew margin.
- Clock leaves longer than 30 um are split (85 of them).
- Hold is repaired to 15 ps after the tree and to 20 ps in the route stage.
- The GDS takes its signal wires from the database (``scripts/def_to_gds.py``)
  and the ECO stage writes its database before it extracts.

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
   * - floorplan
     - none
     - not timed
     - not timed
     - not timed
     - utilization 52.9%
   * - placement
     - placement estimate, ideal clocks
     - -11.6
     - -138.4
     - not timed
     - 107,410 (SLVT 23.0%)
   * - clock tree
     - placement estimate
     - -37.1 at SS, 1 endpoint
     - -37.1
     - 10.5 at FF, 16.7 at SS
     - 113,096 (699 clock, 4,640 hold buffers)

Hold repair
===========

Run 5 lost 18 ps of hold at FF between the route stage's global-route
estimate and extraction, so run 6 first raised the route stage's hold margin
from 10 to 25 ps. Hold repair then found 7,084 endpoints under the margin on
global-route parasitics and had not finished after 40 minutes. A stack of
the process showed why: every hold buffer made the parasitics estimator
reroute the dirty nets, and FastRoute checked the whole grid each time.

::

    #1  grt::FastRouteCore::check2DEdgesUsage()
    #5  grt::GlobalRouter::updateDirtyRoutes(bool)
    #6  est::EstimateParasitics::updateParasitics()
    #7  rsz::RepairHold::makeHoldDelay(...)

Moving the whole margin to the clock tree stage (25 ps on placement
parasitics, ``bd1db47``) made things worse: 8,593 endpoints, 10,920 hold
buffers and RSZ-0064 at -39.0 ps, where 15 ps had given 4,640 buffers and
+10.5 ps. The tree stage went back to 15 ps, and the route stage now repairs
hold on placement parasitics to 20 ps (``60db27b``). That run crashed in the
next ``detailed_placement`` (signal 11 in ``GlobalRouter::addDirtyNet``),
because the 4,397 new hold buffers' nets were made before the router entered
incremental mode and it had never seen them. The router now enters
incremental mode before the hold repair (``df66a86``).

SRAM access stubs and M4.W.5
============================

The kit's DRC deck wants M4 at least 44 nm wide in x (M4.W.5). Each SRAM
access stub's M4 piece is 24 nm wide and 87 nm long, across M4's preferred
direction from the 24 x 24 nm pin, so every stub breaks the rule twice (26
markers in the 136 sampled windows of run 5 rebuilt with patches kept, about
1,100 over the die). The deck sees only this M4, because the SRAM has no
layout. Three stub shapes were tried on that database, each checked with the
deck on clips of 184 stubs and with the router's own check on one pin row.

.. list-table::
   :header-rows: 1

   * - stub M4
     - deck, M4.W.5
     - router's check
   * - 24 nm, as drawn
     - 368
     - 0 markers
   * - 44 nm wide, over the pin
     - 0
     - 186 shorts with the SRAM's obstruction, 96 spacing to its supply pins, 24 corner spacing
   * - 44 nm wide, from the macro edge outward
     - 0
     - 278 shorts, 276 "rect only", 84 spacing

The two rule sets disagree at these pins: the router's technology LEF sees a
24 nm pin under an M4 obstruction that covers the whole macro, with supply
pins 24 nm away. A fix needs access along M4's preferred direction, such as
an SRAM abstract with its pins on a long edge, which the 166.6 um SRAM cannot
have standing in a 128.25 um die. The stub stays as drawn, and the class
stays open.

Clock arrival by unit
=====================

After the tree, the ``clk`` registers are clocked between 564 and 690 ps at
SS (placement parasitics, ``scripts/clock_spread.tcl`` on ``cts.odb``). The
units' means differ by 64 ps, and each gated branch adds its own spread.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``u_front``
     - 1,283
     - 585.0
     - 600.0
     - 667.5
   * - ``u_buffers``
     - 690
     - 563.8
     - 629.3
     - 672.0
   * - ``u_back``
     - 2,521
     - 626.7
     - 638.4
     - 666.3
   * - ``u_dft.lanes[0]``
     - 1,917
     - 627.5
     - 644.0
     - 667.1
   * - ``u_dft.lanes[1]``
     - 2,009
     - 633.3
     - 661.7
     - 690.1
   * - ``u_dft`` (control)
     - 261
     - 635.9
     - 663.6
     - 676.6
   * - ``u_table``
     - 467
     - 652.1
     - 655.5
     - 674.5

With the launch clock late and the capture clock early, hold repair adds
long buffer chains, and where such a chain lies on a setup path as well, it
costs setup. The worst path at global route runs from the front end's
``beat_gain[1]`` (clocked at 686.5 ps) through seven hold buffers into the
equalizer's ``exponent_2[2]`` (clocked at 557.4 ps) and misses by 51.1 ps.
Balancing the gated branches of the tree is the next work on timing.

Route stage
===========

The last route stage ran its global route, repair and hold repair from the
clock tree database at ``df66a86`` and wrote ``global_route.odb``, then
stopped where the access terminals were made (ODB-0372: the SRAM read data
nets were still dont-touch from placement). ``flow/route.tcl`` now releases
them first (``d30782a``), and the rest of the stage ran from
``global_route.odb`` in a session of its own, the script's lines from the
SRAM pin access on, so that the global route and repair were not redone. The
stage's inputs hash was written for the fixed script.

Global route has no overflow (M2 28.0%, M3 21.8%, M4 18.9% used) and
761,272 um of wire. Hold repair on placement parasitics found 5,521
endpoints under 20 ps and inserted 4,397 buffers. Detailed routing with 12
threads ended with no violation and no unrouted net in 85 minutes, with a
peak of 40.0 GB, and fill placed 837,299 filler cells.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22119.
   [INFO DRT-0199]   Number of violations = 2148.
   [INFO DRT-0199]   Number of violations = 1197.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 unrouted nets
   global route, slow: setup wns -51.1 ps, tns -1886.9 ps; hold wns 21.6 ps, tns 0.0 ps
   global route, fast: setup wns 304.1 ps, tns 0.0 ps; hold wns 12.1 ps, tns 0.0 ps

Extracted timing
================

The ECO stage extracts the routed block and, with repair off, only reports.

.. code-block:: text

   routed, slow: setup wns -39.2 ps, tns -713.4 ps; hold wns -7.8 ps, tns -18.9 ps
   routed, fast: setup wns 289.3 ps, tns 0.0 ps; hold wns -7.9 ps, tns -22.1 ps

The worst setup paths start at the front end's ``start_valid`` and
``beat_gain[1]`` and end in the estimator's multiplicand and the
equalizer's exponent, as at global route. The hold misses are
``s_axis_tdata`` bits into the front end, 7.9 ps at FF where run 5 had
17.5 ps: the route stage's 20 ps margin on placement parasitics did not cover
all of the difference to extraction.

Final stage
===========

The final stage drew 804,848 wire segments and 178,294 router patches from
the database into the GDS. It placed 119,590 cells (SLVT 21.7%) and 837,299
fill cells. Its own report shows the same slack as the ECO stage and slew
misses that the sign-off's electrical check will judge.

.. code-block:: text

   max slew
   _122553_/B2                           320.00  973.90 -653.90 (VIOLATED)
   clone_1_u_buffers.buffer[0].bank[1].u_gate.u_icg/GCLK  320.00  384.23  -64.23 (VIOLATED)
   clone9646/A                           320.00  359.05  -39.05 (VIOLATED)

The first is a pin tied low by a ``TIELOx1`` cell placed far from it; tie
cells are not yet moved to their loads. The second is the first net after a
cloned SRAM port clock gate, and the third a repair clone at FF.

The picture (``runs/layout.png``, ``make picture``) shows part of the front
end placed at the bottom of the die near ``m_axis``, far from ``s_axis`` at
the top, which lengthens the paths from the beat registers into the
equalizer.

Sign-off
========

``make signoff-record`` ran the own checks and ``signoff run --record -j 12``
on the final database, started on the tree of commit ``183bf4e``; the whole
run took 58 minutes.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   OPEN  slack        38 of 42 items passed
   FAIL  clocks       14 of 16 items passed
   OPEN  drc          3 of 4 items passed
   PASS  routing      6 of 6 items passed, 3426 s
   SIGNOFF FAIL ucix (not signed off): 24 passed; failed: clocks, electrical; open: drc, slack

.. list-table::
   :header-rows: 1

   * - check
     - run 5
     - run 6
   * - slack, func setup at SS
     - -674.6 ps (scan_in into a ring_clk SI)
     - -39.2 ps, 58 endpoints
   * - slack, hold
     - func -11.0 ps at SS, shift -205.4 ps
     - func -15.2 ps at SS and -11.8 ps at FF, 7 endpoints; shift met
   * - structure, crossings, rtl, lvs, routing, ir
     - fail
     - pass
   * - IR drop
     - VDD 26.5%, VSS 43.6%
     - VDD 1.83%, VSS 1.31% (74.8 mW)
   * - DRC
     - 44,642 markers in five rules
     - 26 M4.W.5 at the SRAM access stubs
   * - slew, SS
     - 95 pins, worst 394.6 ps (SRAM read data)
     - 21 pins, worst 973.9 ps (a tie cell far from its load)
   * - clock-pin slew, TT
     - 42 pins, worst 86.2 ps
     - 1 pin, 99.6 ps
   * - timed endpoints
     - 38,034
     - 19,534

The SRAM read data no longer breaks the slew limit. The new slew misses are
a tie cell placed far from its one load, the output of the cloned SRAM port
clock gates, and repair clones at FF. Of the own checks, scan shift,
four-state, SLVT share and floorplan pass, and the clone check fails on
``u_back.active_modulation[1]_clone1`` at -3.7 ps setup.

A second run of the power and IR checks (``signoff run --only power,ir``)
followed, meant to add 4 mW for each SRAM through ``power.macro_mw``. It gave
the same figures to the digits shown (74.752 mW, VDD 1.83%, VSS 1.31%),
because the locked limits set that key from the start, so both runs already
counted it. A later reading of run 7's sign-off outputs shows how: each SRAM
carries its Liberty power plus the 4 mW (``runs/run8.rst``).

Hand-off
========

``make handoff HANDOFF_RUN=6`` built ``build/handoff`` from the final
database in the existing build, at commit ``130c9dc``. Its clock report on
extracted parasitics gives these insertion delays from the clock port.

.. code-block:: text

   corner slow
   clock     sinks       count      min     mean      max     skew
   clk       registers    9152    478.7    546.0    589.5    110.8
   clk       srams           6    504.5    540.5    582.4     77.9
   ring_clk  registers     100    286.4    292.3    300.5     14.1
   corner fast
   clk       registers    9152    319.1    358.7    396.1     77.0
