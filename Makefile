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

# LAYOUT PICTURES
pictures: build/rdv_part/3_3_place.odb build/rdv_top/3_3_place.odb
	bash scripts/picture/run.sh build/rdv_part/3_3_place.odb runs/pictures/rdv_part_place.png
	bash scripts/picture/run.sh build/rdv_top/3_3_place.odb runs/pictures/rdv_top_place.png build/rdv_part/rdv_part.lef
