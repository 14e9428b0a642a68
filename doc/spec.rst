Specification of amxeq_slice
============================

``amxeq_slice`` is one slice of the AMUX-DAC recombination corrector in the
transmitter DSP. The slice takes an overlapped window of 16 samples every
core cycle, precompensates four of them with a 2x2 MIMO FIR and sends the four
corrected samples to the serializer. In the background it captures a training
block of windows together with the observed DAC samples, accumulates the LMS
gradients of its 20 coefficients, adds them into the lane's gradient chain and
applies the lane total when it comes back. It is one flat level in ASAP7 with
17 SRAM macros.

The ports and registers are specified in the interface specification.
Figures below are for ``TAPS`` 5 unless stated.

The slice in its lane
---------------------

A lane drives one AMUX-DAC, whose two 70 GS/s sub-DACs are interleaved into
140 GS/s. The lane processes 128 samples per core cycle in 32 slices placed
side by side, four samples per slice, so ``core_clk`` runs at 140 GS/s over
128, which is 1.09375 GHz (914.286 ps). Even samples belong to the even
sub-DAC and odd samples to the odd one, and the FIR corrects the crosstalk
between the two streams as well as their frequency response.

Each slice computes its own partial gradients. The lane sums them along the
chain from west to east and broadcasts the total back on ``gtot``, and all
slices apply the same total, so the whole lane keeps one coefficient set.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 24

   * - Unit
     - Clock
     - Function
     - Main storage
   * - ``win_stage``
     - core
     - registers the window and its valid at the north edge, counts valid
       windows
     - 129 flops, 16-bit window counter
   * - ``mimo_fir``
     - core
     - sub-filters ee, eo, oe and oo of ``TAPS`` taps, 8-bit samples times
       10-bit coefficients, rounding and saturation to 8 bits
     - 40 multipliers, adder tree
   * - ``coef_store``
     - core
     - coefficient-set memory, working coefficients, active copy, set load
       and store, lane-total update
     - ``sram_64x256``, 20 x 16 bits, 20 x 10 bits
   * - ``capture``
     - core
     - writes 2,048 consecutive windows into the capture banks, reads a row
       per window for the LMS engine
     - 8 x ``sram_256x128``
   * - ``mon_rx``
     - mon
     - registers the monitor stream, clips -128 to -127, write side of the
       monitor FIFO
     - 8-word FIFO
   * - ``loopback``
     - core
     - read side of the monitor FIFO, range check, byte read-merge-write into
       the loopback banks, loopback and drop counts
     - 8 x ``sram_256x32``
   * - ``lms_engine``
     - core
     - row registers, four errors, four MAC lanes
     - 4 x ``TAPS`` accumulators of 28 bits
   * - ``grad_chain``
     - core
     - adds this slice's gradient word into the chain and passes it east
     - 32-bit adder, input and output registers
   * - ``cfg_regs``
     - cfg
     - AXI4-Lite slave, register file, cfg end of the request handshake
     -
   * - ``core_cmd``
     - core
     - core end of the request handshake, serves ``CONTROL`` and ``SET``
       accesses on the core side
     -
   * - ``block_ctrl``
     - core
     - block phases, compares the window counter with the programmed counts
     -
   * - ``sram_256x128``, ``sram_256x32``, ``sram_64x256``
     - core
     - one macro each (``fakeram_256x128``, ``fakeram7_256x32``,
       ``fakeram7_64x256``)
     -
   * - ``clock_gate``
     - any
     - ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
     -
   * - ``sync_2ff``
     - any
     - two-flop synchronizer for levels and Gray pointers
     -
   * - ``reset_sync``
     - any
     - reset synchronizer of one domain, active-high synchronous reset out
     -

The platform's simulation models of the SRAMs OR a write into the old word,
and the 64x256 has none. Each wrapper therefore has a model of ours that
overwrites, and the signoff configuration names it as the macro's model.

FIR pipeline
------------

Each output sums ``TAPS`` products from its stream and ``TAPS`` from the
other, so a window needs 40 products at 5 taps. The pipeline runs from the
north port to the south port in six registered stages, all on ``core_clk``:

#. window register, the port register in the north band
#. products, registered next to the multipliers
#. first levels of the adder tree
#. final sum and rounding
#. saturation, into a transit register on the way south
#. output register at the south edge, the port register

That gives the 6-cycle latency of the interface specification, one cycle
inside the limit of 7. The seventh cycle is kept as a spare for a second
transit register, should the route from the north band to the south edge
not close in one cycle. Spending it changes the latency seen at the ports to
7 cycles, so it also changes the interface specification.

The FIR reads only the active coefficients, which change all at once at a
window boundary. No output mixes two sets, and the latency does not depend on
the set.

LMS engine
----------

A block is 2,048 windows. For each captured row ``r`` the engine reads bank
``r[10:8]`` at address ``r[7:0]`` of both the capture and the loopback banks in
the same cycle. The eight bank outputs pass an AND-OR mux with a registered
bank select straight into the row registers ``x`` (128 bits) and ``y``
(32 bits). The next cycle forms the four 9-bit errors, target sample minus
observed sample, into the error register.

There is one MAC lane per sub-filter. A lane does ``2*TAPS``
multiply-accumulates per row, one per cycle, for the two outputs of its stream
times ``TAPS`` taps, each into the accumulator of its tap. The 9-bit error
times the 8-bit sample is added into the 28-bit accumulator in the same
cycle, so the accumulator loop is one cycle long.

The row register is the hazard. With the sample taken from ``x`` in the MAC
cycle itself, the last MAC of row ``n`` would read ``x`` one cycle after row
``n+1`` has landed, because row ``n+1`` must land then to keep a row at
``2*TAPS`` cycles. Each lane's sample is therefore selected one cycle ahead into
a per-lane sample register that is aligned with the lane's error. The cycle
plan below counts edges from the edge at which row ``n`` lands, at ``TAPS``
5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Row registers
     - Error and sample registers
     - MAC
   * - 0
     - row ``n`` lands
     -
     -
   * - 1
     -
     - errors of row ``n``, sample for MAC 1
     -
   * - 2 to 10
     - row ``n+1`` lands at edge 10
     - sample for the next MAC, the last one (MAC 10) at edge 10
     - MAC 1 to 9
   * - 11
     -
     - errors of row ``n+1``, sample for its MAC 1
     - MAC 10 of row ``n``

A row takes exactly ``2*TAPS`` cycles, so a block takes 2,048 x 10 = 20,480
cycles at ``TAPS`` 5, plus the fill of the read and error stages.
``BLOCK_CYCLES`` reports the total up to the first cycle of the done phase
(24,588 at ``TAPS`` 6).

Lane-wide timing
----------------

All 32 slices of a lane must capture, accumulate and load a set in the same
cycles. The only reference they share is the window counter, so each such
event happens at a programmed window count: capture start
(``CAPTURE_START``), the end of loopback and start of accumulation
(``ACCUM_START``) and the application of a set load (``LOAD_COUNT``). Each is
armed over AXI ahead of time, and ``block_ctrl`` compares the counter with it.
The lane programs the same counts into all slices. The counters stay equal
only if the lane follows its reset rule, which the integration notes state.

Loopback ends at ``ACCUM_START``, not when the slice's own samples are in.
``STATUS.COMPLETE`` tells software whether they all arrived.

Gradient chain
--------------

After a block, the lane sends ``4*TAPS`` chain words back to back, gradient
index 0 first. Each slice registers the word, adds its own accumulator of that
index shifted right by one and sign-extended to 32 bits, and registers the
sum. Chain in to chain out is 2 cycles against the limit of 3. Because of the
shift, the sum of 32 slices cannot overflow 32 bits, so it does not depend on
the order of the slices and needs no saturation. The programmed ``STEP``
absorbs the factor of 2.

A chain word that arrives before this slice has finished accumulating passes
unchanged and sets ``STATUS.EARLY_CHAIN``. The lane total comes back on
``gtot`` in the same order. Each word is added, shifted right by ``STEP``, to
its working coefficient at full width and saturated to 16 bits. This keeps a
large update from wrapping a coefficient from full positive to full negative.

Coefficient store
-----------------

A coefficient set is one row of the 64x256 SRAM, with ``4*TAPS`` fields of
10 bits. The working coefficients are 16 bits, and the FIR uses their upper
10 bits through the active copy. A load fills the upper 10 bits and clears
the lower 6, and a store writes the upper 10 bits back. The macro has no
write mask, so an AXI write to one word of a set is a read-merge-write of the
whole row in ``core_cmd``.

Every access to the set memory comes through the AXI slave, which serves one
access at a time, so two requests never meet at the macro. ``core_cmd`` serves
them in the order of acceptance, as the interface specification states in
section Registers. A load reads its row when it is served and holds it until
the window numbered ``LOAD_COUNT``. The working coefficients have two writers,
the armed load and the lane-total update. When both fall in one cycle, or the
load lands inside a lane-total sequence, the load wins and the rest of the
sequence is ignored (the interface specification, section Coefficients).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - lane PLL
     - 914.286 ps
     - 10 ns
   * - ``cfg_clk``
     - chip divider, ``core_clk``/2, rising edges aligned
     - 1828.571 ps
     - 10 ns
   * - ``mon_clk``
     - monitor receiver, asynchronous
     - 6.4 ns
     - 10 ns

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` they are 1 by
case analysis, all three clock ports run at 100 MHz from the tester, and each
input and output is budgeted at 30% of the shift period. Setup uncertainty is
3% of each period and hold uncertainty 10 ps, with 5% OCV on cells and nets.
Setup is met at SS (0.63 V, 100 C), and hold at SS and at FF (0.77 V, 0 C).

The SRAMs come with a typical view only. The library's cells have about
1.35 times their typical delay at SS and 0.77 times at FF, so the SDC derates
the SRAM instances by 1.35 late at SS and 0.77 early at FF. The 50 ps
setup and hold checks are kept at all corners. Figures that rest on the SRAM timing
are estimates.

.. list-table:: SRAM timing (estimates)
   :header-rows: 1

   * - Figure
     - Typical view
     - SS, late
     - FF, early
   * - clock to output
     - 218 ps
     - 294 ps
     - 168 ps
   * - setup and hold
     - 50 ps
     - 50 ps
     - 50 ps

At SS the read path from an SRAM clock pin to the row registers has
914.3 - 27.4 - 294 = 593 ps (estimate) for the bank mux, the wire across the
macro field and the register setup. The early SRAM clock of the skew schedule
adds up to 100 ps to that.

Crossings
---------

``core_clk`` and ``cfg_clk`` are timed together as one synchronous pair with
no exception, and their trees are balanced to each other. A request from cfg
to core is a level toggle, and the core answers with a toggle back. Neither
side needs to know on which core edge a cfg edge falls. Both ends of the
handshake are held clear while either domain is in reset.

``mon_clk`` is asynchronous to both. Only the following cross it:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - mon
     - core
     - monitor words
     - 8-word FIFO, Gray write pointer through ``sync_2ff``
   * - core
     - mon
     - Gray read pointer
     - ``sync_2ff``
   * - core
     - mon
     - core reset state
     - ``sync_2ff``
   * - mon
     - core
     - mon reset state
     - ``sync_2ff``
   * - mon
     - core
     - FIFO overflow pulse
     - ``sync_2ff``

The overflow pulse lasts one ``mon_clk`` cycle, which is 7 core cycles, so a
two-flop synchronizer on ``core_clk`` cannot miss it. The core side keeps it
as the sticky ``STATUS.OVERFLOW``.

Every crossing path, into a synchronizer or from the FIFO storage to the read
mux, carries ``set_max_delay -ignore_clock_latency`` of one core period
(914.286 ps) and ``set_false_path -hold``. The bound keeps the bits of a Gray
pointer within one cycle of the fastest receiving clock and keeps a word in
the FIFO ahead of the pointer that announces it. There are no clock groups.

Resets
------

The behaviour of each reset is given in the interface specification, section
Resets. The minimum length of 40 ns is set by ``mon_clk``, the slowest clock.
A core or mon reset must have crossed into the other domain and been acted on
there before the port is released. Otherwise the side that leaves reset first
could read the monitor FIFO while the other side is still flushing it. We
count the low time in ``mon_clk`` cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - ``mon_clk`` cycles
   * - the asynchronous edge falls anywhere in a cycle
     - 1
   * - two-stage synchronizer (``reset_sync`` or ``sync_2ff``)
     - 2
   * - one more cycle for a metastable first stage
     - 1
   * - the clock-gate latch opens on the enable ORed with reset
     - 1
   * - gated registers, FIFO pointers and handshake ends cleared
     - 1

The sum is 6 cycles, or 38.4 ns, rounded up to 40 ns. In 40 ns ``core_clk``
and ``cfg_clk`` see 43 and 21 cycles, far more than their synchronizers
and gates need.

Clock gating and scan
---------------------

Clock gates are ``clock_gate`` instances at the head of a unit's register
groups:

* each MAC lane and its accumulators, one gate per lane
* the working coefficients and the active copy
* the capture and loopback bank interfaces
* the register file

The FIR, the window stage and the chain are not gated. A gate's test enable
is ``scan_en``, and its enable is ORed with the domain's synchronized reset,
so that gated registers are reset too.

Scan is inserted after synthesis by the project's own script. Flops are swapped to
``SDFHx1_ASAP7_75t_R`` and stitched by placement into 8 chains, 6 on
``core_clk``, 1 on ``cfg_clk`` and 1 on ``mon_clk``. No chain mixes clocks and
none ends on the first stage of a synchronizer. ``SDFHx1`` has only a QN
output, so each stage inverts, and the scan shift simulation allows for it.

Skew schedule
-------------

The SRAM read and the MAC paths are not expected to close on a balanced
tree, so two groups of sinks get planned offsets. All other sinks stay
balanced within 80 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Offset
     - Path helped
     - Cost
   * - clock pins of all 17 SRAMs
     - early
     - SRAM read, bank mux, row registers
     - setup into the SRAM inputs, so the address and data registers sit at
       the macro pins
   * - accumulator flops, one gated branch per MAC lane
     - late
     - operand registers, multiplier and adder into the accumulator
     - hold into the accumulators, setup from the accumulators to the chain

The accumulator loop itself has the same clock at both ends and gains nothing
from the offset. What the late clock buys is the multiplier in front of the
adder. The early SRAM clock also pays the SRAMs' 50 ps hold on their inputs,
and the early tap must still cover it at FF.

Each offset is at most 100 ps. An offset built from buffers shrinks to about
55% at FF, so each one is planned at SS and at FF from the same cells, each
corner is checked against the value planned for it, and hold budgets use the FF
value. The tree is designed to a mean insertion of about 250 ps at SS, which
leaves room for a late branch under the limit of 350 ps. A late branch whose
base sits above the mean takes only the offset that still fits.

The planned values come from placed timing. They are kept in a committed table
(group, sinks by query, path, reason, planned ps at SS and FF), which a script
applies. The SRAM clock pins are taken off the tree before clock tree
synthesis and hung on an earlier tap after it, and the accumulator branches
get delay buffers after their clock gates. A second script reads the
as-routed offsets at each corner, all of which must lie within 15 ps of
plan. The tree stage sizes the SRAM branch on the placement estimate, so the
routed ECO reads each macro again: one more than 9 ps ahead of plan at SS or
FF gets slower thresholds on the buffers that drive it alone. Thresholds of
one master share footprint and pins, so no wire moves, and the mix kept is
the one whose worse corner lies nearest plan.

Floorplan
---------

The outline was derived once, from the netlist frozen with the RTL, and is a
fixed figure of the floorplan from then on (set in the floorplan script only):

* area to hold: 5,037.2 um2 of synthesized cells plus 15,600.9 um2 of macros
  (LEF outlines) = 20,638.1 um2;
* core at 54% starting utilization: 20,638.1 / 0.54 = 38,219 um2;
* with a core margin m = 2.16 um and a die of width w and height 1.8 w,
  (w - 2m)(1.8 w - 2m) = 38,219 um2 gives w = 149.0 um;
* rounded to whole sites (0.432 um, also the M5 pitch) and rows (0.27 um):
  core 335 sites x 978 rows = 144.72 x 264.06 um = 38,215 um2, die
  149.04 x 268.38 um = 39,999 um2, height/width 1.801.

Outside the macros the cells then fill about 22% of the area, which leaves
room for hold buffers and the delay cells of the skew schedule. The limits
hold the die at 40,000 um2 at most; the floorplan check measures starting
utilization (54% +/- 0.5) and the 1:1.8 ratio against this outline on each run.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,236
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8
     - 2,809
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556

.. list-table:: Regions (first cut)
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - north band
     - full width, top 90 um
     - window stage, FIR multipliers and adder tree, coefficient registers,
       coefficient SRAM at the west end with its pins facing east
   * - macro field
     - east, about 108 x 168 um, flush with the east and south core edges
     - six macro columns in three face-to-face pairs around pin channels
   * - logic column
     - west, about 37 um wide, under the north band
     - LMS engine next to the macro field, AXI slave and register file,
       monitor FIFO and loopback control, FIR transit and output registers

The macro field holds, from west to east, the loopback pair with 4 banks a
column and two capture pairs with 2 banks a column, so each column is 168 um
tall. The six columns take 83.6 um of the 108 um, and the three channels share
the remaining 24 um. Each channel holds its banks' address and data registers
and the first level of the bank mux. The north band and the field stack to
258 of the 262 um.

Macros are placed in R0 or MY only. Their pins are on M4 along one long edge,
the west edge in R0, and a rotation would leave them off the track grid. In
each pair the west column is MY and the east column R0, so both pin edges face
the channel. Macros block M1 to M4, and signals cross them on M5 to M7.

The 64x256 SRAM has its 256 read and 256 write pins at 48 nm pitch in two
groups of 12.3 um, with address, control and clock pins above them. Its
signal pins span 46.6 um of the 46.8 um edge, so escape room is kept along
that whole edge.

Pins follow the data:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``win_data``, ``win_valid``, ``gtot_data``, ``gtot_valid``, over the
       north band
   * - south
     - ``dac_data``, ``dac_valid``, at the south end of the logic column
   * - west
     - ``chain_in_*`` at the height of the north band, AXI and monitor ports,
       clocks and resets at mid-height to keep the clock trunk short
   * - east
     - ``chain_out_*`` at the height of the north band
   * - south-west corner
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The chain enters and leaves at the height of the north band, so it never
crosses the macro field.

Power
-----

Macro power is taken as 8 x 6 + 8 x 2.5 + 3 = 71 mW at all corners, plus the
logic at the activity of the workload run. The drop limit is 3% of each
corner's supply per rail, 18.9 mV at SS (0.63 V) and 23.1 mV at FF (0.77 V).
SS is the harder corner, since the fixed macro power draws 113 mA there
against 92 mA at FF.

The grid has M1 and M2 rails, M5 and M6 straps that reach the M4 rails of
every macro, M7 straps and an M8 and M9 mesh. The supply pins of the block are
on M9. ``power.sources`` model the vias of the lane grid onto those pins.
Signals use M1 to M7 only.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Figure
     - Value
     - Derivation
   * - window
     - 16 samples
     - the outputs use samples ``s[13-2*TAPS]`` to ``s[15]``, which is
       ``2*TAPS`` + 3 samples, 15 at ``TAPS`` 6
   * - coefficient set
     - 40 x ``TAPS`` bits
     - ``4*TAPS`` fields of 10 bits, 240 at ``TAPS`` 6, within one 256-bit row
   * - capture memory
     - 2,048 x 128 bits
     - one window a row, eight 256x128 banks
   * - loopback memory
     - 2,048 x 32 bits
     - four samples a row, eight 256x32 banks
   * - accumulator
     - 28 bits signed
     - 4,096 products of at most 255 x 128 give 133.7 M, under 2^27
   * - chain word
     - 32 bits
     - 32 slices add at most 66.8 M each, 2,139 M in all, under 2^31
   * - monitor FIFO
     - 8 words
     - one word arrives every 7 core cycles and a read-merge-write takes a
       few, so the FIFO holds one or two words. The write side sees the read
       pointer up to 3 ``mon_clk`` cycles late and counts at most five
   * - loopback time
     - 57,344 core cycles
     - at least 8,192 words at one word per ``mon_clk``
   * - block
     - 20,480 core cycles
     - 2,048 rows of ``2*TAPS`` cycles, plus fill
   * - insertion delay
     - 350 ps
     - mean of 250 ps plus a late offset of at most 100 ps
   * - supply current
     - 113 mA
     - 71 mW of macros at 0.63 V, before the logic
   * - hold buffers
     - 500 um2
     - 10% of the estimated 5,000 um2 of cells

150 GS/s grade
--------------

A faster grade of the slice is being prepared for a 150 GS/s lane. It keeps
release 1.1's function cycle for cycle at every port, and its outline, pins,
pin places and pin order. Only the clocks and the port budgets change, and the
budgets keep the same share of each cycle, 14/15 of the 140 GS/s figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 GS/s (release 1.1)
     - 150 GS/s grade
   * - ``core_clk``
     - 914.286 ps
     - 853.333 ps (1.171875 GHz)
   * - ``cfg_clk``
     - 1828.571 ps
     - 1706.667 ps
   * - ``mon_clk``
     - 6.4 ns
     - 6.4 ns
   * - window and ``win_valid`` input
     - 410 ps
     - 382.7 ps
   * - lane total input
     - 500 ps
     - 466.7 ps
   * - DAC samples output
     - 365 ps
     - 340.7 ps
   * - chain input and output
     - 320 ps
     - 298.7 ps
   * - AXI4-Lite, on ``cfg_clk``
     - 820 ps
     - 765.3 ps
   * - monitor input, on ``mon_clk``
     - 2.6 ns
     - 2.6 ns
   * - reset minimum
     - 40 ns, 44 ``core_clk`` cycles
     - 40 ns, 47 ``core_clk`` cycles
   * - loopback time for 8,192 words
     - 57,344 core cycles
     - 61,440 core cycles

The reset minimum stays 40 ns, since it is set by ``mon_clk``. Counted in
whole core cycles it rises from 44 to 47.

The loopback phase runs from the end of capture to ``ACCUM_START``, and the
16-bit window counter allows at most 65,536 - 2,048 = 63,488 windows between
them. At one window a cycle the 8,192 monitor samples need 61,440 windows in
the grade, which leaves 2,048 windows (3.3%) for repeated samples and the
receiver's latency, against 6,144 (10.7%) at 914.3 ps. The counter stays 16
bits, because its width is port behaviour. A stream that needs more windows
than that cannot complete. Its words after ``ACCUM_START`` are dropped and
counted in ``DROP_COUNT``, and ``STATUS.COMPLETE`` stays 0.

The grade's sign-off configuration is ``signoff/amxeq_slice_150.toml`` with
the SDC under ``constraints/grade_150``. ``make signoff GRADE=150`` builds it
in ``build/grade_150`` from synthesis on, with the release scripts and the
grade's own steps in ``flow/grade_150``.

Timing plan of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade synthesizes release 1.1's RTL unchanged. Its netlist at 853.3 ps is
the one synthesized at 914.3 ps, cell for cell (39,211 standard cells,
5,142.7 um2, 17 macros), so the starting utilization is release 1.1's,
(5,142.7 + 15,600.9) / 38,214.8 = 54.28%, within half a point of 54%.

Where the time goes was read on the first placement at 853.3 ps with the
release scripts (``scripts/path_classes.tcl``, SS, func, ideal clocks, scan
flip-flops, clock gates, OCV and uncertainty). The worst setup slack was
-118.3 ps, with 1,056 endpoints under +10 ps.

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints under +10 ps
     - Worst (ps)
     - Worst path
   * - multipliers and FIR adders
     - 426
     - -118.3
     - window register to an FIR product register (8 x 10 multiply)
   * - gradient chain adder
     - 11
     - -75.3
     - ``u_chain.in_valid`` to ``chain_out_data``
   * - port paths
     - 497
     - -65.3
     - ``win_valid`` to the working and active coefficients and their
       clock-gate enables
   * - coefficient update
     - 120
     - -35.0
     - ``u_coef.current`` to ``u_cfg.working``
   * - other
     - 2
     - +6.1
     - ``capture_base`` to the loopback state register
   * - SRAM read, SRAM inputs, accumulator loops, ``cfg_clk`` to ``core_clk``
     - 0
     - above +10
     - 

The release placement repairs setup with ``scan_en`` free, so that the
later hold repair sees the shift paths. At 853.3 ps the scan enable's paths to
the SE pins then have the worst slacks in the flow's view, and repair stops on
them. The worst (-128.1 ps) ends on a ``mon_clk`` flop, timed over an edge
pair 426.7 ps apart that exists only because 6,400 / 853.333 = 7.5 (at
914.3 ps the ratio is exactly 7). The worst on ``core_clk`` is -123.3 ps,
864.8 ps through a chain of slew buffers. In use ``scan_en`` is static, and
``func`` holds it at 0. The grade's placement step therefore repairs setup
again with ``scan_en`` at 0, as the tree and routing stages already do.

The fix for each class follows from that.

- Multipliers, FIR adders, the chain adder and the coefficient update are
  sized, and SLVT is allowed on them in that repair. The second placement,
  repaired to a margin of 10 ps, reached +8.8 ps with two endpoints under
  +10 ps and 2.6% SLVT (limit 25%). The tree then took about 17 ps from the
  same paths (-8.1 ps after the tree, ``win_valid`` into the coefficient
  clock gates), and global routing left +1.4 ps, so the placement step
  repairs to a margin of 45 ps. Run again on the second placement, such a
  repair reached +43.9 ps with 4.8% SLVT, limited by ``win_valid`` into the
  active coefficients (30 ps gave +30.0 ps with 3.8%). Run once from the
  release placement, as the step does, it stopped at +12.9 ps with 7.8% SLVT
  and 379 endpoints under the margin. The FIR is not retimed and no RTL
  changes.
- The ``win_valid`` paths already meet the port only through ``load_hit``,
  a flag decoded from registered state, and one gate before the load tree.
  They close by sizing in the same repair.
- The SRAM and accumulator groups keep release 1.1's offsets: SRAM clock
  pins early by 50 ps at SS and 40 ps at FF, each lane's accumulator branch
  late by 30 ps at SS and 7 ps at FF. No new offset is planned, since no path
  through them is under +10 ps at placement. Their hold cost at FF is read
  from the tree stage (hold buffers at most 10% of standard-cell area).

The first full build starts when placed timing at SS is at -29 ps or better,
since release 1.1 gained 39.1 ps between placement and sign-off.

The routed builds then showed one class that placement margin does not
reach: the clock-gating check of the active coefficients' gate from
``win_valid`` (+7.2 ps in trial 3, +7.3 ps with the margin of 45 ps). The gate
drives its 240 registers through a subtree of its own, so its clock pin comes
about 160 ps before the mean register arrival from which the port budget
counts, and its enable, ``rst | reload | (load_hit & win_valid)``, came
through the shared ``load_apply`` logic 80 um away. The grade's ECO step
(``flow/grade_150/eco.tcl``) builds a copy of that enable beside the gate from
the ports and the registers' outputs, with no change of function; sign-off's
equivalence check covers it. In the recorded run the gate check has
+189.9 ps and ``func`` setup at SS +12.2 ps (run record "150 GS/s grade",
section "Recorded run").

Power recovery (release 1.3)
----------------------------

Release 1.3 is release 1.1's slice, at release 1.1's clocks, port budgets,
die, pins and function, with at most 19.0 mW of standard-cell power on the
whole workload at SS (sign-off's ``power_mw - macro_power_mw``; release 1.1:
20.76 mW). Every other target of release 1.1 holds, with setup at least
+10 ps at SS in ``func`` and hold at least +10 ps at FF in both modes. It is
built from synthesis by ``make RELEASE=1.3`` in ``build/grade_lp`` and signed
off with ``signoff/amxeq_slice_lp.toml``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check ran on release 1.1's database (a rebuild of commit
6fbf02c) with the locked workload at SS, TT and FF, and
``scripts/power_split.py`` grouped its per-instance table by class. Standard
cells drew 20.76, 24.47 and 32.65 mW; the SRAMs' Liberty part was 52.27 mW at
each corner, on top of the assumed 71 mW. The classes above 0.3 mW at SS, in
mW:

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 10 10

   * - Class
     - Cells
     - SS
     - TT
     - FF
   * - FIR arithmetic (XOR, XNOR, majority cells of the products and sums)
     - 8,061
     - 4.29
     - 5.10
     - 6.83
   * - buffers kept from global placement's timing-driven repair
     - 7,010
     - 3.00
     - 3.72
     - 4.87
   * - clock-tree leaf buffers (SLVT, BUFx16f and BUFx12)
     - 290
     - 2.85
     - 3.17
     - 4.58
   * - other FIR logic
     - 10,529
     - 2.50
     - 2.86
     - 3.82
   * - FIR flip-flops
     - 1,196
     - 2.34
     - 2.95
     - 3.77
   * - skew-schedule clock cells (SLVT)
     - 73
     - 0.79
     - 0.88
     - 1.18
   * - ``coef_store`` flip-flops
     - 822
     - 0.67
     - 0.82
     - 1.05
   * - clock-tree upper levels (SLVT)
     - 76
     - 0.63
     - 0.71
     - 0.98
   * - LMS flip-flops
     - 1,006
     - 0.60
     - 0.75
     - 0.96
   * - capture flip-flops
     - 410
     - 0.50
     - 0.54
     - 0.71
   * - hold buffers
     - 3,440
     - 0.48
     - 0.61
     - 0.80
   * - top-level register names (accumulators, AXI and status registers)
     - 507
     - 0.35
     - 0.43
     - 0.55

Leakage is 0.76 mW of the 20.76 at SS (SLVT 0.44, LVT 0.28, RVT 0.03), so
the goal is a matter of switching and internal power. The run record
``runs/power_1_3.rst`` has the whole table at the three corners.

Causes
~~~~~~

- Global placement keeps the buffers of its timing-driven repair. Its timing
  view there has ideal clocks and reads -1.92 ns, so it buffers 401 nets for
  slew and then rebuffers the data nets wholesale (6,450 buffers, mostly
  RVT BUFx2 on the window and product nets, which toggle about every second
  cycle).
- The placement's own setup repair runs with ``scan_en`` free. Without the
  placement's buffers it spends itself on the scan-enable paths into the
  window registers, which only shift uses, and makes those registers SLVT and
  up to four times their size.
- The tree builder puts SLVT BUFx16f on every leaf cluster of up to 30 sinks
  within 20 um; their internal power is 1.5 of the leaves' 2.85 mW.
- 496 flip-flops of ``coef_store`` (the 240-bit set write data, the 240-bit
  staged set and the 16-bit load count) sit on the free clock, and in the
  workload toggle in under 1% of cycles: 0.51 mW at SS for their clock pins
  alone, with their share of the leaf buffers on top.
- The FIR's arithmetic, other logic and flip-flops (9.1 mW) work on every
  window, since ``win_valid`` is high in 99.3% of the workload's cycles; no
  lever here changes them.

Levers and trials
~~~~~~~~~~~~~~~~~

Each physical lever was tried on release 1.1's own netlist and placement
(trial folders under ``/var/cache``, not kept) through the clock-tree stage,
and its power estimated with ``scripts/power_estimate.tcl``: sign-off's own
workload activity for every cell that synthesis made and every register,
activity propagated by OpenSTA for the cells that the flow adds, placement
parasitics. On release 1.1's routed database with its SPEF that estimate
reads 20.75 mW against sign-off's 20.76 (-0.05%); on release 1.1's
clock-tree database it reads 19.56 mW, so routing, the routing stage's
repairs and the ECO add 1.19 mW after the tree, which the trials below do
not see. Savings and slacks are against that 19.56 mW and the tree
database's own ``func`` setup slack at SS, +1.6 ps with placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Lever (trial)
     - Saving at the tree stage
     - Cost
   * - virtual timing-driven repair in global placement (trial gpl)
     - 0.13 mW
     - with the release placement's repair, ``func`` setup -54.6 ps at the
       tree stage: the repair upsized the window registers for the
       scan-enable paths, and the buffers that the placement's own repairs
       added in place of the 7,010 took back most of the saving
   * - LVT BUFx16f on the leaves (trial c1)
     - 0.45 mW
     - insertion 9 ps later on the worst sink at SS, setup -2.7 ps on the
       active gate's enable (+1.6 ps before)
   * - leaf clusters of 40 sinks within 25 um (trial c2)
     - 0.27 mW
     - 742 more hold buffers (3,125 against 2,383) at the tree stage
   * - SLVT BUFx12 on the leaves (trial c3)
     - 0.50 mW
     - setup -8.7 ps, insertion 11 ps later
   * - ``repair_timing -recover_power 100`` after the tree
     - 0.10 mW
     - setup -0.8 ps; 5,186 cells resized, most of them LVT to RVT
   * - virtual placement repair, setup repair at placement with ``scan_en``
       at 0, LVT leaves, clusters of 40 within 25 um (trial t2)
     - 1.09 mW
     - setup -12.0 ps at the tree stage (placement -0.7 ps, against
       -20.9 ps in release 1.1), hold at FF +1.6 ps before the routing
       stage's repair, 2,873 hold buffers
   * - clock gates on the 496 idle ``coef_store`` registers
       (RTL patch, not tried physically)
     - about 0.6 mW expected
     - their clock pins (0.51 mW) and about a tenth of the leaf buffers,
       less two gates; gate enables come from registered state

Plan
~~~~

Release 1.3 takes trial t2's placement settings, LVT leaves and the
clock-gate patch: about 1.09 + 0.6 = 1.7 mW at the tree stage, against the
1.76 mW that the goal needs. Measured by sign-off, build B saved 1.87 mW
(18.89 mW) and build C 1.96 mW (18.80 mW, before its ECO); the run record
has both. It leaves the RTL's function, the floorplan, the pins, the skew
schedule's groups and every flow script of release 1.1 as they are.

- Placement (``flow/grade_lp/settings.tcl``): the timing-driven repair of
  global placement only weights the nets (``-keep_resize_below_overflow 0``),
  and the placement's setup repair runs with ``scan_en`` at 0, as the tree
  and routing stages' repairs already do. Hold repair still sees the shift
  paths with ``scan_en`` free.
- Clock tree (same file): LVT leaf buffers; root and trunk stay SLVT
  BUFx16f and BUFx12, since an LVT tree throughout would end near the
  350 ps insertion limit (an LVT tree measured 30.7 ps later on its mean).
  The first plan also took clusters of up to 40 sinks within 25 um, a third
  more load a leaf. Build B showed that their routed leaf wires spread a
  gated branch by 92 ps, so the leaves went back to release 1.1's clusters
  of 30 within 20 um, with LVT BUFx12f (trial t3a) to keep the saving. The
  skew schedule's offsets are planned again by the release scripts from the
  new cells, at SS and at FF, as the tree stage always does.
- RTL (``power/coef_gate.patch``): ``coef_store``'s set write data and staged
  set (with the load count) each get a clock gate of their own, enabled by
  the conditions under which they load, with ``scan_en`` as test enable. The
  patch is applied to a copy of release 1.1's RTL by ``make lp-rtl``;
  ``formal/coef_gate.sby`` proves the patched unit equal to release 1.1's in
  every register and at every port in every cycle from a common state
  (k-induction, smtbmc with Yices), and runs in CI.
- Not taken: SLVT BUFx12 leaves (more setup cost than LVT leaves for about
  the same saving), ``-recover_power`` (0.10 mW for lost slack everywhere),
  and any change to the FIR, whose 9.1 mW is the function's own.

The costs against the targets, as the trials read them, were 12 ps of setup
at the tree stage and about 9 ps of insertion against 28.6 ps free. The
builds showed more. The placement settings alone move the tree's mean about
22 ps later, the active coefficients' gated branch arrives early against
that mean (port-register skew and ``win_valid`` setup), and the unscheduled
sinks spread by 86 ps or more at SS.

- ECO (same file, run inside the release ECO before its port capture clocks
  and repairs): a gated branch whose earliest sink lies more than 66 ps
  before the latest unscheduled sink gets SLVT BUFx4 delay buffers (about
  18 ps each at SS) ahead of its gate's clock pin, so that the gate's enable
  check gains the same time; non-SLVT clock cells ahead of unscheduled sinks
  within 10 ps of the insertion limit go to their SLVT twins (same
  footprint); a leaf buffer whose registers read more than 52 ps of clock
  slew at SS moves to their middle; drivers of data pins within 12 ps of the
  320 ps slew limit go one size up; and each detailed route starts from the
  global route's guides with every signal wire destroyed, since the
  incremental route stopped on DRT-1231. The run record has the trials on
  build C's database that chose them (skew 86.3 to 64.9 ps, port-register
  skew 50.8 to 39.8 ps).

With these steps release 1.3 is signed off at 18.83 mW (run record, section "Release run"). Hold at FF ends at +8.0 to +8.8 ps, short of the +10 ps aim; the README lists it with the other open items.

Spare cells and repeatable builds (release 1.4)
-----------------------------------------------

Release 1.4 is release 1.3's slice (RTL with the clock-gate patch, clocks,
port budgets, die, pins and pin order, function at every port, at most
19.0 mW of standard-cell power on the whole workload at SS) built from
synthesis with spare cells, so that a late fix can be made as a metal-only
change. It is built by ``make RELEASE=1.4`` in ``build/grade_sp`` and signed
off with ``signoff/amxeq_slice_sp.toml``, whose limits add setup of at least
+10 ps at SS and hold of at least +10 ps at FF as goals. Its sessions read
release 1.3's settings first and then ``flow/grade_sp/settings.tcl``.

Spare cells
~~~~~~~~~~~

``flow/grade_sp/spares.tcl`` inserts the spares once global placement has
spread the logic and before the scan chains are stitched, so that the
legalizer places them and the stitcher puts the spare flip-flops into the
chains of their clocks.

- Gate clusters of 2 NAND2x1, 2 NOR2x1, 2 INVx1, 1 XOR2x1, 1 XNOR2x1,
  1 AO22x1 and 1 BUFx2, with a TIEHIx1 that holds the inverters' and the
  buffer's inputs and a TIELOx1 that holds the rest. Outputs are open, and
  gates, ties and tie nets are dont_touch. A cluster takes the threshold
  voltage that most of its twenty nearest cells have.
- One cluster in each 25 um square of the core that holds row area outside
  the macros' 3 um keep-out, at the free point nearest the square's centre.
  Cells in the 6 um channels between macros can still lie farther than
  20 um from every cluster, and each such cell gets one beside it.
- Extra clusters beside what release 1.5's change taps: 12 around the DAC
  output registers, one beside the CONTROL write decode and one beside the
  STATUS read path. The change needs 69 gates (28 NAND2, 33 NOR2, 4 INV,
  4 AO22, ``eco/full_scale/needs.csv``), mostly the four bytes' full-scale
  detect, and the spares within 20 um of the tapped registers hold at least
  twice that of every function.
- Six SDFHx1 spare flip-flops with D on a TIELO of their own, not
  dont_touch: two of ``core_clk`` among the DAC output registers, one beside
  the configuration request logic and one beside the LMS control, one of
  ``cfg_clk`` beside the configuration file and one of ``mon_clk`` beside
  the monitor receiver. Each hangs on its clock's ungated net, so that the
  tree builder puts it on a leaf of the registers around it.

``scripts/check_spares.tcl`` counts them by function and clock and checks
their ties, dont_touch, chain membership, the distance from every cell to
the nearest spare of each function (at most 25 um) and the spares beside
the tapped logic against twice the change's need. It runs in CI on the
placed database and in ``make signoff`` on the signed one, where
``scripts/spare_table.tcl`` writes the spare table for the hand-off.

Clock tree
~~~~~~~~~~

Release 1.3's tree stage balanced its leaves on the placement estimate,
with the clock nets modelled on M5. On the recorded run's tree database that
estimate read each unscheduled leaf 27.8 ps later to 12.4 ps earlier than
the routed wires, so the stage left the sinks 80.2 ps apart and the routed
database had them 86.4 ps apart, with the active coefficients' gated branch
early. Parasitics of a global route of the same database read every leaf
10.8 to 29.7 ps later than routed, a spread of 19 ps. After the release's
own balance and before the clock nets are repaired, release 1.4's tree
stage therefore:

- moves every leaf buffer that stands more than 25 um from the middle of
  its registers there (the release's delay buffers sit at their driver),
- routes the design globally with the routing stage's layers and
  adjustments and reads its parasitics,
- gives each gated branch and each leaf whose earliest unscheduled sink is
  more than 60 ps before the latest SLVT BUFx4 delay buffers of about
  18 ps each (rounded to whole buffers, gates first, each step measured
  again on an incremental global route), up to the latest sink, and gives a
  gate whose enable check keeps less than 10 ps the delay ahead of its
  clock pin that the check needs, within the same bound,
- swaps non-SLVT clock cells ahead of unscheduled sinks later than 355 ps
  on global routes (about 335 ps routed) to their SLVT twins,
- swaps the cells of a scheduled group's own branch that lands more than
  5 ps later than its plan, one at a time, keeping each swap only if it
  brings the group nearer its plan,

and measures again. Every clock gate and clock buffer is then held
(dont_touch) while any timing repair of the variant runs, in the tree,
routing and ECO stages, since the tree stage's setup repair had swapped the
active coefficients' gate to SLVT for its enable check and taken its branch
25 ps earlier than the balance left it. ``scripts/check_clocks.tcl`` then runs on the tree
stage's database with global-route parasitics (``TREE_PARASITICS``), and
``scripts/leaf_table.tcl`` with ``scripts/leaf_shift.py`` tabulates every
leaf at the tree stage, routed before the ECO and signed, at SS and FF.
The ECO keeps the release's port-capture leaf tuning and adds no other
clock cell.

ECO route
~~~~~~~~~

Release 1.3's ECO destroyed every signal wire, since its incremental route
stopped on DRT-1231 at ``u_fir.g_sat[2].scaled[3]/SE``. That flop sits at
the west end of a row in a 6 um channel between macros, and neither its
scan-enable net (33 pins) nor any of their cells was changed, moved or
resized by the ECO, and a fresh pin access left its preferred access point
where it was. The router raises the error while it sets up a region around
a changed net, for a pin that the region's existing wires reach but none
of whose access points lie inside the region. With that one net's wire
destroyed as well, the same ECO route ended with no violation. Release
1.4's ECO destroys the wires of the nets on new, moved or resized cells, as
the release ECO does, and before each detailed route runs the router's
first iteration on a copy of the database in a session of its own
(``scripts/route_probe.tcl``); the wires of the nets on any pin that it
reports are destroyed too, and the probe runs again until it reports none. The ECO's
log gives the nets routed again against all nets. Hold is repaired with an
18 ps margin, against the release's 12.

Repeatable build
~~~~~~~~~~~~~~~~

Release 1.3's recorded and release runs, both at 14 threads, had identical
databases up to the tree stage, and their routing-stage logs agree line for
line until the first iteration of the detailed route, where one counts
2,106 violations at 30% and the other 2,107. On the recorded run's tree
database, the routing stage's steps up to detailed routing repeated in four
runs at 3 threads, two of them with address-space randomization off
(identical guides, DEF, cells and connections), and detailed routing at
4 threads repeated byte for byte. Every detailed route of release 1.4, in
the routing stage, the ECO and the route probe, therefore runs at 4 threads
whatever the session's count, which costs about 15 minutes of routing a
build. The release run records a digest of every GDS layer
(``scripts/gds_layers.py``) in ``runs/release_1_4_layers.csv``, and
``make RELEASE=1.4 base-guard`` compares a rebuild with it
(``scripts/base_guard.py``) before a metal-only change.
