Clock spine from the root gates to the channels
===============================================

In the fourth full run the crossbar branch of the core clock reached its
registers 3.80 ns after the ``clk_i`` pad at the slow corner, against the
3.5 ns of the specification, and three register clock pins of lane 2 saw
290 ps of slew at the typical corner, against 150 ps. Two stages caused most
of it. Each ``sg13g2_slgcp_1`` root gate drove the first buffer of the
builder's tree over about 200 fF (0.9 ns in the gate), and the builder took
its trunk from the foot of the east gap to the channels with ``buf_4`` and
``buf_8`` every 100 um (2.35 ns against the plan's 1.2 ns). Lane 2 has 15
registers in the first channel, far from its other 629, and the builder
reached them with one weak branch.

What changed
------------

``flow/clock_spine.tcl`` now builds the trunk before the builder runs. Each
root gate, the front-end clock mux and the divide-by-2 flop drives one
``sg13g2_buf_16`` placed right at its output. From there a riser of
``buf_16`` repeaters climbs the east gap to the height of each channel that
the clock reaches, and a branch runs from the riser's top to the centroid of
the sinks in each of six regions (two channels, three columns). The last
repeater of a branch is a tap, and the builder grows only the local tree
under each tap (``clock_tree_synthesis -clk_nets``, with ``buf_4`` and
``buf_8`` so that it does not skip the spine's nets). The repeater spacing
is 800 um on Metal5 under the trunk rule. A stage model from the kit's
``buf_16`` table and the flow's Metal5 RC gives each branch the repeater
count that brings its delay nearest to the slowest branch, so every tap sees
about the same delay from its gate (0.97 to 1.09 ns by the model). The
divide-by-2 flop gets the same treatment: alone on the bare net, one
``buf_16`` still left 1.07 ns of wire ahead of the uplink mux. Clock wires are
estimated on Metal5 during the tree stage, and the builder keeps clock nets
within 0.2 ns of slew.

Results at the tree stage
-------------------------

Figures from the tree stage's own session (slow and fast corners loaded,
placement parasitics), the latencies from a session with the slow corner
alone:

==================================  =================  =================
figure                              fourth full run    spine
==================================  =================  =================
slow setup WNS after the tree       -2.07 ns           -0.65 ns
slow setup TNS after the tree       -163.0 ns          -23.8 ns
fast hold WNS after the tree        -6.43 ns           -5.46 ns
fast hold TNS after the tree        -254.0 ns          -30.8 ns
hold buffers in the tree stage      505                297
slow setup / fast hold, repaired    -0.013 / -0.182    +0.063 / +0.036
clk_core latency, slow (max)        3.80 ns (final)    2.50 ns
clk_fe latency, slow (max)          --                 2.42 ns
clk_ul latency, slow (max)          --                 2.76 ns
==================================  =================  =================

The worst core path to ``u_temporal/u_level2/high_q[16]`` at the slow corner,
stage by stage, against the plan's budget::

    pad clk_i (IOPadIn)                    0.159
    root_buffer_gates (buf_16)             0.164
    u_gate_temporal (slgcp_1)              0.224   into one buf_16
    clock_spine_9_drive (buf_16)           0.168
    riser and branch, 6 x buf_16           0.749   3.3 mm
    local tree, 6 x buf_8                  0.736
    total                                  2.200

The test-mode hold stage now loads the fast corner alone. It saw -0.902 ns
in capture mode and -0.375 ns in shift mode, and mended both with 124 and 14
buffers. With both corners loaded, the fourth run's stage read -3.86 ns that
it could not mend and left the real misses on ``ul_data_o[1]`` and ``[2]``.

These are placement-stage estimates. The routed and extracted figures of the
same run are in the run table.
