Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and the
plan. A second set of cases was later worked through the plan and the requirements. Each finding below has its failing
case, its severity, the fix that is now in the specification, and the test or run that covers it. Every covering test
and run has passed on the design; the runs table gives each run.

First review
------------

=====  ==============================================  ========  ====================================================  ==========================================
no.    failing case                                    severity  fix                                                   covered by
=====  ==============================================  ========  ====================================================  ==========================================
DR-1   Two words of lane storage: a word holds its     serious   One word register per lane with replayed reads and    top_workload (samples_per_cycle = 16),
       lane for 9 cycles, so with a credit of two the            go-back on a word that lands while its lane is        top_backpressure and port_backpressure
       lane idles 4 cycles in 12 (10.7 samples a                 stalled (plan, Lane launcher)                         against the model
       cycle)
DR-2   A counter behind a clock gate that never opens  serious   bsa_clock_gate ORs the synchronized reset into its    top_reset_smp (every counter read after
       during reset keeps its value, and an X enable             enable                                                the reset), make four-state-bsa_top
       at power-up leaves its flops X
DR-3   A detector gated by its window misses a burst   serious   The detector runs from RUNIN cycles before the        port_window_edges, top_window_edges
       whose n0 is at the window's end, and loses                window until its search has ended; the window test
       history for one at its start                              applies to n0
DR-4   All lanes stalled with o = 15: block 15 waits   serious   Capacity is 128 raw words from payload sample 0;      port_capacity_o0, port_capacity_o15,
       for a 129th word that is never written; at                the next raw word is needed only when o is not 0,     top_capacity_o0, top_capacity_o15
       o = 0 it waited for a word it does not need               so such a burst ends after 15 blocks                  (FIGURE buffer_samples)
DR-5   A burst whose payload was refused is detected   serious   Refused words are missing; every burst ends after     port_stall_two, top_stall_two,
       and queued, and later reads ring slots that               its last complete block, a burst with none is         port_enable_cut
       still hold the previous burst                             dropped, each counts in OVERFLOW (plan, Buffer full)
DR-6   A delay line without reset feeds X, or stale    serious   Restart rule: sum cleared, products zero for P        port_restart (reset in mid-preamble),
       preamble products, into the running sum                   samples, M invalid for 3P samples                     make four-state-bsa_top
DR-7   Six macros of 8.36 um leave 0.8 um per pin      serious   A 76 um macro block of three MY/R0 pairs per row,     first bsa_port placement and global
       channel in a 53 um middle third, and each                 central band for registers and bank swap, and the     route, with picture and congestion map;
       macro input needs 50 ps of hold                           macros clocked early from a tree of their own         clock-port-9 (no macro hold cell, make
                                                                 (plan, Clocking)                                      hold-buffers) and its sign-off
DR-8   A fractional offset of +1/2 rounds to +32 and   minor     frac saturates at +31, D = 0 gives 0, ties round      tests/test_model.py, port_fit
       wraps to -32 in 6 bits                                    away from zero (plan, Fit)
DR-9   A preamble of 48 samples is 37.5 symbols and    minor     PREAMBLE_PERIOD must be 32, 64, 96 or 128;            elaboration check, seen to fail on 48
       loses the correlation peak                                elaboration stops otherwise
DR-10  Tuning P on synthesized cells misses the        minor     Estimates are placed cells; both counts recorded      runs table
       placed total by the port buffers and hold
       buffers
DR-11  The payload latency table left out the wait     minor     Slot wait of 0 to 3 cycles in the table; queue and    lane_latency_cycles over all 16 positions
       for the first block's lane slot                           replay add no cycle to a first block                  and all four first lanes (top_workload)
DR-12  A register on scan_en or test_mode would be     minor     scan_en, test_mode and the raw reset cross the        make scan-shift-bsa_port and
       a scan flop itself                                        boundary unregistered; reset synchronized inside      scan-shift-bsa_top, sign-off crossings
DR-13  The kit's fakeregfile_64x64 model is single-    minor     Own two-port model from the Liberty pins, named as    bench runs of more than 128 words per port
       port and ORs writes into the stored word                  the macro's model                                     on RTL and both netlists
=====  ==============================================  ========  ====================================================  ==========================================

Second review
-------------

=====  ==============================================  ========  ====================================================  ==========================================
no.    failing case                                    severity  fix                                                   covered by
=====  ==============================================  ========  ====================================================  ==========================================
DR-14  The detector stops with the running sum at      serious   At every restart the sum is cleared and the new       port_restart, tests/test_model.py
       full correlation; nothing clears it, so the               products are zero for P/16 words, both into the sum
       next burst's C(n0) is 0 and every later burst             and into the product delay line
       is missed
DR-15  A burst detected after its payload words were   serious   The missing-word rule applies to every burst,         port_stall_two, tests/test_model.py
       refused is queued later and delivered with                including one still being detected: it ends after
       stale or spliced samples                                  its last complete block or is dropped
DR-16  A late grant waits 65,535 cycles at the head    serious   A grant's start is taken as a lead of 32 to 32,767    top_grants
       of its queue; start times compared across a               cycles at acceptance and kept on a free-running
       mac_tsync are ambiguous                                   count; other grants, and heads past their run-in,
                                                                 are dropped and counted in LATE
DR-17  A peak one sample before the window: the        serious   The search spans P/2 samples either side of the       port_window_edges, top_window_edges,
       search sees only the window and accepts its               window; the peak is confirmed first and accepted      tests/test_model.py
       first sample, one sample late                             only if it lies inside
DR-18  After a clk_cfg reset a held request and a      minor     The requester holds cfg_req low during the reset;     top_reset_cfg
       new one look alike: a write is applied twice              a high level after it is a new access; the clk_cfg
       or the first access hangs                                 side waits for the clk_smp side's ack to fall
=====  ==============================================  ========  ====================================================  ==========================================

Review of release 1.0
---------------------

Release 1.0 left bsa_top failing its release run on one drc rule, which stood as a 'tool:' row. Read at the layout
and the kit's deck, the markers turned out to be the partition's own metal.

=====  ==============================================  ========  ====================================================  ==========================================
no.    failing case                                    severity  fix                                                   covered by
=====  ==============================================  ========  ====================================================  ==========================================
DR-19  The partition's macro-grid vias onto the        serious   The routed partition's ECO redraws each such via as   rf-vias-2 (make compare-def-bsa_port:
       register files' M4 supply bars have an M4 pad             one cut in a 0.216 x 0.072 um pad, three minimum      metal-only against release 1.0), make
       of 0.216 x 0.096 um, an even multiple of the              widths, inside the bar and on the grid                probe-macro-regions (no marker on a
       minimum width (M4.W.3). The partition's run               (flow/rf_supply_vias.tcl)                             footprint), signoff-top-7 and the top's
       hides the pads inside the register files' LEF                                                                   drc seeds (no M4.W.3 marker),
       pins; the top, and any deck run on the                                                                          release-top-2 (SIGNOFF PASS)
       partition's GDS, judges them alone: 2,428
       markers, and the top was not signed off
=====  ==============================================  ========  ====================================================  ==========================================

make compare-def-bsa_port was retired in release 1.4: the sign-off's frozen check judges what it compared, and the
project writes no copy of a sign-off check. rf-vias-2 keeps its result as it was.

Review of release 1.1
---------------------

Release 1.1's power report showed where the partition's power went. The table's "covered by" column names the runs
of release 1.2.

=====  ==============================================  ========  ====================================================  ==========================================
no.    failing case                                    severity  fix                                                   covered by
=====  ==============================================  ========  ====================================================  ==========================================
DR-20  Every register file's write and read clock      serious   Each register file's write clock is gated by its      power-port-1 and signoff-port-9 (power
       pins toggle on every cycle, and the Liberty               write enable and its read clock by its read enable,   98.76 to 75.45 mW), make rf-clocks-bsa_port
       charges about 1.35 pJ on each edge: 81.6 of               two bsa_clock_gate instances in bsa_sram_64x64 at     (edges equal the enabled ones in all 12
       the partition's 98.8 mW (power-port-1), most              the tap of the register files' early tree (plan,      cases, seen to fail with an enable tied
       of it on edges that write or read nothing                 Clocking, Register files)                             high), signoff-port-9 and signoff-top-9
=====  ==============================================  ========  ====================================================  ==========================================

Review of release 1.2
---------------------

Release 1.2 placed 372,797 cells against the estimate of about 214,000. Counted by class on its routed netlists, part
of the excess was padding that no cause explained. The "covered by" column names the runs of release 1.3.

=====  ==============================================  ========  ====================================================  ==========================================
no.    failing case                                    severity  fix                                                   covered by
=====  ==============================================  ========  ====================================================  ==========================================
DR-21  The routed ECO padded every end to 14 ps of     moderate  The flow extracts the routed layout as the sign-off   rcx-1 (the flow's slack within 1 ps of
       hold and the register files' clock pins by 6              does, with OpenRCX on a DEF of the layout             the sign-off's at each level's worst
       ps more, and the top's partition inputs by 8,             (flow/rcx.tcl), and the margins are derived from      ends, 2 ps at the top's partition
       to cover an extraction that read hold up to 6             what still differs (plan, Margins). The partition's   inputs), trim-port-1 and trim-top-3,
       ps better than the sign-off's. Its cause was              hold cells fell from 957 to 632 and its scan hold     signoff-port-11 and signoff-top-11
       not found, and 289 scan hops inside one leaf              cells from 471 to 124                                 (setup and hold above their floors)
       group took a cell they did not need
DR-22  About 4,700 of the partition's cells were       minor     None in the design. A register may store its          free-port-1 (the rtl check fails on
       inverters on register outputs, put there by               complement only where synthesis may join registers,   6,412 of 8,559 registers), make
       synthesis. The plan gave about 10,000, and no             the sign-off's rtl check then fails, since it pairs   hold-buffers (4,758 register-output
       setting that made them was named                          each register with its source at the same polarity.   inverters in signoff-port-11), plan (Size)
                                                                 The plan's Size section gives the counts
=====  ==============================================  ========  ====================================================  ==========================================

Review of release 1.3
---------------------

Release 1.3's own four-state run reported the lane frac outputs with the data outputs, which may be unknown. The
"covered by" column names the runs of release 1.4.

=====  ==============================================  ========  ====================================================  ==========================================
no.    failing case                                    severity  fix                                                   covered by
=====  ==============================================  ========  ====================================================  ==========================================
DR-23  The routed netlist leaves every lane frac       minor     held_frac is reset in bsa_lane, as a functional ECO   four-state-frac-1 (the ECO's bench fails
       output unknown after reset, where the RTL                 on release 1.3's routed layout: eco/ holds the        on release 1.3's netlists, 32 of 32 lane
       gives 0: held_frac takes the pick of                      patch, and flow/frac_eco.tcl adds one AND2 with the   frac outputs unknown), four-state-frac-2
       entry_frac by fifo_entry through a clock gate             synchronized reset in front of each of the 24         (it passes on the ECO's), signoff-port-
       that the reset holds open, and neither is                 registers, moving no placed cell (plan, A functional  frac-4, signoff-top-frac-3, release-port-5
       reset. frac is read only with valid                       ECO after release 1.3)                                and release-top-5 (frozen: no cell moved,
                                                                                                                       24 added)
=====  ==============================================  ========  ====================================================  ==========================================

Review of the G900 plan
-----------------------

The plan of the 0.90 ns grade and its draft limits were read against the requirements, the released project and the
sign-off's rules before the grade was taken up. The findings were first numbered DR-21 to DR-25 and are numbered on
from DR-23 here. "At the grade" marks a fix that the grade's own runs will cover, since the grade is planned and not
yet built. The "covered by" column names the runs of the grade's first step (runs table, The 0.90 ns grade, step 1).

=====  ==============================================  ========  ====================================================  ==========================================
no.    failing case                                    severity  fix                                                   covered by
=====  ==============================================  ========  ====================================================  ==========================================
DR-24  clk_smp is the sample rate over 16. At 0.90     serious   The grade serves a 13.9 GBd line sampled at 17.8      plan (A faster grade, Operating point);
       ns a 16 GS/s front end gives capture a word               GS/s (1.28 samples a symbol, P = 32), with the MAC    the requirements' statement and the
       in 9 cycles of 10, and rx has no valid. At                and the transmit path on the same clock               grade's limits at the grade
       17.8 GS/s on a 12.5 GBd line the preamble is
       22.5 symbols and no longer repeats on the grid
DR-25  The draft cut the outside port delays with the  serious   The grade keeps the requirements' absolute port       constraints/bsa_port.g900.func.sdc and
       period (405, 360, 450 ps), which moves time               delays (0.45, 0.40, 0.50 ns, 2.0 ns on clk_cfg), and  bsa_top.g900.func.sdc, plan (Port budgets
       from the neighbours to the block: both pass               the partition's budgets are derived from them again   at 0.90 ns), g900-survey-1; the grade's
       and the boundary fails                                                                                          limits at the grade
DR-26  The benches held the lane latency to 24         moderate  The benches' lane bound is the specification's 34     periods-port-1, periods-top-1 and
       cycles, the payload path as built, not to the             cycles, with the measured figure printed, since a     periods-top-2 (measured 24 at every
       specification's 34, so a stage added in the               payload stage may be the grade's cheapest fix. No     period), mutants-top-2 (28 of 30 at 1.0
       detector, which lengthens the payload path                other bound changed. The top bench holds the ports'   and 0.90 ns, survivors 21 and 29)
       too, fails every bench at 25                              latencies on an idle port within the lane slot's
                                                                 wait of one another, which caught the one mutant
                                                                 that the bound of 24 alone had caught
DR-27  The top bench timed the register port's         serious   The benches take the period from +period_ns, and the  ack-window-1 (fails with one more
       acknowledge to one clk_cfg edge and failed any            top bench checks the acknowledge and the next         synchronizer stage on the acknowledge),
       clk_smp period not within 1% of 1.0 ns, so a              request taken within windows of clk_cfg edges         periods-top-1 and periods-top-2 (every
       G900 description at 0.9 ns fails every top                derived from the synchronizers and the clock ratio    case at 1.0, 0.90 and 0.93 ns on the RTL
       run, and one left at 1.0 ns never exercises               (interface, Register port)                            and the routed netlists)
       the grade's clock ratio
DR-28  One layout serves both grades, and the top's    moderate  The G900 top names the partition's G900 run in its    At the grade; plan (Closing the grade)
       levels check accepts a passing run of the                 [[macro]] report, each grade's runs have their own
       block on the same GDS, so the G900 top passes             folders, flat timing runs at 0.9 ns as an own check,
       on the 1.0 GHz partition run, with its power              and the hand-off names both grades' runs
DR-29  A block held F for one cycle after its last     serious   A block stops holding F for the full decision in the  port_last_beat_127 and port_last_beat_128,
       beat, so the full rule refused a word that it             cycle after its last beat; the level keeps its        and the fault planted again in the
       admits and the burst lost a block                         holders (plan, Buffer full)                           sign-off
DR-30  Positions mod 256 and a ring-wide overrun flag  serious   Each holder of F carries its own age, counted up to   port_hold_release and port_hold_wrap, and
       held the ring full once any block was 192                 511, so the ring is full exactly while F is 128       the fault planted again in the sign-off
       words back, until nothing was held                        words back (plan, Buffer full)
DR-31  The fit gave +31 at D = 0 with Mp > Mm, which   minor     D = 0 is tested before the sign and gives 0 (plan,    port_fit_flat, tests/test_model.py, and
       a THRESHOLD write during a search can leave               Fit)                                                  the fault planted again
DR-32  An acknowledged register write was applied      serious   The clk_smp side serves a request only after it has   top_reset_smp (210 accesses met by short
       again after a reset of clk_smp alone                      seen it low since its reset; the clk_cfg side drops   clk_smp resets), and the fault planted
                                                                 and retakes a request not yet acknowledged            again
                                                                 (interface, Reset)
=====  ==============================================  ========  ====================================================  ==========================================
