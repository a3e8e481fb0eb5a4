.. ============================================================================
.. r02_first_layout.rst : first pass of the flow to GDS
.. ============================================================================

R02 First pass of the layout flow to GDS
========================================

The netlist of R01 (91,315 cells after the SLVT price was raised) was taken
through every stage of the flow to GDS for the base outline, to see each stage
complete on the real design before the RTL met timing.

.. code-block:: text

   3_1 global place  setup WNS -3085 ps  TNS -3,460,368 ps
   4_cts             setup WNS -3208 ps  hold +1.3 ps   9,389 hold buffers
   5_route           overflow 0, 0 DRC markers, 0 antenna violations
   7_eco             setup WNS -3171 ps  hold +1.86 ps  (fast), 0 DRC markers
   clock tree: port registers within 19.8 ps of the mean (slow), slew 48.7 ps (slow)

Findings and fixes.

* The first clock tree hung each bank on a copy of its nearest leaf buffer, and
  bank 3's clock pin had 80.2 ps of slew at typical (limit 60 ps). Each bank now
  gets its own BUFx12f from the register tree: 36.4 ps.
* The timer got no parasitics from ``extract_parasitics`` alone, and hold read
  -35 ps where the written and read-back SPEF gives +1.8 ps. The finish and ECO
  stages and the views now read their own SPEF back.
* The platform's deck found M7.W.2 and V6.S.1-2-3 markers in the M6 to M9 via
  stacks of the first grid. The grid now has 0.544 um M7 straps, with M6 to M7
  cuts at 0.08 um pitch and M7 to M8 and M8 to M9 at 0.114 um.
* Hold buffers went mostly onto scan inputs, because the flow times the chains
  with ``scan_en`` free.

The setup miss came from R01's two causes and was left to the RTL (R04).
Not run here: sign-off, LVS, IR drop.
