FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES := 6

.PHONY: all
all: place

# library set
LIBSET := build/libset/asap7

.PHONY: libset
libset: $(LIBSET)/libset.txt

$(LIBSET)/libset.txt: flow/libset/make_libset.py
	$(PYTHON) flow/libset/make_libset.py --platform $(PLATFORM_DIR) --out $(LIBSET)

# slice stages, each started from the database that the stage before it saved
WAYS ?= 2
SLICE_VARIANT := $(if $(filter 2,$(WAYS)),base,ways$(WAYS))
SLICE := build/remora_slice/$(SLICE_VARIANT)
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/remora_slice/config.mk NUM_CORES=$(NUM_CORES) WAYS=$(WAYS)
SLICE_FLOW = $(ORFS) WORK_HOME=$(SLICE) RESULTS_DIR=$(SLICE)/results LOG_DIR=$(SLICE)/logs \
  REPORTS_DIR=$(SLICE)/reports OBJECTS_DIR=$(SLICE)/objects

.PHONY: synth floorplan place place-report
synth: libset
	$(SLICE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/scripts/synth_summary.py $(SLICE)/reports/synth_stat.txt

floorplan: | $(SLICE)/results/1_synth.odb
	$(SLICE_FLOW) do-floorplan

place: | $(SLICE)/results/2_floorplan.odb
	$(SLICE_FLOW) do-place

place-report: | $(SLICE)/results/3_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# clock tree to layout
.PHONY: cts route final views
cts: | $(SLICE)/results/3_place.odb
	$(SLICE_FLOW) do-cts

route: | $(SLICE)/results/4_cts.odb
	$(SLICE_FLOW) do-route

# The routed picture stays in the build's reports; make slice-image copies the signed slice's into doc/images, so
# that a make signoff run leaves the checkout as it found it (the clean run of 0324ad1 wrote it there, and its
# hand-off views named the commit -dirty).
final: | $(SLICE)/results/5_route.odb
	$(SLICE_FLOW) do-finish do-gds

.PHONY: slice-image
slice-image:
	cp build/remora_slice/signed/reports/remora_slice_routed.png doc/images/remora_slice_routed.png

# timing ECO on the routed slice, into a layout of its own
# ECO_SOURCE=$(SLICE_ECO) takes a further round on the ECO's own layout and replaces it. ECO_REROUTE_NETS lists
# nets that are routed again as well. When detailed routing stops on DRT-1231, the round starts again with the net
# that the stop names added to that list, up to four attempts in all.
SLICE_ECO := build/remora_slice/$(SLICE_VARIANT)_eco
ECO_SOURCE ?= $(SLICE)
# The round repairs hold with 3 ps in hand (it was 12, which took 305 hold buffers and, with the port buffers,
# 14,769 nets to route again on the slice of the clean-checkout run of 8dc8f8e; detailed routing had not ended
# after 1 h 55 min). ECO_PORT_BUFFER names a cell that every output port's driving buffer becomes; empty, they stay.
# Clock and data slew are held before routing and by the threshold-voltage stage, so the round mends clock pins
# over the 60 ps limit and data pins over the 320 ps limit only, and setup only where it misses. On the routed slice
# of the clean-checkout run of f971fed it then changed 10 cells, one hold buffer among them, and routed 239 nets
# again in its third attempt (run record "Slice clock nets within their macro band, and clock slew at global
# route").
ECO_HOLD_MARGIN ?= 3
ECO_CLOCK_SLEW ?= 60
ECO_PORT_BUFFER ?=
ECO_DATA_SLEW ?= 320
ECO_SETUP_MARGIN ?= 0
# endpoints within this many ps of the setup margin in the SPEF get their estimates corrected (eco_correction.tcl)
ECO_CORRECTION_WINDOW ?= 60
# outputs on failing paths with more slew than this get a buffer on their wire (eco_correction.tcl)
ECO_LONG_WIRE_SLEW ?= 150
ECO_LONG_WIRE_BUFFER ?= BUFx6f_ASAP7_75t_L
# data pins over ECO_DATA_SLEW this far from their driver get a buffer halfway instead of a larger driver
ECO_SLEW_WIRE_LENGTH ?= 50
ECO_REROUTE_NETS ?=
ECO_FLOW = $(ORFS) WORK_HOME=$(SLICE_ECO) RESULTS_DIR=$(SLICE_ECO)/results LOG_DIR=$(SLICE_ECO)/logs \
  REPORTS_DIR=$(SLICE_ECO)/reports OBJECTS_DIR=$(SLICE_ECO)/objects
.PHONY: eco
eco: | $(ECO_SOURCE)/results/6_final.odb
	mkdir -p $(SLICE_ECO)/results $(SLICE_ECO)/logs
	nets='$(ECO_REROUTE_NETS)'; done=0; \
	for attempt in 1 2 3 4; do \
	  if ECO_FROM=$(CURDIR)/$(ECO_SOURCE)/results ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	    ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_DATA_SLEW=$(ECO_DATA_SLEW) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CORRECTION_WINDOW=$(ECO_CORRECTION_WINDOW) \
	    ECO_LONG_WIRE_SLEW=$(ECO_LONG_WIRE_SLEW) ECO_LONG_WIRE_BUFFER=$(ECO_LONG_WIRE_BUFFER) \
	    ECO_SLEW_WIRE_LENGTH=$(ECO_SLEW_WIRE_LENGTH) \
	    ECO_REROUTE_NETS="$$nets" $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco; \
	  then done=1; break; fi; \
	  net=$$(sed -n 's/^eco: .* has no access point, so add \([^ ]*\) to ECO_REROUTE_NETS.*/\1/p' \
	    $(SLICE_ECO)/logs/6_eco.log | tail -1); \
	  if [ -z "$$net" ]; then break; fi; \
	  nets="$$nets $$net"; echo "eco: attempt $$attempt stopped on DRT-1231, again with ECO_REROUTE_NETS='$$nets'"; \
	done; [ $$done = 1 ]
	cp $(SLICE)/results/6_final.sdc $(SLICE_ECO)/results/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds

# threshold-voltage ECO on the routed slice (flow/scripts/eco_vt.tcl): LVT cells on paths within ECO_VT_MARGIN ps
# of setup at SS on the flow's SPEF become SLVT, with no wire changed; the layout gets a new report, SPEF and GDS
# in the slice's ECO folder. ECO_SOURCE=$(SLICE_ECO) takes it on an ECO round's layout.
ECO_VT_MARGIN ?= 8
ECO_VT_HOLD_FLOOR ?= 3
# The stage also takes paths from input ports to registers, where the slice's thinnest setup margin (res_ready) lies;
# ECO_VT_INPUTS=0 keeps it to register-to-register paths (run record "Threshold-voltage ECO stage on paths from
# input ports")
ECO_VT_INPUTS ?= 1
.PHONY: eco-vt
eco-vt: | $(ECO_SOURCE)/results/6_final.odb
	mkdir -p $(SLICE_ECO)/results $(SLICE_ECO)/logs
	ECO_FROM=$(CURDIR)/$(ECO_SOURCE)/results ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_HOLD_FLOOR=$(ECO_VT_HOLD_FLOOR) ECO_VT_INPUTS=$(ECO_VT_INPUTS) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	cp $(SLICE)/results/6_final.sdc $(SLICE_ECO)/results/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds

# hand-off views for the top, one session a corner, from the ECO's layout where there is one
# write_timing_model adds the clock port's driving cell to every arc, so the views read a copy of the SDC
# without set_driving_cell.
SLICE_SIGNED = $(if $(wildcard $(SLICE_ECO)/results/6_final.gds),$(SLICE_ECO),$(SLICE))
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEWS_SDC := $(SLICE)/objects/views.sdc
# The layout that the views come from is the slice's signed layout, which build/remora_slice/signed names for the
# sign-off runs of both levels.
views: | $(SLICE)/results/6_final.odb
	mkdir -p $(SLICE_VIEWS) $(SLICE)/objects
	ln -sfn $(notdir $(SLICE_SIGNED)) build/remora_slice/signed
	sed '/set_driving_cell/d' flow/sdc/remora_slice.sdc > $(SLICE_VIEWS_SDC)
	for corner in fast typical slow; do \
	  SLICE_CORNER=$$corner SLICE_RESULTS=$(SLICE_SIGNED)/results SLICE_VIEWS=$(SLICE_VIEWS) \
	  SLICE_SDC=$(SLICE_VIEWS_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LIBSET_DIR=$(LIBSET) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl \
	    > $(SLICE)/logs/views_$$corner.log 2>&1 || { tail -20 $(SLICE)/logs/views_$$corner.log; exit 1; }; \
	done
	ls -l $(SLICE_VIEWS)

# setup margin of every path from res_ready and punt_ready, on the signed slice with sign-off's slow parasitics
READY_ODB ?= build/remora_slice/signed/results/6_final.odb
READY_SPEF ?= build/signoff/remora_slice/parasitics/SS.spef
.PHONY: ready-margin
ready-margin:
	@libs=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=flow/remora_slice/config.mk WORK_HOME=$(SLICE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p'); \
	ODB=$(READY_ODB) SPEF=$(READY_SPEF) SDC=flow/sdc/remora_slice.sdc LIBS="$$libs" \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/ready_margin.tcl > build/ready_margin.log 2>&1; \
	grep '^ready_margin' build/ready_margin.log; grep -q '^ready_margin: end' build/ready_margin.log

$(SLICE)/results/1_synth.odb:
	$(MAKE) synth

$(SLICE)/results/2_floorplan.odb:
	$(MAKE) floorplan

$(SLICE)/results/3_place.odb:
	$(MAKE) place

$(SLICE)/results/4_cts.odb:
	$(MAKE) cts

$(SLICE)/results/5_route.odb:
	$(MAKE) route

$(SLICE)/results/6_final.odb:
	$(MAKE) final

# checks
.PHONY: check-withdrawn check-floorplan
check-withdrawn: libset
	flow/scripts/check_withdrawn.sh $(LIBSET) $(SLICE)/results/1_2_yosys.v build/remora_slice/checks/withdrawn $(ORFS)

check-floorplan: | $(SLICE)/results/3_place.odb
	$(OPENROAD) -exit -no_splash -threads $(NUM_CORES) -python scripts/check_floorplan.py -- \
	  --odb $(SLICE)/results/3_place.odb --config flow/remora_slice/config.mk

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)

include flow/remora_acc/targets.mk
include scripts/own_checks.mk
include scripts/flat_timing.mk
include scripts/signoff.mk
include scripts/handoff.mk

# global placement alone, for CI
.PHONY: place-gp
place-gp: | $(SLICE)/results/2_floorplan.odb
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE)/results/3_3_place_gp.odb:
	$(MAKE) place-gp

# The counter wrap run takes 530,000 cycles, too long for the sign-off bench, whose netlist and mutant runs repeat
# every listed run, and the meter run takes 3 million. The reset runs of bench-reset stay out of that list as well,
# because it holds the twelve runs that sign-off allows.
BENCH_WORK ?= build/bench
BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: bench-build bench-wrap bench-meter bench-reset
bench-build:
	mkdir -p $(BENCH_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module remora_acc_tb \
	  --Mdir $(BENCH_WORK)/obj -o bench tb/icg_model.sv models/*.sv $(BENCH_RTL) tb/remora_acc_tb.sv \
	  > $(BENCH_WORK)/build.log 2>&1 || { tail -20 $(BENCH_WORK)/build.log; exit 1; }

bench-wrap: bench-build
	$(BENCH_WORK)/obj/bench +test=wrap +period_ns=1.12 > $(BENCH_WORK)/wrap.log 2>&1; status=$$?; \
	  grep -v '^- ' $(BENCH_WORK)/wrap.log | tail -5; \
	  [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(BENCH_WORK)/wrap.log && \
	  [ "$$(grep -v '^- ' $(BENCH_WORK)/wrap.log | tail -1)" = "BENCH PASS" ]

bench-meter: bench-build
	$(BENCH_WORK)/obj/bench +test=meter +period_ns=1.12 > $(BENCH_WORK)/meter.log 2>&1; status=$$?; \
	  grep '^meter phase' $(BENCH_WORK)/meter.log; grep -v '^- ' $(BENCH_WORK)/meter.log | tail -2; \
	  [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(BENCH_WORK)/meter.log && \
	  [ "$$(grep -v '^- ' $(BENCH_WORK)/meter.log | tail -1)" = "BENCH PASS" ]

# each run is named after its plusargs, with commas between them. reset_power starts from random flip-flop contents,
# which Verilator gives only with its own plusargs.
BENCH_RESET_RUNS := test=reset_first test=reset_sweep test=reset_port test=reset_held \
  test=reset_power,minimum=both,verilator+rand+reset+2,verilator+seed+1 \
  test=reset_power,minimum=core,verilator+rand+reset+2,verilator+seed+2 \
  test=reset_power,minimum=port,verilator+rand+reset+2,verilator+seed+3

bench-reset: bench-build
	@failed=0; for run in $(BENCH_RESET_RUNS); do \
	  log=$(BENCH_WORK)/$$run.log; \
	  $(BENCH_WORK)/obj/bench $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=1.12 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run ($$log)"; grep '^error' $$log | head -3; failed=1; \
	  fi; \
	done; [ $$failed -eq 0 ]

# continuous integration: sources, bench and mutants, then the slice through global placement
SIGNOFF_CORES ?= 8
CI_OUT := build/signoff

.PHONY: ci ci-model ci-function ci-slice ci-early ci-floorplan
ci:
	$(MAKE) -j 2 ci-function ci-slice
	$(MAKE) ci-early ci-floorplan

ci-model:
	$(PYTHON) tests/test_model.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat tests/cases

ci-function: ci-model bench-wrap bench-meter bench-reset
	signoff run signoff/remora_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_slice
	signoff run signoff/remora_acc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_acc

ci-slice:
	$(MAKE) $(SLICE)/results/3_3_place_gp.odb
	$(MAKE) check-withdrawn
	$(MAKE) acc-synth

ci-early:
	signoff run signoff/remora_slice.toml --early $(SLICE)/results/3_3_place_gp.odb -j $(SIGNOFF_CORES)
	$(MAKE) acc-slice-views
	signoff run signoff/remora_acc.toml --early $(ACC)/results/1_2_yosys.v -D slice_views=$(ACC)/slice_views \
	  -j $(SIGNOFF_CORES)

ci-floorplan:
	openroad -exit -no_splash -threads $(NUM_CORES) -python scripts/check_floorplan.py -- \
	  --odb $(SLICE)/results/3_3_place_gp.odb --config flow/remora_slice/config.mk
	$(MAKE) check-floorplan-bad
	openroad -exit -no_splash -python scripts/check_top_floorplan.py -- --plan-only
	$(MAKE) check-top-plan-bad

# the top's plan check must fail on the first revision's 6 um strips
.PHONY: check-top-plan-bad
check-top-plan-bad:
	@if openroad -exit -no_splash -python scripts/check_top_floorplan.py -- --plan-only --strip 6; then \
	  echo "FAIL check_top_floorplan.py passed a plan with 6 um strips"; exit 1; \
	else echo "PASS check_top_floorplan.py fails on a plan with 6 um strips"; fi

# the floorplan check must fail on a configuration that routes on M7
.PHONY: check-floorplan-bad
check-floorplan-bad: | $(SLICE)/results/3_3_place_gp.odb
	@if openroad -exit -no_splash -threads $(NUM_CORES) -python scripts/check_floorplan.py -- \
	  --odb $(SLICE)/results/3_3_place_gp.odb --config tests/cases/floorplan/config_m7.mk; then \
	  echo "FAIL check_floorplan.py passed a configuration with MAX_ROUTING_LAYER M7"; exit 1; \
	else echo "PASS check_floorplan.py fails on tests/cases/floorplan/config_m7.mk"; fi
