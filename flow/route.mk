# Farandole-VRF clock tree, routing and final views

.PHONY: cts route final

cts: $(foreach part,$(PARTITIONS),build/$(part)/4_cts.odb)
route: $(foreach part,$(PARTITIONS),build/$(part)/5_route.odb)
final: $(foreach part,$(PARTITIONS),build/$(part)/6_final.gds)

ROUTE_FILES = flow/scripts/route.tcl flow/scripts/channels.tcl flow/scripts/stacks.tcl flow/scripts/shift_hold.tcl flow/scripts/route_rounds.sh $(call FLOW_COMMON,$(1)) $(call SDC_FILES,$(1))

build/%/4_cts.odb: build/%/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_slew_repair.tcl flow/scripts/scan_restitch.tcl flow/scripts/channels.tcl $$(call FLOW_COMMON,$$*) $$(call SDC_FILES,$$*)
	$(STAGE) --name $*-cts --inputs $^ --outputs $@ --log build/$*/logs/4_cts.log -- \
	  env LEVEL=$* $(OPENROAD) flow/scripts/cts.tcl

# global routing and repair, kept apart so that detailed routing can start from it again
build/%/5_1_global.odb: build/%/4_cts.odb $$(call ROUTE_FILES,$$*)
	$(STAGE) --name $*-global_route --inputs $^ --outputs $@ --log build/$*/logs/5_1_global.log -- \
	  env LEVEL=$* ROUTE_STEP=global $(OPENROAD) flow/scripts/route.tcl

# Detailed routing runs in the rounds that each level's settings list (route_rounds.sh).
# ROUTE_ITERATIONS ends the detailed router early, after that many iterations of a single
# round. The database is then written with its violations and the later stages run on it,
# to try them out, but the stage gets no stamp, so the next run routes it again. The ECO makes no repair on a route that ends with
# violations, and sign-off's DRC judges what is left.
ROUTE_ITERATIONS ?=

# Detailed routing runs on eight threads at both partitions. A run repeats exactly only at the
# same count, so each level's count is fixed here.
ROUTE_THREADS_vrf_lane = 8
ROUTE_THREADS_vrf_mask = 8
build/%/5_route.odb: build/%/5_1_global.odb $$(call ROUTE_FILES,$$*)
	$(STAGE) --name $*-detail_route --inputs $^ --outputs $@ --log build/$*/logs/5_route.log -- \
	  env LEVEL=$* ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) THREADS=$(ROUTE_THREADS_$*) \
	  bash flow/scripts/route_rounds.sh $(if $(ROUTE_ITERATIONS),|| test -f $@)

# Timing repair on the routed wires, whose changed nets are routed in rounds as in the
# routing stage, on the same thread count.
build/%/6_1_eco.odb: build/%/5_route.odb flow/scripts/eco.sh flow/scripts/eco.tcl flow/scripts/clock_slew_repair.tcl flow/scripts/hold_repair.tcl flow/scripts/clock_gate_copy.tcl $$(call ROUTE_FILES,$$*)
	$(STAGE) --name $*-eco --inputs $^ --outputs $@ --log build/$*/logs/6_1_eco.log -- \
	  env LEVEL=$* ROUTE_ITERATIONS= THREADS=$(ROUTE_THREADS_$*) bash flow/scripts/eco.sh

# A pattern rule with several targets makes all of them in one run.
build/%/6_final.odb build/%/6_final.def build/%/6_final.v build/%/6_final.gds build/%/6_final.spef: build/%/6_1_eco.odb flow/scripts/final.tcl flow/scripts/layout_picture.py $$(call FLOW_COMMON,$$*) $$(call SDC_FILES,$$*)
	$(STAGE) --name $*-final --inputs $^ --outputs build/$*/6_final.odb build/$*/6_final.def build/$*/6_final.v build/$*/6_final.gds build/$*/6_final.spef --log build/$*/logs/6_final.log -- \
	  env LEVEL=$* $(OPENROAD) flow/scripts/final.tcl
