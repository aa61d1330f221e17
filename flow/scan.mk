# Farandole-VRF scan shift simulation

.PHONY: flat-netlist scan-shift scan-shift-test scan-shift-placed

SCAN_LEVELS = vrf_top vrf_lane vrf_mask
SCAN_WORK = build/scan
SCAN_FINAL = $(foreach level,$(SCAN_LEVELS),build/$(level)/6_final.v)
# Icarus builds in half a minute where Verilator takes four, and the shift itself is short.
SCAN_SIMULATOR ?= icarus
SCAN_SHIFT = $(PYTHON) tb/scan/scan_shift.py --simulator $(SCAN_SIMULATOR) $(foreach level,$(SCAN_LEVELS),--chain-list $(level)=build/$(level)/scan_chains.txt)

# a top chain on each clock, a lane chain (all four lanes break) and a mask chain
SCAN_BREAKS = --break 3 --break 10 --break 20 --break 150

# flat netlist of the assembled design
flat-netlist: build/vrf_top/assembled.v

build/vrf_top/assembled.v: $(SCAN_FINAL) tb/scan/assemble_netlist.py tb/scan/netlist.py
	$(PYTHON) tb/scan/assemble_netlist.py --top build/vrf_top/6_final.v --partition build/vrf_lane/6_final.v --partition build/vrf_mask/6_final.v --out $@

# The shift checks read the routed netlists as they stand and never start the flow that makes them.
scan-shift:
	@for file in $(SCAN_FINAL); do if [ ! -f $$file ]; then echo "scan-shift: $$file is missing"; exit 1; fi; done
	$(SCAN_SHIFT) $(foreach level,$(SCAN_LEVELS),--netlist $(level)=build/$(level)/6_final.v) --work $(SCAN_WORK)/final

scan-shift-test:
	@for file in $(SCAN_FINAL); do if [ ! -f $$file ]; then echo "scan-shift-test: $$file is missing"; exit 1; fi; done
	$(SCAN_SHIFT) $(foreach level,$(SCAN_LEVELS),--netlist $(level)=build/$(level)/6_final.v) --work $(SCAN_WORK)/broken $(SCAN_BREAKS)

# same check on the placed databases
scan-shift-placed:
	@for level in $(SCAN_LEVELS); do if [ ! -f build/$$level/3_place.odb ]; then echo "scan-shift-placed: build/$$level/3_place.odb is missing"; exit 1; fi; done
	@mkdir -p $(SCAN_WORK)/placed
	for level in $(SCAN_LEVELS); do env DATABASE=build/$$level/3_place.odb NETLIST=$(SCAN_WORK)/placed/$$level.v $(OPENROAD) tb/scan/write_netlist.tcl > $(SCAN_WORK)/placed/$$level.log 2>&1 || exit 1; done
	$(SCAN_SHIFT) $(foreach level,$(SCAN_LEVELS),--netlist $(level)=$(SCAN_WORK)/placed/$(level).v) --work $(SCAN_WORK)/placed
