Run 02: units placed by regions
===============================

Commit ``ab1b1cf``, ``make place`` and global route, 8 threads.

Run 01 left the logic in the east half of the centre channel. Lane 0's
registers stood at (1268, 850) um, far from bank TB0, and TB0's read-data
registers at (1089, 740) um, 215 um above the macro's read pins. This run
placed each unit where the plan puts it.

Each region holds a unit's registers, found by their names, and the logic
whose fan-in ends only at that unit's registers. Each try was judged at
global placement and global route.

===  ==================================================  ==============  ==========
try  regions                                             WNS after       overflow
                                                         repair (ns)     (tracks)
===  ==================================================  ==============  ==========
a    registers only: lane pairs in 160 um bands,         -1.12
     read registers in 25 um bands, input west,
     output strip full height
c    registers and their private fan-in cones            +0.09           529
d    c, and a hard blockage over the gap between CM0     +0.09           0
     and CM1
e    d, and the coefficient port-0 logic in the east     -2.4            2,074
     strip
f    d, and a region for the sequencer, adder tree and   reset recovery  
     adaptation                                          -2.5
g    d, with 120 um lane bands                                           60
===  ==================================================  ==============  ==========

Try d was kept. In try c the overflow lay at the east end of the gap between
the two coefficient macros, where the address and control pins of both macros
face each other. The blockage over the gap removed 148 taps there, which the
tap check still passes.

Legalization keeps every cell that is not a member out of a region. With the
regions kept after global placement, repair buffers were pushed up to 698 um
away, slews reached 2.8 ns, and reset recovery missed by 2.16 ns. The regions
are now dropped right after global placement, and the largest displacement
fell to 225 um.

After the change, lane 0's registers stand at (425, 659) um, TB0's read
registers at (390, 562) um in the band above the macro, the input at
(226, 1165) um, deconvolution at (2796, 1195) um and the packer at
(2865, 961) um. Placed WNS was +0.17 ns with ideal clocks, and global route
closed with no overflow at +0.12 ns before repair.
