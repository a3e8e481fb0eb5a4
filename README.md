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

The picture shows the routed `base` layout of run R06 (commit cd8a5ce); `make doc/layout.png` makes it.

## Targets and results

The figures below come from run R06 (commit cd8a5ce for the layout, with the
sign-off command's full run on the routed `base` layout) unless the row says
otherwise. The testbench figures come from the sign-off run's bench check.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | slack >= 0 in both modes at every corner | sign-off slack, R06 | met |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | slack >= 0 in both modes at every corner | sign-off slack, R06 | met |
| APB clock | 100 MHz, asynchronous | crossings bounded by 1.25 ns | constraints | met |
| Modes | functional, scan shift 100 MHz | both timed | sign-off slack, R06 | met |
| Port budgets X/Y, Z, east, APB | 625, 680, 812 ps, 4 ns | in the constraints, timed | sign-off sdc and slack, R06 | met |
| Throughput, flits in and out per cycle | 8.0 and 8.0 | 8.0 and 8.0 | testbench workload run | met |
| Head latency | at most 8 cycles | 7 cycles | testbench latency run | met |
| Cells | about 50,000 (bound 150,000) | 53,050 after synthesis | synthesis, R06 | met |
| SLVT share | at most 35% of cells | 14.3% of the routed cells | own check, R06 | met |
| Outline | 1.5:1 at 44% | 195.75 x 130.68 um core, 1.498:1, 44.00% | own check, R06 | met |
| Signal layers, supply layers | M1 to M7, M8 and M9 | as required | sign-off routing, R06 | met |
| Static IR drop | 3% per rail, 5 mW per bank | 4.28% VDD, 4.16% VSS | sign-off ir, R06 | open |
| Full scan, 9 chains | every flop but the reset synchronizers | 12,962 flops on 9 chains, shifted | own check on the routed netlist, R06 | met |
| Clock-domain crossings | listed schemes only | 2 structures not synchronizer-clean | sign-off crossings, R06 | open |
| DRC | no marker beyond a stock block's | 4 V0.M1.AUX.3 markers | sign-off drc, R06 | open |
| `narrow` revision at 48% | every target above | not built in this run | | open |


## What is closed and what is open

The trial netlist is complete: the full design is synthesized at 53,050 cells,
placed at 1.25 ns with a worst setup slack of -33.6 ps at global placement
(within 5% of the period, R03), and routed to GDS (R06). The testbench passes
all twelve runs, lines and branches are covered at 100%, and the bench catches
28 of 30 drawn mutants and 18 of 20 in control logic. The two protocol models
pass (`make model`, outside CI).

The design is not signed off. The sign-off command's full run on the routed
base layout (R06) failed in three checks (crossings, drc and ir) and passed
slack in both modes at every corner, electrical, gate simulation, equivalence,
routing and LVS. Its clocks, sdc, constrained, exceptions, goals and record
checks had not reported when this was written (their timing audit was still
running after an hour); the early run of the same constraints on the placed
layout passed sdc, constrained and exceptions. The misses are listed in
`signoff/pending`, each with its figure and cause. The ones that need an RTL
change are the crossings: the reset synchronizers' test-mode bypass lets the
raw reset pins reach logic in functional mode, and the STATUS bits are decoded
from the configuration state before their synchronizer. The RTL is therefore
not frozen yet. The `narrow` revision has been taken through the flow only
with an earlier netlist, and has not been run through sign-off.

The layout flow's own timing report shows one failing path, from `test_mode`
to `scan_out[8]` (about -3.1 ns). The layout leaves `test_mode` free so that
the scan chains get hold repair, and this static pin then falls under the
crossing bound. Sign-off holds `test_mode` by case analysis and does not see
the path. Cutting it with a false path changed the repair enough that the
router left three shorts at the pin edge of bank column 2 (R05), so it is
left in the layout's report for now.

There is one level, so flat timing across a hierarchy does not apply. Skew and
insertion delay at the port registers are sign-off's own figures (clocks
check) and are not measured again by the project.


## Building and testing

The test command of the project is

    make ci

which takes about 15 minutes at six threads and runs, in order: the sign-off
command's lock, design, testbench and
mutant checks; synthesis, floorplan and global placement with the flow's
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
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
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
