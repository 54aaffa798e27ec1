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

![bod_top routed, run top_clean_r3, cells coloured by unit](runs/top_clean_r3_units.png)

The picture is the routed top of run `top_clean_r3` (`make top-units
IMAGE_STAGE=6_final`), with its standard cells coloured by unit.

## Targets and results

Every figure comes from the third `make signoff` from a clean clone
(`runs/make_signoff_clean_r3.rst`), runs `chan_clean_r3` and
`top_clean_r3`, which carry the RTL repairs, read from each level's
sign-off and from the own checks on the same databases with SPEF that
OpenROAD extracted. The top is not signed off (see Sign-off). Release
1.1's figures are in the Aubisque-BOD releases. SRAM paths rest on a
typical-only view and are estimates. The bench figures come from the
sign-off bench check on the sources.

| target | specification | measured | run |
|---|---|---|---|
| INT32 accumulations per core cycle | at least 3.98 | 3.994 at RL = 12 | bench `+test=workload` |
| cells per partition | about 26,000; sign-off's size check holds the synthesized netlist to 1.5 times the planned 52,000 | 40,963 at synthesis, 44,538 routed | `chan_clean_r3` |
| cells at the top | about 17,000; sign-off's size check holds the synthesized netlist to 1.5 times the planned 34,000 | 19,362 at synthesis, 32,062 routed | `top_clean_r3` |
| partition utilization | 62% after routing | 57.65%, 9,391.4 um2 of cells on the die sized for 62% | `chan_clean_r3` (`scripts/check_floorplan.py --final`) |
| outline | about 2.5 to 1, at most 16,650 um2 and 112,500 um2 | top 546.048 x 206.01 um, 2.65 to 1, 112,491 um2 | `top_clean_r3`, sign-off goals |
| channels between partitions | at most 10 um | 6.048 um | `top_clean_r3` |
| routing layers | partitions to M6, top to M7 | M2 to M6, M2 to M7 | flow settings |
| setup at SS, F / S / shift | 0 | partition 2.0 ps, top 3.1 ps, worst over all modes | sign-off |
| hold at SS / FF | 0 | partition 2.1 ps, top 2.3 ps, worst over all modes and corners | sign-off |
| clock slew | 60 ps at TT at every register clock pin | partition 35.1 ps, top 49.3 ps | sign-off clocks |
| core tree, insertion and skew | mean within 25 ps under 700 ps, 100 ps over top and partitions | top's registers 711.2 ps mean, 102.9 ps of skew at SS; flat over both levels 699.7 ps with 109.1 ps of skew at SS and 179.0 ps at FF (missed); sign-off's port skew 71.6 ps against 50 ps (missed) | `scripts/clock_tree_check.sh`, `scripts/flat_timing.sh`, sign-off clocks |
| lane trees, insertion and skew | mean within 25 ps under 420 ps, 80 ps over partition and DFI slice | DFI slices 412.8 ps mean for slice 0, 10.6 ps of skew; flat with their partitions 397.6 to 398.3 ps with 61.6 ps of skew | `scripts/clock_tree_check.sh`, `scripts/flat_timing.sh` |
| timing across the hierarchy | met | setup met in every mode; hold at FF -7.3 ps in F (75 endpoints) and -58.1 ps in shift at the host write data inputs (missed) | `scripts/flat_timing.sh` |
| host and DFI ports against the PHYs' 700 / 420 ps at SS, and the derived 502.1 / 300.7 ps at FF | met | met: output hold at FF 8.5 ps at worst (DFI 3), setup at SS 34.2 ps | `scripts/clock_port_check.sh` |
| static IR drop, partition / top | 3% per rail, shared out as 1.0% / 2.0% | partition 0.34% on VDD, 0.33% on VSS; top 1.67% on VDD, 1.82% on VSS | sign-off ir |
| slew and capacitance | library limits | partition met; top 331.5 ps at SS on 15 loads of one net against 320 ps (missed) | sign-off electrical |
| SLVT share | at most 25% of cells | partition 14.7%, top 18.4% | `scripts/check_floorplan.py --final` |
| scan chains | at most 2,500 flops, one domain each | 35 chains; every chain shifts through the final netlists of both levels | `scripts/scan_shift_sim.sh`, `scripts/scan_shift_top.sh` |
| mux output pulses in a F to S to F change | none under 450 ps | shortest 500 ps, no data lost, on the sources; shortest 484 ps at SS and 495 ps at FF on the final netlists with SDF (the five muxes alone, no data check) | `scripts/switch_sim.sh`, `scripts/switch_gate_sim.sh` |
| no control output unknown after reset | none | none | `scripts/xcheck_sim.sh` |
| RTL coverage, top / partition | 90% of lines and branches | 99.8% and 99.2% / 100% and 99.3% | sign-off coverage |
| DRC and LVS | clean | both levels clean: DRC on sampled windows (36 of 169 in the partition, 231 of 1,155 at the top) apart from the rules that stock blocks break too, LVS by the pin trace (the kit has no LVS deck) | sign-off |

## Sign-off

The design is not signed off. Release 1.1 (`make signoff` from a clean
checkout at commit `745b228`, runs `chan_clean_r2` and `top_clean_r2`)
gave `SIGNOFF PASS` at both levels under the release bars, with two own
checks missed. Its
databases predate three RTL repairs now in the sources: a frequency change
no longer hangs when a lane reset drops one rank's RESYNC, a core reset no
longer cuts an issued COMPUTE's write data short, and no command sampled
after `core_rst_n` falls is carried out (`runs/bench_reset_tests.rst`).

A third `make signoff` from a clean clone built both levels with the
repairs, and the table above is of it (`runs/make_signoff_clean_r3.rst`). It stopped four times on
faults of the flow, which were mended on the way, so its databases were
not made in one pass from one commit:

- the partition, run `chan_clean_r3` (flow of commit `56e86db`), gives
  `SIGNOFF PASS` under the release bars, 28 checks
  (`runs/chan_clean_r3_release.txt`);
- the top, run `top_clean_r3` (flow of commit `197d660`), fails sign-off
  on clock port skew (71.6 ps against 50 ps in F), on slew at one net
  (331.5 ps against 320 ps) and on the record check (wire length 2.7% over
  release 1.1's), and passes the other 27 checks
  (`runs/top_clean_r3_release.txt`);
- of the own checks on both, the port check now passes (output hold at FF
  8.5 ps at worst, against -19.4 ps on run 14b's global routes and a miss
  of -37.5 ps in release 1.1), and the top's clock tree check and flat
  timing fail, since the top's core tree routed at 711 ps with 103 to
  181 ps of skew.

Closed:

- Release 1.1 at both levels, with the hand-off, and release 1.0, which
  stay recorded in the Aubisque-BOD releases.
- The RTL repairs, with a test each that fails on the sources before them
  (bench, coverage and mutants pass at both levels).
- The partition with the repairs under the release bars.
- CI in a fresh clone at commit `8994698`: 14 checks in 16 min 32 s on
  four cores with an empty `HOME`.

Open (each in `signoff/pending` with its figure and cause):

- The top with the repairs: sign-off's port skew, slew and record, the
  top's clock tree check and flat timing. The cause is the core tree built from the
  PHYs' model-stage delay, which reads 870 ps on the global routes, where
  its balancing could take out only two single buffers.
- No release 1.2 yet, so no hand-off of the repaired design.
- SRAM timing and power, which are estimates on a typical-only view.
- The integration notes' figures are still those of releases 1.0 and 1.1.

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
| `make own-checks` | the project's own checks, on the routed databases in `build/` |
| `make model` | the Murphi models of the message protocol and the accumulator pipeline |

`build/` is where every result goes. On a working machine it is a link to a
folder under `/var/cache`. A fresh clone passed CI (`.ci/run`, empty `HOME`,
14 checks, 16 min 32 s) at commit `8994698` with four cores.

## Documents

The documents are reStructuredText in `doc/`: the Aubisque-BOD specification
(`plan.rst`), interface (`interface.rst`), micro-architecture
(`microarchitecture.rst`), integration notes (`integration.rst`) and
releases (`release.rst`), with the design review (`design_review.rst`) and
the protocol models (`models.rst`). `runs/` holds the runs table
(`runs/runs.csv`) and a record of each run that decided something.
`signoff/pending` lists every sign-off item that does not pass, with its
figure and reason.
