# ==============================================================================
#  flow.mk  Synthesis and placement of stint_fde
# ==============================================================================

include flow/settings.mk

FLOW_BUILD    ?= build/flow
FLOW_DESIGN   ?= design.json
FLOW_SDC      ?= constraints/func.sdc
NUM_CORES     ?= 6
OPENROAD      ?= openroad
FLOW_PYTHON   ?= python3
FLOOR_ODB     ?= $(FLOW_BUILD)/detail_place.odb

FLOW_MACROS    = sky130_sram_2kbyte_1rw1r_32x512_8 \
                 sky130_sram_1kbyte_1rw1r_32x256_8 \
                 sky130_sram_1kbyte_1rw1r_8x1024_8
FLOW_VIEWS     = $(FLOW_BUILD)/views
SRAM_HOME      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export FLOW_BUILD FLOW_SDC FLOW_MACROS FLOW_VIEWS NUM_CORES

flow_rtl       = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
flow_views     = $(foreach name,$(FLOW_MACROS),$(FLOW_VIEWS)/$(name).lef $(FLOW_VIEWS)/$(name).lib)

.PHONY: synth floorplan gpl place route final eco gds handoff check-floorplan flow-clean
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/scan.odb
gpl: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/detail_place.odb
route: $(FLOW_BUILD)/detail_route.odb
final: $(FLOW_BUILD)/final.odb
eco: $(FLOW_BUILD)/eco_scan.odb
gds: $(FLOW_BUILD)/stint_fde.gds

check-floorplan: $(FLOOR_ODB)
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(FLOOR_ODB) flow/settings.mk

flow-clean:
	rm -rf $(FLOW_BUILD)

# ------------------------------------------------------------------------------
#  SRAM views
# ------------------------------------------------------------------------------

# The LEF copies give every input pin the gate area that it drives inside the
# macro, so that the antenna repair protects nets into the macros. The figures
# are traced through each macro's netlist in the PDK
# (libs.ref/sky130_sram_macros/spice/<macro>.spice), alike in all three. Each
# data, address, write-mask, chip-select and write-enable pin drives only the
# D input of its own input flop (cell sky130_fd_bd_sram__openram_dff, nfet
# 1 x 0.15 um and pfet 3 x 0.15 um), 0.60 um2. Each clock pin drives only the
# first inverter of its clock driver (cell pinv_6 in pdriver_1, pfet
# 1.12 x 0.15 um and nfet 0.36 x 0.15 um), 0.222 um2. No input pin reaches a
# diffusion. The Liberty copies drop the 0.04 ns input slew limit, which no
# driver meets at ss_100C_1v60; the SDC sets the limit instead.
$(FLOW_VIEWS)/%.lef: $(SRAM_HOME)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION .*/VERSION 5.8 ;/' \
	    -e '/^ *PIN clk[01] *$$/,/DIRECTION/s/DIRECTION INPUT ;/&\n      ANTENNAGATEAREA 0.222 ;/' \
	    -e 't' \
	    -e 's/DIRECTION INPUT ;/&\n      ANTENNAGATEAREA 0.6 ;/' $< > $@

$(FLOW_VIEWS)/%.lib: $(SRAM_HOME)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksums of a step's inputs, and the settings that its
# scripts read as make sees them, and is rewritten only when they change. A
# step then reruns on a change of content or of a setting given on the command
# line, not of date or of folder.
flow_settings = $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings.mk)
stage_settings = $(sort $(filter $(flow_settings),$(patsubst env(%),%,$(shell grep -oh 'env([A-Z0-9_]*)' flow/$(1).tcl flow/stage.tcl $(2)))))

define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d ' ' -f 1 > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
       FLOW_ROOT=$(CURDIR) \
       FLOW_VIEWS=$(CURDIR)/$(FLOW_VIEWS) \
       FLOW_RTL="$(abspath $(flow_rtl))" \
       FLOW_MACROS="$(FLOW_MACROS)" \
       NUM_CORES=$(NUM_CORES)
orfs_results = $(FLOW_BUILD)/orfs/results/sky130hd/stint_fde/base

$(FLOW_BUILD)/stamps/synth.sum: $(flow_views) FORCE
	@test -n "$(flow_rtl)" || { echo "no RTL files in $(FLOW_DESIGN)"; exit 1; }
	$(call stamp,$(FLOW_DESIGN) $(flow_rtl) flow/config.mk flow/synth_names.tcl $(flow_views))

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/stamps/synth.sum
	$(orfs) clean_synth
	$(orfs) synth
	cp $(orfs_results)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(orfs_results)/1_synth.odb $@

# ------------------------------------------------------------------------------
#  Floorplan and placement stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before it and writes its own. A
# third argument names further inputs of the stage. A stage that routes a
# routed block again starts once more when the router finds a pin without an
# access point (flow/reroute.tcl), at most five times.
define flow_stage
$(FLOW_BUILD)/stamps/$(1).sum: $(FLOW_BUILD)/$(2).odb FORCE
	$$(call stamp,$(FLOW_BUILD)/$(2).odb flow/$(1).tcl flow/stage.tcl $(FLOW_SDC) $(flow_views) $(3),$$(foreach name,$$(call stage_settings,$(1),$(3)),$$(name)=$$($$(name))))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/stamps/$(1).sum
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@rm -f $(FLOW_BUILD)/$(1)_access_nets.txt
	@for try in 1 2 3 4 5; do \
	  echo "stage $(1), try $$$$try"; \
	  if FLOW_INPUT=$(2) FLOW_STAGE=$(1) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) \
	      -log $(FLOW_BUILD)/logs/$(1).log -exit flow/$(1).tcl; then exit 0; fi; \
	  grep -q "^access point retry" $(FLOW_BUILD)/logs/$(1).log || exit 1; \
	  cp $(FLOW_BUILD)/logs/$(1).log $(FLOW_BUILD)/logs/$(1)_try$$$$try.log; \
	done; \
	echo "stage $(1): a pin still has no access point after 5 tries"; exit 1
endef

$(eval $(call flow_stage,floorplan,synth))
$(eval $(call flow_stage,macros,floorplan))
$(eval $(call flow_stage,pins,macros))
$(eval $(call flow_stage,taps,pins))
$(eval $(call flow_stage,grid,taps))
$(eval $(call flow_stage,scan,grid))
$(eval $(call flow_stage,global_place,scan))
$(eval $(call flow_stage,stitch,global_place))
$(eval $(call flow_stage,repair,stitch,flow/sram_buffers.tcl flow/sram_buffer.tcl))
$(eval $(call flow_stage,detail_place,repair))
$(eval $(call flow_stage,clock_tree,detail_place,flow/tree_rc.tcl flow/clock_branches.tcl flow/clock_htree.tcl flow/clock_spine.tcl))
$(eval $(call flow_stage,clock_repair,clock_tree,flow/tree_rc.tcl))
$(eval $(call flow_stage,hold_repair,clock_repair,flow/tree_rc.tcl))
$(eval $(call flow_stage,scan_hold,hold_repair,flow/tree_rc.tcl constraints/scan.sdc))
$(eval $(call flow_stage,global_route,scan_hold,flow/tree_rc.tcl))
$(eval $(call flow_stage,detail_route,global_route))
$(eval $(call flow_stage,antenna,detail_route,flow/reroute.tcl flow/antenna_rounds.tcl flow/extract.tcl flow/extraction.tcl))

# ECO passes on the routed block, one mode and corner each, ahead of the
# final stage. Delay is first taken out of clock branches later than the
# balance limit, and the branches are then balanced on extracted wires, so
# that the hold passes see the final tree.
eco_files = flow/eco.tcl flow/reroute.tcl flow/antenna_rounds.tcl flow/sram_buffer.tcl flow/extract.tcl flow/extraction.tcl constraints/func.sdc constraints/scan.sdc
$(eval $(call flow_stage,clock_trim,antenna,$(eco_files) flow/clock_branches.tcl flow/trim_branches.tcl))
$(eval $(call flow_stage,clock_balance,clock_trim,$(eco_files) flow/clock_branches.tcl flow/trim_branches.tcl))
$(eval $(call flow_stage,eco_setup,clock_balance,$(eco_files)))
$(eval $(call flow_stage,eco_resize,eco_setup,$(eco_files)))
$(eval $(call flow_stage,eco_resize2,eco_resize,$(eco_files) flow/eco_resize.tcl))
$(eval $(call flow_stage,eco_resize3,eco_resize2,$(eco_files)))
$(eval $(call flow_stage,eco_resize4,eco_resize3,$(eco_files) flow/eco_resize.tcl))
$(eval $(call flow_stage,eco_hold,eco_resize4,$(eco_files)))
$(eval $(call flow_stage,eco_scan,eco_hold,$(eco_files)))
$(eval $(call flow_stage,final,eco_scan))

# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------

PLATFORM_HOME  = $(FLOW_HOME)/platforms/sky130hd
flow_lefs      = $(PLATFORM_HOME)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_HOME)/lef/sky130_fd_sc_hd_merged.lef \
                 $(foreach name,$(FLOW_MACROS),$(FLOW_VIEWS)/$(name).lef)
flow_gds       = $(wildcard $(PLATFORM_HOME)/gds/*.gds) $(foreach name,$(FLOW_MACROS),$(SRAM_HOME)/gds/$(name).gds)

# The layer properties name their LEFs relative to the DEF's folder, so the
# technology file is made beside the DEF.
$(FLOW_BUILD)/klayout.lyt: $(flow_lefs)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_HOME)/sky130hd.lyt \
	    --output $@ --lef-files $(abspath $(flow_lefs)) --reference-dir $(abspath $(FLOW_BUILD))

$(FLOW_BUILD)/stint_fde.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	klayout -zz -rd design_name=stint_fde -rd in_def=$(abspath $(FLOW_BUILD))/final.def \
	    -rd in_files="$(flow_gds)" -rd seal_file="" -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(FLOW_BUILD))/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@! grep -i -E "^.*(error|warning).*" $(FLOW_BUILD)/logs/gds.log || { echo "GDS written with messages, see $(FLOW_BUILD)/logs/gds.log"; exit 1; }

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   = func scan
HANDOFF         = $(FLOW_BUILD)/handoff
handoff_views   = $(HANDOFF)/stint_fde.gds $(HANDOFF)/stint_fde.lef $(HANDOFF)/stint_fde.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stint_fde_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode).sdc \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stint_fde_$(mode)_$(corner).lib))

# Every view of a corner is written in an OpenROAD session of its own, since
# with several corners loaded the fast view takes the slow delays.
$(HANDOFF)/stint_fde_%.spef: $(FLOW_BUILD)/final.odb flow/extract.tcl flow/extraction.tcl
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	EXTRACT_DB=$(FLOW_BUILD)/final.odb EXTRACT_CORNER=$* EXTRACT_SPEF=$@ $(OPENROAD) -no_init -no_splash \
	    -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/extract_$*.log -exit flow/extract.tcl

define timing_view
$(HANDOFF)/stint_fde_$(1)_%.lib: $(FLOW_BUILD)/final.odb $(HANDOFF)/stint_fde_%.spef flow/views.tcl constraints/$(1).sdc
	FLOW_INPUT=final FLOW_STAGE=views_$(1)_$$* VIEW_MODE=$(1) TIMING_CORNER=$$* $(OPENROAD) -no_init -no_splash \
	    -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/views_$(1)_$$*.log -exit flow/views.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_view,$(mode))))

# The port budgets of the hand-off constraints name their reference registers,
# found with all three corners loaded.
$(HANDOFF)/%.sdc: $(FLOW_BUILD)/final.odb constraints/%.sdc flow/handoff_sdc.tcl \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stint_fde_$(corner).spef)
	FLOW_INPUT=final FLOW_STAGE=sdc_$* VIEW_MODE=$* $(OPENROAD) -no_init -no_splash \
	    -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/sdc_$*.log -exit flow/handoff_sdc.tcl

$(HANDOFF)/stint_fde.%: $(FLOW_BUILD)/stint_fde.%
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_BUILD)/stint_fde.lef $(FLOW_BUILD)/stint_fde.v &: $(FLOW_BUILD)/final.odb flow/abstract.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_INPUT=final FLOW_STAGE=abstract $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) \
	    -log $(FLOW_BUILD)/logs/abstract.log -exit flow/abstract.tcl

# Every view is read back by a tool, and the results are kept beside them.
handoff: $(handoff_views)
	$(FLOW_PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --views $(FLOW_VIEWS) \
	    --report $(HANDOFF)/check_handoff.rpt --logs $(FLOW_BUILD)/logs/check_handoff --jobs $(NUM_CORES)
