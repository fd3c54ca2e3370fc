# Netlist simulations

.PHONY: scan-slice scan-top xreset-slice xreset-top scan-bad

SLICE_BUILD   ?= build/zc_slice
TOP_BUILD     ?= build/zc_top
NETLIST_BUILD := build/netlist
NETLIST_CELLS := $(NETLIST_BUILD)/cells/asap7.v
NETLIST_SEED  ?= 1
SRAM_MODELS   := models/fakeram7_64x256.v models/fakeram_256x64.v
PLL_MODELS    := models/zc_pll_env.sv models/zc_pll_model.v

# Routed netlists; a run on another netlist names it on the command line
SLICE_GATES  ?= $(SLICE_BUILD)/final.v
TOP_GATES    ?= $(TOP_BUILD)/final.v
SLICE_CHAINS := $(SLICE_BUILD)/reports/scan_chains.txt
TOP_CHAINS   := $(TOP_BUILD)/reports/scan_chains.txt
SLICE_FILES   = $(NETLIST_CELLS) $(SRAM_MODELS) $(SLICE_GATES)
TOP_FILES     = $(NETLIST_CELLS) $(SRAM_MODELS) $(PLL_MODELS) $(SLICE_GATES) $(TOP_GATES)

$(NETLIST_CELLS): scripts/netlist_cells.py
	python3 scripts/netlist_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Write the port header and file list of one run: $(call netlist_files,RUN,TOP,NETLIST,FILES)
define netlist_files
	@mkdir -p $(NETLIST_BUILD)/$(1)
	python3 scripts/netlist_ports.py --netlist $(3) --top $(2) --header $(NETLIST_BUILD)/$(1)/ports.svh
	printf '%s\n' $(4) > $(NETLIST_BUILD)/$(1)/files.f
endef

# Simulate one run and judge it: $(call netlist_run,RUN,BENCH,NETLISTS,JUDGE,DEFINES)
netlist_run = python3 scripts/netlist_run.py --log $(NETLIST_BUILD)/$(1)/sim.log $(addprefix --netlist ,$(3)) $(4) \
	-- $(call simulate_netlist,$(NETLIST_BUILD)/$(1)/files.f,$(2),$(NETLIST_SEED),$(NETLIST_BUILD)/$(1),$(5))

# Scan shift flush of the slice
scan-slice: $(NETLIST_CELLS)
	python3 scripts/scan_chains.py --netlist $(SLICE_GATES) --top zc_slice --record $(SLICE_CHAINS) \
		--header $(NETLIST_BUILD)/scan-slice/chains.svh --json $(NETLIST_BUILD)/scan-slice/chains.json
	$(call netlist_files,scan-slice,zc_slice,$(SLICE_GATES),$(SLICE_FILES) tb/netlist/zc_scan_tb.sv)
	$(call netlist_run,scan-slice,zc_scan_tb,$(SLICE_GATES),--pass-line 'scan: PASS')

# Scan shift flush of the top, through the slices' own chains
scan-top: $(NETLIST_CELLS)
	python3 scripts/scan_chains.py --netlist $(TOP_GATES) --top zc_top --record $(TOP_CHAINS) \
		--child zc_slice $(SLICE_GATES) $(SLICE_CHAINS) \
		--header $(NETLIST_BUILD)/scan-top/chains.svh --json $(NETLIST_BUILD)/scan-top/chains.json
	$(call netlist_files,scan-top,zc_top,$(TOP_GATES),$(TOP_FILES) tb/netlist/zc_scan_tb.sv)
	$(call netlist_run,scan-top,zc_scan_tb,$(SLICE_GATES) $(TOP_GATES),--pass-line 'scan: PASS',ZC_TOP)

# Scan flush of damaged copies of the slice, which must fail
# Each copy is simulated with the chains of the intact netlist, and its own trace must fail against the record.
SCAN_DAMAGE := swap cut enable
scan-bad: $(NETLIST_CELLS)
	python3 scripts/scan_chains.py --netlist $(SLICE_GATES) --top zc_slice --record $(SLICE_CHAINS) \
		--header $(NETLIST_BUILD)/scan-bad/chains.svh
	@for damage in $(SCAN_DAMAGE); do \
		run=scan-bad/$$damage; copy=$(NETLIST_BUILD)/$$run/zc_slice.v; \
		mkdir -p $(NETLIST_BUILD)/$$run; \
		echo "scan-bad: $$damage"; \
		python3 scripts/scan_chains.py --netlist $(SLICE_GATES) --top zc_slice --record $(SLICE_CHAINS) \
			--break $$damage --output $$copy || exit 1; \
		if python3 scripts/scan_chains.py --netlist $$copy --top zc_slice --record $(SLICE_CHAINS) \
			> $(NETLIST_BUILD)/$$run/trace.log 2>&1; then \
			echo "scan-bad: FAIL the trace of the $$damage copy passed"; exit 1; \
		fi; \
		grep -E 'ERROR|FAIL' $(NETLIST_BUILD)/$$run/trace.log; \
		cp $(NETLIST_BUILD)/scan-bad/chains.svh $(NETLIST_BUILD)/$$run/chains.svh; \
		python3 scripts/netlist_ports.py --netlist $$copy --top zc_slice --header $(NETLIST_BUILD)/$$run/ports.svh \
			|| exit 1; \
		printf '%s\n' $(NETLIST_CELLS) $(SRAM_MODELS) $$copy tb/netlist/zc_scan_tb.sv > $(NETLIST_BUILD)/$$run/files.f; \
		$(call netlist_run,$$run,zc_scan_tb,$$copy,--fail-line 'scan: FAIL' --reached 'scan: cycle') || exit 1; \
	done
	@echo "scan-bad: PASS, every damaged copy failed"

# Four-state reset of the slice
xreset-slice: $(NETLIST_CELLS)
	$(call netlist_files,xreset-slice,zc_slice,$(SLICE_GATES),$(SLICE_FILES) tb/netlist/zc_slice_xreset_tb.sv)
	$(call netlist_run,xreset-slice,zc_slice_xreset_tb,$(SLICE_GATES),--pass-line 'xreset: PASS')

# Four-state reset of the top, with the PLL model
xreset-top: $(NETLIST_CELLS)
	$(call netlist_files,xreset-top,zc_top,$(TOP_GATES),$(TOP_FILES) tb/netlist/zc_top_xreset_tb.sv)
	$(call netlist_run,xreset-top,zc_top_xreset_tb,$(SLICE_GATES) $(TOP_GATES),--pass-line 'xreset: PASS')
