make signoff from a clean clone, second attempt
===============================================

What was run
------------

A fresh clone of the repository at commit ``0a3e869``, in a folder of its
own with ``build/`` a link to an empty folder under ``/var/cache``, ran
``make signoff`` from 22:37 UTC on 2026-12-27. The clone was
fast-forwarded twice while the first step ran:

* at 23:29 to ``f02cb40``: the top's rows of ``runs/signoff.csv`` hold
  run 13h's figures, which the committed ECO builds (the record check of
  a plain or a release ``signoff run`` compares against them), plus
  documents, the reason text of two pending rows and
  ``scripts/stage_times.py``;
* at 23:33 to ``745b228``: ``make signoff`` runs ``signoff run`` with
  ``--release`` (``SIGNOFF_FLAGS``).

No build step reads any of these files: the Makefile's recipes of the
first step (both levels through the partition's views and the top's
detailed routing) are the same at ``0a3e869`` and ``745b228``, and the
second and third steps, which read the Makefile again, ran at
``745b228``. The machine ran nothing else but one ``signoff run
--release`` of run 13h's files from 22:49 to 23:27
(``runs/top_route_r13h_release_r1.txt``), which took up to ten more
threads while the partition's tree step and global route ran.

Stage times
-----------

Each step's time is its log's birth to its last write (every step of
both levels, each sign-off run and each own check), as tabled by
``scripts/stage_times.py`` in ``runs/make_signoff_clean_r2_stages.rst``.
In short, all times UTC:

====================================================================== ============= ========== ======================
stage                                                                  from - to     time       threads
====================================================================== ============= ========== ======================
partition, synthesis to its global-route views                         22:37 - 23:34 57 min     ten
partition, detailed routing                                            23:32 - 01:47 2 h 16 min ten
partition, ECO, finish, views                                          01:48 - 02:00 12 min     ten
top on the global-route views, synthesis to the repaired global routes 23:35 - 00:31 56 min     five
top, detailed routing                                                  00:31 - 01:52 1 h 21 min five
partition sign-off, release bars                                       01:58 - 02:14 16 min     beside the top's ECO
top ECO, eight passes (the routed pass 58 min)                         02:01 - 03:14 1 h 13 min ten in the routed pass
top finish                                                             03:14 - 03:20 6 min
top sign-off, release bars                                             03:20 - 04:08 48 min     beside the own checks
own checks (flat timing 37 min, then the proof 23 min)                 03:20 - 04:20 1 h 0 min
hand-off                                                               04:20 - 04:20 14 s
whole of make signoff                                                  22:37 - 04:20 5 h 43 min
====================================================================== ============= ========== ======================

In the top's first stages placement took 13 min, the tree step 22 min
and the global route 11 min.

The critical path is the partition through its views (3 h 23 min), then
the top's ECO and finish (1 h 19 min) and the top's sign-off beside the
own checks (1 h 0 min). ``make signoff`` exited with status 2: both
sign-off runs passed and the hand-off was built, and the own checks
failed on the port check and flat timing.

Results
-------

Partition. ``signoff run --release`` in ``make signoff`` gave
``SIGNOFF PASS`` (28 checks passed, record 22 of 22 figures within
bounds; ``runs/make_signoff_clean_r2_chan.txt``). Up to its detailed
routing the partition is run 13's: its routing took the same path
(18,442 violations after the first iteration, 0 at the end) in
2 h 16 min on ten threads. The committed ECO then made 69 hold swaps at
FF where run 13 had 48: since commit ``13cec9c`` the ECO's hold swaps
take capturing registers as well as launching ones. The final netlist
differs from run 13's in 21 flops (``SDFHx1_ASAP7_75t_R`` where run 13
has ``SDFHx1_ASAP7_75t_L``); the LEF abstract and the three Liberty
views are byte for byte those of run 13, so the top's ECO read the same
views, and the sign-off figures equal run 13's to their recorded digits
(setup 0.8 ps, hold 2.0 ps).

Top. Every database of the top equals run 13h's, from the global route
(``5_1_grt_repaired.odb``) through each ECO pass to ``6_final.odb`` and
the final netlist (MD5 compared); its SPEF differs in the date line
alone, and its GDS in the partition's cells that it takes in.
``signoff run --release`` in ``make signoff`` gave ``SIGNOFF PASS``
(30 checks passed, record 22 of 22 figures within bounds; setup 2.8 ps,
hold 4.0 ps, 165.7 mW; ``runs/make_signoff_clean_r2_top.txt``), as run
13h's recorded run had (29 checks, the record then writing rather than
comparing).

Own checks on the same two databases:

================================ ======== ==================================================
check                            result   figure
================================ ======== ==================================================
clock trees, both levels,        pass     top's core registers 688.8 ps mean at SS with
F, S and shift                            68.4 ps of skew in F
final layout                     pass     partition 44,745 cells, SLVT 14.5%; top 31,890
                                          standard cells, SLVT 22.9%
scan shift, 35 chains            pass     every chain of both final netlists
switching on the sources         pass     no mux output pulse under 450 ps, no data lost
switching at gate level (SDF)    pass     shortest mux pulse 483 ps at SS, 495 ps at FF
four-state reset                 pass     no control output unknown after reset
port check                       fail     F at SS output setup -37.5 ps (host), -17.5 ps
                                          (DFI); FF hold met (9.5 ps); S met
flat timing                      fail     every mode and corner met but shift at FF: hold
                                          -20.0 ps at 447 host input endpoints; core over
                                          both levels 693.7 ps mean at SS with 68.4 ps of
                                          skew in F
mux select proof                 pass     the three rules of the core mux's exceptions
================================ ======== ==================================================

The two that fail are the open items of ``signoff/pending`` with the
figures of run 13h, which this run repeats.

Hand-off: ``make signoff`` built ``build/handoff`` (24 files, manifest
at commit ``745b228``) from the two sign-off runs above, after checking
every input against the checksums that sign-off recorded; the partition
views in it are the files that the top's sign-off read.

What it shows
-------------

* ``make signoff`` from a clean checkout gives ``SIGNOFF PASS`` under
  the release bars at both levels, builds the hand-off, and takes 5 h
  43 min on this machine (15 cores, 47 GB) with nothing else running
  but the first 38 minutes of one other sign-off run.
* Routing repeats exactly at a fixed thread count: the top's databases
  equal run 13h's, which was built stage by stage over two sessions, and
  the partition's routing equals run 13's.
* The partition of run 13 came from the ECO of an older commit; the
  committed ECO swaps 21 more flops for hold there, with the same views
  and sign-off figures.

Not shown: the run's memory peak (not logged; the two detailed routings
overlapped from 00:31 to 01:47, at 23.6 and 17.4 GB in earlier runs).
