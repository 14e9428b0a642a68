Placement
=========

Both runs are ``make place`` at 8 threads: floorplan from the synthesized
area, scan swap, power grid, timing-driven global placement with scan_en held
at 0, scan stitching by location, repair and detailed placement. Timing is at
SS in ``func`` with OCV, uncertainty, scan flip-flops and clock gates, with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS 5, MAC in one cycle
     - TAPS 6, product registered
   * - synthesized cells
     - 32,648
     - 39,304
   * - placed cells (no taps)
     - 38,922
     - 42,939
   * - standard-cell area (um2)
     - 5,241
     - 5,872
   * - utilization after placement
     - 56.4%
     - 56.2%
   * - SLVT cells
     - 6.0%
     - 2.7%
   * - WNS (ps)
     - -12.9
     - -7.2
   * - TNS (ps)
     - -201.7
     - -113.9

The die is 146.448 x 264.330 um (38,711 um2) and the core 142.128 x 260.010 um
(36,955 um2), from (cells + macros) / 0.54 at 1:1.8. Starting utilization is
54.00%.

TAPS is set to 6, the largest value allowed, because even there the placed
count (42,939) stays below the planned 50,000. The remaining paths at TAPS 6
are FIR products, from the window register to the product registers of the
8 x 10 multipliers (-7.2 ps), and the working-coefficient update
(``u_coef.clamped`` to ``u_cfg.working``, -3.0 ps)::

   Startpoint: u_capture.window[89]$_DFF_P_
   Endpoint: u_fir.g_group_out[1].g_group[0].g_term[2].g_used.p[16]$_DFF_P_
                                 -7.2   slack (VIOLATED)

Both are within 1% of the period and are left to repair after the clock
tree. Hold was not checked at this stage.
