# Teasel-CWE

Teasel-CWE is the conditional write-if-match engine of an RDMA NIC's responder. Each operation arrives as four 512-bit beats (header, compare value, compare mask, payload). The engine reads the 64-byte line from host memory over a 512-bit AXI4 manager, compares it under the mask, merges the payload by byte enable and writes the line back only on a match. The old image returns on the response stream with the match status and the request tag, in completion order. Up to 64 operations are in flight, and operations on one line or one set of the hashed pending-line table are served in arrival order. Registers sit behind AHB-Lite on a separate fabric clock.

The block is implemented flat on ASAP7 at 1.0625 GHz (941 ps) in an L-shaped outline with 12 SRAM macros, and is revised by ECO for the top level's new pin plan.

![Routed design](runs/routed.png)

The picture (`make picture`, drawn from the final database of the commit 464dcf3 flow on the frozen RTL) shows the macros in amber, the logic cells in grey and the signal wiring up to M7.

## Targets and results

The design is **not signed off**. The RTL was repaired after freeze (commit 09060d1: RELEASEs in completion order, no header cycle lost at a control load, no stale snapshot after a long fabric reset), and its written-line RELEASE queue was then cut from 64 places to four, with `m_axi_bready` held while it fills, because the 64-place queue did not route. The bench, coverage and mutants pass on it. The repaired RTL has **not been laid out to sign-off**: the clean `make signoff` of the 64-place queue was stopped in the route repair stage (overflow south-west of the notch corner, clock branches up to 742 ps), and the four-place queue has reached only the first global route, with no overflow (`runs/signoff.rst`, section "Clean run of the repaired RTL, stopped at the route repair"). The layout and sign-off figures below are therefore those of the **frozen RTL** (commit 464dcf3 flow, stage by stage on a kept build folder) and are not true of the repaired design.

| target | limit | measured | run |
|---|---|---|---|
| rate at the round-trip bound | 4.0 cycles per operation | 4.009 (open, `runs/rate.rst`) | bench `+test=workload`, `signoff run --only lock,design,bench,coverage,mutants`, repaired RTL, commit 03e92cd |
| rate at a round trip of 4 x ENTRIES | reported only | 4.123 cycles per operation | as above |
| last R beat to first W beat | at most 7 cycles | 5 (8 with R beats bunched) | as above |
| turnaround behind a written line | 8 cycles plus the backlog term of `doc/interface.rst` | 8 in the report's case; at most 6 over the term in 1,680 samples | as above (`runs/rtl_repairs.rst`) |
| coverage, mutants | 90% of lines and branches; 85% and 70% caught | 100% and 100%; 100% and 95% (one survivor, `runs/rtl_repairs.rst`) | as above |
| cells | about 46,000 planned | 42,775 after synthesis of the repaired RTL (40,516 frozen); 52,340 standard cells on the frozen RTL's final database | `make synth`, commit 64a57b0; `make figures`, commit 464dcf3 flow |
| utilization of the core L | 52% at floorplan | 52.8% at floorplan for the repaired RTL, on the outline fixed at freeze (265.7 x 177.1 um, die 47,057 um²); 59.0% on the frozen RTL's final database | `make floorplan`, commit 64a57b0; `make figures`, commit 464dcf3 flow |
| core clock, frozen RTL | 941 ps at SS, hold also at FF | setup +7.19 ps at SS, +98.40 ps at TT, +146.61 ps at FF; hold +7.42 ps at FF, +13.77 ps at TT, +22.69 ps at SS, in both modes (pass, estimates) | `signoff run --record`, commit 464dcf3 flow |
| core clock, repaired RTL | as above | -315.9 ps of setup and -46.9 ps of hold on the extracted detailed route before its repair stages, which were not run (-659.8 ps with the 64-place queue) | clean `make route_extract`, commit 5ff2010 (`runs/rtl_repairs.rst`) |
| hold margin for flat timing at the top | at least 6 ps at every corner and mode (own goal) | +7.42 ps (pass, frozen RTL) | `signoff run --record`, commit 464dcf3 flow |
| SLVT share | at most 28% of cells | 5.5% (2,889 of 52,340, frozen RTL) | `make figures`, commit 464dcf3 flow |
| clock | port registers within 47 ps of their mean; clock-pin slew 60 ps at TT | 24.9 ps (SS), 27.1 ps (TT), 28.1 ps (FF); 54.9 ps (pass, frozen RTL) | `signoff run --record`, commit 464dcf3 flow |
| clk registers, own figure | within 60 ps; macros ahead of the register mean | 341.6 to 395.4 ps (53.8 ps); latest macro 4.9 ps ahead (pass, frozen RTL) | `make figures`, commit 464dcf3 flow |
| routing, DRC, LVS | clean | 0 of 55,774 nets open, 0 shorts, 0 router violations; 0 judged DRC markers; LVS pass (frozen RTL) | `signoff run --record`, commit 464dcf3 flow |
| static IR drop | 2% per rail with the macro powers | 1.09% (VSS), 1.21% (VDD) (pass, estimates, frozen RTL) | as above |
| power, slew | reported; 250 ps | 127.0 mW at SS (estimate); no pin over the slew limit (pass, frozen RTL) | as above |
| scan shift, reset simulation | every chain shifts; no unknown control output | 16 chains, 10,353 flip-flops (pass, frozen RTL); 2,698 samples known (pass, repaired RTL) | `make scan-flush`, commit 464dcf3 flow; `make reset-sim` in the CI rehearsal of commit 0ac3066 |

Revised pin plan (ECO on the routed base, `signoff/teasel_cwe_eco.toml`), frozen RTL only:

| target | limit | measured | run |
|---|---|---|---|
| frozen base | ports, logic, clock tree, pins, outline and placement kept | 0 changes outside the 670 moved pins (pass) | `signoff run --record`, ECO on the commit 464dcf3 base |
| cells changed | at most 1,500 | 250 (250 repeaters added, 0 resized, 0 moved, 0 removed) | as above |
| port budgets | transport 470 ps, write channels 489 ps (mode `func_revised`) | met; output setup +25.6 ps at SS (`m_axi_bready`) | as above |
| core clock | 941 ps at SS, hold also at FF | setup +5.50 ps at SS (pass, estimate); hold +5.54 ps at FF, +13.60 ps at TT (pass) | as above |
| hold margin for flat timing at the top | at least 6 ps (own goal) | +5.54 ps (fails); the `eco_hold` stage added since has not run | as above |
| slew, IR drop, power | 250 ps; 2% per rail; reported | no pin over (pass); 1.21%; 127.2 mW (estimates) | as above |
| routing, DRC, LVS, clocks | clean; port registers within 47 ps; clock-pin slew 60 ps | pass; 23.6 ps; 54.9 ps | as above |
| views, revised pin sides | every port on its revised side | `make eco-views` LEF check and `make check-floorplan-eco` pass | commit 464dcf3 flow |

The macros have typical-only timing views, so every slack, power and IR figure is an estimate.

## Closed and open

Closed:

- The RTL, its testbench, the protocol models and the whole flow to GDS and the hand-off views, at full size, for the base and for the revised pin plan. RTL freeze is declared at commit 893c190. The RTL has changed twice since: at commit 09060d1 for three testbench cases that failed on the frozen RTL (`release_order`, `control_reload`, `snapshot_after_fabric_reset`), and then to cut the RELEASE queue to four places, after the 64-place queue failed to route; `runs/rtl_repairs.rst` gives the causes.
- On the frozen RTL, every sign-off check except the goals passed on both revisions, with setup and hold met at every corner and mode, and the project's own checks passed.
- The ECO has a hold stage of its own (`eco/eco_hold.tcl`), sharing the base's `route_hold` procedure.

Open:

- The layout of the repaired RTL. With the 64-place RELEASE queue its global route did not converge, and moving the queue made it worse (`runs/signoff.rst`, `runs/routing.rst`). The four-place queue now in the RTL routed globally with no overflow, like the frozen RTL (`runs/rtl_repairs.rst`, section Four-place queue); its full run, the ECO on it and both sign-offs are still to do. Both revisions must be laid out again and signed off on the repaired RTL; until then no sign-off figure of the present RTL exists, and `signoff/pending` lists its slack and clock misses and the record check, whose figures date from the frozen RTL.
- The rate goal: 4.009 cycles per operation at the 248-cycle round trip, against 4.0 (`signoff/pending`, `runs/rate.rst`).
- One `make signoff` from a clean checkout that ends at SIGNOFF OPEN or PASS, and a release from it. Release 1.1 (the commit whose message begins with "Release 1.1") is the latest release, of the frozen RTL and the commit b39ea27 flow.
- The macros have typical-only views, so every slack, power and IR figure is an estimate.

## Running

The test command, as CI runs it:

    bash .ci/run

It runs `signoff run signoff/teasel_cwe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make flow-ci`), `signoff run --early` on the placed database, the floorplan check and its two refusals, and the reset simulation and its refusal, and ends with a line of passed and failed steps.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `stitch`, `place` | synthesis to detailed placement, each stage saving `build/flow/STAGE.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `cts_repair`, `global_route`, `detail_route`, `route_repair`, `route_eco`, `route_registers`, `route_clock`, `route_hold`, `final`, `gds` | clock tree, its repair, routing, repair on the routed database, the last repairs on its extraction, the clock groups balanced on that extraction, the hold margin, the final database, DEF and netlist, and the GDS (the stages are described in `doc/plan.rst`, Implementation flow) |
| `make views` | GDS, LEF abstract, Liberty and SPEF at the slow and fast corners (one session a corner), netlist and SDC by mode, in `build/flow/views` |
| `make signoff` | everything above, then the sign-off command and the project's own checks, then the ECO's sign-off (`eco-signoff`) |
| `make eco`, `eco-views`, `eco-signoff` | the revised pin plan as an ECO on the routed base database (`eco/`, into `build/eco`, with the hold stage `eco_hold` last), its views, and its sign-off run with the floorplan check of the revised pin sides |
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
