# Whole-design synthesis, packing, place and route and bitstream
FLOW_DIR = $(BUILD)/full
FLOW_NETLIST = $(FLOW_DIR)/euporie_ar.json
FLOW_SOURCES := $(shell cat rtl/files.f 2>/dev/null)
GRADE ?= 8
SEED ?= 1
PNR_OPTIONS ?=

.PHONY: test-pack pack release-pnr release-check bitstream FORCE
test: test-pack
full: release-pnr

# The netlist follows the content of its inputs and not their dates, so a fresh
# checkout or a touched file does not cost a fourteen-minute synthesis. The
# stamp is rewritten only when the hash changes, through a file of this make's
# own, so two makes started side by side do not trip over each other.
$(FLOW_DIR)/synth.sha256: FORCE
	@mkdir -p $(@D)
	@test -s rtl/files.f || { echo "synth: rtl/files.f is missing or empty"; exit 1; }
	@new=$@.new.$$$$; { yosys -V && sha256sum rtl/files.f flow/full/synth.sh $(FLOW_SOURCES); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_NETLIST): $(FLOW_DIR)/synth.sha256
	BUILD=$(BUILD) flow/full/synth.sh || { rm -f $@; exit 1; }

synth: $(FLOW_NETLIST)

# Per-unit area: a second synthesis with each unit kept as its own module
.PHONY: area
area:
	BUILD=$(BUILD) flow/full/area.sh

# CI packs the whole design with the pinout. nextpnr stops on an unplaced or
# unknown pin, and the report check fails on any error or an overfull resource.
pack test-pack: $(FLOW_NETLIST)
	BUILD=$(BUILD) flow/full/pack.sh
	$(PYTHON) scripts/flow_report.py --pack $(FLOW_DIR)/pack/nextpnr.log

# make pnr GRADE=8 SEED="1 2 3" -j3 runs the seeds side by side
FLOW_PNR_RUNS := $(foreach seed,$(SEED),pnr-g$(GRADE)-s$(seed))
.PHONY: $(FLOW_PNR_RUNS)
pnr: $(FLOW_PNR_RUNS)

$(FLOW_PNR_RUNS): pnr-g$(GRADE)-s%: $(FLOW_NETLIST)
	@BUILD=$(BUILD) flow/full/pnr.sh $(GRADE) $* $(PNR_OPTIONS); status=$$?; \
	run=$(FLOW_DIR)/g$(GRADE)_s$*; \
	$(PYTHON) scripts/flow_report.py $$run --output $$run/summary.txt || status=1; \
	if [ -f $$run/routed.json ]; then $(PYTHON) scripts/flow_png.py $$run/routed.json \
	  --report $$run/report.json -o $$run/placement.png || status=1; fi; \
	echo "pnr: grade $(GRADE) seed $* $$( [ $$status -eq 0 ] && echo passed || echo failed), see $$run/summary.txt"; \
	exit $$status

# Release: the committed seed and three others on one grade, from a clean tree,
# without --timing-allow-fail. All four are run and reported, and the release
# passes when the committed seed and at least one other meet every check.
RELEASE_GRADE ?= 8
RELEASE_SEED := 1
RELEASE_OTHER_SEEDS := 2 3 4
RELEASE_RUNS := $(foreach seed,$(RELEASE_SEED) $(RELEASE_OTHER_SEEDS),release-g$(RELEASE_GRADE)-s$(seed))
.PHONY: $(RELEASE_RUNS)

release-check:
	@changes=$$(git status --porcelain --untracked-files=all -- rtl constraints flow mk scripts Makefile); \
	if [ -n "$$changes" ]; then echo "release-pnr: the tree has uncommitted changes:"; echo "$$changes"; exit 1; fi
	@echo "release-pnr: commit $$(git rev-parse HEAD)"

$(RELEASE_RUNS): release-g$(RELEASE_GRADE)-s%: release-check $(FLOW_NETLIST)
	@run=$(FLOW_DIR)/g$(RELEASE_GRADE)_s$*; rm -f $$run/release.status; \
	BUILD=$(BUILD) flow/full/pnr.sh $(RELEASE_GRADE) $*; status=$$?; \
	$(PYTHON) scripts/flow_report.py $$run --output $$run/summary.txt > /dev/null || status=1; \
	if [ $$status -eq 0 ]; then echo pass > $$run/release.status; else echo fail > $$run/release.status; fi

release-pnr: $(RELEASE_RUNS)
	@status=0; others=0; \
	for seed in $(RELEASE_SEED) $(RELEASE_OTHER_SEEDS); do \
	  run=$(FLOW_DIR)/g$(RELEASE_GRADE)_s$$seed; \
	  echo "== grade $(RELEASE_GRADE) seed $$seed: $$(cat $$run/release.status 2>/dev/null || echo missing)"; \
	  cat $$run/summary.txt 2>/dev/null || echo "no summary for $$run"; \
	done; \
	grep -qx pass $(FLOW_DIR)/g$(RELEASE_GRADE)_s$(RELEASE_SEED)/release.status || \
	  { echo "release-pnr: the committed seed $(RELEASE_SEED) fails"; status=1; }; \
	for seed in $(RELEASE_OTHER_SEEDS); do \
	  grep -qx pass $(FLOW_DIR)/g$(RELEASE_GRADE)_s$$seed/release.status && others=$$((others + 1)); \
	done; \
	[ $$others -ge 1 ] || { echo "release-pnr: none of seeds $(RELEASE_OTHER_SEEDS) passes"; status=1; }; \
	exit $$status
	ecppack --input $(FLOW_DIR)/g$(RELEASE_GRADE)_s$(RELEASE_SEED)/euporie_ar.config \
	  --bit $(FLOW_DIR)/g$(RELEASE_GRADE)_s$(RELEASE_SEED)/euporie_ar.bit
	@echo "release-pnr: passed on grade $(RELEASE_GRADE), and the bitstream of seed $(RELEASE_SEED) packs"

# The bitstream stays in the build folder and is never committed
bitstream: $(FLOW_DIR)/g$(GRADE)_s$(firstword $(SEED))/euporie_ar.bit

$(FLOW_DIR)/%/euporie_ar.bit: FORCE
	@test -f $(@D)/euporie_ar.config || \
	  { echo "bitstream: $(@D)/euporie_ar.config not found, run make pnr first"; exit 1; }
	ecppack --input $(@D)/euporie_ar.config --bit $@
