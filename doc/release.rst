Aubisque-BOD releases
=====================

Release 1.2
-----------

Release 1.2 is the block ``bod_top`` with its four copies of the
hardened partition ``bod_chan``, routed to GDS in ASAP7 at 1.0 GHz at SS
in F, S and scan shift, with the RTL repairs of commit ``f83978c``: a
frequency change drops held RESYNCs that can no longer pair once every
other rank has answered its drain entry, so that the drain ends after a
lane reset (release 1.1 could hang there); a halt lets an issued
COMPUTE's four write beats finish; and the core reset clears the host
command valids, so that no command sampled after ``core_rst_n`` falls
reaches a partition. Both levels pass the sign-off command under the
release bars. The design as a whole is not signed off, because one of
the project's own checks still misses on the same databases: flat
timing, with hold at FF in shift -15.8 ps at 711 host input endpoints,
within the -20.0 ps that release 1.1 listed.

Databases and commits
~~~~~~~~~~~~~~~~~~~~~

The steps of ``make signoff`` ran one after another at commit
``42f53b4`` in a fresh checkout with an empty ``build/``, from 00:58 UTC
on 2026-12-30 to the hand-off at 04:36 (3 h 38 min), with its thread
counts (``runs/top_r16.rst``).

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - level
     - run
     - made by
     - sign-off
   * - ``bod_chan``
     - ``chan_clean_r4``
     - ``make signoff``'s first step at ``42f53b4``; the same ECO swaps
       and sign-off figures as ``chan_clean_r3``
     - ``SIGNOFF PASS`` under ``--release``, 28 checks passed
       (``runs/chan_clean_r4_release.txt``)
   * - ``bod_top``
     - ``top_r16``
     - ``make signoff``'s steps at ``42f53b4``, on the partition's
       global-route views up to detailed routing, then the ECO's twelve
       passes and the finish stage on its final views
     - ``SIGNOFF PASS`` under ``--release``, 30 checks passed
       (``runs/top_r16_release.txt``)

============================== ================ ================
figure                         ``bod_chan``     ``bod_top``
============================== ================ ================
setup slack at SS, all modes   2.0 ps           17.5 ps
hold slack, all corners        2.1 ps           3.2 ps
clock slew at TT               35.1 ps          49.5 ps
clock port skew at SS          15.0 ps          39.4 ps
static IR drop, worst rail     0.34%            1.81%
power at the workload          18.3 mW          166.1 mW
placed standard cells          44,538           32,247
SLVT share                     14.7%            16.3%
============================== ================ ================

The partition's utilization after routing is 57.65% (final layout check).

Own checks
~~~~~~~~~~

``scripts/own_checks.sh`` ran beside the top's sign-off on the same two
final databases: 16 checks passed and one failed.

================================ ======== ==================================================
check                            result   figure
================================ ======== ==================================================
clock trees, both levels,        pass     top's core registers 692.1 ps mean at SS with
F, S and shift                            59.7 ps of skew in F; DFI slices 412.5 to
                                          415.5 ps
port check                       pass     output hold at FF 10.9 ps, setup at SS 59.0 ps
                                          (DFI 2)
flat timing                      open     every mode and corner met but shift at FF: hold
                                          -15.8 ps at 711 host input endpoints; every scan
                                          input met; core over both levels 696.7 ps mean
                                          at SS with 59.7 ps of skew, 474.2 ps with 66.6 ps
                                          at FF (F)
final layout                     pass     partition 57.65%, 44,538 cells; top 32,247
scan shift, 35 chains            pass     every chain of both final netlists
port owners, both levels         pass     every port and partition pin from its own unit
switching on the sources         pass     no mux output pulse under 450 ps (500 ps), no
                                          data lost
switching at gate level (SDF)    pass     shortest mux pulse 484 ps at SS, 495 ps at FF
four-state reset                 pass     no control output unknown after reset
mux select proof                 pass     the three rules of the core mux's exceptions
================================ ======== ==================================================

Hand-off
~~~~~~~~

``make handoff`` built ``build/handoff`` from the two sign-off runs
above and checked every input against the checksums that sign-off
recorded; the partition views in it are the files that the top's
sign-off read. What each file is for is given in the Aubisque-BOD
integration notes, section Hand-off views. The manifest
(``manifest.tsv``) names run ``signoff`` and commit ``42f53b4`` for every
file; the table below is its summary.

======================= ======== ======================= ============ ======= =================
file                    level    view                    corner, mode verdict SHA-256, first 16
======================= ======== ======================= ============ ======= =================
``bod_chan.gds``        bod_chan gds                     -            PASS    47466c80b137dffc
``bod_top.gds``         bod_top  gds                     -            PASS    8afe8894cfb1167e
``bod_chan.lef``        bod_chan lef                     -            PASS    ada27d31751d859f
``bod_chan_slow.lib``   bod_chan liberty                 SS           PASS    35c603b594462e02
``bod_chan_typ.lib``    bod_chan liberty                 TT           PASS    6042f084ea6fa19f
``bod_chan_fast.lib``   bod_chan liberty                 FF           PASS    2e07aadd1056be4f
``bod_chan.v``          bod_chan netlist                 -            PASS    7e9d13b6c5cf807e
``bod_chan.pg.v``       bod_chan netlist with power pins -            PASS    c3327e59cbc254df
``bod_top.v``           bod_top  netlist                 -            PASS    445c8f032d3ac255
``bod_top.pg.v``        bod_top  netlist with power pins -            PASS    a26874725ab77749
``bod_chan_slow.spef``  bod_chan spef                    SS           PASS    795b056e5219d769
``bod_chan_typ.spef``   bod_chan spef                    TT           PASS    795b056e5219d769
``bod_chan_fast.spef``  bod_chan spef                    FF           PASS    795b056e5219d769
``bod_top_slow.spef``   bod_top  spef                    SS           PASS    b29196ac17e48a49
``bod_top_typ.spef``    bod_top  spef                    TT           PASS    b29196ac17e48a49
``bod_top_fast.spef``   bod_top  spef                    FF           PASS    b29196ac17e48a49
``bod_chan_func_f.sdc`` bod_chan sdc                     func_f       PASS    3960823e11e728de
``bod_chan_func_s.sdc`` bod_chan sdc                     func_s       PASS    8c81713eea3a499e
``bod_chan_shift.sdc``  bod_chan sdc                     shift        PASS    ea817ba22c774588
``bod_top_func_f.sdc``  bod_top  sdc                     func_f       PASS    bcb835faccd50637
``bod_top_func_s.sdc``  bod_top  sdc                     func_s       PASS    1ebb6b79ff9b0844
``bod_top_shift.sdc``   bod_top  sdc                     shift        PASS    b99792709ad1eb1d
``switch.log``          bod_top  switching simulation    -            exit 0  234e21ea9a2a1fa3
``switch_gate.log``     bod_top  switching simulation    -            exit 0  0b06b51bb2f96163
======================= ======== ======================= ============ ======= =================

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - what
     - change
     - record
   * - RTL
     - the three repairs above, each with a bench test that fails on the
       sources before them
     - ``runs/bench_reset_tests.rst``
   * - core tree
     - the tree step estimates clock wires at the extraction's figures;
       branch buffers far from their loads moved towards them; a target
       for each branch in the balance after global routing
     - ``runs/top_r15.rst``
   * - ECO
     - twelve passes: a pass at SS places delay cells ahead of the routed
       pass; the shift pass brings the partitions' scan clock towards the
       top's at FF; the host pass holds the host inputs 25 ps longer with
       swaps along the whole path; the core scan inputs are held 25 ps
       longer in the passes at FF that place delay cells, and 20 ps in the
       scan pass
     - ``runs/top_r15.rst``, ``runs/top_r16.rst``
   * - port check
     - met (release 1.1: F at SS output setup -37.5 ps)
     - ``runs/top_r16.rst``

Open items
~~~~~~~~~~

=============================== ================================================================
item                            figure and cause
=============================== ================================================================
flat timing                     Shift at FF: hold -15.8 ps at 711 host input endpoints
                                (``host_a_wr_data``, ``host_b_wr_data``, ``host_b_cmd``), within
                                release 1.1's listed -20.0 ps. The budgets in shift count from
                                ``scan_clk``'s mean over both levels, which the partitions'
                                lane registers dominate and which at FF comes before the top's
                                input registers. The ECO's host pass holds these inputs 25 ps
                                longer at FF; 40 ps broke setup at SS in F by up to 43.8 ps
                                (run ``top_route_r13g``). Every scan input and every path from
                                a register meets.
SRAM timing and power           The register file has a typical view only, so every figure that
                                rests on it is an estimate.
=============================== ================================================================

Release 1.1
-----------

Release 1.1 is the block ``bod_top`` with its four copies of the
hardened partition ``bod_chan``, routed to GDS in ASAP7 at 1.0 GHz at SS
in F, S and scan shift, as one ``make signoff`` built it from a clean
checkout (``runs/make_signoff_clean_r2.rst``). Both levels pass the
sign-off command under the release bars: ``signoff run --release`` gave
``SIGNOFF PASS`` at each level in that run. The design as a whole is not
signed off, because two of the project's own checks still miss on the
same databases after three recorded attempts each (the port check and
flat timing); they are listed at the end with their figures.

Databases and commits
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone from 22:37 UTC on 2026-12-27 to
04:20 the next day (5 h 43 min). The clone began at ``0a3e869`` and was
fast-forwarded during the first step to ``745b228``; the commits between
change the sign-off runs' flag, ``runs/signoff.csv`` and documents, which
no build step reads (the run's record gives each file).

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - level
     - run
     - made by
     - sign-off
   * - ``bod_chan``
     - ``chan_clean_r2``
     - ``make signoff`` at ``745b228``: run 13's partition up to its
       detailed routing, then the committed swap ECO (69 hold swaps at
       FF, one setup swap at SS) and the finish stage; the views are byte
       for byte those of run 13
     - ``SIGNOFF PASS`` under ``--release``, 28 checks passed, record 22
       of 22 figures within bounds (``runs/make_signoff_clean_r2_chan.txt``)
   * - ``bod_top``
     - ``top_clean_r2``
     - ``make signoff`` at ``745b228``, on the partition's global-route
       views up to detailed routing, then the ECO's eight passes and the
       finish stage on its final views; every database equal to run 13h's
     - ``SIGNOFF PASS`` under ``--release``, 30 checks passed, record 22
       of 22 figures within bounds (``runs/make_signoff_clean_r2_top.txt``)

============================== ================ ================
figure                         ``bod_chan``     ``bod_top``
============================== ================ ================
setup slack at SS, all modes   0.8 ps           2.8 ps
hold slack, all corners        2.0 ps           4.0 ps
clock slew at TT               50.9 ps          50.9 ps
static IR drop, worst rail     0.39%            1.54%
power at the workload          18.4 mW          165.7 mW
placed standard cells          44,745           31,890
utilization                    57.87%           66.1%
============================== ================ ================

Own checks
~~~~~~~~~~

``make signoff`` ran the project's own checks (``scripts/own_checks.sh``)
on the same two final databases.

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
mux select proof                 pass     the three rules of the core mux's exceptions
port check                       open     F at SS output setup -37.5 ps (host), -17.5 ps
                                          (DFI); FF hold met (9.5 ps); S met
flat timing                      open     every mode and corner met but shift at FF: hold
                                          -20.0 ps at 447 host input endpoints; core over
                                          both levels 693.7 ps mean at SS with 68.4 ps of
                                          skew in F
================================ ======== ==================================================

Hand-off
~~~~~~~~

``make signoff`` built ``build/handoff`` as its last step from the two
sign-off runs above, and checked every input against the checksums that
sign-off recorded; the partition views in it are the files that the
top's sign-off read. What each file is for is given in the Aubisque-BOD
integration notes, section Hand-off views. The manifest
(``manifest.tsv``) names run ``signoff`` (the sign-off runs of ``make
signoff``) and commit ``745b228`` for every file; the table below is its
summary. Each level's three SPEF files are one extraction, as sign-off
wrote them.

======================= ======== ======================= ============ ======= =================
file                    level    view                    corner, mode verdict SHA-256, first 16
======================= ======== ======================= ============ ======= =================
``bod_chan.gds``        bod_chan gds                     -            PASS    172189b0be029869
``bod_top.gds``         bod_top  gds                     -            PASS    8390927cafcb36c7
``bod_chan.lef``        bod_chan lef                     -            PASS    ada27d31751d859f
``bod_chan_slow.lib``   bod_chan liberty                 SS           PASS    af20757e9707e731
``bod_chan_typ.lib``    bod_chan liberty                 TT           PASS    e675bebe5ab7ac40
``bod_chan_fast.lib``   bod_chan liberty                 FF           PASS    9020b9c743dea976
``bod_chan.v``          bod_chan netlist                 -            PASS    a3196dba5f26e219
``bod_chan.pg.v``       bod_chan netlist with power pins -            PASS    27be6c0ee74c3e4b
``bod_top.v``           bod_top  netlist                 -            PASS    520239b402b9fdbe
``bod_top.pg.v``        bod_top  netlist with power pins -            PASS    df18313bdc2a5777
``bod_chan_slow.spef``  bod_chan spef                    SS           PASS    9cec0a5039062c6c
``bod_chan_typ.spef``   bod_chan spef                    TT           PASS    9cec0a5039062c6c
``bod_chan_fast.spef``  bod_chan spef                    FF           PASS    9cec0a5039062c6c
``bod_top_slow.spef``   bod_top  spef                    SS           PASS    66a9b844ed5e7d93
``bod_top_typ.spef``    bod_top  spef                    TT           PASS    66a9b844ed5e7d93
``bod_top_fast.spef``   bod_top  spef                    FF           PASS    66a9b844ed5e7d93
``bod_chan_func_f.sdc`` bod_chan sdc                     func_f       PASS    3960823e11e728de
``bod_chan_func_s.sdc`` bod_chan sdc                     func_s       PASS    8c81713eea3a499e
``bod_chan_shift.sdc``  bod_chan sdc                     shift        PASS    ea817ba22c774588
``bod_top_func_f.sdc``  bod_top  sdc                     func_f       PASS    bcb835faccd50637
``bod_top_func_s.sdc``  bod_top  sdc                     func_s       PASS    1ebb6b79ff9b0844
``bod_top_shift.sdc``   bod_top  sdc                     shift        PASS    b99792709ad1eb1d
``switch.log``          bod_top  switching simulation    -            exit 0  234e21ea9a2a1fa3
``switch_gate.log``     bod_top  switching simulation    -            exit 0  d9c7dc54adc301fe
======================= ======== ======================= ============ ======= =================

Open items
~~~~~~~~~~

=============================== ================================================================
item                            figure and cause
=============================== ================================================================
port check                      F at SS: output setup -37.5 ps at ``host_b_status[8]`` and
                                -17.5 ps at the DFI outputs, three outputs short of the PHYs'
                                SS edge in all; FF hold met at every port. The top's core tree
                                gives 378 to 434 ps at FF for 689 to 746 ps at SS (a ratio of
                                0.52 to 0.63, the model tree 0.72), so the outputs' hold delay
                                at FF costs 1.6 to 2 times as much at SS; ``host_b_status[8]``
                                is driven from ``u_host_a`` across the die, since synthesis
                                merged both interfaces' identical status flops. Three attempts
                                (runs 13e, 13f, 13g/13h) in ``signoff/pending``.
flat timing                     Shift at FF: hold -20.0 ps at 447 host write data input
                                endpoints, whose budget counts from a partition lane register
                                about 88 ps before the top's input registers at FF (the scan
                                trunk to the lane trees is RVT). Every register-to-register
                                path meets in every mode and corner. Three attempts (runs
                                13c/13d, 13e/13f, 13g/13h) in ``signoff/pending``.
SRAM timing and power           The register file has a typical view only, so every figure that
                                rests on it is an estimate.
=============================== ================================================================

Build, closure and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean build
^^^^^^^^^^^^^^^

The release's ``make signoff`` ran in a fresh clone
(``runs/make_signoff_clean_r2.rst``). It built both levels from the
sources in one run of 5 h 43 min on this machine, with the partition's
detailed routing (2 h 16 min) on its critical path. The time of each step
is given in ``runs/make_signoff_clean_r2_stages.rst``. The release's top
(``top_clean_r2``) equals run 13h (``runs/top_r13g_eco.rst``) database
for database. Its partition (``chan_clean_r2``) is run 13's but for 21
flops that the committed ECO swaps for hold, with the same views and
sign-off figures.

``make signoff`` exits with status 2 while the port check and flat timing
fail. Both sign-off verdicts and the hand-off are made before it exits.

A fresh clone passed CI (``.ci/run``, empty ``HOME``, 14 checks, 28 min
38 s) at commit ``a2bc917`` with four cores, as it had at ``c212479``,
``58f642c``, ``2c5a980``, ``4f62d2b``, ``a40bf58``, ``3576de6``,
``a5ec4cf`` (with one core), ``5354b25``, ``7096c2a`` and ``daebc0c``.

The top's mutation check passes. Its one survivor (``rtl/top/bod_top.sv``,
line 182, ``u_freq.host_idle`` stuck at 1) has no effect at the ports, as
a port-level check of reads across the clock switch and a stress run
showed (``runs/mutants.rst``).

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit ``4557f84``. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen sources
synthesize to 40,979 cells and 7,315 um2 for ``bod_chan``, and 19,434 cells
and 2,954 um2 for ``bod_top`` besides its four partitions and eight register
files (standard cells only, before scan, tree and repair). Coverage at
freeze is 100% of lines and 99.3% of branches for ``bod_chan`` and 99.8%
and 99.2% for ``bod_top``, from the sign-off coverage check.

Layout pictures
^^^^^^^^^^^^^^^

The picture in the README is the finished top of run ``top_route_r13h``,
whose database the release's top equals, with its standard cells coloured
by unit. It shows the four partitions along the south edge, the DFI
slices under them, and the eight SRAMs in four face-to-face pairs in the
strip above, with the host interfaces, the accumulator, the return
alignment and the reducer around them. ``runs/chan_r13_units.png`` is the
partition of run 13 in the same colours (the release's partition has the
same cells in the same places, 21 of them at another threshold), and
``runs/congestion_r11.png`` holds both levels' congestion maps on the
global routes of run 11. The pictures are made by
``scripts/unit_picture.tcl`` and ``scripts/picture_row.py`` 
(``make chan-units``, ``make top-units IMAGE_STAGE=6_final``).

Closure by class of miss
^^^^^^^^^^^^^^^^^^^^^^^^

The closure work went class by class, at the causes, in runs 11 to 13d
(``runs/chan_r11.rst``, ``runs/chan_r12.rst``, ``runs/chan_r13.rst``,
``runs/top_r11.rst``, ``runs/top_r12.rst``, ``runs/top_r13.rst``,
``runs/top_r13_eco.rst``). Later runs are listed under After release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - class of miss
     - what runs 11 to 13d change
     - state
   * - core clock across the hierarchy
     - the partitions' core pins on a matched trunk with a buffer beside each
       pin, the SRAM clocks on leaf-level drivers, one shared balance chain
       after the mux and a short one for the earlier branch, balanced on the
       global routes; on the routed top the balancing chains take slower
       thresholds until both branches reach 688 ps, since extraction put the
       routed trees about 10% faster than the global routes
     - met: top's registers 689.1 ps, skew 69.5 ps; flat over both levels
       694.5 ps mean with 69.5 ps of skew (run 13d)
   * - clock slew
     - the top's leaves at 20 registers within 40 um; leaves over 75 ps at SS
       split and their inputs repeated at the tree step and on the global
       routes; clock sinks far from their leaf moved to a nearer one on the
       routed top
     - met: partition 50.9 ps, top 51.3 ps at TT (sign-off clocks passes at
       both levels)
   * - scan enable slew
     - ``scan_en`` by region at both levels, each region halved until it holds
       at most 64 pins; a scan hop's driver over the slew limit takes a faster
       threshold
     - met at both levels (sign-off electrical)
   * - hold on scan hops, partition utilization
     - chains ordered by clock leaf after the tree; the partition's die sized
       for 62% at the outline goal
     - partition run 13: 443 hold buffers at the tree step (6,567 in run 10),
       57.87% routed (68.07% in run 10)
   * - hold repair at the top
     - the tree step repairs setup alone, and hold is repaired on the global
       routes one corner a session, where each DFI slice's generated clock
       takes its own corner's latency
     - 2,841 hold buffers on the global routes (5,452 at run 12's tree step)
       and 297 in the ECO; the routed top's 27,618 cells against 19,434
       synthesized
   * - partition slack
     - repair on the global routes with the constraints read there; the lane
       inputs take 170 ps of the cycle and 75 ps of held delay from the top;
       the ECO swaps thresholds alone
     - signed off: setup 0.8 ps, hold 2.0 ps (run 13)
   * - top slack
     - clock balance and hold by threshold swaps on the routed top (launching
       and capturing registers too), then 297 hold buffers at FF with every
       net routed again, the swap passes again, and a hold pass on the shift
       constraints
     - signed off: setup 0.16 ps, hold 0.10 ps (run 13d); setup 2.8 ps, hold
       4.0 ps under the release bars (release 1.1, the databases of run 13h)
   * - flat timing in every mode
     - each partition's own exceptions carried per mode, registers behind
       clock gates held open timed; the partitions' scan clock balanced in
       shift to the top's registers; from run 13e 6 ps more hold margin at the
       partitions' pins in the ECO; from run 13g SLVT delay cells on the host
       input paths
     - open: F setup -5.7 ps, FF hold -3.2 ps, shift FF hold -28.7 ps (run
       13d); every register path and F at SS met, shift FF hold -20.0 ps at
       the host write data inputs (run 13h)
   * - port check at FF
     - the PHYs' clocks at FF take the FF insertion of a library tree that
       gives 700 and 420 ps at SS (502.1 and 300.7 ps, Aubisque-BOD interface,
       section Port timing); from run 13e every output held to the PHYs' FF
       edge and, from 13f, due at their SS edge in the ECO; from 13g the port
       paths' delay cells SLVT and none at a port's load
     - open: FF output hold -74.2 ps (host), about -40 ps (DFI) (run 13d); FF
       hold met, F SS output setup -37.5 ps at one host output and -17.5 ps at
       the DFI outputs, three outputs short in all (run 13h)
   * - run time
     - the top is placed, clocked and globally routed on the partition's
       global-route views while the partition routes; ECO by threshold swaps,
       and one routed pass that routes every net from its guides; the
       partition's sign-off beside the top's ECO and the own checks beside the
       top's sign-off
     - met: ``make signoff`` from a clean checkout in 5 h 43 min (partition to
       its views 3 h 23 min with detailed routing 2 h 16 min on ten threads;
       top's detailed routing 1 h 21 min on five beside it; top's ECO 1 h 13
       min with the routed pass 58 min on ten; top's sign-off 48 min; own
       checks 1 h 0 min), ``runs/make_signoff_clean_r2.rst``

Open items in detail
^^^^^^^^^^^^^^^^^^^^

The port check holds the host and DFI ports against PHY clocks with 700
and 420 ps of insertion at SS and 502.1 and 300.7 ps at FF. On release
1.1's databases output hold at FF is met at every host and DFI output in
F and S (9.5 ps at the DFI outputs), and S meets at SS, as do the host
inputs. In F at SS output setup is -37.5 ps at ``host_b_status[8]`` and
-17.5 ps at the DFI outputs. The ECO's last pass at SS left three outputs
short of the PHYs' SS edge (``host_b_status[8]`` -37.5 ps,
``host_a_rd_tag[6]`` -0.1 ps, ``dfi2_wrdata[33]`` -16.5 ps). On release
1.0's run 13d output hold at FF was -74.2 ps (host) and about -40 ps
(DFI).

The top's core tree gives 378 to 434 ps at FF for 689 to 746 ps at SS, a
ratio of 0.52 to 0.63, where the model tree of buffers and wire gives
0.72. Every output therefore needs hold delay at FF, which costs 1.6 to 2
times as much at SS. ``host_b_status[8]`` is driven from ``u_host_a``
across the die, with about 190 ps of repeated wire at SS on top of its
hold delay, because synthesis merged the two interfaces' identical flops
of status bits 8 and 9 into ``u_host_a``'s. In the synthesized netlist
(``1_2_yosys.v``) ``host_b_status[8]`` and ``[9]`` are buffers of
``host_a_status[8]`` and ``[9]``.

The three attempts (runs 13e, 13f, and 13g with 13h) are recorded in
``runs/top_r13e_eco.rst`` and ``runs/top_r13g_eco.rst``, and the
release's top repeats run 13h.

======== ============================================== ================ ================
run      change in the ECO                              FF output hold   F SS output setup
                                                        (host, DFI)      (host, DFI)
======== ============================================== ================ ================
13e      outputs held to the PHYs' FF edge              -3.8, -8.1 ps    -39.2, -15.7 ps
13f      outputs also due at the PHYs' SS edge in the   met              -41.7, -20.5 ps
         passes at SS (the delay cells came out RVT
         at the ports' load)
13g      the port paths' delay cells swapped to SLVT    met              -29.5, -17.6 ps
         after each hold repair round, none at a
         port's load, host inputs held 40 ps longer
         at FF, which broke setup at the host inputs
13h      the same swaps, host inputs held 10 ps         met              -37.5, -17.5 ps
         longer at FF
======== ============================================== ================ ================

The next step is a core tree whose FF/SS ratio is the model's, with its
delay in wire, at the clock tree step. The status flops of each interface
should also be kept apart in synthesis, so that ``host_b_status`` is
driven from ``u_host_b``'s side.

Flat timing reads both levels' final netlists and SPEF in one session,
with every driver annotated. On release 1.0's levels (runs 13d and 13)
setup in F at SS was -5.7 ps (47 ``host_b`` input endpoints), hold in F
and S at FF -3.2 ps (29 endpoints between the partitions' pins and the
top's registers), and hold in shift at FF -28.7 ps (397 host input
endpoints). On run 13h, whose figures the release's databases repeat,
every register-to-register path meets in every mode and corner (setup
2.8 ps in F at SS, hold 0.9 ps at FF), and so do the host inputs in F at
SS. In shift at FF the host write data inputs miss hold by 20.0 ps at 447
endpoints. The core tree over both levels is 693.7 ps mean with 68.4 ps
of skew at SS in F, and the lane trees with their slices 397.0 to 397.5
ps with 48.3 ps.

The host write data inputs' budgets count from the flat mean of the
clock. In shift at FF that is a partition lane register about 88 ps before
the top's input registers, because the scan trunk to the partitions' lane
trees is RVT (FF/SS about 0.55) and the top's core tree about 0.65. In F
at SS the flat reference is 5 ps later than the top's. The 30 to 40 ps of
extra hold delay at FF that shift needs costs about twice that at SS in F
with delay cells of any threshold (run 13g met shift at the host inputs
and missed setup by 49.1 ps at 97 of them in F at SS).

The three attempts (runs 13c with 13d, 13e with 13f, and 13g with 13h)
are recorded in ``runs/top_r13_eco.rst``,
``runs/top_r13e_eco.rst`` and ``runs/top_r13g_eco.rst``.

============ ======================================================
runs         change
============ ======================================================
13c and 13d  scan clock balanced in shift at SS, hold margins
13e and 13f  6 ps more hold margin at the partitions' pins, which
             met every register path
13g and 13h  SLVT delay cells on the host input paths, with 40 and
             10 ps more input hold at FF
============ ======================================================

The next step is the scan trunk to the partitions' lane trees built with
the core tree's FF/SS ratio, at the clock tree step.

What the own checks measure
^^^^^^^^^^^^^^^^^^^^^^^^^^^

These checks measure what ``signoff run`` does not. Each has been seen to
fail on a bad input, as the last column says. They stand beside the
sign-off and are not part of it. ``scripts/own_checks.sh`` runs them in
three lanes side by side, and the proof alone after them.

In release 1.1, 13 of the 15 checks pass (the clock trees count once for
each level and mode). These are the clock trees of both levels in F, S and
shift (the top's core registers 688.8 ps mean with 68.4 ps of skew, DFI
slices 411.6 to 415.3 ps), the final layout, the scan shift of all 35
chains through both final netlists, the four-state reset, the switching
simulation on the sources and on the final netlists with SDF, and the
proof of the core mux's select rules. The port check and flat timing
miss.


.. list-table::
   :header-rows: 1
   :widths: 12 22 44 22

   * - check
     - script
     - what it measures
     - fails on
   * - clock trees
     - ``scripts/clock_tree_check.sh``
     - insertion (in F and S, where the PHYs' clocks run) and skew from each
       clock's input pin to every register, each level, corner and mode; clock
       slew at every tree pin
     - ``tests/cases/clock_bad``
   * - port insertion
     - ``scripts/clock_port_check.sh``
     - host and DFI ports against external clocks with 700 ps or 420 ps of
       latency at SS, and at FF the FF insertion of a library tree that gives
       those figures at SS (``scripts/phy_tree_latency.tcl``)
     - ``--trial``, and a clock RC file without a clock line
   * - flat timing
     - ``scripts/flat_timing.sh``
     - both levels' final netlists and SPEF in one session, with each
       partition's own exceptions per mode and the registers behind clock
       gates held open timed, every mode at SS and FF; the flat clock trees in
       F and S
     - a missing SPEF, netlist or partition SDC
   * - layout
     - ``scripts/check_floorplan.py --final``
     - partition utilization, channels, outline, SLVT share, pin sides, macro
       orientation, chains
     - ``tests/cases/final_bad`` in CI
   * - floorplan and scan
     - ``scripts/check_floorplan.py``
     - the same on the placed partition and the top's floorplan, with chain
       lengths and domains
     - ``tests/cases/floorplan_bad`` in CI
   * - scan shift
     - ``scripts/scan_shift_sim.sh``, ``scripts/scan_shift_top.sh``
     - a pattern through every chain of the final netlists, length and
       inversion
     - ``--bad`` (a cut chain)
   * - four-state reset
     - ``scripts/xcheck_sim.sh``
     - no control output or clock root unknown after reset, in Icarus
     - ``--bad``
   * - switching
     - ``scripts/switch_sim.sh``
     - F to S to F under traffic: no mux output pulse under 450 ps, no data
       lost
     - ``--bad``
   * - switching at gate level
     - ``scripts/switch_gate_sim.sh`` (``make switch-gate``)
     - the five clock muxes cut from the final netlists with their input
       cones, SDF from both levels at SS and FF, 16 changes F to S and back in
       Icarus: no mux output pulse under 450 ps. No traffic, so no data check:
       Icarus cannot compile the bench, Verilator ignores delays, and the
       whole netlist (241,275 cells) took over 6 GB in Icarus
     - ``--bad`` (the S enable of one mux forced on, and an SDF with its OR
       100 ps late)
   * - mux select
     - ``scripts/mux_select_proof.sh``
     - the three rules under which the two exceptions inside one clock are
       harmless, proved in SymbiYosys
     - ``--bad``

Release 1.0
-----------

Release 1.0 stands below as it was made, with top run 13d and partition
run 13, which were built stage by stage; release 1.1 replaces it.

Release 1.0 is the block ``bod_top`` with its four copies of the hardened
partition ``bod_chan``, routed to GDS in ASAP7 at 1.0 GHz at SS in F, S
and scan shift. Both levels pass the sign-off command: each gave
``SIGNOFF PASS`` in a whole recorded ``signoff run`` and again under the
release bars (``signoff run --release``). The design as a whole
is not signed off yet, because two of the project's own checks stay open
(the port check at FF and flat timing across the two levels) and
``make signoff`` has not been run whole from a clean checkout. The open
items are listed at the end with their figures.

Databases and commits
~~~~~~~~~~~~~~~~~~~~~

Each level's final database was made by the committed flow of the commit
named here and judged whole by a recorded ``signoff run`` at the commit
named in the sign-off column. The figures in the README and in
``runs/signoff.csv`` come from these runs.

.. list-table::
   :header-rows: 1
   :widths: 12 16 34 20 18

   * - level
     - run
     - made by
     - sign-off, recorded
     - release bars
   * - ``bod_chan``
     - ``chan_route_r13``
     - the flow of commit ``17f764c``, from synthesis through the swap ECO
       and the finish stage
     - SIGNOFF PASS at ``891b03d``
     - SIGNOFF PASS under ``--release`` at ``12727b4`` (record compared, 22 of
       22 figures within bounds)
   * - ``bod_top``
     - ``top_route_r13d``
     - the flow of commit ``174b9ff`` through detailed routing (run 13b,
       on the views of ``chan_route_r13``), then the ECO of commit
       ``e65e55d`` (``make top-eco``) and the finish stage
     - SIGNOFF PASS at ``12727b4``, 29 checks passed
     - SIGNOFF PASS under ``--release`` at ``12727b4`` (30 checks passed,
       record compared, 22 of 22 figures within bounds)

The sign-off lines under the release bars are in
``runs/chan_route_r13_release.txt`` and ``runs/top_route_r13d_release.txt``.

The top's ECO is written in the Makefile (``make top-eco``) as the
sequence of passes that made this database from run 13b's routed top
(``5_3_fillcell.odb``). The passes were run one by one with the same
settings, the routed pass on ten threads as the Makefile pins it, not as
one make target. ``make signoff``
rebuilds both levels from a clean checkout, runs ``signoff run`` on each,
the own checks and the hand-off. It has not been run whole from a clean
checkout, so it has not been shown that it reproduces these figures within
the record check's bounds.

Own checks
~~~~~~~~~~

The project's own checks (``scripts/own_checks.sh``) ran on the same two
final databases.

=============================== ======== =============================================================
check                           result   figure
=============================== ======== =============================================================
clock trees, both levels,       pass     top's core registers 689.1 ps mean at SS with 69.5 ps of
F, S and shift                           skew; DFI slices 411.3 to 414.2 ps with 10.0 to 11.4 ps
final layout                    pass     top 27,618 cells, SLVT 6.9%; partition 57.87% utilization
scan shift, 35 chains           pass     every chain of both final netlists, lengths and inversions
switching at gate level         pass     shortest mux pulse 483 ps at SS and 496 ps at FF
switching on the sources        pass     shortest mux pulse 500 ps, no data lost
four-state reset                pass     no control output unknown after reset
mux select proof                pass     the three rules of the core mux's exceptions proved
port check                      open     met at SS; at FF output hold -74.2 ps (host) and -39.5 to
                                         -41.8 ps (DFI)
flat timing                     open     core over both levels 694.5 ps with 69.5 ps of skew (met);
                                         F setup -5.7 ps at SS, hold -3.2 ps at FF, shift hold -28.7 ps
                                         at FF
=============================== ======== =============================================================

Hand-off
~~~~~~~~

``make handoff`` built ``build/handoff`` from the two recorded sign-off
runs, and checked every input against the checksums that sign-off
recorded. What each file is for is given in the Aubisque-BOD integration
notes, section Hand-off views. The manifest (``manifest.tsv``) gives each
file's level, view, corner or mode, run, verdict, commit, origin and
SHA-256. The table below is its summary for this release.

The hand-off was built at commit ``9d55432``. The partition's files come from
run ``chan_route_r13`` and the top's from ``top_route_r13d``.

======================== ========== ======================== ================ ======== ================
file                     level      view                     corner, mode     verdict  SHA-256, first 16
======================== ========== ======================== ================ ======== ================
``bod_chan.gds``         bod_chan   gds                      -                PASS     4313674f99b819cc
``bod_top.gds``          bod_top    gds                      -                PASS     17456b7c1766cd25
``bod_chan.lef``         bod_chan   lef                      -                PASS     ada27d31751d859f
``bod_chan_slow.lib``    bod_chan   liberty                  SS               PASS     af20757e9707e731
``bod_chan_typ.lib``     bod_chan   liberty                  TT               PASS     e675bebe5ab7ac40
``bod_chan_fast.lib``    bod_chan   liberty                  FF               PASS     9020b9c743dea976
``bod_chan.v``           bod_chan   netlist                  -                PASS     280859388e730d5b
``bod_chan.pg.v``        bod_chan   netlist with power pins  -                PASS     8f8d0a0ffe7d6deb
``bod_top.v``            bod_top    netlist                  -                PASS     8c82564ed17bfa77
``bod_top.pg.v``         bod_top    netlist with power pins  -                PASS     a0e58eb0fc415586
``bod_chan_slow.spef``   bod_chan   spef                     SS               PASS     c6ff95a151218ef4
``bod_chan_typ.spef``    bod_chan   spef                     TT               PASS     c6ff95a151218ef4
``bod_chan_fast.spef``   bod_chan   spef                     FF               PASS     c6ff95a151218ef4
``bod_top_slow.spef``    bod_top    spef                     SS               PASS     69a2e7dc0bfb4a1a
``bod_top_typ.spef``     bod_top    spef                     TT               PASS     69a2e7dc0bfb4a1a
``bod_top_fast.spef``    bod_top    spef                     FF               PASS     69a2e7dc0bfb4a1a
``bod_chan_func_f.sdc``  bod_chan   sdc                      func_f           PASS     3960823e11e728de
``bod_chan_func_s.sdc``  bod_chan   sdc                      func_s           PASS     8c81713eea3a499e
``bod_chan_shift.sdc``   bod_chan   sdc                      shift            PASS     ea817ba22c774588
``bod_top_func_f.sdc``   bod_top    sdc                      func_f           PASS     bcb835faccd50637
``bod_top_func_s.sdc``   bod_top    sdc                      func_s           PASS     1ebb6b79ff9b0844
``bod_top_shift.sdc``    bod_top    sdc                      shift            PASS     b99792709ad1eb1d
``switch.log``           bod_top    switching simulation     -                exit 0   234e21ea9a2a1fa3
``switch_gate.log``      bod_top    switching simulation     -                exit 0   cac016b80c5a9f47
======================== ========== ======================== ================ ======== ================

Open items
~~~~~~~~~~

=============================== ================================================================
item                            figure and cause
=============================== ================================================================
port check at FF                Output hold -74.2 ps (F) and -75.6 ps (S) at the host outputs
                                and -39.5 to -41.8 ps at the DFI outputs, against the PHYs'
                                insertion of 502.1 ps and 300.7 ps at FF. The top's core tree
                                gives 434 ps at FF for 689 ps at SS, where the model tree gives
                                502 ps for 700 ps, because much of its delay is in short
                                balancing stages. The outputs need about 75 ps (host) and 40
                                ps (DFI) of hold delay at FF, or a tree with more of its delay
                                in wire. Runs 13e to 13h: see After release 1.0.
flat timing                     Setup -5.7 ps in F at SS at the host_b write data inputs (47
                                endpoints), whose budget counts from the mean over both
                                levels. Hold -3.2 ps at FF on 29 paths between the partitions'
                                pins and the top's registers, where flat timing reads a
                                partition's inside 4 to 6 ps worse than its views. Hold
                                -28.7 ps at FF in shift at the host write data inputs (397
                                endpoints), because the scan clock to the partitions was
                                balanced at SS with RVT swaps, which are relatively faster at
                                FF. Runs 13e to 13h met every register path; see After
                                release 1.0.
``make signoff`` from a clean   Not run whole. The released levels were built stage by stage
checkout                        with the committed scripts. A first run in a fresh clone
                                reproduced both levels exactly up to their global routes and
                                was stopped in the partition's detailed routing. The top's ECO
                                as committed after the release makes run 13h; run 13d comes
                                from the ECO of commit ``e65e55d``.
SRAM timing and power           The register file has a typical view only, so every figure that
                                rests on it is an estimate.
=============================== ================================================================

After release 1.0
~~~~~~~~~~~~~~~~~

Four ECO runs of the top followed on run 13d's ECO inputs, with the same
partition (``runs/top_r13e_eco.rst``, ``runs/top_r13g_eco.rst``). None
replaces run 13d in this release.

======== =========================================== ==========================================
run      what changed                                result
======== =========================================== ==========================================
13e      every host and DFI output held to the       port check: FF output hold -3.8 ps (host),
         PHYs' FF edge in the ECO's hold passes,     -8.1 ps (DFI); F SS output setup -39.2 ps
         6 ps more hold margin at the partitions'    and -15.7 ps; flat: every register path
         pins                                        met; sign-off slack and electrical passed
                                                     (``--only``, not a sign-off)
13f      outputs also due at the PHYs' SS edge in    ``SIGNOFF FAIL``, recorded at ``cae2561``:
         the passes at SS, 10 ps more FF margin,     shift hold -0.72 ps at one host input;
         hold cells asked from LVT and SLVT          port check: FF output hold met, F SS
                                                     output setup -41.7 ps (host), -20.5 ps
                                                     (DFI); flat: every register path met, host
                                                     inputs -4.0 ps (F, SS), -29.5 ps (shift, FF)
13g      the port paths' delay cells swapped to      sign-off slack failed (``--only``): setup
         SLVT after each hold repair round, no       -43.8 ps in F at SS at 50 host inputs; port
         delay cell at a port's load, host inputs    check: F SS output setup -29.5 ps (host),
         held 40 ps longer at FF                     -17.6 ps (DFI); flat: host inputs met in
                                                     shift, -49.1 ps in F at SS
13h      as 13g, host inputs held 10 ps longer at    ``SIGNOFF PASS``, recorded at ``c212479``,
         FF; the ECO as committed at ``6ffdc74``     29 checks; port check: FF output hold met,
                                                     F SS output setup -37.5 ps (host), -17.5 ps
                                                     (DFI), three outputs short; flat: met but
                                                     shift FF hold -20.0 ps at the host inputs
======== =========================================== ==========================================

The delay cells of both runs came out RVT (``HB4xp67_ASAP7_75t_R``),
although run 13f gave the repair only the LVT and SLVT libraries; their
delay at SS is two to three times that at FF, which is what leaves the
outputs short at the PHYs' SS edge. Runs 13g and 13h swap the port
paths' delay cells to SLVT after each repair round, and keep every delay
cell off a port's load. The records of runs 13f and 13h wrote their
figures to ``runs/signoff.csv``; the file kept those of run 13d, from
which the release was made, up to commit ``972b0d7``. Run 13h passes
sign-off (``runs/top_route_r13h_signoff.txt``) but is not released. Its
first ``--release`` run, at ``972b0d7``, passed 29 checks and failed the
record check alone, on run 13d's figures in ``runs/signoff.csv``; the
top's rows of that file now hold run 13h's figures, which the committed
flow builds.
