Top run top_r16: delay cells for the core scan inputs' budget in shift
======================================================================

Run ``top_r16`` is the top that ``make signoff``'s steps build at commit
``42f53b4`` from a fresh checkout, on partition run ``chan_clean_r4``
built beside it. Its figures are the targets table's in the README and
release 1.2's.

Cause, read on run top_r15
--------------------------

Flat timing (``scripts/flat_timing.sh``) read hold at FF in shift at
-21.8 ps at ``scan_in[27]``, into ``u_chan3``'s core registers. In shift
the port budgets count from ``scan_clk``'s mean, which the partitions'
lane registers dominate and which at FF comes before the core registers
behind the core scan inputs. The ECO's scan pass, which reads the shift
constraints, may only swap thresholds, and the path's two cells at the
top were RVT already. The passes that place delay cells (the placing pass
at SS and the routed pass at FF) read the flow's constraints, which gave
the core scan inputs no budget beyond the flow's 0 ps.

Mend (commit ``42f53b4``)
-------------------------

The ECO's hold passes at FF that read ``constraints/bod_top_eco_fast.sdc``
(the routed pass, the second fast pass and, through
``bod_top_eco_host.sdc``, the host pass) hold the core chains' eleven
scan inputs 25 ps longer against the core clock's mean, as the host pass
holds the host inputs. The routed pass therefore places delay cells on
those paths, and the scan pass (20 ps under the shift constraints) finds
them met. The same commit makes the Makefile and ``bod_top_eco_scan.sdc``
say 20 ps for the scan pass, as its value does.

What was run
------------

A new checkout at ``42f53b4`` with an empty ``build/``, the three steps
of ``make signoff`` one after another with its thread counts, then
``make handoff``:

===================== ========================================================= ============
time (UTC, 30 Dec)    step                                                      took
===================== ========================================================= ============
00:58 to 03:00        partition to its views (``chan-out``, routing on ten      2 h 2 min
                      threads) beside the top to its detailed routing (five
                      threads, 49 min of detailed routing, 0 violations)
03:00 to 04:04        top's ECO (03:03 to 03:44, routed pass 27 min on ten      1 h 4 min
                      threads) and finish, beside the partition's sign-off
04:04 to 04:36        top's sign-off beside the own checks                      32 min
04:36                 ``make handoff``: 24 files, exit 0
===================== ========================================================= ============

The partition's ECO made the same swaps as ``chan_clean_r3`` (76 and 1
hold swaps at FF, 433 and 12 swaps at SS) and its sign-off gave the same
figures, so ``chan_clean_r4`` is ``chan_clean_r3`` built again.

ECO passes
----------

From ``scripts/eco.tcl``'s logs; each pass reads its own constraints, so
figures of different passes differ in what they time.

========= ======== ===================================== ==========================================
pass      corner   before                                after
========= ======== ===================================== ==========================================
clock     SS       setup -17.1 ps, hold -29.7 ps         62 swaps
fast      FF       hold -18.4 ps                         hold -16.1 ps, 83 swaps
swap      SS       setup -21.0 ps                        setup 0.3 ps, 159 swaps
slowhold  SS       hold -52.1 ps                         delay cells placed, not routed
route     FF       hold -37.5 ps                         hold -7.8 ps; 2,204 and 435 delay cells in
                                                         two rounds; 6,649 nets routed again
                                                         (9,990 ... 0 violations, 24 min)
reclock   SS       setup -91.9 ps, hold 20.7 ps          18 swaps; setup -91.9 ps at
                                                         ``u_host_b.host_rd_data[283]/SI``
                                                         (``scan_in[28]``, three RVT delay cells)
refast    FF       hold -7.8 ps                          hold 2.8 ps, 8 swaps
final     SS       setup -91.9 ps                        setup 17.4 ps, 6 swaps
shift     FF       hold 3.2 ps                           partitions' scan clock 516.2, 543.4,
                                                         498.9, 489.3 ps against the top's
                                                         548.8 ps, 9 swaps
host      FF       hold -12.2 ps                         hold 3.0 ps, 998 swaps
scan      FF       hold 3.2 ps                           no swap
trim      SS       setup 17.4 ps, hold 20.7 ps           no swap
========= ======== ===================================== ==========================================

Before the mend (run ``top_r15``) the reclock pass read 27.0 ps of setup
and the scan pass -4.2 ps of hold. The delay cells on the core scan
inputs cost setup in F at SS, where these inputs are timed at 1 GHz, and
the final pass took 6 of them to faster thresholds.

Results
-------

======================== ============================================================
run                      result
======================== ============================================================
``bod_chan --release``   ``SIGNOFF PASS``, 28 checks (``runs/chan_clean_r4_release.txt``)
``bod_top --release``    ``SIGNOFF PASS``, 30 checks (``runs/top_r16_release.txt``)
own checks               16 passed, 1 failed (flat timing, shift at FF)
``make handoff``         24 files, each checked against sign-off's checksums
``bod_top --record``     ``SIGNOFF PASS``, 29 checks, in its own folder after the
                         hand-off; figures written to ``runs/signoff.csv``
                         (``runs/top_r16_record.txt``)
======================== ============================================================

================================= ==============================================================
figure                            value
================================= ==============================================================
setup at SS                       17.5 ps (``scan_in[28]`` in F), outputs 39.5 ps
hold                              3.2 ps at FF, 20.7 ps at SS
clock port skew at SS             39.4 ps in F (limit 50 ps), 0 of 1,510 over
clock slew at TT                  49.5 ps (limit 60 ps)
slew at SS                        302.4 ps (limit 320 ps)
IR drop                           1.66% on VDD, 1.81% on VSS
wire length, power                399,655 um, 166.06 mW
top's core registers (own)        692.1 ps mean, 59.7 ps of skew at SS (F)
core over both levels (flat)      696.7 ps mean, 59.7 ps of skew at SS; 474.2 ps, 66.6 ps at FF
                                  (F); S 696.9 and 473.9 ps
lane trees over both levels       397.8 to 398.4 ps, 61.6 ps of skew at SS
flat, F and S                     setup 12.1 ps at SS (F), hold 2.1 ps at FF
flat hold at FF, shift            -15.8 ps at the host inputs (711 endpoints under 0);
                                  from registers 2.1 ps
scan inputs, flat, shift FF       met: core chains 12.5 ps at worst (``scan_in[30]``),
                                  ``scan_in[27]`` 16.6 ps, ``scan_in[26]`` 21.6 ps; every
                                  scan input 10.6 ps or more (``scan_in[21]``)
port check                        output hold at FF 10.9 ps, setup at SS 59.0 ps (DFI 2)
SLVT share                        16.3% of 32,247 cells; partition 14.7% of 44,538
================================= ==============================================================

The core scan inputs' figures come from a probe session with the flat
check's inputs, which reported each scan input's worst hold path in
shift at FF; the flat check itself reports the five worst paths, all at
host inputs.

Weaknesses
----------

* Flat timing still fails: hold at FF in shift -15.8 ps at 711 host input
  endpoints. It is within release 1.1's listed -20.0 ps, not met.
  Holding the host inputs 40 ps longer at FF broke setup at SS in F by
  up to 43.8 ps (run ``top_route_r13g``).
* The core scan inputs' delay cells leave the top's worst setup at SS at
  17.5 ps (``scan_in[28]``), against 27.1 ps on ``top_r15``.
* The 25 ps was set from ``top_r15``'s figures, not derived; the scan
  inputs came out 12.5 ps or more over their hold in flat timing, more
  than they need.
* Hold swaps in the host and scan passes are checked against setup at FF
  only; the last pass at SS took none back on this run.
