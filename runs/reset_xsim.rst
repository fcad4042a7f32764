Four-state reset simulation
===========================

``scripts/reset_xsim.sh`` simulates the RTL in Icarus from an all-unknown
state. Both resets are asserted before any clock edge, ``core_clk`` and
``hclk`` start only afterwards, and the resets are held for 16 core cycles.
The script checks that the stream handshakes are low from the first core edge
of the reset, that the AHB port is idle at the end of the reset, and that no
control output is unknown in the 400 core cycles after release.

On the RTL of commit cc2a436 it printed:

.. code-block:: text

   reset_xsim: resets asserted, starting clocks
   reset_xsim: resets released
   reset_xsim: PASS

It was run once on a copy of the RTL (under ``build/``, not kept) in which
the reset of ``m_layer_tvalid`` in the output unit was removed, and failed as
intended:

.. code-block:: text

   FAIL first core edge of reset: handshake not low in reset: tready 0 0 tvalid x
   FAIL end of core reset: handshake not low in reset: tready 0 0 tvalid 1
   reset_xsim: FAIL, 2 errors

The kit's sequential cell models produce Icarus warnings about ``ifnone``
timing paths, which do not affect a zero-delay run. The script does not yet
run on the final netlist, and it is not part of ``make ci``.
