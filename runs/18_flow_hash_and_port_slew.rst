Run 18: the clock tree's stage hash, and port slew in the ECO's limit report
============================================================================

Both parts of this run started from a build of commit ``53ae7b4`` (release
1.2 and the records after it) by ``make gds``, copied into a build folder of
its own, and used ``LAYOUT_THREADS=4``. ``make eco`` on that copy with the
release's scripts gave the reference layouts, whose ``final.def`` files have
the md5 sums
``33215850ce468b27367c11263ff15fcd`` (frozen) and
``93a4a526775145832a23057a4c1439eb`` (ECO).

Clock tree settings
-------------------

``flow/config.tcl`` is hashed by every layout stage, so a change of a clock
tree setting ran the flow again from the floorplan. The settings were sorted
by the scripts that read them. ``flow/clock_plan.py`` and
``scripts/clock_tree_levels.tcl`` take their values as options and from the
environment, and read no settings file.

==================  ======================================================  ===========
settings            read by                                                 first stage
==================  ======================================================  ===========
floorplan, pins,    ``floorplan.tcl``, ``load.tcl``, ``antenna_fix.tcl``,   1_floorplan
routing layers      ``detail_route.tcl``, the abstract view,
                    ``eco/route.tcl``
power grid          ``floorplan.tcl``, ``pdn.tcl``                          1_floorplan
scan                ``scan_cells.tcl`` (through ``load.tcl``),              1_floorplan
                    ``scan_swap.tcl``, ``scan_stitch.tcl``
placement           ``global_place.tcl``                                    4_place
clock tree          ``clock_tree.tcl``, ``clock_levels.tcl``, the clock     7_cts
                    tree hook
timing repair       ``clock_tree.tcl``, ``global_route.tcl``,               7_cts
                    ``eco/repair.tcl``
antennas            ``global_route.tcl``, ``antenna_fix.tcl``               8_groute
decap and fill      ``detail_route.tcl``, ``finish.tcl``, the netlist       9_route
                    view, ``eco/changes.tcl``, ``eco/swap_cells.tcl``
==================  ======================================================  ===========

The clock tree group (``cts_*``, ``clock_structure`` and ``clock_plan_*``)
moved with its values to ``flow/clock_config.tcl``, which
``flow/clock_tree.tcl`` sources after ``load.tcl``. The hook and
``clock_levels.tcl`` are sourced from that script and see the same variables.
In the Makefile the file is an input of ``cts.hash`` alone, and that hash now
also takes ``CLOCK_STRUCTURE``, which the stage reads from the environment and
which no hash took before. No ECO stage and no view reads these settings, so
``eco/eco.mk`` and ``flow/views.mk`` are unchanged.

``make -n`` cannot show where the flow starts again. Every hash target
depends on ``FORCE`` and compares contents only when it runs, so a dry run
lists every stage whatever has changed. Instead, each case below ran on a
copy of the build folder with an exported copy of the scripts in which one
value was changed.

====  =========  ==========================================  ==============================================
case  scripts    change                                      hashes that changed
====  =========  ==========================================  ==============================================
A     53ae7b4    ``cts_leaf_slew`` 0.26 to 0.27              floorplan, scan, grid, place, stitch, cts
B     9dd946d    ``cts_leaf_slew`` 0.26 to 0.27              cts
C     9dd946d    ``tap_distance`` 14 to 13                   floorplan, scan, grid (``make floorplan``)
D     9dd946d    ``CLOCK_STRUCTURE=builder``                 cts (the hash target alone)
====  =========  ==========================================  ==============================================

Case A was stopped once 7_cts had started. In case B only 7_cts ran (210 s),
and its log showed the leaves' slew aim at 216 ps against 208 ps in the
reference build, so the new value reached the tree builder.

Because ``config.tcl`` itself changed, ``make gds eco`` then ran every stage
once more. All eight DEF and netlist files of the frozen stages and both
``final.def`` files came out equal to the reference byte for byte. The first
build after this commit will run the whole flow once for the same reason.

The other groups first read at 7_cts or later (timing repair, antennas,
decap and fill) stay in ``config.tcl``, because the ECO or the views read them
as well. A change of ``setup_margin`` or ``hold_margin`` still runs the flow
from the floorplan.

Port slew at hrdata[4]
----------------------

Run 15 found ``hrdata[4]`` at 0.78 ns against the SDC's 0.75 ns in the ECO's
``final_limits.rpt`` on release 1.1's layout, while sign-off's electrical
check passed. On this build's ECO, whose figures equal release 1.2's (run
17), the report lists no violator, but before the fix the port's slew still
read a third above its driver's in every scene:

=================  ==================  =========================
scene              ``hrdata[4]``       ``output13484/X`` (buf_1)
=================  ==================  =========================
slow, shift_slow   0.58 / 0.35 ns      0.43 / 0.26 ns
fast, shift_fast   0.26 / 0.12 ns      0.20 / 0.09 ns
=================  ==================  =========================

Slews are rise / fall. Corner, load and limit are the same in the flow and in
sign-off. Both time ss with the updated Liberty and the raised maximum rules,
with the SDC's ``set_load`` of 0.020 pF on every output (sign-off's port entry
asks for 20 fF and a buf_4 driver, as the SDC sets), ``set_max_transition
0.75`` on the design, and the SPEF read again after the SDC. The flow's SPEF
agrees with sign-off's extraction (run 15), and the port's wire is 15 um long
with 39 ohm.

What differs is the slew thresholds at the port. The timer states the slew of
a top-level port in the thresholds of the first Liberty read. ``load.tcl``
sorted the libraries by path, and in the ECO every path lies under
``build/``, so the SRAM's run-time copy in ``build/kit`` came first. The
SRAM's Liberty measures slew from 10% to 90% and the cells' from 20% to 80%,
so every port's slew was scaled by 80/60 = 4/3. The frozen flow reads the
kit's cell libraries under ``/opt/pdk`` first, because they sort ahead of
``build/``, and sign-off reads each corner's cell Liberty before the SRAM's,
so neither showed it. Run 15's 0.78 ns is 0.585 ns on the cells' thresholds.

The effect was reproduced in OpenROAD in a session at ss that reads the
layout, SPEF and SDC in sign-off's order. With the cell Liberty first,
``hrdata[4]`` rose in 0.4341 ns, equal to its driver. With the SRAM's Liberty
first it rose in 0.5788 ns.

``load.tcl`` now reads the cell libraries, sorted as before, and the SRAM's
view last. The frozen stages read the same order as before, and their DEF
and netlist files stayed byte for byte the same.

The worst slew that the ECO's repair stage logs before it repairs
(``build/eco/3_repair.log``) was a port before the fix::

    hrdata[21]                              0.75    0.61    0.14 (MET)

and is a cell pin after it::

    _56446_/A                               0.75    0.59    0.16 (MET)

=====================================  ==================  ==================
figure at ss unless noted              before              after
=====================================  ==================  ==================
``hrdata[4]``, flow                    0.58 / 0.35 ns      0.43 / 0.26 ns
``hrdata[4]``, sign-off's order        0.434 / 0.264 ns    0.434 / 0.264 ns
worst output port, flow                hrdata[21] 0.60 ns  hrdata[21] 0.45 ns
ECO setup slack                        +0.832 ns           +0.832 ns
ECO setup slack at ff                  +2.414 ns           +2.413 ns
ECO hold slack at ff                   +0.151 ns           +0.151 ns
ECO clock insertion / skew             3.189 / 0.562 ns    3.189 / 0.562 ns
ECO utilization                        46.47%              46.47%
=====================================  ==================  ==================

The sign-off figure after the fix was read on sign-off's own extraction of
the new ECO (0.4338 ns rising). The ECO keeps its netlist and placement, but
its route of the swapped cells' nets (``2_swap_route``) already differs, and
six nets at the AHB-Lite inputs took other routes in ``final.def``:
``haddr[6]``, ``haddr[7]``, ``haddr[8]``, ``hresetn``, ``net13370`` and
``net13378``. Its ``final.def`` is now ``287978ee663209cdc78c80ffd84b0307``.
Why the route depends on the port slews was not traced.

``signoff run signoff/xtc_eco.toml --only electrical --out build/signoff_elec
-j 4`` on the fixed ECO gave::

    PASS  electrical   19 of 19 items passed, 195 s

Its worst slew at ss is ``u_coef.u_cm1.u_macro/wmask0[2]`` at 0.5377 ns
against the SDC's 0.75 ns, a listed SRAM pin.

Open points
-----------

- The router's timer gives a net held by case analysis a settled slew
  (0.01 ns at ``u_tout.tout_data[17]$_DFFE_PP0P_/SCE``), where OpenROAD in
  sign-off's order gives 0.70 ns (``rebuffer709``, a buf_2 on the scan_en
  tree with nine loads), 0.05 ns under the limit. The flow's limit reports
  therefore never show the scan_en and scan_mode trees. Nothing was changed
  for it.
- The timing repair, antenna and fill settings still rerun the flow from the
  floorplan when they change.

What was run
------------

- ``make eco`` on the copy with the release's scripts, then ``make gds eco``
  after each of the two changes, all with ``LAYOUT_THREADS=4``.
- Cases A to D on copies of the build folder, removed afterwards.
- Scratch sessions in the router and in OpenROAD that report the port slews.
  They are not part of the project.
- ``make signoff-eco-utilization`` (pass, 46.47%) and the sign-off run above,
  once.

A whole sign-off, the other sign-off groups, the equivalence proofs, the
views, the frozen design's routed timing stage (``make layout-timing``), the
own checks other than utilization, and continuous integration were not run.
The ECO's netlist is unchanged by the fix, and the frozen files are unchanged
by both commits.
