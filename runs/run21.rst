=====================================================
Releases 1.0 to 2.1 rebuilt after release 2.2 (run 21)
=====================================================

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
the route stage waited about an hour for run 20. Release 2.0's placed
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

REL1X_TEXT
