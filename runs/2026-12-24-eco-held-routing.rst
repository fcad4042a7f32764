ECO routing with held wiring
============================

The ECO stage's buffer path adds or resizes cells on the routed database and
routes the changed nets again. On run 12's database it stopped twice with
DRT-1231, and in run 14, with the named net rerouted as well, one buffer left
911 markers after a 28-minute first iteration and 882 at 30% of the second.
This record finds why the router worked over the whole die and changes the
stage so that it routes only the changed nets. Runs 16 to 18 ran on copies of
run 12's ``route.odb`` and ``route.spef`` (the database that run 13 signed
off), each in a folder of its own, with six threads, while run 15 (the clean
``make signoff``) used eight.

Cause
-----

The detailed router takes every regular net in the database as its own and
routes it from its guides, whatever wiring it already has. Run 14's log shows
it: track assignment handled 270,614 vertical and 198,409 horizontal wires,
against 270,614 and 198,408 in run 12's first full route, so the ECO's route
was a full route of all 56,339 nets that started from the wiring of the last
one. Its iteration time (28 minutes) and memory (23.3 GB) were those of a full
route. Destroying only the changed nets' wires cannot make it incremental.

The router leaves special nets alone and keeps clear of their shapes. The
stage now holds every unchanged net that way (``flow/scripts/eco_hold.tcl``):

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

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Nets routed again
     - Markers by iteration
     - Time, peak memory
   * - 14 (before)
     - one buffer on the ``scan_en`` net (``ECO_NO_LOAD_SWAP=1``), all nets
       rerouted by the router
     - 56,339
     - 911 after 28 min, 882 at 30% of the second, stopped
     - 28 min for the first iteration, 23.3 GB
   * - 16
     - the same buffer, other wiring held
     - 7 (2 on the buffer's pins, 5 over it)
     - 52, 4, 0
     - 139 s from the access points to the release, 7.5 GB
   * - 17
     - ``ECO_HOLD_TARGET=20 ECO_HOLD_MARGIN=20``: 5,620 threshold-voltage
       swaps, 57 faster capture flip-flops, 74 RVT loads, then 131 hold
       buffers; neighbour rule on the changed cells only
     - 535 (261 on changed pins, 274 over changed cells)
     - 1,002, 105, 54, 6, then 6 in every later iteration; stopped in the
       16th
     - 3 min for the first iteration, 13.7 GB
   * - 18
     - as run 17, neighbour rule on every cell with a pin on a rerouted net
     - 2,011 (261 and 1,750)
     - 3,851, 683, 397, 28, 15, 15; stopped in the seventh to keep memory
       for run 15's detailed route
     - 8 min for the second iteration, 17.2 GB

Run 16 went on to the separate DRC check, which found 0 markers over the
rerouted box, and to the bad input above. Slack after run 16's repair was
unchanged at setup +43.6 ps (SS) and hold +2.0 ps (FF), on estimates for the
new nets.

The six markers that stayed in run 17 lie at one OA211x2 cell,
``u_sample_stage/_11205_``, between the M2 access of its pin C (net
``u_sample_stage/net3368``, 67 loads) and an M2 stub of ``_05465_`` on its
pin B, 54 nm away. One of the two was held. The stage's neighbour rule, which
reroutes nets whose M1 or M2 wiring lies within 36 nm of a changed cell, now
applies to every cell with a pin on a rerouted net (run 18). In run 18 the
same six markers remained, with nine more: three on ``net31`` alone and one
against VSS (the D pin that gave DRT-1231 before), two clock leaf nets
against VDD and a signal net, and one pair in ``u_output``. The cause of
those was not found.

Not done
--------

The buffer path is shown to converge to 0 markers for one buffer (run 16),
not for a hold repair of 131 buffers (runs 17 and 18, 6 and 15 markers left).
Neither reached fill, extraction or sign-off. Runs 17 and 18 were run in the
same machine as run 15's detailed route, and run 18 was stopped when free
memory fell to 3 GB. The held router finds access points only for the pins
of the nets that it routes, so the access it chooses can differ from the full
route's; whether that explains the markers at ``_11205_`` and ``net31`` was
not checked.
