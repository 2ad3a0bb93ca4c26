==============================
Simeulue-SRP release notes
==============================

Release 1.0
===========

Release 1.0 hands the block to chip integration from the best routed
database so far, that of run S4. The block is not signed off: the sign-off
command ended with SIGNOFF OPEN, and every open item below stands in the
pending list with its figure.

1 Release
---------

The following table identifies the release.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - Commit 3144274 (RTL freeze candidate)
   * - Flow scripts of the sign-off run
     - Commit 6e9a14a
   * - Sign-off run
     - S4: every stage from synthesis to GDS and views, then ``make signoff
       RECORD=1`` at eight threads, both modes, corners SS, TT and FF. The
       build folder held only the derived platform of an earlier run, whose
       key matched; every later stage was built anew
   * - Verdict
     - SIGNOFF OPEN (not signed off)
   * - Hand-off set
     - ``make handoff`` on the routed database of run S4, with the views of
       ``views/`` rebuilt from it. The Simeulue-SRP integration notes give
       the files (section 7) and the rules for the timing models (section 8)

2 Verdict
---------

The following table gives the checks of run S4 by result.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - lock, rebuilt, placement, size, structure, grid, design, parasitics,
       corners, equiv, crossings, bench, coverage, macros, power,
       exceptions, constrained, sdc, rtl, gatesim, mutants, goals
   * - Open on the pending list
     - routing, ir, drc, lvs, slack, clocks, electrical
   * - Not applicable
     - frozen, antenna (the kit has no antenna rules), levels, faults,
       record

Every own check of ``make signoff`` passed except the verdict and the
project's clock report (section 3).

3 Open items
------------

The following table gives the open items of run S4.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS
     - -59.3 ps, 410 endpoints
   * - Hold
     - -28.4 ps at SS, -17.8 ps at FF, 5 endpoints
   * - Slew at SS
     - 5 pins, worst 338.8 ps against 320 ps
   * - Port registers against the mean ``clk`` arrival
     - 92.6 ps at SS against 47.15 ps, 72 of 1,134
   * - Clock-pin slew at TT
     - 88.7 ps against 60 ps on 6 pins
   * - ``axi_clk`` against ``clk``
     - 33.5 ps at SS, 29.5 ps at TT, against 25 ps
   * - Static drop
     - VDD 26.1 mV, VSS 32.8 mV against 21 mV
   * - Sign-off router check
     - 95 rule markers and 49 shorts
   * - Rule deck
     - M5.AUX.3 (8,908), V1.S.3 (122), M5.W.3 (18), M3.S.6 (4)
   * - LVS
     - 2 shorts

4 Changes since the first full pass
-----------------------------------

- The grid puts no M6 straps over the large macros, so the buses cross the
  way row on M6 (timing correlation record).
- The routing stage repairs slew, setup and hold on global-route
  parasitics before detailed routing.
- The ECO stage writes its database before extraction, so the router's
  patches reach the GDS (round-trip record).
- The reserved result bits and bit 3 of the result code are constants at
  the ``rw_data`` port.
- The die is fixed at the freeze outline, 246.24 by 164.16 um.
- The hand-off set, its timing models with their check against flat
  timing, and these notes.
