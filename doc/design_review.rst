Design review of amxeq_slice
============================

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it step by step, recomputed its
budgets and reported only faults they could show with a failing case. Every
finding below was fixed in the plan, and the specification and the interface
specification carry the fixes.

The last column names the testbench run (``+test=NAME``) or the flow check
that checks each fix. Results are kept with the runs, not here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Row ``n`` lands in ``x`` and its ten MACs read ``x`` over the next
       eleven edges. For row ``n+1`` to start ten cycles later it must land
       while MAC 10 still reads ``x``, so either MAC 10 uses a sample of the
       next window or a row takes 11 cycles (22,528 a block).
     - serious
     - Each lane's error and sample are registered one cycle ahead of its
       MAC, and a row takes exactly 10 cycles.
     - ``+test=workload``: gradients against the model over a full block,
       and ``BLOCK_CYCLES`` of 2,048 x ``2*TAPS`` plus fill
   * - 2
     - If each slice ends loopback when its own samples are in, slices finish
       accumulating thousands of cycles apart. A chain started by one of them
       adds only 76% of the gradient of a slice still at window 1,550. Set
       loads through 32 separate AXI ports switch sets in different frames.
     - serious
     - Capture start, loopback end and set-load application happen at
       programmed window counts. A chain word that arrives early passes
       unchanged and sets ``EARLY_CHAIN``.
     - ``+test=chain``: capture and accumulate start in the cycle of their
       counts, and an early word. A chain that starts ``BLOCK_CYCLES``
       after the accumulate-start window is added whole, and one a cycle
       earlier passes word 0 and sets ``EARLY_CHAIN``. ``+test=coef``: a
       load at ``LOAD_COUNT``
   * - 3
     - At 16 bits a coefficient, a set needs 320 bits, which is two rows and
       only 32 sets. The macro has no write mask, so a 32-bit AXI write put
       straight on its write data clears the other 224 bits of the row.
     - serious
     - A set is ``4*TAPS`` fields of 10 bits in one row, and a load clears
       the lower 6 working bits. An AXI write to a set is a read-merge-write
       of the row.
     - ``+test=regs``: single words with partial ``wstrb``, read back, then
       the loaded set through the FIR against the model
   * - 4
     - A cfg reset in idle leaves ``CAPTURE_START`` at its old value, because
       the register file's gate opens only on a write and AXI is held off
       during reset. In a four-state simulation such registers stay unknown.
     - serious
     - Every clock gate's enable is ORed with its domain's synchronized
       reset, and the minimum reset length counts the gate latch.
     - four-state Icarus run. ``+test=regs``: every default read in the
       first access after reset. ``+test=rst_core``, ``+test=rst_cfg``,
       ``+test=rst_mon``, ``+test=rst_min_req``
   * - 5
     - With request and acknowledge both at 1, a cfg reset alone clears the
       request toggle, and the core serves a request made of default
       registers. A core reset alone clears the acknowledge, and the core
       serves the last request again.
     - serious
     - Both ends of the handshake are held clear while either domain is in
       reset. The AXI ready outputs stay 0 while cfg or core is in reset.
     - ``+test=rst_cfg``, ``+test=rst_core``: reset in mid-request, then
       an access in the first cycle after. ``+test=rst_min_req``: 40 ns
       resets in every cycle of a request. ``+test=rst_cfg``: reads and
       ``STEP``, ``START`` and set writes that a master reset withdraws
       under the readies take no effect
   * - 6
     - With both FIFO pointers at 3, a mon reset alone clears only the write
       pointer. The read side then sees (0 - 3) mod 16 = 13 words and
       replays stale samples.
     - serious
     - A core or mon reset flushes both sides of the FIFO, and each side
       stays held until the other has left reset.
     - ``+test=rst_mon``: reset in mid-stream. ``+test=rst_min_fifo``: 40 ns
       resets in every cycle of a FIFO transfer
   * - 7
     - A core reset that ends between lane-total words 11 and 12 makes word
       12 index 0. The offset of 8 stays, and all later totals are added to
       the wrong coefficients.
     - serious
     - The word index restarts after any cycle without valid, and after a
       reset words are ignored until valid has been low for a cycle. The
       integration notes state that a slice reset alone is out of step with
       the lane.
     - ``+test=rst_core``: reset during a lane-total sequence, then a full
       sequence
   * - 8
     - 8,191 distinct samples and one repeated sample bring the count to
       8,192 while one byte was never written. The LMS then uses a stale or
       unknown byte.
     - serious
     - Capture writes 0x80 into each loopback byte of its row, samples are
       clipped to -127, and only a write that finds 0x80 is counted.
     - ``+test=workload``: repeated and held-back words, the count and
       ``COMPLETE``
   * - 9
     - An offset of 100 ps built from buffers at SS is about 55 ps at FF,
       which is 45 ps away from a single planned value where 15 ps is
       allowed.
     - serious
     - Each offset is planned at SS and at FF from the same cells and
       checked against the value of its corner. FF hold uses the FF value.
     - own skew script on the routed design at SS and FF
   * - 10
     - A mean insertion of about 300 ps plus a late branch of 100 ps gives
       400 ps against the limit of 350 ps.
     - serious
     - The limit holds for every sink, scheduled ones included. The tree is
       designed to a mean of about 250 ps at SS, and a late offset takes only
       what fits.
     - own skew script over every sink at SS and FF
   * - 11
     - 71 mW of macros draw 101 mA at 0.7 V but 113 mA at 0.63 V, where the
       limit is 18.9 mV instead of 21 mV. A grid sized for 3% at TT reads
       about 3.4% at SS.
     - serious
     - The drop is checked at SS and FF against 3% of each corner's supply,
       with the stated macro power.
     - ``signoff`` ir at SS and at FF, one run a corner
   * - 12
     - Accumulation lasts about 2,900 ``mon_clk`` cycles. If nothing reads
       the FIFO then, it fills, sets the overflow flag in each block and
       hands 8 samples of the old coefficients to the next block.
     - minor
     - Outside the loopback phase the core side drains the FIFO and counts
       the words in ``DROP_COUNT``.
     - ``+test=twoblocks``: a continuous stream over two blocks
   * - 13
     - The platform's SRAM models write the new data ORed with the old word,
       so a row written again reads back wrong in the second block. The
       64x256 has a black box only.
     - minor
     - Each ``sram_*`` wrapper has a model of ours that overwrites, named as
       the macro's model in the signoff configuration.
     - ``+test=twoblocks``: two blocks with different data
   * - 14
     - If each slice saturates the chain, 17 slices at +133.7 M followed by
       15 at -133.7 M clip at 2^31 - 1 on the way and end at 142 M instead
       of 267 M. The total then depends on slice order.
     - minor
     - Each slice adds its accumulator shifted right by one. 32 such words
       fit 32 bits, and ``STEP`` absorbs the factor of 2.
     - ``+test=chain``: extreme accumulators and chain inputs
   * - 15
     - The FIFO-full flag is read on ``cfg_clk`` and the core reset state is
       needed on ``mon_clk``, but neither passes through the FIFO.
     - minor
     - Such level signals cross through ``sync_2ff`` under the same maximum
       delay, and the specification lists every crossing.
     - ``signoff`` crossings
   * - 16
     - The data pins of the 64x256 span 31.8 um and all its signal pins
       46.6 um, not the 25 um that the floorplan allowed for.
     - minor
     - Escape room is kept along the whole pin edge.
     - global route of the first floorplan without overflow at that macro.
       ``signoff`` routing
   * - 17
     - The library's cells are about 1.35 times slower at SS, so the SRAMs'
       218 ps is nearer 295 ps than the 240 ps of a 10% derate. Offsets and
       hold figures move by 30 to 55 ps.
     - minor
     - The SDC derates the SRAM instances by 1.35 late at SS and 0.77 early
       at FF, and the figures stay marked as estimates.
     - ``signoff`` sdc and slack with those derates. The skew schedule's
       SRAM rows

Second reading of the plan
--------------------------

A second reading of the fixed plan found six more cases. Each was fixed in
the plan and, where it shows at the ports, in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - The reset synchronizers of two slices can release one cycle apart. A
       window in that cycle is counted by one slice and not by the other, so
       their window counters stay one apart and each programmed event fires
       a cycle apart across the lane.
     - serious
     - The lane holds ``win_valid`` low from the assertion of
       ``core_rst_n`` until 4 core cycles after its release (the interface
       specification, section Resets).
     - ``+test=coef``: windows held back 4 cycles after release, first
       window numbered 0. The spread between slices is a lane property that a
       single-slice testbench cannot show
   * - 19
     - Worked edge by edge with the sample still taken from ``x`` in the MAC
       cycle, row ``n+1`` lands one cycle before MAC 10 of row ``n`` has
       taken its sample. MAC 10 then multiplies a sample of the next window.
     - serious
     - Each lane's sample is selected one cycle earlier into a per-lane
       register aligned with the lane's error.
     - ``+test=workload``: gradients against the model, ``BLOCK_CYCLES``
   * - 20
     - Loopback follows capture, when the window counter has moved on. A
       receiver that stamps samples with the current window number puts
       them outside ``CAPTURE_START`` to ``CAPTURE_START`` + 2,047, and all
       samples are dropped.
     - minor, because the slice logic does not change and the failure shows
       in ``DROP_COUNT`` and ``COMPLETE``
     - During loopback the lane replays the captured windows, and the
       receiver stamps each sample with the number of the matching captured
       window.
     - ``+test=workload``: replayed samples stamped with captured window
       numbers fill all 8,192 bytes
   * - 21
     - A core reset alone during an AXI access that has been accepted and
       passed to the core side clears the core end of the handshake. No
       response ever comes, and the master hangs.
     - serious
     - The cfg side ends such an access with one ``SLVERR``.
     - ``+test=rst_core``: reset in mid-access, then an access in the
       first cycle after
   * - 22
     - A large lane total added to a working coefficient near +32,767 wraps
       it to a large negative value. The set then carries a full-scale sign
       error.
     - serious
     - The update is added at full width and saturated to 16 bits.
     - ``+test=coef``: 0x7FF0 plus +0x20 stays 0x7FFF, and the -32,768 end
   * - 23
     - A set load applied in the middle of a lane-total sequence gets the
       rest of the total added on top, and the active copy is reloaded at the
       end from a half-updated set.
     - serious
     - The load wins. The rest of the sequence is ignored, and the active
       copy is not reloaded at its end.
     - ``+test=coef``: a load inside a lane total

Found during design
-------------------

These faults were found by runs after the plan was fixed. The architecture
did not change, so no second plan review was needed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - The MAC multiplied and accumulated in one cycle. After synthesis the
       path was 1,042 ps against 857 ps required at SS, more than a late
       clock of at most 100 ps can cover.
     - serious
     - The product is registered, so the accumulator loop holds only the
       28-bit add and stays one cycle long. A block takes one cycle more.
     - synthesis and placement timing at SS, ``+test=workload`` gradients
   * - 25
     - The loopback byte merge was written as a variable part-select in a
       combinational block. Yosys read it differently from Verilator and
       Icarus, so the mutant check's reference run failed while every
       simulation passed.
     - serious
     - The merge is written as four byte multiplexers.
     - ``signoff`` mutants and gatesim, ``+test=workload``
   * - 26
     - The loopback banks stood abutted in their columns. The lowest read
       pin of each upper macro lies 30 nm above the blockage of the macro
       below, and its wire broke M4 spacing (6 router markers).
     - serious
     - Macros in a column stand 0.96 um apart.
     - ``signoff`` routing
   * - 27
     - One tie-low cell drove 19 constant inputs across the die, with a
       slew of 756 ps against 320 ps.
     - minor
     - Synthesis gives each constant its own tie cell.
     - ``signoff`` electrical

Found during closure
--------------------

These were found on the routed design and its hand-off views. None of them
changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 28
     - ``chain_in_valid -> u_chain.addend`` kept 1.1 ps at SS although the
       port budget leaves about 560 ps inside the slice. The addend
       registers were clocked 57 ps ahead of the reference register of the
       port budgets, and ``chain_in_valid`` entered at the north end of its
       group, 67 um from the word index that it also feeds.
     - serious
     - The tree stage brings early input-port registers up to the mean
       arrival with SLVT delay buffers, and ``chain_in_valid`` takes the
       southern slot of the chain-in pins, next to the index.
     - ``signoff`` setup, ``func`` at SS; port-register table
       (``scripts/port_registers.tcl``)
   * - 29
     - The flow read the chain input path 12 ps better than ``signoff`` on
       the same database (30 ps apart in the ECO session). The SDC had been
       read before any parasitics, so the port budgets' reference register
       was picked on arrivals without wires.
     - serious
     - The routing and ECO stages read the SDC again after each new set of
       parasitics. The flow's final timing runs one session for each mode
       and corner.
     - ``make final-timing`` against ``signoff`` (runs record on flow
       timing)
   * - 30
     - The tree builder hung a register straight on a trunk net, where it
       saw a 132 ps clock edge at TT against the 60 ps limit. The ECO stage
       had to mend it.
     - serious
     - The tree stage gives every such register a leaf buffer. The ECO
       stage stops if it finds one.
     - ``signoff`` clocks at TT; ECO log
   * - 31
     - Skew among unscheduled sinks was 75.7 ps at FF against 80. The
       ``cfg_clk`` delay buffers were RVT and tuned at SS, and ran 34 ps
       ahead of the SLVT tree at FF.
     - minor
     - Balancing buffers are SLVT, and every leaf net more than 20 ps early
       at SS or at FF is brought up to the mean.
     - ``scripts/check_clocks.tcl`` at SS and FF
   * - 32
     - The chain-out pins stood up to 46 um away from the matching chain-in
       pins of the next slice, and every layer is obstructed over the slice,
       so abutted slices could not be joined.
     - serious
     - Each chain-out pin stands at the height and on the layer of its
       chain-in pin.
     - ``scripts/check_floorplan.tcl`` (chain pins face to face)
   * - 33
     - The Liberty views left the SDC's derates out of the port arcs (up to
       31 ps short of flat timing at SS), the FF view carried the latest
       clock-to-output (36.6 ps optimistic for hold at the lane), and the
       cell was marked as a macro, so OpenSTA took the clock-tree arcs off
       twice (up to 150 ps).
     - serious
     - ``flow/views.tcl`` measures every port arc again with the derates,
       writes the earliest clock-to-output into the FF view, and does not
       mark the cell as a macro.
     - ``scripts/check_views.tcl``, ``scripts/lane_compose.tcl``
   * - 34
     - Mutant 21 (``coef_store.v:145``, the set address loaded in every
       cycle) survived every testbench run.
     - minor
     - It is equivalent while ``cfg_clk`` is ``core_clk``/2 on aligned
       edges and every reset lasts at least 4 core cycles, which the 40 ns
       minimum of the interface specification covers.
     - ``formal/mutant21.sby``, proof by k-induction in CI
   * - 35
     - A core reset one core cycle long that falls between two ``cfg_clk``
       edges is seen by the command path but not by the register file,
       which then repeats the last request and corrupts a set write. Found
       while writing the proof above.
     - minor
     - None needed: the interface specification requires resets of at
       least 40 ns (about 44 core cycles).
     - ``formal/mutant21.sby`` with one-step resets fails (negative control)
   * - 36
     - A slice's chain input needs its data 518.3 ps before the next mean
       ``core_clk`` edge at SS, 198.3 ps more than the 320 ps that the
       upstream slice's output budget leaves. ``chain_in_valid`` chooses
       the addend in the cycle that it arrives, through an inverter, an
       AOI211, a NAND2, a buffer and one AOI21 for each of the 27 addend
       registers. The lane pair closes only because the upstream
       clock-to-output is 189.1 ps.
     - serious
     - Release 1.1, a functional ECO on the release 1.0 database
       (``eco/grad_chain.patch``, ``eco/chain_input.tcl``). The addend is
       chosen from registered state, and the registered ``in_valid``
       chooses at the output registers between the sum and the incoming
       word. The ports see the same values in every cycle, given the
       interface's minimum reset.
     - ``formal/chain_eco.sby`` (k-induction; a one-cycle reset fails as
       expected), the testbench's 12 runs on the patched copy,
       ``scripts/lane_compose.tcl`` with ``LANE_SPLIT=1``

Review of the 150 GS/s grade
----------------------------

The plan for a second clock grade (``core_clk`` 853.333 ps, port budgets at
14/15 of the release ones, release 1.1's slot and function) was read against
the requirements and the release records. These four findings are fixed
before the grade is built. Release 1.1 is left as it was.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Sign-off runs the testbench at the first clock's period. At 853.3 ps
       ``+test=workload`` fails on a loopback word outside the loopback
       phase (cycle 62,960), because its fixed loopback gap of 59,500
       windows closes before its 8,269 monitor words have arrived. The
       fixed reset of 44 core cycles is 37.5 ns there, under the 40 ns
       minimum.
     - serious
     - The testbench takes the reset length (40 ns rounded up to whole
       core cycles) and the loopback gap from the clock periods. At
       914.3 ps every run keeps its figures.
     - the 12 runs at 914.3 ps (``ci-function``) and at 853.3 ps
       (``ci-grade``)
   * - G2
     - ``scripts/lane_compose.tcl``, ``constraints/resets.tcl`` and
       ``flow/synth.tcl`` held 914.286 ps and the 320/410/500/365 ps
       budgets as numbers, so a grade's chain would be judged at 320 ps
       instead of 298.7 ps. The ``[[mode]]`` entries sat in the common
       configuration, which a grade configuration cannot override.
     - serious
     - Periods and budgets come from variables with the release values as
       defaults (``clock_period``, ``func_budget``, ``CORE_PERIOD_PS``,
       ``LANE_PERIOD``, ``LANE_BUDGETS``), and the reset bound from
       ``core_clk``. Each configuration names its own modes. The grade's
       SDC is under ``constraints/grade_150``.
     - ``scripts/lane_compose.tcl`` failing at the grade's budgets on a
       view that passes at the release ones (own checks record); release
       1.1's release-bar run
   * - G3
     - The grade must keep release 1.1's pins, but nothing committed held
       them, so no comparison could run on a clean checkout.
     - serious
     - ``tests/cases/release_1_1_pins.csv``, generated from release 1.1's
       LEF by ``scripts/pin_table.py``, and ``scripts/compare_pins.py``.
     - ``compare_pins.py`` in the CI flow checks and in ``make signoff``;
       fails on a pin moved by one track
   * - G4
     - The 16-bit window count allows a loopback of 63,488 windows. At
       853.3 ps the 8,192 monitor samples take 61,440, which leaves 2,048
       (3.3%) for repeats and the receiver's latency, against 6,144
       (10.7%) at 914.3 ps.
     - minor
     - The count stays 16 bits, since it is port behaviour. The limit is
       given in the specification and the integration notes.
     - ``+test=workload`` at 853.3 ps sends the largest stream that fits
       (8,472 words, 280 of them repeats) and reaches ``COMPLETE``; both
       ``+test=twoblocks`` runs send 4 and 3 words more, which are dropped
       and counted in ``DROP_COUNT``
   * - G5
     - The testbench fixes the window latency at 6 cycles and the chain
       latency at 2, so a stage cannot be added. The FIR products, at
       -20.9 ps placed in release 1.1, were expected near -80 ps at
       853.3 ps, and skew cannot lend across the adder levels.
     - serious
     - Planned from the grade's placements. The products read -118.3 ps
       with the release placement stage, whose setup repair stopped on the
       scan-enable paths, and +8.8 ps once the grade's placement step
       repaired with ``scan_en`` at 0 (2.6% SLVT). The FIR is not retimed,
       so no RTL changes and no proof is needed.
     - class tables of trials 1 and 2 (``runs/grade_150.rst``), the
       grade's sign-off timing
   * - G6
     - The accumulator ring keeps its add on one late branch, so no offset
       helps it. The product into the ring and ``win_valid`` into the
       active coefficients were expected to go negative, with little
       insertion left for a later branch and FF hold near +5 ps.
     - serious
     - No accumulator endpoint is under +10 ps at either placement, so
       release 1.1's offsets stay and no new one is planned. The set load
       is already decoded from registered state (``load_hit``), and
       ``win_valid`` passes one gate before the load tree, which the
       repairs size.
     - class tables after placement and after the tree, the skew report
       at SS and FF, the grade's sign-off timing
   * - G7
     - The slot is fixed. At 54% starting utilization in the 38,215 um2
       core, with half a point of tolerance, the cells can grow by about
       190 um2, and a carry-save split of the FIR products adds about
       250 um2.
     - minor
     - The grade's netlist is release 1.1's cell for cell (5,142.7 um2),
       so the starting utilization is 54.28%. Speed comes from sizing and
       threshold voltage.
     - ``scripts/check_floorplan.tcl`` on the grade (CI and sign-off)
   * - G8
     - Release 1.1 gained 39.1 ps from placement to sign-off, so a build
       that starts at -42.7 ps placed would end near -3.6 ps. CI with only
       lock, design and bench lets a surviving mutant or an unmatched
       constraint of the grade land.
     - serious
     - The full build starts only at -29 ps placed or better (trial 2:
       +8.8 ps). CI's grade step adds mutants and coverage at 853.3 ps,
       the flow through global placement with its checks and pins, and
       ``--early``. The grade shares release 1.1's RTL, so the proofs in
       CI cover it.
     - ``make ci`` (``ci-grade``)

Review of the grade's timing plan
---------------------------------

The grade's timing plan (specification, section "Timing plan of the grade")
and its make and flow wiring were read against the grade's placements by a
reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - ``make ci`` starts the grade from a sub-make that inherits the
       release's exported ``NETLIST`` (``build/synth/amxeq_slice.v``). The
       grade's floorplan then has no synthesis prerequisite and places
       release 1.0's netlist (37,907 cells) in a warm build folder, or finds
       no netlist on a clean clone.
     - serious
     - A grade overrides ``BUILD_DIR`` and ``NETLIST`` whatever the caller
       gives.
     - ``.ci/run`` on a clean clone
   * - P2
     - ``flow/grade_bin/openroad`` took its own folder off ``PATH``, so
       the sessions that ``scripts/check_clocks.tcl`` and
       ``scripts/check_views.tcl`` start themselves ran at 914.3 ps (shown
       with a script that starts itself once more). None of their figures
       depends on the period yet.
     - minor
     - The wrapper finds the real openroad without changing ``PATH``.
       ``signoff`` runs with the ``PATH`` as given, so its own sessions
       never pass through the wrapper.
     - ``scripts/grade_sessions.tcl`` in ``ci-grade``; fails without the
       wrapper
   * - P3
     - A ``BUILD_DIR`` on the command line put the grade into the release
       folder, and ``signoff/amxeq_slice_150.toml`` fixed the paths of the
       design description and netlist, so another folder's files were
       judged.
     - minor
     - The grade's folder is an override, and make gives sign-off the
       folder (``-D build``), which the design and netlist paths use.
     - ``make ci BUILD_DIR=...`` on a clean clone
   * - P4
     - The plan gave the starting utilization as 54.01%, which is release
       1.0's netlist. The grade places release 1.1's, 54.28%.
     - minor
     - The plan states 54.28%.
     - ``scripts/check_floorplan.tcl`` on the grade
   * - P5
     - The plan put the flow's worst scan-enable path at about 730 ps of
       buffers. It ends on a ``mon_clk`` flop over an edge pair 426.7 ps
       apart, which exists only at 853.3 ps, and the class table left out
       two endpoints.
     - minor
     - The plan gives both scan-enable paths and the full table. The fix,
       repair with ``scan_en`` at 0, stands.
     - ``scripts/path_classes.tcl`` totals against the table

Findings of the grade's closure
-------------------------------

Found in the grade's routed builds, after the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The clock-gating check of the active coefficients' gate from
       ``win_valid`` keeps under the +10 ps margin however much placement
       margin is given (+7.2 ps at 10 ps, +7.3 ps at 45 ps). The gate drives
       240 registers through its own subtree, so its clock pin comes about
       160 ps before the mean arrival from which the port budget counts, and
       its enable came through the shared ``load_apply`` logic 80 um away.
     - serious (the grade's setup margin)
     - The grade's ECO step builds a copy of the enable,
       ``rst | reload | (load_hit & win_valid)``, beside the gate from the
       ports and the registers' outputs; the function is unchanged.
     - recorded run (dbe06ee): gate check +189.9 ps, ``func`` setup at SS
       +12.2 ps; sign-off's equivalence check of the routed netlist
   * - C2
     - The first version of that copy put every new gate at the clock gate,
       so the second reset stage's output drove an 80 um wire alone
       (416 ps slew) and ``func`` at SS fell to -127 ps.
     - serious (found before it landed)
     - Each early gate sits at the driver of its first input; only the
       gates' own outputs cross to the clock gate.
     - the same recorded run

Review of the power recovery plan
---------------------------------

The plan for release 1.3 (specification, section "Power recovery
(release 1.3)") was reviewed twice: rows L1 to L5 before the plan was
written out, against its budget and the draft limits, and rows R1 onward by
a reviewer with no part in the plan, against the plan, its trials and its
implementation.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The draft limits held a goal bar for the standard-cell power left
       from a trial of the formula, which release 1.1 unchanged would pass.
     - serious
     - The locked bar is 19.0 mW.
     - ``signoff run signoff/amxeq_slice_lp.toml --only power,goals`` on
       release 1.1's routed database: ``fail cell_power_mw: 20.761 (at most
       19)`` (run record "Power recovery, release 1.3")
   * - L2
     - An LVT tree throughout ends near the 350 ps insertion limit, and
       halving the leaf buffers would push the clock-pin slew at TT past
       60 ps.
     - serious
     - Only the leaves change threshold voltage, and a leaf takes at most a
       third more load (clusters of 40 within 25 um instead of 30 within
       20 um); the offsets are planned again by the tree stage.
     - trials c1 and c2 (insertion 9 ps later, setup and hold at the tree
       stage); ``scripts/check_clocks.tcl`` on release 1.3's signed
       database (insertion, slew, skew, offsets)
   * - L3
     - A release 1.3 closed at +5 ps of hold at FF would read about -1 ps
       in the lane's flat timing.
     - serious
     - Hold stays at least +10 ps at FF in both modes.
     - sign-off's hold slack at FF in release 1.3's recorded run: +8.0 ps,
       2.0 ps short (listed open in the README and the run record)
   * - L4
     - The power run's clock or window could be moved within sign-off's
       tolerance to lower the figure with no design change.
     - serious
     - The locked limits fix the workload run and ask for at least
       81,000 ns of it.
     - sign-off's ``workload_ns`` goal (81,156.9 ns on release 1.1's
       database)
   * - L5
     - The budget was scaled from the grade's split, which carries more
       repair buffers and SLVT cells than release 1.1.
     - moderate
     - Release 1.1's own split sets the budget, measured at SS, TT and FF.
     - ``scripts/power_split.py`` on sign-off's power tables of release
       1.1 (run record, section "Release 1.1's split")
   * - R1
     - The plan reached the goal only on tree-stage estimates: trial t2
       read 18.48 mW, and with the patch's expected 0.6 mW and release
       1.1's rise of 1.19 mW after the tree the routed figure would be
       about 19.07 mW.
     - serious
     - Each full build is measured by sign-off's own power check, and the
       power split of its table shows which class moved.
     - second full build (59acaed): 18.89 mW, the goal met by 0.11 mW
       (run record, section "Full builds")
   * - R2
     - Port budgets count from the mean clock arrival. LVT leaves move the
       mean later, while a gate's own branch need not follow, so the
       ``win_valid`` paths into the active and working coefficients lose
       setup and their registers the port-register skew.
     - serious
     - Leaf clusters go back to release 1.1's 30 sinks within 20 um, which
       kept those branches within the limit in release 1.1.
     - second full build: ``func`` setup at SS -18.2 ps
       (``win_valid`` to ``active[201]``), port-register skew 59.1 ps
       against 45.7 ps at ``active[194]``; third full build (before its
       ECO): -1.8 ps and 50.8 ps, so the gated branch still needed delay;
       the recorded run, with one SLVT BUFx4 ahead of the gate's clock pin
       in the ECO: +11.3 ps and 29.2 ps
   * - R3
     - The trials used release 1.1's netlist (synthesized from release
       1.0's RTL), not the copy that release 1.3 synthesizes, so the
       baseline, the savings and the clock latency were not those of the
       build.
     - moderate
     - Release 1.3's own full builds are measured, and a tree trial on the
       second build's placement with release 1.1's tree settings separates
       the tree settings from the placement and netlist.
     - trial t4b (release 1.3's placement, release 1.1's tree): mean
       latency 291.1 ps at SS against 269.3 ps in release 1.1 and
       304.2 ps with the second build's tree
   * - R4
     - Insertion, clock-pin slew and skew margins were argued from release
       1.1's figures and a single tree trial, with no slew or skew
       measured, while the adopted combination moved the latest sink about
       21 ps later in trial t2.
     - serious
     - As R2; each full build runs ``scripts/check_clocks.tcl`` and
       sign-off's clock checks.
     - second full build: skew 95.4 ps at SS (limit 80), insertion
       358.7 ps (limit 350), clock-pin slew 69.0 ps at TT (limit 60);
       third full build: 86.3 ps, 349.3 ps, slew passing; the recorded run,
       after the variant's ECO steps: 72.1 ps, 344.2 ps, 55.1 ps

Review of the spare-cell plan (release 1.4)
-------------------------------------------

The plan for release 1.4 (specification, section "Spare cells and
repeatable builds (release 1.4)") and its implementation at 79ceb26 were
read by a reviewer with no part in them, against trials t1, t2 and d5. Rows
V1 to V5 are that reviewer's findings; rows S1 to S6 are the faults that
the review of the plan found before release 1.4 began, with the test or run
that now covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Release 1.5 starts on a rebuild of release 1.4, and nothing
       compared the two: no make target called ``scripts/base_guard.py``,
       the layer digests stayed in the build folder, and the trials that
       saw the routing stage repeat ran at 3 and 4 threads while release
       1.3's two runs parted at 14.
     - serious
     - ``make RELEASE=1.4 base-guard`` compares a rebuild's digests with
       ``runs/release_1_4_layers.csv``, which the release run records.
       Every detailed route of the variant runs at 4 threads whatever the
       session's count.
     - the guard failing on ``tests/cases/layers_changed.csv``; the
       recorded and release runs of release 1.4 compared layer by layer
       (open until the release run)
   * - V2
     - The ECO's route probe lay in ``flow/grade_sp/``, so the grade
       wrapper ran it a second time as its own grade step, and a probe
       that stopped for another reason read as "no pin". It probes the
       first iteration only.
     - moderate
     - The probe is ``scripts/route_probe.tcl``, and the ECO stops unless
       the probe ends its first iteration cleanly or names pins. A
       DRT-1231 in a later iteration of the real route is not caught.
     - trial d5, second run (build C's database, the committed ECO)
   * - V3
     - ``scripts/check_spares.tcl`` checked only two of the kept nets,
       accepted a gate input on either tie of its cluster and asked for
       three ``core_clk`` spare flops where four are placed.
     - moderate
     - The check also requires ``u_cfg.is_status`` and every instance pin
       that ``eco/full_scale/patch.v`` taps, the tie by function, and four
       ``core_clk`` flops.
     - the check failing on trial t1 (no kept nets) and on a copy with an
       inverter's input moved to the TIELO (``tests/cases/spare_break.tcl``
       with ``BREAK_KIND=swap``)
   * - V4
     - Release 1.5's change needs 33 NOR2, and trial t1 had 65 within
       20 um of the tapped registers against the 66 that twice the need
       asks for.
     - moderate
     - Twelve extra clusters beside the DAC output registers and one each
       beside the CONTROL decode and the STATUS read path.
     - ``scripts/check_spares.tcl`` on the recorded run's placed database:
       76 NOR2 and 77 NAND2 within 20 um
   * - V5
     - The release ECO's port-capture step rounds its delay up past the
       room it measured (one leaf with 8.5 ps of room got 18 ps), and the
       variant's slew sizing counts as a delayed leaf in its log.
     - moderate
     - Not changed: the step is the release ECO's own, which releases 1.1
       to 1.3 share. Setup at SS is judged by sign-off against the +10 ps
       goal.
     - sign-off's setup slack at SS in the recorded run
   * - S1
     - Spares sized for a smaller change than release 1.5's.
     - as reviewed
     - The flag comes from the DAC output registers, its taps are kept by
       name (``eco/spare_taps.patch``, proved equal at the ports), and the
       spares beside the tapped logic hold twice the change's 69 gates by
       function.
     - ``scripts/check_spares.tcl`` in CI and in ``make signoff``;
       ``formal/spare_taps.sby`` in CI
   * - S2
     - A plain ECO route moves wires that the change does not touch.
     - as reviewed
     - The metal-only flow holds every unchanged net as special wiring and
       routes the changed nets on M1 to M4.
     - the metal-only trial on trial t1's routed database (run record,
       section "Metal-only trial")
   * - S3
     - The change would be made on a base that differs from the released
       one.
     - as reviewed
     - As V1.
     - as V1
   * - S4
     - Clocked spare flip-flops over the whole grid break the power
       headroom and the tree.
     - as reviewed
     - Six spare flip-flops beside the likely units, on their clock's
       ungated net; gate clusters only on the grid.
     - trial t1's power estimate: 5.3 uW of spare leakage and 5.3 uW at
       the spare flip-flops' clock pins at SS; sign-off's power goal on
       the recorded run
   * - S5
     - The tree cannot meet its limits at the tree stage alone.
     - as reviewed
     - The tree stage balances on global-route parasitics, and the ECO
       keeps only the port-capture leaf tuning.
     - ``scripts/check_clocks.tcl`` on the tree stage's database with
       global-route parasitics and the leaf table in ``make signoff``
       (recorded run)
   * - S6
     - A spare flip-flop outside the chains.
     - as reviewed
     - Spare flip-flops are SDFHx1 with D tied, stitched into their
       clock's chain.
     - ``scripts/check_spares.tcl``, ``scripts/check_floorplan.tcl`` and
       ``scripts/scan_shift.sh`` on the recorded run's signed netlist
