Revision B
==========

Revision B gives the defect-record writer a strip of the lower arm's east edge. The crossbar
and the top are laid out again from revision A's netlists (flow variant ``revision_b``, make
with ``REVISION=b``), and the lanes are revision A's layout and views, reused as they are.

Strip
-----

At revision A's placed area of 7,829 um2, 57% asks for a crossbar core of 13,735 um2, 133.5 um
wide in its 102.87 um height. The strip must also leave the new east edge in a gap between two
pairs of the top's M7 supply straps, or the grid builder moves the pair that the edge cuts, and
revision B's supply pins no longer match revision A's:

* 13.5 um (X11, T22, T23) placed the crossbar at 57.0%, but the pin comparison of T23's abstract
  failed::

      MISMATCH VSS: M7 RECT 463.872 0.369 464.416 107.928 of revision B matches no shape of A

  The edge at 466.308 um cut a VSS strap, which the grid moved 2.2 um west, off its pitch.
* 13.824 um (X12, T24, T25) put the edge between the pairs of the straps' first offset. T21 then
  moved the straps to their present offset (outline record), and the same edge cut a VDD strap::

      MISMATCH VDD: M7 RECT 463.616 0.753 464.16 107.928 of revision B matches no shape of A
      MISMATCH VSS: M7 RECT 464.32 0.369 464.864 107.928 of revision B matches no shape of A

* 13.536 um (94 steps of the 0.144 um placement grid) puts the edge at 466.272 um, 0.145 um past
  the VDD strap that ends at 466.127 um and 4 um short of the next VSS strap.

==========  ======================  ==================  ===========
level       revision A (um)         revision B (um)     placed
==========  ======================  ==================  ===========
crossbar    147.042 x 102.87        133.488 x 102.87    57.0%
top         479.808 x 180, L        466.272 x 180, L    --
==========  ======================  ==================  ===========

The crossbar's origin (329.616, 5.04), the notch (319.824, 108), the lanes and the map stay
where revision A has them.

Runs
----

* X11 and T22: the 13.5 um strip. The crossbar routed clean (+7.5 ps, hold +12.7 ps); the top's
  hold repair after the tree stopped at its buffer limit, and ``pix_valid``'s input register
  missed hold by 21.8 ps after routing.
* T23: the routed layout gets hold buffers for its last misses; setup +1.8 ps, hold +13.0 ps.
  Its abstract gave the pin mismatch above.
* X12 and T24: the 13.824 um strip. T24 was built on the earlier supply grid of revision A and
  is superseded by T25.
* T25: the top on X12 with the supply grid and crossbar position of T21 (outline record). Global
  route ended with no edge over, detailed routing with no violation, setup +7.2 ps and hold
  +17.7 ps in the flow's final report.

The lane's GDS, abstract and timing views that revision B reads are the files of revision A's
lane; their SHA-256 sums are in the hand-off manifests of both revisions.
