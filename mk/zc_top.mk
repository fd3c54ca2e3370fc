# Top stages

.PHONY: synth-top floor-top place-top cts-top route-top eco-top final-top picture-top picture-route-top early-top timing-top \
	timing-routed-top eq-routed-top budgets-top budgets-routed-top ci-top flat-top targets-top clock-outputs-top sources-top

TOP_BUILD    ?= build/zc_top
SLICE_VIEWS  ?= build/zc_slice/views
export SLICE_VIEWS
TOP_RTL      := rtl/zc_top.v rtl/zc_switch.v $(sort $(wildcard rtl/zc_sw_*.v)) rtl/zc_cfg.v rtl/zc_pll_ctrl.v \
	rtl/zc_clock_mux.v rtl/zc_scan_mux.v rtl/zc_reset_sync.v rtl/zc_sync.v rtl/zc_clock_gate.v
TOP_VIEWS    := $(SLICE_VIEWS)/zc_slice.lef $(SLICE_VIEWS)/zc_slice_SS.lib views/zc_pll.lef views/zc_pll_ss.lib
TOP_SETTINGS := flow/lib/platform.tcl flow/zc_top/setup.tcl tools/repair_options.tcl constraints/zc_top.func.sdc
TOP_NETLIST  := $(TOP_BUILD)/synth/zc_top.v

synth-top: $(TOP_NETLIST)
floor-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

# Synthesis, with the slices and the PLL as macros
$(TOP_BUILD)/synth.sum: FORCE
	$(call checksum,$(TOP_RTL) $(TOP_VIEWS) tools/synth.tcl $(TOP_SETTINGS),$(TOP_RTL))

$(TOP_NETLIST): $(TOP_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call logged,$(call synthesize,zc_top,$(@D),$(TOP_RTL),),$(@D)/synth.log)

# Layout stages: $(call top_stage,STAGE,INPUT,SCRIPT,MORE INPUTS)
define top_stage
$(TOP_BUILD)/$(1).sum: FORCE | $(TOP_BUILD)/$(2)
	$$(call checksum,$(TOP_BUILD)/$(2) flow/lib/common.tcl $(3) $(TOP_SETTINGS) $(TOP_VIEWS) $(4))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sum
	$$(call logged,$$(call place_route,zc_top,$(TOP_BUILD),$(3)),$(TOP_BUILD)/$(1).log)
endef

$(eval $(call top_stage,floorplan,synth/zc_top.v,flow/lib/floorplan.tcl,flow/zc_top/floorplan.tcl))
$(eval $(call top_stage,scan_swap,floorplan.odb,flow/lib/scan_swap.tcl))
$(eval $(call top_stage,global_place,scan_swap.odb,flow/zc_top/global_place.tcl))
$(eval $(call top_stage,scan_stitch,global_place.odb,flow/zc_top/scan_stitch.tcl))
$(eval $(call top_stage,repair,scan_stitch.odb,flow/lib/repair.tcl))
$(eval $(call top_stage,place,repair.odb,flow/lib/place.tcl))
$(eval $(call top_stage,cts,place.odb,flow/zc_top/cts.tcl,flow/zc_top/clock.tcl))
$(eval $(call top_stage,global_route,cts.odb,flow/lib/global_route.tcl,flow/zc_top/clock.tcl flow/lib/ports.tcl))
$(eval $(call top_stage,route,global_route.odb,flow/lib/route.tcl,flow/zc_top/clock.tcl))
$(eval $(call top_stage,eco,route.odb,flow/lib/eco.tcl,flow/zc_top/clock.tcl flow/lib/ports.tcl constraints/zc_top.shift.sdc))
$(eval $(call top_stage,final,eco.odb,flow/lib/final.tcl,flow/zc_top/clock.tcl))

# GDS of the routed top, with the cells' layouts and the slice's own GDS merged in
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_VIEWS)/../final.gds flow/lib/gds.py flow/lib/stream.tcl
	$(call logged,tclsh flow/lib/stream.tcl zc_top $(TOP_BUILD),$(TOP_BUILD)/gds.log)

# Pictures of the placed and the routed top
picture-top: runs/zc_top_place.png
picture-route-top: runs/zc_top_route.png

runs/zc_top_place.png: $(TOP_BUILD)/place.odb flow/lib/picture.tcl
	FLOW_LEVEL=zc_top PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 PICTURE_HIDE="M1 M2" PICTURE_DENSITY=1 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl

runs/zc_top_route.png: $(TOP_BUILD)/final.odb flow/lib/picture.tcl
	FLOW_LEVEL=zc_top PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.95 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl

# Partner clock outputs of the routed top against the slice clock pins, one corner a session
clock-outputs-top: $(TOP_BUILD)/final.odb
	@failed=0; \
	for corner in SS FF; do \
		FLOW_LEVEL=zc_top FLOW_BUILD=$(TOP_BUILD) MEASURE_DEF=$(TOP_BUILD)/final.def \
		MEASURE_SPEF=$(TOP_BUILD)/final.spef MEASURE_CORNER=$$corner \
			openroad -no_init -exit scripts/measure_clock_outputs.tcl || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Layout targets that sign-off does not measure, on the routed top
targets-top: $(TOP_BUILD)/final.odb
	FLOW_LEVEL=zc_top CHECK_DEF=$(TOP_BUILD)/final.def openroad -no_init -exit scripts/check_targets.tcl

# Constraints before routing
early-top: $(TOP_BUILD)/place.odb
	signoff run signoff/zc_top.toml -j 8 --out build/signoff-early/zc_top --early $(TOP_BUILD)/place.def

# Placement timing, constraints, legality and supplies
timing-top: $(TOP_BUILD)/place.odb
	FLOW_LEVEL=zc_top FLOW_BUILD=$(TOP_BUILD) CHECK_DEF=$(TOP_BUILD)/place.def \
		openroad -no_init -threads 8 -exit scripts/check_flow_timing.tcl

# Setup and hold of the routed top, ports included, with the slices and the PLL as their timing views: each
# mode at SS and FF, one corner a session
ROUTED_RUNS := func_SS func_FF shift_SS shift_FF
timing-routed-top: $(TOP_BUILD)/final.odb $(SLICE_VIEWS)/zc_slice_SS.lib $(SLICE_VIEWS)/zc_slice_FF.lib
	@mkdir -p $(TOP_BUILD)/routed
	@failed=0; \
	for run in $(ROUTED_RUNS); do \
		FLOW_LEVEL=zc_top FLOW_BUILD=$(TOP_BUILD) CHECK_MODE=$${run%_*} CHECK_CORNER=$${run#*_} \
		CHECK_DEF=$(TOP_BUILD)/final.def CHECK_SPEF=$(TOP_BUILD)/final.spef CHECK_OUT=$(TOP_BUILD)/routed/$$run.rpt \
			openroad -no_init -threads 8 -exit scripts/check_routed_timing.tcl > $(TOP_BUILD)/routed/$$run.log 2>&1 \
			|| failed=$$((failed + 1)); \
		grep '^routed timing:\|^OPEN \|^    routed timing:\|^pending:' $(TOP_BUILD)/routed/$$run.log \
			|| { echo "routed timing: $$run left no result"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ] || { echo "routed timing: $$failed runs FAILED"; exit 1; }

# Equivalence of the routed top with the RTL in the functional mode, the slices and the PLL compared at
# their pins
TOP_EQ       := $(TOP_BUILD)/eq
TOP_LIBERTY   = $(shell tclsh flow/lib/liberty.tcl zc_top SS)
TOP_CLOCKS   ?= $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/zc_top.json"))["clocks"]))')
TOP_HELD     := scan_en=0
TOP_SCAN_OUT := scan_out
eq-routed-top: $(TOP_BUILD)/final.odb $(SLICE_VIEWS)/zc_slice_SS.lib
	@mkdir -p $(TOP_EQ)
	$(call logged,$(call reference,zc_top,$(TOP_EQ)/ref.v,$(TOP_RTL),,$(TOP_SCAN_OUT),$(TOP_LIBERTY)),$(TOP_EQ)/ref.log)
	@scripts/remove_ports.py $(TOP_BUILD)/final.v $(TOP_EQ)/final.v $(TOP_SCAN_OUT)
	@$(call equiv_job,zc_top,eq/ref.v,eq/final.v,synth/hints,$(realpath $(TOP_LIBERTY)),$(TOP_CLOCKS),$(TOP_HELD),eq/final,off) \
		> $(TOP_EQ)/final.yaml
	$(call logged,$(call prove,$(TOP_BUILD),eq/final.yaml),$(TOP_EQ)/final.out)
	@$(call verdict,$(TOP_EQ)/final.out)

# Top flow through routing, GDS and its checks for CI, after the slice's views
TOP_CI := views-slice synth-top place-top timing-top early-top final-top eq-routed-top timing-routed-top targets-top \
	sources-top clock-outputs-top flat-top
ci-top:
	@start=$$(date +%s); \
	for target in $(TOP_CI); do \
		echo "ci: $$target"; \
		step=$$(date +%s); \
		$(MAKE) --no-print-directory $$target || exit 1; \
		echo "ci: $$target done in $$(( $$(date +%s) - step )) s"; \
	done; \
	echo "ci: top checks passed in $$(( $$(date +%s) - start )) s"

# Flat timing of the routed top over eight copies of the routed slice, each mode and corner in a
# session of its own
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
flat-top: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.odb
	@mkdir -p $(TOP_BUILD)/flat
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		mode=$${run%_*}; corner=$${run#*_}; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(TOP_BUILD)/flat/$$run.rpt \
		FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_TOP_SPEF=$(TOP_BUILD)/final.spef \
		FLAT_SLICE_NETLIST=$(SLICE_BUILD)/final.v FLAT_SLICE_SPEF=$(SLICE_BUILD)/final.spef \
			$(call place_route,zc_top,$(TOP_BUILD),scripts/flat_timing.tcl) > $(TOP_BUILD)/flat/$$run.log 2>&1 \
			|| failed=$$((failed + 1)); \
		grep '^flat timing:\|^OPEN \|^    flat timing:\|^pending:' $(TOP_BUILD)/flat/$$run.log || { echo "flat timing: $$run left no result"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ] || { echo "flat timing: $$failed runs FAILED"; exit 1; }

# Latest input arrivals at the slices' pins in the placed top, for the slice's port budgets
budgets-top: $(TOP_BUILD)/place.odb
	$(call place_route,zc_top,$(TOP_BUILD),scripts/derive_slice_budgets.tcl)

# Slice port budgets from the routed top and its parasitics, with the slices as their timing views,
# against the slice's sign-off configuration: setup figures count at SS, hold figures at SS and FF. The
# target has no rule for the routed databases, so that it can read another build's without starting a
# stage there.
BUDGET_BUILD   ?= build/budgets
BUDGET_CORNERS := SS FF
budgets-routed-top:
	@mkdir -p $(BUDGET_BUILD)
	@failed=0; \
	for corner in $(BUDGET_CORNERS); do \
		BUDGET_CORNER=$$corner BUDGET_SLICE_DB=$(SLICE_BUILD)/final.odb BUDGET_SLICE_SPEF=$(SLICE_BUILD)/final.spef \
			$(call place_route,zc_slice,$(BUDGET_BUILD),scripts/slice_clock_mean.tcl) \
			> $(BUDGET_BUILD)/slice_clock_$$corner.log 2>&1 || { tail -20 $(BUDGET_BUILD)/slice_clock_$$corner.log; exit 1; }; \
		grep '^slice clock:' $(BUDGET_BUILD)/slice_clock_$$corner.log; \
		BUDGET_CORNER=$$corner BUDGET_TOP_DB=$(TOP_BUILD)/final.odb BUDGET_TOP_SPEF=$(TOP_BUILD)/final.spef \
			$(call place_route,zc_top,$(BUDGET_BUILD),scripts/derive_routed_budgets.tcl) \
			> $(BUDGET_BUILD)/budgets_$$corner.log 2>&1 || failed=$$((failed + 1)); \
		grep '^budget:\|^Error' $(BUDGET_BUILD)/budgets_$$corner.log || tail -20 $(BUDGET_BUILD)/budgets_$$corner.log; \
	done; \
	[ $$failed -eq 0 ] || { echo "budget: $$failed corners FAILED"; exit 1; }

# Power sources of the top's sign-off against the floorplan's feed points
sources-top: $(TOP_BUILD)/floorplan.odb
	python3 scripts/power_sources.py --record $(TOP_BUILD)/reports/power_sources.toml --config signoff/zc_top.toml
