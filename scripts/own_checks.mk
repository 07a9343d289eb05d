OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
PYTHON ?= python3
OWN_WORK ?= build/own-checks
OWN_CASES := tests/cases/own_checks

# results of each level
CHECK_SLICE_RESULTS ?= $(or $(SLICE),build/remora_slice/base)/results
CHECK_ACC_RESULTS ?= build/remora_acc/results

# newest file of a list of stages: $(call newest,FOLDER,STAGES,SUFFIX)
newest = $(firstword $(wildcard $(addprefix $(1)/,$(addsuffix $(3),$(2)))))
STITCHED_STAGES := 6_final 5_3_fillcell 5_route 5_2_route 5_1_grt 4_cts 4_1_cts 3_place 3_5_place_dp \
  3_4_place_resized 3_3_place_gp 3_2_place_iop 3_1_place_gp_skip_io
ALL_STAGES := $(STITCHED_STAGES) 2_floorplan 1_synth

RESET_SIM_CYCLES ?= 600
RESET_SIM_NETLISTS ?= $(call newest,$(CHECK_SLICE_RESULTS),6_final 1_2_yosys,.v) \
  $(call newest,$(CHECK_ACC_RESULTS),6_final 1_2_yosys,.v)

SCAN_SLICE_ODB ?= $(call newest,$(CHECK_SLICE_RESULTS),$(STITCHED_STAGES),.odb)
SCAN_ACC_ODB ?= $(call newest,$(CHECK_ACC_RESULTS),$(STITCHED_STAGES),.odb)
# the slices' chains run through the top's scan ports, so the top is shifted with the routed slice inside it
SCAN_SLICE_NETLIST ?= $(call newest,$(CHECK_SLICE_RESULTS),6_final,.v)

SLVT_INPUTS ?= $(call newest,$(CHECK_SLICE_RESULTS),$(ALL_STAGES),.odb) \
  $(call newest,$(CHECK_ACC_RESULTS),$(ALL_STAGES),.odb)
SLVT_LIMIT ?= 25

CLOCK_SLEW_SLICE_ODB ?= $(call newest,$(CHECK_SLICE_RESULTS),$(STITCHED_STAGES),.odb)
CLOCK_SLEW_ACC_ODB ?= $(call newest,$(CHECK_ACC_RESULTS),$(STITCHED_STAGES),.odb)
CLOCK_SLEW_THREADS ?= 3
CLOCK_SLEW_FAIL_ODB ?= $(or $(CLOCK_SLEW_SLICE_ODB),$(CLOCK_SLEW_ACC_ODB))
CLOCK_SLEW_FAIL_LEVEL ?= $(if $(CLOCK_SLEW_SLICE_ODB),remora_slice,remora_acc)

OWN_CHECKS := reset-sim scan-shift slvt-share clock-slew withdrawn-levels
OWN_FAILS := own-fail-reset-sim own-fail-scan-shift own-fail-slvt-share own-fail-clock-slew \
  own-fail-withdrawn-levels

.PHONY: own-checks own-checks-fail $(OWN_CHECKS) $(OWN_FAILS)

own-checks:
	@status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$target || status=1; done; \
	  exit $$status

# reset simulation, on the RTL and then with the newest netlist of each level in place of its RTL
reset-sim:
	@status=0; \
	$(PYTHON) scripts/reset_sim.py --cycles $(RESET_SIM_CYCLES) --work $(OWN_WORK)/reset_sim/rtl || status=1; \
	if [ -n "$(strip $(RESET_SIM_NETLISTS))" ]; then \
	  $(PYTHON) scripts/reset_sim.py --cycles $(RESET_SIM_CYCLES) $(addprefix --replace ,$(RESET_SIM_NETLISTS)) \
	    --work $(OWN_WORK)/reset_sim/netlist || status=1; \
	else \
	  echo "note: no netlist of either level yet, so the gate-level run was left out"; \
	fi; \
	exit $$status

# scan shift, slice chains and then the top's own
scan-shift:
	@status=0; \
	if [ -n "$(SCAN_SLICE_ODB)" ]; then \
	  $(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_SLICE_ODB) --work $(OWN_WORK)/scan_shift/slice || status=1; \
	else \
	  echo "FAIL scan_shift: no stitched slice database in $(CHECK_SLICE_RESULTS)"; status=1; \
	fi; \
	if [ -n "$(SCAN_ACC_ODB)" ] && [ -z "$(SCAN_SLICE_NETLIST)" ]; then \
	  echo "FAIL scan_shift: no routed slice netlist in $(CHECK_SLICE_RESULTS) to shift the top's chains through"; status=1; \
	elif [ -n "$(SCAN_ACC_ODB)" ]; then \
	  $(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_ACC_ODB) --extra $(SCAN_SLICE_NETLIST) \
	    --work $(OWN_WORK)/scan_shift/acc || status=1; \
	else \
	  echo "note: no placed top database in $(CHECK_ACC_RESULTS), so the top's chains were left out"; \
	fi; \
	exit $$status

slvt-share:
	@status=0; \
	if [ -z "$(strip $(SLVT_INPUTS))" ]; then echo "FAIL slvt_share: no database of either level"; exit 1; fi; \
	for design in $(SLVT_INPUTS); do \
	  $(PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $$design || status=1; \
	done; \
	exit $$status

clock-slew:
	@status=0; \
	if [ -n "$(CLOCK_SLEW_SLICE_ODB)" ]; then \
	  THREADS=$(CLOCK_SLEW_THREADS) WORK=$(OWN_WORK)/clock_slew scripts/clock_slew.sh $(CLOCK_SLEW_SLICE_ODB) \
	    remora_slice $(CLOCK_SLEW_SLICE_SPEF) || status=1; \
	else \
	  echo "FAIL clock_slew: no placed slice database in $(CHECK_SLICE_RESULTS)"; status=1; \
	fi; \
	if [ -n "$(CLOCK_SLEW_ACC_ODB)" ]; then \
	  THREADS=$(CLOCK_SLEW_THREADS) WORK=$(OWN_WORK)/clock_slew scripts/clock_slew.sh $(CLOCK_SLEW_ACC_ODB) \
	    remora_acc $(CLOCK_SLEW_ACC_SPEF) || status=1; \
	else \
	  echo "note: no placed top database in $(CHECK_ACC_RESULTS), so the top was left out"; \
	fi; \
	exit $$status

withdrawn-levels:
	@$(PYTHON) scripts/check_withdrawn_levels.py --work $(OWN_WORK)/withdrawn \
	  --level remora_slice flow/remora_slice/config.mk $(CHECK_SLICE_RESULTS) \
	  --level remora_acc flow/remora_acc/config.mk $(CHECK_ACC_RESULTS)

# Each check runs on its bad input and must fail with its own finding, not with a missing file or a crash.
# $(call expect_failure,NAME,EXPECTED TEXT,COMMAND)
define expect_failure
	@mkdir -p $(OWN_WORK)/fail; \
	if $(3) >$(OWN_WORK)/fail/$(1).log 2>&1; then \
	  cat $(OWN_WORK)/fail/$(1).log; echo "own-checks-fail: $(1) passed its bad input"; exit 1; \
	fi; \
	cat $(OWN_WORK)/fail/$(1).log; \
	if grep -q "$(2)" $(OWN_WORK)/fail/$(1).log; then \
	  echo "own-checks-fail: $(1) failed on its bad input, as it must"; \
	else \
	  echo "own-checks-fail: $(1) failed, but not for the planted fault"; exit 1; \
	fi
endef

own-checks-fail:
	@status=0; for target in $(OWN_FAILS); do $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$target || status=1; done; \
	  exit $$status

own-fail-reset-sim:
	$(call expect_failure,reset-sim,had an unknown control output,\
	  $(PYTHON) scripts/reset_sim.py --cycles 200 --replace $(OWN_CASES)/punt_fifo_without_reset.sv \
	  --work $(OWN_WORK)/fail/reset_sim)

own-fail-scan-shift:
	$(call expect_failure,scan-shift,chains shift wrongly,\
	  $(PYTHON) scripts/scan_shift_sim.py --netlist $(OWN_CASES)/scan_broken_chain.v --work $(OWN_WORK)/fail/scan_shift)

own-fail-slvt-share:
	$(call expect_failure,slvt-share,SLVT share,$(PYTHON) scripts/slvt_share.py $(OWN_CASES)/slvt_heavy.v)

own-fail-clock-slew:
	$(call expect_failure,clock-slew,over the limit at,\
	  SDC="flow/sdc/$(CLOCK_SLEW_FAIL_LEVEL).sdc $(OWN_CASES)/clock_path_limit.sdc" THREADS=$(CLOCK_SLEW_THREADS) \
	  WORK=$(OWN_WORK)/fail/clock_slew scripts/clock_slew.sh $(CLOCK_SLEW_FAIL_ODB) $(CLOCK_SLEW_FAIL_LEVEL))

own-fail-withdrawn-levels:
	$(call expect_failure,withdrawn-levels,instantiates or names it,\
	  $(PYTHON) scripts/check_withdrawn_levels.py --work $(OWN_WORK)/fail/withdrawn \
	  --level withdrawn_level $(OWN_CASES)/withdrawn_level/config.mk $(OWN_CASES)/withdrawn_level/results)
