===========================
Nemophila-DET Specification
===========================

Nemophila-DET is the soft detector of the read channel. It takes six equalized
samples per det_clk cycle from the front-end equalizer and gives the LDPC
decoder one 6-bit LLR per sample. The detector is a pattern-dependent
noise-predictive list Viterbi detector on an 8-state trellis, run over
overlapping windows on eight identical tiles. It can rerun the most recent
sector with a-priori values from the decoder. At 850 MHz the eight tiles
deliver 6 bits per cycle (5.1 Gb/s).

The ports, beat formats, ring protocol and registers are given in the
Nemophila-DET Interface note.


Data flow
=========

det_top contains eight det_tile instances and the shared logic around them:

- The input unit registers sample and a-priori beats and packs samples into
  words of five.
- The sample buffer (four fakeram7_2048x39) holds the current and the most
  recent sector.
- The window scheduler starts windows and drives one feeder per tile. Each
  feeder reads its window's samples from the buffer and hands one sample per
  step to its tile.
- The a-priori distribution broadcasts a-priori beats to all tiles, and each
  tile captures the rows of its own window.
- Per tile, an LLR collector packs 10 LLRs per word into the reorder buffer
  (two fakeram_256x64). A reader puts the windows back in order and a
  10-to-6 gearbox drives llr_data.
- The ring (nine stations on ring_clk) reaches the top registers and every
  tile's coefficient registers.

Every tile contains the units below. The stages are the register stages on
the path from the feed pins to the LLR pin.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Stages
   * - Feed
     - Pin registers of every input, the window's step count and the
       a-priori store (22 rows of 6 values).
     - 2
   * - Branch metric
     - 16 noise predictors, one per 4-bit pattern, plus the a-priori cost of
       the new bit.
     - 3
   * - List ACS
     - 8 states with L sorted entries each, 11-bit modulo metrics. Each state
       merges the sorted lists of its two predecessors and keeps the best L.
     - 1 (loop)
   * - Survivor memory
     - Register exchange, 8L paths of 16 bits. It runs one step behind the
       ACS on registered selects, to keep the select fan-out off the loop,
       alongside the first reliability stage.
     - 1, in parallel
   * - Reliability
     - Forms the LLR from the metric gap between the best entry and the best
       entry that disagrees on the bit at depth 16, or the last-rank bound
       when none disagrees.
     - 5
   * - Output
     - LLR pin register.
     - 1
   * - Coefficients
     - 16 taps and 16 biases in pending, committed and working sets.
     -

An LLR is on the tile's llr_data pin 12 cycles after the feed beat of the
step that emits it was on the tile's feed pins.

L (LIST_SIZE) is a parameter of det_tile with the values 2, 3 or 4. It is 3,
chosen by the cell count rule in Sizes and margins. Throughput does not depend
on L.


Trellis and arithmetic
======================

Bits and states
---------------

Bit b\ :sub:`k` is the data bit at position k. The state after step k is
``n = 4*b[k-2] + 2*b[k-1] + b[k]`` (0 to 7), and the 4-bit pattern of a branch
is ``j = 8*b[k-3] + 4*b[k-2] + 2*b[k-1] + b[k]`` (0 to 15). State n has two
predecessors, ``p0 = n >> 1`` with b\ :sub:`k-3` = 0 and ``p1 = (n >> 1) + 4``.
The branch from p0 into n has pattern j = n, and the branch from p1 has
pattern j = n + 8.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 40 26

   * - Quantity
     - Bits
     - Format
     - Range
   * - sample y
     - 7
     - two's complement
     - -64 to 63
   * - a-priori value lam
     - 5
     - two's complement, positive favours bit 0
     - -16 to 15
   * - tap[j]
     - 8
     - signed Q1.6 (value / 64)
     - -2.0 to 1.984
   * - bias[j]
     - 8
     - signed integer, sample units
     - -128 to 127
   * - LLR scale
     - 8
     - unsigned Q4.4 (value / 16)
     - 0 to 15.94
   * - prediction pred
     - 9
     - signed
     - -127 to 128
   * - error err
     - 10
     - signed
     - -319 to 318
   * - noise term
     - 7
     - unsigned
     - 0 to 120
   * - a-priori cost
     - 5
     - unsigned
     - 0 to 16
   * - branch metric bm
     - 8
     - unsigned
     - 0 to 136
   * - path metric
     - 11
     - unsigned, modulo 2048
     -
   * - survivor path
     - 16
     - b[k-16] in bit 15 to b[k-1] in bit 0
     -
   * - LLR
     - 6
     - two's complement, positive favours bit 0
     - -31 to 31

Every result is bit-exact against the model (model/). Shifts of signed values
are arithmetic, so they round toward minus infinity.

Branch metric
-------------

For the step at position k with sample y\ :sub:`k` and previous sample
y\ :sub:`k-1`, every pattern j gives::

   pred[j]  = (tap[j] * y[k-1] + 32) >>> 6       round half up
   err[j]   = y[k] - bias[j] - pred[j]
   mag[j]   = min(|err[j]|, 31)
   noise[j] = (mag[j] * mag[j]) >> 3
   cost     = max(lam[k], 0)  if bit (j & 1) is 1
              max(-lam[k], 0) if bit (j & 1) is 0
   bm[j]    = noise[j] + cost

The largest branch metric is B = 120 + 16 = 136. In a first pass lam is 0 at
every position. The previous sample of window 0's first step is 0, and that
of window w >= 1 is sample 96w-17, which reaches the tile on feed_previous
with the first step.

List ACS
--------

The lists of the two predecessors of state n, both sorted ascending, are
A\ :sub:`0` to A\ :sub:`L-1` (from p0) and B\ :sub:`0` to B\ :sub:`L-1` (from
p1), with x = bm[n] and y = bm[n+8]. The candidates are A\ :sub:`i` + x and
B\ :sub:`j` + y modulo 2048. The new list of n is the first L entries of the
stable merge of the two candidate lists, in which A\ :sub:`i` + x goes before
B\ :sub:`j` + y if and only if A\ :sub:`i` + x <= B\ :sub:`j` + y.
Ties therefore go to p0, and within one predecessor to the lower rank. Only
the pairs with i + j < L decide the first L entries, which is L(L+1)/2
comparisons per state (6 for L = 3).

Metrics are compared modulo 2048. ``a <= b`` holds when ``(a - b) mod 2048``
is 0 or at least 1024, that is when the 11-bit signed difference is zero or
negative.

We compute each comparison as A\ :sub:`i` - B\ :sub:`j` against y - x with a
carry-save stage, because y - x is ready a cycle early from the branch metric
pipeline. Each output rank then selects its candidate with a one-hot AND-OR
mux.

Survivor paths
--------------

After step k the path of an entry holds b\ :sub:`k-16` (bit 15) to
b\ :sub:`k-1` (bit 0). The current bit b\ :sub:`k` is the low bit of the
state. On a normal step, entry (n, r) that selected rank i of predecessor p
takes::

   path(n, r) = ((path(p, i) << 1) | ((n >> 1) & 1)) & 0xFFFF

The shifted-in bit b\ :sub:`k-1` is ``(n >> 1) & 1`` for both predecessors.

Window start state
------------------

At a window's first step every state has entry 0 at metric 0 and entries 1 to
L-1 at metric 512. All paths are 0. No entry carries a valid bit, because the
offset entries are pushed out by real paths within two steps (see Modulo
metric bound).

Modulo metric bound
-------------------

The modulo comparison is correct only while every compared pair of
candidates differs by less than 1024. We show that the difference never
exceeds 816, and the RTL asserts this bound on every compared pair (the R5
assertion in det_acs_state). The model asserts it on unwrapped metrics.

The argument uses unwrapped metrics. Every branch metric lies in 0 to B with
B = 136. Since each start entry is a path origin, the list ACS keeps at each
state exactly the L best paths into that state (a merge of the best L of each
predecessor contains the best L of their union). Let m\ :sub:`k` be the least
metric held after step k. It is the best path overall, and it never
decreases, because branch metrics are not negative.

*Offset entries leave after two steps.* After k <= 3 steps, 2\ :sup:`k` real
paths (from the entries at metric 0) reach every state, because the low k
bits of the state are free new bits and the origin state supplies the rest.
After two steps that is 4 >= L real paths per state, each with a metric of at
most 2B = 272. An offset path has a metric of at least 512, so it is never
among the best L. This is why the offset must exceed 2B.

*Spread from step 2 on.* Let q = 3 + ceil(log2 L), which is 5 for L = 3
and 4 and 4 for L = 2. Take the best entry after step k-q. From its state,
2\ :sup:`q-3` >= L paths of q steps end in state n (the last three bits are
fixed by n and the others are free). Each has a metric of at most
m\ :sub:`k-q` + qB <= m\ :sub:`k` + qB, so every kept entry of n is no worse.
The spread of the 8L stored metrics is therefore at most qB, which is
5B = 680 for L = 3 and 4 and 4B = 544 for L = 2. For 2 <= k < q every entry
is a real path with a metric between 0 and kB, which is within the same
bound.

*Steps 0 and 1.* Before step 1 the spread is 512. After step 1 the real
entries lie in 0 to B and the offset entries in 512 to 512 + B, so the spread
is at most 648.

*Compared pairs.* Two candidates differ by their stored metrics' difference
plus x - y, so by at most 680 + 136 = 816 < 1024. The reliability unit
compares stored metrics only, whose spread is at most 680, so its minima and
its 11-bit difference are exact as well. Blank steps hold the metrics and do
not change the spread.

Blank steps
-----------

A step at a position of 96W or more, beyond the sector's end, is a blank
step. Blank steps occur only in the tail of a sector's last window. They hold
every list and metric unchanged and shift only the paths::

   path(n, r) = ((path(n, r) << 1) | (n & 1)) & 0xFFFF

The first blank shift inserts b\ :sub:`K` = n & 1 of the last real position
K = 96W-1. Later blank shifts insert copies that are never output.

We hold the lists because zero-cost branches would merge every list into
copies of one path. After a few blank steps with all branch metrics at zero,
each state's list would hold the best paths of its predecessors unchanged,
and within about five steps every entry of every state would descend from the
same few paths. Every entry would then agree on the bit at depth 16, and the
last 16 LLRs of each sector would be formed from copies of one path. Holding
the lists keeps 8L distinct entries to compare.

Reliability
-----------

After every step t of a window, blank steps included, the unit looks at all
8L entries. Let d(n, r) be bit 15 of path(n, r), the bit at position t - 16
of the window's step numbering. Let m0 be the modulo minimum of the metrics
of entries with d = 0, m1 the same for d = 1, and b the modulo minimum of the
last-rank metrics M(n, L-1) over the 8 states.

- If both values of d occur, ``raw = m1 - m0``.
- If every entry has d = 0, ``raw = b - m0``.
- If every entry has d = 1, ``raw = m1 - b``.

raw is an 11-bit signed difference. Then ``mag = abs(raw)`` and
``s = min(31, (mag * scale + 8) >> 4)``, and the LLR is s if raw >= 0 and -s
otherwise. The scale is the window's working copy of the LLR scale.

When every entry agrees, b bounds the gap from below. The list ACS keeps the
L best paths into each state, so every path into state n that was not kept,
the disagreeing ones included, is no better than entry L-1 of n. b is never
below the best metric, so raw keeps the sign of the agreed bit. Saturating
at +31 or -31 in this case would give full confidence to nearly every LLR,
wrong decisions included (item D2 of the Nemophila-DET Design Review).

Window 0 emits at steps t = 16 to 111 the LLRs of positions t - 16. A window
w >= 1 emits at steps t = 32 to 127 the LLRs of positions 96w + t - 32. Every
window gives exactly 96 LLRs, positions 96w to 96w + 95, in order.


Windows and schedule
====================

Windows
-------

A sector holds W windows (1 to 426) and S = 96W samples.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 20 28

   * - Window
     - Positions
     - Steps
     - LLRs at steps
     - Start beat
   * - 0
     - 0 to 111
     - 112
     - 16 to 111
     - beat 0
   * - w >= 1
     - 96w-16 to 96w+111
     - 128
     - 32 to 127
     - beat 16w-3

Positions 96w-16 to 96w-1 are warm-up, 96w to 96w+95 give LLRs and the last
16 are the tail. Window 0 has no warm-up and runs 112 steps. A 128-step
window 0 would still hold its tile when window 8 starts, 125 beats later.

Beat b of a pass holds positions 6b to 6b+5, lane 0 first. A window w >= 1
starts when beat 16w-3 of its pass has been taken, and window 0 when beat 0
has been taken. The first position 96w-16 of a window w >= 1 is lane 2 of its
start beat, and its previous sample 96w-17 is lane 1. Window g, counted over
all windows of all sectors and passes since reset, runs on tile g mod 8.

Every feed beat is a step. A window takes exactly 112 or 128 feed beats,
blank steps included. The first carries feed_start and the previous sample on
feed_previous (0 for window 0), so no feed cycle is spent on loading it. A
tile steps only when the sample of its next position is in its feeder, so a
gap in the beats stalls it. Blank steps need no sample and issue without
waiting.

Start delay
-----------

Let T be the edge at which a window's start beat is taken. The scheduler
registers the window command at T+1, and a go line of 9 registers releases
the feeder. The first step is in the feeder's feed register at T+D with
D = 11. One repeater register placed near the tile and the tile's pin
register follow, so the first step is in the tile's pin register at T+13.

D is set by the first step's two samples. The previous sample is lane o of
the command word P, and the step's own sample is lane o+1 of P, or lane 0 of
the next word Q when o = 4. The feeder reads both from its store in the same
cycle. A word whose request is registered at edge R and waits w cycles for its
bank is stored at R+w+3 and can be in the feed register at R+w+4. P is
requested at T+3 and Q by T+5 once the previous window's last request has
been granted by T+2 (see Feeders), so D = 11 holds while P waits at
most 4 cycles and Q at most 2. A window's first words are served before every
other read and wait at most 1 cycle, for a write.

Steps after the first are paced by a step view, which trails the buffer's
write view by K = D - 3 = 8 cycles. A step issues only when its position is
in the step view. This leaves at least 3 cycles for the bank wait of a word
fetched as soon as it is written, and K is the largest value that never holds
back a start in continuous traffic. A window's first step is paced on its own
sample, not on the previous sample.

No window starts on a busy tile
-------------------------------

We number the pacing beats of a run of back-to-back first passes from the
run's first beat. Sectors follow each other without a gap, and each window
owns 16 beats of its sector, so window g of the run owns beats 16g to
16g + 15. It starts on beat s(g) = 16g if it is a window 0 and on
s(g) = 16g - 3 otherwise. Let N(g) be its step count and c(b) the edge at
which beat b is taken. At most one pacing beat is taken per cycle, so
c(b + i) >= c(b) + i.

*Claim 1: a window needs at most as many feed beats as beats pass before the
next window on its tile.* ::

   s(g+8) - s(g) = 128 + 3 [g is not a window 0] - 3 [g+8 is not a window 0]

This is 125 only when g is a window 0 (N = 112), and 128 or 131 otherwise
(N = 128). So N(g) <= s(g+8) - s(g) for every sector length and any mix of
lengths. Equality holds whenever g and g+8 are both windows w >= 1, which is
why a window must not spend a feed cycle on anything but its steps.

*Claim 2: a window's steps keep pace with its beats.* Step i of a window
w >= 1 uses position 96w-16+i, which lies in beat
16w-3 + floor((i+2)/6) <= s(g) + i. For window 0 it lies in beat
floor(i/6) <= s(g) + i. A position's word is written with its own beat or the
next one (the sector's last beat writes the partial last word), so by beat
s(g) + i + 1. The step view then admits the step to the feed register at
p(i) <= c(s(g) + i + 1) + D - 1, and the section Feeders shows that the
sample is stored by then.

Write E(i) for the edge at which step i enters the feed register. Then
E(0) = max(c(s(g)) + D, p(0)) and E(i) = max(E(i-1) + 1, p(i)). By
induction, E(i) <= c(s(g) + i + 1) + D - 1. For the last step this gives
E(N(g) - 1) <= c(s(g) + N(g)) + D - 1 <= c(s(g+8)) + D - 1, which is before
window g+8's first step at c(s(g+8)) + D or later. With equality in Claim 1
and no gaps, the two steps are in consecutive cycles. Blank steps are never
paced and only end a window sooner.

Every window has the same D and the same repeater, so the relation holds at
the tile pins. Gaps in sample_valid do not change the argument, because it
counts beats and not cycles. A rerun starts only when no pass is running,
which is after every window of the previous pass has finished and its last
LLR has left, so it finds every tile idle. Inside a rerun the same argument
holds with prior beats as the pacing beats. A first pass after a rerun
likewise starts on idle tiles.

The R1 assertion in det_feeder checks at every go that the feeder's previous
window has issued its last step, and the one in det_tile (its feed unit)
checks that feed_start never arrives while the previous window has steps
left. Neither fires in any of the twelve bench runs.


Sample buffer
=============

Buffer mapping
--------------

The buffer is one circular store of 8192 words in four fakeram7_2048x39
macros. A word holds five samples in bits 34:0 (lane l at bits 7l+6 to 7l)
and zero in bits 38:35. A sector starts on the word after the previous
sector's last word, so position p of a sector that starts at word a0 is lane
p mod 5 of word (a0 + floor(p/5)) mod 8192.

Word a is in bank ``(a + (a >> 4)) & 3`` at bank address ``a >> 2``. The four
words with the same bank address are in four different banks, so the map is
one to one.

Writes
------

The packer writes a word when its fifth sample arrives, and writes a sector's
partial last word with the sector's last beat, so every sector starts on a
word boundary. Six samples per beat give one word per beat and two words in
one beat of every five. Two-word beats are never consecutive, except that the
flush of a sector's partial last word can follow one.

Consecutive words lie in different banks, and the next word in the same bank
is four words on, or three where the address crosses a multiple of 16. A bank
therefore takes at most one write in two cycles, and two in a row once per
sector end. Writes win their bank, so a read waits at most one cycle for
writes (two at a sector end).

Feeders
-------

Each feeder keeps a store of four words, the one in use and three fetched
ahead, and has at most one request pending. It requests the next word once a
slot is free and its previous request has been granted. Requests come in three
classes, and a bank serves them in this order:

- start: the first three words of a window,
- urgent: any other request made while fewer than three words are stored or on
  their way,
- steady: the rest.

Within a class the bank serves its feeders round robin. A write takes the bank
ahead of every read.

In one sector the eight running windows step once per cycle, 80 positions or
exactly 16 words apart. The words a + 16m (m = 0 to 7) are in banks
(bank(a) + m) mod 4, so exactly two feeders share each bank and ask in the
same cycle. With bank = a mod 4 all eight would ask one bank at once. At a
sector boundary the spacing is 16 or 17 words, and a bank can see three
feeders.

*Window starts.* Let T be the edge that takes a window's start beat. The
tile's previous window issues its last step by T+10 (see No window starts on a
busy tile) and at most one step a cycle, so after edge T+t it has at most
10-t steps left. Whatever the lane of its last position, those steps span at
most three words after T+2, two after T+4 and one after T+9. The previous
window can belong to a sector of another length, so this bound, and not the
lane o, limits the free slots. The new window's fetch starts at T+2 once the
previous window's last request has been granted, and that request is urgent
or steady (see Later words). The first three words are then requested at T+3
(P), by T+5 (Q) and by T+10 (the third word), or one cycle after the previous
grant if that is later.

A start ends with its third grant, by T+12. The next window on any tile takes
its start beat at T+13 or later, and its first request comes at T+16 or later,
so at most one feeder makes start requests at a time. A start word therefore
waits only for writes. A window w >= 1 takes its start beat at least 13 beats
after its sector's first beat and 18 before its last, where a bank takes at
most one write in two cycles, so each start word waits at most 1 cycle. Window
0 needs only P for its first step, and P can wait 2 cycles for the two writes
of a sector boundary, against the 4 that D leaves it. A rerun writes nothing.

With these waits P and Q are stored by T+9, two cycles before the first step
enters the feed register at T+11. For o = 4 the third word is first read at
step 5, in the feed register at T+16, and it is requested by T+10 and stored
by T+14. For o <= 3, Q is first read at step 4-o and the third word at step
9-o, later still. Gaps in the input only delay the starts, since the bound on
the previous window counts beats. A word that is not yet written holds its
request back, and the step view then holds the step back with it (see Start
delay).

*Later words.* The fourth word and all later ones are urgent or steady. A
steady request is made when a word is released, with three words stored
ahead. Its word is needed 15 steps later, and a fetch takes 4 cycles from the
request register to the feed register, which leaves 11 cycles of slack. A
request that waits while its feeder releases a word becomes urgent and passes
every steady request. Three requests have less slack:

- the previous window's last request, which must be granted by T+2 for P to
  go out at T+3,
- the fourth word of a window with o = 4, which can be requested as late as
  T+11, when the previous window releases its last word, and is first read at
  step 10, at T+21, so it has 6 cycles,
- a word requested as soon as it is written after an input gap, which has the
  3 cycles that K leaves.

Within one sector a bank sees at most three feeders, so a request waits
behind at most two of them and one start word, since the three words of a
start lie in three different banks. With a write every other cycle that
gives up to 7 cycles, which fits the 11 cycles of a steady request but not
the three budgets above. Where short sectors follow each other, more feeders
meet on one bank (five within 8 cycles after sectors of 7, 2, 1, 2 and 3
windows, where a request waited 7 cycles). We have no proof that these three
requests always meet their budgets, and they rest on simulation. R2 never
fires in any bench run, and the design review's cycle model of the feeders
and banks (review items E1 to E3) ran about 200,000 cases of mixed sector
lengths up to 40 windows with gaps at and after start beats. No paced step
missed its sample there, with at least 1 cycle to spare, the previous
window's last request was granted by T, and the words with 6 and 3 cycles
waited at most 1 and 2.

A three-word store would leave one free slot at T+3 and cut the steady slack
from 11 to 6 cycles against waits of up to 7.

The R2 assertion in det_feeder checks that a paced step always finds its
sample stored. It never fires in any bench run, among them back-to-back
sectors whose length changes every few hundred cycles and sectors with short
input gaps (run start_budget).

Capacity
--------

The buffer holds 40,960 samples. The longest sector (426 windows) has 40,896
samples in 8180 words, so a whole sector stays stored for a rerun with 12
words to spare. A rerun reads only the most recent sector, and sample beats
are dropped while it runs, so nothing is written during a rerun.

In a first pass a running window at step t reads position 96w-16+t, no
earlier than beat 16w-3 + floor((t+2)/6) plus the delays. The writer is then
at most 6(t + D + 2) positions further on, so the readers lag the writer by
less than 5 x 128 + 6 x 13 = 718 positions (144 words). A word is overwritten
only 8192 - 144 = 8048 words after the oldest word still read. With gaps,
writer and readers stop together and the bound holds.


A-priori store
==============

Each tile holds 22 rows of six a-priori values, because a window's 128
positions span 22 beats. The top raises prior_capture for the tile of window
w on rerun beats 16w-3 to 16w+18 (window 0: beats 0 to 18), with prior_first
on the first. Step t of a window reads row (t + off) / 6, lane (t + off) mod 6,
with off = 0 for window 0 and 2 otherwise. Every a-priori value is 0 in a
first pass and on blank steps.

A prior beat taken at edge P is in the tile's pin register at P+3 and in its
row at P+4. The first step of its positions is paced by the step view and is
in the tile's pin register at P+12 at the earliest.

With continuous prior beats, window w captures row k at the tile's pin
register at P+3+k, where P is the edge of its beat 16w-3. Window w-8 on the
same tile last reads row k at its step t = min(6k+3, 127), in the pin
register at P-128+D+2+t. The margin is 129+k-D-t cycles, which is 115-5k for
k <= 20 and 12 for row 21. The tile reads a row one cycle after the step
leaves its pin register, so the tightest row keeps 11 cycles.


Reorder buffer and output
=========================

Slot mapping
------------

Each tile's collector packs its window's LLRs ten to a word. A window takes
ten words, of which the last holds six. Window g goes to slot g mod 51, and
word k of slot s is at address 5s + floor(k/2) of RAM k mod 2. The two
fakeram_256x64 thus hold 51 slots in 510 of their 512 words, and every
collector and the reader alternate between them. LLR lane l of a word is bits
6l+5 to 6l.

A slot is busy from its window's start to its last beat, about 160 cycles in
continuous traffic, and a new window starts every 16 cycles, so about ten
windows hold a slot at once. With stalls the count stays far below 51. Window
g+51 can start only after beat 16g+813, which is at least 795 beats after the
last beat that window g needs (16g+18). By then window g and every window
before it have all their samples, and they leave within a few hundred cycles.
The slot_free assertion in det_reorder checks that a window never starts
with all 51 slots busy.

Collectors
----------

Each collector has two 60-bit entries, one per RAM, filled in place. The
reader has first claim on each RAM. A write that has waited two cycles is
urgent and goes before the reader, and the collectors share a RAM round
robin, so a write request is granted within 9 cycles. The reader must come
first in the normal case, because with writes first the eight collectors lock
onto the reader's RAM phase and leave it one read in two cycles.

Word k completes in cycle x and is written by x+10. Its entry next takes word
k+2, whose first LLR comes at x+11 at the earliest, so two entries are enough
with one cycle to spare. Word 9 holds six LLRs and waits for word 8. It is
written at most 14 cycles after it completes, and its entry next takes word 1
of the tile's next window at least 43 cycles later. Without the urgent rule a
write can wait about 15 cycles and overflow an entry.

Reader
------

A count of written words per slot gates the reader. Word k of a slot is read
only when the count is above k, and a window's words are written in order, so
a stalled tile pauses llr_valid and never lets an older window's words out.
In the review case R3 the samples stop for 100 cycles after sample 96w+95.
The tile stops at step 112 with LLRs 0 to 79 out, so words 0 to 7 are
written. The reader stops at word 8, and beats 13 to 15 wait for the tile.

Let F be the cycle in which a window's first LLR is on its tile's pins and R
the cycle in which its beat 0 is on llr_*. The collector starts a timer at
the first LLR and requests the start of the slot when the timer reaches 85,
or 98 for a window 0. The request, the ready flag and the output register add
5 cycles, so R = F + 90, or F + 103 for a window 0.

A word can be on llr_* 7 cycles after its last LLR is on the tile's pins
(collector register, write grant, RAM write, read, gearbox store and output
register). Beat 15 is exactly word 9, whose last LLR is on the pins at F+95,
so R >= F + 87, and the other words bind less. With the RAM conflicts of
steady traffic the output block's scratch bench needed R >= F + 88. R = F + 90
keeps 2 cycles of margin.

Window 0 emits its first LLR at step 16 and window 1 at step 32, 13 beats
later. Let S be window 0's first step and Dt the delay from a step to its LLR
on the tile's pins. Gapless output needs R(1) = R(0) + 16. With
R(1) = F(1) + 90 = S + 13 + 32 + Dt + 90, window 0 must start at
R(0) = S + 119 + Dt = F(0) + 103, which is the timer of 98. A sector of W
windows ends its last beat at R(W-1) + 16 = S + 16W + 119 + Dt, and the next
sector's window 0, with its first step at S + 16W, starts its output exactly
then. Sectors of any length therefore follow each other without a gap. A
window 0 is the first window after reset or after a window with win_last.

In steady traffic R(g) is the latest of R(g-1) + 16, the timer and the data.
Once a run's first window 0 has started, every later timer ends exactly at
R(g-1) + 16 with the data 2 cycles early, so llr_valid has no gap and the
output runs at 6 LLRs per cycle. The rule counts from the first LLR and does
not depend on Dt or on the scheduler's delays. After a stall the timers put
later windows back at F + 90, and the output is gapless again. With a timer
of 80 the case R3 still passes in the output block's scratch bench, but
windows pause inside themselves after random gaps.

Gearbox
-------

The gearbox turns words of ten into beats of six. A window's 96 LLRs make
exactly 16 beats, so no beat mixes two windows. A read reaches the gearbox
store 3 cycles after it is issued and a beat can need two words, so a store
of four words is the least for one beat per cycle. The store holds five, so a
read held back by an urgent write does not cost a beat. llr_sector_end is
high on the 16th beat of a pass's last window, and llr_data is zero while
llr_valid is low.


Passes and commit
=================

Passes
------

A pass is the first pass of a sector or a rerun. It runs from its first beat
until its last LLR beat (the one with llr_sector_end) has left. The edge at
which a beat first finds it over is given in the Nemophila-DET Interface,
section Sectors and passes.

- A sample beat is taken unless a rerun is running, in which case it is
  dropped and STATUS.SAMPLE_DROPPED is set. A sample beat when no sector is
  open starts a new sector, so sectors follow each other without a gap.
- The sector length W is the committed SECTOR_LEN at the sector's first
  beat, including a commit request taken at that beat. A committed value of 0
  counts as 1, and values above 426 count as 426.
- A first pass uses a-priori values of 0.
- A prior beat starts a rerun only if no pass is running (no sector partly
  received and no LLR of any pass pending), the stored flag is set, and no
  sample beat is taken in the same cycle. The rerun uses the stored sector's
  own W and takes 16W prior beats. Prior beat b holds the a-priori values of
  positions 6b to 6b+5.
- Any other prior beat is dropped and sets STATUS.PRIOR_DROPPED, unless it
  belongs to the running rerun. Prior beats beyond a rerun's 16W, while its
  LLRs are still pending, are dropped.

The rerun re-reads the stored sector from the sample buffer at the pace of
the prior beats, window by window as in a first pass.

Stored flag
-----------

The stored flag (STATUS.SECTOR_STORED) is set when a sector's last sample
beat is taken. It is cleared by the det_clk reset and when a new sector's
first beat is taken. Only the most recent sector can be rerun.

Same cycle
----------

When a sample beat and a prior beat that would start a rerun arrive in the
same cycle, the sample beat wins. A new sector starts and the prior beat is
dropped. The rest of that would-be rerun is dropped as well, because a pass is
then running.

Commit
------

Ring writes to tile coefficients, SECTOR_LEN and LLR_SCALE land in pending
registers and have no effect until COMMIT is written. COMMIT sets a request.
The request is taken at the first taken beat of the next pass. SECTOR_LEN
(for new sectors only), LLR_SCALE and every tile's coefficients then become
the committed set. A COMMIT written in the cycle of a take leaves the request
set for the pass after.

The tiles receive one cfg_commit pulse. It is registered at T0+1, where T0 is
the edge of the pass's first beat, and is in the tiles' pin registers at
T0+3, 10 cycles before window 0's feed_start at T0+13. The previous pass's
last window started at least 16 beats earlier, so its feed_start was in the
pin registers at least 6 cycles before cfg_commit. The committed scale
reaches the tiles' cfg_scale pin registers at T0+4.

Every window copies the committed coefficients and scale into its own working
set when it starts. A pass therefore never mixes two sets, and all windows of
a pass use one set.


Resets
======

det_rst_n and ring_rst_n are asynchronous active-low pins. Each is sampled by
two scan flops of its own domain (det_sync), which give a synchronous
active-high reset. Every reset in the design is synchronous in assertion and
release, and the clocks run during reset. The top's det_clk reset reaches
each tile through one register stage in the top and the tile's own pin
register. The exact edge rule at the ports is given in the Interface note,
section Resets.

A det_clk reset alone returns everything in the det_clk domain to its reset
state. This covers the open sector, windows in flight, LLRs not yet out, the
stored flag, STATUS and every configuration register, pending and committed.
After release the next sample beat starts a new sector of the reset length
(426 windows) or of a newly committed length. A station that waits on the
det_clk side returns status 0x03.

The tiles see the reset two register stages after the rest of det_top and can
still present LLRs of old windows for a few cycles after it ends, so the LLR
collectors ignore the tile pins for 9 cycles after the reset.

The stations see a det_clk reset through a handshake in det_reset. From the
first cycle of the reset, a det_clk register (announce) shows it to the ring
side through a ring_clk synchronizer, and the ring side echoes it back through
a det_clk synchronizer. announce falls only once the echo has come back and
the reset has ended. The stations' det_clk side stays in reset from the
first cycle of the reset until announce falls, so no station starts an access
in the cycle in which the registers that it writes are reset. The ring side therefore sees every det_clk reset, however
short, and aborts each access that waits in its station before any station
can make an access again. A waiting access is answered 0x03 with no access
after the reset, or 0x01 if the det_clk side had finished it and its
acknowledge reached the ring side first. If a reset comes while the echo of
the previous one is still high, announce waits for that echo to fall before
it rises, so a stale echo never ends a new announcement. The stations' det_clk
side also stays in reset during that wait. An abort leaves the access fields
unchanged, since the request may still be high at the det_clk side, and the
answer carries DATA 0x00 for every status but 0x01.

Four details keep the abort and the access exclusive:

- A station never raises its request while its synchronized announce is
  high.
- The ring side registers the echo from its synchronized announce at the
  same edge at which it aborts and drops the request, so the echo never
  reaches the det_clk side ahead of the request's fall by more than a
  synchronizer's uncertainty of one cycle.
- The det_clk side starts an access only on a request that it has seen low
  since it left reset, so a request that is still high in that cycle is
  answered as stale, without an access.
- The read data and stale flag registers are not reset, so an acknowledge
  that reached the ring side before the reset carries the data read.

A ring_clk reset alone returns every station to idle, and a packet in flight
is lost. det_clk traffic is not disturbed.

Because no ASAP7 scan flop has an asynchronous reset, the synchronizer flops
are ordinary scan flops on chains of their own domain.


Clocks, modes and test
======================

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Clock
     - Use
     - func
     - shift
   * - det_clk
     - detector, media rate / 6
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ring_clk
     - register ring, asynchronous to det_clk
     - 10 ns
     - 10 ns

The two modes are func and shift. Shift is held by scan_en = 1. Every flop is
a scan flop.

det_top has 17 chains at its ports, 16 on det_clk and one on ring_clk. Each
tile has two chains of its own. Top chain c (0 to 15) carries the top's share
of det_clk flops and then passes through chain c mod 2 of tile c / 2. Chain
16 carries the ring_clk flops. Chains never mix clocks. In the RTL the
scan outputs are tied, and the flow stitches the chains.

Clock gates are ICGx1_ASAP7_75t_R cells behind the det_clock_gate wrapper,
with SE tied to scan_en so that every gated clock runs in shift. In the tile
the ACS, survivor and reliability registers are gated on the step enable, the
a-priori rows on capture and the coefficient registers on write or commit.
The top gates per unit where it pays.

Top clock distribution
----------------------

det_clk enters on the west edge. Its top-level distribution is built by the
flow from the floorplan, and the tree builder adds only the leaf trees:

- A trunk of BUFx12f buffers, at most 60 um apart, runs up the west edge to
  the channel above the SRAM strip and east along it to the centre of the
  tile columns. Every det_clk path shares this trunk.
- There the tile H-tree splits twice along the channel to the four tile
  columns. Each column drives one buffer next to the lower tile's pin and one
  in the channel between the rows, next to the upper tile's pin.
- The register H-tree starts at the same point. It splits three times along
  the channel into eight columns over the registers' span. Each column has a
  tap over the band, one in the channel above the strip and one in the
  channel between the rows, and each register joins the nearest tap of its
  column. The clock gates of a column have a tap of their own.
- The tree builder builds a leaf tree below each tap and below each clock
  gate, and the whole tree of ring_clk, which stays in the west end of the
  strip.
- Each SRAM clock pin (25 fF, the load of about 50 flops) gets a driver of
  its own, of the leaf buffers' size, on the net that feeds the leaf buffer
  of its nearest free flop. It is then clocked with that flop. On a leaf
  net itself it would take the net's slew past 60 ps at TT.

The flops behind a clock gate are clocked later than free flops, by the
gate and the tree below it (about 100 ps at SS). Delay buffers close that
gap. The flops behind each gate form a group, as do the flops of each free
tap. Every group gets delay buffers at its gate or tap until its mean
arrival is level with the latest group's, in steps of about 25 to 30 ps. Then each
tile pin gets delay buffers until it leads the registers' mean arrival by
the tile's own insertion delay, and the registers' root gets them instead if
even the latest tile pin comes too late. Arrivals are taken at SS with
placement parasitics, as the mean of early and late arrival.

A tile pin leads by the tile's largest insertion (its max_clock_tree_path),
not by the mean of its registers, so the tile's flops are clocked at or
before the top's. Hold on a path into a tile can only be mended inside the
tile, and this alignment gives it the margin. Hold on a path out of a tile
then needs delay at the top, where the top's hold repair sees it through the
tile's Liberty view.

The insertion delay follows from this structure. Each tile's own tree takes
245 ps at SS (the mean of the rise and fall max_clock_tree_path of its
Liberty view, 147 ps at FF). The farthest tile pin is about 480 um of wire
from the clock pin, so the tile pins are clocked at about 370 ps at SS. The
registers must then be clocked at about 370 + 245 = 615 ps. The register
H-tree and a free tap's leaf tree give about 470 ps, a gate's leaf tree
about 600 ps, and the delay buffers bring the rest level.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Planned det_clk arrival (mean of early and late)
     - SS (ps)
     - FF (ps)
   * - tile pins
     - 370 to 385
     - 240
   * - tile registers (pin plus the tile's own tree)
     - 615 to 630
     - 387
   * - top registers, mean
     - 640
     - 395
   * - top registers, spread
     - 60
     - 40
   * - target script limit on the latest top register
     - 700
     -

The figures are from the clock stage of a placed top (placement
parasitics), so routing will move them by some tens of ps. Sign-off's limit
on port registers (within 58.8 ps of the mean) holds because every register
group is balanced, and not only those at the ports.

After routing, the repair stage may clock a register later on purpose. A
register that misses setup on the extracted wires, while every path that it
launches has at least 100 ps to spare, gets its clock pin behind a BUFx4 of
its own on its leaf net (about 25 ps at SS, two at most in a round). A
buffer goes in only while every register behind it stays before 690 ps and
within 48.8 ps of the mean at SS, 10 ps inside the limits of the table above
and of the target script, which leaves room for the reroute. This is meant
for the store registers of an upper tile's feeder, which sit in the channel
between the rows. Their north tap shares only the trunk and the register
H-tree with the band's tap that clocks the head register launching into
them, so OCV on the rest costs them about 90 ps at SS (det_top_route_7).


Floorplan
=========

Die
---

The die is 447.55 x 238.68 um. Two rows of four tiles sit above a south
strip that holds the SRAMs and the feed logic. The channels between tiles,
and between the lower row and the strip, are at most 10 um wide.

The die was first estimated from a tile of about 100 x 72 um, which came from
28,000 cells of about 4,000 um2 after scan, clock tree and repair at 56%
utilization (4,000 / 0.56 = 7,140 um2). That gave a die of about
440 x 230 um. The floorplan now follows from the placed tile at L = 3 (run
det_tile_place_2). Its core is sized from the scan netlist at 56% and is
99.7 x 71.8 um, in a tile die of 101.92 x 73.99 um. The top floorplan script
rounds every position down to the site and row grid, so no channel exceeds
10 um. The measured die (run det_top_place) is built up as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - width: 5.0 + 4 x 101.92 + 3 channels of 9.97 + 5.0
     - 447.55
   * - lower SRAM row (a turned fakeram7_2048x39 is 20.33 high)
     - 5.05 to 25.38
   * - logic band between the pin edges
     - 25.38 to 45.36
   * - upper SRAM row
     - 45.36 to 65.69
   * - lower tile row, after a 9.91 channel
     - 75.60 to 149.59
   * - upper tile row, after a 9.98 channel
     - 159.57 to 233.56
   * - height with a 5.1 margin
     - 238.68

The macros take 75,276 um2 of the 105,344 um2 core.

SRAM strip
----------

- Each macro row holds two fakeram7_2048x39, turned to lie flat
  (166.6 x 20.33 um), and one fakeram_256x64 (42.0 x 16.72 um when turned).
  The reorder RAMs are at the east end, next to the decoder's pins, and the
  buffer RAMs follow to the west.
- The fakeram pins are all on one long edge, and every macro turns that edge
  to the band (upper row R90 with pins facing south, lower row R270 with pins
  facing north).
- place_macro cannot snap a quarter turn to the tracks, so the floorplan
  script moves each SRAM west by up to 47 nm until its pins sit on M5 tracks.
- Every macro, tiles included, has a 2 um halo, and the rows are cut to it.
- The feed, collection and reorder logic sits in the band.
- The ring stations, the reset synchronizers and the clock entry sit in the
  west 54 um of the strip.

Global route of the placed top on M2 to M7 (run det_top_place) has no
overflow, and every connected signal pin of the turned SRAMs has a route
guide over it, so the turned macros' M4 pins can be reached.

Buses to the lower tiles go straight up across the upper macro row on M5 to
M7. Buses to the upper tiles cross the lower tiles on M7 and drop to their
south-edge pins in the channel between the rows. Repeater flops may sit in
the channels. Every tile input except the configuration bus passes one
repeater register of its own tile, placed near the tile, so all tiles see a
beat in the same cycle and no segment exceeds the 300 um of the port budget.
This covers the feed, the a-priori broadcast, cfg_commit, cfg_scale and the
tile reset. The configuration bus between a tile and its ring station
(cfg_valid, cfg_write, cfg_addr, cfg_wdata and cfg_rdata) has no repeater,
because the station samples cfg_rdata a fixed 4 cycles after cfg_valid.
From the stations at the west end the far tiles' pins are up to about 500 um
away, beyond the 300 um of the budget, so this path rests on the flat timing
of the first routed database.

Tile
----

The tile's signal pins are on its south edge on M5. In the placed tile (run
det_tile_place_2) the coefficient registers lie in the south-west and the
a-priori store in the south-east. The branch metric unit runs across the
middle, with the ACS above it, the survivor memory to the north-west and the
reliability unit to the north-east.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Signals
     - Power
   * - det_tile
     - M1 to M6
     - own grid on M1 to M6, pins on M6
   * - det_top
     - M1 to M7
     - rails and M5 and M6 straps for its own cells, M7 to M9 over the die


Power and IR drop
=================

We estimate about 30 mW per tile, 3 mW per fakeram7_2048x39 and 2 mW per
fakeram_256x64. Over the placed tile of 101.9 x 74.0 um that is 4.0 W/mm2,
and the die as a whole comes to about 300 mW or 2.8 W/mm2, which leaves about
45 mW for the top's own logic and wiring. These are estimates until the power
run of the first full pass.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The tile gets 0.6% (from its M6 pins to its cells) and the
top 2.4% (from the feed points to the tiles' pins and the top's cells). The
top's share must be met at about 4 W/mm2 over the tiles, which point feeds at
a coarse pitch cannot do. We therefore assume each rail's bumps on a 40 um
grid with 16 um pads, and feed the IR analysis over each pad's footprint on
M9. The bump plan is our assumption and is stated for the SoC in the
Integration Notes.

The top grid was sized by hand estimate with the power above, and not left at
stock settings. Its own cells get the tile's rails and M5 and M6 straps at
5.4 um pitch. Over the whole die it has:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Layer
     - Width (um)
     - Pitch (um)
     - Connects to
   * - M7
     - 0.544
     - 10.8
     - tile M6 pins (V6 at 0.078 um cut pitch)
   * - M8
     - 1.6
     - 8
     - M7
   * - M9
     - 1.6
     - 8
     - M8 (V8 at 0.114 um cut pitch), bump pads

The turned SRAMs' M4 pins join the M6 straps through stacked vias. The cut
pitches are set because V6 and V8 arrays at the default pitch break the cut
spacing rules.

The estimate (run det_top_place) takes 30 mW over 7,540 um2 at 0.7 V, which
is 5.7 A/mm2, so each 16 um pad on the 40 um grid feeds about 9.1 mA. With
20% of each of M8 and M9 on each rail, and M8 taken at the 0.4 ohm per square
used for M9, the mesh behaves as a sheet of about 2 ohm per square. Spreading
9.1 mA from a pad over its 40 um cell drops about 1.4 mV (0.2%), and the M7
straps add well under 1 mV. This is a hand estimate, not an analysis. Sign-off's
static IR run on the bump plan later read 0.150% in the tile
(det_tile_signoff_5) and 0.57% at the top (det_top_signoff_6).

Leakage recovery
----------------

Both levels are closed with cells of all three flavours. Once a level is
closed, an ECO moves its cells to a higher Vt in place, SLVT to LVT to RVT,
the leakiest first. The flavours share footprint and pins, so the routing
stays and only the GDS is written again. A cell moves wherever setup at SS
and hold at FF, with the constraints' derates and uncertainty and the
extracted parasitics, stay at or above the closed level's worst slack, or
at zero where that is negative, and no failing path gets worse. Clock tree
cells keep their flavour. In the tile, so do the port registers and the
cells between them and the pins, so that the tile's timing views keep the
arcs that the top was closed against.

The plan after recovery is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Standard cells by count
     - Leakage at TT on the workload
   * - det_tile
     - at most 25% SLVT and at least 30% RVT
     - at most 0.015 mW, against 0.109 mW in run det_tile_signoff_4
   * - det_top
     - at most 25% SLVT and at least 30% RVT
     - at most 0.80 mW, against 0.852 mW in run det_top_signoff_3

Fill, taps and ties are left out of the counts. The leakage figures follow
from the TT Liberty leakage of the cells that the closed layouts' slack lets
move. The top's figure holds its own cells and the SRAMs, whose views are
typical only, so that their 0.773 mW is an estimate and does not change.
The tiles' leakage counts at the tile level.


Tile port budgets
=================

Every tile port is registered inside the tile next to its pin. The budget
lets a top flop, up to 300 um of wire and the tile's input flop meet in one
det_clk cycle at SS with 35 ps of setup uncertainty and 5% OCV. For buffered
M5 to M7 wire in ASAP7 at SS we estimate 60 to 80 ps per 100 um. This is an
estimate, to be replaced by the flat timing of the first routed database.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item (top flop to tile input flop)
     - ps
     - with 5% OCV
   * - period
     - 1176
     -
   * - setup uncertainty
     - -35
     -
   * - skew between port registers (each within 30 ps of the mean)
     - -60
     -
   * - OCV on about 500 ps of clock path that the two flops do not share
     - -50
     -
   * - available for data
     - 1031
     -
   * - scan flop clock to Q at SS
     - 100
     - 105
   * - 300 um of buffered wire at 80 ps per 100 um
     - 240
     - 252
   * - tile pin to input flop
     - 30
     - 32
   * - input flop setup
     - 40
     - 40
   * - total
     -
     - 429

The path needs 429 ps of the 1031 ps available, so it closes with about
600 ps to spare. We split it at the tile pin. The tile's constraints set an
input delay of 0.80 ns and an output delay of 0.80 ns on every det_clk port,
relative to the mean clock arrival at the port registers, with minimum
delays of 0. Inside, an input then has 1176 - 800 - 35 = 341 ps for about
72 ps of pin wire and setup, and an output has 341 ps for about 137 ps of
clock to Q and pin wire. Outside, an input path needs about 447 ps (clock to
Q, wire, skew and OCV) and an output path about 382 ps (wire, setup, skew
and OCV), both within 800 ps. The flat timing of both levels, a script of the
project's own, checks the whole path.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Derivation
   * - list size L
     - 3, the value of 2, 3 or 4 whose tile cell count at synthesis, buffers
       and ties aside, is nearest the planned 28,000 cells (see Cells).
   * - window
     - 16 warm-up, 96 output and 16 tail steps. The tail equals the survivor
       depth of 16, so the last output bit is decided at the last step.
   * - sample buffer
     - 4 x 2048 words of 5 samples = 40,960 samples, against 96 x 426 =
       40,896 for the longest sector (8180 words).
   * - start delay D
     - 11 cycles, 8 for the first step's two words and 3 for their bank
       waits.
   * - feeder store
     - 4 words, the one in use and three ahead, for 11 cycles of steady slack.
   * - reorder buffer
     - 2 x 256 words = 51 slots of 10 words, against about 10 windows in
       flight.
   * - collector
     - 2 entries of 10 LLRs, one per RAM.
   * - gearbox store
     - 5 words, one more than one beat per cycle needs.
   * - reader start
     - 85 cycles after a window's first LLR, 98 for window 0.
   * - a-priori store
     - 22 rows of 6 values, the beats that a 128-step window spans.
   * - path metric
     - 11 bits, because the stored spread is at most 5B = 680 for L = 3 and
       compared pairs differ by at most 816 < 1024.
   * - branch metric
     - 8 bits, 0 to 136 (noise 120 plus a-priori cost 16).
   * - survivor path
     - 16 bits per entry, 8L = 24 entries per tile.


Performance
===========

Latency
-------

The limit is 160 det_clk cycles from the edge that takes a sample beat to the
edge that launches its LLR beat, less the idle input cycles between the sample
beat and the last beat that its window waits for (Nemophila-DET Interface,
section Sectors and passes). In a first pass that beat can be one later than
the beat of the window's last position, because a feeder steps on whole buffer
words of five samples. In continuous traffic every LLR has the same latency,
because output beat j of window w holds the positions of sample beat 16w+j and
leaves j cycles after beat 0. For a window w >= 1 the parts are:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part
     - Cycles
   * - start beat 16w-3 to the first step in the feed register (D)
     - 11
   * - repeater register to the tile's feed pins
     - 1
   * - first step to step 32, the first that emits
     - 32
   * - feed pins to the LLR on the tile's pins
     - 12
   * - first LLR on the tile's pins to beat 0 on llr_*
     - 90
   * - less the 3 beats from the start beat to sample beat 16w
     - -3
   * - total
     - 143

Window 0 gives the same total with its first LLR at step 16 and a 103-cycle
reader start. The bench measures the worst latency in every run and reports
it in the workload run as ``FIGURE latency_cycles``. With all twelve runs passing
(signoff run --only design,bench), the worst latency is 143 cycles in every
run, 17 cycles inside the limit. The bench subtracts input gaps that hold a
window back, as described in Testbench vectors of det_top, section Timing
conventions.

Throughput
----------

The workload run reports ``FIGURE llr_per_kcycle`` 6000 on four back-to-back
sectors, which is gapless output at 6 LLRs per cycle from the first LLR to
the last.

Cells
-----

The tile counts come from the flow's synthesis of det_tile at SS (yosys and
abc, flops in LVT, logic in LVT, RVT and SLVT, delay mapping), before scan
insertion, placement buffering and the clock tree (run det_tile_list_size).
The size check of sign-off holds a synthesized netlist to its planned cell
count without buffers and ties, so the list size rule counts cells the same
way. Buffering follows the placement and is redone by every later stage.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Cells
     - Buffers and ties
     - Counted cells
     - Area (um2)
   * - det_tile, L = 4
     - 35,383
     - 1,769
     - 33,614
     - 4,361
   * - det_tile, L = 3
     - 30,445
     - 1,446
     - 28,999
     - 3,761
   * - det_tile, L = 2
     - 25,920
     - 1,085
     - 24,835
     - 3,248

L = 3 is 999 cells over the planned 28,000, L = 4 is 5,614 over and L = 2 is
3,165 under, so LIST_SIZE is 3. An earlier count from a first mapping to RVT
cells alone, with the plain adder map, is superseded by these. The counts
move with every RTL change and come from one snapshot of the tile RTL.

The top was first estimated at about 15,000 cells of its own. Its planned
size is 38,609 cells at synthesis, tiles and SRAMs aside, in the flat netlist
that the flow maps with the tiles as black boxes (run det_top_signoff_3).
Without buffers and ties that is 36,347 cells, which the size check holds to
1.5 times the 30,000 cells of the locked limits. The locked count is a ceiling
at twice the first estimate and is not restated. The repeater registers are
kept once per tile instead of merged, which adds 280 flops to the count.

Synthesis flattens the top, so its breakdown by unit comes from the same
synthesis with the hierarchy kept (make top-unit-sizes). Each unit is then
mapped on its own, so no constant propagates and no logic is shared across
unit ports, and the units add up to 46,901 cells, 8,292 (21%) more than the
flat netlist. The difference includes 1,610 buffers and ties and 163 flops.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Unit
     - Instances
     - Cells
     - Flops
     - Buffers and ties
   * - input and packer (det_input)
     - 1
     - 1,779
     - 232
     - 129
   * - sample buffer (det_sample_buffer)
     - 1
     - 4,279
     - 348
     - 623
   * - scheduler (det_scheduler)
     - 1
     - 2,038
     - 433
     - 136
   * - feeders (det_feeder)
     - 8
     - 20,805
     - 3,128
     - 1,054
   * - a-priori broadcast (det_prior_dist)
     - 1
     - 441
     - 62
     - 20
   * - LLR collectors (det_llr_collect)
     - 8
     - 6,080
     - 1,440
     - 1,280
   * - reorder buffer (det_reorder)
     - 1
     - 4,983
     - 554
     - 354
   * - gearbox (det_gearbox)
     - 1
     - 1,381
     - 352
     - 81
   * - ring stations (det_ring_station)
     - 9
     - 3,817
     - 673
     - 178
   * - top registers and commit (det_top_regs)
     - 1
     - 236
     - 45
     - 12
   * - reset synchronizers (det_reset)
     - 1
     - 15
     - 6
     - 0
   * - repeaters and scale register (det_top)
     - 1
     - 1,047
     - 496
     - 5
   * - sum of the units
     -
     - 46,901
     - 7,769
     - 3,872
   * - flat netlist
     -
     - 38,609
     - 7,606
     - 2,262

The first estimate is exceeded mostly by the eight feeders and the eight LLR
collectors, which take 20,805 and 6,080 cells, 57% of the sum. Each feeder
holds 391 flops, 156 of them in its four-word store, and each collector holds
180.

Placed timing
-------------

Every figure below is at SS with 5% OCV, 35 ps of setup uncertainty and
ideal clocks unless stated, with scan flops and clock gates in.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - Value
     - Run
     - Note
   * - det_tile placed die, utilization
     - 101.9 x 74.0 um, 55.9%
     - det_tile_place_2
     -
   * - det_tile setup WNS / TNS, placed (ps)
     - +184.5 / 0
     - det_tile_place_2
     - worst endpoint an output port
   * - det_tile setup WNS / TNS after the clock tree (ps)
     - +112.4 / 0
     - det_tile_cts_2
     - clock tree built, placement parasitics
   * - det_tile hold after the clock tree, FF (ps)
     - +9.0
     - det_tile_cts_2
     - 636 hold buffers
   * - det_tile port registers from the mean arrival, SS (ps)
     - -12.1 to +16.1
     - det_tile_cts_2
     - limit 30
   * - det_top die
     - 447.55 x 238.68 um
     - det_top_place
     -
   * - det_top setup WNS / TNS, placed (ps)
     - +15.7 / 0
     - det_top_place
     - estimate
   * - det_top worst slack across a tile pin (ps)
     - +766.3
     - det_top_place
     - estimate
   * - det_top global route overflow
     - 0
     - det_top_place
     -

The det_top figures are estimates, because the tile's timing and abstract
views were written from its placed database (no clock tree, placement
parasitics) and the fakeram views are typical only. The worst top path runs
from the scheduler's count of open windows through the rerun start and the
a-priori distribution into prior_capture, about 25 gates deep with 150 ps of
wire between the scheduler at the west end and the band. The feeder's path
through the bank arbiter into a buffer RAM address has +76.7 ps. Either path
can take a register stage if routing or the clock tree costs more slack. Flat
timing across the tile boundary, hold at FF on the top and the shift mode
were not run on that placement.
