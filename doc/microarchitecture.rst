Aubisque-BOD micro-architecture
===============================

This note gives the units of both levels, their files and the signals between
them. The Aubisque-BOD specification gives the behaviour seen at the ports.
Every unit is one module in one file of the same name. Widths below are at
``OPERAND_DEPTH = 2``, the value that is built.

Conventions
-----------

* Signals of the core domain start with ``core_`` at the partition's pins,
  signals of the lane domain with ``lane_``.
* ``core_reset`` is the top's pipelined synchronous reset, active high. Inside
  a partition, ``lane_reset`` is the synchronized lane reset, active high.
* Datapath flops use synchronous reset only. Storage arrays (FIFO entries and
  queue entries) have no reset and are written through ``bod_clock_gate``.
* Clock gates, synchronizers, clock muxes and SRAMs are only used through the
  wrappers in ``rtl/common`` and ``rtl/top/top_sram_bank.sv``.
* Queues present their head entry while ``valid`` is high (show-ahead) and
  consume it at the clock edge where ``pop`` is high.

Common wrappers (``rtl/common``)
--------------------------------

=================== ===========================================================
module              function
=================== ===========================================================
bod_sync            two-flop synchronizer of one bit, no reset (``clk``, ``d``, ``q``)
bod_rst_sync        reset synchronizer, asserted at once, released after two edges
                    (``clk``, ``arst_n``, ``rst`` active high)
bod_clock_gate      ICG with test enable (``clk``, ``enable``, ``test_enable``, ``gclk``)
bod_clk_mux         glitch-free mux of two set points with test mux
                    (``clk_f``, ``clk_s``, ``sel``, ``arst_n``, ``scan_clk``,
                    ``test_mode``, ``clk_out``, ``sel_s``) where ``sel_s`` is high while the
                    S branch is enabled, in the S clock's domain
=================== ===========================================================

``bod_clk_mux`` instantiates kit cells for the gates, the OR and the test mux
so that synthesis never restructures the clock path. A low ``arst_n`` clears
the S synchronizer and forces the F synchronizer's input to request F. The
lane muxes tie ``arst_n`` high.

Partition ``bod_chan`` ports
----------------------------

All core-side signals are registered at the partition's pins, and so are all
lane-side signals.

========================= ===== ======= ===================================================
port                      width dir     meaning
========================= ===== ======= ===================================================
core_clk                  1     in      core clock tree
core_reset                1     in      pipelined synchronous core reset
clk_sel                   1     in      requested set point (0 F, 1 S), core domain
clk_sel_done              1     out     set point the lane mux passes, core domain
core_wr_valid             1     in      command write
core_wr_cmd               32    in      command word
core_wr_data              160   in      command data
core_drain_req            1     in      one-cycle request to insert a drain entry; the top
                                        keeps at most one drain entry outstanding
core_busy                 1     out     rank in reset or flushing
core_credit_wr            2     out     write FIFO credits returned this cycle
core_credit_bg            8     out     bank-group credits returned this cycle
core_drained              1     out     toggles when a drain entry is answered
core_unexpected           1     out     sticky unexpected-return bit
core_psum_new             3     out     partial-sum entries newly visible this cycle
core_psum_pop             1     in      pop one partial-sum entry; the top pops only an
                                        entry that ``core_psum_new`` has shown, none while
                                        ``core_busy`` is high, and clears its count when
                                        ``core_busy`` rises
core_psum_valid           1     out     popped entry, three cycles after the pop
core_psum_kind            2     out     0 partial, 1 readback, 2 clear, 3 resync
core_psum_group           9     out     accumulator group
core_psum_seq             8     out     sequence tag
core_psum_ecc             2     out     bit 0 if any of the four words was corrected, bit 1
                                        if any was uncorrectable; both may be set
core_psum_data            128   out     four INT32, entry 0 in bits 31:0
core_rd_new               3     out     read entries newly visible this cycle
core_rd_pop               1     in      pop one read entry; the top pops only an entry
                                        that ``core_rd_new`` has shown, none while
                                        ``core_busy`` is high, and clears its count when
                                        ``core_busy`` rises
core_rd_valid             1     out     popped read, three cycles after the pop
core_rd_tag               8     out     READ tag
core_rd_data              160   out     read data in logical order
lane_clk_f, lane_clk_s    1     in      DRAM PHY set-point clocks
lane_rst_n                1     in      asynchronous lane reset, active low
lane_clk_io               1     out     root of the lane tree, for the top's DFI registers
lane_cmd_valid            1     out     DFI command valid
lane_cmd                  32    out     DFI command word
lane_wrdata_en            1     out     DFI write data enable
lane_wrdata               160   out     DFI write data, physical order
lane_rddata_valid         1     in      DFI read data valid
lane_rddata               160   in      DFI read data, physical order
scan_clk                  1     in      scan shift clock
scan_en                   1     in      scan enable
test_mode                 1     in      selects scan_clk behind the lane mux
scan_in, scan_out         7     in, out chains 0 to 4 lane, 5 and 6 core (outputs tied low in RTL)
========================= ===== ======= ===================================================

Partition units (``rtl/chan``)
------------------------------

The lane-side data path runs ``chan_wr_fifo`` (lane half), ``chan_decode``,
``chan_operand``, ``chan_sched``, ``chan_slicer`` (forward) and out to the
pins. Returns run from the pins through ``chan_slicer`` (inverse),
``chan_gather`` and ``chan_expect`` into ``chan_ret_fifo``.

=============== ==================================================================
unit            content
=============== ==================================================================
chan_clk_mux    the lane ``bod_clk_mux``, ``lane_clk_io``, ``clk_sel_done`` synchronizer
chan_link       reset handshake of both sides, lane flush timer, ``core_busy``,
                credits to the host, drain insertion request, ``drained`` toggle,
                ``unexpected`` and ``clk_sel`` synchronizers
chan_wr_fifo    16 entries of {drain, cmd 32, data 160}, Gray pointers
chan_decode     pops the write FIFO and steers each entry; barriers; drain answer
chan_cfg        MAP_WR, MAP_RD and SPACING registers
chan_operand    eight bank-group queues, order queue, marker queue, normal queue
chan_sched      issue rules, spacing, data bus and return bus timers, reservations
chan_slicer     forward map (crossbar stage, bit stage) and inverse map (bit stage,
                crossbar stage), each stage registered
chan_gather     four (40,32) SEC-DED decoders, one register stage
chan_expect     expected-return queue (24 entries), matching, marker insertion,
                unexpected returns
chan_ret_fifo   partial-sum FIFO (32 x 149 bits) and read FIFO (16 x 168 bits),
                Gray pointers, core-side count handshake and pop pipeline
=============== ==================================================================

Lane-side signals between the units:

======================== =============== =========================================================
signal                   from, to        meaning
======================== =============== =========================================================
lane_halt                link, all       clear queues and timers, ignore FIFOs, drop returns
fifo_valid, fifo_*       wr_fifo, dec    head entry {drain, cmd, data}; ``fifo_pop`` back
cfg_load_*               dec, cfg        load MAP_WR, MAP_RD or SPACING from the entry's data
map_*                    cfg, slicer     nsel, bsel, isel, ibsel tables
ccd_l, ccd_s             cfg, sched      spacing of the mode that ``lane_clk_sel`` selects
push_*                   dec, operand    compute, marker and normal pushes, each with its ``full``
head_*, pop_*            operand, sched  order head, marker head, bank-group heads, normal head
queues_empty             operand, dec    every queue empty
bg_issued                sched, link     one pulse per bank group when a burst issues
iss_cmd_valid, _cmd      sched, slicer   command at issue (passes the slicer without delay)
iss_data_en, _data       sched, slicer   logical write data, beat 0 in the issue cycle
expect_push              sched, expect   kind (read, compute, marker), tag or group and seq
expect_empty             expect, dec     nothing in flight
psum_used, rd_used       ret_fifo, sched entries occupied as seen from the lane side
psum_written, rd_written expect, sched   an entry was written, releasing its reservation
ret_valid, ret_*         gather, expect  inverse-mapped data, four INT32, ECC flags
drain_done               dec, link       a drain entry was answered
unexpected_set           expect, link    an unexpected return was seen
resync_seen              dec, link       a RESYNC was decoded (clears ``unexpected``)
======================== =============== =========================================================

Top ``bod_top`` ports
---------------------

================================= ===== ==== ==============================================
port                              width dir  meaning
================================= ===== ==== ==============================================
core_clk_f, core_clk_s            1     in   host PHY set-point clocks
core_rst_n                        1     in   asynchronous core reset, active low
freq_req, freq_sel                1     in   frequency change request and target
freq_ack                          1     out  frequency change done
host_X_cmd_valid (X = a, b)       2     in   one per rank
host_X_cmd                        64    in   rank r in bits 32r+31 : 32r
host_X_wr_data                    320   in   rank r in bits 160r+159 : 160r
host_X_rd_valid                   2     out  one per rank slot
host_X_rd_data                    320   out  rank r in bits 160r+159 : 160r
host_X_rd_tag                     18    out  rank r in bits 9r+8 : 9r, bit 8 set for readback
host_X_credit                     20    out  rank r in bits 10r+9 : 10r
host_X_status                     10    out  see the specification
laneN_clk_f, laneN_clk_s (N 0-3)  1     in   DRAM PHY N set-point clocks
laneN_rst_n                       1     in   asynchronous lane reset
dfiN_cmd_valid, dfiN_cmd          1, 32 out  DFI command
dfiN_wrdata_en, dfiN_wrdata       1,160 out  DFI write data
dfiN_rddata_valid, dfiN_rddata    1,160 in   DFI read data
scan_clk, scan_en, test_mode      1     in   scan
scan_in                           35    in   chain inputs, as the specification's scan table
scan_out                          35    out  chain outputs
================================= ===== ==== ==============================================

A readback appears on ``host_a_rd_data[127:0]`` with bits 159:128 zero and
``host_a_rd_tag[8:0] = {1, seq}``. A normal read of rank r appears with tag
``{0, tag}``.

Top units (``rtl/top``)
-----------------------

=============== =====================================================================
unit            content
=============== =====================================================================
top_rst         ``core_rst_n`` synchronizer, 32-cycle extension, pipelined reset
                to the top and the four partitions, all released in one cycle
top_clk_mux     the core ``bod_clk_mux`` and the ``sel_s`` synchronizer to the core domain
top_freq        frequency-change sequence, select register, drain requests, ``freq_ack``
top_host_if     input registers, command gating, credit and status registers, read
                path with readback slot, output registers (one per subchannel)
top_dfi_io      DFI registers of one partition, clocked by its ``lane_clk_io``
top_ret_align   counts and pops of the four partial-sum FIFOs, T0, tag compare,
                discard state, readback stop, ECC sticky bits
top_reduce      T1 and T2 sums
top_accum       SRAM addressing, T2 SRAM data, T3 to T7, readback buffer, and the
                eight banks (``u_accum.g_bank[k].u_bank``)
top_sram_bank   wrapper of one ``fakeregfile_128x64``
=============== =====================================================================

``rtl/macros/fakeregfile_128x64.sv`` is the project's simulation model of the
macro, with the LEF's pins: ``rclk``, ``ren_in``, ``raddr_in[6:0]``,
``rdata_out[63:0]``, ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``
and ``wmask_in[63:0]`` (a bit is written where its mask bit is 1). A read
registers ``rdata_out`` at the ``rclk`` edge while ``ren_in`` is high and
returns the data held before any write at the same edge.

Partition pipeline timing
-------------------------

Cycle t is the lane cycle in which ``chan_sched``'s issue registers hold a
command (``iss_cmd_valid``) and beat 0 of its data (``iss_data_en``).

============================== ======= ======================================
register                       cycle   unit
============================== ======= ======================================
issue registers                t       chan_sched
command pin register           t+1     bod_chan
forward crossbar stage         t+1     chan_slicer
forward bit stage              t+2     chan_slicer
write data pin register        t+3     bod_chan
top DFI registers (command)    t+2     top_dfi_io, so the port sees it at t+2
top DFI registers (data)       t+4     top_dfi_io, two cycles after the command
============================== ======= ======================================

A return at the DFI port in cycle r is in the top's DFI register at r+1, the
partition's pin register at r+2, the inverse bit stage at r+3, the inverse
crossbar stage at r+4 and the ``chan_gather`` output register at r+5, and is
written into its return FIFO at the end of r+5.

Entry layouts
-------------

* Write FIFO: ``{drain, cmd[31:0], data[159:0]}``, 193 bits.
* Partial-sum FIFO: ``{kind[1:0], group[8:0], seq[7:0], ecc[1:0], data[127:0]}``,
  149 bits. A marker has zero data and ecc.
* Read FIFO: ``{tag[7:0], data[159:0]}``, 168 bits.
* Expected-return entry: ``kind[1:0]`` (0 read, 1 compute, 2 marker),
  ``mkind[1:0]`` (the marker's psum kind: 1 readback, 2 clear, 3 resync),
  ``group[8:0]``, ``tag[7:0]`` (the READ tag or the seq), and for a compute a
  beat count of its four return cycles.

Unit ports inside the partition
-------------------------------

* ``chan_wr_fifo`` core side: ``core_clk``, ``core_halt``, ``core_ptr_reset``,
  ``core_wr_valid``, ``core_wr_cmd``, ``core_wr_data`` (from the pin registers),
  ``drain_req`` (insert a drain entry as soon as no host write is being made
  and the FIFO has room), ``drain_inserted`` (pulse), ``core_freed[4:0]``
  (entries seen freed this cycle). Lane side: ``lane_clk``, ``lane_halt``,
  ``lane_ptr_reset``, ``fifo_valid``, ``fifo_drain``, ``fifo_cmd``,
  ``fifo_data``, ``fifo_pop``.
* ``chan_ret_fifo`` lane side: ``psum_wr``, ``psum_wdata[148:0]``, ``rd_wr``,
  ``rd_wdata[167:0]``, ``psum_used[5:0]``, ``rd_used[4:0]``. Core side:
  ``core_psum_new``, ``core_psum_pop`` and the popped entry fields,
  ``core_rd_new``, ``core_rd_pop`` and the read fields, as at the partition's
  pins (the unit holds the pop input registers and the output registers, so
  that the pins see exactly three cycles from pop to data). Each pop pin also
  drives the enable of the clock gate of its FIFO's Gray read pointer, which
  thus moves at the edge where the pop is captured.
* ``chan_link``: ``core_reset``, ``lane_reset``; outputs ``core_halt``,
  ``core_ptr_reset``, ``lane_halt``, ``lane_ptr_reset``, ``core_busy``; credit
  inputs ``core_freed``, ``drain_inserted``, ``bg_issued[7:0]`` (lane);
  credit outputs ``core_credit_wr``, ``core_credit_bg``; ``drain_done`` (lane)
  to ``core_drained``; ``unexpected_set`` and ``resync_seen`` (lane) to
  ``core_unexpected``; ``clk_sel`` (core) to ``lane_clk_sel``.
* ``chan_slicer``: ``fwd_valid``, ``fwd_data`` in (from the issue registers),
  ``fwd_out_valid``, ``fwd_out_data`` out (bit stage); ``inv_valid``,
  ``inv_data`` in (from the read pin registers), ``inv_out_valid``,
  ``inv_out_data`` out (crossbar stage); the four map tables.
* ``chan_gather``: ``in_valid``, ``in_data[159:0]``; registered outputs
  ``ret_valid``, ``ret_raw[159:0]``, ``ret_psum[127:0]`` (uncorrectable words
  zeroed), ``ret_ecc[1:0]``.
* ``chan_cfg``: ``cfg_load_map_wr``, ``cfg_load_map_rd``,
  ``cfg_load_spacing``, ``cfg_data[159:0]``, ``lane_clk_sel``; outputs
  ``map_nsel[39:0]``, ``map_bsel[79:0]``, ``map_isel[39:0]``,
  ``map_ibsel[79:0]`` (packed as in the MAP packets), ``ccd_l[5:0]``,
  ``ccd_s[5:0]``.
* ``chan_expect``: ``expect_push`` with ``expect_kind``, ``expect_mkind``,
  ``expect_group``, ``expect_tag``; ``expect_full``, ``expect_empty``; the
  gather outputs; ``psum_wr``, ``psum_wdata``, ``rd_wr``, ``rd_wdata`` to the
  return FIFO; ``psum_written``, ``rd_written`` to the scheduler;
  ``unexpected_set``.

Top unit signals
----------------

Per-partition signals are arrays indexed by partition (``[3:0]``).

====================================== ================== ==============================================
signal                                 from, to           meaning
====================================== ================== ==============================================
top_reset                              top_rst, all       pipelined reset of the top's own logic
chan_reset[3:0]                        top_rst, chans     same release cycle as ``top_reset``
cmd_block                              top_rst, host_if   synchronizer output, clears the command valids
                                                          from the fall of ``core_rst_n``
sel                                    top_freq, muxes    select of the core mux and every ``clk_sel``
core_sel_done                          top_clk_mux, freq  set point the core mux passes, core domain
drain_req[3:0]                         top_freq, chans    one-cycle drain entry requests
drain_answered[3:0]                    top_freq,          ranks that answered this change's drain entry;
                                       ret_align          held RESYNCs are dropped once all others have
host_block                             top_freq, host_if  a change is in progress, ignore commands
accum_idle                             ret_align/accum    no pop in flight, pipeline and readback
                                                          buffer empty
psum_* [3:0]                           chans, ret_align   count handshake and popped entries
rb_valid, rb_data[127:0], rb_seq[7:0]  accum, host_if a   head of the readback buffer
rb_pop                                 host_if a, accum   take the head into the read slot
status_corrected[3:0],                 ret_align, host_if sticky ECC bits per partition
status_uncorrectable[3:0]
status_discard, status_mismatch        ret_align, host_if discard state bits
====================================== ================== ==============================================

``top_host_if`` pops its two ranks' read FIFOs itself (``core_rd_new`` and
``core_rd_pop``). Subchannel A's copy takes a readback into rank 0's read slot
in a cycle in which no normal read of rank 0 arrives.
