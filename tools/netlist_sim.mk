# NETLIST SIMULATION
# The final netlist runs in Poppy with the kit's cell models and without their specify blocks, in four
# states from X but for the extra bench. Each check also runs once on a bad input and must fail there.
NETLIST_SIM_DIR := build/tb/netlist$(if $(LEVEL_CONFIG),_$(LEVEL))
NETLIST_SIM_NETLIST := $(BUILD)/final/$(DESIGN_NAME).v
NETLIST_SIM_THREADS := 4
NETLIST_SIM_TIMEOUT := 1800
NETLIST_SIM_MODELS := tb/models/fakeram_256x64.sv
POPPY ?= poppy

KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

# Cut link of the bad scan input: chain and position of the flop whose scan input skips its predecessor
SCAN_CUT := 3:500

.PHONY: scan-sim reset-sim scan-sim-chains scan-sim-cut reset-sim-together reset-sim-apb-first reset-sim-short reset-sim-cone

# CELL MODELS
# The kit models only the RVT cells. LVT and SLVT cells have the same function, so they take
# the same models under their own names in a file built here at run time.
$(NETLIST_SIM_DIR)/cells.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_CELL_MODELS); done > $@

# ONE RUN
# $(1) run, $(2) bench, $(3) netlist, $(4) plusargs, $(5) empty to pass, or the line that a bad input must give,
# $(6) bench files if not tb/netlist/$(2).sv, $(7) more simulator options
define netlist_sim
	@test -f $(3) || { echo "$(1): no netlist $(3)"; exit 1; }
	@mkdir -p $(NETLIST_SIM_DIR)/$(1)
	@printf '%s\n' $(NETLIST_SIM_DIR)/cells.v $(NETLIST_SIM_MODELS) $(3) $(or $(6),tb/netlist/$(2).sv) > $(NETLIST_SIM_DIR)/$(1)/files.f
	@/usr/bin/time -f "%e" -o $(NETLIST_SIM_DIR)/$(1)/time timeout $(NETLIST_SIM_TIMEOUT) \
	  $(POPPY) sim -f $(NETLIST_SIM_DIR)/$(1)/files.f --top $(2) -nospecify --seed $(SIM_SEED) \
	  --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) $(7) $(4) \
	  > $(NETLIST_SIM_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; log=$(NETLIST_SIM_DIR)/$(1)/sim.log; seconds=$$(tail -n 1 $(NETLIST_SIM_DIR)/$(1)/time); \
	grep -e "^CHAIN" -e "^RESET" $$log; \
	passed=0; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then passed=1; fi; \
	if [ -z "$(5)" ] && [ $$passed -eq 1 ]; then \
	  echo "$(1): pass in $$seconds s"; \
	elif [ -n "$(5)" ] && [ $$passed -eq 0 ] && [ $$status -ne 124 ] && grep -q "$(5)" $$log; then \
	  echo "$(1): fails on its bad input as it must, in $$seconds s"; grep -m 4 "BENCH FAIL" $$log; \
	else \
	  echo "$(1): FAIL, exit $$status in $$seconds s (see $$log)"; grep -m 10 -e "BENCH FAIL" -e "rror" $$log; exit 1; \
	fi
endef

# SCAN SHIFT
# Lengths and parities come from the netlist's own connections, which the bench then shifts through.
scan-sim:
	@$(MAKE) --no-print-directory -k scan-sim-chains scan-sim-cut

scan-sim-chains: $(NETLIST_SIM_DIR)/cells.v
	@mkdir -p $(NETLIST_SIM_DIR)/scan
	python3 scripts/scan_chains.py --netlist $(NETLIST_SIM_NETLIST) --chains $(SCAN_CHAINS) \
	  --pclk-chains $(SCAN_PCLK_CHAINS) --table $(NETLIST_SIM_DIR)/scan/chains.hex
	$(call netlist_sim,scan,sbec_scan_tb,$(NETLIST_SIM_NETLIST),+chains=$(NETLIST_SIM_DIR)/scan/chains.hex,)

# A copy with one link cut must fail both the trace and the shift against the good netlist's table.
scan-sim-cut: scan-sim-chains
	python3 scripts/scan_chains.py --netlist $(NETLIST_SIM_NETLIST) --chains $(SCAN_CHAINS) \
	  --pclk-chains $(SCAN_PCLK_CHAINS) --cut $(SCAN_CUT) --cut-netlist $(NETLIST_SIM_DIR)/scan_cut/$(DESIGN_NAME).v | grep "^CUT"
	! python3 scripts/scan_chains.py --netlist $(NETLIST_SIM_DIR)/scan_cut/$(DESIGN_NAME).v --chains $(SCAN_CHAINS) \
	  --pclk-chains $(SCAN_PCLK_CHAINS) > $(NETLIST_SIM_DIR)/scan_cut/trace.log
	grep "^SCAN FAULT" $(NETLIST_SIM_DIR)/scan_cut/trace.log
	$(call netlist_sim,scan_cut,sbec_scan_tb,$(NETLIST_SIM_DIR)/scan_cut/$(DESIGN_NAME).v,+chains=$(NETLIST_SIM_DIR)/scan/chains.hex,BENCH FAIL chain $(firstword $(subst :, ,$(SCAN_CUT))) length)

# FOUR-STATE RESET
# Both resets at their minimum length: together from time 0, and with rst_n asserted after the
# APB side has taken its reset. A rst_n pulse that no clk edge sees must leave outputs unknown.
# The least rst_n of the revision built: 8 clk cycles, 32 from revision 0x02.
RESET_SIM_RST_CYCLES ?= 8
reset-sim:
	@$(MAKE) --no-print-directory -k reset-sim-together reset-sim-apb-first reset-sim-short

reset-sim-together: $(NETLIST_SIM_DIR)/cells.v
	$(call netlist_sim,reset_together,sbec_reset_tb,$(NETLIST_SIM_NETLIST),+rst_cycles=$(RESET_SIM_RST_CYCLES) +presetn_cycles=4,)

reset-sim-apb-first: $(NETLIST_SIM_DIR)/cells.v
	$(call netlist_sim,reset_apb_first,sbec_reset_tb,$(NETLIST_SIM_NETLIST),+rst_cycles=$(RESET_SIM_RST_CYCLES) +presetn_cycles=4 +rst_start_ns=40,)

reset-sim-short: $(NETLIST_SIM_DIR)/cells.v
	$(call netlist_sim,reset_short,sbec_reset_tb,$(NETLIST_SIM_NETLIST),+rst_cycles=0 +presetn_cycles=4 +rst_start_ns=39.9,control output unknown after reset)

# Unknown outputs of the first run traced back to the flops that were never set, from a short dump.
reset-sim-cone: $(NETLIST_SIM_DIR)/cells.v
	@mkdir -p $(NETLIST_SIM_DIR)/reset_cone
	@printf '%s\n' $(NETLIST_SIM_DIR)/cells.v $(NETLIST_SIM_MODELS) $(NETLIST_SIM_NETLIST) tb/netlist/sbec_reset_tb.sv \
	  > $(NETLIST_SIM_DIR)/reset_cone/files.f
	-timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim -f $(NETLIST_SIM_DIR)/reset_cone/files.f --top sbec_reset_tb -nospecify \
	  --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) -vcd $(NETLIST_SIM_DIR)/reset_cone/dump.vcd \
	  +rst_cycles=8 +presetn_cycles=4 +idle_cycles=40 > $(NETLIST_SIM_DIR)/reset_cone/sim.log 2>&1
	@time_ps=$$(grep -m 1 -o "BENCH FAIL at [0-9.]* ns" $(NETLIST_SIM_DIR)/reset_cone/sim.log | awk '{printf "%d", $$4 * 1000}'); \
	test -n "$$time_ps" || { echo "reset-sim-cone: no unknown output in $(NETLIST_SIM_DIR)/reset_cone/sim.log"; exit 1; }; \
	python3 scripts/x_cone.py --netlist $(NETLIST_SIM_NETLIST) --vcd $(NETLIST_SIM_DIR)/reset_cone/dump.vcd \
	  --scope sbec_reset_tb.dut --time-ps $$time_ps --net lv_ready qp_valid rq_valid bs_tvalid apb_pready apb_pslverr apb_irq

# EXTRA BENCH
# Every run of the sign-off configuration's extra bench on the netlist, by its plusargs there, in four
# states from X. The bench judges no port before the first reset has applied, and +scan_stitched stops
# it judging scan_out in functional runs, which the netlist takes from the last flop of each chain
# where the RTL ties it low.
NETLIST_EXTRA_OPTIONS := +scan_stitched
NETLIST_EXTRA_TIMEOUT := 7200
NETLIST_EXTRA_JOBS := 2
# The extra benches may stand in a file that the configuration includes.
NETLIST_EXTRA_QUERY = import re, tomllib; \
  config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
  tables = [config] + [tomllib.load(open(name, "rb")) for name in config.get("include", []) if "$$" not in name]; \
  runs = {re.sub(r"\W+", "_", args.replace("+test=", "")).strip("_"): (bench, args) \
    for table in tables for bench in table.get("extra_bench", []) if bench["top"] == "sbec_tb" \
    for args in bench["plusargs"]}
NETLIST_EXTRA_SKIP :=
NETLIST_EXTRA_RUNS = $(filter-out $(NETLIST_EXTRA_SKIP),$(shell python3 -c '$(NETLIST_EXTRA_QUERY); print(" ".join(runs))'))
netlist_extra_args = $(shell python3 -c '$(NETLIST_EXTRA_QUERY); print(runs["$(1)"][1])')
netlist_extra_files = $(shell python3 -c '$(NETLIST_EXTRA_QUERY); print(" ".join(runs["$(1)"][0]["files"]))')

# The period of the configuration's first clock goes last, as sign-off adds it.
NETLIST_EXTRA_PERIOD = $(shell python3 -c 'import json, tomllib; \
  config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); print(json.load(open(config["design"]))["clocks"][0]["period_ns"])')

# Bad input: the ORDER_ERR bit of IRQ_STATUS with its flop's input tied high
NETLIST_EXTRA_BAD_RUN := irq_clear

.PHONY: netlist-extra netlist-extra-bad
netlist-extra:
	@test -n "$(NETLIST_EXTRA_RUNS)" || { echo "netlist-extra: no sbec_tb runs in the extra benches of $(SIGNOFF_CONFIG)"; exit 1; }
	@$(MAKE) --no-print-directory -k -O -j $(NETLIST_EXTRA_JOBS) $(addprefix netlist-extra-,$(NETLIST_EXTRA_RUNS)) netlist-extra-bad

# Each run takes one thread, so that many runs go side by side.
netlist-extra-%: NETLIST_SIM_THREADS := 1
netlist-extra-%: NETLIST_SIM_TIMEOUT := $(NETLIST_EXTRA_TIMEOUT)
netlist-extra-%: $(NETLIST_SIM_DIR)/cells.v
	@test -n "$(call netlist_extra_args,$*)" || { echo "extra_$*: no such run in $(SIGNOFF_CONFIG)"; exit 1; }
	$(call netlist_sim,extra_$*,sbec_tb,$(NETLIST_SIM_NETLIST),$(call netlist_extra_args,$*) +period_ns=$(NETLIST_EXTRA_PERIOD),,$(call netlist_extra_files,$*),$(NETLIST_EXTRA_OPTIONS))

netlist-extra-bad: $(NETLIST_SIM_DIR)/cells.v
	@mkdir -p $(NETLIST_SIM_DIR)/extra_bad
	sed "/u_apb\.irq_copy\[0\]._DFF_P_ /,/;/ s/\.D([^)]*)/.D(1'b1)/" $(NETLIST_SIM_NETLIST) > $(NETLIST_SIM_DIR)/extra_bad/$(DESIGN_NAME).v
	test "$$(diff $(NETLIST_SIM_NETLIST) $(NETLIST_SIM_DIR)/extra_bad/$(DESIGN_NAME).v | grep -c '^>')" = 1
	$(call netlist_sim,extra_bad,sbec_tb,$(NETLIST_SIM_DIR)/extra_bad/$(DESIGN_NAME).v,$(call netlist_extra_args,$(NETLIST_EXTRA_BAD_RUN)) +period_ns=$(NETLIST_EXTRA_PERIOD),before any event: IRQ_STATUS 0001,$(call netlist_extra_files,$(NETLIST_EXTRA_BAD_RUN)),$(NETLIST_EXTRA_OPTIONS))
