# Simeulue-SRP

Simeulue-SRP (top module `srp`) is the SRv6 segment-list processor of one ingress pipeline of a router
ASIC. It looks up up to two segments of a packet per pass in four hashed lookup ways with SEC-DED, reads
the behavior and adjacency table, and then forwards a 256-bit result to the rewrite stage or recirculates
the packet with its remaining segments held in a 64-entry context store. Tables and counters are
programmed through an AXI4-Lite slave. The block is one flat level in ASAP7 on a seven-metal stack (M1 to
M7, with M8 and M9 removed) at 943 ps (1.06 GHz), with 12 SRAM macros.

![Routed layout of release run S8, M2 to M5](runs/routed.png)

The specification is in `doc/interface.rst`, the plan with its floorplan, clocking and budgets in
`doc/plan.rst`, the chip's obligations in `doc/integration.rst` and the review findings in
`doc/design_review.rst`. Run records are in `runs/`, with the run table in `runs/runs.rst`.

## Status

The block is **not signed off**. The latest release run, S8, was `make signoff RECORD=1`
from a clean clone of commit a4e3c1c with an empty build folder, at eight threads, on the RTL of commit
3144274. It ended with SIGNOFF FAIL: 22 checks pass, routing, slack and clocks stay open, and ir, drc,
lvs and rebuilt failed only on their records: the drop, the rule deck and LVS all pass in S8, so their
pending rows were no longer needed and are gone, and `views/` still held the models of S6 (they now
come from S8). Every own check of `make signoff` passed. `runs/signoff.csv` and `views/` come from S8
(`runs/closure-pass.rst`, section 8).

S8 is the first full run of the power grid without M6 over the way row and of the grid's via-stack
fixes: the drop is 19.0 mV on VDD and 19.3 mV on VSS against 21 mV, the rule deck finds no class
beyond a stock block's, LVS passes, and the router check finds 3 spacing markers and no short. What
stays open:

- setup -38.2 ps at SS on 82 endpoints, through a clone that the ECO's repair added and timed without
  its wires (-36.1 ps on the routed database before the ECO);
- shift-mode hold -15.1 ps at SS on 24 scan-enable pins, which no stage repaired because the flow
  holds `scan_en` at 0;
- port registers up to 49.7 ps from the mean clock arrival at SS against 47.15 ps (57 of 1,134), and
  clock-pin slew 67.2 ps at TT against 60 ps on the four far registers of one input-stage leaf;
- 3 router spacing markers at SRAM pin edges.

The flow has changed since S8 at each of the first three causes, each change judged on S8's
databases in trial runs (`runs/runs.rst`, T2 to T7): the ECO repairs setup only by sizing and
threshold swaps and has a hold pass of its own for the scan pins in shift mode, and the clock tree
buffers the far groups of long leaves and takes out the delay buffers below forks of late gated
branches (global route -31.7 ps before repair against -52.4 ps).

Run S9 routed part of these from S8's scan-stitched database: the leaf split brought clock-pin slew
to 44.4 ps (met) and its shift-mode hold pass met shift hold, but that pass then repaired every
shift-mode endpoint, and its buffers on functional paths broke functional setup (-103.8 ps), and a
rule that routed a whole SRAM bus again after lost pin access left 3 shorts (1 LVS short). Both have
been corrected since and not rerun (`runs/closure-pass.rst`, section 10). No full run has taken the
flow as it now stands.

## Targets

The following table gives each target of the specification against the latest measured figure, from
release run S8 unless another run is named (`runs/runs.rst`). Timing is on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps, slack at least 0 | -38.2 ps on 82 endpoints (-36.1 ps before the ECO; S9 -103.8 ps, section 10 of the closure pass record) | S8 |
| Hold at SS and FF | slack at least 0 | functional mode met (+9.1 ps at FF); shift mode -15.1 ps at SS on 24 endpoints (met in S9) | S8 |
| Slew and capacitance at every corner | at most 320 ps | met (301.4 ps, 18.1 fF against 23.0 fF) | S8 |
| AXI4-Lite clock | 1,886 ps, `clk` divided by two | met; mean arrivals 4.1 ps apart at SS against 25 ps (own clock report) | S8 |
| Port registers against the mean clock arrival | within 5% of the period (47.15 ps) | 49.7 ps at SS, 57 of 1,134 (met at TT and FF) | S8 |
| Clock-pin slew at TT | at most 60 ps | 67.2 ps on 4 pins (44.4 ps, met, in S9) | S8 |
| Scan shift | 100 MHz, 16 chains | 16 chains, shift simulation passes on the final netlist | S8 |
| Latency, active segments to decision | at most 11 cycles | 11 | S8 |
| Pass rate, sustained workload | 100% | 100% | S8 |
| SLVT share of cells | at most 28% | 5.7% (own check) | S8 |
| Flops behind clock gates | at least 90% | 99.3% (own check) | S8 |
| Idle standard-cell power against the workload | at most 15% | 8.2% (own check) | S8 |
| Floorplan | 3:2, 48% starting utilization | 246.24 x 164.16 um die (40,423 um2), fixed at the freeze outline (own check passes) | S8 |
| Signal layers | M2 to M7 | no shape above M7 in the GDS (own check) | S8 |
| Static IR drop, 8 mW per SRAM, fed from the bumps | at most 3% (21 mV) per rail | VDD 19.0 mV (2.72%), VSS 19.3 mV (2.76%) | S8 |
| SRAM macros | 12 | 12 | S8 |
| Line and branch coverage | at least 90% | 97.4% and 97.3% | S8 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one proved equivalent), 19 of 20 | S8 |

The specification estimates about 50,000 cells. The design holds its full function, four lookup ways
and 12 macros in 30,219 cells at synthesis (S8). Five or six ways were not taken: trial synthesis gave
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
- The ECO's detailed routing can stop with DRT-1231 on a pin of a net that repair did not touch. The
  stage then destroys that net's wires and starts the router again from the repaired database in a new
  session, up to ten times (S8 needed five, all on one SRAM's read bus); started again in the same
  session, it routed every net anew (S6), and routing the whole bus again at once left shorts (S9).
- The ECO's repair times its new and changed nets without wires, since the extracted parasitics name
  only the nets that existed (pending row `eco_repair`). Its setup repair is therefore limited to
  sizing, pin swaps and threshold swaps since S8, which still left a gap of about 49 ps between its
  reading and the extraction in trial T4; the hold buffers it adds are still timed without
  their wires, and its functional hold repair may break setup.
- The flow's constraints hold `scan_en` at 0, so shift-mode hold is repaired only in the ECO stage,
  on extracted parasitics, and not at the clock tree or global route.
- The clock trees are balanced on placement parasitics. Since run C10 they use the M4 wire estimate,
  which put every register of S4's routed tree within 17 ps of its routed offset from the mean (44 ps
  with the platform's estimate); the `axi_clk` root is realigned after routing.
- The flow's changes after S8 (ECO repair moves, the shift-mode hold pass on scan pins, ten restarts
  for lost pin access, the split of long clock leaves and the trim of delay buffers below forks) have
  not been through a full sign-off run together; the trim is judged at global route only.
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
