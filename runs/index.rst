.. ============================================================================
.. index.rst : table of layout and synthesis runs
.. ============================================================================

Runs
====

Each run that decided something has a record in this folder. The table below
gives the stage each run reached and its main figures. Setup and hold are the
worst slack of the ``clk`` paths at the slow and fast corners, in ps; TNS is
that of the whole design in the flow's own constraints, which also time the
one static path from ``test_mode`` to ``scan_out[8]`` (R04). Area is the
design area that the flow reports at its last stage, which counts the banks
with the cells. The sign-off command's cell area leaves the banks out
(12,980 um2 in R21 and R25, 12,947 um2 in R22 and R26).

=====  ========  ===========  ==============  ===========  ========  =========  =====  ==========
Run    Commit    Stage        Setup WNS       TNS          Hold      Overflow   DRC    Area um2
=====  ========  ===========  ==============  ===========  ========  =========  =====  ==========
R01    (pre)     synthesis    -1568 (est.)    n/a          n/a       n/a        n/a    14,166
R02    fa44a3a   GDS          -3171           -3,057,966   +1.86     0          0      16,676
R03    012f5a5   placement    -33.6           -236.6       n/a       n/a        n/a    11,691
R04    012f5a5   GDS          +154.5          -3,055       +15.46    0          0      13,063
R05    5607b74   route        +48.9 (cts)     n/a          +15.0     0          3      12,760
R06    cd8a5ce   GDS          +134.3          -3,075       +15.86    0          0      13,206
R07    95e10a1   GDS          +32.8           0            +15.66    0          0      13,146
R08    95e10a1   GDS          +27.3           0            +15.60    0          0      13,160
R09    786a105   GDS          +34.5           0            +15.04    0          0      13,172
R10    786a105   GDS          +37.2           0            +15.47    0          0      13,146
R11    aca898a   placement    -84.2           -393.6       n/a       n/a        n/a    14,032
R12    aca898a   placement    -47.6           -244.0       n/a       n/a        n/a    14,064
R13    aca898a   placement    -4.2            -6.6         n/a       n/a        n/a    n/a
R14    0b07e2d   GDS          +36.5           0            +15.01    0          0      15,867
R15    d3aadfc   GDS          +53.3           0            +15.30    0          0      n/a
R16    d3aadfc   GDS          +57.3           0            +15.14    0          0      n/a
R17    88dfd0b   GDS          +33.2           0            +14.98    0          0      15,382
R18    88dfd0b   GDS          +38.6           0            +15.01    0          0      15,346
R19    f3e9756   GDS          +33.2           0            +14.98    0          0      15,382
R20    f3e9756   GDS          +38.6           0            +15.01    0          0      15,346
R21    7c5ce37   GDS          +33.2           0            +14.98    0          0      15,382
R22    7c5ce37   GDS          +38.6           0            +15.01    0          0      15,346
R23    7c5ce37   sign-off     (R21's layout)  n/a          n/a       n/a        n/a    n/a
R24    7c5ce37   sign-off     (R22's layout)  n/a          n/a       n/a        n/a    n/a
R25    168bd91   GDS          +33.2           0            +14.98    0          0      15,382
R26    168bd91   GDS          +38.6           0            +15.01    0          0      15,346
R27    168bd91   sign-off     (R25's layout)  n/a          n/a       n/a        n/a    n/a
R28    168bd91   sign-off     (R26's layout)  n/a          n/a       n/a        n/a    n/a
R29    5c13bd7   ECO GDS      -0.02           -0.02        +14.97    0          0      15,580
R30    aab1ec9   ECO GDS      +9.03           0            +14.97    0          0      15,579
R31    aab1ec9   ECO GDS      +2.53           0            +13.26    0          0      15,545
R32    fc2d7ed   sign-off     (R30's layout)  n/a          n/a       n/a        n/a    n/a
R33    fc2d7ed   sign-off     (R31's layout)  n/a          n/a       n/a        n/a    n/a
R34    c0e85bd   GDS          -3209.71 (a)    n/k          n/k       n/k        0      n/k
R35    8721db0   GDS          +68.96          0            +14.99    0          0      n/k
R36    8b9e5a1   sign-off     +92.5 (b)       n/a          +13.5     n/a        n/a    n/a
R37    8b9e5a1   stopped      n/a             n/a          n/a       n/a        n/a    n/a
R38    3041137   GDS, s.-off  +72.83          0            +14.84    0          0      15,582
R39    3041137   GDS, s.-off  +25.84          0            +15.00    0          0      15,464
R40    0537ba9   GDS, s.-off  +72.83          0            +14.84    0          0      15,582
R41    0537ba9   GDS, s.-off  +25.84          0            +15.00    0          0      15,464
R42    47b8252   GDS, s.-off  +72.83          0            +14.84    0          0      15,582
R43    47b8252   GDS, s.-off  +25.84          0            +15.00    0          0      15,464
R44    27dedfe   bench        n/a             n/a          n/a       n/a        n/a    n/a
R45    27dedfe   GDS, s.-off  +72.83          0            +14.84    0          0      15,582
R46    27dedfe   GDS, s.-off  +44.17          0            +14.93    0          0      15,505
=====  ========  ===========  ==============  ===========  ========  =========  =====  ==========

R01 ran on the RTL before its first commit. R02's setup figure is the whole
design's, dominated by the crossing of R01. R03's placement figures are those
of the functional constraints alone. R06 is the first run that sign-off judged
(record *R06 First sign-off run of the routed base layout*). R07 to R10 build
the frozen RTL of commit 103427e, R08 and R10 in the ``narrow`` outline
(record *R07 to R10 Sign-off of the frozen RTL in both revisions*). From R07
on the layout's constraints cut the static ``test_mode`` path, so TNS is that
of the real paths.

R11 to R14 are the first layouts of the lane change (record *R11 to R14 First
layouts of the lane change*). R12 and R13 ran on versions of the RTL between
commits aca898a and 0b07e2d that were not committed as such. R15 and R16 took
the RTL of commit 103427e through the reworked flow: one scan-inserted
netlist, the 1.5:1 die, the bank corridor and the finer M5 straps (record *R15
and R16 Floorplan rework on the frozen RTL*). R17 (``base``) and R18
(``narrow``) take the second frozen RTL (commit f50cebb) with the flow that
keeps the netlist's logic, and the sign-off command ran in full on both
(record *R17 and R18 Sign-off of the lane change in both revisions*). R19 and
R20 rebuilt both from a clean clone through ``make signoff`` to the same DEF
files, and the sign-off command ran on them with the bench of commit f3e9756
(record *R19 and R20 Sign-off of both revisions from a clean checkout*). R21
and R22 rebuilt both once more through ``make signoff`` from a clean clone of
commit 7c5ce37, to the same DEF files, for a release sign-off, and
the release bars ran on those layouts as R23 (``base``) and R24 (``narrow``)
(record *R21 and R22 Release sign-off of both revisions*). R25 and R26
rebuilt both once more from a clean clone of commit 168bd91, which adds the
long ``header_top`` run as an extra bench of the sign-off configurations, to
the same DEF files, for the sign-off of release 1.0, and the release bars
ran on them as R27 and R28 (record *R25 to R28 Release sign-off with the
long run as an extra bench*). R29 to R31 are ECO 1 on the routed release 1.0
layouts, R29 the first try on ``base`` and R30 (``base``) and R31
(``narrow``) with its fixes, and R32 and R33 the sign-off runs on them
(record *R29 to R33 ECO 1 on both revisions*). Their overflow is that of the
ECO's incremental global route, and their area is the timing stage's. Overflow is the global route's count of tracks
short of real capacity. From R15 on the router also reports tracks over the
capacity that it holds back over the banks (403 in R17 and 609 in R18), which
no gcell edge is short of.

R34 to R43 are release 1.0.1, the mended RTL laid out again (record *R34 to
R43 The mended RTL of release 1.0.1*). (a) R34's figure is its worst path,
from ``test_mode`` to ``apb_pslverr``; figures marked n/k were not kept. R35
is ``base``; its ``narrow`` layout ended at +81.34 ps and +15.00 ps. (b) R36
is the sign-off command's slack on a ``base`` layout whose die was over its
limit. R38, R40 and R42 are ``base``, R39, R41 and R43 ``narrow``, each a
flow to GDS and a sign-off run, and the three pairs have the same final DEF
files; their global route reports 315 and 516 tracks over the capacity held
back over the banks, with no edge short of tracks. Their area is the last
stage's design area, with the banks.

R44 to R46 are recorded in *R44 to R46 Out-of-step offsets and the narrow
outline*. R44 is the ``out_of_step`` run at other offsets, seeds 1 to 100.
R45 (``base``) and R46 (``narrow``) are a flow to GDS and a sign-off run
each, with the ``narrow`` east edge placed for the mended netlist at 48%.
R45 has R42's final DEF file. Their global route reports 315 and 328 tracks
over the capacity held back over the banks, with no edge short of tracks.

``signoff.csv`` in this folder holds the main figures of the last full
sign-off run of each revision (R45 and R46; R45's equal those of R38 to
R43). The sign-off command writes it when it runs with ``--record``, and
compares later runs with it.
