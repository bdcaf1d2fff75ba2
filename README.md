# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs with 16 core cycles per converter frame, at 80 MHz (5 MS/s) or, in the 100 MHz speed grade of release 2.0, at 6.25 MS/s, with a 50 MHz host link. It is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout route-13, the layout of release 2.0 at commit d56421b](doc/images/layout.png)

Release 1.3 (commit 67261e4, layout route-10 with the handshake ECO) is the release that is **signed off**, at 80 MHz, in runs full-20 and rel-1.3 (`runs/release-1.3.rst`).

Release 2.0, one layout for both speed grades, is **not yet signed off**. Its layout route-13 is built from commit d56421b with release 1.3's RTL unchanged: placed against the grade's 10 ns constraints, no endpoint failed, so no RTL change was called for (`runs/paths-10ns.rst`). On route-13 the sign-off command passed every group but the record in both configurations: `SIGNOFF FAIL cpa_slice_100mhz (not signed off): 29 passed; failed: record` (run grade-1) and `SIGNOFF FAIL cpa_slice (not signed off): 29 passed; failed: record` (run full-21), since `runs/signoff.csv` held route-10's figures and no row for the grade. Run full-21, `make -j8 signoff` from a clean clone of d56421b, rebuilt route-13 byte for byte (DEF md5 d15ebbe4) and passed the lockstep on all three sets of runs, RTL and final netlist, but its project checks failed on the routed netlist proof's bad case, mended in commit 8d52c4b and not yet run again in a whole `make signoff`. The record rows were then renewed with `--record` (runs rec-1 and rec-2); no release run of either configuration has been made. Open beyond that: the interface's flush term does not hold at the 100 MHz grade (weakness W10), and the bench's runs take 42 s at 9.95 ns against the sign-off command's 40 s.

Release 1.3 builds from its commit: `git clone` this repository, `git checkout 67261e4`, and run `make signoff` in the clone beside a lock made of that commit's own locked files (its `signoff/*.limits.toml`, `tb/cpa_slice_tb.sv`, `tb/models/` and the twelve `tests/cases/*.hex`), since the later lock holds release 2.0's. Release 1.2 builds the same way from 278b4bc, release 1.1 from aff2a8f and release 1.0.2 from a162167.

Figures of release 2.0 below come from route-13 at commit d56421b: the flow's reports and the project checks (`runs/paths-10ns.rst`, section Route-13), the sign-off command's 100 MHz run grade-1 and the clean build full-21.

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | 100 MHz grade (`cpa_slice_100mhz`) | 80 MHz (`cpa_slice`) | Run |
|---|---|---|---|---|
| `clk` setup in both modes at ss, tt and ff | slack 0 ns | +0.560 ns | +1.473 ns | grade-1, full-21 |
| hold at ff, both modes | slack 0 ns | +0.065 ns | +0.065 ns | grade-1, full-21 |
| converter ports against the 3.5 ns virtual clock (input setup, hold, output setup) | met | +0.11, +2.14, +1.38 ns at 6.5 ns | +1.01, +3.04, +1.38 ns at 8.1 ns | route-13 |
| `clk` insertion delay, slow corner | 3.5 ns | latest register 3.087 ns, mean 2.893 ns | the same tree | route-13 clock report |
| `clk` port registers from the mean | 0.20 ns at 10 ns, 0.25 ns at 12.5 ns | 0.139 ns | 0.139 ns | route-13 clock report |
| static IR drop per rail | 3% | 0.85% `vccd1`, 0.82% `vssd1` (estimate) | 0.68% `vccd1`, 0.66% `vssd1` (estimate) | grade-1, full-21 |
| workload power | 127.7 mW at 100 MHz, 102.2 mW at 80 MHz | 116.21 mW | 92.76 mW | grade-1, full-21 |
| latency, throughput from the held bench | 25 cycles, 2.000 | 25, 2 at 9.95 ns | 25, 2 | gv-2, grade-1 |
| lockstep against release 1.3 at every port in every cycle | equal | 12 of 12 grade runs, RTL and final netlist | 12 of 12 held runs, RTL and final netlist | full-21 |
| lockstep against release 1.0.2 on release 1.2's runs | equal | | 12 of 12 | full-21 |
| Liberty models against the layout | no optimistic arc | 548 arcs at each corner, none optimistic | | route-13 |
| LEF abstract against release 1.0.2 | equal | equal | | full-21 |
| DRC, LVS, antennas, routing | 0 | drc 3 of 3, lvs 11 of 11, antenna and routing passed | passed | grade-1, full-21 |
| cells | 76,000 | 72,676 synthesized | 72,676 | grade-1, full-21 |
| CI | about 20 minutes | `ci: 30 passed, 0 failed` in 12 min 36 s at d56421b | | ci-21 |

Slack, drop and power on paths through the SRAMs rest on their typical-only views and are estimates.

The signed-off figures of release 1.3 are in `runs/release-1.3.rst` and `runs/signoff.rst`.

## Status

Closed: the interface and loop specifications, the bit-exact reference model with the core and host periods as parameters, the RTL at two lanes, the self-checking testbench with twelve runs at 80 MHz (locked) and the same twelve runs written for the 100 MHz grade at 9.95 ns, the lockstep of the RTL and of the final netlist against release 1.3 on both sets and against release 1.0.2 on release 1.2's runs, coverage and mutants, constraints for the `func` and `shift` modes at both grades, synthesis with its equivalence proof, the floorplan at the frozen outline, release 1.2's designed `clk` tree rebuilt on the new placement, the supply joins into the SRAM rings (drop 0.75% at the grade's charges), the port buffers fixed at their pins, the routed and filled GDS, scan shift through all eight chains, and the hand-off views (LEF abstract equal to release 1.0.2's, Liberty per corner with no optimistic arc, netlist, SPEF, the SDC of both grades). Release 1.3's ECO is folded into the source, release 1.3's review rows carry the IDs S1 to S5, and the release 2.0 reading adds rows G1 to G4 (`doc/design_review.rst`).

Open:

- Release 2.0 is not signed off: both configurations passed every group on route-13 but the record (runs grade-1 and full-21), whose rows were renewed afterwards with `--record`; the release runs of both configurations have not been made, and `make signoff` has not yet exited 0 (run full-21 failed on the layout proof's bad case, mended in commit 8d52c4b).
- At the 100 MHz grade a core reset asserted in the flush of an earlier reset can return up to 57.5 ns after the interface's flush term (sweep seq-5, confirmed on the RTL in five of the six worst sequences, `tests/cases/release-2.0/`). The interface gives the grade assertion + 5 T + 18 H from that sweep alone (weakness W10).
- The grade's twelve bench runs take 42 s together, over the sign-off command's 40 s.
- The held bench's dropped-frame check is looser at the grade (weakness W13); the lockstep covers the telemetry port in every cycle.
- Release 1.2's own clock targets (spread 0.30 ns, routed against estimated latency within 0.1 ns, clock power) were not measured again on route-13.
- The weaknesses W2, W7, W11 and W12 stand as listed in `doc/design_review.rst`.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-test, the vector checks of both grades and the grade's design description with its bad case, `signoff run --only lock,design,bench,mutants,coverage` at 80 MHz and `--only lock,design,bench` at 100 MHz, the bench's bad cases for the transfer rule, the return deadlines, the nominal return edge and the reset sequences, the review's case S1 from five random starts on release 1.3's and release 1.2's handshakes, the lockstep comparison with release 1.0.2 on release 1.2's runs and with release 1.3 on the held and the grade's runs, with their bad cases, synthesis and its equivalence proof, the flow through placement with the floorplan check, the feed-point check and `signoff run --early` for both configurations, the placed netlist's equivalence to the synthesized one and its bad case, and the scan, four-state, compliance and converter-port checks with their bad cases.

`make signoff` rebuilds every result from a clean checkout to GDS, then runs the timing reports of both grades, the routed netlist's equivalence and its bad case, the lockstep comparisons on the RTL and on the final netlist, the project checks (feed points, scan shift, four states, compliance, converter ports at 8.1 and 6.5 ns, clock reports at both grades, Liberty comparison, four-copy trial, LEF abstract, each with its bad case), the sign-off command on `signoff/cpa_slice.toml` (80 MHz) and on `signoff/cpa_slice_100mhz.toml` (100 MHz), and the power breakdowns of both power runs with the bad case. Its exit code is 0 exactly when every one of those project checks passed. The sign-off command's verdict is its own last line, printed again at the end, and only `SIGNOFF PASS` means signed off; a verdict of FAIL or OPEN does not change the exit code. The bad case of the routed netlist's proof judges the verdict (exit 1 or 2) and that every differing point lies in the changed cell's fan-out, not the suspects that the checker's diagnosis names, which differ from run to run (run eqbad-1). `make handoff` builds the views and runs the Liberty comparison, the four-copy trial and the compliance report. Release 1.3's ECO has been part of the source since commit db3402e, so the build has no ECO stage. Route-10 with the ECO, as signed off, is built by `make signoff` at commit 67261e4.

The project needs the `signoff` command, Verilator, Python 3, OpenROAD-flow-scripts with OpenROAD and KLayout, the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros, and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, correction loops, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/`, `tests/` | testbench, scenarios and vectors, scan and four-state harnesses, bad cases for the checks |
| `constraints/` | SDC for the `func` and `shift` modes at 80 MHz and at the 100 MHz grade |
| `flow/` | floorplan, power grid, yield rules, scan, clock tree, routing, the clock tree ECO and view scripts |
| `scripts/` | project checks, the four-copy trial, the Liberty comparison and the feed-point generator |
| `signoff/` | sign-off configurations of both grades, locked limits, generated feed points |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | make includes, scripts and log excerpts that name the team's tools |
