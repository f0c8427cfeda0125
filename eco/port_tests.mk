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
