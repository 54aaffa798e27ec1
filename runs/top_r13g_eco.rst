Top runs 13g and 13h: faster delay cells on the port paths
==========================================================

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

Run top_route_r13h
------------------

As run 13g, with the host inputs held 10 ps longer at FF instead of 40:
shift reads their hold about 7 ps worse than the flow's constraints, and
the 6 ps margin of the routed pass left one of them 0.72 ps short at
sign-off in run 13f. Four repair rounds instead of three, so that no
RVT delay cell is left on the port paths. ECO as committed at
``6ffdc74``.

============================ ============================ ============================
routed pass, round           SLVT swaps before the round  hold repair
============================ ============================ ============================
1                            1,246 (host inputs)          2,631 endpoints, -85.0 ps
2                            3,673                        562 endpoints
3                            488                          7 endpoints
4                            2                            none left
left                         no RVT delay cell            hold 6.0 ps at FF
============================ ============================ ============================

Every net was routed again from its guides (9,941 touched by the pass;
7932/795/346/1/0 violations, detailed routing 71 minutes on ten threads,
the first hour beside the clean clone's partition routing of
``runs/make_signoff_clean_r1.rst``; the routed pass 90 minutes, the swap
passes after it 8 minutes, the finish 7 minutes).

========================= ============================ ===========================
pass                      before                       after
========================= ============================ ===========================
route, hold (FF)          hold -85.0 ps                hold -4.2 ps after routing
reclock (SS)              setup -35.7 ps               47 swaps
refast (FF)               hold -4.2 ps                 hold 0.6 ps, 10 swaps
final (SS)                setup -76.3 ps               setup -37.5 ps, 5 swaps; only
                                                       outputs against the PHYs' SS
                                                       edge left (3)
shift (FF)                hold 0.6 ps                  no swap needed
========================= ============================ ===========================

The routed top has 31,902 standard cells, 7,308 of them SLVT (22.91%),
with 5,409 SLVT, 33 LVT and 1,968 RVT delay cells; the RVT ones are off
the port paths.

Sign-off's slack and electrical checks on the finished top (``--only``):
both pass, setup 2.8 ps and hold 4.0 ps.

Port check on run 13h with the partition of run 13:

================ ============ ============ ============ ============
ports            F, SS setup  F, FF hold   S, SS setup  S, FF hold
================ ============ ============ ============ ============
host outputs     -37.5 ps     met          met          met
DFI outputs      -17.5 ps     9.7 ps       74.5 ps      9.5 ps
host inputs      met          met          met          met
================ ============ ============ ============ ============

The ECO's last pass at SS left three outputs short of the PHYs' SS edge:
``host_b_status[8]`` -37.5 ps, ``host_a_rd_tag[6]`` -0.1 ps and
``dfi2_wrdata[33]`` -16.5 ps. ``host_b_status[8]`` is driven from
``u_host_a`` across the die: three SLVT delay cells (183 ps at SS) and
then five repeaters of wire (188 ps at SS), launched from a leaf at
745.7 ps. Both interfaces register the shared
``status_discard`` and ``status_mismatch`` as bits 8 and 9 of their
status, and synthesis merged the two identical flops of each bit into
``u_host_a``'s: in the synthesized netlist ``host_b_status[8]`` and
``host_b_status[9]`` are buffers of ``host_a_status[8]`` and
``host_a_status[9]`` (read in the synthesized netlist, ``1_2_yosys.v``, which runs 13b to
13h share).

Flat timing of run 13h with the partition of run 13, every mode at SS and
FF: every register-to-register path meets (setup 2.8 ps in F at SS, hold
0.9 ps at FF), and so do the host inputs in F at SS (the SLVT delay
cells). The one miss is hold in shift at FF at the host write data
inputs, -20.0 ps at 447 endpoints (run 13f: -29.5 ps at 382). Core tree
over both levels 693.7 ps mean with 68.4 ps of skew at SS in F, lane trees
with their slices 397.0 to 397.5 ps with 48.3 ps.

Other own checks on run 13h: the final layout passes (31,890 cells, SLVT
22.9%), the top's clock trees pass in F, S and shift (core registers
688.8 ps mean with 68.4 ps of skew at SS in F), and all 35 scan chains
shift through the final netlists of run 13h and the partition of run 13.
Not run on run 13h: the switching at gate level, which reads the final
netlists, and the checks that do not read the top's database (the
partition's clock trees and scan, the simulations of the sources and the
mux proof), which stand as on run 13f.

Sign-off, whole and recorded (``signoff run --record`` at commit
``c212479``, whose ECO is that of ``6ffdc74``,
``runs/top_route_r13h_signoff.txt``): ``SIGNOFF PASS``, 29 checks passed
(frozen, antenna, rebuilt and faults not applicable), setup 2.8 ps, hold
4.0 ps, 165.7 mW. The record wrote run 13h's figures to
``runs/signoff.csv``; that file keeps those of run 13d, from which the
release was made. The committed ECO therefore gives a signed-off top;
the port check and flat timing stay open on it as above.
