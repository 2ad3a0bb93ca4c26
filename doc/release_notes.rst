==============================
Simeulue-SRP release notes
==============================

Release 4.0
===========

Release 4.0 is one RTL (ID revision 3) built in both speed grades, ``srp``
at 943 ps and ``srp_1120`` at 893 ps. It holds release 2.0's result code 3,
now in the RTL, and answers a table write or fill whose last entry was
written before a core reset took its reply with OKAY, where earlier
releases answered SLVERR although the entry stood (interface
specification, sections 8.1, 8.2 and 8.4). Ports, pins, outline and bump
grid are those of release 1.4. The table-error ECO of release 2.0
and its make targets run at commit 5c4a1b9.

Release run S27 (``make signoff RECORD=1 THREADS=8`` on a clean checkout of
commit 7e41cb9's files with an empty build folder) built both designs from
synthesis, ran the sign-off command in full on each and every own check
(run record "Release 4.0", section 15).

.. list-table::
   :header-rows: 1

   * - Result
     - ``srp``
     - ``srp_1120``
   * - Verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - Not applicable
     - frozen, antenna, levels, faults, record (the run recorded)
     - frozen, antenna, levels, faults, record (the run recorded)
   * - Own checks failed
     - none
     - none

Release 4.0 is **signed off** in both speed grades.

Figures of S27: setup +5.8 ps (``srp``) and +1.5 ps (``srp_1120``) at SS;
hold +7.5 ps and +5.8 ps at FF; drop 18.9 and 16.4 mV (``srp``), 19.3 and
17.4 mV (``srp_1120``) on VDD and VSS; port registers 41.8 ps and 37.5 ps
from the mean ``clk`` arrival at SS; SLVT 5.69% and 8.50% of cells; 99.25%
of flops gated; idle power 8.09% and 8.07% of the workload; 30,352 cells at
synthesis. The abstracts list five fewer M7 supply pin shapes than release
1.4's: the coarse straps that the wider fine columns replace along the
core's west and east edges and beside ``g_way[2]`` and the behavior table.

Release 3.0
===========

Release 3.0 is the 1.12 GHz speed grade ``srp_1120``: release 2.0's
function (result code 3, ID revision 2) built again from synthesis with
``clk`` at 893 ps and ``axi_clk`` at 1,786 ps, port budgets of 360, 446 and
985 ps, and 8.5 mW per SRAM for the drop, in the outline, stack, pin sides
and bump grid of release 1.4 (interface specification, section 2; plan,
section 12). Its abstract equals release 1.4's. The 943 ps block and its
ECO keep their settings as released.

Release 3.0 is **not signed off**. Its best routed database is run G4
(run record "Speed grade"). The sign-off command, run in full on G4's final
database outside ``make signoff``, passed 25 checks and failed slack (hold
at one endpoint, -11.3 ps at FF), routing (one M6 spacing marker at the pin
edge of ``u_context.g_segment[3]``) and record (no row in
``runs/signoff.csv``). Power and ir, which first stopped on a workload name
of the configuration, passed when run again after its fix, with a drop of
20.0 mV on VSS and 18.1 mV on VDD at 8.5 mW per SRAM (run record, section
4). Release run S23 rebuilt ``srp`` and ``srp_eco`` with final databases,
netlists and GDS equal to S22's byte for byte, and stopped in the speed
grade's ECO routing, which lost pin access on the read data of
``u_context.g_segment[3]`` in eleven attempts (run record, section 6).
The ECO stage now has a hold round on the extracted result of its
routing (the G4 endpoint read +1.1 ps after it, on G4's routed result),
and the grade's gap straps now leave ``u_context.g_segment[3]``; no run
with both is complete.

.. list-table::
   :header-rows: 1

   * - Result (``srp_1120``, run G4)
     - Checks
   * - Passed
     - 25 checks: lock, rebuilt, grid, placement, size, structure, design,
       crossings, parasitics, equiv, electrical, corners, lvs, coverage,
       bench, rtl, macros, drc, gatesim, exceptions, clocks, constrained,
       sdc, mutants and goals; power and ir on the run after the fix
   * - Failed, on pending rows
     - slack (``srp_1120:slack:hold/*``), routing
       (``srp_1120:routing:rules/Metal_Spacing/M6``), record
       (``srp_1120:record``)
   * - Not applicable
     - frozen, antenna, levels, faults

Figures: setup +8.6 ps at SS; hold -11.3 ps at FF at one endpoint; port
registers 40.1 ps from the mean ``clk`` arrival at SS against 44.65 ps;
clock-pin slew 52.1 ps at TT; SLVT 6.41% of cells; 99.26% of flops gated;
30,275 cells at synthesis.

Release 2.0
===========

Release 2.0 is release 1.4 with one functional change, made as an ECO on
its signed-off routed database: a pass whose deciding lookup misses while
one of its ways read a double-bit error leaves with result code 3 (Table
error) in place of code 0, and the ID register reads revision 2, 0x5352_0204
with four ways (interface specification, sections 6.2, 6.4 and 8.2). Ports,
pins, outline, abstract and clock tree are unchanged.

Release 2.0 is **not signed off**. Release run S22 was one ``make signoff
RECORD=1`` at eight threads from a clean clone of commit 633a9cf with an
empty build folder: it built both designs from synthesis and ran the
sign-off command and every own check on both, in 3 h 18 min. The frozen
design ``srp`` ended with SIGNOFF PASS and release 1.4's figures. The ECO
``srp_eco`` ended with SIGNOFF OPEN: equiv leaves 428 registers and 20
macro inputs fed by the error-correcting code's parity trees undecided
(pending rows whose reasons start with 'tool:'), and the project's own
equivalence check proves all 9,312 compare points. The hand-off set is
``build/srp_eco/handoff`` (``make eco-handoff``), with its views in
``views/eco/``; ``runs/signoff.csv`` holds the ``srp_eco`` figures, which
S22 recorded again unchanged. S22's final databases, netlists and GDS of
both designs equal those of release run S21 byte for byte.

.. list-table::
   :header-rows: 1

   * - Result (``srp_eco``, S22)
     - Checks
   * - Passed
     - 29 checks: lock, design, bench, coverage, mutants, gatesim, rtl,
       structure, crossings, frozen, placement, macros, grid, routing,
       power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
       sdc, constrained, exceptions, rebuilt, goals and size
   * - Open
     - equiv (pending rows ``srp_eco:equiv:registers`` and
       ``srp_eco:equiv:macros``)
   * - Not applicable
     - antenna, levels, faults, record

Figures: 69 cells added, none moved or removed, 130 nets rerouted; setup
+5.1 ps at SS after 85 threshold swaps (-28.3 ps before them), hold +7.8 ps
at FF; drop 19.03 mV on VDD. Own checks of ``make signoff`` on the ECO: all
passed but the verdict check, which fails because the verdict is OPEN.

Release 1.4
===========

Release 1.4 hands the block to chip integration, signed off, from release
run S20: ``make signoff RECORD=1`` at eight threads from a clean clone of
commit d353e31 (RTL of commit 3144274) with an empty build folder. The
sign-off command ended with SIGNOFF PASS and every own check of ``make
signoff`` passed. ``views/`` and the routed picture come from run S19 after
its second ECO, whose figures and views S20 repeated exactly;
``runs/signoff.csv`` from S20 equals S19's.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - 29 checks: lock, design, bench, coverage, mutants, gatesim, equiv,
       rtl, structure, crossings, power, electrical, parasitics, slack,
       clocks, sdc, constrained, corners, exceptions, goals, size, ir, drc,
       lvs, routing, rebuilt, macros, grid and placement
   * - Not applicable
     - frozen, antenna, levels, faults, record

Changes since release 1.3:

- The grid stage takes out the 8 VSS supply stacks at the corner where the
  pin edges of ``u_context.g_segment[1]`` and ``[3]`` meet the central
  band, and the routing stage closes the last M2 track along each macro
  edge: the routing stage ends with no violation, and the sign-off router
  check finds no marker.
- The threshold pass swaps to SLVT the leaf clock buffer of a port register
  whose offset from the mean clock arrival exceeds the limit less 5 ps: port
  registers within 41.8 ps of the mean at SS against 47.15 ps.
- Setup +5.2 ps at SS, hold +7.9 ps at FF and +10.3 ps at SS in both
  modes, drop 19.0 and 18.6 mV.

Release 1.3
===========

Release 1.3 hands the block to chip integration from run S18, a ``make
signoff RECORD=1`` at eight threads from a clean clone of commit e1b7d39
(RTL of commit 3144274), whose build folder held release run S15's stages
up to the routed database (the same inputs; only the ECO and later stages
ran). The block is not signed off: the sign-off command ended with SIGNOFF
FAIL. ``views/``, ``runs/signoff.csv`` and the routed picture come from
S18.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - 27 checks, among them bench, coverage, mutants, gatesim, equiv, rtl,
       crossings, power, electrical, parasitics, slack, clocks, sdc, ir,
       drc, lvs, macros, grid and placement
   * - Failed on its record only
     - rebuilt (``views/`` held the models of S14; they now hold those of
       S18, and sign-off run again on S18's build with them and the routing
       row ended with SIGNOFF OPEN, 29 checks passed)
   * - Failed, now on the pending list
     - routing (4 spacing markers at the pin edge of
       ``u_context.g_segment[1]``, from the routing stage)
   * - Not applicable
     - frozen, antenna, levels, faults, record

Changes since release 1.2:

- The two behaviour-table SRAMs stand 2.16 um apart; their abutment put a
  read-data pin 48 nm from the neighbour's M4 obstruction, the M4 marker of
  every run from S8 to S14.
- Setup is met at +0.7 ps with the flow's timing equal to sign-off's: the
  ECO's extractions read the platform's technology, the constraints are
  read again after each SPEF (port budgets from the extracted clock tree),
  and the threshold pass also swaps the registers that end failing paths.
- Hold +7.9 ps, port registers within 38.0 ps of the mean clock arrival,
  clock-pin slew 46.3 ps, drop 19.0 and 18.7 mV.

Release 1.2
===========

Release 1.2 hands the block to chip integration from run S14, a ``make
signoff RECORD=1`` at eight threads from a clean clone of commit a981cc0
(RTL of commit 3144274), whose build folder held release run S10's stages
up to the routed database (the same inputs; only the ECO and later stages
ran). The block is not signed off: the sign-off command ended with SIGNOFF
FAIL. ``views/``, ``runs/signoff.csv`` and the routed picture come from
S14.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - 24 checks, among them bench, coverage, mutants, gatesim, equiv, rtl,
       crossings, power, electrical, parasitics, sdc, ir, drc, macros, grid
       and placement
   * - Failed on their records only
     - lvs, slack and clocks (each passed, so its pending row had to go;
       the rows are gone), rebuilt (``views/`` held the models of S8; they
       now hold those of S14)
   * - Open on the pending list
     - routing (1 spacing marker on M4 where the two behaviour-table SRAMs
       abut)
   * - Not applicable
     - frozen, antenna, levels, faults, record

Changes since release 1.1:

- Setup and hold are met: +1.8 ps at SS (-38.2 ps in S8) and +7.3 ps, and
  shift-mode hold is met (-15.1 ps in S8).
- Port registers within 30.7 ps of the mean clock arrival (49.7 ps in S8)
  and clock-pin slew 46.8 ps (67.2 ps in S8), from the split of long clock
  leaves and the trim of delay buffers below forks of late gated branches
  (figures of run S13, whose clock tree S14 shares).
- The flow extracts with the kit's rules, as sign-off does, and the ECO
  repairs setup by threshold swaps and checks the routed result in a
  threshold pass of its own.

Release 1.1
===========

Release 1.1 hands the block to chip integration from release run S8, a
``make signoff RECORD=1`` at eight threads from a clean clone of commit
a4e3c1c with an empty build folder (RTL of commit 3144274). The block is
not signed off: the sign-off command ended with SIGNOFF FAIL, and every
open item stands in the pending list with its figure. ``views/`` and
``runs/signoff.csv`` come from S8.

The following table gives the checks of run S8 by result.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - 22 checks, among them bench, coverage, mutants, gatesim, equiv, rtl,
       crossings, power, electrical, sdc, macros, grid and placement
   * - Failed on their records only
     - ir, drc and lvs (each passed, so its pending row had to go; the rows
       are gone), rebuilt (``views/`` held the models of S6; they now hold
       those of S8)
   * - Open on the pending list
     - routing, slack, clocks
   * - Not applicable
     - frozen, antenna, levels, faults, record

Changes since release 1.0, each first routed in S8:

- The power grid has no M6 over the way row; the drop is 19.0 mV on VDD
  and 19.3 mV on VSS against 21 mV (26.1 and 32.8 mV in S6).
- The grid's copied via stacks keep the power grid generator's M5 patch,
  the rail stacks are two cuts wide and the macro stacks are cut at a
  0.080 um pitch: the rule deck finds no class beyond a stock block's, LVS
  passes, and the router check finds 3 spacing markers and no short (102
  markers and 59 shorts in S6).
- The clock tree is balanced on the M4 wire estimate and the ``axi_clk``
  root is realigned on extracted parasitics: port registers 49.7 ps from
  the mean at SS (70.3 ps in S6), clock-pin slew 67.2 ps at TT on 4 pins
  (115.2 ps on 14), the two trees 4.1 ps apart (36.2 ps).
- Setup -38.2 ps at SS (-66.8 ps in S6); shift-mode hold -15.1 ps.

Release 1.0
===========

Release 1.0 hands the block to chip integration from release run S6, a
``make signoff`` from a clean checkout. The block is not signed off: the
sign-off command ended with SIGNOFF FAIL, and every open item below stands
in the pending list with its figure.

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
     - Commit b994741
   * - Sign-off run
     - S6: ``make signoff RECORD=1`` at eight threads from a clean clone
       with an empty build folder. The platform was derived and every
       stage ran from synthesis to GDS, views and hand-off set, both modes,
       corners SS, TT and FF
   * - Verdict
     - SIGNOFF FAIL (not signed off)
   * - Hand-off set
     - ``make handoff`` on the routed database of run S6, with the views of
       ``views/`` taken from it. The Simeulue-SRP integration notes give
       the files (section 7) and the rules for the timing models (section 8)

2 Verdict
---------

The following table gives the checks of run S6 by result.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - lock, placement, size, structure, grid, design, parasitics, corners,
       equiv, crossings, bench, coverage, macros, power, exceptions,
       constrained, sdc, rtl, gatesim, mutants, goals
   * - Failed
     - rebuilt (``views/`` held the models of S4; they now hold those of
       S6), electrical (met, so its pending row had to go; it is gone)
   * - Open on the pending list
     - routing, ir, drc, lvs, slack, clocks
   * - Not applicable
     - frozen, antenna (the kit has no antenna rules), levels, faults,
       record

Every own check of ``make signoff`` passed except the verdict, the
project's clock report (section 3) and the planted round-trip case, which
compared the routing stage's database where the ECO had changed nets. The
case has been corrected and passes on the build of S6.

3 Open items
------------

The following table gives the open items of run S6.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS
     - -66.8 ps, 115 endpoints (-20.2 ps before the ECO)
   * - Hold
     - functional mode met; shift mode -7.5 ps at SS, 8 endpoints
   * - Port registers against the mean ``clk`` arrival
     - 70.3 ps at SS against 47.15 ps, 103 of 1,134
   * - Clock-pin slew at TT
     - 115.2 ps against 60 ps on 14 pins
   * - ``axi_clk`` against ``clk``
     - 36.2 ps at SS, 30.8 ps at TT, against 25 ps
   * - Static drop
     - VDD 26.1 mV, VSS 32.8 mV against 21 mV
   * - Sign-off router check
     - 102 markers, 59 shorts
   * - Rule deck
     - M5.AUX.3 (8,908), V1.S.3 (116), M5.W.3 (18), M2.S.6 (1)
   * - LVS
     - 1 short

Run S7, with the clock tree on the M4 wire estimate and the ``axi_clk``
root realigned after routing, brought the trees to 3.4 ps apart and the
port registers to 56.8 ps, but read setup at -86.7 ps. Its database is not
the release's.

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
- The ECO stage repairs slew, setup and hold on the routed database and
  routes the changed nets again.
- The clock tree builder's overshooting delay chains are trimmed (clock
  tree run C9).
