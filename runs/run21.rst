======================================================
Releases 1.0 to 2.1 rebuilt after release 2.2 (run 21)
======================================================

Release 2.2 added its own stage and settings and changed no stage input of
releases 1.0 to 2.1 (``scripts/stage_inputs.mk``, run 19). Run 21 builds
them again from clean checkouts with an empty ``build/`` and compares the
results with their records. Every stage ran with 4 threads and the router
with 12, as in their own runs. The two builds ran side by side with the
metal-only trial of run 20, and a watcher held each route stage at its
start while another router, or run 20's routing and sign-off, ran, so that
no two of them shared the memory; the held time is in the durations below.

Release 2.1 (and release 2.0 to placement)
==========================================

``make upright-2.1-final upright-2.1-views`` in a fresh clone of commit
``85dc994`` ran from 03:10 to 05:42 UTC on 2026-12-23 (exit code 0), of which
the route stage waited about an hour and a half for run 20. Release 2.0's placed
database and release 2.1's final database have these SHA-256 sums:

.. code-block:: text

   8f9a3ae1ea63f35835ded5a08c5e5e5a1990d22a3e1236b04b17f1e2108c6c27  build/upright/place.odb
   dd7cc5908b947f9a99c809818a430979e57cecb7b413caf8dbf4860c32650081  build/upright_2_1/final.odb

The first equals run 19's ``build/upright/place.odb``, the start of release
2.2, and the second equals the database of run 17's hand-off manifest, so
make builds release 2.1 byte for byte as its sign-off of run 17 judged it.
Release 2.0's later stages were not run; its stage inputs are those of run
14, which rebuilt its final database with run 12's hash.

Releases 1.0 and 1.1
====================

``make eco-final views`` in a fresh clone of commit ``f160393`` ran from
03:39 to 07:30 UTC (exit code 0), of which the route stage of release 1.0
waited about an hour and a half for the other routers and run 20. It built release
1.0 in ``build/flow`` and release 1.1's gate edit, checked route, ECO, final
and view stages in ``build/eco``. The flow's figures are those of runs 10
and 13:

.. code-block:: text

   after the swaps, same parasitics, slow: setup wns 6.4 ps, tns 0.0 ps; hold wns 11.4 ps, tns 0.0 ps
   after the swaps, same parasitics, fast: setup wns 297.0 ps, tns 0.0 ps; hold wns 0.5 ps, tns 0.0 ps
   eco_route: round 1: 177 nets routed, 14 new markers, 2 gone
   eco_route: round 2: 25 nets routed, 4 new markers, 2 gone
   eco_route: round 3: 8 nets routed, 2 new markers, 5 gone
   eco_route: round 4: 4 nets routed, 0 new markers, 5 gone

Neither release has a database hash in a committed record, so each was
signed off again in the clone and its figures compared with its rows of
``runs/signoff.csv`` by the ``record`` check:

.. code-block:: text

   signoff run signoff/ucix_1_0.toml --out build/signoff/release_1_0_run21   (06:52 to 07:40)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ucix-1.0 (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/ucix.toml --out build/signoff/full_run21   (07:23 to 07:54)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ucix (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

Every recorded figure of both releases is as before, and DRC fails only on
M4.W.5 at the access stubs of the turned SRAMs, 26 markers as in runs 8 and
10. Release 1.1's verdict is run 10's. Release 1.0's configuration has no
pending row, since the DRC row names release 1.1's ``ucix``, so the same
markers make it FAIL rather than OPEN. For later comparisons the rebuilt
files have these SHA-256 sums:

.. code-block:: text

   c81350019461a34d6d55ebe377823827709a503e6060771c0fc6ab2af24bfcde  build/flow/final.def
   b10c7fd3f29acc8f2ef216ce070cbebd2c40040f529a9047ce7bffc5de369380  build/flow/final.odb
   fc9bc7fdb60d2aeb80f242f4ddf7ef3234876a27dd17c39af86eba9222d03531  build/eco/final.def
   c5ab59eafa652b78114291f905c5e4202f84aeebcd03ca690d20ffd35eca3cbf  build/eco/final.odb

Not run
=======

The own checks and ``--release`` were not run on the rebuilt releases 1.0,
1.1 and 2.1, and release 2.1 was not signed off again, since its final
database is byte for byte run 17's. Release 2.0 was rebuilt up to placement
only.
