# Burst-mode sample aligner

The burst-mode sample aligner terminates eight coherent PON upstream ports of an OLT line card. Each port takes one
384-bit word of 16 dual-polarization samples per 1.0 GHz cycle, finds each burst's preamble with a phase-independent
delay-and-correlate metric, measures its integer and fractional offset, and deals the aligned payload in 128-sample
blocks to four equalizer lanes. The top adds a register port, the MAC's grant windows, burst statistics and a 512-bit
two-stage feedthrough. It is built on ASAP7 as eight hardened port partitions (bsa_port, twelve fakeregfile_64x64
macros each) in a top (bsa_top).

<img src="runs/images/bsa_top_routed.png" width="320" alt="bsa_top routed, eight partitions in two columns of four">

**The design is not signed off.** The partition bsa_port is routed and gives SIGNOFF PASS. The top is routed to a
GDS merged with the partition's; its first whole sign-off run passed 26 checks and failed crossings (since listed),
two DRC rules, levels and record, which stand in signoff/pending.

## Targets and results

Figures come from commit 5bf5cb3 (the runs are named in [runs/runs.rst](runs/runs.rst)); bench figures are from
`signoff run --only lock,design,bench` at both levels.

| target | required | measured | from |
|---|---|---|---|
| clk_smp, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | bsa_port routed and extracted: setup +32.8 ps (SS), hold +9.5 ps (FF); bsa_top routed and extracted: setup +32.0 ps (SS), hold +23.3 ps (FF) | signoff-port-3, route-top-7 |
| throughput with every lane ready | 16 samples a cycle | 16.0 | top bench, top_workload |
| last preamble sample to offsets | at most 24 cycles | 16 | top bench, every run |
| first payload sample to its lane | at most 34 cycles | 24 | top bench, every run |
| feedthrough | exactly 2 cycles | 2 | top bench, every run |
| buffer capacity | 2,048 samples | 2,048 | top_capacity_o0, top_capacity_o15 |
| placed cells | about 214,000 | 408,129 (8 x 46,313 + 37,625, routed) | signoff-port-3, route-top-7 |
| partition utilization | 52% at start | 52% floorplan, 61.2% routed | signoff-port-3 |
| channels between partitions | at most 12 um | 10.64 um | place-top-5 |
| top outline | 1:1.2 | 376.7 x 452.0 um | place-top-5 |
| SLVT share | at most 35% | 8.6% bsa_port (routed), 2.2% bsa_top (placed) | signoff-port-3, place-top-5 |
| static drop, per rail | 0.5% bsa_port, 2.0% bsa_top | 0.26% (sign-off); top 0.93% (estimate at placement, activity 0.2) | signoff-port-3, place-top-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | bsa_port 30 and 20, bsa_top 27 and 17 | signoff, both levels |
| coverage | 90% of lines and branches | bsa_port 100%, bsa_top 100% of lines, 264 of 266 branches | signoff, both levels |
| sign-off | SIGNOFF PASS at both levels | bsa_port SIGNOFF PASS (runs/signoff/bsa_port.txt, signoff-port-4); bsa_top SIGNOFF FAIL, 26 passed, 4 failed (runs/signoff/bsa_top.txt) | signoff-port-3, signoff-top-1 |

## Open

- The placed total is 1.9 times the 214,000-cell estimate at every preamble period; we build with P = 32, the
  nearest. The causes are in the plan (Size).
- Six top-level mutants survive within the bars: one is a metric bit that no preamble can set, one changes only
  the register port's access time, one a bit of the occupancy that HIGH_WATER shows only at 0 or 128, and three
  need a cut or refused burst on ports that the top cases do not stall (the partition bench covers those).
- The top's DRC (M4.W.3 and M6.W.2 markers), the levels link to the partition's run and the record stand in
  signoff/pending.
- Flat timing across the hierarchy, the top's scan shift simulation and the
  four-state script are not run. RTL freeze is not declared. About 9,000 of the top's 37,625 cells are hold
  buffers.
- The scan shift simulation (`make scan-shift-bsa_port`) passes on the routed partition: eight chains of 1,191 or
  1,192 flops, every bit back after exactly its chain's length and polarity, no X.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the tools that tools/README.rst
lists, with the versions and the step that each runs. The flow runs on OpenROAD-flow-scripts with the project's own
hook scripts in flow/.

    make check        # the test command: what CI runs on every landing

`make check` runs the model's unit tests, both benches with coverage and mutants, synthesis and
the partition through global placement with its floorplan and scan check, equivalence of the placed netlist with
the RTL, and the early sign-off of both levels. Other targets: `make cases` regenerates tests/cases from the model,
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
