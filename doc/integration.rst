Integration notes for amxeq_slice
=================================

A lane places 32 ``amxeq_slice`` blocks side by side. The DSP stage abuts the
north edge, the serializer the south edge, and each slice abuts its
neighbours at the gradient chain on the west and east edges. The slices keep
one coefficient set for the whole lane only if the lane drives them as one.
These notes give what the lane must do for that, and what the slice assumes
at its edges. Ports and registers are specified in the interface
specification.

The slice is handed off as release 1.1's mended layout: the chain input ECO
on the release 1.0 database laid out from the mended RTL
(``build/chain_final``). Every measured figure of release 1.1 in these
notes, the lane composition on its hand-off views included, comes from its
release run (``make signoff SIGNOFF_FLAGS=--release`` at commit 9ca5018),
whose databases a clean build of commit 16a6ace repeated byte for byte. The
views are checked by ``scripts/check_views.tcl`` and composed by
``scripts/lane_compose.tcl``.

Lane-wide rules
---------------

* Reset the core domains of all 32 slices together.
* Hold each reset port low for at least 40 ns with all three clocks running.
* Hold ``win_valid`` low from the assertion of ``core_rst_n`` until at least
  4 ``core_clk`` cycles after its release. Two slices' reset synchronizers
  can release one cycle apart, and this keeps their window counters equal.
* Program the same ``CAPTURE_START``, ``ACCUM_START``, ``LOAD_COUNT`` and
  ``STEP`` into all slices, and arm each count before the window it names
  arrives. Capture, accumulation and set loads then happen in the same cycle
  in every slice.
* Send the ``4*TAPS`` chain words back to back, index 0 first, and the
  ``4*TAPS`` lane-total words on ``gtot`` the same way. A cycle without valid
  restarts the word index.
* Send words of 0 into the west end of the chain. The shift by one leaves
  room for 32 slices of full-scale gradients and about 8 M more, not for a
  second full-scale term.
* Start the chain no earlier than ``BLOCK_CYCLES`` cycles after the cycle in
  which the window numbered ``ACCUM_START`` is on ``win_data``. A word that
  arrives in any phase but done, idle included, is passed on unchanged and
  sets ``STATUS.EARLY_CHAIN``, and the slice's gradient is then missing from
  the total.
* During loopback, replay the 2,048 captured windows, and have the monitor
  receiver stamp each sample with the number of the matching captured window
  (``CAPTURE_START`` + row). A sample stamped with the current window number
  falls outside the accepted range and is dropped.

In the 150 GS/s grade the same rules hold at ``core_clk`` 853.333 ps. The
reset minimum stays 40 ns, which is 47 core cycles there. The loopback phase
lasts ``ACCUM_START - CAPTURE_START - 2048`` windows, counted modulo 65,536,
so at most 63,488. The 8,192 monitor samples take 61,440 windows at one
window a cycle, so the monitor receiver's repeats and latency must fit in the
remaining 2,048 windows (3.3%, against 10.7% at 914.3 ps). Words that arrive
after ``ACCUM_START`` are dropped and counted in ``DROP_COUNT``. The grade's
port budgets are in the specification, section 150 GS/s grade.

A slice whose core domain is reset alone restarts its window counter and is
out of step with the lane until the next lane-wide core reset. Its capture,
accumulation and set loads fire in the wrong cycles until then.
A cfg or mon reset alone does not touch the window counter.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by 2 in the chip divider, with its
rising edges aligned to those of ``core_clk``. The two are timed as one
synchronous pair with no exception, so the lane must deliver them balanced to
each other at the slice's clock pins. ``mon_clk`` comes from the monitor
receiver and is asynchronous to both. All three clocks must run during
reset.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Mean register arrival SS / FF
   * - ``core_clk``
     - 914.286 ps
     - main clock
     - 229.9 / 166.3 ps
   * - ``cfg_clk``
     - 1828.571 ps
     - ``core_clk``/2, rising edges aligned
     - 244.9 / 164.0 ps
   * - ``mon_clk``
     - 6.4 ns
     - asynchronous
     - 63.8 / 44.4 ps

The mean arrival is taken from the slice's clock pin with no driving cell,
as the Liberty view is, and is written beside it in
``amxeq_slice_ss_arrival.csv`` and ``amxeq_slice_ff_arrival.csv``. Sign-off
reads 261.1 and 177.2 ps for ``core_clk``, because its SDC puts a BUFx4 on
the clock port. The lane tree must bring the registers of the DSP stage, the
serializer and the neighbouring slices to the slices' mean arrival, not to
their clock pins.

Neither this note nor the interface specification gave a skew between
neighbouring slices. This note proposes that the lane tree deliver ``core_clk`` to
two abutted slices within 30 ps of each other at both corners. The lane
composition below uses this figure. It is a proposal for the lane owner,
and it holds only once the lane owner confirms it.

Port timing
-----------

Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with
5 fF in both modes. The budget is the delay outside the slice, counted from
the mean clock arrival at the slice's registers. An input may arrive up to
the budget after that mean edge and must not change before it (minimum
budget 0). An output must be valid the budget ahead of the next mean edge
and must not change before the mean edge (minimum budget 0). The slice's share is the period
less the budget and the 3% setup uncertainty (27.4 ps for ``core_clk``).
Hold uncertainty is 10 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside
     - Inside
   * - ``win_data``, ``win_valid``
     - north
     - core
     - input 410 ps
     - 477 ps
   * - ``gtot_data``, ``gtot_valid``
     - north
     - core
     - input 500 ps
     - 387 ps
   * - ``dac_data``, ``dac_valid``
     - south
     - core
     - output 365 ps
     - 522 ps
   * - ``chain_in_data``, ``chain_in_valid``
     - west
     - core
     - input 320 ps
     - 567 ps
   * - ``chain_out_data``, ``chain_out_valid``
     - east
     - core
     - output 320 ps
     - 567 ps
   * - ``s_axi_*``
     - west
     - cfg
     - input and output 820 ps
     - 954 ps
   * - ``mon_data``, ``mon_valid``
     - west
     - mon
     - input 2.6 ns
     - 3.6 ns
   * - every port in ``shift``
     -
     - shift
     - 3 ns (30% of 10 ns)
     - 6.7 ns

The SDC refers every budget to the register nearest the mean arrival, so the
reference follows the built tree at each corner. Sign-off holds every
register on a port path within 5% of the period of the mean. In release
1.1's mended layout the largest distance for ``core_clk`` is 38.8 ps at SS
(``u_lms.g_lane[2].u_lane.product[12]``) and 29.2 ps at FF
(``u_capture.window[22]``), against 45.7 ps. For ``cfg_clk`` it is 9.3 ps at
SS and 11.2 ps at FF against 91.4 ps, and for ``mon_clk`` under 2 ps.

The skew schedule moves no port register. Its SRAM group is not counted in
the mean, because macros are left out of it, and its four late accumulator
groups are counted with all other registers. The schedule therefore reaches
the ports only through the mean, which the views and the arrival tables
already contain.

Lane composition
----------------

``scripts/lane_compose.tcl`` puts two instances of the slice's own Liberty
cell in a generated netlist, slice n on the west and slice n+1 on the east,
with ``chain_out`` of the west slice wired to ``chain_in`` of the east one.
One ideal ``core_clk`` reaches both clock pins, and the east pin is moved by
the 30 ps neighbour skew, earlier for setup and later for hold. The chain
wire has no resistance or capacitance, so the output arc sees only the
neighbour's pin capacitance. The lane adds no derate of its own, because the
arcs already hold the slice's. The north and south ports of the west slice
get exactly the outside share, counted from the mean arrival in the
arrival table. Setup is timed with the SS view and hold with the FF view,
each in a session of its own.

.. list-table:: Lane composition on the views of release 1.1's mended layout (its first layout in brackets)
   :header-rows: 1

   * - Path
     - Check
     - Slack
   * - chain, west to east, 30 ps skew
     - setup SS
     - +420.1 ps (+420.6)
   * - chain, west to east, 30 ps skew
     - hold FF
     - +33.8 ps (+39.4)
   * - north ``win_*`` at 410 ps
     - setup SS
     - +73.5 ps (+72.1)
   * - north ``gtot_*`` at 500 ps
     - setup SS
     - +93.9 ps (+90.3)
   * - south ``dac_*`` at 365 ps
     - setup SS
     - +261.1 ps (+216.1)
   * - north ``win_*`` at 0 ps
     - hold FF
     - +23.1 ps (+27.3)
   * - north ``gtot_*`` at 0 ps
     - hold FF
     - +23.3 ps (+32.7)
   * - south ``dac_*`` at 0 ps
     - hold FF
     - +53.1 ps (+55.3)

The two chain budgets fit the period with room. Together with the 30 ps
skew and 27.4 ps of uncertainty, 320 + 320 ps leave 216.9 ps of the
914.3 ps. Each side also keeps within its own share, which
``lane_compose.tcl`` judges with ``LANE_SPLIT=1``. The west slice's
``chain_out`` is valid 182.2 ps after its mean arrival, 137.8 ps inside the
east slice's 320 ps input budget, and the east slice's ``chain_in`` needs its
data 257.7 ps before its next mean edge, 62.3 ps inside the west slice's
output budget. The lane can therefore budget the two sides of the abutment
separately.

In release 1.0 the chain input needed 518.3 ps, 198.3 ps more than the
output budget leaves, because ``chain_in_valid`` chose the addend through
five gates ahead of the addend registers, and the pair closed only on the
short output side (189.1 ps). Release 1.1 chooses the addend from
registered state and lets the registered valid choose at the output
registers, with the same values at every port in every cycle, given resets
of at least two cycles (``formal/chain_eco.sby``).

The chain needs no wire of its own, because the chain pins face each other
across the abutment (see Pins and layers). The composition above therefore
holds for abutted slices as they are.

At the 150 GS/s grade the same composition runs with ``LANE_PERIOD`` of
853.333 ps and the grade's budgets (``LANE_BUDGETS``), on the grade's views
from its recorded run (commit dbe06ee).

.. list-table:: Lane composition on the views of the 150 GS/s grade
   :header-rows: 1

   * - Path
     - Check
     - Figure
   * - chain budgets 298.7 + 298.7 ps with 30 ps skew and uncertainty
     - setup SS
     - 653.0 of 853.3 ps, +200.3 ps
   * - west ``chain_out`` valid after its mean arrival
     - setup SS
     - 167.4 ps (budget 298.7 ps)
   * - east ``chain_in`` needs its data before its mean edge
     - setup SS
     - 238.8 ps (budget 298.7 ps)
   * - chain, west to east, 30 ps skew
     - setup SS
     - +398.2 ps
   * - chain, west to east, 30 ps skew
     - hold FF
     - +36.5 ps
   * - north ``win_*`` at 383 ps
     - setup SS
     - +45.6 ps
   * - north ``gtot_*`` at 467 ps
     - setup SS
     - +95.1 ps
   * - south ``dac_*`` at 341 ps
     - setup SS
     - +135.8 ps
   * - north ``win_*`` at 0 ps
     - hold FF
     - +26.1 ps
   * - north ``gtot_*`` at 0 ps
     - hold FF
     - +36.0 ps
   * - south ``dac_*`` at 0 ps
     - hold FF
     - +61.0 ps

The grade's slice drops into release 1.1's slot: its LEF matches release
1.1's pin table in all 420 pins (``scripts/compare_pins.py``).

Hold margin for flat timing
---------------------------

The slice's own hold slack at FF is +10.9 ps, on a register-to-register
path (``u_lms.g_lane[3].u_lane.product[13]`` into ``gradients[511]``), and
its worst port path keeps +11.1 ps, on an AXI write-data input
(``s_axi_wdata[29]`` into ``req_wdata[29]``). Flat timing of a top in ``sta``
has read hold inside a block 4 to 6 ps worse than the block alone, so up to
6 ps of that margin can be used up at the lane. A lane that times flat must
check hold at FF on the slice's internal paths, not only at its ports.

Pins and layers
---------------

The slice is 149.04 by 268.38 um. Signal pins are 0.5 um deep at the die
edge, on M4 at the west and east edges and on M5 at the north and south
edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - ``gtot_valid``, ``gtot_data`` (33), ``win_valid``, ``win_data`` (129),
       west to east
   * - south
     - M5
     - ``dac_data``, ``dac_valid`` (33), ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode`` (18)
   * - west
     - M4
     - ``chain_in_valid``, ``chain_in_data`` (33), ``s_axi_*`` (106),
       ``mon_*`` (27), three clocks, three resets
   * - east
     - M4
     - ``chain_out_valid``, ``chain_out_data`` (33)

Each valid input takes the western slot of its north group, because it
drives the window counter, the set-load logic and the lane-total update at
the west end of the north band. ``gtot_valid`` is at x = 37.7 um with
``gtot_data`` from 38.4 to 59.0 um, and ``win_valid`` is at x = 59.6 um with
``win_data`` from 60.3 to 145.6 um.

The chain pins face each other pin for pin. ``chain_out_data[i]`` on the east
edge is at the height and on the layer (M4) of ``chain_in_data[i]`` on the
west edge, from y = 176.1 um for bit 0 to 217.7 um for bit 31 at a
1.344 um pitch. ``chain_in_valid`` and ``chain_out_valid`` share the southern
slot of the group at y = 174.7 um, next to the addend registers and the word
index that the valid enables. Abutted slices therefore join the chain with
no jog.

The LEF obstructs M1 to M9 over the whole die, so the lane routes nothing
across a slice. The supply pins are straps on M9 over the full core height
(y = 2.151 to 266.229 um), 1.6 um wide: 13 for ``VDD`` from x = 6.56 um and
14 for ``VSS`` from x = 3.36 um, each net at a 10.8 um pitch.

Power
-----

Macro power is assumed, not measured: 6 mW per ``fakeram_256x128``, 2.5 mW
per ``fakeram7_256x32`` and 3 mW for the ``fakeram7_64x256``, 71 mW in total at
all corners. Sign-off adds this to the 52.3 mW that the macros' typical
Liberty views give, so it counts 123.3 mW for the macros. The logic adds its
power at the activity of the workload run. In release 1.1's mended layout
the slice draws 144.2 mW at SS (about 229 mA per rail at 0.63 V) and
156.1 mW at FF (the release run and its FF drop run).

The slice's static drop is held to 3% of the supply per rail, measured from
its M9 supply pins. The sign-off sources stand on every M9 strap at a
43.2 um pitch along it (``VDD`` at y = 10.8 + 43.2k um, ``VSS`` at
y = 32.4 + 43.2k um), so the lane grid must place a via onto each strap at
that pitch or closer. The drop in the lane grid itself adds to the slice's
own and needs its own share of the chip's budget.

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice's own drop
     - Limit
     - Left for the lane grid
     - Source
   * - SS
     - 2.14% (13.5 mV)
     - 3%
     - 0.86%
     - sign-off run, estimate
   * - FF
     - 1.80% (13.9 mV)
     - 3%
     - 1.20%
     - FF drop run, estimate

Both figures are for ``VDD``, the worse rail, whose worst point is the
register tree's root buffer ``clkbuf_0_core_clk_regs`` (``VSS`` drops 1.57% at
SS and 1.12% at FF). They rest on the assumed macro power, so they are estimates.

The 150 GS/s grade assumes the macro power scaled with the clock, 6.43 mW per
``fakeram_256x128``, 2.68 mW per ``fakeram7_256x32`` and 3.21 mW for the
``fakeram7_64x256``, 76.1 mW in all. In the grade's recorded run
(``make GRADE=150 signoff``, commit dbe06ee) the slice draws 155.0 mW at SS
(about 246 mA per rail at 0.63 V) and 167.5 mW at FF, with the same sources
and supply pins as release 1.1.

.. list-table::
   :header-rows: 1

   * - Corner, grade 150
     - Slice's own drop, ``VDD``
     - ``VSS``
     - Limit
     - Left for the lane grid
     - Source
   * - SS
     - 2.05% (12.9 mV)
     - 1.68% (10.6 mV)
     - 3%
     - 0.95%
     - sign-off run, estimate
   * - FF
     - 1.61% (12.4 mV)
     - 1.23% (9.5 mV)
     - 3%
     - 1.39%
     - FF drop run, estimate

At the grade the lane grid keeps 0.95% of the supply at SS, against 0.86%
beside release 1.1's mended layout (1.09% beside its first layout).

Release 1.3 has release 1.1's macro power, die, supply pins and sign-off
sources, with less standard-cell power. In its recorded run (``make
RELEASE=1.3 signoff``, commit 6e6b9dc) the slice draws 142.1 mW at SS (about
226 mA per rail at 0.63 V), 145.4 mW at TT and 152.6 mW at FF, of which the
standard cells take 18.83, 22.17 and 29.34 mW (release 1.1's first layout:
20.76, 24.47 and 32.65 mW; its mended layout 20.90 mW at SS and 32.86 mW at
FF) and the SRAMs 123.27 mW, assumed. Every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Corner, release 1.3
     - Slice's own drop, ``VDD``
     - ``VSS``
     - Limit
     - Left for the lane grid
     - Source
   * - SS
     - 2.01% (12.7 mV)
     - 1.57% (9.9 mV)
     - 3%
     - 0.99%
     - sign-off run, estimate
   * - FF
     - 1.56% (12.0 mV)
     - 1.21% (9.3 mV)
     - 3%
     - 1.44%
     - FF drop run, estimate

The drop at SS is 0.10 points above that of release 1.1's first layout
(1.91%) although the slice draws less; its worst point on ``VDD`` is at an
SRAM tap (``sram_tap0_3_5``). Why it rose was not looked into. Release 1.1's
mended layout drops 2.14%, at the register tree's root buffer. The lane grid
keeps 0.99% of the supply beside release 1.3, against 0.86% beside release
1.1's mended layout.

Release 1.3's hand-off views are built and checked like release 1.1's
(``make RELEASE=1.3 handoff-views``, ``scripts/check_views.tcl`` passed in
the recorded run). Its port budgets are release 1.1's; in the lane
composition (``LANE_SPLIT=1``) its chain input needs its data 288.8 ps
before the mean edge and its chain output is valid 175.4 ps after it, both
inside 320 ps, and hold at FF on the lane's own paths is +26.9 ps or more.
Inside the block, hold at FF ends at +8.0 ps, 2.0 ps under the +10 ps that
flat timing in the lane asks for (4 to 6 ps worse than alone): a lane that
times release 1.3 flat should expect up to about 2 ps of hold repair inside
it.

Hand-off views
--------------

``make handoff`` builds the database and its views (``make eco``), copies
them into ``build/handoff`` and runs ``scripts/check_views.tcl`` and
``scripts/lane_compose.tcl``. It fails if either check fails.
``make handoff-views`` does the same for a build that is already there.
Nothing in the folder is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - abstract with pins, obstructions on M1 to M9 and the M9 supply pins
   * - Liberty
     - one per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - arrival table
     - mean register arrival of each clock, one per corner
   * - netlist
     - final Verilog netlist
   * - SPEF
     - parasitics of the routed block, per corner
   * - SDC
     - one per mode, ``func`` and ``shift``
   * - skew schedule
     - each planned offset with its path, reason, planned and as-routed
       values, and the hold-buffer area against its limit

Each Liberty view is written in a session with one corner loaded and no
driving cell, so its arcs count from the clock pin. ``write_timing_model``
leaves the SDC's derates out of its setup and hold arcs, so every port arc is
measured again with the derates and written over the model's value. The SS
view carries the latest clock-to-output, for setup, and the FF view the
earliest, for hold. The cell is not marked as a macro, because OpenSTA would
otherwise take the clock tree path arcs off both ends of every path through
it. Of the 1,390 port arcs measured again in the release run, the largest
moved 34.3 ps from the model's value at SS and 45.0 ps at FF (the views'
logs); without the new values each such error would pass into the lane
composition's slacks. The reset ports keep the model's arcs, since they are
asynchronous and bounded by ``set_max_delay``.

``scripts/check_views.tcl`` compares the LEF's pins (name, layer, rectangle,
direction, use) with the database's, checks that every layer in use and M1
to M7 are obstructed over the core, and compares the worst setup and hold
requirement of each input group and the clock-to-output of each output group
with flat timing of the block at that corner (within 1% or 0.5 ps). It
compares every port's arcs, so a single wrong arc fails it.

The SRAMs have a typical timing view only, which the SDC derates for SS and
FF, so timing figures that rest on an SRAM path are estimates. That includes
the Liberty arcs and the skew schedule rows of the SRAM clock pins.

Spare cells and metal-only changes (release 1.4)
------------------------------------------------

Release 1.4 holds spare cells for late fixes made in the metal layers only.
Gate clusters of 2 NAND2, 2 NOR2, 2 INV, 1 XOR2, 1 XNOR2, 1 AO22 and 1 BUF,
with their inputs on a TIEHI and a TIELO of their own, lie on a grid of
25 um over every standard-cell row, with more beside the DAC output
registers, the CONTROL decode and the STATUS read path. Six SDFHx1 spare
flip-flops sit in the scan chains of their clocks (four ``core_clk``, one
``cfg_clk``, one ``mon_clk``). ``make RELEASE=1.4 signoff`` writes the spare
table (``amxeq_slice_spares.csv``: instance, cell, x and y in um, clock,
cluster) beside the hand-off views.

A metal-only change is made on a rebuild of release 1.4's database, which
``make RELEASE=1.4 base-guard`` compares layer by layer with the digests of
the released GDS before anything changes. ``flow/metal_eco.py`` takes a
patch netlist over the spare functions (``eco/full_scale/patch.v`` for
release 1.5), maps each gate onto a free spare near its loads, connects it
on M1 to M4 with every other net held as it is, and writes a new final
folder. Its sign-off configuration lists the base layers, pins, pin order,
outline, clock tree and the layers M5 to M9 with V4 to V9 under
``[frozen]``. A net that the change taps must run below M5 in the base, or
the change taps a buffered copy of it; release 1.5's needs are in
``eco/full_scale/README.md``.

Scan
----

The slice has 8 scan chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0
to 5 are on ``core_clk``, chain 6 on ``cfg_clk`` and chain 7 on ``mon_clk``.
In shift, ``scan_en`` and ``test_mode`` are 1 and all three clocks run at
100 MHz. The scan flops have only an inverted output, so each stage inverts
and the pattern generator must allow for it.
