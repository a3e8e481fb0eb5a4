.. ============================================================================
.. r16_narrow_outline_signoff.rst : other offsets of the out-of-step workload,
..                                  and the narrow outline at 48%
.. ============================================================================

R44 to R46 Out-of-step offsets and the narrow outline
=====================================================

Out-of-step workload at other offsets, R44
------------------------------------------

The ``out_of_step`` run fixes its offsets in the 32-cycle packet slot (3, 23,
31, 5, 25, 2, 28 and 29 cycles for ``xp`` to ``mu1``) and the messaging
units' chunk cycles (6 and 3); its seeds change only the permutations and
the credit delays. R44 ran the same bench, at commit 27dedfe, with those two
tables changed and nothing else:

.. code-block:: text

   SLOT_OFFSET   = '{11, 1, 21, 29, 28, 15, 31, 23}
   MU_CHUNK_SLOT = '{0, 0, 0, 0, 0, 0, 5, 6}

   for lane in 0 1 2 3; do runs=; for s in $(seq 1 100); do
     [ $((s % 4)) -eq $lane ] && runs="$runs +test=out_of_step,+seed=$s"; done
     make sim SIM_RUNS="$runs" SIM_DIR=build/sw & done; wait

All 100 runs wrote their rate line. The lowest rates were:

.. code-block:: text

   seed 89: out of step: 5.8893 flits in and 5.8967 out per cycle, outputs idle 6310 of 24000 cycles, 668 of them with a packet waiting
   seed 68: out of step: 5.9107 flits in and 5.9020 out per cycle, outputs idle 6294 of 24000 cycles, 828 of them with a packet waiting
   seed 2:  5.9987 flits in
   seed 10: 6.0267 flits in, 6.0253 out

48 seeds settled below 7 flits per cycle and 52 at 7.99 or more. At the
run's own offsets the sweep over seeds 1 to 100 (``make throughput-sweep``)
gives 6.00 in and 5.99 out at worst, so the listed figure holds only for
those offsets. No other offset set was run, and no search over offsets was
made: the design's worst rate under this workload is not known.

The ``narrow`` outline at 48%, R45 and R46
------------------------------------------

Release 1.0.1 first kept release 1.0's ``narrow`` outline, which its mended
netlist (cells 11,387.7 um2 against 11,289.7 um2) filled to 48.35%, outside
the project's utilization check (48% +/- 0.25). From commit 27dedfe the
floorplan places the ``narrow`` east edge for the netlist that it lays out,
at the base height; ``base`` and the span of the north and south pins stay
sized for release 1.0's netlist. The ``narrow`` goals are derived from the
mended netlist at 48%: core at most 28,407 um2 and die at most 31,437 um2.
The floorplan prints:

.. code-block:: text

   outline: base, cells 11387.7 um2, banks 2247.2 um2, core 217.35 x 142.02 um, 44.17%, die 225.99 x 150.66 um (1.5000:1)
   outline: narrow, cells 11387.7 um2, banks 2247.2 um2, core 200.02 x 142.02 um, 48.00%, die 208.66 x 150.66 um (1.3849:1)

``make signoff SIGNOFF_ARGS=--record SIGNOFF_SIDE_BY_SIDE=1`` ran in a clean
clone of commit 27dedfe with an empty build folder, at six layout threads a
revision, from 17:55 to 18:51 UTC. ``base`` came out with the final DEF file
of R38 to R43 (md5 e2b5f878) and its flow figures (+72.83 ps setup, +14.84
ps hold). ``narrow`` was placed at -98.90 ps (the same allocation path as
before, from a departure queue's room flag into another's emptiness flag),
and its tree, route and ECO stages ended at +44.17 ps setup and +14.93 ps
hold, with a design area of 15,505 um2 and a final DEF file of md5
e24913ea. The global route left 328 tracks over the capacity held back
over the banks, all on M6, with no edge short of tracks. Both sign-off runs
passed:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS torus_router-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torus_router-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(the goals line is ``narrow``'s).

=============================  ==============  ==============
Figure                         ``base`` (R45)  ``narrow`` (R46)
=============================  ==============  ==============
Setup slack, SS                +91.7 ps        +60.3 ps
Hold slack, FF                 +12.1 ps        +13.1 ps
Shift setup slack, SS          +379.1 ps       +344.7 ps
Port register skew             29.0 ps         26.2 ps
Clock slew                     32.9 ps         36.4 ps
IR drop, VDD and VSS           1.72%, 1.49%    1.73%, 1.49%
Power, ``lockstep`` run, TT    86.75 mW        87.23 mW
Die area                       34,048 um2      31,436 um2
Core area                      30,868 um2      28,406 um2
Cell area (no banks)           13,180 um2      13,103 um2
Routed cells                   89,933          88,939
Wire length                    789,424 um      773,556 um
Cells after synthesis          68,516          68,516
Mutants, control mutants       28/30, 20/20    28/30, 20/20
=============================  ==============  ==============

The own checks on the routed layouts all passed, and ``make signoff`` ended
without a failed step:

.. code-block:: text

   base    scan: PASS, 9 chains shifted over 2226 cycles
   base    reset-x: PASS, 20 control groups known over 464 cycles
   base    utilization: PASS, 44.17% against 44.0% +/- 0.25
   base    vt: PASS, SLVT 6.9% of 89933 cells, limit 35%
   narrow  scan: PASS, 9 chains shifted over 2226 cycles
   narrow  reset-x: PASS, 20 control groups known over 464 cycles
   narrow  utilization: PASS, 48.00% against 48.0% +/- 0.25
   narrow  vt: PASS, SLVT 2.9% of 88939 cells, limit 35%
   model ports: all within budget, slow and fast models of both revisions
   pass  pins against base      0 of 1185 pins differ, east edge moved 17.334 um
   floorplan check: all passed (narrow, build/narrow/3_2_detail_place.def)
   pin comparison: fails on the moved pin, as it must

The release bars were not run on these layouts. ECO 1's layout stages and
its ``narrow`` configuration, made for release 1.0's databases and outline,
stay out of the build and CI; commit 0292406 runs them.

After these runs the floorplan script took the narrow core width from one
procedure for both of its uses (the narrow edge and the pins' span), and the
scan check's buffer rule was read once per cell. Both floorplan stages were
rerun with that script on R45 and R46's netlist and wrote floorplan DEF
files byte for byte equal to those of R45 and R46 (md5 795f646e and
c0d06c8d); the later stages were not rerun. The scan check passed on both
routed netlists and failed on both damaged inputs, as before.
