MAC product register
====================

The first synthesis at TAPS 6 (the RTL as first written, ``flow/synth.tcl``)
missed setup at SS by 186 ps on the MAC, from a lane's sample register through
the 9 x 8 product and the 28-bit add into the accumulator ring::

   Startpoint: u_lms.g_lane[1].u_lane.sample[3]$_DFF_P_
   Endpoint: gradients[335]$_SDFF_PP0_
   1042.5   data arrival time
    856.8   data required time
   -185.7   slack (VIOLATED)

The path is about 30 gates. ABC maps the product and the add as two carry
chains in series, and the late clock of at most 100 ps planned for the
accumulator branches cannot cover 186 ps. Writing the product as a separate
17-bit wire gave the same result (-201 ps).

The product is now registered. Each lane now has its operand registers, a product
register and the accumulator ring, so the loop holds only the 28-bit add and
stays one cycle long, and every lane still accumulates once per cycle. The
block takes one cycle more.

.. list-table::
   :header-rows: 1

   * - TAPS 6, synthesis only
     - MAC slack (ps)
     - Design WNS (ps)
     - Cells
   * - product and add in one cycle
     - -185.7
     - -185.7
     - 37,448
   * - product registered
     - +178.7
     - +35.4
     - 39,304

In the same pass the loopback drop counter got a registered drop decision
(-134 ps before). Not checked here: wires, placement and hold. With the
accumulate path now 179 ps short of the period, the late accumulator offset
of the skew schedule is no longer needed for setup on the MAC.
