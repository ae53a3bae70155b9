FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
# Each level's layout runs at a fixed thread count, since the placer and
# the routers give the same result only at the same count: the partition
# and synthesis at 8, the top's OpenROAD stages at 12.
NUM_CORES := 8
TOP_NUM_CORES := 12
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAMP := $(FLOW_DIR)/common/stamp.sh

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin
# is barred here, on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)"

# Runs one of our own OpenROAD stages: script, log name, settings.
define openroad_stage
	mkdir -p $(dir $@)logs
	FLOW_SETTINGS=$(3) BUILD_DIR=$(dir $@) STAGE_REPORTS=$(dir $@)reports $(OPENROAD_RUN) $(1) > $(dir $@)logs/$(2).log 2>&1 \
	  || { tail -40 $(dir $@)logs/$(2).log; exit 1; }
	grep -h -A8 "^Outline\|^Scan\|setup WNS\|^Design area" $(dir $@)logs/$(2).log || true
endef

.PHONY: FORCE

# PARTITION
PART_DIR := build/rdv_part
PART_RTL ?= rtl/lib/rdv_sram_way.sv rtl/lib/rdv_clock_gate.sv rtl/lib/rdv_march.sv $(sort $(wildcard rtl/part/*.sv))
PART_ORFS := $(abspath $(PART_DIR))/orfs
PART_SETTINGS := $(FLOW_DIR)/rdv_part/settings.tcl
PART_COMMON := $(FLOW_DIR)/common/platform.tcl $(PART_SETTINGS) $(FLOW_DIR)/sdc/rdv_part.sdc $(FLOW_DIR)/sdc/rdv_part_flow.sdc

.PHONY: part-synth part-floorplan part-place part-abstract part-report part-check

part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_floorplan.odb
part-place: $(PART_DIR)/3_3_place.odb

$(PART_DIR)/synth.hash: FORCE
	@STAMP_SETTINGS="$(PART_RTL)" $(STAMP) $@ $(PART_RTL) $(FLOW_DIR)/rdv_part/config.mk $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/sdc/rdv_part_flow.sdc

$(PART_DIR)/1_synth.v: $(PART_DIR)/synth.hash
	rm -rf $(PART_ORFS)
	$(ORFS) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/rdv_part/config.mk) WORK_HOME=$(PART_ORFS) PART_RTL="$(abspath $(PART_RTL))" \
	  $(PART_ORFS)/results/asap7/rdv_part/base/1_2_yosys.v \
	  > $(PART_DIR)/synth.log 2>&1 || { tail -40 $(PART_DIR)/synth.log; exit 1; }
	cp $(PART_ORFS)/reports/asap7/rdv_part/base/synth_stat.txt $(PART_DIR)/1_synth_stat.txt
	cp $(PART_ORFS)/results/asap7/rdv_part/base/1_2_yosys.v $@
	awk -f $(FLOW_DIR)/common/synth_summary.awk $(PART_DIR)/1_synth_stat.txt | tee $(PART_DIR)/1_synth_summary.txt

$(PART_DIR)/floorplan.hash: $(PART_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $(PART_DIR)/1_synth.v $(PART_COMMON) $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/rdv_part/floorplan.tcl $(FLOW_DIR)/rdv_part/pdn.tcl

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/floorplan.hash
	$(call openroad_stage,$(FLOW_DIR)/rdv_part/floorplan.tcl,2_floorplan,$(PART_SETTINGS))

$(PART_DIR)/place_global.hash: $(PART_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PART_DIR)/floorplan.hash $(PART_COMMON) $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/place_global.tcl

$(PART_DIR)/3_1_place_global.odb: $(PART_DIR)/place_global.hash
	$(call openroad_stage,$(FLOW_DIR)/common/place_global.tcl,3_1_place_global,$(PART_SETTINGS))

$(PART_DIR)/place_repair.hash: $(PART_DIR)/3_1_place_global.odb FORCE
	@$(STAMP) $@ $(PART_DIR)/place_global.hash $(PART_COMMON) $(FLOW_DIR)/common/place_repair.tcl $(FLOW_DIR)/rdv_part/clock_route.tcl

$(PART_DIR)/3_2_place_repair.odb: $(PART_DIR)/place_repair.hash
	$(call openroad_stage,$(FLOW_DIR)/common/place_repair.tcl,3_2_place_repair,$(PART_SETTINGS))

$(PART_DIR)/place_detail.hash: $(PART_DIR)/3_2_place_repair.odb FORCE
	@$(STAMP) $@ $(PART_DIR)/place_repair.hash $(PART_COMMON) $(FLOW_DIR)/common/place_detail.tcl

$(PART_DIR)/3_3_place.odb: $(PART_DIR)/place_detail.hash
	$(call openroad_stage,$(FLOW_DIR)/common/place_detail.tcl,3_3_place,$(PART_SETTINGS))

# ABSTRACTS
# Views of the routed partition for the top. PART_ABSTRACT_SOURCE=3_3_place.odb
# gives estimated views from the placed partition, to start the top early.
PART_ABSTRACT_SOURCE ?= 6_final.odb
PART_VIEWS := $(PART_DIR)/rdv_part.lef $(foreach corner,slow typical fast,$(PART_DIR)/rdv_part_$(corner).lib)

part-abstract: $(PART_VIEWS)

# A routed partition's views get their input checks measured again with the
# derates and tabled over input slew (characterize.tcl, view_checks.py);
# write_timing_model leaves the derates out and uses one slew of 0 ps.
$(PART_DIR)/abstract.hash: $(PART_DIR)/$(PART_ABSTRACT_SOURCE) FORCE
	@$(STAMP) $@ $(PART_DIR)/$(PART_ABSTRACT_SOURCE) $(wildcard $(PART_DIR)/6_final.spef) $(PART_COMMON) $(FLOW_DIR)/sdc/rdv_part_abstract.sdc $(FLOW_DIR)/common/abstract.tcl \
	  $(FLOW_DIR)/sdc/rdv_part_characterize.sdc $(FLOW_DIR)/common/characterize.tcl $(FLOW_DIR)/common/view_checks.py

$(PART_VIEWS) &: $(PART_DIR)/abstract.hash
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) FLOW_SETTINGS=$(PART_SETTINGS) BUILD_DIR=$(PART_DIR)/ STAGE_REPORTS=$(PART_DIR)/reports \
	    $(OPENROAD_RUN) $(FLOW_DIR)/common/abstract.tcl > $(PART_DIR)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(PART_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	  if [ $(PART_ABSTRACT_SOURCE) = 6_final.odb ]; then \
	    mv $(PART_DIR)/rdv_part_$$corner.lib $(PART_DIR)/rdv_part_$${corner}_model.lib; \
	    ABSTRACT_CORNER=$$corner CHARACTERIZE_OUT=$(PART_DIR)/rdv_part_$${corner}_checks.txt FLOW_SETTINGS=$(PART_SETTINGS) BUILD_DIR=$(PART_DIR)/ \
	      $(OPENROAD_RUN) $(FLOW_DIR)/common/characterize.tcl > $(PART_DIR)/logs/characterize_$$corner.log 2>&1 \
	      || { tail -20 $(PART_DIR)/logs/characterize_$$corner.log; exit 1; }; \
	    python3 $(FLOW_DIR)/common/view_checks.py $(PART_DIR)/rdv_part_$${corner}_model.lib $(PART_DIR)/rdv_part_$${corner}_checks.txt \
	      $(PART_DIR)/rdv_part_$$corner.lib || exit 1; \
	    echo "read_liberty $(PART_DIR)/rdv_part_$$corner.lib" | sta -no_init -no_splash -exit > $(PART_DIR)/logs/view_read_$$corner.log 2>&1; \
	    if grep -q "Warning\|Error" $(PART_DIR)/logs/view_read_$$corner.log; then head -5 $(PART_DIR)/logs/view_read_$$corner.log; exit 1; fi; \
	  fi; \
	done

# REPORTS
# Timing of the placed partition in each sign-off mode.
part-report: $(PART_DIR)/3_3_place.odb
	for mode in func shift bist; do \
	  REPORT_MODE=$$mode REPORT_SOURCE=3_3_place.odb FLOW_SETTINGS=$(PART_SETTINGS) BUILD_DIR=$(PART_DIR)/ STAGE_REPORTS=$(PART_DIR)/reports \
	    $(OPENROAD_RUN) $(FLOW_DIR)/common/report_mode.tcl > $(PART_DIR)/logs/report_$$mode.log 2>&1 \
	    || { tail -20 $(PART_DIR)/logs/report_$$mode.log; exit 1; }; \
	done
	cat $(PART_DIR)/reports/3_3_place_func_summary.rpt

# CHECKS
part-check: $(PART_DIR)/3_3_place.odb
	FLOW_SETTINGS=$(PART_SETTINGS) FLOORPLAN_ODB=$(PART_DIR)/2_floorplan.odb PLACED_ODB=$(PART_DIR)/3_3_place.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# TOP
TOP_DIR := build/rdv_top
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ORFS := $(abspath $(TOP_DIR))/orfs

TOP_SETTINGS := $(FLOW_DIR)/rdv_top/settings.tcl
TOP_COMMON := $(FLOW_DIR)/common/platform.tcl $(TOP_SETTINGS) $(FLOW_DIR)/sdc/rdv_top.sdc $(FLOW_DIR)/sdc/rdv_top_flow.sdc
# private: the partition's stages, prerequisites of the top's, keep their own count.
$(TOP_DIR)/%.odb: private NUM_CORES := $(TOP_NUM_CORES)

.PHONY: top-synth top-floorplan top-place top-check top-bumps

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_3_place.odb

$(TOP_DIR)/synth.hash: FORCE
	@STAMP_SETTINGS="$(TOP_RTL)" $(STAMP) $@ $(TOP_RTL) $(FLOW_DIR)/rdv_top/config.mk $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/sdc/rdv_top_flow.sdc

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.hash
	rm -rf $(TOP_ORFS)
	$(ORFS) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/rdv_top/config.mk) WORK_HOME=$(TOP_ORFS) TOP_RTL="$(abspath $(TOP_RTL))" \
	  $(TOP_ORFS)/results/asap7/rdv_top/base/1_2_yosys.v \
	  > $(TOP_DIR)/synth.log 2>&1 || { tail -40 $(TOP_DIR)/synth.log; exit 1; }
	cp $(TOP_ORFS)/reports/asap7/rdv_top/base/synth_stat.txt $(TOP_DIR)/1_synth_stat.txt
	cp $(TOP_ORFS)/results/asap7/rdv_top/base/1_2_yosys.v $@
	awk -f $(FLOW_DIR)/common/synth_summary.awk $(TOP_DIR)/1_synth_stat.txt | tee $(TOP_DIR)/1_synth_summary.txt

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/1_synth.v $(PART_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/1_synth.v $(PART_VIEWS) $(TOP_COMMON) $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/rdv_top/floorplan.tcl $(FLOW_DIR)/rdv_top/pdn.tcl

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(call openroad_stage,$(FLOW_DIR)/rdv_top/floorplan.tcl,2_floorplan,$(TOP_SETTINGS))

$(TOP_DIR)/place_global.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/floorplan.hash $(TOP_COMMON) $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/place_global.tcl

$(TOP_DIR)/3_1_place_global.odb: $(TOP_DIR)/place_global.hash
	$(call openroad_stage,$(FLOW_DIR)/common/place_global.tcl,3_1_place_global,$(TOP_SETTINGS))

$(TOP_DIR)/place_repair.hash: $(TOP_DIR)/3_1_place_global.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/place_global.hash $(TOP_COMMON) $(FLOW_DIR)/common/place_repair.tcl $(FLOW_DIR)/rdv_top/clock_route.tcl

$(TOP_DIR)/3_2_place_repair.odb: $(TOP_DIR)/place_repair.hash
	$(call openroad_stage,$(FLOW_DIR)/common/place_repair.tcl,3_2_place_repair,$(TOP_SETTINGS))

$(TOP_DIR)/place_detail.hash: $(TOP_DIR)/3_2_place_repair.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/place_repair.hash $(TOP_COMMON) $(FLOW_DIR)/common/place_detail.tcl

$(TOP_DIR)/3_3_place.odb: $(TOP_DIR)/place_detail.hash
	$(call openroad_stage,$(FLOW_DIR)/common/place_detail.tcl,3_3_place,$(TOP_SETTINGS))

top-check: $(TOP_DIR)/3_3_place.odb
	FLOW_SETTINGS=$(TOP_SETTINGS) FLOORPLAN_ODB=$(TOP_DIR)/2_floorplan.odb PLACED_ODB=$(TOP_DIR)/3_3_place.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Source points of the bumps for signoff/rdv_top.toml
top-bumps: $(TOP_DIR)/2_floorplan.odb
	$(OPENROAD_RUN) $(FLOW_DIR)/rdv_top/bump_sources.tcl

# LAYOUT
# Clock tree, global and detailed route, fill and GDS, the same stages at
# both levels. Arguments: build folder, settings, files that every stage
# of the level reads, LEFs and GDS files that the stream-out merges, the
# routed database that the final stage reads and the stamp of its stage.
define layout_stages
$(1)/cts.hash: $(1)/3_3_place.odb FORCE
	@$(STAMP) $$@ $(1)/place_detail.hash $(3) $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/common/cts.tcl $(dir $(2))clock_route.tcl

$(1)/4_cts.odb: $(1)/cts.hash
	$$(call openroad_stage,$(FLOW_DIR)/common/cts.tcl,4_cts,$(2))

$(1)/route_global.hash: $(1)/4_cts.odb FORCE
	@$(STAMP) $$@ $(1)/cts.hash $(FLOW_DIR)/common/route_global.tcl

$(1)/5_1_route_global.odb: $(1)/route_global.hash
	$$(call openroad_stage,$(FLOW_DIR)/common/route_global.tcl,5_1_route_global,$(2))
	grep -h "Total\|overflow" $(1)/reports/5_1_congestion*.rpt $(1)/logs/5_1_route_global.log | tail -6 || true

$(1)/route_detail.hash: $(1)/5_1_route_global.odb FORCE
	@$(STAMP) $$@ $(1)/route_global.hash $(FLOW_DIR)/common/route_detail.tcl

$(1)/5_2_route.odb: $(1)/route_detail.hash
	$$(call openroad_stage,$(FLOW_DIR)/common/route_detail.tcl,5_2_route,$(2))
	grep -h "violation\|Number of" $(1)/logs/5_2_route.log | tail -4 || true

$(1)/eco.hash: $(1)/5_2_route.odb FORCE
	@$(STAMP) $$@ $(1)/route_detail.hash $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/eco_route.tcl

# The stage's first session repairs and routes globally; a second one
# repairs setup on those routes and routes in detail. The first writes
# 5_3_eco_global.odb only when the level needs the second, and otherwise
# keeps the routed database as 5_3_eco.odb itself.
$(1)/5_3_eco.odb: $(1)/eco.hash
	rm -f $$@
	$$(call openroad_stage,$(FLOW_DIR)/common/eco.tcl,5_3_eco,$(2))
	if [ -f $(1)/5_3_eco_global.odb ]; then \
	  FLOW_SETTINGS=$(2) BUILD_DIR=$(1)/ STAGE_REPORTS=$(1)/reports $$(OPENROAD_RUN) $(FLOW_DIR)/common/eco_route.tcl > $(1)/logs/5_3_eco_route.log 2>&1 \
	    || { tail -40 $(1)/logs/5_3_eco_route.log; exit 1; }; \
	fi
	test -s $$@
	grep -h "^ECO:\|violation" $(1)/logs/5_3_eco.log $(1)/logs/5_3_eco_route.log 2>/dev/null | tail -6 || true

$(1)/finish.hash: $(1)/$(6).odb FORCE
	@$(STAMP) $$@ $(1)/$(7).hash $(FLOW_DIR)/common/finish.tcl

$(1)/6_final.odb: export FINISH_SOURCE := $(6).odb
$(1)/6_final.odb: $(1)/finish.hash
	$$(call openroad_stage,$(FLOW_DIR)/common/finish.tcl,6_final,$(2))

# The LEF paths in the layer file are absolute, so the DEF may lie anywhere.
$(1)/6_final.gds: $(1)/6_final.odb $(5)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(4) > $(1)/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(notdir $(1)) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(5)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/6_gds.log 2>&1 || { tail -20 $(1)/logs/6_gds.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds_no_dates.py $$@ >> $(1)/logs/6_gds.log 2>&1 || { tail -20 $(1)/logs/6_gds.log; exit 1; }
	grep -h "ERROR\|WARNING" $(1)/logs/6_gds.log | sort | uniq -c | head || true
endef

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
CELL_GDS := $(KIT_GDS)/asap7sc7p5t_28_L_220121a.gds $(KIT_GDS)/asap7sc7p5t_28_R_220121a.gds

$(eval $(call layout_stages,$(PART_DIR),$(PART_SETTINGS),$(PART_COMMON),$(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef,$(CELL_GDS),5_3_eco,eco))
$(eval $(call layout_stages,$(TOP_DIR),$(TOP_SETTINGS),$(TOP_COMMON),$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(PART_DIR)/rdv_part.lef,$(CELL_GDS) $(PART_DIR)/6_final.gds,5_4_hold,hold))

# HOLD STAGE (top)
# An ECO on the top's routed database for hold at SS, TT and FF, in rounds
# (hold_stage.sh): an extraction, hold buffers and a global route of their
# nets, and a detailed route of those nets. It keeps the routed database
# when every corner meets the stage's trigger.
$(TOP_DIR)/hold.hash: $(TOP_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/eco.hash $(FLOW_DIR)/common/hold_stage.sh $(FLOW_DIR)/common/hold_extract.tcl $(FLOW_DIR)/common/hold_eco.tcl $(FLOW_DIR)/common/hold_route.tcl

$(TOP_DIR)/5_4_hold.odb: $(TOP_DIR)/hold.hash
	rm -f $@
	sh $(FLOW_DIR)/common/hold_stage.sh $(TOP_DIR)/ $(TOP_SETTINGS) $(OPENROAD_RUN)
	test -s $@
	grep -h "^HOLD:" $(TOP_DIR)/logs/5_4_hold_[0-9].log | tail -12 || true

.PHONY: part-cts part-route-global part-route part-eco part-final part-gds top-cts top-route-global top-route top-eco top-hold top-final top-gds
part-cts: $(PART_DIR)/4_cts.odb
part-route-global: $(PART_DIR)/5_1_route_global.odb
part-route: $(PART_DIR)/5_2_route.odb
part-eco: $(PART_DIR)/5_3_eco.odb
part-final: $(PART_DIR)/6_final.odb
part-gds: $(PART_DIR)/6_final.gds
top-cts: $(TOP_DIR)/4_cts.odb
top-route-global: $(TOP_DIR)/5_1_route_global.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-hold: $(TOP_DIR)/5_4_hold.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# TOP VIEWS
# The hand-off views of the whole block, written like the partition's.
TOP_VIEWS := $(TOP_DIR)/rdv_top.lef $(foreach corner,slow typical fast,$(TOP_DIR)/rdv_top_$(corner).lib)

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)

$(TOP_DIR)/abstract.hash: $(TOP_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_COMMON) $(FLOW_DIR)/sdc/rdv_top_abstract.sdc $(FLOW_DIR)/common/abstract.tcl \
	  $(FLOW_DIR)/sdc/rdv_top_characterize.sdc $(FLOW_DIR)/common/characterize.tcl $(FLOW_DIR)/common/view_checks.py

# The top's views get derated, slew-tabled input checks as the partition's do.
$(TOP_VIEWS) &: $(TOP_DIR)/abstract.hash
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=6_final.odb FLOW_SETTINGS=$(TOP_SETTINGS) BUILD_DIR=$(TOP_DIR)/ STAGE_REPORTS=$(TOP_DIR)/reports \
	    $(OPENROAD_RUN) $(FLOW_DIR)/common/abstract.tcl > $(TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	  mv $(TOP_DIR)/rdv_top_$$corner.lib $(TOP_DIR)/rdv_top_$${corner}_model.lib; \
	  ABSTRACT_CORNER=$$corner CHARACTERIZE_OUT=$(TOP_DIR)/rdv_top_$${corner}_checks.txt FLOW_SETTINGS=$(TOP_SETTINGS) BUILD_DIR=$(TOP_DIR)/ \
	    $(OPENROAD_RUN) $(FLOW_DIR)/common/characterize.tcl > $(TOP_DIR)/logs/characterize_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/characterize_$$corner.log; exit 1; }; \
	  python3 $(FLOW_DIR)/common/view_checks.py $(TOP_DIR)/rdv_top_$${corner}_model.lib $(TOP_DIR)/rdv_top_$${corner}_checks.txt \
	    $(TOP_DIR)/rdv_top_$$corner.lib || exit 1; \
	  echo "read_liberty $(TOP_DIR)/rdv_top_$$corner.lib" | sta -no_init -no_splash -exit > $(TOP_DIR)/logs/view_read_$$corner.log 2>&1; \
	  if grep -q "Warning\|Error" $(TOP_DIR)/logs/view_read_$$corner.log; then head -5 $(TOP_DIR)/logs/view_read_$$corner.log; exit 1; fi; \
	done
