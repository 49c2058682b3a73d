Clock trees, revision A
=======================

Every level builds its tree after placement at 740.7 ps. The register files and the map come off
the clock before the tree and are hung on it afterwards, and the top balances its registers
against the partitions' views. Figures are from the slow corner for setup and the fast corner for
hold, on the flow's estimates (``4_1_cts.log``, ``5_1_grt.log``).

Register files on a leaf
------------------------

The first lane tree hung each register file's clock pins on the leaf net whose driver stood
nearest. A leaf buffer then drove up to eight SRAM clock pins over 44 um::

    13  161.2  554.2  162.1  288.6 ^ clkbuf_leaf_15_clk/Y (BUFx2_ASAP7_75t_R)
              503.3  141.5  430.1 ^ u_array.u_upper_low.u_macro/wclk (fakeregfile_128x64)
                             -298.8   slack (VIOLATED)

Hold repair stopped at its buffer limit (6,046 buffers, RSZ-0508). Each register file now gets a
BUFx12f of its own, fed from the branch above the nearest leaf, so it is clocked beside its flops.

===========================  ============  ============
lane after the tree          leaf net      own buffer
===========================  ============  ============
setup WNS before repair      -479.0 ps     -38.7 ps
hold WNS before repair       -795.3 ps     -90.6 ps
setup WNS after repair       -425.2 ps     +23.8 ps
hold WNS after repair        -646.6 ps     +15.0 ps
hold buffers                 6,046         3,547
===========================  ============  ============

The crossbar's first sign-off then found the supply 1.08% down at such a buffer, standing in a
row cut short by the macro column (7.57 mV, limit 7 mV). The buffers now stand under the nearest
M5 strap outside the SRAM.

Partitions at the top
---------------------

The tree builder balances the top's registers against each partition's latest register, the
``max_clock_tree_path`` of its view (about 347 ps for a lane at the slow corner), while the port
budgets of both levels count from the mean arrival (239 ps for a lane). The top's registers
therefore came out about 118 ps after the lanes' registers, and every path from the top into a
lane lost that much::

    u_west.lane_region[0]$_DFF_P_ -> u_lane0/pix_region[0]     -89.2 ps
    u_core_port.command_address[5]$_DFF_P_ -> u_lane3/cb_addr[5]  -82.5 ps

The views now come with the mean arrival of their registers (``NAME_CORNER.latency``), and after
the tree each partition's clock pin gets BUFx4 cells until its registers' mean meets the top's
within half a buffer:

===============  ==================  =================  ===========
pin              before (ps)         after (ps)         target (ps)
===============  ==================  =================  ===========
``u_lane0/clk``  250.4               373.7 (4 cells)    368.6
``u_lane1/clk``  263.1               355.2 (3 cells)    368.6
``u_xbar/clk``   257.5               290.2 (1 cell)     303.9
===============  ==================  =================  ===========

Skew on purpose
---------------

At global route the timing-driven tree had put one group of port registers 100 ps before the
mean (``u_west.lane_region[1]``), where the port skew check allows 37 ps. Built with
``-no_timing`` the top's registers spread over 540 to 580 ps at the tree, against 580 to 620 ps
before, but that tree's global route (T4) failed on overflow and it was not taken further. The
routed top (T6) has the timing-driven tree, and sign-off's clocks check passed on it. In the
partitions ``-no_timing`` did not pay either: the crossbar's input registers along the west edge
came out 40 ps before the mean and missed setup by 4.8 ps after routing (X4). Every level keeps
the timing-driven tree.

Weak branches in the lane
-------------------------

The lane's first sign-off found 29 port registers up to 84 ps after the mean, all in the strip
west of the reference buffers. The tree builder had reached them through a branch of BUFx2 and
BUFx3 cells; once routed, the last of them drove 14.3 fF with a 113 ps edge::

     5   14.3  113.3   66.1 1001.8 ^ clkbuf_8_0__f_clk/Y (BUFx2_ASAP7_75t_R)
     7    3.4   33.5   57.6 1059.5 ^ clkbuf_leaf_37_clk/Y (BUFx2_ASAP7_75t_R)

The same layout with the lane's tree built from BUFx4 and up:

===================================  ==========  ==========
lane, slow corner                    BUFx2 up    BUFx4 up
===================================  ==========  ==========
worst port register after the mean   77.8 ps     40.9 ps
port registers over 37 ps            7           7
setup WNS (flow)                     +33.0 ps    +24.7 ps
hold WNS, fast corner (flow)         +13.5 ps    +9.1 ps
===================================  ==========  ==========

Still open
----------

At global route the top's arrivals spread from 540 to 700 ps, with the gated branches last:
``u_rows.g_entry[0].u_next_gate`` (ICGx1) reached its registers 260 ps after the ungated ones on
the global route's estimates. Letting the trunks use M2 and up, in place of M5 and up, made the
top's global route fail on overflow (T4), so the trunks stay on M5 and up. On the routed and
extracted layout sign-off's clocks check passed at the top.
