# Nkongsamba-MSD

Nkongsamba-MSD is a four-beam Mode S collision decoder for a space ADS-B
payload. It sits behind the payload's digitizer, finds pairs of
overlapping 1090ES replies in four beams of 8-bit magnitude samples at
10 Msps, and resolves both replies of each pair with a 16-state trellis
decoder. Each resolved pair leaves the chip as two time-stamped 20-byte
records on an 8-bit reply bus. The chip is a flat IHP SG13G2 design with
64 pads, a 120 MHz core clock, about 38,500 logic cells, one trellis
lane and 10 SRAMs, with SPI registers, memory BIST and an IEEE 1149.1
TAP with a boundary register.

This is version 1.5. Its figures come from `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 1d2c60a (run rel18,
runs/release_1_5.rst). The database up to the ECO was made by `make
flow` on a clean clone of f43363e (run r26), whose RTL, constraints and
flow scripts up to the ECO are those of 1d2c60a; the antenna stage and
the final database were made from 1d2c60a's scripts in that clone, and
the GDS and every check from 1d2c60a itself. Each figure in the table
names its run.

![Final chip of release 1.5: ring field west, lane memory north, reply queue south-east](runs/release_1_5.png)

## Status

Release 1.5 is not signed off. `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of 1d2c60a (run rel18) fails the sign-off's electrical
check on one net, and the run had not reached its verdict when this was
written:

- electrical fails 4 of 37 items, the same 2 pins in every mode at the
  slow corner: the lane fetch's ``sg13g2_o21ai_1`` that drives
  ``g_bank[0].addr_q[3]``'s D pin over about 350 um reaches 3.106 ns of
  slew against 2.507 ns. The cell and the flop lie as they are in the
  ECO's database, so the ECO's repair on extracted parasitics left the
  net. It stands in signoff/pending. No repair has been run.
- Passed in rel18 when this was written: design, size, structure,
  equiv, antenna, placement, crossings, corners, slack (81 of 81: setup
  +0.676 ns in func, bist and jtag, +7.005 ns in shift, hold +0.085 ns,
  read from its timing reports), bench (17 of 17) and ir (2 of 2). The
  rest of the command (power, clocks, coverage, mutants, gatesim, rtl,
  routing, drc, lvs and others) had not ended.
- The project's checks on rel18's database and parasitics pass where
  they ran: the floorplan check (56.8% of the core), the clock check (59
  of 59, worst clock pin 0.129 ns at the typical corner against 0.150,
  core_clk skew 0.594 ns against 0.6), the capture check (4 of 4, hold
  +0.018 ns at the fast corner), scan flush, both MBIST runs and the
  four-state check. The clock and capture checks ran in a second clone
  of 1d2c60a on rel18's SPEF while the sign-off command ran. The supply
  check, the TopMetal2 check, the scan check on the final DEF and the
  BSDL check had not run.
- The clock check's miss of release 1.4 (152 ps) is gone, and so is the
  floorplan check's miss (57.0%). The last layout that passed the
  sign-off command is release 1.4's (rel15, 9dc7747 on r20).

Since release 1.4 (the record of 9dc7747, run rel15):

- The estimator measures a missing level that shows in fewer than four
  clear samples (doc/specification.rst, Estimator, the missing level).
  When A ends inside B's watch (d about 1,060 to 1,125), both on shows
  only in the clear samples before A's last one, which can be three, and
  release 1.4 then put the level at LA and lost the pair. Now, when the
  watch ends with the balance at -4 or below and the last candidate
  holds two or more samples and at least -balance / 2 of them, the level
  is the candidate's rounded mean. A lone noise sample still never makes
  the level, and a both-on level near A alone is still moved off LA.
- The ECO moves a far register clock pin only to a net whose predicted
  slew stays within its limit, removes a clock gate clone that the moves
  leave without loads, and lets up to eight loads of one tie kind share
  a tie cell (doc/flow.rst, ECO). It does no area recovery.
- Tests that fail on the release 1.4 RTL or model (b0569b0) and pass
  now: four pairs whose both-on level shows in three clear samples,
  pinned in the traffic case and played by the chip bench's ppm run and
  the front unit bench's traffic runs; the model's tests of the
  candidate rule; the level study's set of clean pairs with A ending in
  B's watch; and the estimator unit bench's directed jobs for the rule.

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
- A pair that waits for its level is lost, as any waiting pair, when a
  reset or a BIST run comes in those 229 sample times.
- The detector misses an A of amplitude 40 to 44 that starts half a
  sample late, since its pulse chips then sum to 4.5 times A, under five
  times the reset THRESHOLD of 40, and it finds B only from about 1.8
  times A. The level study's sets therefore require their own shares of
  pairs found (0.08 to 0.85), not 90%.
- The chip bench's twelve runs took 49 s together in rel18's sign-off,
  over the sign-off's advice of 40 s, which makes its gate-level and
  mutant checks slow. The traffic case grew by eleven pinned pairs over
  releases 1.3 to 1.5.
- The sign-off mutant check in CI (ci7, 4a5b730) catches 29 of 30 and
  19 of 20, and proves two and one others equivalent. Survivor 3, the
  estimator's s1_stamp never reset, which release 1.4's run proved
  equivalent, was not proved in that run and stands as a survivor; no
  better test has been written for it. Survivor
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
- The rtl check is not a full proof: 7 of 10,206 registers' next states
  rest on 64 random runs of 20,000 cycles.
- The supply check's worst current density (below) meets the
  specification's 60% of the LEF value and the 0.43 of it that Black's
  equation gives for 125 C and 15 years from the kit's reference of 11
  years at 105 C (doc/flow.rst, Supply current density). Its hot spots
  were not analysed.
- The two register tree halves are balanced on their median register
  arrival at placement only. core_clk's skew on release 1.5's final
  layout is 0.594 ns (rel18's parasitics), 6 ps under the 0.6 ns limit,
  against release 1.4's 0.458 ns; the cause was not analysed.
- The ECO predicts the slew of a clock net that takes moved pins from
  fixed increments fitted on release 1.4's route (doc/flow.rst, ECO),
  not from a new extraction; the project's clock check on the final
  layout is what holds the limit.

RTL freeze was declared on d835ec2 with the outline below. Three RTL
changes followed it before release 1.1, each for a report that its
commit names, and none changed a result or a cycle. Release 1.2 mended
three faults in the RTL, release 1.3 two in the estimator, release 1.4
two more in the estimator's missing-level measurement, and release 1.5
one more there (above). The estimator changes give other levels, and so
other records, for pairs whose carriers do not add, and the throughput
(908 cycles a pair) and the latency (1,086 cycles) stay within their
limits.

The outline is a 2,610 um square die with a core of 1,889.76 x 1,886.22
um, derived in doc/flow.rst (Core size) so that cells and macros fill
52% of the core. Release 1.1 filled 56.0% of it, release 1.2 57.6%,
release 1.3 57.9%, release 1.4 57.0%, outside the floorplan check's
band of 5 points by 0.04 points, and release 1.5 56.8% (r26, cells
1,143,649 um2), within it. The ECO's tie sharing took 865 of 1,007 tie
cells off (about 6,300 um2), and the candidate rule of release 1.5
added 284 logic cells at synthesis (38,736 against 38,452 for
b0569b0). The estimator's window read and sort
of release 1.2 added 2,731 logic cells at synthesis, the missing-level
measurement of release 1.3 another 910 and its repair in release 1.4
about 900 (38,452 against 37,554), while the smaller clock tree buffers
of release 1.4 took off about 56,000 um2. The outline stays as frozen,
at the locked die area.

The first synthesis counted 47,845 logic cells with two lanes and 32,268
with one, so LANES is 1 and the chip has 10 SRAMs, and the throughput
requirement is 920 cycles a pair.

Sign-off figures are at the slow corner with extracted parasitics, hold
at every corner. "rel18" is `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of 1d2c60a (runs/release_1_5.rst), on release 1.5's final
database; rows whose run is rel15 (`make signoff` on a clean clone of
9dc7747, runs/release_1_4.rst) are release 1.4's layout, which rel18
had not yet measured when this was written.

| Target (from the specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in every mode at its clock (func and bist 8.333 ns, shift 40 ns, jtag 100 ns) | slack >= 0 | met: +0.676 ns (func, bist, jtag), +7.005 ns (shift) | rel18 sign-off (slack check, its timing reports), 1d2c60a |
| Hold at every corner, every mode | slack >= 0 | met: +0.085 ns (shift, fast corner), +0.091 ns (func) | rel18 sign-off (slack check, its timing reports), 1d2c60a |
| Output load | 10 pF on the reply bus; every other output 9.7 pF (locked limits) | every capacitance item met in every mode and corner | rel18 sign-off (electrical), 1d2c60a |
| Logic cells (buffers and ties aside) | about 32,000 | 38,736 at synthesis | r26 synthesis, f43363e |
| SRAMs | 11 with two lanes (9 + LANES) | 10 (LANES = 1) | first_synthesis, d3eb95a |
| Core utilization, fixed at freeze | 52% | 56.8% (cells 1,143,649 um2, macros 881,590 um2); the check allows 5 points | r26 final database, floorplan check, 1d2c60a |
| Die area (locked goal) | 6,812,100 um2 | 6,812,100 um2 (2,610 um square) | rel15 sign-off, 9dc7747 |
| Pair throughput (bench_pair_cycles) | 920/LANES = 920 | 908 cycles a pair | CI bench (ci7), 4a5b730 |
| Latency, later reply's last sample to the pair's last byte | 1,600 core cycles | 1,086 cycles | CI bench (ci7), 4a5b730 |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | sign-off 0.39% (4.73 mV) at BIST's 107.0 mW, typical corner; supply check 0.822% worst (VSS, workload at the slow corner), with both activity sets at all three corners scaled to 1.25 times the peak current (BIST at the fast corner, 134.8 mW and 102.1 mA) | rel15 sign-off, 9dc7747; rel15 supply-check, 9dc7747 |
| Supply current density at 1.25 times peak, both activity sets | 60% of the LEF DC limit (125 C, 15 years) | worst 28.2% (Metal1 on VSS, workload at the slow corner), 22.9% (Metal1 on VSS, BIST at the slow corner); the derating is derived in doc/flow.rst (Supply current density) | rel15 supply-check, 9dc7747 |
| Core supply entry straps | at least 10 um on TopMetal1 and TopMetal2 | 20 um on both at all 12 pads | first_pass, 776fdff (grid unchanged since) |
| TopMetal2 lines over 5 um wide | 5 um apart over 50 um | no pair closer (92 shapes) | rel15 tm2-check, 9dc7747 |
| Clock insertion delay, pad included, every tree and mode | 3.5 ns | core_clk 2.978 ns, clk in shift 2.978 ns, tck 2.522 ns, smp_clk 1.416 ns | rel18 parasitics, clock-check, 1d2c60a |
| Clock skew, every tree and mode | 0.6 ns | core_clk 0.594 ns, clk in shift 0.594 ns, tck 0.247 ns, smp_clk 0.033 ns over the sinks' late arrivals | rel18 parasitics, clock-check, 1d2c60a |
| Clock trunks | 2 x minimum width and spacing | every trunk net on the rule (1,476 core_clk, 39 smp_clk, 81 tck) | rel18 clock-check, 1d2c60a |
| Clock pin slew at typical | 150 ps | clock check met: core_clk and clk 129 ps (a detector history register of beam 3), tck 127 ps, smp_clk 30 ps, in the standard cells' 20 to 80% measure; the sign-off's clocks check had not ended | rel18 parasitics, clock-check, 1d2c60a |
| Slew, capacitance, fanout | Liberty limits | missed: 2 pins over slew in every mode at the slow corner (3.106 ns against 2.507 ns, Status) | rel18 sign-off, 1d2c60a |
| Scan | four chains, smp_data[i] to rpl_data[i] | flush passes on the final netlist; capture at 40 ns: setup +6.944 ns, hold +0.018 ns | rel18 scan-flush and capture-check, 1d2c60a |
| MBIST and four-state check on the final netlist | pass | both MBIST runs pass; no control output unknown (33,602 checks) | rel18 netlist-mbist and netlist-xcheck, 1d2c60a |
| Layout against RTL and against synthesis | proved equal | both pass; 7 of 10,206 registers' next states rest on 64 random runs of 20,000 cycles, with no difference | rel15 sign-off, 9dc7747 |
| DRC and LVS | no violation, no waiver | pass | rel15 sign-off, 9dc7747 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.2% and 98.6%; 29 of 30 and 19 of 20 | CI sign-off function checks (ci7), 4a5b730 |
| BSDL against the chip | boundary order, codes and IDCODE agree | 37 of 37 comparisons agree (31 cells, IDCODE 14D53001, six instruction codes) | rel15 bsdl-check, 9dc7747 |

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
prints its own time. `.ci/run` on a clean clone of 4a5b730, with CI's
own job counts and an empty HOME, passed in 1,653 s (27.6 minutes) while
an 8-thread routing stage and the start of the sign-off shared the
machine; `make ci` on a clean clone of 9dc7747 took 976 s beside a flow
run, and on a clean clone of 86c1940 alone 711 s. The parts of the
4a5b730 run, which overlap:

| Part | Time |
|---|---|
| `unit-front` | 1,650 s |
| `ci-early` (synthesis, placement at 8 threads, checks, `--early`) | 1,338 s |
| `ci-function` (bench, coverage, mutants, 6 jobs) | 1,286 s |
| `formal-level` (one thread) | 693 s |
| `test-model` | 210 s |
| `unit-test` | 207 s |
| `unit-reset` | 144 s |
| `unit-host`, `unit-lane` | 77 s, 45 s |
| `pads-check`, `unit-xcheck` | 1 s, 1 s |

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
read the sign-off's SPEF and run after it. For release 1.5 the flow took
127 minutes to the routed database, 59 more for the ECO stage and 17
for the antenna stage (r26, 8 threads, beside a second flow run, its
sign-off and the unit benches). In rel15 the GDS took 4 minutes, the
sign-off command 72 with the layout checks beside it, and the checks on
its SPEF about 25. It is not part of CI, and it fails if any check fails.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

    make formal-level

proves that the branch unit's level_a mutant, a survivor of the sign-off
mutant check, changes no output of the lane, and shows that the same
miter finds a level_a that takes LB (tb/README.rst, Lane level proof). `make unit`
runs it, and it took 693 s on one thread in the CI run of 4a5b730.

    make views

builds what chip integration receives from the final database, under
build/views, and reads each view back: the GDS with seal ring and fill,
a LEF abstract, Liberty models at the slow, typical and fast corners
(each written with one corner loaded), the netlist with and without
supply pins, SPEF per corner, and the four mode SDCs. `make bsdl` writes
the BSDL file beside them, and `make pads` regenerates doc/pads.rst.
Nothing built is committed.
