Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Tests are
runs of the top-level testbench (``+test=NAME``), runs are flow or sign-off
steps, and ``make`` targets are the project's own checks.

Findings of the first review
----------------------------

=====  ========  ========================================  ========================================  ========================================
item   severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ========================================
R1     serious   two map packets swap channels A and B     map writes only in IDLE, others dropped   ``+test=mapped`` (a shuffled map
                 mid-acquisition, so one position gets     and flagged in STATUS.MAP_DROPPED         written in IDLE, then a swap of two
                 two samples in a frame and the block                                                channels written in CLEAR, while
                 cannot be decoded                                                                   acquiring and in FLUSH: each dropped
                                                                                                     with MAP_DROPPED, and every byte
                                                                                                     compared with the model under the
                                                                                                     shuffle)
R2     serious   with blocks aligned to input frames,      blocks defined on the coefficient side    every bench run compares blocks with the
                 block n+1 writes a bank that is still     (frames 8b-1 to 8b+6)                     model; crossbar assertions and
                 busy                                                                                STATUS.BANK_CONFLICT checked
R3     serious   a start from reset never reaches a swap,  configuration at once in IDLE, start      ``+test=restart`` (stop, reconfigure,
                 reads unwritten state, and a stop         clears state, stop drains two blocks      start, two sessions decoded)
                 strands 14 frames
R4     serious   short lane FIFOs cannot feed long         32-byte FIFOs, packets of at most 32      ``+test=workload``, FIGURE block_cycles
                 packets, so a block takes 160,000 cycles  payload bytes after a 2-byte header       against 81,920
R5     serious   a lane gate closes with a full FIFO, so   gate open while a lane holds bytes not    ``+test=stopfull`` (the uplink held in
                 the uplink stops; a stop gates off a      yet sent or BIST is active; stop closes   reset so that every lane waits on a
                 block still to be coded                   gates only after FLUSH                    full FIFO, over the stop and after the
                                                                                                     last swap, where STATE must stay
                                                                                                     FLUSH; every byte checked),
                                                                                                     ``+test=bist`` (BIST at IDLE with the
                                                                                                     gates closed), ``make mbist-check``
                                                                                                     (a stuck bit in ``u_t2``, behind the
                                                                                                     temporal gate, is flagged)
R6     serious   the IR limit taken at average power       power window on the busiest phase,        ``make power-phases`` (power of every
                 understates the peak by 1.6 to 2.6 times  marked by the bench                       phase on the final netlist; the coding
                                                                                                     phase is the peak and is the
                                                                                                     ``[power]`` window of sign-off)
R7     serious   a far master cannot take bank read data   read data registered in every SRAM        placed timing at the slow corner, worst
                 in the cycle of the read (3.1 mm, -0.43   wrapper, two-cycle reads                  macro-to-register paths in the run
                 ns)                                                                                 record
R8     serious   one spatial engine's buses do not fit     one spatial engine per channel, only      global-route congestion map over the
                 the 113 um west gap                       narrow streams cross                      west gap, placed run record
R9     serious   root gates and a long trunk break the     pad in line with the trunk gap, wide-     ``make insertion-check`` on the final
                 3.5 ns insertion delay                    rule trunk, per-stage budget of 2.6 ns    layout at the slow corner, stage by
                                                                                                     stage
R10    minor     ``fe_sync_o`` and static inputs had no    timed against ``clk_fe_o0``, static       ``signoff run --early`` in every mode
                 constraint                                inputs by case analysis or bounds
R11    minor     reset synchronizers on the chains reset   domain resets from ``rst_ni`` in test     ``make scan-check`` (shift through
                 their domains during shift                mode                                      every chain of the final netlist)
R12    minor     switching A_BIST_EN next to an access     collar holds both enables low around the  ``+test=bist`` (BIST requested while
                 breaks the macro's rule                   change; BIST waits for IDLE               acquiring runs at IDLE with the
                                                                                                     session intact, trst_ni during a run
                                                                                                     keeps its result, the map reload and a
                                                                                                     held start follow the run). The guard
                                                                                                     cycles cannot be seen at the pins, and
                                                                                                     the kit's SRAM model does not check
                                                                                                     them
R13    minor     floorplan heights added up to 2,706 um    channels of about 617 um                  floorplan check script on the placed
                 in a 2,660 um core                                                                  database
R14    minor     offset-binary samples overflow the        two's complement samples, widths derived  ``+test=extremes`` and the model's
                 level-1 low band                          for full scale                            round-trip test
R15    minor     a 280 um spare grid misses 200 um at the  190 um grid with a group beside           ``make spares-check`` on the final
                 channel edges                             ``u_map``                                 layout (area share and distance)
R16    minor     hold repair on SRAM inputs was missing    counted in the area estimate              placed and routed cell counts in the run
                 from the estimates                                                                  table
=====  ========  ========================================  ========================================  ========================================

Findings of the second review
-----------------------------

=====  ========  ========================================  ========================================  ========================================
item   severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ========================================
S1     serious   a start or map write during the drain     DRAIN and FLUSH are states of their own.  ``+test=workload`` (a start and a map
                 after a stop clears the state SRAMs or    A start waits until IDLE, map writes      write during the drain: the start is
                 corrupts the map, losing six frames       outside IDLE are dropped and flagged      held, the map write dropped and flagged,
                                                                                                     the drain blocks still decode)
S2     serious   scan capture (test mode, scan enable      a capture mode with every scan flop on    ``constraints/capture.sdc``: hold
                 low) is timed in no mode, so a downlink   ``clk_scan`` and no asynchronous          repaired in the flow's test_hold stage,
                 flop can change before its core receiver  exceptions between them                   ``make capture-check`` at the slow and
                 captures                                                                            fast corners (not a sign-off mode,
                                                                                                     since the locked limits name three)
S3     serious   a short packet followed at once by        payload length in the header and at       every bench run checks the length field
                 another lane's packet cannot be found by  least one idle uplink cycle between       and the valid gap of every packet
                 a receiver without a length or end mark   packets
=====  ========  ========================================  ========================================  ========================================

Findings of the closure review
------------------------------

=====  ========  ========================================  ========================================  ========================================
item   severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ========================================
C1     minor     each reset was tried at one point of      every domain reset at its minimum         ``+test=reset_sweep +sweep=downlink``
                 one transfer between clocks, so a         length, alone and together, moved over    and ``+sweep=tap`` from random starts
                 reset in another cycle of a hand-over     every core cycle of a downlink word's     (720 and 118 cases, each word taken
                 could leave half a transfer               hand-over and of a BIST request           whole or lost, each request run to its
                                                           through the TAP                           end or dropped)
=====  ========  ========================================  ========================================  ========================================

Findings of the revision B1 review
----------------------------------

The plan of the metal-only ECO for revision B1 was reviewed in the same way.

=====  ========  ========================================  ========================================  ========================================
item   severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ========================================
E1     serious   an incremental reroute on the released    only the changed nets are routed, in a    ``frozen`` of ``emgc_chip_b1``:
                 database moved 146 untouched nets and     scratch session from the DEF that holds   nets_rerouted equal to the 28 nets
                 opened a clock net, so a metal-only ECO   every other net as special wiring; their  that ``eco/b1_eco.tcl`` lists, and the
                 routed that way changes most masks and    wiring is spliced into the patched        changed layers in the ECO record
                 the uplink hold margin                    database                                  (run record *Revision B1 ECO*)
E2     serious   three mutant tests read or drove nets     24 checked at the pins (``fe_clk_o`` low  the mutant draw of the bench (24, 101
                 inside the design, which the bench may    in reset, first edge as the interface     and 103 caught, 25 a listed survivor)
                 not do and gatesim cannot name            gives); 101 and 103 through our own SRAM  and ``make sram-model-check`` against
                                                           models with protocol checks and a fault   the kit's models
                                                           plusarg; 25 stays a listed survivor
E3     minor     the own checks compare IDCODE with        IDCODE, design description and used       ``make own-checks-b1``, and each
                 1.0's value, read 1.0's design            spares are inputs of every check, which   changed check seen to fail on a bad
                 description and count used spares         runs on both revisions                    input (run record *Own checks for two
                                                                                                     revisions*)
E4     minor     rebuilding 1.0, a B1 trial and two        1.0 is built once at the start of a       the release 1.1 run: 1.0 rebuilt bit
                 sign-offs in series take about 7.5 h      session and later runs reuse the stage    for bit, both sign-offs side by side in
                                                           hashes; both sign-offs run side by side;  ``make signoff``
                                                           1.0's record is renewed with ``--record
                                                           --only`` for the checks that the bench
                                                           changes move
E5     minor     B1's configuration could overwrite        B1's configuration is named               ``lock`` passes for ``emgc_chip_b1``,
                 1.0's recorded figures                    ``emgc_chip_b1`` and includes the locked  and ``runs/signoff.csv`` holds both
                                                           limits file                               names' rows
=====  ========  ========================================  ========================================  ========================================

Findings of the release 1.2 review
----------------------------------

The plan of release 1.2 (SDF and timing-annotated scan and BIST simulations, one
``make signoff`` within the machine's memory, B1's committed views) was
reviewed in the same way.

=====  ========  ========================================  ========================================  ========================================
item   severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ========================================
H1     serious   a rebuilt check on B1's views fails when  ``make signoff`` builds B1's views        ``rebuilt`` of ``emgc_chip_b1`` (4 of 4
                 the sign-off starts before they are       (``b1-handoff-views``) before either      in the measured run, and an error with
                 built, and B1's Liberty beside 1.0's      sign-off starts; they are committed in    an empty hand-off folder), ``rebuilt``
                 would match 1.0's pattern                 ``views/b1``                              of ``emgc_chip`` (4 of 4)
H2     minor     rebuilding, a measured sign-off, the      two landings: the scripts, simulations,   the run records *Memory of make
                 clean release run and the annotated       demonstrations and a measured             signoff* and *Timing-annotated scan
                 simulations take about 6 h 45 min         ``make signoff`` first; the clean         and BIST simulations*; the release run
                                                           release run in a session of its own       is the second landing (*Release 1.2
                                                                                                     sign-off run*, 4 h 43 min)
H3     serious   an annotation can take no delay and log   ``-Tmax`` at the slow corner, ``-Tmin``   the clock arrivals of 13 named clock
                 nothing (typical field empty, no          at the fast one, ``-ginterconnect``,      pins simulated within -1.6 to +4.7 ps
                 interconnect, COND and timing checks      ``-sdf-verbose``; every SDF message held  of the timer at both corners, and an
                 dropped in silence)                       to a short allow list; clock arrivals     SDF with 353 cells failing by 1.8 to
                                                           measured at named registers               2.7 ns (*Timing-annotated scan and
                                                                                                     BIST simulations*); -2.0 to +5.6 ps in
                                                                                                     the release run
H4     serious   delaying a whole clock branch shows       one leaf buffer of clk_dl 0.7 ns late,    ``make timed-shift-fault``: chain 0
                 nothing, since a chain leaves a branch    where chain 0 passes from flop 586 to     alone wrong (728 of 1,416 random bits),
                 only through a lockup latch               587 between two leaves with no latch      the fault placed at flop 587
H5     serious   the memory budget left out the own        the sign-offs run one after the other,    the sampled peak of the measured
                 checks, which build the whole netlist     with the own checks (3.3 GiB at most)     ``make signoff``: 26.1 GiB (run record
                 in Verilator and open OpenROAD sessions   in a lane beside the first                *Memory of make signoff*); the release
                                                                                                     run's 34.2 GiB with eight annotated
                                                                                                     simulations
=====  ========  ========================================  ========================================  ========================================

The review's minor points are met as follows. The fast-corner SDF comes from
minimum-RC parasitics, the slow one from maximum RC, both equal to sign-off's
extraction. The SDF step's constraints and scripts are in ``flow/``, outside
``constraints/``. The release record gives the full checksums of B1's
``synth.v`` and ``final.odb``.
