Synthesis at TAPS 3 to 6
========================

The slice was synthesized from the working tree at each accepted tap count,
four runs side by side, one thread each:

.. code-block:: sh

   TAPS=5 BUILD_DIR=build yosys -c flow/synth.tcl
   TAPS=N BUILD_DIR=build/f1/tapsN yosys -c flow/synth.tcl      # N = 3, 4, 6
   BUILD_DIR=... sta -no_init -exit flow/synth_sta.tcl

Timing is OpenSTA at SS (0.63 V, 100 C) with the functional SDC, ideal clocks,
no wire load and no placement. Logic is LVT, flip-flops are DFFHQNx1 RVT. The
SRAMs are timed from their typical view with the slow-corner derate (1.35
late), so every figure that passes through a macro is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - TAPS
     - Standard cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - Macro area (um2)
     - WNS at SS (ps)
     - TNS at SS (ps)
   * - 3
     - 23,194
     - 3,163
     - 22
     - 3,084.0
     - 15,276.8
     - -164.0
     - -5,004
   * - 4
     - 27,790
     - 3,625
     - 26
     - 3,698.8
     - 15,276.8
     - -202.7
     - -6,976
   * - 5
     - 32,631
     - 4,159
     - 30
     - 4,353.1
     - 15,276.8
     - -209.7
     - -7,344
   * - 6
     - 37,355
     - 4,621
     - 34
     - 4,972.0
     - 15,276.8
     - -156.3
     - -4,387

Each tap adds about 4,700 cells and 630 um2, most of it in the FIR
multipliers and adder tree and the rest in the registers kept for each
coefficient (accumulators, working and active copies). The 17 macros are the
same at every tap count. At 5 taps the cells and macros take 19,630 um2
before scan, clock tree, buffering and hold repair, against the plan's
estimate of 5,000 um2 of cells and 15,600 um2 of macros. The worst path at every tap count is the MAC, so the tap count does
not move the critical path.

Pipeline stages at TAPS 5
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (register group in the netlist)
     - Worst slack (ps)
     - RTL fix
   * - window port register (``u_capture.window``), from ``win_data``
     - 447.5
     -
   * - FIR products (``u_fir...g_used.p``), 8 x 10 bits
     - -66.2
     - not yet
   * - FIR first adder level (``u_fir...g_group[].sum``)
     - 10.1
     -
   * - FIR final sum and rounding (``u_fir.g_sat[].scaled``)
     - 202.1
     -
   * - FIR saturation into transit (``u_fir.transit``)
     - 591.4
     -
   * - LMS bank mux into the row registers (``u_lms.x``)
     - 478.1
     -
   * - LMS errors (``u_lms.error``)
     - 413.2
     -
   * - MAC into the accumulators (``gradients``)
     - -209.7
     - yes
   * - loopback drop count (``drop_count``)
     - -133.6
     - yes
   * - working coefficient update (``u_cfg.working``)
     - 50.0
     -
   * - chain adder into ``chain_out_data``
     - 79.0
     -
   * - ``win_valid`` into the set-load clock gate (``u_coef.u_active_gate``)
     - 121.4
     - watch

Registers are named after the net that they drive, and where that net is also
a port or another unit's input, Yosys keeps the alphabetically first name.
The accumulators therefore appear as ``gradients[*]`` and the window register
as ``u_capture.window[*]``.

The MAC path runs from a lane's sample register through the 9 x 8 signed
product and the 28-bit add into the accumulator ring, with the synchronous
clear at the end (1,068 ps of arrival against 858 ps required). The planned
late clock of at most 100 ps on the accumulator branches cannot cover 210 ps.
The product can be registered from ``error_next`` and ``sample_next``, which
are already known a cycle ahead, so the loop keeps only the add and stays one
cycle long.

The drop count adds ``word[23:8] - capture_base``, the range compare, the
state compare and the saturating 16-bit increment in one cycle. Registering
the accept decision one state earlier removes the subtraction from the
counter path.

The FIR products miss by 66 ps before placement, and the window register
fans out to up to ten multipliers across the full height. This is the
stage most likely to grow once wires are added. The spare seventh cycle
of the window-to-DAC budget can split the multiplier into a carry-save
product register if repair does not close it.

Flavour of the logic
--------------------

The first runs gave ABC the LVT and RVT logic libraries together. ABC took
RVT for nine gates in ten, since both flavours have the same area, so the
delay target was met only in ABC's own view of each path.

.. list-table::
   :header-rows: 1

   * - TAPS 5, same RTL
     - Standard cells
     - LVT cells
     - WNS (ps)
     - TNS (ps)
   * - ABC with LVT and RVT
     - 32,615
     - 3,547
     - -249.3
     - -67,436
   * - ABC with LVT only
     - 32,631
     - 28,430
     - -209.7
     - -7,344

An earlier LVT-only run looked worse (WNS -398 ps). Its ABC constraint file
named ``BUFx2_ASAP7_75t_R`` as the driving cell, which was not in ABC's
library, and flip-flop outputs were left unbuffered (a fanout of 76 in a
trial on the FIR alone). The driving cell is now the LVT buffer.

ABC crash on the cell libraries
-------------------------------

With ``abc -dont_use``, and also with ``dont_use`` attributes in the four
logic groups given as separate ``-liberty`` files, ABC stopped with ``ABC failed with status B``. Run by
hand, it printed::

   Library with only 2 cell classes cannot be used.
   Warnings: genlib library reader cannot detect the buffer gate.
   ... Segmentation fault

The INVBUF file is converted alone and rejected, which leaves ABC without
buffers and inverters. ``flow/synth_libs.tcl`` now writes one logic library
for each flavour from the INVBUF, SIMPLE, AO and OA groups, with the
platform's fractional-drive bar written in as ``dont_use`` attributes.

Not checked
-----------

- No wires, placement, clock tree or repair. All slacks have ideal clocks.
- Hold was only seen in passing: at ideal clocks, the port registers behind
  inputs with a minimum delay of 0 miss hold by 22 ps, which the flow's hold
  repair is expected to fix.
- Only the functional mode at SS was timed. The shift SDC was read without
  errors in OpenROAD, but its paths were not reported.
- The crossing check (``signoff run --only crossings``) passed on an
  unplaced database written from this netlist, not on a layout.
