Runs
====

Every run that decided something, failed ones too. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and the
locked uncertainty (30 ps setup on clk_smp), by the placer's estimate of the wires; no level has been routed yet, so
hold and DRC are not measured. Cells count placed standard cells without taps and endcaps. Overflow is the global
router's overflow in tracks. The fakeregfile_64x64 views are typical only, so every figure that passes through a
macro is an estimate.

=====================  ===========  =============  =========  =======  ====  ========  ===  =============  =======
run                    level        stage          WNS (ps)   TNS      hold  overflow  DRC  area (um2)     cells
=====================  ===========  =============  =========  =======  ====  ========  ===  =============  =======
synth-p64              bsa_port     synthesis      +11 (est)  -        -     -         -    9,115          40,751
synth-p32              bsa_port     synthesis      met (est)  -        -     -         -    8,592          37,661
place-port-1           bsa_port     global place   +51.1      0        -     573       -    9,702 (58%)    40,993
synth-top-1            bsa_top      synthesis      -161 (est) -        -     -         -    2,239          13,674
place-top-1            bsa_top      global place   -192.7     -2,186   -     2,382     -    142,218        28,233
place-top-3            bsa_top      global place   -5.0       -5.0     -     4,226     -    142,180        27,712
=====================  ===========  =============  =========  =======  ====  ========  ===  =============  =======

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

Not run
-------

Clock trees, hold repair, routing, DRC, LVS, parasitic extraction and the full sign-off have not been run at either
level. The pictures are drawn by make pictures.
