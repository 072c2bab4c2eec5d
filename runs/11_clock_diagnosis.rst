Run 11: what sets the core clock's insertion delay
==================================================

The routed layout of release 1.0 (commit ``c580cf5``) was extracted twice in
OpenROAD, as sign-off and the hand-off views extract it (run 10): once with the
kit's rules and once with the updated rules of ``flow/kit/update_kit.py``. Each
was timed at ss by ``scripts/clock_tree_levels.tcl``, which walks the tree of
clk_core from the port and writes every cell and clock pin with its arrival,
load and slew. ``scripts/clock_diagnosis.py`` turns the two tables into the
tables below. ``make clock-diagnosis`` runs all of it on the frozen layout in
under a minute. Under the updated rules the frozen netlist is timed with the
updated Liberty and the withdrawn cells' Liberty, since the tree still holds
one clkbuf_1. The latest arrivals are those of the clock check, 3.481 ns and
3.673 ns, to the picosecond.

The generated tables are in ``11_clock_diagnosis_tables.rst``. What they show:

- Distance from the clock pin (south-west corner) costs about 0.25 ns on the
  mean, from 3.03 ns for the pins within 1.5 mm to 3.28 ns beyond 3.5 mm. It
  does not decide the latest pins. The 192 pins that are farthest away
  (4.0 to 4.5 mm) arrive at 3.19 to 3.46 ns, and the latest 1% sit 3.3 to 3.8 mm
  away.
- The latest 1% (88 pins) are registers of u_coef, u_cdc, u_seq and u_lanes at
  the east end of the centre channel (x 2,171 to 2,723 um, y 1,176 to 1,394 um),
  beside the coefficient SRAMs. They are 740 to 960 um south of the AHB-Lite
  pins, so moving those pins along the north edge would not bring them nearer
  the clock. They hang on ten leaves.
- The tree first branches 0.871 ns from the pin (0.916 ns under the updated
  rules), at (1,274, 1,108) um, near the centre of the sinks, after three
  inverters. This is the trunk, a quarter of the insertion delay.
- Below the branch, the latest path has five more cells. Cells take 91% of the
  path and wires 9%. The path runs east to (2,703, 1,122) um and back west to
  (2,232, 1,234) um before it reaches its leaf, so about 1 mm of it is spent
  on the way out and back.
- The tree's cells above the leaves are mostly buffers. A buffer of the
  strongest size costs 0.34 ns at ss before it drives anything, against
  0.12 ns for an inverter of the same strength, so each level costs 0.45 ns
  at the tree's median and up to 0.76 ns.
- The level above the leaves holds 31 cells of which eleven drive 0.35 to
  0.41 pF with a slew of up to 0.62 ns. The latest path passes one of them
  (fanout 9, 0.715 ns, 0.756 ns under the updated rules), and its slow edge
  makes the leaf behind it 0.1 to 0.15 ns slower than a typical leaf.
- The kit update adds 0.19 ns to the latest path, spread over every level.
  The overloaded net takes the largest part, 41 ps.

Shares of the latest arrival under the kit's rules (updated rules in brackets):

======================================================  ===============  ===============
part                                                    kit rules        updated rules
======================================================  ===============  ===============
the trunk, from the pin to the first branch             0.871 ns (25%)   0.916 ns (25%)
five levels below it, at the tree's median cell delay   2.178 ns (63%)   2.232 ns (61%)
what the overloaded level and its leaf take beyond      0.432 ns (12%)   0.526 ns (14%)
======================================================  ===============  ===============

The number of levels and their cost set the insertion delay: about 8 to 10
cells between the pin and a register, most of them buffers at 0.45 ns or more
each. Distance counts through the trunk, a quarter, and the overloaded level
adds an eighth. A shorter tree needs fewer levels or cheaper ones, and the
SRAM rule and the clock gates' domains must stay balanced against the rest.
The clock gate of the lanes drives 2,856 of the 8,842 pins, so its domain has
the most levels, and it takes the clock behind the fourth cell from the pin.
