Run 04: routing and the first layout sign-off runs
==================================================

Commit ``ab1b1cf``, ``make gds layout-timing``, then ``signoff run --only
slack,electrical,clocks,placement,routing,antenna`` four times.

Global route (met1 to met4) closed with no overflow at 12.8% usage. Antenna
repair on the global routes placed 29 diodes and 22 repeaters. Decap (100 pF)
went in before detailed route, which converged in six passes
(1267, 282, 92, 26, 18, 0 violations) in 12 s. The GDS merge copies the pin
shapes from datatype 16 to 20.

==========  ==========================================================  ==================================
sign-off    failed items                                                fix
==========  ==========================================================  ==================================
1           slew on the scan_en tree (115 pins, 1.03 ns); 86 ports      ports buffered; repair with scan_en
            without a buffer; shift hold -0.196 ns at rst_core_n;       free; four repair scenes (both
            14 antenna nets over the met4 side-area limit; clock-pin    modes at ss and ff); antenna check
            slew 170 ps at tt                                           with the platform views
2           slew 2.20 ns on a constant scan_en net that repair          scan_en repaired after the tree and
            skipped; clock-pin slew 162 ps at tt                        on the global routes
3           clock-pin slew 154 ps at tt on overloaded leaves            two leaves for each SRAM port
4           none of the six groups                                      
==========  ==========================================================  ==================================

The antenna misses came from a view difference. The cell LEF gives the diode an
antenna gate area, so the router's own check counted each diode as a gate and
passed long met4 wires. The platform LEF that sign-off reads has no such area.
The flow now checks the routed DEF with the platform views and puts a buf_8 at
each gate that is over the limit, 10 to 11 a run, and fails if any is left.

Extracted timing of run 4 (kit RC rules, max for ss, min for ff):

=========  ==========  =========
scene      setup (ns)  hold (ns)
=========  ==========  =========
func ss    +0.683      +0.466
func ff    +2.441      +0.121
shift ss   +9.597      +0.466
shift ff   +11.299     +0.121
=========  ==========  =========

A sign-off run of the logic, power and deck checks on the same layout passed
size, structure, crossings, equivalence, RTL match, gate simulation, grid,
macros, power and LVS. DRC found two npc.2 markers, each at the left edge of an
``and2_0`` cell next to a ``buf_1`` or an ``o21ai_1``::

    fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (1150.08, 697.81),
    (1825.82, 1195.20)

``and2_0`` is now kept out of synthesis and repair. With the feed points at the
ends of the met5 straps, the static drop was 0.77% (13.8 mV).
