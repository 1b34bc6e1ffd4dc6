# ==============================================================================
# eco1.mk                           Layer cap change as an ECO on the release
# ==============================================================================

ECO1          = $(DESIGN)_eco1
ECO1_DIR      = build/$(ECO1)
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCH    = eco/layer_cap.patch
ECO1_TREE     = rtl tb model tests constraints design.json
ECO1_RTL      = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_STAMPS   = $(ECO1_DIR)/stamps
ECO1_LOGS     = $(ECO1_DIR)/logs
ECO1_DB       = $(ECO1_DIR)/8_eco1.odb
export ECO1_DIR

# Registers whose next state the patch changes; the registers it adds are
# found by name against the release's netlist
ECO1_CHANGED    = u_loader\.set_layers_q\[\d\].*
# The new flop's clock is the leaf net of this register
ECO1_CLOCK_FROM = u_loader\.u_config\.layers_q\[0\].*
ECO1_PREFIX     = eco1_

.PHONY: eco1 eco1-tree eco1-synth eco1-record eco1-model-test eco1-function-signoff eco1-early \
        eco1-slack-compare

eco1:       $(ECO1_DB) $(ECO1_DIR)/reports/eco1_record.txt
eco1-tree:  $(ECO1_SRC)/.patched
eco1-synth: $(ECO1_DIR)/1_synth.v

$(ECO1_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One ECO stage script with its log, run time and database digest
define eco1_stage
	@mkdir -p $(ECO1_LOGS) $(ECO1_DIR)/reports
	@echo "$(1)"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl > $(ECO1_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO1_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO1_LOGS)/times.txt
	@echo "$(1) $$(sha256sum < $(2) | cut -c1-64) $(notdir $(2))" > $(ECO1_LOGS)/$(1).sha256
endef

# ------------------------------------------------------------------------------
# Patched tree and its synthesis
# ------------------------------------------------------------------------------

# The frozen tree is copied and the patch applied to the copy. An offset,
# fuzz or rejected hunk fails the step, since the patch was written
# against exactly this tree.
$(ECO1_STAMPS)/tree.sum: $(ECO1_PATCH) $(shell find $(ECO1_TREE) -type f 2>/dev/null | sort)
$(ECO1_SRC)/.patched: $(ECO1_STAMPS)/tree.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREE) $(ECO1_SRC)/
	@patch -p1 -F 0 -N --batch -d $(ECO1_SRC) -i $(abspath $(ECO1_PATCH)) > $(ECO1_DIR)/patch.log 2>&1; \
	status=$$?; cat $(ECO1_DIR)/patch.log; \
	if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz|FAILED|rej' $(ECO1_DIR)/patch.log; then \
	    echo "$(ECO1_PATCH) does not apply cleanly"; exit 1; \
	fi
	cp $< $@

$(ECO1_RTL): $(ECO1_SRC)/.patched ;

# The frozen synthesis script and settings, on the patched RTL
$(ECO1_STAMPS)/synth.sum: $(ECO1_RTL) flow/synth.tcl flow/settings.mk
$(ECO1_DIR)/1_synth.v: $(ECO1_STAMPS)/synth.sum
	@mkdir -p $(ECO1_LOGS) $(ECO1_DIR)/reports
	@echo "$(ECO1) synth"
	@start=$$(date +%s); \
	RESULTS=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" yosys -c flow/synth.tcl > $(ECO1_LOGS)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO1_LOGS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(ECO1_LOGS)/times.txt

# ------------------------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------------------------

$(ECO1_DIR)/eco1_cone.tcl: $(ECO1_DIR)/1_synth.v $(RESULTS)/1_synth.v flow/eco1_cone.py
	python3 flow/eco1_cone.py --patched $(ECO1_DIR)/1_synth.v --frozen $(RESULTS)/1_synth.v \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) --changed '$(ECO1_CHANGED)' --clock-from '$(ECO1_CLOCK_FROM)' \
	    --prefix $(ECO1_PREFIX) --out $@ | tee $(ECO1_DIR)/eco1_cone.log

$(ECO1_STAMPS)/insert.sum: $(ECO1_DIR)/eco1_cone.tcl $(RESULTS)/7_recovered.odb $(RESULTS)/7_recovered.spef \
                           flow/eco1_insert.tcl $(ROUTE_INPUTS)
$(ECO1_DIR)/8_1_insert.odb: $(ECO1_STAMPS)/insert.sum
	$(call eco1_stage,eco1_insert,$@)

$(ECO1_STAMPS)/route.sum: $(ECO1_DIR)/8_1_insert.odb flow/eco1_route.tcl flow/route_check.tcl \
                          flow/load.tcl flow/settings_route.mk
$(ECO1_DIR)/8_2_route.odb: $(ECO1_STAMPS)/route.sum
	$(call eco1_stage,eco1_route,$@)
	ROUTE_CHECK_DB=$@ $(OPENROAD) flow/route_check.tcl

$(ECO1_STAMPS)/finish.sum: $(ECO1_DIR)/8_2_route.odb flow/eco1_finish.tcl flow/load.tcl flow/settings_route.mk
$(ECO1_DB): $(ECO1_STAMPS)/finish.sum
	$(call eco1_stage,eco1_finish,$@)

$(ECO1_DIR)/8_eco1.spef $(ECO1_DIR)/8_eco1.gds: $(ECO1_DB) ;

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# The new paths' slack in each mode at SS and FF, one session a scene as
# sign-off times them, and the ECO's counts
ECO1_SCENES = func_ss func_ff shift_ss shift_ff

$(ECO1_DIR)/reports/eco1_record.txt: $(ECO1_DB) $(ECO1_DIR)/8_eco1.spef flow/eco1_paths.tcl \
                                     flow/eco1_record.py $(TIMING_LIBS)
	@for scene in $(ECO1_SCENES); do \
	    mode=$${scene%_*}; corner=$${scene#*_}; \
	    SCENE_MODE=$$mode SCENE_CORNER=$$corner $(OPENROAD) flow/eco1_paths.tcl \
	        > $(ECO1_LOGS)/eco1_paths_$$scene.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/eco1_paths_$$scene.log; exit 1; }; \
	done
	python3 flow/eco1_record.py

eco1-record: $(ECO1_DIR)/reports/eco1_record.txt

# ------------------------------------------------------------------------------
# Function, constraints and slack of the level
# ------------------------------------------------------------------------------

eco1-function-signoff: $(ECO1_SRC)/.patched
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(ECO1_DIR)/signoff-function

eco1-model-test: $(ECO1_SRC)/.patched
	python3 $(ECO1_SRC)/model/test_model.py

eco1-early: $(ECO1_DIR)/1_synth.v
	signoff run signoff/$(DESIGN)_eco1.toml --early $< --out $(ECO1_DIR)/early -j $(THREADS)

# The ECO database against the recovered one: no scene below zero, and a
# scene that loses more than 2 ps shown with its worst path
eco1-slack-compare: $(RECOVERED) $(ECO1_DB)
	SIGNOFF_OUT=$(SIGNOFF_OUT) python3 checks/slack_compare.py \
	    --base $(DESIGN)_recovered=$(RECOVERED) --level $(DESIGN)_eco1=$(ECO1_DB) --allowed-loss-ps 2

# Picture of the ECO's region, its new cells highlighted
runs/eco1.png: $(ECO1_DB) flow/eco1_image.tcl
	@mkdir -p $(ECO1_DIR)/reports
	QT_QPA_PLATFORM=offscreen ECO1_DIR=$(ECO1_DIR) $(OPENROAD) -gui flow/eco1_image.tcl
	convert $(ECO1_DIR)/reports/8_eco1.png -resize 720x -colors 64 $@
