# Hand-off views

.PHONY: handoff handoff-check handoff-check-layout handoff-check-timing handoff-check-model

# Routed builds that the views come from; another copy of them can be named on the command line
HANDOFF             := build/handoff
HANDOFF_SLICE_BUILD ?= $(SLICE_BUILD)
HANDOFF_TOP_BUILD   ?= $(TOP_BUILD)
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE_BUILD)/views
HANDOFF_CORNERS     := SS TT FF
HANDOFF_MODES       := func shift
HANDOFF_LEVELS      := zc_slice zc_top
HANDOFF_PLL_FILES   := zc_pll.lef zc_pll.v zc_pll_ss.lib zc_pll_tt.lib zc_pll_ff.lib

# Views of one level: $(call handoff_views,LEVEL)
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(addprefix $(HANDOFF)/zc_pll/,$(HANDOFF_PLL_FILES))
	@echo "handoff: views of $(HANDOFF_LEVELS) and zc_pll in $(HANDOFF)"

# Copies, netlists and constraints of one level: $(call handoff_level,LEVEL,BUILD,MORE INPUTS)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The extraction has one RC corner, so each timing corner gets the same parasitics
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(2)/final.odb flow/lib/handoff.tcl $(3)
	@mkdir -p $(HANDOFF)/$(1)/reports
	$$(call logged,HANDOFF_VIEW=netlist HANDOFF_SOURCE=$(2) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
		$$(call handoff_session,$(1),$(HANDOFF)/$(1),flow/lib/handoff.tcl),$(HANDOFF)/$(1)/reports/netlist.log)
endef

$(eval $(call handoff_level,zc_slice,$(HANDOFF_SLICE_BUILD)))
$(eval $(call handoff_level,zc_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_SLICE_VIEWS)/zc_slice.lef $(HANDOFF_SLICE_VIEWS)/zc_slice_SS.lib))

# Slice abstract and timing models, as the top was built with them
$(HANDOFF)/zc_slice/zc_slice.lef: $(HANDOFF_SLICE_VIEWS)/zc_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/zc_slice/zc_slice_%.lib: $(HANDOFF_SLICE_VIEWS)/zc_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Top abstract and timing models, each in a session of its own
HANDOFF_TOP_SESSION = SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_SOURCE=$(HANDOFF_TOP_BUILD) \
	$(call handoff_session,zc_top,$(HANDOFF)/zc_top,flow/lib/handoff.tcl)

$(HANDOFF)/zc_top/zc_top.lef: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_SLICE_VIEWS)/zc_slice.lef flow/lib/handoff.tcl
	@mkdir -p $(@D)/reports
	$(call logged,HANDOFF_VIEW=lef $(HANDOFF_TOP_SESSION),$(@D)/reports/lef.log)

$(HANDOFF)/zc_top/zc_top_%.lib: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF)/zc_top/zc_top_%.spef $(HANDOFF_SLICE_VIEWS)/zc_slice_%.lib \
		flow/lib/handoff.tcl constraints/zc_top.func.sdc
	@mkdir -p $(@D)/reports
	$(call logged,HANDOFF_VIEW=$* $(HANDOFF_TOP_SESSION),$(@D)/reports/$*.log)

# PLL views, as the clocking team delivered them
$(HANDOFF)/zc_pll/%: views/%
	@mkdir -p $(@D)
	cp $< $@

# Read-back of every view by a tool that uses it, each kind run whether or not another failed
HANDOFF_CHECKS := layout timing model
handoff-check:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
		$(MAKE) --no-print-directory handoff-check-$$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "handoff: read-backs FAILED:$$failed"; exit 1; }

# LEF in a layout session against the netlist and the routed die, GDS in KLayout against the LEF
handoff-check-layout: handoff
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
		case $$level in zc_slice) routed=$(HANDOFF_SLICE_BUILD);; zc_top) routed=$(HANDOFF_TOP_BUILD);; esac; \
		log=$(HANDOFF)/$$level/reports/check_lef.log; \
		HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$$routed/final.def SLICE_VIEWS=$(HANDOFF)/zc_slice \
			openroad -no_init -exit scripts/handoff_lef.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
		grep '^handoff:' $$log || tail -5 $$log; \
		python3 scripts/handoff_gds.py --gds $(HANDOFF)/$$level/$$level.gds --lef $(HANDOFF)/$$level/$$level.lef \
			--top $$level || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed layout read-backs FAILED"; exit 1; }

# Liberty, parasitics, netlist and constraints in the timer, each corner in a session of its own, and the
# shift mode at SS
HANDOFF_TIMING_RUNS := $(addsuffix _func,$(HANDOFF_CORNERS)) SS_shift
handoff-check-timing: handoff
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
		for run in $(HANDOFF_TIMING_RUNS); do \
			corner=$${run%_*}; mode=$${run#*_}; log=$(HANDOFF)/$$level/reports/check_timing_$$run.log; \
			HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode SLICE_VIEWS=$(HANDOFF)/zc_slice \
				$(call handoff_session,$$level,$(HANDOFF)/$$level,scripts/handoff_timing.tcl) > $$log 2>&1 \
				|| failed=$$((failed + 1)); \
			grep '^handoff:' $$log || { echo "handoff: $$level $$run left no result"; tail -5 $$log; }; \
		done; \
	done; \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed timing read-backs FAILED"; exit 1; }

# The top's models against the routed top's own port timing at each corner
HANDOFF_MODEL_CORNERS := SS TT FF
HANDOFF_TOLERANCE     := 2
handoff-check-model: handoff
	@mkdir -p $(HANDOFF)/zc_top/reports
	@python3 scripts/handoff_wrapper.py --netlist $(HANDOFF)/zc_top/zc_top.v --top zc_top \
		--out $(HANDOFF)/zc_top/reports/zc_top_model.v
	@failed=0; \
	for corner in $(HANDOFF_MODEL_CORNERS); do \
		reports=$(HANDOFF)/zc_top/reports; \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_SIDE=routed SLICE_VIEWS=$(HANDOFF)/zc_slice \
			HANDOFF_OUT=$$reports/ports_routed_$$corner.txt \
			$(call handoff_session,zc_top,$(HANDOFF)/zc_top,scripts/handoff_ports.tcl) > $$reports/ports_routed_$$corner.log 2>&1 \
			|| { failed=$$((failed + 1)); tail -5 $$reports/ports_routed_$$corner.log; }; \
		FLOW_LEVEL=zc_top HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_SIDE=model \
			HANDOFF_OUT=$$reports/ports_model_$$corner.txt HANDOFF_WRAPPER=$$reports/zc_top_model.v \
			sta -no_init -exit scripts/handoff_ports.tcl > $$reports/ports_model_$$corner.log 2>&1 \
			|| { failed=$$((failed + 1)); tail -5 $$reports/ports_model_$$corner.log; }; \
		python3 scripts/handoff_compare.py --corner $$corner --tolerance $(HANDOFF_TOLERANCE) \
			$$reports/ports_routed_$$corner.txt $$reports/ports_model_$$corner.txt || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed model comparisons FAILED"; exit 1; }
