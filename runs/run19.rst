==========================================
Release 2.2 from a clean checkout (run 19)
==========================================

Run 19 builds and signs off release 2.2 in one ``make
signoff-upright-2.2-record`` in a fresh clone of commit ``fc3bff8`` with an
empty ``build/``: release 2.0's synthesis to placement in ``build/upright``,
the spare stage and release 2.1's clock tree, route, ECO, final and view
stages in ``build/upright_2_2``, the own checks and sign-off with
``--record``, which wrote release 2.2's rows of ``runs/signoff.csv``. Every
stage ran with 4 threads and the router with 12. At 01:14 UTC, during the
route stage, the clone was moved on to commit ``ef74202``, which changes
the floorplan check, the spare report, the bad-input cases and the export of
``SPARE_REACH``. No stage reads them, and the own checks that ran at the end
are ``ef74202``'s. ``signoff run signoff/ucix_upright_2_2.toml --release``
ran after the record run on the same database, from 02:25 to 02:54 UTC, in
the clone moved to ``e679746`` (release 2.2's rows of ``runs/signoff.csv``).

The run went from 00:39 to 02:05 UTC on 2026-12-23 (exit code
0). Its final database is byte-identical to run 18's (SHA-256
``bbf1ddb7…``), and so is its ``spares.odb``.

.. code-block:: text

   spare cells: centre 95.55 to 283.39 um, 11 x 10 groups at 17.08 x 16.93 um; 4 channels of 5 groups
   spare cells: 130 groups, 1600 cells, 0 other cells moved
   spare cells: 130 flops, 0 other cells moved
   PASS  frozen       6 of 6 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 489 s
   PASS  drc          3 of 3 items passed, 751 s
   PASS  slack        42 of 42 items passed, 775 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  clocks       16 of 16 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  routing      6 of 6 items passed, 1698 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ucix_upright-2.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 23374 of 109347 placed cells are SLVT (21.4%, limit 32%), pass
   check_clones: 46 registers, 0 clones, pass
   check_floorplan: all passed
   own checks pass

The release run:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1712 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ucix_upright-2.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off needed no entry for the spares. Its ``clocks`` check counts 9,281
clock pins in both modes, the register and SRAM pins of release 2.1, so the
spare flops with their tied clocks are not among them, and ``equiv`` and
``lvs`` passed with the spares in the final netlist and layout.

.. list-table:: Sign-off figures of release 2.2 beside release 2.1
   :header-rows: 1

   * - figure
     - release 2.1, run 17
     - release 2.2, run 19
   * - setup at SS, ``func`` and ``shift`` (ps)
     - +27.3, +748.1
     - +29.8, +747.8
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +12.9, +11.5
     - +13.7, +11.2
   * - placed cells, spares included
     - 107,619
     - 109,347
   * - placed cells, spares apart
     - 107,619
     - 107,617
   * - hold cells added by the flow
     - 1,907
     - 1,904
   * - cell area (um2)
     - 13,666
     - 13,861
   * - SLVT share
     - 21.7%
     - 21.4%
   * - signal wire length (um)
     - 458,660
     - 459,574
   * - ``clk`` mean insertion delay at SS (ps)
     - 307.1
     - 308.1
   * - ``clk`` skew at SS and FF, registers and SRAMs (ps)
     - 67.1, 41.2
     - 67.3, 41.5
   * - clock-pin slew at TT (ps)
     - 38.6
     - 38.5
   * - power at TT (mW)
     - 72.72
     - 72.73
   * - clock network power at TT (mW)
     - 7.8
     - 7.8
   * - IR drop, VDD and VSS
     - 1.24%, 1.51%
     - 1.24%, 1.49%
   * - DRC markers in judged rules, router violations
     - 0, 0
     - 0, 0

The spares cost 1,730 cells, 195 um2 of cell area and 0.01 mW of power at
TT, and the base's figures moved by no more than the routing noise of the
extra tie nets. Clock figures come from ``make audit BUILD=build/upright_2_2
SIGNOFF_RUN=build/signoff/upright_2_2`` on the record run's parasitics, and
the audit's register group counts the 130 spare flops, which have no clock.

Spare cells
===========

``make spare-report`` on the final database (``build/upright_2_2/spare_report.txt``,
with every group against every clock gate in
``build/upright_2_2/spare_report_leaves.tsv``):

.. code-block:: text

   cells by master: AND2x2 130, AOI22x1 130, BUFx2 130, HB4xp67 40, INVx1 260, NAND2x1 260,
                    NOR2x1 260, OAI22x1 130, SDFHx1 130, TIELOx1 130, XOR2x1 130; total 1730
   unit region                                  groups  cells
   u_back                                           25    325
   u_dft.lanes[0]                                   25    325
   u_dft.lanes[1]                                   23    299
   u_front                                          14    182
   u_buffers                                         6     78
   u_table                                           5     65
   (15 more rows: the channels, and groups that are no register's nearest)
   registers farthest from their nearest group, of 9275, bound 25.0 um
   u_buffers.beside_data[90]$_DFFE_PP_                                    spare_g116    19.66
   u_buffers.beside_data[161]$_DFFE_PP_                                   spare_g115    18.15
   clock leaves: 569 leaves, 569 behind clock buffers; 16 clock gates on clk and 2 on ring_clk, whose leaves also count as ring_clk's
   nearest gated leaf over 130 groups: median 2.17 um, max 80.59 um (spare_g127)
   spare leakage, uW          cells         TT   SS 100 C
   total                      1730     0.1816     2.0765

The farthest register is a crossbar data register in the channel between
B1.0 and B0.0, 19.7 um from channel group 116, within the bound of 25 um
(R23). The floorplan check measures the same bound on every register. 27
groups are no register's nearest, 17 of them in the channels, which hold few
registers (the layout picture shows them). The channel groups serve the SRAM
inputs with their delay cells (R20), and the table counts these groups under
the unit of the register nearest each.

The median group has a gated ``clk`` leaf within 2.2 um, but the channel
groups have their nearest gated leaf up to 80.6 um away (group 127), since
the channels hold few registers. A metal-only change that needs a flop on a
given gate takes it from the table, not from the nearest group (R19).

Router access
=============

``make spare-access`` on the final database gave every open spare output a
net of its own in a scratch session, kept the spares and the cells that abut
them, and ran the router's pin access. Its own lines:

.. code-block:: text

   spare access: 1730 spare cells in 130 groups
   spare access: 2608 cells kept in runs with the spares, 991730 removed from the session
   spare access: 1600 open spare pins given a net of their own
   [INFO DRT-0164] Number of unique instances = 195.
   #stdCellPinNoAp        = 0
   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 00:01:36, elapsed time = 00:00:55, memory = 2070.46 (MB), peak = 2146.82 (MB)
   spare access: router found 195 unique instances, 0 cell pins without an access point
   master                   orient  cells   unique   pins  accessed
   NAND2x1_ASAP7_75t_R      MX        135        2    405       405
   SDFHx1_ASAP7_75t_R       R0         64        2    320       320
   (20 more rows, every one with all pins accessed)
   pass: every signal pin of 1730 spare cells has a router access point in build/upright_2_2/final.odb

Every one of the 22 master and orientation pairs has an access point on
every signal pin. On a copy of run 18's routed database with one spare
``XOR2x1`` turned to R90, the check failed with the router's DRT-0073 on its
pin B. The router's pin access judges a cell with its abutting neighbours
only, so blockages, the supply grid and routed wires near a spare are not
part of this check; a metal-only change's own route and DRC cover them.

Own checks
==========

The floorplan check's spare lines on the final database, beside the lines
of earlier releases, which all passed:

.. code-block:: text

   pass: 9254 of 9254 scan flops on the chains, 130 spare flops left out
   pass: 1600 spare cells of 130 groups as in build/upright_2_2/spares.odb (0 missing, 0 moved, 0 of another master, 0 not in it)
   pass: 130 spare flops for 130 groups, 130 of them within 5 um of their group's centre (worst 2.44 um)
   pass: 3550 of 3550 spare input pins on their group's tie net, 130 of 130 tie nets driven by their tie cell alone, 0 loads outside their group
   pass: 1600 of 1600 spare outputs open
   pass: no spare pin on the 757 clock nets from clk and ring_clk (0), no spare flop clocked from a port (0)
   pass: no spare pin on the 10357 nets of the scan chains (0)
   pass: 9275 of 9275 registers within 25 um of a spare group's centre (worst 19.69 um)

The report takes a group's centre over all its cells, the flop included,
and the check over the cells placed in the spare stage, so their farthest
register differs by 0.03 um.

``make own-checks-bad`` on run 19's final database:

.. code-block:: text

   scan_shift: failed on a bad input, as it must (    5      -        -  -           none  -               FAIL (no path from scan_in to scan_out in the netlist))
   four_state: failed on a bad input, as it must (FOUR-STATE FAIL)
   floorplan: failed on a bad input, as it must (FAIL: utilization 54.3% with cells, taps and SRAMs, sized for 30%)
   floorplan_sram_moved: failed on a bad input, as it must (FAIL: SRAM places and M5 and M6 grid as in build/upright_2_2/final.odb (832 shapes, 1 differ))
   floorplan_spare_group_removed: failed on a bad input, as it must (FAIL: 1600 spare cells of 130 groups as in build/upright_2_2/spares.odb (12 missing, 0 moved, 0 of an...
   floorplan_spare_output_connected: failed on a bad input, as it must (FAIL: 3549 of 3550 spare input pins on their group's tie net, 130 of 130 tie nets driven by their ...
   vt_share: failed on a bad input, as it must (vt_share: 23374 of 109347 placed cells are SLVT (21.4%, limit 1%), FAIL)
   clones_slack: failed on a bad input, as it must (check_clones: 46 registers, 0 clones, FAIL)
   clones_short: failed on a bad input, as it must (check_clones: 1 registers, None clones, FAIL)
   clones_spread: failed on a bad input, as it must (check_clones: 46 registers, 0 clones, FAIL)
   eco_swap_size: failed on a bad input, as it must (Error: eco_apply.tcl, 25 eco: _099495_: INVx3_ASAP7_75t_SL is not the size of INVx1_ASAP7_75t_R)
   eco_swap_line: failed on a bad input, as it must (Error: eco_apply.tcl, 25 eco: unparsed line in build/checks/bad/eco/eco_swaps.txt: _099495_ INVx1_ASAP7_75t_SL extra)
   eco_swap_kind: failed on a bad input, as it must (Error: eco_flavour_bad.tcl, 9 eco: _099395_ changed from NAND3xp33_ASAP7_75t_L to BUFx2_ASAP7_75t_L, not a flavour sw...
   eco_slew_line: failed on a bad input, as it must (Error: eco_slew_bad.tcl, 10 eco: slew report line not read: _166188_/Y                            288.00  n/a  -34.52...

Each case failed as it must, and the two spare cases also failed on the
line that they aim at (the case checks for it): a removed group on the
spare places, and a spare output driving another spare's input on the open
outputs. The suite ran with ``NETLIST``, ``CHECK_ODB`` and ``CHECK_CLONES`` set by
hand to release 2.2's final files. The target now sets them from ``BUILD``.

Releases before 2.2
===================

``make -f Makefile -f scripts/stage_inputs.mk stage-inputs`` lists the same
inputs for releases 1.0, 1.1, 2.0 and 2.1 at ``ddd0bab`` and at ``fc3bff8``
(SHA-256 of each listing compared). In a clone of ``fc3bff8`` with a copy of
run 17's build, ``make upright-2.1-final upright-2.1-views`` ran no stage,
and release 2.1's final database kept the hash of run 17's manifest,
``dd7cc590…``. Releases 1.0 to 2.1 were not rebuilt in this run.

Hand-off
========

The hand-off folder was written in the run's clone after the record run,
with ``runs/signoff.csv`` restored and the clone moved to ``e679746``, which
adds only the release's rows of that file, so the checkout was clean:
``make handoff FINAL_BUILD=build/upright_2_2 HANDOFF=build/handoff_2_2
HANDOFF_RUN=19``. The manifest names the database by its path in the
checkout.

.. code-block:: text

   design ucix
   run 19
   commit e67974665ea3965a8a3c0e4c6dcff8c8dc74162c
   database build/upright_2_2/final.odb bbf1ddb7ab54a7f671067bf6a42701bbbf85e8cd5dfa971e53e33f81fed5fa7d
   written 2026-12-23 02:31 UTC

Not done
========

No metal-only change was made on the base, so the rules for it (the hash
comparison with the manifest, ``frozen`` with ``base_layers``, DRC with
further ``--seed`` draws) stand in the specification and have not run.
