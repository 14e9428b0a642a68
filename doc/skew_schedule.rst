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

Every figure below comes from ``make skew-report`` in clean build 4 (make
signoff on a clean checkout, commit d8b1e6c), on its ECO database
(``eco_final``), one session for each mode and corner, with the SS and FF
parasitics extracted for that database. Rows of ``sram_early`` rest on the
macros' typical-only timing views with the corner derate of the SDC and are
estimates. The reasons in the group table give the figures that led to each
group when the schedule was planned, and these were not measured again.

Release 1.1, the chain input ECO, keeps the tree's cells, places and sinks
as they are (sign-off's frozen check). Its rerouting and the rebuilt release
1.0 database move the as-built offsets by under 1 ps: ``sram_early`` -47.0 ps
at SS and -41.5 ps at FF, the accumulator groups +24.3 to +33.7 ps at SS and
+2.5 to +6.3 ps at FF, the largest single sink 49.8 ps, and the reference
259.0 ps at SS and 174.9 ps at FF (``make skew-report`` in the release 1.1
run). The tables below keep the figures of clean build 4.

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
     - 168 ring registers of lane 1, two of them SLVT
     - as lane 0
     - as lane 0
   * - ``acc_late_g2``
     - 168 ring registers of lane 2, one of them SLVT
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
     - -46.5
     - -46.5
     - -40
     - -41.1
     - -41.1
     - 49.2 / 45.1
   * - ``acc_late_g0``
     - +30
     - +25.0
     - +25.0
     - +7
     - +3.1
     - +3.1
     - 28.7 / 7.3
   * - ``acc_late_g1``
     - +30
     - +32.2
     - +32.2
     - +7
     - +4.4
     - +4.4
     - 37.0 / 9.6
   * - ``acc_late_g2``
     - +30
     - +34.2
     - +34.2
     - +7
     - +6.8
     - +6.8
     - 38.6 / 11.6
   * - ``acc_late_g3``
     - +30
     - +34.4
     - +34.4
     - +7
     - +6.4
     - +6.4
     - 38.7 / 10.9

The reference is 258.3 ps at SS and 174.3 ps at FF. Every group lies within
5 ps of its plan (the limit is 15 ps), and no single sink is more than
49.2 ps off the reference. Lane 0 comes out 5 ps short of its plan at SS and
the other lanes up to 4.4 ps over it. At FF the lane offsets are 3.1 to
6.8 ps against the 7 ps planned.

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
     - +168.7
     - +122.2
     - ``u_loopback.g_bank[3]`` ``rd_out[13]`` to ``u_loopback.fresh``
   * - ``sram_early`` (estimate)
     - into the SRAMs, costs
     - +264.9
     - +311.4
     - ``u_capture.g_channel[0].g_bank[0].u_bank.wdata[94]`` to
       ``g_bank[2]`` ``wd_in[94]``
   * - ``acc_late_g0``
     - product into the ring, gains
     - +66.3
     - +41.3
     - ``product[0]`` to ``gradients[163]``
   * - ``acc_late_g0``
     - ring head through the adder
     - +72.8
     - +72.8
     - ``gradients[0]`` to ``gradients[163]``
   * - ``acc_late_g0``
     - ring into the chain register, costs
     - +330.2
     - +355.2
     - ``gradients[12]`` to ``u_chain.addend[11]``
   * - ``acc_late_g1``
     - product into the ring
     - +42.1
     - +9.8
     - ``product[0]`` to ``gradients[331]``
   * - ``acc_late_g1``
     - ring head through the adder
     - +48.9
     - +48.9
     - ``gradients[169]`` to ``gradients[331]``
   * - ``acc_late_g1``
     - ring into the chain register
     - +347.4
     - +379.6
     - ``gradients[180]`` to ``u_chain.addend[11]``
   * - ``acc_late_g2``
     - product into the ring
     - +43.9
     - +9.7
     - ``product[2]`` to ``gradients[499]``
   * - ``acc_late_g2``
     - ring head through the adder
     - +31.4
     - +31.4
     - ``gradients[338]`` to ``gradients[499]``
   * - ``acc_late_g2``
     - ring into the chain register
     - +354.2
     - +388.4
     - ``gradients[337]`` to ``u_chain.addend[0]``
   * - ``acc_late_g3``
     - product into the ring
     - +47.7
     - +13.3
     - ``product[0]`` to ``gradients[671]``
   * - ``acc_late_g3``
     - ring head through the adder
     - +88.1
     - +88.1
     - ``gradients[505]`` to ``gradients[671]``
   * - ``acc_late_g3``
     - ring into the chain register
     - +394.6
     - +429.0
     - ``gradients[516]`` to ``u_chain.addend[11]``

The ring registers carry the names ``gradients[*]`` in the netlist, and the
product registers are ``u_lms.g_lane[N].u_lane.product[*]``. Without its
offset no lane would miss setup, but the product path of lanes 1 and 2 would
keep less than 10 ps and that of lane 3 about 13 ps. With the offsets the
product path keeps at least +42.1 ps in every lane. In lane 2 the tighter
accumulate path starts at the ring head (+31.4 ps), which the offset does not
move. In ``shift`` (10 ns tester clock) every one of these paths keeps more
than 5.8 ns at SS.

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
     - +12.9 / -28.2 (gains)
     - no path
     - +88.7 / +129.7 (costs)
   * - ``acc_late_g0``
     - +13.9 / +17.0 (costs)
     - +16.4
     - +14.2 / +11.2 (gains)
   * - ``acc_late_g1``
     - +12.4 / +16.8
     - +17.1
     - +14.3 / +9.9
   * - ``acc_late_g2``
     - +14.3 / +21.1
     - +16.4
     - +14.3 / +7.4
   * - ``acc_late_g3``
     - +16.4 / +22.7
     - +16.3
     - +15.4 / +9.0

The same slacks come out in ``shift``. The worst hold path into every ring
ends at a scan input (``SI``). It starts at a product register in lanes 1
and 3, at the ring of lane 1 in lane 2, and at the chain word index
(``u_chain.in_index[0]``) in lane 0. Without the early clock the SRAM inputs
would miss hold by 28.2 ps, and with it no group is below +12 ps.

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
     - 301, 21.94
     - 231, 16.84
     - 0
     - 0
   * - ``acc_late_g0``
     - 504
     - 48, 3.50
     - 48, 3.50
     - 21, 1.53
     - 0
   * - ``acc_late_g1``
     - 504
     - 55, 4.01
     - 52, 3.79
     - 67, 4.88
     - 0
   * - ``acc_late_g2``
     - 504
     - 95, 6.93
     - 92, 6.71
     - 55, 4.01
     - 4, 0.29
   * - ``acc_late_g3``
     - 504
     - 42, 3.06
     - 42, 3.06
     - 21, 1.53
     - 1, 0.07

In ``shift`` the fan-in of each ring holds 3 more buffers (0.22 um2), and
the other columns are the same. The early clock does not keep the macro
inputs free of hold buffers. The 231 buffers that reach nothing but SRAM
inputs take 16.84 um2, 6.7% of all hold-buffer area. Hold repair works to a
margin of 15 ps after the tree and after routing and 12 ps in the ECO, so it
buffers every macro input that the early clock alone leaves below that
margin. The worst of those inputs ends at +12.9 ps. No hold buffer sits
behind the SRAM outputs.

Figures around the schedule
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - skew among unscheduled ``core_clk`` and ``cfg_clk`` sinks (3,765)
     - 51.9 ps
     - 52.1 ps
     - 80 ps
   * - skew among ``mon_clk`` sinks (255)
     - 4.5 ps
     - 4.7 ps
     - 80 ps
   * - largest insertion delay, scheduled sinks included
     - 321.4 ps (ring of lane 3)
     - 217.9 ps (``u_capture.window[99]``)
     - 350 ps
   * - largest single offset (SRAM, estimate)
     - -49.2 ps (``u_capture.g_channel[0].g_bank[1]``)
     - -45.1 ps (``u_loopback.g_bank[6]``)
     - 100 ps
   * - hold buffers, share of standard-cell area
     - 3.96% (3,440 cells, 250.8 of 6,334.7 um2)
     -
     - 10% (633.5 um2)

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
