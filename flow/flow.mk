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

.PHONY: layout-digest platform synth floorplan place placed-timing check-floorplan check-floorplan-cases cts grt route gds eco final handoff ir-estimate picture picture-routed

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
PLACE_INPUTS := flow/scan_stitch.tcl flow/pins.tcl flow/scan_enable.tcl
CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/scan_hold.tcl constraints/func.sdc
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

check-floorplan-cases:
	@mkdir -p build/checks/cases
	@caught=0; for case in $(FLOORPLAN_CASES); do \
	  FLOW_CONFIG="flow/config.mk tests/cases/$$case.mk" $(FLOORPLAN_CHECK) > build/checks/cases/$$case.log 2>&1; \
	  grep '^FAIL' build/checks/cases/$$case.log; \
	  if grep -q '^FLOORPLAN CHECK FAIL' build/checks/cases/$$case.log; then caught=$$((caught + 1)); fi; \
	done; \
	echo "floorplan check cases: $$caught of $(words $(FLOORPLAN_CASES)) caught"; \
	[ $$caught -eq $(words $(FLOORPLAN_CASES)) ]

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

handoff: final
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_DIR)/func_model.sdc
	variant=$$([ -e $(ECO_RESULTS)/6_final.odb ] && echo eco || echo base); \
	$(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=views || exit 1; \
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=timing HANDOFF_SDC=$(HANDOFF_DIR)/func_model.sdc || exit 1; \
	done; \
	for kind in odb gds spef; do \
	  cp $(FLOW_WORK)/results/asap7/quena_rcs/$$variant/6_final.$$kind $(HANDOFF_DIR)/quena_rcs.$$kind || exit 1; \
	done
	cp constraints/func.sdc constraints/shift.sdc flow/stack/make_platform.py $(HANDOFF_DIR)/
	sed -i '1i # Generated by make handoff (flow/handoff.tcl) from the final layout. Do not edit.' $(HANDOFF_DIR)/quena_rcs.lef
	for corner in slow fast; do \
	  sed -i "0,/comment *: \"\";/s//comment : \"Generated by make handoff (flow\/handoff.tcl) from the final layout, $$corner corner. Do not edit.\";/" \
	    $(HANDOFF_DIR)/quena_rcs_$$corner.lib; \
	done
	ls -l $(HANDOFF_DIR)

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

# placement digest of every saved stage, to compare two builds
DIGEST_STAGES := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_route 6_final

layout-digest:
	@DIGEST_ODBS="$(wildcard $(addprefix $(FLOW_RESULTS)/,$(addsuffix .odb,$(DIGEST_STAGES)))) $(wildcard $(ECO_RESULTS)/6_final.odb)" \
	  openroad -no_init -no_splash -exit flow/layout_digest.tcl 2>&1 | grep -E ' instances '
