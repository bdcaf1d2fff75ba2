# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs at 80 MHz (5 MS/s converter rate, 16 cycles per frame) with a 50 MHz host link, and is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout](doc/images/layout.png)

The design is **not signed off**. The whole sign-off run full-3 (`runs/signoff.rst`) passed 26 checks and failed three: mutants, electrical (SRAM address-pin slew) and the project's cell-count goal. The figures below name the run that gave them.

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | Measured | Run |
|---|---|---|---|
| core clock 80 MHz, setup in both modes at all corners | slack 0 ns | +0.228 ns | full-3 |
| hold, all corners | slack 0 ns | +0.077 ns | full-3 |
| host link 50 MHz, port budgets, crossings | met | pass | full-3 |
| clock insertion delay, slow corner | 3.5 ns | 3.17 to 3.42 ns (mean 3.29 ns) | cts-2, route-5 |
| carrier samples per clock cycle | 2.0 | 2.000 | bench `workload` |
| strobe to DAC words | 26 cycles | 25 cycles | bench `workload` |
| converter ports against a 3.5 ns virtual clock | met | input setup +1.03 ns, hold +1.35 ns | route-3 |
| static IR drop per rail | 3% | pass | full-3 |
| DRC, LVS, antennas, router rules | 0 | 0 | full-3 |
| reserved met4 tracks, trunk clock layers, padding | 0 faults | 0, 0, 0 | compliance of route-5 |
| SRAM address and mask pin slew | 0.1 ns | 29 pins up to 0.131 ns (per-pin buffers tried in route-6: 24 up to 0.390 ns, taken out) | full-3, elec-1, full-4 |
| utilization, routed | 46% | 48.06% | route-5 |
| standard cells | about 38,000 | 66,128 synthesized | syn-1, full-3 |
| bench mutants caught | 85% | 83% (25 of 30) | full-3, mut-1 |

## Status

Closed: the interface and loop specifications, the bit-exact reference model, the full RTL at two lanes (frozen, see the specification's RTL freeze section), the self-checking testbench with eleven runs that pass on the RTL and on both netlists from random starts, coverage, constraints for the `func` and `shift` modes, synthesis with its equivalence proof, and the flow to a routed, filled GDS with LEF, Liberty per corner, netlist and SPEF.

Open, each listed with its figure in `signoff/pending`: five mutants that no reachable input shows, 29 SRAM address pins up to 0.031 ns over their slew limit, and a cell count 1.7 times the statement of work's estimate. The routed utilization reads 48.06% in the present outline; a wider outline for 46% is derived in the specification and is not yet routed. The state of every review finding is in `doc/design_review.rst`.

The figures come from the commits that add them: sign-off runs full-3, full-4, mut-1 and elec-1 and routes up to route-6 were made on the RTL of commit 4a75c09. The layout in the repository's flow is that of route-5, rebuilt unchanged for runs mut-1 and elec-1. `make signoff` has not yet been run as one command from a clean checkout; its parts were run one by one.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-test, the vector check, `signoff run --only lock,design,bench,mutants`, synthesis and its equivalence proof, the flow through placement with the floorplan check and `signoff run --early`, and the scan, four-state and compliance checks. `make signoff` rebuilds every result from a clean checkout to GDS and runs the sign-off command and the project checks.

The project needs the `signoff` command, Verilator, Python 3, OpenROAD-flow-scripts with OpenROAD and KLayout, the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros, and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, correction loops, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/`, `tests/` | testbench, scenarios and vectors, scan and four-state harnesses, bad cases for the checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, yield rules, scan, clock tree, routing and view scripts |
| `scripts/` | project checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | make includes and scripts that name the team's tools |
