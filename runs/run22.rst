======================================================
Ring re-arm and power-on reset of release 2.3 (run 22)
======================================================

Run 22 holds the RTL runs of release 2.3's change: the ring unit bench and
sign-off's RTL checks before and after the change, and the four-state
netlist check on synthesized netlists. Release 2.3's layout and sign-off
are run 23.

Ring unit bench
===============

The locked copy of ``tb/unit/ring/ucix_ring_tb.sv`` adds the step "commit on
a run-on edge of a short ring reset, after an even or odd number of writes".
On the RTL of releases 1.1 to 2.2 (``make ring-bench
RING_RTL=build/eco/rtl`` at commit ``8377569``, the same RTL as before it)
all three clock settings end with ``BENCH FAIL``, with 4 failures of the
crossing rules each, in the four trials after 0 and 2 accepted writes. The
first run:

.. code-block:: text

   commit on a run-on edge of a short ring reset, after an even or odd number of writes
   3776916 ps: FAIL crossing: the core applied a request that was no new transfer, word 4100
   3828800 ps: FAIL ring_out_data 0b, expected 03
   3936936 ps: FAIL crossing: the core applied a request that was no new transfer, word 4100
   3993800 ps: FAIL ring_out_data 0b, expected 03
   ...
   crossing rules: 179 transfers, 782 snapshots, 4 failures
   BENCH FAIL

After a ring reset the job table armed again once it saw the synchronized
request low. After an even number of writes the request was low before the
reset, so a short reset let the table arm before the node's own reset took
effect. It then took the node's toggle on a run-on edge as a write, and the
node's clear as a second write of the held word.

``eco/release_2_3/ring_reset.patch`` makes the table arm only 24 table
cycles after its copy of the ring reset ends (``rearm_count``). With it
(``make ring-bench``, ``ring-short-reset`` and ``ring-both-short-reset`` at
``8377569``, release 2.3's RTL by default), all nine runs end with ``BENCH
PASS`` and 0 failures of the crossing rules.

.. list-table::
   :header-rows: 1

   * - run of the unit bench
     - releases 1.1 to 2.2
     - release 2.3
   * - usual steps, three settings
     - ``BENCH FAIL``, 4 failures each
     - ``BENCH PASS``, 0 failures
   * - ``+short_core_reset``, ``+both_short_reset``
     - not rerun
     - ``BENCH PASS``, 0 failures

Sign-off's RTL checks
=====================

``signoff run signoff/ucix_upright_2_3.toml --only
lock,design,bench,coverage,mutants`` on release 2.3's RTL passed: lines
99.9%, branches 99.6% (the uncovered line is the default arm of the entry
write's offset case), mutants 28 of 30 and control mutants 16 of 20. Of the
survivors, mutant 98 inverts bit 4 of ``rearm_count`` where it is read.
The read count then runs 16, 1, 18, 3, ... and first equals 23 at the same
step as the true count, after which the counter stops, so the mutant is
sequentially equivalent at the ports. A copy of the RTL with the mutant
built in, outside the repository, passed all three runs of the ring unit
bench, as that argument predicts.

A first version of the patch also shifted every cycle of both resets into
``status_quiet``, so that a power-on reset of one ``clk`` edge would leave no
unknown state. The top-level bench then failed every test in the first
ring frame (``ring_out_data 01 in ring cycle 14, expected 00 (frame 0)``):
the 24 quiet cycles after the power-on reset delayed the status copies until
the node had left its reset, and the first entry write after power-on was
refused. That version was dropped, and its layout run was stopped during
synthesis.

Four-state check
================

``tests/netlist/four_state_tb.sv`` now writes a job-table entry over the
ring from the first ring cycle after the reset, commits it and sends three
12-point symbols, and fails unless all 18 beats come out. Its results on the
synthesized netlists (``scripts/four_state.py --netlist .../synth.v``):

.. list-table::
   :header-rows: 1

   * - power-on reset
     - releases 2.0 to 2.2 RTL (``build/upright/synth.v``)
     - release 2.3 RTL (``build/upright_2_3_base/synth.v``)
   * - both pins released 0.1 ns after the first ``clk`` edge
     - FAIL, ``m_axis`` unknown from 587 ns, every ring response unknown
     - FAIL, the same
   * - ``rst_n`` across 24 ``clk`` edges, ``ring_rst_n`` across six ring edges
     - FAIL, ``m_axis`` unknown from 501.8 ns
     - PASS, 14 writes accepted, 18 beats

With the one-edge reset the first register to turn unknown is
``u_table.status_ack``, at 5.3 ns, the first ``clk`` edge after the core
reset. Stages 2 to 23 of ``status_quiet`` still hold their power-on value,
and the synchronized status request is unknown until 16.0 ns, so the
acknowledge loads an unknown value, and the handshake never recovers. The
interface therefore asks for the 24-edge power-on reset, which the check now
runs.

At the 24-edge reset the netlist of releases 2.0 to 2.2 fails for another
reason, which the two RTL copies share. ``u_dft.u_ctrl.pass`` has no reset and
is loaded with 0 when the first transform is launched, at 474.7 ns. In that
netlist the gate in front of ``pass[0]`` is ``OA21(q, 0, NAND2(q, 1))``, which
is ``q & ~q``, 0 in logic but unknown in simulation while ``q`` is unknown.
The second launch at 493.4 ns then spreads the unknown value through the
transform's control, ``u_dft.busy`` and the clock gates of ``u_dft`` and
``u_back`` to ``m_axis``. Release 2.3's netlist builds the same logic as
``AO21(0, ~q, NOR2(..., 1))``, which gives 0, so ``pass[0]`` is known from
474.7 ns and every beat comes out. The traces of the two netlists first
differ at 493.4 ns, in ``u_dft`` alone, and the difference in the job
table's re-arm plays no part. Release 2.3's netlist also passed with
``ring_clk`` started 1.3, 2.2 and 3.7 ns later, and the old netlist also
failed at 3.7 ns. In both netlists ``u_ring.view_stale`` is unknown for one
ring cycle at 40.0 ns, inside the ring reset, while the first status copy
meets the node's unknown record of whether a copy covers its writes.

That the check passes on release 2.3 therefore rests on how synthesis built
one gate. A new synthesis of the same RTL can build it as in release 2.2 and
fail the check, although silicon is not affected. A reset of ``pass`` in
``ucix_dft_ctrl`` would remove the dependence, and was not made.
