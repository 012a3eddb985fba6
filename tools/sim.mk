# TESTBENCH RUNS
# Every bench run in Verilator (as sign-off builds it) and in Poppy, from the project root.
SIM_DIR := build/tb
SIM_TESTS := workload throughput coincident sparse dense reencode fullness reset_core reset_apb settings backpressure random irq_clear irq_reset irq_reset_race snap_reset sink_hold sink_hold_long reset_edge switch_late switch_capture
SIM_CASES := boundary_engines boundary_short boundary_one_beat boundary_settings boundary_reencode history_switch snap_err_one_beat snap_err_two_beats order_flags order_long_row reencode_rq_hold reencode_queued reencode_queued_flowing reencode_queued_rq_hold reencode_queued_three drain_stop target_power sink_hold_stall sink_hold_stall_engines
SIM_PERIOD := 1.25
SIM_SEED := 1
SIM_PKGS := rtl/sbec_pkg.sv rtl/sbec_tables_pkg.sv
SIM_RTL := $(SIM_PKGS) $(filter-out $(SIM_PKGS),$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := tb/sbec_tb_pkg.sv tb/sbec_tb.sv

# Own models of the SRAM macro, the clock-gate cell and the tie cells; sign-off brings its own.
SIM_MODELS := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv $(wildcard sim/models/*.sv)
SIM_FILES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module sbec_tb
POPPY ?= poppy

.PHONY: sim sim-verilator sim-poppy sim-build proofs
sim: sim-verilator sim-poppy

# VERILATOR
$(SIM_DIR)/verilator/Vsbec_tb: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator -o Vsbec_tb $(SIM_FILES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

sim-build: $(SIM_DIR)/verilator/Vsbec_tb

sim-verilator-%: $(SIM_DIR)/verilator/Vsbec_tb
	@/usr/bin/time -f "%e s" -o $(SIM_DIR)/verilator/$*.time \
	  $(SIM_DIR)/verilator/Vsbec_tb +test=$* +scan_tied +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/verilator/$*.log 2>&1; \
	last=$$(grep -v "^- " $(SIM_DIR)/verilator/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(SIM_DIR)/verilator/$*.log; then \
	  echo "verilator $*: pass in $$(cat $(SIM_DIR)/verilator/$*.time)"; \
	else \
	  echo "verilator $*: FAIL (see $(SIM_DIR)/verilator/$*.log)"; grep -m 5 "BENCH FAIL" $(SIM_DIR)/verilator/$*.log; exit 1; \
	fi

sim-verilator:
	@$(MAKE) --no-print-directory -k $(addprefix sim-verilator-,$(SIM_TESTS)) $(addprefix sim-case-,$(SIM_CASES))

# Case files of their own, run as the sink-hold run reads them.
sim-case-%: $(SIM_DIR)/verilator/Vsbec_tb
	@/usr/bin/time -f "%e s" -o $(SIM_DIR)/verilator/case_$*.time \
	  $(SIM_DIR)/verilator/Vsbec_tb +test=sink_hold +case=tests/cases/$*.txt +scan_tied +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/verilator/case_$*.log 2>&1; \
	last=$$(grep -v "^- " $(SIM_DIR)/verilator/case_$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(SIM_DIR)/verilator/case_$*.log; then \
	  echo "verilator case $*: pass in $$(cat $(SIM_DIR)/verilator/case_$*.time)"; \
	else \
	  echo "verilator case $*: FAIL (see $(SIM_DIR)/verilator/case_$*.log)"; grep -m 5 -e "BENCH FAIL" -e "%Error" $(SIM_DIR)/verilator/case_$*.log; exit 1; \
	fi

# POPPY
$(SIM_DIR)/poppy/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/poppy
	@printf '%s\n' $(SIM_FILES) > $@

sim-poppy-%: $(SIM_DIR)/poppy/files.f
	@$(POPPY) sim -f $(SIM_DIR)/poppy/files.f --top sbec_tb --seed $(SIM_SEED) --threads 1 --build-threads 2 \
	  +test=$* +scan_tied +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/$*.log 2>&1; \
	status=$$?; last=$$(tail -n 1 $(SIM_DIR)/poppy/$*.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/poppy/$*.log; then \
	  echo "poppy $*: pass"; \
	else \
	  echo "poppy $*: FAIL (see $(SIM_DIR)/poppy/$*.log)"; grep -m 5 -e "BENCH FAIL" -e "rror" $(SIM_DIR)/poppy/$*.log; exit 1; \
	fi

sim-poppy:
	@$(MAKE) --no-print-directory -k $(addprefix sim-poppy-,$(SIM_TESTS))

# BAD COPIES
# Each patch in tests/cases/bad_rtl makes a faulty copy of the RTL, which the interrupt run must reject.
# A copy passes only when the run reports BENCH FAIL; a copy that the bench accepts, a patch that
# does not apply exactly and a failed build all fail. The RTL's own assertions are switched off,
# because a_irq_data_stable stops a copy with a one-flop request synchronizer before the bench
# has judged it, and the bench alone must catch each copy.
BAD_DIR := $(SIM_DIR)/bad
BAD_NAMES := $(basename $(notdir $(wildcard tests/cases/bad_rtl/*.patch)))

.PHONY: sim-bad
.PRECIOUS: $(BAD_DIR)/%/verilator/Vsbec_tb

$(BAD_DIR)/%/verilator/Vsbec_tb: tests/cases/bad_rtl/%.patch $(SIM_FILES)
	@rm -rf $(BAD_DIR)/$*
	@mkdir -p $(BAD_DIR)/$*/verilator
	@cp -r rtl $(BAD_DIR)/$*/rtl
	@patch -p1 -f -F 0 -s --no-backup-if-mismatch -d $(BAD_DIR)/$* -i $(abspath $<) > $(BAD_DIR)/$*/patch.log 2>&1 \
	  || (cat $(BAD_DIR)/$*/patch.log; echo "bad copy $*: the patch does not apply"; exit 1)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BAD_DIR)/$*/verilator -o Vsbec_tb \
	  $(SIM_MODELS) $(patsubst rtl/%,$(BAD_DIR)/$*/rtl/%,$(SIM_RTL)) $(SIM_BENCH) \
	  > $(BAD_DIR)/$*/verilator/build.log 2>&1 || (tail -40 $(BAD_DIR)/$*/verilator/build.log; exit 1)

sim-bad-%: $(BAD_DIR)/%/verilator/Vsbec_tb
	@log=$(BAD_DIR)/$*/irq_clear_$(SIM_PERIOD).log; \
	/usr/bin/time -f "%e s" -o $(BAD_DIR)/$*/irq_clear_$(SIM_PERIOD).time \
	  $< +test=irq_clear +scan_tied +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) +verilator+noassert > $$log 2>&1; \
	if grep -q "BENCH FAIL" $$log; then \
	  echo "bad copy $*: caught at $(SIM_PERIOD) ns, $$(grep -c "BENCH FAIL" $$log) failures in $$(tail -n 1 $(BAD_DIR)/$*/irq_clear_$(SIM_PERIOD).time)"; \
	  grep -m 5 "BENCH FAIL" $$log; \
	else \
	  echo "bad copy $*: NOT caught at $(SIM_PERIOD) ns (see $$log)"; tail -n 3 $$log; exit 1; \
	fi

# A bad copy counts as caught only where the RTL itself passes the same run.
sim-bad:
	@test -n "$(BAD_NAMES)" || (echo "sim-bad: no patch in tests/cases/bad_rtl"; exit 1)
	@$(MAKE) --no-print-directory sim-verilator-irq_clear \
	  || (echo "sim-bad: the RTL fails irq_clear at $(SIM_PERIOD) ns, so no bad copy is judged"; exit 1)
	@$(MAKE) --no-print-directory -k $(addprefix sim-bad-,$(BAD_NAMES))

# ECO RUNS
# The bench of a metal-only change, on its patched copy.
eco-bench: $(ECO)/design.json
	@$(MAKE) --no-print-directory -C $(ECO)/src -f $(CURDIR)/tools/sim.mk sim-poppy

# PROOFS
# Unbounded proofs that settle control mutants 101 and 105: the group former presents only groups of 1 to 16
# positions, held until released, and with such groups the binarizer never names context 3, 4 or 7. In an
# engine the coder holds no bin at any pass start.
PROOF_DIR := $(abspath build/proofs)
proofs:
	@mkdir -p $(PROOF_DIR)
	@for proof in grouper binarizer engine; do \
	  (cd tools/proofs && sby -f -d $(PROOF_DIR)/$$proof $$proof.sby > $(PROOF_DIR)/$$proof.log 2>&1); \
	  if grep -q "DONE (PASS, rc=0)" $(PROOF_DIR)/$$proof.log; then echo "proof $$proof: pass"; \
	  else echo "proof $$proof: FAIL (see $(PROOF_DIR)/$$proof.log)"; tail -3 $(PROOF_DIR)/$$proof.log; exit 1; fi; \
	done
