Top run 13b: clock balance and hold on the routed top
======================================================

Run 13b was routed and finished with a threshold-swap ECO that repaired
setup and part of hold (``runs/top_r13.rst``). Sign-off left hold at FF
(-12.1 ps on 84 endpoints), clock slew at TT (3 pins at 67.0 ps) and one
net's slew (356.1 ps) open, and the own checks found the trees about 10%
faster than the global routes had read them. These records start again
from the routed database of run 13b (``5_3_fillcell.odb``) with the
partition views of the signed-off run 13.

Run top_eco_r13c: balance by threshold
--------------------------------------

The routed trees sat under their targets: the top's core registers at
619.2 ps and the partitions' at 648.0 ps against a window of 675 to 700
ps, and the DFI slices at about 360 ps against 395 to 420 ps. The
partitions' share of the core insertion comes from their views and does
not shrink with the top's wires, so the partitions' registers came 29 ps
after the top's, and the host interfaces' writes into the partitions' pins
missed hold at FF. A first pass at SS now swaps the balancing chains and
the upper levels of the top's tree to slower thresholds until both core
branches reach 688 ps and the lane trees 410 ps (``ECO_REPAIR=clock``),
and a driver whose net is over the slew limit takes a faster threshold
(``slew``). Nothing is placed or routed. From the pass's log::

    Core swap balance: top registers 619.2 ps, partition registers 648.0 ps
    Core swap balance: shared chain, top registers 661.6 ps, partition registers 690.4 ps, 11 swaps
    Core swap balance: top registers 688.7 ps, 6 swaps
    Lane swap balance: u_chan0/lane_clk_f, partition 402.8 ps, 8 swaps
    Lane swap balance: slice 0 at 411.7 ps, 4 swaps
    ECO slew u_ret_align.count[12]$_SDFF_PP0_/SI: 311.4 ps, driver u_reduce.t1_sum_high[49]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL

The lane chains ran out of slower thresholds at 402.4 to 403.0 ps, inside
the window. Two trials settled the core targets, each followed by the
hold pass at FF. Aligning the four trunk pins to the latest one made
partition 0 5.6 ps later and its write pins missed hold by 5.0 ps; with
the top at 690 ps and the partitions at 680 ps the host input registers
came later still. Both branches at 688 ps left the fewest misses.

The hold pass at FF then found misses that no driver swap mends, because
the driver was already RVT. It now also tries the launching register,
whose clock-to-output grows by about 6 ps at FF from LVT to RVT, and the
capturing register, whose hold time falls by about 4 ps.

============================== ================= =================
flow constraints               before            after
============================== ================= =================
clock pass, SS                 setup -89.4 ps    setup -100.8 ps
hold pass, FF (302 swaps)      hold -8.2 ps      hold -3.9 ps
setup pass, SS (64 swaps)      setup -100.7 ps   setup 0.2 ps,
                                                 hold 0.8 ps
============================== ================= =================

The pass took nine minutes on six threads, and finishing seven more.
Sign-off's timing, electrical and clocks checks on the finished top
(``--only``, not a sign-off)::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row bod_top:electrical: remove the row
    OPEN  slack        57 of 63 items passed
            fail hold/func_f/FF: -0.004139 ns, scan_in[30] to u_host_b.host_rd_data[39]$_DFF_P_/SI; 4 of 14760 endpoints miss
            fail hold/func_s/TT: -0.000777 ns, host_a_cmd_valid[0] to u_host_a.cmd_valid_in[0]$_SDFF_PP0_/D; 1 of 14760 endpoints miss
            fail hold/func_s/FF: -0.004602 ns, scan_in[30] to u_host_b.host_rd_data[39]$_DFF_P_/SI; 4 of 14760 endpoints miss
            fail hold/shift/SS: -0.00616 ns, host_a_cmd_valid[0] to u_host_a.cmd_valid_in[0]$_SDFF_PP0_/D; 2 of 14760 endpoints miss
            fail hold/shift/TT: -0.005239 ns, host_a_cmd_valid[0] to u_host_a.cmd_valid_in[0]$_SDFF_PP0_/D; 2 of 14760 endpoints miss
            fail hold/shift/FF: -0.007819 ns, scan_in[30] to u_host_b.host_rd_data[39]$_DFF_P_/SI; 73 of 14760 endpoints miss
    OPEN  clocks       48 of 51 items passed
            fail slew/func_f/TT: 67.009 ps (at most 60), u_host_a.host_rd_tag[6]$_DFF_P_/CLK; 3 of 6336 pins over

The net over the slew limit is mended and the writes into the partitions
hold. What is left at FF are input ports into the host interfaces'
registers: their paths run through an RVT hold buffer and an RVT buffer,
and the capturing register is RVT, so no swap is left. In shift the port
budgets count from ``scan_clk``'s mean, and 73 such paths miss by up to
7.8 ps. The three clock pins at 67.0 ps are wire-bound (the same slew at
SS and TT) and need their sinks moved, which a swap cannot do.

The clock tree check now passes on the finished top in F, S and shift:
core registers 688.6 ps mean at SS with 69.4 ps of skew (419.7 ps at FF),
DFI slices 411.3 to 414.2 ps with 9.9 to 11.3 ps. In shift it holds skew
alone, because there the PHYs' clocks stand still and the insertion that
their DFI timing assumes does not apply.

Run top_eco_r13d: hold buffers and new routes
---------------------------------------------

Three ways to put buffers or moved sinks on the routed top kept the old
wires and routed only the touched nets. Each time the detailed router
found violations all over the die, not only at the edits, and converged
slowly: 112 hold buffers on 424 nets stood at 503 violations after four
iterations (run 13b), and an edit of eight nets (four far clock sinks and a
slew buffer) at 555 and 524 after two, when it was stopped. With
``ECO_REROUTE_ALL=1`` the pass keeps every net's guides and routes every
net again, as the flow's own detailed routing does.

The pass starts from the swapped database of run top_eco_r13c and works at
FF with a hold margin of 6 ps, which covers the later reference of the
port budgets in shift (the flow's constraints read those paths up to 4 ps
better than the shift constraints do). It moved seven clock sinks that had
over 50 ps of slew at FF to a leaf less than half as far away, and put in
297 hold buffers, nearly all on the host interfaces' input paths::

    Clock sink u_host_a.host_rd_tag[6]$_DFF_P_/CLK: 66.1 ps of slew, 80.0 um from clkbuf_leaf_18_core_clk, moved to clkbuf_leaf_14_core_clk at 9.9 um
    Clock sinks moved to a nearer leaf: 7
    [INFO RSZ-0046] Found 297 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 297 hold buffers.
    [INFO DRT-0199]   Number of violations = 7988.
    [INFO DRT-0199]   Number of violations = 703.
    [INFO DRT-0199]   Number of violations = 285.
    [INFO DRT-0199]   Number of violations = 0.
    ECO after fast: setup 171.7 ps, hold -2.9 ps

Detailed routing took 65 minutes on ten threads, for part of it beside a
second copy of the same pass that had been left running by mistake. The
three swap passes then ran again on the new routes. The clock pass found
the core branches at 689.1 and 692.3 ps and left them, and brought the
partitions' lane registers in shift from 582 ps to 732 to 762 ps, next to
the top's registers on ``scan_clk`` at 762.5 ps (94 swaps on the scan
trunk and drops, which only ``scan_clk`` uses). Port budgets in shift
count from ``scan_clk``'s mean, and in flat timing that mean had sat 70 ps
before the top's registers. A last hold pass at FF on the shift
constraints took the remaining three misses of -0.5 ps.

=============================== =============== ================
pass                            before          after
=============================== =============== ================
routed hold pass, FF            hold -4.1 ps    hold -2.9 ps
hold swaps, FF (9)              hold -2.1 ps    hold 3.5 ps
setup swaps, SS (9)             setup -13.9 ps  setup 0.1 ps
hold swaps, FF, shift (19)      hold -0.5 ps    hold 0.1 ps
=============================== =============== ================

Sign-off's timing checks on the finished top (``--only``, not a sign-off)
then found every item met, setup 0.164 ps and hold 0.097 ps, and a probe
of the register clock pins at TT on the final SPEF read 51.3 ps at worst
(the same probe read sign-off's 67.0 ps on run top_eco_r13c).

Sign-off of run 13d
-------------------

The finished top of run 13d is ``top_route_r13d``. A whole recorded
``signoff run signoff/bod_top.toml --record`` (70 minutes on eight cores)
and a run under the release bars (``--release``) both passed
(``runs/top_route_r13d_signoff.txt``, ``runs/top_route_r13d_release.txt``)::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       51 of 51 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS bod_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bod_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks on the same databases (``scripts/own_checks.sh``) passed 13
of 15. The clock trees pass at both levels in every mode: the top's core
registers sit at 689.1 ps mean with 69.5 ps of skew at SS and the DFI
slices at 411.3 to 414.2 ps. Two checks miss:

=========================== ===================================================
check                       result on runs 13d and 13
=========================== ===================================================
port check                  met at SS in F and S; at FF output hold -74.2 ps
                            (host) and -39.5 to -41.8 ps (DFI)
flat timing                 core over both levels 694.5 ps, skew 69.5 ps; F
                            setup -5.7 ps at SS, hold -3.2 ps at FF, shift hold
                            -28.7 ps at FF
=========================== ===================================================

At FF the top's core tree reads 434 ps for its 689 ps at SS, a ratio of
0.63, while the PHYs' model tree gives 0.72, because much of the top's
delay is in short balancing stages and the ECO made some of them RVT. The
outputs therefore launch about 75 ps early against the PHYs at FF. The
shift misses in flat timing come from the same cause on the scan trunk.
Neither was attempted in this run.
