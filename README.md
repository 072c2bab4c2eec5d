# Suining-XTC

Suining-XTC is the cross-talk and preamplifier-response corrector of a segmented
germanium digitizer node. It takes each validated event of one 36-segment
crystal and its core (37 traces of 72 samples) over a 64-bit valid/ready link,
forms every corrected channel from all 37 traces with a twelve-lane
multiply-accumulate array and the inverse cross-talk matrix, removes the
preamplifier decay, and sends the corrected event out on a second link. On
single-segment events it adapts that segment's column of the matrix. It is one
flat block on sky130 (sky130_fd_sc_hd) with eight 512x32 SRAMs, clocked at
82.5 MHz, with a 32-bit AHB-Lite slave.

![placement](doc/placement.png)

The design is **not signed off**. It has been synthesized and placed; the clock
tree, routing and the full sign-off run are the next work.

## Targets and results

Figures are from commit `87ee946` (run 01 in `runs/`) unless a row names
another run.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 12.12 ns at ss_100C_1v60 with 5% OCV | WNS +0.157 ns at placement, ideal clocks | placement met; routed timing not run |
| hold at ff_n40C_1v95 | no violation | not run | open |
| cycles per event | at most 8,700 | 8,449 (workload run) | met |
| events per second | at least 6,000 | 9,765 (8,449 cycles at 12.12 ns) | met |
| size | 38,000 cells planned, 76,000 ceiling | 42,325 logic cells | within ceiling, +11% on plan |
| outline | 1.4 : 1 at 45% starting utilization | 2,975.28 x 2,132.48 um die, 45.0% | met |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | no tree yet | open |
| static IR drop | at most 3% per rail | not run | open |
| signal layers | met1 to met4 | not routed | open |
| testbench | every run passes | 11 of 11 runs pass | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass | met |

## Using it

You need the installed tools of the flow (see `tools/README.rst`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command of continuous integration |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages through placement |
| `make picture` | the placement picture in `doc/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |

Every build output goes to `build/`. A stage runs again only when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, scan, power grid and placement scripts and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
