.PHONY: all model throughput reset-x bench ci clean pictures views signoff

all: part-place top-place

-include flow/flow.mk

# MODELS
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash formal/run.sh

# OWN SIMULATIONS
throughput:
	bash scripts/throughput/run.sh build/throughput

reset-x:
	bash scripts/reset_x/run.sh

# FUNCTION CHECKS
bench:
	signoff run signoff/rdv_top.toml --only lock,design,bench --out build/signoff/bench_top

ci:
	bash .ci/run

clean:
	rm -rf build/*

# LAYOUT PICTURES
pictures: build/rdv_part/3_3_place.odb build/rdv_top/3_3_place.odb
	bash scripts/picture/run.sh build/rdv_part/3_3_place.odb runs/pictures/rdv_part_place.png
	bash scripts/picture/run.sh build/rdv_top/3_3_place.odb runs/pictures/rdv_top_place.png build/rdv_part/rdv_part.lef

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode,
# for both levels.
VIEW_DIR := build/views

views: $(PART_DIR)/6_final.gds $(PART_VIEWS) $(TOP_DIR)/6_final.gds $(TOP_VIEWS)
	mkdir -p $(VIEW_DIR)
	for level in rdv_part rdv_top; do \
	  cp build/$$level/6_final.gds $(VIEW_DIR)/$$level.gds; \
	  cp build/$$level/6_final.v $(VIEW_DIR)/$$level.v; \
	  cp build/$$level/6_final.spef $(VIEW_DIR)/$$level.spef; \
	  cp build/$$level/$$level.lef build/$$level/$${level}_*.lib $(VIEW_DIR)/; \
	  FLOW_SETTINGS=flow/$$level/settings.tcl BUILD_DIR=build/$$level/ VIEW_DIR=$(VIEW_DIR) \
	    $(OPENROAD_RUN) flow/common/write_sdc.tcl > build/$$level/logs/views_sdc.log 2>&1 \
	    || { tail -20 build/$$level/logs/views_sdc.log; exit 1; }; \
	done
	ls -l $(VIEW_DIR)
