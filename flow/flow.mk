FLOW_HOME ?= /opt/orfs/flow
PLATFORM_COPY := $(CURDIR)/build/platform/asap7
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/quena_rcs/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/quena_rcs/base
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4, which has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  PLATFORM_DIR=$(PLATFORM_COPY) \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: layout-digest drc-windows drc-windows-cases paths check-views check-views-cases pin-table spare-table handoff-timing handoff-timing-cases platform synth floorplan place placed-timing check-floorplan check-floorplan-cases cts grt route gds eco final handoff ir-estimate picture picture-routed

# The copy keeps the kit's file times, so the script's own report marks when
# it was built.
platform: $(PLATFORM_COPY).txt

$(PLATFORM_COPY).txt: flow/stack/make_platform.py
	mkdir -p $(dir $@)
	python3 flow/stack/make_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY) > $@.part
	mv $@.part $@
	@cat $@

# A stage restarts from the saved database before it when the content of one
# of its own inputs has changed since it was built: each result keeps the
# digest of the inputs it was built from in RESULT.inputs. ORFS then rebuilds
# every later stage, since it follows the databases.
digest = cat $(1) | sha256sum | cut -c1-32

define restart_if_changed
@mkdir -p $(FLOW_RESULTS); digest=$$($(call digest,$(2))); \
if [ -e $(FLOW_RESULTS)/$(1) ] && [ "$$digest" != "$$(cat $(FLOW_RESULTS)/$(1).inputs 2>/dev/null)" ]; then \
  echo "inputs of $(1) changed: the stage is built again"; rm -f $(FLOW_RESULTS)/$(1); \
fi
endef

define record_inputs
@$(call digest,$(2)) > $(FLOW_RESULTS)/$(1).inputs
endef

FLOORPLAN_INPUTS := flow/config.mk flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/pins.tcl flow/scan_enable.tcl flow/spares.tcl flow/slot_order.tcl flow/place_pre.tcl
CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/scan_hold.tcl flow/slot_order.tcl constraints/func.sdc
GRT_INPUTS := flow/fastroute.tcl

synth: platform
	$(ORFS) synth

floorplan: synth
	$(call restart_if_changed,2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	$(ORFS) floorplan
	$(call record_inputs,2_1_floorplan.odb,$(FLOORPLAN_INPUTS))

place: floorplan
	$(call restart_if_changed,3_1_place_gp_skip_io.odb,$(PLACE_INPUTS))
	$(ORFS) place
	$(call record_inputs,3_1_place_gp_skip_io.odb,$(PLACE_INPUTS))

placed-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing
	@cat $(FLOW_REPORTS)/placed_timing.txt

FLOORPLAN_CHECK = FLOORPLAN_ODB=$(FLOW_RESULTS)/3_place.odb SCAN_CHAINS=$(firstword $(wildcard $(FLOW_RESULTS)/scan_chains_placed.tcl) $(FLOW_RESULTS)/scan_chains.tcl) \
	  openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

check-floorplan:
	FLOW_CONFIG=flow/config.mk $(FLOORPLAN_CHECK)

# Each planted setting must make the floorplan check fail.
FLOORPLAN_CASES := floorplan_top_layer_m8 floorplan_outline_moved
# A functional register left out of the chains, beside the spares, which
# must fail the check.
FLOORPLAN_ODB_CASES := floorplan_unchained_register

check-floorplan-cases:
	@mkdir -p build/checks/cases
	@caught=0; for case in $(FLOORPLAN_CASES); do \
	  FLOW_CONFIG="flow/config.mk tests/cases/$$case.mk" $(FLOORPLAN_CHECK) > build/checks/cases/$$case.log 2>&1; \
	  grep '^FAIL' build/checks/cases/$$case.log; \
	  if grep -q '^FLOORPLAN CHECK FAIL' build/checks/cases/$$case.log; then caught=$$((caught + 1)); fi; \
	done; \
	for case in $(FLOORPLAN_ODB_CASES); do \
	  CASE_ODB=$(FLOW_RESULTS)/3_place.odb CASE_OUT=build/checks/cases/$$case.odb \
	    openroad -no_init -no_splash -exit tests/cases/$$case.tcl > build/checks/cases/$$case.log 2>&1; \
	  FLOW_CONFIG=flow/config.mk FLOORPLAN_ODB=build/checks/cases/$$case.odb \
	    SCAN_CHAINS=$(firstword $(wildcard $(FLOW_RESULTS)/scan_chains_placed.tcl) $(FLOW_RESULTS)/scan_chains.tcl) \
	    openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl >> build/checks/cases/$$case.log 2>&1; \
	  grep '^FAIL' build/checks/cases/$$case.log; \
	  if grep -q '^FLOORPLAN CHECK FAIL' build/checks/cases/$$case.log; then caught=$$((caught + 1)); fi; \
	done; \
	echo "floorplan check cases: $$caught of $(words $(FLOORPLAN_CASES) $(FLOORPLAN_ODB_CASES)) caught"; \
	[ $$caught -eq $(words $(FLOORPLAN_CASES) $(FLOORPLAN_ODB_CASES)) ]

cts: place
	$(call restart_if_changed,4_1_cts.odb,$(CTS_INPUTS))
	$(ORFS) cts
	$(call record_inputs,4_1_cts.odb,$(CTS_INPUTS))

grt: cts
	$(call restart_if_changed,5_1_grt.odb,$(GRT_INPUTS))
	$(ORFS) grt
	$(call record_inputs,5_1_grt.odb,$(GRT_INPUTS))

route: grt
	$(ORFS) route

gds: route
	$(ORFS) finish

# The ECO runs on the routed database as a variant of its own, which ends
# in the same final report and GDS. It is run again when its script or the
# routed database it starts from has changed.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/quena_rcs/eco
ECO := $(ORFS) FLOW_VARIANT=eco
ECO_INPUTS = flow/eco.tcl $(FLOW_RESULTS)/6_final.odb

eco: gds
	@mkdir -p $(ECO_RESULTS); digest=$$($(call digest,$(ECO_INPUTS))); \
	if [ -e $(ECO_RESULTS)/6_final.gds ] && [ "$$digest" = "$$(cat $(ECO_RESULTS)/6_final.gds.inputs 2>/dev/null)" ]; then \
	  echo "eco: up to date"; \
	else \
	  rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds.inputs && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_DIR=$(ECO_RESULTS) && \
	  $(ECO) do-6_report do-gds && \
	  echo $$digest > $(ECO_RESULTS)/6_final.gds.inputs; \
	fi

final: eco

# hand-off views of the final layout, the ECO's where it ran
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_MODES := func shift

handoff: final
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do \
	  grep -v '^set_driving_cell' constraints/$$mode.sdc > $(HANDOFF_DIR)/$${mode}_model.sdc || exit 1; \
	done
	variant=$$([ -e $(ECO_RESULTS)/6_final.odb ] && echo eco || echo base); \
	$(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=views || exit 1; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in slow fast; do \
	    library=$$([ $$mode = func ] && echo quena_rcs_$$corner || echo quena_rcs_$${mode}_$$corner); \
	    $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$library \
	      CORNERS=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=timing HANDOFF_LIBRARY=$$library \
	      HANDOFF_SDC=$(HANDOFF_DIR)/$${mode}_model.sdc || exit 1; \
	    sed -i "0,/comment *: \"\";/s//comment : \"Generated by make handoff (flow\/handoff.tcl) from the final layout, $$mode mode, $$corner corner. Do not edit.\";/" \
	      $(HANDOFF_DIR)/$$library.lib; \
	  done; \
	  $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(CURDIR)/constraints/$$mode.sdc || exit 1; \
	done; \
	for kind in odb gds spef; do \
	  cp $(FLOW_WORK)/results/asap7/quena_rcs/$$variant/6_final.$$kind $(HANDOFF_DIR)/quena_rcs.$$kind || exit 1; \
	done
	cp flow/stack/make_platform.py $(HANDOFF_DIR)/
	cp $(FLOW_RESULTS)/scan_chains.tcl $(HANDOFF_DIR)/quena_rcs_scan_chains.tcl
	sed -i '1i # Generated by make handoff (flow/handoff.tcl) from the final layout. Do not edit.' $(HANDOFF_DIR)/quena_rcs.lef
	rm $(HANDOFF_DIR)/*_model.sdc
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	cat $(HANDOFF_DIR)/SHA256SUMS

# the hand-off views timed in sta alone, one session for each mode and corner,
# against the sign-off figures
handoff_libs = $(1)="$$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')"
HANDOFF_TIMING = $(call handoff_libs,SLOW_LIB_FILES) $(call handoff_libs,FAST_LIB_FILES) \
  python3 scripts/handoff_timing.py --handoff $(HANDOFF_DIR) --signoff build/signoff/quena_rcs/report.json

handoff-timing:
	$(HANDOFF_TIMING) --work build/checks/handoff_timing

# Each planted change of the hand-off SDC must make the comparison fail.
HANDOFF_TIMING_CASES := handoff_no_setup_uncertainty

handoff-timing-cases:
	@mkdir -p build/checks/cases
	@caught=0; for case in $(HANDOFF_TIMING_CASES); do \
	  $(HANDOFF_TIMING) --work build/checks/cases/$$case --edit tests/cases/$$case.sed > build/checks/cases/$$case.log 2>&1; \
	  cat build/checks/cases/$$case.log; \
	  if grep -q '^handoff timing: FAIL' build/checks/cases/$$case.log && ! grep -q unread build/checks/cases/$$case.log; then caught=$$((caught + 1)); fi; \
	done; \
	echo "handoff timing cases: $$caught of $(words $(HANDOFF_TIMING_CASES)) caught"; \
	[ $$caught -eq $(words $(HANDOFF_TIMING_CASES)) ]

# hand-off views, held to each other and to the final database
VIEWS_DIR ?= build/handoff
VIEW_LIBS ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,quena_rcs_$(if $(filter-out func,$(mode)),$(mode)_)$(corner).lib))
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECK = FLOW_CONFIG=flow/config.mk VIEW_LIBS="$(VIEW_LIBS)" PYTHON_EXE=$(VIEW_PYTHON) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/check_views.tcl

check-views:
	@mkdir -p build/checks
	@VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_CHECK) > build/checks/check_views.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|VIEWS CHECK)' build/checks/check_views.log; exit $$status

# Each case links the views into a folder of its own and replaces one of them
# with a faulty copy, which the check must find.
VIEW_CASES := views_pin_moved views_bus_narrowed views_cell_resized views_direction_flipped views_net_renamed views_cell_dropped
VIEW_CASE_WORK ?= build/checks/views

check-views-cases:
	@mkdir -p $(VIEW_CASE_WORK)
	@caught=0; for case in $(VIEW_CASES); do \
	  folder=$(VIEW_CASE_WORK)/$$case; \
	  rm -rf $$folder && mkdir -p $$folder && ln -s $(abspath $(VIEWS_DIR))/* $$folder/ && \
	  $(VIEW_PYTHON) tests/cases/$$case.py $(VIEWS_DIR) $$folder || exit 1; \
	  VIEWS_DIR=$$folder $(VIEWS_CHECK) > $$folder.log 2>&1; \
	  grep '^FAIL' $$folder.log; \
	  if grep -q '^VIEWS CHECK FAIL' $$folder.log && ! grep -q 'cannot run' $$folder.log; then caught=$$((caught + 1)); fi; \
	done; \
	echo "views check cases: $$caught of $(words $(VIEW_CASES)) caught"; \
	[ $$caught -eq $(words $(VIEW_CASES)) ]

# spare cells of the final layout, for the integration notes
spare-table:
	SPARE_ODB=$(firstword $(wildcard $(ECO_RESULTS)/6_final.odb) $(FLOW_RESULTS)/6_final.odb) SPARE_RST=doc/spares.rst \
	  openroad -no_init -no_splash -exit scripts/spare_table.tcl

# pin table of the committed abstract, for the integration notes
pin-table:
	python3 scripts/pin_table.py handoff/quena_rcs.lef doc/pins.rst

ir-estimate:
	$(ORFS) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate IR_ODB=$(IR_STAGE).odb IR_SDC=$(IR_STAGE).sdc
	@cat $(FLOW_REPORTS)/ir_estimate.txt

IR_STAGE ?= 3_place

# layout pictures: cell density of a placed database, and the upper metal of
# a GDS (PICTURE_ODB or PICTURE_GDS, and PICTURE_FILE)
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_FILE=$(PICTURE_FILE) openroad -python -no_init $(CURDIR)/flow/picture.py

picture-routed:
	PICTURE_GDS=$(PICTURE_GDS) PICTURE_FILE=$(PICTURE_FILE) klayout -b -r $(CURDIR)/flow/picture_routed.py

# worst paths of a saved stage, setup at SS and hold at FF, each corner in a
# session of its own
PATHS_VARIANT ?= base
PATHS_STAGE ?= 6_final
PATHS_COUNT ?= 10
PATHS_REPORTS := $(FLOW_WORK)/reports/asap7/quena_rcs/$(PATHS_VARIANT)

paths:
	@for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(PATHS_VARIANT) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl \
	    RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE)_$$corner PATHS_STAGE=$(PATHS_STAGE) PATHS_COUNT=$(PATHS_COUNT) \
	    PATHS_REPORT=$(PATHS_REPORTS)/paths_$(PATHS_STAGE)_$$corner.txt > /dev/null || exit 1; \
	  echo "$(PATHS_VARIANT)/$(PATHS_STAGE), $$corner corner:"; \
	  cat $(PATHS_REPORTS)/paths_$(PATHS_STAGE)_$$corner.txt; \
	done

# content, order and free-slot digests of every saved stage, to compare two
# builds
# windows that the sign-off run and the seeded draws clipped, against the final layout
DRC_RUNS = $(wildcard build/signoff/quena_rcs/drc) $(shell ls -d build/signoff/drc_*/drc 2>/dev/null | sort -V)
DRC_WINDOWS = $(VIEW_PYTHON) scripts/drc_windows.py --jobs 6
DRC_CASE_WORK := build/checks/cases/drc_windows

drc-windows:
	$(DRC_WINDOWS) --list build/signoff/drc_windows.txt \
	  $(lastword $(wildcard $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def)) $(patsubst %/drc,%,$(DRC_RUNS))

# a window file repeated and two windows merged into one file must both stop the count
drc-windows-cases:
	@run=$(patsubst %/drc,%,$(firstword $(DRC_RUNS))); [ -n "$$run" ] || { echo "no DRC run to take windows from"; exit 1; }; \
	rm -rf $(DRC_CASE_WORK) && mkdir -p $(DRC_CASE_WORK)/repeated/drc $(DRC_CASE_WORK)/merged/drc && \
	cp $$run/drc/window0.gds $(DRC_CASE_WORK)/repeated/drc/window0.gds && \
	cp $$run/drc/window0.gds $(DRC_CASE_WORK)/repeated/drc/window1.gds && \
	$(VIEW_PYTHON) tests/cases/drc_windows_merged.py $$run/drc/window0.gds $$run/drc/window1.gds $(DRC_CASE_WORK)/merged/drc/window0.gds || exit 1; \
	caught=0; for case in repeated merged; do \
	  $(DRC_WINDOWS) $(lastword $(wildcard $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def)) $(DRC_CASE_WORK)/$$case \
	    > $(DRC_CASE_WORK)/$$case.log 2>&1; status=$$?; tail -1 $(DRC_CASE_WORK)/$$case.log; \
	  if [ $$status -eq 1 ] && grep -q -e 'more than once' -e 'small shapes' $(DRC_CASE_WORK)/$$case.log; then caught=$$((caught + 1)); fi; \
	done; \
	echo "drc window cases: $$caught of 2 caught"; [ $$caught -eq 2 ]

DIGEST_STAGES := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_route 6_final

layout-digest:
	@DIGEST_FILLER=FILLERxp5_ASAP7_75t_L DIGEST_ODBS="$(wildcard $(addprefix $(FLOW_RESULTS)/,$(addsuffix .odb,$(DIGEST_STAGES)))) $(wildcard $(ECO_RESULTS)/6_final.odb)" \
	  openroad -no_init -no_splash -exit flow/layout_digest.tcl 2>&1 | grep -E ' instances '
