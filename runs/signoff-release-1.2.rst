Release 1.2 sign-off run
========================

Release 1.2 holds release 1.0 and revision B1 with no change of design. The
release run was one uninterrupted ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of commit d116632 with an empty build folder, followed by ``make
handoff`` in the same checkout. Both configurations gave SIGNOFF PASS with the
release bars, every own check of both revisions passed, and all twelve
timing-annotated simulations passed. The whole run held at most 34.2 GiB.

How it ran
----------

1. ``git clone`` of the repository at d116632 into a new folder, with
   ``build/`` a link to a new, empty folder. ``make signoff
   SIGNOFF_ARGS=--release`` started at 13:52:34 UTC. During the first
   14 minutes of the flow a CI check of the same commit ran in another clone;
   nothing else ran on the machine after that. The flow's results do not
   depend on its speed, and the sign-offs and the memory figures below came
   after it.
2. 1.0's flow at eight threads: synth 64 s, floorplan 4 s, macros 2 s, pdn
   44 s, place 212 s, cts 152 s, test_hold 63 s, route 1,473 s, finish 55 s,
   eco 2,001 s, gds 304 s (73 min). B1: patched source, synthesis 65 s, ECO
   1,070 s, GDS 394 s. B1's ECO report equals the 1.1 run's line for line
   (router and antenna markers 0, the same worst slacks), and its GDS differs
   from 1.0's only on Metal1 to Metal5 and Via1 to Via4.
3. The hand-off views of both revisions, under 3 min each. Their LEF and
   three Liberty files equal the committed ``views/`` and ``views/b1/`` byte
   for byte.
4. 1.0's sign-off from 15:36:12 to 16:53:53 (78 min), then B1's from
   16:54:02 to 18:19:28 (85 min), each with ``-j 10``. In the second lane
   beside them: 1.0's own checks, B1's own checks (both done by 16:16), then
   ``make -j 4 handoff`` with both revisions' views, per-corner SPEF and SDF,
   zero-delay scan and BIST simulations and the twelve annotated simulations,
   eight at a time, which ended at 18:35.
5. ``make signoff`` ended at 18:35:48 with exit status 0, 4 h 43 min after it
   started (2 h 59 min from the first sign-off's start). ``make handoff`` in
   the same checkout then found every stage of both revisions current
   (``inputs unchanged``) and ended with status 0 in under 2 min.

Checksums
---------

Every flow stage of both revisions ran from nothing, and the databases equal
release 1.1's:

========  ============================  ================================================================
revision  file                          SHA-256
========  ============================  ================================================================
1.0       ``build/flow/synth.v``        633372026cf037850652fbd754c58a16a5ca6689fd969945fa3cbe173b451f09
1.0       ``build/flow/final.odb``      4dbb7f1825f1cc999b7334b645a752ac0d900385776a20c847872eb14b872e32
B1        ``build/b1/flow/synth.v``     b4745bb5a7b7d43b0f3ccbfaabc85ccf1671845e7cfa767041c8f82b3bc39f2c
B1        ``build/b1/flow/final.odb``   608ac51cd8d1e5e01d4adba941473af46dd641ea65ce14b2b422724e477d8eff
========  ============================  ================================================================

The 1.1 records give these as prefixes (``633372026cf0``, ``4dbb7f1825f1``,
``608ac51cd8d1``); B1's ``synth.v`` had no checksum there.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 4260 s
   PASS  lvs          24 of 24 items passed, 4657 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS emgc_chip: 31 passed; not applicable: frozen, levels, faults

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 2459 s
   PASS  drc          3 of 3 items passed, 4634 s
   PASS  lvs          24 of 24 items passed, 5122 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS emgc_chip_b1: 32 passed; not applicable: levels, faults

Both ran with the release bars: nothing open, and every figure of
``runs/signoff.csv`` met within 2%. Each revision's 25 recorded figures
equal the run's own to the six significant digits that the file keeps.
The figures equal the 1.1 run's:

======  ======  ===========  ===========  ==========  ==========
mode    corner  setup 1.0    setup B1     hold 1.0    hold B1
======  ======  ===========  ===========  ==========  ==========
func    slow    +0.154       +0.154       +0.361      +0.361
func    typ     +3.894       +3.894       +0.205      +0.205
func    fast    +4.648       +4.648       +0.081      +0.081
shift   slow    +7.017       +7.015       +0.361      +0.361
shift   typ     +8.147       +8.146       +0.205      +0.205
shift   fast    +8.795       +8.795       +0.119      +0.119
mbist   slow    +0.154       +0.154       +0.361      +0.361
mbist   typ     +3.894       +3.894       +0.205      +0.205
mbist   fast    +4.648       +4.648       +0.081      +0.081
======  ======  ===========  ===========  ==========  ==========

Slacks in ns, from the two sign-offs' reports. Sign-off power 76.607 mW
(1.0) and 76.608 mW (B1), IR drop 0.37% on both; coverage 99.6% of lines and
98.3% of branches, and the mutant draw 29 of 30 (survivor 25) and 20 of 20
in control, on both. B1's ``frozen``: cells added, removed, resized and moved
0, nets rerouted 29.

Own checks
----------

Both revisions, in the second lane:

.. code-block:: text

   1.0: own checks passed: scan-check mbist-check reset-x-check capture-check physical-check power-phases idle-check
   B1:  own checks passed: scan-check mbist-check reset-x-check capture-check physical-check power-phases idle-check

The figures equal the 1.1 run's: capture hold at the fast corner +0.096 ns,
utilization 52.26%, insertion delay 2.745 ns, spares 2.51% (1.0) and 2.50%
(B1) with the farthest flop at 188.1 um, power window 76.387 mW at the coding
phase, idle ratio 12.41%, MBIST reading 0x0001 clean and 0x0023 with the
stuck bit in ``u_t2``, each revision with its IDCODE.

Hand-off and annotated simulations
----------------------------------

The forwarded clocks reach every pad at all three corners on both revisions.
The SDF of both revisions at each corner holds 46,248 CELL and 128,483 IOPATH
entries with no zero IOPATH. Every annotated run placed 46,235 cell instances
with IOPATH delays and 122,030 of the 122,076 interconnects, with no message
outside the allow list.

==========  ======  ===========================  ==============  ============  ===========
revision    corner  run                          clock arrival   result        vvp (min)
                                                 sim - timer
==========  ======  ===========================  ==============  ============  ===========
1.0         slow    scan: shift and capture      -2.0 to +3.1    pass, 0 of    94
                                                 ps              25,070 bits
1.0         fast    scan: shift and capture      -0.6 to +5.6    pass, 0 of    90
                                                 ps              25,070 bits
B1          slow    scan: shift and capture      -2.0 to +3.6    pass, 0 of    83
                                                 ps              25,070 bits
B1          fast    scan: shift and capture      -0.6 to +5.6    pass, 0 of    81
                                                 ps              25,070 bits
1.0         slow    BIST, clean                  --              0x0001        69
1.0         slow    BIST, stuck bit in u_t2      --              0x0023        73
1.0         fast    BIST, clean                  --              0x0001        57
1.0         fast    BIST, stuck bit in u_t2      --              0x0023        61
B1          slow    BIST, clean                  --              0x0001        70
B1          slow    BIST, stuck bit in u_t2      --              0x0023        65
B1          fast    BIST, clean                  --              0x0001        63
B1          fast    BIST, stuck bit in u_t2      --              0x0023        53
==========  ======  ===========================  ==============  ============  ===========

Each vvp held 0.54 GB at its peak. The zero-delay scan references took 9 and
10 min. Every BIST run read its revision's IDCODE and reached DONE 10,475
core cycles after the request; TDO changed at most 8.038 ns after the TCK edge
at the slow corner and 3.264 ns at the fast one. The clock-arrival tolerance
is 14 to 20 ps (0.5 ps per delay stage plus 0.5 ps). These runs read the SDF
that the committed step writes with sign-off's cell library, with the
runner's ``&&`` in COND expressions: the first whole runs on that SDF, and
they pass.

Memory
------

``flow/memory_sampler.py`` sampled the run every 2 s from the start of the
sign-off step (10,776 s):

.. code-block:: text

   run peak resident (process 3990 and all below it): 34.2 GiB at 7562 s
   machine peak used: 34.2 GiB at 7560 s
     at that time  emgc_chip_b1/signoff                      15.13 GiB
     at that time  emgc_chip_b1/drc                           9.07 GiB
     at that time  handoff/timed-scan-fast                    4.40 GiB
     at that time  handoff/timed-mbist-fast_fault             4.34 GiB
     at that time  emgc_chip_b1/lvs                           1.22 GiB

The two ``handoff`` tags hold the eight annotated simulations then running
(vvp, runner and their make), 8.7 GiB. The sign-off processes peaked at
17.70 GiB (1.0) and 19.19 GiB (B1), DRC at 9.0 and 9.1 GiB, and no own
check above 2.2 GiB. The run record *Memory of make signoff* gives the table.

Deviations
----------

None from the plan of the run. The CI check beside the first 14 minutes of
the flow was a check of the commit under release; it ended before the
sign-offs began.
