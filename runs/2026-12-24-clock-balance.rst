Clock tree balance
==================

The clock tree of run 7 (the stage of commit 479e532 on the placed database of
that run) missed the project's own clock limit: every register within 50 ps
(5% of the period) of the mean arrival at each corner. Arrivals at the
flip-flops' clock pins, with M5 clock wire estimates and placement
parasitics, from ``build/flow/reports/cts_summary.txt``:

.. code-block:: text

   Clock core_clk at slow: 9846 registers, insertion 275.9 to 397.0 ps, mean 357.3 ps, spread 121.1 ps
   Clock core_clk at fast: 9846 registers, insertion 169.0 to 243.3 ps, mean 219.0 ps, spread 74.3 ps
   SRAM u_weight_banks/u_bank_3/u_macro lead over its input registers: 135.1 ps at slow 79.0 ps at fast

Cause
-----

The spread comes from above the clock gates. The clock reached the inputs of
the 181 gates between 187 and 315 ps at SS, while a gate and its branch took
68 to 114 ps. The tree builder balanced the gated branches with 24 BUFx16f
delay buffers. A delay buffer ahead of a group of gates takes over that
group's long wire (57 to 127 um) and costs about 45 ps, and the gates left on
the original leaf buffer lose that load and become faster. The 284 earliest
registers (275.9 to 302.6 ps) sit behind four such gates on
``clkbuf_leaf_11_core_clk``: the operand and partial gates of lane 0, the
partial gate of lane 2 and the scheduler's record gate. Their twelve
neighbours behind ``delaybuf_8`` saw the clock 50 ps later. The latest
registers are the output buffer's entry gates and the read-word gates of
sample banks 1 and 3, each with two to four delay buffers above it and wire
buffers that ``repair_clock_nets`` added after balancing.

The SRAM branches load the tree buffers that they hang on, so the registers
that feed an SRAM moved by up to 13 ps after the branch had been tuned to
them. That left weight bank 3 at a 79 ps lead, against the 45 to 75 ps that
the specification's clock plan allows.

Fix
---

The stage now rebalances after ``repair_clock_nets`` and before the SRAM
branches. Each gate and each leaf of the free tree is a group, judged by the
centre of its registers' arrivals at SS. A delay buffer that serves only
groups later than the mean is bypassed, and a group centred more than 25 ps
early, or with a register more than 40 ps early, gets BUFx4f buffers ahead of
its clock input, about 20 ps each. These load the tree about as much as the
gate's own pin, so the neighbours stay where they are. The SRAM branch tuning
now measures its target again in every round.

Trials on the placed database of run 7, at the clock tree stage with four
threads (each trial a copy of the stage scripts in a scratch folder):

.. list-table::
   :header-rows: 1

   * - Trial
     - SS min, max, mean (ps)
     - FF min, max, mean (ps)
     - SRAM lead at FF (ps)
     - Hold buffers
     - Setup WNS after repair (ps)
   * - Run 7 stage
     - 275.9, 397.0, 357.3
     - 169.0, 243.3, 219.0
     - 63.8 to 79.0
     - 5,554
     - +7.0
   * - 1: gate groups over 25 ps off moved to new two-buffer branches
     - 291.9, 391.3, 362.2
     - 179.7, 242.7, 222.6
     - 59.4 to 76.8
     - 2,444
     - +3.7
   * - 2: two delay buffers bypassed, BUFx4f ahead of early groups
     - 311.2, 395.1, 360.0
     - 191.6, 244.6, 220.3
     - 54.3 to 66.6
     - 4,966
     - +1.1
   * - 3: as 2, the highest eligible delay buffer bypassed, groups with a
       register 40 ps early delayed too (kept)
     - 321.6, 393.4, 354.8
     - 196.3, 243.6, 217.5
     - 53.1 to 67.0
     - 5,194
     - +1.1
   * - 4: as 3, gates clustered in eights within 40 um
     - 348.8, 488.7, 381.4
     - 196.7, 281.2, 221.4
     - 41.4 to 75.9
     - 4,190
     - +5.0

Trial 1 sped up the gates that stayed on ``delaybuf_8``'s tree buffer, which
ended 60 to 70 ps early. In trial 4 the builder put two or three wire buffers
in series on the upper gate-tree nets, which left three gates 45 to 107 ps
late with no delay buffer above them to remove.

With trial 3 every register lies within 33.2 ps early and 38.6 ps late of the
mean at SS, and within 21.2 and 26.1 ps at FF. The latest insertion, 393.4
ps, leaves only 6.6 ps against the 400 ps limit. The worst setup path after
repair is still ``scan_en`` to scan enable pins.

Not checked here: the routed and extracted tree, the clock edges at the
typical corner, and ``scripts/clock_report.tcl`` itself, which reads the final
database. The trials applied its rules to the stage's own arrivals. The
branch of weight bank 3 has a 124 ps edge at SS at the input of its leaf
buffer (112 ps before). Run 8 takes the kept stage through routing.
