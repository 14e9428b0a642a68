150 GS/s grade
==============

The grade is release 1.1's RTL at ``core_clk`` 853.333 ps, built by
``make signoff GRADE=150`` in ``build/grade_150`` with the release scripts
and the grade's own steps (``flow/grade_150``). Every grade run below is at
8 threads, pinned to 8 cores. Slacks are at SS in ``func`` with OCV and 3%
setup uncertainty, ideal clocks before the tree. Figures that pass through an
SRAM rest on its typical-only views and are estimates, as are power and IR
drop.

Trials
------

Trial 1 was ``make GRADE=150 place`` with the release scripts only. The
synthesized netlist is release 1.1's, byte for byte, so the starting
utilization is 54.28%. Placed timing was -118.3 ps with 1,056 endpoints under
+10 ps (``runs/grade_150_trial1_classes.txt``). The release placement repairs
setup with ``scan_en`` free, and its repair stopped on the scan-enable paths
(-128.1 ps on a ``mon_clk`` flop, -123.3 ps on ``core_clk``), which only shift
uses.

::

   class                            endpoints   worst ps
   coefficient update                     120      -35.0
   gradient chain adder                    11      -75.3
   multipliers and FIR adders             426     -118.3
   other                                    2        6.1
   port paths                             497      -65.3

Trial 2 added the grade's placement step, a second setup repair with
``scan_en`` at 0 and SLVT allowed, to a margin of 10 ps. Placed timing
reached +8.8 ps with two endpoints under +10 ps, both FIR products, and 2.6%
SLVT (``runs/grade_150_trial2_classes.txt``). That passed the trial gate of
-29 ps.

Trial 3 continued trial 2's placement through the tree, routing, the ECO and
``make signoff GRADE=150`` (commit 234998a with the reviewed fixes of the
make wiring still open, 03:59 to 06:00, 2 h 0 min). After the tree the
``win_valid`` paths into the coefficient clock gates had lost about 17 ps
(-8.1 ps with placement parasitics). Sign-off passed.

::

   SIGNOFF PASS amxeq_slice_150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Trial 3, sign-off and own scripts
   :header-rows: 1

   * - Figure
     - Trial 3
   * - ``func`` setup SS / TT / FF
     - +7.2 / +100.6 / +150.0 ps
   * - ``func`` and ``shift`` hold SS / TT / FF
     - +15.0 / +14.8 / +10.8 ps
   * - ``shift`` setup SS / TT / FF
     - +5,816 / +6,053 / +6,190 ps
   * - skew SS / FF (unscheduled ``core_clk`` and ``cfg_clk`` sinks)
     - 47.9 / 34.3 ps
   * - hold buffers, SLVT, starting utilization
     - 3.83%, 7.47%, 54.28%
   * - IR drop at SS
     - 2.05% (12.9 mV)
   * - pins against release 1.1's table
     - 420 of 420
   * - chain input requirement, west clock-to-output (lane composition)
     - 238.4 ps, 169.1 ps (limit 298.7 ps each)

The worst setup path is the clock-gating check of the active coefficients'
gate. Its clock pin sits 161 ps ahead of the mean register arrival (120.1 ps
against 281.3 ps), because the gate drives 240 flops through its own
subtree, and the port budget of 382.7 ps counts from the mean::

   win_valid (in)                                   669.5
   u_coef.u_active_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)  904.9
   u_coef.u_active_gate.u_icg/CLK                   973.4 - 25.6 uncertainty
   library setup time                               -35.8
   slack                                              7.2

Trial 3 therefore missed the +10 ps setup margin. The plan's review then
moved the placement step's margin to 45 ps for the recorded run.

Run at the margin of 45 ps
--------------------------

The next run took a clean clone of commit c49159d, with the placement step's
margin at 45 ps, through ``make GRADE=150 NUM_THREADS=8 signoff`` from an
empty build folder (started 04:45). Its placement repair, which starts from
the release placement at -118 ps, stopped at +12.9 ps with 7.8% SLVT: from
that start a single repair does not reach 45 ps. Sign-off passed (``SIGNOFF
PASS amxeq_slice_150: 27 passed``; the lock check is not applicable in a
clone without the locked files). The machine was shut down while the own
scripts after sign-off were still running, and its record rows were lost
with it, so this run is not the recorded run.

.. list-table:: Run at the margin of 45 ps (c49159d), sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - ``func`` setup SS / TT / FF
     - +7.3 / +104.3 / +143.6 ps
   * - hold SS / FF
     - +17.2 / +11.5 ps
   * - skew SS / FF, insertion SS / FF
     - 61.2 / 37.5 ps, 319.8 / 208.2 ps
   * - hold buffers, SLVT, starting utilization
     - 3.83%, 10.38%, 54.28%

The worst path was again the clock-gating check of the active coefficients'
gate from ``win_valid`` (+7.3 ps); the next were ``win_valid`` to
``active[112]`` (+15.4 ps) and the clock gate of ``g_working[17]``
(+16.6 ps). More placement margin does not move the gate check, whose cause
is the gate's early clock pin and the enable's route through the shared
``load_apply`` logic, 80 um from the gate.

Enable copy at the gate
-----------------------

The grade's ECO step (``flow/grade_150/eco.tcl``, after the release ECO on
the routed database) builds a copy of the gate's enable,
``rst | reload | (load_hit & win_valid)``, beside the gate, so that
``win_valid`` passes only its input buffer and one AO21 to the gate's ENA.
The reset term is rebuilt from the reset synchronizer's function out of the
ports and the second stage's register, ``load_hit`` and ``reload`` come from
their registers' QN.

A first version placed every new gate at the clock gate. On the routed
database of the run above it read ``func`` at SS -127 ps: the second reset
stage's QN then drove an 80 um wire alone, with a slew of 416 ps. The step
now puts each early gate at the driver of its first input, so that only the
gates' own outputs cross to the clock gate.

Recorded run
------------

``make GRADE=150 NUM_THREADS=8 signoff`` on a clean clone with an empty
build folder, pinned to 8 cores, from 06:55 to 08:51 (1 h 57 min). The clone
was taken at commit 1093925 and brought to dbe06ee before its ECO stage ran;
the commit between changed only a comment of ``flow/grade_150/eco.tcl``, so
the run is that of dbe06ee. Every stage up to the placement repeated the run
at the margin of 45 ps (+12.9 ps placed, 7.8% SLVT). Its 17 figures are the
grade's rows of ``runs/signoff.csv`` (commit c924935).

::

   SIGNOFF PASS amxeq_slice_150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone that has no locked files beside
it; the release run below has them. The FF drop run, every own script, the
view checks and the lane composition passed, and make ended with status 0.

.. list-table:: Recorded run (dbe06ee), sign-off and own scripts
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``func`` setup SS / TT / FF
     - +12.2 / +102.5 / +141.5 ps, TNS 0
     - sign-off slack; flow final timing
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +17.2 / +15.3 / +11.4 ps
     - sign-off slack; flow final timing
   * - ``shift`` setup SS / TT / FF
     - +5,796 / +6,039 / +6,178 ps
     - flow final timing
   * - clock-pin slew
     - 51.8 ps
     - sign-off clocks
   * - skew of the unscheduled ``core_clk`` and ``cfg_clk`` sinks SS / FF
     - 61.3 / 37.5 ps (``mon_clk`` 5.3 / 5.4 ps)
     - ``scripts/check_clocks.tcl``
   * - insertion delay SS / FF
     - 319.9 / 208.2 ps
     - ``scripts/check_clocks.tcl``
   * - hold buffers, SLVT, starting utilization
     - 3.82% (250.6 of 6,551.0 um2), 10.39% (5,164 of 49,716), 54.28%
     - ``scripts/check_cells.tcl``
   * - power SS / FF
     - 155.0 / 167.5 mW
     - sign-off power, FF drop run
   * - static IR drop ``VDD`` / ``VSS`` at SS
     - 2.05% (12.9 mV) / 1.68% (10.6 mV)
     - sign-off ir
   * - static IR drop ``VDD`` / ``VSS`` at FF
     - 1.61% (12.4 mV) / 1.23% (9.5 mV)
     - FF drop run
   * - DRC, LVS, routing
     - 0 violations (78,887 markers in the 17 rules that stock blocks
       break), LVS clean, 0 router violations, 396,184 um of wire
     - sign-off drc, lvs, routing
   * - scan shift
     - 8 chains, 128 bits through each, 0 wrong
     - ``scripts/scan_shift.sh``
   * - pins against release 1.1's table
     - 420 of 420
     - ``scripts/compare_pins.py``
   * - hand-off views
     - LEF 420 pins, every Liberty arc within 0.01 ps of flat timing
     - ``scripts/check_views.tcl``
   * - lane composition at 853.3 ps
     - chain input 238.8 ps and west clock-to-output 167.4 ps (limit
       298.7 ps each); chain setup +398.2 ps, chain hold at FF +36.5 ps
     - ``scripts/lane_compose.tcl`` with ``LANE_SPLIT=1``

The enable copy took the gate check from +7.3 ps to +189.9 ps (the flow's
timing session at SS on the signed database, ``report_checks -to`` the
gate's ENA): ``win_valid`` now passes its input buffer and the AO21 in
57.1 ps and meets the gate at 728.7 ps, against 904.9 ps in trial 3. The worst ``func`` setup paths at SS
now start at ``win_valid`` and end at an ``active`` register (+12.2 ps) and
at the clock gates of ``g_working[21]`` (+13.1 ps) and ``g_working[17]``
(+13.6 ps). Sign-off's equivalence check of the routed netlist against the
RTL (``rtl``) passed; as in release 1.1, 994 of its 15,988 compare points,
the FIR products, rest on 20,000 random cycles rather than a proof.

Release run (release 1.2)
-------------------------

``make signoff GRADE=150 NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of commit c924935, which holds the recorded figures, with an empty
build folder, pinned to 8 cores, from 08:58 to 10:45 (1 h 46 min 37 s).
The clone stood beside the locked files, so the lock check ran too.

::

   SIGNOFF PASS amxeq_slice_150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed

The FF drop run, ``scripts/check_clocks.tcl``, ``scripts/check_cells.tcl``,
``scripts/scan_shift.sh``, ``scripts/check_floorplan.tcl``,
``scripts/compare_pins.py`` (420 of 420), ``scripts/fourstate.sh``, the skew
report, ``scripts/check_views.tcl`` and ``scripts/lane_compose.tcl`` all
passed, and make ended with status 0. Every line that these scripts print,
the twelve slacks of the flow's final timing, the 17 recorded figures and
the IR drops are the same as in the recorded run, so the recorded run's
table above stands for release 1.2. Every stage output up to the signed
database before the ECO (``final``) is byte for byte the recorded run's;
the ECO's database and GDS differ in their bytes (the ECO's detailed
routing), with the same wire length, Liberty views and slacks.

The worst paths of this run are in ``runs/worst_paths_grade_150.txt``
(``make GRADE=150 worst-paths``) and its layout, drawn by
``scripts/layout_picture.tcl`` (``make pictures``) and scaled to 1,200
pixels, in ``runs/grade_150_layout.png``.

Release 1.1 unchanged
---------------------

Release 1.1 was built again from an empty build folder at commit 6fbf02c,
the commit of its rebuild (``make NUM_THREADS=6 chain-eco`` on a clean
clone, beside the grade's runs). ``make stage-keys`` in that folder with the
sources of commit dbe06ee, which holds every flow and make change of the
grade, gave ``29 stages, 0 keys changed``, and so did the sources of c4b7947, the
commit of this record. The commits after dbe06ee change only records and
documents.

``.ci/run`` on a clean clone of c4b7947, with an empty HOME and 8 threads,
passed 7 steps of 7 in 20 min 24 s, the grade's mutants and coverage at
853.3 ps among them.
