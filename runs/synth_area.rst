=====================================
Synthesis recipes for a smaller block
=====================================

The block synthesizes to 99,756 cells without buffers and ties, and the size
check allows 81,000. The flow maps every unit for delay at the slow corner
(``flow/abc.script``), so three other recipes were tried on the same RTL
(commit ``ad82c51``), each in synthesis alone. Copies of ``flow/synth.tcl``
and ``flow/abc.script`` were edited outside the repository and nothing of
them was committed.

- A maps the transform lanes for delay and every other unit for area
  (``strash; dch; map -a`` followed by the same sizing steps).
- B maps every unit for area.
- C is the flow's recipe with Yosys's Booth multipliers (``synth -booth``).

Timing is at SS with ideal clocks and zero wire length, after
``repair_design`` with a fanout limit of 16 and no timing repair. The flow's
netlist read +54.3 ps so, against -10.6 ps after placement.

.. list-table::
   :header-rows: 1

   * - recipe
     - cells
     - u_dft
     - u_back
     - u_front
     - WNS (ps)
     - failing endpoints
   * - flow
     - 99,762
     - 56,614
     - 24,959
     - 11,741
     - +54.3
     - 0
   * - A
     - 95,777
     - 57,054
     - 22,791
     - 10,056
     - -333.0
     - 680
   * - B
     - 80,462
     - 41,652
     - 22,878
     - 10,107
     - -352.4
     - 1,274
   * - C
     - 103,868
     - 54,018
     - 31,117
     - 12,291
     - -19.1
     - 11

Only B is under the limit, and it misses timing in the lanes (-217 ps in the
butterfly), the estimator (-352 ps) and the demapper (-299 ps). A keeps the
lanes at +28 ps or better but breaks the estimator and demapper by over
300 ps, for 4,000 fewer cells. Booth multipliers add 6,000 cells to the
small multipliers of the back end and take 73 ps from the lanes.

The flow's recipe stays. Together with the smaller lane of :doc:`lanes`,
these are the attempts made on the cell count. Closing the gap needs a
change of the RTL, such as the smaller lane with one more multiplier stage,
which lengthens ``L(N)``.
