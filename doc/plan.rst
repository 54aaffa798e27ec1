Aubisque-BOD specification
==========================

Aubisque-BOD is the operand distributor and reduction path of a DDR5
compute-DIMM buffer, built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C). The host talks to it over two subchannels (A and B). Each subchannel
carries 320 bits of write data per core cycle, which the block splits between
the subchannel's two ranks. Each rank is served by one channel partition,
``bod_chan``, which drives ten x4 devices with 160 bits per lane cycle. The
partitions broadcast INT8 operand bursts to their devices, schedule the writes
within the bank-group write spacing, and turn the devices' returns into INT32
partial sums. The top, ``bod_top``, adds the four partitions' partial sums and
accumulates them into eight two-port SRAMs, from which the host reads the
results back.

The block is one top and four copies of one hardened partition
(``u_chan0`` to ``u_chan3``), all with the same layout and no parameter
override.

========= ============== ====
partition subchannel     rank
========= ============== ====
u_chan0   A              0
u_chan1   A              1
u_chan2   B              0
u_chan3   B              1
========= ============== ====

Normal operation
----------------

The host sends commands to each rank on its command port. A command is one
32-bit word plus 160 bits of data, and every command takes one credit of that
rank's write FIFO. Normal writes and reads pass through to the rank's DFI port
with the lane map applied. A compute command carries one 64-bit operand burst
(eight INT8 values in data bits 63:0), a bank group, a bank, a column, an
accumulator group and a sequence tag. The partition queues it by bank group,
issues it in arrival order and sends the same 64 bits to all ten devices over
four lane cycles. Each device answers a compute burst with four lane cycles of
partial sums. Each lane cycle of returns holds four (40,32) SEC-DED codewords,
which the partition decodes into four INT32 partial sums.

The host sends the same sequence of compute-ordered commands (compute,
readback, clear and resync) to all four ranks, with equal fields. The top pops
one entry from each partition's partial-sum FIFO at a time, checks that the
four entries agree in kind, group and sequence tag, adds the four partial sums
lane by lane, and accumulates the result into the group. With operands in all
eight bank groups, each partition issues a burst every four lane cycles, and
the top performs four INT32 accumulations per core cycle.

A readback command returns the group's four INT32 on subchannel A's rank 0
read slot, after every earlier update to the group. A clear command sets the
group to zero, after every earlier update and before every later one.

Commands
--------

Every command is a 32-bit word with the opcode in bits 31:28.

====== ========== ======================================================
opcode name       meaning
====== ========== ======================================================
0      NOP        no operation
1      WRITE      normal write of data bits 159:0 in one lane cycle
2      READ       normal read of 160 bits, returned with the command's tag
3      COMPUTE    operand burst of data bits 63:0 to all ten devices
4      READBACK   read the group's four INT32 to the host
5      CLEAR      set the group's four INT32 to zero
6      MAP_WR     load the forward (write) lane map from the data
7      MAP_RD     load the inverse (read) lane map from the data
8      SPACING    load the write spacing of modes F and S from the data
9      RESYNC     end the reducer's discard state and clear the error bits
10-15  reserved   ignored; the entry is popped and its credit returned
====== ========== ======================================================

======= ============================ ============== ============================
bits    WRITE and READ               COMPUTE        READBACK, CLEAR and RESYNC
======= ============================ ============== ============================
31:28   opcode                       opcode         opcode
27:25   bank group                   bank group     zero
24:23   bank                         bank           zero
22:14   address bits 14:6            group          group
13:8    address bits 5:0             column         zero
7:0     tag (READ), zero (WRITE)     seq            seq
======= ============================ ============== ============================

For WRITE and READ, bits 22:8 are a 15-bit device address that the block
passes through unchanged. The READ tag returns with the read data. The
sequence tag (``seq``) of compute-ordered commands wraps at 256. The host
gives consecutive compute-ordered commands consecutive tags, but the block
only compares them across the four ranks.

The DFI command word has the same layout. The partition sends WRITE as opcode
1, READ as opcode 2 and COMPUTE as opcode 3, with bits 27:0 of the host
command unchanged. Other opcodes never reach the DFI.

Credits and status
------------------

Flow control is by credits, so that no port ever refuses a transfer. Each rank
has 16 write FIFO credits and ``OPERAND_DEPTH`` credits for each of its eight
bank-group queues. Every command takes one write FIFO credit, and a COMPUTE
takes one credit of its bank group as well. The block returns a write FIFO
credit when the entry leaves the FIFO, and a bank-group credit when the burst
issues to the DFI. Between a lane reset and the rise of busy the rank may
return credits, which the rise voids.

============== ======== ===============================================
port bits      name     meaning (rank r = 0, 1; bits 10r+9 : 10r)
============== ======== ===============================================
10r+1 : 10r    wr       write FIFO credits returned this cycle (0 to 3)
10r+2+g        bg[g]    one credit of bank group g returned this cycle
============== ======== ===============================================

``host_X_status`` is a level output in the core domain.

==== ==================== ======================================================
bit  name                 meaning
==== ==================== ======================================================
1:0  busy[r]              rank r is in reset or flushing; its credits are void
3:2  ecc_corrected[r]     a single-bit error was corrected in rank r's returns
5:4  ecc_uncorrectable[r] an uncorrectable partial sum was taken as zero
7:6  unexpected[r]        rank r received a return with no expected entry
8    discard              the reducer is in its discard state
9    mismatch             the discard state was entered on a tag mismatch
==== ==================== ======================================================

Bits 3:2, 5:4, 8 and 9 are sticky in the top and clear when a RESYNC
completes or on a core reset. Bits 7:6 are sticky in the partition's lane side
and clear when its decode processes a RESYNC, or on a reset of either side of
the rank. Bits 8 and 9 read the same on both subchannels.

When ``busy[r]`` rises the host treats every credit it holds for that rank as
void, and sends nothing more to it. When ``busy[r]`` falls the block returns
the initial credits (16 write FIFO credits at up to three a cycle, and
``OPERAND_DEPTH`` of each bank group at one a cycle). Commands to a busy rank
are not allowed, since the host holds no credit for them, and one that crosses
the rise of ``busy`` is ignored and returns no credit. Every command is accepted when the host holds a credit for it, so
the block never refuses a transfer.

The host must send to each rank as that rank's own credits allow, and must
never hold back one rank's commands waiting for another rank's credits or read
data. It acts on a rise of ``busy[r]`` before it sends its next command to any
other rank. Under these rules no return can block another rank. A read that
has left the write FIFO never waits behind partial sums, but a read behind a
compute-ordered command that waits for return space still waits with it, so
the rules are needed for reads too.

Sequence tags are compared modulo 256. A rank holds at most 100 commands that
have not yet returned (16 in the write FIFO, 28 in the order queue, 24 in
flight and 32 in the partial-sum FIFO), 108 at ``OPERAND_DEPTH = 4``, so every
live tag lies within 128 of the newest and the comparison is exact.

Write FIFO and operand stage
----------------------------

The write FIFO holds 16 entries of command, data and a drain flag. It crosses
from the core domain to the lane domain with Gray-coded pointers, two
synchronizer stages each way. The credit loop (host to FIFO write, pointer
crossing, pop, pointer crossing back, credit return to the host) is about
twelve core cycles, so 16 entries carry 160 bits per core cycle with margin. A
subchannel streaming normal writes moves all 320 bits per core cycle.

The decode pops one entry per lane cycle and sends it on:

* WRITE and READ go to a normal queue of two entries.
* COMPUTE goes to its bank group's queue of ``OPERAND_DEPTH`` entries, which
  always has room because of the credits, and its bank group goes to the
  order queue.
* READBACK, CLEAR and RESYNC go to the order queue as markers, with group and
  tag held in a marker queue of four entries.
* MAP_WR, MAP_RD and SPACING are barriers. The decode holds the entry until
  the normal, operand and order queues are empty and no return is expected,
  then loads the register and pops the entry. The new map or spacing applies
  only to work sent after it.
* A drain entry is held until nothing is queued, nothing is expected and both
  return FIFOs are empty as seen from the lane side, then it toggles the
  rank's ``drained`` output and is popped.

The decode stalls when the entry's destination is full. A RESYNC also clears
the rank's ``unexpected`` bit when the decode takes it.

``OPERAND_DEPTH`` is the sizing parameter (2 to 4, 3 planned). The order queue
holds ``8 * OPERAND_DEPTH + 4`` entries. The first synthesis gave 41,780,
43,600 and 46,800 cells per partition at depths 2, 3 and 4, so the depth is 2,
the nearest to the estimate of 26,000. Two bursts per bank group still cover
the credit loop, since a bank group comes back only every 32 lane cycles.

The estimate of 26,000 cells per partition is corrected to about 42,000. The
storage came to 16,170 flops against 14,000, because normal reads have their
own 16-entry return FIFO (2,690 flops). The rest is the read side of the flop
FIFOs and the two crossbars, which ASAP7 builds from AND-OR cells for want of a
small multiplexer, and about 6,500 buffers and inverters, most of them giving
the true output of the QN-only scan flop. The top came to 21,000 cells
against 17,000.

Scheduler
---------

The scheduler issues at most one command per lane cycle. Compute-ordered
commands leave the order queue strictly in arrival order, so all four ranks
return their entries in the same order. Normal commands issue in arrival order
among themselves, in lane cycles where the order queue's head cannot issue.
When both could issue, the two alternate.

A command is eligible when all of these hold:

* WRITE or COMPUTE: the write data bus is free (a WRITE takes it for one lane
  cycle, a COMPUTE for four), the last write-type command to the same bank
  group issued at least ``ccd_l`` lane cycles ago, and the last write-type
  command to any other bank group at least ``ccd_s`` lane cycles ago.
* READ, COMPUTE or a marker: the return bus is free (a COMPUTE takes four
  return cycles, a READ one, and a marker leaves one return cycle empty for
  itself), the expected-return queue (24 entries) has room, and the return FIFO
  that it will fill has room for every entry reserved so far plus its own (a
  COMPUTE reserves four partial-sum entries, a marker one, a READ one read
  entry).

``ccd_l`` and ``ccd_s`` come from the SPACING register of the mode that the
rank's ``clk_sel`` selects. A stream of normal writes fills the bus (320 bits
per core cycle on a subchannel) only with ``ccd_s`` of 1 and ``ccd_l`` of at
most 8, since the writes then cycle through the bank groups one per lane
cycle. The reset values allow one write in four cycles. The reset values are ``ccd_l = 20`` and
``ccd_s = 4`` for mode F, and ``ccd_l = 16`` and ``ccd_s = 4`` for mode S. The
SPACING data holds F ``ccd_l`` in bits 5:0, F ``ccd_s`` in 13:8, S ``ccd_l`` in
21:16 and S ``ccd_s`` in 29:24. A value of 0 acts as 1.

With the host cycling through all eight bank groups, a bank group comes back
every eight bursts (32 lane cycles), longer than the largest ``ccd_l`` that a
DDR5-8000 part needs, so in-order issue fills the bus.

DFI timing
----------

At the DFI port the write data follows its command by two lane cycles
(``tphy_wrlat`` = 2). A WRITE drives ``dfiN_wrdata_en`` for one cycle and a
COMPUTE for four, in which cycle j carries operand bits 16j+15 : 16j on every
device's 16 bits before the lane map.

The devices return a READ's 160 bits, or a COMPUTE's four cycles of partial
sums, RL lane cycles after the command at the DFI port, on consecutive cycles
of ``dfiN_rddata_valid``. RL is a device setting, fixed while traffic runs, and
the block supports RL from 4 to 12 lane cycles.

Return space is reserved at issue and freed when the core side pops the entry
and the lane side sees the read pointer move. An entry is held for 2 lane
cycles to the DFI port, RL, 6 lane cycles of input registers, lane map and ECC
decode, and 7 cycles of pointer loop, RL + 15 in all. A COMPUTE must find room
for all four of its entries at issue, so the 32 entries of the partial-sum
FIFO hold full rate (one entry per lane cycle) while RL + 19 is at most 32, up
to RL = 13. The specification's longest RL is 12, and the sustained workload
runs at RL = 12.

The pointer loop is short because the pop pin moves the Gray read pointer at
the edge where it is captured, the lane side computes the used count from the
synchronized pointer in one stage, and the top pops in the cycle in which a
new count arrives.

Lane map
--------

A lane cycle carries 160 bits, ten devices of four beats of four DQ bits. Bit
``16*d + 4*b + q`` is device d, beat b, DQ q. The forward map takes the
logical data to the physical DFI bits, and the inverse map takes physical read
data back to logical order. Each is a nibble crossbar followed by a bit map
within each nibble, and each stage is registered.

* Forward: ``P[p][b][q] = L[nsel[p]][b][bsel[p][q]]``.
* Inverse: ``L[d][b][q] = P[isel[d]][b][ibsel[isel[d]][q]]``.

A nibble select of 10 to 15 gives zeros. MAP_WR data holds ``nsel[p]`` in bits
4p+3 : 4p and ``bsel[p][q]`` in bits 40+8p+2q+1 : 40+8p+2q. MAP_RD holds
``isel[d]`` and ``ibsel[p][q]`` at the same places. Both reset to identity. The
host loads an inverse map that undoes the forward map.

Returns and ECC
---------------

After the inverse map, beat b of a lane cycle forms one 40-bit codeword from
the ten devices' nibbles of that beat, and decodes to INT32 entry b (bits
32b+31 : 32b of the partial-sum entry). Devices 0 to 7 carry data bits 31:0
(device d in bits 4d+3 : 4d), device 8 carries check bits 3:0 and device 9
check bits 7:4.

The code is a Hsiao (40,32) code. Data bit i has column ``h[i]``, the i-th
8-bit value of weight three in increasing order (7, 11, 13, 14, 19, 21, 22,
25, ...). Check bit j is the XOR of every data bit whose column has bit j set.
The syndrome is the received check bits XOR the recomputed ones.

======================== ==========================================
syndrome                 outcome
======================== ==========================================
zero                     no error
equal to ``h[i]``        data bit i is flipped back, corrected
one bit set              a check bit was wrong, data is good, corrected
any other value          uncorrectable, the INT32 is replaced by zero
======================== ==========================================

The expected-return queue holds one entry for each READ, COMPUTE and marker in
flight, in issue order. Each arriving return cycle takes the head entry:

* A READ's cycle goes into the read FIFO with the READ's tag, as 160 bits
  after the inverse map and without ECC.
* Each of a COMPUTE's four cycles goes into the partial-sum FIFO with the
  burst's group and tag, as four decoded INT32 and two ECC flags.
* A marker at the head goes into the partial-sum FIFO in the first cycle
  without an arriving return.

A return that arrives with the queue empty is dropped and sets ``unexpected``.
A return that arrives while a marker is at the head writes the marker, is
dropped and sets ``unexpected``.

Return FIFOs
------------

Each partition has two return FIFOs from the lane domain to the core domain.
The partial-sum FIFO holds 32 entries of kind, group, tag, ECC flags and four
INT32 (149 bits). The read FIFO holds 16 entries of tag and 160 bits (168 bits). Reads have their own
FIFO and their own reservation, so a read never waits behind partial sums that
wait for another rank.

The core side offers each FIFO to the top by a count handshake. Each core
cycle the partition reports how many new entries became visible (0 to 7) on
``core_psum_new`` and ``core_rd_new``, and the top keeps its own count. The top
pops by pulsing ``core_psum_pop`` or ``core_rd_pop`` for one cycle. The entry
appears on the partition's output registers exactly three core cycles after
the cycle in which the top's pop register is high, with its valid bit set for
one cycle. No decision loop crosses the top strip within one cycle.

Reducer and accumulator
-----------------------

The accumulator holds 2,048 INT32 as 512 groups of four. Group g lives in SRAM
pair ``g[1:0]`` at row ``g[8:2]``. The pair's first SRAM holds entries 0 and 1
(entry 0 in bits 31:0) and the second entries 2 and 3.

The top pops all four partial-sum FIFOs together when each has an entry, and
the readback buffer can take every readback that may be in flight. The
pipeline runs one group per core cycle and never stalls.

===== ======================================================================
stage content
===== ======================================================================
T0    the four popped entries; kind, group and tag compared; SRAM read address
T1    pairwise sums (ranks 0 and 1, ranks 2 and 3) of each of the four INT32
T2    the four final sums; SRAM data of the group's pair, registered
T3    old value selected, INT32 add (no register between them)
T4    new value, written to the SRAM at the end of T4
T5    the value written one cycle before
T6    the value written two cycles before
T7    the value written three cycles before
===== ======================================================================

The old value is the youngest of T4, T5, T6 and T7 that holds the same group,
else the SRAM data. An update k cycles older than the one in T3 is in stage
T(3+k). It writes its SRAM at the end of its T4, which is the edge at which the
update in T3 was read when k = 4, and a later edge when k is 1 to 3. The SRAM
returns the old data on a read at the same edge as a write, so all four
stages must forward. A sum is in its SRAM at the second edge after the adder
output, inside the limit of four core cycles.

The four entries' partial sums are summed with INT32 wrap-around, and so is
the accumulation. The partition has already replaced each uncorrectable INT32
by zero. The top sets ``ecc_uncorrectable`` of a rank whose entry carries that
flag, and ``ecc_corrected`` of a rank whose entry carries the corrected flag.
Only entries that reach T0 set these bits, those of a mismatch included.
Entries dropped in the discard state set none.

Markers take the same slot as an accumulation of zero and see every earlier
update through the same forwarding.

* READBACK writes the old value back unchanged and pushes it into the
  readback buffer (four entries). The buffer drains to subchannel A's rank 0
  read slot in cycles where that slot carries no normal read. Normal read data
  always has priority. The top stops popping when the buffer's entries plus
  every readback that may be in flight reach four.
* CLEAR writes zero.
* RESYNC leaves the group unchanged, clears the sticky error bits and ends the
  discard state.

If the four entries disagree in kind, group or tag, nothing is accumulated,
the top enters the discard state and sets ``discard`` and ``mismatch``.

Discard state
-------------

A reset of any lane side puts the reducer into the discard state and sets
``discard``. In the discard state the top pops each partition's partial-sum
FIFO on its own and drops every entry until that FIFO's head is a RESYNC
marker, which it holds. When all four FIFOs hold a RESYNC at their heads and
no rank is busy, the top pops them together and the RESYNC passes through the
pipeline, which ends the discard state and clears the error bits.

If the four held RESYNCs carry different tags, the older ones are dropped and
those FIFOs go on draining until they too hold the newest. This recovers from
a second lane reset that comes while the first recovery is under way.

After a lane reset the host stops the job on all ranks, waits for the rank's
``busy`` to fall, collects its initial credits and sends RESYNC to all four
ranks, with a tag newer than every tag sent before. It may send the repeated
job right behind the RESYNC. Every entry ahead of a
RESYNC in any rank is lost, including readbacks, so the host repeats the job
that was running.

Clocks
------

========================== =============================== ============ ============ ========
clock                      source                          F            S            shift
========================== =============================== ============ ============ ========
core_clk_f, core_clk_s     host PHY set points, north      1.0 GHz used 800 MHz used idle
laneN_clk_f, laneN_clk_s   DRAM PHY N set points, south    1.0 GHz used 800 MHz used idle
scan_clk                   east pin                        off          off          100 MHz
========================== =============================== ============ ============ ========

Every domain has one glitch-free mux and one clock tree behind it. The mux is
an ICG on each set-point clock, enabled by a two-stage synchronizer in that
clock, with the two enables cross-coupled (each branch turns on only once the
other's synchronized enable reads off), and an OR of the two gated clocks. A
test mux after it selects ``scan_clk`` while ``test_mode`` is high. The core
mux sits in the top and each lane mux in its partition. Both set-point clocks
of a domain must run whenever the block is in reset or changing frequency.

The partition brings the root of its lane tree out on ``lane_clk_io``, which
clocks the top's DFI registers for that partition, and reports on
``clk_sel_done`` which set point its lane mux is passing, synchronized into
the core domain.

The lane muxes have no reset and settle on ``clk_sel`` within four cycles of
the slower clock. In the core mux, ``core_rst_n`` clears the S branch's
synchronizer at once and makes the F branch request F, so that the core
domain runs on ``core_clk_f`` while it is held in reset. Clearing the S
enable through its ICG latch is glitch-free, while setting the F enable at once
could open the F gate while ``core_clk_s`` is high, so the F branch still turns
on through its synchronizer.

Clock trees
-----------

The PHYs' DFI timing assumes 700 ps of core clock insertion and 420 ps of lane
clock insertion, so each tree is built to that insertion at the slow corner,
not merely under it. The sign-off timer counts port budgets from the actual
mean arrival, which would let a short tree pass ports that fail against the
PHY. Our own port check therefore also times every host and DFI port, setup
and hold, at each corner, against external clocks with a fixed latency of
700 ps (core) or 420 ps (lane). The core tree spans the top and the four
partitions with a skew of at most 100 ps, and each lane tree spans its
partition and its DFI slice in the top with a skew of at most 80 ps.
Insertion is what the PHYs' DFI timing assumes, so it is held in F and S.
In shift the PHYs' clocks stand still and every register runs on
``scan_clk`` at 100 MHz, so there the clock tree check holds skew alone.

Each partition builds its trees from its own pins. The lane pins drive the
lane mux directly, and the tree below it is made of SLVT buffers with leaves
of up to 30 registers. The clock gates are SLVT too, so that gated and
ungated branches scale alike across corners. The tree builder delays the
ungated branch to meet the gated ones, and we take those buffers out again.
The ungated registers, the pin registers among them, then come about 20 ps
before the gated ones, which puts them at or before the mean arrival from
which the pin budgets count. ``lane_clk_io`` is taken right after the mux.

At the top the core distribution is built as a structure. The tree builder
makes the tree of the top's own registers behind the core mux, with leaves
of at most 20 registers within 40 um, because the top's registers are
spread thinner than a partition's and longer leaves broke the clock slew
limit. The partitions' core pins and the SRAM clocks are kept out of the
builder and joined afterwards (``flow/bod_top/post_cts.tcl``):

============== ===============================================================
branch         structure
============== ===============================================================
partitions     a trunk above the partition row: one BUFx16f at its centre,
               one BUFx12f between each pair and one BUFx12f beside each
               ``core_clk`` pin. The pins sit one partition pitch apart, so
               every pin is reached over equal wire.
SRAMs          each clock pin has a copy of its nearest leaf buffer, placed
               beside that leaf and fed from its input, so the SRAM is clocked
               at the leaves' level
top registers  the builder's tree. A buffer above the leaves that stands over
               60 um from the centre of its loads moves halfway towards it.
               A leaf whose input is over 75 ps of slew at SS gets a
               repeater halfway from its driver, and a leaf over 75 ps at
               its sinks is split, again until none is over
               (``scripts/clock_balance.tcl``)
partition      a trunk of BUFx12f at most 50 um apart from the east scan port
scan pins      along the strip, with two buffers down each channel to the
               ``scan_clk`` pin; the pins are delayed to one arrival
============== ===============================================================

The partitions' registers lie behind their pins by the partition's own
latency, the mean of the shortest and longest clock tree paths in its slow
view (about 172 ps). One chain right after the mux delays both branches
together until the later one reaches its target at the slow corner, and a
short chain of its own brings the earlier branch to its target. Most of
the delay is thereby common to both branches, so the clock's OCV on it
cancels on paths between the top and the partitions. With separate chains
of about 600 ps, every such path paid the derate on them, and the tree
step's hold repair inserted 6,393 buffers (run ``top_cts_r11a``). The
chains are built of the PHYs' model stage, a BUFx12f driving 100 um of
clock wire to the next, so that the core tree scales from SS to FF as the
model does (about 0.72); single buffers at the loads take the last part
of a stage. The enable flops of each clock mux run ahead of the mux, on
chains of the same stages, and are delayed to 25 ps under the mean of the
registers behind it. Each lane pin is delayed until its partition's
registers are 15 ps under 420 ps, and each DFI slice until its registers
meet them (``scripts/clock_balance.tcl``).

The tree step works on placement estimates, with the clock wires at the
figures that extraction gave the routed top's clock nets, 23 ohm and
0.176 fF a um (``flow/bod_top/config.mk``). At M5's own figures the
estimate read the top's registers 52 ps before the extraction; at these
it read them 15 ps before it and the partitions' registers 9 ps after it
(run ``top_clean_r3``). The core targets allow for that: 672 ps for the
top's registers and 685 ps for the partitions'. The global routes' own
estimate reads a 100 um stage at 66 ps against 48 ps extracted, so after
global routing the chains are balanced again on the same placement
estimate and targets (``scripts/core_rebalance.tcl``): while both
branches are more than 8 ps late, the shared chain loses single buffers,
each counted at its own delay, or pairs of stages, and then each branch's
own chain loses or gains buffers until it is within 8 ps of its target.
Timing is repaired there on the routes' own parasitics, with the
constraints read on them (``scripts/grt_repair.tcl``, one corner a pass),
not by the flow's repair at global routing: that one times the ports
against the registers that the constraints named at the tree step, and
the routes move those registers away from the mean (78 ps in the
partition's run 12). The partition's ungated registers are balanced
again there as at the tree step. With both corners loaded, the generated
clock of a DFI slice takes the fast corner's arc through the partition,
so its latency at SS reads 56 ps short. The slice is therefore measured
from the partition's ``lane_clk_io`` pin down, and the pin's arrival is
rebuilt from the ``lane_clk_f`` pin and the view's arc.

Partition pin budgets
---------------------

Every partition pin has its register next to it, so the partition takes
150 ps of the cycle between pin and register and the top the rest (850 ps in
F, 1,100 ps in S). The two pop pins are the exception. They load the Gray
read pointers in the cycle in which they arrive, so the partition takes
300 ps there, and the top drives them straight from registers. In shift each
pin gets half the scan period.

For hold, every input reaches its pin at least 60 ps after the mean edge.
Inside the partition the setup share leaves no room for hold delay, and the
clock's OCV alone costs the pin registers about 35 ps of hold, so the top's
hold repair adds the delay where its own paths are shorter.

The lane inputs (``lane_rddata*``, ``lane_rddata_valid``) are the exception.
Their pin registers sit on the ungated branch of the lane tree, and within
150 ps and 60 ps they missed both sides at SS on the repaired global routes
of run ``chan_r12`` (setup -13.3 ps, hold -7.5 ps). The partition takes
170 ps there (830 ps and 1,080 ps for the top), and the top delivers them at
least 75 ps after the mean edge. The DFI slices that drive them sit under
the pins with some 600 ps of setup to spare (run ``top_grt_r12c``), so the
top pays a few hold buffers.

Frequency change
----------------

The host stops sending at a point where every rank has been sent the same
compute-ordered commands, then raises ``freq_req`` with ``freq_sel`` (0 for F, 1
for S), and holds both until ``freq_ack`` rises. It then lowers ``freq_req``
and the block lowers ``freq_ack``. Both inputs are asynchronous and are
synchronized in the core domain. No transfer may be sent from the rise of
``freq_req`` to the fall of ``freq_ack``. Such a point may also lie in a
recovery, before its RESYNC is sent.

1. The top sends a drain entry through each rank's write FIFO, behind every
   command already sent, and notes each rank's ``drained`` level.
2. It waits until every rank has toggled ``drained``, no rank is busy, the
   accumulator pipeline and the readback buffer are empty and no pop is in
   flight.
3. It drives the requested set point on the core mux and on every partition's
   ``clk_sel``.
4. It waits until the core mux and every ``clk_sel_done`` show the new set
   point, and a further 16 core cycles, and raises ``freq_ack``.

Every credit and every read of work sent before ``freq_req`` has reached the
host by the time ``freq_ack`` rises. If a core reset comes during a change
while the host holds ``freq_req`` and ``freq_sel``, the block leaves reset in
the requested mode, sees the request and completes the handshake with
``freq_ack``.

A partition answers its drain entry only when nothing is queued or expected
and both return FIFOs are empty, so no work can be crossing a FIFO when the
muxes switch. A rank that is busy during step 2 is ignored until its flush
ends. The top then notes its ``drained`` level again and sends it a new drain
entry, so a lane reset during a change delays the change and never hangs it.
In the discard state a FIFO whose RESYNC is held cannot empty until the other
ranks deliver theirs. Once every rank without a held RESYNC has answered, no
RESYNC can pair with the held ones before ``freq_ack``, so the top drops them
and empties those FIFOs as the discard state does, and their ranks then
answer. The drain entry's FIFO slot returns no credit to the host.

``freq_sel`` also sets the mode at reset. From 16 core cycles after the core
domain enters reset until it leaves reset, about 36 core cycles after
``core_rst_n`` rises, the top loads the select from the synchronized
``freq_sel``. A core reset in mode S thus keeps every lane mux on S, and the
core domain returns to S before its logic leaves reset. The host must hold
``freq_sel`` at the mode the block should run in from the fall of
``core_rst_n`` until ``busy`` has fallen on every rank, because a new value
in the cycles after ``core_rst_n`` rises would move the select while the core
mux may still be switching. At other times ``freq_sel`` is not used and may
change.

Resets
------

======================== ============== ============================================
reset                    minimum length what it clears
======================== ============== ============================================
core_rst_n               64 lane cycles the top, the core side of every partition,
                         at 800 MHz     and (by flush) every lane side's queues
laneN_rst_n              64 lane cycles partition N's lane side and its FIFO halves
                         at 800 MHz
======================== ============== ============================================

Both reset inputs are asynchronous, active low. A core reset keeps the lane
maps and the spacing, and a lane reset returns them to identity and their
reset values. The discard state and the status bits read zero after a core
reset. While ``core_rst_n`` is low the core domain may run on the F set point
whatever the mode, so the host takes no credit, read slot or status from the
block until ``core_rst_n`` has risen. ``core_rst_n`` is synchronized
once in the top (asserted at once, released on the core clock) and then held
for 32 more core cycles, so that the core mux settles on ``freq_sel`` before any
logic runs. It is then distributed as a pipelined synchronous reset, so the top
and the core side of all four partitions leave reset in the same cycle. Each
``laneN_rst_n`` is synchronized inside partition N. Datapath flops use
synchronous reset only.

Each side of a rank learns of a reset of the other side through a
synchronizer, and a side halts when either side is in reset. A halted side
ignores its FIFO halves, clears its queues and drops every return. A burst
that the lane side has already issued still gets all of its write data beats. A side
resets its FIFO pointers only once it sees that the other side has halted too,
so no pointer moves while the other side reads it. When both sides are out of
reset, the lane side waits 32 lane cycles for returns still in flight and
drops them, then reports ready. The core side then drops ``busy`` and returns
the initial credits.

A minimum-length reset covers the halt handshake (about eight cycles of each
clock), the longest return (RL = 12 plus eight cycles of registers), and the
core reset's 32-cycle extension. A lane reset also puts the reducer into the
discard state; a core reset does not.

Timing exceptions
-----------------

Every exception in the constraints has its reason in a comment above it.
Most of them lie between clocks that share no edges, or start at an
asynchronous input. Each such path ends in a two-flop synchronizer or is a
FIFO word read behind a synchronized pointer, and it is bounded with
``set_max_delay -ignore_clock_latency`` to one period of the faster clock,
without a hold check. The flow's own constraints also group the clocks behind
each mux and leave out inputs that every sign-off mode holds.

=============================================== ================== =========================================
paths                                           constraints        clocks
=============================================== ================== =========================================
core_clk_f and core_clk_s, both ways            top F, S, shift    asynchronous set points
scan_clk and the core set points                top shift          asynchronous
core_clk_f, core_clk_s, scan_clk in groups      top flow           one at a time through the core mux
core_rst_n, freq_req, freq_sel, laneN_rst_n     top, every mode    asynchronous inputs
scan_en and test_mode to the lane clocks        top flow           held in every sign-off mode
select ``u_freq.sel`` to the core mux enables   top F, S, flow     one clock (core_clk_f in F, core_clk_s
                                                                   in S)
core_clk_s to the report ``u_sel_sync``         top S, flow        one clock (core_clk_s)
core_clk and the lane clocks, both ways         partition, every   asynchronous
lane_clk_f and lane_clk_s, both ways            partition F, S,    asynchronous set points
                                                shift
core_clk and scan_clk, both ways                partition shift    two pins, one clock at the top
lane_clk_f, lane_clk_s, scan_clk in groups      partition flow     one at a time through the lane mux
lane_rst_n                                      partition, every   asynchronous input
scan_en and test_mode to core_clk               partition flow     held in every sign-off mode
false path to ``lane_clk_io``                   partition flow     one clock, timed in every sign-off mode
=============================================== ================== =========================================

In the partition's shift mode ``core_clk`` and ``scan_clk`` are separate pins,
though the top drives both from ``scan_clk``. No chain crosses between them,
and every path between the halves ends at a scan flop, which takes its scan
input in shift, or at a synchronizer that nothing reads in shift. The
partition's flow leaves ``lane_clk_io`` out of repair because only its clock
tree moves that edge, and every sign-off mode times it.

Two exceptions lie inside one clock as the timer sees it, and the design must
make them harmless. The select ``sel`` in ``top_freq`` is clocked by the core
tree behind the core mux, and it feeds the first flop of the enable
synchronizer of each branch, which its own set point clocks ahead of the mux.
In mode F the path to the F synchronizer is timed from ``core_clk_f`` to
``core_clk_f``, though its two ends sit on either side of the mux and see the
core insertion differently. We bound it at 1,000 ps without clock latency and
drop its hold check, as for a crossing. In silicon the select can then be
taken one cycle late, and without a hold check the timer would also pass a
capture one cycle early. Mode S does the same to the S synchronizer. The
report runs the other way. ``sel_s``, the last flop of the S synchronizer, is
clocked by ``core_clk_s`` ahead of the mux, and ``u_sel_sync`` takes it
behind the mux. In mode S that path is bounded at 1,250 ps without a hold
check, and the report ``core_sel_done`` may come a cycle early or late.

Neither capture changes the behaviour, because the design keeps three rules,
each checked by an assertion in ``top_clk_mux``.

=================== ===========================================================
assertion           rule
=================== ===========================================================
``select_held``     Out of reset the select changes only in the cycle after the
                    report matched it, so it holds from a change until the mux
                    reports the new set point.
``select_settled``  The select holds over the last three core cycles before
                    ``core_rst_n`` rises.
``report_on_clock`` A report that matches the select is given only on an edge
                    of the selected set point.
=================== ===========================================================

While the select holds, the branch that turns off sees one change at its
input and nothing after it, and the branch that turns on waits for the other
branch's synchronized enable to read off, in whichever cycle it took the
select. The enables go through the same sequence, shifted by a cycle, and the
two gates are never open together. The report is read only by ``top_freq``,
which waits for it and then for 16 more core cycles before ``freq_ack``, so a
report a cycle early or late moves ``freq_ack`` by a cycle and nothing else.
An early report can only be a fall, taken on the last ``core_clk_s`` edge that
passes the gate, since ``sel_s`` rises while both gates are closed. The
report's second flop then changes on the next edge, which comes from
``core_clk_f``. ``select_settled`` is needed because a late capture reaches
past the end of a mux reset. ``top_freq`` loads the select 16 core cycles
into a reset, so a minimum-length reset meets it by far.

Every testbench run checks the three assertions on each core clock edge,
including the changes of ``test=freq``, ``test=config``, ``test=reset_lane``,
``test=reset_core`` and ``test=reset_core_freq``. A copy of ``top_freq`` that
drives the select back in the first cycle of a switch fails ``select_held`` in
``test=config``, ``test=freq``, ``test=reset_lane`` and ``test=reset_core``.

``scripts/mux_select_proof.sh`` proves the rules with SymbiYosys (``abc
pdr``) in three models, each of which assumes what another proves. A formal
step is one core clock edge in the first model and 125 ps in the other two.
The run takes 10 to 20 minutes on three cores, most of it in the skew model.

========== ============================================ ==========================================
model      contents                                     proved
========== ============================================ ==========================================
select     ``top_freq`` and ``top_rst``, with a report  ``select_held`` and ``select_settled``
           that only moves to the select and matches a
           held select within 15 edges
mux        ``top_clk_mux``, free set-point phases, a    its three assertions, no output phase
           select that keeps the rules, resets of at    under 500 ps, a report that only moves
           least 8 ns                                   to the select and matches it within 12
                                                        edges and 15 ns
skew       ``bod_clk_mux`` and ``u_sel_sync``, with the the checks of the mux model, with
           select and ``sel_s`` each taken on the edge  ``report_on_clock`` restated on ``sel_s``
           that launched a change or up to 1.75 ns
           after it
========== ============================================ ==========================================

The select model assumes that the host holds ``freq_sel`` through a core
reset as stated under Frequency change. Without that rule it finds a trace in
which ``freq_sel`` changes as ``core_rst_n`` rises, and the select follows it
three cycles later while the mux is still switching to S. The skew model gives both
enable synchronizers one arrival time for the select, and the reset reaches
the mux without skew. With ``--bad`` the script runs the select model on the
damaged copy of ``top_freq`` and passes only if ``select_held`` fails.

Scan
----

All functional flops are scan flops, except synchronizer stages, the clock
muxes' control flops and the reset synchronizers. Each chain stays in one
clock domain and holds at most 2,500 flops. The first synthesis at
``OPERAND_DEPTH = 2`` gave each partition 12,250 lane flops and 3,780 core
flops, and the top 5,020 core flops and 356 in each DFI slice, so a partition
needs five lane chains and two core chains, and the top three core chains.
That makes 35 chains, with ``scan_in[34:0]`` and ``scan_out[34:0]`` on the east
edge.

============ ========================================================
chains       domain
============ ========================================================
7N to 7N+4   partition N, lane domain
7N+5, 7N+6   partition N, core domain
28 to 30     top, core domain
31 to 34     top DFI registers of partition 0 to 3, lane domain
============ ========================================================

The chains are stitched by location after global placement, in bands from
south to north. Once the tree is built, each chain is ordered again by
clock leaf (``scripts/scan_restitch.tcl``). It keeps its flops, but visits
them leaf by leaf, and among the next four leaves along the old order it
takes the first whose clock arrives no later than the current leaf's, with
4 ps to spare. A leaf passed over four times is taken next, so that no leaf
drifts far from its place. Inside a leaf the flops follow the nearest
neighbour. A hop that launches no earlier than it captures needs no hold
delay. In the partition the tree step's hold repair then found 732 failing
endpoints and inserted 570 buffers (run ``chan_grt_r11a``), where the
location order had needed 6,567 (run ``chan_route_r10``).

``scan_en`` is distributed by region (``scripts/scan_enable_tree.tcl``). The
enable pins are grouped into squares, each square gets a BUFx12f at its
pins' centre, and the squares hang on a buffer next to the port. Slew
repair then works inside each square only. Left to slew repair, the top's
enable tree grew long wires and broke the 320 ps slew limit at FF. The
top's squares are 24 um. The partition has about one enable pin per um2,
and at 24 um each buffer drove some 450 pins with 451 ps of slew (run
``chan_r11``), so its squares are 12 um.

Floorplan
---------

The block is one row of four partitions along the south edge, with the top's
logic and SRAMs in a strip above them, because each rank's DFI port lies
under its partition and the host's ports lie along the north edge.

========================== ============================================================
item                       size and place
========================== ============================================================
partition                  128.736 x 129.33 um, M2 to M6, supply pins on M6
top                        546.048 x 206.01 um (2.65 to 1), M2 to M7
partition row              8.064 um above the south edge, channels of 6.048 um
south strip                under the partitions: the four DFI slices and port buffers
top strip                  about 68 um above the partitions: SRAMs, reducer, host logic
SRAMs                      one row of four face-to-face pairs (MY and R0), 8.64 um apart
                           inside a pair, pins toward each other
========================== ============================================================

The partition was sized at the first synthesis. Its scan netlist takes
8,530 um2 of cells (16,030 scan flops of 0.365 um2 and the logic), and the
flow adds about two points of utilization up to placement and up to eight
more for the tree and repair. A core of about 15,000 um2 then places at 57%
to 58% and ends near the 62% target after routing. The first outline of
108 x 108 um would have held the scan netlist at 74%. The first outline of
123.12 um placed the routed cells (10,156 um2 in run ``chan_route_r10``) at
68%. At RTL freeze the outline was set from that run: 62% of the core must
hold those cells, which takes 16,381 um2 of core, and with the core margins
the die is 128.736 x 129.33 um (16,649 um2), in 298 multiples of 0.432 um
(the site and the M4 and M5 pitch) and 479 rows.

Four partitions and three channels take 533.09 um, and 6.48 um at each end
make the top 546.048 um wide. The top strip holds 5,020 core flops, the eight
SRAMs (8.36 x 33.6 um each) and the reducer, which sets its height of
68.6 um above the partitions, so the die is 206.01 um high (112,491 um2).

Inside a partition the core-side FIFO halves lie along the north edge, the
write path (decode, operand queues, scheduler) in the west middle, the return
matching and return FIFOs in the east middle, and the two slicer crossbars in
a band above the south edge. The south pins are grouped by device slot, each
device's write and read bits side by side and the command pins in the
middle. At the top, host A's pins lie over partitions 0 and 1 and host B's
over 2 and 3, with each rank's write data straight above its partition.
Subchannel A's host logic sits west and B's east, the adder tree and
accumulator south of the SRAM row and the read path north of it. Scan ports
are on the east edge.

The scan ports of partition 3's chains sit beside it, and those of the DFI
chains beside the south strip. The ports of partitions 0 to 2, the top's core
chains and the shift controls sit on the east edge of the top strip. A
partition's scan pins are on its own east edge, so the nets to partitions 0
to 2 run west along the strip and down the channel east of the partition.
The partitions cover M2 to M6, so a net buffered along its straight line
would cross them with no place for its buffers. A script of the flow puts
a repeater (BUFx4f) every 75 um along the strip path of each such net after
global placement. From port to pin partition 0's scan inputs have about
390 ps in F, and on the global routes of run 9 the 450 um took 345 ps at SS
through five repeaters.

The grid is M1 and M2 rails with M5 and M6 straps, and at the top M7 straps
that land on the partitions' M6 pins. M5 straps over the SRAMs reach their M4
supply pins. The static drop is shared as 1.0% in a partition and 2.0% at the
top, since the two add.

Targets
-------

============================== =============================================
item                           target
============================== =============================================
clock                          1.0 GHz in F, 800 MHz in S, 100 MHz scan shift
corners                        setup at SS with 5% OCV, hold at SS and FF
setup and hold uncertainty     3% of the period, 8 ps
host ports                     in at 50% of the period, out at 50%
DFI ports                      out at 40% of the period, in at 40%
skew                           80 ps per lane clock, 100 ps for core_clk
insertion delay                420 ps per lane clock, 700 ps for core_clk
partition utilization          62%
channels between partitions    at most 10 um
outline                        about 2.5 to 1
routing layers                 partitions M2 to M6, top M2 to M7
static IR drop                 1.0% in a partition, 2.0% at the top
SLVT share                     at most 25% of the cells of each level
throughput                     at least 3.98 INT32 accumulations per core cycle
============================== =============================================

Timing closure after routing
----------------------------

Each level gets a timing ECO between detailed routing and the finish stage.
It loads one corner at a time, as sign-off times them, because in a session
with both corners loaded the port budgets' reference pins and the
generated clocks' latency take values of both. Each pass extracts the routed
parasitics in a session of its own, then reads them and the flow's
constraints again and repairs. Extraction rewrites the routed wires in a
form that the detailed router misreads: after it, the router's first
iteration counted about 266,000 violations on the unedited top, against 107
without it.

The repairs swap thresholds alone (``ECO_MOVES=swap`` in
``scripts/eco.tcl``). The flavours of a cell share its layout, so nothing
is placed or routed again, and a pass takes a few minutes. A routed pass
with buffers took 22 minutes a detailed-routing iteration on the top, and
one with 112 hold buffers still stood at about 500 violations after four.
Setup misses take the next faster threshold on the cells of the worst path
and on the capturing register. Hold misses take the next slower threshold
on the endpoint's driver, or on the launching register where the driver is
already RVT, since RVT adds about 6 ps of clock-to-output at FF over LVT.
Each swap is kept only where the other check still holds, and each pass
leaves the cells of the passes before it as they are.

In the partition the first pass repairs hold at FF and the second setup and
hold at SS, both with the flow's hold margin of 2 ps.

At the top a pass at SS comes first and brings the clock trees to their
targets on the extraction. The tree step leaves the core branches routed
at or under their targets, since threshold swaps can only slow a tree: in
run ``top_r15`` the top's registers read 668.8 ps and the partitions'
643.5 ps routed. The balancing chains and the upper levels of the top's
register tree take slower thresholds until the top's core registers and
the partitions' both reach 688 ps at SS, the enable flops of the core
mux 25 ps under the top's registers, and the lane chains and each DFI
slice's chain until the lane trees reach 410 ps. The shared chain moves
both core branches, and the branch chains move one. A driver whose net is
over 300 ps of slew takes a faster threshold in the same pass. Hold at FF
and then setup and hold at SS follow, with a hold margin of 3 ps. Where
swaps leave hold short at SS, as at the scan inputs into partition 3 once
its core pin came 24 ps later, a pass at SS places delay cells of the
faster thresholds, which the routed pass then routes.

The host interfaces' input paths then still missed hold at FF, through an
RVT hold buffer and an RVT buffer into an RVT register, so one pass puts in
hold buffers at FF with a margin of 6 ps. That margin covers the shift
constraints, whose port budgets count from ``scan_clk``'s mean and read
those paths up to 4 ps worse than the flow's constraints. The same pass
moves a clock sink with over 50 ps of slew at FF to a leaf less than half
as far away. Routing only the touched nets beside the old wires left the
detailed router at about 500 violations after several iterations, so this
pass keeps every net's guides and routes every net again, which converged
in four iterations (7,988, 703, 285, 0). The three swap passes then run
again on the new routes. Their clock pass also brings the partitions'
lane registers in shift to the top's registers on ``scan_clk``, by slower
thresholds on the scan trunk, which only shift uses. A hold pass at FF
then reads the shift constraints. It first brings the partitions'
registers in shift towards 5 ps after the top's at FF by slower
thresholds on the scan trunk, and stops where hold into the partitions'
pins would fall under its margin: the partitions' own trees scale from SS
to FF by about 0.65 and the core tree by about 0.76, so that, met at SS,
the partitions' registers came 80 ps before the top's at FF on the routed
top of run ``top_clean_r3``. In run ``top_r16`` the pass brought them
from 485.1 ps to between 489.3 and 543.4 ps, against the top's 548.8 ps.

Flat timing counts the port budgets in shift from a mean that the
partitions' lane registers dominate, and which at FF comes before the
core registers behind the host inputs and the core scan inputs. The
passes at FF from the routed pass on therefore hold the core chains'
scan inputs 25 ps longer under F's constraints, so that the routed pass
places delay cells on their paths, which threshold swaps cannot give
where a path is RVT already (run ``top_r15``: -21.8 ps at ``scan_in[27]``
in flat timing). Two more hold passes at FF hold the host inputs 25 ps
longer under F's constraints (``constraints/bod_top_eco_host.sdc``) and
the core chains' scan inputs 20 ps longer under the shift constraints
(``bod_top_eco_scan.sdc``). Their swaps may take any cell of the path
(``ECO_HOLD_PATH=1``), since an input's path ends behind a buffer that is
already RVT. A last pass at SS repairs setup, and may swap any cell on a
path that misses, those of the earlier passes too. In run ``top_r16``
flat timing read every scan input met in shift at FF and the host inputs
at -15.8 ps; the scan inputs' delay cells left setup at SS in F at
17.5 ps (``scan_in[28]``).

Our trees are faster at FF, against their SS delay, than the tree that
the PHYs' FF insertion is derived from (Aubisque-BOD interface, Port
timing): the core tree gives 474.2 ps at FF for 696.7 ps at SS over both
levels (run ``top_r16``). So from the routed pass on, the FF passes also hold every host and DFI output to the PHYs' clock edge
at FF (502.1 and 300.7 ps, with 10 ps of margin), and the SS passes hold
every output to the PHYs' edge at SS (700 and 420 ps), each through a
virtual clock beside the mode's budgets (``constraints/bod_top_eco_fast.sdc``
and ``bod_top_eco_slow.sdc``). The FF passes also give the paths at the
partitions' pins 6 ps more hold margin, since flat timing reads them 3 to
6 ps worse than the partitions' views (``bod_top_eco_margin.sdc``). In
run 13f this met output hold at FF at every port, but the routed pass's
3,306 delay cells were RVT, whose delay at SS is two to three times that
at FF, and the outputs missed setup at the PHYs' SS edge in F by 41.7 ps
(host) and 20.5 ps (DFI) (``runs/top_r13e_eco.rst``). Since run 13g the
routed pass keeps every net into an output port from hold repair, so
that no delay cell drives a port's load, and after each of four repair
rounds swaps the RVT delay cells on the port paths to SLVT, whose delay
at SS is a smaller multiple of their delay at FF; the FF passes hold the
host inputs 10 ps longer for shift. In run 13h this left three outputs
short of the PHYs' SS edge (worst 37.5 ps) and flat timing met but for
the host inputs in shift at FF (``runs/top_r13g_eco.rst``).

RTL freeze
----------

The RTL is frozen at commit ``4557f84``. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen sources
synthesize to these sizes (standard cells only, before scan, tree and
repair):

========= ============ ================ ==========================
level     cells        cell area        macros
========= ============ ================ ==========================
bod_chan  40,979       7,315 um2        none
bod_top   19,434       2,954 um2        4 partitions, 8 register files
========= ============ ================ ==========================
