make signoff from a clean clone, third attempt
==============================================

What was run
------------

A fresh clone at commit ``f83978c`` (the reset and frequency-change
repairs), in a folder of its own under ``/var/cache`` with ``build/`` a
plain folder inside it, ran ``make signoff`` from 22:02 UTC on
2026-12-28. The machine had been replaced, so nothing was built before.
Unlike the second attempt, the run did not go through in one piece. Four
faults of the flow at the head of ``main`` came out on the way, each was
mended by a commit, the clone was fast-forwarded to it, and the stages
behind the fault were run again in the same folder. The commits between
change only the files named below.

========= ========== =====================================================================
time      commit     what happened
========= ========== =====================================================================
22:02     f83978c    ``make signoff`` starts on the fresh clone
22:42     8994698    fast-forward: bench tests, ``design.json``'s bench list and documents,
                     which no build step reads
23:15                the top's global-route step stops on a Tcl error in
                     ``scripts/clock_balance.tcl`` (an unbalanced bracket in the stage
                     filter of ``shorten_chain``, which had not run before); the
                     partition's routing (22:31 to 23:47, ten threads) completes and
                     the first step ends with an error
23:53     d459cc4    fast-forward and ``make signoff`` again: the global-route step
                     crashes (signal 11 in ``GlobalRouter::removeNet``, called by
                     ``remove_buffers`` as two balancing buffers came out of the core
                     chain); the partition's ECO and finish complete
00:15     0aa53b6    fast-forward and ``make signoff`` again: the chain's buffers are
                     bypassed by hand; global route, its repair and detailed routing
                     of the top (00:24 to 01:09, five threads) complete
00:25                sign-off with ``--record`` of that partition (not part of
                     ``make signoff``): slack fails at ``scan_out[1]`` in S at SS
                     (-4.9 ps, where the ECO read +0.1 ps) and electrical fails on
                     three pins over 320 ps of slew (326.7 ps at worst)
00:42     89972cc    the partition's slow ECO pass swaps drivers over 300 ps of slew
                     and keeps 10 ps of setup; its ECO and finish run again by hand in
                     the clone (``make chan-out``)
00:56                ``--record`` sign-off of that partition: hold at FF -0.27 ps on
                     one scan input, between two registers that the slow pass had
                     swapped
01:10                the first step ends and ``make signoff`` goes on: the top's ECO
                     starts on that partition's views, and the partition's
                     ``--release`` sign-off fails on the same hold miss (27 checks
                     passed, record passed)
01:09     e3314de,   a hold pass at FF after the slow pass; run by hand, it swaps
          e82d2c2    nothing since the two registers are fixed, and is stopped; the top
                     keeps no setup margin in its ECO
01:19     56e86db    the hold pass may swap the slow pass's cells back, and a last
                     slow pass follows; the partition's ECO, finish and views are run
                     in a copy of its folder and pass a plain sign-off there (01:52),
                     then are copied into the clone
01:52                the partition's ``--release`` sign-off in the clone is killed by
                     the kernel's out-of-memory handler in its routing check, beside
                     the top's sign-off and the own checks
01:55                the top's ``--release`` sign-off fails setup at SS in F: -3.7 ps
                     at ``host_b_wr_data[205]`` and -0.7 ps at ``[202]``, behind delay
                     cells that a hold pass at FF had slowed, with 29 ps of hold left
                     at FF; stopped at 02:10 with the own checks, since the top is
                     built again
02:10     956171a    a last setup pass at SS in the top's ECO; the top's ECO runs
                     again from its first pass in a copy of its folder on the final
                     partition's views, then its finish
02:11                the partition's ``--release`` sign-off in the clone:
                     ``SIGNOFF PASS``, 28 checks (``runs/chan_clean_r3_release.txt``)
========= ========== =====================================================================

Databases
---------

The partition of this run, ``chan_clean_r3``, is the routing of the
clean clone with the ECO of commit ``56e86db``: hold swaps at FF, slew,
setup and hold swaps at SS with 10 ps of setup margin, one hold swap at
FF and 12 setup swaps at SS. It would come out of ``make signoff`` at
that commit, since every stage ahead of its ECO is unchanged and its
ECO reads only the routed database.

The top of this run, ``top_clean_r3``, is the routing of the clean
clone (commit ``0aa53b6``) with the ECO of commit ``197d660``, run again
from its first pass in a copy of its folder on ``chan_clean_r3``'s views
(02:10 to 03:04), then its finish, and copied into the clone at 03:13.
Its last setup pass made one swap and brought the ECO's worst setup at SS
from -1.0 to +3.0 ps.

Results
-------

Sign-off of ``top_clean_r3`` under ``--release`` at commit ``64a1675``
(the flow files equal ``197d660``'s), and the own checks on both levels,
beside it:

==================== ======= ==========================================================
check                result  figure
==================== ======= ==========================================================
slack                pass    63 of 63 items
electrical           fail    slew 331.5 ps at SS, 333.2 ps at FF on 15 loads of
                             ``place5708`` (60 loads), limit 320 ps
clocks               fail    port skew 71.6 ps at SS in F (limit 50 ps) and S (62.5 ps),
                             ``u_host_b.host_rd_data[36]`` at 782.8 ps, mean 711.2 ps
record               fail    wire length 400,350 um against release 1.1's 389,640 um
                             (2.7%, limit 2%)
other checks         pass    the other 27, drc among them (``runs/top_clean_r3_release.txt``)
clock_port_check     pass    output hold at FF 8.5 ps (dfi3), setup at SS 34.2 ps
clock_tree_top       fail    SS mean 711.2 ps (F) and 710.4 ps (S) over 700 ps, skew
                             102.9 to 181.4 ps over 100 ps
clock_tree_chan      pass    every mode
flat_timing          fail    core skew 109.1 ps (SS), 179.0 ps (FF); hold at FF -7.3 ps
                             in F (75 endpoints), -58.1 ps in shift (host inputs)
other own checks     pass    port owners, four-state reset, switching on sources and
                             gates, final layout, scan shift of both levels
==================== ======= ==========================================================

The core tree is the cause of all three top misses. The tree step built
the core branches from stages of ``BUFx12f`` with 100 um of wire, for the
PHYs' model ratio, and met 687.5 ps on placement estimates. On the global
routes the top's registers read 869.8 ps and the partitions' 817.5 ps;
the balance there took out two single buffers and left 783.7 and 725.6
ps, since it takes stages out only in pairs. Routed, the ECO's clock pass
read 712.1 ps at the top and brought the partitions to 690.6 ps by swaps,
but it can only slow a tree, so the top's registers stayed over 700 ps,
and the host_b read-data leaves came about 70 ps later than the mean.

The proof of the core mux's select rules passed too, so the own checks
gave 14 passed and 3 failed (``clock_tree_top_func_f``,
``clock_tree_top_func_s``, ``flat_timing``). Not run: the hand-off, since
the top is not signed off. The own checks and the top's sign-off ran once, on the top
copied in at 03:13; an earlier top of this run (built on the partition's
views of 00:48) read the same port check pass and clock tree misses and
failed slack by 3.7 ps.
