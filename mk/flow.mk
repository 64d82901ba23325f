PNR_BUILD := $(BUILD)/pnr
# the committed seed comes first; the release needs it and one of the others to meet timing
PNR_SEEDS ?= 1 2 3 4
SYNTH_JSON := $(SYNTH_BUILD)/zstd_offload_top.json
PNR_FLAGS := --85k --package CABGA554 --speed 7 --placer static

.PHONY: pnr pnr-summary

pnr: $(foreach seed,$(PNR_SEEDS),$(PNR_BUILD)/seed$(seed)/pnr.log)
	$(MAKE) -s pnr-summary

pnr-summary:
	$(PYTHON) scripts/pnr_summary.py $(PNR_BUILD) $(PNR_SEEDS) | tee $(PNR_BUILD)/summary.txt

# nextpnr fails on a missed clock, so its exit code is kept and the summary judges the seeds
$(PNR_BUILD)/seed%/pnr.log: $(SYNTH_JSON) $(TOP_LPF)
	mkdir -p $(@D)
	nextpnr-ecp5 $(PNR_FLAGS) --seed $* --json $(SYNTH_JSON) --lpf $(TOP_LPF) \
	  --textcfg $(@D)/zstd_offload.config --report $(@D)/report.json --placed-svg $(@D)/placed.svg \
	  --log $@.partial -q; echo $$? > $(@D)/exit_code
	mv $@.partial $@
