.. ============================================================================
.. release_notes.rst : changes since the first signed-off layout
.. ============================================================================

==========================================
Penwortham-RTR Release Notes
==========================================

1 Release 1.0
=============

Release 1.0 is the block of the second RTL freeze (commit f50cebb) in both
revisions, with its views, integration notes and run records. Its sign-off
verdicts, the runs behind every figure and the items that are open are given
in the README. This note lists what changed since the first layouts that
sign-off passed, R09 (``base``) and R10 (``narrow``) on the RTL of commit
103427e.

2 Design
========

The changes below are in the RTL and the specification.

===================================  ============================================================
Change                               Reason and effect
===================================  ============================================================
Flit k of every chunk in bank k,     Reads were tied to the writing input's slot, and the
a seven-flit staging line per        ``shuffle`` run carried 5.04 of 8.0 flits out per cycle
input, a read turn per output        (DR-25). It now carries 8.0.
Bypass of the banks for a packet     Keeps the head latency at 6 cycles for an idle output,
whose output is idle                 streams included (DR-28, DR-29, DR-32).
Credits of passed chunks, and the    DR-30: a bypassed escape packet returns its whole charge.
rest of the escape charge
Head spare taken three cycles        A bypassed head keeps its spare, and sets no started bit
after the head                       (Section 4.2 of the specification).
Link write port without arbiter      No two inputs write flit 0 in one cycle (DR-35).
Ejection port chosen by load         Two ejecting streams no longer meet on one port while the
                                     other idles.
VC 0 hold chosen a cycle later       Takes the round robin out of the allocation cycle; a packet
                                     granted at the choice is not held.
Outputs' state registered for the    Placed setup from -84 ps to -4.2 ps (R13). Later changes
allocator                            took it to -87 ps in ``base`` and -150 ps in ``narrow``,
                                     which stays open.
Escape packet whose balance covers   Counted once in ERR_CREDIT, no longer dropped silently.
its length but not four
===================================  ============================================================

3 Layout
========

The changes below are in the flow and the floorplan.

* Scan flops are swapped in and the chains stitched once, before either
  floorplan, so both revisions have the same chains, and every layout stage
  keeps the netlist's logic (sign-off's frozen check).
* The die, not the core, is 1.5 wide to 1 high.
* The bank rows stand apart by a corridor, and global routing holds back a
  quarter of M6 over the banks, which took the tightest global-route spot
  from 124% to 118% (114% on the earlier RTL).
* The core M5 straps stand every 5.4 um, which took the ``narrow`` VDD drop
  from 2.89% to 1.66% on the earlier RTL.
* The channels grow with the staging lines.

4 Views and checks
==================

* Each revision has its own sign-off configuration with a frozen table.
* The timing models are written without any driving cell, one corner a
  session, are marked as estimates, and are compared with the port budgets
  (``make model-ports``). The SDC views hold both modes.
* The integration notes are new.
* The bench adds the ``shuffle`` run to sign-off and the cases of DR-28 to
  DR-40, and ``shuffle_offset`` runs as a known miss and names its first
  missed chunk slot.
* The bench fails a packet that pauses between its chunks in the full-buffer
  drains, cycles the whole buffer through multi-chunk packets, and holds a
  starved packet beside queues that have an offer, which catches two more
  mutants of sign-off's draw.
* The errors run drives every input's ERR_CREDIT to 0xFFFF and holds it
  there. The ``header_top`` run does the same for ERR_HDR, in 530,431
  cycles, too long for the design's own bench. Both sign-off configurations
  run it as an extra bench, which the coverage and mutant checks count and
  the release bars do not, and ``make long-runs`` runs it in the four-state
  simulator (in CI).
* Three invariants on which the equivalent mutants rest are asserted by
  checkers bound into the RTL, in every run of the four-state simulator.
* The shuffle runs print the credit loop of each injected chunk.
* ``make signoff`` builds both revisions side by side and signs them off one
  after the other, and the die-area limit is the renewed one.

5 Known limitations
===================

With the inputs out of step, the router misses eight flits per cycle on
every input, because a chunk that waits behind other inputs' packets returns
its credit later than the reservations cover (DR-41). The ``shuffle_offset``
run takes 7.75 in and 7.72 out, and the ``out_of_step`` run, which offers
every output fresh permutations at wider offsets, 6.00 in and 5.99 out at
worst at its own offsets; other offsets go lower (5.89 in and 5.90 out in
run R44; Penwortham-RTR Torus Router Specification, Section 5.3). The buffer
budget stays at 128 chunks, the largest that the requirements allow, and the
link rules' reservation floor takes 120 of them on the torus inputs, so this
is a miss of the design. Both runs stay in
``make known-misses`` and CI, and the interface states the rate that a pool
sustains against the time that a chunk waits. Release 1.0 also has the three
faults that release 1.0.1 mends. The README lists the open items.

6 Release 1.1 (ECO 1)
=====================

Release 1.1 is release 1.0 with ECO 1, in both revisions. It is built and
checked but not yet signed off: the README gives the runs and what is open.

The changes below are in the function, as the patch ``eco/eco1.patch``
makes them in a copy of the frozen RTL.

===================================  ============================================================
Change                               Reason and effect
===================================  ============================================================
ERR_HDR_p and ERR_CREDIT_p are       A link's error rate can be followed after a counter has
RO/WC: a write of any data clears    saturated, and a count restarted without a core reset,
that one counter                     which drops every packet in the buffer.
The write waits like a counter read  A read that follows never returns the count from before
                                     the clear (DR-43).
A write while the APB side sees the  Ends at once and clears nothing; the interface gives when
core in reset                        the APB side sees the release (DR-44).
``apb_pslverr`` for a write to an    Was 1 in release 1.0; stays 1 for STATUS and unmapped
ERR register is 0                    offsets.
===================================  ============================================================

The changes below are in the layout and the checks.

* ECO 1 is a scripted stage on each revision's routed release 1.0 database,
  with every start cell locked. It copies the cones of the changed registers
  and of ``apb_pready`` and ``apb_pslverr`` by name, sweeps 858 dead cells,
  and adds 875 spare cells in 35 clusters (specification, Section 10.5).
* The 21 new flops stand on ungated clock leaves and join the scan chains of
  their own clock by a listed name, the same in both revisions (DR-42).
* Each ECO revision has its own sign-off configuration, with a ``[frozen]``
  table against its release 1.0 DEF and goals on the ECO's figures. Release
  1.0's configurations are unchanged (DR-45).
* The scan check takes release 1.0's order with the listed insertions, fails
  a chain that mixes clocks, and has a fault case for it.
* The bench of release 1.1 checks the clear in every run and ends its
  ``config`` run with the counter-clear cases. CI also runs the ECO
  configuration's lock, design and bench checks on the patched copy.

7 Release 1.0.1
===============

Release 1.0.1 is release 1.0 with three faults of its RTL mended, laid out
again in both revisions with release 1.0's outlines and pins. It replaces
release 1.0, whose first fault corrupts packets. The README gives its
sign-off verdicts and the runs behind every figure.

The changes below are in the RTL.

===================================  ============================================================
Change                               Reason and effect
===================================  ============================================================
Spare list of four entries per       A packet banked with gaps between its chunks could give
input, with a three-bit count        its input a fourth spare. The list of three wrapped and
                                     gave out chunks in use (DR-46).
``apb_pready`` gated by the          It stayed high until the first ``pclk`` edge after
synchronized APB reset               ``presetn`` fell, so a transfer completed into registers
                                     in reset (DR-47).
Handshake acknowledges that no       A core reset during a waiting counter read re-armed the
reset of their own side clears       snapshot, and a read could return a value that no counter
while the request is up              held (DR-48).
===================================  ============================================================

The changes below are in the layout, the checks and the documents.

* ``base`` keeps release 1.0's die and pins, sized for release 1.0's frozen
  netlist; the mended netlist fills its core to 44.17%. The ``narrow`` east
  edge stands where its core holds the mended netlist at 48.00%: its die is
  208.66 x 150.66 um, 1.46 um wider than release 1.0's, and its east pins
  move with the edge in the same order and layers. Its north, south and west
  pins keep release 1.0's places.
* The layout's constraints time neither ``test_mode`` nor ``presetn`` to
  ``apb_pready`` and ``apb_pslverr``, which no sign-off mode sensitizes.
* The testbench's ``pclk`` drifts against ``clk`` by 38 ps a period and
  starts at a phase of each run. The ``lockstep``, ``routing``,
  ``core_reset`` and ``apb_reset`` runs carry the cases of the three faults,
  and a checker bound into the buffer controller fails an overflow of a
  spare list in the four-state simulator.
* ``make known-misses`` passes only while each known-miss run fails with
  exactly its listed error lines. The ``out_of_step`` run measures the
  out-of-step rate on every input at its own offsets, 6.00 flits per cycle
  in and 5.99 out at worst, with every input held.
* ECO 1 (release 1.1) stays a patch that applies to the mended RTL, with its
  clear mended in the same way. Its layout stages are out of the build until
  they are made again on release 1.0.1.
* The scan check follows the inverter pairs through which the layout's
  repair drives ``test_mode`` to the chain gates; before, it failed on the
  routed netlists of release 1.0.1 although their chains were whole.
* Release 1.0.1 passed the sign-off command and the project's own checks in
  both revisions (runs R45 and R46). The release bars have not been run on
  it, and it has no tag.

