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

Routed chip of the latest full run (`make final-picture`, see
[runs/runs.rst](runs/runs.rst)): pads grey, SRAMs blue, standard cells yellow,
spare-cell groups green.

**The chip is not signed off.** The seventh full run (flow of commit 3b97e94,
to the filled GDS with the ECO stage, then the whole `signoff run` and the
project's own checks) passes every timing check but two uplink outputs' hold at
the fast corner, eight capacitance limits and the rows that `signoff/pending`
lists with their figures. Every own check passes.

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

Figures name the run that made them; the runs are listed in
[runs/runs.rst](runs/runs.rst) and the seventh run is recorded in
[runs/signoff-seventh-full.rst](runs/signoff-seventh-full.rst).

| target | required | measured | run |
|---|---|---|---|
| block throughput | `block_cycles` at most 81,920 | 49,452 | bench `+test=workload`, seventh full run |
| bench on the RTL | every run passes | 10 of 10 pass | seventh full run |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | seventh full run |
| coverage | 90% of lines and branches | 98.2% of lines, 97.4% of branches | CI bench target, commit 1070efc |
| CI | about 20 minutes | 11 min 26 s on a clean clone, beside a running sign-off | `.ci/run` at commit d5273e4 |
| cells | about 31,000 (ceiling 62,000) | 43,627 after synthesis; 51,438 in the final netlist without fill, diodes and pads | seventh full run |
| setup, every mode and corner | no negative slack | met, worst +0.350 ns (func and mbist, slow corner) | seventh full run |
| hold, every mode and corner | no negative slack | -0.104 ns on `ul_data_o[0]` and `[1]` in func and mbist at the fast corner; all else met (shift +0.037 ns at the fast corner) | seventh full run; **missed** |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 8 pins over 300 fF at the slow corner (worst 347 fF); slew and fanout met | seventh full run; **missed** |
| clock tree (`clocks`) | propagated, sharp edges, port registers near their mean | pass | seventh full run |
| gate-level simulation, equivalence, crossings, structure | pass | pass | seventh full run |
| RTL against the final netlist (`rtl`) | pass | 2 of 5,727 registers unproved through three slot registers that synthesis still took for constants (kept from commit 91ea203 on) | seventh full run; **missed** |
| core utilization | 52% | 51.96% | `make utilization-check`, seventh full run |
| die aspect | within 1.2 | 1.00, die 3420.9 um square | `make utilization-check`, seventh full run |
| clock insertion delay | at most 3.5 ns from the pad, slow corner | 2.734 ns (crossbar branch); `clk_fe` 2.394, `clk_ul` 2.424 | `make insertion-check`, seventh full run |
| idle power | at most 15% of full load | 11.83% (4.77 of 40.27 mW standard cells) | `make idle-check`, seventh full run |
| power window | the busiest phase | coding phase, 75.6 mW in all | `make power-phases`, seventh full run |
| spare cells | 2% of cell area, every flop within 200 um | 2.30%, farthest flop 191.2 um | `make spares-check`, seventh full run |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | no pair | `make tm2-check`, seventh full run |
| scan shift, MBIST through JTAG | pass | pass | `make scan-check mbist-check`, seventh full run |
| scan capture timing | no negative slack | met, fast hold +0.024 ns | `make capture-check`, seventh full run |
| routing | no marker, open or short | clean | seventh full run |
| antenna | none over the ratio | none | seventh full run |
| supply pins (`grid`) | every supply pin on its net | 382 pins of the clock spine open in the judged database; pass after the ECO's supplies step | seventh full run, and `--only grid` on the tied database; **missed** in the whole run |
| static IR drop | at most 1.6% at the workload's peak window | 0.355% (4.26 mV on VSS at 75.8 mW) | `--only power,ir` on the tied database of the seventh run (the whole run could not count the open spine buffers) |
| LVS | clean | clean, 24 of 24 items | seventh full run |
| DRC | clean | the main back-end deck, the front-end and well decks, density and four of the six extra-rule decks finished with no counted marker (M2.b, M2Fil.b, TM2Fil.b, NW.b1, TV2.a, TV2.b, Slt.c and TM2.b all at 0; Pad.fR at the kit's bond pads is noted, not counted); the extra decks with the maximal front-end and pad rules and the latch-up rules had not finished after 60 min | seventh full run; **unfinished** |

## Using the repository

The tools come with the machine image: the `signoff` command (the project's
sign-off, configured in `signoff/emgc_chip.toml`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.11. The IHP SG13G2
kit is read from `$PDK_ROOT` and the flow platform's RC tables from
`$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: model round trip, generated files current, bench, coverage and mutants on the RTL, four-state reset simulation, synthesis through placement, `signoff --early` on the placed database, floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, macros, grid and placement |
| `make gds` | every stage to the filled GDS: clock spine and tree, hold repair by mode at the fast corner, routing, fill, the ECO stage |
| `make signoff` | every stage to the GDS, the hand-off views, the whole `signoff run` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then `make own-checks` (hours) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode) and the netlist simulations on them; `make views` copies the LEF and Liberty files into `views/` |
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
timing; the MBIST run is two-state; the four-state run is mostly idle and does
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

## Open

Every row of `signoff/pending` and the items that the run records list as not
checked. The bench's known limits are in [tb/README.rst](tb/README.rst).
