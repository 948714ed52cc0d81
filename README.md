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

Routed chip of revision 2.0 (`make final-picture` on the final database of
the sign-off run): pads grey, SRAMs blue, standard cells yellow, spare-cell
groups green.

**Revision 2.0 is signed off.** Its layout was closed by a new stage after
the ECO (`make gds` at eight threads), and `signoff run
signoff/emgc_chip.toml --record -j 8` on it ended with SIGNOFF PASS, every
check passed and `signoff/pending` empty. The kit's extra DRC decks ran on the
same GDS in a run of their own (`make signoff-extra`): no marker in any of its six decks, latch-up and the maximal front-end and pad deck among them. The
timing-annotated scan and BIST runs of `make handoff` passed at the slow and
fast corners (TIMED PASS in all six). The run record is *Revision 2.0 closure
and sign-off run*
([runs/signoff-revision-2.0-closed.rst](runs/signoff-revision-2.0-closed.rst)).
Releases 1.0 and B1, whose layouts are signed off, stand at commit 4a6b804
(tag release-1.2).

## Revisions

| revision | IDCODE | layers | downlink opcode 0 | built at | signed off |
|---|---|---|---|---|---|
| 1.0 | 0x1E3C0001 | all | invalid, sets BAD_COMMAND | commit 4a6b804 (tag release-1.2) | SIGNOFF PASS, release bars, run record *Release 1.2 sign-off run* |
| B1 | 0x2E3C0001 | Metal1 to Metal5, Via1 to Via4 of 1.0 (spare-cell ECO) | no-operation | commit 4a6b804 (tag release-1.2) | SIGNOFF PASS, release bars, same run |
| 2.0 | 0x3E3C0001 | all (new layout) | no-operation | this tree | SIGNOFF PASS, run record *Revision 2.0 closure and sign-off run* |

Revision 2.0 is the product. It keeps B1's behaviour at the pins and
differs from 1.0 and B1 in these points:

- STATUS and the MBIST result cross into TCK as one word that the core copies
  on a request from the TAP (`status_link`), so a capture returns values that
  the core held together in one cycle. In 1.0 and B1 each bit had its own
  synchronizer, and a capture could mix bits of two values of STATE or BLOCK.
- A lane still coding at a swap is aborted on the swap edge, so an overrun
  sets OVERRUN alone. In 1.0 and B1 it also set BANK_CONFLICT.
- BUSY of a BIST run stays high until the identity load after the run has
  begun, so a start that waits on BIST is taken after the load. In 1.0 and B1
  it could be taken during the load.
- The electrode map and the front-end sample registers have root clock gates
  of their own, closed outside acquisition, map writes and BIST.
- The final GDS has decap cells in the row gaps.

B1's metal-only ECO is not part of this tree's build or CI. Its scripts and
patches stay in `eco/`, with `checks/revision.mk`, `signoff/emgc_chip_b1.toml`
and B1's committed views in `views/b1/`, and they run at commit 4a6b804, whose
README gives the commands (`make b1-gds`, `make b1-bench`,
`make own-checks-b1`).

## Targets and results

Figures come from the sign-off run of the closed revision 2.0 layout (run
record *Revision 2.0 closure and sign-off run*,
[runs/signoff-revision-2.0-closed.rst](runs/signoff-revision-2.0-closed.rst))
and the own checks beside it, unless a row says otherwise; the runs are
listed in [runs/runs.rst](runs/runs.rst).

| target | required | measured | run |
|---|---|---|---|
| block throughput | `block_cycles` at most 81,920 | 49,452 | bench `+test=workload` |
| bench on the RTL | every run passes | 16 of 16 items, eleven runs | sign-off `bench` |
| mutants | 26 of 30, 14 of 20 in control | pass (2 of 2 items); survivors 20 and 26 | sign-off `mutants` |
| coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off `coverage` |
| setup, every mode and corner | no negative slack | met, worst +0.357 ns (func and mbist, slow corner, `u_spatial_north/low_s_q[20]`); 60 of 60 items | sign-off `slack` |
| hold, every mode and corner | no negative slack | met, worst +0.112 ns (fast corner, `u_bank3a/u_sram/A_BIST_ADDR[4]`); output hold of `ul_data_o[3]` +0.117 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner (28 of 28 items) | sign-off `electrical` |
| antenna | none over the ratio | none | sign-off `antenna` |
| parasitics | every loaded net extracted | met, every loaded net extracted whole at all three corners (3 of 3 items) | sign-off `parasitics` |
| clock tree, gate-level simulation, equivalence, crossings, structure, placement, supply pins | pass | pass | sign-off |
| routing | no marker, no open or short | pass, 6 of 6 items | sign-off `routing` |
| static IR drop | at most 1.6% at the workload's peak window | 0.35% on VSS (4.24 mV), 0.30% on VDD (3.60 mV) | sign-off `ir` |
| power | the busiest phase | coding phase, 77.1 mW in all (standard cells 41.8 mW, SRAMs 21.0 mW, pads 14.3 mW) | `make power-phases` |
| core utilization | 52% | 52.23% | `make utilization-check` |
| die aspect | within 1.2 | 1.00, die 3420.9 um square | `make utilization-check` |
| decap | in the final GDS | 206,126 cells (197,753 `sg13g2_decap_8`, 8,373 `sg13g2_decap_4`), 2.57 mm2 | `make utilization-check` |
| clock insertion delay | at most 3.5 ns from the pad, slow corner | 2.750 ns (crossbar branch) | `make insertion-check` |
| idle power | standard cells at most 15% of full load, the average over a whole steady-state block | 11.94% (3.645 of 30.519 mW; 8.72% of the coding phase's 41.81 mW) | `make idle-check` |
| spare cells | 2% of cell area, every flop within 200 um | 2.52%, farthest flop 189.8 um | `make spares-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | no pair | `make tm2-check` |
| scan shift, four-state reset | pass | pass | `make scan-check reset-x-check` |
| MBIST through JTAG | pass | pass, clean (DONE 10,475 and 10,690 core cycles after the requests) and with a stuck bit in `u_t2`, which BIST flags alone | `make mbist-check` |
| scan capture timing | no negative slack | met, fast hold +0.106 ns, slow hold +0.272 ns | `make capture-check` |
| timing-annotated scan and BIST simulations | pass at the slow and fast corners | TIMED PASS in all six runs of `make handoff`: scan shift and capture at the slow and fast corners (0 of 25,017 capture bits differ, clock arrivals within 2.8 ps of the timer), BIST clean (0x0001) and with a stuck bit in `u_t2` (0x0023) at both corners | `make handoff` |
| RTL against the final netlist (`rtl`) | pass | pass, 7 of 7 items (48 of 20,311 compare points rest on 20,000 random cycles, not a proof) | sign-off `rtl` |
| LVS | clean | clean, 24 of 24 items, decap included | sign-off `lvs` |
| DRC | clean | no marker in the main back-end, front-end, well and density decks | sign-off `drc` |
| DRC, the kit's extra decks | clean | no marker in any of the six decks (maximal front-end and pad, latch-up and the four others), nor in that run's own main and density decks (`drc`, 3 of 3 items, 11,940 s) | `make signoff-extra` |

## Using the repository

The tools come with the machine image: the `signoff` command (the project's
sign-off, configured in `signoff/emgc_chip.toml`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.11. The IHP SG13G2
kit is read from `$PDK_ROOT` and the flow platform's RC tables from
`$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: model round trip, generated files current, the flow's extraction check on its two hand-written cases, bench, coverage and mutants on the RTL, four-state reset simulation, synthesis through placement, `signoff --early` on the placed database, floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, macros, grid and placement |
| `make gds` | every stage to the filled GDS: clock spine and tree, hold repair by mode at the fast corner, routing, fill, the ECO stage with decap and its new detailed route, and the close stage, which times every mode at both corners on the extracted routes and repairs and routes again until timing and extraction meet |
| `make signoff` | every stage to the GDS and the hand-off views, then the sign-off (`signoff/emgc_chip.toml`, ten jobs), and beside it the own checks followed by `make handoff`. It needs the whole machine: nothing else may run beside it.  `SIGNOFF_ARGS=--record` renews the rows of `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars and compares the figures with that file |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode), per-corner SPEF and SDF (slow from maximum RC, typical, fast from minimum RC), the zero-delay scan and BIST simulations, and the timing-annotated scan and BIST simulations at the slow and fast corners; `make views` copies the LEF and Liberty files into `views/` |
| `make timed-shift-fault`, `make timed-capture-fault`, `make timed-mbist-demo` | the annotated simulations on a bad input, each of which must fail: a fast SDF with one leaf clock buffer late, a capture reference with one bit changed, a stuck bit that the BIST does not report |
| `make signoff-extra` | the kit's extra DRC decks on the final GDS (`signoff/emgc_chip_extra.toml`), which the main sign-off configuration leaves out; over four hours |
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
| `mbist-race-check` | shows on a two-flop bench of kit cells that Verilator's zero-delay scheduling races with the kit's models as they stand, and does not with the models that `mbist-check` writes |
| `mbist-check` | runs the memory BIST through JTAG on the final netlist, clean and with a stuck bit in one SRAM, with cell models whose flops, latches and SRAMs read their inputs as they were before the time step |
| `reset-x-check` | four-state RTL simulation in Icarus: no control output or control register is X after the resets |
| `capture-check` | scan capture mode (design review S2) at the slow and fast corners on the final layout |
| `utilization-check` | core utilization 52% +- 0.5, die aspect within 1.2, and decap in the final database (count and area) |
| `insertion-check` | clock insertion delay from the `clk_i` pad at the slow corner, stage by stage |
| `spares-check` | spare-cell area share and Manhattan distance from every flop to a group |
| `tm2-check` | TopMetal2 spacing of the kit's TM2.bR in the final GDS |
| `power-phases` | standard-cell and SRAM power of every phase of a block; the `[power]` window must be the peak |
| `idle-check` | standard-cell power with acquisition stopped, at most 15% of full load: the standard-cell power averaged over the whole steady-state block 1 of the workload, swap to swap |

Their limits, as far as they know them, are these: the scan and MBIST
simulations have no delays, so they prove connections and order but not
timing (the annotated simulations of `make handoff` add the delays, see the
integration notes, *Hand-off views*); the MBIST run is two-state, and its
models let an open latch pass a new input only from the next time step, which
holds here because every latch opens on a falling edge and takes its input
from rising-edge flops or static pins; `mbist-race-check` shows the race only
as long as Verilator schedules the enable flop early; the four-state run is mostly idle and does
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

## Earlier releases

| release | content | sign-off | record |
|---|---|---|---|
| 1.0 | the first layout, from commit 7dd06c9 | SIGNOFF PASS, then with the release bars (31 passed); the six extra DRC decks in a run of their own, no marker | *Release 1.0 sign-off run* ([runs/signoff-release.rst](runs/signoff-release.rst)) |
| 1.1 | revision B1, a metal-only ECO of 1.0 in 11 spare cells (downlink opcode 0 as a no-operation, IDCODE 0x2E3C0001) | SIGNOFF PASS for 1.0 and B1 | *Release 1.1 sign-off run*, *Revision B1 ECO* ([runs/signoff-release-1.1.rst](runs/signoff-release-1.1.rst), [runs/eco-b1.rst](runs/eco-b1.rst)) |
| 1.2 | no design change; timing-annotated scan and BIST simulations in the hand-off, B1's views committed, a `make signoff` that fits the machine | SIGNOFF PASS with the release bars for 1.0 (31 passed) and B1 (32 passed), commit d116632 | *Release 1.2 sign-off run* ([runs/signoff-release-1.2.rst](runs/signoff-release-1.2.rst)) |

Those runs signed off the layouts of 1.0 and B1, which this tree no longer
builds. Commit 4a6b804 (tag release-1.2) holds them, with their README.

## Open

- Decap slows the router: every detailed route reads the 206,126 decap cells,
  so the ECO's route step takes 2 h 54 min and the close stage's route 35 min.
- Mutant 20 (the status link's request flop without its TAP reset) and the
  lane gate's test enable survive the bench; the four-state reset check sees
  the first and `make idle-check` the second ([tb/README.rst](tb/README.rst)).
- The integration notes give clock, budget and power figures measured on
  release 1.0's layout, as their first section says.
- The router breaks clock trunks that it routes over in a new session (26 of
  84 in the first close run), so the close stage routes every trunk again
  with the changed nets; the routes of the trunks therefore differ from the
  ECO's. The wire-junction rewrite acts only where four or more shape ends
  meet at a point's centre line, a threshold read from the extraction's
  source; the extraction check of the close stage stands behind it.
- The items that the run records list as not checked. The bench's known
  limits are in [tb/README.rst](tb/README.rst).
