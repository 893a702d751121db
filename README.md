# Burst-mode sample aligner

The burst-mode sample aligner terminates eight coherent PON upstream ports of an OLT line card. Each port takes one
384-bit word of 16 dual-polarization samples per 1.0 GHz cycle, finds each burst's preamble with a phase-independent
delay-and-correlate metric, measures its integer and fractional offset, and deals the aligned payload in 128-sample
blocks to four equalizer lanes. The top adds a register port, the MAC's grant windows, burst statistics and a 512-bit
two-stage feedthrough. It is built on ASAP7 as eight hardened port partitions (bsa_port, twelve fakeregfile_64x64
macros each) in a top (bsa_top).

<img src="runs/images/bsa_top_routed.png" width="320" alt="bsa_top routed, eight partitions in two columns of four">

**The design is not signed off.** The partition bsa_port gives SIGNOFF PASS. The top bsa_top gives SIGNOFF OPEN:
28 checks pass, and its one open item is a 'tool:' row in signoff/pending. At the top the sign-off's DRC judges the
partitions' register-file supply bars as bare metal, because it does not draw a black box inside a hardened
partition as its LEF pins as it does in the partition's own run. `make check-markers-bsa_top` stands in for that
item and finds every one of the 2,344 markers on a supply bar. RTL freeze is declared at commit 8dcbacc (runs/runs.rst,
RTL freeze).

## Targets and results

The layout figures come from commit 43132cc (the runs are named in [runs/runs.rst](runs/runs.rst)); bench figures
are from `signoff run` at both levels.

| target | required | measured | from |
|---|---|---|---|
| clk_smp, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | bsa_port: setup +32.8 ps (SS), hold +9.5 ps (FF); bsa_top: setup +35.2 ps (SS), hold +16.3 ps (FF); flat across both levels: setup +27.8 ps, hold +9.5 ps | signoff-port-4, signoff-top-4, flat-timing |
| throughput with every lane ready | 16 samples a cycle | 16.0 | top bench, top_workload |
| last preamble sample to offsets | at most 24 cycles | 16 | top bench, every run |
| first payload sample to its lane | at most 34 cycles | 24 | top bench, every run |
| feedthrough | exactly 2 cycles | 2 | top bench, every run |
| buffer capacity | 2,048 samples | 2,048 | top_capacity_o0, top_capacity_o15 |
| placed cells | about 214,000 | 410,640 (8 x 46,313 + 40,136, routed) | signoff-port-4, signoff-top-4 |
| partition utilization | 52% at start | 52% floorplan, 61.2% routed | signoff-port-4 |
| channels between partitions | at most 12 um | 10.64 um | check-routed-bsa_top |
| top outline | 1:1.2 | 376.7 x 452.0 um | check-routed-bsa_top |
| SLVT share | at most 35% | 8.6% bsa_port, 2.2% bsa_top (routed) | check-routed-bsa_port, check-routed-bsa_top |
| static drop, per rail | 0.5% bsa_port, 2.0% bsa_top | 0.26% bsa_port (fed at its pins), 1.77% bsa_top (fed at the bumps of doc/integration.rst) | signoff-port-4, signoff-top-4 |
| mutants caught, all and control | 26 of 30, 14 of 20 | bsa_port 30 and 20, bsa_top 27 and 17 | signoff, both levels |
| coverage | 90% of lines and branches | bsa_port 100%, bsa_top 100% of lines, 264 of 266 branches | signoff, both levels |
| scan | every chain shifts | bsa_port 8 chains, bsa_top 10 chains (81,063 flops), 0 wrong, 0 unknown | scan-shift-bsa_port, scan-shift-bsa_top |
| control outputs after reset | never X | 138 known and idle from four edges after the resets rise | four-state-bsa_top |
| sign-off | SIGNOFF PASS at both levels | bsa_port SIGNOFF PASS (runs/signoff/bsa_port.txt); bsa_top SIGNOFF OPEN, 28 passed, drc open on the 'tool:' row (runs/signoff/bsa_top.txt) | signoff-port-4, signoff-top-4 |

## Open

- bsa_top is not signed off: the drc item M4.W.3 stands as a 'tool:' row (above), with check-markers-bsa_top in
  its place.
- The placed total is 1.9 times the 214,000-cell estimate at every preamble period; we build with P = 32, the
  nearest. The causes are in the plan (Size). The sign-off counts 314,461 cells over both levels
  (all_levels_cells), since it counts the partition's cells in its own way.
- Six top-level mutants survive within the bars: one is a metric bit that no preamble can set, one changes only
  the register port's access time, one a bit of the occupancy that HIGH_WATER shows only at 0 or 128, and three
  need a cut or refused burst on ports that the top cases do not stall (the partition bench covers those).
- The routed netlist leaves the lane frac outputs X after reset where the RTL has them known. In bsa_launch the
  word's frac is picked from entry_frac by fifo_entry, and neither is reset: the RTL's if takes an X select as
  false and gives 0, the gates pass the X. frac is read only with valid, and no control output depends on it.
- `make signoff` ran from a clean clone of fc46645 in 62 minutes on 8 cores: both DEFs came out identical to the
  recorded ones, the record check passed at both levels, and every own check passed, but the two routed floorplan
  checks did not run there (a pattern rule that did not match, since fixed and run on that clone's layouts: 0
  misses). It has not been run again in one go since the fix.
- About 11,100 of the top's 40,136 cells are hold buffers (8,434 of them delay cells), the next place to cut cells.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the tools that tools/README.rst
lists, with the versions and the step that each runs. The flow runs on OpenROAD-flow-scripts with the project's own
hook scripts in flow/.

    make check        # the test command: what CI runs on every landing
    make signoff      # both levels from RTL to GDS, the sign-off command at each level, and the own checks
    make handoff      # the views of both routed levels for the chip, in build/handoff

`make check` runs the model's unit tests, the pin-order script's tests, both benches with coverage and mutants,
synthesis and the partition through global placement with its floorplan and scan check, equivalence of the placed
netlist with the RTL, and the early sign-off of both levels. `make signoff` takes about an hour and a half on 8
cores; its own checks (`make own-checks`) are the floorplan, pin, layer and SLVT check on both routed layouts, the
scan shift through every chain of both levels, the four-state reset run, flat timing and clock arrivals across both
levels in both modes at SS and FF, and the placement of the top's DRC markers on the register files' supply bars.
Each fails on any miss, missing input or unread log line. `make signoff` also writes the hand-off views, which the
integration notes (Views) list. Other targets: `make cases` regenerates tests/cases from the model,
`make place-bsa_top` places the top, `make pictures` draws the committed pictures.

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
