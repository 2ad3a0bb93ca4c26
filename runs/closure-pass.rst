==================
Closure pass S4
==================

Run S4 took the RTL of commit 3144274 through every stage and ``make
signoff`` with the two changes of the timing correlation record: no M6
straps over the large macros, and repair on global-route parasitics before
detailed routing. It ran at eight threads from synthesis, with the die fixed
at the 592 rows of the freeze outline. The command ended with SIGNOFF OPEN:
22 checks passed, and routing, ir, drc, lvs, slack, clocks and electrical
stayed open.

1 Stages
========

The following table gives the figures of each stage. Timing before routing
is on the stage's own parasitics, after routing on extracted ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Synthesis
     - +196.7
     - -
     - 30,219 cells
   * - Placement, trial global route
     - -
     - -
     - 8,028 tracks of overflow before repair (12,756 in S3)
   * - Clock tree (C8), placement parasitics
     - -16.2
     - +4.4
     - 2,634 hold buffers
   * - Global route (R8), before repair
     - -64.3
     - -26.9
     - no overflow
   * - Global route (R8), after repair
     - +2.8
     - +11.5
     - no overflow, 53 hold buffers
   * - Detailed route (R8), 15 iterations
     - -55.8 (extracted, flow's timing)
     - -25.0
     - 109 router violations
   * - Sign-off (S4)
     - -59.3 (410 endpoints, TNS -2.83 ns)
     - -28.4 at SS, -17.8 at FF (5 endpoints)
     - see section 2

Global routing took under two minutes with no overflow, against seven
minutes and 44 tracks in S3. The routed design read 58.6 ps of setup and
36.5 ps of hold worse than global route. The worst setup path starts at a
register of a late gated branch and ends at an early output head, so the
clocks lose 144 ps against it at SS:

.. code-block:: text

   633.1  633.1   clock network delay (propagated)
   ...    u_scheduler.decide_tag[1]$_DFF_P_/CLK
   489.0 1432.0   clock network delay (propagated)
   ...    u_rw_queue.g_head[1].held[86]$_DFFE_PP_/CLK
                  -55.8   slack (VIOLATED)

The hold misses are five parser-stream bits into the write data of a
context-segment SRAM, from ``in_data[465]`` to
``u_context.g_segment[1].u_ram.u_macro/wd_in[209]``.

2 Sign-off
==========

The following table compares the open items of S4 with those of S3.

.. list-table::
   :header-rows: 1

   * - Item
     - S3
     - S4
   * - Setup at SS
     - -521.9 ps, 1,877 endpoints
     - -59.3 ps, 410 endpoints
   * - Hold
     - -95.5 ps at SS, -98.4 ps at FF
     - -28.4 ps at SS, -17.8 ps at FF, 5 endpoints
   * - Slew at SS
     - 163 pins, worst 1.145 ns
     - 5 pins, worst 338.8 ps (limit 320 ps)
   * - Port registers against the mean at SS
     - 73.1 ps, 149 of 1,136
     - 92.6 ps, 72 of 1,134 (``u_input.pass_tag[2]``)
   * - Clock-pin slew at TT
     - 152.5 ps on 81 pins
     - 88.7 ps on 6 pins (``u_input.pass_tag[2]/CLK``)
   * - Static drop
     - VDD 25.3 mV, VSS 31.7 mV
     - VDD 26.1 mV, VSS 32.8 mV, at ``u_state_ram0``
   * - Sign-off router markers
     - 19,616
     - 95 rule markers and 49 shorts
   * - Shapes missing from the GDS
     - 344
     - 0
   * - Deck classes beyond a stock block's
     - 8 classes
     - 4 classes: M5.AUX.3 (8,908, M5 may not bend), V1.S.3 (122),
       M5.W.3 (18), M3.S.6 (4)
   * - LVS
     - 6 shorts
     - 2 shorts (VDD to VSS through ``_03773_`` and ``_05420_``,
       ``_19438_`` to ``u_behavior.u_ram_low.rdata[56]``)
   * - ``rtl`` and ``structure``
     - failed on the reserved result bits
     - pass

The sign-off router check no longer finds the minimum-area markers of S3,
since the ECO stage writes its database before extraction. The M5.AUX.3
class was 10,742 markers in S3; the first ones that S4 reports lie at
(194.6, 34.8) um, and their spread over the die was not classified.

The close-up ``runs/segment-pin-edge.png`` shows the east pin edge of
``u_context.g_segment[1]`` on M2 to M5, 76 to 100 um by 128 to 144 um
(``flow/scripts/gds_picture.py 7_final.gds runs/segment-pin-edge.png 76 128
100 144`` on S4's GDS). The macro lies to the left, and its M4 pins leave
the edge at their full density into the keep-out, where M3 takes them north
and south.

3 Findings
==========

Port-register skew grew although the tree and its trims were unchanged. The
late registers are those of the input stage and of a few gated branches
that the tree builder balanced with chains of delay buffers. On placement
parasitics (C8) the latest port registers sat 65.4 ps after the mean, and
routing added the slew of a detoured leaf net of the input stage
(88.7 ps at TT at ``u_input.pass_tag[2]``). Clock tree run C9 takes buffers
off the ends of the chains that overshoot (clock tree record, section 5).

The ``axi_clk`` tree ended 26.7 ps after ``clk`` at SS on placement
parasitics, against 25 ps: the root was set 9 ps late, and the setup repair
that followed moved the ``clk`` mean by 14.5 ps.

No timing repair ran on the routed database, because the ECO script was
still under test when S4 reached it.

4 Not run
=========

The timing of the hand-off model against flat timing was checked by the
project's own script in ``make signoff``. The drop of the grid changes made
after S4 (the power grid record) was not part of this run.

5 Run S5
========

Run S5 routes clock tree run C9 (clock tree record, section 5) at six
threads with the scripts of S4, and its ECO stage repairs on the routed
database (``flow/scripts/eco_repair.tcl``). The following table gives its
figures so far.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Global route, before repair
     - -79.0
     - -22.7
     - no overflow
   * - Global route, after repair
     - -2.9
     - +10.4
     - no overflow
   * - Detailed route, 15 iterations
     - -46.4 (extracted, flow's timing)
     - -14.3
     - 70 router violations
   * - ECO repair on extracted parasitics
     - -
     - -
     - 284 hold buffers, 678 nets to route again

The ECO's detailed routing kept the existing wires: its first iteration
ended with 3,584 violations in about four minutes, against 39,672 in ten
minutes for the routing stage's. Its second iteration then stopped with
DRT-1231 on a pin of a net that repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_context.g_segment\[3\].u_ram.u_macro/rd_out[6] does not have access point

The stage now destroys that net's wires too and runs the router again, up to
six times. In S5 the second run of the router started again from the
destroyed wires of 679 nets and reported 41,707 violations at its first
iteration, which is a full routing, and 4,127 at its third. After its
tenth iteration the stage stopped at the placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (2).
    place13579 (BUFx3_ASAP7_75t_SL) overlaps _29585_ (AO21x1_ASAP7_75t_SL)
   [ERROR DPL-0033] detailed placement checks failed.

The cells that repair had resized stayed locked in legalization, so a
larger cell overlapped its neighbour. The stage now legalizes resized cells
with the new ones, and S5's ECO stage was started again with that script.
Its sign-off had not ended when this record was written.

6 Release run S6
================

Run S6 is ``make signoff RECORD=1`` at eight threads from a clean clone of
commit b994741, with an empty build folder: the platform was derived, and
every stage ran from synthesis. Its scripts are those of S5 with the ECO
margins of 8 ps. It took 2 h 38 min and ended with SIGNOFF FAIL: 21 checks
passed, ``rebuilt`` failed because ``views/`` still held the models of S4,
``electrical`` failed only because its pending row was no longer needed,
and routing, ir, drc, lvs, slack and clocks stayed open. The following
table gives the figures of each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree (C9 script)
     - -14.1
     - -6.0
     - port registers lengthened on 20 leaves
   * - Global route, before and after repair
     - -86.3, -1.5
     - -24.5, +9.2
     - no overflow
   * - Detailed route
     - -20.2 (extracted, flow's timing)
     - -10.7
     - 80 router violations
   * - ECO
     - +8.1 on the repair's own timing
     - +8.0 on the repair's own timing, 410 hold buffers
     - 962 nets routed again, 104 router violations left
   * - Final stage, extracted
     - -69.4
     - +1.6
     -
   * - Sign-off
     - -66.8 (115 endpoints, TNS -2.58 ns)
     - functional mode met; shift -7.5 ps at SS (8 endpoints)
     - see below

The ECO's detailed routing stopped once with DRT-1231 on a pin of
``pass_record[106]``, and the router's second run in the same session
routed every net anew. The routed design then read 49 ps worse than before
the ECO, although repair had reported every endpoint met on its own timing.
Two causes add up: the second routing replaced every wire that the repair
had timed, and the repair times its new and changed nets without wires,
since the extracted parasitics name only the nets that existed when they
were written. The ECO's detailed routing has since been moved to a script
of its own that starts again from the repaired database (section 7).

The following table compares the sign-off of S6 with that of S4.

.. list-table::
   :header-rows: 1

   * - Item
     - S4
     - S6
   * - Setup at SS
     - -59.3 ps, 410 endpoints
     - -66.8 ps, 115 endpoints (``in_data[511]`` to ``u_context.contexts_used[1]``)
   * - Hold
     - -28.4 ps at SS, -17.8 ps at FF
     - met in functional mode; shift -7.5 ps at SS (``scan_en`` to ``u_lookup.result[56]``)
   * - Slew and capacitance
     - 5 pins over 320 ps
     - met
   * - Port registers against the mean at SS
     - 92.6 ps, 72 of 1,134
     - 70.3 ps, 103 of 1,134 (``u_host.u_core_regs.reply_entry[39]``)
   * - Clock-pin slew at TT
     - 88.7 ps on 6 pins
     - 115.2 ps on 14 pins (``u_rw_queue.select``)
   * - ``axi_clk`` against ``clk`` (own clock report)
     - 33.5 ps at SS
     - 36.2 ps at SS, 30.8 ps at TT
   * - Static drop
     - VDD 26.1 mV, VSS 32.8 mV
     - VDD 26.1 mV, VSS 32.8 mV
   * - Sign-off router check
     - 95 rule markers, 49 shorts
     - 102 markers (64 M3 shorts, 33 spacing, 5 corner spacing), 59 shorts
   * - Deck classes beyond a stock block's
     - M5.AUX.3 8,908, V1.S.3 122, M5.W.3 18, M3.S.6 4
     - M5.AUX.3 8,908, V1.S.3 116, M5.W.3 18, M2.S.6 1
   * - LVS
     - 2 shorts
     - 1 short, VDD to VSS through ``_05426_`` and ``_09539_``

Every own check passed except the verdict, the clock report and the planted
round-trip case. The planted case compared the routing stage's database
with the final one, which differ by the ECO's changes; it now compares the
ECO's database, as the check itself does, and passes on S6's build with the
27,194 dropped M5 segments caught. ``runs/signoff.csv`` and ``views/`` come
from S6.

7 Run S7
========

Run S7 routes clock tree run C10 (the tree on the M4 wire estimate, clock
tree record, section 6) from the scan-stitched database of S5, at six
threads, with the ECO of commit a4bd292: the ``axi_clk`` root is realigned
on extracted parasitics, and the ECO's detailed routing runs in a script of
its own. The following table gives its figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree (C10)
     - +4.2
     - +7.3
     - port registers lengthened on 7 leaves
   * - Global route, before and after repair
     - -118.7, +1.4
     - -9.4, +12.0
     - no overflow
   * - Detailed route
     - -55.7 (extracted, flow's timing)
     - -4.7
     - 88 router violations; ``axi_clk`` mean 30.4 ps after ``clk``
   * - ECO
     - +8.4 on the repair's own timing
     - +8.0 on the repair's own timing, 288 hold buffers
     - ``axi_clk`` root one buffer shorter (1.4 ps); 668 nets routed again
       in 2 router runs, 39 router violations left
   * - Final stage, extracted
     - -94.8
     - +0.8
     -
   * - Sign-off
     - -86.7 (192 endpoints, ``u_scheduler.decide_tag[0]`` to
       ``u_rw_queue.g_head[1].held[110]``)
     - -3.9 ps at FF, 1 endpoint (``in_data[468]``)
     - see below

The router stopped once with DRT-1231 on ``u_rw_queue.g_entry[4].stored[83]/SE``
and was run again from the repaired database with that net's wires
destroyed. Its first iteration then started from the kept wires, as the
first run's had, and the ECO's routing ended with 39 violations, fewer
than the routing stage left. The same step on S5's database (section 5)
stopped on the pin of that run, routed again, and left 57.

Against S6, S7 closed the two trees' alignment (3.4 ps at SS and 7.4 ps at
TT, own clock report passes) and brought the port registers to 56.8 ps at SS
(6 of 1,134, ``u_lookup.issued_key[84]``), with clock-pin slew of 93.4 ps at
TT on 15 pins. The router check found 39 markers with 23 shorts, and LVS 2
shorts. Setup fell from -55.7 ps before the ECO to -94.8 ps after it, and
20 pins broke the slew limit (382.9 ps at ``_49117_/A``, a load of a
64-pin net that repair had rebuffered). Both follow from the repair's
timing: new and changed nets are timed without wires until the final
stage extracts them. The drop and the deck classes are those of S6, since
the grid is the same.

8 Release run S8
================

Run S8 is ``make signoff RECORD=1`` at eight threads from a clean clone of
commit a4e3c1c, with an empty build folder, from 14:47 to 17:22 (2 h 35
min). It is the first full run of the grid without M6 over the way row
(power grid record, section 9), of the grid's fixes of the via stacks (deck
classes record), of clock tree run C10's M4 estimate and of the ECO of S7.
It ended with SIGNOFF FAIL: 22 checks passed; ir, drc and lvs failed only
because nothing failed under their pending rows any more; ``rebuilt``
failed because ``views/`` held the models of S6; routing, slack and clocks
stayed open. Every own check passed. The following table gives the figures
of each stage, from the stage logs and sign-off's report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree
     - +6.4
     - +8.6
     - 54 port register leaves lengthened, 6 delay buffers removed from late chains
   * - Global route, before and after repair
     - -57.4, +3.6
     - -14.3, +3.8
     - no overflow
   * - Detailed route, extracted (ECO stage's reading)
     - -36.1
     - -7.8
     - 3 router violations; axi_clk 1.9 ps from clk at SS, no step
   * - ECO repair, as the repair reported it
     - +7.8
     - +8.1
     - 142 cells resized (127 threshold swaps), 4 clones, 5 slew buffers, 32 hold buffers, 426 nets routed again
   * - ECO routing
     - -
     - -
     - five restarts on DRT-1231, each a rd_out pin of u_context.g_segment[3]; 3 router violations
   * - Final stage, extracted
     - -48.5
     - +6.2
     -
   * - Sign-off
     - -38.2 (82 endpoints, TNS -711)
     - functional +9.1 at FF; shift -15.1 at SS (24 endpoints)
     - see below

Sign-off's other figures:

- Static drop 19.0 mV on VDD (2.72%, at ``u_behavior.u_ram_high``) and
  19.3 mV on VSS (2.76%) against 21 mV: the grid of E24 closes review
  finding R8. The grid stage's estimate had given 20.6 and 19.0 mV.
- The rule deck finds no class beyond a stock block's, and LVS passes: the
  M5.AUX.3, V1.S.3 and M5.W.3 classes of S6 and its VDD to VSS short are
  gone with the grid's via-stack fixes.
- The router check finds 3 spacing markers and no short, at SRAM pin
  edges (M3 at ``u_context.g_segment[1]``, M4 at ``u_behavior.u_ram_low``,
  M6 between VSS and a read-data net of ``u_context.g_segment[1]``).
- Port registers up to 49.7 ps off the mean ``clk`` arrival at SS against
  47.15 ps (57 of 1,134, ``u_context.pending_data[105]``); met at TT (34.0
  ps) and FF (25.1 ps). Clock-pin slew 67.2 ps at TT on 4 pins, the far
  input-stage registers of the leaf ``clknet_2_1__leaf_clk_regs``.
- The own clock report puts the two trees' means 4.1 ps apart at SS.

The worst setup path runs from ``u_scheduler.decide_tag[0]`` to
``u_rw_queue.g_head[0].held[31]``. Its launch clock arrives at 614.5 ps at
SS, 120 ps after the register mean, through six delay buffers that the tree
builder put below a fork of the pass-gated branch (``delaybuf_11_clk`` to
``delaybuf_6_clk``), and its capture clock at 453.5 ps. Its data path has
three long routed wires: 96.0 ps into ``place13953``, 98.0 ps into
``place12549`` and 154.4 ps through ``clone873``, a clone that the ECO's
repair added and timed without its wires. The same path read -36.1 ps
before the ECO with the ECO's own clone ``clone57`` of the routing stage's
repair (138.1 ps).

The shift-mode hold misses are ``scan_en`` into the SE pins of
``u_rw_queue`` entry registers whose clock arrives up to 42 ps after the
mean. The flow holds ``scan_en`` at 0 in every stage, so nothing repaired
them.

9 Trials on S8's databases
==========================

Each trial ran the committed script of the next step on a copy of S8's
stage input, in a scratch folder, at three or four threads.

- T2, clock tree with the shared clock-arrival procedures: ``cts.tcl``
  sourcing ``flow/scripts/clock_arrival.tcl`` in place of its own copy, with
  the leaf split off, from S8's scan-stitched database. Every figure that
  the stage prints equals S8's (mean register arrival 513.9 ps, macro
  arrivals 487.9 to 514.0 ps, 54 port leaves with 52 delay buffers, setup
  +6.4 ps, hold +8.6 ps).
- T3, clock tree with the split of long leaves (40 ps at TT on the M4
  estimate, 25 um reach): 8 leaf buffers on 5 nets, two of them on
  ``clknet_2_1__leaf_clk_regs``; setup -3.0 ps and hold +8.6 ps after the
  stage's repair (S8: +6.4 and +8.6). On S8's routed database that leaf was
  55.7 ps at TT on the estimate and 65.4 ps routed, and no other clock pin
  was over 60 ps.
- T6, clock tree with T3's leaf split and the delay buffers below forks
  of late branches taken out (five of them: ``delaybuf_23``, ``_7``,
  ``_6``, ``_8`` and ``_0``; the registers of the scheduler's tracking
  gate came from 62 ps after the mean on the estimate to within 25 ps),
  then the routing stage's global route and repair, four threads, stopped
  before detailed routing. The stage's repair read setup -5.1 ps and hold
  +7.7 ps (T3: -3.0 and +8.6). Global route read setup -31.7 ps before and
  +9.6 ps after repair, hold -7.7 and +5.3 ps, against -52.4, +6.5, -5.0
  and +11.7 ps for run S9's tree (T3's script) and -57.4, +3.6, -14.3 and
  +3.8 ps for S8's. The trim is in the flow since T6; it has not been
  routed in detail.
- T4, ECO with setup repair by sizing, pin swaps and threshold swaps only,
  on S8's routed database: the repair reported +8.1 ps (81 cells resized,
  29 threshold swaps, 23 pin swaps, 32 hold buffers, 222 nets to route
  again). The routing restarted three times on DRT-1231 at rd_out pins of
  ``u_context.g_segment[3]``; the third restart took the script's new bus
  rule and routed all 256 nets of that read bus again, after which the
  router finished with 3 violations. The final stage read -41.2 ps of setup
  and +6.2 ps of hold, against -48.5 and +6.2 ps with S8's repair. The
  worst path is S8's, from ``u_scheduler.decide_tag[1]``, launched 159 ps
  after its capture clock. The smaller repair holds better, but the gap
  between the repair's figure and the extracted one stays at about 49 ps.
- T5, shift-mode hold on S8's final database and parasitics: with
  ``scan_en`` free and the shift constraints read over the functional ones,
  the session read -15.0, -5.6 and -3.4 ps at SS, TT and FF (sign-off
  -15.1, -6.0 and -3.7), and ``repair_timing -hold`` with an 8 ps margin
  added 10 buffers and read +10.3 ps. Functional hold read +12.6 ps at SS
  before the switch.
- T7, T5 again with every functional endpoint (8,868 register data pins
  other than SE and SI, and the outputs) taken out of the hold repair by
  ``set_false_path -hold`` in the session: 35 endpoints under the margin,
  3 buffers, +10.3, +12.8 and +8.6 ps at SS, TT and FF. Run S9's pass had
  repaired every endpoint of the shift mode and added 74 buffers, some into
  SRAM data pins; the stage now takes the scan pins only.

10 Run S9
=========

Run S9 took S8's build up to the scan-stitched database, the clock tree of
trial T3 (the leaf split; its database, with the committed script of
8d8c72e), and ran routing, the ECO of 24b1e7d (sizing and swaps only,
shift-mode hold pass over every endpoint, bus rule for lost pin access),
the final stage and ``make signoff`` at six threads. It ended with SIGNOFF
FAIL: 24 checks passed; lvs and rebuilt (``views/`` held S8's models)
failed; routing, slack and clocks stayed open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Global route, before and after repair
     - -52.4, +6.5
     - -5.0, +11.7
     - no overflow
   * - Detailed route, extracted
     - -31.7
     - -4.0; shift mode -5.9
     - 3 router violations
   * - ECO repair, as the repair reported it
     - +8.1
     - +8.0; shift mode +8.0
     - 184 cells resized (109 threshold swaps), 86 functional and 74 shift-mode hold buffers, 699 nets routed again; restarts on ``event_seen[4]/SE`` and on the whole rd_out bus of ``u_context.g_segment[1]`` (256 nets)
   * - Final stage, extracted
     - -131.0
     - +5.1
     -
   * - Sign-off
     - -103.8 (435 endpoints)
     - functional and shift met (+2.7 at FF, +11.2 at SS)
     - see below

- The leaf split holds: clock-pin slew 44.4 ps at TT, no pin over 60 ps
  (67.2 ps on 4 pins in S8). Static drop 19.0 and 19.4 mV, no deck class
  beyond a stock block's.
- The shift-mode hold pass holds: shift hold met at every corner (-15.1 ps
  in S8). But it repaired every endpoint of the shift mode, and its buffers
  on functional paths broke functional setup, which that mode does not
  see: the worst path runs from ``in_valid`` through ``hold665`` and
  ``hold666`` (123.8 ps into a 15.2 fF load) into ``we_in`` of
  ``u_context.u_state_ram0``. The pass takes the scan pins only since
  (trial T7).
- The bus rule routed 256 read-data nets of ``u_context.g_segment[1]``
  again at once, and the router check found 12 markers with 3 M6 shorts
  between VSS and those nets, which LVS reports as 1 short. The rule is
  gone: each restart takes the one net again, up to ten times.
- Port registers up to 50.2 ps off the mean at SS (98 of 1,134), against
  49.7 ps (57) in S8. Which of these registers sit below the split leaves
  has not been read.

11 Run S10
==========

Run S10 is ``make signoff RECORD=1`` at eight threads from a clean clone of
commit 2c0d94d, with an empty build folder, from 20:31 to 22:37 (2 h 6
min). It is the first full run of every change after S8: the shared
clock-arrival procedures, the split of long leaves, the trim of delay
buffers below forks (T6), the ECO's setup repair by sizing and swaps only,
its shift-mode hold pass on the scan pins, and ECO routing restarts that
take one net at a time. It ended with SIGNOFF FAIL: 24 checks passed; clocks
and lvs failed only because nothing failed under their pending rows any
more; ``rebuilt`` failed because ``views/`` held S8's models; routing and
slack stayed open. Every own check passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree
     - -5.1
     - +7.7
     - 11 delay buffers removed from late chains, 5 of them below forks; 53 port register leaves lengthened with 52 delay buffers
   * - Global route, before and after repair
     - -31.7, +9.6
     - -7.7, +5.3
     - no overflow; T6's figures repeated
   * - Detailed route, extracted (ECO stage's reading, derived rules)
     - -27.0
     - -8.9
     - 5 router violations in the routing stage
   * - ECO repair, as the repair reported it
     - +9.5
     - +8.1; shift mode +8.3
     - 27 cells sized up, 2 threshold swaps, 11 pin swaps, 4 slew buffers, 87 functional and 4 shift-mode hold buffers, 235 nets routed again
   * - ECO routing
     - -
     - -
     - restarts on DRT-1231 at ``u_record.g_entry[5].stored_record[148]``/SE and ``u_context.g_segment[3]`` rd_out[22]; 3 router violations
   * - Final stage, extracted (derived rules)
     - -28.9
     - +3.6
     - -
   * - Sign-off
     - -19.7 (53 endpoints, TNS -295.4)
     - functional and shift met (+4.9 at FF)
     - see below

Sign-off's other figures:

- Clocks met. Port registers within 30.8 ps of the mean ``clk`` arrival at
  SS (``u_host.u_core_regs.g_counter[7].count[23]``; 49.7 ps in S8 and
  50.2 ps in S9), 21.4 ps at TT and 15.7 ps at FF; ``axi_clk`` port
  registers within 7.9 ps; clock-pin slew 46.9 ps at TT. The clocks
  pending row is removed.
- Shift-mode hold met at every corner (+8.1 ps at SS): the pass on the scan
  pins added 4 buffers.
- LVS clean, the rule deck finds no class beyond a stock block's, static
  drop 19.0 mV on VDD (2.71%) and 19.9 mV on VSS (2.84%).
- The router check finds 3 spacing markers, at the places of S8's: M3
  between ``u_context.g_segment[1]`` and ``net646``, M4 between
  ``u_behavior.u_ram_low`` and ``u_behavior.u_ram_high.rdata[0]``, M6
  between VSS and ``u_context.g_segment[1].u_ram.rdata[55]``. The routing
  stage's own check had the M4 marker before the ECO.
- The worst setup path runs from ``u_scheduler.decide_tag[2]`` to
  ``u_rw_queue.g_head[0].held[69]``, from the same scheduler registers as
  S8's worst path (38.2 ps short in S8).

12 Trials on S10's and S11's databases
======================================

- T9, the threshold pass (``eco_threshold.tcl`` of 96c2e89) on S10's routed
  database before the ECO, four threads: on its own extraction (derived
  rules) setup read -27.0 ps, and ``repair_timing -sequence vt_swap``
  swapped 18 cells to SLVT and read +10.4 ps. A threshold swap keeps the
  cell's size and pin shapes (the kit's LVT and SLVT views differ only in
  their threshold layers), so no net was changed. The first attempt
  stopped with signal 11 in the global router's ``addDirtyNet``, called
  from ``swapMaster``; the pass opens an incremental global route since.
- T11, extraction correlation on run S11's final and routed databases, one
  thread each, comparing total signal wire capacitance: the flow's final
  stage 105.5 pF, the threshold pass 97.5 pF, sign-off 101.2 pF. A plain
  session that reads either database and extracts with the kit's rules
  (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``, as sign-off's
  extraction script names them) reads 101.2 pF; the same session with the
  platform's layer RC sourced reads the same. With the flow's session
  (``common.tcl``) and the derived platform's rules it reads 105.5 pF on the
  final database. The derived rules, whose M8 and M9 sections
  ``derive_platform.tcl`` takes out, are therefore the cause: with the
  routing stage's technology (no Pad) they read 3.7% under sign-off, with
  the platform's (Pad above M7) 4.3% over. Since commit ddc3126 every
  extraction of the flow (ECO, threshold pass, final stage) reads the kit's
  rules (``flow/scripts/extraction.tcl``).
- T10, ECO routing with the rule of ddc3126 that routes the nets named in
  the router's last violations again, on S10's repaired ECO database, six
  threads: after the two restarts for lost pin access the router left
  S10's 3 violations; the restart that routed ``net646``,
  ``u_behavior.u_ram_high.rdata[0]`` and
  ``u_context.g_segment[1].u_ram.rdata[55]`` anew left the same 3
  violations at the same places. Routed afresh, these nets meet the same
  obstacles: a macro obstruction at the south-east corner of
  ``u_context.g_segment[1]`` (M3), the corner where ``u_behavior.u_ram_low``
  and ``u_ram_high`` abut (M4), and the M6 pad of a VSS stack 0.13 to 0.26
  um inside the pin edge of ``u_context.g_segment[1]`` (M6). The rule stays
  in the flow (it costs one restart) but does not clear them.
- T12, the grid stage with the M4 to M7 supply stacks and the M5 and M6
  shapes within 0.8 um of each context-segment macro's pin edge taken out
  (a scratch copy of ``pdn.tcl``, on S10's floorplan, four threads): the
  rule took out 976 shapes and ended 326 straps short, and the stage's grid
  check stopped with PSM-0069 (VDD not connected). The rule as written cuts
  more than the stacks at the edge; it is not in the flow.
- T13, T12 with a band of 0.4 um and no strap shortened (only the stacks'
  vias and their M5 and M6 pads inside the band): 610 shapes taken out,
  the grid check passed, but the grid stage's drop estimate rose to 23.6
  mV on VSS at ``u_context.g_segment[1]`` (19.7 mV worst with the flow's
  grid in S10; limit 21 mV). The stacks at the pin edge carry much of that
  macro's VSS current, so they would have to move inward rather than go.
  Not in the flow.

13 Run S11
==========

Run S11 took S10's build up to the routed database (the same inputs; the
stage keys matched) and ran the ECO of 96c2e89 (setup repair by threshold
swaps before sizing, the threshold pass after the ECO's routing), the
final stage and ``make signoff RECORD=1`` at eight threads, from a clean
clone of 96c2e89. It ended with SIGNOFF FAIL: 23 checks passed; drc,
clocks (row no longer needed) and rebuilt failed; routing, lvs and slack
stayed open.

- The ECO's repair swapped 14 cells and needed no sizing (+10.4 ps as it
  read it), then added 4 slew buffers and 87 + 4 hold buffers.
- The threshold pass read +8.0 ps on its own extraction and swapped
  nothing; the final stage read -26.5 ps on the same layout and sign-off
  -16.2 ps (7 endpoints, TNS -52.5 ps), worst path
  ``u_scheduler.decide_tag[1]`` to ``u_rw_queue.g_head[0].held[46]``. This
  gap led to trial T11.
- The ECO's routing left 5 violations, and the router check found 2 shorts
  between VSS and ``net13061`` (M3) and ``net663`` (M6) at the east pin
  edge of ``u_context.g_segment[1]``, which LVS reports as 1 short, and an
  M6 spacing marker at ``u_context.g_segment[3]`` that the rule deck also
  finds (M6.S.1, 2 markers). The routing was that of S10 up to the ECO, so
  these come from the ECO's routing of its changed nets.
- Clocks, ir and the own checks as in S10.

14 Run S12
==========

Run S12 took S10's build up to the routed database and ran the ECO of
ddc3126 (extraction with the kit's rules, threshold swaps first, the
threshold pass, and rounds on the router's last violations), the final
stage and ``make signoff RECORD=1`` at eight threads, from a clean clone of
ddc3126. It ended with SIGNOFF FAIL: 23 checks passed; parasitics (17 nets
without full parasitics), slack and clocks (rows no longer needed) and
rebuilt failed; routing and lvs stayed open.

- Setup is met at sign-off for the first time: +1.7 ps at SS, hold +7.3 ps.
  On the kit's rules the routed database read -36.2 ps before the ECO
  (-27.0 ps on the derived rules), the ECO's repair swapped 29 cells to
  SLVT and needed no sizing (+9.0 ps as it read it), the threshold pass
  read +1.9 ps after the ECO's routing and swapped 4 more (+7.6 ps), and
  the final stage read +1.7 ps, equal to sign-off.
- The ECO's routing left 1 violation after its two restarts for lost pin
  access (the M4 marker at the corner where ``u_behavior.u_ram_low`` and
  ``u_ram_high`` abut). The rounds on the router's violations then routed
  ``u_behavior.u_ram_high.rdata[0]`` and
  ``u_context.g_segment[3].u_ram.rdata[158]`` again and ended with that
  marker and a short between VSS and ``net13689`` on M3 (1 LVS short), and
  the router check found 17 signal nets open on M1 at x 210 to 213 um, y
  140 to 152 um, nets that had their wires before the ECO and that the
  ECO did not touch. The rounds are out of the flow since 2952c05.

15 Run S13
==========

Run S13 took S10's build up to the routed database and ran the ECO of
2952c05 (S12's without the rounds on the router's violations), the final
stage and ``make signoff RECORD=1`` at eight threads, from a clean clone of
2952c05, from 23:51 to 00:53. ``runs/signoff.csv``, ``views/`` and the
routed picture come from it. It ended with SIGNOFF FAIL: 23 checks passed;
parasitics (17 nets), slack and clocks (rows no longer needed) and rebuilt
(``views/`` then held S8's models) failed; routing and lvs stayed open.
Every own check passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Detailed route, extracted with the kit's rules
     - -36.2
     - -8.9
     - S10's routing
   * - ECO repair, as the repair reported it
     - +9.0
     - +8.0; shift mode +8.7
     - 29 threshold swaps and no sizing, 4 slew buffers, 96 functional and 5 shift-mode hold buffers, 288 nets routed again
   * - ECO routing
     - -
     - -
     - restarts on DRT-1231 at S10's two pins; 1 router violation
   * - Threshold pass, extracted
     - +1.5 before, +6.9 after 4 swaps
     - +7.7; shift mode +8.7
     - -
   * - Final stage, extracted
     - +1.8
     - +7.8
     - SPEF equal to sign-off's (101.09 pF of wire capacitance in both)
   * - Sign-off
     - +1.8 (met)
     - functional and shift met (+7.4 at FF)
     - see below

- Setup and hold are met at every corner and in both modes. The worst
  setup path is ``u_scheduler.decide_tag[1]`` to
  ``u_rw_queue.g_head[0].held[46]`` (+1.8 ps at SS).
- Clocks met as in S10 (port registers within 30.7 ps at SS, clock-pin
  slew 46.8 ps at TT); static drop 19.0 mV on VDD and 19.9 mV on VSS; no
  deck class beyond a stock block's; SLVT 5.47% of cells.
- The router check finds 17 signal nets open on M1, at x 210 to 213 um and
  y 140 to 152 um, and LVS the same 17 opens; sign-off's parasitic check
  counts them as nets without parasitics. They are the nets of the 4 cells
  that the threshold pass swapped (``_35887_``, ``_35932_``, ``_39423_``,
  ``place12780``): they have wires in ``6_eco_routed.odb`` and none in
  ``6_eco.odb``, which the pass wrote after ``repair_timing`` had swapped
  the cells with an incremental global route open. S12 has the same 17.
  Their setup figure therefore counts no wire on those nets.
- The router check's one marker is the M4 marker at the corner where
  ``u_behavior.u_ram_low`` and ``u_ram_high`` abut.

16 Trial T14 and run S14
========================

T14 made S13's 4 threshold swaps on S13's ``6_eco_routed.odb`` with
``eco_threshold_apply.tcl`` of a981cc0, a session that reads only the
database and calls ``swapMaster``: no net lost its wires (0 before and
after). The final stage read setup +1.8 ps and hold +7.8 ps at FF on the
result. The script's check, which stops the stage when a net has lost its
wires, stopped as it should on a copy that destroys the wires of
``net12779`` after the swaps ("1 nets without wires after the swaps, 0
before").

Sign-off, run on that final database and its GDS with ``--only
routing,lvs,parasitics,slack`` (six threads): no open net (0 of 39,815),
LVS clean (its check failed only on the pending row that S13 needed),
every loaded net with full parasitics, setup +1.8 ps and hold +7.3 ps
(all slack items met), and the router check's one M4 marker at the
abutting behaviour-table SRAMs. The other checks were not run on it.

Run S14 then took S10's build up to the routed database and ran the ECO
of a981cc0, the final stage and ``make signoff RECORD=1`` at eight
threads, from a clean clone of a981cc0, from 01:00 to 01:58. The threshold
pass swapped the same 4 cells in its own session with no net left without
wires, and the final stage read setup +1.8 ps and hold +7.8 ps at FF. It
ended with SIGNOFF FAIL: 24 checks passed; lvs, slack and clocks failed
only because their pending rows were no longer needed, rebuilt because
``views/`` held S8's models; routing stayed open on its one M4 marker at
the abutting behaviour-table SRAMs. Setup +1.8 ps, hold +7.3 ps, no open
net, LVS clean. Every own check passed. ``runs/signoff.csv``, ``views/``
and the routed picture come from S14.

17 Trials T15 and T16
=====================

The M4 marker of S8 to S14 lies between ``rd_out[0]`` of
``u_behavior.u_ram_high`` and the M4 obstruction of ``u_ram_low``: the
macro's LEF puts that pin at 0.048 to 0.072 um above its bottom edge, and
the two macros abutted at y 81.984 um, so the pin stood 48 nm from the
neighbour's obstruction whatever the router did. The floorplan now leaves
8 rows (2.16 um, 45 M4 tracks) between them, and the floorplan check fails
where a macro's signal pin lies within 1 um of another macro. On S14's
placement that check fails (``u_ram_high`` 4 pins, ``u_ram_low`` 3); the
bad case, whose rotated way macro overlaps a context segment, fails it too.

T15 ran the floorplan, grid and drop estimate of 50150b5 on S14's
synthesis, then the placement and the floorplan check (six threads):

- the behaviour column spans 39.984 to 126.144 um, with ``u_ram_high`` at
  84.144 um; the floorplan check passed all 4,224 items; placement
  utilization 49.72%;
- drop estimate: VDD 20.6 mV at ``u_context.g_segment[3]``, as on S14's
  grid; VSS 20.6 mV at a west-edge endcap (row 356, x 2.16 um), where
  S14's grid read 19.7 mV (row 360). The change lies 210 um east of that
  point; the cause of the 0.9 mV was not traced. The limit is 21 mV.

T16 looked for the 5 ps between the threshold pass of S14 (+6.9 ps after
its 4 swaps) and the final stage and sign-off (+1.8 ps), on S14's files
(four threads):

.. list-table::
   :header-rows: 1

   * - Database timed
     - SPEF
     - Setup WNS at SS (ps)
   * - ``6_eco_routed.odb``, after ``repair_timing``
     - ``6_eco_routed.spef`` (extracted from the database)
     - +6.90
   * - the same, the SPEF read again after the swaps
     - ``6_eco_routed.spef``
     - +6.90
   * - ``6_eco.odb``
     - ``7_final.spef``
     - +1.84
   * - ``6_eco.odb``
     - ``6_eco_routed.spef``
     - +6.90
   * - ``6_eco.odb``
     - ``6_eco_routed.def`` read with the routing technology, extracted
     - +6.90 (worst path's +9.26 as with the database)
   * - ``6_eco.odb``
     - ``6_eco_routed.def`` read with the platform's technology, extracted
     - +1.84

Both extractions use the kit's rules and total 101.26 and 101.22 pF of
signal capacitance, but the routing stage's technology, which leaves out
the Pad layer above M7, splits it otherwise among the nets: the clock
input net reads 21.73 fF with it and 21.12 fF with the platform's. The
final stage reads its DEF with the platform's technology, as sign-off
does. Every ECO extraction now does the same: ``eco.tcl`` extracts
``6_eco_start.def`` and the threshold pass ``6_eco_routed.def`` in a
session that reads the platform's technology (``extract_def.tcl``). The
SPEF that this gave for S14's routed DEF equals T16's last row's, byte for
byte after the date line, in 35 seconds.

18 Release run S15
==================

S15 was ``make signoff RECORD=1`` at eight threads from a clean clone of
204996a (the gap between the behaviour-table macros and the ECO's
extractions on the platform's technology) with an empty build folder, from
02:56 to about 05:20; the flow reached the final database at 04:52 and
sign-off ended at 05:13.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree, placement parasitics
     - +6.0
     - +8.3 at FF
     - -
   * - Global route, before and after repair
     - -61.5, +0.8
     - -21.3, +5.7 at FF
     - -
   * - Detailed route
     - -
     - -
     - 10 router violations: M6 at the west edge of ``u_state_ram0``
       (x 16.2 um), M6 and M3 at the pin edge of
       ``u_context.g_segment[1]``
   * - ECO, routed database (platform's technology)
     - -43.7
     - -6.0 at FF, -51.2 in shift mode
     - -
   * - ECO repair
     - +0.4 (214 threshold swaps)
     - +8.0, shift +8.6
     - 4 buffers from repair_design, 120 hold buffers, 849 nets routed again, two DRT-1231 restarts
   * - Threshold pass
     - -4.4 before, +5.3 read after
     - +2.1 at FF
     - 1 threshold swap and 1 pin swap
   * - Final stage
     - -4.4
     - +2.1 at FF
     - -
   * - Sign-off
     - -4.4 (6 endpoints, -14.2 ps in all)
     - +7.9 at FF, functional and shift met
     - see below

It ended with SIGNOFF FAIL: 26 checks passed; routing, slack and rebuilt
failed (rebuilt only because ``views/`` holds S14's models).

- The M4 marker at the behaviour-table macros is gone, and no marker lies
  in the behaviour column.
- The router check finds 4 markers at ``u_context.g_segment[1]``: three M6
  spacing markers between VSS and read-data nets (``rdata[17]``, ``[59]``,
  ``[184]``) at x 82.466 um, 0.19 um inside the pin edge, and one M3
  marker between the macro and ``net317`` at (80.469, 115.194), 6 nm
  below the macro's bottom edge. All four were among the routing stage's
  10 violations; the ECO's routing does not touch those nets. In the DEF,
  ``rdata[17]`` leaves its pin on M4 to x 82.764 um, climbs to M5 and runs
  back over the macro on M6 to x 82.284 um, past a VSS pad of the supply
  stacks.
- The worst setup path runs from ``u_scheduler.decide_tag[0]`` to
  ``u_rw_queue.g_head[1].held[12]``. The ECO repair's threshold swaps
  reached +0.4 ps against its 8 ps margin, so no sizing ran, and the
  routing of the repair cost 4.8 ps. The threshold pass read +5.3 ps after
  one threshold swap and one pin swap, but only threshold swaps are
  applied, so the final stage read -4.4 ps, the figure before the pass.
- Met: hold +7.9 ps at FF in both modes; port registers within 37.7 ps of
  the mean at SS (limit 47.15 ps); clock-pin slew 47.1 ps at TT; worst
  slew 301.9 ps; LVS clean, no open net, no short; static drop 19.0 mV on
  VDD (at ``u_behavior.u_ram_high``) and 18.7 mV on VSS; no deck class
  beyond a stock block's; 150.1 mW on the workload.

Trial T17 ran the threshold pass of 33ceb79 on S15's routed ECO result:
with pin swaps allowed (a copy of the script without ``-skip_pin_swap``)
its new connection check stopped the pass ("1 cells changed their
connections"); as committed, it swapped one cell and read -4.4 ps, the
final stage's figure.

19 Run S16 and trials T18 and T19
=================================

S16 took S15's build up to the routed database and ran the ECO of 33ceb79
(sizing and pin swaps whenever the threshold swaps leave setup short of
the margin, and a threshold pass without pin swaps), the final stage and
``make signoff RECORD=1`` at eight threads, from a clean clone of 33ceb79,
from 05:04 to about 06:00.

- ECO repair: 214 threshold swaps reached +0.4 ps; the sizing sequence
  then made one pin swap and read +8.2 ps; 120 hold buffers. The routed
  result read -1.8 ps on the flow's timing, the threshold pass found no
  swap, and the final stage read -1.8 ps.
- Sign-off: SIGNOFF FAIL, 25 checks passed. Setup -2.4 ps at SS from
  ``in_valid`` into the chip enable of ``u_context.g_segment[2]`` (10
  endpoints), a path that the final stage read at +16.6 ps; hold met. The
  ECO's routing left an M5 short between VSS and ``rdata[27]`` of
  ``u_context.g_segment[1]`` (LVS fails on it too), M2 and M3 shorts of
  ``net1124`` with that macro's corner at (82.655, 115.23), and spacing
  markers on M3, M5 and M6, all at the south end of that macro's pin edge.

The 19 ps between the two readings of the ``in_valid`` path lie in the port
budget's reference: the constraints give the stream inputs an external
delay from the register nearest the mean clock arrival
(``at_mean_arrival``), which they pick from the parasitics loaded when
they are read. Each stage read them before its SPEF, and the final stage
timed the path from ``u_lookup.compare_key_bits[3]`` at 500.6 ps, where
sign-off, which reads the SPEF first, took
``u_record.g_entry[0].stored_record[81]`` at 519.6 ps. Read again after
the SPEF (trial T19, S16's final database), the constraints took a
register at 519.8 ps, the path read -2.6 ps and hold +7.9 ps at FF, as
sign-off's -2.4 and +7.9 ps. Every extracted-timing session now reads the
constraints again after its SPEF (``read_parasitics`` in
``extraction.tcl``).

T19 also ran the threshold pass on S16's routed result (four and six
threads):

- as in 98dd5c6, on the SPEF alone: -1.8 ps, no cell swap; the LVT
  registers at the ends of the two failing paths, swapped to SLVT (setup
  time 23.0 against 29.2 ps), gave +4.2 ps;
- with the constraints read again: -2.6 ps before; ``repair_timing`` with
  the threshold-swap sequence sized ``_43253_`` up (AO21x1 to AO21x2),
  which the pass's own check stopped; with every other move left out by
  name, 7 cell and 2 register swaps took it to +4.2 ps, hold +7.9 ps,
  shift-mode hold +8.5 ps.

Trial T18 was S17 as first started, from a clean clone of 3729ccc, with a
band closed on M5 and M6 inside each macro's pin edge. Its global route
ended with 230 tracks of overflow, 173 of them on M6, and 748,179 um of
wire against S15's 666,499 um: the M6 band cut every east-west M6 track
across the macros. It was stopped, and the bands close M5 only.

20 Run S17 (stopped after routing)
==================================

S17 took S15's build up to the clock tree and ran the routing stage of
4f15342, which closes a band 1 um wide on M5 inside each macro's pin edge,
at eight threads from a clean clone; the clone was brought to f55eff4
before its ECO began, and the run was stopped after the routing stage.

- Global route: no overflow, 667,326 um of wire (S15: 666,499 um); setup
  -90.4 ps before repair and +5.5 ps after, hold +9.0 ps at FF.
- Detailed route: 31 violations left after the stubborn-tile iterations
  (S15: 10), 14 of them shorts, all but one at the corners where the pin
  edges of ``u_context.g_segment[1]`` (y 115 to 126 um) and ``[3]`` (y 47
  to 49 um) meet the central band, x 82.0 to 83.5 um; M6 markers at
  x 82.399 um stand as before.

The band moved the router's trouble into the corners instead of clearing
it, and it was taken out again (e1b7d39). The pin-edge markers of
``g_segment[1]`` and ``[3]`` stay open.

21 Run S18
==========

S18 took S15's build up to the routed database (every stage key up to
routing matched: the routing stage of e1b7d39 is that of S15) and ran the
ECO of e1b7d39, the final stage and ``make signoff RECORD=1`` at eight
threads, from a clean clone of e1b7d39, from 06:38 to about 07:36.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - Routed database (constraints read after the SPEF)
     - -43.7
     - -0.9 at FF, -51.2 in shift mode
     - -
   * - ECO repair
     - +0.4 after 222 threshold swaps, +8.2 after one pin swap
     - +8.0, shift +8.6
     - 4 buffers from repair_design, 77 hold buffers, 787 nets routed
       again, two DRT-1231 restarts, 4 router violations left
   * - Threshold pass
     - -13.8 before, +0.7 after
     - +7.9 at FF, shift +8.5
     - 34 cell and 2 register swaps
   * - Final stage
     - +0.7
     - +7.9 at FF
     - -
   * - Sign-off
     - +0.7 (met)
     - +7.9 at FF, +9.3 at SS, both modes met
     - see below

Sign-off ended with SIGNOFF FAIL: 27 checks passed; routing and rebuilt
failed.

- Setup, hold, slew and capacitance are met at every corner and in both
  modes. The worst setup path is ``u_scheduler.decide_tag[0]`` to
  ``u_rw_queue.g_head[1].held[12]`` (+0.7 ps), whose register the
  threshold pass swapped to SLVT. The threshold pass, the final stage and
  sign-off read the same figure.
- Clocks: port registers within 38.0 ps of the mean at SS (limit
  47.15 ps), clock-pin slew 46.3 ps at TT. Static drop 19.0 mV on VDD (at
  ``u_behavior.u_ram_high``) and 18.7 mV on VSS. LVS clean, no open net, no
  short, no deck class beyond a stock block's, 150.0 mW on the workload,
  SLVT 6,451 cells.
- Routing: the 4 markers of S15's routing stage at
  ``u_context.g_segment[1]`` (3 M6 spacing markers between VSS pads and
  ``rdata[17]``, ``[59]`` and ``[184]`` at x 82.466 um; 1 M3 marker
  between the macro and ``net317`` at (78.705, 115.194)). The ECO's
  routing did not touch those nets.
- rebuilt failed because ``views/`` held S14's models. ``make
  views-update`` copied S18's into ``views/``, the pending list took the
  routing row, and ``signoff run`` was run again on S18's build with both
  (eight threads, its own output folder, 07:36 to 07:47). It ended with
  SIGNOFF OPEN: 29 checks passed, rebuilt among them, and routing stayed
  open on the same 4 markers under its pending row.

22 Open points
==============

- The 4 router markers at the pin edge of ``u_context.g_segment[1]`` (S15
  and S18) come from the routing stage, and the ECO's routing does not
  touch those nets. Such markers came and went with the routing at that
  edge and at ``[3]`` since S8; the M5 band of S17 moved them into the
  corners of the central band. Moving the supply stacks inward, or routing
  those nets again after the routing stage with the stacks' pads as
  blockages, are the candidates left.
- Setup is met by 0.7 ps. The ECO's routing cost 22.1 ps in S18 (10 ps in
  S16), because the repair still times its hold buffers and changed nets
  without wires; the threshold pass took it back with 36 swaps.
- The ECO's routing restarts twice in each run on DRT-1231, at
  ``u_record.g_entry[2].stored_record[152]``/SE and ``rd_out[37]`` of
  ``u_context.g_segment[3]``.
- The drop estimate at the grid stage reads VSS 20.6 mV at a west-edge
  endcap with the gap between the behaviour-table macros (19.7 mV before);
  sign-off read 18.7 mV on VSS in S15 and S18.
