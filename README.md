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

![Routed chip, first full pass: ring field west, lane memory north, reply queue south-east](runs/first_pass.png)

## Status

The first full pass is through: the chip was synthesized, scan-stitched,
clock-tree built, routed, filled and streamed to GDS, and `make signoff`
ran the sign-off command on every check and then the project's own
scripts (runs/first_pass.rst). A second pass rebuilt the layout with the
fixes that run called for and ran the layout, logic and timing checks
again (runs/second_pass.rst). The chip is **not signed off**: the first
pass ended SIGNOFF FAIL with 19 checks passed, and the second pass
passes DRC and LVS and leaves hold in shift mode, slew on the ring write
path, the output pads' load, clock pin slew, the rtl check and the
utilization open. Each stands in signoff/pending with its figure.

RTL freeze is declared on the RTL that both passes used (commit
d835ec2), with the outline below. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The
outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22 um,
derived in doc/flow.rst (Core size) so that cells and macros fill 52% of
the routed core; the first pass measured 52.4% and the second 54.2%.

One RTL change follows the freeze, for the first pass's global-route
timing report, whose worst paths (-0.971 ns) ran from the fetch's window
compare through the issue decision into the schedule's next state: the
lane's step schedule now hands its steps to the issue logic through a
two-entry queue. It changes no result and no cycle. The lane's unit
bench and all 12 bench runs pass with the same figures (908 cycles a
pair, 1,086 of latency), coverage is 98.7% of lines and of branches, the
mutants are caught as before, and a trial run of 4cdc5fa's flow through
global route with it read WNS -0.407 ns (TNS -0.835 ns) against -0.971 ns
(TNS -124.3 ns). Neither pass above was laid out with it; the worst path
of that trial run is in the detector (s1_chip to s2_clean).

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs. The locked throughput
goal of 460 cycles a pair assumes two lanes; for one lane the
requirement is 920, and the item stands in signoff/pending.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "first_pass" is the layout of 4cdc5fa's flow, run by
`make signoff` at c7f2a51; "second_pass" is the layout of dd7f7e7's flow,
run with the layout, logic and timing checks only. Both use d835ec2's RTL.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met in every mode (first pass: -0.319 ns on the lane's issue-to-schedule loop) | second_pass sign-off, dd7f7e7 |
| Hold at every corner | slack >= 0 | func, bist, jtag met; shift -1.327 ns on the scan inputs (16 endpoints) | second_pass sign-off, dd7f7e7 |
| Logic cells (buffers and ties aside) | about 32,000 | 33,268 | first_pass sign-off, 4cdc5fa |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 54.2% (first pass 52.4%) | second_pass floorplan check, dd7f7e7 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 (locked 460 assumes two lanes) | 908 cycles a pair | first_pass bench, c7f2a51 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | first_pass bench, c7f2a51 |
| Static IR drop at 1.25 times peak (peak: BIST on all macros, 110.8 mW at typical) | 2% per rail (1.6% at peak) | BIST 0.40% at its own 108.9 mW (sign-off); 0.54% for BIST and for the workload at 1.25 times peak (supply check) | first_pass sign-off and supply-check, 4cdc5fa |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit | worst 35.3% (Metal1, workload), 22.0% (TopVia1, BIST) | first_pass supply-check, 4cdc5fa |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | first_pass tm2-check, 4cdc5fa |
| Clock insertion delay, pad included | 3.5 ns | core_clk 2.783 ns, smp_clk 1.929 ns | second_pass clock-check, dd7f7e7 |
| Clock skew | 0.6 ns | core_clk 0.421 ns over the sinks' late arrivals | second_pass clock-check, dd7f7e7 |
| Clock trunks | 2 x minimum width and spacing | all but one trunk net on the rule | second_pass clock-check, dd7f7e7 |
| Clock pin slew at typical | 150 ps | 259.1 ps worst, 16 pins over | second_pass sign-off, dd7f7e7 |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,163 flops, one lockup each; flush passes on the final netlist | first_pass scan-flush, 4cdc5fa |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | first_pass netlist-mbist and netlist-xcheck, 4cdc5fa |
| DRC and LVS | no violation, no waiver | both pass, the kit's extra rules and density included (first pass: 480 fill markers, LVS passed) | second_pass sign-off, dd7f7e7 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.7% and 98.7%; 28 of 30 and 18 of 20 | first_pass sign-off, c7f2a51 |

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
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts ($FLOW_HOME, for
the kit's wire models and bond pad), KLayout, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, and the `signoff` command, which is the
project's sign-off.

## Test command

    make ci

This runs the model's tests, the unit benches and the four-state chip
check, `signoff run signoff/nkongsamba.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its
constraint, supply, floorplan and scan checks, and `signoff run --early`
on the placed chip.

    make signoff

builds the chip to GDS (stages rerun only where their inputs' content
changed), runs `signoff run signoff/nkongsamba.toml`, and then the
project's own checks on the final netlist and layout: the scan flush
(`scan-flush`), MBIST and the four-state check (`netlist-mbist`,
`netlist-xcheck`), clock insertion, skew, slew and trunk width
(`clock-check`), IR drop and current density on both activity sets
(`supply-check`), TopMetal2 spacing (`tm2-check`), and the floorplan and
scan checks on the final DEF. It takes about two hours and is not part
of CI; it fails if any of them fails.
