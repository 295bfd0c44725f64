# Nkongsamba-MSD

Nkongsamba-MSD is a four-beam Mode S collision decoder for a space ADS-B
payload. It sits behind the payload's digitizer, finds pairs of
overlapping 1090ES replies in four beams of 8-bit magnitude samples at
10 Msps, and resolves both replies of each pair with a 16-state trellis
decoder. Each resolved pair leaves the chip as two time-stamped 20-byte
records on an 8-bit reply bus. The chip is a flat IHP SG13G2 design with
64 pads, a 120 MHz core clock, about 37,600 logic cells, one trellis
lane and 10 SRAMs, with SPI registers, memory BIST and an IEEE 1149.1
TAP with a boundary register.

This is version 1.3. Its figures come from `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit e30688f (run rel14,
runs/release_1_3_eco2.rst). The flow up to detailed routing was made by
the same command on a clean clone of 711e80d (run rel13), whose flow
inputs up to that stage are those of e30688f; the ECO stage, the final
database, the GDS and every check were made from e30688f. Each figure in
the table names its run.

![Final chip of release 1.3: ring field west, lane memory north, reply queue south-east](runs/release_1_3_eco2.png)

## Status

Release 1.3 passes the sign-off command; one project check fails:

- `make signoff SIGNOFF_FLAGS=--record` from a clean clone of e30688f
  ended with `SIGNOFF PASS nkongsamba: 28 passed; not applicable: lock,
  frozen, rebuilt, levels, faults, record`. Setup +0.082 ns in func,
  bist and jtag, +6.751 ns in shift, hold +0.098 ns, clock pin slew
  105.64 ps at worst against 150 ps. In that clone the lock check had
  nothing to compare; in the project's working checkout, with the same
  signoff folder, `signoff run --only lock` passes 2 of 2 items, and CI
  runs that check.
- `final-floorplan-check` fails on utilization alone: 57.9% of the core
  against 52% with a band of 5 points (doc/flow.rst, Core size). It
  stands in signoff/pending, and `make signoff` exits 1 for it. Every
  other project check passes.
- `signoff run signoff/nkongsamba.toml --release` on the same clone and
  database ended with `SIGNOFF PASS nkongsamba: 29 passed; not
  applicable: lock, frozen, rebuilt, levels, faults`, its record check
  passing 22 of 22 figures against runs/signoff.csv. Its DRC left out
  the kit's extra rules ("a release of over 10,000 cells"); the record
  run's DRC, which took 4,342 s against 2,258 s, gave no such note and
  passed. Both DRC runs leave out 901 markers inside the kit's black
  boxes, where a bond pad meets its I/O cell.
- The ECO stage's steps run in every build. The step that it replaces
  in this release, which sized up a staying clock pin's buffer driver,
  is in flow/eco.tcl at 19c75c3; it changed nothing on release 1.3's
  route, whose driver was already the largest buffer.

Since release 1.2 (the clean-checkout run of 5f68a31):

- The estimator uses clear samples only: a level sample and its partner
  must have o and d0 + o modulo 5 in 1 to 3, so that no chip edge of A
  or B falls inside them when either reply starts up to half a sample
  before or after its found start. Release 1.2 took k = 4 samples as
  well, which half a pulse fills when B starts half a sample before tB.
- LA is the rounded mean of A's twelve clear pulse samples, which the
  detector adds when it opens A. Release 1.2 took A's pulse chip sums
  over 20, which read 10% low when A starts between samples.
- A level that no level sample shows (about a third of the pairs) is
  measured in B's samples 80 to 279. The estimator takes up to four
  clear samples that lie more than LA / 8 from 0, LA and the level seen,
  and the pair waits in the dispatcher until then, at most until
  tB + 279 (doc/specification.rst, Estimator). Release 1.2 put that
  level half of LA above or below the other, which lost A when the
  carriers add destructively. Synthesis counts 37,554 logic cells
  against 36,644 for release 1.2, and the bench still measures 908 cycles
  a pair and 1,086 cycles of latency.
- Tests that fail on the release 1.2 RTL or model and pass now: three
  pinned pairs of the traffic case (B alone under every level sample; A
  under every level sample; B half a sample before its found start),
  whose records and levels the chip bench checks; the level study's two
  clean sets (3,000 pairs at any phase, with whole- and half-sample
  starts), in which every pair whose both-on level lies more than A / 4
  from B and which the true levels recover must be recovered; the
  downlink run's queue-full levels; and the front unit bench's case
  front_missing, its watch and level checks and 57 new mutants
  (tb/README.rst).
- core_clk's register tree is built as a north and a south half
  (doc/flow.rst, Clock tree). On this placement the tree builder's own
  first cut ran west from east, its trunks went round the ring field, and
  shift hold read -0.934 ns and func setup -4.1 ns after the shift stage
  (runs/clock_halves.rst).
- The ECO stage frees test_mode of case analysis for its electrical
  repair, and moves a register clock pin only to a net whose driver is
  nearer than its own. Both were found on the first route of this
  release: the test_mode pad drove twelve gates over 1.6 mm at 1.426 ns
  of slew, and the move took four boundary cells 1 to 1.5 mm to a TCK
  leaf (630 ps at their clock pins).
- Far clock pins that no nearer net of their source can take get one
  repeater halfway between their driver and the farthest of them. On
  the release 1.3 record (19c75c3) four TCK boundary cells stayed 560 to
  1,188 um from their leaf's buffer and read up to 184.02 ps; with the
  repeater they read 90 ps (runs/release_1_3_eco2.rst).
- The interface states when rpl_clk stops and restarts around a BIST
  run, and the crossing entry from rst_n to the TAP's BIST start toggle
  gives the reason as the interface has it.

The project's clock check reads the specification's 150 ps clock pin
limit in the standard cells' 20 to 80% measure. The timer gives an SRAM
pin's slew in the SRAM library's 30 to 70% with a derate of 0.5. The
trunk check takes a default-width wire whose every point lies within 2
um of a pin of its net for a pin taper (doc/flow.rst, Clock tree). The
scan capture check times capture cycles at the tester's 40 ns clk with
scan_en low.

Known weaknesses, those of the tests explained in tb/README.rst:

- The estimator puts the two levels equal when B's samples 80 to 279
  show no clear sample more than LA / 8 from the known levels. A clean
  pair whose both-on level lies within about A / 8 of B and whose level
  samples show one kind only can then be lost: in the level study's
  clean sets 6 of 1,820 and 23 of 905 pairs that the true levels
  recover, none with the both-on level more than A / 4 from B.
- The measurement takes the first four far samples whatever they are,
  so a third reply or a noise burst in B's samples 80 to 279 gives a
  wrong level. No test plays such a case.
- A pair that waits for its level is lost, as any waiting pair, when a
  reset or a BIST run comes in those 229 sample times.
- The detector misses an A of amplitude 40 to 44 that starts half a
  sample late, since its pulse chips then sum to 4.5 times A, under five
  times the reset THRESHOLD of 40. The level study's clean sets therefore
  require 85% of their pairs found, not 90%.
- The chip bench's twelve runs took 31.8 s together in rel14's sign-off
  and 34.1 s in the release 1.3 record's, close to the sign-off's advice
  of 40 s, since the traffic case grew by three pinned pairs.
- The sign-off mutant check of release 1.3 catches 29 of 30 and 19 of
  20. Survivor 3 takes the reset off the estimator's s1_stamp. It loads
  in every cycle, and its value reaches a dispatcher slot only with
  est_valid, which stays low for the cycles after reset that could still
  carry the old value, so it is argued unobservable at the pins, not
  proved. Survivor
  90, the branch unit's level_a load enable, is an equivalent mutant,
  which `make formal-level` proves at the lane level. Only the reply
  queue's model has a stuck bit, so the ring bank and decision memory
  wrappers' compares are seen by the unit benches alone.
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
- The rtl check is not a full proof: 7 of 31,775 compare points rest on
  20,000 random cycles.
- The supply check's worst current density (below) meets the
  specification's 60% of the LEF value and the 0.43 of it that Black's
  equation gives for 125 C and 15 years from the kit's reference of 11
  years at 105 C (doc/flow.rst, Supply current density). Its hot spots
  were not analysed.
- The two register tree halves are balanced on their median register
  arrival at placement only. core_clk's skew on the final layout is
  0.513 ns against release 1.2's 0.325 ns, within the 0.6 ns limit.

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes followed it before release 1.1, each for a report that its
commit names, and none changed a result or a cycle. Release 1.2 mended
three faults in the RTL, and release 1.3 mends two in the estimator
(above). Both estimator changes give other levels, and so other records,
for pairs whose carriers do not add, and both the throughput (908 cycles
a pair) and the latency (1,086 cycles) are as before.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. Release 1.1 filled 56.0% of it, release 1.2 57.6% and
release 1.3 57.9%, outside the floorplan check's band of 5 points. The
estimator's window read and sort of release 1.2 added 2,731 logic cells
at synthesis, and the missing-level measurement of release 1.3 another
910 (37,554 against 36,644). The outline stays as frozen, at the locked
die area.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "rel14" is `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of e30688f (runs/release_1_3_eco2.rst), with the sign-off
command and the project's checks on its final database.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met: +0.082 ns (func, bist, jtag), +6.751 ns (shift) | rel14 sign-off, e30688f |
| Hold at every corner, every mode | slack >= 0 | met: +0.098 ns (fast corner) | rel14 sign-off, e30688f |
| Output load | 10 pF on the reply bus; every other output 9.7 pF (locked limits) | every capacitance item met in every mode and corner | rel14 sign-off, e30688f |
| Logic cells (buffers and ties aside) | about 32,000 | 37,556 (9,867 registers) | rel14 sign-off, e30688f |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | missed: 57.9% (cells 1,183,143 um2, macros 881,590 um2); the check allows 5 points | rel14 sign-off, e30688f |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | rel14 sign-off, e30688f |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | rel14 bench, e30688f |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | rel14 bench, e30688f |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.48% (5.78 mV) at BIST's 130.4 mW, typical corner; supply check 1.051% worst (VSS, BIST at the slow corner), with both activity sets at all three corners scaled to 1.25 times the peak current (BIST at the fast corner, 164.6 mW and 124.7 mA) | rel14 sign-off, e30688f; rel14 supply-check, e30688f |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 31.9% (Metal1 on VDD, workload at the fast corner), 27.2% (Metal1, BIST at the slow corner); the derating is derived in doc/flow.rst (Supply current density) | rel14 supply-check, e30688f |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | rel14 tm2-check, e30688f |
| Clock insertion delay, pad included, every tree and mode | 3.5 ns | core_clk 2.624 ns, clk in shift 2.663 ns, tck 2.886 ns, smp_clk 1.576 ns | rel14 clock-check, e30688f |
| Clock skew, every tree and mode | 0.6 ns | core_clk 0.513 ns, clk in shift 0.553 ns, tck 0.408 ns, smp_clk 0.075 ns over the sinks' late arrivals | rel14 clock-check, e30688f |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,359 core_clk, 53 smp_clk, 105 tck); 6,980 pin tapers, none joining pins | rel14 clock-check, e30688f |
| Clock pin slew at typical | 150 ps | met: 105.64 ps worst of 9,871 pins (sign-off); core_clk 109 ps, tck 90 ps, smp_clk 37 ps (clock check) | rel14 sign-off and clock-check, e30688f |
| Slew, capacitance, fanout | Liberty limits | met | rel14 sign-off, e30688f |
| Scan | four chains, smp_data[i] to rpl_data[i] | four chains of 2,439 to 2,440 flops, one lockup each; flush passes on the final netlist (cell models with 0.1 ns on flop outputs, no back-annotated delays); capture at 40 ns: setup +6.741 ns, hold +0.078 ns | rel14 scan-flush and capture-check, e30688f |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass, each with its stuck-bit BIST; no control output unknown (33,602 checks) | rel14 netlist-mbist and netlist-xcheck, e30688f |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 31,775 compare points rest on random runs of 20,000 cycles, with no difference | rel14 sign-off, e30688f |
| DRC and LVS | no violation, no waiver | pass | rel14 sign-off, e30688f |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.2% and 98.9%; 29 of 30 and 19 of 20 | rel14 sign-off, e30688f |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | rel14 bsdl-check, e30688f |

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
prints its own time. `make ci` on a clean clone of 86c1940, with CI's
own job counts and nothing else running on the machine, passed in 711 s
(11.9 minutes). Its parts, which overlap:

| Part | Time |
|---|---|
| `unit-front` | 710 s |
| `ci-function` (bench, coverage, mutants, 6 jobs) | 703 s |
| `ci-early` (synthesis, placement at 8 threads, checks, `--early`) | 571 s |
| `formal-level` (one thread) | 426 s |
| `unit-test` | 125 s |
| `unit-reset` | 96 s |
| `unit-host`, `unit-lane` | 37 s, 25 s |
| `test-model`, `pads-check`, `unit-xcheck` | 60 s, 0 s, 1 s |

A local `.ci/run` of release 1.1's commit c019916 took 12 minutes. Since
then the bench's downlink_hold run holds downlink_ready low for 8 ms, the
traffic case is longer, and the front unit bench has more cases and
mutants, which lengthen the function checks most.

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
read the sign-off's SPEF and run after it. For release 1.3 the flow took
48 minutes to the routed database (rel13). In rel14 the ECO stage took
17, the final database and GDS 4, the sign-off command 72 with the
layout checks beside it, and the checks on its SPEF 22. It is not part of CI, and it fails if any check fails.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

    make formal-level

proves that the branch unit's level_a mutant, a survivor of the sign-off
mutant check, changes no output of the lane, and shows that the same
miter finds a level_a that takes LB (tb/README.rst, Lane level proof). `make unit`
runs it, and it took 426 s on one thread in the `make ci` run of 86c1940.

    make views

builds what chip integration receives from the final database, under
build/views, and reads each view back: the GDS with seal ring and fill,
a LEF abstract, Liberty models at the slow, typical and fast corners
(each written with one corner loaded), the netlist with and without
supply pins, SPEF per corner, and the four mode SDCs. `make bsdl` writes
the BSDL file beside them, and `make pads` regenerates doc/pads.rst.
Nothing built is committed.
