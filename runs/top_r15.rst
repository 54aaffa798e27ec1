Top run top_r15: the core tree built again on the repaired partition
====================================================================

Run ``top_r15`` builds the top's clock tree again from the placement of
run ``top_clean_r3`` (the top with the RTL repairs), on the views of
partition run ``chan_clean_r3``, and routes and closes it. Its figures
are the targets table's in the README.

Cause, read on the routed top of run top_clean_r3
-------------------------------------------------

A probe of ``top_clean_r3``'s ``6_final.odb`` with its SPEF (SS, F):

============================================ ==============================================
what                                         figure
============================================ ==============================================
top's registers by leaf                      690 to 730 ps for most; 120 registers at 760 to
                                             783 ps under ``clkbuf_5_19_0_core_clk``, 100 um
                                             from the centre of its six loads (76.8 ps routed)
core mux's enable flops at FF                419.4 ps, behind single buffers
balancing stage (BUFx12f, 100 um)            41 ps on the tree step's estimate at M5, 48 ps
                                             extracted, 66 ps on the global routes' estimate
clock wire, routed                           0.176 fF/um
============================================ ==============================================

The tree step's placement estimate of that routed database, against the
extraction, for four clock wire resistances (capacitance 0.176 fF/um):

============== ============== =================== ===========
resistance     top's regs     partitions' regs    core root
============== ============== =================== ===========
extracted      711.2 ps       690.0 ps            460.3 ps
0.0193 ohm/um  659.4 ps       667.2 ps            434.3 ps
0.027 ohm/um   735.6 ps       734.8 ps            495.8 ps
0.033 ohm/um   792.7 ps       785.4 ps            542.0 ps
============== ============== =================== ===========

At 0.023 ohm/um the estimate reads the top's registers 15 ps before the
extraction and the partitions' 9 ps after it, so the tree step now
estimates clock wires at 0.023 ohm/um and 0.176 fF/um, against targets
of 672 ps (top) and 685 ps (partitions). The balance after global
routing uses the same placement estimate, since the global routes' own
estimate reads a stage 18 ps slow.

Mends (commits)
---------------

========= ====================================================================
commit    what changed
========= ====================================================================
c1de0a6   clock wires estimated at the extraction's figures; branch buffers
          over 60 um from their loads' centre moved halfway towards it; the
          enable chains built of model stages; slew margin on the global routes
ad64e10   balance after global routing: a target for each branch, single
          buffers counted at their own delay, timing updated before a step
          is read (a Tcl stop of run ``top_grt_r15a`` on an empty latency)
06c150c   ECO clock pass: enable flops to 25 ps under the top's registers
b8f79cf   ECO: a pass at SS places delay cells ahead of the routed pass
f0c6b29   ECO shift pass: the partitions' scan clock to the top's at FF
f0a4bc4   that balance stops where hold into the partitions' pins falls under
          the pass's margin
ff15abd   ECO host pass: host inputs held longer at FF for flat timing
9eb7a1c   host pass at 15 ps, with swaps along the whole input path
7c65fd9   ECO scan pass: core scan inputs held 20 ps longer at FF in shift
========= ====================================================================

Runs
----

* ``top_grt_r15a``: stopped in the balance after global routing (empty
  latency read before timing was updated); mended by ``ad64e10``.
* ``top_r15``: tree step at ``c1de0a6`` (its post-tree script as of
  ``ad64e10``), global routing at ``ad64e10``, detailed routing on eight
  threads (34.6 min, 0 violations), ECO pass by pass from ``06c150c`` to
  ``f0a4bc4`` (clock to shift), host pass at ``9eb7a1c``, scan and last
  setup pass at ``7c65fd9``, then the finish. The scripts that each pass
  read are unchanged at ``7c65fd9`` but for options that it does not set.
* ``top_grt_r15b``: as ``top_r15`` but with the scan clock balanced at
  FF at the tree step; judged on the global routes only, not routed.

Tree figures of ``top_r15`` (SS, F):

================================= ===================== ==========================
stage                             top's registers       partitions' registers
================================= ===================== ==========================
tree step (placement estimate)    677.0 ps              685.5 ps
global routes, before balance     686.1 ps              693.7 ps
global routes, after balance      672.5 ps              680.3 ps
routed, before the ECO            668.8 ps              643.5 ps
after the ECO's clock pass        692.6 ps              691.5 ps
after the second clock pass       693.2 ps              691.0 ps
================================= ===================== ==========================

The balance after global routing took one single buffer out of the
shared chain. The clock pass brought the enable flops from 575.7 and
593.8 ps to 669.3 and 672.3 ps (F and S).

Scan clock in shift on the global routes, placement estimate (run A is
``top_r15``):

======== ======== ========== ===================================
run      corner   top        partitions
======== ======== ========== ===================================
A        FF       552.2 ps   526.4, 573.4, 518.8, 526.4 ps
B        FF       552.3 ps   552.2, 547.7, 544.8, 551.0 ps
A        SS       799.7 ps   797.9, 838.7, 787.6, 786.4 ps
B        SS       799.8 ps   839.4, 844.8, 802.5, 849.5 ps
======== ======== ========== ===================================

ECO passes of top_r15
---------------------

From ``scripts/eco.tcl``'s logs; each pass reads its own constraints
(see the flow's Makefile), so figures of different passes differ in
what they time.

========= ======== ====================================== =====================================
pass      corner   before                                 after
========= ======== ====================================== =====================================
clock     SS       setup -17.1 ps, hold -29.7 ps          core 692.6 / 691.5 ps, lanes 405 ps
fast      FF       hold -18.4 ps                          hold -16.1 ps, 85 swaps
swap      SS       setup -21.0 ps                         setup 0.3 ps, 159 swaps
slowhold  SS       hold -52.1 ps                          delay cells placed, not routed
route     FF       hold -37.5 ps                          hold -7.9 ps, every net routed again
reclock   SS       setup 27.0 ps, hold 20.2 ps            no swap
refast    FF       hold -7.9 ps                           hold 3.0 ps, 11 swaps
final     SS       setup 27.0 ps, hold 20.2 ps            no swap
shift     FF       hold 3.6 ps                            partitions' scan clock 518.2, 544.1,
                                                          500.0, 487.6 ps against the top's
                                                          550.0 ps, 13 swaps; hold 3.1 ps
host      FF       hold -11.5 ps (inputs 15 ps longer)    hold 3.0 ps, 1,165 swaps
scan      FF       hold -4.2 ps (inputs 20 ps longer)     hold -4.2 ps, 4 swaps
trim      SS       setup 27.0 ps, hold 20.2 ps            no swap
========= ======== ====================================== =====================================

The scan pass left ``scan_in[27]``'s path into ``u_chan3/scan_in[6]`` at
-4.2 ps against its 20 ps: its two cells at the top
(``HB4xp67_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``) are of the slowest
threshold already.

Flat timing at FF in shift over the passes
------------------------------------------

``scripts/flat_timing.sh`` on each finished database:

=============================== ==================== =====================================
database                        hold at FF in shift  worst endpoints
=============================== ==================== =====================================
``top_clean_r3``                -58.1 ps             host write data inputs
shift pass without its stop     top alone -32.8 ps   DFI slices into ``u_chan0/lane_rddata``
after the shift pass            -29.7 ps             host inputs (713 endpoints)
host pass at 5 ps               -29.0 ps             host inputs; F -1.0, S -1.5 ps
host pass at 15 ps, path swaps  -21.8 ps             ``scan_in[27]``; host inputs -15.2 ps;
                                                     F and S met (2.1 ps)
scan pass                       -21.8 ps             ``scan_in[27]``; next ``scan_in[26]``
                                                     -16.5 ps, ``scan_in[29]`` -15.5 ps
=============================== ==================== =====================================

Results
-------

Sign-off at commit ``7c65fd9``, on the partition ``chan_clean_r3`` and
this top, and the own checks on the same databases (``make own-checks``,
``scripts/own_checks.sh``):

======================== ============================================================
run                      result
======================== ============================================================
``bod_chan --release``   ``SIGNOFF PASS``, 28 checks (``runs/chan_clean_r3_release_r2.txt``)
``bod_top --record``     ``SIGNOFF PASS``, 29 checks; figures written to
                         ``runs/signoff.csv``
``bod_top --release``    ``SIGNOFF PASS``, 30 checks (``runs/top_r15_release.txt``)
own checks               16 passed, 1 failed (flat timing)
======================== ============================================================

================================= ==============================================================
figure                            value
================================= ==============================================================
setup at SS                       27.1 ps (``scan_in[28]`` in F), 44.0 ps at the outputs
hold                              3.6 ps at FF, 20.2 ps at SS
clock port skew at SS             40.5 ps in F and S (limit 50 and 62.5 ps), 0 of 1,510 over
clock slew at TT                  49.6 ps (limit 60 ps)
slew at SS                        302.5 ps (limit 320 ps)
IR drop                           1.66% on VDD, 1.81% on VSS
wire length                       399,670 um
top's core registers (own)        693.2 ps mean, 62.2 ps of skew at SS (F)
core over both levels (flat)      696.1 ps mean, 62.2 ps of skew at SS; 473.9 ps, 70.6 ps at FF
lane trees over both levels       397.7 to 398.6 ps, 61.6 ps of skew at SS
flat hold at FF, F and S          2.1 ps
flat hold at FF, shift            -21.8 ps at ``scan_in[27]`` (713 endpoints under 0)
port check                        output hold at FF 11.1 ps, setup at SS 59.0 ps
SLVT share                        16.0% of 32,241 cells
================================= ==============================================================

Weaknesses
----------

* Shift hold at FF across the hierarchy misses release 1.1's -20.0 ps by
  1.8 ps at one input, ``scan_in[27]``. Flat timing counts shift's port
  budgets from ``scan_clk``'s mean, which the partitions' lane registers
  dominate and which at FF lies before the core registers behind the core
  scan inputs and host inputs. More delay on that path needs a delay cell,
  placed and routed, which threshold swaps cannot give.
* Hold swaps in the host and scan passes are checked against setup at FF
  only; the last pass at SS checks setup and would take back a swap that
  breaks it (it took none back on this run).
* The tree step's wire figures were fitted to one routed top; the global
  routes' own estimate is not used for the clock.
