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

STAGE_TIMES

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
mux select proof                 MUX_PROOF
================================ ======== ==================================================

The two that fail are the open items of ``signoff/pending`` with the
figures of run 13h, which this run repeats.

Hand-off: HANDOFF

What it shows
-------------

SHOWS
