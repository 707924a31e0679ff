====================================================
Trial of a metal-only change on release 2.2 (run 20)
====================================================

Run 20 runs the steps of a metal-only change (:doc:`../doc/specification`,
Metal-only changes; ``flow/metal.mk``) once on release 2.2, with a change
that keeps the function: the data input of the register
``u_back.u_dmap.u_even.fold_i_4[0]`` takes its net through the two spare
inverters of group ``spare_g027``, 1.6 um away (``eco/metal_trial/``). It is
no release. It shows that a spare of the routed base can be reached and
wired in metal alone, with every check of the change in place: the base's
hash, ``frozen`` with ``base_layers``, the floorplan check's spare lines and
the DRC windows of the new wires.

It ran in the clone of run 19, which holds the record build of release 2.2,
moved to the commits named below, with the router and the ECO stage
at 8 threads (``METAL_THREADS``) and every other stage at 4, on 2026-12-23.
Sign-off ran with its default cores, each further DRC draw with 3.

.. list-table:: Steps
   :header-rows: 1

   * - step
     - commit
     - UTC
     - result
   * - ``make metal-base``
     - ``3fed658``
     - 03:14
     - make ran no stage of release 2.0 or 2.2; ``build/upright_2_2/final.odb`` has the hash of release 2.2's hand-off manifest (``bbf1ddb7…``)
   * - ``make metal-route``
     - ``815765c``
     - 03:15
     - stopped in the edit: the trial script named the register without the escaped brackets that the database keeps, so ``eco_net`` found no cell
   * - ``make metal-route``
     - ``7193699``, which escapes the brackets in the register's name
     - 03:17 to 03:24
     - 4 nets changed by the edit, 12 nets routed in 4 rounds, no new router-checker marker
   * - ``make metal-final metal-views``
     - ``60ad3f4``
     - 03:27 to 03:34
     - no cell added, removed, resized or moved; setup and hold at the flow's extraction as release 2.2's
   * - ``make signoff-metal``
     - ``faae7f3``
     - 03:35 to 04:20
     - SIGNOFF FAIL: 29 passed, ``record`` failed (no rows of ``ucix_metal-trial`` in ``runs/signoff.csv``); own checks pass
   * - ``make metal-drc-seed SEED=1``, ``2``, ``3``
     - ``faae7f3``
     - 03:35 to 04:17
     - DRC passes in each draw, 0 markers in judged rules
   * - ``make signoff-metal-record``
     - ``72e9ebe``
     - 04:29 to 05:16
     - SIGNOFF PASS: 29 passed, ``record`` wrote the change's 17 rows of ``runs/signoff.csv``; own checks pass

The edit
========

``flow/eco_func.tcl`` ran release 2.2's final database with
``flow/metal_spares.tcl`` and ``eco/metal_trial/inverter_pair.tcl``:

.. code-block:: text

   eco: flow/metal_spares.tcl
   eco: eco/metal_trial/inverter_pair.tcl
   nets to route: 4
     _004170_: 2 pins
     spare_g027_tie_lo: 26 pins
     metal_trial_data_n: 2 pins
     metal_trial_data: 2 pins

No cell was added, so no filler cell was taken (``eco_func_fill.txt`` is
empty), and ``metal_spares.txt`` lists ``spare_g027_inv_0`` and
``spare_g027_inv_1``.

Routing
=======

``flow/eco_route.py`` routed the four nets and the five nets whose M1
wires crossed the two inverters or whose M2 wires covered their pins, with
every other wire in the window held. The router's checker then found one
corner-spacing marker that release 2.2 lacks in each of the first three
rounds, each time between a rerouted net and a neighbour, and the nets of
each marker were routed again:

.. code-block:: text

   window 172.970 31.610 206.650 55.600 um with 16466 cells, 52478 shapes of other nets held
   routed nets: 12 in 4 rounds; round 1: 9, 5 of them routed again because they crossed a new cell
   checked window 172.970 24.770 230.590 57.880 um: 76 markers of the checker before the ECO
   round 1: 9 nets routed, router markers 0, checker markers 16, new 1, gone 0, 1.3 min
     new: Corner Spacing: net:_001854_ net:spare_g027_tie_lo: (189.9900, 44.9710) - (190.0080, 44.9710) on Layer M3
   round 2: 2 nets routed, router markers 0, checker markers 32, new 1, gone 0, 0.9 min
     new: Corner Spacing: net:_001413_ net:_001854_: (189.2340, 45.7250) - (189.2520, 45.7280) on Layer M3
   round 3: 2 nets routed, router markers 0, checker markers 32, new 1, gone 0, 1.1 min
     new: Corner Spacing: net:_001413_ net:u_back.u_est.square_total\[13\]: (186.7910, 45.2520) - (186.7940, 45.2700) on Layer M2
   round 4: 2 nets routed, router markers 0, checker markers 76, new 0, gone 0, 0.9 min
   eco route 7.2 min

The router reached every pin of both inverters in the routed base, with the
wires around them in place; this is the access that the spare access check
of run 19 judged with abutting cells only. The changed shapes lie on M1 to
M5 (``make metal-drc-windows`` below).

Timing
======

The ECO stage, with its repair and flavour swaps off, and the final stage
report the same worst slack as release 2.2 at the flow's extraction:

.. code-block:: text

   routed, slow: setup wns 29.8 ps, tns 0.0 ps; hold wns 30.0 ps, tns 0.0 ps
   routed, fast: setup wns 331.1 ps, tns 0.0 ps; hold wns 11.2 ps, tns 0.0 ps
   repair off, database unchanged
   placed cells 109347, 13861.2 um2: LVT 15665, RVT 70308, SLVT 23374 (21.4%); fill cells 876514

At the register's data input, read with OpenSTA on each final database and
its SPEF (``func``), setup slack at SS went from 559.1 to 520.0 ps and hold
slack at FF from 42.6 to 54.6 ps. The two inverters add 12.4 ps at FF.

Sign-off
========

The first ``make signoff-metal`` passed every check but ``record``, which
fails while ``runs/signoff.csv`` holds no rows of the configuration. Its
own checks' make left out the router's thread count, so that it saw other
stage settings and routed the change again at 12 threads while sign-off ran
(03:38 to 03:52). That route was byte for byte the first one, so the ECO
stage's database kept its hash and the final stage did not run again; the
sign-off read the final database and GDS of 03:29 and 03:32 throughout.
Commit ``72e9ebe`` gives the own checks the change's settings
(``METAL_SETTINGS``). ``make signoff-metal-record`` then routed the change
once more at 8 threads, again byte for byte (final database SHA-256
``fdd30d1d…``, equal to its routed database, since no net was renamed),
and gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 305 s
   PASS  frozen       7 of 7 items passed, 293 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  slack        42 of 42 items passed, 722 s
   PASS  routing      6 of 6 items passed, 1688 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ucix_metal-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 23374 of 109347 placed cells are SLVT (21.4%, limit 32%), pass
   check_clones: 46 registers, 0 clones, pass
   check_floorplan: all passed
   own checks pass

``frozen`` against release 2.2's final database:

.. code-block:: text

   ports : 0 changes
   pins : 0 changes
   pin_order : 0 changes
   outline : 0 changes
   base_layers : 0 changes
   layer/M8 : 0 changes
   layer/M9 : 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

The floorplan check's spare lines, with the used cells from
``metal_spares.txt``:

.. code-block:: text

   pass: 1600 spare cells of 130 groups as in build/upright_2_2/spares.odb (0 missing, 0 moved, 0 of another master, 0 not in it)
   pass: 3548 of 3548 spare input pins on their group's tie net, 130 of 130 tie nets driven by their tie cell alone, 0 loads outside their group
   pass: 2 of 2 input pins of the 2 used spare cells driven once
   pass: 1598 of 1598 spare outputs open
   pass: 2 of 2 used spare cells drive a load
   pass: no spare pin on the 757 clock nets from clk and ring_clk (0), no spare flop clocked from a port (0)
   pass: no spare pin on the 10357 nets of the scan chains (0)

Against release 2.2 (run 19), the 17 recorded figures are the same but the
signal wire length, 459,578 um against 459,574, and hold in ``shift`` at
SS, +30.3 ps against +30.7; setup at SS (+29.8 ps) and hold at FF (+13.7
and +11.2 ps) are unchanged, and power is 72.73 mW.

DRC windows
===========

Sign-off's deck ran on 137 of the 684 windows. ``make metal-drc-windows
METAL_SEEDS="1 2 3"`` compares the change's GDS with release 2.2's, leaving
out the library's cells and the SRAMs, which the ``frozen`` check holds:

.. code-block:: text

   die 379.000 x 173.610 um: 38 x 18 = 684 windows of 9.974 x 9.645 um
   build/signoff/metal_trial: 137 windows drawn
   build/signoff/metal_trial_drc_1: 137 windows drawn
   build/signoff/metal_trial_drc_2: 137 windows drawn
   build/signoff/metal_trial_drc_3: 137 windows drawn
   changed layers: 19/0: 49 pieces; 20/0: 100 pieces; 21/0: 56 pieces; 25/0: 152 pieces; 30/0: 89 pieces; 35/0: 25 pieces; 40/0: 14 pieces; 45/0: 2 pieces; 50/0: 1 pieces
   drawn: window (18, 3) at 179.53 28.94 um, layers 20/0 25/0 30/0 35/0 40/0 by build/signoff/metal_trial build/signoff/metal_trial_drc_2 build/signoff/metal_trial_drc_3
   drawn: window (18, 4) at 179.53 38.58 um, layers 19/0 20/0 21/0 25/0 30/0 35/0 40/0 by build/signoff/metal_trial_drc_3
   drawn: window (19, 3) at 189.50 28.94 um, layers 19/0 20/0 21/0 25/0 30/0 by build/signoff/metal_trial build/signoff/metal_trial_drc_1 build/signoff/metal_trial_drc_2
   drawn: window (19, 4) at 189.50 38.58 um, layers 19/0 20/0 21/0 25/0 30/0 35/0 40/0 by build/signoff/metal_trial build/signoff/metal_trial_drc_1 build/signoff/metal_trial_drc_2 build/signoff/metal_trial_drc_3
   drawn: window (20, 4) at 199.47 38.58 um, layers 30/0 35/0 40/0 45/0 50/0 by build/signoff/metal_trial build/signoff/metal_trial_drc_2 build/signoff/metal_trial_drc_3
   drawn: window (21, 4) at 209.45 38.58 um, layers 20/0 25/0 30/0 by build/signoff/metal_trial_drc_2
   drc_windows: 6 of 6 changed windows drawn by 4 runs

The layers are the platform's GDS numbers: 19 M1, 21 V1, 20 M2, 25 V2, 30
M3, 35 V3, 40 M4, 45 V4 and 50 M5, so the change drew on M1 to M5 only.
``build/signoff/metal_trial`` is the record run's draw, the same 137 windows
as run 19's. Seeds 1, 2 and 3 were run side by side, in that order of the rule; seed 1
drew none of the two windows that the first draw left out, seed 2 drew
window (21, 4) and seed 3 window (18, 4). Each further draw passed DRC with
0 markers in judged rules.

Bad inputs
==========

``make metal-checks-bad`` (commit ``3d6696c``, 05:55 to 06:33) runs each check
of the change once on a bad input; the floorplan cases run in a make with
the change's settings, and the script fails if a case passes or if the
case's own line is not among those that failed:

.. code-block:: text

   metal_base: failed on a bad input, as it must (metal: build/upright_2_2/final.odb is bbf1ddb7ab54a7f671067bf6a42701bbbf85e8cd5dfa971e53e33f81fed5fa7d, not release 2.2's 0000000000000000000000000000000...
   spare_connect: refused every bad use, as it must (3 of 3)
   drc_windows_missed: failed on a bad input, as it must (not drawn: window (6, 9) at 59.84 86.81 um, layers 30/0)
   floorplan_unlisted: failed on a bad input, as it must (FAIL: 3548 of 3550 spare input pins on their group's tie net, 130 of 130 tie nets driven by their tie cell alone, 0 loads outside their group)
   floorplan_used_extra: failed on a bad input, as it must (FAIL: 2 of 3 used spare cells drive a load spare_g027_nand2_0)

The base case asks ``make metal-base`` for a hash of zeros. The floorplan
check without ``SPARE_USED`` finds the two used inverters off their tie net
and driving nets (its input and output lines fail), and with
``spare_g027_nand2_0`` listed as well it finds a used cell that drives no
load. The window case adds one M3 rectangle to the change's GDS in a window
that the record run's draw left out.

Not done
========

- The change keeps the function, so ``equiv`` proves it against release
  2.2's synthesis netlist. A real change brings a new netlist
  (``files.synth``) and its own proof.
- No spare flop was used, so R19 (a flop on the nearest leaf of its own
  clock and gate) and R20 (the channel groups' delay cells at an SRAM input)
  were not exercised.
- The used inverters and the group's tie net lose their dont-touch marks
  (``flow/metal_spares.tcl``); nothing in a metal-only build repairs, so
  nothing else reads them.
