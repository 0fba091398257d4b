MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3

.PHONY: model-pipeline
model-pipeline: $(MODEL_BUILD)/dpa_pipeline
	$(MODEL_BUILD)/dpa_pipeline > $(MODEL_BUILD)/dpa_pipeline.log 2>&1 || (tail -60 $(MODEL_BUILD)/dpa_pipeline.log; false)
	grep -A3 "State Space Explored" $(MODEL_BUILD)/dpa_pipeline.log
	grep -q "No error found" $(MODEL_BUILD)/dpa_pipeline.log

$(MODEL_BUILD)/dpa_pipeline.c: model/dpa_pipeline.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/dpa_pipeline: $(MODEL_BUILD)/dpa_pipeline.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
