Run 19: budget of the idle power
================================

Release 1.2 takes 104.7 mW over the idle stretch of the ``idle`` run and
137.4 mW on the workload, although only the lanes and the deconvolution stage
are clock-gated. This record breaks both figures down and budgets each new
clock gate before any gated layout was measured. Every figure below comes
from release 1.2's frozen layout (``final.def`` md5 ``33215850``, rebuilt by
``make gds`` from commit ``53ae7b4``) and from these two runs::

    signoff run signoff/xtc_idle.toml --only power      # 104.72 mW at tt
    signoff run signoff/xtc.toml --only power           # 137.37 mW at tt

Breakdown
---------

``scripts/power_breakdown.py`` sums sign-off's ``power/instances.tsv`` by
cell kind and by top instance, and takes the SRAM adder (the 4 mW a macro
that the limits charge, whatever the access) as the run's total less the
instances' sum. Tree cells are those that the tree builder and the plan name
(``clkbuf_*``, ``clkplan_*``); timing repair also uses small clock buffers as
plain buffers, and those count as logic. ::

    python3 scripts/power_breakdown.py build/signoff/xtc_idle/power/instances.tsv \
      build/signoff/xtc_idle/report.json --group ring=u_tin.base_ring* ...

==========================================  ============  ================
part                                        idle, mW      workload, mW
==========================================  ============  ================
SRAM adder, 8 x 4 mW                        32.00         32.00
SRAM clock pins (8 macros, both ports)      36.60         36.81
registers, all                              22.13         36.67
  adaptation unit (2,575)                   10.03         10.06
  input unit (1,311; baseline ring 1,036)   5.11 (4.04)   5.12 (4.04)
  packer (583)                              2.27          2.29
  cross-lane sum (340)                      1.33          1.33
  crossings, sequencer, coefficient path,   2.80          2.96
  SRAM wrappers, slave, resets
  lanes (2,928, gated)                      0.28          12.81
  deconvolution (383, gated)                0.00          1.51
clock tree cells (505)                      13.79         18.90
  clkbuf_16 (393)                           10.16         15.28
  clkinv_16 (46)                            2.14          2.14
clock gate copies (75)                      0.17          0.85
logic                                       0.03          12.04
total                                       104.72        137.37
==========================================  ============  ================

The SRAM clock pins cost exactly what the macro's Liberty charges: 13.808 pJ
on each edge of each port's clock, 2.278 mW a port at 82.5 MHz, selected or
not. In the idle run the leaves of the 5,676 registers on the free clock
(about 11.6 mW of clkbuf_16, clkbuf_8 and clkbuf_4) come to about 2.0 uW a
register, which is the leaf share that each gate below is given.

Gates and their budget
----------------------

The activity of the gated units was taken from the locked testbench's runs
on the gated RTL: over the 149,115 cycles of the workload run, events are in
flight for 16 x 8,449 = 135,184 cycles (91%), the adaptation gate is open 79%
of the cycles, the packer 36% and the baseline ring 0.8%. Over the idle
stretch every new gate is closed. An SRAM port is open in each access cycle
and in the cycle after the last access of a burst (the deselect edge, see the
specification's section Scan and clock gates).

=====================  ==========================  =======================================  ==============  ============  ==============  ================================
gate                   behind it                   enable, lead and drain                   idle saving     workload      tree level       copies (tree stage, run 20)
                                                                                            mW              saving, mW
=====================  ==========================  =======================================  ==============  ============  ==============  ================================
``u_p1_clk_gate`` x6   trace bank port 1 pin        ``p1_en`` (``trace_read``, a register),  13.67           1.27 (open    leaf (in place   none: one gate a pin
(trace banks)                                      lead 0, drain 1 (deselect)                               91%)          of the pin cell)
``u_p0_clk_gate`` x6   trace bank port 0 pin        ``p0_en`` (``bank_write``), lead 0,      13.67           13.0 (open    leaf             none
                                                   drain 1                                                  about 5%)
``u_p1_clk_gate`` x2   coefficient port 1 pin       ``coef_read[m]``, lead 0, drain 1        4.56            2.49 (open    leaf             none
(CM0, CM1)                                                                                                  about 45%)
``u_p0_clk_gate`` x2   coefficient port 0 pin       port 0 grant (parameter, adaptation,     4.56            4.3 (open     leaf             none
                                                   host), lead 0, drain 1                                   about 7%)
``u_p1_data_gate`` x8  ``p1_rdata``, 8 x 32         the read one cycle before, lead 0,       1.69            0.6           pre-leaf         one each
``u_p0_data_gate`` x2  ``p0_rdata``, 2 x 32         drain 0                                  0.51            0.3           pre-leaf         one each
``u_adapt_clk_gate``   adaptation unit, divider     ``select`` or busy, lead 0, drain 3      17.2            3.6 (open     pre-leaf         103
                       and cross-lane sum (2,915)                                                           79%)
``u_ring_clk_gate``    baseline ring (1,036)       take of beat 1 or ``base_rotate``,       6.1             6.0           pre-leaf         26
                                                   lead 0, drain 0
``u_tout_clk_gate``    packer (583)                sample, held beat, FIFO count, marker    3.4             2.2 (open     pre-leaf         17
                                                   or ``beat_sent``, lead 0, drain 0                        36%)
=====================  ==========================  =======================================  ==============  ============  ==============  ================================

Register savings include the leaf share. The SRAM rows assume the open
fractions above: trace bank writes take one cycle in three while an event
streams in (plus the deselect), and the coefficient port 0 serves 37
parameter reads an event and about 720 accesses an adaptation update.

============================================  ============  ============
sum                                           idle, mW      workload, mW
============================================  ============  ============
release 1.2                                   104.7         137.4
savings of the table                          -65.4         -33.8
new clock cells (gate copies 289 against 75,  +1.0          +2.0
port gates, their pre-leaf buffers)
estimate                                      40.3          105.6
bound                                         55            125
============================================  ============  ============

The estimate of the idle floor is 32 mW of SRAM adder, 0.1 mW of SRAM
leakage, about 3 mW of registers that stay on the free clock (crossings,
sequencer, the input unit's link and framing, the wrappers' flags) with their
leaves, and about 4 mW of trunk, upper levels and gate copies. This agrees
with the 40 mW that was expected. No part prevents the idle bound; the SRAM
adder alone is 58% of it.

The script stops on bad input, as seen on a table with the last column cut
off and on one with a field that is not a number::

    power_breakdown: FAIL (/tmp/bad_column.tsv: header ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w'] is not [...])
    power_breakdown: FAIL (/tmp/bad_row.tsv:51: a power field is not a number: ['1e-6', 'n/a', '0', '1e-6'])

Both exit with status 1. A group pattern that matches nothing stops it too.
Negative internal power, which the kit's Liberty gives some diode cells on
the workload, is read as it stands.

What was not done: the open fractions of the SRAM ports in the workload are
estimated from the schedule, not counted, and the leaf share is an average.
The gated layouts' figures are in run 20.
