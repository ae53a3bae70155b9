.PHONY: all model throughput reset-x bench ci clean pictures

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

# CONTINUOUS INTEGRATION
# CI stops the partition at global placement, where the chains are already
# stitched, and holds that database to the floorplan and scan targets.
.PHONY: part-place-global part-check-global

part-place-global: build/rdv_part/3_1_place_global.odb

part-check-global: build/rdv_part/3_1_place_global.odb
	FLOW_SETTINGS=flow/rdv_part/settings.tcl FLOORPLAN_ODB=build/rdv_part/2_floorplan.odb PLACED_ODB=build/rdv_part/3_1_place_global.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# LAYOUT PICTURES
pictures: build/rdv_part/3_3_place.odb build/rdv_top/3_3_place.odb
	bash scripts/picture/run.sh build/rdv_part/3_3_place.odb runs/pictures/rdv_part_place.png
	bash scripts/picture/run.sh build/rdv_top/3_3_place.odb runs/pictures/rdv_top_place.png build/rdv_part/rdv_part.lef
