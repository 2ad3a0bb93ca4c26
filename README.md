# Simeulue-SRP

Simeulue-SRP (top module `srp`) is the SRv6 segment-list processor of one ingress pipeline of a router
ASIC. It looks up up to two segments of a packet per pass in four hashed lookup ways with SEC-DED, reads
the behavior and adjacency table, and then forwards a 256-bit result to the rewrite stage or recirculates
the packet with its remaining segments held in a 64-entry context store. Tables and counters are
programmed through an AXI4-Lite slave. The block is one flat level in ASAP7 on a seven-metal stack (M1 to
M7, with M8 and M9 removed) with 12 SRAM macros. One RTL is built in two speed grades: `srp` at 943 ps
(1.06 GHz) and `srp_1120` at 893 ps (1.12 GHz).

![Routed layout of srp, run S27, M2 to M5](runs/routed.png)

The specification is in `doc/interface.rst`, the plan with its floorplan, clocking and budgets in
`doc/plan.rst`, the chip's obligations in `doc/integration.rst`, the review findings in
`doc/design_review.rst` and the releases in `doc/release_notes.rst`. Run records are in `runs/`, with the
run table in `runs/runs.rst`.

## Status

Release 4.0 is the RTL of this tree (ID revision 3): the table-error change of release 2.0 (result code 3)
is part of it, and a table write or fill whose last entry was written before a core reset took its reply
is answered OKAY (`doc/interface.rst`, sections 8.1 and 8.4). Both speed grades are built from it.

Run S27 is the release run: `make signoff RECORD=1 THREADS=8` on a clean checkout with an empty build
folder, at the files of commit 7e41cb9. It built both designs from synthesis and ran the sign-off command in
full on each and every own check (`runs/release-4.rst`, section 15):

| Design | Verdict | Failed or open checks |
|---|---|---|
| `srp` | **SIGNOFF PASS**, 29 checks passed | none |
| `srp_1120` | **SIGNOFF PASS**, 29 checks passed | none |

**Release 4.0 is signed off in both speed grades.** Every own check passed on both designs, the
bump-source steps, `round_trip` and the planted cases among them. Its databases equal those of run S26
(`make layouts` at commit 566aca9 in a copy of S25's build folder), and `srp`'s equal S25's.

The table-error ECO of release 2.0 (`eco/table_error`, `signoff/srp_eco.toml`, `tests/eco`, `views/eco`)
and its make targets run at commit 5c4a1b9; they are not part of the build or of CI since the change is
in the RTL.

## Targets

The following table gives each target of the specification against the figures of release run S27
(`runs/release-4.rst`, section 15), from the sign-off command and the own checks of its `make signoff`.
Timing is on extracted parasitics. The limits of `srp_1120` are those of `signoff/srp_1120.limits.toml`
(893 ps, port registers within 44.65 ps, 8.5 mW per SRAM).

| Target | Specification | `srp`, 943 ps (S27) | `srp_1120`, 893 ps (S27) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | slack at least 0 | met, +5.8 ps | met, +1.5 ps |
| Hold at SS and FF | slack at least 0 | met in both modes (+7.5 ps at FF, +22.1 ps at SS) | met in both modes (+5.8 ps at FF, +8.8 ps at SS) |
| Slew and capacitance at every corner | at most 320 ps | met (301.1 ps at SS; 13.8 fF against 23.0 fF) | met (300.9 ps at SS; 14.1 fF against 23.0 fF) |
| AXI4-Lite clock, `clk` divided by two | means within 25 ps | 1,886 ps: met, means 2.0 ps apart at SS (501.4 and 499.4 ps) | 1,786 ps: met, 3.1 ps apart at SS (479.6 and 482.7 ps) |
| Port registers against the mean clock arrival | within 5% of the period | met, 41.8 ps at SS against 47.15 ps | met, 37.5 ps at SS against 44.65 ps |
| Clock-pin slew at TT | at most 60 ps | met, 45.8 ps | met, 49.3 ps |
| Scan shift | 100 MHz, 16 chains | 16 chains, shift simulation passes on the final netlist | 16 chains, shift simulation passes on the final netlist |
| Latency, active segments to decision | at most 11 cycles | 11 | 11 (bench at 0.893 ns) |
| Pass rate, sustained workload | 100% | 100% | 100% |
| SLVT share of cells | at most 28% | 5.69% (own check) | 8.50% (own check) |
| Flops behind clock gates | at least 90% | 99.25% (own check) | 99.25% (own check) |
| Idle standard-cell power against the workload | at most 15% | 8.09% (own check) | 8.07% (own check) |
| Floorplan | 3:2, 48% starting utilization | 246.24 x 164.16 um die (40,423 um2), own check passes; 50.97% final | the same die, own check passes; 51.07% final |
| Signal layers | M2 to M7 | no shape above M7 in the GDS (own check) | no shape above M7 in the GDS (own check) |
| Static IR drop, fed from the bumps | at most 3% (21 mV) per rail | 8 mW per SRAM: met, VDD 18.9 mV (2.71%), VSS 16.4 mV (2.35%) | 8.5 mW per SRAM: met, VDD 19.3 mV (2.75%), VSS 17.4 mV (2.49%) |
| SRAM macros | 12 | 12 | 12 |
| Line and branch coverage | at least 90% | 97.4% and 97.3% | 97.4% and 97.3% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one proved equivalent), 19 of 20 | 30 of 30 (one proved equivalent), 19 of 20 |

The specification estimates about 50,000 cells. The design holds its full function, four lookup ways
and 12 macros in 30,352 cells at synthesis (S24 to S27). Five or six ways were not taken: trial synthesis gave
about 1,600 cells a way, and a row of five or six 84 um way macros with their facing channels does not
fit a 3:2 core at 48% starting utilization, by about 17 um with five ways (`runs/synthesis-ways.rst`).

## Open items

- `signoff/pending` keeps two rows for weaknesses of the flow that no sign-off check judges
  (`eco_repair`, `placed_overflow`).
- One mutant survives the bench: the core reset term of the slot scheduler's tracking clock gate
  inverted. The registers behind that gate that have a reset also keep it open, so the term makes no
  difference at the ports; the prover could not settle it.
- The detailed router stops in track assignment when the kit's Pad layer lies directly above M7, as it
  does once M8, M9 and their vias are removed. The routing stage therefore reads its design through DEF
  with a run-time technology copy without Pad; the derived platform keeps Pad
  (`flow/scripts/route_input.tcl`, `doc/integration.rst` section 10).
- The ECO's detailed routing can stop with DRT-1231 on a pin of a net that repair did not touch. The
  stage then destroys that net's wires and starts the router again from the repaired database in a new
  session, up to 30 times; S27 needed none on `srp` and two on `srp_1120`.
- The ECO's repair times its new and changed nets without wires (pending row `eco_repair`). Its setup
  repair therefore makes only threshold swaps and sizing, no pin swaps; nets short of 16 ps of setup plus
  0.5 ps for each ps of their worst load slew are closed to its hold repair; and a load over the slew
  limit whose slew comes mostly from the wire takes a BUFx6f half way along the wire before
  `repair_design`, which would buffer it at the driver (in S27 one on the speed grade, none on `srp`).
  The threshold pass on the routed result swaps cells and the registers that end failing paths to SLVT,
  which changes no wire.
- The ECO takes out a hold buffer that the tree or routing stage put on an input port's own net where
  setup through it is short and its hold paths allow, and it moves the clock of `u_context`'s 126 pending
  registers later with one buffer after their clock gate, since their paths from `in_valid` were the
  worst of S24 and the paths that they launch keep over 100 ps of slack
  (`flow/scripts/eco_repair.tcl`).
- The ECO's routing takes out a supply stack whose M6 pad carries one of its last markers, ahead of the
  routed database, so that the routed and final databases match (none in S27).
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
| `make signoff` | every stage of both designs from a clean checkout (`make layouts`: `srp` at `THREADS`, the speed grade beside it at `THREADS_1120`, default 6), `signoff run` in full on `signoff/srp.toml` and `signoff/srp_1120.toml`, and the project's own checks on both final databases; the speed grade's checks run beside those of `srp` at `THREADS_1120`, and the target fails if any own check fails, the bump-source steps included (seen once with `tests/cases/sources_planted_openroad.sh` in place of OpenROAD, `runs/release-4.rst` section 16) |
| `make DESIGN=srp_1120 TARGET` | any stage target above (`synth` to `handoff`, `views-update`, `check-views`) for the 1.12 GHz speed grade, in `build/srp_1120` with its own keys; `make speed-grade` builds its hand-off set at `THREADS_1120` |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every result and may be a link to a cache folder. Each stage keeps a key of its inputs'
content in `build/stamps`, so a stage runs again when the content of an input changes, not its date.
