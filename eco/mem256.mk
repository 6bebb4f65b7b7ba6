# Wide index memories: revision 3's RTL and bench with the memory patch set

MEM256_BUILD ?= build/$(FLOW_TOP)_mem256
mem256_sources = $(MEM256_BUILD)/src
mem256_files = $(mem256_sources)/rtl/files.f
mem256_bench = $(mem256_sources)/tb/cce_slice_tb.sv

# Patch copies of the released RTL and testbench: revision 2's patch,
# revision 3's, then the memory patch set
# The file list of the copy names its files from the repository root, as
# the released one does.
$(mem256_files): rtl/files.f $(wildcard rtl/*.sv) eco/rev2/rtl.patch eco/rev3/rtl.patch eco/mem256/rtl.patch
	rm -rf $(mem256_sources)/rtl
	mkdir -p $(mem256_sources)
	cp -r rtl $(mem256_sources)/rtl
	patch -s -p1 -d $(mem256_sources) < eco/rev2/rtl.patch
	patch -s -p1 -d $(mem256_sources) < eco/rev3/rtl.patch
	patch -s -p1 -d $(mem256_sources) < eco/mem256/rtl.patch
	sed -i 's#^rtl/#$(mem256_sources)/rtl/#' $@

$(mem256_bench): $(wildcard tb/*.sv tb/*.sh tb/*.rst tb/models/*.sv) eco/rev2/tb.patch eco/rev3/tb.patch eco/mem256/tb.patch
	rm -rf $(mem256_sources)/tb
	mkdir -p $(mem256_sources)
	cp -r tb $(mem256_sources)/tb
	patch -s -p1 -d $(mem256_sources) < eco/rev2/tb.patch
	patch -s -p1 -d $(mem256_sources) < eco/rev3/tb.patch
	patch -s -p1 -d $(mem256_sources) < eco/mem256/tb.patch

.PHONY: mem256-sources mem256-rtl-sources mem256-bench
mem256-sources: $(mem256_files) $(mem256_bench)
mem256-rtl-sources: $(mem256_files)

# Every run of revision 3's bench on the derivative's RTL, in Verilator
mem256-bench: $(mem256_files) $(mem256_bench)
	RTL_FILES=$(mem256_files) BENCH_BUILD=$(MEM256_BUILD)/bench bash $(mem256_sources)/tb/run.sh verilator
