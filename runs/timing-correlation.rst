=================================
Timing correlation and global route
=================================

Clock tree run C7 read setup +2.1 ps and hold +5.7 ps on placement
parasitics. The same database routed (R7) read -500.9 ps setup and
-107.4 ps hold on extracted parasitics, and sign-off run S3 -521.9 ps on
1,877 endpoints. This record finds where the 520 ps come from and gives the
runs that removed most of them.

1 Estimated against extracted wires
===================================

``flow/scripts/timing_correlation.tcl`` takes the 20 worst setup endpoints
at SS on the routed database of S3 (``6_eco.odb``) with sign-off's SS
parasitics, and times the same paths again on the placement estimate. It
writes one row a net with the wire delay from driver to load and the
driver's load. The table below gives the path sums. Slack is from the
flow's own timing with the constraints' 5% derate, which read -513.4 ps
where sign-off read -521.9 ps.

.. list-table::
   :header-rows: 1

   * - Rank
     - Endpoint
     - Slack, estimate (ps)
     - Slack, extracted (ps)
     - Wire delay, estimate (ps)
     - Wire delay, extracted (ps)
   * - 1
     - ``u_context.g_segment[0].u_ram.u_macro/ce_in``
     - +15.7
     - -513.4
     - 107.2
     - 539.7
   * - 2
     - ``u_context.g_segment[1].u_ram.u_macro/ce_in``
     - +60.4
     - -365.3
     - 98.3
     - 434.5
   * - 5
     - ``u_context.g_segment[1].u_ram.u_macro/wd_in[232]``
     - +190.4
     - -242.6
     - 57.3
     - 391.1
   * - 6
     - ``u_rw_queue.g_head[1].held[156]/D``
     - +62.0
     - -228.2
     - 120.8
     - 330.2
   * - 8
     - ``g_way[1].u_way.u_ram.u_macro/addr_in[5]``
     - +51.1
     - -227.4
     - 91.8
     - 276.1
   * - 11
     - ``u_rc_queue.g_head[1].held[24]/D``
     - +88.4
     - -211.3
     - 115.4
     - 322.5
   * - 20
     - ``u_rw_queue.g_head[1].held[148]/D``
     - +39.6
     - -184.0
     - 172.3
     - 335.4

On all 20 paths the difference in slack is the difference in wire delay
within a few picoseconds. Cell delays agree. Seven nets carry most of it.
The next table gives them with their half-perimeter and routed lengths,
taken from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Load, estimate (fF)
     - Load, extracted (fF)
     - Wire delay, estimate (ps)
     - Wire delay, extracted (ps)
     - Half-perimeter (um)
     - Routed (um)
   * - ``net8599`` (``wire8600``)
     - 29.4
     - 74.1
     - 43.2
     - 377.3
     - 156.4
     - 414.7
   * - ``net13371`` (``place13372``)
     - 30.5
     - 62.2
     - 65.0
     - 223.4
     - 169.6
     - 345.6
   * - ``net13357`` (``place13358``)
     - 26.6
     - 57.1
     - 52.2
     - 209.1
     - 147.4
     - 345.4
   * - ``net13341`` (``place13342``)
     - 26.9
     - 55.0
     - 53.6
     - 166.8
     - 148.6
     - 309.1
   * - ``net13166`` (``place13167``)
     - 16.4
     - 45.7
     - 21.6
     - 152.4
     - 88.4
     - 266.7
   * - ``net13865`` (``place13866``)
     - 18.8
     - 46.7
     - 27.3
     - 150.1
     - 95.9
     - 265.9
   * - ``g_way[1].u_way.address[5]``
     - 9.9
     - 38.3
     - 9.3
     - 143.2
     - 53.9
     - 224.6

Each of these nets is routed two to four times its half-perimeter. The
worst, ``net8599``, carries ``in_data[488]`` from a buffer at (50, 77) um
in the west band to buffers east of both context-segment pairs. Its route
runs west to the die edge, down the edge on M2 and M3 to y = 0.5 um, east
under the south pair and up the pair's east channel, and a second branch
climbs M7 to the north pair. The extracted load per routed micron is
0.179 fF, against 0.173 fF in the estimate.

The wire RC is not the cause. The routed layer mix of R7 (M2 140.9, M3
180.2, M4 150.6, M5 92.7, M6 48.6, M7 32.9 mm) weighted with the
platform's layer values gives 29.2 ohm/um and 0.173 fF/um, against the
``set_wire_rc`` values of 32.3 ohm/um and 0.173 fF/um. The estimate is off
by length alone, because it sees a Steiner tree and no detour.

The routing stage's own timing on global-route parasitics, before detailed
routing, read -566.0 ps in R7. Global routing therefore already made the
detours, and detailed routing only followed it. No stage buffered
``net8599``: at placement its estimated 170 um and 43 ps needed no
buffer, and no repair ran between global routing and sign-off.

2 Why global routing detours
============================

Over the way row, M2 and M4 are blocked by the macros, so M6 is the only
horizontal layer between the west band and the east edge over 72 um of the
core's height. The grid put 0.544 um M6 straps of both rails on every
third macro supply stripe over every macro, which took about 47% of M6
there, on top of the spacing that each strap keeps clear. The buses from
the decision and context logic in the west to the result queues in the
east, and the parser bits to the east channels of the context-segment
pairs, then found too few tracks and went round the row through the north
and south bands.

3 Runs
======

Runs G1 to G3 start from the clock tree database of S3 (C7) and run the
routing stage's global route at eight or six threads, with the settings of
commit 61df0d5 (signals on M2 to M7, derating 0.15, 20 rounds). G2 and G3
first remove the 528 M6 straps of 0.544 um over the ten large macros from
the database; the context-state macros keep theirs.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Overflow
     - Wire length (um)
     - Global route (min)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - G1
     - as in S3
     - 44
     - 729,987
     - 7.0
     - -566.0
     - -120.2
     - -96.2
   * - G2
     - no M6 over large macros
     - 0
     - 669,586
     - 1.4
     - -92.7
     - -22.8
     - -33.5

The early drop estimate of the grid stage moved by +0.9 mV on VDD and
+0.5 mV on VSS without those straps, since the large macros draw their
current from the fine M7 straps through the macro grid's stacks.

G1 went on to repair on global-route parasitics. ``repair_design``
inserted 149 buffers in two minutes and took setup to -348.3 ps. The
legalization that followed moved cells enough to change 11,578 nets, and
the incremental global route of those nets had not finished after 25
minutes, when it was stopped. That is the stall of routing run R1: on the
congested grid, every round of incremental routing reroutes thousands of
nets through the same overflow. A first legalization also stopped with
DPL-0036 on 13 long-wire buffers that ``repair_design`` had put over the
macros, beyond the default displacement; the routing stage now allows
50 um by 40 um.

G3 repeats G2 with the repair of the routing stage: ``repair_design``,
incremental route, ``repair_timing`` for setup with a 10 ps margin and for
hold with a 15 ps margin, and an incremental route again. On the free
grid each incremental route took under a minute.

.. list-table::
   :header-rows: 1

   * - Step of G3
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - global route
     - -92.7
     - -22.8
     - -33.5
   * - ``repair_design``, incremental route
     - -106.0
     - -28.2
     - -26.5
   * - ``repair_timing -setup``
     - +10.0
     - 0
     - -26.5

Hold repair with a 15 ps margin then stalled. From its 170th iteration it
reported the same worst endpoint and slack on every line
(``u_context.g_segment[3].u_ram.u_macro/wd_in[112]``, -2.1 ps against its
margin) while it kept adding buffers, and it was stopped after 15 minutes.
The path there met hold by 9.7 ps at FF and setup by 252.7 ps at SS: one
buffer would have served it. A 12 ps margin stalled on the same pin. With
``-allow_setup_violations`` the repair ended in five minutes at hold
+12.0 ps and setup -57.6 ps, and a setup repair with a 5 ps margin then
gave setup +6.5 ps and hold +1.8 ps in 11 seconds. The incremental route
after it, legalized with a displacement limit of 2,000 um, left setup at
-112.8 ps on a few paths (TNS -0.9 ns).

4 Run with the fix
==================

Run S4 (commit of this record) is the first full pass with the grid
without M6 straps over the large macros and with the repair at global
route, hold margin 12 ps. On its own clock tree database the hold repair
did not stall: it inserted 53 buffers.

.. list-table::
   :header-rows: 1

   * - Step of S4's routing stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - global route
     - -64.3
     - -26.9
     - 0
   * - after repair and incremental routes
     - +2.8
     - +11.5
     - 0

5 Fix
=====

The grid no longer puts M6 straps over the large macros
(``flow/scripts/pdn.tcl``), and the routing stage repairs on global-route
parasitics before detailed routing, which it starts only when setup and
hold there are within 20 ps of closure (``flow/scripts/route.tcl``). The
stall of hold repair is a weakness of the repair command that S4 did not
meet. It stays listed, since a later netlist can meet it again.
