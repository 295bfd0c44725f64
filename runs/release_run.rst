Release run
===========

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit 772f141 with an empty build folder, on 8 threads
(release run rel7). It is the first clean-checkout run of the flow with
the ECO stage in the chain. The flow rebuilt the closure run's routed
database exactly, and the ECO stage then gave the ECO trial's database:
5_route.odb, 5_3_eco.odb, 6_final.odb and the final netlist are
identical to the trial's, byte for byte. The layout picture is therefore
still runs/eco_trial.png (rendered again from this run's database, it
has the same pixels). The flow took 41 minutes to the routed chip, the
ECO stage 14, the GDS 3, the sign-off command 79 (8 jobs) and the
project's checks 69 (12:48 to 16:14 in all).

The verdict line, with the pending list of 772f141:

::

  SIGNOFF OPEN nkongsamba (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every item that is not a pass is a capacitance item, 12 of them (four
modes at three corners), and each reads the two tri-state pads alone:

::

  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04), u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

This is the pending row of signoff/pending: the board's 10 pF of the
specification plus the pad cell's own 0.249 pF, beyond the 10 pF end of
every tri-state pad table in the kit's I/O library. Ring bank 7's
rd_data[6], which the closure run had at 321.7 fF of 300 under the same
row, is buffered by the ECO stage and no longer over.

The record check wrote runs/signoff.csv, which now holds this run's
figures. Against the closure run's record, the changes are the ECO's:
cell area 1,114,807 um2 (was 1,112,824), 19,712 endpoints under
exceptions (was 19,708), hold +0.0896 ns (was +0.0949), power 133.38 mW
(was 133.29), setup +0.3236 ns (was +0.2282), 119,201 timed endpoints
(was 119,199) and 3,140,530 um of wire (was 3,134,970). The lock check
runs in CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Closure run
     - Release run
   * - setup, slow corner
     - +0.228 ns (func, bist), +0.319 (jtag), +5.821 (shift)
     - +0.324 ns (func, bist, jtag), +5.792 (shift)
   * - hold, fast corner
     - +0.095 ns
     - +0.090 ns
   * - electrical, capacitance
     - 2 pads; rd_data[6] at 321.7 fF at the slow corner
     - 2 pads (pending)
   * - DRC, LVS, antenna, routing
     - pass
     - pass (0 router violations)
   * - power, IR drop (BIST run, typical corner)
     - 133.3 mW, 0.49%
     - 133.4 mW, 0.49% (5.87 mV, VSS)
   * - clock slew at typical (sign-off)
     - 127.1 ps
     - 127.1 ps at 9,239 register clock pins
   * - cells, utilization
     - 1,112,824 um2, 56.0%
     - 1,114,807 um2, 56.0%

Every project check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-flush
     - four chains of 2,281 to 2,282 flops, 0 wrong bits
   * - netlist-mbist, netlist-xcheck
     - 2 of 2 runs; 33,602 checks, 0 failed
   * - clock-check
     - 49 of 49: core_clk insertion 2.730 ns and skew 0.390 ns, smp_clk
       1.718 and 0.083 ns, 130 ps worst at typical (20 to 80%), every
       trunk net (1,717) on the rule, 8,069 pin tapers of which two join
       pins (5.66 and 5.24 um, every point within 1.56 and 1.35 um of a pin)
   * - capture-check
     - 4 of 4: setup +5.746 ns (slow), hold +0.061 ns (fast)
   * - supply-check (typical corner, as in 772f141)
     - BIST 135.99 mW, workload 108.03 mW; drop 0.753% at most (VSS,
       workload scaled by 1.573), current density 38.6% of the LEF
       limit at most (Metal1, workload)
   * - tm2-check
     - no pair of wide TopMetal2 lines closer than 5 um (92 shapes)
   * - final-floorplan-check, final-scan-check
     - pass, utilization 56.0%
   * - bsdl-check
     - 37 of 37

The second taper that joins pins (5.24 um, on a TCK leaf net of the
boundary cells) is new against the closure run, because the ECO stage
routes every trunk net again. The ECO trial had it too, and the same
rule counts it.

Supply check at every corner
----------------------------

Sign-off takes its power at the typical corner, and so did the supply
check of 772f141. After the run, the supply check of 5062e62 was run by
itself on this run's database, with sign-off's SPEF of each corner and
the run's two gate-level VCDs (``make -j3 supply-check NUM_CORES=4``,
about 5 minutes). Its power lines:

::

  INFO power workload_slow: 87.29 mW total, 9.34 mW in the pads, 80.83 mA at 1.08 V, slow corner
  INFO power workload_typ: 108.03 mW total, 11.32 mW in the pads, 90.03 mA at 1.20 V, typ corner
  INFO power workload_fast: 132.01 mW total, 13.52 mW in the pads, 100.01 mA at 1.32 V, fast corner
  INFO power bist_slow: 102.94 mW total, 5.52 mW in the pads, 95.32 mA at 1.08 V, slow corner
  INFO power bist_typ: 135.99 mW total, 6.75 mW in the pads, 113.32 mA at 1.20 V, typ corner
  INFO power bist_fast: 168.79 mW total, 8.05 mW in the pads, 127.87 mA at 1.32 V, fast corner
  INFO peak: bist_fast draws 12.8% more current than bist_typ

The typical runs repeat the figures of the run's own supply check.
Every run is now scaled to 1.25 times the fast corner's BIST current,
and every target is met on the six runs:

::

  PASS ir_drop bist_slow x1.677, VCD bist.vcd VSS: 0.945% of 1.08 V at clkbuf_8_140_0_bsr_in\[15\]_regs (1005.3600, 1625.0100) (at most 2.0%)
  PASS current_density workload_fast x1.598, VCD workload.vcd VDD Metal1: 43.8% of the LEF limit, 0.193 mA in 0.44 um at (1187.41, 1553.58) (at most 60%)
  PASS supply: every target met on 6 runs

A run named for a corner that has no Liberty list fails (``make
supply-bist_nominal``: "FAIL supply: no corner in bist_nominal"), and
so does a judgement that names a run without results ("FAIL supply:
.../bist_hot/summary.tcl is missing").
