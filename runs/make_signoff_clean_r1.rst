make signoff from a clean clone, first attempt
==============================================

A fresh clone of the repository, with ``build/`` an empty folder, ran the
first step of ``make signoff``: ``make -j2 CHAN_CORES=10 TOP_CORES=5
chan-out build/bod_top/results/asap7/bod_top/base/5_3_fillcell.odb``,
the partition to its views and, beside it, the top up to its detailed
routing on the partition's global-route views.

At commit ``f725309`` it stopped within two seconds: under ``-j2`` the
flow's own make asked for ``2_1_floorplan.sdc`` before the floorplan step
that writes it ("No rule to make target"). Earlier builds had always had
that file from an earlier step. The flow's make now runs with ``-j1``
(``Makefile``, commit ``a74a6be``); the two levels still build side by
side.

At commit ``a74a6be`` the step ran from 16:44 to 20:20 UTC and was then
stopped by hand during the partition's detailed routing, to give the
machine to top run 13h (``runs/top_r13g_eco.rst``); from 19:10 the top's
detailed routing had been held (SIGSTOP) for the same reason. It ran
beside runs 13g and 13h, on up to 25 threads on 15 cores, so its times
are longer than on an idle machine.

==================== ============================ ============================
stage                partition (10 threads)       top (5 threads)
==================== ============================ ============================
synthesis            2 min 10 s                   1 min 41 s
floorplan            2 min 19 s                   2 min 33 s
global placement     5 min 15 s                   26 min 15 s
tree step            19 min 33 s                  32 min 10 s
global route         15 min 1 s                   13 min 29 s
repair passes        not timed                    not timed
detailed routing     two iterations by 20:20      held at its start
==================== ============================ ============================

What it showed:

* Both levels reproduce run 13 exactly up to their global routes: the
  flow's checksums of ``1_synth``, ``3_3_place_gp``, ``4_1_cts`` and
  ``5_1_grt`` equal those of the runs in the release (partition
  ``5_1_grt`` ``616beb74a551``, top ``aa83b0d09e09``).
* The partition's detailed routing gave the same violations after its
  first two iterations as run 13 (18,442 and 1,906).

Not shown: the rest of the run (the partition's routing, ECO, finish and
views; the top's routing, ECO and finish; both sign-off runs, the own
checks and the hand-off), and so its total time. The time estimate of
about six hours for the whole of ``make signoff`` stands unmeasured.
