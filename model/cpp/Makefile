HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
OUT ?= $(abspath $(HERE)/../../build/model)

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
ARFLAGS = rcs

SOURCES := ddc.cpp channelizer.cpp stats.cpp ais_tx.cpp rx_rings.cpp rx_engine.cpp
OBJECTS := $(SOURCES:%.cpp=$(OUT)/%.o)

.PHONY: all clean
all: $(OUT)/libosier_model.a $(OUT)/osier_ref $(OUT)/rx_calibrate

$(OUT)/%.o: $(HERE)%.cpp $(HERE)osier_model.h $(HERE)ais_tx.h $(HERE)rx.h $(HERE)gen/tables.h $(HERE)gen/rx_tables.h | $(OUT)
	$(CXX) $(CXXFLAGS) -I$(HERE) -c $< -o $@

$(OUT)/libosier_model.a: $(OBJECTS)
	rm -f $@
	$(AR) $(ARFLAGS) $@ $^

$(OUT)/osier_ref: $(HERE)osier_ref.cpp $(OUT)/libosier_model.a
	$(CXX) $(CXXFLAGS) -I$(HERE) $< $(OUT)/libosier_model.a -o $@

$(OUT)/rx_calibrate: $(HERE)rx_calibrate.cpp $(OUT)/libosier_model.a
	$(CXX) $(CXXFLAGS) -I$(HERE) $< $(OUT)/libosier_model.a -o $@

$(OUT):
	mkdir -p $@

clean:
	rm -f $(OBJECTS) $(OUT)/libosier_model.a $(OUT)/osier_ref $(OUT)/rx_calibrate
