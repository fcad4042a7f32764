ECO routing with held wiring
============================

The ECO stage's buffer path adds or resizes cells on the routed database and
routes the changed nets again. On run 12's database it stopped twice with
DRT-1231, and in run 14, with the named net rerouted as well, one buffer left
911 markers after a 28-minute first iteration and 882 at 30% of the second.
This record finds why the router worked over the whole die, tries holding
the unchanged wiring so that only the changed nets are routed (runs 16 to
18), and then returns to the full route with the stored access points
cleared (runs 19 and 21).

Cause
-----

The detailed router takes every regular net in the database as its own and
routes it from its guides, whatever wiring it already has. Run 14's log shows
it: track assignment handled 270,614 vertical and 198,409 horizontal wires,
against 270,614 and 198,408 in run 12's first full route, so the ECO's route
was a full route of all 56,339 nets that started from the wiring of the last
one. Its iteration time (28 minutes) and memory (23.3 GB) were those of a full
route. Destroying only the changed nets' wires cannot make it incremental.

The router leaves special nets alone and keeps clear of their shapes. With
``ECO_HOLD_ROUTING`` set, the stage holds every unchanged net that way (``flow/scripts/eco_hold.tcl``):

1. Drop the access points that the routing stage stored. With them in place
   the router, which finds access only for the pins of the nets that it
   routes, crashed while writing its own back
   (``odb::dbITerm::setAccessPoint``, seen in run 16's first attempt).
2. For each routed signal net outside the reroute set, copy its wiring to
   special wiring: each wire segment and via as the wire path iterator gives
   it, and each of the router's patches (RECT opcodes, which the iterator
   skips and whose decoder call has no Tcl binding, so they are read from the
   raw operands). Keep its route guides aside, since the router reads the
   guides of special nets too and stopped on them (DRT-0218, run 16's first
   attempt). Mark the net special and detach its wire, which stays in the
   block unchanged.
3. Run the detailed router, which now sees only the rerouted nets.
4. Drop the special copies, clear the special flag, attach each kept wire to
   its net again and restore its guides.

A DRC check then runs on the saved database in sessions of its own
(``flow/scripts/eco_check.sh``), where every net is regular again: the
router's ``check_drc`` over the box of all rerouted wiring, widened by 2 um,
on ``route.odb`` and on ``eco.odb``, and ``flow/scripts/eco_compare.tcl``
fails on any marker of the second that the first does not have. The router's
check reads the design once a session, so in the ECO's own session it would
only repeat what the router saw. The check reports markers on the routed
database too: 173 on run 12's ``route.odb`` over run 16's box, where the
router's last iteration counted none. So the comparison, not a count of 0, is
the test. It was seen to fail twice: ``make eco-check-bad-input``
(``flow/scripts/eco_check_bad_input.tcl``) lays a VSS shape over the M2
segment of a signal net nearest the die's centre, and the check reported 7
markers there (one short, six end-of-line keep-outs); and on run 16 below the
comparison found 29 new markers.

Results
-------

All runs below started from copies of run 12's ``route.odb`` and
``route.spef``, each in a folder of its own, run 16 to 18 with six threads and
19 and 21 with eight. Runs 16 to 18 ran the stage before commit 92dab21,
with held routing as its only path; it equals ``ECO_HOLD_ROUTING=1`` of
92dab21 but for the DRC check. Run 19 ran 92dab21 and run 21 62937c5. The hold-buffer case is ``ECO_HOLD_TARGET=20
ECO_HOLD_MARGIN=20``: 5,620 threshold-voltage swaps and 57 faster capture
flip-flops take hold at FF from +2.0 to +3.1 ps, 74 loads of the one net over
its slew limit become RVT, and ``repair_timing`` then adds 131 hold buffers
for hold of +20.0 ps at FF on estimates (setup +29.8 ps at SS). The one-buffer
case is ``ECO_NO_LOAD_SWAP=1``: ``repair_design`` buffers the net over its
slew limit instead.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO, routing
     - Nets routed again by the stage
     - Router markers by iteration
     - Time, peak memory
   * - 14 (before)
     - one buffer; full route by the router, ``ECO_EXTRA_NETS=net31``
     - 8
     - 911 after the first iteration, 882 at 30% of the second; stopped
     - 28 min for the first iteration, 23.3 GB
   * - 16
     - one buffer; held routing, neighbour rule on every cell with a pin on
       a rerouted net
     - 274 (2 on the buffer's pins, 272 over their cells)
     - 263, 13, 1, 0
     - 318 s from the access points to the release, 9.5 GB
   * - 17
     - 131 hold buffers; held routing, neighbour rule on the changed cells
       only
     - 535 (261 and 274)
     - 1,002, 105, 54, 6, then 6 in every later iteration; stopped in the
       16th
     - 3 min for the first iteration, 13.7 GB
   * - 18
     - as run 17, neighbour rule on every cell with a pin on a rerouted net
     - 2,011 (261 and 1,750)
     - 3,851, 683, 397, 28, 15, 15; stopped in the seventh when free
       memory fell to 3 GB beside run 15's detailed route
     - 8 min for the second iteration, 17.2 GB
   * - 19
     - 131 hold buffers; full route by the router, stored access points
       kept, ``ECO_EXTRA_NETS=net31``
     - 535 (261 and 274) and ``net31``
     - 2,719, 921; the third stopped at 70% with DRT-1231 on the D pin of
       ``u_output/gen_half[0].gen_layer[1].gen_entry[3].word[31]``
     - 26 and 27 min for the first two iterations, 25.0 GB
   * - 21
     - as run 19, stored access points cleared, no named net
     - 535
     - 2,719, 921; the third stopped at 70% with DRT-1231 on the same pin
       as run 19
     - 25 and 25 min for the first two iterations, 25.1 GB

A first version of run 16, with the neighbour rule on the changed cells only
(7 nets), routed with 52, 4 and 0 markers in 139 s at 7.5 GB; its DRC check
ran in the ECO's own session, so it only repeated the router's view.

Run 16's DRC check in sessions of their own found 173 markers on
``route.odb`` and 194 on ``eco.odb`` over the same box; 29 of the second are
not in the first (25 corner spacing, 3 end-of-line keep-out, 1 end-of-line
spacing), all between a rerouted net and a held one, and 8 of the first are
gone. So the router does not count corner spacing against special wiring. A
cleanup round was tried on it: the wires of the 508 nets within 0.5 um of the
29 markers were taken off and routed again with the rest held. Its router
markers went 1,495, 455, 356, 35, 29, 29, 28, 28, and it was stopped. Held
routing stays an option (``ECO_HOLD_ROUTING``) for small changes, with the
check against ``route.odb`` to catch what the router does not count; the
cleanup round was not kept.

The six markers that stayed in run 17 lie at one OA211x2 cell,
``u_sample_stage/_11205_``, between the M2 access of its pin C (net
``u_sample_stage/net3368``, 67 loads) and an M2 stub of ``_05465_`` on its
pin B, 54 nm away. Run 18 rerouted both and kept the same six, with nine
more: three on ``net31`` alone and one against VSS, two clock leaf nets
against VDD and a signal net, and one pair in ``u_output``. Their cause was
not found.

DRT-1231 stopped every full-route ECO that added cells (c39f4c0, 6405a8d,
runs 19 and 21), each time on a D pin of an unchanged ``u_output`` flip-flop.
The held-routing runs, which cleared the stored access points first, never
met it, so commit 62937c5 clears them before every ECO detailed route. Run 21
refuted that as the cure: with them cleared, the full route stopped on the same
pin at the same point as run 19, with the same marker counts before. The
cause was not found. Naming the net to reroute (``ECO_EXTRA_NETS``, run 14)
moved the error on in run 19 to another pin.

Every net routed again (run 27)
-------------------------------

Since d4749f7 the stage routes every signal net again from its guides once
it has added cells: the incremental global route's guides for the changed
nets and the routing stage's for the rest. The router works over the whole
die either way, and with the other nets' wiring kept it stopped on DRT-1231
at pins of nets that the ECO had not touched (runs 19 and 21).
``ECO_KEEP_ROUTING=1`` keeps the old path.

Run 27 ran the stage of d4749f7 with ``ECO_HOLD_TARGET=20
ECO_HOLD_MARGIN=20`` on a copy of run 25's ``route.odb`` and ``route.spef``,
with eight threads, beside the end of run 25 and run 28. The stage slowed
5,548 cells and made 54 capture flip-flops faster, then ``repair_timing``
added 290 hold buffers, and the router routed all 56,140 signal nets again:

.. code-block:: text

   Before: setup 30.5 ps at SS, hold 13.4 ps at SS and -2.3 ps at FF
   After the swaps: setup 15.8 ps at SS, hold 27.5 ps at SS and 3.0 ps at FF
   ECO: 290 cells added, 0 resized, 0 moved
   After the repair: setup 15.8 ps at SS, hold 39.6 ps at SS and 20.0 ps at FF
   Detailed route after the ECO: 0 DRC markers, 56140 nets routed again by the ECO, 6539 s, every net routed by the router

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Time
   * - 0
     - 20,436
     - 23.9 min
   * - 1
     - 3,841
     - 30.3 min
   * - 2
     - 2,923
     - 22.4 min
   * - 3
     - 190
     - 14.5 min
   * - 4
     - 13
     - 6.6 min
   * - 5 to 7 (guide tiles)
     - 2, 1, 1
     - 6.9, 1.4 and under 0.1 min
   * - 8 (stubborn tiles)
     - 0
     - 0.2 min

The route took 1 h 49 min at 24.8 GB peak, against 2 h 18 min for run 25's routing stage.
``flow/scripts/extracted_timing.tcl`` on the saved database then gave setup
+23.5 ps at SS and hold +15.3 ps at FF and +40.9 ps at SS, so extraction
took 4.7 ps off the 20 ps hold reached on estimates. Run 27's database was
not filled, streamed or signed off.

Not done
--------

With the other nets' wiring kept, adding cells stopped on DRT-1231 (runs 19
and 21); routing every net again reached 0 markers (run 27). Held routing converged for one buffer by the router's count, but
its check then found 29 markers that the router had not counted, and it did
not converge for 131 buffers. No buffer ECO reached fill, extraction or
sign-off. Runs 17, 18, 19 and 21 shared the machine with other runs. Whether
the held router's access points differ from the full route's, and whether
that explains the markers at ``_11205_`` and ``net31``, was not checked.
