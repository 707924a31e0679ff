===============
Reference model
===============

The Python model in ``model/`` implements :doc:`specification` bit for bit.
It generates the constant package of the RTL, the size table, and the test
vectors that the testbench reads, and it checks the buffer schedule. It needs
Python 3 and numpy alone. Every command runs from the repository's root.

.. list-table:: Files
   :header-rows: 1

   * - file
     - content
   * - ``model/ucix_model.py``
     - size table, constant tables, pipeline depths, and one function for each
       stage: ``equalize``, ``transform``, ``estimate``, ``demap``,
       ``uci_tags``, ``beats``
   * - ``model/ucix_schedule.py``
     - the buffer schedule of one symbol, cycle by cycle, and ``L(N)``
   * - ``model/ucix_channel.py``
     - the test signal: TS 38.211 modulation, the transmitter's DFT, gain and
       noise
   * - ``model/gen_tables.py``
     - writes ``rtl/ucix_tables.sv`` and ``doc/size_table.rst``
   * - ``model/check_schedule.py``
     - checks the buffer schedule of every size
   * - ``model/check_model.py``
     - checks the arithmetic against floating point
   * - ``model/gen_cases.py``
     - turns the scenarios ``tests/cases/*.json`` into vector folders
   * - ``model/latency_table.py``
     - prints ``L(N)`` of every size and the pipeline depths behind it

Commands
========

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/gen_tables.py``
     - rewrites ``rtl/ucix_tables.sv`` and ``doc/size_table.rst``
   * - ``python3 model/check_schedule.py``
     - checks every size and pass at one and two lanes, prints each pass's
       cycle count and ``L(N)``, and exits with 1 on the first fault of a size
   * - ``python3 model/check_model.py``
     - prints the transform's SNR against ``numpy.fft.ifft`` for every size and
       the symbol and LLR sign errors of every modulation at 30 dB, and exits
       with 1 when a figure is out of bounds
   * - ``python3 model/gen_cases.py [SCENARIO ...]``
     - writes ``tests/cases/<case>/`` for the named scenarios, or for all, and
       exits with 1 when a scenario cannot be resolved
   * - ``python3 model/latency_table.py [--csv]``
     - prints the pipeline depths and ``L(N)`` of every size at one and two
       lanes, as in :doc:`size_table`

The package and the size table are generated files and are never edited by
hand. After a change to a constant or a pipeline depth in the model, both
generators are run again and their outputs are committed with the change.

The schedule check simulates the fill, every pass and the output pass of a
symbol with the pairing, the late lane-1 write and the bubble of the
specification. It fails when two requests meet on one SRAM in one cycle, when
a lane writes twice in one cycle, when a pass misses a sample, or when a read
is requested before the write of its sample. Three options change the
schedule to show that the check can fail: ``--no-late-write`` and
``--no-bubble`` remove one of the two rules, and both fail on 39 of the 53
sizes at two lanes.
``--even-first`` puts the even radices first. That order passes, because the
two rules resolve every conflicting pair, and costs one bubble on every pair
of the first pass (``L(3240)`` of 13,514 cycles instead of 13,110).

Scenarios
=========

A scenario ``tests/cases/<case>.json`` lists ring frames sent before the
traffic and then the traffic, as follows.

.. code-block:: text

   {"lanes": 2, "seed": 1,
    "ring": [FRAME, ...],
    "items": [
      {"symbol": {"carrier": 0, "bank": 1, "index": 3, "snr_db": 25, "sigma2": 900,
                  "gap_before": 0, "beat_gaps": "none", "length": "exact",
                  "tlast": "normal", "reserved": "zero", "points": 12}},
      {"core_reset": {"cycles": 10, "gap_before": 0}},
      {"ring_reset": {"cycles": 4}},
      {"ring": [FRAME, ...]},
      {"idle": 100}]}

A frame is ``{"write": [address, data]}``, ``{"read": address, "expect":
data}``, ``{"frame": [byte0, byte1, byte2]}``, ``{"idle": ring_cycles}``,
``{"table": {"carrier", "bank", "size" or "points", "modulation", "dmrs",
"g_ack", "g_csi1", "g_csi2"}}`` (thirteen writes) or ``{"commit": {"carrier",
"bank"}}``. A read's ``expect`` is optional, and the generator stops when it
differs from the model.

Only ``carrier``, ``bank`` and ``index`` of a symbol are required. Its size and
modulation come from the job-table entry that its header resolves. The
subcarriers are random points of that modulation, spread by a DFT scaled by
``1/sqrt(N)``, multiplied by a random integer gain between 1,500 and 6,000 and
by the noise of ``snr_db`` (30 dB by default), and rounded to 16 bits. The
header's noise variance is ``sigma2``, by default the mean gain divided by
the SNR. ``length`` is ``exact``, ``short`` or ``long`` (one to eight
subcarriers fewer or more), and ``tlast`` is ``normal``, ``early`` (one to four
subcarriers before the last) or ``missing``. ``beat_gaps`` set to ``random``
puts one to three idle cycles before about 30% of the subcarriers, and
``gap_after_header`` puts that many idle cycles between the header and the
first subcarrier.
``reserved`` set to ``random`` fills the reserved header bits. ``points`` is
the subcarrier count of a symbol whose entry gives no valid size.
``impulse`` replaces the random subcarriers: ``{"first": [y_i, y_q], "gain":
g}`` gives the first subcarrier the value ``y_i + j y_q`` and every other
subcarrier 0, all with gain ``g``, and must have the exact length. Every
random choice is drawn from ``seed``, so the vectors are reproducible.

Timing of the stimulus
======================

Every stimulus word carries a gap of idle ``clk`` cycles that the testbench
waits before the item. An ``idle`` item adds its cycles to the gap of the next
word of any kind, so a ring item or ring reset that follows it is handed over
that much later, and the cycles count once whatever comes next. An ``s_axis``
beat takes one cycle. A core reset holds ``rst_n`` low for its count of
cycles, from the cycle in which a beat with the same gap would be on the pins,
and the next item follows in the first cycle that accepts a beat, plus its own
gap.
Ring items take no ``clk`` cycle. The testbench hands them in order to a
process that sends them on the ring in ``ring_clk`` cycles and does not hold
up the ``s_axis`` items. Ring frames at the start of the file go out before
the first ``s_axis`` item, followed by 36 idle ring cycles when they contain a
write. Every frame is followed by a ring idle item, of
eight cycles after a write, so that a write has reached the core before the
next one arrives.

The generator takes ``clk`` at 0.889 ns and ``ring_clk`` at 5 ns and follows
both timelines. The ring and the core are asynchronous, so it refuses a
scenario whose outcome would depend on the phase of the two clocks. This
happens when a status read or a job-table write comes within 36 ring cycles
of a change in the core that it depends on, when a header comes within 36
ring cycles of a commit of its carrier or of the last write of its entry,
when a write or commit meets a core reset, when a ring reset follows a write
by less than 36 ring cycles, or when a status read or job-table write comes
within 36 ring cycles after a ring reset, before the ring node has reloaded
the core's status. The message names the two events, and an
``idle`` item between them resolves it.

Vector files
============

All files hold one hexadecimal word a line, for ``$readmemh``.

.. list-table:: ``stimulus.hex``, 96 bits
   :header-rows: 1

   * - bits
     - content
   * - ``[95:80]``
     - gap in ``clk`` cycles before the item
   * - ``[79:72]``
     - kind: 0 ``s_axis`` beat, 1 core reset, 2 ring reset, 3 ring frame, 4
       ring idle, 15 end of stimulus
   * - ``[49]``, ``[48]``
     - ``s_axis_tuser`` and ``s_axis_tlast`` of a beat
   * - ``[47:0]``
     - ``s_axis_tdata`` of a beat, the cycle count of a reset or a ring idle,
       or a ring frame with byte 0 in ``[23:16]``

A gap above 65,535 cycles is split over ring idle items of zero cycles.

.. list-table:: ``expected.hex``, 192 bits, one ``m_axis`` beat each
   :header-rows: 1

   * - bits
     - content
   * - ``[127:0]``
     - ``m_axis_tdata``
   * - ``[143:128]``
     - ``m_axis_tkeep``
   * - ``[175:144]``
     - ``m_axis_tuser``
   * - ``[181:176]``
     - ``m_axis_tid``
   * - ``[182]``
     - ``m_axis_tlast``

.. list-table:: ``symbols.hex``, 64 bits, one symbol item each
   :header-rows: 1

   * - bits
     - content
   * - ``[63]``
     - accepted
   * - ``[62:52]``
     - number of beats expected
   * - ``[51:40]``
     - ``N``, or 0 when the entry gives no valid size
   * - ``[31:0]``
     - ``L(N)`` in cycles, 0 when the symbol is dropped, abandoned, or its
       output is cut by a core reset

``ring_expect.hex`` holds one 32-bit word for every frame that leaves on
``ring_out``, with byte 0 in ``[23:16]``. ``meta.txt`` summarizes every symbol
(outcome, latency, estimator figures, tag counts) and ring frame for
debugging. The testbench does not read it.

A core reset cuts the output of an accepted symbol after the beat that the
receiver samples on the third rising edge after ``rst_n`` falls (see
:doc:`interface`). The beats before the cut are in ``expected.hex``, and the
symbol's entry in ``symbols.hex`` keeps its accepted bit, counts only those
beats and gives a latency of 0. An accepted symbol that is still in the
equalizer or the transform when the reset comes keeps no beat.

A symbol whose header has been seen but which has not ended when ``rst_n``
falls is abandoned. It has no output and is counted neither as accepted nor
as dropped, so its entry has the accepted bit, the beat count and the latency
at 0, and ``meta.txt`` gives its outcome as abandoned by core reset. A symbol
that is still open at the end of the stimulus has the same entry, because no
later header ends it.
