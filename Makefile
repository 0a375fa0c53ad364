# =============================================================================
# Makefile
# Synthesis to global routing, rebuilt when inputs change
# =============================================================================

FLOW_DIR    := build/flow
STAMP_DIR   := $(FLOW_DIR)/stamps
LOG_DIR     := $(FLOW_DIR)/logs
ORFS_DIR    := $(abspath $(FLOW_DIR)/orfs)
DESIGN_JSON ?= design.json

OPENROAD   := openroad -no_init -no_splash -threads 8 -exit
PYTHON_EXE ?= python3
MEASURE    := /usr/bin/time -f "stage time %e s, peak memory %M kB"

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_SDC  := constraints/clocks_func.sdc constraints/ports_func.sdc constraints/crossings.sdc
COMMON    := flow/scripts/load.tcl $(FLOW_SDC)

.PHONY: all synth floorplan global place cts groute image congestion check-floorplan check-floorplan-fault bench function early ci clean FORCE

all: place image

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so a stage reruns on content and never on dates.
define update_stamp
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.v

# Only the source list of design.json counts, in its order, and not the rest
# of the file.
$(STAMP_DIR)/1_synth.sha: FORCE
	$(call update_stamp,$(RTL_FILES) flow/config.mk constraints/clocks_func.sdc)

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sha
	@mkdir -p $(LOG_DIR)
	rm -rf $(ORFS_DIR)
	$(MEASURE) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(ORFS_DIR) synth \
	  > $(LOG_DIR)/1_synth.log 2>&1
	cp $(ORFS_DIR)/results/ihp-sg13g2/meadowfoam/base/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# OpenROAD stages
# -----------------------------------------------------------------------------

# Each stage reads the database of the stage before and writes its own.
# $(1) stage, $(2) input, $(3) script, $(4) further inputs
define stage
$(STAMP_DIR)/$(1).sha: FORCE | $(2)
	$$(call update_stamp,$(2) $(3) $(COMMON) $(4))

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha | $(2)
	@mkdir -p $(LOG_DIR)
	$(MEASURE) $(OPENROAD) $(3) > $(LOG_DIR)/$(1).log 2>&1 || (tail -n 20 $(LOG_DIR)/$(1).log; exit 1)
	@tail -n 1 $(LOG_DIR)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(FLOW_DIR)/1_synth.v,flow/scripts/floorplan.tcl))
$(eval $(call stage,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,flow/scripts/macros.tcl))
$(eval $(call stage,2_3_pins,$(FLOW_DIR)/2_2_macros.odb,flow/scripts/pins.tcl,flow/meadowfoam.pins))
$(eval $(call stage,2_4_regions,$(FLOW_DIR)/2_3_pins.odb,flow/scripts/regions.tcl))
$(eval $(call stage,2_5_scan,$(FLOW_DIR)/2_4_regions.odb,flow/scripts/scan.tcl))
$(eval $(call stage,2_6_pdn,$(FLOW_DIR)/2_5_scan.odb,flow/scripts/pdn.tcl))
$(eval $(call stage,3_1_global,$(FLOW_DIR)/2_6_pdn.odb,flow/scripts/global_place.tcl))
$(eval $(call stage,3_2_detail,$(FLOW_DIR)/3_1_global.odb,flow/scripts/detail_place.tcl))

$(eval $(call stage,4_cts,$(FLOW_DIR)/3_2_detail.odb,flow/scripts/cts.tcl))
$(eval $(call stage,5_1_groute,$(FLOW_DIR)/4_cts.odb,flow/scripts/global_route.tcl))

floorplan: $(FLOW_DIR)/2_6_pdn.odb
global: $(FLOW_DIR)/3_1_global.odb
place: $(FLOW_DIR)/3_2_detail.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_groute.odb

# -----------------------------------------------------------------------------
# Picture and checks
# -----------------------------------------------------------------------------

image: $(FLOW_DIR)/placement.png

$(STAMP_DIR)/placement.sha: FORCE | $(FLOW_DIR)/3_2_detail.odb
	$(call update_stamp,$(FLOW_DIR)/3_2_detail.def scripts/placement_image.py)

$(FLOW_DIR)/placement.png: $(STAMP_DIR)/placement.sha | $(FLOW_DIR)/3_2_detail.odb
	$(PYTHON_EXE) scripts/placement_image.py $(FLOW_DIR)/3_2_detail.def $@

congestion: $(FLOW_DIR)/congestion.png

$(STAMP_DIR)/congestion.sha: FORCE | $(FLOW_DIR)/5_1_groute.odb
	$(call update_stamp,$(FLOW_DIR)/5_1_groute.guide scripts/congestion_image.py)

$(FLOW_DIR)/congestion.png: $(STAMP_DIR)/congestion.sha | $(FLOW_DIR)/5_1_groute.odb
	$(PYTHON_EXE) scripts/congestion_image.py $(FLOW_DIR)/5_1_groute.guide $@

CHECK_ODB ?= $(FLOW_DIR)/3_2_detail.odb

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy with a rotated macro and two swapped pins, and
# fail on exactly those, since a crash would fail it too.
check-floorplan-fault: $(CHECK_ODB)
	SOURCE_ODB=$(CHECK_ODB) $(OPENROAD) tests/cases/damaged_floorplan.tcl > $(LOG_DIR)/damaged.log 2>&1
	! CHECK_ODB=$(FLOW_DIR)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_damaged.log 2>&1
	grep "only R0 and MX are allowed" $(LOG_DIR)/check_damaged.log
	grep "out of order on the west edge" $(LOG_DIR)/check_damaged.log
	grep "^check_floorplan: [0-9]* failures" $(LOG_DIR)/check_damaged.log

# -----------------------------------------------------------------------------
# Sign-off command and continuous integration
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/meadowfoam.toml
SIGNOFF_DIR    := build/signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/function

EARLY_ODB ?= $(FLOW_DIR)/3_2_detail.odb

early: $(EARLY_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) --out $(SIGNOFF_DIR)/early

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# -----------------------------------------------------------------------------
# Project checks outside sign-off
# -----------------------------------------------------------------------------

# The checks read the placed database as it stands and never start the
# flow. A missing database fails them.
OWN_DIR    := build/ownchecks
SCAN_ODB   ?= $(FLOW_DIR)/3_2_detail.odb
OWN_ROAD   := openroad -no_init -no_splash -threads 3 -exit
FAULT_MASK := 221

.PHONY: check-resets check-resets-fault check-scan check-scan-offset check-scan-fault check-mbist check-mbist-fault

check-resets:
	scripts/reset_x_check

# A read response left without reset must fail the check on that port.
check-resets-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/reset_x_check tests/cases/reset_x_rresp_unreset.patch > $(OWN_DIR)/reset_x_fault.log 2>&1
	grep -m 1 "s_axil_rresp\[[01]\] is x" $(OWN_DIR)/reset_x_fault.log
	grep "^reset_x_check: FAIL, [0-9]* unknown samples on control outputs" $(OWN_DIR)/reset_x_fault.log

check-scan:
	scripts/scan_shift $(SCAN_ODB)

# The clock ports a quarter period apart, axil_aclk first, then clk, then tck
check-scan-offset:
	scripts/scan_shift $(SCAN_ODB) --offsets 10 0 20

# A copy with chain 3 cut at its first flip-flop must fail on that chain.
check-scan-fault:
	@mkdir -p $(OWN_DIR)
	SOURCE_ODB=$(SCAN_ODB) CUT_ODB=$(OWN_DIR)/scan_cut.odb $(OWN_ROAD) tests/cases/cut_scan_chain.tcl > $(OWN_DIR)/scan_cut_make.log 2>&1
	! scripts/scan_shift $(OWN_DIR)/scan_cut.odb > $(OWN_DIR)/scan_cut.log 2>&1
	grep -x "scan_shift: chain 3: pattern never arrives intact" $(OWN_DIR)/scan_cut.log
	grep -x "scan_shift: FAIL" $(OWN_DIR)/scan_cut.log

check-mbist:
	scripts/mbist_netlist $(SCAN_ODB)

# Stuck bits in macros 0, 5 and 9 must set exactly those FAIL bits, and must
# fail a run that expects none.
check-mbist-fault:
	@mkdir -p $(OWN_DIR)
	scripts/mbist_netlist $(SCAN_ODB) --fault-mask $(FAULT_MASK)
	! scripts/mbist_netlist $(SCAN_ODB) --fault-mask $(FAULT_MASK) --expect 0 > $(OWN_DIR)/mbist_fault.log 2>&1
	grep -x "mbist_netlist: FAIL bits 1000100001, expected 0000000000" $(OWN_DIR)/mbist_fault.log
