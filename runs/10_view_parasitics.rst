Run 10: the views' parasitics against sign-off's
================================================

Commit ``ee9d18c``, run on copies of the release build of run 09: both routed
layouts, the updated kit and the SPEF files that sign-off extracted in run 09.
``make views-frozen`` and ``make views-eco`` built both sets with the layout
stages taken as up to date. No layout stage and no sign-off run was repeated.

The views of release 1.0 took their SPEF from the router's own extraction of
the routed database. The clock check at ss on those files gave::

    check_clock: ss_100C_1v60: insertion delay 3.279 ns at u_cdc.answer_data[30]$_DFFE_PP0P_/CLK (limit 3.5)

while sign-off's SPEF of the same layout gives 3.481 ns.

Cause
-----

Each extraction below is of the frozen layout with the kit's maximum rules,
and each was timed by the clock check at ss.

========================================================================  =================
extraction                                                                insertion
========================================================================  =================
router, routed database (views of release 1.0)                            3.279 ns
router, routed database, kit's via resistances set, model 0               3.284 ns
router, DEF on the platform LEF, kit's via resistances set, model 0       3.284 ns
router, as the second row with ``-lef_res``                               3.259 ns
router, as the second row with ``-exact`` or ``-coupling_threshold 0.1``  3.284 ns
router, as the second row with ``-max_res`` 50 or 0                       3.284 ns
router, as the second row with ``-cc_model 10 -context_depth 5``          3.284 ns
router, as the second row under each older engine version                 3.236 to 3.284 ns
OpenROAD, DEF on the kit's LEF, model 0                                   3.481 ns
OpenROAD, DEF on the platform LEF, via resistances set (sign-off)         3.481 ns
========================================================================  =================

The routed database carries the via resistances of the platform's RC script
(0.377 ohm for via3 and 0.006 ohm for via4, against 3.41 and 0.38 ohm in the
kit's LEF). Setting the kit's values moved the insertion delay by 5 ps only.
The rules files hold a single model (``DensityModel 0``), which the process
corner selects in both tools, and the LEF read changed nothing in either tool.
The gap lies in the router's extraction itself. Against sign-off's SPEF its 67
clock nets above the leaves had 12.3% less resistance and 7.2% less
capacitance, and its 375 leaf nets 17.4% more capacitance. Over all nets it
had 5.5% more capacitance and 3.5% less resistance.

Fix
---

``flow/views/parasitics.tcl`` now runs in OpenROAD. It reads the routed DEF
on the kit's LEF, stops if a cut layer has no resistance, and extracts with
the corner's rules. ``scripts/check_views.py`` compares every corner's SPEF
with sign-off's (same nets, total capacitance and resistance within 1%) and
times ``clk_core`` at ss on both files (insertion delay and every sink within
20 ps).

==============================================  ===========  ===========  ===========  ===========
figure at ss                                    frozen,      frozen,      ECO,         ECO,
                                                before       after        before       after
==============================================  ===========  ===========  ===========  ===========
insertion delay on the views' SPEF              3.279 ns     3.481 ns     3.449 ns     3.673 ns
insertion delay on sign-off's SPEF              3.481 ns     3.481 ns     3.673 ns     3.673 ns
total capacitance against sign-off's            +5.52%       +0.000%      +5.47%       +0.000%
total resistance against sign-off's             -3.51%       +0.000%      -3.52%       +0.000%
``clk_core`` clock tree path in the model       2.953 ns     3.147 ns     3.115 ns     3.330 ns
``clk_core`` minimum period in the model        11.170 ns    10.999 ns    11.274 ns    11.087 ns
==============================================  ===========  ===========  ===========  ===========

The clock tree path is the late rise at zero input slew. The check's lines for
the frozen set after the fix were::

    check_views: ss_100C_1v60: capacitance of 57409 nets 575.824 pF, sign-off 575.822 pF, +0.000% (limit 1.0%)
    check_views: clock arrivals: insertion delay 3.481 ns, on sign-off's parasitics 3.481 ns, +0.0 ps (limit 20 ps)
    check_views: clock arrivals: largest difference of 8842 sinks +0.1 ps at u_deconv.gain_term[0]$_DFFE_PP0P_/CLK
    check_views: PASS

With the block's own constraints on the new SPEF, the router's timer gave a
worst setup slack of +1.097 ns at ss and a worst hold slack of +0.099 ns at
ff, against +1.096 and +0.099 ns from sign-off in run 09. The written
``xtc_func.sdc`` gave +1.093 and +0.099 ns, because its reference pins were
chosen again on the new SPEF.

The check was seen to fail twice. On copies of both sets with the SPEF files
of release 1.0 in place it gave 11 failures each, among them::

    check_views: failed: ss_100C_1v60: capacitance +5.515% from sign-off's, over 1.0%
    check_views: failed: clock arrivals: insertion delay -202.3 ps from sign-off's
    check_views: FAIL (11 failed)

and with an empty folder in place of sign-off's parasitics it stopped with
``FAIL (missing input: ...)``.

Left open
---------

The flow's own routed timing (``flow/final_timing.tcl``) and the ECO's timing
stage still use the router's extraction, so their reports read the clock
about 0.2 ns early. The check compares the clock at ss and the totals of every
net; the data-path arcs of the models were not compared with sign-off's
timing beyond the slacks above.
