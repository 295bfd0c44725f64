# Nkongsamba-MSD

Nkongsamba-MSD is a four-beam Mode S collision decoder for a space ADS-B
payload. It sits behind the payload's digitizer, finds pairs of
overlapping 1090ES replies in four beams of 8-bit magnitude samples at
10 Msps, and resolves both replies of each pair with a 16-state trellis
decoder. Each resolved pair leaves the chip as two time-stamped 20-byte
records on an 8-bit reply bus. The chip is a flat IHP SG13G2 design with
64 pads, a 120 MHz core clock, about 36,600 logic cells, one trellis
lane and 10 SRAMs, with SPI registers, memory BIST and an IEEE 1149.1
TAP with a boundary register.

This is version 1.2. Its figures come from `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 5f68a31
(runs/release_1_2.rst). The flow up to detailed routing was made by the
same command on a clean clone of 63f5814, whose flow inputs up to that
stage are those of 5f68a31; the ECO stage, the final database, the GDS
and every check were made from 5f68a31. Each figure in the table names
its run.

![Final chip of release 1.2: ring field west, lane memory north, reply queue south-east](runs/release_1_2.png)

## Status

Release 1.2 is not signed off. The sign-off command passes every check
but one on the release database, and every project check passes but
one:

- `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 5f68a31
  ended with `SIGNOFF FAIL nkongsamba (not signed off): 27 passed;
  failed: slack; not applicable: lock, frozen, rebuilt, levels, faults,
  record`. The one miss is in bist mode at the slow corner: TCK's EXTEST
  select (u_tap/instruction[2]) reaches rpl_data[7] 0.074 ns after the
  8.333 ns bound, through the boundary cells' select buffers. Every
  other mode meets setup (func and jtag +0.083 ns, shift +6.008 ns), and
  hold is met everywhere (+0.095 ns).
- `final-floorplan-check` fails on utilization alone: 57.6% of the core
  against 52% with a band of 5 points. The estimator's sample sort added
  2,731 logic cells, and the die stays at the locked area (doc/flow.rst,
  Core size).
- Both stand in signoff/pending. `signoff run --release` was not run on
  this build.
- After the release, the ECO stage gives TCK's paths to the reply pads
  the bist bound less the pad path margin (5bf66a4). On a trial build of
  the release route with it (run rel12d), the sign-off's slack check
  passed 81 of 81 items, with electrical, clocks, equiv and crossings
  also passing; the rest of that sign-off had not finished, so main's
  flow is ahead of the release database by this change. No ECO script or patch lives outside the flow: the ECO
  stage's steps run in every build. On this one it split 10 clock nets,
  moved 5 clock pins and buffered one pad path gate, and its TCK hold
  delay cell found no endpoint to mend.

Since release 1.1 (the clean-checkout run of c019916):

- The estimator takes LB and LAB as the rounded means of B's preamble
  samples sorted by whether A is on under each one. Under a sample in
  A's data, A's state is read from the partner sample five samples away
  in the same A bit, which lies in one of B's off chips. The old rule
  took the smallest and largest of B's on chips, which swapped the two
  levels when the carriers add destructively and mixed them when d is
  not a multiple of 5 (doc/specification.rst, Estimator). A pair now
  leaves the detector three cycles later, and the bench still measures
  908 cycles a pair and 1,086 cycles of latency.
- A pair that the lane holds stays too old once it has been, so a pair
  held past 65,536 sample times (downlink_ready low for 6.6 ms) is
  dropped and counted instead of being decoded from overwritten samples.
- rst_n clears the TAP's BIST start toggle instead of jtag_trst_n, so a
  TAP reset after a JTAG start no longer starts a second BIST run.
- Tests that fail on the RTL of release 1.1 and pass now: the model's
  level study (tests/test_levels.py) and two pinned pairs, one with
  carriers 177 degrees apart and one with A on under all of B's pulses,
  both played in the traffic case; downlink_hold keeps downlink_ready
  low for 8 ms, past the wrap of the held pair's 16-bit age; the jtag run
  starts BIST over JTAG before its mid-traffic TRST; the lane and BIST
  start unit benches sweep wrapped holds and TRST after JTAG starts. The
  case generator draws B's carrier phase over the whole circle.
- The ECO stage buffers a slow gate on the spi_miso and bist_done pad
  paths, and moves a register clock pin only to a net from the same
  clock source (doc/flow.rst, ECO on the routed chip). Both were found
  on this layout: spi_miso 0.43 ns short before repair, and the first
  ECO moved four history registers off their beam's clock gate, which
  the sign-off's equivalence check caught.

The project's clock check reads the specification's 150 ps clock pin
limit in the standard cells' 20 to 80% measure. The timer gives an SRAM
pin's slew in the SRAM library's 30 to 70% with a derate of 0.5, so
ring bank 4's A_CLK read 0.171 ns for an edge of 0.128 ns. The trunk
check takes a default-width wire whose every point lies within 2 um of a
pin of its net for a pin taper (doc/flow.rst, Clock tree). The scan
capture check times capture cycles at the tester's 40 ns clk with
scan_en low.

Known weaknesses, those of the tests explained in tb/README.rst:

- The estimator still loses pairs whose level samples show only one
  kind, A on or A off under all of them, which happens in about a
  quarter of the pairs, mostly where only B's chips 2 and 7 give
  samples (chips 0 and 9 lose those whose partner lies outside B's first
  50 samples). The level not seen is then put half of LA from the other.
  In the model's level study, 3 of 193 pairs at any phase and 14 of 193
  with carriers 150 to 180 degrees apart are lost that the true levels
  recover; the test allows 8 in 100.
- The sign-off mutant check of release 1.2 catches 30 of 30 and 19 of
  20. Only the reply queue's model has a stuck bit, so the ring bank and
  decision memory wrappers' compares are seen by the unit benches alone.
  The one survivor, the branch unit's level_a load enable, is an
  equivalent mutant, which `make formal-level` proves at the lane level.
- A second pass that waits for its region past the wrap of its pair's
  16-bit age cannot be reached at the chip pins, since the result stage
  takes a first pass at once. Only the lane unit bench covers it.
- The chip pins show a lost reset of the sample FIFO only through
  STATUS.fifo_overflow. A read pointer that is still clocked in reset
  drains itself, so the chip bench cannot see it.
- A JTAG BIST start whose Update-DR comes within about three clk cycles
  of rst_n rising is dropped with STATUS left at 0. The interface
  document bounds it (100 ns).
- Scan capture is timed by the project's capture check (at the tester's
  40 ns period), not by a sign-off mode.
- The rtl check is not a full proof: 7 of 30,986 compare points rest on
  20,000 random cycles.
- The supply check's worst current density (below) meets the
  specification's 60% of the LEF value but not the 0.43 of it that
  Black's equation gives for 125 C and 15 years from the kit's reference
  of 11 years at 105 C (doc/flow.rst, Supply current density). Its hot
  spots were not analysed.
- CI now takes longer: the 8 ms hold of downlink_hold and the longer
  traffic case lengthen the bench, coverage and mutant checks, and the
  front unit bench has twice the cases.

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes followed it before release 1.1, each for a report that its
commit names, and none changed a result or a cycle. Release 1.2 mends
three faults in the RTL (above). The estimator's change gives other
levels, and so other records, for pairs whose carriers do not add, and
both the throughput (908 cycles a pair) and the latency (1,086 cycles)
are as before.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. Release 1.1 filled 56.0% of it, and release 1.2 fills
57.6%, outside the floorplan check's band of 5 points. The estimator's
window read and sort added 2,731 logic cells (36,644 against 33,913 at
synthesis) and about 52,000 um2 at placement. The outline stays as
frozen, at the locked die area.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "release 1.2" is `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of 5f68a31 (runs/release_1_2.rst), with the sign-off
command and the project's checks on its final database.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | missed in bist: -0.074 ns (TCK's EXTEST select to rpl_data[7], 1 of 13 endpoints); met in func and jtag (+0.083 ns) and shift (+6.008 ns) | release 1.2 sign-off, 5f68a31 |
| Hold at every corner, every mode | slack >= 0 | met: +0.095 ns (fast corner) | release 1.2 sign-off, 5f68a31 |
| Output load | 10 pF on the reply bus; every other output 9.7 pF (locked limits) | every capacitance item met in every mode and corner | release 1.2 sign-off, 5f68a31 |
| Logic cells (buffers and ties aside) | about 32,000 | 36,646 (9,600 registers) | release 1.2 sign-off, 5f68a31 |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | missed: 57.6% (cells 1,172,471 um2, macros 881,590 um2); the check allows 5 points | release 1.2 sign-off, 5f68a31 |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | release 1.2 sign-off, 5f68a31 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | release 1.2 bench, 5f68a31 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | release 1.2 bench, 5f68a31 |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.49% (5.88 mV) at BIST's 136.4 mW, typical corner; supply check 1.170% worst (VDD, workload at the slow corner), with both activity sets at all three corners scaled to 1.25 times the peak current (BIST at the fast corner, 130.7 mA) | release 1.2 sign-off, 5f68a31; release 1.2 supply-check, 5f68a31 |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 44.8% (Metal1 on VSS, workload at the slow corner), 35.1% (Metal1, BIST at the slow corner); the derating is derived in doc/flow.rst (Supply current density) | release 1.2 supply-check, 5f68a31 |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | release 1.2 tm2-check, 5f68a31 |
| Clock insertion delay, pad included, every tree and mode | 3.5 ns | core_clk 2.792 ns, clk in shift 2.792 ns, tck 2.510 ns, smp_clk 1.738 ns | release 1.2 clock-check, 5f68a31 |
| Clock skew, every tree and mode | 0.6 ns | core_clk 0.325 ns, clk in shift 0.325 ns, tck 0.249 ns, smp_clk 0.100 ns over the sinks' late arrivals | release 1.2 clock-check, 5f68a31 |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,690 core_clk, 41 smp_clk, 88 tck); 8,613 pin tapers, none joining pins | release 1.2 clock-check, 5f68a31 |
| Clock pin slew at typical | 150 ps | sign-off 142.1 ps worst at register clock pins; the project's check, at every tree pin, 143 ps at 20 to 80% (tck, boundary cell 12) | release 1.2 sign-off, 5f68a31 and clock-check |
| Slew, capacitance, fanout | Liberty limits | met | release 1.2 sign-off, 5f68a31 |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,372 to 2,373 flops, one lockup each; flush passes on the final netlist (cell models with 0.1 ns on flop outputs, no back-annotated delays); capture at 40 ns: setup +5.965 ns, hold +0.073 ns | release 1.2 scan-flush and capture-check, 5f68a31 |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass, each with its stuck-bit BIST; no control output unknown (33,602 checks) | release 1.2 netlist-mbist and netlist-xcheck, 5f68a31 |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 30,986 compare points rest on random runs of 20,000 cycles, with no difference | release 1.2 sign-off, 5f68a31 |
| DRC and LVS | no violation, no waiver | pass | release 1.2 sign-off, 5f68a31 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.1% and 99.0%; 30 of 30 and 19 of 20 | release 1.2 sign-off, 5f68a31 |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | release 1.2 bsdl-check, 5f68a31 |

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
prints its own time. The checks of commit a1a5b74, whose tests are those
of release 1.2, were run on a clean clone with three parts and three
sign-off jobs at a time (`make -j 3 ci-checks CI_JOBS=3`), beside a
flow run of eight threads, so these times are longer than CI's own:

| Part | Time |
|---|---|
| `ci-function` (bench, coverage, mutants, 3 jobs) | 1,541 s |
| `ci-early` (synthesis, placement at 8 threads, checks, `--early`) | 1,128 s |
| `formal-level` (one thread) | 673 s |
| `unit-front` | 619 s |
| `unit-test` | 176 s |
| `unit-reset` | 118 s |
| `unit-host`, `unit-lane` | 50 s, 29 s |
| `test-model`, `pads-check`, `unit-xcheck` | 57 s, 1 s, 1 s |

A local `.ci/run` of release 1.1's commit c019916 took 12 minutes. Since
then the bench's downlink_hold run holds downlink_ready low for 8 ms, the
traffic case is longer, and the front unit bench has twice the cases,
which lengthen the function checks most.

The earlier CI took about 60 minutes (59 and 62 minutes on clean clones
of cc391ce and 8a43388). Most of it went into building the chip bench:
Verilator turned the bench's single run process, with every task that
it calls, into one C++ function of 117,000 lines, which took 33 minutes
to compile, and the bench, coverage and mutant checks each build the
bench. With one process a run, the largest function has 52,000 lines
(the jtag run) and the build takes about 3 minutes. The unit benches,
which ran one after another, now run side by side. CI is now within
the requirement's aim of 20 minutes at release 1.1. Its longest parts are
the function checks and the flow through placement, which run side by
side.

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
read the sign-off's SPEF and run after it. For release 1.2 the flow took
73 minutes to the routed database, the ECO stage 22, the GDS 4, and the
sign-off command 66 beside the layout checks' 47 (with an unrelated
flow run on the same machine for part of it). It is not part of CI, and it fails if any check fails.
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
