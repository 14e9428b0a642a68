Integration notes for amxeq_slice
=================================

A lane places 32 ``amxeq_slice`` blocks side by side. The DSP stage abuts the
north edge, the serializer the south edge, and each slice abuts its
neighbours at the gradient chain on the west and east edges. The slices keep
one coefficient set for the whole lane only if the lane drives them as one.
These notes give what the lane must do for that, and what the slice assumes
at its edges. Ports and registers are specified in the interface
specification.

Lane-wide rules
---------------

* Reset the core domains of all 32 slices together.
* Hold ``win_valid`` low from the assertion of ``core_rst_n`` until at least
  4 ``core_clk`` cycles after its release. Two slices' reset synchronizers
  can release one cycle apart, and this keeps their window counters equal.
* Program the same ``CAPTURE_START``, ``ACCUM_START``, ``LOAD_COUNT`` and
  ``STEP`` into all slices, and arm each count before the window it names
  arrives. Capture, accumulation and set loads then happen in the same cycle
  in every slice.
* Send the ``4*TAPS`` chain words back to back, index 0 first, and the
  ``4*TAPS`` lane-total words on ``gtot`` the same way. A cycle without valid
  restarts the word index.
* Send words of 0 into the west end of the chain. The shift by one leaves
  room for 32 slices of full-scale gradients and about 8 M more, not for a
  second full-scale term.
* Start the chain no earlier than ``BLOCK_CYCLES`` cycles after the window
  numbered ``ACCUM_START``. A slice that has not finished passes the word unchanged and sets
  ``STATUS.EARLY_CHAIN``, and its gradient is then missing from the total.
* During loopback, replay the 2,048 captured windows, and have the monitor
  receiver stamp each sample with the number of the matching captured window
  (``CAPTURE_START`` + row). A sample stamped with the current window number
  falls outside the accepted range and is dropped.

A slice whose core domain is reset alone restarts its window counter and is
out of step with the lane until the next lane-wide core reset. Its capture,
accumulation and set loads fire in the wrong cycles until then.
A cfg or mon reset alone does not touch the window counter.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by 2 in the chip divider, with its
rising edges aligned to those of ``core_clk``. The two are timed as one
synchronous pair with no exception, so the lane must deliver them balanced to
each other at the slice's clock pins. ``mon_clk`` comes from the monitor
receiver and is asynchronous to both. All three clocks must run during
reset.

The port budgets below count from the mean arrival of the clock at the
slice's port registers. The Liberty abstract gives the slice's insertion
delay, which the lane tree must balance against the registers of the DSP
stage, the serializer and the neighbouring slices.

Scan
----

The slice has 8 scan chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0
to 5 are on ``core_clk``, chain 6 on ``cfg_clk`` and chain 7 on ``mon_clk``.
In shift, ``scan_en`` and ``test_mode`` are 1 and all three clocks run at
100 MHz. The scan flops have only an inverted output, so each stage inverts
and the pattern generator must allow for it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - abstract with pins, blockages and the M9 supply pins
   * - Liberty
     - one per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - final Verilog netlist
   * - SPEF
     - parasitics of the routed block, per corner
   * - SDC
     - one per mode, ``func`` and ``shift``
   * - skew schedule
     - each planned offset with its path, reason, planned and as-routed
       values, and the hold-buffer area against its limit

The Makefile builds all of them from a clean checkout. The SRAMs have a
typical timing view only, which the SDC derates for SS and FF, so timing
figures that rest on an SRAM path are estimates. That includes the
Liberty arcs and the skew schedule rows of the SRAM clock pins.

Power
-----

Macro power is assumed, not measured: 6 mW per ``fakeram_256x128``, 2.5 mW
per ``fakeram7_256x32`` and 3 mW for the ``fakeram7_64x256``, 71 mW in total at
all corners. The logic adds its power at the activity of the workload run.
At SS this is at least 113 mA per rail.

The slice's static drop is held to 3% of the supply per rail, measured from
its M9 supply pins, at SS and at FF. ``power.sources`` model the lane grid's
vias onto those pins, so the lane grid must place a via onto each M9 pin
strap at the pitch that the power grid script uses, or closer. The drop in
the lane grid itself adds to ours and needs its own share of the chip's
budget.

Port budgets
------------

Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with
5 fF in both modes. The budget is the delay outside the slice. The slice's
share is the period less the budget and the 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside
     - Inside
   * - ``win_data``, ``win_valid``
     - north
     - core
     - input 410 ps
     - 477 ps
   * - ``gtot_data``, ``gtot_valid``
     - north
     - core
     - input 500 ps
     - 387 ps
   * - ``dac_data``, ``dac_valid``
     - south
     - core
     - output 365 ps
     - 522 ps
   * - ``chain_in_data``, ``chain_in_valid``
     - west
     - core
     - input 320 ps
     - 567 ps
   * - ``chain_out_data``, ``chain_out_valid``
     - east
     - core
     - output 320 ps
     - 567 ps
   * - ``s_axi_*``
     - west
     - cfg
     - input and output 820 ps
     - 954 ps
   * - ``mon_data``, ``mon_valid``
     - west
     - mon
     - input 2.6 ns
     - 3.6 ns
   * - every port in ``shift``
     -
     - shift
     - 3 ns (30% of 10 ns)
     - 6.7 ns

Two slices meet at the chain, so the 320 ps that one slice assumes outside
its ``chain_out`` must cover the input path of its eastern neighbour, and the
reverse. The slice's SDC only holds each side to its own 567 ps. Both ends are
port registers, so the real paths are far shorter, but the lane should time
the chain across an abutted pair from the Liberty views.
