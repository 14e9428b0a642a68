ECO on the second routed pass
=============================

``flow/eco.tcl`` ran on the final database of the second routed pass with its
extracted parasitics (commit of the ECO stage, 8 threads, 12 minutes). It

- gave the one register that the tree builder had hung on a trunk net
  (``u_fir.g_group_out[1].g_group[0].g_term[3].g_used.p[15]``, 132 ps clock
  slew at TT) a BUFx4 leaf buffer of its own,
- ran setup repair with a 10 ps margin, which swapped two cells to a faster
  threshold flavour on the chain input path, and hold repair, which added
  38 buffers,
- destroyed the detailed wires of the 121 nets on new, moved or resized
  cells and routed them again (0 router markers after 3 passes), then filled
  the rows again.

``signoff run`` on the result (run 3) failed only on the two pending rows,
because nothing failed under them any more. They were removed, and run 4 is
the whole run on the same database without them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - After the ECO (run 3)
   * - setup WNS func SS / TT / FF (ps)
     - -2.5 / +119.9 / +166.5
     - +1.1 / +120.7 / +167.2
   * - hold WNS func SS / TT / FF (ps)
     - +7.7 / +10.8 / +3.7
     - +10.2 / +12.4 / +4.9
   * - setup WNS shift SS (ps)
     - +5,760
     - +5,760
   * - clock-pin slew misses at TT
     - 1 pin
     - 0
   * - placed cells, cell area
     - 48,759, 6,441 um2
     - 48,798, 6,444 um2
   * - hold buffers, SLVT cells
     - 5.35%, 6.54%
     - 5.39%, 6.54%
   * - IR drop at SS
     - 1.95%
     - 1.94% (12.2 mV of 18.9 mV)

The own checks on the ECO database pass: ``scripts/check_clocks.tcl`` at SS
and FF in both modes (:doc:`../doc/skew_schedule`), ``scripts/check_cells.tcl``
and ``scripts/scan_shift.sh`` (128 bits through each of the 8 chains). The
setup margin of the chain input path is 1.1 ps, and the flow's own timing of
it reads about 12 ps better than sign-off's, so the next change near that
path must be judged by ``signoff``. SRAM-related figures are estimates.
