Run 15: the routed timing on the views' extraction
==================================================

The routed timing stage (``flow/final_timing.tcl``) closes the flow of the
frozen design and, through ``eco/eco.mk``, the ECO. It used to time the
routed database on the router's own extraction, which run 10 found to read the
core clock at ss about 0.2 ns early against sign-off's. This run timed both
layouts of release 1.1 (run 14) once with that extraction and once with SPEF
extracted in OpenROAD from the routed DEF, as the views are.

What was run
------------

The runs used a copy of the release build: both routed layouts, the updated
kit and the SPEF files of a sign-off run. Only the timing stages ran, with
``make layout-timing`` and ``make eco-timing`` and ``THREADS=4
LAYOUT_THREADS=4``. The stage before each was held with ``-o
build/flow/stamps/finish.done`` or ``-o build/flow/stamps/eco_finish.done``,
because in that copy the stamps from the floorplan to the clock tree had been
hashed with a ``flow/config.tcl`` of no commit, and make would otherwise have
run the whole flow again. The ECO's stamp ``eco_timing.done`` was removed
before its first run, since none of its inputs had changed. No layout stage
and no sign-off run was repeated.

=====  =========  ===============================================================
step   commit     extraction and order
=====  =========  ===============================================================
old    5b15883    the router's extraction inside the stage
new    c45c320    OpenROAD's SPEF from ``final.def``, read after the constraints
final  46bbce3    OpenROAD's SPEF, read before the constraints and once after
=====  =========  ===============================================================

Cause and fix
-------------

With the router's extraction the frozen layout gave::

    clock clk_core slow: 8842 sinks, insertion 3.279 ns, earliest 2.721 ns, mean 2.996 ns, skew 0.557 ns

against 3.481 ns from sign-off. Make now extracts ``final_max.spef`` and
``final_min.spef`` in ``build/layout`` with the kit's rules, and in
``build/eco`` with the updated rules of ``build/kit_update``, by
``flow/views/parasitics.tcl`` in OpenROAD. The slow scenes take the maximum
rules and the fast scenes the minimum rules. Each SPEF is a target on its DEF,
the LEFs, its rules, the script and the finish stamp, and the stage hashes
both files. A SPEF that differs from the last one only in its ``*DATE`` line
is kept. After a ``touch`` of ``flow/views/parasitics.tcl``, make extracted
both frozen files again, kept them and did not run the stage again. An
extraction took 20 to 23 s and the stage 10 to 12 s. The ECO's repair keeps
the router's extraction, as ``eco/eco.mk`` notes.

On the new SPEF the clock agreed with sign-off, but the frozen design's worst
setup slack at ss was +1.021 ns against +1.096 ns. Its worst path starts at
``tout_ready``, whose input delay counts from a reference register chosen by
the SDC (``at_mean_arrival``) as it is read. The stage read the SDC before the
SPEF, so the register was chosen on a tree without wires::

    3.169    3.169   clock network delay (propagated)
    6.000    9.169 ^ input external delay
                     1.021   slack (MET)

The stage now defines its scenes, reads the SPEF, reads the SDC and then reads
the SPEF again, which the sign-off command's notes ask for after a
``set_load``::

    3.097    3.097   clock network delay (propagated)
    6.000    9.097 ^ input external delay
                     1.093   slack (MET)

The ECO's worst setup path runs between registers of lane 6, so the order
left its setup slack at ss as it was.

Results
-------

Slacks are the worst of each scene in ns (``final_wns.rpt``). The clock
figures are the latest insertion delay and the skew of ``clk_core`` at ss
(``final_clock.rpt``). Sign-off's figures are those of run 14.

====================  ========  ========  ========  ========  ========  ========  ========  ========
figure                frozen                                  ECO
--------------------  --------------------------------------  --------------------------------------
\                     old       new       final     sign-off  old       new       final     sign-off
====================  ========  ========  ========  ========  ========  ========  ========  ========
setup, slow           +0.900    +1.021    +1.093    +1.096    +0.846    +1.033    +1.033    +1.034
hold, slow            +0.572    +0.553    +0.495              +0.602    +0.582    +0.585
setup, fast           +2.444    +2.441    +2.440              +2.430    +2.425    +2.424
hold, fast            +0.111    +0.099    +0.099    +0.099    +0.152    +0.150    +0.150    +0.150
setup, shift_slow     +9.543    +9.571    +9.571              +9.504    +9.533    +9.533
hold, shift_slow      +0.489    +0.447    +0.382              +0.463    +0.371    +0.508
setup, shift_fast     +11.297   +11.302   +11.302             +11.286   +11.291   +11.291
hold, shift_fast      +0.111    +0.099    +0.099              +0.152    +0.117    +0.150
insertion at ss       3.279     3.481     3.481     3.481     3.449     3.673     3.673     3.673
skew at ss            0.557     0.626     0.626     0.625     0.600     0.691     0.691     0.691
====================  ========  ========  ========  ========  ========  ========  ========  ========

The final stage agrees with sign-off on the clock within 1 ps on both layouts,
so no cause beyond run 10 was sought. Setup at ss stays 3 ps short on the
frozen design. The written SDC of the views showed the same +1.093 ns in
run 10, where the integration notes trace it to one reference register for
several corners, while sign-off times each corner in a session of its own.
That cause was not checked register by register here. The ECO's clock check
of sign-off stays over its 3.5 ns limit, and the stage now shows that miss
(3.673 ns) where it showed 3.449 ns.

Not checked
-----------

- The frozen SPEF files of the build copy's sign-off run are not of this
  layout. 1,771 of their 56,329 nets (``antenna_net_*`` and other tree nets)
  are not in ``final.def``, and 2,851 of its 57,409 nets are missing from
  them. The frozen figures were therefore held only to run 14's. The ECO's
  new SPEF matched sign-off's on all 57,457 nets within 0.0003% in
  capacitance and resistance at both corners, compared once with the SPEF
  reader of ``scripts/check_views.py``.
- The second read of the SPEF after the SDC was not measured on its own.
- The ECO's ``final_limits.rpt`` lists ``hrdata[4]`` at 0.78 ns against the
  SDC's 0.75 ns in the slow and shift_slow scenes, behind its output buffer
  ``output13484`` (``buf_1``). It did so in all three runs (0.79 ns with the
  router's extraction), while sign-off reported no slew over a limit. This was
  not followed further.
- The views, the clock check and the sign-off command were not run again.
- The router's SPEF files of earlier runs (``final_slow.spef``,
  ``final_fast.spef``) stay in old build folders and are no longer read.
