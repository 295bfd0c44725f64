# Nkongsamba-MSD

Nkongsamba-MSD is a four-beam Mode S collision decoder for a space ADS-B
payload. It sits behind the payload's digitizer, finds pairs of
overlapping 1090ES replies in four beams of 8-bit magnitude samples at
10 Msps, and resolves both replies of each pair with a 16-state trellis
decoder. Each resolved pair leaves the chip as two time-stamped 20-byte
records on an 8-bit reply bus. The chip is a flat IHP SG13G2 design with
64 pads, a 120 MHz core clock, about 39,500 logic cells, one trellis
lane and 10 SRAMs, with SPI registers, memory BIST and an IEEE 1149.1
TAP with a boundary register.

This is version 1.6. Its figures come from `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 77608a0 (run rel19,
runs/release_1_6.rst), which took the flow build of r27. r27 is `make
flow` in a clean clone at eight threads. Its synthesis, floorplan,
placement and clock tree ran from the scripts of 2454913, and each later
stage from a commit up to 77608a0 whose inputs to that stage are those
of 77608a0, so every stage matches 77608a0 by content. The sign-off clone
rebuilt none of the stages. Each figure in the table names its run.

![Final chip of release 1.6: ring field west, lane memory north, reply queue south-east](runs/release_1_6.png)

## Status

Release 1.6 passes the sign-off command but not two of the project's
own checks, so `make signoff` fails and the release is not signed off.
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of 77608a0 (run
rel19) gave SIGNOFF PASS, with 28 checks passed and lock, frozen,
rebuilt, levels, faults and record not applicable. The lock check had
nothing to compare in that clone, which had no lock folder beside it.
The two misses:

- The floorplan check reads 57.5% of the core (cells 1,166,830 um2,
  macros 881,590 um2) against 52% plus or minus 5 points. The two
  candidates added 10,453 um2 at synthesis, and r27's flow placed 12,700
  um2 more buffering than r26's. A trial of gate downsizing on r27's
  database saved 11,712 um2, which would still leave 57.2%, and was not
  applied (runs/release_1_6.rst).
- The project's clock check reads TCK's skew at 0.623 ns at the slow
  corner in every mode, against 0.6 ns, so it passes 55 of its 63
  items. Seven falling-edge TAP registers on one leaf arrive about 0.3
  ns before their rising-edge neighbours on the extracted wires, though
  the clock tree stage had balanced TCK to 0.247 ns on placement
  estimates. Every clock pin is within 150 ps at the typical corner
  (core_clk 114 ps and TCK 130 ps by the clock check, 128.83 ps by the
  sign-off's own measure).

Everything else passed: the electrical check (37 of 37, with no slew
miss, so signoff/pending is empty), slack (81 of 81: setup +0.119 ns in
func, bist and jtag, +6.603 ns in shift, hold +0.043 ns), drc, lvs,
routing, antenna, the bench (17 of 17), coverage, mutants, gatesim and
rtl, and of the project's checks scan flush, both MBIST runs, the
four-state check, TopMetal2 spacing, the scan check on the final DEF,
the BSDL check, the capture check and the supply check. The
last layout that passed every check is release 1.4's (rel15, 9dc7747 on
r20), whose RTL loses the pairs of releases 1.5 and 1.6.

Since release 1.5 (31cf2be):

- The estimator keeps two candidate levels a beam while it measures a
  missing level (doc/specification.rst, Estimator, the missing level). A
  far sample joins the first candidate with votes that it agrees with,
  else starts a candidate in the first slot without votes, else takes a
  vote from each. One far sample that agrees with no level (an A-alone
  sample m + 1 off LA, say) no longer costs a missing level seen in
  exactly four clear samples one of its samples.
- Tests that fail on release 1.5's RTL or model (31cf2be) and pass now:
  four pairs of that kind (cases I to L) pinned in the traffic case and
  played by the chip bench's ppm run and the front unit bench's traffic
  runs; the model's tests of the two-candidate rule; two noise-free sets
  of the level study with one far A-alone sample (1 of 750 and 204 of 598
  pairs lost on release 1.5's model, none now); and the estimator unit
  bench, whose two-candidate jobs give 353 failures on release 1.5's
  estimator.
- The flow has a slew stage after the antenna stage. It reads the routed
  chip's own extraction, buffers any driver over the kit's slew limit less
  20%, and fails on any pin over the slew or capacitance limit on a new
  extraction (doc/flow.rst, ECO on the routed chip). The global route and
  shift stages route the whole chip again when their incremental route
  after hold repair stops with overflow, as it did on r27.

The project's clock check reads the specification's 150 ps clock pin
limit in the standard cells' 20 to 80% measure. The timer gives an SRAM
pin's slew in the SRAM library's 30 to 70% with a derate of 0.5. The
trunk check takes a default-width wire whose every point lies within 2
um of a pin of its net for a pin taper (doc/flow.rst, Clock tree). The
scan capture check times capture cycles at the tester's 40 ns clk with
scan_en low.

Known weaknesses, those of the tests explained in tb/README.rst:

- A both-on level that lies within 3 LA / 8 of B alone, in a pair whose
  level samples show one kind only, is put at B's level itself, so the
  decoder cannot tell A's chips under B's and some such pairs are lost:
  in the level study's clean sets 10 of 1,668 and 33 of 835 pairs that
  the true levels recover, none with both on more than A / 4 from B.
- A missing level that shows in a single clear sample cannot be told
  from a lone noise sample and is not measured. The level study's set of
  clean pairs with A ending in B's watch loses pair 439 (A 65, B 187,
  both on 131 in one clear sample, LAB put at LB), 1 of its 1,028 pairs
  whose missing level lies more than A / 4 from 0, LA and the level
  seen, and its test stands as an expected failure. Release 1.4 lost it
  too.
- With Gaussian noise of 3 LSB in I and Q, four A-alone samples lifted
  more than LA / 8 above LA can agree and become the level: pair 601 of
  that set (LB 56 where B is 141) is 1 of 422 measured levels more than
  A / 4 off, and its test stands as an expected failure. At 2.5 LSB none
  of 432 is.
- A third reply in B's samples 80 to 279 whose samples outnumber the
  missing level's can win the vote. No test plays such a case.
- The two candidates hold one far sample that agrees with no level, not
  two. Two such samples that disagree with each other fill both slots,
  and the missing level's next sample then only takes a vote from each.
  A known level measured more than m off its true value puts its own
  samples among the far ones, where they can fill a slot before the
  missing level does. Both follow from the rule and were not measured on
  the chip; the level study has no noise-free set of either.
- A pair that waits for its level is lost, as any waiting pair, when a
  reset or a BIST run comes in those 229 sample times.
- The detector misses an A of amplitude 40 to 44 that starts half a
  sample late, since its pulse chips then sum to 4.5 times A, under five
  times the reset THRESHOLD of 40, and it finds B only from about 1.8
  times A. The level study's sets therefore require their own shares of
  pairs found (0.08 to 0.85), not 90%.
- The chip bench's twelve runs took 36 s together in rel19's sign-off
  (49 s in rel18 beside other runs), close to the sign-off's advice of
  40 s, which makes its gate-level and mutant checks slow. The traffic
  case grew by fifteen pinned pairs over releases 1.3 to 1.6.
- The sign-off mutant check in CI (ci8, af0d3d2) catches 30 of 30 and
  19 of 20, and proves three and one others equivalent. Whether it
  proves survivor 3 (the estimator's s1_stamp never reset) equivalent
  varies between runs: ci7 left it as a survivor. No better test has
  been written for it. Survivor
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
- The rtl check is not a full proof: 7 of 32,765 compare points rest on
  20,000 random cycles (rel19).
- The supply check's worst current density (below) meets the
  specification's 60% of the LEF value and the 0.43 of it that Black's
  equation gives for 125 C and 15 years from the kit's reference of 11
  years at 105 C (doc/flow.rst, Supply current density). Its hot spots
  were not analysed.
- The two register tree halves are balanced on their median register
  arrival at placement only, and TCK's leaves at the clock tree stage
  only, on placement estimates. On release 1.6's final layout core_clk's
  skew is 0.559 ns and TCK's 0.623 ns, over its 0.6 ns limit (Status).
- The mutant script of the estimator reports a mutant whose build fails
  as a survivor, with no sign that it never ran.
- The ECO predicts the slew of a clock net that takes moved pins from
  fixed increments fitted on release 1.4's route (doc/flow.rst, ECO),
  not from a new extraction; the project's clock check on the final
  layout is what holds the limit.

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes followed it before release 1.1, each for a report that its
commit names, and none changed a result or a cycle. Release 1.2 mended
three faults in the RTL, release 1.3 two in the estimator, release 1.4
two more in the estimator's missing-level measurement, release 1.5
one more there, and release 1.6 another (above). The estimator changes give other levels, and so
other records, for pairs whose carriers do not add, and the throughput
(908 cycles a pair) and the latency (1,086 cycles) stay within their
limits.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. Release 1.1 filled 56.0% of it, release 1.2 57.6%,
release 1.3 57.9%, release 1.4 57.0%, outside the floorplan check's
band of 5 points by 0.04 points, release 1.5 56.8% (r26, cells
1,143,649 um2), within it, and release 1.6 57.5% (r27, cells 1,166,830
um2), outside it by 0.5 points. The two candidates of release 1.6 added
736 logic cells and 10,453 um2 at synthesis (39,472 cells and 834,061
um2 against 38,736 and 823,608 for 31cf2be's RTL), and r27's placed
cells hold 23,181 um2 more than r26's. The ECO's tie sharing took 867 of
1,007 tie cells off in r27 (865 in r26), and the candidate rule of
release 1.5 added 284 logic cells at synthesis (38,736 against 38,452
for b0569b0). The estimator's window read and sort
of release 1.2 added 2,731 logic cells at synthesis, the missing-level
measurement of release 1.3 another 910 and its repair in release 1.4
about 900 (38,452 against 37,554), while the smaller clock tree buffers
of release 1.4 took off about 56,000 um2. The outline stays as frozen,
at the locked die area.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "rel19" is `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of 77608a0 (runs/release_1_6.rst), on release 1.6's final
database, and its project checks ran in the same clone.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met: +0.119 ns (func, bist, jtag), +6.603 ns (shift) | rel19 sign-off (slack), 77608a0 |
| Hold at every corner, every mode | slack >= 0 | met: +0.043 ns (every mode, fast corner) | rel19 sign-off (slack), 77608a0 |
| Output load | 10 pF on the reply bus; every other output 9.7 pF (locked limits) | every capacitance item met in every mode and corner | rel19 sign-off (electrical), 77608a0 |
| Logic cells (buffers and ties aside) | about 32,000 | 39,472 at synthesis | r27 synthesis, 2454913 |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | missed: 57.5% (cells 1,166,830 um2, macros 881,590 um2); the check allows 5 points (Status) | rel19 floorplan check, 77608a0 |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | rel19 sign-off, 77608a0 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | rel19 sign-off bench, 77608a0 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | rel19 sign-off bench, 77608a0 |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.39% (4.66 mV on VSS) at BIST's 107.3 mW, typical corner; supply check 0.777% worst (VSS, BIST at the slow corner), with both activity sets at all three corners scaled to 1.25 times the peak current (BIST at the fast corner, 135.0 mW and 102.3 mA) | rel19 sign-off (ir) and supply-check, 77608a0 |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 27.7% (Metal1 on VSS, workload at the slow corner), 20.5% (Metal1 on VSS, BIST at the slow corner); the derating is derived in doc/flow.rst (Supply current density) | rel19 supply-check, 77608a0 |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | rel19 tm2-check, 77608a0 |
| Clock insertion delay, pad included, every tree and mode | 3.5 ns | core_clk 2.928 ns, clk in shift 2.928 ns, tck 3.193 ns, smp_clk 1.380 ns | rel19 clock-check, 77608a0 |
| Clock skew, every tree and mode | 0.6 ns | missed: tck 0.623 ns at the slow corner in every mode (Status); core_clk 0.559 ns, clk in shift 0.559 ns, smp_clk 0.030 ns, over the sinks' late arrivals | rel19 clock-check, 77608a0 |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,578 core_clk, 39 smp_clk, 127 tck) | rel19 clock-check, 77608a0 |
| Clock pin slew at typical | 150 ps | met: core_clk and clk 114 ps (a detector history register of beam 0), tck 130 ps, smp_clk 35 ps in the clock check's 20 to 80% measure; 128.83 ps in the sign-off's clocks check | rel19 clock-check and sign-off (clocks), 77608a0 |
| Slew, capacitance, fanout | Liberty limits | met, 37 of 37 items | rel19 sign-off (electrical), 77608a0 |
| Scan | four chains, smp_data[i] to rpl_data[i] | flush passes on the final netlist (chains of 2,520 and 2,521); capture at 40 ns: setup +6.541 ns, hold +0.026 ns | rel19 scan-flush and capture-check, 77608a0 |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | rel19 netlist-mbist and netlist-xcheck, 77608a0 |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 32,765 compare points rest on 20,000 random cycles, with no difference | rel19 sign-off (rtl, equiv), 77608a0 |
| DRC and LVS | no violation, no waiver | pass | rel19 sign-off, 77608a0 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.2% and 98.6%; 30 of 30 and 19 of 20 | CI sign-off function checks (ci8), af0d3d2 |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | rel19 bsdl-check, 77608a0 |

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
prints its own time. `.ci/run` on a clean clone of af0d3d2 (run ci8),
with CI's own job counts and an empty HOME, passed in 1,103 s (18.4
minutes) while the sign-off command of rel19 shared the machine. The
parts of that run, which overlap:

| Part | Time |
|---|---|
| `unit-front` | 1,100 s |
| `ci-early` (synthesis, placement at 8 threads, checks, `--early`) | 1,039 s |
| `ci-function` (bench, coverage, mutants, 6 jobs) | 972 s |
| `formal-level` (one thread) | 628 s |
| `test-model` | 216 s |
| `unit-test` | 182 s |
| `unit-reset` | 90 s |
| `unit-host`, `unit-lane` | 74 s, 41 s |
| `pads-check`, `unit-xcheck` | 0 s, 0 s |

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
read the sign-off's SPEF and run after it. For release 1.6 (r27, eight
threads) the stages took about 18 minutes from synthesis to the clock
tree, 8 for the global route, 3 for the shift stage, 43 for detailed
routing, 17 for the ECO, 10 for the antenna stage and 3 for the slew
stage, with restarts after the global route and shift stages were
mended. In rel19 the GDS took 4 minutes, the sign-off command 69 with
the layout checks beside it, and the checks on its SPEF 24. It is not
part of CI, and it fails if any check fails.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

    make formal-level

proves that the branch unit's level_a mutant, a survivor of the sign-off
mutant check, changes no output of the lane, and shows that the same
miter finds a level_a that takes LB (tb/README.rst, Lane level proof). `make unit`
runs it, and it took 628 s on one thread in the CI run of af0d3d2 (ci8).

    make views

builds what chip integration receives from the final database, under
build/views, and reads each view back: the GDS with seal ring and fill,
a LEF abstract, Liberty models at the slow, typical and fast corners
(each written with one corner loaded), the netlist with and without
supply pins, SPEF per corner, and the four mode SDCs. `make bsdl` writes
the BSDL file beside them, and `make pads` regenerates doc/pads.rst.
Nothing built is committed.
