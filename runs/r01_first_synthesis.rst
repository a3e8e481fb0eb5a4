.. ============================================================================
.. r01_first_synthesis.rst : first synthesis of the complete RTL
.. ============================================================================

R01 First synthesis of the complete RTL
=======================================

The first RTL in which every unit of the plan was present was synthesized at
the slow corner with the functional constraints (RTL as first written, before
commit fa44a3a). The log excerpt is kept with the tool layer.

.. code-block:: text

   cells 91760 (184% of the 50000 estimated), 11742 registers, area 14165.9
   the clock of 1250 ps is missed by 1568 ps by the layout estimate
   Endpoint apb_prdata[0], slack -2954.9   (start u_counter_sync.snapshot[48], clk)
   Endpoint u_buffer_ctrl.g_link[2].value[6]/D, slack -1690.0 (start begun_prev[5])

Cause. The count was far over the estimate because every select in the
crossbars, link lookups and queue reads was a binary multiplexer tree, and the
queues were linked lists through the chunk table. The worst path was a
clk-domain counter snapshot read straight onto the APB read data, which the
1.25 ns crossing bound cannot meet against a 4 ns output budget. The link
write decoded eight input pointers into 128 entries in one cycle.

Fix. The selects became one-hot AND-OR trees, the queues small per-VC FIFOs
and the link table got one shared write port (commit fa44a3a, about 50,700
cells by a rough synthesis). The snapshot capture into pclk flops and the
pipelining followed in R04.

===================  ===========  ============
Figure               R01          after (R04)
===================  ===========  ============
cells                91,760       53,050
registers            11,742       12,966
clock miss (est.)    1,568 ps     met, 0 ps
===================  ===========  ============

The buffer stays at 128 chunks, the top of the range that the architects
accept, because the reservation floor of the specification (Section 5.1)
needs all 128. The planned size is therefore held at the estimate's order:
53,050 cells is 106% of 50,000.
