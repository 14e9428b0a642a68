Spare cells and repeatable builds, release 1.4
==============================================

Release 1.4 is release 1.3's slice with spare cells, built from synthesis by
``make RELEASE=1.4`` in ``build/grade_sp``. The plan is in the
specification, section "Spare cells and repeatable builds (release 1.4)".
Power and IR drop rest on the SRAMs' typical-only views and the assumed
macro power, so those figures are estimates. Trials ran in folders under
``/var/cache`` that are not kept, at low thread counts beside each other, so
their run times say little.

Clock leaves of release 1.3
---------------------------

``scripts/leaf_table.tcl`` tabulated every clock leaf of release 1.3's
recorded run (6e6b9dc) at the tree stage, routed before the ECO and signed,
at SS. For the 246 unscheduled ``core_clk`` and ``cfg_clk`` leaves, routed
minus tree stage:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree-stage parasitics
     - Mean
     - Spread (sd)
     - Earliest
     - Latest
   * - placement estimate (release 1.3's tree stage)
     - -13.5 ps
     - 7.2 ps
     - -27.8 ps
     - +12.4 ps
   * - global route of the same database
     - -19.8 ps
     - 4.2 ps
     - -29.7 ps
     - -10.8 ps

The placement estimate read the LVT leaves of the main tree 24 ps late and
the small gated trees about right, so release 1.3's tree stage balanced
against a picture that routing did not keep: its unscheduled sinks were
80.2 ps apart at the tree stage and 86.4 ps apart routed. On global-route
parasitics the leaves keep their order within 19 ps, so release 1.4's tree
stage balances on those.

Trials on release 1.3's placement
---------------------------------

Trial t1 took release 1.3's power grid (its netlist, without the kept nets)
and ran release 1.4's global placement, placement and tree stages, then the
routing and final stages, at 8 threads.

- Spares: 71 gate clusters (51 on the grid, 6 in the channels between
  macros, 10 beside the DAC output registers, 2 each beside the CONTROL
  decode and the STATUS read path) and 6 flip-flops, 864 cells, 2.18% of the
  placed cells. Chains of 713 and 714 (``core_clk``), 159 (``cfg_clk``) and
  256 (``mon_clk``) flops. The farthest cell from a spare of any function
  was 19.6 um at the tree stage.
- Tree stage on global routes, before the balance: unscheduled sinks 273.4
  to 344.5 ps (71.1 ps apart), latest sink 373.9 ps. The balance moved 9
  leaf buffers that stood 27 to 60 um from their registers (the release's
  delay buffers sit at their driver), delayed the active coefficients' gate
  and 5 leaves, and swapped 65 clock cells to SLVT at a threshold of 335 ps.
  After it: 276.6 to 332.2 ps (55.5 ps apart); the latest sink, 373.9 ps at
  ``gradients[276]``, belongs to the scheduled group ``acc_late_g1``.
- ``scripts/check_clocks.tcl`` on the tree database with global-route
  parasitics: skew 56.6 ps, insertion 374.0 ps (miss), offsets within 9.2 ps
  of plan. On the routed database before any ECO: skew 53.1 ps at SS and
  42.6 ps at FF (release 1.3: 86.4 ps), insertion 350.3 ps at
  ``gradients[276]`` (0.3 ps over), offsets within 12.3 ps of plan.
- Leaf table of t1 at SS (``scripts/leaf_table.tcl``, tree database on
  global-route parasitics against the routed database before any ECO), 244
  unscheduled ``core_clk`` and ``cfg_clk`` leaves: routed minus tree stage
  -20.8 ps on the mean (sd 7.7 ps), from -38.1 to -5.8 ps, wider than the
  19 ps that release 1.3's tree database read.
- Spare power, ``scripts/power_estimate.tcl`` on the tree database with
  release 1.3's sign-off activity: leakage of all spares 5.3 uW at SS and
  the spare flip-flops' clock pins 5.3 uW, so about 11 uW against the
  50 uW budget. The estimate also gives the tie nets a propagated activity
  (24.2 uW of switching on the TIELO outputs and 36 uW of internal power in
  the gates), which sign-off's gate-level activity does not: ties read no
  switching in release 1.3's sign-off table.

Two settings changed after t1. The SLVT threshold moved to 355 ps on global
routes (about 335 ps routed), since the 65 swaps served sinks with 25 ps of
room and their leakage counts against the power goal. Scheduled groups that
land more than 5 ps later than plan get the same swaps, which takes
``acc_late_g1`` off the insertion limit. Trial t2 repeated t1's tree stage
with the group swaps.

DRT-1231 in the ECO
-------------------

Build C of release 1.3 stopped in the ECO's incremental detailed route on
``[ERROR DRT-1231] Pin u_fir.g_sat\[2\].scaled\[3\]$_DFF_P_/SE does not have
access point``. Trials d1 to d5 reran release 1.3's ECO on build C's routed
database (4 threads), with probes ahead of its detailed route.

- d1: the error came back at the same pin, 80% through the first
  iteration. The flop sits at the west end of a row in the 6 um channel at
  x = 82.6 um, beside the row's tap cell. Its scan-enable net ``net16587``
  (33 pins) kept its wire and 106 guides, and none of its 33 cells had been
  added, moved or resized.
- d4: a fresh ``pin_access`` changed the preferred access point of 38 pins
  on 36 nets (the new port-delay buffers, a hold buffer and a few cells that
  no step had touched), but not that of the failing pin.
- The router raises DRT-1231 while it sets up a region around a changed
  net (``FlexDRWorker::initNet_term_helper``), for a pin that the region's
  existing wires reach but none of whose access points lie inside the
  region.
- d2: with that one net's wire destroyed as well, the ECO's route ended
  with no violation.
- d5: release 1.4's ECO on the same database. The route probe (the
  router's first iteration on a copy, in a session of its own) named the
  same pin in its first round and nothing in its second; the ECO then
  routed 83 nets again of 46,123. Before the second route, the probe read
  5,445 broken nets from its copy, because the ECO had extracted its
  database in the session in between, which drops the router's patches
  from the wires. With the extraction moved to a copy in a session of its
  own, d5 ran again: both probes clean after the first named pin, 83 and
  then 3,187 nets routed again of 46,515 (the hold repair's 18 ps margin
  added most of the second), and both routes ended with no violation.
  Sign-off's slack check on the result (release 1.3's configuration, build
  C's netlist): setup +9.0 ps at SS, hold +14.0 ps at FF.

Repeatability
-------------

Release 1.3's recorded and release runs (both 14 threads) had byte-identical
databases up to the tree stage. Their routing-stage logs agree line for line
until the first iteration of detailed routing, 30% through, where one run
counts 2,106 violations and the other 2,107; from there the wires differ in
46,023 nets, although the cells, places and connections of the routed
databases are identical. After the ECO, 30 of 42 GDS layers differed, base
layers included (141,261 against 141,267 cells).

On the recorded run's tree database, at fewer threads:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Runs
     - Result
   * - first global route, 2 runs with and 2 without address-space
       randomization (``setarch -R``), 3 threads
     - identical guides and databases
   * - routing stage up to detailed routing, the same 4 runs
     - identical guides, DEF, cells and connections; the databases differ
       in 238 to 495 bytes that the DEF does not carry
   * - detailed routing of one such database twice, 4 threads
     - byte-identical databases
   * - detailed routing of another run's database, 4 threads
     - identical DEF (placement and every wire)

So at 3 and 4 threads the routing stage repeats, and the step that did not
repeat at 14 threads is the detailed router's first iteration. Release 1.4's
recorded and release runs both use 14 threads, and their comparison follows.

Metal-only trial
----------------

Release 1.5's change (``eco/full_scale/``: STATUS bit 5 a sticky
full-scale flag, cleared by writing 1 to CONTROL bit 4, the set winning
over a clear in the same cycle) was made with ``flow/metal_eco.py`` on two
bases, at 4 threads: a copy of release 1.3's signed database with 28 spare
clusters and three spare flip-flops placed into its fill, and trial t1's
routed database. Neither has the nets that release 1.4 keeps by name, so
both tapped stand-ins (``tests/cases/metal_standins.csv``: ``u_cmd.busy``
for ``pending``, ``req_addr[1]`` for the STATUS decode, the D pin of
``s_axi_rdata[5]`` for the cut read-mux bit). On t1, ``req_wdata[3]`` also
stood in for ``req_wdata[4]``, whose output and its one buffered copy run on
M5.

The patch netlist holds 69 gates (28 NAND2, 33 NOR2, 4 INV, 4 AO22) and the
flag's flip-flop, not the 40 that the plan expected: each byte takes a
7-bit all-ones and a 7-bit all-zeros detect of two-input gates. It is
proved equal to the flag's model by k-induction (``eco/full_scale/equiv.sby``),
and the proof fails on ``tests/cases/metal_full_scale_bad.v``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 copy
     - Trial t1
   * - gates mapped (NAND2, NOR2, INV, AO22) and flip-flop
     - 28, 33, 5, 4 and 1
     - 28, 33, 6, 4 and 1
   * - clusters used
     - 20 of 28
     - 21 of 71
   * - largest distance from its loads
     - 57.9 um
     - 30.8 um
   * - changed nets
     - 135
     - 137
   * - sign-off ``--only frozen,routing`` with ``eco/full_scale/trial.toml``
     - pass, ``nets_rerouted`` 135
     - pass, ``nets_rerouted`` 137
   * - GDS layers that differ from the base's own stream
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4
   * - setup at SS, flag D and ``s_axi_rdata[5]`` D (base)
     - +223.2 ps, +46.5 ps (+148.2)
     - +312.4 ps, +15.9 ps (+117.8)
   * - hold at FF, flag D and ``s_axi_rdata[5]`` D
     - not run
     - +74.4 ps, +85.8 ps
   * - flow time
     - 25 min
     - 16 min

Two faults of the scratch route showed and are handled in the flow. The
router does not judge corner spacing against the nets held as special
wiring (15 corner-spacing markers on M2 and M3 at the first sign-off of the
release 1.3 copy), so the flow runs the checker around the changed nets and
routes the nets of each marker again with a keep-out; both trials were
clean after two or three rounds. A reroute on t1 stopped in global routing
on GRT-0183 (heap underflow), and reroutes now read the first pass's guides.

A tap whose wires run on M5 or above cannot be taken without changing a
frozen layer, since the flow rebuilds every changed net on M1 to M4. The
mapping moves such a tap to a buffered or inverted copy where one exists
(9 of the 32 DAC taps on t1) and stops otherwise
(``tests/cases/metal_mapping_high_tap.csv``). Release 1.5 therefore needs
the nets it taps routed below M5 in release 1.4, or it must accept new
buffers of its own on them. This is open; the OpenROAD build here has no
per-net layer range. Neither trial was judged by sign-off for timing,
equivalence, DRC or LVS, and the patched netlist was not simulated.

Recorded attempts
-----------------

Each attempt is ``make RELEASE=1.4 NUM_THREADS=14 signoff`` on a clean
clone with an empty build folder.

- First (79ceb26, started 02:55): stopped by hand in global placement when
  trial t2 stopped in the tree stage on ``invalid command name
  "read_schedule"``. The late-group step had renamed the schedule reader
  and defined its replacement inside its own namespace (fixed in f062fb2).
  Its placed database passed the spare check (76 NOR2 within 20 um of the
  tapped registers against 66 needed).
- Second (f062fb2, started 03:23, moved to 0580608 before its routing stage,
  a change to the ECO's extraction only): stopped by hand in the tree stage.
  The balance measured the arrivals after inserting gate delays while the
  split nets carried no parasitics, so it read the gated branches' leaves
  up to 30 ps early and delayed 8 gates and 56 leaves with SLVT BUFx4, about
  0.6 mW of clock power against release 1.3's 0.17 mW of headroom under
  19.0 mW. Gates needing under 9 ps also got a whole buffer (fixed in
  2874ea9).
- Third (2874ea9, started 04:24): tree stage in 16 minutes; on global
  routes the balance took the unscheduled sinks from 83.2 to 53.9 ps apart
  (latest sink 368.6 to 354.1 ps) with 9 leaf moves, 1 gate and 22 leaves
  delayed and 7 SLVT swaps. ``scripts/check_clocks.tcl`` on its tree
  database with global-route parasitics then read the unscheduled sinks
  77.3 ps apart at SS and 78.7 ps at FF, insertion 354.4 ps, and
  ``acc_late_g0`` and ``g1`` at +2.9 and +3.9 ps against +30 (misses). Two
  causes: the tree stage's own setup repair, which runs after the balance,
  had swapped the active coefficients' gate to SLVT for its enable check
  (``ICGx1_ASAP7_75t_SL`` in the database; its 240 sinks at 250 to 254 ps,
  about 25 ps earlier than the balance left them), and the late-group step
  had swapped both lanes' whole branches to SLVT at once. Clock cells are
  now held out of every timing repair, a gate whose enable check needs it
  gets its clock pin delayed instead, and the late-group swaps go one cell
  at a time (f3b803f, 96254b1). The attempt was left running for its
  routing stage and ECO, which the changes do not touch.

Trial t3
--------

Trial t3 ran the tree stage as it now stands on the third attempt's placed
database (release 1.4's netlist with the kept nets and its spares), at
8 threads, then the routing and final stages. On global routes the balance
took the unscheduled sinks from 83.2 to 62.8 ps apart, with gate delays for
four enable checks that read -20.7 to -112.5 ps before the stage's own
repair (two buffers each), and the repair then ran with 560 clock cells
held. ``scripts/check_clocks.tcl`` on its tree database with global-route
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - skew among unscheduled ``core_clk`` and ``cfg_clk`` sinks
     - 72.8 ps
     - 64.1 ps
     - 80 ps
   * - insertion delay, every sink
     - 368.8 ps (miss)
     - 254.9 ps
     - 350 ps
   * - ``acc_late_g0`` to ``g3`` against +30 ps (SS) and +7 ps (FF)
     - +27.2, +28.7, +15.7, +15.3 ps
     - +2.5, +2.9, -0.8, -1.5 ps
     - within 15 ps
   * - ``sram_early`` against -50 ps (SS) and -40 ps (FF)
     - -59.7 ps
     - -43.7 ps
     - within 15 ps

The latest sink is a write-data register behind capture channel 1's gate,
whose two enable-check buffers placed its branch at the latest unscheduled
mean, and the insertion check takes the latest arrival with the derate. The
enable checks were measured before the stage's own repair, which is when
the rule reads them; measured after it they would ask for less. On global
routes the insertion figure reads about 20 ps above the routed one.

t3's routing and final stages ended with no violation, and
``scripts/check_clocks.tcl`` on its routed database before any ECO passes
every item, but at the edge: unscheduled sinks 79.2 ps apart at SS
(48.3 ps at FF, limit 80), insertion 348.4 ps at SS (limit 350),
``acc_late_g2`` and ``g3`` at +16.1 and +16.5 ps against +30 (13.9 and
13.5 ps off, limit 15), ``sram_early`` at -56.4 ps against -50. The routed
skew came out 6 ps wider than on the tree database's global routes, where
trial t1 had come out 3 ps narrower. The enable-check delays, measured
before the stage's own repair, are the first thing to weigh before the
next full build.
