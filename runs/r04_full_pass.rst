.. ============================================================================
.. r04_full_pass.rst : first full pass of the timing-closed RTL
.. ============================================================================

R04 First full pass of the timing-closed RTL
============================================

The RTL of commit 012f5a5 was synthesized and taken through every stage to GDS
for the base outline, at six layout threads, with the flow scripts as they
stood before commit 5607b74 was final.

.. code-block:: text

   outline: base, cells 9008.6 um2, banks 2247.2 um2, core 195.75 x 130.68 um, 44.00%
   3_1 global place   worst slack max -2932.30   (test_mode -> scan_out[8])
   4_cts              clk group met, hold +15.00 ps, 11,343 hold buffers
   5_route            0 DRC markers, 0 antenna violations
   7_eco              worst slack max -3055.19   (test_mode -> scan_out[8])
                      clk group worst +154.47 ps at slow, hold +15.46 ps

Cause. The only failing path of the flow was from ``test_mode`` through the
gate of ``scan_out[8]``. The layout constraints leave ``test_mode`` free with
an input delay on ``clk``, and ``scan_out[8]`` carries a ``pclk`` budget, so
the path fell under the 1.25 ns crossing bound with a 4 ns output budget. The
pin is static in both modes and sign-off holds it by case analysis.

Fix. The layout's scan-port constraints cut that one path with a false path
and its reason (``flow/scan_ports.sdc``). Every functional path of ``clk`` met
at the slow corner after extraction, with 154 ps to spare.

Not run: sign-off.
