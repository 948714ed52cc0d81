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

**The chip is not signed off.** The ninth full run (flow of commit 2d16bad,
to the filled GDS with the ECO stage, then `signoff run --record` and the
project's own checks) meets every setup and hold check in every mode and
corner. It misses one capacitance limit and one antenna ratio, and the spares
check failed for the first time. LVS passed, but two of its DRC decks had
not finished when the session stopped, so it gave no verdict. The fixes for all three misses are
in the flow from commit c0a1fbd on. On that flow, run again to the GDS,
`signoff --only rebuilt,antenna,slack,electrical` passes (setup +0.154 ns,
hold +0.081 ns) and so do the spares check (188.1 um) and the other own
checks, so `signoff/pending` is empty. DRC, LVS and the rest of sign-off have
not run on it, and no release run has been made (see "Release 1.0" below).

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
[runs/runs.rst](runs/runs.rst), and the ninth run is recorded in
[runs/signoff-ninth-full.rst](runs/signoff-ninth-full.rst).

| target | required | measured | run |
|---|---|---|---|
| block throughput | `block_cycles` at most 81,920 | 49,452 | bench `+test=workload`, ninth full run |
| bench on the RTL | every run passes | 15 of 15 items pass | ninth full run |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (two survivors in each draw) | ninth full run |
| coverage | 90% of lines and branches | pass; 98.2% of lines, 97.4% of branches at commit 1070efc | ninth full run |
| CI | about 20 minutes | 9 min 31 s on a clean clone (CI=true, empty HOME), beside a running sign-off | `.ci/run` at commit be932cb |
| setup, every mode and corner | no negative slack | met, worst +0.393 ns (func and mbist, slow corner) | ninth full run |
| hold, every mode and corner | no negative slack | met, worst +0.064 ns (func and mbist, fast corner); shift +0.122 ns | ninth full run |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 1 pin over 300 fF at the slow corner (`hold6685/X`, 325.6 fF); slew and fanout met | ninth full run; **missed** |
| antenna | none over the ratio | 1 net (`_35827_` on Metal2, ratio 232.9 against 200) | ninth full run; **missed** |
| clock tree, gate-level simulation, equivalence, crossings, structure, placement, routing, macros | pass | pass | ninth full run |
| supply pins (`grid`) | every supply pin on its net | pass | ninth full run |
| static IR drop | at most 1.6% at the workload's peak window | 0.40% on VSS (4.81 mV), 0.32% on VDD | ninth full run |
| power | the busiest phase | coding phase, 76.4 mW in all (standard cells and SRAMs) | `make power-phases`, ninth full run |
| core utilization | 52% | 52.20% | `make utilization-check`, ninth full run |
| die aspect | within 1.2 | 1.00, die 3420.9 um square | `make utilization-check`, ninth full run |
| clock insertion delay | at most 3.5 ns from the pad, slow corner | 2.753 ns (lane 2 branch) | `make insertion-check`, ninth full run |
| idle power | at most 15% of full load | 12.40% | `make idle-check`, ninth full run |
| spare cells | 2% of cell area, every flop within 200 um | 2.25%, farthest flop 390.1 um (in the west column gap) | `make spares-check`, ninth full run; **missed** |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | no pair | `make tm2-check`, ninth full run |
| scan shift, MBIST through JTAG, four-state reset | pass | pass | `make scan-check mbist-check reset-x-check`, ninth full run |
| scan capture timing | no negative slack | met, fast hold +0.125 ns | `make capture-check`, ninth full run |
| RTL against the final netlist (`rtl`) | pass | pass, 7 of 7 items (48 of 20,485 compare points rest on 20,000 random cycles, not a proof) | ninth full run |
| LVS | clean | clean, 24 of 24 items, with our own bond pads | ninth full run |
| DRC | clean | the main back-end deck (no Pad.fR at our own bond pads), the front-end, well and density decks and extra decks 1, 2, 3 and 5 have no marker; the maximal and latch-up decks had not finished. On the seventh run's GDS those two found only Pad.kR under the platform's bond pads, which ours replace | ninth full run; **unfinished** |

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

## Release 1.0

Release 1.0 is not made yet, and nothing is signed off. A release is one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of the release
commit, whose figures then replace those above. The committed views in
`views/` must come from the same flow, or `rebuilt` fails, so the release
commit is the one whose flow built them.

The head of the repository is the release candidate. Its flow adds three
fixes to the ninth run's (four antenna rounds and 60% of the capacitance limit
after hold in the ECO, and spare groups in the column gaps), and its views
were built from that flow. We expect it to pass, so `signoff/pending` is
empty, but only the checks named above have run on it.

A whole run takes about 1.5 h of flow and 4.7 h of sign-off on this machine,
most of it in the maximal front-end and pad deck, which runs in one thread.
On the seventh run's GDS that deck took 4 h 4 min and found only Pad.kR under
the platform's bond pads, which our own bond pads replace (see
[runs/signoff-ninth-full.rst](runs/signoff-ninth-full.rst)).

## Open

Every row of `signoff/pending` and the items that the run records list as not
checked. The bench's known limits are in [tb/README.rst](tb/README.rst).
