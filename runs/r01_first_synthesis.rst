===================================
Run 1: first synthesis of the block
===================================

The full RTL, with every unit and all 24 macros, was synthesized with the
flow's settings (slang front end, flat, LVT first and SLVT allowed, no adder
map, ABC speed script, slow-corner libraries, 941 ps clock).

The synthesis statistics gave the figures below.

=====================================  ===========
Figure                                 Value
=====================================  ===========
cells                                  102,011
chip area, macros included (um2)       26,310.1
macro area (um2)                       13,443 (Liberty areas)
standard-cell area (um2)               12,867
flip-flops                             12,523
=====================================  ===========

The count lies above the plan's range of 35,000 to 70,000. Synthesis of
each unit alone shows where it goes: the IFFT tail (about 31,500 cells,
70% of its area in three twiddle multipliers), the IFFT head (11,400) and
the two correlators with their root generators (19,600). The six complex
multipliers hold 24 real 16x16 multiplies, which the plan's estimate did
not count at this size. The specification's size section was corrected
with the measured figures. Nothing was cut or added to move the count.

An earlier unit synthesis of the short peak detector with its two window
sets in flip-flops gave 34,052 cells (4,823 um2). That result moved the
window sets into two 64x64 register-file macros before this run (8,343
cells for the detector), which is why the block has 24 macros.
