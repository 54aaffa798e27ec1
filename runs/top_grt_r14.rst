Top runs 14a and 14b: host status flops apart, clock trees against the PHYs' model
===================================================================================

Run 14a rebuilt the top from synthesis to the global routes on the
partition views of release 1.1 (``chan_clean_r2``), with three changes:
a keep on the host interface's credit and status flops, the core clock
mux in SLVT, and balancing delay built of the PHYs' model stage (a
``BUFx12f_ASAP7_75t_SL`` driving 100 um of clock wire to the next) in the
core tree, the lane pins, the DFI slices and a shared chain ahead of the
scan trunk. It was not routed. The figures below come from
``make top-clock-ratio`` (``scripts/clock_ratio.tcl``, one corner a
session) and ``scripts/port_owner_check.py``.

Host status flops
-----------------

Synthesis had merged the two host interfaces' status bits 8 and 9, which
are equal, into ``u_host_a``'s flops. The keep on the block that holds
them leaves each interface its own flops (2 flops more, 6,338 against
6,336). The new check reads the owner of every output port and partition
pin from the flow's read of the sources and traces the synthesized
netlist back through buffers and inverters to the register or named cell
that drives it.

============================ ============================================
netlist                      result
============================ ============================================
release 1.1 top (745b228)    FAIL, ``host_b_status[8]`` and ``[9]`` driven
                             by ``u_host_a.host_status[8]``, ``[9]``
run 14a top                  PASS, 3,044 bits (2,950 registered, 28 from
                             the partitions, 52 from inputs, 10 constant,
                             4 from the core clock mux)
release 1.1 partition        PASS, 541 bits (533 registered, 7 constant,
                             ``lane_clk_io`` from the lane mux)
============================ ============================================

The first row is the check failing on a bad input. Equivalence of the new
netlist was not run in this session.

Clock trees before
------------------

On the routed top of release 1.1 (run 13h) every tree scales by less
than the model's 0.717 from SS to FF (``runs/clock_ratio_r13h_r14.txt``):

================================= ======= ======= =====
sinks, mode F                     SS ps   FF ps   FF/SS
================================= ======= ======= =====
top registers (core_clk_f)        689.1   419.9   0.609
host output registers             689.0   420.2   0.610
partition core registers          692.3   439.2   0.634
DFI slice registers (lane0)       411.3   233.4   0.567
partition lane registers (lane0)  402.8   243.3   0.604
shift: top registers (scan_clk)   761.8   467.9   0.614
shift: partition registers        741.4   431.4   0.582
================================= ======= ======= =====

The core path reads 97 ps at SS in the LVT mux (0.53), 420 ps in balancing
buffers (BUFx4f at one spot, RVT to SLVT, 0.51 to 0.62) and 245 ps in the
tree's SLVT buffers with their wire (0.68 to 0.78). The lane path spends
146 ps of its 436 ps inside the partition (lane mux to ``lane_clk_io``,
0.56).

The stage
---------

A chain of the model's stage, timed alone in sta, gives the model's
ratio only with the model's wire figure. On M5 the ratio follows the wire
length and the load:

=============================================== =========== =====
stage                                           SS/FF ps    FF/SS
=============================================== =========== =====
model: BUFx12f, 20 um at 51 ohm/um, 4 loads     28.3/20.3   0.717
BUFx12f, 20 um of M5, one load                  16.9/11.1   0.655
BUFx12f, 60 um of M5                            26.9/18.7   0.694
BUFx12f, 80 um of M5                            33.2/23.9   0.719
BUFx12f, 100 um of M5                           40.1/29.9   0.743
BUFx4f, no wire                                 13.7/8.5    0.618
BUFx12f LVT, 100 um of M5                       46.7/32.3   0.692
BUFx12f RVT, 100 um of M5                       58.9/37.4   0.635
=============================================== =========== =====

What went wrong at the global routes
------------------------------------

The tree step balanced the core tree to 685.9 ps on placement estimates
(6 stages shared, 2 ahead of the top's tree). On the global routes a
100 um stage read 66 ps at SS with 28 fF of load instead of 40 ps, and
the top's registers came to 894.8 ps. The global-route balance then took
the last three buffers of the shared chain and both stages ahead of the
top's tree out, so that the last stage drove the top's tree root over the
whole distance (200.7 fF, 547 ps into ``clkbuf_0_core_clk``), and the
registers ended at 1,131 ps (FF/SS 0.81, no result). The balance on the
routes must keep a driver at each branch's loads and take stages out in
pairs, and the tree step needs the stage's delay on the routes rather
than on placement estimates. The lanes cannot take stages at all: of
their 405 ps only about 85 ps lie between the port and the partition pin,
so their ratio is set inside the partition.

Run 14b
-------

Run 14b repeated the tree step and the global routes with the fixes of
commit ``c3c65b3``: the global-route balance takes stages out in adjacent
pairs and keeps the last stage at each branch's loads, the shared scan
chain brings the latest partition pin to the top's registers and each pin
is then topped up, and stage sites may lie on a partition's edge, where
the DFI slices' roots are. The lane pins take single buffers (about 85 ps
from port to pin), and each slice two stages. The global routes read the
top's registers at 672.6 ps before the balance there and 686.1 ps after.
The repair on the global routes left setup at -0.2 ps at SS and hold at
1.8 ps (SS) and 2.0 ps (FF).

===================================== ======= ======= ===== ===== ========
sinks, global routes of run 14b       SS ps   FF ps   14b   13h   model
===================================== ======= ======= ===== ===== ========
top registers, F                      685.9   476.0   0.694 0.609 0.717
host output registers, F              689.9   479.9   0.696 0.610 0.717
partition core registers, F           682.6   472.9   0.693 0.634 0.717
DFI slice registers, F (lane0)        416.6   260.2   0.625 0.567 0.717
partition lane registers, F (lane0)   402.9   252.1   0.626 0.604 0.717
shift: top registers                  832.2   566.1   0.680 0.614
shift: partition registers            849.1   564.5   0.665 0.582
===================================== ======= ======= ===== ===== ========

The 13h column is the routed top of release 1.1, so the two columns
differ in parasitics as well. The core tree and the host output
registers come within 0.03 of the model's ratio on the global routes.
The lane trees do not, because their ratio is set inside the partition
(lane mux and lane tree). In shift the partitions' registers now read
1.6 ps before the top's at FF, against 36 ps before them on the routed
top of release 1.1, and 17 ps after them at SS, where the pins were
topped up past the target by up to 35 ps.

The port check ran on the global routes of run 14b (``make
top-grt-parasitics``, then ``scripts/clock_port_check.sh`` with that
netlist and SPEF and the release partition's routed netlist and SPEF).
It fails, as it must, on the parasitics: 205 warnings on pins the
estimate's SPEF names (``core_trunk_pin_2:1`` and others) and 6 drivers
partially annotated, so its figures are indicative only. Before any
output hold delay, which the ECO adds on the routed top, they read:

=================== ============== ============== =========================
outputs             F, SS setup    F, FF hold     F, FF hold, run 13d routed
=================== ============== ============== =========================
host                met            -19.4 ps       -74.2 ps
DFI                 met            -18.6 to       -39.5 to -41.8 ps
                                   -29.0 ps
=================== ============== ============== =========================

In S the figures are within 1 ps of these. The host outputs now need
about a quarter of the hold delay at FF that the routed top of run
13d (whose ECO did not yet hold the outputs to the PHYs' edge) needed, and
every output meets setup at SS with that delay still to come.

Flat timing in shift on the same global routes (``scripts/flat_timing.sh
--mode shift``, failing on the same partial annotation) met setup (115.3
ps at SS) and missed hold at 350 endpoints at SS (-28.7 ps) and 1,823 at
FF (-43.3 ps), every worst one a path from a partition's return FIFO to
the top's return alignment or host read data registers. The flat scan
tree spread over 159.4 ps at SS (mean 791.4 ps) and 144.0 ps at FF (mean
533.3 ps): the per-pin top-up left some partitions up to 35 ps after the
top's registers. No hold repair across the hierarchy in shift had run yet
(the ECO's shift pass does it on the routed top), and the host input
paths were not among the worst.

Not done
--------

Run 14b was not routed, so neither the extraction's effect on the long
stages nor the ECO's clock pass, which still swaps balancing buffers to
slower thresholds, has been seen. Flat timing in F and S was not run on
the global routes, equivalence was not run on the new synthesized
netlist, and the partition's lane clock path is unchanged.
