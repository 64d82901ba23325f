MURPHI_BUILD := $(abspath $(BUILD))/murphi
MURPHI_RUN := $(PYTHON) protocol/run_model.py --build $(MURPHI_BUILD)

.PHONY: model model-faults

model: model-faults
	$(MURPHI_RUN) protocol/link_messages.m --name link_messages
	$(MURPHI_RUN) protocol/dispatch_cycles.m --name dispatch_cycles

model-faults:
	for f in 1 2 3 4 5; do \
	  $(MURPHI_RUN) protocol/link_messages.m --name link_messages_fault$$f \
	    --set TAG_COUNT=2 --set FAULT=$$f --expect fail || exit 1; \
	done
	for f in 1 2; do \
	  $(MURPHI_RUN) protocol/dispatch_cycles.m --name dispatch_cycles_fault$$f \
	    --set FAULT=$$f --expect fail || exit 1; \
	done
