Run 05: the first whole sign-off runs
=====================================

Commits ``0375667`` (first run) and ``d55ecab`` (second run), ``make gds``,
then ``signoff run signoff/xtc.toml`` and the project's own checks on the final
netlist.

The first whole run, on ``0375667``, passed every check of the sign-off command
but ``record``. That check had nothing to compare with, because
``runs/signoff.csv`` did not exist yet. DRC was clean after ``and2_0`` was kept
out of synthesis and repair, and LVS, gate simulation, the RTL match and IR drop
passed. Two of the project's own checks failed on the same layout::

    check_clock: ss_100C_1v60: insertion delay 3.592 ns at u_tout.store[64]/CLK (limit 3.5)
    check_clock: ss_100C_1v60: u_coef.u_cm0.u_macro/clk0 arrives 0.177 ns after its read-data registers
    check_clock: tt_025C_1v80: 1 clock nets without parasitics

The insertion delay is measured with the 5% late derate, as sign-off times the
paths. The clock check compared every clk0 pin with the port 1 registers, which
is wrong for port 0. The coefficient macros' clk0 pins now meet their own port 0
read-data registers, and the trace banks' port 0 only writes, so it has no
read-data register. The net without parasitics belonged to a tree buffer that
was left with no load when the SRAM ports got leaves of their own.

=======================================  ==============  ==============
figure                                   ``0375667``     ``d55ecab``
=======================================  ==============  ==============
leaf slew aim at ss                      0.24 ns         0.26 ns
setup repair margin                      0.1 ns          0.35 ns
insertion at ss, derated (clock check)   3.592 ns        3.194 ns
skew at ss, derated                      0.546 ns        0.558 ns
clock-pin slew at tt (sign-off)          124.7 ps
setup at ss (flow)                       +0.423 ns       +0.779 ns
hold at ff (flow)                        +0.135 ns       +0.100 ns
tree cells without a load                1               0
=======================================  ==============  ==============

The 0.24 ns leaf aim dated from a tree in which the SRAM ports' registers
overloaded their leaves. With two leaves for each port, the clock-pin slew at
typical had 25 ps of room, so the aim went back to 0.26 ns and the tree lost a
level. One run between the two, with the old 0.1 ns repair margin, left
+0.231 ns of setup at ss on ``tout_ready`` to ``u_tout.tout_data[0]``, under the
plan's 0.3 ns. A hold buffer of 0.87 ns sits on that input path. The repair
margin is now 0.35 ns.

Every SRAM clock pin arrives before its read-data registers at every corner, by
38 to 74 ps at ss.

The second whole run, on ``d55ecab``, recorded its figures in
``runs/signoff.csv`` and passed every check but ``electrical``::

    fail slew/func/ss_100C_1v60: 4 pins over; worst u_deconv_clk_gate.u_cell/SCE
    4.313 ns (at most 0.75), u_lane_clk_gate.u_cell/SCE 4.31 ns (at most 0.75)

The ``scan_mode`` net reaches the two clock gates' test enables and the reset
synchronizers. Both modes hold it constant, so repair left it alone, as it had
the ``scan_en`` tree before. The flow now lifts the case analysis of
``scan_mode`` for repair as well. Setup at ss was +0.952 ns, hold at ff
+0.102 ns, static drop 0.76%, power 136.5 mW on the workload run. The own checks
passed: scan shift through all eight chains, no unknown control output after
reset, insertion 3.194 ns and skew 0.558 ns at ss, utilization 44.98% at the
floorplan and 46.44% at the end.

On the layout of ``5e2ce8a``, with ``scan_mode`` repaired, a partial run
(``--only electrical,slack,clocks``) passed all three groups: setup +0.960 ns
at ss, hold +0.110 ns at ff. No whole run has been made on that layout yet.
