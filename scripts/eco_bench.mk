# ECO BENCH
# Testbench, mutants and coverage of the ECO'd top under sign-off, on the patched copy of the sources.
.PHONY: bench-signoff-eco

bench-signoff-eco: $(ECO_TREE)/patched
	mkdir -p $(BUILD)
	signoff run signoff/malinau_pcl_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench_eco \
	  > $(BUILD)/bench_signoff_eco.log 2>&1; status=$$?; tail -40 $(BUILD)/bench_signoff_eco.log; exit $$status
