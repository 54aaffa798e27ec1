Top runs 13g and 13h: faster delay cells on the port paths
=========================================================

Run 13f (``runs/top_r13e_eco.rst``) met output hold at FF against the
PHYs at every port, but its delay cells came out RVT, and one of them
drove each host output's 12.4 fF: 209 ps at SS for that stage alone
(``host_b_credit[5]``), so in F the outputs missed setup at the PHYs' SS
edge by 41.7 ps (host) and 20.5 ps (DFI). It also missed sign-off by
0.72 ps of hold in shift at one host input. Both runs restart from run
13f's ECO inputs (its ``5_4_eco_swap.odb``, the same as run 13d's up to
the routed pass) and change the routed pass and the constraints of the
passes at FF only.

What the routed pass does in both (``scripts/eco.tcl``, ``eco_port_hold``):

* Every net into an output port is kept from hold repair (dont-touch), so
  that the repair puts its delay before the port's own buffer, at a light
  load; an output that a delay cell drives would first take a
  ``BUFx4_ASAP7_75t_SL`` in front of the port (none was needed).
* Hold repair still picks ``HB4xp67_ASAP7_75t_R`` whatever ``-libraries``
  and dont-use say, so after each round every RVT delay cell on the port
  paths (host inputs to their registers, registers to every output) is
  swapped to SLVT, whose delay at SS is 1.6 times its delay at FF at 20 ps
  and 0.7 fF against 1.9 times in RVT (the kit's INVBUF tables), and the
  next round repairs the hold that the swaps gave up.

The kit's TT leakage of ``HB4xp67`` is 40 pW in RVT, 369 pW in LVT and
3,641 pW in SLVT, so 6,000 SLVT delay cells add about 22 uW at TT.

Run top_eco_r13g
----------------

The passes at FF also held the host inputs 40 ps longer
(``set_input_delay -min -40`` in ``constraints/bod_top_eco_fast.sdc``),
the delay that flat timing in shift needs there (29.5 ps short in run
13f).

============================ ============================ ============================
routed pass, round           SLVT swaps before the round  hold repair
============================ ============================ ============================
1                            1,246 (host inputs)          2,704 endpoints, -85.0 ps
2                            4,236                        758 endpoints, -36.7 ps
3                            663                          7 endpoints, -12.7 ps
left                         2 RVT cells from round 3     hold 6.0 ps at FF
============================ ============================ ============================

Every net was routed again from its guides (10,683 touched by the pass;
7989/838/291/0 violations, detailed routing 80 minutes on ten threads
beside the partition's routing of another run). Passes after it:

========================= ============================ ===========================
pass                      before                       after
========================= ============================ ===========================
route, hold (FF)          hold -85.0 ps                hold -4.1 ps after routing
reclock (SS)              setup -45.4 ps               47 swaps
refast (FF)               hold -4.2 ps                 hold -2.6 ps, 31 swaps
final (SS)                setup -85.6 ps               setup -43.8 ps, 121 swaps
shift (FF)                hold -0.3 ps                 hold -0.3 ps (with the 14 ps
                                                       margin at the partitions' pins)
========================= ============================ ===========================

The routed top has 32,640 standard cells, 8,157 of them SLVT (24.99%,
counted as the final layout check counts them), with 6,145 SLVT, 34 LVT
and 1,969 RVT delay cells (run 13f: 30,932 cells, 6.2% SLVT, 6,264 RVT
delay cells).

Sign-off's slack and electrical checks on the finished top (``--only``, not
a sign-off): electrical passed; slack failed with setup at SS in F
-43.8 ps from ``host_b_wr_data[111]`` into ``u_host_b.wr_data_in[111]``
(50 of 14,769 endpoints); hold 3.1 ps.

Port check on run 13g with the partition of run 13:

================ ============ ============ ============ ============
ports            F, SS setup  F, FF hold   S, SS setup  S, FF hold
================ ============ ============ ============ ============
host outputs     -29.5 ps     met          met          met
DFI outputs      -17.6 ps     9.6 ps       74.4 ps      9.4 ps
host inputs      -3.6 ps      met          met          met
================ ============ ============ ============ ============

The worst host output, ``host_a_credit[6]``, runs through the register's
QN, ``hold15552`` (``HB4xp67_ASAP7_75t_R``, one of the two RVT cells of
the last round, with two loads and 6.0 fF: 161 ps at SS), two SLVT delay
cells, an inverter and the port buffer: 414 ps at SS and 168 ps at FF
from QN, where the PHYs' window asks at least about 113 ps at FF (with
the ECO's 18 ps of hold uncertainty) and at most 384 ps at SS. The path holds about 55 ps more at FF than the PHYs
need: the last round's shared RVT cell and the rounds' overshoot.

Flat timing, shift at FF and F at SS only (the two that missed in run 13f):

* shift at FF: hold -19.4 ps at 5 endpoints, none of them a host input
  (two partitions' ``u_link`` bank-group registers, one ``u_ret_fifo``
  register and two ``u_host_b.host_rd_data`` registers); the host write
  data inputs now meet it.
* F at SS: setup -49.1 ps at 97 endpoints, the host_b write data inputs.

So the 40 ps at FF cost about 85 ps at SS on those inputs: with the scan
clock's reference where it is in flat timing, delay cells of any
threshold cannot meet both. That takes the scan trunk to the partitions'
lane trees built to the core tree's FF/SS ratio (CTS level), which these
runs did not attempt.
