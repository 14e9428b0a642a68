Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C) in
``func`` with 5% OCV and 3% setup uncertainty. Before the clock tree the
clocks are ideal. Every figure that passes through an SRAM rests on the
macros' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - synthesis at TAPS 3 to 6
     - synthesis
     - -164 to -210
     - -4,387 to -7,344
     - not run
     - 
     - 
     - 23,194 to 37,355 cells
     - :doc:`synthesis_taps`
   * - MAC product register, TAPS 6
     - synthesis
     - +35.4
     - 0
     - not run
     - 
     - 
     - 39,304 cells, 5,152
     - :doc:`mac_product`
   * - first placement, TAPS 5 (netlist before the product register)
     - detailed placement
     - -12.9
     - -201.7
     - not run
     - none at a trial global route
     - 
     - 38,922 cells, 5,241
     - :doc:`placement`
   * - placement, TAPS 6
     - detailed placement
     - -7.2
     - -113.9
     - not run
     - 
     - 
     - 42,939 cells, 5,872
     - :doc:`placement`
   * - first routed pass (signoff run 1)
     - GDS, whole signoff
     - -11.4
     - -57
     - -8.3 ps (shift, FF)
     - none
     - 6 router markers
     - 47,793 cells, 6,372
     - :doc:`first_route`
   * - second routed pass (signoff run 2, recorded)
     - GDS, whole signoff
     - -2.5
     - -2.5
     - +3.7 ps (FF)
     - none
     - 0
     - 48,759 cells, 6,441
     - :doc:`second_route`
   * - ECO on the second pass (signoff runs 3 and 4, recorded)
     - GDS, whole signoff
     - +1.1
     - 0
     - +4.9 ps (FF)
     - none
     - 0
     - 48,798 cells, 6,444
     - :doc:`eco`
   * - clean build 4, ``make signoff`` from a clean checkout (recorded)
     - GDS, whole signoff, release
     - +18.2
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,392 cells, 6,335
     - :doc:`closure`
   * - release 1.0, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - GDS, whole signoff, release
     - +18.9
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,392 cells, 6,335
     - :doc:`release_1_0`
   * - release 1.1, chain input ECO, ``make signoff`` from a clean checkout (recorded)
     - GDS, whole signoff on the ECO configuration
     - +18.8
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,528 cells, 6,351
     - :doc:`release_1_1`
   * - release 1.1 rebuilt after the grade's groundwork, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with an empty build folder
     - GDS, whole signoff on the ECO configuration, release
     - +18.8
     - 0
     - +10.0 ps (FF)
     - none
     - 0
     - 47,528 cells, 6,351
     - :doc:`release_1_1_rebuild`
