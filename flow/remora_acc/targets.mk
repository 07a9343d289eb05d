ACC := build/remora_acc
ACC_CORES ?= 6
ACC_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/remora_acc/config.mk NUM_CORES=$(ACC_CORES) WORK_HOME=$(ACC) \
  RESULTS_DIR=$(ACC)/results LOG_DIR=$(ACC)/logs REPORTS_DIR=$(ACC)/reports OBJECTS_DIR=$(ACC)/objects

.PHONY: acc-slice-views acc-synth acc-floorplan acc-place acc-cts acc-grt acc-route acc-final acc-report acc-check-floorplan \
  acc-check-floorplan-bad acc-image acc-image-routed acc-power-sources clean-acc

# slice views from its placed database (globally placed at least), one session a corner
SLICE_RESULTS := $(or $(SLICE),build/remora_slice/base)/results
SLICE_PLACED ?= $(firstword $(wildcard $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_3_place_gp.odb))
acc-slice-views: $(ACC)/slice_views/remora_slice_slow.lib

$(ACC)/slice_views/remora_slice_slow.lib: $(SLICE_PLACED) flow/sdc/remora_slice.sdc flow/remora_acc/slice_views.tcl | libset
	for corner in fast typical slow; do \
	  SLICE_CORNER=$$corner SLICE_ODB=$(SLICE_PLACED) SLICE_SDC=flow/sdc/remora_slice.sdc SLICE_VIEWS=$(@D) \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBSET_DIR=$(LIBSET) \
	  openroad -exit -no_splash -threads $(ACC_CORES) flow/remora_acc/slice_views.tcl || exit 1; \
	done

# The flip-flops become their scan twins in the synthesized database, before the top region is sized from it. A
# session that has read the SDC would lose the exceptions on the swapped registers.
acc-synth: libset acc-slice-views $(ACC)/remora_slice_ports.sv
	$(ACC_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	ACC_ODB=$(ACC)/results/1_synth.odb openroad -exit -no_splash -threads $(ACC_CORES) flow/remora_acc/scan_twins.tcl

# The slice is a black box at the top. Its port list alone is read, because its body names the slice's own
# memories, which the top's library set does not hold.
$(ACC)/remora_slice_ports.sv: rtl/remora_slice.sv flow/remora_acc/slice_ports.py
	mkdir -p $(@D)
	$(PYTHON) flow/remora_acc/slice_ports.py $< $@

acc-floorplan: | $(ACC)/results/1_synth.odb
	$(ACC_FLOW) do-floorplan

acc-place: | $(ACC)/results/2_floorplan.odb
	$(ACC_FLOW) do-place

acc-cts: | $(ACC)/results/3_place.odb
	$(ACC_FLOW) do-cts

acc-grt: | $(ACC)/results/4_cts.odb
	$(ACC_FLOW) do-grt

acc-route: | $(ACC)/results/5_1_grt.odb
	$(ACC_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

acc-final: | $(ACC)/results/5_route.odb
	$(ACC_FLOW) do-finish do-gds

$(ACC)/results/1_synth.odb:
	$(MAKE) acc-synth

$(ACC)/results/2_floorplan.odb:
	$(MAKE) acc-floorplan

$(ACC)/results/3_place.odb:
	$(MAKE) acc-place

$(ACC)/results/4_cts.odb:
	$(MAKE) acc-cts

$(ACC)/results/5_1_grt.odb:
	$(MAKE) acc-grt

$(ACC)/results/5_route.odb:
	$(MAKE) acc-route

$(ACC)/results/6_final.odb:
	$(MAKE) acc-final

# timing, clock skew, slew, cells and port gates of a placed stage (3_place or 4_cts), with the top's estimate
ACC_STAGE ?= 3_place
acc-report:
	$(ACC_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/remora_acc/stage_report.tcl RUN_LOG_NAME_STEM=$(ACC_STAGE)_report \
	  ACC_STAGE=$(ACC_STAGE)

acc-check-floorplan: | $(ACC)/results/3_place.odb
	openroad -exit -no_splash -threads $(ACC_CORES) -python scripts/check_top_floorplan.py -- \
	  --odb $(ACC)/results/3_place.odb

acc-image: | $(ACC)/results/3_place.odb
	ACC_IMAGE_ODB=$(ACC)/results/3_place.odb ACC_IMAGE=$(ACC)/reports/remora_acc_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(ACC_CORES) flow/remora_acc/image.tcl

acc-image-routed: | $(ACC)/results/6_final.odb
	ACC_IMAGE_ODB=$(ACC)/results/6_final.odb ACC_IMAGE=doc/images/remora_acc_routed.png ACC_IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" ACC_IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(ACC_CORES) flow/remora_acc/image.tcl

acc-power-sources: | $(ACC)/results/2_floorplan.odb
	openroad -exit -no_splash -python flow/remora_acc/power_sources.py -- --odb $(ACC)/results/2_floorplan.odb \
	  | grep '^sources\.' > $(ACC)/power_sources.toml

# the floorplan check must fail on a top whose u_slice1 stands 4 um east of its place and whose slice 0 gate stands
# in the top region
acc-check-floorplan-bad: | $(ACC)/results/3_place.odb
	mkdir -p $(ACC)/objects
	echo 'read_db $(ACC)/results/3_place.odb; set inst [[ord::get_db_block] findInst u_slice1];\
	  $$inst setPlacementStatus PLACED; lassign [$$inst getLocation] x y; $$inst setLocation [expr {$$x + 4000}] $$y;\
	  $$inst setPlacementStatus FIRM; [[ord::get_db_block] findInst {u_gate_res0/open$$_DFF_P_}] setLocation 380000 90000;\
	  write_db $(ACC)/objects/slice1_moved.odb' > $(ACC)/objects/slice1_moved.tcl
	openroad -exit -no_splash $(ACC)/objects/slice1_moved.tcl
	@if openroad -exit -no_splash -python scripts/check_top_floorplan.py -- --odb $(ACC)/objects/slice1_moved.odb; then \
	  echo "FAIL check_top_floorplan.py passed a top with u_slice1 and a port gate moved"; exit 1; \
	else echo "PASS check_top_floorplan.py fails on a top with u_slice1 and a port gate moved"; fi

clean-acc:
	rm -rf $(ACC)

# slew and timing from the global route, the wires' capacitance scaled for a full strip's coupling
GRT_CAP_ALLOWANCE ?= 1.35
.PHONY: acc-grt-estimate
acc-grt-estimate: | $(ACC)/results/5_1_grt.odb
	$(ACC_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/remora_acc/grt_estimate.tcl RUN_LOG_NAME_STEM=5_1_grt_estimate \
	  GRT_CAP_ALLOWANCE=$(GRT_CAP_ALLOWANCE)

# port nets named after their ports on the routed top (acc_31; the repeater script now keeps the names)
.PHONY: acc-port-names
acc-port-names: | $(ACC)/results/6_final.odb
	ACC_ODB=$(ACC)/results/6_final.odb openroad -exit -no_splash flow/remora_acc/port_net_names.tcl
