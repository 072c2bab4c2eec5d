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

![layout](doc/layout.png)

The design is **not signed off**. The whole sign-off run on commit `d55ecab`
passed every check but one: `electrical` found four pins over the 0.75 ns slew
limit on the `scan_mode` net, which repair had skipped because both modes hold
it constant (worst `u_lane_clk_gate.u_cell/SCE`, 4.31 ns at ss). Commit
`5e2ce8a` repairs that net too. On its layout a partial run
(`--only electrical,slack,clocks`) passed all three groups, with setup
+0.960 ns at ss and hold +0.110 ns at ff, but no whole run has been made on it
yet, so the pending list is empty and the verdict is still to come. The
project's own checks passed on the layout of `d55ecab`. The RTL is frozen at
commit `a83566b`; a later RTL change needs a reason from a report, a review or
a failing test. The kit update is not yet carried through by ECO.

## Targets and results

Figures are from the whole sign-off run on commit `d55ecab` (run 05 in `runs/`),
except where a row names another source. Figures on paths through the SRAMs are
estimates, because the SRAMs have a typical timing view only.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup | 12.12 ns at ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | +0.952 ns at ss | met |
| hold | at ff_n40C_1v95, 0.05 ns uncertainty | +0.102 ns at ff | met |
| frozen setup margin | at least 0.3 ns at ss (plan) | +0.952 ns at ss | met |
| fabric clock, scan shift | 50 MHz; 25 MHz in shift | all modes and corners pass | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 4 pins over on `scan_mode`; none on `5e2ce8a` (partial run) | met on `5e2ce8a`, whole run to come |
| clock insertion and skew | at most 3.5 ns and 0.7 ns over all clk_core sinks with the SRAM pins | 3.194 ns and 0.558 ns at ss, derated (own check) | met |
| SRAM clock pins | no later than their read-data registers | 38 to 74 ps ahead at ss (own check) | met |
| port registers | within 0.5 ns of the mean arrival | 0.251 ns | met |
| cycles per event | at most 8,700 | 8,449 (workload run) | met |
| events per second | at least 6,000 | 9,765 | met |
| size | 38,000 cells planned, 76,000 ceiling | 41,391 logic cells (41,851 synthesized) | within the ceiling, +9% on plan |
| outline | 1.4 : 1, 45% starting utilization | 2,975.28 x 2,132.48 um die, 44.98% (own check) | met |
| static IR drop | at most 3% per rail, fed at the met5 strap ends, 4 mW per SRAM | 0.76% (13.7 mV) | met (estimate) |
| signal layers | met1 to met4 | routing check passes | met |
| DRC, LVS | no marker | pass | met |
| testbench, coverage, mutants | every run; 90% lines and branches; 85% and 70% | 11 runs; pass | met |
| scan | eight chains, full scan | 7 x 1,260 clk_core and 155 hclk flip-flops shift through (own check) | met |

Power on the workload run is 136.5 mW, SRAMs included.

## Open items

- The kit update (withdrawn cells, 10% more wire capacitance) is not yet
  carried through by ECO, and the hand-off views (LEF, Liberty, SPEF, pin
  order) are not yet built by the Makefile.
- The plan's aims for the clock tree (3.0 ns insertion, 0.4 ns skew) are missed
  at ss. The specification's limits are met.
- A core reset that lands after exactly 665 beats of an event have left makes
  the marker close a 666-beat packet, which the receiver keeps. The interface
  description states this limitation.
- Five mutant survivors cannot be shown by any test within the bench's budget;
  the verification notes list them with their reasons.

## Using it

You need the installed tools of the flow (see `tools/README.rst`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command of continuous integration |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages through placement |
| `make gds` | the layout through the final GDS |
| `make signoff` | the whole sign-off run and the own checks on the final layout |
| `make doc-picture` | the routed layout picture in `doc/` |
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
