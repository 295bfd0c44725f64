Release 1.3
===========

Release 1.3 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit 19c75c3 (run rel13b). Its flow up to detailed routing came
from the same command on a clean clone of 711e80d (run rel13), whose
inputs to those stages are identical, so the clone of 19c75c3 took the
routed database and ran the ECO stage, the final database, the GDS, the
sign-off command and every project check itself. ``signoff run
--release`` was not run.

The verdict line:

::

  SIGNOFF FAIL nkongsamba (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

.. image:: release_1_3.png

What changed since release 1.2
------------------------------

Two faults of the estimator were mended (doc/specification.rst,
Estimator). Level samples and their partners are clear samples only, so
that a reply starting half a sample before or after its found start
puts no half pulse among them, LA is the mean of A's twelve clear pulse
samples, and a level that no level sample shows is measured in B's
samples 80 to 279 while the pair waits in the dispatcher. Synthesis
counts 37,554 logic cells against 36,644 (9,867 registers against
9,600). The dispatcher's first version reloaded whole slots for the
measured level and cost 970 cells. With a clock gate for each level
field it costs 235.

The register tree of core_clk is built as a north and a south half
(runs/clock_halves.rst).

Route and ECO
-------------

The flow of 711e80d (run rel13) placed with +0.033 ns on ideal clocks,
had +0.013 ns after the tree, and -0.102 ns at global route after
repair, -0.107 ns after the shift stage, where release 1.2 read -0.260
ns. Detailed routing ended with 0 violations. The ECO stage, the GDS and
the sign-off command then ran in that clone, and sign-off failed three
checks:

::

  FAIL  electrical   33 of 37 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.426 ns (at most 1.2)
  FAIL  slack        81 of 82 items passed
        fail pending/output_setup/bist/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
  FAIL  clocks       28 of 32 items passed
        fail slew/func/typ_1p20V_25C: 630.58 ps (at most 150), bsr_chain[25]_sg13g2_dfrbpq_1_Q/CLK; 6 of 9871 pins over

The test_mode pad drives twelve gates over 1.6 mm (the clock and reset
muxes and the scan output gates), and every repair left the net alone
because the SDC holds test_mode by case analysis. The ECO's repair now
frees test_mode as it does scan_en (ff5cbd1). The bist slack row of
release 1.2 was removed, since the ECO's TCK bound of 5bf66a4 mends that
path. The clock pin move had taken four boundary cells' clock pins
(bsr_chain[20], [21], [25] and [28]) to a TCK leaf 976 to 1,473 um away,
the nearest net of the same clock source with room. A pin now moves only
to a net whose driver is nearer than its own (19c75c3), and its own
driver is sized up a step if it is a smaller buffer. That run was
stopped in sign-off.

On the release run (rel13b) the four boundary cells found no nearer net
and stayed, their driver was already the largest buffer, and sign-off
read:

::

  FAIL  clocks       28 of 32 items passed, 2413 s
        fail slew/func/typ_1p20V_25C: 184.02 ps (at most 150), bsr_chain[28]_sg13g2_dfrbpq_1_Q/CLK; 4 of 9871 pins over

The four pins hang on a TCK leaf whose wire runs along the pad ring.
Release 1.2's TCK tree met 150 ps (142.1 ps worst). The next ECO needs a
buffer beside such pins, as the ECO gives a slow gate on a pad path. The
rows stand in signoff/pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func and jtag (slow corner)
     - +0.083 ns
     - +0.081 ns
   * - Setup, bist
     - -0.074 ns
     - +0.081 ns
   * - Setup, shift
     - +6.008 ns
     - +6.791 ns
   * - Hold (fast corner)
     - +0.095 ns
     - +0.098 ns
   * - Clock pin slew, typical
     - 142.1 ps
     - 184.02 ps (4 TCK pins over 150)
   * - core_clk skew, insertion (clock check)
     - 0.325 ns, 2.792 ns
     - 0.513 ns, 2.624 ns
   * - Logic cells, registers
     - 36,646, 9,600
     - 37,556, 9,867
   * - Cell area, utilization
     - 1,172,471 um2, 57.6%
     - 1,183,087 um2, 57.9%
   * - Power (BIST), IR drop
     - 136.4 mW, 0.49%
     - 130.4 mW, 0.48%
   * - Coverage, lines and branches
     - 99.1%, 99.0%
     - 99.2%, 98.9%
   * - Mutants
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Pair cycles, latency
     - 908, 1,086
     - 908, 1,086
   * - RTL simulation, twelve bench runs
     - 29.5 s
     - 34.1 s

Project checks on the final database: scan flush passes on four chains
of 2,439 to 2,440 flops; both MBIST runs pass; the four-state check
passes 33,602 checks; the scan, BSDL (37 of 37) and TopMetal2 checks
pass; capture at 40 ns has +6.781 ns of setup and +0.078 ns of hold.
The clock check passes 55 of 63 items and fails on the same four TCK
pins in every mode; the floorplan check fails on utilization alone.
The supply check met every target on its six runs: the peak is BIST at
the fast corner (164.64 mW, 124.73 mA), the worst drop 1.051% (VSS, BIST
at the slow corner, scaled 1.684 times) and the worst current density
31.9% of the LEF limit (Metal1 on VDD, workload at the fast corner).
