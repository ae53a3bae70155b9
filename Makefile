.PHONY: all model throughput reset-x bench ci signoff views clean

all: place

-include flow/flow.mk

# MODELS
model:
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
