Ninth full run: timing met, one capacitance miss and one antenna net
====================================================================

The flow of commit 2d16bad ran from synthesis to the filled GDS at eight
threads, with our own bond pads, the synthesis that keeps every register, the
supplies step in the ECO and the ECO margins of ``eco-margins.rst``. The
hand-off views were rebuilt from it and committed (233f232). ``signoff run
--record`` then judged the whole design (``-D flow=build/flow9``), and ``make
own-checks`` ran beside it.

Stage times at 8 threads, with other runs beside it: synth 93 s, pdn 59 s,
place 212 s, cts 178 s, test_hold 88 s, route 2,070 s, finish 68 s, eco
2,453 s, gds 353 s. The hand-off views took
2 min 47 s.

What passed
-----------

LVS (24 of 24 items) and every setup and hold check in every mode and corner,
with the worst paths in the timing reports::

    setup  func and mbist, slow   +0.393 ns
    hold   func and mbist, fast   +0.064 ns
    hold   shift, fast           +0.122 ns

The seventh run's misses on ``ul_data_o[0]`` and ``[1]`` are gone. ``grid``
passes (11 of 11; 382 spine supply pins were open in the seventh run), and
``ir`` gives 0.40% on VSS (4.81 mV) and 0.32% on VDD, within the 1.6% that
the plan derives. Also passed: ``lock``, ``rebuilt``, ``design``, ``size``,
``structure``, ``bench``, ``placement``, ``crossings``, ``equiv``,
``coverage``, ``gatesim``, ``power``, ``macros``, ``routing``, ``mutants``,
``parasitics``, ``exceptions``, ``sdc``, ``corners`` and ``rtl`` (7 of 7
items; 2 registers unproved in the seventh run). The rtl check notes that 48
of its 20,485 compare points rest on 20,000 random cycles rather than a
proof.

Own checks::

    PASS capture-check slow: setup 7.165 ns, hold 0.316 ns
    PASS capture-check fast: setup 8.735 ns, hold 0.125 ns
    PASS utilization-check: utilization 52.20% (target 52% +- 0.5), die aspect 1.000
    PASS insertion-check: clock insertion delay from clk_i 2.753 ns, clk_core via
      g_gate_lane[2].u_gate, slow corner (limit 3.5 ns)
    FAIL spares-check: spare cells 2.25% of cell area (at least 2%), farthest flop
      g_lane[2].u_lane/done_o$_DFFE_PN0P_ at 390.1 um from a group centre
    PASS tm2-check: 0 TopMetal2 pairs closer than 5 um
    PASS power window total 76.358 mW, peak phase phase_coding 76.358 mW
    PASS idle ratio 12.40% within 15%

Scan shift, MBIST through JTAG and the four-state reset simulation passed.

What failed
-----------

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold6685/X 325.6 fF
      (at most 300)
    fail nets: 1 nets break an antenna rule: _35827_ on Metal2 at _73351_/A2
      (ratio 232.93, at most 200.00)

- ``hold6685`` is a delay cell that hold repair at the fast corner put beside
  its driver on an uplink data path. It drives 760 um of route across the macro
  rows to the next buffer. The ECO's second capacitance repair saw the net
  through a placement estimate of 140 fF, because the straight line from the
  cell to its load does not go round the SRAMs. The ECO now leaves 60% of the
  limit in that repair (commit 96cfe5c).
- The ECO's two antenna rounds went from 38 nets to 10 and then to 1, which
  stayed. The ECO now allows four rounds.
- The spares check failed for the first time. A lane flop that the later
  stages put in the west column gap, between the macro rows B and C, stood
  390 um from the nearest group, since the groups stood only in the channels,
  the pocket beside ``u_map`` and at the clock root. Every column gap now gets
  its own column of groups at the channel pitch (commit c0a1fbd).

Not finished
------------

The run was still going when the session had to stop, so ``record`` was not
written. Every DRC deck that finished found no marker at all: the main
back-end deck (no Pad.fR either, which the platform's bond pads broke 949
times on a trial layout of the grid stage), the front-end, well and density
decks, and extra decks 1, 2, 3 and 5. LVS passed (24 of 24 items, 5,795 s),
with our own bond pads. The two extra decks that run in one thread each (the maximal
front-end and pad rules, and the latch-up rules) started 38 minutes into the
run. Beside it, we ran both decks on the seventh run's GDS by the same command
line that sign-off uses::

    extra4 (latch-up)          2 h 05 min   no marker
    extra0 (maximal)           4 h 04 min   Pad.kR 10,368, nothing else

Every Pad.kR marker lies under the platform's bond pads, 144 for each of the
72 pads, which our own bond pads replace (commit 4db47a4). On a crop of the
south band of the layout with our pads (0 to 330 um in y, the whole width) the
maximal deck and the main back-end deck found neither Pad.kR nor Pad.fR, only
markers on the crop's cut line. A whole sign-off run thus takes about 4.7 h on
this machine, to the end of the maximal deck, and ``make signoff`` from a clean
checkout about 6.5 h with the flow.

The flow after the run
----------------------

The three fixes went into the flow at once (commits 96cfe5c and c0a1fbd), and
the whole flow ran again at eight threads into a folder of its own. The
hand-off views of the head of the repository come from that flow. Its ECO
report and the checks that we ran on it::

    eco: antenna nets 0, router markers 0; capacitance and slew over their
      limits only at the 16 pad pins that face the board
    signoff --only rebuilt,antenna,slack,electrical: rebuilt, antenna, slack
      (setup +0.154 ns, hold +0.081 ns) and electrical pass; the run failed only
      on the pending row for electrical, which the flow no longer needs
    PASS spares-check: spare cells 2.51% of cell area, farthest flop
      g_lane[0].u_lane/u_coder/current_row[3][5] at 188.1 um from a group centre
    PASS insertion-check: 2.745 ns, slow corner
    PASS utilization-check: utilization 52.26%, die aspect 1.000
    PASS capture-check fast: setup 8.726 ns, hold 0.096 ns
    PASS power window total 76.387 mW, peak phase phase_coding
    PASS idle ratio 12.41% within 15%
    own checks passed: scan-check mbist-check reset-x-check capture-check
      physical-check power-phases idle-check

Its ECO's antenna rounds went from 53 nets to 6 and then to none.
Its own setup figure after the ECO is -0.143 ns at the slow corner, which is
the same as the eighth run's (-0.140 ns), where sign-off read +0.142 ns.
DRC, LVS and the rest of sign-off have not run on it.
