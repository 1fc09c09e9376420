# SETTINGS
BUILD ?= build
THREADS ?= 4
ifneq ($(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),)
$(error THREADS is $(THREADS): the flow runs on 1 to 8 threads)
endif
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# A stage runs again only when its inputs' contents or its settings change
flow_stage := flow/stage.sh
flow_library = $(sort $(wildcard flow/lib/*.tcl))
flow_tools = $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)
flow_openroad = openroad -no_init -no_splash -threads $(THREADS) -exit

# STAGES OF A BLOCK
# $(1) short name, $(2) design. The block's own variables are $(1)_rtl,
# $(1)_period_ps and $(1)_constraints. A stage reads the sections of the
# block's setup.tcl up to its own.
define block_stages
$(1)_dir = $$(BUILD)/$(2)
$(1)_setup = flow/$(2)/setup.tcl
$(1)_scripts = $$(flow_library)
$(1)_env = FLOW_DIR=flow BLOCK_BUILD=$$($(1)_dir) BLOCK_RTL="$$($(1)_rtl)" THREADS=$$(THREADS) PERIOD_PS=$$($(1)_period_ps)
$(1)_settings = $$(flow_tools) FLOW_HOME=$$(FLOW_HOME) PERIOD_PS=$$($(1)_period_ps) RTL=$$($(1)_rtl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-gpl $(1)-cts $(1)-route $(1)-final $(1)-gds

$(1)-synth:
	@$$(flow_stage) $$($(1)_dir) 1_synth $$($(1)_dir)/1_synth.v "$$($(1)_settings)" \
	  $$($(1)_rtl) flow/$(2)/synth.tcl $$($(1)_setup):DESIGN,SYNTHESIS flow/lib/platform.tcl -- \
	  env $$($(1)_env) yosys -c flow/$(2)/synth.tcl

$(1)-floorplan: $(1)-synth
	@$$(flow_stage) $$($(1)_dir) 2_floorplan $$($(1)_dir)/2_floorplan.odb "$$($(1)_settings) THREADS=$$(THREADS)" \
	  $$($(1)_dir)/1_synth.v flow/$(2)/floorplan.tcl $$($(1)_setup):DESIGN,SYNTHESIS,FLOORPLAN,SCAN \
	  $$($(1)_scripts) $$($(1)_constraints) -- \
	  env $$($(1)_env) $$(flow_openroad) flow/$(2)/floorplan.tcl

$(1)-place: $(1)-floorplan
	@$$(flow_stage) $$($(1)_dir) 3_place $$($(1)_dir)/3_place.odb "$$($(1)_settings) THREADS=$$(THREADS)" \
	  $$($(1)_dir)/2_floorplan.odb flow/$(2)/place.tcl $$($(1)_setup):DESIGN,SYNTHESIS,FLOORPLAN,SCAN,PLACEMENT \
	  $$($(1)_scripts) flow/lib/picture.py $$($(1)_constraints) -- \
	  env $$($(1)_env) $$(flow_openroad) flow/$(2)/place.tcl

$(1)-gpl: $(1)-place

$(1)-cts: $(1)-place
	@$$(flow_stage) $$($(1)_dir) 4_cts $$($(1)_dir)/4_cts.odb "$$($(1)_settings) THREADS=$$(THREADS)" \
	  $$($(1)_dir)/3_place.odb flow/$(2)/clock.tcl $$($(1)_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN \
	  $$($(1)_scripts) flow/lib/picture.py $$($(1)_constraints) -- \
	  env $$($(1)_env) $$(flow_openroad) flow/$(2)/clock.tcl

$(1)-route: $(1)-cts
	@$$(flow_stage) $$($(1)_dir) 5_route $$($(1)_dir)/5_route.odb "$$($(1)_settings) THREADS=$$(THREADS)" \
	  $$($(1)_dir)/4_cts.odb flow/$(2)/route.tcl $$($(1)_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,ROUTING \
	  $$($(1)_scripts) $$($(1)_constraints) -- \
	  env $$($(1)_env) $$(flow_openroad) flow/$(2)/route.tcl

$(1)-final: $(1)-route
	@$$(flow_stage) $$($(1)_dir) 6_final $$($(1)_dir)/6_final.odb "$$($(1)_settings) THREADS=$$(THREADS)" \
	  $$($(1)_dir)/5_route.odb flow/$(2)/final.tcl $$($(1)_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,ROUTING \
	  $$($(1)_scripts) $$($(1)_constraints) -- \
	  env $$($(1)_env) $$(flow_openroad) flow/$(2)/final.tcl

$(1)-gds: $(1)-final
	@$$(flow_stage) $$($(1)_dir) 6_gds $$($(1)_dir)/6_final.gds "$$($(1)_settings)" \
	  $$($(1)_dir)/6_final.def flow/$(2)/gds.tcl flow/lib/layout_picture.py $$($(1)_setup):DESIGN,SYNTHESIS \
	  flow/lib/platform.tcl -- \
	  env $$($(1)_env) $$(flow_openroad) flow/$(2)/gds.tcl
endef

# BANK
bank_rtl ?= rtl/ncs_pkg.sv rtl/ncs_clock_gate.sv $(sort $(wildcard rtl/ncs_bank*.sv rtl/ncs_sram_*.sv))
bank_period_ps ?= 943.4
bank_constraints = constraints/ncs_common.tcl $(sort $(wildcard constraints/ncs_bank_*))

$(eval $(call block_stages,bank,ncs_bank))

# The top's bank-views target writes the bank's views from the latest of these
bank_view_db ?= $(firstword $(wildcard $(foreach stage,6_final 4_cts 3_place,$(BUILD)/ncs_bank/$(stage).odb)) \
  $(bank_standin_dir)/2_floorplan.odb)
