First routed pass
=================

The first pass took the placement of TAPS 6 (:doc:`placement`) through the
clock tree, the skew schedule, routing and the final views, and ran a whole
``signoff run`` on it (run 1). The tree and routing scripts were those of
commit c127de1 before its last changes, on the floorplan with abutted macros.

Verdict and misses
------------------

``SIGNOFF FAIL``: 21 checks passed, among them bench, gatesim, coverage,
mutants, equiv, rtl, lvs, drc, ir, grid, power and placement. The misses and
what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
     - Fix
   * - routing
     - 6 ``Metal_Spacing`` markers on M4
     - stacked loopback banks abutted, lowest read pin 30 nm above the
       blockage of the macro below
     - 0.96 um between stacked macros
   * - electrical
     - slew 756 ps on ``_69876_/A`` against 320 ps, scan enable pins at
       327 ps
     - one tie-low cell for 19 constants, no margin in repair
     - one tie cell per constant, 15% slew margin in repair
   * - clocks
     - clock-pin slew 111 ps at TT on 20 of 4,692 pins (limit 60)
     - leaf nets left unrepaired after the schedule's delay buffers
     - clock-path slew limit in the tree step, clock nets repaired again
   * - slack
     - func setup -11.4 ps at SS (14 endpoints, FIR products), shift setup
       -2,780 ps on the reset crossings, hold -8.3 ps at FF on reset ports
     - the crossing bound was one functional core period in shift too, and
       the flow never timed hold on the reset ports
     - bound of one core period of the mode, hold of the reset ports timed
       in the flow, setup margin 15 ps in route repair
   * - sdc
     - scan ports not counted from the mean clock arrival
     - plain ``-clock`` on the scan port delays
     - ``at_mean_arrival``
   * - structure, crossings
     - unlisted constant AXI response bits and unread address bits, an
       unused shift-mode crossing entry
     - configuration
     - ``[[allow]]`` entries with reasons, entry removed

Figures of run 1
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core (um2)
     - 39,999, 38,215
   * - placed cells, cell area
     - 47,793, 6,372 um2
   * - setup WNS func at SS, TT, FF (ps)
     - -11.4, +109.7, +158.9
   * - hold WNS func at SS, TT, FF (ps)
     - +3.3, +4.4, -2.4
   * - clock latency, skew (signoff figures)
     - 267 ps, 101 ps
   * - IR drop (typical corner, pins on M9)
     - 0.80%
   * - power (workload)
     - 147.6 mW, 123 mW of it in the macros (estimate)
   * - router markers, DRC markers outside stock rules
     - 6, 0

The SRAM figures rest on typical-only views and are estimates. With power
sources on the M9 straps at a 43.2 um pitch, the same database dropped 1.95%
(12.3 mV) at SS.
