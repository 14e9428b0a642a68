Power recovery, release 1.3
===========================

Release 1.3 is release 1.1's slice with less standard-cell power, built from
synthesis by ``make RELEASE=1.3`` in ``build/grade_lp``. The plan, with its
causes and levers, is in the specification, section "Power recovery
(release 1.3)". Power and IR drop rest on the SRAMs' typical-only views and
the assumed macro power, so every figure here is an estimate.

Release 1.1's split
-------------------

Sign-off's power check ran on release 1.1's routed database (the rebuild of
commit 6fbf02c in ``/var/cache``, ``make NUM_THREADS=6 chain-eco``) under
release 1.3's configuration, once for each corner::

   signoff run signoff/amxeq_slice_lp.toml -D build=build -D final=build/chain_final \
       -D power_corner=SS --only power --out .../SS

Each took about 6 minutes and gave ``workload_ns`` 81,156.9. Total power was
144.03, 147.75 and 155.92 mW at SS, TT and FF, of which the macros took
123.27 mW (71 mW assumed, 52.27 mW from their Liberty views) and the standard
cells 20.76, 24.47 and 32.65 mW. ``scripts/power_split.py`` grouped the three
tables (classes of 0.1 mW or more at SS)::

   class                                                    cells     SS mW     TT mW     FF mW
   logic: u_fir arithmetic (XOR, XNOR, MAJ, FA, HA)          8061     4.286     5.102     6.832
   buffers: global placement's timing-driven repair          7010     3.002     3.721     4.870
   clock tree: leaf buffers, SLVT                             290     2.852     3.171     4.583
   logic: u_fir                                             10529     2.499     2.858     3.823
   flip-flops: u_fir                                         1196     2.342     2.946     3.771
   clock tree: skew schedule cells, SLVT                       73     0.788     0.881     1.183
   flip-flops: u_coef                                         822     0.671     0.824     1.048
   clock tree: upper levels, SLVT                              76     0.633     0.712     0.984
   flip-flops: u_lms                                         1006     0.604     0.753     0.963
   flip-flops: u_capture                                      410     0.495     0.539     0.712
   buffers: hold repair                                      3440     0.482     0.613     0.799
   flip-flops: top level                                      507     0.346     0.434     0.553
   logic: u_lms                                              3565     0.285     0.301     0.399
   logic: u_cfg                                               654     0.158     0.169     0.230
   logic: no register downstream                             2718     0.146     0.150     0.194
   buffers: long-wire repair                                  148     0.123     0.134     0.168
   buffers: port buffers                                      407     0.120     0.150     0.191
   logic: u_coef                                             3052     0.118     0.102     0.135
   flip-flops: u_cfg                                          471     0.109     0.135     0.177
   flip-flops: u_loopback                                     131     0.108     0.137     0.174
   flip-flops: u_chain                                         66     0.105     0.129     0.166
   standard cells, total (taps, fill and decap not counted)  47528    20.761    24.474    32.649
   SRAM macros (Liberty part only)                             17    52.273    52.273    52.273

   leakage of the standard cells, inside the rows above
   leakage: LVT                                                       0.282     0.029     0.015
   leakage: RVT                                                       0.034     0.003     0.002
   leakage: SLVT                                                      0.439     0.068     0.042

The goal bar of the locked limits was tried on the same database with
``--only power,goals``: the standard-cell power of 20.76 mW fails it (finding
L1 of the design review).

Flow estimate
-------------

``scripts/power_estimate.tcl`` gives a trial database's power on sign-off's
activity. On release 1.1's own databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Standard cells at SS
   * - routed, after the chain ECO
     - release 1.1's SS SPEF
     - 20.75 mW (sign-off 20.76)
   * - clock-tree stage
     - placement estimate
     - 19.56 mW
   * - placement
     - placement estimate, ideal clocks
     - 23.96 mW

The tree-stage figure is 1.19 mW under sign-off's, for the routed wires, the
routing stage's repairs and the ECO. The placement figure has ideal clocks,
at which Liberty charges SLVT flip-flops several times RVT ones, so trials are
compared at the tree stage.

Trials
------

Each trial started from release 1.1's netlist and placement (or its
floorplan, for the placement trials), at 2 to 6 threads, and ran through the
release tree script. Saving and setup slack are from the tree-stage
database, setup in ``func`` at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Standard cells at SS
     - Saving
     - ``func`` setup at SS
   * - release 1.1
     - none
     - 19.56 mW
     - 
     - +1.6 ps
   * - gpl
     - virtual timing-driven repair in global placement
     - 19.44 mW
     - 0.13 mW
     - -54.6 ps
   * - c1
     - LVT BUFx16f leaf buffers
     - 19.11 mW
     - 0.45 mW
     - -2.7 ps
   * - c2
     - leaf clusters of 40 sinks within 25 um
     - 19.29 mW
     - 0.27 mW
     - +1.6 ps
   * - c3
     - SLVT BUFx12 leaf buffers
     - 19.06 mW
     - 0.50 mW
     - -8.7 ps
   * - rp100
     - ``repair_timing -recover_power 100`` on the tree database
     - 19.46 mW
     - 0.10 mW
     - +0.8 ps
   * - t2
     - gpl, setup repair at placement with ``scan_en`` at 0, c1 and c2
     - 18.48 mW
     - 1.09 mW
     - -12.0 ps

Trial gpl shows why the placement lever needs the second setting: its
placement kept 3,303 fewer cells (39,885), but the release placement's repair,
with ``scan_en`` free, upsized the window registers to SLVT and up to four
times for scan-enable paths, and the tree stage's hold and slew repairs
added buffers of their own. Trial t2's placement reached -0.7 ps (TNS -2.4 ps)
against -20.9 ps (TNS -529.8 ps) in release 1.1, with 39,902 cells.

The tree-stage figures by class (``power_estimate.tcl`` tables, grouped by
instance name) show where t2's 1.09 mW came from: the kept placement buffers
(3.03 mW) are gone, the placement's own electrical and setup repairs add
about 1.8 mW of buffers back, and the leaf buffers fall from 1.74 to 1.16 mW.

Full builds
-----------

Each build is ``make RELEASE=1.3 signoff`` from synthesis in its own build
folder: release 1.1's RTL with the clock-gate patch, synthesized at
914.286 ps, then the release scripts with release 1.3's settings.

Build A (dabb44a, 8 threads) had the placement and tree settings without the
patch. It was stopped in global placement once the patch was proved, so that
its cores went to build B and the trials.

Build B ran on a clean clone of 59acaed with an empty build folder, at 7
threads (15:40 to 17:36, 1 h 56 min). It had trial t2's settings and the
patch: virtual timing-driven repair in global placement, setup repair at
placement with ``scan_en`` at 0, LVT BUFx16f leaves and clusters of 40 sinks
within 25 um. Placement reached +0.5 ps with TNS 0 (release 1.1: -20.9 ps)
and 40,791 cells. Sign-off ended::

   SIGNOFF FAIL amxeq_slice_lp (not signed off): 24 passed; failed: slack, clocks, electrical
   fail setup/func/SS: -0.018194 ns (at least 0), win_valid to active[201]$_SDFFE_PP0P_/D; 3 of 11108 endpoints miss
   fail port_skew/func/SS/core_clk: 0.059096 ns (at most 0.045714), active[194]$_SDFFE_PP0P_/CLK at 0.237, mean 0.2961
   fail slew/func/TT: 69.029 ps (at most 60), u_capture.g_channel[1].g_bank[0].u_bank.wdata[68]$_DFF_P_/CLK; 16 of 4692 pins over
   fail slew/func/SS: 8 pins over; worst _61808_/A 0.3349 ns (at most 0.32)
   figures: power_mw=142.17 ... cell_power_mw=18.892

The standard cells drew 18.89 mW at SS (goal 19.0 mW) and 29.32 mW at FF;
the macros 123.27 mW. Every other check passed, mutants (with survivor 22,
the set-address mutant that ``formal/mutant21.sby`` proves equivalent in both
files), equivalence, DRC and LVS among them. Hold at FF was +9.3 ps, IR drop
1.97% at SS and 1.57% at FF, hold buffers 4.14%, SLVT 6.32%, starting
utilization 54.19%, scan shift and the four-state simulation passed, the
views matched in 420 of 420 pins, and the chain input needed its data
311.5 ps before the mean edge (limit 320 ps). ``scripts/check_clocks.tcl``
missed two limits at SS::

   MISS func ss     skew, core_clk and cfg_clk unscheduled   95.4 ps over 3765 sinks (limit 80.0 ps)
   MISS func ss     insertion delay, every sink              358.7 ps at active\[133\]$_SDFFE_PP0P_/CLK (limit 350.0 ps)

The misses share one cause. The active coefficients' gated branch, which
the tree stage saw within a few picoseconds of the mean (``active[194]`` at
295.4 ps with placement parasitics), came out of routing from 237.0 ps
(``active[194]``) to 329.3 ps (``active[10]``). LVT leaves on clusters of
40 sinks within 25 um drive long leaf wires, and the routed RC of those wires
is far from the placement estimate. The early registers lost setup from
``win_valid`` and broke the port-register skew, the late ones set the
insertion. The tree's mean was also later than release 1.1's: 304.2 ps at
the tree stage against 269.3 ps.

Build B's routed layout (``make pictures``, ``scripts/layout_picture.tcl``)
is ``runs/power_1_3_build_b_layout.png``.

Split of build B's power table at SS, classes of 0.1 mW or more::

   class                                                    cells     SS mW
   logic: u_fir arithmetic (XOR, XNOR, MAJ, FA, HA)          7546     4.157
   logic: u_fir                                             11694     3.065
   flip-flops: u_fir                                         1196     2.373
   clock tree: leaf buffers, LVT                               97     1.284
   logic: buffers from synthesis, u_fir                       859     0.962
   clock tree: skew schedule cells, SLVT                      125     0.922
   flip-flops: u_capture                                      410     0.613
   flip-flops: u_lms                                         1006     0.613
   clock tree: upper levels, SLVT                              90     0.497
   buffers: hold repair                                      3557     0.495
   clock tree: leaf buffers, SLVT                             153     0.484
   buffers: long-wire repair                                  789     0.474
   flip-flops: top level                                      715     0.395
   logic: buffers from synthesis, u_capture                   138     0.291
   logic: u_lms                                              3558     0.286
   logic: no register downstream                             3329     0.184
   logic: u_cfg                                               825     0.183
   flip-flops: u_coef                                         614     0.148
   buffers: slew repair after the tree                        713     0.124
   buffers: port buffers                                      407     0.123
   logic: u_capture                                           197     0.121
   buffers: setup repair, rebuffering                         250     0.114
   flip-flops: u_loopback                                     131     0.109
   logic: u_coef                                             2485     0.109
   flip-flops: u_cfg                                          471     0.108
   flip-flops: u_chain                                         66     0.107
   standard cells, total (taps, fill and decap not counted)  45252    18.892
   SRAM macros (Liberty part only)                             17    52.273

   leakage of the standard cells, inside the rows above
   leakage: LVT                                                       0.319
   leakage: SLVT                                                      0.459

Against release 1.1, the gated ``coef_store`` registers fell from 0.67 to
0.15 mW, the leaf buffers from 2.85 to 1.77 mW and the kept placement buffers
(3.00 mW) were replaced by about 1.9 mW of buffers from the placement's own
repairs (numbered ones in the "buffers from synthesis" rows, long-wire and
slew repair). The FIR's other logic rose from 2.50 to 3.07 mW, since release
1.3 synthesizes release 1.1's RTL afresh instead of carrying release 1.0's
netlist.

Trial t4b took build B's placement through the tree with release 1.1's tree
settings. Its mean latency was 291.1 ps at SS, and trial t4c (LVT BUFx16f
leaves, release 1.1's clusters) 300.8 ps, against 304.2 ps with build B's
tree. The placement settings alone move the mean about 22 ps later than
release 1.1's, which leaves little of the 28.6 ps of free insertion for the
leaves.

Build C ran on a clean clone of 839cb38 with an empty build folder, at 14
threads, from 17:28. It keeps build B's placement settings and the patch and
returns the leaf clusters to release 1.1's 30 sinks within 20 um, with LVT
BUFx12f leaves (trial t3a saved 0.18 mW more than LVT BUFx16f at the tree
stage). Its placement came out as build B's (+0.5 ps, 40,791 cells). The
tree's mean was 299.7 ps at SS (build B 304.2 ps) with 2,644 hold buffers
at the tree stage (build B 3,031).

The ECO stage stopped in its detailed routing (18:16)::

   [ERROR DRT-1231] Pin u_fir.g_sat\[2\].scaled\[3\]$_DFF_P_/SE does not have access point

so build C has no signed database. Sign-off's power, slack, clock and
electrical checks ran on its routed database before the ECO
(``--only power,slack,clocks,electrical,goals``)::

   fail setup/func/SS: -0.001834 ns (at least 0), win_valid to active[13]$_SDFFE_PP0P_/D; 1 of 11108 endpoints miss
   fail port_skew/func/SS/core_clk: 0.050773 ns (at most 0.045714), active[194]$_SDFFE_PP0P_/CLK at 0.2382, mean 0.289; 10 of 935 port registers over
   fail slew/func/SS: 10 pins over; worst _60340_/A 0.3303 ns (at most 0.32)
   figures: power_mw=142.07 ... hold_slack_ns=0.004965 cell_power_mw=18.798

The standard cells drew 18.80 mW, and the clock-pin slew at TT passed.
``scripts/check_clocks.tcl`` on the same database read an insertion of
349.3 ps at SS (limit 350 ps) and a skew of 86.3 ps at SS (limit 80 ps);
FF passed both. Hold (+5.0 ps at FF) is before the ECO's hold repair.

Left for the next build:

- The active coefficients' gated branch still reaches its early registers
  about 51 ps before the mean at SS. The tree stage tunes early port
  registers on free leaves only; the gated ones need the same delay after
  their gate.
- The placement settings alone move the tree's mean about 22 ps later
  (trial t4b), with a spread of 85 to 90 ps among the unscheduled sinks at
  the tree stage even with release 1.1's tree settings, which is where the
  skew comes from. The register placement by unit is unchanged (centres
  within 10 um), so the cause lies in the tree over the new placement, not
  in the registers' spread.
- The ECO needs the closing trap's handling of DRT-1231: the nets of a pin
  without access have their wires destroyed and are routed again.
- Ten input pins are over the slew limit by up to 10 ps.

ECO trials on build C's routed database
---------------------------------------

The variant's own ECO steps (``flow/grade_lp/settings.tcl``, section "ECO on
the routed database") run inside the release ECO script, once it has opened
its incremental global route and before its port capture clocks and repairs.
They were tried on build C's routed database, with build C's final folder,
from a copy of the working tree outside the build (``openroad -threads 8
flow/eco.tcl`` through the variant's session, then ``flow/final.tcl`` into
an ``eco_final`` folder, then sign-off's ``--only
power,slack,clocks,electrical,goals`` and ``scripts/check_clocks.tcl``).

Trial e0 ran the first four steps with the incremental detailed route and a
retry after DRT-1231. The router stopped on the same pin as build C's ECO
(``u_fir.g_sat[2].scaled[3]/SE``, a scan flop beside the core's left edge
whose cell and neighbours no step had moved: a probe stopped the ECO before
its detailed route and compared every cell within 3 um). Run again in the
same session, the router kept its broken state: 60 passes of 0 s with the
same 225 violations. It was stopped. From then on each detailed route of the
variant's ECO starts from the global route's guides with every signal wire
destroyed.

Trial e1 (19:45 to 20:28, 8 threads): the active coefficients' gate got one
SLVT BUFx4 after it (its 240 sinks lay at 238.2 to 257.4 ps against a latest
unscheduled sink at 324.6 ps), nine clock cells on the latest unscheduled
branches went to their SLVT twins (the capture bank's leaf buffer, the
configuration file's gate, four working-coefficient gates, three LVT leaf
buffers), and eight weak drivers went one size up. The release's port capture
step then delayed two leaves instead of seven. The two full detailed routes
took about 16 and 12 minutes, with 0 violations. The ECO's setup repair
stopped at +9.8 ps on the active gate's enable from ``win_valid``, and hold
repair added 22 buffers. Sign-off on the result::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        5 of 5 items passed
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 63.076 ps (at most 60), u_capture.g_channel[1].g_bank[0].u_bank.wdata[68]$_DFF_P_/CLK; 13 of 4692 pins over
   figures: power_mw=142.09 setup_slack_ns=0.008466 hold_slack_ns=0.010936 cell_power_mw=18.815

Port-register skew fell to 39.8 ps (limit 45.7 ps) and ``check_clocks.tcl``
passed every line: skew 64.9 ps at SS and 55.0 ps at FF (build C: 86.3 and
68.9 ps), insertion 346.1 ps at SS at an accumulator-lane gradient register
of the skew schedule, offsets within 9.3 ps of plan. Setup at SS was +8.5 ps,
1.5 ps short of the +10 ps margin, held by the active gate's enable check;
hold at FF +10.9 ps.

The clock-pin slew miss is new: the 13 registers of one capture write-data
leaf read 59.0 ps at SS on the routing stage's wires and 64.9 ps once the
ECO had routed every wire again. Their leaf buffer (SLVT BUFx16f) stood
60 um from them, at the SRAM edge; three early-port leaves of the skew
schedule stood 37 to 48 um from theirs (54 to 63 ps at SS). Two changes
followed, in the settings of the recorded run:

- the delay buffer of an early gate goes ahead of the gate's clock pin, not
  after the gate, so that the gate's enable check gains the same time as its
  registers;
- a leaf buffer whose registers read more than 52 ps at SS moves to the
  middle of its registers (four leaves on build C's database).

Trial e3 ran the same steps with both changes (6e6b9dc's settings, 4
threads, 20:40 to 21:51 beside the recorded run). The four far leaves moved
by 37 to 60 um, and sign-off ``--only slack,clocks,electrical`` passed all
three groups: clock-pin slew 55.2 ps at TT, port-register skew 29.9 ps,
setup at SS +9.1 ps, hold at FF +8.6 ps. ``check_clocks.tcl`` read skew
72.5 ps at SS and 63.9 ps at FF and insertion 344.7 ps. The moved capture
leaf made hold at the SRAM inputs of its bank 9.1 ps short before the ECO's
hold repair, which mended it with 13 buffers.

Recorded run
------------

``make RELEASE=1.3 NUM_THREADS=14 signoff`` on a clean clone of 6e6b9dc with
an empty build folder (20:40 to 22:24, 1 h 44 min). Every stage up to the
routed database came out as build C's: the ECO read the same arrivals
(unscheduled sinks at 238.2 to 324.6 ps at SS). The ECO delayed the active
gate by one SLVT BUFx4 ahead of its clock pin, swapped 9 clock cells on the
latest branches to SLVT, moved 4 far leaf buffers, sized 8 slew drivers up,
and delayed 1 port leaf of its own. After the first detailed route its setup
repair resized 68 cells (+15.7 ps in the flow, scan_en at 0) and its hold
repair added 9 buffers (+12.1 ps). Sign-off ended::

   FAIL  electrical   13 of 15 items passed
         fail pending/slew/func/SS: nothing fails under the pending row amxeq_slice_lp:electrical:slew/func/SS: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row amxeq_slice_lp:slack:setup/func/SS: remove the row
   FAIL  clocks       22 of 26 items passed
         fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...
   figures: ... power_mw=142.1 period_ns=0.91429 setup_slack_ns=0.011319 hold_slack_ns=0.007982 ... cell_power_mw=18.828
   SIGNOFF FAIL amxeq_slice_lp (not signed off): 24 passed; failed: slack, clocks, electrical

Every item failed only because its pending row from builds B and C no
longer had a miss under it; all checks on the design passed, and 18 figures
went into ``runs/signoff.csv``. The pending rows were removed (da65cfd).
Figures of the run:

- standard cells 18.83 mW at SS, 22.17 mW at TT and 29.34 mW at FF (total
  142.10, 145.44 and 152.61 mW; macros 123.27 mW), the TT and FF figures
  from sign-off's power runs with ``-D power_corner=TT`` and ``FF`` on the
  same database: 1.93 mW under release 1.1 at SS (20.76 mW)
- ``func`` setup at SS, TT, FF: +11.3, +135.6, +186.3 ps; hold at SS, TT,
  FF: +23.1, +18.2, +8.0 ps in both modes; ``shift`` setup +5,805.6 ps or
  more
- clock-pin slew 55.1 ps at TT, port-register skew 29.2 ps (limit 45.7 ps)
- ``check_clocks.tcl``: skew 72.1 ps at SS and 66.4 ps at FF, insertion
  344.2 ps at SS (``gradients[305]``, an accumulator-lane register of the
  skew schedule) and 234.9 ps at FF, offsets within 11.5 ps of plan
- ``check_cells.tcl``: hold buffers 3.44% of standard-cell area (2,934
  cells, 213.9 of 6,217.7 um2), SLVT 5.88% of cells, starting utilization
  54.19%; 44,614 placed cells
- static IR drop on ``VDD`` 2.01% (12.7 mV) at SS and 1.56% (12.0 mV) at
  FF, ``VSS`` 1.57% and 1.21%
- scan shift 128 bits through each of 8 chains with 0 wrong, four-state
  reset pass, floorplan check pass, pins 420 of 420, ``check_views.tcl``
  pass, ``lane_compose.tcl`` pass with the chain input needing its data
  288.8 ps before the mean edge and the chain output valid 175.4 ps after it
  (limits 320 ps)

Hold at FF ends 2.0 ps short of the +10 ps that the lane's flat timing
needs (sign-off's limit is 0). The worst path runs from a write-data
register of the capture leaf that the ECO moved
(``u_capture.g_channel[1].g_bank[0].u_bank.wdata[89]``) into a FIR product
register: the ECO repaired hold to +12.1 ps on the routes of its first
detailed route (flow timing), and sign-off read +8.0 ps on the routes of
its second; how much of the 4.1 ps is the new routes and how much the flow's
timing against sign-off's was not separated. The worst paths
of every mode and corner are in ``runs/worst_paths_grade_lp.txt`` (``make
RELEASE=1.3 worst-paths``) and the routed layout is
``runs/power_1_3_layout.png``.

Split of the recorded run's power table (``scripts/power_split.py``),
classes of 0.1 mW or more at SS::

   class                                                    cells     SS mW     TT mW     FF mW
   logic: u_fir arithmetic (XOR, XNOR, MAJ, FA, HA)          7546     4.155     4.979     6.639
   logic: u_fir                                             11517     3.044     3.524     4.699
   flip-flops: u_fir                                         1196     2.376     2.995     3.832
   clock tree: leaf buffers, LVT                              137     1.373     1.750     2.414
   logic: buffers from synthesis, u_fir                       775     0.946     1.157     1.515
   clock tree: skew schedule cells, SLVT                       99     0.861     0.947     1.279
   flip-flops: u_lms                                         1006     0.612     0.764     0.977
   flip-flops: u_capture                                      410     0.610     0.660     0.865
   clock tree: upper levels, SLVT                              89     0.553     0.610     0.844
   clock tree: leaf buffers, SLVT                             158     0.499     0.462     0.645
   buffers: long-wire repair                                  795     0.475     0.562     0.718
   buffers: hold repair                                      2934     0.394     0.501     0.652
   flip-flops: top level                                      497     0.361     0.450     0.572
   logic: u_lms                                              3558     0.286     0.303     0.401
   logic: buffers from synthesis, u_capture                   139     0.285     0.349     0.457
   flip-flops: u_coef                                         832     0.179     0.185     0.234
   logic: u_cfg                                               627     0.169     0.187     0.259
   logic: no register downstream                             2695     0.164     0.170     0.217
   logic: u_coef                                             3494     0.136     0.102     0.131
   buffers: slew repair after the tree                        715     0.125     0.097     0.119
   buffers: port buffers                                      407     0.124     0.156     0.197
   logic: u_capture                                           196     0.119     0.148     0.190
   flip-flops: u_loopback                                     131     0.109     0.138     0.176
   flip-flops: u_cfg                                          471     0.108     0.135     0.176
   flip-flops: u_chain                                         66     0.106     0.129     0.166
   standard cells, total (taps, fill and decap not counted)  44614    18.828    22.171    29.335
   SRAM macros (Liberty part only)                             17    52.274    52.274    52.274

   leakage of the standard cells, inside the rows above
   leakage: LVT                                                       0.320     0.033     0.018
   leakage: RVT                                                       0.028     0.002     0.001
   leakage: SLVT                                                      0.440     0.068     0.042

Against release 1.1 at SS: the kept placement buffers (3.00 mW) are gone,
the placement's own repairs added long-wire and slew buffers back (0.60 mW,
against 0.12 mW of long-wire repair in release 1.1), the leaf buffers fell from 2.85 to 1.87 mW, the gated
``coef_store`` registers from 0.67 to 0.18 mW, and hold buffers from 0.48
to 0.39 mW. The FIR's other logic rose from 2.50 to 3.04 mW, as in build B.

Release run
-----------

``make RELEASE=1.3 NUM_THREADS=14 SIGNOFF_FLAGS=--release signoff`` on a
clean clone of da65cfd (the recorded figures in ``runs/signoff.csv``, the
pending rows removed) beside the locked files, with an empty build folder
(22:19 to 00:05, 1 h 46 min; make exited 0)::

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  record       20 of 20 items passed
   figures: ... power_mw=142.1 period_ns=0.91429 setup_slack_ns=0.015027 hold_slack_ns=0.008843 ... cell_power_mw=18.829
   SIGNOFF PASS amxeq_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own script passed: ``check_clocks.tcl`` (skew 72.4 ps at SS and
66.5 ps at FF, insertion 344.3 and 235.2 ps, offsets within 11.0 ps of plan
at SS and 6.6 ps at FF), ``check_cells.tcl`` (hold buffers 3.44%, SLVT
5.88%, starting utilization 54.19%), scan shift through 8 chains, the
floorplan check, pins 420 of 420, the four-state reset simulation,
``check_views.tcl`` and ``lane_compose.tcl`` (chain input 286.6 ps, chain
output 172.4 ps). The FF power and drop run read 152.61 mW and passed.

Every stage database up to the clock tree is byte for byte the recorded
run's (``cts.odb`` md5 4637b0cf...); the routing stage's database is not
(the detailed router), so the ECO's repairs differed a little (67 cells
resized and 14 hold buffers, against 68 and 9) and the figures moved inside
the record's bars: standard cells 18.829 mW against 18.828 mW, ``func``
setup at SS +15.0 ps against +11.3 ps, hold at FF +8.8 ps against +8.0 ps,
clock-pin slew 55.1 ps at TT, port-register skew 29.6 ps, IR drop 2.01% at
SS. Hold at FF stays short of the +10 ps aim in both runs.

Trial e4 took the hold miss on: build C's routed database through the
released ECO steps with the ECO's hold margin at 18 ps instead of the
release's 12 ps (a wrapper in a copy of the settings, not committed; 4
threads at low priority, 23:03 to 00:19). Its hold repair added 56 buffers
(e3: 13), and sign-off ``--only slack,clocks,electrical`` on the result
passed all three groups with hold at FF +13.9 ps and setup at SS +12.5 ps.
Its power was not measured. The margin is left for the next build of the
variant: the settings of the signed release stay as recorded, since every
stage key of the variant hashes them.
