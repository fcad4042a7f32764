Runs
====

Each run goes from ``make synth`` (or the stage named) through ``make place``
in ``build/flow``, with the scripts and RTL of its date. Setup slack is the
worst at SS and hold the worst at FF, both with ideal clocks before the tree,
scan flip-flops, clock gates, 5% derates (10% on the SRAMs) and the clock
uncertainty in. Overflow is that of a global route of the placed database.
Area is the standard cells with taps, beside 8,661 um2 of macros, on a core of
31,390 um2. No run has been routed, so there is no DRC count yet. Figures that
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
     - this commit, 2026-12-23 22:29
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
