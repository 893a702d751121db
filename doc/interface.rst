Interface of the burst-mode sample aligner
==========================================

This note gives everything that is seen at the ports and registers of bsa_top and of its partition bsa_port, fully
enough to build a testbench from. The function behind the ports (detector arithmetic, alignment, block dealing) is in
the plan, whose section numbers are cited as "plan, Detector" and so on.

Conventions
-----------

* A cycle is one period of clk_smp unless clk_cfg is named. Every port is sampled and driven on the rising edge.
* "Word t" is the 384-bit word that is present at rxP_data in the cycle in which the timebase reads t. Sample s of a
  word (s = 0 is the earliest) is bits [24s+23:24s], packed XI, XQ, YI, YQ from the low end, 6 bits each, two's
  complement.
* A valid/ready transfer takes place on an edge where both are high. Once valid is high, it stays high and the data
  and flags stay unchanged until the transfer, except at a reset.
* P is the preamble period in samples, set by the RTL parameter PREAMBLE_PERIOD (one of 32, 64, 96, 128; the design
  is built with 32). RUNIN = 3P/16 + P/32 + 2 cycles (9 at P = 32).

Top ports
---------

P is the port (0 to 7) and L the lane (0 to 3).

============================================================  =====  ========  ======  ==========================
port                                                          dir    clock     edge    budget (func)
============================================================  =====  ========  ======  ==========================
clk_smp, clk_cfg                                              in               north
rst_smp_n, rst_cfg_n                                          in     async     north   asserted asynchronously
rxP_data[383:0]                                               in     clk_smp   west    input 450 ps
laneP_L_data[95:0], _valid, _sob, _first, _last, _frac[5:0]   out    clk_smp   east    output 400 ps
laneP_L_ready                                                 in     clk_smp   east    input 400 ps
detP_valid, detP_index[15:0], detP_frac[5:0]                  out    clk_smp   north   output 400 ps
mac_tsync                                                     in     clk_smp   north   input 450 ps
mac_grant_valid, _port[2:0], _start[15:0], _len[11:0],        in     clk_smp   north   input 450 ps
_blocks[11:0]
mac_grant_ready                                               out    clk_smp   north   output 400 ps
ft_in[511:0]                                                  in     clk_smp   south   input 500 ps
ft_out[511:0]                                                 out    clk_smp   north   output 500 ps
cfg_req, cfg_we, cfg_addr[11:0], cfg_wdata[31:0]              in     clk_cfg   north   input 2.0 ns
cfg_ack, cfg_rdata[31:0]                                      out    clk_cfg   north   output 2.0 ns
scan_en, test_mode, scan_in[9:0]                              in               south   shift mode only
scan_out[9:0]                                                 out              south   shift mode only
============================================================  =====  ========  ======  ==========================

Ports are placed on their edge in port order from the north (rx0 first on the west edge, lane0_0 first on the east).
In functional mode scan_en and test_mode must be 0.

Receive words
-------------

rxP_data carries one word every cycle. There is no valid: the analog front end streams continuously, and guard
intervals carry noise. Words are written into the port's payload buffer while the port is enabled.

Lane outputs
------------

Each lane carries 4 samples a beat, sample 4j+i of an aligned word on bits [24i+23:24i] of beat j (j = 0 to 3), so
an aligned word takes 4 beats and a 128-sample block takes 32 beats.

==========  ==================================================================================================
signal      meaning
==========  ==================================================================================================
_valid      a beat is offered
_data       four samples
_sob        first beat of a block
_first      first beat of the first block of a burst (always with _sob)
_last       last beat of the last block of a burst
_frac       the burst's fractional offset, two's complement, in 1/64 sample; the same on every beat of a burst
_ready      the equalizer lane takes the beat
==========  ==================================================================================================

_sob, _first and _last are low in every cycle in which _valid is low, a reset included. _data and _frac carry no
meaning while _valid is low. From release 1.4 on, _frac is 0 from the fourth clk_smp edge after rst_smp_n rises
until the first word of a burst reaches the lane, in the routed netlists as in the RTL; release 1.3's routed
netlists leave it unknown there (plan, A functional ECO after release 1.3).

Block b of a port's block stream goes to lane (b mod 4). The block count runs on across bursts and is cleared only by
a reset of clk_smp. A lane sends its blocks in order; lanes run independently, so one lane may be several blocks ahead
of another when some lanes are not ready. A lane starts a block only while that block is fewer than 16 blocks of the
port's stream after the oldest block whose last beat has not been taken. With every lane ready each lane sends one
beat every cycle inside a burst, 16 samples a cycle for the port.

Detection report
----------------

detP_valid is high for one cycle for each burst that the port accepts, with:

* detP_index: the index of the last preamble sample n0, in samples from the first sample of the window's first word.
* detP_frac: the fractional offset (plan, Fit), the same value as the lanes carry for that burst.

detP_index and detP_frac keep the values of the last accepted burst until the next report. After a reset they
are undefined until the first report. A window that closes without an accepted burst gives no report (it is counted
in NOBURST). The report comes at most
24 cycles after word n0/16 was at rxP_data.

Grants
------

The MAC grants each burst a window, in which the burst's last preamble sample n0 must fall.

==================  =====================================================================================
field               meaning
==================  =====================================================================================
mac_grant_port      the port, 0 to 7
mac_grant_start     first word of the window, on the timebase
mac_grant_len       window length in words (cycles), 1 to 4095
mac_grant_blocks    payload length in 128-sample blocks, 1 to 4095
==================  =====================================================================================

The timebase is a 16-bit count of clk_smp cycles. It reads 0 in the cycle after a cycle in which mac_tsync is high,
and otherwise counts up by one every cycle, wrapping at 2^16. It is 0 after a reset of clk_smp.

A grant is taken on an edge where mac_grant_valid and mac_grant_ready are both high. Its lead is
(mac_grant_start - timebase) mod 2^16, with the timebase of the accepting cycle. Then:

* A grant whose lead is below 32 or above 32,767, whose len or blocks is 0, or whose port is disabled
  (CTRL.enable = 0) is dropped and counted in that port's LATE counter. These checks are made when the grant is
  taken. A queued grant whose port is disabled later still opens its window, which ends in NOBURST.
* Otherwise it joins the port's four-entry queue. The queue keeps the window's start as a lead on a free-running
  count, so a later mac_tsync does not move a queued window. A MAC that means a time in the next frame issues the
  grant after that frame's mac_tsync.
* When a grant reaches the head of its queue after its run-in should have begun (fewer than RUNIN cycles before its
  start), it is dropped and counted in LATE. The next grant is then taken at once.
* Windows of one port are opened one at a time in queue order. The next window's run-in begins only after the
  current window has closed, so a window that starts less than RUNIN cycles after the previous one's end is late.
  Such a grant is counted in LATE as it reaches the head of its queue, and keeps its entry, for mac_grant_ready,
  until the window before it has closed.

A grant leaves its queue in the first cycle of its run-in. A grant that fails the checks above holds a queue entry
for the two cycles in which it is checked. mac_grant_ready is high in a cycle when every port's queue has a free
entry at the start of that cycle. It is low
while clk_smp is in reset. One port with a full queue therefore holds off grants to every port.

A window opens the port's detector RUNIN cycles before its start and searches for the peak from P/2 samples before
the window to P/2 samples after it (plan, Peak search). At most one burst is accepted per window.

Feedthrough
-----------

In functional mode ft_out in cycle c equals ft_in in cycle c-2, for every cycle. The two flop stages have no reset
and keep running through a reset of either domain. In shift mode they are part of the scan chains.

Register port
-------------

The register port is a four-phase request/acknowledge port on clk_cfg:

1. The requester drives cfg_we, cfg_addr and (for a write) cfg_wdata, and then raises cfg_req.
2. The block performs the access and raises cfg_ack. For a read, cfg_rdata is valid while cfg_ack is high.
3. The requester lowers cfg_req, and may change the other inputs only after cfg_ack has risen.
4. The block lowers cfg_ack. The requester may raise cfg_req again once it has seen cfg_ack low.

Each access is applied exactly once in the clk_smp domain, where the registers live. The access time is counted in
rising edges of clk_cfg, and it depends on the two clock periods only through their ratio r = Tsmp / Tcfg:

* The block takes a request on the first edge on which it samples cfg_req high, but not before edge k2 + 2 after the
  one on which it lowered cfg_ack, because the previous access must first close in the clk_smp domain.
* cfg_ack rises on edge k1 + 2 after the request is taken, and falls on the first edge on which the block samples
  cfg_req low.

k1 and k2 count the synchronizer round trips:

* Request. The request register rises on the take edge. A two-flop synchronizer on clk_smp passes it on the second
  clk_smp edge after it, the access strobe is taken on the next edge and the done flag rises on the edge after that.
  The first clk_smp edge follows the take edge by d, with 0 < d <= Tsmp, so done rises d + 3 Tsmp after the take
  edge. A two-flop synchronizer on clk_cfg first samples it on edge k1 after the take edge, passes it on edge k1 + 1,
  and cfg_ack is registered on edge k1 + 2. So k1 = floor((d + 3 Tsmp) / Tcfg) + 1, which lies in
  [floor(3r) + 1, ceil(4r)].
* Release. The request register falls on the edge on which the block samples cfg_req low. The clk_smp synchronizer
  passes it on its second clk_smp edge and done falls on the third, d + 2 Tsmp after that clk_cfg edge. The clk_cfg
  synchronizer first samples it on edge k2 = floor((d + 2 Tsmp) / Tcfg) + 1, in [floor(2r) + 1, ceil(3r)], passes
  it on edge k2 + 1, and a new request can be taken on edge k2 + 2.

These windows hold for any phase between the clocks, with no edges of the two clocks at the same instant; they are
exact, since d takes every value in (0, Tsmp] as the phase drifts. In silicon a synchronizer flop that samples its
input as it changes may take it one edge later, which this count does not include.

A requester that drives cfg_req on the edges (raises it just after one edge, and samples cfg_ack on each edge) sees
cfg_ack on edge k1 + 4 after it raises cfg_req from idle, in [floor(3r) + 5, ceil(4r) + 4]. Raised again on the edge
on which it saw cfg_ack low, its request is taken on edge k2 + 1 after that edge, and it sees cfg_ack on edge
k2 + k1 + 4 after it.

Over the clk_smp periods that the benches run, 0.85 to 1.10 ns with clk_cfg at 5.0 ns, r lies in [0.17, 0.22]:
floor(3r) + 1 = ceil(4r) = 1 and floor(2r) + 1 = ceil(3r) = 1, so both windows are one edge wide and k1 = k2 = 1.
The first window widens to two edges only above Tsmp = 1.25 ns (4r > 1), and the second above 1.67 ns (3r > 1).

=====================================================  ===============================  ===============================
access time, in clk_cfg cycles of 5.0 ns               clk_smp at 1.0 ns (r = 0.20)     clk_smp at 0.90 ns (r = 0.18)
=====================================================  ===============================  ===============================
cfg_req raised from idle to cfg_ack seen               5 (25.0 ns)                      5 (25.0 ns)
cfg_req raised on the edge cfg_ack was seen low        6 (30.0 ns)                      6 (30.0 ns)
back to back, one take to the next                     8 (40.0 ns)                      8 (40.0 ns)
=====================================================  ===============================  ===============================

Back to back, cfg_ack rises on edge 3 after the take, the requester sees it on edge 4 and lowers cfg_req, the block
samples cfg_req low on edge 5 and lowers cfg_ack, and the next request is taken on edge 8. The faster clk_smp of the
0.90 ns grade moves the clk_smp edges within the same clk_cfg cycles and changes no count.

The requester must hold cfg_req low while rst_cfg_n is low. A high cfg_req after the end of a reset is a new access,
and is served even when it is raised in the first cycle after rst_cfg_n rises.

Addresses are word addresses. A read of an unmapped address returns 0, and a write to it does nothing. A write to a
read-only status register does nothing. A write of any value to an RC counter clears it.

Register map
------------

Top registers:

=======  ============  ======  ===========================================================================  ==========
address  name          access  fields                                                                       reset
=======  ============  ======  ===========================================================================  ==========
0x000    ID            RO      [31:0] 0x42534101                                                            0x42534101
0x001    SCRATCH       RW      [31:0] free for software                                                     0
0x002    TIMEBASE      RO      [15:0] the timebase when the read was taken                                  0
0x003    GRANTS        RO      [15:0] grants taken on the MAC interface, saturating at 0xFFFF; a write      0
                               does nothing
=======  ============  ======  ===========================================================================  ==========

Port registers, at 0x100 + 0x10 x p for port p:

======  ============  ======  =======================================================================  ===========
offset  name          access  fields                                                                   reset
======  ============  ======  =======================================================================  ===========
0x0     CTRL          RW      [0] enable; [7:4] R, preamble repetitions (3 to 15)                      0x00000040
0x1     THRESHOLD     RW      [19:0] metric threshold, unsigned; M must exceed it                      0x00002000
0x2     BURSTS        RC      [15:0] bursts accepted                                                   0
0x3     NOBURST       RC      [15:0] windows closed without an accepted burst                          0
0x4     OVERFLOW      RC      [15:0] bursts cut or dropped (plan, Buffer full)                         0
0x5     LATE          RC      [15:0] grants dropped (late, disabled port, zero len or blocks)          0
0x6     LAST_INDEX    RO      [15:0] n0 of the last accepted burst, from the window start              0
0x7     LAST_FRAC     RO      [5:0] fractional offset of the last accepted burst                       0
0x8     LAST_PEAK     RO      [19:0] M(n0) of the last accepted burst, unsigned                        0
0x9     ARRIVAL       RO      [15:0] first preamble sample of the last burst, n0 + 1 - R x P, signed   0
0xA     HIGH_WATER    RC      [7:0] largest buffer occupancy in words since the last clear             0
0xB     STATUS        RO      [2:0] grants waiting in the queue, not those in their check cycles;      0
                              [3] run-in or window open
======  ============  ======  =======================================================================  ===========

Bits outside a register's fields read 0. RC counters count up by one for each event and stop at 0xFFFF. ARRIVAL
uses the R that CTRL holds when the burst is accepted. R below 3 is not a legal preamble; the register stores it and
ARRIVAL is computed with it as written.

HIGH_WATER is the largest occupancy over the cycles since the last clear. The occupancy in a cycle is the number of
words from F (plan, Buffer full) up to the word at rx in that cycle, both counted, and at most 128. A block holds F up
to and including the cycle in which its last beat is taken, and the occupancy is 0 in a cycle in which no accepted
burst is held.

Where requests meet
-------------------

* A counter write and a counted event in the same cycle: the write wins and the counter reads 0. That event is lost.
* HIGH_WATER written while the buffer holds words: it reads the occupancy of the following cycles from then on.
* CTRL.enable cleared while a window is open: the window runs to its end but no burst is accepted in it, and a burst
  in delivery is cut before its first word that was not written (plan, Buffer full).
* The first word that sees a CTRL.enable write is free.
* A grant checked in the cycle in which its port's CTRL.enable changes may see either value.
* A grant taken in the same cycle as mac_tsync uses the timebase of that cycle, before the mac_tsync takes effect.
* Two grants to one port on consecutive cycles: both are taken while the queue has room, in order.
* A burst found while three bursts are held (plan, Buffer full) is dropped and counted in OVERFLOW.
* A write to THRESHOLD or CTRL.R while a window is open: the new value is used from the next cycle on. The order in
  which a search uses the old and new value is free; the bench does not depend on it.

Reset
-----

rst_smp_n and rst_cfg_n are asserted asynchronously and released through a two-flop synchronizer in each domain and in
each partition, so logic comes out of reset 2 to 3 cycles after the port rises.

A reset of clk_smp alone:

* clears every register, statistic, grant queue and the timebase to its reset value,
* drops the burst in progress and the queued bursts in every port, and clears the block count,
* holds every laneP_L_valid, detP_valid and mac_grant_ready low from the first clk_smp edge after rst_smp_n falls
  until it ends, and from release 1.4 on brings every laneP_L_frac to 0 while it lasts,
* completes or repeats register accesses by one rule. An access whose cfg_ack has risen is complete and is not
  applied again, and cfg_ack stays high until cfg_req is sampled low. A request that has not been acknowledged when
  the reset ends is served once, against the reset values. The block drops such a request on the first clk_cfg edge
  after rst_smp_n falls, holds its cfg_ack low, takes it again on the third or fourth clk_cfg edge after rst_smp_n
  rises, and acknowledges it as any access. A request raised during the reset is taken on those edges too.

A reset of clk_cfg alone returns the clk_cfg side to idle with cfg_ack low. An access in flight either completes in
the clk_smp domain or is not applied at all, and is never applied twice; the requester repeats it if it needs to.
After the reset the clk_cfg side starts a new access only when the clk_smp side has closed any access that the reset
cut, so a request raised in the first cycle after the reset waits a few cycles and is then served.

No interface accepts a transfer while the logic behind it is in reset.

Partition ports (bsa_port)
--------------------------

=====================================================================  ============  ======  ================================
port                                                                   dir           edge    notes
=====================================================================  ============  ======  ================================
clk_smp                                                                in            north
rst_n                                                                  in            north   raw rst_smp_n
scan_en, test_mode                                                     in            north   not registered
scan_in[7:0], scan_out[7:0]                                            in/out north          eight chains
rx_data[383:0]                                                         in            west    capture register at the edge
laneL_data[95:0], _valid, _sob, _first, _last, _frac[5:0]              out           east    registered, as at the top
laneL_ready                                                            in            east    registered at the edge
win_arm, win_open, win_blocks[11:0]                                    in            north   registered at both ends
ctl_enable, ctl_threshold[19:0]                                        in            north   registered at both ends
st_detect, st_index[15:0], st_frac[5:0], st_peak[19:0]                 out           north   registered at both ends
st_nowin, st_overflow, st_level[7:0]                                   out           north   registered at both ends
=====================================================================  ============  ======  ================================

The partition sees the window in its own input registers in the same cycle as the matching word in its capture
register: the top drives win_open high in exactly the cycles in which the window's words are at rx_data, and win_arm
high in the RUNIN cycles before them. win_blocks is held through the window. ctl_enable applies to the word at
rx_data in the same cycle. A change of ctl_threshold meets a search in either order, as a THRESHOLD write does at the
top. st_detect, st_nowin and st_overflow are one-cycle events. st_index, st_frac and st_peak keep the values of the
last accepted burst until the next st_detect, and are undefined after a reset until the first one. st_level is the
buffer occupancy in words (0 to 128), every cycle, and 0 when no burst is held.

Top scan chain k (0 to 7) runs from scan_in[k] through chain k of u_port6, u_port4, u_port2, u_port0, u_port1,
u_port3, u_port5 and u_port7 in turn to scan_out[k], so that it starts and ends beside the south edge. Chain 8
holds the top's own clk_smp flops and chain 9 its clk_cfg flops.
