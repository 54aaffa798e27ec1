bod_top, run 12
===============

Run 12 takes the top of run 11 again from its clock tree step, on the
global-route views of the partition's run 11 (the partition's run 12 was
not yet globally routed when the top started), with three changes:

* The partitions' ``scan_clk`` pins are parked before the tree builder
  and reached over a trunk of BUFx12f buffers at most 50 um apart, from
  the scan port on the east edge along the strip, with two buffers down
  each channel to the pin, and the four pins are then delayed to one
  arrival. The builder had reached them over wires across the
  partitions, which read 966.8 ps of slew at ``u_chan0/scan_clk`` on the
  global routes of run 11 (``top_grt_r11d``).
* Leaves over 75 ps of slew at SS are split again until none is over.
* The flow's repair at global routing is left out (see below).

Tree step
---------

Three attempts:

========== ========================================= =========================================
attempt    change                                    result
========== ========================================= =========================================
r12a       one split, copy beside its leaf           core registers 676.7 to 778.0 ps at SS on
                                                     placement estimates (101.4 ps of skew);
                                                     the split leaf ``clkbuf_leaf_86_core_clk``
                                                     keeps 10 sinks over 150 um of the north
                                                     edge, its input at 133.1 ps of slew
r12b       the scan clock trunk                      stopped for r12c
r12c       splits repeated until none is over 75 ps  leaf 86 split three times; the second
                                                     round first stopped on a name already
                                                     taken (the copies now take the next free
                                                     suffix)
========== ========================================= =========================================

In r12c the scan clock trunk has 10 buffers, and the four pins come to
376.7 to 383.1 ps at SS (0, 4, 10 and 16 balancing buffers, partition 0
the farthest). The core balance on placement estimates put the top's
registers at 683.1 ps and the partitions' at 685.8 ps. The tree step's
hold repair found 3,927 endpoints and inserted 5,452 buffers (5,429 in run
11).

Global route (r12c)
-------------------

The flow's repair at global routing is left out (``SKIP_INCREMENTAL_REPAIR``,
``flow/bod_top/config.mk``), since it times the ports against the
registers that the constraints named at the tree step, which the routes
move; in the partition's run 12 that put its budgets 78 ps late. The core
branches are balanced again on the routes (``scripts/core_rebalance.tcl``),
and repair waits for the ECO on the routed top::

    Core balance: top registers 738.7 ps, partition registers 716.8 ps
    Core balance: 2 of the shared chain's 19 buffers removed, 15.0 ps each
    Core balance: 2 of the top chain's 6 buffers removed, 15.9 ps each
    Core balance, after: top registers 696.9 ps, partition registers 703.8 ps

The partitions' registers end 3.8 ps over 700 ps, with one 15 ps step of
the chain between under and over.

On the global routes, F at SS, one corner loaded, constraints read on the
routes (``scripts/timing_report.tcl``, ``scripts/clock_tree_check.sh
--top``):

================================ ================ ================
figure at SS                     top_grt_r11d     r12c
================================ ================ ================
worst setup                      -121.0 ps (flow, -27.1 ps
                                 stale budgets)
core registers, mean             689.2 ps         696.3 ps
core registers, skew             160.3 ps         126.2 ps
worst leaf input slew            251.9 ps         189.3 ps
``u_chan0/scan_clk`` slew        966.8 ps         47.0 ps (worst
                                                  partition pin)
DFI slices, mean                 390.9-402.2 ps   390.9-402.2 ps
DFI slices, skew                 11.9-14.8 ps     11.9-14.8 ps
================================ ================ ================

The -121.0 ps of run 11 at ``scan_out[7]`` was the flow's figure against
the stale budgets; read on the routes' own mean, the worst setup is
-27.1 ps at two DFI outputs of slice 0, with three core outputs at up to
-21.8 ps, one core register path at -5.1 ps and one lane 0 path into
partition 0 at -13.2 ps (7 endpoints). The
core skew still comes from leaf 86: its input net runs 113 um from its
driver (``wire6709``) to the north edge and reads 189.3 ps of slew, and
its registers come last (``u_host_b.host_credit[18]`` at 802.3 ps). The
tree step now puts a repeater halfway on a leaf input over 75 ps
(``repeat_leaf_inputs`` in ``scripts/clock_balance.tcl``), which on the
placement estimates of r12c took that input from 165.6 to 49.8 ps. The
core_clk_s branch's enable flops read 711.3 ps, over 700 ps.

Detailed routing of r12c started at 15:55 on five threads.

Tree step and global route with leaf input repeaters (r12d)
-----------------------------------------------------------

r12d runs the top from synthesis in a work folder of its own on four
threads, with the leaf input repeaters in the tree step; its placement,
and so its tree, differ from r12c's. The tree step repeated four leaf
inputs (78.6 to 126.4 ps at SS on placement estimates) and no leaf needed
a split; its hold repair inserted 5,370 buffers. On the global routes the
rebalance gave::

    Core balance: top registers 734.0 ps, partition registers 712.2 ps
    Core balance: 2 of the shared chain's 19 buffers removed, 15.0 ps each
    Core balance: 2 of the top chain's 6 buffers removed, 15.8 ps each
    Core balance, after: top registers 689.6 ps, partition registers 697.9 ps

The clock tree check on those routes (F, SS, one corner loaded):

================================ ================ ================
figure at SS                     r12c             r12d
================================ ================ ================
core registers, mean             696.3 ps         689.4 ps
core registers, skew             126.2 ps         73.9 ps
worst register clock slew        106.7 ps         74.0 ps
worst buffer input slew          189.3 ps (leaf)  130.8 ps
                                                  (``core_trunk_west``)
``core_clk_s`` enable flops      711.3 ps         708.4 ps
DFI slices, mean                 390.9-402.2 ps   391.0-393.0 ps
DFI slices, skew                 11.9-14.8 ps     11.7-14.5 ps
partition ``scan_clk`` pins      47.0 ps          47.1 ps
================================ ================ ================

The core tree of the top's registers is within its 100 ps window and
under 700 ps, and the partitions' registers 8.3 ps after the top's, on
the partition's run 11 global-route views. The one miss of the check is
the two enable flops of the core mux's S branch, 8.4 ps over 700 ps: they
are delayed at the tree step to 10 ps under the core registers' mean, and
the rebalance on the routes does not move them. r12d was not routed.
