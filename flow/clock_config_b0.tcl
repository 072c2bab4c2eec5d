# Clock tree settings of revision B0

# B0 takes A0's tree settings and changes those below.
source [file join [file dirname [file normalize [info script]]] clock_config.tcl]

# levels above the leaves
# The coefficient column spans most of B0's core height, and a part of an
# upper level that held sinks on both sides of it put its driver west of the
# column and its loads east of it: CM1's port 0 read-data registers came
# 3.80 ns late through the gap between the macros twice.
set clock_plan_walls {{u_coef.u_cm0.u_macro u_coef.u_cm1.u_macro}}

# measured sizing of the placed tree
# Leaves that the balance made slower reached 0.54 ns of slew at ss with
# clkbuf_4 over 29 registers, and 577 clock pins routed over sign-off's
# 150 ps at typical. Every leaf keeps within the slew that A0's leaves aim
# at, less 15 ps, because with 0.26 ns at ss one leaf of the cross-lane sum
# still routed to 150.13 ps at typical.
set clock_leaf_slew_bound [expr {$cts_leaf_slew - 0.015}]
# A leaf that is early but may not be slower for its slew gets a clkbuf_2
# ahead of it, about 0.13 ns at ss, less than the 0.15 ns by which its
# latest register must lead the tree's latest pin to be slowed at all.
set clock_leaf_delay_cell sky130_fd_sc_hd__clkbuf_2
# Each row of trace banks is a wall too, for the pre-leaf cells alone. A
# pre-leaf buffer for the slave's crossing registers in the north channel
# and for lanes in the centre channel stood south of TB5 and reached its
# north leaf across the macro, the latest pin at 3.517 ns after routing.
# As a wall of the upper levels the rows took the tree to 4.1 ns.
lappend clock_plan_walls {u_tb0.u_macro u_tb1.u_macro u_tb2.u_macro} {u_tb3.u_macro u_tb4.u_macro u_tb5.u_macro}
