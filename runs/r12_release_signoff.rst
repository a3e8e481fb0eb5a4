.. ============================================================================
.. r12_release_signoff.rst : first release sign-off of both revisions
.. ============================================================================

R21 and R22 Release sign-off of both revisions
==============================================

Release 1.0 was signed off again on the same layouts from commit 168bd91,
which adds the long ``header_top`` run as an extra bench of the sign-off
configurations (record *R25 to R28 Release sign-off with the long run as an
extra bench*). The layouts and figures below are the same in those runs, but
for the control draw of the mutant check (19 of 20 with the extra bench)
and the run times.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
7c5ce37 whose build folder was empty. It synthesized the RTL of the second
freeze (commit f50cebb), inserted the scan chains once and checked their
shift, built both revisions to GDS and views side by side at six layout
threads, ran the sign-off command on each with its own configuration, one
after the other at seven jobs, and then the own checks: R21 (``base``) and
R22 (``narrow``). Both final DEF files are identical to those of R17 to R20
(md5 75fec7c1 and 2014fe41), so the layouts repeat exactly from committed
files, and the pictures in ``doc/`` still show them. The limits are those of
the renewed lock, with the die-area goal at 34,048 um2.

.. code-block:: text

   R21 base (71 min at seven jobs, with CI beside it for its first minutes)
   PASS  frozen       1 of 1 items passed      logic against the scan-inserted netlist, 0 changes
   PASS  slack        42 of 42 items passed    setup +48.7 ps func SS, hold +13.7 ps FF
   PASS  clocks       16 of 16 items passed    port skew 13.1 ps SS, clock slew 35.2 ps TT
   PASS  power        4 of 4 items passed      86.87 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7231 %, 12.1 mV at g_bank[7]; VSS 1.4896 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20
   PASS  goals        6 of 6 items passed      die_area_um2 34048 (at most 34048)
   SIGNOFF PASS torus_router-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   R22 narrow (65 min at seven jobs, the second run, with R23 beside it from minute 26)
   PASS  frozen       2 of 2 items passed      logic and pin order against the routed base, 0 changes
   PASS  slack        42 of 42 items passed    setup +53.9 ps func SS, hold +12.9 ps FF
   PASS  clocks       16 of 16 items passed    port skew 18.1 ps SS, clock slew 53.8 ps TT
   PASS  power        4 of 4 items passed      86.57 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7014 %, 11.9 mV at g_bank[6]; VSS 1.4986 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20
   PASS  goals        8 of 8 items passed      die_area_um2 31216 (at most 34048)
   SIGNOFF PASS torus_router-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable in both, because ``--record`` writes the
figures (18 of each revision) rather than comparing them. The figures equal
those of R19 and R20, so ``runs/signoff.csv`` came out unchanged.

Own checks inside ``make signoff``, all passed:

=============================== ============================ ============================
Check                           ``base``                     ``narrow``
=============================== ============================ ============================
Scan shift, 9 chains            16,421 flops, 2,218 cycles,  the same, routed netlist
                                scan-inserted and routed
Four-state reset                20 control groups known      the same
                                after 464 cycles
Utilization (plan's definition) 43.85% (44.0 +/- 0.25)       48.00% (48.0 +/- 0.25)
SLVT share of routed cells      3.8% of 87,923               3.2% of 87,716
Timing models against budgets   all within, slow and fast    all within, slow and fast
Floorplan check, pins vs base   (reference)                  0 of 1,185 pins differ,
                                                             east edge moved 18.792 um
Pin comparison fault case       (reference)                  fails on the moved pin
=============================== ============================ ============================

Cells: 67,480 after synthesis (the sign-off size check), 87,923 placed cells
in ``base`` and 87,716 in ``narrow`` at the last stage, with 12,980 um2 and
12,947 um2 of cell area.

Release bars. The release bars ran on the same layouts in the same clone,
``signoff run signoff/torus_router.toml --release`` (R23) and the same for
``torus_router_narrow.toml`` (R24), each with its own ``--out`` and at seven
jobs, started behind the recorded runs so that at most two sign-off runs
shared the machine (36.5 GB of memory in use at the most).

Under the release bars an open item fails, and the record check compares
the run's figures with ``runs/signoff.csv``. Both passed with nothing open
under the sign-off command's keys; the project's own row for the
``shuffle_offset`` miss stays in ``signoff/pending``.

.. code-block:: text

   R23 base, --release (78 min at seven jobs, beside R22 and R24)
   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed    setup +48.7 ps func SS, hold +13.7 ps FF
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20
   PASS  goals        6 of 6 items passed      die_area_um2 34048 (at most 34048)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS torus_router-base: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   R24 narrow, --release (69 min at seven jobs, beside R23 for its first 39 minutes)
   PASS  lock         1 of 1 items passed
   PASS  slack        42 of 42 items passed    setup +53.9 ps func SS, hold +12.9 ps FF
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20
   PASS  goals        8 of 8 items passed      die_area_um2 31216 (at most 34048)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS torus_router-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two earlier attempts did not count. A first ``make signoff``
on commit 635e38b, with ``--record --release`` so that one run would serve
for both, stopped at once: the sign-off command refuses to record figures in
a run with the release bars (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). CI on the same
commit failed the design check, because the bench then bound its invariant
checkers into RTL modules (``fail bench/inside: 3 places where the bench
reaches inside the design``). The checkers moved out of the sign-off bench
into the project's four-state runs (commit 7c5ce37), and the release bars
ran in runs of their own, R23 and R24. A trial ``--release`` run of
``narrow`` at six jobs on the same layout, in the working copy while the
bench was being changed, ended in SIGNOFF PASS after 62 minutes, with at most
23.8 GB of memory in use on the machine; its function checks do not count,
since the bench changed under it.

Bench changes since R19 and R20. The errors run now drives every input's
ERR_CREDIT to 65,535 through its closed ports, checks that it stays there
and that a core reset clears it. The shuffle runs print each injection
port's credit loops. Checkers bound into the RTL assert the invariants on
which mutants 4, 28 and 111 rest; the sign-off command's design check fails a
bench that binds into the design, so they run only in the project's
four-state runs (``make sim``, ``make known-misses``, ``make long-runs``), and
each fails on a fault edit of a copy of the RTL (see below). The ``header_top`` run
drives every input's ERR_HDR to 65,535 in 530,431 cycles, too long for the
sign-off bench's budget, and runs under ``make long-runs``. On a copy of the
RTL with mutant 106's term stuck at 1 for input 4 it fails with
``ERR_HDR_4 is 0, expected 65535``. The twelve sign-off runs keep their
packet counts and figures.

Placed setup of ``narrow``. The placed setup is read at detail placement
(``3_place_timing.rpt`` of each revision), before the clock tree and its
repair: -87.1 ps in ``base`` and -149.8 ps in ``narrow``, with total negative
slack of -5.2 ns and -20.9 ns. The class is the same, the allocation loop
from a bypass register through the bypass choice and the grant into a
departure queue's emptiness flag, but the paths differ. In ``base`` the worst
path runs from input 0's bypass register to output 0's flag through 35
cells. In ``narrow`` all five worst paths start at input 2's bypass register
(``u_switch_alloc.bypass_valid[2]``, the ``yp`` input) and the worst ends at
output 5's flag (``zm``), through 38 cells. The placer put that register at
x = 101.5 um, its first decoding gate (an OR4) 72 um east of it at x = 173 um,
the grant logic in the west at x = 40 to 77 um, and output 5's flag back at
x = 141 um. The path therefore crosses the core three times, 391 um of
Manhattan distance from cell to cell against 283 um in ``base``, and its
long hops are driven by small cells: a NOR2x1 drives 40 um to the next gate
with a 124 ps slew and takes 81.5 ps, and the OR4x1 takes 74.2 ps. The
logic depth is the same, so the cause of the larger figure is placement:
the bypass register of ``yp`` and the departure flags of ``zm`` stand far
from the grant logic in the narrower core. The clock tree stage's repair
closes it in both revisions, and it is the first path to shorten in a later
speed job. No RTL or flow change was made for it. This replaces the
reading in the record of R19 and R20, which took the two paths for the same
cells and put the difference down to wire alone.

.. code-block:: text

   narrow, 3_2_detail_place, worst setup path (SS), cells with their x, y (um)
   u_switch_alloc.bypass_valid[2]      SDFHx1    101.5, 23.2     53.5 ps
   rebuffer7180                        BUFx3     102.9, 23.2     89.7
   _083496_                            OR4x1     173.4, 23.5    204.1
   _094343_                            NOR2x1     70.1, 40.5    337.1
   _094371_                            AND2x2     40.6, 50.5    376.5
   _116161_                            OR3x2     108.3, 18.1   1139.5
   u_buffer_ctrl.g_departure[5].g_vc[0].g_queue.none (D)
                                       SDFHx1    141.3, 17.6   1322.9   slack -149.8 ps

Further figures of the same runs. The sign-off reports (``report.json`` of
R21 and R22) give the shift mode's setup slack at SS, and the bench logs give
the Verilator run time of the twelve runs, summed, against the bench's budget
of 40 s. The runs shared the machine with another sign-off run or with CI,
so the times are those of a loaded machine.

.. code-block:: text

   setup_slack_shift_SS_ns   R21 0.352429   R22 0.414109
   bench, 12 runs            R21 29.4 s   R22 33.4 s   R23 33.8 s   R24 35.9 s

The four-state runs outside the sign-off bench ran in CI in a clean clone of
commit 7c5ce37 (``make known-misses`` and ``make long-runs``), beside R21.
The same CI's sign-off bench took 35.2 s.

.. code-block:: text

   known miss shuffle_offset: fails as listed
   shuffle phase 3: mu0 takes 0.9307 flits per cycle
   shuffle phase 3: mu1 takes 0.9453 flits per cycle
   shuffle phase 3: 7.8213 flits in and 7.7656 out per cycle, 8 outputs offered
   header_top: ERR_HDR of every input held at 65535 after 530431 cycles, ERR_CREDIT at 0, cleared by a core reset

Invariant checkers on faulty RTL. Each checker was run once more on a copy of
the frozen RTL (commit f50cebb) with one fault edit, in the four-state
simulator, to show that it fails on a bad input. The edits were: the
allocator holds a queue even when the choice's packet is granted in that
cycle (``escape`` run); the link read gathers the streaming chunks of two
outputs (``workload`` run); an output's ``reads_left`` stops at 1
(``workload`` run). Each run stopped at its checker.

.. code-block:: text

   FATAL: tb/rtr_invariants.sv:26: ...u_hold_invariant.g_out[0].held_queue_filled: output 0 holds queue 0 of input 4 while it is empty
   FATAL: tb/rtr_invariants.sv:50: ...u_link_read_invariant.one_output_read: link read in phase 4 gathers chunk 6, that output streams chunk 0
   FATAL: tb/rtr_invariants.sv:72: ...g_output[5].u_output.u_read_turn_invariant.turn_reads_done: read turn with 1 reads of the chunk before left

Timing views by corner. The views are written one corner a session, and a
view written with several corners loaded takes the slow clock-to-output into
the fast view, which hides hold at the top. The views of R21 and R22 were
read for it: the smallest clock-to-output of any output is 333.7 ps slow and
191.1 ps fast in ``base``, and 322.2 ps and 184.9 ps in ``narrow``.

Not checked or open: the ``shuffle_offset`` run, which fails as a known miss
of this design at the injection ports (DR-41); the placed setup before the
clock tree; mutants 4, 28 and 111, argued equivalent with their invariants
asserted only in the project's four-state runs, and 106, caught by
``header_top`` outside the mutant check.
