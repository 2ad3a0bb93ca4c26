=============================
Simeulue-SRP design review
=============================

1 Scope
=======

The design plan of Simeulue-SRP was reviewed against the block's
requirements before design work began, by working concrete cases through it
step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the hazards of
the design itself. The table in section 2 keeps every fault that has been
shown with a failing case, in that review and since. Each was fixed in the
plan or in the Simeulue-SRP interface specification, and each fix is covered
by a run of the top-level testbench (a bench run) or of the flow.

2 Findings
==========

The following table gives one row per finding. The bench runs named in the
last column pass at commit b69952e (``signoff run --only
lock,design,bench,mutants``), and the flow results come from the placement
run P1 of the run table. Three rows are faults found in the plan and
trials of the table-error ECO of release 2.0 (result code 3,
``eco/table_error``). Their bench runs are those of the revised bench on
the patched RTL, and their checks those of the ECO's sign-off
configuration, ``signoff/srp_eco.toml``; the change is part of the RTL
from release 4.0 on. Four rows that follow them are faults
found in the limits and own checks of the 1.12 GHz speed grade
(``srp_1120``), read against the requirements, the plan and the figures of
the signed-off design; they are met by the speed grade's own files. The
next row is a fault that the bench found in the RTL of releases 1.0 to 3.0,
mended in release 4.0, and the last a fault of the power grid that
sign-off's drop check found in release 4.0's first layout.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Latency of 12 cycles after a moved slot B
     - Two passes accepted five cycles apart, as gaps of two and three
       cycles give in mixed traffic and on every pass of an alternating
       one-beat and three-beat stream, put the later slot A on the earlier
       slot B, which moved one cycle. The earlier schedule already used all
       11 cycles without a move, so those passes took 12
     - High
     - The key is hashed straight into the way address between E1 and E2,
       and the descriptor's own list pointer selects the context-segment
       macro. A pass takes 10 cycles, or 11 with a moved slot B
     - Bench run latency (mixed traffic with recirculation at full rate,
       largest latency at most 11). Passes, 11 cycles
   * - Contexts exhausted by saturated long packets
     - With an arbiter that alternates between new packets and descriptors,
       saturated ten-segment traffic takes a context every round and frees
       one every fourth descriptor. All 64 are taken after about 430 cycles,
       and three legal packets in four are then forwarded with the
       exhaustion code
     - Medium
     - The recirculation arbiter serves waiting descriptors ahead of new
       packets and holds 64 requests. Code 4 stays the defined outcome when
       contexts still run out
     - Bench run contexts (descriptor-first traffic gives no code 4, and
       with every context held code 4 is produced, counted, and no packet is
       lost). Passes
   * - Old descriptor and cut packet after a core reset
     - A core reset in mid-traffic cleared the free list, but a descriptor
       waiting in the outside arbiter survived. A new packet then took the
       same context, and the old descriptor ran on its segments under the
       old handle. A beat 3 offered after the reset was taken as a first
       beat
     - High
     - ``rst_n`` lasts at least two ``clk`` cycles and resets the parser,
       the recirculation arbiter and the rewrite stage with the block. A
       descriptor for a free context, or whose list pointer, pass count or
       handle bits differ from the saved state, is forwarded with code 5 and
       counted
     - Bench runs core_reset (reset in mid-traffic with its partners, a
       packet in the first cycle after it) and stale. Both pass
   * - Result lost by an output queue overflow
     - Admission compared the free entries only with the passes in flight.
       With ``rw_ready`` held low, a ninth pass entered the 8-entry queue at
       cycle 16 and its result was lost at cycle 27
     - High
     - ``in_ready`` is a register, cleared when the occupancy plus the passes
       in flight plus the pass that may be accepted would exceed the depth
       of 8. Each queue holds the passes in flight plus two
     - Bench run backpressure (``rw_ready`` low, ``rc_ready`` low, and both
       low for hundreds of cycles under a saturated input). Passes
   * - Gated registers that miss their reset
     - Counters and configuration registers sit behind clock gates that stop
       when idle. A core reset after the traffic had ended gave them no
       clock edge, so they kept their values, and after power-up flops behind
       an unknown enable stayed random or unknown
     - High
     - Every clock gate's enable includes its domain's reset
     - Four-state simulation after reset (no control output unknown) and
       bench run core_reset (traffic, idle, core reset, counters read 0).
       Both pass
   * - Table access lost or hung across a reset
     - A table write handed over at cycle 100 and cancelled by a one-cycle
       core reset at edge 105, which is not an ``axi_clk`` edge, was never
       performed. The slave never saw the reset, and BVALID never rose. An
       AXI reset cleared the staging registers while a write still waited
       for a slot
     - Medium
     - Command, entry and a busy flag are copied into the core domain at
       hand-over. A core reset cancels a pending access, which ends with
       SLVERR and sets STATUS.CORE_RESET_SEEN. ``rst_n`` lasts at least two
       ``clk`` cycles
     - Bench runs core_reset (SLVERR and the flag, an access in the first
       cycle after the reset) and axi_reset (the write completes, the next
       command waits, an access in the first cycle after the reset). Pass
   * - Unchecked offset between ``clk`` and ``axi_clk``
     - The plan took the two clocks as aligned at the pins with 8 ps of hold
       uncertainty. A chip divider delivers ``axi_clk`` 27 to 69 ps late,
       separately built trees clocked the AXI flops about 200 ps early, and
       the timing model had no internal arcs between the clocks, so the chip
       could not see the failures. In shift mode ``axi_clk`` had 28 ps of
       setup uncertainty in place of 57 ps
     - Medium
     - The chip delivers the rising edges of ``axi_clk`` within 25 ps of
       those of ``clk``. The constraints add 25 ps of uncertainty between
       the clocks, the ``axi_clk`` tree is built to the insertion delay of
       the ``clk`` tree within 25 ps, and the timing model states both
       insertion delays. ``axi_clk`` keeps 57 ps in shift mode
     - First full sign-off run in both modes, and the insertion-delay
       script. Run S1: ``axi_clk`` within 17.1 ps of ``clk`` at SS and
       8.4 ps at FF (clock tree C2), and the paths between the clocks are
       timed in both modes. Sign-off run S4 covers it again: on placement
       parasitics the trees were 26.7 ps apart, and routed, ``axi_clk``
       reaches its registers 33.5 ps after ``clk`` at SS and 29.5 ps at TT
       (the project's clock report). Release run S6 gives 36.2 ps and
       30.8 ps. Run S7 realigns the ``axi_clk`` root on extracted parasitics
       in the ECO stage and gives 3.4 ps at SS and 7.4 ps at TT. Release
       run S8, the first release run with that stage, covers it: the trees
       end 4.1 ps apart at SS, 0.5 ps at TT and 3.5 ps at FF (the project's
       clock report), and sign-off's ``axi_clk`` port registers lie within
       7.7 ps of their mean. Sign-off run S19 and release run S20, which
       signs the block off, cover it: the trees end 4.6 ps apart at SS, 4.6 ps at TT and
       0.4 ps at FF (the project's clock report), and sign-off's ``axi_clk``
       port registers lie within 24.9 ps of their mean at SS
   * - Static drop of a uniform grid on M6 and M7
     - With 0.38 to 0.40 Ω per square, a strap of each rail every 10 µm and
       8 mW per macro (137 mA for the twelve), the drop reaches 60 to 110 mV
       at the context-state macros against 21 mV. About 2.2 µm for each
       rail is needed there, which takes half of M6 and M7
     - High
     - The grid is not uniform. It has 0.544 µm straps at about 2.2 µm for
       each rail over and around the macros and a coarser pitch over logic. Each
       macro stands near a VDD bump, the context-state macros apart, and the
       west-to-east buses run in the bands beside the way row
     - Early drop estimate at the floorplan, and the sign-off drop check.
       The estimate of run P1 gives 27.9 mV on VDD and 30.7 mV on VSS
       against 21 mV. Sign-off run S1 passes VDD and gives 54.8 mV on VSS,
       at the delay buffers of the SRAM clock branch. Sign-off run S4 gives
       26.1 mV on VDD and 32.8 mV on VSS at the context-state SRAM
       ``u_state_ram0``. The power grid record gives twelve estimated
       grids: the best reaches 19.5 mV and 18.5 mV, but only with M6
       straps over every macro, which the buses over the way row need
       (26.7 mV and 23.5 mV without them). Release run S6 gives 26.1 mV and
       32.8 mV on the grid of S4. The flow's grid since then, without M6
       over the way row, estimates 20.6 mV and 19.0 mV at the grid stage
       (power grid record, section 9, run E24). Release run S8 routes it
       and covers the finding: 19.0 mV on VDD and 19.3 mV on VSS in the
       sign-off drop check. Sign-off run S19 and release run S20, which
       signs the block off, cover it on the grid of commit 2947ddc: 19.0 mV (2.72%) on VDD
       and 18.6 mV (2.66%) on VSS, with an estimate of 20.6 mV on both rails
       at the grid stage
   * - Context-segment macros that do not fit
     - Stacked two at each west corner, the context-segment macros need
       2 x 46.8 = 93.6 µm of height a corner before any spacing, so the two
       stacks do not fit in the 168 µm core. With only R0 and MY allowed, no pin edge of the south
       macros faced the centre band. The 512 data pins of the western macro
       needed more than 5 µm of vertical tracks at the west edge, and a gap
       of at least 10 µm there conflicted with the rule of flush or at least
       14 µm from the core edge
     - Medium
     - Each west corner holds a side-by-side pair. R0, MY, MX and R180 are
       allowed. The western macro faces a gap of at least 14 µm to the west
       edge and the eastern one faces east, the south pair is flipped so
       that its read pins face the centre band, and pin edges get a halo of
       about 12 µm
     - Trial placement and global route of the designed floorplan, with the
       congestion map and a layout picture. Run P5 leaves 36 tracks of
       global-route overflow, and routing run R4 ends its 15 router
       iterations with 330 violations at the context-segment pin edges,
       where sign-off run S1 also finds rule-deck markers and 15 shorts.
       Sign-off run S19 and release run S20 close it: the routing stage ends with no
       violation, and the sign-off router check finds no marker, no short
       and no open net, LVS is clean, and the deck finds no class beyond a
       stock block's
   * - Descriptor path to slot A longer than a cycle
     - Selecting and hashing the descriptor's segments in one cycle, with
       the list pointer read from the context-state macros at the east edge,
       took 772 to 961 ps against 943 ps at the slow corner
     - Medium
     - The descriptor carries its list pointer, which selects the
       context-segment macro. The context-state macros are read in parallel
       only to check the descriptor, stand in the west, and take the
       decision's writes through a register
     - Placed timing report at the slow corner of the path from the
       context-segment macro through select and hash to the way address
       pins. Run P1 gives +59.2 ps of slack. After the clock tree (C2) the
       path missed by 52 ps, because the SRAM branch clocked the
       context-segment macros 190 ps after the way macros; with each SRAM
       lengthened to its own target (run C5) it passes
   * - Traffic looked up with a cleared key length
     - A core reset keeps the tables but sets KEY_BITS back to 64.
       ``in_ready`` rose as soon as the queues were empty, so packets were
       looked up with the wrong key length before software could restore it
     - High
     - CONTROL.ADMIT, cleared by a core reset. ``in_ready`` stays 0 until
       software sets it (interface specification, sections 3.5 and 9.1)
     - Bench runs admission and core_reset. Both pass
   * - Live context freed by a rejected descriptor
     - A rejected descriptor freed its context, which a live packet could
       own by then. The next packet that took the context wrote its segments
       there, and the live packet was later routed on them
     - High
     - A context is freed only by the forward of a pass that owns it, and a
       rejected descriptor changes no context (interface specification,
       sections 6.2 and 6.5)
     - Bench run stale. Passes
   * - AXI write lost in a core reset
     - The slave's ready outputs depend on the address and must be
       registered, so they could not follow ``rst_n`` in time. A write
       accepted during a two-cycle core reset was lost and still answered
       OKAY
     - High
     - The slave holds a core-domain request while ``rst_n`` is 0, hands it
       over after the reset and answers on the core's acknowledgement, with
       SLVERR if a core reset cancels it (interface specification, section
       8.4)
     - Bench run core_reset. Passes
   * - Table access starved by continuous lookups
     - Back-to-back one-beat packets that each need both lookups use every
       way slot. The forced gap of one cycle in every 16 fell on a cycle in
       which ``in_ready`` was low anyway, so a table access could wait
       forever
     - Medium
     - After a table access has waited 16 cycles, each new pass starts one
       cycle later than it could until the access has had its slot
       (interface specification, section 3.5)
     - Bench run tables. Passes, with the access answered 32 cycles
       after it was offered
   * - Clock-gate enables driven from input ports
     - Every core-domain clock gate opened on ``rst_n`` directly, and the
       input stage's and output queues' gates also on ``in_valid``,
       ``rw_ready`` and ``rc_ready``. With the ports' budgets counted from
       the mean register arrival, these signals reached the gates near the
       clock root, which are clocked about 300 ps earlier than the
       registers, up to 336 ps (``rst_n``) and 269 ps (``rw_ready``) after
       the enables must settle (clock tree runs C0 and C1, slow corner)
     - High
     - The gates open on a register of ``rst_n``, and the core stays in
       reset for one cycle after ``rst_n`` rises, so that every gated
       register sees a reset edge with its gate open. ``in_ready``,
       ``rw_valid`` and ``rc_valid`` are masked by the same register. The
       input stage opens its gates on its own registers, with ``in_ready``
       rising one cycle after ``in_valid`` after an idle cycle, and the
       output queues clock their registers while they hold an entry
       (interface specification, sections 3.5 and 9.1)
     - Bench runs core_reset, axi_reset, admission and workload (pass rate
       100%), four-state run after each reset, and the clock-gating checks
       of the clock tree stage
   * - Table error taken from the packet's error flag
     - A pass whose lookup A hits code 0 while another way reads a
       double-bit error, and whose lookup B then misses on clean reads, has
       the packet's uncorrectable flag (``rw_data[209]``) set, though the
       deciding lookup found no error. Code 3 derived from that flag would
       report a table error for a segment that is simply not local
     - Medium
     - Code 3 follows the deciding lookup's own error flag: lookup B's
       result when the pass made lookup B, else lookup A's (interface
       specification, section 6.2)
     - Bench run ecc of the revised bench (hit beside an error on lookup A,
       clean miss on lookup B: code 0 with the flag set). Passes in release
       runs S21 and S22 (bench check of ``srp_eco``)
   * - Code 3 leaving the queue as code 1
     - Synthesis merged the last gate of result-code bit 1 into the load
       multiplexer of the queue's two head registers. An ECO that ORs the
       code 3 term into that bit's own net reaches the six stored entries
       only, so a code 3 result written into an empty queue, straight into a
       head register, would leave with code 1 (Behavior)
     - High
     - The ECO script finds every gate that reads both inputs of the bit's
       last gate and puts the same OR after it
     - The project's own equivalence check of the ECO's netlist with the
       synthesis of the revised RTL (every compare point, the head registers
       among them), sign-off's rtl check and gate-level runs of the revised
       bench. Pass in release runs S21 and S22; sign-off's equiv leaves
       other points undecided there (pending rows ``srp_eco:equiv:*``)
   * - Combinational loop through the new code bits
     - Moving every load of code bits 0 and 1 to the new OR gates also
       moved the inputs of the gates that form each other's set term, so
       the two new bits fed each other
     - High
     - The new cells keep their inputs; only the old cells' pins move.
       The code 3 term is formed from registers alone
     - Sign-off's structure check. Passes in release runs S21 and S22
   * - Port registers held to the 943 ps figure
     - The clock report held port registers to a fixed 47.15 ps from the
       mean arrival. At 893 ps the limit is 44.65 ps, so a register 46 ps
       from the mean passed the report and failed sign-off. Routed trees of
       ``srp`` read 48.2 and 49.7 ps before the threshold pass
     - Medium
     - Every own check takes its limit from the design's period: the clock
       report judges port registers at 5% of the ``clk`` period of the
       constraints it reads, the timing-model check takes the period and
       budgets of the design it is given. The speed grade's tree aims about
       5 ps inside 44.65 ps
     - Clock report on the speed grade's final database (``make signoff``,
       check grade_clocks), and the planted case
       ``tests/cases/clock_report_planted.sh``, which must fail
   * - Configuration port entries left at 943 ps
     - The shift-mode interface budgets (380, 470 and 1,040 ps), ``rst_n``
       and the functional ``scan_*`` budget (470 ps) of the configuration
       were not scaled. A shift-mode constraint set that keeps the
       functional 360 ps then fails the configuration's 380 ps entry, and
       ``rst_n`` at 470 ps is no longer the core domain's longest budget
     - Medium
     - ``signoff/srp_1120.toml`` and the speed grade's constraints use 360,
       446 and 985 ps in shift mode, 446 ps for ``rst_n`` and the
       functional ``scan_*`` ports, and 985 ps for ``axi_rst_n``. The
       shift-mode ``scan_*`` budget stays 3 ns of the unchanged 10 ns
       tester cycle
     - Sign-off sdc and slack checks of ``srp_1120`` in both modes
   * - Drop estimate at a fixed 8 mW
     - At 8.5 mW a macro and the cell power of a faster design, the
       estimate of the grid stage, which took 8 mW as a fixed figure, read
       below the limit where the grid was over it
     - Medium
     - The estimate takes each macro's power from the design's limits file.
       On the unchanged grid it read 21.8 mV on VDD at the behavior-table
       macro ``u_behavior.u_ram_high``, so that macro takes VDD gap straps
       over the way row before placement (section 12 of the plan)
     - Drop estimate of the speed grade's grid stage, and sign-off ir of
       ``srp_1120``
   * - Cell count called a ceiling
     - The limits file called 60,000 cells a ceiling, but the command takes
       ``cells`` as the planned size and lets synthesis hold 1.5 times that
     - Medium
     - The speed grade's limits file calls 60,000 the planned size, twice
       trial synthesis. The 1.06 GHz file keeps its value and comment,
       since the signed-off release is judged against it
     - Sign-off size check of ``srp_1120``
   * - Table write answered SLVERR after it was performed
     - A TABLE_CMD write whose entry the macro takes at the seventh ``clk``
       edge after the handshake, with ``rst_n`` sampled low at the eighth
       and ninth: the core reset clears the reply before the slave samples
       it at the tenth edge, and the write is answered SLVERR although the
       entry holds the new word. A fill whose last entry falls on the first
       edge of the reset, at which the slave sees the cancel, is answered
       SLVERR with all 256 entries written
     - High
     - The table engine flags the edge at which the macro takes an access's
       last write. The core keeps the flag, without reset, until the slave
       drops the request, and the slave answers a cancelled write or fill
       OKAY when the flag or that edge's write is seen (interface
       specification, sections 8.1 and 8.4)
     - Bench run core_reset: a core reset of two and three cycles swept
       over the cycles after a table write's hand-over and over the end of
       a fill, on every way and the behavior table, each entry read back
       against its response. It fails on the RTL before the fix and on the
       fix without the same-edge term
   * - Row ends with one rail's strap
     - The fine M7 columns reached 4 um past each macro, and the rows stop
       2 um from it, so at some row ends only one rail had a strap wholly
       over the rows. A rail takes a stack only there, and the other rail
       hung up to 6.4 um past its last stack (between ``g_way[0]`` and
       ``g_way[1]``, and at the core's west edge). A clock buffer at such
       a row end dropped 33.9 mV on VSS, against 21 mV
     - High
     - The fine columns reach 5 um past each macro and the core's west and
       east edges, which leaves a strap of each rail over the rows at every
       row end (plan, section 8)
     - Sign-off ir of ``srp`` and ``srp_1120`` in run S25
