# Farandole-VRF build

SHELL := /bin/bash
.SECONDEXPANSION:
THREADS ?= 4
PYTHON ?= python3
STAGE = $(PYTHON) flow/stage.py
OPENROAD = openroad -no_init -threads $(THREADS) -exit
export THREADS

LEVELS = vrf_lane vrf_mask vrf_top
PARTITIONS = vrf_lane vrf_mask

RTL_SHARED = rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_sync.sv rtl/vrf_sram_64x64.sv
RTL_vrf_lane = $(RTL_SHARED) $(sort $(wildcard rtl/vrf_lane*.sv))
RTL_vrf_mask = $(RTL_SHARED) $(sort $(wildcard rtl/vrf_mask*.sv))
RTL_vrf_top = $(sort $(wildcard rtl/*.sv))

FLOW_COMMON = flow/plan.json flow/scripts/platform.tcl flow/settings/$(1).tcl
SYNTH_FILES = flow/synth/synth.tcl flow/synth/vrf_clock_gate.v $(wildcard designs/*.json)
SDC_FILES = $(wildcard flow/sdc/$(1)*.sdc)

.PHONY: all synth floorplan pdn place bumps bumps-check signoff views early bench vectors vectors-check model-test xcheck read-cancel write-cancel wdata-hold check-plan ci clean
.SECONDARY:

all: place

# synthesis
synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

build/%/synth.v: $$(RTL_$$*) $$(call SYNTH_FILES,$$*)
	@mkdir -p $(@D)
	$(STAGE) --name $*-synth --inputs $^ --outputs $@ --log build/$*/logs/synth.log -- \
	  env LEVEL=$* OUT_DIR=build/$* yosys -c flow/synth/synth.tcl

# floorplan, power grid, placement
floorplan: $(foreach level,$(LEVELS),build/$(level)/1_floorplan.odb)
pdn: $(foreach level,$(LEVELS),build/$(level)/2_pdn.odb)
place: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)

PARTITION_VIEWS = $(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part).lef build/$(part)/abstract/$(part)_ss.lib build/$(part)/abstract/$(part)_tt.lib build/$(part)/abstract/$(part)_ff.lib)

# The top is placed, clocked and routed on the partitions' views, or on a copy of them that
# VIEW_DIR names (VIEW_DIR/BLOCK), so that a partition can be routed again meanwhile. Its ECO
# and final stages always read the partitions' current views.
ifdef VIEW_DIR
TOP_VIEWS = $(foreach part,$(PARTITIONS),$(VIEW_DIR)/$(part)/$(part).lef $(VIEW_DIR)/$(part)/$(part)_ss.lib $(VIEW_DIR)/$(part)/$(part)_tt.lib $(VIEW_DIR)/$(part)/$(part)_ff.lib)
else
TOP_VIEWS = $(PARTITION_VIEWS)
endif
build/vrf_top/1_floorplan.odb build/vrf_top/3_gpl.odb build/vrf_top/3_place.odb: $(TOP_VIEWS)

build/%/1_floorplan.odb: build/%/synth.v flow/scripts/floorplan.tcl flow/scripts/flowdb.py flow/scripts/place_macros.py flow/scripts/place_pins.py flow/scripts/scan_swap.py $$(call FLOW_COMMON,$$*) $$(call SDC_FILES,$$*)
	$(STAGE) --name $*-floorplan --inputs $^ --outputs $@ --log build/$*/logs/1_floorplan.log -- \
	  env LEVEL=$* $(OPENROAD) flow/scripts/floorplan.tcl

build/%/2_pdn.odb: build/%/1_floorplan.odb flow/scripts/pdn.tcl $$(call FLOW_COMMON,$$*)
	$(STAGE) --name $*-pdn --inputs $^ --outputs $@ --log build/$*/logs/2_pdn.log -- \
	  env LEVEL=$* $(OPENROAD) flow/scripts/pdn.tcl

build/%/3_gpl.odb: build/%/2_pdn.odb flow/scripts/global_place.tcl flow/scripts/flowdb.py flow/scripts/scan_stitch.py $$(call FLOW_COMMON,$$*) $$(call SDC_FILES,$$*)
	$(STAGE) --name $*-global_place --inputs $^ --outputs $@ --log build/$*/logs/3_gpl.log -- \
	  env LEVEL=$* $(OPENROAD) flow/scripts/global_place.tcl

build/%/3_place.odb: build/%/3_gpl.odb flow/scripts/detail_place.tcl flow/scripts/layout_picture.py $$(call FLOW_COMMON,$$*) $$(call SDC_FILES,$$*)
	$(STAGE) --name $*-detail_place --inputs $^ --outputs $@ --log build/$*/logs/3_place.log -- \
	  env LEVEL=$* $(OPENROAD) flow/scripts/detail_place.tcl

# Partition views for the top, from the routed partitions with their extracted wires. CI's
# early checks take them from the placed partitions (VIEW_SOURCE=placed), with estimated
# wires and ideal clocks, so that they need no routing.
# A pattern rule takes one % only, so each partition gets a grouped rule of its own.
VIEW_SOURCE ?= routed
view_inputs = $(if $(filter placed,$(VIEW_SOURCE)),build/$(1)/3_place.odb,build/$(1)/6_final.odb build/$(1)/6_final.spef)
view_env = $(if $(filter placed,$(VIEW_SOURCE)),ABSTRACT_ODB=build/$(1)/3_place.odb)
define PARTITION_VIEW_RULE
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_ss.lib build/$(1)/abstract/$(1)_tt.lib build/$(1)/abstract/$(1)_ff.lib &: $(call view_inputs,$(1)) flow/scripts/abstract.sh flow/scripts/abstract.tcl flow/scripts/view_liberty.py $(call FLOW_COMMON,$(1)) $(call SDC_FILES,$(1))
	$$(STAGE) --name $(1)-abstract --inputs $$^ --outputs build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_ss.lib build/$(1)/abstract/$(1)_tt.lib build/$(1)/abstract/$(1)_ff.lib --log build/$(1)/logs/abstract.log -- \
	  env LEVEL=$(1) $(call view_env,$(1)) bash flow/scripts/abstract.sh
endef
$(foreach part,$(PARTITIONS),$(eval $(call PARTITION_VIEW_RULE,$(part))))

# clock tree, routing, assembly and checks
include flow/route.mk flow/top.mk flow/checks.mk flow/scan.mk

# The top's bump sites as sources for the sign-off grid analysis. The file is committed,
# and bumps-check compares it with one written from the current grid.
bumps: build/vrf_top/2_pdn.odb
	openroad -no_init -exit -python flow/scripts/bump_sources.py build/vrf_top/2_pdn.odb signoff/vrf_top.bumps.toml

bumps-check: build/vrf_top/2_pdn.odb
	openroad -no_init -exit -python flow/scripts/bump_sources.py build/vrf_top/2_pdn.odb build/vrf_top/bumps.toml
	diff build/vrf_top/bumps.toml signoff/vrf_top.bumps.toml

# sign-off of every level, then the own checks, flat timing and the shift simulation
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS ?= $(THREADS)
signoff: $(foreach level,$(LEVELS),build/$(level)/6_final.gds) build/vrf_top/assembled.v
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k checks flat-timing scan-shift || status=1; \
	exit $$status

# Hand-off views, pin tables and their checks, from the final databases and sign-off's
# extraction only. flow/views.mk is a make of its own, without the stage rules, so that a
# stale stamp cannot start a level's flow again (run R18's views began to rebuild the lane).
.PHONY: views-check views-agreement pins pins-check
views views-check views-agreement pins pins-check:
	$(MAKE) --no-print-directory -f flow/views.mk $@ THREADS=$(THREADS)

# constraints and taps before routing
early: build/vrf_lane/3_gpl.odb build/vrf_mask/synth.v build/vrf_top/synth.v $(PARTITION_VIEWS)
	signoff run signoff/vrf_lane.toml --early build/vrf_lane/3_gpl.odb --out build/signoff/vrf_lane.early
	signoff run signoff/vrf_mask.toml --early build/vrf_mask/synth.v --out build/signoff/vrf_mask.early
	signoff run signoff/vrf_top.toml --early build/vrf_top/synth.v --out build/signoff/vrf_top.early

# verification
vectors:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

bench:
	signoff run signoff/vrf_top.toml --only lock,design,bench

xcheck:
	bash tb/run_xcheck.sh

read-cancel:
	bash tb/run_cancel.sh read

write-cancel:
	bash tb/run_cancel.sh write

wdata-hold:
	bash tb/run_wdata_hold.sh

check-plan: build/vrf_lane/3_gpl.odb
	openroad -no_init -exit -python flow/scripts/check_plan.py vrf_lane build/vrf_lane/3_gpl.odb

check-plan-%: build/%/3_place.odb
	openroad -no_init -exit -python flow/scripts/check_plan.py $* build/$*/3_place.odb

vectors-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r --exclude=checks --exclude=patches build/cases tests/cases

# continuous integration
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$*.function

ci:
	$(MAKE) model-test vectors-check xcheck read-cancel write-cancel wdata-hold checks-test
	$(foreach level,$(LEVELS),$(MAKE) function-$(level) &&) true
	$(MAKE) check-plan early VIEW_SOURCE=placed
	@echo "ci: every check passed"

clean:
	rm -rf build/*
