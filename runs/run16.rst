=================================================
Release 2.1 with regional clock gates (run 16)
=================================================

Run 16 was the first ``make signoff-upright-2.1-record`` from a clean
checkout. It ran in a fresh clone of commit ``b785e66`` with an empty
``build/`` from 17:06 to 18:49 UTC on 2026-12-22, 4 threads a stage and 12
for the router. At 17:55, while the route stage ran, the clone was moved on
to commit ``e1df118``, which changes only the chain traces of the scan shift
and floorplan checks and documents, so that the own checks at the end would
pass the ``HB`` delay cells that run 15 had shown them to stop at. No stage
reads those files, and ``scripts/stage_inputs.mk`` lists the same stage
inputs at both commits. The flow is the one that run 15 built, with the
clock trunk and the raised SRAM and scan margins, and it still copied every
clock gate of more than 200 sinks by region (59 copies).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  slack        42 of 42 items passed, 794 s
   PASS  power        4 of 4 items passed, 1146 s
   SIGNOFF PASS ucix_upright-2.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 25069 of 110061 placed cells are SLVT (22.8%, limit 32%), pass
   check_clones: 46 registers, 0 clones, pass
   check_floorplan: 8 failed

The floorplan check failed every chain at its end, because the ``scan_out``
gate's ``scan_en`` input now comes through delay cells, which the check's
walk to ``scan_en`` did not pass. With that fixed (commit ``99981d5``) the
check passed on run 16's final database, all eight chains included, in 13
minutes. Its rows of ``runs/signoff.csv`` were replaced by run 17's.

Sign-off gave +27.6 ps of setup at SS and +10.2 ps of hold at FF in
``func`` (+748.1 ps and +12.4 ps in ``shift``), 110,061 placed cells and
2,512 hold cells, against release 2.0's +20.2 ps, +9.6 ps, 121,346 and
15,638. The clock tree went the other way. ``make audit`` found ``clk`` at
368.0 ps mean insertion delay at SS with 73.8 ps of skew over registers and
SRAMs (50.2 ps at FF), and the block's power at TT rose from 72.6 to
79.0 mW.

.. list-table:: Clock network of runs 14 and 16, TT power from sign-off's instances
   :header-rows: 1

   * - figure
     - release 2.0, run 14
     - run 16
   * - tree buffers
     - 731 ``BUFx12`` LVT, 6.0 mW
     - 1,444 ``BUFx12f`` SLVT, 12.8 mW
   * - leaves
     - 552, 16.6 sinks each
     - 1,175, 7.8 sinks each
   * - clock network power
     - 6.2 mW
     - 14.0 mW
   * - block power
     - 72.6 mW
     - 79.0 mW

A buffer draws about the same in both, 8.2 and 8.9 uW. The 59 gate copies
each got a tree of their own, clustered apart from their neighbours, so the
leaves held half as many sinks and the buffers doubled. The copies did not
shorten the tree either. The tree above them balanced each copy to the
latest with delay buffers, which add 96.9 ps to the average sink, and a
tree stage trial without copies (same flow, ``build/t6`` in the working
checkout) had 755 clock cells and a median arrival at SS 57 ps earlier on
the placement estimate. Run 17 builds release 2.1 without gate copies.
