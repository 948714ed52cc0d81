Revision 2.0 closure and sign-off run
=====================================

The first layout of revision 2.0 (run record *Revision 2.0 layout and sign-off
run*) missed output hold on ``ul_data_o[3]``, left ``spare_46_low0`` partly
extracted, failed ``make mbist-check`` and had no density or extra DRC result.
This revision adds a closure stage after the ECO and mends the wire junctions
that the extraction lost and the race in the BIST check's simulation; the
sign-off, the extra DRC decks, the own checks and ``make handoff`` then ran on the new
layout. The RTL and every stage up to the ECO are unchanged.

How it ran
----------

1. ``make gds FLOW_THREADS=8`` in the working checkout, on the build folder of
   the first layout. Every stage up to ``eco`` was unchanged by content and
   was not run again; the ECO's database was renamed ``eco_route`` to match
   the new ``flow/eco.tcl``, whose only change is that name. ``close`` took
   2,660 s and ``gds`` 369 s.
2. ``make handoff-views`` and ``make views``, committed in ``views/``.
3. From 13:12 UTC, side by side: ``signoff run signoff/emgc_chip.toml --record
   -j 8``, ``make signoff-extra`` (the extra decks, six jobs), ``make -j 2
   handoff`` and ``make own-checks``.
4. The first sign-off run failed ``parasitics`` and ``slack`` on one item each,
   ``nothing fails under the pending row ...: remove the row``, with every
   other item of both checks passed. It was stopped, ``signoff/pending``
   emptied, and the run started again at 13:55 with nine jobs.
5. That run was killed by the kernel at 14:53 for want of memory (its own
   process held 15.3 GB, the extra decks 23 GB beside it). A watch on free
   memory had already stopped ``make handoff`` at 14:30. A 24 GB swap
   file was added to the machine, outside the repository, and the sign-off
   started once more at 14:59 with eight jobs, and ``make -j 2 handoff`` at 15:00. The
   extra decks ran on throughout.

The close stage
---------------

``flow/close.tcl`` rewrites the crowded wire junctions, extracts, times every
mode at both corners in separate sessions, and repairs each mode and corner
that misses on the extracted routes. It then routes the changed nets and the
clock trunks again, rewrites the junctions once more and starts the next
round. It stops on a round with no miss and no partly extracted net, and fails
after three rounds. Its summary:

.. code-block:: text

   round 0 on close_start: 6 misses (func slow setup, func fast hold, shift fast hold,
     capture fast hold, mbist slow setup, mbist fast hold), 0 partly extracted nets ()
   round 1 on close_0_route: 0 misses (), 0 partly extracted nets ()

============  ==============  ===============  ==============
mode          corner          round 0 (ns)     round 1 (ns)
============  ==============  ===============  ==============
func          slow, setup     -0.138           +0.048
func          fast, hold      -0.147           +0.091
shift         fast, hold      -0.016           +0.091
capture       fast, hold      -0.016           +0.091
mbist         slow, setup     -0.138           +0.048
mbist         fast, hold      -0.147           +0.091
============  ==============  ===============  ==============

Round 0 is the ECO's database, so the stage's gate failed on it as it should.
The repair added six hold buffers and three delay cells ahead of the pads of
``ul_data_o``, all ``sg13g2_dlygate4sd3_1``, and sized ``fanout6559`` up to
``sg13g2_buf_2``. The new cells displaced 14 decap cells. The route step
stripped 20 changed nets and the 84 clock trunks and routed them in 2,126 s
(router markers 833, 118, 118, 1 and 0 over its iterations), with no antenna
net left.

The first run of the stage routed only the changed nets, over the old wires.
Its round 1 found 26 nets extracted in pieces, and every one of them was a
clock trunk (26 of the 84 nets with the ``clock_trunk`` rule). ``clk_dl``, for
instance, had been moved around a new via on Metal5 and had lost its last 35 um
to the ``Via4`` at x = 1345.4 um. No other net was damaged, and no guide but
those of the changed nets had changed. This is the router's fault already seen
in the B1 ECO (design review E1). The route step now strips the trunks too, and
the router lays them again from their guides. The extraction check caught
this open on real data, which the routing check of the first layout would
only have seen after the GDS was made.

Partly extracted net
--------------------

The detailed router writes every segment of a net as a path of its own.
``extract_parasitics`` first rebuilds each net's tree from the shapes
(``odb::orderWires``) and joins touching ends with zero-length shorts. At
(556.32, 1332.24) um on Metal2, five shape ends of ``spare_46_low0`` meet:
two paths that share the point because they were written one after the other,
two more paths and the ``Via1`` of ``spare_46_1/A``. There, the ordering's
re-assignment of shorts left the end of the 15 um path up to ``spare_46_3`` with
none. The far NOR pair then came out as an island (nodes ``:54`` and ``:63``).

``flow/junctions.tcl`` rewrites each wire that has a point where four or more
shape ends meet, so that each end keeps one section. The shapes stay exactly
as they were. On the ECO's database it rewrote 82 of 51,876 nets (4 segments
split, 4 paths cut, 90 paths moved) in 17 to 27 s. The extraction then gave
every net the same total capacitance and the same resistors as before, and
joined ``spare_46_low0`` whole. The check ``flow/spef_check.py`` lists every net
whose pins lie in more than one resistor network:

.. code-block:: text

   finish.spef (first layout):      1 net ... of 50980   spare_46_low0   (exit 1)
   eco_route.spef (first layout):   1 net ... of 51876   spare_46_low0   (exit 1)
   after the rewrite:               0 nets ... of 51876                  (exit 0)

A merged-shape comparison in KLayout found no net whose geometry had changed.
Splitting every T-junction instead, as a first try did, rewrote 12,010 nets,
changed 72 nets' capacitance by up to 2.35% and left ``spare_46_low0`` broken.

The BIST check's race
---------------------

``make mbist-check`` had failed on the first layout with DONE never read. The
netlist is not at fault. Verilator 5.046 turns the kit's sequential
primitives into blocking assignments and evaluates the flops that feed a
clock-gate enable in its earlier ``act`` region. ``reload_q`` and ``busy_q`` of
the BIST controller feed the electrode map's gate enable, which is new in
revision 2.0, while ``done_q`` is evaluated later. Watchpoints on the built
model at the edge where BUSY falls:

.. code-block:: text

   t=123183441 ps  reload_q=1 idle=1 busy_q=1 done_q=0 | busy.D=0 done.D=1   (before the edge)
   t=123193207 ps  reload_q=0 ...                                            (act: reload_q 1->0)
   t=123193207 ps  reload_q=0 idle=1 busy_q=0 done_q=0 | busy.D=0 done.D=1   (act: busy_q from the old D)
   t=123193207 ps  reload_q=0 idle=1 busy_q=0 done_q=0 | busy.D=0 done.D=0   (done.D from the new reload_q)

The same netlist passed clean and with the stuck bit in Icarus, with cell
models that have a clock-to-output delay. The ``$monitor`` line of the first
run had only changed Verilator's ordering. ``checks/mbist_jtag.py`` now makes
every flop, latch and clock-gate primitive, and the SRAM core, read its data
inputs as they were before the time step (``$sampled``). It leaves the clocks
alone. ``make mbist-race-check`` shows the race on a two-flop bench of kit cells:
the old models disagree in 99 of 100 checks and the new ones in none.

Sign-off
--------

The verdict of ``signoff run signoff/emgc_chip.toml --record -j 8`` (14:59 to
16:41 UTC):

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, bench, equiv, crossings,
         coverage, antenna, placement, grid, parasitics, electrical,
         constrained, clocks, exceptions, sdc, slack, corners, macros, power,
         gatesim, ir, rtl, mutants, routing, lvs, drc, goals
   PASS  parasitics   3 of 3 items passed, 1717 s
   PASS  slack        60 of 60 items passed, 2423 s
   PASS  lvs          24 of 24 items passed, 5425 s
   PASS  drc          3 of 3 items passed, 6123 s
   SIGNOFF PASS emgc_chip: 30 passed; not applicable: frozen, levels, faults, record

========================  ====================  ====================
figure                    first layout          closed layout
========================  ====================  ====================
worst setup (slow)        met                   +0.357 ns
worst hold (fast)         -0.123 ns             +0.112 ns
output hold ul_data_o[3]  -0.123 ns             +0.117 ns
partly extracted nets     1 (spare_46_low0)     0
IR drop VSS, VDD          0.35%, 0.30%          0.35%, 0.30%
rtl random points         54 of 20,320          48 of 20,311
========================  ====================  ====================

The worst setup path is ``u_spatial_north/low_s_q[20]`` in func and mbist
mode; the worst hold is ``u_bank3a/u_sram/A_BIST_ADDR[4]`` at the fast corner,
in every mode. The flow's own figures after the close stage (+0.048 ns setup,
+0.091 ns hold) are the more pessimistic, as before. Mutants kept survivors
20 and 26, with the bars met. ``runs/signoff.csv`` holds the run's figures.

DRC
---

The main run's back-end, front-end, well and density decks ended with no
marker (``drc``, 3 of 3 items). The density deck took 74 min in the extra run
and about 60 min in the main run.

``make signoff-extra`` (``signoff/emgc_chip_extra.toml``, six jobs, from 13:12
UTC) ran the kit's six extra decks on the same GDS, beside its own copy of the
main and density decks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11940 s

   deck                            time       markers
   extra 0 (maximal, pads)         2 h 55 min  0
   extra 1                         27 min      0
   extra 2                         53 min      0
   extra 3                         39 min      0
   extra 4 (latch-up)              58 min      0
   extra 5                         36 min      0
   back, front, wells, density     --          0

Own checks
----------

``make own-checks`` on the final database and netlist, and ``make
mbist-race-check`` after it:

.. code-block:: text

   SCAN PASS
   RACE checks 100 mismatches 99 gated_toggles 99     (models as before the mend)
   RACE checks 100 mismatches 0 gated_toggles 99      (models of mbist-check)
   MBIST PASS                                         (clean: DONE 10,475 and 10,690 cycles after the requests)
   MBIST PASS                                         (stuck bit 5 of word 341 in u_t2: result 0023, u_t2 flagged)
   RESETX PASS
   PASS capture-check slow: setup 7.267 ns, hold 0.272 ns
   PASS capture-check fast: setup 8.802 ns, hold 0.106 ns
   PASS utilization-check: utilization 52.23% (target 52% +- 0.5), die aspect 1.000 (limit 1.2), decap 206126 cells 2572389 um2
   PASS insertion-check: clock insertion delay from clk_i 2.750 ns, clk_core via u_gate_xbar at u_bank2b/rdata_q[20]$_DFF_P_/CLK, slow corner (limit 3.5 ns)
   PASS spares-check: spare cells 2.52% of cell area (at least 2%), farthest flop g_lane[2].u_lane/u_coder/byte_o[1]$_DFFE_PP_ at 189.8 um from a group centre (at most 200 um)
   PASS tm2-check: 0 TopMetal2 pairs closer than 5 um beside a line wider than 5 um over more than 50 um, in final.gds
   PASS power window total 77.119 mW, peak phase phase_coding 77.119 mW
   idle stdcell 3.645 mW, full load stdcell 30.519 mW, ratio 11.94%
   PASS idle ratio 11.94% within 15%

``make mbist-check MBIST_HIDDEN_FAULT=u_t2`` on the same netlist failed, as it
must: its clean run read result 0023 where 0001 was expected. Against the
first layout, capture hold at the fast corner rose from +0.002 to +0.106 ns
and the insertion delay from 2.743 to 2.750 ns; the power figures are the same
to 1 uW.

Timing-annotated simulations
----------------------------

``make -j 2 handoff TIMED_MBIST_JOBS=2`` from 15:00 ran the annotated scan
runs at both corners and the BIST runs at the fast corner. The BIST runs at
the slow corner ran beside it from 15:51, with the runner command that
``checks/timed_mbist.mk`` gives and a scratch build folder, since the make
stopped once the fast runs had failed (below).

======  ===========================  ==============  ============  ===========  ======
corner  run                          clock arrival   result        time (min)   peak
                                     sim - timer                                (GB)
======  ===========================  ==============  ============  ===========  ======
slow    scan: shift and capture      -0.2 to +2.8    pass, 0 of    87           0.54
                                     ps (13 pins)    25,017 bits
fast    scan: shift and capture      -1.3 to +2.6    pass, 0 of    86           0.54
                                     ps (13 pins)    25,017 bits
fast    BIST, clean                  --              0x0001        69           0.54
fast    BIST, stuck bit in u_t2      --              0x0023        70           0.54
slow    BIST, clean                  --              0x0001        63           0.54
slow    BIST, stuck bit in u_t2      --              0x0023        67           0.54
======  ===========================  ==============  ============  ===========  ======

Every run read IDCODE 0x3E3C0001, placed 46,335 cell instances with IOPATH
delays and 122,021 of the 122,067 interconnects. The BIST runs reached DONE
10,475 core cycles after the request, as in the zero-delay check, and TDO
changed at most 7.215 ns after the TCK edge at the slow corner and 2.992 ns
at the fast one. The runner then
failed every run on two problems of its SDF check:

.. code-block:: text

   no CELL entry: 8373 sg13g2_decap_4 instances (e.g. decap_0_4)
   no CELL entry: 197753 sg13g2_decap_8 instances (e.g. decap_0_8)

Its allow list named the fill cells but not the decap, which has supply pins
only and no arc. The list now names it. ``make -j 6 handoff TIMED_MBIST_JOBS=4``
from 16:45 repeated the runs with it: all four BIST runs ended with TIMED PASS
(0x0001 and 0x0023 at each corner, 62 to 65 min each). Its two scan runs
were still running when that session stopped, which ended them.

``make -j 2 handoff`` in a later session, on the same build folder (18:16 to
19:44 UTC on 2026-12-27; every other stage reported "inputs unchanged"), ran
the two scan runs with the corrected list to the runner's verdict:

.. code-block:: text

   shift chain 0..6, 710 flops: random 0/1420 bits wrong, 0011 0/711 bits wrong
   shift chain 7, 709 flops: random 0/1420 bits wrong, 0011 0/712 bits wrong
   capture: 5 patterns, 3555 strobes, 25017 bits known in the zero-delay run, 0 of them differ
   TIMED PASS scan slow: SCAN PASS      (5,270 s, peak 0.54 GB, clock arrivals -0.2 to +2.8 ps of the timer)
   TIMED PASS scan fast: SCAN PASS      (5,156 s, peak 0.54 GB, clock arrivals -1.3 to +2.6 ps of the timer)

The shift lines are those of both corners, summarised (chains 0 to 6 read the
same at each). The runner matched every SDF message to its allow list, the
decap cells to the new line (206,126 hits), and read the same annotation
counts as the BIST runs. All six annotated runs of ``make handoff`` have thus
passed on the closed layout.


Not checked
-----------

- The stricter antenna deck of the flow notes was not run on this GDS;
  sign-off's antenna check passed.

