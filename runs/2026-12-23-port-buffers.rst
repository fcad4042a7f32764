Port buffers and the scan enable
================================

The first placement of the full design stopped being useful at the start of
setup repair. After global placement and ``repair_design``, the timer reported
every scan flip-flop's scan enable as failing:

.. code-block:: text

   [INFO RSZ-0094] Found 8450 endpoints with setup violations.
      Iter | ... |    WNS    |   StTNS   |   EnTNS    | Viol | Worst
          0* | ... | -1904.227 |   -9404.2 | -7004617.0 | 8450 | u_output/gen_half\[0\].gen_layer\[1\].gen_entry\[1\].word\[9\]$_DFF_P_/SE

The flow SDC leaves ``scan_en`` free, so its path from the port to about 9,900
SE pins is timed at the core period. The port drove that net directly, and
``repair_design`` does not buffer a net whose driver is a block port, so the
net stayed a single unbuffered load of several picofarads. The run was
stopped.

The placement script now runs ``buffer_ports -inputs -outputs`` before
``repair_design``, which then builds a buffer tree for ``scan_en`` like any
other high-fanout net.

.. list-table::
   :header-rows: 1

   * - Placement, SS
     - Before
     - After
   * - Endpoints failing at the start of setup repair
     - 8,450
     - 17
   * - Worst setup slack at the start of setup repair
     - -1,904 ps (an SE pin)
     - -9.6 ps (an SE pin)
   * - Worst setup slack after repair
     - not reached
     - +3.9 ps
   * - Worst hold slack at FF, ideal clocks
     - not reached
     - -12.2 ps

The same run then stopped in its report script (an OpenSTA command that this
build does not have), after the figures above were printed and before the
database was saved. The script now saves the database before it reports.
