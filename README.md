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

This is version 1.0 with four layout passes after it. The last clean
checkout run is the closure run of commit 7fb17c4 (runs/closure_run.rst),
which rebuilt the fourth pass's layout exactly. The flow now ends with an
ECO stage, and its layout was run through sign-off from a development
build only (runs/eco_trial.rst). Each figure in the table names its run.

![Routed chip after the ECO stage: ring field west, lane memory north, reply queue south-east](runs/eco_trial.png)

## Status

The chip is **not signed off**.

- closure run (`make signoff SIGNOFF_FLAGS=--record` from a clean clone
  of 7fb17c4): SIGNOFF OPEN, 27 passed, electrical open, and every
  project check passed. The open electrical row hid a real miss. The
  pending row for the two tri-state pads covered every capacitance item,
  and at the slow corner each mode also reads ring bank 7's read register
  rd_data[6] at 321.7 fF against the flop's 300 fF (556 um of unbuffered
  wire to the lane). The fourth pass had the same pin, and its record
  first said two pins. With the pending row narrowed to the corners where
  the pads are the only pins over, `signoff run --only electrical` on
  that database fails.
- ECO trial (the current flow, whose ECO stage buffers that net among
  others, on the closure run's routed database): 28 passed, electrical
  failed on the two pads alone at the slow corner (the pending row of
  that moment left the slow corner out; it covers every corner again),
  and record failed because the ECO's layout has 19,712 endpoints under
  exceptions against the 19,708 in runs/signoff.csv. Setup +0.324 ns,
  hold +0.090 ns, DRC, LVS and antenna pass, and every project check
  passes. No clean-checkout run of this flow has been made, and
  runs/signoff.csv still holds the closure run's figures.
- electrical, open: the two tri-state output pads at 10.25 pF, the
  board's 10 pF plus the pad's own 0.249 pF, beyond the 10 pF end of
  every tri-state pad table in the kit (signoff/pending).

The project's clock check now reads the specification's 150 ps clock
pin limit in the standard cells' 20 to 80% measure. The timer gives an
SRAM pin's slew in the SRAM library's 30 to 70% with a derate of 0.5,
so ring bank 4's A_CLK read 0.171 ns for an edge of 0.128 ns. The trunk
check takes a default-width wire whose every point lies within 2 um of
a pin of its net for a pin taper, and the fourth pass's 5.66 um stub
between a leaf buffer and a clock gate 2.2 um away is one (doc/flow.rst,
Clock tree). The scan capture check times capture cycles at the
tester's 40 ns clk with scan_en low.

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
the clock, capture and supply checks, TopMetal2 spacing, the floorplan
and scan checks on the final DEF and the BSDL check (37 of 37) pass in
both runs (the capture check was run by itself on the closure run's
database, since it was added while that run was under way).

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes follow it, each for a report that its commit names: the lane's
two-entry step queue (first pass, -0.971 ns at global route), and the
detector's split compare and the ring's write registers (a trial global
route at -0.407 ns, and 3.72 ns slews on the ring write path at the
second pass's sign-off). None changes a result or a cycle: 908 cycles a
pair and 1,086 cycles of latency, as before.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. The closure run fills 56.0% of it (so does the ECO trial): the ring's write
registers, the equal registers that synthesis now keeps, the gate clones
that the clock slew needs and the repair margins added about 140,000 um2
over the plan (doc/flow.rst, Core size). The outline stays as frozen.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "closure_run" is the clean-checkout run of 7fb17c4
(`make signoff SIGNOFF_FLAGS=--record`); "eco_trial" is the current
flow's ECO, final and GDS stages on that run's routed database, in a
development build, then `signoff run` and the project's checks.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met: closure_run +0.228 ns (func, bist), +0.319 ns (jtag), +5.821 ns (shift); eco_trial +0.324 ns (func, bist, jtag), +5.792 ns (shift) | closure_run, 7fb17c4; eco_trial |
| Hold at every corner, every mode | slack >= 0 | met: closure_run +0.095 ns, eco_trial +0.090 ns (fast corner) | closure_run, 7fb17c4; eco_trial |
| Logic cells (buffers and ties aside) | about 32,000 | 33,973 (9,235 registers) | closure_run, 7fb17c4 |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 56.0% in both (cells 1,112,824 and 1,114,807 um2, macros 881,590 um2); the check allows 5 points | closure_run, 7fb17c4; eco_trial |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | closure_run, 7fb17c4 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | closure_run bench, 7fb17c4 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | closure_run bench, 7fb17c4 |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.49% (5.9 mV) at BIST's 133.3 mW; supply check 0.753% worst (VSS, workload scaled to 1.25 times the BIST peak); eco_trial the same to 0.01 | closure_run sign-off and supply-check, 7fb17c4; eco_trial |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 38.5% (Metal1, workload), 30.2% (Metal1, BIST); eco_trial 38.6%; the derating is derived in doc/flow.rst (Supply current density) | closure_run supply-check, 7fb17c4; eco_trial |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | closure_run tm2-check, 7fb17c4; eco_trial |
| Clock insertion delay, pad included | 3.5 ns | core_clk 2.699 ns, smp_clk 1.717 ns (eco_trial 2.730 and 1.718) | closure_run clock-check, 7fb17c4; eco_trial |
| Clock skew | 0.6 ns | core_clk 0.383 ns, smp_clk 0.088 ns (eco_trial 0.390 and 0.083) over the sinks' late arrivals | closure_run clock-check, 7fb17c4; eco_trial |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,714); 7,866 pin tapers, one of them 5.66 um between two pins and within 1.56 um of them | closure_run clock-check, 7fb17c4 |
| Clock pin slew at typical | 150 ps | sign-off 127.1 ps worst at 9,239 register clock pins; the project's check, at every tree pin, 130 ps at 20 to 80% (ring bank 4's A_CLK 128 ps) | closure_run sign-off and clock-check, 7fb17c4 |
| Slew, capacitance, fanout | Liberty limits | slew and fanout met; closure_run: 2 tri-state pads at 10.25 pF (pending) and ring bank 7's rd_data[6] at 321.7 fF of 300 (slow corner, a miss); eco_trial: the 2 pads only | closure_run sign-off, 7fb17c4; eco_trial |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,281 to 2,282 flops, one lockup each; flush passes on the final netlist (cell models with 0.1 ns on flop outputs, no back-annotated delays); capture at 40 ns: setup +5.776 ns, hold +0.065 ns | closure_run scan-flush and capture-check, 7fb17c4 |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | closure_run netlist-mbist and netlist-xcheck, 7fb17c4; eco_trial |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 9,340 register next states rest on 64 random runs of 20,000 cycles, with no difference | closure_run sign-off, 7fb17c4; eco_trial |
| DRC and LVS | no violation, no waiver | pass in both | closure_run sign-off, 7fb17c4; eco_trial |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.0% and 98.8%; 29 of 30 and 19 of 20 | closure_run sign-off, 7fb17c4 |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | closure_run bsdl-check, 7fb17c4; eco_trial |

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
Python 3 with numpy and pytest, SymbiYosys with the Yices solver, and the
`signoff` command, which is the project's sign-off. `make bsdl-parse` also reads the BSDL file with
UrJTAG (Debian package urjtag); no other target needs it.

## Test command

    make ci

This runs the model's tests, the unit benches, the four-state chip
check, the lane's level proof (`formal-level`, below), a check that the pad list page is current (`pads-check`),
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
scan_en low (`capture-check`), IR drop and current density on both
activity sets (`supply-check`), TopMetal2 spacing (`tm2-check`), and
the floorplan and scan checks on the final DEF, and the BSDL against a
TAP probe of the RTL and the bench's jtag run (`bsdl-check`). It takes
about three and a half hours and is not part of CI; it fails if any of
them fails.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

    make formal-level

proves that the branch unit's level_a mutant, a survivor of the sign-off
mutant check, changes no output of the lane, and shows that the same
miter finds a level_a that takes LB (tb/README.rst, Results). `make unit`
runs it, and it takes 5 to 7 minutes on one thread.

    make views

builds what chip integration receives from the final database, under
build/views, and reads each view back: the GDS with seal ring and fill,
a LEF abstract, Liberty models at the slow, typical and fast corners
(each written with one corner loaded), the netlist with and without
supply pins, SPEF per corner, and the four mode SDCs. `make bsdl` writes
the BSDL file beside them, and `make pads` regenerates doc/pads.rst.
Nothing built is committed.
