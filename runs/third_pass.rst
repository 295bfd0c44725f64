Third pass
==========

The third pass is the first layout of the current RTL: the lane's
two-entry step queue, the detector's split compare, the ring's write
registers and a synthesis that keeps equal registers apart. It was built
by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
47f5837 with an empty build folder, on 8 threads. The flow took 48
minutes from synthesis to the final database, the GDS 4 minutes, and the
sign-off command 71 minutes (8 jobs); the project's own checks followed.
The same run is the release run of version 1.0 (release_1_0).

.. image:: third_pass.png

What changed, and why
---------------------

Each change answers a report of the second pass or of the trial run
after it.

.. list-table::
   :header-rows: 1

   * - Report
     - Cause found
     - Change
   * - shift hold -1.327 ns, smp_data[3:0] into the capture
     - The shift SDC gave the scan inputs a bare 0 ns minimum delay.
     - The tester's shift waveform is written in the interface
       document (inputs 9 to 11 ns after the clk edge, outputs strobed
       at 16 ns), the scan ports are constrained from it, and a flow
       stage repairs hold with the shift SDC on the global route.
   * - 87 slew misses on the ring write path, 3.72 ns worst
     - One nor2_1 drove a bank's write enable 550 um across the field.
       The extracted load of the 250 longest nets was a median 1.26
       times the global-route estimate, so repair saw no miss.
     - One write register per pair of facing banks (RTL), wire load
       scaled by 1.25 with the extraction's via resistances, 20% slew
       and load margins, and electrical repair again after setup
       repair, which removes buffers.
   * - 16 clock pins over 150 ps at typical, 259 ps worst
     - The lockup latch sat halfway between two trees on a sample-tree
       leaf 240 um away, and gated groups of three registers read 0.19 ns at typical.
     - Lockups beside their launching flop, gate clones limited to
       20 fF of load, leaf drivers sized to 0.16 ns at the slow corner.
   * - rtl: 12 of 13 outputs, 2,796 registers not shown equal
     - Synthesis merged equal registers (the banks' BIST registers,
       the capture's outputs into the ring write registers), which the
       proof could not pair.
     - Equal registers are kept apart (220 more flops).
   * - setup -0.407 ns, s1_chip to s2_clean (trial global route)
     - About 30 levels of compare and select in one stage.
     - The pairwise minima and maxima are registered with s1_chip
       (RTL), with no cycle added.
   * - one trunk net without the double-width rule
     - Repair at global route split a clock net after the rule was set.
     - The rule is set on every net above the leaves, after the tree
       and again after global route.

Flow figures
------------

Slow-corner setup on core_clk and the other groups, fast-corner hold,
from each stage's own reports (``build/flow/reports``).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (um2, cells and macros)
   * - placement
     - +0.071
     - 0
     - +0.079
     - 1,754,042 (49%)
   * - clock tree
     - -0.039
     - -0.114
     - +0.080
     - 1,817,332 (51%)
   * - global route, func repaired
     - -0.200
     - -0.458
     - +0.068
     - 1,973,251 (55%)
   * - shift hold stage, func read again
     - -0.183
     - -1.333
     - +0.076 (shift: -0.382 before, +0.083 after)
     - 1,991,284 (56%)

Global routing had no overflow (0 / 0 / 0 on every layer). Detailed
routing ended with 0 violations and, after its antenna repair rounds, 0
antenna violations. The clock tree stage made 1,319 gate clones and delayed
1,124 register leaves towards the median gated arrival of 3.161 ns, and
3,913 nets took the trunk rule.

Sign-off
--------

The verdict line:

::

  SIGNOFF FAIL nkongsamba (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

rtl, clocks and record failed only because their pending rows had
nothing left under them, and those rows are gone. The lock check was not
applicable in the clean clone, which has no copy of the locked files
beside it; CI runs it. The misses that remain:

::

  output_setup/func/slow_1p08V_125C: -0.007223 ns (at least 0), spi_cs_n to spi_miso
  fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core/smp_clk_muxed/X 32 (at most 8)
  capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04)

.. list-table::
   :header-rows: 1

   * - Class
     - Second pass
     - Third pass
   * - setup, slow corner
     - met (+0.069 ns)
     - -0.007 ns, spi_cs_n to spi_miso alone (func, bist); jtag +0.047
   * - hold, every corner and mode
     - shift -1.327 ns (16 endpoints)
     - met, +0.070 ns worst (fast corner)
   * - electrical, slew
     - 87 pins, 3.72 ns worst
     - none (the 13 listed pad pins are not judged)
   * - electrical, capacitance
     - 22 pins
     - 2 pins, the tri-state pads at 10.25 pF
   * - electrical, fanout
     - none
     - 1 pin, the sample tree's root buffer at 32
   * - clocks, slew at typical
     - 16 pins, 259.1 ps worst
     - none, 106.7 ps worst
   * - rtl
     - 12 of 13 outputs, 2,796 registers not shown equal
     - pass; 7 of 29,867 compare points rest on random runs
   * - DRC and LVS
     - pass
     - pass (0 violations)
   * - IR drop, power (BIST window)
     - 0.40%, 108.9 mW (first pass)
     - 0.50% (6.0 mV), 133.4 mW
   * - coverage, mutants
     - 98.7%, 98.7%; 28 of 30, 18 of 20
     - 98.7%, 98.7%; 28 of 30, 18 of 20

The spi_miso miss is a pass-through from the spi_cs_n pad to the
spi_miso pad: 0.88 ns in the input pad, 2.50 ns of buffered wire to the
SPI's output enable and back, and 4.72 ns in the tri-state pad driving
10.25 pF, against the 8.333 ns bound that the func SDC sets on the
asynchronous pins. The fanout miss comes from the tree builder, which
made a single level for the 114 sinks of the sample tree; the flow
checks clock slew after the tree but not clock fanout. The capacitance
items are the board's 10 pF plus the tri-state pad's own 0.249 pF pin
capacitance, beyond the 10 pF end of every tri-state pad table of the
kit.

Power rose from 108.9 mW to 133.4 mW over the BIST window, 56.5 mW of
it in the clock network: the third pass has 1,319 gate clones against
996, 1,124 balance buffers, 220 more flops from synthesis and 172 write
register flops.

An ECO stage on the routed database (``make eco``, ``flow/eco.tcl``)
was tried on a copy of this run's ``5_route.odb`` with 6 threads. On the
extracted parasitics it split the sample tree's root into four groups,
repaired seven fanout nets and the setup misses (flow estimate +0.031 ns
after it), and added 93 hold buffers, but detailed routing of the 663
touched nets stopped with ``DRT-1010`` (non-orthogonal wires on nets at
the ring banks' pins). It is not part of the chain to the final
database.

Not run or not judged here: the ``lock`` check (run by CI), flat timing
of a hierarchy (the chip is flat), and the ECO's outcome at sign-off.
