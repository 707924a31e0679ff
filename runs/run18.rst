===================================
First build of release 2.2 (run 18)
===================================

Run 18 is the first build of release 2.2 in the working checkout, from the
spare stage on to the timing views (``make upright-2.2-final
upright-2.2-views`` on the release 2.0 build of session 10, whose stage
inputs are unchanged), followed by ``signoff run
signoff/ucix_upright_2_2.toml`` without ``--record``. Every stage ran with 4
threads and the router with 12. The flow was that of commit ``fc3bff8`` but
for the comments of ``flow/spare_cells.tcl``, which were shortened before the
commit; its ``spares.odb`` written again at ``fc3bff8`` is byte-identical.

The first attempt stopped in the tree stage's flop step with ODB-0373: a net
marked do-not-touch refuses new connections, so the step now clears the mark
on the tie net while it connects the flop and sets it again after.

The spares did not move the base. The tree stage's report gives the same
setup and hold on the placement estimate as release 2.1's, the same clock
balance and the same scan order, and three fewer hold cells.

.. code-block:: text

   spare cells: centre 95.55 to 283.39 um, 11 x 10 groups at 17.08 x 16.93 um; 4 channels of 5 groups
   spare cells: 130 groups, 1600 cells, 0 other cells moved
   spare cells: 130 flops, 0 other cells moved

.. list-table:: Release 2.2's first build beside release 2.1
   :header-rows: 1

   * - figure
     - release 2.1, run 17
     - release 2.2, run 18
   * - tree stage, setup at SS and hold at FF, estimate (ps)
     - +9.8, +12.4
     - +9.8, +12.4
   * - hold cells, tree and route stages
     - 1,467 and 441
     - 1,464 and 441
   * - global route, setup at SS and hold at FF (ps)
     - -0.6, +12.7
     - -0.6, +13.3
   * - routed and extracted, setup at SS and hold at FF (ps)
     - +27.3, +11.5
     - +29.8, +11.2
   * - placed cells, spares included
     - 107,619
     - 109,347
   * - SLVT share
     - 21.7%
     - 21.4%
   * - power at TT, sign-off (mW)
     - 72.72
     - 72.73
   * - route stage, global and detailed
     - 33.4 min, 0 violations
     - 38.6 min, 0 violations

Sign-off passed every check but ``record``, which fails until a run with
``--record`` has written the release's rows:

.. code-block:: text

   setup/func/SS : 0.029776 ns
   hold/func/FF : 0.013718 ns
   hold/shift/FF : 0.011236 ns
   drop/VDD : 1.2381 %, drop/VSS : 1.4937 %
   routing: 0 of 107959 signal nets open, 0 violations, 0 shorts
   SIGNOFF FAIL ucix_upright-2.2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The spare-cell report and the router access check were written against this
build's databases. Run 19 is the release's record.
