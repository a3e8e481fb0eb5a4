.. ============================================================================
.. r11_clean_checkout_signoff.rst : make signoff from a clean checkout
.. ============================================================================

R19 and R20 Sign-off of both revisions from a clean checkout
============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
f3e9756 whose build folder was empty. It synthesized the RTL of the second
freeze (commit f50cebb), inserted the scan chains once, checked their shift,
and built both revisions to GDS and views side by side at six layout threads:
R19 (``base``) and R20 (``narrow``). Both final DEF files are identical to
those of R17 and R18 (same md5), so the layouts repeat exactly from committed
files. The bench of this commit adds the cases for mutants 23 and 94 and the
cause line of the ``shuffle_offset`` run. The layout is that of R17 and R18,
so the pictures in ``doc/`` still show it.

The two sign-off runs first ran side by side at seven jobs each. Seven
minutes in, the kernel stopped the ``narrow`` run for memory (a 10 GB
process, with the ``base`` run beside it on a 47 GB machine). The ``base``
run went on to its end. The same ``narrow`` command was then run again by
hand in the same clone, at six jobs, with ``--record``, and ``make signoff``
now runs the two sign-offs one after the other (commit b367af6). The own
checks and the timing models against the port budgets ran inside
``make signoff``.

.. code-block:: text

   R19 base (79 min at seven jobs, beside the first R20 run and then the second)
   PASS  frozen       1 of 1 items passed      logic against the scan-inserted netlist
   PASS  slack        42 of 42 items passed    setup +48.7 ps func SS, hold +13.7 ps FF
   PASS  clocks       16 of 16 items passed    port skew 13.1 ps SS, clock slew 35.2 ps TT
   PASS  power        4 of 4 items passed      86.87 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7231 %, 12.1 mV at g_bank[7]; VSS 1.4896 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20
   OPEN  goals        5 of 6 items passed      die_area_um2 34048 (at most 29341) [open]
   SIGNOFF OPEN torus_router-base (not signed off): 28 passed; open: goals

.. code-block:: text

   R20 narrow (67 min at six jobs, the second run)
   PASS  frozen       2 of 2 items passed      logic and pin order against the routed base, 0 changes
   PASS  slack        42 of 42 items passed    setup +53.9 ps func SS, hold +12.9 ps FF
   PASS  clocks       16 of 16 items passed    port skew 18.1 ps SS, clock slew 53.8 ps TT
   PASS  power        4 of 4 items passed      86.57 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7014 %, 11.9 mV at g_bank[6]; VSS 1.4986 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20
   OPEN  goals        7 of 8 items passed      die_area_um2 31216 (at most 29341) [open]
   SIGNOFF OPEN torus_router-narrow (not signed off): 28 passed; open: goals

The ``--release`` bars were also applied once, to the ``base`` configuration
of commit ab4f2ab in a clean clone on the same layout (the bench before the
new cases). Every check passed but the goals, whose open die-area row fails
under those bars, as it must:

.. code-block:: text

   FAIL  goals        5 of 6 items passed      fail die_area_um2: 34048 (at most 29341) [open: ...]
   SIGNOFF FAIL torus_router-base (not signed off): 29 passed; failed: goals

Changes against R17 and R18. Power rose from 86.39 to 86.87 mW in ``base``
and from 86.09 to 86.57 mW in ``narrow``, because the ``lockstep`` run that
gives the activity now also cycles the whole buffer 32 times, and the IR drop
moved with it by less than 0.001 points. The mutant check catches two more
mutants (23 and 94). Every other figure is that of R17 and R18.

Worst paths. The worst setup path is the allocation path of R17 and R18, from
an output's credit counter to a departure queue's room flag (+48.7 ps in
``base``). The placed setup, which stays beyond 5% of the period (-87.1 ps
and -149.8 ps at detail placement), has the same class in both revisions:
from a bypass register of the allocator (``bypass_valid``) through the
bypass choice and the grant into a departure queue's emptiness flag
(``g_departure[*].g_vc[*].g_queue.none``), about 37 cells deep. ``narrow``
has the same cells on the path and loses the rest on longer wires in its
denser core (a 71 ps slew at the path's last inverter, against 18 ps in
``base``).

Own checks inside ``make signoff``: the scan shift of the scan-inserted
netlist and of both routed netlists (16,421 flops on nine chains, 2,218
cycles), the chain order as stitched, the four-state reset (20 control
groups known after 464 cycles), utilization 43.85% and 48.00% by the plan's
definition, and the timing models of both revisions at both corners against
the port budgets (all within). The SLVT check read its default input there,
the globally placed layout (6.9% and 7.3% SLVT, before repair and the clock
tree). Run by hand on the routed DEF files afterwards, it gave 3.8% and 3.2%,
the figures of R17 and R18, and ``make signoff`` now passes the routed DEF
(commit d948fe2). ``make signoff`` ran only the fault case of the pin
comparison, which failed on the moved pin as it must. The comparison itself,
run by hand on the placed layouts, found 0 of 1,185 pins different, the east
edge moved by 18.792 um, and ``make signoff`` now runs it (commit d34faed).
``make signoff`` ended in failure, because of the stopped ``narrow`` run.

Not checked or open: the die area of both revisions against the locked limit
of the netlist before the lane change (``signoff/pending``); the
``shuffle_offset`` run, which fails as a known miss for the reason of DR-41;
the placed setup; mutant 4, argued equivalent, and 28 and 111, argued
equivalent, and 106, a long counter.
