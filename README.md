# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs at 80 MHz (5 MS/s converter rate, 16 cycles per frame) with a 50 MHz host link, and is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout of route-10, which release 1.3's ECO keeps with 35 cells added and none moved](doc/images/layout.png)

Release 1.3 of the block is **signed off**: run full-20, `make -j8 signoff` as one command from a clean clone of commit 67261e4 beside the locked limits, rebuilt route-10 byte for byte and the ECO on it, ended `SIGNOFF PASS cpa_slice: 30 passed` for the base and `SIGNOFF PASS cpa_slice_eco: 31 passed` for the ECO with every project check passing and `make` exiting 0, and the release run of the ECO's configuration at the same commit (`signoff run signoff/cpa_slice_eco.toml --release`, run rel-1.3) ended `SIGNOFF PASS cpa_slice_eco: 31 passed`, with the record equal to its figures and the goals met (91.24 mW against at most 102.2 mW, `clk` latency 2.877 ns against 3.5 ns, and the ECO's own bounds on latency, hold and power). `runs/release-1.3.rst` and `runs/signoff.rst` give each run's verdict.

Release 1.3 gives every sequence of the two resets an outcome at the host link (*Interface of cpa_slice*, section Resets): input rules of 5.0 ns for pulses and spacing, the fall and the return of `host_rx_ready` at the handshake's edge for any sequence, deadlines that keep release 1.2's three rows and add a flush term for a core reset asserted while an earlier reset's flush is in progress, status `0x00000005` only for requests taken before the fall, and the core side's stop edge F for each access kind. The reference model steps the whole link edge by edge and refuses no sequence, and the bench judges 1,000 drawn and 48 directed sequences in its three reset runs, 1,296 returns in each of six start states, with none refused. A run of the review's case S1 showed the handshake fault on release 1.2's RTL from every start (a read answered with reset status), and the fix, a side in `wait` going back to `clear` on its own reset or when the other side stops, is made as an ECO on route-10: the patched RTL, bench, model and scenarios are in `eco/`, applied by `make` to a copy, exactly the four handshake state registers changed their next state (proved with the equivalence checker), and the ECO added 35 cells, removed 10, moved none and rerouted 155 nets. Setup, hold, the `clk` tree and power stay within 2 ps and 0.003 mW of route-10's.

Release 1.2 (commit 278b4bc, layout route-10) was signed off in runs full-18 and rel-1.2, and `make signoff` at any later commit still rebuilds route-10 byte for byte (run full-20) and signs it off with `signoff/cpa_slice.toml`. It also stays buildable from its commit: `git clone` this repository, `git checkout 278b4bc`, then `make signoff` in the clone beside the locked limits. Release 1.1 (commit aff2a8f, layout route-9b, 91.07 mW) and release 1.0.2 (commit a162167, 120.35 mW) build the same way from their commits.

The figures below come from the release run rel-1.3 (the ECO's configuration at commit 67261e4, layout route-10 with the ECO) and from the ECO layout's project checks in run full-20, and, where marked, from run full-17 on route-10, whose layout the ECO leaves as it is outside the 45 cells it changes.

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | Measured | Run |
|---|---|---|---|
| core clock 80 MHz, setup in both modes at ss, tt and ff | slack 0 ns | +0.763 ns (func, ss; route-10 the same) | rel-1.3 |
| hold, both modes, all corners | slack 0 ns | +0.062 ns (ff; route-10: +0.061 ns) | rel-1.3 |
| host link 50 MHz, port budgets, crossings | met | pass | rel-1.3 |
| clock insertion delay on `clk`, slow corner | 3.5 ns (release 1.2: latest register at most 3.20 ns) | 2.658 to 3.003 ns, mean 2.824 ns (sign-off's latency 2.877 ns); route-10: 2.658 to 3.001 ns | ECO clock report in full-20, rel-1.3 |
| spread of the `clk` registers (release 1.2) | 0.30 ns | 0.345 ns, **missed** (route-10: 0.343 ns) | ECO clock report in full-20 |
| routed minus estimated latency, every `clk` register (release 1.2) | within 0.1 ns | up to +0.270 ns, **missed** (route-10: +0.276 ns) | ECO clock report in full-20 |
| pin to tap inputs of the `clk` top tree, before the leaf trees (release 1.2) | 1.5 ns | 1.170 to 1.421 ns | tree stage of route-10 |
| skew at the port registers | 0.25 ns (`clk`), 0.3 ns (`host_clk`) | 0.145 ns and 0.049 ns from the mean | ECO clock report in full-20 |
| clock slew at the registers, typical corner | 150 ps | 137 ps | rel-1.3 |
| converter ports against a 3.5 ns virtual clock | met | input setup +1.13 ns, hold +1.41 ns, output setup +3.15 ns | route-10 project checks in full-17 (the ECO changes no converter path) |
| carrier samples per clock cycle | 2.0 | 2.000 | rel-1.3 bench `workload` |
| strobe to DAC words | 26 cycles | 25 cycles | rel-1.3 bench `workload` |
| SRAM address and mask pin slew | 0.1 ns | 0 pins over | rel-1.3 |
| static IR drop per rail, fed at met5 every 200 um | 3% | 2.60% (46.7 mV) on the worse rail, estimate | rel-1.3 |
| power of the workload | at most 102.2 mW (release 1.1's goal); release 1.3: within 0.1 mW of 91.23 mW | 91.236 mW (route-10: 91.233 mW), of which SRAMs 39.9 mW, estimate | rel-1.3 |
| `clk` tree power (release 1.2) | not above 17.27 mW | 17.43 mW on route-10, **missed by 0.16 mW**; the ECO adds no clock cell | full-17 power breakdown |
| DRC, LVS, antennas, router rules | 0 | 0 | rel-1.3 |
| reserved met4 tracks, clock layers above the leaf level, padding | 0 faults | 0, 0, 0 | ECO compliance report in full-20 |
| die area at RTL freeze | 3,799,000 to 3,800,800 um2 | 3,799,909 um2 | rel-1.3 goals |
| utilization, routed | 46% (plan) | 48.29% on route-10; the ECO adds 152 um2 of cells | route-10, rel-1.3 |
| ECO: ports, pins, pin order, outline, placement and clock tree of route-10 kept (release 1.3) | frozen check passes | 35 cells added, 10 removed (listed), 0 resized, 0 moved, 155 nets rerouted | rel-1.3 |
| ECO: latest `clk` register and hold at ff (release 1.3) | within 10 ps of 3.001 ns and +0.061 ns | 3.003 ns and +0.062 ns | full-20, rel-1.3 |
| reset sequences with a stated outcome (release 1.3) | every sequence within the input rules | every sequence (*Interface of cpa_slice*, section Resets) | |
| reset sequences judged by the bench (release 1.3) | at least 1,000, none refused | 1,000 drawn and 48 directed, 1,296 returns judged in each start, 0 refused | seq-2, rel-1.3 bench |
| model and design on the cases S1 and W4 (release 1.3) | equal to the interface | equal, from six starts each; release 1.2's handshake fails S1 | rf-1, `make eco-bench-bad` |
| `host_rx_ready` back after a reset | the deadline of its sequence | every return inside its deadline, least slack 16.25 ns | seq-2, rel-1.3 bench |
| `host_rx_ready` back on its nominal edge | every return, to the model's edge | every return | seq-2, rel-1.3 bench |
| offered `host_tx` word held until taken | every host edge | no change seen | rel-1.3 bench |
| bench mutants caught | 85% (control logic 70%); release 1.3: `count_borrow` counted | 93.3% (28 of 30, `count_borrow`'s two now caught in `packets`; control 19 of 20) | rel-1.3 |
| line and branch coverage | 90% | 99.5% and 97.5% | rel-1.3 |
| bench run time on the RTL (release 1.3) | at most 60 s | 45.9 s of runs | rel-1.3 |
| every output port in every cycle against release 1.0.2, on release 1.2's twelve runs | equal | 12 of 12 runs, no difference, for release 1.2's RTL and for the ECO's | `make lockstep` and `make eco-lockstep` in full-20 |
| LEF abstract against release 1.0.2 | equal | equal | ECO checks in full-20 |
| Liberty models against the layout | no optimistic arc | 548 arcs at each corner, none optimistic | ECO checks in full-20 |

Slack, drop and power on paths through the SRAMs rest on their typical-only views and are estimates.

| Size | Statement of work | Corrected plan, release 1.0.2 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|---|
| cells | about 38,000 (an estimate) | 66,134 synthesized at `LANES = 2` (syn-1), 66,128 without the macros in sign-off (rel-1.0.2) | 68,150 synthesized, 68,144 in sign-off (rel-1.1b) | the same netlist | 67,933 synthesized from the patched RTL; in the layout route-10's with 35 cells added and 10 removed |
| registers | 9,000 planned | 20,066 | 20,469, of which 17,589 gated | the same | the same |
| `clk` clock gates in the layout | | | 708 (the builder's copies of 429) | 778 (copies of 429 by cluster) | the same |
| routed cell area | not given | 1,028,848 um2 (route-7) | 1,065,776 um2 (route-9b) | 1,070,976 um2 (route-10) | route-10's and 152 um2 |
| outline | about 2,100 by 1,200 um in the first plan | 2,760.92 by 1,376.32 um, fixed at RTL freeze | the same | the same | the same |

The specification's Size section breaks the count down by unit and function (run syn-3).

## Status

Closed: the interface and loop specifications, the bit-exact reference model, the RTL at two lanes with release 1.1's clock gating, the self-checking testbench with twelve runs that pass on the RTL and on both netlists from random starts (with the link's transfer rule checked at every host edge and the return of `host_rx_ready` checked at every reset release against its deadline and its nominal edge), the lockstep comparison of every output port at every clock edge with release 1.0.2's RTL, coverage, the mutants (release 1.2's bench 26 of 30, release 1.3's 28 of 30, control logic 19 of 20), constraints for the `func` and `shift` modes, synthesis with its equivalence proof, the routed netlist's equivalence to the RTL in two steps, the floorplan at the frozen outline, release 1.2's designed `clk` tree (regions, gate copies, top tree, balancing on the built trees and on the routed layout), the routed and filled GDS, scan shift through all eight chains, and the hand-off views: LEF abstract (equal to release 1.0.2's), Liberty per corner, netlist, SPEF and SDC, with the Liberty comparison (no optimistic arc at any corner), the four-copy trial and its bad case. Every output is driven by its port buffer at the pin (weakness W9 closed). The latest `clk` register has 499 ps of margin to the 3.5 ns limit (weakness W6 closed in margin). The clock report gives the latency by tree level and region, the top tree, the spread and each register's routed against estimated arrival, and fails on its bad inputs. The power breakdown gives every layout's power by group (`make power-breakdown`). Release 1.3 gives every reset sequence within the input rules its outcome, the model refuses none, the bench judges every sequence that it makes (1,000 drawn and 48 directed) with each new check seen to fail on its bad case, the review's case S1 is shown on release 1.2's handshake and fixed, and the fix is an ECO on route-10 with its own sign-off, frozen check and project checks, while `make signoff` still rebuilds route-10 byte for byte (weaknesses W4 and W8 closed). Every review finding, rows S1 to S5 of release 1.3 among them, and the known weaknesses are in `doc/design_review.rst`.

Open: three of release 1.2's clock targets are missed, on route-10 and equally with the ECO, after three or more attempts each (`runs/route-10.rst`, trials cts-9a to cts-9o). The spread of the `clk` registers is 0.343 ns on route-10 (0.345 ns with the ECO) against 0.30 ns: the regions' means lie 0.23 ns apart and each region spans up to 0.25 ns between the branches of different gates. The routed arrival of each register is up to 0.276 ns (0.270 ns with the ECO) later than its placement estimate, against 0.1 ns; scaling the estimate to the extraction narrowed the mean but not the spread of that difference. The `clk` tree draws 17.43 mW and the workload 91.23 mW, 0.16 mW over release 1.1's figures that release 1.2 was to keep (the 102.2 mW goal holds); the layout with fewer gate copies that met both had a spread of 0.493 ns. The top nets are routed with the rest of the design, not ahead of the leaf trees (row C2). The routed utilization reads 48.29% against the plan's 46%. The three mutants that survive release 1.3's bench change no output that any input reaches (weakness W2); `count_borrow`'s two are now caught inside the counted run `packets`. A core reset asserted while an earlier reset's flush is in progress can cost one more round of the handshake, which the flush term of the deadlines allows; that one round is the most was swept at 80 and 50 MHz only (weakness W10). A core reset within two host edges before a return lets `host_rx_ready` rise once before it falls for that reset (W11). The core side's stop edge F for each access kind rests on a probe of the RTL, not a standing check (W12). The return deadlines still allow a design one host cycle slower than this one (weakness W7). Scan patterns made for release 1.0.2 no longer apply (*Integration notes*, section Test). The chip must balance its clock tree to release 1.2's Liberty models, whose `clk` latency is about 0.5 ns shorter than release 1.1's (*Integration notes*, section Clocks and timing).

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-test, the vector check, `signoff run --only lock,design,bench,mutants,coverage`, the bench's bad cases for the transfer rule, the return deadlines, the nominal return edge and the reset sequences, the review's case S1 from five random starts on release 1.3's and release 1.2's handshakes, the lockstep comparison with release 1.0.2 and its bad cases, synthesis and its equivalence proof, the flow through placement with the floorplan check, the feed-point check and `signoff run --early`, the placed netlist's equivalence to the synthesized one and its bad case, and the scan, four-state, compliance and converter-port checks with their bad cases.

`make signoff` rebuilds every result from a clean checkout to GDS, then runs the routed netlist's equivalence and its bad case, the lockstep comparison, the project checks (feed points, scan shift, four states, compliance, converter ports, clock report, Liberty comparison, four-copy trial, LEF abstract, each with its bad case), the sign-off command, and the power breakdown of the sign-off command's power run with its bad case. Its exit code is 0 exactly when every one of those project checks passed. The sign-off command's verdict is its own last line, printed again at the end, and only `SIGNOFF PASS` means signed off; a verdict of FAIL or OPEN does not change the exit code. The bad case of the routed netlist's proof judges the verdict (exit 1 or 2) and that every differing point lies in the changed cell's fan-out, not the suspects that the checker's diagnosis names, which differ from run to run (run eqbad-1). `make handoff` builds the views and runs the Liberty comparison, the four-copy trial and the compliance report. Release 1.3's ECO has been part of the source since commit db3402e, so the build has no ECO stage. Route-10 with the ECO, as signed off, is built by `make signoff` at commit 67261e4.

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
