# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs at 80 MHz (5 MS/s converter rate, 16 cycles per frame) with a 50 MHz host link, and is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout of route-10](doc/images/layout.png)

Release 1.2 of the block is **signed off**: run full-18, `make -j8 signoff` as one command from a clean clone of commit 278b4bc beside the locked limits, ended `SIGNOFF PASS cpa_slice: 30 passed` with every project check passing and `make` exiting 0, and the release run at the same commit on the same layout (`signoff run --release`, run rel-1.2, layout route-10) ended `SIGNOFF PASS cpa_slice: 30 passed`, with the record equal to its figures and the goals met (91.23 mW against at most 102.2 mW, `clk` latency 2.876 ns against 3.5 ns). Three of release 1.2's own clock targets are missed and stay open (Status): the spread of the `clk` registers, their routed arrival against the estimate, and 0.16 mW of clock power. `runs/signoff.rst` and `runs/release-1.2.rst` give each run's verdict.

Release 1.2 designs the top of the `clk` tree from the floorplan and the placed sinks. The sinks fall into 24 tap regions between the macro rows, a fixed tree with six inverters on every path brings the clock from the pin to one tap cell a region, each clock gate is copied for each cluster of its registers in a region and drives it through clkbuf_16 shares, and the top cells are sized so that the regions meet, once on the built trees and once more on the routed layout. The latest `clk` register moved from 3.436 ns to 3.001 ns at the slow corner, 499 ps inside the 3.5 ns limit (*Specification of cpa_slice*, section Clock tree of release 1.2, and `runs/route-10.rst`). The synthesized netlist, the placement, the scan chains and the LEF abstract are release 1.1's, and every output port in every cycle still equals release 1.0.2's (`make lockstep`). Every output, the scan outputs included, is now driven by its port buffer at the pin.

Release 1.1 (commit aff2a8f, layout route-9b, 91.07 mW) was signed off in runs full-14 and rel-1.1b, and rebuilt on this machine in run full-15. It stays buildable from its commit: `git clone` this repository, `git checkout aff2a8f`, then `make signoff` in the clone beside the locked limits. Release 1.0.2 (commit a162167, 120.35 mW) was signed off in runs full-11 and rel-1.0.2 and builds the same way from its commit.

The figures below come from run full-17 (`make signoff` with `signoff run --record` in the working build, at the content of commit ae7a836, layout route-10) and from route-10's project checks in that run. Release 1.1's figures, from runs full-13 and full-15 on route-9b, stand beside them where they moved.

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | Measured | Run |
|---|---|---|---|
| core clock 80 MHz, setup in both modes at ss, tt and ff | slack 0 ns | +0.763 ns (func, ss; 1.1: +1.059 ns) | full-17 |
| hold, both modes, all corners | slack 0 ns | +0.061 ns (ff; 1.1: +0.049 ns) | full-17 |
| host link 50 MHz, port budgets, crossings | met | pass | full-17 |
| clock insertion delay on `clk`, slow corner | 3.5 ns (release 1.2: latest register at most 3.20 ns) | 2.658 to 3.001 ns, mean 2.824 ns (sign-off's latency 2.876 ns); 1.1: 3.129 to 3.436 ns | route-10 clock report in full-17 |
| spread of the `clk` registers (release 1.2) | 0.30 ns | 0.343 ns, **missed** (1.1: 0.307 ns) | route-10 clock report in full-17 |
| routed minus estimated latency, every `clk` register (release 1.2) | within 0.1 ns | +0.004 to +0.276 ns, **missed** (1.1: -0.018 to +0.275 ns) | route-10 clock report in full-17 |
| pin to tap inputs of the `clk` top tree, before the leaf trees (release 1.2) | 1.5 ns | 1.170 to 1.421 ns | tree stage of route-10 |
| skew at the port registers | 0.25 ns (`clk`), 0.3 ns (`host_clk`) | 0.145 ns and 0.049 ns from the mean | route-10 clock report in full-17 |
| clock slew at the registers, typical corner | 150 ps | 137 ps | full-17 |
| converter ports against a 3.5 ns virtual clock | met | input setup +1.13 ns, hold +1.41 ns, output setup +3.15 ns (1.1: +1.67 and +0.96 ns) | route-10 project checks in full-17 |
| carrier samples per clock cycle | 2.0 | 2.000 | full-17 bench `workload` |
| strobe to DAC words | 26 cycles | 25 cycles | full-17 bench `workload` |
| SRAM address and mask pin slew | 0.1 ns | 0 pins over | full-17 |
| static IR drop per rail, fed at met5 every 200 um | 3% | 2.60% (46.7 mV) on the worse rail, estimate | full-17 |
| power of the workload | at most 102.2 mW (release 1.1's goal); release 1.2: not above 91.07 mW | 91.23 mW, **0.16 mW over release 1.2's figure**, of which SRAMs 39.9 mW, estimate | full-17 |
| `clk` tree power (release 1.2) | not above 17.27 mW | 17.43 mW, **missed by 0.16 mW** | full-17 power breakdown |
| DRC, LVS, antennas, router rules | 0 | 0 | full-17 |
| reserved met4 tracks, clock layers above the leaf level, padding | 0 faults | 0, 0, 0 | route-10 compliance report in full-17 |
| die area at RTL freeze | 3,799,000 to 3,800,800 um2 | 3,799,909 um2 | full-17 goals |
| utilization, routed | 46% (plan) | 48.29% (route-9b: 48.06%) | route-10 |
| `host_rx_ready` back after a reset | deadlines of the interface (195 ns after a common release) | every return inside its deadline | full-17 bench |
| `host_rx_ready` back on its nominal edge | every reset release, to the edge | every return | full-17 bench |
| offered `host_tx` word held until taken | every host edge | no change seen | full-17 bench |
| bench mutants caught | 85% (control logic 70%) | 86.7% (26 of 30; control 19 of 20) | full-17 |
| line and branch coverage | 90% | 99.4% and 96.9% | full-17 |
| every output port in every cycle against release 1.0.2 | equal | 12 of 12 runs, no difference | `make lockstep` in full-17 |
| LEF abstract against release 1.0.2 | equal | equal | `make lef-abstract` in full-17 |
| Liberty models against the layout | no optimistic arc | 548 arcs at each corner, none optimistic | `make compare-views` in full-17 |

Slack, drop and power on paths through the SRAMs rest on their typical-only views and are estimates.

| Size | Statement of work | Corrected plan, release 1.0.2 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| cells | about 38,000 (an estimate) | 66,134 synthesized at `LANES = 2` (syn-1), 66,128 without the macros in sign-off (rel-1.0.2) | 68,150 synthesized, 68,144 in sign-off (rel-1.1b) | the same netlist |
| registers | 9,000 planned | 20,066 | 20,469, of which 17,589 gated | the same |
| `clk` clock gates in the layout | | | 708 (the builder's copies of 429) | 778 (copies of 429 by cluster) |
| routed cell area | not given | 1,028,848 um2 (route-7) | 1,065,776 um2 (route-9b) | 1,070,976 um2 (route-10) |
| outline | about 2,100 by 1,200 um in the first plan | 2,760.92 by 1,376.32 um, fixed at RTL freeze | the same | the same |

The specification's Size section breaks the count down by unit and function (run syn-3).

## Status

Closed: the interface and loop specifications, the bit-exact reference model, the RTL at two lanes with release 1.1's clock gating, the self-checking testbench with twelve runs that pass on the RTL and on both netlists from random starts (with the link's transfer rule checked at every host edge and the return of `host_rx_ready` checked at every reset release against its deadline and its nominal edge), the lockstep comparison of every output port at every clock edge with release 1.0.2's RTL, coverage, the mutants (26 of 30, control logic 19 of 20), constraints for the `func` and `shift` modes, synthesis with its equivalence proof, the routed netlist's equivalence to the RTL in two steps, the floorplan at the frozen outline, release 1.2's designed `clk` tree (regions, gate copies, top tree, balancing on the built trees and on the routed layout), the routed and filled GDS, scan shift through all eight chains, and the hand-off views: LEF abstract (equal to release 1.0.2's), Liberty per corner, netlist, SPEF and SDC, with the Liberty comparison (no optimistic arc at any corner), the four-copy trial and its bad case. Every output is driven by its port buffer at the pin (weakness W9 closed). The latest `clk` register has 499 ps of margin to the 3.5 ns limit (weakness W6 closed in margin). The clock report gives the latency by tree level and region, the top tree, the spread and each register's routed against estimated arrival, and fails on its bad inputs. The power breakdown gives every layout's power by group (`make power-breakdown`). Every review finding, rows C1 to C5 of release 1.2 among them, and the known weaknesses are in `doc/design_review.rst`.

Open: three of release 1.2's clock targets are missed after three or more attempts each (`runs/route-10.rst`, trials cts-9a to cts-9o). The spread of the `clk` registers is 0.343 ns against 0.30 ns: the regions' means lie 0.23 ns apart and each region spans up to 0.25 ns between the branches of different gates. The routed arrival of each register is 0.004 to 0.276 ns later than its placement estimate, against 0.1 ns; scaling the estimate to the extraction narrowed the mean but not the spread of that difference. The `clk` tree draws 17.43 mW and the workload 91.23 mW, 0.16 mW over release 1.1's figures that release 1.2 was to keep (the 102.2 mW goal holds); the layout with fewer gate copies that met both had a spread of 0.493 ns. The top nets are routed with the rest of the design, not ahead of the leaf trees (row C2). The routed utilization reads 48.29% against the plan's 46%. Of the five mutants that survive, two (a header count of 64 or more, and a flipped phase bit of one carrier) are caught by scenario `count_borrow`, which `make extra-runs` runs in CI, but the sign-off command takes at most twelve bench runs and the twelve are held, so it does not count there (run m4). The other three change no output that any input reaches (weakness W2). The return deadlines still allow a design one host cycle slower than this one (weakness W7). Scan patterns made for release 1.0.2 no longer apply (*Integration notes*, section Test). The chip must balance its clock tree to release 1.2's Liberty models, whose `clk` latency is about 0.5 ns shorter than release 1.1's (*Integration notes*, section Clocks and timing).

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
