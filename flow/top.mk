# Farandole-VRF top level clock tree, routing and assembly

.PHONY: top-cts top-route top-eco top-final

top-cts: build/vrf_top/4_cts.odb
top-route: build/vrf_top/5_route.odb
top-eco: build/vrf_top/6_1_eco.odb
top-final: build/vrf_top/6_final.gds

# The partitions' GDS is merged into the top's. An empty TOP_PARTITION_GDS leaves them as
# empty cells, which serves only as a trial of the merge.
TOP_PARTITION_GDS ?= $(foreach part,$(PARTITIONS),build/$(part)/6_final.gds)
TOP_FLOW = $(call FLOW_COMMON,vrf_top) $(call SDC_FILES,vrf_top) $(TOP_VIEWS)
TOP_FINAL_FLOW = $(call FLOW_COMMON,vrf_top) $(call SDC_FILES,vrf_top) $(PARTITION_VIEWS)

# clock tree, balanced against the partitions' insertion delay
build/vrf_top/4_cts.odb: build/vrf_top/3_place.odb flow/scripts/top_cts.tcl flow/scripts/clock_slew_repair.tcl flow/scripts/hold_repair.tcl flow/scripts/channels.tcl $(TOP_FLOW)
	$(STAGE) --name vrf_top-cts --inputs $^ --outputs $@ --log build/vrf_top/logs/4_cts.log -- \
	  env LEVEL=vrf_top $(OPENROAD) flow/scripts/top_cts.tcl

# global routing and repair, kept apart so that detailed routing can start from it again
build/vrf_top/5_1_global.odb: build/vrf_top/4_cts.odb flow/scripts/top_route.tcl flow/scripts/stacks.tcl flow/scripts/hold_repair.tcl $(TOP_FLOW)
	$(STAGE) --name vrf_top-global_route --inputs $^ --outputs $@ --log build/vrf_top/logs/5_1_global.log -- \
	  env LEVEL=vrf_top ROUTE_STEP=global $(OPENROAD) flow/scripts/top_route.tcl

# Detailed routing on M2 to M7, in the rounds of the top's settings (route_rounds.sh), with
# ROUTE_ITERATIONS as in flow/route.mk. A route whose rounds end on 20 markers or fewer leaves
# them to the ECO, which routes their nets again, as the partitions' routes do. Its thread count is fixed, as the mask's is, so that a
# run repeats: the later iterations of run R15 kept one or two of four threads busy, and eight
# shorten the early ones.
ROUTE_THREADS_vrf_top = 8
build/vrf_top/5_route.odb: build/vrf_top/5_1_global.odb flow/scripts/top_route.tcl flow/scripts/stacks.tcl flow/scripts/hold_repair.tcl flow/scripts/route_rounds.sh $(TOP_FLOW)
	$(STAGE) --name vrf_top-detail_route --inputs $^ --outputs $@ --log build/vrf_top/logs/5_route.log -- \
	  env LEVEL=vrf_top ROUTE_SCRIPT=flow/scripts/top_route.tcl ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  THREADS=$(ROUTE_THREADS_vrf_top) bash flow/scripts/route_rounds.sh \
	  $(if $(ROUTE_ITERATIONS),|| test -f $@,|| test "$$(grep -c '^violation type' build/vrf_top/reports/route_drc.rpt)" -le 20)

# timing repair on the routed wires
build/vrf_top/6_1_eco.odb: build/vrf_top/5_route.odb flow/scripts/eco.sh flow/scripts/top_eco.tcl flow/scripts/clock_slew_repair.tcl flow/scripts/channels.tcl flow/scripts/clock_gate_copy.tcl flow/scripts/top_route.tcl flow/scripts/stacks.tcl flow/scripts/hold_repair.tcl flow/scripts/route_rounds.sh $(TOP_FINAL_FLOW)
	$(STAGE) --name vrf_top-eco --inputs $^ --outputs $@ --log build/vrf_top/logs/6_1_eco.log -- \
	  env LEVEL=vrf_top VIEW_DIR= ROUTE_ITERATIONS= THREADS=$(ROUTE_THREADS_vrf_top) \
	  ECO_SCRIPT=flow/scripts/top_eco.tcl ROUTE_SCRIPT=flow/scripts/top_route.tcl bash flow/scripts/eco.sh

# fill, final views and the merged GDS
TOP_FINAL = build/vrf_top/6_final.odb build/vrf_top/6_final.def build/vrf_top/6_final.v build/vrf_top/6_final.gds build/vrf_top/6_final.spef
$(TOP_FINAL) &: build/vrf_top/6_1_eco.odb flow/scripts/top_final.tcl flow/scripts/layout_picture.py $(TOP_FINAL_FLOW) $(TOP_PARTITION_GDS)
	$(STAGE) --name vrf_top-final --inputs $^ --outputs $(TOP_FINAL) --log build/vrf_top/logs/6_final.log -- \
	  env LEVEL=vrf_top VIEW_DIR= PARTITION_GDS="$(TOP_PARTITION_GDS)" $(OPENROAD) flow/scripts/top_final.tcl
