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
