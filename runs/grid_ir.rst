=====================================
Supply grid at the SRAM edges (run 6)
=====================================

Run 5's sign-off ``ir`` check read a worst static drop of 26.5% on VDD and
43.6% on VSS at the workload's 73.2 mW, while the average VDD drop was 1.7%.
Every VDD cell over 3% sat in one row at y = 20.79 um, just below the bottom
SRAM pair, and the worst VSS cells in the row at y = 113.94 um, just above the
top pair. Those rows are the first outside the 2.16 um row halo around each
SRAM. pdngen cuts the core grid around each SRAM grid's halo, and the macro
grids had the same 2.16 um halo, so the M5 straps ended exactly on the rail of
the next row and no via joined it. The rail was fed only through its two far
ends, 500 um of 18 nm M2 away.

::

    run 5, VDD  clone_1_u_buffers.buffer\[2\].bank\[1\].u_gate.u_icg  x 509.382 y 20.79  0.5144 V (185.6 mV)
    run 5, VSS  clkbuf_3_2__f_u_buffers.buffer\[0\].bank\[0\].port_clk  x 36.018 y 113.94  0.3051 V (305.1 mV)

Away from those rows the drop was 12 to 23 mV, highest on VSS in the bottom
rows of the centre (23 mV, 3.3%), 30 um from the nearest feed row. M8 and M9
carry no signal, so they can be as wide and dense as the rules allow (2.0 um
on M8, whose maximum width this is).

``flow/pdn.tcl`` now gives each SRAM grid half the row halo, so the core's M5
straps reach the rails of the rows beside the SRAMs, and has M8 straps of
2.0 um at 9.6 um and M9 straps of 2.0 um at the same 50 um as before, so the
feed points stay where they were. Each variant was judged by rebuilding the
grid on run 5's final database in a scratch session and running sign-off's
``ir`` check on it (``signoff run --only ir``, the same workload and feed
points).

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - worst VSS drop
     - average VDD drop
   * - run 5
     - 186 mV (26.5%)
     - 305 mV (43.6%)
     - 11.7 mV
   * - SRAM grid halo 1.08 um
     - 16.6 mV (2.37%)
     - 23.1 mV (3.30%)
     - 11.2 mV
   * - halo 1.08 um, M8 at 9.6 um, M8 and M9 at 2.0 um
     - 12.1 mV (1.73%)
     - 10.2 mV (1.45%)
     - 6.0 mV

The second grid is run 6's. ``runs/ir_corner.png`` (``scripts/ir_corner.py``)
shows the worst VDD drop per 1 x 0.54 um bin in the die's bottom right corner,
run 5 on the left and the second grid on the right, green at 0 and red at
40 mV. The red line is the cut-off row. The scratch databases were not routed
again, so DRC of the new straps was not checked here. Run 6 checks it.
