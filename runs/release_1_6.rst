Release 1.6
===========

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 77608a0 (run rel19). The clone took the flow build of r27, which
is ``make flow`` at eight threads in a clean clone that was moved along
main as the flow was mended: synthesis to the clock tree ran from the
scripts of 2454913, the global route stage from 68437d5, the shift,
route, ECO and antenna stages from 5a63ffe, and the slew and final
stages from 77608a0. Every stage's inputs are those of 77608a0, so the
sign-off clone rebuilt no stage. It ran the GDS, the sign-off command
and every project check itself.

The sign-off command gave SIGNOFF PASS, and two project checks failed,
so ``make signoff`` failed and release 1.6 is not signed off:

::

  PASS  electrical   37 of 37 items passed, 1184 s
  PASS  slack        81 of 81 items passed, 1186 s
  PASS  clocks       32 of 32 items passed, 2204 s
  PASS  drc          3 of 3 items passed, 4132 s
  SIGNOFF PASS nkongsamba: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  FAIL  utilization 57.5% within 5 points of 52% (cells 1166830 um2, macros 881590 um2)
  project check final-floorplan-check fails
  FAIL tck skew 0.623 ns, limit 0.6 func slow_1p08V_125C
  clock-check: 55 passed, 8 failed, logs in build/clocks/check
  project check clock-check fails

The lock check had nothing to compare, since the clone had no lock
folder beside it. Setup is +0.119 ns in func, bist and jtag at the slow
corner (+6.603 ns in shift) and hold +0.043 ns at the fast corner. No pin
is over its slew limit, and the slew stage had found no net over 2.006
ns on the flow's own extraction. The
bench's twelve runs took 36 s, with pair throughput 908 cycles and
latency 1,086 cycles. Mutants 100% and 95% (survivor 90, the proved
equivalent), coverage 99.2% of lines and 98.6% of branches, power
107.3 mW (BIST at the typical corner) and IR drop 0.39% (4.66 mV on
VSS).

.. image:: release_1_6.png

What changed since release 1.5
------------------------------

The estimator keeps two candidate levels a beam while it measures a
missing level (doc/specification.rst, Estimator). With one candidate, a
far sample that agreed with no level spent a vote of the missing level or
made its second sample start over, so a level seen in exactly four clear
samples kept only three, the end test refused them, and the level fell
to LA. Now such a sample starts the other candidate and the level keeps
all of its samples. The chip bench's ppm run and the front unit bench's
traffic runs fail on 31cf2be's estimator on the four new pinned pairs
(16 BENCH FAIL lines and 4 of 109 front checks) and pass now.

The flow has a slew stage after the antenna stage, which buffers any
driver over the kit's slew limit less 20% on the routed chip's own
extraction and then checks the repaired chip on a new extraction. On
r27 nothing was over 2.006 ns, so it added no buffer, and the check
passed once the output pads' pad pins were left to the port checks (its
first run failed on those 13 pads alone). On a copy of r27's database
with its 201 ``sg13g2_buf_16`` cells made ``sg13g2_buf_1``, the check
failed:

::

  wire22259/X                             0.30    0.34   -0.04 (VIOLATED)
  [ERROR FLW-0090] 1 pins over the kit's slew or capacitance limit on 5_5_slew_routed

The global route and shift stages end with an incremental route of the
cells that hold repair adds. On r27 it stopped with GRT-0116 in both
stages, after 43 hold buffers in func mode and 115 in shift mode, where
the full route just before had no overflow at 18.4% usage. Both stages
now route the whole chip again when that happens, and those routes had
no overflow. The cause of the incremental route's overflow was not
analysed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage (r27)
     - Minutes
     - Result
   * - Synthesis to clock tree
     - 18
     - 39,472 logic cells, 834,061 um2; CTS setup -0.057 ns
   * - Global route (third attempt) and shift
     - 8 and 3
     - incremental route overflow in both, full routes clean; setup
       -0.286 ns, hold -0.036 ns after global route
   * - Detailed route
     - 43
     - 0 violations
   * - ECO
     - 17
     - 867 of 1,007 tie cells removed, 6 far clock pins moved, 1 clone
       removed, 1 repeater for 3 pins, 71 hold buffers
   * - Antenna and slew stages
     - 10 and 3
     - 0 cells resized, 0 antenna violations; 0 nets over 2.006 ns
   * - Final database
     - 1
     - cells 1,166,830 um2, 57.5% of the core

The flow's own timing of the slew database (r27's extraction, func SDC
only) had core_clk setup at +0.044 ns on ring bank 0's read register
rd_data[4] and hold at +0.026 ns. The reply bus paths read -0.279 ns
there, since one session with two corners mixes the forwarded clock's
latencies. The sign-off times them one corner at a time.

Open
----

Beside the sign-off command, scan flush (chains of 2,520 and 2,521
flops), both MBIST runs, the four-state check (33,602 passed), TopMetal2
spacing, the scan check on the final DEF and the BSDL check (37 of 37)
passed, and the floorplan check failed. On the sign-off's SPEF the
capture check passed 4 of 4 (setup +6.541 ns, hold +0.026 ns at the
fast corner) and the supply check every target on its 6 runs (IR drop
0.777% worst, current density 27.7% worst). The clock check failed on
TCK's skew alone: core_clk skew 0.559 ns, insertion 2.928 ns, and every
clock pin within 150 ps at the typical corner (core_clk 114 ps, TCK 130
ps).

Floorplan. The floorplan check allows 52% of the core plus or minus 5
points. r27 fills 57.5%:

::

  FAIL  utilization 57.5% within 5 points of 52% (cells 1166830 um2, macros 881590 um2)

The two candidates added 736 logic cells and 10,453 um2 at synthesis
(834,061 um2 against 823,608 for 31cf2be's RTL, both synthesized here),
and r27's placed cells hold 23,181 um2 more than r26's, so about 12,700
um2 of the growth came from the physical flow. The largest groups of
buffers in r27 are 5,389 placement repair buffers (39,111 um2), 1,263
hold delay cells (20,625 um2) and 2,440 fanout buffers (17,709 um2). A
trial script, run by hand on r27's slew database and not kept, gave
every buffer, inverter and gate of drive 2 or more on a plain data net
the smallest drive of its kind that kept 0.3 ns of setup, where it had
at least 0.5 ns: 1,404 cells saved 11,712 um2, which would leave 57.2%,
still outside the band. It was not applied and not signed off.

TCK skew. The project's clock check reads TCK's skew at 0.623 ns at the
slow corner in every mode, against 0.6 ns. Seven falling-edge TAP
registers on one leaf (tdo, tdo_en, instruction[1] to [3], a tdo
select register and bist_start_toggle) arrive at 2.570 ns, 0.285 ns
before the next sink, and the latest (idcode_shift[24]) at 3.193 ns.
At the clock tree stage, on placement estimates, TCK's sinks lay within
3.380 to 3.627 ns after six balance rounds. The extracted wires left the
falling-edge leaf about 0.3 ns earlier than its rising-edge neighbours,
and no later stage balances TCK again. A delay cell of about 0.25 ns at
the slow corner ahead of that leaf on the routed database would bring
the skew to about 0.37 ns by this reading. It was not tried.
