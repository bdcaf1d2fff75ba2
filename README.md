# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs at 80 MHz (5 MS/s converter rate, 16 cycles per frame) with a 50 MHz host link, and is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout of route-7](doc/images/layout.png)

Release 1.0.2 of the block is **signed off**. Run full-11, `make signoff` as one command from a clean clone of commit a162167 with an empty build folder and the locked limits compared, rebuilt route-7, the layout on the frozen outline of 2,760.92 by 1,376.32 um, passed every project check, and ended SIGNOFF PASS with 30 checks passed. The release run (`signoff run --release` at the same commit and layout, run rel-1.0.2) ended SIGNOFF PASS with 30 checks passed and nothing open. `runs/signoff.rst` and `runs/release-1.0.2.rst` give each run's verdict.

The figures below come from run rel-1.0.2, at commit a162167 on the build of run full-11, and from route-7, the layout that full-11 built. Runs full-5, full-7 to full-10 and par-1 built the same DEF byte for byte and gave the same figures.

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | Measured | Run |
|---|---|---|---|
| core clock 80 MHz, setup in both modes at ss, tt and ff | slack 0 ns | +0.299 ns (func, ss) | rel-1.0.2 |
| hold, both modes, all corners | slack 0 ns | +0.084 ns (ff) | rel-1.0.2 |
| host link 50 MHz, port budgets, crossings | met | pass | rel-1.0.2 |
| clock insertion delay on `clk`, slow corner | 3.5 ns | 3.26 to 3.49 ns, mean 3.36 ns (sign-off's latency 3.41 ns) | full-11 clock report and rel-1.0.2 |
| skew at the port registers | 0.25 ns (`clk`), 0.3 ns (`host_clk`) | 0.070 ns and 0.016 ns from the mean | full-11 clock report |
| converter ports against a 3.5 ns virtual clock | met | input setup +1.502 ns, hold +0.997 ns | full-11 project checks |
| carrier samples per clock cycle | 2.0 | 2.000 | rel-1.0.2 bench `workload` |
| strobe to DAC words | 26 cycles | 25 cycles | rel-1.0.2 bench `workload` |
| SRAM address and mask pin slew | 0.1 ns | 0 pins over | rel-1.0.2 |
| static IR drop per rail, fed at met5 every 200 um | 3% | `vccd1` 2.60% (46.8 mV), `vssd1` 2.51% (45.1 mV), estimate | rel-1.0.2 |
| power of the workload | none | 120.35 mW, of which SRAMs 39.9 mW, estimate | rel-1.0.2 |
| DRC, LVS, antennas, router rules | 0 | 0 | rel-1.0.2 |
| reserved met4 tracks, trunk clock layers, padding | 0 faults | 0, 0, 0 | full-11 compliance report |
| die area at RTL freeze | 3,799,000 to 3,800,800 um2 | 3,799,909 um2 | rel-1.0.2 goals |
| utilization, routed | 46% | 46.39% | route-7 |
| `host_rx_ready` back after a reset | deadlines of the interface (195 ns after a common release) | least slack 35.5 ns (core reset), 21.0 ns (host reset), 23.3 ns (both) | rel-1.0.2 bench |
| `host_rx_ready` back on its nominal edge | every reset release, to the edge | 120 of 120 returns | rel-1.0.2 bench |
| offered `host_tx` word held until taken | every host edge | no change seen | rel-1.0.2 bench |
| bench mutants caught | 85% (control logic 70%) | 86.7% (26 of 30; control 19 of 20) | rel-1.0.2 |
| line and branch coverage | 90% | 99.2% and 97.2% | rel-1.0.2 |

Slack, drop and power on paths through the SRAMs rest on their typical-only views and are estimates.

| Size | Statement of work | Corrected plan |
|---|---|---|
| cells | about 38,000 (an estimate) | 66,134 synthesized at `LANES = 2` (syn-1), 66,128 without the macros in sign-off (rel-1.0.2) |
| registers | 9,000 planned | 20,066 |
| routed cell area | not given | 1,028,848 um2 (route-7) |
| outline | about 2,100 by 1,200 um in the first plan | 2,760.92 by 1,376.32 um, fixed at RTL freeze |

The specification's Size section breaks the count down by unit and function (run syn-3).

## Status

Closed: the interface and loop specifications, the bit-exact reference model, the frozen RTL at two lanes, the self-checking testbench with twelve runs that pass on the RTL and on both netlists from random starts, with the link's transfer rule checked at every host edge and the return of `host_rx_ready` checked at every reset release against the interface's deadline and, to the edge, against its nominal edge (run `reset_overlap` with 36 overlapping resets, 40 brief overlaps and 24 resets of one side alone), coverage, the mutants (26 of 30, control logic 19 of 20), constraints for the `func` and `shift` modes, synthesis with its equivalence proof, the routed netlist's equivalence to the RTL in two steps (RTL to synthesized netlist, synthesized netlist to routed netlist, run eq-3), the floorplan at the frozen outline with a driver or tie beside every SRAM address, mask and port-1 pin, the routed and filled GDS, and the hand-off views: LEF abstract, Liberty per corner (nominal, within 9 ps of the layout at every port), netlist, SPEF and SDC. The four-copy placement trial passes on the route-7 abstract, and its off-grid copy fails as it must. Every review finding and the known weaknesses are in `doc/design_review.rst`.

Open: nothing is on the pending list. Four survivors of the main mutant draw and one of the control draw change no output that any input reaches (weakness W2); both bars are met. The clock insertion delay meets its limit with 11 ps to spare (weakness W6: no setting of the tree builder tried in runs cts-3 and cts-4 gave more margin within the clock-pin slew rule), and the routed utilization reads 46.39% against 46%. The return deadlines still allow a design one host cycle slower than this one, which only the nominal check in simulation tells apart (weakness W7). The routed netlist was first compared with the RTL directly, which ran out of its hour twice (full-5, eq-2); the two-step proof replaced it. `make -j8 signoff` gives what a serial run gives (par-1), since the stage targets name their inputs and run one at a time.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-test, the vector check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and its equivalence proof, the flow through placement with the floorplan check, the feed-point check and `signoff run --early`, the placed netlist's equivalence to the synthesized one, the bench's transfer, return-deadline and nominal-return-edge checks' bad cases, and the scan, four-state, compliance and converter-port checks with their bad cases. `make signoff` rebuilds every result from a clean checkout to GDS and runs the project checks and the sign-off command; it took 28 minutes in run full-11. Its exit code is the sign-off command's, which is 0 on an open verdict too: only the line `SIGNOFF PASS` means signed off. `make handoff` builds the views and runs the Liberty comparison, the four-copy trial and the compliance report.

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
| `scripts/` | project checks, the four-copy trial, the Liberty comparison and the feed-point generator |
| `signoff/` | sign-off configuration, locked limits, generated feed points |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | make includes, scripts and log excerpts that name the team's tools |
