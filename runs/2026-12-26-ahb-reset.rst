AHB reset with hready fed back
==============================

The repair of release 1.2 let the AHB slave hold a data phase in its
internal reset while ``reset_held & (start | (captured & ~hready))``.
``captured`` and ``reset_held`` have no reset, and in a bus with one slave
``hready`` is the slave's own ``hreadyout``. When ``hresetn`` fell in the
last cycles of the internal reset, cutting an access taken in the first
cycle after the previous release, ``hready`` was 0 at the first edge of the
new reset and ``hreadyout`` stayed 0 for that edge. At power-up some start
states did the same. The bench had not seen it, because its bus forced
``hready`` high while ``hresetn`` was low.

Fix
---

The hold now also needs ``hresetn`` high at the port (144649e), so no
register without a reset and no input fed back from ``hreadyout`` decides
``hreadyout`` or ``hresp`` while ``hresetn`` is low. ``hresetn`` therefore
reaches the data phase registers and is timed as an AHB input against
``hclk`` (1.25 ns, hold at 0), with recovery and removal at the AHB reset
synchronizer, in place of its one-period bound and hold false path. The
crossing list gives its path to ``u_ahb_slave/state`` and ``hreadyout`` an
entry of its own, and the reset entries name the synchronizers that they
reach.

The bench's bus now has one slave, with ``hready`` equal to ``hreadyout`` at
every edge, and ``test=ahb_reset`` starts with the case: a read taken at E1
after a release 0.1 ns after E0, and ``hresetn`` falling 0.1 ns after E1
(2c5d51b).

.. list-table::
   :header-rows: 1

   * - Test
     - AHB slave of c9249b0
     - Mended AHB slave
   * - ``test=ahb_reset`` (bench of 2c5d51b)
     - FAIL, 8 errors: ``held read cut by hresetn: hreadyout 0 hresp 0 after
       E2``, ``hclk edge 1 of an AHB reset: hreadyout 0``
     - PASS
   * - Power-up check, 24 random Verilator RTL starts
     - 7 of 24 fail at ``hclk`` edge 1
     - 0 of 24 fail
   * - Scratch simulation of the slave alone, ``hready`` tied to
       ``hreadyout``
     - ``hreadyout`` 0 after E2, and 0 at the first edge from a held start
     - 1 in both

Run 41
------

Run 41 is ``make signoff`` of 144649e (12 threads by default) in a new
checkout with an empty build folder, from 18:09. Its sign-off verdict came at
21:13, and the run ended at 21:24 (3 h 15 min). A CI rehearsal and the
bench runs of the new tests shared the machine during its detailed route,
which took 1 h 51 min against run 37's 94 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 52,484 cells (run 37: 52,481)
   * - Clock tree
     - core_clk 276.7 to 334.8 ps at SS on global routes, 1,627 hold buffers
   * - Global route and repair
     - overflow 0, setup -11.0 ps at SS, hold +13.6 ps at FF, 302 hold
       buffers
   * - Detailed route
     - 20,070, 3,644, 3,088, 113, 4, 4, 0 markers, 25.6 GB peak
   * - Extracted timing and ECO
     - setup +21.0 ps at SS, hold -2.5 ps at FF before and +1.5 ps after
       one input buffer made RVT and one SRAM clock cell swap; no buffer,
       routing unchanged

The route needed no routing ECO. The hold repair put two buffers on
``hresetn`` for the removal check at the synchronizer, which signs off at
+15.6 ps (FF).

.. code-block:: text

   PASS  routing      6 of 6 items passed, 559 s
   FAIL  sdc          20 of 21 items passed, 626 s
           fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.25] ns against the mean clock arrival at SS)
   SIGNOFF FAIL gordes_ulc (not signed off): 27 passed; failed: sdc, rebuilt

The ``sdc`` failure had shown already in an early sign-off run on run 41's
placed database, and 2a343d4 gives ``hresetn`` the AHB inputs' budget of 0
to 1.25 ns in the configuration. ``crossings`` passed on the same placed
database (13 of 13, ``other/hresetn``: 2 crossings). ``rebuilt`` failed
because ``handoff/`` held run 38's models. Every own check passed: the scan
flush of all eight chains, the clock report, SLVT share 26.99%, lane slack,
0 of 9,590 registers unclocked in the flow session and with the ``func`` and
``shift`` SDC, the floorplan rules, and the four-state reset simulation.

.. code-block:: text

   PASS  core_clk skew at slow: 9491 registers from 251.2 to 324.8 ps, 46.8 ps from the mean of 277.9 ps, 50 ps allowed
   PASS  SRAM u_weight_banks/u_bank_0/u_macro lead at fast: clocked 51.6 ps before its 138 input registers, 45 to 75 ps required
   PASS  slvt_share: 26.99% of cells are SLVT, 32% allowed
   PASS  lane 3 at slow: setup +144.6 ps, hold +58.3 ps, 48 bits, no exception

Sign-off (run 42)
-----------------

Commit 5bed0f8 took run 41's Liberty models into ``handoff/`` (the LEF is
unchanged). Run 42 is ``signoff run signoff/gordes_ulc.toml --record`` from
the main checkout at 5bed0f8 on run 41's folder, with nothing rebuilt, 11
min 35 s:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 612 s
   SIGNOFF PASS gordes_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 41
   * - Setup, func at SS
     - +60.6 ps
     - +53.7 ps
   * - Setup, shift at SS (the ``core_rst_n`` recovery bound)
     - +984.6 ps
     - +992.6 ps
   * - Hold at FF
     - +2.1 ps
     - +1.5 ps
   * - Removal, ``hresetn`` at FF
     - not timed
     - +15.6 ps
   * - Timed endpoints
     - 50,535
     - 50,526
   * - Exceptions
     - 9
     - 7
   * - Cells at synthesis
     - 52,481
     - 52,484
   * - Power at TT
     - 82.1 mW
     - 82.2 mW

The worst hold at FF, +1.5 ps in both modes, runs from ``scan_in[5]`` to an
SI pin of the output buffer. A session on run 41's final database with the
shift SDC gives ``scan_en`` 9,768 endpoints, setup +5,013.2 ps at SS and hold
+20.4 ps at FF (+22.9 ps at the ``hclk`` registers). ``runs/signoff.csv``
comes from run 42's ``--record``.

Confirming clean run (run 43)
-----------------------------

Run 43 is ``make signoff`` of 5bed0f8 (12 threads by default) in a new
checkout with an empty build folder, started at 21:19 with the machine to
itself. Synthesis and the clock tree stage's report came out equal to run
41's, the detailed route gave the same markers by iteration (20,070, 3,644,
3,088, 113, 4, 4, 0), and the ECO stage made the same two swaps.
``optimize_mirroring`` mirrored 17,737 instances against run 41's 17,736,
the stage's known lack of repeatability, and the result still came out
equal: the views' LEF, both Liberty models, netlists, SDCs and ``final.v``
are byte for byte run 41's, the SPEF views are equal but for their date, and
the GDS differs in 1,592 bytes of its date fields.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS gordes_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` equal to run 42's. The verdict
came at 00:30, 3 h 10 min after the start. Every own check passed (145 PASS
lines, no FAIL), each line equal to run 41's, and ``make signoff`` exited 0
at 00:40, after 3 h 21 min.

Not run: the release bars (``--release``). The list of nets that the ECO
stage routed again in the layout of c9249b0 is kept in
``flow/eco_nets_c9249b0.mk`` and was not used.
