Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C) in
``func`` with 5% OCV and 3% setup uncertainty. Before the clock tree the
clocks are ideal. Every figure that passes through an SRAM rests on the
macros' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - synthesis at TAPS 3 to 6
     - synthesis
     - -164 to -210
     - -4,387 to -7,344
     - not run
     - 
     - 
     - 23,194 to 37,355 cells
     - :doc:`synthesis_taps`
   * - MAC product register, TAPS 6
     - synthesis
     - +35.4
     - 0
     - not run
     - 
     - 
     - 39,304 cells, 5,152
     - :doc:`mac_product`
   * - first placement, TAPS 5 (netlist before the product register)
     - detailed placement
     - -12.9
     - -201.7
     - not run
     - none at a trial global route
     - 
     - 38,922 cells, 5,241
     - :doc:`placement`
   * - placement, TAPS 6
     - detailed placement
     - -7.2
     - -113.9
     - not run
     - 
     - 
     - 42,939 cells, 5,872
     - :doc:`placement`
   * - first routed pass (signoff run 1)
     - GDS, whole signoff
     - -11.4
     - -57
     - -8.3 ps (shift, FF)
     - none
     - 6 router markers
     - 47,793 cells, 6,372
     - :doc:`first_route`
   * - second routed pass (signoff run 2, recorded)
     - GDS, whole signoff
     - -2.5
     - -2.5
     - +3.7 ps (FF)
     - none
     - 0
     - 48,759 cells, 6,441
     - :doc:`second_route`
   * - ECO on the second pass (signoff runs 3 and 4, recorded)
     - GDS, whole signoff
     - +1.1
     - 0
     - +4.9 ps (FF)
     - none
     - 0
     - 48,798 cells, 6,444
     - :doc:`eco`
   * - clean build 4, ``make signoff`` from a clean checkout (recorded)
     - GDS, whole signoff, release
     - +18.2
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,392 cells, 6,335
     - :doc:`closure`
   * - release 1.0, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - GDS, whole signoff, release
     - +18.9
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,392 cells, 6,335
     - :doc:`release_1_0`
   * - release 1.1, chain input ECO, ``make signoff`` from a clean checkout (recorded)
     - GDS, whole signoff on the ECO configuration
     - +18.8
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,528 cells, 6,351
     - :doc:`release_1_1`
   * - release 1.1 rebuilt after the grade's groundwork, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with an empty build folder
     - GDS, whole signoff on the ECO configuration, release
     - +18.8
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,528 cells, 6,351
     - :doc:`release_1_1_rebuild`
   * - grade 150 trial 1, ``make GRADE=150 place`` with the release scripts only at 853.3 ps; placed timing missed the trial gate of -29 ps
     - detailed placement
     - -118.3
     - -42,076
     - not run
     - 
     - 
     - 45,380 cells, 6,078
     - :doc:`grade_150`
   * - grade 150 trial 2, the grade's placement step (setup repair with ``scan_en`` at 0, margin 10 ps); passed the trial gate
     - detailed placement
     - +8.8
     - 0
     - not run
     - 
     - 
     - 
     - :doc:`grade_150`
   * - grade 150 trial 3, trial 2's placement through ``make signoff GRADE=150`` (234998a, 2 h 0 min); sign-off passed, the +10 ps setup margin missed at the active coefficients' clock gate
     - GDS, whole signoff
     - +7.2
     - 0
     - +10.8 ps (FF)
     - none
     - 0
     - 
     - :doc:`grade_150`
   * - grade 150 at a placement margin of 45 ps, ``make GRADE=150 signoff`` on a clean clone (c49159d, started 04:45, cut off by the machine's shutdown during the own scripts); sign-off passed, the margin missed again at the same gate
     - GDS, whole signoff
     - +7.3
     - 0
     - +11.5 ps (FF)
     - none
     - 0
     - 6,550
     - :doc:`grade_150`
   * - grade 150, first enable copy (every new gate at the clock gate) on that run's routed database; rejected
     - ECO and final timing
     - -127
     - 
     - 
     - 
     - 
     - 
     - :doc:`grade_150`
   * - grade 150 recorded run, ``make GRADE=150 NUM_THREADS=8 signoff`` on a clean clone with an empty build folder (dbe06ee, 1 h 57 min), with the enable copy at the gate; SIGNOFF PASS, every own script passing
     - GDS, whole signoff
     - +12.2
     - 0
     - +11.4 ps (FF)
     - none
     - 0
     - 49,716 cells, 6,551
     - :doc:`grade_150`
   * - grade 150 release run, release 1.2, ``make signoff GRADE=150 NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder (c924935, 1 h 47 min); SIGNOFF PASS with lock and record (19 of 19), every own script passing
     - GDS, whole signoff, release
     - +12.2
     - 0
     - +11.4 ps (FF)
     - none
     - 0
     - 49,716 cells, 6,551
     - :doc:`grade_150`
   * - release 1.1 rebuilt at 6fbf02c for the stage keys, ``make NUM_THREADS=6 chain-eco`` on a clean clone with an empty build folder; ``make stage-keys`` with dbe06ee's sources: 29 stages, 0 keys changed
     - ECO database and views
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`grade_150`
   * - release 1.1's power split: sign-off's power check under ``signoff/amxeq_slice_lp.toml`` on the 6fbf02c rebuild at SS, TT and FF (6 min each); standard cells 20.76, 24.47, 32.65 mW; the goal check fails it at 20.761 mW against 19.0
     - power, goals
     - 
     - 
     - 
     - 
     - 
     - 47,528 cells
     - :doc:`power_1_3`
   * - power trial gpl: virtual timing-driven repair in global placement, release 1.1's netlist, tree stage (4 threads); 19.44 mW estimated, 0.13 mW saved
     - clock tree
     - -54.6
     - 
     - 
     - 
     - 
     - 39,885 cells placed
     - :doc:`power_1_3`
   * - power trials c1, c2, c3: LVT BUFx16f leaves, clusters of 40 within 25 um, SLVT BUFx12 leaves, each on release 1.1's placement (2 threads); 0.45, 0.27, 0.50 mW saved
     - clock tree
     - -2.7, +1.6, -8.7
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_1_3`
   * - power trial rp100: ``repair_timing -recover_power 100`` on release 1.1's tree database; 0.10 mW saved, 5,186 cells resized
     - clock tree
     - +0.8
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_1_3`
   * - power trial t2: gpl with setup repair at placement in ``func``, c1 and c2, release 1.1's netlist (6 threads); 18.48 mW estimated, 1.09 mW saved
     - clock tree
     - -12.0 (placement -0.7)
     - -283 (placement -2.4)
     - +1.6 ps (FF)
     - 
     - 
     - 39,902 cells placed
     - :doc:`power_1_3`
   * - power trials t3a, t3b: t2 with LVT BUFx12f leaves, and t2 with RVT buffers only in the electrical repair (4 threads); 18.30 and 18.45 mW estimated
     - clock tree
     - -1.3, -12.1
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_1_3`
   * - release 1.3, build A: ``make RELEASE=1.3 NUM_THREADS=8 signoff`` at dabb44a, placement and tree settings only; stopped during global placement once the clock-gate patch was ready, so that the cores went to build B and the trials
     - global placement (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_1_3`
   * - release 1.3, build B: ``make RELEASE=1.3 NUM_THREADS=7 signoff`` on a clean clone of 59acaed with an empty build folder (1 h 50 min to sign-off); 18.89 mW, goal met; SIGNOFF FAIL on setup at SS, clock checks (port-register skew, slew 69 ps at TT) and data slew; own clock check misses skew 95.4 ps and insertion 358.7 ps
     - GDS, whole signoff
     - -18.2
     - -36.8
     - +9.3 ps (FF)
     - none
     - 0
     - 45,252 cells, 6,264
     - :doc:`power_1_3`
   * - power trial t4b: build B's placement with release 1.1's tree settings (4 threads); mean latency 291.1 ps at SS against 304.2 ps with build B's tree and 269.3 ps in release 1.1
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_1_3`
   * - release 1.3, build C: ``make RELEASE=1.3 NUM_THREADS=14 signoff`` on a clean clone of 839cb38 with an empty build folder; stopped in the ECO's detailed routing (DRT-1231); on the routed database before the ECO 18.80 mW, setup at SS -1.8 ps, port-register skew 50.8 ps, clock-pin slew passing, own clock check skew 86.3 ps and insertion 349.3 ps
     - routed, ECO stopped
     - -1.8
     - -1.8
     - +5.0 ps (FF, before the ECO)
     - none
     - 
     - 40,791 cells placed
     - :doc:`power_1_3`
   * - release 1.3, ECO trial e0 on build C's routed database (3a81b2a's steps without the moved delay buffer, incremental detailed route with a retry after DRT-1231, 8 threads): the router stopped on DRT-1231 at the same pin and, run again in the same session, repeated 60 empty passes with 225 violations; stopped
     - ECO, stopped
     - 
     - 
     - 
     - 
     - 225 (stopped)
     - 
     - :doc:`power_1_3`
   * - release 1.3, ECO trial e1 on build C's routed database (the variant's ECO steps with full detailed routes, 8 threads, 19:45 to 20:28), then sign-off ``--only power,slack,clocks,electrical,goals``: 18.82 mW; slack, electrical and power pass; clocks fail on clock-pin slew 63.1 ps at TT on one capture leaf 60 um from its buffer; own clock check passes (skew 64.9 ps, insertion 346.1 ps)
     - ECO, final
     - +8.5
     - 0
     - +10.9 ps (FF)
     - none
     - 0
     - 
     - :doc:`power_1_3`
   * - release 1.3, ECO trial e3 on build C's routed database (6e6b9dc's steps: delay ahead of the gate's clock pin, far leaves moved; 4 threads, 20:40 to 21:51), then sign-off ``--only slack,clocks,electrical``: all three pass, clock-pin slew 55.2 ps at TT, port-register skew 29.9 ps; own clock check skew 72.5 ps, insertion 344.7 ps
     - ECO, final
     - +9.1
     - 0
     - +8.6 ps (FF)
     - none
     - 0
     - 
     - :doc:`power_1_3`
   * - release 1.3 recorded run: ``make RELEASE=1.3 NUM_THREADS=14 signoff`` on a clean clone of 6e6b9dc with an empty build folder (1 h 44 min); 18.83 mW at SS (TT 22.17, FF 29.34); SIGNOFF FAIL only on seven stale pending rows, every check on the design passing; 18 figures recorded; own scripts pass (skew 72.1 ps, insertion 344.2 ps, hold buffers 3.44%, SLVT 5.88%, pins 420 of 420, chain input 288.8 ps)
     - sign-off
     - +11.3
     - 0
     - +8.0 ps (FF)
     - none
     - 0
     - 44,614 cells, 6,217.7
     - :doc:`power_1_3`
   * - release 1.3 release run: ``make RELEASE=1.3 NUM_THREADS=14 SIGNOFF_FLAGS=--release signoff`` on a clean clone of da65cfd beside the locked files, empty build folder (1 h 46 min): ``SIGNOFF PASS amxeq_slice_lp: 29 passed`` (lock 3 of 3, record 20 of 20), every own script passing; 18.83 mW at SS
     - sign-off, release bars
     - +15.0
     - 0
     - +8.8 ps (FF)
     - none
     - 0
     - 44,617 cells, 6,217.9
     - :doc:`power_1_3`
   * - release 1.3, ECO trial e4 on build C's routed database: the released ECO steps with a hold margin of 18 ps in the ECO's hold repair (not committed; 4 threads, low priority), then sign-off ``--only slack,clocks,electrical``: all three pass; 56 hold buffers in the ECO
     - ECO, final
     - +12.5
     - 0
     - +13.9 ps (FF)
     - none
     - 0
     - 
     - :doc:`power_1_3`
   * - release 1.4, trial t1: release 1.3's power grid with release 1.4's settings through global placement, placement, tree, routing and final stages (8 threads, beside other trials): 71 spare clusters and 6 spare flip-flops (864 cells, 2.18%); tree-stage balance on global routes 71.1 to 55.5 ps; routed before any ECO: skew 53.1 ps at SS, insertion 350.3 ps (0.3 ps over, ``acc_late_g1``)
     - final (no ECO)
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.4, trial t2: t1's placement through the tree stage with SLVT swaps on late scheduled groups; stopped in the tree stage on ``invalid command name "read_schedule"`` (the swap step redefined the schedule reader inside its own namespace), fixed in f062fb2
     - tree stage (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.3, trials d1 to d5 on build C's routed database (4 to 6 threads): DRT-1231 reproduced at ``u_fir.g_sat[2].scaled[3]/SE`` (d1); none of its net's 33 cells changed (d3); a fresh pin access left its access point as it was (d4); with that one net's wire destroyed the ECO route ended with no violation (d2); release 1.4's route probe found the pin in its first round and none in its second, 83 nets routed again of 46,123 (d5); the second route's probe then read 5,445 broken nets from a copy extracted in the session, and the ECO's extraction moved to a session of its own (0580608)
     - ECO
     - 
     - 
     - 
     - 
     - 0 after the first ECO route (d2)
     - 
     - :doc:`release_1_4`
   * - repeatability probes on release 1.3's recorded tree database: first global route 4 times (2 with ``setarch -R``), routing stage up to detailed routing 4 times at 3 threads, detailed routing of those databases 3 times at 4 threads: identical guides, DEF and (two of three) databases byte for byte; release 1.3's own two runs at 14 threads parted 30% into the detailed router's first iteration (2,106 against 2,107 violations)
     - routing
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.4 recorded run, first attempt (79ceb26, 14 threads): stopped by hand in global placement once trial t2 showed the schedule-reader fault in the tree stage's new step
     - global placement (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.4 recorded run, second attempt (f062fb2, moved to 0580608 before its routing stage): stopped by hand in the tree stage, whose balance read the nets split by new delay buffers without parasitics and delayed 8 gates and 56 leaves with SLVT BUFx4, about 0.6 mW of clock power against 0.17 mW of headroom; fixed in 2874ea9
     - tree stage (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.4, CI on a clean clone of 0411b9a (``env -i``, empty HOME, low priority beside a build): 7 passed, 0 failed in 33 min 25 s; release 1.4's bench 17 of 17, mutants and coverage pass, spare check pass on its placed database, ``--early`` partial pass
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.4's ECO on build C's routed database (trial d5, second run, 4 and 6 threads): route probe, extraction on a copy, incremental routes of 83 and 3,187 nets of 46,515, no violation after either; sign-off ``--only slack``
     - ECO, final
     - +9.0
     - 0
     - +14.0 ps (FF)
     - 
     - 0
     - 
     - :doc:`release_1_4`
   * - release 1.4 recorded run, third attempt (2874ea9, 14 threads): tree stage done (unscheduled sinks 83.2 to 53.9 ps apart on global routes at the balance), then the stage's setup repair swapped the active coefficients' gate to SLVT and the late-group step swapped two lanes' branches whole; check on its tree database: skew 77.3 ps (SS), insertion 354.4 ps, ``acc_late_g0``/``g1`` +2.9/+3.9 ps against +30 (misses); stopped by hand in the routing stage's detailed route after the fixes landed
     - routing (stopped)
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.4, trial t3 (96254b1's tree stage on the third attempt's placed database, 8 threads): on global routes of the tree database skew 72.8 ps at SS, insertion 368.8 ps (miss), lanes 2 and 3 at +15.7 and +15.3 ps against +30; routed before any ECO, every clock check passes at the edge: skew 79.2 ps at SS and 48.3 ps at FF, insertion 348.4 ps, lanes 2 and 3 13.9 and 13.5 ps off plan
     - final (no ECO)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.4, CI on clean clones of 6104377 and c2c56e4 (``env -i``, empty HOME, low priority beside builds): 7 passed, 0 failed in 32 min 13 s and 32 min 30 s
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - release 1.1 mended, first run (r11a), ``make NUM_THREADS=12 signoff`` on a clean clone of d9efc69; the chain input ECO stopped on the new select logic and on its +10 ps gate (mended at 91a0e26 and f7193e2); sign-off then failed on 16 scan-enable pins over the slew limit at FF, and the clock check on the earliest SRAM (16.0 ps off plan at SS)
     - GDS, whole signoff
     - +9.7
     - 0
     - +10.0 ps (FF)
     - none
     - 0, 0 router violations
     - 47,933 cells, 6,374
     - :doc:`release_1_1_mended`
   * - release 1.1 mended, second run (r11b) from the tree stage at c1df226, recorded, then ``SIGNOFF_FLAGS=--release`` at 578901b: ``SIGNOFF PASS amxeq_slice_eco: 30 passed``; the clock check misses the coefficient SRAM by 0.8 ps at SS and 0.6 ps at FF (15.8 and 15.6 ps against 15)
     - GDS, whole signoff, release
     - +17.0
     - 0
     - +10.8 ps (TT)
     - none
     - 0, 0 router violations
     - 47,933 cells, 6,374
     - :doc:`release_1_1_mended`
   * - release 1.1 mended, third run (r11b) from release 1.0's ECO at f44b022 (SRAM clock buffers swapped off SLVT on routed timing), recorded at 9ca5018, then ``SIGNOFF_FLAGS=--release`` at 9ca5018: ``SIGNOFF PASS amxeq_slice_eco: 30 passed``; every own script passed, every scheduled sink within 9.8 ps of plan at SS and 9.9 ps at FF; the handed-off database
     - GDS, whole signoff, release
     - +17.0
     - 0
     - +10.8 ps (TT)
     - none
     - 0, 0 router violations
     - 47,933 cells, 6,374
     - :doc:`release_1_1_mended`
   * - release 1.1 mended, clean build (r11d): ``make NUM_THREADS=12 signoff SIGNOFF_FLAGS=--release`` on a clean clone of 16a6ace with an empty build folder, 1 h 47 min: ``SIGNOFF PASS amxeq_slice_eco: 30 passed``, every own script passed; databases byte-identical to the third run's, all 43 GDS layers the same
     - GDS, whole signoff, release
     - +17.0
     - 0
     - +10.8 ps (TT)
     - none
     - 0, 0 router violations
     - 47,933 cells, 6,374
     - :doc:`release_1_1_mended`
   * - CI on a clean clone of c1df226 (``env -i``, empty HOME, low priority beside a build): 8 passed, 0 failed in 23 min 34 s
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_1_mended`
   * - CI on a clean clone of c2855ea (``env -i``, empty HOME, low priority beside a build): 8 passed, 0 failed in 24 min 41 s
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_1_mended`
   * - CI on a clean clone of 16a6ace (``env -i``, empty HOME, low priority beside a build): 8 passed, 0 failed in 22 min 1 s
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_1_mended`
   * - CI on a clean clone of 36da7e1 (``env -i``, empty HOME, machine otherwise idle): 8 passed, 0 failed in 21 min 8 s
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_1_mended`
   * - release 1.1 mended, trial of a routed SRAM trim in release 1.0's ECO on the second run's database (``flow/eco.tcl`` changed, not committed): one BUFx4 SLVT ahead of the coefficient SRAM added about 38 ps and took it from 15.5 ps early to 22.6 ps late at SS; sign-off passed (29 checks); not kept
     - GDS, whole signoff
     - +17.2
     - 0
     - +10.9 ps (FF)
     - none
     - 0
     - 
     - :doc:`release_1_1_mended`
