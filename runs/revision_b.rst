Revision B
==========

Revision B gives the defect-record writer a strip of the lower arm's east edge. The crossbar
and the top are laid out again from revision A's netlists (flow variant ``revision_b``, make
with ``REVISION=b``), and the lanes are revision A's layout and views, reused as they are.

Strip
-----

At revision A's placed area of 7,829 um2, 57% asks for a crossbar core of 13,735 um2, 133.5 um
wide in its 102.87 um height. The first strip of 13.5 um (X11, T22, T23) placed the crossbar at
57.0%, but revision B's top abstract then failed the pin comparison::

    MISMATCH VSS: M7 RECT 463.872 0.369 464.416 107.928 of revision B matches no shape of A

The new east edge at 466.308 um cut through a VSS strap on M7, which the grid builder then moved
2.2 um west, off its pitch. The strip is now 13.824 um (96 placement grid steps), which puts the
edge in the gap between two strap pairs, so that every strap west of it is revision A's:

==========  ======================  ==================  ===========
level       revision A (um)         revision B (um)     placed
==========  ======================  ==================  ===========
crossbar    147.042 x 102.87        133.218 x 102.87    57.2%
top         479.808 x 180, L        465.984 x 180, L    --
==========  ======================  ==================  ===========

The crossbar's origin (329.616, 5.04), the notch (319.824, 108), the lanes and the map stay
where revision A has them. The L covers 73,354 um2.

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
