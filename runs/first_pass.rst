First full pass
===============

The first pass took the one-lane chip through scan stitching, the clock
tree, global and detailed routing, fill and the GDS, and then ran
``make signoff``: the sign-off command on every check, followed by the
project's own scripts. The layout comes from the RTL and flow of commit
4cdc5fa (the RTL is unchanged since d835ec2, which moved the clock gates'
test enable to scan_en). The picture beside this record
(``first_pass.png``, from ``make picture PICTURE_ODB=.../6_final.odb``)
shows the routed chip with the supply nets hidden. Flow figures are at
the slow corner with 5% OCV and 0.25 ns of setup uncertainty, from the
tool's own estimate at each stage. Sign-off figures are from extracted
parasitics.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (8 to 10 threads)
     - Result
   * - Synthesis
     - 30 s
     - 33,266 logic cells
   * - Floorplan, pads, grid
     - 10 s
     - 1,720,596 um2 (48.3%)
   * - Placement, scan, repair
     - 6 min
     - four chains of 2,163 flops, WNS -0.152 ns, hold +0.029 ns, 49.6%
   * - Clock tree, repair
     - 4 min
     - 748 gate clones, 773 balance buffers, 978 trunk nets on the
       double-width rule, WNS -0.252 ns, hold +0.032 ns, 52.0%
   * - Global route, repair, antennas
     - 11 min
     - no overflow, WNS -0.971 ns, TNS -124.3 ns, hold +0.036 ns, 52.4%
   * - Detailed route, antenna rounds
     - 18 min
     - 0 violations after three rounds, 0 antenna violations
   * - GDS, seal ring, fill
     - 2.5 min
     - 265 MB

Global route
------------

The first global route ran for 40 minutes without an end and was
stopped. A short run of five congestion iterations showed why::

  Metal3          632329        175669           27.78%             4 /  0 / 1842
  Total          2857642        417508           14.61%             7 /  7 / 2148
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_bsr_in\[15\]

Of 1,277 overflowed cells, all but about 50 lay west of x = 400 um, in
the pad ring and the 40 um strip between it and the core. The ring field
stood flush with the west core edge, so the wires of the sample pads
beside it, and the detours round the field, had nowhere else to go.
The field now stands 80 um in from the edge, and that channel holds the
sample registers and those wires. The next global route ended with no
overflow on any layer and kept every trunk net's double-width rule::

  Metal2          333347        109224           32.77%             0 /  0 /  0
  Metal3          631137        164374           26.04%             0 /  0 /  0
  Total          2849765        408195           14.32%             0 /  0 /  0

The same run showed one tie net of 1,041 terminals (``u_macro_A_BM``):
synthesis leaves one tie cell a module, which tied the byte masks of
every SRAM across the chip. Placement now gives each load a tie cell of
its own.

Clock tree
----------

The tree builder's first trees missed both limits by far. It put the
clock gates and the SRAMs on a tree of their own, which it did not
balance against the registers, and under each gate it built a subtree of
its own. Registers arrived from 0.98 to 4.12 ns, and the SRAMs 1.3 ns
ahead of the registers. Three changes brought core_clk to 2.41 to 3.05 ns
at placement parasitics:

- Each gate is cloned until it drives at most four registers, split by
  place, so that gated registers sit one gate below a leaf.
- Every gate and SRAM clock pin hands its place on the clock net to a
  stand-in register at the pin. The builder clusters the stand-ins with
  the registers, and the gates and SRAMs then take their stand-ins'
  leaves.
- Free registers that are more than 0.12 ns early against the median
  gated register get a buffer of their own (773 of them).

Timing at global route
----------------------

Repair at global route took setup from -3.657 ns to -0.971 ns with 331
endpoints left. Every one of the worst paths ends in the lane's schedule
(``u_schedule.a_index``, ``b_index``) and starts at the fetch's window
base::

  u_fetch.base[1] ... slot_valid ... too_old ... step_valid ... second_half ... b_index[7]/D
  -0.971   slack (VIOLATED)

The path runs through the fetch's window compare, the issue decision
and the schedule's next state in one cycle. It is logic depth, not wire,
and it needs a register between the issue and the schedule. That RTL
change is not in this pass.

Sign-off
--------

``make signoff`` ran the sign-off command (72 minutes on 8 jobs) and then
the project's checks. The command's last line was::

  SIGNOFF FAIL nkongsamba (not signed off): 19 passed; failed: rtl, crossings, routing, drc, slack, clocks, electrical, sdc, exceptions, record; open: goals

Passed: lock, design, size, structure, equiv, antenna, placement, lvs,
grid, parasitics, corners, coverage (98.7% of lines, 98.7% of
branches), bench, macros, constrained, power (108.9 mW on the BIST run
at the typical corner), ir (0.40% against 1.6%), gatesim (24 of 24) and
mutants (28 of 30, 18 of 20). The failures, by class:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause, and what follows
   * - slack
     - setup -0.319 ns in func, bist and jtag at the slow corner (14
       endpoints, -2.1 ns in all); hold -0.122 ns at the reply queue's
       A_DIN (2 endpoints); rpl_data output hold -1.226 ns (9 of 10);
       shift output setup -3.468 ns to rpl_data[1] and hold -1.373 ns
       from the scan inputs (19 endpoints)
     - The setup miss is the lane's issue-to-schedule loop above. The
       SRAM hold missed the flow's 0.03 ns margin after extraction; the
       margin is now 0.15 ns. The output hold counts a launch on the core
       edge where rpl_clk rises, which the reply logic never uses; its
       constraint is still to be stated so that the timer sees that.
       The shift output path starts at the TAP's EXTEST select, which is
       static in shift; the shift SDC now bounds it by a TCK period. The
       scan inputs have no hold repair, because the flow repairs func
       alone.
   * - sdc
     - port budgets in every mode, e.g. jtag_tdi [1.672, 41.67] ns
       against the pin edge where [0, 40] is asked
     - The SDCs counted port delays from the registers' mean clock
       arrival, which moved each budget by the tree's latency. With pads
       the budgets count from the pin's edge, and the SDCs now do so.
   * - electrical
     - 761 pins over their slew limit at the slow corner, the worst 15 ns
       at clock gate clones' SCE; 23 output pad pins at 10.25 pF against
       the 10 pF end of their tables
     - The gate clones put 748 loads on scan_en, which case analysis
       holds, so repair left the net unbuffered. The tree and route
       stages now release it for repair_design. The pads carry the board's
       10 pF plus the bond pad and their own wire.
   * - clocks
     - clock pin slew 281.8 ps at the typical corner (117 pins over 150
       ps), behind clock gates in the detector
     - A gate (sg13g2_slgcp_1) drives four registers; gates now drive
       three, and leaves are at most 50 um across.
   * - routing
     - 36 signal nets above Metal5, the port pins on the bond pads'
       TopMetal2
     - The port pins now lie on the bond pads' Metal5.
   * - crossings
     - 287, 242 and 251 crossings with no entry in func, bist and jtag
     - The configuration had no [[crossing]] entries. They are written
       now, and a run of the crossings check alone passes on this
       database.
   * - drc
     - 480 markers: M1Fil.b to M5Fil.b (fill closer than 0.42 um to
       fill) and M2.j, M2Fil.h (Metal2 at 35% and 25% per 800 um
       window not reached)
     - The fill was drawn for a placed design without signal wires.
   * - rtl
     - 12 of 13 outputs and 2,796 of 8,855 registers not shown equal to
       the RTL; 244 RTL registers have no partner
     - Not yet understood. The bench passes on both netlists (gatesim
       24 of 24) and the netlist equals the synthesized one (equiv), so
       the likely cause is the matching: synthesis renames registers
       after their cells and merges some.
   * - exceptions
     - two new shift exceptions without a reason and without paths
     - They were added while the run was going, and the run's timing
       sessions had read the SDC before them.
   * - record
     - runs/signoff.csv has no row
     - The next full run writes it with ``--record``.

The project's checks on the same database: scan flush on all four chains
(2,227 bits each, 0 wrong), MBIST by JTAG and SPI on the final netlist,
the four-state check (33,602 checks, none unknown), supply check on the
BIST and workload activity with extracted parasitics (drop 0.54% at 1.25
times peak, worst current density 35.3% of the DC limit), TopMetal2
spacing, and the floorplan and scan checks on the final DEF, all pass.
The clock check passes insertion (core_clk 2.886 ns) and skew (0.520 ns)
at the slow corner and fails the clock pin slew at typical and the trunk
rule on the 148 nets that feed only clock gates, which the tree stage
did not count as trunk.

Not checked
-----------

The full DRC deck's extra rules ran (the chip is over 10,000 cells, so a
release leaves them out). Antenna ratios were judged by the router's
check_antennas, not by the kit's stricter deck.
