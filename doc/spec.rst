.. ============================================================================
.. spec.rst : Penwortham-RTR router specification and physical plan
.. ============================================================================

=========================================
Penwortham-RTR Torus Router Specification
=========================================

1 Design
========

Penwortham-RTR is the router of one node chip in a three-dimensional torus.
It joins the node to its six neighbours (plus and minus X, Y and Z) and to the
node's messaging unit. All eight ports are valid/credit links that move one
64-bit flit per cycle in each direction at 800 MHz.

A packet is one to four chunks of 64 bytes, and a chunk is eight flits. Packets
are switched by virtual cut-through through a shared central buffer of 128
chunks, held in eight two-port banks of 128 x 64 bits. Routing is minimal and
adaptive, with a dimension-order escape layer under bubble flow control. A
packet may name one intermediate node, which is the static fault-avoidance
scheme of Nordbotten, *Fault-Tolerant Routing in Interconnection Networks*,
Chapter 4, Section 4.1.

The data flow of one packet is as follows. The input unit registers each flit
at the pin, computes the productive directions from the header, swaps in the
final destination at the intermediate node and checks the header. It then
writes the flits into the central buffer, one flit per cycle on a rotating bank
lane. The buffer controller links each chunk behind the previous one of its
input. The switch allocator gives the packet an output and a VC with enough
downstream credit, and the packet joins that output's departure queue. The
output unit reads the chunks back on the input's lane, rewrites the header VC
and drives the flits from a register at the pin. A freed chunk returns one
credit to the sender that filled it.

Coordinates, ring sizes, reservations and error counters are held behind an
APB slave in its own clock domain. The design is one level, ``torus_router``,
in ASAP7. Two revisions are built from one frozen, scan-inserted netlist:
``base`` at 44% utilization and ``narrow`` with a strip taken off the east
edge at 48%.

The units are listed below in the order in which they are built.

=========================================== ===== =============================================
Module                                      Count Function
=========================================== ===== =============================================
``rtr_buffer_ctrl``                         1     free list, chunk links, queues, allocation
``rtr_switch_alloc``                        1     output and VC choice, credit, bubble rule
``rtr_read_sched``                          1     which output reads each input's lane
``rtr_input_unit``                          8     input register, checks, swap, write staging
``rtr_route``                               8     productive directions across the wraparound
``rtr_output_unit``                         8     output register, VC rewrite, credit counters
``rtr_write_xbar``, ``rtr_read_xbar``       1     8 x 8 crossbars of 64 bits
``rtr_bank``                                8     wrapper of ``fakeregfile_128x64``
``rtr_apb_regs``                            1     APB slave and registers
``rtr_config_sync``, ``rtr_counter_sync``   1     configuration and counter crossings
``rtr_sync``, ``rtr_reset_sync``            many  synchronizer and reset synchronizer wrappers
``rtr_clock_gate``                          many  ICG wrapper
=========================================== ===== =============================================

2 Ports
=======

The ports are grouped by the die edge that they face. Each link port is
registered at the pin with no logic between pin and flop (Section 8). The
signals, header field and register is specified in the Penwortham-RTR Interface
Specification, and the pin counts per edge are derived in Section 9.3.

The table below summarizes the interfaces.

============================ ================== ====== ============== ===============
Interface                    Prefix             Edge   Pins per port  External delay
============================ ================== ====== ============== ===============
+X, -X links                 ``xp_``, ``xm_``   west   136            625 ps
+Y, -Y links                 ``yp_``, ``ym_``   north  136            625 ps
+Z, -Z links                 ``zp_``, ``zm_``   south  136            680 ps
Messaging unit 0, 1          ``mu0_``, ``mu1_`` east   132            812 ps
APB slave                    ``apb_``           south  81             4 ns of 10 ns
Clocks, resets and test      (see below)        south  24             (see Section 7)
============================ ================== ====== ============== ===============

The clock, reset and test pins are ``clk``, ``rst_n``, ``pclk``, ``presetn``,
``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``.

3 Packets and routing
=====================

3.1 Productive directions
-------------------------

The ring sizes (Sx, Sy, Sz, each 1 to 64) and the node coordinates are taken
from the configuration loaded at the last core reset release. For a target
coordinate t in a ring of size S, with own coordinate c, the distance is
delta = (t - c) mod S. A delta of 0 needs no move in that dimension. A delta
below S/2 makes plus productive, and one above S/2 makes minus productive. When
S is even and delta is exactly S/2, both directions are productive.

The target is the intermediate node while the header's intermediate-valid bit
is set, and the destination otherwise. A packet whose target is this node
leaves on ``mu0_out`` or ``mu1_out``, whichever has credit for the whole packet.

3.2 Virtual channels
--------------------

Each torus link carries three VCs. VC 0 is adaptive. VC 1 is the escape VC of
phase 1, used before the intermediate node. VC 2 is the escape VC of phase 2,
used after the intermediate node or when there is none. A packet is in phase 1
while its intermediate-valid bit is set and in phase 2 otherwise.

The allocator first offers a packet each productive torus output whose VC 0
has credit for the whole packet. Any packet may take VC 0 at any hop, whatever
VC it arrived on. Failing that, the packet uses the escape VC of its phase on
the dimension-order output, which is X first, then Y, then Z, the shorter way
round, and plus on a tie. The output unit writes the VC that was granted into
header bits [38:37]. On ejection it writes 0.

3.3 Bubble rule
---------------

A packet that enters a new escape ring needs credit for its own length plus
four chunks on that VC, which keeps room for one largest packet in the ring
(Nordbotten, Chapter 2, Section 2.4.5). One case does not enter a new ring: a
packet that arrived on the same escape VC from the same ring and keeps its
direction. It needs credit for its own length only. For example, a packet that
arrived on ``xm_in`` with VC 2 and leaves on ``xp_out`` with VC 2 keeps its
direction. Injected packets and packets that change dimension or phase always
enter a new ring.

3.4 Intermediate node
---------------------

When a packet arrives with its intermediate-valid bit set and the intermediate
coordinates equal this node, the input unit clears bit 36. The intermediate
fields are carried unchanged. From here on the packet is in phase 2 and is
routed to its destination, so a packet on VC 1 moves to VC 2 or VC 0 at this
node. The swap is also made on injection.

3.5 Deadlock freedom
--------------------

The escape layer is deadlock free on its own. Within a phase, dimension order
makes the rings of X, Y and Z acyclic with respect to each other, and the
bubble rule keeps each ring moving. Phase 1 can only lead into phase 2, never
back. The adaptive VC can always fall back on the escape layer (Nordbotten,
Chapter 4, Section 4.1). Ejection is the sink of every route, and the
messaging unit must always drain it.

This argument assumes virtual cut-through, in which a packet that has started
on an output will finish in bounded time. Torus senders hold credit for the
whole packet before its head leaves. The injection ports relax this rule
(Section 5.3), and a partly injected packet can hold a torus link while it
waits for the messaging unit's next credit. The consequence and the proposed
rule are recorded as DR-10 in the Penwortham-RTR Design Review.

4 Central buffer
================

4.1 Banks and lanes
-------------------

Chunk c occupies address c in all eight banks, one flit per bank. Writes
rotate, so in cycle t input i may write only bank (t + i) mod 8, and no two
inputs ever write the same bank. A chunk records its start bank s, the bank
that took flit 0, and flit k lies in bank (s + k) mod 8.

Reads rotate one cycle behind the writes. In cycle t, bank (t + i - 1) mod 8 is
read for a chunk written by input i. Flit k of a chunk written from cycle t0 is
therefore read in a cycle t0 + k + 1 + 8m for some m of 0 or more, which is a
lag of 1 modulo 8. Reads of chunks from different inputs never meet on a bank
port. Two outputs that want chunks of one input take turns by chunk, which is
contention. An uncontended head is read one cycle after it is written, whatever
the other outputs are doing.

4.2 Allocation loop
-------------------

Flit 0 of a chunk is written into a chunk that the input already holds as a
spare, so a chunk never waits for allocation. In one cycle
``rtr_buffer_ctrl`` grants one input (round robin), pops a free chunk and links
it behind that input's last chunk. The grant, the pop and the link write form
one loop that cannot be pipelined. The free list is a 128-bit map whose next
free index is registered one cycle ahead, so the loop holds an arbiter, one
decode and one link write.

Each input keeps up to two spares. The refill deadline follows from the worst
case, in which all eight inputs start a chunk in the same cycle t. Their
requests are registered in cycle t + 1 and granted one per cycle in cycles
t + 1 to t + 8, so the last refill is usable in cycle t + 9. The next chunk of
each input can start in cycle t + 8. With one spare the last input would be one
cycle late. With two, the chunk of cycle t + 8 takes the second spare, and the
refill is needed only by cycle t + 16. In steady state the eight inputs together
need at most one chunk per cycle, so the backlog of requests never exceeds
eight and each refill meets the sixteen-cycle deadline.

An input holds no more spares than it has reserved chunks that its sender may
still use, so a spare never takes a chunk that a credit has promised elsewhere.
The spares are allocated before the reset credits leave. A freed chunk (up to
eight per cycle) becomes its owner's spare if the owner lacks one, and otherwise
sets its bit in the map. In both cases one credit is queued for the owning input
and VC.

4.3 Queues and started bits
---------------------------

A packet waits in its input's arrival queue (one per input and VC) until
``rtr_switch_alloc`` grants it an output and a VC. It then joins that
departure queue (one per output and VC). For each chunk the flop arrays hold
the next chunk, the start bank, the owner (input and VC) and a started bit,
which is set when flit 0 is written. For each head chunk they hold the next
packet.

An output starts a chunk, the head included, only once its started bit is set.
It follows a next-chunk link on the same condition, because a spare is linked
before its data arrives. A wire stage added later on the write path therefore
delays the read rather than returning the old word. A writer never stalls
inside a chunk, so a reader that starts behind it never overtakes it.

5 Flow control
==============

5.1 Reservations
----------------

Credits count chunks. Each input has a reservation of buffer chunks for each
of its VCs, and the router's credits to each sender equal that reservation. The
defaults and the minimums are the same: 4 chunks on VC 0, 8 on VC 1 and 8 on
VC 2 of each torus input, and 4 on each injection port. The minimums follow
from the routing rules. VC 0 must hold one largest packet for whole-packet
credit, and each escape VC must hold a largest packet plus the bubble of four
chunks.

The defaults use the whole buffer::

    6 x (4 + 8 + 8) + 2 x 4 = 120 + 8 = 128 chunks

The requirements allow 64 to 128 chunks after trial synthesis. The minimums
alone add up to 128, so the buffer stays at 128 chunks whatever the first
synthesis gives. A smaller buffer would have to drop the bubble or a VC.

5.2 Full rate on a torus link
-----------------------------

A 4-chunk packet occupies a link for 32 cycles. Without contention the
downstream router frees chunk j of a packet at cycle 8j + 12 after the head
reached its pins and returns its credit at 8j + 13, so the last credit of a
packet is back 37 cycles after its head. The planned lag from a credit at the
pins to the head that it allows is six cycles, and eight at most. One VC of
four chunks would therefore give one packet in at least 43 cycles.

A sender that alternates VC 0 and an escape VC gives each VC one packet in 64
cycles. Both credit loops close within 45 cycles, so each VC is idle again when
its turn comes and the link stays full. An escape VC of eight chunks then also
meets the bubble rule of a packet that enters a new ring.

5.3 Injection
-------------

On injection the messaging unit sends each chunk once it holds one credit
(the per-chunk rule). Injection lies on no ring, and the output that streams
the packet frees its chunks. A whole-packet rule with a pool of four chunks
would allow the next head only at cycle 38, which is 32 flits in 38 cycles
(0.84 flits per cycle and at most 7.68 for the router). A fifth chunk does not
fit, because the torus minimums already take 120 of the 128.

Under the per-chunk rule a chunk sent at cycle T returns its credit at T + 13.
A pool of four chunks covers 32 cycles of chunks, which leaves 19 cycles for
the messaging unit's own reaction. The header VC field is ignored on injection.

5.4 Ejection
------------

The router sends a packet on ejection only with credit for the whole packet in
that port's pool. The messaging unit must grant each ejection port at least
eight chunks, which is one largest packet plus its own credit loop. With eight
chunks, the packet after next needs the credits of the current one by cycle 64
less the router's lag of eight cycles. The messaging unit must therefore return
each chunk's credit within 24 cycles of that chunk's last flit, and it must
always drain ejection, whatever its injection side is doing.

6 Pipeline and latency
======================

Head latency runs from the cycle in which the head flit is at the input pins to
the cycle in which it is at the output pins. The limit is eight cycles with no
contention, also when the other seven outputs are busy with other inputs'
traffic. The plan uses six, which leaves two cycles for wire stages that
placement may ask for.

The head flit's planned pipeline is shown below.

===== ===============================================================
Cycle Stage
===== ===============================================================
0     flit at the input pins
1     input register, route computation, intermediate swap
2     write staging into the crossbar, switch allocation request
3     bank write, grant joins the departure queue
4     read lane chosen, bank read address
5     bank data through the read crossbar, header VC rewrite
6     output register drives the pins
===== ===============================================================

Because reads rotate one cycle behind writes, the read of cycle 4 never waits
for a lane that another output holds for a different input. The sustained
throughput is eight flits in and eight out every cycle under a permutation that
loads all eight outputs, with 4-chunk packets on all inputs and prompt credit
return downstream.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below.

======== ======== ========= ==================================================
Clock    Port     Period    Domain
======== ======== ========= ==================================================
``clk``  ``clk``  1.25 ns   datapath, buffer, allocation, shadow configuration,
                            counters
``pclk`` ``pclk`` 10 ns     APB registers, asynchronous to ``clk``
======== ======== ========= ==================================================

Uncertainty is 38 ps for setup and 10 ps for hold in both modes, with 5% OCV.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs are loaded with 10 fF. The
banks have only a typical Liberty view. They get a 10% derate, and figures
that rest on them are estimates.

7.2 Modes
---------

The modes are listed below.

========= ============================ ===============================================
Mode      Clocks                       Case analysis
========= ============================ ===============================================
``func``  ``clk`` 1.25 ns, ``pclk``    ``scan_en`` = 0, ``test_mode`` = 0
          10 ns
``shift`` ``clk`` and ``pclk`` 10 ns   ``scan_en`` = 1, ``test_mode`` = 1
========= ============================ ===============================================

In ``shift`` all ports have 4 ns outside the 10 ns period, a choice made for
tester timing. Sign-off holds ``scan_en`` and ``test_mode`` by case analysis
in both modes. The layout flow times one constraint set with both pins left
free, because a clock gate whose test enable is held at 1 passes no edge in
the flow's timer, and the gated registers would otherwise get no hold repair
on their shift paths. Sign-off times those registers itself.

7.3 Resets
----------

Each domain has its own active-low reset. Each is synchronized by a
``rtr_reset_sync`` (asynchronous assertion, release after two stages) and then
drives synchronous resets, because no ASAP7 scan flop has an asynchronous
reset. ``test_mode`` bypasses both synchronizers.

``rst_n`` is a link reset. It is applied at once to both ends of every link,
that is to the six neighbours' link logic and to the messaging unit's, and the
releases may be up to 16 cycles apart. The behaviour of each reset applied
alone is given below.

=============== ====================================================================
Reset           Behaviour
=============== ====================================================================
``rst_n`` alone Clears the buffer, queues, credits and error counters, and keeps
                the APB registers. While it is asserted the router ignores all
                ``_in_valid`` and drives no valid and no credit. After release the
                core loads and checks its shadow configuration, holds all credits
                for at least 32 cycles and until the configuration is accepted, and
                then returns each input's reservation as credits, one per cycle per
                link. Each sender therefore starts from zero.
``presetn``     Restores the register defaults and restarts the counter snapshots.
alone           Traffic keeps running on the core's shadow copy. ``apb_pready``
                is held low while the synchronized APB reset is asserted, so no
                transfer completes into logic that is still in reset.
=============== ====================================================================

A configuration changes only at a core reset release, never under live
credits. One that fails its check keeps all ports closed and is reported in
STATUS until the next core reset. The exact outcome of each reset at the ports
and registers, and of an access in the first cycle after it, is given in the
Penwortham-RTR Interface Specification, Section 6.

7.4 Crossings
-------------

Crossings use the wrappers only. The configuration reaches the core through a
four-phase request/acknowledge handshake on ``rtr_sync`` into shadow
registers, and the error counters reach APB through the same handshake as a
snapshot of all sixteen. The handshake data is held stable while the request is
up. The STATUS bits pass through ``rtr_sync`` one by one. They change only
during a core reset and the configuration load that follows it.

All crossings and both reset inputs are bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1.25 ns), with
``set_false_path -hold``. The synchronizer flops are kept off the scan chains.

8 Timing budgets
================

Port budgets count from the mean clock arrival at the registers. The time
left inside the block is the period less the external delay, and less the
setup uncertainty of 38 ps. The budgets are shown below.

================ ====== ========= ============== ====================
Interface        Edge   External  Inside         Inside after 38 ps
================ ====== ========= ============== ====================
X and Y links    W, N   625 ps    625 ps         587 ps
Z links          S      680 ps    570 ps         532 ps
Messaging unit   E      812 ps    438 ps         400 ps
APB              S      4 ns      6 ns           5.962 ns
================ ====== ========= ============== ====================

The east interface leaves only 438 ps inside the block, and 400 ps after
uncertainty. It is the binding edge. The messaging unit launches from its SRAM
read and captures into its SRAM write with no flop between, so the router
cannot ask for more. As a consequence each port is registered at the edge with
no logic between pin and flop. An input path holds the pin buffer, a short wire
and the flop's setup, and an output path holds the clock-to-output delay, a
short wire and the output buffer.

The APB ports follow the same rule. A read is answered from registers loaded at
the end of the setup phase, so ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` come from flops.

The port registers must lie within 62.5 ps (5% of the period) of the mean
arrival of ``clk`` at every corner. The minimum external delays are zero, so an
input register clocked after the mean, or an output register clocked before
it, needs hold repair at the port (see DR-15 of the Penwortham-RTR Design
Review).

Inside the block the bank read of cycle 5 is the tightest path. The bank's
clock-to-data delay is 218 ps in the typical model, and 240 ps with the derate,
which leaves about 970 ps for the read crossbar and the VC rewrite. This figure
is an estimate, because it rests on the typical-only bank model.

9 Physical plan
===============

9.1 Outline
-----------

Utilization is the area of the cells and macros of the frozen, scan-inserted
netlist over the core area. The core is a rectangle 1.5 wide to 1 high, so for a
utilization U the core follows from these relations::

    A_core = (A_cells + A_macros) / U
    W      = sqrt(1.5 x A_core)
    H      = W / 1.5

The banks take 8 x 8.36 um x 33.6 um = 2,247 um2. The plan's first estimate of
the cells is 7,500 um2 (about 50,000 cells). The outline below follows from
that estimate, and the first synthesis replaces it.

========== ===== ============= ============ ============ ==========
Revision   U     Core area     Width        Height       Aspect
========== ===== ============= ============ ============ ==========
``base``   44%   22,152 um2    182.3 um     121.5 um     1.5
``narrow`` 48%   20,306 um2    167.1 um     121.5 um     1.375
========== ===== ============= ============ ============ ==========

``narrow`` keeps the height and removes 4/48 of the width (15.2 um) from the
east. Its aspect is a consequence of the strip and not a target. Sign-off's own
utilization figure also counts taps and the buffers added by repair, so it will
read higher than U (see DR-13).

9.2 Floorplan
-------------

The floorplan is a first cut, to be judged at placement and global route. The
eight banks form a central block of two rows and four columns, 67.2 um high.
Each bank has its pins on one edge, on M4. Columns 0 and 1 face each other
across the west crossbar channel, and columns 2 and 3 across the east one, so
column 0 and column 2 stand in MY and columns 1 and 3 in R0. Each channel holds
its four banks' write multiplexers, the first stage of the read crossbar and
the hold buffers of the bank inputs. ``rtr_buffer_ctrl``, ``rtr_switch_alloc``
and ``rtr_read_sched`` sit in the spine between the two pairs, against the
banks' backs. The input and output units of each port sit at their edge beside
their pins. M5 to M7 cross the banks, whose obstructions stop at M4.

The sketch below shows the plan, north at the top.

::

                         north: yp, ym
         +-----------------------------------------------------+
         |                                                     |
         |            yp, ym input and output units            |
         |                                                     |
         |  +----+  west  +----+  spine  +----+  east  +----+  |
    xp   |  | MY |  chan  | R0 |         | MY |  chan  | R0 |  |   mu0
    xm   |  +----+        +----+         +----+        +----+  |   mu1
         |  | MY |        | R0 |         | MY |        | R0 |  |
         |  +----+        +----+         +----+        +----+  |
         |                                                     |
         |      zp, zm units            APB registers          |
         |                                                     |
         +-----------------------------------------------------+
                 south: zp, zm, APB, clocks, test

9.3 Pins
--------

Each port's pins are grouped, with inputs beside outputs. West and east pins
use the horizontal layers M4 and M6, and north and south pins the vertical
layers M5 and M7. The pitches are 48 nm on M4 and M5 and 64 nm on M6 and M7.
``narrow`` keeps north, south and west pins in place and layer, and moves the
east pins with the edge in the same order and layer. North and south pins
therefore lie west of x = 167.1 um less a corner keep-out in both revisions
(see DR-14).

The pins per edge and the edge lengths of ``base`` are compared below.

====== ============================ ===== =========== ====================== ==================
Edge   Ports                        Pins  Length      Tracks (two layers)    Used at 1 in 4
====== ============================ ===== =========== ====================== ==================
West   ``xp``, ``xm``               272   121.5 um    2,531 + 1,898          34.8 um
North  ``yp``, ``ym``               272   167.1 um    3,481 + 2,610          34.8 um
South  ``zp``, ``zm``, APB, others  377   167.1 um    3,481 + 2,610          48.4 um
East   ``mu0``, ``mu1``             264   121.5 um    2,531 + 1,898          33.8 um
====== ============================ ===== =========== ====================== ==================

The last column is the edge length that the pins take when they are split
evenly over the two layers and placed on every fourth track. The layer with the
wider pitch sets it. For the west edge this is 136 pins x 4 x 64 nm = 34.8 um
of 121.5 um. The north and south edges are counted only up to the east edge
of ``narrow``. Every
edge fits with a wide margin, so the pin groups can be placed opposite the
units they serve. The block has 1,185 signal pins in all.

9.4 Power grid
--------------

The grid has follow-pin rails on M1 and M2, straps on M5 and M6, and a mesh on
M8 and M9 that carries the supply. The block's supply pins are its M9 straps.
Signals stay on M1 to M7. The banks' supply pins are horizontal M4 stripes
across the whole bank, so each bank must be crossed by at least two M5 straps
of each net (see DR-17). Elsewhere the M5 and M6 straps are sparse, to leave
room for the crossbar wires.

Static IR drop is at most 3% of the supply on each rail, with 5 mW taken for
each bank (40 mW for all eight) and the cells' power from the workload run.
In a hierarchy this limit is shared between the levels, because their drops
add. Here there is one level, so the block has the whole 3%.

9.5 Clock tree
--------------

There is one ``clk`` tree. The banks' clock pins hang on the register tree
rather than on a separate macro tree, so the banks are clocked with the flops
around them. The port registers lie within 62.5 ps of the mean arrival at every
corner. Clock slew at the typical corner is at most 60 ps. ``pclk`` has a small
tree of its own for the APB registers, whose port registers lie within 500 ps
(5% of 10 ns) of its mean arrival. Flops and clock buffers are LVT. SLVT cells
are at most 35% of all cells, and LVT and RVT cells are used otherwise.

The bank inputs need about 50 ps of hold at all corners in the typical model.
Room is kept in the channels for hold buffers on the 640 bank inputs. This is
an estimate, because it rests on the typical-only bank model.

9.6 Scan
--------

All flops except the synchronizers are scan flops (ASAP7 ``SDFH``). There are
nine chains, eight in ``clk`` of about equal length and one in ``pclk``, so no
chain crosses a clock domain. They are stitched by location after the first
global placement, and no chain ends on a synchronizer's first stage. Every
clock gate is an ``rtr_clock_gate`` whose test enable is ``scan_en``.
``scan_in`` and ``scan_out`` are gated by ``test_mode``, so both are constant
in ``func``. The RTL ignores ``scan_in`` and drives ``scan_out`` to 0, because
scan is inserted after synthesis. Shift runs at 100 MHz.

10 Verification
===============

10.1 Reference model and testbench
----------------------------------

This specification and a reference model come before the RTL. The reference
model gives, for every packet, the set of outputs and VCs that the rules of
Section 3 allow, the forwarded header, and the expected error counts. The
top-level testbench is self-checking and is written from this specification by
an author other than the RTL's. Link models on all ports follow the link and
reset rules of the Penwortham-RTR Interface Specification and check each
payload.

The testbench runs are listed below.

================ ==========================================================================
Run              What it drives and checks
================ ==========================================================================
``workload``     a permutation that loads all eight outputs, 4-chunk packets on all
                 inputs including both injection ports, prompt credit return, throughput
                 and the activity for power
``latency``      head latency on each input and productive output, idle and with the
                 seven other outputs busy
``routing``      productive directions across the wraparound and at the S/2 tie, adaptive
                 choice, escape order, bubble rule, VC rewrite, ejection on either port
``intermediate`` the swap at the intermediate node, the phase change and bit 36
``errors``       each kind of bad header, flits without credit, discard of whole packets,
                 credit return after a discard, counter saturation
``reset_core``   ``rst_n`` alone in mid-traffic with the link models reset with it, skewed
                 releases, the credit hold, a counter read in flight, the first cycle after
``reset_apb``    ``presetn`` alone in mid-traffic, an APB write in the first cycle after
                 release read back, ``rst_n`` released while ``presetn`` is held
``config``       each illegal configuration, its STATUS bits and closed ports
``instep``       all eight inputs starting chunks in the same cycle, repeatedly
``registers``    reset values, access types, unused bits, error responses, wait states
``random``       random legal traffic and random credit delays, checked by the model
================ ==========================================================================

The ``workload`` run prints ``FIGURE flits_in_per_cycle N`` and
``FIGURE flits_out_per_cycle N``, counted over a steady window of whole packet
periods after warm-up. A sustained design gives exactly 8.0. The ``latency``
run prints ``FIGURE head_latency_cycles N``, the largest head latency that it
measured. The goals are at least 8.0, at least 8.0 and at most 8.

10.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
each revision. It checks the testbench on the RTL and on the netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners with extracted parasitics, port budgets and skew at the
port registers, electrical rules, placement, routing, the power grid, static IR
drop, DRC and LVS. The project writes no copy or wrapper of these checks.

The project's own scripts cover the rest:

* the outline's aspect and utilization of the frozen netlist,
* the SLVT share of the cells,
* a shift simulation through every scan chain, with the chain count and
  domains,
* a short four-state simulation in which no control output is unknown after
  reset,
* the pin comparison of ``narrow`` against ``base`` (north, south and west
  unchanged, east in the same order and layer),
* the floorplan check in CI (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers).

With one level there is no hierarchy to time flat. At the time of writing no
run of the testbench, the models or the flow has been made, and the figures in
this document are planned or estimated.

11 Protocol models
==================

.. include:: protocol_models.rst
