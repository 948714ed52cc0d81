Seventh full run: closure round with the spine, the ECO stage and the new grid
==============================================================================

The flow of commit 3b97e94 on the frozen RTL (2bd4032) ran from synthesis to
the filled GDS, with the clock spine (``clock-spine.rst``), the macro rows B
and C apart, the new pad straps and fill, the hold stage by mode at the fast
corner and the ECO stage after finish. ``signoff run --record`` then judged
the whole design, and ``make own-checks`` ran beside it.

Stage times at 8 threads: pdn 47 s, place 165 s, cts about 150 s, test_hold
63 s, route 1,533 s, finish 55 s, eco 1,834 s, gds 332 s. The hand-off views
took 2 min 32 s.

What passed
-----------

Every setup check in every mode and corner, ``clocks`` (for the first time in
a whole run), ``constrained``, ``exceptions``, ``sdc``, ``corners``,
``antenna`` (no net over the ratio), ``routing``, ``placement``, ``macros``,
``equiv``, ``gatesim``, ``crossings``, ``structure``, ``size``, ``power``
(75.8 mW), ``bench`` (10 runs), ``coverage``, ``mutants``, ``rebuilt`` and
``lock``. Every own check passed::

    PASS capture-check fast: setup 8.736 ns, hold 0.024 ns
    PASS utilization-check: utilization 51.96% (target 52% +- 0.5), die aspect 1.000
    PASS insertion-check: clock insertion delay from clk_i 2.734 ns, clk_core via
      u_gate_xbar at u_bank3b/u_collar/expected_even_q[0]$_DFF_PN0_/CLK, slow corner
    PASS spares-check: spare cells 2.30% of cell area, farthest flop at 191.2 um
    PASS idle ratio 11.83% within 15%
    own checks passed: scan-check mbist-check reset-x-check capture-check
      physical-check power-phases idle-check

Insertion delay by branch at the slow corner, from ``make insertion-check``,
against the plan's stage budget:

========================  =====  ========  =====  =====  =====  =====
branch                    pad    root buf  root   trunk  leaf   total
========================  =====  ========  =====  =====  =====  =====
plan's budget             0.15   0.35      0.27   1.2    0.6    2.6
crossbar                  0.176  0.179     0.229  1.972  0.178  2.734
temporal                  0.176  0.177     0.243  1.842  0.165  2.604
lane 2                    0.176  0.179     0.236  1.848  0.158  2.598
free-running core         0.176  0.000     0.000  2.188  0.169  2.533
``clk_ul``                0.176  0.164     1.649  0.290  0.145  2.424
``clk_fe``                0.176  0.164     0.592  1.317  0.144  2.394
spatial south             0.176  0.176     0.232  1.403  0.157  2.145
========================  =====  ========  =====  =====  =====  =====

The check counts the gate's drive buffer and the spine in the trunk. Every
branch is within the 3.2 ns that the closure plan asked for, and within the
specification's 3.5 ns by 0.77 ns at least. The trunk takes more than its
budget of 1.2 ns, and the gate and the leaves less.

What failed
-----------

::

    fail output_hold/func/fast_1p32V_m40C: -0.10436 ns, u_uplink_tx/data_q[0]
      to ul_data_o[0]; 2 of 11 endpoints miss, by 0.1816 ns in all
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst fanout6334/X 347 fF,
      hold6407/X 331.8 fF (at most 300)
    fail pins: 382 supply pins are on no net of their kind: clock_spine_0_drive/VDD, ...
    error run: the current of clock_spine_0_drive, clock_spine_0_south_1, ... cannot
      be counted, since their supply pins are on no supply net

- The ECO repaired hold at both corners on its placement estimates, and its
  new route moved the uplink outputs back by up to 0.13 ns (its own report
  read -0.129 ns, sign-off -0.104 ns). Its buffers on long nets were sized on
  the same estimates, and eight of them, or the registers before them, drive
  up to 347 fF on the routed wires.
- The spine's 191 buffers are ``dont_touch`` from the tree stage on, and
  ``global_connect`` skips such cells, so their supply pins were never tied.
  The routed rails reach them in the layout, so the GDS is the same either way.
  The ECO now ends with a supplies step. Run alone on a copy of the judged
  database (commit d88b3df), it tied all 382 pins, the streamed GDS came out
  identical to the judged one (``pya.LayoutDiff``), and on it ``grid`` passed
  (11 of 11) and ``ir`` gave 0.355% (4.26 mV on VSS at 75.8 mW, at most 1.6%).

The rtl check left 2 of 5,727 registers unproved (490 in the fourth run)::

    fail registers: 2 of 5727 registers' next states differ from the RTL:
      u_temporal.coef_addr_o[8], u_temporal.coef_addr_o[9]
    note: 3 registers of the RTL have no partner: u_temporal.high_slot[7],
      u_temporal.high_slot[5], u_temporal.high_slot[8]

The optimizers of synthesis keep undefined starts now, but the ``opt -purge``
after renaming did not, and took those three slot registers for constants
again. Commit 91ea203 adds ``-keepdc`` there, and a synthesis with it keeps all
nine slot registers (5,788 flops).

Decks
-----

LVS passed, 24 of 24 items, in 4,772 s, on the judged database. DRC, by deck:

===================================  ========  ==========================
deck                                 finished  markers
===================================  ========  ==========================
main back end                        yes       Pad.fR only (noted)
front end                            yes       0
wells                                yes       0 (NW.b1 774 before)
density                              yes       0
extra rules 1, 2, 3, 5               yes       0 (M2Fil.b 1,520, TM2Fil.b
                                               1,217, Slt.c 14 before)
extra 0 (maximal FEOL and pad)       no        --
extra 4 (latch-up)                   no        --
===================================  ========  ==========================

The main deck's classes of the second and fourth runs are gone: M2.b (3,867),
TV2.a (64), TV2.b (112) and TM2.b (2). Pad.fR at the kit's bond pads against
their I/O cells is noted by sign-off and not counted. The two extra decks had
run for an hour without a report when the session had to stop, as in the
fourth run, so the DRC result is unfinished. A grid-stage layout showed that
the maximal pad rule Pad.kR ("TopVia2 under Pad not allowed") is broken 144
times by every platform bond pad, so a bond pad of our own, without those cuts
and with its 7 um of exit metal, is the next step there.

``runs/signoff.csv`` is written when a whole run with ``--record`` ends, so this
run did not write it.
