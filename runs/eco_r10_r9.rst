Timing ECO on the routed partition (run 10) and top (run 9)
===========================================================

The ECO (``scripts/eco.tcl``) was run on both routed databases, one corner
a pass, with the first pass stopping after placement so that one detailed
routing serves both corners. Neither reached a routed result: the detailed
router reported several hundred thousand violations in its first iteration
and was stopped. The cause was the extraction that each pass made of its
input in the same session.

Repairs
-------

The partition's first pass repaired hold at FF with a margin of 2 ps, the
second setup and hold at SS. A margin of 6 ps had been tried first and
found 3,323 scan hops under it, so it was stopped::

    ECO before fast: setup 41.7 ps, hold -2.6 ps
    [INFO RSZ-0032] Inserted 322 hold buffers.
    ECO before slow: setup -6.6 ps, hold -2.6 ps
    [INFO RSZ-0051] Resized 82 instances: 2 up, 0 up match, 0 down, 80 VT
        final |  0 |  0 |  0 | +0.0% | -2.758 | -12.574 | rddata_pin[139]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup at SS was repaired by threshold swaps alone (lane outputs and
``scan_out[5]``). Hold at the lane input pin registers at SS (-0.76 ps) was
not repaired, since their setup share leaves no room for a delay.

The top's first pass, at SS, balanced the core branches on the routes,
split the clock leaves over the slew limit, and repaired slew, setup and
hold. The second, at FF, repaired slew and hold::

    ECO before slow: setup -134.4 ps, hold -20.0 ps
    Core balance: top registers 724.9 ps, latest partition registers 706.9 ps
    Core balance, after: top registers 710.2 ps, latest partition registers 716.6 ps
    Clock leaves split: 23
    [INFO RSZ-0051] Resized 33 instances: 0 up, 0 up match, 0 down, 33 VT
    [INFO RSZ-0032] Inserted 63 hold buffers.
    ECO before fast: setup 146.2 ps, hold -32.4 ps
    [INFO RSZ-0032] Inserted 332 hold buffers.

The leaves split were the 17 that carried the 177 clock pins over 60 ps at
TT in the sign-off run, and six more between 55 and 60 ps at SS.

Routing
-------

================= ============ ====================== ===================================
level             nets routed  guides                 first iteration
================= ============ ====================== ===================================
partition         890          564,729 (every net)    731,664 violations at 30%
partition         890          8,051 (routed nets' cleared) 731,689 violations at 30%
top               932          324,307 (every net)    304,575 violations at 40%, 19.4 GB
top               932          10,700 (routed nets' cleared) 304,589 violations at 40%
================= ============ ====================== ===================================

With every net's guides kept, track assignment laid new wires over all
routed nets, so the guides of the nets that keep their wires are now
cleared before detailed routing. That left the violation counts as they
were. The partition's first iteration reached 30% in 25 minutes, so a
routed pass would have taken hours, and both runs were stopped.

Probes on the top's routed database, each with one net's wire removed, the
other nets' guides cleared and the first iteration alone, found the cause:

============================================ =====================
edit before detailed routing                 violations at 20%
============================================ =====================
none                                         107
nets renamed apart from instances            107
``extract_parasitics``, no other edit        266,598
the ECO's first pass, power pins connected   258,400
============================================ =====================

Extraction rewrites the routed wires in a form that the detailed router
then misreads, and each ECO pass extracted its input before it edited and
routed it. ``scripts/eco.tcl`` now extracts a pass's input in a session of
its own (``ECO_EXTRACT_ONLY=1``), reads that SPEF in the repair session, and
extracts again only after the database has been written.

Partition, with the extraction apart
------------------------------------

The partition's passes were run again with each input extracted in a
session of its own. The repairs came out as before, and the lane input
hold misses at SS, which no buffer could mend, took the next slower
threshold on their input buffers::

    ECO before fast: setup 41.7 ps, hold -2.6 ps
    [INFO RSZ-0032] Inserted 322 hold buffers.
    ECO before slow: setup -6.6 ps, hold -2.6 ps
    [INFO RSZ-0051] Resized 82 instances: 2 up, 0 up match, 0 down, 80 VT
    ECO hold swap input260 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: hold 5.5 ps, setup 26.5 ps
    ECO hold swaps: 13
    ECO nets to route again: 272

The detailed router then saw the routed nets as they were: its first
iteration counted 0 violations at 20% and 791 at 30%, against 731,689
before. It ended three iterations with 1,945, 1,414 and (at 90% of the
third) 1,398 violations, in 36, 36 and 16 minutes on ten threads, and
stopped on a pin of a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_ret_fifo.g_psum_entry\[8\].entry\[141\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 267 DRT-1231

The ECO now takes pins to route again (``ECO_REROUTE_PINS``), whose nets
lose their wires with the touched ones, and the pass was started again with
that pin's scan enable net among them.

Top, with the extraction apart
------------------------------

The top's first pass was run again on run 9 with its input extracted apart,
and with the insertion trims. It placed the same repairs and took one
buffer from the core root and two from each lane chain::

    Core balance, after: top registers 710.2 ps, latest partition registers 716.6 ps
    Clock leaves split: 23
    Core root: top registers 707.2 ps, latest partition registers 708.2 ps, 9 shared balancing buffers
    Core root: 1 shared buffers removed, 15.2 ps each
    Lane balance lane0_clk_f: partition 383.4 ps, slice 434.5 ps, 6 balancing buffers
    Lane balance lane0_clk_f: 2 buffers removed, 15.6 ps each
    ECO nets to route again: 276

The lane trims put each slice near 403 ps against 420 ps, in F and S. Its
second pass, which routes, has not been run: beside the partition's routing
(23 GB) it would have left too little memory.

What is open
------------

No ECO result had been routed to the end when this record was written, so
the figures in the README remain those of the routed runs before the ECO.
The top's ECO has not been run again with the extraction apart.
