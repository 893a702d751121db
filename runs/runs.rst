Runs
====

Every run that decided something, failed ones too. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and the
locked uncertainty (30 ps setup on clk_smp), by the placer's estimate of the wires until a level is routed; hold is
at the FF corner. Cells count placed standard cells without taps and endcaps. Overflow is the global
router's overflow in tracks. The fakeregfile_64x64 views are typical only, so every figure that passes through a
macro is an estimate. The pictures show the latest placement of each level, drawn by make pictures.

==============  ========  ============  ==========  ======  ==========  ========  ========  ===============  ==========
run             level     stage         WNS (ps)    TNS     hold        overflow  DRC       area (um2)       cells
==============  ========  ============  ==========  ======  ==========  ========  ========  ===============  ==========
synth-p64       bsa_port  synthesis     +11 (est)   -       -           -         -         9,115            40,751
synth-p32       bsa_port  synthesis     met (est)   -       -           -         -         8,592            37,661
place-port-1    bsa_port  global place  +51.1       0       -           573       -         9,702 (58%)      40,993
synth-top-1     bsa_top   synthesis     -161 (est)  -       -           -         -         2,239            13,674
place-top-1     bsa_top   global place  -192.7      -2,186  -           2,382     -         142,218          28,233
place-top-3     bsa_top   global place  -5.0        -5.0    -           4,226     -         142,180          27,712
place-top-4     bsa_top   global place  -4.6        -4.6    -           544       -         142,378          30,061
place-top-5     bsa_top   global place  +13.5       0       -           318       -         142,378          29,541
route-top-3     bsa_top   routed, GDS   +30.3       0       +8.4        270       0         -                39,752
route-top-6     bsa_top   routed, GDS   +34.8       0       +24.4       257       0         -                38,183
route-top-7     bsa_top   routed, GDS   +32.0       0       +23.3       200       0         -                37,625
signoff-top-2   bsa_top   sign-off      +24.9       0       +19.0       -         2,403     4,990 cells      41,073
signoff-top-4   bsa_top   sign-off      +35.2       0       +16.3       -         2,344     4,996 cells      40,136
clock-top-10    bsa_top   ECO, GDS      +49.9       0       +10.1       -         0         -                31,687
signoff-top-5   bsa_top   sign-off      +66.6       0       +8.2        -         2,428     4,442 cells      31,679
grt-port-2      bsa_port  global route  +42.7       0       -           988       -         9,703            41,088
grt-port-3      bsa_port  global route  +47.1       0       -           320       -         9,685            41,111
grt-port-4      bsa_port  global route  +49.8       0       -           19        -         9,685            41,118
route-port-1    bsa_port  clock tree    -           -       -28         322       -         -                -
route-port-2    bsa_port  ECO, GDS      +22.3       0       +10.1       71        0         7,272 cells      46,313
signoff-port-3  bsa_port  sign-off      +32.8       0       +9.5        -         0         7,272 cells      46,313
signoff-port-4  bsa_port  sign-off      +32.8       0       +9.5        -         0         7,272 cells      46,313
clock-port-9    bsa_port  ECO, GDS      +28.9       0       +10.2       -         0         -                42,133
signoff-port-5  bsa_port  sign-off      +39.8       0       +9.6        -         0         6,926 cells      42,121
==============  ========  ============  ==========  ======  ==========  ========  ========  ===============  ==========

From route-port-1 on, cells include clock, hold and repair buffers; the sign-off rows give extracted timing at
every corner (setup at SS, hold at FF) and the sign-off's own count of placed cells. Their DRC column counts the
markers of rules that stock blocks do not break; at the top these are the register files' supply bars of the
'tool:' row in signoff/pending.

Placed total at P = 32: 8 x 40,993 + 27,712 = 355,656 cells, against the estimate of 214,000.

synth-p64: the first cell count
-------------------------------

The first full synthesis of bsa_port at P = 64 gave 40,751 cells and 11,071 registers, against the estimate of
25,000 cells and 10,000 flops. The detector alone was 26,359 cells (correlator 12,941, metric 10,242). About 10,600
cells were single inverters: ASAP7's flops and scan flops have only a QN output, and synthesis keeps every
register's polarity so that equivalence can be proved register by register.

We synthesized the detector at every legal period: 24,086 cells at P = 32, 26,359 at 64, 29,421 at 96 and 33,400 at
128. Every period puts the placed total far above 214,000, so we set PREAMBLE_PERIOD to 32, the nearest, and
regenerated the cases; both benches pass at P = 32 (synth-p32, 37,661 cells). The excess over the estimate stays
open: it comes from the polarity inverters, the sixteen metric multipliers and the 384-bit pipeline registers of
the aligner and lanes, and no change of P removes it.

place-port-1: the partition through global placement
----------------------------------------------------

Core 168.2 x 98.8 um at 52% at the floorplan (the plan's 160 x 94 um grown to the synthesized area), 58.4% after
placement, SLVT 10.1% of cells. Setup is met with 51 ps to spare. The detector settles west (mean x 44 um) and the
aligner and launcher east (134 and 152 um), as planned, without fences.

The first tries overflowed by 14,513 tracks because the placer filled the macro pin channels with logic; soft
blockages over the channels brought that to about 1,000, and aligning the channels to the strap grid (channel of
8.336 um, nine strap pitches a pair) to 573 tracks. The remaining overflow lies in the central band between the
macro rows, where 768 bits of read data and 384 of write data meet, and at the mouth of the easternmost channel.
The static drop estimate at the typical corner, with an activity of 0.2 and 1.2 mW a macro, is 0.36%, within the
partition's 0.5%.

.. image:: images/bsa_port_layout.png

.. image:: images/bsa_port_congestion.png

place-top-1 and place-top-3: the top through global placement
--------------------------------------------------------------

Die 373.2 x 447.9 um (1:1.200), channels 9.3 um, spine 20 um, the eight placed partitions as hard macros. The first
placement missed by 193 ps on two causes:

* scan_in[k] on the south edge went first to u_port0 in the north-west corner, 350 um away, against the 450 ps
  functional input budget that the locked limits give every port (-231 ps once the grant fix below was in):

  ::

      Startpoint: scan_in[2] (input port clocked by clk_smp)
      Endpoint: u_port0 ...   slack -231.0

* the grant check selected the new grant's port among eight latest-window registers, subtracted, and enabled the
  close register of every slice, about 25 logic levels (-85 ps).

We rewired chains 0 to 7 in the RTL to run up the west column and down the east one (ports 6, 4, 2, 0, 1, 3, 5, 7),
so that both ends lie beside the south edge, made the stitch script follow the netlist's order instead of the index
order, and moved the grant check into each slice with the window's end computed from registered values. After
that (place-top-3) the worst path is scan_in[7] into u_port6 at -5 ps, within the issue's 5% of the period.

The top's global-route overflow rose to 4,226 tracks. The congestion map shows it along the south edges of the west
partitions and in the spine between rows 0 and 1, where the crossing rx and lane words meet the top's own logic on
M6 and M7. This is the first work of the next pass, before any detailed routing.

.. image:: images/bsa_top_layout.png

.. image:: images/bsa_top_congestion.png

grt-port-2 to grt-port-4: the partition's overflow
--------------------------------------------------

The overflow of place-port-1 had two causes, both read from the congestion report and the nets in it. Bank 1 faced
the wrong way: its macros were R0 and MY, so their read and write data pins sat at the far south end of each pin
channel, and read data ran the length of the channel and east along the 1 um strip under the macros. And about 290
wires leave each channel's mouth, where an 8.336 um channel gives about 260 tracks once the router's 25% reserve
is taken.

Mirroring bank 1 (R180 then MX, shifted 8 nm so that its M4 pins stay on track) alone made it worse, 988 tracks,
because data then left all six mouths. Widening the channel to 11.12 um (ten strap pitches a pair, an 83.5 um macro
block) brought it to 320, and lowering the router's reserve on M4 and M5, which carry no cell pins, to 15% to 19.

route-port-1 and route-port-2: clock tree, routing and ECO
----------------------------------------------------------

route-port-1 hung the macros' clock pins on the net one level above the nearest leaf buffer, to clock them early as
the plan had it. The wire to the far end of each channel slowed those branches by up to 200 ps; hold repair stopped
at its cap of 8,951 buffers with hold still at -28 ps, and the overflow after the tree was 322. We stopped that run.

route-port-2 gives each macro a BUFx6f of its own beside its clock pins, fed from the same net. The tree has 243 to
250 ps of latency and 6.7 ps of skew (CTS-0901); the worst hold before repair went from -267 to -40 ps, and repair
added 4,684 hold buffers, about 1,600 of them on scan paths at FF. The overflow after the tree was 71 tracks, all
within raw track capacity, and we routed. Detailed routing left one M2 short among stacked OA332x1 cells, which the
ECO stage cleared:

::

    before setup 22.3 tns 0.0 hold 8.9 slew 0 cap 0
    before 1 cells and 9 nets in router markers
    changed 38 cells
    after setup 22.3 tns 0.0 hold 10.1 slew 0 cap 0

The whole partition flow, synthesis to GDS, takes 2 min 33 s on 8 threads.

.. image:: images/bsa_port_routed.png

signoff-port-1 to signoff-port-3: the partition's sign-off
----------------------------------------------------------

The first whole run failed nine checks on one cause: yosys could not read the final netlist, because the scan enable
tree's buffers and nets shared names (Cannot add cell '\scan_en_tree_0'). With the buffers renamed, the second run
failed only structure, on test_mode, which the partition does not read; it is now listed under [[allow]] with its
reason. The third run gave SIGNOFF PASS (runs/signoff/bsa_port.txt): setup +32.8 ps at SS, hold +9.5 ps at FF,
clock skew 27.6 ps, 99.4 mW (81.6 in the macros), 0.26% static drop, no router or DRC violation, LVS clean. The
drop, power and every path through a macro are estimates, since the macro has typical views only. The rtl check
rests 779 of 30,960 compare points on 20,000 random cycles (the correlator's product line).

place-top-4: the top's global route
-----------------------------------

We read the router's capacity and usage per gcell and layer, and sorted the route guides in each overflowing gcell
by the nets they belong to (crossing words, the words of the partition beside the edge, feedthrough, the top's own
logic). Row 1 held 2,894 of the 4,226 tracks. There were four causes:

* The scan swap makes every flop anew, so the feedthrough stages had dropped out of their band groups. All 1,024
  stood in the spine, the channels and the edge columns of rows 0 to 2.
* Once held, one region per band let the stages drift 70 um from their pins on average, and no other cell may enter
  a region, so the ft_out port buffers were pushed into the edge columns of row 0 (34,801 tracks in that trial).
* Each port took half of its row's edge stretch, while the partition's pins span its whole height. About 190 wires
  of the partition beside the edge then ran along the 6 um edge column at the split, and the crossing words met them
  on M6 just inside the partitions. M3 and M6 held 1,206 and 1,227 tracks.
* The top's logic massed in the spine of rows 0 and 1, where the crossing words climb from M4 to M6 (1,018 vertical
  tracks in the spine).

We changed the top's floorplan and pins:

* The swap runs in the floorplan script, ahead of the groups.
* The stages are held in columns of 32 bits under their pins, in the outer 2.7 um of each band.
* On each edge the partition beside it gets the part of the stretch that faces its pins. The crossing port gets the
  rest, at least a band in which its wires fill 75% of the M6 tracks, beside the partition and not in a channel, and
  its pins are on M6.
* The edge columns are 7.8 um instead of 6 um. The die is then 376.7 x 452.0 um (1:1.200) with 10.64 um channels.
* The grant's own registers and their fan-in (536 cells) are fenced at the north end of the spine at 35% density.
  Without the fence the 17-bit window sum, about 20 full adders, missed setup by 50 to 100 ps in most trials.

::

    [INFO GRT-9010] 519 gcell edges exceed the adjusted capacity by 544 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (368.2, 69.5) (370.5, 71.8) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

=======================  ======================  ===================
                         place-top-3             place-top-4
=======================  ======================  ===================
overflow (tracks)        4,226                   544
M3, M5, M6, M7           1,206 491 1,227 1,196   84 49 214 95
WNS, TNS (ps)            -5.0, -5.0              -4.6, -4.6
cells                    27,712                  30,061
die (um)                 373.2 x 447.9           376.7 x 452.0
global route wire (um)   1,752,033               1,707,995
=======================  ======================  ===================

The remaining overflow lies where the crossing lanes reach the east edge of rows 2 and 3 and with the top's logic in
the west half of the channel below row 0. It moves by a few hundred tracks between placements that differ in small
settings (881 with a fill of 80%), so the figure is that of one placement. With the top's scan chain stitched in rows
of about 5 um instead of four rows a chain, the same floorplan gave 318 tracks and +13.5 ps, and 5% less wire.

place-top-5 takes that stitch, and the partition's placement after its overflow fixes: setup +13.5 ps, no
negative slack, 318 tracks of overflow, and the floorplan check passes (its chain test now follows the netlist's
order, u_port6 first, which it had not since that order changed). With the feedthrough stages at their edges, the
430 um between them need repeaters, and the top counts 29,541 placed cells. Detailed routing and the drop estimate
on the new outline have not been run.

route-top-1 to route-top-7: the top's clock tree and routing
------------------------------------------------------------

The top reads the routed partition's views. The tree builder takes the partitions' internal clock delay from
those views, 266 to 304 ps at SS, and balances to it: the partitions' clock pins get the clock at about 272 ps and
the top's registers at 524 to 553 ps. At FF the top's registers stand about 60 ps later than the partitions',
because the top's trunk is mostly wire and does not scale with the corner.

With a tree over 500 ps deep, 5% derates and budgets counted from the mean arrival, every input with a zero minimum
delay missed hold by about 80 ps (512 ft_in ends at -81.3 ps). Allowing delay cells at global route (route-top-2)
broke setup (-86.6 ps, 1,332 ends), so delay cells are allowed only in the repair after the tree, which repairs to a
30 ps margin (route-top-5).

The router's buffering against crosstalk, which no limit asks for, inserted 25,210 buffers in 21,264 nets (RSZ-0038)
and was turned off (route-top-3). route-top-3 failed sign-off's electrical check on one pin, a scan_out buffer left
420 um from its pin; route-top-6 on four, the input buffers of rx5_data[95] and [92], which repair had put in the
spine, 193 um from their pins:

::

    slew/func/SS: 4 pins over; worst input2944/A 0.3421 ns (at most 0.32), input2941/A 0.3401 ns (at most 0.32)

route-top-7 moves every port buffer more than 100 um from its pin back beside it after the tree (126 buffers) and
passes sign-off's slack and electrical checks: setup +32.0 ps at SS on u_grant.grant_start[0] to new_arm[15], hold
+23.3 ps at FF on cfg_wdata[19] to u_regport.access_data[19], no router violation. The top flow, netlist to GDS,
takes 2 min 7 s on 8 threads.

.. image:: images/bsa_top_routed.png

Of its 37,625 cells about 9,000 are hold buffers, 7,741 of them delay cells; repair
at global route also added 2,437 plain buffers for 19 failing ends, which is the next place to cut cells.

signoff-top-1: the top's first whole sign-off run
-------------------------------------------------

The first whole run of signoff/bsa_top.toml on route-top-7 (excerpt in runs/signoff/bsa_top.txt) gave SIGNOFF FAIL
with 26 checks passed and four failed:

* crossings: the configuration had no entries for the register port's synchronizers and held fields (11,346
  crossings unlisted), and the raw clk_smp reset reaches the partitions' rst_n pins, which are no flip-flops at this
  level. We listed both, each with its reason, and signoff run --only crossings then passed (7 of 7).
* drc, two rules that stock blocks do not break:

  ::

      fail rule/M4.W.3: 2240 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           at (129.46, 442.56) in bsa_top ...
      fail rule/M6.W.2: 1603 of 'Max. vertical width of M6 : 640nm' at (179.92, 333.48) in bsa_top ...

  The first lie along the north band and the second in the spine; the shapes have not been traced yet.
* levels: the partition's passing run judged its GDS before the GDS was streamed again from the same DEF (the DEF's
  hash is unchanged, the GDS's is not), so no run of the partition had judged the GDS that the top merges. The
  partition's whole run on the present GDS (signoff-port-4, runs/signoff/bsa_port.txt) then gave SIGNOFF PASS
  again; the top's levels check has not been rerun.
* record: runs/signoff.csv has no row for the top yet.

Setup, hold, clocks, electrical, sdc, constrained, exceptions, equiv, rtl, gatesim, bench, coverage, mutants,
routing, lvs, power, ir (sources at the partitions' and top's pins, not at bumps) and the goals passed. Each miss
stands in signoff/pending.

route-top-8 and signoff-top-2: the DRC markers traced
-----------------------------------------------------

Both rules of signoff-top-1 came from supply vias, read off the deck's markers and the GDS shapes under them:

* M6.W.2: the stacked vias from the top's M5 straps and the partitions' M5 pins up to the 1.6 um M8 straps had 20
  rows of cuts, and the stack's M6 pad took the height of the array, 1.536 um, where an M6 shape may be at most
  640 nm tall. The M5 to M8 connections now keep seven rows (``-max_rows 7``, a 522 nm pad).
* M4.W.3: every marker is a 0.216 x 0.096 um M4 pad of the partition's macro grid via, drawn exactly on a supply bar
  of a fakeregfile_64x64 (M4, 0.096 um tall). In the partition's own run the deck draws the register file, which has
  no layout, as its LEF pins and leaves markers on them out. At the top the register file sits inside the
  partition's GDS as an empty cell, so the same pads are judged alone. This is a fault of the sign-off command at a
  level above a black box, so it stands in signoff/pending as a 'tool:' row, and make check-markers-bsa_top stands
  in for it: it places the register files' supply bars through both levels' placements and fails on any M4.W.3
  marker outside them (2,403 of 2,403 inside in signoff-top-2; one marker moved off a bar made it fail).

signoff-top-2 is the whole run on route-top-8, with the bump sites of the first plan (7 x 9 bumps at 50 um, 16 um
pads): SIGNOFF FAIL, 27 passed, with M6.W.2 gone, levels passing and M4.W.3 open. ir failed:

::

    fail drop/VDD: 6.9719 % (at most 2), 48.8 mV at u_port0 (93.372, 393.45)
    fail drop/VSS: 6.1503 % (at most 2), 43.1 mV at u_port1 (283.884, 393.45)

The die draws 0.82 W at TT (each partition 99.45 mW from its own run), about 4.8 W/mm2. Fed over every M9 strap
along its whole length (signoff-top-1) the drop was 0.63%; fed at bumps, the current crowds into one or two 1.6 um
straps under each pad (25 mA in the worst 0.8 um segment of M9, at 0.4 ohm a square).

route-top-9, signoff-top-3 and signoff-top-4: the supply mesh and the bumps
---------------------------------------------------------------------------

We compared meshes and bump arrays with flow/ir_estimate.tcl on the routed top, with sign-off's sheet and cut
resistances (IR_LAYER_OHMS) and the bump points (IR_SOURCES, written by scripts/bump_sources.py --points). The
estimate reads lower than sign-off but moves with it:

==========================================  ===============  ===============  ============================
mesh and bumps                              estimate VDD     estimate VSS     sign-off
==========================================  ===============  ===============  ============================
M8/M9 1.6 um at 11.2 um, bumps 50 um, 16    4.75%            5.25%            6.97%, 6.15% (signoff-top-2)
M8/M9 1.9 um at 6.0 um, bumps 50 um, 16     1.82%            2.33%            -
M8/M9 1.9 um at 6.0 um, bumps 40 um, 20     1.06%            1.37%            2.13%, 2.40% (signoff-top-3)
M8/M9 1.9 um at 6.0 um, bumps 30 um, 16     0.67%            0.88%            1.75%, 1.77% (signoff-top-4)
==========================================  ===============  ===============  ============================

route-top-9 makes the M8 and M9 straps as wide as the deck allows (1.9 um of at most 2 um) at the deck's 1 um wide
metal spacing plus 0.1 um, a 6.0 um pitch for each rail, which more than doubles the metal of each rail. Sign-off
puts the worst drop at the partitions, whose current it draws at their pins, about 2.5 times the estimate's there,
so the bump array went to 12 x 15 on a 30 um pitch (doc/integration.rst, Power). signoff-top-3 was stopped after
its ir check failed at the 40 um array.

signoff-top-4: the whole top run
--------------------------------

The whole run of signoff/bsa_top.toml on route-top-9 with the 30 um bump array (excerpt in runs/signoff/bsa_top.txt,
figures in runs/signoff.csv) gives SIGNOFF OPEN: 28 checks pass and the only open item is the 'tool:' row for
M4.W.3 (2,344 markers, all on the register files' supply bars by make check-markers-bsa_top). It took 36 minutes on
8 cores, most of it in the DRC deck.

::

    PASS  ir           2 of 2 items passed, 543 s
    OPEN  drc          3 of 4 items passed, 2151 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN bsa_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

==============  ===========================  ===========================
figure          signoff-top-2 (route-top-8)  signoff-top-4 (route-top-9)
==============  ===========================  ===========================
setup, SS       +24.9 ps                     +35.2 ps
hold, FF        +19.0 ps                     +16.3 ps
static drop     6.97% (bumps at 50 um)       1.77% (bumps at 30 um)
M6.W.2 markers  0                            0
M4.W.3 markers  2,403 (tool)                 2,344 (tool)
placed cells    41,073                       40,136
power at TT     819.2 mW                     820.0 mW
==============  ===========================  ===========================

The record check reads N/A in a run that writes runs/signoff.csv, and compares from the next run on.

clock-port-1 to clock-port-9 and clock-top-3 to clock-top-10: clock trees and hold repair
------------------------------------------------------------------------------------------

About 48,000 of the 410,000 placed cells of signoff-port-4 and signoff-top-4 were hold buffers. make hold-buffers
classes each routed level's hold cells by the path they sit on: port (from an input port or to an output port),
macro (into a register file), scan (into a scan input), partition (into a partition pin) and other. Four causes
were found, one a tool behaviour:

* The register files were clocked late, not early. Each macro's BUFx6f drove its two clock pins (50 fF) at 110 ps of
  slew, so the macros saw the clock at 293 ps at SS against 203 ps at the registers, and 804 of the 1,704 macro
  inputs took a hold buffer. They now have a tree of their own, about 90 ps (SS) and 55 ps (FF) ahead of the
  registers, as derived in the plan (Clocking).
* The scan chains were stitched by place before the tree existed. They are stitched again after it, leaf group by
  leaf group: 314 leaf nets for 9,529 flops in the partition, 309 for 4,751 at the top.
* The router's hold repair pads ends that meet its margin narrowly, on wires taken a little worse, besides the ends
  that miss. At the top's global route it inserted 4,401 buffers for 21 missing ends in route-top-9, and 4,299 delay
  cells for 12 in clock-top-3, on about 4,100 lane and feedthrough outputs. The router's hook now pads only the ends
  under the margin (tools/README.rst).
* The top's hold repair behind the tree kept 30 ps in hand against the global route's later view. It now reads a
  first global route, keeps 5 ps, and the routed top gets the ECO that the partition had, to 10 ps.

Moving the clock pins (the partition's to the east end of its north stretch, the top's to the spine) took the
partition's tree from 243 to 250 ps to 207 to 217 ps at SS and the top's from 262 to 528 ps (depth 7 to 16) to 235 to
466 ps (depth 6 to 13). What sets the top's insertion delay, and why the port paths keep their hold cells, is in the
plan (Clocking, Top tree).

=============  ========  =======  ======  =====  =====  =========  =====  ================================================
run            level     cells    hold    macro  scan   port       other  note
=============  ========  =======  ======  =====  =====  =========  =====  ================================================
signoff-4      bsa_port  46,325   4,684   804    2,122  1,389      369    landed layouts (48042a9)
clock-port-1   bsa_port  42,767   1,317   82     164    922        149    macro tree, chains by leaf
clock-port-2   bsa_port  42,544   1,160   54     146    877        83     clock pin at the core's side
clock-port-8   bsa_port  41,855   467     6      120    329        12     pad only missing ends, delay cells
clock-port-9   bsa_port  42,133   622     0      117    490        15     port buffers at their pins, scan_en tree
signoff-4      bsa_top   40,144   11,103  0      4,718  5,855      530    landed layouts (48042a9)
clock-top-3    bsa_top   34,944   5,726   0      122    5,047      557    chains by leaf, margins 10 and 5
clock-top-4    bsa_top   36,933   7,143   0      145    6,246      752    repair on a first global route
clock-top-8    bsa_top   32,051   2,104   0      48     1,814      242    pad only missing ends
clock-top-10   bsa_top   31,687   2,140   0      84     1,998      58     ECO on the routed top to 10 ps
=============  ========  =======  ======  =====  =====  =========  =====  ================================================

Cells are the routed netlist's instances without fillers and taps; the hold column counts the repair's hold cells,
and at both levels delay cells make up most of them from clock-port-8 and clock-top-3 on. No hold cell sits on a
partition pin at the top.

The sign-off's slack and electrical checks (signoff run --only slack,electrical) between layouts:

* clock-port-8: slack passed (setup +31.1 ps, hold +5.3 ps), electrical failed on 13 scan enable buffers at 330 ps
  of slew at SS, behind BUFx4 tree buffers that drove buffers spread over the partition. Their upper levels are now
  BUFx12f.
* clock-top-8: hold failed at 216 ends at FF (worst -8.9 ps, rx0_data[1]) and 3 at SS (a scan input, -5.6 ps), and
  slew failed at st_level[0] and [3] of every partition (332 ps), whose port buffers the partition's placer had left
  170 um from their pins. The partition now moves port buffers over 30 um from their pins beside them, and the top
  has an ECO.
* clock-top-9: one end at FF missed by 1.7 ps (mac_grant_len[11]) after the ECO had padded to 5 ps by its own
  extraction, which read that end 6.6 ps better than the sign-off. The ECO pads to 10 ps.
* clock-port-9: passed, setup +39.8 ps, hold +9.6 ps. clock-top-10: passed, setup +66.6 ps, hold +8.2 ps.

In clock-port-5 to clock-port-7 the partition's ECO left one or two M2 shorts on a stack of OA332x1 cells through
three router calls, with one site of padding and with the cells a micron round the marker padded too. Moving the
marked cells two sites out of line with the stack cleared it in one call.

signoff-port-5 and signoff-top-5: the whole runs on the new layouts
-------------------------------------------------------------------

The whole sign-off of clock-port-9 gave SIGNOFF PASS in 11 minutes (-j 6), and that of clock-top-10 SIGNOFF OPEN in
37 minutes (-j 8), with 28 checks passed and drc open on the 'tool:' row alone: 2,428 M4.W.3 markers, each inside a
register file's supply bar (make check-markers-bsa_top). The excerpts are runs/signoff/bsa_port.txt and
bsa_top.txt. Both runs wrote runs/signoff.csv. The top's bench figures were written again after the sharper top
cases below (signoff run --only bench --record), and came out unchanged.

==============  ===========================  ===========================
figure          signoff-port-4 / top-4       signoff-port-5 / top-5
==============  ===========================  ===========================
setup at SS     +32.8 / +35.2 ps             +39.8 / +66.6 ps
hold at FF      +9.5 / +16.3 ps              +9.6 / +8.2 ps
placed cells    46,313 / 40,136              42,121 / 31,679
cell area       7,272 / 4,996 um2            6,926 / 4,442 um2
power at TT     99.4 / 820.0 mW              98.8 / 812.9 mW
static drop     0.26 / 1.77%                 0.24 / 1.76%
clock latency   -                            211 / 433 ps at SS
==============  ===========================  ===========================

The placed total is now 8 x 42,121 + 31,679 = 368,647 cells. The clock latency is the sign-off's mean arrival at
the level's own registers. The drc of signoff-top-4's layout was also run again alone on signoff 1.6d (drc-retry-1),
since the closing notes ask for each 'tool:' row to be tried again: the same 2,344 markers of the same rule.

signoff-port-6 and signoff-top-6: make signoff from a clean clone
------------------------------------------------------------------

make check and then make signoff ran in one go on a clean clone of commit 27f0d9c (every change above, the sharper
top cases included) with an empty build folder: make check in 12 minutes and make signoff in 45 minutes on 8 cores,
57 in all, exit 0. Both levels' DEFs came out byte for byte equal to those of signoff-port-5 and signoff-top-5, and
every sign-off figure equal but for those that the new top cases move (the top's mutants, 29 of 30 and 20 of 20, and
its workload power, 812.3 mW). The excerpts in runs/signoff/ are this run's.

* bsa_port (signoff-port-6): SIGNOFF PASS, 28 checks passed, record within 2% of runs/signoff.csv.
* bsa_top (signoff-top-6): SIGNOFF OPEN, 28 checks passed, record and levels among them; drc open on the 'tool:'
  row alone, 2,428 M4.W.3 markers.
* make handoff: both manifests name commit 27f0d9c (clean), and every file that the level's run recorded matches the
  one handed off.
* make own-checks: every check passed, as in the table below (the same layouts).

The lock check reads N/A in a clone outside the project's folder, which has no lock to compare; it passed in
signoff-port-5 and signoff-top-5 (2 of 2).

bench-top-1: sharper top cases for the surviving mutants
--------------------------------------------------------

signoff-top-4 left six top mutants alive. The top cases now stall the lanes of all eight ports (top_stall_two, with
cut and refused bursts in different entries of each port's burst queue and one lane held full while the dealer is
idle), hold every port's HIGH_WATER between 0 and 128 (top_registers, 60 to 100 words), check HIGH_WATER of every
port at the end of every case, and time every register access to the clk_cfg cycle that the interface note now
states (5 cycles from idle, 6 back to back). Each mutant was first applied by hand to a copy of the RTL outside the
project and seen to fail the new case:

======  ===========================================  ==============  ================================================
mutant  change                                       caught by       first miss
======  ===========================================  ==============  ================================================
6       occupancy fives[26] at 0                     top_registers   HIGH_WATER[0] reads 0x4b, expected 0x4d
18      regport ~done_seen at 1                      top_smoke       cfg_ack 5 clk_cfg cycles after cfg_req, not 6
95      dealer_lane[1] inverted in lane_room         top_stall_two   wrong data on port 0 lane 0 after a full lane
96      entry_stopped's written condition at 0       top_stall_two   BURSTS[5] reads 4, expected 7
108     first_complete at 1                          top_stall_two   lane 6.3 delivers a block it should refuse
21      best_value bit 18 at 0                       none            no input sets the bit (plan, Peak search)
======  ===========================================  ==============  ================================================

make bench-bsa_top on the new cases: 29 of 30 mutants caught and 20 of 20 control mutants (before 27 and 17), with
21 the only survivor; design, bench and coverage pass (760 of 760 lines, 264 of 266 branches), and the run took 7 min
48 s on 4 jobs against 13 min 35 s, since fewer survivors run every case. make bench-bsa_port also passes, 30 of 30
and 20 of 20. All twelve top cases also passed on the synthesized and routed netlists of signoff-top-4. top_stall_two
grew from 920 to 1,550 cycles. Mutant 95 is caught because a burst reaches a full lane within about 5 cycles of the
previous one ending; an RTL change in that timing could let the case pass without reaching that state.

Own checks on the routed layouts
--------------------------------

Run by make own-checks on clock-port-9 and clock-top-10 (the layouts of signoff-port-5 and signoff-top-5), each
seen to fail on a faulty input first:

===========================  ===========================================================  ==============================
check                        result                                                       seen to fail on
===========================  ===========================================================  ==============================
check-routed-bsa_port        0 misses: outline, macros, pins, layers, SLVT 8.5%           (the placed check's faults)
check-routed-bsa_top         0 misses: 1:1.2, channels 10.64 um, pin sides and order,     (the placed check's faults)
                             M8 and M9 supplies only, SLVT 12.0%
scan-shift-bsa_port          8 chains of 1,191 or 1,192 flops, 0 wrong, 0 unknown         a cut chain, swapped flops,
                                                                                          an inverted scan input
scan-shift-bsa_top           10 chains: 0 to 6 of 9,528 flops, 7 of 9,536, 8 of 4,751,    a cut chain, two flops
                             9 of 80; 81,063 scan flops, 0 wrong, 0 unknown               swapped in a partition
four-state-bsa_top           138 control outputs known and idle for 1,000 clk_smp and     a flag's flop with its reset
                             200 clk_cfg cycles from four edges after the resets rise     cut, reset never released
flat-timing                  func SS setup +34.6 ps, func FF hold +4.4 ps, shift SS       a 900 ps clock, a missing
                             setup +335.3 ps, shift FF hold +4.4 ps, TNS 0, clock         SPEF, a killed session, a
                             arrivals at 81,277 clock pins, 0 unclocked (below)           partition copy's clock cut
check-markers-bsa_top        2,428 of 2,428 M4.W.3 markers on supply bars                 one marker moved off a bar
===========================  ===========================================================  ==============================

On signoff-top-4 and signoff-port-4 the same checks had passed with flat setup +27.8 ps and hold +9.5 ps. The flat
run's worst hold now lies at the top (u_feedthrough.north_stage[510] to ft_out[510], +4.4 ps at FF), 3.8 ps under
the sign-off's +8.2 ps for the top alone, which times the partitions by their views; the worst setup is inside the
partitions (u_portN/u_detect.u_correlator to u_detect.u_metric, +34.6 ps).

On signoff-top-4 the flat timing's worst setup (+27.8 ps, u_portN/u_detect.u_metric.product_imag[5][17]) lay 5 ps
under the partition's own, and its worst hold was the partition's own (+9.5 ps). The scan chains 8 and 9 (the top's own clk_smp and clk_cfg flops) are shorter than
0 to 7, so chain 7 sets the shift time.

The four-state run starts every flop and macro word at X. The data outputs lane data and frac, det index and frac
and cfg_rdata stay X until data arrives, and ft_out is known. In a run of the same testbench on the RTL the lane
frac outputs are known. Read in the RTL, bsa_launch picks a word's frac from entry_frac by fifo_entry, and neither
is reset: the RTL's if takes an X select as false and gives 0, while the gates pass the X. frac is read only with
valid, so no control output depends on it.

Clock arrivals across both levels
---------------------------------

The sign-off reports insertion delay and skew over one level's registers at a time. make flat-timing measures them
across both levels, in its sessions on signoff-top-4 with the eight copies of signoff-port-4: the rise arrival at
every register clock pin and at the rclk and wclk pins of every fakeregfile_64x64. Min is the earliest arrival with
the early derates (0.95), max the latest with the late ones (1.05), and skew is max minus min, as in the timer's own
latency report. The mean takes each pin midway between its early and late arrival, as the port budgets do. Shift
mode gives the func figures unchanged, because its case analysis reaches no clock path, so only func is shown (ps).

=======  ==============  ======  ======  =======  ======  =======  ======  =======  ======  =======
clock    clock pins      pins    SS min  SS mean  SS max  SS skew  FF min  FF mean  FF max  FF skew
=======  ==============  ======  ======  =======  ======  =======  ======  =======  ======  =======
clk_smp  top registers    4,754  439.08   487.91  545.77   106.69  265.44   298.37  333.31    67.87
clk_smp  partitions      76,248  420.74   471.31  533.47   112.73  261.45   296.95  339.65    78.20
clk_smp  register files     192  460.32   517.09  566.89   106.57  281.63   318.59  357.40    75.77
clk_smp  all             81,194  420.74   472.39  566.89   146.15  261.45   297.09  357.40    95.95
clk_cfg  top registers       83  146.21   158.00  172.40    26.19   84.59    93.92  102.14    17.55
=======  ==============  ======  ======  =======  ======  =======  ======  =======  ======  =======

Each partition copy has 9,531 register clock pins and the 24 clock pins of its twelve register files:

=======  ======  =======  ======  =======  ======  =======  ======  =======
copy     SS min  SS mean  SS max  SS skew  FF min  FF mean  FF max  FF skew
=======  ======  =======  ======  =======  ======  =======  ======  =======
u_port0  431.92   474.02  564.95   133.03  265.24   292.72  340.44    75.20
u_port1  420.74   462.43  552.95   132.21  261.45   288.91  336.61    75.16
u_port2  427.98   471.24  563.34   135.36  265.10   293.27  341.68    76.58
u_port3  428.78   470.79  561.62   132.84  263.04   290.27  337.73    74.69
u_port4  427.00   470.22  562.27   135.27  264.61   292.78  341.19    76.58
u_port5  432.11   475.09  566.89   134.78  278.06   307.14  356.47    78.41
u_port6  431.44   473.99  565.36   133.92  274.49   303.09  351.94    77.45
u_port7  430.63   473.61  565.42   134.79  278.57   307.86  357.40    78.83
=======  ======  =======  ======  =======  ======  =======  ======  =======

* The register files' clock pins come last and set the maximum over all pins at both corners. At SS their latest
  arrival lies 33.4 ps after the latest partition register and 21.1 ps after the latest top register.
* About half of the skew over all clk_smp pins is the gap between a pin's early and late arrival. The late
  arrivals alone spread over 75.8 ps at SS and 55.0 ps at FF (the same run's clock_pins.rpt).
* At FF, u_port5 to u_port7 get their clock about 14 ps later on average than the other copies. At SS the copies'
  means lie within 13 ps of each other.
* clk_cfg reaches only the top's own 83 registers.

The four sessions took 13 to 16 s each, 55 s in all on 4 threads. The check fails where a class or a copy has no
clock pin, where a clock pin has no rise arrival from a clock, where a figure is missing or not a number, and where
its figures over all pins do not cover the timer's latency report. It was seen to fail on:

* the top's netlist with u_port3's clk_smp left open: 9,555 clock pins without a rise arrival and no u_port3 row
  (the slack part failed too, on check_setup's 9,543 unclocked pins and on the open net's parasitics)
* clk_cfg expected at the partitions, where it has no clock pin
* a replayed session log with one figure given as nan and the register files' row left out
* a replayed session log with the latest arrival over all clk_smp pins lowered to 500 ps

On the new layouts (make flat-timing on signoff-top-5 with the copies of signoff-port-5), in the same terms:

=======  ==============  ======  ======  =======  ======  =======  ======  =======  ======  =======
clock    clock pins      pins    SS min  SS mean  SS max  SS skew  FF min  FF mean  FF max  FF skew
=======  ==============  ======  ======  =======  ======  =======  ======  =======  ======  =======
clk_smp  top registers    4,754  384.28   433.11  490.05   105.77  237.36   267.67  303.63    66.27
clk_smp  partitions      76,248  388.81   450.96  505.76   116.95  242.33   284.24  326.83    84.50
clk_smp  register files     192  319.87   380.95  434.32   114.45  200.29   243.46  285.75    85.46
clk_smp  all             81,194  319.87   449.75  505.76   185.89  200.29   283.17  326.83   126.54
clk_cfg  top registers       83  178.60   194.13  209.94    31.34  108.42   119.65  130.52    22.10
=======  ==============  ======  ======  =======  ======  =======  ======  =======  ======  =======

* The top's registers see the clock 55 ps earlier at SS (mean 433 against 488 ps) and the partitions' 20 ps
  earlier (451 against 471 ps), from the moved clock pins.
* The register files now come first, 70 ps ahead of the partitions' registers at SS and 41 ps at FF on the mean,
  as planned, which makes them the minimum over all pins and widens the skew over all pins from 146 to 186 ps at
  SS. Over the registers alone the spread is 389 to 506 ps.
* u_port4 gets the clock about 25 ps earlier than the other copies at SS (mean 429 against 445 to 460 ps).
* clk_cfg's tree is 36 ps deeper (mean 194 against 158 ps at SS). Its cause was not traced.

handoff-1: the hand-off views of both levels
--------------------------------------------

make handoff ran at commit 1c6cea6 on a clean tree, on the layouts of signoff-port-4 and signoff-top-4, and took 35 s
of wall time with the router on 4 threads. A second run with no changed input skips the router's sessions and takes
3.5 s. We read every view back:

====================================  ==============================  ===============================
read back                             bsa_port                        bsa_top
====================================  ==============================  ===============================
LEF, by the router with the tech LEF  170.419 x 101.012 um, 922 pins  376.704 x 451.98 um, 7,857 pins
each Liberty alone, OpenSTA, router   3 corners, no message           3 corners, no message
clock to output at SS, TT, FF         320.4, 235.4, 187.5 ps          666.9, 496.6, 400.8 ps
netlist linked, instances             46,325                          40,144
the same with supplies                105,505, VDD and VSS ports      151,762, VDD and VSS ports
pin-order rows, DEF's PINS            922, 922                        7,857, 7,857
sign-off run                          bsa_port.full, PASS             bsa_top.full, OPEN
recorded DEF and GDS                  DEF matches, GDS differs        both match
====================================  ==============================  ===============================

The clock-to-output figures are medians over the outputs of the late rise from clk_smp at each table's first entry
(least input slew and load), over 485 arcs in the partition and 4,098 in the top. The partition's LEF and Liberty
came out byte for byte equal to build/bsa_port/final/views, which the top was built and signed off with, and both
plain netlists equal the flow's own but for its header line.

The partition's manifest reports a mismatch:

::

    MISMATCH  the run judged another bsa_port.gds than the one handed off; runs that recorded this one:
              build/signoff/bsa_port.full2 (SIGNOFF PASS), build/signoff/bsa_top.full (SIGNOFF OPEN)

bsa_port.full judged the GDS from before it was streamed again from the same DEF (signoff-top-1, levels). The
hand-off carries the present GDS, which signoff-port-4 (bsa_port.full2) and the top's run judged. The next whole
make signoff writes bsa_port.full anew.

The kit's extraction rules hold one model, so each level has one SPEF: the flow's final extraction, on which the
views were timed. The router's extraction of the same database in a session without Liberty differed from it in the
resistor networks of 81 of 51,583 nets (with equal total capacitance), so the hand-off copies the flow's file.

scripts/pin_order.py was seen to fail on the partition's DEF with clk_smp moved 1 um in from the north edge
(``clk_smp: touches no die edge at M5 (1.248 99.928)``, exit 1). Its tests also cover a pin in a corner and a
PINS count that differs from the list. The manifest writer stops on rules with two models, a missing report and a
listed file that was not handed off.

The timing models were not compared with the sign-off's timing at the ports, and the top's LEF has not been read
into a chip. The top's abstract blocks M9 over the whole die around its supply straps, as the partition's blocks M5.

RTL freeze
----------

RTL freeze is declared at commit 8dcbacc, the last commit that changed rtl/. Coverage and mutants pass their bars at
both levels on it, and every layout and sign-off run above from route-top-7 on was built from it. The outlines that
come with it are in the plan (Floorplan, Outline). A later change to rtl/ needs a reason from a report, a review or
a failing test, named in its commit.

Not run or open
---------------

* The sign-off's drc judges the register files' supply bars at the top alone (the 'tool:' row); make
  check-markers-bsa_top stands in for it.
* The X on the lane frac outputs of the netlist after reset, above, which the RTL simulation hides.
* The top's trunk is the tree builder's: no hand-built trunk on M6 and M7 with a non-default rule was built.
* The hand-off's timing models were not compared with the sign-off's timing at the ports, and the top's LEF has not
  been read into a chip.
