# Farandole-VRF own checks and flat timing

.PHONY: checks checks-test checks-partitions checks-placed checks-cts checks-trial flat-timing
.PHONY: check-slvt check-scan check-utilization check-channels check-clock-slew check-clock-boundary check-ir
.PHONY: check-partition-slvt check-partition-scan check-partition-utilization check-partition-clock-slew
.PHONY: check-trial-netlists check-trial-slvt check-trial-scan check-trial-utilization check-trial-channels
.PHONY: check-trial-clock-slew check-trial-clock-boundary flat-timing-trial

CHECKS = flow/checks
CHECKS_WORK ?= build/checks
CHECKS_SIGNOFF ?= build/signoff
CHECKS_JOBS ?= 1
LEVEL_NETLISTS = build/vrf_top/6_final.v build/vrf_lane/6_final.v build/vrf_mask/6_final.v
PARTITION_LEVELS = vrf_lane vrf_mask

# Netlists and parasitics of the sta checks. The sign-off runs extract each corner. Give
# LAYOUT_SOURCE="--flow-dir build" to use the flow's own extraction before they exist.
LAYOUT_SOURCE ?= --signoff-dir $(CHECKS_SIGNOFF)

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

# Run a command once for each level, named level in the shell, and fail if any run failed.
define each_level
@failed=0; \
for level in $(1); do \
  $(2) || failed=1; \
done; \
exit $$failed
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
	$(call each_level,$(LEVELS),$(OPENROAD) -python $(CHECKS)/utilization.py $$level build/$$level/6_final.odb)

check-channels:
	$(OPENROAD) -python $(CHECKS)/channels.py build/vrf_top/6_final.odb

check-clock-slew:
	$(PYTHON) $(CHECKS)/clock_slew.py $(LAYOUT_SOURCE) --out $(CHECKS_WORK)/clock_slew --jobs $(CHECKS_JOBS)

check-clock-boundary:
	$(PYTHON) $(CHECKS)/clock_boundary.py $(LAYOUT_SOURCE) --out $(CHECKS_WORK)/clock_boundary --jobs $(CHECKS_JOBS)

check-ir:
	$(PYTHON) $(CHECKS)/ir_share.py --signoff-dir $(CHECKS_SIGNOFF)

flat-timing:
	$(PYTHON) $(CHECKS)/flat_timing.py $(LAYOUT_SOURCE) --out $(CHECKS_WORK)/flat_timing --jobs $(CHECKS_JOBS) --threads $(THREADS)

# Routed partitions, each on its own, before the top is routed. The clock slew takes the
# flow's extraction.
checks-partitions:
	$(call run_all,check-partition-slvt check-partition-scan check-partition-utilization check-partition-clock-slew)

check-partition-slvt:
	$(call each_level,$(PARTITION_LEVELS),$(PYTHON) $(CHECKS)/slvt_share.py --top $$level build/$$level/6_final.v)

check-partition-scan:
	$(call each_level,$(PARTITION_LEVELS),$(PYTHON) $(CHECKS)/scan_chains.py --top $$level build/$$level/6_final.v)

check-partition-utilization:
	$(call each_level,$(PARTITION_LEVELS),$(OPENROAD) -python $(CHECKS)/utilization.py $$level build/$$level/6_final.odb)

check-partition-clock-slew:
	$(PYTHON) $(CHECKS)/clock_slew.py --flow-dir build --levels $(PARTITION_LEVELS) --out $(CHECKS_WORK)/partitions/clock_slew --jobs $(CHECKS_JOBS)

# Earlier databases, for the record: netlists without parasitics, written from TRIAL_STAGE of
# every level. Clock slew and boundary skew need a clock tree, so the placed trial leaves them out.
TRIAL_STAGE ?= 3_place
TRIAL_CLOCKS ?= ideal
TRIAL_WORK = $(CHECKS_WORK)/$(TRIAL_STAGE)
TRIAL_NETLISTS = $(TRIAL_WORK)/vrf_top.v $(TRIAL_WORK)/vrf_lane.v $(TRIAL_WORK)/vrf_mask.v
TRIAL_CHECKS = check-trial-netlists check-trial-slvt check-trial-scan check-trial-utilization check-trial-channels
ifeq ($(TRIAL_CLOCKS),propagated)
TRIAL_CHECKS += check-trial-clock-slew check-trial-clock-boundary
endif

checks-placed:
	@$(MAKE) --no-print-directory checks-trial TRIAL_STAGE=3_place TRIAL_CLOCKS=ideal

checks-cts:
	@$(MAKE) --no-print-directory checks-trial TRIAL_STAGE=4_cts TRIAL_CLOCKS=propagated

checks-trial:
	$(call run_all,$(TRIAL_CHECKS) flat-timing-trial)

check-trial-netlists:
	@mkdir -p $(TRIAL_WORK)
	@failed=0; \
	for level in $(LEVELS); do \
	  echo "writing $(TRIAL_WORK)/$$level.v"; \
	  env DATABASE=build/$$level/$(TRIAL_STAGE).odb NETLIST=$(TRIAL_WORK)/$$level.v $(OPENROAD) $(CHECKS)/write_netlist.tcl > $(TRIAL_WORK)/$$level.log 2>&1 || { rm -f $(TRIAL_WORK)/$$level.v; echo "FAIL $$level netlist, see $(TRIAL_WORK)/$$level.log"; failed=1; }; \
	done; \
	exit $$failed

check-trial-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py --top vrf_top $(TRIAL_NETLISTS)

check-trial-scan:
	@failed=0; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_lane $(TRIAL_WORK)/vrf_lane.v || failed=1; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_mask $(TRIAL_WORK)/vrf_mask.v || failed=1; \
	$(PYTHON) $(CHECKS)/scan_chains.py --top vrf_top $(TRIAL_NETLISTS) || failed=1; \
	exit $$failed

check-trial-utilization:
	$(call each_level,$(LEVELS),$(OPENROAD) -python $(CHECKS)/utilization.py $$level build/$$level/$(TRIAL_STAGE).odb)

check-trial-channels:
	$(OPENROAD) -python $(CHECKS)/channels.py build/vrf_top/$(TRIAL_STAGE).odb

check-trial-clock-slew:
	$(PYTHON) $(CHECKS)/clock_slew.py --netlists $(TRIAL_WORK) --clocks $(TRIAL_CLOCKS) --out $(TRIAL_WORK)/clock_slew --jobs $(CHECKS_JOBS)

check-trial-clock-boundary:
	$(PYTHON) $(CHECKS)/clock_boundary.py --netlists $(TRIAL_WORK) --clocks $(TRIAL_CLOCKS) --out $(TRIAL_WORK)/clock_boundary --jobs $(CHECKS_JOBS)

flat-timing-trial:
	$(PYTHON) $(CHECKS)/flat_timing.py --netlists $(TRIAL_WORK) --clocks $(TRIAL_CLOCKS) --out $(TRIAL_WORK)/flat_timing --jobs $(CHECKS_JOBS) --threads $(THREADS)
