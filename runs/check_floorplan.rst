Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` (``make check-floorplan``) was run once on a
copy of the placed database with two faults put in by hand in an OpenROAD
session: the weight bank ``u_weight_banks/u_bank_3/u_macro`` turned to R180
(S), the pin ``s_sample_tdata[0]`` moved to the north edge at x = 120 um, and
the scan input of the last flip-flop of chain 3 disconnected.

.. code-block:: text

   FLOW_DIR=build/flow CHECK_PLACED=build/flow-check/bad.odb \
       openroad -no_splash -exit scripts/check_floorplan.tcl

It exited with status 1 and these failures, every other rule passing:

.. code-block:: text

   FAIL  macro orientation: u_weight_banks/u_bank_3/u_macro is R180, N (R0) or FN (MY) allowed
   FAIL  macro edge: u_weight_banks/u_bank_3/u_macro is -42.744 um from the south core edge, flush or 14 um allowed
   FAIL  macro south band: u_weight_banks/u_bank_3/u_macro starts -42.74 um above the south edge
   FAIL  macro halo: u_weight_banks/u_bank_3/u_macro has 161 rows within 2.0 um
   FAIL  macro keep-out: u_weight_banks/u_bank_3/u_macro has a placement blockage over itself and its 2.0 um halo
   FAIL  south pins: 297 pins in file order: {s_sample_tdata[0] off the south edge} {s_sample_tdata[1] out of order}
   FAIL  scan chain: chain 3: 1406 flip-flops on core_clk, inverted no, does not reach scan_out[3] (0 scan inputs after gen_lane\[3\].u_lane/accumulator\[2\]$_DFF_P_)
   FAIL  scan chain count: 7 chains from scan_in to scan_out
   FAIL  scan coverage: 8527 of 9934 scan flip-flops on chains
   check_floorplan: 9 rules failed

The rotation turned the macro about its origin, so it also left the core,
which four further rules caught. The utilization, outline, routing layer,
chain domain and chain end rules have not been seen to fail.
