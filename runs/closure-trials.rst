Fifth and sixth runs: the spine routed, and what sign-off's timing found
========================================================================

Both runs took the flow to the finished database and were timed by
``signoff run --only timing,antenna`` on a copy of it (``-D flow=...``). Neither
reached DRC or LVS. They decided what went into the ECO stage and the
seventh run.

Fifth run: the spine routed
---------------------------

The first route with the clock spine (``clock-spine.rst``) passed ``clocks``
for the first time, so the pending row for it had to go. Setup missed by
-0.010 ns on one func endpoint (``u_bank2b/rvalid_q`` to
``u_spatial_north/previous_d_q[36]``), and every hold check passed. Three
findings came out of it::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst
      clkbuf_0_clock_spine_2_south_west_6_out/X 32 (at most 8)
    fail crossings/func: clk_dl to clk_core: no bound on the paths to
      u_temporal/u_level1/accumulator_q[18]$_DFFE_PP_/SCD
    [WARNING STA-1062] generated clock clk_ul_o source pin ul_clk_o
      missing paths from master clock clk_ul.

- At 200 um between buffers the builder left the inner levels of three local
  H-trees unbuffered, and their first buffer drove 32 others. The distance is
  back at 100 um.
- The chains now pass from a downlink flop to a core flop, and the false path
  into every core SCD pin overrode the crossing's bound. The cut now starts at
  the core clocks and the chain inputs only.
- The builder cloned the uplink clock mux next to the ``ul_clk_o`` pad, so the
  forwarded clock no longer followed the pin on which the SDC defines its
  master. Its hold checks were timed against an ideal edge, and passed for that
  reason alone. The builder's drivers are now fixed while it runs.

Sixth run: the forwarded clock timed
------------------------------------

With the clone gone, ``clk_ul_o`` reaches its pad through the uplink mux, and
the uplink outputs missed hold at every corner. The two-corner sessions of the
flow read -7.3 ns there (the slow corner's latency at the fast corner), and a
session of the fast corner alone read -2.1 ns. Sign-off gave::

    fail output_hold/func/slow_1p08V_125C: -1.7067 ns, u_uplink_tx/data_q[5]
      to ul_data_o[5]
    fail output_hold/func/fast_1p32V_m40C: -1.6602 ns, 10 of 11 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.39592 ns, dl_data_i[1] to
      u_downlink_rx/nibbles_q[1]

Setup passed everywhere (+0.106 ns in func at the slow corner), as did
``constrained``. Electrical got worse than in the fourth run: 27 pins over the
slew limit and 21 over 300 fF at the slow corner, most of them single gates
whose net crosses a macro row between the two channels. One antenna net was
left (``bank_rdata[488]``, 324 um of Metal2 joined to its driver only through
Metal3, ratio 318).

What followed
-------------

- The two-corner sessions leave the ports that the forwarded clocks time out
  of hold repair, and the test-mode hold stage repairs them in func mode at the
  fast corner alone, with a delay cell ahead of the pad where the resizer stops
  (RSZ-0064). Its func pass went from -2.110 to +0.053 ns with 27 delay cells.
- The ECO stage repairs hold at the slow corner as well as the fast one, in
  func, shift and capture modes.
- Every load of a register that an SRAM output feeds gets a diode.

=====================  ===========  ===========
figure                 fifth run    sixth run
=====================  ===========  ===========
func setup, slow       -0.010 ns    +0.106 ns
worst hold             +0.028 ns    -1.707 ns
slew / cap misses      23 / 17      27 / 21
fanout misses          3            0
antenna nets           3            1
=====================  ===========  ===========
