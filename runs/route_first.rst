=========================
First routing of the block
=========================

Run by ``flow/route.tcl`` on the clock tree database with SRAM clock buffers
(:doc:`cts_sram_clock`), 108,845 placed cells, with 8 threads. Signals are
routed on M1 to M7 with a global-route adjustment of 0.25 on every layer.
Slack is at SS for setup and FF for hold, on global-route parasitics.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1217269        341750           28.08%             0 /  0 /  0
   M3             1576499        341194           21.64%             0 /  0 /  0
   M4             1200192        221785           18.48%             0 /  0 /  0
   Total          7761669       1030392           13.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 756724 um

The first global route has no overflow. On its parasitics, 639 endpoints
missed setup (WNS -31.9 ps) and 331 missed hold (WNS -22.1 ps). Repair
inserted 328 buffers and resized 519 cells for setup and added 205 hold
buffers. Detailed placement and the incremental reroute after repair left a
few endpoints short again.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS at SS (ps)
     - -31.9
     - -7.7
   * - setup TNS at SS (ps)
     - -5,012
     - -25.1
   * - hold WNS at FF (ps)
     - -22.1
     - 0.4
   * - overflow
     - 0
     - 0

The remaining setup misses end in the transform lanes: the buffer read data
into the butterfly input (``dft_read_data1`` to ``inner_input``, -7.7 ps), the
butterfly products (``product_first`` to ``inner_upper`` and
``second_lower``) and the twiddle's ``cos_by_fine_sin``. The worst hold
endpoint at FF keeps 0.4 ps.

Earlier attempts
================

On the first clock tree database (SRAM clock pins joined to the nearest leaf,
11,054 hold buffers) the stage placed decap and filler cells before detailed
routing. The router then held 38 GB in its first pass at 80% and was stopped,
because the machine has 47 GB. Fill now goes in after routing, plain fillers
only, since the decap cells have M1 shapes that routed wires may cross.

Two stage faults were found on the way and fixed: ``detailed_route
-bottom_routing_layer`` is refused in this OpenROAD (DRT-0509, the layers come
from ``set_routing_layers``), and ``insert_buffer`` without a buffer name
crashes, so the hold leftovers are buffered by database edits.

Detailed route
==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21136.
   [INFO DRT-0199]   Number of violations = 2327.
   [INFO DRT-0199]   Number of violations = 1223.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:54:53, elapsed time = 01:51:31, memory = 35224.95 (MB), peak = 38575.86 (MB)
   route: 552 access stubs drawn
   [INFO DPL-0001] Placed 863060 filler instances.
   [ERROR DRT-0108] Unsupported via in db.

Detailed routing converged to zero violations in 1 h 52 min with a peak of
38.6 GB. The stage then stopped in ``drt::check_drc``, before the database was
written, and the routing was lost. The stubs' via is made by
``close_sram_pins`` after the router has read the design's vias, so the
checker in the same session does not know it. The check is no longer run in
the stage. The router's count of zero stands for the wiring before the stubs,
and the stubs are left to sign-off's routing check, which reads the database
afresh.
