# Murphi models of the multi-tau engine's update ordering

MODEL_DIR ?= build/protocol
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "cc not found: apt-get install gcc"; exit 1; }
	MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) \
		bash protocol/run_models.sh
