# SETTINGS
# The top runs on its own pinned thread count, whatever THREADS says.
top_threads ?= 4
top_route_threads ?= 8
# Last iteration of the detailed router, which stops sooner once no marker
# is left. Iterations 3 to 24 repair around the markers at rising costs,
# except 17, which routes every net again. Iteration 25 is the next such
# pass over the whole design, so the bound stops ahead of it.
top_route_iterations ?= 24
# Stage 5_6 routes the whole design again, as the first route does.
top_eco_route_iterations ?= $(top_route_iterations)
top_period_ps ?= 943.4
top_dir = $(BUILD)/ncs_top
top_setup = flow/ncs_top/setup.tcl
top_rtl ?= rtl/ncs_pkg.sv $(filter-out rtl/ncs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
top_constraints = constraints/ncs_common.tcl constraints/ncs_top_func.sdc constraints/ncs_top_shift.sdc
top_library = flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/reports.tcl \
  flow/ncs_top/checks.tcl flow/ncs_top/reports.tcl flow/ncs_top/scan.tcl \
  flow/ncs_top/clock_balance.tcl
top_openroad = openroad -no_init -no_splash -threads $(top_threads) -exit
top_env = FLOW_DIR=flow BLOCK_BUILD=$(top_dir) VIEW_DIR=$(bank_view_dir) BLOCK_RTL="$(top_rtl)" \
  THREADS=$(top_threads) PERIOD_PS=$(top_period_ps)
top_settings = $(flow_tools) FLOW_HOME=$(FLOW_HOME) PERIOD_PS=$(top_period_ps) RTL=$(top_rtl) \
  THREADS=$(top_threads)

# PARTITION VIEWS
# bank_view_db, the bank's database that the views are written from, is set
# beside the bank's stages. Until the bank is placed it is a floorplan of the
# bank's netlist, made by the bank's own floorplan script in the top's build
# folder.
bank_view_dir = $(BUILD)/ncs_bank
bank_standin_dir = $(top_dir)/bank_standin
bank_clock_tree = $(if $(filter 4_% 5_% 6_%,$(notdir $(bank_view_db))),1,0)
bank_views = $(bank_view_dir)/ncs_bank.lef $(foreach tag,SS FF TT,$(bank_view_dir)/ncs_bank_$(tag).lib)
bank_view_env = FLOW_DIR=flow VIEW_DIR=$(bank_view_dir) BANK_DB=$(bank_view_db) \
  BANK_CLOCK_TREE=$(bank_clock_tree) THREADS=1

.PHONY: bank-views top-synth top-floorplan top-place top-clock top-grt top-grt-repair top-grt-again top-route top-eco top-eco-repair top-final top-gds top-pictures

$(bank_standin_dir)/2_floorplan.odb: $(BUILD)/ncs_bank/1_synth.v
	@mkdir -p $(bank_standin_dir)/reports
	@$(flow_stage) $(bank_standin_dir) 2_floorplan $@ "$(top_settings)" \
	  $< flow/ncs_bank/floorplan.tcl flow/ncs_bank/setup.tcl $(flow_library) \
	  constraints/ncs_common.tcl $(sort $(wildcard constraints/ncs_bank_*)) -- \
	  sh -c "cp $< $(bank_standin_dir)/1_synth.v && env FLOW_DIR=flow BLOCK_BUILD=$(bank_standin_dir) \
	    BLOCK_RTL= THREADS=$(top_threads) $(top_openroad) flow/ncs_bank/floorplan.tcl"

# One view a session: with several corners loaded, every view would get the
# slow corner's clock-to-output times.
bank-views: $(bank_view_db)
	@for view in lef slow fast typical; do \
	  case $$view in lef) product=ncs_bank.lef ;; slow) product=ncs_bank_SS.lib ;; \
	    fast) product=ncs_bank_FF.lib ;; typical) product=ncs_bank_TT.lib ;; esac; \
	  $(flow_stage) $(top_dir) bank_view_$$view $(bank_view_dir)/$$product \
	    "$(top_settings) VIEW=$$view SOURCE=$(bank_view_db) TREE=$(bank_clock_tree)" \
	    $(bank_view_db) $(wildcard $(basename $(bank_view_db)).spef) \
	    flow/ncs_top/bank_abstract.tcl flow/ncs_top/bank_abstract.sdc \
	    $(top_setup):DESIGN,SYNTHESIS flow/lib/platform.tcl constraints/ncs_common.tcl -- \
	    env $(bank_view_env) VIEW=$$view $(top_openroad) flow/ncs_top/bank_abstract.tcl || exit 1; \
	done

# STAGES
top-synth:
	@$(flow_stage) $(top_dir) 1_synth $(top_dir)/1_synth.v "$(top_settings)" \
	  $(top_rtl) flow/ncs_top/synth.tcl $(top_setup):DESIGN,SYNTHESIS flow/lib/platform.tcl -- \
	  env $(top_env) yosys -c flow/ncs_top/synth.tcl

top-floorplan: top-synth bank-views
	@$(flow_stage) $(top_dir) 2_floorplan $(top_dir)/2_floorplan.odb "$(top_settings)" \
	  $(top_dir)/1_synth.v $(bank_views) flow/ncs_top/floorplan.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,SCAN $(top_library) $(top_constraints) -- \
	  env $(top_env) $(top_openroad) flow/ncs_top/floorplan.tcl

top-place: top-floorplan
	@$(flow_stage) $(top_dir) 3_place $(top_dir)/3_place.odb "$(top_settings)" \
	  $(top_dir)/2_floorplan.odb $(bank_views) flow/ncs_top/place.tcl flow/ncs_top/lanes.tcl flow/ncs_top/picture.py \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,SCAN $(top_library) $(top_constraints) -- \
	  env $(top_env) $(top_openroad) flow/ncs_top/place.tcl

top-clock: top-place
	@$(flow_stage) $(top_dir) 4_cts $(top_dir)/4_cts.odb "$(top_settings)" \
	  $(top_dir)/3_place.odb $(bank_views) flow/ncs_top/clock.tcl flow/ncs_top/picture.py \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN $(top_library) $(top_constraints) -- \
	  env $(top_env) $(top_openroad) flow/ncs_top/clock.tcl

top-grt: top-clock
	@$(flow_stage) $(top_dir) 5_1_grt $(top_dir)/5_1_grt.odb "$(top_settings)" \
	  $(top_dir)/4_cts.odb $(bank_views) flow/ncs_top/grt.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN,ROUTING $(top_library) $(top_constraints) -- \
	  env $(top_env) $(top_openroad) flow/ncs_top/grt.tcl

top-grt-repair: top-grt
	@$(flow_stage) $(top_dir) 5_2_grt_repair $(top_dir)/5_2_grt_repair.odb "$(top_settings)" \
	  $(top_dir)/5_1_grt.odb $(bank_views) flow/ncs_top/grt_repair.tcl flow/ncs_top/grt_setup.tcl flow/ncs_top/grt_hold.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN,ROUTING $(top_library) $(top_constraints) -- \
	  env $(top_env) sh -c "$(top_openroad) flow/ncs_top/grt_repair.tcl && $(top_openroad) flow/ncs_top/grt_setup.tcl && \
	    $(top_openroad) flow/ncs_top/grt_hold.tcl"

top-grt-again: top-grt-repair
	@$(flow_stage) $(top_dir) 5_3_grt $(top_dir)/5_3_grt.odb "$(top_settings)" \
	  $(top_dir)/5_2_grt_repair.odb $(bank_views) flow/ncs_top/grt_again.tcl flow/ncs_top/grt_balance.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN,ROUTING $(top_library) $(top_constraints) -- \
	  env $(top_env) sh -c "$(top_openroad) flow/ncs_top/grt_again.tcl && $(top_openroad) flow/ncs_top/grt_balance.tcl"

top-route: top-grt-again
	@$(flow_stage) $(top_dir) 5_route $(top_dir)/5_route.odb \
	  "$(top_settings) ROUTE_THREADS=$(top_route_threads) ROUTE_ITERATIONS=$(top_route_iterations)" \
	  $(top_dir)/5_3_grt.odb $(bank_views) flow/ncs_top/route.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN,ROUTING $(top_library) -- \
	  env $(top_env) THREADS=$(top_route_threads) ROUTE_ITERATIONS=$(top_route_iterations) \
	    openroad -no_init -no_splash -threads $(top_route_threads) -exit flow/ncs_top/route.tcl

# The ECO on the routed database swaps thresholds only.
top-eco: top-route
	@$(flow_stage) $(top_dir) 5_5_eco $(top_dir)/5_5_eco.odb "$(top_settings)" \
	  $(top_dir)/5_route.odb $(bank_views) flow/ncs_top/eco_swap.tcl flow/ncs_top/eco_apply.tcl flow/ncs_top/clock_trim.tcl flow/ncs_top/net_names.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN,ROUTING $(top_library) $(top_constraints) -- \
	  env $(top_env) sh -c "$(top_openroad) flow/ncs_top/eco_swap.tcl && $(top_openroad) flow/ncs_top/eco_apply.tcl"

# Slew and capacitance are repaired on the routed database, and only the
# nets that the repair changed are routed again.
top-eco-repair: top-eco
	@$(flow_stage) $(top_dir) 5_6_repair $(top_dir)/5_6_repair.odb \
	  "$(top_settings) ROUTE_THREADS=$(top_route_threads) ROUTE_ITERATIONS=$(top_eco_route_iterations)" \
	  $(top_dir)/5_5_eco.odb $(top_dir)/5_5_eco.spef $(bank_views) flow/ncs_top/eco_repair.tcl flow/ncs_top/net_names.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN,ROUTING $(top_library) $(top_constraints) -- \
	  env $(top_env) THREADS=$(top_route_threads) ROUTE_ITERATIONS=$(top_eco_route_iterations) \
	    openroad -no_init -no_splash -threads $(top_route_threads) -exit flow/ncs_top/eco_repair.tcl

# The final stage comes from the threshold ECO alone unless top_eco_repair
# is 1. Stage 5_6 stopped on top-46 with DRT-1231 (a pin without access
# point next to its cells), so it stays out of the default build until its
# route completes.
top_eco_repair ?= 0
top_final_source = $(if $(filter 1,$(top_eco_repair)),5_6_repair,5_5_eco)

top-final: $(if $(filter 1,$(top_eco_repair)),top-eco-repair,top-eco)
	@$(flow_stage) $(top_dir) 6_final $(top_dir)/6_final.odb "$(top_settings) SOURCE=$(top_final_source)" \
	  $(top_dir)/$(top_final_source).odb $(bank_views) flow/ncs_top/final.tcl \
	  $(top_setup):DESIGN,SYNTHESIS,FLOORPLAN,PLACEMENT,CLOCK,SCAN,ROUTING $(top_library) $(top_constraints) -- \
	  env $(top_env) FINAL_SOURCE=$(top_final_source) $(top_openroad) flow/ncs_top/final.tcl

top-gds: top-final
	@$(flow_stage) $(top_dir) 6_gds $(top_dir)/6_final.gds "$(top_settings)" \
	  $(top_dir)/6_final.def $(bank_view_dir)/6_final.gds $(bank_view_dir)/ncs_bank.lef flow/ncs_top/gds.tcl \
	  flow/lib/layout_picture.py $(top_setup):DESIGN,SYNTHESIS flow/lib/platform.tcl -- \
	  env $(top_env) $(top_openroad) flow/ncs_top/gds.tcl

# PICTURES
# The routed top with its units and the M6 bus lanes from the global-route
# guides, and one bank's pin row from the GDS, for the README
top-pictures:
	env FLOW_DIR=flow VIEW_DIR=$(bank_view_dir) DESIGN_DB=$(top_dir)/6_final.odb DUMP=$(top_dir)/reports/6_final.lanes \
	  $(top_openroad) flow/ncs_top/pictures.tcl
	python3 flow/ncs_top/picture.py $(top_dir)/reports/6_final.lanes doc/images/ncs_top_lanes.png
	$(PYTHON_EXE) flow/ncs_top/pin_row.py $(top_dir)/6_final.gds doc/images/ncs_top_pin_row.png \
	  $$(awk '/^u_bank3 /{sub(/,/, "", $$8); print $$4, $$8}' $(top_dir)/reports/floorplan.txt)
