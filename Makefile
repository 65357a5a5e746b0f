# Kamet-PIMC flow targets

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Placement and routing take 14 threads when the run has the machine alone.
# The router's memory follows the routed share, not its threads (r40).
NUM_CORES ?= 14

# detailed-router passes; empty for the limit in flow/backend_settings.tcl
ROUTE_PASSES ?=

# 1 to repair setup on the global routes (about 50 minutes)
GRT_SETUP_REPAIR ?=

# 0 for global placement without timing, as in continuous integration
PLACE_TIMING ?=
WORK_HOME ?= $(CURDIR)/build/flow

include flow/config.mk

RESULTS = $(WORK_HOME)/results/asap7/pimc/base
LOGS = $(WORK_HOME)/logs/asap7/pimc/base
REPORTS = $(WORK_HOME)/reports/asap7/pimc/base

# Keep DFFHQx4 out of mapping, because it has no scan twin. The platform
# assigns DONT_USE_CELLS itself, so it goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One synthesis step at a time: under make -j the flow's steps share files.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp \
	DONT_USE_CELLS="$(DONT_USE)"

export FLOW_HOME PLATFORM_DIR NUM_CORES PIMC_ROOT DONT_USE ROUTE_PASSES GRT_SETUP_REPAIR PLACE_TIMING
export RESULTS_DIR = $(RESULTS)
export LOG_DIR = $(LOGS)
export REPORTS_DIR = $(REPORTS)

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAGE_TCL = flow/common.tcl flow/settings.tcl

# The clock tree and routing stages also read their own settings, which the
# stages before them do not, so a change there restarts the flow at the tree.
BACKEND_TCL = $(STAGE_TCL) flow/backend_settings.tcl

.PHONY: all synth floorplan scan pdn global place check-floorplan check-floorplan-selftest early bench lint clean-flow xcheck xcheck-selftest ci ci-signoff ci-flow signoff FORCE

all: place check-floorplan

# Stages restart when the content of their inputs changes, not their dates:
# each stamp is rewritten only when the hashes of its inputs, or the make
# settings that the stage reads, differ.
STAMPS = $(WORK_HOME)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(1); echo "settings: $(2)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(PIMC_FILES) design.json flow/config.mk constraints/func/pimc.sdc)
$(STAMPS)/floorplan.md5: FORCE
	$(call stamp,flow/floorplan.tcl $(STAGE_TCL) constraints/func/pimc.sdc)
$(STAMPS)/scan.md5: FORCE
	$(call stamp,flow/scan.tcl $(STAGE_TCL))
$(STAMPS)/pdn.md5: FORCE
	$(call stamp,flow/pdn.tcl $(STAGE_TCL))
$(STAMPS)/global.md5: FORCE
	$(call stamp,flow/global_place.tcl flow/stitch.tcl $(STAGE_TCL) constraints/func/pimc.sdc,PLACE_TIMING=$(PLACE_TIMING))
$(STAMPS)/place.md5: FORCE
	$(call stamp,flow/place.tcl flow/image.tcl $(STAGE_TCL) constraints/func/pimc.sdc)

FORCE:

# the project's own checks beside the sign-off command
include flow/signoff.mk
include flow/power.mk

# clock tree, routing, finish and hand-off views
include flow/backend.mk

# synthesis
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.md5
	$(ORFS) synth

# floorplan, scan flops, power grid, placement
floorplan: $(RESULTS)/2_1_floorplan.odb
scan: $(RESULTS)/2_2_scan.odb
pdn: $(RESULTS)/2_3_pdn.odb
global: $(RESULTS)/3_1_global.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/floorplan.md5
	mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/scan.md5
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_2_scan.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan.odb $(STAMPS)/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS)/3_1_global.odb: $(RESULTS)/2_3_pdn.odb $(STAMPS)/global.md5
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS)/3_place.odb: $(RESULTS)/3_1_global.odb $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log; test $${PIPESTATUS[0]} -eq 0

# floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt; test $${PIPESTATUS[0]} -eq 0

# the floorplan check must reject a die other than the frozen outline
check-floorplan-selftest: $(RESULTS)/3_place.odb
	mkdir -p build/check-floorplan-selftest
	CASE_FROM=$(RESULTS)/3_place.odb CASE_TO=$(CURDIR)/build/check-floorplan-selftest/die_changed.odb \
		$(OPENROAD) tests/cases/die_changed.tcl
	! CHECK_PLACE_DB=$(CURDIR)/build/check-floorplan-selftest/die_changed.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> build/check-floorplan-selftest/check.txt 2>&1
	grep '^FAIL  die .* is the frozen outline' build/check-floorplan-selftest/check.txt

# constraints and taps before routing
early: $(RESULTS)/3_place.odb
	signoff run signoff/pimc.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb

bench:
	signoff run signoff/pimc.toml --only lock,design,bench --out build/signoff-bench

# the SRAM models stand in for the macros, as in the sign-off configuration
lint:
	verilator --lint-only --top-module pimc $(PIMC_FILES) rtl/sram/fakeram7_64x256.sv \
		rtl/sram/fakeram_256x64.sv tb/models/asap7_cells.sv

clean-flow:
	rm -rf $(WORK_HOME)

# four-state reset simulation of the synthesized netlist
xcheck: $(RESULTS)/1_2_yosys.v
	scripts/reset_xcheck.sh $(RESULTS)/1_2_yosys.v build/xcheck

# the reset check must reject a netlist with an unreset control output
xcheck-selftest:
	! scripts/reset_xcheck.sh tests/cases/xcheck_unreset.v build/xcheck-selftest

# continuous integration: sign-off on the sources, and the flow through global placement
ci-signoff:
	signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

ci-flow: export PLACE_TIMING = 0
ci-flow: $(RESULTS)/3_1_global.odb
	CHECK_PLACE_DB=$(RESULTS)/3_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan_global.txt; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/pimc.toml --early $(RESULTS)/3_1_global.odb
	$(MAKE) xcheck xcheck-selftest

ci:
	mkdir -p build
	$(MAKE) ci-signoff > build/ci-signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$signoff_job; signoff_status=$$?; \
	cat build/ci-signoff.log; \
	echo "ci: flow exit $$flow_status, sign-off exit $$signoff_status"; \
	test $$flow_status -eq 0 -a $$signoff_status -eq 0

# Sign-off: every result from the sources to the GDS and the hand-off views,
# then the sign-off command, which writes its figures to runs/signoff.csv,
# with the own checks and the idle-power record beside it (they read only the
# flow's results). It goes on past a failure, so that every check reports,
# and fails at the end if any did.
SIGNOFF_CORES ?= 12

signoff: final views
	mkdir -p build
	$(MAKE) own-checks OWN_SKEW_PARASITICS=$(RESULTS)/6_final.spef > build/own-checks.log 2>&1 & own_job=$$!; \
	$(MAKE) idle-power > build/idle-power.log 2>&1 & power_job=$$!; \
	signoff run signoff/pimc.toml -j $(SIGNOFF_CORES) --record; signoff_status=$$?; \
	wait $$own_job; own_status=$$?; wait $$power_job; power_status=$$?; \
	cat build/own-checks.log build/idle-power.log; \
	echo "signoff: command exit $$signoff_status, own checks exit $$own_status, idle power exit $$power_status"; \
	test $$signoff_status -eq 0 -a $$own_status -eq 0 -a $$power_status -eq 0
