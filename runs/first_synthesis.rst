First synthesis and the number of lanes
=======================================

The first synthesis of the whole chip ran ``make -f flow/flow.mk synth``
(yosys with read_slang, units kept apart, ABC mapped for delay at the
slow corner) on the RTL of commit d3eb95a with LANES = 2. The
specification sets LANES between 1 and 3 to come nearest the planned
32,000 logic cells, counted without buffers and ties.

.. list-table:: Logic cells by unit (buffers and ties aside)
   :header-rows: 1

   * - Unit
     - LANES = 2
     - LANES = 1
   * - msd_lane (each)
     - 14,788
     - 14,845
   * - msd_detector
     - 6,060
     - 6,047
   * - msd_result
     - 2,231
     - 1,563
   * - msd_dispatch
     - 2,172
     - 2,108
   * - msd_reply_queue
     - 1,938
     - 1,937
   * - msd_estimator
     - 1,850
     - 1,867
   * - the other units
     - 4,231
     - 4,201
   * - chip
     - 47,845
     - 32,268

A lane came out at about 14,800 logic cells and 2,460 flip-flops, near
twice the plan's estimate. Most of it is the fetch window (16 words,
because a ring read takes four cycles from request to window register
and the lane takes up to 1.25 words a step), the sample selection
behind it, the 16 add-compare-select units and the 224 bits of the
traceback. With two lanes the chip is 50% over the planned size, with
one lane 0.8% over, so LANES is 1.

One lane resolves a pair in about 910 cycles (two passes of up to 448
steps, turnarounds and the traceback of the second pass), which meets
the requirement of 920/LANES cycles. The locked goal of 460 cycles a
pair assumes LANES = 2 and so misstates the requirement for one lane.
It stands in signoff/pending. The chip has 10 SRAMs instead of the 11
of a two-lane chip, and the floorplan is redone for one lane.
