First synthesis, revision A
===========================

Each level was synthesized at full size with every macro in place, at the slow corner (SS, 0.63 V,
100 C) and 740.7 ps, from commit ``a5e15a4``. The figures are those of ``make synth-LEVEL``
(``build/synth/LEVEL/counts.txt``); cell counts exclude the macros.

=========  =======  ========  =====  ===========  =====  ==================  =====================
level      cells    planned   flops  clock gates  SLVT   cell area (um2)     slack, estimate (ps)
=========  =======  ========  =====  ===========  =====  ==================  =====================
lane       24,815   58,000    5,421  28           17.7%  3,661               +1.6
crossbar   20,010   36,000    7,362  142          1.6%   3,532               +3.0
top        6,281    16,000    2,761  53           0.7%   1,173               +3.1
=========  =======  ========  =====  ===========  =====  ==================  =====================

Over the four lanes, the crossbar and the top that is 125,551 synthesized cells, 45% of the
plan's 283,000, with 15% SLVT against the 35% bound. The lanes carry most of the difference. Their
arithmetic is eight pixels of three detectors at the specification's widths, and it maps onto
about 60% fewer cells than the plan assumed at 0.13 um2 a cell.

PIXELS
------

``PIXELS`` stays at 8, the top of its range, which is also the setting nearest the requirements'
size. With fewer columns a line takes more than 32 cycles, so the line wait of an array result
at pitch 4 alone exceeds the latency bound of 150 cycles, and the stream falls below
43.2 Gpixel/s. We add no logic to reach the planned size.

Paths
-----

The first netlists met the clock on synthesis's own wire estimate by 1.5 to 3 ps. The worst
paths, which the RTL then took in hand:

* lane: a line-0 flag with 110 loads ahead of the absolute detector's sums, and the gain
  products of the die-to-die detector (split into two 4-bit halves of the gain);
* crossbar: a 128-word side-array read in one cycle (+3.0 ps);
* top: ``pix_swath`` and ``pix_line`` into the lanes' region flops through the region lookup
  (see the placement record).
