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

This is version 1.1. Its figures come from the clean-checkout run of
commit c019916 (runs/release_1_1.rst): `make signoff
SIGNOFF_FLAGS=--record` and then `signoff run signoff/nkongsamba.toml
--release` on the same build. Each figure in the table names its run.

![Final chip of release 1.1: ring field west, lane memory north, reply queue south-east](runs/release_1_1.png)

## Status

The release 1.1 database passes the sign-off command, with the release
bars too, and every project check (runs/release_1_1.rst). Three of the
project checks passed only when run again on that database after a fix
of the netlist bench, so the clean-checkout run itself ended with exit
2. A clean run of 56cf2ff, whose flow inputs are those of c019916, has
not been made.

- `make signoff SIGNOFF_FLAGS=--record` from a clean clone of c019916
  ended with `SIGNOFF PASS nkongsamba: 28 passed; not applicable: lock,
  frozen, rebuilt, levels, faults, record`, and `signoff run
  signoff/nkongsamba.toml --release` on the same build with `SIGNOFF
  PASS nkongsamba: 29 passed; not applicable: lock, frozen, rebuilt,
  levels, faults` (record passes against the renewed runs/signoff.csv).
  The lock check does not apply in a clone outside the project's
  folder; `signoff lock` in the project passes with these limits.
- In that run three project checks failed for a fault of the netlist
  bench, not of the chip: `netlist-mbist` and `netlist-bist-activity`
  built the chip bench with the kit's reply queue model, so its
  stuck-bit BIST found no fault (STATUS 0x0001 where 0x0003 is
  expected), and `supply-check` then missed the BIST activity file.
  The netlist bench now takes the bench's own model (26a5357, 56cf2ff),
  and these checks and `netlist-workload-activity` and `netlist-xcheck`
  were run again from 56cf2ff on the release database, with sign-off's
  SPEF: all pass. Every other project check passed in the run itself.

Since release 1.0 (the release run of 772f141):

- The locked limits load the reply bus, rpl_clk and bist_done with the
  specification's 10 pF and every other output with at most 9.7 pF,
  because TDO and MISO leave through the kit's tri-state pad, whose
  delay tables end at 10 pF on the pad pin. The SDC loads the outputs
  by the same classes, and the pending row for the two pads is gone
  (doc/interface.rst, Board load of the outputs).
- The clock check judges insertion and skew of every tree in every
  mode. On the release run of 772f141 it fails tck (0.693 ns) and clk
  in shift mode (0.695 ns). The clock tree stage now balances both
  (doc/flow.rst, Clock tree), and the ECO stage gives hold delay to a
  TCK endpoint that repair leaves short and moves a register clock pin
  with too much slew to a nearer leaf (doc/flow.rst, ECO on the routed
  chip).
- The chip bench's MBIST runs end with a BIST on a reply queue macro
  with a stuck bit, and reset_sweep ends with resets that make a FIFO
  pointer kept across reset visible at the pins. Each bench run is a
  process of its own, which cut the bench's build from 33 minutes to
  about 3, and CI from about 60 minutes to 12.

The project's clock check reads the specification's 150 ps clock pin
limit in the standard cells' 20 to 80% measure. The timer gives an SRAM
pin's slew in the SRAM library's 30 to 70% with a derate of 0.5, so
ring bank 4's A_CLK read 0.171 ns for an edge of 0.128 ns. The trunk
check takes a default-width wire whose every point lies within 2 um of a
pin of its net for a pin taper (doc/flow.rst, Clock tree). The scan
capture check times capture cycles at the tester's 40 ns clk with
scan_en low.

Known weaknesses of the tests, each explained in tb/README.rst:

- The sign-off mutant check of release 1.1 catches 30 of 30 and 19 of
  20. The reply queue wrapper's inverted BIST compare, a survivor of
  every earlier draw, now fails the mbist runs, which end with a BIST
  on a reply queue macro model with a stuck bit. Only the reply queue's
  model has the fault, so the ring bank and decision memory wrappers'
  compares are seen by the unit benches alone. The one survivor, the
  branch unit's level_a load enable, is an equivalent mutant, which
  `make formal-level` proves at the lane level. It stays a survivor in
  the sign-off count, since the sign-off's proof does not finish on the
  whole chip.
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
- The supply check's worst drop (1.506%) and current density (55.9%)
  on the release 1.1 database are within their limits but well above
  those of release 1.0 (0.945% and 43.8%), and their hot spots were not
  analysed.

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes follow it, each for a report that its commit names: the lane's
two-entry step queue (first pass, -0.971 ns at global route), and the
detector's split compare and the ring's write registers (a trial global
route at -0.407 ns, and 3.72 ns slews on the ring write path at the
second pass's sign-off). None changes a result or a cycle: 908 cycles a
pair and 1,086 cycles of latency, as before.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. Release 1.1 fills 56.0% of it: the ring's write
registers, the equal registers that synthesis now keeps, the gate clones
that the clock slew needs and the repair margins added about 140,000 um2
over the plan (doc/flow.rst, Core size). The outline stays as frozen.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "release 1.1" is the clean-checkout run of c019916
(`make signoff SIGNOFF_FLAGS=--record`), with the sign-off command and
the project's checks on its final database; "release 1.1 rerun" marks
the project checks run again on that database from 56cf2ff (Status).

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met: +0.101 ns (func, bist, jtag), +5.570 ns (shift) | release 1.1 sign-off, c019916 |
| Hold at every corner, every mode | slack >= 0 | met: +0.097 ns (fast corner) | release 1.1 sign-off, c019916 |
| Output load | 10 pF on the reply bus; every other output 9.7 pF (locked limits) | every capacitance item met in every mode and corner | release 1.1 sign-off, c019916 |
| Logic cells (buffers and ties aside) | about 32,000 | 33,973 (9,235 registers) | release 1.1 sign-off, c019916 |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 56.0% (cells 1,114,678 um2, macros 881,590 um2); the check allows 5 points | release 1.1 sign-off, c019916 |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | release 1.1 sign-off, c019916 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | release 1.1 bench, c019916 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | release 1.1 bench, c019916 |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.50% (5.96 mV) at BIST's 133.6 mW, typical corner; supply check 1.506% worst (VSS, workload at the slow corner), with both activity sets at all three corners scaled to 1.25 times the peak current (BIST at the fast corner, 128.1 mA) | release 1.1 sign-off, c019916; release 1.1 rerun supply-check, 56cf2ff |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 55.9% (Metal1 on VSS, workload at the slow corner), 45.0% (Metal1, BIST at the slow corner); the derating is derived in doc/flow.rst (Supply current density) | release 1.1 rerun supply-check, 56cf2ff |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | release 1.1 tm2-check, c019916 |
| Clock insertion delay, pad included, every tree and mode | 3.5 ns | core_clk 2.728 ns, clk in shift 2.728 ns, tck 2.457 ns, smp_clk 1.602 ns | release 1.1 clock-check, c019916 |
| Clock skew, every tree and mode | 0.6 ns | core_clk 0.454 ns, clk in shift 0.454 ns, tck 0.410 ns, smp_clk 0.080 ns over the sinks' late arrivals | release 1.1 clock-check, c019916 |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,643 core_clk, 41 smp_clk, 79 tck); 7,995 pin tapers, none joining pins | release 1.1 clock-check, c019916 |
| Clock pin slew at typical | 150 ps | sign-off 147.3 ps worst at 9,239 register clock pins; the project's check, at every tree pin, 149 ps at 20 to 80% (tck, boundary cell 30) | release 1.1 sign-off and clock-check, c019916 |
| Slew, capacitance, fanout | Liberty limits | met | release 1.1 sign-off, c019916 |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,281 to 2,282 flops, one lockup each; flush passes on the final netlist (cell models with 0.1 ns on flop outputs, no back-annotated delays); capture at 40 ns: setup +5.524 ns, hold +0.079 ns | release 1.1 scan-flush and capture-check, c019916 |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass, each with its stuck-bit BIST; no control output unknown (33,602 checks) | release 1.1 rerun netlist-mbist and netlist-xcheck, 56cf2ff |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 29,867 compare points rest on random runs of 20,000 cycles, with no difference | release 1.1 sign-off, c019916 |
| DRC and LVS | no violation, no waiver | pass | release 1.1 sign-off, c019916 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.1% and 99.0%; 30 of 30 and 19 of 20 | release 1.1 sign-off, c019916 |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | release 1.1 bsdl-check, c019916 |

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
on the placed chip. The parts run side by side (`make -j 5`), and each
prints its own time. A local `.ci/run` of commit c019916 on a clean
clone with an empty HOME took 12 minutes, beside a sign-off run of
eight jobs and the project's clock and supply checks:

| Part | Time |
|---|---|
| `ci-function` (bench, coverage, mutants, 6 jobs) | 713 s |
| `ci-early` (synthesis, placement at 8 threads, checks, `--early`) | 637 s |
| `formal-level` (one thread) | 472 s |
| `unit-front` | 252 s |
| `unit-test` | 128 s |
| `unit-reset` | 86 s |
| `unit-host`, `unit-lane` | 42 s, 25 s |
| `test-model`, `pads-check`, `unit-xcheck` | 15 s, under 1 s, under 1 s |

The earlier CI took about 60 minutes (59 and 62 minutes on clean clones
of cc391ce and 8a43388). Most of it went into building the chip bench:
Verilator turned the bench's single run process, with every task that
it calls, into one C++ function of 117,000 lines, which took 33 minutes
to compile, and the bench, coverage and mutant checks each build the
bench. With one process a run, the largest function has 52,000 lines
(the jtag run) and the build takes about 3 minutes. The unit benches,
which ran one after another, now run side by side. CI is now within
the requirement's aim of 20 minutes. Its longest parts are the function
checks and the flow through placement, which run side by side.

    make signoff

builds the chip to GDS (stages rerun only where their inputs' content
changed), runs `signoff run signoff/nkongsamba.toml`, and the project's
own checks on the final netlist and layout. The scan flush
(`scan-flush`), MBIST and the four-state check (`netlist-mbist`,
`netlist-xcheck`), the activity runs, TopMetal2 spacing (`tm2-check`),
the floorplan and scan checks on the final DEF, and the BSDL against a
TAP probe of the RTL and the bench's jtag run (`bsdl-check`) run beside
the sign-off command. Clock insertion, skew, slew and trunk width for
every tree in every mode (`clock-check`), scan capture timing at the
tester's 40 ns clk with scan_en low (`capture-check`), and IR drop and
current density on both activity sets at every corner (`supply-check`)
read the sign-off's SPEF and run after it. On release 1.1 the flow took
67 minutes to the final database (the ECO stage 14 of them), the GDS 4,
the sign-off command 57 beside the layout checks' 32, and the SPEF
checks 14. It is not part of CI, and it fails if any check fails.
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
