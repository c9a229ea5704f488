=========================
Nemophila-DET Interface
=========================

det_top exchanges three det_clk streams with the SoC on its south edge.
Samples come from the equalizer, a-priori values come from the LDPC decoder
and LLRs go back to it. A byte-wide register ring on ring_clk enters and
leaves on the west edge. None of the ports has back-pressure. The function
behind the ports is given in the Nemophila-DET Specification.


Ports of det_top
================

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - sample_data
     - in
     - 42
     - det_clk
     - six samples, lane i at bits 7i+6 to 7i
   * - sample_valid
     - in
     - 1
     - det_clk
     - a sample beat in this cycle
   * - prior_data
     - in
     - 30
     - det_clk
     - six a-priori values, lane i at bits 5i+4 to 5i
   * - prior_valid
     - in
     - 1
     - det_clk
     - a prior beat in this cycle
   * - llr_data
     - out
     - 36
     - det_clk
     - six LLRs, lane i at bits 6i+5 to 6i
   * - llr_valid
     - out
     - 1
     - det_clk
     - an LLR beat in this cycle
   * - llr_sector_end
     - out
     - 1
     - det_clk
     - with llr_valid, the last beat of a pass
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - ring byte from the host
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - a ring byte in this cycle
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - ring byte to the host
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - a ring byte in this cycle
   * - det_clk
     - in
     - 1
     -
     - detector clock, 100 to 850 MHz in func
   * - det_rst_n
     - in
     - 1
     -
     - asynchronous reset of the det_clk domain, active low
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to det_clk
   * - ring_rst_n
     - in
     - 1
     -
     - asynchronous reset of the ring_clk domain, active low
   * - scan_en
     - in
     - 1
     -
     - shift enable, 1 in shift mode
   * - scan_in
     - in
     - 17
     - see function
     - chains 0 to 15 on det_clk (2t and 2t+1 pass through tile t), 16 on
       ring_clk
   * - scan_out
     - out
     - 17
     - see function
     - chain outputs, stitched by the flow

det_top has no parameter to override.


Beats
=====

Formats
-------

In every beat lane 0 holds the oldest position. Beat b of a pass holds
positions 6b to 6b+5.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bus
     - Lane i
     - Value
   * - sample_data
     - bits 7i+6 to 7i
     - equalized sample, 7-bit two's complement (-64 to 63)
   * - prior_data
     - bits 5i+4 to 5i
     - a-priori value, 5-bit two's complement (-16 to 15), positive favours
       bit 0
   * - llr_data
     - bits 6i+5 to 6i
     - LLR, 6-bit two's complement (-31 to 31, -32 never occurs), positive
       favours bit 0

Transfers
---------

A beat is transferred at a rising edge of its clock at which its valid is
high. The data of a cycle without valid is ignored. Beats can come in any
cycle, with gaps of any length, and the receiver must take every beat.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Max delay
     - Min delay
     - Clock
   * - sample_data, sample_valid
     - 0.47 ns input
     - 0
     - det_clk
   * - prior_data, prior_valid
     - 0.53 ns input
     - 0
     - det_clk
   * - llr_data, llr_valid, llr_sector_end
     - 0.59 ns output
     - 0
     - det_clk
   * - ring_in_data, ring_in_valid
     - 5 ns input
     - 0
     - ring_clk
   * - ring_out_data, ring_out_valid
     - 5 ns output
     - 0
     - ring_clk
   * - scan_in[15:0] in func
     - 0.47 ns input
     - 0
     - det_clk
   * - scan_out[15:0] in func
     - 0.1 ns output
     - 0
     - det_clk
   * - scan_in, scan_out in shift
     - 5 ns
     - 0
     - det_clk or ring_clk at 100 MHz

The scan ports carry no function in func. The tester reads scan_out only in
shift, so in func the chain ends need only reach the pin within the cycle,
less a register's setup time.

Input delays are the time after the launching edge at which the SoC's data
arrives at the pin. Output delays are the time the SoC needs before the
capturing edge. All det_clk outputs are driven from flops. While llr_valid is
low, llr_data is zero and llr_sector_end is low.

Sectors and passes
------------------

The sample stream has no framing pin. A sample beat that arrives when no
sector is open starts a sector of W windows, where W is the committed sector
length at that beat, a commit taken at that beat included (0 counts as 1,
values above 426 as 426). The sector takes
16W beats, and the beat after its last starts the next sector.

A rerun takes 16W prior beats, with W the stored sector's own length. Prior
beat b carries the a-priori values of positions 6b to 6b+5.

Every pass gives 16W LLR beats in position order, and llr_sector_end is high
on the last. A first pass is over for a beat at the edge after the one that
launches its last LLR beat, and a rerun one edge later. Passes leave in the
order they started and never interleave. With back-to-back sectors and no gap
in sample_valid, llr_valid has no gap from the first LLR beat to the last, at
6 LLRs per cycle. A gap in sample_valid or prior_valid pauses llr_valid later.

Every LLR leaves at most 160 det_clk cycles after the beat that carried its
sample (in a rerun, its prior beat). Idle input cycles between that beat and
the last beat that its window waits for are not counted. LLR beat b belongs to
window w = floor(b/16). In a first pass window w waits for the beat that
completes the five-sample buffer word holding position 96w+111, which is beat
16w+18, or beat 16w+19 when w mod 5 is 0 or 4. In a rerun it waits for prior
beat 16w+18. The last window of a pass waits for the pass's last beat.


Ring
====

Packets
-------

The ring is a chain of nine stations: ring_in, station 0, station 1 and so on
to station 8, then ring_out. Station 0 holds the top registers and station k
(1 to 8) serves tile k-1. A packet is four bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Byte
     - Name
     - Content
   * - 0
     - CMD
     - bit 7 is 1 for a write and 0 for a read. Bits 3:0 are the station
       number. Bits 6:4 are ignored and are sent as 0.
   * - 1
     - ADDR
     - register address
   * - 2
     - DATA
     - write data. A read sends 0, and the station returns the read data.
   * - 3
     - STATUS
     - the host sends 0x00, and the addressed station returns a status code

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - STATUS
     - Meaning
   * - 0x00
     - No station took the packet (station number 9 to 15). It comes back
       unchanged.
   * - 0x01
     - Done. A read returns the register in DATA, and a write returns its
       DATA unchanged.
   * - 0x02
     - No such register. A write is ignored, and DATA returns 0x00. The
       station answers at once without a det_clk access, so 0x02 takes
       priority over 0x03.
   * - 0x03
     - The det_clk domain was in reset, or a det_clk reset came during the
       access. DATA returns 0x00. The access had no effect if the reset came
       before it. Since the reset returns every register to its reset value,
       every register holds its reset value afterwards in either case. A
       request that was raised before or during a det_clk reset and is still
       standing at release is answered 0x03 without an access.

CMD and ADDR always return unchanged.

Framing and forwarding
----------------------

Each station counts valid bytes modulo 4 to frame packets, so the host must
always send whole packets. A ring reset restarts the count, and the first byte
taken after it is byte 0 of a packet. Bytes of one packet can have gaps
between them. A station forwards a packet for another station with one
ring_clk cycle of delay per byte and keeps the gaps.

A station absorbs a packet that carries its own number. It performs the
access in the det_clk domain through a four-phase request and acknowledge
handshake with two-flop synchronizers in both directions, and then sends the
four response bytes on four consecutive ring_clk cycles. ring_out_data is
0x00 whenever ring_out_valid is low.

The host keeps one packet in the ring at a time and waits for its response at
ring_out before sending the next. While a station holds a packet, any packet
whose first byte reaches it is dropped whole and never returns.

We count an answer's time from the edge at which ring_in takes byte 3 to the
edge that launches the first answer byte on ring_out. An access takes 12
ring_clk cycles plus its det_clk part, whichever station answers, because the
packet and its answer together pass the other eight stations at one cycle
each and the addressed station adds 4 cycles of its own. The det_clk part runs
from the station's request to the first ring_clk edge that samples the
acknowledge. It is 7 det_clk cycles (two synchronizer flops, a start cycle and
4 cycles of register access) rounded up to whole ring_clk cycles, and one
cycle more when a synchronizer resolves late. An access therefore answers
after 13 cycles with det_clk at 850 MHz, and after at most 20 cycles (200 ns)
for any running det_clk from 100 to 850 MHz.

Status 0x02 takes 9 cycles, and status 0x03 takes 10 cycles when the station
already sees the det_clk domain in reset as it takes byte 3. A det_clk reset
during the access ends it too, at most 24 cycles after the det_clk edge that
first samples det_rst_n low. A host that has no answer 20 cycles after byte 3,
and 24 cycles after the start of any det_rst_n pulse, can take the packet as
lost.


Registers
=========

Every register is in the det_clk domain and is reached through the ring.
Reads return the pending value of a register with a pending set. A det_clk
reset returns every register, pending and committed, to its reset value.

Station 0
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 8 54

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - SECTOR_LEN_LO
     - RW
     - 0xAA
     - 7:0 pending W[7:0]
   * - 0x01
     - SECTOR_LEN_HI
     - RW
     - 0x01
     - 0 pending W[8]. Bits 7:1 read 0, and writes to them are ignored.
   * - 0x02
     - LLR_SCALE
     - RW
     - 0x10
     - 7:0 pending LLR scale, unsigned Q4.4
   * - 0x03
     - COMMIT
     - W, R
     - 0x00
     - A write of any value sets the commit request. A read returns the
       request in bit 0 (1 while not yet taken) and 0 in bits 7:1.
   * - 0x04
     - STATUS
     - W1C, RO
     - 0x00
     - 0 PRIOR_DROPPED (W1C), 1 SAMPLE_DROPPED (W1C), 2 PASS_RUNNING (RO),
       3 SECTOR_STORED (RO). Bits 7:4 read 0.

The reset sector length is 426 windows and the reset scale is 1.0. Other
addresses return status 0x02.

Stations 1 to 8
---------------

Station k serves tile k-1.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 8 50

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00 to 0x0F
     - TAP0 to TAP15
     - RW
     - 0x00
     - 7:0 pending tap[j] of pattern j = addr, signed Q1.6
   * - 0x10 to 0x1F
     - BIAS0 to BIAS15
     - RW
     - 0x00
     - 7:0 pending bias[j] of pattern j = addr - 0x10, signed integer

Other addresses return status 0x02.

Commit
------

Writes to SECTOR_LEN, LLR_SCALE, TAP and BIAS change only the pending set.
COMMIT sets a request, which the next pass takes at its first taken beat.
SECTOR_LEN then applies to new sectors, and LLR_SCALE and every tile's
coefficients to every window of the new pass. A typical update writes the
pending registers, writes COMMIT and reads COMMIT until bit 0 is 0.


Resets
======

Edge rule
---------

det_rst_n and ring_rst_n are asynchronous and active low. Each is
synchronized inside by two flops of its own domain. For det_clk:

- A sample or prior beat is taken at a rising edge E only if det_rst_n was
  high at edge E-2.
- llr_valid and llr_sector_end are low after every edge E at which det_rst_n
  was low at edge E-2.

Let R be the first edge at which det_rst_n is sampled high. Beats at R and
R+1 are ignored, and a beat at R+2 is the first that is taken. Let A be the
first edge at which det_rst_n is sampled low. Beats at A and A+1 are taken
and then lost in the reset, and llr_valid is low after A+2. If the pin changes
within the setup and hold window of an edge, the rule holds with that edge or
the next.

The same rule holds for ring_rst_n, ring_in_valid and ring_out_valid on
ring_clk.

Each reset pin must stay low for at least 40 ns (four ring_clk cycles). A
shorter det_rst_n pulse that is sampled low at one det_clk edge or more still
resets the det_clk domain, and the stations
still see it, because the det_clk side keeps a reset announced to the ring side
until the ring side has echoed it, and no station makes an access until then.
A ring access waiting at that moment (its station has taken byte 3 and not
yet answered) ends with status 0x03, or with 0x01 if
the det_clk side had finished it before the reset. No access is made for it
after the reset, so the registers hold their reset values in either case.
After a reset of 40 ns or more, a station serves an access normally if it
takes byte 3 of the packet at least 4 ring_clk cycles plus 6 det_clk cycles
after the det_clk edge that first samples det_rst_n high. An access taken
earlier can be answered 0x03.

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - det_rst_n in mid-traffic
     - Everything in the det_clk domain returns to reset: the open sector,
       windows in flight, LLRs not yet out, the stored flag, STATUS and every
       register, pending and committed. A pass cut short ends without
       llr_sector_end, and the SoC discards it. A ring access in progress
       returns status 0x03. Ring packets for other stations pass on
       undisturbed. After release the next sample beat starts a new sector of
       426 windows, or of a length committed since.
   * - ring_rst_n in mid-traffic
     - Every station returns to idle and the packet in flight is lost. An
       access that the det_clk side had already made stays made, and one that
       it had not yet made is never made, so the host reads the register back.
       Sample, prior and LLR traffic is not disturbed.


Meeting requests
================

Where two requests meet on one port, register or resource, the outcome is as
below. Where the table gives no outcome the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - prior beat during a first pass (a sector open or its LLRs pending)
     - Dropped, PRIOR_DROPPED set. The pass is not affected.
   * - prior beat during a rerun
     - The first 16W prior beats are the rerun's. Later ones, until the rerun
       is over, are dropped and set PRIOR_DROPPED.
   * - sample beat during a rerun
     - Dropped, SAMPLE_DROPPED set. The stored sector and the stored flag are
       not changed.
   * - sample beat and a prior beat that would start a rerun, same cycle
     - The sample beat wins and starts a new sector. The prior beat is
       dropped with PRIOR_DROPPED, and so is the rest of that rerun. The
       stored flag is cleared.
   * - prior beat starts a rerun, sample beat one cycle later
     - The rerun runs. The sample beat and every sample beat until the rerun
       is over are dropped, with SAMPLE_DROPPED.
   * - prior beat at the end of a first pass
     - Let X be the edge that launches the pass's last LLR beat. A prior beat
       at X is dropped with PRIOR_DROPPED, and one at X+1 can start a rerun.
   * - sample or prior beat at the end of a rerun
     - With X as above, a beat at X+1 is dropped with SAMPLE_DROPPED or
       PRIOR_DROPPED. Beats from X+2 on are taken.
   * - sample beat, prior beat one cycle later
     - The sample beat opens a sector, so the prior beat is dropped with
       PRIOR_DROPPED.
   * - prior beat after a det_clk reset
     - The stored flag is clear, so the beat is dropped with PRIOR_DROPPED
       and no LLR comes out. Reruns are possible again once a new sector has
       been received whole.
   * - prior beat after a finished rerun
     - The stored flag stays set, so the same sector can be rerun again.
   * - two ring packets for one station
     - The host keeps one packet in the ring. A second packet that reaches a
       station holding a packet is dropped whole and never returns. The first
       completes normally.
   * - coefficient write while its tile runs
     - The value lands in the pending set and the read returns it. Running
       windows and all later windows keep the committed set until a COMMIT
       is taken.
   * - register write in the det_clk cycle of a commit take
     - The taken set holds the old pending value, and the new value stays
       pending.
   * - COMMIT in mid-sector
     - The request is set. Every window of the open sector keeps the old set.
       The next pass (a new sector or a rerun) takes the request at its first
       beat.
   * - COMMIT while a request is pending
     - No further effect.
   * - COMMIT in the det_clk cycle of a take
     - The request stays set and is taken again by the pass after.
   * - SECTOR_LEN committed, then a rerun
     - The rerun uses the stored sector's own length. The new length applies
       from the next new sector.
   * - STATUS write of 1 in the cycle of a new drop of the same kind
     - The bit stays set.
   * - register read in the det_clk cycle of a commit take
     - The read returns the pending value, which the take does not change.
       The order is free.
   * - ring access and sample, prior or LLR traffic
     - Independent. The order is free, except that a committed set takes
       effect only at a pass's first beat.
   * - ring access to an existing register while the det_clk domain is in
       reset
     - Status 0x03, DATA 0x00, no effect.
   * - det_clk reset during a ring access
     - Status 0x03, DATA 0x00. Every register holds its reset value.
   * - ring access to an absent register while the det_clk domain is in
       reset
     - Status 0x02, DATA 0x00.
   * - sample or prior beat in the first cycle after det_rst_n rises
     - Ignored, like the next cycle's (see Edge rule). The beat at R+2 is
       taken.
   * - ring byte in the first cycle after ring_rst_n rises
     - Ignored, like the next cycle's. The byte at R+2 is taken and is byte 0
       of a packet.


Ports of det_tile
=================

Every input and output of det_tile is registered inside the tile next to its
pin. All ports are on det_clk. det_tile has the parameter LIST_SIZE, whose
default of 3 is the list size of the design. det_top does not override it, and
no port width depends on it.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - Port
     - Dir
     - Width
     - Function
   * - det_clk
     - in
     - 1
     - clock
   * - det_rst
     - in
     - 1
     - synchronous reset, active high, from the top's registered tree. det_rst
       in cycle r removes every LLR due from cycle r+2 on.
   * - scan_en
     - in
     - 1
     - shift enable
   * - scan_in
     - in
     - 2
     - chain inputs
   * - scan_out
     - out
     - 2
     - chain outputs, tied low in the RTL and stitched by the flow
   * - feed_valid
     - in
     - 1
     - a feed beat in this cycle
   * - feed_start
     - in
     - 1
     - with feed_valid, the window's first step
   * - feed_window0
     - in
     - 1
     - with feed_start, the window is a sector's window 0 (112 steps, LLRs at
       steps 16 to 111, a-priori lane offset 0)
   * - feed_rerun
     - in
     - 1
     - with feed_start, use the captured a-priori values (else 0)
   * - feed_blank
     - in
     - 1
     - with feed_valid, a blank step
   * - feed_sample
     - in
     - 7
     - sample of the step, ignored on a blank step
   * - feed_previous
     - in
     - 7
     - with feed_start, the sample before the first step (96w-17, 0 for
       window 0)
   * - prior_capture
     - in
     - 1
     - capture prior_data as the next row of the a-priori store. Beats past
       the 22nd row are dropped.
   * - prior_first
     - in
     - 1
     - with prior_capture, row 0 of a new window
   * - prior_data
     - in
     - 30
     - broadcast prior beat, six values of 5 bits
   * - cfg_valid
     - in
     - 1
     - a one-cycle register access
   * - cfg_write
     - in
     - 1
     - with cfg_valid, a write
   * - cfg_addr
     - in
     - 5
     - 0x00 to 0x0F tap[j], 0x10 to 0x1F bias[j]
   * - cfg_wdata
     - in
     - 8
     - write data
   * - cfg_rdata
     - out
     - 8
     - pending value at cfg_addr, valid 3 cycles after cfg_valid at the pins
       and held until the next read. Reads can come in consecutive cycles.
   * - cfg_commit
     - in
     - 1
     - copy all 32 pending coefficients into the committed set. A write in the
       same cycle is not part of the commit and stays pending. A commit
       counts for every window whose feed_start comes in a later cycle.
   * - cfg_scale
     - in
     - 8
     - the top's committed LLR scale. A window takes the value in the cycle
       of its feed_start.
   * - llr_valid
     - out
     - 1
     - an LLR in this cycle
   * - llr_data
     - out
     - 6
     - LLR, 96 per window in position order, held between LLRs

Every feed beat is a step. A window is exactly 112 (window 0) or 128 feed
beats, blank steps included, with feed_start and feed_previous on the first.
An LLR is on llr_data 12 cycles after the feed beat of the step that emits it
was on the feed pins. At feed_start the tile copies its committed coefficients
and cfg_scale into the window's working set.

The top raises prior_capture for the tile of window w on the rerun beats
16w-3 to 16w+18 (window 0: beats 0 to 18), and a beat's broadcast reaches the
tile before any step of its positions. Step t reads row (t + off) / 6, lane
(t + off) mod 6, with off = 0 for window 0 and 2 otherwise.

After det_rst every coefficient, pending and committed, is 0. The station
samples cfg_rdata 4 cycles after its cfg_valid pulse.
