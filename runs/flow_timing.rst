Flow timing against sign-off
============================

The ECO stage read the chain input path about 12 ps better than ``signoff``
did on the same routed database, so it repaired too little there (+1.1 ps at
SS after the ECO). The two were compared on the ECO database of the second
routed pass (build folder ``r2``), against ``signoff`` run 4 on that database.

Cause
-----

The port budgets count from a reference register that ``at_mean_arrival``
picks, when the SDC is read, as the one nearest the mean clock arrival. The
routing and ECO stages read the SDC in ``flow/setup.tcl`` before any
parasitics were loaded, so the choice was made on clock arrivals without
wires. In the ECO session the reference became the one register hung on a
trunk net, whose arrival with the routed wires is 30 ps above the mean::

    flow, SDC read before SPEF (ECO session, SS)
      0.3143 ^ u_fir.g_group_out[1].g_group[0].g_term[3].g_used.p[15]$_DFF_P_/CLK
      0.6343 ^ input external delay
     -0.0296   slack (VIOLATED)      chain_in_valid -> u_chain.addend[1]
    signoff, run 4 (SS)
      0.2837 ^ u_lms.g_lane[2].u_lane.product[5]$_DFF_P_/CLK
      0.6037 ^ input external delay
      0.0011   slack (MET)

The reference moves with every database, so the error had no fixed sign. On
the database before the ECO it read +9.3 ps where ``signoff`` read -2.5 ps.

The SRAM derates were the other suspect. The two-corner flow sessions take
the slow-corner SRAM derates at FF too, but no worst hold path at FF passes
through an SRAM, and the hold figures below agree without a change there.

Fix
---

- ``flow/route.tcl`` and ``flow/eco.tcl`` read the SDC again after each new
  set of parasitics (global-route estimate, routed SPEF), so the reference is
  chosen on the wires that are timed.
- ``flow/timing_report.tcl`` (``make final-timing``) is the flow's final
  timing: one ``openroad`` session for each mode and corner, loading only that
  corner's Liberty, its SPEF (TT reads the SS parasitics, as the platform has
  one set of extraction rules) and its SRAM derate. In shift mode it holds the
  clock gates' test enables at 0 before the SDC is read again, since OpenSTA
  passes no clock through a gate whose test enable is held at 1.

Comparison
----------

Worst slack in ps, on the same database. "Two corners" is one session with SS
and FF loaded, as in the ECO stage; "one corner" is ``flow/timing_report.tcl``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff run 4
     - One corner
     - Two corners, SDC before SPEF
     - Two corners, SDC after SPEF
   * - func setup SS / TT / FF
     - +1.1 / +120.7 / +167.2
     - +1.1 / +120.7 / +167.2
     - -29.6 / not loaded / (not read)
     - +1.6 / not loaded / (not read)
   * - func hold SS / TT / FF
     - +10.2 / +12.4 / +4.9
     - +10.2 / +12.4 / +4.9
     - (not read)
     - worst of SS and FF +4.9
   * - shift setup SS / TT / FF
     - +5,760.2 / +6,028.5 / +6,179.0
     - +5,760.2 / +6,028.5 / +6,179.0
     - not run
     - not run
   * - shift hold SS / TT / FF
     - +10.2 / +12.4 / +4.9
     - +10.2 / +12.4 / +4.9
     - not run
     - not run

The one-corner figures equal ``signoff``'s to 0.1 ps in every mode and
corner. Before the clock-gate setting, the flow's shift hold read 35.4 ps at
SS (the gated registers were untimed), and before the second SDC read its
shift setup read 4.4 ps apart (a different reference register), both now
gone. The two-corner session with the SDC read after the SPEF is within
0.5 ps of ``signoff`` at SS; the multi-corner figures per corner were not
read out, and the ECO stage now also repairs against these references.
