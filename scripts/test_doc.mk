# Test description tables

TEST_NETLIST ?= build/back/handoff/sift_fe.v
TEST_DEF ?= build/back/handoff/sift_fe.def
TEST_LAYOUT ?= the final layout
TEST_DOC ?= doc/test_description.rst
TEST_BUILD := build/test_tables
TEST_TABLES = python3 scripts/test_tables.py --netlist $(TEST_NETLIST) --def $(TEST_DEF) --layout "$(TEST_LAYOUT)"

.PHONY: test-tables test-tables-bad

# Write the chain and lockup tables from the final layout
test-tables:
	scripts/run_check.sh test_tables 900 $(TEST_BUILD)/test_tables.log \
	  $(TEST_TABLES) --doc $(TEST_DOC)

# Refuse a layout with its first lockup latch bypassed, on a copy of the document
# The copy must come back unchanged, because a refused layout leaves no tables behind.
test-tables-bad:
	@mkdir -p $(TEST_BUILD)
	cp $(TEST_DOC) $(TEST_BUILD)/bad.rst
	scripts/expect_fail.sh test_tables "MISS chain [0-9]+: .* with no lockup latch" 900 $(TEST_BUILD)/test_tables_bad.log \
	  $(TEST_TABLES) --doc $(TEST_BUILD)/bad.rst --fault lockup
	cmp $(TEST_DOC) $(TEST_BUILD)/bad.rst
