# Model build, unit tests and table-load study

BUILD := ../build/model
CXX := g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
JOBS ?= 4

MODEL := engine_model.cpp arbiter_model.cpp formats.cpp
HEADERS := $(wildcard *.h) $(wildcard tests/*.h)
TESTS := $(wildcard tests/*.cpp)

.PHONY: all test planted load-study clean

all: $(BUILD)/model_tests $(BUILD)/load_study

$(BUILD)/model_tests: $(MODEL) $(TESTS) $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(MODEL) $(TESTS)

$(BUILD)/load_study: load_study.cpp engine_model.cpp engine_model.h hash_matrix.h
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ load_study.cpp engine_model.cpp

test: $(BUILD)/model_tests
	$(BUILD)/model_tests

# Each planted fault must make the unit tests fail.
planted: $(MODEL) $(TESTS) $(HEADERS)
	./tests/planted.sh $(BUILD)/planted

load-study: $(BUILD)/load_study
	../runs/table_load/run.sh $(BUILD)/load_study $(BUILD)/table_load ../runs/table_load $(JOBS)

clean:
	rm -rf $(BUILD)
