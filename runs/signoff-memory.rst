Memory of make signoff
======================

In release 1.1 both sign-offs ran side by side beside both revisions' own
checks, and the out-of-memory killer ended B1's sign-off. We measured where the
memory goes, moved the sign-offs one after the other, and ran the new schedule
once as a whole with the release bars.

``flow/memory_sampler.py`` reads every process every 2 s and tags it by the
sign-off check whose folder it runs in (``emgc_chip/drc``, say), by the sign-off
process itself (``emgc_chip/signoff``) or by the make targets above it
(``own-checks-b1/own-checks/mbist-check``). It writes each tag's resident memory
over time, the peak of each tag, the peak of the watched run (the recipe's shell
and everything below it) and the machine's peak of used memory.
``make signoff`` starts it and prints ``build/signoff/memory/memory_peaks.txt``
at its end. Resident memory counts a shared page in every process that maps it,
so a tag's sum can read a little high. A peak shorter than 2 s can be missed.

One sign-off alone
------------------

``signoff run signoff/emgc_chip.toml --release -j 7`` ran alone in the working
checkout (05:21 to 06:44 UTC, 83 min) while other work took 3 to 6 GiB of the
machine. It gave SIGNOFF PASS with the release bars (31 passed, ``record``
within 2%). Its peaks:

======================  ==============  =====================================
tag                     peak (GiB)      when
======================  ==============  =====================================
sign-off process        18.5            1,586 s, after the timing checks
drc                     9.1             2,543 s (four KLayout decks)
timing                  7.3             1,266 s (one STA session per mode and
                                        corner)
routing                 3.1             1,376 s
lvs                     1.9             4,744 s (Magic extraction, Netgen)
every other check       1.5 or less
whole run, at once      24.3            the DRC decks beside a 14.7 GiB
                                        sign-off process
======================  ==============  =====================================

The sign-off process grows to 18.5 GiB once the timing and parasitic checks have
read the layout, and it keeps about 15 GiB until it ends. DRC and LVS start
about 38 min into the run, whatever the job count (``-j 7`` and ``-j 10`` alike),
and take the last 40 min. Two sign-offs side by side therefore hold 30 to
37 GiB in their own processes alone and pass 40 GiB with either one's DRC.

Own checks
----------

Both revisions' own checks run one after the other. Each check's peak, summed
over its processes (the Verilator builds and their compiler jobs, the OpenROAD
sessions), from the whole run below:

================  ========================  ==========
check             1.0 (GiB)                 B1 (GiB)
================  ========================  ==========
mbist-check       3.2                       3.1
power-phases      3.3 (rerun, see below)    3.2
scan-check        1.5                       1.4
physical-check    1.0                       1.0
capture-check     0.7                       0.7
================  ========================  ==========

The lane of own checks never held more than 3.3 GiB at once.

Schedule
--------

``make signoff`` now runs 1.0's sign-off and then B1's, each with ``-j 10``,
and both revisions' own checks in a second lane beside the first sign-off.
The expected peak is one sign-off's 26 GiB with 3.3 GiB of own checks, under
the 40 GiB that the machine can give with its 48 GiB.

After this run, ``make handoff`` joined the second lane, after the own checks,
because its annotated simulations take over an hour each and would otherwise
follow the sign-offs. It runs at most eight simulations at once (two per
revision of the scan, two of the BIST), each with 0.6 GB in vvp and up to
0.6 GB in its runner, and a run waits while less than 4 GB is free. That
adds at most about 9 GiB to the 26 GiB above. Until the release run,
``make signoff`` ran ``make handoff`` at two jobs, which let only one
revision's simulations run at a time; it runs it at four jobs now, so that
both revisions' run side by side.

The whole run
-------------

``make signoff SIGNOFF_ARGS=--release`` ran in the working checkout from 06:44
to 09:34 UTC (10,181 s) on the release 1.1 databases, whose stages all reported
their inputs unchanged. The build folder was not empty and other work ran
beside it, so this is the measurement of the schedule, not the release run.

==============================  ===============================================
result                          figure
==============================  ===============================================
1.0 sign-off                    SIGNOFF PASS, 31 passed, release bars, 83 min
B1 sign-off                     SIGNOFF PASS, 32 passed, release bars, 90 min
B1 own checks                   all seven pass
1.0 own checks                  five pass; power-phases and idle-check failed
                                to build (below)
run peak (its own processes)    26.1 GiB at 7,914 s: B1's sign-off process
                                15.7, its DRC 9.1, its LVS 1.2
machine peak used               38.1 GiB at the same time, 12 GiB of it the
                                annotated simulations of other work
==============================  ===============================================

1.0's power-phases failed because ``build/power/run/gate/obj`` held Verilator
objects from a checkout at another path, whose dependency files name that
path (``No rule to make target '.../work/release/checks/power.cpp'``). A clean
checkout has no such folder. ``checks/power.mk`` now removes the folder before
each build, and ``make power-phases idle-check`` then passed in 380 s (power
window 76.387 mW at the coding phase, idle ratio 12.41%), peaking at 3.3 GiB.
B1's own checks, which had a fresh folder, passed in the run.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of d116632 with an
empty build folder (run record *Release 1.2 sign-off run*) built both
revisions' flows (1 h 44 min with the views), and then ran the sign-offs and
the second lane in 10,776 s, with nothing else on the machine. The sampler
covered that part:

==============================  ===============================================
result                          figure
==============================  ===============================================
1.0 sign-off                    SIGNOFF PASS, 31 passed, release bars, 78 min
B1 sign-off                     SIGNOFF PASS, 32 passed, release bars, 85 min
own checks                      all seven pass on both revisions, done 40 min
                                after the first sign-off started
make handoff                    every stage and all twelve annotated
                                simulations pass; the last ended with the run
run peak (its own processes)    34.2 GiB at 7,562 s: B1's sign-off process
                                15.1, its DRC 9.1, eight annotated
                                simulations 8.7, its LVS 1.2
machine peak used               34.2 GiB at the same time
==============================  ===============================================

====================================  ============  ==========
tag                                   peak (GiB)    at (s)
====================================  ============  ==========
B1 sign-off process                   19.19         6,529
1.0 sign-off process                  17.70         1,486
B1 drc                                9.07          7,560
1.0 drc                               9.02          2,512
B1 timing                             8.52          4,872
1.0 timing                            8.16          110
make handoff, BIST simulations        5.48          3,014
make handoff, scan simulations        5.47          3,504
routing, each revision                3.06          --
make handoff, zero-delay BIST         2.43          2,514
own checks, largest (power-phases)    2.18          2,056
lvs, each revision                    1.92          --
every other check                     1.7 or less   --
====================================  ============  ==========

At the run's peak the two ``make handoff`` tags held the eight simulations
then running, four scan and four BIST runs of both revisions (the sampler
names each group after one of its make targets). The run stayed 5.8 GiB
below the 40 GiB budget.
