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

![Routed top with its four slices (run acc_19)](doc/images/remora_acc_routed.png)

## Targets and results

The RTL is frozen at commit `8fb2bed`. Figures come from the runs named, made
on the flow files of the commit that each record names; the records are in
`runs/` and the table of runs in `runs/runs.csv`. The slice is signed off (`SIGNOFF PASS`, run 22); the top and so the block
are not. Only a `SIGNOFF PASS` of the `signoff` command at every level, with
the project's own checks passing, signs off the block.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload` |
| latency, accepted to presented | at most 16 cycles | 12 | bench `+test=workload` |
| sustained run against the model | bit for bit | matches, 12,000 lookups | bench `+test=workload` |
| testbench | every run passes | 12 of 12 sign-off runs, and `+test=wrap` past the counter wrap | `make ci`, `make bench-wrap` |
| coverage | lines and branches at 90% | 100% and 100% (slice), 100% and 99.7% (top) | run 14, acc_20 |
| mutants | sign-off bars | 100% and 95% of the control draws at the top; 96.7% and 95% at the slice | acc_21, run 22 |
| withdrawn fakeregfile_128x64 | absent from every library set | absent at both levels | `make own-checks` |
| slice cells at first synthesis | about 24,000 (WAYS 2 planned) | 26,904 at WAYS 2, 27,224 at WAYS 3; WAYS = 2 | runs 01, 02 |
| slice outline and utilization | 52% | 159.84 x 131.22 um; 50.4% placed, 54.9% after the fourth ECO round | runs 05, 22 |
| top's fenced region | 52% | 34.72 x 130.95 um, 49.8% placed; 36.0% of the rows outside the macro blockages after routing | acc_12, acc_19 |
| L die | W = 2H | 573.48 x 286.74 um, 131,552 um2 with the notch obstructed | `make acc-check-floorplan` |
| channels between slices | at most 12 um | 11.88 and 11.92 um | `make acc-check-floorplan` (43 of 43 on acc_19) |
| SLVT share | at most 25% of cells | 5.3% (slice), 15.6% (top) | `make own-checks` |
| slice setup and hold, SS / FF, extracted | no negative slack | setup +16.4 ps at SS, hold +6.4 ps at FF | run 22 (sign-off) |
| slice slew, capacitance | Liberty | no pin over its limit at any corner | run 22 |
| slice clock slew at every tree pin | 60 ps (SDC) | 55.0 ps at SS, 47.4 ps at FF, func and shift | `scripts/clock_slew.sh` with run 22's SPEF |
| slice DRC, LVS, IR drop, power | sign-off | 0 DRC markers, LVS clean, 0.95% against 1%, 73.4 mW | run 22 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, after four ECO rounds on the routed slice | run 22 |
| top routed to GDS | 0 router markers | 0 markers, DRC 0 in the judged rules, LVS clean | acc_19, acc_20 |
| top setup and hold, extracted | no negative slack | setup at SS -36.4 ps (`u_gate_punt` to slice 2's `punt_ready`), output setup at SS -22.1 ps (slice 3's `res_desc[25]`); hold +10.0 ps | acc_21 |
| top slew, capacitance | Liberty | 444 pins over 320 ps at SS, worst 1.057 ns, on channel runs; 1 pin at 23.78 fF against 23.04 fF | acc_21 |
| top IR drop | at most 2% | 5.53% VDD, 5.67% VSS at the slices; top cells up to 2.7% | acc_20 |
| top power | sign-off | 308.3 mW at TT on the workload | acc_20 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, DRC and LVS among them; slack and electrical open; IR drop and levels failed for want of a slice run of record (acc_21). With the run-13 slice: FAIL, 22 pass, IR drop 5.67% (acc_20) | acc_20, acc_21 |
| flat timing across the levels | no negative slack | func slow: setup -143.0 ps, 243 boundary endpoints; func fast: setup +48.3 ps, hold +2.5 ps; shift passes at both corners (acc_19 with run 19) | `runs/flat_timing.rst` |
| scan shift, every chain | shifts | 8 slice chains and all 36 chains through the routed top of acc_19 | `make own-checks` |
| four-state reset simulation | no unknown control output | none, on the RTL and on the top's synthesized netlist with the routed slice of run 11 | `make own-checks` |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels | not run end to end: the slice alone took 3 h 48 min to GDS in its first run, and the steps were run one by one as the records say | |

## What is closed and what is open

Closed: the specification, the interface manual and the review table, whose
results section says what each run showed; the reference model and its
generated cases; the RTL, frozen; the top-level testbench (twelve sign-off runs
and the counter wrap run, all passing against the model); coverage and
mutants; the project's own checks (four-state reset simulation, scan shift,
SLVT share, clock slew, withdrawn macro, floorplan and top floorplan, flat
timing), each shown to fail on a bad input; both levels routed to GDS from the
committed flow, the slice with its ECO stage and its views written one corner
a session, and a full sign-off run on each level. At the top, routing, DRC,
LVS, crossings and the workload's power now pass (acc_20, acc_21).

Open, each listed in `signoff/pending` with its figure:

- Slice: signed off (run 22). The third ECO round gave every output a BUFx12f
  for the top's channel wires and mended the last slew pin, and the fourth
  repaired setup with a 12 ps margin. The top has not yet been placed or
  judged on the views of this layout, so the top's `levels` check has not
  seen the slice's PASS.
- Top, slew: 444 pins over 320 ps at SS (acc_21), at the far end of channel
  runs of 200 to 600 um. On M4 and M5 such a run's own RC gives a far-end
  slew over the limit whatever drives it; it needs M6 and M7 for most of its
  length or a repeater, and the plan's channels have no rows. This, and not
  the drivers, is what keeps the channel nets over the limit.
- Top, IR drop: 5.53% on VDD and 5.67% on VSS against 2% at the slices, the
  top's own cells up to 2.7% (acc_20). The grid over the slices was not sized
  for four slices of 74 mW.
- Top, timing: setup at SS misses by 36.4 ps from `u_gate_punt` to slice 2's
  `punt_ready` and by 22.1 ps at slice 3's `res_desc[25]` output, and one pin
  is 0.74 fF over its capacitance limit (acc_21).
- Flat timing on acc_19 with the third slice round misses setup at the slow
  corner by up to 143.0 ps on 243 boundary endpoints (descriptors of slices 0
  and 2, `res_ready`, slice 2's punt paths, slice 3's results), all on channel
  runs of 200 um or more; the fast corner and shift mode pass.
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
