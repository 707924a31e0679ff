==========================
First pass to GDS (run 5)
==========================

Run by ``make final`` and ``make signoff-record`` from an empty ``build/``
at commit ``fecd92f`` (RTL of ``c11e50e``). Placement and routing use 4 and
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

Not checked
===========

The routed database was not opened in the GUI. Two register clones
(``u_back.active_modulation[1]`` and ``[2]``) have an escaped name in the
database that the SPEF reader does not match, so 23 of their pins get no
parasitics when ``final.spef`` is read back (STA-1652).
