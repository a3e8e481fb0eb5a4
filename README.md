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
removed, 48%). Release 1.0.1 mends three faults of release 1.0's RTL and is
laid out again in both revisions, `base` with release 1.0's outline and pins
and `narrow` with its east edge where its core holds the mended netlist at
48%; both revisions pass the sign-off command and the project's own checks
(runs R45 and R46). Release 1.1 adds ECO 1, which lets an APB write clear an
error counter and adds spare cells. Its patch applies to the mended RTL, but
its layout was built only on release 1.0's routed layouts and is not signed
off (see Release 1.1).

![Routed base layout](doc/layout.png)

The picture shows the routed `base` layout of release 1.0.1, as built by
runs R40 to R45 (commits 0537ba9, 47b8252 and 27dedfe, the same final DEF
file);
`make doc/layout.png` makes it.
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

The second picture shows the routed `base` layout of release 1.0 after ECO 1
(R30, commit aab1ec9) without wires, with the 35 spare clusters and the cells that the
ECO added for the function in the colours of its legend; `make
doc/eco1_layout.png` makes it.

## Targets and results

The figures below come from runs R45 (`base`) and R46 (`narrow`), each a full
run of the sign-off command with `--record` on the routed layout of the
mended RTL of release 1.0.1, which `make signoff` rebuilt in a clean clone of
commit 27dedfe with an empty build folder (record
[R44 to R46 Out-of-step offsets and the narrow outline](runs/r16_narrow_outline_signoff.rst)),
unless the row says otherwise. The final DEF files have md5 e2b5f878
(`base`, the same as R38 to R43) and e24913ea (`narrow`). The testbench
figures come from the sign-off runs' bench check.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | +91.7 ps (`base`), +60.3 ps (`narrow`) | sign-off slack | met |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +12.1 ps (`base`), +13.1 ps (`narrow`), both at FF | sign-off slack | met |
| APB clock | 100 MHz, asynchronous | crossings bounded by 1.25 ns, all listed and synchronizer-clean | sign-off sdc and crossings | met |
| Modes | functional, scan shift 100 MHz | both timed; shift setup +379.1 ps (`base`), +344.7 ps (`narrow`) at SS | sign-off slack | met |
| Port budgets X/Y, Z, east, APB | 625, 680, 812 ps, 4 ns | in the constraints, timed; timing models within every budget, slow and fast | sign-off sdc and slack, `make model-ports` | met |
| Port register skew, clock slew | within 62.5 ps of the mean, at most 60 ps at TT | 29.0 ps and 32.9 ps (`base`); 26.2 ps and 36.4 ps (`narrow`) | sign-off clocks | met |
| Throughput under a permutation, flits in and out per cycle | 8.0 and 8.0 | 8.0 and 8.0 | testbench `workload` run | met |
| Throughput when destinations change with every packet, inputs in step | 8.0 and 8.0 | 8.0 and 8.0 | testbench `shuffle` run | met |
| Throughput when destinations change with every packet, inputs out of step | 8.0 and 8.0 | 7.75 in, 7.72 out (`shuffle_offset`); 6.00 in and 5.99 out at worst over seeds 1 to 100 at the `out_of_step` run's own offsets (3, 23, 31, 5, 25, 2, 28 and 29 cycles for `xp` to `mu1`); other offsets go lower, to 5.89 in and 5.90 out over seeds 1 to 100 with offsets of 11, 1, 21, 29, 28, 15, 31 and 23 cycles and the messaging units in chunk cycles 5 and 6 (the testbench with its offsets changed), and no worst case over offsets is known | `make known-misses` in the four-state simulator (CI on commit 5d54edd); `make throughput-sweep` over seeds 1 to 100 (commit c86f528); the other offsets in run R44 | open |
| Head latency | at most 8 cycles | 6 cycles | testbench `latency` run | met |
| Cells | about 50,000 (bound 150,000) | 68,516 after synthesis | sign-off size | met |
| SLVT share | at most 35% of cells | 6.9% (`base`), 2.9% (`narrow`) of the routed cells | own check | met |
| Outline | die 1.5:1 at 44%, `narrow` 48% | `base` die 225.99 x 150.66 um (1.5:1, release 1.0's), core 217.35 x 142.02 um at 44.17%; `narrow` die 208.66 x 150.66 um, core 200.02 x 142.02 um at 48.00% | own check | met |
| Die area | at most 34,048 um2 (`narrow` at most 31,437 um2) | 34,048 um2 (`base`), 31,436 um2 (`narrow`) | sign-off goals | met |
| Signal layers, supply layers | M1 to M7, M8 and M9 | signals on M2 to M7, supplies on M8 and M9 | sign-off routing | met |
| Static IR drop | 3% per rail, 5 mW per bank | 1.72% VDD, 1.49% VSS (`base`); 1.73%, 1.49% (`narrow`) | sign-off ir | met |
| Power at the workload | (recorded) | 86.75 mW (`base`), 87.23 mW (`narrow`), `lockstep` run, TT | sign-off power | recorded |
| Full scan, 9 chains | every flop but the reset synchronizers | 16,485 flops on 9 chains, stitched once, the same order in both revisions, traced and shifted on the scan netlist and on both routed netlists (R45, R46) | own check | met |
| One netlist for both revisions | only sizing, buffering and swaps of like pins | frozen logic against the scan netlist (`base`) and against the routed `base` with its pin order (`narrow`) | sign-off frozen | met |
| Clock-domain crossings | listed schemes only | none unlisted | sign-off crossings | met |
| DRC, LVS | no marker beyond a stock block's | 0 markers, LVS clean, in both revisions | sign-off drc and lvs | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30, and 20 of 20 with the `header_top` run as an extra bench; 19 of 20 by the design's own bench alone | sign-off coverage and mutants | met |
| Error counters | ERR_HDR and ERR_CREDIT stop at 0xFFFF | every input's ERR_CREDIT held at 65,535 (`errors` run), every ERR_HDR at 65,535 (`header_top`) | sign-off bench and extra bench (R45, R46); `make long-runs` in the four-state simulator (CI on commit 5d54edd) | met |

## What is closed and what is open

The RTL was frozen at commit 103427e and reopened for the lane change of the
central buffer, because the `shuffle` run carried only 5.04 of 8.0 flits out
per cycle under destinations that change with every packet (DR-25). Every
chunk now lays flit k in bank k, each input stages its flits for its write
turn, each output reads in a turn of its own, and a packet whose output is
idle passes the banks. The change was reviewed once more (DR-28 to DR-40 of
the design review), modelled (`make model`), built and benched, and frozen
again at commit f50cebb for release 1.0. Three faults of that RTL were found
after its sign-off (DR-46 to DR-48) and are mended in the RTL of release
1.0.1 (commit 8b9e5a1), which is laid out again.

Both revisions are built from one scan-inserted netlist, whose chains are
stitched once before either floorplan, and the layout keeps its logic. The
base die is exactly 1.5:1, sized at 44% for release 1.0's netlist and rounded
to whole row pairs; `narrow` keeps the height and the north, south and west
pins and takes 17.33 um off the east edge, so that its core holds the
netlist that it lays out at 48% (outlines in the targets table). The bank
rows stand apart by a corridor, and the core M5 straps stand every 5.4 um.

Sign-off: `make signoff SIGNOFF_ARGS=--record SIGNOFF_SIDE_BY_SIDE=1` ran
end to end from a clean clone of commit 27dedfe with an empty build folder,
as runs R45 (`base`) and R46 (`narrow`), and passed. Both sign-off runs end
in SIGNOFF PASS, with 29 checks passed each and antenna, rebuilt, levels,
faults and record not applicable. The project's own checks on the routed
layouts pass in both revisions: scan shift through all nine chains, the
reset check, utilization (44.17% and 48.00%), the SLVT share and the timing
models' port times. The narrow floorplan check passes, with every north,
south and west pin where `base` has it, and the pin comparison fails on its
damaged input, as it must.

Open items:

* With the inputs out of step the router misses eight flits per cycle on
  every input. When every output is offered fresh permutations of 4-chunk
  packets at wide offsets, it carries 6.00 flits per cycle in and 5.99 out
  at worst over seeds 1 to 100 at the `out_of_step` run's own offsets (3,
  23, 31, 5, 25, 2, 28 and 29 cycles for `xp` to `mu1`), with the injection
  ports held to 0.52 and 0.60 and the torus inputs to 0.71 to 0.88 at seed
  5. Other offsets go lower, to 5.89 in and 5.90 out over seeds 1 to 100
  with offsets of 11, 1, 21, 29, 28, 15, 31 and 23 cycles and the messaging
  units in chunk cycles 5 and 6 (the testbench with its offsets changed,
  run R44), and no worst case over offsets is known. Over seeds 1 to 100 (`make
  throughput-sweep`), with torus senders that alternate VC 0 and VC 2, 51
  seeds settle at 6.00 to 6.64 flits in and 49 at 7.99 to 8.00; with
  senders that take VC 0 when they hold credit for the whole packet, all
  100 settle at 6.43 to 7.18. The `shuffle_offset` run takes 7.75 and
  carries 7.72. A chunk that waits on its output behind other inputs'
  packets returns its credit late, up to 74 cycles after its flit 0 on
  `mu1`, and the reservations cover a credit loop only while chunks do not
  queue. The buffer budget stays at 128 chunks, the largest that the
  requirements allow, and the link rules' reservation floor takes 120 of
  them on the torus inputs, so this is a miss of the design (DR-41 of the
  design review, the specification's Sections 5.3 and 11.1, the interface's
  Section 3.4). Both runs stay out of the sign-off bench and run under
  `make known-misses` (in CI too), which passes only while each fails with
  exactly its listed error lines, and each has a row in `signoff/pending`.
  A derivative with deeper two-port banks would close it.
* The placed setup is -73.0 ps (`base`) and -98.9 ps (`narrow`) before the
  clock tree, beyond the 5% of the period (62.5 ps) that the placed design
  should keep. The worst placed path in both revisions runs from a
  departure queue's room flag through the allocation into a departure
  queue's emptiness flag. The clock tree stage's repair closes it, and
  sign-off passes, but that allocation loop is the first thing to shorten
  in a later speed job.
* The release bars (`signoff run --release`) have not been run on the
  layouts of release 1.0.1, so release 1.0.1 has no tag; `v1.0` stays the
  last tagged release.

Other known weaknesses:

* Mutants 4 and 28 survive the sign-off mutant check (28 of 30 caught, and
  20 of 20 in control logic, R45 and R46; 19 of 20 by the design's own bench alone). Both are argued equivalent,
  not proved by a tool. The invariants that the arguments rest on are
  asserted by checkers bound into the RTL, in every run of the four-state
  simulator and in CI, but not in the sign-off command's runs, whose design
  check fails a bench that binds into the design. The design review lists
  each mutant, Section 2.
* The control mutant of the ERR_HDR saturation is caught only by the
  `header_top` run, which takes 530,432 cycles, because a bad header counts
  at most once in eight cycles. The run is an extra bench of both sign-off
  configurations, which the mutant check counts, but the release bars count
  only the design's own bench, 19 of 20.
* The bench's random pauses between chunks show a spare list's overflow at
  the pins only through the full buffer that follows the traffic in seeds 1
  and 2 of the `routing` run, and about one seed in twelve of that traffic
  does not overflow the old list at all. The directed case in `lockstep`,
  swept over the output's read turn, and the checker bound into the buffer
  controller in the four-state simulator are the dependable checks.
* The counter read across `rst_n` can see at the pins only a whole word
  that changes (a 0 returned too early in zero-delay simulation). It cannot
  see a torn value or a snapshot that is reloaded with the same value. The
  APB reset case accepts completion at the fourth or fifth `pclk` edge after
  `presetn` rises, because the synchronizer may take two or three edges. In
  release 1.1 only core resets of about 6.5 ns or less can show the old
  clear fault; the 10 and 20 ns cases pass on the old RTL too.
* The APB side's view of a core reset shorter than one `pclk` period is
  given in the Interface Specification, Section 6.2. This is as in release
  1.0.
* The release 1.1 patch drops a clear in the first 16 cycles after a core
  release, a window that needs 13 to 19 cycles at the nominal clocks. It and
  the configuration handshake's argument rest on the ratio of the two
  clocks.
* The known-miss gate holds each listed run to its exact figures and the
  exact `pclk` phase of its seed, so any change that moves a figure fails it
  until the list and the pending rows are updated. Its check of the outputs
  in `out_of_step` allows 448 flits, the most that the outputs can still
  hold at full rate, so an output shortfall of up to about 0.15 flits per
  cycle at full input rate is printed but not failed.
* The allocation model explores three lanes, one input that can stack spares
  and packets of one or four chunks on it, so the four-spare bound for every
  pair of input and output rests on the argument of the specification's
  Section 4.5 and on the testbench. `make model` needs the Debian package
  `rumur`, which is installed by hand.
* The bench's buffer cycling read 992 of the 1,024 pairs of output and
  chunk through the link table on the bench of release 1.0, as counted by a
  probe outside the repository, which has not been run on the bench of
  release 1.0.1. The 32 left are chunks taken only when the buffer is
  exactly full.
* CI took longer than its aim of 20 minutes at eight threads on release
  1.0, and 12.2 minutes on release 1.0.1 in a run whose synthesis and layout
  stages were unusually fast (see Building and testing).
* The sign-off bench's twelve runs took 18.7 s of their 40 s in
  the sign-off runs of release 1.0.1, on a machine with a second sign-off
  run beside them.
* The `header_top` run prints its summary line ("ERR_HDR of every input
  held at 65535") before its errors are judged, so a failing run prints it
  too; the run still ends in BENCH FAIL, which is what every check reads.
* The global route reports tracks over the capacity that it holds back over
  the banks (315 in `base`, 328 in `narrow`), though no gcell edge is short
  of real tracks and detailed routing ends with 0 markers.
* The allocation model grants the bypass only in a head's first cycle and
  taps the second staging register; the RTL's second cycle (DR-32) is covered
  by the testbench alone.
* The timing models and every figure that rests on the banks' typical-only
  view are estimates. The kit's extraction rules hold one corner, which
  serves both timing corners, as in sign-off.
* There is one level, so flat timing across a hierarchy does not apply.

## Release 1.0.1

Release 1.0.1 is release 1.0 with three faults of its RTL mended, laid out
again in both revisions by the unchanged flow, with one more pair of
exceptions in the layout's own constraints. The faults were found after
release 1.0's sign-off, at the ports and in the crossings, and each is a
finding of the design review with its test:

| Finding | Fault in release 1.0 | Mend |
|---|---|---|
| DR-46 | A packet banked with idle gaps between its chunks could give its input a fourth spare, and the three-entry spare list wrapped: chunks in use were given out again, packets were corrupted and chunks leaked | four-entry spare list with a three-bit count, the bound derived in the specification's Section 4.5 |
| DR-47 | `apb_pready` stayed high until the first `pclk` edge after `presetn` fell, so a transfer completed into registers in reset | `apb_pready` gated by the synchronized APB reset, held open in test mode |
| DR-48 | A core reset during a waiting counter read re-armed the snapshot, so a read could return a value that no counter held | handshake acknowledges that no reset of their own side clears while the request is up (Section 7.4) |

The RTL of release 1.0.1 is that of commit 8b9e5a1, which also holds the
testbench's new cases, the drifting `pclk` and the stricter known-miss
gate. The layout's constraints gain false paths from `test_mode` and
`presetn` to `apb_pready` and `apb_pslverr`, which the layout times with
`test_mode` free and neither sign-off mode sensitizes (commit 8721db0).
Neither exception is in the sign-off constraints, whose modes hold
`test_mode` by case analysis and time both ports. The `narrow` east edge
follows the netlist that it lays out, so release 1.0.1's `narrow` die is
1.46 um wider than release 1.0's, with its east pins moved with the edge
(commit 27dedfe). `make signoff` in a clean clone of commit 27dedfe with an
empty build folder builds it, and the figures above come from that run
(records [R34 to R43 The mended RTL of release 1.0.1](runs/r15_rtl_mends_signoff.rst)
and [R44 to R46 Out-of-step offsets and the narrow outline](runs/r16_narrow_outline_signoff.rst)).

## Release 1.1 (ECO 1), in progress

Release 1.1 is ECO 1 (design review DR-42 to DR-45, the specification's
Section 10): an APB write clears an error counter, and spare cells are
added. Its RTL and testbench changes are one patch, `eco/eco1.patch`, which
make applies to a copy in `build/eco1/src`. The ECO was built as a scripted
stage on the routed release 1.0 databases of both revisions
(`flow/8_eco1.tcl` and `flow/9_eco1_timing.tcl`) and checked there, runs R29
to R33 (record [R29 to R33 ECO 1 on both revisions](runs/r14_eco1_signoff.rst)),
but not signed off: the end-to-end `make signoff` with `--record`, the
release bars and the tag `v1.1` were still open.

The patch now applies to the RTL of release 1.0.1. Its RTL hunks were
rebased on the mends, and its clear was mended in the same way (DR-48): a
clear that reaches the core in the first 16 cycles after a core release is
dropped, so a core reset while a write waits no longer erases an error
counted after the release. `make eco-sim` runs the patched bench, whose
twelve runs pass. The ECO's layout stages, its `[frozen]` tables, its
change list `eco/eco1_changes.txt` and its sign-off configurations name
release 1.0's routed databases and netlist, so they are out of `make
signoff`, `make views` and CI until the ECO is built again on release 1.0.1.
Commit 0292406 runs them on release 1.0, as the record gives. One name of
the change list, the scan anchor `u_counter_sync.acknowledge`, is a
different cell in the mended netlist, because that flop no longer has a
reset.

## Release 1.0

Release 1.0 is commit 661c49c, tagged `v1.0`. It holds
the frozen RTL of commit f50cebb, the flow of commit 7c5ce37 (whose layouts
equal those of R17 and R18, DEF for DEF), both revisions' sign-off
configurations of commit 168bd91 and the hand-off views that `make views`
builds for each revision: the merged GDS, a LEF abstract, Liberty timing
models at the slow and fast corners, the netlist, the SPEF and the SDC of
both modes. Sign-off ran on commit 168bd91. The release commit adds only
records and documents to it (`runs/`, `doc/` and this README), none of which
the sign-off command or the build reads. The runs behind its figures are
R25 and R26 (`make signoff`, with the own checks), R27 and R28 (the release
bars), and the four-state bench runs of the specification at that commit.
It is built from a checkout of `v1.0` by `make signoff`, to the final DEF
files of md5 75fec7c1 (`base`) and 2014fe41 (`narrow`). It has the three
faults that release 1.0.1 mends (DR-46 to DR-48), the first of which
corrupts packets whose chunks arrive with gaps between them, so release
1.0.1 replaces it.

## Building and testing

The test command of the project is

    make ci

which runs, in order: the sign-off command's lock, design, testbench,
coverage and mutant checks; the testbench in the four-state simulator with
the invariant checkers; the known misses; the long runs; synthesis, scan insertion,
floorplan and global placement with the flow's constraint, macro and supply
checks and the floorplan check; the equivalence check of the placed netlist
against the RTL; and the sign-off command's early checks on the placed
layout. `.ci/run` installs what it needs and calls it. CI aims at 20
minutes. The landing of commit 4754218 passed CI in 724 s. The landing of commit 0292406, whose CI also ran ECO 1's lock, design and bench checks, passed CI in 1,693 s (28.2 minutes). On commit 5d54edd, of release 1.0.1, CI passed in a clean clone with an empty HOME at eight threads in 732 s (12.2 minutes), alone on the machine, with its known misses failing as listed. Its synthesis and layout stages then took a few minutes, as did those of R42, R43, R45 and R46, against most of the 4,753 s of R38 and R39 on the same inputs; why is not established, so a first run on another machine may take longer. In a clean clone with an empty HOME at eight threads it took 1,479 s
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
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and the SDC of both modes in `build/VARIANT/views/` |
| `make eco1`, `make eco-views` | ECO 1 of both revisions on their routed databases, to GDS and pictures, and their views; outside `make signoff` and CI, and made for release 1.0's databases, on which commit 0292406 runs them |
| `make eco-src`, `make eco-synth`, `make eco-sim` | the patched copy of the RTL and testbench, its synthesis, and its bench in the four-state simulator |
| `make eco-own-checks`, `make eco-check-scan-fault` | the own checks on both ECO layouts, and the scan check on a new `pclk` flop moved into a `clk` chain, which it must fail |
| `make eco-frozen`, `make eco-frozen-check` | writes the ECO configurations' `[frozen]` tables from the ECO stages' lists of removed cells, and compares them |
| `make VARIANT=narrow ...` | the same for the narrow revision |
| `make signoff` | both revisions from a clean checkout to GDS and views side by side (six layout threads each) with the md5 of their final DEF files in the log, sign-off of each with its own configuration, one after the other for memory (seven jobs each; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars), and the own checks of both layouts; logs in `build/signoff-logs/` |
| `make own-checks` | scan shift through every chain, no unknown control output after reset, utilization by the plan's definition, SLVT share |
| `make model-ports` | the timing models' port times against the port budgets |
| `make check-pins-fault` | the narrow pin comparison on a layout with one moved pin, which it must fail |
| `make congestion`, `make ir-drop` | a trial global route with a heat map, and the flow's own drop estimate, to compare layouts |
| `make model` | the protocol models, the first bubble rule's deadlock and the DR-30 fault (outside CI; needs the Debian package `rumur`) |
| `make known-misses` | the runs that fail on the design as built (`shuffle_offset`, and `out_of_step` at three seeds), passing only while each fails with exactly the error lines of `tests/cases/known_misses.txt` |
| `make long-runs` | the testbench runs too long for the sign-off bench (`header_top`, every ERR_HDR counter to 0xFFFF), in the four-state simulator |
| `make sim` | the testbench in the four-state simulator (`SIM_RUNS=+test=NAME,+seed=N` for other runs) |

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
