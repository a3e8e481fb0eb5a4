.. ============================================================================
.. r10_lane_change_signoff.rst : sign-off of the lane change in both revisions
.. ============================================================================

R17 and R18 Sign-off of the lane change in both revisions
=========================================================

The RTL of the second freeze (commit f50cebb) was synthesized (67,480 cells),
scan-inserted once (16,421 flops on nine chains) and taken to GDS in both
revisions with the flow of commit 4ac7571, which keeps the netlist's logic,
at six layout threads: R17 (``base``) and R18 (``narrow``). The sign-off
command then ran in full on each layout with its own configuration and
``--record``, at seven jobs. Two earlier pairs of full runs on the same
layouts could not run the power and IR checks: the first named the
``shuffle_offset`` run as a run of the bench, which it is not, and the second
named it by its plusargs, but sign-off takes a workload only from a run that
passes on the final netlist, and that run is a known miss. The runs below
take the ``lockstep`` run as the workload. Their other checks gave the same
verdicts in all three pairs.

.. code-block:: text

   outline: base,   cells 11289.7 um2, banks 2247.2 um2, core 217.35 x 142.02 um, 43.85%, die 225.99 x 150.66 um (1.5000:1)
   outline: narrow, cells 11289.7 um2, banks 2247.2 um2, core 198.56 x 142.02 um, 48.00%, die 207.20 x 150.66 um (1.3753:1)
   bank block: 118.98 x 80.16 um, channels 34.13 um, spine 17.28 um, corridor 12.96 um
   R17 base    4_cts +37.7 ps    7_eco clk +33.15 ps, hold +14.98 ps, 0 markers
   R18 narrow  4_cts +38.9 ps    7_eco clk +38.59 ps, hold +15.01 ps, 0 markers
   R17 GRT-9011 Tightest area: 118% of what detailed routing can fill; 1.5% of the die is above 100%

.. code-block:: text

   R17 base (72 min at seven jobs)
   PASS  frozen       1 of 1 items passed      logic against the scan-inserted netlist
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed    setup +48.7 ps func SS, hold +13.7 ps FF
   PASS  clocks       16 of 16 items passed    port skew 13.1 ps SS, clock slew 35.2 ps TT
   PASS  power        4 of 4 items passed      86.39 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7229 %, 12.1 mV at g_bank[7]; VSS 1.4891 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  coverage     3 of 3 items passed      941 of 941 lines, 421 of 421 branches
   PASS  mutants      2 of 2 items passed      27 of 30, control 17 of 20
   OPEN  goals        5 of 6 items passed      die_area_um2 34048 (at most 29341) [open]
   SIGNOFF OPEN torus_router-base (not signed off): 28 passed; open: goals

   R18 narrow (68 min at seven jobs)
   PASS  frozen       2 of 2 items passed      logic and pin order against the routed base
   PASS  slack        42 of 42 items passed    setup +53.9 ps func SS, hold +12.9 ps FF
   PASS  clocks       16 of 16 items passed    port skew 18.1 ps SS, clock slew 53.8 ps TT
   PASS  power        4 of 4 items passed      86.09 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7011 %, 11.9 mV at g_bank[6]; VSS 1.4981 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   OPEN  goals        7 of 8 items passed      die_area_um2 31216 (at most 29341) [open]
   SIGNOFF OPEN torus_router-narrow (not signed off): 28 passed; open: goals

Causes and fixes.

* Die area. Both dies are larger than the locked limit of 29,341 um2, the
  figure of the netlist before the lane change, and stand in
  ``signoff/pending`` until the limit is renewed.
* Logic kept. A first frozen check of the ``base`` layout found 5,761
  registers whose logic the layout's timing repair had rebuilt. The flow now
  keeps the netlist's logic in every stage (no pin swaps, rebuilt cones or
  copied registers), and the frozen check passes against the scan-inserted
  netlist (``base``) and against the routed ``base`` with its pin order
  (``narrow``). Setup after the ECO stayed at +33 ps and +39 ps.
* Scan tracing. The scan check on the routed ``base`` netlist first failed at
  ``u_config_sync.node[11]``, whose output reaches the next chain flop through
  a repair buffer tree deeper than the tracer's eight levels. With 32 levels
  all chains trace, and the shift passes on both routed netlists.
* Ejection. The bench's ``shuffle`` run first trailed its offer by 45 flits on
  ejection, against 42, because a head's second try saw a port as open that
  had been granted a bypass in the cycle before (fixed in commit f50cebb).

Worst paths. The worst setup path of ``base`` at sign-off is from an output credit counter to a departure queue's room flag (``g_output[6].u_output.credit[2]`` to ``g_departure[0].g_vc[1].g_queue.room``, +48.7 ps), and
of ``narrow`` from an output's free register into the hold of the allocator (``g_output[0].u_output.free_valid`` to a ``held`` flag, +53.9 ps). Both are allocation paths, from an output's
credit counter or state through the offers and the output choice into a
departure queue's flags or the hold, as in R14.

Before and after:

=========================  ============  ============  ============  ============
Figure                     R09 base      R17 base      R10 narrow    R18 narrow
=========================  ============  ============  ============  ============
Setup at SS (sign-off)     +52.4 ps      +48.7 ps      +46.9 ps      +53.9 ps
Hold (sign-off)            +14.4 ps      +13.7 ps      +14.3 ps      +12.9 ps
IR drop VDD                2.14%         1.72%         2.89%         1.70%
Port skew, clock slew      20.2, 38.4    13.1, 35.2    14.6, 32.2    18.1, 53.8
Die (um2)                  28,737        34,048        26,441        31,216
Cells after synthesis      53,741        67,480        53,741        67,480
Head latency (cycles)      7             6             7             6
Shuffle flits out          5.04          8.0           5.04          8.0
=========================  ============  ============  ============  ============

Own checks: scan shift of the scan-inserted netlist and of both routed
netlists (16,421 flops, 2,218 cycles), chain order as stitched, four-state
reset (20 control groups known after 464 cycles), utilization 43.85% and
48.00% by the plan's definition, SLVT 3.8% and 3.2% of the routed cells, the
narrow pin comparison (0 of 1,185 pins moved on the three fixed edges) and its
fault case (one moved pin, which it fails), and the timing models against the
port budgets at both corners in both revisions (all within).

Placed setup. R17 and R18 placed at -87.1 ps and -149.8 ps (detail
placement, flow constraints), beyond 5% of the period, against -4.2 ps in
R13; the ejection choice by load, the second bypass cycle and the wider
channels came after R13. The clock tree stage repaired both (+37.7 ps,
+38.9 ps). The cause of the narrow figure was not looked into.

Not checked or open: the die area of both revisions against the locked
limit of the netlist before the lane change (signoff/pending); the
``shuffle_offset`` run, which fails as a known miss; the ``make signoff``
target as a whole from a clean checkout, whose steps were run one by one in
this working copy.
