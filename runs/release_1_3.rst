Release 1.3: time-out close, counter hold and power at SS
=========================================================

Release 1.3 repairs two faults of the RTL and moves the power check to the corner of the
specification's targets. All three changes went into one new layout run.

RTL repairs
-----------

Time-out close during a message
   A half whose time-out expired while a message was being received closed at the expiry. With
   layers 0 and 1 mapped, ``RX_TIMEOUT`` 150 and a layer 1 message of the same symbol whose header
   beats straddled the expiry, the layer 1 section found its half closed and was counted as
   ``NO_HALF``, and the symbol left without layer 1, its first beat 51 cycles after the time-out
   and before the message's last beat. The only hold on a time-out close was the join writer's
   ``close_hold``, which covers a section only from half selection to its append. The parser now
   counts the messages in reception, from the first beat in its port register until it returns
   to idle after the message, and each half keeps that count at its expiry and closes once those
   messages are done, never waiting for a message that started later. A half that was incomplete
   at its expiry counts ``TIMEOUT`` also when those messages complete it (commit 3ac3c05).

Counter hold after a core reset
   A core reset clears the acknowledge while the request is still high, and the core then took
   again at once and reloaded ``count_hold`` inside the ring cycle in which the ring node copies
   it. The hold now loads only at the first take of a handshake, which a flag set by the take and
   cleared by the request's low phase tells. The configuration set is still taken again, since
   ``cfg_hold`` is stable while the request is high. The assertion ``counts_stable_while_taken``
   checks on ``ring_clk`` that ``count_hold`` is stable in every cycle with ``set_taken`` high
   (commits 9f1bf90 and 3ac3c05).

The bench cases ``ahead`` and ``resets`` carry the new tests (commit 5efcca4). On the RTL before
the repairs the bench gave ``FAIL bench 14 of 16``::

    LATENCY ERROR at cycle 45124: the beat 2 cycles after the closing beat is not a symbol's first beat (tuser 00)
    LATENCY ERROR at cycle 67939: the beat 14 cycles after the closing beat is not a symbol's first beat (tuser 02)
    RING ERROR at command 1364: sent 402100000000, got c0210b000900, expected c0210b000600
    %Error: dlp_config_cdc.sv:111: Assertion failed in dlp_tb.dut.config_cdc.counts_stable_while_taken

With the repairs all twelve runs pass. The time-out scenarios, their cycles on the repaired RTL
from a probe of the bench (cycle numbers of the ``ahead`` run):

.. list-table::
   :header-rows: 1

   * - Expiry inside
     - Expiry
     - Last beat
     - First beat after it
   * - a layer 1 message, between beat 1 and its section header
     - 45029
     - 45122
     - 69 (57 + 12)
   * - a C-plane message that rewrites layer 0's section and beam
     - 53412
     - 53815
     - 57
   * - an unmapped message, followed by a layer 1 section that must find the half closed
     - 60744
     - 60775
     - 51
   * - the gap between two sections of one message
     - 67715
     - 67974
     - 69 (57 + 12)
   * - a message followed by 40 unmapped messages back to back
     - 70837
     - 70895
     - -

The C-plane and unmapped rows are checked by their outcome, not by the first beat's time, which
the interface specification gives only for the rows of its table.

``resets`` sweeps 25 four-cycle core resets over the handshake round. Two of them are released
inside the window in which ``set_taken`` is high, at 46,906 ns and at the release of offset 54,
and an ERRORS read right after the first expects the count from before the reset. With the hold
reloaded by hand as before the repair, and assertions off, it fails at the ports::

    RING ERROR at command 1781 (47097000): sent 402000000000, got c02000000000, expected c02000000001

Mutants on the repaired RTL and these cases left survivors 19 (the request's synchronized level
stuck at 0 where it clears the flag, which is the behaviour before the repair) and 110 (bit 1 of
``messages_left_q`` inverted in the second half). Two tests followed:

- The ERRORS read right after the reset released in the copy window, described above, catches 19
  at the ports.
- In ``ahead``, a second half whose time-out expires while two messages are in reception: a
  C-plane message whose parsing holds the next message's beat 0, and the message with the half's
  last sections. With one message in reception the mutant closes where the RTL does (a count of 1
  read as 3 falls to 2, read as 0, when the message ends). With two, it closes in the cycle after
  the expiry and drops both sections as ``NO_HALF``::

      RING ERROR at command 1478: got c0210c000800, expected c0210c000600

  The expiry must fall in a two-cycle window, found by moving the idle gap before the messages
  (1,004 to 1,007 cycles; 1,005 and 1,006 give two messages in reception) and fixed at 1,006
  (commit 5f56ebd).

``signoff run --only lock,design,bench,mutants,coverage`` then gave 29 of 30 mutants caught
overall and 19 of 20 in control logic, with survivors 22 and 101, both listed in the README.

The eight-MAC figures of "First beat of a symbol" were measured with the bench's ``ahead`` case on
the RTL built with ``NUM_MAC = 8``, before and after the repair (RTL 3ac3c05): 41 + k, 41 + k and
39 + k, 16 cycles below the four-MAC figures in every row, the new rows included.

Power at SS
-----------

The power check read the TT 25 C libraries, while the specification sets its power targets at SS
0.63 V 100 C. Read at SS, release 1.2's design at the tree stage (the release 1.2 flow rebuilt
from a clean build folder, ``5_cts.odb`` with placement parasitics and the bench's activity)
missed both ratios::

    power full     standard cells at SS 17.2235 mW (internal 9.2025, switching 5.7514, leakage 2.2696)
    power partial  standard cells at SS 8.7772 mW (internal 4.0818, switching 2.3542, leakage 2.3412)
    power idle     standard cells at SS 3.6667 mW (internal 0.7180, switching 0.2305, leakage 2.7183)
    FAIL power_idle_ratio: 21.29%
    FAIL power_partial_ratio: 50.96%

Leakage is three quarters of the idle power at SS. An LVT cell of the kit leaks about seven
times as much as its RVT twin at SS 100 C (SDFHx1 12.7 against 1.9 nW), and an SLVT cell about
six times as much as its LVT twin (68.7 against 10.8 nW for DFFHQNx1). Split by kind on the same
database (leakage with the default state probabilities):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Leakage at SS (mW)
   * - clock tree buffers and gates, SLVT
     - 3,245
     - 1.152
   * - scan flops, LVT
     - 13,779
     - 0.379
   * - logic, SLVT
     - 6,638
     - 0.459
   * - logic, LVT and RVT
     - 47,224
     - 0.084

Two changes followed:

- The clock tree is built of LVT buffers and gates. The tree stage's rule that every gate takes
  the tree buffers' threshold voltage stays, so gated and free branches still scale alike between
  corners.
- A leakage stage (``flow/leakage.tcl``) runs after the tree's timing repair. Cells whose worst
  setup slack at SS is above a threshold move one threshold voltage up, SLVT to LVT or LVT to
  RVT, in passes from 250 ps down to 65 ps. After each pass the moves on every path that it
  pushed below 30 ps are taken back, those on the path and those loading its nets. Clock cells and
  port registers are left alone. Parasitics are estimated again after every batch of moves,
  because the moved cells' nets lose their estimate.

Trials on copies of the tree stage's input, with eight threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Leakage before and after the stage (mW)
     - Setup WNS after (ps)
     - Hold WNS after, SS and FF (ps)
     - Idle and partial at SS
   * - release 1.2 spares database, RTL 5c06172
     - SLVT, no leakage stage
     - 2.08
     - +10.1
     - +15.0, +7.1
     - 21.29%, 50.96%
   * - the same, leakage stage alone on its ``5_cts.odb``, first version
     - SLVT
     - 2.08, 1.38
     - +2.7
     - hold failing
     - not run
   * - the same database
     - LVT, passes down to 40 ps
     - 1.06, 0.557
     - -10.2
     - -10.7, -15.8
     - 11.34%, 44.47% (full 14.05 mW)
   * - mended RTL, spares database
     - SLVT, passes down to 40 ps
     - 1.95, 1.48
     - -4.5
     - +13.0, +13.9
     - not run

The first version of the stage took its slacks from parasitics that the moves had dropped and
showed hold failing that a fresh read did not show; it now estimates them again. The LVT trial's
last two passes (50 and 40 ps) cost 9.4 and then 19.6 ps of setup for 0.05 mW, so the stage stops
at 65 ps. Its hold failures were on the deframer's inputs into the port registers, whose paths
have almost no margin and whose hold time grows with the threshold voltage, so the port registers
keep theirs. The SLVT tree with the stage alone would leave about 1.15 mW of tree leakage, more
than the idle target allows at a full load of about 14 to 17 mW.

Tree attempts
-------------

The release run is the clean ``make signoff`` of the final flow. Two earlier attempts were
stopped at the tree stage or global route:

.. list-table::
   :header-rows: 1

   * - Commit
     - Clock tree
     - Setup after the tree's repair (ps)
     - Result
   * - 3adeedb
     - all LVT
     - -20.5, then -22.0 after the leakage stage
     - global route's repair ended at -28.2 ps with 687 endpoints failing; stopped
   * - 7570029
     - SLVT levels, LVT gates, leaf buffers and port branch
     - -4.5
     - port registers spread to -23.3 ps at SS; stopped
   * - d53a537
     - SLVT levels, gates and port branch, LVT leaf buffers
     - +10.1, +6.6 after the leakage stage
     - release run

The failing paths of the all-LVT tree ran from the array's free branch, whose clock reached
``accumulate_first`` 63 ps after the gated leaves of the accumulators (598 against 535 ps at SS),
into the accumulators' carry chains, already SLVT. An SLVT tree on the same RTL had the two
registers 9 ps apart. On the first attempt's spare-stage database, which the release run rebuilds
exactly, the tree stage of d53a537 reached +10.1 ps after its repair, and its global route stage,
run as a preview, +5.1 ps after repair.

Release run
-----------

One unattended ``make signoff`` from a fresh clone of d53a537, with ``build/`` linked to an empty
folder, from 22:03 to 00:43 (make exit 2, from the power check) UTC. The tree stage repeated the trial on the same inputs to the last
digit (``tree slow: setup WNS -226.4``, ``cts slow: setup WNS 6.6``)::

    leakage: 27340 candidate cells, standard-cell leakage 1.4088 mW at SS
    leakage: above 65 ps, 5984 cells moved up, 180 taken back, setup WNS 6.6 ps, leakage 1.0508 mW
    global_route slow: setup WNS -75.8 TNS -4341.3, hold WNS 2.1 TNS 0.0 (ps)
    eco: 3235 clock nets, none changed
    eco slow: setup WNS 9.7 TNS 0.0, hold WNS 15.6 TNS 0.0 (ps)
    eco fast: setup WNS 173.1 TNS 0.0, hold WNS 7.9 TNS 0.0 (ps)
    SIGNOFF PASS dlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/dlp.toml --release`` on the same build folder, started once the first had
written its report, gave ``SIGNOFF PASS dlp: 30 passed``.

Sign-off's figures: setup +9.7 ps at SS, hold +15.6, +15.9 and +7.9 ps at SS, TT and FF, port
registers within 11.3, 7.6 and 6.2 ps of the mean at SS, TT and FF, clock pin slew 46.6 ps at TT,
IR drop 0.79% and 0.65%, 60,365 cells at synthesis, mutants 29 of 30 and 19 of 20. The own checks
(SLVT share 7.34%, gating share 99.21%, spares 29.4 um, four-state, scan flush of 16 chains)
pass except the idle power ratio::

    power full     standard cells at SS 15.4961 mW (internal 8.7575, switching 5.5706, leakage 1.1679)
    power partial  standard cells at SS 7.4811 mW (internal 3.9899, switching 2.2859, leakage 1.2054)
    power idle     standard cells at SS 2.4160 mW (internal 0.7613, switching 0.2397, leakage 1.4150)
    FAIL power_idle_ratio: 15.59%
    PASS power_partial_ratio: 48.28%

On the tree stage's estimate the same tree measured 14.91%. Routing added about 0.1 mW of
leakage in hold and repair cells to the idle run and left the full load at 15.50 mW, which put the idle
ratio over the limit. The miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (5be83f4)
     - Release 1.3 (d53a537)
   * - Setup at SS
     - +12.8 ps
     - +9.7 ps
   * - Hold at FF
     - +5.5 ps
     - +7.9 ps
   * - Port registers from the mean at SS
     - 13.6 ps
     - 11.3 ps
   * - Clock pin slew at TT
     - 46.0 ps
     - 46.6 ps
   * - SLVT share
     - 15.11%
     - 7.34%
   * - Full-load standard-cell power at SS
     - 17.22 mW (tree stage)
     - 15.50 mW
   * - Idle and partial ratios at SS
     - 21.29% and 50.96% (tree stage)
     - 15.59% and 48.28%
