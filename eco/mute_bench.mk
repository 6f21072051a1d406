MUTE_CASES := mute_channel mute_all mute_edges mute_resets
MUTE_BENCH := build/mute_bench
MUTE_BENCH_NETLIST ?= $(MUTE_NETLIST)
MUTE_BENCH_OUT ?= $(MUTE_BENCH)/netlist
MUTE_FAULTS ?= $(sort $(wildcard eco/mute/faults/*.patch))

# the bench finds its cases under tests/cases, so the mute cases are named through it, as the sign-off
# configurations name them
MUTE_PLUSARGS = $(foreach case,$(MUTE_CASES),+test=../../$(MUTE)/tests/cases/$(case))
LOCKED_PLUSARGS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
MUTE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MUTE_DESIGN)"))["files"]))')

.PHONY: mute-bench mute-bench-netlist mute-bench-fails

# one simulation for each plusarg, with its log and the simulator's exit status
# $(1) work folder, $(2) design files, $(3) plusargs
define mute_bench_runs
	rm -rf $(1) && mkdir -p $(1) && ln -s $(CURDIR)/tests $(1)/tests
	cd $(1) && for plusarg in $(3); do \
		name=$${plusarg##*[=/]}; \
		$(SIM) $(SIM_MODELS) $(abspath $(2)) $(CURDIR)/tb/rfseq_tb.sv --top rfseq_tb $$plusarg > $$name.log 2>&1; \
		echo $$? > $$name.status; \
	done
endef

# every run must end in BENCH PASS, and one without a verdict fails
# $(1) work folder, $(2) plusargs
define mute_bench_verdict
	@cd $(1) && failed=0; for plusarg in $(2); do \
		name=$${plusarg##*[=/]}; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$name.log | tail -1); \
		echo "$$name: $${verdict:-no verdict}"; \
		if [ "$$verdict" != "BENCH PASS" ] || [ "$$(cat $$name.status)" != 0 ]; then \
			grep -E '^ERROR' $$name.log | head -5; failed=1; \
		fi; \
	done; exit $$failed
endef

mute-bench: $(MUTE_DESIGN)
	$(call mute_bench_runs,$(MUTE_BENCH)/rtl,$(MUTE_RTL),$(MUTE_PLUSARGS) $(LOCKED_PLUSARGS))
	$(call mute_bench_verdict,$(MUTE_BENCH)/rtl,$(MUTE_PLUSARGS) $(LOCKED_PLUSARGS))

# gate level without delays; the bench holds scan_en, test_mode and scan_in low
mute-bench-netlist: $(MUTE_DESIGN)
	@test -f $(MUTE_BENCH_NETLIST) || { echo "mute-bench-netlist: $(MUTE_BENCH_NETLIST) is missing"; exit 1; }
	$(call mute_bench_runs,$(MUTE_BENCH_OUT),$(MUTE_BENCH_NETLIST),$(MUTE_PLUSARGS))
	$(call mute_bench_verdict,$(MUTE_BENCH_OUT),$(MUTE_PLUSARGS))

# a bad patch counts as caught when every run ends with a verdict and one of them reports an error that
# the copy without it does not, so that a fault of the copy itself cannot pass for a caught one
mute_fault_dir = $(MUTE_BENCH)/fails/$(basename $(notdir $(1)))

# $(1) bad patch
define mute_fault
	rm -rf $(call mute_fault_dir,$(1)) && mkdir -p $(call mute_fault_dir,$(1))
	cp -r $(MUTE)/rtl $(call mute_fault_dir,$(1))/
	patch -s -p1 -d $(call mute_fault_dir,$(1)) -i $(abspath $(1))
	$(call mute_bench_runs,$(call mute_fault_dir,$(1))/run,$(patsubst $(MUTE)/%,$(call mute_fault_dir,$(1))/%,$(MUTE_RTL)),$(MUTE_PLUSARGS))
	cd $(call mute_fault_dir,$(1))/run && ! grep -L -E '^BENCH (PASS|FAIL)' *.log | grep . && \
		{ grep -h '^ERROR' *.log | grep -v -x -F -f ../../reference/errors.txt > new_errors.txt; \
		echo "$(basename $(notdir $(1))): $$(wc -l < new_errors.txt) errors that the copy does not show"; \
		head -3 new_errors.txt; test -s new_errors.txt; }

endef

mute-bench-fails: $(MUTE_DESIGN)
	@test -n "$(MUTE_FAULTS)" || { echo "mute-bench-fails: no bad patch in eco/mute/faults"; exit 1; }
	$(call mute_bench_runs,$(MUTE_BENCH)/fails/reference,$(MUTE_RTL),$(MUTE_PLUSARGS))
	cd $(MUTE_BENCH)/fails/reference && ! grep -L -E '^BENCH (PASS|FAIL)' *.log | grep . && \
		{ grep -h '^ERROR' *.log || true; } > errors.txt
	$(foreach patch,$(MUTE_FAULTS),$(call mute_fault,$(patch)))
