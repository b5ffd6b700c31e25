MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_MEMORY ?= 2147483648

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	python3 model/txbm_model.py check
	python3 model/murphi_check.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS) --memory $(MODEL_MEMORY)
