=====================
Table-error ECO
=====================

1 Change
========

Release 2.0 forwards a pass whose deciding lookup misses while a way read a
double-bit error with result code 3 (Table error), and its ID register reads
revision 2 (interface specification, sections 6.2, 6.4 and 8.2). The change
is made as an ECO on the signed-off routed database of release 1.4 (release
run S20). The frozen design's RTL, bench and flow stay as released, so
``make`` still rebuilds that database and ``signoff/srp.toml`` still judges
it.

The RTL and bench changes are ``eco/table_error/rtl.patch`` and
``tb.patch``, which ``make eco-source`` applies to a copy in
``build/eco/table_error``. ``make eco-synth`` synthesizes the patched RTL
with the frozen settings for the equivalence check; that netlist is not laid
out. ``eco/table_error/eco.tcl`` makes the change on the signed-off database
(``build/srp/7_final.def``), and the frozen flow's own stages then route the
changed nets, extract, run the threshold pass, and write the final database,
GDS and views in ``build/srp_eco`` (``make eco-layout``, ``eco-final``,
``eco-gds``, ``eco-views``, ``eco-handoff``).

2 Logic
=======

The code is written into the rewrite queue as bits 162 to 160 of its write
data. Code 3 is set where the pass is not stale and the deciding lookup
missed with a double-bit error, and then the old code is 0, so the ECO ORs
that term into bits 0 and 1. The term is formed from registers only: the
stale bit, hit and error flag of lookup A in the pass's record slot, chosen
by the decision's tag, and lookup B's result register, chosen by the
pass's lookup-B flag. Each register is tapped by a buffer or inverter of
its own beside it.

Synthesis had merged the last gate of code bit 1 into the load multiplexer
of the queue's head registers (an OAI21 that reads both inputs of the bit's
NOR2). The script finds such gates by query and puts the same OR after
them. The ID's revision comes from the AXI read-data register's bits 8 and
9, where the slave loads the ID: out of reset, not waiting for the core,
with address 0 decoded from the read address when a read starts and from
the write address otherwise, as in the slave. The ECO adds 69 cells (run E6).

3 Runs
======

Each run started from S20's final DEF in ``build/srp_eco``, at eight
threads. Setup is at SS on the flow's extraction of the routed result, before
and after the threshold pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations left
     - Setup before and after the threshold pass (ps)
   * - E1
     - 31 cells; the code 3 term formed from the old code bits (a NOR3 each);
       cells at the centre of their pins
     - 46, among the context-segment read buses at (72 to 79, 64 to 68) um
     - -240.2, -106.0
   * - E2
     - 44 cells; the term formed from registers; sites chosen with a cost for
       crowded pins and the die edge
     - 15, at the pin edge of ``u_context.g_segment[3]`` and at
       ``eco_id_select_n``
     - not run
   * - E3
     - a cost for sites within 6 um of a macro
     - 3, where ``g_way[2].u_way.decoded[39]`` runs on M2 over the pins of
       ``eco_id_select_n``
     - -30.3, -2.8
   * - E4
     - 68 cells, with a tap beside each register; nets whose wires cross a
       new cell routed again
     - 0, but the 126 crossing nets had no route guides and were left
       unrouted; the stage stopped
     - not run
   * - E5
     - no site under a signal wire on M1, V1 or M2
     - 1, a short of the slot 5 error tap's output with ``_00470_`` on M2
     - -52.5, +5.0
   * - E6
     - 69 cells: the term's last gate an AND3x4, driving a BUFx4 beside the
       gate of code bit 1 (sign-off's trial of E5 read 421 ps of slew at the
       code gates' inputs with an AND3x1)
     - 0; 130 nets routed
     - -28.3, +5.1 (85 cell swaps); hold +7.8 ps at FF, shift mode +8.3 ps

E1's term passed two new gates after the old code's latest bit (bit 2, at
1,320 ps), and the critical path ran from the decision's compare through
both gates into the head registers:

.. code-block:: text

   8    9.9  109.4 1320.4 ^ _48325_/Y (AO21x1_ASAP7_75t_L)
   1    5.2   67.4 1387.8 v eco_table_set0/Y (NOR3x1_ASAP7_75t_L)
   1    4.1   61.7 1449.5 v eco_table_code0/Y (OR2x2_ASAP7_75t_L)
   ...
                 -240.2   slack (VIOLATED)

In E3 the new gates' wires hung on the tag registers' outputs, which also
drive the selects of the whole pass record, and the decision's paths into
the head registers read 30 ps worse. The taps of E4 and E5 give each
register one input pin and a short stub. In E5 the worst path is the new
term itself, from the tag through the slot multiplexer into the head
registers, and the threshold pass closes it.

4 Equivalence
=============

The ECO's netlist was compared with the synthesis of the patched RTL by
sign-off's equiv check. Its first trial found a combinational loop through
the two new code bits and two head registers that differed (the merged
gate of section 2); both were fixed before E1. On E1's netlist it then
left 377 registers and 16 macro inputs undecided: the way words, their
corrected and uncorrectable flags, and check bits of the way write data,
all fed by the parity trees of the error-correcting code. The ECO keeps
the released synthesis' mapping of those trees and the new synthesis maps
them anew, and the check's SAT sweep decides neither; at patience 40 in
place of 4 it ended after 2,124 s with the same points undecided. In
release run S21 (signoff 1.6d, patience 4) it left 428 of 7,040 registers
(420 way word bits and the four ways' corrected and uncorrectable flags)
and 20 of 1,840 macro inputs (write data bits 105 to 108 and 112 of each
way) undecided after 2,591 s, and in release run S22 the same points after
2,544 s. These are the two pending rows
``srp_eco:equiv:registers`` and ``srp_eco:equiv:macros``, whose reasons
start with 'tool:'. Sign-off's rtl check, which compares the final
netlist with the patched RTL, passed in S21 and S22; it notes that 444 of 23,315
compare points rest on 20,000 random cycles.

``tests/eco/run.sh`` stands in for those points. It builds a miter of the two
netlists with every flop, clock gate and macro cut, under ``scan_en`` = 0,
sweeps it with SAT and decides the rest with BDDs. In S21 it proved all
9,312 compare points of the final netlist against the synthesis of the
patched RTL (check ``eco_equiv`` of ``make signoff``), and again in S22. On the released
netlist against the new synthesis it found exactly the 18 registers that
the change alters (the queue's code bits 0 and 1 and read data bits 8 and
9; trial on E5's build), and with one new OR2 made an AND2 it fails
(``tests/cases/eco_equivalence_planted.sh``; in S21 it reported 6 points,
the queue entries' bit 161).

5 Release runs S21 and S22
==========================

S21 is the release build and sign-off of both designs:

- Stages: ``make handoff eco-source build/srp_eco/1_synth.v eco-handoff
  THREADS=8`` from a clean clone of commit cc62672 with an empty build
  folder, from 02:38 to 04:42 (2 h 4 min). Every frozen stage ran from
  synthesis, then the ECO's synthesis, ECO, routing, threshold pass, final
  stage, GDS, views and hand-off set.
- Sign-off: in the same clone and build folder, fast-forwarded to commit
  ed08a7e (the ECO's views of this build in ``views/eco/`` and the picture
  script; no stage input changed, and make rebuilt nothing), ``make
  signoff RECORD=1 THREADS=8`` from 04:45 to 06:12 (1 h 27 min).
- The clone's folder has no lock beside it, so lock was not applicable in
  both runs; ``signoff run --only lock`` from the project's checkout at
  ed08a7e passed it for both configurations.

Results:

- ``srp``: SIGNOFF PASS, 28 checks passed (lock, frozen, antenna, levels,
  faults and record not applicable). Every figure equals release run S20's:
  setup +5.2 ps, hold +7.9 ps, drop 19.0 mV.
- ``srp_eco``: SIGNOFF OPEN, 28 checks passed and equiv open on its two
  'tool:' pending rows (section 4). The revision is not signed off.
- Own checks: every check on the frozen design passed. On the ECO, all
  passed but two: ``eco_verdict`` (the verdict is OPEN, not PASS) and
  ``eco_fourstate``, whose bench expected the ID of revision 1 of the
  patched RTL. Commit d37f206 makes the revision a parameter of the
  four-state bench; that check, run again in S21's build on the patched
  RTL with revision 2, passed, and it fails on the frozen RTL with
  revision 2 and on the patched RTL with revision 1.
- ``runs/signoff.csv`` holds the ``srp_eco`` rows that S21 recorded; the
  ``srp`` rows equal S20's.

The ECO's figures from S21 (``build/signoff/srp_eco/report.json`` and the
stage logs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (S20)
     - Release 2.0 ECO (S21)
   * - Cells added, removed, resized, moved (frozen check)
     - -
     - 69, 0, 75, 0 (goals in S21: at most 350 added, 69 removed, 0 moved)
   * - Nets rerouted (frozen check)
     - -
     - 130 (goal: at most 300)
   * - Fill cells taken out and added (ECO stage)
     - -
     - 69 and 238
   * - Setup at SS, routed ECO before the threshold pass
     - -
     - -28.3 ps
   * - Setup at SS, sign-off
     - +5.2 ps
     - +5.1 ps (85 threshold swaps)
   * - Hold at FF, sign-off (shift mode at the ECO stage)
     - +7.9 ps
     - +7.8 ps (+8.3 ps)
   * - Synthesis cells
     - 30,219
     - 30,275 (synthesis of the patched RTL)
   * - Placed cells, cell area
     - 38,631, 6,064.9 um2
     - 38,700, 6,071.5 um2
   * - Utilization
     - 50.78%
     - 50.80%
   * - Wire length
     - 603,444 um
     - 606,541 um
   * - Static drop, VDD
     - 19.03 mV
     - 19.03 mV
   * - Power in the workload
     - 150.04 mW
     - 150.06 mW
   * - SLVT share, gated flops, idle power (own checks)
     - 5.93%, 99.26%, 8.11%
     - 6.14%, 99.26%, 8.11%
   * - Line and branch coverage, mutants
     - 97.35%, 97.30%; 30 of 30, 19 of 20
     - 97.37%, 97.33%; 30 of 30, 19 of 20

The frozen check kept ports, pins, pin order, outline, clock tree and
placement: no start cell moved or was removed. Fill cells are not counted
among the removed cells. The goal on removed cells was set to the 69 fill
cells before the first sign-off run; after S21 it was made at most 0, and
``signoff run signoff/srp_eco.toml --only frozen,goals`` on S21's databases
passed frozen and the four goals on the frozen figures with it (the other
three goals need figures that such a run does not measure).

Release run S22 is the single run that the release asks for: ``make
signoff RECORD=1 THREADS=8`` from a clean clone of commit 633a9cf with an
empty build folder, in a folder with the lock beside it, from 07:01 to
10:19 (3 h 18 min). Every stage of both designs ran from synthesis, then
the ECO's synthesis, ECO, routing, threshold pass, final stage, GDS, views
and hand-off (1 h 48 min, to 08:49), then the sign-off command and every
own check on both designs (1 h 30 min; ``srp`` 11 min, ``srp_eco`` 42
min, equiv alone 2,544 s of it).

- ``srp``: SIGNOFF PASS, 29 checks passed, lock among them (frozen,
  antenna, levels, faults and record not applicable); every figure equals
  S20's.
- ``srp_eco``: SIGNOFF OPEN, 29 checks passed, lock, frozen and goals
  among them (8 of 8 goals), and equiv open on its two 'tool:' pending rows
  with the same 428 registers and 20 macro inputs as S21. The revision is
  not signed off.
- Own checks: every check of ``make signoff`` passed on both designs but
  ``eco_verdict``, which fails because the ECO's verdict is OPEN, not PASS
  (the four-state run of the ECO passed with revision 2). ``make signoff``
  therefore ended with an error, as it must while an own check fails.
- The final databases, netlists and GDS of both designs equal S21's byte
  for byte, and so does every figure of the table above; the
  ``runs/signoff.csv`` that S22 recorded equals the committed one.

6 Picture
=========

``runs/eco-table-error.png`` (``make eco-picture``, from S21's final
database and GDS) is a 60 x 40 um window of the die that holds 31 of the 69
new cells, drawn in red with a frame 1 um wider, over the M2 and M3
wiring; the dark blocks are SRAM macros. The group at the lower left,
at (88 to 94, 31 to 34) um, is the code 3 term: the first two levels of
the slot multiplexers, the lookup-B choice and the AND3x4. The last level
of the slot multiplexers stands between the macros at (117, 50) um, and
the taps of the tag and lookup registers at the top of the window, beside
their registers.

7 Not checked or open
=====================

- Sign-off's equiv leaves the points of section 4 undecided; the own
  check proves them. The revision is not signed off.
- The goal on removed cells was looser than the figure in S21; it is now
  0 and passed in S22 (section 5).
- The ECO's gate-level runs are sign-off's gatesim on its final netlist
  and the synthesis of the patched RTL (24 items passed in S21 and in S22); the
  project's own scan-shift simulation passed on the ECO's netlist.
- The full ``make signoff`` of both designs from a clean clone, run once
  as S22, takes about 3 h 18 min at eight threads; CI runs the shorter
  list of checks that the README names.
