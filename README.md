# Simeulue-SRP

Simeulue-SRP (top module `srp`) is the SRv6 segment-list processor of one ingress pipeline of a router
ASIC. It looks up up to two segments of a packet per pass in four hashed lookup ways with SEC-DED, reads
the behavior and adjacency table, and then forwards a 256-bit result to the rewrite stage or recirculates
the packet with its remaining segments held in a 64-entry context store. Tables and counters are
programmed through an AXI4-Lite slave. The block is one flat level in ASAP7 on a seven-metal stack (M1 to
M7, with M8 and M9 removed) at 943 ps (1.06 GHz), with 12 SRAM macros.

![Routed layout of run S19, M2 to M5](runs/routed.png)

The specification is in `doc/interface.rst`, the plan with its floorplan, clocking and budgets in
`doc/plan.rst`, the chip's obligations in `doc/integration.rst` and the review findings in
`doc/design_review.rst`. Run records are in `runs/`, with the run table in `runs/runs.rst`.

## Status

The block is **signed off** at commit d353e31 (RTL of commit 3144274). Release run S20 was `make
signoff RECORD=1` at eight threads from a clean clone of d353e31 with an empty build folder: every stage
ran from synthesis, and it took 2 h 2 min. It ended with SIGNOFF PASS (29 checks passed; frozen,
antenna, levels, faults and record not applicable), and every own check of `make signoff` passed.
The `runs/signoff.csv` that it recorded equals the committed one (first recorded by run S19), and
`views/` equal the views that it wrote. Later commits leave the frozen design's RTL, bench and stage
inputs as they were: release run S22, `make signoff RECORD=1` at eight threads from a clean clone of
633a9cf with an empty build folder, rebuilt every stage and `srp` again ended with SIGNOFF PASS (29
checks passed) and S20's figures; its final database, netlist and GDS equal release run S21's byte for
byte. They add release 2.0, the table-error ECO, which is not signed off (next section). Commits
since f1d4955 add the 1.12 GHz speed grade (release 3.0, not signed off, section below) through
settings of the shared stage scripts, in which `srp` keeps the values it was signed off with. Run S23,
`make layouts THREADS=8` from a clean clone of a8cba36 (brought to 7bf454b, which changes only the ECO
stage's hold round, before any stage that reads it) with an empty build folder, rebuilt every stage of
`srp` and `srp_eco`: their final databases, netlists and GDS equal S22's byte for byte, and the sign-off
command run by hand ended with SIGNOFF PASS on `srp` (29 checks passed, S20's figures) and SIGNOFF OPEN
on `srp_eco` (equiv open on its 'tool:' rows, as in S22). The own checks were not run again in S23. Commit 8db458a changes only settings of the speed grade and the loop and
order of the ECO routing and `make signoff`, not `srp`'s settings; no run has been made at it.

Run S19, the same flow run from a build seeded up to the floorplan with its ECO stage run again, had
passed sign-off before S20 with the same figures; S20 repeated its routing, ECO and threshold pass
exactly (`runs/closure-pass.rst`, sections 22 to 24).

## Release 2.0: table-error ECO

Release 2.0 forwards a pass whose deciding lookup misses while a way read a double-bit error with result
code 3 (Table error) in place of code 0, and its ID register reads revision 2 (`doc/interface.rst`,
sections 6.2, 6.4 and 8.2). It is made as an ECO on the signed-off routed database above, and the frozen
design's RTL, bench and flow stay as released, so `make` still rebuilds that database.

| Part | Where |
|---|---|
| RTL and bench changes, applied by `make eco-source` to a copy in `build/eco/table_error` | `eco/table_error/rtl.patch`, `tb.patch` |
| Synthesis of the patched RTL for the equivalence check (`make eco-synth`) | `eco/table_error/config.mk` |
| The ECO on S20's final database, by query, then the frozen flow's routing of the changed nets, threshold pass, final stage, GDS and views in `build/srp_eco` (`make eco-layout`, `eco-final`, `eco-gds`, `eco-views`, `eco-handoff`) | `eco/table_error/eco.tcl` |
| Sign-off configuration, with the locked limits, a `[frozen]` table and its own goals | `signoff/srp_eco.toml` |
| Abstract and timing models | `views/eco/` |
| Own equivalence check of the ECO's netlist with the patched RTL's synthesis | `tests/eco/run.sh` |

**Release 2.0 is not signed off.** Release run S22 was one `make signoff RECORD=1` at eight threads from a
clean clone of commit 633a9cf with an empty build folder: it built both designs from synthesis (1 h 48
min) and ran the sign-off command and every own check on both (1 h 30 min), 3 h 18 min in all. `srp`
ended with SIGNOFF PASS and every figure of S20. `srp_eco` ended with **SIGNOFF OPEN**: 29 checks passed,
frozen among them (69 cells added, 0 moved or removed, 130 nets rerouted), and equiv stays open on two
pending rows whose reasons start with 'tool:': the check leaves 428 registers and 20 macro inputs fed by
the error-correcting code's parity trees undecided, since the ECO keeps the released synthesis' mapping of
those trees and the synthesis of the patched RTL maps them anew. Four runs of it (patience 4 and 40 on
trial E1's netlist, signoff 1.6d in release runs S21 and S22) left them undecided. The project's own
equivalence check (`tests/eco/run.sh`) stands in and proves all 9,312 compare points on S22's netlist.
Every own check of `make signoff` passed on both designs except `eco_verdict`, which fails because the
ECO's verdict is OPEN, not PASS. The `runs/signoff.csv` that S22 recorded equals the committed one, and
the final databases, netlists and GDS of both designs equal those of release run S21 (stages from
cc62672, sign-off at ed08a7e) byte for byte. The run record is `runs/eco-table-error.rst`, with a
close-up of the new cells in `runs/eco-table-error.png`.

## Release 3.0: speed grade at 1.12 GHz

Release 3.0 is the block for the chip's faster part, the design `srp_1120`: release 2.0's function
(result code 3, ID revision 2) built again from synthesis at 893 ps (1.12 GHz) in the same outline, stack,
pin sides and bump grid, with port budgets of 360, 446 and 985 ps and 8.5 mW per SRAM for the drop
(`doc/interface.rst` section 2, `doc/plan.rst` section 12). `make DESIGN=srp_1120 TARGET` builds it
into `build/srp_1120` with `constraints/srp_1120_*.sdc`; the grade's own stage settings are in
`flow/scripts/common.tcl`, and its sign-off configuration is `signoff/srp_1120.toml`. The 943 ps block
and its ECO keep their settings as released.

**Release 3.0 is not signed off.** Its best routed database is run G4 (scripts of the commit that
records it, six threads; `runs/speed-grade.rst`). The sign-off command, run in full on G4's final
database outside `make signoff`, fails on two items: hold at one endpoint, `in_data[464]` into the write
data of `u_context.g_segment[1]` (-11.3 ps at FF, -4.4 ps at SS), and one M6 spacing marker between a
VDD gap strap of the grade's grid and a read-data wire at the pin edge of `u_context.g_segment[3]`.
Power and ir first stopped on the configuration's name of the workload run and passed once it was
fixed (drop 20.0 mV on VSS at 8.5 mW per SRAM); the 25 other checks pass, setup among them (+8.6 ps at
SS). Since G4 the ECO stage has a hold round on the extracted result of its routing, which took that
endpoint to +1.1 ps on G4's routed result (trial, `runs/speed-grade.rst` section 5). The release run
S23 stopped in the grade's ECO routing, which lost pin access on the read data of
`u_context.g_segment[3]` in eleven attempts, one pin each, with that macro's gap-strap stacks kept
2 um off its pin edge (section 6). The grade's settings since (commit 8db458a) take the gap straps off
that macro; run G6 with them routed with no router violation, and after the ECO and its hold round read setup
+12.0 ps and hold +5.7 ps in the flow's extracted timing, with no router violation; it had not reached its
final stage or sign-off when it was recorded. `runs/signoff.csv` holds no `srp_1120` rows.

## Targets

The following table gives each target of the specification against the latest measured figure, for
release 1.4 from release run S20 (commit d353e31) unless another run is named, and for release 2.0, the
table-error ECO, from release run S22 (commit 633a9cf; `runs/runs.rst`), whose figures equal S21's,
and for release 3.0, the 1.12 GHz speed grade, from the sign-off command and the own checks run on the
final database of run G4 (`runs/speed-grade.rst`), whose limits are those of `signoff/srp_1120.limits.toml`
(893 ps, port registers within 44.65 ps, 8.5 mW per SRAM). Timing is on extracted parasitics.

| Target | Specification | Release 1.4, measured | Run | Release 2.0 (S22) | Release 3.0, `srp_1120` (run G4, not signed off) |
|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps, slack at least 0 | met, +5.2 ps (-43.2 ps on the routed database before the ECO, -2.2 ps after the ECO's routing) | S20 | met, +5.1 ps (-28.3 ps after the ECO's routing, before its threshold pass) | met at 893 ps, +8.6 ps |
| Hold at SS and FF | slack at least 0 | met in both modes (+7.9 ps at FF, +10.3 ps at SS) | S20 | met (+7.8 ps at FF, +10.5 ps at SS) | **missed** at one endpoint, `in_data[464]` into the write data of `u_context.g_segment[1]`: -11.3 ps at FF, -4.4 ps at SS, in both modes |
| Slew and capacitance at every corner | at most 320 ps | met (306.6 ps at FF, 17.4 fF against 23.0 fF) | S20 | met (electrical check passes) | met (electrical check passes) |
| AXI4-Lite clock | 1,886 ps, `clk` divided by two | met; mean arrivals 4.6 ps apart at SS against 25 ps (sign-off's means 485.4 and 490.0 ps) | S20 | met; mean arrivals 4.6 ps apart at SS (485.6 and 490.1 ps) | 1,786 ps: met; mean arrivals 2.7 ps apart at SS (461.2 and 463.9 ps) |
| Port registers against the mean clock arrival | within 5% of the period (47.15 ps) | met, 41.8 ps at SS (30.0 ps at TT) | S20 | met, 42.1 ps at SS (30.3 ps at TT; own clock report) | 44.65 ps: met, 40.1 ps at SS (27.8 ps at TT; own clock report) |
| Clock-pin slew at TT | at most 60 ps | met, 53.3 ps | S20 | met, 53.1 ps | met, 52.1 ps |
| Scan shift | 100 MHz, 16 chains | 16 chains, shift simulation passes on the final netlist | S20 | 16 chains, shift simulation passes on the final netlist | 16 chains, shift simulation passes on the final netlist |
| Latency, active segments to decision | at most 11 cycles | 11 | S20 | 11 | 11 (bench at 0.893 ns) |
| Pass rate, sustained workload | 100% | 100% | S20 | 100% | 100% |
| SLVT share of cells | at most 28% | 5.93% (own check) | S20 | 6.14% (own check) | 6.41% (own check) |
| Flops behind clock gates | at least 90% | 99.26% (own check) | S20 | 99.26% (own check) | 99.26% (own check) |
| Idle standard-cell power against the workload | at most 15% | 8.11% (own check) | S20 | 8.11% (own check) | 8.01% (own check) |
| Floorplan | 3:2, 48% starting utilization | 246.24 x 164.16 um die (40,423 um2), fixed at the freeze outline (own check passes) | S20 | the same die and outline (frozen check) | the same die and outline (own check passes) |
| Signal layers | M2 to M7 | no shape above M7 in the GDS (own check) | S20 | no shape above M7 in the GDS (own check) | no shape above M7 in the GDS (own check) |
| Static IR drop, 8 mW per SRAM, fed from the bumps | at most 3% (21 mV) per rail | VDD 19.0 mV (2.72%), VSS 18.6 mV (2.66%) | S20 | VDD 19.03 mV (2.72%) | 8.5 mW per SRAM: VDD 18.1 mV (2.59%), VSS 20.0 mV (2.85%) |
| SRAM macros | 12 | 12 | S20 | 12 | 12 |
| Line and branch coverage | at least 90% | 97.4% and 97.3% | S20 | 97.4% and 97.3% (patched bench and RTL) | 97.4% and 97.3% (patched bench and RTL) |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one proved equivalent), 19 of 20 | S20 | 30 of 30, 19 of 20 (patched RTL) | 30 of 30, 19 of 20 (patched RTL) |

The specification estimates about 50,000 cells. The design holds its full function, four lookup ways
and 12 macros in 30,219 cells at synthesis (S20). Five or six ways were not taken: trial synthesis gave
about 1,600 cells a way, and a row of five or six 84 um way macros with their facing channels does not
fit a 3:2 core at 48% starting utilization, by about 17 um with five ways (`runs/synthesis-ways.rst`).

## Open items

No sign-off check of `srp` fails (run S23). The speed grade `srp_1120` fails hold at one endpoint and one M6
spacing marker on run G4's database, has no final database from the flow as committed (run S23 stopped in
its ECO routing), and has no `runs/signoff.csv` rows yet (pending rows `srp_1120:*`; release 3.0 section
above and `runs/speed-grade.rst`, sections 6 and 7). For the table-error ECO, equiv stays open on the pending rows
`srp_eco:equiv:registers` and `srp_eco:equiv:macros` (reasons start with 'tool:'; see the release 2.0
section), so release 2.0 is not signed off. `signoff/pending` also keeps two rows for weaknesses of the flow
that no sign-off check judges (`eco_repair`, `placed_overflow`), each with its latest figure. Besides those,
the following weaknesses are known:

- The ECO's goal on removed cells was at most 69 (the fill cells that it takes out) in S21, whose figure
  was 0, since sign-off does not count fill cells. It is now at most 0 and passed in release run S22.

- One mutant survives the bench: the core reset term of the slot scheduler's tracking clock gate
  inverted. The registers behind that gate that have a reset also keep it open, so the term makes no
  difference at the ports; the prover could not settle it.
- The detailed router stops in track assignment when the kit's Pad layer lies directly above M7, as it
  does once M8, M9 and their vias are removed. The routing stage therefore reads its design through DEF
  with a run-time technology copy without Pad; the derived platform keeps Pad
  (`flow/scripts/route_input.tcl`, `doc/integration.rst` section 10).
- Hold repair on global-route parasitics stalled on the clock tree database of S3, adding buffers
  without moving the worst slack (run G3). It did not stall in S4, but a later netlist can meet it again.
- The ECO's detailed routing can stop with DRT-1231 on a pin of a net that repair did not touch. The
  stage then destroys that net's wires and starts the router again from the repaired database in a new
  session, up to 30 times (S8 needed five, all on one SRAM's read bus, S10 to S13 two each); started
  again in the same session, it routed every net anew (S6), and routing the whole bus again at once
  left shorts (S9). Routing the nets of the router's last violations again did not clear them (trial
  T10) and added a short in S12, so the stage does not do it. S19 restarted once. The speed grade's
  run S23 lost access on a further read-data pin of `u_context.g_segment[3]` in each of eleven attempts
  (the cap was ten then); all 256 of that bus routed again at once left 9 violations (trial X1).
- The ECO's repair times its new and changed nets without wires, since the extracted parasitics name
  only the nets that existed (pending row `eco_repair`). It repairs setup by threshold swaps first,
  which change no wire, then by sizing and pin swaps while setup stays under its margin; its hold
  buffers are still timed without their wires, and its routing cost 4.8 ps (S15), 10 ps (S16) and 10.3 ps (S19) of
  setup. The threshold pass on the routed result then swaps cells and the registers that end failing
  paths to SLVT, which changes no wire; it reads the routed result as sign-off does (trials T16, T19).
- Every extraction of the flow reads the kit's extraction rules and the platform's technology, as
  sign-off does; the derived platform's rules read 3.7% too little or 4.3% too much wire capacitance
  (trial T11), and the routing stage's technology, without the Pad layer, another split among the nets
  (trial T16). Every extracted-timing session reads the constraints again after its SPEF, since the port
  budgets refer to a register picked at the mean clock arrival from the parasitics loaded (trial T19).
- The router left spacing markers, and in some runs shorts, at the pin edges of the context-segment
  SRAMs `u_context.g_segment[1]` and `[3]`, where read-data nets jog on M5 and M6 among the pads of the
  supply stacks 0.13 to 0.38 um inside the edge (S8 to S18). Since commit 2947ddc the grid stage takes
  out only the 8 VSS stacks at the corner where those edges meet the central band, and the routing
  stage closes the last M2 track along each macro edge; S19 routed with no violation. Taking every stack
  of the edge out had raised the drop estimate to 23.6 mV (trial T13), and the grid stage's estimate now
  reads 20.6 mV on both rails, 0.4 mV under the limit (sign-off: 19.0 and 18.6 mV).
- The flow's constraints hold `scan_en` at 0, so shift-mode hold is repaired only in the ECO stage,
  on extracted parasitics, and not at the clock tree or global route.
- The clock trees are balanced on placement parasitics. Since run C10 they use the M4 wire estimate,
  which put every register of S4's routed tree within 17 ps of its routed offset from the mean (44 ps
  with the platform's estimate); the `axi_clk` root is realigned after routing.
- The SRAM models (fakeram) have typical views only, so every SRAM figure is an estimate and sign-off
  applies a 10% derate to them.

There is one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/srp.toml` and, for the table-error ECO, `signoff/srp_eco.toml`, both with the locked limits in `signoff/srp.limits.toml`, and for the 1.12 GHz speed grade in `signoff/srp_1120.toml` with `signoff/srp_1120.limits.toml` |
| ABC (`yosys-abc`) | the ECO's own equivalence check (`tests/eco/run.sh`) |
| Verilator | testbench (built by `signoff`), power simulation |
| Icarus Verilog | four-state simulation after reset, scan shift simulation |
| Yosys with read_slang, OpenROAD-flow-scripts | synthesis |
| OpenROAD | floorplan, power grid, placement, scan stitching, clock tree, routing, final views |
| KLayout (Python module in `$PYTHON_EXE`) | GDS, layer check, layout picture |
| tclsh, python3 | platform set-up script, cell models for the scan simulation |

OpenROAD-flow-scripts is found through `FLOW_HOME` (default `/opt/orfs/flow`) and the ASAP7 platform
under it.

## Use

| Command | Result |
|---|---|
| `.ci/run` | the test command: lock, design, bench, mutants and coverage checks of `srp` and of the ECO's patched copy (`srp_eco`), lock, design and bench checks of the speed grade (`srp_1120`, bench at 0.893 ns), four-state run, set-up rebuild test, flow through placement and scan stitching, early sign-off, floorplan and scan checks, scan shift simulation |
| `make setup` | seven-layer platform in `build/platform/asap7_m7`, derived from the installed ASAP7 platform |
| `make synth` | synthesized netlist `build/srp/1_synth.v` |
| `make place` | floorplan, power grid, placed database and trial global route in `build/srp` |
| `make scan` | scan chains stitched by placement (`4_1_scan.odb`) |
| `make cts` | clock trees and timing repair (`5_cts.odb`) |
| `make route` | global and detailed routing on M2 to M7 with fill (`6_route.odb`) |
| `make final` | final database, DEF, netlists, SDC and SPEF (`7_final.*`) |
| `make gds` | GDS streamed with the platform's layer map (`7_final.gds`) |
| `make views` | abstract LEF, a Liberty timing model for each corner and the constraints of each mode in `build/srp/views` |
| `make handoff` | the hand-off set in `build/srp/handoff`: GDS, abstract, timing models, netlists, SPEF for each corner, constraints of each mode and scan chains, with checksums |
| `make check-views` | the timing models against flat timing of the routed netlist at the ports, at SS and FF, and the same check on a planted model |
| `make views-update` | copies the rebuilt abstract and timing models into `views/`, to be committed after each full run |
| `make signoff` | every stage of the three designs from a clean checkout (`make layouts`: `srp` and its ECO at `THREADS`, the speed grade beside them at `THREADS_1120`, default 6), `signoff run` in full on `signoff/srp.toml`, `signoff/srp_eco.toml` and `signoff/srp_1120.toml`, and the project's own checks on the three final databases; the checks of `srp_eco` (at `THREADS_ECO_SIGNOFF`, default 4) and of the speed grade (at `THREADS_1120`) run beside those of `srp`, after `srp`'s bump sources are written |
| `make DESIGN=srp_1120 TARGET` | any stage target above (`synth` to `handoff`, `views-update`, `check-views`) for the 1.12 GHz speed grade, in `build/srp_1120` with its own keys; `make speed-grade` builds its hand-off set at `THREADS_1120` |
| `make early` | `signoff run --early` on the placed database |
| `make eco-source`, `make eco-synth` | the patched copy of RTL and bench in `build/eco/table_error`, and its synthesis `build/srp_eco/1_synth.v` |
| `make eco-layout`, `eco-final`, `eco-gds`, `eco-views`, `eco-handoff` | the table-error ECO on the frozen design's final database and its later stages, in `build/srp_eco` |
| `make eco-views-update` | copies the ECO's rebuilt abstract and timing models into `views/eco/` |
| `make eco-picture` | close-up of the ECO's cells, `runs/eco-table-error.png` |

`build/` holds every result and may be a link to a cache folder. Each stage keeps a key of its inputs'
content in `build/stamps`, so a stage runs again when the content of an input changes, not its date.
