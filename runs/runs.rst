Runs
====

One row per run that decided something. Slack is setup at the slow corner
(1.08 V, 125 C) with 5% derate and 0.3 ns uncertainty unless the row says
otherwise; hold is at the fast corner. Area is standard-cell area without fill.

=============  ==========  =========  =========  =========  ========  =====  ===========  =====================================
run            stage       WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    area (mm2)   record
=============  ==========  =========  =========  =========  ========  =====  ===========  =====================================
fc9c49e        place       -0.33      -0.49      not run    0         --     0.700        ``place-trial.rst``
cts, 1st try   cts         -3.09      -30.5      -4.10      --        --     --           ``cts-root-gates.rst``
cts, 2nd try   cts         -2.78      -12.3      -1.31      --        --     --           ``cts-root-gates.rst``
route, 1st     route       -3.27      -3.27      -0.93      0         0      --           ``route-first-pass.rst``
finish, 1st    finish      -0.93      -1.24      -0.25      0         0      --           ``finish-gds.rst``
full sign-off  all         -0.707     --         -0.014     --        --     --           ``signoff-first-full.rst``
2nd full       all         +0.076     0          +0.073     0         --     0.793        ``signoff-second-full.rst``
4th full       all         -0.028     -0.030     +0.099     0         --     0.794        ``signoff-fourth-full.rst``
spine, tree    cts         -0.65      -23.8      -5.46      --        --     --           ``clock-spine.rst``
5th            finish      -0.010     -0.010     +0.028     0         0      --           ``closure-trials.rst``
6th            finish      +0.106     0          -1.707     0         0      --           ``closure-trials.rst``
7th full       all         +0.350     0          -0.104     0         0 (*)  0.790        ``signoff-seventh-full.rst``
8th            eco         +0.142     0          +0.072     0         --     --           ``eco-margins.rst``
9th full       all         +0.393     0          +0.064     0         0 (*)  0.808        ``signoff-ninth-full.rst``
10th           eco         +0.154     0          +0.081     0         --     0.812        ``signoff-ninth-full.rst``
release        all         +0.154     0          +0.081     0         0 (+)  0.812        ``signoff-release.rst``
1.1, 1.0       all         +0.154     0          +0.081     0         0      0.812        ``signoff-release-1.1.rst``
1.1, B1        eco         +0.154     0          +0.081     0         0      0.812        ``eco-b1.rst``
1.2 measured   all         +0.154     0          +0.081     0         0      0.812        ``signoff-memory.rst``
1.2, 1.0       all         +0.154     0          +0.081     0         0      0.812        ``signoff-release-1.2.rst``
1.2, B1        all         +0.154     0          +0.081     0         0      0.812        ``signoff-release-1.2.rst``
2.0 eco        eco         -0.138     -0.372     -0.147     0         0      --           ``signoff-revision-2.0.rst``
2.0            all         met        0          -0.123     0         --     --           ``signoff-revision-2.0.rst``
2.0 close      close       +0.048     0          +0.091     0         0      --           ``signoff-revision-2.0-closed.rst``
2.0 closed     all         +0.357     0          +0.112     0         0 (+)  --           ``signoff-revision-2.0-closed.rst``
=============  ==========  =========  =========  =========  ========  =====  ===========  =====================================

Placement timing is with ideal clocks. The tree, route and finish rows are
the flow's own figures with two corners loaded in one session (global route
before and after repair; finish on extracted parasitics). The full sign-off
row is sign-off's func mode; ``tdo_o`` (-2.02 ns) is left out of its WNS and
listed in the record. DRC in the route rows is the router's own marker count.
The fifth and sixth rows are sign-off's timing on a copy of the finished
database (``--only timing,antenna``); the seventh row is the whole sign-off on
the database after the ECO stage. (*) No counted marker in the decks that
finished; two extra decks had not finished when the session stopped. The
eighth row is sign-off's timing on the database after the ECO stage
(``--only slack,electrical``). In the ninth run, too, two extra decks had not
finished when the session stopped. The tenth row is the flow at the
head of the repository, judged by ``--only rebuilt,antenna,slack,electrical``. The release row is ``make signoff`` in a
clean checkout (SIGNOFF PASS); its flow equals the tenth run's bit for bit.
(+) No marker in the main decks; the extra decks ran in a run of their own
on the same GDS (see the record).
The 1.1 rows are ``make signoff`` in a clean checkout with both revisions: 1.0
with its database rebuilt bit for bit, and B1 after its metal-only ECO.
The 1.2 measured row is ``make signoff SIGNOFF_ARGS=--release`` in the working
checkout on the 1.1 databases, with the sign-offs one after the other and the
memory sampled (SIGNOFF PASS for both revisions with the release bars).
The 1.2 rows are the release run: ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout with an empty build folder, both databases rebuilt bit for bit,
SIGNOFF PASS for both revisions with the release bars.

The 2.0 rows are revision 2.0's layout with decap, built once from an empty
build folder: the ECO's own report after its last route (flow timing), and
the sign-off run, whose only hold miss is the output hold of ``ul_data_o[3]``
at the fast corner.

The 2.0 close row is the close stage's last round (flow timing, one corner a
session, after its route), and the 2.0 closed row the sign-off run of that
layout (SIGNOFF PASS), whose extra decks ran in a run of their own on the same
GDS with no marker.

Records of analyses and simulations without a row above: *Flow timing against
sign-off at the slow corner* (``timing-pessimism.rst``), *Power by class and by
unit on the release database* (``power-by-class.rst``) and the annotated scan
and BIST simulations (``timed-simulations.rst``).
