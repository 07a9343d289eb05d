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
commit `0324ad1`, with `build/` empty, `NUM_CORES=8 ACC_CORES=8
SIGNOFF_JOBS=6`, which built both levels to GDS, judged each with `signoff`,
and ran the floorplan checks, the own checks and flat timing (3 h 53 min;
`runs/make_signoff_0324ad1.rst`). The slice's sign-off ran with no ECO round.
Later commits add the slice's slew margin (`04dd671`, not yet in a
`make signoff` run), the pending list and records.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload` |
| latency, accepted to presented | at most 16 cycles | 12 | bench `+test=workload` |
| testbench, coverage, mutants | every run passes; sign-off bars | pass at both levels; top mutants 30/30 and 19/20, slice 29/30 and 19/20 | both sign-off runs |
| slice outline | at most 21,600 um2, 52% | 159.84 x 131.22 um (20,974 um2), 53.1% routed | `make signoff` |
| top bounding box | at most 220,000 um2, W = 2H | 652.32 x 326.16 um (212,761 um2) | `make signoff` |
| floorplans (pins, orientations, strips, channels) | plan | both checks pass | `signoff-floorplans` |
| slice setup and hold, extracted | no negative slack | setup +16.2 ps at SS, hold +2.3 ps at FF | slice sign-off |
| slice slew, capacitance | Liberty | 23 pins over 320 ps at SS (worst 344.1 ps) and 31 at FF, on one 63-load net; no capacitance pin | slice sign-off |
| slice IR drop, power | at most 1% | 0.95% VDD, 0.91% VSS; 73.2 mW | slice sign-off |
| slice clock slew (own check) | 60 ps | worst 52.3 ps at SS, 45.2 ps at FF | own checks |
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `electrical` fails on the slew above | slice sign-off |
| top setup, extracted, port budgets | no negative slack | -12.1 ps at SS from `res1_ready` to slice 1 (3 endpoints); every other budget passes | top sign-off |
| top hold, extracted | no negative slack | +2.6 ps (passes) | top sign-off |
| top slew, capacitance | Liberty | 79 pins over at SS: 25 on the constant punt bits of the slices (up to 1.33 ns), 54 scan-enable pins of one 111-load net (up to 385 ps); no capacitance pin | top sign-off |
| top clock slew, port skew | 60 ps; 56 ps | slew passes; port skew 92.2 ps at SS (`u_gate_res2`), passes at TT | top sign-off |
| top DRC, LVS, IR drop, power | sign-off; at most 2% | DRC and LVS pass, 1.42% VDD and 0.60% VSS, 305.6 mW at TT on the workload | top sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; `slack` fails on the setup above and on the hold row that it no longer needs; `levels` on the slice's verdict; `record` on the figures that moved; `clocks` and `electrical` open | top sign-off |
| flat timing across the levels | no negative slack | setup passes in both modes (+18.6 ps func SS); hold -10.6 ps func SS (4 endpoints into the top's registers), -25.6 ps shift SS and -4.0 ps shift FF (one scan link); func FF passes | `signoff-flat-timing` |
| own checks | pass | all pass: reset simulation, scan shift (8 and 36 chains), SLVT share 5.3% and 17.4%, clock slew, withdrawn macro | `signoff-own-checks` |

## What is closed and what is open

The block is not signed off: neither level reaches SIGNOFF PASS in the
clean-checkout run of `0324ad1`.

Closed:

- The second floorplan revision at both levels, built by the committed flow
  from a clean checkout; the floorplan checks of both levels pass.
- The slice: every check but slew passes, the own clock-slew check among them
  (run 30 had ten clock pins over; macro clock buffers now stand beside their
  pins and slow clock drivers are upsized ahead of global route).
- The top: hold passes (acc_31: -15.6 ps on the port gates' scan link, whose
  hops are now cut along their ways), DRC, LVS, IR drop, power, crossings,
  equivalence, coverage and mutants pass.
- The top's registers are balanced against the slices' mean register latency,
  which the slice views now carry, and the flow's extraction counts via
  resistance as sign-off does (`runs/acc_34_balance.rst`).
- `make handoff` on the layouts of this run, its load-back check 22 of 22.
  The views' headers name commit `0324ad1` marked `-dirty`, because the
  flow's final steps write the layout pictures into `doc/images/` of the
  checkout.

Open (each stands in `signoff/pending` with its figure and cause):

- Slice slew: a 63-load net over the limit by 24 ps at SS. The flow's repair
  now keeps a 15% margin (`04dd671`); run 32 shows it routed with no pin over,
  but no `make signoff` has run with it.
- Top slew: the runs of the slices' constant punt bits, which the punt merge
  should take as constants, and one 111-load scan-enable net.
- Top setup (-12.1 ps) and port skew (92.2 ps): the chains to the slices and
  the port gates, up to 645 um, ran faster after routing than the tree step's
  estimate that balanced them. Next: balance at global route.
- Flat timing: hold into the top's registers at SS (-10.6 ps func, -25.6 ps
  shift), from the same cause.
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
`ECO_ROUNDS=1` or `2`, and its views),
runs the full sign-off of each level, the floorplan checks, the own checks and
flat timing, and writes each step's result and time to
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
and acc_31 in `runs/figures_acc_31.md`, and every run's
record is in `runs/`.
