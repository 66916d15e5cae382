Release 1.4: acknowledge ECO on release 1.3
============================================

Release 1.4 mends the configuration crossing of release 1.3 with a metal-only ECO on release
1.3's final database. The frozen design's RTL, tests and flow are those of d53a537; the RTL and
test changes are the patches in ``eco/``, the layout change is ``eco/acknowledge.tcl``, and the
ECO has its own sign-off configuration, ``signoff/dlp_eco.toml``.

Fault
-----

A core reset cleared ``acknowledge`` while ``request`` was still high, and ``take`` then answered
the same request again after the reset. When the ring's synchronizer had already sampled the first
acknowledge, the ring saw two acknowledges for one request and paired the second with its next
request. The counter-hold flag of release 1.3 stopped the reload at the second take, but not at
the take that followed, which reloaded ``count_hold`` inside a ring cycle with ``set_taken`` high.
From then on every round took two ring cycles instead of six, until the next reset.

Mend
----

``eco/acknowledge_rtl.patch`` changes ``rtl/dlp_config_cdc.sv`` only:

- ``acknowledge`` falls only when ``request_synced`` falls and rises at ``take``. No core reset
  clears it, so every request is answered once.
- ``count_hold`` loads at every ``take``, and the ``counts_taken`` flag of release 1.3 is gone.
- ``cfg_valid`` is set again after a core reset while ``acknowledge`` is high. ``cfg_latest``
  still holds the set that the core answered, since it has no reset and the ring reloads its hold
  only after it has seen the acknowledge low.

The acknowledge has no core reset now, so at power-up it becomes known once the ring reset has
lowered the request. The integration notes (Clocks and resets) give the power-up order that this
needs. The bench, the four-state check and sign-off's gate simulations from random starts release
the core reset after that.

Test
----

``eco/acknowledge_tests.patch`` adds to the bench case ``resets`` four core resets, each after a
ring reset that restarts the handshake and a message that leaves a count in the counter hold.
Each spans the ring edge after the synchronizer's first sample of the acknowledge (R2), measured
with a probe of the bench on the mended RTL (1 clk = 0.8138 ns, R2 - R1 = 24.6 clk). On the RTL
before the mend the same resets fall within 0.3 clk of these times, because the ring reset puts
the handshake at the same point of its round on both.

.. list-table::
   :header-rows: 1

   * - Wait, length (clk)
     - ``rst_n`` falls
     - Internal reset ends
   * - 110, 4
     - R2 - 3.0
     - R2 + 2.7
   * - 92, 28
     - R1 + 3.1
     - R2 + 8.3
   * - 100, 20
     - R2 - 12.8
     - R2 + 8.9
   * - 106, 24
     - R2 - 7.2
     - R2 + 18.5

On the frozen RTL with the patched tests the bench gave ``FAIL bench 15 of 16``::

    [53417000] %Error: dlp_config_cdc.sv:122: Assertion failed in dlp_tb.dut.config_cdc.counts_stable_while_taken: 'assert' failed.

In a probe copy with the assertion reporting and not stopping, each of the four resets failed it
on its own, and shifting all four waits together by -3 to +2 cycles still failed every one. Nothing
shows at the ports in a zero-delay run, because the late reload still comes some 17 ns before the
ring's copy, so the assertion is the only detector.

The existing sweep's read in the copy window had been placed at offset 42 on the frozen RTL. On
the mended RTL the earlier resets of the sweep no longer shift the round, offset 42 releases
between R4 and R5, and offset 36 releases 4.2 cycles after R2, so ``WINDOW_OFFSET`` is 36 in the
patch. The ring's copy at R3 still holds the count from before the reset, and the read checks it.
The patch adds four ``PHASE_END`` words and two ERRORS reads that expect 0 to ``resets``; no
expected output of an earlier scenario changed. The other eleven cases are unchanged.

On the patched copy: design and bench pass (twelve runs), mutants 29 of 30 overall and 19 of 20
in control logic with survivors 22 and 101 as before, coverage 99.60% of lines and 99.40% of
branches.

Layout
------

The mended acknowledge loads ``request_synced && (acknowledge || take)``. The ``counts_taken``
register of release 1.3 already loads exactly that function of itself through an AO21, so the ECO
connects the acknowledge's D to that AO21's output and moves the two gates that read
``counts_taken`` (an inverter into the AO21 and the AND2 into the counter hold's clock gate
enable) to the acknowledge's inverted output. ``counts_taken`` keeps its place and feeds only its
scan successor. The clock gate's enable is then ``take && !acknowledge``, which equals ``take``.
For ``cfg_valid``, the AO21 in front of its D computes ``(!rst && cfg_valid) || take``; a spare
NAND2 of the inverted outputs of ``cfg_valid`` and ``acknowledge`` now drives its ``cfg_valid``
input, which gives ``(!rst && (cfg_valid || acknowledge)) || take``. The spare is the free NAND2
nearest to the three pins that it joins, ``spare_c15_nand2_1``::

    eco: config_cdc.acknowledge_reg/D from _014534_ to _014445_
    eco: _094879_/A from _001178_ to _013394_
    eco: _056585_/A from _001178_ to _013394_
    eco: spare_c15_nand2_1 at 85.752 79.785 takes cfg_valid || acknowledge
    eco: 8 nets routed again: _001178_ _013394_ _013466_ _014445_ _014534_ _047975_ config_cdc.valid_or_acknowledge spare_c15_tie_lo_0

The old AND2 in front of the acknowledge's D stays in place with its output open. Only the eight
nets lose their wires. The detailed router reported 16 violations after its first pass, 6 after
the second and 0 after the third; it took 23.9 minutes at eight threads (peak 31.3 GB) in the
release 1.4 run, the first ten of them beside a CI run, and 19.6 minutes alone in the working
build folder. The paths through the patch at the stage's own extraction have setup +389.1 ps into
the acknowledge and +335.5 ps into ``cfg_valid`` at SS, and hold +57.4 ps and +91.2 ps at FF.

A first run of the stage beside a sign-off run was killed by the kernel when the machine ran out
of its 48 GB (the router peaks at 31.3 GB). The stage now runs alone.

Sign-off
--------

The release 1.4 run was ``make signoff-eco`` in a fresh clone of 5f66387, whose ``build`` link
pointed at a folder holding a copy of the release 1.3 run's ``build/dlp`` (04:24 to 05:53 UTC).
make found every frozen stage up to date by content and ran the synthesis of the patched RTL (2 minutes), the ECO
layout with its GDS (28), the views (5), sign-off (21) and the own checks (32, beside the
``--release`` run). Its ECO database's DEF is identical to that of the earlier run of the script
in the working build folder. ``signoff run signoff/dlp_eco.toml --record`` in the
patched copy::

    SIGNOFF PASS dlp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/dlp_eco.toml --release`` on the same build folder::

    SIGNOFF PASS dlp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup WNS at SS, ``func``
     - +9.66 ps
     - +9.66 ps
   * - hold WNS at SS, TT, FF
     - +15.6, +15.9, +7.9 ps
     - +15.6, +15.9, +7.3 ps
   * - worst hold at FF
     - ``cfg_slot[24]`` to ``join_writer.rel_q[0]``
     - ``s_axis_tdata[12]`` to ``parser.port_data[12]``
   * - port registers from the mean, SS
     - 11.3 ps
     - 11.3 ps
   * - clock pin slew, TT
     - 46.6 ps
     - 46.6 ps
   * - IR drop VDD, VSS
     - 0.79%, 0.65%
     - 0.79%, 0.65%
   * - synthesis cells
     - 60,365
     - 60,342
   * - routing violations
     - 0
     - 0
   * - idle, partial at SS
     - 15.59%, 48.28%
     - 15.59%, 48.28%
   * - full load at SS
     - 15.50 mW
     - 15.50 mW

The hold figure at FF fell by 0.6 ps on a deframer input into its port register, a path that the
ECO did not touch. Sign-off counts an input's budget from the register clock pin nearest the mean
arrival at each corner (``timing/func/FF/hold.rpt``). At FF the mean moved by 0.004 ps with the
ECO's wires, the nearest pin changed from ``array.u_egress.m_axis_tdata[189]_reg`` (238.6 ps) to
``join_reader.look_prb_count[5]_reg`` (237.8 ps), and every input's hold at FF lost 0.8 ps;
``s_axis_tdata[12]`` had 8.2 ps in release 1.3. The patched paths themselves have over 50 ps of
hold.

Own checks on the ECO's database::

    PASS slvt_share 4935 of 67276 standard cells are SLVT, 7.34% (at most 28.0%)
    PASS gating_share 13705 of 13813 flops behind clock gates, 99.22% (at least 85.0%) in build/dlp_eco/1_synth.odb
    PASS gating_share 13705 of 13857 flops behind clock gates, 98.90% (at least 85.0%) in build/dlp_eco/6_final.odb
    PASS spares 40 clusters, 519 cells (1 taken), 59.41 um2, 43 free spare flops, worst distance 29.4 um (at most 40.0 um), 0 problems
    PASS four_state_reset: every control output known after reset in build/dlp_eco/1_synth.v
    PASS scan_flush: 16 chains, 13807 scan flops, each chain's length and inversion as in the netlist and scan_chains.txt (clk chains 873 to 874 flops, ring_clk chain 704), 43 spare flops off the chains
    power idle     standard cells at SS 2.4160 mW (internal 0.7613, switching 0.2398, leakage 1.4150), macros 1.2155 mW, 99.41% of pins annotated
    FAIL power_idle_ratio: 15.59%
    PASS power_partial_ratio: 48.28%
    PASS views_netlist: setup WNS 9.66 ps at SS from the netlist and SPEF, the flow's 9.7 ps, 0.04 ps apart (at most 3.0)
    PASS views_gds: top cell dlp, 228.582 by 184.140 um, shapes on M1 to M7, 397 port labels matching the netlist, VDD and VSS labelled on M9

make exited 2 on the idle ratio alone; every other own check and every view check passed. The power figures equal
release 1.3's within 0.0002 mW. The functional SDC view now takes its port budgets from
``array.u_egress.m_axis_tdata[213]_reg/CLK`` instead of ``array.g_lane[0].u_mac.shifted_imag[12]_reg/CLK``:
the flow picks the clock pin nearest the mean arrival of the registers, and that mean moved by
0.007 ps with the new wires. The two pins lie 2.2 ps apart, so every port slack of the view
read-back moved by 2.2 ps (deframer inputs 52.5 ps of setup and 50.5 ps of hold, against 50.3
and 48.4 ps), and the integration notes give the new figures.

The spare list's rules for taken spares were run once on bad lists against the release 1.4
database. An empty list::

    spares: spare_c15_nand2_1/A is on _013466_, which reaches parser.s_axis_tready_reg
    spares: spare_c15_nand2_1/B is on _013394_, which reaches _056585_
    spares: spare_c15_nand2_1/Y drives config_cdc.valid_or_acknowledge
    FAIL spares 40 clusters, 519 cells (0 taken), 59.41 um2, 43 free spare flops, worst distance 29.4 um (at most 40.0 um), 3 problems in build/dlp_eco/6_final.odb

The list with ``spare_c00_nand2_1``, which the ECO did not take, added::

    spares: spare_c00_nand2_1/A of a taken spare is still tied
    spares: spare_c00_nand2_1/B of a taken spare is still tied
    spares: spare_c00_nand2_1/Y of a taken spare is not connected
    FAIL spares 40 clusters, 519 cells (2 taken), 59.41 um2, 43 free spare flops, worst distance 29.4 um (at most 40.0 um), 3 problems in build/dlp_eco/6_final.odb

What was not run
----------------

- No ``make signoff`` from an empty build folder. The frozen design's sign-off and own checks
  were not run again; they are release 1.3's.
- The ECO's sign-off configuration has no faults: the fault builds of a first version, run from the
  patched copy, whose ``build`` link is relative, wrote into the real ECO database and emptied its
  list of taken spares. That damage reached only the working build folder, whose own checks were
  stopped and not used; the release 1.4 run had no faults.
- Sign-off's gate-level runs cannot see a double acknowledge: the netlists carry no assertion, and
  the ports show nothing in a zero-delay run.
- No bench check times ``s_axis_tready`` after a core reset. With the mend it can rise one round
  earlier than before, when the reset ends in the cycle in which ``request_synced`` falls; the
  interface specification's Resets section allows that.
