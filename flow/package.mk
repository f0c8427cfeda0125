# One package for the ten-group chip shingle, shingle8, its speed grade
# shingle8_125 and its revision shingle8_rev3: the bond pad table of the two
# first layouts and the check that every die shares one pad order. The ten-
# group die is the layout of build/g10, and the speed grade's die is shingle8's.

PACKAGE_PYTHON ?= python3
PACKAGE_OUT    ?= build/package

# Table from the routed layouts
PACKAGE_DEF   ?= build/g10/pnr/final.def
PACKAGE_DEF8  ?= build/g8/pnr/final.def
PACKAGE_TABLE ?= doc/pad_table.rst

package-table:
	@mkdir -p $(PACKAGE_OUT)
	@$(PACKAGE_PYTHON) scripts/pad_table.py --def shingle=$(PACKAGE_DEF) --def shingle8=$(PACKAGE_DEF8) \
	  --rst $(PACKAGE_TABLE) --tsv $(PACKAGE_OUT)/pad_table.tsv

# The check runs on the placed layouts, and then with two east pads swapped
# on each die after the first in turn, where it must name exactly those two
# pads
PACKAGE_CHECK_DEF    ?= build/g10/pnr/6_global_place.def
PACKAGE_CHECK_DEF8   ?= build/g8/pnr/6_global_place.def
PACKAGE_CHECK_DEF125 ?= $(PACKAGE_CHECK_DEF8)
PACKAGE_CHECK_DEFR3  ?= build/g8r3/pnr/6_global_place.def
PACKAGE_CASE         := tests/cases/swapped_pads.def
PACKAGE_CASE_PADS    := out_valid out_clk

package-check:
	@$(PACKAGE_PYTHON) scripts/pad_table.py --check --def shingle=$(PACKAGE_CHECK_DEF) \
	  --def shingle8=$(PACKAGE_CHECK_DEF8) --def shingle8_125=$(PACKAGE_CHECK_DEF125) \
	  --def shingle8_rev3=$(PACKAGE_CHECK_DEFR3) | sed 's/^/  /'; \
	status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] || \
	  { echo "package-check FAIL: on $(PACKAGE_CHECK_DEF), $(PACKAGE_CHECK_DEF8), $(PACKAGE_CHECK_DEF125) and $(PACKAGE_CHECK_DEFR3)"; exit 1; }
	@for dies in "$(PACKAGE_CASE) $(PACKAGE_CHECK_DEF125) $(PACKAGE_CHECK_DEFR3)" \
	    "$(PACKAGE_CHECK_DEF8) $(PACKAGE_CASE) $(PACKAGE_CHECK_DEFR3)" \
	    "$(PACKAGE_CHECK_DEF8) $(PACKAGE_CHECK_DEF125) $(PACKAGE_CASE)"; do \
	  set -- $$dies; \
	  echo "  swapped case with shingle8=$$1, shingle8_125=$$2 and shingle8_rev3=$$3:"; \
	  output=$$($(PACKAGE_PYTHON) scripts/pad_table.py --check \
	    --def shingle=$(PACKAGE_CHECK_DEF) --def shingle8=$$1 --def shingle8_125=$$2 --def shingle8_rev3=$$3); \
	  status=$$?; \
	  echo "$$output" | sed 's/^/    /'; \
	  [ $$status -ne 0 ] || { echo "package-check FAIL: the swapped case passes"; exit 1; }; \
	  failures=$$(echo "$$output" | grep -c "FAIL"); \
	  for pad in $(PACKAGE_CASE_PADS); do \
	    echo "$$output" | grep -qF "FAIL: $$pad is east" || { echo "package-check FAIL: the swapped case does not name $$pad"; exit 1; }; \
	  done; \
	  [ $$failures -eq $(words $(PACKAGE_CASE_PADS)) ] || \
	    { echo "package-check FAIL: the swapped case fails for more than the swap"; exit 1; }; \
	done
	@echo "package-check PASS: one pad order on all four dies, and the swap of $(firstword $(PACKAGE_CASE_PADS)) and $(lastword $(PACKAGE_CASE_PADS)) is found on the second, third and fourth die"

# The same check on the routed layouts
package-check-final:
	@$(MAKE) --no-print-directory package-check PACKAGE_CHECK_DEF=build/g10/pnr/final.def PACKAGE_CHECK_DEF8=build/g8/pnr/final.def \
	  PACKAGE_CHECK_DEF125=build/g8/pnr/final.def PACKAGE_CHECK_DEFR3=build/g8r3/pnr/final.def

# The swapped case, made again from the derivative's placed layout
PACKAGE_CASE_SOURCE ?= build/g8/pnr/6_global_place.def

package-case:
	@test -f "$(PACKAGE_CASE_SOURCE)" || { echo "package-case: no layout $(PACKAGE_CASE_SOURCE)"; exit 1; }
	$(PACKAGE_PYTHON) tests/cases/swapped_pads.py $(PACKAGE_CASE_SOURCE) $(PACKAGE_CASE_PADS) --output $(PACKAGE_CASE)

.PHONY: package-table package-check package-check-final package-case
