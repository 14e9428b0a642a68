Release 1.0
===========

Release 1.0 is the design of clean build 4, built again from nothing and
judged with the release bars. The run was
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
commit b20f1cc, with a new, empty build folder, pinned to 8 cores. The only
change since clean build 4 that touches a stage input is the wording of the
``sram_early`` reason in ``flow/skew_schedule.csv``. The run started at
14:48 and ended at 16:42 (1 h 54 min), sharing the machine with trial runs
on the other cores for most of that time.

Verdict
-------

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amxeq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run compares its figures with ``runs/signoff.csv`` and does not
write it, so the record check is the 28th check (clean build 4 recorded and
passed 27). The power and IR run at FF, every own script, the skew report,
the view checks, the lane composition and the pictures passed as well
(``make`` ended with status 0). Lock is not applicable because the clone
has no lock folder beside it.

Timing
------

.. list-table:: Worst slack by mode and corner, ps (signoff), TNS 0 everywhere
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
     - Clean build 4 (SS / TT / FF)
   * - ``func`` setup
     - +18.9
     - +121.6
     - +168.8
     - +18.2 / +121.7 / +169.4
   * - ``func`` hold
     - +25.9
     - +17.6
     - +10.0
     - +25.9 / +17.6 / +10.0
   * - ``shift`` setup
     - +5,786
     - +6,051
     - +6,203
     - +5,785 / +6,051 / +6,203
   * - ``shift`` hold
     - +25.9
     - +17.6
     - +10.0
     - +25.9 / +17.6 / +10.0

The flow's final timing (``make final-timing``) gave the same twelve
figures to 0.1 ps. ``runs/worst_paths.txt`` lists the three worst paths of
each mode, corner and check from this run's final timing reports
(``make worst-paths``). The worst setup path is still ``chain_in_valid``
into ``u_chain.addend[4]``.

Own scripts
-----------

.. list-table:: Own-script figures, release 1.0 against clean build 4
   :header-rows: 1

   * - Script, figure
     - Release 1.0
     - Clean build 4
   * - ``check_clocks.tcl``, skew SS / FF
     - 51.9 / 52.1 ps
     - same
   * - ``check_clocks.tcl``, insertion SS / FF
     - 321.4 / 217.9 ps
     - same
   * - ``check_clocks.tcl``, largest offset
     - 49.3 ps
     - 49.2 ps
   * - ``check_clocks.tcl``, offsets against plan
     - within 5.0 ps SS, 3.9 ps FF
     - same
   * - ``check_cells.tcl``, hold buffers, SLVT, utilization
     - 3.96%, 5.25%, 54.01%
     - same
   * - ``scan_shift.sh``
     - 8 chains, 128 bits each, 0 wrong
     - same
   * - ``check_floorplan.tcl``, ``fourstate.sh``
     - pass, pass
     - same
   * - ``check_views.tcl``
     - 420 pins, every arc within 0.01 ps
     - same
   * - ``lane_compose.tcl``, chain setup SS / hold FF
     - +170.2 / +39.3 ps
     - same
   * - ``lane_compose.tcl``, chain input requirement
     - 518.3 ps
     - same
   * - IR drop SS / FF (estimates)
     - 1.91% (12.0 mV) / 1.59% (12.2 mV)
     - 1.91% (12.0 mV) / 1.59% (12.3 mV)
   * - placed cells, cell area, clock slew
     - 47,392, 6,335 um2, 37.3 ps
     - same

What moved and why
------------------

Every stage database up to and including the clock tree is byte for byte
the same as clean build 4's (``md5sum`` of the synthesis netlist and of the
floorplan, scan, power grid, placement and tree databases). The routing
stage is not. Its global route is the same, but the detailed router's first
pass departs at 60% (3,359 violations against 3,363) and ends with 8,888
against 8,899, so the routed wires differ in detail: 382,903.5 um of wire
against 382,894. The multi-threaded detailed router does not repeat
exactly at a fixed thread count here. That moved setup at SS by +0.7 ps and
at FF by -0.6 ps, the largest SRAM offset by 0.1 ps, and the views' arcs by
up to 0.08 ps. All of it lies well inside the record's bars (2%, and 2% of
the period for slacks), so the release run passes its record check. The
floorplan drawing is the same file as clean build 4's; the routed layout
picture in ``runs/layout.png`` is this run's.

Not run
-------

CI runs the landing checks only, not this flow. The SRAM figures rest on
the macros' typical-only views and are estimates, as are power and IR drop.
