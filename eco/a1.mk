# revision A1: the RTL and bench patches applied to a copy under build/a1/src, which the A1
# sign-off configurations read, and the function checks of both levels on that copy

FLOW_HOME ?= /opt/orfs/flow
A1_PATCHES = eco/a1_merge_override.patch eco/a1_write_stall_status.patch
A1_SOURCES = $(shell find rtl model tb -type f)
A1_GROUPS ?= bench
A1_OUT ?= build/a1/signoff
A1_JOBS ?= 2

.PHONY: a1-src a1-bench a1-bench-fails

a1-src: build/a1/src/patched

# patch stops with an error on any hunk that does not apply exactly
build/a1/src/patched: $(A1_PATCHES) $(A1_SOURCES)
	rm -rf build/a1/src
	mkdir -p build/a1/src
	cp -r rtl model tb build/a1/src/
	for file in $(A1_PATCHES); do \
		patch -d build/a1/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

# A1_GROUPS=bench,coverage,mutants for more of the function group
a1-bench: build/a1/src/patched
	signoff run signoff/rmt_slice_a1.toml --only $(A1_GROUPS) --out $(A1_OUT)/rmt_slice -j $(A1_JOBS)
	signoff run signoff/riverine_rmt_a1.toml --only $(A1_GROUPS) --out $(A1_OUT)/riverine_rmt -j $(A1_JOBS)

# The A1 bench must fail on the A0 RTL, where the exact entry wins over a masked entry with its
# override flag and STATUS bit 17 stays clear after a write has waited on a full buffer.
a1-bench-fails: build/a1/src/patched
	rm -rf build/a1/fails
	mkdir -p build/a1/fails
	verilator --binary --timing -Wno-fatal -j 2 --top-module rmt_tb --Mdir build/a1/fails/obj -o bench \
		build/a1/src/model/rmt_model.sv build/a1/src/tb/rmt_tb_pkg.sv rtl/*.v build/a1/src/tb/macros/*.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v build/a1/src/tb/rmt_tb.sv \
		> build/a1/fails/build.log 2>&1
	for run in lookup registers; do \
		build/a1/fails/obj/bench +test=$$run +revision=a1 +period_ns=0.943 > build/a1/fails/$$run.log 2>&1; \
		grep 'BENCH FAIL' build/a1/fails/$$run.log | head -n 3; \
	done
	! grep -q '^BENCH PASS' build/a1/fails/lookup.log build/a1/fails/registers.log
	grep -q 'BENCH FAIL.*slice 4: header sampled' build/a1/fails/lookup.log
	grep -q 'BENCH FAIL.*STATUS read' build/a1/fails/registers.log
