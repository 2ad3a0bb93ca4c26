# Simeulue-SRP

Simeulue-SRP (top module `srp`) is the SRv6 segment-list processor of one ingress pipeline of a router
ASIC. It looks up up to two segments of a packet per pass in four hashed lookup ways with SEC-DED, reads
the behavior and adjacency table, and then forwards a 256-bit result to the rewrite stage or recirculates
the packet with its remaining segments held in a 64-entry context store. Tables and counters are
programmed through an AXI4-Lite slave. The block is one flat level in ASAP7 on a seven-metal stack (M1 to
M7, with M8 and M9 removed) with 12 SRAM macros. One RTL is built in two speed grades: `srp` at 943 ps
(1.06 GHz) and `srp_1120` at 893 ps (1.12 GHz).

![Routed layout of srp, run S24, M2 to M5](runs/routed.png)

The specification is in `doc/interface.rst`, the plan with its floorplan, clocking and budgets in
`doc/plan.rst`, the chip's obligations in `doc/integration.rst`, the review findings in
`doc/design_review.rst` and the releases in `doc/release_notes.rst`. Run records are in `runs/`, with the
run table in `runs/runs.rst`.

## Status

Release 4.0 is the RTL of this tree (ID revision 3): the table-error change of release 2.0 (result code 3)
is part of it, and a table write or fill whose last entry was written before a core reset took its reply
is answered OKAY (`doc/interface.rst`, sections 8.1 and 8.4). Both speed grades are built from it.

**Release 4.0 is not signed off.** Run S24 built both grades from synthesis (`make layouts` from an empty build folder at commit 7d24d61, eight and six threads; its
ECO and final stages were run again at commit 84cb340 on the same routed databases), and `make signoff
RECORD=1` at commit 9a0232a ran the sign-off command and every own check on them in that build folder,
with no stage run again (`runs/release-4.rst`):

| Design | Verdict | Failed checks |
|---|---|---|
| `srp` | SIGNOFF FAIL, 27 checks passed | slack: setup -10.3 ps at SS on 13 endpoints, `in_valid` into `u_context.pending_data`; ir: 33.9 mV on VSS (4.85%) at one clock buffer at a row end between `g_way[0]` and `g_way[1]` |
| `srp_1120` | SIGNOFF FAIL, 26 checks passed | slack: setup -44.9 ps at SS on 102 endpoints on the same path; ir: 22.5 mV on VDD and 21.9 mV on VSS; routing and record only on pending rows that S24 left without a miss, now removed |

Hold, routing, DRC, LVS, equivalence, the bench, coverage and mutants pass on both. Of the own checks,
`round_trip` fails on `srp` (the final stage takes out two VSS stacks at router markers, so 26 shapes
differ from the routed database), and its planted case `trip_bad` fails with it, since the databases
already differ and the planted shape is caught only in the GDS. Besides the rows that carry the sign-off
command and its verdict, every other own check passed on both designs. Each miss stands in `signoff/pending` with its figure and cause.

The last signed-off database is release 1.4 (commit d353e31, RTL of commit 3144274, release run S20),
which has the table-access fault above. The table-error ECO of release 2.0 (`eco/table_error`,
`signoff/srp_eco.toml`, `tests/eco`, `views/eco`) and its make targets run at commit 5c4a1b9; they are
not part of the build or of CI since the change is in the RTL.

## Targets

The following table gives each target of the specification against the figures of run S24 (`make
layouts` from an empty build folder at commit 7d24d61 with the ECO and final stages of commit 84cb340;
`runs/release-4.rst`), with the sign-off command's and the own checks' figures of `make signoff` on it.
Timing is on extracted parasitics. The limits of `srp_1120` are those of `signoff/srp_1120.limits.toml` (893 ps, port registers within 44.65 ps, 8.5 mW per SRAM).

| Target | Specification | `srp`, 943 ps (S24) | `srp_1120`, 893 ps (S24) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | slack at least 0 | **missed**, -10.3 ps on 13 endpoints, `in_valid` into `u_context.pending_data` | **missed**, -44.9 ps on 102 endpoints, the same path |
| Hold at SS and FF | slack at least 0 | met in both modes (+5.9 ps at FF, +17.8 ps at SS) | met in both modes (+4.7 ps at FF, +19.6 ps at SS) |
| Slew and capacitance at every corner | at most 320 ps | met (288.8 ps at SS; 13.8 fF against 23.0 fF) | met (296.2 ps at SS; 13.6 fF against 23.0 fF) |
| AXI4-Lite clock, `clk` divided by two | means within 25 ps | 1,886 ps: met, means 4.1 ps apart at SS (514.0 and 518.1 ps) | 1,786 ps: met, 11.3 ps apart at SS (473.0 and 461.7 ps) |
| Port registers against the mean clock arrival | within 5% of the period | met, 43.0 ps at SS against 47.15 ps | met, 29.2 ps at SS against 44.65 ps |
| Clock-pin slew at TT | at most 60 ps | met, 46.6 ps | met, 54.8 ps |
| Scan shift | 100 MHz, 16 chains | 16 chains, shift simulation passes on the final netlist | 16 chains, shift simulation passes on the final netlist |
| Latency, active segments to decision | at most 11 cycles | 11 | 11 (bench at 0.893 ns) |
| Pass rate, sustained workload | 100% | 100% | 100% |
| SLVT share of cells | at most 28% | 6.08% (own check) | 8.47% (own check) |
| Flops behind clock gates | at least 90% | 99.25% (own check) | 99.25% (own check) |
| Idle standard-cell power against the workload | at most 15% | 8.13% (own check) | 8.05% (own check) |
| Floorplan | 3:2, 48% starting utilization | 246.24 x 164.16 um die (40,423 um2), own check passes; 50.99% final | the same die, own check passes; 51.06% final |
| Signal layers | M2 to M7 | no shape above M7 in the GDS (own check) | no shape above M7 in the GDS (own check) |
| Static IR drop, fed from the bumps | at most 3% (21 mV) per rail | 8 mW per SRAM: VDD 20.3 mV (2.90%); VSS **missed**, 33.9 mV (4.85%) at one clock buffer | 8.5 mW per SRAM: **missed**, VDD 22.5 mV (3.21%), VSS 21.9 mV (3.13%) |
| SRAM macros | 12 | 12 | 12 |
| Line and branch coverage | at least 90% | 97.4% and 97.3% | 97.4% and 97.3% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one proved equivalent), 19 of 20 | 30 of 30 (one proved equivalent), 19 of 20 |

The specification estimates about 50,000 cells. The design holds its full function, four lookup ways
and 12 macros in 30,352 cells at synthesis (S24). Five or six ways were not taken: trial synthesis gave
about 1,600 cells a way, and a row of five or six 84 um way macros with their facing channels does not
fit a 3:2 core at 48% starting utilization, by about 17 um with five ways (`runs/synthesis-ways.rst`).

## Open items

The misses of release 4.0 stand in `signoff/pending` with their figures (`runs/release-4.rst`):

- Setup of both grades, from the `in_valid` port through about 450 ps of logic into
  `u_context.pending_data`, whose registers are clocked 53 to 68 ps ahead of the port budget's reference
  arrival once OCV is applied. On `srp` the path carries `hold904`, which the routing stage's hold repair
  put on the port's own net (18 ps at SS), and the flow's timing of S24's final database without it reads
  +5.0 ps. On `srp_1120` it carries `hold869`, a hold buffer of the ECO's first round (93.5 ps with its
  input wire). The ECO stage now keeps its own hold repair off input ports' nets and places a new hold
  buffer with one load on that load; neither removed the miss in S24.
- Static drop: `srp` drops 33.9 mV on VSS at one first-level clock buffer at the west end of a row in the
  channel between `g_way[0]` and `g_way[1]` (7 nodes of that rail segment over the limit, the next worst
  node 20.4 mV); `srp_1120` drops 22.5 mV on VDD and 21.9 mV on VSS at 8.5 mW per SRAM. The grid is
  release 1.4's, which read 19.0 and 18.6 mV in S20 with another placement.
- The final stage takes out a supply stack whose M6 pad carries one of the ECO routing's last markers
  (two on `srp` in S24). The routed and final databases then differ by 26 shapes, so the own checks
  `round_trip` and its planted case fail on `srp`; the removal belongs in the ECO's routing.
- `signoff/pending` also keeps two rows for weaknesses of the flow that no sign-off check judges
  (`eco_repair`, `placed_overflow`), with figures of run S19.
- One mutant survives the bench: the core reset term of the slot scheduler's tracking clock gate
  inverted. The registers behind that gate that have a reset also keep it open, so the term makes no
  difference at the ports; the prover could not settle it.
- The detailed router stops in track assignment when the kit's Pad layer lies directly above M7, as it
  does once M8, M9 and their vias are removed. The routing stage therefore reads its design through DEF
  with a run-time technology copy without Pad; the derived platform keeps Pad
  (`flow/scripts/route_input.tcl`, `doc/integration.rst` section 10).
- The ECO's detailed routing can stop with DRT-1231 on a pin of a net that repair did not touch. The
  stage then destroys that net's wires and starts the router again from the repaired database in a new
  session, up to 30 times; S24 needed three restarts on `srp` (a scan enable, then two read-data pins of
  `u_context.g_segment[1]`) and one on `srp_1120`.
- The ECO's repair times its new and changed nets without wires (pending row `eco_repair`), which is how
  the hold buffers above were misjudged. The threshold pass on the routed result swaps cells and the
  registers that end failing paths to SLVT, which changes no wire; on S24's `in_valid` path every cell was
  SLVT already.
- Every extraction of the flow reads the kit's extraction rules and the platform's technology, as
  sign-off does. Every extracted-timing session reads the constraints again after its SPEF, since the
  port budgets refer to a register picked at the mean clock arrival from the parasitics loaded.
- The flow's constraints hold `scan_en` at 0, so shift-mode hold is repaired only in the ECO stage,
  on extracted parasitics.
- The SRAM models (fakeram) have typical views only, so every SRAM figure is an estimate and sign-off
  applies a 10% derate to them.

There is one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/srp.toml` with the locked limits in `signoff/srp.limits.toml`, and for the 1.12 GHz speed grade in `signoff/srp_1120.toml` with `signoff/srp_1120.limits.toml` |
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
| `.ci/run` | the test command: lock, design, bench, mutants and coverage checks of `srp`, lock, design and bench checks of the speed grade (`srp_1120`, bench at 0.893 ns), four-state run, set-up rebuild test, flow through placement and scan stitching, early sign-off, floorplan and scan checks, scan shift simulation |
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
| `make signoff` | every stage of both designs from a clean checkout (`make layouts`: `srp` at `THREADS`, the speed grade beside it at `THREADS_1120`, default 6), `signoff run` in full on `signoff/srp.toml` and `signoff/srp_1120.toml`, and the project's own checks on both final databases; the speed grade's checks run beside those of `srp` at `THREADS_1120`, and the target fails if any own check fails, the bump-source steps included |
| `make DESIGN=srp_1120 TARGET` | any stage target above (`synth` to `handoff`, `views-update`, `check-views`) for the 1.12 GHz speed grade, in `build/srp_1120` with its own keys; `make speed-grade` builds its hand-off set at `THREADS_1120` |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every result and may be a link to a cache folder. Each stage keeps a key of its inputs'
content in `build/stamps`, so a stage runs again when the content of an input changes, not its date.
