==========================
Simeulue-SRP design plan
==========================

1 Design
========

Simeulue-SRP (top module ``srp``) is the SRv6 segment-list processor of one
ingress pipeline, and the chip holds one instance in each of its eight
pipelines. It is built as one flat level in ASAP7 on a seven-metal stack (M1
to M7) at 1.06 GHz (943 ps), with about 50,000 cells and ``NUM_WAYS`` + 8
SRAM macros, which is 12 at the planned four lookup ways. Its ports,
registers and behaviour are fixed by the Simeulue-SRP interface
specification. This plan gives the structure, clocking, floorplan and power
grid that implement them, and the Simeulue-SRP design review keeps the faults
found in the plan with their fixes.

Data moves from west to east. The parser stream enters at the west edge into
the input register and the admission logic. A new packet brings its first two
segments in the first beat, and a descriptor takes its next two segments from
the context store, which stands at the west edge so that beats 2 and 3 are
written into it straight from ``in_data``. The segment keys are masked and
hashed into the way addresses. The ways stand in one row in the centre, and
the SEC-DED decoders and comparators in the channels between them produce the
hit. The hit index reads the behavior table east of the way row, and the
decision unit writes each result into the rewrite queue or the recirculation
queue, whose output registers sit at the east edge. The AXI4-Lite slave and
the registers lie above the south edge, and table accesses enter the pipeline
in slots that no pass uses.

Every figure in this plan is either a target from the specification's
limits, a budget derived from them, or an estimate of the plan. Estimates are
marked as such. No run has measured any figure yet, and the budgets table in
section 11 names the run that will measure each one.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clock inputs from the chip's clock generator. ``axi_clk``
is ``clk`` divided by two, and each rising edge of ``axi_clk`` coincides with
a rising edge of ``clk``. The two clocks are timed as one synchronous pair,
and no path between them is asynchronous. The following table gives the
clocks of each mode.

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
     - ``clk``
     - 10 ns, from the tester clock
     - 28 ps
     - 8 ps
   * - ``shift``
     - ``axi_clk``
     - 10 ns, from the same tester clock
     - 57 ps
     - 8 ps

Because every ``axi_clk`` edge is also a ``clk`` edge, a path between the two
clocks has one ``clk`` period at most. The chip delivers the rising edges of
``axi_clk`` to the block's pin within 25 ps of those of ``clk``, at every
corner, and the constraints add 25 ps of setup and hold uncertainty to every
path between the two clocks to cover that offset. Inside the block the
``axi_clk`` tree is built to the insertion delay of the ``clk`` tree within
25 ps. The ``axi_clk`` domain holds a few hundred flops (estimate), so its
tree is short by nature and needs delay at its root to reach that balance.
The timing model states both insertion delays so that the chip can balance
the two pins.

2.2 Resets
----------

Each domain has its own synchronous, active-low reset, and every flop that
has a reset uses the one of its domain. There is no asynchronous reset. The
following table gives the rules of each reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Shortest assertion
     - Clears
     - Keeps
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles
     - Pass pipeline, output queues, free list, CONTROL, KEY_BITS (to 64),
       counters, table engine
     - SRAM contents
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1 ``axi_clk`` cycle
     - AXI4-Lite slave, DATA0 to DATA3, STATUS.CORE_RESET_SEEN
     - Core domain and its traffic, a request already handed over

A reset of one domain leaves the other running, and the interface
specification (sections 8.4 and 9) gives the outcome at the boundary. The two
``clk`` cycles of ``rst_n`` make sure that an ``axi_clk`` edge falls inside
every core reset, so the slave always sees it. Every clock gate's enable
includes its domain's reset, so every gated flop is clocked while its reset
is asserted. In the core domain ``rst_n`` is registered at the pin, and the
core's reset and the gate enables are taken from that register and a second
one behind it. ``rst_n`` itself arrives too late in the cycle for a gate near
the clock root (the first clock tree run missed these enables by up to 336 ps
at SS), and as a port into every core register it made each of them a port
register and missed setup into the AXI4-Lite slave (clock tree run C2). The
core therefore enters reset one cycle after ``rst_n`` falls and stays in
reset for two cycles after ``rst_n`` rises, and its port handshakes are
masked by the same registers from the first reset edge on. No port accepts a transfer while the logic behind it is in
reset. ``in_ready`` is 0 while the core is in reset and until software sets
CONTROL.ADMIT, and the slave holds a core-domain request until the core reset
has ended.

2.3 Shift mode
--------------

Mode ``shift`` is selected by ``scan_en`` = 1. Every flop is a scan flop, and
every clock gate is opened through its test-enable pin. Both clock ports run
at 10 ns from the tester clock with the uncertainties of section 2.1. In mode
``func`` the constraints hold ``scan_en`` at 0.

3 Pass pipeline
===============

3.1 Edge schedule
-----------------

A pass is started by the first beat of a new packet or by a descriptor, and
edge E1 is the ``clk`` edge that accepts it. The following table gives the
nominal schedule.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E1
     - The input register captures the beat. For a descriptor, the one
       context-segment macro named by its list pointer and both context-state
       macros capture the context number straight from ``in_data``
   * - E2
     - The way macros capture the address of slot A. The key is masked and
       hashed in the cycle before, from the input register or from the output of the
       context-segment macro
   * - E3
     - The corrected word of every way is registered
   * - E4
     - Compare and hit are registered, and the behavior table captures the
       hit index
   * - E5
     - The behavior of lookup A is registered, and continuation is decided
   * - E7
     - The way macros capture the address of slot B
   * - E8
     - The corrected words of lookup B are registered
   * - E9
     - Compare and hit of lookup B are registered, and the behavior table
       captures its index
   * - E10
     - The behavior of lookup B is registered
   * - E11
     - The decision register writes the output queue, and ``rw_valid`` or
       ``rc_valid`` rises

The latency of the interface specification (section 6.6) is therefore 10
cycles, or 11 when slot B has moved. A pass that does not continue after
lookup A leaves slot B empty and still decides at E11, which keeps the
results in pass order. The context-state macros are read at E1 only to check
the descriptor and to supply its saved fields, so they are not on the path to
slot A.

3.2 Slots
---------

Each way macro and the behavior table are single-port. A pass owns two way
slots, slot A at E2 and slot B at E7, and the behavior table is read two
cycles after each way slot. When slot A of a later pass falls on slot B of an
earlier one, slot A is served and slot B moves one cycle later.

Five cycles is the smallest offset between the slots that serves every steady
stream without a collision. Lookup B is issued only once the behavior of
lookup A is registered at E5, so slot B cannot come before E6 and the offset
is at least four. An even offset collides with a steady pass every two
cycles, and an offset divisible by three collides with a steady pass every
three cycles. Five is the first value that passes all three tests.

The moved slot is never taken. Let pass i be accepted at edge t(i), so that
its slot A is t(i) + 1 and its slot B is t(i) + 6. Admission keeps
acceptances at least two cycles apart (interface specification, section
3.5), and two passes never share a slot A or a slot B because their
acceptance edges differ. Slot A of pass j falls on slot B of pass i only when
t(j) = t(i) + 5, which mixed gaps of two and three cycles, or one gap of
five, produce. Slot B of pass i then moves to t(i) + 7, and no other slot can
be there:

- A slot A at t(i) + 7 needs an acceptance at t(i) + 6, one cycle after t(j).
- A nominal slot B there needs an acceptance at t(i) + 1, one cycle after
  t(i).
- A moved slot B there belongs to a pass accepted at t(i), which is pass i
  itself.

A pass is therefore delayed at most once, by one cycle, and the
behavior-table reads, which follow the way slots by two cycles, never collide
either. The later pass decides at t(i) + 15, after the moved pass, so results
stay in order.

Table accesses take way and behavior-table slots that no pass uses. A full
stream of one-beat passes that all continue uses every way slot, so after a
table access has waited 16 cycles, admission starts each new pass one cycle
later than it could until the access has had its slot (interface
specification, section 3.5). The delayed pass leaves its slot A free.

3.3 Output queues
-----------------

The rewrite result and the recirculation request each have a queue of eight
entries, so that neither output blocks the other. A pass decides 10 or 11
cycles after its acceptance and passes are accepted at least two cycles
apart, so at most six passes are in flight. ``in_ready`` is a register next
to the west pins. It is cleared when, for either queue, the occupancy plus
the passes in flight plus the pass that may be accepted would exceed eight.
Decisions are at least two cycles apart, so with both outputs ready a queue
holds at most one result, and 1 + 6 + 1 = 8 does not throttle a full stream.

The front of each queue is two output registers that take turns at the
port, with six entries behind them. A read flips the select register and
clears one valid bit, and the empty register is refilled at the next edge,
so ``rw_ready`` and ``rc_ready`` reach a few registers and no data enable.
With one output register, ``rw_ready`` fanned out to the load enables of all
256 result bits and missed setup by 53 ps at SS (clock tree run C2).

4 Memories
==========

Every macro is used through a wrapper module with one instance per macro.
The following table gives the memories at four ways, with sizes from the
kit's LEF files.

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Words x bits
     - Size (µm)
     - Access
   * - Lookup ways
     - fakeram_256x128
     - ``NUM_WAYS``
     - 256 x 128
     - 16.72 x 84.0
     - Slot A and slot B reads. Table writes in empty slots
   * - Behavior and adjacency table
     - fakeram_256x64
     - 2
     - 256 x 64, side by side as one 128-bit entry
     - 16.72 x 42.0
     - One read two cycles after each way slot. Table writes in empty slots
   * - Context segments
     - fakeram7_64x256
     - 4
     - 64 x 256
     - 33.25 x 46.8
     - Macro j holds segments 2j + 3 and 2j + 4 of each context. Written with
       beats 2 and 3, read once by each descriptor
   * - Context state
     - fakeram7_64x28
     - 2
     - 64 x 28, side by side as one 56-bit entry
     - 14.63 x 6.0
     - One read by each descriptor, one write by each recirculating pass

The way entries and behavior entries are laid out as in the interface
specification (section 7). The macros read 218 ps after the clock edge and
have a setup and a hold time of 50 ps on every input. Their only timing view
is typical, so their timing carries a 10% derate. fakeram7_64x256 and
fakeram7_64x28 ship no simulation model, so the project writes models for all
four macro types with the kit's pin names.

5 Contexts and recirculation
============================

The context store holds 64 contexts of eight segments (segments 3 to 10). A
new packet of more than one beat takes a free context from the free list at
its first beat. Beat 2 is written into macros 0 and 1 and beat 3 into macros
2 and 3, at the row of the context, at the edge that accepts the beat. A
recirculating pass writes the context state and sends its request word on
``rc_data``. When the descriptor returns, its list pointer L selects macro
(L - 3) / 2, which holds segments L and L + 1, and its context number
addresses the row.

The context state is 56 bits, which fill the two 28-bit macros exactly: list
pointer, N and pass count (4 bits each), handle bits [13:0], the two error
flags, and the behavior code (4 bits), egress port (8 bits) and adjacency
(16 bits) of the most recent hit. The decision's writes are registered on
their way west. A one-entry write buffer with a bypass serves a write and a
descriptor read of the same context in one cycle, so the read returns the new
state.

The input never waits for a context, because the descriptors that free
contexts arrive on the same input. A context is freed only by the forward of
a pass that owns it, and a rejected descriptor changes no context (interface
specification, sections 6.2 and 6.5). The recirculation arbiter outside the
block serves waiting descriptors ahead of new packets and holds 64 requests,
so that a saturated stream of ten-segment packets does not exhaust the
contexts. When they still run out, the packet is forwarded with code 4 and
counted.

6 Programming
=============

The AXI4-Lite slave runs on ``axi_clk`` and serves one transaction at a time.
ID, STATUS and the staging registers DATA0 to DATA3 are in its own domain.
CONTROL, KEY_BITS, the table command, CONTEXTS_USED and the counters are in
the core domain. A request to a core-domain register is copied into the core
domain with the staging entry when it is handed over (command, entry and a
busy flag), so an AXI reset does not disturb an access in progress. The
core's table engine performs reads, writes and fills in empty slots (section
3.2) and acknowledges each access, and the slave then responds. The register
map and the hand-over rules are given in the interface specification
(sections 8.2 to 8.4).

7 Floorplan
===========

7.1 Core size
-------------

The core is a rectangle of width to height 3:2 whose starting utilization
(standard cells and macros over the core area) is 48%. The following table
gives the macro area at four ways, from the kit's LEF files.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Area (µm²)
     - Count
     - Total (µm²)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 4
     - 5,617.9
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - 2
     - 1,404.5
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 4
     - 6,224.4
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 87.8
     - 2
     - 175.6
   * - All macros
     -
     -
     - 12
     - 13,422.4

The standard-cell area is taken as about 7,000 µm² (estimate until trial
synthesis). The core then needs (13,422 + 7,000) / 0.48 = 42,547 µm², and a
3:2 rectangle of that area measures 252.6 by 168.4 µm. The plan uses a core
of about 252 by 168 µm (42,336 µm², 48.2%), in which the macros take 31.7%
and the cells 16.5% (estimate). The floorplan script derives the core again
from the synthesized netlist and rounds it to whole rows and sites. The area
left over holds the scan flops, the clock tree, hold buffers and timing
repair. The floorplan is derived for four ways, and another way count needs
the core derived again. Trial synthesis at four ways gave 4,179 µm² of cells,
so the floorplan script chose a die of 243 by 162 µm with 48.1% utilization;
placement repair, scan and the clock tree raised it to 50.5% (clock tree run
C2).

7.2 Macro placement
-------------------

Every macro has its signal pins on M4 along its west edge in R0, with the
read data at the lower end of that edge. Macros are therefore placed only in
R0, MY, MX and R180, which keep the pin edge vertical. Each pin edge gets a
halo of about 12 µm for fan-out and for the hold buffers that the 50 ps hold
time of the macro inputs needs. A macro stands flush with the core edge or at
least 14 µm from it, so that no short row is left without taps. The macros
are placed as follows:

- The context-segment macros stand as two side-by-side pairs at the
  north-west and south-west corners. Stacked two at each corner they would
  need more than the 168 µm core height. In each pair the western macro faces
  the west edge across a gap of at least 14 µm and the eastern macro faces
  east. The north pair stands in R0 and MY and the south pair in MX and
  R180, so that the read data of all four lies toward the centre band, where
  the input registers and hashes sit.
- The context-state macros sit in the band between the context-segment
  pairs, apart from each other, each halfway between a VDD bump and the VSS
  bump above or below it, because the M7 straps that carry its current to
  the bumps run north and south.
- The ways stand in one row in the centre, because two 84 µm ways cannot be
  stacked in a 168 µm core with a channel between them. They face each other
  in pairs across two channels, which hold the SEC-DED and compare logic of
  each pair.
- The behavior-table macros stand next to the east end of the way row. The
  decision unit and the two output queues lie between them and the east
  pins.
- West-to-east buses run in the bands north and south of the way row,
  because over the ways M6 is the only horizontal signal layer.

The following table gives the horizontal budget across the core at the
height of the way row (estimate, with channels of 24 µm).

.. list-table::
   :header-rows: 1

   * - Item
     - Width (µm)
   * - West gap and context-segment pair
     - 14 + 2 x 33.25 = 80.5
   * - Halo of the eastern context-segment macro
     - 12
   * - Four ways and two channels
     - 4 x 16.72 + 2 x 24 = 114.9
   * - Behavior-table column and its halo
     - 16.72 + 12 = 28.7
   * - Left for the decision unit and the queues
     - 252 - 236.1 = 15.9

The strip left at the east end of the way row is narrow, so the decision unit
and the queues also spread into the bands north and south of the
behavior-table macros. The trial placement and global route of the designed
floorplan will confirm or revise this budget.

7.3 Pins
--------

Pins are placed by interface, on the edge nearest the logic they serve. The
following table gives the pin sides.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
   * - Parser stream
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_last``
     - 515
     - West, over the whole edge
     - M4 and M6
   * - Rewrite result
     - ``rw_valid``, ``rw_ready``, ``rw_data``
     - 258
     - East
     - M4 and M6
   * - Recirculation request
     - ``rc_valid``, ``rc_ready``, ``rc_data``
     - 66
     - East
     - M4 and M6
   * - AXI4-Lite slave
     - ``s_axi_*``
     - 114
     - South, east half
     - M5
   * - Clocks, resets and scan
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 37
     - North
     - M5

On the west edge 515 pins share 168 µm, one every 0.33 µm on average, against
track pitches of 0.048 µm on M4 and 0.064 µm on M6.

8 Power grid
============

Signals route on M2 to M7. The grid has straps on M6 (horizontal) and M7
(vertical) only, over the M1 rails of the rows, with via stacks down to the
rails and to the M4 supply pins of the macros. It is fed from package bumps
on a 40 µm pitch with VDD and VSS alternating, so a point of the core can lie
up to about 40 µm from the nearest bump of a rail. The bump positions are
fixed with the floorplan and given to sign-off as the supply sources.

Static drop must stay within 3% of the 0.7 V supply, 21 mV on each rail. Each
macro is taken at 8 mW, which is 11.4 mA, and the twelve draw 137 mA. The
cells draw about 40 mA (estimate until the workload power run). M6 and M7
have 0.38 to 0.40 Ω per square.

A mesh of straps of width w at a pitch p for each rail acts as a sheet of
R = Rs x p / w. A load I drawn from a spot of radius a at a distance d from
its bump drops about (I x R / π) x ln(d / a). The context-state macros are
the hardest load, because each draws its 8 mW from 88 µm². The following
table applies the model to one of them (estimate, a = 2 to 3 µm).

.. list-table::
   :header-rows: 1

   * - Pitch for each rail
     - Sheet R (Ω/sq)
     - Share of M6 and M7
     - Drop, bump 28 to 40 µm away
     - Drop, bump within 10 µm
   * - 10 µm, 0.544 µm straps
     - 7.0 to 7.4
     - 11%
     - 57 to 80 mV
     - about 31 mV
   * - 2.2 µm, 0.544 µm straps
     - 1.5 to 1.6
     - 49%
     - 13 to 18 mV
     - about 7 mV

A uniform grid with a strap of each rail every 10 µm fails by a wide margin
at one macro alone, before its neighbours and the cells add their share. A
strap every 2.2 µm keeps one macro within the limit, but over the whole core
it would take half of M6 and M7, which the west-to-east buses need. The grid
is therefore not uniform:

- Over each macro and 5 µm on either side of it, 0.544 µm M7 straps at
  about 2.2 µm for each rail. A rail takes a stack only where a strap lies
  wholly over it, and the rows stop up to 2.05 µm from a macro, so 5 µm
  leaves at least one strap of each rail over the rows at every row end
  beside a macro. The core's west and east edges take the same straps
  for 5 µm. M6 straps of their own go over the two context-state macros,
  and one rail's 0.288 µm straps on every third stripe over each
  context-segment pair. Over the way row M6 is the only horizontal signal
  layer, and straps there sent the west-to-east buses round the row
  (timing correlation record), so the way row has none.
- Over logic, 0.544 µm straps at about 10 µm for each rail. The cells' 40 mA
  spread over the core put about 3 mA on each VDD bump, which drops about
  8 mV on that grid (estimate). A 20 µm pitch would drop about 16 mV.
- Each context-state macro stands 20 µm from a VDD bump and 20 µm from a
  VSS bump of the same column. Over it and along its column to both pads,
  the gaps between the fine M7 straps carry 0.416 µm straps, and the stacks
  into its stripes are bar vias of the kit's wide power rules.
- A way-row macro without a pad of one rail over it (g_way[2] for VDD,
  u_behavior.u_ram_low for VSS) takes gap straps of that rail in every
  other gap, through the rows above and below it to the nearest pad rows
  (Power grid run record, section 9).

The early drop estimate at the floorplan and the sign-off drop check replace
these figures once they have run.

9 Clock tree, scan and clock gating
===================================

Clock gates are instances of a wrapper around the kit's integrated clock gate
(ICGx1_ASAP7_75t_L), one for each pipeline stage and register group, below a
gate for each region that stops when the region is idle. Each gate's enable
includes its domain's reset (in the core domain its registered copy), and its test enable is ``scan_en``. At least 90%
of flops sit behind a gate. Gates at the leaves alone would leave the tree
itself toggling when idle, so the region gates stand near the root. A gate
is clocked up to 300 ps ahead of the registers below it, so no gate enable
depends on an input port: the input stage opens its gates on its own
registers, ``in_ready`` rises one cycle after ``in_valid`` when the input
has been idle, and the output queues clock their registers whenever they
hold an entry rather than on ``rw_ready`` or ``rc_ready``. Idle
standard-cell power, with the tables loaded and no traffic, must stay within
15% of the sustained-workload figure.

Each clock has its own tree. The macros' clock pins are left off while the
trees are built, on a branch of their own: a buffer next to each clock pin,
a buffer for each group of neighbouring SRAMs and a root between the groups.
The branch is joined to ``clk`` afterwards, and each SRAM is lengthened on its
own to 35 ps ahead of the mean register arrival. With one root driving all
twelve pins across the die, the SRAM arrivals spread over 190 ps (clock tree
run C2), and the context-segment SRAMs, clocked late, missed setup into the
way SRAMs. The SRAM inputs hold for 50 ps against about 20 ps for a flop, so
the lead saves most of their hold buffers, at the cost of the same 35 ps on
the setup paths into the SRAMs. The
``axi_clk`` tree is built to the insertion delay of the ``clk`` tree within
25 ps, and a project script reports both insertion delays and their
difference. The registers on port paths stand next to their edge and are
clocked close to the mean arrival of the tree, from which the port budgets
count.

Every flop is a scan flop of the kit (SDFH), whose inverted output makes the
chains invert. There are 16 chains, each in one clock domain, stitched by a
project script after placement. A chain runs through whole clock-gate
groups, in placement order inside each group, so that most shift paths stay
inside one clock subtree and need no hold buffer. The chains are shared
between the domains in proportion to their flops, so the ``axi_clk`` domain
takes one chain and the ``clk`` domain fifteen (estimate from the flop
counts).

10 Flow
=======

A set-up script derives the seven-layer platform from the installed ASAP7
platform, outside the repository, by deleting only M8, M9, V7 and V8 (and
V9, the via from M9 to the Pad layer) from the technology LEF, the RC
settings and the layer lists. Every later stage uses that platform. The
kit's Pad layer then lies directly above M7 without a cut layer, which stops
the detailed router in track assignment. The routing stage therefore reads
its design through DEF with a run-time copy of the technology that leaves
out Pad, which no wire may use anyway. Synthesis runs in OpenROAD-flow-scripts, and the later stages
are the project's own Tcl scripts, each run by OpenROAD on the database of
the stage before. A stage runs again only when the content of its inputs
changes. The following table gives the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Set-up
     - Seven-layer platform from the installed kit
   * - Synthesis
     - Yosys at the slow corner, LVT and SLVT with SLVT at most 28% of cells,
       flops mapped to cells with a scan twin, clock gates kept
   * - Floorplan
     - Core, rows, macros, pins and taps as in section 7
   * - Power grid
     - Grid as in section 8, early drop estimate
   * - Placement
     - Scan flops swapped in, global and detailed placement, repair at the
       slow corner
   * - Scan
     - 16 chains stitched through clock-gate groups in placement order
   * - Clock tree
     - Both trees, macro clock pins joined, insertion-delay report
   * - Routing
     - Global and detailed routing on M2 to M7
   * - ECO
     - Scripts on the routed database, with their own sign-off
       configuration
   * - Views
     - GDS, LEF abstract, Liberty, netlist, SPEF and SDC
   * - Sign-off
     - ``signoff run signoff/srp.toml``, and ``signoff/srp_1120.toml`` for
       the speed grade

11 Budgets
==========

The following table gives the budgets that the plan must close. A limit is
the specification's, a derived budget follows from limits and the kit's
Liberty, and an estimate rests on the plan alone. No run has been made yet,
so no figure is measured.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Kind
     - Measured by
     - Result
   * - Parser stream inputs and ``in_ready``
     - 943 - 380 - 28 = 535 ps to the first flop or macro pin, before
       derates
     - Derived
     - Sign-off timing
     - Not run
   * - Parser stream into a macro
     - 535 - 50 (macro setup) = 485 ps, and at least 50 ps of hold delay
     - Derived
     - Sign-off timing
     - Not run
   * - Rewrite result
     - 943 - 380 - 28 = 535 ps from a flop next to the east edge
     - Derived
     - Sign-off timing
     - Not run
   * - Recirculation request
     - 943 - 470 - 28 = 445 ps from a flop next to the east edge
     - Derived
     - Sign-off timing
     - Not run
   * - AXI4-Lite
     - 1,886 - 1,040 - 57 = 789 ps
     - Derived
     - Sign-off timing
     - Not run
   * - Between ``clk`` and ``axi_clk``
     - 943 - 28 - 25 = 890 ps into ``clk``, 943 - 57 - 25 = 861 ps into
       ``axi_clk``
     - Derived
     - Sign-off timing
     - Not run
   * - Insertion delays
     - ``axi_clk`` within 25 ps of ``clk``
     - Limit
     - Insertion-delay script, first full sign-off run
     - Not run
   * - Macro read
     - 218 ps clock to output, 240 ps with the 10% derate
     - Liberty
     - Sign-off timing
     - Not run
   * - Macro read to the corrected-word register
     - 943 - 28 - 240 = 675 ps for wire, SEC-DED decode and setup
     - Derived
     - Placed timing
     - Not run
   * - Descriptor to slot A
     - 943 - 28 - 240 - 50 = 625 ps for the 4:1 select, mask, hash and wire
       to the way row
     - Derived
     - Placed timing report of the descriptor path
     - Not run
   * - Latency
     - 10 cycles, 11 with a moved slot B, at most 11
     - Limit
     - Bench run latency
     - Not run
   * - Throughput
     - A pass every 2 cycles, or every 3 for a three-beat packet
     - Limit
     - Bench run workload
     - Not run
   * - Output queues
     - 8 entries for at most 6 passes in flight
     - Derived
     - Bench run backpressure
     - Not run
   * - Static drop
     - 21 mV on each rail, about 15 mV near a macro (estimate)
     - Limit
     - Early drop estimate, sign-off drop check
     - Not run
   * - Cells
     - About 50,000 (estimate), below the specification's ceiling of 100,000
     - Estimate
     - Trial synthesis
     - Not run
   * - Standard-cell area and utilization
     - About 7,000 µm² (estimate), 48% at the floorplan
     - Estimate
     - Trial synthesis, trial placement
     - Not run
   * - Vt mix
     - SLVT at most 28% of cells, LVT unrestricted
     - Limit
     - Synthesis, sign-off
     - Not run
   * - Clock gating
     - At least 90% of flops behind a gate
     - Limit
     - Count on the final netlist
     - Not run
   * - Idle power
     - At most 15% of the sustained-workload figure
     - Limit
     - Power of the workload run's busy and idle windows
     - Not run

12 Speed grade
==============

12.1 Budgets
------------

The 1.12 GHz speed grade ``srp_1120`` is a second implementation of the
block's RTL, from synthesis at 893 ps. It keeps the outline, the stack, the macro places, the
pin sides and the bumps of ``srp``. Its stages are those of ``srp``, run
with ``make DESIGN=srp_1120`` into ``build/srp_1120``, with the constraints
``constraints/srp_1120_*.sdc`` and the few settings of its own that
``flow/scripts/common.tcl`` gives. The following table gives the budgets of
section 11 at 893 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Parser stream and rewrite result
     - 893 - 360 - 28 = 505 ps to the first or from the last flop
   * - Recirculation request, ``rst_n`` and functional ``scan_*``
     - 893 - 446 - 28 = 419 ps
   * - AXI4-Lite and ``axi_rst_n``
     - 1,786 - 985 - 57 = 744 ps
   * - Between ``clk`` and ``axi_clk``
     - 893 - 28 - 25 = 840 ps into ``clk``, 893 - 57 - 25 = 811 ps into
       ``axi_clk``
   * - Macro read to the corrected-word register
     - 893 - 28 - 240 = 625 ps for wire, SEC-DED decode and setup
   * - Descriptor to slot A
     - 893 - 28 - 240 - 50 = 575 ps for the 4:1 select, mask, hash and wire
       to the way row
   * - Port registers
     - Within 5% of 893 ps (44.65 ps) of the mean ``clk`` arrival
   * - Static drop
     - 21 mV on each rail at 8.5 mW a macro
   * - Cells, Vt mix, idle power, clock gating
     - As for ``srp``: 60,000 planned, SLVT at most 28%, idle at most 15%,
       at least 90% of flops gated

12.2 Where the 943 ps layout misses
-----------------------------------

The final database of release run S22 (equal to S20's) was timed with the
speed grade's constraints at SS on its own extraction
(``flow/scripts/retime.tcl``, ``FLOW_DESIGN=srp_1120``). Setup missed by
44.8 ps, with a total of -18.1 ns over 847 endpoints. Hold stayed at
+7.9 ps at FF. The following table gives the worst endpoint of each kind of
path.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 893 ps
     - Where the time goes
   * - Scheduler's decision tag to the output queue heads
     - -44.8 ps (over 500 endpoints)
     - The launching register hangs below three delay buffers of a gated
       branch and is clocked 71 ps after the capturing head register.
       The data path is 836 ps: an OR3 fanout of 90 ps and a 95 ps wire to
       the east queues, then seven gates of the head's load multiplexer
   * - Descriptor's list pointer to the way address
     - -44.8 ps
     - The SRAMs are clocked 35 ps ahead of the register mean for their
       50 ps hold, and on the separate macro branch, so 5% OCV falls on the
       whole of both insertion delays (about 46 ps). The select, hash and
       wire take 702 ps from the register's clock pin
   * - Compare to the behavior table's address
     - -22.1 ps
     - The same clock terms into an SRAM, with 542 ps of logic
   * - Parser stream to the context registers
     - -21.5 ps
     - The input budget is 20 ps shorter, and the registers are clocked
       after the mean
   * - SRAM read through SEC-DED to the corrected-word register
     - +23.4 ps at the worst way
     - Met: the macro's early clock is in this path's favour

Most of the missing time is clock. The register tree's mean arrival is
about 485 ps at SS, and every branch that two registers do not share takes
5% of its delay on each side. The logic paths themselves need little more
than at 943 ps.

12.3 Levers
-----------

Each lever below was judged at the clock tree or global route before the
run went on to detailed routing (run record "Speed grade", runs G1 to G4).
The settings are those of ``srp_1120`` in ``flow/scripts/common.tcl``;
``srp`` keeps its own.

- Synthesis at 893 ps (ABC's target period) leaves 105 ps of slack at SS
  with ideal clocks and no wires, against 197 ps for ``srp`` at 943 ps, and
  the placed design met 893 ps with ideal clocks.
- A Vt plan before routing: the placed repair, the repair after the clock
  tree and the one at global route work to setup margins of 25, 30 and
  40 ps, so that paths move to SLVT and larger cells ahead of the tree and
  the routing rather than only in the threshold pass after it. SLVT stays
  within 28% of cells, and idle power, whose leakage it raises, within 15%
  of the workload.
- The SRAM clock branch hangs from the net of the register tree's root
  buffer rather than from the clock port, so SRAMs and registers share the
  first levels of the tree and paths between them lose no OCV there. The
  SRAMs lead the register mean by 20 ps in place of 35 ps, which the paths
  into their address pins need more than the paths out of them. Before
  repair the built tree's worst path into an SRAM improved from -99.9 to
  -75.6 ps, and the routed database read +0.4 ps where the port-tapped
  branch read -26.1 ps.
- Port registers: an early leaf that also drives clock buffers is
  lengthened in front of its own registers, never at its driver, which
  would delay the split branches below it. At the driver the registers of
  ``u_input.held_segments`` came 83 to 91 ps after the mean.
- The grid: at 8.5 mW a macro the grid-stage estimate read 21.8 mV on VDD
  at the behavior-table macro ``u_behavior.u_ram_high`` and at the
  context-segment macro ``u_context.g_segment[3]``. In runs G1 to S23 both
  took VDD gap straps over the way row before placement, as ``g_way[2]``
  does, and the estimate then read 21.1 mV on VDD at
  ``u_context.u_state_ram0`` and 21.0 mV on VSS at the west row ends;
  since S23 only ``u_behavior.u_ram_high`` takes them (next item). The estimate read 1.6 mV above
  sign-off's ir on ``srp`` (20.6 against 19.0 mV), and sign-off's ir
  judges the grade's drop.
- The grid at ``u_context.g_segment[3]``: in run G4 a stack of the
  grade's VDD gap straps 0.6 um inside that macro's pin edge left an M6
  spacing marker against a read-data wire. Keeping the stacks 2 um off
  the pin edge left the grid-stage estimate as it was (21.1 mV on VDD,
  21.0 mV on VSS), but in run S23 the routing left 5 violations at that
  edge and the ECO's routing lost pin access on its read data in every
  attempt. The settings after S23 therefore take the gap straps off that
  macro and keep them over ``u_behavior.u_ram_high`` only, so that the
  grid at ``u_context.g_segment[3]`` is ``srp``'s again (run record
  "Speed grade", sections 5 and 6).
- A hold round after the ECO's routing: the ECO stage times the nets that
  its repair changes without their new wires, and in G4 its hold buffers
  on one branch of ``in_data[464]`` shortened that port's net, so that the
  other branch, into the write data of ``u_context.g_segment[1]``, missed
  hold by 11.8 ps once routed. The round reads the extracted result,
  puts delay buffers in front of each endpoint under 4 ps, and routes the
  changed nets. On G4's routed result that endpoint read +1.1 ps once
  routed and extracted again (run record "Speed grade", section 5). In
  run S24 it buffered three endpoints, and the final database read +4.7 ps
  of hold at FF in the flow's timing; in runs S25 to S27 it found no
  endpoint under 4 ps (run record "Release 4.0").
- The ECO's first round closes to hold repair every net whose setup slack
  is short of 16 ps plus 0.5 ps for each ps of its worst load slew, since
  a hold buffer at a load of an extracted net is timed without the wire to
  it: with 0.15 ps per ps, run S25 left -26.8 ps from the ``in_valid`` port
  into ``ce_in`` of ``u_context.g_segment[0]``, behind two such buffers.
  A load whose extracted slew breaks the limit, mostly in its wire, takes
  a repeater half way along the wire (run record "Release 4.0", sections
  10, 13 and 14).
- No RTL change was made for timing. Release run S27 of release 4.0's RTL
  meets setup at +1.5 ps at SS on this grade (run record "Release 4.0",
  section 15).
