BUILD ?= ../build/model
CASES ?= ../tests/cases/model

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wpedantic
# Contraction into fused multiply-add would change table and generator results between machines.
override CXXFLAGS += -ffp-contract=off -Iinclude

LIBRARY_SOURCES := $(wildcard src/*.cpp)
TEST_SOURCES := $(wildcard tests/*.cpp)
HEADERS := $(wildcard include/l1mu/*.hpp) $(wildcard tests/*.hpp)

LIBRARY_OBJECTS := $(patsubst src/%.cpp,$(BUILD)/objects/%.o,$(LIBRARY_SOURCES))
TEST_OBJECTS := $(patsubst tests/%.cpp,$(BUILD)/objects/tests/%.o,$(TEST_SOURCES))

LIBRARY := $(BUILD)/libl1mu_model.a
TOOL := $(BUILD)/l1mu_model
TESTS := $(BUILD)/l1mu_model_tests

.PHONY: all test clean

all: $(LIBRARY) $(TOOL)

$(BUILD)/objects/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/objects/tests/%.o: tests/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(TOOL): tool/l1mu_model.cpp $(LIBRARY) $(HEADERS)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(TESTS): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(TEST_OBJECTS) $(LIBRARY) -o $@

test: $(TESTS) $(TOOL)
	$(TESTS) $(CASES) $(TOOL)

clean:
	rm -rf $(BUILD)/objects $(BUILD)/scratch $(LIBRARY) $(TOOL) $(TESTS)
