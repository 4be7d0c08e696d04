ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/jones/unit
VERILATOR_FLAGS := --binary -j 2 --timing -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME

EIGEN_RTL := $(addprefix $(ROOT)/rtl/top/, eigen.v cordic.v isqrt.v log2_unit.v frame_delay.v pipelined_multiplier.v)
JONES_RTL := $(ROOT)/rtl/top/jones.v $(ROOT)/rtl/chan/twiddle_rom.v $(EIGEN_RTL)

.PHONY: all eigen jones model clean

all: model eigen jones

model:
	cd $(ROOT)/model && python3 -m ofdr.eigen

$(BUILD)/eigen_vectors.hex: eigen_vectors.py $(ROOT)/model/ofdr/eigen.py
	mkdir -p $(BUILD)
	python3 eigen_vectors.py $@ 20000

$(BUILD)/jones_vectors.hex: jones_vectors.py $(ROOT)/model/ofdr/eigen.py $(ROOT)/model/ofdr/jones.py
	mkdir -p $(BUILD)
	python3 jones_vectors.py $@

$(BUILD)/eigen_sim/Veigen_tb: eigen_tb.sv $(EIGEN_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module eigen_tb -Mdir $(BUILD)/eigen_sim eigen_tb.sv $(EIGEN_RTL) > $(BUILD)/eigen_build.log

$(BUILD)/jones_sim/Vjones_tb: jones_tb.sv $(JONES_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module jones_tb -Mdir $(BUILD)/jones_sim jones_tb.sv $(JONES_RTL) > $(BUILD)/jones_build.log

eigen: $(BUILD)/eigen_sim/Veigen_tb $(BUILD)/eigen_vectors.hex
	$(BUILD)/eigen_sim/Veigen_tb +vectors=$(BUILD)/eigen_vectors.hex > $(BUILD)/eigen.log
	grep '^PASS' $(BUILD)/eigen.log

jones: $(BUILD)/jones_sim/Vjones_tb $(BUILD)/jones_vectors.hex
	$(BUILD)/jones_sim/Vjones_tb +vectors=$(BUILD)/jones_vectors.hex > $(BUILD)/jones.log
	grep '^PASS' $(BUILD)/jones.log

clean:
	rm -rf $(BUILD)
