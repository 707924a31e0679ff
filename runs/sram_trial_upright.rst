==================================
Routing trial of two upright SRAMs
==================================

Release 2.0 stands the six ``fakeram7_2048x39`` upright, the west columns
mirrored (``MY``, pins east) and the east columns in ``R0`` (pins west). This
trial routes one SRAM of each kind before any placement of the real design,
with the router's own pin access and no stubs. It ran on 2026-12-22 from the
working tree on top of commit ``c82d889``, in ``build/upright/sram_trial``.

Setup
=====

``make sram-trial-upright`` runs ``flow/sram_trial.tcl`` with
``TRIAL_ORIENTATION=upright``, the flow's own ``flow/pdn.tcl``,
``flow/sram_trial_route.tcl``, then ``flow/sram_trial_check.tcl`` in a new
session and the GDS streaming of the final stage. The die is 60.102 x 175.5
um with the core 2.16 um inside it.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pin edge x (um)
   * - ``u_sram_west``
     - MY
     - 2.160, 4.320
     - 22.490, pins east
   * - ``u_sram_east``
     - R0
     - 37.584, 4.320
     - 37.584, pins west

Both SRAMs stand eight rows above the core's lower edge. Their bottom edges
then lie on a row, and every one of the 92 pin centres lies on an M4 track.
The script stops otherwise, which was seen with nine rows (``Error: ...
u_sram_west/rd_out[0] is off the M4 tracks``). The pin edges face one shared
channel, 15.094 um wide, of which 10.774 um are rows between the two 2.16 um
halos. Each signal pin drives or is driven by a ``BUFx2``, 184 in all. The 106
input ports lie on the north edge and the 78 ``rd_out`` ports on the south
edge, both over the channel on M5. Taps use the row halo. The grid gives each
SRAM four M5 straps of each net across its M4 stripes, with M6 straps above.
Signals are routed on M1 to M7 with 4 threads, and ``open_sram_pins`` leaves
upright SRAMs alone.

The channel carries both SRAMs' pins, twice what one channel of the release
2.0 floorplan will carry.

Commands
========

.. code-block:: text

   make sram-trial-upright
   signoff run signoff/ucix_upright.toml --only routing,drc -D build=build/upright/sram_trial \
       -j 4 --out build/signoff/upright_trial
   signoff run signoff/ucix_upright.toml --only drc -D build=build/upright/sram_trial \
       -j 4 --seed N --out build/signoff/upright_trial_seedN      # N = 1 to 6

The target writes ``design.json`` (top ``sram_trial``, the generated
``sram_trial.v``), ``final.odb``, ``final.def`` and ``final.gds`` beside the
trial, so the configuration's own file names serve and only ``build`` is set.
A first sign-off run without ``-j`` gave the same counts. The six draws ran
on an earlier stream of the same database, which differs from the final GDS
only in its date fields.

Pin access and routing
======================

.. code-block:: text

   trial: 0 sram pins given access stubs
   [INFO DRT-0165] Start pin access.
   #macroGenAp            = 184
   #macroValidPlanarAp    = 184
   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   trial: 0 markers after the stubs
   trial: 0 markers on a fresh read

Upright, each pin lies on a vertical edge, and M4 leaves it along its
preferred direction. The router found a planar M4 access point on every one
of the 184 SRAM pins, with no via on the pin, and reported neither
``DRT-0073`` nor ``DRT-0418``. The four violations of the first pass were
cleared in the second. The last line is ``drt::check_drc`` in a new session
on a fresh read of ``route.odb``.

Sign-off
========

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3 s
   PASS  drc          3 of 3 items passed, 55 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
           note: 13484 markers lie in 8 rules that stock blocks break too, and are not judged

The routing check found 0 of 368 signal nets open, 0 shorts, 0 rule
violations, no signal wire outside the die or above M7, and 1,578 signal
vias over 10,205 um of wire. The drc check found the GDS equal to the
database in cells and wires. Every marker of the deck lies in a stock rule.
The six further draws brought the checked windows to 82 of 126.

.. list-table:: KLayout deck markers by rule
   :header-rows: 1

   * - rule
     - sign-off run, 36 windows
     - seven draws, 82 windows
     - judged
   * - M4.W.5
     - 0
     - 0
     - yes
   * - GATE.S.1
     - 8
     - 11
     - no
   * - M4.S.3
     - 2
     - 2
     - no
   * - M4.S.5
     - 24
     - 26
     - no
   * - V2.M3.AUX.2
     - 658
     - 1,270
     - no
   * - V4.M5.AUX.2
     - 2,864
     - 6,344
     - no
   * - V5.M6.AUX.2
     - 446
     - 950
     - no
   * - V6.M7.AUX.2
     - 474
     - 1,097
     - no
   * - V7.M8.AUX.2
     - 9,008
     - 20,062
     - no
   * - any other rule
     - 0
     - 0
     - yes

The M4.S.5 markers lie where port wires meet the north and south die edges,
and the two M4.S.3 markers between two wire ends in the channel, 2.6 um from
the east SRAM's pins. None lies at an SRAM pin. Of the V4.M5.AUX.2 markers of the sign-off
run, 1,548 lie on the new M4 to M5 via arrays over the SRAMs. The deck's own
reports also hold 62 M4.S.2 and 110 M4.S.3 markers (92 and 166 over the
seven draws) at the 24 nm gap between an SRAM signal pin and the end of a
supply stripe of the same macro, x = 22.442 to 22.466 um and 37.608 to 37.632
um. Sign-off leaves these out as the abstract's own metal.

Supply vias
===========

.. code-block:: text

   trial: 868 VDD vias on u_sram_east's 217 M4 stripes, at least 4 on each
   trial: 868 VSS vias on u_sram_east's 217 M4 stripes, at least 4 on each
   trial: 868 VDD vias on u_sram_west's 217 M4 stripes, at least 4 on each
   trial: 868 VSS vias on u_sram_west's 217 M4 stripes, at least 4 on each

Every M4 stripe of either net meets all four M5 straps of its net, so each has
exactly four M4 to M5 vias.

Global placement and the SRAM pins
==================================

``flow/sram_trial_placer.tcl`` runs ``global_placement -density 0.3`` on the
trial's ``pdn.odb`` three times, with the ports removed so that only the SRAM
pins draw the buffers. The first run keeps the SRAM pins. The second puts a
fixed port on each pin's net at the pin's real centre, and the third at the
centre that the unturned master gives, with the SRAM pin disconnected. A
placer that sees a pin where the stand-in lies gives the same buffer places.

.. code-block:: text

   placer: u_sram_east R0, mean pin centre 37.596 85.955 um, unturned master's pin places 37.596 85.955 um
   placer: u_sram_west MY, mean pin centre 22.478 85.955 um, unturned master's pin places 2.172 85.955 um
   placer: u_sram_east pins as stand-ins at the real places, buffers moved by 0.000 um at most and 0.000 um on average
   placer: u_sram_west pins as stand-ins at the real places, buffers moved by 0.000 um at most and 0.000 um on average
   placer: u_sram_east pins as stand-ins at the unturned master's places, buffers moved by 7.087 um at most and 1.255 um on average
   placer: u_sram_west pins as stand-ins at the unturned master's places, buffers moved by 103.777 um at most and 26.676 um on average

With stand-ins at the real pin centres the placer ran the same 395 iterations
and wrote the same buffer places to the database unit. The installed placer
therefore sees every pin of both the MY and the R0 SRAM exactly where it is.
Release 1.0's placer saw every pin of a turned SRAM 73.1 um west and north of
its place (:doc:`floorplan_pull`). For R0 the unturned places are the real
ones, and its buffers moved in the third run only because the west buffers
were drawn to stand-ins 20.3 um west of the pins, over the west SRAM.

Comparison
==========

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.x, turned (:doc:`sram_trial`, :doc:`run10`)
     - upright trial
   * - SRAM pin access
     - a stub drawn on each pin after routing
     - router's own, 184 planar access points
   * - router's check on a fresh read
     - 0 markers in sign-off's routing check (run 10)
     - 0 markers, in a session of its own and in sign-off
   * - M4.W.5 in sign-off's deck
     - 26 (run 10)
     - 0 (82 of 126 windows)
   * - global placer's view of the SRAM pins
     - 73.1 um off in x and y
     - in place
   * - supply vias on each M4 stripe
     - 4
     - 4

The turned cases still run as before. ``make sram-trial
BUILD=build/upright/sram_trial/r90`` gave the same legalized placement as the
unchanged script (HPWL 22,704.6 um), 92 stubs, 0 markers in the session and 4
supply vias on each stripe.

Not checked
===========

The trial was not timed, and it has no fill cells. Placement, macro, grid,
IR and LVS checks were not run on it. The deck checked all 54 windows of the
three columns that hold the channel and both pin edges, and 28 of the 72
windows over the rest of the SRAMs. How release 2.0's full floorplan routes,
with its narrower per-column channels and the rest of the logic, is not
shown by this trial.
