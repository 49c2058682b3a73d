Sign-off, revision A
====================

Each level was run whole through ``signoff run signoff/LEVEL.toml --record``, one at a time.
Excerpts of the reports are in ``dsel_lane_signoff_a.txt``, ``dsel_xbar_signoff_a.txt`` and
``tarifa_dsel_signoff_a.txt``. Slacks are sign-off's, on its own extraction.

Crossbar
--------

The first run (layout X3) failed on four checks. The unused register bits and lane markers were
listed under ``[[allow]]``, since registers are 32 bits and unlisted bits read as 0. The scan
outputs got port buffers of their own, and the register files' clock buffers moved under an M5
strap::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2]
    fail drop/VDD: 1.0817 % (at most 1), 7.57 mV at g_retime_0__u_retime_u_d2d_u_macro_clkbuf

The second run (layout X5) passed every check::

    SIGNOFF PASS dsel_xbar: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lane
----

===================  =================  =================  =================
check                first run (L5)     second run (L6)    third run (L7)
===================  =================  =================  =================
setup, SS            +33.9 ps           +37.9 ps           +24.1 ps
hold, FF             +7.1 ps            +13.5 ps           +7.8 ps
port skew, SS        84.0 ps (29 over)  76.5 ps (7 over)   40.0 ps (7 over)
port skew, TT        49.2 ps            47.3 ps            within 37 ps
IR drop, VSS         1.12%              within 1%          within 1%
structure            unread cb_wdata    passed             passed
coverage             passed             one bench run      passed
                                        fails
===================  =================  =================  =================

The drop sat at the six 32x46 register files, which carry a quarter of the M4 supply stripes of
the 128x64 ones. Their M5 straps are now at 1.2 um. The late port registers are
``u_reference.write_pointer`` and ``read_pointer``, in the strip west of the reference buffers,
at the end of the tree's longest branch. Built from BUFx4 and up (L7), the tree brought them from
77 to 40 ps after the mean, 3 ps over the limit at the slow corner::

    fail port_skew/func/SS/clk: 0.040022 ns (at most 0.037035),
        u_reference.write_pointer[0]$_SDFF_PP0_/CLK at 0.3092, mean 0.2692; 7 of 741 port registers over
    SIGNOFF FAIL dsel_lane (not signed off): 26 passed; failed: clocks

The coverage run that failed in the second run is ``core_reset`` with seed 4 on the RTL (``read
of 0x2037 returns 0x00000000, expected 0x00000017``), just after the register stage on the
crossbar's bus (``34a9cb0``) came in. It passed in the third run, so it depends on the run's draw;
the layout takes no part in it.

Top
---

The top's layout (T6) was built from the netlist before ``34a9cb0`` and ``cb663dd``, and its
detailed route left 89 violations at the notch's corner, where only M6 crosses the map. The run
shows where it stands rather than a candidate:

* equiv and rtl fail on the 34 bus registers and 42 crossbar inputs that ``34a9cb0`` changed;
* routing fails on the router's markers beside the map (x 243 to 254 um, y 152 to 168 um);
* setup misses by 47.9 ps at SS on nine endpoints inside the map's ECC
  (``u_map.stored_word[26]`` to ``u_map.ecc_uncorrectable``), hold by 6.4 ps on two reference
  inputs;
* the VDD drop is 2.72% at ``u_lane0`` over the 2% share of the top, on M7 straps of 0.544 um at
  a 10.8 um pitch;
* crossings failed on entries that were missing; with the register port's schemes listed, a
  partial run passes (8 of 8 items);
* sdc fails on the scan outputs' zero budget in func from ``cb663dd``. Sign-off takes no zero
  budget (an entry of [0, 0] ns in func failed as well), so the constraints must give one.

The clocks check passed at the top.
