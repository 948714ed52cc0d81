Eighth run: the ECO's margins and the new route
===============================================

The eighth run took the flow of commit 4db47a4 (the synthesis fix of 91ea203,
the supplies step in the ECO, ECO margins of 30% capacitance and 0.15 ns hold,
and our own bond pads) to the filled GDS at eight threads. Sign-off judged it
with ``signoff run --only slack,electrical`` on a copy of its database
(``-D flow=build/flow9``, 23 minutes). Nothing else was run on it.

Timing is met everywhere. The two uplink outputs that missed hold at the fast
corner in the seventh run now pass::

    setup/func/slow_1p08V_125C   0.14242 ns, u_spatial_north/predict_d_q[4] to
                                 u_spatial_north/low_s_q[20]
    output_hold/func/fast_1p32V_m40C   0.072419 ns, u_uplink_tx/data_q[2] to ul_data_o[2]
    hold/func/fast_1p32V_m40C    0.14326 ns, u_temporal/u_level2/last_odd_q[2] to
                                 u_t2/u_sram/A_DIN[19]

The flow's own report on the same database read -0.140 ns of setup at the slow
corner, 0.28 ns below sign-off's figure (0.2 ns below in the seventh run), so
the flow's setup figure after the ECO is a pessimistic one.

Electrical still fails, on the same count as in the seventh run::

    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst hold6456/X 352.5 fF
      (at most 300), u_spatial_north/out_valid_q$_DFFE_PN0P_/Q 338.5 fF
    fail capacitance/shift/slow_1p08V_125C: 7 pins over; ... fanout6372/X 633 fF
      (at most 600)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank1b/u_sram/A_WEN
      0.6254 ns (at most 0.5952)

Cause
-----

The ECO's route step removes every wire and routes the whole chip again from
the kept guides. We compared the extraction before the ECO with the one after
it, net by net. Of the 6,927 nets over 20 fF, the median kept its capacitance
(ratio 0.9996), but one in ten gained more than 11%, one in a hundred more than
37%, and the worst gained 59% (``net5337``, 106 to 169 fF). A repair that
leaves 30% of the limit cannot hold every net under it after such a route.

The worst pin, ``hold6456/X``, is a delay cell that hold repair at the fast
corner inserted after the capacitance repair had run. It was placed beside its
driver and so drove the whole wire to the next buffer. Nothing repaired its
load afterwards.

Fix
---

- The ECO's capacitance and slew repair leaves 50% of the capacitance limit
  and 40% of the slew limit (was 30% and 20%).
- A new ECO step repairs capacitance and slew once more, with the same margins,
  after the last hold step and before the new route.

A longer setup margin (0.4 ns in place of 0.05) was tried first, in a run that
we stopped before its route. The repair inserted the same two buffers and
resized two cells (one in the eighth run), and the next step read the same
slack as before (+0.240 ns at the slow corner). The repair sees the nets that
it has just changed through placement estimates, which are shorter than the
routed wires, so it stops early. The margin went back to 0.05 ns.
