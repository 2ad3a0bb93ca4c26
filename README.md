# Simeulue-SRP

Simeulue-SRP (top module `srp`) is the SRv6 segment-list processor of one ingress pipeline of a router
ASIC. It looks up up to two segments of a packet per pass in four hashed lookup ways with SEC-DED, reads
the behavior and adjacency table, and then forwards a 256-bit result to the rewrite stage or recirculates
the packet with its remaining segments held in a 64-entry context store. Tables and counters are
programmed through an AXI4-Lite slave. The block is one flat level in ASAP7 on a seven-metal stack (M1 to
M7, with M8 and M9 removed) at 943 ps (1.06 GHz), with 12 SRAM macros.

![Routed layout of run S3, M2 to M5](runs/routed.png)

The specification is in `doc/interface.rst`, the plan with its floorplan, clocking and budgets in
`doc/plan.rst`, the integration notes with the hand-off set and the chip's obligations in
`doc/integration.rst`, the release notes in `doc/release_notes.rst` and the review findings in
`doc/design_review.rst`. Run records are in `runs/`, with the run table in `runs/runs.rst`. The abstract
and the timing models of run S3 are committed under `views/`; they are rebuilt from each full run and
must be copied there again (`make views-update`) and committed after the next one.

## Status

The block is **not signed off**. The first full pass (`runs/first-full-pass.rst`, run S1) took commit
037b299 through routing, GDS, views and `make signoff` in both modes. The changes that its reports called
for (registered `rst_n`, alternating output heads, per-pair SRAM address selects, an SRAM clock branch
with repeaters and per-SRAM targets, port-register trims, bump-fed IR sources) went into the latest full
run, S3, on the design of commit b4d4bc9, which ends with SIGNOFF FAIL as well. Every failing item stands
in `signoff/pending` with its figure. The main misses are timing after routing (setup -521.9 ps at SS on a
long routed wire of the parser stream, hold -98.4 ps, no repair after routing yet), port-register skew
(73 ps against 47 ps), static drop at the context-state SRAM (25.3 mV on VDD, 31.7 mV on VSS against
21 mV), and routing markers at the pin edges of the context-segment SRAMs. Commit 3144274 is the RTL
freeze candidate. Its RTL changes were called for by the clock tree and first full-pass reports
(`runs/clock-tree.rst`, `runs/first-full-pass.rst`), up to the earlier candidate 34deb04, and by the
`rtl` report of sign-off run S3. That report found 13 result bits differing from the RTL, because
synthesis had merged the queue registers of the reserved bits and bit 3 of the result code, which are
always 0. Commit 3144274 therefore drives these bits as constants at the `rw_data` port. The `rtl` and
`structure` checks pass on a placed and scan-stitched database of that commit, and have not yet been
run on a routed one.

## Targets

The following table gives each target of the specification against the latest measured figure, from
sign-off run S3 unless another run is named (`runs/runs.rst`). Timing is on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps, slack at least 0 | -521.9 ps (+2.1 ps after the clock tree, placement parasitics) | S3, C7 |
| Hold at SS and FF | slack at least 0 | -95.5 ps at SS, -98.4 ps at FF (+5.7 ps after the clock tree) | S3, C7 |
| AXI4-Lite clock | 1,886 ps, `clk` divided by two | inside the setup figure above | S3 |
| Port registers against the mean clock arrival | within 5% of the period (47.15 ps) | 73.1 ps at SS | S3 |
| Clock-pin slew at TT | at most 60 ps | 152.5 ps on 81 pins | S3 |
| Scan shift | 100 MHz, 16 chains | 16 chains, shift simulation passes on the final netlist; shift setup +5.09 ns, shift hold -98.4 ps | S3 |
| Latency, active segments to decision | at most 11 cycles | 11 | S3 |
| Pass rate, sustained workload | 100% | 100% | S3 |
| SLVT share of cells | at most 28% | passes (own check) | S3 |
| Flops behind clock gates | at least 90% | passes (own check) | S3 |
| Idle standard-cell power against the workload | at most 15% | passes (own check) | S3 |
| Floorplan | 3:2, 48% starting utilization | 245 x 164 um die, 48.14% at the floorplan (own check passes) | S3 |
| Signal layers | M2 to M7 | no shape above M7 in the GDS (own check) | S3 |
| Static IR drop, 8 mW per SRAM, fed from the bumps | at most 3% (21 mV) per rail | VDD 25.3 mV, VSS 31.7 mV | S3 |
| Cells | about 50,000 (estimate) | 30,002 at synthesis | S3 |
| SRAM macros | 12 | 12 | S3 |
| Line and branch coverage | at least 90% | 97.4% and 97.3% | S3 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one proved equivalent), 19 of 20 | S3 |

## Open items

Every check that still fails stands in `signoff/pending` with its figure. Besides those, the following
weaknesses are known:

- One mutant survives the bench: the core reset term of the slot scheduler's tracking clock gate
  inverted. The registers behind that gate that have a reset also keep it open, so the term makes no
  difference at the ports; the prover could not settle it.
- The cell count, 27,948 at synthesis and about 37,000 after placement repair, is well under the
  specification's estimate of about 50,000. Six lookup ways would add about 3,200 cells but do not fit
  the floorplan (`runs/synthesis-ways.rst`), so the block stays at four ways.
- The detailed router stops in track assignment when the kit's Pad layer lies directly above M7, as it
  does once M8, M9 and their vias are removed. The routing stage therefore reads its design through DEF
  with a run-time technology copy without Pad; the derived platform keeps Pad
  (`flow/scripts/route_input.tcl`). Repair on global-route parasitics made no progress in 25 minutes and
  was taken out of the routing stage.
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
