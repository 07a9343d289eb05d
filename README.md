# Remora-ACC

Remora-ACC is the attachment-circuit classifier of a carrier access ASIC. Four
hardened slices (`remora_slice`), one for each 400 Gb/s access port group,
each classify one parsed-header descriptor per cycle at 893 MHz: a key from
the double tag, single tag, port or MPLS label, two CRC-hashed ways of 256
buckets, and an RFC 4115 color-aware two-rate three-color policer for each of
512 circuits. The top level (`remora_acc`) holds the register port target on
its own 100 MHz clock, a table-write engine that broadcasts entries to the
slices and reads them back, and the punt merge with its 256-record queue
toward the host. The block is an L-shaped partition in ASAP7, laid out with
OpenROAD-flow-scripts on the second revision of its floorplan.

![Routed top with its four slices](doc/images/remora_acc_routed.png)

## Targets and results

Every figure below comes from one run: `make signoff` from a clean checkout of
commit `8dc8f8e`, with `build/` empty, `NUM_CORES=8 ACC_CORES=8
SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`, which built both levels to GDS,
judged each with `signoff`, and ran the floorplan checks, the own checks and
flat timing (run record "make signoff from a clean checkout of commit
8dc8f8e"). The slice's sign-off ran with
no ECO round. Later commits add only records, documents and the pending list.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload` |
| latency, accepted to presented | at most 16 cycles | 12 | bench `+test=workload` |
| testbench, coverage, mutants | every run passes; sign-off bars | pass at both levels; top mutants 30/30 and 19/20, slice 29/30 and 19/20 | both sign-off runs |
| slice outline | at most 21,600 um2, 52% | 159.84 x 131.22 um (20,974 um2), 53.8% routed | `make signoff` |
| top bounding box | at most 220,000 um2, W = 2H | 652.32 x 326.16 um (212,761 um2) | `make signoff` |
| floorplans (pins, orientations, strips, channels) | plan | both checks pass | `signoff-floorplans` |
| slice setup and hold, extracted | no negative slack | setup -2.4 ps at SS (`res_ready`, 2 endpoints); hold +1.8 ps at FF | slice sign-off |
| slice slew, capacitance | Liberty | no pin over | slice sign-off |
| slice IR drop, power | at most 1% | 0.95% VDD, 0.91% VSS; 73.2 mW | slice sign-off |
| slice clock slew (own check) | 60 ps | 18 pins over at SS, worst 83.2 ps (81.5 ps at FF), at the leaf buffers of the policer's stage-7 gated clock | own checks |
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `slack` fails on the setup above | slice sign-off |
| top setup, extracted, port budgets | no negative slack | -23.7 ps at SS from `res1_ready` to slice 1 (2 endpoints); every other budget passes | top sign-off |
| top hold, extracted | no negative slack | +3.5 ps | top sign-off |
| top slew, capacitance | Liberty | no pin over (worst 290 ps at SS) | top sign-off |
| top clock slew, port skew | 60 ps; 56 ps | slew 38.2 ps; port skew 62.3 ps at SS (`u_gate_desc1`), passes at TT and FF | top sign-off |
| top DRC, LVS, IR drop, power | sign-off; at most 2% | DRC and LVS pass, 1.52% VDD and 1.26% VSS, 305.4 mW at TT on the workload | top sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; `slack` and `clocks` fail on the two figures above, `levels` on the slice's verdict | top sign-off |
| flat timing across the levels | no negative slack | func SS: setup -24.2 ps (44 endpoints, `res_ready` into slice 1's output store), hold passes; func FF passes; shift SS: hold -2.5 ps (one scan link into `u_reset_control`); shift FF: passes | `signoff-flat-timing` |
| own checks | pass | FAIL on the slice's clock slew above; reset simulation, scan shift (8 and 36 chains), SLVT share 5.2% and 14.3% and withdrawn macro pass; the top's clock slew is reported only (67.7 ps worst, no clock limit in its constraints) | `signoff-own-checks` |

## What is closed and what is open

The block is not signed off: neither level reaches SIGNOFF PASS in the
clean-checkout run of `8dc8f8e`.

Closed:

- The second floorplan revision at both levels, built by the committed flow
  from a clean checkout; the floorplan checks of both levels pass.
- Slew and capacitance at both levels: no pin over the limit (the clean run
  of `0324ad1` had 23 in the slice and 79 in the top). The slice's repair
  keeps a 15% margin; the punt merge writes the slices' constant punt bits
  as constants; the top's timing repair no longer removes the scan-enable
  tree's buffers (run record "Clock trim after legalization").
- The top's hold (+3.5 ps), DRC, LVS, IR drop, power, crossings, equivalence,
  coverage and mutants; the slice's every check but setup.
- The top's clock tree trims the slices and port gates to the registers'
  mean after legalization (the same record): port skew passes at TT
  and FF, and misses at SS by 6.3 ps on one gate (92.2 ps on five before).
- `make handoff` on the layouts of this run, its load-back check 22 of 22.

Open (the sign-off items and flat timing stand in `signoff/pending` with their
figures and causes):

- Slice setup, -2.4 ps: `res_ready`'s fan-out to the output store, passing
  in global route's estimate, and no repair after routing. The committed ECO
  stage (`ECO_ROUNDS=1`) repairs setup on sign-off's parasitics; it was not
  part of this run, and a trial round on this layout was stopped in its
  detailed routing for want of time.
- Top setup, -23.7 ps at `res1_ready` into slice 1: the slice's own miss on
  that input, plus slice 1 clocked at the registers' mean where acc_37 (23 ps
  after it) passed by 9.0 ps.
- Top port skew at SS, 62.3 ps at `u_gate_desc1`: the trim's step (one BUFx2,
  20 to 27 ps) is as coarse as the window that sign-off leaves a gate.
- Flat timing at SS: setup -24.2 ps on the same `res_ready` path inside
  slice 1, and shift hold -2.5 ps on one scan link into the reset
  synchronizer.
- The own clock-slew check of the slice: 18 leaf-buffer inputs of the
  policer's stage-7 gated clock at up to 83.2 ps (the trial ECO round found
  the same two nets and buffered them).
- The hand-off views are those of this run, which is not signed off.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command, which
judges everything built here), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout's Python
module, Verilator, Icarus Verilog and Python 3. The test command, which CI
runs, is

    make ci

It runs the model's self-test and checks the generated cases against their
generator, the counter wrap run and the reset runs (`make bench-wrap
bench-reset`), `signoff run --only lock,design,bench` on both levels with
coverage and mutants at the top, the slice flow through global placement and
the top's synthesis, `signoff run --early` on both levels, and the floorplan
checks with their failing inputs.

    make signoff

rebuilds both levels to GDS (the slice with no ECO round unless
`ECO_ROUNDS=1` or `2`; a round that stops leaves the routed slice and says so
in the summary; and its views),
runs the full sign-off of each level, the floorplan checks, the own checks and
flat timing (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv` for a run of
record), and writes each step's result and time to
`build/signoff/make_signoff/summary.txt`. It takes several hours.

    make handoff

writes the views that chip integration takes (GDS, LEF, Liberty at three
corners, netlists, SPEF and SDC of each mode) for both levels into
`build/handoff/`, and loads each one back.

Other targets: `make synth floorplan place cts route final eco views` (slice
stages, results in `build/remora_slice/base/`), `make acc-synth acc-floorplan
acc-place acc-cts acc-grt acc-grt-estimate acc-route acc-final` (top),
`make own-checks`, `make own-checks-fail`, `make flat-timing`, and `make
slice-image acc-image-routed`, which copy the routed pictures into
`doc/images/` (`make signoff` leaves the checkout unchanged). `build/` is
meant to be a link to a folder outside the checkout. Earlier figures, those of
the first floorplan, are in `runs/figures_first_floorplan.md`, those of run 30
and acc_31 in `runs/figures_acc_31.md`, those of the clean run of `0324ad1` in
`runs/make_signoff_0324ad1.rst`, and every run's record is in `runs/`.
