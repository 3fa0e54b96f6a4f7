Run 07: the IR check fed at the controller's straps
===================================================

Flow of d1f0444. The IR check is fed only where the controller's M8 straps,
one of each net every 21.6 um, cross the block's M7 pins of the same net. The
first try stopped:

::

   power.sources: ['M7', 4.176, 156.6] lies on no wire of VDD

The M7 straps ended at the core edge, 2.16 um inside the die, so the
controller's strap at y = 156.6 um crossed no pin. Leaving that point out
raised the VDD estimate from 0.58% to 1.12%, because the top 20 um of the
block then had no VDD feed. The M7 pins now run to the die edges, so a
controller strap lands on them wherever it crosses.

================ =========== ===========
figure           whole pins  feed points
================ =========== ===========
VDD drop         0.46%       0.59% (est.)
VSS drop         0.55%       0.86%
feed points      all pins    152 VDD, 126 VSS
================ =========== ===========

With the feed pitch doubled to 43.2 um the layout's estimate reached 3.1% on
VSS, so the 21.6 um pitch is stated as a requirement on the controller in the
integration notes.
