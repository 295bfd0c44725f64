Release 1.4 trials: clock tree sizes and the estimator's level path
===================================================================

Two groups of short runs decided the layout inputs of release 1.4. Each
stopped at the stage that answered its question.

Clock tree leaves and branches
------------------------------

Release 1.3 filled 57.9% of the core against 52% with a band of 5 points,
and the missing-level repair of release 1.4 adds logic. On release 1.3's
final layout 1,774 ``sg13g2_buf_16`` took 80,469 um2, most of them the
tree builder's leaf buffers (1,176) and branch buffers (344), each
driving at most eight registers within 50 um. The tree builder's log
named its choice:

::

  [INFO CTS-0050] Root buffer is sg13g2_buf_16.
  [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

Three runs repeated only the tree stage on release 1.3's placement (run
rel14's ``3_place.odb``), with the leaf buffer, the branch buffer and
the dummy loads set in ``flow/cts.tcl``. Area is cells and macros at the
end of the stage, skew is the stage's setup skew estimate for core_clk
(uncertainty and CRPR included), and slack is the stage's worst setup
slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaves, branches, dummy loads
     - Area (um2)
     - sg13g2_buf_16
     - core_clk skew (ns)
     - Setup slack (ns)
   * - rel14 (release 1.3)
     - buf_16, buf_16, yes
     - 2,040,396
     - 1,767
     - 0.866
     - +0.013
   * - t2
     - buf_4, buf_16, yes
     - 2,000,989
     - 466
     - 0.780
     - +0.005
   * - t3
     - buf_4, buf_8, yes
     - 1,992,638
     - 91
     - 0.824
     - -0.012
   * - t4
     - buf_4, buf_8, no
     - 1,984,615
     - 65
     - 0.822
     - +0.002

The slew rounds after the tree sized up 14 of the leaves in t3 (9, 4
and 1 in three rounds). The flow takes t4's settings (6a3ce83).

The estimator's level path
--------------------------

The first layouts of the repaired estimator missed setup in the
estimator alone, on paths that unit synthesis had read with slack.

- r16, a clean clone of 2adbc6d, tree stage: -0.244 ns (TNS -3.135 ns) at
  ``final_dividend``, from the detector's ``watch_beam`` through the
  beam's deviation, its sum and the magnitude (placement: -0.079 ns on
  11 endpoints).
- r18, a clean clone of fd4b6c0 with the magnitude moved a cycle later:
  placement -1.005 ns (TNS -7.732 ns, 10 endpoints) at ``level_value``,
  through the last three bits of a restoring division by -balance, the
  margin's limit and the add. Repair left the path; at the tree stage it
  read -1.105 ns.

::

  u_core/u_estimator/level_value_sg13g2_dfrbpq_1_Q_3/D (sg13g2_sdfrbpq_1)    8.083    8.714   -1.005 (VIOLATED)

The division gave way to a shift by the power of two at or above
-balance (e660a7c), which keeps the step between half and all of the
missing level's offset from LA. The clean clone of e660a7c (r19) placed
with no failing endpoint (worst setup +0.014 ns) and 53.6% of the core
filled at placement (cells 1,029,467 um2), but global routing read the
watch path from the detector's register again:

::

  0* | ... | -1.091 | -75.3 | -268.3 | 618 | u_core/u_estimator/g_watch\[0\].own_deviation\[10\]_sg13g2_dfrbpq_1_Q/D
  final | ... | -0.331 | -3.3 | -3.0 | 19 | u_core/u_estimator/g_watch\[0\].own_deviation\[10\]_sg13g2_dfrbpq_1_Q/D
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The path ran from ``watch_beam`` in the detector through the select of
every beam's state, the distance to LA and the deviation's add. Repair
put 289 buffers and 303 larger cells on it, and the incremental route
after hold repair ended with congestion. The estimator now registers
watched samples on entry and compares them in one cycle before it
counts them in the next (f7a6d76), and each distance test takes both
signs side by side. A beam's next sample comes twelve cycles later, so
the second stage writes the state that the first read. The clean clone
of f7a6d76 (r20) then routed (the record of release 1.4).

Neither group ran sign-off.
