Nkongsamba-MSD specification
============================

Nkongsamba-MSD is a four-beam Mode S collision decoder. It sits behind
the digitizer of a space ADS-B payload and recovers pairs of
overlapping 1090ES replies. It is one flat IHP SG13G2 chip, the padded
top ``nkongsamba`` with the core ``msd_core`` below it. The core clock
is 120 MHz (8.333 ns). The design has about 32,000 logic cells and 10
SRAMs, and the trellis lane is its largest part.

What the chip shows at its pads and registers is in the interface
page. This page says how the chip works inside, with every rule that
the reference model (``model/msd_model.py``) repeats bit for bit.

Signal facts
------------

A reply is 120 us long: an 8 us preamble and then 112 bits of
pulse-position data at 1 Mbit/s. At 10 Msps per beam a chip is 5
samples, a bit is 10 samples, the preamble is 80 samples and a reply is
1,200 samples. We count samples from a reply's first preamble sample.
The preamble has pulses on samples 0-4, 10-14, 35-39 and 45-49. Data bit
k (0 to 111) covers samples 80 + 10k to 89 + 10k. Its first chip (the
first five samples) carries the pulse when the bit is 1, and its second
chip when the bit is 0.

A pair is two replies in one beam where the later reply, B, starts
inside the earlier one, A. B's offset d is B's start minus A's start, 1
to 1,199 samples. Where both pulses are on, the sample is the magnitude
of two carriers with an unknown phase between them, so that level is
measured rather than computed.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Capture
     - ``msd_capture``
     - smp_clk, core_clk
     - Registers the sample bus at the west pads, crosses it through an
       8-entry Gray-pointer FIFO, counts sample times, packs four samples
       of one beam into a word and writes the ring
   * - Sample ring
     - ``msd_ring``
     - core_clk
     - Eight ``msd_sram_sp512x32`` banks, write priority, one read
       register per bank
   * - Detector
     - ``msd_detector``
     - core_clk
     - One preamble datapath shared by the four beams, with per-beam
       state, that takes a sample in any cycle, finds A and then B
       inside A
   * - Estimator
     - ``msd_estimator``
     - core_clk
     - Levels of A, B and both on, and B's offset in half samples
   * - Dispatcher
     - ``msd_dispatch``
     - core_clk
     - Eight-entry pair table, lane assignment, age drop
   * - Trellis lane
     - ``msd_lane`` (LANES copies)
     - core_clk
     - Step schedule, segment sums, branch metrics, 16-state
       add-compare-select, decision memory, traceback, CRC-24 syndromes
   * - Result
     - ``msd_result``
     - core_clk
     - Holds each lane's first pass, picks the better pass, builds the
       two records and writes the queue
   * - Reply queue
     - ``msd_reply_queue``
     - core_clk
     - One ``msd_sram_sp256x64``, 85 record slots of three words
   * - Reply output
     - ``msd_reply_out``
     - core_clk
     - rpl_clk, one byte per rpl_clk cycle, downlink_ready between
       records
   * - Time base
     - ``msd_pps``
     - core_clk
     - PPS synchronizer, second count, tick count
   * - Host port
     - ``msd_spi``, ``msd_regs``
     - core_clk
     - SPI slave and register file with counters
   * - Memory BIST
     - ``msd_mbist``
     - core_clk
     - March C- on the 9 + LANES macros through their BIST ports
   * - Test access
     - ``msd_tap``, ``msd_bsr_cell``
     - tck
     - TAP, IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST, MBIST, boundary
       register
   * - Wrappers
     - ``msd_sync``, ``msd_reset_sync``, ``msd_clock_gate``,
       ``msd_sram_sp512x32``, ``msd_sram_dp512x32``,
       ``msd_sram_sp256x64``
     -
     - Every synchronizer, clock gate and macro sits behind one of
       these

The number of lanes is ``LANES`` in ``msd_pkg`` (1 to 3), set by the
first synthesis to the count nearest 32,000 logic cells. A lane came out
at about 14,800 logic cells, so LANES is 1 (32,268 logic cells against
47,845 with two lanes). The macro count is 9 + LANES, 10 here. The
floorplan and the throughput figure below are laid out for one lane,
and every unit is written for any LANES from 1 to 3.

The sample flow is from west to east. Samples enter at the west pads,
cross into core_clk in the capture and go both to the detector and, four
at a time, into the ring. The detector hands each pair to the estimator,
which hands it with its levels to the dispatcher. A lane decodes the
pair from the ring in two passes and gives both passes' bits to the
result stage, which writes two records into the reply queue. The reply
output sends them from the east pads.

Sample times and the ring
~~~~~~~~~~~~~~~~~~~~~~~~~

The capture numbers sample times with a 16-bit count ``n`` that adds one
after each beam 3 sample. All four beams share it. Beam b's sample at
time n is byte n[1:0] of word n[11:2] of that beam, and that word lies
in bank 2b + n[2] at address n[11:3]. Bits 7:0 of a word hold the
earliest sample. A beam has 1,024 words, so the ring keeps 4,096 sample
times (409.6 us) of each beam. Any five consecutive samples lie in one
even and one odd word of the same beam, so a lane can read the two
words it needs in one cycle from the beam's two banks.

The capture sends a word to the ring in the cycle after its fourth
sample is popped. The ring holds it for one cycle in a write register
and writes its bank in the next cycle. There are four write registers,
one for each column of a bank channel, and each serves only the two
banks that face each other across that channel (banks 4c + k and
4c + k + 2 for column k of channel c). Their data and address pins line
up, so the register sits between them and its nets stay in the channel.

``ring_time`` is the sample time after the last word sent for beam 3.
Every sample of every beam before ``ring_time`` can be read from the
ring (beams 0 to 2 complete their words before beam 3 in each group of
four sample times). ``ring_time`` moves on at the clock edge that loads
beam 3's word into its write register. A read of that word in the cycle
that follows meets the write and is refused, so no read returns the old
word. The lane registers ``ring_time`` and then its request, so its
youngest read reaches a bank two cycles after the write.

Each bank's registered read data (8 x 32 bits) goes to every lane,
which selects its beam's two banks. This is the west-east bus across
the macro field. The SRAM's clock-to-output at the slow corner is 6.4
ns, so each bank's read register sits at its pins, and no logic lies
between an SRAM output and its read register. The bus then gets a full
cycle, up to a second register at the lane's edge. A read issued in
cycle t is in the lane's edge register at the end of cycle t + 2.

A write takes its bank for the cycle, and the ring then refuses that
bank's read and says so with the read data. One word a beam is written
every 48 core cycles on average, so the lane's 16-word window and
fetch-ahead hide the lost reads. The write registers are datapath
state, so the BIST hold drops a write still in them, and the banks stay
idle in the cycle before their BIST enable rises.

Everything behind the FIFO accepts a sample in every cycle, because the
sample clock and the core clock come from different oscillators. At the
nominal rate a sample arrives every third core cycle. Samples of one
beam are always at least four cycles apart.

Detector
~~~~~~~~

The detector keeps, for each beam, the last 50 samples and a small
state. For every sample of a beam at time n it looks at the candidate
start p = n - 49 and forms ten chip sums C0 to C9, where Ci is the sum
of the five samples at p + 5i to p + 5i + 4. The on chips are C0, C2, C7
and C9, and the off chips are the other six.

.. list-table:: Candidate figures
   :header-rows: 1

   * - Figure
     - Definition
   * - on_sum
     - C0 + C2 + C7 + C9
   * - off_sum
     - C1 + C3 + C4 + C5 + C6 + C8
   * - on_min
     - the smallest on chip
   * - off_max
     - the largest off chip
   * - score
     - on_sum - off_sum (signed)

A candidate is decided one sample later, once its successor's score is
known, so a start is found at the peak of the score. At time n the
candidate q = n - 50 is decided with its own figures (kept from the
previous sample) and the score of p = q + 1. With thr5 = 5 x THR
(THR from the THRESHOLD register, 0 taken as 1):

- pass_A(q): on_min >= thr5 and 2 x off_max <= on_min;
- pass_B(q): on_min >= thr5 and 8 x on_min >= 3 x on_sum_A, where
  on_sum_A is the on_sum of the A that is open, so each of B's pulse
  chips is at least 1.5 times A's mean pulse chip;
- peak(q): score(q) >= score(q + 1).

Each beam is in one of three states. Before the rule of a state is
applied, a state whose reply has run out is taken as idle for this
candidate: A open with q - tA >= 1,200 (which counts a single in
SINGLES), or B open with q - tB >= 1,200.

.. list-table:: Detector states
   :header-rows: 1

   * - State
     - Rule for candidate q
     - Action
   * - Idle
     - pass_A(q) and peak(q)
     - Open A: tA = q, keep A's on_sum as on_sum_A, take A's time
       stamp and A's level sum
   * - A open
     - 1 <= q - tA <= 1,199, pass_B(q) and peak(q)
     - Pair found: tB = q. Send the pair to the estimator and count it
       in PAIRS. State becomes B open.
   * - B open
     - none
     - Wait for B's end

A's level sum is the sum of A's twelve clear preamble samples, k = 1
to 3 of each pulse chip, at tA + 5i + k for i in 0, 2, 7 and 9. Either
edge sample of a pulse chip may hold half a pulse when A starts half a
sample before or after tA, so those are left out.

The pair goes to the estimator with beam, tA, d0 = tB - tA, on_sum_A,
A's level sum, the sums and counts of B's level samples (below),
score(q), score(q + 1) and A's time stamp. The level samples and their
partners lie in B's first 50 samples, q + 1 to q + 50, and A's clear
samples in A's, tA + 1 to tA + 50. The detector reads either from the
beam's history three cycles after the deciding sample, which is safe
because the beam's next sample comes at least four cycles after it.
Three more stages sort and add them, so the pair leaves the detector
six cycles after its deciding sample, and A's level sum is kept in the
beam's registers three cycles after A is opened. Pairs of different
beams may leave in consecutive cycles.

A's time stamp is the time base's (second, tick) in the cycle when A is
opened, less 51 ticks, with a borrow from the second count below tick 0.
The 51 ticks are the 50 samples between A's start and the sample that
decides it and one tick for the pads, FIFO and pipeline.

The detector leaves rst_n and the BIST datapath reset with zero history
in every beam, so the first 50 sample times of a beam find nothing.
With CONTROL.enable low, neither an A nor a B is opened, and open
replies run out as usual.

With clean pulses the score of the true start exceeds its neighbours'
(20 against 13 pulse levels), so the peak rule finds the start to the
sample. A's data alone never passes pass_B, because its chips are at
A's level. A candidate a few chips before B's true start has some of
its on chips over A's data alone, so it fails too. We therefore find B
when it is about 1.8 times as strong as A or more, and miss weaker B
replies, which are counted as singles. B's preamble must also lie
after A's (d of about 50 or more), or A is not found at its start. The
bench's pairs have B at least 2.5 times A. The full-scale pairs of the
path metric case have A at 165 and B at 255.

Estimator
~~~~~~~~~

The estimator turns the detector's figures into the levels and the two
pass offsets. B's level is read from the samples of B's preamble
pulses, but A's data lies under them. The carriers of A and B add with
an unknown phase, so where both are on the level can lie anywhere from
LB - LA to LB + LA, often below B alone. We therefore sort the samples
of B's pulses by whether A is on under each one, and average the two
kinds apart. Samples rather than chip sums are sorted, because one of
B's chips straddles two of A's chips when d0 is not a multiple of 5.

Below, x(o) is the beam's sample at tB + o, and r = d0 + o is its
position counted from tA.

Clear samples. Either reply may start up to half a sample before or
after its found start, so a chip edge of B may fall inside a sample
with o modulo 5 of 0 or 4, and one of A inside a sample with r modulo 5
of 0 or 4. A sample is clear when o modulo 5 and r modulo 5 are both 1,
2 or 3. Only clear samples are used below. By d0 modulo 5 they are
k = 1 to 3 (0), k = 1 and 2 (1), k = 1 (2), k = 3 (3) and k = 2 and 3
(4) of every chip of B.

Level samples. These are the clear samples at o = 5i + k, for i in 0, 2,
7 and 9 (B's on chips). Each of B's on chips gives one to three level
samples, twelve at most.

A's state under a level sample at r is found as follows:

- r < 80, in A's preamble: A is on exactly when r lies in one of A's
  pulses (0-4, 10-14, 35-39 or 45-49).
- r >= 1,200: A is off.
- Otherwise r is in A's data, where every bit has one on chip and one
  off chip. The partner of r is the sample 5 away in the same A bit, at
  r + 5 when (r - 80) mod 10 < 5 and at r - 5 otherwise, so at offset
  o' = o + 5 or o - 5. It lies in one of B's off chips 1, 3, 6 or 8,
  where it reads A alone (LA or 0). The partner has the same k and the
  same r modulo 5, so it is clear too. A is on at r exactly when the
  partner reads below half of A's level, that is when 40 times x(o') is
  less than on_sum_A. A level sample whose partner falls outside o' = 1
  to 50 is not used, which can only happen in chips 0 and 9.

n_ab and s_ab are the count and the sum of the level samples with A on,
and n_b and s_b those with A off. Chips 2 and 7 always give at least
two used samples between them, so n_b + n_ab is 2 to 12. Divisions are
integer divisions rounding down.

The missing level. When n_b or n_ab is 0 (in about a third of the
pairs), the level that no level sample shows is measured in B's data.
Both carriers' phase is unknown, so that level may lie on either side
of the one seen. The known levels are 0, LA and the level seen, LK (LB
when n_ab = 0, LAB when n_b = 0), and the margin m is LA / 8. The
estimator reads B's clear samples x(o) for o = 80 to 279 in order. In
clear samples the beam reads 0, LA, LB or LAB plus noise, and B is on
in exactly half of them, since both chips of a bit give the same clear
samples.

A clear sample is far when it lies more than m from LA and from LK and
more than 2m above 0. The floor gets twice the margin because it reads
the magnitude of the noise alone, which is never below 0 and often
above m for the weakest A. Far samples vote for two candidate levels,
each with a center, a sum, a count and votes. A far sample within 2m of
the first candidate that has votes adds to that candidate's sum and
count and gives it a vote (the first slot if both agree). Otherwise it
starts a candidate with one vote in the first slot that has no votes.
Otherwise it takes a vote from each, so a candidate never has more
votes than samples. A slot keeps its sum and count when its votes run
out, until a new candidate starts there. A lone noise sample therefore
gives way to the missing level, which comes back in about a quarter of
the clear samples, and one far sample that agrees with no level costs
the missing level none of its samples, wherever it falls among them.
The fourth sample counted for either candidate ends the watch, and the
missing level is the rounded mean of those four.

If the watch reaches o = 279 without that, the missing level either
lies within about 2m of a known level or shows in fewer than four clear
samples. The second happens when A ends inside B's watch (d about 1,060
to 1,125), because both on then shows only in the clear samples before
A's last one, which can be three. The estimator keeps a balance, one up
for every clear sample within 3m of LK and one down for every other.
When the missing level lies near LK, all of B's on samples lie near LK
and the balance ends near 0. Otherwise the samples in which it shows
leave LK, and the balance ends at minus twice their number. When the
balance ends at -4 or below, the candidate with more samples (the
first on a tie) is taken if it holds two or more samples and at least
-balance / 2 of them. It then holds every sample in which the missing
level shows, and the missing level is the candidate's rounded mean,
(sum + count / 2) / count. A lone noise sample never
makes such a candidate. Otherwise the missing level is LK if the
balance ends at -4 or above. Below that, it lies within m of LA but
must not equal it, or the decoder could not tell B's chips under A's
from A alone. The estimator therefore also
adds up the deviation x - LA of every clear sample within m of LA. A
alone adds nothing but noise, so the deviation is the missing level's
offset from LA times the number of samples in which it shows, which is
minus half the balance. Rather than divide by that, the estimator takes
2^k, the smallest power of two at or above -balance, and the missing
level is LA + 2 x deviation / 2^k, the quotient's size rounded to the
nearest whole (halves up), at most m, and LA + step at most 255. The
step then lies between half and all of the missing level's offset from
LA, which is all the decoder needs to tell both on from A alone. The
missing level never lies near 0, because the detector finds B only at
about 1.8 times A or more, so that LAB is at least 0.8 LA.

For example, take A at 54 and B at 156 with A off under every level
sample and both on reading 200 (LA 54, LK = LB 156, m 6). A sample of A
alone that reads 62 through noise is far and becomes the first
candidate. The next far sample, both on at 200, starts the second, and
three more both-on samples complete it, so LAB is 200. With A at 60, B
at 142 and both on reading 201 in four clear samples (m 7), an A-alone
sample that reads 52 between the first and second of them starts the
second candidate, and the other three both-on samples join the first,
so LAB is 201. Now take A at 56 and B at 105 with carriers 3.05 rad
apart, so that both on reads 50 (LA 56, LK = LB 105, m 7). No clear
sample is far, and the balance ends at minus twice the number of
both-on samples. Each of those adds -6 to the deviation. With twelve
of them the balance ends at -24, 2^k is 32, 2 x 72 / 32 = 4.5 rounds to
5, and LAB is 51. Last, take A at 62 ending inside B's watch, with B at
191 and both on reading 244 (m 7). Both on shows in three clear
samples, which make a candidate of three at 244, A alone in three more
at 62, and B alone or neither in 57 each. The balance ends at -6, the
candidate holds all three samples that left LK, and LAB is 244.

The pair waits in the dispatcher until the estimator has the level: at
most until B's sample tB + 279 arrives, 229 sample times after the
deciding sample.

.. list-table:: Estimator
   :header-rows: 1

   * - Output
     - Rule
   * - LA
     - (sA + 6) / 12, with sA A's level sum
   * - LB
     - (s_b + n_b / 2) / n_b, or the missing level if n_b = 0
   * - LAB
     - (s_ab + n_ab / 2) / n_ab, or the missing level if n_ab = 0
   * - frac
     - 1 if 4 x score(q + 1) >= 3 x score(q), else 0
   * - h
     - 2 x d0 + frac, B's offset in half samples
   * - d_lo
     - (h - 1) / 2, raised to 1 if smaller
   * - d_hi
     - d_lo + 1

LA, LB and LAB are rounded means of samples, so they never exceed 255.

For example, take A at amplitude 58 and B at 166, with d0 = 151, no
noise, and carriers 177 degrees apart, so that both on reads 108. A's
on_sum is 1,160, and a partner below 29 means A on. With d0 mod 5 = 1
the level samples are k = 1 and 2 of each on chip, at o = 1, 2, 11, 12,
36, 37, 46 and 47 (r = 152 to 198). If A's bits 7, 8, 10 and 11 are 0,
0, 1 and 0, the first six read 166 with partners at 58 (A off), and
the last two read 108 with partners at 0 (A on). So s_b = 996, n_b = 6,
s_ab = 216 and n_ab = 2, which give LB = 166 and LAB = 108. A's twelve
clear samples read 58, so sA = 696 and LA = 58.

With pulses aligned to samples the score falls after the peak and frac
is 0, so the passes are d0 - 1 and d0. With a start half a sample late
the two scores are close, frac is 1, and the passes are d0 and d0 + 1.
The estimator takes a pair in any cycle and gives its result three
cycles later, marked as waiting when a level is missing. The detector
passes the estimator each of B's samples at o = 80 to 279, three cycles
after the sample enters it. The estimator registers each sample,
compares it with its beam's levels and candidates in the next cycle,
counts it in the cycle after, and hands the missing level to the
dispatcher five cycles after it receives the sample that ends the
watch.

Dispatcher
~~~~~~~~~~

The dispatcher keeps up to eight waiting pairs in arrival order. A pair
that arrives to a full table is dropped and counted in DROPS. A pair
whose missing level is being measured arrives marked as waiting, and
the estimator later hands the dispatcher that level with the pair's
beam; it is written into the waiting pair of that beam, if the pair was
not dropped, and the mark is cleared. In each cycle the
lowest-numbered free lane takes the oldest waiting pair that is not so
marked and whose beam no lane is working on. A lane works on a beam from the time it
takes the pair until its second pass has issued its last step, since
only then has it finished reading the ring.

A pair is too old when ring_time - tA (modulo 2^16) is above 3,968
sample times: its samples would be overwritten within the next 128
sample times (1,536 cycles), and a pass reads samples from tA + 80 on.
The dispatcher drops and counts a waiting pair as soon as it is too old.
The lane checks the age again before it starts each pass, and drops and
counts the pair if it is too old then. A pair that the lane holds stays
too old once it has been, since after 65,536 sample times its age modulo
2^16 would read small again. A pair dropped in its second
pass gives no records, and the lane tells the result stage to forget
its first pass.

Trellis lanes
~~~~~~~~~~~~~

A lane decodes one pair in two passes, the first at d = d_lo and the
second at d = d_hi. Each pass decodes both replies together. Below,
sample positions r count from tA, so B starts at r = d.

Scored samples. A sample r is scored when r >= 80 and either r < 1,200
(inside A's data) or d + 80 <= r < d + 1,200 (inside B's data).

Steps. The step starts E are the data chip starts of both replies, 80 +
5j and d + 80 + 5j for j = 0 to 223, merged and sorted, equal ones once.
The window of a start e runs to the next start in E (to d + 1,200 for
the last), and only its scored samples count. When B's data starts
after A has ended (d >= 1,120), A's last window therefore ends at 1,200
and the gap up to B's first data chip is not scored, and the lane
fetches from B's first data word on.

Sub-segments. A window is split in two at a point strictly inside it
where a known level changes and the samples on both sides are scored:
B's preamble edges d, d + 5, d + 10, d + 15, d + 35, d + 40, d + 45,
d + 50, and A's end at 1,200. A window holds at most one such point
(the model checks this for every d from 1 to 1,200). Each part is
scored with its own levels.

Levels. In a sample r, A is on per the state when r lies in A's data
chip j (chip 0 of bit j/2 is on when the state's current A bit is 1,
chip 1 when it is 0), and off otherwise. B is on per the state in its
data chips in the same way, on in its preamble pulses (r - d in 0-4,
10-14, 35-39 or 45-49), and off elsewhere. The level L is 0 with both
off, LA with A alone, LB with B alone and LAB with both.

Branch metric. For a state s, BM(s) is the sum over the window's parts
of |S - n x L|, where S is the part's sample sum, n its length and L its
level under s. Only the current bits of s matter, so a step has four
distinct branch metrics.

States. The state s is four bits: s[3] is A's current bit, s[2] A's
previous bit, s[1] B's current bit and s[0] B's previous bit.

Step types. A start that is A's bit start (80 + 10k) shifts A in bit k,
and one that is B's bit start (d + 80 + 10m) shifts B in bit m. Any
other start shifts nothing. A start that is both (d a multiple of 10)
becomes two steps: A's shift with a zero branch metric, and then B's
shift with the window's branch metric. Every state thus keeps two
predecessors, and a pass has at most 448 steps.

Add-compare-select. Path metrics M are 15-bit numbers modulo 2^15,
compared by the sign of their 15-bit difference. All 16 start at 0.

- No shift: M'(s) = M(s) + BM(s), and the decision bits are 0.
- A shift into s: the predecessors are p_x = {s[2], x, s[1], s[0]} for
  x = 0, 1. The decision is 1 when M(p1) - M(p0) is negative as a 15-bit
  signed number, else 0. M'(s) = M(p_decision) + BM(s).
- B shift into s: the predecessors are p_x = {s[3], s[2], s[0], x}, with
  the same rule.

The largest spread between path metrics is two bits of each reply that
never reconverge, 2 x 20 x 255 = 10,200, below 2^14 = 16,384, so the
sign of a 15-bit difference always orders two metrics correctly.

Running total. A 20-bit total T of state 0 starts at 0, and each step
adds the 15-bit signed difference M'(0) - M(0). A step moves a metric
by less than 2^14, so T is state 0's true metric. After the last step
the best state b is found by taking the states 0 to 15 in turn and
keeping a state whose metric is below the best so far. The pass's final
metric is F = T + (M(b) - M(0)) as a 15-bit signed difference, a 20-bit
number that can rank the two passes.

Decision memory. Step i of a pass writes its 16 decision bits (bit s
for state s) to address 256 x pass + i / 2 of the lane's
``msd_sram_dp512x32``, in bits 15:0 for an even i and 31:16 for an odd
i. The first pass uses region 0 (addresses 0 to 223), the second region
1 (256 to 479). Port A writes and port B reads. Each region has a busy
flag, set when its pass ends and cleared when its traceback has read
it. A pass does not start on a busy region, and a traceback starts only
when the previous one has finished.

Traceback. From the best state b the traceback visits the steps from
last to first, one a cycle. At an A shift into s of A's bit k it emits
bit k = s[3] and moves to {s[2], dec(s), s[1], s[0]}. At a B shift into
s of B's bit m it emits bit m = s[1] and moves to {s[3], s[2], s[0],
dec(s)}. A step that shifts nothing keeps the state.

Syndromes. Bits come out from last to first, so CRC-24 is accumulated
as an exclusive OR of one 24-bit constant a bit position: the syndrome
is the remainder of M(x) = sum of m_k x^(111 - k) modulo the generator
G(x) = 0x1FFF409, and bit k contributes x^(111 - k) mod G when it is 1.
m_0 is the first bit received. A message with valid Mode S parity has a
zero syndrome.

Pass outcome. Each pass gives A's 112 bits, B's 112 bits, both
syndromes and F. The better pass is the one with more zero syndromes,
and then the one with the lower F; on a tie the first pass.

Lane timing. A ring read takes four cycles from the lane's request to
its window registers, and a step takes up to 1.25 words, so the lane
keeps a window of 16 words and fetches ahead of the step it issues. The
busy flag of a region is set at its pass's first step and cleared when
the traceback has requested the region's last word. When both regions
wait for a traceback, the older pass goes first. The front end issues
at most one step a cycle. It issues
a step only when every sample of the step's window has been written to
the ring (position below ring_time) and is in its window registers;
otherwise it issues a bubble. The add-compare-select advances only on
issued steps, so a hold is a bubble and not a pipeline stall. A pass
takes at most 448 steps and two turnaround cycles. A lane may start a
pair's first pass as soon as the dispatcher gives it the pair, up to
1,150 sample times before B's end (920 when its missing level is
measured), and the bubbles then pace it to the
incoming samples.

Result stage
~~~~~~~~~~~~

The result stage holds each lane's first-pass outcome until the second
pass of the same pair arrives, then picks the better pass and builds
the two records that the interface page describes. It writes them to
the queue only when two record slots are free. Until then it holds the
lane's traceback output, which holds the traceback and, through the
busy flag, the lane's next pass on that region. Each record with a zero
syndrome counts in CRC_OK.

Reply queue and output
~~~~~~~~~~~~~~~~~~~~~~

Record slot r (0 to 84) takes words 3r, 3r + 1 and 3r + 2. Word 0 holds
bytes 0 to 7 with byte 0 in bits 63:56, word 1 bytes 8 to 15, and word 2
bytes 16 to 19 in bits 63:32 with bits 31:0 zero. The output reads a
record's three words ahead of its first byte and sends bytes 0 to 19.

Latency and throughput
----------------------

A pass takes at most 448 steps plus 2 turnaround cycles, 450 cycles. A
short pass (its offset a multiple of 5) may wait for the other region's
traceback, at most 452 cycles. A lane therefore takes at most 904
cycles a pair plus a few cycles of hand-over, and LANES lanes resolve
one pair every 920/LANES cycles, 920 with the one lane of this chip. A
pair with a short pass leaves early, but the next pair's passes still
wait for the regions' tracebacks, so the next pair can leave up to
about 1,120 cycles after it while each pair still takes at most 904
cycles of the lane.

The bench prints ``FIGURE pair_cycles N`` from the workload's burst of
four pairs, one in each beam, ending together so that the lane runs
back to back. With the pairs' last bytes at t1 to t4 in order, N is
(t4 - t2) / 2 in core cycles. The second and third pairs of the burst
have two full passes of 448 steps (neither pass offset a multiple of
5), so N is one pair's time in the lane. The figure is defined for this
chip's one lane. With LANES above 1 the lanes take the first LANES
pairs at once, and one lane's cycles a pair would be t4 - t1, held to
920. The bench does not measure that case.

The latency runs from the smp_clk rising edge that captures sample
tB + 1,199 of B's beam at the pads (tB + 1,200 for a start half a
sample late) to the core_clk edge at which byte 19 of B's record is
driven, with a free lane and downlink_ready high.

.. list-table:: Latency budget
   :header-rows: 1

   * - Stage
     - Core cycles
   * - Pad, input register, FIFO and synchronizer to the core
     - 12
   * - Word completion (up to three more sample times) and ring write
     - 38
   * - Tail of the first pass after the last word
     - 30
   * - Second pass
     - 450
   * - Traceback of the second pass
     - 452
   * - Pass select and queue write
     - 16
   * - Queue read and 40 bytes at one byte per 3 cycles
     - 126
   * - Output register and pad
     - 4
   * - Total
     - 1,128 (limit 1,600)

The first pass starts as soon as the pair is found and mostly runs
while B is still arriving. Without that early start it would add 430
cycles and leave about 40 cycles of margin. A pair reaches the
dispatcher nine core cycles after B's sample q + 50 enters the detector
(six in the detector and three in the estimator). A pair whose missing
level is measured can be taken nine core cycles after the sample that
ends its watch enters the detector, at tB + 279 at the latest. That is
more than 900 sample times before B's last sample, so these cycles are
not part of the latency. The bench prints ``FIGURE
latency_cycles N``, the worst uncontended pair of the run.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - core_clk
     - pad ``clk``, north
     - 8.333 ns
     - func, bist, jtag
   * - smp_clk
     - pad ``smp_clk``, west, forwarded by the digitizer
     - 25 ns
     - func, bist, jtag
   * - rpl_clk
     - core_clk divided by 3, on pad ``rpl_clk``, east
     - 25 ns
     - func
   * - tck
     - pad ``jtag_tck``, south
     - 100 ns
     - func, bist, jtag, shift
   * - clk (scan)
     - pad ``clk``
     - 40 ns
     - shift

core_clk, smp_clk and tck are asynchronous to each other. Uncertainty
is 250 ps for setup and 50 ps for hold on every clock. The smp_clk
register bank sits beside the west pads on its own short tree, because
the bus's 2 ns minimum input delay leaves no room for a long one.
rpl_clk leaves through a register and the same pad type as rpl_data, so
the two see the same pad delay.

Crossings. The sample FIFO crosses smp_clk to core_clk with Gray
pointers through ``msd_sync``. rst_n, the SPI pins, pps and
downlink_ready enter core_clk through ``msd_sync`` or
``msd_reset_sync``. The BIST start crosses from tck to core_clk as a
toggle, and bist_done and bist_fail cross back through ``msd_sync``.

Modes. The sign-off modes are func, shift, bist and jtag, each with its
own SDC under ``constraints/``.

- func: core_clk, smp_clk, rpl_clk and tck run, test_mode is 0.
- shift: test_mode and scan_en are 1. The pad ``clk`` clocks every core
  register at 25 MHz, the smp_clk registers take it through a test
  clock mux, and the reset synchronizers are bypassed. There are four
  chains. Chain i enters at smp_data[i] and leaves at rpl_data[i]
  through a test-mode mux that the RTL holds. The TCK logic is not
  scanned.
- bist: test_mode is 0, core_clk and tck run. The engine holds the
  datapath in reset as the interface page states, and leaves one idle
  cycle before and after each change of a macro's BIST enable. Each
  wrapper registers the broadcast BIST inputs and compares its own
  registered read data, so no BIST path crosses the die in one cycle.
- jtag: the boundary register drives and captures the pads under
  EXTEST on tck, while the core and the capture keep running on their
  own clocks.
- The sample FIFO keeps running in bist mode, so smp_clk is timed there
  too.

Floorplan
---------

The die is square with 64 pads, 16 a side. The outline is fixed at RTL
freeze: the die is 2,610 um square and the core 1,889.76 um wide and
1,886.22 um tall (3.564 mm2), with 360 um for the pad ring, its bond
pads and the seal ring on every side. The core is sized from the
synthesized area, the scan flops, 17.5% for the clock tree and repair,
and the macros' 881,590 um2, so that standard cells and macros fill 52%
of it in the routed chip. The first full pass measured 1,720,596 um2 at
the floorplan (48.3%), 1,767,300 um2 after placement (49.6%),
1,855,086 um2 after the clock tree (52.0%) and 1,867,205 um2 after
global route and its repair (52.4%). The flow notes give the
derivation. We place by the data flow, from west to east.

- The eight ring banks form a 2 x 4 field 80 um in from the west core
  edge, which leaves a channel for the sample registers beside their
  pads and for the pad wires that pass the field. Banks 2b and 2b + 1
  sit side by side 20 um apart. Rows face each
  other in pairs (R0 above, MX below) across a horizontal logic channel
  of about 120 um, with a 10 um halo on the pin edges and 20 um
  elsewhere. Channel A serves beams 0 and 1, and channel B beams 2 and
  3. Each channel holds 128 read registers, the wrappers' BIST registers
  and compare logic, and the write registers of its two columns. The
  field is about 875 um wide and 1,045 um tall.
- The capture registers and the FIFO sit at the channels' west mouths
  and in the strips above and below the field, next to the sample pads.
  The read buses leave the channels eastward.
- The lane fills the east part, with its decision memory (685 x 220
  um) along the north core edge, centred over the east part, pins
  facing south. With more lanes, lane 1 takes the
  south-east with its memory along the south edge, pins facing north.
- The reply queue (784 x 119 um) sits in the south-east corner,
  mirrored so that its pins face north, towards the result stage above
  it and the output logic by the east pads. With both macros on core
  edges the lane keeps one undivided region. With two lanes it moves to the east edge
  between them.
- SPI, registers and time base sit in the north-west by their pads. The
  TAP, the BIST engine and bist_done sit in the south-west. The boundary
  cells sit by their pads.
- Macros keep a 40 um halo on their other sides, and the channels
  between macros get soft placement blockages.

Power, clock tree and routing
-----------------------------

Signals use Metal1 to Metal5. The core ring and the grid use TopMetal1
and TopMetal2. Metal1 rails follow the rows, and Metal5 straps cross the
SRAMs' Metal4 supply pins. Each core supply pad enters the ring on
TopMetal1 and TopMetal2 straps at least 10 um wide. TopMetal2 lines
wider than 5 um keep 5 um apart wherever they run side by side for over
50 um.

The peak load is the larger of the collision workload and BIST on all
10 macros. BIST draws about 55 mW in the macros alone against about 22
mW in the workload, and we budget 100 mW in total. The IR target is 2%
at 1.25 times peak. Static drop is linear in current, so the limit at
the peak run's own power is 1.6%. The workload's activity is taken from
the window in which both lanes are busy, which the bench reports.

core_clk's trunk runs from the north pad to the core centre, with
branches to the eight bank channels, the lane and the rest. Trunk nets
down to the level above the leaves use twice the minimum width and
spacing. Insertion delay must be at most 3.5 ns and skew at most 0.6
ns at the slow corner, pad included. The same two limits hold for every
clock tree in every mode: core_clk, smp_clk and tck, and clk in shift
mode, which reaches the sample registers through their clock mux. A
register on the falling edge counts from the falling edge at the pad.
rpl_clk is a clock that the chip forwards, so it is measured at its
port instead.
