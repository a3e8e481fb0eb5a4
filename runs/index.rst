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
standard-cell area reported by the flow at its last stage.

=====  ========  ===========  ==============  ===========  ========  =========  =====  ==========
Run    Commit    Stage        Setup WNS       TNS          Hold      Overflow   DRC    Area um2
=====  ========  ===========  ==============  ===========  ========  =========  =====  ==========
R01    (pre)     synthesis    -1568 (est.)    n/a          n/a       n/a        n/a    14,166
R02    fa44a3a   GDS          -3171           -3,057,966   +1.86     0          0      16,676
R03    012f5a5   placement    -33.6           -236.6       n/a       n/a        n/a    11,691
R04    012f5a5   GDS          +154.5          -3,055       +15.46    0          0      13,063
R05    5607b74   route        +48.9 (cts)     n/a          +15.0     0          3      12,760
R06    cd8a5ce   GDS          +134.3          -3,075       +15.86    0          0      13,206
=====  ========  ===========  ==============  ===========  ========  =========  =====  ==========

R01 ran on the RTL before its first commit. R02's setup figure is the whole
design's, dominated by the crossing of R01. R03's placement figures are those
of the functional constraints alone. R06 is the run that sign-off judged
(record r06_signoff.rst).
