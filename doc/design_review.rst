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
the plan. DR-10 to DR-19 were found while the specification was written. The
covering tests are the testbench runs, the protocol models run by
``make model`` and the flow runs. None of them has been run yet.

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
     - ``instep``, ``protocol/alloc.m``
   * - DR-3
     - The +X sender holds 2 of 4 credits when ``rst_n`` is pulsed at this
       router alone. The router returns 4 fresh credits, the sender then holds
       6, and a partner in mid-packet has body flits taken as a header.
     - high
     - ``rst_n`` is a link reset applied to both ends, with releases up to 16
       cycles apart. Credits are held for 32 cycles after release.
     - ``reset_core``, ``protocol/link.m``
   * - DR-4
     - Seven busy outputs hold seven of the eight read phases when an idle
       input's head arrives for an idle output. Under free phase choice the
       head waits up to seven cycles and reaches the pins in cycle 13.
     - medium
     - Reads rotate one cycle behind writes, so an input's chunks are always
       read on its own lane at a lag of 1 modulo 8.
     - ``latency``
   * - DR-5
     - A wire stage added between write staging and the bank moves the write
       of flit 0 to cycle 4, while the output still reads in cycle 4. It reads
       the old word, and so does every later flit.
     - medium
     - An output starts any chunk, the head included, only once its started
       bit is set.
     - ``protocol/alloc.m``, payload checks in ``random`` and ``workload``
   * - DR-6
     - ``presetn`` rises just after a ``pclk`` edge. A write with no wait state
       completes two edges later while the synchronized reset still holds the
       registers, so it is lost with ``apb_pready`` high and ``apb_pslverr``
       low.
     - medium
     - ``apb_pready`` is low while the synchronized APB reset is asserted.
     - ``reset_apb``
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
       settings alone move the count by half. The first count is reported
       against the estimate of 50,000.
     - first synthesis run record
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
     - Proposed, not yet in the plan or the interface. A packet is
       offered to the allocator only when every chunk that it still lacks is
       covered by credit that its sender holds, or by chunks of packets of
       the same input that already have an output. This keeps the full rate
       of DR-1. A torus head whose sender's balance is below the packet's
       length counts as a flit without credit.
     - open: ``protocol/link.m`` with a partly injected packet, ``random``,
       ``errors``
   * - DR-11
     - A counter read waits for its snapshot when ``rst_n`` asserts. The core
       side in reset never acknowledges, so the APB transfer never completes.
     - medium
     - The APB side ends the wait with data 0 once it sees the synchronized
       core reset.
     - ``reset_core``
   * - DR-12
     - At power-up ``rst_n`` is released while ``presetn`` is still asserted.
       A fetch request that the APB side loses in reset leaves the core
       loading forever with its ports closed.
     - medium
     - A four-phase handshake whose request is held until acknowledged. The
       APB side answers once out of reset, and the core loads the defaults.
     - ``reset_apb``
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
     - A north or south pin placed in the east 15.2 um of ``base`` lies
       outside the ``narrow`` die, so the comparison of the fixed edges fails.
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
     - ``workload`` (its link models return credits within the bound)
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
