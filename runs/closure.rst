Closure from a clean build
==========================

The signed-off database of the second routed pass had been built stage by
stage, with +1.1 ps of setup at SS on the chain input and +4.9 ps of hold at
FF. This record covers the work to reach the same verdict from one
``make signoff`` on a clean checkout, with margin, and the runs that decided
it. Every clean run used 8 threads and an empty build folder; trials used 4
to 6 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Reached
     - What it showed
   * - clean 1
     - 5f4fd21 (outline fixed)
     - routing, stopped
     - placement -10.5 ps / -88 ps at SS. Stopped once the chain pins were
       found not to face each other (below).
   * - trial x1
     - working tree with the new tree stage and the ``chain_in_valid`` slot
     - ECO, three versions
     - placed-tree skew at FF 66.1 -> 54.2 ps; the routing stage's setup
       repair worked on 2,296 false ``SE`` endpoints and left -31 ps; the
       first ECO stopped on RSZ-0074; sizing alone took SS setup from
       -13.7 to -11.3 ps, and the port-clock pass to -4.8 ps
   * - clean 2
     - cdc9d48
     - routing, stopped
     - superseded by the ``scan_en`` finding
   * - clean 3
     - 90baeeb
     - routing, stopped
     - -37.7 ps after the tree on ``win_valid -> u_coef.u_active_gate``;
       ``win_valid`` stood at the east end of its group, 125 um from its
       logic
   * - clean 4
     - 7374e65
     - whole ``make signoff``
     - see the results below

Findings and fixes
------------------

Each finding has a row in the design review table (rows 28 to 35).

- **Chain input.** The signed path kept +1.1 ps because the addend registers
  were clocked 57 ps ahead of the port budgets' reference register, and
  ``chain_in_valid`` entered 67 um from the word index it also feeds. The
  tree stage now brings early input-port registers up to the mean, the pin
  takes the southern slot of its group, and the ECO delays the leaf clock of
  any input-port register or clock gate left under 15 ps whose outputs have
  room (none was needed in clean build 4). The path keeps +18.2 ps at SS.
- **Window input.** With the chain fixed, ``win_valid -> u_coef.u_active_gate``
  became the worst path (-37.7 ps after the tree in clean 3), because
  ``win_valid`` stood at the east end of its group, 125 um from the window
  counter and set-load logic. ``win_valid`` and ``gtot_valid`` now take the
  western slot of their groups; the path read -3.9 ps after the tree and
  +20.1 ps routed.
- **Flow against sign-off.** Cause, fix and comparison are in the flow timing
  record. On clean build 4 the flow's final timing equals ``signoff`` to
  0.04 ps.
- **Trunk registers.** The tree stage gave 4 registers a leaf buffer; the ECO
  found none.
- **Skew at FF.** SLVT balancing at both corners: 51.9 ps SS and 52.1 ps FF,
  from 66.1 and 75.7.
- **False scan-enable paths.** With ``scan_en`` free, 2,296 ``SE`` endpoints
  took the setup repair at the routing stage. Setup is now repaired with
  ``scan_en`` at 0 and hold with it free.
- **ECO.** Rebuffering stopped on a routed net (RSZ-0074); the ECO sizes and
  swaps thresholds only. In clean build 4 it added 31 hold buffers and
  rerouted 110 nets, taking hold at FF from +4.3 to +10.0 ps.

Results
-------

.. list-table:: Second routed pass after its ECO (stage by stage) against clean build 4
   :header-rows: 1

   * - Figure
     - Before
     - Clean build 4
   * - setup WNS ``func`` SS / TT / FF (ps)
     - +1.1 / +120.7 / +167.2
     - +18.2 / +121.7 / +169.4
   * - hold WNS ``func`` and ``shift`` SS / TT / FF (ps)
     - +10.2 / +12.4 / +4.9
     - +25.9 / +17.6 / +10.0
   * - setup WNS ``shift`` SS / TT / FF (ps)
     - +5,760 / +6,029 / +6,179
     - +5,785 / +6,051 / +6,203
   * - TNS, every mode and corner
     - 0
     - 0
   * - skew among unscheduled sinks SS / FF (ps)
     - 66.1 / 75.7
     - 51.9 / 52.1
   * - insertion delay SS / FF (ps)
     - 323.2 / 235.3
     - 321.4 / 217.9
   * - offsets against plan, worst SS / FF (ps)
     - 7.4 / 3.3
     - 5.0 / 3.9
   * - largest single offset (ps)
     - 48.6
     - 49.2
   * - hold buffers, SLVT cells
     - 5.39%, 6.54%
     - 3.96%, 5.25%
   * - placed cells, cell area
     - 48,798, 6,444 um2
     - 47,392, 6,335 um2
   * - IR drop SS / FF (estimates)
     - 1.94% / 1.71%
     - 1.91% (12.0 mV) / 1.59% (12.3 mV)
   * - global route overflow, DRC, router markers
     - 0, 0, 0
     - 0, 0, 0

Placement of clean build 4 read -20.9 ps and -530 ps of TNS at SS with ideal
clocks (FIR products); the tree stage's repair brought the functional paths to
-3.9 ps and the routing stage's to +3.3 ps on global-route parasitics.

Port registers
--------------

Distance from each port's pin to the registers it reaches through logic
(``scripts/port_registers.tcl``, clean build 4):

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Registers
     - Mean (um)
     - Farthest (um)
     - Farthest register
   * - window
     - 129
     - 815
     - 67.9
     - 142.6
     - ``u_block.window_num[7]`` from ``win_valid``
   * - lane total
     - 33
     - 35
     - 11.4
     - 103.2
     - ``u_coef.gtot_armed`` from ``gtot_valid``
   * - DAC
     - 33
     - 33
     - 61.9
     - 146.8
     - ``dac_data[1]``
   * - chain in
     - 33
     - 62
     - 20.6
     - 60.5
     - ``u_chain.armed`` from ``chain_in_valid``
   * - chain out
     - 33
     - 33
     - 5.8
     - 20.9
     - ``chain_out_data[15]``
   * - AXI
     - 106
     - 116
     - 98.8
     - 152.8
     - ``req_addr[4]`` from ``s_axi_araddr[6]``
   * - monitor
     - 27
     - 27
     - 11.8
     - 28.4
     - ``u_mon.in_valid``

``win_valid`` reaches 815 registers across the band, and the DAC and AXI
registers stand far from their pins, but each of those groups keeps over
70 ps of setup at SS. Before the fixes the window group averaged 139.7 um.

Not done
--------

No extra trial was spent on the chain input's inside delay against the
upstream output budget (see the integration notes); an input register at
the port was not needed for the block's own timing and was left out, since
the RTL is frozen.
