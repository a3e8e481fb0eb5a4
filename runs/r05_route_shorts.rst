.. ============================================================================
.. r05_route_shorts.rst : shorts at the pin edge of bank column 2
.. ============================================================================

R05 Shorts at the pin edge of bank column 2
===========================================

The RTL of commit 012f5a5 was taken through the flow of commit 5607b74, in
which the layout's scan-port constraints cut the path from ``test_mode`` to
``scan_out[8]`` with a false path (R04).

.. code-block:: text

   4_cts     worst slack max 48.94   hold 15.00   (clk group, slow)
   5_route   FLOW FAIL: detailed route left 3 DRC markers
   violation type: Short  srcs: net:_001228_ net:_021264_
       bbox = (117.7330, 42.8800) - (117.8030, 42.9120) on Layer M6
   violation type: Short  srcs: net:_001606_ net:_020039_
       bbox = (118.7890, 43.9040) - (118.9310, 43.9360) on Layer M6
   violation type: Short  srcs: net:_013025_ net:_013061_
       bbox = (118.7890, 82.0480) - (118.9550, 82.0800) on Layer M6

Diagnosis. All three shorts lie on M6 within 1.3 um of the pin edge of bank
column 2 (banks 2 and 6, in FN, pins on M4 facing the east channel). Each
pairs a bank pin net (``wdata_in`` or ``rdata_out``) with a wire that crosses
the bank on M6. The same three markers came back at six and at eight layout
threads, so the thread count is not the cause.

Tries that did not clear them, each on the routed design:

* another detailed-route pass from the routed state (3 markers again);
* the same pass with the report's nets routed first (3 again);
* the nets taken back to global routing as in an ECO and their wires removed
  (6 opens: the nets were not routed again);
* routing with wires allowed between tracks (3 again).

Extraction refuses a layout with shorts (``RCX-0577 6 faults of the layout``),
so the finish stage could not run. Without the false path of R04 the repair
steps place their buffers differently, and the same flow routed with 0
markers, 0 antenna violations and 0 markers after the ECO (run R06). The false
path was taken out again, and the layout's own report now shows that one
static path (about -3055 ps), which sign-off does not time because it holds
``test_mode`` by case analysis.

Open. The pin edge of bank column 2 is the tightest routing spot of the
floorplan (the global route of R02 also put it at 123% of capacity). A wider
east channel, or a routing blockage on M5 and M6 over the pin strip of each
bank, is the fix to try at the next floorplan change.
