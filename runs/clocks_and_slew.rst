Clock pins, port registers and slew
===================================

Sign-off on the eighth pass found ten clock pins over 60 ps at TT, all on one leaf net of the
IFFT port registers, four port registers over 40.69 ps from the mean clock arrival (a scan chain
end 62 ps early), and 170 pins over the library's 320 ps of slew at SS. This record covers the
changes made for them in the ninth pass (``build/pass9``, finished in ``build/pass9r``).

Wide leaves
-----------

The leaf net behind the clock gate of the IFFT output registers, ``clknet_leaf_1__055655_``,
had one BUFx8 driving 30 registers over 168 um of the south edge (HPWL of its sinks, read from
the eighth pass's database). The tree builder holds its clusters to 60 um, but not the leaves
that it builds below a gate. The tree stage now cuts every leaf whose registers span more than
50 um into parts by position, each further part with a copy of the driver at its middle
(``flow/cts.tcl``). On the ninth pass it cut five::

    cts: leaf clknet_leaf_5_clk_parse_regs, 30 registers over 60 um, cut in 2
    cts: leaf clknet_leaf_3_clk_parse_regs, 30 registers over 56 um, cut in 2
    cts: leaf clknet_3_7__leaf_clk_regs, 8 registers over 56 um, cut in 2
    cts: leaf clknet_3_7_0_clk_join_regs, 12 registers over 60 um, cut in 2
    cts: leaf clknet_leaf_3__055585_, 30 registers over 52 um, cut in 2

On the extraction of its detailed route the ECO stage still counted 69 clock pins over 58 ps at
SS, worst 127.4 ps at ``parser.weight_loader.expand_q_reg``, on eight drivers, which are upper
tree nets, not leaves.

Chain ends
----------

In ``func`` the scan ports are budgeted from the mean clock arrival, so the first and last flop
of each core chain are port registers. Each core chain now starts and ends on a stream port
register, taken at even steps along the south edge (``flow/scan.tcl``), and those stand on the
balanced port branch::

    scan: chain 0, clk, 872 flops, ends on array.u_egress.m_axis_tdata\[8\]_reg

The late registers
------------------

After the ninth pass's tree three registers of the free clock stood late, beyond what the stage
could move::

    port register array.u_egress.departed_reg: 48.9 ps off the mean, left
    port register array.u_egress.m_axis_tvalid_reg: 46.3 ps off the mean, left
    port register array.u_egress.spare_valid_reg: 46.0 ps off the mean, left

They stand at the east end of the south edge (225.8, 1.1). Their clock comes from a leaf buffer
at (77, 1) through a BUFx12f that repair put at (139, 4) for the long wire, so some 150 um of
clock wire lies between the leaf and them. The stage tries each net up the chain, but every one
is more than 100 um away.

On the tenth pass the ECO stage moves them. Each port register's offset from the mean is taken
on the stage's first extraction and on the placement estimate, and the difference (up to 12 ps,
5.3 ps on average over the 372 registers, in a probe on the ninth pass's route) is added to the
estimate while clock pins are moved, because a moved pin has no wire to extract until it is
routed again. A register that no net of its own clock path brings to the mean then joins the
clock net of the nearest port register within 15 ps of the mean, if that one is within 40 um and brings it
within 30 ps. The BUFx12f left without a load is removed::

    port register array.u_egress.departed_reg: from 56.7 to 1.4 ps off the mean on the clock net of array.u_egress.m_axis_tdata\[255\]_reg, 6.6 um away
    port register array.u_egress.m_axis_tvalid_reg: from 43.8 to 2.3 ps off the mean on the clock net of array.u_egress.m_axis_tdata\[221\]_reg, 3.7 um away
    port register array.u_egress.spare_valid_reg: from 42.7 to 1.1 ps off the mean on the clock net of array.u_egress.m_axis_tdata\[218\]_reg, 4.1 um away
    port register array.u_egress.spare_valid_reg: wire3873 removed without a load

After the ECO route the stage's own extraction read the worst port register at +22.0 ps at SS
(``m_axis_tuser[0]``), against +56.7 ps before. The clock pin slew repair no longer moves port
registers onto a copied driver, which on the ninth pass's trial had made these three 85 ps
late.

Slew
----

A first attempt limited every net to 24 loads before repair (``set_max_fanout``), so that a net
such as the eighth pass's ``net1888`` (a BUFx10 driving 135 pins, 458 ps once routed) would be
split. Repair split 459 nets into chains of BUFx2 buffers, 2,241 of them, and setup after
placement read -236.86 ps at SS, against -14.0 ps without the limit, with eight buffer stages on
the worst path. It was taken out. Repair before routing now keeps a slew margin of 20% instead of 10%, and the ECO
stage repairs slew on the extracted wires.
