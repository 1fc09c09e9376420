# SETTINGS
handoff_dir ?= $(BUILD)/handoff
handoff_view_dir = $(handoff_dir)_views
handoff_openroad = openroad -no_init -no_splash -threads 1 -exit
handoff_settings = $(flow_tools) FLOW_HOME=$(FLOW_HOME)
handoff_commit = $(shell git describe --always --dirty --abbrev=12 2>/dev/null)

.PHONY: handoff handoff-bank handoff-top signoff

# The top is made in a second make, which starts once the bank is routed, so
# that its partition views come from the bank's final database.
handoff:
	@$(MAKE) --no-print-directory handoff-bank
	@$(MAKE) --no-print-directory handoff-top

# Every file is named, never matched, so that a missing one stops the target.
# A level is put together beside its folder and moved in whole at the end.
define require
@missing=; for file in $(1); do [ -f $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi
endef

define manifest
{ echo "$(1) hand-off views, commit $(handoff_commit)"; echo; \
  printf '%-34s %s\n' file source $(2); echo; \
  echo "The SDC files are read from this folder. They source constraints/ncs_common.tcl"; \
  echo "and /opt/signoff/sdc.tcl, which comes with the signoff tool."; } > $(3)/MANIFEST
endef

# BANK
bank_final = $(BUILD)/ncs_bank/6_final
bank_handoff = $(handoff_dir)/ncs_bank
bank_handoff_view_dir = $(handoff_view_dir)/ncs_bank
bank_handoff_sdc = ncs_bank_func.sdc ncs_bank_shift.sdc ncs_bank_ports.sdc ncs_bank_budgets.tcl ncs_common.tcl \
  bank_budgets_by_bit.sdc bank_budgets_by_bit.tcl

# The views come from a make of their own, because bank_view_db names the
# latest database only as it stood when this make started.
handoff-bank: bank-gds
	@$(MAKE) --no-print-directory bank-views bank_view_db=$(bank_final).odb
	@mkdir -p $(bank_handoff_view_dir)
	@$(flow_stage) $(bank_handoff_view_dir) bank_netlist $(bank_handoff_view_dir)/ncs_bank.v \
	  "$(handoff_settings) VIEW=netlist" \
	  $(bank_final).odb flow/write_views.tcl flow/lib/platform.tcl $(top_setup):DESIGN -- \
	  env FLOW_DIR=flow DESIGN_DB=$(bank_final).odb VIEW=netlist PRODUCT=$(bank_handoff_view_dir)/ncs_bank.v \
	  $(handoff_openroad) flow/write_views.tcl
	$(call require,$(bank_final).odb $(bank_final).gds $(bank_final).spef $(bank_views) \
	  $(bank_handoff_view_dir)/ncs_bank.v $(addprefix constraints/,$(bank_handoff_sdc)))
	@rm -rf $(bank_handoff).partial && mkdir -p $(bank_handoff).partial/constraints
	@cp $(bank_final).gds $(bank_handoff).partial/ncs_bank.gds
	@cp $(bank_views) $(bank_handoff_view_dir)/ncs_bank.v $(bank_handoff).partial/
	@cp $(bank_final).spef $(bank_handoff).partial/ncs_bank.spef
	@cp $(addprefix constraints/,$(bank_handoff_sdc)) $(bank_handoff).partial/constraints/
	@$(call manifest,ncs_bank, \
	  ncs_bank.gds $(bank_final).gds \
	  ncs_bank.lef "abstract of $(bank_final).odb" \
	  $(foreach tag,SS TT FF,ncs_bank_$(tag).lib "timing model of $(bank_final).odb at $(tag) with $(notdir $(bank_final)).spef") \
	  ncs_bank.v "netlist of $(bank_final).odb" \
	  ncs_bank.spef "$(bank_final).spef (one extraction for every corner)" \
	  $(foreach file,$(bank_handoff_sdc),constraints/$(file) constraints/$(file)), \
	  $(bank_handoff).partial)
	@rm -rf $(bank_handoff) && mv $(bank_handoff).partial $(bank_handoff)
	@echo "handoff: ncs_bank in $(bank_handoff)"

# TOP
top_final = $(top_dir)/6_final
top_handoff = $(handoff_dir)/ncs_top
top_handoff_view_dir = $(handoff_view_dir)/ncs_top
top_handoff_sdc = ncs_top_func.sdc ncs_top_shift.sdc ncs_common.tcl
# One extraction serves every corner, as in the bank
top_spef_slow = $(top_final).spef
top_spef_typical = $(top_final).spef
top_spef_fast = $(top_final).spef

handoff-top: top-final top-gds
	@mkdir -p $(top_handoff_view_dir)
	@for view in lef slow fast typical netlist; do \
	  case $$view in \
	    lef) product=ncs_top.lef inputs= ;; \
	    slow) product=ncs_top_SS.lib inputs="$(top_spef_slow) $(bank_view_dir)/ncs_bank_SS.lib" ;; \
	    fast) product=ncs_top_FF.lib inputs="$(top_spef_fast) $(bank_view_dir)/ncs_bank_FF.lib" ;; \
	    typical) product=ncs_top_TT.lib inputs="$(top_spef_typical) $(bank_view_dir)/ncs_bank_TT.lib" ;; \
	    netlist) product=ncs_top.v inputs= ;; \
	  esac; \
	  set -- $$inputs; \
	  $(flow_stage) $(top_handoff_view_dir) top_view_$$view $(top_handoff_view_dir)/$$product \
	    "$(handoff_settings) VIEW=$$view" \
	    $(top_final).odb $$inputs flow/write_views.tcl flow/lib/platform.tcl \
	    $(top_setup):DESIGN,SYNTHESIS constraints/ncs_common.tcl -- \
	    env FLOW_DIR=flow DESIGN_DB=$(top_final).odb VIEW=$$view PRODUCT=$(top_handoff_view_dir)/$$product \
	    SPEF=$$1 PARTITION_LIB=$$2 $(handoff_openroad) flow/write_views.tcl || exit 1; \
	done
	$(call require,$(top_final).odb $(top_final).gds $(top_spef_slow) $(top_spef_typical) $(top_spef_fast) \
	  $(addprefix $(top_handoff_view_dir)/,ncs_top.lef ncs_top_SS.lib ncs_top_TT.lib ncs_top_FF.lib ncs_top.v) \
	  $(addprefix constraints/,$(top_handoff_sdc)))
	@rm -rf $(top_handoff).partial && mkdir -p $(top_handoff).partial/constraints
	@cp $(top_final).gds $(top_handoff).partial/ncs_top.gds
	@cp $(addprefix $(top_handoff_view_dir)/,ncs_top.lef ncs_top_SS.lib ncs_top_TT.lib ncs_top_FF.lib ncs_top.v) \
	  $(top_handoff).partial/
	@cp $(top_spef_slow) $(top_handoff).partial/ncs_top_SS.spef
	@cp $(top_spef_typical) $(top_handoff).partial/ncs_top_TT.spef
	@cp $(top_spef_fast) $(top_handoff).partial/ncs_top_FF.spef
	@cp $(addprefix constraints/,$(top_handoff_sdc)) $(top_handoff).partial/constraints/
	@$(call manifest,ncs_top, \
	  ncs_top.gds $(top_final).gds \
	  ncs_top.lef "abstract of $(top_final).odb" \
	  ncs_top_SS.lib "timing model of $(top_final).odb at SS with $(notdir $(top_spef_slow)) and ncs_bank_SS.lib" \
	  ncs_top_TT.lib "timing model of $(top_final).odb at TT with $(notdir $(top_spef_typical)) and ncs_bank_TT.lib" \
	  ncs_top_FF.lib "timing model of $(top_final).odb at FF with $(notdir $(top_spef_fast)) and ncs_bank_FF.lib" \
	  ncs_top.v "netlist of $(top_final).odb (banks as black boxes)" \
	  ncs_top_SS.spef $(top_spef_slow) \
	  ncs_top_TT.spef $(top_spef_typical) \
	  ncs_top_FF.spef $(top_spef_fast) \
	  $(foreach file,$(top_handoff_sdc),constraints/$(file) constraints/$(file)), \
	  $(top_handoff).partial)
	@rm -rf $(top_handoff) && mv $(top_handoff).partial $(top_handoff)
	@echo "handoff: ncs_top in $(top_handoff)"

# RELEASE
# Under make -n the runner lists its steps and runs none.
signoff:
	+python3 scripts/release.py --build $(BUILD) --threads $(THREADS)$(if $(findstring n,$(firstword -$(MAKEFLAGS))), --dry-run)
