First placement of the full design
==================================

The RTL of 2026-12-23 (all units present, ``LANES`` = 6) was synthesized,
floorplanned, given its power grid and scan flip-flops, placed, stitched and
repaired at both corners. Runs 4 to 6 of the run table come from it, and the
figures below are those of run 6 unless named.

Synthesis gave 57,283 cells and 7,956 um2 of standard cells, which with
8,661 um2 of macros sized the core at 250.56 x 125.28 um (52.94% at the
floorplan). The six lanes hold 31,056 cells (5,176 each), the output unit
7,516, the sample staging 7,647, the descriptor input 3,932, the weight banks
3,270, the registers 1,925, the scheduler 1,477 and the AHB slave 432. The
9,934 flip-flops became SDFH scan flip-flops, on chains 0 to 6 (1,406 or
1,407 each, core_clk) and chain 7 (90, hclk).

After repair, no functional path misses at SS. The worst of each unit, from
``reports/place_paths_by_unit.txt`` of run 5:

.. list-table::
   :header-rows: 1

   * - Unit
     - Kind
     - Worst setup slack at SS (ps)
     - Path
   * - u_sample_stage
     - register to register
     - +128.3
     - ``u_scheduler/rd_sc_lo[0]`` to ``s_sample_tready``
   * - u_desc_input
     - register to clock gate
     - +158.9
     - ``row_ant[1]`` to ``u_beat_1_gate``
   * - u_scheduler
     - register to register
     - +171.5
     - ``head_set[0]`` to ``rd_sc_mask[2]``
   * - lanes 0 to 5
     - register to register
     - +172.0 to +216.5
     - operand weight to partial sum; lane 1's worst is the accumulate
       (``term_real[8]`` to ``accumulator[15]``, +182.1)
   * - u_output
     - register to register
     - +184.0
     - ``drain_layer[1]`` to ``m_layer_tdata[13]``
   * - ports
     - register to port
     - +209.3
     - ``s_desc_tready``

The weight banks, registers and AHB slave, and the SRAM read and write paths,
have more than 300 ps. No RTL change is needed for timing at placement.

The only failing setup paths were those of ``scan_en`` to the SE pins of the
scan flip-flops and the TE pins of the clock gates, which the flow SDC times
at the core period because it leaves ``scan_en`` free. ``repair_design``
buffers that net, with some 10,000 loads, as chains of ``load_slew`` buffers,
seven deep on the worst branch:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_output/gen_half[0].gen_layer[0].gen_entry[7].word[28]$_DFF_P_ ... SE
   -156.3   slack (VIOLATED)

Run 4 had the same tree with +3.9 ps after repair, and run 5 -156.3 ps on a
new global placement. A maximum fanout of 32 before ``repair_design`` made it
worse (-215.8 ps), and ``-buffer_gain`` is no longer supported. Because
``scan_en`` never switches in functional operation and sign-off times it in
shift mode only (4 ns budget of a 10 ns period), the flow SDC now gives it no
input delay, so that its tree has the whole core period. The func and shift
SDCs keep 40%. Run 6 repaired run 5's global placement again with that
setting (the global placement itself was not redone):

.. code-block:: text

      Iter | ... |    WNS    | ... |  Viol | Worst
        0* | ... | -1464.537 | ... |  6474 | u_output/gen_half\[0\].gen_layer ... SE
     final | ... |    -2.843 | ... |    33 | u_output/gen_half\[0\].gen_layer ... SE

.. list-table::
   :header-rows: 1

   * - Placement, SS and FF
     - Run 5
     - Run 6
   * - Worst setup slack
     - -156.3 ps (``scan_en``)
     - -3.3 ps (``scan_en``)
   * - Setup TNS
     - not recorded
     - -63.3 ps
   * - Worst functional setup slack
     - +128.3 ps
     - +128.3 ps
   * - Worst hold slack at FF
     - -12.0 ps
     - -12.0 ps
   * - Utilization, SLVT share
     - 55.7%, 26.8%
     - 55.7%, 26.6%

The scan enable is still a chain of buffers. A balanced tree for it belongs to
the clock tree stage and is not built yet.

Hold at FF with ideal clocks is -12.0 ps, on the weight banks' write data into
the SRAMs' 50 ps input hold (``write_row[2]`` to ``u_bank_1/u_macro``). It is
left to the early SRAM clock branch of the clock tree stage and was not
repaired here.

With a scratch copy of ``signoff/gordes_ulc.toml`` whose ``files.odb`` named
this placed database, ``signoff run --only crossings`` passed (10 of 10 items).
Every ``[[crossing]]`` entry matched, and no crossing was left unlisted. The
shift mode was not searched, as it only shifts the chains.
