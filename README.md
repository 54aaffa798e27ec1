# Aubisque-BOD

Aubisque-BOD is the rank-parallel operand distributor and reduction path of a
DDR5 compute-DIMM buffer, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The top,
`bod_top`, takes 320 bits of host write data per core cycle on each of two
subchannels and splits it between four copies of the hardened channel
partition `bod_chan`, one per rank. Each partition broadcasts INT8 operand
bursts to its ten x4 devices, issues them in order within the bank-group write
spacing and decodes the devices' SEC-DED partial sums. The top adds the four
partitions' partial sums and accumulates them into eight two-port SRAMs, which
the host reads back.

This is release 1.1. One `make signoff` from a clean checkout (a fresh
clone at commit `745b228`, `runs/make_signoff_clean_r2.rst`) built both
levels from the sources to GDS in 5 h 43 min, judged each with
`signoff run --release`, ran the project's own checks on the same
databases and built the hand-off. Both levels pass the sign-off command
under the release bars: `SIGNOFF PASS` for the partition (28 checks) and
for the top (30 checks). The design as a whole is not signed off: on
the same databases two of the project's own checks still miss, each
after three recorded attempts, and stand in `signoff/pending`: the port
check (three outputs short of the PHYs' SS edge in F, worst -37.5 ps)
and flat timing (hold in shift at FF, -20.0 ps at the host write data
inputs). Every other own check passes. The release's top
(`top_clean_r2`) equals run 13h (`runs/top_r13g_eco.rst`) database for
database; its partition (`chan_clean_r2`) is run 13's but for 21 flops
that the committed ECO swaps for hold, with the same views and sign-off
figures. `doc/release.rst` gives the release's contents, verdicts,
hand-off manifest and open items, and keeps release 1.0 (top run 13d,
partition run 13, built stage by stage).

![bod_top routed, run top_route_r13h, cells coloured by unit](runs/top_route_r13h_units.png)

The picture is the finished top of run `top_route_r13h`, whose database
the release's top equals, with its standard cells coloured by unit: the
four partitions along the south edge, the DFI slices under them, and the
eight SRAMs in four face-to-face pairs in the strip above, with the host
interfaces, the accumulator, the return alignment and the reducer around
them. `runs/chan_r13_units.png` is the partition of run 13 in the same
colours (the release's partition has the same cells in the same places,
21 of them at another threshold), and `runs/congestion_r11.png` holds
both levels' congestion maps on the global routes of run 11. The
pictures are made by `scripts/unit_picture.tcl` and
`scripts/picture_row.py` (`make chan-units`, `make top-units
IMAGE_STAGE=6_final`).

## Targets and results

Every figure below comes from the one `make signoff` of release 1.1 at
commit `745b228` (`runs/make_signoff_clean_r2.rst`): the partition's run
`chan_clean_r2` and the top's `top_clean_r2`, with the sign-off figures
of their `signoff run --release` (`runs/make_signoff_clean_r2_chan.txt`,
`runs/make_signoff_clean_r2_top.txt`) and the own checks that ran on
the same two final databases, on SPEF that OpenROAD extracted from each
(`scripts/own_checks.sh`). SRAM paths rest on a typical-only view and are
estimates. The bench figures come from the sign-off bench check on the
frozen sources.

| target | specification | measured | run |
|---|---|---|---|
| INT32 accumulations per core cycle | at least 3.98 | 3.994 at RL = 12 | bench `+test=workload` |
| cells per partition | about 26,000; sign-off's size check holds the synthesized netlist to 1.5 times the planned 52,000 | 40,979 at synthesis, 44,745 routed | `chan_clean_r2` (`scripts/check_floorplan.py --final`) |
| cells at the top | about 17,000; sign-off's size check holds the synthesized netlist to 1.5 times the planned 34,000 | 19,434 at synthesis, 31,890 routed, 7,410 of them delay cells (5,409 SLVT, 33 LVT, 1,968 RVT) from the hold repair on the global routes and the ECO | `top_clean_r2` |
| partition utilization | 62% after routing | 57.87%, 9,427.7 um2 of cells on the die sized for 62% | `chan_clean_r2` |
| outline | about 2.5 to 1, at most 16,650 um2 and 112,500 um2 | top 546.048 x 206.01 um, 2.65 to 1, 112,491 um2 | `top_clean_r2`, sign-off goals |
| channels between partitions | at most 10 um | 6.048 um | `top_clean_r2` |
| routing layers | partitions to M6, top to M7 | M2 to M6, M2 to M7 | flow settings |
| setup at SS, F / S / shift | 0 | partition 0.8 ps, top 2.8 ps, worst over all modes | `chan_clean_r2`, `top_clean_r2`, sign-off |
| hold at SS / FF | 0 | partition 2.0 ps, top 4.0 ps, worst over all modes and corners | `chan_clean_r2`, `top_clean_r2`, sign-off |
| clock slew | 60 ps at TT at every register clock pin | partition 50.9 ps, top 50.9 ps | sign-off clocks |
| core tree, insertion and skew | mean within 25 ps under 700 ps, 100 ps over top and partitions | top's registers 688.8 ps mean, 68.4 ps of skew at SS; flat over both levels 693.7 ps mean at SS with 68.4 ps of skew in F (691.8 ps and 72.2 ps in S) | `top_clean_r2` (`scripts/clock_tree_check.sh`, `scripts/flat_timing.sh`) |
| lane trees, insertion and skew | mean within 25 ps under 420 ps, 80 ps over partition and DFI slice | DFI slices 411.6 to 415.3 ps, 9.7 to 11.6 ps of skew; flat with their partitions 397.0 to 398.0 ps with 48.3 ps of skew | `top_clean_r2` with `chan_clean_r2` |
| timing across the hierarchy | met | every mode and corner met (setup 2.8 ps in F at SS, hold 0.9 ps at FF in F and S) but shift at FF: hold -20.0 ps at the host write data inputs (447 endpoints) (missed) | `scripts/flat_timing.sh` |
| host and DFI ports against the PHYs' 700 / 420 ps at SS, and the derived 502.1 / 300.7 ps at FF | met | met at FF in F and S (output hold 9.5 ps at worst) and at SS in S; in F at SS output setup -37.5 ps at `host_b_status[8]` and -17.5 ps at the DFI outputs, three outputs short (missed) | `scripts/clock_port_check.sh` |
| static IR drop, partition / top | 3% per rail, shared out as 1.0% / 2.0% | partition 0.37% on VDD, 0.39% on VSS; top 1.43% on VDD, 1.54% on VSS | sign-off ir |
| SLVT share | at most 25% of cells | partition 14.5%, top 22.9% | `scripts/check_floorplan.py --final` |
| scan chains | at most 2,500 flops, one domain each | 35 chains, longest 2,447; every chain shifts through the final netlists of both levels | `scripts/scan_shift_sim.sh`, `scripts/scan_shift_top.sh` |
| mux output pulses in a F to S to F change | none under 450 ps | shortest 500 ps, no data lost, on the sources; shortest 483 ps at SS and 495 ps at FF on the final netlists with SDF (the five muxes alone, no data check) | `scripts/switch_sim.sh`, `scripts/switch_gate_sim.sh` |
| no control output unknown after reset | none | none | `scripts/xcheck_sim.sh` |
| RTL coverage, top / partition | 90% of lines and branches | 99.8% and 99.2% / 100% and 99.3% | sign-off coverage |
| DRC and LVS | clean | both levels clean: DRC on sampled windows (36 of 169 in the partition, 231 of 1,155 at the top) apart from the 13 and 17 rules that stock blocks break too, LVS by the pin trace (the kit has no LVS deck) | sign-off |

## What is closed and what is open

Closed:

- `make signoff` from a clean checkout (`runs/make_signoff_clean_r2.rst`):
  both levels built from the sources in one run of 5 h 43 min on this
  machine, the partition's detailed routing (2 h 16 min) on its critical
  path; each step's time is in `runs/make_signoff_clean_r2_stages.rst`.
- The partition `bod_chan` passes sign-off under the release bars in that
  run (`SIGNOFF PASS`, 28 checks, `runs/make_signoff_clean_r2_chan.txt`).
- The top `bod_top` passes sign-off under the release bars in that run
  (`SIGNOFF PASS`, 30 checks, `runs/make_signoff_clean_r2_top.txt`).
- The hand-off, built by that run from the two sign-off runs
  (`doc/release.rst`, section Hand-off).
- Own checks on the same two databases (`scripts/own_checks.sh`, 13 of 15
  pass): the clock trees of both levels in F, S and shift (the top's core
  registers 688.8 ps mean with 68.4 ps of skew, DFI slices 411.6 to 415.3
  ps), the final layout, the scan shift of all 35 chains through both final
  netlists, the four-state reset, the switching simulation on the sources
  and on the final netlists with SDF, and the proof of the core mux's select
  rules.
- Release 1.0 (partition run 13, top run 13d, both `SIGNOFF PASS` under
  the release bars, `runs/chan_route_r13_release.txt`,
  `runs/top_route_r13d_release.txt`) stays recorded in `doc/release.rst`.
- The top's mutation check passes. Its one survivor (`rtl/top/bod_top.sv`,
  line 182, `u_freq.host_idle` stuck at 1) has no effect at the ports, as
  a port-level check of reads across the clock switch and a stress run
  showed (`runs/mutants.rst`).

Open, each with its row in `signoff/pending`:

- Port check (three attempts, runs 13e, 13f and 13g/13h; the release's
  top repeats run 13h). Output hold at FF is met at every host and DFI
  output against the PHYs' derived FF insertion (502.1 and 300.7 ps), and
  S meets at SS; in F at SS three outputs miss the PHYs' SS edge:
  `host_b_status[8]` -37.5 ps, `host_a_rd_tag[6]` -0.1 ps and
  `dfi2_wrdata[33]` -16.5 ps. The top's core tree gives 378 to 434 ps at
  FF for 689 to 746 ps at SS, a ratio of 0.52 to 0.63, where the model
  tree of buffers and wire gives 0.72, so every output needs hold delay
  at FF, which costs 1.6 to 2 times as much at SS. `host_b_status[8]` is
  driven from `u_host_a` across the die, since synthesis merged the two
  interfaces' identical status flops for bits 8 and 9 into `u_host_a`'s
  (in `1_2_yosys.v` `host_b_status[8]` and `[9]` are buffers of
  `host_a_status[8]` and `[9]`). On release 1.0's run 13d: output hold
  at FF -74.2 ps (host) and about -40 ps (DFI). Next: a core tree whose
  FF/SS ratio is the model's, at the tree step, and the status flops of
  each interface kept apart in synthesis.
- Flat timing across both levels (three attempts, runs 13c/13d, 13e/13f
  and 13g/13h; the release's databases repeat run 13h's figures). On run
  13h every register-to-register path meets in every
  mode and corner, and so do the host inputs in F at SS; in shift at FF
  the host write data inputs miss hold by 20.0 ps (447 endpoints), since
  their budget counts from a partition lane register about 88 ps before
  the top's input registers at FF: the scan trunk to the partitions'
  lane trees is RVT (FF/SS about 0.55) and the top's core tree about
  0.65. The 30 to 40 ps of hold delay at FF that would take costs about
  twice that at SS in F (run 13g). Next: the scan trunk built with the
  core tree's FF/SS ratio.
- `make signoff` exits with status 2 while these two own checks fail;
  both sign-off verdicts and the hand-off are made before it exits.
- SRAM timing and power rest on the register file's typical-only view
  and are estimates.

A fresh clone passed CI (`.ci/run`, empty `HOME`, 14 checks, 28 min 38 s) at
commit `a2bc917` with four cores, as it had at `c212479`, `58f642c`, `2c5a980`, `4f62d2b`, `a40bf58`, `3576de6`,
`a5ec4cf` (with one core), `5354b25`, `7096c2a` and `daebc0c`.

The closure work went class by class, at the causes, in runs 11 to 13d
(`runs/chan_r11.rst`, `runs/chan_r12.rst`, `runs/chan_r13.rst`,
`runs/top_r11.rst`, `runs/top_r12.rst`, `runs/top_r13.rst`,
`runs/top_r13_eco.rst`).

| class of miss | what runs 11 to 13d change | state |
|---|---|---|
| core clock across the hierarchy | the partitions' core pins on a matched trunk with a buffer beside each pin, the SRAM clocks on leaf-level drivers, one shared balance chain after the mux and a short one for the earlier branch, balanced on the global routes; on the routed top the balancing chains take slower thresholds until both branches reach 688 ps, since extraction put the routed trees about 10% faster than the global routes | met: top's registers 689.1 ps, skew 69.5 ps; flat over both levels 694.5 ps mean with 69.5 ps of skew (run 13d) |
| clock slew | the top's leaves at 20 registers within 40 um; leaves over 75 ps at SS split and their inputs repeated at the tree step and on the global routes; clock sinks far from their leaf moved to a nearer one on the routed top | met: partition 50.9 ps, top 51.3 ps at TT (sign-off clocks passes at both levels) |
| scan enable slew | `scan_en` by region at both levels, each region halved until it holds at most 64 pins; a scan hop's driver over the slew limit takes a faster threshold | met at both levels (sign-off electrical) |
| hold on scan hops, partition utilization | chains ordered by clock leaf after the tree; the partition's die sized for 62% at the outline goal | partition run 13: 443 hold buffers at the tree step (6,567 in run 10), 57.87% routed (68.07% in run 10) |
| hold repair at the top | the tree step repairs setup alone, and hold is repaired on the global routes one corner a session, where each DFI slice's generated clock takes its own corner's latency | 2,841 hold buffers on the global routes (5,452 at run 12's tree step) and 297 in the ECO; the routed top's 27,618 cells against 19,434 synthesized |
| partition slack | repair on the global routes with the constraints read there; the lane inputs take 170 ps of the cycle and 75 ps of held delay from the top; the ECO swaps thresholds alone | signed off: setup 0.8 ps, hold 2.0 ps (run 13) |
| top slack | clock balance and hold by threshold swaps on the routed top (launching and capturing registers too), then 297 hold buffers at FF with every net routed again, the swap passes again, and a hold pass on the shift constraints | signed off: setup 0.16 ps, hold 0.10 ps (run 13d); setup 2.8 ps, hold 4.0 ps under the release bars (release 1.1, the databases of run 13h) |
| flat timing in every mode | each partition's own exceptions carried per mode, registers behind clock gates held open timed; the partitions' scan clock balanced in shift to the top's registers; from run 13e 6 ps more hold margin at the partitions' pins in the ECO; from run 13g SLVT delay cells on the host input paths | open: F setup -5.7 ps, FF hold -3.2 ps, shift FF hold -28.7 ps (run 13d); every register path and F at SS met, shift FF hold -20.0 ps at the host write data inputs (run 13h) |
| port check at FF | the PHYs' clocks at FF take the FF insertion of a library tree that gives 700 and 420 ps at SS (502.1 and 300.7 ps, `doc/interface.rst`); from run 13e every output held to the PHYs' FF edge and, from 13f, due at their SS edge in the ECO; from 13g the port paths' delay cells SLVT and none at a port's load | open: FF output hold -74.2 ps (host), about -40 ps (DFI) (run 13d); FF hold met, F SS output setup -37.5 ps at one host output and -17.5 ps at the DFI outputs, three outputs short in all (run 13h) |
| run time | the top is placed, clocked and globally routed on the partition's global-route views while the partition routes; ECO by threshold swaps, and one routed pass that routes every net from its guides; the partition's sign-off beside the top's ECO and the own checks beside the top's sign-off | met: `make signoff` from a clean checkout in 5 h 43 min (partition to its views 3 h 23 min with detailed routing 2 h 16 min on ten threads; top's detailed routing 1 h 21 min on five beside it; top's ECO 1 h 13 min with the routed pass 58 min on ten; top's sign-off 48 min; own checks 1 h 0 min), `runs/make_signoff_clean_r2.rst` |

## RTL freeze

The RTL is frozen at commit `4557f84`. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen sources
synthesize to 40,979 cells and 7,315 um2 for `bod_chan`, and 19,434 cells
and 2,954 um2 for `bod_top` besides its four partitions and eight register
files (standard cells only, before scan, tree and repair). Coverage at
freeze: `bod_chan` 100% of lines and 99.3% of branches, `bod_top` 99.8% and
99.2%, from the sign-off coverage check.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
record: only its `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Yosys-ABC, KLayout, `jq`, and for
`make model` Debian's `rumur`.

## Use

The test command, which CI runs, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | sign-off of lock, design, bench, coverage and mutants at both levels, the partition through placement, early sign-off of both levels, the floorplan and scan check, and the floorplan and final layout checks on damaged copies, which must fail |
| `make chan`, `make top` | the partition to GDS, then the top on the routed partition's views, with `build/*/out` for sign-off |
| `make chan-place`, `make top-place` | the partition, then the top on the partition's views, through placement |
| `make chan-timing TIMING_STAGE=5_1_grt MODE=func_s` | timing of a saved stage of a level in one mode |
| `make chan-image IMAGE_STAGE=6_final` | layout picture of a saved stage |
| `make chan-eco`, `make top-eco` | timing ECO on the routed database, one corner a pass, ahead of the finish stage |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --release` on each (the partition's beside the top's ECO) and the own checks beside the top's sign-off, then the hand-off; `build/signoff_status` holds a PASS file for each that passed |
| `make handoff` | from each level's database as sign-off judged it, `build/handoff/` with both GDS, the partition's LEF and its SS, TT and FF Liberty as the top was signed off on, the netlists with and without power pins, sign-off's SPEF of each corner, each mode's SDC, and `manifest.tsv` (file, level, view, corner or mode, run, verdict, commit, origin, source, checksum); it fails on any missing input or one that differs from what sign-off read |
| `make own-checks` | the own checks below, on the routed databases in `build/` |
| `make model` | the Murphi models of the message protocol and the accumulator pipeline |

`build/` is where every result goes. On a working machine it is a link to a
folder under `/var/cache`.

## Own checks

These checks measure what `signoff run` does not. Each has been seen to
fail on a bad input, as the last column says. They stand beside the
sign-off and are not part of it. `scripts/own_checks.sh` runs them in
three lanes side by side, and the proof alone after them.

| check | script | what it measures | fails on |
|---|---|---|---|
| clock trees | `scripts/clock_tree_check.sh` | insertion (in F and S, where the PHYs' clocks run) and skew from each clock's input pin to every register, each level, corner and mode; clock slew at every tree pin | `tests/cases/clock_bad` |
| port insertion | `scripts/clock_port_check.sh` | host and DFI ports against external clocks with 700 ps or 420 ps of latency at SS, and at FF the FF insertion of a library tree that gives those figures at SS (`scripts/phy_tree_latency.tcl`) | `--trial`, and a clock RC file without a clock line |
| flat timing | `scripts/flat_timing.sh` | both levels' final netlists and SPEF in one session, with each partition's own exceptions per mode and the registers behind clock gates held open timed, every mode at SS and FF; the flat clock trees in F and S | a missing SPEF, netlist or partition SDC |
| layout | `scripts/check_floorplan.py --final` | partition utilization, channels, outline, SLVT share, pin sides, macro orientation, chains | `tests/cases/final_bad` in CI |
| floorplan and scan | `scripts/check_floorplan.py` | the same on the placed partition and the top's floorplan, with chain lengths and domains | `tests/cases/floorplan_bad` in CI |
| scan shift | `scripts/scan_shift_sim.sh`, `scripts/scan_shift_top.sh` | a pattern through every chain of the final netlists, length and inversion | `--bad` (a cut chain) |
| four-state reset | `scripts/xcheck_sim.sh` | no control output or clock root unknown after reset, in Icarus | `--bad` |
| switching | `scripts/switch_sim.sh` | F to S to F under traffic: no mux output pulse under 450 ps, no data lost | `--bad` |
| switching at gate level | `scripts/switch_gate_sim.sh` (`make switch-gate`) | the five clock muxes cut from the final netlists with their input cones, SDF from both levels at SS and FF, 16 changes F to S and back in Icarus: no mux output pulse under 450 ps. No traffic, so no data check: Icarus cannot compile the bench, Verilator ignores delays, and the whole netlist (241,275 cells) took over 6 GB in Icarus | `--bad` (the S enable of one mux forced on, and an SDF with its OR 100 ps late) |
| mux select | `scripts/mux_select_proof.sh` | the three rules under which the two exceptions inside one clock are harmless, proved in SymbiYosys | `--bad` |

## Documents

`doc/plan.rst` is the specification, `doc/release.rst` the record of releases 1.1 and 1.0, `doc/integration.rst` the notes for the chip team, `doc/interface.rst` what is seen at the
ports, `doc/microarchitecture.rst` the units, `doc/design_review.rst` the
review of the plan, and `doc/models.rst` the Murphi models. `runs/` holds the
runs table (`runs/runs.csv`) and a record of each run that decided something.
`signoff/pending` lists every sign-off item that does not pass, with its
figure and reason.
