Run 06: closure of the frozen design after the implementation review
====================================================================

RTL ``2565451`` (the new RTL freeze) with the flow and configuration of
``ffa378b``, rebuilt from synthesis with ``make gds``, then ``make signoff``
on that layout: the whole sign-off run of ``signoff/xtc.toml`` and the own
checks on the final netlist.

The RTL changes of this run come from the review of what had landed. Corrected
samples are clamped to [-32767, 32767] and the reset marker carries -32768, the
split products of the deconvolution register only the bits that reach the
result, the trace banks have no port 0 read register and the tag pipeline
carries only the fields still read. The floorplan takes the outline that was
fixed at the first RTL freeze as settings, so the die stays 2,975.28 x
2,132.48 um.

The sign-off command passed every check::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures stayed within 2% of ``runs/signoff.csv`` (the ``record``
check), so the file was not recorded again. The own checks passed as well::

    check_scan: PASS
    check_xprop: PASS
    check_clock: ss_100C_1v60: insertion delay 3.481 ns at u_cdc.answer_data[30]$_DFFE_PP0P_/CLK (limit 3.5)
    check_clock: ss_100C_1v60: skew 0.625 ns, earliest 2.855 ns at u_tb0.p1_read_issued$_DFF_PP0_/CLK (limit 0.7)
    check_utilization: utilization 45.00% at the floorplan, 46.41% at the end, standard cells +16.6%

The clock tree is the weak point. With the same layout, the insertion delay
measured with the kit update's raised capacitance is 3.673 ns and the skew
0.668 ns (run 07), so the tree leaves the ECO no margin. The attempts to
improve it are in run 07.

======================================  ================  ===============
figure                                  run 05 (d55ecab)  run 06
======================================  ================  ===============
setup slack at ss (func)                +0.952 ns         +1.096 ns
hold slack at ff                        +0.102 ns         +0.099 ns
insertion at ss, derated (clock check)  3.194 ns          3.481 ns
skew at ss (clock check)                0.558 ns          0.625 ns
logic cells                             41,391            41,732
standard-cell area (no taps, fill)      620,205 um2       618,295 um2
utilization at the end                  46.44%            46.41%
power on the workload                   136.5 mW          136.3 mW
power on the idle stretch               not measured      103.3 mW
IR drop                                 0.76%             0.76%
======================================  ================  ===============

The idle figure comes from ``signoff run signoff/xtc_idle.toml --only power``
on the same layout, over the idle section of the run ``test=idle`` (140 to
235 us, clocks running, corrector started, no event). Both power figures count
the eight SRAMs at what their typical-only Liberty and the limits state, so
they are estimates. The difference of 33 mW is mostly the gated lanes and
deconvolution stage and the SRAMs' read activity.
