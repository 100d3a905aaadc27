# Teasel-CWE

Teasel-CWE is the conditional write-if-match engine of an RDMA NIC's responder. Each operation arrives as four 512-bit beats (header, compare value, compare mask, payload). The engine reads the 64-byte line from host memory over a 512-bit AXI4 manager, compares it under the mask, merges the payload by byte enable and writes the line back only on a match. The old image returns on the response stream with the match status and the request tag, in completion order. Up to 64 operations are in flight, and operations on one line or one set of the hashed pending-line table are served in arrival order. Registers sit behind AHB-Lite on a separate fabric clock.

The block is implemented flat on ASAP7 at 1.0625 GHz (941 ps) in an L-shaped outline with 12 SRAM macros, and is to be revised by ECO for the top level's new pin plan.

![Routed design](runs/routed.png)

The picture (`make picture`, drawn from the final database of the commit b39ea27 flow) shows the macros in amber, the logic cells in grey and the signal wiring up to M7: the old-image, payload and mask pairs stacked in the west region with their pins facing east, the corridor under them, the compare pair in the south-east corner, and the notch cut out at the north-east.

## Status

The design is **not signed off**. The RTL, testbench, models and the whole flow to GDS are in place at full size, and RTL freeze is declared (see below). The latest whole sign-off run (commit b39ea27 flow: repair on the extracted route, a whole resistance-aware reroute that keeps the clock wires, a second repair round on that route's estimate, the `route_eco` stage, which mends the last misses on the extraction of the finished route, the `route_registers` stage, which gives the registers at the last setup misses their SLVT twin on the same footprint, and the `route_clock` stage, which balances the clock groups on the route's extraction) ends **SIGNOFF OPEN** with 27 checks passed and one item open in `signoff/pending`: the rate goal (4.010 cycles per operation against 4.0, with its cause after three RTL attempts). Among the passes: slack (setup +1.0 ps at SS, hold +1.7 ps at FF, every mode and corner), routing (0 opens, 0 shorts, 0 violations), DRC, LVS, electrical (no slew, capacitance or fanout violator), IR drop (1.21%), power and clocks (port registers within 25.6 ps, clock-pin slew 54.8 ps). The project's own checks pass on the same database: the clock figures (clk registers within 54.7 ps, every macro ahead of the register mean), the scan flush and the reset simulation (`runs/signoff.rst`, `runs/clock_tree.rst`). The revised pin plan (write channels on the east edge below the notch) is built by ECO on this base (`make eco`: 670 pins moved, 250 repeaters, 0 router violations) and its sign-off run ends SIGNOFF OPEN with 28 checks passed: `frozen` passes, the moved ports meet their revised budgets, setup (+1.09 ps) and hold (+1.7 ps) pass in every mode, and only the rate goal is open (`runs/eco.rst`). `signoff run --release` on the same databases fails on both configurations on the rate goal alone (28 and 29 checks passed, `record` among them). These runs were made stage by stage on the build folder; one `make signoff` from a clean checkout, which rebuilds everything, was not run.

**Release 1.1** is the commit whose message begins with "Release 1.1": the commit b39ea27 flow with the sign-off runs above. It is not signed off: `signoff run --release` fails on both configurations on the rate goal alone, the one item open above. Its figures come from stage-by-stage runs of the committed flow on the build folder (base, then the ECO); one `make signoff` from a clean checkout, which rebuilds everything, was not run. The earlier **Release 1.0** (the commit whose message begins with "Release 1.0", before the `route_eco` stage) failed its release runs on slack, electrical and goals (`runs/signoff.rst`, `runs/eco.rst`).

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, hold also at FF | setup +1.0 ps at SS, +98.3 ps at TT, +146.0 ps at FF (pass, estimate: typical-only macro views); hold +1.7 ps at FF, +15.1 ps at SS, +7.8 ps at TT (pass) | `signoff run`, commit b39ea27 flow; `runs/signoff.rst` |
| cells | about 46,000 planned | 40,516 after synthesis (macros included); 51,996 standard cells on the final database (+13.0%, taps and fill not counted) | sign-off size check and `make figures DB=build/flow/final.odb`, commit b39ea27 flow |
| utilization of the core L | 52% at floorplan | 52.2% at floorplan (outline 265.7 x 177.1 um); 59.0% on the final database | `make floorplan`, commit ec18365; `make figures DB=build/flow/final.odb`, commit b39ea27 flow |
| SLVT share | at most 28% of cells | 5.6% on the final database (2,889 of 51,996 cells) | `make figures DB=build/flow/final.odb`, commit b39ea27 flow |
| rate at the round-trip bound | 4.0 cycles per operation | 4.010 (open) | bench `+test=workload`, `signoff run --only bench`, commit ec18365 |
| rate at a round trip of 4 x ENTRIES | reported only | 4.114 cycles per operation | bench `+test=workload_at_bound`, commit ec18365 |
| last R beat to first W beat | at most 7 cycles | 5 (9 with R beats bunched) | bench `+test=latency`, commit ec18365 |
| interval between completions on one line | one round trip plus turnaround | 50 cycles at a 45-cycle round trip | bench `+test=same_line`, commit ec18365 |
| coverage | 90% of lines and branches | 100% (562 of 562) and 100% (271 of 271), three exclusions with reasons | `signoff run --only coverage`, commit ec18365 |
| mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | `signoff run --only mutants`, commit ec18365 |
| clock skew at registers | port registers within 5% (47 ps) of their mean; clock-pin slew 60 ps at TT | port registers within 25.6 ps (SS), 27.5 ps (TT), 28.5 ps (FF) of their mean (pass); clock-pin slew 54.8 ps at TT, no pin over (pass) | `signoff run`, commit b39ea27 flow |
| global routing | no overflow | 0 overflowed edges after extra iterations, on the global route, on the resistance-aware new route of the repair stage, on the route_eco stage's 341 nets and on the route_clock stage's 3 clock nets | `make global_route`, `make route_repair`, `make route_eco`, `make route_clock`, commit b39ea27 flow; `runs/routing.rst`, `runs/clock_tree.rst` |
| detailed routing, DRC, LVS | clean | 0 router violations after 26 iterations of the repair stage's reroute and after the route_eco and route_clock stages' routes; sign-off routing (0 of 55,430 nets open, 0 shorts), DRC (0 judged markers) and LVS (0 shorts, 0 opens) pass | `make route_repair`, `make route_eco`, `make route_clock`, `signoff run`, commit b39ea27 flow |
| static IR drop | 2% per rail with the macro powers | 1.09% (VSS), 1.21% (VDD, 7.65 mV at `u_meta_enables`) (pass) | `signoff run`, commit b39ea27 flow (estimates: typical-only macro views) |
| power | reported | 127.0 mW at SS, the macros' Liberty power and the specification's macro powers included (estimate) | `signoff run`, commit b39ea27 flow |
| slew | 250 ps (SDC) | no pin over at any corner, worst 248.2 ps at SS; capacitance and fanout pass (pass) | `signoff run`, commit b39ea27 flow |
| scan shift, reset simulation, clock figures | every chain, no unknown control output, clk register spread 60 ps, macros ahead of the register mean | 16 chains of 330 to 669 flip-flops shift (pass); 2,698 samples known (pass); clk registers spread 54.7 ps, latest macro 4.2 ps ahead of the register mean (pass) | `make scan-flush`, `make reset-sim`, `make figures DB=build/flow/final.odb`, commit b39ea27 flow |

Revised pin plan (ECO, `signoff/teasel_cwe_eco.toml`, on the commit b39ea27 base):

| target | limit | measured | source |
|---|---|---|---|
| frozen base | logic, clock tree, outline and unmoved pins kept | 0 changes; 670 moved pins as listed | `signoff run`, ECO on the commit b39ea27 base |
| cells changed | at most 1,500 | 250 (250 repeaters added, 0 resized, 0 moved) | as above |
| port budgets | transport 470 ps, write channels 489 ps (mode `func_revised`) | met; output setup +16.9 ps at SS, input and output hold pass | as above |
| core clock | 941 ps at SS, hold also at FF | setup +1.09 ps at SS in func and func_revised (pass, estimate); hold +1.7 ps at FF (pass) | as above |
| slew, IR drop, power | 250 ps; 2% per rail; reported | no pin over (pass); 1.21%; 127.2 mW (estimates) | as above |
| routing, DRC, LVS, clocks | clean; port registers within 47 ps; clock-pin slew 60 ps | pass; 23.7 ps; 54.8 ps | as above |
| views, revised pin sides | every port on its revised side | `make eco-views` LEF check and `make check-floorplan-eco` pass | commit b39ea27 flow |

The macros have typical-only timing views, so every slack figure is an estimate.

RTL freeze is declared at commit 893c190: the RTL in `rtl/` is the one that the first full pass implemented. After freeze an RTL change needs a reason from a report, a review finding or a failing test.

## Running

The test command, as CI runs it:

    bash .ci/run

It runs `signoff run signoff/teasel_cwe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make flow-ci`), `signoff run --early` on the placed database, the floorplan check and its two refusals, and the reset simulation and its refusal, and ends with a line of passed and failed steps.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `stitch`, `place` | synthesis to detailed placement, each stage saving `build/flow/STAGE.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `cts_repair`, `global_route`, `detail_route`, `route_repair`, `route_eco`, `route_registers`, `route_clock`, `final`, `gds` | clock tree, its repair, routing with fill, repair on the routed database, the last repair on its extraction, the SLVT twins of the registers at the last setup misses, the clock groups balanced on the route's extraction, the final database, DEF and netlist, and the GDS |
| `make views` | GDS, LEF abstract, Liberty and SPEF at the slow and fast corners (one session a corner), netlist and SDC by mode, in `build/flow/views` |
| `make signoff` | everything above, then the sign-off command and the project's own checks, then the ECO's sign-off (`eco-signoff`) |
| `make eco`, `eco-views`, `eco-signoff` | the revised pin plan as an ECO on the routed base database (`eco/`, into `build/eco`), its views, and its sign-off run (`signoff/teasel_cwe_eco.toml`) with the floorplan check of the revised pin sides |
| `make flow-ci` | the flow through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan`, `check-floorplan-bad` | the floorplan and scan check, and its refusal of the wrong pin plan and the wrong scan plan in `tests/cases/` |
| `make reset-sim`, `scan-flush`, `figures DB=...` | the four-state reset simulation, the scan shift through every chain of `build/flow/final.v`, and the SLVT share, utilization, cell count and clock figures of a database; each has a `-bad` target that must fail |
| `make model` | the two Murphi models (needs the `rumur` package) |
| `make picture` | draws `runs/routed.png` from the routed database, or `runs/placed.png` before routing, with KLayout |

Detailed routing runs up to the router's stock 64 iterations at 12 threads (DETAILED ROUTE section of `flow/settings.tcl`), then `route_extract` extracts the routed wires in a session of its own, and `route_repair` repairs slew and setup on those parasitics, puts a delay cell on the pin of each endpoint that misses hold (where its setup slack covers the cell), and routes the whole design again from a new resistance-aware global route, keeping only the clock nets' wires; on that route's estimate it repairs slew, setup and hold a second time, since the old route's SPEF has no parasitics for the nets that the first round made, and then routes in detail (keeping every wire and rerouting only the touched nets left 5,512 router violations; rerouting the clock too moved some leaves' arrivals by up to 66 ps against the timing that repair had used, `runs/routing.rst`). Then `route_eco` mends what the extraction of that route still misses, on the extraction itself, which reads as the sign-off command does: drivers of slow nets resized (a register's far loads get a buffer beside it), setup repaired by resizing alone, and a delay cell on the pin of each endpoint under a 4 ps hold margin; only the changed cells move and only their nets are routed again. Last, `route_registers` gives the registers at the ends of the endpoints under 8 ps of setup slack on that extraction their SLVT twin, where the hold slack at their pins is at least 10 ps: the twin has the LVT flip-flop's size, pins and routing-layer obstructions, so nothing moves, no wire changes and the same extraction times the result exactly. Then `route_clock` measures each clock group (the registers under one leaf buffer or clock-gate clone, and each macro) on that extraction: late groups' drivers and the delay buffers that feed them alone take their SLVT twin, the earliest groups their RVT twin, each step kept only where setup and hold keep their floors (0.5 ps and 1.0 ps), and a group beyond the twins' reach loses delay buffers next to its driver, with the paths to and from its registers checked against every planned move; only the clock nets that join the remaining cells are routed again. Its target is the project's own clock figure, all clk registers within 60 ps, less 3 ps.

`build/` may be a link to a cache folder, and is never committed.

## Tools

The project needs the `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, KLayout (with its Python module and NumPy, as `$PYTHON_EXE` has them), Verilator, Icarus Verilog, Python 3, rumur and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

On a new machine the sign-off command's mutants step once stopped with an error of its own ("prlimit: failed to execute .../mutants/bench0/test=fabric_reset.sh: Text file busy") while the CI's flow ran beside it, and passed when run again alone (2 of 2 items, 108 s). The CI then reports that step as failed; it is not retried.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and verification plan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `runs/`: the run table and records
