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

* 13.536 um (X14) put the edge 0.145 um past the last VDD strap, and the grid builder, which keeps
  its last pair clear of the core's edge, moved that pair 1.4 um west::

      MISMATCH VDD: M7 RECT 464.128 0.369 464.672 107.928 of revision B matches no shape of A
      MISMATCH VSS: M7 RECT 464.832 0.369 465.376 107.928 of revision B matches no shape of A

* 10.8 um, two pitches of the straps, moves the edge's relation to the straps along with it, so
  that revision B's last pair is revision A's pair two pitches west. The crossbar is then
  136.242 um wide, 55.9% at revision A's placed area, within two points of 57%.

==========  ======================  ==================  ===========
level       revision A (um)         revision B (um)     placed
==========  ======================  ==================  ===========
crossbar    147.042 x 102.87        136.242 x 102.87    55.9%
top         479.808 x 180, L        469.008 x 180, L    --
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

* X14: the 13.536 um strip with the routed stage timing the inputs against the routed mean
  arrival and early input registers clocked later (-0.1 ps in the flow); T28 its top (+0.2 ps),
  whose abstract gave the second pair of supply mismatches above.
* X15 and T29: the 10.8 um strip. The crossbar routes with +22.1 ps and +14.1 ps hold, 0 router
  violations, at 55.8% placed; the top with -0.9 ps (``u_south.lane_ref_data[66]``) and
  +18.3 ps hold, 0 router violations. The pin comparison passes (``pin_compare_b.txt``): 1,221
  pins compared, 259 result pins moved 10.8 um west in order, 960 equal, and every supply shape
  west of the new edge equal.

X15's sign-off (clean clone of ``2cd7668``, excerpt in ``dsel_xbar_b_signoff.txt``) passed 29
checks, ``frozen`` and ``goals`` among them, with setup +23.1 ps, hold +13.5 ps, IR drop 0.65%,
port skew 22.8 ps, 116.0 mW and 60.1% after routing, and failed ``record`` alone: the record had
no row for ``dsel_xbar_b`` once the rows of the superseded strip were removed.

The lane's GDS, abstract and timing views that revision B reads are the files of revision A's
lane; their SHA-256 sums are in the hand-off manifests of both revisions.

Sign-off of record (X17, T38, T39)
----------------------------------

The ``make signoff`` of a clean checkout of ``9ec808a`` (outline record) built revision B after
revision A in the same build folder, with the top's M7 straps at 2.52 um and the routed stage's
clock ECO of ``df1724f``. X17 equals X15 and passed sign-off with 29 checks, ``frozen`` and
``goals`` among them (setup +23.1 ps, hold +13.5 ps, IR 0.65%, port skew 22.8 ps, 116.0 mW).
T38 failed ``clocks`` alone: its reference registers, 10 to 17 ps early after routing, had two
clock delay buffers each, which left ``u_south.lane_ref_data[330]`` 45.3 ps past the mean against
the limit of 37.0 ps. With one buffer each (``e4923fb``), T39 routes with setup +10.0 ps and hold
+13.6 ps in the flow; its sign-off in the same checkout gave SIGNOFF PASS with 30 checks, ``frozen`` (ports and pin order against revision A) and
``goals`` among them: setup +9.1 ps, hold +11.5 ps, IR drop VDD 0.92% and VSS 1.63%, port skew
27.7 ps, 563.9 mW. Its scripts in that checkout: every chain shifts, SLVT 12.5% of 179,453
cells, summed IR VDD 1.63% and VSS 2.37%, flat timing met but at the slow corner in the func
mode, -10.3 ps (TNS -527.8 ps) on the reference inputs (outline record and README).

The pin comparison of that run passed as before: 1,221 pins compared, 960 equal, 259 result
pins moved 10.8 um west, two straps of each net gone with the strip. The lane's GDS, abstract,
netlist, Liberty, latency and parasitics files in revision B's hand-off are byte for byte those of
revision A's (the same SHA-256 in ``handoff_manifest_a.txt`` and ``handoff_manifest_b.txt``;
``dsel_lane.gds`` f1e99bfc..., ``dsel_lane.lef`` 6221c62e..., ``dsel_lane_slow.lib``
a244454d...).
