Runs 26 to 30: slew in the scan enable's tree
=============================================

Sign-off's electrical check on run 25's frozen layout failed on one net::

    fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer269/A 0.7554 ns (at most 0.75), rebuffer916/X 0.7556 ns

``rebuffer916`` is a ``clkbuf_1`` that timing repair had put on 195 um of met4,
eleven cells down the buffer tree of ``scan_en``. Both timed modes hold
``scan_en`` constant, so the flow's timing never gives that tree a slew, while
sign-off's slew check reads it. Release 1.3 had no such net. Since release 1.4
the 31 clock gates' test enables hang on that tree too.

=====  ====================================================  ================
run    change                                                worst slew, ss
=====  ====================================================  ================
25     release 1.3's repair                                  0.756 ns
26     slew and load repaired with a 10% margin on the        0.775 ns
       global routes
27     the same, and again after timing repair               0.775 ns
28     a check on the detailed routes as extracted, which     0.775 ns
       found nothing over the limit
30     every buffer and inverter of the ``scan_en`` and        within 0.75 ns
       ``scan_mode`` trees under drive 4 takes drive 4
       before the antenna reroute (834 cells, 1,649 nets
       routed anew)
=====  ====================================================  ================

Runs 26 to 28 did not reach the net, because the resizer times its own wire
estimates and the flow's STA leaves the held nets without a slew. Run 30
(commit ``fddc3eb``) passed the electrical check, 19 of 19 items, in a run of
that check alone, and its routed clock check read 3.251 / 0.623 ns frozen
and 3.412 / 0.691 ns on the ECO. The margins of runs 26 and 27 stay in the
flow. The drive-4 cells add leakage only, as the tree is constant in use.
