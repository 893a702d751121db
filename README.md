# Burst-mode sample aligner

The burst-mode sample aligner terminates eight coherent PON upstream ports of an OLT line card. Each port takes one
384-bit word of 16 dual-polarization samples per 1.0 GHz cycle, finds each burst's preamble with a phase-independent
delay-and-correlate metric, measures its integer and fractional offset, and deals the aligned payload in 128-sample
blocks to four equalizer lanes. The top adds a register port, the MAC's grant windows, burst statistics and a 512-bit
two-stage feedthrough. It is built on ASAP7 as eight hardened port partitions (bsa_port, twelve fakeregfile_64x64
macros each) in a top (bsa_top). Both levels, bsa_port and bsa_top, are signed off in release 1.1.

<img src="runs/images/bsa_top_routed.png" width="320" alt="bsa_top routed, eight partitions in two columns of four">

**Both levels are signed off.** bsa_port and bsa_top each give SIGNOFF PASS in `signoff run --release`, from a
clean clone of commit dd1f46d where the lock check runs: release 1.1 (runs/runs.rst, release-port-2 and
release-top-2). Release 1.0 signed off bsa_port alone. RTL freeze is declared at commit 8dcbacc (runs/runs.rst,
RTL freeze).

## Release 1.1

Release 1.1 is declared at commit dd1f46d. It is a metal-only change of the partition: the supply vias from its M5
straps onto the register files' M4 supply bars are redrawn with an M4 pad that is legal on its own (0.216 x 0.072 um,
three minimum widths, one cut), where release 1.0's pad was the bar itself (0.216 x 0.096 um, which breaks M4.W.3
wherever the register file is read as the empty cell of its GDS, as at the top). Against release 1.0 the routed
partition keeps every cell, pin, connection and signal wire, and its netlist and views are the same files
(make compare-def-bsa_port, runs/runs.rst rf-vias-2). The top is rebuilt on it unchanged but for the partition's GDS.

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
and the sign-off's bench check reads the figures from every run at both levels (signoff-port-8 and signoff-top-8, as
in signoff-port-6 and signoff-top-6):

| figure | required | measured | testbench runs |
|---|---|---|---|
| buffer capacity | 2,048 samples | 2,048 in every run | port_capacity_o0, port_capacity_o15, top_capacity_o0, top_capacity_o15 (every lane stalled, o = 0 and 15) |
| first payload sample at the port to its lane | at most 34 cycles | 21 to 24 (partition), 22 to 24 (top) | every partition and top case; lane_latency_cycles over all 16 positions and all four first lanes |

## Targets and results

The figures come from `make signoff` on the clean clone of release 1.1, commit dd1f46d (signoff-port-8 and
signoff-top-8 in [runs/runs.rst](runs/runs.rst)). Its layouts keep every cell and signal wire of release 1.0's
(signoff-port-6 and signoff-top-6), so the timing, cell and clock figures are those of release 1.0.

| target | required | measured | from |
|---|---|---|---|
| clk_smp, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | bsa_port: setup +39.8 ps (SS), hold +9.6 ps (FF); bsa_top: setup +66.6 ps (SS), hold +8.2 ps (FF); flat across both levels: setup +34.6 ps, hold +4.4 ps | signoff-port-8, signoff-top-8, flat-timing |
| throughput with every lane ready | 16 samples a cycle | 16.0 | top bench, top_workload |
| last preamble sample to offsets | at most 24 cycles | 16 | top bench, every run |
| first payload sample to its lane | at most 34 cycles | 24 | top bench, every run |
| feedthrough | exactly 2 cycles | 2 | top bench, every run |
| buffer capacity | 2,048 samples | 2,048 | top_capacity_o0, top_capacity_o15 |
| placed cells | about 214,000 | 368,647 (8 x 42,121 + 31,679, routed) | signoff-port-8, signoff-top-8 |
| hold cells | (cut at their causes) | 622 in the partition, 2,140 at the top (4,684 and 11,103 before) | make hold-buffers, runs/runs.rst |
| clock insertion delay at SS | (for the chip) | mean 433 ps at the top's registers, 451 ps at the partitions', 381 ps at the register files; skew 186 ps over all 81,194 clock pins | flat-timing |
| partition utilization | 52% at start | 52% floorplan, 59.1% routed | signoff-port-8 |
| channels between partitions | at most 12 um | 10.64 um | check-routed-bsa_top |
| top outline | 1:1.2 | 376.7 x 452.0 um | check-routed-bsa_top |
| SLVT share | at most 35% | 8.5% bsa_port, 12.0% bsa_top (routed) | check-routed-bsa_port, check-routed-bsa_top |
| static drop, per rail | at most 2.5% (the specification); the project's budget is 0.5% in bsa_port and 2.0% in bsa_top, since the drops add | bsa_port 0.27% VDD, 0.26% VSS (fed at its pins, worst at a register file); bsa_top 1.73% VDD, 1.76% VSS (fed at the bumps of doc/integration.rst) | signoff-port-8, signoff-top-8 |
| mutants caught, all and control | 26 of 30, 14 of 20 | bsa_port 30 and 20, bsa_top 29 and 20 | signoff-port-8, signoff-top-8 |
| coverage | 90% of lines and branches | bsa_port 100%, bsa_top 100% of lines, 264 of 266 branches | signoff, both levels |
| scan | every chain shifts | bsa_port 8 chains, bsa_top 10 chains (81,063 flops), 0 wrong, 0 unknown | scan-shift-bsa_port, scan-shift-bsa_top |
| control outputs after reset | never X | 138 known and idle from four edges after the resets rise | four-state-bsa_top |
| sign-off | SIGNOFF PASS at both levels | bsa_port SIGNOFF PASS, 28 passed (runs/signoff/bsa_port.txt); bsa_top SIGNOFF PASS, 29 passed (runs/signoff/bsa_top.txt); both again with the release bars | signoff-port-8, signoff-top-8, release-port-2, release-top-2 |

## Closed in this pass

- **The top is signed off.** The 2,428 M4.W.3 markers of release 1.0's top were the partition's own supply vias
  onto the register files' bars, whose M4 pad was the bar itself. The routed partition's ECO now redraws them legal
  alone, as a metal-only change (make compare-def-bsa_port against release 1.0). The top's drc finds no M4.W.3
  marker on its default windows or on seeds 1 and 2, and make probe-macro-regions finds no marker of any rule on
  the register-file footprints of the partition's GDS (runs/runs.rst, rf-vias-1 and rf-vias-2).
- The 'tool:' row is gone from signoff/pending, which is now empty and removed, and `make check-markers-bsa_top`,
  which stood in for it, is retired with it.
- Both release runs ran from a clone beside the lock, where the lock check runs (2 of 2 at each level).
- The static drop row gives the specification's 2.5% per rail as the requirement, and the 0.5% and 2.0% as the
  project's split of it. The clock arrival table in runs/runs.rst leads with the released layouts. The clean run's
  and the release runs' times are recorded with their core counts (Release 1.1 above).

## Open

- The placed total is 1.7 times the 214,000-cell estimate; we build with P = 32. The causes are in the plan (Size).
  The sign-off counts 314,461 cells over both levels (all_levels_cells), since it counts the partition's cells in
  its own way.
- The top's trunk is the tree builder's, not a hand-built trunk on M6 and M7 with a non-default rule, which was not
  built. It reaches the partitions' clock pins at about 220 to 250 ps at SS (each copy's mean register arrival less
  the partition's own 211 ps), no earlier than before the clock pins moved; the top's registers' mean arrival fell by
  55 ps, about 35 ps of it from the partition's shorter tree. The plan puts the 480 um to the farthest pin at 200 to
  260 ps with repeaters. The top's remaining 1,998 port hold cells follow from that depth.
- Mutant 21 (bit 18 of the peak's value) survives at the top; no input reaches it (plan, Peak search).
- The routed netlist leaves the lane frac outputs X after reset where the RTL has them known. In bsa_launch the
  word's frac is picked from entry_frac by fifo_entry, and neither is reset: the RTL's if takes an X select as
  false and gives 0, the gates pass the X. frac is read only with valid, and no control output depends on it.
- Every figure through the register file is an estimate, since it has typical views only.
- The flat timing's hold at the top (+4.4 ps) is 3.8 ps under the sign-off's for the top alone (+8.2 ps).

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the tools that tools/README.rst
lists, with the versions and the step that each runs. The flow runs on OpenROAD-flow-scripts with the project's own
hook scripts in flow/.

    make check        # the test command: what CI runs on every landing
    make signoff      # both levels from RTL to GDS, the sign-off command at each level, and the own checks
    make handoff      # the views of both routed levels for the chip, in build/handoff

`make check` runs the model's unit tests, the pin-order and DEF comparison scripts' tests, both benches with coverage
and mutants, synthesis and the partition through global placement with its floorplan and scan check, equivalence of
the placed netlist with the RTL, and the early sign-off of both levels. `make signoff` took 44 minutes 32 s in release
1.1's clean run (-j 8 and 8 router threads); its own checks (`make own-checks`) are the floorplan, pin, layer and SLVT
check on both routed layouts, the scan shift through every chain of both levels, the four-state reset run, flat timing
and clock arrivals across both levels in both modes at SS and FF. Each fails on any miss, missing input or unread log
line; the check that placed the top's DRC markers on the register files' supply bars (make check-markers-bsa_top) was
retired in release 1.1, with the 'tool:' row that it stood in for. `make signoff` also writes the hand-off views,
which the integration notes (Views) list. Other targets: `make cases` regenerates tests/cases from the model, `make
place-bsa_top` places the top, `make hold-buffers` counts each routed level's hold cells by path class, `make
pictures` draws the committed pictures, `make compare-def-LEVEL REF_DEF=...` shows whether a routed layout differs
from an earlier one in its metal only, and `make probe-macro-regions` runs the kit's deck on the partition's wiring
over its register files alone.

| folder | contents |
|---|---|
| doc/ | the plan (the specification), the interface, the review table |
| rtl/ | the RTL, one module per file |
| tb/ | the partition and top benches, the macro's model |
| model/ | the reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | SDC by level and mode |
| flow/ | kit set-up, floorplan, power grid, pins, scan and placement scripts and settings |
| signoff/ | sign-off configurations and the locked limits |
| tools/ | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| runs/ | the runs table and records, with pictures |
