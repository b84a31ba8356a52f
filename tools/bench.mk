# The simulator's command line for one run of a bench in four states, with the kit's SRAM and
# cell models: $(call bench_run,SOURCES,BENCH,TEST,SEED,OPTIONS), where OPTIONS are further
# options of the simulator or plusargs of the bench.
bench_run = $(SIMULATOR) sim -nospecify $(1) $(KIT_MODELS) $(KIT_CELL_MODELS) $(2) --top prach_tb \
  --seed $(4) +test=$(3) +seed=$(4) $(5)
