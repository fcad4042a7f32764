Mutant survivors
================

The mutants check passed with four survivors, two in each draw. Each was
taken as a gap in the bench, and two of them led to new checks. The other two
are out of reach of a short run or of any check that the interface document
supports.
The runs were made with these commands. Between them the RTL changed only in
the define that gives the top level's default lane count, which leaves six
lanes as they were:

.. code-block:: sh

   signoff run signoff/gordes_ulc.toml --only mutants --out /var/cache/gordes/mutants-before
   signoff run signoff/gordes_ulc.toml --only mutants --out /var/cache/gordes/mutants-after

.. code-block:: text

   note: survivor 7 (all): rtl/ulc_registers.v:185: bit 31 of 'counters[32*br_addr[2:0] +: 32]' stuck at 0
   note: survivor 11 (all): rtl/ulc_reset_sync.v:13: u_ahb_reset.sync_first stuck at 1
   note: survivor 102 (control): rtl/ulc_sync.v:15: u_registers.u_ahb_reset_sync.sync_last stuck at 1
   note: survivor 104 (control): rtl/ulc_desc_input.v:342: u_desc_input.set_retired[26] stuck at 1

Set count of set 26
-------------------

With ``set_retired[26]`` stuck at 1 the count of set 26 falls in every cycle
and wraps, so it is zero in only one cycle of 128. A header for set 26 is then
held while the set is loaded, although no descriptor names it. No run rewrote
a loaded set that nothing named. The registers run now rewrites all 32 sets
twice after the full queue has drained, and ``SET_CONFLICT_COUNT`` must not
move. The mutant now fails that run:

.. code-block:: text

   ERROR 28734.1 ns: SET_CONFLICT_COUNT after rewriting unused sets reads 00000059, expected 00000000 (mask ffffffff)

AHB reset synchronizer
----------------------

With ``sync_first`` stuck at 1 in ``u_ahb_reset`` the AHB slave leaves reset
on the first ``hclk`` edge after ``hresetn`` rises instead of the second. The
only change at the ports is that an access in the first cycle after the reset
is answered one cycle earlier, and the bench did not time that answer. The
ahb_reset run now makes an unmapped read in that first cycle in each of its
six rounds. Its data phase is held until the slave's reset has ended and the
ERROR response then follows at once, so the two ERROR cycles must come after
exactly two wait cycles:

.. code-block:: text

   ERROR 1514.1 ns: unmapped read in the first cycle after hresetn: ERROR from data cycle 2, done in cycle 3 (hresp 1), expected 3 and 4

Survivors left
--------------

Survivor 7 holds bit 31 of every counter at 0 when it is read. The counters
are read-only and cannot be preset, so bit 31 needs 2^31 events. The fastest
counter rises once a cycle, which is more than 2.1 s of simulated time against
about 33 us in the longest run.

Survivor 102 holds the core's copy of the AHB reset state at 1, so the core
no longer ignores a bridge request while the hclk side is in reset. The slave
clears its request on the first ``hclk`` edge of its reset, so the only case
that changes is a write whose ``hresetn`` falls after the request has been
raised and before the next ``core_clk`` edge. The design drops that write and
the mutant performs it. In the resets run (seed 8) this happens at step 5 of
the AHB reset sweep, where a copy of the RTL with the AHB reset state ignored
read back the new value and the design the old one. The interface document
leaves the outcome of a write cut by an AHB reset open, so the bench accepts
both values and cannot catch this mutant.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - All modules
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - Control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20

In both runs four mutants were replaced as proved equivalent and one was set
aside by rule (a sample bank address bit). The bench runs took 5.2 s of
simulation together (``rtl_simulation_s``), against the limit of 40 s. A
later run of lock, design, bench, coverage and mutants
(``--out /var/cache/gordes/function``) passed with the same two survivors,
98.9% of lines and 97.8% of branches covered.

Each new check was also seen to fail on a copy of the RTL with the fault put
in by hand, built and run outside the repository. The skip run gained three
core resets with the groups apart, and a copy that takes a group's position
only from kept first beats fails it (``PRB_SKIP_COUNT`` reads 0 while the
sample stream is stopped). Survivor 102 was not answered, and no other seed
was drawn.
