Release 1.1: chain input ECO
============================

In release 1.0 a slice's chain input needs its data 518.3 ps before the next
mean ``core_clk`` edge at SS, 198.3 ps more than the 320 ps that the
upstream slice's output budget leaves. The lane pair closed only on the
upstream's short clock-to-output. Release 1.1 removes the cause with a
functional ECO on the routed release 1.0 database.

Cause
-----

``chain_in_valid`` chose the addend in the cycle that it arrived. The worst
chain input path of the release 1.0 database (``chain_before.rpt`` of the
ECO stage, SS, ``func``) runs through the input buffer, an inverter, the
AOI211 that also sets the early-word flag, a NAND2, a BUFx6f and one AOI21
for each addend register::

         Delay   Time   Description
                     286.7  286.7   clock network delay (propagated)
                     320.0  606.7 ^ input external delay
                       1.4  608.1 ^ chain_in_valid (in)
                      52.0  660.1 ^ input14525/Y (BUFx2_ASAP7_75t_R)
                      18.7  690.5 v _65394_/Y (INVx1_ASAP7_75t_L)
                      48.4  739.0 ^ _65395_/Y (AOI211x1_ASAP7_75t_L)
                      64.1  806.2 v _65397_/Y (NAND2x1_ASAP7_75t_L)
                      68.7  891.0 v place10395/Y (BUFx6f_ASAP7_75t_R)
                      98.1 1007.9 ^ _66206_/Y (AOI21x1_ASAP7_75t_L)
                      24.6 1032.5 ^ u_chain.addend[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                     229.8 1144.1   clock network delay (propagated)
                     -27.4 1116.6   clock uncertainty
                     -67.6 1049.0   library setup time
                            16.5   slack (MET)

Change
------

The RTL change is ``eco/grad_chain.patch`` (one select condition and one
adder operand, 7 lines). The addend is chosen from registered state, as if a
word arrived, and the registered ``in_valid`` gates it in the next stage.
The chain keeps its latency of 2 cycles. ``make eco-rtl`` applies the patch
to a copy under the build folder and synthesizes it with the release script
for sign-off's equivalence check. The release RTL and flow scripts are
unchanged, so ``make`` still builds release 1.0 first.

The layout change is ``eco/chain_input.tcl``, a stage on the routed and
extracted release 1.0 database. It finds the cells by query and stops if the
structure differs from what it expects.

- The AOI211 ahead of the addend registers gets an AOI21 twin without the
  ``chain_in_valid`` input, which now drives the NAND2 towards the addend.
  The AOI211 keeps only the early-word flag.
- Gating the addend at the adder was tried first on clean build 4's
  database. The adder path had 68 ps of setup at SS, and the valid's
  buffering put it at -155.7 ps after routing. The registered valid now
  chooses at each output register's D between the sum and the incoming
  word: ``v ? d : (~rst & in_data)``, one AO32 and one inverter per bit, and
  the valid, its inverse and the not-in-reset net from three shared cells.
  The sum path gains only the AO32.
- With every released cell and net marked dont-touch, ``repair_design``
  buffers the new nets that cross the block.
- The new cells are legalized with every other cell locked, the nets that
  gained or lost a pin or touch a new cell are rerouted, fill and supplies
  are connected again, and the database is written before extraction.

Proofs and tests
----------------

- ``formal/chain_eco.sby``: the patched ``grad_chain`` equals the released
  one at its ports, cycle for cycle from reset, with resets of at least two
  cycles (the interface requires 40 ns). Complete proof by k-induction
  (engine ``smtbmc yices``, induction at step 6). Its ``short_reset`` task
  allows one-cycle resets and fails at step 5 on the data of an invalid
  word, so the reset rule is needed. A patch that drops the gating, and one
  that gates by ``chain_out_valid``, both fail the proof. Both tasks run in
  CI (``make ci-formal``).
- The testbench's 12 runs, coverage and mutants pass on the patched copy
  (``signoff run signoff/amxeq_slice_eco.toml --only
  lock,design,bench,mutants,coverage``, in CI). The chain latency is
  measured at 2 cycles; mutant 21 of ``coef_store`` survives as in release
  1.0.
- Sign-off's ``equiv`` and ``rtl`` compare the ECO netlist with the
  resynthesized patched RTL.

Results
-------

The run was ``make signoff NUM_THREADS=8`` on a clean clone with a new, empty
build folder, pinned to 8 cores. It rebuilt release 1.0, applied the ECO and
signed off the ECO database with ``signoff/amxeq_slice_eco.toml``,
recording its figures in ``runs/signoff.csv``. The clone was taken at
be4c725 and brought to 02372e8 before the ECO stage ran; the commits between
changed only ``eco/chain_input.tcl`` and this project's documents, so every
stage ran on the inputs of 02372e8. The run took 2 h 37 min (16:19 to
18:56) and ended with status 0::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS amxeq_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

A second run, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in
the same clone at commit 563b7a8 (which holds the recorded figures), found
every stage's inputs unchanged and reran the final timing, sign-off and own
scripts in 34 minutes. It ended ``SIGNOFF PASS amxeq_slice_eco: 29 passed``
with ``record 19 of 19`` and the same twelve slacks.

In both runs the FF power and IR run, every own script, the skew report, the hand-off
views with ``check_views.tcl``, ``lane_compose.tcl`` with ``LANE_SPLIT=1``
and the pictures passed too.

.. list-table:: Release 1.0 against release 1.1 (signoff and own scripts)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - chain input requirement before the mean edge, SS
     - 518.3 ps
     - 259.5 ps (limit 320)
   * - west clock-to-output after the mean arrival, SS
     - 189.1 ps
     - 201.8 ps (limit 320)
   * - lane chain setup SS / hold FF
     - +170.2 / +39.3 ps
     - +420.6 / +39.4 ps
   * - worst chain input path, SS (flow, both corners loaded)
     - +16.5 ps, ``chain_in_valid`` to ``u_chain.addend[4]``
     - +273.9 ps, ``chain_in_data[17]`` to ``u_chain.in_data[17]``
   * - ``func`` setup SS / TT / FF
     - +18.9 / +121.6 / +168.8 ps
     - +18.8 / +120.7 / +168.8 ps
   * - ``func`` and ``shift`` hold SS / TT / FF
     - +25.9 / +17.6 / +10.0 ps
     - +26.5 / +18.5 / +10.0 ps
   * - ``shift`` setup SS / TT / FF
     - +5,786 / +6,051 / +6,203 ps
     - +5,776 / +6,042 / +6,195 ps
   * - skew SS / FF, insertion SS / FF
     - 51.9 / 52.1, 321.4 / 217.9 ps
     - 51.7 / 53.4, 321.4 / 219.2 ps
   * - largest offset, offsets against plan SS / FF
     - 49.3 ps, within 5.0 / 3.9 ps
     - 49.8 ps, within 5.7 / 4.5 ps
   * - hold buffers, SLVT cells
     - 3.96%, 5.25%
     - 3.95%, 5.23%
   * - placed cells, cell area, wire
     - 47,392, 6,335 um2, 382,904 um
     - 47,528, 6,351 um2, 388,094 um
   * - IR drop SS / FF (estimates)
     - 1.91% / 1.59%
     - 1.91% (12.0 mV) / 1.59% (12.3 mV)
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The release 1.0 column is the release 1.0 run. The release 1.0 database
that this run rebuilt is not byte-identical to it, because the detailed
router does not repeat exactly (see the release 1.0 record), so part of the
small moves in skew and insertion come from that and part from the ECO's
rerouting near clock wires. The tree's cells, places and sinks are frozen
and unchanged.

The worst setup path is now ``win_valid`` into ``active[195]`` (+18.8 ps),
next after the chain input in release 1.0. The sum path into
``chain_out_data`` is not among the five worst ``core_clk`` paths (+18.8 to
+25.3 ps), so the AO32 left it more than +25 ps at SS; in the trial on
clean build 4's database it read +18.9 ps before the new nets were
buffered. ``chain_in_valid`` now reaches 35
registers instead of 62 (``scripts/port_registers.tcl``).

.. list-table:: Frozen against the release 1.0 database (signoff)
   :header-rows: 1

   * - Kept
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - ports, pins, pin order, outline, clock tree, placement
     - 136
     - 0
     - 0
     - 0
     - 224

Of the 136 cells, 68 are the patch (1 AOI21, 32 AO32, 32 inverters, two
buffers and an inverter for the valid and the not-in-reset net) and 68 are
the buffers that ``repair_design`` put on 34 of the new nets. The fill is
placed again around them.

Not done
--------

The chain input still reaches three registers through logic: ``in_valid``
and ``armed`` through their reset gates, and the early-word flag through an
inverter, the AOI211 and an AO32, since that flag is read in the STATUS
register in the same cycle as before. None of them is near the budget. The
SRAM figures, power and IR drop rest on the macros' typical-only views and
are estimates.
