Skew schedule
=============

Two groups of clock sinks run off the balanced tree on purpose. The table
``flow/skew_schedule.csv`` is the schedule: ``flow/skew_apply.tcl`` builds it
after clock tree synthesis, and ``scripts/check_clocks.tcl`` reads every
offset back on the routed design at SS and FF in both modes. An offset is
the mean clock arrival of the group's sinks less the mean arrival of the
unscheduled ``core_clk`` and ``cfg_clk`` sinks. A buffer offset shrinks at FF,
so each group is planned at both corners from the same cells, and hold at FF
is judged against the FF value.

Offsets
-------

As routed means the database after the ECO on the second routed pass,
``scripts/check_clocks.tcl`` on its final folder (the same figures in ``func``
and ``shift``).

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Path helped
     - Reason
     - Plan SS (ps)
     - As routed SS (ps)
     - Plan FF (ps)
     - As routed FF (ps)
   * - ``sram_early``
     - clock pins of all 17 SRAMs
     - register to SRAM inputs, SRAM read through the bank mux into ``x``
       and ``y``
     - 367 of the 1,704 macro inputs missed the 50 ps hold at FF with ideal
       clocks. The early clock covers it without hold buffers, while setup
       into the macros and the read path keep over 380 ps at SS.
     - -50
     - -42.6
     - -40
     - -40.0
   * - ``acc_late_g0``
     - accumulators of MAC lane 0, behind ``u_lms.g_lane[0].u_lane.u_gate``
     - product register, 28-bit add into the accumulator ring
     - The accumulate path kept about 17 ps at SS after placement, less
       than the tree's skew. The ring feeds itself on the same branch, and
       its readout into the chain register has over 300 ps to give.
     - +30
     - +29.5
     - +7
     - +3.7
   * - ``acc_late_g1``
     - accumulators of MAC lane 1
     - as lane 0
     - as lane 0
     - +30
     - +34.9
     - +7
     - +3.7
   * - ``acc_late_g2``
     - accumulators of MAC lane 2
     - as lane 0
     - as lane 0
     - +30
     - +36.2
     - +7
     - +5.4
   * - ``acc_late_g3``
     - accumulators of MAC lane 3
     - as lane 0
     - as lane 0
     - +30
     - +34.7
     - +7
     - +4.9

Every group lies within 15 ps of its plan at both corners, and the largest
offset of any single sink is 48.6 ps, under the 100 ps limit. The SRAM rows
rest on the macros' typical-only timing views and are estimates.

Limits around the schedule
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (after the ECO)
     - SS
     - FF
     - Limit
   * - skew among unscheduled ``core_clk`` and ``cfg_clk`` sinks
     - 66.1 ps
     - 75.7 ps
     - 80 ps
   * - skew among ``mon_clk`` sinks
     - 7.1 ps
     - 7.6 ps
     - 80 ps
   * - largest insertion delay, scheduled sinks included
     - 323.2 ps
     - 235.3 ps
     - 350 ps
   * - hold buffers, share of standard-cell area
     - 5.39% (347.4 of 6,444.0 um2)
     -
     - 10%

The tree uses SLVT buffers (BUFx16f at the root and trunk, BUFx12 and
BUFx16f below), because an RVT tree came out at a mean of 384 ps at SS and an
LVT one at 289 ps, which leaves no room under 350 ps for a late group.
