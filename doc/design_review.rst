Design review
=============

The plan was reviewed before design work by working concrete cases
through the requirements and the plan by hand. Cases R1 to R10 come from
that review, D1 to D5 from a second reading of the plan, and D6 and D7
from the design work. Every case below held for the plan as first
written, and the specification carries its fix unless the row says it
is open. The last column names the bench run (``+test=NAME``), model test or flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A short pass (B at 105 with chip starts coinciding, about 245
       steps) lets the next pair's first pass overwrite decision region
       0 while the first traceback is still reading it, so A fails CRC
       with no error shown.
     - serious
     - A busy flag per decision region, set when the pass ends and
       cleared when its traceback has read the region. Passes wait for
       it, and tracebacks run one after another.
     - workload (short pass then a pair at once), downlink
   * - R2
     - With B at 317, B's preamble edges and A's end each add a step,
       457 steps, and with capture-write bubbles a pass takes 469 cycles
       against 460.
     - serious
     - Steps start only at data chip starts (448 at most). Known-level
       edges split a window into scored sub-segments. A 16-word
       window with fetch-ahead hides capture writes.
     - test_model step bound over d = 1 to 1,200, workload
       (pair_cycles)
   * - R3
     - With B at 100 the bit starts of A and B coincide, so each state
       has four predecessors and needs 32 decision bits a step.
     - serious
     - Such a step becomes A's shift with a zero metric and then B's
       shift with the window's metric.
     - lane cases and workload pairs at multiples of 10
   * - R4
     - At exactly one sample per 3 cycles, smp_clk 50 ppm fast and
       core_clk 50 ppm slow fill the 8-entry FIFO in about 1.5 ms.
     - serious
     - Everything behind the FIFO takes a sample in any cycle, with
       per-beam state.
     - ppm
   * - R5
     - BIST entered in mid-traffic leaves the queue pointers showing
       records over March data, so garbage goes out with rpl_valid high
       and lanes resume on erased words.
     - serious
     - BIST holds the datapath in reset for the whole run and releases
       it as rst_n does. BIST is destructive.
     - mbist_jtag, mbist_spi
   * - R6
     - A 90 um channel with 40 um halos leaves 10 um for 128 read
       registers, and the field with a 120 um capture column leaves no
       room for the reply queue at the east edge.
     - serious
     - 10 um halos on pin edges, 120 um channels, the field 80 um in
       from the west edge (flush, it overflowed global route west of the
       core), capture at the channel mouths and in that channel.
     - trial floorplan and placement (runs/), floorplan check in CI
   * - R7
     - IR drop and current density checked on the workload's map miss
       BIST's 55 mW in the macros and its 2.3 times heavier load on the
       ring field.
     - serious
     - Sign-off's power run is the larger one. Project scripts repeat
       drop and current density on the other activity, scaled to 1.25
       times the larger total.
     - not run yet (needs the routed chip)
   * - R8
     - Final totals reach hundreds of thousands, so a true difference
       of 10,080 between passes wraps in 14 bits and the worse offset
       is reported.
     - moderate
     - A 20-bit running total of state 0 and a 20-bit final metric per
       pass.
     - test_model unbounded decoder equality, fullscale
   * - R9
     - rst_n at byte 7 drops rpl_valid as flow control does, so the
       framer joins old bytes to the next record, and an asynchronous
       reset can leave a runt rpl_clk pulse.
     - moderate
     - downlink_ready is checked only between records. The output
       enters reset just after rpl_clk falls.
     - reset, downlink
   * - R10
     - A cell count near 27,000 picks LANES = 1, which misses the
       460-cycle goal and gives 10 macros.
     - moderate
     - LANES = 2 underlies the floorplan, the macro count and the goal,
       which are redone if the count moves LANES. The first synthesis
       gave 47,845 logic cells with two lanes and 32,268 with one, so
       LANES is 1, with 10 macros and a goal of 920 cycles a pair. The
       locked 460 assumes two lanes and is listed as open.
     - first synthesis record (runs/), workload (pair_cycles)
   * - D1
     - B 1,120 samples after A, both at 220: A's last two bits are
       never shifted out, so a state with both replies' last two bits
       wrong is 8,800 above the true one, which reads as -7,584 in 14
       bits and wins the final compare.
     - serious
     - Path metrics of 15 bits, since the largest spread is 2 x 20 x
       255 = 10,200. The model also decodes with unbounded integers.
     - fullscale, test_model 14-bit variant fails and 15-bit passes
   * - D2
     - With downlink_ready low for 2 ms, a pair already given to a lane
       waits behind held tracebacks while the ring wraps every 49,152
       cycles, and is then decoded from newer samples under its own time
       stamp.
     - serious
     - The lane checks the pair's age before each pass and drops and
       counts it when its samples would be overwritten. The age rule
       replaces the plan's 16,000-cycle count, which ignored B's offset.
     - downlink_hold
   * - D3
     - BIST starts 300 samples into reply A, but the detector and
       estimator are not reset, so a single reply C right after release
       is taken as B inside the stale A.
     - serious
     - The detector and estimator are among the units that BIST holds
       in reset.
     - mbist_jtag, mbist_spi (single reply C after release)
   * - D4
     - Four beams supply at most four pairs in 14,412 cycles, which two
       lanes resolve in about 1,808, so the workload's average lane
       activity is an eighth of the stated peak.
     - serious
     - Power activity is taken from the window in which both lanes are
       busy, which the bench prints as busy_from_ns and busy_to_ns.
     - workload figures, sign-off power window
   * - D5
     - B 1,150 samples after A: A's last window would reach B's first
       data chip at 1,230, 35 samples, beyond the lane's three words, so
       the lane stalls.
     - serious
     - A window ends at the next data chip start or at A's end, the gap
       is not scored, and the fetch jumps to B's first data word.
     - lane cases and traffic pairs at d = 1,150 and 1,199
   * - D6
     - The plan flushes a partial word at the pair's end, which needs a
       second write path and a per-pair signal into the capture.
     - minor
     - No flush. A word completes at most three sample times later,
       which adds 26 cycles to the latency budget (1,128 of 1,600).
     - workload (latency_cycles)
   * - D7
     - With test_mode high and scan_en low (scan capture), every clock
       gate of the detector and dispatcher is held open by its test
       enable, so their gated registers load in every cycle and the
       chip decodes nothing. Found by the bench's test-mode phase.
     - moderate
     - Fixed. The gates' test enable is scan_en, so the gates are open
       only while the chains shift and capture sees the functional
       gating.
     - reset (test-mode clocking phase checks the clocking only)
