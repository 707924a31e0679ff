===================================
ECO stage on the routed block
===================================

Run 5's ECO stage repaired the routed block on extracted parasitics (59 hold
buffers and one resize against setup -13.9 ps and hold -17.5 ps) and then
detailed-routed in the same session. The router reported 1,044,587 markers at
30% of its first pass and held 42 GB, and the stage was turned off
(``ECO_REPAIR = 0``). This record is of the attempt to make it work, run on a
copy of run 5's ``route.odb`` in a scratch folder. Nothing of it was committed
to the flow.

The router did not lack guides. After ``read_db``, ``route.odb`` holds guides
for 109,828 of the 109,846 signal nets (902,330, as many as the route stage's
router read), and the failed ECO's router read 903,042.

Extraction changed the wires under it. The stage ran ``extract_parasitics``
for its "before" figures in the same session as the repair. On one net in 20,
the wires before and after extraction were counted.

.. list-table::
   :header-rows: 1

   * - sampled content
     - before extraction
     - after extraction
   * - router patches
     - 8,659
     - 0
   * - paths
     - 100,012
     - 12,846
   * - points
     - 139,378
     - 54,025
   * - vias
     - 52,035
     - 52,035

So about 173,000 patches were missing across the block when the router
started, which is the most likely cause of the markers. The same loss put
run 5's final database without patches (sign-off's routing check: 42,205
markers, "no wire has a patch"). ``flow/eco.tcl`` now writes its database
before it extracts. Rebuilt so from run 5's ``route.odb``, the final
database had 169,946 patches, and sign-off's routing check found 0 markers.

The SRAM access stubs also clash with the temporary terminals that the router
needs: with the terminals open, each drawn stub lies over a pin without a
net, a short on each of the 552 pins. With the terminals open and no pin
access run, the router stopped with DRT-0218 on 518 nets.

A second attempt extracted in a child session and rerouted the SRAM nets
along their guides. Memory then decided the matter. The ECO's router builds
its workers over the whole grid with all wiring loaded, whatever the size of
the change.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 2 (``MALLOC_ARENA_MAX=2``)
   * - pin access, elapsed
     - 24.4 min
     - 41.7 min
   * - memory after track assignment
     - 6.75 GB
     - 5.66 GB
   * - first iteration at 10%
     - 4.0 min, 16.1 GB
     - 4.1 min, 15.2 GB
   * - stopped at
     - 19.0 GB
     - 19.8 GB

Both were stopped at a 20 GB ceiling while a routing run shared the machine,
before any iteration finished, so no marker count, after-timing or sign-off
exists for them. The route stage's own first pass peaked at 37.9 GB, and the
ECO's router needs about as much. Repair stays off. Run 6 puts the margin
into the route stage instead (hold margin 25 ps), and the ECO is left open:
it needs the machine to itself, or the routing of only the changed nets in a
scratch copy.
