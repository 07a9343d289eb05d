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

The figures below come from one run: `make signoff NUM_CORES=10 ACC_CORES=10
SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record` in a fresh clone of commit `77834b0`
with `build/` empty but for the slice's layout, which the same command had
built from that clone at commit `69940ff` (the two commits differ in one
`make signoff` recipe line that had stopped the slice's step after its
layout, on a quoting error; the slice flow's inputs are the same). It built
the slice's views, the top to GDS, judged both levels with `signoff`, and ran
the floorplan checks, the own checks and flat timing (run record "make
signoff from a clean checkout of commit 77834b0"). The last column of the
table gives the follow-up of commit `3612640`: its threshold-voltage ECO stage
(`make eco-vt`, now part of `make signoff`) on that run's slice, and the same
sign-off steps again in a scratch clone (same record).

| target | limit | run of `77834b0` | with the ECO stage of `3612640` |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 (bench `+test=workload`) | same |
| latency, accepted to presented | at most 16 cycles | 12 (bench `+test=workload`) | same |
| testbench, coverage, mutants | every run passes; sign-off bars | pass at both levels; top mutants 30/30 and 19/20, slice 29/30 and 19/20 | same |
| slice outline | at most 21,600 um2 | 159.84 x 131.22 um (20,974 um2), 53.8% | same |
| top bounding box | at most 220,000 um2, W = 2H | 652.32 x 326.16 um (212,761 um2) | same |
| floorplans (pins, orientations, strips, channels) | plan | both checks pass | both checks pass |
| slice setup and hold, extracted | no negative slack | setup -1.7 ps at SS (one policer path, `stage9_length[1]` to `read_data[41]`); hold +0.07 ps at FF | setup +6.3 ps, hold +0.07 ps (11 cells LVT to SLVT, no wire changed) |
| slice slew, capacitance, clock slew, port skew | Liberty; 60 ps; 56 ps | no pin over; 33.7 ps; 35.9 ps | same |
| slice IR drop, power | at most 1% | 0.95% VDD, 0.91% VSS; 73.2 mW | same |
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `slack` fails on the setup above | SIGNOFF PASS, 27 checks |
| top setup and hold, extracted, port budgets | no negative slack | setup +35.4 ps at SS (`res1_ready` into slice 1); hold +5.5 ps (shift FF), +10.0 ps func FF | the same (the slice's views are unchanged) |
| top slew, capacitance | Liberty | no pin over | same |
| top clock slew, port skew | 60 ps; 56 ps | clock slew 34.9 ps; port skew 55.9 ps at SS (`u_gate_desc1`), 40.8 ps at TT, 34.7 ps at FF | same |
| top DRC, LVS, IR drop, power | sign-off; at most 2% | DRC and LVS pass; 1.52% VDD, 1.27% VSS; 305.7 mW at TT on the workload | DRC and LVS pass with the ECO's slice GDS merged; the same drop and power |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `levels` fails on the slice's verdict | SIGNOFF PASS, 28 checks (`lock` not applicable in the scratch clone) |
| flat timing across the levels | no negative slack | func SS: setup -1.7 ps (the slice's policer path, 4 endpoints); func FF, shift SS and shift FF pass | passes in both modes at both corners (func SS setup +8.9 ps) |
| own checks | pass | FAIL on the slice's clock slew: 5 pins over 60 ps, worst 69.3 ps at SS (leaf buffers of the policer's stage-8 gated clock); reset simulation, scan shift (8 and 36 chains), SLVT share 5.2% and 13.0% and withdrawn macro pass; the top's clock slew is reported only (67.1 ps) | the same (the swap changes no clock cell) |

## What is closed and what is open

The block is not signed off: in the run of `77834b0` the slice misses setup
by 1.7 ps on one path, and the top's `levels` check follows the slice. With
the threshold-voltage ECO stage of `3612640` on that run's slice, both levels
read SIGNOFF PASS in a scratch clone, but no clean-checkout `make signoff` has
included that stage yet.

Closed:

- The second floorplan revision at both levels, built by the committed flow;
  the floorplan checks of both levels pass.
- Every sign-off check of the top in the run of record but `levels`: setup
  at the ready inputs (+35.4 ps; the slice's ready inputs now count the top's
  clock derates in their budget), port skew at every corner (the trim tries
  three buffer sizes and then resizes each chain's last piece), hold, slew,
  capacitance, DRC, LVS, IR drop, power (run records "Ready-input budget,
  clock split and finer trim" and "make signoff from a clean checkout of
  commit 77834b0").
- Every sign-off check of the slice but `slack`, and its `res_ready` paths.
- Flat timing in shift mode at both corners (the scan input's hold: the
  slices now stand 15 ps after the registers' mean) and in func at FF.
- `make handoff` on the layouts of this run: its load-back check passes 22 of
  22.

Open (each stands in `signoff/pending` with its figure and cause):

- Slice setup, -1.7 ps at SS on one policer path. The ECO stage of `3612640`
  mends it without touching a wire; it needs a clean-checkout run.
- The top's `levels` check, on the slice's verdict.
- Flat timing func SS, -1.7 ps: the same slice path (+8.9 ps with the ECO's
  slice).
- The own clock-slew check of the slice: 5 leaf-buffer inputs of the
  policer's stage-8 gated clock at up to 69.3 ps; the tree step's split
  (50 ps in its estimate) did not see them, at 45 to 48.5 ps there.
- Port skew passes with 0.1 ps to spare at SS, so a later run can miss it.
- Release 1.0: `make signoff` builds more since `77834b0` (the ECO stage), so
  the release waits for a clean-checkout run that includes it.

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

Other targets: `make synth floorplan place cts route final eco eco-vt views` (slice
stages, results in `build/remora_slice/base/`), `make acc-synth acc-floorplan
acc-place acc-cts acc-grt acc-grt-estimate acc-route acc-final` (top),
`make own-checks`, `make own-checks-fail`, `make flat-timing`, and `make
slice-image acc-image-routed`, which copy the routed pictures into
`doc/images/` (`make signoff` leaves the checkout unchanged). `build/` is
meant to be a link to a folder outside the checkout. Earlier figures (the
first floorplan, run 30 and acc_31, the clean runs of `0324ad1` and
`8dc8f8e`) are in their run records, which are all in `runs/`.
