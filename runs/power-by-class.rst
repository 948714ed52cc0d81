Power by class and by unit on the release database
==================================================

We split the power of the release 1.0 database (``build/flow/final.odb`` with
``final.spef``) into classes of cells and into units, in the two windows that
the power check uses: the coding phase of block 1 (1,876.795 to 2,264.052 us of
the workload) and the idle window (4,572.495 to 4,592.495 us). The activity is
the power check's own, from ``build/power/run/activity``. Its gate-level
netlist is identical to one rebuilt from ``final.v`` and its activity files to
those of the release 1.1 run, so it matches the database. The class sessions
read the typical corner and ``constraints/func.sdc`` as ``make power-phases``
does, and their ``report_power`` equals the check's reports line for line
(76.387 mW coding, 12.564 mW idle).

``analysis/power_classes.tcl`` writes the power of every cell, the connectivity
and, for each register, the power drawn by its clock pin alone.
``analysis/power_classes.py`` groups the cells, checks the sums and prints the
tables below. The Python script stops if the cells, regrouped by the tool's own
rule, miss any group of the report by more than 0.001 mW, or if a connected
cell has no row. We saw it fail on a table cut short, on one SRAM row raised by
10% (Macro 21.400 mW from the cells, 20.993 mW reported) and on a damaged
report line.

Classes
-------

A register's clock-pin share comes from a second pass in the same session.
Every other pin of each register keeps its duty and has its toggle rate set to
zero, and the register's internal power is then what the clock edges alone
draw. The rest of the register's power (D and Q internal power, Q switching and
leakage) is its data share. The clock tree class holds every cell whose outputs
all carry a clock (buffers, the clock muxes and the root buffers), so it also
carries the switching of the clock nets, 2.098 mW of which charges the flops'
clock pins in the coding window (0.263 mW idle). Repair buffers are those that
``repair_design`` and ``repair_timing`` named (``fanout``, ``wire``,
``max_cap``, ``load_slew``, ``rebuffer``). Hold delay cells are ``hold*``,
``port_hold_*`` and ``eco_port_hold_*``.

============================  =========  =====  =======  =====
class                         coding mW  %      idle mW  %
============================  =========  =====  =======  =====
clock tree buffers and muxes  17.943     23.5   2.741    21.8
clock gates                   0.047      0.1    0.019    0.2
flops' clock pins             16.137     21.1   2.023    16.1
flops' data                   2.232      2.9    0.066    0.5
combinational logic           3.052      4.0    0.141    1.1
repair buffers                1.512      2.0    0.080    0.6
hold delay cells              0.157      0.2    0.025    0.2
spare cells                   0.000      0.0    0.000    0.0
ties, fill and diodes         0.000      0.0    0.000    0.0
SRAMs (estimate)              20.993     27.5   0.121    1.0
pads                          14.315     18.7   7.346    58.5
total                         76.387     100.0  12.564   100.0
============================  =========  =====  =======  =====

The classes add up to the report's total within 0.4 uW in the coding window
and 0.005 uW in idle. The 1,644 spare cells and their 548 ties draw 0.28 uW of
leakage in the coding window, and the other ties, fill and diodes 0.38 uW. The
clock, that is the tree, the gates and the flops' clock pins, takes 34.1 mW,
83% of the 41.080 mW of standard cells in the coding window and 94% of the
5.096 mW of standard cells in idle. The flops' data, the logic and the repair
buffers together take 6.8 mW. In idle the forwarded clocks
dominate, because the ``ul_clk_o`` pad and the four ``fe_clk_o`` pads take
7.31 mW of the 7.35 mW of pads, and the interface keeps them running.

The tool's Clock group (18.029 mW) differs from our two clock classes because
the check's SRAM copies give ``A_DOUT`` a combinational arc from ``A_CLK``. The
clock then reaches the 176 repair buffers on the read data (0.039 mW), which we
count as repair buffers. Cells without outputs (diodes) also fall in that group,
with 0.03 uW.

The power check keeps the constraints' ideal clocks, so the clock pins see an
ideal slew. With propagated clocks the total is 0.313 mW lower in the coding
window (clock tree -0.118 mW, flops' clock pins -0.191 mW) and 0.041 mW lower
in idle. The check's figure is therefore the higher one of the two.

Units
-----

Named cells belong to the unit in their name. The synthesized and tool-named
cells (``_12345_``, repair, hold and clock tree buffers) are shared out among
the units of the named cells that they drive, through any chain of unnamed
cells, in proportion to their loads. The clock passes through the root gates,
muxes and dividers of ``u_clock_reset`` by their clock inputs only, so each
branch of the tree is charged to the units that it clocks. The clock column is
the tree, the gates and the flops' clock pins.

========================================  =========  ===========  ==========  =======  ===========
unit                                      coding mW  of it clock  of it SRAM  idle mW  of it clock
========================================  =========  ===========  ==========  =======  ===========
u_bank0a to u_bank3b (8 banks)            25.040     6.424        17.751      0.013    0.003
u_pads                                    14.727     0.244        0.000       7.631    0.244
g_lane[3].u_lane                          5.760      4.629        0.000       0.006    0.003
g_lane[1].u_lane                          5.733      4.608        0.000       0.005    0.003
g_lane[2].u_lane                          5.719      4.608        0.000       0.006    0.003
g_lane[0].u_lane                          5.696      4.599        0.000       0.004    0.003
u_t1 to u_t3 (temporal SRAMs)             4.648      1.728        2.832       0.005    0.002
u_temporal                                2.991      2.540        0.000       0.004    0.003
u_fe_rx                                   1.097      0.969        0.000       1.079    0.968
u_map                                     0.859      0.435        0.410       0.547    0.435
u_block_ctrl                              0.638      0.626        0.000       0.626    0.626
u_packetizer                              0.626      0.370        0.000       0.385    0.370
u_mbist_ctrl                              0.526      0.526        0.000       0.526    0.526
u_downlink_rx                             0.495      0.495        0.000       0.495    0.495
u_config_regs                             0.470      0.454        0.000       0.470    0.454
u_map_ctrl                                0.412      0.379        0.000       0.379    0.379
u_xbar                                    0.229      0.158        0.000       0.000    0.000
u_clock_reset                             0.209      0.130        0.000       0.180    0.101
u_spatial_north                           0.152      0.037        0.000       0.006    0.003
u_uplink_tx                               0.131      0.060        0.000       0.094    0.060
u_spatial_south                           0.127      0.010        0.000       0.004    0.003
u_jtag_tap                                0.097      0.096        0.000       0.097    0.096
not assigned (fill, ties, spares, loops)  0.006      0.002        0.000       0.003    0.002
total                                     76.387                              12.564
========================================  =========  ===========  ==========  =======  ===========

Each lane spends 80% of its 5.7 mW on its clock. The spatial engines are gated
off for most of the coding phase and cost 0.28 mW together. In idle the units
whose clocks keep running (``u_fe_rx``, ``u_block_ctrl``, ``u_mbist_ctrl``,
``u_downlink_rx``, ``u_config_regs``, ``u_map_ctrl``, ``u_packetizer`` and
``u_map``) draw 4.5 mW, of which 4.3 mW is clock.

What could be recovered
-----------------------

Each row is an estimate on this database and activity, and the rows do not
overlap. The clock-gating rows charge one ``sg13g2_slgcp_1`` per group at
32.0 fJ per clock edge, the largest figure of the nine running root gates, and
count the flops' clock-pin internal power and pin-capacitance switching. They
keep the leaf buffers and any enable logic that a gate would replace.

=============================  =========  =======  ==================================================
means                          coding mW  idle mW  assumption and basis
=============================  =========  =======  ==================================================
leaf clock buffers to buf_4    3.507      0.455    measured, the 986 ``buf_8`` that drive only
                                                   register clock pins swapped in OpenROAD
                                                   (table below)
BIST clock gates               1.377      0.346    374 registers of the collars and
                                                   ``u_mbist_ctrl`` that never toggle in either
                                                   window, 13 gates opened by BIST mode, the
                                                   synchronizers left running
read-data clock gates          2.155      0.059    720 ``rdata_q`` bits load every cycle but change
                                                   only after a read. A gate per wrapper opened by
                                                   ``read_q``. The reads are at most the ``A_MEN``
                                                   duty, so this is a lower bound
enable-bank clock gates        8.691      0.981    upper bound over 338 banks of four bits or more
                                                   (3,073 registers), each taken to load only in
                                                   cycles where one of its bits changes
SRAM enables with the request  0.445      0.056    ``A_WEN`` and ``A_REN`` held low without a
                                                   request. The kit charges 0.33 to 0.55 pJ per
                                                   edge for an unselected cycle with either high
                                                   and nothing with both low. Enables taken as
                                                   independent
fewer hold delay cells         0.157      0.025    all 913 cells. The 125 cells on scan data alone
                                                   take 0.017 mW (0.009 mW idle)
downsizing on 1 ns of slack    0.085      not run  measured, 1,794 data cells one drive smaller
                                                   where the slow corner leaves 1 ns of setup
                                                   slack. It adds 27 slew and 16 capacitance
                                                   violations, so the real gain is smaller
=============================  =========  =======  ==================================================

Without the enable banks and the downsizing, the rows add up to 7.6 mW in the
coding window (10% of the total) and 0.94 mW in idle. The enable banks could add up to 8.7 mW.
The clock is where the power is, and the leaf buffers and the registers that
hold are the two cheapest ways to reach it. Downsizing on slack and the hold
cells are not worth an ECO. The SRAMs draw power only on accesses, and a lane
reserves a queue slot for every read of its code bank, so the enables can only
recover the small charge of the unselected cycles.

The leaf-buffer swap was run on the whole database with the tree's routing
kept. These sessions read the flow's parasitics, on which the flow's own
report also reads -0.143 ns of setup at the slow corner (sign-off reads
+0.154 ns on its own extraction), so only the change counts:

==========================  ========  =========  ===========================================
figure                      before    after      session
==========================  ========  =========  ===========================================
coding power (typ) mW       75.875    72.368     slow and fast corners alike
idle power (typ) mW         12.523    12.068     slow corner
slow setup WNS / TNS ns     -0.143 /  -0.131 /
                            -0.339    -0.342
fast hold WNS ns            0.082     0.089      forwarded-clock ports left out
register clock slew, slow   0.180     0.193      the tree was built to 0.2 ns
slew / capacitance pins     16 / 16   16 / 16    the flow's own count on this database
==========================  ========  =========  ===========================================

The swap sessions use the kit's SRAM views and propagated clocks, so their
totals sit below the check's. A ``buf_4`` is narrower than a ``buf_8``, so the
swap fits in place, but it changes the base layers and is not a metal-only ECO.

What was not measured
---------------------

- Glitches: the activity comes from a zero-delay gate-level run.
- Duty: every net but the SRAM enables has a duty of 0.5, which sets the
  when-conditioned internal and leakage power.
- SRAM states: the tool takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as
  independent. ``A_REN`` is the inverse of ``A_WEN`` in every wrapper, so the
  true access power lies between all reads (19.563 mW) and all writes
  (23.639 mW), and the tool's 20.993 mW is inside that range. The SRAM figures
  rest on the kit's typical views and are estimates.
- The idle window is 20 us long. The typical corner alone was read for power.
- The unit of an unnamed cell is a share by load, not a fact of the RTL.
- The clock-gating rows were not built or timed. The enable-bank row is an
  upper bound, and the read-data row needs the BIST reads to open the gate too.
- The leaf-buffer and downsizing swaps were not run through sign-off, and the
  swap sessions read one timing corner at a time beside the typical one.

Sessions
--------

Every OpenROAD session ran alone, one after another, at three threads, each with
``/usr/bin/time -v``:

.. code-block:: text

   CLASS_STEP=cells CLASS_CLOCKS=ideal|propagated CLASS_WINDOW=power|idle \
   CLASS_ODB=build/flow/final.odb CLASS_SPEF=build/flow/final.spef \
   CLASS_SDC=constraints/func.sdc CLASS_ACTIVITY=build/power/run/activity \
   CLASS_SRAM_LIBS="<the power check's two SRAM copies>" CLASS_OUT=<folder> \
     openroad -no_splash -no_init -exit analysis/power_classes.tcl
   CLASS_STEP=downsize|leaves CLASS_CORNER=slow|fast CLASS_SPEF_CORNER=build/flow/final_<corner>.spef \
   CLASS_SLACK=1.0 ... (the same)
   python3 analysis/power_classes.py --tables <cells, ideal> --propagated <cells, propagated> \
     --activity build/power/run/activity --sram-liberty <copy> --sram-liberty <copy> \
     --what-if "LABEL:WINDOW:<swap log>" ...

=====================================  ========  =========
session                                time      peak RSS
=====================================  ========  =========
cells, ideal clocks, coding            1:17.6    0.97 GiB
cells, ideal clocks, idle              1:20.9    0.97 GiB
cells, propagated clocks, coding       1:19.2    1.02 GiB
cells, propagated clocks, idle         1:18.8    1.02 GiB
downsize, slow corner, coding          2:00.4    1.25 GiB
leaves, slow corner, coding            2:27.7    1.26 GiB
leaves, slow corner, idle              2:44.4    1.27 GiB
leaves, fast corner, coding            2:58.0    1.27 GiB
power_classes.py, all tables           0:17.8    1.12 GiB
=====================================  ========  =========
