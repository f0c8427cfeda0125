# Derivative shingle8: the chip at GROUPS = 8 with ten SRAMs, built from a
# patched copy of the sources. Release 1.1's RANK patch comes first, then the
# top's group count. Every result goes under build/g8.

G8_DIR     := build/g8
G8_SRC     := $(G8_DIR)/src
G8_PATCHES := eco/rank_limit.patch shingle8/groups.patch
G8_DESIGN  := shingle8/design.json
G8_SYNTH   := $(G8_DIR)/synth

# Patched copy. Only files whose content changed get a new date, so that
# synthesis reruns on a real change alone.
g8-src:
	@rm -rf $(G8_SRC).new && mkdir -p $(G8_SRC).new
	@cp -r rtl model tb $(G8_SRC).new/
	@for patch in $(G8_PATCHES); do patch -s -p1 -d $(G8_SRC).new < $$patch || exit 1; done
	@mkdir -p $(G8_SRC)
	@rsync -rc --delete $(G8_SRC).new/ $(G8_SRC)/
	@rm -rf $(G8_SRC).new
	@grep -q 'parameter int GROUPS = 8$$' $(G8_SRC)/rtl/shingle.sv || { echo "g8-src: the top does not set GROUPS = 8"; exit 1; }
	@echo "patched sources in $(G8_SRC)"

# First synthesis, with the cells by unit
g8-synth: g8-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G8_SYNTH) DESIGN_JSON=$(G8_DESIGN)

.PHONY: g8-src g8-synth
