# DRC WINDOW COVERAGE
# The drc check judges only a draw of the die's 10 um windows. These targets run it again with further
# seeds on one configuration's GDS until the windows judged together cover 90% of the die. The
# configuration's own sign-off run counts as one draw when it judged the same GDS and database.
PYTHON ?= python3
SIGNOFF_CORES ?= 8
DRC_CONFIG ?= signoff/vse.toml
# The draw favours windows that hold cells, so about 90 draws reach 90% of release 1.1's die. The
# limit leaves room for that estimate.
DRC_COVER_SEEDS ?= 120
DRC_COVER_OUT := build/drc_cover
DRC_COVER_RUN = build/signoff/$(basename $(notdir $(DRC_CONFIG)))

.PHONY: drc-cover drc-cover-bad

# REUSE=1 keeps the seeds that an interrupted pass finished on the same layout.
drc-cover:
	$(PYTHON) scripts/drc_cover.py $(DRC_CONFIG) --seeds $(DRC_COVER_SEEDS) -j $(SIGNOFF_CORES) \
	  $(if $(wildcard $(DRC_COVER_RUN)/report.json),--with $(DRC_COVER_RUN)) $(if $(REUSE),--reuse) \
	  --out $(DRC_COVER_OUT)

# The bad case allows a single draw, which must miss the share. It reuses seed 1 when that run
# judged the same layout.
drc-cover-bad:
	rm -rf $(DRC_COVER_OUT)/bad
	mkdir -p $(DRC_COVER_OUT)/bad
	$(PYTHON) scripts/drc_cover.py $(DRC_CONFIG) --seeds 1 --reuse -j $(SIGNOFF_CORES) --out $(DRC_COVER_OUT)/bad \
	  > $(DRC_COVER_OUT)/bad/check.log 2>&1; test $$? -eq 1
	grep '^DRC COVER FAIL: 1 draws judged .* windows .*, under 90%' $(DRC_COVER_OUT)/bad/check.log
