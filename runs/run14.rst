===========================================================
Clock tree, hold cells and power of release 2.0 (run 14)
===========================================================

Run 14 rebuilds release 2.0 and measures where its clock tree, its hold cells
and its power come from, before release 2.1 changes any of them. ``make
upright-final upright-views`` ran at commit ``7e32390`` from an empty
``build/`` on 2026-12-22, 14:38 to 15:45 UTC, 4 threads a stage and 12 for
the router. The final database's SHA-256 is ``2bcf4885...bde86``, the hash
in run 12's hand-off manifest, so this is release 2.0 as signed off.
Sign-off then ran the parasitic, slack, clock and power checks alone
(``signoff run signoff/ucix_upright.toml --only parasitics,slack,clocks,power
-j 4 --out build/signoff/upright_measure``, 4 passed, power 72.572 mW, setup
+20.2 ps, hold +9.6 ps), and ``make audit BUILD=build/upright
SIGNOFF_RUN=build/signoff/upright_measure`` read that run's parasitics and
power. Sign-off's SPEF equals the flow's ``final.spef`` apart from its date
line.

The audit scripts are ``scripts/hold_audit.tcl``, ``scripts/clock_audit.tcl``,
``scripts/leakage_corner.tcl`` and ``scripts/power_groups.py``. The hold audit
times every endpoint's worst hold path at FF with ``constraints/flow.sdc``,
which leaves ``scan_en`` free so that shift and functional paths are both
seen, once on the placement estimate that the flow repairs on and once on
the extracted parasitics. A hold cell takes the class of the worst endpoint
path through it. Loss is an endpoint's slack on the estimate less its slack
extracted, and skew is capture less launch clock arrival after the
reconvergence credit.

Hold cells
==========

.. list-table:: Hold cells of release 2.0 by endpoint class, FF, ps
   :header-rows: 1

   * - class
     - hold cells
     - endpoints
     - skew, mean / max
     - loss, mean / p90 / max
   * - SRAM inputs
     - 1,197
     - 294
     - 31.2 / 58.7
     - 4.6 / 23.2 / 31.3
   * - ``SI``, launch on another leaf
     - 9,734
     - 5,303
     - 10.3 / 63.4
     - -0.1 / 2.5 / 43.0
   * - same leaf (``D`` and ``SI``)
     - 3,565
     - 7,871
     - 0.2 / 4.4
     - 0.2 / 1.0 / 8.3
   * - another leaf of the same branch
     - 219
     - 4,148
     - 7.3 / 29.5
     - -0.1 / 2.6 / 22.9
   * - gated against free, or another gate
     - 573
     - 1,103
     - 21.8 / 62.1
     - -0.7 / 4.6 / 21.4
   * - ``clk`` against ``ring_clk``
     - 0
     - 0
     - (false paths in every mode's constraints)
     -
   * - input ports (``scan_en``, ``scan_in``, ``s_axis``)
     - 350
     - 9,221
     - 34.2 / 74.8
     - -22.3 / 6.8 / 38.5

All 15,638 hold cells are ``BUFx2`` (15,611 RVT). 13,116 of them, 84%, sit on
scan shift paths (a first pass of the audit that kept every ``SI`` endpoint
in one class). Scan chains are stitched by location at global placement,
so a chain steps between leaves 5,303 times, and the flow's single margin of
25 ps is more than a shift path between two flops of one leaf has: 3,286 of
the 3,949 ``SI`` endpoints on their own leaf were buffered, although the largest loss
in a leaf was 8.3 ps. The functional classes need few cells. The loss
differs by class as the clock wire behind it differs. It stays under 8.3 ps
in a leaf and reaches about 23 ps between leaves and branches. SRAM inputs
lose up to 31 ps, through the long wire from a bank's tree to the SRAM clock
pin. The worst extracted paths of each class:

.. code-block:: text

   sram         22.5 ps  skew  6.9  buffer[0].bank[0].port_address[9]/QN -> bank[0].u_sram.u_ram/addr_in[9]
   scan_in      11.4 ps  skew 25.7  u_front.u_eq.r0_7[6]/QN -> u_dft.lanes[1].u_lane.u_cmul.k3_low[10]/SI
   same_leaf    22.7 ps  skew  3.8  u_back.u_uci.dmrs[0]/QN -> u_back.u_uci.dmrs[12]/SI
   same_branch  23.5 ps  skew -0.5  lanes[1].u_lane.arrival_step[5]/QN -> lanes[1].u_lane.arrival_step[7]/D
   gated_free   19.3 ps  skew 28.3  u_front.start_symbol[3]/QN -> u_back.active_id[3]/D
   port          8.2 ps  skew 32.4  s_axis_tvalid -> u_front.port_valid/D

The cross-leaf scan path above steps from the front end to lane 1, 25.7 ps
later. The port class is the scan enable tree: 9,214 of its endpoints are
``SE`` pins, buffered on the way from the port.

Clock tree
==========

.. list-table:: ``clk`` insertion delay of release 2.0, extracted, ps
   :header-rows: 1

   * - corner
     - registers, min / mean / max
     - SRAM clock pins, min / mean / max
     - skew, all sinks
   * - SS
     - 357.4 / 403.4 / 458.4
     - 403.7 / 428.6 / 461.9
     - 104.6
   * - FF
     - 223.6 / 246.7 / 285.1
     - 253.7 / 267.4 / 290.5
     - 66.9

Skew by cause, at SS:

- Branch means (one clock gate's sinks, or the ungated ones) spread over
  35.8 ps, from 386.0 ps (lane 0) to 421.8 ps (the transform's control). The
  ungated sinks are 10.3 ps later than the gated ones.
- The SRAM clock pins arrive 25.2 ps after the registers on average and up
  to 461.9 ps, the block's latest sink.
- Inside a leaf the spread is 1.3 ps on average and 7.9 ps at most, over
  552 leaves of 16.6 sinks and up to 30 um.
- Sinks lie 9 to 15 cells from the port. Depth 11 (2,038 sinks, lane 0)
  averages 386.4 ps and depth 12 (5,511 sinks) 409.7 ps.
- The tree builder's 28 delay buffers and the balancing step's 5 buffers
  add 56.5 ps to the average sink (14% of its insertion delay) and up to
  230 ps to one.

.. list-table:: Mean arrival at the outputs of each tree level, SS, ps
   :header-rows: 1

   * - level
     - 1 (port)
     - 2
     - 3
     - 5
     - 8
     - 10
     - 12
   * - arrival
     - 51.3
     - 89.7
     - 120.3
     - 197.5
     - 282.2
     - 376.1
     - 406.1

The first three stages take 120 ps to leave the west edge. The port drives
the wire to a placement repair buffer, which drives 190 um to the root at the
centre of the sinks. Every gated branch then has a tree of its own under a
gate that stands near its enable logic, so the branch trees span most of the
block and stack on the tree above the gates.

Power
=====

.. list-table:: Power of release 2.0 at TT on the workload, mW
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock network (buffers, gates, clock-net repair buffers)
     - 841
     - 3.118
     - 3.100
     - 0.005
     - 6.223
   * - registers
     - 9,275
     - 9.097
     - 1.047
     - 0.025
     - 10.169
   * - hold cells
     - 15,638
     - 1.129
     - 0.604
     - 0.002
     - 1.735
   * - other logic
     - 95,592
     - 7.484
     - 9.999
     - 0.239
     - 17.722
   * - SRAMs, with 4 mW each
     - 6
     - 35.937
     - 0.013
     - 0.773
     - 36.724
   * - total
     - 121,352
     -
     -
     -
     - 72.572

.. list-table:: Leakage of release 2.0 by threshold voltage, mW
   :header-rows: 1

   * - flavour
     - cells
     - TT, 25 C
     - SS, 0.63 V, 100 C
   * - LVT
     - 16,424
     - 0.036
     - 0.331
   * - RVT
     - 82,357
     - 0.008
     - 0.089
   * - SLVT
     - 22,565
     - 0.227
     - 1.206
   * - SRAMs (typical view)
     - 6
     - 0.773
     - 0.773

The cells leak 0.27 mW at TT, 0.4% of the block's power, and 1.63 mW at SS
and 100 C. Sign-off's power bar is at TT, where a flavour swap of every
SLVT cell with slack would recover at most about 0.2 mW, so release 2.1
leaves the flavours to the ECO stage's timing swaps.

What the record leaves out
==========================

The audit times hold with the flow's constraints, in which the two clocks'
crossings are false paths, so no cell serves the ``clk`` against ``ring_clk``
class. A hold cell's class is that of the worst endpoint path through it,
which is not always the path that made repair insert it. The power groups
count the registers' clock pins with the registers, and the switching of the
net that the ``clk`` port itself drives belongs to no instance.
