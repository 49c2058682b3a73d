Delay-line border check, revision A
===================================

The border check compares the delay lines' read data in the cycle of the access, before the read
data register, the one exception to registering a macro's read data first. We timed that path
on the routed lane (layout L7) with sign-off's netlist and its extracted parasitics at the slow
corner, in ``sta`` with the lane's constraints (``func``, propagated clocks, 5% derates and 10% on
the register files)::

    Startpoint: u_array.u_centre_high.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_array.passed[2]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
               334.5  334.5   clock network delay (propagated)
       239.8  574.3 v u_array.u_centre_high.u_macro/rdata_out[32] (fakeregfile_128x64)
        40.4  614.8 v _46748_/Y (XOR2x1_ASAP7_75t_R)
        47.0  661.8 v _46749_/Y (OR4x1_ASAP7_75t_L)
        72.3  734.1 ^ _46750_/Y (INVx1_ASAP7_75t_R)
        52.4  786.5 ^ _46755_/Y (AND5x1_ASAP7_75t_SL)
        38.5  825.0 ^ _46764_/Y (AND5x1_ASAP7_75t_SL)
                      825.2   data arrival time
                     1006.9   data required time
                      181.7   slack (MET)

The read takes the derated 239.8 ps, the compare of region and stored pitch about 250 ps, and the
path keeps 181.7 ps, against the plan's estimate of 240 ps read, about 100 ps of compare and
35 ps of setup in 719 ps. The compare's own fan-out (the inverter at 72 ps) is its slowest
step. Not checked here: the fast corner, where sign-off's run of the lane found no hold miss.
