Aubisque-BOD interface
======================

This is what the block shows at its ports. The command words, credit and
status bits, ECC code, lane map formats and reset lengths are given once, in
the Aubisque-BOD specification, and are not repeated here.

Ports
-----

Host ports are in the core domain, on the north edge. DFI ports are in lane
domain N, on the south edge. ``X`` is ``a`` or ``b``, and rank r of a
subchannel uses the r-th slice of each bus.

================================ ===== ==== ====== ================================================
port                             width dir  edge   meaning
================================ ===== ==== ====== ================================================
core_clk_f, core_clk_s           1     in   north  host PHY set-point clocks (1.0 GHz, 800 MHz)
core_rst_n                       1     in   north  core reset, asynchronous, active low
freq_req                         1     in   north  frequency change request, asynchronous
freq_sel                         1     in   north  requested mode (0 F, 1 S), asynchronous
freq_ack                         1     out  north  frequency change done
host_X_cmd_valid                 2     in   north  command valid, one bit per rank
host_X_cmd                       64    in   north  command words, rank r in 32r+31 : 32r
host_X_wr_data                   320   in   north  command data, rank r in 160r+159 : 160r
host_X_rd_valid                  2     out  north  read slot valid, one bit per rank
host_X_rd_data                   320   out  north  read data, rank r in 160r+159 : 160r
host_X_rd_tag                    18    out  north  rank r in 9r+8 : 9r, bit 8 set for a readback
host_X_credit                    20    out  north  credits returned, rank r in 10r+9 : 10r
host_X_status                    10    out  north  busy, ECC, unexpected and reducer bits
laneN_clk_f, laneN_clk_s         1     in   south  DRAM PHY N set-point clocks
laneN_rst_n                      1     in   south  lane reset N, asynchronous, active low
dfiN_cmd_valid                   1     out  south  DFI command valid
dfiN_cmd                         32    out  south  DFI command word
dfiN_wrdata_en                   1     out  south  DFI write data enable, two cycles after the command
dfiN_wrdata                      160   out  south  DFI write data, physical order
dfiN_rddata_valid                1     in   south  DFI read data valid, RL cycles after the command
dfiN_rddata                      160   in   south  DFI read data, physical order
scan_clk                         1     in   east   scan shift clock, 100 MHz
scan_en                          1     in   east   scan enable
test_mode                        1     in   east   selects scan_clk behind every clock mux
scan_in                          35    in   east   scan chain inputs
scan_out                         35    out  east   scan chain outputs
================================ ===== ==== ====== ================================================

Port timing
-----------

================ ====================================================================
ports            timing
================ ====================================================================
host inputs      valid from 50% of the core period after the core clock edge
host outputs     valid by 50% of the core period after the core clock edge
DFI outputs      valid by 40% of the lane period after the lane clock edge
DFI inputs       valid from 40% of the lane period after the lane clock edge
scan ports       50% of the scan period in shift, and 50% of the chain's own domain period in F and S
================ ====================================================================

The PHYs' DFI timing assumes 700 ps of core clock insertion and 420 ps of
lane clock insertion at SS, from the clock pin to the registers. The PHYs'
DFI registers sit on the same die at the same corner, so at FF their trees
are fast too. At FF we therefore take the insertion of a tree that gives
700 ps or 420 ps at SS, timed at both corners with the kit's libraries.
The model tree is a chain of BUFx12f_ASAP7_75t_SL stages, one of the
flows' clock buffers. Each stage drives 20 um of clock wire, with the
platform's clock wire RC, to four buffers of its own kind. That is about
12 fF, the load of a buffer-to-buffer stage of our own routed trees. The
chain is as long as the SS figure needs, with a fraction of the last
stage.

======== ============= ============= ============= =============
clock    stage at SS   stage at FF   SS insertion  FF insertion
======== ============= ============= ============= =============
core     28.3 ps       20.3 ps       700.0 ps      502.1 ps
lane     28.3 ps       20.3 ps       420.0 ps      300.7 ps
======== ============= ============= ============= =============

The port check (``scripts/clock_port_check.sh``) times every host and DFI
port against external clocks with these latencies, and it runs the
derivation (``scripts/phy_tree_latency.tcl``) each time and fails if the
derivation does not run. The FF figure depends on the wire per stage.
Without wire the core figure is 438 ps, and at 30 um it is 526 ps.

A readback result appears in subchannel A's rank 0 slot with data in bits
127:0 (entry 0 in 31:0), bits 159:128 zero and tag ``{1, seq}``. A normal read
of rank r appears in rank r's slot of its own subchannel with tag
``{0, tag}``. ``host_X_rd_valid`` is high for exactly one cycle per result, and
the host must take every result (the read path has no back-pressure).

Where requests meet
-------------------

================================================ =========================================================
case                                             outcome
================================================ =========================================================
accumulations to one group in consecutive cycles each sees every earlier one; the result is their sum
(any distance)
readback or clear behind accumulations to the     the readback returns every update sent before it to all
same group, in flight                             four ranks and none sent after; the clear removes every
                                                  earlier update and none later
two readbacks of one group                        returned in the order sent, equal if nothing came between
normal read of rank 0 and readback in the same    the normal read takes the slot; the readback waits in
cycle on subchannel A's rank 0 slot               the readback buffer and leaves in a later free cycle
normal reads of one rank                          returned in the order issued; their order against reads
                                                  of other ranks is free
normal write and read to one address of a rank    performed in the order sent to that rank
normal traffic and compute on one rank            compute-ordered commands keep their order; normal
                                                  commands keep their order among themselves; the order
                                                  between a normal and a compute command is free
MAP_WR, MAP_RD or SPACING behind queued work      applies only to commands sent after it; earlier
                                                  commands complete with the old setting
commands to a busy rank                           not allowed (the host holds no credit for them); one
                                                  that crosses the rise of busy is ignored and returns
                                                  no credit
commands between ``freq_req`` rising and          not allowed
``freq_ack`` falling
lane reset N in mid-traffic                       rank N drops its queues and returns; every other rank's
                                                  partial sums are dropped until the host's RESYNC
                                                  reaches all four; normal reads of other ranks return
core reset in mid-traffic                         every rank drops its queues, returns and credits; the
                                                  accumulator contents are undefined until cleared;
                                                  commands sampled after ``core_rst_n`` falls are
                                                  ignored; a MAP_WR, MAP_RD or SPACING still queued may
                                                  or may not take effect, so the host sends it again
lane reset during a frequency change              the change completes; a rank reset before the muxes
                                                  switch is drained again after its flush, and a rank
                                                  reset later may still be busy when ``freq_ack`` rises
core reset during a frequency change              the block leaves reset in the mode of ``freq_sel``
================================================ =========================================================

Registers seen by the host
--------------------------

The host sees no register map. The lane maps and the write spacing are
loaded by MAP_WR, MAP_RD and SPACING commands, and read back by no command.
Their reset values are identity maps and the spacing given in the
specification. The accumulator is 512 groups of four INT32, addressed by the
group field, loaded by CLEAR and compute, and read by READBACK. Its contents
after a core reset are undefined.
