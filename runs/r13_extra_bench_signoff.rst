.. ============================================================================
.. r13_extra_bench_signoff.rst : release sign-off with the long run counted
.. ============================================================================

R25 to R28 Release sign-off with the long run as an extra bench
===============================================================

Mutant 106 of the sign-off command's control draw holds input 4's ERR_HDR
saturation test at 1, so that the counter wraps from 65,535 to 0 on the
next bad header. A bad header counts at most once in eight cycles, so the counter's
top takes 524,280 cycles. The project's ``header_top`` run drives every
input's ERR_HDR there in 530,431 cycles, which is about 19 s in the sign-off
command's simulator, while the design's twelve runs already take 21.6 s on
an idle machine and 29.4 s to 35.9 s in R21 to R24, against their 40 s. The
idle figures come from a Verilator build of the bench of commit 278d706
(``--binary --timing``, the bench's files with the RTL, the bank model and
the clock gate model), made by hand outside the build folder and run once
per run, one after another: the twelve runs of ``design.json`` took 21.6 s
together and ``header_top`` 19.4 s. The counters are read-only and
cleared only by a core reset, and the bench may not reach inside the design,
so no case of the design's own bench can start a counter near its top
without a change of the RTL, and the RTL stays frozen.

Commit 168bd91 therefore adds ``header_top`` as an extra bench of both
sign-off configurations (``signoff/torus_router_shared.toml``), which the
coverage and mutant checks count and the release bars do not. Nothing else
that the sign-off command or the build reads changed since commit 7c5ce37 of
R21 to R24.

Two trial runs decided it. The sign-off command's function checks
(``--only design,bench,coverage,mutants``, eight jobs, otherwise idle
machine) ran on commit 278d706 once with the extra bench as an uncommitted
edit of the configuration and once without:

.. code-block:: text

   with header_top    875 s   mutants 28 of 30, control 19 of 20; 106 caught by torus_router_tb.test=header_top
   without            695 s   mutants 28 of 30, control 18 of 20; 106 a survivor

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
168bd91 whose build folder was empty. It synthesized the RTL of commit
f50cebb, inserted and checked the scan chains, rebuilt both revisions at six
layout threads to the same final DEF files as R17 to R22 (md5 75fec7c1 and
2014fe41), ran the sign-off command on each, one after the other at seven
jobs, and then the own checks: R25 (``base``) and R26 (``narrow``). The
release bars ran on the same layouts in the same clone, each in a run of its
own at seven jobs, R27 (``base``) and R28 (``narrow``), started behind the
recorded runs so that at most two sign-off runs shared the machine.

.. code-block:: text

   R25 base (82 min at seven jobs, with CI beside it for its first 27 minutes)
   PASS  frozen       1 of 1 items passed      logic against the scan-inserted netlist, 0 changes
   PASS  slack        42 of 42 items passed    setup +48.7 ps func SS, hold +13.7 ps FF
   PASS  clocks       16 of 16 items passed    port skew 13.1 ps SS, clock slew 35.2 ps TT
   PASS  power        4 of 4 items passed      86.87 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7231 %, 12.1 mV at g_bank[7]; VSS 1.4896 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 19 of 20
   PASS  goals        6 of 6 items passed      die_area_um2 34048 (at most 34048)
   SIGNOFF PASS torus_router-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   R26 narrow (68 min at seven jobs, the second run, with R27 beside it from minute 20)
   PASS  frozen       2 of 2 items passed      logic and pin order against the routed base, 0 changes
   PASS  slack        42 of 42 items passed    setup +53.9 ps func SS, hold +12.9 ps FF
   PASS  clocks       16 of 16 items passed    port skew 18.1 ps SS, clock slew 53.8 ps TT
   PASS  power        4 of 4 items passed      86.57 mW on test=lockstep, TT
   PASS  ir           2 of 2 items passed      VDD 1.7014 %, 11.9 mV at g_bank[6]; VSS 1.4986 %
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 19 of 20
   PASS  goals        8 of 8 items passed      die_area_um2 31216 (at most 34048, and 31217 for narrow)
   SIGNOFF PASS torus_router-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable in both, because ``--record`` writes the
figures (18 of each revision) rather than comparing them. The figures equal
those of R21 and R22, so ``runs/signoff.csv`` came out unchanged.

In R25 and R26 the mutant check reports 28 of 30 (one more proved
equivalent) and 19 of 20 (two more proved equivalent), with the notes that
the design's own bench alone catches 93.3% and 90.0%, which is what binds at
a release.
Mutant 106 is caught by the extra bench's run, whose log ends:

.. code-block:: text

   ERROR cycle 526039: ERR_HDR_4 is 0, expected 65535
   ERROR cycle 529047: ERR_HDR_4 is 256, expected 65535
   run header_top: 0 packets, 2 errors
   BENCH FAIL

The survivors are 4 and 28 of the first draw and 111 of the control draw,
each argued equivalent in the design review, Section 2. The run's summary
line (``header_top: ERR_HDR of every input held at 65535 ...``) is printed
before the run's errors are judged, so a failing run prints it too; the run
still ends in BENCH FAIL, which is what the checks read.

Own checks inside ``make signoff`` (2 h 40 min in all, exit 0), all passed
with the same figures as in R21 and R22:

.. code-block:: text

   scan: PASS, 9 chains shifted over 2218 cycles          (scan-inserted, base routed, narrow routed)
   reset-x: PASS, 20 control groups known over 464 cycles (base, narrow)
   utilization: PASS, 43.85% against 44.0% +/- 0.25       (base)
   utilization: PASS, 48.00% against 48.0% +/- 0.25       (narrow)
   vt: PASS, SLVT 3.8% of 87923 cells, limit 35%          (base)
   vt: PASS, SLVT 3.2% of 87716 cells, limit 35%          (narrow)
   model ports: all within budget                         (slow and fast views of both)
   pass  pins against base      0 of 1185 pins differ, east edge moved 18.792 um
   pin comparison: fails on the moved pin, as it must

Release bars. ``signoff run signoff/torus_router.toml --release`` (R27) and
the same for ``torus_router_narrow.toml`` (R28) ran on the same layouts in
the same clone, each with its own ``--out`` and at seven jobs. Under the
release bars an open item fails, the record check compares the run's figures
with ``runs/signoff.csv``, and the coverage and mutant checks count only the
design's own bench, so mutant 106 survives there. Both passed with nothing
open under the sign-off command's keys; the project's own row for the
``shuffle_offset`` miss stays in ``signoff/pending``.

.. code-block:: text

   R27 base, --release (68 min at seven jobs, beside R26 and R28)
   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed    setup +48.7 ps func SS, hold +13.7 ps FF
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20 (106 survived)
   PASS  goals        6 of 6 items passed      die_area_um2 34048 (at most 34048)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS torus_router-base: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   R28 narrow, --release (64 min at seven jobs, beside R27 for its first 20 minutes)
   PASS  lock         1 of 1 items passed
   PASS  slack        42 of 42 items passed    setup +53.9 ps func SS, hold +12.9 ps FF
   PASS  coverage     3 of 3 items passed      100% of lines, 100% of branches
   PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20 (106 survived)
   PASS  goals        8 of 8 items passed      die_area_um2 31216 (at most 34048, and 31217 for narrow)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS torus_router-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Further figures. The bench logs give the Verilator run time of the design's
twelve runs, summed, against the bench's budget of 40 s. The bench check
runs those twelve alone (16 items, none for the extra bench); the extra
bench's ``header_top`` run appears in the mutant check's logs, where its
two runs without a mutant took 49.7 s and 41.1 s in R25 beside other jobs. The runs
shared the machine with another sign-off run or with CI.

.. code-block:: text

   bench, 12 runs            R25 34.6 s   R26 36.0 s   R27 34.5 s   R28 35.0 s

CI ran in a clean clone of commit 168bd91 with an empty HOME at eight
threads twice: beside R25 for all of its time, where it passed in 1,595 s,
of which the sign-off command's function checks took 969 s; and alone on the
machine after R28, where it passed in 1,479 s, with 948 s of function checks
and 392 s of early checks on the placed layout. Both are over the 20 minutes
that CI aims at. Its four-state runs outside the sign-off bench, the same in
both:

.. code-block:: text

   known miss shuffle_offset: fails as listed
   shuffle phase 3: mu0 takes 0.9307 flits per cycle
   shuffle phase 3: mu1 takes 0.9453 flits per cycle
   shuffle phase 3: 7.8213 flits in and 7.7656 out per cycle, 8 outputs offered
   pass  +test=header_top

Not checked or open: the ``shuffle_offset`` run, which fails as a known miss
of this design at the injection ports (DR-41); the placed setup before the
clock tree (record *R21 and R22 Release sign-off of both revisions* names
its cause in ``narrow``); mutants 4, 28 and 111, argued equivalent with their
invariants asserted only in the project's four-state runs; and mutant 106,
which the release bars count as a survivor because they count only the
design's own bench.
