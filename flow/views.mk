# ==============================================================================
# views.mk                          Hand-off views of the ECO block
# ==============================================================================

VIEWS          ?= build/views
VIEWS_DB       ?= $(ECO1_DB)
VIEWS_SPEF     ?= $(basename $(VIEWS_DB)).spef
VIEWS_CORNERS   = ss tt ff
VIEWS_MODES     = func shift
VIEWS_THREADS  ?= 1
VIEWS_OPENROAD  = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
export VIEWS VIEWS_DB VIEWS_SPEF

VIEWS_LAYOUT  = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _physical.v)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEWS_EARLY   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_early.lib)
VIEWS_SPEFS   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEWS_SDCS    = $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

# Insertion delay report of the views' database at one corner
views_insertion = $(REPORTS)/insertion_delay_$(notdir $(basename $(VIEWS_DB)))_$(1).txt
VIEWS_INSERTION = $(foreach corner,$(VIEWS_CORNERS),$(call views_insertion,$(corner)))

.PHONY: views views-check

views: $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_EARLY) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_INSERTION)

# One OpenROAD session with its log and run time
define views_session
	@mkdir -p $(VIEWS)/logs
	@echo "views $(1)"
	@start=$$(date +%s); \
	$(2) $(VIEWS_OPENROAD) $(3) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -n 30 $(VIEWS)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS)/logs/times.txt
endef

# ------------------------------------------------------------------------------
# Layout, abstract and netlists
# ------------------------------------------------------------------------------

$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/views.tcl flow/settings.mk flow/settings_route.mk
	$(call views_session,layout,,flow/views.tcl)

# ------------------------------------------------------------------------------
# Timing models, one session a corner
# ------------------------------------------------------------------------------

$(VIEWS_LIBERTY): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_model.tcl \
                                            flow/views_common.tcl constraints/$(DESIGN)_func.sdc
	$(call views_session,model_$*,VIEW_CORNER=$*,flow/views_model.tcl)

# The early model for hold is written in the same session
$(VIEWS_EARLY): $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS)/$(DESIGN)_%.lib
	@test -s $@ || { echo "$@ is missing: the session that wrote $< did not write it"; exit 1; }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules hold one process corner, so the ECO's single
# extraction is handed over under the name of every corner
$(VIEWS_SPEFS): $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

$(VIEWS_SDCS): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_sdc.tcl \
                                         flow/views_common.tcl constraints/$(DESIGN)_%.sdc $(TIMING_LIBS)
	$(call views_session,sdc_$*,VIEW_MODE=$*,flow/views_sdc.tcl)

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# The trial top clocks its registers at the mean clock arrival that these
# reports give, so they are made from the views' own database
$(VIEWS_INSERTION): $(call views_insertion,%): $(VIEWS_DB) checks/insertion_delay.tcl flow/load.tcl \
                                                $(FLOW_SDC) $(RC_TCL) flow/settings_route.mk
	$(call views_session,insertion_delay_$*,CLOCK_DB=$(VIEWS_DB) INSERTION_CORNER=$*,checks/insertion_delay.tcl)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Runs on the views as they stand, so that a missing file fails instead of
# being built. The abstract's pins must be clear of its obstructions, each
# edge pin with a lane to the die edge. The arcs are compared one corner a
# session, and the hand-off SDC's reference pin against the mean clock
# arrival one mode and corner a session. Last, a trial top is routed and
# timed with the views, through the models and flat. Every corner, mode and check runs even after a
# failure.
views-check:
	@status=0; \
	echo "views-check of the abstract"; \
	python3 checks/views_abstract.py $(VIEWS)/$(DESIGN).lef $(TECH_LEF) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	    echo "views-check at $$corner"; \
	    VIEW_CORNER=$$corner $(VIEWS_OPENROAD) checks/views.tcl || status=1; \
	    for mode in $(VIEWS_MODES); do \
	        VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEWS_OPENROAD) checks/views_reference.tcl || status=1; \
	    done; \
	done; \
	$(MAKE) --no-print-directory views-top || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Trial top
# ------------------------------------------------------------------------------

VIEWS_TOP        ?= build/views_top
VIEWS_TOP_LEF    ?= $(VIEWS)/$(DESIGN).lef
VIEWS_TOP_LIMITS ?= signoff/$(DESIGN)_eco1.limits.toml
VIEWS_STA         = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Reports that give the mean clock arrival at the block's registers, which
# the port budgets count from (doc/integration.rst, section 4)
VIEWS_TOP_INSERTION = $(foreach corner,$(VIEWS_CORNERS),$(corner) $(call views_insertion,$(corner)))

# Flat timing, setup at the slow corner and hold at the fast one
VIEWS_TOP_FLAT = ss:setup ff:hold

export VIEWS_TOP VIEWS_TOP_LEF VIEWS_TOP_LIMITS VIEWS_TOP_INSERTION VIEWS_TOP_FLAT

.PHONY: views-top

# One trial top session with its log and run time, which leaves status at 1
# on a failure
define views_top_session
	echo "views-top $(1)"; \
	start=$$(date +%s); \
	$(2) > $(VIEWS_TOP)/logs/$(1).log 2>&1 || { status=1; tail -n 1 $(VIEWS_TOP)/logs/$(1).log; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS_TOP)/logs/times.txt
endef

# A fixture of the view check, built from the views and reports as they
# stand, so that a missing one fails instead of being built. The route
# session stops the target on a failure. The model runs of every corner, the
# flat runs and the verdict all run.
views-top:
	@mkdir -p $(VIEWS_TOP)/logs
	@rm -f $(VIEWS_TOP)/logs/times.txt $(VIEWS_TOP)/route.txt $(VIEWS_TOP)/timing_*.txt $(VIEWS_TOP)/flat_*.txt
	@status=0; \
	$(call views_top_session,route,$(VIEWS_OPENROAD) checks/views_top.tcl); \
	if [ $$status -ne 0 ]; then tail -n 30 $(VIEWS_TOP)/logs/route.log; exit 1; fi
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	    $(call views_top_session,timing_$$corner,VIEW_CORNER=$$corner $(VIEWS_OPENROAD) checks/views_top_timing.tcl); \
	done; \
	for run in $(VIEWS_TOP_FLAT); do \
	    corner=$${run%:*}; \
	    $(call views_top_session,flat_$$corner,VIEW_CORNER=$$corner VIEW_CHECK=$${run#*:} $(VIEWS_STA) checks/views_top_flat.tcl); \
	done; \
	$(VIEWS_OPENROAD) checks/views_top_summary.tcl | tee $(VIEWS_TOP)/summary.txt; \
	grep -q '^VIEWS TOP PASS' $(VIEWS_TOP)/summary.txt && exit $$status || exit 1
