Release 1.1 rebuilt with the release bars
=========================================

Release 1.1's earlier release-bar run reused the stages of its recorded run.
After the groundwork for the 150 GS/s grade moved the clock periods and port
budgets of the release scripts into variables, release 1.1 was built again
from nothing and judged with the release bars. The run was
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
commit 6fbf02c with a new, empty build folder, pinned to 8 cores. The run
started at 00:24 and ended at 02:38 (2 h 14 min), sharing the machine with a
CI run and testbench work on the other 7 cores. The testbench changes of
the grade came after this commit. At 914.3 ps they leave every run's figures
and log as they were, and CI ran them on the release configuration.

Verdict
-------

::

   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amxeq_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The FF power and IR run, every own script, the skew report, the hand-off
views with ``scripts/check_views.tcl``, ``scripts/lane_compose.tcl`` with
``LANE_SPLIT=1``, the pictures and the port-register table passed as well
(``make`` ended with status 0). Lock is not applicable because the clone has
no lock folder beside it. ``scripts/compare_pins.py``, which came after this
commit, was run by hand on the run's LEF and matched all 420 pins.

Figures
-------

.. list-table:: This run against release 1.1's recorded run (signoff and own scripts)
   :header-rows: 1

   * - Figure
     - This run
     - Recorded run
   * - ``func`` setup SS / TT / FF
     - +18.8 / +120.7 / +168.8 ps
     - same
   * - ``func`` and ``shift`` hold SS / TT / FF
     - +26.5 / +18.5 / +10.0 ps
     - same
   * - ``shift`` setup SS / TT / FF
     - +5,776 / +6,042 / +6,195 ps
     - same
   * - frozen against the run's own release 1.0 database
     - 136 cells added, 0 removed, resized or moved, 224 nets rerouted
     - same
   * - skew SS / FF, insertion SS / FF
     - 51.7 / 53.4 ps, 321.4 / 219.3 ps
     - 51.7 / 53.4 ps, 321.4 / 219.2 ps
   * - offsets against plan, largest offset
     - within 5.7 ps SS, 4.5 ps FF, 49.8 ps
     - same
   * - hold buffers, SLVT, utilization
     - 3.95%, 5.23%, 54.01%
     - same
   * - lane chain input requirement, west clock-to-output (SS)
     - 259.5 ps, 201.8 ps
     - same
   * - lane chain setup SS / hold FF
     - +420.6 / +39.4 ps
     - same
   * - IR drop SS / FF (estimates)
     - 1.91% (12.0 mV) / 1.59% (12.3 mV)
     - same
   * - placed cells, cell area, wire
     - 47,528, 6,351.2 um2, 388,093.7 um
     - 47,528, 6,351.2 um2, 388,093.8 um
   * - DRC, router violations, LVS
     - 0, 0, clean
     - same

The twelve slacks agree with the record to 2 fs. The worst setup path is
still ``win_valid`` into ``active[195]``, and the worst hold path at FF
``s_axi_wdata[14]`` into ``req_wdata[14]``.

Stage outputs
-------------

Each stage's output was compared with the recorded run's (``cmp``):

.. list-table::
   :header-rows: 1

   * - Output
     - Against the recorded run
   * - synthesis netlist, patched-RTL netlist
     - identical
   * - floorplan, scan swap, power grid, global and detailed placement, clock tree
     - identical
   * - routed database and everything after it (final, ECO, chain ECO, GDS, Liberty views)
     - differ, from the detailed router
   * - chain ECO's LEF and netlist
     - identical
   * - SDC views
     - the same lines, two SRAM derate lines in another order

The detailed router does not repeat exactly at a fixed thread count, as in
release 1.0's run, so the wires after it differ by fractions of a micron and
the slacks by femtoseconds. The written SDC orders the derate lines of the
SRAM cells differently from run to run. Release 1.0 and release 1.1 already
differed in the same way. Written one after the other from release 1.1's
database, the func and shift views of the old and the new constraints were
identical.

Stage keys
----------

The issue asked that every release stage keep its key. That was not met, and
cannot be with these scripts. A stage's key is the hash of the content of
every input file and its settings, and the grade's groundwork edits files
that release stages read: ``flow/synth.tcl`` (synthesis and the patched-RTL
synthesis) and ``constraints/clocks_func.tcl``, ``constraints/func.sdc`` and
``constraints/resets.tcl`` (every stage that reads the constraints).
``make stage-keys`` lists each stage's key for the sources at hand against
the key recorded in a build folder and runs nothing. It gave:

.. list-table::
   :header-rows: 1

   * - Sources, build folder
     - Same
     - Changed
   * - 14fc771 (before the change), recorded run
     - 29
     - 0
   * - 98f9494 (after), recorded run
     - 6 (floorplan, scan swap, power grid, 3 GDS streams)
     - 23
   * - 98f9494, this run
     - 29
     - 0

The settings part of every key is unchanged (``TAPS=6``; the grade's
``CORE_PERIOD_PS`` enters it only when given). What the keys were meant to
show is shown instead by the outputs above: every stage up to the router
gives the same bytes as the recorded run, and the release bars pass.

Not checked
-----------

The gate-level simulation and mutants of this run used the testbench of
6fbf02c, before the grade's changes. The routed layout picture was not
committed again, since it shows the same design as the recorded run's.
SRAM figures, power and IR drop rest on the macros' typical-only views and
are estimates.
