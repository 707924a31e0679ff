=========
Interface
=========

This document specifies what is seen at the ports of ``ucix`` and in its ring
registers. The arithmetic behind the data is in :doc:`specification`.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - north
     - input beat valid
   * - ``s_axis_tdata``
     - in
     - 48
     - ``clk``
     - north
     - header or subcarrier
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - north
     - 1 on a header beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - north
     - 1 on a symbol's last subcarrier
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - south
     - output beat valid
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - south
     - sixteen 8-bit LLRs
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``clk``
     - south
     - LLR lanes in use
   * - ``m_axis_tuser``
     - out
     - 32
     - ``clk``
     - south
     - 2-bit tag for each lane
   * - ``m_axis_tid``
     - out
     - 6
     - ``clk``
     - south
     - carrier, bank and symbol index of the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - south
     - last beat of a symbol
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - west
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - east
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode, clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - east
     - scan chain outputs, tied low in the RTL and stitched by the flow

Both streams are AXI4-Stream without ``tready``: a beat is transferred in every
cycle in which ``tvalid`` is high. ``m_axis_tvalid`` and ``ring_out_valid`` are
low while their domain is in reset.

Input stream
============

A symbol is one header beat (``s_axis_tuser`` = 1) followed by ``N`` subcarrier
beats, the last with ``s_axis_tlast`` = 1. Idle cycles may fall anywhere.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - noise variance ``sigma2``, unsigned, on the scale of the channel gain
   * - ``[16]``
     - carrier
   * - ``[17]``
     - job-table bank of the slot
   * - ``[21:18]``
     - symbol index in the slot, 0 to 13
   * - ``[47:22]``
     - reserved, ignored

.. list-table:: Subcarrier beat
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - I of the antenna-combined sample, signed
   * - ``[31:16]``
     - Q, signed
   * - ``[47:32]``
     - channel gain ``g``, unsigned

A header names a valid job-table entry when its symbol index is at most 13,
the entry's size code is below 53, its modulation code is at most 4, and the
symbol is not marked as DMRS in the entry. The bank is resolved as follows.

* If the carrier has a commit pending and the header names the committed
  bank, the core makes that bank active first. This happens whether or not the
  symbol is later dropped.
* If the header names the active bank, the entry is read from it.
* Otherwise the entry is invalid.

A header that arrives before the previous symbol's last subcarrier ends that
symbol, which is then dropped as short. A symbol also ends at its
``s_axis_tlast``, at its ``N``-th subcarrier, and two cycles after its header
when the entry is invalid. Subcarrier beats after the end and before the next
header are ignored, and so is ``s_axis_tlast`` on a header beat. The drop
rules are in :doc:`specification` (Admission).

Output stream
=============

A symbol of ``N`` subcarriers gives ``N/2`` beats. Beat ``i`` carries samples
``2i`` (lanes 0 to 7) and ``2i + 1`` (lanes 8 to 15). Lane ``8h + b`` holds LLR
``b`` of its sample in ``m_axis_tdata[8(8h+b)+7 : 8(8h+b)]`` and its tag in
``m_axis_tuser[2(8h+b)+1 : 2(8h+b)]``.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``m_axis_tkeep``
     - lane ``8h + b`` set when ``b < Qm``
   * - LLR of an unused lane
     - 0
   * - tag
     - 0 data, 1 HARQ-ACK, 2 CSI part 1, 3 CSI part 2; 0 in an unused lane
   * - ``m_axis_tid``
     - ``{carrier, bank, symbol[3:0]}`` of the symbol, on every beat
   * - ``m_axis_tlast``
     - 1 on beat ``N/2 - 1``
   * - every field while ``m_axis_tvalid`` is low
     - 0

The beats of a symbol are sent in consecutive cycles. Symbols leave in the
order in which they were accepted.

Modulation codes are 0 pi/2-BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM and 4 256-QAM,
with ``Qm`` of 1, 2, 4, 6 and 8.

Ring
====

The ring is a daisy chain of 8-bit links. Every byte that enters on
``ring_in`` leaves on ``ring_out`` one ``ring_clk`` cycle later, changed only
as stated below. A frame is three bytes in consecutive cycles with
``ring_in_valid`` high. Frames are separated by at least one idle cycle, and
the byte count restarts after every idle cycle. A run of fewer than three
bytes executes nothing, and bytes after the third of a run are forwarded
unchanged. Byte 0 of such a run is still converted, to a response for
``hop`` 0 and to ``hop - 1`` otherwise.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``{op[1:0], hop[5:0]}``
   * - 1
     - register address
   * - 2
     - write data, or 0 in a read

``op`` is 1 for a write, 2 for a read and 3 for a response; 0 is forwarded
unchanged. A write or read with ``hop`` above 0 is forwarded with ``hop - 1``.
A write or read with ``hop`` = 0 is executed by this node and forwarded as a
response: ``op`` = 3, ``hop`` = 0, the same address, and in byte 2 the read
data or the write status. Responses are forwarded unchanged.

.. list-table:: Write status
   :header-rows: 1

   * - code
     - meaning
   * - 0x00
     - accepted
   * - 0x01
     - refused, the entry is in the active bank, the carrier has a commit
       pending, or the node has not yet seen the carrier's bank pointers
       since its last commit, a ring reset or a core reset
   * - 0x02
     - refused, the previous write is still crossing to the core
   * - 0x03
     - refused, the address is read-only or unused

The conditions are checked in the order 0x03, 0x02, 0x01, and the first that
holds gives the status. Every refused write increments the refused-write
count. An accepted write reaches the core after the response has left, so a
status of 0x00 does not prove that the write was applied. The cases in which
it is not are listed in `Resets seen at the ports`_.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - access
     - content
   * - ``0x00`` to ``0x3F``
     - write
     - job-table entries
   * - ``0x40``, ``0x41``
     - write
     - commit for carrier 0, 1: bit 0 is the bank to make active
   * - ``0x80``
     - read
     - ``{4'b0, pending1, pending0, active1, active0}``
   * - ``0x81``, ``0x82``
     - read
     - dropped symbols of carrier 0, 1, modulo 256
   * - ``0x83``, ``0x84``
     - read
     - accepted symbols of carrier 0, 1, modulo 256
   * - ``0x85``
     - read
     - refused writes, modulo 256

A job-table entry of carrier ``c`` and bank ``b`` occupies the 16 addresses
from ``0x20*c + 0x10*b``. Reads of the job table and of every address not
listed as readable return 0.

.. list-table:: Job-table entry
   :header-rows: 1

   * - offset
     - field
   * - 0
     - size code, bits 5:0
   * - 1
     - modulation code, bits 2:0
   * - 2, 3
     - DMRS symbol mask, bits 7:0 and 13:8 (bit ``l`` set when symbol ``l`` is DMRS)
   * - 4, 5, 6
     - HARQ-ACK size ``G_ACK`` in coded bits, bits 7:0, 15:8, 19:16
   * - 7, 8, 9
     - CSI part 1 size ``G_CSI1``, likewise
   * - 10, 11, 12
     - CSI part 2 size ``G_CSI2``, likewise

Unused bits and offsets are ignored. A write to offsets 13 to 15 is answered
by the bank rules and changes nothing.

Bank pointers and commits
-------------------------

Each carrier has an active bank and a requested bank, both owned by the core.
A commit sets the requested bank to bit 0 of its data. A commit is pending
while the requested bank differs from the active bank. The core resolves it
at the next header of that carrier that names the requested bank (see
`Input stream`_), and a commit that reaches the core in the same cycle as a
header is applied after that header's bank is resolved.

A commit is accepted whenever no earlier write is crossing. A second commit
of the same bank before the swap changes nothing, and a commit of the active
bank withdraws a pending one. Writes to the active bank are always refused,
and while a commit is pending, writes to either bank of that carrier are
refused, so the core never reads an entry while it is written. After a core
reset bank 0 is active, no commit is pending, and neither bank is assumed to
hold valid data. The first configuration is written to bank 1 and committed.

The ring node decides on writes from a copy of the status word (the pointer
register and the four counts), which it refreshes continuously. After it
accepts a commit, it refuses entry writes of that carrier until a copy
arrives that was taken after the commit reached the core. That copy shows the
commit as pending, so refusals continue until the swap. The same holds after
a ring reset for both carriers.

.. list-table:: Crossing timing
   :header-rows: 1

   * - item
     - value
   * - write, from the ``ring_clk`` edge that samples byte 2 to the core
     - 2 to 3 ``clk`` cycles, plus one when a synchronizer resolves late
   * - ring node busy with one write
     - 2 to 3 ``ring_clk`` cycles, so frames with one idle cycle between them
       are never refused with 0x02 while the core runs
   * - status copy interval
     - 3 ``ring_clk`` cycles, 4 when a synchronizer resolves late
   * - age of registers 0x80 to 0x84 when read
     - at most 6 ``ring_clk`` cycles
   * - entry writes of a carrier refused after its commit
     - about 6 ``ring_clk`` cycles, then until the swap

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The symbol in flight and its output are abandoned. The job table is
       kept, both bank pointers return to bank 0 with no commit pending, and
       the drop and accept counts are cleared. The ring node keeps forwarding.
       A write that is crossing waits and is applied in the first core cycle
       after the reset. If it is an entry write that names a bank that the
       reset made active, it is dropped there. A commit that waits is applied
       in the first core cycle after the reset, before the lookup of any
       header sampled after it. The ring node sees the status copies stop within ten
       ring cycles of the reset. From then until the first copy after the
       reset it refuses entry writes, with 0x02 while a write waits and 0x01
       otherwise. The status acknowledge holds through the reset and no copy
       is taken in it, so a toggle that is crossing to the node is never
       withdrawn. A request that waits is answered once the reset ends. A
       lookup in the first core cycle after the reset finds bank 0 active.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is low while the ring node is in reset. Bytes
       sampled in reset are lost, and so are the following bytes up to the
       next idle cycle, so no partial frame is forwarded. The refused-write
       count is cleared. The core takes no write from the ring node from
       two core cycles after ``ring_rst_n`` falls to 28 core cycles after it
       rises, which is 24 core cycles after the core's own copy of the reset
       ends. A write that reaches the core in that time is lost, although
       the node can still have answered it with 0x00, because the node runs
       on for two ring cycles after the pin falls. The node clears its
       request on the third ``ring_clk`` edge after the pin falls, and the
       clear has crossed before the core takes writes again, so it is never
       taken for a write. The job table, the bank pointers and the core's
       traffic are not affected. The node re-reads the bank pointers from
       the core during its reset, in time for a write in the first cycle
       after the reset. If a write was still crossing as ``ring_rst_n``
       fell, or was answered on one of the ring edges on which the node runs
       on after the fall, the node can refuse entry writes with 0x01 until
       its second status copy that arrives from the third ``ring_clk`` edge
       after the fall on, because a copy asked for before then can miss that
       write.
       Copies arrive every three or four ring cycles, so that copy is there
       by the eleventh ring edge after the fall, and an entry write whose
       byte 2 is sampled eight ring cycles or more after the reset ends is
       not refused for this reason.
   * - both
     - Both of the above. No write crossing at the time is applied. The
       status acknowledge is cleared, as at power-on. If that withdraws a
       toggle, the core takes no copy for the next 25 core cycles, more than
       four ring cycles, so that the node has seen the cleared value before
       the next toggle. After a pulse of one or two ring cycles the node can
       then refuse entry writes with 0x01 for a few ring cycles after its
       reset ends, until the first copy arrives. After a longer reset the wait
       is over before the node leaves reset, and a write in the first cycle
       after it is decided on a copy taken in the reset. If a write was still
       crossing as ``ring_rst_n`` fell, or was answered on one of the ring
       edges on which the node runs on after the fall, the node can refuse
       entry writes with 0x01 until its second status copy after both resets
       and the wait have ended. The core resumes copies at most 25 core cycles, under five ring
       cycles, after its reset ends, so with copies every three or four ring
       cycles an entry write whose byte 2 is sampled 13 ring cycles or more
       after the later of the two resets ends is not refused for this
       reason.

Each domain leaves reset on the fourth rising edge of its clock after its
reset pin rises (two synchronizer stages and two further stages). A beat or
ring byte sampled on the fifth rising edge, the first cycle after the reset
ends, is accepted. Nothing sampled earlier is. ``rst_n`` must be low across at
least one rising edge of ``clk``. A shorter pulse that falls and rises between two edges gives a core
reset of only two cycles, which leaves flags of the demapper's output
pipeline set, and the next symbol's first estimator sample is then missed
(a bench trial, described in :doc:`verification`, Mutants). ``ring_rst_n``
needs no length beyond the four edges of its domain.

At power-on both resets must be asserted together, ``rst_n`` across at least
24 rising edges of ``clk`` and ``ring_rst_n`` across at least six rising
edges of ``ring_clk``. The status handshake between the domains has flops
without reset, the 24 stages of ``status_quiet`` and the synchronizers, and
the ring node's record of whether a copy covers its writes. They take
defined values within that time. In silicon a shorter power-on reset at
worst delays the first status copies, but a four-state simulation of the
netlist then shows the handshake unknown, and from the first ring writes on
the job table and ``m_axis`` too.
