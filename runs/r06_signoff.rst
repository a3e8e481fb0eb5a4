.. ============================================================================
.. r06_signoff.rst : first sign-off run of the routed base layout
.. ============================================================================

R06 First sign-off run of the routed base layout
================================================

The RTL of commit 012f5a5 was built from synthesis to GDS with the flow of
commit cd8a5ce (every switching port buffered, the layout's constraints
without the false path of R04), and the sign-off command ran in full on the
base outline, in both modes at the slow, typical and fast corners with
extracted parasitics.

.. code-block:: text

   7_eco     clk group worst +134.29 ps (slow), hold +15.86 ps, 0 DRC markers
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 2320 crossings with no [[crossing]] entry:
         presetn (asynchronous) to u_counter_sync.request (pclk), rst_n
         (asynchronous) to u_write_xbar.bank_write[7] (clk),
         u_config_sync.awake (clk) to u_config_sync.u_status_sync.meta[3] (pclk)
   FAIL  drc          fail rule/V0.M1.AUX.3: 4 markers; stock blocks have none
   FAIL  ir           drop/VDD 4.282 % (at most 3), 30 mV at g_bank[7]
                      drop/VSS 4.1609 % (at most 3), 29.1 mV at g_bank[1]

An earlier run of the same command on the layout before the port buffers
(run R06a, on the layout of R04's flow) had found 53 ports whose first or last
cell was logic, the eight APB data bits above the register map as constant
outputs and unread inputs, and a removal miss of 82 ps at SS in shift mode on
the core reset synchronizer. The port buffers, two ``[[allow]]`` entries and
the reset bound in the shift constraints answer those three.

The clocks, sdc, constrained, exceptions, goals and record checks reported
after this record was first written, at the end of a run of 64 minutes, most
of it the timing audit of the routed layout (about 52 minutes at the slow
corner of each mode, on one thread):

.. code-block:: text

   PASS  clocks       port skew 18.1 ps at SS (at most 62.5), clock slew
                      30.2 ps at TT (at most 60), 12,974 clock pins
   PASS  sdc, exceptions, goals (8.0 and 8.0 flits per cycle, head latency 7)
   FAIL  constrained  fail port_hold: 2 ports are timed against a clock for
                      setup, with hold cut: presetn, rst_n
   ERROR record       runs/signoff.csv has no row for torus_router-base

The port_hold miss comes from the scan shift constraints as they stood at the
time of the run, which gave both reset pins the port budget of their clock.
Commit f69ab3f, made while the run was going on, takes them out of the budget
lists and bounds them as in functional mode. The record check needs a run
with ``--record``.

Diagnosis of the open misses.

* Crossings. ``rtr_reset_sync`` selects the raw reset pin in test mode.
  Synthesis builds that select in a glitch-free form whose consensus term
  keeps a path from the pin to the synchronized reset with ``test_mode`` at 0,
  so the raw pins reach every synchronously reset register. The STATUS bits
  are decoded from ``u_config_sync.state`` and ``awake`` in logic before their
  synchronizer. Both need an RTL change: a bypass built so that case analysis
  cuts the pin, and registered STATUS bits.
* IR drop. The worst points are bank supply pins. The banks take 5 mW each and
  are fed by M5 straps every 2 um that meet the core grid only on M6 straps
  every 12 um. A denser M6 and M7 mesh over the bank block is the fix.
* DRC. Four V0.M1.AUX.3 markers, away from the banks, not yet traced to a cell
  or a via of the flow.

Not run in this record: the ``narrow`` revision and the hand-off views' own
checks. The own checks ran on this layout: scan shift on the routed netlist
(12,962 flops, 9 chains, 1785 cycles), SLVT share 14.3%, utilization 44.00%
by the plan's definition.
