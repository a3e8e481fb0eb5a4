# Penwortham-RTR

Penwortham-RTR is the adaptive router of one node chip in a 3D torus. It joins
the node to its six torus neighbours and to the node's messaging unit over
eight valid/credit ports of 64 bits each, at 800 MHz. Packets of one to four
64-byte chunks are switched by virtual cut-through through a shared central
buffer of 128 chunks in eight 128x64 two-port banks, with flit k of every chunk
in bank k, a staging line on each input and a bypass of the banks for a packet
whose output is idle. Routing is minimal and adaptive, with a dimension-order
escape layer under bubble flow control and an optional intermediate node for
static fault avoidance. The block is one level, `torus_router`, in ASAP7, with
full scan and clock gating, and is delivered in two revisions from one frozen,
scan-inserted netlist: `base` (44% utilization) and `narrow` (an east strip
removed, 48%). Release 1.0 is signed off in both revisions. Release 1.1 adds
ECO 1, which lets an APB write clear an error counter and adds spare cells,
as a functional ECO on the routed release 1.0 layouts. It is built and
checked in both revisions but not yet signed off (see Release 1.1).

![Routed base layout](doc/layout.png)

The picture shows the routed `base` layout of run R17 (RTL of commit f50cebb,
flow of commit 4ac7571), which R21 and R25 rebuilt from clean checkouts to
the same DEF; `make doc/layout.png` makes it.
[doc/layout_placed.png](doc/layout_placed.png) shows the same layout placed,
with cells and banks and no wires. Only registers keep their unit's name in
the flat netlist, so the registers of each unit are coloured as listed below,
and all other cells are grey.

| Colour | Registers |
|---|---|
| bright green | input units (`g_input`) |
| yellow | output units (`g_output`) |
| pale green | arrival queues of the buffer controller (`u_buffer_ctrl.g_arrival`) |
| pink | departure queues of the buffer controller (`u_buffer_ctrl.g_departure`) |
| orange | link table (`u_buffer_ctrl.g_link`) |
| olive | switch allocator (`u_switch_alloc`) |
| brown | write crossbar (`u_write_xbar`) |
| dark blue | read scheduler (`u_read_sched`) |

![ECO 1 on the routed base layout](doc/eco1_layout.png)

The second picture shows the routed `base` layout after ECO 1 (R30, commit
aab1ec9) without wires, with the 35 spare clusters and the cells that the
ECO added for the function in the colours of its legend; `make
doc/eco1_layout.png` makes it.

## Targets and results

The figures below come from runs R25 (`base`) and R26 (`narrow`), each a full
run of the sign-off command with `--record` on the routed layout of the frozen
RTL (commit f50cebb), which `make signoff` rebuilt in a clean clone of commit
168bd91 with an empty build folder (record
[R25 to R28 Release sign-off with the long run as an extra bench](runs/r13_extra_bench_signoff.rst)),
unless the row says otherwise. Their layouts are those of R17 to R22, DEF for
DEF, and every figure equals that of R21 and R22. The testbench figures come
from the sign-off runs' bench check.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | +48.7 ps (`base`), +53.9 ps (`narrow`) | sign-off slack | met |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +13.7 ps (`base`), +12.9 ps (`narrow`) | sign-off slack | met |
| APB clock | 100 MHz, asynchronous | crossings bounded by 1.25 ns, all listed and synchronizer-clean | sign-off sdc and crossings | met |
| Modes | functional, scan shift 100 MHz | both timed; shift setup +352.4 ps (`base`), +414.1 ps (`narrow`) at SS | sign-off slack | met |
| Port budgets X/Y, Z, east, APB | 625, 680, 812 ps, 4 ns | in the constraints, timed; timing models within every budget | sign-off sdc and slack, `make model-ports` | met |
| Port register skew, clock slew | within 62.5 ps of the mean, at most 60 ps at TT | 13.1 ps and 35.2 ps (`base`); 18.1 ps and 53.8 ps (`narrow`), port skew at SS | sign-off clocks | met |
| Throughput under a permutation, flits in and out per cycle | 8.0 and 8.0 | 8.0 and 8.0 | testbench `workload` run | met |
| Throughput when destinations change with every packet, inputs in step | 8.0 and 8.0 | 8.0 and 8.0 | testbench `shuffle` run | met |
| Throughput when destinations change with every packet, inputs out of step | 8.0 and 8.0 | 7.82 in, 7.77 out | `shuffle_offset` run, `make known-misses` (four-state simulator, CI on commit 168bd91) | open |
| Head latency | at most 8 cycles | 6 cycles | testbench `latency` run | met |
| Cells | about 50,000 (bound 150,000) | 67,480 after synthesis | sign-off size | met |
| SLVT share | at most 35% of cells | 3.8% (`base`), 3.2% (`narrow`) of the routed cells | own check | met |
| Outline | die 1.5:1 at 44%, `narrow` 48% | die 225.99 x 150.66 um (1.5:1), core at 43.85%; `narrow` die 207.20 x 150.66 um, core at 48.00% | own check | met |
| Die area | at most 34,048 um2 (`narrow` at most 31,217 um2) | 34,048 um2 (`base`), 31,216 um2 (`narrow`) | sign-off goals | met |
| Signal layers, supply layers | M1 to M7, M8 and M9 | signals on M2 to M7, supplies on M8 and M9 | sign-off routing | met |
| Static IR drop | 3% per rail, 5 mW per bank | 1.7231% VDD, 1.4896% VSS (`base`); 1.7014%, 1.4986% (`narrow`) | sign-off ir | met |
| Power at the workload | (recorded) | 86.87 mW (`base`), 86.57 mW (`narrow`), `lockstep` run, TT | sign-off power | recorded |
| Full scan, 9 chains | every flop but the reset synchronizers | 16,421 flops on 9 chains, stitched once, the same order in both revisions, shifted on the scan netlist and both routed netlists | own check | met |
| One netlist for both revisions | only sizing, buffering and swaps of like pins | frozen logic against the scan netlist (`base`) and against the routed `base` with its pin order (`narrow`) | sign-off frozen | met |
| Clock-domain crossings | listed schemes only | none unlisted | sign-off crossings | met |
| DRC, LVS | no marker beyond a stock block's | 0 markers (258 rules), LVS clean, in both revisions | sign-off drc and lvs | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 and 19 of 20 with the `header_top` run as an extra bench (R25, R26); 28 of 30 and 18 of 20 by the design's own bench alone, which the release bars count (R27, R28) | sign-off coverage and mutants | met |
| Error counters | ERR_HDR and ERR_CREDIT stop at 0xFFFF | every input's ERR_CREDIT held at 65,535 (`errors` run), every ERR_HDR at 65,535 (`header_top`) | `errors` run (sign-off bench, R25 and R26); `header_top` run (sign-off extra bench, R25 and R26; `make long-runs` in the four-state simulator, CI on commit 168bd91) | met |

## What is closed and what is open

The RTL was frozen at commit 103427e and reopened for the lane change of the
central buffer, because the `shuffle` run carried only 5.04 of 8.0 flits out
per cycle under destinations that change with every packet (DR-25). Every
chunk now lays flit k in bank k, each input stages its flits for its write
turn, each output reads in a turn of its own, and a packet whose output is
idle passes the banks. The change was reviewed once more (DR-28 to DR-40 of
the design review), modelled (`make model`), built and benched. The RTL is
frozen again at commit f50cebb.

Both revisions are built from one scan-inserted netlist, whose chains are
stitched once before either floorplan, and the layout keeps its logic. The
base die is exactly 1.5:1 with the core at 43.85%, rounded to whole row pairs
from 44%; `narrow` keeps the height and the north, south and west pins and
takes 18.79 um off the east edge, at 48.00%. The bank rows stand apart by a
corridor, which took the tightest global-route spot from 124% to 118%, and
the core M5 straps stand every 5.4 um.

Sign-off: `make signoff SIGNOFF_ARGS=--record` ran end to end from a clean
clone of commit 168bd91 with an empty build folder. That commit adds only the
`header_top` run as an extra bench of both sign-off configurations to the
commit 7c5ce37 of R21 to R24. It rebuilt both revisions to the same DEF files
as R17 to R22, and R25 (`base`) and R26 (`narrow`) each end in SIGNOFF PASS
(29 checks passed; antenna, rebuilt, levels, faults and record not
applicable, the last because `--record` writes the figures, which equal
those of R21 and R22). The own checks ran inside the same target and
passed: scan shift and chain order on the scan-inserted netlist and on both
routed netlists, four-state reset, utilization, the routed SLVT share, the
`narrow` pin comparison and its fault case, and the timing models of both
revisions against the port budgets. The release bars (`signoff run --release`) then
ran on the same layouts in the same clone, in runs of their own, R27
(`base`) and R28 (`narrow`), and both end in SIGNOFF PASS. The sign-off
command does not record figures in a run with the release bars, so the
recorded runs and the release runs are separate.

Open items:

* The out-of-step `shuffle_offset` run misses eight flits per cycle: inputs
  take 7.82 and outputs carry 7.77, the messaging-unit inputs 0.93 and 0.95.
  An injected chunk that queues behind other inputs' packets returns its
  credit late. Over the run's window the credit loops reach 45 cycles on
  `mu0` and 53 on `mu1`, beyond the 32 cycles that the injection pool of four
  chunks covers, and the first slot missed is one of `mu1` at cycle 511,
  while every output's trail is within its bound. About eight chunks would
  be needed. The buffer budget stays at 128 chunks, the largest that the
  requirements allow, and the link rules' reservation floor takes 120 of them
  on the torus inputs, so this is a miss of the design at the injection ports
  (DR-41 of the design review, the specification's Section 5.3). The
  interface (Section 3.4) states the rate that the pool sustains against a
  chunk's credit loop. The run stays out of the sign-off bench, runs under
  `make known-misses` (in CI too) with full rate still asserted on every
  input, and has its own row in `signoff/pending`. A derivative with deeper
  two-port banks would close it.
* The placed setup is -87 ps (`base`) and -150 ps (`narrow`) before the clock
  tree, beyond the 5% of the period (62.5 ps) that the placed design should
  keep. The worst placed path in both revisions runs from a bypass register
  of the allocator through the bypass choice and the grant into a departure
  queue's emptiness flag, 35 and 38 cells deep. In `narrow` the register of
  input `yp`, its first decoding gate and the flags of output `zm` stand far
  from the grant logic, so the path crosses the core three times (391 um of
  cell-to-cell distance against 283 um in `base`, record
  [R21 and R22 Release sign-off of both revisions](runs/r12_release_signoff.rst)).
  The clock tree stage's repair closes it, and sign-off passes, but that allocation
  loop is the first thing to shorten in a later speed job.

Other known weaknesses:

* Mutants 4, 28 and 111 survive the sign-off mutant check (28 of 30 and 19
  of 20 caught in R25 and R26). All three are argued equivalent, not proved
  by a tool. The invariants that the arguments rest on are asserted
  by checkers bound into the RTL, in every run of the four-state simulator
  and in CI, but not in the sign-off command's runs, whose design check
  fails a bench that binds into the design.
* Mutant 106 (the ERR_HDR saturation of input 4) is caught only by the
  `header_top` run, which takes 530,431 cycles (about 19 s in the sign-off
  simulator) because a bad header counts at most once in eight cycles. The
  design's own bench cannot reach the counter's top within its 40 s: its
  twelve runs take 21.6 s on an idle machine and up to 36.0 s in sign-off
  runs, the counters are read-only and cleared only by a core reset, and the
  bench may not reach inside the design. The run is therefore an extra bench
  of both sign-off configurations, which the mutant check counts, but the
  release bars count only the design's own bench, so under them 106 stays a
  survivor (18 of 20 in R27 and R28). The design review lists each mutant,
  Section 2.
* CI takes longer than its aim of 20 minutes at eight threads: 24.7
  minutes on commit 168bd91 alone on the machine and 26.6 minutes beside a
  sign-off run, against 18.7 to 20.8 minutes before the extra bench, and
  37.4 minutes on commit fc2d7ed, with the checks of ECO 1, beside two
  sign-off runs (see Building and testing).
* The patched bench's twelve runs take 33.1 s in the sign-off command's
  simulator one after another, and 36.7 s inside a sign-off run, against
  their 40 s (record of R29 to R33).
* The `header_top` run prints its summary line ("ERR_HDR of every input
  held at 65535") before its errors are judged, so a failing run prints it
  too; the run still ends in BENCH FAIL, which is what every check reads
  (record of R25 to R28).
* The sign-off bench's twelve runs took 29.4 s to 36.0 s of their 40 s
  budget in R21 to R28, each on a machine shared with another sign-off run
  or CI, against about 24 s before the counter saturation was added.
* The bench's buffer cycling reads 992 of the 1,024 pairs of output and
  chunk through the link table, as counted by a probe outside the
  repository. The 32 left are chunks taken only when the buffer is exactly
  full.
* The global route reports tracks over the capacity that it holds back over
  the banks (403 in `base`, 609 in `narrow`), though no gcell edge is short
  of real tracks and detailed routing ends with 0 markers.
* The allocation model grants the bypass only in a head's first cycle and
  taps the second staging register; the RTL's second cycle (DR-32) is covered
  by the testbench alone.
* The timing models and every figure that rests on the banks' typical-only
  view are estimates. The kit's extraction rules hold one corner, which
  serves both timing corners, as in sign-off.
* There is one level, so flat timing across a hierarchy does not apply.

## Release 1.1 (ECO 1), in progress

Release 1.1 is release 1.0 with ECO 1 (design review DR-42 to DR-45, the
specification's Section 10.2 to 10.7). The RTL stays frozen at commit
f50cebb and the release 1.0 flow as it is: the RTL and testbench changes are
one patch, `eco/eco1.patch`, which make applies to a copy in
`build/eco1/src`, and the layout is a scripted ECO stage on each revision's
routed release 1.0 database (`flow/8_eco1.tcl` and `flow/9_eco1_timing.tcl`).
The sign-off configurations are `signoff/torus_router_eco1.toml`
(`torus_router-base-eco1`) and `signoff/torus_router_narrow_eco1.toml`
(`torus_router-narrow-eco1`). The figures below come from the ECO builds of
commit aab1ec9, R30 (`base`) and R31 (`narrow`), and the sign-off runs on
them with the bench of commit fc2d7ed (record
[R29 to R33 ECO 1 on both revisions](runs/r14_eco1_signoff.rst)). Those ran
in a working checkout, not yet from a clean clone.

| Figure | `base` | `narrow` | Source |
|---|---|---|---|
| Setup, `func` at SS | +40.5 ps (release 1.0 +48.7) | +43.2 ps (+53.9) | sign-off slack |
| Hold, `func` at FF | +12.7 ps (+13.7) | +10.8 ps (+12.9) | sign-off slack |
| Static IR drop, VDD | 1.7231% (1.7231%) | 1.7014% (1.7014%) | sign-off ir |
| Power, `lockstep` at TT | 86.93 mW (86.87) | 86.64 mW (86.57) | sign-off power |
| Cells added, of them spares | 2,838, 875 | 2,864, 875 | sign-off frozen |
| Cells removed, moved or resized | 858, 0, 0 | 858, 0, 0 | sign-off frozen |
| Nets rerouted | 4,380 (at most 4,800) | 5,600 (at most 6,200) | sign-off frozen and goals |
| Scan | 9 chains, 21 flops inserted by list, 70 spare flops off the chains | the same | own check |
| Pins against `base` | | 0 of 1185 differ | own check |
| Coverage, mutants | 100% and 100%; 28 of 30, control 19 of 20 (18 of 20 by the design's own bench) | 100% and 100%; 28 of 30, control 19 of 20 (18 of 20 by the design's own bench) | sign-off coverage and mutants |

Closed for release 1.1: the interface and specification, the patch, the ECO
stage of both revisions with the spare cells, equivalence with the
resynthesized patched netlist, the crossings of the new signals, the frozen
tables and goals, and every sign-off check but record on both ECO layouts.
R33 (`narrow-eco1`) passed 29 checks and failed only record, which needs the
row of `runs/signoff.csv` that only `--record` writes. R32 (`base-eco1`)
passed 25 and failed record and clocks, sdc, constrained and exceptions,
whose one timing audit ran past its one-hour time-out on a machine loaded
with a second sign-off run and CI; those four passed on the same layout in
R30, and the ECO configurations now give their tools twice the time. The
first ECO build failed equivalence and the parasitics, which commit aab1ec9
fixed at their causes (new flops on gated clock leaves, and names that the
database keeps escaped), and the first bench found the interface wrong about
a write just after `rst_n`, which commit 0b534a0 corrected (the record gives
both).

Open for release 1.1: one end-to-end `make signoff SIGNOFF_ARGS=--record`
in a clean clone with an empty build folder, the release bars of both ECO
configurations, `runs/signoff.csv` with the ECO's figures, and the tag
`v1.1`. The ECO of `narrow` has so far been built at four layout threads,
and `make signoff` builds it at six, so its figures may change there.
The bench cannot tell at the pins whether a clear keeps an error counted in
its own core cycle (see the record).

## Release 1.0

Release 1.0 is commit 661c49c, tagged `v1.0`. It holds
the frozen RTL of commit f50cebb, the flow of commit 7c5ce37 (whose layouts
equal those of R17 and R18, DEF for DEF), both revisions' sign-off
configurations of commit 168bd91 and the hand-off views that `make views`
builds for each revision: the merged GDS, a LEF abstract, Liberty timing
models at the slow and fast corners, the netlist, the SPEF and the SDC of
both modes. Sign-off ran on commit 168bd91. The release commit adds only
records and documents to it (`runs/`, `doc/` and this README), none of which
the sign-off command or the build reads. The runs behind every figure are
R25 and R26 (`make signoff`, with the own checks), R27 and R28 (the release
bars), and the four-state bench runs of Section 11.1 of the specification.
It is built from a checkout of `v1.0` by `make signoff`. Later commits keep
its RTL and layout flow, so `make finish release-views` of each revision
still rebuilds its layouts to the same final DEF files, as the rebuild
ahead of R29 showed (md5 75fec7c1 and 2014fe41).

Signed off: both revisions, `base` and `narrow`, each with SIGNOFF PASS in
the recorded run and under the release bars. Open: the out-of-step
`shuffle_offset` run at the injection ports (DR-41, a miss of this design
at the 128-chunk buffer) and the placed setup before the clock tree. Under
the release bars mutant 106 counts as a survivor, since they count only the
design's own bench (see the known weaknesses). The integration notes are in
[Penwortham-RTR Integration Notes](doc/integration.rst), and the changes
since the first signed-off layout in
[Penwortham-RTR Release Notes](doc/release_notes.rst).

## Building and testing

The test command of the project is

    make ci

which runs, in order: the sign-off command's lock, design, testbench,
coverage and mutant checks; the testbench in the four-state simulator with
the invariant checkers; the known misses; the long runs; synthesis, scan insertion,
floorplan and global placement with the flow's constraint, macro and supply
checks and the floorplan check; the equivalence check of the placed netlist
against the RTL; the sign-off command's early checks on the placed
layout; and, for release 1.1, the lock, design and bench checks of the
`torus_router-base-eco1` configuration on the patched copy. `.ci/run`
installs what it needs and calls it. CI aims at 20 minutes, and release 1.1
bounds it at 30. In a clean clone of commit fc2d7ed with an empty HOME at
eight threads it took 2,243 s (37.4 minutes), beside two sign-off runs at
twelve jobs on the 15 cores, so the 30-minute bound has not been shown:
no run of release 1.1's CI on an otherwise idle machine has been made. In a clean clone with an empty HOME at eight threads it took 1,479 s
(24.7 minutes) on commit 168bd91 alone on the machine, of which the sign-off
command's function checks took 948 s, most of it the mutant check, and its
early checks on the placed layout 392 s; and 1,595 s (26.6 minutes) on the
same commit while the sign-off run R25 shared the machine. The extra bench
(`header_top`) of that commit costs three to five minutes: the function
checks took 875 s with it and 695 s without it, in two trial runs at eight
jobs on an otherwise idle machine.
Before it, CI took 1,119 s (18.7 minutes) on commit 7c5ce37, while `make
signoff` shared the machine, and 1,250 s (20.8 minutes) on commit c4e2858
alone on the machine, with 10.6 minutes of function checks and 7.6 minutes
of early checks on the placed layout.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make scan` | synthesis to `build/synth/torus_router.v`, and the scan-inserted netlist beside it |
| `make place`, `cts`, `route`, `finish` | the layout flow by stage, one database per stage |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and the SDC of both modes in `build/VARIANT/views/`, and the same for both ECO revisions in `build/base-eco1/views/` and `build/narrow-eco1/views/` (`make release-views` builds only those of `VARIANT`) |
| `make eco1`, `make eco-views` | ECO 1 of both revisions on their routed release 1.0 databases, to GDS and pictures, and their views |
| `make eco-src`, `make eco-synth`, `make eco-sim` | the patched copy of the RTL and testbench, its synthesis, and its bench in the four-state simulator |
| `make eco-own-checks`, `make eco-check-scan-fault` | the own checks on both ECO layouts, and the scan check on a new `pclk` flop moved into a `clk` chain, which it must fail |
| `make eco-frozen`, `make eco-frozen-check` | writes the ECO configurations' `[frozen]` tables from the ECO stages' lists of removed cells, and compares them |
| `make VARIANT=narrow ...` | the same for the narrow revision |
| `make signoff` | both revisions of release 1.0 from a clean checkout to GDS and views side by side (six layout threads each) with the md5 of their final DEF files in the log, then ECO 1 of both, sign-off of each of the four with its own configuration, one after the other for memory (seven jobs each; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`; `SIGNOFF_RELEASE10=0` leaves release 1.0's sign-off runs out), and the own checks of all four layouts; logs in `build/signoff-logs/` |
| `make own-checks` | scan shift through every chain, no unknown control output after reset, utilization by the plan's definition, SLVT share |
| `make model-ports` | the timing models' port times against the port budgets |
| `make check-pins-fault` | the narrow pin comparison on a layout with one moved pin, which it must fail |
| `make congestion`, `make ir-drop` | a trial global route with a heat map, and the flow's own drop estimate, to compare layouts |
| `make model` | the protocol models, the first bubble rule's deadlock and the DR-30 fault (outside CI; needs the Debian package `rumur`) |
| `make known-misses` | the runs that fail on the design as built, each passing only while it fails as listed |
| `make long-runs` | the testbench runs too long for the sign-off bench (`header_top`, every ERR_HDR counter to 0xFFFF), in the four-state simulator |
| `make sim` | the testbench in the four-state simulator |

The project needs the installed sign-off command `signoff`, the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Yosys, Verilator and the team's synthesis, layout, simulation and equivalence
tools. Which tool runs each step, and their versions, are listed in
[Tools of the flow](tools/README.rst). `build/` is a scratch folder and is
never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for banks, clock gates and synchronizers |
| `macros/` | the behavioural model of the bank macro |
| `tb/` | the reference model and the self-checking top-level testbench |
| `constraints/` | functional and scan-shift constraints |
| `flow/` | the layout flow, one Tcl script per stage, and its settings |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, versions |
| `protocol/` | Murphi models of the link protocol, the allocation pipeline and an escape ring |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, protocol models and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
