.. ============================================================================
.. r03_placement_timing.rst : RTL timing closure at global placement
.. ============================================================================

R03 RTL timing closure at global placement
==========================================

The RTL of commit fa44a3a was synthesized and placed with the functional
constraints at the slow corner (SS, OCV 5%, bank derate 10%, 38 ps
uncertainty, scan flops and clock gates in place), to bring the worst setup
slack within 5% of the period (-62 ps) before the clock tree.

.. code-block:: text

   run0 (fa44a3a)  -2976.8 u_counter_sync.snapshot[17] -> apb_prdata[1]
                    -277.1 u_buffer_ctrl.phase[1] -> departure claimed[2]
                    -273.9 phase[1] -> g_bank[0] raddr_in[4]
                    -269.0 link_pointer[2] -> g_output[0].current_freed
   run1 (012f5a5)    -33.6 g_output[4].current_input -> g_output[2].credit[6]
                     -22.0 g_output[4].current_input -> g_output[1].credit[7]

Cause. The counter snapshot still reached the APB read data from clk flops.
The read choice ran bank phase, head alignment, started-bit lookup, read slot
and bank address in one cycle, and the queues decided their heads after the
late pop.

Fix (commit 012f5a5). The snapshot is captured into pclk flops. Outputs and
the read scheduler keep local phase copies, entries carry their read turn so
alignment is one 3-bit compare, started bits are looked up for every departure
head in parallel, the bank read address is registered per slot (one more
cycle of head latency, 6 to 7), and queue heads are prepared for both pop
outcomes. A one-hot switch allocator was also tried (run2) and was worse at
placement (-93.2 ps), so it was not kept.

======  =======  ===============  ==================  =====================
Run     Cells    Synthesis WNS    Placement WNS/TNS   Testbench
======  =======  ===============  ==================  =====================
run0    52,461   -2912 ps         -2976.8 / -281,522  all pass, latency 6
run1    53,050   -303 ps          -33.6 / -236.6      all pass, latency 7
run2    52,658   -802 ps          -93.2 / -1,312.9    all pass, latency 7
======  =======  ===============  ==================  =====================

The synthesized netlist of run1 was proved equal to the RTL. The four-state
simulator ran only the latency, workload and core_reset runs on it.
