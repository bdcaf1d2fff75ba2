# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs at 80 MHz (5 MS/s converter rate, 16 cycles per frame) with a 50 MHz host link, and is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![placed layout](doc/images/placed.png)

The design is **not signed off**. The figures below come from the runs named beside them, on the commit that adds this table; the sign-off command's verdict and every open item are listed under Status.

| Target (ss, 1.60 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 12.5 ns | setup WNS +0.743 ns, extracted, functional mode | route-1 |
| hold (ff and ss) | 0 ns | +0.075 ns | route-1 |
| clock insertion delay | 3.5 ns | 2.90 to 3.21 ns (mean 3.02 ns) | cts-1 |
| carrier samples per cycle | 2.0 | 2.000 | bench `workload` |
| strobe to DAC words | 26 cycles | 25 cycles | bench `workload` |
| utilization (cells over core outside macros) | 46% | 43.6% placed | flow, first placement |
| synthesized cells | about 38,000 | 66,889 | syn-1 |
| router markers | 0 | 0 | route-1 |

## Status

Closed: the interface and loop specifications, the reference model, the full RTL at two lanes, the testbench with eleven runs passing against the RTL, constraints for both modes, synthesis with equivalence to the RTL, and the flow to a routed, filled GDS on the designed floorplan.

Open: see `signoff/pending` for the items that the sign-off command or the project's own checks still fail, and `doc/design_review.rst` for the state of every review finding.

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
