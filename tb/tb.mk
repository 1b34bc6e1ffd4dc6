# =============================================================================
# tb.mk  Testbench build and runs
# =============================================================================

SIM_DIR     := build/sim
SIM_BIN     := $(SIM_DIR)/lochsa_sus_tb
SIM_PERIOD  := 1.25
SIM_SOURCES := $(wildcard rtl/*.v) $(wildcard tb/models/*.v) tb/lochsa_sus_tb.sv

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

$(SIM_BIN): $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
	    --top-module lochsa_sus_tb -Mdir $(SIM_DIR)/obj -o ../lochsa_sus_tb \
	    $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes when its last line before the simulator's own report is
# BENCH PASS and no line reports BENCH FAIL.
.PHONY: sim sim-one
sim: $(SIM_BIN)
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /_/g; s/=/-/g'); \
	    log=$(SIM_DIR)/$$name.log; \
	    $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass  $$args"; \
	    else \
	        echo "FAIL  $$args  ($$log)"; failed=1; \
	    fi; \
	done < tb/plusargs.txt; \
	grep -h '^FIGURE ' $(SIM_DIR)/*.log; \
	exit $$failed

sim-one: $(SIM_BIN)
	@args=$$(grep -m 1 -- '+test=$(TEST)\( \|$$\)' tb/plusargs.txt); \
	test -n "$$args" || { echo "no run named $(TEST) in tb/plusargs.txt"; exit 1; }; \
	$(SIM_BIN) $(ARGS) $$args +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/one.log; \
	test "$$(grep -v '^- \|^FIGURE ' $(SIM_DIR)/one.log | tail -n 1)" = "BENCH PASS"
