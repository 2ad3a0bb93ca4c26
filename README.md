# Simeulue-SRP

Simeulue-SRP (top module `srp`) is the SRv6 segment-list processor of one ingress pipeline of a router
ASIC. It looks up up to two segments of a packet per pass in four hashed lookup ways with SEC-DED, reads
the behavior and adjacency table, and then forwards a 256-bit result to the rewrite stage or recirculates
the packet with its remaining segments held in a 64-entry context store. Tables and counters are
programmed through an AXI4-Lite slave. The block is one flat level in ASAP7 on a seven-metal stack (M1 to
M7, with M8 and M9 removed) at 943 ps (1.06 GHz), with 12 SRAM macros.

![Routed layout of run S4, M2 to M5](runs/routed.png)

The specification is in `doc/interface.rst`, the plan with its floorplan, clocking and budgets in
`doc/plan.rst`, the chip's obligations in `doc/integration.rst` and the review findings in
`doc/design_review.rst`. Run records are in `runs/`, with the run table in `runs/runs.rst`.

## Status

The block is **not signed off**. The latest full run, S4, took the RTL of commit 3144274 with the flow
scripts of commit 6e9a14a from synthesis through `make signoff`, which ended with SIGNOFF OPEN: 22 checks
pass, and routing, ir, drc, lvs, slack, clocks and electrical stay open (`runs/closure-pass.rst`,
`signoff/pending`). `runs/signoff.csv` comes from S4's recording run. Every own check of `make signoff`
passes except the verdict and the clock report, which finds the mean `axi_clk` arrival 33.5 ps after
that of `clk` at SS against 25 ps.

S4 closed most of the gap that S3 left after routing. The timing correlation record
(`runs/timing-correlation.rst`) traced S3's -521.9 ps to wires that global routing sent round the way
row, where M6 is the only horizontal layer and the grid had taken half of it over the macros. Without
those straps, and with repair on global-route parasitics, S4 reached global route with no overflow and
+2.8 ps, and sign-off read -59.3 ps. Commit 3144274 is the RTL freeze candidate; its change from 34deb04
was called for by the `rtl` report of S3, and `rtl` and `structure` pass in S4.

Two changes were made after S4 and go into run S5, whose sign-off had not ended when these files
were written (`runs/closure-pass.rst`, section 5): clock tree run C9 takes delay buffers off the ends of
the tree builder's balancing chains that overshoot on a few gated branches (port registers 45.7 ps from
the mean on placement parasitics, from 65.4 ps), and the ECO stage repairs setup, hold and slew on the
routed database and routes the changed nets again (`flow/scripts/eco_repair.tcl`). The power grid
record (`runs/power-grid.rst`) gives twelve grids judged by the early estimate; the best one needs M6
over every macro, which the way row cannot give up, so the grid of S4 stays.

## Targets

The following table gives each target of the specification against the latest measured figure, from
sign-off run S4 unless another run is named (`runs/runs.rst`). Timing is on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps, slack at least 0 | -59.3 ps on 410 endpoints (+2.8 ps at global route) | S4 |
| Hold at SS and FF | slack at least 0 | -28.4 ps at SS, -17.8 ps at FF, 5 endpoints | S4 |
| AXI4-Lite clock | 1,886 ps, `clk` divided by two | met | S4 |
| Port registers against the mean clock arrival | within 5% of the period (47.15 ps) | 92.6 ps at SS, 72 of 1,134 | S4 |
| Clock-pin slew at TT | at most 60 ps | 88.7 ps on 6 pins | S4 |
| Scan shift | 100 MHz, 16 chains | 16 chains, shift simulation passes on the final netlist; shift hold -28.4 ps | S4 |
| Latency, active segments to decision | at most 11 cycles | 11 | S4 |
| Pass rate, sustained workload | 100% | 100% | S4 |
| SLVT share of cells | at most 28% | passes (own check) | S4 |
| Flops behind clock gates | at least 90% | passes (own check) | S4 |
| Idle standard-cell power against the workload | at most 15% | passes (own check) | S4 |
| Floorplan | 3:2, 48% starting utilization | 246.24 x 164.16 um die (40,423 um2), fixed at the freeze outline (own check passes) | S4 |
| Signal layers | M2 to M7 | no shape above M7 in the GDS (own check) | S4 |
| Static IR drop, 8 mW per SRAM, fed from the bumps | at most 3% (21 mV) per rail | VDD 26.1 mV, VSS 32.8 mV | S4 |
| SRAM macros | 12 | 12 | S4 |
| Line and branch coverage | at least 90% | 97.4% and 97.3% | S4 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one proved equivalent), 19 of 20 | S4 |

The specification estimates about 50,000 cells. The design holds its full function, four lookup ways
and 12 macros in 30,219 cells at synthesis (S4). Five or six ways were not taken: trial synthesis gave
about 1,600 cells a way, and a row of five or six 84 um way macros with their facing channels does not
fit a 3:2 core at 48% starting utilization, by about 17 um with five ways (`runs/synthesis-ways.rst`).

## Open items

Every check that still fails stands in `signoff/pending` with its figure. Besides those, the following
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
- An ECO's detailed routing keeps the existing wires, but it can stop with DRT-1231 on a macro pin of
  a net that repair did not touch; routing that net again starts a full routing (run S5). The ECO
  stage has not yet completed on a routed database.
- The clock trees are balanced on placement parasitics with the platform's clock wire estimate. Routed,
  the `clk` tree of S4 came out 44 ps faster and `axi_clk` 37 ps faster than estimated, so the two
  trees, 26.7 ps apart on placement parasitics, ended 33.5 ps apart.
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
