Bench runs for the reset and frequency-change repairs
=====================================================

Three faults were found by simulation at the ports of ``bod_top`` on the
sources of commit ``acb8a8d``. A frequency change hung for good when a lane
reset dropped one rank's RESYNC while the other three ranks' RESYNCs were
held in the discard state, because those ranks could never empty their
partial-sum FIFOs and answer the drain. A core reset cut a COMPUTE's write
data short at the DFI, because the scheduler cleared its beat counter on
the halt. Commands sampled in the first three core cycles after
``core_rst_n`` fell reached the partitions and were carried out, because
the distributed reset comes three edges after the synchronizer.

Commit ``f83978c`` mends each cause: the top drops held RESYNCs during a
change once every other rank has answered its drain entry, a halt lets an
issued burst finish, and the reset synchronizer clears both host
interfaces' command valids. The bench gained three tests, chained behind
existing runs since the bench allows twelve runs (``reset_core`` with
``reset_core_write``, ``reset_core_freq`` with ``reset_lane_freq``,
``reset_all`` with ``reset_core_sample``), and a check of the write data
beats of every WRITE and COMPUTE at every DFI in every run.

Each new test was run alone with the sign-off bench's Verilator command on
the sources of ``acb8a8d`` and of ``f83978c``:

================= ==================== ==========================================================
test              ``acb8a8d``          first error on ``acb8a8d``
================= ==================== ==========================================================
reset_lane_freq   fail, 2 errors       ``reset_lane_freq in change: freq_ack not raised within
                                       4000 core cycles of freq_req`` (and the same before the
                                       change)
reset_core_write  fail, 12 errors      ``rank 0 (A0): COMPUTE 30d8ca32 from lane cycle 847 got 3
                                       of its 4 write data beats in a core reset``, on all ranks
reset_core_sample fail, 200 errors     ``rank 2 (B0): bank group 3 written 1 lane cycles after its
                                       last write, ccd_l is 24`` and ``rank 0 (A0): write data
                                       0000...0000, expected d6cc...ec08``
================= ==================== ==========================================================

On ``f83978c`` each passes with no error. At commit ``8994698``
``signoff run --only lock,design,bench,coverage,mutants`` passed at both
levels: the bench's twelve runs in 11.6 s of simulation, coverage, and
mutants with the survivors listed in ``runs/mutants.rst`` and no new one.
The beat check alone also fails ``reset_core``, ``reset_core_freq`` and
``reset_all`` on ``acb8a8d``.

Not checked: ``reset_core_sample`` tells the two sources apart only at the
first core edge after the fall (the second and third edges and the WRITE
pass on ``acb8a8d`` too), it runs in mode F only, and "no credit" is
judged only through the initial credit count, since the host ignores
credits while the core reset is held.
