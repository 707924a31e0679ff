=====================================================
Release 2.1's tree trials and first build (run 15)
=====================================================

Run 15 tried release 2.1's clock tree stage on release 2.0's placed database
in the working checkout and then built the block once to the timing views,
on 2026-12-22 between 15:00 and 17:00 UTC, 4 threads a stage and 12 for the
router. Its flow is that of commit ``c814c8c`` without the clock trunk and
with smaller margins for two hold classes (below). Each tree trial ran the
whole clock tree stage into a folder of its own and was judged on the
placement estimate at SS with the ``clk`` arrivals of all registers and SRAM
clock pins, its hold cells and its setup slack. Run 14 gives release 2.0's
figures.

Tree trials
===========

.. list-table:: ``clk`` arrival at SS on the placement estimate after the tree stage, ps
   :header-rows: 1

   * - trial
     - min / p1 / median / p99 / max
     - hold cells
     - setup at SS
   * - release 2.0, run 14's database
     - 431 / 448 / 477 / 500 / 558
     - 12,184
     - +14.0
   * - regional gates, LVT tree
     - 442 / 475 / 494 / 520 / 571
     - 3,843
     - +9.9
   * - regional gates, SLVT tree, leaves delayed to the 90th percentile
     - 374 / 399 / 414 / 495 / 552
     - 1,923
     - +8.7
   * - regional gates, SLVT tree
     - 376 / 394 / 412 / 435 / 488
     - 1,686
     - +9.2
   * - regional gates, SLVT tree, leaves delayed to the median
     - 393 / 394 / 416 / 508 / 513
     - 1,994
     - -12.5
   * - as the fourth, SRAM clock pins fed from their gates (the build)
     - 373 / 401 / 413 / 438 / 455
     - 1,871
     - +8.9

The first trial copied the large clock gates by region and kept the LVT
``BUFx12`` tree. Its hold cells fell to a third, from the scan order and the
class margins, but the arrivals did not move. The port's wire, the tree's
top and 130 ps of the tree builder's delay buffers on some branches stayed
as they were. SLVT tree buffers and gates then took about 65 ps off every
sink.

Delaying early leaves with ``BUFx2`` cells made the spread worse. At first
only a fifth of the leaves were found, because leaf nets do not all carry
the clock signal type, and with every leaf found the cells' delay varied
with the wire ahead of them, so leaves moved past the target, and a
branch's gate enable missed setup by 12.5 ps. The step was dropped. The
late tail that remained was the SRAM clock pins, each 100 ps behind a leaf
buffer that the tree builder had placed among the bank's port registers.
Fed from the gate through a buffer midway and one beside the pin, they came
within the registers' range or earlier.

First build
===========

The build continued from the last trial's tree stage. Global routing had no
overflow. Setup at SS read -3.0 ps there (release 2.0: -30.0 ps), the route
stage added 288 hold buffers (release 2.0: 3,454), and detailed routing
ended with 0 violations after 44.4 minutes for the whole stage. The ECO
stage read +17.1 ps of setup at SS and +4.4 ps of hold at FF on its
extraction and swapped no flavour. The final database has 109,704 placed
cells, 22.9% SLVT.

.. list-table:: ``clk`` insertion delay of run 15's build, extracted, ps
   :header-rows: 1

   * - corner
     - registers, min / mean / max (skew)
     - SRAM clock pins, min / mean / max
     - skew, all sinks
   * - SS
     - 316.2 / 349.1 / 374.0 (57.8)
     - 303.0 / 327.5 / 349.9
     - 71.0
   * - FF
     - 209.8 / 237.0 / 253.8 (44.0)
     - 205.8 / 222.3 / 244.2
     - 48.0

The hold audit (``make audit``'s hold step on the flow's own extraction,
which equals sign-off's) found 2,159 hold cells, 1,869 of them
``HB4xp67``. The SRAM inputs lost 15.7 ps on average and 32.5 ps at most
between estimate and extraction, against 4.6 and 31.3 in release 2.0,
because the wires to the new SRAM clock buffers are longer than the
estimate makes them. The worst extracted endpoint was an SRAM input,
``buffer[1].bank[1]`` ``addr_in[6]`` at +4.4 ps, with a margin of 30 ps.
Scan steps between leaves lost up to 23.3 ps and kept +5.8 ps at worst with
a margin of 20 ps. Sign-off adds 5% derates, which took 1.6 ps off release
2.0's hold, so both classes would have ended under the +5 ps that release
2.1 must keep. Their margins went to 40 and 28 ps for run 16.

Sign-off's ``frozen``, ``structure``, ``crossings``, ``equiv``, ``grid``,
``macros`` and ``placement`` checks passed on this build (``signoff run
signoff/ucix_upright_2_1.toml --only ...``). The scan shift simulation
shifted all eight chains with the lengths of the stitching (1,156 and
1,157 flops) but failed every chain, because its netlist trace did not pass
the ``HB`` delay cells that hold repair now puts on scan paths. The floorplan
check's chain trace had the same gap. Both traces now pass delay cells.
