Integration notes
=================

These notes are for the chip that places bsa_top. The ports, protocols and registers are in the interface note. The
block is built with the preamble period P = 32 samples, so the detector's run-in ahead of a grant window, RUNIN, is 9
cycles (interface, Conventions). Both are fixed in the layout.

Changes in release 1.5
----------------------

Release 1.5 mends four faults of the RTL and lays both levels out again from it (README, Release 1.5). The chip sees:

* Function: a word that the full rule admits in the cycle after a block's last beat is written, the ring takes
  words again as soon as F is less than 128 words back (plan, Buffer full), a fit with D = 0 gives frac 0, and a
  register access whose cfg_ack has risen is not applied again after a reset of clk_smp alone (interface, Reset).
* GDS, netlists and SPEF of both levels are new: 42,167 placed cells a partition (41,263 in release 1.4) and
  31,964 at the top's own level (31,328). The scan chains are stitched again, so the flops' order in each chain
  changes. Each partition's chains hold 9,687 scan flops, and the top's chains 0 to 7 hold 9,680 or 9,688
  (runs/runs.rst, Release 1.5).
* The outline, pins, pin order, layers and supply straps of both levels are those of release 1.1.
* Liberty: each partition counts 75.42 mW at TT (75.00 mW before), and the arcs at the ports moved with the new
  layouts (README, Targets and results). The clocks reach the registers later than in release 1.4 (below).
* The clk_cfg side of the register port now sees rst_smp_n through a synchronizer of its own.

Changes in release 1.4
----------------------

Release 1.4 is release 1.3's routed layout with one functional ECO in the partition: each lane's frac register is
reset, so every laneP_L_frac output is 0 after reset (interface, Lane outputs). The chip sees:

* GDS: the partition's stream has 24 more cells (AND2x2_ASAP7_75t_L, one in front of each lane frac register, each in
  place of a DECAPx2 filler of the same width) and new wiring on 50 nets. The top's stream merges that partition;
  the top's own cells and wires are release 1.3's, and its DEF differs from release 1.3's in its first line, the
  tool's comment, alone.
* Netlists: the partition's routed netlists have the 24 cells (41,263 placed cells against 41,239). The top's are
  release 1.3's files.
* SPEF: the partition's parasitics differ on those 50 nets and on the wires beside them. The top's SPEF differs from
  release 1.3's in its date line alone.
* Liberty: the partition's timing models are written again on the new extraction and their values move by small
  amounts, and the top's models, written with them, differ too; the slack at every level is release 1.3's to 0.1 ps
  (README, Release 1.4).

The LEFs and pin-order files of both levels are release 1.3's files, so the footprint, the outline, the pins and
the supply straps do not change. The test pins are the same, and the scan chains keep their flops and order. Which
files match comes from the checksums in the hand-off manifests of release 1.4 (runs/handoff) and of release 1.3 (the
same files at the commit that declares release 1.3), and the top's SPEF was compared line by line with OpenRCX's
extraction of release 1.3's top DEF.

Changes in release 1.3
----------------------

Release 1.3 takes cells and hold cells out of both levels on the same RTL. The chip sees it in the views and the
netlists only:

* The outline, pins, pin order, layers and supply straps of bsa_top and of bsa_port are those of release 1.1, so
  the LEFs and the floorplan do not change.
* The views are written on the sign-off's own extraction of each routed level (OpenRCX), where release 1.2's came
  from the router's. Each partition counts 75.00 mW at TT (75.45 mW before), and the arcs at the top's ports moved
  with the new layouts (release 1.3's timing in the README's results table).
* The routed netlists have fewer cells: 41,239 a partition (42,633) and 31,328 at the top's own level (31,733), with
  24 tie cells on the register files' write masks where there were 768, and fewer hold cells. The scan chains keep
  their order of partitions and their lengths, and the test pins are unchanged.
* The clock reaches the top's registers 34 ps later on the mean at SS (488 against 454 ps), and the partitions'
  registers 12 ps later (below).

Changes in release 1.2
----------------------

Release 1.2 gates the register files' clocks inside each partition, which cuts the block's power at TT on its
workload from 812.3 mW to 626.0 mW. The chip sees this in the views only:

* The outline, pins, pin order, layers and supply straps of bsa_top and of bsa_port are those of release 1.1, so
  the LEFs and the floorplan do not change.
* The Liberty views carry the new power and timing. Each partition now counts 75.45 mW at TT (98.76 mW before), and
  the arcs at the top's ports moved by the new layouts (release 1.2's timing in the README's results table).
* The routed netlists have 24 more ICG cells in each partition (two a register file), more hold cells, and the
  register files' clock tree takes its taps from those gates. The scan chains and the test pins are unchanged, and
  the gates open in shift mode through scan_en.

Clocks and resets
-----------------

* clk_smp runs at 1.0 GHz and clk_cfg at 200 MHz, asynchronous to each other. Both enter on the north edge at
  the spine (x = 187.2 and 188.4 um).
* Inside the block the clocks reach the registers after an insertion delay that the chip's tree must allow for
  (flat timing on signoff-top-14 with the eight copies of signoff-port-14, release 1.5, mean over the register clock
  pins):

  =======  ===================  ===============  ===============
  clock    clock pins           SS (ps)          FF (ps)
  =======  ===================  ===============  ===============
  clk_smp  the top's registers  547 (489-604)    339 (300-377)
  clk_smp  the partitions'      527 (427-598)    332 (273-380)
  clk_smp  the register files   472 (372-545)    299 (236-346)
  clk_cfg  the top's registers  152 (138-166)    95 (87-104)
  =======  ===================  ===============  ===============

  The ranges run from the earliest arrival with the early derates to the latest with the late ones. The timing
  models carry this delay in their arcs, counted from the clock pins with no source latency.
* rst_smp_n and rst_cfg_n may be asserted at any time, asynchronously; each is released inside the block through a
  two-flop synchronizer in its own domain (and in each partition for clk_smp), so logic leaves reset 2 to 3 cycles
  after the pin rises. No timing is required of their release edges at the pins.
* The requester of the register port must hold cfg_req low while rst_cfg_n is low.
* Either domain may be reset alone. While rst_smp_n is low the ports drop any burst in progress, the lanes hold
  valid low, and mac_grant_ready stays low. A register access whose cfg_ack has risen is complete and is not applied
  again. One not yet acknowledged is served after the reset, against the reset values, and its cfg_ack comes then.
  The clk_cfg side sees rst_smp_n through a synchronizer of its own for this. While rst_cfg_n is low the
  handshake returns to idle and an access in flight completes or is dropped as the interface note states, and no
  write is applied twice. No interface accepts a transfer while its logic is in reset.

Port timing
-----------

Budgets count from the mean arrival of the clock at the top's own registers (the sign-off's convention, 547 ps at
SS and 339 ps at FF in the table above), not from the clock pin, with a BUFx4_ASAP7_75t_L driving every input and
5 fF on every output. The chip's launching and capturing registers are taken to see the clock at that mean arrival.
Every minimum delay is 0:

=====================================  ==========  ===========
ports                                  input (ps)  output (ps)
=====================================  ==========  ===========
rxP_data                               450
laneP_L_* (and _ready)                 400         400
ft_in, ft_out                          500         500
cfg_*                                  2,000       2,000
mac_*, detP_*, other clk_smp ports     450         400
every port in shift mode (10 ns)       2,000       2,000
=====================================  ==========  ===========

Pins
----

rxP_data enters on the west edge in port order from the north, the lanes leave on the east edge in port order,
ft_in enters on the south edge and ft_out leaves on the north edge, the register port, MAC interface, detection
reports, clocks and resets are on the north edge, and scan_en, test_mode, scan_in and scan_out on the south edge.
The exact pin shapes are in the top's DEF and LEF.

Views
-----

``make handoff`` writes the views of the routed top into build/handoff/bsa_top, and those of the partition into
build/handoff/bsa_port. MANIFEST.txt in each folder gives every file's checksum, the commit they were made at and the
sign-off run that judged the layout, with any file that the run did not judge marked as a mismatch.

=============================  ==================================================================================
file                           contents
=============================  ==================================================================================
bsa_top.gds                    the final stream, with the partitions' GDS merged in
bsa_top.def                    the routed DEF
bsa_top.lef                    the abstract: the pins, and every layer in use blocked over the die
bsa_top_slow.lib, _typ, _fast  timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
bsa_top.v, bsa_top.pg.v        the routed netlist, without and with supply ports
bsa_top.spef                   parasitics at the one RC corner that the kit's extraction rules give
bsa_top.func.sdc, .shift.sdc   the constraints of each mode
bsa_top.pins.tsv               each pin's side, order along its edge, layer and offset from the lower-left corner
=============================  ==================================================================================

The partition's GDS holds each register file as an empty cell. Every shape that the partition draws onto a
register file is legal on its own, so a deck run on the partition's or the top's GDS finds no marker there. Release
1.0's supply vias onto the register files' M4 bars were not (M4.W.3), and stood as a 'tool:' row with make
check-markers-bsa_top in its place; release 1.1 redraws them, and the row and that check are retired (runs/runs.rst,
rf-vias-1 and rf-vias-2). make probe-macro-regions runs the kit's deck on the partition's GDS over its register
files alone.

Each timing model was written with its corner alone loaded, and without a driving cell on the inputs, so the chip's
own drivers come in through its timing. The clock arcs start at the pins with no source latency. The SDCs take the
mean clock arrival from the sign-off's helper script, which they source. The pin order runs anticlockwise from the
die's lower-left corner, and VDD and VSS are listed as the M9 straps over the core.

Estimates
---------

The fakeregfile_64x64 register file has typical views only. The sign-off derates it by 10% at every corner, but every
figure that passes through it is an estimate: the partition's paths into and out of the register files, their
share of the power (58.3 mW of the partition's 75.4 mW in signoff-port-9) and so the static drop. The top's timing
models inherit this through the partition's views.

Test
----

Ten scan chains: chain k (0 to 7) runs through chain k of the partitions in the order u_port6, 4, 2, 0, 1, 3, 5, 7;
chain 8 holds the top's own clk_smp flops and chain 9 its clk_cfg flops. Shift mode holds scan_en and test_mode at 1
with both clocks at 100 MHz. The chains' flops capture on the rising edge, and ASAP7's scan flops have only an
inverting output, so data inverts along a chain.

The clock gates take their test enable from scan_en. test_mode is held at 0 in functional mode and at 1 in shift mode
by the constraints, and no logic reads it. The chains' lengths are in runs/runs.rst (Own checks).

Power
-----

The block uses M8 and M9 for its supply mesh only, and signals stay at or below M7. The specification allows at
most 2.5% of static drop per rail. The drops of the levels add, so the project splits it as a budget of 2.0% in
the top and 0.5% in each partition.

The M9 mesh runs north to south and the M8 mesh east to west, 1.9 um straps on a 6.0 um pitch for each rail, VSS
centred 3.08 um from the die's west and south edges and VDD 3.0 um beyond it. The package feeds M9 through flip-chip
micro-bumps with 16 um pads:

* a 12 by 15 array on a 30 um pitch, centred on the die (bump centres at x = 23.35 to 353.35 um and y = 15.99 to
  435.99 um from the die's lower left corner),
* VDD and VSS alternating along every row and column, so each rail's nearest bumps stand 42.4 um apart on the
  diagonal (90 VDD and 90 VSS bumps, VDD at the south-west corner),
* each bump joined to every strap of its rail that lies whole under its pad, two or three straps.

The die draws about 0.63 W at the typical corner (eight partitions at 75.42 mW each and the top's own logic), 0.89 A
on each rail or about 10 mA a bump. The static drop is judged with the straps fed at three points under each pad,
6 um apart (scripts/bump_sources.py writes them into the sign-off configuration from the routed DEF).

Open items
----------

* The figures through the register file are estimates (above).
