# ==============================================================================
# layout.mk : metal-only layout of the limit revision
# ==============================================================================

# The change is wired on the base's spares in its final database, so the
# revision's flow folder has its final stage only. The stage fails unless
# every cell keeps its master and place and the paths through the change keep
# the base's floors on the extraction. A round that leaves pins of changed
# nets over the slew target is made again with spare buffers ahead of them.
LIMIT3_DIR     := $(ECO_ROOT)/eco/limit3
LIMIT3_RESULTS := $(LIMIT3_FLOW)/results
LIMIT3_VARS    := $(LIMIT3_FLOW)/orfs/objects/asap7/sack/base/vars.tcl
LIMIT3_TECH    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: limit3-eco limit3 limit3-views limit3-masks limit3-checks limit3-image

limit3-eco: finish limit3-synth
	@mkdir -p $(LIMIT3_RESULTS) $(LIMIT3_FLOW)/reports
	@env FLOW_OUT=$(LIMIT3_FLOW) CLK_PERIOD_PS=$(BASE_GRADE_PERIOD_PS) $(FLOW_STAGE) final $(LIMIT3_RESULTS)/final.odb $(ROUTE_FINAL) $(FLOW_RESULTS)/final.spef \
	    $(LIMIT3_DIR)/eco.tcl $(LIMIT3_DIR)/slew_rounds.sh $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/eco_retry.sh $(ROUTE_COMMON) \
	    $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(ECO_CHAINS) -- \
	    env STAGE_IN=$(ROUTE_FINAL) STAGE_OUT=$(LIMIT3_RESULTS)/final.odb BASE_CHAINS=$(ECO_CHAINS) \
	    $(LIMIT3_DIR)/slew_rounds.sh $(LIMIT3_DIR)/eco.tcl

limit3: limit3-eco
	@$(MAKE) --no-print-directory final-gds FLOW_OUT=$(LIMIT3_FLOW)
	@$(MAKE) --no-print-directory limit3-masks

limit3-views: limit3
	@$(MAKE) --no-print-directory views-only FLOW_OUT=$(LIMIT3_FLOW) CLK_PERIOD_PS=$(BASE_GRADE_PERIOD_PS)

# Metal and via layers whose shapes differ from the base's: the masks that the
# change needs
limit3-masks:
	python3 $(ECO_ROOT)/scripts/mask_layers.py $(FLOW_RESULTS)/final.def $(LIMIT3_RESULTS)/final.def $(LIMIT3_TECH) \
	    --out $(LIMIT3_FLOW)/reports/mask_layers.txt | grep -v ' differs: '

# ------------------------------------------------------------------------------
# Revision checks
# ------------------------------------------------------------------------------
limit3-checks:
	@$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/checks.mk own-checks CHECK_RESULTS=$(LIMIT3_RESULTS) CLK_PERIOD_PS=$(BASE_GRADE_PERIOD_PS) \
	    CHECKS_OUT=$(ECO_ROOT)/build/limit3/checks CHECK_CHAINS=$(LIMIT3_RESULTS)/final.chains \
	    CHECK_VARS=$(LIMIT3_VARS) CHECK_DESIGN=$(ECO_ROOT)/build/eco/limit3/design.json \
	    CHECK_RTL_TOP=$(ECO_ROOT)/build/eco/limit3/rtl/sack.sv
	@$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/checks.mk worst-paths CHECK_RESULTS=$(LIMIT3_RESULTS) CLK_PERIOD_PS=$(BASE_GRADE_PERIOD_PS) \
	    CHECKS_OUT=$(ECO_ROOT)/build/limit3/checks CHECK_VARS=$(LIMIT3_VARS) \
	    PATHS_SPEF='$(ECO_ROOT)/build/signoff/sack_limit3/parasitics/{corner}.spef' PATHS_REPORT=$(ECO_ROOT)/build/signoff/sack_limit3/report.json > $(ECO_ROOT)/build/limit3/checks/worst-paths.log 2>&1
	@# The revision is an 850 MHz part, and its slack at 1.0 ns is recorded as a figure.
	@$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/checks.mk worst-paths CHECK_RESULTS=$(LIMIT3_RESULTS) CLK_PERIOD_PS=1000 \
	    CHECKS_OUT=$(ECO_ROOT)/build/limit3/checks/grade_1ghz CHECK_VARS=$(LIMIT3_VARS) \
	    PATHS_SPEF='$(ECO_ROOT)/build/signoff/sack_limit3/parasitics/{corner}.spef' PATHS_REPORT= > $(ECO_ROOT)/build/limit3/checks/worst-paths-1ghz.log 2>&1

# ------------------------------------------------------------------------------
# Limit revision picture
# ------------------------------------------------------------------------------
# The revision's cells and macros, with the spares that the change uses and
# the wires of the nets it changed marked, in $(LIMIT3_RESULTS)/final_eco.png.
limit3-image: limit3-eco
	@env SACK_ROOT=$(ECO_ROOT) ORFS_VARS=$(LIMIT3_VARS) $(LIMIT3_DIR)/eco_image.sh $(LIMIT3_RESULTS)/final.odb \
	    $(LIMIT3_RESULTS)/final_eco.png
