=============================================
Release 2.3 rebuilt and signed off (run 24)
=============================================

Run 24 rebuilt release 2.3 and signed it off with the bench's eleven runs,
the ten of run 23 and ``rounding`` (``doc/verification.rst``, Faults outside
the draw). It ran at commit ``905597d`` in a new checkout
whose ``build/`` was empty: ``make upright-2.3-final upright-2.3-views``
from 19:59 to 21:22 UTC on 2026-12-24 (exit code 0), then ``make
signoff-upright-2.3`` from 21:22 to 22:01 UTC, which redid no stage and
wrote no row of ``runs/signoff.csv``. Between run 23's build commit
(``8377569``) and this one no RTL, patch or constraint changed, and the flow
files changed only in the spare report's targets; ``design.json``, which
the RTL stage hashes, now lists the eleventh run.

The final database has the SHA-256 ``dadc1a214aba18b0…``, the hash of run
23's, so the flow built the same database again from an empty ``build/``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 227 s
   PASS  gatesim      22 of 22 items passed, 359 s
   PASS  slack        42 of 42 items passed, 1129 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ucix_upright-2.3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_shift: all 8 chains PASS
   four_state: PASS
   vt_share: 20843 of 109033 placed cells are SLVT (19.1%, limit 32%), pass
   check_clones: 46 registers, 0 clones, pass
   check_floorplan: all passed
   own checks pass

``gatesim`` ran each of the eleven runs on the synthesized and on the final
netlist, from three random starts and from all ones, and ``rounding`` passed
on both (``synth/test=rounding``, ``final/test=rounding``). ``record``
compared the 19 figures of run 23's rows with this run's, and all held:
setup at SS +16.3 ps and hold at FF +9.8 ps, the worst of both modes,
72.90 mW at TT and
463,834 um of wire. The mutant draw gave 28 of 30 and 16 of 20, with the
six survivors of run 23, and coverage 99.9% of lines and 99.6% of branches.

``signoff run signoff/ucix_upright_2_3.toml --release`` on the same
database, from 22:01 to 22:42 UTC at the same commit with this record
uncommitted, compared the recorded figures:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ucix_upright-2.3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run in run 24: ``make audit`` and ``make handoff``. The hand-off folder
of run 23 names the same final database.
