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

![bod_top routed, run top_r16, cells coloured by unit](runs/top_r16_units.png)

The picture is the routed top of run `top_r16` (`make top-units
IMAGE_STAGE=6_final`), with its standard cells coloured by unit.

## Targets and results

Every figure comes from the partition of run `chan_clean_r4` and the top
of run `top_r16`, both with the RTL repairs and built by `make signoff`'s
steps at commit `42f53b4` from a fresh checkout, read from each level's
sign-off under the release bars and from the own checks on the same
databases with SPEF that OpenROAD extracted (`runs/top_r16.rst`). These
databases are release 1.2. SRAM paths rest
on a typical-only view and are estimates. The bench figures come from the
sign-off bench check on the sources.

| target | specification | measured | run |
|---|---|---|---|
| INT32 accumulations per core cycle | at least 3.98 | 3.994 at RL = 12 | bench `+test=workload` |
| cells per partition | about 26,000; sign-off's size check holds the synthesized netlist to 1.5 times the planned 52,000 | 40,963 at synthesis, 44,538 routed | `chan_clean_r4` |
| cells at the top | about 17,000; sign-off's size check holds the synthesized netlist to 1.5 times the planned 34,000 | 19,362 at synthesis, 32,247 routed | `top_r16` |
| partition utilization | 62% after routing | 57.65%, 9,391.4 um2 of cells on the die sized for 62% | `chan_clean_r4` (`scripts/check_floorplan.py --final`) |
| outline | about 2.5 to 1, at most 16,650 um2 and 112,500 um2 | top 546.048 x 206.01 um, 2.65 to 1, 112,491 um2 | `top_r16`, sign-off goals |
| channels between partitions | at most 10 um | 6.048 um | `top_r16` |
| routing layers | partitions to M6, top to M7 | M2 to M6, M2 to M7 | flow settings |
| setup at SS, F / S / shift | 0 | partition 2.0 ps, top 17.5 ps (`scan_in[28]` in F), worst over all modes | sign-off |
| hold at SS / FF | 0 | partition 2.1 ps, top 3.2 ps, worst over all modes and corners | sign-off |
| clock slew | 60 ps at TT at every register clock pin | partition 35.1 ps, top 49.5 ps | sign-off clocks |
| core tree, insertion and skew | mean within 25 ps under 700 ps, 100 ps over top and partitions | flat over both levels 696.7 ps mean with 59.7 ps of skew at SS and 474.2 ps with 66.6 ps at FF in F (S: 696.9 ps); in shift 59.7 and 66.6 ps of skew, and 780.6 ps at SS from the `scan_clk` port, which the check reports against no target; top's registers 692.1 ps mean, 59.7 ps of skew at SS; sign-off's port skew 39.4 ps against 50 ps | `scripts/flat_timing.sh`, `scripts/clock_tree_check.sh`, sign-off clocks |
| lane trees, insertion and skew | mean within 25 ps under 420 ps, 80 ps over partition and DFI slice | DFI slices 412.5 to 415.5 ps mean, 9.2 to 11.7 ps of skew; flat with their partitions 397.8 to 398.4 ps with 61.6 ps of skew at SS | `scripts/flat_timing.sh`, `scripts/clock_tree_check.sh` |
| timing across the hierarchy | met | setup met in every mode (12.1 ps); hold at FF met in F and S (2.1 ps); in shift -15.8 ps at 711 host input endpoints (every scan input and every path from a register met), within release 1.1's listed -20.0 ps but not met | `scripts/flat_timing.sh` |
| host and DFI ports against the PHYs' 700 / 420 ps at SS, and the derived 502.1 / 300.7 ps at FF | met | met: output hold at FF 10.9 ps at worst (DFI 2), setup at SS 59.0 ps (DFI 2) | `scripts/clock_port_check.sh` |
| static IR drop, partition / top | 3% per rail, shared out as 1.0% / 2.0% | partition 0.34% on VDD, 0.33% on VSS; top 1.66% on VDD, 1.81% on VSS | sign-off ir |
| slew and capacitance | library limits | both levels met; top 302.4 ps at SS against 320 ps | sign-off electrical |
| SLVT share | at most 25% of cells | partition 14.7%, top 16.3% | `scripts/check_floorplan.py --final` |
| scan chains | at most 2,500 flops, one domain each | 35 chains; every chain shifts through the final netlists of both levels | `scripts/scan_shift_sim.sh`, `scripts/scan_shift_top.sh` |
| mux output pulses in a F to S to F change | none under 450 ps | shortest 500 ps, no data lost, on the sources; shortest 484 ps at SS and 495 ps at FF on the final netlists with SDF (the five muxes alone, no data check) | `scripts/switch_sim.sh`, `scripts/switch_gate_sim.sh` |
| no control output unknown after reset | none | none | `scripts/xcheck_sim.sh` |
| RTL coverage, top / partition | 90% of lines and branches | 99.8% and 99.2% / 100% and 99.3% | sign-off coverage |
| DRC and LVS | clean | both levels clean: DRC on sampled windows (36 of 169 in the partition, 231 of 1,155 at the top) apart from the rules that stock blocks break too, LVS by the pin trace (the kit has no LVS deck) | sign-off |

## Sign-off

State at commit `42f53b4`, release 1.2:

| level | run | sign-off under `--release` | excerpt |
|---|---|---|---|
| `bod_chan` | `chan_clean_r4` | `SIGNOFF PASS`, 28 checks | `runs/chan_clean_r4_release.txt` |
| `bod_top` | `top_r16` | `SIGNOFF PASS`, 30 checks | `runs/top_r16_release.txt` |
| own checks | both | 16 of 17 pass; flat timing misses shift hold at FF (-15.8 ps) | `runs/top_r16.rst` |
| hand-off | both | `make handoff`: 24 files, each matching sign-off's checksums | Aubisque-BOD releases, release 1.2 |

The databases are those of `make signoff`'s steps, run one after
another at `42f53b4` in a fresh checkout with an empty `build/`
(3 h 38 min from the first step to the hand-off). Releases 1.1 and 1.0
stay recorded in the Aubisque-BOD releases.

`scripts/eco.tcl` keeps the options `ECO_CORE_BALANCE`,
`ECO_CLOCK_SLEW`, `ECO_CORE_LIMIT`, `ECO_LANE_LIMIT` and
`ECO_REROUTE_PINS`, which the flow no longer sets; the Makefile of commit
`fd6868e` sets them.

Closed:

- Both levels with the RTL repairs under the release bars, on the same
  databases as the own checks, and their hand-off (release 1.2).
- The core tree over both levels: 700 ps of insertion in F and S and
  100 ps of skew in F, S and shift, at SS and FF; sign-off's port skew and
  slew.
- Hold at FF across the hierarchy in F and S, and at every scan input in
  shift.
- The RTL repairs, with a test each that fails on the sources before them
  (bench, coverage and mutants pass at both levels).
- CI in a fresh clone at commit `6a3d42a`: 14 checks in 18 min 3 s with
  `MAKEFLAGS=-j4` and an empty `HOME`, beside a sign-off run of the top.

Open:

- Flat timing (in `signoff/pending` with its figure and cause): hold at
  FF in shift -15.8 ps at 711 host input endpoints, within release 1.1's
  listed -20.0 ps but not met.
- SRAM timing and power, which are estimates on a typical-only view.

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
14 checks, 18 min 3 s) at commit `6a3d42a` with `MAKEFLAGS=-j4`.

## Documents

The documents are reStructuredText in `doc/`: the Aubisque-BOD specification
(`plan.rst`), interface (`interface.rst`), micro-architecture
(`microarchitecture.rst`), integration notes (`integration.rst`) and
releases (`release.rst`), with the design review (`design_review.rst`) and
the protocol models (`models.rst`). `runs/` holds the runs table
(`runs/runs.csv`) and a record of each run that decided something.
`signoff/pending` lists every sign-off item that does not pass, with its
figure and reason.
