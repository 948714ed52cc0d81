# lanciano-emgc

lanciano-emgc is a 1,024-channel lossless EMG compression chip on IHP SG13G2.
It takes 16-bit samples from four 256-channel front ends every 100 us, runs a
three-level temporal and a one-level spatial 5/3 integer wavelet, codes each
band with a context-modeled binary arithmetic coder that makes one decision
per cycle, and sends lane-tagged packets on an 8-bit uplink at 51.2 MHz. The
core runs at 102.4 MHz with twelve single-port SRAM macros inside a 72-pad
ring. The specification is [doc/plan.rst](doc/plan.rst), the pin-level
behaviour is [doc/interface.rst](doc/interface.rst), and the reference model
in `model/` gives the exact uplink bytes and decodes them.

![routed chip](runs/final-layout.png)

Routed chip of the release run (`make final-picture` commands on its final
database, see [runs/runs.rst](runs/runs.rst)): pads grey, SRAMs blue, standard
cells yellow, spare-cell groups green.

**Release 1.0 is signed off: SIGNOFF PASS.** The release run was
`make signoff SIGNOFF_ARGS=--record` in a clean checkout, with the whole flow
built from an empty build folder (design and flow of commit 7dd06c9, sign-off
configuration of commit 004d9d5). Sign-off passed 30 checks, with `frozen`,
`levels`, `faults` and `record` not applicable, and every own check of the
project passed. As sign-off does for a release of over 10,000 cells, the
configuration leaves the kit's six extra DRC decks out (272 rules, among them
the maximal front-end and pad deck and the latch-up deck, which run in one
thread each and took up to four hours on this die). They ran on the release GDS in a run of their own and found no
marker (see "Release 1.0" below). The run is recorded in
[runs/signoff-release.rst](runs/signoff-release.rst), and its main figures
are in `runs/signoff.csv`.

**Release 1.1** adds revision B1, a metal-only ECO of 1.0 (downlink opcode 0
as a no-operation, IDCODE 0x2E3C0001). Both revisions are signed off: one `make signoff` in a clean checkout gave SIGNOFF PASS for 1.0, and B1's sign-off, run again alone in that checkout after the out-of-memory killer had ended its first process, gave SIGNOFF PASS; every own check passed on both. See "Release 1.1" below.

**Release 1.2** changes no design and adds timing-annotated scan and BIST
simulations to the hand-off, B1's committed views and a `make signoff` that
fits the machine. Its release run, one `make signoff SIGNOFF_ARGS=--release`
in a clean checkout with an empty build folder, gave SIGNOFF PASS with the
release bars for 1.0 (31 passed) and B1 (32 passed), every own check of both
revisions and all twelve annotated simulations passed, and it peaked at
34.2 GiB. See "Release 1.2" below.

## RTL freeze

The RTL was frozen at commit 2bd4032. Its last changes each came from a report:
`tdo_o` now follows the rising edge of TCK (the falling-edge TDO missed the
45% JTAG budget by 2.02 ns in the first full sign-off), the bank select has a
flop per lane (it set the worst func setup path, -0.707 ns), and the scan
outputs are named tie cells that the flow replaces with the chain ends. From
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and none has been needed since. The core outline was set at
freeze to 2694 um square for 52% utilization, which gives a die of 3420.9 um
square (11.70 mm2) with the pad ring, bond pads and seal ring.

## Targets and results

Figures come from the release run unless a row says otherwise; the runs are
listed in [runs/runs.rst](runs/runs.rst), and the release run is recorded in
[runs/signoff-release.rst](runs/signoff-release.rst).

| target | required | measured | run |
|---|---|---|---|
| block throughput | `block_cycles` at most 81,920 | 49,452 | bench `+test=workload`, release run |
| bench on the RTL | every run passes | 15 of 15 items pass | release run |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor 25) with the bench's tests for 24, 101 and 103; the release run's bench caught 28 of 30 and 19 of 20 ([tb/README.rst](tb/README.rst)) | release 1.1 run |
| coverage | 90% of lines and branches | 99.6% of lines (1,350 of 1,355), 98.3% of branches (688 of 700) | release 1.1 run |
| CI | about 20 minutes | 13 min 7 s on a clean clone (CI=true, empty HOME), with B1's bench, coverage and mutants beside 1.0's | `.ci/run` at commit 9d2c637 |
| setup, every mode and corner | no negative slack | met, worst +0.154 ns (func and mbist, slow corner) | release run |
| hold, every mode and corner | no negative slack | met, worst +0.081 ns (func and mbist, fast corner, output hold of `ul_data_o[3]`); shift +0.119 ns | release run |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner (28 of 28 items) | release run |
| antenna | none over the ratio | none | release run |
| clock tree, gate-level simulation, equivalence, crossings, structure, placement, routing, macros | pass | pass | release run |
| supply pins (`grid`) | every supply pin on its net | pass | release run |
| static IR drop | at most 1.6% at the workload's peak window | 0.37% on VSS (4.49 mV), 0.32% on VDD (3.84 mV) | release run |
| power | the busiest phase | coding phase, 76.4 mW in all (standard cells 41.1 mW, SRAMs 21.0 mW, pads 14.3 mW); sign-off's own figure 76.6 mW | `make power-phases` and sign-off `power`, release run |
| core utilization | 52% | 52.26% | `make utilization-check`, release run |
| die aspect | within 1.2 | 1.00, die 3420.9 um square | `make utilization-check`, release run |
| clock insertion delay | at most 3.5 ns from the pad, slow corner | 2.745 ns (lane 2 branch) | `make insertion-check`, release run |
| idle power | at most 15% of full load | 12.41% | `make idle-check`, release run |
| spare cells | 2% of cell area, every flop within 200 um | 2.51%, farthest flop 188.1 um | `make spares-check`, release run |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | no pair | `make tm2-check`, release run |
| scan shift, MBIST through JTAG, four-state reset | pass | pass | `make scan-check mbist-check reset-x-check`, release run |
| scan capture timing | no negative slack | met, fast hold +0.096 ns | `make capture-check`, release run |
| RTL against the final netlist (`rtl`) | pass | pass, 7 of 7 items (48 of 20,485 compare points rest on 20,000 random cycles, not a proof) | release run |
| LVS | clean | clean, 24 of 24 items | release run |
| DRC | clean | no marker in the main back-end, front-end, well and density decks; none in the extra decks either (maximal and latch-up rules, run on the same GDS) | release run; extra decks in a run of their own |

## Using the repository

The tools come with the machine image: the `signoff` command (the project's
sign-off, configured in `signoff/emgc_chip.toml`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.11. The IHP SG13G2
kit is read from `$PDK_ROOT` and the flow platform's RC tables from
`$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: model round trip, generated files current, bench, coverage and mutants on the RTL of 1.0 and of B1, four-state reset simulation, synthesis through placement, `signoff --early` on the placed database, floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, macros, grid and placement |
| `make gds` | every stage to the filled GDS: clock spine and tree, hold repair by mode at the fast corner, routing, fill, the ECO stage |
| `make signoff` | every stage to 1.0's GDS and B1's ECO, both revisions' hand-off views, then 1.0's sign-off and B1's one after the other (`signoff/emgc_chip.toml` and `signoff/emgc_chip_b1.toml`, ten jobs each), and beside them both revisions' own checks followed by `make handoff`. It needs the whole machine: nothing else may run beside it. The release run of 1.2 took 4 h 43 min from an empty build folder (1 h 44 min of flow at eight threads, ECO and views, then 2 h 59 min of sign-offs with the own checks and `make handoff` beside them, up to eight annotated simulations at once) and peaked at 34.2 GiB (run record *Release 1.2 sign-off run*). `SIGNOFF_ARGS=--record` renews both revisions' rows of `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars and compares the figures with that file |
| `make b1-source`, `make b1-synth` | the patched copy of `rtl/` and `tb/` in `build/b1/src`, and B1's reference netlist from it |
| `make b1-eco`, `make b1-gds` | B1's metal-only ECO on the release database (`eco/b1_eco.tcl`) and its GDS, in `build/b1/flow` |
| `make b1-bench` | `signoff run --only lock,design,bench,coverage,mutants` on B1 |
| `make b1-picture` | B1's layout picture with the ECO's spares and wiring marked |
| `make own-checks-b1` | the own checks on B1, with its IDCODE, design description and used spares |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode), per-corner SPEF and SDF (slow from maximum RC, typical, fast from minimum RC), the zero-delay scan and BIST simulations, and the timing-annotated scan and BIST simulations at the slow and fast corners, for 1.0 in `build/handoff` and for B1 in `build/b1/handoff`; `make views` and `make b1-views` copy the LEF and Liberty files into `views/` and `views/b1/` |
| `make timed-shift-fault`, `make timed-capture-fault`, `make timed-mbist-demo` | the annotated simulations on a bad input, each of which must fail: a fast SDF with one leaf clock buffer late, a capture reference with one bit changed, a stuck bit that the BIST does not report |
| `make own-checks` | the project's own checks below, each run even if another fails |
| `make vectors` | regenerates `rtl/lane_tables.sv` and `tests/cases/*.exp.hex` from the model |
| `make picture`, `make final-picture` | the layout picture of the placed or the final database |

Each flow stage keeps a hash of its inputs' content and runs again only when
that changes. CI runs `.ci/run`, which calls `make test`.

### The project's own checks

These cover what the sign-off command does not measure. Each fails on a miss
and has been seen to fail on a bad input (the demonstrations are in the run
records).

| target | what it checks |
|---|---|
| `scan-check` | shifts two patterns through all eight chains of the final netlist (Verilator, zero delay) |
| `mbist-check` | runs the memory BIST through JTAG on the final netlist, clean and with a stuck bit in one SRAM |
| `reset-x-check` | four-state RTL simulation in Icarus: no control output or control register is X after the resets |
| `capture-check` | scan capture mode (design review S2) at the slow and fast corners on the final layout |
| `utilization-check` | core utilization 52% +- 0.5 and die aspect within 1.2 |
| `insertion-check` | clock insertion delay from the `clk_i` pad at the slow corner, stage by stage |
| `spares-check` | spare-cell area share and Manhattan distance from every flop to a group |
| `tm2-check` | TopMetal2 spacing of the kit's TM2.bR in the final GDS |
| `power-phases` | standard-cell and SRAM power of every phase of a block; the `[power]` window must be the peak |
| `idle-check` | standard-cell power with acquisition stopped over the full-load window, at most 15% |

Their limits, as far as they know them, are these: the scan and MBIST
simulations have no delays, so they prove connections and order but not
timing (the annotated simulations of `make handoff` add the delays, see
Release 1.2); the MBIST run is two-state; the four-state run is mostly idle and does
not check data registers without a reset; the power figures take a duty cycle
of 0.5 on every net but the SRAM enables; the insertion check judges rising
edges only; TopMetal2 fill is not part of the spacing check.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, units, integration notes, model, design review |
| `rtl/` | SystemVerilog, one module per file; `lane_tables.sv` is generated by `model/tables.py` |
| `tb/` | the top-level testbench, written from the interface and the specification |
| `model/` | Python reference model, decoder, table and vector generators |
| `tests/cases/` | bench scenarios and the expected bytes that the model generates |
| `constraints/` | SDC for the func, shift and mbist modes, and the capture mode of the own check |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, and `flow.mk` |
| `checks/` | the project's own checks and their make fragments |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | run table, run records and pictures |

## Release 1.0

Release 1.0 is signed off by the sign-off command's verdict SIGNOFF PASS
and by every own check of the project, from `make signoff` in one clean
checkout, and by a run with the release bars after it:

1. A clean clone of commit 7dd06c9 with an empty build folder ran the whole
   flow (synthesis to the filled GDS at eight threads, 74 min) and the
   hand-off views, which equalled the committed `views/` byte for byte.
   That first `make signoff SIGNOFF_ARGS="--release --record"` stopped at
   the sign-off step, since sign-off records figures only in a run of their
   own, not in a release run.
2. The checkout was brought forward to commit 004d9d5, which changes only the
   sign-off configuration (the extra DRC decks, above), and
   `make signoff SIGNOFF_ARGS=--record` ran in it. Every flow stage reported
   its inputs unchanged, sign-off took 1 h 31 min and gave SIGNOFF PASS, and
   the own checks passed. Commit b441d42 holds the `runs/signoff.csv` that
   it wrote.
3. In the same checkout, brought forward to b441d42,
   `signoff run signoff/emgc_chip.toml --release` (the release bars: nothing
   may be open, and the figures must lie within 2% of `runs/signoff.csv`)
   gave SIGNOFF PASS with 31 checks passed, `record` 27 of 27 among them, in
   4,476 s.

Commits after b441d42 change only documents and a comment in the sign-off
configuration. Every figure in the table above was compared with the release
run's reports and taken from them. The extra decks ran on the release GDS by
`signoff run signoff/emgc_chip.toml --only drc` with the extra rules on, in
a folder of its own:

| deck | markers | time |
|---|---|---|
| extra 1, 2, 3 and 5 | none | 15 to 37 min each |
| latch-up (extra 4) | none | 1 h 41 min |
| maximal front-end and pad rules (extra 0) | none | 2 h 36 min |
| all 863 rules with the density rules: sign-off `drc` | pass, 3 of 3 items | 2 h 56 min in all |

Not signed off, or open:

- Sign-off's own notes list what it does not check: the SRAMs and the kit's
  pads are black boxes in DRC and LVS, glitch power is left out, IR drop is
  static with the pads' own current left out, the `rtl` check compares 48 of
  its 20,485 points on random cycles, and equivalence holds only with
  `scan_en_i` and `test_mode_i` low.
- Four mutants survive the bench (24, 25, 101 and 103; see
  [tb/README.rst](tb/README.rst)), none of them seen at the pins in a
  zero-delay simulation. No new test was written for them.
- Figures that rest on the SRAMs' typical-only views and the kit's macro power
  tables are estimates; [doc/integration.rst](doc/integration.rst) marks them.

## Release 1.1

Release 1.1 adds revision B1, a metal-only ECO of release 1.0 in the spare
cells that 1.0 placed. B1 drops a complete downlink packet with opcode 0
without setting BAD_COMMAND, so that hosts can idle the downlink with
all-zero words (in 1.0 such keep-alives set BAD_COMMAND and hid a real bad
command), and its IDCODE reads 0x2E3C0001, so that software can tell it from
1.0. The RTL and bench changes are patches in `eco/`, applied to a copy;
`eco/b1_eco.tcl` makes the change on the release database with 11 spare
cells and 29 rerouted nets, and `signoff/emgc_chip_b1.toml` signs it off with
the same limits, a `[frozen]` table and goals of no cell added, removed,
resized or moved. The run record *Revision B1 ECO*
([runs/eco-b1.rst](runs/eco-b1.rst)) gives the synthesis difference, the
spares, the nets and the timing before and after, and
[runs/signoff-release-1.1.rst](runs/signoff-release-1.1.rst) the run below.

B1 changes the masks of Metal1 to Metal5 and Via1 to Via4. The base layers,
their fill, and TopVia1 to TopMetal2 are 1.0's (sign-off's `frozen`: 9 of 9
items; cells added, removed, resized and moved 0; nets rerouted 29).

| figure | 1.0 | B1 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed, frozen among them) |
| setup, worst (func and mbist, slow) | +0.154 ns | +0.154 ns |
| hold, worst (func and mbist, fast) | +0.081 ns | +0.081 ns |
| shift hold, fast | +0.119 ns | +0.119 ns |
| electrical, antenna | 28 of 28, none | 28 of 28, none |
| power (sign-off), IR drop VSS | 76.6 mW, 0.37% | 76.6 mW, 0.37% |
| coverage, lines and branches | 99.6%, 98.3% | 99.6%, 98.3% |
| mutants, all and control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| DRC, LVS | pass, pass | pass, pass |
| own checks | all pass | all pass |
| spares left, farthest flop | 2.51%, 188.1 um | 2.50%, 188.1 um (11 used, no group left without a kind) |
| power phases, peak | coding, 76.387 mW | coding, 76.388 mW |
| capture hold, fast | +0.096 ns | +0.096 ns |

The run was `make signoff SIGNOFF_ARGS=--record` in a clean clone, in which
the release database was first rebuilt bit for bit (71 min at eight
threads). B1's sign-off process was killed by the out-of-memory killer in
that run after 25 checks had passed, and was run again alone in the same
checkout with the same command; the record gives both.

Open for release 1.1:

- The release bars (`--release`) were not run on either configuration in this release; both records are in `runs/signoff.csv`.
- Mutant 25 survives (a lane gate held open by its test enable changes nothing
  at the pins; `make idle-check` measures the gates), and the BIST restart
  path cannot be reached from the pins.
- The B1 swap case of the bench places its keep-alive from two RTL latencies
  that the pins cannot confirm.
- B1's Liberty and LEF views are built by `make handoff` but not committed.
- Nine masks change. Holding the route below Metal4 was not tried.

## Release 1.2

Release 1.2 changes no design: both revisions' RTL, patches, flow and ECO
scripts are those of release 1.1, and both revisions' `synth.v` and
`final.odb`, built from an empty build folder, have the 1.1 checksums. The
make files changed only in how they schedule the run, none of them a stage's
input. It adds to the hand-off and to the sign-off run:

- SDF of each revision's final netlist at the slow, typical and fast corners,
  from per-corner parasitics equal to sign-off's (maximum RC at slow, minimum
  at fast), and timing-annotated scan shift, scan capture and memory BIST
  simulations at the slow and fast corners in `make handoff`
  ([runs/timed-simulations.rst](runs/timed-simulations.rst)). They prove that
  the chains shift and capture and that the BIST runs through JTAG with the
  clock tree's real skew against the data. Icarus does not evaluate the
  cells' timing checks, so setup and hold windows stay with the sign-off
  timing, and the SRAMs are timed only by their clock-to-output.
- A `make signoff` that fits the machine: the sign-offs run one after the
  other, with the own checks and `make handoff` in a second lane, under a
  memory sampler ([runs/signoff-memory.rst](runs/signoff-memory.rst)).
- New hand-off files, built by `make handoff` and not committed, in
  `build/handoff/` for 1.0 and `build/b1/handoff/` for B1: per-corner SPEF
  (`emgc_chip_slow.spef`, `_typ`, `_fast`), per-corner SDF
  (`emgc_chip_slow.sdf`, `_typ`, `_fast`; minimum and maximum fields filled,
  typical empty), the clock-arrival tables (`emgc_chip_slow_clock_arrivals.txt`
  and so on) and the annotated simulations with their logs (`timed/`,
  `timed_mbist/`). The integration notes, section *Hand-off views*, list
  them.
- B1's LEF and Liberty views, committed in `views/b1/` and held by B1's
  `rebuilt` check.
- Two analyses for the next full-layer revision: the flow's 0.297 ns of
  slow-corner setup pessimism against sign-off, all of it the kit's newer cell
  library with pin capacitance ranges
  ([runs/timing-pessimism.rst](runs/timing-pessimism.rst)), and power by class
  and unit with what could be recovered
  ([runs/power-by-class.rst](runs/power-by-class.rst)).

The release run was `make signoff SIGNOFF_ARGS=--release` in a clean clone of
commit d116632 with an empty build folder, then `make handoff` in the same
checkout, which found every stage current
([runs/signoff-release-1.2.rst](runs/signoff-release-1.2.rst)):

| figure | 1.0 | B1 |
|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS (31 passed, `rebuilt` and `record` among them) | SIGNOFF PASS (32 passed, `frozen` among them) |
| sign-off time at ten jobs | 78 min | 85 min |
| worst setup, worst hold | +0.154 ns, +0.081 ns | +0.154 ns, +0.081 ns |
| own checks | all seven pass | all seven pass |
| annotated scan, slow and fast | pass, 0 of 25,070 capture bits differ; clock arrivals -2.0 to +5.6 ps of the timer | pass, 0 of 25,070; -2.0 to +5.6 ps |
| annotated BIST, slow and fast | IDCODE 0x1E3C0001; 0x0001 clean, 0x0023 with the stuck bit in `u_t2` | IDCODE 0x2E3C0001; 0x0001, 0x0023 |
| annotated run times (vvp) | scan 90 to 94 min, BIST 57 to 73 min | scan 81 to 83 min, BIST 53 to 70 min |

The whole `make signoff` took 4 h 43 min and held at most 34.2 GiB (B1's
sign-off process 15.1, its DRC 9.1, eight annotated simulations 8.7 and its
LVS 1.2 GiB at one moment), under the 40 GiB that the machine's 48 GiB allow.
Nothing else may run beside it.

Open for release 1.2:

- Icarus evaluates no timing check: setup, hold, recovery, removal and pulse
  width rest on the sign-off timing alone. The SRAMs are simulated with a
  fixed clock-to-output from their typical-process views. The typical-corner
  SDF is written but not simulated.
- The capture patterns are the project's own random patterns, compared with
  the same netlist's zero-delay simulation; they are not ATPG patterns and
  give no fault coverage, and B1's capture reference equals 1.0's.
- The failure demonstrations of the annotated simulations
  (`make timed-shift-fault`, `make timed-capture-fault`,
  `make timed-mbist-demo`) ran while the scripts were written and were not
  run in the release run; the run record *Timing-annotated scan and BIST
  simulations* gives them.
- Mutant 25 still survives, as in 1.1.

## Open

Every row of `signoff/pending` and the items that the run records list as not
checked. The bench's known limits are in [tb/README.rst](tb/README.rst).
