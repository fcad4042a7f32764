Runs
====

Each run goes from ``make synth`` (or the stage named) through the stage
reached in ``build/flow``, with the scripts and RTL of its date. Up to
placement, setup slack is the worst at SS and hold the worst at FF with ideal
clocks. From the clock tree on, clocks are propagated, and after routing the
figures come from the flow's own extraction. Every figure has the scan
flip-flops, the clock gates, 5% derates (10% on the SRAMs) and the clock
uncertainty in. Overflow is that of a global route. Area is the standard cells
with taps, beside 8,661 um2 of macros, on a core of 31,390 um2 (six lanes, runs 1
to 8) or 30,184 um2 (five lanes, from run 9). Figures that
cross an SRAM rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 8 8 8 8 8 10 30

   * - Run
     - Commit, date
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Notes
   * - 1
     - uncommitted, 2026-12-23 18:00
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - Test netlist with stand-in units. Detailed placement failed in the
       channels (`Channel blockages and detailed placement
       <2026-12-23-channel-blockages.rst>`_)
   * - 2
     - uncommitted, 2026-12-23 19:22
     - setup repair
     - -1,904
     - 
     - 
     - 
     - 
     - 
     - Unbuffered ``scan_en``; stopped (`Port buffers and the scan enable
       <2026-12-23-port-buffers.rst>`_)
   * - 3
     - uncommitted, 2026-12-23 19:55
     - placement
     - +3.9
     - 0
     - -12.2
     - 
     - 
     - 8,668
     - Report script stopped before the database was saved
   * - 4
     - uncommitted, 2026-12-23 20:46
     - placement
     - +3.9
     - 0
     - -12.2
     - 0
     - 
     - 8,668
     - RTL of 20:00. 55.2% utilization, SLVT 26.5%. Picture
       ``place.png``
   * - 5
     - 60d1f6f, 2026-12-23 22:02
     - placement
     - -156
     - -7,656
     -
     -
     -
     -
     - Same scripts on the committed RTL. Setup repair started at -1,865 ps
       on the scan enable pins and ended at -156 ps with 5,473 endpoints
       failing, all seen on SE pins at the top of the list. The ``scan_en``
       tree was not rebuilt as in run 4 (`First placement of the full
       design <2026-12-23-first-placement.rst>`_)
   * - 6
     - c9e0393, 2026-12-23 22:29
     - placement
     - -3.3
     - -63.3
     - -12.0
     - 0
     -
     - 8,818
     - Placement and repair again from run 5's global placement, with
       ``scan_en`` given no input delay in the flow SDC. 55.7% utilization,
       SLVT 26.6%. Every failing endpoint is a scan enable pin; functional
       paths have +128 ps or more. Picture ``place.png``
   * - 7
     - 7224ee6, 2026-12-24 07:56
     - detailed route, ECO, fill, GDS, sign-off
     - +45.8
     - 0
     - -1.8
     - 0
     - 2
     - 9,630
     - First routed run, with the clock stage of 886f863. Sign-off figures
       (SS setup, FF hold, router markers, placed cell area) after the
       threshold-voltage ECO, which took hold at FF from -10.3 ps. SIGNOFF
       OPEN, with rtl, routing, slack and clocks pending; 0 DRC markers
       outside the stock rules, LVS clean, IR drop 1.79%, 85.1 mW
       (`First routed run and sign-off <2026-12-24-first-signoff.rst>`_).
       Picture ``layout.png``
   * - 8
     - d0732c7, 2026-12-24 06:40
     - clock tree
     - +1.0
     - 0
     - -19.5
     -
     -
     - 8,814
     - 1 um between stacked sample banks and the rebalanced clock tree
       (`Clock tree balance <2026-12-24-clock-balance.rst>`_). core_clk
       315.8 to 403.8 ps at SS. Stopped at detailed routing for memory
   * - 9
     - this record's commit, 2026-12-24 11:40
     - clock tree
     - +4.8
     - 0
     - +0.6
     -
     -
     - 8,168
     - Five lanes (52,391 cells at synthesis), the outline fixed at 250.02 x
       125.01 um, stock tree with the rebalancing of 7820a88: core_clk
       327.0 to 426.8 ps at SS, 4,432 hold buffers. Placement WNS +3.8 ps,
       55.8% utilization after placement. Area at placement. Bench at five
       lanes: 320 cycles a PRB, 0 lane stalls
   * - 10
     - this record's commit, 2026-12-24 14:00
     - clock tree
     - -127.9
     -
     - +4.2
     -
     -
     -
     - First own trunk, judged on global routes (`Clock trunk above the
       gates <2026-12-24-clock-trunk.rst>`_). Setup misses start at
       ``scan_en``
   * - 11
     - this record's commit, 2026-12-24 14:30
     - detailed route, stopped
     - +2.8
     - 0
     - +14.2
     - 0
     -
     -
     - Trunk of four stages to eight taps, chains ordered by clock group,
       hold margins of 12 and 15 ps. core_clk 333.8 to 399.1 ps at SS on
       global routes, 44.3 ps edges at TT. Slack after repair on global
       routes; 530 hold buffers there. Detailed route: 19,831 markers after
       the first iteration (26 min, 22.4 GB), 3,438 after the second (36
       min, 24.0 GB); stopped in the third when the session ended
   * - 12
     - 501f546, 2026-12-24 16:57
     - ``make signoff``: GDS, views, sign-off, own checks
     - +46.6
     - 0
     - +2.0
     - 0
     - 0
     - 8,691
     - First clean ``make signoff`` at five lanes, 2 h 54 min. core_clk
       299.4 to 369.3 ps at SS on extracted wires, 30.9 ps clock edges at
       TT, 81.2 mW, IR drop 1.88%. SIGNOFF FAIL: seven pins of one
       ``scan_en`` net at up to 325.5 ps against 320 ps at FF, and the five
       pending rows of run 7 no longer failing. Own checks PASS. Detailed
       route 1 h 51 min, 25.1 GB, 0 markers after six iterations
       (`Five-lane sign-off <2026-12-24-five-lane-signoff.rst>`_)
   * - 13
     - ff76662, 2026-12-24 20:54
     - ECO, fill, GDS, views, sign-off, own checks on run 12's route
     - +46.6
     - 0
     - +2.0
     - 0
     - 0
     - 8,691
     - Run 12 continued: the ECO stage made the 83 loads of the
       ``scan_en`` net RVT, no rerouting. **SIGNOFF PASS**, 28 checks, with
       an empty pending list. Two earlier ECO attempts with a buffer
       (c39f4c0, 6405a8d) stopped on DRT-1231 in the ECO's detailed route.
       Picture ``layout.png``
       (`Five-lane sign-off <2026-12-24-five-lane-signoff.rst>`_)
   * - 14
     - ECO options of 2a985f9 (run from a copy before that commit), 2026-12-24 21:42
     - ECO trial on run 12's route, stopped
     - 
     - 
     - 
     - 
     - 911
     - 
     - ``ECO_NO_LOAD_SWAP=1 ECO_EXTRA_NETS=net31``: one buffer on the
       ``scan_en`` net by ``repair_design``, its nets and ``net31``
       rerouted. No DRT-1231; 911 markers after the first detailed-route
       iteration (28 min, 23.3 GB), 882 at 30% of the second, stopped
   * - 15
     - cee4e39, 2026-12-24 22:43
     - ``make signoff`` from an empty folder: GDS, views, sign-off, own
       checks
     - +45.8
     - 0
     - +3.6
     - 0
     - 0
     - 8,691
     - Clean run of one command, 3 h 10 min. SIGNOFF FAIL on ``rebuilt``
       alone: the committed models (from run 13) differ from the rebuilt
       ones in one pin capacitance each, because the route differs from run
       12's (the netlist's generated names carry the checkout's path). Every
       other check and every own check passed. Detailed route 20,408, 3,872,
       2,929, 170, 12, 0 markers, 1 h 59 min, 24.8 GB
       (`Clean sign-off <2026-12-25-clean-signoff.rst>`_)
   * - 16
     - uncommitted (held routing as the default; ``ECO_HOLD_ROUTING=1`` of 92dab21), 2026-12-24 23:14
     - ECO trial on run 12's route (one buffer, held routing)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 274 nets routed with the rest held: 263, 13, 1, 0 markers in 318 s.
       The check against ``route.odb`` then found 29 new markers, 25 of
       them corner spacing (`ECO routing with held wiring
       <2026-12-24-eco-held-routing.rst>`_)
   * - 17
     - uncommitted (held routing, neighbour rule of cee4e39), 2026-12-24 23:26
     - ECO trial on run 12's route (131 hold buffers, held routing)
     - 
     - 
     - +20.0 (estimate)
     - 
     - 6
     - 
     - 535 nets: 1,002, 105, 54, 6, 6; stopped in the 16th iteration
   * - 18
     - uncommitted (as run 16), 2026-12-24 23:43
     - as run 17, wider neighbour rule
     - 
     - 
     - +20.0 (estimate)
     - 
     - 15
     - 
     - 2,011 nets: 3,851, 683, 397, 28, 15, 15; stopped for memory
   * - 19
     - 92dab21, 2026-12-25 00:55
     - ECO trial on run 12's route (131 hold buffers, full route)
     - 
     - 
     - +20.0 (estimate)
     - 
     - 
     - 
     - Stored access points kept: 2,719, 921 markers, then DRT-1231 in
       the third iteration
   * - 20
     - 93cbf06, 2026-12-25 01:56
     - ECO, fill, GDS, views, sign-off, own checks on run 15's route
     - +45.8
     - 0
     - +3.6
     - 0
     - 0
     - 8,691
     - Run 15 continued with its views as the committed models; make reran
       the ECO stage (changed by content) onward, 83 loads made RVT, routing
       kept. **SIGNOFF PASS**, 29 checks; own checks PASS
       (`Clean sign-off <2026-12-25-clean-signoff.rst>`_)
   * - 21
     - 62937c5, 2026-12-25 02:11
     - ECO trial on run 12's route (131 hold buffers, full route, stored
       access points cleared)
     - 
     - 
     - +20.0 (estimate)
     - 
     - 
     - 
     - 2,719, 921 markers, then DRT-1231 on the same pin as run 19 in the
       third iteration
   * - 22
     - 62937c5, 2026-12-25 02:12
     - ECO, fill, GDS, views, sign-off, own checks on run 20's folder
     - +45.8
     - 0
     - +3.6
     - 0
     - 0
     - 8,691
     - As run 20 at the commit that clears stored access points before an
       ECO route. **SIGNOFF PASS**, 29 checks; own checks PASS. Release 1.1
       database
   * - 23
     - uncommitted (d4749f7 with LVT clocks), 2026-12-25 04:10
     - clock tree and global route on run 15's placement
     - +4.7
     - 0
     - +15.0
     - 0
     - 
     - 
     - Scan chains ordered by clock arrival, LVT tree: 1,795 hold
       buffers at the clock tree stage, 2,200 after global route
       (`Clock flavour and scan order <2026-12-25-clock-flavour-scan-order.rst>`_)
   * - 24
     - uncommitted (as d4749f7), 2026-12-25 04:10
     - clock tree and global route on run 15's placement
     - -0.7
     - -1.3
     - +15.0
     - 0
     - 
     - 
     - As run 23 with the tree in SLVT: core_clk 271.7 to 341.2 ps at SS
       at the clock tree stage, 1,623 and 2,031 hold buffers; taken into
       d4749f7
   * - 25
     - d4749f7, 2026-12-25 04:42
     - ``make signoff`` in a new checkout, end to end
     - +30.5
     - 0
     - +0.3
     - 0
     - 0
     - 8,666
     - Sign-off setup +75.4 ps (func, SS). Path-free netlist, SLVT tree,
       scan by clock arrival. Detailed
       route 20,681, 3,748, 2,880, 195, 47, 6, 5, 5, 0 (138 min, 24.5 GB).
       SIGNOFF FAIL on ``rebuilt`` alone (run 15's models); own clock
       report fails two SRAM leads at FF (42.0 and 33.9 ps)
       (`Clean sign-off of the path-free flow <2026-12-25-path-free-signoff.rst>`_)
   * - 26
     - uncommitted (d4749f7 with a 0 ps scan window), 2026-12-25 05:30
     - clock tree and global route on run 15's placement
     - +0.7
     - 0
     - +14.8
     - 0
     - 
     - 
     - Every chain in falling order of clock arrival: 1,199 and 1,504 hold
       buffers, 66,930 um of scan chain against 38,473 um; not taken
   * - 27
     - d4749f7, 2026-12-25 07:34
     - ECO with hold buffers on run 25's route, every net routed again
     - +23.5
     - 0
     - +15.3
     - 
     - 0
     - 
     - ``ECO_HOLD_TARGET=20 ECO_HOLD_MARGIN=20``: 5,548 Vt swaps, 290 hold
       buffers; 20,436, 3,841, 2,923, 190, 13, 2, 1, 1, 0 markers in
       1 h 49 min at 24.8 GB; not signed off
       (`ECO routing <2026-12-24-eco-held-routing.rst>`_)
   * - 28
     - dc0475c, 2026-12-25 07:59
     - sign-off on run 25's folder with its views committed
     - +30.5
     - 0
     - +0.3
     - 0
     - 0
     - 8,666
     - Nothing rebuilt by make. **SIGNOFF PASS**, 29 checks; own checks not
       run again (run 25's stand)
   * - 29
     - uncommitted (route stage of dc0475c to repair), 2026-12-25 10:02
     - global route and repair on run 25's clock tree
     - -0.7
     - -1.3
     - +15.0
     - 0
     - 
     - 
     - SRAM leads on global routes: weight banks 0 and 1 at 46.6 and
       49.3 ps at FF (extracted 42.0 and 33.9); their branches cross to
       the other trunk half (`SRAM leads <2026-12-25-sram-leads.rst>`_)
   * - 30
     - uncommitted (as ca917f7), 2026-12-25 10:18
     - clock tree and global route on run 25's placement
     - +0.9
     - 0
     - +14.5
     - 0
     - 
     - 
     - SRAM branches within 60 um of their leaf: weight banks 0 and 1
       lead by 59.4 and 60.7 ps on global routes; 1,603 hold buffers
       at the clock tree stage; taken into ca917f7
   * - 31
     - uncommitted (as ca917f7), 2026-12-25 10:38
     - ECO stage on run 25's routed database
     - +30.5
     - 0
     - +0.3
     - 
     - 
     - 
     - ECO lead step: weight bank 0 from 42.0 to 46.4 ps by its row
       clock gate, bank 1 from 33.8 to 38.6 ps and still short; with
       ``ECO_LEAD_CEILING=65`` two branch leaves slowed; not filled
   * - 32
     - ca917f7, 2026-12-25 10:49
     - ``make signoff`` in a new checkout, end to end
     - +27.9
     - 0
     - +3.6
     - 0
     - 0
     - 8,664
     - Sign-off setup +74.7 ps (func, SS). SRAM branches within 60 um;
       detailed route 20,238, 3,751, 2,808, 168, 12, 0 (121 min, 25.6 GB).
       ECO: one hold miss (-10.7 ps at FF) took three buffers and a full
       route (20,521 to 0 in six iterations, 99 min). SIGNOFF FAIL on
       ``rebuilt`` alone (run 25's models); every own check passes, SRAM
       leads 50.0 to 68.6 ps (`SRAM leads <2026-12-25-sram-leads.rst>`_)
   * - 33
     - 369a803, 2026-12-25 15:37
     - sign-off on run 32's folder with its views committed
     - +27.9
     - 0
     - +3.6
     - 0
     - 0
     - 8,664
     - Nothing rebuilt. **SIGNOFF PASS**, 29 checks, ``rebuilt`` passing;
       own checks not run again (run 32's stand)
   * - 34
     - f42e0f1, 2026-12-25 16:09
     - ``make signoff`` in a new checkout, end to end
     - +27.9
     - 0
     - +3.6
     - 0
     - 0
     - 8,664
     - **SIGNOFF PASS**, 29 checks, ``rebuilt`` passing, and every own check
       passes, in 4 h 26 min. Views, netlists and ``runs/signoff.csv`` equal
       to run 32's; four cell orientations of the clock tree stage differed
       and were set again at routing (`Confirming clean run
       <2026-12-25-confirming-run.rst>`_)
   * - 35
     - ba6603e, 2026-12-25 20:38
     - release sign-off on run 34's folder
     - +27.9
     - 0
     - +3.6
     - 0
     - 0
     - 8,664
     - ``signoff run --release``, nothing rebuilt: **SIGNOFF PASS**, 30
       checks, ``rebuilt`` and ``record`` passing. Release 1.2 (tag v1.2)
   * - 36
     - aa30567, 2026-12-26 10:41
     - routing stage's repair, stopped
     - +0.5
     - 0
     - 
     - 
     - 
     - 
     - Repaired RTL and the first free-``scan_en`` shift SDC at 12
       threads. Its placed and clock tree databases showed the shift SDC
       failing the early sign-off run and ``scan_en`` missing hold by
       1.6 ps at the ``hclk`` SE pins, which the flow did not time; stopped
       for the flow SDC of 015ff77 (`Repairs to release 1.2
       <2026-12-26-repairs.rst>`_)
   * - 37
     - 015ff77, 2026-12-26 11:12
     - ``make signoff`` in a new checkout, end to end
     - +28.0
     - 0
     - +2.1
     - 0
     - 0
     - 8,688
     - 12 threads, 2 h 40 min. Detailed route 20,280, 3,616, 2,809, 111,
       3, 1, 0 (94 min, 25.5 GB); ECO without a buffer. SIGNOFF FAIL on
       ``routing`` (one M4 marker between VDD and ``u_output/_00266_``
       that the router had not counted) and ``rebuilt`` (release 1.2's
       models); every own check passes
   * - 38
     - 57ba62f, 2026-12-26 14:14
     - ECO stage onward on run 37's folder
     - +28.0
     - 0
     - +2.1
     - 0
     - 0
     - 8,688
     - ECO routes ``u_output/_00266_`` and two neighbours again with the
       other wiring held (73 s, 0 new markers). Sign-off passes every check
       but ``rebuilt``; sign-off setup +60.6 ps (func, SS), hold +2.1 ps
       (FF)
   * - 39
     - 1c58a04, 2026-12-26 14:36
     - sign-off on run 38's folder with its views committed
     - +28.0
     - 0
     - +2.1
     - 0
     - 0
     - 8,688
     - Nothing rebuilt. **SIGNOFF PASS**, 29 checks, ``lock`` and
       ``rebuilt`` passing; ``runs/signoff.csv`` from its ``--record``
   * - 40
     - 1c58a04, 2026-12-26 14:35
     - ``make signoff`` in a new checkout, end to end
     - +28.0
     - 0
     - +2.1
     - 0
     - 0
     - 8,688
     - 12 threads. Rebuilt run 38's views, netlists and SPEF exactly, with
       the same route markers by iteration and the same three ECO nets.
       **SIGNOFF PASS**, 29 checks, ``rebuilt`` passing; every own check
       passes; 2 h 47 min; ``runs/signoff.csv`` unchanged
   * - 41
     - 144649e, 2026-12-26 18:09
     - ``make signoff`` in a new checkout, end to end
     - +21.0
     - 0
     - +1.5
     - 0
     - 0
     - 8,689
     - ``hresetn`` at the AHB slave's hold condition, timed as an AHB input.
       12 threads, 3 h 15 min beside a CI rehearsal. Detailed route 20,070,
       3,644, 3,088, 113, 4, 4, 0 (1 h 51 min, 25.6 GB); ECO without a
       buffer, no routing ECO. SIGNOFF FAIL on ``sdc`` (no port budget for
       ``hresetn``) and ``rebuilt`` (run 38's models); every own check
       passes (`AHB reset with hready fed back <2026-12-26-ahb-reset.rst>`_)
   * - 42
     - 5bed0f8, 2026-12-26 21:27
     - sign-off on run 41's folder with its views committed
     - +21.0
     - 0
     - +1.5
     - 0
     - 0
     - 8,689
     - Nothing rebuilt. **SIGNOFF PASS**, 29 checks; sign-off setup +53.7 ps
       (func, SS), hold +1.5 ps (FF); ``runs/signoff.csv`` from its
       ``--record``
   * - 43
     - 5bed0f8, 2026-12-26 21:19
     - ``make signoff`` in a new checkout, end to end
     - +21.0
     - 0
     - +1.5
     - 0
     - 0
     - 8,689
     - 12 threads. Rebuilt run 41's views, netlists and SPEF exactly, with
       the same route markers by iteration and no routing ECO. **SIGNOFF
       PASS**, 29 checks, ``rebuilt`` passing; every own check passes; 3 h
       21 min; ``runs/signoff.csv`` unchanged
   * - 44
     - 34fc6c1, 2026-12-27 07:32
     - ``make signoff`` in a new checkout, end to end
     - +21.0
     - 0
     - +1.5
     - 0
     - 0
     - 8,689
     - 12 threads, 2 h 44 min beside bench work and a CI rehearsal. Same
       route markers by iteration as run 41 (1 h 43 min, 25.3 GB), no
       routing ECO. **SIGNOFF PASS**, 29 checks, ``rebuilt`` passing; every
       own check passes (`Retire of a skipped last PRB
       <2026-12-27-skip-retire.rst>`_)
   * - 45
     - c00a0f9, 2026-12-27 10:18
     - sign-off on run 44's folder with the new skip checks in the bench
     - +21.0
     - 0
     - +1.5
     - 0
     - 0
     - 8,689
     - Nothing rebuilt. **SIGNOFF PASS**, 29 checks; bench 16 of 16 and
       gatesim 24 of 24 with the new skip run; ``runs/signoff.csv``
       unchanged
