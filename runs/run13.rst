==================================================
Releases 1.0 and 1.1 after the derivative (run 13)
==================================================

The derivative changed five flow scripts that release 1.x builds with
(``flow/pdn.tcl``, ``flow/global_place.tcl``, ``flow/place.tcl``,
``flow/cts.tcl`` and ``flow/sram_access.tcl``), so that they take the SRAM's
orientation from the database and leave the ports out of global placement
only where ``GLOBAL_PLACE_SKIP_IO`` is 1. Make then redoes release 1.x's
stages from the grid on. Run 13 checks that these stages still build
release 1.0 and 1.1 as before: one ``make signoff`` in a fresh clone of
commit ``71516b1`` with an empty ``build/``, with 4 threads and 12 for the
router. Run 12 ran at the same time, and its router and this run's were
kept apart, each stage of one waiting at its start while the other's router
ran, because each router needs about 41 GB.

Results
=======

Release 1.0's stages ran from 02:26 UTC on 2026-12-22 in the clean clone and
wrote its final DEF at 03:45, byte for byte run 10's (``cmp`` against a copy
kept from run 10's repeat). The ECO's gate edit, its checked route and the
ECO, final and view stages of release 1.1 then stopped in the first attempt:
the router's check of round 3 was killed by the kernel for want of memory
(19.6 GB at 04:37:58), while both sign-off runs of run 12 used the rest, and
``flow/eco_route.py`` stopped as it must.

.. code-block:: text

   eco_route: the check of build/eco/route_r3.odb did not finish
   make: *** [Makefile:297: build/eco/route.odb] Error 1

``make eco-final`` in the same clone, started at 05:16 once run 12's
sign-off was done, ran the edit again from release 1.0's final database:

.. code-block:: text

   eco_route: round 1: 177 nets routed, 14 new markers, 2 gone
   eco_route: round 2: 25 nets routed, 4 new markers, 2 gone
   eco_route: round 3: 8 nets routed, 2 new markers, 5 gone
   eco_route: round 4: 4 nets routed, 0 new markers, 5 gone

These are run 10's rounds, and release 1.1's final DEF is byte for byte run
10's. Both releases therefore come out of the changed flow as they were, and
their sign-off of run 10 (release 1.1) and runs 8 and 10 (release 1.0) holds
for the databases that make now builds.

What was not run
================

Sign-off was not run again on either release, because their final DEFs
equal run 10's byte for byte. The ``make signoff`` of the first attempt was
stopped at the edit, and ``make signoff-1.0`` was not started. The GDS files
were not compared.
