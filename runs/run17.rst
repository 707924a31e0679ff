=========================================
Release 2.1 from a clean checkout (run 17)
=========================================

Run 17 builds and signs off release 2.1 in one ``make
signoff-upright-2.1-record`` in a fresh clone of commit ``1f8ebe3`` with an
empty ``build/``: release 2.0's synthesis to placement in ``build/upright``,
then release 2.1's clock tree, route, ECO, final and view stages in
``build/upright_2_1``, the own checks and sign-off with ``--record``, which
wrote release 2.1's rows of ``runs/signoff.csv``. Every stage ran with 4
threads and the router with 12. At 19:10 UTC, during the clock tree stage,
the clone was moved on to commit ``99981d5``, which changes only the
floorplan check's walk from a ``scan_out`` gate to ``scan_en`` (run 16); no
stage reads it. ``signoff run signoff/ucix_upright_2_1.toml --release``
ran beside the record run's sign-off on the same database, from its start,
because the session had no time to run it after.

The run went from 18:50 to 20:25 UTC on 2026-12-22 (exit code
0). The flow is run 16's without the regional copies of the clock
gates: each gate keeps one copy, an ``ICGx2`` SLVT cell at the centre of its
sinks.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  power        4 of 4 items passed, 852 s
   PASS  drc          3 of 3 items passed, 1141 s
   PASS  slack        42 of 42 items passed, 1227 s
   PASS  routing      6 of 6 items passed, 2109 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ucix_upright-2.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 23365 of 107619 placed cells are SLVT (21.7%, limit 32%), pass
   check_clones: 46 registers, 0 clones, pass
   check_floorplan: all passed
   own checks pass

The release run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ucix_upright-2.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of release 2.1 beside release 2.0
   :header-rows: 1

   * - figure
     - release 2.0, run 12
     - release 2.1, run 17
   * - setup at SS, ``func`` and ``shift`` (ps)
     - +20.2, +748.2
     - +27.3, +748.1
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +9.6, +11.4
     - +12.9, +11.5
   * - hold at TT and SS, ``func`` (ps)
     - +21.2, +33.2
     - +21.3, +34.0
   * - placed cells
     - 121,346
     - 107,619
   * - hold cells added by the flow
     - 15,638
     - 1,907
   * - cell area (um2)
     - 14,599
     - 13,666
   * - SLVT share
     - 18.6%
     - 21.7%
   * - signal wire length (um)
     - 473,677
     - 458,660
   * - ``clk`` mean insertion delay at SS (ps)
     - 403.4
     - 307.1
   * - ``clk`` skew at SS and FF, registers and SRAMs (ps)
     - 104.6, 66.9
     - 67.1, 41.2
   * - clock-pin slew at TT (ps)
     - 41.3
     - 38.6
   * - power at TT (mW)
     - 72.6
     - 72.7
   * - IR drop, VDD and VSS
     - 1.21%, 1.45%
     - 1.24%, 1.51%
   * - DRC markers in judged rules, router violations
     - 0, 0
     - 0, 0

The hand-off folder of release 2.1 was written in the run's clone after the
run, with ``runs/signoff.csv`` restored so that the checkout was clean:
``make handoff FINAL_BUILD=build/upright_2_1 HANDOFF=build/handoff_2_1
HANDOFF_RUN=17``.

.. code-block:: text

   design ucix
   run 17
   commit 99981d5006404ccab9a37d4a2afee6d6c9c34c75
   database /var/cache/ucix/clean6_build/upright_2_1/final.odb dd7cc5908b947f9a99c809818a430979e57cecb7b413caf8dbf4860c32650081
   written 2026-12-22 20:43 UTC

Clock tree
==========

``make audit BUILD=build/upright_2_1 SIGNOFF_RUN=build/signoff/upright_2_1``
read the record run's parasitics and power.

.. code-block:: text

   clk at SS     sinks   min     mean    max     skew
     registers   9174    269.0   307.1   336.1   67.1
     sram           6    280.9   298.5   314.2   33.3
   branch means spread 35.1 (297.2 to 332.3); 552 leaves, 16.6 sinks each, spread in a leaf 1.4 mean, 7.8 max
   6 balancebuf and 26 delaybuf cells add 25.6 ps to the average sink (8.2% of its insertion delay)
   clk at FF     registers 190.4 / 212.2 / 231.6, skew 41.2; SRAMs 192.6 / 204.4 / 216.6
   ring_clk at SS 144.8 / 165.4 / 171.4, skew 26.6

The mean insertion delay fell by 96 ps to 307.1 ps, within the goal of
320 ps: SLVT tree buffers and gates took about a quarter off every stage,
the trunk put the port's driving cell on a short load, and the gates at the
centres of their sinks shortened the delay buffers that balance the
branches from 56.5 to 25.6 ps a sink. The SRAM clock pins now lie inside the
registers' range at both corners. Skew fell from 104.6 to 67.1 ps at SS and
from 66.9 to 41.2 ps at FF, against goals of 50 and 35 ps. What is left is
the spread of the branch means, 35.1 ps at SS, which the balancing step
leaves within half a ``BUFx4f`` of each other on the placement estimate and
which the extraction spreads again, and the depth of the branches, which
differs by up to four stages. Leaf-by-leaf delay cells, tried in run 15,
made the spread worse, and regional copies of the gates (run 16) doubled
the tree.

Hold cells
==========

.. code-block:: text

   hold cells: 1907 (HB4xp67 1464, BUFx2 443)
   class          cells endpoints buffered  loss avg / p90 / max   worst extracted
   sram             210       294      202  12.7 / 21.9 / 30.2     +18.8
   scan_in          532       558      501   0.7 /  5.9 / 23.4     +18.3
   same_leaf        414     12724      432   0.4 /  1.1 / 12.8     +11.5
   same_branch      193      4130      155   0.2 /  3.5 / 13.4     +12.9
   gated_free       403      1013      104   0.8 /  8.2 / 26.0     +15.3
   port             155      9221     9213 -46.0 / -16.3 / 31.4

The leaf order cut the scan steps between leaves from 5,303 to 558 and
their hold cells from 9,734 to 532. Steps within a leaf need no cell at the
12 ps margin, since the worst one keeps +11.5 ps extracted. Sign-off's worst
hold at FF is +12.9 ps in ``func`` (``lanes[1]`` ``arrival_sample[1]`` to
``[3]``, a branch step) and +11.5 ps in ``shift`` (a scan step in a leaf).
The SRAM inputs' hold is met by ``HB4xp67`` cells that repair places on the
path, not by cells drawn at the pin edge, and their worst input keeps
+18.8 ps.

Power
=====

.. code-block:: text

   group            cells  internal switching   leakage     total
   clock network      851     4.320     3.440    0.0391     7.799
   registers         9275     9.095     1.140    0.0253    10.260
   hold cells        1907     0.067     0.068    0.0001     0.135
   other logic      95586     7.491    10.073    0.2398    17.803
   srams                6    35.937     0.013    0.7734    36.724
   total           107625                                  72.721
   leakage at SS, 100 C: LVT 0.305, RVT 0.074, SLVT 1.408, SRAMs 0.773 mW

The hold cells' power fell from 1.7 to 0.1 mW and the logic with them
from 19.5 to 17.9 mW, within the goal of 18.5 mW. The clock network rose
from 6.2 to 7.8 mW. It has as many buffers as release 2.0's tree (552
leaves of 16.6 sinks), but every buffer and gate is now SLVT, whose
internal power at TT is higher for the same load. The block's 72.7 mW is
0.1 mW above release 2.0's and misses the goal of 70.5 mW. Leakage at TT is
0.28 mW for the cells, as in run 14, so no flavour swap for leakage was
added.

Not done or not met
===================

- ``clk`` skew: 67.1 ps at SS and 41.2 ps at FF against 50 and 35 ps.
  Branch balancing on the placement estimate and the branches' differing
  depth limit it. Runs 15 (leaf delay cells, two variants), 16 (regional
  gate copies) and 17 tried.
- Power: 72.7 mW against 70.5 mW, and the clock network 7.8 mW against
  5.5 mW, because the SLVT tree that gives the insertion delay draws more
  internal power. An LVT tree at the leaves with SLVT above was not tried.
- SRAM input hold is met by repair's delay cells on the path, not by cells
  placed at the pin edge.
- No threshold-voltage stage for leakage: 0.28 mW of cell leakage at TT
  (runs 14 and 17) leaves too little to recover.
- The release run ran beside the record run's sign-off instead of after it.
- CI does not build release 2.1.
