# Nkongsamba-MSD

Nkongsamba-MSD is a four-beam Mode S collision decoder for a space ADS-B
payload. It sits behind the payload's digitizer, finds pairs of
overlapping 1090ES replies in four beams of 8-bit magnitude samples at
10 Msps, and resolves both replies of each pair with a 16-state trellis
decoder. Each resolved pair leaves the chip as two time-stamped 20-byte
records on an 8-bit reply bus. The chip is a flat IHP SG13G2 design with
64 pads, a 120 MHz core clock, about 33,000 logic cells, one trellis
lane and 10 SRAMs, with SPI registers, memory BIST and an IEEE 1149.1
TAP with a boundary register.

![Placed trial chip: ring field west, lane memory north, reply queue south-east](runs/trial_place.png)

## Status

This is the trial netlist stage: specification, reference model, RTL,
chip testbench, constraints for every mode and the flow through global
placement. The chip has no clock tree, is not routed and is not signed
off. The first synthesis counted 47,845 logic cells with two lanes and
32,268 with one, so LANES is 1 and the chip has 10 SRAMs. The locked
throughput goal of 460 cycles a pair assumes two lanes; for one lane the
requirement is 920, and the item stands in signoff/pending.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Every mode closed at its clock (func, bist 8.333 ns; shift 40 ns; jtag 100 ns) | slack >= 0 after routing | placed core_clk WNS +0.200 ns, TNS 0 (ideal clocks); global route -4.260 ns on the ring write path; shift, bist, jtag not yet read after placement | trial_place, RTL f03df77 with the flow of f73ac2d |
| Hold at the fast corner | >= 0 | +0.030 ns placed, -0.022 ns at global route | trial_place, RTL f03df77 with the flow of f73ac2d |
| Logic cells (buffers and ties aside) | about 32,000 | 33,266 with LANES = 1 (47,845 with two lanes at first synthesis) | trial_place and first_synthesis, f73ac2d and d3eb95a |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization | 52% at RTL freeze | 52% planned, 49.3% placed | trial_place, RTL f03df77 with the flow of f73ac2d |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 (locked 460 assumes two lanes) | 908 cycles a pair | bench workload, fe53127 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | bench workload, fe53127 |
| Static IR drop at 1.25 times peak power | 2% (1.6% at peak) | not measured (no routed chip) | none |
| Supply current density | 60% of the LEF DC limit | not measured | none |
| Clock trunks, insertion delay, skew | 2 x minimum width, 3.5 ns, 0.6 ns | not built (no clock tree yet) | none |
| Scan | four chains, smp_data[i] to rpl_data[i] | flops replaced by scan flops; chains not stitched | trial_place, RTL f03df77 with the flow of f73ac2d |
| DRC and LVS | no violation, no waiver | not run | none |
| Sign-off lock, design, bench and mutants | pass | pass: 12 bench runs; mutants 28 of 30 (bar 26) and 18 of 20 in control logic (bar 14) | ci-function, b06f89e |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit ports, flow notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `nkongsamba` |
| `tb/` | Self-checking chip testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | Model tests, unit benches, generated cases |
| `constraints/` | One SDC per mode: func, shift, bist, jtag |
| `flow/` | The flow's Tcl library and settings, driven by make |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table, run records and layout pictures |

## Tools

The build needs the installed IHP SG13G2 kit ($PDK_ROOT), Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts ($FLOW_HOME),
Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the
`signoff` command, which is the project's sign-off.

## Test command

    make ci

This runs the model's tests, the unit benches and the four-state chip
check, `signoff run signoff/nkongsamba.toml --only
lock,design,bench,mutants`, the flow through global placement with its
constraint, supply and floorplan checks, and `signoff run --early` on
the placed chip. `make
signoff` runs the whole sign-off, which needs the routed chip and is
not part of CI.
