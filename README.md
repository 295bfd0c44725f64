# Nkongsamba-MSD

Nkongsamba-MSD is a four-beam Mode S collision decoder for a space ADS-B
payload. It sits behind the payload's digitizer, finds pairs of
overlapping 1090ES replies in four beams of 8-bit magnitude samples at
10 Msps, and resolves both replies of each pair with a 16-state trellis
decoder. Each resolved pair leaves the chip as two time-stamped 20-byte
records on an 8-bit reply bus. The chip is a flat IHP SG13G2 design with
64 pads, a 120 MHz core clock, about 34,000 logic cells, one trellis
lane and 10 SRAMs, with SPI registers, memory BIST and an IEEE 1149.1
TAP with a boundary register.

This is version 1.0. Its figures come from commit 47f5837, built and
run through sign-off from a clean checkout (runs/release_1_0.rst).

![Routed chip, third pass: ring field west, lane memory north, reply queue south-east](runs/third_pass.png)

## Status

The chip is **not signed off**. The release run of commit 47f5837 (the
third pass, runs/third_pass.rst) ended SIGNOFF FAIL with 24 checks
passed. Three misses remain, each in signoff/pending with its figure and
cause:

- setup at the slow corner, -0.007 ns, on the pass-through from the
  spi_cs_n pad to the spi_miso pad against the 8.333 ns bound on the
  asynchronous pins (func and bist; jtag mode has +0.047 ns);
- fanout of the sample clock tree's root buffer, 32 against the kit's 8;
- the two tri-state output pads at 10.25 pF, the board's 10 pF plus the
  pad's own 0.249 pF, beyond the 10 pF end of every tri-state pad table
  in the kit.

Everything else passes: setup in every other path, hold in every mode
and corner, clock slew, DRC and LVS with the kit's extra rules, antenna,
IR drop, power, the proof of the layout against the RTL and against the
synthesized netlist, the bench on RTL and netlist, coverage and mutants.
Of the project's own checks on the final netlist and layout, all pass
but the clock check, whose insertion, skew and slew pass while 2 of
1,702 trunk nets lack the double-width rule (also in signoff/pending).

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes follow it, each for a report that its commit names: the lane's
two-entry step queue (first pass, -0.971 ns at global route), and the
detector's split compare and the ring's write registers (a trial global
route at -0.407 ns, and 3.72 ns slews on the ring write path at the
second pass's sign-off). None changes a result or a cycle: 908 cycles a
pair and 1,086 cycles of latency, as before.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. The release layout fills 55.9% of it: the ring's write
registers, the equal registers that synthesis now keeps, the gate clones
that the clock slew needs and the repair margins added 138,000 um2 over
the plan (doc/flow.rst, Core size). The outline stays as frozen.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "release_1_0" is the clean-checkout run of 47f5837
(`make signoff SIGNOFF_FLAGS=--record`), whose layout is the third pass.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | -0.007 ns on spi_cs_n to spi_miso (func, bist); every other path met; jtag +0.047 ns, shift +6.294 ns | release_1_0 sign-off, 47f5837 |
| Hold at every corner, every mode | slack >= 0 | met, +0.070 ns worst (fast corner) | release_1_0 sign-off, 47f5837 |
| Logic cells (buffers and ties aside) | about 32,000 | 33,973 (9,235 registers) | release_1_0 sign-off, 47f5837 |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 55.9% (cells 1,111,197 um2, macros 881,590 um2); the check allows 5 points | release_1_0 final-floorplan-check, 47f5837 |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | release_1_0 sign-off, 47f5837 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | release_1_0 bench, 47f5837 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | release_1_0 bench, 47f5837 |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.50% (6.0 mV) at BIST's 133.4 mW; supply check 0.81% worst (VSS, workload scaled to 1.25 times the BIST peak), 0.74% (VSS, BIST) | release_1_0 sign-off and supply-check, 47f5837 |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 32.6% (Metal1, workload), 26.7% (Metal1, BIST); vias 6.8% at most; the derating for 125 C and 15 years is derived in doc/flow.rst (Supply current density) | release_1_0 supply-check, 47f5837 |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | release_1_0 tm2-check, 47f5837 |
| Clock insertion delay, pad included | 3.5 ns | core_clk 2.678 ns, smp_clk 1.687 ns (slow corner) | release_1_0 clock-check, 47f5837 |
| Clock skew | 0.6 ns | core_clk 0.341 ns, smp_clk 0.111 ns over the sinks' late arrivals | release_1_0 clock-check, 47f5837 |
| Clock trunks | 2 x minimum width and spacing | all but 2 of 1,702 trunk nets on the rule (the flow skipped nets with brackets in their names) | release_1_0 clock-check, 47f5837 |
| Clock pin slew at typical | 150 ps | 106.7 ps worst, none over | release_1_0 sign-off, 47f5837 |
| Slew, capacitance, fanout | Liberty limits | slew met; 2 tri-state pads at 10.25 pF (pending); smp_clk root fanout 32 (pending) | release_1_0 sign-off, 47f5837 |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,281 to 2,282 flops, one lockup each; flush passes on the final netlist (cell models with 0.1 ns on flop outputs, no back-annotated delays) | release_1_0 scan-flush, 47f5837 |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | release_1_0 netlist-mbist and netlist-xcheck, 47f5837 |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 29,867 points of the RTL proof rest on random runs | release_1_0 sign-off, 47f5837 |
| DRC and LVS | no violation, no waiver | both pass, the kit's extra rules and density included | release_1_0 sign-off, 47f5837 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.7% and 98.7%; 28 of 30 and 18 of 20 | release_1_0 sign-off, 47f5837 |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | release_1_0 bsdl-check, 47f5837 |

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
project's sign-off. `make bsdl-parse` also reads the BSDL file with
UrJTAG (Debian package urjtag); no other target needs it.

## Test command

    make ci

This runs the model's tests, the unit benches and the four-state chip
check, a check that the pad list page is current (`pads-check`),
`signoff run signoff/nkongsamba.toml --only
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
scan checks on the final DEF, and the BSDL against a TAP probe of the
RTL and the bench's jtag run (`bsdl-check`). It takes about three hours
and is not part of CI; it fails if any of them fails.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

    make views

builds what chip integration receives from the final database, under
build/views, and reads each view back: the GDS with seal ring and fill,
a LEF abstract, Liberty models at the slow, typical and fast corners
(each written with one corner loaded), the netlist with and without
supply pins, SPEF per corner, and the four mode SDCs. `make bsdl` writes
the BSDL file beside them, and `make pads` regenerates doc/pads.rst.
Nothing built is committed.
