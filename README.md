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
scripts (record in runs/first_pass.rst). It is **not signed off**. The
sign-off verdict of that run was SIGNOFF FAIL, with 19 checks passed,
10 failed and the throughput goal open. What failed, and what has been
changed since, is listed below and in signoff/pending.

RTL freeze is declared at commit d835ec2's RTL, with the outline below.
From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The outline is a 2,610 um square die
with a core of 1,889.76 x 1,886.22 um, which the routed chip's cells and
macros fill to 52.4% (the derivation is in doc/flow.rst, Core size).

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs. The locked throughput
goal of 460 cycles a pair assumes two lanes; for one lane the
requirement is 920, and the item stands in signoff/pending.

Figures below are from the first full pass (RTL of d835ec2, flow of
4cdc5fa, `make signoff` at c7f2a51's bench and configuration, sign-off
at the slow corner with extracted parasitics) unless the row says
otherwise.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | func, bist, jtag -0.319 ns on the lane's issue-to-schedule loop (14 endpoints); shift -3.468 ns on the TAP's EXTEST select to rpl_data[1] | first_pass sign-off, 4cdc5fa |
| Hold at every corner | slack >= 0 | -0.122 ns at the reply queue's A_DIN (2 endpoints); rpl_data output hold -1.226 ns; shift, scan inputs -1.373 ns | first_pass sign-off, 4cdc5fa |
| Logic cells (buffers and ties aside) | about 32,000 | 33,268 | first_pass sign-off, 4cdc5fa |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 52.4% (cells 985,658 um2, macros 881,590 um2) | first_pass sign-off, 4cdc5fa |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 (locked 460 assumes two lanes) | 908 cycles a pair | first_pass bench, c7f2a51 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | first_pass bench, c7f2a51 |
| Static IR drop at 1.25 times peak (peak: BIST on all macros, 110.8 mW) | 2% per rail (1.6% at peak) | BIST 0.40% at its own 108.9 mW (sign-off); 0.54% BIST and 0.54% workload at 1.25 times peak (supply check) | first_pass sign-off and supply-check, 4cdc5fa |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit | worst 35.3% (Metal1, workload), 22.0% (TopVia1, BIST) | first_pass supply-check, 4cdc5fa |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | first_pass tm2-check, 4cdc5fa |
| Clock insertion delay, pad included | 3.5 ns | core_clk 2.886 ns, smp_clk 1.862 ns | first_pass clock-check, 4cdc5fa |
| Clock skew | 0.6 ns | core_clk 0.520 ns (sinks' late arrivals; the sign-off's clock_skew_ns figure reads 0.920) | first_pass clock-check, 4cdc5fa |
| Clock trunks | 2 x minimum width and spacing | 978 nets on the rule; 148 nets that feed only clock gates are without it | first_pass clock-check, 4cdc5fa |
| Clock pin slew at typical | 150 ps | 281.8 ps worst, 117 pins over | first_pass sign-off, 4cdc5fa |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,163 flops, one lockup each; flush passes on the final netlist | first_pass scan-flush, 4cdc5fa |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | first_pass netlist-mbist and netlist-xcheck, 4cdc5fa |
| DRC and LVS | no violation, no waiver | LVS passes; DRC 480 markers, all in the density fill (fill spacing and Metal2 density) | first_pass sign-off, 4cdc5fa |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.7% and 98.7%; 28 of 30 and 18 of 20 | first_pass sign-off, c7f2a51 |

Open after the first pass, with their causes in runs/first_pass.rst:
setup on the lane's issue-to-schedule loop (an RTL register is needed),
the rpl_data output hold against the forwarded clock, shift-mode hold on
the scan inputs, the density fill's spacing and Metal2 density, clock
pin slew behind the clock gates, the trunk rule on nets that feed only
gates, the rtl check (244 RTL registers without a partner in the
netlist), the pads' 10.25 pF against a 10 pF table, and the port pins on
TopMetal2. The flow changes made after the run (port pins on Metal5,
scan_en buffered for the clock gates, the trunk rule on gate nets,
smaller leaves, a larger hold margin, port budgets at the pad) are in a
second pass whose figures are in the run table where it got.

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
