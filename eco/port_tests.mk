# The bench tests of the port mends on each part's sources without its
# mends, where each test of a fault that the part has must fail. At eight
# groups shots k and k + 16 share a group, so tag_reuse has nothing to find
# there, and the revision's BIST flags already change on one stage.
PORT_TESTS_DIR := build/port_tests

g10-tests-before:
	@scripts/tests_before.sh $(PORT_TESTS_DIR)/g10 $(G10_DESIGN) "eco/rank_limit.patch eco/port_tests.patch" \
	  "tag_reuse bist_flags window_backlog"

g8-tests-before:
	@scripts/tests_before.sh $(PORT_TESTS_DIR)/g8 $(G8_DESIGN) "$(G8_BASE_PATCHES) eco/port_tests.patch" \
	  "bist_flags window_backlog"

g8r3-tests-before:
	@scripts/tests_before.sh $(PORT_TESTS_DIR)/g8r3 $(G8R3_DESIGN) \
	  "$(G8_BASE_PATCHES) shingle8_rev3/low_power.patch eco/port_tests.patch" "window_backlog"

.PHONY: g10-tests-before g8-tests-before g8r3-tests-before

# The bench tests of the tag deadline on each part's sources without the kept
# groups by capture number: release 1.3's single kept group on six-bit wires
# at ten groups, no kept group at eight. At ten groups the pixel boundary
# case is one the single kept group handled, and at eight groups the wrap
# and the slow bus need a group that shots k and k + 16 share within a pixel.
g10-deadline-before:
	@scripts/tests_before.sh $(PORT_TESTS_DIR)/g10-deadline $(G10_DESIGN) \
	  "eco/rank_limit.patch eco/window_by_capture.patch eco/tag_reuse.patch eco/bist_flags.patch eco/port_tests.patch eco/deadline_tests.patch" \
	  "capture_wrap slow_bus_deadline"

g8-deadline-before:
	@scripts/tests_before.sh $(PORT_TESTS_DIR)/g8-deadline $(G8_DESIGN) \
	  "$(G8_BASE_PATCHES) eco/window_by_capture.patch eco/bist_flags.patch eco/port_tests.patch eco/deadline_tests.patch" \
	  "pixel_deadline"

g8r3-deadline-before:
	@scripts/tests_before.sh $(PORT_TESTS_DIR)/g8r3-deadline $(G8R3_DESIGN) \
	  "$(G8_BASE_PATCHES) shingle8_rev3/low_power.patch shingle8_rev3/window_by_capture.patch eco/port_tests.patch eco/deadline_tests.patch" \
	  "pixel_deadline"

.PHONY: g10-deadline-before g8-deadline-before g8r3-deadline-before
