.. ============================================================================
.. r15_rtl_mends_signoff.rst : release 1.0.1, the mended RTL laid out again
.. ============================================================================

R34 to R43 The mended RTL of release 1.0.1
==========================================

Three faults of release 1.0's RTL were mended (design review DR-46 to DR-48):
the spare list of each input holds four entries, ``apb_pready`` is gated by
the synchronized APB reset, and neither handshake's acknowledge can be
cleared by its own side's reset while the request is up. The RTL grew by 64
registers and synthesizes to 68,515 cells against 67,479 (cell area
11,387.7 um2 against 11,289.7 um2 in the scan-inserted netlist). The
testbench gained a case for each fault, each seen to fail on release 1.0's
RTL, and a ``pclk`` that drifts against ``clk``. Both revisions were laid
out again by the release 1.0 flow, at six layout threads each.

First layout, R34
-----------------

The first layout of the mended RTL (commit c0e85bd) met every path but two
in the flow's own timing:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: apb_pslverr (output port clocked by pclk)
           -3209.71   slack (VIOLATED)
   Startpoint: test_mode (input port clocked by clk)
   Endpoint: apb_pready (output port clocked by pclk)
           -3180.86   slack (VIOLATED)

The layout leaves ``test_mode`` free so that the chains get hold repair, and
times it as a ``clk`` input. The new reset gate of ``apb_pready`` holds the
APB reset off it in test mode, so ``test_mode`` now reaches ``apb_pready``
and ``apb_pslverr`` and fell under the ``clk`` to ``pclk`` crossing bound.
Neither sign-off mode sensitizes it: functional mode holds ``test_mode``
low, and shift mode holds it high, where the gate is constant. The layout's
scan-port constraints gained false paths from ``test_mode`` and from
``presetn`` (through the reset synchronizer's test bypass) to the two ports,
each with its reason (commit 8721db0).

Second layout and trial sign-off, R35
-------------------------------------

With those exceptions the flow ended at +68.96 ps setup and +14.99 ps hold
(``base``) and +81.34 ps and +15.00 ps (``narrow``), with 0 DRC markers. A
run of the sign-off command's layout checks on these layouts (``--only``)
passed placement, size, structure, grid, frozen, equivalence, LVS and
macros on ``base`` and the first six of them on ``narrow``, and was stopped
when the full run below began, to leave it the memory.

Sign-off of commit 8b9e5a1, R36 and R37
---------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 8b9e5a1
with an empty build folder. It rebuilt both layouts to the same final DEF
files as R35 (md5 7b5b6eaf and 46ee1e53). R36 (``base``) ended as follows:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 34292 (at most 34048)
   SIGNOFF FAIL torus_router-base (not signed off): 28 passed; failed: goals;
   not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: setup +92.5 ps at SS, hold +13.5 ps at FF, IR drop
1.7271% of VDD, 87.39 mW, coverage 100% of lines and branches, mutants 28 of
30 and 20 of 20. The floorplan sizes the die from the netlist that it lays
out, at 44%. The mended netlist's 98 um2 more of cells took the base core
one row pair higher, to a die of 226.80 x 151.20 um, over the locked limit,
and the narrow die to 207.90 um wide (31,434 um2), over its goal of
31,217 um2. The ``narrow`` run R37 and a run of the release bars on
``base`` were stopped, since both layouts were to change. Both outlines are
now sized for the frozen netlist of release 1.0, so that release 1.0.1 keeps
release 1.0's die and pins (commit 4125c3b). The mended netlist then fills
the cores to 44.17% and 48.35%.

Sign-off of commit 3041137, R38 and R39
---------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_SIDE_BY_SIDE=1`` ran in a clean
clone of commit 3041137 with an empty build folder, in 4,753 s. The flow
ended at +72.83 ps setup and +14.84 ps hold (``base``) and +25.84 ps and
+15.00 ps (``narrow``), from placed slacks of -73.04 ps and -76.19 ps, to the
final DEF files of md5 e2b5f878 (``base``) and b9ba5673 (``narrow``). Both
sign-off runs, R38 (``base``) and R39 (``narrow``), ended in SIGNOFF PASS
with 29 checks passed. Of the own checks, reset, SLVT share and the timing
models' port times passed in both revisions and utilization failed on
``narrow`` at 48.35%, as expected (row ``check-util.narrow`` of the pending
list). The scan check passed on the scan-inserted netlist but failed on
both routed netlists:

.. code-block:: text

   scan: FAIL, chain 0: after scan_in[0] reaches nothing
   ...
   scan: FAIL, 14177 of 16485 scan flops on no chain

The machine was then replaced, and its build folder was lost; the figures
of R38 and R39 survive in the ``runs/signoff.csv`` that they wrote, which
equals that of R42 and R43 below.

Sign-off of commit 0537ba9, R40 and R41
---------------------------------------

The same command ran in a clean clone of commit 0537ba9, which changes no
input of the build, on the new machine. It rebuilt both layouts to the same
final DEF files, and R40 and R41 ended in SIGNOFF PASS with figures equal to
those of R38 and R39, and the same own-check results. In the routed
``base`` netlist, the trace of chain 0 stops at its scan-in gate, whose
``test_mode`` pin the layout's timing repair drives through two inverters:

.. code-block:: text

   scan_in_gate_0 AND2x2_ASAP7_75t_R  A: net8068  B: net5
     A <- BUFx2 input8068 <- scan_in[0]
     B <- INVx1 rebuffer5 <- INVx3 rebuffer6 <- BUFx6f input8077 <- test_mode

Gates 0 to 5 sit behind that inverter pair, and gates 6 to 8 behind a
buffer, which the trace followed. The chains are whole: the trace
recognized a gate's ``test_mode`` pin only through buffers. Commit 47b8252
lets it follow buffers, hold buffers and inverters, and counts the pin only
where the inversions are even. With it, all 16,485 flops of both routed
netlists lie on the nine chains in the scan netlist's order. A new damaged
input, ``scan_inverted_mode.v``, opens chain 0's gate with ``test_mode``'s
complement through one inverter, and the check fails on it:

.. code-block:: text

   scan: FAIL, chain 0: after scan_in[0] reaches nothing
   scan: FAIL, 2025 of 16485 scan flops on no chain

Sign-off of commit 47b8252, R42 and R43
---------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_SIDE_BY_SIDE=1`` ran in a clean
clone of commit 47b8252 with an empty build folder. It rebuilt both layouts
to the same final DEF files (md5 e2b5f878 and b9ba5673), and both sign-off
runs passed:

.. code-block:: text

   SIGNOFF PASS torus_router-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torus_router-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
Figure                         ``base`` (R42)  ``narrow`` (R43)
=============================  ==============  ==============
Setup slack, SS                +91.7 ps        +47.8 ps
Hold slack, FF                 +12.1 ps        +9.7 ps
Shift setup slack, SS          +379.1 ps       +465.1 ps
Port register skew             29.0 ps         23.0 ps
Clock slew                     32.9 ps         33.0 ps
IR drop, VDD and VSS           1.72%, 1.49%    1.70%, 1.50%
Power, ``lockstep`` run, TT    86.75 mW        86.80 mW
Die area                       34,048 um2      31,216 um2
Cell area (no banks)           13,180 um2      13,065 um2
Routed cells                   89,933          89,079
Wire length                    789,424 um      778,545 um
Cells after synthesis          68,516          68,516
Mutants, control mutants       28/30, 20/20    28/30, 20/20
=============================  ==============  ==============

Mutants 4 and 28 survive, as before; the design's own bench alone catches
19 of the 20 control mutants. The own checks on the routed layouts:

.. code-block:: text

   base    scan: PASS, 9 chains shifted over 2226 cycles
   base    reset-x: PASS, 20 control groups known over 464 cycles
   base    utilization: PASS, 44.17% against 44.0% +/- 0.25
   base    vt: PASS, SLVT 6.9% of 89933 cells, limit 35%
   narrow  scan: PASS, 9 chains shifted over 2226 cycles
   narrow  reset-x: PASS, 20 control groups known over 464 cycles
   narrow  utilization: FAIL, 48.35% is not 48.0% +/- 0.25
   narrow  vt: PASS, SLVT 3.1% of 89079 cells, limit 35%
   model ports: all within budget, slow and fast models of both revisions
   floorplan check: all passed (narrow)
   pin comparison: fails on the moved pin, as it must

``make signoff`` ends with ``signoff failed: narrow:own-checks``, for the
utilization miss alone. The exceptions of the layout's scan-port
constraints from ``test_mode`` and ``presetn`` to ``apb_pready`` and
``apb_pslverr`` are not in the sign-off constraints, whose modes hold
``test_mode`` by case analysis and time those ports; the slack checks
passed with them. The release bars were not run on these layouts.
