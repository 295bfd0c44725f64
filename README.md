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

This is version 1.0 with four layout passes and an ECO stage after it.
The last clean-checkout run is the release run of commit 772f141
(runs/release_run.rst), the first with the ECO stage in the chain. It
rebuilt the ECO trial's database exactly. Each figure in the table names
its run.

![Routed chip after the ECO stage: ring field west, lane memory north, reply queue south-east](runs/eco_trial.png)

## Status

The chip is **not signed off**.

- release run (`make signoff SIGNOFF_FLAGS=--record` from a clean clone
  of 772f141): SIGNOFF OPEN, 27 passed, electrical open, and every
  project check passed. The only items that are not a pass are the 12
  capacitance items (four modes, three corners), and each reads the two
  tri-state output pads alone. runs/signoff.csv holds this run's
  figures.
- electrical, open: jtag_tdo and spi_miso at 10.25 pF, the board's 10 pF
  plus the pad's own 0.249 pF, beyond the 10 pF end of every tri-state
  pad table in the kit (signoff/pending). The bond pad abuts the pad and
  the net has no routed wire, so nothing in the layout can be shortened.
- The closure run before it (7fb17c4) had a third pin hidden under that
  row: ring bank 7's rd_data[6] at 321.7 fF of 300 at the slow corner.
  The ECO stage buffers it.

The commits after 772f141 change tests, one project check and documents,
not the RTL, the constraints or the flow. The supply check now runs
both activity sets at all three corners, because BIST at the fast
corner draws 12.8% more current than at the typical corner where
sign-off takes its power (doc/flow.rst, Peak load and its corner). It
was run by itself on the release run's database and passes.

The project's clock check reads the specification's 150 ps clock pin
limit in the standard cells' 20 to 80% measure. The timer gives an SRAM
pin's slew in the SRAM library's 30 to 70% with a derate of 0.5, so
ring bank 4's A_CLK read 0.171 ns for an edge of 0.128 ns. The trunk
check takes a default-width wire whose every point lies within 2 um of a
pin of its net for a pin taper (doc/flow.rst, Clock tree). The scan
capture check times capture cycles at the tester's 40 ns clk with
scan_en low.

Known weaknesses of the tests, each explained in tb/README.rst:

- The sign-off mutant check left one survivor in each draw. The reply
  queue wrapper's inverted BIST compare now fails the two mbist runs,
  which end with a BIST on a reply queue macro model with a stuck bit,
  but the mutant check has not been run since. The branch unit's
  level_a load enable is an equivalent mutant, which `make formal-level`
  proves at the lane level, and it stays a survivor in the sign-off
  count, since the sign-off's proof does not finish on the whole chip.
- The chip pins show a lost reset of the sample FIFO only through
  STATUS.fifo_overflow, when the first write after the release finds
  the FIFO full. The reset sweep now ends with 16 resets, each with the
  FIFO drained after exactly 16m + 5 writes, and STATUS must read 0
  after each. On build-folder copies of the RTL this fails both a write
  pointer and a read pointer that hold their value in reset. A read
  pointer that is still clocked in reset drains itself, so the chip
  bench cannot see it.
- A JTAG BIST start whose Update-DR comes within about three clk cycles
  of rst_n rising is dropped with STATUS left at 0. The BIST start unit
  bench measures it (earliest start taken 17.75 ns after the rise,
  latest dropped 24.0 ns), and the interface document bounds it
  (100 ns).
- Scan capture is timed by the project's capture check (at the tester's
  40 ns period), not by a sign-off mode.

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes follow it, each for a report that its commit names: the lane's
two-entry step queue (first pass, -0.971 ns at global route), and the
detector's split compare and the ring's write registers (a trial global
route at -0.407 ns, and 3.72 ns slews on the ring write path at the
second pass's sign-off). None changes a result or a cycle: 908 cycles a
pair and 1,086 cycles of latency, as before.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. The release run fills 56.0% of it: the ring's write
registers, the equal registers that synthesis now keeps, the gate clones
that the clock slew needs and the repair margins added about 140,000 um2
over the plan (doc/flow.rst, Core size). The outline stays as frozen.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "release_run" is the clean-checkout run of 772f141
(`make signoff SIGNOFF_FLAGS=--record`), with the sign-off command and
the project's checks on its final database.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met: +0.324 ns (func, bist, jtag), +5.792 ns (shift) | release_run, 772f141 |
| Hold at every corner, every mode | slack >= 0 | met: +0.090 ns (fast corner) | release_run, 772f141 |
| Logic cells (buffers and ties aside) | about 32,000 | 33,973 (9,235 registers) | release_run, 772f141 |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 56.0% (cells 1,114,807 um2, macros 881,590 um2); the check allows 5 points | release_run, 772f141 |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | release_run, 772f141 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | release_run bench, 772f141 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | release_run bench, 772f141 |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.49% (5.87 mV, VSS) at BIST's 133.4 mW, typical corner; supply check 0.945% worst (VSS, BIST at the slow corner), with both activity sets at all three corners scaled to 1.25 times the peak current (BIST at the fast corner, 127.9 mA) | release_run sign-off, 772f141; supply-check of 5062e62 on release_run's database |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 43.8% (Metal1, workload at the fast corner), 35.7% (Metal1, BIST at the slow corner); the derating is derived in doc/flow.rst (Supply current density) | supply-check of 5062e62 on release_run's database |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | release_run tm2-check, 772f141 |
| Clock insertion delay, pad included | 3.5 ns | core_clk 2.730 ns, smp_clk 1.718 ns | release_run clock-check, 772f141 |
| Clock skew | 0.6 ns | core_clk 0.390 ns, smp_clk 0.083 ns over the sinks' late arrivals | release_run clock-check, 772f141 |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,717); 8,069 pin tapers, two of them joining pins (5.66 and 5.24 um, every point within 1.56 and 1.35 um of a pin) | release_run clock-check, 772f141 |
| Clock pin slew at typical | 150 ps | sign-off 127.1 ps worst at 9,239 register clock pins; the project's check, at every tree pin, 130 ps at 20 to 80% | release_run sign-off and clock-check, 772f141 |
| Slew, capacitance, fanout | Liberty limits | slew and fanout met; capacitance met but for the 2 tri-state pads at 10.25 pF (pending, a fact of the kit) | release_run sign-off, 772f141 |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,281 to 2,282 flops, one lockup each; flush passes on the final netlist (cell models with 0.1 ns on flop outputs, no back-annotated delays); capture at 40 ns: setup +5.746 ns, hold +0.061 ns | release_run scan-flush and capture-check, 772f141 |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | release_run netlist-mbist and netlist-xcheck, 772f141 |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 9,340 register next states rest on 64 random runs of 20,000 cycles, with no difference | release_run sign-off, 772f141 |
| DRC and LVS | no violation, no waiver | pass | release_run sign-off, 772f141 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.0% and 98.8%; 29 of 30 and 19 of 20 | release_run sign-off, 772f141 |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | release_run bsdl-check, 772f141 |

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
activity sets at every corner (`supply-check`), TopMetal2 spacing (`tm2-check`), and
the floorplan and scan checks on the final DEF, and the BSDL against a
TAP probe of the RTL and the bench's jtag run (`bsdl-check`). It takes
about three and a half to four hours and is not part of CI; it fails if any of
them fails.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

    make formal-level

proves that the branch unit's level_a mutant, a survivor of the sign-off
mutant check, changes no output of the lane, and shows that the same
miter finds a level_a that takes LB (tb/README.rst, Lane level proof). `make unit`
runs it, and it takes 5 to 7 minutes on one thread.

    make views

builds what chip integration receives from the final database, under
build/views, and reads each view back: the GDS with seal ring and fill,
a LEF abstract, Liberty models at the slow, typical and fast corners
(each written with one corner loaded), the netlist with and without
supply pins, SPEF per corner, and the four mode SDCs. `make bsdl` writes
the BSDL file beside them, and `make pads` regenerates doc/pads.rst.
Nothing built is committed.
