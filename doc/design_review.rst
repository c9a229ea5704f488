=============================
Nemophila-DET Design Review
=============================

The plan was reviewed before any design work by working concrete cases
through it: area and pins against the floorplan, timing budgets across the
tile boundary and the corners, the clock and power plans, and the design's
own hazards. Each finding below has its failing case, its severity, the fix
now in the Nemophila-DET Specification, and the test or run that covers it.
R1 to R10 come from the review of the plan, S1 to S3 from the review of
the refined plan, and C1 to C6 from the review of the top's clock
distribution, which replaced the first pass's stock tree. D1 was found while the schedule proof was written, and D2
in the reference model's test channel. D3 and D4 were found by directed
simulations of det_top after its layout had been signed off. All four are
fixed. E1 to E6 come from the review of the fixes for D3 and D4, which worked
its cases on cycle models written from the specification alone.

Testbench runs are named by their +test value. All twelve runs pass on the
current RTL (signoff run --only design,bench), and every run compares every
LLR beat and llr_sector_end bit-exact with the reference model. A run fails
on any RTL assertion. "Passes in" names the runs that check an item, and
"planned" marks a check that has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Window 0 started on sample 0 but ran 128 steps, so its tile stayed
       busy until cycle 128. Window 8 starts on sample 752, in cycle 125, so
       every sector of nine or more windows started a window on a busy tile.
     - high
     - Window 0 has no warm-up and runs 112 steps from the start metrics.
       Windows w >= 1 start on beat 16w-3. The specification proves that no
       window starts on a busy tile.
     - R1 assertions in det_feeder and det_tile, which never fire. Runs
       sizes (1, 8, 9 and 426 windows back to back), rerun and workload.
     - passes in sizes, rerun, workload
   * - R2
     - Running tiles read words 16 apart and cross word boundaries in the
       same cycle. With bank = word mod 4 all eight feeders asked one bank,
       which also took about 1.5 writes per 5 cycles. Tiles stalled, and with
       no slack the lag grew past 160 cycles.
     - high
     - Bank = (word + word div 16) mod 4, two feeders per bank, a four-word
       store per feeder, writes first, then urgent requests, then round
       robin. The specification derives the worst wait.
     - R2 assertion in det_feeder, which never fires. Run workload with
       llr_per_kcycle 6000 and a worst latency of 143 cycles.
     - passes in workload
   * - R3
     - A gap of about 100 cycles in sample_valid after sample 96w+95 stalls
       the tile at step 112. The reader, started 80 cycles after the first
       LLR, reached words 8 and 9 at about 125 cycles and sent an older
       window's LLRs.
     - high
     - A count of written words per slot gates the reader, and llr_valid
       pauses. The start timer (85 cycles after the first LLR) sets only the
       earliest start.
     - Run gaps, with 100 idle cycles inside a window's tail. Bit-exact
       comparison of every LLR beat.
     - passes in gaps
   * - R4
     - A window's first step needs sample 96w-17, which no feeder fetched, so
       the previous-sample register still held the tile's last window's
       sample (y[207] for window 9).
     - medium
     - The first step carries sample 96w-17 on feed_previous, and window 0
       uses 0. The model does the same.
     - Bit-exact comparison in every run. In run rerun the same sector on a
       first pass and on a rerun with zero a-priori values (other tiles)
       gives equal LLRs.
     - passes in all twelve runs
   * - R5
     - The modulo bound was stated on stored metrics only. Stored metrics
       1000 apart with a branch difference of 100 are 1100 apart, which reads
       as -948 in 11 bits, and the worse path is kept.
     - medium
     - The bound covers stored spread, start offsets and the largest branch
       difference with the a-priori term (816 < 1024), and the branch metric
       saturates at 136.
     - R5 assertion in det_acs_state, which never fires. Run extremes
       (full-scale samples, extreme coefficients and a-priori values). The
       model asserts the bound on unwrapped metrics.
     - passes in extremes
   * - R6
     - Tiles never idle. At window g+8's first step, window g's last steps
       are still in the branch metric and reliability stages, so a
       coefficient write between windows mixed two sets in one window.
     - medium
     - Coefficients and LLR scale are double-buffered, and each window copies
       the committed set into its working set at its start (with S2).
     - Run registers, LLRs compared bit-exact with the model's rule.
     - passes in registers
   * - R7
     - 30 mW per 100 x 72 um tile is 4.2 W/mm2. A drop of 2.7% at 1.6 W/mm2
       with point feeds 50 um apart on this kit scales to about 5 to 7%, far
       over the top's share.
     - high
     - The limit is split 0.6% tile and 2.4% top. Bumps are assumed on a
       40 um grid per rail and fed over each pad's footprint. The top grid
       has M7 straps of 0.544 um at 10.8 um and M8 and M9 straps of 1.6 um
       at 8 um, sized by a hand estimate of about 0.2% drop (run
       det_top_place).
     - IR run of the first full pass on both levels, the top's with the
       bump plan of the Integration Notes. The routed tile drops 0.150% on
       its own grid at 3.04 mW (det_tile_signoff_3). The routed top, fed
       only at the 264 bump points of each rail, drops 12.0 mV (1.71%) at
       65.9 mW on the workload, within its 2.4% (det_top_signoff_1). Both
       figures rest on the typical-only fakeram power, so they are
       estimates, and the workload draws 3.04 mW a tile, a tenth of the
       30 mW that this finding assumed.
     - passes at both levels (estimates)
   * - R8
     - The list size rule could lower L when the tile is not too large. With
       L = 4 at 30,500 cells and L = 3 at 26,500 it would pick 3.
     - medium
     - No change. "Too large" is read as further from the planned 28,000
       cells than a smaller L, and the specification states that rule.
       Cells are counted without buffers and ties, as the sign-off size
       check counts them.
     - Cell counts of det_tile from the flow's synthesis at SS, buffers
       and ties aside, before scan and clock tree (run
       det_tile_list_size): 33,614 at L = 4, 28,999 at L = 3 and 24,835 at
       L = 2. L = 3 is nearest, so LIST_SIZE is 3, and all twelve runs pass
       at L = 3.
     - measured
   * - R9
     - ASAP7 has no scan flop with an asynchronous reset, so a reset
       synchronizer with asynchronous assertion cannot sit on a scan chain.
     - low
     - Both reset pins are sampled by two scan flops. Every reset is
       synchronous in both edges, and the clocks run during reset.
     - Runs det_reset and ring_reset. Scan shift simulation through every
       chain of the flow's netlist.
     - passes in det_reset, ring_reset, and the scan shift simulation of the
       routed tile's two chains (det_tile_signoff_3) and of the routed top's
       17 chains (det_top_route_2, det_top_route_3)
   * - R10
     - A det_clk reset in mid-sector, then a prior beat in the first cycle
       after release. No pass runs, so the beat started a rerun of a sector
       that was never stored whole.
     - medium
     - A stored flag, set by a sector's last sample and cleared by reset and
       by each new sector, gates reruns.
     - Run det_reset. No LLR comes out (an unexpected beat fails the run)
       and PRIOR_DROPPED reads back set.
     - passes in det_reset
   * - S1
     - Blank tail steps with zero-cost branches fill every list with copies
       of the same few paths. All entries then agree on the bit at depth 16,
       and the last 16 LLRs of every sector saturate at +31 or -31.
     - medium
     - Blank steps hold lists and metrics and shift only the paths.
     - Run blank_tail, sectors of 5 and 1 windows with faded ends. Bit-exact
       comparison of every LLR against the model, which holds the lists. A
       direct check that the last LLR of each such pass is not saturated.
     - passes in blank_tail
   * - S2
     - A coefficient update needs several ring writes. Without a commit, a
       window that starts between two of them runs with half of the new set.
     - medium
     - Writes land in pending registers and take effect only at the first
       beat of the pass after a COMMIT, for all tiles at once.
     - Run registers. Bit-exact comparison of the LLRs and sector ends of
       every pass against the model with the set each pass must use. The
       generator confirms that the pending set would change the LLRs.
       Direct checks of read-back values, status codes, COMMIT bit 0 and
       that each write lands inside its sector.
     - passes in registers
   * - S3
     - A sample beat and a prior beat that would start a rerun arrive in the
       same cycle. Both start a pass, and the two passes' windows are
       scheduled onto the same tiles.
     - high
     - The sample beat wins. The prior beat and the rest of that rerun are
       dropped with PRIOR_DROPPED.
     - Run collide, with the prior beat in the same cycle, one cycle
       before and one cycle after the sample beat. Bit-exact comparison of
       the LLRs of the pass that runs. Direct checks that no other LLR beat
       appears and that PRIOR_DROPPED, SAMPLE_DROPPED and SECTOR_STORED read
       back as expected.
     - passes in collide
   * - D1
     - The preload beat of a window w >= 1 needed its own feed cycle, so the
       window occupied the feed port for 129 cycles against 128 beats. In
       continuous traffic window g+8's preload fell in the cycle of window
       g's last step, in every sector of nine or more windows.
     - high
     - No preload beat. det_tile takes the previous sample on feed_previous
       with feed_start, every feed beat is a step, and a window is exactly
       112 or 128 feed beats, so the schedule's equality holds.
     - R1 assertions in det_feeder and det_tile, which never fire in any of
       the twelve runs. Runs sizes and workload in particular.
     - fixed, passes in all twelve runs
   * - D2
     - LLRs saturate whenever no kept entry disagrees. The model gave +31 or
       -31 for about 99.8% of LLRs at ordinary noise, and wrong decisions
       went out at full confidence.
     - high
     - When no entry disagrees, the gap is taken to the smallest last-rank
       metric over the states, a lower bound of the true gap.
     - Bit-exact comparison in every run. The model's self-test
       (model/test_model.py, 14 checks, all pass) checks the rule for both
       decisions and at saturation, and the model checks every bound
       against its unwrapped value.
     - fixed, passes in all twelve runs and in the self-test
   * - D3
     - A window's first words were urgent only while its feeder held fewer
       than three words. The tile's previous window can belong to a sector of
       another length and still hold three store slots when P and Q are
       requested, and with short input gaps two feeders' delayed steady
       requests shared the urgent class. After four 8-window sectors and then
       3-window sectors without a gap, P and Q of window 36 waited 5 cycles
       against 3, and a 20-window sector with eight short gaps made window
       16 miss its start. R2 fired, and without the assertions llr_valid
       showed gaps and latency rose to 145.
     - high
     - A window's first three requests are start requests, which every bank
       serves before any other read. The specification (Start delay,
       Feeders) derives the budget from the previous window's slot use for
       every lane of its last position.
     - Run start_budget (these cases, streams whose length changes every few
       hundred cycles, gap modes 1 and 2), R2 in every run.
     - fixed, passes in all twelve runs
   * - D4
     - A det_rst_n pulse shorter than a ring_clk cycle let the det_clk side
       leave its reset and arm before a station's request rose, while the
       ring side saw the reset one ring_clk edge later and aborted. A write
       of 0xE1 to TAP9 of tile 5, cut 47 det_clk cycles after byte 3 by a
       pulse of 4 cycles, was answered 0x03 and read back 0xE1.
     - high
     - det_reset keeps the reset announced to the ring side until the ring
       side has echoed it, and the stations' det_clk side stays in reset
       until then. An abort leaves the access fields unchanged.
     - Run ring_pulse (pulses of 1 to 10 det_clk cycles at offsets 6 to 49
       on stations 0, 1 and 6, each followed by a read-back), run
       det_reset.
     - fixed, passes in all twelve runs
   * - E1
     - The Feeders section bounded a steady request's wait by three feeders
       on a bank. After sectors of 7, 2, 1, 2 and 3 windows five feeders
       asked one bank within 8 cycles, and the eighth word of window 11
       waited 7 cycles. The stated 6 was also short by one for three reads
       and a write every other cycle.
     - medium
     - No change to the arbitration. The specification gives the 7-cycle
       bound within a sector and states that the three requests with less
       slack (E2, E3 and the fourth word of an o = 4 window) have no proof
       and rest on simulation. The cycle model saw no miss in about 200,000
       cases, with at least 1 cycle to spare.
     - R2 in every bench run, run start_budget.
     - open: no proof
   * - E2
     - The claim that the previous window requests its last word by T-5
       ignored the single pending request. After sectors of 6, 2 and 5
       windows that request went out at T-3 and was granted at T, and with
       the 7-cycle bound of E1 it could be granted at T+4, which would make
       Q of an o = 4 window late.
     - medium
     - The specification states the premise (granted by T+2) and that it
       rests on simulation. The cycle model never saw a grant after T.
     - R2 in every bench run, run start_budget.
     - open: no proof
   * - E3
     - A word requested as soon as it is written after an input gap has 3
       cycles of bank wait, not the fourth word's 6. Sectors of 3, 1, 2
       and 4 windows with a 9-cycle gap after beat 14 give such a word.
     - medium
     - As E1. The cycle model saw such words wait at most 2 cycles.
     - R2 in every bench run; gap modes 1 and 2 in run start_budget.
     - open: no proof
   * - E4
     - In a reading of the plan where the echo is the ring side's
       synchronizer output and the request falls one edge later, the
       det_clk side left reset, saw a request still high and wrote the
       register of a packet then answered 0x03, for short pulses and long
       resets.
     - high
     - No change to the RTL, which registers the echo at the edge at which
       it drops the request, never raises a request while it sees announce,
       and needs a low request after reset. The specification (Resets) now
       states these rules.
     - Run ring_pulse, with every write followed by a read-back, and run
       det_reset.
     - closed by the stated rules
   * - E5
     - In a reading of the plan where the reset clears the station's read
       data, an acknowledge that reached the ring side just before a reset
       was answered 0x01 with DATA 0x00.
     - high
     - No change to the RTL, whose read data and stale flag registers have
       no reset. The specification (Resets) states it.
     - Run det_reset (a read waiting at two short pulses).
     - closed by the stated rule
   * - E6
     - A det_rst_n pulse shorter than a cycle that falls between two edges
       is never sampled low, so it resets nothing, against the Interface's
       sentence that a shorter pulse still resets the det_clk domain.
     - medium
     - The Interface (Edge rule) promises this only for a pulse that is
       sampled low at one det_clk edge or more.
     - None needed; a pulse that no edge samples has no effect.
     - fixed in the Interface
   * - C1
     - An SRAM clock pin (25 fF, the load of about 50 flops) hung on a leaf
       net of about 20 flops raises that net's slew from 39 to 97 ps at TT,
       over the 60 ps clock slew limit, and makes its flops about 40 ps late
       at SS. Port registers on such a net would fall outside sign-off's
       58.8 ps.
     - high
     - Each SRAM clock pin has a driver of its own, beside the leaf buffer
       of its nearest free flop and fed from the same net, so it is clocked
       with that flop and no leaf net carries it.
     - Clock stage of run det_top_route_5 (group arrivals in its log), TT
       clock slew in sign-off's clocks check.
     - fixed, see det_top_route_5
   * - C2
     - With about 640 ps of insertion, two top flops in different columns
       share only the trunk, and 5% OCV on the 460 ps each does not share
       costs about 46 ps at SS. The top's worst paths at placement had
       +15.7 ps with ideal clocks.
     - high
     - No change to the plan. Setup is repaired after the clock tree with
       propagated clocks and after global and detailed routing, and the
       budget table counts OCV on 500 ps of unshared clock path.
     - Setup at SS after the clock stage, global route and the post-route
       repair stage of det_top_route_5 and det_top_route_6, and sign-off's
       slack check.
     - closed: on det_top_route_6 the case came true on tile 5's feeder,
       from its head register on a band tap to the channel between the tile
       rows on a north tap, -56.1 ps on the first extraction. The repair
       stage now clocks such a register later where its own paths have
       room, inside the clock targets (det_top_route_7). On the current top
       it clocks five register groups later, and det_top_signoff_6 passes
       with +7.5 ps
   * - C3
     - Lining each tile pin up by the tile's largest insertion puts the
       tile's flops up to about 60 ps before the top's. A tile output into
       a top flop then needs about 100 ps of data delay at FF for hold and
       has 65 to 70 ps.
     - medium
     - No change to the alignment. The tile's registers are clocked 230.5
       to 268.7 ps after its pin at SS, 252.1 ps on average (det_tile
       targets), so the view's 245.4 ps is close to their mean and the
       early end is about 22 ps, not 60. Hold into a tile can be mended
       only inside the tile, and hold out of a tile is mended by the top's
       own hold repair, which sees the tile's clock-to-output through its
       Liberty view.
     - Hold at FF in the top's repair stages and sign-off, and flat timing
       at FF in both modes.
     - closed: hold +9.3 ps at FF on det_top_signoff_6, and flat timing
       +9.3 ps in func and shift with +10.1 ps across a tile pin
       (det_top_route_9)
   * - C4
     - The target script limited only the latest register, at 700 ps. A
       register at 575 ps passes it and fails sign-off's 58.8 ps port skew,
       and 700 ps is itself 60 ps from a 640 ps mean.
     - low
     - The target script also holds every det_clk register within 58.8 ps
       of the mean at SS and FF.
     - make targets-top, and make test-targets-top, where a register given
       eight extra clock buffers fails it.
     - fixed
   * - C5
     - The plan did not say that ring_clk gets a tree. With the tree builder
       told to build below the det_clk taps only, ring_clk's 400 flops would
       hang on the port's net with far over 60 ps of slew.
     - low
     - The tree builder builds ring_clk's whole tree, as stated in the
       specification.
     - Clock stage of det_top_route_5 (ring_clk arrivals in its latency
       report), sign-off's clocks check.
     - fixed, see det_top_route_5
   * - C6
     - The integration notes gave no det_clk insertion, though the port
       budgets count from the registers' mean arrival, now about 640 ps at
       SS, twice the 300 ps assumed before.
     - low
     - The integration notes give the planned arrivals at each corner.
     - Integration notes, clocks and resets.
     - fixed
