# Teasel-CWE

Teasel-CWE is the conditional write-if-match engine of an RDMA NIC's responder. Each operation arrives as four 512-bit beats (header, compare value, compare mask, payload). The engine reads the 64-byte line from host memory over a 512-bit AXI4 manager, compares it under the mask, merges the payload by byte enable and writes the line back only on a match. The old image returns on the response stream with the match status and the request tag, in completion order. Up to 64 operations are in flight, and operations on one line or one set of the hashed pending-line table are served in arrival order. Registers sit behind AHB-Lite on a separate fabric clock.

The block is implemented flat on ASAP7 at 1.0625 GHz (941 ps) in an L-shaped outline with 12 SRAM macros, and is to be revised by ECO for the top level's new pin plan.

![Placed design](runs/placed.png)

The picture is the placed design of the run recorded in `runs/first_placement.rst`: the macro arrays in the west region, the compare pair on the south edge of the south-east region, and the notch cut out at the north-east.

## Status

The design is **not signed off**. The RTL, testbench, models and flow through detailed placement are in place at full size. Clock tree, routing, GDS and the whole sign-off run have not been done yet, and the rate at the round-trip bound is short of its goal. Every known miss is listed in `signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps | placed WNS -147 ps, TNS -8,016 ps at SS, ideal clocks | `make place`, `runs/first_placement.rst` |
| cells | about 46,000 planned | 37,984 after synthesis (macros included), 49,127 placed (taps and repair buffers included) | `make synth`, `make place` |
| utilization of the L at floorplan | 52% | 51.9% (outline 257.6 x 171.7 um, 36,267 um2) | `make floorplan` |
| operations per cycle at the round-trip bound | 4.0 cycles per operation | 4.088 (open) | bench `+test=workload` |
| rate at a round trip of 4 x ENTRIES | reported only | 4.206 cycles per operation | bench `+test=workload_at_bound` |
| last R beat to first W beat | at most 7 cycles | 6 with the stream full, 5 idle | bench `+test=latency` |
| interval between completions on one line | one round trip plus turnaround | 51 cycles at a 46-cycle round trip | bench `+test=same_line` |
| SLVT share | at most 28% of cells | 0% (synthesis maps to LVT only so far) | `make synth` |
| IR drop, DRC, LVS, hold at FF, power | see the limits | not run yet | |

The bench figures come from `signoff run --only lock,design,bench,mutants` at commit 11305ea, where all 12 runs pass and the mutants check passes with 4 survivors. The flow figures come from `make flow-ci` on a clean clone of the same commit. The macros have typical-only timing views, so every slack figure is an estimate.

## Running

The test command, as CI runs it:

    bash .ci/run

It runs `signoff run signoff/teasel_cwe.toml --only lock,design,bench,mutants`, the flow through placement (`make flow-ci`), `signoff run --early` on the placed database, and the floorplan check (`make check-floorplan`), and ends with a line of passed and failed steps. Mutants run in CI.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place` | the flow stages, each saving `build/flow/STAGE.odb`; a stage reruns when the content of its inputs changes |
| `make flow-ci` | the flow through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and the same check refusing the wrong pin plan in `tests/cases/` |
| `make model` | the two Murphi models (needs the `rumur` package) |
| `make picture` | writes `runs/placed.png` from the placed database |

`build/` may be a link to a cache folder, and is never committed.

## Tools

The project needs the `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, rumur and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and verification plan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `runs/`: the run table and records
