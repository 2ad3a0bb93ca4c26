===============================
Simeulue-SRP integration notes
===============================

1 Block
=======

Simeulue-SRP (top module ``srp``) is the SRv6 segment-list processor of one
ingress pipeline, and the chip places one instance in each of its eight
pipelines. It is a hard block of 246.24 by 164.16 µm on the seven-metal
ASAP7 stack (M1 to M7), with its ports, registers and behaviour given in the
Simeulue-SRP interface specification and its structure in the Simeulue-SRP
design plan. The block uses M1 to M7 over its whole area, with the power
grid on M6 and M7, so the chip routes no wire across it.

Release 4.0 (section 12) is the block of this document, and the views in
``views/`` and ``views/srp_1120/`` come from its release run S27, a
``make signoff`` from a clean checkout with an empty build folder, which
ended with SIGNOFF PASS on both speed grades. The figures of sections 2 to
11 are those of release 1.4 (release run S20, at commit d353e31, RTL of
commit 3144274). They were not measured again on S27 except where section
5 or 12 gives S27's figure. Figures that name another run (S3, S4, S11,
S14 and the trials) come from earlier runs and are kept as the record of a
finding.

2 Clocks
========

The block has two clock pins, both fed by the chip's clock generator.
``axi_clk`` is ``clk`` divided by two, and every rising edge of ``axi_clk``
falls on a rising edge of ``clk``. The two clocks are timed as one
synchronous pair, and no crossing between them is asynchronous. The
following table gives the clocks of each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk``
     - 943 ps
     - 28 ps
     - 8 ps
   * - ``func``
     - ``axi_clk``
     - 1,886 ps
     - 57 ps
     - 8 ps
   * - ``shift``
     - ``clk``, ``axi_clk``
     - 10 ns, from the tester clock
     - 28 ps, 57 ps
     - 8 ps

The chip must deliver the rising edges of ``axi_clk`` to the block's pin
within 25 ps of those of ``clk``, at every corner. The block's constraints
add 25 ps of setup and hold uncertainty to every path between the two clocks
for that offset and for no more.

Inside the block the ``axi_clk`` tree is meant to reach its registers within
25 ps of the ``clk`` tree, and the port budgets count from the mean clock
arrival at the block's registers. The budgets therefore hold for chip
registers on the port paths that are clocked at that mean arrival, and any
other latency moves them by the difference. The following table gives
the mean register arrivals of the routed block, midway between early and
late, from the project's clock report (run S20).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean (ps)
     - ``axi_clk`` mean (ps)
     - Difference (ps)
     - Limit (ps)
   * - SS
     - 485.4
     - 490.0
     - +4.6
     - 25
   * - TT
     - 363.3
     - 367.9
     - +4.6
     - 25
   * - FF
     - 296.2
     - 296.6
     - +0.4
     - 25

The trees are built on placement parasitics with the M4 wire estimate, and
the ECO stage realigns the ``axi_clk`` root on extracted parasitics (in
S20 it changed no buffer, with the means 4.8 ps apart at SS). The timing
models give each tree's shortest and longest insertion delay, with the
block's derates, as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on the clock pins. The following table gives them for the rising edge
(``views/``, run S20).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` shortest (ps)
     - ``clk`` longest (ps)
     - ``axi_clk`` shortest (ps)
     - ``axi_clk`` longest (ps)
   * - SS
     - 357.6
     - 533.7
     - 426.5
     - 528.2
   * - TT
     - 268.8
     - 404.9
     - 322.5
     - 398.1
   * - FF
     - 216.1
     - 335.4
     - 261.7
     - 322.3

The models' range covers every clock pin that a tree reaches, with early and
late derates, whereas the first table gives the mean over the registers
alone, so the two tables differ.

3 Resets and start-up
=====================

Each domain has its own synchronous, active-low reset, and a reset of one
domain leaves the other running. The following table gives the chip's
obligations for the resets and the start-up, with the reason for each.

.. list-table::
   :header-rows: 1

   * - Subject
     - Obligation
     - Reason
   * - Core reset
     - ``rst_n`` is synchronous to ``clk``, active low, and asserted for at
       least two ``clk`` cycles
     - An ``axi_clk`` edge must fall inside every core reset, so that the
       AXI4-Lite slave sees it
   * - AXI reset
     - ``axi_rst_n`` is synchronous to ``axi_clk``, active low, and asserted
       for at least one ``axi_clk`` cycle
     - The slave's registers take it at an ``axi_clk`` edge
   * - Partners of the core reset
     - The parser, the recirculation arbiter and the rewrite stage are reset
       with ``rst_n``
     - A core reset loses every packet, result and request in flight. A
       surviving beat or descriptor would be taken as a new packet or run on
       a context that has been given to another packet
   * - Recirculation arbiter
     - Waiting descriptors are served ahead of new packets, and up to 64
       requests are held
     - Contexts are freed only by descriptors. Without that priority a
       saturated stream of long packets exhausts the 64 contexts
   * - Descriptors
     - Each request word from ``rc_data`` is returned once and unchanged, in
       ``in_data[511:448]`` with ``in_last`` = 1, and only for a request sent
       since the last core reset
     - The block checks each descriptor against the saved context state. A
       descriptor that fails is forwarded with code 5, and a copy that passes
       would be processed twice
   * - Parser
     - The number of beats of a packet matches its segment count: one beat
       for up to 2 segments, two for 3 to 6, three for 7 to 10. Reserved
       bits are 0
     - A packet whose beat count disagrees with its segment count gives an
       undefined result
   * - Scan enable
     - ``scan_en`` is 0 from power-up on in functional use
     - Every clock gate opens and every flop shifts while it is 1

At power-up the clocks run first. Both resets are then asserted, in either
order, for at least their shortest lengths, and released. No port accepts a
transfer while the logic behind it is in reset: ``in_ready`` is 0, and a
core-domain request that the slave takes while ``rst_n`` is asserted is held
in the slave, which is not in reset, and handed over after the reset
(interface specification, section 8.4). Software then brings the block up in
this order:

1. Fill every way with the table fill command, because after power-up the
   ways hold words with arbitrary check bits.
2. Write the way and behavior entries in use, and KEY_BITS where the key is
   not 64 bits.
3. Set CONTROL.ADMIT. ``in_ready`` stays 0 until then.

A core reset keeps the tables but sets KEY_BITS to 64 and clears CONTROL, so
after it software restores KEY_BITS and sets CONTROL.ADMIT again. The
interface specification (section 9) gives the effect of each reset.

4 Ports and budgets
===================

Each interface sits on one edge of the block, with its pins on the routing
layers of that edge. Budgets are the chip's external delays, referred to the
interface's clock and counted from the block's mean register arrival
(section 2). Every input is budgeted with a BUFx2_ASAP7_75t_L driver and
every output with a 4 fF load. The following table gives the interfaces.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Pin layers
     - Budget
   * - Parser stream
     - ``in_valid``, ``in_last``, ``in_data[511:0]`` in, ``in_ready`` out
     - ``clk``
     - west
     - M4, M6
     - 380 ps
   * - Rewrite result
     - ``rw_valid``, ``rw_data[255:0]`` out, ``rw_ready`` in
     - ``clk``
     - east
     - M4, M6
     - 380 ps
   * - Recirculation request
     - ``rc_valid``, ``rc_data[63:0]`` out, ``rc_ready`` in
     - ``clk``
     - east
     - M4, M6
     - 470 ps
   * - AXI4-Lite slave
     - ``s_axi_*``, 16-bit address, 32-bit data
     - ``axi_clk``
     - south, east half
     - M5
     - 1,040 ps
   * - Resets
     - ``rst_n``, ``axi_rst_n``
     - ``clk``, ``axi_clk``
     - north
     - M5
     - 470 ps, 1,040 ps
   * - Clocks
     - ``clk``, ``axi_clk``
     -
     - north
     - M5
     -
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - north
     - M5
     - 470 ps in ``func``, 3,000 ps in ``shift``

The functional interfaces keep their budgets in shift mode. The abstract
holds 515 pins on the west edge, 324 on the east, 114 on the south and 37 on
the north. VDD and VSS are pins on the coarse M7 straps over the logic. The
fine straps over the macros and along the core's west and east edges belong
to the same nets but are not pins.

5 Power
=======

The block is fed from package bumps on a 40 µm grid that starts 20 µm from
the die's lower-left corner, six columns by four rows. A bump is VDD where
its column and row numbers add up to an even number, and VSS elsewhere, so
each rail has 12 bumps. Each bump feeds the M7 straps of its rail under a
pad 20 µm wide, and those feed points (126 on VDD and 131 on VSS in run
S27) are the supply sources of the block's drop sign-off.

The block's static drop is held to 3% of the 0.7 V supply (21 mV) on each
rail, counted from ideal bumps with 8 mW for every SRAM macro. In the chip
hierarchy the drop of the package and of the chip's own grid up to the bumps
adds to the block's, and the chip must budget it from its own share. In run
S27 the block drops 18.9 mV (2.71%) on VDD, at the behaviour-table SRAM
``u_behavior.u_ram_high``, and 16.4 mV (2.35%) on VSS, at ``g_way[3]``.

The following table gives the power figures of run S20. All of them are
estimates, because the SRAM models are typical-only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Sustained workload, whole block
     - 150.0 mW
     - Sign-off, with each SRAM at the specification's 8 mW
   * - Sustained workload, standard cells at TT
     - 17.0 mW, of which the clock trees 4.2 mW
     - The project's power run of the bench's workload window
   * - Idle with the tables loaded, standard cells at TT
     - 1.38 mW (8.11% of the workload figure, limit 15%)
     - The project's power run of the bench's idle window
   * - SRAM macros, from their Liberty
     - 35.9 mW busy, 35.8 mW idle
     - The project's power run

6 Scan
======

Every flop is a scan flop. There are 16 chains, each in one clock domain:
15 in the ``clk`` domain with 6,794 flops (at most 453 in a chain) and one
in the ``axi_clk`` domain with 246. ``scan_en`` = 1 selects shift mode, in
which every clock gate is open and both clock pins run at 10 ns (100 MHz)
from the tester clock. The kit's scan flop has only an inverted output, so
the chains invert. The hand-off set carries the chain table
(``srp_scan_chains.tsv``: chain, domain, length, first and last flop and
wire length). The project's shift simulation passes through every chain on
the final netlist (run S20).

7 Hand-off set
==============

``make handoff`` builds the hand-off set from the final routed database of
the sign-off run into ``build/srp/handoff``, with a SHA256SUMS file. The
following table gives its files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``srp.gds``
     - Routed layout with the SRAM macros. The project's layer check finds
       no shape above M7
     - ``flow/scripts/gds.py``
   * - ``srp.lef``
     - Abstract on the seven-layer technology: size, pins on their edges and
       layers, obstructions on M1 to M7 over the whole block
     - ``flow/scripts/views.tcl``
   * - ``srp_SS.lib``, ``srp_TT.lib``, ``srp_FF.lib``
     - Timing model of each corner, from the functional constraints
       (section 8)
     - ``flow/scripts/timing_model.tcl``
   * - ``srp.v``, ``srp_pg.v``
     - Final netlist, without and with supplies
     - ``flow/scripts/final.tcl``
   * - ``srp_SS.spef``, ``srp_TT.spef``, ``srp_FF.spef``
     - Extracted parasitics of each corner. The kit has one extraction rule
       set, so the three files hold the same extraction
     - ``flow/scripts/final.tcl``
   * - ``srp_func.sdc``, ``srp_shift.sdc``
     - Constraints of each mode as applied to the routed block
     - ``flow/scripts/mode_constraints.tcl``
   * - ``srp_scan_chains.tsv``
     - Scan chains
     - ``flow/scripts/scan_stitch.tcl``

The constraints of each mode stand alone. The project's constraints
(``constraints/srp_func.sdc`` and ``constraints/srp_shift.sdc``) refer each
budget to the mean clock arrival through a script of the sign-off tool,
and the hand-off files have that reference resolved to a ``-reference_pin``
on one register's clock pin. They name only ports, clocks, library cells and
leaf pins, and source no file. ``make handoff`` reads each of them back on
the hand-off netlist and SPEF alone.

The abstract and the three timing models are also committed under
``views/`` and compared by the sign-off with the ones just built. After a
full run they are copied there by ``make views-update`` and committed again.

8 Timing model
==============

Each model is written from the routed netlist and its SPEF in an OpenROAD
session with only its own corner loaded, because with several corners loaded
the fast model takes the slow corner's clock-to-output. The constraints are
the functional ones without any driving cell, so that no arc counts a driver
that the chip times again. The models cover the functional mode only. In
shift mode the chip times the block flat, with ``srp.v``, the SPEF and
``srp_shift.sdc``.

The chip must use the models as follows:

- Read each corner's model in that corner alone.
- Give the ``srp`` cell a derate of 1.0. The arcs carry the block's own 5%
  early and late derates, and 10% on the SRAMs, which ``write_timing_model``
  would otherwise leave out. The model is written from SDF delays derated
  that way.
- Each output has two clock-to-output arcs: the latest path, and the
  earliest, marked ``sdf_cond : "earliest_path"``. A timer takes the later
  for setup and the earlier for hold. Both are measured against the load on
  the model's pin, which already holds the block's own output wire.
- Each input's setup and hold constraints include the budget driver
  (BUFx2_ASAP7_75t_L) into the block's routed input wire, less that driver's
  delay into the model's lumped pin, so that the chip's slack with that
  driver equals flat timing. With another driver the difference between its
  delay into the lumped and into the routed pin counts as well. It is
  largest on the longest input wires (``in_data[401]``, 32.7 fF in run S3).
- Every hold value carries a guard of 4 ps: later on the inputs, earlier on
  the outputs. The derated SDF gives each conditional arc of a cell the
  delay of its plain arc, and flat timing can take a faster conditional arc
  for hold.

The project's model check (``make check-views``, ``tests/views/run.sh``)
times a top that drives every input with the budget driver and loads every
output with 4 fF, at the port budgets, once with the abstract and model and
once with the block's netlist and SPEF flat, at SS and FF. The model may lie
at most 5 ps from flat timing at any port, and never above it for hold. The
following table gives how far the S20 models lie from flat timing, as model
slack less flat slack over all ports of each interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - Parser stream
     - -0.84 to 0.00
     - -4.18 to -3.98
     - 0.00 to +0.10
     - -4.04 to -3.99
   * - Rewrite result
     - 0.00
     - -4.01 to -4.00
     - 0.00
     - -4.01 to -4.00
   * - Recirculation request
     - 0.00
     - -4.01 to -4.00
     - 0.00 to +0.01
     - -4.01 to -4.00
   * - AXI4-Lite
     - 0.00 to +0.94
     - -4.01 to -1.22
     - 0.00 to +0.73
     - -4.01 to -2.10
   * - Resets
     - 0.00
     - -4.00 to -3.02
     - 0.00 to +0.06
     - -4.00 to -3.51
   * - Scan
     - 0.00
     - -4.00
     - 0.00
     - -4.00

Without the hold guard the model would lie above flat timing for hold at a
few ports, where a conditional arc of a cell is faster than its plain arc:
by up to 1.63 ps in S4 (``s_axi_bready`` at SS) and up to 2.97 ps in S3
(``s_axi_wvalid`` at SS).

The check uses the flow's extraction, whereas the sign-off extracts afresh.
A planted case (``tests/cases/views_planted_arc.sh``) slows the earliest
clock-to-output arc of ``rw_valid`` by 5% in a copy of the SS model, and the
check fails on it.

9 Seven-layer set-up
====================

The product's stack has no M8 and M9. The set-up script
(``flow/setup/derive_platform.tcl``) derives the seven-layer platform from
the installed ASAP7 platform of OpenROAD-flow-scripts by deleting only M8,
M9 and the vias V7, V8 and V9 that reach them. Nothing else changes, so the
kit's DRC and LVS decks apply as they are, M7 becomes the top routing layer,
and the grid shares M6 and M7 with signals. The script stops when an edit
removes other than the expected number of lines, so a different kit is never
half derived.

The set-up is rebuilt from a clean install in these steps:

1. Install OpenROAD-flow-scripts with its asap7 platform and set
   ``FLOW_HOME``.
2. From a clean checkout of the block's repository, run ``make setup``,
   which runs ``tclsh flow/setup/derive_platform.tcl
   $FLOW_HOME/platforms/asap7 build/platform/asap7_m7``. Its inputs are the
   installed platform folder and the script. It writes a copy of the
   platform with these files edited: the technology LEF
   (``lef/asap7_tech_1x_201209.lef``), the layer RC (``setRC.tcl``), the
   extraction rules (``rcx_patterns.rules``), the routing tracks
   (``openRoad/make_tracks.tcl``), the KLayout technology and layer
   properties (``KLayout/asap7.lyt``, ``KLayout/asap7.lyp``) and the layer
   lists (``openlane/config.tcl``).
3. Run ``make check-setup``. It runs ``tests/setup/check_rebuild.sh``, which
   derives the platform twice, from other folders and with another umask,
   and requires both builds and the flow's own copy to be equal file by
   file. It also requires every file outside the edited set to equal the
   kit's, the edited files only to lose lines, no line to name M8, M9, V7,
   V8 or V9 outside the kit's DRC deck, and OpenROAD to read M1 to M7 and Pad
   as the routing layers with no via above M7. A planted case
   (``tests/cases/setup_planted_layer.sh``) shows that the check fails on a
   derived LEF that keeps an upper layer.

The check passed in run S20.

The derived extraction rules lose their M8 and M9 sections. Sign-off
extracts with the kit's rules as installed, and on run S11's databases the
derived copy read 3.7% less signal wire capacitance than sign-off with the
routing stage's technology (no Pad) and 4.3% more with the platform's
(closure pass record, section 12, trial T11). Every extraction of the flow
(ECO, threshold pass, final stage) therefore reads the kit's rules
(``flow/scripts/extraction.tcl``). The derived copy is still written, and
only the idle-power check's fallback, which extracts when the final stage's
SPEF is missing, still reads it.

With the kit's rules, the technology that the database was read with still
decides how the capacitance splits among the nets: the routing stage's
copy without Pad read the threshold pass of run S14 at +6.9 ps, where the
same wires read with the platform's technology gave +1.8 ps, the final
stage's and sign-off's figure (closure pass record, section 17, trial
T16). Each ECO extraction therefore reads the stage's DEF with the
platform's technology in a session of its own
(``flow/scripts/extract_def.tcl``). The constraints are read again after
each SPEF, so that ``at_mean_arrival`` picks the port budgets' reference
register from the extracted clock tree, as sign-off does (section 19,
trial T19).

10 Pad layer and the detailed router
====================================

With M8, M9 and V9 gone, the kit's Pad layer is the next layer above M7, and
no cut layer lies between them. In the router's published source, track
assignment takes, for a route guide on a layer with right-way-only routing
such as M7, the default via of the next layer up, which it expects to be a
cut layer. Above M7 that layer is Pad, which has no via, and the installed
router stops with a segmentation fault as soon as one guide lies on M7. A guide below M7 never
reaches that code, so a design that stays off M7 routes cleanly on the
derived platform. The following table gives the smallest case that shows
the fault (run D4 of the run table).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Input
     - The kit's own small test design ``gcd`` after its clock tree, built
       by OpenROAD-flow-scripts on the derived platform, then globally
       routed on M2 to M7 with M2 to M5 derated by 0.65, which puts three
       guides on M7
   * - Message
     - ``Signal 11 received`` after ``[INFO DRT-0181] Start track
       assignment.``
   * - Stack frame
     - ``drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&,
       int&, int&)``, called from ``FlexTAWorker::assignIroute``
   * - Without the fault
     - The same design at the stock derating (no guide on M7), and the same
       derating with Pad left out of the technology (eight guides on M7), pass
       track assignment

The block's routing stage therefore routes on a run-time copy of the
technology without Pad (``route_tech.lef`` in the results folder). It writes
the clock-tree database as DEF without Pad's tracks and reads it with that
copy. A non-default rule that names Pad would also stop the DEF reader, and
the block's clock tree uses none. The ECO stage writes its database and DEF
before extraction, which reorders every wire and drops the router's patches,
and the final stage reads that DEF with the platform's own technology, so
the final database, the GDS and the views carry Pad as the platform does. No
wire of the block is on Pad.

The DEF round trip is held by a check of the project's own in ``make
signoff``, which compares every wire segment, patch, via and block pin of
each layer between the routed database, the final database and the GDS.
The final database and GDS of run D2, made from the routed database of
routing run R7, pass it with no shape lost, as do those of run S20.

11 Open items
=============

Release 1.4 is signed off: no sign-off check fails in run S20. The
following table gives the margins and weaknesses that the chip should know
of, with their figures from run S20 and the project's pending list. Those
of release 4.0 are in section 12.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run S20)
   * - Setup margin
     - Setup met by 5.2 ps at SS, from ``u_input.descriptor_list_pointer[0]``
       to the address of ``g_way[3]``'s SRAM; the ECO's routing costs
       about 10 ps, which the threshold pass takes back by threshold swaps
       (pending row ``eco_repair``)
   * - Hold margin
     - Hold met by 7.9 ps at FF and 10.3 ps at SS in both modes
   * - Port registers
     - 41.8 ps from the mean ``clk`` arrival at SS against 47.15 ps
       (``u_input.pass_tag[1]``)
   * - Static drop
     - 19.0 mV on VDD and 18.6 mV on VSS against 21 mV; the grid stage's
       estimate reads 20.6 mV on both rails
   * - Placement
     - 7,862 tracks of overflow at the trial global route of the placed
       design before repair, whose overflow repair stops with GRT-0229
       (pending row ``placed_overflow``); the routing stage's global route
       ends with none

12 Release 4.0
==============

Release 4.0 is the block built again from synthesis from one RTL in two
speed grades: ``srp`` at 943 ps for the chip's standard part and
``srp_1120`` at 893 ps for its faster part (run record "Release 4.0"). For
the chip:

- A pass whose deciding lookup misses while a way read a double-bit error
  leaves with result code 3 (Table error), as in release 2.0, and the ID
  register reads 0x5352_0304 with four ways (revision 3; interface
  specification, sections 6.4 and 8.2).
- A table write or fill whose last entry was written before a core reset
  took its reply is answered OKAY, and its entries stand. Every other
  table access that a core reset cancels is answered SLVERR, and TABLE_CMD
  reads 0 after a core reset until a command is performed after it
  (interface specification, sections 8.1, 8.2 and 8.4). Software that
  restores tables after a core reset can trust an SLVERR to mean that the
  entry, or for a fill entry 255, holds its old word.
- Ports, pin names, sides, layers and order, outline, macro places and
  bump grid are those of release 1.4. Both abstracts, ``views/srp.lef`` and
  ``views/srp_1120/srp.lef``, equal each other, and release 1.4's but for
  five M7 supply pin shapes (three of VDD, two of VSS): the coarse straps
  along the core's west and east edges and beside ``g_way[2]`` and the
  behavior table, which the fine columns of the grid now replace. The cell
  and pin names are the same in both grades, so their views must not be
  loaded together.
- ``srp_1120`` runs ``clk`` at 893 ps and ``axi_clk`` at 1,786 ps, with
  external delays of 360 ps on the parser stream and the rewrite result,
  446 ps on the recirculation request, ``rst_n`` and the functional
  ``scan_*`` ports, and 985 ps on the AXI4-Lite slave and ``axi_rst_n``
  (interface specification, section 2). Its drop is judged with 8.5 mW for
  each SRAM macro.
- The timing models in ``views/`` and ``views/srp_1120/`` come from run
  S27's final databases, and the own check of the models against flat
  timing passed on both at SS and FF. The mean register arrivals at SS are
  501.4 ps for ``clk`` and 499.4 ps for ``axi_clk`` on ``srp``, and 479.6
  and 482.7 ps on ``srp_1120``.
- Both grades pass sign-off on S27's databases: ``srp`` with setup
  +5.8 ps at SS, hold +7.5 ps at FF and a drop of 18.9 mV on VDD and
  16.4 mV on VSS; ``srp_1120`` with +1.5 ps, +5.8 ps, 19.3 mV and 17.4 mV
  (run record "Release 4.0", section 15).
