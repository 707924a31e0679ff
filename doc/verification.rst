============
Verification
============

The testbench ``ucix_tb`` (``tb/ucix_tb.sv``) checks ``ucix`` at its ports
against the vectors of the reference model. It is written from
:doc:`specification` and :doc:`interface` and never refers to signals inside
the design. Each run reads one vector folder ``tests/cases/<case>/``, named by
its plusarg ``+test=<case>``, sends the stimulus, compares every output beat
and every ring byte, measures the latencies, and ends with the line
``BENCH PASS`` or ``BENCH FAIL``. The folders are generated from the scenarios
``tests/cases/<case>.json`` by ``python3 model/gen_cases.py``, as described in
:doc:`model`.

Running the bench
=================

Sign-off builds the bench with Verilator (``--binary --timing``) from the
files of ``design.json`` and runs it from the repository's root once for each
plusargs entry, adding ``+period_ns=0.889``. ``tests/run_bench.sh`` does the
same in ``build/tb/`` for local work, adding the behavioural model of the
kit's clock-gate cell from ``tb/models/``. Without arguments it runs every
entry of ``design.json``, and with arguments only the named runs
(``tests/run_bench.sh workload banks``). It prints the verdict, the wall time
and the figures of each run.

Stimulus and timing
===================

``clk`` runs at the period of ``+period_ns`` and ``ring_clk`` at 5.0 ns,
starting 1.37 ns after time zero, so that the two clocks drift against each
other. Every input changes a fifth of its clock's period after the rising
edge and is sampled by the next rising edge. Driving at the edge itself is
avoided because Verilator lets a nonblocking assignment made at an edge reach
the design's registers at that same edge. Outputs are sampled at the falling
edge.

A beat driven after rising edge ``e`` is on the pins in cycle ``e``, and an
output that changes at edge ``e`` is on the pins in cycle ``e``. These are the
cycles in which the specification counts latency.

At power-on both resets are asserted between edges, ``rst_n`` for 24 cycles
and ``ring_rst_n`` for 6 ring cycles. The ring frames at the start of the
stimulus go out before the first ``s_axis`` beat. Later ring items are sent in
order by their own process and do not hold up ``s_axis``. In idle cycles
``s_axis_tdata`` keeps its value while ``s_axis_tuser`` and ``s_axis_tlast``
toggle with ``s_axis_tvalid`` low.

A reset in the middle of a run falls and rises between edges. From the
cycle sampled on the third edge after the fall, while the domain is in reset,
the bench drives junk that must be ignored: random beats with a header every
seventh cycle on ``s_axis``, or a continuous stream of commit frames on the
ring. On ``s_axis`` the last junk is a header sampled on the fourth edge
after the pin rises. On the ring the fourth edge samples an idle cycle,
because the ring node drops bytes that arrive in reset up to the next idle
cycle. The next item of the stimulus is sampled on the fifth edge, the first
cycle after the reset ends. The bench asserts a ring reset only while the
ring is idle.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - output beats
     - Every beat equals the next word of ``expected.hex`` in ``m_axis_tdata``,
       ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tid`` and
       ``m_axis_tlast``, unused lanes included.
   * - idle output
     - While ``m_axis_tvalid`` is low every other ``m_axis`` field is 0.
   * - beats per symbol
     - The beats of a symbol come in consecutive cycles and their count equals
       ``symbols.hex``. A beat beyond the expected ones fails, so a dropped
       symbol must send none.
   * - latency
     - The cycles from the last subcarrier of an accepted symbol to its last
       beat equal ``L(N)`` of ``symbols.hex``. A 3,240-point symbol also stays
       within 16,000 cycles.
   * - equalizer latency
     - At most 13 cycles, and the same on every symbol measured.
   * - ring
     - Every byte that the node samples out of reset leaves on ``ring_out``
       exactly one ring cycle later and equals the frame of
       ``ring_expect.hex``, forwarded or answered. In every other cycle
       ``ring_out_valid`` is low, including the ring reset and its junk.
   * - core reset
     - ``m_axis_tvalid`` is never unknown once the power-on reset has acted.
       It is low from the fourth edge after ``rst_n`` falls until the reset
       ends, and a symbol in flight sends no beat after it.
   * - test ports
     - ``scan_en``, ``test_mode`` and ``scan_in`` keep the value that they
       have when the power-on reset ends, and ``scan_out`` is 0 at every
       falling edge while ``scan_en`` is low.
   * - completion
     - At the end every expected beat and ring frame has been seen and every
       accepted symbol has finished. A watchdog derived from the stimulus
       length ends a run that hangs.

Measurements
============

The equalizer latency is measured on a symbol whose first subcarrier arrives
while no accepted symbol is in flight, with no subcarrier and no SRAM write
in the 16 cycles before it. It is counted from the edge that samples the
first subcarrier to the edge at which the first SRAM write after it is stored.
The SRAM model counts its stored writes in the package ``ucix_sram_probe``
(``tb/models/``), which the bench reads at every falling edge. The 12-stage
pipeline of the specification gives 12 cycles.

The symbol interval is the largest number of cycles between the last beats of
two successive symbols in the workload run, whose 3,240-point symbols follow
one another at the minimum admitted spacing.

At the end of every run the bench prints one line for each size that it
measured, with the number of symbols, the equalizer latency, the latency from
the last subcarrier to the last beat and ``L(N)`` from ``symbols.hex``.

.. code-block:: text

   size 972: 1 symbol, equalizer 12 cycles (limit 13), last subcarrier to last beat 3543 cycles, L(N) 3543

The runs ``sizes`` and ``bound3240`` measure both latencies on the sizes of
the table below, which together use radices 2, 3, 4 and 5 and every
modulation. The figures were measured on the frozen RTL (commit ``c11e50e``).
Run 6's sign-off, on the RTL of commit ``900df45``, recorded the same
13,116 cycles at 3,240 points and 12 cycles for the equalizer
(``runs/signoff.csv``).

.. list-table:: Measured latencies in ``clk`` cycles
   :header-rows: 1

   * - ``N``
     - radices
     - modulation
     - run
     - equalizer (limit 13)
     - last subcarrier to last beat
     - ``L(N)``
   * - 12
     - 3, 4
     - QPSK
     - ``sizes``
     - 12
     - 99
     - 99
   * - 24
     - 3, 4, 2
     - 16-QAM
     - ``sizes``
     - 12
     - 142
     - 142
   * - 60
     - 3, 5, 4
     - 64-QAM
     - ``sizes``
     - 12
     - 218
     - 218
   * - 300
     - 3, 5, 5, 4
     - 256-QAM
     - ``sizes``
     - 12
     - 865
     - 865
   * - 972
     - 3, 3, 3, 3, 3, 4
     - pi/2-BPSK
     - ``sizes``
     - 12
     - 3,543
     - 3,543
   * - 1,536
     - 3, 4, 4, 4, 4, 2
     - 64-QAM
     - ``sizes``
     - 12
     - 5,581
     - 5,581
   * - 3,240
     - 3, 3, 3, 3, 5, 4, 2
     - 256-QAM
     - ``bound3240``
     - 12
     - 13,116
     - 13,116, within the limit of 16,000

The six 3,240-point symbols of ``workload`` give the same 13,116 cycles.

.. list-table:: Figures
   :header-rows: 1

   * - line
     - printed by
     - value
   * - ``FIGURE latency_3240_cycles``
     - every run with a 3,240-point symbol
     - largest 3,240-point latency of the run (sign-off takes the workload's)
   * - ``FIGURE equalizer_latency_cycles``
     - every run that measured it
     - equalizer latency
   * - ``FIGURE symbol_interval_cycles``
     - ``workload``
     - largest interval between successive symbols' last beats
   * - ``FIGURE cycles``
     - every run
     - ``clk`` cycles of the run

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - content
     - covers
   * - ``sizes``
     - Six symbols of 12, 24, 60, 300, 972 and 1,536 points, one at a time
       from three job-table configurations. Together they use radices 2, 3, 4
       and 5, pi/2-BPSK to 256-QAM and every tag. Random idle cycles inside
       two symbols and random reserved header bits in one.
     - Function, bit-exact formats and fixed latency. Both latencies on six
       sizes using every radix.
   * - ``modulations``
     - Seven symbols of 96 to 240 points: pi/2-BPSK at 20, 25 and 4 dB, QPSK,
       16-QAM, 64-QAM and 256-QAM. Every symbol carries HARQ-ACK or CSI, so
       the weighted LLRs check the estimator's weight.
     - Function, every modulation. R7 (pi/2-BPSK at 20 dB).
   * - ``bound3240``
     - One 3,240-point 256-QAM symbol.
     - The 16,000-cycle bound at two lanes.
   * - ``workload``
     - Six 3,240-point symbols, alternating between a 256-QAM and a 64-QAM
       carrier, each last subcarrier exactly ``L(3240)`` after the one
       before. Gives the three figures and the activity for power.
     - The 16,000-cycle bound and the fixed latency at the minimum spacing.
       R1 (3,240 after 3,240 at minimum spacing).
   * - ``back_to_back``
     - A 12-point QPSK symbol and, in the next cycle, the header of a
       3,240-point 256-QAM symbol of the other carrier. Then a 12-point
       symbol whose header arrives during the 3,240-point output pass, and a
       3,240-point header in the cycle after its last subcarrier.
     - R1. Second review, case 2.
   * - ``admission``
     - 3,240 points accepted, 12 points dropped for spacing, 3,240 points
       dropped for spacing from the accepted symbol, 3,240 points exactly
       ``L(3240)`` after the accepted one. A 12-point symbol one cycle early.
       Short, cut by the next header, long, early and missing ``tlast``.
       Symbol index 14, a DMRS symbol, an inactive bank, size code 60 and
       modulation code 7. Accepted symbols after the drops, and the status
       counters.
     - R4. Second review, case 4 (``m_axis_tid`` after drops).
   * - ``core_reset``
     - A core reset of 80 cycles while a 1,536-point symbol is in its
       transform and a 240-point symbol is half filled, with a forwarded
       frame and a read of the refused-write count on the ring during the
       reset. A header in the first accepting cycle names bank 0, which the
       reset made active. A header naming bank 1 is dropped until a new
       commit. Status read back at the end.
     - Core reset alone, in traffic, and a transfer in the first cycle after
       it. Second review, case 5.
   * - ``ring_reset``
     - Forwarded frames (op 0, op 3, writes and reads with a hop count). A
       ring reset of 100 ring cycles during a 1,536-point output pass while a
       300-point symbol arrives. In the first ring cycle after it, a write to
       a read-only register, then a read of the refused-write count and of
       the bank pointers. A header naming the uncommitted bank is dropped, a
       write to the active bank refused, and a later commit is taken.
     - Ring reset alone, in traffic, and a transfer in the first cycle after
       it. R3, third case. Second review, cases 3 and 5.
   * - ``banks``
     - Writes refused while both carriers have a commit pending. A header of
       symbol 3 and a dropped header of a DMRS symbol each swap their
       carrier's bank. A commit to bank B, then a write to bank A refused
       while the last header of the old slot still reads A. A double commit,
       a commit cancelled by a second one, and a swap made by a dropped
       header of symbol index 14.
     - R3, first and second cases. Second review, case 1.
   * - ``uci``
     - A 16-QAM carrier whose HARQ-ACK spans two symbols. The first
       HARQ-ACK symbol is dropped, and the next carries 38 HARQ-ACK REs at
       step 6, 70 CSI part 1 REs at step 2 and 132 CSI part 2 REs. A core
       reset in mid-slot, a new commit, and the rest of the slot. A 64-QAM
       carrier with CSI only. Then a QPSK entry in carrier 0, bank 0 whose
       CSI part 2 of 70,000 bits sets the top field of that size alone, a
       96-point pi/2-BPSK symbol at 6 dB with every RE HARQ-ACK, and symbol
       13 of a 960-point 64-QAM entry whose CSI part 1 of 66,000 bits ends
       in that symbol, after eleven data symbols. At 6 dB about half of the
       weighted LLRs lie below saturation, and the weight (182) is large
       enough to change with the error of the 48 derotated odd samples.
     - R8. The three UCI types. The top fields of the UCI
       sizes, and the count rule above 65,535 bits at 64-QAM.
   * - ``rounding``
     - A 60-point QPSK symbol and a 300-point 16-QAM symbol, each with one
       nonzero subcarrier, the first (``impulse``), whose value puts the sum
       of every radix-5 butterfly that carries it exactly on the rounding
       boundary of ``rhu(B[t], 16)`` and carries a change of one unit there
       to the LLRs. No UCI.
     - The transform's exact sums before rounding (:doc:`specification`,
       Transform), in radix 5. The fault of
       ``tests/mutants/bfly_inner_count.patch`` (Mutants, Faults outside the
       draw).

Scenario values that follow ``L(N)``
------------------------------------

Several gaps in the scenarios are derived from the size table and must be
recomputed when a pipeline depth changes. With ``L(3240)`` of 13,116 cycles
they are 9,875 (``L(3240) - 3,241``) in ``workload``, 13,103
(``L(3240) - 13``) in ``back_to_back``, and 5,121 and 13,102 in
``admission``, which place a last subcarrier exactly ``L(3240)`` after an
accepted one and one cycle earlier. The other gaps only need to exceed the
latency of the symbol before.

Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
a mutant is caught when one of the runs fails or hangs on it. The draws
described in this section ran on the bench's first ten runs, before
``rounding`` was added (Faults outside the draw). Before the
change to ``back_to_back`` described here, the bench caught 28 of 30 and 15 of
20, and seven mutants survived that sign-off's proof could not decide. After
it, sign-off reports 28 of 30 (three others proved equivalent) and 16 of 20,
with six survivors. These are listed below as weaknesses of the bench, each
with the reason why it changes no output that the bench can provoke. The
reasons come from reading the RTL and are not proofs. The numbers are those of
the default draw in the sign-off run at commit ``5b0d57b``, after the change.
A number can shift by one when a proof replaces a mutant drawn before it.

Release 1.1's RTL changes the draw. Sign-off of runs 9 and 10 reports 27 of 30
(two others proved equivalent) and 16 of 20, with seven survivors: the six below
and mutant 2, which is new. Mutant 2 was rebuilt by hand after run 9, in a
copy of release 1.1's RTL outside the repository: it passed all ten runs
that the top-level bench then had, and it passed the ring unit bench and both short-reset
variants as they then were. The ring unit bench now checks the job table's
clock gating in an idle stretch of the ring (``idle_gating`` in
``tb/unit/ring/ucix_ring_tb.sv``, from the specification's Clocks and modes:
each unit gates its own clock when it has no work). On release 1.1's RTL the
table's clock runs in 22 or 23 of about 371 core cycles of that stretch, for
the status snapshots; on the copy of mutant 2 it runs in all of them, and
each of the three runs of ``make ring-bench`` fails. Sign-off draws its
mutants against the top-level bench only, so its figure still counts mutant 2
as a survivor.

The idle gating check cannot move into the top-level bench. A copy of that
bench that counts the rising edges of ``u_table.table_clk`` over 64 idle ring
cycles at the end of each run was tried outside the repository, on release
1.1's RTL and on the copy of mutant 2. In sign-off's bench check the table's
clock ran in 21 of 355 to 358 core cycles in every run on the release, and in
all of them on mutant 2, where each of the ten runs failed (``job table clock
not gated while idle, 355 edges in 355 core cycles`` in ``sizes``). The rest
of sign-off refuses the copy. The design check fails on the name inside
``dut`` (``bench/inside``). The mutant check builds the bench against a
flattened netlist of the RTL, which has no ``u_table``, and stops with ``the
bench does not build``, so the draw cannot count such a check. Gate
simulation flattens both netlists as well and renames their internal nets,
and Verilator gives the same error when the copy is built against them.
The gating check therefore runs on the RTL only, in the ring unit bench.
Sign-off's draw on the repository as it stands (``signoff run
signoff/ucix.toml --only mutants,coverage --out build/signoff/gating_mutants``)
still gives 27 of 30 and 16 of 20, with mutant 2 among the seven survivors.

Each mutant was also rebuilt by hand in a copy of the RTL outside the
repository and run through the ten runs of that time. The copy of mutant 95
failed ``back_to_back`` and passed the other nine. The copies of the other six
passed all ten, as did the unchanged RTL. The copy of mutant 92 changes both lanes,
not lane 0 alone.

Mutant 95 (``rtl/ucix_buffers.sv``, line 95) drops ``held_out`` from the
clock-gate enable of ``buffer[0].bank[1]``. After an output pass that reads
buffer 0, that gate then stops with ``held_out`` still set, and the SRAM's last
read word stays in ``out_data_odd`` until the next request to that SRAM. Only
an output pass from another buffer before that request shows it. In
``back_to_back`` the last symbol (3,240 points) now waits 100 idle cycles
between its header and its first subcarrier. Its header takes buffer 0, which
the output pass of the 3,240-point symbol before it has just read, and the
12-point symbol in between is transformed in buffers 2 and 1 and read from
buffer 2 within those 100 cycles. The copy of mutant 95 fails from the first
beat of that 12-point symbol, in its odd lanes (``beat 0 of symbol 2
differs``), and sign-off lists mutant 95 as caught by ``back_to_back``. The
scenario key for the wait is ``gap_after_header``, idle cycles before the
first subcarrier of a symbol.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no output differs
   * - 2
     - ``rtl/ucix_job_table.sv`` line 83 of release 1.1, ``rst`` stuck at 1
       in the job table's clock-gate enable, so ``table_clk`` runs in every
       cycle
     - Every register of the job table has its own enable or reset
       condition, except ``status_quiet``, which then shifts in every core
       cycle instead of every enabled one. It holds a withdrawal only after
       both resets, still for 25 cycles, so rule 8 holds, but it can empty a
       few cycles sooner, and the first copy after the resets can come that
       much earlier. The interface gives no exact time for that copy, so the
       top-level bench cannot tell the two apart. Otherwise a free-running
       clock costs only power. The ring unit bench's idle gating check,
       which runs on the RTL only, fails on it (above).
   * - 6
     - ``rtl/ucix_input.sv`` line 86, ``lookup_wait`` reset to 1
     - ``port_valid`` is still 0 in the first cycle after a core reset, so no
       header can meet the extra ``lookup_wait``. It loads the open set from a
       stale entry and sets ``entry_check`` in the next cycle, while ``open``
       is 0, so no symbol ends. The next header clears ``open_points``, and
       the lookup after it reloads every field before a subcarrier counts.
   * - 10
     - ``rtl/ucix_clock_gate.sv`` line 8, test enable of
       ``u_back.u_output_gate`` inverted, so ``output_clk`` runs in every
       cycle of ``func``
     - Every register on ``output_clk`` either has its own enable or carries
       data beside a valid flag, and the gate's enable stays high while any
       flag is set and for one cycle after the last beat, which clears the
       ``m_axis`` fields. A free-running clock therefore costs only power,
       as long as ``rst`` lasts at least three cycles (see below).
   * - 92
     - ``rtl/ucix_bfly.sv`` line 113, ``second_ready`` of lane 0 without
       ``sample_valid``, ``!sample_last`` and ``radix[1]``
     - ``second_sum`` and ``second_difference`` are read only in radix-4 and
       radix-5 butterflies. Each of these loads them from its own third or
       fourth sample before its last one, because the samples of a butterfly
       come in consecutive cycles. The extra loads fall in idle cycles and in
       radix-2 and radix-3 passes, and are overwritten before they are read.
   * - 99
     - ``rtl/ucix_dmap.sv`` line 195, ``output_1`` takes ``return_valid``
       without ``~squaring``
     - The two differ only when an output read returns while an estimator
       sample is squared. Estimator samples come in the last pass of the
       transform, and the first output read returns 26 cycles after
       ``dft_done``, after the last of them. A new transform starts only after
       the last beat of the symbol before, because admission takes one symbol
       at a time.
   * - 104
     - ``rtl/ucix_dft_ctrl.sv`` line 157, ``points`` loaded in every cycle
     - ``points`` then follows ``start_size``, which admission loads only when
       it accepts a symbol, and it accepts none between an accepted symbol's
       last subcarrier and its last beat. ``start_size`` holds the size of the
       symbol in the transform from before its first pass until after
       ``dft_done``.
   * - 110
     - ``rtl/ucix_buffers.sv`` line 102, ``port_dft`` of
       ``buffer[0].bank[0]`` reset to 1
     - That SRAM's gate stops after reset with ``port_dft`` set, so its first
       request sets ``held_dft`` for one cycle and puts a stale word on
       ``dft_read_data0``. After a core reset the first header always takes
       buffer 0, and a header that ends the open symbol gets its buffer back,
       so the first request to that SRAM is the write of a subcarrier 0. No
       transform runs then, and no lane takes the word.

Mutant 10 does change the output after a core reset in which ``rst_n`` falls
and rises between two rising edges of ``clk``. ``rst`` is then high for two
cycles, and the output gate stops with ``output_2`` to ``output_6`` of
``ucix_dmap`` still set from the output pass that the reset cut. When the next
symbol's estimator samples arrive, the stale ``output_3`` keeps its first
sample pair out of ``valid_4``, so for 16-QAM, 64-QAM and 256-QAM that pair
is missing from the error sum. This was tried outside the repository with a
copy of the bench that makes such a pulse, on a 300-point 256-QAM symbol cut
after 68 of its 150 beats and then a 24-point 16-QAM symbol. The RTL as it
stands failed on the weighted LLRs of the second symbol, and the copy with
mutant 10 passed. With ``rst_n`` low across one rising edge, which gives
three cycles of ``rst``, both passed. The interface therefore requires
``rst_n`` low across at least one rising edge of ``clk`` (:doc:`interface`,
Resets seen at the ports). The bench always holds it so, and the shorter
pulse is not tested.

Faults outside the draw
-----------------------

A fault that sign-off's draw does not contain can pass every run. One such
fault is in ``rtl/ucix_bfly.sv``, line 328, where the count of inverted
terms completes their two's complement in the low bits of the base: with the
inner term's count subtracted instead of added
(``tests/mutants/bfly_inner_count.patch``), every radix-5 butterfly lowers
``B[t]`` by 2 for ``t`` of 1 to 4, in I for ``t`` of 1 and 2 and in Q for 3
and 4. ``b[t] = rhu(B[t], 16)`` then changes only when ``B[t] + 2**15`` is a
multiple of ``2**16`` or one more, and a changed ``b[t]`` reaches an LLR only
where the later passes and the LLR's own rounding carry it. On random
subcarriers that is rare, and the ten runs before ``rounding`` all pass on
this fault.

The run ``rounding`` puts every radix-5 sum of its two symbols on that
boundary. With one nonzero subcarrier, every butterfly that carries it has a
single nonzero input ``a[0]``, so ``B[t] = 32768 a[0]``, and ``B[t] + 2**15``
is a multiple of ``2**16`` when ``a[0]`` is odd. Every twiddle that such a
butterfly meets has angle 0 and leaves these values as they are. The first
subcarriers are 5908 - 5917j in a 60-point QPSK symbol and 7684 - 2075j in a
300-point 16-QAM symbol, with gain 3000 and ``sigma2`` 3. In the model they
make the input of every radix-5 pass odd in I and Q (4029 - 4035j; 5241 -
1415j and 2621 - 707j), make the input of the radix-4 pass after it odd (2015
- 2017j; 1311 - 353j), so that halving keeps a change of one unit, and put the
transform outputs 16 above a multiple of 32 (1008 - 1008j; 656 - 176j), where
the data LLR's rounding by five bits turns. Any error that lowers one of these
radix-5 sums therefore lowers ``b[t]`` by one, and that unit reaches the LLRs
at the ports. A copy of the model's transform pass with the fault's 2
subtracted, run outside the repository, changed 48 of the 120 LLRs of the
first symbol and 384 of the 1,200 of the second. An error that raises a sum
by less than ``2**15`` leaves ``b[t]`` as it is, so the run does not catch
faults of that sign, and it checks no radix-5 sum off the boundary.

``make mutant-bench``, part of ``make ci``, applies the patch to a copy of
the RTL in ``build/mutants/`` and passes only when ``rounding`` fails there
with an output beat that differs from the model's. On the fault, ``rounding``
fails from the second beat of its first symbol (``beat 1 of symbol 0
differs``), and the other ten runs pass. A scenario with the 300-point symbol
alone, run outside the repository, also failed from its second beat.
``make mutant-bench-bad`` gives the check three bad inputs, on each of which
it fails: the fault against ``sizes``, a patch that changes only a comment,
and a patch that does not apply.

In run 24 (``runs/run24.rst``) ``rounding`` passed in sign-off's bench check
on release 2.3's RTL and in gate simulation of its synthesized and final
netlists, and the draw gave 28 of 30 and 16 of 20 with the eleven runs, as
run 23 did with ten. Releases 1.0 to 2.2 were not signed off again with the
eleventh run.

Clock-domain crossings
======================

The job table and the ring node exchange two toggle handshakes between
``clk`` and ``ring_clk``. A write crosses as a toggle of ``xfer_request``
with ``xfer_address`` and ``xfer_data`` held, and returns as a toggle of
``xfer_ack``. A status snapshot is asked for by a toggle of
``status_request`` and comes back as a toggle of ``status_ack`` with
``status_word`` held. Every toggle enters the other domain through a
``ucix_sync2`` synchronizer.

The top-level bench cannot check these rules, because sign-off also runs it on
the netlists, where the names inside the design are gone, and its design
check refuses a bench that reaches inside ``dut``. They are checked in the
ring unit bench (``tb/unit/ring/``), which instantiates the ring node and
the job table with the two reset synchronizers and joins them with its own
wires. The module ``ucix_crossing_checks`` watches these wires and the
synchronizer outputs on both sides, and every violation is an error of the
run. ``tb/unit/ring/run.sh`` takes an output folder (default
``build/ring/unit``), runs the bench with ring periods of 5,000, 4,993 and
5,011 ps at different phases, and fails unless every run ends with
``BENCH PASS``. Each run prints how many transfers and snapshots the rules
saw (143 and 608 in the first run).

.. list-table:: Crossing rules
   :header-rows: 1
   :widths: 6 74 20

   * - rule
     - checked condition
     - sampled on
   * - 1
     - Out of the node's reset, ``xfer_request`` toggles only when it equals
       the node's synchronized acknowledge, so no write is launched before the
       previous one is acknowledged.
     - ``ring_clk``
   * - 2
     - ``xfer_address`` and ``xfer_data`` change only at the edge that
       toggles ``xfer_request``.
     - ``ring_clk``
   * - 3
     - While the core sees a request pending (its synchronized request
       differs from ``xfer_ack``) outside its own view of the ring reset,
       ``xfer_address`` and ``xfer_data`` equal the word launched with the
       last toggle.
     - ``clk``
   * - 4
     - ``xfer_ack`` changes only to 0 in the core's view of the ring reset,
       or out of core reset to the synchronized request that the core saw
       pending.
     - ``clk``
   * - 5
     - Every change of ``xfer_ack`` answers a toggle that the core has not
       answered yet and that the node made for a write, never the drop of
       the request in the node's reset.
     - ``clk``
   * - 6
     - ``status_request`` toggles only when it equals the node's synchronized
       acknowledge.
     - ``ring_clk``
   * - 7
     - ``status_word`` changes only at the edge that toggles ``status_ack``.
     - ``clk``
   * - 8
     - Out of core reset, ``status_ack`` toggles only while a request is
       pending and only after the node has seen its previous toggle and
       taken that snapshot (``status_ack_previous``).
     - ``clk``

Rules 2, 3 and 7 hold each word stable from the toggle that announces it
until the receiving side has synchronized that toggle and taken the word.
Rules 1, 4, 6 and 8 keep the handshakes in step. Rule 5 covers the resets,
in which the node returns its request to 0 and the core clears its
acknowledge.

Each rule was seen to fail on a copy of the RTL with one deliberate fault,
built outside the repository with the unit bench as committed at
``430a297`` and run with the default clocks. Every copy ended with
``BENCH FAIL``.

.. list-table:: Crossing rules on broken copies
   :header-rows: 1
   :widths: 40 14 46

   * - fault in the copy
     - rules failed
     - first message of the new rule
   * - ring node: ``xfer_busy`` tied to 0
     - 1
     - ``xfer_request toggled before the node saw the acknowledge of the last request``
   * - ring node: ``xfer_data`` loaded from every ring byte
     - 2, 3
     - ``xfer_address or xfer_data changed without a toggle of xfer_request``,
       ``core sees a request pending with word 4011, launched with 4001``
   * - job table: ``xfer_ack`` follows a pending request in core reset
     - 4
     - ``xfer_ack changed without a request that the core saw and applied``
   * - job table: ``xfer_ack`` not cleared in the ring reset
     - 5
     - ``the core applied a request that was no new transfer, word 4101``
   * - ring node: ``status_request`` toggles every cycle
     - 6, 8
     - ``status_request toggled before the node saw the acknowledge of the last request``
   * - job table: ``status_word`` loaded in every enabled cycle
     - 7
     - ``status_word changed without a toggle of status_ack``
   * - job table: ``status_ack`` toggles in every enabled cycle
     - 8
     - ``status_ack toggled without a pending request``,
       ``status_ack toggled before the node saw the last snapshot``

For the first fault the unit bench has one more step, a commit sent while
another waits through a core reset, which must be refused with 0x02.
Without it no two writes are ever close enough for rule 1 to act.

Rule 5 is met because the job table takes writes again only 24 core cycles
after its copy of the ring reset ends (:doc:`specification`, Resets). By
then the node's clear of its request has crossed, and so has any toggle that
the node made on the two ring edges on which it runs on after the pin falls.
The core cannot tell the clear from a request that was 0 already, so a toggle
on a run-on edge is lost whatever the request's level was before the reset.
Two kinds of step drive the rule. Ring resets of one and two ring cycles
without a write around them end in the core before the node clears its
request. The step "commit on a run-on edge of a short ring reset, after an
even or odd number of writes" makes eight trials: a commit of bank 1 for
carrier 0 whose byte 2 is sampled on the first or second ring edge after a
ring reset of 1 ns, after 0 to 3 accepted entry writes. The node answers the
commit with 0x00, and register 0x80 must read 0x03 afterwards, showing the
commit lost. The RTL of release 2.3 passes all three runs with 0 failures
of the crossing rules. Releases 1.1 to 2.2 take the request again once
they see it low, and fail 4 of the 8 trials in each run, those after an
even number of writes (``runs/run22.rst``).

Resets in the ring unit bench
-----------------------------

The ring unit bench tests each row of the interface's reset table
(:doc:`interface`, Resets seen at the ports) with the crossing rules checked
throughout. Its usual steps and two variants cover these cases.

.. list-table::
   :header-rows: 1

   * - reset
     - length and timing
     - bench step or variant
   * - ``rst_n`` alone
     - 20 core cycles in mid-traffic, with a write crossing, around commits
       and with table writes sent during it
     - core reset alone, in the middle of traffic; write waiting through a
       core reset; commits around core resets; table writes refused while
       the core is in reset
   * - ``rst_n`` alone
     - one and two ring periods, started 1 to 24 ``clk`` cycles after the
       last read, 48 resets
     - ``+short_core_reset`` (``make ring-short-reset``)
   * - ``rst_n`` alone
     - shorter than a ``clk`` period
     - reset pulses shorter than a clock period
   * - ``ring_rst_n`` alone
     - one ring cycle, with a write in the first cycle after it
     - ring reset of one cycle, write in the first cycle after it
   * - ``ring_rst_n`` alone
     - during a write, in the middle of a frame, and a byte on the fourth
       edge after it
     - ring reset during a write; ring reset in the middle of a frame; byte
       on the fourth edge after a ring reset is dropped
   * - both
     - 20 core cycles and 6 ring cycles, lookups in every core cycle
     - both resets together
   * - both
     - in mid-traffic, the ring reset ending first, a write and a commit in
       the first ring cycles after it
     - both resets in the middle of traffic, the ring reset ending first
   * - both
     - one and two ring periods, both pins together, started 1 to 24
       ``clk`` cycles after the last read, 48 resets
     - ``+both_short_reset`` (``make ring-both-short-reset``)

An access in the first cycle after each reset is checked as follows. A
lookup is made in every core cycle through each core reset of the usual
steps and of both variants. Lookups sampled in the reset must miss, and the
one in the first core cycle after it must hit bank 0, which the reset made
active, with the stored entry. After each ring reset a write follows in the
first ring cycle, and its status byte is checked against the interface.

In both variants the usual steps are replaced and the three clock settings
kept. Before each reset bank 1 is active on both carriers and the four
counts are not 0. From the first ring cycle after the reset, eight entry
writes go to bank 0, which the reset made active. Each carries the
complement of the stored byte, so any write that the core applies changes
the entry. The node sees the status copies stop within ten ring cycles of a
core reset, and up to then it may still decide from a copy taken before the
reset. A write whose byte 2 is sampled in that time may be answered 0x00,
0x01 or 0x02, and the core must drop it. After the ten cycles, or once the
node holds a copy that shows bank 0 active, every write must be refused,
with 0x02 while an earlier write is crossing and 0x01 otherwise. Eight ring
cycles after the last write, registers 0x80 to 0x84 must read 0, and
lookups must find bank 0 active with both entries unchanged. In the
``+both_short_reset`` variant the writes start after the ring node leaves
its reset.

Short resets and the status handshake
-------------------------------------

In release 1.0 a core reset shorter than about three ring cycles can break
crossing rule 8 (``status_ack toggled before the node saw the last
snapshot``). ``status_ack`` was cleared in every core reset. A toggle to 1
that the ring node had started to take in could be withdrawn by the reset
and made again after it, before the node had taken the snapshot of the
first, so ``status_word`` loaded again while ``u_ring.view`` could be
loading it. Short pulses of both resets together broke the rule the same
way. The interface allows both kinds of pulse.

Release 1.1 changes the acknowledge in ``rtl/ucix_job_table.sv`` by the
patch ``eco/reset_handshake.patch``. A core reset alone holds
``status_ack`` and takes no snapshot. Only both resets together clear it,
as at power-on, and a clear that withdraws a toggle (``status_ack`` was 1)
is shifted through the 24-stage register ``status_quiet``. No snapshot is
taken while a stage holds it, which is 25 table cycles (22.2 ns at 887 ps,
more than four ring cycles of 5,011 ps), so the node has seen the cleared
value before the next toggle. A shift register was chosen over a counter
because it holds no unknown value once a power-on reset of 24 core cycles
has passed through it, which the interface asks for. A counter reloaded in
every cycle of both resets was tried first and failed the top-level bench,
because the first write after power-on was refused.

.. list-table:: Rule 8 failures in the short-reset variants, 48 resets at each setting
   :header-rows: 1

   * - clock setting
     - core reset, release 1.0
     - core reset, release 1.1
     - both resets, release 1.0
     - both resets, release 1.1
   * - ``clk`` 889 ps, ring 5,000 ps
     - 2
     - 0
     - 1
     - 0
   * - ``clk`` 889 ps, ring 4,993 ps
     - 3
     - 0
     - 0
     - 0
   * - ``clk`` 887 ps, ring 5,011 ps
     - 2
     - 0
     - 2
     - 0

Release 1.0 is the RTL of ``rtl/`` (``make ring-short-reset RING_RTL=rtl``
and ``make ring-both-short-reset RING_RTL=rtl``), release 1.1 the patched
copy in ``build/eco/rtl``, which the targets take by default. Every other
check of the variants passed on both releases. In the core-reset variant
the first write of each reset was answered 0x00 inside the ten ring cycles
and dropped by the core in 126 of 144 resets on release 1.0 and in all 144
on release 1.1, which the interface allows. All other writes were refused
with 0x01. In the both-resets variant no write was answered 0x00. On release
1.1 the usual steps of the unit bench and sign-off's design, bench, coverage
and mutants checks pass, and the two variants run in ``make ci``.

A trial copy of the RTL with the first half of the change only (the clear
under both resets, no ``status_quiet``) passed the core-reset variant and
failed the both-resets variant exactly as release 1.0 did, so the bench
needs the second half.

The status and table checks were seen to fail on two broken copies of the RTL,
built outside the repository. With a job table that also writes its active
bank, the first accepted write changed the bank 0 entry of carrier 0, and its
lookup failed after all 48 resets at each setting, because the entry stays
changed. With a ring node that accepts writes to the active bank, 341 to 344
writes per setting were answered 0x00 where 0x01 was required. Every run ended
with ``BENCH FAIL``.

Test ports
==========

``constraints/flow.sdc`` gives ``scan_en``, ``test_mode`` and ``scan_in``
eleven ``clk`` cycles for setup and ten for hold, because they change only
in shift, at the tester's 10 ns, and in ``func`` are constant (``scan_en``,
``test_mode``) or unread (``scan_in``). The bench checks the part of this
that is the block's own operation. Every bench run is functional, and in
each the test inputs keep the value that they have at the end of the
power-on reset, and ``scan_out`` is 0 at every falling edge of ``clk`` while
``scan_en`` is low. In the RTL ``scan_out`` is tied low, so the second rule
has its weight in the sign-off runs on the final netlist, where each
``scan_out`` leaves through an AND gate with ``scan_en``.

The top-level bench has no shift driver. The shift simulation of the final
netlist (``tests/netlist/scan_shift_tb.sv``) holds ``scan_en`` and
``test_mode`` at 1 and changes ``scan_in`` once per 10 ns tester cycle, at
the falling edge, which is longer than the 9.78 ns of eleven core cycles.
That was read in its source and is not asserted. That the tester changes
the test inputs at most once per 10 ns, and holds ``scan_en`` and
``test_mode`` low in functional operation, is an assumption about the
environment, which no simulation of the block can check. The shift mode
itself is timed at 10 ns by sign-off, and met in run 6.

Two copies made outside the repository fail these checks in ``sizes`` and
``ring_reset``: a bench that sets ``scan_in`` to 0x5A after 3,000 cycles
(``test inputs changed in a functional run``), and an RTL that drives
``scan_out`` from ``m_axis_tvalid`` (``scan_out ff while scan_en is low``).

Netlist and layout checks
=========================

Sign-off runs the bench on the RTL and on both netlists, and judges coverage
and mutants. The project's own scripts cover what sign-off does not trace.
``make own-checks`` runs them all on the final database and netlist and fails
if any of them fails. ``make own-checks-bad`` runs each once on a damaged
copy of its input (``tests/own_checks/bad_inputs.sh``), where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - script
     - passes when
     - damaged input that must fail
   * - ``scripts/scan_shift.py``
     - All eight chains of the netlist are traced from ``scan_in`` to
       ``scan_out`` and a random pattern shifted through each in Icarus
       comes out after exactly the traced length, with the traced polarity.
     - One flop's ``SI`` tied to 0.
   * - ``scripts/four_state.py``
     - With every flop unknown, the clock-gate latches closed, ``scan_en``
       and ``test_mode`` at 0 and ``scan_in`` unknown, and the shortest
       power-on reset that the interface allows (``rst_n`` low across 24
       ``clk`` edges, ``ring_rst_n`` across six ``ring_clk`` edges),
       ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep``,
       ``ring_out_valid`` and ``scan_out`` are known from the end of their
       domain's reset on. From the first ring cycle after the reset, the
       bench writes one job-table entry (12 points, 16-QAM), retrying
       refused writes, commits it and sends three symbols. It fails unless
       all 18 beats come out and the ring responses are known.
     - The ``scan_en`` input of one ``scan_out`` gate tied to 1.
   * - ``scripts/check_floorplan.tcl``
     - Outline, utilization (cells, taps and SRAMs over the core, from 52 to
       60% for a core sized at 53%), SRAM placement and supply vias, pins,
       layers and the scan chains' structure and lengths.
     - The same database held to a core sized at 30%.
   * - ``scripts/vt_share.tcl``
     - At most 32% of the placed cells are SLVT.
     - A limit of 1%.
   * - ``scripts/check_clones.py``
     - Every register of ``build/flow/clones.rpt`` lists its loads and has
       setup and hold slack at SS and FF, none negative.
     - One negative slack, and the report cut after three lines.

On the final database of run 5 (``make own-checks-bad`` at commit
``8a5cf28``) every check failed on its damaged input:

.. code-block:: text

   scan_shift: failed on a bad input, as it must (chain 6 ... FAIL (no path from scan_in to scan_out in the netlist))
   four_state: failed on a bad input, as it must (FOUR-STATE FAIL)
   floorplan: failed on a bad input, as it must (FAIL: utilization 54.5% with cells, taps and SRAMs, sized for 30%)
   vt_share: failed on a bad input, as it must (vt_share: 25130 of 109643 placed cells are SLVT (22.9%, limit 1%), FAIL)
   clones_slack: failed on a bad input, as it must (check_clones: 48 registers, 2 clones, FAIL)
   clones_short: failed on a bad input, as it must (check_clones: 1 registers, None clones, FAIL)

``tests/own_checks/bad_inputs.sh`` now also gives the ECO stage's flavour
swaps three bad inputs, each of which must stop the stage: a swap to a cell
of another size and an unparsed line for ``flow/eco_apply.tcl``, and a change
to another cell rather than another flavour for the swap list of
``flow/eco_vt.tcl`` (``tests/own_checks/eco_flavour_bad.tcl``). They came
after run 5, and the output above does not include them.

A metal-only change has checks of its own, which ``make metal-checks-bad``
runs on bad inputs (``tests/own_checks/metal_bad.sh``; run 20 gives the
output): ``make metal-base`` with another hash than release 2.2's manifest,
``spare_connect`` of ``flow/metal_spares.tcl`` on a cell that is no spare,
an input that is no longer tied and an output that drives already, the
floorplan check of the trial change without its list of used spares and with
an unused spare added to it, and ``scripts/drc_windows.py`` on the change's
GDS with one more M3 rectangle in a window that no draw took. Each failed,
on its own line.

Unit benches
============

The front end and the SRAM wrapper have unit benches beside the ring unit
bench. CI runs both scripts (``make front-bench``, ``make sram-bench``), which
took about a minute together when built from scratch.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - script
     - passes when
     - bad inputs that failed
   * - ``tb/unit/front/run.sh``
     - ``ucix_front`` matches the cycle model of ``gen_front_vectors.py`` in
       every cycle of the cases ``sweep``, ``traffic`` and ``reset``, and each
       run ends with ``BENCH PASS`` after as many cycles as its ``meta.txt``
       gives. A missing tool or vector file fails.
     - One bit of one ``fill_data`` word flipped in ``reset/expected.hex``.
       ``sweep/starts.hex`` removed and ``traffic/stimulus.hex`` cut to 20,000
       lines. ``verilator`` not on the path.
   * - ``tb/unit/sram/run.sh``
     - The bench passes on ``tb/models/fakeram7_2048x39.sv`` and fails on the
       kit's model, where the complement written over the pattern reads back
       as the two ORed (``address 1234 read fffffffff, expected 5a3c3cf0f``).
     - The kit's model changed to overwrite, in a copy of the platform named
       by ``FLOW_HOME``. ``FLOW_HOME`` unset.

The front script takes a vector folder as its second argument and runs those
vectors as they are, which is how a damaged copy is run. On the RTL of commit
``900df45`` the front bench passed its three cases (132,926, 42,047 and 637
cycles, no error), and the SRAM script passed. Every bad input above made its
script exit with status 1. The flipped bit gave ``cycle 14: fill buffer 0
index 0 data ff2100d2e, expected 0 0 ff2100d0e``, and the overwriting kit
model gave ``FAIL: kit model did not read the pattern ORed with its
complement``.

On the kit's model the SRAM bench fails four checks, two of them on the ORed
write. The read data held while idle fails as well, because that model drives
its output unknown in a cycle without ``ce_in``, and so does the write count,
because only our model counts writes in ``ucix_sram_probe``. The script
requires only the ORed write, which is the reason for our model
(:doc:`design_review`, R2).

Status
======

All ten runs passed on the RTL in run 8's sign-off, whose figures are in
``runs/signoff.csv``. The mutant and coverage results are in the README,
with the run that made each. In run 8 the own checks passed, the clone check
too. The ring unit bench passes on the RTL of commit
``900df45`` and runs in CI (``make ring-bench``), as do the front and SRAM
scripts (``make front-bench``, ``make sram-bench``). The short core resets
fail and are listed in ``signoff/pending``.
