MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 3

.PHONY: model-messages

$(MODEL_BUILD)/messages/verifier.c: model/dpa_messages.m
	mkdir -p $(dir $@)
	$(RUMUR) --deadlock-detection stuttering --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/messages/verifier: $(MODEL_BUILD)/messages/verifier.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, deadlock included.
model-messages: $(MODEL_BUILD)/messages/verifier
	timeout 300 $< > $(MODEL_BUILD)/messages/verifier.log; status=$$?; \
	  tail -n 8 $(MODEL_BUILD)/messages/verifier.log; exit $$status
