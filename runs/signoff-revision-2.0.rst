Revision 2.0 layout and sign-off run
====================================

Revision 2.0 is a new layout of every layer, with the RTL of the run record
*Bench tests for the STATUS crossing, the overrun abort and the held start*,
two more root clock gates for the idle-power limit, and decap in the row gaps.
We built it once from an empty build folder and ran the sign-off and the own
checks on it. The sign-off did not pass (below).

How it ran
----------

1. ``make gds FLOW_THREADS=8`` in the working checkout, with ``build/`` a link
   to a new, empty folder. A CI check (``.ci/run`` in a clone) ran beside the
   route stage. Stage times: synth 70 s, floorplan 5 s, macros 3 s, pdn 33 s,
   place 197 s, cts 166 s, test_hold 60 s, route 2,311 s, finish 50 s, eco
   10,942 s, gds 304 s (4 h 0 min in all).
2. ``make handoff-views`` and ``make views``, whose LEF and Liberty files are
   committed in ``views/``.
3. ``signoff run signoff/emgc_chip.toml --record -j 12`` from 08:34:55 UTC, and
   ``make own-checks`` beside it.

Decap
-----

The ECO's route step places decap in every row gap after the last timing
repair and before its detailed route, keeping the first four sites of each
gap free for antenna diodes:

.. code-block:: text

   decap: 197764 sg13g2_decap_8, 8376 sg13g2_decap_4, 2572551 um2
   antenna nets: 0
   router markers: 0

That is 2.57 mm2, 206,140 cells. It cost routing time. The ECO's route step
took 10,422 s, where the whole ECO stage took 2,001 s in release 1.2's run
(run record *Release 1.2 sign-off run*): the first detailed route
with the decap in place took 46 min, and each of the four antenna rounds that
followed (47, 4, 1 and 2 nets) ran the router over the whole die again for 25
to 35 min. The router sees every decap cell's supply pins, 206,140 more
instances than before.

ECO timing
----------

The ECO's repair steps ran before the decap and the new detailed route, and
the route took back some of their margin. The ECO's own report after the route
(flow timing, two corners in separate sessions):

.. code-block:: text

   func slow: setup -0.138 ns (tns -0.372), hold 0.098 ns (tns 0.000)
   func fast: setup 4.648 ns (tns 0.000), hold -0.147 ns (tns -0.175)
   shift fast: setup 8.864 ns (tns 0.000), hold -0.016 ns (tns -0.016)

The worst setup endpoints are ``u_spatial_north/result_s_q[20]`` and
``low_s_q[20]``, and the worst hold endpoints ``ul_data_o[3]`` (-0.15 ns) and
``ul_data_o[2]`` against the forwarded ``ul_clk_o``. The flow reads setup
about 0.3 ns worse than sign-off at the slow corner (run record *Flow timing
against sign-off at the slow corner*), and hold about the same. The sixteen
slew and capacitance rows of the report are the output pads' board load,
which the sign-off configuration allows.

Sign-off
--------

The verdict lines of ``signoff run signoff/emgc_chip.toml --record -j 12``:

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, bench, crossings, equiv,
         antenna, placement, coverage, grid, gatesim, electrical,
         constrained, exceptions, clocks, sdc, macros, power, corners,
         mutants, ir, rtl, routing, lvs
   FAIL  parasitics   0 of 3 items passed, 1377 s
         fail slow_1p08V_125C: 1 of 51876 loaded nets have no or partial parasitics (unrouted or open?): spare_46_low0
   FAIL  slack        58 of 60 items passed, 2140 s
         fail output_hold/func/fast_1p32V_m40C: -0.1226 ns (at least 0), u_uplink_tx/data_q[3]$_DFF_PN0_/Q to ul_data_o[3]; 1 of 11 endpoints miss, by 0.1226 ns in all
         fail output_hold/mbist/fast_1p32V_m40C: the same path

LVS passed (24 of 24 items, 4,828 s into the run), with the decap cells in the GDS. DRC had not finished when this record was written. Its back-end deck ended at 09:44 (1,771 s) and its front-end and well decks earlier, each report with no marker item; the density deck was still running at 10:06.

The output hold of ``ul_data_o[3]`` is the row that the ECO's own report
showed after its route (-0.147 ns in the flow). The ECO's hold step had left
0.15 ns on the uplink outputs before the decap and the new detailed route.
``spare_46_low0`` ties the inputs of four unused spare gates low; the DEF
routes it on Metal2 to all nine pins, and the routing check, which traces
every wire, finds no open on it. Both were listed in ``signoff/pending``. The
cause of the partial extraction, a crowded wire junction that the extraction's
wire ordering loses, was found later (run record *Revision 2.0 closure and
sign-off run*).

Crossings passed with the STATUS word as a listed ``other`` crossing, which
sign-off takes on its reason and does not verify:

.. code-block:: text

   note: listed with a reason, and not verified: other/u_status_link.hold_q, other/rst_ni, other/trst_ni, other/u_jtag_tap.domain_reset_q

Static IR drop, from the ``ir`` logs: 0.35% on VSS (4.24 mV) and 0.30% on VDD
(3.60 mV) at the coding phase. Mutants: survivors 20 (the status link's
request flop without its TAP reset) and 26 (a lane gate's test enable), with
the bars met.


Own checks
----------

.. code-block:: text

   SCAN PASS
   MBIST FAIL (179 errors)
   RESETX PASS
   PASS capture-check slow: setup 7.267 ns, hold 0.051 ns
   PASS capture-check fast: setup 8.802 ns, hold 0.002 ns
   PASS utilization-check: utilization 52.23% (target 52% +- 0.5), die aspect 1.000 (limit 1.2), decap 206140 cells 2572551 um2
   PASS insertion-check: clock insertion delay from clk_i 2.743 ns, clk_core via u_gate_xbar at u_bank2b/rdata_q[20]$_DFF_P_/CLK, slow corner (limit 3.5 ns)
   PASS spares-check: spare cells 2.52% of cell area (at least 2%), farthest flop g_lane[2].u_lane/u_coder/byte_o[1]$_DFFE_PP_ at 189.8 um from a group centre (at most 200 um)
   PASS tm2-check: 0 TopMetal2 pairs closer than 5 um beside a line wider than 5 um over more than 50 um, in final.gds
   PASS power window total 77.120 mW, peak phase phase_coding 77.120 mW
   idle stdcell 3.645 mW, full load stdcell 30.519 mW, ratio 11.94%
   PASS idle ratio 11.94% within 15%

Power by window, from ``make power-phases``:

==============  =======  =========  ======  ======  ========
window          from us  span (us)  cells   SRAMs   total
==============  =======  =========  ======  ======  ========
load (block 1)  1,781.3  800.0      30.519  14.373  55.615
spatial         1,781.3  95.5       31.497  20.313  59.166
coding          1,876.8  387.3      41.810  20.993  77.120
fill            2,264.1  317.2      16.442   6.029   29.822
idle            4,572.5  20.0        3.645   0.009   11.002
==============  =======  =========  ======  ======  ========

Figures are in mW, the totals with the pads. Full load is the load window,
the whole of block 1 from its swap to the next. Against it the idle
standard-cell power is 11.94%. Against the coding phase, the window that the
idle check divided by before this revision, it would read 8.72%, and release
1.2's layout read 12.41% there (5.096 of 41.08 mW). The two new gates and the
frame-end change took the idle standard-cell power from 5.096 to 3.645 mW.

``mbist-check`` failed on the final netlist: BUSY fell at the end of the run
and DONE never rose in its zero-delay Verilator simulation. The same netlist,
built again with one added ``$monitor`` line that prints ``mbist_done``,
``bist_busy``, ``map_reload`` and ``bist_active``, passed both runs (DONE 10,475
and 10,690 core cycles after the request), and sign-off's gate-level runs of
the bench, ``bist`` among them, passed on the same final netlist. We read that
as an evaluation order of the clock tree's buffers, without showing it. The
cause, shown later, is a race between flops in one time step of Verilator's
scheduling of the kit's primitives (run record *Revision 2.0 closure and
sign-off run*).

Not checked
-----------

- The timing-annotated scan and BIST simulations of ``make handoff`` were not
  run on this layout.
- The kit's extra DRC decks were not run.
