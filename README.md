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

This is version 1.0, with a fourth layout pass after it. Its figures
come from commit 3386356, built and run through sign-off from a clean
checkout (runs/fourth_pass.rst), unless a row of the table names
another run.

![Routed chip, fourth pass: ring field west, lane memory north, reply queue south-east](runs/fourth_pass.png)

## Status

The chip is **not signed off**. The clean-checkout run of commit 3386356
(the fourth pass, runs/fourth_pass.rst) ended SIGNOFF FAIL with 26
checks passed, drc failed and electrical open:

- drc: one 800 um window of Metal3, from (1200, 1200), at 24.963%
  against the kit's minimum of 25% (MFil.h). The fill now places Metal3
  squares 1 um apart instead of 2 um (commit a011663). The same routed
  database, streamed and filled again, passes `signoff run --only drc`
  (Metal3 49.5% over the die), and `--only lvs,antenna` on it passes
  too. No full run has been made from a011663.
- electrical, open: the two tri-state output pads at 10.25 pF, the
  board's 10 pF plus the pad's own 0.249 pF, beyond the 10 pF end of
  every tri-state pad table in the kit (signoff/pending).

The fourth pass closed the sign-off rows that the third pass left: setup
is met in every mode (+0.228 ns worst, func and bist at the slow corner,
where the third pass missed by 7 ps), no pin is over the kit's fanout
limit (the sample tree's root had driven 32 buffers), and the flow gives
every trunk net the double-width rule. Hold, sign-off's clock checks, LVS, antenna,
IR drop, power, the proofs of the layout against the RTL and against the
synthesized netlist, the bench on RTL and netlist, coverage and mutants
pass.

Two of the project's own checks failed in that run:

- clock-check: insertion and skew pass, but ring bank 4's SRAM clock pin
  sees 0.171 ns of slew at the typical corner against 150 ps (the flow
  sizes leaf drivers for register clock pins only), and the router left
  one default-width stub of 5.66 um on a trunk net, against the check's
  5 um allowance for pin tapers. Both are in signoff/pending.
- supply-check: the BIST set read 461 mW and failed every drop and
  density target. OpenSTA's read_vcd took the code of a testbench real
  variable's value line ("r8.333 #5!") for a time stamp, so nets that
  stay high read a duty of 8.15. The activity files now leave real
  variables out and the check fails on any duty over 1 (commit
  a011663). On the same run's activity, filtered, the check passes:
  BIST 135.9 mW, drop 0.75% at most, current density 38.5% of the LEF
  limit at most.

Known weaknesses of the tests, each explained in tb/README.rst: one
mutant of each draw survives (the reply queue wrapper's inverted BIST
compare, which only the unit bench's stuck-bit macro run catches, and a
lane branch load enable that no input can show, by our reasoning, not
by proof); the chip bench's reset sweep cannot see a sample FIFO whose
reset is lost, which only the sample FIFO unit bench catches; a JTAG
BIST start whose Update-DR comes within about three clk cycles of
rst_n rising is dropped with STATUS left at 0, which the BIST start
unit bench measures (earliest start taken 17.75 ns after the rise,
latest dropped 24.0 ns) and the interface document now bounds (100 ns);
scan capture is timed by the project's capture check (at the tester's
40 ns period), not by a sign-off mode.

The scan flush, MBIST and the four-state check on the final netlist,
TopMetal2 spacing, the floorplan and scan checks on the final DEF and
the BSDL check (37 of 37) pass.

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes follow it, each for a report that its commit names: the lane's
two-entry step queue (first pass, -0.971 ns at global route), and the
detector's split compare and the ring's write registers (a trial global
route at -0.407 ns, and 3.72 ns slews on the ring write path at the
second pass's sign-off). None changes a result or a cycle: 908 cycles a
pair and 1,086 cycles of latency, as before.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. The fourth pass fills 56.0% of it: the ring's write
registers, the equal registers that synthesis now keeps, the gate clones
that the clock slew needs and the repair margins added about 140,000 um2
over the plan (doc/flow.rst, Core size). The outline stays as frozen.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "fourth_pass" is the clean-checkout run of 3386356
(`make signoff SIGNOFF_FLAGS=--record`); "fourth_pass refill" is the
sign-off DRC, LVS and antenna of the same routed database with the fill
of a011663; "ci 741fe7a" is `make ci` on a clean clone of 741fe7a, whose
bench has the current run list.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met: +0.228 ns (func, bist), +0.319 ns (jtag), +5.821 ns (shift) | fourth_pass sign-off, 3386356 |
| Hold at every corner, every mode | slack >= 0 | met, +0.095 ns worst (fast corner) | fourth_pass sign-off, 3386356 |
| Logic cells (buffers and ties aside) | about 32,000 | 33,973 (9,235 registers) | fourth_pass sign-off, 3386356 |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 56.0% (cells 1,112,824 um2, macros 881,590 um2); the check allows 5 points | fourth_pass final-floorplan-check, 3386356 |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | fourth_pass sign-off, 3386356 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | fourth_pass bench, 3386356; same in ci 741fe7a |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | fourth_pass bench, 3386356; same in ci 741fe7a |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.49% (5.9 mV) at BIST's 133.3 mW; supply check 0.75% worst (VSS, workload scaled to 1.25 times the BIST peak), on the filtered activity of the same run | fourth_pass sign-off and supply-check (rerun, a011663's scripts) |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 38.5% (Metal1, workload), 30.2% (Metal1, BIST); the derating for 125 C and 15 years is derived in doc/flow.rst (Supply current density) | fourth_pass supply-check (rerun, a011663's scripts) |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | fourth_pass tm2-check, 3386356 |
| Clock insertion delay, pad included | 3.5 ns | core_clk 2.699 ns, smp_clk 1.717 ns (slow corner) | fourth_pass clock-check, 3386356 |
| Clock skew | 0.6 ns | core_clk 0.383 ns, smp_clk 0.088 ns over the sinks' late arrivals | fourth_pass clock-check, 3386356 |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,714); one default-width stub of 5.66 um between two pins, against the check's 5 um taper allowance (pending) | fourth_pass clock-check, 3386356 |
| Clock pin slew at typical | 150 ps | sign-off 127.1 ps worst at 9,239 register clock pins; the project's check, at every tree pin, 171 ps at ring bank 4's SRAM clock pin (pending), all other pins met | fourth_pass sign-off and clock-check, 3386356 |
| Slew, capacitance, fanout | Liberty limits | slew and fanout met; 2 tri-state pads at 10.25 pF (pending) | fourth_pass sign-off, 3386356 |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,281 to 2,282 flops, one lockup each; flush passes on the final netlist (cell models with 0.1 ns on flop outputs, no back-annotated delays) | fourth_pass scan-flush, 3386356 |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | fourth_pass netlist-mbist and netlist-xcheck, 3386356 |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 9,340 register next states rest on 64 random runs of 20,000 cycles, with no difference | fourth_pass sign-off, 3386356 |
| DRC and LVS | no violation, no waiver | fourth_pass: LVS pass, DRC 1 (MFil.h, Metal3 24.963% in one window); refilled GDS: DRC, LVS and antenna pass | fourth_pass sign-off, 3386356; fourth_pass refill, a011663 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.0% and 98.8%; 29 of 30 and 19 of 20 | ci 741fe7a |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | fourth_pass bsdl-check, 3386356 |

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
(`clock-check`), scan capture timing at the tester's 40 ns clk with
scan_en low (`capture-check`), IR drop and current density on both activity sets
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
