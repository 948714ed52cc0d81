Timing-annotated scan and BIST simulations
==========================================

The zero-delay checks (``scan-check``, ``mbist-check``) prove the chains'
connections and order and the BIST's function, but not the clock tree's skew
against the data. ``make handoff`` now writes SDF of each revision's final
netlist at three corners and runs the scan and BIST simulations on that netlist
in Icarus 13 with the SDF of the slow and of the fast corner annotated. This
record gives the first runs, made while the scripts were written, the
failure demonstrations, and the release run, which repeated every simulation
in a clean checkout on the SDF that the committed step writes.

SDF
---

``flow/handoff_sdf.mk`` extracts the final layout once with the kit's rules and
writes the slow file with the capacitance times 1.12 and the fast one times
0.88, as sign-off takes maximum and minimum RC. Compared line by line with
sign-off's three SPEF files of the release 1.1 run, the largest relative
difference is 4e-16 (slow 368.514 pF ground and 206.035 pF coupling
capacitance, 8,758 kohm, for 1.0). One OpenROAD session per corner, with that
corner's views alone and clocks on the ports but no case analysis, writes the
SDF of every arc, so that one file serves func, shift, capture and mbist. Each
file has 46,248 CELL entries, 128,483 IOPATH, 122,076 INTERCONNECT, 112,599
timing checks and 60,364 COND entries, for both revisions. ``write_sdf`` fills
the minimum and maximum fields and leaves the typical one empty. Reset-to-Q
arcs are written with their delays (``sta_preset_clear_arcs_enabled``), and
the check of each file fails on any zero IOPATH.

The same session writes the arrival of clk_i's rising edge at 13 named clock
pins on different branches (core, temporal, crossbar and banks, a lane, a
spatial engine, front-end, uplink and downlink domains, two SRAMs, the pair of
the hold demonstration and the latest register). With the standard-cell
Liberty that sign-off reads, these equal sign-off's register latencies within
0.3 ps at the slow, typical and fast corners (sign-off's ``sta.tsv`` of the
release 1.1 run). The runs below were made before the SDF sessions were moved
to that library. They read the kit's own release of it, whose pin capacitance
ranges make each clock stage 1 to 2% slower at the slow corner (2.2831 against
2.2565 ns at ``u_block_ctrl/band_waiting[0]``).

Simulation set-up
-----------------

``checks/timed_sim.py`` compiles with ``-g2012 -gspecify -ginterconnect`` and
``-Tmax`` at the slow corner or ``-Tmin`` at the fast one, and runs vvp with
``-sdf-verbose``. It sorts every SDF message by ``checks/timed_sdf_allow.txt``
and fails on any that no rule covers, on a netlist cell without a CELL entry
that no rule covers, and on a kit model path that no plain IOPATH covers. An
``-Ttyp`` run of a small case took no delay and logged nothing (design review
H3). Icarus 13 needed four workarounds, each in a run-time copy:

=========================================  ===========================================
problem                                    what the runner does
=========================================  ===========================================
``ifnone`` on an edge-sensitive path       drops ``ifnone`` (68 places); the plain
stops the compile of the kit's models      IOPATH of the same pins gives the delay
INTERCONNECT port paths are split at       turns a dot inside an escaped name into a
every dot, so 18,769 entries of            slash, in the netlist copy and the SDF copy
``g_lane[k].*`` were dropped               (no name collides)
a bit index in an IOPATH                   escapes those brackets in the SDF copy;
(``A_DOUT[0]``) ends the parse of the      the SRAM entries then report "Unable to
whole file at the first SRAM cell          match ModPath", which the list allows
our SRAM model changes ``A_DOUT`` at its   gives each macro's ``A_DOUT`` the SDF's
clock pin, and the ``rdata_q`` registers   ``A_CLK`` to ``A_DOUT`` delay (7.19 to
beside it are clocked up to 0.7 ns later   7.38 ns slow, 2.60 to 2.65 ns fast)
=========================================  ===========================================

Fill, decap and pad filler cells (249,357 instances) are left out. Each
annotated run placed 46,235 cell instances with IOPATH delays and 122,030 of
the 122,076 interconnects. The 46 that are not placed join the pads to the
ports; each is 0 ns, and the list allows such an entry only at 0 ns. The rest
of the allowed messages are 35,020 COND entries (each beside a plain IOPATH of
the same pins), 5,957 timing-check blocks, the SRAMs' 720 path entries and the
cells that have no timing (ties, antenna diodes, fill, supply pads).

The scan bench shifts a random section and an ``0011`` section of 1,416 shifts
each through all eight chains at 25 MHz, compares every bit at ``ul_data_o``,
then shifts in five random patterns of the project's own, gives one capture
edge with ``scan_en_i`` low and shifts them out. Every capture strobe (3,545 of
8 bits) is compared with the zero-delay run of the same netlist and patterns.
These are not ATPG patterns and give no fault coverage. A bit that the
zero-delay run leaves unknown is not compared (3,290 of 28,360, from SRAM words
that the model holds as unknown after the random ``A_BIST_EN`` changes of the
shift). The tester drives ``fe_data_i`` 16 ns after the forwarded clock of its
pad group and strobes ``ul_data_o`` 24 ns after ``ul_clk_o``, the
specification's budgets. The same run measures the clock arrivals.

The BIST bench resets the chip, reads IDCODE from Test-Logic-Reset, starts a
run with a 16-bit MBIST scan, reads STATUS while it is busy, polls MBIST until
DONE and reads STATUS again, with clk_i at 102.4 MHz, TCK at 10 MHz and
dl_clk_i at 25 MHz. The JTAG inputs change 45 ns after the rising TCK edge at
the slow corner (the end of their budget) and with the edge at the fast corner,
where the TAP's hold is tested. The clean run uses the solid background. The
fault run uses the checkerboard and sticks bit 5 of word 341 of ``u_t2`` at 1
through the SRAM model's plusarg, and must read ``0x0023`` (DONE, FAIL and the
``u_t2`` flag alone).

Results
-------

==========  ======  ===========================  ==============  ============  ===========  ======
revision    corner  run                          clock arrival   result        time (min)   peak
                                                 sim - timer                                (GB)
==========  ======  ===========================  ==============  ============  ===========  ======
1.0         slow    scan: shift and capture      -1.6 to +3.3    pass, 0 of    95           0.54
                                                 ps (13 pins)    25,070 bits
1.0         fast    scan: shift and capture      -1.1 to +4.7    pass, 0 of    95           0.54
                                                 ps              25,070 bits
B1          slow    scan: shift and capture      -1.6 to +3.3    pass, 0 of    82           0.54
                                                 ps              25,070 bits
B1          fast    scan: shift and capture      -1.1 to +4.7    pass, 0 of    75           0.54
                                                 ps              25,070 bits
1.0, B1     zero    scan reference               --              written       10, 9        0.25
1.0         slow    BIST, stuck bit in u_t2      --              0x0023        73           0.54
1.0         fast    BIST, stuck bit in u_t2      --              0x0023        72           0.54
B1          slow    BIST, stuck bit in u_t2      --              0x0023        66           0.54
B1          fast    BIST, stuck bit in u_t2      --              0x0023        67           0.54
1.0         slow    BIST, clean                  --              0x0001        80           0.54
1.0         fast    BIST, clean                  --              0x0001        81           0.54
B1          slow    BIST, clean                  --              0x0001        84           0.54
B1          fast    BIST, clean                  --              0x0001        79           0.54
==========  ======  ===========================  ==============  ============  ===========  ======

Every run read its revision's IDCODE (0x1E3C0001 and 0x2E3C0001). Every BIST run reached DONE
10,475 core cycles after the request, as in the zero-delay check, and TDO
changed 8.11 ns after the TCK edge at the slow corner and 3.22 ns at the fast
one. The scan and BIST runs had the annotation counts given above and no
message outside the allow list. The runs used the targets of ``checks/timed.mk`` and
``checks/timed_mbist.mk`` with ``HANDOFF_OUT`` set to scratch folders outside
the repository, on the netlists of ``build/handoff`` and ``build/b1/handoff``.

Run time is vvp's (``/usr/bin/time -v``), of which the annotation takes 40 to
60 min, since Icarus looks every SDF name up linearly among about 60,000
instances. iverilog takes 11 s and 1.1 GB, and the runner itself up to
0.6 GB. The runs went four to twelve side by side with sign-off runs on the
machine, which stretched them.

Clock arrival, against the timer of the same SDF, with a tolerance of 0.5 ps
per delay stage plus 0.5 ps (14 to 20 ps here), since the simulator rounds each
delay to 1 ps. From 1.0 at the slow corner::

   u_bank3b/rdata_q[0]$_DFF_P_/CLK: simulated 2.5590 ns, timer 2.5557 ns, SDF sum 2.5556 ns, difference +3.3 ps of 20.0 ps ok
   u_bank3b/u_sram/A_CLK: simulated 1.8840 ns, timer 1.8849 ns, SDF sum 1.8845 ns, difference -0.9 ps of 14.0 ps ok
   g_lane[2].u_lane/block_o[0]$_DFFE_PN0P_/CLK: simulated 1.7790 ns, timer 1.7806 ns, SDF sum 1.7808 ns, difference -1.6 ps of 14.0 ps ok

A run on an SDF that held only 353 of its CELL entries failed this check by
1.8 to 2.7 ns per pin and failed the annotation check too.

Failure demonstrations
----------------------

Shift (``make timed-shift-fault``, design review H4). In a copy of 1.0's fast
SDF the leaf buffer ``clkbuf_4_15__f_clk_dl`` is 0.7 ns late. Chain 0 passes
there from flop 586 (``u_downlink_rx/u_link_dl_reset_sync/stage2_q``) to flop
587 (``u_downlink_rx/error_toggle_q``) between two leaves of clk_dl with no
lockup latch. Flop 586 reaches flop 587's scan input 0.137 ns after its clock
edge and its wire, and flop 587's clock needed 0.128 ns more to take the new
bit, so the chain acts one flop shorter::

   shift chain 0 state after the random section: 55 flops wrong, the first is flop 587, and every flop after flop 586 holds the bit of one shift later
   shift chain 0, 708 flops: random 728/1416 bits wrong, 0011 354/709 bits wrong, 1082 toggles, first error at shift 711
   shift chain 1, 708 flops: random 0/1416 bits wrong, 0011 0/709 bits wrong, 1084 toggles
   TIMED FAIL scan fast: bench: SCAN FAIL (exit code 0)
   timed-shift-fault: chain 0 fails with the fault at flop 587, as its description says

Chain 0 alone fails, at the position that the SDF step predicted. The first
attempt of this target failed its own check although the bench had found the
fault, because Icarus padded a string in the bench's message; the bench builds
that message differently now.

Capture (``make timed-capture-fault``): 1.0's reference with bit 3 of strobe
2000 changed, at the slow corner::

   capture: strobe 2000 shows 01000000, the zero-delay run 01001000
   capture: 5 patterns, 3545 strobes, 25070 bits known in the zero-delay run, 1 of them differ
   TIMED FAIL scan slow: bench: SCAN FAIL (exit code 0)

BIST (``make timed-mbist-demo``): the stuck bit names ``u_t9``, a memory that
the chip does not have, so the run reads clean while the bench expects the
``u_t2`` flag::

   TIMED FAIL mbist slow: bench: TIMED FAIL: 1 errors, IDCODE 1e3c0001, result 0001 (exit code 0)

The first annotated BIST runs, before the SRAM output delay, failed every
memory (``0x7ffb``, all twelve flags) with the checkerboard: each ``rdata_q``
took its macro's word a cycle early. That is how the output delay above was
found.

The SDF that the committed step writes, with sign-off's cell library, holds
2,275 COND entries of ``sg13g2_mux2`` and ``sg13g2_a21o`` cells with a single
``&`` (``A0 == 1'b1 & A1 == 1'b0``), where the earlier SDF had ``&&``. Icarus
13 takes only ``&&``, reports "Invalid/malformed COND" and stops reading the
file at the first such entry (line 122,113), so BIST runs on that SDF read a
wrong IDCODE and the runner failed them, as it must. Its summary still
counted 46,246 annotated cells, because it counts from the SDF rather than
from what Icarus placed. The runner's SDF copy now writes ``&&`` in COND
expressions, which Icarus drops in any case; the release run below is the
first whole set of runs with that change, and every run passed. The BIST targets also fail a run whose log holds an
``ERROR:`` or ``WARNING:`` line of the SRAM model; that was seen to fail only
on a copy of a log with such a line added.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of d116632 with an
empty build folder ran ``make -j 4 handoff`` in its second lane, beside the
sign-offs, eight simulations at a time (run record *Release 1.2 sign-off
run*). The SDF came from the committed step, with sign-off's cell library, and
the runner wrote ``&&`` in its COND expressions. Every run placed 46,235 cell
instances with IOPATH delays and 122,030 of the 122,076 interconnects, and
logged no SDF message outside the allow list.

==========  ======  ===========================  ==============  ============  ===========  ======
revision    corner  run                          clock arrival   result        time (min)   peak
                                                 sim - timer                                (GB)
==========  ======  ===========================  ==============  ============  ===========  ======
1.0         slow    scan: shift and capture      -2.0 to +3.1    pass, 0 of    94           0.54
                                                 ps (13 pins)    25,070 bits
1.0         fast    scan: shift and capture      -0.6 to +5.6    pass, 0 of    90           0.54
                                                 ps              25,070 bits
B1          slow    scan: shift and capture      -2.0 to +3.6    pass, 0 of    83           0.54
                                                 ps              25,070 bits
B1          fast    scan: shift and capture      -0.6 to +5.6    pass, 0 of    81           0.54
                                                 ps              25,070 bits
1.0, B1     zero    scan reference               --              written       9, 10        0.25
1.0         slow    BIST, clean                  --              0x0001        69           0.54
1.0         slow    BIST, stuck bit in u_t2      --              0x0023        73           0.54
1.0         fast    BIST, clean                  --              0x0001        57           0.54
1.0         fast    BIST, stuck bit in u_t2      --              0x0023        61           0.54
B1          slow    BIST, clean                  --              0x0001        70           0.54
B1          slow    BIST, stuck bit in u_t2      --              0x0023        65           0.54
B1          fast    BIST, clean                  --              0x0001        63           0.54
B1          fast    BIST, stuck bit in u_t2      --              0x0023        53           0.54
==========  ======  ===========================  ==============  ============  ===========  ======

Time is vvp's. Every BIST run read its revision's IDCODE and reached DONE
10,475 core cycles after the request. TDO changed at most 8.038 ns after the
TCK edge at the slow corner and 3.264 ns at the fast one (8.11 and 3.22 ns on
the earlier SDF, written with the kit's own release of the cell library). iverilog took
12 to 13 s and 1.1 GB per run. The failure demonstrations above were not
repeated in the release run; they are make targets of their own, outside
``make handoff``.

What the simulations do not show
--------------------------------

- Icarus evaluates no timing check. The kit's ``$setuphold``, ``$recrem`` and
  ``$width`` are parsed and their notifiers never toggle, and the SDF's 5,957
  timing-check blocks are read and dropped. Setup, hold, recovery, removal and
  pulse width are held by the sign-off timing alone. A race shows as a wrong
  bit only where the data changes before the clock edge arrives.
- COND IOPATH entries are dropped, and the plain IOPATH of the same pins gives
  the delay of every path between them.
- The SRAMs are timed only by the fixed output delay above, taken from their
  typical-process views at every corner. Their setup, hold and pulse width are
  not simulated.
- Clocks are ideal at the pins. The tester's inputs and strobes sit at one
  point of each budget.
- Scan: the TAP and the flops off the chains are not exercised. B1's capture
  reference equals 1.0's, so these patterns do not tell the revisions apart.
- BIST: one run per background and corner, one stuck-at-1 bit. Only
  ``tdo_o`` is observed as a timed output.
- The typical corner is written but not simulated.
