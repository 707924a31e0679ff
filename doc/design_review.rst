=============
Design review
=============

The plan was reviewed twice from the requirements and the plan alone, and the
spare-cell plan of release 2.2 once more. Each row gives the failing case, its
severity, the fix taken into the specification and the test or run that
covers it. Bench runs are named by their ``+test`` value
(:doc:`verification`, Runs).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A header that follows a symbol at once overwrites the parameters of
       the symbol still in the transform (12-point QPSK then 3,240-point
       256-QAM).
     - high
     - Open, closed and active parameter sets; the active set and its clones
       are loaded at transform start and the bias is frozen at fill end.
     - bench ``back_to_back``, ``workload``
   * - R2
     - The kit's SRAM model ORs a write into the old word, so a reused buffer
       reads back stale bits.
     - high
     - Own model of ``fakeram7_2048x39`` with overwrite semantics and the
       LEF's pins, named as the macro's model in ``signoff/ucix.toml``.
     - SRAM unit bench (``tb/unit/sram/run.sh``), a pattern and its
       complement at one address, run on the own model and on the kit's,
       where it must fail; every bench run reuses buffers
   * - R3
     - Job-table bank swap invisible to the ring: overwrite of a bank still
       read, two commits in one slot, ring reset after an odd number of
       commits.
     - high
     - The core owns active and requested bank per carrier and swaps at a
       header naming the committed bank; the ring refuses writes while a
       commit is pending and to the active bank; a ring reset touches neither
       table nor pointers.
     - bench ``banks``, ``ring_reset``
   * - R4
     - Spacing measured from a dropped symbol admits a colliding one
       (3,240, 12, 3,240).
     - high
     - Admission measured from the last accepted symbol only.
     - bench ``admission``
   * - R5
     - A clock-gated unit misses its synchronous reset, leaving a valid output
       at a random 1.
     - high
     - Every gate's enable includes its domain's reset; the valid registers
       run on the free clock.
     - four-state netlist simulation with closed latches
       (``scripts/four_state.py``), passed on the final netlists of runs 5
       and 6; no four-state run of the RTL is kept
   * - R6
     - Turned SRAMs' M4 pins and supply stripes are hard to reach.
     - medium
     - A macro grid per SRAM with stacked vias; via count in the floorplan
       check. Each pin is routed to a temporary terminal that a drawn stub
       replaces (:doc:`specification`, Floorplan).
     - routing trial of one turned SRAM, R90 and R270, zero markers
       (``runs/sram_trial.rst``); via count in ``scripts/check_floorplan.tcl``.
       The pin access stubs leave 26 M4.W.5 markers in the sampled windows
       of sign-off's DRC in run 6, which is open.
   * - R7
     - pi/2-BPSK decided without derotation reads the signal as error and
       shrinks the weight.
     - medium
     - Odd outputs derotated by ``-j`` before the decision and the LLRs.
     - bench ``modulations``
   * - R8
     - A running UCI count breaks after a dropped symbol or a core reset.
     - medium
     - Counts derived from the symbol index and the job table only.
     - bench ``uci``
   * - R9
     - Scan shift hold never repaired; chains cross clocks without a lockup
       latch.
     - medium
     - One flow SDC with ``scan_en`` and ``test_mode`` free; chains stitched
       before the clock tree with a lockup latch at each clock change.
     - sign-off in ``shift`` mode, met in run 6; the scan shift simulation
       (``scripts/scan_shift.py``), all eight chains flushed on the final
       netlist of run 6; chain structure and lockup latch in the floorplan
       check of the globally placed block, in CI
   * - R10
     - In-place ordering puts paired reads on one SRAM.
     - low
     - Stockham order, odd radices first; lane 1 writes one cycle late on a
       conflicting pair, followed by one bubble.
     - ``model/check_schedule.py`` over every size and pass at one and two
       lanes, in CI (``make vectors-check``)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the swap only at a symbol-0 header, a reset or an allocation
       without a symbol-0 data symbol leaves the core on the old table for
       two slots.
     - high
     - Every header carries its slot's bank; a header naming the committed
       bank swaps before its entry is read, dropped or not.
     - bench ``banks``
   * - 2
     - A legal header right after a short symbol's last subcarrier reaches the
       parameters before the earlier symbol leaves the equalizer.
     - high
     - Noise variance and first and last flags travel with each beat; the
       open set is closed at the last subcarrier on the port.
     - bench ``back_to_back``
   * - 3
     - A ring reset clears the commit toggle and looks like a commit.
     - high
     - Commits cross as ordinary writes to a core register. The core
       synchronizes ``ring_rst_n`` itself and takes no transfer while it sees
       that reset, so the request register that the ring reset clears is never
       read as a write. A ring reset of one or two ring cycles ends in the
       core before the node clears its request, so in release 2.3 the core
       takes writes again only 24 core cycles after its copy of the reset
       ends, when the clear and any toggle from the node's run-on edges have
       crossed. Releases 1.1 to 2.2 wait until they see the request low,
       which a write on a run-on edge after an even number of writes
       defeats.
     - bench ``ring_reset``; ring unit bench (``make ring-bench``), crossing
       rule 5 and the step with a commit on a run-on edge, which pass on
       release 2.3's RTL and fail 4 of 8 trials on that of releases 1.1 to
       2.2
   * - 4
     - The output does not say which carrier or symbol a beat belongs to, so
       a drop shifts the decoder's placement.
     - medium
     - ``m_axis_tid`` carries carrier, bank and symbol index on every beat.
     - bench ``admission`` (tid after a drop)
   * - 5
     - Asynchronous reset assertion reaches synchronous registers and clock
       gates at different edges.
     - medium
     - Two plain flops follow every reset synchronizer; all resets and gate
       enables come from the last one.
     - ring unit bench; bench ``core_reset``, ``ring_reset``

Spare cells
===========

The spare-cell plan of release 2.2 (:doc:`specification`, Spare cells of
release 2.2) was reviewed from the plan and release 2.1's records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - A spare flop hung on its nearest leaf net can land on the wrong clock
       or clock gate. A fix in the ring node would read ``ring_clk`` data on
       a ``clk`` flop, and a fix to ``m_axis_tvalid`` on the output pass's
       gated leaf could not clear valid once the gate closes.
     - high
     - The flop hangs on the nearest leaf of the same clock and clock gate as
       the registers that it works with. The spare-cell report gives each
       group's distance to the nearest leaf of every gate and of
       ``ring_clk``.
     - spare-cell report of run 19 (``make spare-report``)
   * - R20
     - A path re-timed into an SRAM input through a spare flop is about
       20 ps short of the SRAM's hold, and a group's buffer gives about
       11 ps.
     - medium
     - Channel groups also hold two ``HB4xp67`` delay cells.
     - spare-cell report of run 19, count by type and region
   * - R21
     - Sign-off's DRC deck samples windows, so it is unlikely to see a
       metal-only change's few new wires.
     - medium
     - The change's DRC runs with further draws (``--seed``) until every
       window that its new wires touch has been drawn, and the seeds are
       listed.
     - the metal-only trial of run 20: three further draws (seeds 1 to 3)
       and ``make metal-drc-windows``, which drew all six windows that the
       trial's wires touch and fails on a shape in a window that no draw took
   * - R22
     - ``base_layers`` is judged against a rebuilt base, so a drifted rebuild
       passes while the new wires no longer fit the released masks.
     - medium
     - The change first compares the rebuilt base's hash with release 2.2's
       hand-off manifest, which names the database by its path in the
       checkout, and stops if they differ.
     - the manifest of run 19, and ``make metal-base`` in the metal-only
       trial of run 20, which compares the hash and fails on another one
   * - R23
     - At a 40 um channel pitch a port register halfway between groups lies
       beyond 20 um of a group, and the outer channels have no other group
       near.
     - low
     - Five groups a channel, about 33 um apart, and a bound of 25 um,
       measured.
     - spare-cell report of run 19 (farthest register) and the floorplan
       check
