.. ============================================================================
.. r08_floorplan_rework.rst : one scan netlist, die outline, corridor, grid
.. ============================================================================

R15 and R16 Floorplan rework on the frozen RTL
==============================================

The frozen RTL of commit 103427e was synthesized again (53,749 cells) and
taken to GDS in both revisions with the reworked flow: R15 (``base``) and
R16 (``narrow``), at four and three layout threads. Before that, the flow of
R09 and R10 was run again unchanged on the same netlist to give the starting
figures, and a series of trial floorplans was judged at the clock tree stage
by a global route alone. The sign-off command ran only some of its checks:
power and IR on R15, R16 and the repeat of R10, the logic checks and gate
simulation on R15, and equivalence and crossings on R16.

Scan netlist
------------

Scan flops are now swapped in and the nine chains stitched once, on the
synthesized netlist, by ``flow/1_scan.tcl`` (``make scan``), which writes
``build/synth/torus_router_scan.v``. Both revisions read that netlist, so
their chains are the same. Chain k holds the registers of port k (input
unit, arrival queues, departure queues and output unit) in name order, and
is filled up to the common length from the central registers in name order.
The ninth chain holds the ``pclk`` registers. The tail rule for
synchronizer first stages is kept, and no chain crosses a clock, so no
lockup is needed.

.. code-block:: text

   scan swap: 13069 flops
   scan chain 0: clock clk, 1598 flops, g_input[0].u_input.balance[0] to u_buffer_ctrl.g_link[5].value[9]
   scan chain 7: clock clk, 1599 flops, g_input[7].u_input.balance[0] to u_write_xbar.g_bank[7].data[63]
   scan chain 8: clock pclk, 282 flops, u_apb_regs.g_resv_inject[0].value[0] to u_counter_sync.value[15]

The scan check writes the chain order of the scan netlist and holds every
layout netlist to it. Layout repair put inverter pairs and a
``CKINVDCx20`` on some chains, which the chain tracers of the scan check and
the floorplan check now look through.

.. code-block:: text

   scan: order of 13069 flops as in build/checks/scan_order.txt
   scan: PASS, 9 chains shifted over 1799 cycles     (scan netlist, R15 and R16 netlists)
   scan: FAIL, 1 faults                              (scan netlist, SE of one flop tied low)

Outline
-------

The die, not the core, is now 1.5 wide to 1 high. With the margin m of
4.32 um, r = 1.5 and A the area of the cells and banks of the scan netlist
at 44%, the die height is H = (m (r + 1) + sqrt(m^2 (r - 1)^2 + r A)) / r,
rounded so that the core holds an even number of rows. The narrow core
keeps the height and is cut on the east side to 48%. The figures are given
below.

=================  ======================  ======================  ==============
Revision           Core (um)               Die (um)                Utilization
=================  ======================  ======================  ==============
``base``           198.72 x 129.60         207.36 x 138.24         44.13%
``narrow``         182.68 x 129.60         191.32 x 138.24         48.00%
=================  ======================  ======================  ==============

The cells take 9,117.7 um2 and the banks 2,247.2 um2, so A is 25,829 um2
and H is 138.43 um before rounding. The rows come in pairs of 0.54 um, which
moves the base figure by up to 0.18 of a point. The east strip is 16.04 um,
and the narrow pin comparison found 0 of 1,185 pins moved on the three
fixed edges.

Congestion over the inner bank columns
--------------------------------------

The global route of the repeated R09 and R10 runs reported the same spot as
before, over the inner columns beside the spine.

.. code-block:: text

   R09 repeat  GRT-9011 Tightest area (115.1, 66.1) (117.4, 68.4) um: 124% ...; 6.0% of the die is above 100%.
   R10 repeat  GRT-9011 Tightest area (106.0, 73.0) (108.3, 75.2) um: 124% ...; 5.8% of the die is above 100%.

The heat map of ``make congestion`` counts the routes of each layer against
the tracks left free by the supply straps and the banks' obstructions. Over
a bank only M5 to M7 are free, and M6 is the one layer that runs east to
west. M6 was used to 84 to 89% over the inner columns (1 and 2) and to 56
to 70% over the outer ones. About 630 nets crossed each inner column on
M6: raw bank read data, write data and the crossbar logic of one half of
the block on its way to the other half, where the ports and the other
channel are. Every bank pin lies on one M4 edge, and the inner columns face
away from the spine, so their own pin nets that serve the centre climb
back over the bank as well. The crossing follows from the two 8 x 8
crossbars and the pin side of the banks, not from the spine or channel
widths, as the trials below show.

The table below gives the trials, each on the base outline at the clock
tree stage, with the router's tightest spot and share of the die above
100%.

==================================================  =========  =========  ===============
Bank block                                          Tightest   >100%      M6 inner banks
==================================================  =========  =========  ===============
R09 block (spine 17.28, channels 21.6, gap 2.16)    123%       4.3%       84 to 89%
spine 34.56                                         124%       4.1%       84 to 90%
no spine, channels 30.24                            122%       4.0%       82 to 87%
row gap 8.64, no cells                              122%       5.1%       76 to 87%
row gap 21.6, with cells                            124%       5.0%       78 to 83%
bank straps on M5 and M6 at half density            124%       3.7%       81 to 91%
bank halo 2.16 / 4.32                               122%       4.5/3.0%   74 to 89%
inner columns facing the spine                      122%       5.3%       79 to 86%
one row of eight banks                              120%       3.7%       66 to 78%
M6 over the banks 25% held back                     118%       0.8%       65 to 69%
held back, corridor 6.48 / 10.8                     118/115%   0.8/0.7%   60 to 68%
held back, corridor 12.96 (chosen)                  115%       0.6%       61 to 63%
==================================================  =========  =========  ===============

The fix gives the crossing traffic a path of its own. Global routing holds
back a quarter of M6 over each bank, and the two bank rows stand apart by a
corridor that offers on M4 the tracks held back over both rows of a column
(12.96 um). The spine keeps its 17.28 um and the channels their 21.6 um as
minimum widths. Both now grow with the register area of the units that they
hold (``spine_units``, ``channel_units``), counted with the netlist's logic
per register area at the placement density. The staging lines of the next
RTL grow the channels if their registers sit in ``u_write_xbar`` or in a
unit added to ``channel_units``.

.. code-block:: text

   bank block: 93.92 x 80.16 um, channels 21.60 um, spine 17.28 um, corridor 12.96 um
   R15  GRT-9011 Tightest area (111.7, 75.2) (114.0, 77.5) um: 114% ...; 0.5% of the die is above 100%.
   R16  GRT-9011 Tightest area (112.9, 74.1) (115.1, 76.4) um: 114% ...; 0.4% of the die is above 100%.
   R15  GRT-9010 413 gcell edges exceed the adjusted capacity by 820 tracks; all have free tracks.

The spot is smaller, not gone. It now lies at the corridor's mouth beside
column 2, and the routability estimate still finds 123% there over 1% of
the die (125% over 6% in the R10 repeat). The held-back M6 shows in the router's table
as 820 tracks of congestion on M6 (732 in R16), all within the real
capacity: no gcell edge is short of tracks, and detailed routing left 0
markers in both revisions.

IR drop
-------

The sign-off IR report of the repeated R10 gave the figure of R10 at the
same cell.

.. code-block:: text

   Worstcase IR drop: 2.02e-02 V   Percentage drop: 2.89 %
   bank_clock_buf_0,VDD,M1,57.5640,68.8500,0.679804
   bank_clock_buf_1,VDD,M1,75.9240,68.8500,0.680613

The drop map showed the whole west channel 12 to 20 mV down, against 4 to 11
in the east channel. The rails of a channel row end at the bank halos on
both sides, so only the M5 straps that cross the row feed it. The core M5
straps stood every 10.8 um with a phase taken from the core origin, and in
the narrow outline one of the two straps of the west channel (x = 77.22 um)
fell inside the halo of column 1. The west channel's 19.4 um rows were then
fed by one strap at x = 66.42 um, and the bank clock buffers, the cells of
the highest current there, sat at the ends of those rails. The core M5
pitch is now 5.4 um, so every channel row is crossed by at least three
straps in either outline. The flow's own estimate (``make ir-drop``, even
activity of 0.2, banks at 5 mW) found the same worst cell as sign-off and
gives the comparison below for ``narrow`` at the clock tree stage.

==============================================  ==========  ==========
Layout                                          VDD         VSS
==============================================  ==========  ==========
R10 repeat                                      26.6 mV     14.1 mV
new bank block, M5 at 10.8 um                   23.9 mV     16.2 mV
new bank block, M5 at 5.4 um (R16)              15.1 mV     8.4 mV
==============================================  ==========  ==========

The sign-off check then gave the figures below. The worst points are now
supply pins of the banks, and the bank clock buffers drop 7.1 mV at most
(20.2 mV in the R10 repeat), which leaves 1.3 points of margin for the
current of the staging registers.

.. code-block:: text

   R15 base    VDD  Worstcase IR drop: 1.17e-02 V  Percentage drop: 1.67 %  at g_bank[6] supply pin
   R15 base    VSS  Worstcase IR drop: 1.06e-02 V  Percentage drop: 1.51 %
   R16 narrow  VDD  Worstcase IR drop: 1.16e-02 V  Percentage drop: 1.66 %  at g_bank[0] supply pin
   R16 narrow  VSS  Worstcase IR drop: 1.05e-02 V  Percentage drop: 1.50 %
   PASS  ir  2 of 2 items passed                   (power 91.0 mW in both)

Setup fall from R06 to R09
--------------------------

The flow's slack after the ECO fell from +134.3 ps (R06) to +34.5 ps (R09).
The flow and the RTL were swapped one at a time on the frozen netlist and
the RTL of R06, with the results given below.

================================  ========================  ================  ============
Flow                              RTL                       Clock tree        After ECO
================================  ========================  ================  ============
R06 (cd8a5ce)                     R06 (012f5a5)             not rerun         +134.3 ps
R06 (cd8a5ce)                     frozen (103427e)          +155.1 ps         +131.1 ps
R09 (786a105)                     R06 (012f5a5)             +51.8 ps          +43.4 ps
R09 (786a105)                     frozen (103427e)          +43.2 ps          +34.5 ps
R09, static test_mode path timed  frozen (103427e)          +116.3 ps         not run
================================  ========================  ================  ============

The RTL changes of the freeze cost about 9 ps. The rest went with commit
95e10a1, which cut the static path from ``test_mode`` to ``scan_out[8]``.
That path missed by about 3 ns and could not be repaired, and while it was
there, timing repair after the clock tree went on improving every ``clk``
path. Without it, repair stops as soon as the paths meet, so the margin
of R06 came from repair effort and not from the design.

Worst paths
-----------

The worst setup paths of each build after the ECO belong to the classes
below.

=============  =========  =================================================================
Build          Slack      Paths
=============  =========  =================================================================
R09 repeat     +34.5 ps   route computation into the arrival queue (``u_config_sync.node``
                          to ``g_arrival.head``), VC 0 hold into the arrival queue,
                          output credit into the hold (allocation loop)
R15 ``base``   +53.3 ps   allocation loop: output credit into the VC 0 hold
                          (``hold_pointer``, ``held_queue``) and back into the credits
R16 ``narrow`` +57.3 ps   route computation into the arrival queue, allocation loop
                          (credit into ``g_arrival.head``), chunk link write
=============  =========  =================================================================

Results
-------

The table below compares the repeated R09 and R10 with R15 and R16.

=========================  ================  ================  ================  ================
Figure                     R09 repeat        R15 ``base``      R10 repeat        R16 ``narrow``
=========================  ================  ================  ================  ================
Die (um)                   205.47 x 139.86   207.36 x 138.24   189.05 x 139.86   191.32 x 138.24
Tightest global route      124%              114%              124%              114%
Die above 100%             6.0%              0.5%              5.8%              0.4%
Setup, flow after ECO      +34.50 ps         +53.26 ps         +37.18 ps         +57.25 ps
Hold, flow after ECO       +15.04 ps         +15.30 ps         +15.47 ps         +15.14 ps
DRC markers                0                 0                 0                 0
IR drop VDD (sign-off)     not run           1.67%             2.89%             1.66%
IR drop VSS (sign-off)     not run           1.51%             1.69%             1.50%
=========================  ================  ================  ================  ================

The own checks passed on R15 and R16: scan shift and chain order on the
scan netlist and both routed netlists, reset known after 464 cycles,
utilization 44.13% and 48.00% by the plan's definition, and SLVT 11.2% and
11.6% of the placed cells.

The sign-off command's size, structure, equivalence and crossing checks
passed on R15 with the scan netlist as ``files.synth`` (53,750 cells), so
equivalence compared the routed netlist with the stitched one, scan
included: 583 of 583 outputs and 13,073 of 13,073 next states.
Equivalence and crossings passed on R16 as well. The equivalence check of
CI proved the placed R15 netlist equal to the RTL with ``scan_en`` at 0.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed      61 of 40961 points rest on 20000 random cycles
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The early check of CI passed its placement, constraint, exception and SDC
items on the placed R15 layout. Its lock item failed, because the locked
limits file now holds goals (shuffle throughput, die area at most
29,341 um2) that the limits file of this commit lacks. The R15 die takes
28,665 um2.

Not checked. The full sign-off was not run on R15 or R16: timing at every
corner, clocks, electrical, routing, DRC, LVS, coverage and mutants are
open, and gate simulation and the RTL comparison were not run on R16. The
hand-off views other than the netlist were not written. The floorplan
check's utilization bound holds only for a placed design, and reads 49.6%
and 53.9% on the routed ones. The held-back M6 and the corridor were judged
by the router's estimates and by detailed routing of these two layouts only.
