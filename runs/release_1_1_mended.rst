Release 1.1 laid out again with the mends
=========================================

Release 1.1 is laid out again from the mended RTL. Two faults lost or
corrupted data when the slice was driven as the interface specification and
the integration notes say, and two weaknesses of the flow and its checks made
a stated constraint weaker than claimed:

- ``BLOCK_CYCLES`` counted from a cycle after the accumulate-start window and
  stopped a cycle before the done phase, so a chain started at
  ``BLOCK_CYCLES`` lost its first two words. It now counts from the cycle in
  which the window is on ``win_data`` to the first cycle of the done phase
  (24,588 at ``TAPS`` 6, against 24,586 before).
- The cfg slave took an access at the edge after its readies rose whether or
  not the valids were still 1, so a write cut by a cfg reset before its
  handshake took effect. ``ACCEPT`` now goes to ``EXEC`` only at an edge with
  the valids still 1, and back to ``IDLE`` otherwise.
- ``flow/cts.tcl`` and ``flow/route.tcl`` lifted the whole cell bar with SLVT,
  so their repairs could choose SLVT clock gates. They now lift SLVT alone.
  ``scripts/check_cells.tcl`` counts every barred cell beyond the RTL's own
  clock gates.
- ``scripts/check_clocks.tcl`` held only each scheduled group's mean to the
  plan. It now holds the earliest and the latest sink.

The testbench gained the chain at exactly ``BLOCK_CYCLES`` (and a cycle
earlier) and accesses cut by a cfg reset before their handshake, and
``make ci-mend`` shows both failing on the faulty RTL
(``tests/cases/faults_31.patch``).

The handed-off database is the third run's: the second run's layout with
release 1.0's ECO run again, which now puts every SRAM clock within 15 ps of
plan by threshold swaps on the routed parasitics.

Releases 1.2 and 1.3 are built from the same RTL and scripts. They were not
rebuilt, and their signed databases carry both faults.

First run (r11a)
----------------

``make NUM_THREADS=12 signoff`` on a clean clone of d9efc69 with an empty
build folder. Release 1.0's flow ran to its ECO database in 64 minutes.

The chain input ECO then stopped twice, and was mended in the same clone:

- It expected the select logic between ``chain_in_valid`` and the addend
  registers to be one AOI211 behind an inverter. Synthesis of the mended RTL
  maps it as a NAND2 and an AO21 that the early-word flag shares. The ECO
  now traces that cone: a gate that also reaches other registers gets a copy
  with the valid input tied high, and a gate that reaches only the addend
  registers is rewired in place (2 gates copied, 30 rewired).
- It stopped below +10 ps of setup at SS anywhere in the block, and the
  release 1.0 database already read +9.5 ps on lane 3's accumulate path,
  which the patch does not touch and may not resize. The gate now holds the
  patch's own paths (through its cells, into the addend registers, from the
  chain inputs) to +10 ps (they read +75.6 ps) and the block to the limit.

Sign-off of that database (``make signoff`` at f7193e2, stages reused)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 16 pins over; worst clone14854/A 0.3377 ns (at most 0.32),
                u_loopback.u_wr_ptr_sync.q[3]$_DFF_P_/SE 0.3372 ns (at most 0.32)
   SIGNOFF FAIL amxeq_slice_eco (not signed off): 28 passed; failed: electrical

and the clock check, with its per-sink rule::

   MISS func ss     offset sram_early against plan   earliest -66.0, latest -54.5, mean -62.3 ps, plan -50.0 (limit 15.0 ps)

The 16 pins are the scan-enable loads of the loopback and monitor
synchronizers and FIFO words on one net, driven by a BUFx24 that also feeds
three large buffers. The ECO may not resize a released driver, so it now
reads the pins over the slew limit before its edits and moves them to a
BUFx12f of their own. On this database that passed sign-off's electrical,
frozen, equivalence and structure checks.

The SRAM group was built 10.6 ps short of its target at the tree stage: the
branch hangs on a tree net, and one more delay buffer ahead of it overshot
further than the gap. The lanes ended 4.6 to 6.6 ps over their target with
the size of their last delay buffer alone, and routed their latest sinks
read +45.0 ps against +30 planned, at the edge of the 15 ps.

- ``flow/skew_apply.tcl`` now sizes the SRAM branch buffer, then its channel
  drivers, to bring the macros' mean nearest the target. Sizing each macro's
  own tap down did not delay it on this placement, and was dropped.
- ``tune_delays`` (``flow/clock_query.tcl``) also sizes the buffer before a
  group's last delay buffer.

On the same placement the tree stage then built ``sram_early`` at -51.5 ps
against -50 at SS, and the lanes at +29.7 to +31.7 ps against +30.

Second run (r11b), recorded and released
----------------------------------------

``make NUM_THREADS=12 signoff`` on a clean clone of c1df226, with the first
run's synthesis, floorplan, power grid and placement copied in (their stage
keys were unchanged), from the tree stage on. At the tree stage the SRAM
branch took a BUFx10 (mean 219.1 ps against a target of 220.1 ps), and the
lanes landed within 0.7 ps of theirs. The release 1.0 ECO found one setup
endpoint and 43 hold endpoints (4 hold buffers). The chain input ECO found
no pin over the slew limit, copied 2 gates and rewired 30, added 126 cells
with buffering and routed 196 nets again with 0 violations. Its own gate read
setup +17.0 ps in the block and +65.7 ps on the patch's paths, hold +10.9 ps.

The recorded run ended ``SIGNOFF PASS amxeq_slice_eco: 29 passed`` and wrote
17 figures (commit 578901b). The release run,
``make NUM_THREADS=12 signoff SIGNOFF_FLAGS=--release`` in the same clone at
578901b, found every stage's inputs unchanged and ended::

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS amxeq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The FF power and IR run, the cell, scan-shift, floorplan, pin, four-state,
view and lane checks passed. ``scripts/check_clocks.tcl`` failed on one item
in each mode and corner::

   MISS func ss     offset sram_early against plan   earliest -65.8, latest -46.8, mean -52.4 ps, plan -50.0 (limit 15.0 ps)
   MISS func ff     offset sram_early against plan   earliest -55.6, latest -43.0, mean -47.6 ps, plan -40.0 (limit 15.0 ps)

The earliest macro is the coefficient SRAM ``u_coef.u_sets.u_macro``, which
stands alone in the north-west corner on a channel driver of its own. The
placement estimate at the tree stage put all 17 macros within 9 ps (214.7
to 223.8 ps against 220.1 ps), so a step that delayed each macro more than
8 ps ahead of its target inserted nothing there (tried on this placement
and taken out again). The routed lead of that macro needs a trim on routed
parasitics, which the chain input ECO may not make (the tree is frozen
against release 1.0) and release 1.0's ECO did not make then. The miss
stood in ``signoff/pending`` until the third run.

Trial of a routed SRAM trim (not kept)
--------------------------------------

A delay buffer was tried first on the second run's routed database, in its clone
with ``flow/eco.tcl`` changed and not committed. Release 1.0's ECO read each
SRAM clock on the routed parasitics, against the mean of the unscheduled
``core_clk`` sinks, and put SLVT delay buffers (BUFx4, taken as 18 ps each
at SS) ahead of every macro more than 9 ps ahead of plan. It found only the
coefficient SRAM (-65.5 ps against -50) and gave it one buffer. The run went
on through the chain input ECO to sign-off, which passed (29 checks, setup
+17.2 ps, hold +10.9 ps), but the clock check read::

   MISS func ss     offset sram_early against plan   earliest -56.3, latest -27.4, mean -50.3 ps, plan -50.0 (limit 15.0 ps)
   ok   func ff     offset sram_early against plan   earliest -52.9, latest -33.8, mean -46.4 ps, plan -40.0 (limit 15.0 ps)

One BUFx4 driving the macro's clock pin added about 38 ps at SS, twice the
figure taken, and moved the coefficient SRAM 22.6 ps late. It was not
kept. The third run measures each change on the routed parasitics instead,
and changes thresholds rather than adding cells, so no new net needs an
estimate.

Third run: SRAM clocks trimmed in release 1.0's ECO (r11b, handed off)
----------------------------------------------------------------------

Release 1.0's ECO (``flow/eco.tcl``, section "SRAM CLOCKS", f44b022) now
reads every macro's clock on the routed parasitics at SS and FF, against the
mean of the 3,607 unscheduled ``core_clk`` sinks (255.4 ps at SS, 176.1 ps
at FF). A macro more than 9 ps ahead of plan at either corner has the
buffers that drive it alone, back to the first net with other loads, tried
at every slower threshold of their master. Thresholds of one master share
footprint and pins, so no cell moves and no net is routed again. Each mix is
timed at both corners and the one whose worse corner lies nearest plan is
kept. A probe on the second run's routed database, before the step was
written, timed the coefficient SRAM's clock at each threshold of its two
private buffers (arrival in ps):

.. list-table:: Coefficient SRAM clock against its two private buffers' thresholds
   :header-rows: 1

   * - Tap (BUFx12), channel driver (BUFx16f)
     - Arrival SS / FF
   * - SLVT, SLVT (as built)
     - 189.9 / 120.8
   * - LVT, SLVT
     - 195.5 / 122.7
   * - RVT, SLVT
     - 205.0 / 125.9
   * - SLVT, LVT
     - 196.5 / 122.9
   * - SLVT, RVT
     - 209.6 / 128.6
   * - LVT, LVT
     - 202.0 / 124.6
   * - RVT, LVT
     - 211.4 / 127.7
   * - RVT, RVT
     - 224.6 / 133.4

A threshold step delays about three times as much at SS as at FF, so the
largest one overshoots at SS before it reaches plan at FF. The step found
seven macros (log ``eco/eco.log``):

.. list-table:: SRAM clocks in release 1.0's ECO, offsets against -50 ps (SS) and -40 ps (FF)
   :header-rows: 1

   * - Macro
     - Before, SS / FF
     - After, SS / FF
     - Swap
   * - ``u_coef.u_sets``
     - -65.5 / -55.3
     - -45.8 / -47.5
     - channel driver BUFx16f SLVT to RVT
   * - ``u_capture.g_channel[0].g_bank[1]``
     - -55.5 / -50.5
     - -48.4 / -47.8
     - tap BUFx12 SLVT to LVT
   * - ``u_capture.g_channel[0].g_bank[3]``
     - -55.0 / -50.0
     - -48.0 / -47.4
     - tap BUFx12 SLVT to LVT
   * - ``u_loopback.g_bank[1]``
     - -55.6 / -52.3
     - -47.9 / -49.3
     - tap BUFx12 SLVT to LVT
   * - ``u_loopback.g_bank[2]``
     - -54.6 / -51.2
     - -46.8 / -48.1
     - tap BUFx12 SLVT to LVT
   * - ``u_loopback.g_bank[5]``
     - -55.8 / -52.6
     - -48.1 / -49.5
     - tap BUFx12 SLVT to LVT
   * - ``u_loopback.g_bank[6]``
     - -56.1 / -52.7
     - -48.4 / -49.8
     - tap BUFx12 SLVT to LVT

The run was ``make NUM_THREADS=12 signoff`` in the second run's clone,
brought to f44b022. Every stage before release 1.0's ECO found its inputs
unchanged. The ECO then found the same setup endpoint and 43 hold endpoints
(4 hold buffers) and routed 130 nets again with 0 violations, and the chain
input ECO added 126 cells and routed 196 nets again, with setup +17.0 ps in
the block and hold +10.9 ps. Sign-off ended ``SIGNOFF PASS amxeq_slice_eco:
29 passed`` and wrote 17 figures (commit 9ca5018, which also took the clock
check's row out of ``signoff/pending``). Every own script passed and make
exited 0. The release run,
``make NUM_THREADS=12 signoff SIGNOFF_FLAGS=--release`` in the same clone at
9ca5018, found every stage's inputs unchanged and ended::

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS amxeq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own script passed again, and make exited 0. The clock check now
reads::

   ok   func ss     offset sram_early against plan   earliest -51.5, latest -46.1, mean -48.5 ps, plan -50.0 (limit 15.0 ps)
   ok   func ff     offset sram_early against plan   earliest -49.9, latest -42.6, mean -46.1 ps, plan -40.0 (limit 15.0 ps)

The 17 macros now lie within 5.4 ps of each other at SS and 7.3 ps at FF.
Setup, hold, skew, insertion, cell counts and area read as in the second
run; standard-cell power fell by 0.03 mW at SS, in the clock power of the
seven buffers taken off SLVT.

Clean build (r11d)
------------------

``make NUM_THREADS=12 signoff SIGNOFF_FLAGS=--release`` on a clean clone of
16a6ace (the third run's sources with documents and records only changed
after 9ca5018) with an empty build folder, 22:42 to 00:29 (1 h 47 min),
beside a CI run for its first 22 minutes. It ended::

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS amxeq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own script passed and make exited 0. Its synthesis netlist and its
placed, tree, routed, ECO and chain-ECO databases are byte-identical to the
third run's (``sha256sum``), and ``scripts/gds_layers.py`` gives the same
digest for all 43 layers of the two final GDS files; the files themselves
differ only in 1,182 bytes, all inside the date fields' records (BGNLIB and
BGNSTR). Release 1.0's ECO read and swapped the same seven SRAM clock
buffers.

Figures
-------

.. list-table:: Release 1.1's mended layout against its first layout (signoff and own scripts)
   :header-rows: 1

   * - Figure
     - Mended layout (third run's release run, 9ca5018)
     - First layout
   * - ``func`` setup SS / TT / FF
     - +17.0 / +126.6 / +178.3 ps
     - +18.8 / +120.7 / +168.8 ps
   * - ``func`` and ``shift`` hold SS / TT / FF
     - +13.1 / +10.8 / +10.9 ps
     - +26.5 / +18.5 / +10.0 ps
   * - ``shift`` setup SS / TT / FF
     - +5,810 / +6,076 / +6,218 ps
     - +5,776 / +6,042 / +6,195 ps
   * - ``BLOCK_CYCLES`` on the bench
     - 24,588
     - 24,586
   * - frozen against the run's own release 1.0 database
     - 126 cells added, 0 removed, resized or moved, 208 nets rerouted
     - 136 cells added, 224 nets rerouted
   * - skew SS / FF, insertion SS / FF
     - 61.6 / 60.6 ps, 319.0 / 228.3 ps
     - 51.7 / 53.4 ps, 321.4 / 219.2 ps
   * - every scheduled sink against plan, SS / FF
     - within 9.8 / 9.9 ps (lanes 9.8 / 8.5, SRAMs 3.9 / 9.9)
     - group means within 5.7 / 4.5 ps (sinks not judged)
   * - hold buffers, SLVT, utilization
     - 4.03%, 6.03%, 54.06%
     - 3.95%, 5.23%, 54.01%
   * - barred cells beyond the RTL's clock gates
     - 0 (34 gates, all ``ICGx1_ASAP7_75t_R``)
     - not counted
   * - standard-cell power SS / FF
     - 20.90 / 32.86 mW
     - 20.76 / 32.65 mW
   * - IR drop SS / FF (estimates)
     - 2.14% (13.5 mV) / 1.80% (13.9 mV)
     - 1.91% (12.0 mV) / 1.59% (12.3 mV)
   * - lane chain input requirement, west clock-to-output (SS)
     - 257.7 ps, 182.2 ps
     - 259.5 ps, 201.8 ps
   * - lane chain setup SS / hold FF
     - +420.1 / +33.8 ps
     - +420.6 / +39.4 ps
   * - placed cells, cell area, wire
     - 47,933, 6,374.3 um2, 394,368 um
     - 47,528, 6,351.2 um2, 388,094 um
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst setup path at SS is ``active[67]`` into an FIR product register
(+17.0 ps), and the worst hold path ``u_lms.g_lane[1].u_lane.product[1]``
into ``gradients[309]`` (+13.1 ps at SS, +10.8 ps at TT). The three worst
paths of every mode, corner and check are in ``runs/worst_paths.txt`` and the
layout is ``runs/layout.png``. The standard-cell power is sign-off's power
less the macros' on the whole workload; TT was not rerun.

What was not run
----------------

- Releases 1.2 and 1.3 were not rebuilt, and their databases were not
  checked for barred cells.
- The gate-level simulation of the new bench checks ran inside sign-off's
  gatesim (24 of 24 items on the synthesized and final netlists); no other
  netlist simulation of them was made.
- The routing stage ran at 12 threads in every run. The one clean build
  (r11d) repeated the third run exactly; no build at another thread count
  was compared.
- The third run redid release 1.0's ECO and every later stage in the second
  run's clone; the stages before it (synthesis to routing) are the second
  run's, built from the same sources.
