===========
Speed grade
===========

1 Start
=======

The speed grade ``srp_1120`` runs the core clock at 893 ps (1.12 GHz) with
release 2.0's function, in the outline, stack and pin sides of ``srp``
(plan, section 12). It is built from synthesis by ``make DESIGN=srp_1120``
into ``build/srp_1120``, at six threads, with the constraints
``constraints/srp_1120_*.sdc`` and the grade's settings in
``flow/scripts/common.tcl``. The 943 ps block and its ECO keep their settings
as released.

Before any run, the final database of release run S22 was timed with the
grade's constraints (``flow/scripts/retime.tcl``):

.. code-block:: text

   Constraints srp_1120_func.sdc on srp/7_final.odb
     setup WNS at SS      -44.8 ps
     setup TNS at SS   -18121.6 ps
     failing endpoints      847
     hold WNS at FF         7.9 ps

The worst paths ran from the scheduler's decision tag into the output queue
heads and from the descriptor's list pointer into the way address. In both,
the clock took most of the missing time: the tag register sat below three
delay buffers of a gated branch, 71 ps after the head register that
captured it, and the SRAMs were clocked 35 ps ahead of the register mean on
a branch of their own, so 5% OCV fell on both whole insertion delays:

.. code-block:: text

   1.3  528.8 ^ u_scheduler.decide_tag[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   ...
   0.2 1350.9 ^ u_rw_queue.g_head[1].held[38]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        -44.8   slack (VIOLATED)

   0.4  534.4 ^ u_input.descriptor_list_pointer[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   ...
   2.7 1335.2 ^ g_way[3].u_way.u_ram.u_macro/clk (fakeram_256x128)
        -44.8   slack (VIOLATED)

2 Grid
======

The grid-stage estimate takes each macro's power from the limits file. On
``srp``'s grid at 8.5 mW a macro it read:

.. code-block:: text

   Static drop estimate at TT against 21.0 mV (3 % of 0.70 V)
     VDD  worst  21.8 mV at u_behavior.u_ram_high.u_macro
     VSS  worst  21.0 mV at PHY_EDGE_ROW_346_1_Left_526
     12 macros at 139.7 mW in all, Liberty power plus 8.5 mW each; cells 30.4 mW spread by area

The VDD points over 20.5 mV were ``u_behavior.u_ram_high`` (21.84 mV),
``u_context.g_segment[3]`` (21.80 mV), ``g_way[2]`` (21.21 mV) and
``u_context.u_state_ram0`` (21.15 mV). The first two take VDD gap straps
over the way row as ``g_way[2]`` does, which brought the estimate to:

.. code-block:: text

     VDD  worst  21.1 mV at u_context.u_state_ram0.u_macro
     VSS  worst  21.0 mV at PHY_EDGE_ROW_346_1_Left_526
     fed at 134 and 129 points on the straps

3 Runs
======

Every run started from the same synthesis at 893 ps (30,275 cells, 9.0%
SLVT, +105.3 ps at SS with ideal clocks and no wires) and ran at six
threads. Setup is at SS and hold at FF. The placed and clock-tree figures
are on placement parasitics, the global-route ones on global-route
parasitics, and the routed ones on the flow's extraction of the routed
database. The following table gives what each run changed and where it
stood.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Clock tree (before and after repair)
     - Global route (before and after repair)
     - Routed, extracted
     - ECO stage
   * - G1
     - Synthesis at 893 ps; setup margins of 25, 30 and 25 ps at placement,
       clock tree and global route; VDD gap straps over
       ``u_behavior.u_ram_high`` and ``u_context.g_segment[3]``
     - +25.8, 3.9% SLVT
     - -99.9, then +8.1 (hold -17.2)
     - -38.5, then +16.9 (hold +3.3); 1 router violation
     - -26.1 (hold -12.4)
     - +5.8 (hold +8.0) after repair; port registers 88.2 ps from the mean;
       the threshold pass stopped on a register name with brackets
   * - G2
     - G1, with the SRAM branch hung from the register tree's root net in
       place of the clock port, and the SRAM lead on the register mean cut
       from 35 to 20 ps
     - as G1
     - -75.6, then +2.7 (hold +7.7)
     - -34.6, then +4.3 (hold +12.0); 7 router violations
     - +0.4 (hold -13.6)
     - +6.8 (hold -3.1) after repair; port registers 91.0 ps from the mean
   * - G3
     - G2, with the gap straps kept 2 um off a macro's pin edge
     - stopped in the grid stage: the new lines overwrote the feeder count
       with a flag, and the stage found two macros under ``g_way[2]``
     -
     -
     -
     -
   * - G4
     - G2, with early port-register leaves lengthened in front of their
       registers where the leaf also drives clock buffers, and a setup
       margin of 40 ps at global route
     - as G1
     - -75.6, then +2.7 (hold +7.7); no port register more than 35 ps
       from the mean
     - -41.3, then +1.3 (hold +11.4); 2 router violations
     - -6.5 (hold -7.5)
     - +8.6 (hold -11.8) after repair and routing; port registers 49.1 ps
       from the mean before the threshold pass

G1 and G2 read the same placement, since the SRAM branch is built in the
clock tree stage. Hung from the register tree's root net (G2), the branch
shares the tree's root buffer and the wire buffer ahead of it with every
register, and the worst path into an SRAM read 24 ps better before repair.
On the routed database the difference was 26.5 ps (-26.1 against +0.4 ps).

The routed port registers of G1 and G2 were 88 and 91 ps from the mean.
The registers of ``u_input.held_segments`` hung below a leaf split buffer
on a leaf whose own port registers the clock tree stage found early, and
the stage had lengthened that leaf at its driver's input by three delay
buffers (71 ps), which delayed the split branch as well:

.. code-block:: text

  26.4 1248.7 ^ clkbuf_0_u_input.input_clk/Y (BUFx12_ASAP7_75t_L)
  34.3 1283.0 ^ port_trim_7_delay_215994/Y (BUFx4_ASAP7_75t_L)
  23.3 1306.3 ^ port_trim_7_delay_115993/Y (BUFx4_ASAP7_75t_L)
  23.9 1330.2 ^ port_trim_7_delay_015992/Y (BUFx4_ASAP7_75t_L)
  30.5 1360.7 ^ clkbuf_2_0_0_u_input.input_clk/Y (BUFx12_ASAP7_75t_L)
  51.0 1411.7 ^ clock_leaf_split_215923/Y (BUFx4_ASAP7_75t_L)
  35.1 1446.8 ^ clkbuf_leaf_3_u_input.input_clk/Y (BUFx8_ASAP7_75t_L)
   0.2 1447.0 ^ u_input.held_segments[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

G4 lengthens such a leaf in front of its registers only, and no port
register of its clock tree stage lay more than 35 ps from the mean. G1's
threshold pass also stopped on ``u_input.beat[0]``, whose name the
database escapes; the pass now takes pins from the timer by object.

4 Run G4 to the end
===================

G4 went on through the ECO stage, the final stage, GDS, views and hand-off
(``make DESIGN=srp_1120 handoff`` at six threads). Its ECO stage repaired
setup and hold on the routed database, routed the 319 changed nets again,
and its threshold pass swapped two clock buffers of port-register leaves to
SLVT:

.. code-block:: text

   Routed ECO: setup 8.6 ps at SS, functional hold -11.8 ps
   Port registers of clk: worst offset 49.1 ps at SS, 34.6 at TT, 26.8 at FF (limit 44.65 ps)
   Port registers of clk: clock_leaf_split_015921 swapped to BUFx4_ASAP7_75t_SL
   Port registers of clk: clkbuf_2_1_0_clk_regs swapped to BUFx12_ASAP7_75t_SL
   Port registers of clk after: worst offset 40.1 ps at SS, 27.8 at TT, 22.5 at FF
   ECO: 0 nets routed again for lost pin access, 1 router violations left

The final stage read setup +8.6 ps at SS and hold -11.8 ps at FF on one
endpoint, the write data of a context-segment SRAM straight from the parser
stream. The abstract equals ``views/srp.lef`` byte for byte.

The sign-off command was run in full on G4's final database
(``signoff run signoff/srp_1120.toml``), outside ``make signoff``:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 130 s
           fail hold/func/FF: -0.011323 ns (at least 0), in_data[464] to
           u_context.g_segment[1].u_ram.u_macro/wd_in[208]; 1 of 15988 endpoints miss
   FAIL  routing      6 of 7 items passed, 412 s
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: VDD and
           u_context.g_segment[3].u_ram.rdata[130] at 82.064 47.841 um
   ERROR power        0 of 1 items passed, 81 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.893, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL srp_1120 (not signed off): 25 passed; failed: routing, power, ir, slack, record

Power and ir stopped because the configuration named the workload run as
``test=workload``, and the grade's bench runs carry the period in their
names. With ``test=workload,period_ns=0.893`` the two checks were run
again on the same database (``--only power,ir``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 152 s
   PASS  ir           2 of 2 items passed, 253 s
   figures: power_mw=158.87

The drop was 18.1 mV on VDD at ``u_context.u_state_ram0`` and 20.0 mV on
VSS at the west row ends (2.4, 96.1 um), the spots that the grid-stage
estimate showed, with the feed points of ``srp``'s grid (126 on VDD) and
again with the grade's own 134 that ``flow/scripts/bump_sources.tcl``
writes from its grid.

The project's own checks on G4's final database: clock report PASS (port
registers 40.1 ps at SS against 44.65 ps, ``axi_clk`` mean 2.7 ps after
``clk``), SLVT 6.41% PASS, gated flops 99.26% PASS, utilization PASS,
floorplan PASS, no shape above M7 PASS, scan shift through all 16 chains
PASS, idle power 8.01% of the workload PASS. The views check and the four-state run were not run on
G4; the four-state run passes on the same RTL in ``make signoff``
(``eco_fourstate``).

5 Fixes after G4
================

Both were tried on G4's databases at four threads, with the scripts as
they went into commits a8cba36 and 7bf454b (the hold round's floor then at
0 ps), and then into run S23 (section 6).

The M6 marker. The stack into the macro's VDD stripe at x = 82.064 um sat
0.6 um inside the pin edge of ``u_context.g_segment[3]`` (R180, pins on
its east edge at 82.66 um). The grid stage now keeps the stacks of the
gap straps 2 um off the pin edge, which the clock pin marks, over the two
macros of the grade's extra feeders. The grid stage on G4's floorplan
drew 3,884 stacks and V6 arrays in place of 4,000, and the grid-stage
estimate read as on G4:

.. code-block:: text

   Feeders: 103 gap straps with 3884 V6 arrays and stacks, 8 feeder columns
     VDD  worst  21.1 mV at u_context.u_state_ram0.u_macro
     VSS  worst  21.0 mV at PHY_EDGE_ROW_346_1_Left_526

With the keepout over every macro (3,720 stacks) it had read 21.5 mV on
VDD at ``g_way[2]``. ``srp``'s grid stage gave a database byte-identical
to release run S22's.

The hold miss. Timed on its own extraction, G4's routed ECO result missed
hold at ``u_context.g_segment[1]``'s ``wd_in[208]`` by 11.8 ps at FF. The
port's net ``in_data[464]`` had read 25.3 fF before the ECO (hold +9.6 ps)
and 15.0 fF after it, since the ECO's hold buffers on its other branch had
taken wire off it. A second round of ``repair_timing -hold`` on the
extracted result reported the endpoint met (+10.5 ps) but kept no buffer
on its path: after the round the port's net read 27.0 fF, a placement
estimate in place of its extracted 15.0 fF, and the routed result missed
by 11.0 ps again. The hold round of the ECO stage (``eco_repair.tcl``
with ``ECO_ROUND=2``) therefore puts delay buffers in front of each
endpoint under 4 ps with ``insert_buffer``, until it reaches 8 ps:

.. code-block:: text

   ECO hold round: functional hold -11.8 ps at the worst corner
   ECO hold round: u_context.g_segment[1].u_ram.u_macro/wd_in[208] from -11.8 to 16.9 ps with 3 buffers, before routing
   ECO: 4 nets to route again
   ECO: 0 nets routed again for lost pin access, 1 router violations left
   Routed ECO: setup 8.6 ps at SS, functional hold 1.1 ps

The router violation left is G4's M6 marker, on G4's grid. The endpoint
at +1.1 ps (``wd_in[144]``) is one that the round, with its floor then at
0 ps, did not take; with the floor at 4 ps it takes one buffer (+9.3 ps
before routing).

6 Run S23
=========

Run S23 was to be the release run of the three designs. ``make layouts
THREADS=8`` ran from a clean clone of commit a8cba36 with an empty build
folder; the clone was brought to commit 7bf454b, whose only change is the
hold round's ``eco_repair.tcl``, before any stage that reads that file
had started. ``srp`` and ``srp_eco`` ran at eight threads and the speed
grade beside them at six.

``srp`` and ``srp_eco``: every stage was built again, and the final
databases, netlists and GDS of both equal release run S22's byte for byte
(SHA-256 of ``7_final.odb``, ``7_final.v`` and ``7_final.gds``). The
sign-off command was then run on each, by hand with the commands of
``make signoff`` at four threads and ``--record``, beside the grade's
stages: ``srp`` ended with SIGNOFF PASS (29 checks passed, S20's figures),
and ``srp_eco`` with SIGNOFF OPEN (29 checks passed; equiv open on its
'tool:' rows, 428 registers and 20 macro inputs undecided, 2,590 s), as in
S22; ``runs/signoff.csv`` was written again unchanged. The project's own
checks of ``make signoff`` were not run on the two designs in S23.

The speed grade: synthesis gave the netlist of G4 (source paths in its
attributes aside), and the clock tree read as G4's (setup +2.7 ps, hold
+7.7 ps after repair). Its grid had the pin-edge keepout of section 5
over ``u_behavior.u_ram_high`` and ``u_context.g_segment[3]``.

.. code-block:: text

   Global route  setup -32.9 ps before repair, +16.4 ps after; hold +11.6 ps
   Routed        10 router violations (5 at u_context.g_segment[3]'s pin edge,
                 5 at u_context.u_state_ram0's), setup -19.1 ps, hold -9.2 ps (extracted)
   ECO repair    32 threshold swaps (setup +8.1 ps before routing), 127 hold buffers,
                 5 shift-mode hold buffers; 371 nets to route again

The ECO's routing then stopped on DRT-1231 at a read-data pin of
``u_context.g_segment[3]`` in each attempt, one pin a time:
``rd_out[12]``, ``[17]``, ``[20]``, ``[22]``, ``[24]``, ``[27]``,
``[29]``, ``[32]``, ``[39]`` and ``[42]`` in the stage's ten attempts,
and ``[100]`` in an eleventh, run by hand with the stage's commands. The
run was stopped there: the grade has no routed ECO result, no final
database and no sign-off in S23. G4's ECO routing, on the grid without
the keepout, had needed no restart and left one violation.

Trial X1 routed the same repaired database with all 256 read-data nets of
``u_context.g_segment[3]`` listed to be routed anew at once: the router
finished, with 9 violations left, so routing the whole bus is no cure
either (run S9 had left shorts that way on ``u_context.g_segment[1]``).

The settings after S23 (commit 8db458a) give up both the keepout and the
VDD gap straps over ``u_context.g_segment[3]``: the grid there is then
``srp``'s, on which S19 to S22 routed that macro's edge with no violation.
The grid-stage estimate read 21.8 mV at ``u_context.g_segment[3]`` without
them (section 2), above its 21.0 mV limit, against sign-off's 18.1 mV
worst on VDD in G4; sign-off's ir judges it. The ECO stage's routing now
restarts up to 30 times.

Run G6 started with these settings (commit 8db458a, six threads, empty
build folder) while this record was written; it was in the ECO's
threshold pass at the time, so only its figures up to there are given:

.. code-block:: text

   Grid          Feeders: 98 gap straps with 3025 V6 arrays and stacks, 7 feeder columns
                 estimate VDD 21.8 mV at u_context.g_segment[3], VSS 21.0 mV (west row ends)
   Clock tree    setup +2.7 ps, hold +7.7 ps after repair (as G4 and S23)
   Global route  setup -41.5 ps before repair, +5.0 ps after; hold +11.6 ps
   Routed        0 router violations; setup +1.0 ps, hold -9.4 ps (extracted)
   ECO repair    3 threshold swaps, 128 hold buffers, 5 shift-mode hold buffers;
                 261 nets to route again
   ECO routing   3 restarts for lost pin access (u_record.g_entry[1].stored_record[120] D,
                 g_way[3].u_way.word[29] SE, u_context.g_segment[3] rd_out[6]),
                 0 router violations left; setup +12.0 ps, hold -0.4 ps (extracted)
   Hold round    u_context.g_segment[1] wd_in[165] from -0.4 to +14.2 ps with 2 buffers
                 before routing; 3 nets routed again, 0 router violations left
   Extracted     setup +12.0 ps at SS, functional hold +5.7 ps at the worst corner

So the grid without the grade's gap straps over ``u_context.g_segment[3]``
routed that macro's edge with no violation, where G4 left one marker and
S23 five, and the hold round took the one hold miss of the ECO's routing
to +5.7 ps in the flow's extracted timing. The threshold pass, final
stage, views and sign-off of G6 are not recorded here.

7 What is open
==============

G6 has no final stage: its build folder is gone. The grade was built again from release 4.0's RTL in run S24 (run
record "Release 4.0"). There its hold passes (+4.7 ps at FF), routing
passes with no marker at ``u_context.g_segment[3]`` (the pending rows of
G4 are removed), and ``runs/signoff.csv`` holds its rows. Setup misses by
44.9 ps at SS on the ``in_valid`` path, and the drop reads 22.5 mV on VDD
and 21.9 mV on VSS against 21 mV. Run S25, with the grid reaching every
row end and the ECO of commit 5150cdf, read 19.3 and 17.4 mV, and setup
-27.3 ps into ``ce_in`` of ``u_context.g_segment[0]`` (run record
"Release 4.0", sections 10 and 11).
