=================
Integration notes
=================

``ucix`` is a flat hard block of 513.0 x 128.25 um, four times as wide as it
is tall, with six ``fakeram7_2048x39`` SRAMs. It sits between the combiner to
the north and the LDPC and UCI decoders to the south. The chip carries four
copies, each serving two carriers. Its signals use M1 to M7, and M8 and M9
carry only VDD and VSS.

Every figure below names the run it comes from. The views and the figures
come from the final database of release 1.1, run 10, and its sign-off
(``make signoff-record`` in a fresh clone of commit ``a1712b2``, run record
"Release 1.1 from a clean checkout (run 10)"). Release 1.1 is release 1.0
(run 8) with a gate change in the job table, and a figure that the change
did not move is still given as run 8's. Where an earlier run's figure stands
in, that run is named. The block is not signed off: its sign-off gave
SIGNOFF OPEN with DRC M4.W.5 at the SRAM access stubs the only open item.
The open items that concern integration are noted where they apply.
Release 2.0, the same design in a taller outline with upright SRAMs, is
signed off, and `Release 2.0`_ gives its figures. Release 2.1, release 2.0
with its own clock tree and hold repair, is signed off (run 17), and `Release 2.1`_
gives its figures. Release 2.2, release 2.1 with spare cells in its base,
is signed off (run 19), and `Release 2.2`_ gives its figures. Release 2.3,
release 2.2's flow on RTL that no longer applies a ring write answered just
after a ring reset falls, is signed off (run 23), is the release to
integrate, and `Release 2.3`_ gives its figures.

Views
=====

``make handoff FINAL_BUILD=build/eco HANDOFF_RUN=10`` writes the views of
release 1.1's final database into ``build/handoff/``. ``FINAL_BUILD`` names
the folder of the database (``build/flow``, release 1.0, by default) and
``HANDOFF`` the output folder.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ucix.gds``
     - layout with the cells, pins, supply grid and vias of the final DEF and
       the platform's cell GDS, and the signal wires drawn from the database
       (807,282 wire segments and 177,648 router patches in run 10). The SRAMs
       are empty cells, since the platform has no GDS for
       ``fakeram7_2048x39``.
   * - ``ucix.lef``
     - abstract: signal pins on their edges and layers, VDD and VSS pins on
       the M9 straps, M1 to M7 blocked over the whole block and the block's
       own M8 straps blocked
   * - ``ucix_slow.lib``, ``ucix_fast.lib``
     - timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written
       by ``make views`` in an OpenROAD session of its own from
       ``constraints/func.sdc`` without the port driving cells, so that no
       driver delay is counted into the arcs
   * - ``ucix.v``
     - netlist without fill and tap cells and without supply pins
   * - ``ucix_physical.v``
     - netlist of every instance, fill and taps included, with VDD and VSS
   * - ``ucix.spef``
     - parasitics from the platform's extraction rules, which hold one
       process corner, so one file serves both timing corners
   * - ``ucix_func.sdc``, ``ucix_shift.sdc``
     - constraints of the two modes, self-contained (see `Constraints`_)
   * - ``ucix_clocks.txt``
     - insertion delay and skew of both clocks at SS and FF
   * - ``MANIFEST``
     - the run, the commit (marked dirty when the checkout differs from
       it), the database and its SHA-256, and the SHA-256 of every file

Constraints
===========

The project's constraints source sign-off's procedures, which place each port
budget at the mean clock arrival at the block's registers. The hand-off copies
leave them out. ``flow/handoff_sdc.tcl`` reads the project's files on the final
database with its parasitics at both corners, and writes the register that
sign-off's procedure picks as ``-reference_pin`` in place of each call, with
the mean arrival at SS and FF in a comment beside it. The clocks are set
propagated in the place of the procedures. ``flow/handoff_sdc_check.tcl`` then
reads the copy in a session without the procedures and stops the hand-off if
its constraints differ from the project's in any line.

The reference pin keeps the budgets right at every corner, whereas a fixed
number would hold at one corner only. In ``func`` the means are those of
`Clock insertion delay`_.

In ``shift`` the reference can differ from sign-off's. With ``test_mode`` held
at 1, an OpenROAD session on the platform's Liberty views propagates no clock
through the clock gates, so the procedure sees only the 69 ``clk`` registers
on the ungated branch (9,089 of the 9,158 ``clk`` sinks have no arrival in
that session on run 8). The copy of run 8 therefore refers the ``clk`` budgets
of ``shift`` to a register with a mean arrival of 530.9 ps at SS (332.6 ps at
FF), against a mean of 532.9 ps (342.3 ps) over all ``clk`` registers. The
difference of 2.0 ps at SS is small against budgets of 4 ns at a 10 ns period.

Pins
====

The table is generated by ``scripts/pin_map.tcl`` (``make pin-map``) from the
final database of run 8. Positions are pin centres in um from the block's lower left corner,
along the edge (x on the north and south edges, y on the west and east
edges). Bits of a bus are interleaved with the other buses of their stream.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - first (um)
     - last (um)
   * - ``s_axis_tdata[47:0]``
     - input
     - north
     - M5
     - 254.076
     - 258.876
   * - ``s_axis_tuser``
     - input
     - north
     - M5
     - 255.324
     - 255.324
   * - ``s_axis_tlast``
     - input
     - north
     - M5
     - 256.188
     - 256.188
   * - ``s_axis_tvalid``
     - input
     - north
     - M5
     - 257.436
     - 257.436
   * - ``m_axis_tdata[127:0]``
     - output
     - south
     - M5
     - 249.948
     - 267.516
   * - ``m_axis_tuser[31:0]``
     - output
     - south
     - M5
     - 250.044
     - 267.324
   * - ``m_axis_tkeep[15:0]``
     - output
     - south
     - M5
     - 250.236
     - 267.420
   * - ``m_axis_tid[5:0]``
     - output
     - south
     - M5
     - 250.716
     - 261.084
   * - ``m_axis_tlast``
     - output
     - south
     - M5
     - 251.580
     - 251.580
   * - ``m_axis_tvalid``
     - output
     - south
     - M5
     - 260.892
     - 260.892
   * - ``ring_clk``
     - input
     - west
     - M4
     - 67.932
     - 67.932
   * - ``ring_in_data[7:0]``
     - input
     - west
     - M4
     - 68.028
     - 68.700
   * - ``ring_in_valid``
     - input
     - west
     - M4
     - 68.796
     - 68.796
   * - ``ring_rst_n``
     - input
     - west
     - M4
     - 68.892
     - 68.892
   * - ``rst_n``
     - input
     - west
     - M4
     - 68.988
     - 68.988
   * - ``scan_en``
     - input
     - west
     - M4
     - 69.084
     - 69.084
   * - ``test_mode``
     - input
     - west
     - M4
     - 69.180
     - 69.180
   * - ``clk``
     - input
     - west
     - M4
     - 69.276
     - 69.276
   * - ``scan_in[7:0]``
     - input
     - west
     - M4
     - 88.572
     - 89.244
   * - ``scan_out[7:0]``
     - output
     - east
     - M4
     - 67.932
     - 69.180
   * - ``ring_out_data[7:0]``
     - output
     - east
     - M4
     - 68.028
     - 69.468
   * - ``ring_out_valid``
     - output
     - east
     - M4
     - 68.316
     - 68.316

The west and east pins lie in the channel between B0 and B1 of each SRAM
stack, the channel that the two SRAMs' pin edges share.

Clocks
======

``clk`` runs at 1.125 GHz (889 ps) and ``ring_clk`` at 200 MHz (5 ns). The
two are asynchronous, and every path between them is bounded inside the
block. In ``shift`` both are driven by one tester clock of 10 ns. The clock
pins present 10.6 fF (``clk``) and 11.9 fF (``ring_clk``) at SS, and 11.1 fF
and 12.4 fF at FF, in the timing views of run 8. Each tree is the block's own,
built from the pin, and the chip's clock driver is not part of any arc of the
timing views.

Clock insertion delay
---------------------

Insertion delay is counted from the clock pin to the clock pins of the
registers and SRAMs, on run 10's final database with its extracted parasitics
and ``constraints/func.sdc``, one corner in each session
(``scripts/clock_report.tcl``, ``make clock-report``). A sink's delay is the
rising edge's arrival midway between the early and the late path, the way the
port budgets count it. Skew is the largest minus the smallest delay.

.. list-table:: Clock insertion delay and skew in ps, run 10
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - count
     - min
     - mean
     - max
     - skew
   * - ``clk``
     - registers
     - SS
     - 9,176
     - 491.8
     - 533.2
     - 598.1
     - 106.2
   * - ``clk``
     - SRAMs
     - SS
     - 6
     - 499.6
     - 529.6
     - 571.0
     - 71.4
   * - ``ring_clk``
     - registers
     - SS
     - 100
     - 254.6
     - 262.2
     - 264.9
     - 10.3
   * - ``clk``
     - registers
     - FF
     - 9,176
     - 310.5
     - 342.5
     - 376.7
     - 66.2
   * - ``clk``
     - SRAMs
     - FF
     - 6
     - 321.8
     - 341.7
     - 369.8
     - 48.0
   * - ``ring_clk``
     - registers
     - FF
     - 100
     - 165.5
     - 169.4
     - 173.0
     - 7.5

The SRAM clock pins lie inside the registers' range at both corners, so over
registers and SRAMs together ``clk`` spans 491.8 to 598.1 ps at SS (106.2 ps)
and 310.5 to 376.7 ps at FF (66.2 ps). The 24 flops that the ECO added hang on
eight leaves of the job table's tree, three to a leaf. The mean over the registers is the
reference of the ``clk`` port budgets. Sign-off's mean for ``ring_clk``, which
also counts the scan lockup latch, was 261.9 ps at SS and 169.0 ps at FF in
run 8.

Port timing
===========

Every port delay counts from the mean clock arrival at the block's registers.
The chip must meet these budgets outside the block.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``s_axis_*``
     - ``clk``
     - 355 ps input delay, 0 ps minimum
   * - ``m_axis_*``
     - ``clk``
     - 400 ps output delay, 0 ps minimum
   * - ``ring_in_*``
     - ``ring_clk``
     - 2.5 ns input delay, 0 ns minimum
   * - ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns output delay, 0 ns minimum
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, bounded inside the block by one core period
   * - scan ports
     - tester clock in ``shift``
     - 4 ns each way at 10 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` in ``func``
     - 200 ps each way, nominal, because ``scan_in`` is unread and
       ``scan_out`` is held at 0 while ``scan_en`` is low

Ports are characterized with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load,
with 27 ps of setup and 8 ps of hold uncertainty and 5% derates.

The block's own figures at its ports follow, from the Liberty views of run 10
(``scripts/port_figures.py``), counted from the edge at the clock pin. For an
input they are the latest setup and the latest hold over the group's bits,
and for an output the range of the clock-to-output delay into 5 fF.

.. list-table:: Port figures of run 10 in ps
   :header-rows: 1

   * - ports
     - corner
     - timing view
   * - ``s_axis_*``
     - SS
     - setup -314.3, hold 433.1
   * - ``s_axis_*``
     - FF
     - setup -213.1, hold 284.6
   * - ``m_axis_*``
     - SS
     - clock to output 714.6 to 811.8
   * - ``m_axis_*``
     - FF
     - clock to output 433.5 to 503.0
   * - ``ring_in_*``
     - SS
     - setup 411.8, hold 1.8
   * - ``ring_in_*``
     - FF
     - setup 242.6, hold 3.0
   * - ``ring_out_*``
     - SS
     - clock to output 521.8 to 573.4
   * - ``ring_out_*``
     - FF
     - clock to output 313.3 to 356.9

Sign-off's slack of run 10 against the budgets above passes at every corner.
The least margin at the ports is hold from ``s_axis_tvalid`` into
``u_front.port_valid``: +11.3 ps at SS, +8.0 ps at TT and +1.9 ps at FF
(run 9: +11.3, +7.9 and +3.0 ps; run 8: +11.1, +7.1 and +2.0 ps). It
is measured against the block's mean clock arrival, so any skew at the chip
between the combiner's launch clock and that arrival comes straight off it.
Output setup to ``m_axis_tdata[48]`` at SS had +172.7 ps in run 7, and was
not read again for run 8.

The final stage's own report on run 8 (extracted parasitics, the flow's
constraints) shows no miss. Its least slacks are 6.4 ps for setup at SS and
0.5 ps for hold at FF. Run 7's ECO had moved four buffers to a slower flavour
for hold, the ``s_axis_tvalid`` input buffer among them, and its report still
had two hold misses at FF on the input stream. Run 8's ECO, which reads the
flow's constraints after the parasitics, found no hold miss on the same routed
database and made no hold swap. The latest hold of ``s_axis_*`` in the timing
views is therefore 13.4 ps later at SS and 3.6 ps later at FF than in run 7.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each may be asserted at any time, alone or with the other, and is
taken asynchronously into a two-flop synchronizer, so its clock must run
during reset. A domain leaves reset on the fourth rising edge of its clock
after its pin rises, and a beat or ring byte on the fifth edge is accepted.
At power-on both must be asserted together, ``rst_n`` across at least 24
rising edges of ``clk`` and ``ring_rst_n`` across at least six rising edges
of ``ring_clk``. Four-state simulations of the chip must keep to this, because
flops of the status handshake between the two domains have no reset and are
defined only that long after the pins fall. With a shorter power-on reset a
four-state simulation shows the job table and ``m_axis`` unknown once the
ring is used, while silicon at worst takes its first status copies later.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The symbol in flight and its output are abandoned, and ``m_axis_tvalid``
       is low. The job table is kept, both carriers' bank pointers return to
       bank 0 with no commit pending, and the drop and accept counts are
       cleared. The ring keeps forwarding. The ring must write and commit a
       job-table bank before the combiner sends symbols again.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is low, and bytes up to the next idle cycle are lost,
       so no partial frame is forwarded. The refused-write count is cleared.
       A write that reaches the core during the reset, or in the 28 core
       cycles after ``ring_rst_n`` rises, is lost. The job table, the bank
       pointers and the streams are not affected. In releases 1.1 to 2.2 a
       write that the node answers on one of the two ring edges after the pin
       falls can instead be applied, and applied twice (see `Release 2.3`_).
   * - both
     - Both of the above. No write crossing at the time is applied.

The details, including what a write crossing at the time of a reset does,
are in :doc:`interface` (Resets seen at the ports).

Symbol spacing
==============

Neither stream has back-pressure. The decoder must take one 128-bit beat a
cycle for a whole symbol. The combiner must space its symbols: when an
accepted symbol of ``N'`` subcarriers has its last subcarrier on the
``s_axis`` pins in cycle ``c'``, the next symbol is accepted only if its last
subcarrier is on the pins in cycle ``c' + L(N')`` or later. One cycle earlier
it is dropped whole and counted in its carrier's drop count (ring registers
``0x81`` and ``0x82``). ``L(N)`` is the fixed latency of the size, listed in
:doc:`size_table` (13,116 ``clk`` cycles at 3,240 points). A dropped symbol
does not restart the spacing, which always counts from the last accepted one.

Power
=====

Supply pins
-----------

VDD and VSS are pins on the block's M9 straps, 2.0 um wide, which run the full
height of the core (y from 2.151 um to 126.160 um for VDD and to 126.099 um for
VSS) every 50 um for each net. The block has no other supply and no power
switch.

.. list-table:: Supply pins of run 8
   :header-rows: 1

   * - net
     - straps
     - strap centres x (um)
   * - VDD
     - 10
     - 30.96, then every 50 um to 480.96
   * - VSS
     - 11
     - 5.96, then every 50 um to 505.96

M8 carries the block's horizontal straps, 2.0 um wide, every 9.6 um for each
net, joined to M9 by vias. The chip's mesh must land on the M9 straps. The
abstract blocks the M8 straps and leaves the rest of M8 and M9 open.

The static drop is judged from feed points on M9 that stand for the chip's
bumps: one on every strap at a quarter and at three quarters of the height.
They are listed under ``[power]`` in ``signoff/ucix.toml`` as
``scripts/feed_points.tcl`` printed them from the final database, on the
strap centres. Run 7's sign-off still used points 0.2 um to the right of the
centres and gave the same drop.

.. list-table:: Feed points assumed
   :header-rows: 1

   * - net
     - points
     - x (um)
     - y (um)
   * - VDD
     - 20
     - 30.96 to 480.96, every 50
     - 32.062 and 96.187
   * - VSS
     - 22
     - 5.96 to 505.96, every 50
     - 32.062 and 96.187

IR drop
-------

The specification's target is a static drop within 3% on each rail from the
feed points, at the workload's power and assuming 4 mW for each active SRAM.
This is the block's share only. The chip's drop from its bumps to the feed
points adds to it, so the chip's own budget must leave room for the block's
3%.

.. list-table:: Static drop of run 8 (sign-off ``ir``, 75.0 mW at TT)
   :header-rows: 1

   * - rail
     - worst
   * - VDD
     - 1.83% (12.8 mV at ``clkbuf_leaf_47_u_dft.lanes[0].u_lane.gated_clk``, 264.7, 10.5 um)
   * - VSS
     - 1.35% (9.43 mV at ``clkbuf_leaf_9``, 335.8, 70.2 um)

The locked limits set 4 mW for each SRAM (``power.macro_mw``), which sign-off
adds to the SRAM's own Liberty power. In runs 7 and 8 the six SRAMs draw 12.7 mW by
their Liberty view plus 24.0 mW, 36.7 of the 75.0 mW that the IR check
solves. The SRAM share rests on the typical-only model and the budgeted 4 mW,
so the drop figures are estimates, on the high side of the specification's
4 mW for each SRAM.

Workload power
--------------

Power is sign-off's, on the testbench's sustained workload in ``func``
(74.7 us at the signed-off periods), at TT with extracted parasitics. Glitches
are not counted.

.. list-table:: Power of run 8 in mW (sign-off ``power``)
   :header-rows: 1

   * - group
     - power
   * - clock network
     - 6.8
   * - registers
     - 10.3
   * - logic
     - 21.1
   * - SRAMs, Liberty view (estimate)
     - 12.7
   * - SRAMs, 4 mW each as budgeted (estimate)
     - 24.0
   * - total
     - 75.0

Of the 51.0 mW that the Liberty views give, the SRAMs' share included,
33.5 mW is internal, 16.4 mW switching and 1.1 mW leakage. Run 7 gave the
same figures.

Scan
====

Every flop but those of the reset and crossing synchronizers is a scan flop.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops
(``SDFHx1``, 9,232 of them in run 8) have only a ``QN`` output, so each flop
inverts, and a chain with an odd count of flops delivers its input inverted.

.. list-table:: Scan chains of run 8 (``make scan-shift`` on the final netlist)
   :header-rows: 1

   * - chain
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,153 and the lockup latch
     - inverted
   * - 1 to 3
     - 1,154 each
     - direct
   * - 4
     - 1,153
     - inverted
   * - 5
     - 1,154
     - direct
   * - 6
     - 1,156
     - direct
   * - 7
     - 1,154
     - direct

Chain 0 starts with the 92 ``ring_clk`` flops and passes to the ``clk`` flops
through the lockup latch ``scan_lockup_0_0`` (``DLLx1``), which is open while
``ring_clk`` is low. The other chains hold ``clk`` flops only. Each
``scan_out`` leaves through an ``AND2x2`` gate with ``scan_en``, so it is 0
while ``scan_en`` is low.

The shift protocol is the one that ``make scan-shift`` simulates on the
final netlist.

#. ``test_mode`` is 1, which holds every clock gate open, and ``scan_en``
   is 1.
#. ``clk`` and ``ring_clk`` are driven by the one tester clock of 10 ns.
#. ``rst_n`` and ``ring_rst_n`` are held low for four tester cycles and then
   released, and shifting starts six cycles later.
#. ``scan_in`` changes after the falling edge, and ``scan_out`` is sampled
   at the falling edge, before the rising edge that shifts.

The ``shift`` mode (``constraints/shift.sdc``) times this with 4 ns budgets
at the ports. Run 8's sign-off met setup and hold in ``shift`` at every
corner (least hold +0.9 ps at FF, on a scan input inside the block).

Release 2.0
===========

Release 2.0 is the same design in a second outline, 379.0 x 173.61 um
(65,798 um2), 2.18 times as wide as it is tall, with the six SRAMs upright in
three columns along the west and east edges. It does not fit the 4:1 slot
that the specification's outline was drawn for. Its ports, port budgets,
modes, clocks, scan chains and supply layers are release 1.1's, so the
sections above hold for it except where this section gives its own figures.
Its views come from ``make handoff FINAL_BUILD=build/upright
HANDOFF=build/handoff_2_0 HANDOFF_RUN=12`` on run 12's final database, and
its figures from run 12's sign-off (run record "Release 2.0 from a clean
checkout (run 12)").

.. list-table:: Figures of the two outlines
   :header-rows: 1

   * - figure
     - release 1.1 (run 10)
     - release 2.0 (run 12)
   * - die
     - 513.0 x 128.25 um
     - 379.0 x 173.61 um
   * - SRAMs
     - on their side, two stacks of three
     - upright, three columns on each side
   * - ``s_axis`` pins, north edge, x
     - 254.1 to 258.9 um
     - 188.3 to 193.1 um
   * - ``m_axis`` pins, south edge, x
     - as the pin table above
     - 173.1 to 190.7 um
   * - west and east pins
     - M4, in the shared channel
     - M6, 85.8 to 106.7 um from the south edge
   * - ``clk`` insertion delay, registers, SS mean (skew)
     - 533.2 ps (106.2)
     - 403.4 ps (101.0)
   * - ``clk`` insertion delay, registers, FF mean (skew)
     - as the table above
     - 246.7 ps (61.4)
   * - ``ring_clk`` insertion delay, SS mean (skew)
     - 262.2 ps (10.3)
     - 205.5 ps (29.2)
   * - setup at SS, ``func`` and ``shift``
     - +6.4 ps, +636.6 ps
     - +20.2 ps, +748.2 ps
   * - hold at FF, ``func`` and ``shift``
     - +0.5 ps, +0.9 ps
     - +9.6 ps, +11.4 ps
   * - worst port skew at SS, ``clk``
     - as `Port timing`_
     - 20.1 ps of 44.5 ps allowed
   * - workload power at TT
     - 75.0 mW
     - 72.6 mW
   * - static IR drop, VDD and VSS
     - 1.83%, 1.35%
     - 1.21%, 1.45%
   * - M9 supply straps, VDD and VSS
     - 10 and 11, every 50 um
     - 7 (x 30.96 to 330.96 um) and 8 (x 5.96 to 355.96 um), every 50 um
   * - feed points assumed
     - two rows, y 32.062 and 96.187 um
     - three rows, y 28.935, 86.805 and 144.675 um
   * - scan flops on the chains
     - all but the synchronizers and the 24 ``status_quiet`` flops
     - all but the synchronizers, 9,254

The M9 straps of release 2.0 run from y 2.151 to 171.459 um. The feed points
are listed under ``[power]`` in ``signoff/ucix_upright.toml``, one on every
strap in each of three rows, because the taller outline puts the two rows of
release 1.1 86.8 um apart. Of release 2.0's 72.6 mW, the clock network takes
6.2 mW, registers 10.2 mW, logic 19.5 mW and the SRAMs 36.7 mW (estimate, as
in release 1.1). The pins of the west and east edges lie on M6, because the
outer SRAM columns stand against those edges and block M1 to M4, and their
wires cross the columns on M5 to M7.

Release 2.1
===========

Release 2.1 is release 2.0's placed database with a clock tree, scan order
and hold repair of its own (the specification's Floorplan section, Clock
tree and hold of release 2.1). Its outline, pins, ports, port budgets, modes,
supply grid and SRAM places are release 2.0's, which sign-off's ``frozen``
check confirms against ``build/upright/place.odb``, so the section above
holds for it except where this section gives its own figures. Its views
come from ``make handoff FINAL_BUILD=build/upright_2_1
HANDOFF=build/handoff_2_1 HANDOFF_RUN=17`` on run 17's final database, and
its figures from run 17's sign-off and ``make audit`` (run record "Release
2.1 from a clean checkout (run 17)"). Release 2.0's audit figures are
run 14's, on a rebuild whose database equals run 12's.

.. list-table:: Clock insertion delay of ``clk`` over registers and SRAM clock pins, extracted, ps
   :header-rows: 1

   * - figure
     - release 2.0 (runs 12, 14)
     - release 2.1 (run 17)
   * - mean at SS, registers
     - 403.4
     - 307.1
   * - skew at SS, registers and SRAMs (registers alone)
     - 104.6 (101.0)
     - 67.1 (67.1)
   * - mean at FF, registers
     - 246.7
     - 212.2
   * - skew at FF, registers and SRAMs (registers alone)
     - 66.9 (61.4)
     - 41.2 (41.2)
   * - SRAM clock pins against registers, SS mean
     - +25.2
     - -8.7
   * - ``ring_clk`` mean at SS (skew)
     - 205.5 (29.2)
     - 165.4 (26.6)
   * - worst port skew at SS, ``clk``
     - 20.1 of 44.5 allowed
     - 12.6 of 44.5 allowed
   * - clock-pin slew at TT
     - 41.3
     - 38.6

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - group
     - release 2.0 (run 14)
     - release 2.1 (run 17)
   * - clock network
     - 6.2
     - 7.8
   * - registers
     - 10.2
     - 10.3
   * - logic, hold cells apart
     - 17.7
     - 17.8
   * - hold cells
     - 1.7
     - 0.1
   * - SRAMs, with 4 mW each
     - 36.7
     - 36.7
   * - total
     - 72.6
     - 72.7

Setup at SS is +27.3 ps in ``func`` and +748.1 ps in ``shift`` and hold at FF +12.9 ps and +11.5 ps. The block's clock
pins and the port budgets' reference are unchanged in kind: each budget
refers to the register nearest the mean arrival of its clock, which is
307.1 ps at SS for ``clk``. A chip that balanced its tree to release
2.0's views must take the new latency from release 2.1's views. The scan
chains keep their ports, lengths (1,156 and 1,157 flops) and the lockup
latch on chain 0, but the order of the flops along them differs from release
2.0's, so test patterns must be generated from release 2.1's netlist.

Release 2.2
===========

Release 2.2 is release 2.1 with 130 groups of spare cells laid into its
base, so that a functional fix after tape-out can be made as a metal-only
change (the specification's Floorplan section, Spare cells of release 2.2,
and Metal-only changes). The spare stage runs on release 2.0's placed
database and release 2.1's stages then run unchanged, so its outline, pins,
ports, port budgets, modes, supply grid and SRAM places are release 2.0's,
which sign-off's ``frozen`` check confirms against
``build/upright/place.odb``. Its views come from ``make handoff
FINAL_BUILD=build/upright_2_2 HANDOFF=build/handoff_2_2 HANDOFF_RUN=19`` on
run 19's final database, and its figures from run 19's sign-off, ``make
spare-report`` and ``make spare-access`` (run record "Release 2.2 from a
clean checkout (run 19)").

.. list-table:: Spare cells of run 19, all ``_ASAP7_75t_R``
   :header-rows: 1

   * - master
     - each centre group
     - each channel group
     - total
   * - ``NAND2x1``
     - 2
     - 2
     - 260
   * - ``NOR2x1``
     - 2
     - 2
     - 260
   * - ``INVx1``
     - 2
     - 2
     - 260
   * - ``AOI22x1``
     - 1
     - 1
     - 130
   * - ``OAI22x1``
     - 1
     - 1
     - 130
   * - ``XOR2x1``
     - 1
     - 1
     - 130
   * - ``AND2x2``
     - 1
     - 1
     - 130
   * - ``BUFx2``
     - 1
     - 1
     - 130
   * - ``SDFHx1``
     - 1
     - 1
     - 130
   * - ``TIELOx1``
     - 1
     - 1
     - 130
   * - ``HB4xp67``
     - 0
     - 2
     - 40
   * - groups
     - 110
     - 20
     - 1,730 cells

The centre groups stand on an 11 by 10 grid, 17.08 um apart across and
16.93 um apart up, and each of the four SRAM pin channels holds five, 33.86
um apart. Every spare instance is named ``spare_gNNN_KIND`` (``spare_g000``
to ``spare_g109`` in the centre, ``spare_g110`` to ``spare_g129`` in the
channels), and its inputs are on the group's tie net ``spare_gNNN_tie_lo``.
The spare flops are on no clock tree and no scan chain, so the chains and
their lengths are release 2.1's.

.. list-table:: Spare-cell figures of run 19
   :header-rows: 1

   * - figure
     - value
   * - farthest register from the centre of its nearest group
     - 19.7 um (``u_buffers.beside_data[90]``, in the channel between B1.0 and B0.0), bound 25 um
   * - nearest gated ``clk`` leaf from a group, median and largest
     - 2.2 um and 80.6 um (channel group 127)
   * - leakage of the spares at TT and at SS 100 C
     - 0.18 uW and 2.08 uW
   * - spare pins with a router access point, on the routed base
     - 5,280 of 5,280, in all 22 master and orientation pairs used
   * - power at TT on the workload, spares included
     - 72.73 mW (release 2.1, run 17: 72.72 mW)

Setup at SS is +29.8 ps in ``func`` and +747.8 ps in ``shift`` and hold at
FF +13.7 ps and +11.2 ps. The clock tree, scan order and hold repair are
release 2.1's on the same placement, and the clock figures stay within about
1 ps of it: ``clk`` has 308.1 ps of mean insertion delay at SS and 67.3 ps of
skew, and 41.5 ps of skew at FF (``make audit`` on run 19). A chip that took
its clock latency from release 2.1's views takes it from release 2.2's, which
replace them.

A metal-only change reaches the spares on M1 to M7 only. It must hang a
spare flop on a leaf of the same clock and clock gate as the registers that
it works with, as listed for each group in
``build/upright_2_2/spare_report_leaves.tsv``, and the flop is then off the
scan chains. The block's timing views, LEF and netlists of a metal-only
release replace release 2.2's.

Run 20 ran the steps of a metal-only change once, as a trial that keeps the
function and is no release: two spare inverters in front of one register's
data input, routed in metal alone with 12 nets changed on M1 to M5. Sign-off
gave SIGNOFF PASS with ``frozen`` holding ``base_layers``, M8 and M9 against
release 2.2's final database, and the recorded figures were release 2.2's
but 4 um of wire. Its database is not handed off.

Release 2.3
===========

Release 2.3 is release 2.2's flow, from synthesis on, on RTL with one change
in the job table: after a ring reset it takes writes from the ring node
again only 24 core cycles after its copy of the reset ends (:doc:`interface`,
Resets seen at the ports). In releases 1.1 to 2.2 a write that the ring node
answers with 0x00 on one of the two ring edges after ``ring_rst_n`` falls
can be applied, and applied twice, after an even number of earlier writes,
although the interface says that it is lost. A controller of those releases
must not write in the ring cycles around a ring reset. Release 2.3 keeps the
outline, pins, port budgets, modes, supply grid, SRAM places and spare-group
places of release 2.2, but its cells are placed, clocked and routed anew, so
its netlist, scan order, timing views and layout replace release 2.2's. Its
views come from ``make handoff FINAL_BUILD=build/upright_2_3
HANDOFF=build/handoff_2_3 HANDOFF_RUN=23`` on run 23's final database, and
its figures from run 23's sign-off, ``make spare-report SPARE_RELEASE=2.3``
and ``make spare-access SPARE_RELEASE=2.3``.

.. list-table:: Release 2.3 beside release 2.2
   :header-rows: 1

   * - figure
     - release 2.2 (run 19)
     - release 2.3 (run 23)
   * - setup at SS, ``func`` and ``shift`` (ps)
     - +29.8, +747.8
     - +16.3, +754.6
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +13.7, +11.2
     - +10.1, +9.8
   * - placed cells, spares included
     - 109,347
     - 109,033
   * - SLVT share
     - 21.4%
     - 19.1%
   * - power at TT on the workload, clock network
     - 72.73 mW, 7.8 mW
     - 72.90 mW, 8.14 mW
   * - static IR drop, VDD and VSS
     - 1.24%, 1.49%
     - 1.15%, 1.63%
   * - farthest register from its nearest spare group
     - 19.7 um
     - 20.7 um (``u_buffers.beside_data[90]``)
   * - nearest gated ``clk`` leaf from a spare group, median and largest
     - 2.2 um and 80.6 um
     - 2.1 um and 76.4 um (group 127)
   * - spare pins with a router access point
     - 5,280 of 5,280
     - 5,280 of 5,280
   * - spare leakage at TT and at SS 100 C
     - 0.18 uW and 2.08 uW
     - 0.18 uW and 2.08 uW

The spare groups, their masters and names are release 2.2's (`Release
2.2`_). A chip that took its clock latency or test patterns from release
2.2's views and netlist must take them from release 2.3's.

Estimates
=========

The platform's ``fakeram7_2048x39`` has only a typical timing view, so every
figure that passes through an SRAM is an estimate. These are:

* slack on paths that start or end at an SRAM, at both corners, where the
  SRAM carries a 10% derate instead of 5%
* the SRAM clock pins' insertion delay in `Clock insertion delay`_, which
  rests on the typical view's pin capacitance
* the SRAM share of the workload power (36.7 mW of 75.0 mW in run 8) and
  the IR drop computed with the SRAM power

No port is wired to an SRAM directly, so the port figures above do not pass
through one.
