Top runs 13e and 13f: output hold against the PHYs at FF
========================================================

Run 13d passes the sign-off command, but two own checks miss on it
(``runs/top_r13_eco.rst``). The port check misses output hold at FF by
74.2 ps at the host outputs and about 41 ps at the DFI outputs against the
PHYs' derived insertion (502.1 and 300.7 ps, ``doc/interface.rst``), since
our core tree gives 434 ps at FF for 689 ps at SS. Flat timing misses hold
at FF by 3.2 ps on 29 paths between the partitions' pins and the top's
registers, setup at SS in F by 5.7 ps at the host_b write data inputs, and
hold at FF in shift by 28.7 ps at the host write data inputs.

A per-port table of run 13d (port check sessions, F) gave the window: 735
of 738 host outputs and all 776 DFI outputs missed hold at FF, and the
least setup slack at SS among them was 164.8 ps (host) and 128.4 ps (DFI)
against the PHYs' 700 and 420 ps. Delay cells give at FF between 0.45
(RVT, loaded) and 0.67 (SLVT) of their delay at SS (the kit's INVBUF
tables), so the outputs can take the hold delay at FF within their SS
setup with LVT or SLVT cells, and only just with RVT.

Both runs restart from run 13d's ECO inputs (run 13b's routed top with the
partition views of ``chan_route_r13``), with the passes of
``Makefile``, each now a make target of its own.

Run top_eco_r13e
----------------

The hold passes at FF read ``constraints/bod_top_eco_fast.sdc``: the
flow's constraints, each host and DFI output also held to a virtual PHY
clock at 502.1 or 300.7 ps with 8 ps of uncertainty, and 14 ps of hold
uncertainty at the partitions' clock pins and at the top registers that
capture from the partitions' outputs (``bod_top_eco_margin.sdc``; flat
timing reads those paths 3 to 6 ps worse than the views do). The shift
pass reads the shift constraints with the same margin
(``bod_top_eco_shift.sdc``). The routed pass was to take LVT or SLVT delay
cells (``ECO_HOLD_CELLS``), at most 20% of the cells.

========================= ============================ ===========================
pass                      before                       after
========================= ============================ ===========================
fast, swaps (FF)          hold -75.0 ps                hold -65.1 ps, 3,441 swaps
swap, setup swaps (SS)    setup -100.9 ps              setup 0.3 ps, 65 swaps
route, hold buffers (FF)  hold -65.1 ps                hold 6.0 ps (2,067 buffers,
                                                       every net routed again)
reclock (SS)              setup -80.7 ps               94 scan balance swaps
refast (FF)               hold -3.8 ps                 hold -3.8 ps, 9 swaps
final (SS)                setup -80.7 ps               setup 0.2 ps, 57 swaps
shift (FF)                hold -0.4 ps                 hold 0.9 ps, 21 swaps
========================= ============================ ===========================

The first pass took 17 minutes for its 3,441 swaps, most of them on the
output paths. The incremental global routing after 2,067 new cells
stopped over capacity (GRT-0116); with every net routed again anyway it
now runs its congestion iterations (``-allow_congestion``), which ended
with no overflow. Detailed routing: 8104/817/245/2/0 violations, the pass
64 minutes on ten threads. The routed top has 29,685 cells (27,618 in run
13d).

The delay cells came out as ``HB4xp67_ASAP7_75t_R`` (5,171 against 3,101
in run 13d): unsetting dont-use on the LVT and SLVT cells alone did not
keep the repair from the RVT ones.

Sign-off's slack and electrical checks on the finished top (``--only``, not
a sign-off): both pass, setup 0.18 ps and hold 0.85 ps. A whole recorded
run was started and stopped for run 13f.

Own checks on run 13e with the partition of run 13:

============================== =========================== ===========================
check                          run 13d                     run 13e
============================== =========================== ===========================
port check, FF output hold     host -74.2 ps, DFI -41.8 ps host -3.8 ps, DFI -8.1 ps
port check, SS output setup    host 86.4 ps, DFI 128.4 ps  host -39.2 ps, DFI -15.7 ps
flat, F at SS setup            -5.7 ps (47 endpoints)      -4.1 ps (38 endpoints)
flat, F and S at FF hold       -3.2 ps (29 endpoints)      1.4 ps
flat, shift at FF hold         -28.7 ps (397 endpoints)    -28.4 ps (381 endpoints)
flat, from registers           hold -3.2 ps                setup 5.4 ps, hold 1.4 ps
final layout                   pass                        pass, SLVT 6.4%
============================== =========================== ===========================

Every register-to-register path across the hierarchy now meets in every
mode and corner. The outputs' hold at FF is nearly met, but the RVT delay
cells cost two to three times their FF delay at SS, and the passes at SS
read the outputs' budgets from our own mean arrival, not from the PHYs'
700 and 420 ps, so they left the outputs 39.2 ps (host) and 15.7 ps (DFI)
short of the PHYs' SS edge. The remaining flat misses are all at the
host write data inputs, whose budgets count from the flat reference
(below).

Run top_eco_r13f
----------------

From the causes found in run 13e:

* The routed pass's hold repair takes its cells from the LVT and SLVT
  libraries only (``repair_timing -libraries``, ``ECO_HOLD_LIBRARIES``).
* The passes at SS read ``constraints/bod_top_eco_slow.sdc``: the flow's
  constraints, with each output also due at a virtual PHY clock at 700 or
  420 ps (F only).
* The PHY clocks at FF carry 18 ps of hold uncertainty (8 ps and 10 ps
  for the later passes, which took up to 10 ps of the outputs' hold).
* The first pass at FF reads the flow's constraints again, as in run 13d,
  so that the outputs take delay cells of the faster thresholds instead
  of RVT swaps; its output is run 13d's own.

========================= ============================ ===========================
pass                      before                       after
========================= ============================ ===========================
fast (FF)                 run 13d's own output         297 swaps
swap, setup swaps (SS)    setup -100.7 ps              setup 0.2 ps, 64 swaps
route, hold buffers (FF)  hold -85.0 ps                hold 6.0 ps (3,306 buffers,
                                                       every net routed again)
reclock (SS)              setup -53.3 ps               94 scan balance swaps,
                                                       18 slew swaps
refast (FF)               hold -8.8 ps                 hold 3.0 ps, 36 swaps
final (SS)                setup -93.0 ps               setup -41.8 ps, 152 swaps
shift (FF)                hold -0.7 ps                 hold -0.7 ps, 16 swaps
========================= ============================ ===========================

The figures before and after each pass are read on that pass's own
constraints: from the routed pass on, the FF passes hold the outputs to
the PHYs' edge with 10 ps more than the port check asks, and the SS passes
hold them to the PHYs' SS edge. Detailed routing: 7887/758/302/3/0
violations, the routed pass 76 minutes on ten threads.

The delay cells came out RVT again (6,407 ``HB4xp67_ASAP7_75t_R`` against
3,101 in run 13d, and 33 LVT): ``repair_timing -hold`` took its delay cell
from the RVT library though ``-libraries`` named only the LVT and SLVT
ones. The last pass at SS then took 152 setup swaps and left the host
outputs 41.8 ps short of the PHYs' SS edge; why it did not take the RVT
delay cells on those paths to LVT was not found in this session.

Port check on run 13f with the partition of run 13:

================ ============ ============ ============ ============
outputs          F, SS setup  F, FF hold   S, SS setup  S, FF hold
================ ============ ============ ============ ============
host             -41.7 ps     14.8 ps      78.0 ps      13.2 ps
DFI 0 to 3       -20.5 ps     8.8 ps       71.1 ps      8.4 ps
================ ============ ============ ============ ============

Sign-off, whole and recorded (``signoff run --record`` at commit
``cae2561``, ``runs/top_route_r13f_signoff.txt``): ``SIGNOFF FAIL``, 28
checks passed, slack failed on one endpoint: hold in shift at FF -0.72 ps
from ``host_a_wr_data[148]`` into ``u_host_a.wr_data_in[148]``, which the
last pass left at -0.7 ps, since every cell on the path was RVT already.
Setup 0.06 ps, electrical, clocks, DRC and LVS passed. The record wrote
run 13f's figures to ``runs/signoff.csv``; that file keeps those of the
signed-off run 13d, from which the release was made. Run 13f needs one
hold buffer on that input, which takes a routed pass.

Own checks on run 13f with the partition of run 13 (``scripts/own_checks.sh``
in its three lanes): the clock trees of both levels in F, S and shift, the
final layout (30,920 cells, SLVT 6.2%), the scan shift of both levels,
the four-state reset, the switching simulation and the switching at gate
level passed; the port check and flat timing failed as below; the proof
of the core mux's select rules ran out of its 30 minutes in one task
beside the other lanes and the sign-off run, and passed when run alone
afterwards (see below). The script's summary line was lost because the
script was edited while it ran. Flat timing: every register-to-register
path met in every mode and corner (F at SS setup 0.3 ps, FF hold 2.0 ps,
shift FF hold 2.0 ps); the misses are at the host write data inputs, F at
SS setup -4.0 ps (39 endpoints) and shift at FF hold -29.5 ps (382
endpoints). Core tree over both levels 694.4 ps mean with 70.1 ps of skew
at SS in F.

Output hold at FF against the PHYs now holds at every host and DFI
output in F and S. What is left is output setup at SS in F, against the
PHYs' 700 and 420 ps, which the RVT delay cells cost. The inputs are as in
run 13d (host setup 42.4 ps at SS in F, hold at least 60 ps).

The host write data inputs
--------------------------

Flat timing counts the host inputs' budgets from the flat mean of the
clock. In shift at FF that reference is a partition lane register at
407 ps, 88 ps before the top's input registers (495 ps), because the scan
clock reaches the partitions' lane trees over a trunk of RVT buffers
(FF/SS about 0.55) and the top's registers over its core tree (about 0.65),
balanced at SS. In F at SS the flat reference is 5 ps later than the top's.
The input paths carry up to three ``HB4xp67_ASAP7_75t_R`` cells (328 ps at
SS, about 120 ps at FF). Both flat limits hold together only with more
delay at FF for less at SS, which threshold swaps cannot give: the paths
need their RVT delay cells replaced by LVT or SLVT ones sized for the flat
shift reference at FF, or the scan trunk built of buffers whose FF/SS
ratio matches the core tree's. Neither was attempted in these runs.
