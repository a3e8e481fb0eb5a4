# Penwortham-RTR

Penwortham-RTR is the adaptive router of one node chip in a 3D torus. It joins
the node to its six torus neighbours and to the node's messaging unit over
eight valid/credit ports of 64 bits each, at 800 MHz. Packets of one to four
64-byte chunks are switched by virtual cut-through through a shared central
buffer of 128 chunks in eight 128x64 two-port banks. Routing is minimal and
adaptive, with a dimension-order escape layer under bubble flow control and an
optional intermediate node for static fault avoidance. The block is one level,
`torus_router`, in ASAP7, with full scan and clock gating, and is delivered in
two revisions from one frozen netlist: `base` (44% utilization) and `narrow`
(an east strip removed, 48%).

![Routed base layout](doc/layout.png)

The picture shows the routed `base` layout of run R09 (flow of commit
786a105, frozen RTL of commit 103427e); `make doc/layout.png` makes it.

## Targets and results

The figures below come from runs R09 (`base`) and R10 (`narrow`), each a full
run of the sign-off command on the routed layout of the frozen RTL (commit
103427e) built with the flow of commit 786a105 (record
[runs/r07_frozen_signoff.rst](runs/r07_frozen_signoff.rst)), unless the row
says otherwise. The testbench figures come from the sign-off runs' bench check.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | +52.4 ps (`base`), +46.9 ps (`narrow`) | sign-off slack | met |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +14.4 ps (`base`), +14.3 ps (`narrow`), worst at FF | sign-off slack | met |
| APB clock | 100 MHz, asynchronous | crossings bounded by 1.25 ns, all listed and synchronizer-clean | sign-off sdc and crossings | met |
| Modes | functional, scan shift 100 MHz | both timed; shift setup +457.4 ps at SS | sign-off slack | met |
| Port budgets X/Y, Z, east, APB | 625, 680, 812 ps, 4 ns | in the constraints, timed | sign-off sdc and slack | met |
| Port register skew, clock slew | within 62.5 ps of the mean, at most 60 ps at TT | 20.2 ps, 38.4 ps (`base`); 14.6 ps, 32.2 ps (`narrow`) | sign-off clocks | met |
| Throughput under a permutation, flits in and out per cycle | 8.0 and 8.0 | 8.0 and 8.0 | testbench workload run | met |
| Throughput when destinations change with every packet | 8.0 out per cycle | 5.04 (0.56 to 0.67 an output) | `shuffle` run, `make known-misses` | open (DR-25) |
| Head latency | at most 8 cycles | 7 cycles | testbench latency run | met |
| Cells | about 50,000 (bound 150,000) | 53,741 after synthesis | sign-off size | met |
| SLVT share | at most 35% of cells | 3.0% (`base`), 3.4% (`narrow`) of the routed cells | own check | met |
| Outline | 1.5:1 at 44%, `narrow` 48% | core 196.83 x 131.22 um at 44.00%, die 205.47 x 139.86 um; `narrow` core 180.41 x 131.22 um at 48.00% | own check | met |
| Signal layers, supply layers | M1 to M7, M8 and M9 | signals on M2 to M7, supplies on M8 and M9 | sign-off routing | met |
| Static IR drop | 3% per rail, 5 mW per bank | 2.14% VDD, 1.90% VSS (`base`); 2.89%, 1.69% (`narrow`) | sign-off ir | met |
| Full scan, 9 chains | every flop but the reset synchronizers | 13,069 flops on 9 chains, shifted in both revisions | own check on the routed netlists | met |
| Clock-domain crossings | listed schemes only | none unlisted | sign-off crossings | met |
| DRC, LVS | no marker beyond a stock block's | 0 markers, LVS clean, in both revisions | sign-off drc and lvs | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 16 of 20 | sign-off coverage and mutants | met |

## What is closed and what is open

The RTL is frozen at commit 103427e. It carries the last changes that the
runs and the design review called for: escape packets charged four credits
(DR-24), a VC 0 hold for credit-starved packets (DR-26), output credit
counters that count from the core reset release (DR-27, already built, now
specified), a reset synchronizer bypass that case analysis cuts, and STATUS
bits registered ahead of their synchronizer. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, recorded in `runs/`
or in the design review, and CI measures coverage at every landing.

The frozen netlist gives a `base` core of 196.83 x 131.22 um at 44.00% and a
die of 205.47 x 139.86 um. The `narrow` revision keeps the height and takes
16.4 um off the east edge: core 180.41 x 131.22 um at 48.00%, die
189.05 x 139.86 um. Both are built from the same synthesis netlist with the
same scan flop rule; the chains are stitched by location in each layout.

Both revisions are signed off by the sign-off command: R09 (`base`) and R10
(`narrow`) each end in SIGNOFF PASS, with 28 checks passed and the rest not
applicable (no antenna rules in the kit, no frozen layout, rebuilt views,
hardened levels or project faults, and `record`, which these runs wrote to
`runs/signoff.csv`). They ran on the frozen RTL and the flow of commit
786a105. The full run took 71 minutes for `base` at six jobs, most of it the
timing audit. The margins are thin in two places: setup at SS is
+52.4 ps (`base`) and +46.9 ps (`narrow`), and `narrow`'s VDD drop is
2.89% against 3%, at the clock buffer of the bank block (its cause has not
been looked into). The
project's own checks ran on both routed netlists and passed (scan shift,
four-state reset, utilization, SLVT share, and the `narrow` pin comparison).
`signoff/pending` holds one own row, for the `shuffle` run.

One requirement is open. The buffer sustains eight flits in and out every
cycle under permutations (the `workload` run gives 8.0 and 8.0), but not when
destinations change from packet to packet: the `shuffle` run measures 5.04 of
8.0 flits out per cycle, 0.56 to 0.67 an output, because each read must use
the writing input's read slot (DR-25). The fix, which lays every chunk out
alike, stages the inputs and bypasses the banks for an idle output, is
described in the specification, Section 4.1, and is not built. The run fails
as listed under `make known-misses`, which CI runs, and has an own row in
`signoff/pending`. It stays out of the sign-off bench because the mutant
check needs every bench run to pass.

Other known weaknesses:

* The ring model shows the first bubble rule's deadlock only from the
  review's constructed case; it did not reach that case from an empty ring.
* Four mutants of control logic survive (a counter's saturation, an output's
  VC order that the specification leaves free, one link-table bit and one
  hold register that the bench argues changes nothing visible), and three of
  the general draw.
* The sign-off DRC check judges a sample of windows of each die, not every
  one. The supply drop is computed with the supplies at the M9 pins.
* The tightest global-route spot is over bank column 2, at 123 to 124% of
  capacity, though every routed layout since R06 has 0 markers.
* There is one level, so flat timing across a hierarchy does not apply. Skew
  and insertion delay at the port registers are sign-off's own figures
  (clocks check) and are not measured again by the project.

## Building and testing

The test command of the project is

    make ci

which took 10 minutes at eight threads in a clean clone (28 at three) and
runs, in order:
the sign-off command's lock, design, testbench, coverage and mutant checks;
the known misses; synthesis, floorplan and global placement with the flow's
constraint, macro and supply checks and the floorplan check; the equivalence
check of the placed netlist against the RTL; and the sign-off command's early
checks on the placed layout. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/torus_router.v` |
| `make place`, `cts`, `route`, `finish` | the layout flow by stage, one database per stage |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/VARIANT/views/` |
| `make VARIANT=narrow ...` | the same for the narrow revision |
| `make signoff` | both revisions from a clean checkout to GDS, sign-off of each, and the own checks |
| `make own-checks` | scan shift through every chain, no unknown control output after reset, utilization by the plan's definition, SLVT share |
| `make model` | the three protocol models and the first bubble rule's deadlock (outside CI; needs the Debian package `rumur`) |
| `make known-misses` | the runs that fail on the design as built, each passing only while it fails as listed |
| `make sim` | the testbench in the four-state simulator |

The project needs the installed sign-off command `signoff`, the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Yosys, Verilator and the team's synthesis, layout, simulation and equivalence
tools. Which tool runs each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and is never
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for banks, clock gates and synchronizers |
| `macros/` | the behavioural model of the bank macro |
| `tb/` | the reference model and the self-checking top-level testbench |
| `constraints/` | functional and scan-shift constraints |
| `flow/` | the layout flow, one Tcl script per stage, and its settings |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, versions |
| `protocol/` | Murphi models of the link protocol and the allocation pipeline |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review and protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
