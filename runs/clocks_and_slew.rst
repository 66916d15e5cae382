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

The twelfth pass's port registers
---------------------------------

The twelfth pass (``make signoff`` in ``build/pass12``) repeats the eleventh up to the ECO stage:
its tree stage again left the m_axis_tdata branch where the tree builder put it, because no net
up the gate's delay chain came 5 ps nearer on the placement estimate::

    port branch _101715_: 256 port registers 21.2 ps off the mean, left

On the extraction of the detailed route the same registers stand 30 to 44 ps late. The ECO stage
of 40f1bcf moved them one register at a time, each judged on a new estimate of every net, about
13 s a move; on the eleventh pass this phase ran for some 40 minutes and hung 177 registers on
``clknet_1_0_0__055585_`` and ``clknet_1_1_0__055585_``, upper nets of the gate's own tree.
Three changes to the ECO stage were tried in turn on the twelfth pass's routed database; the
first two were stopped in their port phase:

1. Leaf groups before single registers (4ba05a1): a buffer whose loads are all port registers,
   one of them over 30 ps, moves as a whole. No group qualified, because every leaf of the gate
   also drives one dummy load of the tree builder (``clkload608`` and the like), and the single
   moves began as before::

       port register array.u_egress.m_axis_tdata\[112\]_reg: from 36.9 to 3.8 ps off the mean, array.u_egress.m_axis_tdata\[112\]_reg hung on clknet_1_0_0__055585_

2. Dummy loads stay with their buffer (1eac505). Five leaves moved to the gate's output net::

       port group clkbuf_leaf_1__055585_: 30 registers, worst from 37.9 to 10.2 ps off the mean, hung on clknet_0__055585_
       port group clkbuf_leaf_4__055585_: 30 registers, worst from 38.3 to 16.2 ps off the mean, hung on clknet_0__055585_

   but the added load on that net left the registers of the other leaves later than before (up to
   44.4 ps), and single moves of some hundred of them onto one upper tree net began, which would
   load that net's clock pins past the slew limit.

3. The gate's whole branch first (c7d3f3e): the tree stage's branch move runs again in the ECO
   stage, where its before and after figures carry the per-register correction between estimate
   and extraction, so that a net up the delay chain that the estimate alone rejects is taken. A
   trial on the routed database with a uniform correction of 14 ps moved the 256 registers from
   32.7 to 11.6 ps off the mean in 77 s, with one further move.

This third version ran to the end of the pass (``build/pass12``). The port phase took five
minutes instead of some forty::

    port branch _101715_: 286 port registers from 28.0 to 7.0 ps off the mean, hung on delaynet_9_clk
    port group clkbuf_3_3__f_clk_regs: 12 registers, worst from 57.1 to 38.0 ps off the mean, hung on clknet_1_0_0_clk_regs
    port register array.u_egress.departed_reg: 38.0 ps off the mean, no clock net near it on the mean

Sign-off's full run on that database failed only on ``departed`` and its two neighbours: hold at
FF (-15.8 ps, ``m_axis_tready`` into ``departed``) and the port register and clock pin slew
items of ``clocks`` (and on the routing row left in ``signoff/pending``, under which nothing
failed any more)::

    port_skew/func/FF/clk  0.051856 ns (at most 0.04069), array.u_egress.departed_reg/CLK at 0.3345, mean 0.2826; 3 of 342 port registers over
    slew/func/TT           187.59 ps (at most 60), array.u_egress.departed_reg/CLK; 3 of 13799 pins over
    hold/func/FF           -0.015761 ns (at least 0), m_axis_tready to array.u_egress.departed_reg/D; 1 of 29257 endpoints miss

Every other timing, electrical, drc, lvs and routing item passed there, with setup at +0.4 ps at
SS. The cause is the leaf itself. ``clknet_3_3__leaf_clk_regs``, a BUFx16f at
x = 79 um, drives nine deframer port registers at x = 23 to 41 um and ``departed``,
``m_axis_tvalid`` and ``spare_valid`` at x = 191 to 226 um. The flow's extraction after the ECO
route reads 62 ps of wire delay and 187 ps of slew at ``departed`` at FF, 52 ps after the mean
arrival. The tree stage cuts leaves wider than 50 um, but it skips any leaf with a load that is
not a register, and the tree builder gave this one a dummy load (``clkload3``).

4. Wide port leaves cut (9fdad7d): a leaf that drives a port register and whose registers span
   more than 100 um is cut by position, the far part on a copy of the driver. Cut ahead of the
   branch and group moves, the copy hung on the leaf's old input, 125 um from every upper tree
   driver, where the group move's distance term rejects every net, and the three registers
   stayed late (first ECO run in ``build/pass12b``, stopped)::

       port group port_leaf_split_0: 3 registers, worst 54.4 ps off the mean, left

5. The cut after the group moves (ffdea31): the copy then takes the net that the whole leaf was
   moved to. On the ECO database of ``build/pass12`` with the estimate corrected as in the stage,
   this took the three from 51.9 to 31.3 ps off the mean, with 21.8 ps of slew at ``departed``
   on the estimate.

The fifth version ran on the same route in ``build/pass12b`` (``make signoff`` at ffdea31, which
kept every database up to the detailed route). The cut worked as in the trial::

    port group clkbuf_3_3__f_clk_regs: 12 registers, worst from 57.1 to 38.0 ps off the mean, hung on clknet_1_0_0_clk_regs
    eco: port leaf clknet_3_3__leaf_clk_regs, 3 registers at x = 203.3 um moved to a copy of clkbuf_3_3__f_clk_regs

After the ECO route the stage's own extraction put every port register within 36.1 ps of the
mean at FF and ``departed`` no longer misses hold. It also shows a new miss. The nine deframer
port registers left on the shortened leaf, and their neighbours, stood 30 to 36 ps late on the
corrected estimate, and the stage joined 30 of them to the clock net of
``parser.port_data[38]_reg``, up to 25 um away::

    port register parser.port_data\[1\]_reg: from 33.7 to 22.6 ps off the mean on the clock net of parser.port_data\[38\]_reg, 25.3 um away

Registers on an edited clock net are kept out of timing repair, so hold repair left them alone,
and 33 endpoints, nearly all of them deframer port registers, missed hold at FF by up to 13.1 ps::

    eco fast: setup WNS 180.8 TNS 0.0, hold WNS -13.1 TNS -265.4 (ps)
    parser.port_data[1]_reg/D (SDFHx1_ASAP7_75t_L)  358.48  345.37  -13.11 (VIOLATED)

Sign-off's full run on ``build/pass12b`` then finished. Every check but ``slack`` and ``clocks``
passed, ``routing`` with zero violations. The port register items of ``clocks`` passed, and the
joins show in its clock pin slew and in hold::

    fail slew/func/TT: 84.133 ps (at most 60), parser.port_data[1]_reg/CLK; 25 of 13799 pins over
    fail hold/func/FF: -0.013564 ns (at least 0), s_axis_tdata[1] to parser.port_data[1]_reg/D; 33 of 29257 endpoints miss, by 0.278 ns in all
    fail hold/func/TT: -9.4e-05 ns (at least 0), parser.port_data[34]_reg/QN to parser.port_data[35]_reg/SI; 1 of 29257 endpoints miss

The hold repair was then run again on the ECO database of ``build/pass12b`` with the stage's
extraction read at both corners, once with the 64 deframer port registers held as dont_touch and
once without. Held, repair stopped at the first of them::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'parser.port_data\[34\]_reg/QN'.

The stage catches that error, and its log on ``build/pass12b`` shows that hold repair had ended
there (``eco: repair_timing -hold stopped: RSZ-3009``) with nothing done for the joined registers. Free, it added 72 cells and took hold at FF from -13.1 to +5.1 ps::

    ht fast: setup WNS 180.8 TNS 0.0, hold WNS -13.1 TNS -265.4 (ps)
    ht fast: setup WNS 180.8 TNS 0.0, hold WNS 5.1 TNS 0.0 (ps)

Two changes to the ECO stage follow from this (7e13cae). Registers on edited clock nets are free
during hold repair and held again for the setup repairs after it, and a register joins another
clock net only when it stands more than 36 ps off the mean on the corrected estimate, with at
most four joins on one net. On ``build/pass12b`` no register stood over 36.0 ps once the leaf was
cut, so none would have joined.

The tree stage should also cut wide leaves that carry a dummy load, with the dummy load left on
the driver. That change was kept out of the thirteenth pass, so that the pass repeats the twelfth
exactly up to the detailed route and the ECO stage's cut handles the leaf.

The thirteenth pass's port registers
------------------------------------

The thirteenth pass repeats the twelfth to the detailed route, and its ECO stage (7e13cae) cut
the wide leaf as in ``build/pass12b``. One register stood past the new join limit, and joined a
neighbour's leaf::

    port register parser.port_data\[2\]_reg: from 36.0 to 23.5 ps off the mean on the clock net of parser.port_data\[34\]_reg, 21.2 um away
    eco: 66 cells on edited clock nets kept out of timing repair, 34 registers among them free for hold repair

After the ECO route and the post-route hold stage (``build/pass13``, 5542730), sign-off's
``clocks`` passed all 16 items::

    port_skew/func/SS/clk 0.03142 ns (at most 0.04069), parser.port_data[1]_reg/CLK at 0.4713, mean 0.4398; 0 of 342 port registers over
    port_skew/func/FF/clk 0.031577 ns (at most 0.04069), parser.port_data[3]_reg/CLK at 0.3142, mean 0.2826; 0 of 342 port registers over
    slew/func/TT 52.606 ps (at most 60), array.u_egress.m_axis_tdata[125]_reg/CLK; 0 of 13799 pins over

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Twelfth pass
     - Twelfth, ECO again (``pass12b``)
     - Thirteenth pass
   * - Worst port register, FF (ps from the mean)
     - 51.9 (3 over)
     - within 40.69
     - 31.6
   * - Clock pin slew, TT (ps)
     - 187.6 (3 over)
     - 84.1 (25 over)
     - 52.6
   * - Hold, FF (ps)
     - -15.8
     - -13.6
     - +5.0

