# Farandole-VRF own checks and flat timing

.PHONY: checks checks-test checks-placed flat-timing flat-timing-placed
.PHONY: check-slvt check-scan check-utilization check-channels check-clock-slew check-clock-boundary check-ir
.PHONY: check-placed-netlists check-placed-slvt check-placed-scan check-placed-utilization check-placed-channels

CHECKS = flow/checks
CHECKS_WORK ?= build/checks
CHECKS_SIGNOFF ?= build/signoff
CHECKS_JOBS ?= 2
LEVEL_NETLISTS = build/vrf_top/6_final.v build/vrf_lane/6_final.v build/vrf_mask/6_final.v

# Run every listed target to the end, then fail once if any of them failed.
define run_all
@failed=""; \
for target in $(1); do \
  echo "== $$target"; \
  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
done; \
if [ -n "$$failed" ]; then echo "FAIL $@:$$failed"; exit 1; fi; \
echo "PASS $@"
endef

checks-test:
	$(PYTHON) -m pytest -q tests/checks

# final databases and sign-off outputs
checks:
	$(call run_all,check-slvt check-scan check-utilization check-channels check-clock-slew check-clock-boundary check-ir flat-timing)

check-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py --top vrf_top $(LEVEL_NETLISTS)

check-scan:
	@failed=0; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_lane build/vrf_lane/6_final.v || failed=1; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_mask build/vrf_mask/6_final.v || failed=1; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_top $(LEVEL_NETLISTS) || failed=1; \
	exit $$failed

check-utilization:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(OPENROAD) -python $(CHECKS)/utilization.py $$level build/$$level/6_final.odb || failed=1; \
	done; \
	exit $$failed

check-channels:
	$(OPENROAD) -python $(CHECKS)/channels.py build/vrf_top/6_final.odb

check-clock-slew:
	$(PYTHON) $(CHECKS)/clock_slew.py --signoff-dir $(CHECKS_SIGNOFF) --out $(CHECKS_WORK)/clock_slew --jobs $(CHECKS_JOBS)

check-clock-boundary:
	$(PYTHON) $(CHECKS)/clock_boundary.py --signoff-dir $(CHECKS_SIGNOFF) --out $(CHECKS_WORK)/clock_boundary --jobs $(CHECKS_JOBS)

check-ir:
	$(PYTHON) $(CHECKS)/ir_share.py --signoff-dir $(CHECKS_SIGNOFF)

flat-timing:
	$(PYTHON) $(CHECKS)/flat_timing.py --signoff-dir $(CHECKS_SIGNOFF) --out $(CHECKS_WORK)/flat_timing --jobs $(CHECKS_JOBS)

# Placed databases, for the record. Clock slew, clock boundary and IR drop need a clock tree,
# parasitics or a sign-off run, so they are left out here.
PLACED_WORK = $(CHECKS_WORK)/placed
PLACED_NETLISTS = $(PLACED_WORK)/vrf_top.v $(PLACED_WORK)/vrf_lane.v $(PLACED_WORK)/vrf_mask.v

checks-placed:
	$(call run_all,check-placed-netlists check-placed-slvt check-placed-scan check-placed-utilization check-placed-channels flat-timing-placed)

check-placed-netlists:
	@mkdir -p $(PLACED_WORK)
	@failed=0; \
	for level in $(LEVELS); do \
	  echo "writing $(PLACED_WORK)/$$level.v"; \
	  env DATABASE=build/$$level/3_place.odb NETLIST=$(PLACED_WORK)/$$level.v $(OPENROAD) $(CHECKS)/write_netlist.tcl > $(PLACED_WORK)/$$level.log 2>&1 || { rm -f $(PLACED_WORK)/$$level.v; echo "FAIL $$level netlist, see $(PLACED_WORK)/$$level.log"; failed=1; }; \
	done; \
	exit $$failed

check-placed-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py --top vrf_top $(PLACED_NETLISTS)

check-placed-scan:
	@failed=0; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_lane $(PLACED_WORK)/vrf_lane.v || failed=1; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_mask $(PLACED_WORK)/vrf_mask.v || failed=1; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_top $(PLACED_NETLISTS) || failed=1; \
	exit $$failed

check-placed-utilization:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(OPENROAD) -python $(CHECKS)/utilization.py $$level build/$$level/3_place.odb || failed=1; \
	done; \
	exit $$failed

check-placed-channels:
	$(OPENROAD) -python $(CHECKS)/channels.py build/vrf_top/3_place.odb

flat-timing-placed:
	$(PYTHON) $(CHECKS)/flat_timing.py --placed $(PLACED_WORK) --out $(PLACED_WORK)/flat_timing --jobs $(CHECKS_JOBS)
