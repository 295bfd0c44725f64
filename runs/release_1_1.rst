Release 1.1
===========

Release 1.1 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit c019916 with an empty build folder, on 8 threads
(release run rel10), followed by ``signoff run signoff/nkongsamba.toml
--release`` on the same build. The flow took 67 minutes to the final
database (route 33 of them, the ECO stage 14), the GDS 4, and the
sign-off command 57 (8 jobs), while the layout checks ran beside it for
32 minutes. The checks that read the sign-off's SPEF then ran after it.
The run started at 00:59 and the sign-off verdict came at 03:07.

The two verdict lines:

::

  SIGNOFF PASS nkongsamba: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS nkongsamba: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The first is ``make signoff SIGNOFF_FLAGS=--record``, which wrote
runs/signoff.csv; the second is ``--release`` on the same build (03:05
to 03:50), whose record check passes against that file. The lock check
does not apply in a clone outside the project's folder; ``signoff lock``
in the project passes with the copied limits.

.. image:: release_1_1.png

What changed since the release run of 772f141
---------------------------------------------

Board load. The locked limits now load the reply bus, rpl_clk and
bist_done with the specification's 10 pF and every other output with at
most 9.7 pF, because TDO and MISO leave through the kit's tri-state pad,
whose delay tables end at 10 pF on the pad pin and whose own pin takes
up to 0.249 pF. The SDC loads the outputs by the same classes, and the
pending row for the two pads' 10.25 pF is gone. The SDC feeds every
repair stage, so the flow ran again from the floorplan.

Clock trees. The project's clock check now judges insertion and skew
of every tree in every mode at the slow corner. Its first run, on the
release run of 772f141 (same flow as cc391ce), failed on the two trees
that had not been judged:

::

  FAIL tck skew 0.693 ns, limit 0.6 func slow_1p08V_125C
  FAIL clk skew 0.695 ns, limit 0.6 shift slow_1p08V_125C
  clock-check: 54 passed, 9 failed

TCK's falling-edge registers take the input pad's falling delay, about
0.6 ns more than its rising one at the slow corner, and in shift mode
the sample registers take clk through their clock mux near the root of
clk's tree. The clock tree stage now puts delay cells in front of TCK's
early leaves and one on the mux's test input (doc/flow.rst, Clock
tree).

ECO. Two misses showed on the trial build of the new flow and were fixed
in the ECO stage before this run (doc/flow.rst, ECO on the routed
chip). Boundary cell 26 stayed at -0.015 ns of hold at the fast corner
through every repair, and now takes a delay cell. Ring bank 4's
wr_addr[1] read 218.65 ps of clock slew at the typical corner in
sign-off, on a tree net far from it, and now moves to the nearest leaf.

Bench. Both MBIST runs end with a BIST on a reply queue macro model
with a stuck bit, so the queue wrapper's inverted compare, the mutant
that survived every earlier draw, is caught. reset_sweep ends with
sixteen resets that make a FIFO pointer kept across reset show as
STATUS.fifo_overflow. The bench runs each test in a process of its own,
which cut its build from 33 minutes to about 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release run, 772f141
     - Release 1.1, c019916
   * - verdict
     - SIGNOFF OPEN, 27 passed, electrical open
     - SIGNOFF PASS, 28 passed
   * - setup, slow corner
     - +0.324 ns (func, bist, jtag), +5.792 (shift)
     - +0.101 ns (func, bist, jtag), +5.570 (shift)
   * - hold, fast corner
     - +0.090 ns
     - +0.097 ns
   * - electrical
     - open: jtag_tdo and spi_miso at 10.25 pF
     - pass, 37 of 37
   * - clock pin slew at typical (sign-off)
     - 127.1 ps
     - 147.3 ps
   * - clock-check
     - 49 of 49; tck (0.693 ns) and shift clk (0.695 ns) skew not
       judged
     - 59 of 59; skew core_clk 0.454 ns, clk in shift 0.454, tck 0.410,
       smp_clk 0.080; insertion 2.728, 2.728, 2.457 and 1.602 ns; worst
       tree pin at typical 149 ps (tck, boundary cell 30)
   * - trunk nets, pin tapers joining pins
     - 1,717, 2
     - 1,763, 0
   * - power, IR drop (BIST run, typical corner)
     - 133.4 mW, 0.49% (5.87 mV)
     - 133.6 mW, 0.50% (5.96 mV)
   * - cells, utilization
     - 1,114,807 um2, 56.0%
     - 1,114,678 um2, 56.0%
   * - wire, vias
     - 3,140,530 um, 398,422
     - 3,141,610 um, 399,019
   * - mutants
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.0%, 98.8%
     - 99.1%, 99.0%
   * - simulation of the twelve runs (rtl_simulation_s)
     - 15.5 s
     - 18.0 s
   * - capture-check
     - setup +5.746 ns, hold +0.061 ns
     - setup +5.524 ns, hold +0.079 ns
   * - pair cycles, latency
     - 908, 1,086
     - 908, 1,086

Every other check of the sign-off command passed in both runs (DRC,
LVS, antenna, routing, grid, macros, rtl, equiv, crossings, gatesim,
sdc, constrained, exceptions). rtl is not a full proof in either: 7 of
29,867 compare points rest on random runs of 20,000 cycles.

TAP and SPI paths at every corner
---------------------------------

Sign-off's slack check passed in every mode at every corner, so every
TAP and SPI path meets its constraint. The worst of each group below,
over the four modes, comes from a separate OpenSTA session a mode and
corner on the release database with sign-off's SPEF (run by hand, not
a project check). Hold to spi_miso is not timed, by design.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, fast
   * - to jtag_tdo (50 ns budget)
     - +14.373 ns
     - +16.555 ns
     - +17.640 ns
     - +1.925 ns
   * - to spi_miso (8.333 ns bound)
     - +0.768 ns
     - +3.710 ns
     - +5.189 ns
     - not timed
   * - spi_cs_n through the enable to spi_miso
     - +1.964 ns
     - +4.382 ns
     - +5.628 ns
     - not timed
   * - into TAP registers
     - +5.121 ns
     - +6.303 ns
     - +7.021 ns
     - +0.079 ns
   * - from TAP registers
     - +0.460 ns
     - +3.545 ns
     - +5.123 ns
     - +0.079 ns
   * - into SPI registers
     - +3.523 ns
     - +5.338 ns
     - +6.380 ns
     - +0.139 ns
   * - from SPI registers
     - +1.022 ns
     - +3.892 ns
     - +5.315 ns
     - +0.121 ns

The 9.7 pF load gives spi_miso +0.768 ns where the 10 pF load of
772f141 gave +0.393 ns.

Project checks
--------------

``make signoff`` itself ended with exit 2, because three project checks
failed:

::

  6_final          mbist_spi     437 s  BENCH FAIL at 764767.044 ns: stuck queue bit: STATUS after BIST: register 0x03 reads 0x0001, expected 0x0003
  netlist-mbist 6_final: 0 passed, 2 failed
  FAIL supply bist_slow: build/netlist/6_final/bist.vcd is missing

The cause is in the netlist bench, not the chip: it built the chip
bench with the kit's reply queue model, which has no stuck bit, so the
new stuck-bit BIST found nothing, and the supply check lost its BIST
activity file with it. A second fault showed with the fix: the BIST
window of the activity dump ran to the last of the run's three BISTs,
which would have diluted the BIST activity with idle time. Commit
26a5357 gives the netlist bench the bench's own model and limits the
window to the first BIST (305,258.6 to 347,940.2 ns). Commit 56cf2ff
keeps the kit's model for the four-state check, which Icarus runs and
which stopped on a syntax error in the bench's model. From 56cf2ff,
the four netlist checks and the supply check were run again on the
release database, with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - netlist-mbist
     - 2 of 2 runs pass; the stuck-bit BIST and the clean one after it
       both behave as the RTL bench does
   * - netlist-bist-activity, netlist-workload-activity
     - pass; BIST window 305,258.6 to 347,940.2 ns, all 10 macros at
       once; workload window 129,008 to 270,260 ns
   * - netlist-xcheck
     - 33,602 checks, 0 failed
   * - supply-check
     - every target met on 6 runs; BIST at the fast corner draws the
       most, 169.0 mW and 128.1 mA. Worst drop 1.506% (VSS, workload at
       the slow corner, x1.977) against 2%, worst current density 55.9%
       of the LEF limit (Metal1 on VSS, workload at the slow corner)
       against 60%

Both supply figures are higher than on the release 1.0 database (0.945%
and 43.8%). The hot spots were not analysed further.

Every other project check passed in the run itself: scan-flush (four
chains of 2,281 to 2,282 flops, 0 wrong bits), clock-check (59 of 59),
capture-check (setup +5.524 ns, hold +0.079 ns), tm2-check,
final-floorplan-check (56.0%), final-scan-check and bsdl-check (37 of
37).
