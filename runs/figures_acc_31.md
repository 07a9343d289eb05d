# Figures of run 30 and acc_31

The README's account of the block at commit `75fe9b9`, kept as it stood when the clean-checkout `make signoff` of
commit `0324ad1` replaced it. Its runs and commits are those that it names.

## Targets and results

Figures come from the runs named, on the commits given; each run's record is
in `runs/` and the table of runs in `runs/runs.csv`. The slice is that of
run 30 (the flow of `bdf16bb`) and the top that of acc_31 (the flow of
`eebad07`, on run 30's views, its six port net names corrected on the routed
database by `make acc-port-names`), both on the second floorplan, judged by
`signoff` with the configuration and pending list of `1db33b5`
(`runs/acc_30_revision.rst`). The RTL
changed after its freeze at `8fb2bed` in two places, each for a reason of its
own: one port gate for each slice's descriptor ports and one for its result
ports (`bdf16bb`, review row R20), and an abandoned register access that no
longer answers the next request (`7cb0d97`, found by the `reset_port` run).

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload` |
| latency, accepted to presented | at most 16 cycles | 12 | bench `+test=workload` |
| testbench | every run passes | the twelve sign-off runs, `+test=wrap` and the four reset runs of `make bench-reset` | `make ci` in a clean clone at `1db33b5` |
| coverage and mutants | sign-off bars | pass at both levels | acc_31's and run 30's sign-off |
| slice outline | at most 21,600 um2, 52% | 159.84 x 131.22 um (20,974 um2), 53.7% after routing | run 30 |
| top bounding box | at most 220,000 um2, W = 2H | 652.32 x 326.16 um (212,761 um2) | acc_31, `make acc-check-floorplan` |
| channels, strips | channels at most 12 um and plain | channels 11.66 and 11.92 um with no row or cell; north and south strips 25.88 and 25.92 um | acc_31 |
| slice pins, orientations | north edge; upper row R0, lower row MX | 446 pins on the north edge in four groups; floorplan checks 54 of 54 (slice) and 56 of 56 (top) | run 30, acc_31 |
| slice setup and hold, extracted | no negative slack | setup +24.7 ps at SS, hold +1.9 ps at FF | run 30's sign-off (`1f14e1c`) |
| slice slew, capacitance, IR drop | Liberty; at most 1% | no pin over; 0.95% VDD, 0.91% VSS | run 30's sign-off |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, `--record`, with no ECO round | run 30's sign-off |
| top setup, extracted, every port budget | no negative slack | passes at SS, TT and FF in func and shift | acc_31's sign-off |
| top hold, extracted | no negative slack | -15.6 ps at FF, -9.3 ps at TT, -0.2 ps at SS, on the scan link between two port gates (2 endpoints) | acc_31's sign-off |
| top slew, capacitance | Liberty | 13 pins over 320 ps at SS (worst 479.4 ps, a scan link to the port gates), 1 at TT and FF; no capacitance pin (first floorplan: 445 pins, 2 capacitance pins) | acc_31's sign-off |
| top port skew | 56 ps | port gates up to 238 ps from the registers' mean at SS | acc_31's sign-off |
| top DRC, LVS, IR drop, power | sign-off; at most 2% | DRC passes (markers only in the rules that stock blocks break), LVS clean, 1.43% VDD and 0.63% VSS, 305.5 mW at TT on the workload | acc_31's sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL in the run itself: 26 checks pass (DRC, LVS, IR drop, levels, goals, power and crossings among them), slack and electrical open under the pending list, `clocks` failed on the port skew, whose pending row was written while the run went on. A second run with that row: SIGNOFF OPEN, 27 checks pass (`record` among them), slack, clocks and electrical open | acc_31's sign-off (`--record`) |
| flat timing across the levels | no negative slack | func SS setup -23.0 ps at one endpoint (slice 1's output enable from `res1_ready`), hold -0.2 ps; FF hold -19.6 ps at four handshake outputs; shift: the same hold misses (first floorplan: -259.2 ps at SS) | `make flat-timing` on acc_31 and run 30 |
| own checks | pass | scan shift, four-state reset simulation (RTL and netlists), SLVT share (5.2% and 12.6%), withdrawn macro pass; clock slew fails at the slice (10 pins, worst 95.9 ps, no ECO round) | `make signoff-own-checks` |
| hand-off views | every view loads back | 12 views at each level, 22 of 22 checks pass; the top's SPEF from the flow's own extraction, since its database's net names were corrected after sign-off extracted it | `make handoff` on run 30 and acc_31 |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels | not run on the second floorplan | - |

## What is closed and what is open

The block is not signed off. The slice's sign-off run passes, though its own
clock-slew check does not; the top's sign-off is open; and `make signoff` has
not been run on the second floorplan.

Closed:

- The second floorplan revision at both levels, in the committed flow: every
  slice pin on its north edge, the lower row mirrored, 26 um strips with
  repeater rows, channels and the slices closed to top signals, repeaters
  every 110 um along planned ways, the port gates beside their ports, the
  slices' and gates' clocks on chains of their own, and an outline derived in
  the specification (Floorplan). The CI floorplan step checks the slice's pin
  groups and the top's plan (strips, channels, orientations, box) and shows
  the plan check failing on the first revision's 6 um strips.
- The slice of run 30, routed by the committed flow with no ECO round:
  SIGNOFF PASS, 28 checks, recorded.
- The top of acc_31 on run 30's views: every setup and port budget passes at
  every corner and mode; LVS, routing, IR drop, crossings, coverage, mutants
  and equivalence pass; the slew misses fell from 445 pins to 13.
- The reset runs that the requirements list, and the register target fault
  that one of them found, fixed in the RTL (`doc/reset_tests.rst`).
- `make handoff` and its load-back check, run on run 30 and acc_31 (22 of 22).

Open (the first five stand in `signoff/pending` with their figures and
causes):

- Top slew: 13 pins at SS, the worst on a scan link to the port gates that the
  repeater script leaves to the resizer.
- Top hold: 15.6 ps at FF on the scan link between two port gates.
- Top port skew: the port gates' clocks up to 238 ps from the registers'
  mean. The flow now taps the register tree's delay chain for each gate
  (acc_32's clock tree: within 8 ps), but the top was not laid out again.
- Flat timing: -23.0 ps at SS on one endpoint and -19.6 ps of hold at FF on
  four handshake outputs.
- The slice's clock slew (own check, 10 pins, worst 95.9 ps), which its ECO
  round mends. The round now lays the global route again instead of the
  incremental route that stopped at GRT-0703 on the north-edge slice; it
  reached detailed routing, stopped once on DRT-1231, and its retry was not
  run to the end.
- `make signoff` from a clean checkout on the second floorplan, hand-off views
  of signed-off databases, the rest of the integration notes, and release
  1.0.

