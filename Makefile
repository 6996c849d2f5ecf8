# ============================================================================
# Makefile : Flagfish-SACK build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/sack.toml
# The release layouts were built at 8 threads, so that is the default.
THREADS ?= 8
# Extra flags for the full sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: test ci model-test function function-1ghz function-768 function-dsack function-limit3 proofs trace trace-dsack trace-limit3 trace-depth16 model signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci: model-test function function-1ghz function-768 function-dsack function-limit3 proofs ci-place ci-place-768 ci-paths

model-test:
	$(PYTHON) -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# The 1 GHz grade runs the same bench at its own period.
function-1ghz:
	$(PYTHON) scripts/grade_design.py --check
	signoff run signoff/sack_1ghz.toml --only lock,design,bench --out build/signoff/function_1ghz -j $(THREADS)

# The 768-segment derivative runs the same bench at 12 banks.
function-768:
	signoff run signoff/sack_768.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_768 -j $(THREADS)

function-dsack: eco-tree
	signoff run signoff/sack_dsack.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_dsack -j $(THREADS)

function-limit3: limit3-tree
	signoff run signoff/sack_limit3.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_limit3 -j $(THREADS)

# Proofs of the mutants that no test can catch and of the cycle-exact changes
# The proofs run side by side, each into its own log, which is printed once
# all have ended.
PROOFS := start_word mutant_proofs bank_write ageing counter_wrap first_offset lost_reset segment_count bubble_forward depth16 offset_passed bank_at window_near reset_payload

proofs: eco-tree limit3-tree
	@mkdir -p build/logs
	@status=0; pids=""; \
	for proof in $(PROOFS); do \
	    tests/cases/$$proof/run.sh > build/logs/proof_$$proof.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for proof in $(PROOFS); do echo "== $$proof"; cat build/logs/proof_$$proof.log; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Verification outside CI
# ----------------------------------------------------------------------------

trace:
	scripts/trace.sh

# The trace bench leaves CONTROL.DSACK_ENABLE clear, so the revision must match the base
trace-dsack: eco-tree
	scripts/trace.sh build/eco/dsack

# The trace bench leaves CONTROL.LIMIT3 clear, so the revision must match the base
trace-limit3: limit3-tree
	scripts/trace.sh build/eco/limit3

# The 16-bank RTL of this checkout against release 1.5's, whose tree is taken
# from its commit
trace-depth16:
	@rm -rf build/release15 && mkdir -p build/release15
	git archive 5587d4e rtl sim design.json | tar -x -C build/release15
	scripts/trace.sh build/release15 build/trace-depth16

model:
	model/murphi/run.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/route.mk

CHECK_RESULTS ?= $(FLOW_RESULTS)
include flow/checks.mk
include eco/eco.mk
include eco/limit3/layout.mk

# ----------------------------------------------------------------------------
# 768-segment part
# ----------------------------------------------------------------------------
# The part runs the base's flow targets with its own settings
# (flow/sack_768.mk) in build/768/flow, and the same own checks on its layout.
PART_768_TARGETS := synth place placed-timing ci-place check-floorplan-test spare-check-test place-image \
                    cts route eco finish views layout-image spare-image
PART_768_OUT     := $(CURDIR)/build/768
PART_768_CHECKS  := CHECK_RESULTS=$(PART_768_OUT)/flow/results CLK_PERIOD_PS=1176 CHECKS_OUT=$(PART_768_OUT)/checks \
                    CHECK_VARS=$(PART_768_OUT)/flow/orfs/objects/asap7/sack/base/vars.tcl CHECK_DESIGN=$(CURDIR)/design_768.json

.PHONY: $(addsuffix -768,$(PART_768_TARGETS)) own-checks-768

$(addsuffix -768,$(PART_768_TARGETS)): %-768:
	@$(MAKE) --no-print-directory $* SACK_PART=sack_768

own-checks-768:
	@$(MAKE) --no-print-directory -f flow/checks.mk own-checks $(PART_768_CHECKS)
	@$(MAKE) --no-print-directory -f flow/checks.mk worst-paths $(PART_768_CHECKS) \
	    PATHS_SPEF='$(CURDIR)/build/signoff/sack_768/parasitics/{corner}.spef' \
	    PATHS_REPORT=$(CURDIR)/build/signoff/sack_768/report.json > $(PART_768_OUT)/checks/worst-paths.log 2>&1

# ----------------------------------------------------------------------------
# Machine paths
# ----------------------------------------------------------------------------
# No synthesised netlist, view or final database may hold the checkout's path
# or any other absolute path of the machine, so that every checkout builds the
# same files. CI checks the four synthesised netlists (the 1 GHz grade shares
# the base's), and the whole sign-off checks every final view as well.
PATH_CHECK      := $(PYTHON) scripts/path_check.py --root $(CURDIR) --root $(CURDIR)/build
PATH_NETLISTS   := $(foreach flow,flow eco/flow limit3/flow 768/flow,build/$(flow)/results/1_synth.v)
PATH_VIEWS      := sack.gds sack.lef sack.v sack_ss.lib sack_tt.lib sack_ff.lib sack_ss.spef sack_tt.spef sack_ff.spef \
                   sack_func.sdc sack_shift.sdc
PATH_FINAL      := final.odb final.def final.spef final.gds
PATH_LAYOUTS    := $(foreach flow,flow eco/flow limit3/flow 768/flow,$(addprefix build/$(flow)/views/,$(PATH_VIEWS)) \
                   $(addprefix build/$(flow)/results/,$(PATH_FINAL)))

.PHONY: ci-paths path-check path-check-test

ci-paths: ci-place ci-place-768 dsack-synth limit3-synth path-check-test
	@mkdir -p build/checks
	@$(PATH_CHECK) $(PATH_NETLISTS) > build/checks/paths_netlists.log; status=$$?; \
	    grep -v '^pass' build/checks/paths_netlists.log; exit $$status

# The stage databases are checked where they exist, beside the listed files.
path-check:
	@mkdir -p build/checks
	@$(PATH_CHECK) $(PATH_NETLISTS) $(PATH_LAYOUTS) $(sort $(wildcard build/*/results/*.odb build/*/flow/results/*.odb)) \
	    > build/checks/paths.log; status=$$?; grep -v '^pass' build/checks/paths.log; exit $$status

# The check must fail on the base's netlist once the checkout path is put
# back into the name of one of its wires.
path-check-test: ci-place
	@mkdir -p build/checks/paths
	@sed '/^ *wire .*find_last_zero\$$func\$$rtl\//{s|find_last_zero\$$func\$$rtl/|find_last_zero$$func$$$(CURDIR)/rtl/|;:a;n;ba}' build/flow/results/1_synth.v \
	    > build/checks/paths/with_path.v
	@! cmp -s build/flow/results/1_synth.v build/checks/paths/with_path.v || { echo "path-check-test: no name to change"; exit 1; }
	@if $(PATH_CHECK) build/checks/paths/with_path.v > build/checks/paths/with_path.log; then \
	    echo "path_check passed a netlist that holds $(CURDIR)"; exit 1; \
	fi
	@grep -E "^FAIL|^path_check" build/checks/paths/with_path.log

# ----------------------------------------------------------------------------
# Build comparison
# ----------------------------------------------------------------------------
# Two builds of one commit must give the same hand-off files. compare-defs
# writes each final database as DEF, and compare-builds compares this build
# with another one's folder: make compare-builds OTHER=/path/to/build
COMPARE_FLOWS := flow eco/flow limit3/flow 768/flow

.PHONY: compare-defs compare-builds

compare-defs:
	@for flow in $(COMPARE_FLOWS); do \
	    mkdir -p build/$$flow/compare; \
	    printf 'read_db %s\nwrite_def %s\n' build/$$flow/results/final.odb build/$$flow/compare/final_odb.def \
	        > build/$$flow/compare/write_def.tcl; \
	    openroad -exit -no_init build/$$flow/compare/write_def.tcl > build/$$flow/compare/write_def.log 2>&1 \
	        || { tail -n 5 build/$$flow/compare/write_def.log; exit 1; }; \
	done

compare-builds: compare-defs
	@test -n "$(OTHER)" || { echo "compare-builds: give OTHER, the other build's folder"; exit 1; }
	@$(PYTHON) scripts/compare_builds.py build $(OTHER)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off: the three revisions to GDS and views, the base first and
# its D-SACK ECO and metal-only limit change after it, with the 768-segment
# part beside them, then the sign-off command on each, on the base at 1 GHz
# and on the part, the five side by side with half the threads each, then the
# project's own checks on the three revisions and the part side by side, which
# run even when sign-off reports a miss, with the check for machine paths in
# every netlist, view and database. The base's worst paths are listed at
# both grades against the sign-off report of each. Each run's output goes to
# build/logs and is printed once all have ended.
SIGNOFF_JOBS ?= $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
SIGNOFF_CONFIGS := sack sack_1ghz sack_dsack sack_limit3 sack_768

# The 768-segment part's layout and views are built beside the base's chain,
# in its own folder, and both must end before the sign-off runs start.
signoff:
	@mkdir -p build/logs build/checks
	@$(MAKE) --no-print-directory views-768 > build/logs/views_768.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory views dsack-views limit3-views; base=$$?; \
	wait $$part; status=$$?; \
	[ $$status -eq 0 ] || { tail -n 30 build/logs/views_768.log; echo "[signoff] views-768 failed, log in build/logs/views_768.log"; }; \
	[ $$base -eq 0 ] && [ $$status -eq 0 ]
	@status=0; pids=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/logs/signoff_$$config.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat build/logs/signoff_$$config.log; done; \
	( $(MAKE) --no-print-directory own-checks && \
	  $(MAKE) --no-print-directory -f flow/checks.mk idle-power CLK_PERIOD_PS=$(BASE_GRADE_PERIOD_PS) \
	      CHECKS_OUT=$(CURDIR)/build/checks/grade_850 > build/checks/idle-power-850.log 2>&1 && \
	  $(MAKE) --no-print-directory -f flow/checks.mk worst-paths CLK_PERIOD_PS=$(BASE_GRADE_PERIOD_PS) \
	      > build/checks/worst-paths.log 2>&1 && \
	  $(MAKE) --no-print-directory -f flow/checks.mk worst-paths CLK_PERIOD_PS=1000 CHECKS_OUT=$(CURDIR)/build/checks/grade_1ghz \
	      PATHS_SPEF='$(CURDIR)/build/signoff/sack_1ghz/parasitics/{corner}.spef' \
	      PATHS_REPORT=$(CURDIR)/build/signoff/sack_1ghz/report.json > build/checks/worst-paths-1ghz.log 2>&1 \
	) > build/logs/checks_sack.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory dsack-checks > build/logs/checks_dsack.log 2>&1 & dsack=$$!; \
	$(MAKE) --no-print-directory limit3-checks > build/logs/checks_limit3.log 2>&1 & limit3=$$!; \
	$(MAKE) --no-print-directory own-checks-768 > build/logs/checks_768.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory path-check > build/logs/checks_paths.log 2>&1 & paths=$$!; \
	for pid in $$base $$dsack $$limit3 $$part $$paths; do wait $$pid || status=1; done; \
	for name in sack dsack limit3 768 paths; do echo "== own checks, $$name"; cat build/logs/checks_$$name.log; done; \
	exit $$status
