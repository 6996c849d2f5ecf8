# ==============================================================================
# flow.mk : make targets from synthesis to placement
# ==============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/sources.mk
include $(FLOW_DIR)/grade.mk

FLOW_OUT     ?= $(SACK_ROOT)/build/flow
THREADS      ?= 8
SIGNOFF_TOML ?= signoff/sack.toml
export FLOW_OUT THREADS SACK_ROOT

FLOW_SCRIPTS := $(FLOW_DIR)/scripts
FLOW_SDC     := $(SACK_ROOT)/constraints/sack_func.sdc
FLOW_STAGE   := $(FLOW_SCRIPTS)/stage.sh
FLOW_RESULTS := $(FLOW_OUT)/results
FLOW_PLACED  := $(FLOW_RESULTS)/3_3_place_dp.odb

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_WORK    := $(FLOW_OUT)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/sack/base
ORFS_VARS    := $(ORFS_WORK)/objects/asap7/sack/base/vars.tcl
ORFS          = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
                WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)'
NUM_CORES     = $(THREADS)
export ORFS_VARS NUM_CORES

# ------------------------------------------------------------------------------
# Own stages (OpenROAD)
# ------------------------------------------------------------------------------
# $(call flow_stage,OUTPUT,SCRIPT,INPUT,MORE_INPUTS)
# A derivative's settings file is an input of every stage.
flow_stage = $(FLOW_STAGE) $(1) $(FLOW_RESULTS)/$(1).odb $(3) $(FLOW_SCRIPTS)/$(2).tcl $(FLOW_SCRIPTS)/load.tcl $(4) $(SACK_PART_FILE) -- \
             env STAGE_IN=$(3) STAGE_OUT=$(FLOW_RESULTS)/$(1).odb openroad -exit -no_init $(FLOW_SCRIPTS)/$(2).tcl

.PHONY: synth floorplan place ci-place check-floorplan-test spare-check-test place-image

synth:
	@mkdir -p $(FLOW_RESULTS)
	@$(FLOW_STAGE) 1_synth $(FLOW_RESULTS)/1_synth.odb $(SACK_SOURCES) $(FLOW_DIR)/config.mk $(FLOW_SCRIPTS)/yosys.sh $(FLOW_SCRIPTS)/synth.tcl $(FLOW_DIR)/sources.mk $(FLOW_DIR)/grade.mk $(FLOW_SDC) \
	    $(if $(SACK_PART),$(SACK_PART_FILE) $(SACK_DESIGN_JSON)) -- \
	    sh -c "$(ORFS) clean_synth && $(ORFS) synth vars && cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_RESULTS)/ \
	           && cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v"

floorplan: synth
	@$(call flow_stage,2_1_floorplan,floorplan,$(FLOW_RESULTS)/1_synth.odb)
	@$(call flow_stage,2_2_macros,macros,$(FLOW_RESULTS)/2_1_floorplan.odb)
	@$(call flow_stage,2_3_pins,pins,$(FLOW_RESULTS)/2_2_macros.odb)
	@$(call flow_stage,2_4_taps,taps,$(FLOW_RESULTS)/2_3_pins.odb)
	@$(call flow_stage,2_5_pdn,pdn,$(FLOW_RESULTS)/2_4_taps.odb)

place: floorplan
	@$(call flow_stage,3_1_place_gp,global_place,$(FLOW_RESULTS)/2_5_pdn.odb,$(FLOW_SDC))
	@$(call flow_stage,3_2_place_scan,scan,$(FLOW_RESULTS)/3_1_place_gp.odb,$(FLOW_SDC) $(FLOW_SCRIPTS)/spares.tcl)
	@$(call flow_stage,3_3_place_dp,detail_place,$(FLOW_RESULTS)/3_2_place_scan.odb,$(FLOW_SDC))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# A change is judged at placement first: the placed slack at SS must lie within
# 5 % of the period before the layout is routed.
PLACED_BAR_PS = $(shell echo $$((-$(CLK_PERIOD_PS) / 20)))

.PHONY: placed-timing
placed-timing: place
	@env PLACED_ODB=$(FLOW_PLACED) PLACED_BAR_PS=$(PLACED_BAR_PS) openroad -exit -no_init $(SACK_ROOT)/scripts/placed_timing.tcl \
	    > $(FLOW_OUT)/logs/placed_timing.log 2>&1 || { grep -E "^placed_timing|Error" $(FLOW_OUT)/logs/placed_timing.log; exit 1; }
	@grep -E "^placed_timing|^FIGURE" $(FLOW_OUT)/logs/placed_timing.log

ci-place: place
	@for mode in func shift; do \
	    echo "[checks] $$mode mode: constraints, placement and supplies, log in $(FLOW_OUT)/logs/checks_$$mode.log"; \
	    env STAGE_IN=$(FLOW_PLACED) CHECK_MODE=$$mode openroad -exit -no_init $(FLOW_SCRIPTS)/checks.tcl \
	        > $(FLOW_OUT)/logs/checks_$$mode.log 2>&1 || { grep -E "FLW-013|Error" $(FLOW_OUT)/logs/checks_$$mode.log; exit 1; }; \
	done
	@echo "[check_floorplan] log in $(FLOW_OUT)/logs/check_floorplan.log"
	@env CHECK_ODB=$(FLOW_PLACED) openroad -exit -no_init $(SACK_ROOT)/scripts/check_floorplan.tcl \
	    > $(FLOW_OUT)/logs/check_floorplan.log 2>&1 || { grep -E "^FAIL|Error" $(FLOW_OUT)/logs/check_floorplan.log; exit 1; }
	@echo "[spare_check] log in $(FLOW_OUT)/logs/spare_check_placed.log"
	@env CHECK_ODB=$(FLOW_PLACED) openroad -exit -no_init $(SACK_ROOT)/scripts/spare_check.tcl \
	    > $(FLOW_OUT)/logs/spare_check_placed.log 2>&1 || { grep -E "^spare_check: FAIL|Error" $(FLOW_OUT)/logs/spare_check_placed.log; exit 1; }
	cd $(SACK_ROOT) && signoff run $(SIGNOFF_TOML) --early $(FLOW_PLACED) --out $(FLOW_OUT)/signoff_early -j $(THREADS)

# The floorplan check must fail on a copy of the placed database with one macro
# turned round, and on its ratio on a copy with release 1.8's die, whose core
# but not die was 1.5 times as tall as wide. The copies are as large as the
# database, so they are made here. The part's old die is set here and not in
# its settings file, which every stage of the part takes as an input.
OLD_DIE_UM := $(if $(filter sack_768,$(SACK_PART)),111.942 165.780,122.040 180.900)

check-floorplan-test: place
	@mkdir -p $(FLOW_OUT)/tests
	@env STAGE_IN=$(FLOW_PLACED) STAGE_OUT=$(FLOW_OUT)/tests/rotated_macro.odb \
	    openroad -exit -no_init $(FLOW_SCRIPTS)/rotate_macro.tcl > $(FLOW_OUT)/logs/rotate_macro.log 2>&1
	@if env CHECK_ODB=$(FLOW_OUT)/tests/rotated_macro.odb openroad -exit -no_init $(SACK_ROOT)/scripts/check_floorplan.tcl \
	        > $(FLOW_OUT)/logs/check_floorplan_rotated.log 2>&1; then \
	    echo "check_floorplan passed a database with a rotated macro"; exit 1; \
	else \
	    grep -E "^FAIL|^check_floorplan" $(FLOW_OUT)/logs/check_floorplan_rotated.log; \
	fi
	@env STAGE_IN=$(FLOW_PLACED) STAGE_OUT=$(FLOW_OUT)/tests/old_outline.odb OLD_DIE_UM="$(OLD_DIE_UM)" \
	    openroad -exit -no_init $(FLOW_SCRIPTS)/old_outline.tcl > $(FLOW_OUT)/logs/old_outline.log 2>&1
	@if env CHECK_ODB=$(FLOW_OUT)/tests/old_outline.odb openroad -exit -no_init $(SACK_ROOT)/scripts/check_floorplan.tcl \
	        > $(FLOW_OUT)/logs/check_floorplan_old_outline.log 2>&1; then \
	    echo "check_floorplan passed a database on release 1.8's die"; exit 1; \
	fi
	@grep "^FAIL die ratio" $(FLOW_OUT)/logs/check_floorplan_old_outline.log || { grep -E "^FAIL|^check_floorplan" \
	    $(FLOW_OUT)/logs/check_floorplan_old_outline.log; echo "check_floorplan failed release 1.8's die, but not on its ratio"; exit 1; }
	@grep "^check_floorplan" $(FLOW_OUT)/logs/check_floorplan_old_outline.log

# The spare check must judge the database from before the spares and fail it
# on its misses, not stop early.
spare-check-test: place
	@if env CHECK_ODB=$(FLOW_RESULTS)/3_1_place_gp.odb openroad -exit -no_init $(SACK_ROOT)/scripts/spare_check.tcl \
	        > $(FLOW_OUT)/logs/spare_check_unspared.log 2>&1; then \
	    echo "spare_check passed a database without spares"; exit 1; \
	fi
	@grep -q "^spare_check: FAIL, [0-9]* misses" $(FLOW_OUT)/logs/spare_check_unspared.log \
	    || { tail -n 5 $(FLOW_OUT)/logs/spare_check_unspared.log; echo "spare_check stopped before judging"; exit 1; }
	@grep -E "^spare_check: FAIL|^FIGURE" $(FLOW_OUT)/logs/spare_check_unspared.log

place-image: place
	@env STAGE_IN=$(FLOW_PLACED) QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_SCRIPTS)/image.tcl \
	    > $(FLOW_OUT)/logs/image.log 2>&1 || { tail -n 20 $(FLOW_OUT)/logs/image.log; exit 1; }
	@grep "wrote" $(FLOW_OUT)/logs/image.log
