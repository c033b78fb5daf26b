HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
OUT ?= $(abspath $(HERE)/../../build/model)

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
LDLIBS = -pthread
ARFLAGS = rcs

SOURCES := ddc.cpp channelizer.cpp stats.cpp ais_tx.cpp rx_rings.cpp rx_engine.cpp rx_detect.cpp rx_chain.cpp rx_scene.cpp
OBJECTS := $(SOURCES:%.cpp=$(OUT)/%.o)

.PHONY: all clean
all: $(OUT)/libosier_model.a $(OUT)/osier_ref $(OUT)/osier_rx $(OUT)/rx_calibrate

$(OUT)/%.o: $(HERE)%.cpp $(HERE)osier_model.h $(HERE)ais_tx.h $(HERE)rx.h $(HERE)gen/tables.h $(HERE)gen/rx_tables.h | $(OUT)
	$(CXX) $(CXXFLAGS) -I$(HERE) -c $< -o $@

$(OUT)/libosier_model.a: $(OBJECTS)
	rm -f $@
	$(AR) $(ARFLAGS) $@ $^

$(OUT)/osier_ref: $(HERE)osier_ref.cpp $(OUT)/libosier_model.a
	$(CXX) $(CXXFLAGS) -I$(HERE) $< $(OUT)/libosier_model.a $(LDLIBS) -o $@

$(OUT)/osier_rx: $(HERE)rx_main.cpp $(OUT)/libosier_model.a
	$(CXX) $(CXXFLAGS) -I$(HERE) $< $(OUT)/libosier_model.a $(LDLIBS) -o $@

$(OUT)/rx_calibrate: $(HERE)rx_calibrate.cpp $(OUT)/libosier_model.a
	$(CXX) $(CXXFLAGS) -I$(HERE) $< $(OUT)/libosier_model.a $(LDLIBS) -o $@

$(OUT):
	mkdir -p $@

clean:
	rm -f $(OBJECTS) $(OUT)/libosier_model.a $(OUT)/osier_ref $(OUT)/osier_rx $(OUT)/rx_calibrate
