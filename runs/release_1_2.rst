Release 1.2
===========

Release 1.2 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit 5f68a31 (run rel12c). Its flow up to detailed routing came
from the same command on a clean clone of 63f5814 (run rel12), whose
inputs to those stages are identical, so the clone of 5f68a31 took the
routed database and ran the ECO stage, the final database, the GDS, the
sign-off command and every project check itself. Two earlier attempts
from the same route decided the ECO changes below. ``signoff run
--release`` was not run.

The verdict line:

::

  SIGNOFF FAIL nkongsamba (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

.. image:: release_1_2.png

What changed since release 1.1
------------------------------

Three faults of the RTL were mended. The estimator now takes LB and LAB
as the rounded means of B's preamble samples sorted by whether A is on
under each one, read from the partner sample in one of B's off chips
(doc/specification.rst, Estimator). It took the smallest and largest of
B's on chips before, which swapped the levels when the carriers add
destructively and mixed them when d is not a multiple of 5. A pair that
the lane holds now stays too old once it has been, and rst_n, not
jtag_trst_n, clears the TAP's BIST start toggle.

The detector reads B's window from the beam's history after the
decision and sorts and adds it in three more stages. Synthesis counts
36,644 logic cells against 33,913 for the same RTL without the sort
(9,600 registers against 9,235), and placement reports 1,868,353 um2
against 1,815,933 um2 (52.4% against 50.9%).

Route and ECO
-------------

The flow of 63f5814 (run rel12) placed with -0.134 ns on ideal clocks
(the lane's fetch pointers), had -0.246 ns after the tree, and -0.424
ns at global route before repair and -0.260 ns after it, all on the
same lane path. That is as in the trial of release 1.1 (-0.384 ns at
global route). Detailed routing ended clean. On the ECO's own
extraction, spi_miso then missed its 8.333 ns bound by 0.427 ns:

::

  u_core/u_spi/spi_miso_sg13g2_dfrbpq_1_Q/Q   0.500
  place16208/X (sg13g2_buf_2)                 0.435   0.173 pF
  bsr_out[17]_sg13g2_o21ai_1_Y/Y              1.542   0.113 pF, slew 1.697 ns
  ... four buffers ...
  u_pad_spi_miso/pad                          4.626
  slack (VIOLATED)                           -0.427

The spi_miso register sat at (1794, 707) um and its pad on the north
side at (960, 2290) um. The ECO's setup repair could not rebuffer the
o21ai_1 (RSZ-0075, makeBufferedNet failed) and left -0.062 ns. The ECO
stage now puts a sg13g2_buf_8 beside any gate on the spi_miso or
bist_done path that still takes more than 0.8 ns after setup repair,
and repairs again (d58d629). On the next final database (run rel12b)
spi_miso had +1.162 ns on the flow's extraction.

That run's sign-off failed equivalence:

::

  FAIL  equiv        5 of 6 items passed, 196 s
        fail registers: 4 of 9600 registers' next states differ from the synthesised netlist: u_core.u_detector.g_beam[2].own_history[283]_sg13g2_dfrbpq_1_Q, ...

The ECO's clock pin move had taken four history registers of beam 2,
at 0.194 ns of clock slew on clone 126 of the beam's clock gate, to a
leaf of the free-running core_clk tree, so they shifted in every cycle.
The rtl check failed with them. A pin now moves only to a net that
carries the same clock from the same source, the first cell upstream
that is not a buffer, with the clones of one gate counted as one
(5f68a31). The four registers went to clones 129, 127 and 80 of the
same gate, and equivalence and rtl passed in run rel12c.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1, c019916
     - Release 1.2, 5f68a31
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed, slack failed
   * - setup, slow corner
     - +0.101 ns (func, bist, jtag), +5.570 (shift)
     - +0.083 ns (func, jtag), -0.074 (bist), +6.008 (shift)
   * - hold, fast corner
     - +0.097 ns
     - +0.095 ns
   * - clock pin slew at typical (sign-off)
     - 147.3 ps
     - 142.1 ps
   * - clock-check
     - 59 of 59; skew core_clk 0.454 ns, tck 0.410, smp_clk 0.080
     - 59 of 59; skew core_clk 0.325 ns, clk in shift 0.325, tck
       0.249, smp_clk 0.100; insertion 2.792, 2.792, 2.510 and 1.738
       ns; worst tree pin at typical 143 ps (tck, boundary cell 12)
   * - trunk nets, pin tapers joining pins
     - 1,763, 0
     - 1,819, 0
   * - power, IR drop (BIST run, typical corner)
     - 133.6 mW, 0.50% (5.96 mV)
     - 136.4 mW, 0.49% (5.88 mV)
   * - logic cells, registers
     - 33,973, 9,235
     - 36,646, 9,600
   * - cells, utilization
     - 1,114,678 um2, 56.0%
     - 1,172,471 um2, 57.6%
   * - wire, vias
     - 3,141,610 um, 399,019
     - 3,525,001 um, 434,057
   * - mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.1%, 99.0%
     - 99.1%, 99.0%
   * - simulation of the twelve runs (rtl_simulation_s)
     - 18.0 s
     - 29.5 s
   * - capture-check
     - setup +5.524 ns, hold +0.079 ns
     - setup +5.965 ns, hold +0.073 ns
   * - scan chains
     - 2,281 to 2,282 flops
     - 2,372 to 2,373 flops
   * - pair cycles, latency
     - 908, 1,086
     - 908, 1,086

Every other check of the sign-off command passed (DRC, LVS, antenna,
routing, grid, macros, rtl, equiv, crossings, gatesim, electrical,
clocks, sdc, constrained, exceptions, power, ir, goals). rtl is not a
full proof: 7 of 30,986 compare points rest on 20,000 random cycles.

The one slack miss
------------------

::

  FAIL  slack        80 of 81 items passed, 1472 s
        fail output_setup/bist/slow_1p08V_125C: -0.073548 ns (at least 0), u_tap/instruction[2]_sg13g2_dfrbpq_1_Q/Q to rpl_data[7]; 1 of 13 endpoints miss, by 0.07355 ns in all

In bist mode every path to the reply pads is bound at 8.333 ns. TCK's
EXTEST select reaches rpl_data[7] through the boundary cells' select
tree (sg13g2_buf_8, buf_2, buf_1, buf_1) and the cell's mux, then two
weak buffers (buf_1 driving 76 fF, buf_2 driving 124 fF) before the pad,
8.407 ns in all. The flow's stages repair func mode, in which the reply
pads are left to sign-off, so no stage saw this path. The fix is to
give TCK's paths to the reply pads the bist bound less the pad path
margin in the ECO's repair (5bf66a4). A trial build of the same route
with that ECO (run rel12d) passed the sign-off's slack check, 81 of 81
items, and its electrical, clocks, equiv and crossings checks. The
rest of its sign-off had not finished when this record was written, so
the release database keeps the miss, and the row stands in
signoff/pending.

Project checks
--------------

Every project check passed except ``final-floorplan-check``, which fails
on utilization alone (57.6% against 52% within 5 points; it stands in
signoff/pending):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-flush
     - four chains of 2,372 to 2,373 flops, 0 wrong bits
   * - netlist-mbist
     - 2 of 2 runs pass, each with its stuck-bit BIST
   * - netlist-xcheck
     - 33,602 checks, 0 failed
   * - netlist-bist-activity, netlist-workload-activity
     - pass; BIST window 305,258.6 to 347,940.2 ns, all 10 macros at
       once
   * - clock-check
     - 59 passed, 0 failed
   * - capture-check
     - 4 passed
   * - supply-check
     - every target met on 6 runs; BIST at the fast corner draws the
       most, 172.5 mW and 130.7 mA. Worst drop 1.170% (VDD, workload at
       the slow corner, x1.963) against 2%, worst current density 44.8%
       of the LEF limit (Metal1 on VSS, workload at the slow corner)
       against 60%
   * - tm2-check
     - 0 pairs under 5 um over 50 um, 92 TopMetal2 shapes
   * - final-scan-check, bsdl-check
     - pass; 37 of 37 BSDL comparisons
   * - final-floorplan-check
     - fails: utilization 57.6%; every other item passes

Not run
-------

``signoff run --release`` was not run on this build, and the TAP and
SPI paths were not timed by hand at every corner as for release 1.1.
The sign-off's slack check covers them in every mode at every corner.
