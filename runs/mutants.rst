Mutation checks
===============

The sign-off mutation check runs in CI at both levels, on the bench's twelve
runs. The first runs, on commit ``1377ddc``, passed at both levels with three
survivors each. The bench then gained checks for three of them, and the other
three were shown to have no effect that the ports can see within the
specification.

======================================================== ========== ==============================================
survivor                                                 level      outcome
======================================================== ========== ==============================================
``chan_link.sv:291``, ``core_unexpected`` stuck at 0      top        caught: the ecc run now sends a return with
                                                                    nothing expected to each rank in turn
``top_rst.sv:33``, bit 3 of the hold count inverted       top        caught: busy must not fall before the sum of
                                                                    the reset path's shortest stages (68.5 cycles
                                                                    in F; the design gives 76, the mutant 68)
``chan_sched.sv:137``, spacing timer saturation value     partition  caught: after a core reset with ccd_l = 63,
                                                                    writes to eight bank groups leave in
                                                                    consecutive lane cycles
``bod_top.sv:182``, ``host_idle`` stuck at 1              top        survives: a read reaches the host about four
                                                                    cycles after its pop, while the rank's drain
                                                                    answer needs seven to nine and the switch 16
                                                                    more, so the wait never binds
``chan_sched.sv:96``, ``expect_full`` stuck at 1          partition  survives: at RL = 12 at most about 21 entries
                                                                    are in flight (RL + 8 lane cycles at one
                                                                    issue a cycle), and the queue is full at 23
``chan_ret_fifo.sv:156``, ``!core_busy`` in the pop gate  partition  survives: a pop reaches a busy partition only
                                                                    in the cycle or two after busy rises, and the
                                                                    pointer reset that follows covers it
======================================================== ========== ==============================================

With the new checks the top catches 29 of 30 mutants and 20 of 20 in control
logic, and the partition 29 of 30 and 19 of 20. The twelve runs take 8.6 s
together.

The ``host_idle`` survivor was looked at again. The bench's host now also
checks, from the ports alone, that no read or readback output moves on or
after the first edge of the new set point, that no host output moves on the
old set point once the new one has been seen, and that ``freq_ack`` rises on
the new set point. The check was seen to fail on a copy of the RTL in which
the core mux takes the new set point on entering the drain state, and it
passes on the design and on the mutant. A scratch stress run (not kept in
the repository) made 48 frequency changes with 1 to 16 reads per rank issued
just before ``freq_req`` and return latencies of 1 to 12 cycles. In every
change the host read paths were idle at least six core cycles before the
last partition's drain answer arrived, because a partition answers only once
its read return FIFO is empty on the lane side, which follows the top's last
pop. With ``host_idle`` stuck at 1 the drain therefore ends in the same cycle,
and no test at the ports can tell the mutant from the design.

The busy bound rests on the specification's two-stage synchronizers and a
single reset distribution stage counted at their shortest, since the
specification gives no stage count for the reset path. It catches the
mutant only in mode F.
