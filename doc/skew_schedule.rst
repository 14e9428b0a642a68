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

Every figure below comes from ``make skew-report`` in release 1.1's release
run on its mended layout (``make signoff SIGNOFF_FLAGS=--release`` at
9ca5018, in a clean clone of c1df226 whose release 1.0 ECO and later stages
ran again at f44b022), on its database after the chain input ECO
(``chain_final``), one session for each mode and corner, with the
SS and FF parasitics extracted for that database. Rows of ``sram_early``
rest on the macros' typical-only timing views with the corner derate of the
SDC and are estimates. The reasons in the group table give the figures that
led to each group when the schedule was planned, and these were not measured
again. The chain input ECO keeps the tree's cells, places and sinks as they
are (sign-off's frozen check).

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
     - 168 ring registers of lane 1, two of them SLVT and one ``SDFHx2``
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

Every sink of a group must lie within 15 ps of the group's plan, so the
table gives the earliest and the latest sink beside the mean. ``shift``
reads the same as ``func`` at both corners.

.. list-table:: Offsets in ps, planned and as routed (``func`` and ``shift``)
   :header-rows: 1

   * - Group
     - Plan SS
     - Mean SS
     - Earliest, latest SS
     - Plan FF
     - Mean FF
     - Earliest, latest FF
   * - ``sram_early`` (estimate)
     - -50
     - -48.5
     - -51.5, -46.1
     - -40
     - -46.1
     - -49.9, -42.6
   * - ``acc_late_g0``
     - +30
     - +35.1
     - +31.3, +39.8
     - +7
     - +7.7
     - +3.4, +12.7
   * - ``acc_late_g1``
     - +30
     - +31.1
     - +27.8, +34.3
     - +7
     - +2.8
     - -1.2, +6.5
   * - ``acc_late_g2``
     - +30
     - +32.3
     - +27.2, +36.3
     - +7
     - +4.4
     - -1.5, +8.8
   * - ``acc_late_g3``
     - +30
     - +33.3
     - +29.2, +37.3
     - +7
     - +4.5
     - -0.2, +8.8

The reference is 255.9 ps at SS and 176.4 ps at FF. Every scheduled sink
lies within 9.8 ps of plan at SS and 9.9 ps at FF (limit 15 ps): the
accumulator groups within 9.8 and 8.5 ps, the SRAMs within 3.9 and 9.9 ps.
The tree stage sizes the SRAM branch and its drivers on the placement
estimate, which put all 17 macros within 9 ps of each other. Routed, the
coefficient SRAM ``u_coef.u_sets.u_macro``, alone in the north-west corner
on a channel driver of its own, came 15.5 ps ahead of plan at SS and
15.3 ps at FF, and six macros 10 to 12.7 ps ahead at FF. Release 1.0's ECO
therefore reads every macro on the routed parasitics and swaps the
threshold of the buffers that drive a macro more than 9 ps ahead alone: the
coefficient SRAM's channel driver to RVT, and the taps of six capture and
loopback macros to LVT (7 cells, none moved and no net routed again).

Setup gained at SS
------------------

The paths around each group are split by where they start and end, and the
table takes the worst setup slack of each kind. The column "offset out" is the same
slack with the group's as-routed mean offset taken off its sinks. A path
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
     - +147.9
     - +99.4
     - ``u_loopback.g_bank[4]`` ``rd_out[25]`` to ``u_loopback.fresh``
   * - ``sram_early`` (estimate)
     - into the SRAMs, costs
     - +266.8
     - +315.3
     - ``u_capture.g_channel[1].g_bank[0].u_bank.wdata[30]`` to
       ``g_bank[2]`` ``wd_in[30]``
   * - ``acc_late_g0``
     - product into the ring, gains
     - +32.7
     - -2.5
     - ``product[0]`` to ``gradients[167]``
   * - ``acc_late_g0``
     - ring head through the adder
     - +47.0
     - +47.0
     - ``gradients[0]`` to ``gradients[167]``
   * - ``acc_late_g0``
     - ring into the chain register, costs
     - +376.2
     - +411.3
     - ``gradients[7]`` to ``u_chain.addend[6]``
   * - ``acc_late_g1``
     - product into the ring
     - +18.5
     - -12.5
     - ``product[0]`` to ``gradients[335]``
   * - ``acc_late_g1``
     - ring head through the adder
     - +49.3
     - +49.3
     - ``gradients[170]`` to ``gradients[335]``
   * - ``acc_late_g1``
     - ring out (to ``scan_out[1]``)
     - +278.4
     - +309.5
     - ``gradients[304]`` to ``scan_out[1]``
   * - ``acc_late_g2``
     - product into the ring
     - +47.7
     - +15.4
     - ``product[0]`` to ``gradients[499]``
   * - ``acc_late_g2``
     - ring head through the adder
     - +54.3
     - +54.3
     - ``gradients[336]`` to ``gradients[499]``
   * - ``acc_late_g2``
     - ring into the chain register
     - +392.4
     - +424.7
     - ``gradients[340]`` to ``u_chain.addend[3]``
   * - ``acc_late_g3``
     - product into the ring
     - +38.1
     - +4.7
     - ``product[0]`` to ``gradients[667]``
   * - ``acc_late_g3``
     - ring head through the adder
     - +56.9
     - +56.9
     - ``gradients[504]`` to ``gradients[667]``
   * - ``acc_late_g3``
     - ring into the chain register
     - +411.8
     - +445.1
     - ``gradients[520]`` to ``u_chain.addend[15]``

The ring registers carry the names ``gradients[*]`` in the netlist, and the
product registers are ``u_lms.g_lane[N].u_lane.product[*]``. Without its
offset the product path of lanes 0 and 1 would miss setup (-2.5 and
-12.5 ps), and that of lane 3 would keep under 5 ps. With the offsets it
keeps at least +18.5 ps in every lane. In ``shift`` (10 ns tester clock)
every one of these paths keeps more than 5.8 ns at SS.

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
     - +13.4 / -32.6 (gains)
     - no path
     - +71.9 / +117.9 (costs)
   * - ``acc_late_g0``
     - +12.3 / +20.0 (costs)
     - +15.7
     - +17.0 / +9.3 (gains)
   * - ``acc_late_g1``
     - +12.1 / +14.9
     - +16.4
     - +13.6 / +10.8
   * - ``acc_late_g2``
     - +12.5 / +16.8
     - +17.8
     - +15.3 / +11.0
   * - ``acc_late_g3``
     - +10.9 / +15.4
     - +16.4
     - +13.9 / +9.4

The worst hold path into lanes 0, 1 and 3 ends at a scan input (``SI``), and
into lane 2 at a ring register's data input from its product register.
Without the early clock the SRAM inputs would miss hold by 32.6 ps, and with
it no group is below +10.9 ps.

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
     - 134, 9.77
     - 94, 6.85
     - 16, 1.17
     - 0
   * - ``acc_late_g0``
     - 504
     - 71, 5.18
     - 71, 5.18
     - 32, 2.33
     - 0
   * - ``acc_late_g1``
     - 504
     - 61, 4.45
     - 59, 4.30
     - 74, 5.39
     - 0
   * - ``acc_late_g2``
     - 504
     - 100, 7.29
     - 95, 6.93
     - 61, 4.45
     - 0
   * - ``acc_late_g3``
     - 504
     - 74, 5.39
     - 69, 5.03
     - 34, 2.48
     - 7, 0.51

The 94 buffers that reach nothing but SRAM inputs take 6.85 um2, 2.7% of all
hold-buffer area. Hold repair works to a margin of 15 ps after the tree and
after routing and 12 ps in the ECO, so it buffers every macro input that the
early clock alone leaves below that margin.

Figures around the schedule
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - skew among unscheduled ``core_clk`` and ``cfg_clk`` sinks (3,765)
     - 61.6 ps
     - 60.6 ps
     - 80 ps
   * - skew among ``mon_clk`` sinks (255)
     - 6.0 ps
     - 6.3 ps
     - 80 ps
   * - largest insertion delay, scheduled sinks included
     - 319.0 ps (``gradients[109]``)
     - 228.3 ps (``u_coef.clamped[16]``)
     - 350 ps
   * - largest single offset (SRAM, estimate)
     - -51.5 ps (``u_capture.g_channel[1].g_bank[1]``)
     - -49.9 ps (``u_loopback.g_bank[6]``)
     - 100 ps
   * - hold buffers, share of standard-cell area
     - 4.03% (3,524 cells, 256.9 of 6,374.3 um2)
     -
     - 10% (637.4 um2)

The figures are the same in ``func`` and ``shift``. The tree uses SLVT
buffers (BUFx16f at the root and trunk, BUFx12 and BUFx16f below). RVT and
LVT trees came out at a mean of 384 ps and 289 ps at SS, which leaves no room
under 350 ps for a late group (figures from the tree trials, not rerun on
this database).

150 GS/s grade
--------------

The grade keeps release 1.1's schedule, ``flow/skew_schedule.csv`` as it
stands, on its own tree: no path through an SRAM or an accumulator ring was
under +10 ps at its placement (specification, section "Timing plan of the
grade"). The figures below come from ``scripts/check_clocks.tcl`` in the
grade's recorded run (``make GRADE=150 signoff``, commit dbe06ee, on its
``eco_final`` database), one session for each mode and corner; ``func`` and
``shift`` read the same. Rows of ``sram_early`` are estimates, as above.

.. list-table::
   :header-rows: 1

   * - Group
     - Planned SS
     - As routed SS
     - Largest sink SS
     - Planned FF
     - As routed FF
     - Largest sink FF
   * - ``sram_early``
     - -50.0 ps
     - -42.6 ps
     - 61.6 ps
     - -40.0 ps
     - -34.9 ps
     - 48.5 ps
   * - ``acc_late_g0``
     - +30.0 ps
     - +27.5 ps
     - 29.9 ps
     - +7.0 ps
     - +6.9 ps
     - 9.6 ps
   * - ``acc_late_g1``
     - +30.0 ps
     - +33.3 ps
     - 37.1 ps
     - +7.0 ps
     - +6.9 ps
     - 11.1 ps
   * - ``acc_late_g2``
     - +30.0 ps
     - +33.1 ps
     - 36.1 ps
     - +7.0 ps
     - +7.4 ps
     - 11.0 ps
   * - ``acc_late_g3``
     - +30.0 ps
     - +34.9 ps
     - 37.7 ps
     - +7.0 ps
     - +8.3 ps
     - 11.4 ps

Every group lies within 7.4 ps of its plan at SS and 5.1 ps at FF (limit
15 ps), and no sink is more than 61.6 ps off the reference (limit 100 ps).

.. list-table::
   :header-rows: 1

   * - Figure, grade 150
     - SS
     - FF
     - Limit
   * - skew among unscheduled ``core_clk`` and ``cfg_clk`` sinks (3,765)
     - 61.3 ps
     - 37.5 ps
     - 80 ps
   * - skew among ``mon_clk`` sinks (255)
     - 5.3 ps
     - 5.4 ps
     - 80 ps
   * - largest insertion delay, scheduled sinks included
     - 319.9 ps (``gradients[588]``)
     - 208.2 ps (``u_coef.staging[220]``)
     - 350 ps
   * - hold buffers, share of standard-cell area
     - 3.82% (3,437 cells, 250.6 of 6,551.0 um2)
     -
     - 10% (655.1 um2)

The hold cost of the offsets at FF is inside these buffers; hold at FF ends
at +11.4 ps (sign-off, the recorded run).

Release 1.3
-----------

Release 1.3 keeps release 1.1's schedule, ``flow/skew_schedule.csv`` as it
stands, on its own tree (LVT leaf buffers; specification, section "Power
recovery (release 1.3)"). The tree stage places the groups' delay cells for
the new cells at SS and FF, as it always does, and the variant's ECO leaves
the scheduled branches alone: its SLVT swaps and leaf moves stop at any
branch that holds a scheduled sink. The figures below come from
``scripts/check_clocks.tcl`` and the skew report in release 1.3's recorded
run (``make RELEASE=1.3 signoff``, commit 6e6b9dc, on its ``eco_final``
database), one session for each mode and corner; ``func`` and ``shift`` read
the same. Rows of ``sram_early`` are estimates, as above.

.. list-table::
   :header-rows: 1

   * - Group
     - Planned SS
     - As routed SS
     - Largest sink SS
     - Planned FF
     - As routed FF
     - Largest sink FF
   * - ``sram_early``
     - -50.0 ps
     - -47.1 ps
     - 56.3 ps
     - -40.0 ps
     - -33.9 ps
     - 38.7 ps
   * - ``acc_late_g0``
     - +30.0 ps
     - +25.4 ps
     - 28.6 ps
     - +7.0 ps
     - +6.9 ps
     - 10.4 ps
   * - ``acc_late_g1``
     - +30.0 ps
     - +29.5 ps
     - 32.9 ps
     - +7.0 ps
     - +6.4 ps
     - 10.1 ps
   * - ``acc_late_g2``
     - +30.0 ps
     - +19.7 ps
     - 22.8 ps
     - +7.0 ps
     - +3.7 ps
     - 7.4 ps
   * - ``acc_late_g3``
     - +30.0 ps
     - +18.5 ps
     - 22.7 ps
     - +7.0 ps
     - +3.1 ps
     - 7.8 ps

Every group lies within 11.5 ps of its plan at SS and 6.1 ps at FF (limit
15 ps), and no sink is more than 56.3 ps off the reference (limit 100 ps).
Lanes 2 and 3 come out 10 to 12 ps short of their +30 ps at SS. They read
22.0 and 20.6 ps already on build C's routed database before any ECO (the
same routed database as this run's): the tree stage tunes the delay cells
on placement parasitics, and routing moved these branches against the
reference, the mean of the unscheduled ``core_clk`` sinks (285.8 ps here).
Each group still gains what its accumulate path needs: in the skew report,
lane 1, the least, keeps +35.5 ps into its registers as built against
+6.0 ps with its offset taken out.

.. list-table::
   :header-rows: 1

   * - Figure, release 1.3
     - SS
     - FF
     - Limit
   * - skew among unscheduled ``core_clk`` and ``cfg_clk`` sinks (3,765)
     - 72.1 ps
     - 66.4 ps
     - 80 ps
   * - skew among ``mon_clk`` sinks (255)
     - 5.9 ps
     - 5.7 ps
     - 80 ps
   * - largest insertion delay, scheduled sinks included
     - 344.2 ps (``gradients[305]``)
     - 234.9 ps (``u_capture.window[20]``)
     - 350 ps
   * - hold buffers, share of standard-cell area
     - 3.44% (2,934 cells, 213.9 of 6,217.7 um2)
     -
     - 10% (621.8 um2)

The hold cost of the offsets at FF is inside these buffers; hold at FF ends
at +8.0 ps (sign-off, the recorded run), 2.0 ps short of the +10 ps aim.
