Flow timing against sign-off at the slow corner
===============================================

The flow's report step (``flow/eco.tcl``, step ``report``, written to
``build/flow/eco_timing.txt``) reads -0.143 ns of func setup at the slow
corner on the release database, where sign-off reads +0.154 ns on the same
``final.odb`` (same checksum). Both name the same worst path, from
``u_spatial_north/predict_high_q`` to ``u_spatial_north/result_s_q[20]``. The
flow's setup repairs act on the flow's figure, so we wanted to know where the
0.3 ns comes from before anyone tunes margins around it.

We timed that path in OpenROAD sessions of our own, each with the slow corner
alone. The first session is set up as sign-off's timing script sets it up (its
views, its parasitics, the SDC read from the project's root, every clock
propagated, the parasitics read again after the SDC). Each later step keeps
the changes before it and moves one more input to what the flow reads, and the
last step is the flow's own report session (``read_corners`` of
``flow/corners.tcl``). ``analysis/timing_pessimism.tcl`` runs one step, and
``analysis/timing_steps.py`` runs all six, checks that the first equals
sign-off's recorded figure and the last the flow's report, and prints the
table below::

   python3 analysis/timing_steps.py --signoff-out build/signoff/emgc_chip

Steps
-----

The path slack is for the path above. Each share is the change from the step
before, and the shares add up to the whole difference of -297.0 ps. The last
column splits a share over the parts of the path, each as it enters the slack.

=======  ==========================================  ========  ========  =========  =====  ========  ===================================
step     change from the step before                 worst     path      share      share  hold       parts of the share (ps)
                                                     (ns)      (ns)      (ps)       (%)    (ns)
=======  ==========================================  ========  ========  =========  =====  ========  ===================================
signoff  sign-off's session, views and parasitics    +0.1543   +0.1543                      0.3611
spef     the flow's extraction (final_slow.spef)     +0.1543   +0.1543   0.0        0.0    0.3611    none
sram     the kit's SRAM views                        +0.1543   +0.1543   0.0        0.0    0.3611    none
tables   the kit's cell library without its          +0.1544   +0.1544   +0.1       0.0    0.3611    data +0.1
         capacitance ranges
ranges   the kit's cell library as released          -0.1427   -0.1427   -297.1     100.0  0.3060    launch -30.7, data -274.2,
                                                                                                     capture -32.8, CRPR +41.7,
                                                                                                     setup -1.1
session  the flow's report session                   -0.1427   -0.1427   0.0        0.0    0.3060    none
=======  ==========================================  ========  ========  =========  =====  ========  ===================================

Hold is the worst hold slack at the slow corner. TNS goes from 0 to
-0.3395 ns and the violating endpoints from none to 4 in the ``ranges`` step,
which matches the flow's report (``tns -0.339``). Each session took 32 to
40 s and 678 to 706 MiB of resident memory (``/usr/bin/time -v``), and the six took
3 min 30 s in all.

Everything else was the same in both sessions. The constraints that the timer
held (``write_sdc``, 5,955 lines) did not differ between the first and the
last step, and the first step's constraints equal sign-off's own
``effective.sdc`` line for line. So the 5% derates, the 0.3 ns setup uncertainty, the propagated
clocks, the 5 pF output loads and the 0.5 ns input transitions are common, and
both sessions run on-chip variation with CRPR on. The flow's extraction rules
(``rcx_patterns.rules`` of the platform) are byte for byte the kit's
``IHP_rcx_patterns.rules``, which sign-off reads, and the flow's ``final_slow.spef`` has the same resistances and capacitances
as sign-off's SPEF on every line (the flow scales capacitance by 1.12 with
``adjust_rc``, sign-off by ``*C_UNIT 1.12 PF``). The kit's SRAM views are
byte for byte sign-off's copies. The last step shows that the order of the
commands and ``setRC.tcl`` in the flow's session change nothing either, since
neither session estimates any parasitics.

Cause
-----

The flow reads the cell library of the kit (``libs.ref``, revision 0.1.4 of
4 Nov 2025), and sign-off reads the platform's copy in ``$FLOW_HOME``
(revision 0.1.3 of 13 Jun 2025). Their delay tables are nearly the same, worth
0.1 ps on this path. The newer release gives every input pin a capacitance
range, which the older one leaves flat, and in an on-chip variation analysis
the timer loads late paths with the top of each range and early paths with
the bottom. Pin A of ``sg13g2_nand2_1`` has a rise capacitance of 2.775 fF, and
its range is 2.429 to 2.999 fF in the kit's release. Over the 412 ranges of the
library the spread averages 21% of the range's middle. The ranges come on top
of the 5% derate.

On the path this shows up in every load. The lines below are from sign-off's
setup and from the ``ranges`` step (cap in fF, slew, delay and time in ns)::

   sign-off   69.7293  0.2318  0.4461   4.1142 ^ fanout3320/X (sg13g2_buf_2)       late
   flow       74.6080  0.2468  0.4577   4.1612 ^ fanout3320/X (sg13g2_buf_2)
   sign-off   58.3808  0.1875  0.1620   9.9277 ^ u_pads/u_pad_clk_i/p2c            early
   flow       55.3499  0.1802  0.1589   9.9245 ^ u_pads/u_pad_clk_i/p2c

The data path of 8.99 ns gets 274 ps (3.1%) longer, the launch clock 31 ps
later and the capture clock 33 ps earlier. CRPR gives back 42 ps, since the
late and early times of the common part of the tree also move apart. Hold
moves the same way: 55 ps at the slow corner in the same step, and at the fast
corner a separate pair of sessions on the final database read +0.0813 ns with
the platform's library and +0.0576 ns with the kit's, which are sign-off's
+0.081 and the flow's +0.058.

For scale, the settings that both sessions share are worth this much on the
path in the flow's session, each taken out alone: CRPR 160 ps, the 5% derates
532 ps and the uncertainty 300 ps.

What the flow should cover
--------------------------

Derates, uncertainty, CRPR, propagated clocks, port loads and the 1.12
capacitance scaling are the specification's and sign-off's settings, and the
flow carries them exactly. None of them is a difference. The capacitance
ranges are not a sign-off corner, because sign-off never times the kit's
release, so against sign-off's verdict they are pure pessimism: 297 ps of
setup on the worst path, 55 ps of slow hold and 24 ps of fast hold. We have
not judged whether the ranges are the better model of the silicon. That is a
question for the kit, and it does not change the point that the flow and
sign-off time different cells.

What repair paid
----------------

The flow's setup repairs at the slow corner say this in their logs:

==============  ==========  ==========  =======  =======  =======  =====  ======
stage           endpoints   WNS before  removed  resized  added    swaps  area
                            (ns)
==============  ==========  ==========  =======  =======  =======  =====  ======
place           117         -2.417      3        19       3        4      +0.0%
cts             155         -0.955      1        16       4        2      +0.0%
global route    124         -1.514      33       50       13       6      -0.0%
eco             none        +0.137      0        0        0        0
==============  ==========  ==========  =======  =======  =======  =====  ======

That is 20 buffers added, 37 removed and 85 cells upsized in all, under 0.05%
of the area at each stage, so setup repair paid very little for the
pessimism. The pessimism cannot have cost more than these, and probably cost
less, since most of the violations were larger than 0.3 ns. The
larger exposure is hold, where the same ranges apply: the tree stage added 247
hold buffers and the ECO 440 ``sg13g2_dlygate4sd3_1`` cells. On the final
database at the fast corner, 42 endpoints have less than the ECO's 0.15 ns
hold margin with the kit's library and 15 with sign-off's. How many delay
cells that cost would need a flow run with the other library, which we did not
make.

Proposal for the next full-layer revision
------------------------------------------

The flow should read the cell library that sign-off reads, the platform's
``sg13g2_stdcell_slow_1p08V_125C.lib`` and ``sg13g2_stdcell_fast_1p32V_m40C.lib``
from ``$FLOW_HOME``, in ``flow/kit.tcl``, ``fast_view`` of
``flow/corners.tcl`` and ``flow/synth.tcl``, with the I/O and SRAM views as
now. The hand-off Liberty and SDF sessions start from the same list, so they
would follow, with their typical views taken from the same folder. The setup margins of the repair steps (0.05 ns after the tree
and in the ECO, 0.03 ns at global route) and the ECO's 0.15 ns hold margin
should then be judged again on the new figures. If the team wants the kit's
newer release instead, it belongs in sign-off's ``[[corner]]`` entries as
``lib``, so that both read one release, and the release database would then
miss setup by 0.143 ns and need repair. Nothing of this was changed here.

Not done
--------

* Only func mode at the slow corner was split into steps. The mbist figures
  are the same in both reports, and shift was not timed.
* The cell library was split with the tables first and the ranges second. The
  other order was not run, but the tables alone are worth 0.1 ps.
* The fast-corner hold figures come from a pair of sessions outside the
  repository's scripts, with sign-off's fast SPEF and views and the two
  libraries.
* B1 was not timed. Its ECO changed 29 nets and its reports equal 1.0's.
* ``timing_steps.py`` was seen to fail on bad input. With the flow's report
  edited to read -0.200 ns it gave ``FAIL timing-pessimism: the session step
  reads -0.1427 ns, the flow's report -0.200 ns``, and without sign-off's
  ``report.json`` it stopped with ``FAIL timing-pessimism: cannot read
  sign-off's slow func setup``.
