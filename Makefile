# =============================================================================
# Makefile
# Synthesis to GDS, rebuilt when inputs change
# =============================================================================

FLOW_DIR    := build/flow
STAMP_DIR   := $(FLOW_DIR)/stamps
LOG_DIR     := $(FLOW_DIR)/logs
DESIGN_JSON ?= design.json

FLOW_THREADS  ?= 8
ROUTE_THREADS ?= 14
export FLOW_THREADS ROUTE_THREADS
OPENROAD      := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
PYTHON_EXE   ?= python3
MEASURE      := /usr/bin/time -f "stage time %e s, peak memory %M kB"

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_SDC  := constraints/clocks_func.sdc constraints/ports_func.sdc constraints/crossings.sdc
COMMON    := flow/scripts/load.tcl $(FLOW_SDC)

.PHONY: check-clock-pair-window check-clock-pair-window-fault
.PHONY: all synth rtl-synth floorplan global place cts groute route eco drc final gds gds-digest layout-image change-image views views-fault image congestion check-floorplan check-floorplan-fault bench function coverage early ci signoff clean clock-pair-skew clock-pair-skew-fault tap-currents tap-currents-fault tap-currents-spef-fault FORCE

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

RTL_SYNTH_DIR := build/rtl_synth

# Release 1.3 is a new base on all layers, so the layout is built from the
# current RTL, synthesized once for both.
BASE_DIR := build/base

$(FLOW_DIR)/1_synth.v: $(RTL_SYNTH_DIR)/1_synth.v
	@mkdir -p $(FLOW_DIR)
	cp $< $@

# The current RTL, synthesized alone, is the reference of the equivalence
# check on the changed layout.
rtl-synth: $(RTL_SYNTH_DIR)/1_synth.v

$(STAMP_DIR)/rtl_synth.sha: FORCE
	$(call update_stamp,$(RTL_FILES) flow/config.mk constraints/clocks_func.sdc)

$(RTL_SYNTH_DIR)/1_synth.v: $(STAMP_DIR)/rtl_synth.sha
	@mkdir -p $(LOG_DIR) $(RTL_SYNTH_DIR)
	rm -rf $(abspath $(RTL_SYNTH_DIR)/orfs)
	$(MEASURE) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(abspath $(RTL_SYNTH_DIR)/orfs) synth \
	  > $(LOG_DIR)/rtl_synth.log 2>&1
	cp $(RTL_SYNTH_DIR)/orfs/results/ihp-sg13g2/meadowfoam/base/1_2_yosys.v $@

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
$(eval $(call stage,3_1_spares,$(FLOW_DIR)/3_1_global.odb,flow/scripts/spares.tcl))
$(eval $(call stage,3_2_detail,$(FLOW_DIR)/3_1_spares.odb,flow/scripts/detail_place.tcl,flow/scripts/legal_steps.tcl))

$(eval $(call stage,4_cts,$(FLOW_DIR)/3_2_detail.odb,flow/scripts/cts.tcl,flow/scripts/legal_steps.tcl))

# The repair stages time every sign-off mode at both corners, each from its
# own files.
REPAIR_INPUTS := flow/scripts/eco_common.tcl flow/scripts/eco_sizing.tcl flow/scripts/route_rc.tcl flow/scripts/flat_spef.tcl \
  flow/scripts/repair_cells.tcl flow/scripts/extract.tcl flow/scripts/port_budgets.tcl \
  flow/scripts/corner_liberty.tcl flow/clock_pair_window.sdc $(sort $(wildcard constraints/*.sdc))

# Global routing, and setup, hold and design rules repaired on its parasitics
$(eval $(call stage,5_1_groute,$(FLOW_DIR)/4_cts.odb,flow/scripts/global_route.tcl,$(REPAIR_INPUTS)))
$(eval $(call stage,5_2_route,$(FLOW_DIR)/5_1_groute.odb,flow/scripts/detail_route.tcl))
# One ECO on the extracted parasitics of the routed database, then one
# design-rule pass on those of the ECO's routed database
$(eval $(call stage,5_3_eco,$(FLOW_DIR)/5_2_route.odb,flow/scripts/eco.tcl,$(REPAIR_INPUTS)))
$(eval $(call stage,5_4_drc,$(FLOW_DIR)/5_3_eco.odb,flow/scripts/eco_touch.tcl,$(REPAIR_INPUTS)))
# The final database, with the views of it in build/final
$(eval $(call stage,6_final,$(FLOW_DIR)/5_4_drc.odb,flow/scripts/final.tcl,$(REPAIR_INPUTS)))

# Detailed placement and the tree stage, each run a second time from the
# same database, must write the same database, and the same comparison
# between a stage's input and its output must fail.
.PHONY: place-repeat place-repeat-fault cts-repeat cts-repeat-fault

place-repeat: $(FLOW_DIR)/3_2_detail.odb
	PLACE_OUT=3_2_detail_repeat $(MEASURE) $(OPENROAD) flow/scripts/detail_place.tcl \
	  > $(LOG_DIR)/3_2_detail_repeat.log 2>&1 || (tail -n 20 $(LOG_DIR)/3_2_detail_repeat.log; exit 1)
	sha256sum $(FLOW_DIR)/3_2_detail.odb $(FLOW_DIR)/3_2_detail_repeat.odb
	cmp $(FLOW_DIR)/3_2_detail.odb $(FLOW_DIR)/3_2_detail_repeat.odb

place-repeat-fault: $(FLOW_DIR)/3_2_detail.odb
	! cmp -s $(FLOW_DIR)/3_1_spares.odb $(FLOW_DIR)/3_2_detail.odb

cts-repeat: $(FLOW_DIR)/4_cts.odb
	CTS_OUT=4_cts_repeat $(MEASURE) $(OPENROAD) flow/scripts/cts.tcl \
	  > $(LOG_DIR)/4_cts_repeat.log 2>&1 || (tail -n 20 $(LOG_DIR)/4_cts_repeat.log; exit 1)
	sha256sum $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts_repeat.odb
	cmp $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts_repeat.odb

cts-repeat-fault: $(FLOW_DIR)/4_cts.odb
	! cmp -s $(FLOW_DIR)/3_2_detail.odb $(FLOW_DIR)/4_cts.odb


floorplan: $(FLOW_DIR)/2_6_pdn.odb
global: $(FLOW_DIR)/3_1_global.odb
spares: $(FLOW_DIR)/3_1_spares.odb
place: $(FLOW_DIR)/3_2_detail.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_groute.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
drc: $(FLOW_DIR)/5_4_drc.odb
final: $(FLOW_DIR)/6_final.odb

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

FINAL_DIR    := build/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_1P_512x64_c2_bm_bist

gds: $(FINAL_DIR)/meadowfoam.gds

# The GDS of stage 6_final in build/final
# $(1) folder, $(2) stage, $(3) log
define gds_rules
# KLayout finds the LEFs relative to the DEF's folder, and a DEF streamed
# with a technology file made for another folder loses its vias.
$(1)/klayout.lyt: $(FLOW_DIR)/$(2).odb
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(PLATFORM_DIR)/sg13g2.lyt --output $$@ \
	  --lef-files $$(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(SRAM_DIR)/lef/$$(SRAM).lef \
	  --reference-dir $(1) --map-files $$(PLATFORM_DIR)/sg13g2.map

# The SRAM's LEF also declares the cells of its bit-cell kit, which no
# instance uses and which its GDS does not hold.
$(1)/meadowfoam.gds: $(FLOW_DIR)/$(2).odb $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' $$(MEASURE) klayout -zz -rd design_name=meadowfoam -rd in_def=$(1)/meadowfoam.def \
	  -rd in_files="$$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(SRAM_DIR)/gds/$$(SRAM).gds" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(1)/klayout.lyt \
	  -rd out_file=$$@ -r $$(FLOW_HOME)/util/def2stream.py > $$(LOG_DIR)/$(3).log 2>&1 \
	  || (tail -n 20 $$(LOG_DIR)/$(3).log; exit 1)
	@grep -q "No orphan cells" $$(LOG_DIR)/$(3).log
endef

$(eval $(call gds_rules,$(FINAL_DIR),6_final,6_gds))

layout-image: $(FINAL_DIR)/layout.png

# SHA-256 of the GDS with the writer's dates set to zero, to compare a
# rebuild with a release run's GDS.
gds-digest: $(FINAL_DIR)/meadowfoam.gds
	python3 scripts/gds_digest.py $<

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/meadowfoam.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $@

# The metal and vias that differ from a base release's GDS, put in BASE_DIR,
# widened by 3 um so that a wire shows, over the outline and the macros
BASE_DIR ?= build/base

change-image: $(FINAL_DIR)/change.png

$(FINAL_DIR)/change.png: $(BASE_DIR)/meadowfoam.gds $(FINAL_DIR)/meadowfoam.gds scripts/change_image.py
	$(PYTHON_EXE) scripts/change_image.py $(BASE_DIR)/meadowfoam.gds $(FINAL_DIR)/meadowfoam.gds $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS_ODB ?= build/final/meadowfoam.odb
VIEWS_DIR ?= build/views

build/final/meadowfoam.odb: $(FLOW_DIR)/6_final.odb

views: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(MEASURE) $(OPENROAD) flow/scripts/views.tcl \
	  > $(VIEWS_DIR)/views.log 2>&1 || (tail -n 20 $(VIEWS_DIR)/views.log; exit 1)
	@grep "^flat_spef: " $(VIEWS_DIR)/views.log
	@tail -n 9 $(VIEWS_DIR)/views.log

# A copy of the views, parasitics linked and the rest copied, in $(1)
define views_copy
	mkdir -p $(1)
	for view in $(VIEWS_DIR)/meadowfoam*; do \
	  case $$view in *.spef) ln -s $$(realpath $$view) $(1)/ ;; *) cp $$view $(1)/ ;; esac; \
	done
endef

# SPEF as the views were written before, with the divider "/" declared and
# every slash in a name bare. OpenSTA still finds those names in the
# database, so a reader session is shown failing on the second copy, where
# "/" is declared over the escaped names: the reader then looks for flat
# names that the hierarchical database does not hold (STA-1648, STA-1650).
OLD_DIVIDER   := sed -e 's/^\*DIVIDER |$$/*DIVIDER \//' -e 's|\\/|/|g'
SLASH_DIVIDER := sed -e 's/^\*DIVIDER |$$/*DIVIDER \//'
SPEF_MISSED    = grep -E "^flat_spef: $(1), [0-9]+ nets,( at least)? [0-9]+ reader warnings \([1-9][0-9]* STA-1648 or STA-1650\)" $(2)
SPEF_REFUSED   = grep -E "flat_spef: [0-9]+ faults in $(1)$$" $(2)

# The check must fail on a copy of the views whose abstract lost the pin
# s_axis_tlast, and name that pin, and on a copy whose slow parasitics have
# the old divider. The timing model session of that corner must stop on "/"
# declared over the escaped names.
views-fault:
	rm -rf $(VIEWS_DIR)/fault
	$(call views_copy,$(VIEWS_DIR)/fault/lef)
	sed -i '/^  PIN s_axis_tlast$$/,/^  END s_axis_tlast$$/d' $(VIEWS_DIR)/fault/lef/meadowfoam.lef
	! VIEWS_CHECK_ONLY=1 VIEWS_DIR=$(VIEWS_DIR)/fault/lef $(OPENROAD) flow/scripts/views.tcl > $(VIEWS_DIR)/fault/lef/check.log 2>&1
	grep -x "views: meadowfoam.lef has no pin s_axis_tlast" $(VIEWS_DIR)/fault/lef/check.log
	grep -x "views: FAIL, 1 failures in $(VIEWS_DIR)/fault/lef" $(VIEWS_DIR)/fault/lef/check.log
	$(call views_copy,$(VIEWS_DIR)/fault/spef)
	rm $(VIEWS_DIR)/fault/spef/meadowfoam_slow.spef
	$(OLD_DIVIDER) $(VIEWS_DIR)/meadowfoam_slow.spef > $(VIEWS_DIR)/fault/spef/meadowfoam_slow.spef
	! VIEWS_CHECK_ONLY=1 VIEWS_DIR=$(VIEWS_DIR)/fault/spef $(OPENROAD) flow/scripts/views.tcl > $(VIEWS_DIR)/fault/spef/check.log 2>&1
	grep -x 'views: meadowfoam_slow.spef declares the divider "/", not "|"' $(VIEWS_DIR)/fault/spef/check.log
	grep -E "^views: meadowfoam_slow.spef has [0-9]+ lines with a slash that is not escaped$$" $(VIEWS_DIR)/fault/spef/check.log
	grep -E "^views: FAIL, [0-9]+ failures in $(VIEWS_DIR)/fault/spef$$" $(VIEWS_DIR)/fault/spef/check.log
	$(call views_copy,$(VIEWS_DIR)/fault/declared)
	rm $(VIEWS_DIR)/fault/declared/meadowfoam_slow.spef $(VIEWS_DIR)/fault/declared/meadowfoam_slow.lib
	$(SLASH_DIVIDER) $(VIEWS_DIR)/meadowfoam_slow.spef > $(VIEWS_DIR)/fault/declared/meadowfoam_slow.spef
	! VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR)/fault/declared VIEWS_CORNER=slow $(OPENROAD) flow/scripts/timing_model.tcl \
	  > $(VIEWS_DIR)/fault/declared/timing_model.log 2>&1
	$(call SPEF_MISSED,meadowfoam_slow.spef,$(VIEWS_DIR)/fault/declared/timing_model.log)
	$(call SPEF_REFUSED,meadowfoam_slow.spef,$(VIEWS_DIR)/fault/declared/timing_model.log)
	! test -e $(VIEWS_DIR)/fault/declared/meadowfoam_slow.lib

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

# The check must fail on a copy with a rotated macro, two swapped pins, the
# gain spares gone and one spare loose, and fail on exactly those, since a
# crash would fail it too.
check-floorplan-fault: $(CHECK_ODB)
	SOURCE_ODB=$(CHECK_ODB) $(OPENROAD) tests/cases/damaged_floorplan.tcl > $(LOG_DIR)/damaged.log 2>&1
	! CHECK_ODB=$(FLOW_DIR)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_damaged.log 2>&1
	grep "only R0 and MX are allowed" $(LOG_DIR)/check_damaged.log
	grep "out of order on the west edge" $(LOG_DIR)/check_damaged.log
	grep "spare cell spare_color_[0-9]*_nand_0 is not fixed" $(LOG_DIR)/check_damaged.log
	grep "gain: a register lies [0-9.]* um from the nearest spare cluster, over 150 um" $(LOG_DIR)/check_damaged.log
	grep "^check_floorplan: [0-9]* failures" $(LOG_DIR)/check_damaged.log
	SOURCE_ODB=$(CHECK_ODB) DAMAGED_ODB=$(FLOW_DIR)/crowded_wells.odb $(OPENROAD) tests/cases/crowded_wells.tcl > $(LOG_DIR)/crowded_wells.log 2>&1
	! CHECK_ODB=$(FLOW_DIR)/crowded_wells.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_crowded_wells.log 2>&1
	grep "apart, under 1.8 um (NW.b1)" $(LOG_DIR)/check_crowded_wells.log
	grep "stands 1.385 um from .*(NW.b1)" $(LOG_DIR)/check_crowded_wells.log
	grep "^check_floorplan: [0-9]* failures" $(LOG_DIR)/check_crowded_wells.log

# -----------------------------------------------------------------------------
# Sign-off command and continuous integration
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/meadowfoam.toml
SIGNOFF_DIR    := build/signoff
SIGNOFF_JOBS   ?=
SIGNOFF        := signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/function

EARLY_ODB ?= $(FLOW_DIR)/3_2_detail.odb

coverage:
	$(SIGNOFF) --only lock,design,coverage --out $(SIGNOFF_DIR)/coverage

early: $(EARLY_ODB)
	$(SIGNOFF) --early $(EARLY_ODB) --out $(SIGNOFF_DIR)/early

ci:
	bash scripts/ci.sh

# From a clean checkout to GDS, then the sign-off command and the own checks.
# It takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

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

.PHONY: clock-report check-resets check-resets-fault check-scan check-scan-offset check-scan-offset-reverse check-scan-offset-stated-reverse check-scan-fault check-scan-enable-fault check-scan-head-enable check-scan-head-fault check-scan-unchained-fault check-scan-floorplan-fault check-mbist check-mbist-fault bench-depth-fault

check-resets:
	scripts/reset_x_check

# A read response left without reset must fail the check on that port.
check-resets-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/reset_x_check tests/cases/reset_x_rresp_unreset.patch > $(OWN_DIR)/reset_x_fault.log 2>&1
	grep -m 1 "s_axil_rresp\[[01]\] is x" $(OWN_DIR)/reset_x_fault.log
	grep "^reset_x_check: FAIL, [0-9]* unknown samples on control outputs" $(OWN_DIR)/reset_x_fault.log

# A copy with two more stages in color reconstruction must fail the workload
# run on that unit's depth alone.
bench-depth-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/bench_run --patch tests/cases/color_recon_deeper.patch +test=workload > $(OWN_DIR)/bench_depth_fault.log 2>&1
	grep "color reconstruction took 13 clocks from window to RGB, limit 12" $(OWN_DIR)/bench_depth_fault.log
	grep -x "BENCH FAIL (1 errors)" $(OWN_DIR)/bench_depth_fault.log

.PHONY: check-gate-equivalence check-gate-equivalence-fault

check-gate-equivalence:
	scripts/gate_equivalence

# A copy whose window gate ignores the unit enable must fail on the window
# registers of every unit.
check-gate-equivalence-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/gate_equivalence tests/cases/gate_enable_dropped.patch > $(OWN_DIR)/gate_equivalence_fault.log 2>&1
	grep -E "^gate_equivalence: color_recon: u_window\.newest_pos(\.[0-9]+)? differs from release 1\.0$$" $(OWN_DIR)/gate_equivalence_fault.log
	grep -x "gate_equivalence: FAIL, 3 of 3 units not proved equal to release 1.0" $(OWN_DIR)/gate_equivalence_fault.log

check-scan:
	scripts/scan_shift $(SCAN_ODB)

# The clock ports a quarter period apart in the order that the chains cross
# them, tck first, then clk, then axil_aclk, so that each lockup latch holds
# its bit against the later capture.
check-scan-offset:
	scripts/scan_shift $(SCAN_ODB) --offsets 10 20 0

# The reverse order, axil_aclk first and tck last, puts the falling edge of
# tck after the next change of scan_in. The latches ahead of the TAP's
# falling-edge flip-flop at the head of chain 0 must keep it on the bit of
# the tck rising edge before.
check-scan-offset-reverse:
	scripts/scan_shift $(SCAN_ODB) --offsets 10 0 20

# The reverse order at half the skew that the specification states for it,
# tck a quarter period after axil_aclk
check-scan-offset-stated-reverse:
	scripts/scan_shift $(SCAN_ODB) --offsets 5 0 10

# A copy with chain 3 cut at its first flip-flop must fail on that chain.
check-scan-fault:
	@mkdir -p $(OWN_DIR)
	SOURCE_ODB=$(SCAN_ODB) CUT_ODB=$(OWN_DIR)/scan_cut.odb $(OWN_ROAD) tests/cases/cut_scan_chain.tcl > $(OWN_DIR)/scan_cut_make.log 2>&1
	! scripts/scan_shift $(OWN_DIR)/scan_cut.odb > $(OWN_DIR)/scan_cut.log 2>&1
	grep -x "scan_shift: chain 3: pattern never arrives intact" $(OWN_DIR)/scan_cut.log
	grep -x "scan_shift: FAIL" $(OWN_DIR)/scan_cut.log

# scan_enable low for one shift cycle must fail the bench's enable check.
check-scan-enable-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/scan_shift $(SCAN_ODB) --drop-enable 600 > $(OWN_DIR)/scan_enable_drop.log 2>&1
	grep -m 1 "^scan_shift: scan_enable low at [0-9.]* ns, clk rising$$" $(OWN_DIR)/scan_enable_drop.log
	grep -m 1 "^scan_shift: SCE low at [0-9.]* ns on the first stage of the TAP request synchronizer$$" $(OWN_DIR)/scan_enable_drop.log
	grep -x "scan_shift: FAIL" $(OWN_DIR)/scan_enable_drop.log

# The same drop with tck half a period late. The drop fails the run, but the
# head of chain 0 must take the low enable on the clock after the tck rising
# edge that saw it, and on no other.
check-scan-head-enable:
	@mkdir -p $(OWN_DIR)
	! scripts/scan_shift $(SCAN_ODB) --offsets 10 0 20 --drop-enable 600 > $(OWN_DIR)/scan_head_enable.log 2>&1
	grep -m 1 "^scan_shift: scan_enable low at [0-9.]* ns, tck falling$$" $(OWN_DIR)/scan_head_enable.log
	grep -E "^scan_shift: chain 0 head took the scan_enable of the tck rising edge before at ([0-9]+) of \1 clocks$$" $(OWN_DIR)/scan_head_enable.log

# A copy without the two head latches must shift chain 0 one bit short with
# tck half a period late, and give the head the enable of the next cycle.
check-scan-head-fault:
	@mkdir -p $(OWN_DIR)
	SOURCE_ODB=$(SCAN_ODB) UNLATCHED_ODB=$(OWN_DIR)/scan_unlatched.odb $(OWN_ROAD) tests/cases/unlatched_head.tcl > $(OWN_DIR)/scan_unlatched_make.log 2>&1
	! scripts/scan_shift $(OWN_DIR)/scan_unlatched.odb --offsets 10 0 20 > $(OWN_DIR)/scan_unlatched.log 2>&1
	awk '/^scan_shift: chain 0: [0-9]+ flip-flops shift, [0-9]+ stitched$$/ { short = ($$4 == $$7 - 1) } END { exit !short }' $(OWN_DIR)/scan_unlatched.log
	grep -x "scan_shift: FAIL" $(OWN_DIR)/scan_unlatched.log
	! scripts/scan_shift $(OWN_DIR)/scan_unlatched.odb --offsets 10 0 20 --drop-enable 600 > $(OWN_DIR)/scan_unlatched_drop.log 2>&1
	grep -m 1 "^scan_shift: SCE of the chain 0 head at [0-9.]* ns is not the scan_enable of the tck rising edge before$$" $(OWN_DIR)/scan_unlatched_drop.log

# A copy with the IN_STALL flag taken off its chain must fail on that
# register alone.
check-scan-unchained-fault:
	@mkdir -p $(OWN_DIR)
	SOURCE_ODB=$(SCAN_ODB) UNCHAINED_ODB=$(OWN_DIR)/scan_unchained.odb $(OWN_ROAD) tests/cases/unchained_register.tcl > $(OWN_DIR)/scan_unchained_make.log 2>&1
	! scripts/scan_shift $(OWN_DIR)/scan_unchained.odb > $(OWN_DIR)/scan_unchained.log 2>&1
	grep -x 'scan_shift: off the chains: u_stream_in/in_stall$$_DFF_PN0_' $(OWN_DIR)/scan_unchained.log
	grep -E "^scan_shift: FAIL, 1 of [0-9]+ registers are on no chain$$" $(OWN_DIR)/scan_unchained.log

# The floorplan check traces the chains too, through the head latches of
# chain 0. Chain 3 cut and the IN_STALL flag off its chain must fail it,
# each naming that fault. Taking the flag off its chain can also leave the
# chains more than one register apart (run R11: chain 0 has 1,071), which
# the check reports as well.
check-scan-floorplan-fault:
	@mkdir -p $(OWN_DIR)
	SOURCE_ODB=$(SCAN_ODB) CUT_ODB=$(OWN_DIR)/scan_cut.odb $(OWN_ROAD) tests/cases/cut_scan_chain.tcl > $(OWN_DIR)/scan_cut_make.log 2>&1
	! CHECK_ODB=$(OWN_DIR)/scan_cut.odb $(OWN_ROAD) scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan_cut.log 2>&1
	grep -x "FAIL: chain 3 breaks after scan_in" $(OWN_DIR)/floorplan_cut.log
	grep -E "^chain lengths: [1-9][0-9]* [1-9][0-9]* [1-9][0-9]* 0 [1-9][0-9]* [1-9][0-9]* [1-9][0-9]* [1-9][0-9]*$$" $(OWN_DIR)/floorplan_cut.log
	SOURCE_ODB=$(SCAN_ODB) UNCHAINED_ODB=$(OWN_DIR)/scan_unchained.odb $(OWN_ROAD) tests/cases/unchained_register.tcl > $(OWN_DIR)/scan_unchained_make.log 2>&1
	! CHECK_ODB=$(OWN_DIR)/scan_unchained.odb $(OWN_ROAD) scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan_unchained.log 2>&1
	grep -x "FAIL: 1 scan flip-flops are in no chain" $(OWN_DIR)/floorplan_unchained.log
	grep -E "^check_floorplan: [1-9][0-9]* failures in " $(OWN_DIR)/floorplan_unchained.log

CLOCK_ODB ?= build/final/meadowfoam.odb

# Insertion delay and skew per clock, and the spread at each port interface
clock-report: $(CLOCK_ODB)
	CLOCK_ODB=$(CLOCK_ODB) $(OWN_ROAD) scripts/clock_report.tcl

# Buffers, gates, wire, capacitance and power of the clock trees, with the
# switching of CLOCK_VCD where given (scripts/power_activity writes it)
.PHONY: clock-tree clock-tree-image tree-timing tree-timing-fault

clock-tree: $(CLOCK_ODB)
	CLOCK_ODB=$(CLOCK_ODB) $(if $(CLOCK_VCD),CLOCK_VCD=$(CLOCK_VCD)) $(OWN_ROAD) scripts/clock_tree_figures.tcl

# Picture of the clk tree: the top tree down to the gates and branch roots in
# red, the trees below them in blue, the gates as green squares
CLOCK_IMAGE ?= $(FLOW_DIR)/clock_tree.png

clock-tree-image: $(CLOCK_ODB)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SEGMENTS=$(FLOW_DIR)/clock_tree_segments.txt $(OWN_ROAD) scripts/clock_tree_segments.tcl
	$(PYTHON_EXE) scripts/clock_tree_image.py $(FLOW_DIR)/clock_tree_segments.txt $(CLOCK_IMAGE)

# Worst setup and hold path of each mode at the slow and fast corners before
# routing, each mode from its own files, on the parasitics that the database
# allows. Every mode and corner must print both paths.
tree-timing: $(CLOCK_ODB)
	@mkdir -p $(OWN_DIR)
	@for mode in func shift bist; do for corner in slow fast; do \
	  TIMING_ODB=$(CLOCK_ODB) TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OWN_ROAD) scripts/tree_timing.tcl > $(OWN_DIR)/tree_timing_$${mode}_$$corner.log 2>&1; \
	  grep "^tree_timing" $(OWN_DIR)/tree_timing_$${mode}_$$corner.log; \
	  grep -q "^tree_timing: $$mode *$$corner hold" $(OWN_DIR)/tree_timing_$${mode}_$$corner.log || exit 1; \
	done; done

# Without a database every session must stop.
tree-timing-fault:
	@mkdir -p $(OWN_DIR)
	! $(MAKE) --no-print-directory tree-timing CLOCK_ODB=Makefile

# Skew between the clk and axil_aclk pins that the block tolerates, from the
# crossing paths' slack, one corner a session, on the hand-off views'
# parasitics (make views first). Each corner and mode must print its bounds.
CLOCK_PAIR_DIR ?= build/clock_pair

clock-pair-skew: $(CLOCK_ODB)
	@mkdir -p $(CLOCK_PAIR_DIR)
	@for mode in func bist; do for corner in slow typ fast; do \
	  CLOCK_PAIR_ODB=$(CLOCK_ODB) CLOCK_PAIR_MODE=$$mode CLOCK_PAIR_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    $(OWN_ROAD) scripts/clock_pair_skew.tcl > $(CLOCK_PAIR_DIR)/$${mode}_$${corner}.log 2>&1; \
	  grep "^clock_pair_skew:\|^flat_spef:" $(CLOCK_PAIR_DIR)/$${mode}_$${corner}.log; \
	  grep -q "^clock_pair_skew: $$mode $$corner axil_aclk may lag clk by" $(CLOCK_PAIR_DIR)/$${mode}_$${corner}.log || exit 1; \
	done; done

# Without the views' parasitics the report must stop, not print a bound, and
# so must it where the slow parasitics declare "/" over their escaped names.
clock-pair-skew-fault: $(CLOCK_ODB)
	! $(MAKE) --no-print-directory clock-pair-skew VIEWS_DIR=$(CLOCK_PAIR_DIR)/no_views CLOCK_PAIR_DIR=$(CLOCK_PAIR_DIR)/fault
	@mkdir -p $(CLOCK_PAIR_DIR)/declared
	$(SLASH_DIVIDER) $(VIEWS_DIR)/meadowfoam_slow.spef > $(CLOCK_PAIR_DIR)/declared/meadowfoam_slow.spef
	! $(MAKE) --no-print-directory clock-pair-skew VIEWS_DIR=$(CLOCK_PAIR_DIR)/declared CLOCK_PAIR_DIR=$(CLOCK_PAIR_DIR)/fault_declared
	$(call SPEF_MISSED,meadowfoam_slow.spef,$(CLOCK_PAIR_DIR)/fault_declared/func_slow.log)
	! grep "^clock_pair_skew: func slow axil_aclk may lag" $(CLOCK_PAIR_DIR)/fault_declared/func_slow.log

# Every mode and corner must allow axil_aclk at least 0.25 ns of lag and of
# lead on clk, from the logs of make clock-pair-skew.
check-clock-pair-window:
	scripts/clock_pair_window $(CLOCK_PAIR_DIR) 0.25

# Release 1.0's bounds, 0.138 ns of lag at the fast corner, must fail.
check-clock-pair-window-fault:
	@mkdir -p $(CLOCK_PAIR_DIR)/release_1_0
	@for mode in func bist; do for corner in slow typ fast; do \
	  grep "^clock_pair_skew: $$mode $$corner " tests/cases/clock_pair_r5.txt > $(CLOCK_PAIR_DIR)/release_1_0/$${mode}_$${corner}.log; \
	done; done
	! scripts/clock_pair_window $(CLOCK_PAIR_DIR)/release_1_0 0.25 > $(CLOCK_PAIR_DIR)/release_1_0/check.log
	grep -x "clock_pair_window: func fast: lag of 0.138 ns is under 0.25 ns" $(CLOCK_PAIR_DIR)/release_1_0/check.log
	grep -x "clock_pair_window: FAIL, 2 bounds missing or under 0.25 ns" $(CLOCK_PAIR_DIR)/release_1_0/check.log

# Current through each supply tap in both peak cases at 1.25 times peak, from
# the solutions of make ir-check (both cases) on the abstract's taps.
tap-currents:
	$(PYTHON_EXE) scripts/tap_currents.py $(VIEWS_DIR)/meadowfoam.lef build/power/ir
	$(PYTHON_EXE) scripts/tap_currents.py $(VIEWS_DIR)/meadowfoam.lef build/power/ir_mbist

# An abstract without the VSS taps must stop the report.
tap-currents-fault:
	@mkdir -p build/power/fault
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(VIEWS_DIR)/meadowfoam.lef > build/power/fault/no_vss.lef
	! $(PYTHON_EXE) scripts/tap_currents.py build/power/fault/no_vss.lef build/power/ir > build/power/fault/tap_currents.log
	grep -x "tap_currents: build/power/fault/no_vss.lef has no TopMetal1 tap of VSS" build/power/fault/tap_currents.log

# A solution whose load names no extracted parasitics must stop the report.
tap-currents-spef-fault:
	@mkdir -p build/power/fault/ir_estimated
	cp build/power/ir/VDD.current.csv build/power/ir/VSS.current.csv build/power/fault/ir_estimated/
	grep -v "^parasitics" build/power/ir/load.txt > build/power/fault/ir_estimated/load.txt
	! $(PYTHON_EXE) scripts/tap_currents.py $(VIEWS_DIR)/meadowfoam.lef build/power/fault/ir_estimated > build/power/fault/tap_currents_estimated.log
	grep -x "tap_currents: build/power/fault/ir_estimated/load.txt has no parasitics" build/power/fault/tap_currents_estimated.log

# -----------------------------------------------------------------------------
# Capacitance that the repair rounds' parasitics carry
# -----------------------------------------------------------------------------

# A report, not a check: flow/scripts/extract.tcl itself on RC_ODB, and a
# nominal extraction of the same database, compared net by net
# (scripts/adjust_rc_report). Its -fault variant gives the report a fast file
# without nets, which must stop it.
RC_ODB ?= $(FLOW_DIR)/6_final.odb
RC_DIR ?= build/adjust_rc

adjust-rc-report:
	@mkdir -p $(RC_DIR)
	EXTRACT_ODB=$(RC_ODB) EXTRACT_SPEF=$(RC_DIR)/repair $(OWN_ROAD) flow/scripts/extract.tcl \
	  > $(RC_DIR)/extract.log 2>&1 || (tail -n 20 $(RC_DIR)/extract.log; exit 1)
	RC_ODB=$(RC_ODB) RC_SPEF=$(RC_DIR)/nominal.spef $(OWN_ROAD) scripts/adjust_rc_nominal.tcl \
	  > $(RC_DIR)/nominal.log 2>&1 || (tail -n 20 $(RC_DIR)/nominal.log; exit 1)
	python3 scripts/adjust_rc_report $(RC_DIR)/nominal.spef $(RC_DIR)/repair_slow.spef \
	  $(RC_DIR)/repair_fast.spef | tee $(RC_DIR)/report.txt

adjust-rc-report-fault:
	@mkdir -p $(RC_DIR)/fault
	sed '/^\*D_NET/,$$d' $(RC_DIR)/repair_fast.spef > $(RC_DIR)/fault/no_nets.spef
	! python3 scripts/adjust_rc_report $(RC_DIR)/nominal.spef $(RC_DIR)/repair_slow.spef \
	  $(RC_DIR)/fault/no_nets.spef > $(RC_DIR)/fault/report.log 2>&1
	grep -x "adjust_rc_report: $(RC_DIR)/fault/no_nets.spef holds no nets" $(RC_DIR)/fault/report.log

# Worst setup and hold path of every mode and corner of a routed database,
# timed as final.tcl times the flow's last stage (extracted parasitics, each
# mode's constraints resolved at each corner), for comparison with the
# sign-off command's slack check.
VIEW_ODB ?= $(FLOW_DIR)/6_final.odb
VIEW_LOG ?= $(LOG_DIR)/view_timing.log

.PHONY: view-timing

view-timing:
	@mkdir -p $(LOG_DIR)
	VIEW_NAME=view VIEW_ODB=$(VIEW_ODB) $(OPENROAD) flow/scripts/view_timing.tcl > $(VIEW_LOG) 2>&1 \
	  || (tail -n 20 $(VIEW_LOG); exit 1)
	grep "^Worst " $(VIEW_LOG)

check-mbist:
	scripts/mbist_netlist $(SCAN_ODB)

# Stuck bits in macros 0, 5 and 9 must set exactly those FAIL bits, and must
# fail a run that expects none.
check-mbist-fault:
	@mkdir -p $(OWN_DIR)
	scripts/mbist_netlist $(SCAN_ODB) --fault-mask $(FAULT_MASK)
	! scripts/mbist_netlist $(SCAN_ODB) --fault-mask $(FAULT_MASK) --expect 0 > $(OWN_DIR)/mbist_fault.log 2>&1
	grep -x "mbist_netlist: FAIL bits 1000100001, expected 0000000000" $(OWN_DIR)/mbist_fault.log

# Unit testbench of the three line buffers, five runs on the RTL
.PHONY: check-linebuf check-linebuf-fault

check-linebuf:
	scripts/linebuf_check

# A slot taken from the row counter must fail the frame height and flush line
# runs at each frame that starts off a multiple of the slot count, and one
# address for all macros of a buffer must fail both odd-length line runs at
# the half word.
check-linebuf-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/linebuf_check --patch tests/cases/linebuf_row_slot.patch > $(OWN_DIR)/linebuf_row_slot.log 2>&1
	grep -E -x "linebuf_check: heights: BENCH FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/linebuf_row_slot.log
	grep -x "linebuf_check: heights: ERROR merged: line 5 written into slot 0 (merged u_lower_even word 0), its slot is 1" $(OWN_DIR)/linebuf_row_slot.log
	grep -x "linebuf_check: heights: ERROR merged: line 11 written into slot 0 (merged u_lower_even word 0), its slot is 3" $(OWN_DIR)/linebuf_row_slot.log
	grep -x "linebuf_check: heights: ERROR merged: line 1289 written into slot 0 (merged u_lower_even word 0), its slot is 1" $(OWN_DIR)/linebuf_row_slot.log
	grep -E -x "linebuf_check: flush: BENCH FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/linebuf_row_slot.log
	grep -x "linebuf_check: flush: ERROR merged: line 9 written into slot 0 (merged u_lower_even word 0), its slot is 1" $(OWN_DIR)/linebuf_row_slot.log
	grep -x "linebuf_check: flush: ERROR merged: line 19 written into slot 0 (merged u_lower_even word 0), its slot is 3" $(OWN_DIR)/linebuf_row_slot.log
	grep -x "linebuf_check: flush: ERROR merged: line 30 written into slot 0 (merged u_lower_even word 0), its slot is 2" $(OWN_DIR)/linebuf_row_slot.log
	! scripts/linebuf_check --patch tests/cases/linebuf_shared_address.patch > $(OWN_DIR)/linebuf_shared_address.log 2>&1
	grep -E -x "linebuf_check: odd_lines: BENCH FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/linebuf_shared_address.log
	grep -E -m 1 -x "linebuf_check: odd_lines: ERROR raw u_hg_even: half word write of word 0 at [0-9.]+ ns, expected half word write of word 4" $(OWN_DIR)/linebuf_shared_address.log
	grep -E -m 1 -x "linebuf_check: odd_lines: ERROR raw u_hg_[a-z]+: half word write of word 0 at [0-9.]+ ns, expected half word write of word 479" $(OWN_DIR)/linebuf_shared_address.log
	grep -E -m 1 -x "linebuf_check: odd_lines: ERROR [a-z]+ u_[a-z_]+ word 479 read for row n-[1-4] of line [0-9]+ holds no line, not line [0-9]+" $(OWN_DIR)/linebuf_shared_address.log
	grep -E -x "linebuf_check: odd_gaps: BENCH FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/linebuf_shared_address.log
	grep -E -m 1 -x "linebuf_check: odd_gaps: ERROR raw u_hg_even: half word write of word 0 at [0-9.]+ ns, expected half word write of word 4" $(OWN_DIR)/linebuf_shared_address.log
	grep -E -m 1 -x "linebuf_check: odd_gaps: ERROR raw u_hg_[a-z]+: half word write of word 0 at [0-9.]+ ns, expected half word write of word 479" $(OWN_DIR)/linebuf_shared_address.log
	grep -E -m 1 -x "linebuf_check: odd_gaps: ERROR [a-z]+ u_[a-z_]+ word 479 read for row n-[1-4] of line [0-9]+ holds no line, not line [0-9]+" $(OWN_DIR)/linebuf_shared_address.log

# TAP testbench of MBIST requests across rst_n with tck stopped, eight runs
# on the RTL
.PHONY: check-tap-reset check-tap-reset-fault check-tap-reset-held-fault

check-tap-reset:
	scripts/tap_reset_check

# With the handshake reset by rst_n, a request that still stands at the
# release must start a second run. The TAP drops it on the third rising tck
# edge in Run-Test/Idle, so the stops after zero to two edges fail, as does
# a run cut by rst_n, and the stops after three and four edges pass. A new
# request raised in rst_n behind an open handshake is served by that copy.
check-tap-reset-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/tap_reset_check --patch tests/cases/tap_reset_unmended.patch > $(OWN_DIR)/tap_reset_unmended.log 2>&1
	grep -E -x "tap_reset_check: CASE stop_0: FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: ERROR stop_0: MBIST_STATUS 00000001 200 clk after the rst_n release, expected 00000000" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: ERROR stop_0: 2 runs by 200 clk after the rst_n release, expected 1" $(OWN_DIR)/tap_reset_unmended.log
	grep -E -x "tap_reset_check: CASE stop_1: FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: ERROR stop_1: MBIST_STATUS 00000001 200 clk after the rst_n release, expected 00000000" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: ERROR stop_1: 2 runs by 200 clk after the rst_n release, expected 1" $(OWN_DIR)/tap_reset_unmended.log
	grep -E -x "tap_reset_check: CASE stop_2: FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: ERROR stop_2: MBIST_STATUS 00000001 200 clk after the rst_n release, expected 00000000" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: ERROR stop_2: 2 runs by 200 clk after the rst_n release, expected 1" $(OWN_DIR)/tap_reset_unmended.log
	grep -E -x "tap_reset_check: CASE stop_3: PASS in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -E -x "tap_reset_check: CASE stop_4: PASS in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -E -x "tap_reset_check: CASE request_in_reset: PASS in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -E -x "tap_reset_check: CASE second_request_in_reset: PASS in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -E -x "tap_reset_check: CASE run_in_reset: FAIL \([0-9]+ errors\) in [0-9.]+ s" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: ERROR run_in_reset: 2 runs by 200 clk after the rst_n release, expected 1" $(OWN_DIR)/tap_reset_unmended.log
	grep -x "tap_reset_check: FAIL, 4 of 8 runs failed" $(OWN_DIR)/tap_reset_unmended.log

# An acknowledge that holds through the core reset, with no pending flag,
# must lose a second request raised in the reset.
check-tap-reset-held-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/tap_reset_check --patch tests/cases/tap_reset_held_acknowledge.patch > $(OWN_DIR)/tap_reset_held.log 2>&1
	grep -x "tap_reset_check: ERROR second_request_in_reset: no run started within 64 clk of the rst_n release" $(OWN_DIR)/tap_reset_held.log
	grep -x "tap_reset_check: FAIL, 1 of 8 runs failed" $(OWN_DIR)/tap_reset_held.log

# Register tests of the testbench on the final netlist. Release 1.1's final
# database, without IN_STALL and with ID 0x4D460100, put in BASE_DIR, must
# fail the identification and input stall tests.
REGISTER_ODB      ?= $(FLOW_DIR)/6_final.odb
REGISTER_BASE_ODB ?= $(BASE_DIR)/6_final.odb

.PHONY: check-registers check-registers-fault
.PHONY: adjust-rc-report adjust-rc-report-fault

check-registers:
	scripts/register_netlist $(REGISTER_ODB) --work $(OWN_DIR)/registers

check-registers-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/register_netlist $(REGISTER_BASE_ODB) --work $(OWN_DIR)/registers_base > $(OWN_DIR)/registers_fault.log 2>&1
	grep "identification: ID 4d460100, expected 4d460101" $(OWN_DIR)/registers_fault.log
	grep "in_stall one clock: one-clock stall: IN_STALL 0, expected 1" $(OWN_DIR)/registers_fault.log
	grep "in_stall clear sweep: stall at offset 0 from its clearing edge reported 0 times" $(OWN_DIR)/registers_fault.log
	grep -x "register_netlist: FAIL, 2 runs on $(REGISTER_BASE_ODB), not all passed" $(OWN_DIR)/registers_fault.log

# -----------------------------------------------------------------------------
# Mask comparison of a metal-only release
# -----------------------------------------------------------------------------

# Flattened XOR of the base release's GDS and the new one on every layer,
# with the changed layers and their areas; it fails when a layer outside
# the metal and via masks differs or a cell is placed otherwise (about 80 s
# on 3 processes). The fault variant passes a copy with one more Metal2
# rectangle and must fail on a copy with one standard cell moved.
BASE_GDS     ?= $(BASE_DIR)/meadowfoam.gds
NEW_GDS      ?= $(FINAL_DIR)/meadowfoam.gds
MASK_DIR     ?= $(OWN_DIR)/mask_diff
MASK_THREADS := 3

.PHONY: mask-diff mask-diff-fault

mask-diff:
	@mkdir -p $(MASK_DIR)
	$(PYTHON_EXE) scripts/mask_diff.py --threads $(MASK_THREADS) $(BASE_GDS) $(NEW_GDS) > $(MASK_DIR)/mask_diff.log 2>&1 \
	  || (cat $(MASK_DIR)/mask_diff.log; exit 1)
	cat $(MASK_DIR)/mask_diff.log

mask-diff-fault:
	@mkdir -p $(MASK_DIR)/fault
	$(PYTHON_EXE) tests/cases/extra_metal2.py $(BASE_GDS) $(MASK_DIR)/fault/extra_metal2.gds
	$(PYTHON_EXE) scripts/mask_diff.py --threads $(MASK_THREADS) $(BASE_GDS) $(MASK_DIR)/fault/extra_metal2.gds > $(MASK_DIR)/fault/extra_metal2.log 2>&1 \
	  || (cat $(MASK_DIR)/fault/extra_metal2.log; exit 1)
	grep -E "^10/0 +Metal2\.drawing +metal +20\.0000 +1 +0 " $(MASK_DIR)/fault/extra_metal2.log
	grep -x "mask_diff: changed layers: Metal2.drawing (10/0)" $(MASK_DIR)/fault/extra_metal2.log
	$(PYTHON_EXE) tests/cases/moved_cell.py $(BASE_GDS) $(MASK_DIR)/fault/moved_cell.gds
	! $(PYTHON_EXE) scripts/mask_diff.py --threads $(MASK_THREADS) $(BASE_GDS) $(MASK_DIR)/fault/moved_cell.gds > $(MASK_DIR)/fault/moved_cell.log 2>&1
	grep -E "^mask_diff: [0-9]+ layers? outside the metal and via masks differ: Activ\.drawing \(1/0\), GatPoly\.drawing \(5/0\), Cont\.drawing \(6/0\)" $(MASK_DIR)/fault/moved_cell.log
	grep -E "^mask_diff: only in base: sg13g2_[a-z0-9_]+ R0 at " $(MASK_DIR)/fault/moved_cell.log
	grep -x "mask_diff: FAIL" $(MASK_DIR)/fault/moved_cell.log

# Metal density of the routed GDS against the kit's global and 800 um window
# rules, as routed and after the kit's own fill (about 8 minutes). A copy
# with a 700 um Metal5 square must fail the window maximum.
DENSITY_GDS ?= $(FINAL_DIR)/meadowfoam.gds
DENSITY_DIR := $(OWN_DIR)/density

.PHONY: metal-density metal-density-fault

metal-density:
	$(PYTHON_EXE) scripts/metal_density.py $(DENSITY_GDS) $(DENSITY_DIR)

metal-density-fault:
	@mkdir -p $(DENSITY_DIR)
	$(PYTHON_EXE) tests/cases/dense_metal5.py $(DENSITY_GDS) $(DENSITY_DIR)/dense_metal5.gds
	! $(PYTHON_EXE) scripts/metal_density.py $(DENSITY_DIR)/dense_metal5.gds $(DENSITY_DIR)/fault > $(DENSITY_DIR)/dense_metal5.log 2>&1
	grep -E "^metal_density: M5Fil.k Metal5 window at .* above the maximum of 75%, which fill cannot cure$$" $(DENSITY_DIR)/dense_metal5.log
	grep -x "metal_density: FAIL" $(DENSITY_DIR)/dense_metal5.log

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# The block's fill: decap cells in place of filler cells, then Activ fill
# outside the cells and metal fill on Metal1 to Metal4 and TopMetal1 in
# the GDS streamed from that database. The metal fill keeps clear of every
# clock net and of every net under FILL_GUARD_NS of setup slack in any mode,
# taken from the routed database, so FILL_ODB must be the database that
# wrote FILL_GDS. The filled database, DEF, netlist and GDS are written to
# FILL_DIR.
FILL_GDS         ?= $(FINAL_DIR)/meadowfoam.gds
FILL_ODB         ?= $(FINAL_DIR)/meadowfoam.odb
FILL_DIR         ?= build/fill
FILL_GUARD_NS    ?= 0.6
FILL_MODES       := func shift bist
FILL_ROAD        := openroad -no_init -no_splash -exit
FILL_DRC         := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILL_DRC_THREADS ?= 4
FILL_LIBRARY     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

.PHONY: metal-fill metal-fill-cells-fault metal-fill-spef-fault check-metal-fill check-metal-fill-fault
.PHONY: metal-fill-timing metal-fill-timing-fault metal-fill-timing-spef-fault
.PHONY: metal-fill-drc metal-fill-drc-judge metal-fill-drc-fault

# About 7 minutes: the unfilled block's parasitics and the guarded nets of
# each mode, the decap cells and the database with them, its GDS, then the
# fill
metal-fill:
	@mkdir -p $(FILL_DIR)
	FILL_ODB=$(FILL_ODB) FILL_BOXES= FILL_SPEF=$(FILL_DIR)/unfilled \
	  $(FILL_ROAD) -threads 4 scripts/metal_fill_extract.tcl > $(FILL_DIR)/extract.log 2>&1 \
	  || (tail -n 20 $(FILL_DIR)/extract.log; exit 1)
	pids=""; for mode in $(FILL_MODES); do \
	  FILL_MODE=$$mode FILL_ODB=$(FILL_ODB) FILL_SPEF=$(FILL_DIR)/unfilled_slow.spef \
	    FILL_GUARD_NS=$(FILL_GUARD_NS) FILL_NETS=$(FILL_DIR)/nets_$$mode.txt \
	    $(FILL_ROAD) -threads 1 scripts/metal_fill_nets.tcl > $(FILL_DIR)/nets_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	@grep -h "^flat_spef: \|^metal_fill_nets: " $(FILL_DIR)/nets_*.log
	$(PYTHON_EXE) scripts/metal_fill_cells.py $(FILL_GDS) $(FILL_LIBRARY) $(FILL_DIR)/decaps.txt
	FILL_ODB=$(FILL_ODB) FILL_SWAPS=$(FILL_DIR)/decaps.txt FILL_OUT=$(FILL_DIR) \
	  $(FILL_ROAD) -threads 4 scripts/metal_fill_cells.tcl > $(FILL_DIR)/cells.log 2>&1 \
	  || (tail -n 20 $(FILL_DIR)/cells.log; exit 1)
	@grep -h "^metal_fill_cells: " $(FILL_DIR)/cells.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(FILL_DIR)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef \
	  --reference-dir $(FILL_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=meadowfoam -rd in_def=$(FILL_DIR)/meadowfoam.def \
	  -rd in_files="$(FILL_LIBRARY) $(SRAM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(FILL_DIR)/klayout.lyt \
	  -rd out_file=$(FILL_DIR)/routed.gds -r $(FLOW_HOME)/util/def2stream.py > $(FILL_DIR)/stream.log 2>&1 \
	  || (tail -n 20 $(FILL_DIR)/stream.log; exit 1)
	@grep -q "No orphan cells" $(FILL_DIR)/stream.log
	$(PYTHON_EXE) scripts/metal_fill.py $(FILL_DIR)/routed.gds $(FILL_DIR)/meadowfoam.gds \
	  --guard $(foreach mode,$(FILL_MODES),$(FILL_DIR)/nets_$(mode).txt) --boxes $(FILL_DIR)/fill_boxes.txt

# A list that names a filler cell one site away from where it stands must
# stop the replacement (after make metal-fill).
metal-fill-cells-fault:
	@mkdir -p $(FILL_DIR)/fault
	awk 'NR == 1 { $$3 = sprintf("%.3f", $$3 + 0.48) } { print }' $(FILL_DIR)/decaps.txt > $(FILL_DIR)/fault/decaps.txt
	! FILL_ODB=$(FILL_ODB) FILL_SWAPS=$(FILL_DIR)/fault/decaps.txt FILL_OUT=$(FILL_DIR)/fault \
	  $(FILL_ROAD) -threads 4 scripts/metal_fill_cells.tcl > $(FILL_DIR)/fault/cells.log 2>&1
	grep -E "metal_fill_cells: no sg13g2_fill_[48] at \([0-9.]+, [0-9.]+\) um in the database" $(FILL_DIR)/fault/cells.log

# The guarded nets of func must not be drawn from a copy of the unfilled
# parasitics with the old divider, nor from one that declares "/" over the
# escaped names (after make metal-fill).
metal-fill-spef-fault:
	@mkdir -p $(FILL_DIR)/fault
	$(OLD_DIVIDER) $(FILL_DIR)/unfilled_slow.spef > $(FILL_DIR)/fault/old_slow.spef
	$(SLASH_DIVIDER) $(FILL_DIR)/unfilled_slow.spef > $(FILL_DIR)/fault/declared_slow.spef
	for copy in old declared; do \
	  ! FILL_MODE=func FILL_ODB=$(FILL_ODB) FILL_SPEF=$(FILL_DIR)/fault/$${copy}_slow.spef \
	    FILL_GUARD_NS=$(FILL_GUARD_NS) FILL_NETS=$(FILL_DIR)/fault/nets_func_$$copy.txt \
	    $(FILL_ROAD) -threads 1 scripts/metal_fill_nets.tcl > $(FILL_DIR)/fault/nets_func_$$copy.log 2>&1 || exit 1; \
	done
	$(call SPEF_REFUSED,old_slow.spef,$(FILL_DIR)/fault/nets_func_old.log)
	$(call SPEF_MISSED,declared_slow.spef,$(FILL_DIR)/fault/nets_func_declared.log)
	$(call SPEF_REFUSED,declared_slow.spef,$(FILL_DIR)/fault/nets_func_declared.log)

# Every density minimum and maximum of the kit, Activ and GatPoly among them,
# over the block and in every 800 um window, on the filled GDS (up to 4
# minutes)
check-metal-fill:
	$(PYTHON_EXE) scripts/metal_density.py --filled $(FILL_DIR)/meadowfoam.gds $(FILL_DIR)/density

# The routed block without fill misses Mn.j, MnFil.h and AFil.g.
check-metal-fill-fault:
	@mkdir -p $(FILL_DIR)
	! $(PYTHON_EXE) scripts/metal_density.py --filled $(FILL_GDS) $(FILL_DIR)/fault > $(FILL_DIR)/unfilled.log 2>&1
	grep -x "metal_density: M2.j Metal2 block is [0-9.]*%, below the minimum of 35%" $(FILL_DIR)/unfilled.log
	grep -E "^metal_density: M2Fil.h Metal2 window at .* below the minimum of 25%$$" $(FILL_DIR)/unfilled.log
	grep -x "metal_density: AFil.g Activ block is [0-9.]*%, below the minimum of 35%" $(FILL_DIR)/unfilled.log
	grep -x "metal_density: FAIL" $(FILL_DIR)/unfilled.log

# Worst paths of each mode without and with the fill, drawn as a grounded
# net (an upper bound), on the filled database after make metal-fill; about
# 4 minutes. Slack with fill must stay positive, and the fill may take at
# most FILL_HOLD_BUDGET_NS of hold at any listed endpoint, a fifth of the
# repair rounds' hold margin of 0.05 ns.
FILL_HOLD_BUDGET_NS ?= 0.010

metal-fill-timing:
	$(PYTHON_EXE) scripts/metal_fill_estimate.py $(FILL_DIR)/meadowfoam.odb $(FILL_DIR)/fill_boxes.txt $(FILL_DIR)/timing \
	  --hold-budget $(FILL_HOLD_BUDGET_NS)

# The same sessions judged against a budget of 0.5 ps must fail (after make
# metal-fill-timing).
metal-fill-timing-fault:
	! $(PYTHON_EXE) scripts/metal_fill_estimate.py $(FILL_DIR)/meadowfoam.odb $(FILL_DIR)/fill_boxes.txt $(FILL_DIR)/timing \
	  --judge --hold-budget 0.0005 > $(FILL_DIR)/timing_fault.log 2>&1
	grep -E "^metal_fill_estimate: (func|shift|bist) hold at the fast corner loses 0\.[0-9]+ ns at .*, over the budget of 0\.0005 ns$$" $(FILL_DIR)/timing_fault.log
	grep -x "metal_fill_estimate: FAIL" $(FILL_DIR)/timing_fault.log

# A session on a copy of the filled fast parasitics that declares "/" over
# the escaped names must stop (after make metal-fill-timing).
metal-fill-timing-spef-fault:
	@mkdir -p $(FILL_DIR)/fault
	$(SLASH_DIVIDER) $(FILL_DIR)/timing/filled_fast.spef > $(FILL_DIR)/fault/filled_fast.spef
	! FILL_MODE=func FILL_CORNER=fast FILL_ODB=$(FILL_DIR)/meadowfoam.odb FILL_SPEF=$(FILL_DIR)/fault/filled_fast.spef \
	  FILL_ENDPOINTS=1 $(FILL_ROAD) -threads 1 scripts/metal_fill_timing.tcl > $(FILL_DIR)/fault/timing_func_fast.log 2>&1
	$(call SPEF_MISSED,filled_fast.spef,$(FILL_DIR)/fault/timing_func_fast.log)
	$(call SPEF_REFUSED,filled_fast.spef,$(FILL_DIR)/fault/timing_func_fast.log)
	! grep "^metal_fill_timing: " $(FILL_DIR)/fault/timing_func_fast.log

# The kit's DRC and density decks on the filled GDS, about 50 minutes on 4
# threads. Only the listed rules may be reported, none of them the fill's:
# the kit's SRAM macro holds Metal1 pin shapes off the grid, and TopMetal2
# is the chip's.
FILL_DRC_LISTED := metal1_pin_Offgrid TM2.c
FILL_DRC_LOG    ?= $(FILL_DIR)/drc.log

metal-fill-drc:
	rm -rf $(FILL_DIR)/drc
	-$(PYTHON_EXE) $(FILL_DRC) --path=$(FILL_DIR)/meadowfoam.gds --topcell=meadowfoam \
	  --run_dir=$(FILL_DIR)/drc --mp=1 --density_thr=$(FILL_DRC_THREADS) --disable_extra_rules \
	  > $(FILL_DIR)/drc.log 2>&1
	$(MAKE) --no-print-directory metal-fill-drc-judge FILL_DRC_LOG=$(FILL_DIR)/drc.log

metal-fill-drc-judge:
	grep -m 1 "Total DRC Run time" $(FILL_DRC_LOG)
	@rules=$$(sed -n "s/.*Violated rules are : {\(.*\)}.*/\1/p" $(FILL_DRC_LOG) | tr -d "' " | tr , ' '); \
	other=$$(for rule in $$rules; do case " $(FILL_DRC_LISTED) " in *" $$rule "*) ;; *) echo $$rule ;; esac; done); \
	echo "metal-fill-drc: rules reported: $${rules:-none}"; \
	if [ -n "$$other" ]; then echo "metal-fill-drc: FAIL, rules outside the list:" $$other; exit 1; fi; \
	echo "metal-fill-drc: PASS"

# A DRC log with a fill spacing error must fail (after make metal-fill-drc).
metal-fill-drc-fault:
	sed "s/'TM2.c'/'M2Fil.c'/" $(FILL_DIR)/drc.log > $(FILL_DIR)/drc_fault.log
	! $(MAKE) --no-print-directory metal-fill-drc-judge FILL_DRC_LOG=$(FILL_DIR)/drc_fault.log > $(FILL_DIR)/drc_fault_judge.log 2>&1
	grep -x "metal-fill-drc: FAIL, rules outside the list: M2Fil.c" $(FILL_DIR)/drc_fault_judge.log

# -----------------------------------------------------------------------------
# Peak power and grid
# -----------------------------------------------------------------------------

POWER_ODB ?= build/final/meadowfoam.odb
POWER_DIR := build/power

# The kit's antenna deck with no diode counted through upper metal, on the
# final GDS; it takes about 35 minutes. It lists every gate over the limit
# of 200 and fails on one above 220. The fault variant runs it on a copy
# without the antenna diodes, which must fail on at least one gate.
ANTENNA_GDS ?= $(FINAL_DIR)/meadowfoam.gds
ANTENNA_DIR := $(OWN_DIR)/antenna_strict

.PHONY: check-antenna-strict check-antenna-strict-fault

check-antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_GDS) $(ANTENNA_DIR)

check-antenna-strict-fault:
	@mkdir -p $(ANTENNA_DIR)/fault
	$(PYTHON_EXE) scripts/antenna_strict.py --strip-diodes $(ANTENNA_GDS) $(ANTENNA_DIR)/fault/no_diodes.gds
	! $(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_DIR)/fault/no_diodes.gds $(ANTENNA_DIR)/fault > $(ANTENNA_DIR)/fault/check.log 2>&1
	grep -E "^antenna_strict: 13 ratio rules read, [1-9][0-9]* gates over a limit$$" $(ANTENNA_DIR)/fault/check.log
	grep -E "^antenna_strict: [1-9][0-9]* gates above 220$$" $(ANTENNA_DIR)/fault/check.log
	grep -x "antenna_strict: FAIL" $(ANTENNA_DIR)/fault/check.log

.PHONY: power-activity peak-power ir-check peak-power-fault ir-check-fault power-split power-split-fault
.PHONY: power-parasitics peak-power-spef-fault power-split-spef-fault ir-check-spef-fault

power-activity: $(POWER_ODB)
	scripts/power_activity $(POWER_ODB) workload $(POWER_DIR)
	scripts/power_activity $(POWER_ODB) mbist $(POWER_DIR)

# Nominal extraction of a database, on a copy of it in a session of its own
# $(1) database, $(2) SPEF
define typical_extract
	@mkdir -p $(dir $(2))
	cp $(1) $(2:.spef=.odb)
	TYPICAL_ODB=$(2:.spef=.odb) TYPICAL_SPEF=$(2) $(OWN_ROAD) scripts/typical_extract.tcl \
	  > $(2:.spef=.log) 2>&1 || (rm -f $(2); tail -n 20 $(2:.spef=.log); exit 1)
	rm $(2:.spef=.odb)
endef

# The power checks take the typical corner's wire load from POWER_ODB's own
# extraction, made again when the database or the script changes.
POWER_SPEF := $(POWER_DIR)/parasitics/meadowfoam_typ.spef

power-parasitics: $(POWER_SPEF)

$(STAMP_DIR)/power_parasitics.sha: FORCE
	$(call update_stamp,$(POWER_ODB) scripts/typical_extract.tcl)

$(POWER_SPEF): $(STAMP_DIR)/power_parasitics.sha
	$(call typical_extract,$(POWER_ODB),$@)

peak-power: power-activity $(POWER_SPEF)
	POWER_ODB=$(POWER_ODB) POWER_DIR=$(POWER_DIR) POWER_SPEF=$(POWER_SPEF) $(OWN_ROAD) scripts/peak_power.tcl

# The IR check reads the instance powers that make peak-power left, and
# fails without them. IR_CASE=mbist takes the other peak case.
ir-check:
	POWER_ODB=$(POWER_ODB) POWER_DIR=$(POWER_DIR) $(OWN_ROAD) scripts/ir_check.tcl

# A copy with color reconstruction renamed must fail on its activity, and on
# the names of the parasitics of the database it was copied from. Both fault
# targets read the activity and power that make peak-power left.
POWER_RENAMED := $(POWER_DIR)/fault/renamed.odb

peak-power-fault: $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)/fault
	SOURCE_ODB=$(POWER_ODB) DAMAGED_ODB=$(POWER_RENAMED) $(OWN_ROAD) tests/cases/renamed_unit.tcl > $(POWER_DIR)/fault/renamed_make.log 2>&1
	! POWER_ODB=$(POWER_RENAMED) POWER_DIR=$(POWER_DIR)/fault POWER_ACTIVITY=$(POWER_DIR)/activity \
	  POWER_SPEF=$(POWER_SPEF) $(OWN_ROAD) scripts/peak_power.tcl > $(POWER_DIR)/fault/peak_power.log 2>&1
	grep "workload activity reaches [0-9.]*% of the pins, 95% needed" $(POWER_DIR)/fault/peak_power.log
	grep -E "^peak_power: [1-9][0-9]* names of $(POWER_SPEF) not found \(STA-1648, STA-1650\)$$" $(POWER_DIR)/fault/peak_power.log

# The power check must stop on a missing SPEF, on one with a tree buffer's
# name changed and on one without the first net that the extraction wrote.
POWER_SPEF_FAULT := $(POWER_DIR)/fault/spef

$(POWER_SPEF_FAULT)/lost_name.spef: $(POWER_SPEF)
	@mkdir -p $(@D)
	sed '0,/^\(\*[0-9]* clkbuf_leaf_0_[^ ]*\)$$/s//\1_lost/' $< > $@
	! cmp -s $< $@

$(POWER_SPEF_FAULT)/one_net_less.spef: $(POWER_SPEF)
	@mkdir -p $(@D)
	awk '/^\*D_NET/ && !dropped { skip = 1; dropped = 1 } skip { if (/^\*END/) skip = 0; next } { print }' $< > $@

# $(1) script, $(2) SPEF, $(3) log
define power_with_spef
	! POWER_ODB=$(POWER_ODB) POWER_DIR=$(POWER_SPEF_FAULT) POWER_ACTIVITY=$(POWER_DIR)/activity \
	  POWER_SPEF=$(2) $(OWN_ROAD) scripts/$(1).tcl > $(POWER_SPEF_FAULT)/$(3).log 2>&1
endef

peak-power-spef-fault: $(POWER_SPEF_FAULT)/lost_name.spef $(POWER_SPEF_FAULT)/one_net_less.spef
	$(call power_with_spef,peak_power,$(POWER_SPEF_FAULT)/missing.spef,peak_missing)
	grep -x "peak_power: no parasitics in $(POWER_SPEF_FAULT)/missing.spef" $(POWER_SPEF_FAULT)/peak_missing.log
	grep -x "peak_power: 0 of 2 cases measured" $(POWER_SPEF_FAULT)/peak_missing.log
	$(call power_with_spef,peak_power,$(POWER_SPEF_FAULT)/lost_name.spef,peak_lost_name)
	grep -E "^peak_power: [1-9][0-9]* names of $(POWER_SPEF_FAULT)/lost_name.spef not found \(STA-1648, STA-1650\)$$" $(POWER_SPEF_FAULT)/peak_lost_name.log
	$(call power_with_spef,peak_power,$(POWER_SPEF_FAULT)/one_net_less.spef,peak_one_net_less)
	grep -x "peak_power: 1 unannotated and 0 partially annotated nets with $(POWER_SPEF_FAULT)/one_net_less.spef" $(POWER_SPEF_FAULT)/peak_one_net_less.log
	@test ! -e $(POWER_SPEF_FAULT)/instance_power_workload.tsv

# Workload power by unit and class, with the activity of make power-activity
power-split: $(POWER_SPEF)
	POWER_ODB=$(POWER_ODB) POWER_DIR=$(POWER_DIR) POWER_SPEF=$(POWER_SPEF) $(OWN_ROAD) scripts/power_split.tcl

# The renamed copy of peak-power-fault must fail on its activity and its
# parasitics.
power-split-fault: $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)/fault
	SOURCE_ODB=$(POWER_ODB) DAMAGED_ODB=$(POWER_RENAMED) $(OWN_ROAD) tests/cases/renamed_unit.tcl > $(POWER_DIR)/fault/renamed_make.log 2>&1
	! POWER_ODB=$(POWER_RENAMED) POWER_DIR=$(POWER_DIR)/fault POWER_ACTIVITY=$(POWER_DIR)/activity \
	  POWER_SPEF=$(POWER_SPEF) $(OWN_ROAD) scripts/power_split.tcl > $(POWER_DIR)/fault/power_split.log 2>&1
	grep "power_split: activity reaches [0-9.]*% of the pins, 95% needed" $(POWER_DIR)/fault/power_split.log
	grep -x "power_split: FAIL, 2 problems" $(POWER_DIR)/fault/power_split.log

# The split must stop on a missing SPEF and on one without a net.
power-split-spef-fault: $(POWER_SPEF_FAULT)/one_net_less.spef
	$(call power_with_spef,power_split,$(POWER_SPEF_FAULT)/missing.spef,split_missing)
	grep -x "power_split: no parasitics in $(POWER_SPEF_FAULT)/missing.spef" $(POWER_SPEF_FAULT)/split_missing.log
	grep -x "power_split: FAIL, 1 problems" $(POWER_SPEF_FAULT)/split_missing.log
	$(call power_with_spef,power_split,$(POWER_SPEF_FAULT)/one_net_less.spef,split_one_net_less)
	grep -x "power_split: 1 unannotated and 0 partially annotated nets with $(POWER_SPEF_FAULT)/one_net_less.spef" $(POWER_SPEF_FAULT)/split_one_net_less.log
	grep -x "power_split: FAIL, 1 problems" $(POWER_SPEF_FAULT)/split_one_net_less.log

# A copy without the middle VDD tap must fail on that tap.
ir-check-fault:
	@mkdir -p $(POWER_DIR)/fault
	SOURCE_ODB=$(POWER_ODB) DAMAGED_ODB=$(POWER_DIR)/fault/missing_tap.odb $(OWN_ROAD) tests/cases/missing_tap.tcl > $(POWER_DIR)/fault/missing_tap_make.log 2>&1
	! POWER_ODB=$(POWER_DIR)/fault/missing_tap.odb POWER_DIR=$(POWER_DIR) IR_DIR=$(POWER_DIR)/fault/ir $(OWN_ROAD) scripts/ir_check.tcl > $(POWER_DIR)/fault/ir_check.log 2>&1
	grep "VDD has no TopMetal1 tap at 0.5 of the height" $(POWER_DIR)/fault/ir_check.log

# Instance powers that name no extracted parasitics, as the power check wrote
# them on estimated wire loads, must stop the IR check.
ir-check-spef-fault:
	@mkdir -p $(POWER_SPEF_FAULT)/estimated
	sed 1d $(POWER_DIR)/instance_power_workload.tsv > $(POWER_SPEF_FAULT)/estimated/instance_power_workload.tsv
	! IR_CASE=workload POWER_ODB=$(POWER_ODB) POWER_DIR=$(POWER_SPEF_FAULT)/estimated IR_DIR=$(POWER_SPEF_FAULT)/estimated/ir \
	  $(OWN_ROAD) scripts/ir_check.tcl > $(POWER_SPEF_FAULT)/estimated/ir_check.log 2>&1
	grep -x "ir_check: FAIL, $(POWER_SPEF_FAULT)/estimated/instance_power_workload.tsv does not name the extracted parasitics of its powers" \
	  $(POWER_SPEF_FAULT)/estimated/ir_check.log
