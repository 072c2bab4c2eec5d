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

*The routed frozen layout of release 1.3 (`make doc-picture`, runs 20 and 21: the same DEF).*

The design is **signed off**. From a fresh checkout of release 1.3 (commit
`51b1d2c`), `make signoff` with the release bars gave SIGNOFF PASS at `xtc`
(the frozen design) and at `xtc_eco` (the ECO onto the updated kit), every own
check passed on both, and the idle runs of both designs met their power bound
(run 21). Release 1.3 gates the clocks of every SRAM port and of the units that
sit idle between events, which takes the idle power from 104.7 to 41.4 mW and
the workload power from 137.4 to 105.9 mW with no change of function,
throughput or timing margin. The RTL is frozen at commit `f9f7bdc`, which
moved the freeze for these clock gates.

## Targets and results

Figures are from the release run of release 1.3 (run 21, commit `51b1d2c`,
rebuilt from a fresh checkout). Figures on paths through the SRAMs, and power
and IR drop, are estimates, because the SRAMs have a typical view only.

| target | specification | frozen design | ECO, updated kit | status |
|---|---|---|---|---|
| core clock, setup | 12.12 ns at ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | +0.903 ns | +0.863 ns | met |
| hold | at ff_n40C_1v95, 0.05 ns uncertainty | +0.094 ns | +0.146 ns | met |
| setup kept for the ECO | at least 0.3 ns at ss (plan) | +0.903 ns | | met |
| fabric clock, scan shift | 50 MHz; 25 MHz in shift | every mode and corner passes | every mode and corner passes | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | none over | none over | met |
| clock insertion delay | at most 3.5 ns over all clk_core sinks with the SRAM pins (own check); 3.2 ns frozen and 3.4 ns on the ECO aimed at | 3.020 ns at ss | 3.160 ns at ss | met |
| clock skew | at most 0.7 ns, same sinks; 0.55 ns frozen aimed at | 0.432 ns | 0.475 ns | met |
| clock-pin slew | at most 150 ps at tt_025C_1v80 (sign-off); 140 ps aimed at | 132.0 ps | 135.5 ps | met |
| SRAM clock pins | no later than their read-data registers | all ahead at every corner | all ahead at every corner | met |
| cycles per event | at most 8,700 | 8,449 | 8,449 | met |
| events per second | at least 6,000 | 9,765 | 9,765 | met |
| outline | 1.4 : 1, 45% at the floorplan, fixed at RTL freeze | die 2,975.28 x 2,132.48 um, 45.03% | same die | met |
| static IR drop | at most 3% per rail, fed at the met5 strap ends, 4 mW per SRAM | 0.53% (9.5 mV) | 0.53% (9.5 mV) | met |
| signal layers | met1 to met4 | routing check passes | routing check passes | met |
| DRC, LVS | no marker | pass | pass | met |
| power, workload | at most 125 mW at tt (goal of the configuration) | 105.93 mW | 106.94 mW | met |
| power, idle stretch | at most 55 mW at tt (goal of the idle configuration) | 41.38 mW | 41.64 mW | met |
| withdrawn cells | none left in netlist, DEF and GDS | | none (own check) | met |
| SRAMs and standard cells in place | every SRAM, at least 95% of cells | | every SRAM, 55,596 of 55,596 logic and clock cells (100%) | met |
| testbench, coverage, mutants | 12 runs; 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99.6% branches, 28 of 30 and 17 of 20 | same RTL | met |
| scan | eight chains, full scan (own check) | every chain shifts | every chain shifts | met |
| size | about 38,000 cells | 42,582 synthesized cells | | +12% on the estimate |

Over the idle stretch (clocks running, corrector started, no event) 32 mW of
the 41.4 mW is the 4 mW a macro that the specification charges for the SRAMs
whatever they do. The breakdown of both power figures by part is in run 20.

## Release 1.3

Release 1.3 is commit `51b1d2c`. Since 1.2 it has:

- clock gates on the sixteen SRAM ports, each open in the cycles in which its
  port is selected and in the cycle after, so that the macro registers the
  deselect, and on each SRAM's read-data registers;
- clock gates on the adaptation unit with its divider and the cross-lane sum,
  on the input unit's baseline ring and on the packer, each enabled by the OR
  of every load of the registers behind it, with assertions in both
  directions (the gating tables are in the specification's section Scan and
  clock gates);
- a tree by level in which each port gate stands at its pin as a leaf, each
  data gate and unit gate is copied at the pre-leaf level (308 gates and
  copies), light leaves may be delay buffers, and sizes are balanced from the
  fastest up; the leaves' clock-pin slew at typical is 132.0 and 135.5 ps,
  against 141.7 and 146.7 ps in release 1.2;
- the RTL freeze moved to `f9f7bdc`, with the idle power breakdown of run 19
  as its reason;
- power goals of 125 mW on the workload and 55 mW over the idle stretch in
  the sign-off configurations, and `make signoff` running the idle ones;
- the clock tree's settings in a file of their own, so that a change of them
  reruns the flow from the tree stage, and the SRAM's Liberty read last, so
  that the flow's port slews equal sign-off's (run 18).

Releases 1.0 (`c580cf5`), 1.1 (`5da3166`) and 1.2 (`65de570`) remain buildable
from their commits.

## Release 1.2

Release 1.2 is commit `65de570`. Since 1.1 it has:

- a core clock tree built by level to a written budget (run 16): a trunk of
  three strong inverters round TB0, three levels of strong inverters with a
  driver of its own at each branch point, and over each few leaves a strong
  buffer or one of 73 copies of the lanes' and the deconvolution stage's clock
  gates, so that every register is eight cells from the pin; light branches
  are sized to the latest pin. The insertion delay at ss fell from 3.481 to
  3.061 ns on the frozen design and from 3.673 to 3.189 ns on the ECO;
- equivalence proofs that pair the registers one to one and take each gate
  copy for the RTL's gate (verification notes);
- the flow's routed timing, of the frozen design and of the ECO, on SPEF
  extracted as sign-off extracts it, so that its clock figures equal the clock
  check's (run 15);
- `make clock-budget`, which sets the tree's budget beside the built tree.

Releases 1.0 (`c580cf5`) and 1.1 (`5da3166`) remain buildable from their
commits.

## Release 1.1

Release 1.1 is commit `5da3166`. Its layouts are those of release 1.0. Since
1.0 it has:

- hand-off SPEF and Liberty extracted in OpenROAD as the sign-off command
  extracts, held to sign-off's parasitics within 1% and its clock arrivals
  within 20 ps by the views' check (run 10);
- equivalence proofs of the final netlists of both designs, which are the
  netlists handed off, as steps of `make signoff`;
- the diagnosis of the clock tree (`make clock-diagnosis`, run 11), the tree
  structures that were tried (run 12), and the cause of the global route's
  intermediate overflow (run 13);
- the ECO's idle power.

Release 1.0 remains commit `c580cf5` and builds from it.

## Release 1.0

Release 1.0 is commit `c580cf5`: the RTL frozen at `2565451`, the flow, the
ECO on the updated kit and the hand-off views of both designs. From a fresh
checkout, `make signoff` rebuilt both layouts and gave SIGNOFF PASS at `xtc`
and at `xtc_eco`, with every own check passing but the ECO's clock check.
`signoff run --release` then gave SIGNOFF PASS on both configurations. It is
released with that miss open and is not signed off (run 09).

## Open items

- The global route prints overflowing gcell edges in its intermediate rounds
  (9 in the last one on release 1.3, 5 on release 1.2) at the mouth of the
  channel between TB5 and CM1, where the host bus and the lane results meet.
  Its final table shows none and detailed routing is clean (run 13).
- The clock budget's wire model (a spanning tree at 0.16 fF a um) still falls
  short of the built tree at the lowest levels; the tree stage reads about
  0.25 ns above the plan, and the plan was not calibrated again.
- The sign-off command's RTL check proves 8,341 of 9,026 registers' next
  states and leaves the rest, products of the lanes, the adaptation unit and
  the deconvolution stage, to 64 random runs of 20,000 cycles. The project's
  equivalence proofs compare the outputs and SRAM pins that they feed
  (verification notes).
- Five mutants of the sign-off command survive (verification notes and run
  20). The lane-gate mutant is caught by the sequencer's assertions in every
  run, but the mutant check reads the RTL without assertions. The lost reset
  of the adaptation unit's `take_low` is new in release 1.3; no input can show
  it, because the register reloads a low flag on every edge of the reset.
- The lanes' and the deconvolution stage's gates are checked against their
  gating table only; the check that nothing behind a closed gate would change
  covers the gates of release 1.3.

## Hand-off views

`make views` writes the views of the frozen design to `build/views/frozen` and
those of the ECO to `build/views/eco`, checks them against each other, and
holds their parasitics to those of the sign-off run (run 10).
Each set holds the GDS, a LEF abstract, a Liberty timing model and SPEF at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist with and without
supply pins, a stand-alone SDC for each mode and the pin order
(`xtc_pins.csv`). The integration notes describe them.

## Using it

You need the installed tools of the flow (see `tools/README.rst`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command of continuous integration |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages through placement |
| `make gds` | the frozen layout through the final GDS |
| `make eco` | the kit update and the ECO on the frozen layout (`build/eco`) |
| `make views` | the hand-off views of both designs |
| `make signoff` | both layouts, both sign-off runs, the own checks and the idle power runs on both |
| `make doc-picture` | the routed layout picture in `doc/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make equiv-final`, `make equiv-eco` | equivalence of the frozen design's and the ECO's final netlists with the RTL |
| `make clock-diagnosis` | tables of the frozen clock tree at ss under the kit's and the updated rules |
| `make clock-budget` | the clock tree's budget beside the built tree, level by level (after `make clock-diagnosis`) |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |

Every build output goes to `build/`. A stage runs again only when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench, its open-items list and its generated cases |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and view scripts and settings, and the kit scripts |
| `eco/` | the ECO's stages on the frozen layout |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, verification notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
