Releases
========

The history of each release: how it was built, signed off and rebuilt. The README keeps the
status and the target table; the run records named here hold the figures.

Status before release 1.3
-------------------------

**Release 1.1 is signed off.** One ``make signoff`` on a clean clone with an empty build folder and 8 threads rebuilt release 1.0, applied the chain input ECO to its routed database and gave ``SIGNOFF PASS amxeq_slice_eco: 28 passed`` on the ECO configuration, with every own script passing (``runs/release_1_1.rst``). Release 1.0 was signed off before it with ``SIGNOFF_FLAGS=--release`` (``runs/release_1_0.rst``). A second run with the release bars (``SIGNOFF_FLAGS=--release``) at commit 563b7a8 passed too, 29 checks with the record check, and after the groundwork for the 150 GS/s grade a third, from an empty build folder at commit 6fbf02c, passed the release bars with the same figures (see Release). The groundwork changed nothing in release 1.1's layout or figures.

**Release 1.2, the 150 GS/s grade, is signed off.** ``make signoff GRADE=150 NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit c924935 with an empty build folder ended ``SIGNOFF PASS amxeq_slice_150: 29 passed`` (lock, and record 19 of 19 against the recorded run), with every own script passing, in 1 h 47 min. ``func`` setup at SS is +12.2 ps, hold at FF +11.4 ps. Release 1.1's 29 stage keys are unchanged (``make stage-keys``).

Releases 1.0 and 1.1
--------------------

Release 1.0 is commit b20f1cc. Its run, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder, took 1 h 54 min and ended ``SIGNOFF PASS amxeq_slice: 28 passed``, with every own script passing. ``make signoff RELEASE=1.0`` signs off the base database with ``signoff/amxeq_slice.toml``. Up to release 1.1's mended layout that was release 1.0's; from then on the base carries the mended RTL and scripts, and release 1.0 is rebuilt at b20f1cc.

Every stage up to the clock tree came out byte for byte as in clean build 4. The multi-threaded detailed router does not repeat exactly, so the routed wires, setup (+0.7 ps at SS) and the views' arcs (up to 0.08 ps) moved slightly, inside the record's bars (``runs/release_1_0.rst``).

Release 1.1 is the chain input ECO on the release 1.0 database, built by commit 02372e8. Its run, ``make signoff NUM_THREADS=8`` on a clean clone with an empty build folder (taken at be4c725 and brought to 02372e8 before the ECO stage ran; the commits between changed only ``eco/chain_input.tcl`` and documents), took 2 h 37 min and ended ``SIGNOFF PASS amxeq_slice_eco: 28 passed`` with every own script passing, and recorded its figures. The chain input now needs its data 259.5 ps before the mean edge at SS, against 518.3 ps in release 1.0 and the 320 ps budget. The ports see the same values in every cycle as in release 1.0, given resets of at least two cycles (``formal/chain_eco.sby``, k-induction). ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` then ran in the same clone at commit 563b7a8, which holds the recorded figures. Every stage kept its input hashes, so it reran the final timing, sign-off and own scripts (34 min), and ended ``SIGNOFF PASS amxeq_slice_eco: 29 passed`` (record 19 of 19), with every own script passing and the same twelve slacks.

The groundwork for the 150 GS/s grade moved the clock periods and port budgets of the release constraints, the synthesis target and the lane composition into variables with release 1.1's values as defaults. Release 1.1 was then built again, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 6fbf02c with an empty build folder (2 h 14 min). It ended ``SIGNOFF PASS amxeq_slice_eco: 29 passed`` (record 19 of 19) with every own script passing, and its twelve slacks agree with the recorded run to 2 fs (``runs/release_1_1_rebuild.rst``). Every stage output up to the router is byte for byte the recorded run's. The stage keys of synthesis and of every stage that reads the constraints changed (23 of 29), because a key hashes the content of the edited scripts; ``make stage-keys`` lists them.

Release 1.1 laid out again
--------------------------

Release 1.1 was laid out again from mended RTL: ``BLOCK_CYCLES`` counts to
the first cycle of the done phase, and the cfg slave takes an access only at
an edge where its valids are still 1. The tree and routing repairs keep the
cell bar, and the clock check judges every scheduled sink. The chain input
ECO traces the select logic that it patches, holds the patch's own paths to
+10 ps and gives released loads over the slew limit a buffer of their own.
The recorded run, ``make NUM_THREADS=12 signoff`` from the tree stage on a
clean clone of c1df226 (its earlier stages from the first run of the same
sources), ended ``SIGNOFF PASS amxeq_slice_eco: 29 passed``. The release run
at 578901b in the same clone ended ``SIGNOFF PASS amxeq_slice_eco: 30
passed`` with the lock and record checks. Every own script passed but the
clock check, which found the coefficient SRAM 15.8 ps ahead of plan at SS
and 15.6 ps at FF. A third run in the same clone redid release 1.0's ECO at
f44b022, which now swaps the thresholds of the buffers that drive an early
SRAM alone, and every stage after it. Recorded and then released at
9ca5018, it ended ``SIGNOFF PASS amxeq_slice_eco: 30 passed`` with every own
script passing, every scheduled sink within 9.8 ps of plan at SS and 9.9 ps
at FF. Its database is the one handed off. The runs are in
``runs/release_1_1_mended.rst``. Release 1.0 (b20f1cc) and the signed
databases of releases 1.2 and 1.3 carry the two RTL faults.

Release 1.2, the 150 GS/s grade
-------------------------------

The 150 GS/s grade, release 1.2, is the slice for a 150 GS/s lane: ``core_clk`` 853.333 ps (1.171875 GHz), ``cfg_clk`` at half of it, ``mon_clk`` 6.4 ns, scan shift 100 MHz, port budgets at 14/15 of the release ones, in release 1.1's slot (outline, pins, pin places and order) and with release 1.1's function at every port, cycle for cycle. Its limits are ``signoff/amxeq_slice_150.limits.toml`` and its configuration ``signoff/amxeq_slice_150.toml``, which records its own rows in ``runs/signoff.csv``.

::

    make signoff GRADE=150

builds the grade in ``build/grade_150`` from synthesis on, at the grade's clock from the first stage: release 1.1's RTL (the release RTL with ``eco/grad_chain.patch``, laid out by ``make eco-rtl``), synthesized at 853.3 ps (the same netlist as at 914.3 ps, cell for cell), then the release scripts, each run through ``flow/grade_bin/openroad``, which sets the grade's clocks and budgets (``constraints/grade_150/budgets.tcl``) ahead of the script and runs the grade's own step after it (``flow/grade_150``): a second setup repair at placement with ``scan_en`` held at 0, and an ECO step that builds a copy of the active coefficients' clock-gate enable beside the gate. Sign-off, the FF drop run, the own scripts, the hand-off views and the lane composition at 853.3 ps follow as for release 1.1. ``make stage-keys`` shows that the grade changed no input of release 1.1's 29 stages.

The timing plan (class table of the first placement, causes and fixes) is in ``doc/spec.rst``, section "Timing plan of the grade"; its review and the closure findings are in ``doc/design_review.rst``; every trial and run is in ``runs/grade_150.rst`` and the runs table. The grade's worst paths are in ``runs/worst_paths_grade_150.txt`` and its layout in ``runs/grade_150_layout.png``.

Release 1.2 is the 150 GS/s grade, built by commit dbe06ee and recorded at c924935. Its recorded run, ``make GRADE=150 NUM_THREADS=8 signoff`` on a clean clone with an empty build folder (1 h 57 min), ended ``SIGNOFF PASS amxeq_slice_150: 27 passed`` (lock not applicable in that clone) with every own script passing, and wrote its 17 figures. Its release run, ``make signoff GRADE=150 NUM_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of c924935 with an empty build folder (1 h 47 min), ended ``SIGNOFF PASS amxeq_slice_150: 29 passed`` with the lock and record checks (19 of 19), every own script passing and the same figures; every stage output up to the routed database before the ECO is byte for byte the recorded run's (``runs/grade_150.rst``). The grade keeps release 1.1's outline, pins and function at every port; its LEF matches release 1.1's pin table in 420 of 420 pins.

Release 1.3, the power recovery
-------------------------------

Release 1.3 is release 1.1's slice, at release 1.1's clocks, port budgets,
die, pins and function, with at most 19.0 mW of standard-cell power on the
whole workload at SS. Its limits are ``signoff/amxeq_slice_lp.limits.toml``
and its configuration ``signoff/amxeq_slice_lp.toml``, which records its own
rows in ``runs/signoff.csv``. ``make RELEASE=1.3`` builds it in
``build/grade_lp`` from synthesis on: release 1.1's RTL with the clock-gate
patch ``power/coef_gate.patch`` (proved equal at every port by
``formal/coef_gate.sby``), then the release scripts with the variant's
settings (``flow/grade_lp/settings.tcl``): virtual timing-driven repair in
global placement, setup repair at placement with ``scan_en`` at 0, LVT leaf
buffers, and the ECO steps that close the tree on the routed database.

Builds A to C and the ECO trials are in ``runs/power_1_3.rst``. The
recorded run, ``make RELEASE=1.3 NUM_THREADS=14 signoff`` on a clean clone
of 6e6b9dc with an empty build folder (1 h 44 min), passed every check on
the design and wrote 18 figures; its verdict was FAIL only on seven pending
rows of builds B and C with no miss left under them, which da65cfd removed.
The release run, ``make RELEASE=1.3 NUM_THREADS=14 SIGNOFF_FLAGS=--release
signoff`` on a clean clone of da65cfd beside the locked files with an empty
build folder (1 h 46 min), ended ``SIGNOFF PASS amxeq_slice_lp: 29 passed``
(lock 3 of 3, record 20 of 20), with every own script passing. Standard
cells draw 18.83 mW at SS (22.17 mW at TT, 29.34 mW at FF), 1.93 mW under
release 1.1. ``func`` setup at SS is +15.0 ps; hold at FF is +8.8 ps, short
of the +10 ps that the lane's flat timing asks for. Release 1.1's 29 and
release 1.2's 23 stage keys are unchanged (``make stage-keys`` at da65cfd).
