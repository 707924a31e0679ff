=================
Integration notes
=================

``ucix`` is a flat hard block of about 513 x 128 um (run 4 of the placement
records; the final outline follows from the last floorplan run), four times as
wide as it is tall. It sits between the combiner to the north and the LDPC and
UCI decoders to the south. The chip carries four copies, each serving two
carriers.

Pins and edges
==============

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, over the centre
     - ``s_axis_*``
     - M5
   * - south, over the centre
     - ``m_axis_*``
     - M5
   * - west, in the shared channel
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``scan_in*``, ``scan_en``, ``test_mode``
     - M4
   * - east, in the shared channel
     - ``ring_out_*``, ``scan_out*``
     - M4

Signals of the block use M1 to M7. M8 and M9 carry only VDD and VSS, as
straps that join the chip's mesh; the chip's bumps feed them from above. The
block has no other supply.

Timing budgets
==============

Every port delay counts from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``s_axis_*``
     - ``clk``
     - 355 ps input delay
   * - ``m_axis_*``
     - ``clk``
     - 400 ps output delay
   * - ``ring_in_*``
     - ``ring_clk``
     - 2.5 ns input delay
   * - ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns output delay
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, bounded inside the block by one core period
   * - scan ports
     - ``clk`` in ``shift``
     - 4 ns each way at the 10 ns tester clock
   * - ``scan_in``, ``scan_out``
     - ``clk`` in ``func``
     - 200 ps each way, nominal, because ``scan_in`` is unread and
       ``scan_out`` is held at 0 while ``scan_en`` is low

Ports are characterized with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.
``clk`` and ``ring_clk`` are asynchronous to each other.

Resets
======

Both resets may be asserted at any time, alone or together. A domain's
registers see the assertion through its synchronizer, so its clock must run
during reset, and ``m_axis_tvalid`` or ``ring_out_valid`` is low from the
fourth rising edge after the reset pin falls. Each domain leaves reset on the
fourth rising edge of its clock after its reset pin rises. The job table and the bank pointers survive a ring reset,
and the job table survives a core reset. After power-up, or after a core
reset, the ring must write a job-table bank and commit it before the
combiner sends symbols (:doc:`interface`).

Flow control
============

Neither stream has back-pressure. The combiner must space each accepted
symbol's last subcarrier at least ``L(N)`` cycles after the previous accepted
one (:doc:`size_table`); a symbol that breaks the spacing is dropped whole and
counted. The decoder must take one 128-bit beat a cycle for a whole symbol.

Deliverables
============

``make final views`` writes the hand-off views into ``build/flow/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``final.gds``
     - layout streamed by KLayout from ``final.def`` with the platform's
       cell GDS; the SRAMs are left as empty cells, since the platform has
       no GDS for ``fakeram7_2048x39``
   * - ``ucix.lef``
     - abstract with pins on their edges and the occupied layers blocked
   * - ``ucix_slow.lib``, ``ucix_fast.lib``
     - timing views at SS and FF, each written in an OpenROAD session of its
       own from ``constraints/func.sdc`` without the port driving cells
   * - ``final.v``
     - netlist without fill and tap cells
   * - ``final.spef``
     - parasitics from the platform's extraction rules, which hold one
       process corner
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the sign-off constraints, with ``constraints/block.sdc``

The SRAMs are the platform's ``fakeram7_2048x39``, whose only timing view is
typical, so every figure through them is an estimate.
