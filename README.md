# Remora-ACC

Remora-ACC is the attachment-circuit classifier of a carrier access ASIC. Four
hardened slices (`remora_slice`), one for each 400 Gb/s access port group, each
classify one parsed-header descriptor per cycle at 893 MHz: a key from the
double tag, single tag, port or MPLS label, two CRC-hashed ways of 256
buckets, and an RFC 4115 color-aware two-rate three-color policer for each of
512 circuits. The top level (`remora_acc`) holds the register port target on
its own 100 MHz clock, a table-write engine that broadcasts entries to the
slices and reads them back, and the punt merge with its 256-record queue
toward the host. The block is an L-shaped partition in ASAP7, closed with
OpenROAD-flow-scripts.

![Routed top with its four slices](doc/images/remora_acc_routed.png)

## Targets and results

The RTL is frozen at commit `8fb2bed`. Figures come from the runs named, made
on the flow files of this commit unless the record says otherwise; the
records are in `runs/` and the table of runs in `runs/runs.csv`. Nothing is
signed off: only a `SIGNOFF PASS` of the `signoff` command at every level,
with the project's own checks passing, would be.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload` |
| latency, accepted to presented | at most 16 cycles | 12 | bench `+test=workload` |
| sustained run against the model | bit for bit | matches, 12,000 lookups | bench `+test=workload` |
| testbench | every run passes | 12 of 12 sign-off runs, and `+test=wrap` past the counter wrap | `make ci`, `make bench-wrap` |
| coverage | lines and branches at 90% | 100% and 100% (slice), pass at the top | runs 14, acc sign-off |
| mutants | sign-off bars | 30 of 30 and 19 of 20 at the top; 29 of 30 and 19 of 20 at the slice | `make ci`, run 14 |
| withdrawn fakeregfile_128x64 | absent from every library set | absent at both levels | `make own-checks` |
| slice cells at first synthesis | about 24,000 (WAYS 2 planned) | 26,904 at WAYS 2, 27,224 at WAYS 3; WAYS = 2 | runs 01, 02 |
| slice outline and utilization | 52% | 159.84 x 131.22 um; 50.4% placed, 54.6% routed | runs 05, 14 |
| top's fenced region | 52% | 34.72 x 130.95 um, 49.8% placed; 36.1% of the rows outside the macro blockages after the tree | acc_12, acc_17 |
| L die | W = 2H | 573.48 x 286.74 um, 131,552 um2 with the notch obstructed | `make acc-check-floorplan` |
| channels between slices | at most 12 um | 11.88 and 11.92 um | `make acc-check-floorplan` |
| SLVT share | at most 25% of cells | 5.3% (slice), 15.6% (top) | `make own-checks` |
| slice setup and hold, SS / FF, extracted | no negative slack | setup +8.1 ps at SS, hold +4.2 ps at FF | run 14 (sign-off) |
| slice slew, capacitance | Liberty | 1 pin at 343.8 ps against 320 ps at SS (pending) | run 14 |
| slice clock slew at every tree pin | 60 ps (SDC) | 56.6 ps at SS, 51.2 ps at FF | `scripts/clock_slew.sh` on run 13 |
| slice DRC, LVS, IR drop, power | sign-off | 0 DRC, LVS clean, 0.95% against 1%, 74.1 mW | run 14 |
| slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; one slew pin pending | run 16 |
| top routed to GDS | 0 router markers | 2 M2 spacing markers at the notch face (pending) | acc_17 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL without DRC: 15 checks pass (hold, clocks, LVS, equivalence, grid, placement, SDC checks among them); slack, electrical, routing, crossings, power and IR drop open; rtl failed on an RTL fault mended after the run; levels waits for the slice; gate-level runs pass in a run of their own; DRC not finished | acc_18 |
| flat timing across the levels | no negative slack | fast: setup +49.5 ps, hold +4.2 ps; slow: setup -134.7 ps on 230 boundary endpoints | `runs/flat_timing.rst` |
| scan shift, every chain | shifts | 8 slice chains (run 13 layout) and all 36 chains through the top (global route) | `make own-checks` |
| four-state reset simulation | no unknown control output | none, on the RTL and on the top's synthesized netlist with the routed slice of run 11 | `make own-checks` |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels | not run end to end; its steps were run one by one as the records say | |

## What is closed and what is open

Closed: the specification, the interface manual and the review table, whose
results section says what each run showed; the reference model and its
generated cases; the RTL, frozen; the top-level testbench (twelve sign-off runs
and the counter wrap run, all passing against the model); coverage and
mutants; the project's own checks (four-state reset simulation, scan shift,
SLVT share, clock slew, withdrawn macro, floorplan and top floorplan, flat
timing), each shown to fail on a bad input; both levels routed to GDS, the
slice with its ECO stage and its views written one corner a session, and
sign-off run on each level (the top's without a finished DRC). The top's
routed database had its eight scan port buffers renamed by a one-off script,
a change that its stitch script now makes itself (run acc_18).

Open, each listed in `signoff/pending` with its figure:

- Slice: one data pin over the slew limit at the slow corner (343.8 ps
  against 320 ps at `_32916_/B`), which neither ECO round mended. A second
  ECO round (run 15) ended at 647 router markers and was discarded, and the
  committed ECO script has not been run from scratch in its present form.
- Top: slice 1's results miss setup at the slow corner by up to 146.0 ps and
  one `punt_ready` path by 25.5 ps, 570 pins are over the slew limit and one
  over its capacitance limit on the unbuffered channel nets, two M2 markers
  stand at the notch face, the lockup latch of chain 35 follows a
  synchronizer's first stage, and the workload case runs `reg_clk` at 2 ns
  against the SDC's 10 ns, which leaves power and IR drop unjudged. DRC has
  not finished in any run at the top, and the tree was balanced on the slice
  views from before the ECO.
- Flat timing misses setup at the slow corner by up to 134.7 ps across the
  slice boundary, because the top's tree clocks the slices 30 to 155 ps after
  its own registers.
- `make signoff` has not been run from a clean checkout end to end.

Mutant survivors, each read and explained in `tb/README.rst`: at the top, a
bank read enable during reset (no output changes); at the slice, an output
store entry clocked half a cycle early (visible only on `resN_desc` while
`resN_valid` is low, which the interface leaves undefined) and `table_valid`
not cleared by reset (overwritten before it can be read).

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command, which
judges everything built here), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog and Python 3. The test command, which CI runs, is

    make ci

It runs the model's self-test and checks the generated cases against their
generator, the counter wrap run (`make bench-wrap`), `signoff run --only
lock,design,bench` on both levels with coverage and mutants at the top, the
slice flow through global placement and the top's synthesis, `signoff run
--early` on both levels, and the floorplan check with its failing input.

    make signoff

rebuilds both levels to GDS (the slice with its ECO and views), runs the full
sign-off of each level, the floorplan checks, the own checks and flat timing,
and writes each step's result and time to
`build/signoff/make_signoff/summary.txt`. It fails where any step fails, and
takes several hours.

Other targets: `make synth floorplan place cts route final eco views` (slice
stages, results in `build/remora_slice/base/`), `make acc-synth acc-floorplan
acc-place` and the later `acc-*` stages (top), `make own-checks` and `make
own-checks-fail` (the project's own checks and their bad inputs), `make
flat-timing`. `build/` is meant to be a link to a folder outside the
checkout.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `models/` | simulation models of the three memory macros |
| `tb/` | top-level testbench and the benches of the own checks |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated cases and the own checks' bad inputs |
| `flow/` | ORFS configurations, hooks and SDC of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending list |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
