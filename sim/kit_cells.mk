# ==============================================================
# kit_cells.mk : ASAP7 LVT cell models for simulation
# ==============================================================

# The kit ships Verilog for its RVT cells only. The LVT cells that the
# RTL instantiates have the same function, so their models are made from
# the RVT ones by renaming, at build time, into the build folder.

FLOW_HOME      ?= /opt/orfs/flow
KIT_CELLS_SRC  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CELLS_OUT  := build/sim/asap7_lvt_cells.v
KIT_CELLS      := ICGx1_ASAP7_75t
KIT_CELLS_LINT := SPECIFYIGN DECLFILENAME BLKSEQ UNDRIVEN UNUSEDSIGNAL

kit_cells_goal := $(.DEFAULT_GOAL)

.PHONY: sim-cells
sim-cells: $(KIT_CELLS_OUT)

$(KIT_CELLS_OUT): $(KIT_CELLS_SRC) sim/kit_cells.mk
	mkdir -p $(@D)
	printf '// verilator lint_off %s\n' $(KIT_CELLS_LINT) > $@.tmp
	for cell in $(KIT_CELLS); do \
	    awk -v name=$${cell}_R '$$1 == "module" && $$2 == name { print "`celldefine"; keep = 1 } keep { print } keep && /^endmodule/ { print "`endcelldefine"; keep = 0 }' $< \
	        | sed "s/^module $${cell}_R /module $${cell}_L /" > $@.cell; \
	    grep -q "^module $${cell}_L " $@.cell || { echo "kit_cells: $${cell}_R not found in $<"; exit 1; }; \
	    cat $@.cell >> $@.tmp; \
	done
	for primitive in $$(grep -o 'altos_[a-z0-9_]*' $@.tmp | sort -u); do \
	    awk -v name=$$primitive '$$1 == "primitive" && ($$2 == name || index($$2, name "(") == 1) { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' $< > $@.cell; \
	    grep -q "^primitive $$primitive\\b" $@.cell || { echo "kit_cells: primitive $$primitive not found in $<"; exit 1; }; \
	    cat $@.cell >> $@.tmp; \
	done
	printf '// verilator lint_on %s\n' $(KIT_CELLS_LINT) >> $@.tmp
	rm -f $@.cell
	mv $@.tmp $@

.DEFAULT_GOAL := $(kit_cells_goal)
