.. ============================================================================
.. r09_lane_change_first_layout.rst : first layouts of the lane change
.. ============================================================================

R11 to R14 First layouts of the lane change
===========================================

The lane change (staging lines, read turns and the bypass) was synthesized
and placed in ``base`` with the flow of commit 786a105, four to six layout
threads. R11 placed the RTL of commit aca898a. R12 and R13 placed two
intermediate versions that were not committed as such: R12 with the outputs'
state registered for the allocator, and R13 with the VC 0 hold chosen a cycle
later as well. R14 took the RTL of commit 0b07e2d, which holds both, to GDS,
and the sign-off command then ran its equivalence, structure, crossings,
power, IR-drop and timing checks on that layout (run folder
``so-pre-base``). The scan chains were still swapped in and stitched by each
floorplan in these runs.

.. code-block:: text

   synthesis of 0b07e2d: 66,844 cells (134% of the estimate), area 12,223 um2 with the banks
   R11 3_2_detail_place  clk -84.22 ps  tns -393.6 ps   u_switch_alloc.held_queue[2]
   R12 3_2_detail_place  clk -47.59 ps  tns -244.0 ps   u_switch_alloc.held_queue[6]
   R13 3_2_detail_place  clk  -4.22 ps  tns   -6.6 ps
   R14 3_2_detail_place  clk -39.32 ps  tns -190.8 ps
   R14 4_cts             clk +29.57 ps, hold +14.90 ps
   R14 7_eco             clk +36.45 ps, hold +15.01 ps, 0 markers, 0 antenna violations
   outline: base, cells 11213.3 um2, banks 2247.2 um2, core 214.16 x 142.83 um, 44.00%

.. code-block:: text

   R14, sign-off checks run on the routed layout
   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed     0 unlisted
   PASS  equiv        6 of 6 items passed     16,351 of 16,351 registers proved
   PASS  power        4 of 4 items passed     92.19 mW on test=workload, TT
   PASS  slack        42 of 42 items passed   setup +49.5 ps func SS, hold +12.6 ps
   PASS  ir           2 of 2 items passed     VDD 1.8761 %, 13.1 mV at a clock buffer; VSS 1.6771 %

Causes and fixes.

* R11. The worst path ran from an output's pending bypass register through
  the multiplexer that chose between the pending and the current packet's
  input, the outputs' free test, the offers, the output choice and the VC 0
  hold's round robin into ``held_queue``. The lane change had added the
  multiplexer and the bypass terms in front of the allocator's free test.
* R12. Each output now registers, for every input, whether it is free for
  that input and whether it is open to that input's bypass, from its next
  state, so that the allocator starts from flops. The worst path then began
  at the output credit counters and still ended in the hold's round robin.
* R13. The hold is chosen in the cycle after the starvation from registered
  requests (specification, Section 3.2), which takes the round robin out of
  the allocation cycle. Placed slack rose to -4.2 ps. R14 added the rule that
  an output that holds a packet records no new starvation, as before the
  change, so that the hold passes by turns. That synthesis placed at
  -39.3 ps, which the clock tree stage repaired to +29.6 ps. The spread
  between R13 and R14 comes from synthesis, and its cause was not looked
  into.
* R14. The worst setup path at sign-off is an allocation path from an
  output credit counter to a departure queue's room flag. The power figure
  comes from the permutation run, in which every stream now takes the bypass
  and the banks are idle, so it is not the workload that the specification
  asks for. The IR drop of this run rests on that figure too.

Before and after:

=========================  ============  ============  ==================
Figure                     R09 (frozen)  R14           Change
=========================  ============  ============  ==================
Cells after synthesis      53,741        66,844        +24%
Core (base, 44%)           196.83 x      214.16 x      +18% area
                           131.22 um     142.83 um
Setup at SS (sign-off)     +52.4 ps      +49.5 ps      -2.9 ps
Hold (sign-off)            +14.4 ps      +12.6 ps      -1.8 ps
VDD drop                   2.14%         1.88%         permutation run
Power at TT                91.3 mW       92.2 mW       permutation run
=========================  ============  ============  ==================

Not checked in these runs: DRC, LVS, the clocks, electrical, gate-level
simulation, the bench on the new runs, and the ``narrow`` revision.
