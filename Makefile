# ==============================================================================
# Makefile                          Lochsa-SUS build
# ==============================================================================

include flow/settings.mk
include flow/settings_route.mk
include flow/settings_eco.mk

THREADS   ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
export THREADS RTL_FILES

STAMPS   = $(RESULTS)/stamps
LOGS     = $(RESULTS)/logs
REPORTS  = $(RESULTS)/reports
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan place cts global-route route final eco eco-vt early floorplan-check \
        insertion-delay congestion-map utilization image ci clean FORCE rc-correlation \
        model-test xreset function-signoff mutants ci-place
.DELETE_ON_ERROR:

all: place

-include tb/tb.mk

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth:        $(RESULTS)/1_synth.v
floorplan:    $(RESULTS)/2_3_pdn.odb
place:        $(RESULTS)/3_3_place.odb
cts:          $(RESULTS)/4_2_cts_repair.odb
global-route: $(RESULTS)/5_1_grt.odb
route:        $(RESULTS)/5_2_route.odb
eco:          $(RESULTS)/5_3_eco.odb
eco-vt:       $(RESULTS)/5_4_eco_vt.odb
final:        $(RESULTS)/6_final.gds

# A stage reruns when the content of its inputs changes. Each stamp holds a
# digest of its inputs and is rewritten only when that digest differs, so a
# new date on an unchanged file rebuilds nothing.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Content digest of the database that a stage wrote, its .odb where the
# target is a GDS, whose header holds the time it was written
define stage_digest
	@echo "$(1) $$(sha256sum < $(patsubst %.gds,%.odb,$@) | cut -c1-64) $(notdir $(patsubst %.gds,%.odb,$@))" \
	    > $(LOGS)/$(1).sha256
endef

# Run one OpenROAD stage script with its log, run time and digest
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1)"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	$(call stage_digest,$(1))
endef

$(STAMPS)/synth.sum: $(RTL_FILES) flow/synth.tcl flow/settings.mk
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	@echo synth
	@start=$$(date +%s); \
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	$(call stage_digest,synth)

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/settings.mk
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call openroad_stage,floorplan)

$(STAMPS)/pins.sum: $(RESULTS)/2_1_floorplan.odb flow/pins.tcl flow/load.tcl $(FLOW_SDC) flow/settings.mk
$(RESULTS)/2_2_pins.odb: $(STAMPS)/pins.sum
	$(call openroad_stage,pins)

$(STAMPS)/pdn.sum: $(RESULTS)/2_2_pins.odb flow/pdn.tcl flow/load.tcl $(FLOW_SDC) flow/settings.mk
$(RESULTS)/2_3_pdn.odb: $(STAMPS)/pdn.sum
	$(call openroad_stage,pdn)

$(STAMPS)/global_place.sum: $(RESULTS)/2_3_pdn.odb flow/global_place.tcl flow/load.tcl $(FLOW_SDC) flow/settings.mk $(RC_TCL)
$(RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place.sum
	$(call openroad_stage,global_place)

$(STAMPS)/scan.sum: $(RESULTS)/3_1_global_place.odb flow/scan.tcl flow/load.tcl $(FLOW_SDC) flow/settings.mk $(RC_TCL)
$(RESULTS)/3_2_scan.odb: $(STAMPS)/scan.sum
	$(call openroad_stage,scan)

$(STAMPS)/place.sum: $(RESULTS)/3_2_scan.odb flow/place.tcl flow/load.tcl $(FLOW_SDC) flow/settings.mk $(RC_TCL)
$(RESULTS)/3_3_place.odb: $(STAMPS)/place.sum
	$(call openroad_stage,place)

ROUTE_INPUTS = flow/corners.tcl flow/load.tcl $(FLOW_SDC) flow/settings_route.mk $(RC_TCL)

$(STAMPS)/cts.sum: $(RESULTS)/3_3_place.odb flow/cts.tcl $(ROUTE_INPUTS)
$(RESULTS)/4_2_cts_repair.odb: $(STAMPS)/cts.sum
	$(call openroad_stage,cts)

$(STAMPS)/global_route.sum: $(RESULTS)/4_2_cts_repair.odb flow/global_route.tcl $(ROUTE_INPUTS)
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sum
	$(call openroad_stage,global_route)
	-$(OPENROAD) -gui flow/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1

$(STAMPS)/detail_route.sum: $(RESULTS)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_INPUTS)
$(RESULTS)/5_2_route.odb: $(STAMPS)/detail_route.sum
	$(call openroad_stage,detail_route)

$(STAMPS)/eco.sum: $(RESULTS)/5_2_route.odb flow/eco.tcl flow/route_check.tcl $(ROUTE_INPUTS)
$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco.sum
	$(call openroad_stage,eco)

$(STAMPS)/eco_vt.sum: $(RESULTS)/5_3_eco.odb flow/eco_vt.tcl flow/settings_eco.mk $(ROUTE_INPUTS)
$(RESULTS)/5_4_eco_vt.odb: $(STAMPS)/eco_vt.sum
	$(call openroad_stage,eco_vt)

$(STAMPS)/final.sum: $(RESULTS)/5_4_eco_vt.odb flow/final.tcl flow/load.tcl flow/settings_route.mk
$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(call openroad_stage,final)

# Stage digests in flow order, the ECO's after the release's. With DIGESTS
# naming the digests of another run, the first stage whose database differs
# is named, and the later ones follow from it. A stage that the other run
# did not have is listed as new.
STAGES  = synth floorplan pins pdn global_place scan place cts global_route detail_route \
          eco eco_vt final recover
ECO1_STAGES = eco1_insert eco1_route eco1_finish
DIGESTS ?=

.PHONY: digests
digests:
	@{ for stage in $(STAGES); do \
	    test -s $(LOGS)/$$stage.sha256 || { echo "digests: no digest of stage $$stage in $(LOGS)" >&2; exit 1; }; \
	    cat $(LOGS)/$$stage.sha256; \
	done; \
	for stage in $(ECO1_STAGES); do \
	    test -s $(ECO1_LOGS)/$$stage.sha256 || { echo "digests: no digest of stage $$stage in $(ECO1_LOGS)" >&2; exit 1; }; \
	    cat $(ECO1_LOGS)/$$stage.sha256; \
	done; } > $(LOGS)/digests.txt
	@cat $(LOGS)/digests.txt
	@if [ -n "$(DIGESTS)" ]; then \
	    awk '/^#/ { next } NR == FNR { reference[$$1] = $$2; next } \
	         !($$1 in reference) { print "digests: stage " $$1 " is new against $(DIGESTS)"; next } \
	         reference[$$1] != $$2 { print "digests: first stage that differs from $(DIGESTS): " $$1; exit 1 } \
	         { equal++ } END { print "digests: " equal " stages equal $(DIGESTS)" }' \
	        $(DIGESTS) $(LOGS)/digests.txt; \
	fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOORPLAN_DB ?= $(RESULTS)/2_3_pdn.odb
PLACED_DB    ?= $(RESULTS)/3_3_place.odb
export FLOORPLAN_DB PLACED_DB

floorplan-check: $(FLOORPLAN_DB) $(PLACED_DB)
	$(OPENROAD) checks/floorplan.tcl

utilization: $(FLOORPLAN_DB)
	$(OPENROAD) checks/utilization.tcl

# The recovered level swaps Vt on the closed database and keeps its
# placement, constraints and taps, so the placed database stands for both
early: $(RESULTS)/3_3_place.odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(RESULTS)/early -j $(THREADS)
	signoff run signoff/$(DESIGN)_recovered.toml --early $< --out $(RESULTS)/early_recovered -j $(THREADS)

CLOCK_DB ?= $(RESULTS)/4_2_cts_repair.odb
export CLOCK_DB

insertion-delay: $(CLOCK_DB)
	$(OPENROAD) checks/insertion_delay.tcl

congestion-map: $(RESULTS)/5_1_grt.odb
	$(OPENROAD) -gui flow/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1

# Global-route estimates with RC_TCL against the routed extraction, on the
# database as it stands, so that a changed input rebuilds nothing
rc-correlation:
	RC_DB=$(RESULTS)/5_2_route.odb $(OPENROAD) checks/rc_correlation.tcl

image: $(RESULTS)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/image.tcl

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

XRESET_DIR = build/xreset

model-test:
	python3 model/test_model.py

xreset: $(RTL_FILES) checks/xreset_tb.v
	@mkdir -p $(XRESET_DIR)
	iverilog -g2012 -o $(XRESET_DIR)/sim -s xreset_tb $(RTL_FILES) tb/models/*.v checks/xreset_tb.v
	vvp -n $(XRESET_DIR)/sim > $(XRESET_DIR)/xreset.log 2>&1 || true
	@grep -v readmemh $(XRESET_DIR)/xreset.log
	@grep -q '^XRESET PASS' $(XRESET_DIR)/xreset.log

function-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage -j $(THREADS) \
	    --out $(RESULTS)/signoff-function

# The release's RTL and testbench are locked, so their mutants run with
# make signoff rather than at every landing
mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j $(THREADS) --out $(RESULTS)/signoff-mutants

# Draws of sign-off's drc check on the ECO database, each on its own seed and
# folder, two at a time at most (make -j2 drc-draws), and the windows that
# the draws covered together. A draw runs sign-off with --only drc, whose
# verdict is therefore PARTIAL, so the target reads the drc check's own
# line. Sign-off cuts the die into 10 um windows, 29 x 20 = 580 on this die,
# and each clip carries a margin of 0.6 um.
DRC_SEEDS   = 1 2 3 4
DRC_THREADS = 3
DRC_DRAWS   = $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/drc_eco1_seed_$(seed))

.PHONY: drc-draws drc-windows $(addprefix drc-draw-,$(DRC_SEEDS))

drc-draws: $(addprefix drc-draw-,$(DRC_SEEDS))

$(addprefix drc-draw-,$(DRC_SEEDS)): drc-draw-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(DESIGN)_eco1.toml --only drc --seed $* -j $(DRC_THREADS) \
	    --out $(SIGNOFF_OUT)/drc_eco1_seed_$* > $(SIGNOFF_OUT)/drc_eco1_seed_$*.log 2>&1; \
	    tail -n 6 $(SIGNOFF_OUT)/drc_eco1_seed_$*.log; \
	    grep -q '^PASS  drc ' $(SIGNOFF_OUT)/drc_eco1_seed_$*.log

drc-windows:
	$(PYTHON_EXE) flow/drc_windows.py 29 20 0.6 0.25 $(DRC_DRAWS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Every step runs even after a failure, so that one landing shows them all.
# The patched synthesis runs beside the release's flow to placement.
CI_STEPS = model-test eco1-model-test function-signoff eco1-function-signoff xreset ci-place floorplan-check \
           early eco1-early

ci-place:
	$(MAKE) --no-print-directory -j2 place eco1-synth

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

runs/place.png: $(RESULTS)/3_3_place.odb
	$(MAKE) image
	convert $(RESULTS)/reports/3_3_place.png -resize 720x -colors 64 $@

# The routed and filled closed database
runs/final.png: $(RESULTS)/6_final.gds
	$(MAKE) image IMAGE_STAGE=6_final
	convert $(RESULTS)/reports/6_final.png -resize 720x -colors 64 $@

clean:
	rm -rf $(RESULTS)

# ------------------------------------------------------------------------------
# Scan and Vt checks
# ------------------------------------------------------------------------------

DB           ?= $(PLACED_DB)
CLOSED       ?= $(RESULTS)/6_final.odb
RECOVERED    ?= $(RESULTS)/7_recovered.odb
SLVT_MAX_PCT ?= 32
RVT_MIN_PCT  ?= 35
SCAN_DIR      = build/scan_shift
CELL_MODELS   = $(PLATFORM_DIR)/verilog/stdcell
export DB CLOSED RECOVERED SLVT_MAX_PCT RVT_MIN_PCT SCAN_DIR

.PHONY: scan-shift vt-mix leakage slack-compare recover timing-libs

# The kit models RVT cells only, and the LVT and SLVT cells of the same name
# have the same function, so the netlist copy names every cell RVT. Flops get
# 100 ps to QN, because the clock tree has no delay in simulation and a
# zero-delay flop would race the flops on later leaves.
scan-shift: $(DB) checks/scan_shift.tcl checks/scan_shift_tb.v
	@mkdir -p $(SCAN_DIR)
	$(OPENROAD) checks/scan_shift.tcl
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/netlist_rvt.v
	sed 's/buf (QN, int_fwire_IQN);/buf #0.1 (QN, int_fwire_IQN);/' \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(SCAN_DIR)/seq_rvt.v
	grep -q 'buf #0.1 (QN' $(SCAN_DIR)/seq_rvt.v
	iverilog -g2012 -o $(SCAN_DIR)/sim -s scan_shift_tb checks/scan_shift_tb.v \
	    $(SCAN_DIR)/netlist_rvt.v $(SCAN_DIR)/seq_rvt.v \
	    $(filter-out %_SEQ_RVT_TT_220101.v %/dff.v,$(wildcard $(CELL_MODELS)/*.v)) \
	    tb/models/fakeram_256x128.v 2> $(SCAN_DIR)/iverilog.log || { cat $(SCAN_DIR)/iverilog.log; exit 1; }
	vvp -n $(SCAN_DIR)/sim +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/scan_shift.log 2>&1 || true
	@grep -v '\$$finish' $(SCAN_DIR)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

vt-mix: $(DB)
	$(OPENROAD) checks/vt_mix.tcl

leakage: $(DB)
	$(OPENROAD) checks/leakage.tcl

# Sign-off's worst slack of both levels, from the reports of the databases
# in the build
slack-compare: $(CLOSED) $(RECOVERED)
	SIGNOFF_OUT=$(SIGNOFF_OUT) python3 checks/slack_compare.py

# Run-time copies of the sequential libraries whose clock gates pass the
# clock whatever their enables hold. OpenSTA passes no clock edge through an
# ICG whose ENA or SE is held at 1 under that arc's when condition, which
# leaves every gated register untimed in the shift mode. Each ICG cell loses
# exactly one line, and the copy is refused otherwise.
TIMING_LIB_DIR = build/liberty
TIMING_LIBS    = $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,\
                     $(TIMING_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
export TIMING_LIB_DIR

$(TIMING_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/^ *pin *\(/ { pin = $$0 } /^ *(timing|internal_power) *\(/ { group = $$1 } \
	     /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ && pin ~ /pin \(GCLK\)/ && group ~ /^timing/ { next } \
	     { print }' $< > $@.new
	test $$(grep -c '^ *cell *(ICG' $<) -eq $$(( $$(wc -l < $<) - $$(wc -l < $@.new) ))
	mv $@.new $@

timing-libs: $(TIMING_LIBS)

recover: $(RESULTS)/7_recovered.gds

$(RESULTS)/7_recovered.odb $(RESULTS)/7_recovered.spef: $(RESULTS)/7_recovered.gds ;

$(STAMPS)/recover.sum: $(RESULTS)/6_final.gds flow/recover.tcl flow/scene_timing.tcl $(TIMING_LIBS) $(ROUTE_INPUTS)
$(RESULTS)/7_recovered.gds: $(STAMPS)/recover.sum
	$(call openroad_stage,recover)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Sign-off judges the closed level while the recovery runs, and the
# recovered level after it. The recovery then times three scenes at a time,
# about 2.3 GB each, beside the closed level's sign-off. The own checks
# then run on the database each one is about. Every step runs even after a
# failure, and the summary gives each verdict.
SIGNOFF_OUT     = build/signoff
SIGNOFF_THREADS = 6
RECOVER_THREADS = 8
SIGNOFF_FLAGS  ?=
SIGNOFF_LEVELS = $(DESIGN) $(DESIGN)_recovered $(DESIGN)_eco1
SIGNOFF_CHECKS = utilization floorplan-check xreset insertion-delay scan-shift \
                 vt-mix-closed vt-mix-recovered leakage-closed leakage-recovered slack-compare \
                 mutants eco1-xreset eco1-insertion-delay eco1-scan-shift eco1-vt-mix eco1-leakage \
                 eco1-floorplan-check eco1-slack-compare views digests

.PHONY: signoff $(addprefix signoff-own-,$(SIGNOFF_CHECKS))

signoff-own-utilization:      ; $(MAKE) --no-print-directory utilization
signoff-own-floorplan-check:  ; $(MAKE) --no-print-directory floorplan-check
signoff-own-xreset:           ; $(MAKE) --no-print-directory xreset
signoff-own-insertion-delay:  ; $(MAKE) --no-print-directory insertion-delay CLOCK_DB=$(CLOSED)
signoff-own-scan-shift:       ; $(MAKE) --no-print-directory scan-shift DB=$(CLOSED)
signoff-own-vt-mix-closed:    ; $(MAKE) --no-print-directory vt-mix DB=$(CLOSED)
signoff-own-vt-mix-recovered: ; $(MAKE) --no-print-directory vt-mix DB=$(RECOVERED)
signoff-own-leakage-closed:   ; $(MAKE) --no-print-directory leakage DB=$(CLOSED)
signoff-own-leakage-recovered:; $(MAKE) --no-print-directory leakage DB=$(RECOVERED)
signoff-own-slack-compare:    ; $(MAKE) --no-print-directory slack-compare
signoff-own-mutants:          ; $(MAKE) --no-print-directory mutants
signoff-own-eco1-xreset:      ; $(MAKE) --no-print-directory eco1-tree && \
                                $(MAKE) --no-print-directory xreset RTL_FILES="$(ECO1_RTL)" XRESET_DIR=$(ECO1_DIR)/xreset
signoff-own-eco1-insertion-delay: ; $(MAKE) --no-print-directory insertion-delay CLOCK_DB=$(ECO1_DB)
signoff-own-eco1-scan-shift:  ; $(MAKE) --no-print-directory scan-shift DB=$(ECO1_DB) SCAN_DIR=$(ECO1_DIR)/scan_shift
signoff-own-eco1-vt-mix:      ; $(MAKE) --no-print-directory vt-mix DB=$(ECO1_DB)
signoff-own-eco1-leakage:     ; $(MAKE) --no-print-directory leakage DB=$(ECO1_DB)
signoff-own-eco1-floorplan-check: ; $(MAKE) --no-print-directory floorplan-check PLACED_DB=$(ECO1_DB)
signoff-own-eco1-slack-compare: ; $(MAKE) --no-print-directory eco1-slack-compare
signoff-own-views:            ; $(MAKE) --no-print-directory -j3 views && $(MAKE) --no-print-directory views-check
signoff-own-digests:          ; $(MAKE) --no-print-directory digests

# The closed level is signed off beside the recovery and then beside the
# ECO, and the recovered and ECO levels side by side after them, so that no
# more than two sign-offs, or one beside the ECO's detailed route (17 GB),
# run at a time
signoff:
	$(MAKE) --no-print-directory final
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_OUT)/$(DESIGN).log 2>&1 & closed=$$!; \
	if $(MAKE) --no-print-directory recover THREADS=$(RECOVER_THREADS) RECOVER_SESSIONS=3; then \
	    $(MAKE) --no-print-directory eco1 > $(SIGNOFF_OUT)/eco1_build.log 2>&1 \
	        || echo "SIGNOFF FAIL: make eco1 stopped ($(SIGNOFF_OUT)/eco1_build.log)" > $(SIGNOFF_OUT)/$(DESIGN)_eco1.log; \
	    signoff run signoff/$(DESIGN)_recovered.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	        > $(SIGNOFF_OUT)/$(DESIGN)_recovered.log 2>&1 & recovered=$$!; \
	    wait $$closed; \
	    if [ -s $(ECO1_DB) ] && [ -s $(ECO1_DIR)/8_eco1.gds ]; then \
	        signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	            > $(SIGNOFF_OUT)/$(DESIGN)_eco1.log 2>&1; \
	    fi; \
	    wait $$recovered; \
	else \
	    echo "SIGNOFF FAIL: make recover stopped" > $(SIGNOFF_OUT)/$(DESIGN)_recovered.log; \
	    echo "SIGNOFF FAIL: make recover stopped" > $(SIGNOFF_OUT)/$(DESIGN)_eco1.log; \
	fi; \
	wait
	@for level in $(SIGNOFF_LEVELS); do \
	    cat $(SIGNOFF_OUT)/$$level.log; \
	    echo "$$level: $$(tail -n 1 $(SIGNOFF_OUT)/$$level.log | cut -d ' ' -f 1-2)" >> $(SIGNOFF_OUT)/summary.txt; \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory signoff-own-$$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
	        echo "$$check: PASS" >> $(SIGNOFF_OUT)/summary.txt; \
	    else \
	        echo "$$check: FAIL" >> $(SIGNOFF_OUT)/summary.txt; \
	    fi; \
	done
	@cat $(SIGNOFF_OUT)/summary.txt
	@! grep -q -v -E ': (PASS|SIGNOFF PASS|SIGNOFF OPEN)$$' $(SIGNOFF_OUT)/summary.txt

# Layer cap change as an ECO on the recovered database, and the hand-off
# views of the ECO database
include flow/eco1.mk
include flow/views.mk
