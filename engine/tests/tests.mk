TEST_BUILD := $(ENGINE_BUILD)/tests
TEST_SOURCES := $(wildcard engine/tests/*.cpp)
TEST_OBJECTS := $(patsubst engine/tests/%.cpp,$(TEST_BUILD)/%.o,$(TEST_SOURCES))
TEST_CXXFLAGS := -std=c++17 -O2 -g -Wall -Wextra -Iengine/src -MMD -MP
DOILY_BINARY ?= $(ENGINE_BINARY)

$(TEST_BUILD)/%.o: engine/tests/%.cpp
	@mkdir -p $(@D)
	$(CXX) $(TEST_CXXFLAGS) -c $< -o $@

# a failed link must not leave an old binary behind to be run
$(ENGINE_BUILD)/unit_tests: $(TEST_OBJECTS) $(ENGINE_LIBRARY)
	@rm -f $@
	$(CXX) -o $@ $(TEST_OBJECTS) $(ENGINE_LIBRARY) -pthread $(ENGINE_LDFLAGS)

# the runner counts a unit binary that did not build as a failure and still runs the command tests
.PHONY: test-unit
test-unit: engine
	@status=0; \
	$(MAKE) --no-print-directory -j2 $(ENGINE_BUILD)/unit_tests || status=1; \
	tclsh engine/tests/run_tests.tcl -unit $(ENGINE_BUILD)/unit_tests -doily $(DOILY_BINARY) \
	    -work $(TEST_BUILD)/work || status=1; \
	exit $$status

-include $(TEST_OBJECTS:.o=.d)
