========================================
Release 2.3 layout and sign-off (run 23)
========================================

Release 2.3 is release 2.2's flow run afresh on the RTL of run 22: the
patches ``eco/reset_handshake.patch`` and ``eco/release_2_3/ring_reset.patch``
on a copy of ``rtl/``, synthesis to placement in ``build/upright_2_3_base``,
and the spare stage and release 2.1's tree, route, ECO, final and view
stages in ``build/upright_2_3``. ``make upright-2.3-final upright-2.3-views``
ran at commit ``8377569`` in a checkout whose ``build/`` held none of
release 2.3's stages, from 15:57 to 18:01 UTC on 2026-12-23 (exit code 0),
every stage with 4 threads and the router with 12. ``make
signoff-upright-2.3-record`` followed at the same stage inputs (commit
``8a2cce1``, which changes documents, the four-state bench and the spare
report's targets) from 18:02 to 19:10 UTC, redid no stage, and wrote
release 2.3's rows of ``runs/signoff.csv``. Its final database has the
SHA-256 ``dadc1a21…``.

.. code-block:: text

   spare cells: 130 groups, 1600 cells, 0 other cells moved
   PASS  frozen       6 of 6 items passed, 497 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  lvs          7 of 7 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1842 s
   PASS  slack        42 of 42 items passed, 2214 s
   PASS  ir           2 of 2 items passed, 2707 s
   PASS  clocks       16 of 16 items passed, 3144 s
   PASS  routing      6 of 6 items passed, 3953 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ucix_upright-2.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 20843 of 109033 placed cells are SLVT (19.1%, limit 32%), pass
   check_clones: 46 registers, 0 clones, pass
   check_floorplan: all passed
   own checks pass

The own checks ran the new four-state bench on the final netlist, with the
interface's 24-edge power-on reset, ring writes and three symbols, and it
passed. ``frozen`` holds ports, pins, pin order, outline, M8 and M9 against
release 2.3's own placed base, as release 2.2's configuration does against
release 2.0's.

.. list-table:: Release 2.3 beside release 2.2
   :header-rows: 1

   * - figure
     - release 2.2, run 19
     - release 2.3, run 23
   * - tree stage, setup at SS and hold at FF, estimate (ps)
     - +9.8, +12.4
     - +8.2, +13.5
   * - global route, setup at SS and hold at FF (ps)
     - -0.6, +13.3
     - -10.8, +9.9
   * - routed and extracted, setup at SS (``func``, ``shift``, ps)
     - +29.8, +747.8
     - +16.3, +754.6
   * - routed and extracted, hold at FF (``func``, ``shift``, ps)
     - +13.7, +11.2
     - +10.1, +9.8
   * - placed cells, spares included
     - 109,347
     - 109,033
   * - hold cells, tree and route stages
     - 1,464 and 441
     - 1,228 and 183
   * - SLVT share
     - 21.4%
     - 19.1%
   * - power at TT (mW), clock network (mW)
     - 72.73, 7.8
     - 72.90, 8.14
   * - static IR drop, VDD and VSS
     - 1.24%, 1.49%
     - 1.15%, 1.63%
   * - worst slew at SS, clock-pin slew at TT (ps)
     - 245.0, 38.5
     - 215.3, 44.4
   * - wire length (um)
     - 459,574
     - 463,834
   * - route stage
     - 38.6 min, 0 violations
     - 68.0 min, 0 violations

The placement is new, so the figures move as any new placement moves them.
Setup at SS keeps release 2.2's own goal of +15 ps by 1.3 ps. Power at TT
is 72.90 mW against release 2.2's goal of 72.8 mW, which release 2.3 misses
by 0.1 mW; the clock network draws 0.3 mW more than in release 2.2. The
worst ``func`` setup path runs from ``u_buffers.dft_read_data1[2]`` to a
butterfly input of lane 1, and the job table's new logic is not on it.

``make spare-report SPARE_RELEASE=2.3`` and ``make spare-access
SPARE_RELEASE=2.3`` on the final database:

.. code-block:: text

   total                      1730
   u_buffers.beside_data[90]$_DFFE_PP_                                    spare_g116    20.69
   nearest gated leaf over 130 groups: median 2.13 um, max 76.35 um (spare_g127)
   total                      1730     0.1816     2.0765
   pass: every signal pin of 1730 spare cells has a router access point in build/upright_2_3/final.odb

The access check found 5,280 of 5,280 spare pins in 22 master and
orientation pairs. ``runs/layout_upright_2_3.png`` is ``make spare-picture
SPARE_RELEASE=2.3`` of this database.

``signoff run signoff/ucix_upright_2_3.toml --release`` on the same
database, from 19:12 to 20:19 UTC at commit ``8a2cce1`` with documents
uncommitted, compared the recorded figures:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ucix_upright-2.3: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff FINAL_BUILD=build/upright_2_3 HANDOFF=build/handoff_2_3
HANDOFF_RUN=23`` wrote the hand-off folder from 19:12 to 19:24 UTC. Its
manifest names ``build/upright_2_3/final.odb`` with the hash above and the
GDS with ``a774c78d…``; the checkout held uncommitted documents at the time,
which the manifest marks as ``dirty``.

Not run for release 2.3: ``make audit``, so its skew by cause and hold
cells by endpoint class are not measured, and no rebuild in a second clone,
so that make builds the same database again is not shown.
