Burst-mode sample aligner: plan
===============================

The aligner terminates eight coherent PON upstream ports of an OLT line card. Each port receives one 384-bit word a
cycle at clk_smp = 1.0 GHz (16 samples of 12.5 GBd dual-polarization QPSK taken at 16 GS/s), finds each burst from its
preamble, and deals the payload, aligned to sample 0 of a word, in 128-sample blocks to four equalizer lanes. The top
adds the register port, the MAC's grant windows, burst statistics, and a 512-bit feedthrough of the downstream transmit
path. Ports and registers are specified in the interface note; this note specifies the function, the clocking and
the physical plan.

We build it as two levels on ASAP7:

==========  ==========================================================  =========  ==================
level       role                                                        instances  macros
==========  ==========================================================  =========  ==================
bsa_port    one port, hardened once and placed eight times              8          12 fakeregfile_64x64
bsa_top     the top, with the register port, grants, statistics and     1          none of its own
            feedthrough around the partitions
==========  ==========================================================  =========  ==================

Port partition
--------------

Units, in data-flow order:

==============  ====================================================================
module          function
==============  ====================================================================
bsa_capture     input word register, window and control input registers
bsa_detect      preamble detector: quantizer, correlator, metric, peak search, fit
bsa_buffer      payload ring of 128 words in two banks of six macros
bsa_align       16-position shifter across two consecutive words
bsa_launch      read scheduler, lane word registers, lane output stages
==============  ====================================================================

Preamble
~~~~~~~~

The preamble is R repetitions of a P-sample sequence, and the last repetition is sign-inverted on both
polarizations. P must be a multiple of 32, because 32 samples are exactly 25 symbols at 16/12.5 samples per symbol and
only such a period repeats on the sample grid. The RTL accepts 32, 64, 96 and 128 and stops elaboration on any other
value. We build with P = 32 (see Size). R is a register, at least 3, which the detector does not need: the metric
below peaks on the inverted period whatever R is.

Detector
~~~~~~~~

Sample n is the n-th sample of the port's word stream (n = 16w + s for sample s of word w).

Quantizer. Each component is reduced to 3 bits by an arithmetic shift, q = x >>> 3, so q lies in [-4, 3].

Products. For sample n and each polarization, with a + jb = q(n) and c + jd = q(n - P):

* real part a·c + b·d, imaginary part b·c - a·d.

The two polarizations are added, so p(n) has a real part in [-48, 64] (8 bits) and an imaginary part in [-56, 56]
(7 bits).

Restart. The detector restarts whenever its clock starts after a stop, and after every reset. Let w0 be the first word
after a restart. Products of samples in words w0 to w0 + P/16 - 1 are taken as zero, because q(n - P) is stale there.
The zero is used both where the product enters the running sum and where it enters the product delay line, and the
running sum starts from zero.

Correlation. C(n) is the sum of the (restart-zeroed) products p(k) for k = n - P + 1 to n. It is kept exactly, as a
running sum updated once a word: a 16-position prefix sum of p(n) - p(n - P) over the word, added to the sum carried
from the previous word. The real part fits 14 bits and the imaginary part 13 (15 and 14 at P = 128).

Metric. Both parts of C are shifted right arithmetically by SH = clog2(P) - 3 (2, 3, 4, 4 for P = 32, 64, 96, 128),
which leaves 11-bit values Cr and Ci in [-512, 512]. Then

    M(n) = -(Cr(n)·Cr(n - P) + Ci(n)·Ci(n - P)),

a 20-bit signed value. M does not depend on the carrier phase, because a frequency offset rotates C(n) and C(n - P)
alike. Over the repeated periods C(n) and C(n - P) agree and M is negative. When the window of C sits on the inverted
period, C(n) = -C(n - P) and M reaches \|C\|^2 at n = n0, the last preamble sample.

Validity. M(n) is valid from word w0 + 3P/16 on, since it needs 3P samples of history after a restart.

Peak search
~~~~~~~~~~~

A window has a start word s and a length L in words. The search span is the words s - P/32 to s + L + P/32 - 1, that
is P/2 samples either side of the window. The search runs once a word on the 16 values of M:

1. The word's candidate is the largest valid M of the word's samples in the span that exceeds the threshold,
   the earliest on a tie.
2. If there is a word candidate and either no peak is held or the candidate is strictly larger than the held peak,
   the candidate becomes the held peak, with its index n and the hold-off count P/32.
3. Otherwise, if a peak is held, the hold-off count falls by one, and at zero the peak is confirmed. The count goes on
   after the span has ended, so a held peak is always confirmed.
4. A confirmed peak is accepted as the burst's n0 if its index lies inside the window (words s to s + L - 1), the
   port is enabled (the enable that arrived with the confirming word), and the burst queue has room. Otherwise no
   burst is accepted in this window.
5. The search ends at the confirmation, or at the span's end when no peak is held.

Each window ends in exactly one outcome: an accepted burst (st_detect), no burst (st_nowin), or a burst that was found
while three bursts were held (st_overflow, counted once, see Buffer full). A peak outside the window or on a disabled
port gives st_nowin, whatever the queue holds. An accepted burst that later turns out to have no complete block
counts both as accepted and as an overflow, and one granted 0 blocks delivers nothing and is not counted in OVERFLOW.
So the hold-off is P/2 samples rounded up to whole words, and a peak that lies just outside the window is confirmed
and then rejected, not replaced by the largest value inside the window.

A chosen metric never reaches 2^18, so bit 18 of the held peak is always 0 (the sign-off's mutant that holds it at 0
changes no output). C(n) and C(n - P) are sums of 64 products over three consecutive periods x, y and z of 3-bit
samples, A = sum z·conj(y) and B = sum y·conj(x), and they share y. -Re(A·conj(B)) = (\|A - B\|^2 - \|A + B\|^2)/4 is at
most \|A - B\|^2/4, each term of A - B is at most 56 in size, so at P = 32 -Re(A·conj(B)) <= (64 x 56)^2/4 =
3,211,264. The shifts by SH divide it by 16, which gives 200,704, and the rounding of C's parts adds at most 1,440, so
M <= 202,144 < 262,144. P = 64 and 128 give the same bound, and P = 96 about 114,000. The largest M that the
model's detector gave for any preamble tried is 196,608.

Fit
~~~

With M0 = M(n0), Mm = M(n0 - 1) and Mp = M(n0 + 1), the vertex of the parabola through the three points lies at
delta = (Mp - Mm) / (2·D) samples, D = 2·M0 - Mm - Mp. M0 is the largest of the three unless a THRESHOLD write
during the search kept a larger neighbour out. When it is the largest, D >= 0 and \|Mp - Mm\| <= D, so delta lies in
[-1/2, +1/2]. The fractional offset in 1/64 sample is

* frac = 0 when D = 0,
* otherwise r = floor((64·\|Mp - Mm\| + D) / (2·D)), which is \|32·(Mp - Mm)/D\| rounded half away from zero, and
  frac = +min(r, 31) when Mp > Mm, -r otherwise.

So a tie rounds away from zero, and +1/2 saturates to +31 instead of wrapping to -32. When a THRESHOLD write kept a
larger neighbour out, frac is free where D < 0 or r > 32, and D = 0 still gives 0. The divider produces the six bits of r in a short pipeline.

Offsets
~~~~~~~

Payload sample 0 is n0 + 1. Its word a0 = floor((n0 + 1)/16) and its position o = (n0 + 1) mod 16 fix the alignment:
aligned word k of the burst holds samples 16(a0 + k) + o to 16(a0 + k) + o + 15, taken from raw words a0 + k and, when
o is not 0, a0 + k + 1. Block b is aligned words 8b to 8b + 7. The burst has win_blocks blocks unless it is cut.

Payload buffer
~~~~~~~~~~~~~~

The ring holds 128 words of 384 bits. Word w goes to address a = w mod 128: bank a[0], row a[6:1], and macro j of a
bank holds bits [64j+63:64j]. The write port writes the captured word in every cycle in which the port is enabled and
the ring is not full. The read port reads both banks in one cycle, so it returns words a and a + 1 together; a bank
swap mux in the read cycle puts word a first, and the 768-bit result is registered in that cycle.

Buffer full
~~~~~~~~~~~

The oldest needed word F is the first raw word of the oldest block, of any accepted burst, whose last beat has not yet
been taken by its lane. When no burst is pending F follows the write position. The ring is full when the incoming word
is 128 words past F; that word is not written.

Each holder of F (a dealt block not yet taken, the block at the dealer and each waiting burst) carries its own age,
the words from its first raw word to the word at rx, counted up to 511 and not taken from positions mod 256. A
holder 128 words back or more keeps the ring full however long it waits, and the ring takes words again as soon as F
is less than 128 words back. A saturated age that the dealer lowers by 8 a block stays above 350, since at most 16
lane slots are free and each lane frees at most one more every 32 cycles. A block stops holding F in the cycle after
its last beat, so the full rule sees the holders of the word at rx while the level, two cycles later, sees those of
the word in the capture register.

A word that is not written, because the ring was full or the port was disabled, is missing. A block is complete when
all its raw words (8, or 9 when o is not 0) have been written. Every burst, in delivery or queued or still being
detected, ends after its last complete block, which carries _last. The rule is applied when a block's last word is
read, by which time the next block's raw words have all arrived or been refused. A burst that is cut, or that has no
complete block and is dropped, counts once in OVERFLOW. The same holds for words missed while the port was disabled.

The capacity is 128 raw words counted from the word of payload sample 0, 2,048 samples, as before the rebank. With
every lane stalled a burst with o = 0 delivers 16 blocks. With o not 0 its 16th block needs a 129th raw word, so such
a burst ends after 15 blocks.

Accepted bursts wait in a two-entry queue while an earlier burst drains. A burst keeps its place until its blocks and
those of every earlier burst have all had their last beats taken, and a burst found while three are held is dropped.

Lane launcher
~~~~~~~~~~~~~

Block b of the port's block stream goes to lane b mod 4. A lane needs one aligned word every 4 cycles, so the read
scheduler gives each lane one read slot in four. A block starts on its lane only when it is complete. Each lane has one
word register. Reads are issued ahead, so that a word lands as the previous one empties. A word that lands while its
lane is stalled is dropped, with every later read in flight for that lane, and read again, since reads do not consume
data. Each lane output is registered, with a one-beat skid so that ready is registered too.

Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~

The partition synchronizes rst_n itself. Flops other than the synchronizer have a synchronous reset or none. The
detector's clock is gated off outside the span from win_arm to the end of its search, and its restart rule applies
each time the gate opens. Clock gates OR the synchronized reset into their enable, so gated flops see their
synchronous reset.

Latency
~~~~~~~

Cycles are counted from the cycle in which a word is at the port.

==========================================================  ============  =========
step                                                        offset path   payload
==========================================================  ============  =========
capture register                                            1
quantizer and lag-P products                                1
prefix sums and running C(n)                                3
metric M(n)                                                 2
peak within word and across words                           2
hold-off, P/32 words (1 at P = 32)                          1
fit and divider, of which P/32 cycles overlap the hold-off  4
partition report register, top register                     2
offset path from the word of n0 (bound 24)                  16
wait for the first block's lane slot                                      0 to 3
read, bank swap, shifter (2), lane word, lane output                      6
payload path from the word of payload sample 0 (bound 34)                 20 to 24
==========================================================  ============  =========

The payload path is one cycle shorter when o = 0 (20 to 23 cycles), since n0 then lies in the word before a0 and
the burst is found one cycle earlier against a0. The benches hold every burst to the bound of 34 cycles and print
the latency they measure (24 cycles at most in release 1.4). They held it to the 24 cycles of the table until the
0.90 ns grade was planned, since a stage that the grade may add on the payload path would fail that (DR-26).

The fit starts from the held peak in every cycle of the hold-off, because the peak cannot change then, so the
detector reports a burst 13 cycles after the word of n0 reaches it at every P. The bench measures 15 cycles at the
partition's ports and 16 at the top's.

The payload's first sample lies in the word of n0 or the next one. The burst queue and the replay add no cycle to a
burst's first block.

Top
---

=================  ===========================================================================
module             function
=================  ===========================================================================
bsa_regport        four-phase register port on clk_cfg, synchronizers, register access in clk_smp
bsa_regfile        top and per-port registers
bsa_grant          timebase, grant interface, per-port queues and window timing
bsa_stats          per-port counters, last-burst registers and high-water mark
bsa_feedthrough    512-bit feedthrough, two flop stages
=================  ===========================================================================

Every signal between the top and a partition, other than rx, lane, scan_en, test_mode and the raw reset, is
registered at both ends. scan_en and test_mode cannot be registered because a register on them would itself be a scan
flop, and the reset is synchronized inside each partition.

The feedthrough's first stage sits near the south edge and its second near the north edge, because each end has only
500 ps of the cycle.

Clocks and modes
----------------

==========  ========  =================================================
clock       period    domain
==========  ========  =================================================
clk_smp     1.0 ns    all datapath and register logic
clk_cfg     5.0 ns    the clk_cfg side of the register port only
==========  ========  =================================================

The clocks are asynchronous. The only crossings are the register port's request and acknowledge, each through a
two-flop synchronizer, and the access fields and read data that they qualify, which are held stable across them.

Modes are func, and shift with scan_en and test_mode at 1 and both clocks at 100 MHz. We use full scan with ASAP7
scan flops, swapped after the floorplan and stitched by location after the first global placement. Each chain stays
in one clock domain and never ends on a synchronizer's first stage. Clock gates are ICG cells behind bsa_clock_gate,
with their test enable on scan_en. We gate the detector between windows, the lane word registers, the statistics
counters and each register file's write and read clocks.

Vt: LVT for flops, clock tree and most logic. SLVT only on paths that need it, at most 35% of cells at each level.

Clocking
--------

Register files
~~~~~~~~~~~~~~

The twelve register files are clocked E ahead of the registers that write and read them. With the registers' tree
at a latency L and the 5% derates on both clock paths, the hold slack at a macro input fed straight from a register
is about

    s = 0.95 L + t_cq - 1.05 (L - E) - 50 ps - 8 ps = 1.05 E - 0.1 L + t_cq - 58 ps

with the macro's 50 ps of hold and the 8 ps of hold uncertainty. At FF, with L about 135 ps and t_cq about 29 ps, s
reaches the 10 ps that hold repair keeps in hand at E of about 50 ps, so no macro pin needs a buffer. E costs the
write side 1.05 E of setup at SS, where the worst write path had 331 ps of slack with the macros clocked 90 ps after
the registers, and it gives the read side as much. The macros' clock pins are kept off the clock net while the tree
is built. The tree then gets a root buffer on the clock pin's net beside its own first buffer and a BUFx16f for each
bank.

Each register file's write clock is gated by its write enable and its read clock by its read enable, because the
register file's Liberty charges about 1.35 pJ on every edge of each clock pin whether or not the port is used. The
two gates (bsa_clock_gate, test enable scan_en, no reset, since the register file takes none) sit beside the
register file's clock pins at the tap of the tree, in place of release 1.1's BUFx12f leaf. Their enables come from
registers on the main tree (the launcher's write and read controls), clocked about 100 ps after the gates at SS, so
the enable path has about

    1000 ps - 100 ps - 30 ps (uncertainty) - 60 ps (ICG setup at SS) = 810 ps

for a register's clock to output and the enable's logic. The routed partition (gate-port-12) gives the worst enable
+322 ps at SS, with 690 ps of arrival behind its fanout to twelve gates and macros, and +134 ps of hold at FF. The
gate itself adds about 42 ps at FF and 70 ps at SS to the register files' clock, which they now see at about 114 ps
at FF and 177 ps at SS, level with the registers, so E is spent. The register-file data pins then need hold cells
(25 in gate-port-12). The routed ECO gives their clock pins 1 ps more hold uncertainty than the SDC (Margins below).

Each register file's 64 write-mask pins are tied high. The tie repair gives every pin a tie cell of its own, 768 in
the partition, so once the tree is built each group of 32 neighbouring pins (3 um of the pin edge) is tied to one
cell, and the nets are kept whole under dont_touch. The tree builder read such nets badly: with them under
dont_touch before the tree it built 629 clock buffers in place of 378, so the merge comes after it.

Scan chains
~~~~~~~~~~~

The chains are stitched by place after the first placement, before the tree exists, so about one neighbour in four
sat on another leaf buffer, and the derates below their common buffer cost a hold buffer at FF. Once the tree is
built, each clock's chains are stitched again leaf group by leaf group, in nearest-neighbour order from the first
chain's scan_in, and cut at the old lengths. A synchronizer's first stage stays off the chains.

In release 1.2 the partition still had 471 hold cells on scan paths. Only 181 of them sat at the 338 joins between
leaf groups. The other 289 were on hops inside one leaf group (0.8 um, 27.6 ps from clock to SI at FF), which keep
about 12.5 ps of hold and met the sign-off by 7.6 to 13.7 ps without their cell, but sat under the routed ECO's
14 ps. With the ECO at 9 ps (Margins) the partition has 124 scan hold cells (signoff-port-11). Ordering the leaf
groups by clock arrival along the chain would take about 50 more a level, by a model of release 1.2's paths; it was
not built.

Partition tree
~~~~~~~~~~~~~~

The clock pin is the last pin of the north stretch, 42.4 um from the partition's west edge, which is as near the
core's centre as the north pins reach. With the pin at the corner the tree took 243 to 250 ps at SS, and 207 to 217
ps from there.

Top tree
~~~~~~~~

The top's registers exchange data with the partitions' registers every cycle (grants, statistics, register port),
so the tree balances them to the partitions' registers, and takes each partition's own latency from its views. The
insertion delay at the top is therefore the trunk to the farthest partition clock pin plus the partition's own tree.
The clocks enter on the north edge at the spine, so the farthest pin (port 6, row 3) is about 480 um of wire
away, which takes 200 to 260 ps at SS with repeaters, and the partition adds 210 ps. The tree builder lays the
trunk, and reaches the partitions' pins at about 220 to 250 ps. The top's registers are then clocked at 384 to 490 ps
at SS, 433 ps on the mean (flat timing on signoff-top-5).

Port budgets count from the mean arrival at the top's registers, so with the 5% derates on both sides every port
with a zero minimum delay starts about 0.1 times that mean short of hold, 40 to 50 ps at SS and 25 to 30 ps at FF.
That padding is what remains at the top: the feedthrough's ft_in and ft_out, and the lane outputs that leave the
partitions with little more delay than their own clock-to-output. Hold repair reads a first global route, keeps
5 ps in hand there, and pads only the ends that miss.

A shorter trunk would not take out these cells. The budgets count from the mean arrival, which moves with the trunk,
so only the derates shrink, by 0.1 of the change at SS and 0.063 at FF, where hold binds. By a model of release 1.2's
2,103 port hold cells, a trunk 100 ps shorter takes out 75 and 200 ps shorter 534 (a quarter); a third needs about
270 ps, more than the 220 to 250 ps at which the trunk reaches the partitions' pins. Of those cells about 970 come
from the derates, 553 from the flow's margin, 288 from the 8 ps of hold uncertainty and 262 from where each end sits
against the mean arrival. No trunk is built.

Margins
~~~~~~~

The routed ECO extracts the layout as the sign-off does: OpenRCX on a DEF of the layout, with the kit's cut
resistances, and one SPEF for every corner, since ASAP7 has one set of rules. On release 1.2's databases that SPEF
is the sign-off's, and the flow's slack came this close to the sign-off's at each level's twenty worst hold and twenty
worst setup ends, twenty register-file data pins and twenty partition inputs (rcx-1, in ps, positive where the flow
reads better):

===================================  ========================  ========================
ends                                 router's extraction       sign-off's extraction
===================================  ========================  ========================
partition, hold                      +0.4 to +2.5              -0.9 to +0.1
register-file data pins, hold        +4.4 to +6.6              -0.1 to +0.6
partition, setup                     -11.5 to -5.1             -5.8 to 0.0
top, hold                            +0.1 to +4.9              0.0 to +2.0
partitions' inputs at the top, hold  +7.2 to +8.4              +1.9 to +2.0
top, setup                           -9.5 to +31.7             -2.3 to -0.1
===================================  ========================  ========================

The 2 ps that remain at the partitions' inputs come from the SDC's reference register for the port budgets, which the
flow picks when the tree is built and the sign-off after extraction; the two lie 2.0 ps apart at FF. The router's
timer also reads two of the partition's setup ends 5.8 ps worse than the sign-off, on one OA332 cell.

The sign-off must read at least +4 ps of hold at every end, at each level and across both levels, and setup no lower
than release 1.1's: +39.8 ps in the partition, +66.6 ps at the top and +34.6 ps across both. The routed ECO pads hold
to ECO_HOLD_MARGIN, which is those 4 ps, what the flow reads better than the sign-off, and what flat timing may lose
against a level alone. In release 1.2 flat timing read hold 2.9 ps under the top's own run (+7.0 against +9.9 ps), so
we hold back 3 ps at the top and 4 ps in the partition, whose ends were not listed apart there.

====================================  ==============================  =====
setting                               sum                             value
====================================  ==============================  =====
partition, ECO_HOLD_MARGIN            4 + 0.2 + 4, rounded up         9 ps
partition, MACRO_HOLD_UNCERTAINTY     the SDC's 8 + 0.6, rounded up    9 ps
top, ECO_HOLD_MARGIN                  4 + 0.2 + 3, rounded up         8 ps
top, MACRO_HOLD_UNCERTAINTY           the SDC's 8 + 2.0               10 ps
partition, ECO_SETUP_MARGIN           39.8 + 0.04, rounded up         41 ps
top, ECO_SETUP_MARGIN                 66.6 + 0.1, rounded up          68 ps
====================================  ==============================  =====

MACRO_HOLD_UNCERTAINTY replaces the SDC's hold uncertainty at the clock pins that MACRO_HOLD_PINS names (the register
files' in the partition, the partitions' at the top), so the ends that they capture are padded by that much more.
Setup repair on the estimates after the tree and at global route (SETUP_SLACK_MARGIN) works to 30 ps at both levels,
and the ECO repairs, on the sign-off's extraction, the ends still under ECO_SETUP_MARGIN. Across both levels the
partition's setup floor holds if flat timing loses no more than 6.4 ps against the partition alone (it lost 0.2 ps in
release 1.2 and 5.2 ps in release 1.1).

Size
----

The cell estimates are placed cells: about 25,000 per partition and 14,000 for the top's own logic, 214,000 in all.
Placement adds port buffers at the top (about 7,650), hold buffers at the macros and on scan paths, and the clock
trees, so we count cells at the first synthesis and again at the first placement, and set P to bring the placed total
nearest 214,000. The detector's delay lines take about 54 flops per sample of P (12 for the delayed samples, 15 for
the products, 22 for the delayed C and a few for control), so P moves the partition by about 3,500 flops between
P = 64 and P = 128. The first synthesis (SS, LVT with SLVT allowed) gave these counts:

==========  =============================  ==========================
P           detector cells                 partition cells
==========  =============================  ==========================
32          24,086                         about 38,700
64          26,359                         40,751 (11,071 registers)
96          29,421                         about 44,000
128         33,400                         about 48,000
==========  =============================  ==========================

Every period puts the placed total far above 214,000, so we build with P = 32, which is nearest. The partition is
about 1.6 times its estimate. Most of the excess is the 9,531 flops (the estimate's 10,000 of 0.36 um2 hold), the
inverters on the flops' only output (QN) where a reader needs the true value, and the sixteen 11 x 11 products of the
metric (about 10,000 cells). make hold-buffers counts each level's cells by class. In release 1.2's partition 4,721
of the 37,953 synthesized cells were inverters on register outputs and 1,839 on the full adders' inverted outputs
(4,753 and 1,847 routed), where this section had given about 10,000 polarity inverters. The register-output
inverters stay, since the sign-off's rtl check pairs each register with its source at the same polarity (tools/,
Synthesis). The adders' inverters have a cause of the same kind that no register setting touches: the kit's full
adder gives only the inverted sum and carry (SN, CON). Synthesis with the adder cells barred gave 44,456 cells, so
they stay. The top's own logic is 13,353 synthesized cells, within its estimate, and 31,733 placed in release 1.2,
most of them buffers on its 7,855 ports and their long wires. The runs table records the synthesized and placed
counts of each level.

Floorplan
---------

Port partition
~~~~~~~~~~~~~~

We start from about 10,000 flops at 0.36 um2 and 14,000 other cells at 0.08 um2, 4,700 um2 of cells, plus twelve
macros of 8.36 x 28 um (2,810 um2). At 52% the core is about 14,500 um2, which we plan as about 160 x 94 um and
resize from the synthesized area.

The macros stand in two rows of six, flush with the north and south core edges, bank 0 north and bank 1 south. The
pins of fakeregfile_64x64 are on its west edge (M4), read data in the lowest 6 um and write data above it, so each
row holds three pairs whose pin edges face one shared channel: MY then R0 in bank 0, and R180 then MX in bank 1, which
is mirrored about x so that the data pins of both banks face the central band. A channel's mouth passes about 290
wires (address, enables, 64 bits of write data and 64 of read data for two macros) on M3 and M5, since M1 to M4 are
blocked over the macros. M3 and M5 give about 48 tracks a micron less the straps, and the global router keeps 25% of
M3 and 15% of M5 in reserve, so the channel is 11.12 um wide. A pair is then 2 x 8.36 + 11.12 = 27.84 um, ten M5
strap pitches, and the macro block 83.5 um, centred. An 8.3 um channel left the mouths about 30 tracks short. Macro j
of both banks shares an x position, so the read data of words a and a + 1 meet in the central band of
94 - 2 x 28 = 38 um, which also holds the write and read data registers and the bank swap. The detector takes the
west part and the aligner and launcher the east part, each about 42 um wide, so data flows west to east.

Each macro input needs 50 ps of hold at every corner against about 29 ps of clock-to-output from a register at FF,
about 3 buffers a pin if they sit at the pins. The macros are therefore clocked early, from a tree of their own
(Clocking).

rx_data enters on the west edge, the lanes leave on the east edge in lane order from the north, and all other pins
are on the north edge. Signals use M2 to M5, and the supply pins are on M5.

Top
~~~

The partitions stand in two columns of four, R0, with a spine of top logic between the columns. Row r (from the
north) holds port 2r in the west column and port 2r + 1 in the east column, so every partition takes its rx word on
its west edge and drives its lanes from its east edge. The east column's rx words cross the west partition, and the
west column's lanes cross the east partition, on M6 above the partitions (about 180 um, which at 11.9 ohm/um needs no
repeater). These crossings take about 820 of the 1,460 M6 tracks of a row. A single column of eight would make
strips 42 um tall in which the 28 um macros leave too few horizontal tracks for 768 bits of read data.

* Width: 2 x 170.4 (the partition's die) + a 20 um spine + two 7.8 um edge columns for the port buffers, about
  376.7 um once snapped to the placement grid.
* Height: 4 x 101.0 + three 10.64 um channels + 8 um bands north and south, 452.0 um, which the aspect sets.

The edge columns were planned at 6 um. At 6 um the partition's own rx or lane wires ran along the column beside the
crossing words and overflowed M3, so they are 7.8 um, the widest that leaves the spine its width on the grid. On
each edge the partition beside it takes the stretch that faces its pins, and the crossing port takes the rest on M6,
at most 75% of the M6 tracks of its band.

That is an aspect of 1:1.2 (width to height), as required, with the long sides east and west, where about 6,500
pins are. The channels are plain (repeaters, clock branches, power) and at most 12 um. The spine holds the register
port, register file, grant and statistics slices (each port's slice beside its row), and the crossing repeaters.
The feedthrough's first stage sits in the south band and its second in the north band.

Outline
~~~~~~~

These outlines are fixed at RTL freeze:

=========  ==================  =================  =========================================================
level      die (um)            area (um2)         from
=========  ==================  =================  =========================================================
bsa_port   170.419 x 101.012   17,214             52% utilization of the synthesized cells and macros, core
                                                  168.21 x 98.82 um with a 1.08 um margin
bsa_top    376.704 x 451.980   170,263            two columns of four partitions, spine, channels, bands and
                                                  edge columns as above, aspect 1:1.2
=========  ==================  =================  =========================================================

Port budgets of the partition
-----------------------------

The partition's port budgets follow from the top's, counted from the mean clock arrival as at the top:

==================  ===========  ===============================================================================
ports               budget       reason
==================  ===========  ===============================================================================
rx_data             input 600    450 ps outside the top, plus up to 150 ps for the top's buffers and the M6 crossing
laneL_* outputs     output 550   400 ps outside the top, plus up to 150 ps across the top
laneL_ready         input 550    as the lane outputs
win_*, ctl_*        input 500    registered in the top: half the cycle for the top's register and wire
st_*                output 500   registered again in the top
scan_in, scan_out   500          registered at both ends in the scan chains, half the cycle as win_* and st_*
==================  ===========  ===============================================================================

In shift mode both clocks run at 10 ns and every top port has 2,000 ps. Every partition port gets 3,000 ps, which
leaves 1,000 ps for the top's wiring and the scan_en tree. The raw reset has no budget: it is bounded to 500 ps from
rst_n to the partition's reset synchronizer, within the top's 1,000 ps bound from rst_smp_n. The register port's
crossings are bounded to one clk_smp period (1,000 ps) each way, with no hold check, since the fields that they carry
are held stable for two or more cycles of the receiving clock before they are used.

Power
-----

Each partition has M1 rails, M3 and M5 straps and its supply pins on M5. The top has an M8 and M9 mesh joined to the
partitions' M5 straps through stacked vias, and its own rows in the spine, bands and channels. The static drop limit
of 2.5% per rail is shared between the levels: 0.5% in bsa_port and 2.0% in bsa_top, because the drops add. Each
macro counts 1.2 mW in the analysis.

A functional ECO after release 1.3
----------------------------------

Release 1.3's routed netlist leaves the lane frac outputs unknown after reset, where the RTL gives 0. bsa_lane's
held_frac takes word_frac on each edge of its gated clock, and the gate is open during reset (DR-2). word_frac is
picked from entry_frac by fifo_entry, and neither is reset: the RTL's if takes an unknown select as false and gives 0,
while the gates pass the unknown into held_frac, and from there through the skid register to lane_frac. frac is read
only with valid, so the function is right; a gate-level simulation that samples frac without valid, or compares the
outputs with the RTL's after reset, sees the difference.

Release 1.4 fixes it as an ECO on release 1.3's routed layout. rtl/, tb/ and release 1.3's scripts stay as they are,
so make still rebuilds release 1.3. The RTL change is eco/frac_reset.rtl.patch and the four-state bench's change is
eco/frac_reset.tb.patch; make applies both to copies of rtl/ and tb/ in build/frac.

The change resets held_frac in bsa_lane (if (rst) held_frac <= '0). The unknown enters a lane's state only there,
through the gate that the reset holds open; after the reset held_frac loads only with a landing word, whose pick is
known by then, since the word was read from a slot that the dealer had written. Three changes were weighed:

=============================================  =================================  ==============================
change                                         cells in the routed partition      load on the reset
=============================================  =================================  ==============================
a reset on fifo_entry (4 lanes, 4 slots, 3     48 AND2                            48 pins
entries)
the pick qualified by the landing slot's live  24 AND2, and the live bit of the   none
bit                                            landing slot, which no net of the
                                               routed netlist carries: two
                                               pointer differences and a compare
                                               a lane, about 16 cells (estimate)
a reset on held_frac (taken)                   24 AND2                            24 pins
=============================================  =================================  ==============================

In the gates the reset is one AND2x2 in front of each held_frac register's D pin, whose other input is the
synchronized reset, active low. flow/frac_eco.tcl draws it on release 1.3's routed and filled partition:

* It finds the 24 registers and the nets that carry the synchronized reset active low, by walking the reset
  synchronizer's buffer tree, and takes for each register the one with a pin nearest it. All 24 came out on one
  net, a BUFx12f's that already ran along the lanes' registers on the east edge (35 loads before, 59 after).
* Each AND2 takes the place of one DECAPx2 filler, the same width, 0.2 to 1.7 um from its register's D pin. No
  placed cell moves, and no gap is left to fill.
* The register's old D net, the new net and the reset net lose their wires and are routed again, incrementally.
* The layout is extracted by OpenRCX before and after (flow/rcx.tcl), and the script fails if the change leaves a
  setup, hold, slew or capacitance miss that was not there before. No repair was needed: the paths through the new
  cells have at least 312 ps of setup slack and 40 ps of hold slack, and the level's worst stayed +51.8 and +9.2 ps
  by the flow's timer.

The flow's finish then reports and streams the database as release 1.3's (tools/eco.mk), and the views are written
one corner a session on the ECO's extraction. The top's layout does not change: the flow streams release 1.3's top
with the ECO's partition GDS, and the top is timed with the ECO's views.

Each level has a sign-off configuration of its own for the ECO (signoff/bsa_port.frac.toml and
signoff/bsa_top.frac.toml), with the same locked limits and the settings it shares with release 1.3's
(signoff/bsa_port.common.toml, signoff/bsa_top.common.toml). Its [frozen] table starts from release 1.3's routed DEF
as make rebuilds it. The partition keeps ports, pins, pin order, outline, clock tree and placement, with goals of no
moved, removed or resized cell and at most the 24 added cells that the patch needs; the number of nets routed again
is recorded. The top keeps its netlist, placement, clock tree, pins, pin order, outline and every layer, with no cell
added, moved, removed or resized and no net routed again. files.synth is the patched RTL, resynthesized, so the
equivalence check proves the ECO's netlist against it.

The four-state run at the top holds the 32 lane frac outputs (8 ports, 4 lanes, 6 bits) to 0, the RTL's value, in
every clk_smp cycle of its window, from four edges after the resets rise. It fails on release 1.3's routed netlists
and passes on the ECO's.

A faster grade (G900)
---------------------

Operating point
~~~~~~~~~~~~~~~

The G900 grade runs clk_smp at 0.90 ns (1.11 GHz) for a 13.9 GBd line sampled at 17.8 GS/s. That keeps 1.28 samples
a symbol, as 12.5 GBd at 16 GS/s does, so a preamble period of 32 samples is still 25 symbols and P stays 32 (DR-24).
A faster clock on the 12.5 GBd line would not do: at 16 GS/s the front end would deliver a word in 9 cycles of 10,
and rx has no valid, and at 17.8 GS/s the preamble would be 22.5 symbols and no longer repeat on the sample grid.
The MAC and the downstream transmit path run on the same clock, so the grant windows, the timebase and the
feedthrough run at 0.90 ns too.

=============================================  =====================  =====================================
item                                           1.0 ns (released)      0.90 ns grade
=============================================  =====================  =====================================
line rate, sample rate                         12.5 GBd, 16 GS/s      13.9 GBd, 17.8 GS/s
samples a symbol, P                            1.28, 32               1.28, 32
clk_cfg                                        5.0 ns                 5.0 ns
port inputs, lane outputs (outside delay)      450 ps, 400 ps         450 ps, 400 ps
feedthrough, each end                          500 ps                 500 ps
register port                                  2.0 ns                 2.0 ns
uncertainty, clk_smp setup and hold            30 ps, 8 ps            30 ps, 8 ps
uncertainty, clk_cfg setup                     150 ps                 150 ps
on-chip variation                              5%                     5%
scan shift                                     100 MHz                100 MHz
latency bounds (offsets, lane, feedthrough)    24, 34, 2 cycles       24, 34, 2 cycles (21.6, 30.6, 1.8 ns)
=============================================  =====================  =====================================

The outside delays are the neighbours' clock-to-output and wiring, which do not shrink with the period, so the grade
keeps them in ps (DR-25). Its 100 ps come out of the block's own share of each path. The register port's access
takes the same clk_cfg cycles at both periods (interface, Register port).

The grade's constraints are constraints/bsa_port.g900.func.sdc and constraints/bsa_top.g900.func.sdc, the released
ones with the period, the half-period budgets and the one-period bounds taken to 0.90 ns. Shift mode is unchanged.
designs/bsa_port.g900.json and designs/bsa_top.g900.json describe the grade at 0.90 ns, so the sign-off runs the
benches with +period_ns=0.9. make applies the frac patch to them as it does to the released descriptions, and make
check runs both benches at 0.90 ns on release 1.4's RTL.

Port budgets at 0.90 ns
~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets follow from the top's as in release 1.4 (Port budgets of the partition). The outside delay
and the top's share stay in ps, so the whole 100 ps comes off the partition's share:

==================  ================  ================  ========================================================
ports               1.0 ns budget     0.90 ns budget    partition's share after 30 ps uncertainty, 1.0 / 0.90
==================  ================  ================  ========================================================
rx_data             input 600         input 600         370 / 270 ps
laneL_* outputs     output 550        output 550        420 / 320 ps
laneL_ready         input 550         input 550         420 / 320 ps
win_*, ctl_*        input 500         input 450         470 / 420 ps (half the cycle)
st_*                output 500        output 450        470 / 420 ps (half the cycle)
scan_in, scan_out   500               450               470 / 420 ps (half the cycle)
raw reset           bound 500         bound 450         half of the top's bound
==================  ================  ================  ========================================================

At the top the register port's crossings are bounded to one clk_smp period each way, 900 ps, and the raw resets to
900 ps. The feedthrough keeps 500 ps at each end, so each end's stage has 370 ps inside the top instead of 470.

Hold does not depend on the period under these constraints. Every register and clock gate takes the rising edge, so
every hold check is against the same edge; the grade changes only maximum delays and set_max_delay bounds; the
crossings and the raw resets have no hold check; and there is no multicycle path, set_min_delay or clock-gating check.
The survey below found hold at FF identical, end by end, under both sets of constraints at each level and flat.

Timing survey of release 1.4 at 0.90 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make g900-survey times release 1.4's routed layouts with the grade's constraints, at SS with 5% OCV on the sign-off's
extraction, at the partition, at the top (with the partition's timing views) and flat (g900-survey-1). Each end's
worst path is put in one class by its start and end. With the released constraints the same run reads +51.8, +83.7
and +51.8 ps, as the sign-off does. At 0.90 ns every class loses exactly 100 ps, and the half-period splits 50 ps:

==========================  ========================  ========================  ==========================
class                       partition: WNS, TNS,      top: WNS, TNS, ends       flat: WNS, TNS, ends
                            ends (ps)                 (ps)                      (ps)
==========================  ========================  ========================  ==========================
detector                    -48.2, -4,202, 197                                  -48.2, -33,617, 1,576
buffer read and bank mux    +186.1                                              +188.0
aligner shifter             +154.2                                              +154.2
launcher and lane outputs   -6.3, -9.9, 3                                       -6.3, -79.0, 24
port inputs                 +38.7                     -7.3, -12.0, 2            -8.9, -15.4, 3
feedthrough                                           +119.8                    +119.8
register port                                         +72.2                     +72.2
grant windows                                         -16.3, -29.2, 2           -16.3, -29.2, 2
statistics                                            +37.9                     +37.9
partition boundaries        +70.8                     +8.3                      +11.3
scan and reset              +107.0                    +8.9                      +8.6
all                         -48.2, -4,212, 200        -16.3, -41.2, 4           -48.2, -33,741, 1,605
==========================  ========================  ========================  ==========================

An empty cell is a class with no ends at that level. The failing paths:

* Detector, correlator to metric (correlation_imag to product_imag). One 10 x 10 product in a cycle: a register,
  six cells of partial products and a ripple of 15 full adders, 799 ps in 25 cells against 2.6 ps of wire across
  11 um. Set by logic depth.
* Detector, the fit's divider (curvature to remainder_high). The first two-bit step of the divider, 28 cells, most
  of them a full-adder chain, 846 ps in cells against 38 ps of wire, all SLVT already. It was -37.2 ps behind the
  metric's paths. Set by logic depth.
* Launcher (phase to read_address). 21 cells, 741 ps against 15 ps of wire across 24 um. Set by logic depth.
* Grant windows (grant_start to new_arm). A 16-bit add, 22 cells, 791 ps against 3 ps of wire. Set by logic depth.
* Port inputs at the top (rx5_data into an east-column partition). After the 450 ps budget the top's own part is
  95 ps of inverters, 39 ps of buffers and 97 ps of wire over 256 um, 232 ps, where the partition's budget allows the
  top 150 ps. Set by the port budget and the long wire across the west partition. Flat, the capture registers take
  their clock 66 ps before the mean arrival that the budget counts from.

No failing path is set by a register file's access time: the worst path from a register file has +515.7 ps, with
239.8 ps of access time. The passing classes nearest to failing are the partitions' lane outputs through the top
(+8.3 ps: 479 ps from the view, 114 ps of top wiring over 208 um and the 400 ps budget) and the scan inputs'
450 ps half-period budget (+8.6 ps).

The same run swaps, in the timer alone, every LVT cell on the worst path of each end under +20 ps to its SLVT twin
of the same footprint, in up to three rounds, and times the result again:

==========================  ==========================  ==========================
class                       partition after the swap    top after the swap
==========================  ==========================  ==========================
cells swapped               1,253 (detector 1,096,      15 (grant windows 12,
                            launcher 157)               port inputs 3)
SLVT share                  10.9% to 13.9%              14.0% to 14.0%
detector                    -38.3, -1,065, 61
launcher and lane outputs   +26.8
grant windows                                           +53.8
port inputs                 +38.7                       -7.3, -12.0, 2
hold at FF                  +9.19, 858 ends lose up to  +8.09, 11 ends lose up to
                            7.5 ps, none under +10.7    8.9 ps, none under +15.1
leakage at TT               +7.8 uW (1,627.8 to         +0.07 uW
                            1,635.6 uW)
==========================  ==========================  ==========================

The swap closes the launcher and the grant windows. Of the detector's 61 ends that still fail, 57 are the fit's
divider, which is SLVT already, and 4 are metric products at -5.2 ps, which the swap stops improving after five
rounds at -3.7 ps. The port inputs at the top are SLVT already.

Closing the grade
~~~~~~~~~~~~~~~~~

We close each failing class at its cause, with the cheapest change that the survey shows to be enough:

==========================  ==========================================  ===================================  =========
class                       change                                      cost                                 latency
==========================  ==========================================  ===================================  =========
fit's divider               One more divider stage: seven bits in four  About 25 flops a partition           +1
                            steps (two, two, two, one), so the first
                            step no longer ends in a 21-bit subtract
metric products             Synthesis at the grade's 0.90 ns target,    No cell if synthesis gives a faster  0
                            which may give the final adder of each      adder; else the product stage below
                            product a faster structure than the
                            ripple it chose at 1.0 ns, then the swap
metric products (if         A carry-save stage in each product, the     About 1,280 flops a partition        +1
needed)                     final add moved into the metric's cycle     (32 products, two vectors of about
                                                                        20 bits), about 1.5 mW a partition
launcher                    SLVT swap of 157 cells                      none                                 0
grant windows               SLVT swap of 12 cells at the top            none                                 0
port inputs at the top      The partition's rx capture registers take   a few clock buffers, and about 20    0
                            the clock at the mean arrival, up to 66 ps  rx input cells sized up
                            later, and the rx input paths inside the
                            partition lose their slower cells. The rx
                            budget then rises from 600 to 690 ps to
                            match the 232 ps that the top needs
==========================  ==========================================  ===================================  =========

Latency, in cycles of the grade's clock, against the bounds:

============================================  ==============  ================  ==========================
path                                          release 1.4     with the divider  with the divider and the
                                              (measured)      stage             product stage
============================================  ==============  ================  ==========================
offset path (bound 24)                        16              17                18
lane path (bound 34)                          24              25                26
feedthrough (bound 2)                         2               2                 2
============================================  ==============  ================  ==========================

A detector stage delays the payload too, since the first block waits for the burst to be found, so the benches' lane
bound is the specification's 34 cycles (DR-26). The offset bound is unchanged at 24.

Vt and sizing stay within the 35% SLVT ceiling: 13.9% in the partition and 14.0% at the top after the swaps, before
the grade's own repair, which the flow caps as in release 1.4.

The outline, pins and pin order of both levels stay as released, so the chip's floorplan does not change. The
partition is built again from its RTL with the divider stage, with release 1.4's floorplan scripts, macro places and
die, since an RTL change needs a new synthesis and placement; about 25 flops, or 1,280 with the product stage (3%
of its cell area), fit within its 52% start. The top keeps release 1.4's layout and takes the new partition's views
and GDS, with the grant swap and the rx path's cells changed in place, as a routed ECO that moves no cell.

Estimates at 0.90 ns, from release 1.4's sign-off figures (signoff-port-frac-5, signoff-top-frac-4) with the dynamic
power scaled by the clock and the leakage kept:

==========================  ==================  ==========================  ==========================
figure                      release 1.4         grade, divider stage        grade, both stages
==========================  ==================  ==========================  ==========================
cells a partition           41,263              about 41,300                about 42,600
cells in all                361,432             about 361,700               about 372,100
power a partition (TT)      75.00 mW            83.2 mW                     84.7 mW
power in all (TT)           622.43 mW           690.1 mW                    702.1 mW
static drop, partition      0.19% (0.5%)        0.21%                       0.22%
static drop, top            1.33% (2.0%)        1.48%                       1.51%
hold cells, partition/top   632 / 2,168         about the same              about the same
==========================  ==================  ==========================  ==========================

Hold does not move with the period, so the grade needs no hold cell for the faster clock. The swaps cost up to 8.9
ps of hold at ends that keep at least +10.7 ps, and the new partition's placement will need about release 1.4's
count again. The drop scales with the current, well within both budgets.

The grade starts from release 1.4: rtl/ with the frac patch, the ECO's routed top and the 0.90 ns constraints. Its
RTL changes are patches applied after eco/frac_reset.rtl.patch to a copy of rtl/, as release 1.4's are, so rtl/, tb/
and the scripts of releases 1.3 and 1.4 stay as they are, and make signoff-1.3 and make signoff still build and sign
off those releases. The grade's layouts go to build/LEVEL/g900.

The grade's sign-off configurations are signoff/bsa_port.g900.toml and signoff/bsa_top.g900.toml (levels bsa_port_g900
and bsa_top_g900), with limits of their own for clocks clk_smp at 0.90 ns and clk_cfg at 5.0 ns, modes func and shift,
and the port prefixes rx, lane, ``ft_`` and ``cfg_``. Their runs have their own folders (build/signoff/bsa_port.g900,
build/signoff/bsa_top.g900). The G900 top's [[macro]] names the report of the partition's G900 run, so that the top
cannot pass on the 1.0 GHz partition's run, and flat timing runs at 0.90 ns as an own check (DR-28). The hand-off
names both grades' runs.
