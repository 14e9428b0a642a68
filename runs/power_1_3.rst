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
