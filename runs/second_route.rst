Second routed pass
==================

The second pass ran the flow of commit c127de1 (stacked macros 0.96 um apart,
one tie cell per constant, 15% slew margin in repair, clock-path slew held
in the tree step, reset and scan-enable ports at the mean clock arrival) from
synthesis to the final views, then the whole ``signoff run`` with
``--record``, a second run of power and ir at FF, and the own checks. The
floorplan of that commit still began the north band above the capture
columns instead of the taller loopback columns, which put ``chain_in_data[0]``
0.24 um below the band, and the next commit moved it. No other file differs
from what the second pass used.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed (bench, gatesim, coverage, mutants, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, electrical, sdc, constrained, exceptions, goals and
others), two failed, both now in ``signoff/pending``::

   FAIL  slack   setup/func/SS: -0.002471 ns, chain_in_valid to u_chain.addend[10]$_SDFF_PN0_/D; 1 of 11106 endpoints miss
   FAIL  clocks  slew/func/TT: 131.78 ps (at most 60), u_fir.g_group_out[1].g_group[0].g_term[3].g_used.p[15]$_DFF_P_/CLK; 1 of 4692 pins over

The setup miss runs from the chain input through its port buffer, a hold
buffer, the word-index logic and an 18-fanout buffer into the gradient
select (1,049 ps arrival against 1,047 ps required). The slew miss is one
leaf net. Both are left to a scripted ECO on this database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup WNS func SS / TT / FF (ps)
     - -11.4 / +109.7 / +158.9
     - -2.5 / +119.9 / +166.5
   * - setup TNS func SS (ps)
     - -57
     - -2.5
   * - hold WNS func SS / TT / FF (ps)
     - +3.3 / +4.4 / -2.4
     - +7.7 / +10.8 / +3.7
   * - setup WNS shift SS (ps)
     - -2,780
     - +5,760
   * - hold WNS shift SS / TT / FF (ps)
     - +6.7 / -1.4 / -8.3
     - +7.7 / +10.8 / +3.7
   * - router markers
     - 6
     - 0
   * - slew and capacitance misses
     - 10 to 15 pins
     - 0
   * - clock-pin slew misses at TT
     - 20 pins
     - 1 pin
   * - placed cells, cell area
     - 47,793, 6,372 um2
     - 48,759, 6,441 um2
   * - die, core
     - 149.04 x 268.38 um, 144.72 x 264.06 um
     - the same
   * - IR drop at SS (sources on M9)
     - 1.95%
     - 1.95% (12.3 mV of 18.9)

Own checks on the second pass: ``scripts/check_clocks.tcl`` passes every
target at SS and FF in both modes (:doc:`../doc/skew_schedule`),
``scripts/check_cells.tcl`` gives 5.35% hold-buffer area, 6.54% SLVT cells and
54.01% starting utilization, and ``scripts/scan_shift.sh`` shifts 128 bits
through each of the 8 chains with no error. Power on the workload is
144.3 mW, 123.3 mW of it in the macros, an estimate from their typical-only
views and the stated macro power.
