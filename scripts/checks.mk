# The project's own checks of the targets that signoff does not measure,
# included by the top Makefile

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_PYTHON ?= python3
CHECKS_RUN     = cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts

CHECK_TARGETS = check-slvt-share check-gated-share check-macro-enables check-four-state check-scan-flush \
                check-power-ratio

.PHONY: checks checks-faults $(CHECK_TARGETS) check-equiv-points fault-equiv-points

CHECK_RESULTS ?= $(CHECKS_ROOT)/build/checks/results
check_output = mkdir -p $(CHECK_RESULTS) && $(CHECKS_RUN)/$(1) 2>&1 | tee $(CHECK_RESULTS)/$(2).out; \
  exit $${PIPESTATUS[0]}

# Every check runs, and the summary fails on a miss that signoff/pending
# does not list or on a check that could not run
checks:
	rm -rf $(CHECK_RESULTS)
	-$(MAKE) -k -C $(CHECKS_ROOT) $(CHECK_TARGETS)
	$(CHECKS_RUN)/checks_summary.py $(CHECKS_SUMMARY_ARGS)

check-slvt-share:
	$(call check_output,slvt_share.py,slvt_share)

check-gated-share:
	$(call check_output,gated_share.py,gated_share)

check-macro-enables:
	$(call check_output,macro_enables.py,macro_enables)

check-four-state:
	$(call check_output,four_state.py,four_state)

check-scan-flush:
	$(call check_output,scan_flush.py,scan_flush)

check-power-ratio:
	$(call check_output,power_ratio.py,power_ratio)

# Stand-in for signoff's equiv on registers that it leaves undecided, for a
# layout whose signoff/pending lists them (EQUIV_POINTS, a regular
# expression). No make target runs it now: release 1.1's layout since run
# swfence-6 passes signoff's equiv
EQUIV_POINTS ?=
check-equiv-points:
	$(call check_output,equiv_points.py --registers '$(EQUIV_POINTS)',equiv_points)

# Each check once on a bad input. Exit code 1 is a measured FAIL. Exit code 2
# means that the check could not run, which does not count.
FAULT_TARGETS = fault-slvt-share fault-gated-share fault-macro-enables fault-four-state \
                fault-four-state-power-up fault-scan-flush fault-power-ratio fault-checks-summary fault-handoff-check

checks_expect_fail = status=0; $(1) || status=$$?; \
  if [ $$status -ne 1 ]; then echo "expected a measured FAIL, got exit code $$status"; exit 1; fi

.PHONY: $(FAULT_TARGETS)

checks-faults: $(FAULT_TARGETS)

fault-slvt-share:
	$(call checks_expect_fail,$(CHECKS_RUN)/slvt_share.py tests/faults/slvt_heavy.v)

fault-gated-share:
	$(call checks_expect_fail,$(CHECKS_RUN)/gated_share.py tests/faults/ungated_bank.v)

fault-macro-enables:
	mkdir -p $(CHECKS_ROOT)/build/checks/faults
	sed -f $(CHECKS_ROOT)/tests/faults/sram_always_enabled.sed $(CHECKS_ROOT)/rtl/lib/fca_sram_data.sv \
	  > $(CHECKS_ROOT)/build/checks/faults/fca_sram_data.sv
	$(call checks_expect_fail,$(CHECKS_RUN)/macro_enables.py --out build/checks/faults/macro_enables \
	  --replace rtl/lib/fca_sram_data.sv=build/checks/faults/fca_sram_data.sv)

fault-four-state:
	$(call checks_expect_fail,$(CHECKS_RUN)/four_state.py --out build/checks/faults/four_state \
	  --edit tests/faults/reg_ack_undriven.sed)

# rst_sys_n released at power-up after three clk_sys cycles
fault-four-state-power-up:
	$(call checks_expect_fail,$(CHECKS_RUN)/four_state.py --out build/checks/faults/four_state_power_up \
	  --power-up-edges 0)

fault-scan-flush:
	$(call checks_expect_fail,$(CHECKS_RUN)/scan_flush.py --out build/checks/faults/scan_flush \
	  --edit tests/faults/scan_enable_cut.sed)

fault-power-ratio:
	$(call checks_expect_fail,$(CHECKS_RUN)/power_ratio.py --out build/checks/faults/power_ratio --test idle=workload)

# The stand-in proof against the synthesis before the change: the fence's
# registers, which the change rewires, must fail
EQUIV_POINTS_FAULT ?= u_regs\.u_fence\.(error_code\[\d\]|fenced)
fault-equiv-points:
	$(call checks_expect_fail,$(CHECKS_RUN)/equiv_points.py --registers '$(EQUIV_POINTS_FAULT)' \
	  --synth build/flow/results/asap7/sabie_fca/base/1_synth.odb)

fault-checks-summary:
	$(call checks_expect_fail,$(CHECKS_RUN)/checks_summary.py --results tests/faults/summary_unlisted)

# The hand-off readback on a slow model with one setup arc edited. The edited
# arc must be the one item that fails.
HANDOFF_FAULT_WORK ?= $(CHECKS_ROOT)/build/checks/faults/handoff_check
fault-handoff-check:
	mkdir -p $(HANDOFF_FAULT_WORK)
	$(call checks_expect_fail,(cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) flow/scripts/handoff_check.py \
	  --handoff $(HANDOFF) --work $(HANDOFF_FAULT_WORK) --corners slow \
	  --edit sabie_fca_slow.lib=tests/faults/handoff_setup_arc.sed > $(HANDOFF_FAULT_WORK)/check.out; \
	  code=$$?; cat $(HANDOFF_FAULT_WORK)/check.out; exit $$code))
	test "$$(grep -c '^CHECK .* FAIL ' $(HANDOFF_FAULT_WORK)/check.out)" -eq 1
	grep -q '^CHECK handoff\.model\.slow\.reg_wdata\[0\]\.setup FAIL ' $(HANDOFF_FAULT_WORK)/check.out
