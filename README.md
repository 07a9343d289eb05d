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
SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record` in a fresh clone of commit `724dad4`
with `build/` empty. It built the slice to GDS with its threshold-voltage ECO
stage, the slice's views, the top to GDS, judged both levels with `signoff`,
and ran the floorplan checks, the own checks and flat timing (run record
"make signoff from a clean checkout of commit 724dad4"). The picture above is
that run's routed top, drawn by `make acc-image-routed`, and the one below is
its routed slice as signed off. The threshold-voltage ECO stage's final report
drew the slice's picture on its own result (`build/remora_slice/base_eco`, which
`build/remora_slice/signed` names). The stage changed no wire, so the slice's
picture from before the stage is the same, and `make slice-image` copies it at
1601 pixels wide, here reduced to 1200.

![Routed slice of the same run, as signed off](doc/images/remora_slice_routed.png)

| target | limit | run of `724dad4` |
|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 (bench `+test=workload`) |
| latency, accepted to presented | at most 16 cycles | 12 (bench `+test=workload`) |
| testbench, coverage, mutants | every run passes; sign-off bars | pass at both levels; top mutants 30/30 and 19/20, slice 29/30 and 19/20 |
| slice outline | at most 21,600 um2 | 159.84 x 131.22 um (20,974 um2), 53.8% |
| top bounding box | at most 220,000 um2, W = 2H | 652.32 x 326.16 um (212,761 um2) |
| floorplans (pins, orientations, strips, channels) | plan | both checks pass |
| slice setup and hold, extracted | no negative slack | setup +5.7 ps at SS (`res_ready`); hold +2.6 ps at FF (11 cells LVT to SLVT by the ECO stage, no wire changed) |
| slice slew, capacitance, clock slew, port skew | Liberty; 60 ps; 56 ps | no pin over; 43.2 ps; 28.6 ps |
| slice IR drop, power | at most 1% | 0.95% VDD, 0.91% VSS; 73.2 mW |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| top setup and hold, extracted, port budgets | no negative slack | setup +34.5 ps at SS (`res1_ready` into slice 1); hold +8.3 ps func FF, +6.7 ps shift FF |
| top slew, capacitance | Liberty | no pin over (worst 283.6 ps, 18.9 fF) |
| top clock slew, port skew | 60 ps; 56 ps | clock slew 34.9 ps; port skew 53.3 ps at SS (`u_gate_desc1`), 39.1 ps at TT, 34.7 ps at FF |
| top DRC, LVS, IR drop, power | sign-off; at most 2% | DRC and LVS pass; 1.52% VDD, 1.26% VSS; 305.7 mW at TT on the workload |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| flat timing across the levels | no negative slack | passes in both modes at both corners (func SS setup +12.9 ps, func FF hold +2.6 ps, shift SS hold +15.7 ps, shift FF hold +2.6 ps) |
| own checks | pass | pass: clock slew of the slice within 60 ps (worst 50.1 ps at SS, sign-off parasitics), reset simulation, scan shift (8 and 36 chains), SLVT share 5.2% and 13.1%, withdrawn macro; the top's clock slew is reported only (67.3 ps) |
| hand-off views | load back without error | `make handoff` on this run: 22 of 22 checks pass |

## What is closed and what is open

The block is signed off: in the clean-checkout run of `724dad4`, `signoff`
reads SIGNOFF PASS at `remora_slice` and at `remora_acc`, the own checks
pass, flat timing passes, and `make signoff` ends with exit status 0.
`signoff/pending` is empty.

Closed:

- The second floorplan revision at both levels, built by the committed flow;
  the floorplan checks of both levels pass.
- Every sign-off check of both levels, including setup at the ready inputs,
  port skew at every corner, hold, slew, capacitance, DRC, LVS, IR drop and
  power.
- The slice's own clock-slew check, which failed in the run of `67e134c`
  (69.3 ps on the stage-8 gated clock), now that the tree step copies the
  driver of such a net for its farther loads.
- Flat timing across the top and its four slices, func and shift, SS and FF.
- Hand-off views of the signed-off databases (`make handoff`, 22 of 22).
- Release 1.1: its release notes (Remora-ACC releases, Release 1.1) name this
  run.

Open: nothing fails. Margins to watch, which pass: slice hold +2.6 ps at FF,
top port skew 2.7 ps under its 56 ps limit at SS, and slice setup +5.7 ps at
SS on a `res_ready` path that the threshold-voltage ECO stage does not touch,
since it takes only register-to-register paths; in a scratch layout such a
path stayed 0.46 ps short after the stage (run record "make signoff from a
clean checkout of commit 724dad4", Margins). Since release 1.1,
`ECO_VT_INPUTS=1` makes the stage take paths from input ports too; it is off
by default, so `make signoff` still builds what that run built, and it has
been tried on scratch copies of the slice only (run record
"Threshold-voltage ECO stage on paths from input ports").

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
in the summary; then the threshold-voltage ECO stage, `ECO_VT=0` to leave it
out and `ECO_VT_INPUTS=1` to let it take input paths too; and its views),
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
first floorplan, run 30 and acc_31, the clean runs of `0324ad1`, `8dc8f8e`,
`77834b0` and `67e134c`) are in their run records, which are all in `runs/`.
