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
`views/` equal the views that it wrote. Later commits change only documents, run records, pictures and
the pending list's text, no flow file and no RTL.

Run S19, the same flow run from a build seeded up to the floorplan with its ECO stage run again, had
passed sign-off before S20 with the same figures; S20 repeated its routing, ECO and threshold pass
exactly (`runs/closure-pass.rst`, sections 22 to 24).

## Targets

The following table gives each target of the specification against the latest measured figure, from
release run S20 unless another run is named (`runs/runs.rst`). Timing is on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps, slack at least 0 | met, +5.2 ps (-43.2 ps on the routed database before the ECO, -2.2 ps after the ECO's routing) | S20 |
| Hold at SS and FF | slack at least 0 | met in both modes (+7.9 ps at FF, +10.3 ps at SS) | S20 |
| Slew and capacitance at every corner | at most 320 ps | met (306.6 ps at FF, 17.4 fF against 23.0 fF) | S20 |
| AXI4-Lite clock | 1,886 ps, `clk` divided by two | met; mean arrivals 4.6 ps apart at SS against 25 ps (sign-off's means 485.4 and 490.0 ps) | S20 |
| Port registers against the mean clock arrival | within 5% of the period (47.15 ps) | met, 41.8 ps at SS (30.0 ps at TT) | S20 |
| Clock-pin slew at TT | at most 60 ps | met, 53.3 ps | S20 |
| Scan shift | 100 MHz, 16 chains | 16 chains, shift simulation passes on the final netlist | S20 |
| Latency, active segments to decision | at most 11 cycles | 11 | S20 |
| Pass rate, sustained workload | 100% | 100% | S20 |
| SLVT share of cells | at most 28% | 5.93% (own check) | S20 |
| Flops behind clock gates | at least 90% | 99.26% (own check) | S20 |
| Idle standard-cell power against the workload | at most 15% | 8.11% (own check) | S20 |
| Floorplan | 3:2, 48% starting utilization | 246.24 x 164.16 um die (40,423 um2), fixed at the freeze outline (own check passes) | S20 |
| Signal layers | M2 to M7 | no shape above M7 in the GDS (own check) | S20 |
| Static IR drop, 8 mW per SRAM, fed from the bumps | at most 3% (21 mV) per rail | VDD 19.0 mV (2.72%), VSS 18.6 mV (2.66%) | S20 |
| SRAM macros | 12 | 12 | S20 |
| Line and branch coverage | at least 90% | 97.4% and 97.3% | S20 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one proved equivalent), 19 of 20 | S20 |

The specification estimates about 50,000 cells. The design holds its full function, four lookup ways
and 12 macros in 30,219 cells at synthesis (S20). Five or six ways were not taken: trial synthesis gave
about 1,600 cells a way, and a row of five or six 84 um way macros with their facing channels does not
fit a 3:2 core at 48% starting utilization, by about 17 um with five ways (`runs/synthesis-ways.rst`).

## Open items

No sign-off check fails. `signoff/pending` keeps two rows for weaknesses of the flow that no sign-off
check judges (`eco_repair`, `placed_overflow`), each with its latest figure. Besides those, the following
weaknesses are known:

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
  session, up to ten times (S8 needed five, all on one SRAM's read bus, S10 to S13 two each); started
  again in the same session, it routed every net anew (S6), and routing the whole bus again at once
  left shorts (S9). Routing the nets of the router's last violations again did not clear them (trial
  T10) and added a short in S12, so the stage does not do it. S19 restarted once.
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
| `signoff` | the project's sign-off command, configured in `signoff/srp.toml` with the locked limits in `signoff/srp.limits.toml` |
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
| `.ci/run` | the test command: lock, design, bench and mutants checks, four-state run, set-up rebuild test, flow through placement and scan stitching, early sign-off, floorplan and scan checks, scan shift simulation |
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
| `make signoff` | every stage from a clean checkout, `signoff run signoff/srp.toml` in full, and the project's own checks |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every result and may be a link to a cache folder. Each stage keeps a key of its inputs'
content in `build/stamps`, so a stage runs again when the content of an input changes, not its date.
