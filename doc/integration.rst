Aubisque-BOD integration notes
==============================

``bod_top`` is placed as one hard block of 546.048 x 206.01 um with one
supply pair (VDD, VSS). It holds four copies of the hardened partition
``bod_chan`` (``u_chan0`` to ``u_chan3``, 128.736 x 129.33 um each, all R0) in
one row 8.064 um above its south edge, with channels of 6.048 um, and eight
``fakeregfile_128x64`` register files in the strip above them. The host PHY
lies to the north, each DRAM PHY under its partition to the south, and
the scan pins are on the east edge. Signals use M2 to M7 at the top and M2
to M6 inside a partition, so the chip routes over the block above M7 only.
What the block does at its ports is given in the Aubisque-BOD interface,
section Ports, and is not repeated here.

These notes go with release 1.2, whose hand-off ``make signoff``'s steps
built at commit ``42f53b4`` from a fresh checkout. Its partition is run
``chan_clean_r4`` and its top run ``top_r16``, both with the RTL repairs
of commit ``f83978c`` (Aubisque-BOD releases, release 1.2). Each level's
sign-off under the release bars ended with these lines::

    SIGNOFF PASS bod_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bod_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 12 10 11 11

   * - level
     - run
     - sign-off
     - worst setup
     - worst hold
     - cells routed
     - SLVT share
   * - ``bod_chan``
     - ``chan_clean_r4``
     - PASS, 28 checks passed
     - 2.0 ps
     - 2.1 ps
     - 44,538
     - 14.7%
   * - ``bod_top``
     - ``top_r16``
     - PASS, 30 checks passed
     - 17.5 ps
     - 3.2 ps
     - 32,247
     - 16.3%

The cell counts and SLVT shares come from the final layout check on the
same databases, which also found the partition at 57.65% utilization.
One of the project's own checks still misses on these databases (flat
timing, hold at FF in shift at the host inputs), so the block as a whole
is not signed off; it is listed under Open items. Figures that name
another run were read on an earlier release's databases and have not
been read again on release 1.2's.

Hand-off views
--------------

``make handoff`` collects the views from each level's final database as
sign-off judged it into ``build/handoff``, and ``make signoff`` runs it
last. It checks every input against the checksums that the sign-off runs
recorded, and fails on a missing input or one that differs. The manifest
(``manifest.tsv``) gives each file's level, view, corner or mode, run,
sign-off verdict, commit, origin and checksum.

================================================ ==============================================================
file                                             use
================================================ ==============================================================
``bod_top.gds``, ``bod_chan.gds``                each level's layout as sign-off read it
``bod_top.v``, ``bod_chan.v``                    final netlists, without physical-only cells
``bod_top.pg.v``, ``bod_chan.pg.v``              final netlists with power pins and every instance, for LVS
``bod_chan.lef``                                 the partition's abstract, as the top's sign-off read it
``bod_chan_slow.lib``, ``bod_chan_typ.lib``,     the partition's timing views at SS, TT and FF, one corner a
``bod_chan_fast.lib``                            session, as the top's sign-off read them
``bod_top_slow.spef`` and the rest               sign-off's extraction of each level, one file a corner
``bod_top_func_f.sdc`` and the rest              each level's constraints in F, S and shift, as sign-off read them
``switch.log``, ``switch_gate.log``              the switching simulations on RTL and on the final netlists
================================================ ==============================================================

Sign-off extracts each level once, with the platform's rules, which hold
one model, so the three SPEF files of a level are copies of one
extraction. The mode SDCs source the sign-off command's helper for port
budgets (``at_mean_arrival``), so a chip session without it must replace
those lines by the PHYs' paths (see Chip timing).

The kit gives ``fakeregfile_128x64`` as LEF and Liberty only, so the top's
GDS leaves its eight instances empty, and sign-off's DRC and LVS took them
as black boxes by their LEF pins (``top_r16``). The chip must supply
their layout.

Sign-off's DRC ran the deck on sampled windows, 231 of the top's 1,155
(``top_r16``) and 36 of the partition's 169 (``chan_clean_r4``).
It found no error apart from markers in the rules that stock blocks break
too, 17 rules at the top and 13 in the partition. The kit has no LVS deck,
so LVS traced the GDS's metal and vias to the cells' pins and extracted no
device. At the top the partitions were traced to their pins and not
checked inside, which the partition's own LVS covers.

Pins
----

Every signal pin sits on the die edge on a routing track of its own, on M5 along
the north and south edges and on M4 along the east edge. The top's pins
follow its partitions. Each rank's host pins lie straight above its
partition and each DFI port straight below it, in the same order as the
partition's pins. The listing was read from the routed database of run
``top_route_r13d`` and agrees with ``scripts/top_pins.tcl``. The
partitions sit at a pitch of 134.784 um.

.. list-table::
   :header-rows: 1
   :widths: 16 34 7 9 34

   * - interface
     - ports
     - pins
     - edge, layer
     - place
   * - host subchannel A
     - ``host_a_cmd_valid``, ``host_a_cmd``, ``host_a_wr_data``,
       ``host_a_rd_valid``, ``host_a_rd_tag``, ``host_a_credit``,
       ``host_a_rd_data``, ``host_a_status``
     - 756
     - north, M5
     - Rank 0 over ``u_chan0`` and rank 1 over ``u_chan1``, each from 1 um
       inside its partition's west edge to 1 um inside its east edge. In a
       rank the write side (valid, command, data) comes first from the
       west, then the read side (valid, tag, credits, data). The ten status
       pins sit between the two sides of rank 1.
   * - host subchannel B
     - the same ports of ``host_b``
     - 756
     - north, M5
     - Rank 0 over ``u_chan2`` and rank 1 over ``u_chan3``, as for A.
   * - core clocks, reset, frequency change
     - ``core_clk_f``, ``core_rst_n``, ``freq_req``, ``freq_sel``,
       ``freq_ack``, ``core_clk_s``
     - 6
     - north, M5
     - In that order from west to east, within 2.5 um of the middle of the
       channel between ``u_chan1`` and ``u_chan2``.
   * - DFI port N (N = 0 to 3)
     - ``dfiN_wrdata``, ``dfiN_rddata``, ``dfiN_cmd_valid``, ``dfiN_cmd``,
       ``dfiN_wrdata_en``, ``dfiN_rddata_valid``
     - 355 each
     - south, M5
     - Under ``u_chanN``, 1 um inside its edges. Ten device slots of 16 bits
       from west to east, each with write and read bits alternating
       (``dfiN_wrdata[16d]``, ``dfiN_rddata[16d]``, and so on). The command
       and valid pins sit between devices 4 and 5.
   * - lane clocks and reset N
     - ``laneN_clk_f``, ``laneN_clk_s``, ``laneN_rst_n``
     - 3 each
     - south, M5
     - Between devices 4 and 5, right after DFI port N's command pins.
   * - scan and test
     - ``scan_in[34:0]``, ``scan_out[34:0]``, ``scan_clk``, ``scan_en``,
       ``test_mode``
     - 73
     - east, M4
     - By chain, see Scan.
   * - supplies
     - VDD, VSS
     - 152, 151 shapes
     - M7
     - Straps over the whole die, see Power.

The top has 3,023 signal pins. Three outputs are constant by design,
because readbacks use only subchannel A's rank 0 slot:
``host_a_rd_tag[17]``, ``host_b_rd_tag[17]`` and ``host_b_rd_tag[8]`` are
always 0.

The partition's pins (``scripts/chan_pins.tcl``), read from the abstract
of run ``chan_route_r13``, face the top's strip, the DFI slices and the
east scan ports:

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - edge
     - layer
     - pins, from west to east or south to north
   * - north
     - M5
     - The write side (``core_wr_*``, ``core_drain_req``, ``core_busy``,
       ``core_credit_*``, ``core_drained``, ``core_unexpected``), then
       ``core_clk``, ``core_reset``, ``clk_sel`` and ``clk_sel_done`` near
       50 um, then the returns (``core_psum_*`` and ``core_rd_*``).
   * - south
     - M5
     - One slot per device, write and read bits alternating, with
       ``lane_cmd*``, ``lane_wrdata_en``, ``lane_rddata_valid``,
       ``lane_clk_f``, ``lane_clk_io``, ``lane_clk_s`` and ``lane_rst_n``
       between devices 4 and 5.
   * - east
     - M4
     - Each chain's ``scan_in`` beside its ``scan_out``, lane chains 0 to 4
       at 10%, 30%, 50%, 70% and 90% of the height and core chains 5 and 6
       at 80% and 95%. ``scan_clk``, ``scan_en`` and ``test_mode`` sit at
       mid-height.
   * - (grid)
     - M6
     - VDD and VSS straps across the whole width, see Power.

Clocks
------

Each domain has one glitch-free mux of its two set-point clocks and one tree
behind it. The core mux sits in the top and each lane mux in its partition.
A test mux after each of them passes ``scan_clk`` while ``test_mode`` is
high. The muxes switch only inside the frequency-change handshake, and
both set points of a domain must run whenever the block is in reset or
changing frequency (Aubisque-BOD specification, section Clocks).

============================ ============================== ========= ================================
clock                        source                         period    passed in
============================ ============================== ========= ================================
``core_clk_f``               host PHY, north                1,000 ps  F
``core_clk_s``               host PHY, north                1,250 ps  S
``laneN_clk_f``              DRAM PHY N, south              1,000 ps  F
``laneN_clk_s``              DRAM PHY N, south              1,250 ps  S
``scan_clk``                 tester, east                   10 ns     shift, into every tree
``laneN_clk_io``             ``u_chanN/lane_clk_io``        as used   every mode, to DFI slice N
============================ ============================== ========= ================================

Setup uncertainty is 3% of the period (30 ps and 37.5 ps) and 300 ps on
``scan_clk``. Hold uncertainty is 8 ps, and every mode derates cells by 5%
either way. A partition brings the root of its lane tree out on
``lane_clk_io``, which clocks the top's DFI registers for that partition in
the south strip. Each DFI port is therefore launched and captured on the
lane tree of its partition.

The PHYs' DFI timing assumes 700 ps of core clock insertion and 420 ps of
lane clock insertion at SS, from the block's clock pin to its registers, so
the trees are built to those figures and not merely under them. At FF the
port check (``scripts/clock_port_check.sh``) takes 502.1 ps and 300.7 ps.
These are the FF insertion of a library tree that gives 700 ps and 420 ps at
SS, because the PHYs' trees sit on the same die at the same corner. The
check derives them in each run (``scripts/phy_tree_latency.tcl``), and the
figures given are those of its run on ``top_r16`` with
``chan_clean_r4``. The model tree is described in the Aubisque-BOD
interface, section Port timing.

The table gives insertion as the mean from each clock pin to the
registers, with skew, at SS in F and S. The targets are 700 ps with 100 ps
of skew for ``core_clk`` and 420 ps with 80 ps of skew for each lane clock.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - measured on
     - core
     - lane
     - run
   * - partition alone, routed, from its pins
     - 205.7 ps, skew 23.7 ps
     - 322.8 ps in F and 322.3 ps in S, skew 61.6 ps
     - ``chan_clean_r4``
   * - routed top, top's registers and DFI slices
     - 692.1 ps in F and 692.3 ps in S, skew 59.7 ps
     - slices 412.5 to 415.5 ps in F and 413.0 to 416.1 ps in S, skew
       9.2 to 11.7 ps
     - ``top_r16``
   * - both levels flat, routed
     - 696.7 ps in F and 696.9 ps in S, skew 59.7 ps
     - 397.8 to 398.4 ps with the slices, skew 61.6 ps
     - ``top_r16`` with ``chan_clean_r4``

The first two rows come from the own clock tree check of each level and
the last from flat timing. At FF the flat core tree reads 474.2 ps in F
with 66.6 ps of skew, and the lane trees 234.9 to 235.6 ps with 54.4 ps.
Sign-off's clock check on ``top_r16`` read the worst register clock
slew at TT at 49.5 ps against 60 ps, and the skew of the core port
registers at SS at 39.4 ps against 50 ps in F.

In shift the own clock tree check holds skew alone. Insertion is held in F
and S only, because the PHYs' clocks stand still in shift and the
insertion that their DFI timing assumes does not apply there. The scan
clock to the partitions is instead balanced to the top's registers on
``scan_clk``, since the port budgets in shift count from ``scan_clk``'s
mean, at SS on the ECO's second clock pass and towards the top's at FF
on its shift pass. The own check on ``top_r16`` reads the top's registers
in shift at 776.0 ps at SS with 59.7 ps of skew and the DFI slices at
795.5 to 824.5 ps with 9.2 to 11.7 ps.

Chip timing
-----------

Mode constraints
~~~~~~~~~~~~~~~~

Each mode file is complete for its mode, and the top is timed in one mode
and one corner a session. With both corners loaded, the generated clock of
a DFI slice takes the fast corner's arc through the partition, and its
latency at SS reads 56 ps short. This was measured on the global routes of
``top_grt_r9`` and not again on a later run, because the flow's repair and
the own checks now load one corner a session.

================ =============== ============= ================================= ==================================
mode             ``test_mode``   ``scan_en``   clocks passed                     file
================ =============== ============= ================================= ==================================
F (DDR5-8000)    0               0             ``core_clk_f``, ``laneN_clk_f``   ``constraints/bod_top_func_f.sdc``
S (DDR5-6400)    0               0             ``core_clk_s``, ``laneN_clk_s``   ``constraints/bod_top_func_s.sdc``
shift            1               1             ``scan_clk`` at 100 MHz           ``constraints/bod_top_shift.sdc``
================ =============== ============= ================================= ==================================

The port delays in these files stand for the PHYs. Host inputs arrive at
50% of the core period and host outputs must be valid by 50%. DFI inputs
arrive at 40% of the lane period and DFI outputs must be valid by 40%
(Aubisque-BOD interface, section Port timing). The delays count from the
clock's mean arrival at the block's registers, through ``at_mean_arrival``
from ``/opt/signoff/sdc.tcl``, so a chip session without that file replaces
those lines by the PHYs' paths. The rest of each file must be kept as
it is:

* the case analysis on the gate output of the mux branch that the mode
  turns off, and on ``test_mode`` and ``scan_en``
* the cut arcs of the partitions' abstracts from the clocks that the mode
  stops, since an abstract holds every branch of its lane mux
* ``laneN_clk_io``, generated on ``u_chanN/lane_clk_io`` from the clock in
  use, with ``set_sense -positive`` because the abstract's arc from the
  falling edge has a negative rise delay
* the bounds on the crossings and asynchronous inputs, each with its
  reason above it, among them the two paths inside one clock
  (``u_freq.sel`` to the core mux enables, and ``sel_s`` into
  ``u_sel_sync`` in S) whose rules ``scripts/mux_select_proof.sh`` proves
* the 10% derate on the register file, which has a typical view only

The block was judged with ``BUFx2_ASAP7_75t_R`` driving every input and
10 fF on every output. A weaker driver or a heavier load must be timed in
the chip.

Partition abstracts
~~~~~~~~~~~~~~~~~~~

The top's sign-off times the partitions by their abstracts (LEF and one
Liberty view a corner), not flat. The views are written from the routed
partition one corner a session (``make chan-abstract``), with every clock
through the lane mux and the test mux, ``scan_en`` and ``test_mode`` free,
no driving cell and no derate (``constraints/bod_chan_views.sdc``). The
top's mode file therefore cuts the arcs of the stopped clocks and derates
the views' arcs as it does the top's cells. The flow loads the register file's
LEF and Liberty beside them (``flow/bod_top/config.mk``). An abstract's
arcs end at the partition's pins, so paths inside a partition are covered
by the partition's sign-off, and paths across the boundary are exact only in flat
timing.

Flat timing of the two levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.sh`` reads both levels' final netlists and SPEF in one
session, carries each partition's own exceptions per mode from its mode
files, and keeps the registers behind clock gates timed. On the routed
levels of ``top_r16`` with ``chan_clean_r4``, every driver annotated:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mode
     - SS
     - FF
   * - F
     - met (setup 12.1 ps, from registers 41.2 ps; hold 11.0 ps)
     - met (hold 2.1 ps)
   * - S
     - met (setup 128.8 ps, hold 11.0 ps)
     - met (hold 2.1 ps)
   * - shift
     - met (setup 149.1 ps, hold 11.0 ps)
     - hold -15.8 ps on 711 endpoints, all at the host input registers
       (``host_a_wr_data``, ``host_b_wr_data``, ``host_b_cmd``). From
       registers 2.1 ps; every scan input met (10.6 ps at worst).

In flat timing the port budgets count from each clock's mean over the
registers of both levels, while the top's sign-off counts from the mean
over its own registers. In shift that mean is dominated by the
partitions' lane registers, which at FF take ``scan_clk`` before the
top's input registers, so the host inputs read hold worse there than in
the top's sign-off, which met them.

The port check on the same levels met every host and DFI port. At SS its
worst setup was 59.0 ps (DFI 2 outputs, F) and its worst hold 56.9 ps
(host outputs, S); at FF its worst output hold was 10.9 ps (DFI 2, S),
against PHY clocks at 502.1 ps and 300.7 ps. At FF the top's core
registers sit at 489.9 ps and the DFI slices at 245.7 to 254.7 ps in F.

Reset and frequency change
--------------------------

Both resets are asynchronous and active low, and the block synchronizes
them itself. The lengths and effects are given in the Aubisque-BOD
specification, section Resets, and the handshake in section Frequency
change. The host and the PHYs must keep to these sequences.

Core reset:

1. The host sets ``freq_sel`` to the mode the block should run in and holds
   it from the fall of ``core_rst_n`` until ``busy`` has fallen on every
   rank.
2. ``core_rst_n`` stays low for at least 64 cycles of the 800 MHz set point
   (80 ns), with both set points of every domain running.
3. The host takes no credit, read slot or status from the block until
   ``core_rst_n`` has risen, since the core domain may run on
   ``core_clk_f`` during the reset whatever the mode. The core logic leaves
   reset about 36 core cycles after the rise, in the mode of ``freq_sel``.
4. Each rank returns its initial credits when its ``busy`` falls: 16 write
   FIFO credits at up to three a cycle, and two of each bank group
   (``OPERAND_DEPTH = 2``) at one a cycle. The lane maps and the write
   spacing survive a core reset, and the accumulator must be cleared before
   use.

Lane reset N:

1. ``laneN_rst_n`` stays low for at least 64 cycles of the 800 MHz set
   point (80 ns), with both set points of DRAM PHY N running.
2. Rank N raises ``busy``. The host voids every credit it holds for that
   rank and acts on the rise before it sends to any other rank.
3. The host stops the job on all ranks and waits for rank N's ``busy`` to
   fall and its initial credits. A lane reset returns rank N's lane maps and
   spacing to their reset values, so the host loads them again where the
   board needs a swizzle.
4. The host sends RESYNC to all four ranks with a tag newer than any sent
   before, and then repeats the job that was running.

Frequency change:

1. The host stops sending at a point where every rank has been sent the
   same compute-ordered commands.
2. It raises ``freq_req`` with ``freq_sel`` (0 for F, 1 for S) and holds
   both until ``freq_ack`` rises. The host sends no command from the rise
   of ``freq_req`` to the fall of ``freq_ack``.
3. The host PHY and every DRAM PHY keep both of their set points running
   throughout.
4. The block drains every rank, switches the core mux and all four lane
   muxes, waits until each reports the new set point and for 16 more core
   cycles, then raises ``freq_ack``. Every credit and read of work sent
   before ``freq_req`` has then reached the host.
5. The host lowers ``freq_req``, and the block lowers ``freq_ack``.

A lane reset during a change delays it and never hangs it. A core reset
during a change leaves the block in the requested mode, and it completes
the handshake. The switching simulation (``scripts/switch_sim.sh``, F to S
and back under traffic, on the frozen sources) found no mux output pulse
shorter than 500 ps, against the limit of 450 ps, and no data lost. With
SDF delays from the final netlists of ``top_r16`` and
``chan_clean_r4``, the five muxes alone, cut out with their input cones
and switched 16 times, gave no pulse shorter than 484 ps at SS and 495 ps
at FF (``scripts/switch_gate_sim.sh``). That run carries no traffic, so
data loss is checked on the sources only.

Scan
----

All functional flops are scan flops, except the synchronizer stages, the
clock muxes' control flops and the reset synchronizers. Each chain stays in
one clock domain and holds at most 2,500 flops. Each chain is ordered by
clock leaf after the tree step. The lengths are those that the scan shift
simulation measured through the routed netlists named in the table.

================= ================================ =========================== =============================
chains            domain                           flops                       east edge ports
================= ================================ =========================== =============================
7N to 7N+4        partition N, lane clock          2,447 each                  N = 3 beside ``u_chan3``,
                                                   (``chan_clean_r4``)         N = 0 to 2 on the top strip
7N+5, 7N+6        partition N, core clock          1,890 each                  as above
                                                   (``chan_clean_r4``)
28 to 30          top, core clock                  1,636, 1,636, 1,634         top strip, north end
                                                   (``top_r16``)
31 to 34          DFI slice of partition 0 to 3,   355 each                    beside the south strip
                  lane clock of that partition     (``top_r16``)
================= ================================ =========================== =============================

Each chain's ``scan_in`` sits beside its ``scan_out``. Along the east edge
from south to north come chains 31 to 34 under the partition row, chains 21
to 27 beside partition 3, and on the strip chains 0 to 20, then
``scan_clk``, ``scan_en`` and ``test_mode``, then chains 28 to 30. The nets
to partitions 0 to 2 run west along the strip with a repeater every 75 um
(``scripts/top_scan_repeaters.tcl``). On the global routes of ``top_grt_r9``
the 450 um to partition 0 took 345 ps at SS through five repeaters. That
delay was not read again on a later run. The paths through these nets are
timed in shift by sign-off, which met them on ``top_r16``.

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1.
``test_mode`` puts ``scan_clk`` on the core tree and on every lane tree, and
in a partition the top drives both its ``core_clk`` and ``scan_clk`` pins
from ``scan_clk``. Every scan port takes half the scan period in shift. In
F and S the mode files give the scan ports 50% of the period of each
chain's domain as well, the lane chains against their partition's
``laneN_clk_io`` and the core chains against the core clock. The flow's
constraints take ``scan_en`` and ``test_mode`` to change only while the
set-point clocks are stopped. No capture mode is constrained, so capture
at speed is not timed. Sign-off's equivalence check compared the levels
with ``scan_en`` and ``test_mode`` at 0 (``chan_clean_r4``,
``top_r16``).

``scan_en`` reaches its pins through regions, each square with a BUFx12f at
its pins' centre (``scripts/scan_enable_tree.tcl``). The top's squares are
24 um. The partition's are 12 um and, from the test run ``chan_grt_r13t``
on, at most 64 pins. Every chain shifted a pattern with its expected
length and inversion through the routed netlists, the partition's seven
chains through that of ``chan_clean_r4`` and all 35 chains from the top's
pins through those of ``top_r16`` and ``chan_clean_r4``
(``scripts/scan_shift_sim.sh``, ``scripts/scan_shift_top.sh``).

Power
-----

The block has one domain. Both levels use M1 and M2 rails (0.018 um wide,
0.54 um pitch) and M5 and M6 straps at 5.4 um (0.12 um and 0.288 um wide).
The partition's M6 straps run to its edges and are its supply pins, 72
shapes per net in ``chan_clean_r4``. The top adds M7 straps over the whole
die (0.544 um wide, 10.8 um pitch), which are its supply pins and land on
the partitions' M6 pins. In ``top_r16`` VDD has 152 pin shapes and
VSS 151, along each strap and at its north and south ends. The register files'
M4 supply pins are reached by M5 straps at 2.16 um (``scripts/top_pdn.tcl``,
``scripts/chan_pdn.tcl``).

The specification allows 3% of static drop per rail. The two levels' drops
add, so a partition takes 1.0% from its M6 pins and the top 2.0% from its
M7 pins. Sign-off's IR check fed each net over all its pin shapes as ideal
supplies, so the chip's drop up to the M7 pins comes on top of the
block's 3%.

Power comes from sign-off's power check on the final netlist with its
parasitics, with the activity of the bench's sustained workload in mode F
at 1.0 GHz. That workload gave 3.994 accumulations per core cycle at
RL = 12 in the sign-off bench check of both runs below. No corner is
set in the configuration, so the check's default, the typical corner,
applies. Glitch power is left out.

=============== ============================== ================ ================ ====================
level           power                          static drop      share of the 3%  run
=============== ============================== ================ ================ ====================
``bod_chan``    18.32 mW                       0.34% on VDD,    1.0%             ``chan_clean_r4``
                                               0.33% on VSS
``bod_top``     166.06 mW, the whole block     1.66% on VDD,    2.0%             ``top_r16``
                                               1.81% on VSS
=============== ============================== ================ ================ ====================

The top's figure counts each partition at the figure of its own run and
includes 8.9 mW in the top's clock trees. The eight register files' power
is their Liberty view's figure in the workload with the 2.5 mW each that
the specification gives, which the sign-off limits add. The top's worst
drop lies at the register files' clock drivers in the strip (12.7 mV on
VSS at ``sram_clock_driver_4``).

What rests on estimates
-----------------------

The register file has a typical Liberty view only, which both corners use
with a cell derate of 10% either way. Every figure of a path through a
register file is an estimate. These paths are the read address from T0,
the read data into T2 and the write at the end of T4, where T0 to T4 are
the accumulator's pipeline stages. A register file's power is its
Liberty figure with 2.5 mW added, so the top's power and both IR figures of
the top are estimates too.

The top's sign-off timing of the partitions rests on their abstracts, so
only flat timing sees the paths that cross the boundary exactly. Two
figures in these notes were read on the global routes of ``top_grt_r9`` and
are estimates: the short latency of a DFI slice's generated clock with
both corners loaded, and the delay of the scan repeater chain.

Open items
----------

Both levels pass sign-off under the release bars (``chan_clean_r4``,
``top_r16``, SIGNOFF PASS). The item below is the project's own check
that still misses on these two databases.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - item
     - figure
     - run
   * - flat timing (own check)
     - Every mode and corner met (setup 12.1 ps in F at SS, hold 2.1 ps at
       FF in F and S) but shift at FF: hold -15.8 ps on 711 endpoints at
       the host input registers, whose budget counts from the flat mean of
       the scan clock, which the partitions' lane registers dominate and
       which at FF comes before the top's input registers. Every scan input
       meets. Core tree over both levels 696.7 ps mean at SS with 59.7 ps
       of skew in F.
     - ``top_r16`` with ``chan_clean_r4``

The same run of the own checks passed the other 16: the clock trees of
both levels in F, S and shift, the port check, the final layout, the
port owners of both levels, scan shift through every chain, and
switching at gate level on the two databases; the four-state reset
check, the switching simulation and the proof of the core mux's select
rules on the sources. Sign-off's mutation check passed with one survivor
at the top, ``u_freq.host_idle`` stuck at 1. A partition answers the
drain only once its read return FIFO is empty on the lane side, which
follows the top's last pop, so the host read paths were idle at least
six core cycles before the last answer in every change of a stress run,
and no test at the ports can tell the mutant from the design.
