Second pass
===========

The second pass rebuilt the chip from the floorplan with the fixes that
the first pass's sign-off called for, on the same RTL (d835ec2's) and
synthesized netlist, with the flow and constraints of commit dd7f7e7.
It was built in a folder of its own and took 49 minutes from floorplan to
the final database on 8 threads. The sign-off command then ran on it
with the layout, logic and timing checks (``--only``, 6 jobs); the
bench, coverage, mutants, gatesim, power, ir and rtl checks were not run
again, because the RTL and the bench had not changed and the first
pass's figures stand for them.

Changes against the first pass
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (first pass)
   * - Port pins on the bond pads' Metal5, not TopMetal2
     - routing: 36 signal nets above Metal5
   * - scan_en released for repair_design after the gate clones
     - electrical: 15 ns slew at the clones' SCE pins
   * - Trunk rule on nets that feed only clock gates
     - clock-check: 148 trunk nets without the rule
   * - Three registers a gate, leaves at most 50 um across
     - clocks: 117 clock pins over 150 ps at the typical corner
   * - Hold margin 0.15 ns in repair
     - slack: -0.122 ns at the reply queue's A_DIN
   * - Port budgets at the pad's clock edge
     - sdc: budgets moved by the tree's latency
   * - TCK paths to the scan outputs bounded by a TCK period in shift
     - slack: -3.468 ns shift output setup from the TAP
   * - rpl_data hold one core cycle after the rpl_clk rise
     - slack: -1.226 ns output hold on a launch the reply logic never uses
   * - [[crossing]] entries for every crossing
     - crossings: no entries

Results
-------

Global route again ended with no overflow (14.75% of the resources
used), and detailed routing with no violation and no antenna violation
after three rounds. Against the first pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Flow WNS at global route (estimate)
     - -0.971 ns, TNS -124.3 ns
     - -0.814 ns, TNS -95.4 ns
   * - Sign-off setup, func, bist, jtag at the slow corner
     - -0.319 ns (14 endpoints)
     - met
   * - Sign-off hold, func
     - -0.122 ns (SRAM A_DIN), rpl_data -1.226 ns
     - met
   * - Sign-off shift
     - output setup -3.468 ns, hold -1.373 ns
     - output setup met, hold -1.327 ns (16 endpoints, scan inputs)
   * - sdc, exceptions, routing, crossings
     - failed
     - pass
   * - DRC (main, extra and density rules), LVS
     - 480 fill markers; LVS passed
     - both pass
   * - Clock pins over 150 ps at typical (sign-off)
     - 117, worst 281.8 ps
     - 16, worst 259.1 ps (scan_lockup_0_0/GATE_N)
   * - Slew over the Liberty limit at slow (sign-off)
     - 761 pins, worst 15.1 ns
     - 87 pins, worst 3.72 ns (ring write path buffers)
   * - core_clk insertion and skew at slow (clock-check)
     - 2.886 ns, 0.520 ns
     - 2.783 ns, 0.421 ns
   * - Trunk nets without the rule (clock-check)
     - 148
     - 1
   * - Cells and macros in the core
     - 52.4%
     - 54.2%

The share of the core grew by 1.8 points: 996 gate clones instead of 748
and the larger hold margin took 65,000 um2 more than the first pass. At
the frozen outline the chip is therefore over the 52% target, which the
next pass must win back (a hold margin set per path class rather than
one margin for all, and fewer clones where the slew allows).

The GDS of this pass was streamed while the density fill was being
reworked for the routed chip, from the working copy of ``flow/fill.py``
at that moment; the committed script (069dac0) was afterwards shown to
leave no fill marker on the first pass's routed DEF over the whole chip.
The sign-off command's last line was::

  SIGNOFF FAIL nkongsamba (not signed off): 18 passed; failed: slack, clocks, electrical; not run: bench, coverage, mutants, gatesim, rtl, frozen, power

Still failing in this run: hold in shift on the scan inputs (the flow
repairs func alone), slew on 87 pins of the ring write path and SRAM
data inputs, the output pads' 10.25 pF against their 10 pF tables, and
16 clock pins over 150 ps at the lockup latch between the trees and in
the sample FIFO.
