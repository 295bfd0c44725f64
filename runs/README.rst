Runs
====

Each run that decided something has a record beside this file. Timing is
at the slow corner (slow_1p08V_125C) on core_clk, with 5% OCV and 0.25 ns of
setup uncertainty, on ideal clocks up to placement and on the built tree
after it, and hold is the worst hold slack at the fast corner. Area is
standard cells and macros as the placer reports them. Stage figures are the
flow's own estimates; sign-off figures are from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area
   * - first_synthesis
     - d3eb95a, LANES = 2 and 1
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 47,845 and 32,268 logic cells
   * - trial_place, stand-in lanes
     - LANES = 2 with stand-in lanes, before 6c4d7f1
     - global placement, stopped by ``RSZ-2008``
     - none
     - none
     - none
     - not routed
     - not run
     - none
   * - trial_place, first run
     - 6c4d7f1, LANES = 1, one-lane floorplan
     - global placement, stopped by an assertion in ``RequiredCmp``
     - none
     - none
     - none
     - not routed
     - not run
     - 1,705,596 um2 at floorplan (48%)
   * - trial_place, rpl_clk split
     - as above, rpl_clk loads buffered apart
     - setup repair, stopped by hand after 6 min
     - -14.668 (boundary cell of ``clk``)
     - none
     - none
     - not routed
     - not run
     - none
   * - trial_place, one setup repair
     - as above, placement-only exceptions, pad core nets repairable
     - legal placement
     - -0.543
     - -13.225
     - +0.023
     - not routed
     - not run
     - 1,739,375 um2 (49%)
   * - trial_place, second setup repair
     - as above
     - legal placement
     - -0.659
     - -4.519
     - +0.023
     - not routed
     - not run
     - 1,740,862 um2 (49%)
   * - trial_place, final
     - as above, rebuffer chains removed
     - legal placement
     - -0.276
     - -2.118
     - +0.023
     - not routed
     - not run
     - 1,739,803 um2 (48.8%)
   * - trial_place, global route
     - final placement
     - global route
     - -1.024
     - not read
     - +0.034
     - 0 after 24 extra iterations
     - not run
     - as above
   * - trial_place, current RTL
     - 97136e7, same flow
     - legal placement
     - -0.766
     - -8.314
     - +0.030
     - not routed
     - not run
     - 1,741,599 um2 (48.9%)
   * - trial_place, current RTL, global route
     - 97136e7, same placement
     - global route
     - -1.411
     - not read
     - +0.006
     - 0 after 21 extra iterations
     - not run
     - as above
   * - trial_place, full pad view and test mode clocks
     - f03df77, flow as in that record
     - legal placement, ``ci-place`` passes
     - +0.200
     - 0.000
     - +0.030
     - not routed
     - not run
     - 1,746,961 um2 (49.0%)
   * - trial_place, same, global route
     - same placement
     - global route
     - -3.212
     - -97.605
     - -0.050
     - 0 after 21 extra iterations
     - not run
     - as above
   * - trial_place, slew margin of 60% in repair (not kept)
     - f03df77, same floorplan
     - global route
     - +0.200 placed, -2.314 routed
     - 0.000 placed, -104.657 routed
     - +0.030 placed, +0.027 routed
     - not read
     - not run
     - 1,763,804 um2 (49%)
   * - trial_place, scan_en buffered (final)
     - f03df77, flow as in that record
     - legal placement, ``ci-place`` passes
     - +0.200
     - 0.000
     - +0.030
     - not routed
     - not run
     - 1,758,072 um2 (49.3%)
   * - trial_place, final, global route
     - same placement
     - global route
     - -4.260
     - -101.733
     - -0.022
     - 0 after 24 extra iterations
     - not run
     - as above
   * - first_pass, field flush west
     - 4cdc5fa flow with the field flush with the west core edge
     - global route, stopped after 40 min
     - not read
     - not read
     - not read
     - 2,148 after five iterations, west of the core
     - not run
     - 1,855,086 um2 after the tree (52.0%)
   * - first_pass, placement
     - 4cdc5fa
     - legal placement, scan stitched
     - -0.152
     - -0.329
     - +0.029
     - not routed
     - not run
     - 1,767,300 um2 (49.6%)
   * - first_pass, clock tree
     - 4cdc5fa
     - clock tree and repair
     - -0.252
     - -1.539
     - +0.032
     - not routed
     - not run
     - 1,855,086 um2 (52.0%)
   * - first_pass, global route
     - 4cdc5fa
     - global route and repair
     - -0.971
     - -124.262
     - +0.036
     - 0
     - not run
     - 1,867,205 um2 (52.4%)
   * - first_pass, detailed route
     - 4cdc5fa
     - routed, GDS
     - see the sign-off row
     - see the sign-off row
     - see the sign-off row
     - 0
     - 0 router violations, 0 antenna violations
     - 1,867,248 um2 (52.4%)
   * - first_pass, sign-off
     - 4cdc5fa layout, c7f2a51 configuration (``make signoff``)
     - GDS, sign-off
     - -0.319 (func, bist, jtag); shift -3.468
     - -2.117 (func)
     - -0.122 (func); rpl_data -1.226; shift -1.373
     - 0
     - 480 (density fill)
     - 1,867,248 um2 (52.4%)
   * - second_pass, global route
     - dd7f7e7
     - global route and repair
     - -0.814
     - -95.411
     - +0.131
     - 0
     - not run
     - 1,932,793 um2 (54.2%)
   * - second_pass, sign-off
     - dd7f7e7 layout, layout and timing checks only
     - GDS, sign-off without the function checks
     - met in every mode
     - 0
     - shift -1.327 (scan inputs); others met
     - 0
     - 0 (DRC and LVS pass)
     - 1,932,891 um2 (54.2%)
   * - third_pass, global route
     - 47f5837
     - global route, func repair, shift hold repair
     - -0.183
     - -1.333
     - +0.076 (shift +0.083)
     - 0
     - not run
     - 1,991,284 um2 (56%)
   * - third_pass, sign-off (release_1_0)
     - 47f5837, clean clone, ``make signoff``
     - GDS, sign-off, project checks
     - -0.007 (spi_cs_n to spi_miso); jtag +0.047
     - -0.007
     - +0.070
     - 0
     - 0 (DRC and LVS pass)
     - cells 1,111,200 um2 (signoff cell_area_um2)
   * - fourth_pass trial, global route
     - a7751f7's flow without the pad-path margin, development build
     - global route, shift hold repair; stopped in detailed routing
     - -0.208 (spi_miso +0.006, from the TCK instruction register)
     - -1.799
     - +0.074
     - 0
     - not run
     - 1,992,489 um2 (56%)
   * - fourth_pass, global route
     - 3386356, clean clone (same figures in a development build)
     - global route, func repair, shift hold repair
     - -0.274 (spi_miso +0.424)
     - -2.980
     - -0.065 at an SRAM pin, estimate (shift +0.080)
     - 0
     - not run
     - 1,993,255 um2 (56%)
   * - fourth_pass, sign-off
     - 3386356, clean clone, ``make signoff``
     - GDS, sign-off, project checks
     - +0.228 (func, bist); jtag +0.319
     - 0
     - +0.095
     - 0
     - 1 (MFil.h, Metal3 24.963% in one window); LVS pass
     - cells 1,112,824 um2 (signoff cell_area_um2)
   * - fourth_pass refill
     - the same routed database, a011663's fill
     - GDS again, sign-off DRC, LVS and antenna
     - not timed again
     - not timed again
     - not timed again
     - 0
     - 0 (DRC, LVS and antenna pass)
     - unchanged
   * - closure_run, sign-off
     - 7fb17c4, clean clone, ``make signoff`` (the fourth pass's layout,
       rebuilt identically)
     - GDS, sign-off, project checks
     - +0.228 (func, bist); jtag +0.319
     - 0
     - +0.095
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,112,824 um2 (signoff cell_area_um2)
   * - eco_trial
     - the current flow with the ECO stage, on closure_run's routed
       database, development build
     - ECO, GDS, sign-off, project checks
     - +0.324 (func, bist, jtag)
     - 0
     - +0.090
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,114,807 um2 (signoff cell_area_um2)
   * - release_run
     - 772f141, clean clone, ``make signoff SIGNOFF_FLAGS=--record``
       (eco_trial's database, rebuilt identically)
     - GDS, sign-off, project checks
     - +0.324 (func, bist, jtag)
     - 0
     - +0.090
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,114,807 um2 (signoff cell_area_um2)
   * - trial_1_1
     - the flow of 349816e (board load by class, TCK and shift clock
       balance, hold delay at the ECO), development build from the
       floorplan
     - ECO, sign-off slack, electrical, clocks and sdc, clock-check
     - -0.384 at global route (lane fetch pointers), +0.183 before the
       ECO on the flow's extraction, +0.102 in sign-off
     - -2.361 at global route
     - +0.097 (sign-off)
     - 0
     - not run
     - not measured. Sign-off clocks failed on one pin (ring bank 4's
       wr_addr[1] at 218.65 ps at typical); clock-check tck skew 0.410
       ns, shift clk 0.454 ns
   * - release_1_1
     - c019916, clean clone, ``make signoff SIGNOFF_FLAGS=--record``,
       then ``signoff run --release`` on the same build
     - GDS, sign-off, project checks
     - +0.101 (func, bist, jtag), +5.570 (shift)
     - 0
     - +0.097
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,114,678 um2 (signoff cell_area_um2)
   * - release_1_2 route (rel12)
     - 63f5814, clean clone, ``make signoff SIGNOFF_FLAGS=--record``,
       stopped in the ECO stage
     - detailed route, ECO's extraction
     - -0.424 at global route before repair, -0.260 after (lane fetch
       pointers); -0.427 on spi_miso on the ECO's extraction
     - -8.600 at global route
     - +0.076 (global route)
     - 0
     - 0 (detailed route)
     - 1,868,353 um2 at placement (52.4%)
   * - release_1_2 first ECO (rel12b)
     - d58d629 on rel12's route
     - GDS, part of sign-off
     - spi_miso +1.162 on the flow's extraction
     - not measured
     - not measured
     - 0
     - not run
     - 57.6%; sign-off equiv failed on four history registers that the
       clock pin move took off their clock gate, rtl failed with them
   * - release_1_2
     - 5f68a31 on rel12's route, clean clone, ``make signoff
       SIGNOFF_FLAGS=--record``
     - GDS, sign-off, project checks
     - -0.074 (bist, TCK to rpl_data[7]), +0.083 (func, jtag), +6.008
       (shift)
     - -0.074 (bist)
     - +0.095
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,172,471 um2 (signoff cell_area_um2), 57.6%
   * - release_1_2 trial of the TCK bound (rel12d)
     - 5bf66a4's ECO on rel12's route, sign-off not finished at the
       record
     - GDS, part of sign-off
     - sign-off slack 81 of 81 items passed
     - 0
     - not recorded
     - 0
     - not finished
     - not recorded
   * - clock tree, stock first cut (t1)
     - 048e377, clean clone, ``make flow``, stopped in detailed routing
     - shift stage
     - -0.341 at global route; -4.112 after the shift stage (lane, clock
       trunks round the ring field)
     - -6.604 at global route; -1,337.9 after the shift stage
     - -0.934 in shift before repair
     - 0
     - not routed
     - 1,892,722 um2 at placement (53%)
   * - clock tree halves (e1)
     - t1's placement, the halves in flow/cts.tcl
     - shift stage
     - -0.102 at global route, -0.107 after the shift stage
     - -1.329 at global route, -1.691 after the shift stage
     - -0.003 in shift before repair, +0.080 after
     - 0
     - not routed
     - as t1
   * - release_1_3 route (rel13)
     - 711e80d, clean clone, ``make signoff SIGNOFF_FLAGS=--record``,
       stopped in sign-off
     - GDS, part of sign-off
     - -0.102 at global route after repair, -0.107 after the shift stage;
       sign-off slack 81 of 81 timing items
     - -1.329 at global route
     - +0.077 (global route)
     - 0
     - 0 (detailed route)
     - sign-off failed electrical (test_mode pad slew 1.426 ns) and clocks
       (630.58 ps at four boundary cells moved by the ECO)
   * - release_1_3
     - 19c75c3 on rel13's route, clean clone, ``make signoff
       SIGNOFF_FLAGS=--record``
     - GDS, sign-off, project checks
     - +0.081 (func, bist, jtag), +6.791 (shift)
     - 0
     - +0.098
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,183,087 um2 (signoff cell_area_um2), 57.9%; clocks failed
       at four TCK pins (184.02 ps)
   * - release_1_3_eco2 (rel14)
     - e30688f on rel13's route, clean clone, ``make signoff
       SIGNOFF_FLAGS=--record``
     - GDS, sign-off, project checks
     - +0.082 (func, bist, jtag), +6.751 (shift)
     - 0
     - +0.098
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,183,143 um2 (signoff cell_area_um2), 57.9%; SIGNOFF PASS,
       clock pin slew 105.64 ps
   * - tree_t2
     - rel14's placement (release 1.3), clock tree leaves sg13g2_buf_4
     - clock tree
     - +0.005
     - 0
     - +0.080
     - not routed
     - not run
     - 2,000,989 um2 at the tree (2,040,396 for rel14)
   * - tree_t3
     - as tree_t2, branches sg13g2_buf_8
     - clock tree
     - -0.012
     - -0.023
     - +0.080
     - not routed
     - not run
     - 1,992,638 um2 at the tree
   * - tree_t4
     - as tree_t3, no dummy loads (taken in 6a3ce83)
     - clock tree
     - +0.002
     - 0
     - +0.080
     - not routed
     - not run
     - 1,984,615 um2 at the tree
   * - r16
     - 2adbc6d, clean clone, ``make flow``, stopped
     - clock tree
     - -0.079 at placement, -0.244 at the tree (estimator final_dividend)
     - -3.135
     - +0.080
     - not routed
     - not run
     - 2,023,227 um2 at the tree
   * - r18
     - fd4b6c0, clean clone, ``make flow``, stopped
     - clock tree
     - -1.005 at placement, -1.105 at the tree (estimator level_value)
     - -8.590
     - +0.055
     - not routed
     - not run
     - cells 1,035,765 um2 at placement (53.8%)
   * - r19
     - e660a7c, clean clone, ``make flow``
     - global route, stopped by ``GRT-0116`` in the incremental route
     - -1.091 before repair, -0.331 after (estimator own_deviation)
     - -3.3
     - not reached
     - congestion after repair
     - not run
     - cells 1,029,467 um2 at placement (53.6%)
   * - r20
     - f7a6d76, clean clone, ``make flow``
     - final database
     - -0.394 at global route after repair, -0.383 after the shift stage
     - -2.946 after the shift stage
     - -0.020 after the shift stage, +0.080 after the ECO
     - 0
     - 0 (detailed route)
     - cells 1,151,411 um2 on the final DEF, 57.0%
   * - release_1_4 (rel15)
     - 9dc7747 on r20's final database, clean clone, ``make signoff
       SIGNOFF_FLAGS=--record``
     - GDS, sign-off, project checks
     - +0.640 (func, bist, jtag), +7.026 (shift)
     - 0
     - +0.096
     - 0
     - 0 (DRC, LVS and antenna pass)
     - cells 1,151,411 um2 (signoff cell_area_um2), 57.0%; SIGNOFF PASS;
       floorplan check (utilization) and clock check (7 pins at 152 ps)
       failed
   * - r22
     - 052a8cf's ECO on r20's routed database
     - final database; its sign-off (rel16) stopped
     - setup -1.027 at the reset request synchronizer and recovery -2.254
       in sign-off, from the ECO's area recovery
     - not recorded
     - not recorded
     - 0
     - 0 (detailed route)
     - cells 1,141,268 um2, 56.8%; no record kept beyond the commit
       message of b0569b0
   * - r23
     - b0569b0's ECO on r20's routed database
     - final database; lost with its machine before sign-off
     - not signed off
     - not recorded
     - +0.080 after the ECO
     - 0
     - 0 (detailed route)
     - not measured
   * - r24
     - b0569b0, clean clone, ``make flow``
     - detailed route, stopped for r25
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not measured
   * - r25
     - 02a0657, clean clone, ``make flow``, then ``make signoff``
     - final database; sign-off stopped after its rtl check
     - -0.481 at global route after repair (lane fetch pointers); every
       sign-off check through rtl passed (slack 81 of 81)
     - -3.212 at global route
     - +0.080 after the ECO
     - 0
     - 0 (DRC not reached; antenna and LVS pass)
     - cells 1,147,975 um2 on the final DEF, 56.9%
   * - r26
     - f43363e, clean clone, ``make flow``, then the antenna stage of
       1d2c60a
     - final database
     - -0.293 at global route after repair; ECO setup repair left only the
       reply pads' misses of the one-session view (-9.596 at rpl_data[5])
     - -0.716 at global route
     - +0.080 after the ECO
     - 0
     - 0 (detailed route, ECO and antenna stage)
     - cells 1,143,649 um2 on the final DEF, 56.8%
   * - rel17
     - cb12aff on r26's ECO database, clean clone, ``make signoff``
     - stopped in the GDS stage
     - not reached
     - not reached
     - not reached
     - 0
     - the ECO left 1 antenna violation (clkbuf_4_4_0's input, Metal2)
     - as r26 before the antenna stage
   * - release_1_5 (rel18)
     - 1d2c60a on r26's final database, clean clone, ``make signoff
       SIGNOFF_FLAGS=--record``
     - sign-off, unfinished when recorded
     - +0.676 (func, bist, jtag), +7.005 (shift)
     - 0
     - +0.085
     - 0
     - antenna passes; electrical fails (2 pins over slew); DRC and LVS
       not reached when recorded
     - cells 1,143,649 um2, 56.8%; clock check 59 of 59
   * - r27
     - clean clone of 2454913, ``make flow``, moved along main to
       77608a0 as the global route, shift and slew stages were mended
     - final database
     - -0.286 at global route after repair; ECO setup repair left only the
       reply pads' misses of the one-session view (-9.808 at rpl_data[5])
     - -5.151 at global route
     - -0.036 at global route, +0.080 after the ECO
     - 0 after a full global route (the incremental routes after hold
       repair stopped with GRT-0116 in the global route and shift stages)
     - 0 (detailed route, ECO, antenna and slew stages)
     - cells 1,166,830 um2 on the final DEF, 57.5%
   * - release_1_6 (rel19)
     - 77608a0 on r27's flow build, clean clone, ``make signoff
       SIGNOFF_FLAGS=--record``
     - sign-off and project checks, ended
     - +0.119 (func, bist, jtag), +6.603 (shift)
     - 0
     - +0.043
     - 0
     - SIGNOFF PASS (28 checks); project checks fail on the floorplan
       (57.5%) and TCK skew (0.623 ns)
     - cells 1,166,830 um2, 57.5%; clock check 55 of 63
