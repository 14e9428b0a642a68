Skew schedule
=============

Two kinds of clock sinks run off the balanced tree on purpose. The SRAM
macros get an early clock, and the accumulator ring of each MAC lane gets a
late one. The schedule is ``flow/skew_schedule.csv``. ``flow/skew_apply.tcl``
builds it after clock tree synthesis, ``scripts/check_clocks.tcl`` reads
every offset back against its limits, and ``scripts/skew_report.tcl``
(``make skew-report``) reports the paths that each offset moves.

An offset is the mean clock arrival of a group's sinks less the mean arrival
of the unscheduled ``core_clk`` sinks. A buffer offset shrinks at FF, so
each group is planned at both corners from the same cells, and hold at FF is
judged against the FF value.

Every figure below comes from ``make skew-report`` on the ECO database of
the second routed pass (build folder ``r2``, ``eco_final``), one session for
each mode and corner, with the SS and FF parasitics extracted for that
database. Rows of ``sram_early`` rest on the macros' typical-only timing
views with the corner derate of the SDC and are estimates.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Path helped
     - Reason
   * - ``sram_early``
     - clock pins of all 17 SRAMs (8 ``fakeram_256x128``,
       8 ``fakeram7_256x32``, 1 ``fakeram7_64x256``), 1,704 data inputs
     - register to SRAM inputs (hold), SRAM read through the bank mux into
       ``x`` and ``y`` (setup)
     - The macro inputs need 50 ps of hold, and 367 of the 1,704 missed it
       at FF with ideal clocks. An early macro clock covers them, and the
       read path gains the same amount.
   * - ``acc_late_g0``
     - 168 ring registers (``SDFHx1``) behind
       ``u_lms.g_lane[0].u_lane.u_gate``
     - product register, 28-bit add into the accumulator ring
     - The accumulate path kept about 17 ps at SS after placement with ideal
       clocks, less than the tree's skew. A late branch widens it. The ring
       feeds itself on the same branch, and its readout into the chain
       register has over 300 ps to give.
   * - ``acc_late_g1``
     - 168 ring registers of lane 1
     - as lane 0
     - as lane 0
   * - ``acc_late_g2``
     - 168 ring registers of lane 2
     - as lane 0
     - as lane 0
   * - ``acc_late_g3``
     - 168 ring registers of lane 3
     - as lane 0
     - as lane 0

The gate of each lane clocks only the ring, so no other register shares its
late branch.

Offsets
-------

.. list-table:: Offsets in ps, planned and as routed
   :header-rows: 1

   * - Group
     - Plan SS
     - ``func`` SS
     - ``shift`` SS
     - Plan FF
     - ``func`` FF
     - ``shift`` FF
     - Largest sink SS / FF
   * - ``sram_early`` (estimate)
     - -50
     - -42.6
     - -42.6
     - -40
     - -40.0
     - -40.0
     - 48.6 / 46.9
   * - ``acc_late_g0``
     - +30
     - +29.5
     - +29.5
     - +7
     - +3.7
     - +3.7
     - 32.6 / 7.2
   * - ``acc_late_g1``
     - +30
     - +34.9
     - +34.9
     - +7
     - +3.7
     - +3.7
     - 39.0 / 8.4
   * - ``acc_late_g2``
     - +30
     - +36.2
     - +36.2
     - +7
     - +5.4
     - +5.4
     - 42.1 / 12.2
   * - ``acc_late_g3``
     - +30
     - +34.7
     - +34.7
     - +7
     - +4.9
     - +4.9
     - 38.2 / 8.7

The reference is 256.4 ps at SS and 176.1 ps at FF. Every group lies within
15 ps of its plan, and no single sink is more than 48.6 ps off the
reference. The lane offsets at FF come out at about half their plan.

Setup gained at SS
------------------

We split the paths around each group by where they start and end, and take
the worst setup slack of each kind. The column "offset out" is the
same slack with the group's as-routed offset taken off its sinks. A path
into the group loses the offset from its capture clock, a path out of the
group gets it back on its launch clock, and a path inside the group keeps its
slack. This leaves out the branch's own derate (5% of the offset) and slew
changes, so the figure is good to about 2 ps.

.. list-table:: Worst setup slack in ``func`` at SS, ps
   :header-rows: 1

   * - Group
     - Paths
     - As routed
     - Offset out
     - Worst path
   * - ``sram_early`` (estimate)
     - SRAM read, gains
     - +167.0
     - +124.4
     - ``u_loopback.g_bank[3]`` ``rd_out[13]`` to ``u_loopback.fresh``
   * - ``sram_early`` (estimate)
     - into the SRAMs, costs
     - +188.8
     - +231.5
     - ``u_capture.g_channel[1].g_bank[0].u_bank.wdata[41]`` to
       ``g_bank[2]`` ``wd_in[41]``
   * - ``acc_late_g0``
     - product into the ring, gains
     - +80.0
     - +50.5
     - ``product[1]`` to ``gradients[163]``
   * - ``acc_late_g0``
     - ring head through the adder
     - +70.8
     - +70.8
     - ``gradients[0]`` to ``gradients[163]``
   * - ``acc_late_g0``
     - ring into the chain register, costs
     - +343.8
     - +373.4
     - ``gradients[8]`` to ``u_chain.addend[7]``
   * - ``acc_late_g1``
     - product into the ring
     - +50.1
     - +15.2
     - ``product[2]`` to ``gradients[331]``
   * - ``acc_late_g1``
     - ring head through the adder
     - +47.8
     - +47.8
     - ``gradients[170]`` to ``gradients[331]``
   * - ``acc_late_g1``
     - ring into the chain register
     - +358.5
     - +393.4
     - ``gradients[176]`` to ``u_chain.addend[7]``
   * - ``acc_late_g2``
     - product into the ring
     - +26.1
     - -10.1
     - ``product[0]`` to ``gradients[499]``
   * - ``acc_late_g2``
     - ring head through the adder
     - +43.3
     - +43.3
     - ``gradients[339]`` to ``gradients[499]``
   * - ``acc_late_g2``
     - ring into the chain register
     - +339.8
     - +376.0
     - ``gradients[344]`` to ``u_chain.addend[7]``
   * - ``acc_late_g3``
     - product into the ring
     - +64.7
     - +30.0
     - ``product[1]`` to ``gradients[671]``
   * - ``acc_late_g3``
     - ring head through the adder
     - +64.5
     - +64.5
     - ``gradients[505]`` to ``gradients[671]``
   * - ``acc_late_g3``
     - ring into the chain register
     - +387.9
     - +422.6
     - ``gradients[506]`` to ``u_chain.addend[1]``

The ring registers carry the names ``gradients[*]`` in the netlist, and the
product registers are ``u_lms.g_lane[N].u_lane.product[*]``. Lane 2 needs
its offset, because without it the product path would miss setup by
10.1 ps. In lanes 0 and 1 the tighter accumulate path starts at the ring
head, which the offset does not move. In ``shift`` (10 ns tester clock)
every one of these paths keeps more than 5.9 ns at SS.

Hold cost at FF
---------------

The offsets are small at FF, so the hold they cost is small too.

.. list-table:: Worst hold slack in ``func`` at FF, ps
   :header-rows: 1

   * - Group
     - Into the group, as routed / offset out
     - Inside the group
     - Out of the group, as routed / offset out
   * - ``sram_early`` (estimate)
     - +8.3 / -31.7 (gains)
     - no path
     - +82.3 / +122.3 (costs)
   * - ``acc_late_g0``
     - +10.5 / +14.2 (costs)
     - +15.7
     - +16.0 / +12.3 (gains)
   * - ``acc_late_g1``
     - +13.0 / +16.7
     - +18.3
     - +14.4 / +10.8
   * - ``acc_late_g2``
     - +10.8 / +16.2
     - +16.0
     - +13.0 / +7.6
   * - ``acc_late_g3``
     - +11.5 / +16.4
     - +15.7
     - +20.1 / +15.2

The same slacks come out in ``shift``. The worst hold path into every ring
ends at a scan input (``SI``), from a product register or from another
lane's ring. Without the early clock the SRAM inputs would miss hold by
31.7 ps, and no group is below +8 ps with it.

Hold buffers are the cells named ``hold<N>`` by hold repair. The table counts
those in the fan-in of the group's data pins, those of them whose every
endpoint is a data pin of the group, those in the fan-out of the group's
outputs, and those on paths from the group back into itself.

.. list-table:: Hold buffers around each group, ``func`` at FF (cells, um2)
   :header-rows: 1

   * - Group
     - Data pins
     - Fan-in
     - Only to the group
     - Fan-out
     - Inside
   * - ``sram_early``
     - 1,704
     - 465, 33.90
     - 330, 24.06
     - 36, 2.62
     - 0
   * - ``acc_late_g0``
     - 504
     - 39, 2.84
     - 38, 2.77
     - 64, 4.67
     - 0
   * - ``acc_late_g1``
     - 504
     - 62, 4.52
     - 61, 4.45
     - 83, 6.05
     - 0
   * - ``acc_late_g2``
     - 504
     - 91, 6.63
     - 89, 6.49
     - 79, 5.76
     - 1, 0.07
   * - ``acc_late_g3``
     - 504
     - 20, 1.46
     - 20, 1.46
     - 45, 3.28
     - 0

In ``shift`` the fan-in of each ring holds 5 more buffers, and the other
columns are the same. The early clock does not keep the macro inputs free of
hold buffers. The 330 buffers that reach nothing but SRAM inputs take
24.06 um2, 7% of all hold-buffer area. Hold repair works to a margin of
15 ps after the tree and after routing and 12 ps in the ECO, which is more
than the +8.3 ps the early clock leaves on those inputs.

Figures around the schedule
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - skew among unscheduled ``core_clk`` and ``cfg_clk`` sinks (3,765)
     - 66.1 ps
     - 75.7 ps
     - 80 ps
   * - skew among ``mon_clk`` sinks (255)
     - 7.1 ps
     - 7.6 ps
     - 80 ps
   * - largest insertion delay, scheduled sinks included
     - 323.2 ps (ring of lane 2)
     - 235.3 ps
     - 350 ps
   * - largest single offset (``u_loopback.g_bank[5]`` SRAM, estimate)
     - -48.6 ps
     - -46.9 ps
     - 100 ps
   * - hold buffers, share of standard-cell area
     - 5.39% (4,766 cells, 347.4 of 6,444.0 um2)
     -
     - 10%

The figures are the same in ``func`` and ``shift``. The tree uses SLVT
buffers (BUFx16f at the root and trunk, BUFx12 and BUFx16f below). RVT and
LVT trees came out at a mean of 384 ps and 289 ps at SS, which leaves no room
under 350 ps for a late group (figures from the tree trials, not rerun on
this database).
