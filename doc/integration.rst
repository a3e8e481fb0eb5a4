.. ============================================================================
.. integration.rst : datasheet of the block for chip integration
.. ============================================================================

==========================================
Penwortham-RTR Integration Notes
==========================================

1 Block
=======

``torus_router`` is the router of one node chip: six 64-bit torus links and
two injection and ejection ports to the messaging unit, all valid/credit links
at 800 MHz, and an APB slave at 100 MHz. It is one hardened level in ASAP7,
delivered in two revisions from one frozen, scan-inserted netlist: ``base``
and ``narrow``, which has a strip taken off the east edge. The ports and the
link protocol are specified in the Penwortham-RTR Interface Specification, and
the design in the Penwortham-RTR Torus Router Specification. The views come
from ``make views`` and the figures below from the run records named in the
README.

2 Outline
=========

The outline is the die. Its origin is the south-west corner, and the core
stands 4.32 um inside it on every side. ``base`` has a die of 225.99 x
150.66 um, 1.5 wide to 1 high, around a core of 217.35 x 142.02 um at 44.17%
utilization. ``narrow`` keeps the south-west corner, the height and the
north, south and west edges; its outline is given in Section 10.

3 Pins
======

3.1 Signal pins
---------------

Every signal pin lies on the die edge that faces its partner, grouped by port
with inputs beside outputs. The pins per edge and layer are listed below.

======  ===================================================  =====  ======  ======
Edge    Ports                                                Pins   Layer   Layer
======  ===================================================  =====  ======  ======
West    ``xp``, ``xm``                                       272    M4 136  M6 136
North   ``yp``, ``ym``                                       272    M5 136  M7 136
South   ``zp``, ``zm``, APB, clocks, resets, scan            377    M5 189  M7 188
East    ``mu0``, ``mu1``                                     264    M4 132  M6 132
======  ===================================================  =====  ======  ======

No pin lies within 6 um of a die corner. North and south pins lie west of the
``narrow`` east edge, so they are the same in both revisions. The LEF gives
every pin's shape and place.

3.2 Supply pins and grid
------------------------

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, 1.6 um wide,
each net every 16 um and the two nets 8 um apart, running north to south over
the core. The chip's grid must join every one of them. Below them the block carries its own M8 mesh (1.6 um
every 8 um) and M5 to M7 straps, and each bank its own M5 to M7 grid. M8 and
M9 carry no signal, and the block routes signals on M2 to M7 only.

3.3 Keep-outs
-------------

The LEF gives the block's own shapes on M1 to M9, and on the implant layers,
as obstructions. The chip routes no signal over the block, and its M9 supply
straps over the block must lie on the block's own.

4 Clocks
========

The clocks are listed below. Their sources are the chip's, and the block has
no clock of its own.

=========  ==========  ======================================  =================================
Port       Period      Source                                  Mean arrival at the registers
=========  ==========  ======================================  =================================
``clk``    1.25 ns     the chip's core clock                   241.9 ps (slow), 147.6 ps (fast)
``pclk``   10 ns       the chip's APB clock, asynchronous      89.8 ps (slow), 54.9 ps (fast)
=========  ==========  ======================================  =================================

The port budgets count from the mean arrival at the registers, so the chip
must bring the partners' clock to their registers at that arrival, that is,
this much later than at the block's ``clk`` pin. Shift mode runs both clocks at
100 MHz. The arrivals are those of the ``base`` timing models.

5 Resets
========

``rst_n`` and ``presetn`` are active low and asynchronous, and each has its own
synchronizer. ``rst_n`` is a link reset: the chip applies it at once to this
router, its six neighbours' link logic and the messaging unit, and the
releases may be up to 16 cycles apart. The router returns no credit for 32
cycles after its release and then sends each input's reservation. ``presetn``
may be applied alone. While a reset is asserted no port of its domain accepts
a transfer. The outcome of each reset alone is given in the Interface
Specification, Section 6.

6 Messaging unit
================

The messaging unit must keep to the rules below, from the Interface
Specification, Sections 3.3 and 3.4.

====================  ======================================================================
Rule                  Value
====================  ======================================================================
Ejection grant        at least eight chunks of credit on each ejection port, of which the
                      router counts at most 31
Ejection start        no ejection credit in the first 20 cycles after its own release of
                      ``rst_n``
Ejection credit       each chunk's credit back within 24 cycles of its last flit, for full rate
Ejection drain        always, whatever the state of injection
Injection credit      each chunk sent only with one credit, inside a packet too
Injection reaction    flit 0 of a chunk within 4 cycles of the credit that pays for it, for
                      full rate in every case, or within 17 while its stream takes the bypass
====================  ======================================================================

A messaging unit that reacts more slowly loses rate but never correctness. A
body chunk sent without credit leaves the buffer undefined until the next core
reset.

7 Scan and test
===============

The block has full scan: nine chains, stitched once on the scan-inserted
netlist, the same in both revisions. The test pins are listed below.

==================  ==========================================================
Pin                 Use
==================  ==========================================================
``scan_en``         shift when high
``test_mode``       held high on the tester: scan ports enabled, reset
                    synchronizers bypassed
``scan_in[8:0]``    chain inputs, chain 8 in ``pclk``, the others in ``clk``
``scan_out[8:0]``   chain outputs, 0 in functional mode
==================  ==========================================================

Chains 0 to 7 hold 2,025 or 2,026 flops and chain 8 holds 282. Chains 0, 1,
3, 4 and 6 invert, because the scan flops drive their successor from QN.
Shift runs at 100 MHz with 4 ns of tester delay on every port.

8 Timing model
==============

``make views`` writes a Liberty model of each revision at the slow corner
(SS, 0.63 V, 100 C) and the fast one (FF), in functional mode, each in a
session of its own, from the functional constraints without their driving
cells, so that no arc carries a driver beside the one that the top level
gives each input. Paths through
the banks rest on the banks' typical-only view with a 10% derate, so the
models are estimates, and each says so in its first line. The kit's
extraction rules hold one corner, so the one SPEF serves both models, as in
sign-off. The SDC views are the constraints of both modes.

The model's port times, counted from the mean clock arrival at the
registers, are compared below with the time inside the block that the
specification leaves each interface after 38 ps of uncertainty (``base`` of
release 1.0.1, run R42, ``make model-ports``, clock slew 20 ps, input slew 20 ps, load
10 fF).

================  ===========  ===========  ===========  ===========  ========
Interface         Setup slow   Setup fast   Output slow  Output fast  Budget
================  ===========  ===========  ===========  ===========  ========
X and Y links     291.0 ps     140.1 ps     394.0 ps     198.1 ps     587 ps
Z links           193.2 ps     99.5 ps      361.2 ps     186.5 ps     532 ps
Messaging unit    210.2 ps     116.3 ps     240.9 ps     124.0 ps     400 ps
APB               705.7 ps     341.5 ps     508.6 ps     245.5 ps     5962 ps
================  ===========  ===========  ===========  ===========  ========

Every interface is within its budget. The minimum external delays are zero,
and the block meets hold at its ports by itself.

9 Power
=======

The power at the workload is given in the README with the run that measured
it: the ``lockstep`` run, in which all inputs start chunks in the same cycle
with destinations that change from packet to packet, so that most packets go
through the banks, and which then fills and drains the buffer, at the typical
corner, with 5 mW taken for each bank. The static IR drop of
the block is measured with ideal supplies at its M9 straps and stands in the
README against the 3% limit of each rail. That limit is shared between the
block and the chip, because their drops add, so the chip's grid may take no
more than 3% less the block's figure at the block's straps.

10 The narrow revision
======================

``narrow`` is built from the same scan-inserted netlist, sized and buffered
in its own layout. What differs is listed below.

==============================  ==================================================
Item                            ``narrow``
==============================  ==================================================
Die                             208.66 x 150.66 um, the east edge 17.33 um west
Core                            200.02 x 142.02 um, at 48.00% utilization
North, south and west pins      the same places and layers as ``base``
East pins                       the same order and layers, moved with the edge
Chains                          the same flops in the same order
Timing, IR drop, power          its own figures, in the README
==============================  ==================================================

The project's pin comparison checks the three fixed edges and the east order
on every ``narrow`` layout, and sign-off's frozen check holds its netlist's
logic and pin order to the routed ``base``.

11 Release 1.1
==============

Release 1.1 (ECO 1) keeps the outline, pins, supply grid and keep-outs of
release 1.0 in both revisions. It was built on release 1.0's layouts, and
is not yet built on those of release 1.0.1 (README). ``make eco-views``
writes its views in ``build/base-eco1/views`` and
``build/narrow-eco1/views``, under the same names as those of release 1.0.
The changes that the top level sees are listed below.

==============================  ==================================================
Item                            Release 1.1
==============================  ==================================================
ERR_HDR_p, ERR_CREDIT_p         RO/WC: a write clears the counter, with wait
                                states (Interface Specification, Section 7.2)
Chain 7 (``clk``)               16 flops more than release 1.0's 2,018
Chain 8 (``pclk``)              287 flops, 5 more
Spare cells                     875 in 35 clusters, inputs tied low (Torus
                                Router Specification, Section 10.5)
Timing, IR drop, power          its own figures, in the README
==============================  ==================================================

Each new flop drives its successor from QN, so chain 7, which gains an even
number of flops, keeps its polarity, and chain 8, which gains five, now
inverts. A pattern set of release 1.0 does not fit release 1.1, and one set
fits both ECO revisions.
