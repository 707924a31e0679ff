==========================
First pass to GDS (run 5)
==========================

Run by ``make final`` from an empty ``build/`` at commit ``fecd92f`` (RTL of
``c11e50e``), with the final stage run again at ``8a5cf28`` to rename two
nets, and ``make signoff-record`` there. Placement and routing use 4 and
8 threads. Slack is at SS for setup and FF for hold unless the row says
otherwise, with 5% derates and 27 ps of setup uncertainty.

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
     - -10.6
     - -119.1
     - not timed
     - 105,400
   * - clock tree
     - placement estimate
     - 5.7
     - 0
     - -4.9
     - 108,826
   * - global route
     - global route
     - -2.8
     - -7.2
     - 0.5
     - not counted
   * - routed
     - extracted
     - -13.9
     - -32.7
     - -17.5 at FF, -19.5 at SS
     - 109,643

The global route has no overflow on any layer (M2 27.9% used, M3 21.5%,
M4 18.7%) and 757,045 um of wire. Detailed routing ended with no violation
and no unrouted net after 2 h 38 min for the whole stage, with a peak of
about 37 GB. Fill added 862,709 filler cells. SLVT cells are 22.9% of the
placed cells.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20806.
   [INFO DRT-0199]   Number of violations = 2162.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 unrouted nets
   route stage: 157.8 min

Extracted timing
================

The extracted setup misses end in the first lane's butterfly inputs, from
the buffer read register ``u_buffers.dft_read_data1[33]`` to
``u_bfly.outer_input[0][16..19]`` (-13.9 ps), the same kind of path that
was worst at global route. The hold misses at FF are mostly ``s_axis_tdata``
bits into the front end's beat registers (-17.5 ps on ``beat_gain[1]``),
which hold repair on global-route parasitics had left with less than 1 ps.

ECO
===

``flow/eco.tcl`` reads the routed block, extracts it and repairs the short
endpoints. On the first try, repair found 4 setup and 168 hold endpoints and
fixed them with one resize and 59 hold buffers. The stage then stopped,
because the SRAM pins could not be reopened for the router on dont-touch
instances (ODB-0370). That was fixed. On the second try the router, in a
fresh session, did not stay with the touched nets.

.. code-block:: text

   Completing 20% with 0 violations.
   elapsed time = 00:08:46, memory = 39982.84 (MB).
   Completing 30% with 1044587 violations.
   elapsed time = 00:10:57, memory = 42086.49 (MB).

It was stopped before memory ran out. The stage now only reports the routed
block's extracted timing (``ECO_REPAIR = 0``), and the misses above stand in
``signoff/pending``. The cause is not known yet. On the one-SRAM trial
database the same sequence rerouted cleanly, but its first pass also
reported 581 markers after a single resize.

Sign-off
========

``make signoff-record`` ran on the final database after the net renaming
(commit ``8a5cf28``), in both modes at SS, TT and FF. Its check lines:

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, equiv, gatesim, grid, macros,
         placement, parasitics, corners, power, constrained, exceptions, sdc
   OPEN  size         99756 cells (at most 81000), buffers and ties aside
   OPEN  slack        33 of 42 items passed
   FAIL  structure    1 latches not listed under [[allow]] what = "latch": scan_lockup_0_0
   FAIL  lvs          7 wires, vias or pins of the database are missing from the GDS (on M2)
   FAIL  rtl          8 of 9452 registers' next states differ from the RTL (fine_cos_deficit)
   FAIL  drc          V1.M2.EN.2 41830, M3.S.6 2428, M2.S.6 313, V1.S.3 45, M4.W.5 26
   FAIL  electrical   slew/func/SS: 95 pins over; worst u_buffers.dft_read_data0[33]/D 0.3946 ns
   FAIL  crossings    3046 crossings with no [[crossing]] entry
   FAIL  clocks       slew/func/TT: 86.195 ps (at most 60); 42 of 9262 pins over
   N/A   antenna, rebuilt, frozen
   FAIL  ir           drop/VDD: 26.513 % (at most 3), 186 mV; drop/VSS: 43.59 %, 305 mV
   FAIL  routing      Corner_Spacing M3 5781, M2 656, M4 575, and a few more; no wire has a patch
   PASS  goals
   SIGNOFF FAIL ucix (not signed off): 17 passed

The slack items that fail:

.. list-table::
   :header-rows: 1

   * - item
     - worst (ps)
     - endpoints
     - worst path
   * - setup/func/SS
     - -674.6
     - 4
     - ``scan_in[0]`` to the first ring flop's ``SI``
   * - hold/func/SS
     - -11.0
     - 4
     - ``s_axis_tdata[5]`` to ``u_front.beat_i[5]``
   * - hold/func/FF
     - -9.4
     - 24
     - ``u_buffers.beside_data[175]`` to ``beside_data[106]/SI``
   * - hold/shift/SS
     - -205.4
     - 228
     - ``u_ring.status_request`` to the job table's request synchronizer
   * - hold/shift/FF
     - -136.7
     - 360
     - the same

The setup miss is a constraint fault. ``constraints/func.sdc`` gives
``scan_in`` a budget against ``clk``, so the path from ``scan_in[0]`` to the
first flop of chain 0, a ``ring_clk`` flop, is timed as a crossing, where
the flow had left it out. The shift hold misses are the functional crossing
paths into the synchronizers, which shift times between the two trees of
its one tester clock and which the flow, timing the clocks as asynchronous,
never repaired. Each check that fails has a row in ``signoff/pending``. The
structure failure has been mended in ``signoff/ucix.toml`` since, and not
run again. The routing markers come with sign-off's note that no wire has a
patch: the ECO stage extracted parasitics before it wrote ``eco.odb``, which
drops the router's patches. ``flow/eco.tcl`` now writes the database first,
not run again, and the DRC's V1 enclosure markers are likely the same cause.

Not checked
===========

The routed database was not opened in the GUI. Before the net renaming, two
register clones' nets were not matched when ``final.spef`` was read back
(STA-1652); after it the views' sessions show no such warning.
