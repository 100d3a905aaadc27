# Teasel-CWE

Teasel-CWE is the conditional write-if-match engine of an RDMA NIC's responder. Each operation arrives as four 512-bit beats (header, compare value, compare mask, payload). The engine reads the 64-byte line from host memory over a 512-bit AXI4 manager, compares it under the mask, merges the payload by byte enable and writes the line back only on a match. The old image returns on the response stream with the match status and the request tag, in completion order. Up to 64 operations are in flight, and operations on one line or one set of the hashed pending-line table are served in arrival order. Registers sit behind AHB-Lite on a separate fabric clock.

The block is implemented flat on ASAP7 at 1.0625 GHz (941 ps) in an L-shaped outline with 12 SRAM macros, and is revised by ECO for the top level's new pin plan.

![Routed design](runs/routed.png)

The picture (`make picture`, drawn from the final database of the repaired RTL's layout of the closing flow, commit e439054 flow) shows the macros in amber, the logic cells in grey and the signal wiring up to M7.

## Targets and results

The design is **not signed off**: both revisions sign off OPEN on the rate goal alone, the only item in `signoff/pending`. The RTL is the repaired RTL: RELEASEs in completion order, no header cycle lost at a control load and no stale snapshot after a long fabric reset (commit 09060d1), and a written-line RELEASE queue of four places, with `m_axi_bready` held while it fills (commit 5ff2010); `runs/rtl_repairs.rst` gives the causes. The delivered layout is that RTL's layout of the closing flow (commit e439054 flow; run record Sign-off runs, section "Layout of the closing flow (clean rebuild)"). `signoff run signoff/teasel_cwe.toml` on it ends SIGNOFF OPEN with every check passing but the rate goal: setup +4.35 ps at SS, hold +7.98 ps at FF, clock-pin slew 53.1 ps at TT, no pin over an electrical limit and no routing marker. Its revision for the new pin plan, an ECO on that base, signs off OPEN in the same way: the base kept, every port budget met, setup +2.69 ps, hold +7.42 ps and no electrical miss (`runs/eco.rst`, section "Revision on the layout of the closing flow"). The figures below are those two runs' unless a row names another. The records of earlier layouts, and of release 1.1 (frozen RTL), are in `runs/routing.rst`, `runs/signoff.rst` and `runs/eco.rst`.

| target | limit | measured | run |
|---|---|---|---|
| rate at the round-trip bound | 4.0 cycles per operation | 4.009 (open, `runs/rate.rst`) | sign-off bench, RTL of commit 5ff2010 |
| rate at a round trip of 4 x ENTRIES | reported only | 4.123 cycles per operation | as above |
| last R beat to first W beat | at most 7 cycles | 5 (8 with R beats bunched) | as above |
| turnaround behind a written line | 8 cycles plus the backlog term of `doc/interface.rst` | 8 in the report's case; at most 6 over the term | as above (`runs/rtl_repairs.rst`) |
| `m_axi_bready` low | at most 6 cycles, only after 3 B handshakes in 11 cycles | at most 4 cycles, after at least 5 | as above |
| coverage, mutants | 90% of lines and branches; 85% and 70% caught | 100% and 100%; 100% and 95% (one survivor, `runs/rtl_repairs.rst`) | as above |
| cells | about 46,000 planned | 40,519 after synthesis; 49,779 standard cells on the final database (+8.2%) | `make synth`; `make figures`, layout of the closing flow |
| utilization of the core L | 52% at floorplan | 52.2% at floorplan (outline 265.7 x 177.1 um fixed at freeze, die 47,057 um²); 58.3% on the final database | as above |
| core clock | 941 ps at SS, hold also at FF | setup +4.35 ps at SS (pass); hold +7.98 ps at FF, +12.05 ps at TT, +16.55 ps at SS (estimates) | `signoff run`, layout of the closing flow |
| hold margin for flat timing at the top | at least 6 ps at every corner and mode (own goal) | +7.98 ps (pass) | as above |
| SLVT share | at most 28% of cells | 4.4% (2,192 of 49,779) | `make figures`, as above |
| clock | port registers within 47 ps of their mean; clock-pin slew 60 ps at TT | 27.7 ps at SS; 53.1 ps (pass) | `signoff run`, as above |
| clk registers, own figure | within 60 ps; macros ahead of the register mean | 337.6 to 395.0 ps (57.4 ps, pass); latest macro 11.1 ps ahead of the mean (pass) | `make figures`, as above |
| slew, capacitance | 250 ps; the cells' limits | no pin over (pass) | `signoff run`, as above |
| routing, DRC, LVS | clean | pass | as above |
| static IR drop, power | 2% per rail; reported | 1.80% on VDD (11.3 mV at `clkbuf_2_2_0_clk`), 0.96% on VSS (pass); 125.7 mW at SS (estimates) | as above |
| scan shift, reset simulation | every chain shifts; no unknown control output | 16 chains, 10,334 flip-flops (pass); 2,698 samples known (pass) | `make scan-flush`, `make reset-sim`, as above |

Revised pin plan (ECO on the routed base, `signoff/teasel_cwe_eco.toml`), on the same layout:

| target | limit | measured | run |
|---|---|---|---|
| frozen base | ports, logic, clock tree, pins, outline and placement kept | pass (the ECO placement undid one resize whose cell legalization moved) | `signoff run`, ECO on the layout of the closing flow (`runs/eco.rst`) |
| cells changed | at most 1,500 | 286 by the sign-off command's count (the ECO's logs: 250 repeaters and 33 hold delay cells added; in place, 1 driver resized for port setup, 1 for slew and 1 inverter for a base path's setup) | as above |
| port budgets | transport 470 ps, write channels 489 ps (mode `func_revised`) | every moved port meets its budget (`m_axi_aw*` outputs +16.5 ps on the ECO route's extraction, `m_axi_awvalid` +16.4 ps at sign-off) | as above |
| core clock | 941 ps at SS, hold also at FF | setup +2.69 ps at SS in modes func and func_revised (pass); hold +7.42 ps at FF (estimates) | as above |
| hold margin for flat timing at the top | at least 6 ps (own goal) | +7.42 ps (pass) | as above |
| clock, IR drop, power | clock-pin slew 60 ps; 2% per rail; reported | 53.1 ps (pass); 1.83% on VDD (11.5 mV at `clkbuf_2_2_0_clk`), 0.96% on VSS (pass); 125.9 mW (estimates) | as above |
| slew, capacitance | 250 ps; the cells' limits | no pin over (pass) | as above |
| routing, DRC, LVS | clean | pass | as above |
| views, revised pin sides | every port on its revised side | `make eco-views` LEF check and `make check-floorplan-eco` pass | as above |

The macros have typical-only timing views, so every slack, power and IR figure is an estimate.

## Closed and open

Closed:

- The RTL, its testbench, the protocol models and the whole flow to GDS and the hand-off views, at full size, for the base and for the revised pin plan. RTL freeze is declared at commit 893c190. The RTL has changed twice since: at commit 09060d1 for three testbench cases that failed on the frozen RTL (`release_order`, `control_reload`, `snapshot_after_fabric_reset`), and at commit 5ff2010 to cut the RELEASE queue to four places after the 64-place queue failed to route; `runs/rtl_repairs.rst` gives the causes. `runs/rtl_repairs/small_release_queue.patch` is that cut as first tried, against commit e770116; it is kept as a record and is not applied by the build or CI.
- The delivered layout, the repaired RTL's layout of the closing flow (commit e439054 flow), signed off on both revisions with the rate goal the only open item (run record Sign-off runs, section "Layout of the closing flow (clean rebuild)"; run record ECO for the revised pin plan, section "Revision on the layout of the closing flow").
- The clock tree: each second-level net of clk is cut into branches of at most 8 cluster buffers within 80 um, each under a BUFx12f (commit 0740757, `runs/clock_tree.rst`), and `route_clock` holds each clock group's driver under 57 ps at TT, balances the groups and applies useful skew on the route's extraction (`doc/plan.rst`, Implementation flow). On the delivered layout the clock-pin slew is 53.1 ps at TT, the clk registers lie within 57.4 ps and the latest macro clock is 11.1 ps ahead of their mean (`make figures`).
- Setup, slew, capacitance, hold and routing markers on the detailed route's extraction, by the stages of `doc/plan.rst`, Implementation flow: `route_slew` mends the nets over the slew or capacitance limit, `route_eco` and `route_registers` setup, by resizing and SLVT twins, `route_hold` slow drivers, the worst setup paths and hold, and `route_close` judges the last route's extraction and router report in rounds. On the revision, `eco_hold` and the same closing rounds do this after the ECO's route and keep the base's cells in place. The run record Routing gives each stage's figures on the delivered layout (section "Clean rebuild, clock-pin slew at TT and closing rounds").
- On the frozen RTL (release 1.1 and the commit 464dcf3 flow), every sign-off check except the goals passed on both revisions.

Open:

- The build that the sign-off runs judged was made in steps: a clean build of commit 6e863f4 to `route_registers`, whose stages commit e439054 does not change (their input checksums matched, so none reran), then `make views` and `make eco-views` with the flow of commit e439054. A second run of the stages from `route_clock` to `final`, in another checkout and build folder, gave a final DEF and netlist identical byte for byte (`runs/routing.rst`). One `make signoff` from a clean checkout, in one command, is not done, and the ECO was not run a second time.
- On the revision, the ECO's route took a path of the base, `u_compare.read_valid_q_reg` to `u_compare.merge_strobe_q[44]_reg`, from +11.0 ps to -8.53 ps (its BUFx2 fanout drivers' loads rose by 3 to 4 fF); the closing round mended it by resizing an inverter in place, to +2.69 ps. Why those loads rose was not traced (`runs/eco.rst`).
- The route repair stage's second round repaired on an estimate that read -1.98 ps where the extraction of the commit d230874 layout read -52.21 ps, and in a fresh session that estimate gives the clock nets no wire load (`runs/routing.rst`, section "Estimate of the route repair's second round"). The stage is off the way to the final database, so the question concerns it alone.
- The read-to-write latency after bunched B handshakes (`doc/interface.rst`, Throughput and latency: at most 6 to 9 cycles, by how many fall from 8 to 2 cycles before the R handshake) rests on a sweep and random runs outside the committed testbench; no bench run aims B handshakes at that span.
- The rate goal: 4.009 cycles per operation at the 248-cycle round trip, against 4.0 (`signoff/pending`, `runs/rate.rst`).
- `flow/route_slew.tcl` still holds its own copy of the slew procedures that `flow/slew_repair.tcl` now holds for `route_hold` and `eco_hold`; it is to source that file the next time the stage reruns anyway, since any change to it reruns every route stage after it.
- The resizer's buffering in `route_slew` places BUFx2 drivers on long wires that the extraction reads slow: one on the worst setup path (`route_eco`'s first setup step resized it, -39.22 to -26.40 ps in the session), three over the slew limit at the base's last stage and one at the revision's, all mended by resizing on a later extraction. Sizing the buffering's drivers for the routed wire is not done.
- Detailed routes that stop with violations: `route_slew`'s route (171 after a DRT-1231 restart) and the ECO's `eco_route` (113 on the last build) each ended with violations that the next stage's route of its changed nets cleared. `route_close` mends the markers of the last route, but after its last round the flow does not stop on what is left; the sign-off routing and DRC checks judge it.
- `runs/signoff.csv` holds both revisions' figures from the layout of the closing flow (`--record`); second runs of both configurations compare them. A release from this layout is not made. Release 1.1 (the commit whose message begins with "Release 1.1") is the latest release, of the frozen RTL.
- The macros have typical-only views, so every slack, power and IR figure is an estimate.

## Running

The test command, as CI runs it:

    bash .ci/run

It runs `signoff run signoff/teasel_cwe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make flow-ci`), `signoff run --early` on the placed database, the floorplan check and its two refusals, and the reset simulation and its refusal, and ends with a line of passed and failed steps.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `stitch`, `place` | synthesis to detailed placement, each stage saving `build/flow/STAGE.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `cts_repair`, `global_route`, `detail_route`, `route_slew`, `route_eco`, `route_registers`, `route_clock`, `route_hold`, `route_close`, `final`, `gds` | clock tree, its repair, routing, the slew and capacitance repair and the timing repairs on the detailed route's extraction, the clock groups held under the clock-pin slew limit, balanced and skewed on that extraction, the hold margin, the closing rounds on the last route, the final database, DEF and netlist, and the GDS (the stages are described in `doc/plan.rst`, Implementation flow) |
| `make views` | GDS, LEF abstract, Liberty and SPEF at the slow and fast corners (one session a corner), netlist and SDC by mode, in `build/flow/views` |
| `make signoff` | everything above, then the sign-off command and the project's own checks, then the ECO's sign-off (`eco-signoff`) |
| `make eco`, `eco-views`, `eco-signoff` | the revised pin plan as an ECO on the routed base database (`eco/`, into `build/eco`, with the hold stage `eco_hold` and the closing rounds last), its views, and its sign-off run with the floorplan check of the revised pin sides |
| `make flow-ci` | the flow through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan`, `check-floorplan-bad` | the floorplan and scan check, and its refusal of the wrong pin plan and the wrong scan plan in `tests/cases/` |
| `make reset-sim`, `scan-flush`, `figures DB=...` | the four-state reset simulation, the scan shift through every chain of `build/flow/final.v`, and the SLVT share, utilization, cell count and clock figures of a database; each has a `-bad` target that must fail |
| `make model` | the two Murphi models (needs the `rumur` package) |
| `make picture` | draws `runs/routed.png` from the routed database, or `runs/placed.png` before routing, with KLayout |
| `scripts/rate_probe.sh` | the bench's workload with a probe bound into the design, which counts every operation's entry life by step and cause |

`build/` may be a link to a cache folder, and is never committed.

## Tools

The project needs the `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, KLayout (with its Python module and NumPy, as `$PYTHON_EXE` has them), Verilator, Icarus Verilog, Python 3, rumur and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

On a new machine the sign-off command's mutants step once stopped with an error of its own ("prlimit: failed to execute .../mutants/bench0/test=fabric_reset.sh: Text file busy") while the CI's flow ran beside it, and passed when run again alone (2 of 2 items, 108 s). The CI then reports that step as failed; it is not retried.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets, implementation flow and verification plan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: what the integrating level needs to know
- `runs/`: the run table and records
