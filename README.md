# Burst-mode sample aligner

The burst-mode sample aligner terminates eight coherent PON upstream ports of an OLT line card. Each port takes one
384-bit word of 16 dual-polarization samples per 1.0 GHz cycle, finds each burst's preamble with a phase-independent
delay-and-correlate metric, measures its integer and fractional offset, and deals the aligned payload in 128-sample
blocks to four equalizer lanes. The top adds a register port, the MAC's grant windows, burst statistics and a 512-bit
two-stage feedthrough. It is built on ASAP7 as eight hardened port partitions (bsa_port, twelve fakeregfile_64x64
macros each) in a top (bsa_top). Both levels, bsa_port and bsa_top, are signed off in release 1.5.

<img src="runs/images/bsa_top_routed.png" width="320" alt="bsa_top routed, eight partitions in two columns of four">

**Both levels are signed off.** bsa_port and bsa_top each give SIGNOFF PASS in `make signoff` and in `signoff run
--release`: release 1.5 (runs/runs.rst, Release 1.5). Release 1.5 mends four faults of release 1.4's RTL at their
causes and lays both levels out again from the mended RTL. It places 42,167 cells a partition and 31,964 at the
top's own level, 369,300 in all, and draws 75.42 mW a partition and 626.0 mW in all at TT on the
workload (signoff-port-14 and signoff-top-14). Releases 1.4, 1.3, 1.2 and 1.1 signed off both levels, release 1.0
bsa_port alone. RTL freeze is declared at commit 8dcbacc; releases 1.2 and 1.5 changed rtl/ under it, for the power report and
for the four faults (runs/runs.rst, RTL freeze). Releases 1.3 and 1.4 build at commit de136fc.

A faster grade, G900, with clk_smp at 0.90 ns, is planned and **not yet built**. Its first step changed the benches
so that they run at any clk_smp period, and timed release 1.4 at 0.90 ns (The 0.90 ns grade, step 1, below).

## Release 1.5

Release 1.5 mends four faults that driving bsa_port and bsa_top at their ports against the interface note and the
plan had found in release 1.4's RTL. Each is mended at its cause (commit ef2796c), and each has a test in the
project's own benches that fails on release 1.4's RTL and passes on release 1.5's (runs/runs.rst, tests-15-1).

| fault in release 1.4 | what was seen at the ports | mend | test |
|---|---|---|---|
| F released a cycle late | the word that the full rule admits in the cycle after a block's last beat was refused, and the burst lost a block | a block stops holding F for the full decision in the cycle after its last beat; the level keeps its holders (plan, Buffer full) | port_last_beat_127, with port_last_beat_128 on the edge's other side |
| the ring stayed full after a block had been held 192 words back | every word was refused until nothing at all was held, and a later burst was dropped | each holder of F carries its own age in words, up to 511, in place of positions mod 256, so the ring takes words again as soon as F is less than 128 words back | port_hold_release, and port_hold_wrap with a block held more than 256 words |
| frac +31 at D = 0 | a peak that a THRESHOLD write during the search left with D = 0 and Mp > Mm reported +31 | D = 0 is tested before the sign of Mp - Mm | port_fit_flat |
| a register write applied again after a reset of clk_smp alone | an acknowledged write took effect again after the reset | the clk_smp side serves a request only after it has seen it low since its reset; the clk_cfg side sees the clk_smp reset, drops a request that is not yet acknowledged, and takes it again after the reset | top_reset_smp, whose register part meets 210 accesses with short clk_smp resets |

The interface's Reset section now states the register port's rule once: an access whose cfg_ack has risen is
complete and is not applied again, and a request that has not been acknowledged when the reset ends is served once,
against the reset values. Without a reset the handshake keeps its edges, so the access times of the Register port
section stand. The sign-off's faults check plants each fault again on the mended RTL (tests/faults): the
partition's bench fails on all three of its faults and the top's on the register port's, in every whole run. The port
bench now takes several cases in one run (`+case=a,b,c`), since each bench already had the twelve runs that the
sign-off's design check allows. The new cases are described in runs/runs.rst, since tests/cases/README.rst is
locked. Release 1.4's held_frac reset is now in rtl/bsa_lane.sv, and the four-state bench in tb/ holds the lane frac
outputs itself.

**A new layout, not an ECO.** The ages add 180 flops and their incrementers to each partition, so both levels were laid
out again from the RTL with the flow, on release 1.1's outlines, pins and pin order. Two flow scripts changed for it:
the stitch of the scan chains by clock leaf now follows clock inverters on the shift path (a CKINVDCx20 there had
stopped the partition's tree stage), and the top's scan_en tree takes BUFx12f on its first level, since its groups
spread once placement is done and one broke the slew limit at u_port1's scan_en pin by 30 ps. Case analysis hides
that tree from the repair's timer.

| figure | release 1.4 | release 1.5 |
|---|---|---|
| bsa_port setup (SS) / hold (FF) | +52.5 / +9.2 ps | +56.6 / +8.9 ps |
| bsa_top setup (SS) / hold (FF) | +83.7 / +8.1 ps | +10.4 / +8.1 ps |
| flat setup (SS) / hold (FF) | +51.8 / +8.1 ps | +10.7 / +6.7 ps |
| bsa_port power at TT (register files / sequential / combinational / clock tree) | 75.00 mW (58.34 / 8.455 / 5.648 / 2.555) | 75.42 mW (58.26 / 8.71 / 5.80 / 2.65) |
| bsa_top power at TT | 622.43 mW | 626.0 mW |
| static drop, bsa_port VDD / VSS | 0.19% / 0.18% | 0.24% / 0.18% |
| static drop, bsa_top VDD / VSS | 1.32% / 1.33% | 1.33% / 1.34% |
| placed cells, bsa_port / bsa_top's own | 41,263 / 31,328 | 42,167 / 31,964 |
| cell area, bsa_port / bsa_top's own | 6,894.6 / 4,528.9 um2 | 7,025.7 / 4,566.8 um2 |

The top's worst setup end is now scan_in[4] into u_port6 in the functional mode, where the new partition's timing
model asks 64.8 ps of setup at the pin. It is a shift path that the functional constraints still time. By the flow's
timer the next end has +36.8 ps (scan_in[5] into u_port6), the worst rx input +47.0 ps and the worst path inside the
top's own logic +55.6 ps.

| level | run | result |
|---|---|---|
| bsa_port | `make signoff` (signoff-port-14) | SIGNOFF PASS, 30 passed, record 20 of 20, faults 3 of 3 (runs/signoff/bsa_port.txt) |
| bsa_top | `make signoff` (signoff-top-14) | SIGNOFF PASS, 31 passed, levels 1 of 1, faults 1 of 1 (runs/signoff/bsa_top.txt) |
| bsa_port | `signoff run --release` (release-port-6) | SIGNOFF PASS, 30 passed, 13 min 9 s (runs/signoff/bsa_port.release-1.5.txt) |
| bsa_top | `signoff run --release` (release-top-6) | SIGNOFF PASS, 31 passed, 52 min 13 s (runs/signoff/bsa_top.release-1.5.txt) |

`make signoff` and the release runs ran in the project's own build, one after another; `.ci/run` passed on clean clones with an empty HOME at bde3e3e (20 min 48 s) and at 03bad9a, with the top's new case (24 min 53 s), beside those runs (ci-15-1, ci-15-2). The own checks passed on
both layouts: the floorplan and SLVT check, the scan shift through every chain of both levels, the four-state run
with the lane frac outputs, and flat timing in both modes. The hand-off MANIFESTs (runs/handoff) name the release
runs.

The port bench and, from fee28ae, the top bench take several cases in one run. The top's mutant run of make signoff
left survivor 98 among its control draw, a lane slot of u_port2 that takes the age of every block dealt to its lane; the new
case top_lane_ages, in the top_smoke run, holds an older block in each of the 16 lane slots of every port while a
later block is dealt to its lane, and fails on that fault in every slot. In ci-15-2 and release-top-6 the top's mutant check caught all 20 of the control draw with it.

## The 0.90 ns grade, step 1: benches at any period

The G900 grade is **planned and not yet built**. Its first step changes the benches and surveys release 1.4 at
0.90 ns; no layout and nothing in rtl/ changes. The grade's operating point, port
budgets, survey and plan are in doc/plan.rst (A faster grade (G900)), and its review findings DR-24 to DR-28 in
doc/design_review.rst.

**What changed in the benches, from commit a6642bd** (tb/bsa_top_tb.sv, tb/bsa_port_tb.sv):

- Both benches take the clk_smp period from +period_ns and pass at any period from 0.85 to 1.10 ns. The top bench
  no longer fails a run that is not within 1% of 1.0 ns.
- The top bench checks the register port's acknowledge after the take, and the next take after cfg_ack falls,
  within windows of clk_cfg edges that it works out from the two synchronizers and the clock ratio
  (doc/interface.rst, Register port). From 0.85 to 1.10 ns each window is one edge wide: cfg_ack is seen on the
  fourth clk_cfg edge after the take and the next take follows on the third edge after cfg_ack falls. An access
  takes 5 clk_cfg cycles (25.0 ns) from idle and 8 cycles (40.0 ns) back to back, at 1.0 ns and at 0.90 ns alike.
  An RTL copy with one more synchronizer stage on the acknowledge fails both windows (ack-window-1).
- The lane latency bound is the specification's 34 cycles, not the 24 of the payload path as built, since a stage
  that the grade may add in the detector delays the payload too (DR-26). The benches still print the measured
  latency: 24 cycles at the top and the partition, with offsets 16 at the top and 15 at the partition's ports.
- With the bound at 34 the top's mutants left a new survivor, 26 (bypass stuck at 0 in one port's launcher), which
  only adds a cycle (periods-top-1). From commit 303f904 the top bench also holds the eight ports' lane latencies of
  bursts found on an idle port within the 0 to 3 cycles of the lane slot's wait of one another. That catches it and
  still passes a stage added in every port.
- make check also runs both benches at 0.90 ns on the RTL (make bench-g900-bsa_port, bench-g900-bsa_top), and make
  bench-period-LEVEL PERIOD=N runs them at any period. From release 1.5 they run on rtl/ with
  signoff/LEVEL.period.toml.

**Release 1.4 is still signed off under the changed benches:**

| run (runs/runs.rst) | what | result |
|---|---|---|
| signoff-port-frac-5, signoff-top-frac-4 | `make signoff` at commit fa108e4 (benches before the spread check), from an empty build folder | SIGNOFF PASS, 30 and 31 passed; own checks pass; 56 min 6 s, 12.1 GB |
| signoff-port-frac-6, signoff-top-frac-5 | `make signoff` at 303f904 (the final benches) | bsa_port_frac SIGNOFF PASS, 30 passed; bsa_top_frac SIGNOFF FAIL on its record check alone, since runs/signoff.csv lacked the bench's new figure; own checks pass; 51 min 54 s, 13.3 GB |
| signoff-top-frac-6 | the top's whole run at 8aeafc8, after `signoff run --only bench --record` added that figure | SIGNOFF PASS, 31 passed, 39 min 40 s |
| ci-25 | `.ci/run` (`make check`) on a clean clone of 303f904 with an empty HOME: the benches with coverage and mutants, release 1.4's `signoff run --only lock,design,bench` on both ECO configurations, both benches at 0.90 ns | exit 0, 18 min 47 s, 4.7 GB |
| periods-port-1 | partition: design, bench, gatesim (RTL, synthesis, routed netlist) at 1.0, 0.90 and 0.93 ns; mutants at 1.0 and 0.90 ns | all pass; mutants 30 of 30 and 20 of 20 at both periods |
| periods-top-1, periods-top-2 | top: the same at 1.0, 0.90 and 0.93 ns (periods-top-2 with the bench of 303f904) | all pass |
| mutants-top-2 | top mutants with the bench of 303f904 at 1.0 and 0.90 ns | 28 of 30 (survivors 21 and 29) and 20 of 20 at both; periods-top-1 had 27 of 30 (26 survived) |
| ack-window-1 | top_registers and top_smoke on an RTL copy with one more synchronizer stage on the acknowledge, at 1.0 and 0.90 ns | BENCH FAIL on both windows, as intended |
| g900-survey-1 | release 1.4's layouts at 0.90 ns, by path class | setup -48.2 / -16.3 / -48.2 ps (partition / top / flat); hold unchanged |

**The survey** (make g900-survey, g900-survey-1): at 0.90 ns every class loses exactly 100 ps. Setup fails in the
detector (-48.2 ps, the metric's products and the fit's divider), the launcher (-6.3 ps), the top's grant windows
(-16.3 ps) and the port inputs into the east column's partitions (-7.3 ps at the top, -8.9 ps flat); hold at FF is
the same, end by end, as at 1.0 ns. An SLVT swap in the timer closes the launcher and the grant windows; the
divider needs one more stage (+1 cycle to offsets and lanes, 17 of 24 and 25 of 34), the products a synthesis at
the grade's target or a carry-save stage, and the port inputs a later clock at the rx capture registers with a
larger rx budget. The grade starts from release 1.4, keeps the outline, pins and pin order, and is estimated at
690 mW in all at TT.

## Release 1.4

Release 1.4 is declared at commit 0abeb3e. It is release 1.3's routed layout with one functional ECO, drawn as the
specification asks for a change asked for as an ECO: rtl/, tb/ and release 1.3's scripts stay as they are, and make
still rebuilds release 1.3's database from them.

**The change, at its cause.** The routed netlist left every lane frac output unknown after reset, where the RTL
gives 0. bsa_lane's held_frac takes the pick of entry_frac by fifo_entry on each edge of its gated clock, which the
reset holds open, and neither of those is reset. The RTL's if takes an unknown select as false; the gates pass the
unknown on to lane_frac. eco/frac_reset.rtl.patch resets held_frac, the one register where the unknown enters a
lane's state. In the gates that is one AND2x2 with the synchronized reset in front of each of the 24 registers (4
lanes, 6 bits): 24 cells and 24 pins on one reset net. A reset on fifo_entry would need 48 cells and 48 reset pins,
and qualifying the pick by the landing slot's live bit 24 cells and about 64 more for a live bit that no routed net
carries (plan, A functional ECO after release 1.3).

**The ECO on the routed database** (flow/frac_eco.tcl, frac-eco-1). It starts from release 1.3's routed partition
as make rebuilds it. Each new cell takes the place of one DECAPx2 filler of its width, 0.2 to 1.7 um from its
register's D pin, and no placed cell moves. The 49 nets that it touches lose their wires and are routed again,
incrementally. The layout is extracted by OpenRCX before and after, and nothing needed repair. The top's layout
does not change; it is streamed with the ECO's partition and timed with its views.

**The test, before and after.** The four-state run at the top now also holds all 32 lane frac outputs (8 ports, 4
lanes, 6 bits) known and equal to the RTL's 0, in every cycle from four edges after the resets rise
(eco/frac_reset.tb.patch, since tb/ is locked). On release 1.3's routed netlists it fails: 32 of 32 outputs are
unknown in all 1,000 cycles (four-state-frac-1). On the ECO's it passes (four-state-frac-2). The locked benches pass
unchanged on the patched RTL and on the ECO's netlists at both levels. The top's mutants left a new survivor, the
held_frac reset value with a bit inverted, which the locked benches cannot see; bench/bsa_frac_reset_tb.sv, the top
ECO configuration's extra bench, holds every lane frac output to 0 after two resets.

**The frozen check** (signoff/bsa_port.frac.toml and signoff/bsa_top.frac.toml, start: release 1.3's routed DEF):

| figure | bsa_port | bsa_top | goal |
|---|---|---|---|
| kept | ports, pins, pin order, outline, clock tree, placement: 0 changes | netlist, placement, clock tree, pins, pin order, outline, every layer: 0 changes | |
| cells_added | 24 | 0 | at most 24 (the patch) and 0 |
| cells_removed | 0 | 0 | 0 |
| cells_resized | 0 | 0 | 0 |
| cells_moved | 0 | 0 | 0 |
| nets_rerouted | 50 | 0 | stated, and 0 at the top |

The 50 nets are the 24 new nets, the 24 old D nets, the reset net and one neighbour that the router moved. The frozen
check counts no filler, so the 24 DECAPx2 fillers that gave way need no exception.

**Timing, power and drop beside release 1.3** (release 1.3: signoff-port-11, signoff-top-11, flat-timing; release
1.4: signoff-port-frac-4, signoff-top-frac-3, flat-timing, commit 0abeb3e):

| figure | release 1.1 | release 1.3 | release 1.4 |
|---|---|---|---|
| bsa_port setup (SS) / hold (FF) | +39.8 / +9.6 ps | +52.5 / +9.2 ps | +52.5 / +9.2 ps |
| bsa_top setup (SS) / hold (FF) | +66.6 / +8.2 ps | +83.7 / +8.1 ps | +83.7 / +8.1 ps |
| flat setup (SS) / hold (FF) | +34.6 / +4.4 ps | +51.8 / +8.1 ps | +51.8 / +8.1 ps |
| bsa_port power at TT (register files / sequential / combinational / clock tree) | 98.76 mW | 75.0028 mW (58.34 / 8.455 / 5.648 / 2.555) | 75.0030 mW (58.34 / 8.455 / 5.648 / 2.555) |
| bsa_top power at TT | 812.26 mW | 622.431 mW | 622.433 mW |
| static drop, bsa_port VDD / VSS | 0.27% / 0.26% | 0.19% / 0.18% | 0.19% / 0.18% |
| static drop, bsa_top VDD / VSS | 1.73% / 1.76% | 1.32% / 1.33% | 1.32% / 1.33% |
| placed cells, bsa_port / bsa_top's own | 42,121 / 31,679 | 41,239 / 31,328 | 41,263 / 31,328 |

Setup stays above release 1.1's at each level and flat, and hold above 4 ps everywhere; the partition's hold moved
from +9.19 to +9.16 ps. The partition's power rose by 0.23 uW, of which the 24 new cells draw 0.071 uW (the
sign-off's power by instance); the other 0.157 uW is the sum of small rises and falls on 3,615 cells whose loads the
new wiring and its coupling changed, so the rise is 0.16 uW more than the new cells alone draw. The top's power rose
by 1.8 uW, eight times the partition's. The rtl check leaves 773 of 30,984 points to random runs (778 in release
1.3).

From a clean clone of 0abeb3e placed beside the lock, `make check`, `make signoff` and `make handoff` ran, and then
`signoff run --release` on each level's ECO configuration, each with its own --out (runs/runs.rst, release-port-5
and release-top-5).

| level | release run | signed off |
|---|---|---|
| bsa_port (signoff/bsa_port.frac.toml) | SIGNOFF PASS, 30 checks passed, lock 2 of 2, frozen 6 of 6, goals 5 of 5, record 20 of 20 (runs/signoff/bsa_port.frac.release-1.4.txt) | yes |
| bsa_top (signoff/bsa_top.frac.toml) | SIGNOFF PASS, 31 checks passed, lock 2 of 2, frozen 24 of 24, goals 12 of 12, levels 1 of 1, record 20 of 20; mutants 28 of 30 with the design's own benches (runs/signoff/bsa_top.frac.release-1.4.txt) | yes |

On 15 cores, with the sign-off runs on -j 8 and the router on 8 threads: `make check` took 13 minutes 5 s, `make
signoff` 50 minutes 25 s (bsa_port_frac's whole run 7 minutes 55 s, bsa_top_frac's 34 minutes 39 s), and the release
runs 9 minutes 18 s and 36 minutes 23 s (at most 12.7 GB). A first clean run of the same commit was cut off by the
machine's shutdown during the top's release run, and the whole sequence was run again (runs/runs.rst, release 1.4).
drc found no judged marker on the default windows or seeds 1 and 2 at either level. The hand-off MANIFESTs name
commit 0abeb3e and the two release runs (runs/handoff); the hand-off views are the ECO's.

**Building release 1.4.** At commit de136fc, `make signoff` builds release 1.3's layouts from the RTL, applies the
ECO and signs off release 1.4's configurations, with the own checks on the ECO's layouts, and `make signoff-1.3` signs
off release 1.3. From release 1.5 the ECO's patches (eco/), scripts (flow/frac_eco.tcl, flow/frac_top.tcl,
tools/eco.mk) and configurations (signoff/*.frac*.toml) stay in the tree for that commit, outside the build and CI.

## Release 1.3

Release 1.3 is declared at commit a7dedd3. It takes cells and hold cells out of both levels at their causes, on the
same RTL, outline, pins and pin order, so the top's floorplan and the hand-off footprint stay as released. make
hold-buffers now counts each level's cells and cell area by class (runs/runs.rst, classes-1).

| class | bsa_port 1.2 | bsa_port 1.3 | bsa_top 1.2 | bsa_top 1.3 |
|---|---|---|---|---|
| flops | 9,531 | 9,531 | 4,837 | 4,837 |
| clock gates | 5 | 5 | 73 | 73 |
| inverters on register outputs | 4,753 | 4,758 | 1,838 | 1,865 |
| inverters on adder outputs | 1,847 | 1,776 | 43 | 44 |
| other inverters | 2,340 | 2,022 | 1,317 | 1,288 |
| ties | 771 | 27 | 4 | 5 |
| hold cells: port / macro / scan / other | 422 / 25 / 471 / 39 | 446 / 6 / 124 / 56 | 2,103 / 0 / 114 / 101 | 2,064 / 0 / 76 / 28 |
| other repair buffers | 2,547 | 2,704 | 15,665 | 15,385 |
| clock tree | 402 | 393 | 390 | 415 |
| logic | 19,480 | 19,391 | 5,248 | 5,248 |
| **cells** | **42,633** | **41,239 (-3.3%)** | **31,733** | **31,328 (-1.3%)** |
| **cell area** | **6,996.2 um2** | **6,894.6 um2 (-1.5%)** | **4,612.2 um2** | **4,528.9 um2 (-1.8%)** |
| hold cells | 957 | 632 | 2,318 | 2,168 |

The 1.2 columns count kept copies of release 1.2's routed netlists, the 1.3 columns signoff-port-11 and
signoff-top-11. What changed, each at its cause:

* **Extraction.** The routed ECO padded every end to 14 ps of hold, and the register files' and partitions' clock
  pins by 6 and 8 ps more, because the sign-off read hold up to 6 ps worse there than the flow. The flow's own
  extraction gave M2 about 20% more capacitance and spread long wires' capacitance along them (rcx-1). The routed
  layout is now extracted as the sign-off does, with OpenRCX on a DEF of the layout (flow/rcx.tcl), and the flow's
  slack at each level's worst ends came within 1 ps of the sign-off's (2 ps at the top's partition inputs, from the
  port budgets' reference register). The margins are derived from what remains (plan, Margins): the ECO pads hold to
  9 ps in the partition and 8 ps at the top, and repairs setup under 41 and 68 ps.
* **Scan hold cells.** 289 of the partition's 471 sat on hops inside one leaf group, which kept about 12.5 ps of
  hold but sat under the 14 ps margin. With the margin at 9 ps the partition has 124.
* **Ties.** Each register file's write-mask pins are tied 32 to a tie cell once the tree is built (771 to 27 ties).
* **Synthesis** builds for area (37,408 cells against 37,953, and a better estimated slack).
* **Tree and hold cells.** The partition's tree builder stops at BUFx16f, which took its clock tree from 3.08 to
  2.56 mW (trim-port-1, trim-port-2). The top's hold repair takes the two largest delay cells, since its port ends
  are about 40 ps short each (2,715 to 2,168 hold cells, trim-top-4, trim-top-5).

The inverters on register outputs stay. The kit's flops have only QN, and the register settings of synthesis keep
each register at its source's polarity. Only letting synthesis join registers lets a register store its complement:
the routed partition then had 41,460 cells, but the sign-off's rtl check failed ("fail registers: 6412 of 8559
registers' next states differ from the RTL"), since it pairs each register with its source at the same polarity
(free-port-1, tools/README.rst). The adders' inverters come from the kit's full adder, whose sum and carry are
inverted; barring it gave 44,456 cells. A designed trunk would cut the top's port hold cells by a quarter at most
(plan, Top tree), so none is built.

What it did to timing, power and the drop (signoff-port-11, signoff-top-11, flat-timing):

| figure | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|
| bsa_port setup (SS) / hold (FF) | +39.8 / +9.6 ps | +57.9 / +12.7 ps | +52.5 / +9.2 ps |
| bsa_top setup (SS) / hold (FF) | +66.6 / +8.2 ps | +104.4 / +9.9 ps | +83.7 / +8.1 ps |
| flat setup (SS) / hold (FF) | +34.6 / +4.4 ps | +57.7 / +7.0 ps | +51.8 / +8.1 ps |
| bsa_port power at TT (register files / sequential / combinational / clock tree) | 98.76 mW | 75.45 mW (58.33 / 8.46 / 5.81 / 2.84) | 75.00 mW (58.35 / 8.46 / 5.65 / 2.56) |
| bsa_top power at TT | 812.26 mW | 626.37 mW | 622.43 mW |
| static drop, bsa_port VDD / VSS | 0.27% / 0.26% | 0.19% / 0.18% | 0.19% / 0.18% |
| static drop, bsa_top VDD / VSS | 1.73% / 1.76% | 1.33% / 1.34% | 1.32% / 1.33% |
| partition utilization at the floorplan (52% at start) | 52% | 52.2% | 52.0% (release 1.1's outline) |

Setup stays above release 1.1's at each level and across both, and hold above 4 ps everywhere. The rtl check leaves
778 of the partition's 30,984 compare points to random runs, as in release 1.2.

**The target is missed.** It asked for at most 37,500 placed cells a partition and 30,000 at the top's own level;
release 1.3 has 41,239 and 31,328. What limits it:

* In the partition, 9,531 flops and 4,758 inverters on their outputs, which stay while the sign-off pairs registers
  at their source's polarity, 1,776 on adder outputs, and 19,391 cells of logic, which the RTL sets.
* At the top, 7,396 port buffers, which the sign-off asks for at every port that switches, 6,576 buffers on the long
  wires from the ports across the partitions (load_slew and max_length), and 2,064 hold cells on ports with a zero
  minimum delay, most of which the 5% derates on the tree's depth make.

Three attempts were made: synthesis that lets registers store their complement (free-port-1: 41,460 cells, and
the rtl check fails); synthesis settings for fewer cells (synth-1: building for area taken, the weak cells and the
adders' removal not); and the layouts of release 1.3 (trim-port-1 to trim-top-5), with the top's port buffers as
BUFx12f tried too (8,491 repair buffers at placement against 7,897, not taken).

From a clean clone of a7dedd3 placed beside the lock, `make check`, `make signoff` and `make handoff` ran, and then
`signoff run --release` at each level, each with its own --out (runs/runs.rst, release-port-4 and release-top-4).

| level | release run | signed off |
|---|---|---|
| bsa_port | SIGNOFF PASS, 29 checks passed, lock 3 of 3 (runs/signoff/bsa_port.release-1.3.txt) | yes |
| bsa_top | SIGNOFF PASS, 30 checks passed, lock 3 of 3, levels among them (runs/signoff/bsa_top.release-1.3.txt) | yes |

On 15 cores, with the sign-off runs on -j 8 and the router on 8 threads: `make check` took 14 minutes 57 s, `make
signoff` 48 minutes 41 s (bsa_port's whole run about 9 minutes, bsa_top's about 35), and the release runs 11 minutes
47 s and 34 minutes 57 s (at most 11.9 GB), beside the drc seed runs. drc found no judged marker on the default
windows or seeds 1 and 2 at either level. The hand-off MANIFESTs name commit a7dedd3 and the two release runs
(runs/handoff).

<img src="runs/images/bsa_port_routed.png" width="420" alt="bsa_port routed, release 1.3">
<img src="runs/images/bsa_top_routed.png" width="320" alt="bsa_top routed, release 1.3">

The routed partition and top of release 1.3, drawn by make pictures.

## Release 1.2

Release 1.2 is declared at commit 67b870d. It cuts the partition's power on the same function, outline, pins and
timing. Every register file's write and read clock pins toggled on every cycle, and the register file's Liberty
charges about 1.35 pJ on each edge, so they took 81.6 of the partition's 98.8 mW. Each register file now gates its
write clock by its write enable and its read clock by its read enable, with two bsa_clock_gate instances beside its
clock pins at the tap of the register files' early tree (plan, Clocking, Register files).

Power at TT on the workload, by group (the sign-off's power check):

| group | release 1.1 (power-port-1) | release 1.2 (signoff-port-10) |
|---|---|---|
| register files | 81.58 mW | 58.33 mW |
| sequential | 8.49 mW | 8.46 mW |
| combinational | 5.61 mW | 5.81 mW |
| clock tree | 3.08 mW | 2.84 mW |
| **bsa_port** | **98.76 mW** | **75.45 mW (-23.6%, target at most 84)** |
| **bsa_top** (8 partitions and its own logic) | **812.26 mW** | **626.37 mW (-22.9%, target about 695)** |

What it costs, against release 1.1 (signoff-port-8 and signoff-top-8):

| figure | release 1.1 | release 1.2 |
|---|---|---|
| partition cells placed (the sign-off's count) | 42,121 | 42,633 (+1.2%), 24 of them clock gates |
| partition cell area | 6,926 um2 | 6,996 um2 (+1.0%) |
| partition utilization | 52% at start | 52.2% floorplan (release 1.1's outline), 59.5% routed (signoff-port-10) |
| hold cells, bsa_port / bsa_top | 622 / 2,140 | 957 / 2,318 |
| bsa_port setup (SS) / hold (FF) | +39.8 / +9.6 ps | +57.9 / +12.7 ps |
| bsa_top setup (SS) / hold (FF) | +66.6 / +8.2 ps | +104.4 / +9.9 ps |
| flat setup (SS) / hold (FF) | +34.6 / +4.4 ps | +57.7 / +7.0 ps |
| static drop, bsa_port VDD / VSS | 0.27% / 0.26% | 0.19% / 0.18% |
| static drop, bsa_top VDD / VSS | 1.73% / 1.76% | 1.33% / 1.34% |

Three attempts were made (runs/runs.rst, gate-port-1 to gate-port-12, top-gate-1 to top-gate-6 and kept-port-1):

* A write and a read gate a bank, at the bank's centre, gave 75.03 mW. Each gate drove six leaves across its bank
  and added about 70 ps at FF to the register files' clock, which then came no earlier than the registers', and up
  to 213 register-file data pins took a hold cell.
* The gates moved into each register file's wrapper, one beside each clock pin and driving only that pin, gave
  75.45 mW with the margins above. The gate still adds 42 ps at FF, so the plan's early clock for the register files
  is spent and 25 of their data pins take a hold cell. The sign-off's extraction reads hold at those pins, and at the
  partitions' inputs at the top, up to 6 ps worse than the flow's, so the routed ECO pads those ends by that much
  more. Setup repair now works to 35 ps in the partition and 60 ps at the top.
* Reading one bank a cycle (each lane keeps word a + 1 of its read) gave 65.04 mW on the bank-gate RTL, for 1,536
  more flops and 7% more cell area. It is not in this release: its control changes only the power, so neither the
  bench nor the clock-edge check can see it go wrong, and its rewind after a stall is tested thinly.

Also in this release:

* The supply vias onto the register files' bars are drawn right after the power grid (flow/rf_supply_vias.tcl as
  the grid stage's last step), where release 1.1 swapped them on the routed partition, since the partition is laid
  out anew. make probe-macro-regions finds no marker on the twelve footprints of its GDS.
* The partition's outline is fixed at release 1.1's, which the gates would have grown by 0.2 um, so the top's
  floorplan, channels and the hand-off footprint stay as released.
* make check runs make rf-clocks-bsa_port: the partition's bench with a checker bound into every register file,
  which fails on any clock edge with the enable low, or on edges that differ from the enabled ones (seen to fail with
  either gate's enable tied high). The sign-off's bench takes no file that reaches inside the design, so it runs in
  the simulator on its own.
* rst_n gets a buffer beside its pin. Release 1.1 had one only because a slew repair happened to put it there.

From a clean clone of 67b870d placed beside the lock, `make check`, `make signoff` and `make handoff` ran, and then
`signoff run --release` at each level, each with its own --out (runs/runs.rst, release-port-3 and release-top-3).
`make check` ran in the same clone one commit earlier (e36efcf), which differs from 67b870d only in the recorded
figures of runs/signoff.csv, which it does not read.

| level | release run | signed off |
|---|---|---|
| bsa_port | SIGNOFF PASS, 29 checks passed, lock 3 of 3 (runs/signoff/bsa_port.release-1.2.txt) | yes |
| bsa_top | SIGNOFF PASS, 30 checks passed, lock 3 of 3, levels among them (runs/signoff/bsa_top.release-1.2.txt) | yes |

On 15 cores, with the sign-off runs on -j 8 and the router on 8 threads: `make check` took 19 minutes 36 s, `make
signoff` 48 minutes 57 s (bsa_port's whole run 7 minutes 33 s, bsa_top's 37 minutes 45 s), and the release runs
9 minutes 19 s and 38 minutes 0 s (at most 10.8 GB), beside the top's drc seed runs. The hand-off MANIFESTs name commit 67b870d and the
two release runs (runs/handoff).

<img src="runs/images/bsa_port_routed_release_1.2.png" width="420" alt="bsa_port routed, release 1.2">
<img src="runs/images/bsa_top_routed_release_1.2.png" width="320" alt="bsa_top routed, release 1.2">

The routed partition and top of release 1.2, drawn by make pictures at commit 67b870d and kept under these names.

## Release 1.1

Release 1.1 is declared at commit dd1f46d. It is a metal-only change of the partition: the supply vias from its M5
straps onto the register files' M4 supply bars are redrawn with an M4 pad that is legal on its own (0.216 x 0.072 um,
three minimum widths, one cut), where release 1.0's pad was the bar itself (0.216 x 0.096 um, which breaks M4.W.3
wherever the register file is read as the empty cell of its GDS, as at the top). Against release 1.0 the routed
partition keeps every cell, pin, connection and signal wire, and its netlist and views are the same files
(the project's DEF comparison, retired in release 1.4 for the sign-off's frozen check; runs/runs.rst rf-vias-2). The
top is rebuilt on it unchanged but for the partition's GDS.

<img src="runs/images/bsa_port_rf_via_release_1.0.png" width="300" alt="release 1.0: two cuts in an M4 pad the size of the 0.096 um bar">
<img src="runs/images/bsa_port_rf_via.png" width="300" alt="release 1.1: one cut in a 0.072 um M4 pad inside the bar">

One M5 strap (red outline) crossing a register file's supply bar, 0.6 x 0.4 um of the partition's GDS, where the
register file is an empty cell: release 1.0's via (left, M4 pad in blue the size of the bar, two cuts in white) and
release 1.1's (right), drawn by `make pictures-rf-via`.

From a clean clone of dd1f46d placed beside the lock, `make check`, `make signoff` and `make handoff` ran, and
then `signoff run --release` at each level, each with its own --out (runs/runs.rst, release-port-2 and
release-top-2):

| level | release run | signed off |
|---|---|---|
| bsa_port | SIGNOFF PASS, 29 checks passed, lock 2 of 2 (runs/signoff/bsa_port.release-1.1.txt) | yes |
| bsa_top | SIGNOFF PASS, 30 checks passed, lock 2 of 2, drc with no M4.W.3 marker (runs/signoff/bsa_top.release-1.1.txt) | yes |

On 15 cores, with the sign-off runs on -j 8 and the router on 8 threads: `make check` took 11 minutes 30 s, `make
signoff` 44 minutes 32 s (bsa_port's whole run 8 minutes 30 s, bsa_top's 32 minutes 54 s, most of it drc), and the
release runs 9 minutes 27 s and 32 minutes 7 s, at most 11.6 GB. The top's drc seed runs ran on the other 7 cores
beside make check and make signoff. The hand-off MANIFESTs name commit dd1f46d and the two release runs
(runs/handoff).

## Release 1.0

Release 1.0 is declared at commit 27f0d9c. From a clean clone of it, `make signoff` and `make handoff` built both
levels and their hand-off views, and `signoff run --release` then ran at each level (runs/runs.rst, release-port-1
and release-top-1):

| level | release run | signed off |
|---|---|---|
| bsa_port | SIGNOFF PASS, 28 checks passed (runs/signoff/bsa_port.release.txt) | yes |
| bsa_top | SIGNOFF FAIL, 28 checks passed, drc failed on the 2,428 M4.W.3 markers of the 'tool:' row (runs/signoff/bsa_top.release.txt) | **no** |

bsa_top is not signed off. The release bars let no item stay open, and its one failing item is the sign-off's DRC
at the top, which reads the partitions' register-file supply bars as bare metal. Every marker lies on such a bar
(make check-markers-bsa_top, 2,428 of 2,428). The open items, each with its figure and cause, are listed under Open
below.

Release 1.1 (above) closes that item: the markers were the partition's own vias, which it now draws legal alone.

## Rebank results

The rebank doubles the register files to twelve per port. The bench runs each case against the reference model,
and the sign-off's bench check reads the figures from every run at both levels (signoff-port-14 and signoff-top-14,
release 1.5's runs, as in release 1.4's):

| figure | required | measured | testbench runs |
|---|---|---|---|
| buffer capacity | 2,048 samples | 2,048 in every run | port_capacity_o0, port_capacity_o15, top_capacity_o0, top_capacity_o15 (every lane stalled, o = 0 and 15) |
| first payload sample at the port to its lane | at most 34 cycles | 21 to 24 (partition), 22 to 24 (top) | every partition and top case; lane_latency_cycles over all 16 positions and all four first lanes |

## Targets and results

The figures come from `make signoff` on release 1.5's layouts (signoff-port-14 and signoff-top-14 in
[runs/runs.rst](runs/runs.rst)), and from its own checks.

| target | required | measured | from |
|---|---|---|---|
| clk_smp, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | bsa_port: setup +56.6 ps (SS), hold +8.9 ps (FF); bsa_top: setup +10.4 ps (SS), hold +8.1 ps (FF); flat across both levels: setup +10.7 ps, hold +6.7 ps | signoff-port-14, signoff-top-14, flat-timing |
| power at TT on the workload | bsa_port at most 84 mW, bsa_top about 695 mW (release 1.2) | bsa_port 75.42 mW, bsa_top 626.0 mW | signoff-port-14, signoff-top-14 |
| throughput with every lane ready | 16 samples a cycle | 16.0 | top bench, top_workload |
| last preamble sample to offsets | at most 24 cycles | 16 | top bench, every run |
| first payload sample to its lane | at most 34 cycles | 24 | top bench, every run |
| feedthrough | exactly 2 cycles | 2 | top bench, every run |
| buffer capacity | 2,048 samples | 2,048 | top_capacity_o0, top_capacity_o15 |
| placed cells | about 214,000; release 1.3 at most 37,500 a partition and 30,000 at the top's own level | 369,300 (8 x 42,167 + 31,964, routed): **missed** (Release 1.3 above) | signoff-port-14, signoff-top-14 |
| cell area | (release 1.3 cut it below release 1.2's) | 7,025.7 um2 a partition, 4,566.8 um2 at the top | signoff-port-14, signoff-top-14 |
| partition utilization | 52% at start | 52.0% floorplan (release 1.1's outline), 59.7% routed | signoff-port-14, check-routed-bsa_port |
| channels between partitions | at most 12 um | 10.64 um | check-routed-bsa_top |
| top outline | 1:1.2 | 376.7 x 452.0 um | check-routed-bsa_top |
| SLVT share | at most 35% | 12.9% bsa_port, 13.6% bsa_top (routed) | check-routed-bsa_port, check-routed-bsa_top |
| static drop, per rail | at most 2.5% (the specification); the project's budget is 0.5% in bsa_port and 2.0% in bsa_top, since the drops add | bsa_port 0.24% / 0.18% VDD / VSS (fed at its pins); bsa_top 1.33% / 1.34% VDD / VSS (fed at the bumps of doc/integration.rst) | signoff-port-14, signoff-top-14 |
| mutants caught, all and control | 26 of 30, 14 of 20 | bsa_port 30 and 19 (survivor 108, equivalent, Open); bsa_top 28 and 20 with the design's own benches (survivors 21 and 29, Open) | signoff-port-14, signoff-top-14 |
| coverage | 90% of lines and branches | bsa_port 100% of lines and branches, bsa_top 100% of lines and 99.3% of branches | signoff-port-14, signoff-top-14 |
| faults planted again | each fails the bench | bsa_port 3 of 3, bsa_top 1 of 1 | signoff-port-14, signoff-top-14 |
| scan | every chain shifts | bsa_port 8 chains of 1,210 or 1,211 flops, bsa_top 10 chains (82,328 flops), 0 wrong, 0 unknown | scan-shift-bsa_port, scan-shift-bsa_top |
| control and lane frac outputs after reset | never X; frac 0 as in the RTL | 138 control outputs known and idle, and 32 lane frac outputs known and 0, from four edges after the resets rise | four-state-bsa_top |
| sign-off | SIGNOFF PASS at both levels | bsa_port SIGNOFF PASS, 30 passed (runs/signoff/bsa_port.txt); bsa_top SIGNOFF PASS, 31 passed (runs/signoff/bsa_top.txt); both again with the release bars (runs/signoff/bsa_port.release-1.5.txt, bsa_top.release-1.5.txt) | signoff-port-14, signoff-top-14, release-port-6, release-top-6 |

## Closed in this pass

- **F is released in the cycle after a block's last beat**, as the full rule asks, and the ring takes words again as
  soon as F is less than 128 words back, however far back a holder has been (port_last_beat_127, port_hold_release,
  port_hold_wrap).
- **The fit gives 0 at D = 0** also off its premise (port_fit_flat).
- **An acknowledged register access is not applied again after a reset of clk_smp alone**, and one not yet
  acknowledged is served once after it (top_reset_smp). The interface states the rule once.
- Both levels are laid out anew from the RTL. Release 1.4's ECO is kept at commit de136fc, outside the build.
- The interface, plan and integration notes state the built preamble period (P = 32, RUNIN = 9) and the rules at the
  ports that a reader had to guess: bits outside a field, GRANTS, how far a lane runs ahead, when a burst leaves the
  queue, the outcomes with a full queue, the fit off its premise, the partition's control inputs, late grants,
  STATUS, and where a CTRL.enable write meets a word or a grant.

## Open

- **The release 1.3 cell target is missed**: 42,167 a partition against at most 37,500, and 31,964 at the
  top's own level against at most 30,000. The limits are in Release 1.3 above: the register-output inverters, which
  stay while the sign-off's rtl check pairs registers at their source's polarity, the top's port buffers and
  long-wire buffers, and its port hold cells. Release 1.5's ages add about 900 cells a partition.
- The placed total is 1.7 times the 214,000-cell estimate; we build with P = 32. The causes are in the plan (Size).
- The top's scan_en tree is grouped on the first global placement, and its groups spread once placement is done.
  BUFx12f on its first level keeps the slews within their limits; grouping the tree again on the final placement
  was not built.
- The top's setup margin is +10.4 ps, on a shift path that the functional constraints time (Release 1.5).
- The top's trunk is the tree builder's. A designed trunk would take out a quarter of the top's port hold cells at
  best (plan, Top tree), so none was built.
- Ordering each scan chain's leaf groups by clock arrival would take out about 50 more hold cells a level, by a model
  of release 1.2's paths; it was not built.
- The router's timer reads the top's output ports 10 to 57 ps worse at setup than the sign-off, whatever the
  parasitics (rcx-1); this was left as it is.
- Mutant 21 (bit 18 of the peak's value) survives at the top; no input reaches it (plan, Peak search).
- Mutant 29 (held_frac's reset value, bit 2 inverted) survives the design's own benches at the top, which read frac
  only with valid. The top's extra bench (bench/bsa_frac_reset_tb.sv) catches it, but the release bars count the
  design's own benches alone, so at a release it stays a survivor (28 of 30 caught).
- The partition's control mutant 108 (dealer_entry[0] stuck at 1 where the dealer's block takes entry 0's age)
  survives and is equivalent: the loop visits entries 0, 1 and 2 in turn and dealer_entry is one-hot, so entry 1 or 2
  overrides entry 0 whenever it is the dealer's. No test can catch it.
- Tests of release 1.5 and their weaknesses: fault 1's level check passes on release 1.4's RTL, whose st_level already
  follows the rule, so the block count catches it; port_fit_flat assumes that a threshold change reaches the search
  0 to 15 cycles after its word; the hold and last-beat cases check their own lane timing as premises, so a much
  faster or slower lane fails a premise and not the rule; that a waiting write is served once and not twice cannot be
  told apart, since the writes are idempotent; and the clk_cfg edges on which a dropped request is taken again after
  a clk_smp reset are stated in the interface but not checked.
- The saturated ages' bound (above 350 after the dealer lowers them) is argued in the plan (Buffer full) and in the
  RTL, and no test holds a block at the dealer 511 words back.
- `make -n signoff` runs the sign-off: make runs a recipe line that calls $(MAKE) even under -n, and the signoff
  recipe is one shell line. Read the recipe instead of printing it with -n.
- Every figure through the register file is an estimate, since it has typical views only.
- Reading one bank a cycle would save about 10 mW more a partition (65.04 mW on the bank-gate RTL, kept-port-1).
  It is not taken: its enables change only the power, and neither the bench nor the clock-edge check would see them
  go wrong. It waits for a check of each case's read count against the reference model's.
- **The 0.90 ns grade is not built.** Its limits are not written or locked, and the requirements do not yet state its
  operating point (13.9 GBd at 17.8 GS/s, DR-24). Its survey timed release 1.4's layouts, not release 1.5's. The
  survey's SLVT swap ran in the timer only: no ECO applied it, and FF setup, SS hold, noise and the sign-off were not
  run on it.
- The survey reads each level from the sign-off's final.def, since the router's timer does not read the database
  schema of the sign-off's final.odb (tools/README.rst).
- The top bench finds a held-back take from cfg_ack through the acknowledge window, since only cfg_ack is seen. That
  is exact while the acknowledge window is one edge wide (clk_smp up to 1.25 ns). The first access after each reset
  is served and checked for its value but not timed. The windows assume that no clk_smp edge meets a clk_cfg edge,
  which the bench's clock placement ensures for periods in whole picoseconds.
- The ports' lane latency spread check assumes that the eight ports are identical, so a fault in every port alike is
  left to the bound of 34. It compares 2 to 8 ports a case, and reports a run where fewer than two ports had a burst
  on an idle port without failing it.
- make rf-clocks-bsa_port runs the partition's bench only; the top's bench and the routed netlists were not run with
  the register-file clock checker.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the tools that tools/README.rst
lists, with the versions and the step that each runs. The flow runs on OpenROAD-flow-scripts with the project's own
hook scripts in flow/.

    make check        # the test command: what CI runs on every landing
    make signoff      # both levels from RTL to GDS, the sign-off command at each level, and the own checks
    make handoff      # the views of both routed levels for the chip, in build/handoff
    make g900-survey  # the layouts timed at the 0.90 ns grade's constraints, by path class
    make bench-period-bsa_top PERIOD=0.93   # the benches at any clk_smp period (also bsa_port)

`make check` runs the model's unit tests, the pin-order script's tests, both benches with coverage
and mutants, the register files' clock-edge check in the simulator, synthesis and the partition through global placement
with its floorplan and scan check, equivalence of the placed netlist with the RTL, the early sign-off of both
levels, and both benches at the 0.90 ns grade's period. `make signoff` took 62 minutes 46 s in release 1.5's run
(-j 8 and 8 router threads); its own checks
(`make own-checks`) are the floorplan, pin, layer and SLVT check on both routed layouts, the scan shift through every
chain of both levels, the four-state reset run (with the lane frac outputs), flat timing and
clock arrivals across both levels in both modes at SS and FF. Each fails on any miss, missing input or unread log line; the check that placed the top's DRC markers on the
register files' supply bars (make check-markers-bsa_top) was retired in release 1.1, with the 'tool:' row that it stood
in for. `make signoff` also writes the hand-off views, which the integration notes (Views) list. Other targets: `make
cases` regenerates tests/cases from the model, `make place-bsa_top` places the top, `make hold-buffers` counts each
routed level's hold cells by path class and all its cells and cell area by class, `make pictures` draws the committed
pictures, and `make probe-macro-regions` runs the kit's deck on the partition's wiring over its register files alone.

| folder | contents |
|---|---|
| doc/ | the plan (the specification), the interface, the review table |
| rtl/ | the RTL, one module per file |
| eco/ | release 1.4's changes to rtl/ and tb/ as patches, which make applies at commit de136fc |
| tb/ | the partition and top benches, the four-state bench, the macro's model |
| bench/ | the register-file clock checker and the top's extra bench |
| model/ | the reference model and the case generator |
| tests/ | the model's unit tests, the generated cases, and the faults that the sign-off plants again |
| constraints/ | SDC by level and mode |
| flow/ | kit set-up, floorplan, power grid, pins, scan, placement, routing and ECO scripts and settings |
| signoff/ | sign-off configurations of both levels and of the benches at other periods, release 1.4's (used at commit de136fc), their shared settings and the locked limits |
| tools/ | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| runs/ | the runs table and records, with pictures |
