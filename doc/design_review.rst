.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

============================
Penwortham-RTR Design Review
============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, area and pins
against the floorplan, timing budgets by edge and corner, and the clock and
power plans. DR-1 to DR-9 were found before design work began and are fixed in
the plan. DR-10 to DR-19 were found while the specification was written. DR-20
to DR-23 are hazards that the testbench and the allocation model found in the
RTL where it departs from the plan. DR-24 to DR-27 were found in a second
reading of the plan against the requirements, after the first layout. They are
recorded here with their fixes. Those fixes were not reviewed apart, and the
review that gave DR-32 to DR-40 read them only as part of the whole
specification. DR-25 led to the lane change of the buffer (flit k in bank k,
staging lines, read turns and the bypass). DR-28 to DR-31 were found in a
review of the change's plan, and DR-32 to DR-40 in a review of the changed
specification by a reviewer who had no part in it and read only the
requirements, the specification and the interface, working concrete cases
cycle by cycle. DR-41 was found by the out-of-step ``shuffle_offset`` run
after the second freeze, whose first missed chunk slot was traced to the
injection pool. DR-42 to DR-45 were found in a review of the plan of ECO 1
(release 1.1, error counters cleared by an APB write, and spare cells) by a
reviewer who had no part in it and read only the requirements, the plan and
the interface and specification of release 1.0, working cases through the
first text of the ECO. DR-46 to DR-48 are faults of the RTL of release 1.0,
found after its sign-off at the ports and in the crossings, and mended in
the RTL. The covering tests are the testbench runs, the
protocol models run by ``make model`` and the flow runs. The last runs of the
testbench and of the models passed, except the ``shuffle_offset`` run of
DR-41, and their results are given in the Penwortham-RTR Torus Router
Specification, Sections 11 and 12. The runs that cover DR-42 to DR-45 belong
to release 1.1, and their results are not yet recorded. The flow and sign-off
results are kept in the run records.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - ``mu0`` sends 4-chunk packets back to back under whole-packet credit
       with its 4-chunk pool. The fourth credit is back at cycle 37, so the
       next head leaves at 38, which is 0.84 flits per cycle and at most 7.68
       for the router.
     - high
     - Injection uses the per-chunk rule. Outputs keep whole-packet credit,
       and the messaging unit's minimum ejection grant is stated.
     - ``workload``, ``protocol/link.m``
   * - DR-2
     - All eight inputs start chunks in one cycle, as after reset. With one
       spare each, the last refill is usable one cycle after that input's
       next chunk starts.
     - high
     - Up to two spares per input, each backed by a reserved chunk that its
       sender may still use. The refill deadline becomes sixteen cycles.
     - ``lockstep``, ``protocol/alloc.m``
   * - DR-3
     - The +X sender holds 2 of 4 credits when ``rst_n`` is pulsed at this
       router alone. The router returns 4 fresh credits, the sender then holds
       6, and a partner in mid-packet has body flits taken as a header.
     - high
     - ``rst_n`` is a link reset applied to both ends, with releases up to 16
       cycles apart. Credits are held for 32 cycles after release.
     - ``core_reset``, ``protocol/link.m``
   * - DR-4
     - Seven busy outputs hold seven of the eight read phases when an idle
       input's head arrives for an idle output. Under free phase choice the
       head waits up to seven cycles and reaches the pins in cycle 13.
     - medium
     - Each input has its own read slot, chosen one cycle behind its writes,
       so its chunks are always read on its own lane at a lag of 1 modulo 8.
       The RTL registers the read address before the bank, which makes the
       head latency seven cycles. The lane change (DR-25) replaced the read
       slots by a read turn for each output and a bypass for an idle
       output, which takes a head to the pins in six cycles.
     - ``latency``
   * - DR-5
     - A wire stage added between write staging and the bank moves the write
       of flit 0 to cycle 4, while the output still reads in cycle 4. It reads
       the old word, and so does every later flit.
     - medium
     - An output starts any chunk, the head included, only once its started
       bit is set.
     - ``protocol/alloc.m``, payload checks in every run
   * - DR-6
     - ``presetn`` rises just after a ``pclk`` edge. A write with no wait state
       completes two edges later while the synchronized reset still holds the
       registers, so it is lost with ``apb_pready`` high and ``apb_pslverr``
       low.
     - medium
     - ``apb_pready`` is low while the synchronized APB reset is asserted
       and rises one cycle after its release. Writes are taken in every
       access cycle from the release on.
     - ``apb_reset``
   * - DR-7
     - Ring size 4 with x = 5 is accepted, and a packet for x = 1 then has no
       productive X direction and blocks its input VC. An injection pool of 0
       passes the sum rule and starves injection. New reservations under live
       credits promise 132 chunks.
     - medium
     - Configuration takes effect only at a core reset release, after a check
       of ring sizes, coordinates, minimums and sum. A failing set keeps the
       ports closed and shows in STATUS.
     - ``config``
   * - DR-8
     - A design that idles one flit slot in forty, or takes in eight and sends
       7.8, passes a throughput goal of at least 7.8.
     - medium
     - Two figures, flits in and flits out per cycle, each with a goal of at
       least 8.0 over a steady window of whole packet periods.
     - ``workload``
   * - DR-9
     - The size check allows 1.5 times ``cells``, so ``cells = 100000``
       passes a netlist of 140,000 cells.
     - medium
     - None. The base is twice the estimate on purpose, because synthesis
       settings alone move the count by half. The first synthesis of the
       complete RTL gave 91,760 cells (184% of 50,000), and the area rework
       brought it to about 50,700.
     - first synthesis and the run records
   * - DR-10
     - ``mu0`` has sent P0 (4 chunks, phase 1), which waits on ``yp`` for
       VC 1 credit, and then the head chunk of P1 on one credit. P1 is granted
       ``xp`` and sends chunk 0, and chunk 1 waits for a credit that only P0
       can free. While ``xp`` is held in mid-packet no VC of it can send, so a
       phase-1 packet that swaps here and needs ``xp`` on VC 2 blocks the VC 1
       arrival queue of ``ym``. The Y ring's VC 1 fills, P0 never enters it,
       and no packet moves. A torus sender that runs out of credit after its
       head was forwarded stalls an output in the same way.
     - high
     - Resolved in the RTL. The output frees each chunk right after its last
       read, so P1's chunk 0 returns the credit that chunk 1 needs. A torus
       head whose sender lacks credit for the whole packet is discarded
       whole, and each chunk without credit counts as a flit without credit,
       so an accepted torus packet is always paid in full. A messaging unit
       that breaks the per-chunk rule is left open as DR-23.
     - ``routing``, ``lockstep``, ``errors``. Not model-checked (the link
       model moves an injected packet only when it is whole).
   * - DR-11
     - A counter read waits for its snapshot when ``rst_n`` asserts. The core
       side in reset never acknowledges, so the APB transfer never completes.
     - medium
     - The APB side ends the wait with data 0 once it sees the synchronized
       core reset.
     - ``apb_reset`` (a counter read in its wait states when ``rst_n``
       asserts must end with 0 or the counter's value).
   * - DR-12
     - At power-up ``rst_n`` is released while ``presetn`` is still asserted.
       A fetch request that the APB side loses in reset leaves the core
       loading forever with its ports closed.
     - medium
     - A four-phase handshake whose request is held until acknowledged. The
       APB side answers once out of reset, and the core loads the defaults.
     - ``apb_reset`` (``rst_n`` released 20 ``pclk`` cycles before
       ``presetn``, then the ports must open with the defaults).
   * - DR-13
     - The core is sized for 44% from the frozen netlist, but sign-off's
       utilization also counts taps and repair buffers. If repair adds 10% of
       the cell area, ``base`` reads (8,250 + 2,247) / 22,152 = 47.4%, close
       to ``narrow``.
     - medium
     - Utilization is defined on the frozen, scan-inserted netlist's cells and
       macros, and the outline is derived from it once. The placed figure is
       reported beside it.
     - floorplan check in CI, flow runs
   * - DR-14
     - A north or south pin placed in the east strip of ``base`` (15.2 um in
       the plan, 17.33 um as built) lies outside the ``narrow`` die, so the
       comparison of the fixed edges fails.
     - medium
     - North and south pins lie west of the ``narrow`` east edge less a
       corner keep-out, in both revisions.
     - ``narrow`` pin comparison, floorplan check
   * - DR-15
     - The minimum external delays are zero. An output register clocked
       62.5 ps before the mean arrival launches about 40 ps before the mean at
       FF and misses the 10 ps hold margin by about 50 ps (estimate).
     - low
     - Hold repair at the ports is expected, with room kept at every edge.
       Port registers are aimed at the mean arrival.
     - sign-off hold at FF on the routed layout
   * - DR-16
     - The messaging unit grants eight ejection chunks but returns each credit
       40 cycles after the chunk's last flit. The packet after next cannot
       start by cycle 64, and ejection falls below full rate.
     - low
     - The interface bounds the return to 24 cycles after a chunk's last
       flit.
     - Not covered. The link models of ``workload`` return credits within
       six cycles.
   * - DR-17
     - The banks' supply pins are M4 stripes across each 8.36 um bank. Sparse
       M5 straps at a pitch of 10 um can miss a bank and leave its supply
       pins unconnected.
     - medium
     - Every bank is crossed by at least two M5 straps of each net.
     - early check in CI, sign-off grid and macro checks
   * - DR-18
     - In ``shift``, ``scan_en`` held at 1 by case analysis holds every clock
       gate's test enable at 1. Such a gate passes no edge in the timer, so
       the flow leaves the gated registers without hold repair while
       sign-off times them. The scan-enable tree is timed in neither mode.
     - medium
     - Sign-off keeps the plan's case analysis (``scan_en`` = 1 and
       ``test_mode`` = 1 in ``shift``). The layout flow times a copy of the
       functional constraints with both pins left free, so shift paths get
       hold repair.
     - sign-off timing in ``shift``, scan shift simulation
   * - DR-19
     - ``narrow`` must meet every target, but the strip gives it an aspect of
       1.375 at 48%, so the 1.5:1 outline at 44% cannot hold.
     - low
     - None. The requirements define ``narrow`` by the strip, so the outline
       target applies to ``base`` and ``narrow`` follows from it.
     - outline check, ``narrow`` pin comparison
   * - DR-20
     - ``mu0`` has P0 (three chunks) waiting in its arrival queue and sends
       the head chunk of P1 on the fourth credit of its pool. The output streaming P1
       keeps chunk 0 until chunk 1 starts, as the allocation model's fix
       asks, but chunk 1 needs the credit that only chunk 0 would return.
       The testbench stopped on this.
     - high
     - Every chunk is freed right after its last read and returns its credit
       then.
     - ``routing``, ``lockstep``
   * - DR-21
     - With chunks freed at their last read, a sender waits for credit after
       the head, so the head's link is not yet written when it is freed. A
       plain free would put the chunk in the free map, another input could
       take it, and the late link would land on that chunk's new life.
     - high
     - An output that reaches the last read without the link waits for its
       turn on the table read port and then frees the chunk marked. A marked
       chunk always goes back to its owner, behind all its other spares, and
       the output takes the link from the broadcast. Marked chunks can stand
       two above the two spares that the allocator keeps, so each input's
       spare list holds four (Penwortham-RTR Torus Router Specification,
       Section 4.5, derives the bound).
     - ``routing``, ``lockstep`` and ``core_reset``, each of which makes
       marked frees, and the allocation model (``make model``), which reaches
       a late link heard after a marked free. The four-spare bound is covered
       by DR-46.
   * - DR-22
     - Two inputs eject towards ``mu0`` and ``mu1``. Both packets are
       offered the same port with credit, queue there one behind the other
       and leave the other port idle, and ``workload`` falls below 8.0 flits
       out per cycle.
     - medium
     - Ejection and adaptive choice prefer an output that is idle or already
       streaming the same input, with nothing queued for it.
     - ``workload``
   * - DR-23
     - The messaging unit sends a packet's head chunk and then a body chunk
       without credit. The body chunk and the rest of the packet are counted
       and discarded, but the head is already on its output, which waits for
       the missing chunk until the next core reset.
     - medium
     - None. The per-chunk rule is part of the interface, so this case is a
       protocol violation by the messaging unit. It is stated in the
       interface as outside the contract and listed as a known limitation.
     - Not covered.
   * - DR-24
     - An escape ring of eight nodes carries 1-, 3- and 4-chunk packets that
       all continue in +X, with every escape buffer full but for a packet
       that has just entered node 3 and left four chunks free. Node 2's
       1-chunk head moves on, which leaves three chunks free at node 3 and
       one at node 2. The heads at nodes 1 and 2 need four each, and no
       packet can move although the ring holds four free chunks.
     - high
     - On the escape VCs every packet is charged four credits whatever its
       length. Entering a ring needs eight and continuing needs four, and
       the receiver returns the unused credits with the packet's last chunk,
       so free space comes in whole packet slots.
     - ``make model``: the ring model passes the new rule from an empty
       ring and finds the deadlock of the first rule from this case, which it
       has not shown to be reachable from empty. ``escape``
   * - DR-25
     - Inputs 0 and 1 receive 1-chunk packets at full rate and alternate
       between outputs A and B, so each output is offered one flit per
       cycle. Reads must start in the writing input's slot, so output A
       idles at every switch between the inputs, and two outputs that want
       chunks of one input share its slot. Throughput falls to about 67%,
       while the permutation run still gives 8.0.
     - high
     - Every chunk laid out alike (flit k in bank k), a staging line of
       seven flits for each input, a read turn for each output and a bypass
       for a packet whose output is idle (the lane change). The review of
       the change gave DR-28 to DR-40.
     - ``shuffle`` (phases 1 and 2, inputs in step), in the sign-off bench.
       The out-of-step case is the ``shuffle_offset`` run, a known miss
       outside it (DR-41).
   * - DR-26
     - Two inputs send continuous 1-chunk packets to +X at twice the link's
       rate. A 4-chunk packet from a third input that can only leave on +X
       needs four VC 0 credits, or eight escape credits to enter the ring.
       Each returning VC 0 credit is taken at once by a 1-chunk packet, so
       the long packet is never eligible and its arrival queue stops.
     - high
     - Each output holds one credit-starved packet, chosen round robin, and
       grants its VC 0 to that packet only until it fits. Escape credits
       are never held. With DR-24 a 1-chunk packet also needs eight escape
       credits to enter a ring.
     - ``escape`` (the held packet leaves within the bound of its credit
       loop, and is never delivered with the hold removed)
   * - DR-27
     - The neighbour leaves reset 16 cycles before the router and returns its
       reservations from its cycle 32, while the router still loads its
       configuration and keeps its ports closed. The plan did not say whether
       a closed port counts incoming credits, and a lost credit would leave
       an escape VC unable to take a 4-chunk packet.
     - medium
     - The output credit counters count from the synchronized release of the
       core reset, whether the ports are open or not. The RTL already did
       so, and the specification now says it.
     - ``core_reset`` (router released 16 cycles late) and ``apb_reset``
       (late ``presetn``), each of which spends every credit afterwards
   * - DR-28
     - Input i sends 1-chunk packets back to back to an otherwise idle
       output j. The first packet is bypassed, but the second is granted
       while j still streams the first, so it is banked. With a staging wait
       of 7 and a read lag of 8 it reaches the pins after 21 cycles, and j
       idles 17 cycles. Every later packet keeps the 21.
     - high
     - A packet takes the bypass whenever the output's queues are empty and
       the packet on the output ends before the new head arrives, which
       always holds for a bypassed packet of the same input.
     - ``latency`` (every packet of a back-to-back stream to an idle
       output), ``shuffle``
   * - DR-29
     - With the staging in the input unit, a packet for a busy output with a
       staging wait of 7 holds the input's bus for eight cycles, and the next
       packet, granted to an idle output on the bypass, cannot take the bus
       until they end. Its head latency is 10.
     - high
     - The staging line sits behind the bus in the central block, beside the
       write crossbar, and the bypass taps it in arrival order.
     - ``latency`` (a packet for an idle output right behind a banked packet
       with the largest staging wait)
   * - DR-30
     - A sender holds 8 credits on VC 2. A 1-chunk packet enters the ring,
       is charged four and is bypassed downstream, which returns one credit.
       The balance stays at 5, so no packet can enter that ring again.
     - high
     - A bypassed escape packet returns four minus its length with its last
       chunk, and the interface counts credits by chunks freed or passed.
     - ``escape`` (bypassed 1-chunk escape packets entering and continuing
       a ring), ``make model`` (ring model with the bypass)
   * - DR-31
     - ``mu0`` injects 4-chunk packets to an output at a read lag of 8. If
       later packets are banked, a chunk's credit is at the pins 18 cycles
       after its write, and the chunk that it pays for must be at the pins 11
       cycles later, not the 18 that the specification gave the messaging
       unit. With 18 cycles the port carries 0.8 flits per cycle.
     - medium
     - The bypass keeps an injection stream to an idle output off the banks,
       and the banked loop of 19 - L cycles is stated in the interface.
     - ``workload`` (injection at the stated reaction, banked and bypassed)
   * - DR-32
     - Two heads for this node arrive in the same cycle with both ejection
       ports idle, and both choose ``mu0``. The loser is banked on ``mu1``,
       and its back-to-back stream stays banked at 11 or 19 cycles of head
       latency although ``mu1`` carries nothing else.
     - medium
     - A head may still take the bypass one cycle after it arrived, tapped
       from the third staging register, and an output granted a bypass in
       the cycle before counts as not free. The loser takes the other port on
       the bypass at 6 cycles.
     - ``latency`` (two ejecting streams starting in one cycle)
   * - DR-33
     - The specification gave no time at which a body chunk takes its spare.
       Read as the bank write after staging, a banked 2-chunk packet's body
       chunk takes its spare after the next head has chosen the same one, so
       the two packets overwrite each other.
     - high
     - None needed in the RTL, which takes every spare when the chunk's
       flit 0 enters the input register, in arrival order, and tags the
       staged flits with it. The specification now says so.
     - ``routing``, ``lockstep`` (every payload checked), and the case of a
       multi-chunk banked packet followed by a banked and a bypassed packet
       at staging waits of 6 and 7
   * - DR-34
     - The interface said that a packet granted to an idle output while
       another input's packet is banked for it may take the bypass, which
       the bypass rules forbid, so a testbench would check the wrong order.
     - medium
     - The row now says that such a packet is banked behind the queued ones.
     - Text only
   * - DR-35
     - Input i writes flit 0 only in its own turn on bank 0, so two inputs
       never write a link in one cycle, yet the design kept a round-robin
       link write port and the documents described its delays.
     - low
     - The arbiter and its waiting links are removed, and the documents say
       that the port is never contended.
     - ``routing``, ``lockstep`` (links of every input, every payload
       checked)
   * - DR-36
     - An injection stream to an otherwise idle output waits once for
       downstream credit, is banked, and stays banked because each head
       arrives while the output streams the previous packet. A messaging unit
       that reacts in 18 cycles then carries 0.8 flits per cycle.
     - medium
     - The interface now gives a reaction of 4 cycles for full rate in every
       case and 17 only while the stream stays on the bypass. A slower
       messaging unit loses rate but not correctness.
     - ``workload`` (banked injection at the stated reaction)
   * - DR-37
     - The interface's count of credit pulses left out the refunds of
       discarded packets.
     - low
     - The count now includes them.
     - ``errors`` (credit return after discards)
   * - DR-38
     - The specification's data flow said that the head joins its departure
       queue when a later chunk starts.
     - low
     - Reworded: the head entry joins at the grant.
     - Text only
   * - DR-39
     - After an injection body chunk sent without credit, a later link of the
       same input reaches the output that still waits, so chunks are read and
       freed twice and can be given to two inputs.
     - medium
     - No fix, because the case lies outside the interface. The documents now
       say that the buffer is undefined until the next core reset.
     - Not covered
   * - DR-40
     - A stream whose first packet met contention stays banked, and no design
       can give its later packets the eight-cycle latency, since each
       follows the one before on the same link.
     - low
     - The latency limit now applies to streams whose first packet met no
       contention and waited for no credit.
     - Text only
   * - DR-41
     - With the inputs out of step, a chunk queues on its output behind other
       inputs' packets and returns its credit late, up to 74 cycles after its
       flit 0 on ``mu1`` and 57 on ``mu0``, beyond the 32 cycles that the
       injection pool of four chunks covers. A torus sender's VC credit
       returns late in the same way. The inputs then miss chunk slots, and
       the out-of-step target of eight flits in and out is missed: 7.75 in
       and 7.72 out in the ``shuffle_offset`` run, and 6.00 in and 5.99 out at
       worst at the ``out_of_step`` run's offsets when every output is
       offered fresh permutations, with every input held; other offsets go
       lower (specification, Section 5.3).
     - high
     - No fix in this design. Full rate there needs a pool of about eleven
       chunks on each injection port and more on the torus VCs. The buffer
       budget stays at 128 chunks, the largest buffer that the requirements
       allow and the largest word count of the kit's two-port register
       files, and the link rules' reservation floor takes 120 of them on the
       torus inputs, which leaves four for each injection pool. The miss
       therefore stays as one of this design on every input, and its runs
       stay in as known misses. The specification (Section 5.3) and the
       interface (Section 3.4) say that the reaction times hold only while a
       chunk does not queue, and the interface states the rate that the
       pool sustains against the wait. A derivative with deeper two-port
       banks would close it.
     - ``shuffle_offset`` and ``out_of_step`` (both fail, known misses)
   * - DR-42
     - The ECO adds 21 flops. Stitched into the nearest chain, each one
       lengthens that chain, while the scan check holds every layout netlist
       to the chain order of the scan-inserted netlist, so both ECO revisions
       fail it. The new ``pclk`` flops sit in ``rtr_counter_sync`` beside 256
       ``clk`` snapshot flops, so the nearest chain can be a ``clk`` chain,
       which then runs into the ``pclk`` tree in shift. The placement of
       ``narrow`` differs, so the same flop can join another chain there, and
       one pattern set no longer fits both revisions.
     - high
     - New flops are stitched by a listed name into a chain of their own
       clock, the ``pclk`` flops into the ``pclk`` chain, with the same list
       in both revisions. The scan reference of each ECO revision is release
       1.0's chain order with these insertions.
     - Fixed in the design; covered by the scan shift simulation on both
       routed ECO netlists against release 1.0's order with the listed
       insertions, and by a fault case with one new flop in a chain of the
       other clock, which must fail. On the ECO builds of commit aab1ec9
       both routed netlists shift through nine chains in 2,234 cycles in
       release 1.0's order with the 21 insertions, with the 70 spare flops
       off the chains, and the fault case fails on chain 7 mixing ``clk``
       and ``pclk`` (record of R29 to R33)
   * - DR-43
     - ``apb_pready`` and ``apb_pslverr`` are decoded without a register.
       With only the registers' fan-in cones copied, a write to ERR_HDR_2
       still ends at once with an error response while its request rises,
       and a read that follows completes on that write's acknowledge with
       the snapshot taken before the clear, so it returns the old count.
     - medium
     - The ECO also copies the fan-in cones of ``apb_pready`` and
       ``apb_pslverr``.
     - Fixed in the design; covered by equivalence against the
       resynthesized patched netlist and by the write followed at once by a
       read of the same counter in the counter-clear cases of the ``config``
       run. Equivalence passed on both ECO revisions once the new flops
       stood on ungated clock leaves, and the bench passed in the sign-off
       runs R32 and R33 (record of R29 to R33)
   * - DR-44
     - ``rst_n`` rises at 1 ns, and a stray flit counts on input 4 at 5 ns,
       after the synchronized release and before the ports open. A write to
       ERR_CREDIT_4 whose access phase begins at 13 ns still sees the core
       in reset through the ``pclk`` synchronizer, so it ends at once and
       clears nothing. A later read returns 1, against the rule that a read
       after the write never returns the old count.
     - medium
     - A write in that window clears nothing, and the interface states
       when the APB side sees the core's release (the second ``pclk`` edge
       after the third ``clk`` edge after ``rst_n`` rises), so an error
       counted before then stays counted. A write whose access phase begins
       later waits and clears. Which side a write in the first ``pclk`` cycle
       after ``rst_n`` falls on depends on the phase of the two clocks, and
       the interface gives both bounds.
     - Fixed in the design; covered by the stray flit just after the
       synchronized release with a write in the first cycle after ``rst_n``
       ends, in the counter-clear cases of the ``config`` run, with access
       phases from 10.68 to 29.43 ns after ``rst_n`` rises, on both sides of
       the bounds (``make eco-sim`` on commit fc2d7ed, and the sign-off runs
       R32 and R33)
   * - DR-45
     - The netlists of release 1.0 have no index or clear flops, and a
       crossing name that matches nothing fails, so naming the new signals
       in ``torus_router-base`` or ``torus_router-narrow`` breaks release
       1.0's sign-off from its own checkout.
     - medium
     - Only the ECO configurations, ``torus_router-base-eco1`` and
       ``torus_router-narrow-eco1``, name the new signals. Those of release
       1.0 stay as they are.
     - Fixed in the design; covered by ``make signoff`` running release
       1.0's configurations unchanged beside the ECO's. Not yet run: the
       end-to-end ``make signoff`` of release 1.1 is open. Release 1.0's
       configurations are those of its sign-off, R25 to R28, unchanged
   * - DR-46
     - A packet banked with idle gaps between its chunks lets an output read
       chunk k to its end after chunk k + 1 has taken its spare but before
       its link is written. The marked free of chunk k then comes on top of
       the two spares that the allocator has refilled, and a second marked
       free before chunk k + 2 arrives is a fourth. The list of three
       entries wrapped, dropped a chunk's number and gave out chunks that
       were in use, so packets were corrupted and chunks leaked.
     - high
     - Each input's spare list holds four entries with a three-bit count,
       which the specification (Section 4.5) derives as the most that an
       input can hold. The refill rule and the reservations are unchanged,
       because a marked chunk stays counted in its input's reservations.
     - ``lockstep`` (the case swept over eight cycles of the output's read
       turn), the three ``routing`` seeds (pauses of 1 to 12 cycles between
       chunks on every input, then every reservation in the buffer at once),
       and a checker bound into the buffer controller in every run of the
       four-state simulator that fails a take from an empty list or an add to
       a full one
   * - DR-47
     - ``apb_pready`` came from a flop with a synchronous reset, so it stayed
       high until the first ``pclk`` edge after the synchronized APB reset
       asserted, and a transfer completed into registers that were in reset.
     - high
     - ``apb_pready`` is gated by the synchronized APB reset, which asserts
       with ``presetn``, so it is low from the fall of ``presetn``. In test
       mode the gate is held open, so that no path runs from the reset pin to
       ``apb_pready`` in shift mode.
     - ``apb_reset``: a write held through ``presetn``, which falls 0.3 to
       8.4 ns before the edge that ends the first access cycle, a STATUS
       read, and a ``presetn`` pulse between two ``pclk`` edges
   * - DR-48
     - The counter handshake's acknowledge had the core reset while the
       synchronized request has none. A core reset during a waiting counter
       read cleared the acknowledge, so the snapshot gate opened again on
       every ``clk`` edge of the reset while the APB side captured the
       snapshot, and a read could return a value that no counter held. In
       release 1.1 the same term set the clear again after the release and
       erased an error counted there.
     - high
     - The counter acknowledge has no reset, and the configuration
       acknowledge is not cleared by the APB reset while its request is up,
       so each request loads its data once (Section 7.4). In release 1.1 the
       core also drops a clear that reaches it in the first 16 cycles after
       its release.
     - ``core_reset``: a counter read with ``rst_n`` falling 24 to 39 ns into
       it. Release 1.1: the patched ``config`` run with core resets of 3 to
       20 ns while a clear waits

The review of the ECO also worked these cases through and found them sound:
a write and a read of one counter back to back, the held index into the core,
the clear against a count and against saturation, ``rst_n`` and ``presetn``
alone during a write, a write extended by wait states, the timing of the
clear path across the die, and the grid of spare cells.

2 Surviving mutants
===================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic. On the frozen RTL the bench caught 27 and 17 of them
in runs R17 and R18, and with the cases added for mutants 23 and 94 it
catches 28 and 18 (runs R19 and R20, and again in R21 and R22 with the
counter saturation). With the ``header_top`` run as an extra bench of both
sign-off configurations it catches 28 and 19 (R25 and R26). The release bars
count only the design's own bench, which catches 28 and 18 (R27 and R28).
The survivors of the first of those runs, and what is known of each, are
listed below.

The three arguments of equivalence now rest on invariants that the bench
asserts in every run of the four-state simulator (``tb/rtr_invariants.sv``, in
``make sim``, ``make known-misses`` and ``make long-runs``, all in CI). The
checkers are bound to the RTL modules, and each fails on one small fault edit
of a copy of the RTL (the record of R21 and R22 gives the edits and the
messages). The sign-off command's design check fails a bench that binds into
the design, so the checkers stay out of its bench and its runs. They do not
decide the mutants either: the mutant check simulates a flattened design, to
which nothing binds. Each mutant therefore stays equivalent by reasoning, and
the assertion shows the invariant holding in every run of the project's
simulator.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40 12

   * - Mutant
     - Change
     - Finding
     - State
   * - 4
     - the empty-queue term of the hold's release stuck at 1
     - A hold is taken only on a queue that was waiting for an offer in the
       cycle before, so was not granted then, and that is not granted in the
       cycle of the choice. The held queue therefore still holds its packet
       when the hold starts. An arrival queue loses a packet only by a grant,
       and a grant ends the hold, and a core reset clears both. The queue is
       thus never found empty while held, and the term never decides. An
       earlier draw caught the mutant on the RTL before the hold stopped
       taking a packet granted in the cycle of the choice. The mutant changes
       no output, by this reasoning. It was not proved by a tool, and the
       specification's rule that a hold ends when its queue is found empty
       describes a case that cannot occur. The invariant on which the
       argument rests, that a held queue is never empty, is asserted in
       every output's allocator hold in every four-state run of the
       bench (``held_queue_filled``), and fires when the hold may start on
       a queue that is granted in the cycle of the choice.
     - equivalent by reasoning, invariant asserted
   * - 23
     - ``!offer_ok`` stuck at 1 in the starvation test of
       ``rtr_switch_alloc``
     - A queue that has an offer is then also taken as starved, and the
       output can hold it in place of a starved packet. The bench now starves
       a 4-chunk packet of an injection port on ``xp`` while each torus input
       in turn has a short packet with an offer on each arrival VC, and
       checks that the next VC 0 credits go to the starved packet. A second
       case has one input with both an offered VC 0 packet and a starved
       escape packet.
     - caught (``escape``)
   * - 28
     - one bit of the OR that gathers the streaming chunk for the link
       table's read port, in ``rtr_buffer_ctrl``
     - The phase selects exactly one output, so the other operand of this
       OR is zero whenever its result is used. The mutant changes no output,
       by this reasoning. It was not proved by a tool. The bench asserts in
       every cycle of every four-state run that the gathered chunk is the
       streaming chunk of the output that the phase picks
       (``one_output_read``), which is the consequence of the one-output
       selection, since the selection inside the loop cannot be seen from a
       bound checker. It fires when the phase compare is cut to two bits.
     - equivalent by reasoning, invariant asserted
   * - 94
     - ``linked[91]`` inverted in output 0's table read
     - The output then sees no link for chunk 91, frees it as a chunk whose
       successor is late and resumes 8 to 16 cycles later, with the data
       intact. The bench now fails when a packet pauses between its chunks
       in the full-buffer drains, where every chunk was written before its
       output opened, and cycles the whole buffer through multi-chunk packets
       for every output for 32 rounds. With a probe outside the repository,
       992 of the 1,024 pairs of output and chunk were read through the table
       as a chunk that is not the packet's last. The 32 pairs left are chunks
       that are taken only when the buffer is exactly full, as some input's
       last chunk.
     - caught (``lockstep``)
   * - 106
     - ERR_HDR saturation test of input 4 stuck at 1
     - The counter needs 65,535 bad headers, and a bad header counts at most
       once in eight cycles, so its top value takes 524,280 cycles, about
       19 s in the sign-off command's simulator, against the 40 s that the
       design's twelve runs share (21.6 s on an idle machine, up to 36.0 s
       in the sign-off runs; record of R25 to R28). The counters are
       read-only and cleared only by a core reset, and the bench may not
       reach inside the design, so no
       case of the design's own bench can bring a counter near its top
       without a change of the RTL. The project's ``header_top`` run drives
       every input's ERR_HDR to 65,535 and fails with ``ERR_HDR_4 is 0,
       expected 65535`` on a copy of the RTL with this term stuck at 1 for
       input 4. Both sign-off configurations now run it as an extra bench,
       which the coverage and mutant checks count, and the mutant check of
       R25 and R26 catches the mutant with it (control 19 of 20). The
       release bars count only the design's own bench, so under them it
       stays a survivor (R27 and R28). ``make long-runs`` also runs it in
       the four-state simulator with the invariant checkers. The errors run
       drives every input's ERR_CREDIT to 65,535, which is the same
       saturation test of the other counter.
     - caught by the extra bench ``header_top``; a survivor under the
       release bars
   * - 111
     - ``reads_left == 0`` stuck at 1 in an output's request for its next
       chunk
     - An output starts each chunk in its own read turn and reads eight
       flits in eight cycles, so its next turn comes exactly when
       ``reads_left`` returns to 0, and the term is implied by the turn. The
       mutant changes no output, by this reasoning. The term is redundant in
       the RTL and was left, because the RTL is frozen. The bench asserts in
       every output unit and four-state run that ``reads_left`` is 0 at each
       read turn (``turn_reads_done``), which covers the request for the next
       chunk. It fires when an output may take a turn with one read left.
     - equivalent by reasoning, invariant asserted
