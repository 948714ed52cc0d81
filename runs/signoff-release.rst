Release 1.0 sign-off run
========================

The release run is one ``make signoff`` in a clean checkout, on a flow built
there from an empty build folder. It gave SIGNOFF PASS, and every own check of
the project passed.

How it ran
----------

1. ``git clone`` of the repository at commit 7dd06c9 into a new folder, with
   ``build/`` a link to an empty folder, in a shell with only ``PATH``,
   ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``.
   ``make signoff SIGNOFF_ARGS="--release --record"`` built the whole flow at
   eight threads and the hand-off views. Stage times: synth 53 s, floorplan
   4 s, macros 2 s, pdn 40 s, place 159 s, cts 109 s, test_hold 59 s, route
   1,531 s, finish 59 s, eco 2,106 s, gds 322 s (74 min in all); the views
   took under 3 min. Sign-off then stopped at once with ``SIGNOFF ERROR: CI
   and releases compare figures with the record; write it in a run of your
   own``, since the repository had no ``runs/signoff.csv`` yet. The own
   checks that ``make signoff`` runs after sign-off all passed there too.
2. The sign-off configuration was changed to leave the kit's extra DRC decks
   out (commit 004d9d5), as sign-off does for a release of over 10,000 cells,
   and the checkout was brought forward to that commit with
   ``git pull --ff-only``. No file that a flow stage reads changed.
3. ``make signoff SIGNOFF_ARGS=--record`` in the same checkout. Every flow and
   hand-off stage reported ``inputs unchanged`` (each stage keeps a hash of its
   inputs' content). Sign-off took 5,455 s and ended::

       SIGNOFF PASS emgc_chip: 30 passed; not applicable: frozen, levels, faults, record

   ``record`` is not applicable in a run that writes the record: it wrote 25
   figures to ``runs/signoff.csv`` (commit b441d42). The own checks then
   passed again.

4. The checkout was brought forward to b441d42, and ``signoff run
   signoff/emgc_chip.toml --release --out build/signoff/release`` applied the
   release bars (nothing open, figures within 2% of ``runs/signoff.csv``). It
   took 4,476 s and ended::

       SIGNOFF PASS emgc_chip: 31 passed; not applicable: frozen, levels, faults

   ``record`` passed 27 of 27 items, and every recorded figure equalled step
   3's. Its mutant draw held another control mutant as number 103 (the BIST
   fail flag that never sets), which survived, so control gave 18 of 20
   there against 19 of 20 in step 3; both pass the bar of 14.

The flow is the same bit for bit as the tenth run's (the flow of c0a1fbd with
the ECO of 96cfe5c, run in another folder): ``synth.v``, ``place.odb``,
``cts.odb``, ``test_hold.odb``, ``route.odb``, ``finish.odb`` and
``final.odb`` have equal checksums in both, and the hand-off LEF and three
Liberty models equal the committed ``views/`` byte for byte. The GDS files
differ in their bytes (their headers hold the time of writing); sign-off's
``drc`` and ``lvs`` checks held the release GDS to its database.

Sign-off
--------

Times are seconds from the start of the sign-off run::

    PASS  lock         2 of 2          PASS  power        5 of 5, 1,247 s
    PASS  rebuilt      4 of 4          PASS  mutants      2 of 2, 1,568 s
    PASS  design      14 of 14         PASS  parasitics   3 of 3
    PASS  size         2 of 2          PASS  electrical  28 of 28
    PASS  structure    7 of 7          PASS  clocks      36 of 36
    PASS  bench       15 of 15         PASS  constrained 26 of 26
    PASS  crossings   13 of 13         PASS  exceptions   3 of 3
    PASS  antenna      1 of 1          PASS  sdc         31 of 31
    PASS  placement    3 of 3          PASS  slack       60 of 60, 2,175 s
    PASS  equiv        6 of 6          PASS  corners     15 of 15
    PASS  coverage     3 of 3          PASS  ir           2 of 2
    PASS  grid        11 of 11         PASS  rtl          7 of 7, 2,437 s
    PASS  macros      11 of 11         PASS  drc          3 of 3, 4,855 s
    PASS  gatesim     20 of 20         PASS  lvs         24 of 24, 5,455 s
    PASS  routing      6 of 6          PASS  goals        4 of 4

Figures from its report::

    setup   func and mbist, slow   +0.154 ns  u_spatial_north/predict_high_q to result_s_q[20]
    hold    func and mbist, fast   +0.081 ns  output hold of ul_data_o[3]
    hold    shift, fast            +0.119 ns  u_spatial_north/wdata_q[43] to u_bank3a A_DIN[43]
    output setup, func, slow       +4.175 ns  ul_data_o[6]
    output hold, shift, fast       +0.935 ns  ul_data_o[2]
    ir      VSS 0.37% (4.49 mV), VDD 0.32% (3.84 mV), limit 1.6%
    power   76.61 mW in the workload's coding window, typical corner
            (internal 55.19, switching 21.40, leakage 0.02; clock 17.61,
            SRAMs 20.99, pads 14.31)
    bench   15 of 15; block_cycles 49,452
    coverage  lines 98.2% (1,330 of 1,355), branches 97.4% (682 of 700)
    mutants   28 of 30 caught (1 set aside), control 19 of 20
    rtl     5,729 of 5,777 registers' next states proved, 48 compare points
            on 64 random runs of 20,000 cycles with no difference
    lvs     310,759 instances, 53,549 nets and 50 ports compared; no open,
            short or port fault
    drc     591 KLayout rules and the density rules, no marker
    cells   35,670 logic cells after synthesis (buffers and ties aside),
            43,877 in all; 858,556 um2 of placed cell area; 3,468 mm of wire
    clocks  latest arrival 2.34 ns (clk_ul, func, slow), clock slew 122.6 ps

The run's notes, which say what it left out: the SRAMs and the kit's pad
cells are black boxes in DRC and LVS; the kit's extra rules were not run
(``decks.extra_rules`` is false); the inputs of ``sg13g2_IOPadOut16mA`` have
no antenna gate area in the LEF and were not checked; glitch power is left
out; IR drop is static, with ideal supplies at the pads and the pads' own
current left out; equivalence and ``rtl`` hold only with ``scan_en_i`` and
``test_mode_i`` low; the false paths inside one clock at
``constraints/func.sdc`` line 23 and ``constraints/mbist.sdc`` line 27 (into
the scan data pins, with scan enable held low) are not proved by the timing
checks; they rest on sign-off's equivalence check with scan enable low,
which passed (specification, *Modes*);
the 16 pad pins that face the board have their load held to their delay
tables and their slew not judged.

The surviving mutants are 24 (the front-end clock inverted at its test-mode
mux), 25 (a lane clock gate's test enable inverted) and 101 (a BIST read
enable held during writes), and 103 in the run with the release bars (the
BIST fail flag that never sets). They are the known survivors that
``tb/README.rst`` describes; no new test was written for them.

Own checks
----------

From the second ``make signoff``, on the release database::

    SCAN PASS: 8 chains of 708, 708, 707 x 6 flops, 0 bits wrong
    MBIST PASS: 0x0001 with both backgrounds; 0x0023 with a stuck bit in u_t2
    RESETX PASS: 146,542 checks from 200 ns to 14,200 ns, 0 unknown
    PASS capture-check slow: setup 7.151 ns, hold 0.273 ns
    PASS capture-check fast: setup 8.726 ns, hold 0.096 ns
    PASS utilization-check: utilization 52.26% (target 52% +- 0.5), die aspect 1.000
    PASS insertion-check: 2.745 ns from clk_i, clk_core via g_gate_lane[2].u_gate,
      slow corner (limit 3.5 ns)
    PASS spares-check: 2.51% of cell area, farthest flop 188.1 um from a group
    PASS tm2-check: 0 TopMetal2 pairs closer than 5 um
    PASS power window total 76.387 mW, peak phase phase_coding
      (standard cells 41.080, SRAMs 20.993, pads 14.315 mW)
    PASS idle ratio 12.41% within 15% (5.096 of 41.080 mW)

Extra DRC decks
---------------

``signoff run signoff/emgc_chip.toml --only drc -j 4`` ran on the release GDS
in a folder of its own, with the configuration of commit 7dd06c9 (extra rules
on), beside the release run::

    extra1                     15 min       no marker
    extra2                     35 min       no marker
    extra3                     37 min       no marker
    extra5                     26 min       no marker
    extra4 (latch-up)          1 h 41 min   no marker
    back, front, wells, density             no marker
    extra0 (maximal)           2 h 36 min   no marker ("Number of DRC errors
                                            for maximum rule set: 0")

The ``drc`` check passed 3 of 3 items, with 863 KLayout rules and the density
rules, in 10,540 s; the run ended SIGNOFF PARTIAL, as any ``--only`` run does.
Its verdict is not part of the release run's, whose configuration leaves
these decks out.
