# Revision 3, the low-power spin: patched sources and function checks

REV3_BUILD ?= build/$(FLOW_TOP)_rev3
rev3_sources = $(REV3_BUILD)/src
rev3_files = $(rev3_sources)/rtl/files.f
rev3_bench = $(rev3_sources)/tb/cce_slice_tb.sv

# Patch copies of the released RTL and testbench, revision 2's patch first
# and the register port's last
# The file list of the copy names its files from the repository root, as
# the released one does.
$(rev3_files): rtl/files.f $(wildcard rtl/*.sv) eco/rev2/rtl.patch eco/rev3/rtl.patch eco/port/rtl.patch
	rm -rf $(rev3_sources)/rtl
	mkdir -p $(rev3_sources)
	cp -r rtl $(rev3_sources)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(rev3_sources) < eco/rev2/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(rev3_sources) < eco/rev3/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(rev3_sources) < eco/port/rtl.patch
	sed -i 's#^rtl/#$(rev3_sources)/rtl/#' $@

$(rev3_bench): $(wildcard tb/*.sv tb/*.sh tb/*.rst tb/models/*.sv) eco/rev2/tb.patch eco/rev3/tb.patch
	rm -rf $(rev3_sources)/tb
	mkdir -p $(rev3_sources)
	cp -r tb $(rev3_sources)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(rev3_sources) < eco/rev2/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(rev3_sources) < eco/rev3/tb.patch

.PHONY: rev3-sources rev3-rtl-sources rev3-bench rev3-four-state
rev3-sources: $(rev3_files) $(rev3_bench)
rev3-rtl-sources: $(rev3_files)

# Every run of the patched bench on the patched RTL, in Verilator
rev3-bench: $(rev3_files) $(rev3_bench)
	bash $(rev3_sources)/tb/run.sh verilator

# Control outputs of the patched RTL after reset, in four states
# The memory gate's cell model comes from the patched bench.
rev3_four_state_files = $(REV3_BUILD)/four_state/rtl_files.f
rev3-four-state: $(rev3_files) $(rev3_bench)
	mkdir -p $(REV3_BUILD)/four_state
	{ cat $(rev3_files); echo $(rev3_sources)/tb/models/ICGx8DC_ASAP7_75t_L.sv; } > $(rev3_four_state_files)
	RTL_FILES=$(rev3_four_state_files) FOUR_STATE_BUILD=$(REV3_BUILD)/four_state bash scripts/four_state.sh
