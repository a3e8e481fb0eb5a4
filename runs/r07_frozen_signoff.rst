.. ============================================================================
.. r07_frozen_signoff.rst : sign-off of the frozen RTL in both revisions
.. ============================================================================

R07 to R10 Sign-off of the frozen RTL in both revisions
=======================================================

The frozen RTL of commit 103427e was synthesized (53,749 cells, 107% of the
estimate) and taken to GDS in both revisions at six layout threads. R07
(``base``) and R08 (``narrow``) ran with the flow of commit 95e10a1, R09
(``base``) and R10 (``narrow``) with the flow of commit 786a105. The sign-off
command ran in full on each layout, both modes at the slow, typical and fast
corners with extracted parasitics. R07 and R08 were stopped before their
timing audit, DRC and record checks reported, because R08 had found a miss in
the flow.

.. code-block:: text

   outline: base,   cells 9116.8 um2, banks 2247.2 um2, core 196.83 x 131.22 um, 44.00%
   outline: narrow, cells 9116.8 um2, banks 2247.2 um2, core 180.41 x 131.22 um, 48.00%
   R09 base    4_cts +50.1 ps    7_eco clk +34.50 ps, hold +15.04 ps, 0 markers
   R10 narrow  4_cts +38.2 ps    7_eco clk +37.18 ps, hold +15.47 ps, 0 markers

.. code-block:: text

   R09 base (71 min at six jobs)
   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed   setup +52.4 ps func SS, hold +14.4 ps FF
   PASS  clocks       16 of 16 items passed   port skew 20.2 ps, clock slew 38.4 ps at TT
   PASS  ir           2 of 2 items passed     VDD 2.1417 %, 15 mV; VSS 1.8971 %, 13.3 mV
   PASS  drc          3 of 3 items passed     ran 258 rules
   PASS  coverage     3 of 3 items passed     811 of 811 lines, 368 of 368 branches
   PASS  mutants      2 of 2 items passed     27 of 30, control 16 of 20
   PASS  sdc, constrained, exceptions, electrical, routing, lvs, equiv, rtl, gatesim, power
   SIGNOFF PASS torus_router-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   R10 narrow
   PASS  slack        setup +46.9 ps func SS, hold +14.3 ps FF
   PASS  ir           VDD 2.8851 %, 20.2 mV at the bank clock buffer; VSS 1.6907 %
   SIGNOFF PASS torus_router-narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes and fixes.

* Crossings. The OR form of the reset bypass and the registered STATUS bits
  of commit 103427e left no unlisted crossing in R07, against 2,320 in R06.
  The synchroniser entry now names ``u_config_sync.status`` and
  ``u_config_sync.awake``.
* IR drop. Each bank now carries its own M6 straps every 6 um and an M7 pair
  down to an M8 mesh at half the M9 pitch. The worst drop fell from 4.28% and
  4.16% (R06) to 2.14% and 1.90% in R09, and 2.89% and 1.69% in the narrower core of R10.
* DRC. The four V0.M1.AUX.3 markers of R06 sat on gate V0 stubs under M1 pins
  of ``OR2x2`` and ``XNOR2x2`` cells, where the router had joined two M2 vias by
  short M1 wires, a case that the router does not check. Signals now start at
  M2, and no marker is left.
* Port buffers. R08's electrical check found ``rst_n`` meeting the reset
  synchronizer's logic with no buffer between: the repair after the clock
  tree had taken out the buffer that global placement had rebuilt. The signal
  nets at every port but the clocks are now dont-touch from the port buffers
  on. The first cut of that change also marked VDD and VSS, so the ECO stage's
  supply connection skipped its new filler cells, and the first R09 attempt
  failed the grid check with 181,426 supply pins on no net. It was stopped,
  and commit 786a105 marks signal ports only.

The table below compares the base layout with R06.

====================== =================== ===================
Figure                 R06                 R09
====================== =================== ===================
Cells after synthesis  53,050              53,749
Core (um)              195.75 x 130.68     196.83 x 131.22
Setup, flow after ECO  +134.3 ps          +34.5 ps
Setup, sign-off SS     met                 +52.4 ps
Hold, sign-off         met                 +14.4 ps
IR drop VDD / VSS      4.28% / 4.16%       2.14% / 1.90%
DRC markers            4                   0
Unlisted crossings     2,320               0
Mutants (control)      18 of 20            16 of 20
====================== =================== ===================

The own checks ran on both routed netlists and passed: scan shift of 13,069
flops on 9 chains over 1,799 cycles, 20 control groups known after reset in
the four-state simulation, utilization 44.00% and 48.00% by the plan's
definition, SLVT share 3.0% and 3.4%, and the ``narrow`` pins against
``base`` (0 of 1,185 differ, east edge moved 16.4 um). The setup margin is
smaller than R06's. R06's timing repair still worked on the static
``test_mode`` path, which the constraints now cut; that is the likely reason,
and it was not checked. The
R10 run of the ``narrow`` layout gave 2.89% of VDD drop at the bank clock
buffer, close to the limit, and the cause has not been looked into.

Not checked in these runs: the ``shuffle`` run, which fails as listed
(DR-25) and runs as a known miss. The DRC check judges a sample of windows
of each die, not every one.
