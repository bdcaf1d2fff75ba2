# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs at 80 MHz (5 MS/s converter rate, 16 cycles per frame) with a 50 MHz host link, and is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout of route-9b](doc/images/layout.png)

Release 1.1 of the block is **signed off**: run full-14, `make -j8 signoff` as one command from a clean clone of commit aff2a8f beside the locked limits, ended `SIGNOFF PASS cpa_slice: 30 passed` with every project check passing and `make` exiting 0, and the release run at the same commit on the same layout (`signoff run --release`, run rel-1.1b, layout route-9b) ended `SIGNOFF PASS cpa_slice: 30 passed`, with the workload at 91.07 mW against the goal of 102.2 mW and the record equal to its figures. The first release 1.1 layout, route-8f (commit 6c1f6cc, runs rec-1.1, full-12 and rel-1.1), passed the sign-off command too, but its Liberty models of `host_tx_data[30]` and `host_tx_valid` were up to 59 ps optimistic: a repair buf_1 about 30 um from each pin drove them, and a model leaves that wire out. Every output is now driven by its port buffer at the pin, and a clock tree ECO after routing took the latest `clk` register from 3.501 ns to 3.436 ns (runs/route-9.rst). `runs/signoff.rst` and `runs/release-1.1.rst` give each run's verdict. Release 1.0.2 (commit a162167, 120.35 mW) was signed off in runs full-11 and rel-1.0.2.

Release 1.1 gates the clocks of the registers that the workload loads in few cycles: each lane's phase and accumulator rings became files with one entry per carrier behind its own clock gate, the CORDIC and its gain correction are clocked by occupancy, and registers that hold data over several cycles are gated in groups. Every output port in every cycle in `func` mode equals release 1.0.2's (`make lockstep`, all twelve bench runs), and the layout keeps release 1.0.2's outline, macros, pins, straps and reserved tracks, so its LEF abstract is the same line for line (`make lef-abstract`). The workload's power fell from 120.35 mW to 91.07 mW (`runs/power-1.1.rst`). Release 1.0.2 stays buildable from its commit: `git clone` this repository, `git checkout a162167`, then `make signoff` in the clone beside the locked limits, as in run full-11.

The figures below come from run full-13 (`make signoff` with `signoff run --record` in the working build, at the content of commit 84f2472, layout route-9b), equal in run rel-1.1b at commit aff2a8f, and from route-9b's project checks in full-13 and full-14. Release 1.0.2's figures, from run rel-1.0.2 at commit a162167, stand beside them where they moved.

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | Measured | Run |
|---|---|---|---|
| core clock 80 MHz, setup in both modes at ss, tt and ff | slack 0 ns | +1.059 ns (func, ss; 1.0.2: +0.299 ns) | full-13, rel-1.1b |
| hold, both modes, all corners | slack 0 ns | +0.049 ns (ff; 1.0.2: +0.084 ns) | full-13, rel-1.1b |
| host link 50 MHz, port budgets, crossings | met | pass | rel-1.1b |
| clock insertion delay on `clk`, slow corner | 3.5 ns | 3.13 to 3.436 ns, mean 3.31 ns (sign-off's latency 3.354 ns); 1.0.2: 3.26 to 3.49 ns | route-9b clock report in full-14, and rel-1.1b |
| skew at the port registers | 0.25 ns (`clk`), 0.3 ns (`host_clk`) | 0.078 ns and 0.040 ns from the mean | route-9b clock report in full-14 |
| converter ports against a 3.5 ns virtual clock | met | input setup +1.67 ns, hold +0.96 ns | route-9b project checks in full-13 |
| carrier samples per clock cycle | 2.0 | 2.000 | rel-1.1b bench `workload` |
| strobe to DAC words | 26 cycles | 25 cycles | rel-1.1b bench `workload` |
| SRAM address and mask pin slew | 0.1 ns | 0 pins over | rel-1.1b |
| static IR drop per rail, fed at met5 every 200 um | 3% | 2.60% (46.7 mV) on the worse rail, estimate | rel-1.1b |
| power of the workload | at most 102.2 mW (release 1.1's goal) | 91.07 mW, of which SRAMs 39.9 mW, estimate; 1.0.2: 120.35 mW | full-13, rel-1.1b and pw-1.0.2 |
| DRC, LVS, antennas, router rules | 0 | 0 | rel-1.1b |
| reserved met4 tracks, trunk clock layers, padding | 0 faults | 0, 0, 0 | route-9b compliance report in full-14 |
| die area at RTL freeze | 3,799,000 to 3,800,800 um2 | 3,799,909 um2 | rel-1.1b goals |
| utilization, routed | 46% (plan) | 48.06% (route-8f: 48.02%; 1.0.2: 46.39%) | route-9b |
| `host_rx_ready` back after a reset | deadlines of the interface (195 ns after a common release) | every return inside its deadline | rel-1.1b bench |
| `host_rx_ready` back on its nominal edge | every reset release, to the edge | every return | rel-1.1b bench |
| offered `host_tx` word held until taken | every host edge | no change seen | rel-1.1b bench |
| bench mutants caught | 85% (control logic 70%) | 86.7% (26 of 30; control 19 of 20) | rel-1.1b |
| line and branch coverage | 90% | 99.4% and 96.9% | rel-1.1b |
| every output port in every cycle against release 1.0.2 | equal | 12 of 12 runs, no difference | `make lockstep` in full-14 |
| LEF abstract against release 1.0.2 | equal | equal | `make lef-abstract` in full-14 |

Slack, drop and power on paths through the SRAMs rest on their typical-only views and are estimates.

| Size | Statement of work | Corrected plan, release 1.0.2 | Release 1.1 |
|---|---|---|---|
| cells | about 38,000 (an estimate) | 66,134 synthesized at `LANES = 2` (syn-1), 66,128 without the macros in sign-off (rel-1.0.2) | 68,150 synthesized, 68,144 in sign-off (rel-1.1b) |
| registers | 9,000 planned | 20,066 | 20,469, of which 17,589 gated |
| routed cell area | not given | 1,028,848 um2 (route-7) | 1,065,776 um2 (route-9b) |
| outline | about 2,100 by 1,200 um in the first plan | 2,760.92 by 1,376.32 um, fixed at RTL freeze | the same |

The specification's Size section breaks the count down by unit and function (run syn-3).

## Status

Closed: the interface and loop specifications, the bit-exact reference model, the RTL at two lanes with release 1.1's clock gating, the self-checking testbench with twelve runs that pass on the RTL and on both netlists from random starts (with the link's transfer rule checked at every host edge and the return of `host_rx_ready` checked at every reset release against its deadline and its nominal edge), the lockstep comparison of every output port at every clock edge with release 1.0.2's RTL, coverage, the mutants (26 of 30, control logic 19 of 20, runs m3 and rel-1.1b), constraints for the `func` and `shift` modes, synthesis with its equivalence proof, the routed netlist's equivalence to the RTL in two steps, the floorplan at the frozen outline, the routed and filled GDS, scan shift through all eight chains, and the hand-off views: LEF abstract (equal to release 1.0.2's), Liberty per corner, netlist, SPEF and SDC, with the Liberty comparison (no optimistic arc at any corner, run full-14), the four-copy trial and its bad case. Every output is driven by its port buffer at the pin, and a clock tree ECO on the routed database brings the latest registers in (runs/route-9.rst). The power breakdown gives every layout's power by group (`make power-breakdown`). Every review finding, rows P1 to P7 of release 1.1 among them, and the known weaknesses are in `doc/design_review.rst`.

Open: the clock insertion delay meets its 3.5 ns limit with 64 ps to spare (latest register 3.436 ns, run full-14), not the 100 ps aimed at (weakness W6): the tree builder's result moved by up to 2.9 ns with any of its settings (runs cts-6 and cts-8), rules on the clock nets broke the clock-layer rule (run cts-7), routing the same tree again moved its latest register by 68 ps (trial cts-8b), and the clock tree ECO stops where no larger cell on the next latest path brings it in. The routed utilization reads 48.06% against the plan's 46%. Hold at the fast corner is +0.049 ns, less than route-8f's +0.086 ns. `scan_out[0]`, `scan_out[1]` and `scan_out[6]` are still driven from over 1,000 um inside the block; they switch in `shift` mode only, which the timing models do not describe (weakness W9). Of the five mutants that survive, two (a header count of 64 or more, and a flipped phase bit of one carrier) are caught by scenario `count_borrow`, which `make extra-runs` runs in CI, but the sign-off command takes at most twelve bench runs and the twelve are held, so it does not count there (run m4). The other three change no output that any input reaches (weakness W2). The return deadlines still allow a design one host cycle slower than this one (weakness W7). Scan patterns made for release 1.0.2 no longer apply (*Integration notes*, section Test).

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-test, the vector check, `signoff run --only lock,design,bench,mutants,coverage`, `count_borrow` on the held bench, the lockstep comparison with release 1.0.2 and its bad cases, synthesis and its equivalence proof, the flow through placement with the floorplan check, the feed-point check and `signoff run --early`, the placed netlist's equivalence to the synthesized one and its bad case, the bench's transfer, return-deadline and nominal-return-edge checks' bad cases, and the scan, four-state, compliance and converter-port checks with their bad cases.

`make signoff` rebuilds every result from a clean checkout to GDS, then runs the routed netlist's equivalence and its bad case, the lockstep comparison, the project checks (feed points, scan shift, four states, compliance, converter ports, clock report, Liberty comparison, four-copy trial, LEF abstract, each with its bad case), the sign-off command, and the power breakdown of the sign-off command's power run with its bad case. Its exit code is 0 exactly when every one of those project checks passed. The sign-off command's verdict is its own last line, printed again at the end, and only `SIGNOFF PASS` means signed off; a verdict of FAIL or OPEN does not change the exit code. The bad case of the routed netlist's proof judges the verdict (exit 1 or 2) and that every differing point lies in the changed cell's fan-out, not the suspects that the checker's diagnosis names, which differ from run to run (run eqbad-1). `make handoff` builds the views and runs the Liberty comparison, the four-copy trial and the compliance report.

The project needs the `signoff` command, Verilator, Python 3, OpenROAD-flow-scripts with OpenROAD and KLayout, the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros, and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, correction loops, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/`, `tests/` | testbench, scenarios and vectors, scan and four-state harnesses, bad cases for the checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, yield rules, scan, clock tree, routing, the clock tree ECO and view scripts |
| `scripts/` | project checks, the four-copy trial, the Liberty comparison and the feed-point generator |
| `signoff/` | sign-off configuration, locked limits, generated feed points |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | make includes, scripts and log excerpts that name the team's tools |
