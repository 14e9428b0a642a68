Own checks on bad inputs
========================

Each of the five own checks was run once on a good input and once on a copy
with one realistic fault in it, to see that it fails. The copies, the logs and
the small OpenROAD scripts that made the faults stay in a scratch folder
outside the repository, written ``$S`` below
(``/var/cache/amxeq_slice/h_checks``). No OpenROAD session ran with more than
4 threads.

The good inputs are the ECO database of the second routed pass
(``build/r2/eco_final``, with ``build/r2/floorplan`` and ``build/r2/place``)
for the clock, cell and scan-shift checks. The floorplan check fails on the
placement of that pass (see below), so its good input is the placement of the
current flow, built in a clean clone at the commit that fixed the outline.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input
     - Result on the bad input
   * - ``scripts/check_floorplan.tcl``
     - PASSED, 8 of 8 items
     - ``dac_valid`` moved from the south edge to the east edge
     - FAILED on 2 items, exit 1
   * - ``scripts/check_clocks.tcl``
     - 56 ok, 0 MISS, exit 0
     - delay buffer ``acc_late_g0_delay0`` removed
     - 4 MISS (the lane 0 offset in each mode and corner), exit 1
   * - ``scripts/check_cells.tcl``
     - 3 ok, exit 0
     - two more hold buffers behind each hold buffer
     - 1 MISS (hold share 14.60%), exit 1
   * - ``scripts/scan_shift.sh``
     - PASS, 128 bits through each of 8 chains
     - one scan link of chain 2 skips a flop
     - FAIL, 69 of 128 bits wrong on chain 2, exit 1
   * - ``scripts/fourstate.sh``
     - FOURSTATE PASS
     - reset of ``s_axi_bvalid`` removed
     - FOURSTATE FAIL, 240 unknown samples, exit 1

Floorplan
---------

The bad copy was made with ``place_pin``, which put ``dac_valid`` on the east
edge on M4, 5 um below ``chain_out_valid``. The floorplan database and the
chain list are the good ones.

.. code-block:: text

   BUILD_DIR=$S/fp_good openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
     FLOORPLAN CHECK PASSED

   BUILD_DIR=$S/fp_bad openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
     FAIL  ports on their planned edge      1 misplaced {dac_valid on east, planned south}, 0 in no group
     FAIL  port positions along their edge  1 {dac_valid under the macro field}
     FLOORPLAN CHECK FAILED

A macro turned to R180 in another copy failed the macro item on its
orientation as well.

Clock tree
----------

``remove_ahead`` from ``flow/clock_query.tcl`` took out the BUFx12 delay
buffer after the accumulator gate of lane 0 and put its load back on the gate
net. The database was written and extracted again as ``flow/final.tcl`` does.
The gate net was not routed again, but the buffer stood at the gate, so the
missing stub is short. Skew and insertion delay still pass, and only the
offset against the plan misses.

.. code-block:: text

   BUILD_DIR=$S/cc_good FINAL_DIR=build/r2/eco_final openroad -no_init -exit -threads 4 scripts/check_clocks.tcl
     ok   func ss     offset acc_late_g0 against plan          29.5 ps, plan 30.0 (limit 15.0 ps)

   BUILD_DIR=$S/cc_bad FINAL_DIR=$S/cc_bad/final openroad -no_init -exit -threads 4 scripts/check_clocks.tcl
     MISS func ss     offset acc_late_g0 against plan          7.8 ps, plan 30.0 (limit 15.0 ps)
     MISS func ff     offset acc_late_g0 against plan          -8.0 ps, plan 7.0 (limit 15.0 ps)
     MISS shift ss    offset acc_late_g0 against plan          7.8 ps, plan 30.0 (limit 15.0 ps)
     MISS shift ff    offset acc_late_g0 against plan          -8.0 ps, plan 7.0 (limit 15.0 ps)

Cells
-----

Each of the 4,766 hold buffers got two more of its own master behind it,
named ``hold<N>`` as hold repair names them.

.. code-block:: text

   BUILD_DIR=build/r2 FINAL_DB=build/r2/eco_final/amxeq_slice.odb openroad -no_init -exit -threads 4 scripts/check_cells.tcl
     ok   hold buffers, share of cell area   5.39% (4766 cells, 347.4 of 6444.0 um2) (limit 10.0%)

   BUILD_DIR=build/r2 FINAL_DB=$S/cells_bad/amxeq_slice.odb openroad -no_init -exit -threads 4 scripts/check_cells.tcl
     MISS hold buffers, share of cell area   14.60% (14298 cells, 1042.3 of 7138.9 um2) (limit 10.0%)

Scan shift
----------

In a copy of the final netlist, the scan input of position 300 of chain 2
(``u_block.window_num[15]$_SDFFE_PP0P_``) was moved to the net that feeds
position 299, so the chain is one stage shorter than its list says.

.. code-block:: text

   BUILD_DIR=$S/ss_good scripts/scan_shift.sh build/r2/eco_final/amxeq_slice.v build/r2/place/scan_chains.txt
     PASS scan shift through 8 chains

   BUILD_DIR=$S/ss_bad scripts/scan_shift.sh $S/scan_bad/amxeq_slice.v build/r2/place/scan_chains.txt
     chain 2: 713 stages, 128 bits checked, 69 wrong
     FAIL scan shift: 1 of 8 chains

Four-state reset
----------------

``RTL_DIR`` points the script at another RTL folder. Its output folder is
fixed at ``build/fourstate`` under the folder above the script, so both runs
went through a scratch tree of links to ``scripts``, ``tb``, ``sim`` and
``rtl``, to keep the logs out of the repository. The bad RTL is a copy of
``rtl`` with the line ``s_axi_bvalid <= 1'b0;`` taken out of the reset branch
of ``cfg_regs``.

.. code-block:: text

   $S/fs_tree/scripts/fourstate.sh
     FOURSTATE PASS

   RTL_DIR=$S/rtl_bad $S/fs_tree/scripts/fourstate.sh
     unknown after reset: s_axi_bvalid is x at cycle 45
     FOURSTATE FAIL: 240 unknown control output samples

Split chain budget and worst paths
----------------------------------

``scripts/lane_compose.tcl`` with ``LANE_SPLIT=1`` judges each side of the
chain against the other side's 320 ps budget. On the hand-off views of
clean build 4 (the release 1.0 design) it fails, as it must, and on the
release 1.1 views it passes (259.5 ps)::

   LANE_SPLIT=1 VIEWS_DIR=<clean build 4>/build/handoff sta ... scripts/lane_compose.tcl
     setup  ss  east input requirement before its mean arrival   518.3   320.0   -198.3   MISS
     lane_compose: FAIL (1 missed)

``scripts/worst_paths.py`` stops on a folder without the final timing
reports (``FileNotFoundError`` on ``timing_func_ss_setup.rpt``, exit 1),
and on a report that holds no path.

Grade budgets and release pins
------------------------------

With ``LANE_PERIOD`` and ``LANE_BUDGETS`` set to the 150 GS/s grade's
853.333 ps and 298.7/382.7/466.7/340.7 ps, ``scripts/lane_compose.tcl``
judges the chain at 298.7 ps. The bad input is a copy of release 1.1's SS
view with every ``chain_in_*`` setup constraint raised by 45 ps
(``tests/cases/slow_chain_view.py``). It passes at the release values and
fails at the grade's, so the variables reach the judgement::

   LANE_SPLIT=1 VIEWS_DIR=<slow copy> sta ... scripts/lane_compose.tcl
     setup  ss  east input requirement before its mean arrival   304.5   320.0   +15.5    ok
     lane_compose: PASS
   LANE_PERIOD=853.333 LANE_BUDGETS="chain 298.7 window 382.7 total 466.7 dac 340.7" LANE_SPLIT=1 ...
     setup  ss  east input requirement before its mean arrival   304.5   298.7   -5.8     MISS
     lane_compose: FAIL (1 missed)

On release 1.1's own views at the grade's values it passes (west
clock-to-output 201.8 ps, east input requirement 259.5 ps, chain setup
+361.4 ps, north ``win_*`` +40.3 ps), and on release 1.0's it fails on the
east input requirement (518.3 ps).

``scripts/compare_pins.py`` matches all 420 pins of release 1.0's and
release 1.1's LEFs and of a LEF written from release 1.1's global placement
with ``tests/cases/release_1_1_pins.csv``. It fails (exit 1) on copies of
release 1.1's LEF with ``cfg_clk`` moved up one M4 track (419 of 420
match), with ``cfg_clk`` and ``cfg_rst_n`` swapped, and with the outline
0.18 um taller, and it stops (exit 1) on a pin shape with three
coordinates.

What failed or went unchecked
-----------------------------

- The floorplan check fails on ``build/r2/place/global_place.odb``, the
  placement under the signed-off ECO database, with
  ``FAIL port positions along their edge 1 {chain_in_data[0] below the north
  band}``. That placement was made before the floorplan started the north band
  above the tallest macro column. The current flow passes. The check was not
  changed.
- The clock-slew part of ``check_clocks.tcl`` never ran. Every session printed
  ``note ... the SDC sets no clock-path slew limit``, because neither SDC sets
  one, so clock-pin slew is judged only by the ``clocks`` check of sign-off.
- ``scan_shift.sh`` clocks every scan flop from its chain's port, so a flop
  on the wrong clock tree does not show there. That is left to STA and to the
  chain clock test of the floorplan check at placement.
- ``check_floorplan.tcl`` takes the floorplan database and the chain list from
  ``BUILD_DIR`` even when ``PLACED_DB`` points elsewhere.

Power split
-----------

``scripts/power_split.py`` groups sign-off's power table rather than judging
a limit, but it must not drop an instance. Given release 1.1's netlist with
the first 1,000 lines of its SS table, it stopped with ``power_split: SS:
46546 netlist instances without power``; given the whole table with one
more line of text, it stopped with ``unreadable line``. Both exited 1. The
whole table passed and summed to sign-off's 20.761 mW.

Barred cells and per-sink offsets
---------------------------------

``scripts/check_cells.tcl`` counts every cell whose master the flow bars
(fractional drive, clock gates, plain flops and latches), except the RTL's
own clock gates (``u_icg``, ``ICGx1_ASAP7_75t_R``) and release 1.4's spares.
On the placed database of release 1.1's mended run (``place/place.odb``) it
passed with 0 barred cells and 34 RTL gates. On a copy with
``u_capture.g_channel[0].u_gate.u_icg`` swapped to ``ICGx1_ASAP7_75t_SL`` it
printed ``MISS barred cells ... 1 (33 RTL clock gates and spares)`` with the
cell's name, and exited 1.

``scripts/check_clocks.tcl`` now holds the earliest and the latest sink of
each scheduled group to the plan, where it held the group's mean. On the
tree stage's database of the same run, read with the placement estimate
(``TREE_PARASITICS=placement``), ``sram_early`` came out at a mean of
-64.2 ps at SS and -51.9 ps at FF against plans of -50 and -40 ps. The mean
lies within 15 ps of plan at both corners, but the earliest macro does not
(-68.1 and -57.0 ps), and the check printed ``MISS ... offset sram_early
against plan`` in each mode and corner and exited 1. The four lane groups
passed there, with 5.6 to 7.0 ps between their earliest and latest sinks.
